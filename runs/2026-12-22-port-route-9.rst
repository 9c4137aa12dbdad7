Partition built on a new machine at other thread counts (port-route-9)
======================================================================

The build folder did not survive a change of machine again, so the partition was built by ``make -j2 THREADS=7 DRT_THREADS=8 port-views build/tile/3_place.checked`` from a clean checkout of ``46616e1`` (the adopted clock stage of port-idle-5), with ``build/`` empty and the tile's placement beside it.
port-route-8 was built with ``THREADS=8 DRT_THREADS=10``; a flow step repeats exactly only at the same thread count, so this layout is not port-route-8's or port-idle-5's.
Detailed routing took about 80 minutes on eight threads with the tile's stages running beside it, and left no violation; the partition's final stage gave setup +24.5 ps at SS and hold +4.2 ps at FF.

Sign-off (port-signoff-11)
--------------------------

``signoff run signoff/port.toml -j 4 --record`` on it, 14 minutes:

::

   FAIL  electrical   7 of 13 items passed, 378 s
           fail slew/func/SS: 39 pins over; worst _28074_/A1 0.3576 ns (at most 0.32), _28073_/A 0.3575 ns (at most 0.32)
           fail slew/func/FF: 41 pins over; worst _28074_/A1 0.3768 ns (at most 0.32), _28073_/A 0.3766 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 379 s
   figures: ... cell_area_um2=4369.1 wire_length_um=1.3312e+05 power_mw=6.9861 setup_slack_ns=0.010311 hold_slack_ns=0.004566 ...
   SIGNOFF FAIL port (not signed off): 26 passed; failed: electrical

All 39 pins are loads of one net, ``net1122``, driven by the placement buffer ``place1122`` (BUFx10) across 106 loads.
The flow's own final report lists the same pins (``6_final.electrical.rpt``, worst 376.75 ps at FF); the routing stage's repair on the global route had not seen them, and the ECO stage repaired timing only.
The record that the run wrote was not kept, since the layout changed after it.

Fix: slew in the ECO stage
--------------------------

The ECO stage's setup step (SS, extracted parasitics) now counts the pins over their slew limit and runs ``repair_design -slew_margin 20`` when there are any, ahead of its setup repair, so that FF, where the slews are about 5% longer, passes too.
A cell that the repairs size to another footprint now has its nets routed again, like a new cell; a threshold-voltage swap keeps its wires.

::

   eco: setup: 39 pins over their slew limit at ss
   eco: setup: 0 pins over their slew limit after repair_design
   eco: setup: 5 cells added, 57 cells beside them, 131 nets to reroute

Detailed routing of those 131 nets had not converged after four passes (about ten minutes each, beside the tile's global routing), when the run was stopped:

::

   [INFO DRT-0199]   Number of violations = 1493.   (first pass; 69 M1 spacing, 154 M2 shorts, ...)
   [INFO DRT-0199]   Number of violations = 743.
   [INFO DRT-0199]   Number of violations = 2065.
   [INFO DRT-0199]   Number of violations = 1122.

The 69 M1 spacing markers stayed from pass to pass, and M1 carries no routing here.
The stage removes every fill cell before its edits and fills the whole partition again after them, decaps included, so one guess was that decaps now stood beside pins and vias that were already routed.
A second attempt noted the fill cells, put each back where it stood unless a new cell covered it, and filled the sites left free with one-site fillers (``fill: 26220 fill cells back in place, 9 under new or resized cells, 33 one-site fillers``); its first pass gave the same 1,493 markers, 69 of them M1 spacing, so the fill is not their cause, and that change was taken back.
The port-route-7 ECO had met 1,527 markers in its first pass after 37 hold buffers, at about 20 minutes a pass, so a first pass of this size after an ECO's edits is not new here; what the M1 markers are was not traced.
The ECO was stopped after its first pass of the second attempt, to leave the cores to the tile's detailed routing, and the partition's database stays as port-route-9 built it (port-signoff-11, FAIL on ``electrical`` alone).

Next
----

Run the ECO's setup step to its end (ten passes) with the cores to itself, read the M1 markers in its report, and sign off the partition again; or repair the one slow net in the routing stage already, where the global route's parasitics missed it.

.. image:: images/port_route9_final.png
   :width: 480
