source flow/common.tcl
read_db $build_dir/$::env(STAGE).odb
set mode $::env(MODE)
set block [ord::get_db_block]
set failures 0

proc fail {item text} {
  global failures
  puts "FAIL $item: $text"
  incr failures
}

# CONSTRAINTS
# Every warning while the SDC is read is kept: a name that matches nothing must stop CI.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_printed
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-[format %04d $id] $message"
  ::sta::sta_warn_printed $id $message
}
read_sdc constraints/rtx_$mode.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_printed ::sta::sta_warn
foreach warning $sdc_warnings {
  fail "sdc/$mode" $warning
}

source flow/rc.tcl
estimate_parasitics -placement

with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
  fail "constrained/$mode" "check_setup reports:\n$setup_report"
}

if {$mode eq "func"} {
  # MACROS
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isFixed]} { fail macros "[$inst getName] is not fixed" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail macros "[$inst getName] is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail macros "[$inst getName] is outside the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail macros "[$first getName] overlaps [$second getName]"
      }
    }
  }
  foreach row [$block getRows] {
    set r [$row getBBox]
    foreach inst $macros {
      set m [$inst getBBox]
      if {[$r xMin] < [$m xMax] && [$m xMin] < [$r xMax] && [$r yMin] < [$m yMax] && [$m yMin] < [$r yMax]} {
        fail macros "row [$row getName] runs under [$inst getName]"
      }
    }
  }

  # SUPPLIES
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        fail supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
      }
    }
  }
  # Before detailed placement the cells are off their rows, so only the grid and the fixed macros are judged.
  set grid_scope [expr {[string match 4_1_* $::env(STAGE)] ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net {*}$grid_scope -error_file $build_dir/reports/ci_power_grid_$net.rpt } message]} {
      fail supplies "check_power_grid -net $net: $message"
    }
  }
}

puts "[expr {$failures ? "FAIL" : "PASS"}] ci checks of $::env(STAGE) in mode $mode: $failures failures"
exit [expr {$failures > 0}]
