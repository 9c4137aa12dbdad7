Tile on the mended RTL and the configuration unit's fifth phase (tile-route-14, tile-signoff-9)
===============================================================================================

Rebuild r15, the same ``make -j2 THREADS=7 DRT_THREADS=14 port-final tile-final`` as port-route-12, from branch ``closure15`` at ``53241fa``.
It is the first tile on the configuration unit's fifth phase and on the ECO that reroutes only the reconnected pins' nets.
An earlier start of this run on another machine was lost with its build cache before it reached detailed routing.

The stages
----------

::

   1_synth:   29,468 cells
   3_place:   worst setup -92.9 ps (ss), worst hold -12.9 ps (ff)
   4_2_skew:  worst setup -39.8 ps, worst hold -24.9 ps;  4_cts: +9.2 ps, +7.7 ps
   5_1_grt:   before repair -172.5 ps (u_bank6.read_depth into eg_data); after -163.7 ps, 526 pins over the slew limit on the final route
   detailed routing: 28,714, 5,762, 4,024, 1,400 ... 28, 30, 4, 4, 3 markers in 21 passes, 95 minutes on 14 threads
   5_3_eco_shift: shift hold -32.9 to +10.0 ps (ff), 99 cells
   5_3_eco_link:  link output hold at FF -6.2 to +5.0 ps, 379 cells
   5_3_eco (round 1): 353 slew buffers, setup repair -168.0 to +10.8 ps on its estimate, 404 cells, 1,836 nets to reroute
                      detailed routing 21,077, 8,359, 8,034, 7,666 ... 7,586 markers, no change from the fifth pass on
                      after its extraction: worst setup -146.1 ps (ss), worst hold 8.0 ps (ff)

The first ECO round's routing did not converge: 4,500 of its 7,586 markers are shorts and end-of-line keep-outs on M2 to M7 between x 140 and 260 um and y 80 and 160 um, the band's middle, where the slew buffers' detours (``eco_detour_net_4512819`` alone in 286 markers) and the egress data nets meet.
The make run was stopped by its id in the second round, which would have started from those markers.
The final stage and the GDS were then run by hand from the detailed route (``FINAL_INPUT=5_2_route``, the committed ``flow/final.tcl`` and the make rule's KLayout commands) with port-route-12's ECO with margins, so that the tile could be judged on the current RTL.

Sign-off (tile-signoff-9)
-------------------------

``signoff run signoff/tile.toml -j 8 --record``: SIGNOFF FAIL.
Its figures were not kept in ``runs/signoff.csv``, because the netlist has the fault below.

::

   FAIL  structure    undriven: clone_1_u_bank3.u_read_cell_gate.u_icg.CLK, clone_1_u_bank4..., clone_1_u_bank5...
   FAIL  crossings    clocked/func: 15 registers whose clock pin can switch and takes no clock of the SDC: read_ring_source[15] ...
   FAIL  gatesim      final/test=workload: BENCH FAIL, ERROR port 4 lane 1 freed count 7 is ahead of the 1 cells sent
   OPEN  slack        setup/func/SS: -0.168 ns, u_bank6.read_depth[1] to eg_data[440]; 599 of 12627 endpoints miss
   OPEN  electrical   slew/func/SS: 634 pins over; worst _46581_/A2 0.9273 ns (at most 0.32)
   OPEN  routing      rules/Short/M2: _14662_ and net7899 at 240.453 118.143 um

The tree builder cloned the gated read clocks' gates of banks 3, 4 and 5 (their registers lie up to 74 um apart) and left each clone's clock pin unconnected, so the 15 ring registers on the clones have no clock.
The clock stage now connects such a clone to its original's clock net and stops on any clock gate without a driven clock; shown on this run's ``4_1_tree`` database, not yet on a layout.
Bench, coverage, placement, grid, macros, DRC, ``sdc`` and exceptions pass; ``levels`` fails because the partition's GDS has no passing run of its own, and the clock-pin slew that tile-signoff-8 failed on ``read_ring_cell[62]`` is met.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-signoff-8 (tile-route-12, two ECO rounds)
     - tile-signoff-9 (tile-route-14, no ECO)
   * - setup, ``func``, SS
     - -172.6 ps, 50 endpoints
     - -168.0 ps, 599 endpoints
   * - output hold, ``func``, FF
     - -3.5 ps, 32 outputs
     - -1.4 ps, 32 outputs
   * - hold, ``shift``
     - met
     - -41.0 ps (``scan_out[0]``, FF), -21.1 ps (``scan_in[35]``, SS)
   * - slew over 320 ps at SS
     - 104 pins
     - 634 pins
   * - routing
     - 7 open nets
     - 1 short, 2 spacing markers
   * - unclocked registers
     - none
     - 15

The read-path misses are the same as before: ``u_bank6.read_depth``'s scan flop (``SDFHx1``) drives 58 fF after the full route that follows the routing stage's repairs, where those repairs had planned on a buffer.
Still to do: a tile run with the clock stage's fix, an ECO whose reroutes stay out of the band's middle or are fewer, and the read path.
The layout picture is ``runs/images/tile_route14_final.png`` (the detailed route).
