module async_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 16
) (
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_data,
  output logic [$clog2(DEPTH):0]   write_count,
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  input  logic                     read_pop,
  output logic [WIDTH-1:0]         read_data,
  output logic [$clog2(DEPTH):0]   read_count,
  input  logic                     test_mode
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int MODULUS = 2 * DEPTH;

  // pointers run over 0 .. 2*DEPTH-1 and are sent as the Gray code of
  // pointer + OFFSET. The codes of a window centred on half the code space
  // are mirror images, so the wrap from the last code to the first changes
  // only the top bit at any even depth.
  localparam int OFFSET = (1 << ADDRESS_BITS) - DEPTH;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t pointer);
    pointer_t code;
    code = pointer + pointer_t'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t code;
    code[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--)
      code[i] = code[i+1] ^ gray[i];
    return code - pointer_t'(OFFSET);
  endfunction

  function automatic pointer_t distance(input pointer_t ahead, input pointer_t behind);
    pointer_t difference;
    difference = ahead - behind;
    if (ahead < behind)
      difference = difference + pointer_t'(MODULUS);
    return difference;
  endfunction

  function automatic pointer_t advance(input pointer_t pointer);
    if (pointer == pointer_t'(MODULUS - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  function automatic logic [ADDRESS_BITS-1:0] next_address(input logic [ADDRESS_BITS-1:0] address);
    if (address == ADDRESS_BITS'(DEPTH - 1))
      return '0;
    return address + 1'b1;
  endfunction

  pointer_t write_pointer;
  pointer_t write_gray;
  logic [ADDRESS_BITS-1:0] write_address;
  pointer_t read_gray_synced;
  logic write_accept;
  pointer_t read_pointer;
  pointer_t read_gray;
  logic [ADDRESS_BITS-1:0] read_address;
  pointer_t write_gray_synced;
  pointer_t read_available;
  logic read_accept;

  // write side

  assign write_accept = write_valid & write_rst_n;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= to_gray('0);
      write_address <= '0;
    end else if (write_accept) begin
      write_pointer <= advance(write_pointer);
      write_gray <= to_gray(advance(write_pointer));
      write_address <= next_address(write_address);
    end
  end

  sync_2ff #(.WIDTH(POINTER_BITS)) u_read_gray_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign write_count = write_rst_n ? distance(write_pointer, from_gray(read_gray_synced)) : '0;

  // storage
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk(write_clk),
      .enable(write_accept && write_address == ADDRESS_BITS'(entry)),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // read side

  sync_2ff #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign read_available = distance(from_gray(write_gray_synced), read_pointer);
  assign read_count = read_rst_n ? read_available : '0;
  assign read_accept = read_pop && read_rst_n && read_available != '0;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= to_gray('0);
      read_address <= '0;
    end else if (read_accept) begin
      read_pointer <= advance(read_pointer);
      read_gray <= to_gray(advance(read_pointer));
      read_address <= next_address(read_address);
    end
  end

  assign read_data = storage[read_address];

endmodule
