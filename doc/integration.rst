Integration
===========

The switch tile is handed to chip integration as one hardened block, ``switch_tile``, with its eight port partitions (``u_port0`` to ``u_port7``) and 38 SRAM macros placed inside it.
The chip places 24 copies as a two-level fat tree, and the tiles are joined only by their links.
Each link crosses into the receiving tile's core domain through a FIFO, so every tile's ``core_clk`` is asynchronous to its neighbours' and needs no balancing between tiles.
Every pin, word format and register is specified in :doc:`interface`, and the sizes and budgets used here are derived in :doc:`specification`.

The partition is signed off on the current RTL: run port-signoff-7 gives SIGNOFF PASS on the routed partition of run port-route-7 after its ECO (run port-eco-2).
The tile is not signed off, and has no routed database on the current RTL.
The tile's views described here were written from the routed tile of run tile-route-3, which was signed off with misses in run tile-signoff-1; that database and the partition of run port-route-2 inside it were built from the RTL before the link's idle words and credit refresh were specified, so they implement the earlier rule of a credit word in every idle word time.
Figures of the partition below name the run that measured them; where a newer run on the current RTL measured the same figure, both are given.
Figures name the run that measured them, and every figure that rests on the typical-only SRAM views is an estimate.

Outline and pins
----------------

The outline is 377.14 × 238.14 µm (89,811 µm², 1.584:1), derived in the specification's Floorplan section.
Four partitions of 91.58 × 77.76 µm sit in the north row and four in the south row, the south row mirrored about X so that its link pins face the south edge.
Both rows start 2.16 µm from the west edge and are separated by 2.16 µm channels, which carry no pins.
The macro band lies between the rows, and the configuration unit and the clock and reset roots sit at the west edge.

.. list-table::
   :header-rows: 1

   * - Partition
     - Edge
     - West edge of the partition
   * - ``u_port0``, ``u_port4``
     - North, south
     - 2.16 µm
   * - ``u_port1``, ``u_port5``
     - North, south
     - 95.90 µm
   * - ``u_port2``, ``u_port6``
     - North, south
     - 189.65 µm
   * - ``u_port3``, ``u_port7``
     - North, south
     - 283.39 µm

Each link pin is placed on the die edge straight above or below the partition pin that it connects to, so the port's wire runs only across the 2.16 µm between the edge and the partition.
Rows of 1.62 µm along both link edges hold the buffers of the link pins next to their pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``p<n>_rx_rst_n``, ``p<n>_rx_valid``, ``p<n>_rx_ctrl[1:0]``, ``p<n>_rx_data[63:0]``, ``p<n>_rx_clk``
     - North for n 0 to 3, south for n 4 to 7
     - M5
     - West half of partition n, in that order west to east, with ``p<n>_rx_clk`` between ``rx_data[29]`` and ``rx_data[30]``
   * - ``p<n>_tx_valid``, ``p<n>_tx_ctrl[1:0]``, ``p<n>_tx_data[63:0]``, ``p<n>_tx_clk_out``
     - As above
     - M5
     - East half of partition n, in that order west to east, with ``p<n>_tx_clk_out`` between ``tx_data[29]`` and ``tx_data[30]``
   * - ``tx_clk``, ``core_rst_n``, ``core_clk``, ``tx_rst_n``, ``test_mode``, ``scan_en``
     - West
     - M4
     - In that order south to north, 2 µm apart within 6 µm of the middle of the edge
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - West
     - M4
     - ``scan_in[0]`` to ``scan_in[35]``, then ``scan_out[0]`` to ``scan_out[35]``, spread evenly from 6 µm above the middle of the edge to 2.16 µm below the north corner
   * - ``VDD``, ``VSS``
     - Whole tile
     - M7
     - 68 ``VDD`` and 69 ``VSS`` vertical straps, 0.288 µm wide, each rail at a pitch of 5.4 µm (the flow from tile-route-10 on; 10.8 µm before)

Link pins are 0.024 × 0.3 µm and west-edge pins 0.3 × 0.024 µm, each on a routing track of its layer.
The exact pin coordinates are in the tile's LEF.

