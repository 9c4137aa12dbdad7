# Bradano-SMB switch tile

An eight-port, output-queued shared-buffer switch tile for a lossless, cut-through cluster fabric, built in ASAP7 at 1.0625 GHz.
Cells of 64 bytes arrive on eight 64-bit links at 781.25 MHz, are striped word by word over eight SRAM banks by a rotating slot schedule, are linked into 32 output queues and leave under hop-by-hop credit flow control on four virtual lanes.
The tile is two levels: the port partition `port_partition`, hardened once and placed eight times, and the top `switch_tile` with the crossbars, the 512-cell shared buffer (32 regfile macros), the queue manager (4 regfile and 2 SRAM macros) and the in-band configuration unit.

<img src="runs/images/tile_final.png" width="480" alt="routed tile: four partitions north, four south, the macro band between them">

The partition is signed off on the layout of port-idle-5 (port-signoff-10, SIGNOFF PASS with every check, the record included), whose clock stage places the core clock gates by the clock pin (third idle-power attempt), and before that on the layout that `make` built from a clean checkout of `8247685` (port-signoff-9). Built again by `make` on a new machine at other thread counts (`THREADS=7 DRT_THREADS=8`, run port-route-9), the same scripts give a layout that fails sign-off on slew alone: one placement buffer drives 106 loads, 39 pins over 0.32 ns at SS and 41 at FF, worst 0.377 ns (port-signoff-11); the ECO stage now repairs slew in its setup step (0 pins over at SS after 5 buffers), but its detailed routing of the 131 changed nets had not converged after four passes when it was stopped, so that miss is in [signoff/pending](signoff/pending). The tile is **not signed off**.
The RTL changed after its freeze at `dcffecd` for idle power (run port-idle-1, 49.0% of full load against 15%): an idle link now carries idle words and a credit refresh every 64 word times, every register group that moves cells loads through a leaf clock gate, and the partition has two gates near its core root.
A review of that change added two rules: a header or credit word inside a cell is a header error, and a `CREDIT` follows every `ACK`.
Since then the partition's credit counts and its cell buffer's cell state load through leaf gates too (second idle-power attempt, after run port-idle-2 measured 29.1%), and the flag that holds the answer to a lowered `CREDIT_LIMIT` counts grants in flight (design review case D10, found by the `hotspot` run).
The testbench, mutants, coverage and the latency probe pass on that RTL, and the credit model, which the last two changes do not touch, passed before them.
The partition was routed on that RTL with the flow's clock-gate library fix, so that the flow times gated registers in `shift` as sign-off does (port-route-7): its scan chains now keep each clock gate's flops together, which took the shift-mode hold repair from 3,693 buffers without convergence to 724 and the partition's hold buffers from 5.03% to 2.44% of its cell area.
Sign-off on its detailed route before the ECO (port-signoff-5) left one shift-mode hold miss of 0.46 ps and measured idle power at 25.4% of full load (port-idle-3). The ECO had aimed its buffers at the wrong endpoints, because with two corners loaded and the SPEF read once the fast corner had no extracted parasitics; it now works one corner a session and first swaps the launching registers of near misses to a slower threshold voltage, which needs no routing: five LVT scan flops became RVT, and every check passes (port-eco-2, port-signoff-7).
The tile on the gated RTL is routed in detail but **not signed off** (run tile-route-8, built from a clean checkout of `46616e1` on a new machine up to its repaired tree, and from there stage by stage with this branch's scripts, on the partition of port-route-9). Its clock nets are now routed first and kept: the skew stage routes them globally alone, a clock routing stage routes them in detail before any signal net, and the routing stages route the signal nets around their wires. Routed with the signal nets, the clock nets had lost the centre channel's M6 to the crossbar and detoured; on this build that put the skew stage's common register arrival at 777.5 ps, against 392.3 ps with the clock nets routed alone. On the flow's extraction of the detailed route, 49 of 131 clock sink groups differ from the skew stage's global route by more than 10 ps at SS, by +8.3 ps on average and +40.1 ps at worst (121 groups, +110.3 ps on average and +443.4 ps at worst in tile-route-7); hold is -1.4 ps at FF (-405.4 ps) and setup -370.5 ps at SS, on the configuration buses that one register drives to all eight partitions. Detailed routing leaves 2 markers after 20 passes (13 in tile-route-7). The ECO stage repaired hold with 180 buffers (it stopped at its cap of 4,896 before), left setup at -342.3 ps on those buses, and now completes: its routing ended with no marker; its final stage and sign-off are not yet run.
Every open item is in [signoff/pending](signoff/pending), and the closure table is [runs/closure.rst](runs/closure.rst).

## Targets

Figures name the run or test that produced them, on this branch's commits from `dcffecd` (RTL freeze) on. "not run" means no figure exists yet. Figures that rest on the typical-only SRAM views are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 0.941 ns | 0.941 ns in every run | SDC, bench, sign-off `period_ns` |
| Setup, `func`, SS, with OCV | >= 0 | partition +21.7 ps built from a clean checkout (port-signoff-9), +23.1 ps on port-route-7 after its ECO, both signed off; tile -370.5 ps on 327 endpoints (the configuration buses into the partitions) on its detailed route without the ECO, tile-route-8 (estimate) | port-signoff-9, port-signoff-7; tile-signoff-4 |
| Hold, `func`, FF | >= 0 | partition +5.1 ps built from a clean checkout (port-signoff-9), +5.2 ps on port-route-7 after its ECO, met with the forwarded-clock windows; tile -1.4 ps at FF on 1 endpoint and -12.2 ps at SS on 60, on its detailed route without the ECO, tile-route-8 (-405.4 ps on 1,608 in tile-route-7; estimate) | port-signoff-9, port-signoff-6; tile-signoff-4 |
| `shift` mode, SS and FF | >= 0 | partition hold +5.7 ps at FF, +14.7 ps at TT, +31.0 ps at SS built from a clean checkout (port-signoff-8), +4.9 ps at FF on port-route-7, after the ECO's threshold-voltage swaps (-0.46 ps on one endpoint before them, port-signoff-5); removal and `tx_clk_out` output hold met | port-signoff-8, port-signoff-6, port-signoff-7 |
| Aggregate throughput | >= 544 Gb/s | 544.1 Gb/s | bench `rate` (`bench_core_gbps`) |
| Testbench on RTL and netlists | every run passes | 12 of 12 on the RTL at both levels, six of them from random register starts, `hotspot` with the lowered-limit sweep; 24 of 24 on the routed partition's netlist after its ECO (port-signoff-7); the tile's netlist not run on the gated RTL | sign-off `bench`; `gatesim` (port-signoff-5) |
| Mutants | 26 of 30 general, 14 of 20 control | tile 27 of 30, 19 of 20; partition 30 of 30, 17 of 20, on the RTL with the credit-count gates and the D10 fix | sign-off `mutants` |
| Coverage | 90% of lines and branches | tile 100% and 98.4%; partition 100% and 99.3% | sign-off `coverage`, in CI from freeze |
| Fixed latency, partition to partition | <= 16 core cycles | 15 cycles, all 512 input, output and slot-phase cases | `tests/latency_probe.sh` |
| Partition size | about 23,000 cells | 23,149 synthesized at `RX_FIFO_DEPTH` 14 on the current RTL; 23,055 on the first gated RTL, 26,569 routed with trees, hold buffers and fill | CI synthesis at `85e31ef`; port-route-4 and port-route-5 |
| Top size | about 19,000 cells of its own | 29,166 synthesized with the leaf gates; 30,319 placed with the link-pin and port buffers | tile-place-5 |
| Partition outline | 7,100 to 7,300 um2 at 58% | 91.58 x 77.76 um, 7,121.6 um2, 58.8% at the floorplan | port-signoff-4 `goals`; floorplan of port-route-5 and of CI |
| Tile outline | 88,000 to 90,300 um2, 1.6:1 within 3%, 54% | 377.14 x 238.14 um, 89,811 um2, 1.584:1, 53.0%, band 78.30 um | `scripts/check_floorplan.tcl` (in CI) |
| Routing layers | partition M1-M5, top M1-M7 | partition routed on M2-M5 with no violation (port-route-8); tile on the gated RTL routed on M2-M7 with 2 markers left after 20 detailed-routing passes (tile-route-8) | port-signoff-9 `routing`; tile-signoff-4 `routing` |
| SLVT share | <= 28% of cells | partition 3.94% (990 of 25,104) in port-route-7; tile 0.66% (221 of 33,390) after its clock stage in tile-route-3 | `scripts/slvt_share.tcl` |
| Hold buffers | < 8% partition, < 10% top, of cell area | partition 2.44% (1,461 buffers) in port-route-7, unchanged by its ECO, with the chains kept by clock gate (5.03%, 3,089, in port-route-5); tile 3.94% (2,362) after its clock stage in tile-route-3, and 9.39% (6,080) after the ECO's hold repair on that routed tile (estimate) | `scripts/hold_buffers.tcl` on port-route-7, tile-route-3 and tile-eco-1 |
| Core insertion delay | <= 600 ps | partition alone 165.2 to 201.5 ps at SS (port-route-8, flow extraction), 160.2 to 195.9 ps with the gates by the clock pin (port-idle-5); tile on the gated RTL routed: 1,060.8 ps at SS and 840.2 ps at FF at the latest sink in tile-route-7, where the clock nets were rerouted with detours after the skew stage; with the clock nets routed first and held (tile-route-8) the flow's extraction puts the clock gates' mean arrivals at 381.6 to 462.6 ps at SS, and the clock targets script was not yet run on it | `tests/flat_checks.sh clocks` on tile-signoff-2 with port-signoff-9; `clock_targets.tcl` on the flow's extraction (port) |
| Port clock insertion delay | <= 350 ps | partition alone tx 115.0 to 135.9 ps and rx up to 145.8 ps at SS (port-route-7); tile routed: `tx_clk` 624.3 ps at SS and 496.8 ps at FF, receive clocks up to 146.6 ps (tile-route-7) | `tests/flat_checks.sh clocks` on port-route-7 and on tile-signoff-2 |
| Unscheduled core skew | <= 100 ps | partition alone 38.7 ps at SS, 38.2 ps at FF (port-route-7); tile routed 574.6 ps at SS and 531.3 ps at FF (tile-route-7), against 89.2 ps on the skew stage's global route | `tests/flat_checks.sh clocks` |
| Scheduled arrivals | within 15 ps of the schedule, at SS and FF | tile routed: bank write clocks -225.9 to -9.3 ps at SS against -80 ps and -179.4 to +18.0 ps at FF against -45 ps, the queue manager's and free list's up to 160 ps early (tile-route-7); within 26.5 ps on the skew stage's global route | `tests/flat_checks.sh clocks` on tile-signoff-2 |
| Idle standard-cell power | <= 15% of full load | partition 1.555 mW idle against 6.982 mW, 22.3%, after the third attempt (core gates by the clock pin, port-idle-5, adopted; 25.4% in port-idle-3 and port-idle-4, 29.1% in port-idle-2, 49.0% in port-idle-1); in signoff/pending after three attempts, limited by the free-running clock ahead of the gates (27 core tree buffers, 0.443 mW) and the ungated registers; tile not measured | port-idle-5, port-signoff-10 |
| Flat timing across the hierarchy | both modes, SS and FF | partition alone equals its sign-off figures (setup -1.4 ps at SS, shift hold -22.0 ps at FF); tile -754.8 ps setup at SS in `func`, from cross-domain paths inside the partitions that the tile's constraints do not except, and -209.2 ps setup and -63.7 ps hold across the partition boundary; since then the script applies each partition's own crossing exceptions inside the partition (the partition's own flat run is unchanged by it), not yet run at the tile | `tests/flat_checks.sh timing` on port-signoff-3 and on tile-route-3 |
| Static IR drop | 1.0% partition, 1.5% top | partition 0.27% (1.92 mV) on port-route-7; tile 2.358% on VDD (16.5 mV) at the band's east end, VSS within its limit | port-signoff-5 and port-signoff-7 `ir`; tile-signoff-2 `ir` |
| DRC and LVS | no class of error beyond a stock block's | partition: 0 routing violations, drc and LVS pass (port-signoff-9); tile on the gated RTL: 2 M4.AUX.3 markers in drc and 1 LVS short, at one routing marker (tile-route-8) | port-signoff-9; tile-signoff-4 |
| Scan chains | 36, each in one clock domain | partition 4 chains, 6,370 flops, ordered by clock gate, shift simulation passes on the routed partition (port-route-7); placed tile 36 chains, 54,576 flops, passes (before the tile's chains were ordered by gate) | `tests/scan_shift.sh` |
| Control outputs after reset | none unknown | 25 of 25 known | `tests/four_state.sh` (Icarus) |

## Closed and open

Closed here: the specification and interface ([doc/](doc/index.rst)), with the link's idle words and credit refresh and the outcome wherever simultaneous requests meet; the review tables, the revision's cases V1 to V5, its review W1 to W4 and the lowered-limit fault D10 among them; the link credit protocol (with the new send rule) and the queue-manager pipeline checked in Murphi (`make model`); the RTL of both levels with its leaf and root clock gates; the self-checking testbench with random register starts and the new link checks; scan stitching with its shift simulation; the partition's flow with registers kept through synthesis, the capture registers on the receive tree, a shift-mode hold stage and the ECO stage in the chain, and the partition's sign-off: SIGNOFF PASS on the partition that `make` builds from a clean checkout (port-signoff-8) and on port-route-7 after its ECO (port-signoff-7); the tile's supply connection and port buffers at every stage, its clock stage on globally routed clock nets, and its ECO stage; the hand-off views with their check against flat timing; the integration notes; and the project's own scripts for the four-state simulation, the scan shift, the hold-buffer and SLVT shares, the floorplan and outline, flat timing and the clock targets, idle power and the views.

Open, with each miss in [signoff/pending](signoff/pending): the tile on the gated RTL, routed in detail with its clock nets held (tile-route-8) but not signed off (tile-signoff-4): setup -370.5 ps at SS on the configuration buses into the partitions, hold -1.4 ps at FF on one endpoint, shift-mode output hold -160.5 ps, slew over the limit on 573 pins, one LVS short and two DRC markers at one routing marker, one clock pin at 64.0 ps of slew, and the ECO stage's routing not yet finished; the tile's IR drop (2.357% against 1.5%); the partition's slew on a build at other thread counts (port-route-9); idle power (22.3% of full load in the partition after three attempts; the tile not measured); flat timing and the clock targets script at the tile (not yet run on the held-clock route); the earliest output arrivals of the block views; and release 1.0.

## Use

The project needs the machine's tools as installed: `signoff` (the sign-off command), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `rumur` and `jq` (Debian) run the protocol models and the four-state script.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (sign-off `lock,design,bench,coverage` at both levels and `mutants` at the tile, the latency probe, depth sweep and four-state simulation, the SPEF join's cases, the partition through placement with its checks and views, the tile's synthesis and floorplan check, `signoff run --early` on both levels); it ends with `ci: N passed, N failed` |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` on `signoff/port.toml` and `signoff/tile.toml`, and the project's own scripts (`scripts/signoff.sh`); hours |
| `make port-final`, `make tile-final` | a level to GDS, a database per stage under `build/<level>/` (synthesis, floorplan, grid, scan swap, placement, chain stitching, clock tree, skew schedule at the tile, repair, the clock nets' detailed routing at the tile, global and detailed routing, ECO, extraction) |
| `make views`, `make port-views`, `make tile-views` | the hand-off views of both levels or one under `build/views/<level>/`: GDS, LEF, Liberty at SS, TT and FF (one corner per session, checks re-measured with OCV), netlist, SPEF for each corner and SDC for each mode |
| `make check-views` | each level's Liberty against flat timing of its routed layout at SS and FF (`tests/check_views.sh`) |
| `make port-eco`, `make tile-eco` | the ECO stage on a level's routed and extracted database, which its final stage reads |
| `make tile-clock-route` | the tile's clock nets routed in detail on the skew stage's global route before any signal net (`build/tile/4_3_clock.odb`), their extraction, and their arrivals against the skew stage's with the corrections for the next skew run (`build/tile/4_3_clock.clock_compare.rpt`) |
| `make tile-clock-compare` | the extracted tile's clock arrivals against the skew stage's global route, and the corrections for the next skew run; adopted corrections are committed as `constraints/clock_corrections.tsv` |
| `make check-floorplan pictures final-pictures` | the floorplan and scan-chain check on both placed levels, and the layout pictures |
| `make tile-congestion` | global routing of the placed tile with congestion allowed, and its congestion map (`build/tile/3_place.congestion.png`) |
| `CENSUS_ODB=build/port/4_1_tree.odb openroad -exit -no_init scripts/clock_tree_census.tcl` | tree cells, gates and registers ahead of and behind clock gates, for the idle-power work |
| `make model` | both Murphi models (outside CI) |
| `make bench-tile`, `make bench-port` | the sign-off bench at one level |

`THREADS` (default 8) sets the thread count of every flow step and `DRT_THREADS` (default 14) that of detailed routing. `build/` can be a link to a cache folder; every result is rebuilt from committed files.
