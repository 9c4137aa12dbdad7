source flow/port/setup.tcl

# one corner a session: with both loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top
set corner $::env(CORNER)
load_stage $out_dir/3_place.odb $macro_libs [list $corner]
set timing_model 1
apply_timing $func_sdc
estimate_parasitics -placement

write_timing_model -library_name port_partition_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
