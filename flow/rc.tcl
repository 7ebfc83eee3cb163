# WIRE PARASITICS PER CORNER
# The specification times the slow corner with maximum RC and the fast corner with minimum RC. The
# platform's layer values (setRC.tcl) and its extraction rules are nominal; the flow scales wire
# capacitance by 1.12 at slow and 0.88 at fast, which is the spread of the sign-off extraction
# corners (their SPEF headers carry C_UNIT 1.12 and 0.88 PF). Sourced after flow/common.tcl, which
# defines the corners slow and fast.
source $::env(PLATFORM_DIR)/setRC.tcl
set rc_capacitance_scale {slow 1.12 fast 0.88}

set setrc [open $::env(PLATFORM_DIR)/setRC.tcl]
set setrc_lines [split [read $setrc] \n]
close $setrc
foreach line $setrc_lines {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
  set words [regexp -all -inline {\S+} $line]
  dict for {corner scale} $rc_capacitance_scale {
    set scaled [lrange $words 0 0]
    for {set index 1} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      lappend scaled $word
      if {$word eq "-capacitance"} {
        incr index
        lappend scaled [expr {[lindex $words $index] * $scale}]
      }
    }
    {*}$scaled -corner $corner
  }
}

# Extracted parasitics: one nominal SPEF, and a copy for each corner with its capacitance unit scaled.
proc write_corner_spefs {nominal} {
  set spefs {}
  set source [open $nominal]
  set text [read $source]
  close $source
  dict for {corner scale} $::rc_capacitance_scale {
    set file "[file rootname $nominal]_$corner.spef"
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "$nominal has no '*C_UNIT 1 PF' line to scale"
    }
    set out [open $file w]
    puts -nonewline $out $scaled
    close $out
    dict set spefs $corner $file
  }
  return $spefs
}
