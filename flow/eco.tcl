source flow/common.tcl
source flow/settings.tcl
source flow/clock_balance.tcl
source flow/eco_common.tcl
set round $::env(ECO_ROUND)
read_db $build_dir/eco/round_$round.odb
set ::clock_tree_built 1
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
read_corner_spefs $build_dir/eco/round_$round.spef

# The router leaves its pin access points in the database. With them, the global router saw the
# routed block as congested (FastRoute stopped on GRT-0232, CUGR overflowed by 1,327 on a placement
# that routes clean without them), and a repair trial that kept them stood at 538,273 router
# violations. The router computes them again where it needs them.
proc clear_access_points {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { $mpin clearPinAccess 0 }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach point [$bpin getAccessPoints] { odb::dbAccessPoint_destroy $point }
    }
  }
}

# Pins and positions of each net, to find the nets that a round touches.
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

# A register clock pin over the target hangs on a tree net far from it (the worst, 0.22 ns at slow
# in the freeze layout, sat 430 um from its driver on a net above the leaves). It moves to the
# nearest leaf net of the same tree with room, since leaf arrivals lie within the leaf tolerance. A
# tree is named by its root net after the tree builder's prefix, so a pin below a clock gate stays
# below the same gate (the rebuild's two pins over the target hung on a gate's tree, which the
# register tree's name pattern of the earlier stage did not match).
proc clock_tree_root {name} {
  if {[regexp {^clknet_(?:leaf_\d+_|\d+_\d+__leaf_|\d+_\d+_\d+_|\d+_)(.+)$} $name -> root]} { return $root }
  return ""
}

proc move_clock_pins {target} {
  lassign [clock_pin_slews $target] worst over
  # The tree builder names the leaves of most trees *leaf*; a small gated tree (the base's
  # u_retransmit.g_qp[0].state_clk) ends instead on nets of its last level, which drive registers.
  # Those serve as its leaves.
  set leaves {}
  set register_nets {}
  foreach candidate [[ord::get_db_block] getNets] {
    set name [$candidate getName]
    if {![string match clknet_* $name]} continue
    if {[regexp {^clknet_(?:leaf_\d+_|\d+_\d+__leaf_)} $name]} {
      dict lappend leaves [clock_tree_root $name] $candidate
      continue
    }
    foreach iterm [balance_loads $candidate] {
      if {[[[$iterm getInst] getMaster] isBlock] || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend register_nets [clock_tree_root $name] $candidate
        break
      }
    }
  }
  dict for {root nets} $register_nets {
    if {![dict exists $leaves $root]} { dict set leaves $root $nets }
  }
  set left {}
  set far {}
  foreach pin $over {
    set net [sta::sta_to_db_net [$pin net]]
    set root [clock_tree_root [$net getName]]
    if {$root eq "" || ![dict exists $leaves $root]} {
      puts "eco: clock pin [get_full_name $pin] on [$net getName] has no leaf of its tree to move to"
      continue
    }
    set sink [sta::sta_to_db_pin $pin]
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set best ""
    set best_length 1e18
    foreach candidate [dict get $leaves $root] {
      if {$candidate eq $net || [llength [balance_loads $candidate]] >= 8} continue
      lassign [[[balance_driver $candidate] getInst] getLocation] x y
      set length [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
      if {$length < $best_length} {
        set best_length $length
        set best $candidate
      }
    }
    if {$best eq ""} {
      puts "eco: clock pin [get_full_name $pin] finds no leaf of $root with room"
      continue
    }
    puts "eco: clock pin [get_full_name $pin] moves to [$best getName]"
    $sink disconnect
    $sink connect $best
    lappend ::spanned [$best getName]
    lappend left [$net getName]
    if {$best_length > $::eco_clock_reach * [[ord::get_db_block] getDbUnitsPerMicron]} {
      dict lappend far [$best getName] [list $pin $sink]
    }
  }

  # A register far from every leaf of its tree keeps a long last wire wherever it moves. In the
  # final's run of d606f04 the synchronizer u_csr.u_reset_sync_core_axi_hold, placed beside the
  # other reset synchronizers at y = 2,049 um, was about 1,000 um from the nearest clk_axi leaf, and
  # moved between two leaves from round to round at 0.21 to 0.30 ns. Such registers get a buffer of
  # their own beside them, fed from the leaf.
  dict for {name sinks} $far {
    set x 0
    set y 0
    set pins {}
    foreach entry $sinks {
      lassign $entry pin sink
      lassign [[$sink getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      lappend pins $pin
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double($x) / [llength $sinks] / $units}] [expr {double($y) / [llength $sinks] / $units}]]
    set number [llength $::clock_repeaters]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -buffer_name eco_clock_repeater_${::round}_$number -net_name eco_clock_repeater_net_${::round}_$number -location $location
    lappend ::clock_repeaters eco_clock_repeater_${::round}_$number
    lappend ::spanned eco_clock_repeater_net_${::round}_$number
    puts "eco: [llength $sinks] clock pins on $name get a buffer of their own at $location"
  }

  # A leaf whose every pin moved away is removed with the branch above it that then drives nothing
  # (the router stopped on DRT-0222 at such a buffer, alone on its net).
  foreach name [lsort -unique $left] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [llength [balance_loads $net]]} continue
    puts "eco: tree nets removed: [balance_prune $net]"
  }
}

