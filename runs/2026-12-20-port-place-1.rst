Partition placement, first RTL
==============================

The first full-size placement of ``port_partition`` (RTL of the first integration, ``RX_FIFO_DEPTH`` 16, 23,750 cells after synthesis) missed setup at SS by 196 ps in ``func``.
The placer itself was not the cause: the failing groups were logic depth in the RTL and partition inputs that fed deep logic.

.. code-block:: text

   3_place: worst setup -195.6 ps (ss), worst hold -2.0 ps (ff)
     -195.6 ps     32 endpoints  u_transmit.u_egress.built_index -> u_transmit.u_egress.crc_state
     -162.5 ps     24 endpoints  in_slot -> own_freed
     -162.1 ps     32 endpoints  u_receive.word1_data -> u_receive.crc_running
      -95.7 ps     12 endpoints  in_slot -> u_receive.u_buffer.cell_port
      -87.8 ps      7 endpoints  qr_ready -> u_transmit.u_credit.pending

Cause and fix
-------------

The CRC-32 of a 64-bit word was computed in one cycle together with its start-value select, 22 XOR levels deep after synthesis.
The CRC is linear, so the data term is now computed a stage earlier and only the 32-bit state term stays in the loop; the transmit CRC moved to ``tx_clk`` with the header credit fill.
``in_slot`` and ``qr_ready`` arrive 565 ps into the cycle by the partition's port budget, and both drove the release and scheduling logic directly.
``in_slot`` is now only registered, and a phase counter marks the next slot one cycle ahead, while the scheduler precomputes each lane's eligibility so that ``qr_ready`` meets only a four-way pick.
Free and discard events are registered before they update the credit counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup, SS
     - Failing groups
     - Cells after synthesis
   * - first RTL
     - -195.6 ps
     - 25
     - 23,750
   * - after the fixes (``RX_FIFO_DEPTH`` 16)
     - +29.6 ps
     - 0
     - 23,630

Hold at FF was -2.0 ps before any hold repair, which belongs to the clock-tree stage.
Routing, the clock tree and sign-off were not run.
