Queue manager and free list
===========================

The queue manager keeps the 32 output queues of the tile as linked lists of cells.
Queue q belongs to output port q[4:2] and lane q[1:0].
Each queue has a head cell, the head cell's source and a tail cell in flops, together with an empty flag.
The list itself lives in the link memory, which holds one entry per cell in four ``sram_2p_128x64`` macros (``u_link0`` to ``u_link3``).
Cell bits 8:7 select the macro and bits 6:0 the row.
The entry of cell c holds the cell that follows c in its queue and that cell's source, so an enqueue costs one write and a dequeue one read.
The source of a cell is its input port and input lane, ``{port[2:0], lane[1:0]}``.

The free list (``free_list``) hands out the 512 cell addresses and takes them back after the cell's last word is read.
It keeps its pointers in two ``sram_1p_256x32`` macros (``u_ram0`` and ``u_ram1``), three to a word, behind small flop caches.

Link entry
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - Next cell
   * - 13:9
     - Source of the next cell
   * - 63:14
     - Zero

The bad-CRC mark of a cell travels in its word 7 through the buffer, so the entry carries no flags.

Ports
-----

``queue_manager``:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``, ``test_mode``
     - 1 each
     - in
     - Core clock, synchronous reset (active low) and the clock gate override
   * - ``enq_request``
     - 1
     - in
     - Enable of the clock gates of the descriptor and per-queue registers. It must be high in every cycle of ``enq_valid``, and the tile drives it with the header's valid before that valid is qualified by the free list's ``alloc_ready``
   * - ``enq_valid``, ``enq_queue``, ``enq_cell``, ``enq_source``
     - 1, 5, 9, 5
     - in
     - Append a cell with its source to a queue
   * - ``deq_valid``, ``deq_queue``
     - 1, 5
     - in
     - Take the head cell of a queue
   * - ``deq_hit``, ``deq_cell``, ``deq_source``
     - 1, 9, 5
     - out
     - Combinational in the cycle of ``deq_valid``. ``deq_hit`` is low for an empty queue, and then ``deq_cell`` and ``deq_source`` are zero
   * - ``queue_ready``
     - 32
     - out
     - Registered. Bit q is high when queue q holds a cell after every request of the previous cycles

``free_list``:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``, ``test_mode``
     - 1 each
     - in
     - As above
   * - ``alloc``
     - 1
     - in
     - Take ``alloc_cell`` at the end of this cycle
   * - ``alloc_cell``, ``alloc_ready``
     - 9, 1
     - out
     - Combinational from flops. ``alloc_cell`` is valid while ``alloc_ready`` is high, and ``alloc`` is ignored while it is low
   * - ``free_valid``, ``free_cell``
     - 1, 9
     - in
     - Return a cell

The caller must keep these rules:

* At most one enqueue and one dequeue per cycle, and at most one allocation and one free.
* Two dequeues of one queue are at least two cycles apart. The tile spaces them by eight.
* An enqueued cell is allocated and not yet freed, and a freed cell was dequeued.

An enqueue and a dequeue may meet one queue in the same cycle or in any neighbouring cycle.
A cell enqueued in cycle E can be dequeued from cycle E+1 on.
A dequeue in the cycle of the first enqueue into an empty queue misses.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Description
   * - ``gen_queue[q].head_cell``
     - 9
     - none
     - Head cell of queue q, valid while the queue is not empty
   * - ``gen_queue[q].head_cell_source``
     - 5
     - none
     - Source of the head cell
   * - ``gen_queue[q].tail_cell``
     - 9
     - none
     - Last cell of queue q
   * - ``gen_queue[q].empty_flag``
     - 1
     - 1
     - Queue q holds no cell, driven out inverted as ``queue_ready[q]``
   * - ``write_valid``, ``write_address``, ``write_next``, ``write_source``
     - 1, 9, 9, 5
     - 0, none
     - Link write register
   * - ``load_valid``, ``load_queue``, ``load_bank``
     - 1, 5, 2
     - 0, none
     - Head load in the second cycle of a dequeue
   * - ``load_bypass``, ``bypass_next``, ``bypass_source``
     - 1, 9, 5
     - none
     - Link entry taken from the write register instead of the macro

The head and tail registers of each queue are behind their own clock gate (``gen_queue[q].u_gate``), enabled by an enqueue or a head load of that queue.

Pipeline
--------

