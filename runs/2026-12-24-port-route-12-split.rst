Partition ECO with the link clock split and sign-off's constraint order (port-route-12, port-signoff-17, port-signoff-18)
=======================================================================================================================

The routed partition of port-route-12 (``build/port/5_2_route.odb`` of rebuild r15) went through the ECO again from branch ``closure16`` at ``dd3585d``, with ``make port-eco port-final port-views THREADS=6 DRT_THREADS=6``, while the tile's global and detailed routing ran beside it.
Against the ECO with margins (port-signoff-16) two things changed:

- Every ECO session and the final report read the extraction, then the SDC, then the extraction again, which is sign-off's order.
  The port budgets take their reference register from the mean clock arrival (``at_mean_arrival``) when the SDC is read.
  Read ahead of the extraction, that reference came from unannotated wires, and the setup step had read the configuration inputs at +19.7 ps where sign-off read -8.7 ps.
- The clock step splits a clock net of more than 32 registers whose clock pins pass 50 ps at TT.
  The split is by position along the net's longer spread, onto the driver and a new buffer of the same cell, each at its half's centre and both fed from the driver's input net.
  Both halves take new net names, so they stay ideal wires until the setup step routes them.
  A first attempt kept the routed extraction on the driver's half, which holds the forwarded clock's gate, so the hold step read that clock 25 ps late against its data and added 111 buffers. It was stopped by its id.
  A second attempt timed new nets on placement estimates under the extraction, and ``repair_timing`` stopped with EST-0104.

The stages
----------

::

   eco: clock: 18 register clock pins over 50.0 ps at tt
   eco: clock: tx_clk_link_net split, 34 pins on tx_clk_link and 34 on tx_clk_link_net_b (BUFx12f_ASAP7_75t_SL)
   5_3_eco_shift: worst hold 6.31 ps (ff), nothing to repair
   5_3_eco_hold:  before -4.87 ps (ff); 58 registers swapped to a slower threshold voltage, 24 cells added; after 5.02 ps
   5_3_eco_setup: before -17.89 ps (ss), about sign-off's own figure before the margins (port-signoff-15: -18.3 ps);
                  20 cells resized, 23 added; after 31.66 ps
   detailed routing: stopped once on DRT-1231 at u_transmit.u_fifo.g_entry[24].word[37]/D (as in port-signoff-16's ECO),
                  then 1,601 to 432 markers, 48 minutes on 6 threads beside the tile's router
   6_final:       worst setup 10.7 ps (ss), worst hold 6.9 ps (ff)

Sign-off
--------

port-signoff-17 (``--record``, ``-j 6``) failed only on the three rows of signoff/pending that no longer had anything under them.
After those rows were removed, port-signoff-18 (``--record``, ``-j 6``) gave::

   SIGNOFF PASS port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   slack   setup/func/SS +10.1 ps (eg_valid to u_transmit.u_egress.input_data[53]); output_hold/func/FF +1.5 ps (tx_data[7])
           hold/shift/FF +6.5 ps; hold/func/FF +6.9 ps
   clocks  slew/func/TT 40.2 ps (at most 60), 0 of 6395 pins over
   ir      0.218% VDD, 0.186% VSS;  power 6.996 mW at TT (workload)

.. list-table::
   :header-rows: 1

   * - Figure
     - port-signoff-16 (ECO with margins)
     - port-signoff-18 (this ECO)
   * - setup, ``func``, SS
     - -8.7 ps, 5 endpoints
     - +10.1 ps
   * - output hold, ``func``, FF
     - +1.0 ps
     - +1.5 ps
   * - clock-pin slew at TT
     - 64.2 ps, 9 pins
     - 40.2 ps
   * - cell area
     - 4,415.0 µm²
     - 4,415.3 µm²
   * - standard-cell power, TT
     - 6.981 mW
     - 6.996 mW

Bench 17 of 17, gate-level simulation 24 of 24, coverage, mutants, equivalence, ``rtl``, crossings, DRC, LVS and IR pass.
Own scripts on this layout:

- ``scripts/hold_buffers.tcl``: 1,498 buffers, 2.48% of standard-cell area, pass.
- ``scripts/slvt_share.tcl``: 4.12% SLVT (1,048 of 25,447 cells), pass.
- ``tests/scan_shift.sh port``: 4 chains, 6,371 flops, pass.

The router's 432 markers after the ECO were not examined. As on port-signoff-16, sign-off's routing check, DRC and LVS pass.
The partition's views were written from this layout, one corner a session.
The tile's sign-off reads them together with this GDS.
The layout picture is ``runs/images/port_route12_split_final.png``.
