Tile rebuilt by make with tile-signoff-4's causes fixed (tile-route-10, tile-signoff-6)
=====================================================================================

Rebuild r10: a clean build folder, both levels by ``make -j2 THREADS=8 DRT_THREADS=14 tile-final final-pictures tile-clock-compare`` from branch ``rebuild10`` (``7e1c369`` for every stage up to detailed routing; the ECO stages from the later commits named below), on the partition of port-route-10.
Against tile-route-8, the inputs changed at the causes that tile-signoff-4 and tile-signoff-5 showed:

- the partition views limit every input pin's slew to the kit's 320 ps, so that the configuration buses into the partitions are buffered (``flow/view_limits.tcl``);
- the tile's M7 straps at 5.4 µm in place of 10.8 µm (IR drop 2.357% at regfiles that no VDD strap on M7 crossed);
- ``repair_design`` after global routing with 20% of slew and 10% of capacitance in hand, in the ECO with 30% and 20%;
- tile-route-8's final clock comparison (signal nets routed round the held clock nets) adopted as ``constraints/clock_corrections.tsv``;
- a shift-mode hold step ahead of the functional ECO (``flow/tile/eco_shift.tcl``).

The stages
----------

::

   3_place: worst setup -28.3 ps (ss), worst hold -14.7 ps (ff)       (tile-route-8: the configuration buses at -478 ps on the global route)
   skew: corrections from extraction for 123 taps (constraints/clock_corrections.tsv)
   skew: common register arrival 404.7 ps at SS and 275.5 ps at FF
   skew: pads 13 HB4xp67_ASAP7_75t_SL, 225 BUFx4_ASAP7_75t_SL, 21 BUFx2_ASAP7_75t_R
   4_cts: worst setup 19.1 ps (ss), worst hold 7.4 ps (ff)             247 hold buffers
   clock routing: 1 marker after 3 passes, 13,449 um (M7 1,641 um)
   5_1_grt_before_repair: worst setup -268.2 ps (ss)                   u_bank7.read_depth into eg_data, u_config.grant_port into op_addr
   [INFO RSZ-0034] Found 761 slew violations.                          (with the 20% margin)
   [INFO RSZ-0038] Inserted 550 buffers in 757 nets.
   5_1_grt: worst setup -75.7 ps (ss), worst hold 9.8 ps (ff)          100 hold buffers, 0 held clock nets released
   detailed routing: 28,631 markers after the first pass, 1 after 20 passes (68 min on 14 threads), 744,321 um

The one marker (a V4 cut spacing on ``net8003`` at x 242.84, y 118.31 µm) stands where tile-route-8's two stood, between the macro rows under ``u_bank1.u_ram3``, beside the clock trunk at y = 119.04 µm.

The final stage on the detailed route
-------------------------------------

While ``make`` ran the ECO again (see below), the final stage ran on the detailed route by make's command line (``FINAL_INPUT=5_2_route``), with its GDS, picture (``runs/images/tile_route10_route_final.png``) and clock comparison, and sign-off on it without ``--record`` (tile-signoff-6)::

   6_final: worst setup -91.9 ps (ss), worst hold 7.4 ps (ff)
   SIGNOFF FAIL tile (not signed off): 23 passed; failed: routing, ir, drc, clocks, record; open: slack, electrical

``ir`` and ``clocks`` fail only because their pending rows had nothing left under them (the rows were removed for the next run):

.. list-table::
   :header-rows: 1

   * - Check
     - tile-signoff-5 (tile-route-8 after its ECO)
     - tile-signoff-6 (tile-route-10, detailed route)
   * - ir
     - VDD 2.357%, VSS 1.494%
     - VDD 1.034% (7.24 mV at u_bank3.u_ram3), VSS 1.024%: within 1.5%
   * - clocks
     - one pin 64.8 ps at TT
     - every clock pin within 60 ps at TT; port-register skew passes
   * - routing, drc, lvs
     - clean
     - 1 V4 cut-spacing marker (routing and drc), LVS clean
   * - setup, ``func``, SS
     - -9.8 ps on 32 endpoints
     - -91.9 ps on 28 endpoints (``u_config.grant_port`` into ``op_data``; ``u_bank7.read_depth`` into ``eg_data``), no ECO
   * - hold, ``func``
     - met
     - met at every corner
   * - hold, ``shift``
     - met
     - -23.0 ps at SS on 3 endpoints (``scan_in[35]`` into ``u_free_list.read_word[7]``), no ECO
   * - output hold, ``shift``
     - -160.9 ps on 277 outputs
     - -161.5 ps on 277 outputs (the transmit link)
   * - electrical
     - 373 slew pins at SS
     - 820 slew pins at SS, 46 of them partition pins held low by the tile's one TIELO cell (21.9 ns), 1 capacitance pin
   * - power
     - 340.45 mW
     - 340.94 mW

