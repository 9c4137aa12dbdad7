Tile-route-8 after its ECO: final stage and sign-off (tile-signoff-5)
=====================================================================

The final stage of tile-route-8 had been run on its detailed route only (tile-signoff-4); its ECO stage had completed but its final stage had not.
This run takes the ECO database that the last session left in the build cache (``5_3_eco.odb``, on the partition of port-route-9), runs the final stage, GDS and picture on it with the flow of ``14c6d57`` (``FINAL_INPUT=5_3_eco``, the command line that ``make`` gives the stage), and then ``signoff run signoff/tile.toml -j 8`` without ``--record``.
The project's own checks ran on the same databases: ``tests/flat_checks.sh`` (clock targets and flat timing) with the sign-off folders of this run and of port-signoff-11, and ``scripts/idle_power.sh``.

The flow's final stage
----------------------

::

   6_final: every supply pin is connected
   6_final: worst setup -9.8 ps (ss), worst hold 5.1 ps (ff)
       -9.8 ps      1 endpoints  deq_queue -> u_queue_manager.u_link0.u_macro
       -5.3 ps      5 endpoints  deq_queue -> u_queue_manager.gen_queue[21].head_cell

The configuration buses into the partitions (setup -370.5 ps before the ECO) no longer fail in the tile's own timing: the ECO's ``repair_design`` buffered their drivers.
Hold is met at FF (-1.4 ps before the ECO).

Sign-off (tile-signoff-5)
-------------------------