proc add_diodes {pins round} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach pin_name $pins {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "antenna report names $pin_name, which is not in the block" }
    set iterm [$inst findITerm $term_name]
    set diode [odb::dbInst_create $block $master eco_diode_${round}_$count]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "$pin_name has no shape to place a diode at" }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr count
  }
  return $count
}

# A diode mends the ratio only where the router joins it to the gate's own lower-layer island. Where
# a diode of an earlier round sits on the net and the pin is still over the ratio (two nets of the
# final's rebuild kept their misses through three rounds and a trial round, one with four diodes
# beside its gate and a Metal2 ratio that rose from 220 to 485), the long wire instead ends at a
# buffer beside the gate, whose input gate area (0.73 um2 for sg13g2_buf_8 against 0.18 to 0.24 for
# a small gate) takes the ratio.
proc buffer_antenna_pins {pins round} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set buffered 0
  set diode_pins {}
  foreach pin_name $pins {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "antenna report names $pin_name, which is not in the block" }
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    set has_diode 0
    foreach other [$net getITerms] {
      if {[string match eco_diode_* [[$other getInst] getName]]} { set has_diode 1 }
    }
    if {!$has_diode} {
      lappend diode_pins $pin_name
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "$pin_name has no shape to place a buffer at" }
    set sta_pin [get_pins $pin_name]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $sta_pin] -load_pins $sta_pin \
      -buffer_name eco_antenna_${round}_$buffered -net_name eco_antenna_net_${round}_$buffered \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    lappend ::spanned eco_antenna_net_${round}_$buffered
    incr buffered
  }
  return [list $buffered $diode_pins]
}

# The slew and capacitance misses left after routing are on long nets from small drivers (band-to-spine
# nets from sg13g2_sdfrbpq_1 capture flops). Each driver is sized up one step in its family, which
# needs no new net. A driver with no stronger size (hold delay cells drove 0.48 pF with 3.1 ns edges
# in the final's rebuild, and two base drivers stayed at 2.54 ns) gets a buffer at its output that
# takes the net, as a slow stage does below; the delay that it adds lies on the hold side.
# The next stronger size of a cell in its family, or "" where there is none.
proc stronger_master {master} {
  if {[$master isBlock] || ![regexp {^(.*_)(\d+)$} [$master getName] -> family strength]} { return "" }
  foreach step {2 4 8 16} {
    set stronger [[ord::get_db] findMaster $family[expr {$strength * $step}]]
    if {$stronger ne "NULL"} { return $stronger }
  }
  return ""
}

proc upsize_electrical {round} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name term_name]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} { error "no instance $inst_name in the block" }
    set net [[$inst findITerm $term_name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set drivers [$iterm getInst] $iterm }
    }
  }
  set sized 0
  set buffered 0
  dict for {inst iterm} $drivers {
    set stronger ""
    if {[regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family strength]} {
      foreach step {2 4 8 16} {
        set master [[ord::get_db] findMaster $family[expr {$strength * $step}]]
        if {$master ne "NULL"} {
          set stronger $master
          break
        }
      }
    }
    if {$stronger ne "" && ![[$inst getMaster] isBlock]} {
      $inst swapMaster $stronger
      incr sized
      continue
    }
    # Each pass reads the parasitics of the nets before the round, so a driver is buffered once.
    set net [$iterm getNet]
    if {[dict exists $::electrical_done [$inst getName]] || [$net getSigType] ne "SIGNAL"} continue
    dict set ::electrical_done [$inst getName] 1
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    set name eco_electrical_${round}_$::electrical_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
      -buffer_name $name -net_name eco_electrical_net_${round}_$::electrical_buffers \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr ::electrical_buffers
    incr buffered
  }
  return "$sized drivers sized up, $buffered buffered"
}

