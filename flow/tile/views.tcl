source flow/tile/setup.tcl

# one corner a session, as for the partition's views
set corner $::env(CORNER)
set ::clock_tree_built 1
load_stage $out_dir/6_final.odb $macro_libs [list $corner]
apply_timing $func_sdc
read_spef $out_dir/6_final.spef

write_timing_model -library_name switch_tile_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
