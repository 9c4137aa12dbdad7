source flow/$::env(LEVEL)/setup.tcl
source flow/lib/database.tcl

set ::clock_tree_built 1
load_stage $out_dir/4_cts.odb $macro_libs
apply_timing $func_sdc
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
full_global_route $out_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary 5_1_grt_before_repair

# repair against the routed wires, hold with the scan enable free as after the tree
# A level may repair outside incremental routing and route globally again in
# full (global_route_full_after_repair, the tile). Its repairs then run on the
# global route's parasitics written out and read back, fixed for the nets
# they do not change: with global routing as the parasitics' source, every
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
  estimate_parasitics -global_routing -spef_file $out_dir/5_1_grt_global.spef
  estimate_parasitics -placement
  foreach corner $::loaded_corners {
    read_spef -corner $corner $out_dir/5_1_grt_global_$corner.spef
  }
  report_timing_summary 5_1_grt_fixed_parasitics
}
repair_design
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
if {$incremental} {
  global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_repair.rpt
} else {
  full_global_route $out_dir/5_1_congestion_repair.rpt
}
estimate_parasitics -global_routing

check_placement -verbose
report_timing_summary 5_1_grt
connect_supplies
check_supplies 5_1_grt
write_db $out_dir/5_1_grt.odb