# Hold repair puts its delay cell at the driver, where it reads well on placement estimates. Routed,
# it can drive a long net with a 1x cell (in the rebuild of the shared sources, hold30146 drove
# 0.33 pF with a 2.08 ns edge on the worst path, -2.53 ns). A delay cell on a setup path below the
# margin becomes a buffer, and the hold repair that follows puts back what its loads need.
proc unhold_setup_paths {margin} {
  set buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set swapped {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
      if {[dict exists $swapped [$inst getName]]} continue
      dict set swapped [$inst getName] 1
      $inst swapMaster $buffer
    }
  }
  return [dict size $swapped]
}

# A stage on a setup path below the margin with a slow edge drives a net that routed longer than the
# global route stage read, from a cell that may have no stronger size (a221oi_1 drove 0.07 pF with a
# 1.44 ns edge on the same path). A buffer at the driver takes the net. The repair reads the old
# net's parasitics until the round's check extracts the new ones.
proc buffer_slow_stages {margin slew_limit round {tag ""} {weak_only 0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set buffered {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      if {[get_property $pin slew_max] < $slew_limit} continue
      if {$weak_only && [stronger_master [[$iterm getInst] getMaster]] ne ""} continue
      set net [$iterm getNet]
      if {[dict exists $buffered [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
      set index [dict size $buffered]
      dict set buffered [$net getName] 1
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$pin net] -buffer_name eco_buffer_${round}${tag}_$index \
        -net_name eco_net_${round}${tag}_$index -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }
  return [dict size $buffered]
}

# A net on a setup path below the margin can lose more in its wire than its length needs. In the base's
# rebuild the ACK path to u_retransmit.g_qp[5].qp_next[14] crossed 540 to 630 um three times between
# the ACK registers and the QP state, with 0.20 to 0.36 ns in each wire: the global route had sent
# the first of them (net24920) west to the core's edge and back, 2,173 um of wire for 633 um between
# its pins, around the full vertical layers over the south logic. Such a net is routed again inside
# the box around its pins only (see the route below). A buffer half way, routed in the old guides,
# kept the detour and lost (0.352 ns in the first half alone). A net whose pins' box spans more than
# eco_direct_span keeps its guides: in the base's round 0 of 74c44ed the one such net chosen
# (net21794, 107 x 1,002 um) came with a guide-tile iteration of the router that ran on one thread,
# in its maze search, for over 30 minutes at 69 violations, and the run was stopped. A net whose
# pins' box reaches over an SRAM keeps its guides too: in round 0 of 98f03d5 access_bank[0], whose box
# lay over the FIFO's upper SRAM, ended with 12 shorts to the supply stripes on Metal4 and Metal5 there,
# and the next round's route did not converge. The candidates are read out of the paths first, since
# any query of another kind frees the path objects.
proc direct_long_nets {margin min_distance min_wire_delay max_span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input"} {
        lassign $previous driver driver_arrival
        if {[get_property $driver direction] eq "output" && $arrival - $driver_arrival >= $min_wire_delay} {
          lappend candidates [list $driver $pin [expr {$arrival - $driver_arrival}]]
        }
      }
      set previous [list $pin $arrival]
    }
  }
  foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    lassign $candidate driver load wire_delay
    set driver_iterm [sta::sta_to_db_pin $driver]
    set load_iterm [sta::sta_to_db_pin $load]
    if {$driver_iterm eq "NULL" || $load_iterm eq "NULL"} continue
    set net [$driver_iterm getNet]
    if {[dict exists $::direct [$net getName]] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    lassign [$driver_iterm getAvgXY] ok dx dy
    lassign [$load_iterm getAvgXY] ok lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance < $min_distance * $units} continue
    set box [$net getTermBBox]
    if {max([$box dx], [$box dy]) > $max_span * $units} continue
    set over_macro 0
    foreach macro $macros {
      if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
        set over_macro 1
        break
      }
    }
    if {$over_macro} continue
    dict set ::direct [$net getName] 1
    puts [format "eco: net [$net getName] routed again in its pins' box: %.3f ns of wire over %.0f um to [get_full_name $load]" \
      $wire_delay [expr {double($distance) / $units}]]
  }
  return [dict size $::direct]
}

# A register below a clock gate can be clocked ahead of the register that launches into it (the
# final's rebuild: u_retransmit.g_qp[5].qp_next[21] missed by 0.123 ns, while the paths that the
# registers of its gate launch to others had 0.131 ns and the functional hold paths into them
# 0.269 ns). Such a gate gets buffers ahead of its clock pin,
# as long as the paths that its registers launch to others keep the setup margin and the functional
# paths into them keep the hold margin. Paths between two registers of the same gate do not change.
proc gated_registers {gate_net} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set name [[sta::sta_to_db_net [$pin net]] getName]
    if {[clock_tree_root $name] eq $gate_net || $name eq $gate_net} {
      lappend registers [get_cells -of_objects $pin]
    }
  }
  return $registers
}

