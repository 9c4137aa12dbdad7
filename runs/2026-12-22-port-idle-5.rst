Partition idle power, third attempt (port-idle-5)
=================================================

The partition built by ``make`` from main at ``8247685``, after its ECO, draws 1.835 mW at idle against 7.219 mW at full load at TT, 25.4% (run port-idle-4, the same figures as port-idle-3).
Its census (``scripts/clock_tree_census.tcl`` on ``6_final.odb``) splits the 53 free-running ``core_clk`` buffers, 0.723 mW at idle, as follows:

.. list-table::
   :header-rows: 1

   * - Part of the tree ahead of the gates
     - Buffers
   * - pin buffer
     - 1
   * - tree to the 74 core gates (two levels, then 19 leaf buffers of four gates each)
     - 21
   * - tree to the 239 ungated registers
     - 12
   * - delay buffers of the latency balancer ahead of gates only
     - 15
   * - delay buffers in series ahead of the ungated registers' tree
     - 4

Every gate stood at the centre of its registers, so the gates' tree spanned the partition, and the tree builder clusters the gates four to a leaf buffer by default (``-macro_clustering_size``), whatever their spread.
The latency balancer then delays the gates with the shorter subtrees by buffers ahead of them, and those run at idle as well.

The clock stage (``flow/port/cts.tcl``) now does three things:

- Each ``core_clk`` gate is placed on the line from the clock pin to the centre of its registers, at most 12 µm from the pin, so that the gated trees carry the distance. The receive and transmit gates stay beside their registers.
- The gates are clustered ten to a leaf buffer within 30 µm. With 30 to a cluster, the size that the registers use, the tree builder stopped on an assertion in ``SinkClustering::findBestMatching`` while it clustered the 15 ``rx_clk`` gates within 30 µm, and stopped again with a 60 µm diameter (that log was overwritten before its net was read).
- Every delay buffer whose cone holds only buffers and gates is taken out, and a buffer of the same cell is put behind each gate in that cone, so that the arrivals stay and the buffers stop with their gates.

A clock path still passes at most one gate, because the change moves gates and buffers and adds no gate.

At the tree stage (``4_1_tree.odb``, placement parasitics) the change gives:

::

   cts: 60 delay buffers put behind their gates
   cts: core_clk ungated 190.6 ps, gated 161.1 ps
   cts: delaybuf_21_core_clk taken out
   cts: delaybuf_22_core_clk taken out
   cts: core_clk ungated 163.5 ps, gated 161.4 ps
   census: core_clk free buffers                                                      27
   census: core_clk gated buffers                                                    680
   census: rx_clk free buffers                                                        18

The 27 free-running core buffers are the pin buffer, ten for the gates (two levels and eight leaf buffers), the twelve of the ungated registers' tree and four delay buffers in series ahead of it.
The latest core sink came to 189.4 ps at SS against 193.5 ps on main's tree stage, and the gates' earliest arrival to 64.3 ps against 63.3 ps.
Hold repair inserted 792 buffers in the shift session, 548 in the functional one and 138 after global routing (724, 597 and 144 on main).

The routed partition was measured by sign-off's power check at TT (``signoff run signoff/port_idle.toml --only power``) and by the full sign-off run port-idle-5-full, which gives the full-load figure:

::

   figures: power_mw=1.5549
   clock_targets: insertion core_clk            5020    160.2    177.3    195.9    600.0
   clock_targets: unscheduled core_clk skew 35.7 ps over 5020 sinks (160.2 to 195.9), limit 100.0
   hold_buffers: 1475 hold buffers, 107.5 um2, 2.46% of standard-cell area (limit 8.0%)

.. list-table::
   :header-rows: 1

   * - Figure
     - port-idle-4 (main)
     - port-idle-5
   * - Idle power (TT)
     - 1.835 mW
     - 1.555 mW
   * - Full-load power (TT)
     - 7.219 mW
     - 6.982 mW
   * - Idle share of full load
     - 25.4%
     - 22.3%
   * - Free-running ``core_clk`` buffers, idle / full load
     - 53, 0.723 / 0.723 mW
     - 27, 0.443 / 0.443 mW
   * - ``core_clk`` gated buffers, idle / full load
     - 620, 0.068 / 0.664 mW
     - 680, 0.073 / 0.703 mW
   * - ``core_clk`` gates, idle / full load
     - 74, 0.043 / 0.057 mW
     - 74, 0.052 / 0.069 mW
   * - Free-running ``rx_clk`` buffers, idle
     - 20, 0.183 mW
     - 18, 0.170 mW
   * - Ungated ``core_clk`` registers, idle
     - 239, 0.324 mW
     - 239, 0.324 mW
   * - ``core_clk`` insertion at SS (flow extraction)
     - 165.2 to 201.5 ps, skew 36.3 ps
     - 160.2 to 195.9 ps, skew 35.7 ps
   * - Hold buffers
     - 1,461, 2.44%
     - 1,475, 2.46%
   * - Final stage, setup at SS / hold at FF
     - +16.2 / +5.8 ps
     - +24.1 / +3.5 ps
   * - Sign-off
     - PASS (port-signoff-9)
     - FAIL on ``record`` only, setup +8.1 ps, hold +4.3 ps (port-idle-5-full)

The insertion figures are ``clock_targets.tcl`` at SS on the flow's extraction of each ``6_final`` database (``LEVEL=port VIEWS=flow``), so main's is 201.5 ps on today's build against 203.1 ps in port-route-7.
The free-running core tree lost 26 buffers and 0.280 mW.
The 27 that are left draw 16.4 µW each against 13.6 µW before, because the leaf buffers now drive ten gates and the ungated registers' tree is unchanged and spans the partition.
The gates draw 9 µW more at idle. That cause was not read, and the slower clock edge at their pins, now ten to a leaf buffer, is the likely one.
The latest core sink came 5.6 ps earlier and inside the tree's 200 ps share. The path to it was not read.

Sign-off printed ``SIGNOFF FAIL`` on one check, ``record``, because the figures recorded in ``runs/signoff.csv`` are those of the previous layout:

::

   fail power_mw: 6.9824, recorded as 7.2222 (within 0.144)
   fail wire_length_um: 1.3306e+05, recorded as 1.2953e+05 (within 2.59e+03)

Every other check passed.
The figures were then recorded with ``signoff run signoff/port.toml --record`` on the same database (run port-signoff-10), which printed ``SIGNOFF PASS port: 27 passed``, and the change was adopted: ``flow/port/cts.tcl`` is that of commit ``c0587ea``.
The tile of tile-route-7 was built on the partition before the change, so the tile's figures do not yet include it.
This is the third attempt at the idle limit. Its figure, 1.555 mW against 6.982 mW (22.3%), is the best so far and misses 15% by 0.51 mW.
What limits it is the clock that runs at idle ahead of every gate: the 27 free-running core buffers (0.443 mW), the 239 ungated core registers (0.324 mW) and the receive and transmit trees with their ungated registers (0.550 mW), together more than the gap.
Not run: the tile against this partition, the scan-shift and four-state scripts, and ``tests/flat_checks.sh timing``.
