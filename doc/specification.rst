Specification
=============

The Bradano-SMB switch tile is an eight-port, output-queued shared-buffer switch for a lossless, cut-through cluster fabric.
Cells of 64 bytes arrive on eight 64-bit links at 781.25 MHz, are striped word by word into eight SRAM banks at 1.0625 GHz, are linked into 32 output queues and leave on the output links under hop-by-hop credit flow control.
The chip carries 24 copies of the tile as a two-level fat tree of 16 leaves and 8 spines.

The tile is built in ASAP7 at two levels.
The port partition ``port_partition`` is hardened once and placed eight times (``u_port0`` to ``u_port7``).
The top ``switch_tile`` holds the crossbars, the shared buffer, the queue manager and the configuration unit, with 38 SRAM macros.
Every pin, word format and rule seen from outside is specified in :doc:`interface`.
The queue manager is specified in :doc:`queue_manager` and the protocol models in :doc:`models`.

Function
--------

Each port receives and sends one 64-bit word per link clock.
A cell is eight words, a header and seven body words, and carries a CRC-32 in the upper half of word 7.
A cell travels on one of four virtual lanes, and the sender may start a cell on a lane only while it holds a credit for that lane.
Credits are kept as absolute, wrapping counts of cells freed per lane, so a lost or repeated credit message costs only time (at most one refresh interval of 64 word times on an idle link).
The receiver reports its counts in the header of every cell it sends back and, when it has no cell to send, in credit words.
The scheme is the multi-lane back-pressure of *ATLAS I: A Single-chip ATM switch for NOWs* (sections 3.1 and 3.2), with counts in place of single credit tokens.

All cells that arrive at the tile share one buffer of 512 cells.
The buffer is divided into 32 logical queues, one for each output port and lane, as in the shared cell buffer of *ATLAS I* (section 2).
Output queueing avoids the head-of-line blocking of input queues, and a shared buffer needs fewer cells than one partitioned by output (*The Folded Hypercube ATM Switches*, sections 2.1.2 and 4.5).
A cell is enqueued on its first word, so it can leave the tile before its last word has arrived.

Routing is up/down routing on the fat tree.
A cell whose destination lies below the tile goes down by a table indexed with one digit of the destination.
Any other cell goes up, and a hash of its flow identifier picks one of the up ports, so that a flow keeps its order while flows spread over the spines.
Every forwarded cell may change lane by the ingress port's lane map.

The tile has no configuration pins.
A host configures every tile in-band with configuration request cells that carry an explicit hop route of up to five output ports.
A tile executes a request only when its hop count has reached zero and forwards it through the buffer otherwise.
The response returns along the ingress ports that the request recorded on its way, so spine tiles can be reached as well as leaves.
The routing rule, the header fields and the registers are given in :doc:`interface`.

Partition
---------

The partition contains one port's receive side, transmit side and credit state, together with its copy of the routing registers.
It has three clock domains (``rx_clk``, ``tx_clk`` and ``core_clk``) and no macros.
Receive logic runs from the west half of the outer edge (link pins) to the west half of the inner edge (``in_*``), and transmit logic from the east half of the inner edge (``eg_*``) to the east half of the outer edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - Link input
     - ``rx_clk``
     - Input register, header CRC-8 and type check, and the write side of the receive FIFO
   * - Receive FIFO
     - ``rx_clk``, ``core_clk``
     - ``RX_FIFO_DEPTH`` entries of 66 bits (``ctrl`` and ``data``), Gray pointers through ``sync_2ff``
   * - Receive core side
     - ``core_clk``
     - Core-side buffer, header CRC-8 check, CRC-32 check, header parse, up/down routing with the flow hash, lane map, release at the slot
   * - Credit state
     - ``core_clk``
     - Sender and receiver counts of the link, resynchronization
   * - Configuration port
     - ``core_clk``
     - Pending request or response, copies of the routing registers and lane maps written over ``cfg_wr_*``
   * - Lane scheduler
     - ``core_clk``
     - Round robin over ready lanes with credit and transmit FIFO room
   * - Transmit FIFO
     - ``core_clk``, ``tx_clk``
     - 32 words, Gray pointers through ``sync_2ff``
   * - Link output
     - ``tx_clk``
     - Header credit field, CRC-8, CRC-32 insert or stomp, credit words, output register, forwarded clock

``RX_FIFO_DEPTH`` is the design's size parameter.
It was planned at 16 and is accepted at every even depth from 8 to 24, with a Gray sequence that wraps in one bit at any even depth.
Throughput does not depend on it.
Synthesis of the partition gave 22,695 cells at depth 12, 23,204 at 14 and 23,630 at 16, so the default is 14, the depth nearest the planned 23,000 cells. With the clock gates and registers kept unmerged through synthesis, depth 14 gives 23,055 cells (run port-route-4), and 23,149 with the gates on the credit counts and the cell buffer's cell state.
The core side pops every word as soon as it is visible, so the FIFO itself holds only the words in flight through the pointer synchronizers (at most three at 781.25 MHz), and the elastic buffer behind it holds the cells that wait for their slot.

The receive FIFO has no back-pressure.
Every valid link word is written into it, except runs of words outside a cell (written as one link error) and words dropped after a truncation, and the core side reads at most one word per core cycle.
A link may therefore carry valid words at no more than the core clock rate on average.
This always holds at 781.25 MHz.
When the port clocks run faster than the core (the ``rate`` run), the gaps between cells must be idle words, because credit words in every gap would fill the FIFO faster than it drains.

A cell is released into the top at its port's slot once four of its words are in the core-side buffer, and its header has been checked and routed by then.
The core side moves words out of the FIFO into its own buffer as soon as they are visible, and streams a released cell from that buffer one word per core cycle.
The buffer belongs to the core domain and is cleared only by a core reset.
A cell in it whose tail was lost to a receive reset is handled as a truncated cell.

The lane scheduler decides once per slot period, in the cycle before its port's dequeue slot, from queue-ready flags that already show its previous dequeue.
A cell starts on the link once four of its words are in the transmit FIFO.
Configuration responses are credited cells and pass the lane scheduler like any other.
The credit counts, the resynchronization exchange and every rule at the link are given in :doc:`interface`.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - Write crossbar
     - Eight input registers, per bank an 8:1 select by slot and a bank write register
   * - Shared buffer
     - Eight banks of four ``sram_2p_128x64``, 512 cells
   * - Read crossbar
     - Per bank a 4:1 depth select, per output an 8:1 select by slot into the output register
   * - Queue manager
     - 32 queues with head pointer, head descriptor and tail pointer in flops, link memory of four ``sram_2p_128x64``
   * - Free list
     - FIFO of 9-bit cell addresses, three to a word, over two ``sram_1p_256x32`` with flop caches at head and tail
   * - Configuration
     - Executes requests from any port one at a time, holds the registers and counters, broadcasts every write to the partitions
   * - Address rings
     - One write and one read address register per bank, loaded from the previous bank

