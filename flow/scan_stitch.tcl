source constraints/rtx_scan_chains.tcl
source flow/clock_port.tcl
set block [ord::get_db_block]

# DOMAINS
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni $rtx_scan_chain_clocks} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $port [list $x $y $inst]
}

# CHAIN ORDER
# Each chain stays within one clock domain, so it needs no lockup latch. Flops are taken in 40 um
# strips, west to east and back, so each chain is one compact run.
set strip [expr {40 * [$block getDbUnitsPerMicron]}]
set chains {}
dict for {port flops} $domain_flops {
  set ordered {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $strip}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $flop 2 }]
  set indices [lsearch -all $rtx_scan_chain_clocks $port]

  # Each chain starts and ends on the flops of its domain nearest its scan ports, so that the
  # registers on the scan port paths sit where the tree's arrival is near the ports' and the long
  # hop, if any, lies inside the chain. A synchronizer's first stage is never a chain end.
  set ends [dict create]
  foreach side {scan_out scan_in} {
    foreach index $indices {
      set box [[$block findBTerm "$side\[$index\]"] getBBox]
      set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest ""
      set nearest_distance 1e18
      foreach inst $ordered {
        if {$side eq "scan_out" && [regexp {u_(reset_)?sync.*stage1} [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$distance < $nearest_distance} {
          set nearest $inst
          set nearest_distance $distance
        }
      }
      dict set ends $side $index $nearest
      set position [lsearch $ordered $nearest]
      set ordered [lreplace $ordered $position $position]
    }
  }
  set length [expr {int(ceil([llength $ordered] / double([llength $indices])))}]
  foreach index $indices {
    dict set chains $index [concat [list [dict get $ends scan_in $index]] [lrange $ordered 0 [expr {$length - 1}]] \
      [list [dict get $ends scan_out $index]]]
    set ordered [lrange $ordered $length end]
  }
}

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {index flops} $chains {
  if {![llength $flops]} { error "scan chain $index is empty" }

  # A chain must not end on a synchronizer's first stage, or that flop would drive scan_out directly.
  set names [lmap flop $flops { $flop getName }]
  set last [lindex $names end]
  if {[string match *u_sync*stage1* $last] || [string match *u_reset_sync*stage1* $last]} {
    set keep [lsearch -not -all -inline -regexp $names {u_(reset_)?sync.*stage1}]
    set swap [$block findInst [lindex $keep end]]
    set position [lsearch $flops $swap]
    set flops [concat [lreplace $flops $position $position] [list $swap]]
  }

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    foreach {pin net} [list SCE $scan_enable SCD $previous] {
      set iterm [$flop findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
    }
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$flop getId]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low; the tie cell goes and the last flop drives the port.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    foreach pin [$tied getITerms] {
      set inst [$pin getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
  }
  puts "scan chain $index: [lindex $rtx_scan_chain_clocks $index], [llength $flops] flops"
}
