source flow/common.tcl
read_db $build_dir/$::env(STAGE).odb
set mode $::env(MODE)
read_sdc constraints/rtx_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $build_dir/reports/$::env(STAGE)_$mode.txt

# SLACK PER CLOCK
set summary [open $report w]
puts $summary "$::env(STAGE), mode $mode: slow corner, 5% derate, placement parasitics, ideal clocks"
puts $summary [format "%-8s %-8s %10s %10s %10s %8s" mode clock setup_wns setup_tns hold_wns endpoints]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set setup_worst 1e30
  set setup_total 0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set setup_worst [expr {min($setup_worst, $slack)}]
    if {$slack < 0} { set setup_total [expr {$setup_total + $slack}] }
    incr count
  }
  set hold_worst 1e30
  foreach path [find_timing_paths -path_group $clock -path_delay min -scenes slow -group_path_count 1] {
    set hold_worst [get_property $path slack]
  }
  puts $summary [format "%-8s %-8s %10.3f %10.3f %10.3f %8d" $mode $clock $setup_worst $setup_total $hold_worst $count]
}
close $summary

# WORST PATHS
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  report_checks -path_group $clock -path_delay max -scenes slow -group_path_count 3 -format end >> $report
  report_checks -path_group $clock -path_delay max -scenes slow -fields {fanout capacitance} >> $report
}
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $report
report_worst_slack -max >> $report
report_tns >> $report
puts [exec cat $report]
