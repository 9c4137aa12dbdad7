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

# The clock gate in front of a flop: the ICG that drives its clock pin,
# through buffers and inverters if the net has any yet, or "" for a flop on
# the ungated tree.
proc scan_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return ""
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# scan flops of one clock, as {inst row key} in chain order. A chain keeps
# the flops behind one clock gate together, so that a shift path between
# neighbours has no more skew than the gate's own subtree: stitched by
# location alone, about every second shift path ran from one gate's branch
# into another's and 4,031 of 6,370 partition endpoints missed hold in
# shift, once the flow timed gated registers there (port-route-7). The gated
# groups come first, ordered by their centres, and the ungated flops last,
# since a shift path from a gated branch into the ungated tree launches late
# and captures early. Within a group the order is serpentine: rows of 10.8 um
# from south to north, west to east in even rows and back in odd ones.
proc scan_flops_of_clock {block clock} {
  set row_height [expr {10.8 * [$block getDbUnitsPerMicron]}]
  set groups [dict create]
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {int($y / $row_height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend groups [scan_clock_gate $inst] [list $inst $row $key $x $y]
  }
  set gated {}
  dict for {gate flops} $groups {
    if {$gate eq ""} continue
    set sx 0.0
    set sy 0.0
    foreach flop $flops {
      set sx [expr {$sx + [lindex $flop 3]}]
      set sy [expr {$sy + [lindex $flop 4]}]
    }
    set n [llength $flops]
    set row [expr {int($sy / $n / $row_height)}]
    lappend gated [list $gate $row [expr {$row % 2 ? -$sx / $n : $sx / $n}]]
  }
  set order {}
  foreach group [lsort -integer -index 1 [lsort -real -index 2 $gated]] {
    lappend order [lindex $group 0]
  }
  if {[dict exists $groups ""]} {
    lappend order ""
  }
  set flops {}
  foreach gate $order {
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 [dict get $groups $gate]]] {
      lappend flops [lrange $flop 0 2]
    }
  }
  puts "scan: $clock [llength $flops] flops in [llength $gated] gated groups and [expr {[dict exists $groups ""] ? [llength [dict get $groups ""]] : 0}] ungated"
  return $flops
}

# Chains that start and end at the west edge: the flops are cut into one
# strip a chain from south to north. Each strip runs east through its ungated
# flops and back west through the flops behind clock gates, one gate's flops
# after another, so that, as in scan_flops_of_clock, a shift path crosses
# from one branch of the tree into another only between groups.
proc scan_loop_order {block clock count} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [scan_clock_gate $inst]]
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set order {}
  set gated_groups 0
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {($total * $strip) / $count}]
    set last [expr {($total * ($strip + 1)) / $count - 1}]
    set ungated {}
    set groups [dict create]
    foreach flop [lrange $flops $first $last] {
      set gate [lindex $flop 3]
      if {$gate eq ""} {
        lappend ungated $flop
      } else {
        dict lappend groups $gate $flop
      }
    }
    foreach flop [lsort -integer -index 1 $ungated] {
      lappend order [lindex $flop 0]
    }
    set centres {}
    dict for {gate members} $groups {
      set sx 0.0
      foreach flop $members {
        set sx [expr {$sx + [lindex $flop 1]}]
      }
      lappend centres [list $gate [expr {$sx / [llength $members]}]]
    }
    incr gated_groups [llength $centres]
    foreach centre [lsort -real -decreasing -index 1 $centres] {
      foreach flop [lsort -integer -decreasing -index 1 [dict get $groups [lindex $centre 0]]] {
        lappend order [lindex $flop 0]
      }
    }
  }
  puts "scan: $clock $total flops in $count loops, $gated_groups gated pieces"
  return $order
}

# A chain never ends on a synchronizer's first stage, because its scan_out
# would then be timed as a crossing. The last other flop is moved to the end.
proc scan_chain_order {flops} {
  set order [lmap flop $flops {lindex $flop 0}]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    error "scan: every flop of a chain is a synchronizer first stage"
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

# the port's net, created when the port has none yet
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Until the chains are stitched, scan_out is a constant, from a tie cell or
# through buffers from one. The cells that drive it alone are removed.
proc release_constant_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set pin $iterm
    }
  }
  if {$driver eq ""} {
    return
  }
  set master [[$driver getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $driver
  } elseif {[string match BUF* $master]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {[llength [$input getITerms]] <= 1 && [llength [$input getBTerms]] == 0} {
      release_constant_driver $input
      odb::dbNet_destroy $input
    }
  } else {
    error "scan: [$net getName] is driven by [$driver getName] ($master)"
  }
}

# Each chain runs from scan_in[index] through SI, QN to the next SI, and from
# the last QN to scan_out[index]. The tie cells that held SI and scan_out low
# until now are removed.
proc stitch_scan_chain {block index flops} {
  set in_net [scan_port_net $block scan_in\[$index\]]
  set out_net [scan_port_net $block scan_out\[$index\]]
  release_constant_driver $out_net

  set previous $in_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_net_[$inst getName]]
      $qn connect $previous
    }
  }
  set last [lindex $flops end]
  set last_net [[$last findITerm QN] getNet]
  # a buffer keeps the chain's last functional net apart from the port
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $out_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [llength $flops]
}

# chains by clock: {clock {scan_in indices}} in order
proc stitch_scan_chains {block chains report} {
  set handle [open $report w]
  set stitched {}
  foreach {clock indices} $chains {
    if {$::scan_loops} {
      set order [scan_loop_order $block $clock [llength $indices]]
    } else {
      set order [lmap flop [scan_flops_of_clock $block $clock] {lindex $flop 0}]
    }
    set count [llength $indices]
    set total [llength $order]
    set start 0
    foreach index $indices {
      set end [expr {($total * ([lsearch $indices $index] + 1)) / $count}]
      set flops [scan_chain_order [lmap inst [lrange $order $start [expr {$end - 1}]] {list $inst 0 0}]]
      stitch_scan_chain $block $index $flops
      puts $handle [format "%-3d %-10s %6d  %s .. %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
      foreach inst $flops {
        dict set stitched [$inst getName] $index
      }
      set start $end
    }
  }
  close $handle

  # every scan flop is on exactly one chain, and no tie is left on SI
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
      error "scan: [$inst getName] is on no chain"
    }
    if {[string match scan_tie_low_* [$inst getName]]} {
      set net [[$inst findITerm L] getNet]
      if {[llength [$net getITerms]] > 1} {
        error "scan: tie [$inst getName] still drives SI pins"
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  return [dict size $stitched]
}
