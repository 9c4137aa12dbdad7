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

The routed partition had not come out of detailed routing (third pass of four threads, 1,583 violations after the second) when this record was written, so idle and full-load power, the routed core insertion and sign-off have not been run on it.
