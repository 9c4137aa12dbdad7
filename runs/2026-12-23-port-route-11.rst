Partition with the link held in test mode (port-route-11, port-signoff-14, views-3)
===================================================================================

Rebuild r12: a clean build folder, the partition by ``make THREADS=7 DRT_THREADS=6`` (its detailed routing ran beside the tile's stages) from branch ``closure12`` at ``834f591``.
The one change against port-route-10 is in the RTL: while ``test_mode`` is high the partition holds ``tx_valid``, ``tx_ctrl``, ``tx_data`` and ``tx_clk_out`` low.
The forwarded clock passes a named AND gate (``u_tx_clk_out_gate``, an ``AND2x2_ASAP7_75t_L`` instantiated in ``port_partition``), which the clock stage keeps in place of the old buffer chain, and each link output an AND after its register (mapped to a NOR2 with the register's QN).

Why
---

In ``shift`` the tile's output budget counts from the mean arrival of the core registers, which the tile's core tree puts about 300 ps after the transmit registers.
tile-signoff-6 read output hold at SS of -161.5 ps on ``p4_tx_clk_out``, -92.8 ps on ``tx_data``, -75.6 ps on ``tx_ctrl`` and -66.8 ps on ``tx_valid``, on 277 of the tile's 580 outputs.
Delay on these outputs would have pushed them out of their 510 ps functional window, so the design holds them instead.
As a consequence a neighbour's forwarded clock can no longer clock this tile's receive chains in test, and the chip's test clock path must reach every ``p<n>_rx_clk`` (integration notes, Scan).

The testbench's ``idle`` run now raises ``test_mode`` for 80 transmit clock periods at its end and fails on any link output or forwarded clock that is not 0, sampled on both edges of ``tx_clk``.
It failed on two deliberately wrong copies of the RTL (the gate's enable tied high, and ``tx_data`` ungated) and passes on the design; every other run passes unchanged (sign-off ``bench`` at both levels).
``tests/four_state.sh`` passes.

The stages
----------

::

   4_1_tree:  cts: tx_clk ungated 110.7 ps, gated 115.7 ps      (port-route-10: the same)
   4_2_shift: 608 hold buffers; 4_cts: worst setup 5.0 ps (ss), worst hold 10.0 ps (ff)
   5_1_grt_before_repair: worst setup -7.2 ps (ss), worst hold -2.7 ps (ff)
   5_1_grt: worst setup 8.6 ps (ss), worst hold 5.4 ps (ff)      127 hold buffers
   detailed routing: 12,098, 1,860, 1,667, 168, 10, 1, 1, 0 markers, 92 minutes on 6 threads, 132,316 um
   5_3_eco: shift 4 and hold 48 registers swapped to a slower threshold voltage, no cell added, no wire changed
   6_final: worst setup 10.6 ps (ss), worst hold 5.4 ps (ff)

Sign-off
--------

port-signoff-14 (``--record``, ``-j 4``)::

   SIGNOFF PASS port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - port-signoff-13 (port-route-10)
     - port-signoff-14 (port-route-11)
   * - setup, ``func``, SS
     - +8.5 ps
     - +5.2 ps
   * - hold, ``func``, FF
     - +5.0 ps
     - +1.5 ps (``tx_data[33]`` output hold against ``tx_clk_out``)
   * - hold, ``shift``, FF
     - +5.0 ps
     - +0.8 ps
   * - link output setup against ``tx_clk_out``, SS
     - +261.0 ps
     - +232.2 ps
   * - IR drop
     - 0.277%
     - 0.216%
   * - standard-cell power, TT
     - 6.981 mW
     - 6.984 mW
   * - cells, cell area
     - 25,149, 4,369.6 µm²
     - 25,080, 4,373.5 µm²

In ``shift`` the link outputs and ``tx_clk_out`` have no timing path any more; the only partition output timed there is ``scan_out``.
``scripts/hold_buffers.tcl``: 1,370 hold buffers, 2.28% of standard-cell area (limit 8%); ``scripts/slvt_share.tcl``: 4.01% SLVT (1,005 of 25,080 cells).

Views (views-3)
---------------

``make port-views`` and ``tests/check_views.sh port case``: setup, hold and the latest clock-to-output within 1.1 ps of flat timing at SS and FF; the earliest clock-to-output later than flat timing by up to 20.0 ps at SS (393 figures over the check's 10 ps) and 10.2 ps at FF (8 figures), as in views-2, since a view holds one clock-to-output table.
The wrong-view case (``tests/cases/views_wrong_arc.tcl``, 25 ps on ``tx_clk_out``) fails as it must.
The ``views`` row in signoff/pending stays.

The layout picture is ``runs/images/port_route11_final.png``.