Every request is taken in one cycle, and the two memory steps follow in the next cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Enqueue of cell c to queue q
     - Dequeue from queue q
   * - E or D
     - If q is empty, c becomes head and tail. Otherwise c becomes the tail and the link write register is loaded with the old tail as address and c with its source as data
     - The 32-way select gives head, source and tail of q. ``deq_hit`` is high unless q is empty. If head and tail differ, the head's entry is read from the link memory, the macro capturing the address at the end of D. If they are equal, q becomes empty
   * - E+1 or D+1
     - The link write register writes the macro at the end of E+1
     - The macro output, through a 4:1 select by cell bits 8:7, is loaded into the head and head source of q at the end of D+1

The loop from the head register through the link memory back to the head register is two cycles long.
Because ``queue_ready`` is the inverted empty flag, it shows every request of the cycles before.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Resolution
   * - Enqueue and dequeue of the only cell of q in the same cycle
     - The enqueued cell becomes the head directly and q stays non-empty. No link write is made, because the leaving cell's entry would never be read
   * - Dequeue in cycle E+1 of the head whose successor was enqueued in cycle E
     - The entry is still in the link write register and is written at the same edge as the read, which returns the old row. A 9-bit compare of the write address with the head in cycle D sets ``load_bypass``, and the head is loaded from a copy of the write register
   * - Dequeue two or more cycles after the successor's enqueue
     - The macro holds the entry
   * - Enqueue in cycle D+1 while the head of q is being loaded
     - The enqueue only touches the tail and the link write register, and q is not empty after a head load, so the two writes never meet
   * - Enqueue in the cycle after q became empty
     - The empty flag is already set, so the cell becomes the head. No head load is pending, because a dequeue of the last cell starts none
   * - Dequeue of an empty queue in the cycle of its first enqueue
     - ``deq_hit`` follows the empty flag of the previous cycle and is low
   * - Second dequeue of q in cycle D+1
     - Not allowed. The head register is loaded at the end of D+1

Timing
------

The dequeue cycle carries the 32-way select of nine bits from ``deq_queue`` to the link read address (50 ps setup), the compare with the tail and the bypass compare.
The head load cycle starts at the macro output (218 ps clock to output, 240 ps with the 10% SRAM derate) and passes a 4:1 select, the bypass select and the head write select before the 32 head registers.
The link write register drives the macro write pins without logic, so those pins rely on the early write clock for hold.
In the tile ``enq_cell`` comes from ``alloc_cell`` of the free list through its source select. It reaches only registers, so this costs no macro setup.

Free list
---------

After reset every cell is free and none is stored anywhere.
A 10-bit counter gives out the cells that were never used (0 to 511 in order), so no memory is initialised.
Freed cells go to a tail cache of two pointers.
A third free packs the two cached pointers and the new one into one word (cells in bits 8:0, 17:9 and 26:18), which is written in the next cycle at the word write pointer.
When the memory is empty, no word is on its way into it (``pack_valid``) or out of it (``fetch_valid``) and the head cache holds at most five pointers, the pack is written straight into the head cache instead.
Even words are in ``u_ram0`` and odd words in ``u_ram1``, both addressed by word bits 8:1.
A head cache of eight pointers fetches a word whenever it holds at most five pointers, counting a word in flight, and the word lands in the cycle after the fetch.

.. list-table::
   :header-rows: 1

   * - Allocation source
     - Priority
     - Used while
   * - Never-used counter
     - 1
     - Below 512
   * - Tail cache, newest first
     - 2
     - It holds a pointer
   * - Head cache, oldest first
     - 3
     - It holds a pointer

The tail cache serves allocations ahead of the memory, so a steady stream of one free and one allocation per cycle is served from flops and the macros stay idle.
At most 512 cells are free, so the memory never holds more than 171 words, and the 9-bit word pointers cannot overrun each other.
The tail cache, the packed word and the head cache are behind clock gates (``u_spare_gate``, ``u_pack_gate`` and ``u_head_gate``).

A fetch never meets a write on one macro.
A fetch in the cycle of a write needs a fetch in the cycle before too, so the head cache held at most two pointers with nothing in flight two cycles before the write.
It would then have fetched already, unless the memory was empty, and a single write cannot supply two words because packs are at least three cycles apart.
An immediate assertion in ``free_list`` checks this in simulation.

