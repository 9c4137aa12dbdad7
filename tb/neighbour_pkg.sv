`timescale 1ns/1ps

package neighbour_pkg;
  import tile_model::*;

  typedef enum int {CUT_NONE, CUT_RESET, CUT_IDLE, CUT_ERROR, CUT_HEADER, CUT_CREDIT} cut_t;

  typedef struct {
    logic [1:0] ctrl;
    logic [63:0] data;
  } link_word_t;

  typedef struct {
    cell_t words;
    logic header_broken;
    logic body_broken;
    logic type_reserved;
    int cut_at;
    cut_t cut;
    logic [63:0] cut_word;
  } queued_t;

  // traffic to send, per port and lane
  queued_t pending [PORTS][LANES][$];

  // controls
  logic paused [PORTS];
  logic paced [PORTS];
  // links faster than the core clock limit every valid word, from the first word on
  logic fast_links = 1'b0;
  logic frozen [PORTS];
  int free_delay [PORTS];
  logic corrupt_credit [PORTS];
  int check_limit [PORTS][LANES];
  int send_limit [PORTS][LANES];
  logic monitor [PORTS];
  logic reset_window [PORTS];
  int fire_on [PORTS];
  queued_t fire_cell [PORTS];
  int link_error_between [PORTS];
  int stray_body_between [PORTS];
  logic silent [PORTS];
  logic [63:0] replay [PORTS][$];
  logic force_request [PORTS];
  int credit_offset [PORTS];
  logic hushed [PORTS];
  logic request_once [PORTS];
  logic flip_idle [PORTS];
  logic corrupt_next_change [PORTS];
  logic drop_next_change [PORTS];
  logic lose_requests [PORTS];
  int release_cells [PORTS];
  // raw words sent between cells ahead of anything else, one a word time
  link_word_t inject [PORTS][$];
  logic bound_ack [PORTS];

  // lowering CREDIT_LIMIT writes, kept by the port that carries the response
  typedef struct {
    logic armed;
    int tag;
    int port;
    int lane;
    int limit;
    int held_at_response;
  } lowering_t;
  lowering_t lowering [PORTS];

  // state shown to the tests
  int sent [PORTS][LANES];
  int seen_freed [PORTS][LANES];
  logic synced [PORTS];
  int received [PORTS][LANES];
  int freed [PORTS][LANES];
  int held [PORTS][LANES];
  logic need [PORTS];
  int needs_seen [PORTS];
  int cells_seen [PORTS];
  int non_credit_words [PORTS];
  int idle_words [PORTS];
  int credit_words_seen [PORTS];
  int flipped_words [PORTS];
  realtime corrupted_at [PORTS];
  longint dropped_at [PORTS];
  longint repaired_at [PORTS];
  realtime header_seen_at [PORTS];
  longint refresh_gap_max [PORTS];
  longint need_event [PORTS];
  longint first_need [PORTS];
  longint need_gap_max [PORTS];
  logic [23:0] last_credit [PORTS];
  int credit_changes [PORTS];
  int in_reset [PORTS];
  cell_t responses [PORTS][$];
  realtime request_landed [PORTS][128];
  realtime response_started [PORTS][128];
  logic [63:0] last_ack_word [PORTS];
  logic [63:0] last_request_word [PORTS];
  int quiet_left [PORTS];

  // misses of the send rule, each shown twice per port and then only counted
  typedef enum int {RULE_IDLE_FORMAT, RULE_NO_REASON, RULE_REFRESH, RULE_NEED_IDLE, RULE_NEED_AHEAD, RULE_REQUEST_IDLE, RULE_ACK_CREDIT,
                    RULE_COUNT} rule_t;
  int rule_misses [PORTS][RULE_COUNT];

  // the tile's side of each link, as seen at the pins
  typedef enum int {TILE_WAIT_REQUEST, TILE_OPEN, TILE_SYNCED} tile_sync_t;
  tile_sync_t tile_state [PORTS];
  logic [1:0] tile_seq [PORTS];
  logic tile_ack_sent [PORTS];
  int tile_ack_allowed [PORTS];
  logic tile_need_expected [PORTS];
  longint tile_need_from [PORTS];
  logic check_first_ack [PORTS];
  int cells_after_quiet [PORTS][LANES];
  logic count_seen [PORTS][LANES];
  logic [5:0] last_count [PORTS][LANES];
  int tile_request_seqs [PORTS][$];
  int need_cleared_by [PORTS];
  logic tile_owes_ack [PORTS];
  logic tile_may_request [PORTS];
  logic tile_need_possible [PORTS];
  logic tile_credit_known [PORTS];
  longint tile_last_credit [PORTS];
  longint tile_last_need [PORTS];
  logic tile_after_ack [PORTS];
  longint tile_ack_at [PORTS];
  int tile_acks_followed [PORTS];
  longint tile_ack_credit_max [PORTS];

  class links;
    static function void reset_controls();
      for (int p = 0; p < PORTS; p++) begin
        paused[p] = 1'b0;
        paced[p] = 1'b0;
        frozen[p] = 1'b0;
        free_delay[p] = 6;
        corrupt_credit[p] = 1'b0;
        monitor[p] = 1'b0;
        reset_window[p] = 1'b0;
        fire_on[p] = 0;
        link_error_between[p] = 0;
        stray_body_between[p] = 0;
        silent[p] = 1'b0;
        replay[p].delete();
        force_request[p] = 1'b0;
        credit_offset[p] = 0;
        hushed[p] = 1'b0;
        request_once[p] = 1'b0;
        flip_idle[p] = 1'b0;
        corrupt_next_change[p] = 1'b0;
        drop_next_change[p] = 1'b0;
        lose_requests[p] = 1'b0;
        release_cells[p] = 0;
        inject[p].delete();
        bound_ack[p] = 1'b0;
        lowering[p].armed = 1'b0;
        flipped_words[p] = 0;
        refresh_gap_max[p] = 0;
        need_gap_max[p] = 0;
        tile_acks_followed[p] = 0;
        tile_ack_credit_max[p] = 0;
        tile_request_seqs[p].delete();
        need_cleared_by[p] = -1;
        needs_seen[p] = 0;
        cells_seen[p] = 0;
        non_credit_words[p] = 0;
        idle_words[p] = 0;
        credit_words_seen[p] = 0;
        credit_changes[p] = 0;
        last_credit[p] = '0;
        responses[p].delete();
        for (int l = 0; l < LANES; l++) begin
          check_limit[p][l] = 16;
          send_limit[p][l] = 16;
        end
      end
    endfunction

    static function void queue_cell(int port, cell_t words);
      queued_t item;
      item.words = words;
      item.header_broken = 1'b0;
      item.body_broken = 1'b0;
      item.type_reserved = 1'b0;
      item.cut_at = 8;
      item.cut = CUT_NONE;
      item.cut_word = '0;
      pending[port][words[0][61:60]].push_back(item);
    endfunction

    static function void queue_item(int port, queued_t item);
      pending[port][item.words[0][61:60]].push_back(item);
    endfunction

    static function int queued(int port);
      int count;
      count = 0;
      for (int l = 0; l < LANES; l++)
        count += pending[port][l].size();
      return count;
    endfunction

    static function void rule_miss(int port, rule_t rule, string message);
      rule_misses[port][rule]++;
      if (rule_misses[port][rule] <= 2)
        scoreboard::fail(message);
      else
        errors++;
    endfunction

    static function void report_rule_misses();
      for (rule_t rule = RULE_IDLE_FORMAT; rule < RULE_COUNT; rule = rule_t'(rule + 1))
        for (int p = 0; p < PORTS; p++)
          if (rule_misses[p][rule] > 0)
            $display("send rule: port %0d, %s, %0d misses", p, rule.name(), rule_misses[p][rule]);
    endfunction

    static function void watch_lowering(int response_port, int tag, int port, int lane, int limit);
      lowering[response_port].armed = 1'b1;
      lowering[response_port].tag = tag;
      lowering[response_port].port = port;
      lowering[response_port].lane = lane;
      lowering[response_port].limit = limit;
      lowering[response_port].held_at_response = -1;
    endfunction

    // From the response of a lowering write on, the cells that the neighbour holds unfreed on that lane, now and at every later header,
    // must stay within the new limit. The tile answers only once its outstanding count, which is never below the held count, is within
    // the limit and starts no cell beyond it afterwards, so no cell granted under the old limit may still arrive above it.
    static function void lowering_answered(int response_port);
      int port;
      int lane;
      port = lowering[response_port].port;
      lane = lowering[response_port].lane;
      lowering[response_port].armed = 1'b0;
      lowering[response_port].held_at_response = held[port][lane];
      check_limit[port][lane] = lowering[response_port].limit;
      if (held[port][lane] > check_limit[port][lane])
        scoreboard::fail($sformatf("cycle %0d: neighbour %0d lane %0d holds %0d cells when the response to its limit %0d is seen", core_cycle,
                                   port, lane, held[port][lane], check_limit[port][lane]));
    endfunction

    static function int outstanding(int port, int lane);
      return (sent[port][lane] - seen_freed[port][lane]) & 63;
    endfunction

  endclass

endpackage
