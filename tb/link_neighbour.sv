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
  import tile_tests::*;

  // sender state, toward the tile
  queued_t current;
  int word_index;
  logic in_cell;
  int lane_pointer;
  int credit_lane;
  logic [1:0] request_seq;
  int pace_cycles;
  int word_tokens;
  int reset_cycles;
  logic [1:0] ack_seq;
  logic owe_ack;
  queued_t header_item;
  logic header_pending;
  logic stray_pending;
  logic receive_was_released;
  int since_credit;
  logic [23:0] sent_freed;
  int since_need;
  logic need_sent;
  logic need_was;
  logic ack_last;
  logic cut_word_pending;
  logic injected_error;
  logic receive_pulsed;

  // receiver state, from the tile
  cell_t incoming;
  realtime incoming_time;
  int incoming_words;
  logic receiving;
  logic skip_body;
  longint tx_cycle;
  longint free_due [LANES][$];
  int header_credit_lane;
  int settle;
  logic cell_since_credit;
  longint request_landed_cycle;
  longint need_landed_cycle;
  logic tile_changed;
  // an ACK that landed before a transmit reset may or may not have been taken, and only later words would show which
  logic tile_seq_either;
  logic core_held;
  logic transmit_held;
  logic transmit_pulsed;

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
    if (valid && (paced[PORT] || fast_links))
      word_tokens--;
  endfunction

  function automatic void drive_idle();
    drive(flip_idle[PORT], CTRL_IDLE, 64'h0);
    if (flip_idle[PORT])
      flipped_words[PORT]++;
  endfunction

  function automatic void drive_credit(logic [63:0] word, logic [23:0] field);
    drive(1'b1, CTRL_CREDIT, word);
    since_credit = 0;
    sent_freed = field;
    ack_last = word[63:62] == KIND_ACK;
    if (word[63:62] == KIND_NEED) begin
      need_sent = 1'b1;
      since_need = 0;
    end
  endfunction

  function automatic void enter_own_reset(int cycles);
    in_cell = 1'b0;
    reset_cycles = cycles;
    in_reset[PORT] = 1;
  endfunction

  // own reset ends: both directions resynchronize
  // the sequence is kept across it, because this reset has no quiet period to drain an old ACK
  function automatic void leave_own_reset();
    in_reset[PORT] = 0;
    synced[PORT] = 1'b0;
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
    header = with_credit(header, !need[PORT], 2'(credit_lane), 6'(freed[PORT][credit_lane] + credit_offset[PORT]));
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
    header_item = item;
    header_pending = 1'b1;
    in_cell = 1'b1;
    word_index = 1;
    return item.words[0];
  endfunction

  function automatic logic can_send(int lane);
    return synced[PORT] && !owe_ack && replay[PORT].size() == 0 && send_limit[PORT][lane] - links::outstanding(PORT, lane) >= 1;
  endfunction

  function automatic logic tile_accepting();
    return core_rst_n && rx_rst_n && quiet_left[PORT] == 0;
  endfunction

  // the tile must answer with NEED from this transmit cycle on, until it accepts a REQUEST
  function automatic void expect_need(int margin);
    if (!tile_need_expected[PORT])
      need_event[PORT] = tx_cycle;
    if (!tile_need_expected[PORT] || tile_need_from[PORT] > tx_cycle + margin)
      tile_need_from[PORT] = tx_cycle + margin;
    tile_need_expected[PORT] = 1'b1;
    tile_need_possible[PORT] = 1'b1;
  endfunction

  // the word on the pins now is the one the tile samples at this edge
  function automatic void word_landed();
    logic accepted;
    logic broken;
    accepted = tile_accepting();
    if (injected_error) begin
      injected_error = 1'b0;
      if (accepted) begin
        header_errors[PORT]++;
        expect_need(64);
      end
    end
    if (header_pending && rx_valid && rx_ctrl == CTRL_HEADER) begin
      header_pending = 1'b0;
      broken = header_item.header_broken || header_item.type_reserved;
      scoreboard::cell_sent(PORT, header_item.words, broken, header_item.body_broken, header_item.cut_at, !accepted, $realtime);
      if (header_item.words[0][63:62] == TYPE_REQUEST)
        request_landed[PORT][header_item.words[0][14:8]] = $realtime;
      if (accepted && broken)
        expect_need(64);
      if (accepted && !broken)
        cells_after_quiet[PORT][header_item.words[0][61:60]]++;
    end
    if (stray_pending && rx_valid && (rx_ctrl == CTRL_BODY || rx_ctrl == CTRL_ERROR)) begin
      stray_pending = 1'b0;
      if (accepted)
        expect_need(64);
    end

    // a header or credit word inside a cell is a header error, and nothing else is taken from it
    if (cut_word_pending && rx_valid && (rx_ctrl == CTRL_HEADER || rx_ctrl == CTRL_CREDIT)) begin
      cut_word_pending = 1'b0;
      if (accepted) begin
        header_errors[PORT]++;
        expect_need(64);
      end
      return;
    end
    if (!accepted || !rx_valid || rx_ctrl != CTRL_CREDIT)
      return;
    if (!credit_crc_good(rx_data))
      return;
    if (rx_data[63:62] == KIND_NEED) begin
      tile_may_request[PORT] = 1'b1;
      need_landed_cycle = tx_cycle;
    end
    if (rx_data[63:62] == KIND_REQUEST) begin
      tile_owes_ack[PORT] = 1'b1;
      request_landed_cycle = tx_cycle;
      tile_ack_allowed[PORT] = rx_data[61:60];
      if (tile_need_expected[PORT])
        need_cleared_by[PORT] = rx_data[61:60];
      tile_need_expected[PORT] = 1'b0;
    end
    if (rx_data[63:62] == KIND_ACK && tile_state[PORT] == TILE_OPEN && rx_data[61:60] == tile_seq[PORT])
      tile_ack_sent[PORT] = 1'b1;
  endfunction

  function automatic logic can_start(int lane);
    return pending[PORT][lane].size() > 0 && can_send(lane);
  endfunction

  // between cells: a credit word where the send rule asks for one, else an idle word
  function automatic void send_between_cells();
    logic [23:0] field;
    logic [63:0] word;
    int kind;
    if (owe_ack) begin
      word = credit_word(KIND_ACK, ack_seq, freed_field(), received_field());
      last_ack_word[PORT] = word;
      drive_credit(word, freed_field());
      owe_ack = 1'b0;
      return;
    end
    if (replay[PORT].size() > 0) begin
      word = replay[PORT].pop_front();
      drive_credit(word, word[59:36]);
      return;
    end
    if (hushed[PORT]) begin
      if (!synced[PORT] && request_once[PORT]) begin
        request_once[PORT] = 1'b0;
        word = credit_word(KIND_REQUEST, request_seq, freed_field(), 24'h0);
        last_request_word[PORT] = word;
        drive_credit(word, freed_field());
      end else
        drive_idle();
      return;
    end
    field = freed_field();
    for (int l = 0; l < LANES; l++)
      field[6 * l +: 6] = field[6 * l +: 6] + 6'(credit_offset[PORT]);
    kind = credit_due(1'b0, !synced[PORT], need[PORT], field != sent_freed, ack_last, since_credit);
    case (kind)
      int'(KIND_REQUEST): begin
        word = credit_word(KIND_REQUEST, request_seq, freed_field(), 24'h0);
        last_request_word[PORT] = word;
        // a lost REQUEST reaches the tile with a bad crc-8
        if (lose_requests[PORT])
          word[0] = ~word[0];
        drive_credit(word, freed_field());
      end
      int'(KIND_NEED):
        drive_credit(credit_word(KIND_NEED, 2'd0, freed_field(), 24'h0), freed_field());
      int'(KIND_CREDIT): begin
        word = credit_word(KIND_CREDIT, 2'd0, field, 24'h0);
        if (corrupt_credit[PORT]) begin
          for (int l = 0; l < LANES; l++)
            word[36 + 6 * l +: 6] = word[36 + 6 * l +: 6] + 6'd8;
          word = seal_credit(word);
          word[3] = ~word[3];
        end else if (corrupt_next_change[PORT] && field != sent_freed) begin
          corrupt_next_change[PORT] = 1'b0;
          corrupted_at[PORT] = $realtime;
          word[3] = ~word[3];
        end
        drive_credit(word, field);
      end
      default:
        drive_idle();
    endcase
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
    pace_cycles = 0;
    word_tokens = 0;
    reset_cycles = 0;
    owe_ack = 1'b0;
    header_pending = 1'b0;
    stray_pending = 1'b0;
    receive_was_released = 1'b1;
    since_credit = 0;
    sent_freed = '0;
    since_need = 0;
    need_sent = 1'b0;
    need_was = 1'b0;
    ack_last = 1'b0;
    cut_word_pending = 1'b0;
    injected_error = 1'b0;
    receive_pulsed = 1'b0;
    quiet_left[PORT] = 0;
    leave_own_reset();
  end

  always @(posedge rx_clk) begin
    // the tile sets need when its receive reset ends, and a REQUEST on that first edge clears it again
    if (rx_rst_n && (!receive_was_released || receive_pulsed) && core_rst_n)
      expect_need(64);
    receive_was_released = rx_rst_n;
    receive_pulsed = 1'b0;
    word_landed();
    fire_seen <= fire_count;
    since_credit++;
    since_need++;
    if (need[PORT] && !need_was)
      need_sent = 1'b0;
    need_was = need[PORT];
    if (force_request[PORT]) begin
      force_request[PORT] = 1'b0;
      synced[PORT] = 1'b0;
    end

    // the neighbour releases the receive reset itself just after this edge, so the armed header is sampled on the next one,
    // because the simulator misses an edge on one bit of the receive reset vector
    if (fire_on[PORT] == 3 && !in_cell) begin
      fire_on[PORT] = 0;
      if (!can_send(fire_cell[PORT].words[0][61:60]))
        scoreboard::fail($sformatf("port %0d: the armed cell could not start when the reset ended", PORT));
      drive(1'b1, CTRL_HEADER, start_cell(fire_cell[PORT]));
      fork
        #0.2 rx_reset_n[PORT] = 1'b1;
      join_none
    end else if (reset_cycles > 0) begin
      drive_idle();
      reset_cycles--;
      if (reset_cycles == 0)
        leave_own_reset();
    end else if (in_cell) begin
      // the rest of the body follows a header or credit word inside the cell, as after a body word whose ctrl was corrupted
      if (word_index == current.cut_at && (current.cut == CUT_HEADER || current.cut == CUT_CREDIT)) begin
        drive(1'b1, current.cut == CUT_HEADER ? CTRL_HEADER : CTRL_CREDIT, current.cut_word);
        cut_word_pending = 1'b1;
        word_index++;
        if (word_index == 8)
          in_cell = 1'b0;
      end else if (word_index == current.cut_at) begin
        in_cell = 1'b0;
        case (current.cut)
          CUT_RESET: begin
            drive_idle();
            enter_own_reset(12);
          end
          CUT_IDLE: drive_idle();
          default: drive(1'b1, CTRL_ERROR, 64'h0);
        endcase
      end else begin
        drive(1'b1, CTRL_BODY, current.words[word_index]);
        word_index++;
        if (word_index == 8)
          in_cell = 1'b0;
      end
    end else if (inject[PORT].size() > 0) begin
      link_word_t word;
      word = inject[PORT].pop_front();
      drive(1'b1, word.ctrl, word.data);
      injected_error = word.ctrl == CTRL_HEADER && (!word_crc_good(word.data) || word.data[63:62] == 2'd3);
    end else if (link_error_between[PORT] > 0) begin
      drive(1'b1, CTRL_ERROR, 64'h0);
      stray_pending = 1'b1;
      link_error_between[PORT]--;
    end else if (stray_body_between[PORT] > 0) begin
      drive(1'b1, CTRL_BODY, {scoreboard::next_random(), scoreboard::next_random()});
      stray_pending = 1'b1;
      stray_body_between[PORT]--;
    end else begin
      int chosen;
      chosen = -1;
      // no cell lands in the last eight cycles of a quiet period, where the specification leaves acceptance open, and a header
      // lands one receive edge after it is driven
      if (!paused[PORT] && (!paced[PORT] || pace_cycles >= 8) && !(quiet_left[PORT] > 0 && quiet_left[PORT] <= 10))
        for (int i = 0; i < LANES; i++)
          if (chosen < 0 && can_start((lane_pointer + i) % LANES))
            chosen = (lane_pointer + i) % LANES;
      if (chosen >= 0 && need_ahead(need[PORT], need_sent, since_need))
        drive_credit(credit_word(KIND_NEED, 2'd0, freed_field(), 24'h0), freed_field());
      else if (chosen >= 0) begin
        lane_pointer = (chosen + 1) % LANES;
        if (paced[PORT])
          pace_cycles = 0;
        drive(1'b1, CTRL_HEADER, start_cell(pending[PORT][chosen].pop_front()));
      end else if ((paced[PORT] || fast_links) && word_tokens < 9 || paced[PORT] && links::queued(PORT) > 0 && synced[PORT] && !owe_ack && replay[PORT].size() == 0)
        // a paced link holds back credit words while its cells are queued, and they return once its cells are out
        drive_idle();
      else
        send_between_cells();
    end
  end

  // a cell whose header is on the first edge after a reset of the tile ends, or after the quiet period of a core reset
  function automatic void fire();
    fire_on[PORT] = 0;
    if (in_cell || !can_send(fire_cell[PORT].words[0][61:60])) begin
      scoreboard::fail($sformatf("port %0d: the armed cell could not start when the reset ended (in a cell %0d, synced %0d)", PORT, in_cell,
                                 synced[PORT]));
      links::queue_item(PORT, fire_cell[PORT]);
    end else begin
      fire_header = start_cell(fire_cell[PORT]);
      fire_count++;
    end
  endfunction

  always @(posedge tx_rst_n)
    if (fire_on[PORT] == 2)
      fire();

  // reset pulses between two edges still act on the tile
  always @(negedge rx_rst_n)
    receive_pulsed = 1'b1;

  always @(negedge tx_rst_n)
    transmit_pulsed = 1'b1;

  always @(posedge core_clk)
    if (!core_rst_n)
      quiet_left[PORT] = 264;
    else if (quiet_left[PORT] > 0) begin
      quiet_left[PORT]--;
      if (quiet_left[PORT] == 0 && fire_on[PORT] == 1)
        fire();
    end

  // resets of the tile as they act on its side of the link
  function automatic void tile_core_reset();
    tile_state[PORT] = TILE_WAIT_REQUEST;
    tile_seq[PORT] = 2'd0;
    tile_ack_sent[PORT] = 1'b0;
    tile_ack_allowed[PORT] = -1;
    tile_need_expected[PORT] = 1'b1;
    tile_need_from[PORT] = tx_cycle;
    need_event[PORT] = tx_cycle;
    tile_need_possible[PORT] = 1'b1;
    tile_may_request[PORT] = 1'b1;
    tile_seq_either = 1'b0;
    tile_owes_ack[PORT] = 1'b0;
    check_first_ack[PORT] = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      cells_after_quiet[PORT][l] = 0;
      count_seen[PORT][l] = 1'b0;
    end
  endfunction

  function automatic void tile_transmit_reset();
    tile_seq_either = tile_seq_either || tile_state[PORT] == TILE_OPEN && tile_ack_sent[PORT];
    tile_state[PORT] = TILE_WAIT_REQUEST;
    tile_ack_sent[PORT] = 1'b0;
    tile_may_request[PORT] = 1'b1;
  endfunction


  // pacing at one cell start per slot period and at most one valid word per core cycle
  always @(posedge core_clk) begin
    if (word_tokens < 16)
      word_tokens++;
    if (pace_cycles < 8)
      pace_cycles++;
  end

  // receiver
  initial begin
    receiving = 1'b0;
    tx_cycle = 0;
    header_credit_lane = -1;
    settle = 16;
    cell_since_credit = 1'b0;
    request_landed_cycle = 0;
    need_landed_cycle = 0;
    tile_seq_either = 1'b0;
    tile_owes_ack[PORT] = 1'b0;
    tile_may_request[PORT] = 1'b1;
    tile_need_possible[PORT] = 1'b1;
    tile_credit_known[PORT] = 1'b0;
    tile_last_credit[PORT] = 0;
    tile_last_need[PORT] = 0;
    tile_after_ack[PORT] = 1'b0;
    tile_ack_at[PORT] = 0;
    need_event[PORT] = 0;
    first_need[PORT] = 0;
    core_held = 1'b0;
    transmit_held = 1'b0;
    transmit_pulsed = 1'b0;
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
      response_started[PORT][incoming[0][14:8]] = incoming_time;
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
      scoreboard::fail($sformatf("cycle %0d: port %0d lane %0d holds %0d cells, above the limit %0d", core_cycle, PORT, lane, held[PORT][lane],
                                 check_limit[PORT][lane]));
    if (lowering[PORT].armed && word[63:62] == TYPE_RESPONSE && word[14:8] == 7'(lowering[PORT].tag))
      links::lowering_answered(PORT);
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
    incoming_time = $realtime;
    incoming_words = 1;
    receiving = 1'b1;
    skip_body = 1'b0;
  endfunction

  function automatic void credit(logic [63:0] word);
    if (!credit_crc_good(word)) begin
      scoreboard::fail($sformatf("port %0d credit word with a bad crc-8: %h", PORT, word));
      return;
    end
    // a credit word lost on the link, taken as one whose crc-8 failed
    if (drop_next_change[PORT] && word[63:62] == KIND_CREDIT && tile_changed) begin
      drop_next_change[PORT] = 1'b0;
      dropped_at[PORT] = tx_cycle;
      repaired_at[PORT] = 0;
      return;
    end
    if (dropped_at[PORT] > repaired_at[PORT])
      repaired_at[PORT] = tx_cycle;
    case (word[63:62])
      KIND_CREDIT:
        if (synced[PORT])
          for (int l = 0; l < LANES; l++)
            take_freed(l, word[36 + 6 * l +: 6]);
      KIND_NEED: begin
        needs_seen[PORT]++;
        synced[PORT] = 1'b0;
      end
      KIND_REQUEST:
        if (!silent[PORT]) begin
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
            if (((ack_received - ack_freed) & 63) > send_limit[PORT][l])
              scoreboard::fail($sformatf("port %0d ack lane %0d holds %0d cells", PORT, l, (ack_received - ack_freed) & 63));
            if (bound_ack[PORT] && ((ack_received - sent[PORT][l]) & 63) != 0 && ((ack_received - sent[PORT][l]) & 63) < 32)
              scoreboard::fail($sformatf("port %0d ack lane %0d reports %0d cells received, the link carried %0d", PORT, l, ack_received,
                                         sent[PORT][l]));
            sent[PORT][l] = ack_received;
            seen_freed[PORT][l] = ack_freed;
          end
          synced[PORT] = 1'b1;
          request_seq = request_seq + 2'd1;
        end
    endcase
  endfunction

  // freed counts must never step back on the link; a step back shows as an advance of half the count range or more
  function automatic void count_order(int lane, logic [5:0] count, string where);
    if (count_seen[PORT][lane] && 6'(count - last_count[PORT][lane]) >= 6'd32)
      scoreboard::fail($sformatf("port %0d lane %0d freed count %0d in a %s after %0d: stepped back", PORT, lane, count, where,
                                 last_count[PORT][lane]));
    count_seen[PORT][lane] = 1'b1;
    last_count[PORT][lane] = count;
  endfunction

  function automatic void credit_offered(string where);
    if (tile_need_expected[PORT] && tx_cycle >= tile_need_from[PORT]) begin
      scoreboard::fail($sformatf("port %0d sent credit in a %s while its need was set", PORT, where));
      tile_need_expected[PORT] = 1'b0;
    end
  endfunction

  // the tile's request took the ACK once it starts a cell or sends a lower kind
  function automatic void tile_progress(string what);
    if (tile_state[PORT] == TILE_WAIT_REQUEST && what == "cell")
      scoreboard::fail($sformatf("port %0d started a cell after a reset before sending REQUEST", PORT));
    if (tile_state[PORT] != TILE_OPEN)
      return;
    if (!tile_ack_sent[PORT]) begin
      scoreboard::fail($sformatf("port %0d sent a %s while its REQUEST seq %0d was not answered", PORT, what, tile_seq[PORT]));
      tile_state[PORT] = TILE_WAIT_REQUEST;
      return;
    end
    tile_state[PORT] = TILE_SYNCED;
    tile_seq[PORT] = tile_seq[PORT] + 2'd1;
    if (tx_cycle - need_landed_cycle > REFRESH_WORDS)
      tile_may_request[PORT] = 1'b0;
  endfunction

  function automatic void tile_request(logic [1:0] seq);
    if (tile_state[PORT] == TILE_OPEN && seq == tile_seq[PORT])
      return;
    if (tile_seq_either && seq == tile_seq[PORT] + 2'd1)
      tile_seq[PORT] = seq;
    tile_seq_either = 1'b0;
    if (tile_state[PORT] == TILE_OPEN && tile_ack_sent[PORT])
      tile_seq[PORT] = tile_seq[PORT] + 2'd1;
    if (seq != tile_seq[PORT])
      scoreboard::fail($sformatf("port %0d REQUEST seq %0d, expected %0d", PORT, seq, tile_seq[PORT]));
    tile_state[PORT] = TILE_OPEN;
    tile_seq[PORT] = seq;
    tile_ack_sent[PORT] = 1'b0;
    tile_request_seqs[PORT].push_back(seq);
  endfunction

  function automatic void tile_ack(logic [63:0] word);
    if (tile_ack_allowed[PORT] != int'(word[61:60]))
      scoreboard::fail($sformatf("port %0d ACK seq %0d answers no REQUEST it accepted (last %0d)", PORT, word[61:60], tile_ack_allowed[PORT]));
    if (!check_first_ack[PORT])
      return;
    check_first_ack[PORT] = 1'b0;
    for (int l = 0; l < LANES; l++)
      if (word[12 + 6 * l +: 6] != 6'(cells_after_quiet[PORT][l]) || word[36 + 6 * l +: 6] > word[12 + 6 * l +: 6])
        scoreboard::fail($sformatf("port %0d first ACK after a core reset, lane %0d: received %0d freed %0d, expected received %0d", PORT, l,
                                   word[12 + 6 * l +: 6], word[36 + 6 * l +: 6], cells_after_quiet[PORT][l]));
  endfunction

  // a credit word of the tile between cells must have a reason under the send rule
  function automatic void credit_sent(logic [63:0] word);
    longint since;
    logic allowed;
    since = tx_cycle - tile_last_credit[PORT];
    tile_changed = !tile_credit_known[PORT] || word[59:36] != last_credit[PORT];
    allowed = tile_changed || tile_after_ack[PORT] || since >= REFRESH_WORDS;
    case (word[63:62])
      KIND_ACK: begin
        // REQUESTs that land while an ACK is on its way may each be answered
        allowed = allowed || tile_owes_ack[PORT] || tx_cycle - request_landed_cycle <= REFRESH_WORDS;
        tile_owes_ack[PORT] = 1'b0;
      end
      KIND_REQUEST:
        allowed = allowed || tile_may_request[PORT];
      KIND_NEED:
        allowed = allowed || tile_need_possible[PORT];
      default: ;
    endcase
    if (!allowed)
      links::rule_miss(PORT, RULE_NO_REASON, $sformatf("port %0d sent credit word kind %0d %0d word times after its last one, %s", PORT,
                                                     word[63:62], since, "with no count changed and nothing owed"));
    if (!cell_since_credit && settle == 0 && since > refresh_gap_max[PORT])
      refresh_gap_max[PORT] = since;
    credit_words_seen[PORT]++;
    if (word[59:36] != last_credit[PORT])
      credit_changes[PORT]++;
    last_credit[PORT] = word[59:36];
    tile_credit_known[PORT] = 1'b1;
    tile_last_credit[PORT] = tx_cycle;
    if (tile_after_ack[PORT]) begin
      tile_acks_followed[PORT]++;
      if (!cell_since_credit && since > tile_ack_credit_max[PORT])
        tile_ack_credit_max[PORT] = since;
    end
    tile_after_ack[PORT] = word[63:62] == KIND_ACK;
    tile_ack_at[PORT] = tx_cycle;
    cell_since_credit = 1'b0;
    if (word[63:62] == KIND_NEED) begin
      if (tile_last_need[PORT] >= need_event[PORT] && tx_cycle - tile_last_need[PORT] > need_gap_max[PORT])
        need_gap_max[PORT] = tx_cycle - tile_last_need[PORT];
      if (first_need[PORT] < need_event[PORT])
        first_need[PORT] = tx_cycle;
      tile_last_need[PORT] = tx_cycle;
    end
    need_shown_clear(word[63:62] == KIND_CREDIT || word[63:62] == KIND_ACK);
  endfunction

  // a CREDIT, an ACK or a header with its credit field shows need clear, once the last need event is a refresh interval old
  function automatic void need_shown_clear(logic shown);
    if (shown && tx_cycle - need_event[PORT] > REFRESH_WORDS)
      tile_need_possible[PORT] = 1'b0;
  endfunction

  // while need is set, a NEED goes ahead of every cell that starts a refresh interval after the last one
  function automatic void cell_started();
    header_seen_at[PORT] = $realtime;
    cell_since_credit = 1'b1;
    if (tile_need_expected[PORT] && tx_cycle >= tile_need_from[PORT] && settle == 0
        && (tile_last_need[PORT] < need_event[PORT] || tx_cycle - tile_last_need[PORT] >= REFRESH_WORDS)) begin
      links::rule_miss(PORT, RULE_NEED_AHEAD, $sformatf("port %0d started a cell with need set and no NEED for %0d word times", PORT,
                                 tx_cycle - (tile_last_need[PORT] < need_event[PORT] ? need_event[PORT] : tile_last_need[PORT])));
      tile_last_need[PORT] = tx_cycle;
    end
  endfunction

  // an idle word where the send rule asks for a credit word
  function automatic void idle_sent();
    if (tx_cycle - tile_last_credit[PORT] >= REFRESH_WORDS) begin
      links::rule_miss(PORT, RULE_REFRESH, $sformatf("port %0d sent an idle word %0d word times after its last credit word", PORT,
                                                     tx_cycle - tile_last_credit[PORT]));
    end
    if (tile_need_expected[PORT] && tx_cycle >= tile_need_from[PORT]) begin
      links::rule_miss(PORT, RULE_NEED_IDLE, $sformatf("port %0d sent an idle word while its need was set", PORT));
      tile_need_from[PORT] = tx_cycle + REFRESH_WORDS;
    end
    if (tile_after_ack[PORT] && tx_cycle - tile_ack_at[PORT] >= ack_credit_words(core_period, tx_period)) begin
      links::rule_miss(PORT, RULE_ACK_CREDIT, $sformatf("port %0d sent an idle word %0d word times after its ACK with no credit word since",
                                                        PORT, tx_cycle - tile_ack_at[PORT]));
      tile_after_ack[PORT] = 1'b0;
    end
    // an idle word after the ACK has landed may come before the tile has taken it, so only the other case is judged
    if (tile_state[PORT] == TILE_OPEN && !tile_ack_sent[PORT])
      links::rule_miss(PORT, RULE_REQUEST_IDLE, $sformatf("port %0d sent an idle word while its REQUEST seq %0d was open", PORT, tile_seq[PORT]));
  endfunction

  // protocol seen in every valid word of the tile
  function automatic void observe(logic [1:0] ctrl, logic [63:0] word);
    if (ctrl == CTRL_HEADER) begin
      tile_progress("cell");
      cell_started();
      if (word[59]) begin
        credit_offered("header");
        count_order(word[58:57], word[56:51], "header");
        need_shown_clear(1'b1);
      end
    end
    if (ctrl != CTRL_CREDIT || !credit_crc_good(word))
      return;
    credit_sent(word);
    for (int l = 0; l < LANES; l++)
      count_order(l, word[36 + 6 * l +: 6], "credit word");
    case (word[63:62])
      KIND_CREDIT: begin
        credit_offered("CREDIT word");
        tile_progress("CREDIT word");
      end
      KIND_NEED:
        tile_progress("NEED word");
      KIND_REQUEST:
        tile_request(word[61:60]);
      KIND_ACK:
        tile_ack(word);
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
    for (int l = 0; l < LANES; l++)
      while (free_due[l].size() > 0 && free_due[l][0] <= tx_cycle && (!frozen[PORT] || release_cells[PORT] > 0)) begin
        void'(free_due[l].pop_front());
        freed[PORT][l] = (freed[PORT][l] + 1) & 63;
        held[PORT][l]--;
        if (frozen[PORT])
          release_cells[PORT]--;
      end

    // the send rule is judged from 16 word times after the tile leaves a reset or its quiet period
    if (!monitor[PORT] || !core_rst_n || !tx_rst_n || transmit_pulsed || quiet_left[PORT] > 0 || in_reset[PORT] != 0) begin
      settle = 16;
      tile_last_credit[PORT] = tx_cycle;
      tile_credit_known[PORT] = 1'b0;
      tile_after_ack[PORT] = 1'b0;
    end else if (settle > 0)
      settle--;
    if (monitor[PORT] && !tx_valid && !idle_word_good(tx_ctrl, tx_data))
      links::rule_miss(PORT, RULE_IDLE_FORMAT, $sformatf("port %0d idle word with ctrl %0d and data %h", PORT, tx_ctrl, tx_data));
    if (monitor[PORT] && tx_valid)
      observe(tx_ctrl, tx_data);

    // a reset applies to words launched once it has been held over a whole transmit cycle
    if (!core_rst_n && core_held)
      tile_core_reset();
    // a pulse too short to be held over a cycle applies once, at the first edge after it
    if (!tx_rst_n && transmit_held || tx_rst_n && transmit_pulsed) begin
      tile_transmit_reset();
      transmit_pulsed = 1'b0;
    end
    core_held = !core_rst_n;
    transmit_held = !tx_rst_n;
    if (!monitor[PORT] || in_reset[PORT] != 0)
      receiving = 1'b0;
    else if (!tx_valid) begin
      idle_words[PORT]++;
      if (receiving)
        cell_cut("idle word");
      if (settle == 0)
        idle_sent();
    end else begin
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