::

   SIGNOFF FAIL tile (not signed off): 21 passed; failed: routing, drc, lvs, record; open: ir, slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Check
     - tile-signoff-4 (detailed route)
     - tile-signoff-5 (after the ECO)
   * - routing
     - 2 markers
     - no marker, no open, no short; fails only because its pending row has nothing left under it
   * - drc, lvs
     - 2 M4.AUX.3, 1 short
     - clean; their pending rows likewise
   * - setup, ``func``, SS
     - -370.5 ps on 327 endpoints
     - -9.83 ps on 32 endpoints (``deq_queue`` into ``u_queue_manager.u_link0``, a regfile's read enable: typical-only view, estimate)
   * - hold, ``func``
     - -12.2 ps SS, -1.4 ps FF
     - +9.2 ps SS, +10.8 ps TT, +5.1 ps FF
   * - hold, ``shift``
     - -12.2 ps SS
     - +9.2 ps SS, +2.5 ps FF
   * - output hold, ``shift``
     - -160.5 ps on 277 of 580 outputs
     - -160.9 ps on 277 (``tx_clk`` to ``p4_tx_clk_out``)
   * - electrical
     - 573 pins over 0.32 ns at SS, worst 0.788 ns
     - 373 at SS, worst 0.636 ns; 102 at TT, 65 at FF
   * - clocks
     - one pin 64.0 ps at TT
     - one pin 64.8 ps at TT (``read_ring_cell[60]``); port-register skew 37.2 ps against 47.05 ps
   * - ir
     - 2.357% on VDD
     - 2.357% on VDD, the grid unchanged
   * - levels
     - port-signoff-11 fails
     - the same
   * - record
     - recorded
     - fails: its figures differ from the recorded tile-signoff-4 row, since this run was not recorded

Power at full load is 340.45 mW, of which the 38 SRAM macros take about 265 mW (a regfile 7.35 mW with the 1.5 mW that the specification adds to each).

The slew misses
---------------

361 of the 373 pins over the limit after the ECO were over before it.
They are small drivers (BUFx2, a scan flop's QN, OA21x2) on nets that detailed routing took round the SRAM columns at about twice the length of the estimate, for example::

   net10720: driver wire10721/Y (BUFx2) at (153, 85) um, 8 loads at x 237 to 254 um, y 109 to 116 um, 51 fF of wire, 636 ps at SS
   _03868_:  driver u_bank0.input_data[77]/QN at (181, 156) um, loads at (194, 128) and (180, 157) um, 40 fF of wire

The ECO's ``repair_design`` times the nets that it changes on placement estimates until they are routed again, so it took them as repaired.
The routing stage's repair now runs with 20% of slew and 10% of capacitance in hand and the ECO's with 30% and 20% (rebuild r10).

The shift-mode output hold
--------------------------

In ``shift`` every output counted from the scan clock's mean arrival at the core registers (454.4 ps at SS on this layout), while the forwarded clocks leave through the transmit tree alone (``p4_tx_clk_out`` at 236.2 ps) and the partitions' transmit registers run on that tree.
Tried: the transmit link's outputs keeping in ``shift`` the reference that they have in functional operation, at the pins from the clock's edge at the tile's clock pin (the PHY abuts the tile and the tester does not sample them in shift), with a matching port entry (``against = "pin"``) in ``signoff/tile.toml``.
A sign-off of the slack group alone on this layout with that constraint (``--only slack``, folder probe-shift) met those outputs and left one: ``scan_out[0]``, the receive chain of partition 0, -59.1 ps at SS and -57.3 ps at FF, since the tile's repairs time the chains in the functional mode against each chain's own clock.
CI's ``lock`` check then refused the entry (``1 files that are not locked set timing.port.against, which moves the locked budgets``), so the constraint and the entry were taken back: in ``shift`` the transmit link's outputs count from the core registers' mean, as the locked limits set, and miss by up to 160.9 ps.
Delay that would meet it would move the forwarded clocks past their functional window (510 ps at the pins); the miss stays open, and a fix needs the design (for example the outputs held by ``test_mode`` in shift), not the constraints.
The ECO stage now starts with a shift-mode hold step in a session of its own (``flow/tile/eco_shift.tcl``): tried on this run's detailed route, it found 177 endpoints at -72.1 ps at FF and met them with 186 buffers (+10.0 ps), ahead of the functional ECO; it leaves the transmit link's outputs out of its repair, for the reason above.

The project's own checks
------------------------

``tests/flat_checks.sh clocks`` (``scripts/clock_targets.tcl``, sign-off's extraction, the partitions by their sign-off views), in ps:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - SS
     - FF
   * - core insertion, latest sink
     - 600
     - 501.6
     - 312.2
   * - ``tx_clk`` insertion, latest sink
     - 350
     - 377.5
     - 277.3
   * - receive clocks
     - 350
     - 152.9
     - 102.3
   * - unscheduled core skew
     - 100
     - 118.4 (383.2 to 501.6)
     - 68.9
   * - bank write and read clocks against -80 ps (SS), -45 ps (FF)
     - 15
     - -95.5 to -51.6
     - -59.4 to -22.1
   * - queue manager's link regfiles
     - 15
     - -120.9 to -81.9
     - -75.0 to -49.7
   * - free list's SRAMs
     - 15
     - -113.7 to -112.5
     - -69.9 to -68.8

The top's registers lie at 406.0 to 501.6 ps at SS (mean 454.4 ps), 42.5 ps later than the skew stage's corrected estimate (411.9 ps); the partitions' registers lie at 383.2 to 445.2 ps.
The latest sinks are the egress data registers (``eg_data``), the earliest partition 0's.
The skew stage corrects each tap by its extracted arrival at the tap's own sinks (clock gates and macro pins), which leaves the leaf trees behind the gates on their estimate; the macros' offsets count from the registers' mean, which moved with them.

``tests/flat_checks.sh timing``: setup -209.6 ps at SS in ``func`` across the partition boundary, ``cfg_rsp_data[7]`` through one BUFx10 with 182.9 fF to all eight partitions, 738.9 ps of wire into ``u_port7``.
The tile's own timing reads the partition pin by its view's scalar setup time and does not see the slew; the partition views written by r10 limit every input pin to 320 ps, so that the repairs buffer these nets.

``scripts/hold_buffers.tcl`` and ``scripts/slvt_share.tcl`` on the final databases: the tile 484 hold buffers, 0.82% of its standard-cell area (limit 10%), SLVT 0.83% of its cells (266 of 31,974); the partition of port-route-9 1,475 hold buffers, 2.46% (limit 8%), SLVT 4.15% (1,044 of 25,146).

Idle power of the routed tile
-----------------------------

``scripts/idle_power.sh run`` (sign-off's ``power`` alone on ``signoff/port.toml``, ``port_idle.toml``, ``tile.toml`` and ``tile_idle.toml``, at TT) on these two layouts: the tile of tile-route-8 after its ECO and the partition of port-route-9.
Full load is the bench's ``workload`` run (1,825.79 ns); idle is the ``idle`` run's window from ``idle_start_ns`` to ``idle_end_ns`` (658.7 ns), every link up and carrying idle words.

::

   idle_power: tile's own standard cells: idle 3.776707 mW, full load 12.434346 mW
   idle_power: partition standard cells, each of 8: idle 1.554551 mW, full load 6.986094 mW
   idle_power: idle 16.2131 mW, full load 68.3231 mW
   idle_power: FAIL idle is 23.73% of full load, over 15%

The tile with its eight partitions idles at 23.73% of full load; the tile's own standard cells at 30.4% (3.777 against 12.434 mW), the partition at 22.3%, as in port-idle-5.
At idle the tile's own power is sign-off's clock group 3.078 mW, sequential 0.545 mW and combinational 0.154 mW.
By the instances' names and cells (``power/instances.tsv`` of the idle run): the clock trunks 0.153 mW, the taps with the skew stage's pads 0.918 mW, the leaf trees behind the gates 0.851 mW, the clock gates 0.035 mW, the registers 0.545 mW; the trunks and taps, which run whatever the traffic, are 1.071 mW, 28% of the tile's own idle power and 6.6% of the tile's with its partitions.
The macros draw 327.9 mW at idle and 328.0 mW at full load, which the target leaves out.

Flat timing in shift
--------------------

The flat script had stopped in ``shift`` on the partitions' crossing exceptions, which name ``tx_clk`` (``Warning 351 ... clock 'tx_clk' not found``); the partition's own shift constraints do not source them.
The script now applies them only in the modes whose partition constraints source them, and ran in ``shift`` (``scripts/flat_timing.tcl`` from ``/work/probe``, the same databases):

::

   flat: shift ss setup 512.9 ps tns 0.0 ps hold -205.2 ps hold tns -107542.9 ps
   flat: across the partition boundary: setup 512.9 ps, hold -1.0 ps
   flat: shift ff setup 637.6 ps tns 0.0 ps hold -165.7 ps hold tns -84584.9 ps

The misses are inside the partitions, on the data pins of scan flops: from the receive FIFO's entries (receive tree, 113.8 ps at SS from the tile pin) to the core registers that read them (``u_receive.word1_data``, 425.1 ps, the tile's core trunk included).
In ``func`` these are the partition's asynchronous crossings and are excepted; in ``shift`` one scan clock reaches both trees, the scan enable selects the scan input, and the data pins are timed all the same.
The partition's own shift sign-off sees its own pins' arrivals, where the core and receive trees differ by tens of picoseconds, not the tile's 311 ps, so neither level's sign-off finds these paths.
Not fixed in this run; the partition's shift constraints would need the tile's core latency at its ``core_clk`` pin for its hold repair to see them.
