# supply pins of every instance

# global_connect skips every instance marked dont_touch (ODB-0383), which the
# clock stage's trunk, tap, leaf and pad cells are. Their mark is lifted for
# the connection alone and then set again.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# supply pins that are on no net of their own kind
proc unconnected_supply_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc check_supplies {stage} {
  set pins [unconnected_supply_pins]
  if {[llength $pins]} {
    error "$stage: [llength $pins] supply pins are not on a supply net: [join [lrange $pins 0 4] {, }]"
  }
  puts "$stage: every supply pin is connected"
}

# A net named like an instance makes its parasitic nodes read as that
# instance's pins (STA-1652), so such nets take a suffix before extraction.
# The clock stages name a buffer and its output net alike.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
    }
  }
}

# Names in tool messages carry DEF escapes (eg_data\[60\]), and a net named
# like an instance has taken a suffix.
proc find_net_escaped {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    foreach suffix {{} _net} {
      set net [$block findNet $candidate$suffix]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  return NULL
}

proc find_inst_escaped {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name"
}

# Global-routing cells that a congestion report lists as over capacity. The
# router writes the report only when congestion is left at its end, so the
# caller removes any earlier report before routing, and a missing report
# counts as none. A report that is there but cannot be read fails the stage.
proc global_route_congestion {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count 0
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

proc check_global_route_congestion {report limit} {
  set count [global_route_congestion $report]
  if {$count > $limit} {
    error "global route: $count congested cells in $report, more than the $limit left to detailed routing"
  }
  puts "global route: $count congested cells (at most $limit left to detailed routing)"
}

# At the tile every clock net is routed at the default width. With the tree
# builder's rules on some 200 tap nets the router kept dropping rules and
# restarting its iterations (GRT-0273). With the wide rule on the trunk
# segments alone (8 nets along the band on M6, the only horizontal layer over
# the SRAM columns), the skew stage's global route still had 4,169
# congested cells after 7 iterations and 11 after 50 (2 h 35 min), against
# 1,092 after 7 without it (run tile-route-6). The skew stage and the routing
# stage route with the same rules.
proc clear_clock_rules {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "clock rules: cleared on $cleared nets"
}

# A full global route. A level may leave a residue of congested cells to detailed routing
# (max_global_route_congestion); the partition leaves none.
proc full_global_route {report} {
  global global_route_iterations max_global_route_congestion
  file delete $report
  if {[info exists max_global_route_congestion]} {
    global_route -allow_congestion -verbose -congestion_iterations $global_route_iterations -congestion_report_file $report
    check_global_route_congestion $report $max_global_route_congestion
  } else {
    global_route -verbose -congestion_iterations 50 -congestion_report_file $report
  }
}

# Fill around an ECO's new cells. Removing every filler and filling the
# whole block again after routing moved decaps next to routed pins and vias
# that the router then could not clear: the partition's ECO of five buffers
# went from none to 1,493 markers, 69 of them M1 spacing, and did not
# converge (port-route-9). The fill cells are noted before they are
# removed, each goes back where it stood unless a new or resized cell now
# covers it, and the sites that such a cell leaves free take one-site
# fillers.
proc note_fill_cells {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
      lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $fill
}

proc restore_fill_cells {fill changed} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  set dropped 0
  set sites 0
  foreach item $fill {
    lassign $item name master x y orient
    set cell [$db findMaster $master]
    set x_max [expr {$x + [$cell getWidth]}]
    set y_max [expr {$y + [$cell getHeight]}]
    set covered 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x_max && $bx1 > $x && $by0 < $y_max && $by1 > $y} {
        set covered 1
        break
      }
    }
    if {$covered} {
      # the sites of a covered fill cell that no new cell takes get
      # one-site fillers of its threshold voltage, placed here, since the
      # placer's filler placement does not see cells added since its last run
      incr dropped
      regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt
      set site_cell [$db findMaster FILLERxp5_ASAP7_75t_$vt]
      set step [$site_cell getWidth]
      for {set sx $x} {$sx + $step <= $x_max} {incr sx $step} {
        set free 1
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 < $sx + $step && $bx1 > $sx && $by0 < $y_max && $by1 > $y} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $site_cell ${name}_site_$sx]
        $inst setOrient $orient
        $inst setLocation $sx $y
        $inst setPlacementStatus PLACED
        incr sites
      }
      continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "fill: $restored fill cells back in place, $dropped under new or resized cells, $sites one-site fillers in what they leave free"
}