Power
-----

The tile has one supply, ``VDD`` and ``VSS``, and no power domains.
Its supply pins are its M7 straps, and the chip grid connects to them from above, at M8 or higher.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, pair spacing, pitch
     - Covers
   * - M1, M2
     - Horizontal rails
     - 0.018 µm at 0.54 µm
     - Standard-cell rows of the top
   * - M5
     - Vertical
     - 0.12 µm, 0.072 µm, 5.4 µm
     - The top's rows
   * - M5
     - Vertical
     - 0.12 µm, 0.072 µm, 2.7 µm
     - The SRAMs, across their M4 supply pins
   * - M6
     - Horizontal
     - 0.288 µm, 0.096 µm, 10.8 µm
     - Whole tile
   * - M7
     - Vertical
     - 0.288 µm, 0.096 µm, 5.4 µm
     - Whole tile, the tile's supply pins; at 10.8 µm the drop reached 2.357% at the regfiles that no ``VDD`` strap crossed (tile-signoff-5)

Each partition has M1 and M2 rails and its own M5 straps (0.12 µm at 5.4 µm), which are its supply pins and connect to the top's M6 straps.

Static IR drop must stay within 2.5% per rail from the tile's M7 pins to any cell.
The drops of the two levels add, so the limit is shared between them, and the chip's own drop down to the tile's M7 pins comes on top.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Measured
   * - Partition
     - 1.0%
     - 7.0 mV
     - 0.277% on the worse rail, run port-signoff-13 on port-route-10; 0.26% (1.82 mV) on ``VDD`` and 0.27% (1.92 mV) on ``VSS`` in run port-signoff-7
   * - Top
     - 1.5%
     - 10.5 mV
     - 1.034% (7.24 mV) on ``VDD`` at ``u_bank3.u_ram3``, 1.024% (7.17 mV) on ``VSS``, run tile-signoff-6 on tile-route-10 (M7 straps at 5.4 µm; 2.357% on ``VDD`` with 10.8 µm, tile-signoff-5). Each regfile counts at about 7.3 mW (its typical-only Liberty plus the 1.5 mW that the specification adds), so the figure is an estimate

The top's IR analysis counts each partition instance at the power of its own sign-off run and the macros at the power that the specification assumes for them.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current at 0.7 V
     - Basis
   * - ``fakeregfile_128x64``, 36 instances
     - 1.5 mW each
     - 2.1 mA each
     - Specification's assumption
   * - ``fakeram7_256x32``, 2 instances
     - 0.8 mW each
     - 1.1 mA each
     - Specification's assumption
   * - One partition under the ``workload`` run
     - 7.22 mW
     - 10.3 mA
     - Run port-signoff-7, at TT (8.28 mW in run port-signoff-3, on the RTL before the clock gates)
   * - Whole tile under the ``workload`` run
     - 353.0 mW
     - 504 mA
     - Run tile-signoff-1, at TT, estimate

