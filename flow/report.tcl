source flow/common.tcl
read_db $build_dir/$::env(STAGE).odb
set mode $::env(MODE)
set ::clock_tree_built [expr {![string match 4_* $::env(STAGE)]}]
source flow/rc.tcl
set report $build_dir/reports/$::env(STAGE)_$mode.txt

# PARASITICS
# The routed database is extracted with the platform's rules, and each corner reads its own copy of
# the SPEF (flow/rc.tcl). The SDC comes between two reads of the parasitics, since its arrival
# queries fix the reduced models that the timer keeps.
if {$::env(STAGE) eq "6_final"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build_dir/6_final.spef
  set spefs [write_corner_spefs $build_dir/6_final.spef]
  dict for {corner file} $spefs { read_spef -corner $corner $file }
  read_sdc constraints/rtx_$mode.sdc
  dict for {corner file} $spefs { read_spef -corner $corner $file }
  set parasitics "extracted parasitics"
} else {
  read_sdc constraints/rtx_$mode.sdc
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# SLACK PER CLOCK
set summary [open $report w]
puts $summary "$::env(STAGE), mode $mode: 5% derate, $parasitics, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
puts $summary [format "%-6s %-6s %-8s %10s %10s %10s %8s" mode corner clock setup_wns setup_tns hold_wns endpoints]
foreach corner {slow fast} {
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set setup_worst 1e30
    set setup_total 0.0
    set count 0
    foreach path [find_timing_paths -path_group $clock -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set setup_worst [expr {min($setup_worst, $slack)}]
      if {$slack < 0} { set setup_total [expr {$setup_total + $slack}] }
      incr count
    }
    set hold_worst 1e30
    foreach path [find_timing_paths -path_group $clock -path_delay min -scenes $corner -group_path_count 1] {
      set hold_worst [get_property $path slack]
    }
    puts $summary [format "%-6s %-6s %-8s %10.3f %10.3f %10.3f %8d" $mode $corner $clock $setup_worst $setup_total $hold_worst $count]
  }
}
close $summary

# WORST PATHS
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  report_checks -path_group $clock -path_delay max -scenes slow -group_path_count 3 -format end >> $report
  report_checks -path_group $clock -path_delay max -scenes slow -fields {fanout capacitance} >> $report
}
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
report_worst_slack -max >> $report
report_tns >> $report
puts [exec cat $report]
