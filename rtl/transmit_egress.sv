module transmit_egress
  import link_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fifo_rst_n,
  input  logic test_mode,
  input  logic word_valid,
  input  logic [2:0] word_index,
  input  logic [1:0] word_lane,
  input  logic word_response,
  input  logic [63:0] word_data,
  input  logic [23:0] own_freed,
  input  logic own_need,
  output logic write_valid,
  output logic [65:0] write_data,
  output logic header_valid,
  output logic [1:0] header_lane,
  output logic response_valid
);

  // input register
  logic input_valid;
  logic [2:0] input_index;
  logic [1:0] input_lane;
  logic input_response;
  logic [63:0] input_data;
  logic input_clk;

  always_ff @(posedge clk) begin
    if (!fifo_rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= word_valid;
  end

  clock_gate u_input_gate (
    .clk(clk),
    .enable(word_valid | !rst_n),
    .test_mode(test_mode),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_index <= word_index;
    input_lane <= word_lane;
    input_response <= word_response;
    input_data <= word_data;
  end

  // header credit field and hcrc
  logic [1:0] credit_lane;
  logic [55:0] header_fields;
  logic [63:0] built_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_lane <= 2'd0;
    else if (input_valid && input_index == 3'd0)
      credit_lane <= credit_lane + 2'd1;
  end

  assign header_fields = {input_data[63:60], !own_need, credit_lane, own_freed[6*credit_lane +: 6], input_data[50:8]};
  assign built_data = input_index == 3'd0 ? {header_fields, crc8(header_fields)} : input_data;

  logic built_valid;
  logic [2:0] built_index;
  logic [1:0] built_lane;
  logic built_response;
  logic [63:0] built_word;
  logic built_clk;

  always_ff @(posedge clk) begin
    if (!fifo_rst_n)
      built_valid <= 1'b0;
    else
      built_valid <= input_valid;
  end

  clock_gate u_built_gate (
    .clk(clk),
    .enable(input_valid | !rst_n),
    .test_mode(test_mode),
    .gated_clk(built_clk)
  );

  always_ff @(posedge built_clk) begin
    built_index <= input_index;
    built_lane <= input_lane;
    built_response <= input_response;
    built_word <= built_data;
  end

  // cell crc-32
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic [31:0] crc_final;
  logic [63:0] sent_word;

  assign crc_next = crc32_step64(built_index == 3'd0 ? CRC32_INIT : crc_state, built_word);
  assign crc_final = ~crc32_step32(crc_state, built_word[31:0]) ^ {32{built_word[32]}};
  assign sent_word = built_index == 3'd7 ? {crc_final, built_word[31:0]} : built_word;

  // transmit fifo write register
  logic write_clk;
  logic write_response;

  always_ff @(posedge clk) begin
    if (!fifo_rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= built_valid;
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(built_valid | !rst_n),
    .test_mode(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    crc_state <= crc_next;
    write_data <= {built_index == 3'd0 ? CTRL_HEADER : CTRL_BODY, sent_word};
    header_lane <= built_lane;
    write_response <= built_response;
  end

  assign header_valid = write_valid && write_data[65:64] == CTRL_HEADER;
  assign response_valid = header_valid && write_response;

endmodule
