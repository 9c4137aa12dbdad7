source flow/$::env(LEVEL)/setup.tcl

read_db $out_dir/2_pdn.odb
set block [ord::get_db_block]
set count [swap_scan_flops $block]
global_connect
puts "scan: $count flops swapped to SDFH"

write_db $out_dir/2_scan.odb
