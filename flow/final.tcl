source flow/$::env(LEVEL)/setup.tcl
source flow/lib/database.tcl

set ::clock_tree_built 1
set input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_3_eco"}]
load_stage $out_dir/$input.odb $macro_libs
rename_instance_nets
check_supplies 6_final

# the database and DEF are written before extraction, which drops the
# router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
apply_timing_extracted $func_sdc $out_dir/6_final.spef
report_timing_summary 6_final
report_check_types -max_slew -max_capacitance -violators > $out_dir/6_final.electrical.rpt
