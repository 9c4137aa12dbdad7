Closure by violation class
==========================

Each class of miss from the first full sign-off runs (tile-signoff-1 on the tile of tile-route-3, port-signoff-3 on the partition of port-route-2) is worked at its cause.
A row gives the class as found, the cause, the fix and the run that carried it, and the figure after that run.
"open" means no run has carried a fix yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Count and worst, as found
     - Cause
     - Fix
     - Run
     - After
   * - tile
     - clock insertion and skew
     - core 617.4 ps (cap 600), ``tx_clk`` 507.5 ps (cap 350), skew 197.9 ps (limit 100), bank write clocks -125.9 to +28.0 ps against -80 ps, all at SS
     - trunks timed at M5's resistance with a wide rule, routed at the default width on M6 and M7
     - arrivals from the routed clock nets in the skew stage, a width rule on the trunk nets alone, the insertion split of the specification
     - tile-clock-1
     - core 597.8 ps, ``tx_clk`` 310.2 ps, skew 152.9 ps at SS, schedule within 15 ps at SS and FF (global route, estimate)
   * - tile
     - grid and IR
     - 586 supply pins on no net, 293 cells not counted
     - the clock stage's cells are ``dont_touch`` and the grid connection skipped them
     - connect every cell's supply pins after each stage that adds cells, and a flow check that fails on an unconnected supply pin
     - tile-eco-1
     - 0 pins on no net; IR 2.357% on VDD against 1.5%
   * - tile
     - setup, ``func``, SS
     - -159.2 ps on 440 endpoints
     - no timing repair after the tree; configuration grant into ``op_data`` and the queue-head loop
     - repair after global routing restored once arrivals come from routed wires, ECO stage on the routed database
     - tile-eco-1
     - +10.7 ps after the ECO repair, before its routing (estimate)
   * - tile
     - hold, FF
     - -127.1 ps on 975 endpoints
     - clock arrivals on routed trunks differ from the clock stage's estimate, no repair after the tree
     - as for setup
     - tile-eco-1
     - +10.0 ps after the ECO repair, 9.39% hold buffers (estimate)
   * - tile
     - hold, ``shift``
     - -197.8 ps (scan and forwarded-clock outputs, SS)
     - no repair after the tree
     - as for setup
     - open
     - open
   * - tile
     - routing, LVS
     - 35 markers, 16 shorts (13 found by LVS), most on M6 at x 208 to 217 µm
     - ten-pass cap on detailed routing at the band's middle SRAM column
     - detailed routing while its count falls, M6 demand spread at that column
     - tile-eco-1
     - 96 after nine passes of the ECO routing, stopped
   * - tile
     - electrical
     - slew over 0.32 ns on 379 pins (worst 0.71 ns), 68 ports without a buffer
     - no repair after global routing, ``buffer_ports`` skips inputs under case analysis
     - port buffers by ``insert_buffer``, repair after global routing
     - tile-eco-1
     - 0 ports without a buffer; 202 pins over the slew limit by the ECO's own estimate
   * - tile
     - clock-pin slew, TT
     - 90.1 ps on 4 register pins (``read_ring_cell``), limit 60 ps
     - the detoured clock nets of tile-route-3 to tile-route-7
     - clock nets routed first and held (tile-route-8)
     - tile-route-8; r10
     - 64.8 ps on one pin (tile-signoff-5); met on r10 (tile-signoff-6)
   * - partition
     - port skew and clock-pin slew
     - capture registers 99 ps ahead of the receive mean (limit 64 ps), 72.6 ps slew at TT
     - the 68 capture registers hang on one buffer at the ``rx_clk`` pin
     - the capture registers on the balanced receive tree, link-input hold padded inside the partition
     - port-signoff-4
     - closed: port skew 57.7 ps, clock-pin slew 59.6 ps at TT
   * - partition
     - setup and shift hold
     - setup -1.4 ps (SS), shift hold -21.4 ps on 593 endpoints (FF), removal -17.8 ps, ``tx_clk_out`` output hold -22.0 ps
     - small margins left by the flow's repair
     - ECO stage on the routed database; the flow's library copies without the gates' falling-arc condition, so that gated registers are timed in ``shift``; the ECO with one corner a session and slower-Vt launching registers ahead of buffers
     - port-signoff-4; port-route-7 and port-signoff-5; port-eco-2 and port-signoff-6
     - setup +9.9 ps, removal and output hold met; shift hold -22.0 ps at FF on 399 gated endpoints, which the flow left untimed. With the library fix the flow saw 4,031 endpoints in shift, because chains stitched by location crossed between gate branches at every second step; chains kept by clock gate: 724 buffers, and sign-off on the detailed route before the ECO finds one endpoint short by 0.46 ps at FF, func met at every corner. The ECO's buffers had aimed at the wrong endpoints: with two corners loaded and ``read_spef`` read once, FF had no extracted parasitics. Five LVT scan flops swapped to RVT, no cell added, no routing: closed, every slack item passes (port-signoff-6); the partition built by make from a clean checkout swaps six and signs off (port-signoff-8)
   * - partition
     - electrical
     - ``scan_in[1]`` without a buffer
     - ``buffer_ports`` skips inputs under case analysis
     - ``insert_buffer`` at every switching port
     - port-signoff-4
     - closed
   * - partition
     - ``rtl``
     - 756 registers differ from the RTL
     - synthesis merged registers of equal function and renamed others
     - registers kept unmerged and named through synthesis
     - port-signoff-4
     - closed, equivalence passes
   * - both
     - idle power
     - partition 49.0% of full load (limit 15%)
     - an idle link repeated a credit word in every word time, 1,310 flops and the trees ungated
     - idle words between credit refreshes, leaf and root clock gates; then gates on the credit counts and cell state and larger tree clusters
     - port-idle-2; port-route-6, port-route-7
     - partition 29.1% of full load after the first attempt, 25.4% after the second (port-idle-3: 1.836 mW against 7.222 mW; 53 free-running core tree buffers draw 0.724 mW)
   * - partition
     - core insertion with the root gates
     - 161.9 to 219.8 ps at SS against the 200 ps share (port-route-4)
     - each root gate drives about a thousand registers behind a second buffer level, and the tree builder's latency balancing puts delay buffers above the leaf gates
     - clusters of 30 within 60 µm, one level fewer on most branches
     - port-tree-1 (placement); port-route-7
     - latest sink 191.4 ps against 201.6 ps, skew 32.8 ps against 57.8 ps at SS, on placement parasitics; routed: 164.3 to 203.1 ps at SS, skew 38.7 ps, 3.1 ps over the share
   * - tile
     - global routing on the gated RTL
     - no convergence in two hours; 3,517 overflow after five extra iterations, against 1,204 for the placement that routed
     - the crossbar's ingress registers and selects gather at the die's centre between the two middle macro columns, where 1,980 nets cross against about 1,120 buses that the crossbar needs
     - placement settings and a centre channel tried; none below 2,934. Then traced: tile-route-3's commit rebuilt gives 961 and the old synthesis script 1,960, so no single change is the cause; all sixteen crossbar selects lie at the centre; selects moved to their banks (125,125), fixed (placement diverged), fenced over free rows (diverged); densities 0.72 to 0.95
     - tile-place-5, tile-place-6
     - 2,511 at best (density 0.95) after three attempts; fourth attempt (centre channel, density 0.80, the tile's own synthesis setting): 1,283 and 1,464 at placement (tile-place-7, tile-route-5), the clock stage's full global route ends with 11 overflow after 50 iterations (GRT-0116); fifth attempt, the trunks' wide rule taken off: no congestion after 22 iterations (33 min) in the clock stage and in the routing stage's first route (tile-route-6); detailed routing not yet run
   * - tile
     - clock insertion and skew on the gated RTL
     - latest top register 709.2 ps (cap 600), skew 121.0 ps (limit 100), ``tx_clk`` 357.4 ps at the farthest partition pin, at SS on the skew stage's global route with the trunks at the default width
     - the tree builder's clone of tap gate 3 stood by its own gates at x = 137 µm on gate 3's segment (271 to 361 µm) and arrived 320 ps after the taps beside it; the trunk segments across the centre channel detour by as much as their span
     - the clone joins the segment above it; the tx_clk trunk's repeaters every 75 µm tried (16 ps gained on tx_clk, the core trunk's detour came back); holding the trunks' tracks across the channel not yet tried
     - tile-route-6
     - 558.5 ps, skew 89.2 ps (48.9 ps at FF), ``tx_clk`` 305.3 ps at the pin (about 430 to 450 ps with the partition's tree, cap 350), bank write clocks within 26.5 ps of the schedule against 15 (global route, estimate); open for ``tx_clk`` and the schedule
   * - tile
     - clock arrivals on the routed tile (gated RTL)
     - 121 of 131 sink groups later than the skew stage's global route by more than 10 ps, up to 443.4 ps at SS; setup -434.3 ps and hold -405.4 ps on the extraction
     - the clock nets are held to M6 and M7, M6 is full over the macro columns, and the routing stage's full global routes and detailed routing give them new routes that detour up to four times their pins' box on M7
     - clock nets down to M4 or M2 at the skew stage (worse at the global route: 899.0 and 789.4 ps against 558.5 ps, not adopted); the global route's parasitics read back with the nets renamed (518 nets had lost theirs); next: route the clock nets first and keep their wires
     - tile-route-7
     - open; sign-off FAIL (tile-signoff-2)
   * - tile
     - skew stage arrivals on a mixed global route
     - common register arrival 777.5 ps at SS (558.5 ps in tile-route-6 and tile-route-7 from the same scripts), top register skew 156.4 ps, ``tx_clk`` 382.8 ps at the farthest partition pin; the repair after it stopped at its buffer cap (9,282 hold buffers, hold -265.8 ps at FF)
     - the clock nets are routed globally with the signal nets and lose the centre channel's M6 to the crossbar, by amounts that differ from build to build; gate tap 2's subtree came out latest and every other tap was padded up to it
     - the skew stage routes the clock nets alone (the signal nets marked special for the stage); then the clock routing stage routes them in detail first, and the routing stages hold their wires; extraction's differences fed back to the skew stage (``constraints/clock_corrections.tsv``)
     - tile-route-8
     - skew stage: 392.3 ps, skew 50.8 ps, ``tx_clk`` 191.7 ps; repair 251 hold buffers; the clock nets routed in detail: 13,276 µm for 11,330 µm of boxes (tile-route-7: 17,663 for 12,074), extracted taps at 358.9 to 400.9 ps at SS after one correction pass, before the signal nets; routing stage: 0 held nets released, 31 hold buffers, hold +10.2 ps at FF on the global route; detailed route extracted: 49 of 131 groups over 10 ps from the skew stage (mean +8.3 ps, worst +40.1 ps on ``tx_clk``, +26.3 ps on the core groups), hold -1.4 ps at FF, 2 routing markers after 20 passes; open until sign-off's clock targets are read
   * - partition
     - slew on a build at other thread counts
     - 39 pins over 0.32 ns at SS and 41 at FF, worst 0.377 ns, all loads of one net that a BUFx10 placement buffer drives to 106 loads (port-signoff-11 on port-route-9)
     - the routing stage's repair on the global route did not see it, and the ECO stage repaired timing only
     - the ECO stage's setup step runs ``repair_design`` with a fifth in hand when pins are over their slew limit, and reroutes resized cells' nets
     - port-route-9
     - 0 pins over at SS after 5 buffers; the ECO's routing of 131 nets had not converged after four passes (1,122 markers) when stopped; closed by the routing stage's margins (port-route-10, below)
   * - tile
     - routing markers on the gated RTL
     - 13 after 20 detailed-routing passes, 12 at u_bank6.u_ram2's pin edge; 5 LVS shorts, 1 DRC marker
     - crowded pin access at one SRAM's pin edge beside the centre channel
     - the ECO stage reroutes the nets at markers; it stopped before its routing
     - tile-route-7; tile-route-8
     - closed on tile-route-8 after its ECO: no marker, DRC and LVS clean (tile-signoff-5)
   * - tile
     - setup on the configuration buses
     - -370.5 ps at SS on 327 endpoints (tile-signoff-4); flat timing -209.6 ps on the response bus after the ECO (tile-signoff-5)
     - one register drives each bit to all eight partitions through one BUFx10, 2.6 ns of slew at the partition pins; the partition views carried no input slew limit, so neither the repairs nor sign-off's electrical check saw it, and the views' scalar setup hid the delay inside
     - every input pin of a written view gets the kit's 320 ps limit (``flow/view_limits.tcl``)
     - r10 (port-route-10 views)
     - placement's worst setup -28.3 ps, no configuration bus among the failing groups; after routing -52.6 ps on one ``cfg_wr_data`` bit into ``u_port7`` before the ECO (tile-signoff-6)
   * - tile
     - IR drop
     - 2.357% on VDD at the band's east end (limit 1.5%), 1.5 to 1.8% at regfiles that no VDD strap on M7 crossed
     - each regfile draws about 7.3 mW through three M6 straps and at most one M7 strap; the last VDD strap on M7 stood 4 µm west of the east regfile
     - M7 straps at 5.4 µm (10.8 µm before); M7 carried 11% of the global route
     - r10 (tile-signoff-6)
     - within the limit: VDD 7.2 mV (1.03%) at the same regfile, VSS 7.1 mV (1.02%); the pending row removed
   * - tile
     - slew after the ECO
     - 373 pins at SS, worst 0.636 ns (tile-signoff-5)
     - 361 of them were over before the ECO: small drivers on nets that detailed routing took round the SRAM columns at twice their estimated length, which the ECO's ``repair_design`` timed on placement estimates
     - ``repair_design`` after global routing with 20% of slew and 10% of capacitance in hand, in the ECO with 30% and 20%
     - r10
     - 820 pins before the ECO (tile-signoff-6), 46 of them partition pins tied low by the tile's one TIELO cell (21.9 ns), visible since the views' slew limit; after the ECO: see tile-signoff-7
   * - tile
     - clock targets on the routed tile
     - core skew 118.4 ps (limit 100), ``tx_clk`` 377.5 ps (350), SRAM clocks up to 40.9 ps off their schedule at SS (tile-route-8 after its ECO)
     - the skew stage's corrections came from the clock nets' extraction without the signal nets (first pass); signal routing moved the top's registers about 40 ps later
     - tile-route-8's final clock comparison adopted as ``constraints/clock_corrections.tsv``
     - r10 (tile-signoff-6)
     - core insertion 468.7 ps, core skew 65.8 ps, bank clocks -96.8 to -68.4 ps against -80 ± 15, the queue manager's and free list's within 15 ps, at SS on the detailed route; ``tx_clk`` 378.5 ps still over (a trunk of three 150 µm segments from the west pin, about 232 ps to the farthest partitions, plus their 145 ps trees)
   * - tile
     - output hold in ``shift``
     - -160.9 ps at SS on 277 of 580 outputs (tile-signoff-5)
     - the transmit link's outputs and forwarded clocks leave through the transmit tree alone and count, as the locked limits set, from the core registers' mean arrival
     - tried: their functional pin reference kept in shift with an own ``against = "pin"``, refused by the lock check and taken back; an ECO step repairs shift-mode hold on the other outputs (``scan_out[0]`` -59.1 ps)
     - r10
     - open for the transmit link: delay would push it past its functional 510 ps window; the design must hold those outputs in shift
   * - tile
     - flat timing in ``shift``
     - the run stopped on the partitions' crossing exceptions (``tx_clk`` not found in shift)
     - they are applied only where the partition's own constraints source them
     - tile-signoff-5
     - runs; hold -205.2 ps at SS inside the partitions (receive FIFO into core registers' data pins, with the tile's core latency); open
   * - partition
     - slew on a build at other thread counts
     - 41 pins at FF on one 106-load net (port-route-9)
     - the routing stage's repair without a margin
     - 20% of slew and 10% of capacitance in hand
     - port-route-10
     - closed: 0 pins over at every corner, SIGNOFF PASS (port-signoff-13)
   * - tile
     - output hold in ``shift`` (design change)
     - -161.5 ps on ``tx_clk_out``, -92.8 ps on ``tx_data`` at SS (tile-signoff-6)
     - as above: the transmit tree reaches the link about 300 ps before the core registers' mean that the shift budget counts from
     - the partition holds the link outputs and ``tx_clk_out`` low while ``test_mode`` is high (a named AND on the forwarded clock), tested by the ``idle`` run
     - port-route-11 (port-signoff-14, SIGNOFF PASS)
     - in the partition: no link path in ``shift``, link output setup +232.2 ps against ``tx_clk_out``; at the tile: waits for a tile layout on port-route-11
   * - tile
     - slew after detailed routing
     - 752 pins that are not on tie-low nets (tile-signoff-6)
     - the routing stage repaired on its first full route and a second full route detoured other nets (565 already over on the final global route); scan inputs hidden from repair by case analysis; ``repair_design`` plans on Steiner trees
     - tried: an incremental route after the repairs (104 pins on the final global route, but detailed routing did not converge); then a full route again, scan inputs repaired, and an ECO step that buffers each net over the limit on its routed wires
     - tile-route-11 (stopped); tile-route-12 (running)
     - open
   * - tile
     - flat hold in ``shift`` inside the partitions
     - -218.8 ps at SS (tile-signoff-6 with port-signoff-13)
     - D-pin hold checks of scan flops whose SE is held high
     - the flat script drops them after showing each scan cell's next state independent of D with SE high
     - tile-signoff-6 with port-signoff-13
     - -104.1 ps, on ``tx_clk_out`` (now held by ``test_mode``) and ``scan_in[35]`` before the tile's shift ECO step; open
   * - tile
     - ``tx_clk`` insertion
     - 378.5 ps at SS (tile-route-10)
     - signal wires on the M6 tracks beside the trunk add 74 ps of coupling delay to its 158.5 ps
     - planned: a spacing-only rule on the three trunk segments and BUFx8 taps (estimated 192 to 200 ps of trunk)
     - not yet run
     - open
   * - tile
     - output hold in ``shift`` at the tile (after the design change)
     - -120.6 ps on ``p4_tx_clk_out`` in tile-route-12's shift ECO step
     - the partition's views are written in ``func`` and keep the arcs from ``tx_clk`` to the link outputs, which the partition holds low in test mode
     - case analysis 0 at the partition's link output pins in the tile's ``shift`` constraints
     - tile-route-12 (tile-signoff-8)
     - closed: ``shift`` hold met at every corner, +4.8 ps at FF
   * - tile
     - ``tx_clk`` insertion (second attempt)
     - 378.5 ps at SS (tile-route-10), 231.9 ps of it to ``u_port3/tx_clk``
     - coupling to signal wires on the M6 tracks beside the trunk
     - a spacing-only rule (one free track each side on M6 and M7) on the three trunk segments and eight taps, from the skew stage to the end
     - tile-route-13
     - 189.4 ps to ``u_port3/tx_clk`` and 335.1 ps to the farthest sink at SS on the detailed route (before an ECO); met
   * - tile
     - setup after the ECO
     - -197.0 ps before, -287.2 ps after one round (tile-route-12)
     - the nets that a round adds have no parasitics until routed, so its repair times them as ideal wires
     - a second round on the first round's routed database and extraction
     - tile-route-12 (second round by hand)
     - -172.6 ps at SS (tile-signoff-8), slew lines 810 to 257 to 104
   * - tile
     - routing opens after the ECO
     - 7 nets open on M1 (tile-signoff-8)
     - repair_timing's pin swaps change a pin's net without moving or resizing the cell, and the round routed only the nets of moved, resized and added cells
     - the ECO tracks the net on every pin and routes both the new net and the net that the pin left
     - tile-route-13
     - open
   * - tile
     - link output hold in ``func`` at FF
     - -3.5 ps on 32 of 540 link outputs (tile-signoff-8)
     - two-corner sessions leave out the forwarded clocks, so the ECO's hold repair never timed the link outputs
     - a hold step with the fast corner alone ahead of the ECO's rounds
     - tile-route-13
     - the step: -3.4 to +5.1 ps at FF with 263 buffers; sign-off figure waits
   * - tile
     - ECO routing volume
     - 6,079 nets to reroute and 156 congested cells in tile-route-13's first round, which stopped
     - 331 cells swapped between threshold voltages were counted as resized
     - a swap between threshold voltages keeps its nets' wires, since the kit's three sets differ only in their implant layer
     - tile-route-13 (first round again)
     - open
   * - tile
     - clock-pin slew
     - 157.0 ps at TT on ``read_ring_cell[62]`` (tile-signoff-8)
     - placed 88 µm from the other five registers of its gated clock, on the same leaf buffer
     - not yet chosen
     - 
     - open
   * - tile
     - configuration grant setup
     - -88.0 to -546.6 ps at SS in every routed tile
     - a three-bit select reaches a few hundred mux cells across the tile in one cycle
     - every register behind ``grant_port`` captures two cycles after it changes, with a multicycle exception and a bench assertion (being prepared)
     - 
     - open
   * - partition
     - setup, configuration write inputs, and clock-pin slew of the link registers
     - -18.3 ps on 21 endpoints, 64.7 ps at TT on 10 pins (port-signoff-15)
     - sign-off's extraction and port references read 29 ps, and 7 ps of slew, worse than the flow's sessions, so the ECO saw nothing to repair
     - ECO clock step at TT and margins of 30 ps setup and 5 ps hold
     - :doc:`2026-12-24-port-route-12`
     - -8.7 ps on 5 endpoints, 64.2 ps on 9 pins (port-signoff-16); open
   * - partition
     - the same two items after the margins
     - -8.7 ps on 5 endpoints, 64.2 ps on 9 pins (port-signoff-16)
     - the ECO read its SDC before the extraction, so the port budgets' reference register came from unannotated wires; the link registers' slew is the wire along the edge, which a larger buffer did not shorten
     - every ECO session reads extraction, SDC and extraction again, as sign-off does; the clock step splits a clock net of more than 32 registers over the limit across two buffers
     - :doc:`2026-12-24-port-route-12-split`
     - +10.1 ps, 40.2 ps; SIGNOFF PASS (port-signoff-18)
   * - tile
     - registers without a clock
     - 15 ring registers (tile-signoff-9)
     - the tree builder cloned three bank read gates and left the clones' clock pins unconnected
     - the clock stage connects such a clone to its original's clock net and stops on an undriven gate
     - :doc:`2026-12-24-tile-route-14`
     - on no layout yet
   * - tile
     - ECO routing
     - 7,586 markers after 20 passes (tile-route-14, first round)
     - 1,836 rerouted nets, the slew buffers' detours among them, meet in the band's middle
     - not yet
     - :doc:`2026-12-24-tile-route-14`
     - open
   * - tile
     - slew and setup left to the ECO by the routing stage's full re-route
     - 526 pins over the slew limit, -163.7 ps at SS on the final global route (tile-route-14)
     - the full route after the repairs re-deals the detours, and nothing repaired after it
     - a second repair after the full re-route, under incremental global routing
     - :doc:`2026-12-24-tile-route-15`
     - 83 pins, -10.9 ps at global route; the incremental route added about 7,000 markers to detailed routing's first pass (36,083 against 29,039 in tile-route-15b), which converged too slowly to finish; open
   * - tile
     - registers without a clock
     - 15 ring registers (tile-signoff-9)
     - cloned read gates without a clock
     - the clock stage's clone repair
     - :doc:`2026-12-24-tile-route-15`
     - the three clones take their originals' clock nets in tile-route-15's clock stage; no routed layout yet
