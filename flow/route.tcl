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

# The routed database is written before anything extracts parasitics, which drops the router's
# minimum-area patches (13,786 Metal2 to Metal4 misses when it was written after). Timing and
# antenna repair follow in flow/eco.tcl, which reads this database in a session of its own.
if {![design_is_routed]} {
  error "nets are left unrouted"
}
global_connect
write_db $build_dir/6_2_route.odb
