source flow/lib/platform.tcl
source flow/lib/scan.tcl

set level tile
set design switch_tile
set out_dir build/tile
set port_dir build/port
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef $platform_dir/lef/fakeram7_256x32.lef \
  $port_dir/port_partition.lef]
# the placement stages time the partitions by the placed partition's views
set port_libs_dir [expr {[info exists ::env(PORT_LIBS_DIR)] ? $::env(PORT_LIBS_DIR) : $port_dir}]
set macro_libs [dict create \
  ss [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_256x32.lib $port_libs_dir/port_partition_ss.lib] \
  ff [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_256x32.lib $port_libs_dir/port_partition_ff.lib]]
set func_sdc constraints/tile_func.sdc

# the top's reset synchronizer stays off the scan chains
set reset_sync_pattern u_core_reset.stages*

# floorplan
set utilization 0.54
set channel 2.16
set macro_gap 8.8
set macro_halo 0.54
set partition_halo 0.54
set pin_channel 10.8
# macro pairs 3.58 um apart (3.2 um on the column grid), and a 27.8 um
# channel in the band after the link pair and three bank pairs (between bank
# 1's pairs in the north row and bank 6's in the south), under the crossbar
# (run tile-place-7)
set pair_gap 3.2
set centre_channel_after 4
set config_width 40.0
set edge_margin 2.16
# rows between the link edges and the partitions, for the link pins' buffers
set link_edge_margin 0.54
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Global placement packs the centred crossbar at a target density of 0.80:
# at 0.64 its cells spread over the macro columns next to the band's
# centre (run tile-place-6).
set place_density 0.80

# routing
# Clock nets that drive no register (the trunks, taps and pads and the tree
# builder's upper levels) are routed on M6 and M7.
set min_layer M2
set max_layer M7
# The crossbar crosses the band on M6, which is all the horizontal capacity
# over the macro columns. M6 and M7 carry no pins at the top, so M6 keeps no
# global-routing reserve beyond its straps and M7 a tenth.
set upper_layer_adjustment {M6 0.0 M7 0.10}
set clock_min_layer M6
# Hold repair under incremental global routing placed about 80 buffers a
# minute at the tile, where the ECO stage against extraction placed 3,718 in
# two minutes (run tile-eco-1). The tile repairs setup and hold on the global
# route's parasitics outside incremental routing and is then routed globally
# again, so that the ECO stage after detailed routing has only what
# extraction adds.
set global_route_repairs {setup hold}
set global_route_full_after_repair 1
set global_route_second_repair 1
# The tile's full global routes (the skew stage's and the routing stage's
# two) stop after 25 congestion iterations, with up to 50 congested cells
# left to detailed routing. Without the trunks' wide rule the skew stage's
# route fell from 1,092 congested cells after 7 iterations to 15 after 18 and
# none after 22, in 38 minutes (run tile-route-6).
set global_route_iterations 25
set max_global_route_congestion 50
# port buffers, as buffer_ports chose them
set port_buffer BUFx2_ASAP7_75t_L

# Detailed routing of the tile still removed a third of its markers with each
# pass at its tenth (69 to 35 in run tile-route-3), at 2 to 5 minutes a pass.
set droute_end_iter 20

# ECO after routing
set eco_hold_buffer_percent 10

# clock trunks along the band and the skew schedule
# The trunk segments are routed at the default width. With a wide rule on
# their eight nets (the kit's next legal width with three times the default
# spacing on M6 and M7) the skew stage's global route had not settled after
# 50 iterations on the gated RTL (run tile-route-6); on tile-route-3's
# placement, without the rule, the router detoured the segments through the
# band's M6 and the tx_clk trunk took 368 ps to its farthest pin. Pads are
# chained in front of taps and clock gates. The three pad cells differ in how
# much slower they are at SS than at FF, and their steps were measured in a
# chain on the placed tile.
set trunk_pitch 90.0
set tx_trunk_pitch 150.0
set tx_trunk_spacing 2.16
set trunk_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx8_ASAP7_75t_L
set leaf_buffer BUFx8_ASAP7_75t_L
set leaf_pair_distance 20.0
set skew_schedule constraints/skew_schedule.tsv
set pad_cells {HB4xp67_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_R}
set pad_steps {
  HB4xp67_ASAP7_75t_SL {ss 50.0 ff 30.1}
  BUFx4_ASAP7_75t_SL {ss 21.5 ff 13.8}
  BUFx2_ASAP7_75t_R {ss 24.4 ff 12.4}
}
set pad_most 9
set gate_allowance 6.0
set macro_weights {ss 1.0 ff 2.0}
set repair_input 4_2_skew.odb

# scan chains by location, in loops that start and end beside their pins on
# the west edge; scan_in[31:0] belong to the partitions
set scan_loops 1
set scan_chains {core_clk {32 33 34 35}}

# hold repair may add buffers up to a fifth of the instance count; the share
# of cell area is held to its limit by the hold-buffer script
set hold_buffer_percent 20
