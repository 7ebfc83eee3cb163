set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source $settings
source constraints/rtx_scan_chains.tcl
source flow/clock_port.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {item ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
  if {!$ok} { incr failures }
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# The outline was set at RTL freeze for 51%, and the final drop must fit it at 55% at most.
set utilization_target 51.0
set utilization_tolerance 5.0
set utilization_ceiling 55.0

# ROUTING LAYERS
report settings/signal_layers [expr {$signal_layers eq {Metal1 Metal5}}] "signals on [join $signal_layers -] in $settings"
report settings/supply_top_layer [expr {$supply_top_layer eq "TopMetal1"}] "supply grid tops out on $supply_top_layer in $settings"
set tech [ord::get_db_tech]
set signal_top [[$tech findLayer Metal5] getRoutingLevel]
set supply_top [[$tech findLayer TopMetal1] getRoutingLevel]
set high_signals {}
set high_supplies {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [$box getTechLayer]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layer [[$box getTechVia] getTopLayer]
        } else {
          set layer [[$box getBlockVia] getTopLayer]
        }
        if {[$layer getRoutingLevel] > $supply_top} { lappend high_supplies [$net getName]/[$layer getName] }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$box getTechLayer] ne [$tech findLayer TopMetal1]} { lappend high_supplies [$bterm getName]/[[$box getTechLayer] getName] }
      } elseif {$level > $signal_top} {
        lappend high_signals [$bterm getName]/[[$box getTechLayer] getName]
      }
    }
  }
}
report layers/signal [expr {![llength $high_signals]}] "no signal pin above Metal5 [lrange $high_signals 0 4]"
report layers/supply [expr {![llength $high_supplies]}] "supply shapes up to TopMetal1, supply pins on it [lrange [lsort -unique $high_supplies] 0 4]"

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
report outline [expr {4 * [$die dx] == [$die dy]}] "die [um [$die dx]] x [um [$die dy]] um"

# UTILIZATION
set cell_area 0
set macro_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / (double([$core dx]) * [$core dy])}]
report utilization [expr {$utilization >= $utilization_target - $utilization_tolerance && $utilization <= $utilization_ceiling}] \
  [format "%.1f%% (cells %.3f mm2, macros %.3f mm2, core %.3f mm2), %.0f%% to %.0f%%" $utilization \
    [expr {$cell_area / $dbu / $dbu / 1e6}] [expr {$macro_area / $dbu / $dbu / 1e6}] \
    [expr {double([$core dx]) * [$core dy] / $dbu / $dbu / 1e6}] \
    [expr {$utilization_target - $utilization_tolerance}] $utilization_ceiling]

# MACRO STACK
set banks {}
set fifo {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    lappend banks [list $bank $inst]
  } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend fifo [list [string match *u_ram_high* [$inst getName]] $inst]
  } else {
    report macros/known 0 "[$inst getName] ($master) is no replay bank or FIFO half"
  }
}
set pairs {}
foreach {upper lower} [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }] { lappend pairs [list $upper $lower] }
lappend pairs [lmap entry [lsort -integer -index 0 $fifo] { lindex $entry 1 }]
report macros/count [expr {[llength $banks] % 2 == 0 && [llength $fifo] == 2}] "[llength $banks] replay banks, [llength $fifo] FIFO halves"

# The signal pins' centre, above (1) or below (-1) the macro's centre.
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  return [expr {$sum / $count > ([$box yMin] + [$box yMax]) / 2.0 ? 1 : -1}]
}

