source flow/common.tcl
source flow/settings.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/rtx_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING LAYERS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE FOR REPAIR
# The repairs need a route for every net. CUGR's routes leave the resizer unable to build some nets'
# trees (RSZ-0074), so this stage repairs on FastRoute's routes, with congestion allowed. The
# detailed route stage routes with CUGR and fails on any overflow.
global_route -allow_congestion -congestion_iterations 20 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR WITH ROUTED PARASITICS
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# remove_buffers crashes once global routes exist (GlobalRouter::removeNet), so the rebuffer chains
# cannot be taken out here: setup is repaired without new buffers.
repair_timing -setup -setup_margin $global_route_setup_margin -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -max
report_worst_slack -min
report_tns
detailed_placement
check_placement -verbose

# FILL
# Plain fill only: the decap cells break M1.b.
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build_dir/6_1_grt.odb
