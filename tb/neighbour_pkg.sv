`timescale 1ns/1ps

package neighbour_pkg;
  import tile_model::*;

  typedef enum int {CUT_NONE, CUT_RESET, CUT_IDLE, CUT_ERROR} cut_t;

  typedef struct {
    cell_t words;
    logic header_broken;
    logic body_broken;
    logic type_reserved;
    int cut_at;
    cut_t cut;
  } queued_t;

  // traffic to send, per port and lane
  queued_t pending [PORTS][LANES][$];

  // controls
  logic paused [PORTS];
  logic paced [PORTS];
  logic frozen [PORTS];
  int free_delay [PORTS];
  logic corrupt_credit [PORTS];
  int check_limit [PORTS][LANES];
  int send_limit [PORTS][LANES];
  logic monitor [PORTS];
  logic reset_window [PORTS];
  logic idle_forbidden;
  int fire_on [PORTS];
  queued_t fire_cell [PORTS];
  int link_error_between [PORTS];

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
  logic [23:0] last_credit [PORTS];
  int credit_changes [PORTS];
  int in_reset [PORTS];
  cell_t responses [PORTS][$];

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
      idle_forbidden = 1'b1;
    endfunction

    static function void queue_cell(int port, cell_t words);
      queued_t item;
      item.words = words;
      item.header_broken = 1'b0;
      item.body_broken = 1'b0;
      item.type_reserved = 1'b0;
      item.cut_at = 8;
      item.cut = CUT_NONE;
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

    static function int outstanding(int port, int lane);
      return (sent[port][lane] - seen_freed[port][lane]) & 63;
    endfunction

  endclass

endpackage
