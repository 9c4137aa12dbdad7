Tile with an incremental route after the repairs (tile-route-11, stopped in detailed routing)
============================================================================================

Rebuild r12: a clean build folder, the tile by ``make THREADS=8 DRT_THREADS=14 build/tile/5_3_eco.odb`` from branch ``closure12`` on the partition of port-route-11 (test-mode gates on the link).
Against tile-route-10 the inputs changed at placement (each partition and macro with tied pins gets its own tie-low cell, 14 cells, where one cell had driven 46 partition pins across the tile at 21.9 ns) and at the routing stage, from the diagnosis below.
An earlier start of the same placement change (rebuild r11) ended with the last session at global routing and decided nothing.

Diagnosis of tile-route-10's slew misses
----------------------------------------

tile-signoff-6 found 820 pins over the 320 ps limit at SS after detailed routing, although the routing stage's repair had reported none left.
A probe on tile-route-10's databases (its global route's parasitics against its routed extraction, SS) gave the cause.

- Of the 752 pins that were not on the tie-low nets, 565 were already over the limit on the final global route's parasitics and 738 over 256 ps. Detailed routing follows the guides (routed over guide length: median 1.00) and adds a median 9% of slew.
- The repair ran on the first full global route. The stage then routed in full a second time, with about the same total wire (823,485 and 825,789 µm), but the negotiation detoured other nets: the failing nets' capacitance rose by a median 1.71 times (p90 2.82), typically a 40 to 110 µm box routed over 190 to 270 µm, with M7 climbs and M6 legs over the partitions. 645 of the 752 pins had been under the limit in the repair's view.
- 30 pins are on the scan inputs' nets, which the func SDC holds by case analysis, and ``repair_design`` skips a net with a constant driver.
- About 77 are on short-box nets whose long route ``repair_design`` does not see, because it plans its buffers on Steiner trees.
- The ECO did not help: its 30% margin put 561 buffers into the band and its routing stalled (tile-route-10).

The stages
----------

::

   3_place: worst setup -31.0 ps (ss), worst hold -13.8 ps (ff)
   place: 14 tie-low cells, one per partition or macro with tied pins
   skew: common register arrival 407.5 ps at SS and 277.0 ps at FF
   skew: pads 12 HB4xp67_ASAP7_75t_SL, 200 BUFx4_ASAP7_75t_SL, 40 BUFx2_ASAP7_75t_R
   4_cts: worst setup 15.2 ps (ss), worst hold 7.0 ps (ff)             226 hold buffers
   clock routing: 980 clock nets, 13,286 um

On its global route the skew stage put the top's registers at 383.7 to 444.3 ps (skew 60.6 ps), the bank clocks 20.2 ps from their -80 ps offset at worst, and ``tx_clk`` at the partition pins at 83.2 to 192.5 ps, all within 5 ps of tile-route-10.

The routing stage repaired on the first full route, as before, and then routed only the changed nets again (``global_route -start_incremental`` before the repairs), with the scan inputs' case analysis lifted for ``repair_design`` and a second slew round on the final route::

   5_1_grt_before_repair: worst setup -518.7 ps (ss), worst hold -4.3 ps (ff)
   [INFO RSZ-0034] Found 793 slew violations.
   [INFO RSZ-0038] Inserted 637 buffers in 787 nets.
   [INFO RSZ-0032] Inserted 92 hold buffers.
   global route: 0 congested cells (at most 50 left to detailed routing)
   5_1_grt: 104 pins over the slew limit on the final global route
   [INFO RSZ-0034] Found 179 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 179 nets.
   5_1_grt: 104 pins over the slew limit after the second round
   5_1_grt: worst setup -3.4 ps (ss), worst hold 9.8 ps (ff)

So the incremental route did what it was meant to: 104 pins over the limit on the final route (tile-route-10: about 750) and setup -3.4 ps (tile-route-10: -75.7 ps).
The second round found the remaining nets but inserted one buffer, for the Steiner-tree reason above.

Detailed routing did not converge on it:

.. list-table::
   :header-rows: 1

   * - Pass
     - tile-route-10 (full route after the repairs)
     - tile-route-11 (incremental route after the repairs)
   * - 1
     - 28,631
     - 46,655
   * - 2
     - 5,612
     - 16,968
   * - 3
     - 3,862
     - 14,122
   * - 4
     - 1,218
     - 11,302
   * - 5
     - 660
     - 10,498
   * - 6
     - 418
     - 9,741