proc worst_path_slack {args} {
  set worst 1e9
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Hold room into registers whose clock is to be delayed. A hold path into them that has a pin with
# setup to spare takes a delay cell in the hold repair that ends the round, so it bounds the delay
# only beyond what that pin can take, and by no more than eco_hold_fix_limit. In the base's rebuild
# the QP state clock nets under the ACK path stopped at 0.113 to 0.125 ns of hold into their
# registers, on paths from the connection fields' initial PSN and from ack_data_q whose inner pins
# had 2 to 7 ns of setup to spare. Path objects are read out before any pin's setup slack is asked
# for, since that query frees them.
proc hold_room {from to need setup_margin hold_margin} {
  # Paths that a delay of the need and one more buffer would leave below the hold margin.
  set reach [expr {$need + $hold_margin + 0.15}]
  set worst [worst_path_slack -from $from -to $to -path_delay min]
  if {$worst >= $reach} { return [expr {$worst - $hold_margin}] }
  set records {}
  foreach path [find_timing_paths -from $from -to $to -path_delay min -group_path_count 400 \
                  -endpoint_path_count 4 -slack_max $reach] {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} { lappend pins $pin }
    }
    lappend records [list [get_property $path slack] $pins]
  }
  set room [expr {$worst - $hold_margin + $::eco_hold_fix_limit}]
  foreach record $records {
    lassign $record slack pins
    set spare 0.0
    foreach pin $pins {
      set spare [expr {max($spare, [get_property $pin slack_max] - $setup_margin)}]
    }
    set room [expr {min($room, $slack - $hold_margin + min($spare, $::eco_hold_fix_limit))}]
  }
  return $room
}

proc delay_clock_gates {round setup_margin hold_margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set late {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} continue
    set clock_net [[sta::sta_to_db_net [$clock_pin net]] getName]
    set root [clock_tree_root $clock_net]
    if {$root eq ""} { set root $clock_net }
    set net [$block findNet $root]
    if {$net eq "NULL"} continue
    set driver [balance_driver $net]
    if {$driver eq "" || ![string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} continue
    set slack [get_property $path slack]
    if {![dict exists $late $root] || $slack < [dict get $late $root]} { dict set late $root $slack }
  }
  set delayed 0
  dict for {root capture} $late {
    set gate [[balance_driver [$block findNet $root]] getInst]
    set own [gated_registers $root]
    set names {}
    foreach cell $own { dict set names [get_full_name $cell] 1 }
    set others [all_outputs]
    foreach cell [all_registers] {
      if {![dict exists $names [get_full_name $cell]]} { lappend others $cell }
    }
    set launch [worst_path_slack -from $own -to $others -path_delay max]
    # Hold into the scan inputs is left to the hold repair below, since shift paths have no setup
    # to lose; hold into the functional inputs bounds the delay.
    set functional {}
    foreach pin [get_pins -of_objects [concat $own [get_cells [$gate getName]]] -filter "direction == input"] {
      if {[lsearch -exact {CLK SCD SCE} [get_property $pin lib_pin_name]] < 0} { lappend functional $pin }
    }
    set hold [worst_path_slack -from [concat $others [all_inputs]] -to $functional -path_delay min]
    set need [expr {-$capture + $setup_margin}]
    set hold_limit [hold_room [concat $others [all_inputs]] $functional $need $setup_margin $hold_margin]
    set room [expr {min($launch - $setup_margin, $hold_limit)}]
    puts [format "eco: gate [$gate getName]: capture %.3f, launch to others %.3f, hold into it %.3f ns, hold room with repair %.3f ns" $capture $launch $hold $hold_limit]
    # One sg13g2_buf_2 ahead of a gate added 0.075 ns at slow in the final's rebuild, and up to
    # 0.125 ns ahead of a register clock net in the base's: the first buffer needs that much room.
    # Buffers are added until the need is met, which the last one may pass, within the room.
    if {$room < $::eco_clock_step} continue
    sta::worst_slack_cmd max
    set start [balance_pin_arrival [get_pins [$gate getName]/CLK]]
    lassign [$gate getLocation] x y
    set count 0
    set step 0.0
    set added 0.0
    while {$count < 8 && $added < $need && $step <= $room} {
      set name eco_gate_delay_${round}_$::gate_delays
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [get_pins [$gate getName]/CLK]] \
        -load_pins [get_pins [$gate getName]/CLK] -buffer_name $name -net_name eco_gate_clock_${round}_$::gate_delays \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      lappend ::spanned eco_gate_clock_${round}_$::gate_delays
      incr ::gate_delays
      incr count
      sta::worst_slack_cmd max
      set added [expr {[balance_pin_arrival [get_pins [$gate getName]/CLK]] - $start}]
      # The next buffer is taken only if it keeps the total within the room.
      set step [expr {$added + $added / $count}]
    }
    puts [format "eco: gate [$gate getName] delayed %.3f ns at slow by %d buffers" $added $count]
    incr delayed
  }
  return $delayed
}

