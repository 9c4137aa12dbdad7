source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name tx_clk -period 1280 [get_ports tx_clk]
create_clock -name rx_clk -period 1279.8 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks {tx_clk rx_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk tx_clk rx_clk}]

# test_mode is a static pin, low in functional operation
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
# The timing views are written without drivers or loads, because
# write_timing_model would count the driver into every input arc and the
# load twice into every output arc.
if {!([info exists ::timing_model] && $::timing_model)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 4 [all_outputs]
}

# receive link
# The window counts from the rx_clk pin, not from the registers, because the
# tile's rx_clk wire and data wires move clock and data alike. The receive
# tree's insertion to the capture registers is hold that each input covers.
set rx_link [get_ports {rx_valid rx_ctrl[*] rx_data[*]}]
set_input_delay -clock rx_clk -max 510 $rx_link
set_input_delay -clock rx_clk -min 0 $rx_link

# transmit link
# The tile allows 510 ps at its tx_clk pin. Counted from this partition's
# tx_clk pin, that grows by the top's largest tx_clk insertion to the pin and
# the data wire to the tile pin, about 200 ps at SS.
set tx_link [get_ports {tx_valid tx_ctrl[*] tx_data[*]}]
set_output_delay -clock tx_clk -max 710 $tx_link
set_output_delay -clock tx_clk -min 0 $tx_link

# forwarded transmit clock
# Link data is also checked 0 to 510 ps after tx_clk_out at the pins. The
# timing views leave this section out, so that tx_clk_out stays a plain arc
# from tx_clk there, and the top checks its own forwarded clocks. Sessions
# with several corners leave out the data checks against it
# (::skip_forwarded_clock), because OpenSTA then gives the generated clock the
# slow corner's latency at the fast one; they are made with one corner loaded.
set timing_view [expr {[info exists ::timing_model] && $::timing_model}]
set forwarded_checks [expr {!$timing_view && !([info exists ::skip_forwarded_clock] && $::skip_forwarded_clock)}]
if {!$timing_view} {
  # the forwarded clock is data at its pin and gets the link's window
  set_output_delay -clock tx_clk -max 710 [get_ports tx_clk_out]
  set_output_delay -clock tx_clk -min 0 [get_ports tx_clk_out]
  create_generated_clock -name tx_clk_out -source [get_ports tx_clk] -divide_by 1 [get_ports tx_clk_out]
  set_clock_uncertainty -setup 40 [get_clocks tx_clk_out]
  set_clock_uncertainty -hold 10 [get_clocks tx_clk_out]
}
if {$forwarded_checks} {
  set_output_delay -clock tx_clk_out -max -510 $tx_link -add_delay
  set_output_delay -clock tx_clk_out -min 0 $tx_link -add_delay
  # tx_clk_out is tx_clk through its gate (u_tx_clk_out_gate, open while
  # test_mode is low) and a buffer, and the link output registers
  # run on tx_clk, so data and clock leave on the same edge. Setup is checked
  # against that edge.
  set_multicycle_path 0 -setup -to [get_clocks tx_clk_out]
  # hold is checked against the same edge as setup
  set_multicycle_path -1 -hold -to [get_clocks tx_clk_out]
}

# core side
# Both ends of every partition-to-top wire are registers. The top keeps 565 ps
# of the cycle for its wire across the macro row and channel, and the
# partition gets the remaining 376 ps for its register and pin driver.
set core_inputs [get_ports {in_slot qr_ready[*] eg_valid eg_first eg_data[*] cr_valid cr_lane[*]
  cfg_rsp_valid cfg_rsp_status[*] cfg_rsp_data[*] cfg_wr_valid cfg_wr_addr[*] cfg_wr_data[*] cfg_port_id[*]}]
set core_outputs [get_ports {in_valid in_first in_data[*] in_port[*] in_lane[*] in_src_lane[*] dq_valid dq_lane[*]
  cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_data[*] cfg_credit_negative[*]
  cfg_header_error cfg_crc_error cfg_discard}]
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 565 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 565 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# scan ports
# They are idle in functional operation. Each chain's pins take the clock of
# the chain's flops: chain 0 rx, chain 1 tx, chains 2 and 3 core.
set rx_reference [at_mean_arrival rx_clk]
set tx_reference [at_mean_arrival tx_clk]
set_input_delay {*}$rx_reference -max 565 [get_ports {scan_in[0]}]
set_input_delay {*}$rx_reference -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$rx_reference -max 565 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_reference -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$tx_reference -max 565 [get_ports {scan_in[1]}]
set_input_delay {*}$tx_reference -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$tx_reference -max 565 [get_ports {scan_out[1]}]
set_output_delay {*}$tx_reference -min 0 [get_ports {scan_out[1]}]
set_input_delay {*}$core_reference -max 565 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$core_reference -max 565 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[2] scan_out[3]}]

# crossings, and the quiet-period reset inside the partition
source [file join [file dirname [info script]] port_crossings.sdc]

# Reset pins assert asynchronously and are released through reset_sync in
# each domain, so only the path to the synchronizers' flops is bounded.
set reset_pins [get_ports {core_rst_n rx_rst_n tx_rst_n}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_input_delay -clock tx_clk 0 [get_ports tx_rst_n]
set reset_flops [get_cells {u_core_reset.stages* u_rx_reset.stages* u_rx_core_reset.stages* u_rx_fifo_follow_reset.stages*
  u_tx_reset.stages* u_tx_core_reset.stages* u_tx_fifo_reset.stages* u_tx_follow_reset.stages* u_tx_fifo_follow_reset.stages*}]
set_max_delay 941 -ignore_clock_latency -from $reset_pins -to $reset_flops
set_false_path -hold -from $reset_pins -to $reset_flops
