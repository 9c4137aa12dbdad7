`timescale 1ns/1ps

module boundary_probe #(
  parameter int PORT = 0
) (
  input logic        core_clk,
  input logic        in_valid,
  input logic        in_first,
  input logic [63:0] in_data,
  input logic [2:0]  in_port,
  input logic        eg_valid,
  input logic        eg_first,
  input logic [63:0] eg_data
);
  import tile_model::*;
  import probe_pkg::*;

  int in_word;
  int eg_word;
  longint in_start;
  longint eg_start;
  int in_target;

  initial begin
    in_word = 8;
    eg_word = 8;
  end

  // cell leaving partition PORT into the top
  always @(posedge core_clk) begin
    if (in_valid && in_first) begin
      in_word = 0;
      in_start = core_cycle;
      in_target = in_port;
    end
    if (in_valid && in_word == 2 && in_data[63:48] == TRACK_MARK) begin
      leave_cycle[int'(in_data[31:0])] = in_start;
      leave_port[int'(in_data[31:0])] = PORT;
    end
    if (in_valid && in_word < 8)
      in_word++;
  end

  // cell arriving in partition PORT from the top
  always @(posedge core_clk) begin
    if (eg_valid && eg_first) begin
      eg_word = 0;
      eg_start = core_cycle;
    end
    if (eg_valid && eg_word == 2 && eg_data[63:48] == TRACK_MARK)
      probe::arrived(int'(eg_data[31:0]), PORT, eg_start);
    if (eg_valid && eg_word < 8)
      eg_word++;
  end

endmodule

module latency_probe_tb;
  import tile_model::*;
  import probe_pkg::*;

  tile_tb bench ();

  boundary_probe #(.PORT(0)) probe0 (.core_clk(bench.core_clk), .in_valid(bench.dut.u_port0.in_valid), .in_first(bench.dut.u_port0.in_first),
    .in_data(bench.dut.u_port0.in_data), .in_port(bench.dut.u_port0.in_port), .eg_valid(bench.dut.u_port0.eg_valid),
    .eg_first(bench.dut.u_port0.eg_first), .eg_data(bench.dut.u_port0.eg_data));
  boundary_probe #(.PORT(1)) probe1 (.core_clk(bench.core_clk), .in_valid(bench.dut.u_port1.in_valid), .in_first(bench.dut.u_port1.in_first),
    .in_data(bench.dut.u_port1.in_data), .in_port(bench.dut.u_port1.in_port), .eg_valid(bench.dut.u_port1.eg_valid),
    .eg_first(bench.dut.u_port1.eg_first), .eg_data(bench.dut.u_port1.eg_data));
  boundary_probe #(.PORT(2)) probe2 (.core_clk(bench.core_clk), .in_valid(bench.dut.u_port2.in_valid), .in_first(bench.dut.u_port2.in_first),
    .in_data(bench.dut.u_port2.in_data), .in_port(bench.dut.u_port2.in_port), .eg_valid(bench.dut.u_port2.eg_valid),
    .eg_first(bench.dut.u_port2.eg_first), .eg_data(bench.dut.u_port2.eg_data));
  boundary_probe #(.PORT(3)) probe3 (.core_clk(bench.core_clk), .in_valid(bench.dut.u_port3.in_valid), .in_first(bench.dut.u_port3.in_first),
    .in_data(bench.dut.u_port3.in_data), .in_port(bench.dut.u_port3.in_port), .eg_valid(bench.dut.u_port3.eg_valid),
    .eg_first(bench.dut.u_port3.eg_first), .eg_data(bench.dut.u_port3.eg_data));
  boundary_probe #(.PORT(4)) probe4 (.core_clk(bench.core_clk), .in_valid(bench.dut.u_port4.in_valid), .in_first(bench.dut.u_port4.in_first),
    .in_data(bench.dut.u_port4.in_data), .in_port(bench.dut.u_port4.in_port), .eg_valid(bench.dut.u_port4.eg_valid),
    .eg_first(bench.dut.u_port4.eg_first), .eg_data(bench.dut.u_port4.eg_data));
  boundary_probe #(.PORT(5)) probe5 (.core_clk(bench.core_clk), .in_valid(bench.dut.u_port5.in_valid), .in_first(bench.dut.u_port5.in_first),
    .in_data(bench.dut.u_port5.in_data), .in_port(bench.dut.u_port5.in_port), .eg_valid(bench.dut.u_port5.eg_valid),
    .eg_first(bench.dut.u_port5.eg_first), .eg_data(bench.dut.u_port5.eg_data));
  boundary_probe #(.PORT(6)) probe6 (.core_clk(bench.core_clk), .in_valid(bench.dut.u_port6.in_valid), .in_first(bench.dut.u_port6.in_first),
    .in_data(bench.dut.u_port6.in_data), .in_port(bench.dut.u_port6.in_port), .eg_valid(bench.dut.u_port6.eg_valid),
    .eg_first(bench.dut.u_port6.eg_first), .eg_data(bench.dut.u_port6.eg_data));
  boundary_probe #(.PORT(7)) probe7 (.core_clk(bench.core_clk), .in_valid(bench.dut.u_port7.in_valid), .in_first(bench.dut.u_port7.in_first),
    .in_data(bench.dut.u_port7.in_data), .in_port(bench.dut.u_port7.in_port), .eg_valid(bench.dut.u_port7.eg_valid),
    .eg_first(bench.dut.u_port7.eg_first), .eg_data(bench.dut.u_port7.eg_data));

  final begin
    int combinations;
    combinations = 0;
    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < PORTS; q++)
        for (int phase = 0; phase < 8; phase++)
          if (seen[p][q][phase])
            combinations++;
    $display("latency probe: %0d cells, %0d of 512 input, output and slot phase combinations, worst %0d core cycles (budget %0d)",
             measured, combinations, worst, BUDGET);
    if (violations == 0 && combinations == 512 && measured > 0)
      $display("LATENCY PROBE PASS");
    else
      $display("LATENCY PROBE FAIL");
  end

endmodule
