Tile with the clock stage's clone repair and a second repair at global route (tile-route-15)
===========================================================================================

The run started from tile-route-14's placement (``build/tile/3_place.odb`` of rebuild r15, with the same partition views).
It ran from branch ``closure16``: ``make build/tile/4_3_clock.odb THREADS=8 DRT_THREADS=8``, then ``make tile-route THREADS=8 DRT_THREADS=14``.
The partition's ECO with the clock split ran beside it, and its detailed routing shared the cores for the first hour of the tile's.
Two things differ from tile-route-14:

- The clock stage connects each clock gate that the tree builder cloned to its original's clock net.
- The global routing stage repairs slew and setup a second time after its full re-route, under incremental global routing (``global_route_second_repair``).

The stages
----------

::

   4_1_tree:  cts: clone_1_u_bank5.u_read_cell_gate.u_icg takes the clock net of u_bank5.u_read_cell_gate.u_icg
              (and the clones of banks 4 and 3); 537 clock tree cells
   4_2_skew:  worst setup -56.5 ps (ss), worst hold -57.9 ps (ff);  4_cts: +9.2 ps, +7.7 ps
   5_1_grt:   first full route 25 minutes; before repair -249.3 ps (ss), -11.7 ps (ff)
              repair: 715 slew misses, 536 buffers in 712 nets; setup -54.8 to +11.5 ps on 308 endpoints; 135 hold endpoints
              full re-route 18 minutes, no overflow: 282 pins over the slew limit, -80.9 ps (ss), +6.9 ps (ff)
              second repair: 356 slew misses, 179 buffers in 351 nets, 34 cells resized; setup -12.4 to +14.7 ps on its estimates
              after the incremental route: 83 pins over the slew limit, worst setup -10.9 ps (ss), worst hold 6.5 ps (ff)
   detailed routing (14 threads): 36,083, 8,816, 6,450, 3,716, 2,858, 2,607, 2,326, 2,167, 2,103, 1,995, 1,745, 1,310,
              1,119, 899, 687, 629 markers in 16 passes; 4 to 8 minutes a pass at first, 28 to 37 minutes from the 13th pass on

At global route the second repair did what it was for.
tile-route-14 reached detailed routing at -163.7 ps with 526 pins over the slew limit. This run reached it at -10.9 ps (``deq_queue`` into the queue heads, and one ``u_bank0.read_valid`` path into ``eg_data``) with 83 pins over.
The read path that failed tile-signoff-9 (``u_bank6.read_depth`` into ``eg_data``, -168.0 ps) is no longer among the failing groups.

Detailed routing converged more slowly than tile-route-14's.
It started from 36,083 markers against 28,714, with more on every layer (M2 shorts 3,900 against 2,564, M6 shorts 1,803 against 1,067).
After eleven passes it had 1,745 markers against 270.
Its late passes took 28 to 37 minutes each, while tile-route-14 averaged 4.5 minutes a pass.
Both runs' final global routes have no overflow, and this run's demand is lower on every layer but M6 (28.6% against 27.5%).
The run was stopped by its id in its 17th pass at the session's end, without a routed database; the ECO, the final stage and sign-off were not run.
The tile's last sign-off stays tile-signoff-9, and its rows in signoff/pending are unchanged.
No layout picture goes with this record, since no routed database was written.

The second repair's incremental route (tile-route-15b)
------------------------------------------------------

tile-route-15b is the same global routing stage on the same clock-routed database (``4_3_clock.odb`` of this run), in a second worktree with ``global_route_second_repair`` set to 0 and nothing else changed, at the same thread counts (``THREADS=8`` for global routing, 14 for detailed routing).
Its first full route and repairs repeat this run's exactly (-249.3 ps before repair, 282 pins over the slew limit and -80.9 ps on the full re-route).
Its detailed routing ran beside this run's and was stopped by its id after the first pass::

                       markers after pass 1   M2 shorts   M6 shorts   M2 end-of-line keep-outs
   tile-route-15       36,083                 3,900       1,803       7,954
   tile-route-15b      29,039                 2,616       1,032       7,026
   tile-route-14       28,714                 2,564       1,067       6,816

The incremental route of the second repair's 351 nets and 183 cells therefore adds about 7,000 markers to the first pass on every layer.
The routing then converges far more slowly.
At global route the second repair is worth keeping: setup -10.9 ps against -80.9 ps, and 83 slew pins against 282.
Its incremental route is not worth keeping.
The next step is a full global route after the second repair in place of the incremental one, judged at the first pass of detailed routing against tile-route-15b's 29,039 markers, and at global route by its slew pins and setup.
``global_route_second_repair`` stays 1 in ``flow/tile/setup.tcl`` until that run decides it.
