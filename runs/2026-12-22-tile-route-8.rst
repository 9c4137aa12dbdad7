Tile with its clock nets routed first and held (tile-route-8)
=============================================================

The machine was new again, so the tile was built from a clean checkout of ``46616e1`` by ``make THREADS=7 build/tile/4_cts.odb``, on the partition of port-route-9.
From the skew stage on, the stages were run by hand from the working branch, each with the command line that ``make`` gives it, while their scripts changed; the commits below name each change.

The skew stage routed with the signal nets
------------------------------------------

On this build the skew stage's own global route, with every net in it as in tile-route-6 and tile-route-7, came out far from theirs:

::

   skew: common register arrival 777.5 ps at SS and 543.6 ps at FF
   skew: pads 163 HB4xp67_ASAP7_75t_SL, 395 BUFx4_ASAP7_75t_SL, 43 BUFx2_ASAP7_75t_R
   reference (mean of the top's 4019 registers) 805.5, top register skew 156.4 ps (SS)
   u_port3/tx_clk 382.8 ps
   4_2_skew: worst setup -199.2 ps (ss), worst hold -265.8 ps (ff)
   [INFO RSZ-0046] Found 3728 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9282 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Gate tap 2's subtree (the ingress data gates at the centre channel) came out latest with no pads, and the stage padded every other tap up to it: tap gate 1 got 13 pads (6 HB4 and 7 BUFx4, about 300 ps at SS).
On placement estimates the same database clocks ``u_bank0.input_data`` behind gate tap 2 at 308 ps at FF and ``enq_queue`` behind gate tap 1's pads at 599 ps, so the repair after the tree met 3,728 hold misses of up to -265.8 ps and stopped at its buffer cap.
The stage's arrivals rest on a global route in which the clock nets compete with the crossbar for the centre channel's M6, and that route differs from build to build: tile-route-6 and tile-route-7 had the common arrival at 558.5 ps from the same scripts.

The clock nets routed alone
---------------------------

The skew stage now marks the signal nets special for the stage alone, which the global router skips, so that only the clock nets are routed; the route took one second (728 nets) against 21 minutes with every net.
On the same tree:

.. list-table::
   :header-rows: 1

   * - At SS, skew stage's global route
     - with the signal nets
     - clock nets alone (first pass)
     - alone, with corrections (second pass)
   * - common register arrival
     - 777.5 ps
     - 392.3 ps
     - 368.9 ps (corrected)
   * - top registers, mean and latest
     - 805.5, 866.3 ps
     - 405.2, 434.6 ps
     - 411.9, 442.9 ps
   * - top register skew (with the partitions' register means)
     - 156.4 ps
     - 50.8 ps
     - 58.7 ps
   * - worst schedule error
     - 51.7 ps
     - 16.0 ps
     - 21.4 ps (before the corrections)
   * - ``tx_clk`` at the farthest partition pin
     - 382.8 ps
     - 191.7 ps
     - 191.7 ps
   * - pads (HB4, BUFx4, BUFx2)
     - 163, 395, 43
     - 7, 220, 23
     - 15, 143, 11
   * - repair after the tree
     - 9,282 hold buffers, stopped (RSZ-0060)
     - 251 hold buffers; setup +18.8 ps, hold +8.0 ps
     - 273 hold buffers; setup +20.2 ps, hold +9.0 ps

The clock routing stage
-----------------------

A new stage (``flow/tile/clock_route.tcl``, ``make tile-clock-route``) routes the clock nets in detail on the skew stage's guides before any signal net has a wire, writes ``4_3_clock.odb`` and extracts them.
26 clock nets have their pins in one global-routing cell (the clock ports and their first buffers, the partitions' ``rx_clk`` and ``tx_clk_out`` nets beside their ports) and no guides; they are routed with the signal nets.
The 978 others took three passes on 14 threads, about 1.5 minutes each:

::

   [INFO DRT-0199]   Number of violations = 1236.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 3.

``scripts/clock_route_census.py`` on ``4_3_clock.odb``, against tile-route-7's detailed route:

::

   tile-route-7: pin boxes 12074 um, routed 17663 um
                 by layer: M2 2658 um, M3 3427 um, M4 1222 um, M5 1362 um, M6 4448 um, M7 4546 um
   tile-route-8: pin boxes 11330 um, routed 13276 um
                 by layer: M2 3157 um, M3 3050 um, M4 372 um, M5 719 um, M6 4309 um, M7 1670 um
   clknet_1_0_0_clock_tap_gate_2: 466.9 um routed for a 110.2 um box (tile-route-7), 162.4 um for 109.9 um here

The clock comparison on the stage's extraction (``flow/tile/clock_compare.tcl`` with ``COMPARE_REPORT``) put every group earlier than the skew stage's global route, by 12.0 to 45.4 ps at SS and 6 to 27 ps at FF in the first pass; the global route's parasitics are the more pessimistic of the two.
Those differences were committed as ``constraints/clock_corrections.tsv``, the skew stage was run again with them (second pass), and the second pass's clock routing gave these extracted arrivals at SS, before any signal net was routed:

.. list-table::
   :header-rows: 1

   * - Sink group (extracted, SS)
     - Groups
     - Mean arrival
   * - taps of the top's registers
     - 4
     - 371.1 to 375.4 ps
   * - gate taps
     - 5
     - 365.3 to 386.0 ps
   * - clock gates
     - 96
     - 358.9 to 400.9 ps
   * - partitions' registers (pin plus 170.9 ps inside)
     - 8
     - 366.3 to 377.3 ps
   * - SRAM taps (scheduled 80 ps early)
     - 10
     - 296.6 to 312.1 ps
   * - ``tx_clk`` at the partition pins
     - 8
     - 69.3 to 159.9 ps

The global-routing stage with the clock nets held
-------------------------------------------------

The stage now reads ``4_3_clock.odb`` (``GRT_INPUT``).
The global router leaves out the 897 clock nets that have wires and counts their wires as used capacity (M2 resources 816,815 against 826,486 with no wires), and it keeps their guides, since it rewrites guides only for the nets it routes.
Its parasitics are the global route's for the signal nets, written out and joined with the clock routing stage's extraction for the held nets (``flow/lib/merge_spef.py``), then read back for each corner:

::

   merge_spef: 34996 nets from build/tile/5_1_grt_first_ss.spef, 897 from build/tile/4_3_clock.spef (0 replaced, 897 added)

Three attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells on the held nets during the repairs
     - Outcome
   * - first
     - as before
     - the repairs' 156 buffers, 11 setup buffers, 31 hold buffers and 195 resized cells had the detailed placer shift registers, and 793 of the 897 held nets lost their wires' connection and went back to the signal nets' route; stopped
   * - second
     - ``dont_touch`` and ``FIRM``
     - ``repair_design`` stopped where a buffer goes in front of a register's data pin: ``[WARNING ODB-1211] InsertBufferBeforeLoads: Load pin ... is dont_touch`` and ``[ERROR RSZ-3006]``
   * - third
     - ``FIRM`` (4,916 cells), not moved by the placer
     - ``held clock nets: 0 released for routing again after the repairs``

The third attempt's figures, on the joined parasitics:

::

   [INFO GRT-0303] Global routing runtime = 00:18:10      (first route, no congested cell)
   5_1_grt_before_repair: worst setup -478.0 ps (ss), worst hold -2.7 ps (ff)
   [INFO RSZ-0034] Found 454 slew violations.   [INFO RSZ-0038] Inserted 156 buffers in 293 nets.
   [INFO RSZ-0094] Found 75 endpoints with setup violations.
   [INFO RSZ-0046] Found 28 endpoints with hold violations.   [INFO RSZ-0032] Inserted 31 hold buffers.
   5_1_grt: worst setup -575.9 ps (ss), worst hold 10.2 ps (ff)

Hold repair at this stage placed 31 buffers, against 1,892 in tile-route-7, and hold is met on the global route.
Setup misses on the configuration buses into the partitions: ``cfg_wr_data[25]`` leaves ``place8669`` (BUFx10) for all eight partitions' pins with 188.5 fF, and reaches ``u_port2`` after 1,078.9 ps of wire with a slew of 3.24 ns (-575.9 ps); the same nets missed by 297.6 to 314.6 ps in tile-route-6, and the route after the repairs made them slower, since the repairs ran on the first route's parasitics.
The ECO stage, on extracted parasitics, is where they are to be buffered.

Detailed routing with the clock wires held
------------------------------------------

Detailed routing on 14 threads, with the clock nets' wires in place, ran its 20 passes in 68 minutes and left two markers, both beside supply nets at x = 242.4 to 242.7 µm, y = 116 to 119 µm (M3 spacing of ``_15533_`` to VDD, M4 short of ``net7306`` to VSS):

::

   27540, 5107, 3837, 963, 440, 226, 175, 120, 92, 78, 48, 48, 15, 12, 12, 12, ..., 2
   [INFO DRT-0267] cpu time = 05:04:34, elapsed time = 01:08:04, memory = 8236.32 (MB), peak = 10887.38 (MB)

The clock nets kept their routes (census on ``5_2_route.odb``): 13,378 µm routed for 11,374 µm of boxes, M7 1,679 µm, against 13,276 µm after the clock routing stage; the 26 nets routed with the signal nets add the difference.

The final stage on the detailed route
-------------------------------------

The final stage was run on the detailed route (``FINAL_INPUT=5_2_route``) beside the ECO stage, so that the clock arrivals could be read before the ECO's routing ends:

::

   6_final: worst setup -370.5 ps (ss), worst hold -1.4 ps (ff)
     -370.5 ps      5 endpoints  cfg_wr_data -> u_port2/cfg_wr_data
     -109.7 ps      1 endpoints  u_config.op_write -> u_config.u_response_gate.u_icg
     -105.6 ps      1 endpoints  read_ring_cell -> u_bank6.u_ram2.u_macro

Against tile-route-7's extraction (setup -434.3 ps, hold -405.4 ps) hold is all but met; the setup misses are the configuration buses into the partitions, the first three cycles' logic of the configuration unit, and one read-ring path.

``make tile-clock-compare`` (the extracted arrivals against the skew stage's global route):

.. list-table::
   :header-rows: 1

   * - At SS, extracted against the skew stage
     - tile-route-7
     - tile-route-8
   * - groups over 10 ps
     - 121 of 131
     - 49 of 131 (37 at FF)
   * - mean difference
     - +110.3 ps
     - +8.3 ps (+6.9 ps at FF)
   * - worst difference, core groups
     - +443.4 ps (a clock gate)
     - +26.3 ps (an SRAM tap); clock gates +24.3, partitions +13.2, register taps -14.4
   * - worst difference, ``tx_clk`` pins
     - +159.1 ps
     - +40.1 ps

The extracted mean arrivals at SS: register taps 380.7 to 413.0 ps, gate taps 385.6 to 442.8 ps, clock gates 381.6 to 462.6 ps, partition pins 211.4 to 234.2 ps (about 382 to 405 ps at their registers), SRAM taps 313.4 to 370.9 ps, ``tx_clk`` at the partition pins 86.7 to 231.0 ps.
The signal nets' coupling moved the clock nets by about 40 ps against their extraction alone, which the skew stage's corrections from the clock routing stage did not hold.
The differences are written as the next corrections (``runs/2026-12-22-tile-route-8.clock_corrections.tsv``, not yet adopted).

ECO stage
---------

The ECO stage ran on the extraction of the detailed route:

::

   5_3_eco_before: worst setup -370.5 ps (ss), worst hold -1.4 ps (ff)
   [INFO RSZ-0034] Found 319 slew violations.   [INFO RSZ-0038] Inserted 61 buffers in 278 nets.
   [INFO RSZ-0094] Found 537 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver cfg_wr_data\[19\]$_SDFFE_PN0P_/QN
       final |       0 |      97 |        2 |      0 |     8 |    +0.0% | -342.284 |   -30437.1 |    -2159.3 |     19 | u_port2/cfg_wr_data[25]
   [INFO RSZ-0046] Found 171 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 180 hold buffers.       (+10.0 ps after)
   eco: 243 cells added, 744 nets to reroute (2 at routing markers)

Hold repair took 180 buffers where tile-route-7's stopped at its cap of 4,896.
Setup repair left the configuration buses at -342.3 ps: the resizer could not rebuffer their drivers (``RSZ-0075``), each a register whose one net reaches all eight partitions.
The stage's routing of the 744 nets was still running when this record was written.

.. image:: images/tile_route8_final.png
   :width: 480

Sign-off on the detailed route (tile-signoff-4)
-----------------------------------------------

``signoff run signoff/tile.toml -j 8 --record`` on the final stage from the detailed route, with the partition of port-route-9 (about 45 minutes beside the ECO stage):

::

   OPEN  electrical   slew over 0.32 ns on 573 pins at SS (worst _51576_/A 0.788 ns), 2 pins over capacitance (place8740/Y 97.17 fF)
   OPEN  slack        setup/func/SS -0.37049 ns, cfg_wr_data[25] to u_port2/cfg_wr_data[25]; 327 of 12666 endpoints
                      hold/func/SS -0.012175 ns, u_port6/in_data[7] to u_bank0.input_data[391]; hold/func/FF -0.001359 ns
                      output_hold/shift/SS -0.16047 ns, tx_clk to p4_tx_clk_out; 277 of 580 endpoints
   OPEN  lvs          1 short: VSS to net7306 on M4 at 242.460 118.806 um
   OPEN  routing      the 2 markers
   OPEN  clocks       slew/func/TT 63.964 ps (at most 60), read_ring_cell[60]; 1 of 4019 pins over
   OPEN  ir           drop/VDD 2.3566 % (at most 1.5), 16.5 mV at u_bank3.u_ram3.u_macro (368.508, 140.4)
   OPEN  drc          rule/M4.AUX.3: 2 at (242.41, 118.80), (242.51, 118.80), at the routing short
   FAIL  levels       port_partition: port-signoff-11 says FAIL
   SIGNOFF FAIL tile (not signed off): 21 passed; failed: levels; open: routing, ir, drc, lvs, slack, clocks, electrical

Against tile-signoff-2 (tile-route-7): hold at FF from -405.4 ps on 1,608 endpoints to -1.4 ps on one, the clock-pin slew from 511.1 ps on 44 pins to 64.0 ps on one, the port-register skew now within its limit, slew over the limit on 573 pins at SS against 720, LVS shorts from 5 to 1.
``levels`` fails because the partition's own run (port-signoff-11) fails on slew; its pending row is ``port:electrical``, and ``tile:levels`` is added for it.
``--record`` wrote the tile's figures into ``runs/signoff.csv``.
The clock targets script (``tests/flat_checks.sh clocks``) was not run on this sign-off before the branch landed.

The ECO stage's routing ended after the sign-off run above had started: its passes on the 744 rerouted nets went from 9,488 markers to none in 12 (27 minutes) (``5_3_eco.odb``, written at 02:11).
The ECO stage therefore completes on this route; its final stage and sign-off were not run before the branch landed, so no figure of the ECO's database is recorded here beyond its repair (setup -342.3 ps on the configuration buses, hold +10.0 ps, on the pre-routing parasitics).
