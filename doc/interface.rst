Interface
=========

The switch tile exchanges 64-bit words with eight neighbours over point-to-point links and is configured in-band by cells addressed to it.
This chapter specifies what is seen at the pins of ``switch_tile`` and ``port_partition`` and at the registers of the configuration unit.
Every rule that a testbench needs is stated here once.
Bit 0 is the least significant bit, and all counts wrap.

Tile pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - Width
     - Direction
     - Clock
     - Description
   * - ``core_clk``
     - 1
     - in
     -
     - Core clock, 1.0625 GHz (0.941 ns)
   * - ``tx_clk``
     - 1
     - in
     -
     - Transmit clock, 781.25 MHz, shared by the eight transmit sides
   * - ``p<n>_rx_clk``
     - 1
     - in
     -
     - Receive clock of port n, 781.25 MHz +/-100 ppm, asynchronous to all other clocks
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Core domain reset, active low, for the top and the core side of every partition
   * - ``tx_rst_n``
     - 1
     - in
     - async
     - Transmit domain reset, active low, for the transmit side of every partition
   * - ``p<n>_rx_rst_n``
     - 1
     - in
     - async
     - Receive domain reset of port n, active low
   * - ``p<n>_rx_valid``, ``p<n>_rx_ctrl[1:0]``, ``p<n>_rx_data[63:0]``
     - 67
     - in
     - ``p<n>_rx_clk``
     - Receive link word of port n
   * - ``p<n>_tx_valid``, ``p<n>_tx_ctrl[1:0]``, ``p<n>_tx_data[63:0]``
     - 67
     - out
     - ``tx_clk``
     - Transmit link word of port n
   * - ``p<n>_tx_clk_out``
     - 1
     - out
     - ``tx_clk``
     - Transmit clock of port n, forwarded from the clock pin of port n's link output registers
   * - ``test_mode``
     - 1
     - in
     - static
     - Forces every clock gate on, makes every reset synchronizer follow its pin, and holds every ``p<n>_tx_valid``, ``p<n>_tx_ctrl``, ``p<n>_tx_data`` and ``p<n>_tx_clk_out`` low
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - Scan shift enable
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - 36
     - in, out
     - ``scan_clk``
     - Scan chains, bits 4n to 4n+3 for partition n and bits 32 to 35 for the top

Port n (0 to 3) sits on the north edge, west to east, and port n (4 to 7) on the south edge, west to east.
The partition ``port_partition`` has the same link, clock, reset and test pins without the ``p<n>_`` prefix (``rx_clk``, ``rx_rst_n``, ``rx_valid``, ``tx_clk_out`` and so on), four scan chains (``scan_in[3:0]``, ``scan_out[3:0]``) and the core-side ports listed under `Partition to top`_.

Link words
----------

A link word is ``valid``, ``ctrl[1:0]`` and ``data[63:0]``, one word per edge of the link's clock.
With ``valid`` low the word is idle and ``ctrl`` and ``data`` are ignored.

.. list-table::
   :header-rows: 1

   * - ``ctrl``
     - Word
     - Use
   * - 0
     - Header
     - Word 0 of a cell
   * - 1
     - Body
     - Words 1 to 7 of a cell
   * - 2
     - Credit word
     - Credit counts and the resynchronization exchange, only between cells
   * - 3
     - Link error
     - Sent by a PHY that lost the line. Ends any cell in progress

A cell is eight consecutive valid words, one header and seven body words, with no idle word between them.
Credit words and idle words are sent only between cells.
A transmitter sends idle words between cells except where the rules of `Idle words and credit refresh`_ call for a credit word, so an idle link carries idle words and one credit word every 64 word times.
A receive side can accept on average at most one valid word per core cycle, which always holds at the nominal link clock.
A link driven faster than the core clock (as in the rate test) must fill the gaps between cells with idle words.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:62
     - ``type``
     - 0 data, 1 configuration request, 2 configuration response, 3 reserved (treated as a header error)
   * - 61:60
     - ``lane``
     - Virtual lane of the cell on this link
   * - 59
     - ``credit_valid``
     - The credit field below is meaningful
   * - 58:57
     - ``credit_lane``
     - Lane whose count follows
   * - 56:51
     - ``credit_count``
     - Freed count of ``credit_lane`` for the opposite direction of this link
   * - 50:8
     - type-specific
     - See below
   * - 7:0
     - ``hcrc``
     - CRC-8 over bits 63:8

