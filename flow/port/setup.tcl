source flow/lib/platform.tcl
source flow/lib/scan.tcl

set level port
set design port_partition
set out_dir build/port
set macro_lefs {}
set macro_libs {ss {} tt {} ff {}}
set func_sdc constraints/port_func.sdc

# the reset synchronizers' own flops stay off the scan chains
set reset_sync_pattern u_*_reset.stages*

# floorplan
set utilization 0.58
set aspect_ratio [expr {72.0 / 78.0}]
set core_margin 1.08
set pin_layer M5

# routing
set min_layer M2
set max_layer M5
