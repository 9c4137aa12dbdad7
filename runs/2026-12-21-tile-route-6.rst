Tile global route without the trunks' wide rule, and a tap clone on its own segment (tile-route-6)
=================================================================================================

The tile built from a clean checkout in run tile-route-5 (its placement, 29,611 synthesized cells, and the partition of port-signoff-8 with its global-routing views) was taken on from its clock stages, in the same work tree, by the commands of ``flow/flow.mk`` run one by one (``make`` would have rebuilt the partition, whose scripts' dates changed with the checkout).
Global routing ran on one thread; the commits named below are those of the scripts that ran.

The skew stage's global route
-----------------------------

In tile-route-5 the skew stage's full global route (50 congestion iterations, no congestion allowed) took 2 h 35 min and stopped the stage with 11 congested cells (GRT-0116).
Its verbose output showed why it was slow: when its iterations end with overflow, the router takes the wide rule off one net and starts its iterations again (``GRT-0273 Disabled NDR (to reduce congestion) for net: clock_trunk_tx_clk_1``, in a probe with 10 iterations).
The only nets with a rule were the eight trunk segments (the skew stage's rule clearing found none on the tree builder's nets), which run along the band on M6, the only horizontal layer over the SRAM columns.
Two probes on the same clock-tree database, congestion allowed and a congestion report written at each iteration (probe scripts outside the repository), counted the congested global-routing cells by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 2
     - 4
     - 7
     - 9
     - 11
     - 14
     - 18
     - 22
   * - trunks with the wide rule
     - 6,212
     - 4,836
     - 4,169
     - 3,919
     - 567
     - stopped
     -
     -
   * - every rule cleared
     - 4,409
     - 2,336
     - 1,092
     - 1,354
     - 789
     - 97
     - 15
     - 1

Without the rule the route ended with no congestion after 22 iterations, in 37 min 46 s; with it, the run of tile-route-5 had 11 cells left after 50.
The trunks are therefore routed at the default width (commit ``387c06a``: the clock stage assigns no rule, every clock rule is cleared before global routing, the tile's full global routes stop after 25 iterations and leave at most 50 congested cells to detailed routing, counted by ``check_global_route_congestion``; the routing stage's and the ECO stage's full routes use the same procedure).
The stage's global route then took 33 min 1 s and left no congested cell.

A route from guides was also tried and left out: the repair stage and the global-routing stage started an incremental route from the guides in the database, so that the tile would be routed in full only once.
On the partition's routed database the guides read back counted 451 overflow on M2 where the route that wrote them had none, and rerouting the 7,443 nets that the repair stage's mirroring had changed stopped in the maze router (``GRT-0183 Net _15936_: heap underflow during 3D maze routing``).

Clock arrivals on the global route
----------------------------------

With the trunks at the default width, the first skew stage (``387c06a``) put the latest top register at 709.2 ps at SS, against the cap of 600 ps.
Its trunk arrivals showed where: the tap buffers' inputs at x = 51, 141, 235, 329 and 364 µm arrived at 44, 95, 233, 329 and 363 ps, and one tap, ``clock_tap_gate_3_clone_1`` at x = 137 µm, at 415 ps.
The tree builder had cloned tap gate 3 (x = 306 µm) for gates that lie far apart and placed the clone by its own gates, at x = 137 µm, still on gate 3's trunk segment (x = 271 to 361 µm): its input net ran back 134 µm along the band (the segment's guides: 303 µm on M6 and 266 µm on M7), and its ten sinks came out latest.
In the clock stage a clone now joins the trunk segment above it (commit ``ac2a7ad``); probe e1 ran the committed clock and skew stages so, and its databases are this run's:

.. list-table::
   :header-rows: 1

   * - At SS, global route
     - Limit
     - Clone on gate 3's segment (``387c06a``)
     - Clone on its own segment (e1, ``ac2a7ad``)
     - e2: e1 with the ``tx_clk`` trunk's repeaters every 75 µm
   * - latest top register (core insertion)
     - 600 ps, 10 ps in hand
     - 709.2 ps
     - 558.5 ps
     - 702.6 ps
   * - mean of the top registers
     -
     - 641.6 ps
     - 514.5 ps
     - 656.2 ps
   * - partitions' ``core_clk`` pins, mean
     - 390 ps
     - 454.7 ps
     - 331.6 ps
     - 466.0 ps
   * - top register skew
     - 100 ps
     - 121.0 ps
     - 89.2 ps (48.9 ps at FF)
     - 87.9 ps
   * - ``tx_clk`` at the farthest partition pin
     - about 205 to 220 ps (350 ps with the partition's tree)
     - 357.4 ps
     - 305.3 ps
     - 289.1 ps
   * - worst schedule error (bank write clocks)
     - 15 ps
     - 59.4 ps
     - 26.5 ps (23.6 ps at FF)
     - not read
   * - pads (HB4xp67 / BUFx4 / BUFx2)
     -
     - 74 / 328 / 58
     - 63 / 312 / 28
     - not read

The trunk segments' global-routing guides (``scripts/trunk_guides.tcl``, drawn by ``flow/lib/trunk_map.py``: core trunk red, ``tx_clk`` trunk green, dark on M6 and light on other layers; lengths are the sum of each guide's long side, and a via's guide counts one global-routing cell, about 0.6 µm, on each layer it joins) show the detours:

.. list-table::
   :header-rows: 1

   * - Segment
     - Span (x, µm)
     - ``387c06a``
     - e1
     - e2
   * - ``clock_trunk_core_clk_2``
     - 181 to 272 (across the centre channel)
     - M4 30, M5 65, M6 123, M7 139
     - M6 123, M7 63
     - M5 103, M6 129, M7 134
   * - ``clock_trunk_core_clk_3``
     - 272 to 361 (with the clone at 137 in ``387c06a``)
     - M6 303, M7 266
     - M6 103, M7 23
     - M6 106, M7 44
   * - ``clock_trunk_tx_clk_1``
     - 151 to 301
     - M4 63, M5 104, M6 143, M7 131
     - M6 201, M7 198
     - (75 µm segments) M6 82, M7 7 on 76 to 151
   * - ``clock_trunk_tx_clk_2``
     - 301 to 349 (e2: 151 to 226)
     - M6 50
     - M6 50
     - M6 99, M7 174

With the clone on gate 3's segment (``387c06a``):

.. image:: images/tile_route6_trunks_clone_far.png
   :width: 480

e1, the clone on its own segment:

.. image:: images/tile_route6_trunks_e1.png
   :width: 480

e2, the ``tx_clk`` trunk's repeaters every 75 µm:

.. image:: images/tile_route6_trunks_e2.png
   :width: 480

Wherever a segment crosses the centre channel (x = 193 to 221 µm) and the macro columns beside it, its route leaves the band and runs over the north partitions, up to about 60 µm from the trunk's line.
In e1 the ``tx_clk`` trunk's second segment arrives 114 ps after its first repeater's output over its 150 µm, against 35 ps for the first segment, and its guides run 198 µm on M7 for a 150 µm span.
Probe e2 changed only the ``tx_clk`` trunk's pitch: its own arrival fell by 16 ps, but the core trunk's segment across the centre channel took a detour of its own (103 µm on M5, 134 µm on M7) and the core figures came back to those of the first stage.
The segments that cross the centre channel detour by as much as their span, and by how much changes with any other change to the route: the channel's M6 is full.
Not adopted: e2. Next: hold the trunks' M6 tracks across the channel before the global route (a route of the trunk nets alone, or tracks kept for them), so that their delay no longer depends on the crossbar's routing.

Repair after the tree
---------------------

The repair stage after the tree (placement parasitics, clock wires at M5's resistance) on each skew stage's database:

::

   387c06a: 4_2_skew: worst setup -75.3 ps (ss), worst hold -180.0 ps (ff)
            Found 2104 endpoints with hold violations.  Inserted 4245 hold buffers.
            4_cts: worst setup 1.3 ps (ss), worst hold 5.4 ps (ff)
   e1:      4_2_skew: worst setup -62.2 ps (ss), worst hold -97.7 ps (ff)
            Found 470 endpoints with hold violations.  Inserted 531 hold buffers.
            4_cts: worst setup 13.1 ps (ss), worst hold 5.4 ps (ff)

The clone's correction took the hold buffers from 4,245 to 531.
The first chain's global-routing stage was stopped when e1 was adopted.

Global-routing stage
--------------------

On e1's repaired database (``ac2a7ad``) the stage's first full global route took 36 min 43 s and left no congested cell:

::

   [INFO GRT-0303] Global routing runtime = 00:36:43
   global route: 0 congested cells (at most 50 left to detailed routing)
   5_1_grt_before_repair: worst setup -314.6 ps (ss), worst hold -177.4 ps (ff)
   5_1_grt_before_repair.failing.rpt:
     -314.6 ps    508 endpoints  u_bank1.read_depth -> eg_data
     -297.6 ps      3 endpoints  cfg_wr_addr -> u_port4/cfg_wr_addr
     -237.2 ps      1 endpoints  u_config.op_write -> u_config.u_response_gate.u_icg
     -138.8 ps    192 endpoints  u_config.op_write -> u_config.credit_limit

Its repairs ran on the global route's parasitics outside incremental routing: ``repair_design`` placed 574 buffers on 339 nets, setup repair took 599 endpoints, and hold repair had not ended an hour after the stage began.
A stack of the running process showed why: each hold buffer had the global router update the changed nets before the parasitics were read again (``RepairHold::makeHoldDelay`` → ``EstimateParasitics::updateParasitics`` → ``GlobalRouter::updateDirtyRoutes`` → ``FastRouteCore::run``), so the repair paid a maze route per buffer even without incremental routing.
The stage was stopped, and from ``0bb1b47`` a level that routes again in full after its repairs (the tile) writes the global route's parasitics out, reads them back for each corner over placement estimates, and repairs on them.
On the partition the read-back parasitics gave setup within 5 ps and hold within 0.3 ps of the route's own; on the tile they did not:

::

   [INFO GRT-0303] Global routing runtime = 00:35:56
   5_1_grt_before_repair: worst setup -314.6 ps (ss), worst hold -177.4 ps (ff)
   5_1_grt_fixed_parasitics: worst setup -405.3 ps (ss), worst hold -87.2 ps (ff)
   [INFO RSZ-0099] Repairing 160 out of 160 (100.00%) violating endpoints...
   [INFO RSZ-0046] Found 869 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1892 hold buffers.

The repairs took minutes.
The tile's global route misses a pin on 93 nets (``EST-0026 Missing route to pin``, among them the QN pins of the configuration unit's ``op_write``, ``pointer`` and ``read_value`` flops and the egress units' ``bank_index`` flops), whose parasitics therefore differ between the route and the file; neither the skew stage's route nor e1's shows the warning.
Why the route misses those pins was not looked into.

The stage's second full global route, after the repairs, took 28 min 47 s and left no congested cell; every supply pin was connected:

::

   [INFO GRT-0303] Global routing runtime = 00:28:47
   global route: 0 congested cells (at most 50 left to detailed routing)
   5_1_grt: worst setup -366.9 ps (ss), worst hold -372.2 ps (ff)
     -366.9 ps     32 endpoints  u_config.op_addr -> u_config.read_value
     -262.5 ps      2 endpoints  cfg_wr_data -> u_port2/cfg_wr_data
     -238.5 ps     23 endpoints  u_bank0.u_ram0.write_data -> u_bank0.u_ram1.u_macro/wdata_in
     -195.2 ps    170 endpoints  u_config.op_write -> u_config.credit_limit

The worst hold path runs between two read-ring registers, ``read_ring_source[28]`` to ``read_ring_source[33]``, whose capture clock arrives at 761.6 ps at FF against 294.5 ps at the launch, where the skew stage had the top's registers within 309.2 to 358.1 ps at FF.
Neither that arrival nor the setup misses through the configuration unit's flops, which are among the nets whose pins the route misses, was traced further; the figures of this stage rest on a global route that misses pins, and are not used to judge anything until detailed routing and extraction give their own.
Detailed routing (``flow/drt.tcl``, 14 threads) started at 04:02 on this database; it, extraction, the ECO stage and the final stage follow in the same work tree, and their figures are not in this record.
