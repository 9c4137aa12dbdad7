source flow/tile/setup.tcl
source flow/forwarded_clock.tcl
source flow/derated_checks.tcl
source flow/view_limits.tcl

# One corner a session, as for the partition's views, and from an SDC
# without drivers, loads or forwarded-clock definitions.
# The SRAMs have a typical view only, which also serves the typical corner.
set corner $::env(CORNER)
dict set macro_libs tt [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_256x32.lib $port_libs_dir/port_partition_tt.lib]
set ::clock_tree_built 1
set timing_model 1
load_stage $out_dir/6_final.odb $macro_libs [list $corner]
apply_timing $func_sdc
read_spef $out_dir/6_final.spef

set view $out_dir/${design}_$corner.lib
write_timing_model -library_name switch_tile_$corner -cell_name $design $view
foreach n {0 1 2 3 4 5 6 7} {
  merge_forwarded_clock $view p${n}_tx_clk_out tx_clk
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set data_inputs {}
foreach pin [all_inputs] {
  if {[get_full_name $pin] ni $clock_ports} {
    lappend data_inputs $pin
  }
}
set checks [derated_checks $data_inputs]
puts "views: [write_derated_checks $view $checks] checks of $view written with OCV"

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
puts "views: [limit_view_inputs $view $view_input_max_transition] input pins of $view limited to $view_input_max_transition ps"
