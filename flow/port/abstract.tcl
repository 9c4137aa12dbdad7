source flow/port/setup.tcl

# The abstract blocks M1 to M5 over the whole partition, as the routed
# partition will, so that it can be written from the placed partition and the
# tile placed while the partition is routed.
read_db $out_dir/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
