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
set group_nets [lmap {sinks group} $groups {dict get $group net}]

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
  set pins [lmap name [dict get $group pins] {sta::find_pin $name}]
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
