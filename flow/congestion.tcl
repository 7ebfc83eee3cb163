source flow/common.tcl
source flow/settings.tcl
read_db $build_dir/6_1_grt.odb

# GLOBAL ROUTE
# Routed again with the stage's settings, since the map reads the router's own grid.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -use_cugr

# MAP
set map $build_dir/reports/6_1_congestion.csv
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::dump_heatmap Routing $map
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 600 \
  $build_dir/6_1_congestion.png

# REGIONS
# The spine is the strip west of the stack. A band mouth is the west 80 um of the band between
# the two macros of a pair.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set macros [lsort -integer -decreasing -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $macros]
set stack_west [tcl::mathfunc::min {*}[lmap box $macros { $box xMin }]]
set regions [list spine [list 0 [[lindex $macros end] yMin] $stack_west [[lindex $macros 0] yMax]]]
foreach {upper lower} $macros {
  set west [expr {max([$upper xMin], [$lower xMin])}]
  lappend regions "mouth [expr {[llength $regions] / 2}]" [list $west [$lower yMax] [expr {$west + 80 * $dbu}] [$upper yMin]]
}

set file [open $map]
gets $file
set cells {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  lappend cells [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $value]
}
close $file
foreach {name box} $regions {
  lassign $box rx0 ry0 rx1 ry1
  set values {}
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1 value
    if {$x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1} continue
    lappend values $value
  }
  if {![llength $values]} { set values 0 }
  set crowded 0
  foreach value $values { if {$value > 90} { incr crowded } }
  puts [format "congestion %-8s mean %5.1f%%  max %5.1f%%  over 90%%: %d of %d gcells" $name \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] \
    $crowded [llength $values]]
}
exit
