Partition on the mended link resets and header check (port-route-12, port-signoff-15, port-signoff-16)
======================================================================================================

Rebuild r15: a clean build folder, ``make -j2 THREADS=7 DRT_THREADS=14 port-final tile-final`` from branch ``closure15`` at ``53241fa``, the partition's detailed routing beside the tile's stages.
The RTL against port-route-11 has the link resets' ``reset_follow`` cells (the transmit FIFO's two sides and the receive FIFO's core side) and the header check in the receive link stage, which a header with a failed CRC-8 or the reserved type no longer opens a cell through.
Synthesis gives 23,371 cells (23,149 before).

The stages
----------

::

   4_1_tree:  cts: tx_clk ungated 125.7 ps, gated 115.7 ps      (port-route-11: 110.7, 115.7 ps)
   4_2_shift: 814 hold buffers; 4_cts: worst setup 10.4 ps (ss), worst hold 10.0 ps (ff)
   5_1_grt:   worst setup 5.8 ps (ss), worst hold 7.4 ps (ff), 120 hold buffers
   detailed routing: 12,900, 2,105, 1,805, 130, 23, 4, 0 markers, 57 minutes on 14 threads, 132,891 um
   5_3_eco:   hold 67 registers swapped to a slower threshold voltage, no cell added
   6_final:   worst setup 10.6 ps (ss), worst hold 2.7 ps (ff)

Sign-off on the first ECO (port-signoff-15, recorded)::

   FAIL  slack   setup/func/SS: -0.018294 ns, cfg_wr_addr[8] to u_receive.u_tables.write_enable[1]; 21 of 12849 endpoints miss
                 output_hold/func/FF: -0.002192 ns, tx_data_link[44] to tx_data[44]; 7 of 200 endpoints miss
   FAIL  clocks  slew/func/TT: 64.655 ps (at most 60), tx_data_link[0]/CLK; 10 of 6395 pins over

The flow's sessions had read +10.7 ps setup, +0.5 ps output hold and 57.5 ps of clock-pin slew at TT on the same paths and pins, so the ECO saw nothing to repair.
The setup misses start at the configuration write inputs, whose budget counts from the core registers' mean arrival, and pass three hold buffers (about 90 ps) on the way to the routing tables.
The slew is on the 68 link registers of the named transmit buffer ``tx_clk_link`` (a ``BUFx12f``), which sit along the outer edge.

ECO with margins
----------------

The partition's ECO now has a clock step at TT, which takes the driver of any clock net whose register pins pass 50 ps to the next drive strength, and margins of 30 ps for setup and 5 ps for hold against the differences above; setup repair keeps the hold buffers (``-skip_buffer_removal``).
It was run from the same routed database in a second worktree at ``97e22ab`` (``make THREADS=8 DRT_THREADS=8 port-final``)::

   eco: clock: tx_clk_link BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
   eco: hold: 38 cells added, 147 cells beside them, 207 nets to reroute;  5_3_eco_hold: worst hold 5.10 ps (ff)
   5_3_eco_setup: worst setup 30.16 ps (ss), 2 cells resized
   detailed routing: stopped once on DRT-1231 at u_transmit.u_fifo.g_entry[24].word[37]/D, then 1,376 to 371 markers in 10 passes
   6_final: worst setup 19.7 ps (ss), worst hold 1.0 ps (ff)

The router's 371 markers are 358 metal-spacing markers on M1 and M2, almost all between clock nets under the tree's non-default rule and their neighbours, 10 shorts and 3 others.
Sign-off's routing check, which holds non-default nets to the LEF's spacing, and its DRC and LVS pass on this layout; the markers were not examined further.

port-signoff-16 (``--record``, ``-j 6``)::

   SIGNOFF FAIL port: 25 passed; failed: slack, clocks
   FAIL  slack   setup/func/SS: -0.008672 ns, cfg_wr_addr[11] to u_receive.u_tables.write_enable[3]; 5 of 12849 endpoints miss
   FAIL  clocks  slew/func/TT: 64.224 ps (at most 60), tx_data_link[0]/CLK; 9 of 6395 pins over (and the same in shift)

.. list-table::
   :header-rows: 1

   * - Figure
     - port-signoff-14 (port-route-11)
     - port-signoff-15 (first ECO)
     - port-signoff-16 (ECO with margins)
   * - setup, ``func``, SS
     - +5.2 ps
     - -18.3 ps, 21 endpoints
     - -8.7 ps, 5 endpoints
   * - output hold, ``func``, FF
     - +1.5 ps
     - -2.2 ps, 7 outputs
     - +1.0 ps
   * - clock-pin slew at TT
     - met
     - 64.7 ps, 10 pins
     - 64.2 ps, 9 pins
   * - IR drop
     - 0.216%
     - not read
     - 0.217% (VDD), 0.186% (VSS)
   * - standard-cell power, TT
     - 6.984 mW
     - 6.981 mW
     - 6.981 mW
   * - cell area
     - 4,373.5 µm²
     - 4,413.2 µm²
     - 4,415.0 µm²

Bench 17 of 17, gate-level simulation 24 of 24, coverage, mutants (survivors 93 and 109 in the control draw), equivalence, ``rtl``, crossings, DRC and LVS pass.
``scripts/hold_buffers.tcl`` on the first ECO: 1,491 hold buffers, 2.46% of standard-cell area; ``scripts/slvt_share.tcl``: 3.94% SLVT; ``tests/scan_shift.sh port``: 4 chains, 6,371 flops, pass.
The larger buffer took 0.4 ps off the clock-pin slew, so the slew is the wire along the edge and needs the 68 registers split over two buffers in the clock stage; the setup miss needs more than the ECO's 30 ps margin on the configuration inputs.
Neither is done yet, and both stand in signoff/pending.
The layout picture is ``runs/images/port_route12_final.png`` (after the ECO with margins).
