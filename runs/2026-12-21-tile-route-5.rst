Tile from synthesis with the centre channel, and the partition from a clean checkout (tile-route-5)
==================================================================================================

A work tree of this branch (``f1b6225`` for the partition up to detailed routing, ``0491afe`` for its ECO and final stage and for the tile; the commits between change the tile's scripts, the tile's branch of the synthesis script and documents) was built by ``make`` into an empty build folder: the partition to its GDS (``make build/port/6_final.gds``, ``THREADS`` 8, ``DRT_THREADS`` 14), and beside it the tile to global routing (``make build/tile/5_1_grt.odb``, 8 threads), with the changes of run tile-place-7 (centre channel, placement density 0.80, the tile's own synthesis setting).

Partition
---------

Synthesis to global routing took 14 minutes (23,149 cells; +10.5 ps setup at SS and +10.0 ps hold at FF after the clock stage), detailed routing 3 hours 3 minutes beside the tile's stages, sign-off and CI, with its violations at 11,510, 1,771, 1,388, 87, 17, 23, 10 and 0 over eight passes.
The ECO stage swapped six LVT scan flops to RVT, the same endpoint first among them as in port-eco-2:

::

   5_3_eco_shift_before: worst hold -0.44 ps (ff)
   eco: shift: 6 registers swapped to a slower threshold voltage, worst hold now 2.66 ps
   eco: shift: 0 cells added, 0 cells beside them, 0 nets to reroute
   5_3_eco_hold_before: worst hold 5.82 ps (ff)
   5_3_eco_setup_before: worst setup 17.05 ps (ss)
   eco: setup: 6 swapped registers meet setup
   eco: 0 nets without wires
   6_final: worst setup 17.1 ps (ss), worst hold 5.8 ps (ff)

``signoff run signoff/port.toml`` (6 jobs) on that build, run port-signoff-8, with ``runs/signoff.csv`` as recorded by port-signoff-7:

::

   SIGNOFF PASS port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=4360.4 wire_length_um=1.2952e+05 power_mw=7.2205 period_ns=0.941
            setup_slack_ns=0.022113 hold_slack_ns=0.005714 timed_endpoints=26125 ...

The record check compared this run's figures with port-signoff-7's and passed, so the partition that ``make`` builds from a clean checkout of this branch is signed off.
Worst slack: ``func`` setup +22.1 / +121.3 / +168.5 ps and hold +31.0 / +14.8 / +5.8 ps at SS / TT / FF; ``shift`` hold +31.0 / +14.7 / +5.7 ps; IR drop 0.26% on VDD and 0.28% (1.93 mV) on VSS; clock-pin slew 55.7 ps at TT; port skew at most 19.9 ps (core), 6.3 ps (rx) and 6.1 ps (tx).
The project's own scripts on it: hold buffers 2.44% of standard-cell area (1,461), SLVT 3.94% (990 of 25,104 cells), and the scan shift simulation through all 4 chains and 6,370 flops, all PASS.

Tile
----

Synthesis: 29,611 cells (14,193 µm² of cells), the same count as the netlist of the earlier synthesis script in tile-place-6 and tile-place-7.
Placement: -40.5 ps setup at SS and -13.8 ps hold at FF.
The project's congestion probe on this placement (``make tile-congestion``):

::

   M2    595699  123563  20.74%   3 / 0 / 174
   M4    576229  130546  22.66%   3 / 0 / 602
   M6   1452839  432099  29.74%   3 / 0 / 682
   congestion_map: 1180 congested cells, overflow 1464
   congestion_map: over SRAMs: 865 cells, overflow 1027 (70.2%)

1,464, against 1,283 for probe x13 of tile-place-7, whose partition views came from an older placement of the partition, and 1,204 for the placement that routed in tile-route-3.
As in x13, nearly all of it lies on the macro column just west of the channel (x = 185 to 193 µm), the east macro of bank 1's first pair in the north row and of bank 6's in the south, whose pin channel holds the bank's write register and depth select:

.. image:: images/tile_route5_placement_congestion.png
   :width: 480

Three probes on this build's netlist and partition views changed only the channel (its place along the row by ``centre_channel_after``, and in y6 its width by ``pair_gap``; probe scripts outside the repository):

.. list-table::
   :header-rows: 1

   * - Probe
     - Channel
     - Setup at placement (SS)
     - Overflow M2 / M4 / M6 / total
   * - committed
     - after bank 1's first pair, x = 193 to 221 µm
     - -40.5 ps
     - 174 / 602 / 682 / 1,464
   * - y3
     - after bank 0, x = 162 to 190 µm
     - -46.6 ps
     - 97 / 468 / 730 / 1,296
   * - y5
     - after bank 1, x = 224 to 252 µm
     - -37.1 ps
     - 151 / 635 / 769 / 1,560
   * - y6
     - pairs 1.42 µm apart (1.08 µm asked), a 42.9 µm channel after bank 1's first pair, x = 186 to 229 µm
     - -75.1 ps
     - 193 / 891 / 623 / 1,708

In y3 the overflow moved onto the macro column east of the channel (x = 208 to 217 µm), where the crossbar stayed:

.. image:: images/tile_route5_channel_after2.png
   :width: 480

So the crossbar gathers at x = 185 to 230 µm wherever the channel is, and whichever macro column stands there carries the overflow; the 27.8 µm channel covers only part of it.
The differences between the three positions (-11% to +7%) are within what small netlist changes moved the figure in tile-place-6, so the committed position was kept.
A channel wide enough for the whole crossbar (y6) did worse, 1,708, with more overflow on M4 in the middle gap and setup 35 ps worse at placement, as the 48 µm channel of tile-place-5 (t6) gained nothing over t5: packing the other macro pairs closer costs the band's other columns what the channel gains.

The clock stage first stopped in the tree builder (``ODB-0373``: it cloned tap buffer ``clock_tap_gate_3``, whose clock gates of banks 3 to 5 lie about 90 µm apart, and joined the clone to the held trunk net).
With the stage's fix (the trunk nets released for the tree builder alone, a cloned tap renamed as a tap), the clock stage built the trunks and tree:

::

   cts: 331 registers and 93 clock gates on 8 taps
   cts: the tree builder cloned clock_tap_gate_3 on clock_trunk_core_clk_3 as clock_tap_gate_3_clone_1

The skew stage then ran its full global route of every net (``global_route -congestion_iterations 50``, which stops the stage if overflow is left) from 18:57 to 21:32 on one thread, and stopped with 11 overflow left, one track each in 11 global-routing cells:

::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: skew.tcl, 20 GRT-0116

Ten lie over the south macro row (y = 101.5 to 114.0 µm, below the middle gap at 114.6 to 123.5 µm) and one at the north row's top edge (y = 157.9 µm), at x = 184.7 to 240.5 µm, on the macro columns on either side of the channel and over the channel's south end, with capacities of 4 and 8 tracks (``build/tile/4_2_congestion.rpt``); their nets are crossbar nets (``u_bank7.selected_data``, ``u_ingress7.in_data``, unnamed select nets) and three clock nets below ``clock_tap_gate_2`` and ``clock_tap_register_2``.
In tile-place-5 the same stage did not finish in two hours from a placement with 3,517 probe overflow; the placement that routed in tile-route-3 converged after 21 extra iterations from 1,204.
Not run: the rest of the tile (global routing stage, detailed routing, ECO, final stage, sign-off).
The next run has to take those 11 tracks off the south row's columns beside the channel or let the skew stage's global route end with them, where detailed routing may take up a residue of this size, which has not been tried (tile-route-3 started detailed routing from a converged global route and left 35 markers); each full global route of this tile costs two and a half hours on one thread, so the stage's restart should start from the routed guides rather than from scratch.
