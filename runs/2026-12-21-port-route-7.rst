Partition on the second idle-power RTL, with gated registers timed in shift (port-route-7)
==========================================================================================

The partition was built from synthesis with ``make port-final`` in a work tree of its own, on eight threads for every step and ten for detailed routing, from the RTL of port-route-6 (leaf gates on the credit counts and the cell buffer's cell state, tree clusters of 30 within 60 µm, the lowered-limit fix D10) and with the flow's library copies that drop the clock gates' falling-arc condition, so that the flow times the gated registers in ``shift`` as sign-off does (run port-signoff-4).

First attempt: chains stitched by location
------------------------------------------

On commit ``0522d03`` the shift-mode hold stage after the tree stopped:

.. code-block:: text

   4_2_shift_before: worst setup 792.6 ps (ss), worst hold -28.5 ps (ff)
   [INFO RSZ-0046] Found 4031 endpoints with hold violations.
       final |       0 |    3693 |            0 |    +6.3% |  -5.411 | -126.997 | u_transmit.u_fifo.u_read_gray_sync.first_stage[0]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

With the gates' rising edges passed, 4,031 of the 6,370 chain endpoints were within the 10 ps hold margin, against 60 in port-route-5, where the flow saw the ungated registers alone.
The chains were stitched by location, row by row, so about every second shift path ran from a flop behind one clock gate to a flop behind another, or between a gated branch and the ungated tree, whose arrivals differ by a gate and its subtree.

Fix (commit ``4a8e9f0``): a chain visits the flops behind one gate together, gated groups first by their centres and the ungated flops last, since a shift path from a gated branch into the ungated tree launches late and captures early.
The stitching reports 15 gated groups and 89 ungated flops on the ``rx_clk`` chain, 3 and 122 on ``tx_clk``, and 74 and 231 on the two ``core_clk`` chains (6,370 flops on 4 chains as before).

Second attempt
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (FF)
     - Note
   * - Synthesis
     -
     -
     - 23,149 cells
   * - Placement
     - +23.9 ps
     - -6.5 ps
     - 22,761 cells placed
   * - Shift-mode hold after the tree
     - +793.1 ps (shift)
     - -28.5 ps before, +8.5 ps after
     - 425 endpoints within the margin, 724 hold buffers (3,693 and no convergence with the chains by location)
   * - Repair after the tree
     - -22.0 ps before, +10.5 ps after
     - -84.9 ps before, +10.0 ps after
     - 59 setup endpoints; 597 hold buffers
   * - Global routing
     - -27.4 ps before repair, +8.1 ps after
     - -0.4 ps before, +7.3 ps after
     - 9 buffers for setup, 144 hold buffers
   * - Detailed routing
     -
     -
     - 11,255, 1,817, 1,405, 75, 8, 8 and 0 violations in 2 h 14 min on ten threads
   * - ECO, ``shift``
     -
     - -8.4 ps before, +5.6 ps after
     - 37 hold buffers, 528 nets rerouted
   * - ECO, ``func``
     - +0.9 ps
     - +5.2 ps
     - nothing to repair

The ECO's functional session then stopped in detailed routing on ``DRT-1231`` at a scan flop's ``SE`` pin, beside none of its cells, and its retry could not find the pin, because the database holds the name with its brackets escaped (fixed in commit ``09f8df7``, which this run's work tree took on top of ``4a8e9f0``).
Run again, the session's routing met ``DRT-1231`` at a second pin after its first two passes (2,012 and 421 violations) and started its third and last attempt, which was still running when this record was written.
Commit ``55f5583`` since frees the wires of the cells beside such a pin too.

Sign-off on the routed database before the ECO
----------------------------------------------

So that the second idle-power attempt is measured in this session, the final stage was run on the detailed route itself (``FINAL_INPUT=5_2_route``, in a second work tree at the same commit), without the ECO's 37 shift-mode hold buffers: +17.4 ps setup at SS and +3.1 ps hold at FF by the flow after extraction.
That database is the one that run port-signoff-5 and the idle measurement port-idle-3 judge.

- Hold buffers 1,461, 2.44% of the standard-cell area (``scripts/hold_buffers.tcl``), against 3,089 and 5.03% in port-route-5: with the chains kept by gate, the shift stage needed 724 buffers where the chains by location had needed 3,693 and more.
- SLVT 3.94% (990 of 25,104 cells, ``scripts/slvt_share.tcl``).
- Scan shift simulation on its netlist: ``scan-shift: PASS port 4 chains, 6370 flops``.
- Clock-tree census (``scripts/clock_tree_census.tcl``): 53 free-running core tree buffers and 239 ungated core registers (63 and 387 in port-route-5); 20 and 95 on ``rx_clk``, 15 and 128 on ``tx_clk``.

port-signoff-5
--------------

``signoff run signoff/port.toml`` in the second work tree (6 jobs, 30 minutes beside the ECO's routing):

.. code-block:: text

   OPEN  slack        38 of 39 items passed
           fail hold/shift/FF: -0.000456 ns (at least 0), u_transmit.u_fifo.g_entry[29].word[29]$_DFF_P_/QN to u_transmit.u_fifo.g_entry[29].word[30]$_DFF_P_/SI; 1 of 12842 endpoints miss, by 0.000456 ns in all
   FAIL  record       18 of 22 items passed
           fail cell_area_um2: 4360.4, recorded as 4476.8 (within 89.5)
           fail hold_slack_ns: -0.000456, recorded as -0.021979 (within 0.0188)
           fail power_mw: 7.2224, recorded as 7.5934 (within 0.152)
           fail wire_length_um: 1.2953e+05, recorded as 1.2694e+05 (within 2.54e+03)
   SIGNOFF FAIL port (not signed off): 26 passed; failed: record; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every other check passes: lock, placement, size, structure, design, equiv, lvs, grid, parasitics, electrical, corners, crossings, exceptions, constrained, clocks, sdc, routing, bench, coverage, rtl, power, gatesim, ir, drc, mutants and goals.
The ``record`` check fails because the figures moved from port-signoff-4's; they were recorded again with ``--record --only`` on the checks that give them.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-signoff-4 (port-route-5 after its ECO)
     - port-signoff-5 (port-route-7 before its ECO)
   * - Setup, ``func``, SS
     - +9.9 ps
     - +23.1 ps
   * - Hold, ``func``, FF
     - +2.8 ps
     - +3.1 ps
   * - Hold, ``shift``, FF / TT / SS
     - -22.0 / -14.1 / -3.2 ps (399, 127, 2 endpoints)
     - -0.46 ps (1 endpoint) / +9.0 / +26.2 ps
   * - Cell area
     - 4,476.8 µm²
     - 4,360.4 µm²
   * - Power at full load (TT)
     - 7.593 mW
     - 7.222 mW
   * - IR drop
     - 0.22% (1.57 mV)
     - 0.27% (1.92 mV)
   * - Port skew, clock-pin slew at TT
     - 57.7 ps, 59.6 ps
     - 52.4 ps, 56.5 ps

The one shift-mode miss is a step inside one clock gate's group of transmit FIFO entries, which the ECO's shift session repairs by the flow (+5.6 ps); no sign-off run on the ECO database exists yet, so ``port:slack`` stays in ``signoff/pending``.

Clock insertion on the flow's extraction of the same database (``LEVEL=port VIEWS=flow tests/flat_checks.sh clocks``):

.. code-block:: text

   clock_targets: insertion core_clk            5020    164.3    182.1    203.1    600.0
   clock_targets: insertion rx_clk              1083    130.6    136.6    145.8    350.0
   clock_targets: insertion tx_clk               287    115.0    130.7    135.9    350.0
   clock_targets: unscheduled core_clk skew 38.7 ps over 5020 sinks (164.3 to 203.1), limit 100.0
   clock_targets: unscheduled core_clk skew 38.2 ps over 5020 sinks (108.3 to 146.5), limit 100.0   (FF)

The clusters of 30 within 60 µm took the core tree's latest sink from 219.9 to 203.1 ps at SS and its skew from 57.9 to 38.7 ps; it is still 3.1 ps over the 200 ps share, and the ``tx_clk`` tree's latest sink came to 135.9 ps (146.9 ps before).
