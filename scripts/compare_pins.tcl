# Compares the outline and every pin (name, layer, edge, position and size) of two routed layouts.
# REFERENCE_ODB and CANDIDATE_ODB name them. With MOVE_PIN set, that pin of the candidate is first
# moved by one track of its layer, which the comparison must report.

proc load_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc pin_edge {box die} {
  lassign $die die_left die_bottom die_right die_top
  if {[$box xMin] == $die_left} { return west }
  if {[$box xMax] == $die_right} { return east }
  if {[$box yMin] == $die_bottom} { return south }
  if {[$box yMax] == $die_top} { return north }
  return inside
}

proc block_pins {block} {
  set die_box [$block getDieArea]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [pin_edge $box $die] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [lsort $shapes]
  }
  return [list $die $pins]
}

# MOVE ONE PIN
set candidate [load_block $::env(CANDIDATE_ODB)]
if {[info exists ::env(MOVE_PIN)]} {
  set bterm [$candidate findBTerm $::env(MOVE_PIN)]
  if {$bterm eq "NULL"} { error "no pin $::env(MOVE_PIN) to move" }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set pitch [expr {[$layer getDirection] eq "VERTICAL" ? [$layer getPitchX] : [$layer getPitchY]}]
  set die_box [$candidate getDieArea]
  set edge [pin_edge $box [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {$edge in {north south}} {
    set x1 [expr {$x1 + $pitch}]
    set x2 [expr {$x2 + $pitch}]
  } else {
    set y1 [expr {$y1 + $pitch}]
    set y2 [expr {$y2 + $pitch}]
  }
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  puts "moved [$bterm getName] by one track ($pitch dbu) along the $edge edge"
}

# COMPARE
lassign [block_pins [load_block $::env(REFERENCE_ODB)]] reference_die reference_pins
lassign [block_pins $candidate] candidate_die candidate_pins
set failures 0
if {$reference_die ne $candidate_die} {
  puts "FAIL outline: $candidate_die, reference $reference_die"
  incr failures
}
foreach name [lsort -unique [concat [dict keys $reference_pins] [dict keys $candidate_pins]]] {
  if {![dict exists $candidate_pins $name]} {
    puts "FAIL pin $name: missing"
    incr failures
  } elseif {![dict exists $reference_pins $name]} {
    puts "FAIL pin $name: not in the reference"
    incr failures
  } elseif {[dict get $reference_pins $name] ne [dict get $candidate_pins $name]} {
    puts "FAIL pin $name: [dict get $candidate_pins $name], reference [dict get $reference_pins $name]"
    incr failures
  }
}
set count [dict size $reference_pins]
if {$count == 0} {
  puts "FAIL reference has no pins"
  incr failures
}
puts "[expr {$failures ? "FAIL" : "PASS"}] pins and outline of $::env(CANDIDATE_ODB) against $::env(REFERENCE_ODB): $count pins, $failures differences"
if {$failures} { exit 1 }