Data cell, bits 50:8:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 50:35
     - ``dest``
     - Destination node
   * - 34:19
     - ``flow``
     - Flow identifier, input to the flow hash
   * - 18:8
     - reserved
     - Carried unchanged

Configuration request or response, bits 50:8:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 50:48
     - ``hops``
     - Hops still to go, 0 to 5
   * - 47:45
     - ``ret_hops``
     - Entries in ``ret_route``, 0 to 5
   * - 44:30
     - ``route``
     - Five 3-bit output ports, next hop in bits 32:30
   * - 29:15
     - ``ret_route``
     - Five 3-bit ports, most recent ingress port in bits 17:15
   * - 14:8
     - ``tag``
     - Chosen by the requester and returned unchanged

The header CRC-8 uses the polynomial x^8 + x^2 + x + 1 with an initial value of zero, takes bits 63 down to 8 most significant bit first, and has no final inversion.
A header whose CRC-8 fails, or whose ``type`` is 3, is a header error.

Cell body and CRC-32
~~~~~~~~~~~~~~~~~~~~

Words 1 to 6 and bits 31:0 of word 7 are payload and are carried unchanged.
Bits 63:32 of word 7 hold a CRC-32 over the cell as sent on that link.
The CRC-32 uses the IEEE 802.3 polynomial 0x04C11DB7 with an initial value of all ones.
It takes word 0 bits 63 down to 0, words 1 to 6 likewise, then word 7 bits 31 down to 0, most significant bit first and without reflection, and the result is inverted.
Bit 31 of the result goes to bit 63 of word 7.
A stomped CRC is the correct CRC inverted, which a receiver counts as a CRC error like any other mismatch.

Every transmitter fills the credit field of each header as the header leaves on the link, from the same counts that its credit words carry, so it computes a fresh CRC-8 and a fresh CRC-32 for every cell it sends.
Counts therefore never step back on a link, whether they arrive in headers or in credit words.
A cell that is marked bad inside the tile leaves with a stomped CRC.

Credit word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:62
     - ``kind``
     - 0 ``CREDIT``, 1 ``NEED``, 2 ``REQUEST``, 3 ``ACK``
   * - 61:60
     - ``seq``
     - Sequence number of a ``REQUEST`` or ``ACK``, zero otherwise
   * - 59:36
     - ``freed``
     - Freed counts, 6 bits a lane, lane 3 in bits 59:54 down to lane 0 in bits 41:36
   * - 35:12
     - ``received``
     - Received counts (``ACK`` only, zero otherwise), lane 3 in bits 35:30 down to lane 0 in bits 17:12
   * - 11:8
     - reserved
     - Zero
   * - 7:0
     - ``ccrc``
     - CRC-8 over bits 63:8, as for the header but with an initial value of all ones

A credit word whose CRC-8 fails is dropped without changing any state.
The different initial value makes a header whose ``ctrl`` is corrupted to 2 fail as a credit word.

Credit flow control
-------------------

Credits are kept per link direction and per lane.
For cells that port A sends to port B, A is the sender and B the receiver.
All counts are 6 bits wide and wrap at 64.

.. list-table::
   :header-rows: 1

   * - State
     - Kept by
     - Meaning
   * - ``sent[l]``
     - sender
     - Cells started on lane l
   * - ``seen_freed[l]``
     - sender
     - Latest freed count taken from the receiver
   * - ``limit[l]``
     - sender
     - ``CREDIT_LIMIT`` register of the sender's port, 0 to 63
   * - ``received[l]``
     - receiver
     - Cells whose header passed the header check, counted when the header is read from the receive FIFO
   * - ``freed[l]``
     - receiver
     - Cells of lane l that have left the receiver, by transmission from the buffer or by discard
   * - ``need``
     - receiver
     - The receiver has asked for a resynchronization
   * - ``synced``, ``req_seq``
     - sender
     - The sender's counts are valid, and the sequence number of its open request

The sender's outstanding count is ``(sent[l] - seen_freed[l]) mod 64`` and its available count is ``limit[l]`` minus the outstanding count, which can be negative after a limit is lowered.
A cell may start on lane l only while the sender is synced and the available count of lane l is at least one.

The receiver reports ``freed`` in the credit field of every header it sends, one lane per cell in the order 0, 1, 2, 3, and all four lanes in every credit word.
The sender takes a freed count from a good header or a ``CREDIT`` word only while it is synced, and ignores header credit fields whose ``credit_valid`` is low.
It takes a count only when ``(count - seen_freed[l]) mod 64`` is no larger than the outstanding count, so a stale count that was built before a newer one has no effect.

