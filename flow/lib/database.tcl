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

# Global-routing cells that a congestion report lists as over capacity. A
# report that cannot be read fails the stage.
proc global_route_congestion {report} {
  if {![file readable $report]} {
    error "global route: congestion report $report is missing"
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

# Incremental global routing from the guides in the database. A stage that
# starts from a globally routed database loads its guides and routes again
# only the nets that its edits change. The router is started first: started
# after the guides are loaded, it forgets their usage and routes the changed
# nets over an empty grid. Every net with two or more pins must have guides,
# or the router would start from nothing. Guides read back from a database
# count more usage than the route that wrote them (on the partition's global
# route, 451 overflow where the route had none, with nothing changed), so
# the stages that route from guides allow congestion and leave the judgement
# to detailed routing; the full global route's own report is the one judged.
proc start_routing_from_guides {} {
  set missing 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getTermCount] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      incr missing
    }
  }
  if {$missing} {
    error "global route: $missing nets have no guides in the database"
  }
  global_route -start_incremental
  estimate_parasitics -global_routing
}

# At the tile only the trunk segments (clock_trunk_*) keep their wide rule.
# With the tree builder's rules on some 750 clock nets the router kept
# dropping rules and restarting its iterations (GRT-0273), so the taps and
# the tree builder's nets are routed at the default width. The skew stage
# and the routing stage route with the same rules.
proc clear_tree_rules {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![string match clock_trunk_* [$net getName]]} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "clock rules: cleared on $cleared nets, kept on the trunk segments"
}
