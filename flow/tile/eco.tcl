source flow/tile/setup.tcl

# no ECO on the tile yet: the routed database passes through
read_db $out_dir/5_2_route.odb
write_db $out_dir/5_3_eco.odb
