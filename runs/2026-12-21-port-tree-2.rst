Partition tree ahead of the clock gates from smaller buffers (port-tree-2)
=========================================================================

Run port-idle-3 ranked what still draws power at idle: the 53 free-running ``core_clk`` tree buffers, all BUFx12f in SLVT, draw 0.724 mW of the 1.836 mW idle figure, and the next attempt was to build that part of the tree from smaller buffers.
This probe asks what that costs before a full run is spent on it.

The partition's clock-tree stage (``flow/port/cts.tcl``) was run again on the placed partition of the clean build of run tile-route-5 (scripts of commit ``127f0fd``, whose partition scripts are those that built it), four threads, each time with one change to the tree builder's buffer list (``clock_buffers``; the probe scripts lie outside the repository).
Its census (``scripts/clock_tree_census.tcl``) classed the tree cells, and OpenROAD's ``report_power`` at TT summed the free-running ``core_clk`` buffers, on placement parasitics with the clock wires at M5's resistance.
A free-running buffer toggles with its clock in every mode, so its power does not depend on the idle run's activity; the base case reads 0.726 mW here against sign-off's 0.724 mW on the routed partition of port-idle-3.

.. list-table::
   :header-rows: 1

   * - Buffer list
     - Free ``core_clk`` buffers
     - Their power at TT
     - ``core_clk`` insertion, ungated / gated sinks (SS, placement)
   * - BUFx12f (committed)
     - 53: 52 BUFx12f, 1 BUFx16f (the pin buffer)
     - 0.726 mW
     - 167.8 / 164.7 ps
   * - BUFx6f, BUFx12f
     - the same 53 cells: the builder took no BUFx6f
     - not read
     - 167.8 / 164.7 ps
   * - BUFx4f, BUFx6f, BUFx8, BUFx12f
     - 52: 24 BUFx12f, 27 BUFx8, 1 BUFx16f; one level deeper (9)
     - 0.614 mW
     - 186.7 / 178.9 ps

The smaller buffers save 0.112 mW, 1.5 points of the 25.4% idle figure, and lengthen the core tree by 19 ps at placement, where the routed tree is already 3.1 ps over its 200 ps share (run port-route-7).
Not adopted: the saving is a seventh of the gap to 15% (0.75 mW), and the tree's length is a target of its own.
This probe is not counted as the third attempt at the idle limit; what it shows is that the free-running tree cannot close the gap by its buffer size, and that the next attempt has to remove loads ahead of the gates (the 239 ungated core registers, 0.324 mW in port-idle-3) rather than resize the buffers that drive them.
