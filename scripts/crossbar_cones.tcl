# usage: CONES_ODB=build/tile/3_place.odb openroad -exit -no_init scripts/crossbar_cones.tcl
#   prints each crossbar select's registers, cone cells and centroid; with
#   CONES_SPREAD=1 it also moves each cone into its target area, as in the
#   trials of run tile-place-6, and writes CONES_OUT (an odb).
#
# Crossbar selects at their banks and outputs.
#
# Each bank's 8:1 write select takes all eight input words and feeds one
# bank write register, and each output's 8:1 select takes all eight banks'
# read words and feeds one output register. Wirelength alone draws every one
# of these selects to the band's centre, between the inputs and banks that it
# joins, so that the centre's macro columns carry each select's own wires as
# well as the buses (run tile-place-5: 1,980 nets across x = 205 um against
# about 1,120 buses). The plan puts a bank's write register and select at the
# bank and an output's select under its partition, so that only the buses
# cross the band.
#
# crossbar_groups finds each select as the logic cone in front of its
# registers, up to registers, macros, clock gates and ports, and leaves out
# cells that two cones share. crossbar_spread moves each cone, its registers
# included, into the free rows of its target area, keeping the cells' order
# from global placement, and fixes them for the placement that follows.
# crossbar_release makes them movable again. The trials of run tile-place-6
# show that moving the cones after global placement leaves the shared buffers
# and depth selects at the centre (overflow 125,125), and that a second
# global placement with the cones fixed diverges (GPL-0305), so the flow does
# not use these procedures.

proc xbar_is_stop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]
}

# the combinational cells in front of the given input pins
proc xbar_cone {start_iterms} {
  set seen [dict create]
  set queue $start_iterms
  while {[llength $queue]} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[xbar_is_stop $inst] || [dict exists $seen $inst]} continue
      dict set seen $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }
  return [dict keys $seen]
}

# registers by name: the name pattern gives the register's group, or -1
proc xbar_registers {block pattern index_proc} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name -> index]} {
      set group [$index_proc $index]
      if {$group >= 0} {
        dict lappend found $group $inst
      }
    }
  }
  return $found
}

proc xbar_bank_of {bank} { return $bank }
proc xbar_output_of {bit} { return [expr {$bit / 64}] }

# group name -> {registers cone}
proc crossbar_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  set banks [xbar_registers $block {^u_bank(\d)\.u_ram0\.write_data\[\d+\]} xbar_bank_of]
  set outputs [xbar_registers $block {^eg_data\[(\d+)\]} xbar_output_of]
  foreach {kind registers} [list bank $banks output $outputs] {
    dict for {index insts} $registers {
      set starts {}
      foreach inst $insts {
        lappend starts [$inst findITerm D]
      }
      dict set groups $kind$index [list $insts [xbar_cone $starts]]
    }
  }
  if {[dict size $groups] != 16} {
    error "crossbar: expected 8 bank and 8 output groups, found [dict keys $groups]"
  }
  # cells that two cones share stay free
  set owner [dict create]
  dict for {name group} $groups {
    foreach inst [lindex $group 1] {
      dict lappend owner $inst $name
    }
  }
  set shared 0
  dict for {name group} $groups {
    lassign $group registers cone
    set own {}
    foreach inst $cone {
      if {[llength [dict get $owner $inst]] == 1} {
        lappend own $inst
      } else {
        incr shared
      }
    }
    dict set groups $name [list $registers $own]
  }
  puts "crossbar: [expr {$shared}] cone memberships shared between groups, left free"
  return $groups
}

# free rectangles in the band between x0 and x1 (dbu), from y0 to y1: the
# stretches between macros of the row, and rows clear of every macro
proc xbar_free_rects {x0 x1 y0 y1 halo} {
  set block [ord::get_db_block]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bx0 [expr {[$box xMin] - $halo}]
    set bx1 [expr {[$box xMax] + $halo}]
    set by0 [expr {[$box yMin] - $halo}]
    set by1 [expr {[$box yMax] + $halo}]
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
    lappend blocked [list $bx0 $bx1 $by0 $by1]
  }
  # horizontal strips cut at every blockage's edges, then free x spans per strip
  set ys [list $y0 $y1]
  foreach b $blocked {
    foreach y [lrange $b 2 3] {
      if {$y > $y0 && $y < $y1} {
        lappend ys $y
      }
    }
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
    set spans {}
    foreach b $blocked {
      lassign $b bx0 bx1 by0 by1
      if {$by0 < $yb && $by1 > $ya} {
        lappend spans [list [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]]
      }
    }
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend rects [list $x $sx0 $ya $yb]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < $x1} {
      lappend rects [list $x $x1 $ya $yb]
    }
  }
  # narrow slivers hold no useful row
  set dbu [$block getDbUnitsPerMicron]
  set kept {}
  foreach r $rects {
    lassign $r rx0 rx1 ry0 ry1
    if {$rx1 - $rx0 >= 2 * $dbu && $ry1 - $ry0 >= 2 * $dbu} {
      lappend kept $r
    }
  }
  return $kept
}

