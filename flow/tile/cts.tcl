source flow/tile/setup.tcl
source flow/lib/clock.tcl

load_stage $out_dir/3_place.odb $macro_libs
apply_timing $func_sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_net [[$block findBTerm core_clk] getNet]

# Groups of core clock pins that get their own tree: one for each schedule
# entry, and the partitions' core_clk pins. They are taken off the core net
# now, because the tree builder would put SRAMs and partitions on one macro
# tree, neither early enough for the SRAMs nor balanced for the partitions.
set groups {}
foreach entry [read_skew_schedule $skew_schedule] {
  lassign $entry sinks clock corner offset reason
  set pins [net_pins_matching $core_net $sinks]
  if {![llength $pins]} {
    error "skew schedule: $sinks matches no pin on $clock"
  }
  dict set groups $sinks [dict create pins $pins corner $corner offset $offset]
}
set partition_pins [net_pins_matching $core_net u_port*/core_clk]
dict set groups u_port*/core_clk [dict create pins $partition_pins corner ff offset partition]
dict for {sinks group} $groups {
  foreach iterm [dict get $group pins] {
    $iterm disconnect
  }
}

# the top's core tree, and the tx tree to the partitions
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load

# each group's tree starts at a buffer beside the core clock pin
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {[$pin_box xMax] + 4 * $dbu}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set group_nets {}
set index 0
dict for {sinks group} $groups {
  set net [odb::dbNet_create $block clock_group_$index]
  $net setSigType CLOCK
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_group_root_$index]
  [$root findITerm A] connect $core_net
  [$root findITerm Y] connect $net
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  foreach iterm [dict get $group pins] {
    $iterm connect $net
  }
  dict set groups $sinks net [$net getName]
  lappend group_nets [$net getName]
  incr index
}
clock_tree_synthesis -clk_nets $group_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement

# Each group's root gets buffers until its mean arrival meets its target: the
# schedule's offset from the top's registers, or for the partitions the top's
# mean less each partition's own latency to its registers.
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

set log [open $out_dir/4_2_skew.rpt w]
dict for {sinks group} $groups {
  set corner [dict get $group corner]
  set pins [lmap iterm [dict get $group pins] {iterm_sta_pin $iterm}]
  set reference [mean_register_arrival core_clk $corner]
  if {[dict get $group offset] eq "partition"} {
    set target [expr {$reference - [dict get $partition_latency core_clk $corner]}]
  } else {
    set target [expr {$reference + [dict get $group offset]}]
  }
  set arrival [mean_pin_arrival $pins core_clk $corner]
  set added 0
  while {$arrival < $target - $skew_step / 2.0 && $added < 20} {
    set net [$block findNet [dict get $group net]]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    insert_buffer -net [dict get $group net] -buffer_cell $skew_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_skew_${added}_[dict get $group net]
    estimate_parasitics -placement
    set arrival [mean_pin_arrival $pins core_clk $corner]
    incr added
  }
  puts $log [format "%-40s %-3s reference %6.1f target %6.1f arrival %6.1f buffers %d" \
    $sinks $corner $reference $target $arrival $added]
}
close $log

detailed_placement
check_placement -verbose
report_clock_tree_summary 4_2_skew
write_db $out_dir/4_2_skew.odb
