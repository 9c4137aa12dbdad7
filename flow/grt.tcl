source flow/$::env(LEVEL)/setup.tcl
source flow/lib/database.tcl

set ::clock_tree_built 1
# The tile's clock nets come routed in detail from the clock routing stage
# (GRT_INPUT 4_3_clock.odb) and are held: the global router skips nets with
# wires, and their parasitics come from that stage's extraction, joined to
# the global route's (route_parasitics).
set input [expr {[info exists ::env(GRT_INPUT)] ? $::env(GRT_INPUT) : "4_cts"}]
load_stage $out_dir/$input.odb $macro_libs
apply_timing $func_sdc
set held_clock_spef [expr {$input eq "4_3_clock" ? "$out_dir/4_3_clock.spef" : ""}]

# parasitics of the global route, with the held clock nets' extraction in
# place of the nets that the global router skipped
proc route_parasitics {name} {
  global out_dir held_clock_spef
  if {$held_clock_spef eq ""} {
    estimate_parasitics -global_routing
    return
  }
  rename_instance_nets
  estimate_parasitics -global_routing -spef_file $out_dir/$name.spef
  estimate_parasitics -placement
  set handle [open $out_dir/${name}_held_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      puts $handle [$net getName]
    }
  }
  close $handle
  foreach corner $::loaded_corners {
    exec python3 flow/lib/merge_spef.py $out_dir/${name}_$corner.spef $held_clock_spef \
      $out_dir/${name}_${corner}_held.spef $out_dir/${name}_held_nets.txt >@ stdout
    read_spef -corner $corner $out_dir/${name}_${corner}_held.spef
  }
}

# The global router rewrites every net's guides from its own routes, which
# leave out the held nets, so their guides from the skew stage are put back
# after each full route for detailed routing to read.
proc held_clock_guides {} {
  set guides {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    foreach guide [$net getGuides] {
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
  }
  return $guides
}

proc restore_held_clock_guides {guides} {
  set restored 0
  set nets {}
  foreach item $guides {
    lassign $item net layer via_layer box congested
    if {[$net getWire] eq "NULL"} continue
    if {![dict exists $nets $net]} {
      dict set nets $net [expr {[llength [$net getGuides]] == 0}]
    }
    if {[dict get $nets $net]} {
      odb::dbGuide_create $net $layer $via_layer $box $congested
      incr restored
    }
  }
  set count 0
  dict for {net empty} $nets {
    incr count $empty
  }
  puts "held clock nets: $restored guides put back on $count nets"
}

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  return [regexp -all -line {VIOLATED} $text]
}

# The cells on the held clock nets stay where they are through the repairs:
# marked FIRM, which the detailed placer does not move. Without it the
# repairs' 200 or so new and resized cells had the placer shift enough
# registers that 793 of the 897 held nets lost their wires' connection
# (tile-route-8, first attempt). They are not marked dont_touch, since
# repair_design then stops where a buffer goes in front of a register's data
# pin (ODB-1211, RSZ-3006, second attempt).
proc fix_held_clock_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $cells $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
      dict set cells $inst 1
      $inst setPlacementStatus FIRM
    }
  }
  puts "held clock nets: [dict size $cells] cells on them held in place through the repairs"
  return $cells
}

proc free_held_clock_cells {cells} {
  dict for {inst -} $cells {
    $inst setPlacementStatus PLACED
  }
}

# Cells on a held clock net that the repairs resize to another footprint or
# move lose their connection to its wires, so those nets give up their wires
# and are routed again with the signal nets. A threshold-voltage swap keeps
# the footprint and every pin.
proc cell_footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} stem
  return $stem
}

proc held_clock_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set cells [$inst getName] [list [cell_footprint $inst] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc release_changed_clock_nets {before} {
  set block [ord::get_db_block]
  set released 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      set now [list [cell_footprint $inst] [$inst getLocation] [$inst getOrient]]
      if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        odb::dbWire_destroy [$net getWire]
        incr released
        break
      }
    }
  }
  puts "held clock nets: $released released for routing again after the repairs"
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
if {[info exists upper_layer_adjustment]} {
  foreach {layer value} $upper_layer_adjustment {
    set_global_routing_layer_adjustment $layer $value
  }
}

# At the tile the clock nets are routed at the default width (clear_clock_rules).
if {$level eq "tile"} {
  clear_clock_rules
}
set clock_guides [held_clock_guides]
full_global_route $out_dir/5_1_congestion.rpt
restore_held_clock_guides $clock_guides
route_parasitics 5_1_grt_first
report_timing_summary 5_1_grt_before_repair
set clock_cells [held_clock_cells]
set fixed_clock_cells [fix_held_clock_cells]

