Partition built again on a new machine (port-route-8)
=====================================================

The build folder of the earlier runs did not survive a change of machine, so the partition was built again by ``make THREADS=8 DRT_THREADS=10 port-final port-views`` from a clean checkout of ``8247685``, with ``build/`` empty.
Synthesis to GDS and the hand-off views took 63 minutes, 51 of them in detailed routing (nine passes, 0 violations).
Sign-off ran on it with 6 jobs (``signoff run signoff/port.toml``), run port-signoff-9, and the idle power check on the same database (``signoff run signoff/port_idle.toml --only power``), run port-idle-4.

::

   5_1_grt: worst setup 8.1 ps (ss), worst hold 7.3 ps (ff)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:28:09, elapsed time = 00:50:41, memory = 10689.64 (MB), peak = 12994.21 (MB)
   eco: shift: 5 registers swapped to a slower threshold voltage, worst hold now 2.39 ps
   6_final: worst setup 16.2 ps (ss), worst hold 5.8 ps (ff)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - port-signoff-8 (``f1b6225``)
     - port-signoff-9 (``8247685``)
   * - setup slack
     - +22.1 ps
     - +21.7 ps
   * - hold slack
     - +5.7 ps
     - +5.1 ps
   * - cell area
     - 4,360.4 µm²
     - 4,360.4 µm²
   * - wire length
     - not read
     - 129,545 µm
   * - power at TT, workload
     - not read
     - 7.219 mW
   * - idle power at TT (port-idle-4)
     - not measured
     - 1.835 mW, 25.4% of full load

The scripts that build the partition are the same at both commits, and the netlist, placement and tree came out alike.
The routed figures differ by under a picosecond. This build ran detailed routing on ten threads; the thread count of port-signoff-8's build is not in its record, and the difference was not traced.
Idle power after the ECO matches port-idle-3 (1.836 mW, before the ECO), so the five registers swapped in the ECO do not change it.

.. image:: images/port_route8_final.png
   :width: 480
