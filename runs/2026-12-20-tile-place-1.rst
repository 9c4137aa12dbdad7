Tile placement and its outline
==============================

The first tile placement met setup (+50.2 ps at SS) but its own floorplan check failed on utilization.

.. code-block:: text

   port: utilization 58.6%, die 88.99 x 82.35 um
   tile: utilization 49.7%, die 395.28 x 249.48 um, macro gap 8.83 um
   FAIL: tile: utilization 49.7% outside 51% to 59%

Cause and fix
-------------

The partition's outline follows its placed cell area at 58%, and its cells average 0.151 um2 after the scan swap against the 0.135 um2 that the plan's 78 x 72 um outline assumed.
The partitions set the tile's width (four partitions and three channels) and the macro rows set the band, so the larger partitions lowered the tile's density.
The channels between partitions carry no pins, because partition pins sit on the inner and outer edges only, so they were narrowed from 12 um to 2.16 um (five site columns of 0.432 um).
The partition was placed again at the receive depth of 14 chosen for its size.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile outline
     - Aspect
     - Utilization
     - Setup, SS
     - Hold, FF
   * - tile-place-1
     - 395.3 x 249.5 um
     - 1.58
     - 49.7%
     - +50.2 ps
     - -18.6 ps
   * - tile-place-2
     - 365.0 x 247.9 um
     - 1.47
     - 53.6%
     - +35.9 ps
     - -18.7 ps

The narrower tile gives up the plan's 1.6:1 outline, which is listed as open.
The worst hold path (-18.7 ps, ``u_free_list.pack_word`` into the free-list macro, whose pins need 50 ps of hold) waits for the clock tree and hold repair.
Global routing, and with it the overflow at the band's middle cut, was not run.

.. image:: images/tile_place.png
   :width: 600
