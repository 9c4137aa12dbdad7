source flow/tile/setup.tcl
source flow/lib/database.tcl

# Clock nets routed in detail ahead of the signal nets, on the skew stage's
# global route, and held to the end.
#
# The skew stage times its pads on its own global route of the clock nets.
# The routing stage's two full global routes and detailed routing then routed
# the clock nets again, around the signal nets, with detours of up to four
# times their pins' box on M7, and the extracted tile had taps up to 443 ps
# later than the skew stage's route (run tile-route-7). Here the clock nets
# are routed in detail alone, along the guides that the skew stage's global
# route left in the database, before any signal net has a wire. The global
# router skips nets that have wires and counts their wires as used
# capacity, and detailed routing leaves nets that already have wires alone
# in its first passes, so the signal nets are routed around the clock nets.
read_db $out_dir/4_cts.odb
set block [ord::get_db_block]

# Clock nets whose pins share one global-routing cell have no guides: the
# tile's clock ports and their first buffers, and the partitions' rx_clk and
# tx_clk_out pins beside their ports (26 nets on tile-route-8). They are
# routed with the signal nets.
set clock_nets {}
set local {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  if {[$net getTermCount] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    lappend local [$net getName]
  } else {
    lappend clock_nets $net
  }
}
puts "clock_route: [llength $local] clock nets in a single global-routing cell left to the routing stage: [join [lrange $local 0 4] {, }]"
if {[llength $local] > 40} {
  error "clock_route: [llength $local] clock nets have no global route from the skew stage"
}

# The signal nets' guides are held aside while the clock nets are routed,
# so that detailed routing has only the clock nets to route, and put back.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
  foreach guide [$net getGuides] {
    lappend held [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    odb::dbGuide_destroy $guide
  }
  if {[$net getWire] ne "NULL"} {
    error "clock_route: signal net [$net getName] has a wire before routing"
  }
}
puts "clock_route: [llength $clock_nets] clock nets to route; [llength $held] signal-net guides held aside"

# Every pass visits the whole die however few nets it has: on the
# partition, clock nets alone took 12 minutes a pass on three threads, and
# left 2,584 markers after the first and about 730 in the second (probe on
# port-route-9's global route). Three passes are run here; the routing
# stage's passes after its third work on the markers that are left, the
# clock nets' among them.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
detailed_route -output_drc $out_dir/4_3_clock_drc.rpt -droute_end_iter 3 -verbose 1

set unrouted {}
foreach net $clock_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "clock_route: [llength $unrouted] clock nets have no wire after routing: [join [lrange $unrouted 0 4] {, }]"
}
foreach item $held {
  lassign $item net layer via_layer box congested
  odb::dbGuide_create $net $layer $via_layer $box $congested
}
puts "clock_route: every clock net routed; [llength $held] signal-net guides put back"

rename_instance_nets
connect_supplies
check_supplies 4_3_clock
write_db $out_dir/4_3_clock.odb

# The clock nets' parasitics, which the routing stage joins to its global
# route's for the held nets, and which the clock comparison reads. Written
# for named nets alone (write_spef -nets), the file stopped the tool with a
# crash (signal 11, tile-route-8), so every net is written; the nets
# without wires carry no parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/4_3_clock.spef
