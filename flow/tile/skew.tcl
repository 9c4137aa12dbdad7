source flow/tile/setup.tcl
source flow/lib/clock.tcl

load_stage $out_dir/4_1_tree.odb $macro_libs
apply_timing $func_sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {}
source $out_dir/4_1_groups.tcl

# SRAM clock pins get a leaf buffer for each pair within 20 um, placed
# between them, and each partition clock pin one of its own. The tree builder
# leaves macro pins on long leaf nets, which spread a bank's arrivals over
# 100 ps at FF.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A strong buffer at each clock pin drives the trees' roots, which the pin's
# own driver left at 244 ps of slew.
foreach clock {core_clk tx_clk} {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  insert_buffer -net [[[$block findBTerm $clock] getNet] getName] -buffer_cell $clock_input_buffer \
    -location [list [expr {double([$pin_box xMax]) / $dbu + 2.0}] [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]] \
    -buffer_name clock_input_$clock
}

set leaf 0
dict for {sinks group} $groups {
  set partition [expr {[dict get $group offset] in {partition none}}]
  set pins {}
  foreach name [dict get $group pins] {
    lassign [split $name /] inst_name pin_name
    lappend pins [list $name {*}[pin_center [[$block findInst $inst_name] findITerm $pin_name]]]
  }
  set pins [lsort -integer -index 1 [lsort -integer -index 2 $pins]]
  while {[llength $pins]} {
    set pins [lassign $pins first]
    lassign $first name x y
    set cluster [list $name]
    set nearest -1
    set nearest_distance [expr {$partition ? -1 : $leaf_pair_distance * $dbu}]
    set index 0
    foreach other $pins {
      lassign $other - other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance <= $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    if {$nearest >= 0} {
      lassign [lindex $pins $nearest] other_name other_x other_y
      lappend cluster $other_name
      set x [expr {($x + $other_x) / 2}]
      set y [expr {($y + $other_y) / 2}]
      set pins [lreplace $pins $nearest $nearest]
    }
    insert_buffer -load_pins [lmap pin $cluster {sta::find_pin $pin}] \
      -buffer_cell [expr {$partition ? $clock_root_buffer : $leaf_buffer}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_leaf_$leaf
    incr leaf
  }
}
puts "skew: $leaf leaf buffers on SRAM and partition clock pins"
detailed_placement

# The partitions' tree, in a session of its own: a second tree build in one
# session stops in its buffer characterization (CTS-0065). The SRAM groups'
# nets are repaired for length in the same call.
set group_nets [lmap {sinks group} $groups {dict get $group net}]
clock_tree_synthesis -clk_nets $group_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# The groups' nets from their roots to the leaf buffers cross the tile, and
# the tree builder left them unbuffered (117 fF and 150 ps of slew at SS).
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set partition_latency [dict create]
set handle [open $port_dir/clock_latency.tsv]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line clock corner latency
  dict set partition_latency $clock $corner $latency
}
close $handle

# Delay buffers bring each scheduled pin to its target, the top's register
# mean plus the schedule's offset, and the partitions' tree root to the top's
# mean less the partitions' own latency to their registers. Each pass measures
# every pin once and adds as many buffers as fit whole into its gap, so that
# no pin overshoots; a pin that arrives late is reported, since no buffer
# makes it earlier.
proc add_delay {pin count name} {
  global block dbu skew_buffer
  lassign [split $pin /] inst_name pin_name
  lassign [pin_center [[$block findInst $inst_name] findITerm $pin_name]] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [list [sta::find_pin $pin]] -buffer_cell $skew_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_$index
  }
}

proc group_target {group} {
  global partition_latency
  set corner [dict get $group corner]
  set reference [mean_register_arrival core_clk $corner]
  if {[dict get $group offset] eq "partition"} {
    return [list $reference [expr {$reference - [dict get $partition_latency core_clk $corner]}]]
  }
  return [list $reference [expr {$reference + [dict get $group offset]}]]
}

# The top's own tree is delayed until the latest pin of every SRAM group is
# ahead of its target. The groups branch off at the clock pin, ahead of that
# delay, so only the registers and clock gates move.
proc main_tree_roots {} {
  global block
  set roots {}
  set nets [list [[$block findBTerm core_clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clock_group_root_* [$inst getName]]} continue
      if {[regexp {^(wire\d+|clock_input_core_clk\d*)$} [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend roots [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $roots
}

sta::worst_slack_cmd max
set late 0.0
dict for {sinks group} $groups {
  if {[dict get $group offset] in {partition none}} continue
  lassign [group_target $group] reference target
  foreach name [dict get $group pins] {
    set late [expr {max($late, [mean_pin_arrival [list [sta::find_pin $name]] core_clk [dict get $group corner]] - $target)}]
  }
}
set main_delay [expr {int(ceil(($late + $skew_step / 2.0) / $skew_step))}]
set roots [main_tree_roots]
puts "skew: the latest SRAM pin is [format %.1f $late] ps after its target, $main_delay buffers ahead of [llength $roots] tree roots"
lassign [[[sta::sta_to_db_pin [lindex $roots 0]] getInst] getLocation] root_x root_y
for {set index 0} {$index < $main_delay} {incr index} {
  insert_buffer -load_pins $roots -load_pins_on_diff_nets -buffer_cell $skew_buffer \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
    -buffer_name clock_skew_tree_$index
}
estimate_parasitics -placement

set added 0
for {set pass 0} {$pass < 4} {incr pass} {
  sta::worst_slack_cmd max
  set inserted 0
  dict for {sinks group} $groups {
    if {[dict get $group offset] eq "none"} continue
    set corner [dict get $group corner]
    lassign [group_target $group] reference target
    if {[dict get $group offset] eq "partition"} {
      set pins [lmap name [dict get $group pins] {sta::find_pin $name}]
      set gap [expr {$target - [mean_pin_arrival $pins core_clk $corner]}]
      set count [expr {int(floor($gap / $skew_step))}]
      if {$count > 0} {
        set net [dict get $group net]
        set driver [[[$block findNet $net] getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
          insert_buffer -net $net -buffer_cell $skew_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_skew_partitions_${pass}_$index
        }
        incr inserted $count
      }
      continue
    }
    foreach name [dict get $group pins] {
      set gap [expr {$target - [mean_pin_arrival [list [sta::find_pin $name]] core_clk $corner]}]
      set count [expr {int(floor($gap / $skew_step))}]
      if {$count > 0} {
        add_delay $name $count clock_skew_${added}
        incr added
        incr inserted $count
      }
    }
  }
  estimate_parasitics -placement
  if {!$inserted} break
}

# achieved arrivals against the schedule
sta::worst_slack_cmd max
set log [open $out_dir/4_2_skew_schedule.rpt w]
dict for {sinks group} $groups {
  set corner [dict get $group corner]
  if {[dict get $group offset] eq "none"} {
    set pins [lmap name [dict get $group pins] {sta::find_pin $name}]
    puts $log [format "%-40s %-3s mean arrival %6.1f ps, no target" $sinks $corner [mean_pin_arrival $pins tx_clk $corner]]
    continue
  }
  lassign [group_target $group] reference target
  set errors [lmap name [dict get $group pins] {
    expr {[mean_pin_arrival [list [sta::find_pin $name]] core_clk $corner] - $target}
  }]
  puts $log [format "%-40s %-3s reference %6.1f target %6.1f error %6.1f to %6.1f ps" $sinks $corner \
    $reference $target [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}
close $log

detailed_placement
check_placement -verbose
report_clock_tree_summary 4_2_skew
write_db $out_dir/4_2_skew.odb
