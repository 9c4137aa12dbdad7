Partition through routing (port-route-1)
========================================

The partition was taken from synthesis to GDS with the RTL at freeze (commit ``dcffecd``), scan chains stitched by location and the clock tree, repair, global and detailed routing stages of the flow.
Figures are the flow's own, at SS for setup and FF for hold, with 5% OCV, both corners loaded in one session and the forwarded-clock checks left out (they are judged by sign-off with one corner loaded).
The final figures use the flow's extraction with the kit's one set of rules.

.. image:: images/port_final.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (FF)
     - Note
   * - Placement
     - +18.7 ps
     - -4.8 ps
     - 22,517 cells, chains of 1,077, 267, 2,488 and 2,488 flops
   * - Clock tree
     - +3.4 ps
     - -36.7 ps
     - 832 tree cells
   * - Repair after the tree
     - +1.9 ps
     - +6.3 ps
     - 1,632 hold buffers, with the scan enable free so that shift paths are repaired too
   * - Global route, before repair
     - -9.3 ps
     - -0.3 ps
     - no overflow; M2 42.9%, M3 49.3%, M4 11.1%, M5 5.4% of resources used
   * - Global route, after repair
     - +7.6 ps
     - -19.4 ps
     - 356 more hold buffers; the misses are ``rx_data`` inputs into ``u_receive.input_data``
   * - Detailed route and extraction
     - +8.3 ps
     - -15.2 ps
     - 0 violations, 127,105 µm of wire, 269,573 vias

Three faults were found on the way and fixed before this run:

- The functional SDC gave every scan pin the core clock, so the rx and tx chains' ends were timed as core paths (``-786.8 ps u_receive.input_data -> scan_out``). Each chain's pins now take its own clock.
- After the first clock tree, ``cfg_wr_addr`` reached the receive tables' clock gates 84 ps late (``-84.0 ps cfg_wr_addr -> u_receive.u_tables.g_gate[4].u_gate.u_icg``), because the gates' clock arrives ahead of the registers'. The decoded table write is now registered (the last RTL change before freeze).
- Repair with ``test_mode`` free timed reset-bypass paths that exist only in test and inserted hold buffers on functional paths (``hold2928`` on ``eg_first``, leaving ``-11.6 ps``). Only ``scan_en`` is now freed, and only for hold repair.

Detailed routing took 70 minutes on 14 threads: 11,157 markers after the first pass, then 1,924, 1,447, 75, 12 and 11, and none after the seventh pass, which alone took 17 minutes.
An earlier run on 8 threads with up to 40 passes was stopped in its seventh pass after 12 minutes with 11 markers still open, and routing now stops after ten passes.

