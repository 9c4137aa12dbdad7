include = "signoff/tile.limits.toml"
design = "designs/tile.json"
patience = 4

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# clock, reset and test pins of the tile
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.clock]]
name = "p*_tx_clk_out"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.040]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "port_partition"
lef = "build/port/port_partition.lef"
gds = "build/port/6_final.gds"
lib = { slow = "build/port/port_partition_ss.lib", typical = "build/port/port_partition_tt.lib", fast = "build/port/port_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# crossings
# The reset pins of the partitions are taken on their reason: each partition
# releases them through its own synchronizers, which its own run checks.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stages"]
reason = "asserted asynchronously, released through the core domain's reset_sync"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_port*.core_rst_n"]
reason = "asserted asynchronously, released through each partition's own reset_sync in each of its domains, which the partition's run checks"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["tx_rst_n"]
to = ["u_port*.tx_rst_n"]
reason = "asserted asynchronously, released through each partition's own tx reset_sync, which the partition's run checks"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["p*_rx_rst_n"]
to = ["u_port*.rx_rst_n"]
reason = "asserted asynchronously, released through each partition's own rx reset_sync, which the partition's run checks"

# mutants
# A gate that the mutant netlist puts on a reset pin's path hides the
# reset_tx and reset_rx runs' pulses of 50 to 130 ps from Verilator's edge
# trigger, so the run fails with no mutant on. The synchronizers are
# simulated as written; the same netlist with the pin on the flop passes.
[[mutants.keep]]
module = "reset_sync"
reason = "its asynchronous reset carries pulses of 50 ps, which a gate that the mutant netlist adds on that reset hides from Verilator"

[[mutants.keep]]
module = "reset_follow"
reason = "its asynchronous reset carries pulses of 50 ps, which a gate that the mutant netlist adds on that reset hides from Verilator"
