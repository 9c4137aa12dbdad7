source flow/$::env(LEVEL)/setup.tcl

# The chains are stitched in a session of their own: the timer of this
# session is left stale by the edits, and repair would crash on it.
load_stage $out_dir/3_1_gpl.odb $macro_libs
apply_timing $func_sdc
set stitched [stitch_scan_chains [ord::get_db_block] $scan_chains $out_dir/3_scan_chains.rpt]
puts "scan: $stitched flops on [llength [join [dict values $scan_chains]]] chains"
write_db $out_dir/3_2_stitch.odb
