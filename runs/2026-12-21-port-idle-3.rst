Partition idle power, second attempt (port-idle-3)
==================================================

Sign-off's power check was run on the routed partition of run port-route-7 (its detailed route before the ECO, through the final stage), at TT, over the ``workload`` run inside the full sign-off run port-signoff-5 and over the ``idle`` run's window with all links up and idle (``signoff run signoff/port_idle.toml --only power``).
The RTL is the second attempt at the limit: on top of the first attempt's idle words, leaf gates and root gates (run port-idle-2), the credit counts (``sent``, ``seen_freed``, ``own_received``, ``own_freed``) and the cell buffer's cell state load through leaf gates, and the partition's tree is built in clusters of 30 within 60 µm (run port-tree-1).

::

   total pass 1.836 mW on the run test=idle, mode func, corner TT
   note: activity is counted from 425.6 to 1084.3 ns of the run's 1140.74
   note: activity comes from a run without cell delays, so glitch power is left out

.. list-table::
   :header-rows: 1

   * - Group
     - port-idle-2, workload
     - port-idle-2, idle
     - port-idle-3, workload
     - port-idle-3, idle
   * - Clock network
     - 2.211 mW
     - 1.374 mW
     - see below
     - 1.198 mW
   * - Registers
     - 2.759 mW
     - 0.795 mW
     - see below
     - 0.599 mW
   * - Logic
     - 2.622 mW
     - 0.040 mW
     - see below
     - 0.039 mW
   * - Total
     - 7.593 mW
     - 2.208 mW (29.1%)
     - 7.222 mW
     - 1.836 mW (25.4%)

Idle is 25.4% of full load, against 15%, so the second attempt gains 3.7 points and misses the limit by 0.75 mW (idle at most 1.083 mW at this full load).
Leakage is 0.110 mW of the idle figure.

Ranked by ``scripts/power_by_class.sh``, which classes every cell by what drives its clock pin in the final database (``scripts/clock_tree_census.tcl`` with ``CENSUS_CLASSES``) and sums sign-off's per-instance power:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Workload
     - Idle
   * - ``core_clk`` tree buffers ahead of the gates
     - 53
     - 0.724 mW
     - 0.724 mW
   * - ``core_clk`` ungated registers
     - 239
     - 0.359 mW
     - 0.324 mW
   * - ``rx_clk`` tree buffers, free-running
     - 20
     - 0.182 mW
     - 0.183 mW
   * - ``tx_clk`` tree buffers, free-running
     - 15
     - 0.157 mW
     - 0.157 mW
   * - ``tx_clk`` ungated registers
     - 128
     - 0.160 mW
     - 0.132 mW
   * - ``rx_clk`` ungated registers
     - 95
     - 0.124 mW
     - 0.093 mW
   * - ``core_clk`` tree buffers behind gates
     - 620
     - 0.665 mW
     - 0.068 mW
   * - ``core_clk`` registers behind gates
     - 4,781
     - 1.588 mW
     - 0.044 mW
   * - clock gates
     - 92
     - 0.071 mW
     - 0.051 mW
   * - everything else
     - 45,134
     - 2.581 mW
     - 0.039 mW

The gates on the credit counts and the cell state took the ungated core registers from 387 to 239 and their idle power from about 0.55 to 0.32 mW, and the larger clusters took the free-running core buffers from 63 to 53.
What is left is the clock ahead of the gates: the 53 free-running ``core_clk`` buffers, all BUFx12f in SLVT, draw 0.724 mW, 39% of the idle figure and about 14 µW each, and with the receive and transmit trees the free-running buffers draw 1.06 mW, more than the whole gap to the limit.

The next attempt is chosen from this ranking: the tree ahead of the gates built from smaller buffers (the tree builder is given only BUFx12f today) or with fewer of them, since the gates' clock pins and the ungated registers are its only loads there, and the link capture and output registers and the synchronizers, which make up most of the receive and transmit trees' free-running loads, stay ungated by design.
Three well-founded attempts are counted before the limit is left in ``signoff/pending`` with its best figure; this is the second.

Not measured: the partition after its ECO (37 shift-mode hold buffers), and the tile, which has no routed database on the gated RTL (runs tile-place-5 and tile-place-6).
The ranking script fails on a classed cell that the power report lacks (``tests/cases/power_by_class_unknown_cell.tsv``):

::

   power_by_class: FAIL 1 classed cells not in the power report, first: no_such_cell_in_any_report
