source flow/common.tcl
source flow/settings.tcl
source flow/repair.tcl
source flow/clock_balance.tcl
read_db $build_dir/4_place.odb
read_sdc constraints/rtx_func.sdc

# The scan controls stay free in the flow, so shift paths get their hold repair too.
unset_case_analysis [get_ports {scan_en scan_mode}]
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The SRAM clock pins are taken off their clocks while the tree is built, and each is hung back on
# the tree afterwards at a point that arrives about 1.0 ns before the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# CLOCK TREES
# IHP's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -obstruction_aware -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# LEAF BALANCE
# Late leaves of the register tree move to earlier tree nets, two passes on placement estimates; a
# third pass in the trial moved leaves onto nets that the first two had slowed.
set leaf_target [mean_clock_arrival clk_core slow]
for {set pass 0} {$pass < 2} {incr pass} {
  puts "leaf balance pass $pass: [balance_clock_leaves _clk_core_regs $leaf_target $leaf_tolerance] leaves moved"
  estimate_parasitics -placement
}

# Arrival of a clock pin at the slow or fast corner, in ns.
proc clock_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals { return [expr {[dict get $corners $corner] * 1e9}] }
  return ""
}

# Buffers of a clock's tree with their output pin, position and slow arrival.
proc tree_buffers {port} {
  set found {}
  set nets [list [[ord::get_db_block] findNet $port]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      if {[$output getNet] eq "NULL"} continue
      lappend nets [$output getNet]

      # A net that already drives 8 pins can take no tap.
      if {[llength [[$output getNet] getITerms]] > 8} continue
      set pin [get_pins [$inst getName]/X]
      lappend found [list [$output getNet] {*}[$inst getLocation] [clock_arrival $pin slow]]
    }
  }
  return $found
}

# MACRO CLOCK TAPS
# Each macro gets a buffer on the tree net whose arrival, plus the buffer and its wire, lands
# nearest the target. The wire estimate is the Elmore delay of the clock wire RC from setRC.tcl,
# with the slow corner's capacitance (flow/rc.tcl).
set dbu [$block getDbUnitsPerMicron]
set tap 0
set buffers {}
foreach entry $macro_clock_pins {
  lassign $entry iterm port
  set target [expr {[mean_clock_arrival $port slow] - $macro_clock_advance}]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $buffers $port]} { dict set buffers $port [tree_buffers $port] }
  set best ""
  set best_cost 1e9
  foreach buffer [dict get $buffers $port] {
    lassign $buffer net x y arrival
    set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {$arrival + 0.12 + 0.5 * 2.486e-3 * 1.448e-4 * 1.12 * $length * $length}]
    set cost [expr {abs($estimate - $target) + $length / 5000.0}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $x $y]
    }
  }
  lassign $best net x y
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set tree_net [get_nets -of_objects [get_pins [[[$net getFirstOutput] getInst] getName]/X]]
  make_instance macro_clock_tap_$tap sg13g2_buf_16
  set tap_net [make_net macro_clock_$tap]
  connect_pin $tree_net [get_pins macro_clock_tap_$tap/A]
  connect_pin $tap_net [get_pins macro_clock_tap_$tap/X]
  connect_pin $tap_net [get_pins $pin_name]
  # The tap sits in the band just off the clock pin, so the long wire is on the tree side and the
  # macro pin sees a short, fast edge.
  set macro_box [[$iterm getInst] getBBox]
  if {abs($pin_y - [$macro_box yMin]) < abs($pin_y - [$macro_box yMax])} {
    set tap_y [expr {[$macro_box yMin] - 8 * $dbu}]
  } else {
    set tap_y [expr {[$macro_box yMax] + 4 * $dbu}]
  }
  place_inst -name macro_clock_tap_$tap -location [list [expr {$pin_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] -status PLACED
  incr tap
}
estimate_parasitics -placement

# AXI TREE
# clk_axi is timed with clk_core, so its tree is lengthened at the root by a chain of buffers until
# its mean register arrival meets clk_core's at the slow corner.
set axi_port [$block findNet clk_axi]
proc lengthen_root {net name} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } else continue }]
  set box [[lindex [$net getBTerms] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_4 \
    -location [list [expr {[$box xMax] / double($dbu) + 20}] [expr {[$box yMin] / double($dbu)}]] -buffer_name $name
}
set axi_gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_axi slow]}]
lengthen_root $axi_port clk_axi_delay_0
estimate_parasitics -placement
set axi_step [expr {$axi_gap - ([mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_axi slow])}]
set axi_count [expr {max(1, round($axi_gap / $axi_step))}]
for {set index 1} {$index < $axi_count} {incr index} {
  lengthen_root $axi_port clk_axi_delay_$index
}
estimate_parasitics -placement

# CLOCK FANOUT
# The kit's fanout limit of 8 holds on clock nets too, and the tree builder can exceed it at the root
# of a small gated tree. Such a net's loads go to new buffers, eight a buffer, in strips by position.
set split 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list {*}[[$iterm getInst] getLocation] [$iterm getInst] [$iterm getMTerm]] }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] / double($dbu)}]
    set pins [lmap load $group { get_pins "[[lindex $load 2] getName]/[[lindex $load 3] getName]" }]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_16 -location [list $x $y] \
      -buffer_name clock_split_$split
    incr split
  }
}
puts "clock fanout: $split buffers added"
estimate_parasitics -placement

# TREE REPORT
foreach clock {clk_core clk_ing clk_axi} {
  puts [format "clock %s mean register arrival: slow %.3f ns, fast %.3f ns" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
foreach entry $macro_clock_pins {
  lassign $entry iterm port
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts [format "macro clock %s: advance %.3f ns at slow, %.3f ns at fast" [get_full_name $pin] \
    [expr {[mean_clock_arrival $port slow] - [clock_arrival $pin slow]}] \
    [expr {[mean_clock_arrival $port fast] - [clock_arrival $pin fast]}]]
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the mean register arrival.
read_sdc constraints/rtx_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup and hold are repaired at slow and fast together.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_stage $cts_setup_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $build_dir/5_cts.odb
