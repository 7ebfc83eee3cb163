# The mode's SDC written out by OpenSTA, so that the port budgets that the SDC computes from this
# layout's clock arrivals are handed off as plain numbers.
set build_dir $::env(BUILD_DIR)
set out $::env(HANDOFF_DIR)
set mode $::env(MODE)

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $build_dir/6_final.odb

set ::clock_tree_built 1
read_spef $build_dir/6_final_slow.spef
read_sdc constraints/rtx_$mode.sdc
read_spef $build_dir/6_final_slow.spef
write_sdc -no_timestamp $out/rtx_sender_$mode.sdc