# A register below a clock buffer can be clocked ahead of the register that launches into it, as
# below a clock gate: the base's ACK path captured u_retransmit.g_qp[5].qp_next[14] 0.27 ns ahead of
# its launch, on last-level nets of the QP state gates whose registers had -0.50 ns of setup into
# them and +0.53 ns out of them, while the paths out of the gate's other registers had none to
# spare. Such a net gets buffers ahead of its driver's input, within the same rooms as a gate.
proc delay_clock_leaves {round setup_margin hold_margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set late {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} continue
    set net [sta::sta_to_db_net [$clock_pin net]]
    set driver [balance_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set slack [get_property $path slack]
    set name [$net getName]
    if {![dict exists $late $name] || $slack < [dict get $late $name]} { dict set late $name $slack }
  }
  set delayed 0
  dict for {name capture} $late {
    set net [$block findNet $name]
    set leaf [[balance_driver $net] getInst]
    # The tree builder's dummy loads (clkload*) and antenna diodes ride along; a net that drives
    # anything else, such as another clock buffer, is left alone.
    set own {}
    set names {}
    set db_names {}
    set other_loads 0
    foreach iterm [balance_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock] && [$inst findITerm D] ne "NULL"} {
        set cell [get_cells [$inst getName]]
        lappend own $cell
        # The timer's names, which the loop over all registers below compares; the database escapes
        # the brackets of the same names.
        dict set names [get_full_name $cell] 1
        dict set db_names [$inst getName] 1
      } elseif {$master ne "sg13g2_antennanp" && !([string match clkload* [$inst getName]] && [string match sg13g2_inv_* $master])} {
        incr other_loads
      }
    }
    if {![llength $own] || $other_loads} continue
    set others [all_outputs]
    foreach cell [all_registers] {
      if {![dict exists $names [get_full_name $cell]]} { lappend others $cell }
    }
    set launch [worst_path_slack -from $own -to $others -path_delay max]
    set functional {}
    foreach pin [get_pins -of_objects $own -filter "direction == input"] {
      if {[lsearch -exact {CLK SCD SCE} [get_property $pin lib_pin_name]] < 0} { lappend functional $pin }
    }
    set hold [worst_path_slack -from [concat $others [all_inputs]] -to $functional -path_delay min]
    set need [expr {-$capture + $setup_margin}]
    set hold_limit [hold_room [concat $others [all_inputs]] $functional $need $setup_margin $hold_margin]
    set room [expr {min($launch - $setup_margin, $hold_limit)}]
    # Registers at the ports stay inside sign-off's allowance, as in advance_port_registers.
    set latest 0.0
    set at_port 0
    foreach iterm [balance_loads $net] {
      set inst [$iterm getInst]
      if {![dict exists $db_names [$inst getName]]} continue
      set latest [expr {max($latest, [balance_pin_arrival [get_pins [$inst getName]/CLK]])}]
      if {[fed_by_port [$inst findITerm D]] || [drives_port [$inst findITerm Q]]} { set at_port 1 }
    }
    if {$at_port} { set room [expr {min($room, $::eco_port_ceiling - $latest)}] }
    puts [format "eco: clock net $name: capture %.3f, launch to others %.3f, hold into it %.3f ns, hold room with repair %.3f ns" $capture $launch $hold $hold_limit]
    if {$room < $::eco_clock_step} continue
    sta::worst_slack_cmd max
    set input [get_pins [$leaf getName]/A]
    set sink [get_pins -of_objects [lindex $own 0] -filter "lib_pin_name == CLK"]
    set start [balance_pin_arrival $sink]
    lassign [$leaf getLocation] x y
    set count 0
    set step 0.0
    set added 0.0
    while {$count < 8 && $added < $need && $step <= $room} {
      set buffer_name eco_leaf_delay_${round}_$::leaf_delays
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $input] -load_pins $input \
        -buffer_name $buffer_name -net_name eco_leaf_clock_${round}_$::leaf_delays \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      lappend ::spanned eco_leaf_clock_${round}_$::leaf_delays
      incr ::leaf_delays
      incr count
      sta::worst_slack_cmd max
      set added [expr {[balance_pin_arrival $sink] - $start}]
      set step [expr {$added + $added / $count}]
    }
    puts [format "eco: clock net $name delayed %.3f ns at slow by %d buffers" $added $count]
    incr delayed
  }
  return $delayed
}

