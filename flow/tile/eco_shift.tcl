source flow/tile/setup.tcl
source flow/lib/database.tcl

# Shift-mode hold on the routed tile, in a session of its own ahead of the
# functional ECO (flow/tile/eco.tcl), since a session holds one mode's
# constraints. In shift every chain's ports count from the scan clock's mean
# arrival at the core registers, while a partition's receive chain leaves
# through its short receive tree; the repairs before routing time the chains
# in the functional mode, against each chain's own clock. On tile-route-8's
# ECO database scan_out[0] missed output hold in shift by 59.1 ps at SS and
# 57.3 ps at FF.
set ::clock_tree_built 1
load_stage $out_dir/5_2_route.odb $macro_libs
# the extraction named the nets so
rename_instance_nets
apply_timing_extracted constraints/tile_shift.sdc $out_dir/5_2_route.spef
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
report_timing_summary 5_3_eco_shift_before

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [cell_state $inst]
}
# The partition's link outputs and forwarded clock are constant in shift by
# the mode's own case analysis at the partition pins.
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 1

# only the new cells are legalized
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
set handle [open $out_dir/5_3_eco_shift_cells.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [dict get $existing $name] eq [cell_state $inst]} continue
  puts $handle $name
  incr count
}
close $handle
puts "eco: shift: $count cells added or changed"
report_timing_summary 5_3_eco_shift
write_db $out_dir/5_3_eco_shift.odb
