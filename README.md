# Bradano-SMB switch tile

An eight-port, output-queued shared-buffer switch tile for a lossless, cut-through cluster fabric, built in ASAP7 at 1.0625 GHz.
Cells of 64 bytes arrive on eight 64-bit links at 781.25 MHz, are striped word by word over eight SRAM banks by a rotating slot schedule, are linked into 32 output queues and leave under hop-by-hop credit flow control on four virtual lanes.
The tile is two levels: the port partition `port_partition`, hardened once and placed eight times, and the top `switch_tile` with the crossbars, the 512-cell shared buffer (32 regfile macros), the queue manager (4 regfile and 2 SRAM macros) and the in-band configuration unit.

<img src="runs/images/tile_route12_eco_final.png" width="480" alt="routed tile (tile-route-12 after two ECO rounds): four partitions north, four south, the macro band between them">

The partition is signed off on the current RTL (port-signoff-18, SIGNOFF PASS); the tile is not.
The current RTL releases each side of a crossing FIFO that reads the other side's pointer two edges after the other side's reset synchronizer (`reset_follow`), opens no cell on a header that fails its check, and writes a free-list pack straight into the head cache while the pointer memory is empty; the testbench has runs for each of these that fail on the RTL before them.
The partition on that RTL was built by `make` in a clean folder (port-route-12). Its ECO reads the SDC between two reads of the extraction, as sign-off does, and splits the link registers' clock net over two buffers. After that ECO it passes sign-off (port-signoff-18): setup +10.1 ps at SS, output hold +1.5 ps at FF, clock-pin slew 40.2 ps at TT.
The tile on it (tile-route-14) was signed off on its detailed route without an ECO (tile-signoff-9), because the ECO's first round stopped at 7,586 routing markers in the band's middle; the tree builder had also left three cloned bank read gates without a clock.
The next tile run (tile-route-15) repaired the clones in its clock stage. It also repaired slew and setup a second time after the global routing stage's full re-route, which reached detailed routing at -10.9 ps against -163.7 ps. The incremental route of that second repair added about 7,000 markers to detailed routing's first pass (tile-route-15b without it: 29,039 against 36,083). The detailed routing was still at 629 markers after 16 passes and was stopped, so tile-signoff-9 is still the tile's last sign-off.
Every open item is in [signoff/pending](signoff/pending), and the closure table is [runs/closure.rst](runs/closure.rst).

## Targets