The link memory holds one 64-bit entry per cell, with the next cell's address and that cell's descriptor (input port, input lane, flags).
An enqueue is therefore one write and a dequeue one read.
A cell's address is freed after its word 7 has been read, and one credit for its input lane goes back to its input partition on ``cr_*``.

The top's registers merge and recode as synthesis chooses, where the partition's are kept apart for its equivalence proofs: kept at the top, they left the placed tile with 3,082 global-routing overflow against 1,283 (run tile-place-7).
The top synthesizes to 29,257 cells of its own, against the 19,000 first planned, and is placed with 30,195, including the link pins' buffers and one tie cell for each regfile's tied write mask. The top's planned size is therefore about 29,000 cells, and the tile about 212,000 with its eight partitions of about 22,900.

All SRAMs, clock gates and synchronizers are used through wrappers.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Cell
     - Use
   * - ``sram_2p_128x64``
     - ``fakeregfile_128x64``
     - Banks and link memory, write mask tied inside
   * - ``sram_1p_256x32``
     - ``fakeram7_256x32``
     - Free list
   * - ``clock_gate``
     - ICG
     - Leaf gates of wide register groups
   * - ``sync_2ff``
     - Two flops
     - FIFO pointers and single-bit crossings
   * - ``reset_sync``
     - Asynchronous flops
     - One per reset pin and clock domain
   * - ``reset_follow``
     - Asynchronous flops
     - Release of a crossing FIFO side after the other side's ``reset_sync``

Configuration unit
~~~~~~~~~~~~~~~~~~

The configuration unit sits at the west edge and executes one request at a time, in five phases of one core cycle each.
It stays in ``PHASE_ARBITRATE`` while no request waits.

.. list-table::
   :header-rows: 1

   * - Phase
     - Registers loaded at its end
   * - ``PHASE_ARBITRATE``
     - ``grant_port``, the round-robin pointer and the granted port's busy flag, once a request waits
   * - ``PHASE_SPREAD``
     - None
   * - ``PHASE_SELECT``
     - ``op_write``, ``op_addr`` and ``op_data``, from the granted port's request
   * - ``PHASE_READ``
     - The address decode, the register's value and the masked write data
   * - ``PHASE_COMMIT``
     - The written register and ``cfg_wr_*``, the response on ``cfg_rsp_*``, or a held response for a lowered ``CREDIT_LIMIT``

``grant_port`` selects among the request buses of the eight partitions, which lie along both long edges of the 377 µm tile.
It fans out to a few hundred select cells, and most of its delay is wire.
With the request registers loaded one cycle after ``grant_port``, every routed tile missed setup on these paths at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup from ``grant_port``
   * - tile-signoff-1
     - -159.2 ps
   * - tile-signoff-6
     - -91.9 ps
   * - tile-route-12, after its ECO
     - -287.2 ps, 20 endpoints into ``op_data``
   * - tile-route-13, global route
     - -452.8 ps

``PHASE_SPREAD`` gives these paths a second cycle and adds one core cycle to every configuration request.
The ``func`` constraints set a multicycle of 2 for setup, with hold at the launch edge, from ``grant_port`` to every register that it reaches.
These are the request registers, the held-response registers (``hold``, ``hold_wait``, ``hold_limit`` and ``hold_value``) and ``rsp_valid``, which drives ``cfg_rsp_valid``.
The last two groups depend on ``grant_port`` only at the end of ``PHASE_COMMIT``.
An assertion in the configuration unit fails every testbench run in which one of these registers loads a value that depends on ``grant_port`` one cycle after ``grant_port`` changed.

Core pipeline
-------------

The core slot counter t runs modulo 8.
In cycle t input p writes bank (p + t) mod 8 and output q reads bank (q + t) mod 8, so no two ports ever meet in a bank.
Word k of every cell is stored in bank k at row a, where a is the cell's 9-bit address (a[8:7] selects the macro in the bank and a[6:0] its row).
Input p therefore starts a cell only when (p + t) mod 8 = 0, and output q starts reading one only when (q + t) mod 8 = 0.
At most one cell starts, one is enqueued, one is dequeued and one is freed in any cycle, so the queue manager and the free list need one operation of each kind per cycle.

Addresses follow the cell around the banks.
Bank b's address register is loaded from bank b-1's one cycle earlier.
A new address enters only at bank 0 (allocation for writes, dequeue for reads) and leaves at bank 7, where a read address is freed.
Write data does not ride the ring, since each input's word fans out to all eight banks through the write crossbar.

The write side is the input register, the bank write register and the macro write, so word 0 is written two cycles after it enters the top and every read follows its write by at least three cycles.
The queue-head loop takes two cycles, from the link memory read to the head register and from the 32-way queue select back to the link memory address.
A queue belongs to one output, whose dequeues are eight cycles apart, so the loop never stalls.

A cell's first word must go from leaving its input partition to arriving in an idle output's partition within 16 core cycles, slot wait included, without contention.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Partition p output register to the top's input register
     - 1
   * - Enqueue, queue state and queue-ready flag updated
     - 1
   * - Queue-ready flag registered in partition q
     - 1
   * - Lane scheduler registers a dequeue request
     - 1
   * - Dequeue at output q's slot, head address into the read address
     - 1, plus a slot wait of 0 to 7
   * - Read address at bank 0's macros
     - 1
   * - Macro read, four-deep bank select, eight-way output select, output register
     - 1
   * - Output register to partition q's input register
     - 1
   * - Total
     - 8 plus the wait, at most 15

The read path is fixed at one cycle and the queue-head loop at two, because both lie inside this budget.
The cycle offsets of ``in_slot``, ``dq_*`` and ``eg_*`` at the partition boundary are given in :doc:`interface`.

Derived sizes
-------------

The derivations below use the core period Tc = 0.941 ns and the link period Tr = 1.28 ns.
A value crossing a ``sync_2ff`` can be caught one edge later than the edge after its write, so the delay from a FIFO write to its visibility on the other side varies by one period of the reading clock and is at most three of them.

Receive release threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

A cell is released when k of its words are in the core-side buffer, and word j is then read j core cycles later.
In the worst case word k-1 became visible with the shortest delay and every later word becomes visible with the longest, one core cycle more.
Word j is then visible (j - k + 1)·Tr + Tc after the release and is needed j·Tc after it.
The condition

.. code-block:: text

   (j - k + 1)·Tr + Tc <= j·Tc        for j = k .. 7

is tightest at j = 7 because Tr > Tc, and gives

.. code-block:: text

   k >= 8 - 6·Tc/Tr = 8 - 4.41 = 3.59

The threshold is four words.
With k = 4 word 7 is visible 0.53 ns before it is needed, and the condition holds for any receive period up to 6·Tc/4 = 1.41 ns, far beyond the 100 ppm tolerance.
With a receive clock faster than the core the condition holds for any k.

Receive path occupancy
~~~~~~~~~~~~~~~~~~~~~~