Resynchronization
~~~~~~~~~~~~~~~~~

A reset that discards cells or credit state on either side of a link is followed by a resynchronization of that direction before the next cell is sent.

.. list-table::
   :header-rows: 1

   * - Event
     - Sender
     - Receiver
   * - Core reset ends
     - Clears its counts and sets ``req_seq`` to 0, becomes unsynced and opens a request after the quiet period. Its first ``REQUEST`` leaves at most 264 core cycles and 9 ``tx_clk`` periods (260 ns) after ``core_rst_n`` rises, unless an ``ACK`` goes first, and ``NEED`` words may leave ahead of it
     - Clears its counts, sets ``need``
   * - Transmit reset ends
     - Becomes unsynced and opens a request, because cells in the transmit FIFO were lost after they were counted in ``sent``
     -
   * - Receive reset ends
     -
     - Sets ``need``, because cells in the receive FIFO were lost before they were counted in ``received``
   * - Header error
     -
     - Sets ``need``, because the cell's lane is unknown
   * - Body word or link error outside a cell
     -
     - Sets ``need``, because a cell whose header was lost may have been counted in ``sent``
   * - ``NEED`` received
     - Becomes unsynced and opens a request, unless already unsynced
     -
   * - ``REQUEST`` received
     -
     - Clears ``need``, records ``seq`` and owes one ``ACK``
   * - ``ACK`` received with the open ``seq``
     - Sets ``sent`` to the ACK's ``received`` and ``seen_freed`` to its ``freed``, becomes synced and increments ``req_seq``
     -

A request carries the current ``req_seq``, which advances only when the sender becomes synced, so a duplicate ``ACK`` of a finished exchange never matches a later request.
After its core reset ends, a port sends only idle words and ignores its receive link for a quiet period, so that every word sent before the reset has left both directions of the link.
The quiet period lasts at least 256 core cycles from the rising edge of ``core_rst_n``, and the port accepts link words again from 264 core cycles after that edge (the difference covers the reset synchronizers).
The period is about three times the longest round trip of a link with a receive FIFO of 24 words and a transmit FIFO of 32 words.
While ``need`` is set the receiver sends ``NEED`` in place of ``CREDIT`` and sends headers with ``credit_valid`` low.
An unsynced sender starts no new cell and takes no freed count except from an ``ACK`` that carries its ``seq``.
Cells that it granted before it became unsynced are still sent, and its first ``REQUEST`` follows every cell counted in ``sent``, so ``REQUEST`` waits until the transmit FIFO and the path into it are empty.
From then on it sends ``REQUEST`` with its ``seq`` as its credit word.
A receiver that owes an ``ACK`` sends it as its next credit word, ahead of any cell not yet started, with its current ``received`` and ``freed`` counts.
When a port has several credit words to send, the kinds rank ``ACK``, ``REQUEST``, ``NEED``, ``CREDIT``, and credit words leave only where `Idle words and credit refresh`_ allows.
Because the sender stops before its first ``REQUEST``, ``received`` no longer changes once the receiver has read that ``REQUEST``, and the ACK's counts give the receiver's true occupancy.
The link is in order, so a lost or corrupted credit word costs only time.

Idle words and credit refresh
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word time is one edge of the link's clock.
Between cells a transmitter sends a credit word in a word time only when one of these holds:

.. list-table::
   :header-rows: 1

   * - Condition
     - Credit word sent
   * - It owes an ``ACK``
     - ``ACK``, once, ahead of any cell not yet started
   * - It is unsynced with a request open
     - ``REQUEST``, in every word time between cells. After an ``ACK`` the port sends idle words until its next credit word has crossed from the core domain, and ``REQUEST`` resumes at most 6 core cycles and 5 ``tx_clk`` periods (nine word times) after the ``ACK``
   * - Its receiver has ``need`` set
     - ``NEED``, in every word time between cells
   * - A ``freed`` count has changed since its last credit word, or its last credit word was an ``ACK``
     - ``CREDIT``, once
   * - 64 word times have passed since its last credit word
     - ``CREDIT`` (or the kind that the ranking gives), once

