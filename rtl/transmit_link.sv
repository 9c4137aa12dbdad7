module transmit_link
  import link_pkg::*;
(
  input  logic tx_clk,
  input  logic tx_rst_n,
  input  logic test_mode,
  input  logic snapshot_toggle,
  input  logic [63:0] snapshot_word,
  output logic snapshot_done_toggle,
  input  logic [5:0] read_count,
  input  logic [65:0] read_data,
  output logic read_pop,
  output logic tx_valid,
  output logic [1:0] tx_ctrl,
  output logic [63:0] tx_data
);

  // credit word from the core domain
  logic snapshot_synced;
  logic snapshot_taken;
  logic capture;
  logic credit_clk;
  logic [63:0] credit_word;
  logic credit_valid;
  logic ack_pending;
  logic ack_commit;

  sync_2ff u_snapshot_sync (
    .clk(tx_clk),
    .d(snapshot_toggle),
    .q(snapshot_synced)
  );

  assign capture = tx_rst_n && snapshot_synced != snapshot_taken;

  clock_gate u_credit_gate (
    .clk(tx_clk),
    .enable(capture | !tx_rst_n),
    .test_mode(test_mode),
    .gated_clk(credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    credit_word <= snapshot_word;
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      snapshot_taken <= 1'b0;
      credit_valid <= 1'b0;
      ack_pending <= 1'b0;
    end else begin
      if (capture) begin
        snapshot_taken <= snapshot_synced;
        credit_valid <= 1'b1;
      end
      if (capture)
        ack_pending <= snapshot_word[63:62] == KIND_ACK;
      else if (ack_commit)
        ack_pending <= 1'b0;
    end
  end

  // An ACK is acknowledged only once it is in the link output register, so
  // the core reports ack_sent for an ACK that is committed to the link.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n)
      snapshot_done_toggle <= 1'b0;
    else if ((capture && snapshot_word[63:62] != KIND_ACK) || ack_commit)
      snapshot_done_toggle <= !snapshot_done_toggle;
  end

  // cell or credit word
  logic cell_active;
  logic [2:0] cell_index;
  logic cell_start;
  logic cell_word;

  assign cell_start = !cell_active && !ack_pending && read_count >= 6'd4;
  assign cell_word = cell_active && read_count != 6'd0;
  assign ack_commit = !cell_active && ack_pending;
  assign read_pop = tx_rst_n && (cell_start || cell_word);

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      cell_active <= 1'b0;
      cell_index <= 3'd0;
    end else if (cell_start) begin
      cell_active <= 1'b1;
      cell_index <= 3'd1;
    end else if (cell_word) begin
      cell_active <= cell_index != 3'd7;
      cell_index <= cell_index + 3'd1;
    end
  end

  // link output register
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_valid <= 1'b0;
      tx_ctrl <= CTRL_HEADER;
      tx_data <= 64'd0;
    end else if (read_pop) begin
      tx_valid <= 1'b1;
      tx_ctrl <= read_data[65:64];
      tx_data <= read_data[63:0];
    end else if (!cell_active && credit_valid) begin
      tx_valid <= 1'b1;
      tx_ctrl <= CTRL_CREDIT;
      tx_data <= credit_word;
    end else begin
      tx_valid <= 1'b0;
      tx_ctrl <= CTRL_HEADER;
      tx_data <= 64'd0;
    end
  end

endmodule
