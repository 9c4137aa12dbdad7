source flow/port/setup.tcl
source flow/lib/clock.tcl

# The partition's latency from its clock pins to its registers, by which the
# tile balances its trees. It is read after global routing, so that the
# tile's clock stage can start while the partition is detail-routed.
set ::clock_tree_built 1
load_stage $out_dir/5_1_grt.odb $macro_libs
apply_timing $func_sdc
estimate_parasitics -global_routing

set handle [open $out_dir/clock_latency.tsv w]
foreach clock {core_clk tx_clk rx_clk} {
  foreach corner {ss ff} {
    puts $handle [format "%s %s %.1f" $clock $corner [mean_register_arrival $clock $corner]]
  }
}
close $handle
