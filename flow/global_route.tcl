source flow/common.tcl
source flow/settings.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/rtx_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING LAYERS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# CUGR, not FastRoute: FastRoute's maze search stays near each net's box, so the bit-aligned nets
# between bands were left over the SRAMs, where Metal2 and Metal4 have no room. CUGR takes them
# round through the band mouths and the spine. It can route a design only once in a session, so
# the repaired design is routed again ahead of detailed routing.
tee -variable route_log { global_route -use_cugr -verbose }
if {![regexp {Total wire overflow:\s+(\d+)} $route_log -> overflow]} {
  error "global route printed no overflow figure"
}
if {$overflow > 0} {
  write_db $build_dir/6_1_grt_failed.odb
  error "global route overflows by $overflow"
}

# REPAIR WITH ROUTED PARASITICS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair can fail to build a net's tree from the global routes (RSZ-0074, a
# route that reaches one pin of two). The repairs then run on placement
# estimates, and the detailed route stage repairs again on extracted wires.
if {[catch {
  repair_design
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp
} message]} {
  puts "repair on global routes stopped: $message"
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp
}
detailed_placement
check_placement -verbose

# FILL
# Plain fill only: the decap cells break M1.b.
filler_placement $fill_cells
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/6_1_grt.odb
