source flow/common.tcl
source flow/settings.tcl
set eco_hold_margin 0.05
read_db $build_dir/6_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/rtx_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $build_dir/eco
write_spef $build_dir/eco/6_2_route.spef
set spefs [write_corner_spefs $build_dir/eco/6_2_route.spef]
dict for {corner file} $spefs { read_spef -corner $corner $file }
read_sdc constraints/rtx_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
dict for {corner file} $spefs { read_spef -corner $corner $file }
report_worst_slack -max
report_worst_slack -min
report_tns

# Pins and positions of each net, to find the nets that the repair touches.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# REPAIR
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set before [net_signatures]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

# The touched nets lose their wires, so the incremental global route and the router take them anew.
set after [net_signatures]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "eco: $touched nets touched"

# The router cannot read back a path that ends on an extended point, which it makes at off-grid pins
# (SRAM pins and ports): it joins that point to the next path's first point and stops on the diagonal
# segment (DRT-1010 on 63 nets in the first trial). Every net with such a point is routed anew.
proc has_extended_point {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} { return 1 }
  }
  return 0
}
set extended 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || ![has_extended_point $wire]} continue
  odb::dbWire_destroy $wire
  incr extended
}
puts "eco: $extended nets with extended points routed anew"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/6_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
