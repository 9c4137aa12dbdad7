source flow/tile/setup.tcl
source flow/lib/database.tcl
source flow/lib/pins.tcl

# ECO on the routed tile, against its extracted parasitics, in two rounds.
# The cells and nets that a round adds have no parasitics until they are
# routed (EST-0027), so its repair times them as ideal wires: on
# tile-route-12 one round took slew misses from 810 report lines to 257 but
# worst setup from -197.0 to -287.2 ps at SS, on the configuration grant's
# nets that its buffers had split and that were then routed round the band.
# The second round reads the first round's routed database and extraction.
set ::clock_tree_built 1
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  # after the hold steps in shift and at the link (eco_shift.tcl, eco_link.tcl)
  set eco_input 5_3_eco_link
  set eco_parasitics 5_2_route
  set eco_stage 5_3_eco
} elseif {$round == 2} {
  set eco_input 5_3_eco
  set eco_parasitics 5_3_eco
  set eco_stage 5_4_eco
} else {
  error "eco: no round $round"
}
load_stage $out_dir/$eco_input.odb $macro_libs
rename_instance_nets
apply_timing_extracted $func_sdc $out_dir/$eco_parasitics.spef
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
report_timing_summary ${eco_stage}_before
report_check_types -max_slew -max_capacitance -violators > $out_dir/${eco_stage}_before.electrical.rpt

# cells as routed
# A cell's state holds the net on each of its pins, because repair_timing
# swaps pins and clones drivers without moving or resizing a cell: tile-route-12's
# second round left 7 nets open on M1 where a swap had changed a pin's net.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
}
# A swap between threshold voltages keeps the cell's layout apart from its
# implant, so the cell stays in place and its nets keep their wires
# (tile-route-13's first round swapped 331 cells and rerouted 6,079 nets).
proc routed_state {state} {
  lset state 0 [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $state 0] {}]
  return $state
}

remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [cell_state $inst]
}

# slew on detoured nets
# repair_design plans its buffers on Steiner trees, so it leaves a net whose
# box is short however far routing took it round (tile-route-11: 104 pins on
# 74 nets over the limit after the routing stage's two rounds, worst 584 ps).
# Each such net gets a buffer: beside a weak driver, where it drives the
# whole routed wire, or behind a strong one halfway to the pins over the limit.
proc slew_violator_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

proc iterm_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set detour_buffer BUFx6f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set detour_nets {}
foreach name [slew_violator_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK" || [$db_net isSpecial]} continue
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} continue
  set key [$db_net getName]
  if {![dict exists $detour_nets $key]} {
    dict set detour_nets $key [list $driver {}]
  }
  if {[sta::pin_direction $pin] eq "input"} {
    lassign [dict get $detour_nets $key] driver loads
    dict set detour_nets $key [list $driver [concat $loads [list $name]]]
  }
}
set detour_buffers 0
dict for {key item} $detour_nets {
  lassign $item driver loads
  set master [[$driver getInst] getMaster]
  lassign [iterm_center $driver] x y
  set strong [regexp {^(INV|BUF)x([6-9]|1[0-9]|2[0-9])} [$master getName]]
  if {$strong && [llength $loads]} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [iterm_center [sta::sta_to_db_pin [get_pins $load]]] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set x [expr {($x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($y + $sum_y / [llength $loads]) / 2}]
    insert_buffer -load_pins [get_pins $loads] -buffer_cell $detour_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_detour_$detour_buffers -net_name eco_detour_net_$detour_buffers
  } else {
    insert_buffer -net [get_nets $key] -buffer_cell $detour_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_detour_$detour_buffers -net_name eco_detour_net_$detour_buffers
  }
  incr detour_buffers
}
puts "eco: $detour_buffers buffers on nets over the slew limit on their routed wires"

# repair
buffer_switching_ports $port_buffer
# The nets that repair_design changes are timed on placement estimates until
# they are routed again. A margin of 30% put 561 buffers into the band's
# channels and their routing stalled (tile-route-10); the routing stage now
# leaves few pins over the limit, so the ECO keeps 10%.
unset_case_analysis [get_ports {scan_in[*]}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_in[*]}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $eco_hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells are legalized. Every other cell is locked for
# detailed placement and set back to PLACED after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [lindex [routed_state [dict get $existing $name]] 0] eq [lindex [routed_state [cell_state $inst]] 0]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets to reroute: those of added, resized, moved and reconnected cells, the
# nets that their pins left, and those at the markers that detailed routing left
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  set pins [lindex $state 3]
  set left {}
  if {[dict exists $existing $name]} {
    set before [dict get $existing $name]
    if {[routed_state $before] eq [routed_state $state]} continue
    set left [lindex $before 3]
    # A cell that kept its place and footprint, a partition or a macro among
    # them, only has the nets of its reconnected pins routed again: a buffer
    # on one partition pin had put all of that partition's nets on the list
    # (tile-route-13: 526 such cells, 4,689 nets).
    if {[lrange [routed_state $before] 0 2] eq [lrange [routed_state $state] 0 2]} {
      set pins [dict filter $pins script {pin net_name} {
        expr {![dict exists $left $pin] || [dict get $left $pin] ne $net_name}
      }]
      set left [dict filter $left script {pin net_name} {
        expr {![dict exists [lindex $state 3] $pin] || [dict get [lindex $state 3] $pin] ne $net_name}
      }]
    }
  }
  foreach {pin net_name} $left {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set changed $net_name $net
    }
  }
  foreach {pin net_name} $pins {
    dict set changed $net_name [$block findNet $net_name]
  }
}
# the hold steps' cells, whose nets still have their old wires
set step_cells {}
if {$round == 1} {
  foreach step {shift link} {
    set handle [open $out_dir/5_3_eco_${step}_cells.txt]
    lappend step_cells {*}[split [string trim [read $handle]] \n]
    close $handle
  }
}
foreach name $step_cells {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name from the hold steps"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set cells_changed [dict size $changed]
set handle [open $out_dir/${eco_parasitics}_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  set net [find_net_escaped $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set changed [$net getName] $net
  }
}
close $handle
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $existing]}] cells added, [dict size $changed] nets to reroute\
  ([expr {[dict size $changed] - $cells_changed}] at routing markers)"
# The edits get a new global route of the whole tile, with the global
# routing stage's settings. An incremental global route of the same edits
# spent 52 minutes in its maze router, and a full one took 6.
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
foreach {layer value} $upper_layer_adjustment {
  set_global_routing_layer_adjustment $layer $value
}
full_global_route $out_dir/5_3_congestion.rpt

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
connect_supplies
check_supplies $eco_stage
check_placement -verbose

# The router can stop on a pin that has no access point after the edits
# (DRT-1231), on a net that the ECO did not touch. That net loses its wire
# and the router starts again.
# The error's message is its code alone (DRT-1231), so the pin is read from
# the router's log (r10's ECO stopped so on u_config.up_table[9]'s SE pin).
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/${eco_stage}_drc.rpt -droute_end_iter $droute_end_iter -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error $message
  }
  set inst [find_inst_escaped [file dirname $pin]]
  set net [[$inst findITerm [file tail $pin]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $pin has no access point, [$net getName] routed again"
}
rename_instance_nets
write_db $out_dir/$eco_stage.odb

# the round's extraction, which the next round and the round's own report read
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$eco_stage.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/$eco_stage.spef
}
report_timing_summary ${eco_stage}_after
report_check_types -max_slew -max_capacitance -violators > $out_dir/${eco_stage}_after.electrical.rpt
