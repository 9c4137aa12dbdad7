module port_receive
  import link_pkg::*;
#(
  parameter int RX_FIFO_DEPTH = 14
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_valid,
  input  logic [1:0]  rx_ctrl,
  input  logic [63:0] rx_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        test_mode,
  input  logic [2:0]  port_id,
  input  logic        slot,
  output logic        in_valid,
  output logic        in_first,
  output logic [63:0] in_data,
  output logic [2:0]  in_port,
  output logic [1:0]  in_lane,
  output logic [1:0]  in_src_lane,
  input  logic        cr_valid,
  input  logic [1:0]  cr_lane,
  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic [11:0] cfg_req_addr,
  output logic [31:0] cfg_req_data,
  input  logic        cfg_rsp_valid,
  input  logic [7:0]  cfg_rsp_status,
  input  logic [31:0] cfg_rsp_data,
  input  logic        cfg_wr_valid,
  input  logic [11:0] cfg_wr_addr,
  input  logic [31:0] cfg_wr_data,
  output logic        cfg_header_error,
  output logic        cfg_crc_error,
  output logic        cfg_discard,
  output logic [23:0] own_received,
  output logic [23:0] own_freed,
  output logic        own_need,
  output logic        ack_owed,
  output logic [1:0]  ack_seq,
  input  logic        ack_sent,
  output logic        peer_header_valid,
  output logic [1:0]  peer_header_lane,
  output logic [5:0]  peer_header_count,
  output logic        peer_word_valid,
  output logic [1:0]  peer_word_kind,
  output logic [1:0]  peer_word_seq,
  output logic [23:0] peer_word_freed,
  output logic [23:0] peer_word_received,
  output logic        response_valid,
  output logic [63:0] response_header,
  output logic [63:0] response_word1,
  input  logic        response_taken
);

  localparam int COUNT_BITS = $clog2(RX_FIFO_DEPTH) + 1;

  // crc-32 terms
  // Each result bit is written as the xor reduction of the input bits that
  // reach it, which maps to a balanced tree rather than the 64-step chain of
  // the package functions.
  function automatic logic [31:0] state_mask(input logic [4:0] result_bit, input int word_bits);
    logic [31:0] mask;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = word_bits == 64 ? crc32_step64(32'd1 << i, 64'd0) : crc32_step32(32'd1 << i, 32'd0);
      mask[i] = column[result_bit];
    end
    return mask;
  endfunction

  function automatic logic [63:0] data_mask(input logic [4:0] result_bit, input int word_bits);
    logic [63:0] mask;
    logic [31:0] column;
    mask = '0;
    for (int i = 0; i < word_bits; i++) begin
      column = word_bits == 64 ? crc32_step64(32'd0, 64'd1 << i) : crc32_step32(32'd0, 32'd1 << i);
      mask[i] = column[result_bit];
    end
    return mask;
  endfunction

  // The two input stages have no reset, so that the word on the first edge
  // after rx_rst_n rises is still held when the synchronized reset releases
  // the fifo two edges later.
  logic        input_valid;
  logic [1:0]  input_ctrl;
  logic [63:0] input_data;
  logic        link_valid;
  logic [1:0]  link_ctrl;
  logic [63:0] link_data;
  logic        link_clk;
  logic        link_header_ok;

  always_ff @(posedge rx_clk) begin
    input_valid <= rx_valid;
    input_ctrl <= rx_ctrl;
    input_data <= rx_data;
    link_valid <= input_valid;
    link_ctrl <= input_ctrl;
  end

  // Idle words leave the data stage as it was, so the link error written
  // for an idle word inside a cell carries stale data, which is never read.
  clock_gate u_link_gate (
    .clk(rx_clk),
    .enable(input_valid),
    .test_mode(test_mode),
    .gated_clk(link_clk)
  );

  // A header opens a cell only if its CRC-8 holds and its type is not the
  // reserved one; the check is taken in the input stage beside the data.
  always_ff @(posedge link_clk) begin
    link_data <= input_data;
    link_header_ok <= crc8(input_data[63:8]) == input_data[7:0] && input_data[63:62] != 2'd3;
  end

  // an idle word inside a cell is written as a link error so that the core
  // side sees the truncation. a run of stray body words or link errors
  // outside a cell is written as one link error, which asks for a
  // resynchronization because a cell may have lost its header.
  logic       link_open;
  logic [2:0] link_index;
  logic       link_marked;
  logic       link_misplaced;
  logic       link_write;
  logic [1:0] link_write_ctrl;
  logic [1:0] link_write_type;

  // A header or credit word inside a cell can only come from a corrupted
  // ctrl, so it is written as a header of the reserved type. The core side
  // then ends the cell and counts a header error without reading the word.
  // A header that fails its check opens no cell and is written with the
  // reserved type too, so that the core side opens none either; the body
  // words after it are words outside a cell.
  assign link_misplaced = link_valid && link_open && (link_ctrl == CTRL_HEADER || link_ctrl == CTRL_CREDIT);

  always_comb begin
    link_write = 1'b0;
    link_write_ctrl = link_ctrl;
    link_write_type = link_data[63:62];
    if (!link_valid) begin
      link_write = link_open;
      link_write_ctrl = CTRL_ERROR;
    end else if (link_ctrl == CTRL_BODY || link_ctrl == CTRL_ERROR) begin
      link_write = link_open || !link_marked;
      if (!link_open)
        link_write_ctrl = CTRL_ERROR;
    end else begin
      link_write = 1'b1;
    end

    if (link_misplaced || (link_valid && link_ctrl == CTRL_HEADER && !link_header_ok)) begin
      link_write_ctrl = CTRL_HEADER;
      link_write_type = 2'd3;
    end
  end

  // body words after a misplaced word are dropped up to the next header
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n)
      link_marked <= 1'b0;
    else if (link_misplaced)
      link_marked <= 1'b1;
    else if (link_valid && (link_ctrl == CTRL_HEADER || link_ctrl == CTRL_CREDIT))
      link_marked <= 1'b0;
    else if (link_valid && !link_open)
      link_marked <= 1'b1;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      link_open <= 1'b0;
      link_index <= '0;
    end else if (link_misplaced) begin
      link_open <= 1'b0;
    end else if (link_valid && link_ctrl == CTRL_HEADER && link_header_ok) begin
      link_open <= 1'b1;
      link_index <= '0;
    end else if (link_valid && link_ctrl == CTRL_BODY && link_open) begin
      link_open <= link_index != 3'd6;
      link_index <= link_index + 3'd1;
    end else begin
      link_open <= 1'b0;
    end
  end

  // receive fifo
  logic [65:0]           fifo_data;
  logic [COUNT_BITS-1:0] fifo_count;
  logic [COUNT_BITS-1:0] unused_write_count;
  logic                  fifo_pop;

  async_fifo #(
    .WIDTH(66),
    .DEPTH(RX_FIFO_DEPTH)
  ) u_fifo (
    .write_clk(rx_clk),
    .write_rst_n(rx_rst_n),
    .write_valid(link_write),
    .write_data({link_write_ctrl, link_write_type, link_data[61:0]}),
    .write_count(unused_write_count),
    .read_clk(clk),
    .read_rst_n(fifo_rst_n),
    .read_pop(fifo_pop),
    .read_data(fifo_data),
    .read_count(fifo_count),
    .test_mode(test_mode)
  );

  assign fifo_pop = fifo_count != '0;

  // configuration copies
  logic [15:0] route_prefix;
  logic [15:0] route_mask;
  logic [3:0]  route_shift;
  logic [31:0] down_table;
  logic [31:0] up_table;
  logic [7:0]  lane_map;

  receive_tables u_tables (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_id(port_id),
    .cfg_wr_valid(cfg_wr_valid),
    .cfg_wr_addr(cfg_wr_addr),
    .cfg_wr_data(cfg_wr_data),
    .route_prefix(route_prefix),
    .route_mask(route_mask),
    .route_shift(route_shift),
    .down_table(down_table),
    .up_table(up_table),
    .lane_map(lane_map)
  );

  // stage 1: popped word
  logic        word1_valid;
  logic        word1_injected;
  logic [1:0]  word1_ctrl;
  logic [63:0] word1_data;

  // While the fifo is held in reset a link error is injected, so that a cell
  // in progress is truncated like any other. The injected errors are not
  // stray words and leave need alone until the reset ends, so that the
  // sender stays synced for its first cell after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word1_valid <= 1'b0;
      word1_injected <= 1'b1;
      word1_ctrl <= CTRL_ERROR;
    end else if (!fifo_rst_n) begin
      word1_valid <= 1'b1;
      word1_injected <= 1'b1;
      word1_ctrl <= CTRL_ERROR;
    end else begin
      word1_valid <= fifo_pop;
      word1_injected <= 1'b0;
      word1_ctrl <= fifo_data[65:64];
    end
  end

  logic word1_clk;

  clock_gate u_word1_gate (
    .clk(clk),
    .enable(fifo_pop),
    .test_mode(test_mode),
    .gated_clk(word1_clk)
  );

  always_ff @(posedge word1_clk) begin
    word1_data <= fifo_data[63:0];
  end

  // cell tracking and crc steps
  logic       cell_open;
  logic [2:0] cell_index;
  logic       word1_header;
  logic       word1_opens;
  logic       word1_body;
  logic       word1_truncate;
  logic       word1_stray;
  logic [2:0] word1_index;

  logic [31:0] word1_crc_data;
  logic [31:0] word1_crc_low;
  logic [31:0] crc_running;
  logic [31:0] crc_carried;
  logic [31:0] crc_final;

  for (genvar result = 0; result < 32; result++) begin : g_crc_term
    localparam logic [31:0] CARRY_MASK = state_mask(5'(result), 64);
    localparam logic [31:0] FINAL_MASK = state_mask(5'(result), 32);
    localparam logic [63:0] DATA_MASK = data_mask(5'(result), 64);
    localparam logic [63:0] LOW_MASK = data_mask(5'(result), 32);

    assign word1_crc_data[result] = ^(word1_data & DATA_MASK);
    assign word1_crc_low[result] = ^(word1_data & LOW_MASK);
    assign crc_carried[result] = ^(crc_running & CARRY_MASK);
    assign crc_final[result] = ^(crc_running & FINAL_MASK);
  end

  assign word1_header = word1_valid && word1_ctrl == CTRL_HEADER;
  // the link side writes every header that fails its check with the
  // reserved type, and such a header opens no cell
  assign word1_opens = word1_header && word1_data[63:62] != 2'd3;
  assign word1_body = word1_valid && word1_ctrl == CTRL_BODY && cell_open;
  assign word1_truncate = word1_valid && word1_ctrl != CTRL_BODY && cell_open;
  assign word1_stray = word1_valid && word1_ctrl == CTRL_ERROR && !cell_open && !word1_injected;
  assign word1_index = word1_header ? 3'd0 : cell_index + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_open <= 1'b0;
      cell_index <= '0;
    end else if (word1_opens) begin
      cell_open <= 1'b1;
      cell_index <= '0;
    end else if (word1_body) begin
      cell_open <= word1_index != 3'd7;
      cell_index <= word1_index;
    end else if (word1_valid) begin
      cell_open <= 1'b0;
    end
  end

  // pipeline clock
  // Stages 2 to 4 and the registers loaded from them share one gate near the
  // root of the core tree. Its enable is taken straight from a register
  // loaded a cycle ahead, because the gate's clock arrives early.
  logic word2_valid;
  logic word3_valid;
  logic pipeline_enable;
  logic pipeline_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pipeline_enable <= 1'b0;
    else
      pipeline_enable <= fifo_pop || !fifo_rst_n || word1_valid || word2_valid || word3_valid;
  end

  clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .test_mode(test_mode),
    .gated_clk(pipeline_clk)
  );

  // stage 2
  logic [1:0]  word2_ctrl;
  logic [63:0] word2_data;
  logic        word2_header;
  logic        word2_body;
  logic        word2_truncate;
  logic        word2_stray;
  logic [2:0]  word2_index;
  logic        word2_check_ok;
  logic [31:0] word2_crc_data;
  logic [31:0] word2_crc_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word2_valid <= 1'b0;
      word2_header <= 1'b0;
      word2_body <= 1'b0;
      word2_truncate <= 1'b0;
      word2_stray <= 1'b0;
    end else begin
      word2_valid <= word1_valid;
      word2_header <= word1_header;
      word2_body <= word1_body;
      word2_truncate <= word1_truncate;
      word2_stray <= word1_stray;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    word2_ctrl <= word1_ctrl;
    word2_data <= word1_data;
    word2_index <= word1_index;
    if (word1_ctrl == CTRL_CREDIT)
      word2_check_ok <= crc8_credit(word1_data[63:8]) == word1_data[7:0];
    else
      word2_check_ok <= crc8(word1_data[63:8]) == word1_data[7:0];
    word2_crc_data <= word1_crc_data;
    word2_crc_low <= word1_crc_low;
  end

  // The crc is linear in state and data, so the data terms are taken a stage
  // early and only the 32-bit state term stays in the running loop.
  localparam logic [31:0] CRC32_HEADER_START = crc32_step64(CRC32_INIT, 64'd0);

  always_ff @(posedge pipeline_clk) begin
    if (word2_header)
      crc_running <= CRC32_HEADER_START ^ word2_crc_data;
    else if (word2_body)
      crc_running <= crc_carried ^ word2_crc_data;
  end

  // header fields and route lookup, first half
  logic [1:0]  word2_type;
  logic [15:0] word2_dest;
  logic [15:0] word2_flow;
  logic [2:0]  word2_down_index;

  assign word2_type = word2_data[63:62];
  assign word2_dest = word2_data[50:35];
  assign word2_flow = word2_data[34:19];
  assign word2_down_index = 3'(word2_dest >> route_shift);

  // stage 3
  logic [1:0]  word3_ctrl;
  logic [63:0] word3_data;
  logic        word3_header;
  logic        word3_body;
  logic        word3_truncate;
  logic        word3_stray;
  logic [2:0]  word3_index;
  logic        word3_check_ok;
  logic        word3_crc_bad;
  logic        word3_down;
  logic [2:0]  word3_down_index;
  logic [2:0]  word3_hash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word3_valid <= 1'b0;
      word3_header <= 1'b0;
      word3_body <= 1'b0;
      word3_truncate <= 1'b0;
      word3_stray <= 1'b0;
    end else begin
      word3_valid <= word2_valid;
      word3_header <= word2_header;
      word3_body <= word2_body;
      word3_truncate <= word2_truncate;
      word3_stray <= word2_stray;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    word3_ctrl <= word2_ctrl;
    word3_data <= word2_data;
    word3_index <= word2_index;
    word3_check_ok <= word2_check_ok && !(word2_ctrl == CTRL_HEADER && word2_type == 2'd3);
    word3_crc_bad <= ~(crc_final ^ word2_crc_low) != word2_data[63:32];
    word3_down <= ((word2_dest ^ route_prefix) & route_mask) == 16'd0;
    word3_down_index <= word2_down_index;
    word3_hash <= word2_flow[2:0] ^ word2_flow[5:3] ^ word2_flow[8:6] ^ word2_flow[11:9] ^ word2_flow[14:12] ^ {2'd0, word2_flow[15]};
  end

  // header decision
  logic [1:0]  word3_type;
  logic [1:0]  word3_lane;
  logic [2:0]  word3_hops;
  logic [2:0]  word3_ret_hops;
  logic [14:0] word3_route;
  logic [11:0] word3_ret_route;
  logic [3:0]  word3_entry;
  logic [1:0]  word3_out_lane;
  logic        request_busy;
  logic        word3_forward;
  logic        word3_local;
  logic [2:0]  word3_port;
  logic [63:0] word3_rewritten;

  assign word3_type = word3_data[63:62];
  assign word3_lane = word3_data[61:60];
  assign word3_hops = word3_data[50:48];
  assign word3_ret_hops = word3_data[47:45];
  assign word3_route = word3_data[44:30];
  assign word3_ret_route = word3_data[26:15];
  assign word3_entry = word3_down ? down_table[4 * word3_down_index +: 4] : up_table[4 * word3_hash +: 4];
  assign word3_out_lane = lane_map[2 * word3_lane +: 2];

  always_comb begin
    word3_forward = 1'b0;
    word3_local = 1'b0;
    word3_port = word3_route[2:0];
    word3_rewritten = word3_data;
    word3_rewritten[61:60] = word3_out_lane;
    case (word3_type)
      TYPE_DATA: begin
        word3_forward = word3_entry[3];
        word3_port = word3_entry[2:0];
      end
      TYPE_REQUEST: begin
        if (word3_hops == 3'd0)
          word3_local = !request_busy;
        else
          word3_forward = word3_hops <= 3'd5 && word3_ret_hops < 3'd5;
        word3_rewritten[50:48] = word3_hops - 3'd1;
        word3_rewritten[47:45] = word3_ret_hops + 3'd1;
        word3_rewritten[44:30] = {3'd0, word3_route[14:3]};
        word3_rewritten[29:15] = {word3_ret_route, port_id};
      end
      default: begin
        word3_forward = word3_hops != 3'd0 && word3_hops <= 3'd5;
        word3_rewritten[50:48] = word3_hops - 3'd1;
        word3_rewritten[44:30] = {3'd0, word3_route[14:3]};
      end
    endcase
  end

  // stage 4: into the cell buffer
  logic        word4_valid;
  logic [63:0] word4_data;
  logic        word4_header;
  logic        word4_body;
  logic        word4_truncate;
  logic [2:0]  word4_index;
  logic        word4_crc_bad;
  logic        word4_good;
  logic        word4_forward;
  logic        word4_local;
  logic [2:0]  word4_port;
  logic [1:0]  word4_lane;
  logic [1:0]  word4_src_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word4_valid <= 1'b0;
      word4_header <= 1'b0;
      word4_body <= 1'b0;
      word4_truncate <= 1'b0;
      word4_good <= 1'b0;
      word4_forward <= 1'b0;
      word4_local <= 1'b0;
    end else begin
      word4_valid <= word3_valid;
      word4_header <= word3_header;
      word4_body <= word3_body;
      word4_truncate <= word3_truncate;
      word4_good <= word3_check_ok;
      word4_forward <= word3_header && word3_check_ok && word3_forward;
      word4_local <= word3_header && word3_check_ok && word3_local;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    word4_data <= word3_header && word3_forward ? word3_rewritten : word3_data;
    word4_index <= word3_index;
    word4_crc_bad <= word3_crc_bad;
    word4_port <= word3_port;
    word4_lane <= word3_out_lane;
    word4_src_lane <= word3_lane;
  end

  logic       header_no_room;
  logic       truncate_discard;
  logic [1:0] truncate_discard_lane;

  receive_cell_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .slot(slot),
    .word_valid(word4_valid),
    .word_data(word4_data),
    .word_index(word4_index),
    .word_header(word4_header),
    .word_keep(word4_forward),
    .word_body(word4_body),
    .word_truncate(word4_truncate),
    .word_crc_bad(word4_crc_bad),
    .word_port(word4_port),
    .word_lane(word4_lane),
    .word_src_lane(word4_src_lane),
    .header_no_room(header_no_room),
    .truncate_discard(truncate_discard),
    .truncate_discard_lane(truncate_discard_lane),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_port(in_port),
    .in_lane(in_lane),
    .in_src_lane(in_src_lane)
  );

  // header outcome
  logic header_good;
  logic header_error;
  logic header_free;
  logic header_discard;

  assign header_good = word4_header && word4_good;
  assign header_error = word4_header && !word4_good;
  assign header_free = header_good && (!word4_forward || header_no_room);
  assign header_discard = header_good && !word4_local && (!word4_forward || header_no_room);

  // configuration request at this tile
  logic        request_open;
  logic [1:0]  request_lane;
  logic [2:0]  request_ret_hops;
  logic [14:0] request_ret_route;
  logic [6:0]  request_tag;
  logic [7:0]  request_op;
  logic        request_truncated;
  logic        request_done;
  logic [7:0]  response_status;
  logic [31:0] response_data;

  assign request_busy = request_open || cfg_req_valid || response_valid || word4_local;
  assign request_truncated = request_open && word4_truncate;
  assign request_done = request_open && word4_body && word4_index == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_open <= 1'b0;
      cfg_req_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (word4_local)
        request_open <= 1'b1;
      else if (request_truncated || request_done)
        request_open <= 1'b0;

      if (request_done && !word4_crc_bad && (request_op == OP_READ || request_op == OP_WRITE))
        cfg_req_valid <= 1'b1;
      else if (cfg_rsp_valid)
        cfg_req_valid <= 1'b0;

      if (request_done && !word4_crc_bad && request_op != OP_READ && request_op != OP_WRITE)
        response_valid <= 1'b1;
      else if (cfg_req_valid && cfg_rsp_valid)
        response_valid <= 1'b1;
      else if (response_taken)
        response_valid <= 1'b0;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (word4_local) begin
      request_lane <= word4_src_lane;
      request_ret_hops <= word4_data[47:45];
      request_ret_route <= word4_data[29:15];
      request_tag <= word4_data[14:8];
    end

    if (request_open && word4_body && word4_index == 3'd1) begin
      request_op <= word4_data[63:56];
      cfg_req_write <= word4_data[63:56] == OP_WRITE;
      cfg_req_addr <= word4_data[55:44];
      cfg_req_data <= word4_data[31:0];
    end
  end

  // response fields
  logic response_clk;

  clock_gate u_response_gate (
    .clk(clk),
    .enable(request_open | cfg_req_valid),
    .test_mode(test_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (request_done) begin
      response_status <= STATUS_OP;
      response_data <= '0;
    end else if (cfg_req_valid && cfg_rsp_valid) begin
      response_status <= cfg_rsp_status;
      response_data <= cfg_rsp_data;
    end
  end

  assign response_header = {TYPE_RESPONSE, request_lane, 9'd0, request_ret_hops, 3'd0, request_ret_route, 15'd0, request_tag, 8'd0};
  assign response_word1 = {response_status, cfg_req_addr, 12'd0, response_data};

  // credit words and header credit fields
  logic word3_credit_good;

  assign word3_credit_good = word3_valid && word3_ctrl == CTRL_CREDIT && word3_check_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_header_valid <= 1'b0;
      peer_word_valid <= 1'b0;
    end else begin
      peer_header_valid <= word3_header && word3_check_ok && word3_data[59];
      peer_word_valid <= word3_credit_good;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    peer_header_lane <= word3_data[58:57];
    peer_header_count <= word3_data[56:51];
    peer_word_kind <= word3_data[63:62];
    peer_word_seq <= word3_data[61:60];
    peer_word_freed <= word3_data[59:36];
    peer_word_received <= word3_data[35:12];
  end

  // receiver credit state
  logic request_word;

  assign request_word = word3_credit_good && word3_data[63:62] == KIND_REQUEST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_need <= 1'b1;
      ack_owed <= 1'b0;
      ack_seq <= '0;
    end else begin
      if ((fifo_rst_n && word1_injected) || header_error || word3_stray)
        own_need <= 1'b1;
      else if (request_word)
        own_need <= 1'b0;

      if (request_word) begin
        ack_owed <= 1'b1;
        ack_seq <= word3_data[61:60];
      end else if (ack_sent) begin
        ack_owed <= 1'b0;
      end
    end
  end

  // Free events are registered before they reach the counts, to keep the
  // slot and release logic off the count adders.
  logic       free_return;
  logic [1:0] free_return_lane;
  logic       free_header;
  logic [1:0] free_header_lane;
  logic       free_truncate;
  logic [1:0] free_truncate_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_return <= 1'b0;
      free_header <= 1'b0;
      free_truncate <= 1'b0;
    end else begin
      free_return <= cr_valid;
      free_header <= header_free;
      free_truncate <= truncate_discard;
    end
  end

  always_ff @(posedge clk) begin
    free_return_lane <= cr_lane;
    free_truncate_lane <= truncate_discard_lane;
  end

  always_ff @(posedge pipeline_clk) begin
    free_header_lane <= word4_src_lane;
  end

  // credit counts
  logic count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(header_good | free_return | free_header | free_truncate | !rst_n),
    .test_mode(test_mode),
    .gated_clk(count_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [5:0] freed_step;

    assign freed_step = 6'(free_return && free_return_lane == 2'(lane))
                      + 6'(free_header && free_header_lane == 2'(lane))
                      + 6'(free_truncate && free_truncate_lane == 2'(lane));

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        own_received[6 * lane +: 6] <= '0;
        own_freed[6 * lane +: 6] <= '0;
      end else begin
        if (header_good && word4_src_lane == 2'(lane))
          own_received[6 * lane +: 6] <= own_received[6 * lane +: 6] + 6'd1;
        own_freed[6 * lane +: 6] <= own_freed[6 * lane +: 6] + freed_step;
      end
    end
  end

  // counter events
  logic       cell_good;
  logic       discard_header;
  logic       discard_request;
  logic [1:0] discard_events;
  logic [1:0] discard_backlog;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_header <= 1'b0;
      discard_request <= 1'b0;
    end else begin
      discard_header <= header_discard;
      discard_request <= request_truncated;
    end
  end

  // a truncation and the header that causes it can both discard in one cycle,
  // so the second event is held back and sent in a later cycle.
  assign discard_events = 2'(discard_header) + 2'(free_truncate) + 2'(discard_request);

  always_ff @(posedge clk) begin
    if (!rst_n)
      cell_good <= 1'b0;
    else if (word3_header)
      cell_good <= word3_check_ok;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_header_error <= 1'b0;
      cfg_crc_error <= 1'b0;
      cfg_discard <= 1'b0;
      discard_backlog <= '0;
    end else begin
      cfg_header_error <= header_error;
      cfg_crc_error <= word3_body && word3_index == 3'd7 && cell_good && word3_crc_bad;
      cfg_discard <= discard_events != 2'd0 || discard_backlog != 2'd0;
      if (discard_events != 2'd0 || discard_backlog != 2'd0)
        discard_backlog <= discard_backlog + discard_events - 2'd1;
    end
  end

endmodule
