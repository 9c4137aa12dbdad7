Partition built by make at make's thread counts (port-route-10, port-signoff-13)
===============================================================================

Rebuild r10: a clean build folder, ``make -j2 THREADS=8 DRT_THREADS=14 tile-final final-pictures tile-clock-compare`` from branch ``rebuild10`` at ``7e1c369`` (the partition's stages do not change after it), so the partition is built by ``make`` from committed files at the thread counts that are make's defaults.
Against port-route-9 (``THREADS=7 DRT_THREADS=8``, failing slew on one placement buffer's 106-load net), the routing stage's ``repair_design`` now keeps 20% of slew and 10% of capacitance in hand, and the timing views give every input pin the kit's 320 ps slew limit (for the tile).

::

   5_1_grt_before_repair: worst setup -27.3 ps (ss), worst hold -1.1 ps (ff)
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO RSZ-0032] Inserted 138 hold buffers.
   5_1_grt: worst setup 8.6 ps (ss), worst hold 6.3 ps (ff)

Detailed routing on 14 threads: 11,968, 1,933, 1,515, 50, 9, 3 and 0 markers, 61 minutes beside the tile's stages, 132,964 µm.
The ECO stage swapped three launching registers to a slower threshold voltage in its shift step, found nothing to repair in its hold and setup steps (0 pins over the slew limit at SS), and changed no wire.
Final stage: setup +24.9 ps at SS, hold +4.1 ps at FF on the flow's extraction.

Sign-off
--------

port-signoff-12 (``--record``): every check passed except that the pending row ``port:electrical`` had nothing left under it (SIGNOFF FAIL for that reason alone); the row was removed and the run repeated as port-signoff-13 (``--record``, ``-j 4``)::

   SIGNOFF PASS port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Slack at SS: setup +8.5 ps (``cfg_port_id[1]`` into the credit limit), hold +26.3 ps; at FF hold +5.0 ps; shift hold +5.0 ps at FF; slew 0 pins over, worst 0.237 ns at SS; IR 0.277%; standard-cell power 6.981 mW at TT; cell area 4,369.6 µm².
``scripts/hold_buffers.tcl``: 1,475 hold buffers, 2.46% of standard-cell area (limit 8%); ``scripts/slvt_share.tcl``: 4.16% SLVT (1,045 of 25,149 cells).

The layout picture is ``runs/images/port_route10_final.png``.
