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
# minimum-area patches (13,786 Metal2 to Metal4 misses when it was written after). Its timing is
# reported by flow/report.tcl. No timing repair follows here: the router crashed in pin access
# (signal 11 in FlexPA) when it routed the nets that a repair in this session had touched, whether
# the repair ran on global-route parasitics or on placement estimates, so the routed misses are
# left to an ECO stage.
if {![design_is_routed]} {
  error "nets are left unrouted"
}
global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# ANTENNAS
# The fill makes way for the diodes, and each round reroutes only the nets that got one. The repair's
# incremental global route can stop on congestion (GRT-0232); the routed database written above
# then stands, with its antenna violations reported.
set antenna_rounds {
  for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    filler_placement $fill_cells
    detailed_route {*}$route_options
  }
}
if {[catch $antenna_rounds message]} {
  puts "antenna repair stopped: $message"
  exit
}
check_antennas -report_file $build_dir/reports/6_2_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
