Partition ECO by threshold-voltage swaps, and its sign-off (port-eco-2)
=====================================================================

The ECO stage of run port-route-7 (the second idle-power RTL, chains kept by clock gate) had placed 37 shift-mode hold buffers and then stopped three times in detailed routing with ``DRT-1231`` on pins that its edits did not touch (a scan flop's ``SE``, then a receive FIFO flop's ``D``, then a transmit FIFO flop's ``SI``), each attempt about 20 minutes a pass after 1,527 violations in its first.
Sign-off on the detailed route before the ECO (port-signoff-5) had left a single miss:

::

   fail hold/shift/FF: -0.000456 ns (at least 0), u_transmit.u_fifo.g_entry[29].word[29]$_DFF_P_/QN to u_transmit.u_fifo.g_entry[29].word[30]$_DFF_P_/SI; 1 of 12842 endpoints miss, by 0.000456 ns in all

Diagnosis
---------

The flow's ECO saw another picture: its worst shift-mode hold was -8.4 ps on ``in_data[15]`` into ``in_data[17]``, and sign-off's failing endpoint stood at +0.33 ps, outside its five worst.
The same path reported three ways on the routed database, with the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Session
     - Launch clock leaf ``clkbuf_3_1__f_u_receive.u_buffer.output_clk``
     - ``in_data[15]`` to ``in_data[17]``
     - ``word[29]`` to ``word[30]``
   * - SS and FF loaded, ``read_spef`` once (the ECO as it was)
     - 9.72 ps, 5.63 fF
     - -8.41 ps
     - +0.33 ps
   * - FF loaded alone
     - 28.94 ps, 6.56 fF
     - +8.33 ps
     - -0.46 ps
   * - SS and FF loaded, ``read_spef -corner`` for each
     - 28.94 ps, 6.56 fF
     - +8.33 ps
     - not reported

With two corners loaded, ``read_spef`` without ``-corner`` left the fast corner on no extracted parasitics, so the ECO repaired hold against estimates at FF.
One corner loaded, or one read for each corner, gives sign-off's -0.46 ps on its endpoint, and sign-off's own SPEF gives the same figures as the flow's.
The tile's clock comparison and the hand-off SDC read the file the same way; they now read it for every loaded corner (``read_spef_corners``, ``flow/lib/platform.tcl``), as the final stage already did.

Fix
---

``flow/port/eco.tcl`` now runs three sessions of one mode and one corner each: shift-mode hold at FF, functional hold at FF, functional setup at SS.
In the hold sessions, the launching register of every endpoint within 5 ps is first swapped to the next slower threshold voltage of its footprint (SLVT to LVT, LVT to RVT), which leaves every wire in place; buffers follow only for a miss that is left, and the setup session gives a swapped register its first master back if its paths miss setup.
Only nets that a session left without wires are routed, with the ``DRT-1231`` retries of before.

Run
---

On port-route-7's detailed route (``5_2_route``), in the work tree of port-route-7 with this stage (commit ``6fff32b`` there, the same script as ``0e4313d`` here), 8 threads:

::

   5_3_eco_shift_before: worst hold -0.46 ps (ff)
   eco: shift: 5 registers swapped to a slower threshold voltage, worst hold now 2.22 ps
   eco: shift: 0 cells added, 0 cells beside them, 0 nets to reroute
   5_3_eco_hold_before: worst hold 5.15 ps (ff)
   eco: hold: 0 registers swapped to a slower threshold voltage, worst hold now 5.15 ps
   5_3_eco_setup_before: worst setup 17.38 ps (ss)
   eco: setup: 5 swapped registers meet setup
   eco: 0 nets without wires
   6_final: worst setup 17.4 ps (ss), worst hold 5.2 ps (ff)

The five registers, all ``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_R``, with their shift-mode hold slack before the swap: ``u_transmit.u_fifo.g_entry[29].word[29]`` (-0.46 ps), ``u_receive.u_fifo.g_entry[12].word[24]`` (2.66), ``u_receive.word3_data[2]`` (3.11), ``u_receive.u_buffer.word_data[11]`` (4.27), ``u_transmit.u_fifo.g_entry[26].word[20]`` (4.80).
The three sessions took about three minutes in all; no cell was added, so the hold-buffer share (2.44%) and the SLVT share (3.94%) of port-route-7 stand.

.. image:: images/port_eco2.png
   :width: 400

Sign-off
--------

``signoff run signoff/port.toml`` (8 jobs) on the ECO's final database, run port-signoff-6, passed every check but ``record``, whose figures were those of port-signoff-4 in that work tree, and failed the ``port:slack`` row of ``signoff/pending`` because nothing failed under it any more; the row was removed.
Worst slack by mode and corner in that run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``func``
     - +23.1 / +122.5 / +170.8 ps
     - +29.8 / +14.8 / +5.2 ps
   * - ``shift``
     - +790.5 / +827.7 / +846.8 ps
     - +29.8 / +14.3 / +4.9 ps

With the row removed and ``runs/signoff.csv`` as this branch keeps it (the figures of port-signoff-5), the full run was repeated with ``--record`` (6 jobs, 30 minutes), run port-signoff-7:

::

   SIGNOFF PASS port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=23149 die_area_um2=7121.6 core_area_um2=6760.5 cell_area_um2=4360.4 wire_length_um=1.2953e+05
            power_mw=7.2222 period_ns=0.941 setup_slack_ns=0.023091 hold_slack_ns=0.00486 timed_endpoints=26125 ...

Every check passed: lock, placement, grid, size, structure, design, parasitics, electrical, slack (39 of 39), corners, crossings, lvs, routing, clocks, constrained, exceptions, sdc, power, bench (17), rtl, coverage, gatesim (24 of 24), ir, drc, mutants and goals.
The figures went into ``runs/signoff.csv``; against port-signoff-5 only the hold slack moved (-0.46 to +4.86 ps), the power by 0.2 µW and the timed endpoints by six.
That run was made in the work tree of port-route-7 (its commit ``4a8e9f0`` with the ECO stage, the pending row and the branch's ``runs/signoff.csv`` on top), so it signs off that database, not a build from this branch's head; the partition built again from a clean checkout of this branch was still in detailed routing when this record was written.

Not run on this database: the idle-power configuration (the swaps change five registers' clock-to-output only; port-idle-3's figure was measured before them), the flat timing script and the clock-target script (clocks unchanged by the swaps).
