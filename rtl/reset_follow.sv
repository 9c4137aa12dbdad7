module reset_follow (
  input  logic clk,
  input  logic rst_n_in,
  input  logic peer_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  // Asserted at the pin like reset_sync, and released two edges after the
  // other side's reset_sync for the same pin has released, through a
  // two-stage synchronizer of that release.
  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stages <= 2'b00;
    else
      stages <= {stages[0], peer_rst_n};
  end

  // bypassed in test mode so that the pin controls every reset directly
  assign rst_n = test_mode ? rst_n_in : stages[1];

endmodule
