`timescale 1ns/1ps

// the kit's two-input AND at its function alone, for the project's own RTL
// simulations (the forwarded clock's gate in port_partition)
module AND2x2_ASAP7_75t_L (Y, A, B);
  output Y;
  input A;
  input B;

  assign Y = A & B;
endmodule
