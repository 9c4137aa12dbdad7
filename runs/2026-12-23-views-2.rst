Partition views from the signed-off layout (views-2)
====================================================

``make port-views`` on port-route-10 (signed off, port-signoff-13) wrote the partition's hand-off set under ``build/views/port``: GDS, LEF, Liberty at SS, TT and FF (one corner a session, every input pin limited to 320 ps of slew), netlists, SPEF for each corner and the SDC of each mode.
``tests/check_views.sh port case`` then set the SS and FF views against flat timing of the routed partition (1,708 figures each)::

   views: port ss setup worst +0.0 ps at rx_data[49] (rise, rx_clk)
   views: port ss hold  worst -0.0 ps at cfg_wr_data[17] (fall, core_clk)
   views: port ss late  worst -0.7 ps at tx_data[57] (rise, tx_clk)
   views: port ss early worst +20.2 ps at cfg_req_addr[9] (rise, core_clk)
   views: FAIL port ss: 392 figures differ by more than 10.0 ps
   views: port ff late  worst -0.6 ps at tx_data[57] (rise, tx_clk)
   views: port ff early worst +10.4 ps at cfg_req_addr[7] (fall, core_clk)
   views: FAIL port ff: 13 figures differ by more than 10.0 ps

Setup, hold and the latest clock-to-output agree within 1 ps; the earliest clock-to-output arrival of the views is later than flat timing by up to 20.2 ps at SS and 10.4 ps at FF, as in views-1 (17.7 ps at SS), because a view holds one clock-to-output table per arc.
The deliberately wrong view (``tests/cases/views_wrong_arc.tcl``, ``tx_clk_out`` 25 ps late) failed as it must (late +26.0 ps, early +28.4 ps at ``tx_clk_out``).
The tile's views were not written in this session: no tile layout is signed off.