set grid [$tech getManufacturingGrid]
set previous_bottom [$core yMax]
foreach pair $pairs {
  lassign $pair upper lower
  set names "[$upper getName] / [$lower getName]"
  set a [$upper getBBox]
  set b [$lower getBBox]
  report macros/order [expr {[$a yMax] <= $previous_bottom && [$b yMax] <= [$a yMin]}] "$names stacked north to south"
  report macros/orientation [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"}] "$names are [$upper getOrient] / [$lower getOrient]"
  report macros/pins_face_band [expr {[pin_side $upper] < 0 && [pin_side $lower] > 0}] "$names pin edges face the band"
  set band [expr {([$a yMin] - [$b yMax]) / double($dbu)}]
  report macros/band [expr {$band >= $pair_band}] "$names band [format %.1f $band] um"
  foreach inst $pair {
    set box [$inst getBBox]
    report macros/flush_east [expr {[$box xMax] == [$core xMax]}] "[$inst getName] east edge at [um [$box xMax]], core at [um [$core xMax]]"
    report macros/grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "[$inst getName] at ([um [$box xMin]], [um [$box yMin]])"
  }
  set previous_bottom [$b yMin]
}

# KEEP-OUTS
lassign $macro_halo halo_x halo_y
set intruders {}
foreach inst $cells {
  set c [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$c xMax] > [$m xMin] - $halo_x * $dbu && [$c xMin] < [$m xMax] + $halo_x * $dbu &&
        [$c yMax] > [$m yMin] - $halo_y * $dbu && [$c yMin] < [$m yMax] + $halo_y * $dbu} {
      lappend intruders [$inst getName]
    }
  }
}
report keep_outs [expr {![llength $intruders]}] "[llength $intruders] cells within $halo_x / $halo_y um of a macro [lrange $intruders 0 4]"

# PIN SIDES
set sides {frag_ north pkt_ south ack_ south link_ south s_axi_ west clk_ west rst_ west scan_ west}
set layers {north {Metal2 Metal4} south {Metal2 Metal4} west Metal3}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {prefix side} $sides {
    if {[string match $prefix* [$bterm getName]]} { set expected $side }
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    if {$side ne $expected || [$layer getName] ni [dict get $layers $side]} {
      lappend misplaced "[$bterm getName]:$side/[$layer getName]"
    }
  }
  incr pin_count
}
report pins [expr {![llength $misplaced] && $pin_count}] "$pin_count pins, [llength $misplaced] off their side or layer [lrange $misplaced 0 4]"

# SCAN CHAINS
set scan_flops {}
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend scan_flops [$inst getName] }
}
# The scan flops and output ports that a net reaches, through the buffers that repair added.
proc scan_loads {net} {
  set flops {}
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend flops $inst
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [scan_loads [$output getNet]] more_flops more_ports
          lappend flops {*}$more_flops
          lappend ports {*}$more_ports
        }
      }
    }
  }
  return [list $flops $ports]
}

set chained 0
for {set chain 0} {$chain < [llength $rtx_scan_chain_clocks]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set domains {}
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    lassign [scan_loads $net] flops ports
    if {"scan_out\[$chain\]" in $ports} {
      set end "scan_out\[$chain\]"
      break
    }
    if {[llength $flops] != 1} break
    set flop [lindex $flops 0]
    lappend domains [clock_port [$flop findITerm CLK]]
    set last [$flop getName]
    set net [[$flop findITerm Q] getNet]
    incr length
  }
  set domains [lsort -unique $domains]
  set expected [lindex $rtx_scan_chain_clocks $chain]
  report scan/chain_$chain [expr {$end ne "" && $length > 0 && $domains eq [list $expected]}] \
    "$length flops from scan_in to [expr {$end eq "" ? "no scan_out" : $end}], clocks [join $domains ,] (expected $expected)"
  report scan/chain_${chain}_end [expr {$last ne "" && ![regexp {u_(reset_)?sync.*stage1} $last]}] "ends on $last"
  incr chained $length
}
report scan/all_flops [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops on the [llength $rtx_scan_chain_clocks] chains"

puts "[expr {$failures ? "FAIL" : "PASS"}] check_floorplan of $::env(CHECK_ODB): $failures failures"
exit [expr {$failures > 0}]
