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
# At the tile the repairs run on the global route's parasitics outside
# incremental routing, and the tile is then routed globally again: hold repair
# under incremental routing placed about 80 buffers a minute there, where the
# same repair against fixed parasitics placed 3,718 in two minutes and a full
# global route took 6 to 20 (runs tile-eco-1, tile-clock-1).
set incremental [expr {![info exists global_route_full_after_repair] || !$global_route_full_after_repair}]
if {$incremental} {
  global_route -start_incremental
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
