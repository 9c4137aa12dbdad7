`timescale 1ns/1ps

module link_neighbour #(
  parameter int PORT = 0
) (
  input  logic        rx_clk,
  input  logic        tx_clk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_rst_n,
  input  logic        rx_rst_n,
  output logic        rx_valid,
  output logic [1:0]  rx_ctrl,
  output logic [63:0] rx_data,
  input  logic        tx_valid,
  input  logic [1:0]  tx_ctrl,
  input  logic [63:0] tx_data
);
  import tile_model::*;
  import neighbour_pkg::*;

  // sender state, toward the tile
  queued_t current;
  int word_index;
  logic in_cell;
  int lane_pointer;
  int credit_lane;
  logic [1:0] request_seq;
  int tokens;
  int token_cycles;
  int word_tokens;
  int reset_cycles;
  logic [1:0] ack_seq;
  logic owe_ack;

  // receiver state, from the tile
  cell_t incoming;
  int incoming_words;
  logic receiving;
  logic skip_body;
  longint tx_cycle;
  longint free_due [LANES][$];
  logic link_up;
  int header_credit_lane;

  function automatic logic [23:0] freed_field();
    logic [23:0] field;
    for (int l = 0; l < LANES; l++)
      field[6 * l +: 6] = 6'(freed[PORT][l]);
    return field;
  endfunction

  function automatic logic [23:0] received_field();
    logic [23:0] field;
    for (int l = 0; l < LANES; l++)
      field[6 * l +: 6] = 6'(received[PORT][l]);
    return field;
  endfunction

  // words driven on the clock edge, or between edges by an armed cell
  logic edge_valid;
  logic [1:0] edge_ctrl;
  logic [63:0] edge_data;
  logic [63:0] fire_header;
  int fire_count;
  int fire_seen;

  assign rx_valid = fire_count != fire_seen ? 1'b1 : edge_valid;
  assign rx_ctrl = fire_count != fire_seen ? CTRL_HEADER : edge_ctrl;
  assign rx_data = fire_count != fire_seen ? fire_header : edge_data;

  function automatic void drive(logic valid, logic [1:0] ctrl, logic [63:0] data);
    edge_valid <= valid;
    edge_ctrl <= ctrl;
    edge_data <= data;
    if (valid && paced[PORT])
      word_tokens--;
  endfunction

  function automatic void enter_own_reset(int cycles);
    in_cell = 1'b0;
    reset_cycles = cycles;
    in_reset[PORT] = 1;
  endfunction

  // own reset ends: both directions resynchronize
  function automatic void leave_own_reset();
    in_reset[PORT] = 0;
    synced[PORT] = 1'b0;
    request_seq = request_seq + 2'd1;
    owe_ack = 1'b0;
    need[PORT] = 1'b1;
    receiving = 1'b0;
    skip_body = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      sent[PORT][l] = 0;
      seen_freed[PORT][l] = 0;
      received[PORT][l] = 0;
      freed[PORT][l] = 0;
      held[PORT][l] = 0;
      free_due[l].delete();
    end
  endfunction

  function automatic logic [63:0] sealed_header(queued_t item);
    logic [63:0] header;
    header = item.words[0];
    if (item.type_reserved)
      header[63:62] = 2'd3;
    header = with_credit(header, !need[PORT], 2'(credit_lane), 6'(freed[PORT][credit_lane]));
    if (item.header_broken)
      header[0] = ~header[0];
    return header;
  endfunction

  function automatic logic [63:0] start_cell(queued_t item);
    logic [1:0] lane;
    lane = item.words[0][61:60];
    item.words[0] = sealed_header(item);
    credit_lane = (credit_lane + 1) % LANES;
    item.words[7][63:32] = cell_crc(item.words);
    if (item.body_broken)
      item.words[7][40] = ~item.words[7][40];
    current = item;
    sent[PORT][lane] = (sent[PORT][lane] + 1) & 63;
    if (links::outstanding(PORT, lane) > send_limit[PORT][lane])
      scoreboard::fail($sformatf("neighbour %0d lane %0d exceeded its limit", PORT, lane));
    scoreboard::cell_sent(PORT, item.words, item.header_broken || item.type_reserved, item.body_broken, item.cut_at, $realtime);
    in_cell = 1'b1;
    word_index = 1;
    return item.words[0];
  endfunction

  function automatic logic can_send(int lane);
    return synced[PORT] && !owe_ack && send_limit[PORT][lane] - links::outstanding(PORT, lane) >= 1;
  endfunction

  function automatic logic can_start(int lane);
    return pending[PORT][lane].size() > 0 && can_send(lane);
  endfunction

  function automatic void send_credit_word();
    logic [23:0] field;
    logic [63:0] word;
    if (owe_ack) begin
      drive(1'b1, CTRL_CREDIT, credit_word(KIND_ACK, ack_seq, freed_field(), received_field()));
      owe_ack = 1'b0;
      return;
    end
    if (!synced[PORT]) begin
      drive(1'b1, CTRL_CREDIT, credit_word(KIND_REQUEST, request_seq, freed_field(), 24'h0));
      return;
    end
    if (need[PORT]) begin
      drive(1'b1, CTRL_CREDIT, credit_word(KIND_NEED, 2'd0, freed_field(), 24'h0));
      return;
    end
    field = freed_field();
    if (corrupt_credit[PORT]) begin
      for (int l = 0; l < LANES; l++)
        field[6 * l +: 6] = field[6 * l +: 6] + 6'd8;
      word = credit_word(KIND_CREDIT, 2'd0, field, 24'h0);
      word[3] = ~word[3];
      drive(1'b1, CTRL_CREDIT, word);
      return;
    end
    drive(1'b1, CTRL_CREDIT, credit_word(KIND_CREDIT, 2'd0, field, 24'h0));
  endfunction

  // sender
  initial begin
    edge_valid = 1'b0;
    edge_ctrl = 2'd0;
    edge_data = 64'h0;
    fire_count = 0;
    fire_seen = 0;
    in_cell = 1'b0;
    lane_pointer = 0;
    credit_lane = 0;
    request_seq = 2'd0;
    tokens = 1;
    token_cycles = 0;
    word_tokens = 0;
    reset_cycles = 0;
    owe_ack = 1'b0;
    leave_own_reset();
  end

  always @(posedge rx_clk) begin
    fire_seen <= fire_count;
    if (reset_cycles > 0) begin
      drive(1'b0, 2'd0, 64'h0);
      reset_cycles--;
      if (reset_cycles == 0)
        leave_own_reset();
    end else if (in_cell) begin
      if (word_index == current.cut_at) begin
        in_cell = 1'b0;
        case (current.cut)
          CUT_RESET: begin
            drive(1'b0, 2'd0, 64'h0);
            enter_own_reset(12);
          end
          CUT_IDLE: drive(1'b0, 2'd0, 64'h0);
          default: drive(1'b1, CTRL_ERROR, 64'h0);
        endcase
      end else begin
        drive(1'b1, CTRL_BODY, current.words[word_index]);
        word_index++;
        if (word_index == 8)
          in_cell = 1'b0;
      end
    end else if (link_error_between[PORT] > 0) begin
      drive(1'b1, CTRL_ERROR, 64'h0);
      link_error_between[PORT]--;
    end else begin
      int chosen;
      chosen = -1;
      if (!owe_ack && synced[PORT] && !paused[PORT] && (!paced[PORT] || (tokens > 0 && word_tokens >= 8)))
        for (int i = 0; i < LANES; i++)
          if (chosen < 0 && can_start((lane_pointer + i) % LANES))
            chosen = (lane_pointer + i) % LANES;
      if (chosen >= 0) begin
        lane_pointer = (chosen + 1) % LANES;
        if (paced[PORT])
          tokens--;
        drive(1'b1, CTRL_HEADER, start_cell(pending[PORT][chosen].pop_front()));
      end else if (paced[PORT] && word_tokens < 9)
        drive(1'b0, 2'd0, 64'h0);
      else
        send_credit_word();
    end
  end

  // a cell whose header is on the first edge after a reset of the tile ends
  always @(posedge core_rst_n or posedge tx_rst_n or posedge rx_rst_n) begin
    if ((fire_on[PORT] == 1 && core_rst_n && $realtime > 0) || (fire_on[PORT] == 2 && tx_rst_n) || (fire_on[PORT] == 3 && rx_rst_n)) begin
      fire_on[PORT] = 0;
      if (in_cell || !can_send(fire_cell[PORT].words[0][61:60])) begin
        scoreboard::fail($sformatf("port %0d: the armed cell could not start when the reset ended (in a cell %0d, synced %0d)", PORT, in_cell,
                                   synced[PORT]));
        links::queue_item(PORT, fire_cell[PORT]);
      end else begin
        fire_header = start_cell(fire_cell[PORT]);
        fire_count++;
      end
    end
  end

  // pacing at one cell per slot period and one valid word per core cycle
  always @(posedge core_clk) begin
    if (word_tokens < 16)
      word_tokens++;
    token_cycles++;
    if (token_cycles == 8) begin
      token_cycles = 0;
      tokens = 1;
    end
  end

  // receiver
  initial begin
    receiving = 1'b0;
    tx_cycle = 0;
    link_up = 1'b0;
    header_credit_lane = -1;
  end

  function automatic void take_freed(int lane, int count);
    int advance;
    advance = (count - seen_freed[PORT][lane]) & 63;
    if (advance <= links::outstanding(PORT, lane))
      seen_freed[PORT][lane] = count;
    else if (((seen_freed[PORT][lane] - count) & 63) > 16 && !reset_window[PORT])
      scoreboard::fail($sformatf("port %0d lane %0d freed count %0d is ahead of the %0d cells sent (seen %0d)", PORT, lane, count,
                     sent[PORT][lane], seen_freed[PORT][lane]));
  endfunction

  function automatic void cell_finished();
    logic [31:0] expected_crc;
    logic stomped;
    logic [1:0] lane;
    lane = incoming[0][61:60];
    receiving = 1'b0;
    free_due[lane].push_back(tx_cycle + free_delay[PORT]);
    expected_crc = cell_crc(incoming);
    stomped = incoming[7][63:32] == ~expected_crc;
    if (incoming[7][63:32] != expected_crc && !stomped)
      scoreboard::fail($sformatf("port %0d cell crc %h, expected %h or its inverse", PORT, incoming[7][63:32], expected_crc));
    cells_seen[PORT]++;
    if (incoming[0][63:62] == TYPE_RESPONSE && incoming[2] == 64'h0) begin
      if (stomped)
        scoreboard::fail($sformatf("port %0d configuration response with a stomped crc", PORT));
      responses[PORT].push_back(incoming);
    end else
      scoreboard::cell_delivered(PORT, incoming, stomped, $realtime);
  endfunction

  function automatic void cell_cut(string reason);
    logic [1:0] lane;
    lane = incoming[0][61:60];
    receiving = 1'b0;
    skip_body = 1'b1;
    free_due[lane].push_back(tx_cycle + free_delay[PORT]);
    if (!reset_window[PORT])
      scoreboard::fail($sformatf("port %0d gap inside a cell after word %0d (%s)", PORT, incoming_words - 1, reason));
  endfunction

  function automatic void header_word(logic [63:0] word);
    logic [1:0] lane;
    lane = word[61:60];
    if (!word_crc_good(word) || word[63:62] == 2'd3) begin
      scoreboard::fail($sformatf("port %0d header with a bad crc-8 or type: %h", PORT, word));
      skip_body = 1'b1;
      return;
    end
    received[PORT][lane] = (received[PORT][lane] + 1) & 63;
    held[PORT][lane]++;
    if (held[PORT][lane] > check_limit[PORT][lane])
      scoreboard::fail($sformatf("port %0d lane %0d holds %0d cells, above the limit %0d", PORT, lane, held[PORT][lane], check_limit[PORT][lane]));
    if (!word[59])
      header_credit_lane = -1;
    else begin
      if (header_credit_lane >= 0 && word[58:57] != 2'((header_credit_lane + 1) % LANES) && !reset_window[PORT])
        scoreboard::fail($sformatf("port %0d header credit lane %0d after %0d", PORT, word[58:57], header_credit_lane));
      header_credit_lane = word[58:57];
      if (synced[PORT])
        take_freed(word[58:57], word[56:51]);
    end
    incoming[0] = word;
    incoming_words = 1;
    receiving = 1'b1;
    skip_body = 1'b0;
  endfunction

  function automatic void credit(logic [63:0] word);
    if (!credit_crc_good(word)) begin
      scoreboard::fail($sformatf("port %0d credit word with a bad crc-8: %h", PORT, word));
      return;
    end
    credit_words_seen[PORT]++;
    if (word[59:36] != last_credit[PORT])
      credit_changes[PORT]++;
    last_credit[PORT] = word[59:36];
    case (word[63:62])
      KIND_CREDIT:
        if (synced[PORT])
          for (int l = 0; l < LANES; l++)
            take_freed(l, word[36 + 6 * l +: 6]);
      KIND_NEED: begin
        needs_seen[PORT]++;
        if (synced[PORT]) begin
          synced[PORT] = 1'b0;
          request_seq = request_seq + 2'd1;
        end
      end
      KIND_REQUEST: begin
        need[PORT] = 1'b0;
        ack_seq = word[61:60];
        owe_ack = 1'b1;
      end
      KIND_ACK:
        if (!synced[PORT] && word[61:60] == request_seq) begin
          for (int l = 0; l < LANES; l++) begin
            int ack_received;
            int ack_freed;
            ack_received = word[12 + 6 * l +: 6];
            ack_freed = word[36 + 6 * l +: 6];
            if (((ack_received - ack_freed) & 63) > 16)
              scoreboard::fail($sformatf("port %0d ack lane %0d holds %0d cells", PORT, l, (ack_received - ack_freed) & 63));
            sent[PORT][l] = ack_received;
            seen_freed[PORT][l] = ack_freed;
          end
          synced[PORT] = 1'b1;
        end
    endcase
  endfunction

  // link trace for debugging (+trace=WORDS +trace_port=N +trace_from=NS)
  int trace_words;
  int trace_port;
  real trace_from;

  initial begin
    if (!$value$plusargs("trace=%d", trace_words))
      trace_words = 0;
    if (!$value$plusargs("trace_port=%d", trace_port))
      trace_port = 0;
    if (!$value$plusargs("trace_from=%f", trace_from))
      trace_from = 0.0;
  end

  always @(posedge tx_clk)
    if (trace_words > 0 && PORT == trace_port && $realtime >= trace_from) begin
      trace_words--;
      $display("%0t TRACE tx%0d %b %0d %h rx %b %0d %h", $realtime, PORT, tx_valid, tx_ctrl, tx_data, rx_valid, rx_ctrl, rx_data);
    end

  always @(posedge tx_clk) begin
    tx_cycle++;
    if (reset_window[PORT])
      header_credit_lane = -1;
    if (!frozen[PORT])
      for (int l = 0; l < LANES; l++)
        while (free_due[l].size() > 0 && free_due[l][0] <= tx_cycle) begin
          void'(free_due[l].pop_front());
          freed[PORT][l] = (freed[PORT][l] + 1) & 63;
          held[PORT][l]--;
        end
    if (!monitor[PORT] || in_reset[PORT] != 0) begin
      receiving = 1'b0;
      link_up = 1'b0;
    end else if (!tx_valid) begin
      if (receiving)
        cell_cut("idle word");
      if (reset_window[PORT])
        link_up = 1'b0;
      if (link_up && idle_forbidden && !reset_window[PORT]) begin
        idle_words[PORT]++;
        if (idle_words[PORT] <= 3)
          scoreboard::fail($sformatf("port %0d idle word on a link that is up", PORT));
      end
    end else begin
      link_up = 1'b1;
      if (tx_ctrl != CTRL_CREDIT)
        non_credit_words[PORT]++;
      case (tx_ctrl)
        CTRL_HEADER: begin
          if (receiving)
            cell_cut("header");
          header_word(tx_data);
        end
        CTRL_BODY:
          if (receiving) begin
            incoming[incoming_words] = tx_data;
            incoming_words++;
            if (incoming_words == 8)
              cell_finished();
          end else if (!skip_body)
            scoreboard::fail($sformatf("port %0d body word outside a cell", PORT));
        CTRL_CREDIT: begin
          if (receiving)
            cell_cut("credit word");
          credit(tx_data);
        end
        default: begin
          if (receiving)
            cell_cut("link error");
          scoreboard::fail($sformatf("port %0d the tile sent a link error word", PORT));
        end
      endcase
    end
  end

endmodule
