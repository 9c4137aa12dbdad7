include = "signoff/port.limits.toml"
design = "designs/port.json"

[files]
synth = "build/port/1_synth.v"
odb = "build/port/6_final.odb"
gds = "build/port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_shift.sdc"]

# The receive window is the tile's 0 to 510 ps at its pins, which the tile's
# rx_clk wire and data wires carry to this partition's pins alike.

# receive valid, against the rx_clk pin
[[timing.port]]
name = "rx_valid"
modes = ["func"]
input_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "pin"

# receive control, against the rx_clk pin
[[timing.port]]
name = "rx_ctrl*"
modes = ["func"]
input_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "pin"

# receive data, against the rx_clk pin
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "pin"

# The transmit budget is the tile's 510 ps at its tx_clk pin, plus the top's
# largest tx_clk insertion to this pin and the data wire, about 200 ps at SS.

# transmit valid, against the tx_clk pin
[[timing.port]]
name = "tx_valid"
modes = ["func"]
output_ns = [0.0, 0.710]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "pin"

# transmit control, against the tx_clk pin
[[timing.port]]
name = "tx_ctrl*"
modes = ["func"]
output_ns = [0.0, 0.710]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "pin"

# transmit data, against the tx_clk pin
[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.0, 0.710]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "pin"

# the partition is tested where it stands, so the tile's macros need models here too
# core-side ports of the partition: the top keeps 565 ps of each 941 ps cycle for its register and the wire
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the forwarded clock in shift, a buffered copy of the clock at the tx_clk pin
[[timing.port]]
name = "tx_clk_out"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.clock]]
name = "tx_clk_out"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.040]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_receive.u_fifo.u_write_gray_sync.d", "u_transmit.snapshot_done_toggle", "u_transmit.snapshot_toggle", "u_transmit.u_fifo.read_gray", "u_transmit.u_fifo.u_write_gray_sync.d"]
reason = "Gray-coded FIFO pointers and the credit-word handshake toggles, each through a two-stage sync_2ff"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_rx_reset.stages", "u_tx_fifo_reset.stages", "u_tx_reset.stages"]
to = ["u_rx_fifo_follow_reset.stages", "u_tx_follow_reset.stages", "u_tx_fifo_follow_reset.stages"]
reason = "a crossing FIFO's side that reads the other's pointer sees that side's release of a link reset through the two stages of a reset_follow, which the link reset pin clears"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["tx_rst_n"]
to = ["u_tx_fifo_reset.stages", "u_tx_reset.stages", "u_tx_fifo_follow_reset.stages", "u_tx_follow_reset.stages"]
reason = "asserted asynchronously, released through the tx domain's reset_sync, and for each side of the transmit FIFO through a reset_follow of the other side's reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
to = ["u_rx_reset.stages", "u_rx_fifo_follow_reset.stages"]
reason = "asserted asynchronously, released through the rx domain's reset_sync, and on the core side of the receive FIFO through a reset_follow of the rx side's reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stages", "u_rx_core_reset.stages", "u_tx_core_reset.stages"]
reason = "asserted asynchronously, released through a reset_sync in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["quiet_rst_n"]
reason = "the quiet-period register holds the rx and tx domains in reset through their own reset_sync cells"

[[crossing]]
scheme = "qualified"
from = ["u_transmit.snapshot_need", "u_transmit.snapshot_word"]
reason = "the credit snapshot is held until its toggle has passed the tx domain's synchroniser, and captured there only then"

[[crossing]]
scheme = "qualified"
from = ["u_transmit.u_fifo.g_entry[*].word", "u_receive.u_fifo.g_entry[*].word"]
reason = "FIFO entries are read only after the write pointer that covers them has passed its two-stage synchroniser"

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
