Tile congestion on the gated RTL: what changed since tile-route-3, and the crossbar selects (tile-place-6)
===========================================================================================================

Run tile-place-5 left the question open why the placed tile on the gated RTL leaves about three times the global-routing overflow of the placement that routed in tile-route-3, nearly all of it horizontal over the two macro columns east of the band's centre.
This run separates the changes and reads where the crossbar's logic lies.
Every probe is the project's ``tile-congestion`` probe (global routing with congestion allowed for five extra iterations, ``flow/tile/grt_probe.tcl``), so that the figures compare with tile-place-5's.

What changed
------------

Two builds from synthesis, each against a partition placed at the same commit as its tile:

- ``fa59a74`` as it stands: the RTL, synthesis script and flow of tile-route-3.
- This branch's commit ``0522d03`` with the synthesis script of ``fa59a74``, which lets synthesis merge and recode registers and maps register arrays as memories (the current script keeps every RTL register for the sign-off ``rtl`` check, run port-signoff-3).

.. list-table::
   :header-rows: 1

   * - Build
     - Cells synthesized
     - Setup at placement (SS)
     - Overflow M2 / M4 / M6 / total
   * - ``fa59a74`` (tile-route-3's RTL and flow)
     - 29,257
     - +33.1 ps
     - 74 / 367 / 516 / 961
   * - ``0522d03``, synthesis script of ``fa59a74``
     - 29,611
     - -39.5 ps
     - 192 / 806 / 956 / 1,960
   * - ``0522d03`` (tile-place-5, p0)
     - 29,166
     - -72.6 ps
     - 293 / 1,467 / 1,736 / 3,517

The ``fa59a74`` build repeats tile-route-3's placement (the same +33.1 ps at placement and 30,195 placed cells).
The synthesis script accounts for about 1,560 of the overflow and the RTL and flow changes since ``fa59a74`` for about 1,000, yet the netlists differ little: with the two scripts the flops differ in 13 of about 4,020 (read-ring valid bits kept or merged), the cell counts by 2%, and the total routed wirelength is the same (693,218 and 693,536 µm).
Total M6 use is 29 to 30% of its capacity over the die and M7's under 4%, so the overflow is local, and small changes of the netlist move it by factors of two.
The placement therefore sits at the edge of the centre columns' capacity, and no single change since tile-route-3 is its cause.

Where the crossbar lies
-----------------------

``flow/tile/crossbar.tcl`` finds each crossbar select as the logic cone in front of its registers (each bank's write register, each output's ``eg_data`` register), up to registers, macros, clock gates and ports, leaving out cells that two cones share (the input words' buffers and the banks' depth selects).
On tile-place-5's placement the 16 cones hold 340 to 421 cells each, and every one lies at the band's centre:

- bank write selects: centroids at x = 189 to 218 µm (banks 0 and 7 at the west end of the rows have theirs at 189 µm, about 50 µm from their macros);
- output selects: centroids at x = 233 to 263 µm, between the east partitions' pins.

This is what wirelength asks for: each select cell reads eight input nets that every bank's select shares and drives one net to its register, so moving one select toward its bank lengthens eight nets to shorten one.
The plan instead puts each bank's write register and select at the bank and each output's select under its partition, so that only the buses cross the band (about 1,100 nets), where the centred crossbar adds its own wires across the columns (1,980 nets across x = 205 µm in tile-place-5).

Trials
------

.. list-table::
   :header-rows: 1

   * - Probe
     - Change from tile-place-5's placement
     - Result
   * - x3
     - after global placement, each cone with its registers moved into the free rows of its bank or of its partition's half of the band, keeping the cells' order, then legalized
     - overflow 125,125 (M2 17,437 / M4 43,478 / M6 62,614), over the band and the partitions' inner halves from x = 100 to 290 µm: the shared input buffers and depth selects stay at the centre, so every bus fans out from there to 16 places
   * - x1
     - as x3, then a second timing-driven global placement with the cones fixed
     - global placement diverged (``GPL-0305`` after about 2,900 iterations, overflow held at 1.05)
   * - x5
     - as x1 with a wirelength-driven second placement
     - diverged the same way (``GPL-0305``, overflow 1.058)
   * - x10
     - before global placement, each cone with its registers in an inclusive region of its own, whose boxes cover only free rows: a bank's pin channels and the stretches between its macro pairs, an output's half of the middle gap under its partition (280 to 852 µm² a region for about 72 µm² of cells)
     - global placement warned of divergence (``GPL-0323``) at iteration 320 and stopped with 0.37 overflow; legalized and probed: overflow 69,792 (M2 10,476 / M4 27,264 / M6 28,185) at the regions' edges, so the distributed crossbar is not judged by it
   * - x11
     - as x10 with exclusive regions
     - the same divergence at iteration 320; the probe was stopped
   * - x7
     - global placement at a target density of 0.72 against 0.64
     - 219 / 1,306 / 1,632 / 3,177, setup -62.5 ps
   * - x6
     - density 0.80
     - 178 / 1,202 / 1,253 / 2,646, setup -48.9 ps
   * - x8
     - density 0.88
     - 205 / 992 / 1,427 / 2,640, setup -52.5 ps
   * - x9
     - density 0.95
     - 198 / 967 / 1,335 / 2,511, setup -65.7 ps

With the old synthesis script's netlist at a density of 0.80 (x12) the overflow is 1,791 (M2 154 / M4 699 / M6 930), setup -46.9 ps: the two gains add, and the sum is still nearly twice tile-route-3's figure.

A denser placement packs the centred crossbar closer and takes about a quarter off the overflow up to a density of 0.80, and nothing more beyond it; the overflow stays on the same two columns (x = 193 to 217 µm):

.. image:: images/tile_congestion_density80.png
   :width: 480

Conclusion
----------

The cause is the crossbar's place at the centre, which the gated RTL and the synthesis that keeps registers did not create but pushed over the centre columns' capacity, where tile-route-3's netlist stayed just under it (961, routed with 35 violations left).
No placement setting brings the current netlist below 2,500, and moving the selects without placing the rest around them is far worse, so the flow and floorplan are unchanged by this run, and the tile stays open in ``signoff/pending`` (``tile_routing``).

The trials count as the third attempt at the tile's routing on the gated RTL, after tile-place-5's placement settings and centre channels and its register fences.
What the next attempt needs is the plan's distributed crossbar held by the placer itself, which this OpenROAD's global placement did not give in any form tried (register fences in tile-place-5, fixed cones, and regions over free rows here all diverged), or a floorplan whose centre holds the whole centred crossbar (about 75 µm from x = 188 to 263 µm) clear of macro columns, which the band's nine macro pairs a row leave no room for at the current outline.
Not run: any of these placements past the probe (clock tree, routing, timing).

Scripts: ``scripts/crossbar_cones.tcl`` (the cones, their centroids and the moves of x1, x3 and x5; the regions of x10 were made with its procedures in a probe script that is not kept); the builds of ``fa59a74`` and of the old synthesis script were made in work trees at those commits.