# Whether a pin's net comes from an input port through buffers and delay cells only.
proc fed_by_port {iterm} {
  if {$iterm eq "NULL"} { return 0 }
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [balance_driver $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Whether a pin's net reaches an output port through buffers only.
proc drives_port {iterm} {
  if {$iterm eq "NULL"} { return 0 }
  set nets [list [$iterm getNet]]
  for {set depth 0} {[llength $nets] && $depth < 20} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { return 1 }
      foreach load [balance_loads $net] {
        set inst [$load getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { lappend next [[$inst findITerm X] getNet] }
      }
    }
    set nets $next
  }
  return 0
}

proc port_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![fed_by_port $data]} continue
    set cell [get_cells [$inst getName]]
    # A register that starts no timed path (find_timing_paths fails on it) launches nothing to mend.
    if {[catch {worst_path_slack -from $cell -path_delay max} slack]} continue
    if {$slack < 0} { lappend registers [$inst getName] }
  }
  return $registers
}

# A register that only the ports feed can be clocked earlier when the paths that it launches miss
# setup: the base's ACK registers launched the ACK path at 2.34 ns at slow, against a mean register
# arrival of 2.43 ns, with 2.0 ns of setup to spare on their port inputs. Sign-off allows registers
# on port paths 0.5 ns from the mean arrival at each corner (its clocks check); the registers keep
# the skew margin inside that at slow, where arrivals spread most. The registers of one clock net
# move to a new buffer of the same cell as its driver, hung higher in the tree, on the highest net
# whose arrival keeps them inside the room; the buffer sits at their centre.
proc advance_port_registers {round setup_margin skew_margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set floor [expr {[mean_clock_arrival clk_core slow] - 0.5 + $skew_margin}]
  set by_net {}
  foreach name [port_registers] {
    set pin [get_pins $name/CLK]
    dict lappend by_net [[sta::sta_to_db_net [$pin net]] getName] $name
  }
  set advanced 0
  dict for {net_name names} $by_net {
    set net [$block findNet $net_name]
    set driver [balance_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set cells {}
    foreach name $names { lappend cells [get_cells $name] }
    set clock_pins [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
    set need [expr {$setup_margin - [worst_path_slack -from $cells -path_delay max]}]
    set room_in [expr {[worst_path_slack -to $cells -path_delay max] - $setup_margin}]
    set earliest 1e9
    foreach pin $clock_pins { set earliest [expr {min($earliest, [balance_pin_arrival $pin])}] }
    set room [expr {min($need, $room_in, $earliest - $floor)}]
    puts [format "eco: port registers on $net_name (%d): need %.3f, input room %.3f, earliest %.3f, floor %.3f ns" \
      [llength $names] $need $room_in $earliest $floor]
    if {$room < 0.1} continue
    # Nets up the tree with the arrival at the input of the buffer that each drives.
    set leaf [$driver getInst]
    set leaf_input [balance_pin_arrival [get_pins [$leaf getName]/A]]
    set chosen ""
    set chosen_input ""
    set chosen_gain 0.0
    set inst $leaf
    while {1} {
      set above [[$inst findITerm A] getNet]
      if {$above eq "NULL"} break
      set upper [balance_driver $above]
      if {$upper eq "" || ![string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]} break
      set inst [$upper getInst]
      set above_net [[$inst findITerm A] getNet]
      if {$above_net eq "NULL"} break
      set gain [expr {$leaf_input - [balance_pin_arrival [get_pins [$inst getName]/A]]}]
      if {$gain > $room} break
      # The kit's cells allow a fanout of 8. In the final's run of 180b455 three groups hung on
      # clknet_6_29_0_clk_core_regs took its buffer to 11, and sign-off failed on fanout.
      if {[llength [balance_loads $above_net]] >= 8} continue
      set chosen $above_net
      set chosen_input [get_pins [$inst getName]/A]
      set chosen_gain $gain
    }
    if {$chosen eq "" || $chosen_gain < 0.1} continue
    set sum_x 0
    set sum_y 0
    foreach name $names {
      lassign [[$block findInst $name] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {double($sum_x) / [llength $names] / $units}]
    set y [expr {double($sum_y) / [llength $names] / $units}]
    foreach name $names {
      set sink [[$block findInst $name] findITerm CLK]
      $sink disconnect
      $sink connect $chosen
    }
    set buffer_name eco_port_clock_${round}_$::port_advances
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -net [get_nets -of_objects $chosen_input] \
      -load_pins [get_pins -of_objects $cells -filter "lib_pin_name == CLK"] \
      -buffer_name $buffer_name -net_name eco_port_clock_net_${round}_$::port_advances -location [list $x $y]
    lappend ::spanned [$chosen getName] eco_port_clock_net_${round}_$::port_advances
    incr ::port_advances
    sta::worst_slack_cmd max
    set earliest_after 1e9
    foreach pin [get_pins -of_objects $cells -filter "lib_pin_name == CLK"] {
      set earliest_after [expr {min($earliest_after, [balance_pin_arrival $pin])}]
    }
    puts [format "eco: port registers on $net_name hang on [$chosen getName] through $buffer_name: earliest %.3f -> %.3f ns (estimated gain %.3f)" \
      $earliest $earliest_after $chosen_gain]
    if {![llength [balance_loads $net]]} { puts "eco: tree nets removed: [balance_prune $net]" }
    incr advanced
  }
  return $advanced
}

# REPAIR
# Only new and resized cells may move, and only the nets whose pins change are routed again, so the
# rest keeps the wires whose parasitics the repair read.
clear_access_points
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set before [net_signatures]
set guides {}
foreach net [$block getNets] {
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set guides [$net getName] $saved
}
set pin_net {}
dict for {name pins} $before {
  foreach pin $pins { dict set pin_net [lindex $pin 0]/[lindex $pin 1] $name }
}

# The resizer's edits call the global router, which crashes (signal 11 in addDirtyNet) unless its
# incremental mode is open. The mode is opened and never closed, since no global route follows.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_clock_step 0.125                                 ;# ns at slow that one clock delay buffer may add
set eco_hold_fix_limit 0.2                               ;# ns of hold that a clock move leaves to the hold repair
set eco_full_route_nets 3000
set eco_port_skew_margin 0.1                              ;# ns inside sign-off's 0.5 ns for port registers
set eco_stage_slew 0.5                                   ;# ns at slow, on paths below the setup margin
set eco_direct_distance 250                              ;# um from a driver to its path's pin
set eco_direct_wire_delay 0.1                            ;# ns at slow in that wire
set eco_direct_span 700                                  ;# um, longest side of the pins' box
set eco_clock_reach 250                                  ;# um from a moved clock pin to its leaf's driver
set direct {}
set spanned {}
set clock_repeaters {}
move_clock_pins $clock_slew_target
set electrical_buffers 0
set electrical_done {}
for {set pass 0} {$pass < 3} {incr pass} {
  puts "eco: round $round, electrical pass $pass, [upsize_electrical $round]"
}
set eco_port_mean [mean_clock_arrival clk_core slow]
set eco_port_ceiling [expr {$eco_port_mean + 0.5 - $eco_port_skew_margin}]
set port_advances 0
set gate_delays 0
set leaf_delays 0

# Clock moves: port registers earlier, then clock gates and register clock nets later. A delay can
# give room to the registers that launch into the delayed ones, so the last step runs again while it
# finds nets to delay. The moves run before and again after the sizing, which gives them room.
proc clock_moves {round label} {
  puts "eco: round $round, $label, [advance_port_registers $round $::eco_setup_margin $::eco_port_skew_margin] clock nets of port registers hung earlier"
  puts "eco: round $round, $label, [delay_clock_gates $round $::eco_setup_margin $::eco_hold_margin] clock gates delayed"
  for {set pass 0} {$pass < 3} {incr pass} {
    set delayed_nets [delay_clock_leaves $round $::eco_setup_margin $::eco_hold_margin]
    puts "eco: round $round, $label, leaf pass $pass, $delayed_nets register clock nets delayed"
    if {!$delayed_nets} break
  }
}

# Slow stages whose cell has no stronger size are buffered first as well, while the timing is that of
# the extraction. After the sizing, which swapped pins on the path, the base's path into
# u_header.remote_address[62] read +0.032 ns in the resizer's report and no stage was buffered,
# while the next extraction read it at -0.34 ns again: an xnor2_1, which has no stronger size, drove
# 0.18 pF with a 2.3 ns edge. Stages that can be sized are left to the sizing.
# Long nets on the failing paths are chosen first, from the extraction's wire delays. The steps below
# still read their old wires, until the round's check extracts the new ones.
puts "eco: round $round, [direct_long_nets $eco_setup_margin $eco_direct_distance $eco_direct_wire_delay $eco_direct_span] long nets to route again in their pins' box"
puts "eco: round $round, [buffer_slow_stages $eco_setup_margin $eco_stage_slew $round _early 1] slow stages without a stronger size buffered before sizing"
clock_moves $round "before sizing"
puts "eco: round $round, [unhold_setup_paths $eco_setup_margin] delay cells on setup paths made buffers"
# Setup is repaired by sizing and pin swaps only. With buffering allowed, the resizer found no
# buffered net to build (RSZ-0075) and then stopped on RSZ-0074 at a net that it had resized.
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal
puts "eco: round $round, [buffer_slow_stages $eco_setup_margin $eco_stage_slew $round] slow stages buffered"
clock_moves $round "after sizing"
repair_timing -hold -hold_margin $eco_hold_margin

# ANTENNA DIODES
# repair_antennas reroutes through FastRoute's incremental route, which stopped on congestion here
# (GRT-0232). A diode is placed at each pin over the ratio in this round's check instead, and its net
# is routed again below with the others.
lassign [buffer_antenna_pins [antenna_pins $build_dir/eco/antennas_$round.rpt] $round] antenna_buffers diode_pins
puts "eco: round $round, $antenna_buffers antenna pins buffered at the gate, [add_diodes $diode_pins $round] antenna diodes"

# LEGALISATION
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $kept $name]} continue
  lassign [dict get $kept $name] master status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# ROUTE OF THE TOUCHED NETS
set rerouted {}
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}
foreach name [dict keys $direct] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $name in $rerouted} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}
puts "eco: round $round, [llength $rerouted] nets routed again"

