source flow/port/setup.tcl
source flow/forwarded_clock.tcl
source flow/derated_checks.tcl
source flow/view_limits.tcl

# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top. The SDC leaves out its
# drivers here, because the model would count them into every arc.
set corner $::env(CORNER)
set ::clock_tree_built 1
set timing_model 1
load_stage $out_dir/$views_stage.odb $macro_libs [list $corner]
apply_timing $func_sdc
if {[file exists $out_dir/$views_stage.spef]} {
  read_spef $out_dir/$views_stage.spef
} elseif {$views_stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

file mkdir $views_dir
set view $views_dir/${design}_$corner.lib
write_timing_model -library_name port_partition_$corner -cell_name $design $view

merge_forwarded_clock $view tx_clk_out tx_clk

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
puts "views: [limit_view_inputs $view $view_input_max_transition] input pins of $view limited to $view_input_max_transition ps"