A cell freed in cycle F can be allocated from F+1 while it sits in the tail cache.
The cells of a pack in cycle F that goes straight into the head cache can be allocated from F+1 as well.
A pack that goes through the memory is written in F+1, and a fetch in F+2 brings it into the head cache at the end of F+3.
In that case the head cache holds at least three pointers in F+1: six or more when it had no room, three or more when a fetch lands in F, and five or more when older words wait in the memory and none lands in F.
No allocation takes a head pointer in F, because the tail cache is full, and at most one is made in each later cycle.
These pointers last until the next word lands, because the head cache fetches whenever the memory holds a word and the cache holds at most five pointers.
``alloc_ready`` is therefore high in every cycle in which a cell is free, and an assertion in ``free_list`` checks this in every testbench run.

Macro models
------------

The simulation models ``sim/fakeregfile_128x64.v`` and ``sim/fakeram7_256x32.v`` stand in for the kit's views, whose ports or write behaviour differ from the LEF.

.. list-table::
   :header-rows: 1

   * - Model
     - Write
     - Read
   * - ``fakeregfile_128x64``
     - At the ``wclk`` edge with ``wen_in``, bits selected by ``wmask_in``
     - Registered at the ``rclk`` edge with ``ren_in`` and held otherwise. A read of the row written at the same edge returns the old word
   * - ``fakeram7_256x32``
     - At the ``clk`` edge with ``ce_in`` and ``we_in``, the whole word
     - Registered at the ``clk`` edge with ``ce_in`` and not ``we_in``, held otherwise

Contents are unknown after power-up in both.

Model
-----

``model/queue.m`` is a Murphi model of the queue manager pipeline, one rule firing per core cycle.
It holds the head, source, tail and empty flag of each queue, the link memory with the write register in front of it and the same-edge read of old data, the head load register with its bypass, and only the bypasses listed under `Hazards`_.
Each cycle chooses any enqueue of a free cell with any source, any dequeue allowed by the spacing rule, and the free of any cell in flight.
A cell dequeued in cycle D can thus be freed from D+1 and enqueued again from D+2, much sooner than in the tile.

The model checks these properties:

* Order and data, on every dequeue. ``deq_hit`` is high exactly when the reference queue holds a cell, and the cell and source are those at the front of the reference queue.
* Ownership. A dequeued cell is owned by its queue, an enqueued cell is free, and every cell is free, in exactly one queue or in flight.
* ``queue_ready`` against the reference length in every state.
* Deadlock, as a liveness property. From every state all cells can return to the free list.

Idle fields are undefined, and reading one is an error, so the model also shows that no stale head, tail or link entry is ever used.
A link entry becomes undefined when its cell is enqueued or dequeued.
Free cells are interchangeable, so an enqueue takes the lowest free cell.

It leaves out the 32-way width of the selects, the eight-cycle spacing of dequeues (it allows two), the free list, the buffer data and the reset in mid-traffic.

.. list-table::
   :header-rows: 1

   * - Size
     - States
     - Rules fired
     - Time, three threads
     - Result
   * - 2 queues, 4 cells, 2 sources
     - 35,147
     - 312,811
     - 15 s
     - No error
   * - 2 queues, 5 cells, 2 sources
     - 508,657
     - 5,241,659
     - 316 s
     - No error

Each bypass was taken out of the model once to confirm that the model finds the fault.

.. list-table::
   :header-rows: 1

   * - Change
     - Trace (cycle by cycle)
     - Failure
   * - No write register bypass
     - Enqueue 0 to q0, enqueue 1 to q0, dequeue q0, idle
     - Read of an undefined link entry in the head load
   * - No direct head on a same-cycle enqueue and last dequeue
     - Enqueue 0 to q0, enqueue 1 to q0 with dequeue q0, idle, dequeue q0
     - Dequeued cell out of order
   * - Head load after the last cell
     - Enqueue 0 to q0, dequeue q0, idle
     - Read of an undefined link entry in the head load
   * - Dequeues of one queue in neighbouring cycles
     - Enqueue 0 to q1, enqueue 1 to q0, enqueue 2 to q0, dequeue q0, dequeue q0
     - Dequeued cell out of order

The model runs with ``rumur queue.m``, compiled with ``cc -O2 -mcx16`` and ``-lpthread``.

Tests
-----

The tile testbench must run each of these cases:

* Two cells enqueued to one queue in neighbouring cycles and the queue dequeued in the cycle after the second enqueue.
* A cell enqueued to a queue in the cycle its only cell is dequeued, then dequeued itself.
* A queue emptied by a dequeue, refilled in the next cycle and dequeued in the cycle after that.
* A dequeue in the cycle of the first enqueue into an empty queue, which must miss.
* Single-cell bursts to one output, so that queues go empty and non-empty at every slot.
* All 512 cells in use, then three frees with no allocation, then an allocation.
