`timescale 1ns/1ps

package tile_model;

  typedef logic [7:0][63:0] cell_t;

  localparam int PORTS = 8;
  localparam int LANES = 4;
  localparam int MAX_CELLS = 16384;

  localparam logic [1:0] CTRL_HEADER = 2'd0;
  localparam logic [1:0] CTRL_BODY = 2'd1;
  localparam logic [1:0] CTRL_CREDIT = 2'd2;
  localparam logic [1:0] CTRL_ERROR = 2'd3;

  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_REQUEST = 2'd1;
  localparam logic [1:0] TYPE_RESPONSE = 2'd2;

  localparam logic [1:0] KIND_CREDIT = 2'd0;
  localparam logic [1:0] KIND_NEED = 2'd1;
  localparam logic [1:0] KIND_REQUEST = 2'd2;
  localparam logic [1:0] KIND_ACK = 2'd3;

  localparam logic [15:0] TRACK_MARK = 16'hc0de;

  // crc
  function automatic logic [7:0] crc8(logic [55:0] bits, logic [7:0] seed);
    logic [7:0] crc;
    logic feedback;
    crc = seed;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [31:0] cell_crc(cell_t words);
    logic [31:0] crc;
    logic feedback;
    logic [479:0] bits;
    for (int k = 0; k < 7; k++)
      bits[479 - 64 * k -: 64] = words[k];
    bits[31:0] = words[7][31:0];
    crc = 32'hffffffff;
    for (int i = 479; i >= 0; i--) begin
      feedback = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04c11db7;
    end
    return ~crc;
  endfunction

  // headers start the crc-8 at zero and credit words at all ones
  function automatic logic [63:0] seal_word(logic [63:0] word);
    word[7:0] = crc8(word[63:8], 8'h00);
    return word;
  endfunction

  function automatic logic word_crc_good(logic [63:0] word);
    return word[7:0] == crc8(word[63:8], 8'h00);
  endfunction

  function automatic logic [63:0] seal_credit(logic [63:0] word);
    word[7:0] = crc8(word[63:8], 8'hff);
    return word;
  endfunction

  function automatic logic credit_crc_good(logic [63:0] word);
    return word[7:0] == crc8(word[63:8], 8'hff);
  endfunction

  function automatic logic [63:0] data_header(logic [1:0] lane, logic [15:0] dest, logic [15:0] flow, logic [10:0] reserved);
    logic [63:0] header;
    header = '0;
    header[63:62] = TYPE_DATA;
    header[61:60] = lane;
    header[50:35] = dest;
    header[34:19] = flow;
    header[18:8] = reserved;
    return header;
  endfunction

  function automatic logic [63:0] config_header(logic [1:0] kind, logic [1:0] lane, logic [2:0] hops, logic [2:0] return_hops,
                                                logic [14:0] route, logic [14:0] return_route, logic [6:0] tag);
    logic [63:0] header;
    header = '0;
    header[63:62] = kind;
    header[61:60] = lane;
    header[50:48] = hops;
    header[47:45] = return_hops;
    header[44:30] = route;
    header[29:15] = return_route;
    header[14:8] = tag;
    return header;
  endfunction

  function automatic logic [63:0] with_credit(logic [63:0] header, logic valid, logic [1:0] lane, logic [5:0] count);
    header[59] = valid;
    header[58:57] = valid ? lane : 2'd0;
    header[56:51] = valid ? count : 6'd0;
    return seal_word(header);
  endfunction

  function automatic logic [63:0] credit_word(logic [1:0] kind, logic [1:0] seq, logic [23:0] freed, logic [23:0] received);
    logic [63:0] word;
    word = '0;
    word[63:62] = kind;
    word[61:60] = seq;
    word[59:36] = freed;
    word[35:12] = received;
    return seal_credit(word);
  endfunction

  // idle words and credit refresh
  localparam int REFRESH_WORDS = 64;
  localparam logic [1:0] CTRL_IDLE = CTRL_CREDIT;
  localparam int IDLE_WORD = -1;

  function automatic logic idle_word_good(logic [1:0] ctrl, logic [63:0] data);
    return ctrl == CTRL_IDLE && data == 64'h0;
  endfunction

  // kind of credit word that a transmitter sends between cells, by rank, or IDLE_WORD
  // a CREDIT is due once after an ACK even with unchanged counts, because the sender may have ignored that ACK as a duplicate
  function automatic int credit_due(logic owe_ack, logic request_open, logic need, logic changed, logic after_ack, int since_credit);
    if (owe_ack)
      return int'(KIND_ACK);
    if (request_open)
      return int'(KIND_REQUEST);
    if (need)
      return int'(KIND_NEED);
    if (changed || after_ack || since_credit >= REFRESH_WORDS)
      return int'(KIND_CREDIT);
    return IDLE_WORD;
  endfunction

  // word times from an ACK of the tile to the credit word behind it on an idle link: the returned ACK crosses to the core in up
  // to three core cycles, two more pass before the next snapshot loads and one to load it, then the snapshot crosses back in up
  // to three word times and needs one to be captured and one for the output register
  function automatic int ack_credit_words(real core_period, real tx_period);
    return int'($ceil(6.0 * core_period / tx_period)) + 5;
  endfunction

  // NEED goes ahead of the next cell when none has left since need was set, or none for a refresh interval
  function automatic logic need_ahead(logic need, logic need_sent, int since_need);
    return need && (!need_sent || since_need >= REFRESH_WORDS);
  endfunction

  function automatic logic [2:0] flow_hash(logic [15:0] flow);
    return flow[2:0] ^ flow[5:3] ^ flow[8:6] ^ flow[11:9] ^ flow[14:12] ^ {2'b0, flow[15]};
  endfunction

  // configuration registers
  logic [15:0] route_prefix;
  logic [15:0] route_mask;
  logic [3:0] route_shift;
  logic [31:0] down_table;
  logic [31:0] up_table;
  logic [7:0] lane_map [PORTS];
  logic [7:0] old_lane_map [PORTS];
  logic lane_map_changing [PORTS];
  logic [5:0] credit_limit [PORTS][LANES];
  int unsigned header_errors [PORTS];
  int unsigned crc_errors [PORTS];
  int unsigned discards [PORTS];

  function automatic logic register_known(logic [11:0] address);
    return address <= 12'h004 || (address >= 12'h010 && address <= 12'h017) || (address >= 12'h020 && address <= 12'h03f)
           || (address >= 12'h040 && address <= 12'h057);
  endfunction

  function automatic logic register_writable(logic [11:0] address);
    return register_known(address) && address < 12'h040;
  endfunction

  function automatic logic [7:0] response_status(logic [7:0] op, logic [11:0] address);
    if (op != 8'd1 && op != 8'd2)
      return 8'd2;
    if (!register_known(address) || (op == 8'd2 && !register_writable(address)))
      return 8'd1;
    return 8'd0;
  endfunction

  function automatic logic [1:0] mapped_lane(logic [7:0] map, logic [1:0] lane);
    return map[2 * lane +: 2];
  endfunction

  // forwarded configuration header, without credit field and crc
  function automatic logic [63:0] forwarded_config(logic [63:0] header, logic [2:0] ingress);
    logic [63:0] out;
    out = header;
    out[50:48] = header[50:48] - 3'd1;
    out[44:30] = header[44:30] >> 3;
    if (header[63:62] == TYPE_REQUEST) begin
      out[47:45] = header[47:45] + 3'd1;
      out[29:15] = {header[26:15], ingress};
    end
    return out;
  endfunction

  // scoreboard
  typedef enum logic [1:0] {FATE_DELIVER, FATE_DISCARD, FATE_EITHER} fate_t;

  typedef struct {
    logic [63:0] header;
    cell_t words;
    int in_port;
    int in_lane;
    int out_port;
    logic [3:0] out_lanes;
    logic [1:0] old_lane;
    logic [1:0] new_lane;
    fate_t fate;
    logic bad;
    int truncated_at;
    int delivered;
    realtime sent_time;
    longint sent_cycle;
    int send_order;
    realtime arrival_time;
    int arrival_port;
    int arrival_lane;
  } record_t;

  record_t records [MAX_CELLS];
  int next_id;
  int sends;
  int deliveries;
  int errors;
  longint core_cycle;
  longint tx_edges;
  int discard_slack [PORTS];
  int stream_last [PORTS][LANES][PORTS][LANES];
  int oldest_new_map [PORTS];
  int newest_old_map [PORTS];
  int unsigned random_state;
  int unsigned pattern_seed = 0;
  int errors_shown = 30;

  function automatic int tracked_id(cell_t words);
    if (words[2][63:48] != TRACK_MARK)
      return 0;
    return int'(words[2][31:0]);
  endfunction

  class scoreboard;
    static function void reset_registers();
      route_prefix = '0;
      route_mask = '0;
      route_shift = '0;
      down_table = '0;
      up_table = '0;
      for (int p = 0; p < PORTS; p++) begin
        lane_map[p] = 8'he4;
        old_lane_map[p] = 8'he4;
        lane_map_changing[p] = 1'b0;
        header_errors[p] = 0;
        crc_errors[p] = 0;
        discards[p] = 0;
        discard_slack[p] = 0;
        for (int l = 0; l < LANES; l++)
          credit_limit[p][l] = 6'd16;
      end
    endfunction

    static function logic [31:0] register_value(logic [11:0] address);
      case (address) inside
        12'h000: return {16'h0, route_prefix};
        12'h001: return {16'h0, route_mask};
        12'h002: return {28'h0, route_shift};
        12'h003: return down_table;
        12'h004: return up_table;
        [12'h010:12'h017]: return {24'h0, lane_map[address[2:0]]};
        [12'h020:12'h03f]: return {26'h0, credit_limit[address[4:2]][address[1:0]]};
        [12'h040:12'h047]: return {16'h0, header_errors[address[2:0]][15:0]};
        [12'h048:12'h04f]: return {16'h0, crc_errors[address[2:0]][15:0]};
        [12'h050:12'h057]: return {16'h0, discards[address[2:0]][15:0]};
        default: return 32'h0;
      endcase
    endfunction

    static function void register_write(logic [11:0] address, logic [31:0] data);
      case (address) inside
        12'h000: route_prefix = data[15:0];
        12'h001: route_mask = data[15:0];
        12'h002: route_shift = data[3:0];
        12'h003: down_table = data;
        12'h004: up_table = data;
        [12'h010:12'h017]: begin
          old_lane_map[address[2:0]] = lane_map[address[2:0]];
          lane_map[address[2:0]] = data[7:0];
        end
        [12'h020:12'h03f]: credit_limit[address[4:2]][address[1:0]] = data[5:0];
        default: ;
      endcase
    endfunction

    // routing of a data header: valid, port
    static function logic [3:0] data_route(logic [63:0] header);
      logic [15:0] dest;
      logic [15:0] flow;
      logic [2:0] index;
      dest = header[50:35];
      flow = header[34:19];
      if (((dest ^ route_prefix) & route_mask) == 16'h0) begin
        index = 3'((dest >> route_shift) & 16'h7);
        return down_table[4 * index +: 4];
      end
      index = flow_hash(flow);
      return up_table[4 * index +: 4];
    endfunction

    static function void fail(string message);
      errors++;
      if (errors <= errors_shown)
        $display("%0t ERROR %s", $realtime, message);
    endfunction

    static function void reset_scoreboard();
      next_id = 1;
      sends = 0;
      deliveries = 0;
      errors = 0;
      random_state = 32'h1234_5678 ^ pattern_seed;
      for (int p = 0; p < PORTS; p++) begin
        oldest_new_map[p] = MAX_CELLS;
        newest_old_map[p] = 0;
        for (int l = 0; l < LANES; l++)
          for (int q = 0; q < PORTS; q++)
            for (int m = 0; m < LANES; m++)
              stream_last[p][l][q][m] = 0;
      end
    endfunction

    // payload pattern that does not depend on the simulator seed
    static function logic [31:0] next_random();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    static function cell_t tracked_cell(logic [63:0] header, int id, int in_port, int in_lane);
      cell_t words;
      words[0] = header;
      for (int k = 1; k < 8; k++)
        words[k] = {next_random(), next_random()};
      words[2] = {TRACK_MARK, 5'(in_port), 2'(in_lane), 9'd0, 32'(id)};
      return words;
    endfunction

    // a new data cell with its id, sealed later by the sender
    static function cell_t new_data_cell(int in_port, logic [1:0] lane, logic [15:0] dest, logic [15:0] flow);
      int id;
      id = next_id++;
      records[id].delivered = 0;
      records[id].fate = FATE_DELIVER;
      records[id].bad = 1'b0;
      records[id].truncated_at = 8;
      records[id].in_port = in_port;
      records[id].in_lane = lane;
      records[id].out_port = -1;
      records[id].sent_time = 0;
      return tracked_cell(data_header(lane, dest, flow, 11'(id)), id, in_port, lane);
    endfunction

    static function cell_t new_forwarded_config(int in_port, logic [1:0] kind, logic [1:0] lane, logic [2:0] hops,
                                                   logic [2:0] return_hops, logic [14:0] route, logic [14:0] return_route);
      int id;
      id = next_id++;
      records[id].delivered = 0;
      records[id].fate = FATE_DELIVER;
      records[id].bad = 1'b0;
      records[id].truncated_at = 8;
      records[id].in_port = in_port;
      records[id].in_lane = lane;
      records[id].out_port = -1;
      records[id].sent_time = 0;
      return tracked_cell(config_header(kind, lane, hops, return_hops, route, return_route, 7'(id)), id, in_port, lane);
    endfunction

    static function void discard_at_header(int id, int port, logic body_broken, int truncated_at);
      records[id].fate = FATE_DISCARD;
      if (truncated_at == 8) begin
        discards[port]++;
        if (body_broken)
          crc_errors[port]++;
      end
    endfunction

    // expected fate of a tracked cell, taken when its header reaches the tile
    static function void cell_sent(int port, cell_t words, logic header_broken, logic body_broken, int truncated_at, logic ignored,
                                   realtime now);
      int id;
      logic [3:0] route;
      logic [1:0] lane;
      logic [1:0] kind;
      logic [2:0] hops;
      id = tracked_id(words);
      if (id == 0)
        return;
      lane = words[0][61:60];
      kind = words[0][63:62];
      hops = words[0][50:48];
      records[id].words = words;
      records[id].sent_time = now;
      records[id].sent_cycle = core_cycle;
      records[id].send_order = ++sends;
      records[id].truncated_at = truncated_at;
      records[id].header = words[0];
      records[id].old_lane = mapped_lane(old_lane_map[port], lane);
      records[id].new_lane = mapped_lane(lane_map[port], lane);
      records[id].out_lanes = 4'b1 << records[id].new_lane;
      if (lane_map_changing[port])
        records[id].out_lanes = records[id].out_lanes | (4'b1 << records[id].old_lane);
      // a word that reaches the tile in reset or in its quiet period is ignored and counts nowhere
      if (ignored) begin
        records[id].fate = FATE_DISCARD;
        return;
      end
      if (header_broken) begin
        records[id].fate = FATE_DISCARD;
        header_errors[port]++;
        return;
      end
      if (kind == TYPE_DATA) begin
        route = data_route(words[0]);
        if (!route[3]) begin
          discard_at_header(id, port, body_broken, truncated_at);
          return;
        end
        records[id].out_port = route[2:0];
      end else if ((kind == TYPE_REQUEST && hops >= 1 && hops <= 5 && words[0][47:45] < 3'd5)
                   || (kind == TYPE_RESPONSE && hops >= 1 && hops <= 5)) begin
        records[id].out_port = words[0][32:30];
        records[id].header = forwarded_config(words[0], 3'(port));
      end else begin
        discard_at_header(id, port, body_broken, truncated_at);
        return;
      end
      if (body_broken) begin
        records[id].bad = 1'b1;
        crc_errors[port]++;
      end
      if (truncated_at < 8)
        records[id].fate = FATE_EITHER;
    endfunction

    // a cell completed on a transmit link
    static function void cell_delivered(int port, cell_t words, logic stomped, realtime now);
      int id;
      int lane;
      int in_port;
      int in_lane;
      string where;
      id = tracked_id(words);
      lane = words[0][61:60];
      where = $sformatf("port %0d lane %0d id %0d", port, lane, id);
      if (id <= 0 || id >= next_id) begin
        fail($sformatf("unexpected cell at %s: header %h word2 %h", where, words[0], words[2]));
        return;
      end
      if (records[id].delivered > 0) begin
        fail($sformatf("cell delivered twice at %s", where));
        return;
      end
      records[id].delivered = 1;
      deliveries++;
      records[id].arrival_time = now;
      records[id].arrival_port = port;
      records[id].arrival_lane = lane;
      in_port = records[id].in_port;
      in_lane = records[id].in_lane;
      if (records[id].sent_time == 0) begin
        fail($sformatf("cell never sent was delivered at %s", where));
        return;
      end
      if (records[id].fate == FATE_DISCARD) begin
        fail($sformatf("discarded cell delivered at %s (from port %0d)", where, in_port));
        return;
      end
      if (records[id].out_port != port) begin
        fail($sformatf("cell from port %0d lane %0d delivered at %s, expected port %0d", in_port, in_lane, where, records[id].out_port));
        return;
      end
      if (!records[id].out_lanes[lane])
        fail($sformatf("cell from port %0d lane %0d on wrong lane at %s, allowed %b", in_port, in_lane, where, records[id].out_lanes));
      if (words[0][63:62] != records[id].header[63:62] || words[0][50:8] != records[id].header[50:8])
        fail($sformatf("header at %s is %h, expected %h outside the lane and credit fields", where, words[0], records[id].header));

      // body, with zero filling after a truncation
      begin
        int filled_from;
        logic expect_stomp;
        filled_from = records[id].truncated_at;
        for (int k = 1; k < 8; k++) begin
          logic [63:0] expected;
          logic [63:0] seen;
          expected = records[id].words[k];
          seen = words[k];
          if (k == 7) begin
            expected[63:32] = '0;
            seen[63:32] = '0;
          end
          if (filled_from < 0 && seen != expected)
            filled_from = k;
          if (filled_from >= 0 && k >= filled_from)
            expected = '0;
          if (seen != expected)
            fail($sformatf("word %0d at %s is %h, expected %h", k, where, seen, expected));
        end
        expect_stomp = records[id].bad || (filled_from >= 0 && filled_from < 8);
        if (stomped != expect_stomp && !(records[id].truncated_at < 0 && filled_from < 0))
          fail($sformatf("crc at %s stomped %0d, expected %0d", where, stomped, expect_stomp));
      end

      // order per stream and lane map epoch, in the order the cells were sent
      if (stream_last[in_port][in_lane][port][lane] > records[id].send_order)
        fail($sformatf("order lost at %s: sent before the cell delivered last from port %0d lane %0d", where, in_port, in_lane));
      else
        stream_last[in_port][in_lane][port][lane] = records[id].send_order;
      if (records[id].old_lane != records[id].new_lane && records[id].out_lanes != (4'b1 << records[id].new_lane)) begin
        if (lane == records[id].new_lane && records[id].send_order < oldest_new_map[in_port])
          oldest_new_map[in_port] = records[id].send_order;
        if (lane == records[id].old_lane && records[id].send_order > newest_old_map[in_port])
          newest_old_map[in_port] = records[id].send_order;
      end
    endfunction

    // cells that must have arrived, checked once traffic has drained
    static function int undelivered(logic report);
      int count;
      count = 0;
      for (int id = 1; id < next_id; id++)
        if (records[id].sent_time != 0 && records[id].fate == FATE_DELIVER && records[id].delivered == 0) begin
          count++;
          if (report)
            fail($sformatf("cell id %0d from port %0d lane %0d to port %0d lost", id, records[id].in_port, records[id].in_lane,
                           records[id].out_port));
        end
      return count;
    endfunction

    static function void check_lane_map_epochs();
      for (int p = 0; p < PORTS; p++)
        if (newest_old_map[p] > oldest_new_map[p])
          fail($sformatf("port %0d used the old lane map for its cell sent %0dth after the new one for its cell sent %0dth", p,
                         newest_old_map[p], oldest_new_map[p]));
    endfunction

    // cells sent up to now may be lost (reset of a domain that holds them)
    static function void allow_loss(int port, realtime latest);
      for (int id = 1; id < next_id; id++)
        if (records[id].sent_time != 0 && records[id].sent_time <= latest && records[id].fate == FATE_DELIVER
            && (port < 0 || records[id].in_port == port || records[id].out_port == port))
          records[id].fate = FATE_EITHER;
    endfunction

    static function void allow_loss_from(int in_port, realtime latest);
      for (int id = 1; id < next_id; id++)
        if (records[id].sent_time != 0 && records[id].sent_time <= latest && records[id].fate == FATE_DELIVER
            && records[id].in_port == in_port)
          records[id].fate = FATE_EITHER;
    endfunction

    static function void lost_may_be_bad(int port, realtime latest);
      for (int id = 1; id < next_id; id++)
        if (records[id].sent_time != 0 && records[id].sent_time <= latest && records[id].in_port == port && records[id].delivered == 0)
          records[id].truncated_at = -1;
    endfunction

  endclass

endpackage
