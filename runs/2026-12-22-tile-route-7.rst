Tile routed in detail on the gated RTL (tile-route-7)
=====================================================

The tile was built by ``make THREADS=8`` from a clean checkout of ``8247685`` on a new machine, on the partition of port-route-8, through detailed routing and extraction.
Its scripts are those of tile-route-6, and every figure up to the global-routing stage came out the same: 63, 312 and 28 pads in the skew stage, 531 hold buffers after the tree, 1,892 in the global-routing stage, and the same slacks.
The stages took 13 minutes from synthesis to placement, 25 to the repaired tree (the skew stage's global route 17 min 27 s), 44 in global routing (routes of 23 min 54 s and 17 min 42 s), 70 in detailed routing on 14 threads and one in extraction.
The ECO stage then stopped at its hold-buffer cap, so the chain ended there.

Detailed routing
----------------

Detailed routing ran its 20 passes and left 13 markers, 12 of them at one place, the pin edge of ``u_bank6.u_ram2`` at x 228 to 229 µm and y 94 to 100 µm (M4 and M6):

::

   [INFO DRT-0199]   Number of violations = 26509.     (first pass)
   [INFO DRT-0199]   Number of violations = 93.        (tenth pass)
   [INFO DRT-0199]   Number of violations = 13.        (20th pass)
   [INFO DRT-0267] cpu time = 05:45:56, elapsed time = 01:10:08, memory = 8582.68 (MB), peak = 11550.61 (MB)
   10 Short, 1 Lef58CutSpacingTable (V6), 1 Lef58EolKeepOut (M4), 1 Metal Spacing (M4)

Against tile-route-3 (35 markers after ten passes, most on M6 at the band's middle SRAM column) the count fell by 22, and the markers that remain lie at one macro's pins rather than along the column.

Timing on the extracted route
-----------------------------

On the flow's extraction the tile misses by far more than on its global route:

::

   5_1_grt: worst setup -366.9 ps (ss), worst hold -372.2 ps (ff)
   5_3_eco_before: worst setup -434.3 ps (ss), worst hold -405.4 ps (ff)
     -434.3 ps     32 endpoints  u_config.op_addr -> u_config.read_value
     -317.0 ps      1 endpoints  u_config.op_write -> u_config.u_response_gate.u_icg
     -294.5 ps     31 endpoints  u_bank0.u_ram0.write_data -> u_bank0.u_ram0.u_macro/wdata_in
     -254.2 ps      7 endpoints  read_ring_cell -> u_bank6.u_ram0.u_macro/raddr_in

The worst paths are clock paths.
The setup path's launch clock reaches ``u_config.op_addr[1]`` at 1,000.0 ps at SS and its capture clock reaches ``u_config.read_value[2]`` at 491.9 ps, and the hold path's capture clock reaches ``read_ring_source[33]`` at 793.9 ps at FF against 294.6 ps at its launch.
Along the late clocks single clock nets take 96 to 176 ps of wire delay at SS, with slews of 300 to 530 ps at their loads:

::

   clock_trunk_core_clk_2/Y ->  clock_tap_gate_2/A                                  297.2 ps slew   95.9 ps
   clkbuf_0_clock_tap_gate_2/Y -> clkbuf_1_0_0_clock_tap_gate_2/A                    358.6 ps      117.8 ps
   clkbuf_1_0_0_clock_tap_gate_2/Y -> clock_pad_u_config.u_request_gate.u_icg_0/A    526.7 ps      175.6 ps

Those nets are routed three to six times the size of their pins' box, most of the excess on M7.
``scripts/clock_route_census.py`` on the detailed route:

::

   clock nets routed: 1157, unrouted: 0
   pin boxes 12074 um, routed 17663 um
   by layer: M2 2658 um, M3 3427 um, M4 1222 um, M5 1362 um, M6 4448 um, M7 4546 um
   net                                                 pins     box  routed  by layer (um)
   clknet_1_0_0_clock_tap_gate_2                         12   110.2   466.9  M3 1 M4 22 M5 65 M6 87 M7 291
   clknet_0_clock_tap_gate_2                              3    69.7   424.1  M4 34 M5 28 M6 48 M7 313
   clknet_1_0__leaf_u_bank6.read_cell_clk                 7   118.5   447.1  M2 14 M3 17 M4 48 M5 42 M6 49 M7 277
   clock_trunk_tx_clk_1                                   6   149.9   456.8  M3 22 M4 43 M5 25 M6 107 M7 260
   clock_tap_macro_0_2_north                              6   122.6   344.0  M6 106 M7 237
   clock_trunk_core_clk_2                                 8    92.8   307.2  M3 1 M4 2 M5 8 M6 96 M7 200

The clock nets are held to M6 and M7 (``clock_min_layer``), and M6 is the only horizontal layer over the macro columns, where the crossbar's buses take it.
A clock net that must run east-west there climbs to M7 and runs north or south until it finds M6 free, and back.
The skew stage had its arrivals from its own global route, whose guides for ``clock_trunk_core_clk_2`` held 123 µm of M6 and 63 µm of M7 (tile-route-6, e1, the same database as this run's); after the routing stage's two full global routes and detailed routing the same net has 96 µm and 200 µm.
The skew schedule therefore rests on routes that the later stages do not keep.

Two probes of the skew stage let the clock nets down to M4 and to M2 (``clock_min_layer``), on this run's tree, and were judged on the stage's global route at SS:

.. list-table::
   :header-rows: 1

   * - At SS, skew stage's global route
     - M6 and M7 (this run)
     - M4 to M7
     - M2 to M7
   * - latest top register
     - 558.5 ps
     - 899.0 ps
     - 789.4 ps
   * - top register skew
     - 89.2 ps
     - 108.0 ps
     - 88.9 ps
   * - worst bank write-clock error
     - 26.5 ps
     - 97.5 ps
     - 109.8 ps
   * - ``tx_clk`` at the farthest partition pin
     - 305.3 ps
     - 329.7 ps
     - 325.8 ps

Both were worse: the lower layers' resistance costs more than the detours save, so the clock nets stay on M6 and M7.
The fix that the figures point to is to keep the clock nets' routes from the skew stage to the end: route them first and hold their wires while the signal nets are routed around them, so that the stage's arrivals are the routed ones.
That was not tried in this run.

The global route's parasitics read back
---------------------------------------

The global-routing stage repairs on its global route's parasitics written out and read back.
Reading them back printed ``STA-1652 ... pin clock_pad_clock_tap_macro_0_0_south_9:2 not found`` past its message limit: 518 nets of the tile have the name of an instance (the skew stage's pads and their nets, the tree's leaf buffers and their nets, the SRAMs' tie cells), so their internal parasitic nodes read as pins of that instance, and the nets lost their parasitics.
The extraction, ECO and final stages already rename such nets; the global-routing stage now does too before it writes the file (a probe on this run's ``5_1_grt.odb``: 1,000 warnings before the rename, none after).
This explains part of the gap between the route's own parasitics and the read-back ones (setup -314.6 against -405.3 ps) that tile-route-6 recorded.

The ``EST-0026 Missing route to pin`` warnings that tile-route-6 counted appear in this run's log during the second full global route's congestion iterations, after the repairs, and reached their message limit of 1,000 there, so whether the route's final parasitics miss any pin could not be read from the log.

Clock arrivals, extracted against the skew stage
------------------------------------------------

The final stage ran on the detailed route without the ECO (``FINAL_INPUT=5_2_route``), and ``make tile-clock-compare`` set the extracted arrivals at each tap and clock gate against the skew stage's global route:

.. list-table::
   :header-rows: 1

   * - Sink group at SS
     - Groups
     - Extracted minus global route
   * - taps of the top's registers
     - 4
     - -21.2 to +168.7 ps
   * - taps of the SRAMs
     - 10
     - -16.6 to +183.7 ps
   * - taps of the partitions' ``core_clk``
     - 8
     - -20.9 to +147.5 ps
   * - gate taps
     - 5
     - -18.3 to +360.3 ps
   * - clock gates
     - 96
     - -18.5 to +443.4 ps
   * - ``tx_clk`` taps
     - 8
     - -3.7 to +159.1 ps

121 of the 131 groups differ by more than 10 ps, by 110.3 ps on average; the late ones hang from the trunk segments and tap trees that cross the centre channel and the macro columns beside it (tap gate 2 at x = 211 µm: +360.3 ps, and the egress data gates below it: +311 to +375 ps), while the taps on the western segment stay within 21 ps.
The compare writes ``build/tile/clock_corrections.tsv``, which the skew stage adds to its arrivals when it runs again; with differences of this size, which come from routes that change between the stages, corrections alone cannot close the schedule.

ECO stage
---------

On the extraction the ECO stage repaired slew (72 buffers), then setup from -434.3 to -142.4 ps (2,766 cells resized, 109 cloned), and stopped in hold repair at its buffer cap:

::

   [INFO RSZ-0046] Found 1704 endpoints with hold violations.
       final |      15 |    4896 |            0 |    +0.5% | -358.246 | -161857.422 | u_bank0.input_data[126]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4896 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Hold misses of 400 ps that come from clock wires cannot be mended by data-path buffers; the cap did its job.

Clock targets on the routed tile
--------------------------------

``tests/flat_checks.sh clocks`` on tile-signoff-2's extraction, with the partition of port-signoff-9, at SS:

::

   clock_targets: insertion core_clk           44253    465.5    613.4   1060.8    600.0
   clock_targets: insertion tx_clk              2296    204.9    429.0    624.3    350.0
   clock_targets: insertion p0_rx_clk           1083    130.5    137.5    146.3    350.0
   clock_targets: unscheduled core_clk skew 574.6 ps over 44179 sinks (486.2 to 1060.8), limit 100.0
   clock_targets: schedule   10 u_bank*.u_ram*.u_macro/wclk                    ss       -80.0     32  -225.9    -9.3
   clock_targets: schedule   14 u_free_list.u_ram*.u_macro/clk                 ss       -80.0      2  -239.5  -238.1
   clock_targets: FAIL tile ss: 8 targets missed, first: core_clk insertion 1060.8 ps over 600.0 ps

Against the skew stage's estimate (558.5 ps core insertion, 89.2 ps skew) the routed tile is 502 ps later at its latest register and its skew is 485 ps wider, which is the clock compare's picture seen from the sinks.

Sign-off on the detailed route
------------------------------

``signoff run signoff/tile.toml`` (8 jobs, 24 minutes) on the final stage's database from the detailed route, run tile-signoff-2:

::

   PASS  placement, size, grid, structure, design, equiv, parasitics, bench, crossings, corners, power (343.75 mW),
         coverage, exceptions, constrained, sdc, macros, gatesim, rtl, mutants, goals
   OPEN  electrical   slew over 0.32 ns on 720 pins at SS, worst clock_trunk_tx_clk_2/A 0.80 ns; 6 pins over capacitance
   OPEN  slack        setup -434.3 ps at SS (1,021 endpoints), hold -405.4 ps at FF (1,608), tx_clk_out output hold in shift -385.6 ps
   OPEN  lvs          5 shorts, at the routing markers
   OPEN  routing      4 of 10 items passed, the 13 markers
   OPEN  clocks       clock-pin slew 511.1 ps at TT on 44 pins (read_ring_cell), port-register skew 151.8 ps at SS
   OPEN  ir           drop/VDD 2.3584 % (at most 1.5), 16.5 mV at u_bank3.u_ram3.u_macro (368.508, 140.4)
   FAIL  drc          rule/V6.S.1-2-3: 1 at (228.02, 99.79), the router's V6 marker
   FAIL  levels       pending/*: nothing fails under the pending row tile:levels: remove the row
   FAIL  record       figures of tile-signoff-1 in runs/signoff.csv
   SIGNOFF FAIL tile (not signed off): 21 passed; failed: drc, levels, record; open: routing, ir, lvs, slack, clocks, electrical

The ``levels`` item now passes at the partition, so its pending row was removed, the DRC marker got a row of its own, and the other rows carry this run's figures.
The run was then repeated with ``--record`` (run tile-signoff-3, 25 minutes), which wrote this layout's figures into ``runs/signoff.csv`` and ended ``SIGNOFF OPEN tile (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical``, every miss on a pending row.
Mutants (the tile's 30 general and 20 control), coverage, the bench on the routed netlist and equivalence pass on the gated RTL.

.. image:: images/tile_route7_final.png
   :width: 480

Next
----

The clock nets must keep the routes that the skew stage times.
The next attempt routes the clock nets first and holds their wires while the signal nets are routed, so that the stage's arrivals are the routed ones, and reads the census and the clock compare on its global route before detailed routing is started.
At FF the same script gives core insertion 840.2 ps, ``tx_clk`` 496.8 ps and skew 531.3 ps, and the bank write clocks -179.4 to +18.0 ps against -45 ps.
Not run here: the flat timing script, the idle power of the tile, and the views from this layout.
