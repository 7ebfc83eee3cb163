# Views for chip integration from the routed block. Each timing model is written in a session that
# loads one corner only: with several corners loaded, the fast model gets the slow corner's
# clock-to-output delays and hides hold misses at the top.
set build_dir $::env(BUILD_DIR)
set out $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
set lib_variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typ TYP_LIB_FILES} $corner]
foreach lib $::env($lib_variable) { read_liberty $lib }
read_db $build_dir/6_final.odb

# PARASITICS AND CONSTRAINTS
# The SDC comes between two reads of the SPEF, since its arrival queries fix the reduced models.
# The model's SDC drops set_driving_cell: write_timing_model would add the driver's delay to every
# arc, the clock port's too, and the top would then read hold at the block as better than it is.
set sdc_file [open constraints/rtx_func.sdc]
set drivers [regsub -all -line {^set_driving_cell .*$} [read $sdc_file] {} model_constraints]
close $sdc_file
if {$drivers == 0} {
  error "no set_driving_cell line found to drop from constraints/rtx_func.sdc"
}
set model_sdc $out/rtx_sender_model_$corner.sdc
set sdc_file [open $model_sdc w]
puts $sdc_file $model_constraints
close $sdc_file

set ::clock_tree_built 1
set spef [expr {$corner eq "typ" ? "$build_dir/6_final.spef" : "$build_dir/6_final_$corner.spef"}]
read_spef $spef
read_sdc $model_sdc
read_spef $spef

# VIEWS
if {$corner eq "slow"} {
  write_verilog $out/rtx_sender.v
  write_verilog -include_pwr_gnd $out/rtx_sender_pg.v
  write_abstract_lef -bloat_occupied_layers $out/rtx_sender.lef
}
write_timing_model -library_name rtx_sender_$corner $out/rtx_sender_$corner.lib
report_worst_slack -max
report_worst_slack -min