Sign-off's power check of run tile-signoff-1 counts the 38 SRAMs at 216.5 mW by their typical-only Liberty, against the 55.6 mW that the specification assumes for the IR share, so the tile's total rests mostly on the SRAM views and is an estimate.
The chip's supply should be sized for the tile's total until the SRAMs have characterized views.
Idle standard-cell power must be at most 15% of full load; the partition measured 3.81 mW idle, 49.0% of full load, in run port-idle-1, before the idle words and clock gates, and 1.836 mW against 7.222 mW, 25.4%, in run port-idle-3 on the current RTL (the routed partition of port-route-7 before its ECO, which changed five registers' threshold voltage only).
The tile's idle power has not been measured.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Enters
     - Insertion cap
     - Top share
     - Partition share
   * - ``core_clk``
     - Chip PLL through the spine
     - 0.941 ns (1.0625 GHz)
     - West edge, middle
     - 600 ps
     - 390 ps
     - 210 ps
   * - ``tx_clk``
     - PHY transmit PLL
     - 1.28 ns (781.25 MHz)
     - West edge
     - 350 ps
     - 200 ps
     - 150 ps
   * - ``p<n>_rx_clk``
     - PHY recovered clock, or a neighbour's ``p<m>_tx_clk_out``
     - 1.2798 ns (781.25 MHz +100 ppm)
     - Partition n's outer edge
     - 350 ps
     - Pin to partition pin
     - 170 ps
   * - Scan clock
     - Tester, at every clock pin
     - 10 ns
     - All ten clock pins
     -
     -
     -

The caps run from the tile pin to any sink, partitions included, at SS.
``tx_clk`` is shared by the eight transmit sides and reaches them over a repeated trunk of its own, which is left unbalanced between partitions because no ``tx_clk`` path runs between them.
Each receive clock enters at its own partition's pin, so its top share is only the wire to that pin.
Setup uncertainty is 30 ps on ``core_clk`` and 40 ps on the port clocks, hold uncertainty 10 ps, and OCV 5% (10% on the SRAMs).

The routed tile was measured with the partitions' own trees included (``tests/flat_checks.sh clocks`` on run tile-route-3, estimate).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, from the tile pin
     - FF, from the tile pin
     - Partition alone, SS (port-signoff-3)
   * - ``core_clk``
     - 363.2 to 617.4 ps
     - 224.5 to 411.0 ps
     - 166 to 204 ps
   * - ``tx_clk``
     - 216.3 to 507.5 ps
     - 151.1 to 389.9 ps
     - 123 to 145 ps
   * - ``p<n>_rx_clk``
     - 45.8 to 170.4 ps (port 0)
     - not recorded
     - 40 ps at the capture registers, up to 170 ps elsewhere
   * - Unscheduled ``core_clk`` skew
     - 197.9 ps
     - 153.6 ps
     - 37.4 ps

The core insertion is 17 ps over its cap at SS, ``tx_clk`` is over its cap at both corners and the core skew is about twice its limit, because the trunks were routed at the default width on M6 and M7 and are slower and less even than the clock stage estimated.
These are misses of the tile, listed in ``signoff/pending``.
The chip sees them only as the clock-to-output of the tile's forwarded clocks, which its views carry.
Since run tile-route-8 the tile's clock nets are routed before its signal nets and keep their wires to the end; on the flow's extraction of that run's detailed route the clock sink groups lie within 40.1 ps of the skew stage's arrivals at SS (8.3 ps on average), against up to 443.4 ps before, and its sign-off figures are in ``runs/``.

Forwarded clocks
~~~~~~~~~~~~~~~~

Each port forwards its transmit clock on ``p<n>_tx_clk_out``.
Inside the partition ``tx_clk_out`` is ``tx_clk`` through one AND gate with the inverted ``test_mode`` and buffers, and the gate is fed from the same tree buffer as the 67 link output registers, so the forwarded clock leaves with its data.
It runs whenever ``tx_clk`` runs and ``test_mode`` is low, also during a transmit reset, so a neighbour's receive side has its clock in functional operation.
While ``test_mode`` is high it is held low, and ``test_mode`` must change only while ``tx_clk`` is low or stopped, or the gate passes a short pulse to the neighbour.

Between two tiles the link connects as follows.

.. list-table::
   :header-rows: 1

   * - Transmitting tile pin
     - Receiving tile pin
   * - ``p<n>_tx_valid``, ``p<n>_tx_ctrl[1:0]``, ``p<n>_tx_data[63:0]``
     - ``p<m>_rx_valid``, ``p<m>_rx_ctrl[1:0]``, ``p<m>_rx_data[63:0]``
   * - ``p<n>_tx_clk_out``
     - ``p<m>_rx_clk``

At a PHY the receive clock is the PHY's recovered clock and ``p<n>_tx_clk_out`` can be left unconnected.
The tile's link data changes from 0 to 510 ps after each edge of ``p<n>_tx_clk_out`` at the pins, which is the receiving tile's window, so the link closes when the chip routes the forwarded clock and its 67 data nets alike.
Any difference between those routes comes out of the 510 ps window.
The transmit insertion delay is common to clock and data and cancels.

Run tile-signoff-1 met the link output windows at every corner in ``func``, against ``tx_clk`` and against each forwarded clock: setup by 77.2 ps at SS and hold by 45.2 ps at SS and 16.4 ps at FF, each at a ``tx_data`` pin.
The partition alone met its forwarded-clock window in run port-signoff-3.
In ``shift`` the forwarded clocks and scan outputs miss output hold by up to 197.8 ps at SS against the tester's window (run tile-signoff-1).

Skew schedule
~~~~~~~~~~~~~

Intentional offsets inside the tile are listed with their reasons in the skew schedule (``constraints/skew_schedule.tsv``), which is handed over with the views.
Each entry moves SRAM clock pins ahead of the mean arrival of the top's own ``core_clk`` registers, by its own figure at SS and at FF, and each achieved arrival must lie within 15 ps of its entry.
The offsets are internal to the tile and ask nothing of the chip.
After the skew stage of run tile-route-3 the achieved arrivals lay within 13.6 ps at SS and 7.5 ps at FF, and after routing the bank write clocks lay from -125.9 to +28.0 ps against -80 ps at SS, which is a miss of the tile.

Link budgets
------------

The link budgets hold at the tile pins, against the clock's edge at its own pin (``against = "pin"`` in the sign-off configuration), because a PHY abuts the link pins.
Each is 40% of the 1.28 ns period.

.. list-table::
   :header-rows: 1

   * - Direction
     - Reference
     - Budget at the tile pins
   * - Receive
     - ``p<n>_rx_clk`` at its pin
     - Data changes from 0 to 510 ps after each edge
   * - Transmit
     - ``tx_clk`` at its pin
     - Data valid from 510 ps before each edge until the edge
   * - Transmit
     - ``p<n>_tx_clk_out`` at its pin
     - Data changes from 0 to 510 ps after each edge, on the same edge
   * - Forwarded clock
     - ``tx_clk`` at its pin
     - Each edge of ``p<n>_tx_clk_out`` leaves 0 to 770 ps after the ``tx_clk`` edge that it forwards
   * - All link pins
     -
     - Driver ``BUFx4_ASAP7_75t_R``, load 4 fF

The check against ``p<n>_tx_clk_out`` is a multicycle of 0 for setup and -1 for hold on the forwarded clock.
This is exact because the forwarded clock is ``tx_clk`` through its test-mode gate and buffers only, and the link output registers run on ``tx_clk``, so data and clock leave on the same edge.
OpenSTA gives a generated clock the slow corner's latency at the fast corner when both corners are loaded, so checks against the forwarded clocks must be made with one corner loaded.

A receive side reads at most one word per core cycle and its FIFO has no back-pressure, so a PHY or neighbour must not send valid words faster than 1.0625 GHz on average.
Every link at 781.25 MHz meets this.

The partition's own link budgets count from its own clock pins, which the edge reaches after the tile's pins.

.. list-table::
   :header-rows: 1

   * - Direction
     - Budget at the partition pins
     - Derivation
   * - Receive
     - 0 to 510 ps after ``rx_clk``
     - The tile's ``p<n>_rx_clk`` wire and data wires move clock and data alike
   * - Transmit, against ``tx_clk``
     - Output delay 0 to 710 ps
     - 510 ps plus the top's largest ``tx_clk`` insertion to the partition pin and the data wire to the tile pin, taken as 200 ps at SS
   * - Transmit, against ``tx_clk_out``
     - 0 to 510 ps after each edge
     - The tile's window, unchanged
   * - Core-side ports
     - 565 ps of each 941 ps cycle to the top, 376 ps to the partition
     - Registers at both ends, with the wire across the macro row and channel at the top

The routed ``tx_clk`` trunk reaches the partitions' pins later than the 200 ps that the partition's transmit budget assumes, yet the tile's link outputs met the window against ``tx_clk`` in run tile-signoff-1, with 77.2 ps to spare at SS.

The other pins have the following budgets.

.. list-table::
   :header-rows: 1

   * - Pins
     - ``func``
     - ``shift``
   * - ``scan_in``, ``scan_out``
     - 0 to 565 ps against the mean arrival of the chain's clock
     - 0 to 4 ns against the mean arrival of the scan clock
   * - ``core_rst_n``, ``tx_rst_n``, ``p<n>_rx_rst_n``
     - Input delay 0 against the domain's clock, paths to the synchronizers bounded at 941 ps
     - Held inactive by the tester
   * - ``test_mode``, ``scan_en``
     - Held low
     - Held high

Resets
------

Every reset pin is active low, asserted asynchronously and released through a two-flop ``reset_sync`` on the clock of the logic that it releases.
A FIFO side that reads the other side's pointer is released instead through a ``reset_follow``, which asserts at the pin and releases on the second edge of its own clock after the other side's ``reset_sync`` has released.
The logic itself has synchronous resets from the synchronizers, which are the only asynchronous flops in the design.
A domain therefore leaves reset on the second edge of its own clock after its pin rises, or after the other side's release, and both clocks must be running.
Both sides of each crossing FIFO are held in reset while either of its domains is, so every FIFO reset also needs the core clock.

.. list-table::
   :header-rows: 1

   * - Pin
     - Synchronizers, by clock
     - Held in reset
     - Released
   * - ``core_rst_n``
     - Top ``u_core_reset`` (core), in each partition ``u_core_reset`` (core), ``u_rx_core_reset`` (rx) and ``u_tx_core_reset`` (tx)
     - The top, the core side of every partition, and every port's receive and transmit sides and FIFOs through the quiet period
     - Core logic on the second core edge after the pin rises, link words accepted from 264 core cycles after it rises
   * - ``tx_rst_n``
     - In each partition ``u_tx_reset`` and ``u_tx_follow_reset`` (tx), ``u_tx_fifo_reset`` and ``u_tx_fifo_follow_reset`` (core)
     - Every transmit side and both sides of every transmit FIFO
     - The transmit side on the second ``tx_clk`` edge after ``u_tx_fifo_reset`` releases, the FIFOs' core sides on the second core edge after ``u_tx_reset`` releases
   * - ``p<n>_rx_rst_n``
     - In partition n ``u_rx_reset`` (rx) and ``u_rx_fifo_follow_reset`` (core)
     - Port n's input register and both sides of its receive FIFO
     - Second ``p<n>_rx_clk`` edge after the pin rises, the FIFO's core side on the second core edge after ``u_rx_reset`` releases

After a core reset each port sends only idle words and ignores its receive link for a quiet period of 256 core cycles from the rising edge of ``core_rst_n``, so that every word sent before the reset has left both directions of the link.
The quiet-period register of each partition releases the receive and transmit sides and the FIFOs' core sides through synchronizers of their own (``u_rx_quiet_reset``, ``u_tx_quiet_reset`` and ``u_quiet_reset``).

The specification sets no minimum assertion time and no order between the resets.
At power-up the chip can therefore hold all three resets low, start ``core_clk``, ``tx_clk`` and the receive clocks, and release the resets in any order once each clock runs.
Each domain can be reset alone while the others carry traffic, and a reset that discards cells or credit state is followed by a resynchronization of the affected link directions.
A receive reset on one side of a tile-to-tile link need not follow the neighbour's resets, because the resynchronization restores the credit counts after a reset on either side.
For a receive side clocked by a neighbour's forwarded clock, the release needs the neighbour's ``tx_clk`` to run.
What each reset discards, and what is seen at the pins meanwhile, is given in the interface's Resets section.

With ``test_mode`` high every synchronizer follows its pin and the quiet-period register is masked, so a reset in test acts at once and shifting never toggles a reset.

Configuration after reset
-------------------------

The tile has no configuration pins.
A host configures every tile in-band with configuration request cells, which carry an explicit hop route of up to five output ports and are answered along the ingress ports they recorded.
Requests do not use the routing tables, so every tile, leaf or spine, can be configured from reset in any order.
The header fields, the forwarding rules and the registers are given in the interface's Configuration section.

After a core reset the registers hold the following values.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Set by the host
   * - ``ROUTE_PREFIX``, ``ROUTE_MASK``, ``ROUTE_SHIFT``
     - 0
     - The tile's position in the fat tree, as the subtree below it and the digit of ``dest`` that picks the down port
   * - ``DOWN_TABLE``, ``UP_TABLE``
     - 0, every entry invalid
     - The down port for each digit and the up port for each flow-hash value
   * - ``LANE_MAP`` of each port
     - 0xE4, every lane kept
     - Only where cells change lane at the tile
   * - ``CREDIT_LIMIT`` of each port and lane
     - 16 cells
     - 0 to 63, within the buffer rule below

With every table entry invalid, the tile discards every data cell and counts it in ``DISCARDS`` until its routing registers are written, while configuration cells pass.
A write reaches the partitions' routing copies at the end of the cycle after ``cfg_wr_valid``, and every header routed after that uses it.

A spine tile is reached through a leaf.
A host behind port p of a leaf sends a request with ``hops`` = 1 and the leaf's up port u in ``route[2:0]``.
The leaf forwards it on port u with ``hops`` = 0 and p recorded in ``ret_route``, the spine executes it, and its response returns to the leaf with ``hops`` = 1 and ``route`` = p, which takes it back out of port p.

The reset limits give each of a tile's 32 input lanes 16 cells, which is exactly its 512-cell buffer.
A host that raises a limit must lower others so that the limits held by the neighbours for a tile's 32 input lanes never exceed 512 in sum, and a sender beyond a PHY counts among those neighbours.
The response to a write that lowers a ``CREDIT_LIMIT`` is sent only once that lane's available count is no longer negative.

Idle links and credit refresh
-----------------------------

An idle link carries idle words, and a credit word at least every 64 word times, as given in the interface's section Idle words and credit refresh.
A PHY or neighbour on the far side of a link must follow the same rules, because a receiver sets ``need`` on a body word outside a cell and relies on the refresh to repair a lost credit word.
The databases behind the views of this run predate that rule and send a credit word in every idle word time.

Scan
----

The tile has 36 scan chains, each within one clock domain and with its own pin pair.
ASAP7's scan flop has only an inverted output, so each flop inverts the data that it passes on, and a chain's output is its input delayed by the chain length and inverted when that length is odd.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 4n, in partition n
     - ``p<n>_rx_clk``
     - 1,077
   * - 4n+1, in partition n
     - ``tx_clk``
     - 267
   * - 4n+2 and 4n+3, in partition n
     - ``core_clk``
     - 2,488 each
   * - 32 to 35, in the top
     - ``core_clk``
     - 1,004 each

The lengths are from the stitching of runs port-route-2 and tile-route-3, 54,576 flops in all, and the shift simulation (``tests/scan_shift.sh``) passed through every chain of the placed tile.
The reset synchronizers' flops are kept off the chains.

The tile has no clock multiplexers, so the shift mode needs the following of the chip and the tester.

* ``test_mode`` is high for the whole test, which forces every clock gate on, makes every reset synchronizer follow its pin and holds the link outputs and forwarded clocks low.
* Every reset pin is held inactive and the link inputs are held.
* ``scan_en`` is high while shifting.
* The tester's 100 MHz clock reaches all ten clock pins through the chip's test clock path.
* ``scan_in`` may change from 0 to 4 ns after a scan clock edge, and ``scan_out`` settles at least 4 ns before the next edge, both counted from the clock's mean arrival at the registers.

The longest chain of 2,488 flops takes 24.9 µs to load at 100 MHz.
While ``test_mode`` is high every partition holds its link outputs and its forwarded clock ``p<n>_tx_clk_out`` low, so a linked neighbour sees no clock edge or word during the test.
A neighbour's forwarded clock therefore cannot clock this tile's receive chains: the chip's test clock path must bring the tester's clock to every ``p<n>_rx_clk`` pin itself.
Each chain lies in one clock domain, so the chains need no lock-up latch.

In the functional mode ``test_mode`` and ``scan_en`` are low and the chip must hold every ``scan_in`` low.
The partitions' chain outputs reach ``scan_out[31:0]`` through an AND gate with ``scan_en``, so those pins are low in functional operation.
``scan_out[35:32]`` are not gated and follow the last flop of the top's chains, which end beside their pins.

Views and timing models
-----------------------

``make views`` writes each level's hand-off set under ``build/views/<level>/`` from that level's final database, and ``make signoff`` builds them on the way.
None of them is kept in the repository.
The sizes below are those of the set written from runs port-route-2 and tile-route-3 (run views-1).

.. list-table::
   :header-rows: 1

   * - View
     - Tile (``switch_tile``)
     - Partition (``port_partition``)
   * - GDS, the partition merged into the tile
     - ``switch_tile.gds``, 110.2 MB
     - ``port_partition.gds``, 35.8 MB
   * - LEF abstract
     - ``switch_tile.lef``, 186 kB
     - ``port_partition.lef``, 68 kB
   * - Liberty at SS, TT and FF
     - ``switch_tile_ss.lib`` and the like, 0.9 MB each
     - ``port_partition_ss.lib`` and the like, 0.36 MB each
   * - Netlist, without and with supply pins
     - ``switch_tile.v``, ``switch_tile_pg.v``
     - ``port_partition.v``, ``port_partition_pg.v``
   * - SPEF at SS, TT and FF
     - ``switch_tile_ss.spef`` and the like, 88.9 MB each
     - ``port_partition_ss.spef`` and the like, 43.0 MB each
   * - SDC of each mode
     - ``switch_tile_func.sdc``, ``switch_tile_shift.sdc``
     - ``port_partition_func.sdc``, ``port_partition_shift.sdc``
   * - Skew schedule
     - ``skew_schedule.tsv``
     -

The tile's netlist instantiates ``port_partition``, so the tile is complete only with the partition's netlist, SPEF and GDS beside it.
ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same extraction of the routed layout.
The partition's SPEF is read into each instance with ``read_spef -path u_port<n>``, after the tile's.

The SDC files are the committed constraints as the routed layout resolves them, written by ``write_sdc``.
The port budgets that the committed files set against the mean clock arrival appear there as ``-reference_pin`` on the register nearest that mean, so the written files need no sign-off installation.
They are meant for timing a level from its netlist and SPEF, and the chip's own constraints take the tile as a cell.

Abstracts
~~~~~~~~~

The tile's LEF is for placing the tile and routing the chip over it.
It blocks M1 to M7 over the whole outline, so chip signals must not be routed through the tile below M8, and the chip grid must connect to the M7 straps.

The partition's LEF is written from the placed partition and blocks M1 to M5 over its whole outline, so that the tile could be placed while the partition was routed.
It blocks the LVT and RVT implant layers but not SLVT, because the partition's SLVT clock buffers came after placement.
It serves only the tile.

Timing models
~~~~~~~~~~~~~

Each Liberty view models one level as one cell at one corner, the SS view for the chip's slow corner, the TT view for its typical corner and the FF view for its fast corner.
Each is written in a session with that corner alone, because with both loaded the fast view would get the slow clock-to-output and hide hold misses at the level above.
They are written under the functional SDC with ``test_mode`` and ``scan_en`` held low, so they describe the ``func`` mode only.
They carry no driver on the inputs and no load on the outputs, because the model writer counts a driver into every input arc and a load twice into every output arc.
The tile's Liberty rests on the SRAMs' typical-only views, so every arc through a macro is an estimate.
Every input pin carries a ``max_transition`` of 320 ps, the limit of the kit's cells behind it, since the input checks are scalar and do not grow with the slew that the level above delivers; without it the tile drove the partitions' configuration buses with 2.6 ns unseen (tile-signoff-4). Views written before tile-route-10 lack it.

A view contains the following.

.. list-table::
   :header-rows: 1

   * - Arc
     - Content
     - Use at the level above
   * - Setup and hold at each input, against each clock that captures it
     - The latest data delay less the earliest capture clock latency, plus the register's check, with 5% OCV on the block's own cells and wires
     - Applied as given, because a cell derate does not reach a check arc
   * - Clock to output, for each output and launching clock
     - The latest arrival, as a table over the output load, without OCV
     - Derated by the chip's own 5% like any cell arc
   * - ``tx_clk`` to each forwarded clock output
     - One positive-unate combinational arc, without OCV
     - Traces the forwarded clock through the block, derated like any cell arc

The model writer sets the derates aside while it measures, so its setup and hold values would carry no OCV, and at the level above that left the partition's core-side inputs up to 22.6 ps optimistic for setup and 17.3 ps for hold at SS (run views-1).
The view scripts therefore measure every check again with the derates in force and write those values into the view.
The model writer takes a forwarded clock output for a register output and gives it a ``rising_edge`` and a ``falling_edge`` arc from ``tx_clk``, which the view scripts merge into the combinational arc above, so that the level above can trace its forwarded clocks.
The data checks against a forwarded clock are left out of the views, and the level above makes them against its own forwarded clocks.

The views leave out the following.

* An output's earliest arrival. The model holds one table per arc and the writer fills it with the latest arrival, so at the level above the earliest arrival is the latest one derated by 5%. OpenSTA times the flat layout's early paths with smaller net loads than its late ones (7.0 fF against 8.0 fF on the partition's ``core_clk`` pin buffer), so there the earliest arrival lies further below the latest than the derates alone would put it. In run views-1 the partition's view gave early arrivals up to 17.7 ps later than the flat layout at SS and 8.8 ps at FF, and the tile's view up to 23.6 ps and 14.2 ps. Hold at a register that a block's output feeds must therefore be judged by flat timing, or keep that margin. At the tile each port's forwarded clock carries nearly the same error as its data, so against ``p<n>_tx_clk_out`` the data's earliest arrival is off by at most 6.8 ps at SS and 3.9 ps at FF.
* Slew at the inputs. Inputs see no driver and checks are scalar, so a slow edge at a block's pin changes nothing in its view. At the tile, the routed ``tx_clk`` trunk's slow edge at each partition's pin slows the partition's clock pin buffer in the flat layout only, and the tile's view gave its forwarded clocks up to 8.8 ps early at SS.
* The ``shift`` mode, and paths from a reset pin, which are bounded by ``set_max_delay`` and keep the model writer's values.

``scripts/check_views.tcl`` (``make check-views``) compares each level's Liberty with flat timing of its routed layout at SS and FF, at the link pins of both levels, the core-side pins of the partition and the forwarded clock outputs.
Both sides are timed with ideal clocks at the block's pins, no input driver, 4 fF on every output and the committed 5% OCV on every cell and wire, which at the view is what the level above applies.
It fails on any figure more than 10 ps apart, because every level's timing repair keeps 10 ps of setup and hold margin, so a view error within that margin cannot turn a repaired path at the level above into a flat miss.

Not yet checked
---------------

The following items are open.

* The tile has not passed sign-off. Run tile-signoff-1 left 35 routing markers with 13 shorts, supply pins of 293 clock-stage cells on no net, ``func`` setup -159.2 ps at SS and hold -127.1 ps at FF with no timing repair after the tree, and slew misses. The views are written from that database.
* The tile's clock insertion, skew and achieved schedule miss their targets on the routed tile (section Clocks).
* The top's IR drop (1.034% on tile-route-10) rests on the typical-only SRAM views and on a layout that is not signed off.
* The views were written from databases that predate the idle words and credit refresh of the interface, and must be written again from the databases built on that RTL.
* The earliest output arrivals miss the view check's 10 ps in the partition's SS view and in the tile's SS and FF views (section Timing models), so hold at registers fed by a block's outputs rests on flat timing.
* The tile's views have been checked against its flat layout only at the link pins and forwarded clock outputs. The reset, scan and test pins are not compared.
* The hand-off SDC files of both levels read back against their netlists without a warning, but no sign-off run has been made from them.
* The SRAM views are typical only, so every figure of the tile that passes through a macro is an estimate.
* Only the functional and shift modes are timed. In shift the scan flops' D pins carry no hold check, because ``scan_en`` selects SI. A capture cycle (``scan_en`` low under the tester's clock) is not timed: in flat timing the partitions' core registers capture about 300 ps after the receive FIFO entries that feed them (hold about -220 ps at SS on tile-signoff-6), so capture patterns must not rely on those paths.
