source flow/port/setup.tcl

load_stage $out_dir/3_place.odb $macro_libs
apply_timing $func_sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# The platform estimates clock wires at M2's resistance, about three times
# what the tree gets on M5, which would overbuild the tree.
set_wire_rc -clock -layer M5

# core, tx and rx trees, with the clock gates at their leaves
# The tree builder finds no layout for its dummy-load inverter on this kit
# (CTS-0118), so the trees are balanced without dummy loads.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose

report_clock_tree_summary 4_1_tree
write_db $out_dir/4_1_tree.odb
