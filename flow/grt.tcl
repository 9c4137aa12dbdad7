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

# At the tile only the trunk segments keep their wide rule (clear_tree_rules).
if {$level eq "tile"} {
  clear_tree_rules
}
set from_guides [expr {[info exists global_route_from_guides] && $global_route_from_guides}]
if {$from_guides} {
  # the guides of the clock stage's global route, with the repaired nets
  # routed again (the tile)
  start_routing_from_guides
} else {
  global_route -congestion_iterations 50 -congestion_report_file $out_dir/5_1_congestion.rpt -verbose
  estimate_parasitics -global_routing
}
report_timing_summary 5_1_grt_before_repair

# repair against the routed wires, hold with the scan enable free as after the tree
# Repairs run under incremental global routing, so that only the changed nets
# are routed again. At the tile the bulk of hold repair is done after the tree
# (repair stage), since timed on the global route under incremental routing it
# placed about 80 buffers a minute there (run tile-eco-1); a level may instead
# repair outside incremental routing and route globally again in full
# (global_route_full_after_repair).
set incremental [expr {![info exists global_route_full_after_repair] || !$global_route_full_after_repair}]
if {$incremental && !$from_guides} {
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
  if {$from_guides} {
    global_route -end_incremental -allow_congestion -verbose
  } else {
    global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_repair.rpt
  }
} else {
  global_route -congestion_iterations 50 -congestion_report_file $out_dir/5_1_congestion_repair.rpt
}
estimate_parasitics -global_routing

check_placement -verbose
report_timing_summary 5_1_grt
connect_supplies
check_supplies 5_1_grt
write_db $out_dir/5_1_grt.odb
