source flow/common.tcl
source flow/settings.tcl
read_db $build_dir/3_pdn.odb
read_sdc constraints/rtx_func.sdc

# The scan controls are left free in the flow, so their nets get buffered and repaired like any other.
# The mode constraints hold them by case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
global_placement -density $placement_density -timing_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/scan_stitch.tcl

global_connect
write_db $build_dir/4_1_global_place.odb
