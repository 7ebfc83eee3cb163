source flow/common.tcl
source flow/settings.tcl
read_db $build_dir/4_1_global_place.odb
read_sdc constraints/rtx_func.sdc

# The scan controls are left free in the flow, so their nets get buffered and repaired like any other.
# The mode constraints hold them by case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# TIMING REPAIR
repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp

# DETAILED PLACEMENT
# Legalizing costs the repaired paths about 0.2 ns, so a second, WNS-only round follows it.
detailed_placement
repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp -repair_tns 0
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/4_place.odb