After six passes 2,328 of the markers were M6 shorts and 1,083 M6 end-of-line keep-outs, with 234,331 µm of M6 in 652,944 µm of wire (tile-route-10: 744,321 µm in all).
The first full route, which the incremental one keeps for every untouched net, packs the band's M6 more than its global-routing capacity shows; the second full route had spread that demand over the partitions' M6 and M7 at the cost of the detours.
The run was stopped in its seventh pass, about 60 minutes in, and its logs and routing-stage database kept outside the repository.

Fix for the next run (tile-route-12)
------------------------------------

- The route after the repairs is full again (``flow/grt.tcl``), keeping the scan inputs' repair and the slew count on the final route.
- The ECO gives each net still over the limit on its routed wires a buffer beside a weak driver, or halfway to the failing pins behind a strong one (``flow/tile/eco.tcl``). On tile-route-11's routing-stage database a dry run of that step inserted 74 buffers on the 74 nets of the 104 pins.
- The ECO's own ``repair_design`` keeps 10% of slew in hand, not 30%.

tile-route-12 started from tile-route-11's clock routing stage: its routing-stage database was removed, so that ``make`` rebuilt from there (``flow/grt.tcl`` keeps its earlier file date, since the partition's path through it did not change). Its routing stage read 651 pins over the slew limit on the final global route, setup -132.3 ps and hold +8.1 ps, and detailed routing went 29,543, 5,535, 4,014, 1,247, 741, 358 and on to 3 markers after 20 passes (43 minutes on 14 threads, 740,326 µm; tile-route-10: 1 after 20), the three at x 240 to 244 µm in the band's middle (an M4 spacing and shorts on M6 and M2), which the ECO reroutes. Its shift-mode ECO step then stopped at its buffer cap (RSZ-0060) on the link outputs, with -120.6 ps of hold on ``p4_tx_clk_out``: the partition holds them low in test mode, but its timing views are written in the ``func`` mode and keep the arcs from ``tx_clk``, so the tile still times them in ``shift``.
The step's repair-only false path on those outputs is back, and the step, run again, inserted 62 hold buffers (hold -65.7 to +10.0 ps at FF in shift); the tile's ``shift`` constraints still have to disable those view arcs before sign-off can see the design change.
The ECO had not finished when this record was written and nothing else from it is landed.

Diagnosis of ``tx_clk``
-----------------------

A probe on tile-route-10's routed database took the trunk to ``u_port3/tx_clk`` (232.4 ps at SS, nominal) apart:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell delay
     - Wire delay
     - Wire
   * - pin to trunk buffer 0
     - --
     - 5.5 ps
     - 5.0 µm
   * - trunk buffer 0 (BUFx12f), segment 0
     - 22.7 ps
     - 39.5 ps
     - 148.9 µm on M6, 11.5 fF ground, 17.5 fF coupling
   * - trunk buffer 1, segment 1
     - 39.3 ps
     - 50.0 ps
     - 151.8 µm on M6, 10.0 fF ground, 29.3 fF coupling
   * - trunk buffer 2, segment 2
     - 39.1 ps
     - 7.9 ps
     - 48.0 µm on M6, 3.3 fF ground, 7.2 fF coupling
   * - tap buffer (BUFx12f), tap net
     - 24.0 ps
     - 4.4 ps
     - 42.9 µm on M5

Extracted with the clock nets alone (before signal routing) the same wires give 158.5 ps: the 74 ps come from signal wires that routing put on the M6 tracks next to the trunk (coupling 2.1 to 17.5 fF on segment 0 and 0.7 to 29.3 fF on segment 1), and the slow input slews they cause at trunk buffers 1 and 2.
The trunk runs about 2.2 µm from the core trunk, which is not what couples to it.
What-ifs on the routed extraction: coupling scaled to 0.53 to 0.63 (one free M6 track each side, from the kit's extraction rules) takes the trunk to 192 to 200 ps; BUFx8 taps, which the setup names but the trunk's taps do not use, save 2 ps; a pitch of 100 or 75 µm saves nothing (+0.4 and +7.7 ps on the measured per-µm R and C); BUFx16f or BUFx24 trunk buffers are 6 and 22 ps slower.
The next attempt on ``tx_clk`` is therefore a spacing-only rule on the three trunk segment nets in the skew and clock routing stages, with BUFx8 taps, not tried yet.
