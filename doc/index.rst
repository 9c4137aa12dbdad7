Bradano-SMB switch tile
=======================

The Bradano-SMB switch tile is an eight-port, output-queued shared-buffer switch for a lossless, cut-through cluster fabric with hop-by-hop credit flow control on four lanes per link.
It is built in ASAP7 at 1.0625 GHz as a top (``switch_tile``) with 38 SRAM macros and eight instances of one hardened port partition (``port_partition``).

.. toctree::
   :maxdepth: 2

   specification
   interface
   queue_manager
   models
   integration
   design_review
