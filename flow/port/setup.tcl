source flow/lib/platform.tcl
source flow/lib/scan.tcl

set level port
set design port_partition
set out_dir build/port
set macro_lefs {}
set macro_libs {ss {} tt {} ff {}}
set func_sdc constraints/port_func.sdc

# the reset synchronizers' own flops stay off the scan chains
set reset_sync_pattern u_*_reset.stages*

# floorplan
set utilization 0.58
set aspect_ratio [expr {72.0 / 78.0}]
set core_margin 1.08
set pin_layer M5

# routing
set min_layer M2
set max_layer M5

# clock tree: no scheduled offsets inside the partition
set repair_input 4_1_tree.odb

# scan chains by location, in rows: one per port clock, two in the core domain
set scan_loops 0
set scan_chains {rx_clk {0} tx_clk {1} core_clk {2 3}}

# timing views come from the routed partition; the placed one's stand in
# while the tile is placed ahead of it
set views_stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "6_final"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $out_dir}]
