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
# now, because the tree builder would put them on the macro tree of the clock
# gates, whose long leaf nets left the SRAM pins 30 to 80 ps late at FF with
# 120 to 170 ps of slew. The partitions' tx_clk pins get a tree of the same
# kind, since the tree builder gave them 180 ps of wire and 540 ps of slew.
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
set tx_net [[$block findBTerm tx_clk] getNet]
dict set groups u_port*/tx_clk [dict create pins [net_pins_matching $tx_net u_port*/tx_clk] corner ff offset none]
dict for {sinks group} $groups {
  foreach iterm [dict get $group pins] {
    $iterm disconnect
  }
}

# the top's core tree
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load

# each group's tree starts at a buffer beside the west edge's clock pins
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {[$pin_box xMax] + 4 * $dbu}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set index 0
dict for {sinks group} $groups {
  set net [odb::dbNet_create $block clock_group_$index]
  $net setSigType CLOCK
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_group_root_$index]
  [$root findITerm A] connect [expr {$sinks eq "u_port*/tx_clk" ? $tx_net : $core_net}]
  [$root findITerm Y] connect $net
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  foreach iterm [dict get $group pins] {
    $iterm connect $net
  }
  dict set groups $sinks net [$net getName]
  incr index
}
# the groups' own trees are built in a session of their own: a second tree
# build in one session stops in its buffer characterization (CTS-0065)
set handle [open $out_dir/4_1_groups.tcl w]
dict for {sinks group} $groups {
  set names [lmap iterm [dict get $group pins] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  puts $handle [list dict set groups $sinks [dict create pins $names corner [dict get $group corner] \
    offset [dict get $group offset] net [dict get $group net]]]
}
close $handle
detailed_placement
write_db $out_dir/4_1_tree.odb
