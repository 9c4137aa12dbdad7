Tile placement with a centre channel, a denser placement and the tile's own synthesis setting (tile-place-7)
============================================================================================================

Runs tile-place-5 and tile-place-6 found that the placed tile on the gated RTL overflows global routing over the two macro columns next to the band's centre, where the whole crossbar gathers and only M6 carries horizontal wires over the macros.
Three fixes had each been measured alone: a channel free of macros at the centre (t5: 3,517 to 2,934), a target density of 0.80 (2,646), and the synthesis script before registers were kept for the partition's ``rtl`` check (1,960; with density 0.80, 1,791).
This run puts them together.
Every probe is the project's ``tile-congestion`` probe (global routing with congestion allowed for five extra iterations, ``flow/tile/grt_probe.tcl``), comparable with the runs before; probe 4 of tile-grt-probe, on the placement that went on to route in tile-route-3, left 1,204.

Probes
------

Both probes use the floorplan with the macro pairs 3.58 µm apart (3.2 µm rounded up to the column grid) and the rest of each row's length as a 27.8 µm channel after the link pair and three bank pairs (x = 193 to 221 µm), and global placement at a density of 0.80; the partition's placed views and abstract are those of tile-place-6.

.. list-table::
   :header-rows: 1

   * - Probe
     - Netlist
     - Setup at placement (SS)
     - Overflow M2 / M4 / M6 / total
     - Over SRAMs
   * - x13
     - current RTL, synthesis script before the kept registers (29,611 cells, as in tile-place-6)
     - -35.4 ps
     - 100 / 508 / 660 / 1,283
     - 71.3%
   * - x15
     - current RTL and synthesis script, at this branch's ``0037694``
     - -50.5 ps (hold -14.1 ps at FF)
     - 240 / 1,456 / 1,372 / 3,082
     - 73.7%

x13 was built by a probe script that patches the flow's floorplan and placement scripts of the work tree of the earlier synthesis script; x15 by the committed scripts of ``0037694``, which place the macros at the same positions.

.. image:: images/tile_congestion_7.png
   :width: 480

In x13 the overflow has left the channel and lies on the one macro column west of it (x = 185 to 193 µm, bank 1's first pair and bank 6's), and lightly on the column east of it; the partitions and the middle gap take 16%.

Reading
-------

The channel and the density together take the earlier script's netlist from 1,960 to 1,283, within 7% of the 1,204 of the placement that routed.
With the current synthesis script the same floorplan and density leave 3,082, about what tile-place-6 measured for that netlist without them, so the two netlists react differently to the channel; why keeping registers apart through synthesis costs the tile this much routing is not known (tile-place-6 found their flops to differ in 13 of about 4,020 and their routed wirelength to be equal).
The kept registers serve the partition's ``rtl`` check (756 registers differed in port-signoff-3), while the tile's ``rtl`` check passed with the earlier script in tile-signoff-1 on the RTL before the change. A probe of the tile's ``rtl`` check on x13's placed database did not run: sign-off's netlist reader stopped on a tie cell's name in the placed database (``Failed to detect width for identifier \tie_hi_u_bank0_u_ram0_u_macro!``), which the final stage renames.

Changes committed
-----------------

- ``flow/tile/floorplan.tcl``, ``flow/tile/setup.tcl``: ``pair_gap`` 3.2 µm and ``centre_channel_after`` 4, the channel taking what the even spacing left over (``0037694``).
- ``flow/tile/place.tcl``, ``flow/tile/setup.tcl``: ``place_density`` 0.80 (``0037694``).
- ``flow/synth.tcl``: registers kept apart and unrecoded in the partition only (``6e3ca27``).

With these, the tile was built again from synthesis (run tile-route-5).
Not run here: any placement past the probe.