Every other word time between cells carries an idle word: ``valid`` low, ``ctrl`` at 2 (the credit-word code) and ``data`` at zero.
The ``ctrl`` code and the zero data are chosen so that an idle word whose ``valid`` is flipped by a bit error fails the credit word's CRC-8, which starts from all ones, and is dropped.
With ``ctrl`` and ``data`` at zero, such a word would pass as a lane-0 header, because a CRC-8 from zero over zero bits is zero.
A receiver ignores ``ctrl`` and ``data`` of an idle word, and its receive FIFO takes only valid words.

While ``need`` is set, a ``NEED`` goes ahead of the next cell not yet started, as an ``ACK`` does, whenever 64 word times have passed since the last ``NEED`` left (and before the first cell after ``need`` is set).
A header error on one direction of a link therefore reaches the sender within 64 word times and one cell, however heavily the reverse direction is loaded with cells.

Counts are absolute and never step back on a link, so a lost or corrupted ``CREDIT`` word is repaired by the next credit word, and by the next header's credit field for its lane.
With the link idle, the next credit word leaves at most 64 word times (81.9 ns at the nominal link clock) after the lost one.
A refresh that falls due during a cell leaves in the first word time between cells after it.
While cells follow each other with no gap, no credit word leaves, and each lane's ``freed`` count reaches the sender in the credit field of every fourth header instead.
A changed count leaves in the next word time between cells, so credit return is as fast as with a credit word in every gap.
A ``CREDIT`` follows every ``ACK``, because a duplicate ``ACK`` that the sender ignores (its ``seq`` no longer matches) may be the only word that carried a changed count.
The refresh timer counts word times from the last credit word of any kind and restarts at every credit word.

Receive path
------------

A receive side writes the valid words of its link into the receive FIFO and reads them in the core domain. A run of body words or link errors outside a cell is written as one link error, and the words dropped after a truncation (below) are not written.
It ignores its link while its receive domain or the core domain is in reset, because both sides of the FIFO are held in reset while either domain is.

The core side releases a cell into the top at its port's slot once four of its words are in the core-side buffer, which is enough for the cell to stream into the top without a gap at any receive clock up to the nominal period (derivation in the specification).
A cell is not released while an earlier cell of the same port is still streaming.

.. list-table::
   :header-rows: 1

   * - Condition at the header
     - Action
     - Credit
   * - Header error
     - Open no cell, count ``HEADER_ERRORS``, set ``need``. The body words that follow are words outside a cell
     - none, resynchronization repairs it
   * - Data cell, route found
     - Forward to the output port and lane
     - freed when the cell leaves the buffer
   * - Data cell, no route
     - Discard, count ``DISCARDS``
     - freed at once
   * - Request with ``hops`` = 0, no request pending at this port
     - Hold until its CRC-32 is checked, then execute (see `Configuration`_)
     - freed at once
   * - Request with ``hops`` = 0, a request already pending
     - Discard, count ``DISCARDS``
     - freed at once
   * - Request with ``hops`` from 1 to 5 and ``ret_hops`` below 5
     - Forward to port ``route[2:0]``
     - freed when the cell leaves the buffer
   * - Response with ``hops`` from 1 to 5
     - Forward to port ``route[2:0]``
     - freed when the cell leaves the buffer
   * - Any other configuration header
     - Discard, count ``DISCARDS``
     - freed at once

A forwarded request leaves with ``hops`` decremented, ``route`` shifted right by three bits, the ingress port shifted into ``ret_route`` from the right and ``ret_hops`` incremented.
A forwarded response leaves with ``hops`` decremented and ``route`` shifted right by three bits.
Every forwarded cell leaves on the lane that the ingress port's ``LANE_MAP`` gives for its arrival lane, and its header carries that lane.

