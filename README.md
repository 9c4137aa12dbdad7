# Bradano-SMB switch tile

An eight-port, output-queued shared-buffer switch tile for a lossless, cut-through cluster fabric, built in ASAP7 at 1.0625 GHz.
Cells of 64 bytes arrive on eight 64-bit links at 781.25 MHz, are striped word by word over eight SRAM banks by a rotating slot schedule, are linked into 32 output queues and leave under hop-by-hop credit flow control on four virtual lanes.
The tile is two levels: the port partition `port_partition`, hardened once and placed eight times, and the top `switch_tile` with the crossbars, the 512-cell shared buffer (32 regfile macros), the queue manager (4 regfile and 2 SRAM macros) and the in-band configuration unit.

<img src="runs/images/tile_place.png" width="480" alt="placed tile: four partitions north, four south, the macro band between them">

The design is **not signed off**. This checkout holds the specification, the protocol models, the full RTL and testbench, the constraints and the flow through placement of both levels (runs port-place-4 and tile-place-3 in [runs/](runs/README.rst)). Clock trees, routing, GDS and a full sign-off run come next.

## Targets

Figures name the run or test that produced them, on commit `8777d81` or later of this branch; "not run" means no figure exists yet.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 0.941 ns | 0.941 ns in every run | SDC, bench |
| Setup at SS, `func`, with OCV | >= 0 | partition +29.8 ps, tile +45.9 ps, at placement only (estimate: ideal clocks, no routing) | port-place-4, tile-place-3 |
| Setup and hold, both modes, SS and FF, extracted | >= 0 | not run (hold at placement: -1.9 ps partition, -18.6 ps tile, before hold repair) | port-place-4, tile-place-3 |
| Aggregate throughput | >= 544 Gb/s | 544.1 Gb/s | bench `rate` (`bench_core_gbps`) |
| Testbench on the RTL | every run passes | 12 of 12 runs | `signoff run signoff/tile.toml --only bench` |
| Mutants | 26 of 30 general, 14 of 20 control | 25 of 30 (open), 19 of 20 | `signoff ... --only mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 98.3% of branches | `signoff ... --only coverage` |
| Fixed latency, partition to partition | <= 16 core cycles | 15 cycles, all 512 input, output and slot-phase cases | `tests/latency_probe.sh` |
| Partition size | about 23,000 cells | 23,204 synthesized at `RX_FIFO_DEPTH` 14 (23,750 at the first synthesis, depth 16), 22,841 placed | port-place-4 |
| Top size | about 19,000 cells of its own | 29,197 synthesized, 32,909 placed (2,319 of them tie cells for the macros' write masks) | tile-place-3 |
| Placed cells, whole tile | about 203,000 | 215,637 (8 x 22,841 + 32,909) | port-place-4, tile-place-3 |
| Partition utilization | 58% | 58.7% | `make check-floorplan`, port-place-4 |
| Tile utilization | 54% | 53.8% | `make check-floorplan`, tile-place-3 |
| Tile outline | about 1.6:1 | 363.3 x 247.3 um, 1.47:1 (open) | tile-place-3 |
| Routing layers | partition M1-M5, top M1-M7 | set in the flow, checked by `make check-floorplan`; no routing yet | flow settings |
| SLVT share | <= 28% of cells | 0% | `3_check_func.log` |
| Core insertion delay | <= 600 ps | not run (no clock tree) | |
| Port clock insertion delay | <= 350 ps | not run | |
| Unscheduled core skew | <= 100 ps | not run | |
| Scheduled arrivals | within 15 ps of the schedule | not run | |
| Hold buffers | < 8% partition, < 10% top, of cell area | not run | |
| Idle standard-cell power | <= 15% of full load | not run | |
| Static IR drop | 1.0% partition, 1.5% top | not run | |
| DRC and LVS | no class of error beyond a stock block's | not run | |

## Closed and open

Closed here: the specification and interface ([doc/](doc/index.rst)), the review table, the link credit protocol and the queue-manager pipeline checked in Murphi (`make model`), the RTL of both levels, the self-checking testbench (12 runs pass on the RTL, in sign-off's `bench` check), the depth sweep at `RX_FIFO_DEPTH` 8, 16 and 24, and placement of both levels within the setup target.

Open, with each miss in [signoff/pending](signoff/pending): the general draw of the mutant check, clock trees and the skew schedule, routing, GDS and views for hand-off, the full sign-off of both levels in both modes, scan stitching and its shift simulation, flat timing, the hold-buffer, idle-power and insertion scripts, hold at FF, and the tile outline's aspect.

## Use

The project needs the machine's tools as installed: `signoff` (the sign-off command), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `rumur` (Debian) runs the protocol models.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (sign-off `lock,design,bench` at both levels, the latency probe and depth sweep, the partition through placement with its checks, the tile's synthesis and floorplan check, `signoff run --early` on both levels); it ends with `ci: N passed, N failed` |
| `make port-place`, `make tile-place` | synthesis, floorplan, power grid, scan swap and placement of a level, a database per stage under `build/<level>/` |
| `make check-floorplan pictures` | the floorplan and scan-target check on both placed levels, and the layout pictures |
| `make model` | both Murphi models (outside CI) |
| `make bench-tile`, `make bench-port` | the sign-off bench at one level |

`THREADS` (default 4) sets the thread count of every flow step. `build/` can be a link to a cache folder; every result is rebuilt from committed files.
