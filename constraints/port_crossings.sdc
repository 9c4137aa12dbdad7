# The partition's clock-domain crossings, in names relative to the
# partition. constraints/port_func.sdc sources this file, and the flat timing
# script sources it inside each partition instance of the tile
# (current_instance), so that flat timing excepts the same paths as the
# partition's own constraints.

# Gray-coded FIFO pointers enter the first stage of their synchronizer. The
# bound of one core period keeps the bits' skew below a pointer step.
set gray_first_stages [get_cells {u_receive.u_fifo.u_*_gray_sync.first_stage*
  u_transmit.u_fifo.u_*_gray_sync.first_stage*}]
set_max_delay 941 -ignore_clock_latency -to $gray_first_stages
set_false_path -hold -to $gray_first_stages

# FIFO entries are read only after the write pointer that covers them has
# passed its two-stage synchronizer, so one core period is ample.
set fifo_storage [get_cells {u_receive.u_fifo.g_entry*.word* u_transmit.u_fifo.g_entry*.word*}]
set_max_delay 941 -ignore_clock_latency -from $fifo_storage
set_false_path -hold -from $fifo_storage

# In the credit-word handshake the request and done toggles cross through
# sync_2ff, and the held snapshot is captured in the tx domain only after its
# toggle has been synchronized.
set toggle_first_stages [get_cells {u_transmit.u_done_sync.first_stage* u_transmit.u_link.u_snapshot_sync.first_stage*}]
set_max_delay 941 -ignore_clock_latency -to $toggle_first_stages
set_false_path -hold -to $toggle_first_stages
set snapshot [get_cells {u_transmit.snapshot_word* u_transmit.snapshot_need*}]
set_max_delay 941 -ignore_clock_latency -from $snapshot -to [get_clocks tx_clk]
set_false_path -hold -from $snapshot -to [get_clocks tx_clk]

# A FIFO side that reads the other's pointer sees that side's release of a link reset
# through the two stages of a reset_follow; one core period bounds the
# release's path like the other synchronizers' inputs.
set follow_first_stages [get_cells {u_rx_fifo_follow_reset.stages[0]*
  u_tx_follow_reset.stages[0]* u_tx_fifo_follow_reset.stages[0]*}]
set_max_delay 941 -ignore_clock_latency -to $follow_first_stages
set_false_path -hold -to $follow_first_stages

# After a core reset the quiet-period register holds the rx and tx domains in
# reset, and reaches their reset_sync cells asynchronously like the pins do.
set quiet [get_cells quiet_rst_n*]
set quiet_flops [get_cells {u_quiet_reset.stages* u_rx_quiet_reset.stages* u_tx_quiet_reset.stages*}]
set_max_delay 941 -ignore_clock_latency -from $quiet -to $quiet_flops
set_false_path -hold -from $quiet -to $quiet_flops