The receive FIFO, the header pipeline and the core-side buffer together must hold every word that arrives while a cell waits for its release and its slot.
The bound rests on the following assumptions.

* A word taken at the pin is written into the FIFO two link edges later, after the input and link registers.
* The FIFO shows a word at most 3·Tc after its write, and at 781.25 MHz the core side pops it in that cycle. The word is counted in the core-side buffer five cycles after the start of its pop cycle (the pop, the three stages of the header pipeline and the buffer's count), so V = 8·Tc from the FIFO write to the count.
* The release uses the count at the start of the slot cycle c, and the slot comes at most W = 7·Tc after the count reaches four.
* Word 0 leaves the storage at the end of cycle c+1, d = 2·Tc after the start of cycle c, to be on ``in_data`` in cycle c+2.
* The core side pops one word per cycle. When the link is faster than the core, a cell's word 3 is therefore popped at most 6·Tc after the FIFO write of its word 0, provided that word 0 waits behind no word of the cell before, and idle gaps carry no valid words.

At 781.25 MHz the release slot starts at most 2·Tr + V + W = 2·Tr + 15·Tc = 16.7 ns after word 3 is taken at the pin.
The longest time from the FIFO write of a cell's word 0 to its leaving the storage is

.. code-block:: text

   D = (k - 1)·max(Tr, Tc) + V + W + d = 3·max(Tr, Tc) + 17·Tc

and the storage must hold N, the number of valid words written within D of that word 0.
From then on the cell drains one word per core cycle, which is no slower than the link's average word rate, and the next cell is ready only after this one is released.

.. list-table::
   :header-rows: 1

   * - Case
     - Link
     - D
     - N
   * - Back-to-back cells
     - 1.28 ns, one cell per 10.24 ns
     - 19.84 ns
     - 16 words
   * - ``rate`` run
     - 0.8 ns, cells at least 7.2 ns apart, one per 8 core cycles on average
     - 18.82 ns
     - 22 words

A FIFO alone would hold the bound only from a depth of 22.
The design therefore pops every word that the FIFO shows, one per cycle, into the header pipeline and a core-side buffer of three cells (24 words), which hold the words that wait for their slot at every accepted depth.
Each cell holds its place in that buffer from its header until the end of the cycle in which its word 7 is read, which is cycle c+8 of its release slot c.
At 781.25 MHz that is at most 5·Tr + 24·Tc = 29.0 ns after its header was taken at the pin, while the header of the third following cell is taken at least 24·Tr later and reaches the buffer no sooner than 26·Tr + 5·Tc = 38.0 ns after it.
When the link is faster than the core, headers reach the buffer at least eight cycles apart, because every word has a pop cycle of its own.
A cell's word 3 is then counted at most five cycles after its header reaches the buffer, its slot comes at most seven cycles later or eight after the slot of the cell before, and its place is free at most 21 cycles after its header arrived, while the third following header arrives 24 cycles or more after it.
A fourth cell place is therefore never needed.
Every core cycle added to V or d raises N by one word at 781.25 MHz and by up to two words in the ``rate`` run, and must be checked against this sum.

Transmit FIFO and start threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start threshold is the receive threshold with the clocks exchanged.
The transmit FIFO is written one word per core cycle and read one word per ``tx_clk`` period Tt, with one ``tx_clk`` period of synchronizer uncertainty, so a cell started at k words stays gap-free when

.. code-block:: text

   k >= 8 - 6·Tt/Tc

For ``tx_clk`` up to 1.3 times the core frequency (Tt >= 0.724 ns) this gives k >= 3.38, so the threshold is four words.
Four words suffice up to 1.5 times the core frequency.
At the nominal ``tx_clk`` the link is slower than the core and any k would do.

The FIFO depth is set by the request loop.
Once the link has read a cell, its room reaches the core after at most 3·Tc, the lane scheduler's next decision comes within 7·Tc, and word 3 of the new cell is written 10·Tc after the decision (dequeue request in c+1, word 0 at the partition in c+5, word 3 through the input register into the FIFO at the end of c+9).
The tx side sees it 3·Tt later.
The loop therefore takes

.. code-block:: text

   L = 20·Tc + 3·Tt = 18.82 + 3.84 = 22.66 ns

and the cells still in the FIFO must cover it at the link's full rate of one cell per 8·Tt = 10.24 ns.
With C cells of room, C - 1 cells remain when room for one opens, so C >= 1 + L/(8·Tt) = 3.21.
The FIFO holds four cells (32 words), with 8.06 ns to spare.
A FIFO of two cells would leave the link idle for up to 12 ns on every refill.

Credit counts and limits
~~~~~~~~~~~~~~~~~~~~~~~~

Counts are 6 bits wide and wrap at 64.
A limit is at most 63, so the outstanding count of a lane is always below 64 and its difference of two counts is unambiguous.

The reset limit is 16 cells per lane.
A tile has 32 input lanes (eight ports of four lanes), and 32 × 16 = 512 cells is exactly the buffer, so the buffer cannot overflow with every neighbour at its reset limits.
A host that raises a limit must lower others so that the limits held by the neighbours for a tile's 32 input lanes never exceed 512 in sum.

A lane running alone at the full link rate needs credit for one credit loop.
The estimate below follows one cell through two neighbouring tiles without contention, with the credit field filled as the reverse header leaves its port.

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - Three cells ahead in the sender's transmit FIFO
     - 30.7
   * - Start threshold, synchronizer and output register (3·Tc + 5·Tt)
     - 9.2
   * - Link and receive input register
     - 1.3
   * - Link register and receive FIFO write
     - 2.6
   * - Receive storage, release and slot wait (D)
     - 19.8
   * - Top, from ``in_data`` to the free after word 7 is read (21 cycles)
     - 19.8
   * - Credit return to the input partition
     - 1.9
   * - Wait for a reverse header that carries the lane (four cells)
     - 41.0
   * - Reverse link, receive and header check, to the sender's count (3·Tr + 8·Tc)
     - 11.4
   * - Total
     - 137.7

Sixteen cells cover 163.8 ns of link time, so a single lane can keep its link busy with about 26 ns to spare.
This is the sizing rule of *ATLAS I* (section 3.1), where the buffer space a link needs is its throughput times the round-trip time of data and credits.

Floorplan
---------

The outline is fixed at RTL freeze from the synthesized areas, at 58% utilization in the partition and 54% at the tile, and the tile's outline is 1.6:1 within 3%.
After the scan swap the partition's cells come to 3,940 µm², an average of 0.151 µm² a cell, and the row height is 0.27 µm.
The partition's width and height are chosen so that four partitions across and two rows around the band give the tile's aspect ratio inside its area goal (88,000 to 90,300 µm²).

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - Partition core
     - 3,940 µm² at 58.3%, 75.6 µm high
     - 89.4 × 75.6 µm (280 rows)
   * - Partition outline
     - core plus 1.08 µm each side, on the 0.432 µm column grid
     - 91.58 × 77.76 µm (7,121 µm²)
   * - Tile width
     - 4 × 91.58 µm + 3 × 2.16 µm channels + 2 × 2.16 µm edges
     - 377.14 µm
   * - Band between the partition rows
     - 2 × 33.6 µm macro rows + 8.8 µm gap + 4 × 0.54 µm halos, on the macros' track grid
     - 78.30 µm
   * - Tile height
     - 2 × 77.76 µm + 78.30 µm + 2 × 2.16 µm edges
     - 238.14 µm
   * - Tile outline
     - 377.14 × 238.14 µm
     - 89,811 µm², 1.584:1

The outline is 1% under 1.6:1, inside the 3% allowed, and 0.5% under the top of the area goal.
The halos are two rows wide (0.54 µm), so that the rows cut around each macro end on the halo.
The channels between partitions carry no pins and are 2.16 µm wide.
Each link edge keeps 1.62 µm of rows between the die edge and the partitions, which holds the buffers of the link pins directly above or below their partition pins.
Without those rows, the buffers were placed in the channels, up to 36 µm from their pins, and their wires crowded the partitions' outer corners.

Four partitions sit in the north row and four in the south row, the south row mirrored about X so that link pins face the south edge.
Port n (0 to 3) is north and port n (4 to 7) south, each row numbered west to east.
The configuration unit and the clock and reset roots sit at the west edge, with ``core_clk``, ``tx_clk``, the two tile-wide resets and the test pins.

The band holds two rows of macros one macro high (33.6 µm) facing an 8.8 µm gap.
A ``fakeregfile_128x64`` is 8.36 × 33.6 µm with every pin on one edge in M4.
A bank is four macros in a row as two facing pairs (MY, channel, R0), and each pair's channel holds the bank's write register and depth select.
A bank is therefore 33.44 µm plus two channels wide.
Banks 0 to 3 run west to east in the north row and banks 4 to 7 east to west in the south row, so bank 3 faces bank 4 and bank 7 faces bank 0, and the address ring is closed and short.
The queue manager's link macros sit as a pair at the west end of each row, beside banks 0 and 7.
The two ``fakeram7_256x32`` (8.36 × 42 µm) are taller than a macro row, so they stand as a facing pair across the band at its west end, west of the link pairs, where no crossbar needs the gap.
Each macro row then holds its link pair and eight bank pairs, 3.58 µm apart (3.2 µm on the column grid), and what even spacing would leave between the pairs is gathered into one 27.8 µm channel free of macros after the link pair and three bank pairs (x = 193 to 221 µm, between bank 1's two pairs in the north row and bank 6's in the south).
The crossbar's selects gather at the band's centre, because each reads eight input buses that every bank's select shares; over the macros only M6 carries horizontal wires, and with the pairs spread evenly the crossbar's nets overflowed global routing over the two macro columns at the centre.
The channel holds that logic off the macros, and the tile is placed at a target density of 0.80, which packs it (runs tile-place-5 to tile-place-7).
The input and output registers sit in the middle gap under their partitions, next to both macro rows, because the one-cycle read path ends in the output registers.

Routing across the band
~~~~~~~~~~~~~~~~~~~~~~~

About 1,120 nets cross any north-south cut through the middle of the band: 512 write data nets (eight inputs of 64 bits fanned out to all banks), 512 read data nets (eight banks of 64 bits to all outputs) and roughly 100 nets of control.
The macros block M1 to M4, the partitions block M1 to M5, and the horizontal layers are M2, M4 (48 nm pitch) and M6 (64 nm pitch).
The narrowest cut is a column through a macro in each row, where only the middle gap has cells.

.. list-table::
   :header-rows: 1

   * - Region at a macro column
     - Layer
     - Tracks
     - Usable
   * - Band, 78.3 µm
     - M6
     - 1,223
     - 1,147
   * - Middle gap, 8.8 µm
     - M4
     - 184
     - 138
   * - Middle gap, 8.8 µm
     - M2
     - 229
     - about 170, shared with cell pins
   * - Inner halves of both partition rows, 2 × 38.9 µm
     - M6
     - 1,216
     - 1,140

M6 straps are pairs 0.288 µm wide at a pitch of 10.8 µm, which take 6% of the tracks.
M6 and M7 carry no pins at the top, so the global router keeps no reserve on M6 beyond its straps and a tenth on M7, against a quarter on M2 to M5.
The band then gives about 1,450 usable tracks at its narrowest cut, 1.3 times the crossing, and M6 over the partitions' inner halves as much again.
With the quarter reserve on M6 as well, the band gave about 1,170, no more than the nets that cross it, and global routing overflowed at the middle of the band (run tile-grt-probe).
The clock nets are routed first and kept: the skew stage routes them globally alone, the clock routing stage routes them in detail on that route before any signal net has a wire, and the global-routing stage routes the signal nets in full twice around their wires (before and after its repairs), each route stopping after 25 congestion iterations and leaving at most 50 congested cells to detailed routing; a full route of the gated RTL took 31 to 37 minutes with the clock nets in it (run tile-route-6).
The global-routing stage repairs on the global route's parasitics written out and read back, since with the router as their source it reroutes the changed nets at every buffer.
Power straps are M5 over the macros' M4 supply pins and M6 and M7 over the whole tile.
M7 straps stand at 5.4 µm, half the M6 pitch: each regfile draws about 7.3 mW (its typical-only view and the 1.5 mW added to it), and at 10.8 µm the regfiles that no ``VDD`` strap on M7 crossed reached 1.5 to 2.4% of static drop against the top's 1.5% (run tile-signoff-5), against 1.03% at 5.4 µm (tile-signoff-6, estimate).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
     - Insertion cap
     - Top share
     - Partition share
   * - ``core_clk``
     - 0.941 ns
     - West edge, middle
     - 600 ps
     - 390 ps
     - 200 ps
   * - ``tx_clk``
     - 1.28 ns
     - West edge
     - 350 ps
     - 220 ps
     - 120 ps
   * - ``p<n>_rx_clk``
     - 1.28 ns ±100 ppm
     - Partition n's outer edge
     - 350 ps
     - pin to partition pin
     - 170 ps
   * - ``scan_clk``
     - 10 ns
     - Every clock pin, shift only
     -
     -
     -

Setup uncertainty is 30 ps on the core clock and 40 ps on the port clocks, and hold uncertainty is 10 ps.
OCV is 5%, and 10% on the SRAMs, whose Liberty is typical only.
The insertion cap runs from the tile pin to any sink, partitions included, and the shares are figures at SS, with 10 ps of each cap kept in hand.
The partition's share includes its clock gates, and the top's share of ``core_clk`` ends at the partition pins.
On the RTL before the root gates the partition's routed trees take 141 to 169 ps on ``core_clk``, 96 to 117 ps on ``tx_clk`` and up to 136 ps on ``rx_clk`` at SS by the flow's extraction (run port-route-3), where run port-signoff-3 had 166 to 204 ps and 123 to 145 ps.
The partition's ``tx_clk`` pin sits at 72% of its inner edge, above the transmit registers, for a shallower tree.
The receive clock enters at its own partition's pin, so its top share is only the wire to that pin and most of its cap is unused.

The core clock runs from its pin along the middle of the gap between the two macro rows, as a trunk of BUFx12f repeaters 90 µm apart.
Every clock net of the tile, the trunks' segments included, is routed at the default width.
A rule of 0.16 µm width and 0.096 µm spacing on M6 and M7 on the eight segment nets alone kept the skew stage's global route from settling on the gated RTL, since the segments run along the band on M6, the only horizontal layer over the SRAM columns: 4,169 congested global-routing cells after 7 iterations and 11 after 50 (2 h 35 min), against 1,092 after 7 and none after 22 without it (run tile-route-6).
With the tree builder's rules on some 200 tap nets the router had kept dropping rules and restarting its iterations (GRT-0273).
Routed together with the signal nets at the default width, the segments that cross the centre channel detoured by as much as their span, by an amount that changed with any other change to the route (run tile-route-6), and the routing stage's later routes detoured the clock nets again, up to four times their pins' box (run tile-route-7).
The clock nets are therefore routed before the signal nets and keep their wires to the end (below).
Each trunk segment between two repeaters is a tap point, and every sink is hung on a tap of the segment nearest to it.
The tree builder may clone a register or clock gate tap whose gates lie far apart; the clone is placed by its own gates and joins the segment above it, not its original's (a clone left on its original's segment ran 134 µm back along the band and arrived 320 ps after the taps beside it, run tile-route-6).
Each column of partition ``core_clk`` pins, one north and one south of the band, has a tap of its own.
The SRAM clock pins have taps for each macro row, which drive a leaf buffer for each macro's pair of clock pins.
The top's registers and its clock gates hang on separate taps, and the tree builder builds the tree below those taps and below every clock gate.
The tree builder balances no gated branch against its parent's registers, so with one tap for both, the gated registers trailed the others by 75 to 85 ps at SS.

