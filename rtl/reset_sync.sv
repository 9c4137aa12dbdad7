module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // bypassed in test mode so that the pin controls every reset directly
  assign rst_n = test_mode ? rst_n_in : stages[1];

endmodule