# place insts over rects in proportion to the rects' areas, in x order, each
# share mapped onto its rect with its own relative positions
proc xbar_spread_into {insts rects} {
  set total 0.0
  foreach r $rects {
    lassign $r x0 x1 y0 y1
    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
  }
  if {$total <= 0 || [llength $insts] == 0} {
    error "crossbar: no free area for [llength $insts] cells"
  }
  set ordered {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend ordered [list $inst $x $y]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set rects [lsort -integer -index 0 $rects]
  set start 0
  set done 0.0
  set count [llength $ordered]
  foreach r $rects {
    lassign $r x0 x1 y0 y1
    set done [expr {$done + double($x1 - $x0) * ($y1 - $y0)}]
    set end [expr {int(round($count * $done / $total))}]
    set share [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    if {![llength $share]} continue
    set sx0 1e18; set sx1 -1e18; set sy0 1e18; set sy1 -1e18
    foreach item $share {
      lassign $item inst x y
      set sx0 [expr {min($sx0, $x)}]; set sx1 [expr {max($sx1, $x)}]
      set sy0 [expr {min($sy0, $y)}]; set sy1 [expr {max($sy1, $y)}]
    }
    foreach item $share {
      lassign $item inst x y
      set w [[$inst getMaster] getWidth]
      set h [[$inst getMaster] getHeight]
      set fx [expr {$sx1 > $sx0 ? double($x - $sx0) / ($sx1 - $sx0) : 0.5}]
      set fy [expr {$sy1 > $sy0 ? double($y - $sy0) / ($sy1 - $sy0) : 0.5}]
      set nx [expr {int($x0 + $fx * max(0, $x1 - $x0 - $w))}]
      set ny [expr {int($y0 + $fy * max(0, $y1 - $y0 - $h))}]
      $inst setLocation $nx $ny
      $inst setPlacementStatus FIRM
    }
  }
}

proc xbar_centroid {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sx 0.0; set sy 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
  }
  set n [expr {max(1, [llength $insts])}]
  return [format "%.1f %.1f" [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
}

# An output's select spans its partition's width from this fraction on, since
# the partition's egress pins lie on the east part of its inner edge.
if {![info exists ::crossbar_output_from]} {
  set ::crossbar_output_from 0.0
}

# target areas: a bank's macros and the half of the middle gap beside them;
# an output's partition's width of its half of the band
proc crossbar_spread {groups} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {int(0.54 * $dbu)}]
  # the band: between the partitions' rows
  set band_y0 -1e18; set band_y1 1e18
  set parts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne "port_partition"} continue
    regexp {^u_port(\d)$} [$inst getName] -> n
    set box [$inst getBBox]
    dict set parts $n [list [$box xMin] [$box xMax]]
    if {$n < 4} {
      set band_y1 [expr {min($band_y1, [$box yMin])}]
    } else {
      set band_y0 [expr {max($band_y0, [$box yMax])}]
    }
  }
  if {[dict size $parts] != 8} {
    error "crossbar: expected eight partitions"
  }
  set middle [expr {($band_y0 + $band_y1) / 2}]
  dict for {name group} $groups {
    lassign $group registers cone
    set insts [concat $registers $cone]
    set before [xbar_centroid $insts]
    if {[regexp {^bank(\d)$} $name -> bank]} {
      set x0 1e18; set x1 -1e18
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match "u_bank${bank}.*" [$inst getName]]} continue
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set x1 [expr {max($x1, [$box xMax])}]
      }
      if {$bank < 4} {
        set y0 $middle; set y1 $band_y1
      } else {
        set y0 $band_y0; set y1 $middle
      }
    } else {
      regexp {^output(\d)$} $name -> port
      lassign [dict get $parts $port] x0 x1
      set x0 [expr {$x0 + $::crossbar_output_from * ($x1 - $x0)}]
      if {$port < 4} {
        set y0 $middle; set y1 $band_y1
      } else {
        set y0 $band_y0; set y1 $middle
      }
    }
    set rects [xbar_free_rects [expr {int($x0)}] [expr {int($x1)}] [expr {int($y0)}] [expr {int($y1)}] $halo]
    xbar_spread_into $insts $rects
    puts "crossbar: $name [llength $registers] registers, [llength $cone] cone cells, centroid ($before) -> ([xbar_centroid $insts]) um, [llength $rects] free rects"
  }
}

proc crossbar_release {groups} {
  dict for {name group} $groups {
    foreach inst [concat {*}$group] {
      $inst setPlacementStatus PLACED
    }
  }
}

if {[info exists ::env(CONES_ODB)]} {
  if {![file exists $::env(CONES_ODB)]} {
    error "crossbar: $::env(CONES_ODB) not found"
  }
  read_db $::env(CONES_ODB)
  set groups [crossbar_groups]
  dict for {name group} $groups {
    lassign $group registers cone
    puts "crossbar: $name [llength $registers] registers, [llength $cone] cone cells, centroid ([xbar_centroid [concat $registers $cone]]) um"
  }
  if {[info exists ::env(CONES_SPREAD)] && $::env(CONES_SPREAD)} {
    crossbar_spread $groups
    crossbar_release $groups
    write_db $::env(CONES_OUT)
  }
}