# Global routing is not run again. FastRoute reads the routed block as congested where CUGR routed it
# clean: its incremental route stopped on GRT-0232 in a round of 213 nets, and with congestion
# allowed the detailed router stood at 165 violations after 15 iterations, and at 45 to 69 with the
# old guides added. A touched net instead gets the guides of every net that its pins were on before
# the round, which cover its old path and the cells placed on it.
foreach name $rerouted {
  set net [$block findNet $name]
  set sources {}
  foreach iterm [$net getITerms] {
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $pin_net $key]} { dict set sources [dict get $pin_net $key] 1 }
  }
  if {[dict exists $guides $name]} { dict set sources $name 1 }
  # A net chosen for its length keeps none of its old guides.
  if {[dict exists $direct $name]} { set sources {} }
  $net clearGuides
  foreach source [dict keys $sources] {
    foreach entry [dict get $guides $source] {
      lassign $entry layer via x1 y1 x2 y2 congested
      odb::dbGuide_create $net $layer $via [odb::Rect box $x1 $y1 $x2 $y2] $congested
    }
  }

  # A net that is new, or that took a clock pin from another tree net, may find its old guides
  # apart (DRT-0218). It also gets the box around its pins, in whole tiles, on Metal2 to Metal4.
  if {[dict exists $guides $name] && $name ni $spanned && ![dict exists $direct $name]} continue
  set tile [expr {round($gcell_size * [$block getDbUnitsPerMicron])}]
  set box [$net getTermBBox]
  set x1 [expr {[$box xMin] / $tile * $tile}]
  set y1 [expr {[$box yMin] / $tile * $tile}]
  set x2 [expr {([$box xMax] / $tile + 1) * $tile}]
  set y2 [expr {([$box yMax] / $tile + 1) * $tile}]
  # A net routed again for its length gets the box on Metal5 as well, as its old guides had it.
  set layers {Metal2 Metal3 Metal3 Metal4 Metal4 Metal4}
  if {[dict exists $direct $name]} { set layers {Metal2 Metal3 Metal3 Metal4 Metal4 Metal5 Metal5 Metal5} }
  foreach {layer_name via_name} $layers {
    set tech [$block getTech]
    odb::dbGuide_create $net [$tech findLayer $layer_name] [$tech findLayer $via_name] [odb::Rect box $x1 $y1 $x2 $y2] 0
  }
  if {![llength [$net getGuides]]} { error "net $name has no guide to route in" }
}

# A very large round is routed again as a whole, inside the guides. Rounds that also ran
# repair_design (25 buffers in 132 nets) stood at 93 to 155 Metal4 shorts, whether the touched nets
# or the whole block were routed again, while the same layout with only its diodes or only its
# delay cell swaps routed clean in four iterations. repair_design stays out of the round until its
# buffers are shown to route.
if {[llength $rerouted] > $eco_full_route_nets} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco: round $round, whole block routed again ($destroyed nets)"
}
detailed_route -output_drc $build_dir/reports/6_3_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build_dir/eco/round_[expr {$round + 1}].odb
