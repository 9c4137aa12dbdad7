# flops that become scan flops: every DFFHQN outside the reset synchronizers
proc scan_candidates {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[string match $::reset_sync_pattern [$inst getName]]} continue
    lappend found [list $inst SDFHx${drive}_ASAP7_75t_$vt [$inst getName]]
  }
  return $found
}

proc scan_area_increase {block} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set increase 0.0
  foreach candidate [scan_candidates $block] {
    lassign $candidate inst twin
    set old [$inst getMaster]
    set new [$db findMaster $twin]
    set increase [expr {$increase + double([$new getWidth] - [$old getWidth]) * [$new getHeight] / $dbu / $dbu}]
  }
  return $increase
}

# scan_replace crashes on this kit, so the swap is done by hand: the flop is
# rebuilt under its own name on the same nets and SE joins scan_en. Until the
# chains are stitched, SI is tied low by one tie cell for every 16 flops in
# name order, which keeps each tie net short once the flops are placed.
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
  }
  set tie_master [$db findMaster $::tie_low_cell]

  set count 0
  foreach candidate [lsort -index 2 [scan_candidates $block]] {
    lassign $candidate inst twin name
    if {$count % 16 == 0} {
      set tie_name scan_tie_low_[expr {$count / 16}]
      set tie [odb::dbInst_create $block $tie_master $tie_name]
      set tie_net [odb::dbNet_create $block $tie_name]
      [$tie findITerm L] connect $tie_net
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr count
  }
  return $count
}
