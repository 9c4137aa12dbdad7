`timescale 1ns/1ps

module tile_tb;
  import tile_model::*;
  import neighbour_pkg::*;
  import tile_tests::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic [PORTS-1:0] rx_clk = '0;
  logic core_rst_n;
  logic tx_rst_n;
  logic [PORTS-1:0] rx_rst_n;
  logic clocks_ready = 1'b0;

  // links
  logic [PORTS-1:0] rx_valid;
  logic [1:0] rx_ctrl [PORTS];
  logic [63:0] rx_data [PORTS];
  logic [PORTS-1:0] tx_valid;
  logic [1:0] tx_ctrl [PORTS];
  logic [63:0] tx_data [PORTS];
  logic [PORTS-1:0] tx_clk_out;
  logic [35:0] scan_out;

  assign core_rst_n = core_reset_n;
  assign tx_rst_n = tx_reset_n;
  assign rx_rst_n = rx_reset_n;

  initial begin
    core_cycle = 0;
    tx_edges = 0;
    rx_edges = '{default: 0};
    core_reset_n = 1'b1;
    tx_reset_n = 1'b1;
    rx_reset_n = '1;
    test_mode = 1'b0;
    core_period = 0.941;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    void'($value$plusargs("pattern_seed=%d", pattern_seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    tx_period = 1.28;
    // receive clocks at 100 ppm above the nominal 1.28 ns on even ports and 100 ppm below on odd ports
    for (int p = 0; p < PORTS; p++)
      rx_period[p] = p % 2 == 0 ? 1.28 / 1.0001 : 1.28 / 0.9999;
    if (test_name == "rate") begin
      tx_period = 0.8;
      for (int p = 0; p < PORTS; p++)
        rx_period[p] = 0.8;
    end
    clocks_ready = 1'b1;
  end

  // edges placed on an exact real-valued grid, so the mean period is exact at 1 ps resolution
  initial begin
    realtime edge_time;
    wait (clocks_ready);
    edge_time = 0.25;
    forever begin
      #(edge_time - $realtime);
      core_clk = ~core_clk;
      edge_time += core_period / 2.0;
    end
  end

  initial begin
    realtime edge_time;
    wait (clocks_ready);
    edge_time = 0.4;
    forever begin
      #(edge_time - $realtime);
      tx_clk = ~tx_clk;
      edge_time += tx_period / 2.0;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : receive_clock
    initial begin
      realtime edge_time;
      wait (clocks_ready);
      edge_time = 0.1 + 0.13 * p;
      forever begin
        #(edge_time - $realtime);
        rx_clk[p] = ~rx_clk[p];
        edge_time += rx_period[p] / 2.0;
      end
    end
  end

  always @(posedge core_clk)
    core_cycle++;

  always @(posedge tx_clk)
    tx_edges++;

  for (genvar p = 0; p < PORTS; p++) begin : receive_edges
    always @(posedge rx_clk[p])
      rx_edges[p]++;
  end

  // design under test
  switch_tile dut (
    .core_clk(core_clk),
    .tx_clk(tx_clk),
    .core_rst_n(core_rst_n),
    .tx_rst_n(tx_rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(36'h0),
    .scan_out(scan_out),
    .p0_rx_clk(rx_clk[0]), .p0_rx_rst_n(rx_rst_n[0]),
    .p0_rx_valid(rx_valid[0]), .p0_rx_ctrl(rx_ctrl[0]), .p0_rx_data(rx_data[0]),
    .p0_tx_valid(tx_valid[0]), .p0_tx_ctrl(tx_ctrl[0]), .p0_tx_data(tx_data[0]), .p0_tx_clk_out(tx_clk_out[0]),
    .p1_rx_clk(rx_clk[1]), .p1_rx_rst_n(rx_rst_n[1]),
    .p1_rx_valid(rx_valid[1]), .p1_rx_ctrl(rx_ctrl[1]), .p1_rx_data(rx_data[1]),
    .p1_tx_valid(tx_valid[1]), .p1_tx_ctrl(tx_ctrl[1]), .p1_tx_data(tx_data[1]), .p1_tx_clk_out(tx_clk_out[1]),
    .p2_rx_clk(rx_clk[2]), .p2_rx_rst_n(rx_rst_n[2]),
    .p2_rx_valid(rx_valid[2]), .p2_rx_ctrl(rx_ctrl[2]), .p2_rx_data(rx_data[2]),
    .p2_tx_valid(tx_valid[2]), .p2_tx_ctrl(tx_ctrl[2]), .p2_tx_data(tx_data[2]), .p2_tx_clk_out(tx_clk_out[2]),
    .p3_rx_clk(rx_clk[3]), .p3_rx_rst_n(rx_rst_n[3]),
    .p3_rx_valid(rx_valid[3]), .p3_rx_ctrl(rx_ctrl[3]), .p3_rx_data(rx_data[3]),
    .p3_tx_valid(tx_valid[3]), .p3_tx_ctrl(tx_ctrl[3]), .p3_tx_data(tx_data[3]), .p3_tx_clk_out(tx_clk_out[3]),
    .p4_rx_clk(rx_clk[4]), .p4_rx_rst_n(rx_rst_n[4]),
    .p4_rx_valid(rx_valid[4]), .p4_rx_ctrl(rx_ctrl[4]), .p4_rx_data(rx_data[4]),
    .p4_tx_valid(tx_valid[4]), .p4_tx_ctrl(tx_ctrl[4]), .p4_tx_data(tx_data[4]), .p4_tx_clk_out(tx_clk_out[4]),
    .p5_rx_clk(rx_clk[5]), .p5_rx_rst_n(rx_rst_n[5]),
    .p5_rx_valid(rx_valid[5]), .p5_rx_ctrl(rx_ctrl[5]), .p5_rx_data(rx_data[5]),
    .p5_tx_valid(tx_valid[5]), .p5_tx_ctrl(tx_ctrl[5]), .p5_tx_data(tx_data[5]), .p5_tx_clk_out(tx_clk_out[5]),
    .p6_rx_clk(rx_clk[6]), .p6_rx_rst_n(rx_rst_n[6]),
    .p6_rx_valid(rx_valid[6]), .p6_rx_ctrl(rx_ctrl[6]), .p6_rx_data(rx_data[6]),
    .p6_tx_valid(tx_valid[6]), .p6_tx_ctrl(tx_ctrl[6]), .p6_tx_data(tx_data[6]), .p6_tx_clk_out(tx_clk_out[6]),
    .p7_rx_clk(rx_clk[7]), .p7_rx_rst_n(rx_rst_n[7]),
    .p7_rx_valid(rx_valid[7]), .p7_rx_ctrl(rx_ctrl[7]), .p7_rx_data(rx_data[7]),
    .p7_tx_valid(tx_valid[7]), .p7_tx_ctrl(tx_ctrl[7]), .p7_tx_data(tx_data[7]), .p7_tx_clk_out(tx_clk_out[7])
  );

  // link neighbours
  for (genvar p = 0; p < PORTS; p++) begin : neighbour
    link_neighbour #(.PORT(p)) u_neighbour (
      .rx_clk(rx_clk[p]),
      .tx_clk(tx_clk_out[p]),
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .tx_rst_n(tx_rst_n),
      .rx_rst_n(rx_rst_n[p]),
      .rx_valid(rx_valid[p]),
      .rx_ctrl(rx_ctrl[p]),
      .rx_data(rx_data[p]),
      .tx_valid(tx_valid[p]),
      .tx_ctrl(tx_ctrl[p]),
      .tx_data(tx_data[p])
    );
  end

  // links idle while a core or transmit reset is held and through the quiet period after a core reset
  // the word launched on the first edge that sees the reset must already be idle, so the check is one edge behind the pin
  logic hold_at_edge = 1'b0;
  logic busy_in_reset = 1'b0;
  always @(posedge tx_clk) begin
    if (!hold_at_edge)
      busy_in_reset = 1'b0;
    if (hold_at_edge && tx_valid != '0 && !busy_in_reset) begin
      busy_in_reset = 1'b1;
      scoreboard::fail($sformatf("transmit links %b not idle in a reset or its quiet period", tx_valid));
    end
    hold_at_edge = !core_rst_n || !tx_rst_n || quiet_left[0] > 8;
  end

  // links held low in test mode
  // sampled 0.1 ns after both edges of tx_clk, where a forwarded clock that still followed tx_clk would be high
  always @(tx_clk) begin
    logic [PORTS-1:0] driven;
    #0.1;
    if (test_mode) begin
      held_samples++;
      for (int p = 0; p < PORTS; p++)
        driven[p] = tx_valid[p] || tx_ctrl[p] != 2'd0 || tx_data[p] != 64'h0 || tx_clk_out[p];
      if (driven != '0)
        scoreboard::fail($sformatf("test mode: links %b driven (tx_clk_out %b, tx_valid %b)", driven, tx_clk_out, tx_valid));
    end
  end

  // watchdog
  initial begin
    #20000;
    scoreboard::fail("watchdog expired");
    tile_test::finish_run();
  end

  initial begin
    wait (clocks_ready);
    tile_test::run();
  end

endmodule
