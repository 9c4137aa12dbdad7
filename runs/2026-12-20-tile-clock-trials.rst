Tile clock-tree trials
======================

The tile's clock stages were tried on a scratch copy of the placed tile before the routed partition existed.
The copy was placed against the partition's placement-stage views, whose ``core_clk`` pin carries the unbuffered internal clock net (769 fF), so the partitions' own tree is not judged here.
Every figure is the mean or range of clock arrivals at FF from ``4_2_skew.rpt`` or a probe session, against the mean arrival of the top's registers (the reference).
SRAM timing rests on the typical-only macro views, so these are estimates.

Cause
-----

With the SRAM clock pins on their own trees from a buffer beside the core clock pin, the tree builder left them on long leaf nets (``CTS-0101 Average sink wire length 108.41 um``, ``Leaf buffers 0``).
A bank's write clocks spread from 201 to 304 ps and its read clocks from 202 to 371 ps, against a register mean of 231.6 ps, and a leaf net of eight macro pins had 219 fF and 124 ps of slew.
``-macro_clustering_size`` 1 or 2, ``-macro_clustering_max_diameter`` 10 or 20 and a buffer distance of 30 µm left these figures unchanged.
Left on the tree builder's own macro tree with the clock gates, the SRAM pins arrived 28 to 81 ps after their targets.
Hanging them on the nearest early buffer of the register tree put some on taps up to 480 µm away, and errors reached 413 ps.

Fix
---

Each pair of SRAM clock pins within 20 µm now gets its own leaf buffer (37 in all), the register tree is delayed ahead of its roots until every SRAM pin is early (three buffers, 44 ps at FF), and delay buffers placed at each pin close the remaining gap, never more than fit whole into it.

.. list-table::
   :header-rows: 1

   * - Schedule entry
     - Offset
     - Trial 1, own trees
     - Final trial, leaf buffers and padding
   * - Bank write clocks
     - -45 ps
     - -30.3 to +72.8 ps
     - -46.5 to -36.6 ps
   * - Queue-manager write clocks
     - -45 ps
     - -123.2 to -122.5 ps
     - -50.5 to -50.3 ps
   * - Bank read clocks
     - -45 ps
     - -29.1 to +139.7 ps
     - -47.1 to -37.2 ps
   * - Queue-manager read clocks
     - -45 ps
     - -119.8 to -118.5 ps
     - -51.4 to -51.3 ps
   * - Free-list clocks
     - -45 ps
     - -163.3 to -162.7 ps
     - -49.3 ps

The register mean rose from 225.8 to 269.7 ps at FF with the delay.
Unchecked here: the partitions' tree, slew at the SRAM pins after padding, and anything after the clock stage.
