source flow/$::env(LEVEL)/setup.tcl

# Every mode's constraints as the routed layout resolves them, so that a
# receiving team needs no sign-off installation. The port budgets are tied
# to a register near the mean clock arrival, which holds at both corners.
set mode $::env(MODE)
set ::clock_tree_built 1
load_stage $out_dir/6_final.odb $macro_libs
# both corners are loaded only to pick the reference registers, so the
# forwarded-clock checks are kept
set ::skip_forwarded_clock 0
read_spef_corners $out_dir/6_final.spef
apply_timing constraints/${level}_$mode.sdc

file mkdir build/views/$level
write_sdc -digits 3 build/views/$level/${design}_$mode.sdc
