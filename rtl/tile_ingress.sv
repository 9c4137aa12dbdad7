module tile_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        word_valid,
  output logic [63:0] word_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= in_valid;
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(in_valid),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    word_data <= in_data;
  end

endmodule
