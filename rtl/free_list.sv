module free_list (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic alloc,
  output logic [8:0] alloc_cell,
  output logic alloc_ready,
  input logic free_valid,
  input logic [8:0] free_cell
);

  logic [9:0] fresh_count;
  logic fresh_ready;

  logic [1:0] spare_count;
  logic [8:0] spare [2];
  logic spare_ready;
  logic spare_gated_clk;

  logic [3:0] head_count;
  logic [2:0] head_read;
  logic [2:0] head_write;
  logic [8:0] head_entry [8];
  logic head_ready;

  logic take;
  logic take_fresh;
  logic take_spare;
  logic take_head;
  logic pack;
  logic pack_direct;
  logic pack_memory;

  logic pack_valid;
  logic [26:0] pack_word;
  logic pack_gated_clk;

  logic [8:0] write_word;
  logic [8:0] read_word;
  logic memory_ready;
  logic fetch;
  logic fetch_valid;
  logic fetch_bank;
  logic [31:0] read_data [2];
  logic [31:0] fetch_data;
  logic head_gated_clk;

  // allocation source
  assign fresh_ready = !fresh_count[9];
  assign spare_ready = spare_count != 2'd0;
  assign head_ready = head_count != 4'd0;
  assign alloc_ready = fresh_ready | spare_ready | head_ready;

  always_comb begin
    if (fresh_ready) begin
      alloc_cell = fresh_count[8:0];
    end else if (spare_ready) begin
      alloc_cell = spare[spare_count[1]];
    end else begin
      alloc_cell = head_entry[head_read];
    end
  end

  assign take = alloc & alloc_ready;
  assign take_fresh = take & fresh_ready;
  assign take_spare = take & !fresh_ready & spare_ready;
  assign take_head = take & !fresh_ready & !spare_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_count <= 10'd0;
    end else if (take_fresh) begin
      fresh_count <= fresh_count + 10'd1;
    end
  end

  // tail cache
  // it also serves allocations, newest first, so that a steady stream of frees and
  // allocations never touches the macros
  assign pack = free_valid & !take_spare & (spare_count == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= 2'd0;
    end else if (take_spare & !free_valid) begin
      spare_count <= spare_count - 2'd1;
    end else if (pack) begin
      spare_count <= 2'd0;
    end else if (free_valid & !take_spare) begin
      spare_count <= spare_count + 2'd1;
    end
  end

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(free_valid),
    .test_mode(test_mode),
    .gated_clk(spare_gated_clk)
  );

  always_ff @(posedge spare_gated_clk) begin
    if (take_spare & free_valid) begin
      spare[spare_count[1]] <= free_cell;
    end else if (free_valid & !pack) begin
      spare[spare_count[0]] <= free_cell;
    end
  end

  // packed word, three cells
  // A pack goes straight into the head cache when the pointer memory is empty,
  // no fetch lands in the same cycle and the cache has room, so that its
  // three cells can be allocated from the next cycle on. Otherwise it goes
  // through the memory, and the head cache holds at least three cells in the
  // next cycle: six or more when it had no room, three or more when a fetch
  // lands, and with older words in the memory the fetches keep it so. One
  // cell is allocated a cycle at most, and a packed word reaches the head
  // cache at the end of the third cycle after its pack, so every free cell
  // can be allocated in every cycle (the assertion below).
  assign pack_direct = pack & (write_word == read_word) & !pack_valid & !fetch_valid & (head_count <= 4'd5);
  assign pack_memory = pack & !pack_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= pack_memory;
    end
  end

  clock_gate u_pack_gate (
    .clk(clk),
    .enable(pack_memory | !rst_n),
    .test_mode(test_mode),
    .gated_clk(pack_gated_clk)
  );

  always_ff @(posedge pack_gated_clk) begin
    if (pack_memory) begin
      pack_word <= {free_cell, spare[1], spare[0]};
    end
  end

  // pointer memory, even words in u_ram0 and odd words in u_ram1
  // a fetch never meets a write to its own macro, because two fetches in a row need an empty
  // memory two cycles earlier and packs are three cycles apart
  assign memory_ready = write_word != read_word;
  assign fetch = memory_ready & (head_count + (fetch_valid ? 4'd3 : 4'd0) <= 4'd5);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fetch & pack_valid & (write_word[0] == read_word[0])));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= 9'd0;
      read_word <= 9'd0;
      fetch_valid <= 1'b0;
    end else begin
      if (pack_valid) begin
        write_word <= write_word + 9'd1;
      end
      if (fetch) begin
        read_word <= read_word + 9'd1;
      end
      fetch_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_bank <= read_word[0];
    end
  end

  sram_1p_256x32 u_ram0 (
    .clk(clk),
    .chip_enable((pack_valid & !write_word[0]) | (fetch & !read_word[0])),
    .write_enable(pack_valid & !write_word[0]),
    .address(pack_valid & !write_word[0] ? write_word[8:1] : read_word[8:1]),
    .write_data({5'd0, pack_word}),
    .read_data(read_data[0])
  );

  sram_1p_256x32 u_ram1 (
    .clk(clk),
    .chip_enable((pack_valid & write_word[0]) | (fetch & read_word[0])),
    .write_enable(pack_valid & write_word[0]),
    .address(pack_valid & write_word[0] ? write_word[8:1] : read_word[8:1]),
    .write_data({5'd0, pack_word}),
    .read_data(read_data[1])
  );

  // head cache
  assign fetch_data = read_data[fetch_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= 4'd0;
      head_read <= 3'd0;
      head_write <= 3'd0;
    end else begin
      head_count <= head_count + (fetch_valid | pack_direct ? 4'd3 : 4'd0) - (take_head ? 4'd1 : 4'd0);
      if (take_head) begin
        head_read <= head_read + 3'd1;
      end
      if (fetch_valid | pack_direct) begin
        head_write <= head_write + 3'd3;
      end
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(fetch_valid | pack_direct | !rst_n),
    .test_mode(test_mode),
    .gated_clk(head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    if (fetch_valid) begin
      head_entry[head_write] <= fetch_data[8:0];
      head_entry[head_write + 3'd1] <= fetch_data[17:9];
      head_entry[head_write + 3'd2] <= fetch_data[26:18];
    end else if (pack_direct) begin
      head_entry[head_write] <= spare[0];
      head_entry[head_write + 3'd1] <= spare[1];
      head_entry[head_write + 3'd2] <= free_cell;
    end
  end

  // Every free cell can be allocated in every cycle: the cells never handed
  // out, the tail cache, the head cache, a packed word on its way to the
  // memory, the words in the memory and a fetch on its way to the head cache.
  logic [8:0] memory_words;
  logic [10:0] free_total;

  assign memory_words = write_word - read_word;
  assign free_total = (11'd512 - 11'(fresh_count)) + 11'(spare_count) + 11'(head_count)
                    + (pack_valid ? 11'd3 : 11'd0) + 11'd3 * 11'(memory_words)
                    + (fetch_valid ? 11'd3 : 11'd0);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (alloc_ready || free_total == 11'd0);
    end
  end

endmodule
