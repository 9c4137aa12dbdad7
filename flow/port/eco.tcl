source flow/port/setup.tcl

# ECO on the routed partition, against the routed parasitics, one mode a
# session: shift-mode hold first, then functional setup and hold, and the
# routing of both.
set mode $::env(MODE)
set ::clock_tree_built 1
if {$mode eq "shift"} {
  load_stage $out_dir/5_2_route.odb $macro_libs
  apply_timing $shift_sdc
} else {
  load_stage $out_dir/5_3_eco_shift.odb $macro_libs
  apply_timing $func_sdc
}
read_spef $out_dir/5_2_route.spef
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
report_timing_summary 5_3_eco_${mode}_before

# Only the new cells move: every other cell is locked while they are placed.
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
global_route -start_incremental
if {$mode eq "shift"} {
  repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 1
} else {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 1
  set_case_analysis 0 [get_ports scan_en]
}

set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# the nets of new and resized cells lose their wires
proc add_inst_nets {changed inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
  return $changed
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  }
}
set changed {}
foreach inst $added {
  set changed [add_inst_nets $changed $inst]
}

# The router loses the access points of pins beside the new cells
# (DRT-1231) even on nets that were not edited, so the nets of every cell
# within a row of a new cell are routed again too.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(0.27 * $dbu)}]
set bin [expr {2 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins $x,$y $inst
    }
  }
}
set neighbours {}
foreach inst $added {
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] - $halo}]
  set y_min [expr {[$box yMin] - $halo}]
  set x_max [expr {[$box xMax] + $halo}]
  set y_max [expr {[$box yMax] + $halo}]
  for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
    for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
      if {![dict exists $bins $x,$y]} continue
      foreach neighbour [dict get $bins $x,$y] {
        set other [$neighbour getBBox]
        if {[$other xMax] >= $x_min && [$other xMin] <= $x_max && [$other yMax] >= $y_min && [$other yMin] <= $y_max} {
          dict set neighbours [$neighbour getName] $neighbour
        }
      }
    }
  }
}
dict for {name neighbour} $neighbours {
  set changed [add_inst_nets $changed $neighbour]
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $mode: [llength $added] cells added, [dict size $neighbours] cells beside them, [dict size $changed] nets to reroute"
global_route -end_incremental
report_timing_summary 5_3_eco_$mode

if {$mode eq "shift"} {
  write_db $out_dir/5_3_eco_shift.odb
  exit
}

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# A pin that still has no access point stops the router. Its net and the
# nets of the cells beside it lose their wires as well, and routing starts
# again, three times at most. In port-route-7 a scan flop's SE pin, beside
# none of the ECO's cells, lost its access this way.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -droute_end_iter 10 -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$text\n$message"]
  if {$attempt >= 3 || ![llength $pins]} {
    error "eco: detailed routing stopped: $message"
  }
  foreach {match pin} $pins {
    # The router prints the name as the database holds it, brackets escaped;
    # an unescaped name is tried too.
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      error "eco: no net at $pin"
    }
    # The pin's own net and the nets of every cell within a row of it lose
    # their wires, since a neighbour's wire can take the pin's last access.
    set box [[$iterm getInst] getBBox]
    set x_min [expr {[$box xMin] - $halo}]
    set y_min [expr {[$box yMin] - $halo}]
    set x_max [expr {[$box xMax] + $halo}]
    set y_max [expr {[$box yMax] + $halo}]
    set nets [dict create [$net getName] $net]
    foreach other [$block getInsts] {
      if {[$other isFixed]} continue
      set ob [$other getBBox]
      if {[$ob xMax] >= $x_min && [$ob xMin] <= $x_max && [$ob yMax] >= $y_min && [$ob yMin] <= $y_max} {
        set nets [add_inst_nets $nets $other]
      }
    }
    dict for {name other_net} $nets {
      if {[set wire [$other_net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: $pin has no access point, [$net getName] and [expr {[dict size $nets] - 1}] nets beside it are routed again"
  }
}
write_db $out_dir/5_3_eco.odb
