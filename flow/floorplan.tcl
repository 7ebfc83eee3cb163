source flow/common.tcl
source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc constraints/rtx_func.sdc

# NETLIST CLEAN-UP
# ABC's buffers are taken out here; repair_design rebuffers from placed wires.
remove_buffers

# OUTLINE
# The core is sized from the plan's estimate: (1.502 mm2 of macros + 0.86 mm2 of placed cells) / 0.51.
lassign $die_size die_width die_height
lassign $core_inset inset_x inset_y
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]] -site CoreSite
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# TRACKS
# The cells' grid is 0.48 um across and 0.42 um up, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ROUTING LAYERS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# MACRO STACK
# Replay banks and FIFO halves are found by master, then ordered by instance name. From north to
# south: replay pairs 0 to 3, then the FIFO pair above the main logic. In each pair the upper macro
# is R0 and the lower MX, so both pin edges face the band between them.
set replay_banks {}
set fifo_halves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    # ODB escapes the brackets of generate blocks
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      error "replay bank [$inst getName] has no g_bank index"
    }
    lappend replay_banks [list $bank $inst]
  } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend fifo_halves [list [string match *u_ram_high* [$inst getName]] $inst]
  }
}
set replay_banks [lmap entry [lsort -integer -index 0 $replay_banks] { lindex $entry 1 }]
set fifo_halves [lmap entry [lsort -integer -index 0 $fifo_halves] { lindex $entry 1 }]
if {[llength $replay_banks] % 2 || [llength $fifo_halves] != 2} {
  error "expected replay banks in pairs and two FIFO halves, found [llength $replay_banks] and [llength $fifo_halves]"
}

set pairs {}
foreach {upper lower} $replay_banks { lappend pairs [list $upper $lower] }
lappend pairs $fifo_halves

set row_height 3.78
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set row_count [expr {int(([$core dy] / double($dbu)) / $row_height)}]
set stack_top [expr {$core_bottom + $row_count * $row_height}]

proc row_below {y} {
  global core_bottom row_height
  return [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
}

# The global router's tiles are squares of $gcell_size from the origin. A pin edge on a tile line
# leaves the pins' tile wholly under the macro, with no room to reach 200 pins, so each macro moves
# down by rows until most of its pin tile lies in the band.
proc pin_tile_open {edge pins_on_top} {
  global gcell_size
  # Rounded to the 5 nm grid first: fmod of an edge exactly on a tile line can return a value just
  # under the tile size, which read as an open tile and put bank 0's pin edge on the line.
  set offset [expr {fmod(round($edge * 200), round($gcell_size * 200)) / 200.0}]
  if {$pins_on_top} {
    return [expr {$offset > 0.3 && $offset <= 0.4 * $gcell_size}]
  }
  return [expr {$offset >= 0.6 * $gcell_size}]
}

set top $stack_top
foreach pair $pairs {
  lassign $pair upper lower
  set upper_height [expr {[[$upper getMaster] getHeight] / double($dbu)}]
  set lower_height [expr {[[$lower getMaster] getHeight] / double($dbu)}]
  set upper_y [row_below [expr {$top - $upper_height}]]
  while {![pin_tile_open $upper_y 0]} {
    set upper_y [expr {$upper_y - $row_height}]
  }
  set lower_y [row_below [expr {$upper_y - $pair_band - $lower_height}]]
  while {![pin_tile_open [expr {$lower_y + $lower_height}] 1]} {
    set lower_y [expr {$lower_y - $row_height}]
  }
  foreach {inst y orient} [list $upper $upper_y R0 $lower $lower_y MX] {
    set x [expr {$core_right - [[$inst getMaster] getWidth] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }
  set top [expr {$lower_y - $pair_gap}]
}
set main_top $top

# GAPS BETWEEN PAIRS
# The strip between the backs of two pairs holds no pins. Cells there, such as repeaters legalized
# off the macros, leave their wires nowhere to go but along the strip, so it is blocked.
set stacked {}
foreach inst [concat {*}$pairs] {
  lappend stacked [list [[$inst getBBox] yMin] $inst]
}
set stacked [lsort -integer -decreasing -index 0 $stacked]
foreach upper [lrange $stacked 0 end-1] lower [lrange $stacked 1 end] {
  set upper_box [[lindex $upper 1] getBBox]
  set lower_box [[lindex $lower 1] getBBox]
  if {[$upper_box yMin] - [$lower_box yMax] >= $pair_band * $dbu / 2} continue
  odb::dbBlockage_create $block [expr {max([$upper_box xMin], [$lower_box xMin])}] [$lower_box yMax] \
    [$core xMax] [$upper_box yMin]
}

# KEEP-OUTS
# The pin edges need room for the capture flops and hold cells, so the halo stays small there.
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# PINS
set pin_list [open flow/pins.csv]
set placed 0
while {[gets $pin_list line] >= 0} {
  if {[string match #* $line] || [string match port,* $line]} continue
  lassign [split $line ,] port edge layer x y
  if {$edge in {north south}} {
    set size {0.30 1.00}
  } else {
    set size {1.00 0.30}
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary -placed_status
  incr placed
}
close $pin_list
if {$placed != [llength [$block getBTerms]]} {
  error "flow/pins.csv places $placed pins, the design has [llength [$block getBTerms]]"
}

# TIE CELLS
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# SCAN FLOPS
# Replaced before the power grid is built, since scan_replace fails on IHP once the grid exists.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

puts [format "main logic region below the stack: %.1f x %.1f um" [expr {$core_right - $core_left}] [expr {$main_top - $core_bottom}]]
write_db $build_dir/2_floorplan.odb
