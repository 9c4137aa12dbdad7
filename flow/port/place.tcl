source flow/port/setup.tcl

load_stage $out_dir/2_scan.odb $macro_libs
apply_timing $func_sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

buffer_ports

# The placer aims ten points above the floorplan utilization, which leaves
# room for repair buffers without spreading the FIFO storage.
global_placement -timing_driven -density [expr {$utilization + 0.10}]

write_db $out_dir/3_1_gpl.odb
