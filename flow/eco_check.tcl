source flow/common.tcl
source flow/eco_common.tcl
set round $::env(ECO_ROUND)
read_db $build_dir/eco/round_$round.odb
set ::clock_tree_built 1
source flow/rc.tcl
set block [ord::get_db_block]

# ANTENNAS
# Checked before extraction, which drops the router's minimum-area patches: on the database without
# them the stage counted 2 antenna nets where the sign-off run of the same layout counted 3 (a third
# at 200.3 on Metal4).
check_antennas -report_file $build_dir/eco/antennas_$round.rpt

# PARASITICS
# One SPEF per corner as in flow/report.tcl, with the SDC between two reads. The round's repair reads
# the same files in a session of its own, since extraction drops the router's minimum-area patches
# from the database that it runs on.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/eco/round_$round.spef
read_corner_spefs $build_dir/eco/round_$round.spef

# ROUTER VIOLATIONS
# The route that made this database left its violations in its report, and a round with any is not
# clean: the ECO of 98f03d5 read a base round as timing-clean that the router had left with 12 shorts.
if {$round == 0} {
  set route_report $build_dir/reports/6_2_route_drc.rpt
} else {
  set route_report $build_dir/reports/6_3_eco_drc_[expr {$round - 1}].rpt
}
if {![file exists $route_report]} {
  error "no router report $route_report"
}
set report [open $route_report]
set route_violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report

# FIGURES
set antenna_nets {}
foreach pin [antenna_pins $build_dir/eco/antennas_$round.rpt] {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
  dict set antenna_nets [[[$block findInst $inst_name] findITerm $term_name] getNet] 1
}
sta::worst_slack_cmd max
lassign [clock_pin_slews 1e9] clock_slew
set setup [worst_slack -max -scene slow]
set hold [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set figures [open $build_dir/reports/6_3_eco.txt a]
puts $figures [format "round %d  setup %7.3f ns  tns %8.3f ns  hold slow %6.3f fast %6.3f ns  slew %3d  cap %3d  clock pin slew %.3f ns  antenna nets %3d  router violations %d" \
  $round $setup [total_negative_slack -max] [worst_slack -min -scene slow] [worst_slack -min -scene fast] \
  $slews $caps $clock_slew [dict size $antenna_nets] $route_violations]
close $figures
if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 && $clock_slew <= $clock_slew_target && ![dict size $antenna_nets] && !$route_violations} {
  close [open $build_dir/eco/round_$round.clean w]
}
