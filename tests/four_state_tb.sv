`timescale 1ns/100fs

module four_state_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real LINK_PERIOD = 1.28;
  localparam int RESET_LINK_CYCLES = 16;
  localparam int RUN_CORE_CYCLES = 400;

  // clocks and resets
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic p0_rx_clk = 1'b0;
  logic p1_rx_clk = 1'b0;
  logic p2_rx_clk = 1'b0;
  logic p3_rx_clk = 1'b0;
  logic p4_rx_clk = 1'b0;
  logic p5_rx_clk = 1'b0;
  logic p6_rx_clk = 1'b0;
  logic p7_rx_clk = 1'b0;
  logic core_rst_n;
  logic tx_rst_n;
  logic p0_rx_rst_n;
  logic p1_rx_rst_n;
  logic p2_rx_rst_n;
  logic p3_rx_rst_n;
  logic p4_rx_rst_n;
  logic p5_rx_rst_n;
  logic p6_rx_rst_n;
  logic p7_rx_rst_n;

  // idle links
  logic p0_rx_valid = 1'b0;
  logic p1_rx_valid = 1'b0;
  logic p2_rx_valid = 1'b0;
  logic p3_rx_valid = 1'b0;
  logic p4_rx_valid = 1'b0;
  logic p5_rx_valid = 1'b0;
  logic p6_rx_valid = 1'b0;
  logic p7_rx_valid = 1'b0;
  logic [1:0] p0_rx_ctrl = '0;
  logic [1:0] p1_rx_ctrl = '0;
  logic [1:0] p2_rx_ctrl = '0;
  logic [1:0] p3_rx_ctrl = '0;
  logic [1:0] p4_rx_ctrl = '0;
  logic [1:0] p5_rx_ctrl = '0;
  logic [1:0] p6_rx_ctrl = '0;
  logic [1:0] p7_rx_ctrl = '0;
  logic [63:0] p0_rx_data = '0;
  logic [63:0] p1_rx_data = '0;
  logic [63:0] p2_rx_data = '0;
  logic [63:0] p3_rx_data = '0;
  logic [63:0] p4_rx_data = '0;
  logic [63:0] p5_rx_data = '0;
  logic [63:0] p6_rx_data = '0;
  logic [63:0] p7_rx_data = '0;
  logic p0_tx_valid;
  logic p1_tx_valid;
  logic p2_tx_valid;
  logic p3_tx_valid;
  logic p4_tx_valid;
  logic p5_tx_valid;
  logic p6_tx_valid;
  logic p7_tx_valid;
  logic [1:0] p0_tx_ctrl;
  logic [1:0] p1_tx_ctrl;
  logic [1:0] p2_tx_ctrl;
  logic [1:0] p3_tx_ctrl;
  logic [1:0] p4_tx_ctrl;
  logic [1:0] p5_tx_ctrl;
  logic [1:0] p6_tx_ctrl;
  logic [1:0] p7_tx_ctrl;
  logic [63:0] p0_tx_data;
  logic [63:0] p1_tx_data;
  logic [63:0] p2_tx_data;
  logic [63:0] p3_tx_data;
  logic [63:0] p4_tx_data;
  logic [63:0] p5_tx_data;
  logic [63:0] p6_tx_data;
  logic [63:0] p7_tx_data;
  logic p0_tx_clk_out;
  logic p1_tx_clk_out;
  logic p2_tx_clk_out;
  logic p3_tx_clk_out;
  logic p4_tx_clk_out;
  logic p5_tx_clk_out;
  logic p6_tx_clk_out;
  logic p7_tx_clk_out;

  // test pins
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // ports connect by name, and a port added to the tile breaks the build
  switch_tile dut (.*);

  // clocks
  bit tx_stopped = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  always #(LINK_PERIOD / 2.0)
    if (!tx_stopped)
      tx_clk = ~tx_clk;

  // receive clocks at the link period with staggered phases
  initial begin
    fork
      forever #(LINK_PERIOD / 2.0) p0_rx_clk = ~p0_rx_clk;
      #0.05 forever #(LINK_PERIOD / 2.0) p1_rx_clk = ~p1_rx_clk;
      #0.13 forever #(LINK_PERIOD / 2.0) p2_rx_clk = ~p2_rx_clk;
      #0.21 forever #(LINK_PERIOD / 2.0) p3_rx_clk = ~p3_rx_clk;
      #0.29 forever #(LINK_PERIOD / 2.0) p4_rx_clk = ~p4_rx_clk;
      #0.37 forever #(LINK_PERIOD / 2.0) p5_rx_clk = ~p5_rx_clk;
      #0.45 forever #(LINK_PERIOD / 2.0) p6_rx_clk = ~p6_rx_clk;
      #0.53 forever #(LINK_PERIOD / 2.0) p7_rx_clk = ~p7_rx_clk;
    join
  end

  // reset sequence
  localparam int RESETS = 10;
  string reset_name [RESETS] = '{"core_rst_n", "tx_rst_n", "p0_rx_rst_n", "p1_rx_rst_n", "p2_rx_rst_n",
                                 "p3_rx_rst_n", "p4_rx_rst_n", "p5_rx_rst_n", "p6_rx_rst_n", "p7_rx_rst_n"};
  logic [RESETS-1:0] skipped = '0;
  string skip_list;
  logic checking = 1'b0;

  // +skip_reset takes a comma-separated list of reset pins
  task automatic parse_skip_list();
    string word;
    int start = 0;
    for (int i = 0; i <= skip_list.len(); i++) begin
      if (i == skip_list.len() || skip_list.substr(i, i) == ",") begin
        bit found = 1'b0;
        word = skip_list.substr(start, i - 1);
        for (int r = 0; r < RESETS; r++)
          if (word == reset_name[r]) begin
            skipped[r] = 1'b1;
            found = 1'b1;
          end
        if (!found)
          $fatal(1, "four_state: unknown reset '%s' in +skip_reset", word);
        $display("four_state: %s is never asserted", word);
        start = i + 1;
      end
    end
  endtask

  initial begin
    if ($value$plusargs("skip_reset=%s", skip_list))
      parse_skip_list();
    if ($test$plusargs("stop_tx_clk")) begin
      tx_stopped = 1'b1;
      $display("four_state: tx_clk is stopped");
    end

    // a skipped reset is held high from time zero
    core_rst_n = skipped[0];
    tx_rst_n = skipped[1];
    p0_rx_rst_n = skipped[2];
    p1_rx_rst_n = skipped[3];
    p2_rx_rst_n = skipped[4];
    p3_rx_rst_n = skipped[5];
    p4_rx_rst_n = skipped[6];
    p5_rx_rst_n = skipped[7];
    p6_rx_rst_n = skipped[8];
    p7_rx_rst_n = skipped[9];

    #(RESET_LINK_CYCLES * LINK_PERIOD + 0.3);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    p0_rx_rst_n = 1'b1;
    p1_rx_rst_n = 1'b1;
    p2_rx_rst_n = 1'b1;
    p3_rx_rst_n = 1'b1;
    p4_rx_rst_n = 1'b1;
    p5_rx_rst_n = 1'b1;
    p6_rx_rst_n = 1'b1;
    p7_rx_rst_n = 1'b1;
    $display("four_state: resets released at %0.3f ns", $realtime);
    checking = 1'b1;

    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    #0.2;
    checking = 1'b0;
    report();
    $display("four_state: done at %0.3f ns after %0d core cycles", $realtime, RUN_CORE_CYCLES);
    $finish;
  end

  // unknown bits at the outputs
  localparam int OUTPUTS = 33;
  string output_name [OUTPUTS];
  int output_width [OUTPUTS];
  int unknown_samples [OUTPUTS];
  int unknown_bits [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int samples = 0;
  int slot;

  function automatic int count_unknown(logic [63:0] value, int width);
    int total = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i]))
        total++;
    return total;
  endfunction

  function automatic void note(string name, int width, logic [63:0] value);
    int bits = count_unknown(value, width);
    output_name[slot] = name;
    output_width[slot] = width;
    unknown_bits[slot] = bits;
    if (bits != 0) begin
      if (unknown_samples[slot] == 0)
        first_unknown[slot] = $realtime;
      unknown_samples[slot]++;
    end
    slot++;
  endfunction

  `define NOTE(signal) note(`"signal`", $bits(signal), 64'(signal));

  task automatic sample();
    slot = 0;
    samples++;
    `NOTE(p0_tx_valid)
    `NOTE(p0_tx_ctrl)
    `NOTE(p0_tx_data)
    `NOTE(p0_tx_clk_out)
    `NOTE(p1_tx_valid)
    `NOTE(p1_tx_ctrl)
    `NOTE(p1_tx_data)
    `NOTE(p1_tx_clk_out)
    `NOTE(p2_tx_valid)
    `NOTE(p2_tx_ctrl)
    `NOTE(p2_tx_data)
    `NOTE(p2_tx_clk_out)
    `NOTE(p3_tx_valid)
    `NOTE(p3_tx_ctrl)
    `NOTE(p3_tx_data)
    `NOTE(p3_tx_clk_out)
    `NOTE(p4_tx_valid)
    `NOTE(p4_tx_ctrl)
    `NOTE(p4_tx_data)
    `NOTE(p4_tx_clk_out)
    `NOTE(p5_tx_valid)
    `NOTE(p5_tx_ctrl)
    `NOTE(p5_tx_data)
    `NOTE(p5_tx_clk_out)
    `NOTE(p6_tx_valid)
    `NOTE(p6_tx_ctrl)
    `NOTE(p6_tx_data)
    `NOTE(p6_tx_clk_out)
    `NOTE(p7_tx_valid)
    `NOTE(p7_tx_ctrl)
    `NOTE(p7_tx_data)
    `NOTE(p7_tx_clk_out)
    `NOTE(scan_out)
    if (slot != OUTPUTS)
      $fatal(1, "four_state: %0d outputs sampled against %0d", slot, OUTPUTS);
  endtask

  // sampled on falling edges, clear of every launch edge
  always @(negedge core_clk)
    if (checking)
      sample();

  always @(negedge tx_clk)
    if (checking)
      sample();

  task automatic report();
    if (samples == 0)
      $fatal(1, "four_state: no samples taken");
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] == 0)
        $display("four_state: port %s width %0d samples %0d unknown_samples 0 final_unknown_bits %0d",
                 output_name[i], output_width[i], samples, unknown_bits[i]);
      else
        $display("four_state: port %s width %0d samples %0d unknown_samples %0d final_unknown_bits %0d first_unknown_ns %0.3f",
                 output_name[i], output_width[i], samples, unknown_samples[i], unknown_bits[i], first_unknown[i]);
    end
  endtask

endmodule
