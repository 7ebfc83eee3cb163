# Timing repair of a stage: setup, then the chains of rebuffer cells that it strung on side paths,
# then setup again without new buffers, then hold.
proc repair_stage {setup_margin hold_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  remove_buffer_chains
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering
  repair_timing -hold -hold_margin $hold_margin
}

# A rebuffer cell whose only load is another one is part of a chain that setup repair left behind.
# remove_buffers with no names strips every buffer, the clock tree too, so an empty list returns.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      lappend chained [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set chained [lsort -unique $chained]
  puts "rebuffer chains: [llength $chained] cells removed"
  if {![llength $chained]} return
  remove_buffers {*}$chained
}
