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

# the partition is tested where it stands, so the tile's macros need models here too
# core-side ports of the partition: the top keeps 565 ps of each 941 ps cycle for its register and the wire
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
