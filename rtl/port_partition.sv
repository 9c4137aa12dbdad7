module port_partition #(
  parameter int RX_FIFO_DEPTH = 14
) (
  input  logic core_clk,
  input  logic tx_clk,
  input  logic rx_clk,
  input  logic core_rst_n,
  input  logic tx_rst_n,
  input  logic rx_rst_n,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,
  input  logic rx_valid,
  input  logic [1:0] rx_ctrl,
  input  logic [63:0] rx_data,
  output logic tx_valid,
  output logic [1:0] tx_ctrl,
  output logic [63:0] tx_data,
  output logic tx_clk_out,
  output logic in_valid,
  output logic in_first,
  output logic [63:0] in_data,
  output logic [2:0] in_port,
  output logic [1:0] in_lane,
  output logic [1:0] in_src_lane,
  input  logic in_slot,
  output logic dq_valid,
  output logic [1:0] dq_lane,
  input  logic [3:0] qr_ready,
  input  logic eg_valid,
  input  logic eg_first,
  input  logic [63:0] eg_data,
  input  logic cr_valid,
  input  logic [1:0] cr_lane,
  output logic cfg_req_valid,
  output logic cfg_req_write,
  output logic [11:0] cfg_req_addr,
  output logic [31:0] cfg_req_data,
  input  logic cfg_rsp_valid,
  input  logic [7:0] cfg_rsp_status,
  input  logic [31:0] cfg_rsp_data,
  input  logic cfg_wr_valid,
  input  logic [11:0] cfg_wr_addr,
  input  logic [31:0] cfg_wr_data,
  output logic [3:0] cfg_credit_negative,
  output logic cfg_header_error,
  output logic cfg_crc_error,
  output logic cfg_discard,
  input  logic [2:0] cfg_port_id
);

  // scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // link held low in test mode
  // In shift the tile's outputs count from the core registers' mean arrival,
  // which the transmit tree reaches about 300 ps early, so the link and its
  // forwarded clock are held instead. The clock tree stage finds the gate by
  // its instance name.
  logic link_enable;
  logic tx_valid_link;
  logic [1:0] tx_ctrl_link;
  logic [63:0] tx_data_link;

  assign link_enable = ~test_mode;

  AND2x2_ASAP7_75t_L u_tx_clk_out_gate (
    .A(tx_clk),
    .B(link_enable),
    .Y(tx_clk_out)
  );

  assign tx_valid = tx_valid_link & link_enable;
  assign tx_ctrl = tx_ctrl_link & {2{link_enable}};
  assign tx_data = tx_data_link & {64{link_enable}};

  // reset synchronizers
  logic core_rst_n_sync;
  logic core_quiet_rst_n;
  logic quiet_rst_n;
  logic [7:0] quiet_count;
  logic rx_pin_rst_n;
  logic rx_core_rst_n;
  logic rx_quiet_rst_n;
  logic rx_domain_rst_n;
  logic rx_core_side_follow_rst_n;
  logic rx_fifo_rst_n;
  logic tx_pin_rst_n;
  logic tx_pin_follow_rst_n;
  logic tx_core_rst_n;
  logic tx_quiet_rst_n;
  logic tx_domain_rst_n;
  logic tx_core_side_rst_n;
  logic tx_core_side_follow_rst_n;
  logic tx_fifo_rst_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n_sync)
  );

  // The quiet period ends on the 256th core edge after core_rst_n rises. The
  // two edges of the core reset synchronizer count toward it. The count stops
  // by its own value because quiet_rst_n drives asynchronous resets and is
  // not read as data.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      quiet_count <= 8'd0;
      quiet_rst_n <= 1'b0;
    end else if (quiet_count != 8'd254) begin
      quiet_count <= quiet_count + 8'd1;
      quiet_rst_n <= quiet_count == 8'd253;
    end
  end

  // Each crossing FIFO is held while either of its domains is in reset. The
  // core domain counts as in reset through the quiet period, so that words
  // sent before a core reset have left the link in both directions before
  // the port talks or listens again.
  //
  // Every asynchronous reset input is driven by a single pin or register, and
  // the resets of a domain are combined after their synchronizers. A gate
  // between reset pins and an asynchronous clear can glitch it, and a
  // cycle-based gate-level simulation does not re-evaluate such a gate when a
  // pin changes. The core_rst_n pin has synchronizers of its own in the link
  // domains, so that the links go idle on the first edge of a core reset.
  // test_mode masks the quiet register, which sits on a scan chain, so that
  // shifting never toggles these resets.
  //
  // Each side of a crossing FIFO clears its pointer and its handshake toggle
  // with a synchronous reset at its own edges and shows them to the other
  // side only through a synchronizer. So a side that reads the other's
  // pointer leaves a link reset through a reset_follow, which asserts at the
  // pin and releases two of its edges after the other side's reset_sync for
  // that pin has released. That other side cleared its registers at least
  // one of its edges before its release, so the two stages that carry the
  // release also carry the cleared pointer and toggle, whatever the pulse
  // width and the phase of the two clocks. Both sides of the transmit FIFO
  // follow. The receive FIFO's link side writes without reading the read
  // pointer, so it leaves reset through its reset_sync alone and takes the
  // first word after the pin rises. A core reset needs no follower, because
  // it holds both sides through the quiet period of 254 core cycles.

  // core side released two edges after the quiet period, like the link sides
  reset_sync u_quiet_reset (
    .clk(core_clk),
    .rst_n_in(quiet_rst_n),
    .test_mode(test_mode),
    .rst_n(core_quiet_rst_n)
  );

  // receive domain
  reset_sync u_rx_reset (
    .clk(rx_clk),
    .rst_n_in(rx_rst_n),
    .test_mode(test_mode),
    .rst_n(rx_pin_rst_n)
  );

  reset_sync u_rx_core_reset (
    .clk(rx_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n(rx_core_rst_n)
  );

  reset_sync u_rx_quiet_reset (
    .clk(rx_clk),
    .rst_n_in(quiet_rst_n),
    .test_mode(test_mode),
    .rst_n(rx_quiet_rst_n)
  );

  assign rx_domain_rst_n = rx_pin_rst_n & rx_core_rst_n & (rx_quiet_rst_n | test_mode);

  reset_follow u_rx_fifo_follow_reset (
    .clk(core_clk),
    .rst_n_in(rx_rst_n),
    .peer_rst_n(rx_pin_rst_n),
    .test_mode(test_mode),
    .rst_n(rx_core_side_follow_rst_n)
  );

  assign rx_fifo_rst_n = rx_core_side_follow_rst_n & core_rst_n_sync & (core_quiet_rst_n | test_mode);

  // transmit domain
  reset_sync u_tx_reset (
    .clk(tx_clk),
    .rst_n_in(tx_rst_n),
    .test_mode(test_mode),
    .rst_n(tx_pin_rst_n)
  );

  reset_sync u_tx_core_reset (
    .clk(tx_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n(tx_core_rst_n)
  );

  reset_sync u_tx_quiet_reset (
    .clk(tx_clk),
    .rst_n_in(quiet_rst_n),
    .test_mode(test_mode),
    .rst_n(tx_quiet_rst_n)
  );

  reset_follow u_tx_follow_reset (
    .clk(tx_clk),
    .rst_n_in(tx_rst_n),
    .peer_rst_n(tx_core_side_rst_n),
    .test_mode(test_mode),
    .rst_n(tx_pin_follow_rst_n)
  );

  assign tx_domain_rst_n = tx_pin_follow_rst_n & tx_core_rst_n & (tx_quiet_rst_n | test_mode);

  reset_sync u_tx_fifo_reset (
    .clk(core_clk),
    .rst_n_in(tx_rst_n),
    .test_mode(test_mode),
    .rst_n(tx_core_side_rst_n)
  );

  reset_follow u_tx_fifo_follow_reset (
    .clk(core_clk),
    .rst_n_in(tx_rst_n),
    .peer_rst_n(tx_pin_rst_n),
    .test_mode(test_mode),
    .rst_n(tx_core_side_follow_rst_n)
  );

  assign tx_fifo_rst_n = tx_core_side_follow_rst_n & core_rst_n_sync & (core_quiet_rst_n | test_mode);

  // in_slot is only registered, and a phase counter aligned by every slot
  // marks the next slot a cycle ahead, so no logic hangs off the pin. The
  // first slot after a core reset can be missed.
  logic slot_seen;
  logic slot_locked;
  logic [2:0] slot_phase;
  logic slot_now;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      slot_seen <= 1'b0;
      slot_locked <= 1'b0;
      slot_phase <= 3'd0;
      slot_now <= 1'b0;
    end else begin
      slot_seen <= in_slot;
      if (slot_seen)
        slot_locked <= 1'b1;
      slot_phase <= slot_seen ? 3'd2 : slot_phase + 3'd1;
      slot_now <= slot_locked && slot_phase == 3'd7;
    end
  end

  // receive to transmit
  logic [23:0] own_received;
  logic [23:0] own_freed;
  logic own_need;
  logic ack_owed;
  logic [1:0] ack_seq;
  logic ack_sent;
  logic peer_header_valid;
  logic [1:0] peer_header_lane;
  logic [5:0] peer_header_count;
  logic peer_word_valid;
  logic [1:0] peer_word_kind;
  logic [1:0] peer_word_seq;
  logic [23:0] peer_word_freed;
  logic [23:0] peer_word_received;
  logic response_valid;
  logic [63:0] response_header;
  logic [63:0] response_word1;
  logic response_taken;

  port_receive #(
    .RX_FIFO_DEPTH(RX_FIFO_DEPTH)
  ) u_receive (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_domain_rst_n),
    .rx_valid(rx_valid),
    .rx_ctrl(rx_ctrl),
    .rx_data(rx_data),
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .fifo_rst_n(rx_fifo_rst_n),
    .test_mode(test_mode),
    .port_id(cfg_port_id),
    .slot(slot_now),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_port(in_port),
    .in_lane(in_lane),
    .in_src_lane(in_src_lane),
    .cr_valid(cr_valid),
    .cr_lane(cr_lane),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_status(cfg_rsp_status),
    .cfg_rsp_data(cfg_rsp_data),
    .cfg_wr_valid(cfg_wr_valid),
    .cfg_wr_addr(cfg_wr_addr),
    .cfg_wr_data(cfg_wr_data),
    .cfg_header_error(cfg_header_error),
    .cfg_crc_error(cfg_crc_error),
    .cfg_discard(cfg_discard),
    .own_received(own_received),
    .own_freed(own_freed),
    .own_need(own_need),
    .ack_owed(ack_owed),
    .ack_seq(ack_seq),
    .ack_sent(ack_sent),
    .peer_header_valid(peer_header_valid),
    .peer_header_lane(peer_header_lane),
    .peer_header_count(peer_header_count),
    .peer_word_valid(peer_word_valid),
    .peer_word_kind(peer_word_kind),
    .peer_word_seq(peer_word_seq),
    .peer_word_freed(peer_word_freed),
    .peer_word_received(peer_word_received),
    .response_valid(response_valid),
    .response_header(response_header),
    .response_word1(response_word1),
    .response_taken(response_taken)
  );

  port_transmit u_transmit (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .fifo_rst_n(tx_fifo_rst_n),
    .test_mode(test_mode),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_domain_rst_n),
    .port_id(cfg_port_id),
    .slot(slot_now),
    .dq_valid(dq_valid),
    .dq_lane(dq_lane),
    .qr_ready(qr_ready),
    .eg_valid(eg_valid),
    .eg_first(eg_first),
    .eg_data(eg_data),
    .cfg_wr_valid(cfg_wr_valid),
    .cfg_wr_addr(cfg_wr_addr),
    .cfg_wr_data(cfg_wr_data),
    .cfg_credit_negative(cfg_credit_negative),
    .own_received(own_received),
    .own_freed(own_freed),
    .own_need(own_need),
    .ack_owed(ack_owed),
    .ack_seq(ack_seq),
    .ack_sent(ack_sent),
    .peer_header_valid(peer_header_valid),
    .peer_header_lane(peer_header_lane),
    .peer_header_count(peer_header_count),
    .peer_word_valid(peer_word_valid),
    .peer_word_kind(peer_word_kind),
    .peer_word_seq(peer_word_seq),
    .peer_word_freed(peer_word_freed),
    .peer_word_received(peer_word_received),
    .response_valid(response_valid),
    .response_header(response_header),
    .response_word1(response_word1),
    .response_taken(response_taken),
    .tx_valid(tx_valid_link),
    .tx_ctrl(tx_ctrl_link),
    .tx_data(tx_data_link)
  );

endmodule
