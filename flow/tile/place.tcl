source flow/tile/setup.tcl

load_stage $out_dir/2_scan.odb $macro_libs
apply_timing $func_sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# every regfile's write mask is tied high, so one tie cell per pin keeps
# those nets local to the macro
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
buffer_ports

global_placement -timing_driven -density [expr {$utilization + 0.10}]

write_db $out_dir/3_1_gpl.odb