A data cell goes down when ``((dest ^ ROUTE_PREFIX) & ROUTE_MASK) == 0``.
It then takes entry ``(dest >> ROUTE_SHIFT) & 7`` of ``DOWN_TABLE``.
Otherwise it goes up and takes entry ``h`` of ``UP_TABLE``, where ``h = flow[2:0] ^ flow[5:3] ^ flow[8:6] ^ flow[11:9] ^ flow[14:12] ^ {2'b0, flow[15]}``.
An entry whose valid bit is low means no route.

A body word that fails the cell's CRC-32 leaves the cell as it is and marks it bad, and the mark travels with the cell through the buffer, so the transmitting port stomps the CRC.
A bad CRC-32 increments ``CRC_ERRORS`` whatever the cell's type, also for a cell discarded at its header, which then counts in ``DISCARDS`` as well.
A cell cut short before word 7 never counts as a CRC error.

Truncated cells
~~~~~~~~~~~~~~~

A cell ends early when, before its word 7, the link delivers an idle word, a header, a credit word or a link error, or when a word that the top is due to receive is not yet in the receive path.
A truncated cell that has not been released is discarded and its credit freed at once.
A truncated cell that is already streaming into the top keeps the words it has, is completed with zero words and marked bad, so it leaves its output with a stomped CRC and its credit is freed when it leaves the buffer.
After a truncation by an idle word or a link error, the next body word is outside a cell and is written as one link error, which sets ``need``, and the body words after it are dropped up to the next header or credit word.
A header or credit word that arrives before word 7 of an open cell ends that cell and is itself taken as a header error: the receiver counts ``HEADER_ERRORS``, sets ``need``, takes no count from the word and drops body words and link errors up to the next header or credit word.
No sender ends a cell with a header or a credit word, so such a word can only come from a corrupted ``ctrl``, which no CRC covers (a body word whose ``ctrl`` bit 0 flips reads as a header), and its credit field must not be trusted even when its CRC-8 passes.
A truncated request is never executed and counts in ``DISCARDS``.

Transmit path
-------------

The lane scheduler of each port decides once per slot period, one cycle before the port's dequeue slot.
It grants in round-robin order among the lanes whose queue is ready, whose available credit is at least one and for which the transmit FIFO has room for a whole cell, counting words still to arrive.
A pending configuration response on its lane takes precedence over the queues, under the same credit and room rules.
A grant for a queue that turns out empty receives no cell and changes no count.

``sent`` is incremented when a cell's header is written to the transmit FIFO.
The FIFO holds 32 words.
A cell starts on the link once four of its words are in the FIFO, which keeps the cell free of gaps for any ``tx_clk`` up to 1.3 times the core clock frequency (derivation in the specification).
When no other cell is leaving, its header leaves at most five ``tx_clk`` periods (6.4 ns) after its fourth word is written into the FIFO, and one word time later when an ``ACK`` or a ``NEED`` goes ahead of it.
After an ``ACK`` sent while ``need`` is set, the cell also waits for the ``NEED`` that follows, which leaves at most 6 core cycles and 5 ``tx_clk`` periods after the ``ACK``.
When no cell can start, the port sends an idle word, or a credit word where `Idle words and credit refresh`_ calls for one.

Configuration
-------------

A request executed at this tile carries its operation in word 1.
Words 2 to 6 and bits 31:0 of word 7 are ignored.

.. list-table::
   :header-rows: 1

   * - Word 1 bits
     - Request
     - Response
   * - 63:56
     - ``op``: 1 read, 2 write
     - ``status``: 0 done, 1 unknown or read-only address, 2 unknown ``op``
   * - 55:44
     - ``addr``
     - ``addr``, copied
   * - 43:32
     - zero
     - zero
   * - 31:0
     - write data
     - the register's value after the operation, zero for an unknown address

A request is executed only after its word 7 has passed the CRC-32 check.
A request that fails it changes no register, counts in ``CRC_ERRORS`` and gets no response.
A request with an ``op`` other than read or write is answered by the partition with status 2 and data zero and never reaches the configuration unit.
The response is a cell of type 2 on the ingress port and on the request's arrival lane, with ``hops`` set to the request's ``ret_hops``, ``route`` to its ``ret_route``, ``ret_hops`` and ``ret_route`` zero, the request's ``tag``, zero words 2 to 6 and a zero payload in word 7.
Each port holds one pending request or response at a time, from the request's header until the response's header has left the transmit FIFO.
A request that fails its CRC-32 frees the slot with its word 7, and a truncated request frees it with the word that cuts it short, but a request whose header follows that word in the next word time may still be discarded.
A response that is in the transmit FIFO or on its way into it when ``tx_rst_n`` falls is lost with the FIFO, its request gets no answer, and the slot is free again.
A response not yet granted by then is sent after the resynchronization.

Requests from different ports are executed one at a time, each exactly once and as a whole.
The configuration unit takes five core cycles for each execution (grant, a cycle for the grant to reach the request selects, register select, read and commit) and grants waiting requests in round-robin order of their ports, starting after the port that it executed last.
A lone request on an idle unit is granted in the first cycle of ``cfg_req_valid``.
A request that has to wait is granted after at most one execution for each other port, so it waits at most 7 × 5 = 35 core cycles.
Which of two waiting requests goes first depends on the port executed before them, so two writes to one register that wait together may leave either value.

At the pins, the time from a request's header to its response's header is the same for all lone requests on an idle tile, apart from three terms.
These are the wait for the slot at which the lane scheduler takes the response (0 to 7 core cycles) and up to one cycle at each clock crossing (a core cycle on the receive side and a ``tx_clk`` cycle on the transmit side).
A request is open from its header until its response's header.
When requests of other ports are open at the same time, the time may exceed the shortest lone time by these terms plus 5 core cycles for each such port, and never by more than 35 core cycles beyond the terms.
This holds while the response's lane has credit and the transmit FIFO has room, and it does not apply to the held response described next.

A write reaches the partitions' copies at the end of the cycle after ``cfg_wr_valid``, and every header routed after that uses it (section `Simultaneous requests`_). A cell keeps the route and lane it took at its header.
The response to a write that lowers a ``CREDIT_LIMIT`` is sent only once that port's available count on that lane is no longer negative.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``ROUTE_PREFIX``
     - 15:0
     - 0
     - Node prefix of the subtree below this tile
   * - 0x001
     - ``ROUTE_MASK``
     - 15:0
     - 0
     - Bits of ``dest`` compared with the prefix
   * - 0x002
     - ``ROUTE_SHIFT``
     - 3:0
     - 0
     - Position of the down digit in ``dest``
   * - 0x003
     - ``DOWN_TABLE``
     - 31:0
     - 0
     - Entry d in bits 4d+3:4d, as valid (bit 3) and port (bits 2:0)
   * - 0x004
     - ``UP_TABLE``
     - 31:0
     - 0
     - Entry h in bits 4h+3:4h, as for ``DOWN_TABLE``
   * - 0x010 + p
     - ``LANE_MAP`` of port p
     - 7:0
     - 0xE4
     - Output lane for arrival lane l in bits 2l+1:2l
   * - 0x020 + 4p + l
     - ``CREDIT_LIMIT`` of port p, lane l
     - 5:0
     - 16
     - Cells that port p may have outstanding downstream on lane l. A request must not set the limit of its own ingress port and arrival lane to 0, because its response then never gets a credit and the port discards every later request
   * - 0x040 + p
     - ``HEADER_ERRORS`` of port p
     - 15:0
     - 0
     - Read-only, wrapping
   * - 0x048 + p
     - ``CRC_ERRORS`` of port p
     - 15:0
     - 0
     - Read-only, wrapping
   * - 0x050 + p
     - ``DISCARDS`` of port p
     - 15:0
     - 0
     - Read-only, wrapping, cells discarded for any reason but a header or CRC-32 error

Unused register bits read as zero and ignore writes.
With the reset limits of 16 cells on each of the 32 input lanes, the 512-cell buffer cannot overflow.

Resets
------

Each clock domain has its own reset, which is synchronized in its domain (assertion asynchronous, release synchronous).
While a domain is in reset, no port of that domain accepts a transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - What is cleared
     - Seen at the pins
   * - ``core_rst_n``
     - The buffer, every queue, the free list, the configuration registers and counters, and the core side of every partition. Both sides of every receive and transmit FIFO are held, also through the quiet period after the reset ends.
     - Links send idle words while held and through the quiet period, then every port resynchronizes both directions
   * - ``tx_rst_n``
     - Every transmit FIFO and link output register. Cells in the FIFOs are lost.
     - Transmit links are idle while held and send their first credit word at most 4 core cycles and 8 ``tx_clk`` periods (14.0 ns) after ``tx_rst_n`` rises, then every port resynchronizes its sending direction
   * - ``p<n>_rx_rst_n``
     - Port n's receive FIFO and input register. Cells in them are lost, and a cell streaming into the top is completed and marked bad.
     - Port n asks for resynchronization with ``NEED``

Cells already in the buffer and queues survive a transmit or receive reset.
After a transmit or receive reset ends, the first link word on the first following edge is accepted, and after a core reset the first word 264 core cycles after ``core_rst_n`` rises.

Simultaneous requests
---------------------

Requests that meet on one register, queue, cell, bank row or count in the same cycle, or before the first has taken effect, are resolved as listed below.
Where the outcome is "order free", the design may take the requests in either order, and the last column states what holds either way.

.. list-table::
   :header-rows: 1

   * - Meeting point
     - Where
     - Outcome
     - Observer can rely on
   * - Headers for one output queue
     - Enqueue at the top
     - Not possible in one cycle. The top enqueues at most one header per cycle, in the order of ``in_first`` at the partitions
     - A queue's cells leave in the order in which they were enqueued. At the pins, cells of one input that take the same output and lane leave in arrival order, and their interleaving with other inputs' cells is order free
   * - Enqueue and dequeue of one queue in one cycle
     - Queue manager
     - Both take effect, as in *Queue manager and free list*, section Hazards. The tile asks for a dequeue only of a queue that ``qr_ready`` shows non-empty, so a dequeue cannot meet the first enqueue into an empty queue
     - The enqueued cell leaves after every cell already in the queue
   * - Configuration response and a queued cell for one port
     - Lane scheduler
     - The response goes first, as in `Transmit path`_
     - The cell stays at the head of its queue for a later slot
   * - Allocation and free in one cycle
     - Free list
     - Both take effect, and the freed cell is not the one allocated (*Queue manager and free list*, section Free list)
     - No cell is given out while it is queued or being read
   * - Free of a cell and the read of its word 7
     - Top, bank 7 and free path
     - The free and ``cr_valid`` follow the macro read of word 7 by one cycle, which is one cycle before that word is on ``eg_data``
     - A row is written again only after its last read. The freed count for a cell can leave on its input port before the cell has left on its output port
   * - Bank write and read of one row
     - Shared buffer
     - Not possible in one cycle. No two ports meet in a bank, every read follows its write (*Specification*, section Core pipeline), and a row is written again only after its cell is freed
     - A read returns the word written for that cell
   * - Requests of two ports waiting together
     - Configuration unit
     - Order free, by the round robin of `Configuration`_
     - Each request is executed once and as a whole, one at a time
   * - Write and read of one register from two ports
     - Configuration unit
     - Order free, by the same round robin
     - The read returns the whole value from before or after the write. A read executed while the response to a lowering ``CREDIT_LIMIT`` write is held returns the new limit
   * - Completions due in one cycle
     - ``cfg_rsp_valid``, ``cfg_rsp_status``, ``cfg_rsp_data``
     - One per cycle. The response of a finished execution goes first, then held responses, lowest port first
     - ``cfg_rsp_valid`` is high for at most one port in any cycle
   * - Request with ``hops`` 0 at a port that holds one pending
     - Receive side
     - The new request is discarded, as in `Receive path`_. The slot is checked after the header has crossed into the core domain and freed once the pending response's header has left the transmit FIFO, so a request whose header is taken at the pins from 4.8 ns to 1.0 ns before that response's header leaves on the link is order free, and a later one is taken
     - The pending request is executed and answered as if alone. A request that is taken becomes the next pending request
   * - Routing register or ``LANE_MAP`` write against headers
     - Routing copies in each partition
     - The copies change at the end of the cycle after ``cfg_wr_valid``. A header reads them over two cycles and writes are at least five cycles apart, so a header does not see a later write without an earlier one
     - A cell whose header arrives after the write's response has left uses the new value. An earlier cell may use either, even one right behind the request on its link. Cells of one input lane stay in order only while they take the same output and lane
   * - ``CREDIT_LIMIT`` write against cells of its port and lane
     - Sender credit state
     - Lane scheduler decisions up to the third cycle after ``cfg_wr_valid`` may use the old limit, and later ones use the new limit. Cells granted under the old limit are sent, and they are counted before the response to a lowering write is released
     - After the response to a lowering write, the outstanding count is within the new limit. No further cell starts on the lane while its available count is below one
   * - Counter read against a counted event
     - ``HEADER_ERRORS``, ``CRC_ERRORS``, ``DISCARDS``
     - A read includes every event on ``cfg_header_error``, ``cfg_crc_error`` or ``cfg_discard`` up to and including the fourth cycle before its ``cfg_rsp_valid``, and no later one
     - Every event is counted once. The counters have no clear, and only ``core_rst_n`` resets them
   * - Several discards of one port in one cycle
     - ``cfg_discard``
     - ``cfg_discard`` is high for one cycle per discarded cell, and the extra events follow in the next cycles
     - ``DISCARDS`` counts every discarded cell once
   * - Frees of one lane in one cycle
     - Receiver ``freed``
     - All take effect, and ``freed`` advances by their number
     - Every cell that leaves the buffer or is discarded is counted once
   * - Counts in a header and in a credit word
     - Both ends of a link
     - A word time carries one word, and the sender takes counts in link order. A header or credit word sent in the ``tx_clk`` cycle in which new counts are captured carries the previous counts, and the new ones follow in the next header or credit word
     - Counts never step back on a link (`Cell body and CRC-32`_), and a stale count has no effect (`Credit flow control`_)
   * - ``ACK`` owed while the port's own request is open
     - Link output
     - The ``ACK`` goes first, by the ranking in `Resynchronization`_
     - ``REQUEST`` follows in a later word time between cells
   * - ``REQUEST`` read while an ``ACK`` is leaving
     - Receiver
     - A ``REQUEST`` read in the cycle in which an ``ACK`` is reported sent keeps one ``ACK`` owed, with the new ``seq``. One read earlier, while that ``ACK`` is still on its way to the link, owes no further ``ACK``
     - The sender repeats ``REQUEST`` in every word time between cells, so every open request gets an ``ACK`` with its own ``seq``. An ``ACK`` with an older ``seq`` is ignored
   * - Truncation in the cycle of the cell's release
     - Receive side, core-side buffer
     - The cell counts as released, so it is completed with zero words and marked bad
     - A cell cut short in place of word 1, 2 or 3 is always discarded. A cell cut short later may be discarded or leave with a stomped CRC, depending on when its slot comes
   * - Header while no cell is free
     - Free list, ``alloc_ready`` low
     - The cell is dropped
     - Not reached while at most 512 cells are outstanding toward the tile (*Queue manager and free list*, section Free list). A dropped cell counts in no register, and its credit does not return
   * - Resets of two domains ending together
     - Partition resets
     - Each side of a crossing FIFO is released once both of its domains have left reset, the quiet period counting as core reset. After a link reset, the core side of the receive FIFO and both sides of the transmit FIFO are released two of their own clock edges after the other side's reset synchronizer
     - With ``core_rst_n`` among them, the port acts as after a core reset alone (`Resets`_). Transmit and receive resets that end together each act as if alone
   * - ``test_mode`` or ``scan_en`` high during traffic
     - Tile
     - Not supported. Both are low in functional operation
     - A shift leaves scan data in the registers, so every domain is reset before traffic starts again

Partition to top
----------------

All ports below are in the core domain and driven from registers.
Cycle c is the cycle in which ``in_slot`` is high for the partition, once every eight cycles.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction at the partition
     - Description
   * - ``in_valid``, ``in_first``, ``in_data[63:0]``
     - 66
     - out
     - Cell word, word 0 in cycle c+2 and word k in cycle c+2+k. The header is rewritten as forwarded. Word 7 carries the payload in bits 31:0 and the bad mark in bit 32, with bits 63:33 zero
   * - ``in_port[2:0]``, ``in_lane[1:0]``, ``in_src_lane[1:0]``
     - 7
     - out
     - With word 0, the output port, the output lane and the arrival lane
   * - ``in_slot``
     - 1
     - in
     - Slot marker
   * - ``dq_valid``, ``dq_lane[1:0]``
     - 3
     - out
     - Dequeue request for this port's queue on a lane, in cycle c+1
   * - ``qr_ready[3:0]``
     - 4
     - in
     - This port's four queues are not empty, already showing a dequeue requested in the previous slot period
   * - ``eg_valid``, ``eg_first``, ``eg_data[63:0]``
     - 66
     - in
     - Dequeued cell, word 0 in cycle c+5 and word k in cycle c+5+k, in the stored form of ``in_data``
   * - ``cr_valid``, ``cr_lane[1:0]``
     - 3
     - in
     - A cell that arrived on this port on that lane has left the buffer
   * - ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_addr[11:0]``, ``cfg_req_data[31:0]``
     - 46
     - out
     - Request to execute, held until ``cfg_rsp_valid``
   * - ``cfg_rsp_valid``, ``cfg_rsp_status[7:0]``, ``cfg_rsp_data[31:0]``
     - 41
     - in
     - Completion, one cycle
   * - ``cfg_wr_valid``, ``cfg_wr_addr[11:0]``, ``cfg_wr_data[31:0]``
     - 45
     - in
     - Every register write, broadcast to the eight partitions for their own copies
   * - ``cfg_credit_negative[3:0]``
     - 4
     - out
     - The available count of a lane is negative, reflecting a ``CREDIT_LIMIT`` write from at most the sixth cycle after its ``cfg_wr_valid``
   * - ``cfg_header_error``, ``cfg_crc_error``, ``cfg_discard``
     - 3
     - out
     - One-cycle events for the counters
   * - ``cfg_port_id[2:0]``
     - 3
     - in
     - This partition's port number, tied in the top