Pads, chains of buffers in front of a tap or a clock gate, then bring every group to its target.
The skew stage takes its arrivals from the globally routed clock nets: the clock nets are routed globally alone, with the routing stage's settings, while the signal nets are marked special for the stage so that the router leaves them out; pads are set from the global route's parasitics, and the changed nets are routed again before each new measurement.
Placement estimates missed the trunk's detours, and on them the routed tile missed every clock target; routed together with the signal nets, the clock nets lost the centre channel's M6 to the crossbar, and on one tree the stage's common register arrival came to 777.5 ps at SS, against 392.3 ps with the clock nets routed alone (run tile-route-8).
The clock routing stage (``make tile-clock-route``) then routes the clock nets in detail on those guides, before any signal net, and extracts them.
The global router skips nets that have wires and counts their wires as used capacity, and detailed routing leaves nets with wires alone in its first three passes, so the signal nets are routed around the clock nets, which keep the routes that the skew stage timed.
The global-routing stage times the held clock nets by that extraction, joined to its own global-route parasitics for the signal nets (``flow/lib/merge_spef.py``); a clock net whose cells the repairs move or resize gives up its wires and is routed with the signal nets.
The 26 clock nets whose pins share one global-routing cell (the clock ports and their first buffers, and the partitions' ``rx_clk`` and ``tx_clk_out`` pins beside their ports) have no guides and are routed with the signal nets.
The clock gates of one tap are brought to its latest gate.
Each partition column is brought to the common arrival less the partition's own latency from its clock pin to its registers, as the globally routed partition reports it, so that every partition's registers arrive together.
The top's register and clock gate taps are brought to the mean of the partitions' registers, because the skew limit spans both levels, and each SRAM tap to that mean plus its scheduled offset.
After the clock routing stage, and again after routing and extraction, each tap's arrival is compared with its global route (``make tile-clock-route`` and ``make tile-clock-compare``). Where a group differs by more than 10 ps, the differences are committed as ``constraints/clock_corrections.tsv``, and the skew stage is run again and adds them to its routed arrivals.
The clock nets routed in detail alone came out 12.0 to 45.4 ps earlier at SS than their global route had them (run tile-route-8, first pass); with those corrections the second pass put the extracted taps of the top's registers at 371.1 to 375.4 ps, its gated groups at 358.9 to 400.9 ps and the partitions' registers at about 366 to 377 ps at SS, before any signal net was routed.
A partition's own tree is about twice as deep as the top's tree below a tap, so the top's register taps carry the longest pads.
The three pad cells take 1.56 to 1.97 times as long at SS as at FF, which lets each chain fit both corners.

The ``tx_clk`` trunk runs beside the core trunk with repeaters 150 µm apart and a tap for each column of partition ``tx_clk`` pins.
It is left unbalanced, because no ``tx_clk`` path runs between partitions.
Its three segments and eight taps carry a spacing rule of 0.096 µm on M6 and M7, which keeps one free track on each side at the default width. Without it, signal wires on the neighbouring M6 tracks added 74 ps of coupling delay, and the trunk took 232 ps to the farthest partition pin (run tile-route-10). With it, the trunk takes 189 ps and the farthest sink is reached in 335 ps at SS (run tile-route-13, detailed route).
The cap of 350 ps is shared between the trunk and the partition's tree, and the trunk must reach the farthest partition pin in 195 ps while the partition's tree takes 145 ps, or in 220 ps once it is cut to 120 ps.
Unscheduled core skew is at most 100 ps across the registers of both levels, and every insertion is measured at SS and FF on the routed tile with the partitions' own trees included.

Inside the partition, ``core_clk`` enters in the middle of the inner edge, ``tx_clk`` at 72% of the inner edge's width below the centre of the transmit registers, ``rx_clk`` in the middle of the receive bus and ``tx_clk_out`` in the middle of the transmit bus.
Each clock pin drives a BUFx16f beside the pin, and the tree builder builds the core, tx and rx trees from it with SLVT BUFx12f buffers, in clusters of up to 20 sinks within 40 µm.
Every clock gate is resized to an SLVT ICGx2 and placed at the centre of its registers, because the wrapper's ICGx1 took up to 45 ps at SS and passed a slow edge into its subtree.
The tree builder roots the gates' tree in a buffer of fanout two beside the pin buffer and delays the ungated registers to match.
The pin buffer therefore drives the first level of the gates' tree itself, and series buffers ahead of the ungated registers are removed while those registers arrive more than 10 ps after the gated ones on average, which takes one stage of about 18 ps at SS off every tree.
The receive capture registers (``input_valid``, ``input_ctrl`` and ``input_data``) are leaves of the balanced receive tree, within 5% of the period of the receive clock's mean as sign-off requires of registers on port paths.
The hold that each link input then needs against the pin window is covered by hold buffers inside the partition and counts in its hold-buffer share.
The link output registers and ``tx_clk_out``'s gate share one buffer fed from the tree level above the leaves, and behind the gate ``tx_clk_out`` keeps only its output buffer, so the forwarded clock leaves with its data and has no delay buffer of its own.

The partition's link budgets count from its own clock pins, which the edge reaches later than the tile's pins.
The receive window stays 0 to 510 ps at ``rx_clk``, because the tile's ``p<n>_rx_clk`` wire and the data wires move clock and data alike.
The transmit output delay is 510 ps plus the top's largest ``tx_clk`` insertion to the partition pin plus the data wire to the tile pin, and is taken as 710 ps until the top's ``tx_clk`` trunk has been measured.
Both are set against the pin (``against = "pin"`` in the partition's sign-off configuration).

Intentional offsets are kept in one skew schedule (``constraints/skew_schedule.tsv``), each with its reason, and are applied when the tree is built.
An offset counts from the mean arrival of the top's own ``core_clk`` registers at the same corner, and each entry gives it at SS and at FF, because an offset made of buffer delay is smaller at FF.
Every achieved arrival must lie within 15 ps of the schedule at both corners.
The first entry moves every regfile's write clock early by at least 30 ps at FF, and the same buffer stages give about 1.6 to 1.8 times as much at SS. Write setup and the read path are checked at SS with that offset.
The macros need 50 ps of hold on their write inputs, and at FF each write input falls 16 to 26 ps short at zero skew.
The 36 regfiles have 2,592 such inputs (64 data, 7 address and the enable each, with the write mask tied), and two hold buffers on each would exceed the top's hold-buffer budget.
An early read clock gives the one-cycle read path (macro clock to output, the selects and the wire to the output registers) more time and takes setup from the paths that feed the read address and enable, which are the address ring and the second cycle of the queue-head loop. Its hold moves onto the paths that the macros drive, which the macros' 218 ps clock-to-output covers.

Clock gates (``clock_gate``) sit at the leaves of every wide register group. The partition has two gates near the root of its core tree (section Power), and a clock path passes at most one gate, so that each gate's delay counts once in the partition's 200 ps share of the insertion cap.
A gate is forced on while its domain's reset is asserted, so synchronous resets reach gated registers, and while ``test_mode`` is high.

Each port forwards its transmit clock on ``tx_clk_out`` (``p<n>_tx_clk_out`` at the tile), so that the neighbour's receive side is clocked with the link data.
The constraints time the link outputs against this clock as well as against ``tx_clk``, as a generated clock on the output pin with a multicycle of 0 for setup and -1 for hold.
The exception is exact by construction: ``port_partition`` drives ``tx_clk_out`` from ``tx_clk`` through one AND gate whose other input is the inverted ``test_mode``, held low in the ``func`` mode, and ``switch_tile`` connects it straight to its pin, so the only logic between the two is that gate and clock buffering, and the link output registers are clocked by ``tx_clk``.
The data that a ``tx_clk`` edge launches therefore leaves with the forwarded copy of that same edge, which is the edge that multicycle 0 selects for setup and -1 selects for hold.
The flow's sessions load both corners at once, and OpenSTA then gives a generated clock the slow corner's latency at the fast one, so they leave the link checks against the forwarded clocks out (``::skip_forwarded_clock``), and sign-off makes them with one corner loaded.

Power
-----

Static IR drop is at most 2.5% per rail from the tile's supply pins, shared as 1.0% in the partition and 1.5% at the top because the drops of the two levels add.
At the nominal 0.7 V this is 7.0 mV and 10.5 mV.
Each ``fakeregfile_128x64`` is taken as drawing 1.5 mW (2.1 mA) and each ``fakeram7_256x32`` 0.8 mW (1.1 mA), so the 38 macros draw 55.6 mW (79 mA).
At the top each partition instance draws the power of its own sign-off run, and the tile's IR report must include the current of all eight instances.

.. list-table::
   :header-rows: 1

   * - Budget
     - Partition
     - Top
   * - IR drop
     - 1.0%
     - 1.5%
   * - Hold buffers, of cell area
     - under 8%
     - under 10%
   * - SLVT, of cells
     - at most 28%
     - at most 28%

The hold-buffer budgets are tracked by count.
At the synthesized areas 8% of the partition's 3,940 µm² is about 315 µm² and 10% of the top's own cells about 256 µm², which is about 5,400 and 4,400 of the smallest hold buffer (``HB1xp67``, 0.058 µm²).
The regfile write inputs alone would use more than the top's count at zero skew, which is why the skew schedule moves the write clocks.
LVT cells are unrestricted.

Idle standard-cell power, with all links up and idle, must be at most 15% of full load.
The figure is the power from the ``idle`` run's activity over the power from the ``workload`` run's.
An idle link carries idle words and one credit word every 64 word times (:doc:`interface`, section Idle words and credit refresh), so the receive FIFO is written about once in 64 word times and the receive pipeline behind it stops.
Everything that moves cells (input and output registers, bank write registers, address rings, queue state, transmit FIFO entries) is clock gated and stops when no cell moves.

Clock gates of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register group of the partition that holds cell data loads through a ``clock_gate`` enabled by the valid that moves its data.
Two of the gates sit near the root of the core tree and stop a whole branch, one for the receive pipeline behind the receive FIFO and one for the transmit pipeline ahead of the transmit FIFO.
A clock path passes at most one gate, so the register groups inside these two branches have no gate of their own.
Their loads are terms of the branch's enable, and the registers that hold a value over several cycles (the CRC state, the request registers) keep an ordinary enable.
The cell buffer keeps its own leaf gates outside the receive branch, because it holds cells for many cycles and a shared gate would clock all 1,536 of its flops whenever any word moved.
Flop counts are from synthesis at ``RX_FIFO_DEPTH`` 14.

.. list-table::
   :header-rows: 1

   * - Register group
     - Clock
     - Gate
     - Enable
     - Flops
   * - Receive pipeline (stages 2 to 4, CRC state, peer, request and free-lane registers)
     - ``core_clk``, near the root
     - ``u_receive.u_pipeline_gate``
     - ``pipeline_enable``
     - 437
   * - Transmit pipeline (egress input and FIFO write registers)
     - ``core_clk``, near the root
     - ``u_transmit.u_egress.u_pipeline_gate``
     - ``egress_enable``
     - 138
   * - Link data stage (``link_data``)
     - ``rx_clk``
     - ``u_receive.u_link_gate``
     - ``input_valid``
     - 64
   * - Receive FIFO entries
     - ``rx_clk``
     - ``u_receive.u_fifo.g_entry[n].u_gate``
     - Write of entry n
     - 66 each
   * - Popped word (``word1_data``)
     - ``core_clk``
     - ``u_receive.u_word1_gate``
     - ``fifo_pop``, the FIFO's synchronized fill not zero
     - 64
   * - Cell buffer words
     - ``core_clk``
     - ``u_receive.u_buffer.g_cell[c].g_word[w].u_gate``
     - Write of word w of cell c
     - 64 each, 24 groups
   * - Output word (``in_data``, ``in_port``, ``in_lane``, ``in_src_lane``)
     - ``core_clk``
     - ``u_receive.u_buffer.u_output_gate``
     - ``streaming`` or ``in_valid``
     - 71
   * - Cell state (valid, count, port and lanes of each cell, its pointers)
     - ``core_clk``
     - ``u_receive.u_buffer.u_state_gate``
     - A header, truncation, body write or last body word, ``release_now``, or a streamed word that is missing or last
     - 52
   * - Response fields
     - ``core_clk``
     - ``u_receive.u_response_gate``
     - ``request_open`` or ``cfg_req_valid``
     - 40
   * - Receiver credit counts (``own_received``, ``own_freed``)
     - ``core_clk``
     - ``u_receive.u_count_gate``
     - ``header_good``, ``free_return``, ``free_header`` or ``free_truncate``
     - 48
   * - Routing table write data
     - ``core_clk``
     - ``u_receive.u_tables.u_data_gate``
     - ``cfg_wr_valid``
     - 32
   * - Routing tables and lane map
     - ``core_clk``
     - ``u_receive.u_tables.g_gate[n].u_gate``
     - Registered decode of the write
     - 4 to 32 each, six groups
   * - Credit limits and their write broadcast
     - ``core_clk``
     - ``u_transmit.u_credit.u_limit_gate``, ``u_broadcast_gate``
     - Limit write, ``cfg_wr_valid``
     - 24 and 18
   * - Sender credit counts (``sent``, ``seen_freed``)
     - ``core_clk``
     - ``u_transmit.u_credit.u_count_gate``
     - ``ack_seen``, ``header_valid``, or ``take_header`` or ``take_word`` of any lane
     - 48
   * - Credit snapshot
     - ``core_clk``
     - ``u_transmit.u_snapshot_gate``
     - ``snapshot_load``
     - 61
   * - Transmit FIFO entries
     - ``core_clk``
     - ``u_transmit.u_fifo.g_entry[n].u_gate``
     - Write of entry n
     - 66 each, 32 groups
   * - Credit word
     - ``tx_clk``
     - ``u_transmit.u_link.u_credit_gate``
     - ``capture``
     - 61
   * - Link read register
     - ``tx_clk``
     - ``u_transmit.u_link.u_pop_gate``
     - ``read_pop``
     - 66
   * - Cell CRC state
     - ``tx_clk``
     - ``u_transmit.u_link.u_crc_gate``
     - ``pop_valid``
     - 32

Both root enables are registers loaded one cycle ahead of the loads that they cover, so the root gate's early clock costs the enable path only the difference in insertion, and no logic lies between the enable register and the gate.

In the receive branch a register loads at the end of cycle c only when the stage that feeds it holds a word during c.
That word was one stage earlier during c-1: popped from the FIFO (``fifo_pop``), injected as a link error while the FIFO is held in reset, or in stage 1, 2 or 3.
``pipeline_enable`` is loaded in c-1 with exactly these terms.
Stage 1 loads in the cycle of the pop through its own leaf gate, enabled from the FIFO's synchronized fill, so the gates add no cycle to the visibility delay V of section Receive path occupancy.

In the transmit branch a word enters the egress input register in cycle c only when a granted cell is due in c (``due_valid[3]``, which was ``due_valid[2]`` in c-1) or its cell is open in c, which requires the cell to have been open or due in c-1.
The FIFO write register loads in c only when the input register holds a word, which entered in c-1 under the same terms.
``egress_enable`` is loaded in c-1 with ``due_valid[2]``, ``due_valid[3]`` and ``cell_open``.
Both registers of this branch load in every open cycle and ``input_valid`` and ``write_valid`` mark their words, so ``eg_valid``, which reaches the partition late in the cycle, drives no gate enable.

The link capture and output registers, the FIFO pointers and their synchronizers, the reset synchronizers and the remaining control state (valids, the grant pipeline, the transmit FIFO's reservation counts, the slot counter and the send-rule timers) run on ungated clocks.
These are 462 flops, 239 on ``core_clk``, 128 on ``tx_clk`` and 95 on ``rx_clk``.
The grant pipeline and the reservation counts load in every cycle and have no single update strobe, so they stay on the free-running clock.

Scan
----

ASAP7's scan flop has no asynchronous reset and only an inverted output.
All logic therefore uses synchronous resets from the ``reset_sync`` and ``reset_follow`` cells, whose flops are the only asynchronous ones and are kept off the chains, and every chain inverts.

Chains never cross clock domains.
Each partition has one ``rx_clk`` chain, one ``tx_clk`` chain and two ``core_clk`` chains, 32 in all, and the top has four core chains.
Each of the 36 chains has its own tile pin pair (``scan_in[35:0]``, ``scan_out[35:0]``), bits 4n to 4n+3 for partition n and bits 32 to 35 for the top.
In the ``shift`` mode the tester's 100 MHz clock is applied at every clock pin, so the tile needs no clock multiplexers.
``test_mode`` forces every clock gate on and makes every reset synchronizer follow its pin.
Shift-mode hold is repaired in the partition in a stage of its own after the clock tree, with the shift constraints, because the chains, the crossings and the reset inputs are then timed as one clock, which the functional repair never sees.
While ``test_mode`` is high the link is quiet: each partition holds ``tx_clk_out``, ``tx_valid``, ``tx_ctrl`` and ``tx_data`` low, so the neighbour sees neither a clock edge nor a word while the chains shift, and these pins have no timing path in ``shift``.
The forwarded clock passes a named two-input AND (``u_tx_clk_out_gate``) with the inverted ``test_mode``, and each link output an AND after its output register; with ``test_mode`` low both are transparent.
This changed the frozen RTL, for a report: the tile's ``shift`` budget counts output hold from the core registers' mean arrival, which the tile's core tree puts about 300 ps after the transmit registers, and tile-signoff-6 read output hold of -161.5 ps on ``tx_clk_out`` and -92.8 ps on ``tx_data`` at SS on 277 of the tile's 580 outputs.
Delay on these outputs would have pushed them out of their 510 ps functional window.

Chains are stitched by location after global placement, from ``scan_in[i]`` through each flop's SI, from its QN to the next SI, and from the last QN through a buffer to ``scan_out[i]``.
A chain visits the flops behind one clock gate together, so that a shift path passes from one gate's branch of the tree into another's only between groups: stitched by location alone, about every second shift path crossed branches, and with gated registers timed in shift 4,031 of the partition's 6,370 endpoints came within the 10 ps hold margin (run port-route-7).
In a partition each clock's gated groups come first, ordered by their centres, and its ungated flops last, since a path from a gated branch into the ungated tree launches late and captures early; within a group the flops are ordered in rows of 10.8 µm, alternately west to east and back, and the core flops are cut into two chains.
At the top the core flops are cut into four strips from south to north, and each chain runs east through its strip's ungated flops and back west through its gated flops, one gate's flops after another, so that it starts and ends beside its pins on the west edge.
No chain ends on a synchronizer's first stage, whose output would then be timed as a crossing.
In the partition every input, ``scan_in`` included, gets a buffer beside its pin in the clock stage, because the placer's port buffering runs before the chains are stitched and skips the inputs under case analysis.
The partitions' chain outputs reach ``scan_out[31:0]`` through an AND gate with ``scan_en``, so those pins are held low in the functional mode.
Without the gate, the last flop of an east partition's chain would be a functional path of up to 350 µm to the west edge, and it missed the 565 ps pin budget by up to 196 ps in the placed tile's functional timing.
In the ``shift`` mode the gate passes the chain, and the path has the tester's 10 ns cycle.
The top's own chains end beside their pins and keep the 565 ps budget of the other core-side pins against ``core_clk``, and the chip holds every ``scan_in`` low in the functional mode.

Resets
------

Each clock domain has its own reset, asserted asynchronously at the pin and released through the domain's ``reset_sync``.
A domain can be reset alone, and no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Discards
   * - ``core_rst_n``
     - Top and the core side of every partition
     - The buffer, every queue and the free list, configuration registers and counters, the core-side buffers and all credit state
   * - ``tx_rst_n``
     - Transmit side of every partition
     - The transmit FIFOs and link output registers, with the cells in them
   * - ``p<n>_rx_rst_n``
     - Receive side of partition n
     - Port n's input register and receive FIFO, with the words in them

Both sides of each crossing FIFO are held in reset while either of its domains is in reset, because a pointer reset on one side alone would show stale words as new.
Each side clears its pointer and handshake toggle at its own clock edges, and the other side sees them only through a synchronizer.
After a link reset, the core side of the receive FIFO and both sides of the transmit FIFO are therefore released by a ``reset_follow``, which is asserted at the pin and releases two of its own clock edges after the other side's ``reset_sync`` for that pin has released.
Each side then sees the other's cleared pointer and toggle, whatever the pulse width and the phase of the two clocks.
The receive FIFO's link side writes without reading the read pointer, is released by its own ``reset_sync`` and takes the first word after ``p<n>_rx_rst_n`` rises.
A core reset needs no follower, because the quiet period holds both sides for 254 core cycles.
A reset that discards cells or credit state is followed by a resynchronization of the affected link directions.
What each reset does at the pins, including the truncation of a cell already streaming into the top, is given in :doc:`interface`.

Verification
------------

The self-checking testbench sees only the tile's pins and uses a SystemVerilog reference model as its scoreboard.
Its runs are planned as follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Coverage
   * - ``workload``
     - Sustained line rate on every port in both directions, activity for power
   * - ``rate``
     - Port clocks at 1.25 GHz with each link paced to one cell per 8 core cycles, prints ``FIGURE core_gbps`` (limit 544)
   * - ``latency``
     - Every input, output and slot phase without contention
   * - ``reset_core``, ``reset_tx``, ``reset_rx``
     - Each reset alone in mid-traffic, an access in the first cycle after it ends, then a lossless transfer using every lane's full credit
   * - ``errors``
     - Header and body CRC errors, truncation at every word position, a header and a credit word inside a cell with counts that would over-credit a full lane, credit-word errors with the buffer full
   * - ``config``
     - Reads and writes through hop routes, more requests than a lane's credit, lowered limits, bad request CRC-32, lone requests from every port and every port asking back to back, each against the wait bound of the configuration unit
   * - ``hotspot``
     - Contention for one output, lossless and in lane order
   * - ``bursts``
     - Single-cell bursts to one output
   * - ``idle``
     - All links up and idle, activity for idle power
   * - ``routing``
     - Up/down routing, flow hash and lane maps

The ``latency``, ``reset_core``, ``reset_tx``, ``reset_rx``, ``errors`` and ``config`` runs start every register and every uninitialized testbench variable at random values (``+verilator+rand+reset+2`` with a seed of their own), and the other six runs start them at zero.
The reset pins fall before the first clock edge, because a random start can leave the reset synchronizers released, and the design's own assertions would then judge state that no reset has set.

The 16-cycle budget runs between partition boundaries, which the testbench cannot see.
``tests/latency_probe`` checks it in the hierarchy over every input, output and slot phase.
``tests/depth_sweep.sh`` runs the testbench at ``RX_FIFO_DEPTH`` 8, 16 and 24.
The floorplan check in CI, the global route of the tile, the hold-buffer script on the routed tile and the insertion-delay script hold the implementation to the sizes and budgets above.
The link credit protocol with its resynchronization is checked in ``model/credit.m`` and the queue-manager pipeline in ``model/queue.m``, as described in :doc:`models`.

RTL freeze
----------

The RTL is frozen at commit ``dcffecd``.
A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit.
The last change before the freeze registered the receive tables' decoded writes, because the partition's clock-tree stage showed ``cfg_wr_addr`` reaching the tables' clock gates 84 ps late.
Since the freeze, the partitions' scan outputs are gated by ``scan_en`` at the tile, because the placed tile's functional timing showed them missing the pin budget by up to 196 ps (section Scan).
The link's idle words and the clock gates of section Power changed the RTL after the tile's first sign-off run, because the partition's idle power was 49.0% of full load against 15% (run port-idle-1): an idle link repeated a credit word in every word time, and about 1,310 flops and the tree buffers ran on ungated clocks.
The credit counts and the cell buffer's cell state were gated later, because run port-idle-2 measured the partition's idle power at 29.1% of full load, with 610 flops on ungated clocks drawing 0.746 mW at idle.
The configuration unit waits one cycle in ``PHASE_SPREAD`` before it loads a request, because every routed tile missed setup from ``grant_port`` (section Configuration unit).
The negative-credit flag that holds the response to a lowered ``CREDIT_LIMIT`` counts the grants in flight since the ``hotspot`` run showed a lane one cell over its new limit after the response (design review case D10).
The outline was set again after the first full pass, at the partition shape that gives the tile 1.6:1 within 3% inside its area goal (section Floorplan), and the limits hold that area.

.. list-table::
   :header-rows: 1

   * - Figure at freeze
     - Partition
     - Tile
   * - Outline
     - 91.58 × 77.76 µm
     - 377.14 × 238.14 µm (1.584:1)
   * - Utilization, by the floorplan check
     - 59.0%
     - 53.0%
   * - Scan chains
     - 1,077, 267, 2,488 and 2,488 flops
     - 1,004 flops in each of four
   * - Coverage of lines and branches
     - 100% and 99.3%
     - 100% and 98.3%

Utilization is counted as the plan defines it: the partition's standard-cell area over its core, and the tile's standard-cell area of both levels plus the SRAM area over the tile's core, both at placement.
Coverage is sign-off's ``coverage`` check over the twelve testbench runs, at each level's own configuration, and joins CI from the freeze on.
