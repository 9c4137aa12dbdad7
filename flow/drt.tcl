source flow/$::env(LEVEL)/setup.tcl

read_db $out_dir/5_1_grt.odb

# fillers and decaps go in before routing, so that the router sees them
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $out_dir/5_2_route_drc.rpt -output_maze $out_dir/5_2_maze.log \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -droute_end_iter 40 -verbose 1
write_db $out_dir/5_2_route.odb
