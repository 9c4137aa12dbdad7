source flow/tile/setup.tcl
source flow/lib/database.tcl

# Functional hold at FF on the link outputs, in a session with the fast corner
# alone. With two corners loaded the flow leaves out the forwarded clocks
# (skip_forwarded_clock), so the ECO's own hold repair never timed the link
# outputs against p<n>_tx_clk_out: tile-signoff-8 found 32 of them short by
# up to 3.5 ps at FF (p5_tx_data[33]), where the partition leaves 1.5 ps and
# the tile's output buffers differ by 1.6 ps.
set ::clock_tree_built 1
load_stage $out_dir/5_3_eco_shift.odb $macro_libs [list ff]
rename_instance_nets
apply_timing_extracted $func_sdc $out_dir/5_2_route.spef
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]

proc link_hold {} {
  set outputs [get_ports {p*_tx_valid p*_tx_ctrl[*] p*_tx_data[*]}]
  set path [lindex [find_timing_paths -path_delay min -to $outputs -sort_by_slack] 0]
  return [sta::time_sta_ui [$path slack]]
}
set before [link_hold]
report_checks -path_delay min -to [get_ports {p*_tx_valid p*_tx_ctrl[*] p*_tx_data[*]}] -group_path_count 5 -digits 1 \
  > $out_dir/5_3_eco_link_before.rpt

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [cell_state $inst]
}

# A small margin keeps the repair to the link outputs. The paths that the
# two-corner sessions repair already stand at their 10 ps at FF, and this
# session cannot see setup at SS.
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 1

# new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the cells added or changed here, whose nets the functional ECO routes again
set handle [open $out_dir/5_3_eco_link_cells.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [dict get $existing $name] eq [cell_state $inst]} continue
  puts $handle $name
  incr count
}
close $handle
puts [format "eco: link: %d cells added or changed, output hold at FF %.1f ps before, %.1f ps after" $count $before [link_hold]]
write_db $out_dir/5_3_eco_link.odb
