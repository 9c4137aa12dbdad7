`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TILE
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif
  localparam int EXTRA = 64;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // one scan clock at every clock pin, resets held off
`ifdef TILE
  switch_tile dut (
    .core_clk(scan_clk),
    .tx_clk(scan_clk),
    .p0_rx_clk(scan_clk),
    .p1_rx_clk(scan_clk),
    .p2_rx_clk(scan_clk),
    .p3_rx_clk(scan_clk),
    .p4_rx_clk(scan_clk),
    .p5_rx_clk(scan_clk),
    .p6_rx_clk(scan_clk),
    .p7_rx_clk(scan_clk),
    .core_rst_n(1'b1),
    .tx_rst_n(1'b1),
    .p0_rx_rst_n(1'b1),
    .p1_rx_rst_n(1'b1),
    .p2_rx_rst_n(1'b1),
    .p3_rx_rst_n(1'b1),
    .p4_rx_rst_n(1'b1),
    .p5_rx_rst_n(1'b1),
    .p6_rx_rst_n(1'b1),
    .p7_rx_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  port_partition dut (
    .core_clk(scan_clk),
    .tx_clk(scan_clk),
    .rx_clk(scan_clk),
    .core_rst_n(1'b1),
    .tx_rst_n(1'b1),
    .rx_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  string names [CHAINS];
  string clocks [CHAINS];
  int lengths [CHAINS];
  bit inverts [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit [CHAINS-1:0] pattern [];

  initial begin
    string table_file;
    int handle;
    int index;
    int cycles;
    int seed;
    int passed;
    int failed;
    bit [CHAINS-1:0] word;

    // chain table from the trace
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan-shift sim: FAIL no +chains= table");
      $finish;
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $display("scan-shift sim: FAIL cannot open %s", table_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      string clock;
      int length;
      int invert;
      if ($fscanf(handle, "%d %s %s %d %d", index, name, clock, length, invert) != 5 || index != chain) begin
        $display("scan-shift sim: FAIL chain table line %0d unreadable", chain);
        $finish;
      end
      names[chain] = name;
      clocks[chain] = clock;
      lengths[chain] = length;
      inverts[chain] = invert[0];
    end
    $fclose(handle);

    // pattern, long enough for the longest chain
    cycles = EXTRA;
    foreach (lengths[chain])
      if (lengths[chain] + EXTRA > cycles)
        cycles = lengths[chain] + EXTRA;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    pattern = new[cycles];
    foreach (pattern[cycle]) begin
      for (int chain = 0; chain < CHAINS; chain++)
        word[chain] = $urandom_range(1);
      pattern[cycle] = word;
    end

    // shift at 100 MHz, sampling each scan_out before the next edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (lengths[chain] > 0 && cycle >= lengths[chain]) begin
          word = pattern[cycle - lengths[chain]];
          if (scan_out[chain] !== (word[chain] ^ inverts[chain])) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
      end
      scan_in = pattern[cycle];
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // results
    passed = 0;
    failed = 0;
    $display("%-10s %-10s %-7s %s", "chain", "clock", "length", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        $display("%-10s %-10s %-7s FAIL not traced", names[chain], clocks[chain], "-");
        failed++;
      end else if (mismatches[chain] != 0) begin
        $display("%-10s %-10s %-7s FAIL %0d of %0d bits wrong, first at cycle %0d", names[chain], clocks[chain],
                 $sformatf("%0d", lengths[chain]), mismatches[chain], cycles - lengths[chain], first_mismatch[chain]);
        failed++;
      end else begin
        $display("%-10s %-10s %-7s pass %0d bits", names[chain], clocks[chain], $sformatf("%0d", lengths[chain]),
                 cycles - lengths[chain]);
        passed++;
      end
    end
    $display("scan-shift sim: %0d chains passed, %0d failed, %0d cycles", passed, failed, cycles);
    $finish;
  end

endmodule