Left open: the hold misses at FF on the ``rx_data`` inputs (the ``input_data`` registers sit 50 ps after the rx clock's mean), sign-off's own figures (its run follows), and the partition's ``tx_clk`` latency of 202.7 ps at SS, above its 120 ps share.

Sign-off run 1
--------------

The first full run of ``signoff run signoff/port.toml`` on this database ended ``SIGNOFF FAIL port (not signed off): 21 passed; failed: rtl, crossings, slack, sdc, exceptions, record``.
DRC, LVS (metal and vias traced to the cells' pins, as the kit has no LVS deck), IR drop, power (7.77 mW), gate-level simulation, coverage and mutants passed.

.. code-block:: text

   fail setup/func/SS: -0.005146 ns (at least 0), cfg_wr_addr[9] to u_receive.u_tables.write_enable[5]$_SDFF_PN0_/D; 6 of 12734 endpoints miss
   fail output_hold/func/FF: -0.082477 ns (at least 0), tx_data[16]$_SDFF_PN0_/QN to tx_data[16]; 67 of 199 endpoints miss
   fail hold/func/FF: -0.016898 ns (at least 0), rx_data[0] to u_receive.input_data[0]$_DFF_P_/D; 40 of 9632 endpoints miss
   fail removal/shift/SS: -0.20839 ns (at least 0), rx_rst_n to u_rx_fifo_reset.stages[0]$_DFF_PN0_/RESETN; 14 of 20 endpoints miss
   fail hold/shift/SS: -0.14007 ns (at least 0), qr_ready[1] to u_transmit.granted_lane[1]$_DFF_P_/D; 533 of 12734 endpoints miss
   fail registers: 1787 of 6364 registers' next states differ from the RTL
   fail unlisted/func: 3714 crossings with no [[crossing]] entry

What followed:

- The forwarded clock left 72 ps after the link data, because the tree builder balanced the ``tx_clk_out`` pin behind 13 delay buffers. The ECO stage takes it back to the tree ahead of that chain.
- The shift SDC timed the tester's budgets against the ideal scan clock, 207 ps ahead of the registers' mean, which gave the shift hold and removal misses and sign-off's ``sdc`` failure (``[-0.2074, 3.793] ns against the mean clock arrival``). It now counts from the mean.
- The crossings are listed in ``signoff/port.toml``, and the one exception without a reason has one.
- The ``rtl`` check finds 76 RTL registers without a partner in the final netlist (``u_transmit.u_credit.seen_freed[2][4]`` and others) and 36 netlist registers without a name, and the registers downstream of them then differ. Synthesis merges registers of equal function, and their names do not survive; sign-off's ``equiv`` check of the synthesized netlist against the RTL passes. This stays open.

ECO attempts
------------

The ECO stage (``flow/port/eco.tcl``) took ``tx_clk_out`` from ``clknet_1_0__leaf_tx_clk`` ahead of the 13 delay buffers, added 103 hold buffers with every other cell locked, and removed the wires of the 207 nets that gained or lost a pin.
Its incremental detailed routing stopped twice on pins that the edits did not touch, after one pass with 394 markers and again after two passes with 424 and then fewer:

.. code-block:: text

   [ERROR DRT-1231] Pin u_transmit.u_fifo.g_entry\[25\].word\[16\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_transmit.u_fifo.g_entry\[12\].word\[39\]$_DFF_P_/SI does not have access point

The fillers are taken out and placed again around the new buffers, which changes the neighbours of cells far from any edit, and with them their pins' access points.
The stage is kept out of the chain until it routes: ``make port-final`` builds the final database from the routed one, as in this run, and ``make port-eco`` runs the stage alone.
The next attempt should leave the fillers in place away from the new buffers, or remove every signal wire and keep the guides.

Sign-off run 2
--------------

The second full run, with the crossings listed and the shift SDC counting from the scan clock's mean, ended ``SIGNOFF FAIL port (not signed off): 21 passed; failed: crossings, sdc, exceptions, record; open: rtl, slack``.
The four failures were the instruction to remove pending rows under which nothing failed any more (``fail pending/*: nothing fails under the pending row port:crossings: remove the row``); with the rows removed, a partial run of those four checks passes.
The run was made with ``--record`` and wrote ``runs/signoff.csv``.

.. code-block:: text

   fail setup/func/SS: -0.005146 ns (at least 0), cfg_wr_addr[9] to u_receive.u_tables.write_enable[5]$_SDFF_PN0_/D; 6 of 12734 endpoints miss
   fail output_hold/func/SS: -0.12348 ns (at least 0), tx_data[15]$_SDFF_PN0_/QN to tx_data[15]; 67 of 199 endpoints miss
   fail hold/func/FF: -0.016898 ns (at least 0), rx_data[0] to u_receive.input_data[0]$_DFF_P_/D; 40 of 9632 endpoints miss
   fail removal/shift/SS: -0.020803 ns (at least 0), rx_rst_n to u_rx_fifo_reset.stages[0]$_DFF_PN0_/RESETN; 6 of 20 endpoints miss
   fail hold/shift/SS: -0.013313 ns (at least 0), u_receive.u_fifo.g_entry[10].word[1]$_DFF_P_/QN to u_receive.link_data[7]$_DFF_P_/SI; 57 of 12734 endpoints miss
