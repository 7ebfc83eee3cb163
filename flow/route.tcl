source flow/common.tcl
source flow/settings.tcl
read_db $build_dir/6_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/rtx_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# GLOBAL ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log { global_route -use_cugr -verbose }
if {![regexp {Total wire overflow:\s+(\d+)} $route_log -> overflow]} {
  error "global route printed no overflow figure"
}
if {$overflow > 0} {
  error "global route overflows by $overflow"
}

# DETAILED ROUTE
set route_options [list -output_drc $build_dir/reports/6_2_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# TIMING REPAIR ON EXTRACTED PARASITICS
# The routed wires lengthen some nets well past their global estimate, so timing is repaired once
# more in this session. The detailed router must stay in the session: read back from the
# database, the wires that end in a macro pin with an extension come out slanted (DRT-1010).
# Each corner gets its own copy of the SPEF (flow/rc.tcl). The SDC is read again once the routed
# parasitics are in, so that the port budgets count from the routed mean arrival, and the SPEF
# after it, since the timer keeps the reduced models that the SDC's arrival queries built.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_2_route.spef
set route_spefs [write_corner_spefs $build_dir/6_2_route.spef]
proc read_corner_spefs {spefs} { dict for {corner file} $spefs { read_spef -corner $corner $file } }
read_corner_spefs $route_spefs
read_sdc constraints/rtx_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
read_corner_spefs $route_spefs
report_worst_slack -max
report_worst_slack -min

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
# The repairs run on placement estimates. With the SPEF alone, every net that they split or create
# would be timed without wires (EST-0027), and long ones were left breaking slew at slow. On CUGR's
# routes the resizer stopped part-way (RSZ-0074), and the detailed router then crashed in pin access
# (signal 11 in FlexPA). remove_buffers crashes once global routes exist (GlobalRouter::removeNet),
# so rebuffer chains cannot be taken out here, and setup is repaired without new buffers.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The old wires of a net that the repair touched may reach pins that it no longer has, so they go.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "timing repair: [dict size $touched] nets to route again"
global_route -end_incremental
filler_placement $fill_cells
detailed_route {*}$route_options

# ANTENNAS
# The fill makes way for the diodes, and each round reroutes only the nets that got one.
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  filler_placement $fill_cells
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/reports/6_2_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
