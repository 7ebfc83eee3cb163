source flow/common.tcl
source flow/settings.tcl
read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $supply_top_layer -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_top_layer]

# MACRO GRIDS
# The SRAMs' supply pins run upright on Metal4: VDD! along the pin edge, VDDARRAY! over the array
# and VSS! full height. Metal5 straps cross them and join the TopMetal1 straps above. The offsets
# keep every VDD strap clear of the step between VDD! and VDDARRAY!, where it would get no via.
foreach {grid master offset} {
  sram_1p RM_IHPSG13_1P_512x64_c2_bm_bist 3.00
  sram_2p RM_IHPSG13_2P_512x32_c2_bm_bist 6.00
} {
  define_pdn_grid -name $grid -macro -cells $master -grid_over_pg_pins -halo [concat $macro_halo $macro_halo]
  add_pdn_stripe -grid $grid -layer Metal5 -width 3.00 -spacing 3.00 -pitch 12.00 -offset $offset
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers [list Metal5 $supply_top_layer]
}

pdngen

write_db $build_dir/3_pdn.odb
