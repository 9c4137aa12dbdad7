package link_pkg;

  // link word codes
  localparam logic [1:0] CTRL_HEADER = 2'd0;
  localparam logic [1:0] CTRL_BODY = 2'd1;
  localparam logic [1:0] CTRL_CREDIT = 2'd2;
  localparam logic [1:0] CTRL_ERROR = 2'd3;

  // header types
  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_REQUEST = 2'd1;
  localparam logic [1:0] TYPE_RESPONSE = 2'd2;

  // credit word kinds
  localparam logic [1:0] KIND_CREDIT = 2'd0;
  localparam logic [1:0] KIND_NEED = 2'd1;
  localparam logic [1:0] KIND_REQUEST = 2'd2;
  localparam logic [1:0] KIND_ACK = 2'd3;

  // configuration operations and status
  localparam logic [7:0] OP_READ = 8'd1;
  localparam logic [7:0] OP_WRITE = 8'd2;
  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_ADDRESS = 8'd1;
  localparam logic [7:0] STATUS_OP = 8'd2;

  // register addresses
  localparam logic [11:0] ADDR_ROUTE_PREFIX = 12'h000;
  localparam logic [11:0] ADDR_ROUTE_MASK = 12'h001;
  localparam logic [11:0] ADDR_ROUTE_SHIFT = 12'h002;
  localparam logic [11:0] ADDR_DOWN_TABLE = 12'h003;
  localparam logic [11:0] ADDR_UP_TABLE = 12'h004;
  localparam logic [11:0] ADDR_LANE_MAP = 12'h010;
  localparam logic [11:0] ADDR_CREDIT_LIMIT = 12'h020;
  localparam logic [11:0] ADDR_HEADER_ERRORS = 12'h040;
  localparam logic [11:0] ADDR_CRC_ERRORS = 12'h048;
  localparam logic [11:0] ADDR_DISCARDS = 12'h050;

  localparam logic [7:0] LANE_MAP_RESET = 8'hE4;
  localparam logic [5:0] CREDIT_LIMIT_RESET = 6'd16;

  // x^8 + x^2 + x + 1 over header or credit word bits 63:8
  function automatic logic [7:0] crc8_from(input logic [7:0] start, input logic [55:0] data);
    logic [7:0] crc;
    logic feedback;
    crc = start;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8(input logic [55:0] data);
    return crc8_from(8'h00, data);
  endfunction

  // credit words start from all ones, so a header with a corrupted ctrl never passes as a credit word
  function automatic logic [7:0] crc8_credit(input logic [55:0] data);
    return crc8_from(8'hFF, data);
  endfunction

  // IEEE 802.3 polynomial, msb first, no reflection
  function automatic logic [31:0] crc32_step64(input logic [31:0] state, input logic [63:0] data);
    logic [31:0] crc;
    logic feedback;
    crc = state;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_step32(input logic [31:0] state, input logic [31:0] data);
    logic [31:0] crc;
    logic feedback;
    crc = state;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  localparam logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;

endpackage