Clock targets (``tests/flat_checks.sh clocks`` on tile-signoff-6 with port-signoff-13), in ps:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - SS
     - FF
   * - core insertion, latest sink
     - 600
     - 468.7 (501.6 in tile-route-8)
     - 300.7
   * - unscheduled core skew
     - 100
     - 65.8 (118.4)
     - 36.9
   * - top registers
     -
     - 431.8 to 468.7, mean 452.6
     - 
   * - partitions' registers
     -
     - 402.9 to 457.7
     -
   * - ``tx_clk`` insertion
     - 350
     - 378.5 (377.5)
     - 276.8
   * - bank clocks against -80 ps (SS), -45 ps (FF)
     - 15
     - -96.9 to -68.4
     - -59.0 to -34.5
   * - queue manager's regfiles, free list's SRAMs
     - 15
     - -82.2 to -68.2, -81.5 to -80.2
     - within
   * - verdict
     -
     - 3 targets missed: ``tx_clk``, and bank clock lines 10 and 12 by 1.8 and 1.9 ps
     - PASS

The clock comparison on this final stage: 48 of 131 groups over 10 ps at SS (51 in tile-route-8 after its ECO), the core groups within -14.0 to +21.1 ps (+25.4 before), ``tx_clk`` +39.9 ps.
With the corrections from signal-routed extraction the core skew came within its limit at both corners; ``tx_clk`` is the trunk's own delay, which no correction changes.

The ECO stage
-------------

The shift-mode hold step found 36 endpoints at -96.6 ps at FF and met them with 40 buffers (the transmit link's outputs left out, as in ``flow/tile/eco_shift.tcl``).
The functional ECO found 904 pins over the slew limit with its 30% margin (821 over the limit itself, 46 of them the tied partition pins), inserted 561 buffers in 886 nets, resized 153 cells, found no hold miss, and routed 1,500 nets again after a full global route.
Its first attempt stopped in detailed routing with DRT-1231 (``u_config.up_table[9]``'s SE pin has no access point), because the retry loop looked for the pin in the error's message, which holds the code alone; the loop now reads the router's log, and the second attempt took the pin's net (``net11282``) and went on.
Its routing then stalled: 22,383, 1,231, 23,473, 2,342, 1,786, 1,155, 1,118, 1,117, 1,116, 1,116, 1,112 markers (cut spacing on V6 and V5, shorts and end-of-line keep-outs on M2 to M6), where tile-route-8's ECO had routed 744 nets to none in 12 passes.
Passes 11 to 20 ended at 1,108 markers (335 end-of-line keep-outs, 314 cut spacing, 247 shorts, 128 metal spacing), 88% of them in the SRAM band's middle (x 140 to 280 µm, y 100 to 140 µm), where the macro rows leave a 9 µm channel and the crossbar crosses: the ECO's 561 slew buffers went largely there, on nets that detailed routing had taken round the SRAM columns.
The ECO's slew margin (30%) is what added them; slew has to be repaired before detailed routing there, or the ECO must place its buffers outside the band's channels.
The ECO database is not signed off.

On the ECO database ``make``'s final stage reads setup -181.6 ps at SS and 716 lines of slew misses in its electrical report: worse than the detailed route it started from.

Flat timing on the detailed route (``tests/flat_checks.sh timing`` with tile-signoff-6 and port-signoff-13)::

   flat: func ss setup -91.9 ps tns -1122.7 ps hold -3.1 ps hold tns -14.4 ps
   flat: across the partition boundary: setup -89.1 ps, hold -3.1 ps
   flat: func ff setup 199.5 ps tns 0.0 ps hold 5.0 ps hold tns 0.0 ps
   flat: shift ss setup 889.6 ps tns 0.0 ps hold -218.8 ps hold tns -119472.8 ps
   flat: across the partition boundary: setup 889.6 ps, hold -104.1 ps
   flat: shift ff setup 886.7 ps tns 0.0 ps hold -162.8 ps hold tns -93584.8 ps

Across the boundary in ``func`` the configuration response bus no longer binds (-209.6 ps in tile-route-8, now -89.1 ps); inside the partitions ``shift`` hold misses as in tile-route-8 (receive FIFO into core registers with the tile's core latency).

Next, from these figures: the tie-low cell is split one per load at placement (committed after this run, ``flow/tile/place.tcl``); the ECO's slew repair is to stay out of the band's channels; the ``tx_clk`` trunk needs closer repeaters or a shallower partition tree; the transmit link's outputs need holding in ``shift``.

Sign-off's slack and electrical groups alone on the ECO database (``--only slack,electrical``, tile-signoff-7): setup -181.6 ps at SS on 534 endpoints (``u_bank0.read_valid`` into ``eg_data``, nets rerouted round the stalled markers), hold met in both modes at every corner (the shift-mode hold step met ``scan_in[35]``'s -23.0 ps), output hold in shift -163.1 ps on the transmit link (left out of the step by design), slew over the limit on 716 pins at SS and 327 at FF, the tied partition pins still first.
