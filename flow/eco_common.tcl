set clock_slew_target 0.12                              ;# slow corner, for 0.150 ns at typical

proc read_corner_spefs {spef} {
  set spefs [write_corner_spefs $spef]
  dict for {corner file} $spefs { read_spef -corner $corner $file }
  read_sdc constraints/rtx_func.sdc
  unset_case_analysis [get_ports {scan_en scan_mode}]
  dict for {corner file} $spefs { read_spef -corner $corner $file }
}

# Worst slew of any register clock pin at the slow corner, in ns, and the pins over the target.
proc clock_pin_slews {target} {
  set worst 0.0
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $target} { lappend over $pin }
  }
  return [list $worst $over]
}

# Pins over the antenna ratio in a report of check_antennas.
proc antenna_pins {report_file} {
  set report [open $report_file]
  set violated {}
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[string match *VIOLATED* $line]} { dict set violated $pin_name 1 }
  }
  close $report
  return [dict keys $violated]
}
