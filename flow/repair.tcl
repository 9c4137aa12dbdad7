source flow/$::env(LEVEL)/setup.tcl
source flow/lib/database.tcl
source flow/lib/pins.tcl

# the SDC's port budgets follow the built tree
set ::clock_tree_built 1
load_stage $out_dir/$repair_input $macro_libs
apply_timing $func_sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_timing_summary [file rootname $repair_input]

# Stitching joined the chains' scan inputs to their first flops after the
# placement stage buffered the ports, so they get their buffers here.
if {[info exists port_buffer]} {
  buffer_switching_ports $port_buffer
}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp

# Shift paths get their hold repair through the scan enable, which is freed
# from its case analysis for hold repair alone. They run on the same trees as
# in functional operation.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_timing_summary 4_cts
connect_supplies
check_supplies 4_cts
write_db $out_dir/4_cts.odb