Figures name the run or test that produced them, on this branch's commits from `dcffecd` (RTL freeze) on. "not run" means no figure exists yet. Figures that rest on the typical-only SRAM views are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 0.941 ns | 0.941 ns in every run | SDC, bench, sign-off `period_ns` |
| Setup, `func`, SS, with OCV | >= 0 | partition +10.1 ps (port-route-12 after the ECO with the clock split); tile -168.0 ps on 599 endpoints on its detailed route without an ECO (tile-route-14), -172.6 ps after two ECO rounds on tile-route-12 | port-signoff-18; tile-signoff-9, tile-signoff-8 |
| Hold, `func`, FF | >= 0 | partition +6.9 ps, output hold +1.5 ps (port-signoff-18); tile -1.4 ps on 32 link outputs against their forwarded clocks without an ECO (tile-signoff-9), met by the ECO's hold step at FF in the flow's session | port-signoff-18; tile-signoff-9 |
| `shift` mode, SS and FF | >= 0 | partition met at every corner (port-signoff-18); tile -41.0 ps on `scan_out[0]` and -21.1 ps on `scan_in[35]` without an ECO (tile-signoff-9), met at every corner after the ECO on tile-route-12 (tile-signoff-8) | port-signoff-18; tile-signoff-9, tile-signoff-8 |
| Aggregate throughput | >= 544 Gb/s | 544.1 Gb/s | bench `rate` (`bench_core_gbps`) |
| Testbench on RTL and netlists | every run passes | 12 of 12 runs on the RTL at both levels (tile 24 items, partition 17), with the short link-reset pulses, the header errors and the free list at the buffer limit; partition netlists 24 of 24 (port-signoff-18); the tile's final netlist of tile-route-14 fails for 15 unclocked registers | sign-off `bench`, `gatesim` |
| Mutants | 26 of 30 general, 14 of 20 control | tile and partition pass both draws (tile survivors 15, 16 and 90; partition survivors 93 and 109), with `reset_sync` and `reset_follow` simulated as written | sign-off `mutants`, CI and port-signoff-18 |
| Coverage | 90% of lines and branches | tile 100% and 100% (CI on the test-mode RTL); partition 100% and 100% | sign-off `coverage`, in CI from freeze |
| Fixed latency, partition to partition | <= 16 core cycles | 15 cycles, all 512 input, output and slot-phase cases | `tests/latency_probe.sh` |
| Partition size | about 23,000 cells | 23,465 synthesized at `RX_FIFO_DEPTH` 14 on the current RTL, 25,447 routed with trees, hold buffers and fill | port-signoff-18 `size`; `scripts/slvt_share.tcl` on port-route-12 after the ECO with the clock split |
| Top size | about 19,000 cells of its own | 29,166 synthesized with the leaf gates; 30,319 placed with the link-pin and port buffers | tile-place-5 |
| Partition outline | 7,100 to 7,300 um2 at 58% | 91.58 x 77.76 um, 7,121.6 um2, 58.8% at the floorplan | port-signoff-4 `goals`; floorplan of port-route-5 and of CI |
| Tile outline | 88,000 to 90,300 um2, 1.6:1 within 3%, 54% | 377.14 x 238.14 um, 89,811 um2, 1.584:1, 53.0%, band 78.30 um | `scripts/check_floorplan.tcl` (in CI) |
| Routing layers | partition M1-M5, top M1-M7 | partition routed on M2-M5 (port-route-12: sign-off's routing check passes, while the router reports 432 markers after the ECO with the clock split, not examined; 358 of port-signoff-16's 371 were spacing under the clock nets' non-default rule); tile on M2-M7 with 3 markers after 20 passes (tile-route-14) | port-signoff-18 `routing`; tile-signoff-9 `routing` |
| SLVT share | <= 28% of cells | partition 4.12% (1,048 of 25,447) in port-route-12 after the ECO with the clock split; tile 0.83% (266 of 31,974) after its ECO in tile-route-8 | `scripts/slvt_share.tcl` |
| Hold buffers | < 8% partition, < 10% top, of cell area | partition 2.48% (1,498 buffers) in port-route-12 after the ECO with the clock split; tile 0.82% (484) after its ECO in tile-route-8 | `scripts/hold_buffers.tcl` on port-route-12 and tile-route-8 |
| Core insertion delay | <= 600 ps | tile with its partitions, routed: 506.6 ps at SS at the latest sink (tile-route-13, detailed route, before an ECO); 468.7 ps in tile-route-10; partition alone 160.2 to 195.9 ps at SS (port-idle-5) | `tests/flat_checks.sh clocks` on tile-route-13 and tile-signoff-6 |
| Port clock insertion delay | <= 350 ps | tile: `tx_clk` 335.1 ps at SS and 242.5 ps at FF on tile-route-13's detailed route with the trunk's spacing rule, before an ECO (378.5 ps in tile-route-10); receive clocks up to 156.3 ps | `tests/flat_checks.sh clocks` on tile-route-13's detailed route |
| Unscheduled core skew | <= 100 ps | tile routed 91.9 ps at SS and 66.5 ps at FF (tile-route-13, detailed route); 65.8 ps at SS in tile-route-10 | `tests/flat_checks.sh clocks` on tile-route-13 and tile-signoff-6 |
| Scheduled arrivals | within 15 ps of the schedule, at SS and FF | tile-route-13 (detailed route): the bank clocks -94.0 to -64.6 ps against -80 ps at SS (15.4 ps off) and -55.7 to -27.3 ps against -45 ps at FF (17.7 ps off), the queue manager's regfiles and the free list's SRAMs within; tile-route-10: bank clocks 1.9 ps off at SS | `tests/flat_checks.sh clocks` on tile-route-13 and tile-signoff-6 |
| Idle standard-cell power | <= 15% of full load | partition 1.555 mW idle against 6.982 mW, 22.3%, after three attempts (port-idle-5; 49.0% in port-idle-1); the routed tile with its eight partitions 16.21 mW against 68.32 mW, 23.73%, the tile's own cells 30.4% (tile-route-8 with port-route-9); in signoff/pending, limited by the free-running clock ahead of the gates (partition core tree 0.443 mW; the tile's trunks, taps and pads 1.071 mW) and the ungated registers | port-idle-5; `scripts/idle_power.sh` on tile-signoff-5 |
| Flat timing across the hierarchy | both modes, SS and FF | tile-route-10 on its detailed route with port-route-10: `func` setup -91.9 ps at SS (-89.1 ps across the boundary; -209.6 ps in tile-route-8), hold -3.1 ps at SS, FF met; `shift` hold -104.1 ps at SS on `p4_tx_clk_out` (held by `test_mode` from port-route-11 on), with the scan flops' D pins untimed while SE is held high (-218.8 ps before, receive FIFO into core D pins) | `tests/flat_checks.sh timing` on tile-signoff-6 |
| Static IR drop | 1.0% partition, 1.5% top | partition 0.218% (port-signoff-18); tile 1.057% (tile-signoff-8), not measured on tile-route-14 (no activity from its failing netlist) | port-signoff-18, tile-signoff-8 `ir` |
| DRC and LVS | no class of error beyond a stock block's | partition: drc and LVS pass (port-signoff-18); tile-route-14: one short on M2 and two spacing markers on M3 left by detailed routing (tile-signoff-9); tile-route-12: drc clean, LVS failed on 7 open nets after its ECO | port-signoff-18; tile-signoff-9, tile-signoff-8 |
| Scan chains | 36, each in one clock domain | partition 4 chains, 6,371 flops, ordered by clock gate, shift simulation passes on the routed partition (port-route-12 after the ECO with the clock split); placed tile 36 chains, 54,576 flops, passes (before the tile's chains were ordered by gate) | `tests/scan_shift.sh` |
| Control outputs after reset | none unknown | 25 of 25 known | `tests/four_state.sh` (Icarus) |

## Closed and open

Closed here: the specification and interface ([doc/](doc/index.rst)), with the link's idle words and credit refresh and the outcome wherever simultaneous requests meet; the review tables, the revision's cases V1 to V5, its review W1 to W4 and the lowered-limit fault D10 among them; the link credit protocol (with the new send rule) and the queue-manager pipeline checked in Murphi (`make model`); the RTL of both levels with its leaf and root clock gates; the self-checking testbench with random register starts and the new link checks; scan stitching with its shift simulation; the partition's flow with registers kept through synthesis, the capture registers on the receive tree, a shift-mode hold stage and the ECO stage in the chain, and the partition's sign-off: SIGNOFF PASS on the current RTL (port-signoff-18, port-route-12 after the ECO with the clock split), and before the RTL's last changes on the partition that `make` builds from a clean checkout (port-signoff-8) and on port-route-7 after its ECO (port-signoff-7); the tile's supply connection and port buffers at every stage, its clock stage on globally routed clock nets, and its ECO stage; the hand-off views with their check against flat timing; the integration notes; and the project's own scripts for the four-state simulation, the scan shift, the hold-buffer and SLVT shares, the floorplan and outline, flat timing and the clock targets, idle power and the views.

Open, with each miss in [signoff/pending](signoff/pending): the tile's sign-off (tile-signoff-9 on tile-route-14 without an ECO: setup -168.0 ps, slew on 634 pins, hold in both modes before the ECO's hold steps, one short, and 15 registers without a clock behind cloned gates, which the clock stage now repairs); an ECO whose routing converges in the band's middle (tile-route-14's first round stopped at 7,586 markers after rerouting 1,836 nets), and a routing stage whose second repair leaves detailed routing as tractable as a single repair (tile-route-15 and 15b); 15 to 18 ps of the bank clocks' schedule; flat timing across the boundary and in `shift`; idle power (22.3% in the partition, 23.73% at the tile with its partitions, after three attempts); the earliest output arrivals of the block views; and release 1.0.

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