# repair against the routed wires, hold with the scan enable free as after the tree
# A level may repair on its global route's parasitics written out and read
# back, fixed for the nets that the repairs do not change
# (global_route_full_after_repair, the tile): with global routing as the parasitics' source, every
# buffer that hold repair placed had the router update its changed nets first
# (grt::GlobalRouter::updateDirtyRoutes under est::updateParasitics), and the
# tile's repair after global routing had not ended after an hour (run
# tile-route-6). Read back, the partition's global-route parasitics give setup
# within 5 ps and hold within 0.3 ps of the route's own. At the tile 518 nets
# shared a name with an instance, the clock stage's pads and leaves among
# them, and lost their parasitics on the way back (STA-1652), so setup read
# 90.7 ps worse and hold 90.2 ps better (run tile-route-7): such nets take a
# suffix first.
set incremental [expr {![info exists global_route_full_after_repair] || !$global_route_full_after_repair}]
if {$incremental} {
  global_route -start_incremental
} else {
  rename_instance_nets
  if {$held_clock_spef eq ""} {
    estimate_parasitics -global_routing -spef_file $out_dir/5_1_grt_global.spef
    estimate_parasitics -placement
    foreach corner $::loaded_corners {
      read_spef -corner $corner $out_dir/5_1_grt_global_$corner.spef
    }
  } else {
    route_parasitics 5_1_grt_global
  }
  report_timing_summary 5_1_grt_fixed_parasitics
}
# Slew and capacitance with a margin: detailed routing adds to the global
# route's wires, and port-route-9 failed sign-off on 41 pins at 0.377 ns
# against 0.32, every one a load of one placement buffer's 106-load net, and
# tile-signoff-4 on 573 pins and 2 drivers' capacitance.
# Case analysis makes the scan inputs' buffers constant, and repair_design
# skips a net with a constant driver, so at the tile it is lifted for the
# repair: 30 pins on those nets were over the slew limit in tile-route-10.
if {!$incremental} {
  unset_case_analysis [get_ports {scan_in[*]}]
}
repair_design -slew_margin 20 -cap_margin 10
if {!$incremental} {
  set_case_analysis 0 [get_ports {scan_in[*]}]
}
set repairs [expr {[info exists global_route_repairs] ? $global_route_repairs : {setup hold}}]
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
}
if {"hold" in $repairs} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
  set_case_analysis 0 [get_ports scan_en]
}
# Wire repeaters of long nets routed over a partition land where it has no
# rows, up to about 45 um from the nearest row.
detailed_placement -max_displacement {60 60}
free_held_clock_cells $fixed_clock_cells
if {$incremental} {
  global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_repair.rpt
} else {
  # The route after the repairs is a full one. An incremental route keeps
  # every untouched net on the route that the repairs were planned on, but
  # the first route packs the band's M6: on it detailed routing still had
  # 9,741 markers after six passes (2,328 M6 shorts), against 660 after five
  # on a full second route (tile-route-11 against tile-route-10). The full
  # route re-deals the detours, which leaves slew misses to the ECO.
  release_changed_clock_nets $clock_cells
  full_global_route $out_dir/5_1_congestion_repair.rpt
  restore_held_clock_guides $clock_guides
}
route_parasitics 5_1_grt_final

# A second repair on the full route after the repairs, under incremental
# global routing, for the slew and setup misses of the nets that this route
# took round the band. Left to the ECO after detailed routing, they were 526
# pins over the slew limit and -163.7 ps at SS (u_bank6.read_depth into the
# egress data, whose register drove 60 fF once its net was detoured), and the
# ECO's first round rerouted 1,836 nets and stalled at 7,586 markers in the
# band's middle (tile-route-14). Changed nets are timed on placement
# estimates until the incremental route, unchanged ones on this route's
# parasitics; hold is left to the ECO, whose hold steps read extraction.
if {!$incremental && [info exists global_route_second_repair] && $global_route_second_repair} {
  puts "5_1_grt: [slew_violations] pins over the slew limit before the second repair"
  report_timing_summary 5_1_grt_second_before
  set clock_cells [held_clock_cells]
  set fixed_clock_cells [fix_held_clock_cells]
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_in[*]}]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_in[*]}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
  detailed_placement -max_displacement {60 60}
  free_held_clock_cells $fixed_clock_cells
  release_changed_clock_nets $clock_cells
  global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_second.rpt
  restore_held_clock_guides $clock_guides
  route_parasitics 5_1_grt_second
}

# slew on the final route, for the ECO
if {!$incremental} {
  puts "5_1_grt: [slew_violations] pins over the slew limit on the final global route"
}

check_placement -verbose
report_timing_summary 5_1_grt
connect_supplies
check_supplies 5_1_grt
write_db $out_dir/5_1_grt.odb
