read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]

switch $::env(MUTATION) {
  macro_orientation {
    foreach inst [$block getInsts] {
      if {[string match *g_bank*1*u_macro [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
      }
    }
  }
  pin_side {
    set bpin [lindex [[$block findBTerm frag_valid] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer 0 2000000 1000 2000300
  }
  utilization {
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set extra [expr {0.05 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight])}]
    for {set index 0} {$index < $extra} {incr index} {
      set inst [odb::dbInst_create $block $master utilization_fault_$index]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
  }
  scan_chain {
    foreach inst [$block getInsts] {
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        break
      }
    }
  }
}

write_db $::env(CHECK_ODB)
