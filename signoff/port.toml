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
