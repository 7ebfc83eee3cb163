# The tree builder can hang a leaf buffer on a branch that runs far away and back (a leaf at
# y = 1845 um fed from a branch point at y = 2710 um, 0.7 ns late). Each late leaf buffer is moved
# to the tree net whose arrival, plus the wire to the leaf and the leaf's own delay, lands nearest
# the target. Branches left without loads are removed.

# Slow arrival of a clock pin in ns.
proc balance_pin_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals { return [expr {[dict get $corners slow] * 1e9}] }
  return ""
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc balance_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Removes a buffer whose output drives nothing, and the branch above it that then drives nothing;
# returns the names of the nets removed.
proc balance_prune {net} {
  set removed {}
  while {[llength [balance_loads $net]] == 0} {
    set driver [balance_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set parent [[$inst findITerm A] getNet]
    lappend removed [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$parent eq "NULL"} break
    set net $parent
  }
  return $removed
}

# One pass over the leaves of the tree whose nets end in suffix; returns the number moved.
proc balance_clock_leaves {suffix target tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max

  # LEAF ARRIVALS
  set leaf_arrival {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set net [sta::sta_to_db_net [$pin net]]
      if {$net eq "NULL" || ![string match clknet_leaf_*$suffix [$net getName]]} continue
      set time [expr {[dict get $corners slow] * 1e9}]
      if {![dict exists $leaf_arrival $net] || $time > [dict get $leaf_arrival $net]} {
        dict set leaf_arrival $net $time
      }
    }
  }

  # TREE NETS WITH ROOM
  set tree {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_*$suffix $name] || [string match clknet_leaf_* $name]} continue
    set loads [llength [balance_loads $net]]
    if {$loads >= 8} continue
    set driver [balance_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set arrival [balance_pin_arrival [get_pins [$inst getName]/X]]
    if {$arrival eq ""} continue
    dict set tree $name [list $x $y $arrival $loads]
  }

  # MOVES
  set moved 0
  dict for {leaf arrival} $leaf_arrival {
    if {$arrival - $target <= $tolerance} continue
    set buffer [[balance_driver $leaf] getInst]
    set input [$buffer findITerm A]
    set parent [$input getNet]
    set own [expr {$arrival - [balance_pin_arrival [get_pins [$buffer getName]/A]]}]
    lassign [$buffer getLocation] leaf_x leaf_y
    set best ""
    set best_cost 1e9
    dict for {net entry} $tree {
      lassign $entry x y net_arrival loads
      if {$net eq [$parent getName] || $loads >= 8} continue
      set length [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
      set estimate [expr {$net_arrival + $own + 0.5 * 2.486e-3 * 1.448e-4 * 1.12 * $length * $length}]
      set cost [expr {abs($estimate - $target) + $length / 5000.0}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $estimate]
      }
    }
    if {$best eq ""} continue
    lassign $best net estimate
    if {$estimate > $arrival - $tolerance} continue
    $input disconnect
    $input connect [$block findNet $net]
    dict set tree $net [lreplace [dict get $tree $net] 3 3 [expr {[lindex [dict get $tree $net] 3] + 1}]]
    foreach gone [balance_prune $parent] { dict unset tree $gone }
    incr moved
  }
  return $moved
}
