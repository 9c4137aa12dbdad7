Runs
====

Every run that decided something has a record beside this table.
Figures are from the flow's own reports (``build/<level>/<stage>.log``), at SS for setup and FF for hold, with 5% OCV and 10% on the SRAMs, unless the row names a sign-off run.
The flow's sessions load both corners and leave the forwarded-clock checks to sign-off; a session that reads a SPEF reads it for each loaded corner (before port-eco-2, the partition's ECO read it once, which left FF on estimates), and the partition's ECO loads one corner a session.
SRAM timing rests on the typical-only macro views, so the tile's figures are estimates.
The sign-off runs' own figures are kept in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - port-place-1
     - partition, first RTL, ``RX_FIFO_DEPTH`` 16
     - placement
     - -195.6 ps
     - not recorded
     - -2.0 ps
     - not run
     - not run
     - 3,571 um2 synthesized, 23,750 cells
     - :doc:`2026-12-20-port-place-1`
   * - port-place-2
     - partition, timing fixes, depth 16
     - placement
     - +29.6 ps
     - 0
     - -2.0 ps
     - not run
     - not run
     - 23,630 cells synthesized
     - :doc:`2026-12-20-port-place-1`
   * - tile-place-1
     - tile, 12 um channels
     - placement
     - +50.2 ps
     - 0
     - -18.6 ps
     - not run
     - not run
     - 395.3 x 249.5 um, 49.7% utilization
     - :doc:`2026-12-20-tile-place-1`
   * - port-place-3
     - partition, depth 14
     - placement
     - +15.9 ps
     - 0
     - -2.0 ps
     - not run
     - not run
     - 88.6 x 81.5 um, 58.6%, 23,159 placed cells
     - :doc:`2026-12-20-tile-place-1`
   * - tile-place-2
     - tile, 2.16 um channels
     - placement
     - +35.9 ps
     - 0
     - -18.7 ps
     - not run
     - not run
     - 365.0 x 247.9 um, 53.6%, 32,917 placed cells and 46 macros
     - :doc:`2026-12-20-tile-place-1`
   * - port-place-4
     - partition, one synchronizer per reset input
     - placement
     - +29.8 ps
     - 0
     - -1.9 ps
     - not run
     - not run
     - 88.1 x 81.3 um, 58.7%, 22,841 placed cells
     - :doc:`2026-12-20-tile-place-1`
   * - tile-place-3
     - tile on port-place-4's views
     - placement
     - +45.9 ps
     - 0
     - -18.6 ps
     - not run
     - not run
     - 363.3 x 247.3 um, 53.8%, 32,909 placed cells and 46 macros
     - :doc:`2026-12-20-tile-place-1`
   * - port-route-1
     - partition at RTL freeze, chains stitched
     - detailed route and extraction
     - +8.3 ps
     - 0
     - -15.2 ps
     - 0
     - 0
     - 4,433 um2 of cells, 88.13 x 81.54 um
     - :doc:`2026-12-20-port-route-1`
   * - port-signoff-1
     - sign-off of port-route-1, both modes, SS, TT and FF
     - sign-off
     - -5.1 ps
     - -17.7 ps
     - -208.4 ps (shift removal), -123.5 ps (forwarded-clock output hold), -16.9 ps (func hold at FF)
     - not judged
     - 0 (drc passes)
     - 4,433.1 um2 of cells, 7.77 mW
     - :doc:`2026-12-20-port-route-1`
   * - tile-clock-trials
     - placed tile, scratch copy, partition placement views
     - clock tree
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - schedule within -6.4 to +8.4 ps
     - :doc:`2026-12-20-tile-clock-trials`
   * - port-signoff-2
     - sign-off of port-route-1 with the crossings listed and the shift SDC corrected, recorded in ``runs/signoff.csv``
     - sign-off
     - -5.1 ps
     - -17.7 ps
     - -123.5 ps (forwarded-clock output hold at SS), -16.9 ps (func hold at FF), -20.8 ps (shift removal)
     - not judged
     - 0 (drc passes)
     - 4,433.1 um2 of cells, 7.77 mW
     - :doc:`2026-12-20-port-route-1`
   * - tile-route-1
     - tile at RTL freeze, clock trees and skew schedule
     - repair after the clock tree; global routing stopped with overflow
     - -366.9 ps
     - not recorded
     - +7.6 ps
     - not converged
     - not run
     - 363.31 x 247.86 um, 53.6%, 4,463 hold buffers (6.93%)
     - :doc:`2026-12-20-tile-route-1`
   * - port-clock-1
     - partition at 91.6 x 77.8 um, new clock trees, pins moved on the placed database
     - global routing
     - +11.7 ps
     - 0
     - -3.8 ps
     - 0
     - not run
     - 26,515 cells, 3,148 hold buffers (5.17%)
     - :doc:`2026-12-20-port-clock-1`
   * - tile-grt-probe
     - tile placed at 377.14 x 238.14 um, global routing before the clock stage
     - global routing, congestion allowed
     - +32.7 ps (placement)
     - not recorded
     - -15.6 ps (placement)
     - 13,250 (first probe) to 0 (probe 5)
     - not run
     - 377.14 x 238.14 um, 1.584:1, 53.0%
     - :doc:`2026-12-20-tile-grt-probe`
   * - port-idle-1
     - partition of port-route-1, power over the workload and idle windows at TT
     - sign-off power check
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - idle 3.807 mW, full load 7.774 mW, 49.0% against 15%
     - :doc:`2026-12-20-port-idle-1`
   * - tile-trunk-1
     - tile of tile-route-1, clock trunks along the band and a skew schedule at SS and FF
     - repair after the clock tree
     - -224.2 ps
     - -1,052.7 ps
     - +5.1 ps
     - not run
     - not run
     - 363.31 x 247.86 um, 4,884 hold buffers (7.60%), 239 clock pads
     - :doc:`2026-12-20-tile-trunk-1`
   * - port-route-2, port-signoff-3
     - partition at 91.58 x 77.76 um with the clock trees of port-clock-1, to GDS and sign-off
     - sign-off in both modes
     - -1.4 ps (sign-off)
     - -2.9 ps (sign-off)
     - func met; shift -21.4 ps
     - 0
     - 0
     - 7,121.6 um2, 3,158 hold buffers (5.19%), SLVT 3.48%
     - :doc:`2026-12-20-port-route-2`
   * - tile-route-2
     - tile at 377.14 x 238.14 um with the first pass's clock trees
     - global routing, stopped in hold repair
     - -88.7 ps (after setup repair)
     - not recorded
     - -125.0 ps (before repair)
     - 0
     - not run
     - 2,745 hold buffers after the tree
     - :doc:`2026-12-20-tile-route-2`
   * - tile-route-3
     - tile at 377.14 x 238.14 um with clock trunks, schedule at SS and FF, one tie cell per regfile
     - detailed routing, extraction, GDS and views
     - -159.2 ps (flow, after extraction)
     - not recorded
     - -128.5 ps (flow, after extraction)
     - 0
     - 35 after 10 passes
     - 2,362 hold buffers (3.94%), SLVT 0.66%
     - :doc:`2026-12-20-tile-route-3`
   * - tile-signoff-1
     - routed tile of tile-route-3, full sign-off in both modes
     - sign-off
     - -159.2 ps (sign-off)
     - 440 endpoints
     - -127.1 ps (sign-off)
     - 0 (global)
     - 35 markers, 13 shorts
     - 89,811 um2, 353.0 mW at TT
     - :doc:`2026-12-20-tile-signoff-1`
   * - views-1
     - hand-off views of port-route-2 and tile-route-3, each level's Liberty against flat timing of its layout
     - views and their check, SS and FF
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - unchanged, view checks within 10 ps but for the earliest output arrivals (up to 24.0 ps at the tile at SS)
     - :doc:`2026-12-21-views-1`
   * - tile-eco-1
     - routed tile of tile-route-3, supply pins connected, port buffers, ECO repair against its extraction
     - ECO detailed routing, stopped in its tenth pass
     - +10.7 ps (ECO repair, before routing)
     - not recorded
     - +10.0 ps (ECO repair, before routing)
     - 0
     - 96 after 9 passes
     - 6,080 hold buffers (9.39%), SLVT 0.75%; IR 2.357% on VDD (sign-off ``ir`` on tile-route-3)
     - :doc:`2026-12-21-tile-eco-1`
   * - port-route-3
     - partition with registers kept through synthesis, capture registers on the receive tree, shallower trees, shift-mode hold stage and the ECO in the chain
     - detailed routing without violation; ECO routing unfinished
     - +5.3 ps (flow, after extraction)
     - 0
     - +4.2 ps func, +6.8 ps shift after the ECO's repair
     - 0
     - 0 after 7 passes
     - 23,021 cells synthesized, 3,022 hold buffers (4.95%), SLVT 3.55%
     - :doc:`2026-12-21-port-route-3`
   * - tile-clock-1
     - tile-route-3's placement, trunk rule on the segments alone, skew stage on the globally routed clock nets
     - skew stage and global route
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - core insertion 597.8 ps, ``tx_clk`` 310.2 ps, skew 152.9 ps at SS on the global route (estimates)
     - :doc:`2026-12-21-tile-clock-1`
   * - port-route-4
     - partition on the gated RTL with the flow of port-route-3
     - final, then the ECO stage
     - +21.5 ps (flow, after extraction)
     - 0
     - +4.3 ps
     - 0
     - 0 after 7 passes
     - 23,055 cells synthesized, 3,077 hold buffers (5.01%), SLVT 3.69%, core tree up to 219.8 ps at SS
     - :doc:`2026-12-21-port-route-4`
   * - port-idle-2
     - routed partition of port-route-4, power over the ``workload`` and ``idle`` runs at TT
     - power
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - idle 2.208 mW against 7.593 mW, 29.1%
     - :doc:`2026-12-21-port-idle-2`
   * - tile-route-4
     - tile on the gated RTL, placed against port-route-4, new clock stage
     - skew stage, unfinished
     - -82.4 ps (placement)
     - not recorded
     - -14.4 ps (placement)
     - not run
     - not run
     - 29,166 cells synthesized, 30,303 placed
     - :doc:`2026-12-21-tile-route-4`
   * - port-route-5
     - partition rebuilt on the first gated RTL, with the flow of port-route-4
     - final, after the ECO stage
     - +5.1 ps (flow, after extraction)
     - 0
     - +4.5 ps
     - 0
     - 0 after 8 passes, 0 after the ECO's 7
     - 23,055 cells synthesized, 3,089 hold buffers (5.03%), SLVT 3.69%, core tree up to 219.9 ps at SS
     - :doc:`2026-12-21-port-route-5`
   * - port-signoff-4
     - sign-off run on port-route-5
     - sign-off
     - +9.9 ps
     - 0
     - +2.8 ps (``func``), -22.0 ps (``shift``, FF)
     - 0
     - 0
     - FAIL on the ``shift`` hold misses and three pending rows that nothing fails under any more
     - :doc:`2026-12-21-port-signoff-4`
   * - port-route-6
     - partition with the second idle-power attempt (credit-count and cell-state gates, clusters of 30)
     - detailed routing, stopped at 28 violations
     - +9.1 ps (global route)
     - 0
     - +6.0 ps (global route)
     - 0
     - 28 at the last pass read
     - 23,132 cells synthesized; 239 ungated core flops against 387
     - :doc:`2026-12-21-port-route-6`
   * - port-tree-1
     - partition clock-tree stage on the placement of port-route-5, nine settings
     - clock tree
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - clusters of 30 within 60 µm: latest core sink 191.4 ps against 201.6 ps, skew 32.8 ps against 57.8 ps at SS (placement parasitics)
     - :doc:`2026-12-21-port-tree-1`
   * - tile-route-6
     - tile of tile-route-5's clean build from its clock stages; trunks at the default width, a tap clone on its own segment
     - global routing; detailed routing running at landing
     - -366.9 ps at global route after repair (-314.6 ps before), on a route that misses pins on 93 nets
     - not recorded
     - -372.2 ps at global route after repair (-177.4 ps before), a read-ring capture clock at 761.6 ps at FF
     - 0 congested cells in all three full routes (33, 36 and 29 min)
     - not run
     - 531 hold buffers after the tree, against 4,245 with the clone on the far segment; 1,892 more at global route
     - :doc:`2026-12-21-tile-route-6`
   * - port-tree-2
     - partition clock-tree stage on the placement of tile-route-5's clean build, three buffer lists
     - clock tree
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - free core_clk buffers 0.726 mW committed, 0.614 mW with BUFx8 allowed, core tree +19 ps; not adopted
     - :doc:`2026-12-21-port-tree-2`
   * - tile-place-5
     - tile on the gated RTL against port-route-5, and placement and floorplan probes
     - skew stage, stopped in its first global route after two hours
     - -72.6 ps (placement)
     - not recorded
     - -13.8 ps (placement)
     - 3,517 after five extra iterations (2,934 with a centre channel)
     - not run
     - 29,166 cells synthesized, 30,319 placed
     - :doc:`2026-12-21-tile-place-5`
   * - tile-place-6
     - tile builds of ``fa59a74`` and of the old synthesis script, crossbar cones, placement density
     - placement and global-routing probe
     - +33.1 ps (``fa59a74``), -48.9 ps (density 0.80)
     - not recorded
     - not recorded
     - 961 (``fa59a74``), 1,960 (old synthesis script), 2,511 at best on the current netlist
     - not run
     - 29,257 and 29,611 cells synthesized
     - :doc:`2026-12-21-tile-place-6`
   * - tile-place-7
     - tile with a 27.8 µm centre channel and placement density 0.80, on the earlier synthesis script's netlist (x13) and on the current one (x15)
     - placement and global-routing probe
     - -35.4 ps (x13), -50.5 ps (x15)
     - not recorded
     - -14.1 ps (x15)
     - 1,283 (x13), 3,082 (x15) after five extra iterations
     - not run
     - 29,611 cells synthesized (x13)
     - :doc:`2026-12-21-tile-place-7`
   * - port-route-7
     - partition on the second idle-power RTL, flow library fix, chains kept by clock gate
     - detailed routing (0 violations); ECO routing in its last attempt at the end of the session; final stage on the detailed route
     - +17.4 ps (final, before the ECO)
     - 0
     - +3.1 ps (final, before the ECO)
     - 0
     - 0 (detailed routing)
     - 23,149 cells synthesized; hold buffers 2.44% (1,461), SLVT 3.94%
     - :doc:`2026-12-21-port-route-7`
   * - port-idle-3
     - power of port-route-7's detailed route at TT, workload and idle
     - sign-off power check
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 7.222 mW full load, 1.836 mW idle, 25.4%
     - :doc:`2026-12-21-port-idle-3`
   * - port-eco-2
     - ECO of port-route-7 with one corner a session and slower-Vt registers, then sign-off (port-signoff-6 and port-signoff-7)
     - ECO (5 registers LVT to RVT, no cell added, no routing), final stage, sign-off
     - +17.4 ps (final); sign-off +23.1 ps
     - 0
     - +5.2 ps (final); sign-off +4.9 ps in ``shift`` and +5.2 ps in ``func``, at FF
     - 0
     - 0 (detailed routing); sign-off ``drc`` and ``lvs`` pass
     - 4,360.4 µm² of cells; hold buffers 2.44%, SLVT 3.94% (unchanged)
     - :doc:`2026-12-21-port-eco-2`
   * - tile-route-5
     - partition and tile by ``make`` from a clean checkout of this branch (``f1b6225``, tile from ``0491afe``); partition signed off (port-signoff-8)
     - partition: sign-off; tile: clock stage's full global route, stopped after 50 iterations (2 h 35 min) with 11 overflow (GRT-0116)
     - partition +17.1 ps (final), sign-off +22.1 ps; tile -40.5 ps (placement)
     - partition 0
     - partition +5.8 ps (final), sign-off +5.7 ps; tile -13.8 ps (placement)
     - tile 1,464 (probe at placement), 11 after the clock stage's 50 iterations
     - partition 0 after eight passes, ``drc`` and ``lvs`` pass
     - partition 4,360.4 µm², hold buffers 2.44%, SLVT 3.94%; tile 29,611 cells synthesized
     - :doc:`2026-12-21-tile-route-5`
   * - port-route-8
     - partition by ``make`` from a clean checkout of ``8247685`` on a new machine, sign-off port-signoff-9, idle power port-idle-4
     - sign-off
     - +16.2 ps (final); sign-off +21.7 ps
     - 0
     - +5.8 ps (final); sign-off +5.1 ps
     - 0
     - 0 (detailed routing); sign-off ``drc`` and ``lvs`` pass
     - 4,360.4 µm²; 7.219 mW full load, 1.835 mW idle (25.4%)
     - :doc:`2026-12-22-port-route-8`
   * - tile-route-7
     - tile by ``make`` from a clean checkout of ``8247685`` on a new machine, on port-route-8; final stage on the detailed route without the ECO; sign-off tile-signoff-2 and tile-signoff-3 (``--record``)
     - sign-off (FAIL); the ECO stage stops at its hold-buffer cap (RSZ-0060)
     - -434.3 ps (extraction and sign-off)
     - -150.5 ns over 1,021 endpoints (sign-off)
     - -405.4 ps at FF
     - 0 congested cells (global route)
     - 13 after 20 passes; sign-off: 5 LVS shorts, 1 DRC marker
     - 89,811 µm² die; 343.75 mW (sign-off, estimate)
     - :doc:`2026-12-22-tile-route-7`
   * - port-idle-5
     - partition, third idle-power attempt: core gates within 12 um of the clock pin, ten to a leaf buffer, delay buffers behind the gates
     - sign-off, FAIL on ``record`` only; figures recorded (port-signoff-10, SIGNOFF PASS) and adopted
     - +24.1 ps (final), sign-off +8.1 ps
     - 0
     - +3.5 ps (final), sign-off +4.3 ps
     - 0
     - 0 (detailed routing), ``drc`` and ``lvs`` pass
     - 4,369.1 µm², hold buffers 2.46%; idle 1.555 mW against 6.982 mW, 22.3%
     - :doc:`2026-12-22-port-idle-5`
   * - port-route-9
     - partition by ``make THREADS=7 DRT_THREADS=8`` from a clean checkout of ``46616e1`` on a new machine; sign-off port-signoff-11; ECO with slew repair stopped in its routing
     - sign-off (FAIL on ``electrical`` alone)
     - +24.5 ps (final); sign-off +10.3 ps
     - 0
     - +4.2 ps (final); sign-off +4.6 ps
     - 0
     - 0 (detailed routing); ``drc`` and ``lvs`` pass
     - 4,369.1 µm²; 6.986 mW full load; slew over 0.32 ns on 41 pins at FF (one net)
     - :doc:`2026-12-22-port-route-9`
   * - tile-route-8
     - tile from a clean checkout of ``46616e1`` to its tree, then by hand with the clock nets routed alone in the skew stage, routed in detail first and held; on port-route-9; final stage on the detailed route; sign-off tile-signoff-4
     - detailed routing; ECO routing running at landing
     - -370.5 ps (final on the detailed route); -342.3 ps after the ECO's repair
     - see the record
     - -1.4 ps (final); +10.0 ps after the ECO's repair
     - 0 congested cells (both global routes)
     - 2 after 20 passes
     - 89,811 µm² die; clock nets 13,378 µm for 11,374 µm of boxes
     - :doc:`2026-12-22-tile-route-8`
   * - tile-signoff-5
     - tile-route-8's ECO database: final stage by hand with make's command line, sign-off without ``--record``; own checks (clock targets, flat timing, idle power, shares)
     - sign-off (FAIL: routing, drc and lvs clean but their pending rows stale; open: slack, electrical, clocks, ir, levels)
     - -9.8 ps (final and sign-off, 32 endpoints into a regfile's read enable, estimate)
     - see the record
     - +5.1 ps at FF; shift output hold -160.9 ps
     - 0
     - 0; ``drc`` and ``lvs`` pass
     - 373 slew pins at SS; IR 2.357%; idle 23.73% of full load with the partitions
     - :doc:`2026-12-23-tile-signoff-5`
   * - port-route-10
     - partition by ``make -j2 THREADS=8 DRT_THREADS=14`` in a clean build folder (rebuild r10), routing stage's repair with slew and capacitance margins; sign-off port-signoff-12 and port-signoff-13 (recorded)
     - sign-off, SIGNOFF PASS (port-signoff-13)
     - +24.9 ps (final); sign-off +8.5 ps
     - 0
     - +4.1 ps (final); sign-off +5.0 ps at FF
     - 0
     - 0 after 7 passes; ``drc`` and ``lvs`` pass
     - 4,369.6 µm², hold buffers 2.46%, 6.981 mW full load, IR 0.277%
     - :doc:`2026-12-23-port-route-10`
   * - tile-route-10
     - tile by ``make`` in a clean build folder (rebuild r10) with the views' input slew limit, M7 straps at 5.4 µm, repair margins, tile-route-8's clock corrections and the ECO's shift-mode hold step; final on the detailed route signed off as tile-signoff-6; ECO routing stalled (tile-signoff-7, slack and electrical)
     - sign-off on the detailed route (FAIL: 1 routing and DRC marker, stale pending rows; open: slack, electrical)
     - -91.9 ps (detailed route); -181.6 ps after the ECO
     - see the record
     - +7.4 ps at FF (final); sign-off met in func
     - 0 congested cells
     - 1 after 20 passes; 1,108 after the ECO's routing
     - IR 1.034%; core skew 65.8 ps, ``tx_clk`` 378.5 ps at SS; 820 slew pins
     - :doc:`2026-12-23-tile-route-10`
   * - views-2
     - the partition's hand-off views from port-route-10 and their check against flat timing
     - ``tests/check_views.sh port case``
     - within 1 ps (setup)
     - 
     - within 1 ps (hold)
     - 
     - 
     - earliest clock-to-output up to 20.2 ps later than flat at SS
     - :doc:`2026-12-23-views-2`
   * - port-route-11
     - partition with the link and ``tx_clk_out`` held low in test mode, by ``make THREADS=7 DRT_THREADS=6`` in a clean build folder (rebuild r12); sign-off port-signoff-14 (recorded); views-3
     - sign-off, SIGNOFF PASS (port-signoff-14)
     - +10.6 ps (final); sign-off +5.2 ps
     - 0
     - +5.4 ps (final); sign-off +1.5 ps at FF, shift +0.8 ps
     - 0
     - 0 after 8 passes; ``drc`` and ``lvs`` pass
     - 4,373.5 µm², hold buffers 2.28%, SLVT 4.01%, 6.984 mW, IR 0.216%; views-3: earliest clock-to-output up to 20.0 ps later than flat at SS
     - :doc:`2026-12-23-port-route-11`
   * - tile-route-11
     - tile on port-route-11 with one tie-low cell per partition or macro, the route after the repairs incremental and the scan inputs repaired (rebuild r12); stopped in detailed routing
     - detailed routing, pass 7 (stopped, not converging)
     - -3.4 ps (routing stage)
     - see the record
     - +9.8 ps at FF (routing stage)
     - 0 congested cells
     - 46,655 after the first pass, 9,741 after six
     - 104 slew pins on the final global route (about 750 in tile-route-10)
     - :doc:`2026-12-23-tile-route-11`
   * - tile-route-12
     - tile on port-route-11 from tile-route-11's clock routing stage with full routes after the repairs (rebuild r12); shift constraints with the partition's link outputs constant; ECO in two rounds, the second run by hand; sign-off tile-signoff-8 (recorded)
     - sign-off, SIGNOFF FAIL (tile-signoff-8)
     - -132.3 ps (routing stage); sign-off -172.6 ps
     - see the record
     - shift met, ``func`` output hold -3.5 ps at FF on 32 link outputs
     - 0 congested cells
     - 3 after 20 passes; after the ECO no marker, 7 nets open; ``drc`` clean
     - 104 slew pins at SS, clock-pin slew 157.0 ps at TT on one register, IR 1.057%
     - :doc:`2026-12-23-tile-route-12`
   * - tile-route-13
     - tile-route-12's tree with a spacing rule on the transmit trunk from the skew stage on (rebuild r13); ECO with a link hold step at FF, pin-level change tracking and two rounds; the first round stopped in its global route
     - ECO round 1, global route (stopped twice, 139 to 156 congested cells)
     - -452.8 ps (routing stage), -546.6 ps on the detailed route
     - see the record
     - link outputs +5.1 ps at FF after the link step
     - 0 congested cells at the routing stage
     - 13 after 20 passes
     - on the detailed route: ``tx_clk`` 335.1 ps at SS, core insertion 506.6 ps, core skew 91.9 ps, bank clocks 15.4 ps off their offset
     - :doc:`2026-12-23-tile-route-13`
   * - port-route-12
     - partition, link-reset and header-check RTL
     - final, ECO with margins
     - -8.7 ps (port-signoff-16)
     - 5 endpoints
     - +1.0 ps (port-signoff-16)
     - not recorded
     - 0 markers after detailed routing, 371 after the ECO's routing (358 under the clock rule), sign-off routing and DRC pass
     - 4,415 um2, 25,436 cells
     - :doc:`2026-12-24-port-route-12`
   * - port-route-12, ECO with the clock split
     - partition, current RTL
     - ECO, final, sign-off
     - +10.1 ps (port-signoff-18)
     - 0
     - +1.5 ps output hold at FF (port-signoff-18)
     - not recorded
     - 432 markers after the ECO's routing; sign-off routing, DRC and LVS pass
     - 4,415 um2, 25,447 cells
     - :doc:`2026-12-24-port-route-12-split`
   * - tile-route-14
     - tile, fifth configuration phase, mended free list
     - detailed route; ECO round 1 stopped
     - -168.0 ps (tile-signoff-9)
     - 599 endpoints
     - -41.0 ps in shift (tile-signoff-9)
     - not recorded
     - 3 markers after 20 passes; 7,586 after the ECO's first round
     - 29,468 cells synthesized
     - :doc:`2026-12-24-tile-route-14`
   * - tile-route-15
     - tile, clone repair in the clock stage, second repair at global route
     - detailed route, stopped in its 17th pass
     - -10.9 ps at global route
     - not recorded
     - +6.5 ps at global route
     - 0 (both full routes)
     - 629 markers after 16 passes
     - 183 cells more than the first repair
     - :doc:`2026-12-24-tile-route-15`
   * - tile-route-15b
     - tile-route-15 without the second repair
     - first pass of detailed routing, stopped
     - -80.9 ps at global route
     - not recorded
     - +6.9 ps at global route
     - 0
     - 29,039 markers after the first pass (36,083 in tile-route-15)
     - as tile-route-15's first repair
     - :doc:`2026-12-24-tile-route-15`
