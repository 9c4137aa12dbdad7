`timescale 1ns/1ps

package tile_tests;
  import tile_model::*;
  import neighbour_pkg::*;

  string test_name;
  real core_period;
  real tx_period;
  real rx_period [PORTS];
  logic core_reset_n;
  logic tx_reset_n;
  logic [PORTS-1:0] rx_reset_n;
  logic test_mode;
  int held_samples;
  longint rx_edges [PORTS];
  int tag_counter;
  int access_tag [PORTS];
  int response_wait = 1500;
  int lowered_limits [LANES] = '{3, 5, 7, 9};
  logic [31:0] route_shifts [3] = '{32'd3, 32'd6, 32'd10};
  logic [7:0] unknown_operations [PORTS] = '{8'h00, 8'h03, 8'h81, 8'h42, 8'hff, 8'h04, 8'h82, 8'h10};

  class tile_test;

    // a reset pin falls clear of any tx edge, because one on the edge is a race that hardware never resolves the same way twice
    static task clear_of_tx_edge();
      longint seen;
      seen = tx_edges;
      wait (tx_edges > seen);
      #0.4;
    endtask

    // distance from a time to the nearest edge of a clock whose first edge rises at first
    static function real edge_clearance(realtime time_ns, real first, real period);
      real phase;
      phase = (time_ns - first) - $floor((time_ns - first) / (period / 2.0)) * (period / 2.0);
      return phase < period / 2.0 - phase ? phase : period / 2.0 - phase;
    endfunction

    static function realtime next_rising(realtime time_ns, real first, real period);
      return first + $ceil((time_ns - first) / period) * period;
    endfunction

    static task wait_core(int cycles);
      longint target;
      target = core_cycle + cycles;
      wait (core_cycle >= target);
    endtask

    static function void finish_run();
      links::report_rule_misses();
      report_ack_credit();
      if (errors == 0) begin
        $display("%0t test %s done, %0d cells tracked", $realtime, test_name, next_id - 1);
        $display("BENCH PASS");
      end else begin
        $display("%0t test %s: %0d errors", $realtime, test_name, errors);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    static function void report_ack_credit();
      int followed;
      longint most;
      followed = 0;
      most = 0;
      for (int p = 0; p < PORTS; p++) begin
        followed += tile_acks_followed[p];
        if (tile_ack_credit_max[p] > most)
          most = tile_ack_credit_max[p];
      end
      $display("credit after ACK: %0d ACKs of the tile followed by a credit word, at most %0d word times later on an idle link (bound %0d)",
               followed, most, ack_credit_words(core_period, tx_period));
    endfunction

    // configuration access
    static function queued_t request_item(int lane, int op, logic [11:0] address, logic [31:0] data, int tag);
      queued_t item;
      item.words = '0;
      item.words[0] = config_header(TYPE_REQUEST, 2'(lane), 3'd0, 3'd0, 15'h0, 15'h0, 7'(tag));
      item.words[1] = {8'(op), address, 12'h0, data};
      for (int k = 2; k < 7; k++)
        item.words[k] = {16'h0, scoreboard::next_random(), 16'(scoreboard::next_random())};
      item.words[7] = {32'h0, scoreboard::next_random()};
      item.header_broken = 1'b0;
      item.body_broken = 1'b0;
      item.type_reserved = 1'b0;
      item.cut_at = 8;
      item.cut = CUT_NONE;
      return item;
    endfunction

    static function int new_tag();
      tag_counter = (tag_counter + 1) % 128;
      return tag_counter;
    endfunction

    static task await_response(int port, int lane, int tag, int op, logic [11:0] address, logic [31:0] data,
                                  logic check_value, output logic [7:0] status, output logic [31:0] value);
      int waited;
      int index;
      cell_t response;
      logic [7:0] expected_status;
      waited = 0;
      index = -1;
      status = 8'hff;
      value = '0;
      while (index < 0 && waited < response_wait) begin
        wait_core(1);
        waited++;
        foreach (responses[port][i])
          if (index < 0 && responses[port][i][0][14:8] == 7'(tag))
            index = i;
      end
      if (index < 0) begin
        scoreboard::fail($sformatf("no response on port %0d to tag %0d (op %0d address %h)", port, tag, op, address));
        return;
      end
      response = responses[port][index];
      responses[port].delete(index);
      expected_status = response_status(8'(op), address);
      status = response[1][63:56];
      value = response[1][31:0];
      if (response[0][63:62] != TYPE_RESPONSE || response[0][61:60] != 2'(lane) || response[0][50:8] != {3'd0, 3'd0, 15'h0, 15'h0, 7'(tag)})
        scoreboard::fail($sformatf("port %0d response header %h to tag %0d on lane %0d", port, response[0], tag, lane));
      if (status != expected_status || response[1][55:44] != address || response[1][43:32] != 12'h0)
        scoreboard::fail($sformatf("port %0d response word 1 %h, expected status %0d address %h", port, response[1], expected_status, address));
      if (expected_status == 8'd2 && value != 32'h0)
        scoreboard::fail($sformatf("port %0d unknown op answered with data %h", port, value));
      if (check_value && expected_status == 8'd0 && value != data)
        scoreboard::fail($sformatf("port %0d register %h reads %h, expected %h", port, address, value, data));
      for (int k = 2; k < 7; k++)
        if (response[k] != 64'h0)
          scoreboard::fail($sformatf("port %0d response word %0d is %h", port, k, response[k]));
      if (response[7][31:0] != 32'h0)
        scoreboard::fail($sformatf("port %0d response payload %h", port, response[7][31:0]));
    endtask

    // one request and its response, the model updated on success
    static task access(int port, int lane, int op, logic [11:0] address, logic [31:0] data, output logic [31:0] value);
      int tag;
      logic [7:0] status;
      logic [31:0] expected;
      tag = new_tag();
      access_tag[port] = tag;
      expected = op == 2 ? data : scoreboard::register_value(address);
      if (op == 2)
        case (address) inside
          12'h000, 12'h001: expected = {16'h0, data[15:0]};
          12'h002: expected = {28'h0, data[3:0]};
          [12'h010:12'h017]: expected = {24'h0, data[7:0]};
          [12'h020:12'h03f]: expected = {26'h0, data[5:0]};
          default: ;
        endcase
      links::queue_item(port, request_item(lane, op, address, data, tag));
      await_response(port, lane, tag, op, address, expected, 1'b1, status, value);
      if (status == 8'd0 && op == 2)
        scoreboard::register_write(address, data);
    endtask

    static task write_register(int port, logic [11:0] address, logic [31:0] data);
      logic [31:0] value;
      access(port, 0, 2, address, data, value);
    endtask

    // writes to different registers from ports 0 to 4 at once
    static task write_parallel(logic [11:0] addresses [5], logic [31:0] values [5]);
      int tags [5];
      logic [7:0] status;
      logic [31:0] value;
      for (int p = 0; p < 5; p++) begin
        tags[p] = new_tag();
        links::queue_item(p, request_item(0, 2, addresses[p], values[p], tags[p]));
      end
      for (int p = 0; p < 5; p++) begin
        await_response(p, 0, tags[p], 2, addresses[p], values[p], 1'b1, status, value);
        scoreboard::register_write(addresses[p], values[p]);
      end
    endtask

    // every destination goes down, port in dest[2:0]
    static task configure_identity();
      write_register(0, 12'h003, 32'hfedcba98);
    endtask

    // start from reset with all links synchronized
    static task initialize();
      scoreboard::reset_registers();
      scoreboard::reset_scoreboard();
      links::reset_controls();
      tag_counter = 0;

      // the reset pins start high, so the asynchronous assertion sees a falling edge
      // they fall ahead of the first clock edge, because from a random start the reset synchronizers may read as released and the
      // design's own assertions would judge state that no reset has set
      #0.05;
      core_reset_n = 1'b0;
      tx_reset_n = 1'b0;
      rx_reset_n = '0;
      wait_core(25);
      #0.2;
      core_reset_n = 1'b1;
      tx_reset_n = 1'b1;
      rx_reset_n = '1;
      for (int p = 0; p < PORTS; p++)
        monitor[p] = 1'b1;
      for (int waited = 0; waited < 2000; waited++) begin
        logic all_synced;
        all_synced = 1'b1;
        for (int p = 0; p < PORTS; p++)
          all_synced = all_synced && synced[p] && !need[p] && tile_state[p] == TILE_SYNCED;
        if (all_synced)
          break;
        wait_core(1);
      end
      for (int p = 0; p < PORTS; p++)
        if (!synced[p] || need[p])
          scoreboard::fail($sformatf("port %0d link did not synchronize after reset", p));
    endtask

    static function logic [15:0] destination(int out_port);
      return {13'(scoreboard::next_random()), 3'(out_port)};
    endfunction

    static function void send_data(int port, int lane, int out_port);
      links::queue_cell(port, scoreboard::new_data_cell(port, 2'(lane), destination(out_port), 16'(scoreboard::next_random())));
    endfunction

    static function logic traffic_sent();
      for (int p = 0; p < PORTS; p++)
        if (links::queued(p) > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    static function logic traffic_done();
      return traffic_sent() && scoreboard::undelivered(1'b0) == 0;
    endfunction

    // gives up once nothing has been sent or delivered for 800 cycles, so a lost cell is reported within the watchdog
    static task drain(int limit_cycles);
      int waited;
      int still;
      int progress;
      int last_progress;
      waited = 0;
      still = 0;
      last_progress = -1;
      while (!traffic_done() && waited < limit_cycles && still < 800) begin
        wait_core(16);
        waited += 16;
        progress = deliveries + sends;
        still = progress == last_progress ? still + 16 : 0;
        last_progress = progress;
      end
      wait_core(60);
    endtask

    // no cells for a while: every link carries idle words and a refresh every 64 word times
    static task quiet_links(string what, int cycles);
      int credit_start [PORTS];
      int idle_start [PORTS];
      int other_start [PORTS];
      int credit_count;
      int idle_count;
      int other_count;
      int words;
      int fewest;
      int most;
      for (int p = 0; p < PORTS; p++) begin
        credit_start[p] = credit_words_seen[p];
        idle_start[p] = idle_words[p];
        other_start[p] = non_credit_words[p];
      end
      wait_core(cycles);
      fewest = 1 << 30;
      most = 0;
      for (int p = 0; p < PORTS; p++) begin
        credit_count = credit_words_seen[p] - credit_start[p];
        idle_count = idle_words[p] - idle_start[p];
        other_count = non_credit_words[p] - other_start[p];
        words = credit_count + idle_count + other_count;
        if (credit_count < fewest)
          fewest = credit_count;
        if (credit_count > most)
          most = credit_count;
        if (other_count != 0)
          scoreboard::fail($sformatf("%s: port %0d sent %0d cell words on a link with no cells", what, p, other_count));
        if (credit_count < words / REFRESH_WORDS || credit_count > words / REFRESH_WORDS + 1)
          scoreboard::fail($sformatf("%s: port %0d sent %0d credit words and %0d idle words in %0d word times", what, p, credit_count,
                                     idle_count, words));
      end
      $display("%s: every link carried idle words but for %0d to %0d credit words in %0d word times", what, fewest, most, words);
    endtask

    // every credit returned in both directions
    static task check_credit_balance();
      logic balanced;
      for (int waited = 0; waited < 600; waited += 8) begin
        balanced = 1'b1;
        for (int p = 0; p < PORTS; p++)
          for (int l = 0; l < LANES; l++)
            if (links::outstanding(p, l) != 0 || held[p][l] != 0)
              balanced = 1'b0;
        if (balanced)
          break;
        wait_core(8);
      end
      for (int p = 0; p < PORTS; p++)
        for (int l = 0; l < LANES; l++) begin
          if (links::outstanding(p, l) != 0)
            scoreboard::fail($sformatf("port %0d lane %0d: %0d credits never returned (sent %0d, freed %0d)", p, l, links::outstanding(p, l), sent[p][l],
                           seen_freed[p][l]));
          if (held[p][l] != 0)
            scoreboard::fail($sformatf("neighbour %0d lane %0d still holds %0d cells", p, l, held[p][l]));
        end
    endtask

    // the error counters of every port against the model, one request per port at a time
    static task check_counters(logic check_crc);
      int tags [PORTS];
      logic [7:0] status;
      logic [31:0] value;
      logic [31:0] expected [PORTS];
      for (int group = 0; group < 3; group++) begin
        logic [11:0] base;
        base = group == 0 ? 12'h040 : group == 1 ? 12'h048 : 12'h050;
        if (group == 1 && !check_crc)
          continue;
        for (int p = 0; p < PORTS; p++) begin
          expected[p] = group == 0 ? header_errors[p] : group == 1 ? crc_errors[p] : discards[p];
          expected[p][31:16] = '0;
          tags[p] = new_tag();
          links::queue_item(p, request_item(1, 1, 12'(base + p), 32'h0, tags[p]));
        end
        for (int p = 0; p < PORTS; p++) begin
          // a cell cut by a receive reset before its release is discarded and counted, one cut after it is not
          if (group == 2 && discard_slack[p] > 0) begin
            await_response(p, 1, tags[p], 1, 12'(base + p), expected[p], 1'b0, status, value);
            if (value < expected[p] || value > expected[p] + 32'(discard_slack[p]))
              scoreboard::fail($sformatf("port %0d DISCARDS reads %0d, expected %0d to %0d", p, value, expected[p], expected[p] + discard_slack[p]));
          end else begin
            await_response(p, 1, tags[p], 1, 12'(base + p), expected[p], 1'b1, status, value);
          end
        end
      end
    endtask

    static task conclude(logic counters);
      drain(6000);
      check_no_responses("responses that no request waits for");
      void'(scoreboard::undelivered(1'b1));
      scoreboard::check_lane_map_epochs();
      check_credit_balance();
      if (counters)
        check_counters(1'b1);
    endtask

    // arrival times of the cells delivered to one port, in order
    static function void arrivals(int port, ref realtime times [$]);
      times.delete();
      for (int id = 1; id < next_id; id++)
        if (records[id].delivered != 0 && records[id].arrival_port == port)
          times.push_back(records[id].arrival_time);
      times.sort();
    endfunction

    // CREDIT_LIMIT of every lane, each port writing its own four
    static task set_credit_limits(int limit);
      int tags [PORTS];
      logic [7:0] status;
      logic [31:0] value;
      // a raised limit is checked from the request on, a lowered one from its response
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (limit > check_limit[p][l])
            check_limit[p][l] = limit;
          tags[p] = new_tag();
          links::queue_item(p, request_item(l, 2, 12'(12'h020 + 4 * p + l), 32'(limit), tags[p]));
        end
        for (int p = 0; p < PORTS; p++) begin
          await_response(p, l, tags[p], 2, 12'(12'h020 + 4 * p + l), 32'(limit), 1'b1, status, value);
          scoreboard::register_write(12'(12'h020 + 4 * p + l), 32'(limit));
          check_limit[p][l] = limit;
        end
      end
    endtask

    // waits up to 600 cycles until every frozen neighbour holds count cells on the lane, or on every lane for -1
    static task hold_until(int lane, int count);
      logic reached;
      for (int waited = 0; waited < 600; waited += 4) begin
        reached = 1'b1;
        for (int p = 0; p < PORTS; p++)
          for (int l = 0; l < LANES; l++)
            if ((lane < 0 || l == lane) && held[p][l] < count)
              reached = 1'b0;
        if (reached)
          break;
        wait_core(4);
      end
    endtask

    static function void check_held(int lane, int count, string what);
      for (int p = 0; p < PORTS; p++)
        for (int l = 0; l < LANES; l++)
          if ((lane < 0 || l == lane) && held[p][l] != count)
            scoreboard::fail($sformatf("%s: neighbour %0d holds %0d cells on lane %0d, expected %0d", what, p, held[p][l], l, count));
    endfunction

    static function void check_no_responses(string what);
      for (int p = 0; p < PORTS; p++)
        if (responses[p].size() != 0) begin
          scoreboard::fail($sformatf("%s: %0d responses on port %0d, tag %0d first", what, responses[p].size(), p, responses[p][0][0][14:8]));
          responses[p].delete();
        end
    endfunction

    // each port lowers the limit of the next port's lane while its frozen neighbour holds more cells, so no response may come until
    // the neighbours free cells again
    static task lower_limits(int l, int limit);
      int lowered [PORTS];
      logic [7:0] status;
      logic [31:0] value;
      for (int r = 0; r < PORTS; r++) begin
        lowered[r] = new_tag();
        links::queue_item(r, request_item((l + 1) % LANES, 2, 12'(12'h020 + 4 * ((r + 1) % PORTS) + l), 32'(limit), lowered[r]));
      end
      // a write that lowers nothing is answered within about 80 cycles
      wait_core(120);
      check_no_responses("lowered limit answered while the count is negative");
      for (int p = 0; p < PORTS; p++)
        frozen[p] = 1'b0;
      for (int r = 0; r < PORTS; r++) begin
        await_response(r, (l + 1) % LANES, lowered[r], 2, 12'(12'h020 + 4 * ((r + 1) % PORTS) + l), 32'(limit), 1'b1, status, value);
        scoreboard::register_write(12'(12'h020 + 4 * ((r + 1) % PORTS) + l), 32'(limit));
        check_limit[(r + 1) % PORTS][l] = limit;
      end
    endtask

    // sixteen cells of every input lane held in the buffer behind outputs limited to one cell a lane
    static task full_credit_transfer();
      logic filled;
      set_credit_limits(1);

      // the responses must be freed before the outputs stop freeing
      wait_core(30);
      for (int p = 0; p < PORTS; p++)
        frozen[p] = 1'b1;
      for (int i = 0; i < 17; i++)
        for (int p = 0; p < PORTS; p++)
          for (int l = 0; l < LANES; l++)
            send_data(p, l, (p + 1) % PORTS);
      for (int waited = 0; waited < 3000; waited += 16) begin
        filled = 1'b1;
        for (int p = 0; p < PORTS; p++)
          for (int l = 0; l < LANES; l++)
            if (pending[p][l].size() != 0 || held[p][l] != 1 || links::outstanding(p, l) != 16)
              filled = 1'b0;
        if (filled)
          break;
        wait_core(16);
      end
      wait_core(60);
      for (int p = 0; p < PORTS; p++)
        for (int l = 0; l < LANES; l++) begin
          if (pending[p][l].size() != 0 || links::outstanding(p, l) != 16)
            scoreboard::fail($sformatf("full credit: port %0d lane %0d has %0d cells queued and %0d outstanding, expected 0 and 16", p, l,
                                       pending[p][l].size(), links::outstanding(p, l)));
          if (held[p][l] != 1)
            scoreboard::fail($sformatf("full credit: neighbour %0d lane %0d holds %0d cells, expected 1", p, l, held[p][l]));
        end

      // one more cell per input lane waits for credit, so the first frees of the full buffer are followed by allocations
      for (int p = 0; p < PORTS; p++)
        for (int l = 0; l < LANES; l++)
          send_data(p, l, (p + 2) % PORTS);
      for (int p = 0; p < PORTS; p++)
        frozen[p] = 1'b0;
      set_credit_limits(16);
      drain(4000);
    endtask

    // steady traffic on every port toward rotating outputs
    static function void background_traffic(int cells);
      for (int i = 0; i < cells; i++)
        for (int p = 0; p < PORTS; p++)
          send_data(p, i % LANES, (p + 1 + i / 4) % PORTS);
    endfunction

    // tests
    static task run_workload();
      realtime times [$];
      real busy;
      real lowest;
      initialize();
      configure_identity();
      for (int i = 0; i < 96; i++)
        for (int p = 0; p < PORTS; p++)
          send_data(p, i % LANES, (p + (i < 48 ? 3 : 5)) % PORTS);
      drain(8000);
      lowest = 1.0;
      for (int q = 0; q < PORTS; q++) begin
        arrivals(q, times);
        if (times.size() < 90) begin
          scoreboard::fail($sformatf("workload: only %0d cells reached port %0d", times.size(), q));
          continue;
        end
        busy = (times.size() - 21) * 8.0 * tx_period / (times[times.size() - 11] - times[10]);
        if (busy < lowest)
          lowest = busy;
      end
      $display("FIGURE link_busy_pct %.2f", lowest * 100.0);
      if (lowest < 0.96)
        scoreboard::fail($sformatf("workload: a transmit link carried cells only %.1f%% of the time", lowest * 100.0));
      conclude(1'b1);
    endtask

    static task run_rate();
      realtime times [$];
      real slots;
      real total;
      fast_links = 1'b1;
      initialize();
      configure_identity();
      for (int p = 0; p < PORTS; p++)
        paced[p] = 1'b1;
      for (int i = 0; i < 100; i++)
        for (int p = 0; p < PORTS; p++)
          send_data(p, i % LANES, (p + 3) % PORTS);
      drain(8000);
      total = 0.0;
      for (int q = 0; q < PORTS; q++) begin
        arrivals(q, times);
        if (times.size() != 100) begin
          scoreboard::fail($sformatf("rate: %0d cells reached port %0d", times.size(), q));
          continue;
        end
        slots = $floor((times[80] - times[20]) / (8.0 * core_period) + 0.5);
        if (slots > 61.0)
          scoreboard::fail($sformatf("rate: port %0d took %0.0f slot periods for 60 cells", q, slots));
        total += 60.0 * 512.0 / (slots * 8.0 * core_period);
      end
      $display("FIGURE core_gbps %.1f", total);
      conclude(1'b0);
    endtask

    // every input, output and arrival phase of the slot schedule on an idle tile
    static task run_latency();
      real worst;
      real best;
      real latency;
      int first_id;
      int ids [PORTS];
      int push_phase [PORTS];
      int delay [PORTS];
      bit covered [PORTS][PORTS][8];
      int missing;
      initialize();
      configure_identity();
      first_id = next_id;
      for (int p = 0; p < PORTS; p++) begin
        delay[p] = 1;
        for (int q = 0; q < PORTS; q++)
          for (int phase = 0; phase < 8; phase++)
            covered[p][q][phase] = 1'b0;
      end
      missing = 512;
      for (int round = 0; round < 120 && missing > 0; round++) begin
        for (int p = 0; p < PORTS; p++) begin
          int q;
          q = (p + round) % PORTS;
          push_phase[p] = -1;
          for (int phase = 0; phase < 8; phase++)
            if (!covered[p][q][(phase + round) % 8] && push_phase[p] < 0)
              push_phase[p] = ((phase + round) % 8 - delay[p] + 8) % 8;
        end

        // the header leaves on the first receive edge after the push
        while (core_cycle % 8 != 0)
          wait_core(1);
        for (int phase = 0; phase < 8; phase++) begin
          for (int p = 0; p < PORTS; p++)
            if (push_phase[p] == phase) begin
              ids[p] = next_id;
              send_data(p, round % LANES, (p + round) % PORTS);
            end
          wait_core(1);
        end
        wait_core(20);
        for (int p = 0; p < PORTS; p++) begin
          int q;
          int phase;
          if (push_phase[p] < 0 || records[ids[p]].sent_time == 0)
            continue;
          q = (p + round) % PORTS;
          phase = int'(records[ids[p]].sent_cycle % 8);
          delay[p] = (phase - push_phase[p] + 8) % 8;
          if (!covered[p][q][phase])
            missing--;
          covered[p][q][phase] = 1'b1;
        end
      end
      drain(2000);
      worst = 0.0;
      best = 1000.0;
      for (int id = first_id; id < next_id; id++)
        if (records[id].delivered != 0) begin
          latency = records[id].arrival_time - records[id].sent_time;
          if (latency > worst)
            worst = latency;
          if (latency < best)
            best = latency;
        end
      $display("latency: %0d cells, %0d of 512 input, output and phase combinations missing", next_id - first_id, missing);
      $display("FIGURE latency_max_ns %.2f", worst);
      $display("FIGURE latency_min_ns %.2f", best);
      if (missing > 0)
        scoreboard::fail($sformatf("latency: %0d combinations of input, output and slot phase not reached", missing));
      // an idle tile that takes 100 ns has held a cell back
      if (worst > 100.0)
        scoreboard::fail($sformatf("latency: %.1f ns pin to pin on an idle tile", worst));
      conclude(1'b0);
    endtask

    static function void check_fired(int port);
      if (fire_on[port] != 0)
        scoreboard::fail($sformatf("port %0d: the armed cell never started after the reset", port));
      fire_on[port] = 0;
    endfunction

    static task arm_request(int port, int lane, int op, logic [11:0] address, logic [31:0] data, output int tag);
      tag = new_tag();
      fire_cell[port] = request_item(lane, op, address, data, tag);
    endtask

    static task run_reset_core();
      int tags [PORTS];
      logic route_written;
      realtime released;
      logic [1:0] request_seq;
      initialize();
      configure_identity();
      for (int i = 0; i < 40; i++)
        for (int p = 0; p < 6; p++)
          send_data(p, i % LANES, (p + 1 + i / 4) % PORTS);

      // C4 and C5: ports 6 and 7 keep sending cells through the reset, which the tile discards at the header
      for (int i = 0; i < 120; i++)
        for (int p = 6; p < PORTS; p++)
          links::queue_cell(p, scoreboard::new_forwarded_config(p, TYPE_RESPONSE, 2'(i % LANES), 3'd0, 3'd0, 15'h0, 15'h0));
      wait_core(150);

      // C5: the reset follows at once the ACK that port 7 answered
      force_request[7] = 1'b1;
      for (int waited = 0; waited < 400 && (force_request[7] || synced[7]); waited++)
        wait_core(1);
      for (int waited = 0; waited < 400 && !synced[7]; waited++)
        wait_core(1);
      if (!synced[7])
        scoreboard::fail("C5: the tile never answered the REQUEST of port 7");
      request_seq = last_request_word[7][61:60];

      // C1: the held ACK of the exchange at initialization, after the tile's first cell on port 2
      if (cells_seen[2] == 0)
        scoreboard::fail("C1: the tile sent no cell on port 2 before the reset");
      for (int p = 0; p < PORTS; p++) begin
        tile_request_seqs[p].delete();
        need_cleared_by[p] = -1;
        reset_window[p] = 1'b1;
        if (p < 6)
          paused[p] = 1'b1;
      end
      clear_of_tx_edge();
      core_reset_n = 1'b0;
      wait_core(40);
      scoreboard::reset_registers();
      arm_request(0, 0, 2, 12'h003, 32'hfedcba98, tags[0]);
      for (int p = 1; p < 6; p++)
        arm_request(p, p % LANES, 1, 12'(12'h010 + p), 32'h0, tags[p]);
      for (int p = 0; p < 6; p++)
        fire_on[p] = 1;
      #0.37;
      released = $realtime;
      core_reset_n = 1'b1;
      $display("%0t core reset released", $realtime);

      // C4: a duplicate of port 6's last REQUEST right after the reset ends
      replay[6].push_back(last_request_word[6]);
      scoreboard::allow_loss(-1, released - 0.001);
      wait_core(100);
      replay[2].push_back(last_ack_word[2]);
      wait_core(200);
      for (int p = 0; p < PORTS; p++) begin
        reset_window[p] = 1'b0;
        check_fired(p);
      end

      // the armed requests are answered together, and a lost route write is repeated so that the rest of the run still checks
      for (int waited = 0; waited < 1500; waited++) begin
        logic all_answered;
        all_answered = 1'b1;
        for (int p = 0; p < 6; p++) begin
          logic found;
          found = 1'b0;
          foreach (responses[p][i])
            found = found || responses[p][i][0][14:8] == 7'(tags[p]);
          all_answered = all_answered && found;
        end
        if (all_answered)
          break;
        wait_core(1);
      end
      response_wait = 1;
      for (int p = 0; p < 6; p++) begin
        logic [7:0] status;
        logic [31:0] value;
        if (p == 0) begin
          await_response(0, 0, tags[0], 2, 12'h003, 32'hfedcba98, 1'b1, status, value);
          route_written = status == 8'd0;
        end else
          await_response(p, p % LANES, tags[p], 1, 12'(12'h010 + p), 32'he4, 1'b1, status, value);
      end
      response_wait = 1500;
      for (int p = 0; p < 6; p++)
        paused[p] = 1'b0;
      if (route_written)
        scoreboard::register_write(12'h003, 32'hfedcba98);
      else
        configure_identity();
      drain(3000);
      if (tile_request_seqs[2].size() == 0 || tile_request_seqs[2][0] != 0)
        scoreboard::fail($sformatf("C1: port 2 sent %0d requests after the reset, the first not with seq 0", tile_request_seqs[2].size()));
      if (need_cleared_by[6] < 0)
        scoreboard::fail("C4: the tile's need on port 6 was never cleared by a REQUEST");
      if (need_cleared_by[7] != int'(request_seq + 2'd1))
        scoreboard::fail($sformatf("C5: the tile's need on port 7 was cleared by seq %0d, expected %0d", need_cleared_by[7], request_seq + 2'd1));
      wait_core(100);
      quiet_links("after the core reset", 200);
      full_credit_transfer();
      conclude(1'b1);
    endtask

    // Transmit reset pulses shorter than a core cycle under traffic on every port, each falling and rising between two core edges
    // with a tx_clk edge between its rise and the next core edge. Every port must resynchronize its sending direction, and no cell
    // may arrive twice.
    static task transmit_pulses();
      real widths [9] = '{0.05, 0.13, 0.13, 0.3, 0.45, 0.6, 0.75, 0.85, 0.2};
      real places [9] = '{0.1, 0.5, 0.9, 0.3, 0.7, 0.2, 0.8, 0.5, 0.4};
      int requests [PORTS];
      realtime fall;
      realtime rise;
      realtime next_core;
      logic placed;
      foreach (widths[pulse]) begin
        background_traffic(6);
        wait_core(60);
        for (int p = 0; p < PORTS; p++) begin
          requests[p] = tile_request_seqs[p].size();
          reset_window[p] = 1'b1;
        end

        placed = 1'b0;
        for (int tries = 0; tries < 2000 && !placed; tries++) begin
          wait_core(1);
          fall = $realtime + 0.02 + places[pulse] * (core_period - widths[pulse] - 0.04);
          rise = fall + widths[pulse];
          next_core = $realtime + core_period;
          placed = next_rising(rise, 0.4, tx_period) < next_core - 0.02 && edge_clearance(fall, 0.4, tx_period) > 0.02
                   && edge_clearance(rise, 0.4, tx_period) > 0.02 && edge_clearance(fall, 0.25, core_period) > 0.02
                   && edge_clearance(rise, 0.25, core_period) > 0.02;
        end
        if (!placed)
          scoreboard::fail($sformatf("transmit pulse %0d could not be placed", pulse));
        #(fall - $realtime);
        tx_reset_n = 1'b0;
        #(widths[pulse]);
        tx_reset_n = 1'b1;
        $display("%0t transmit reset pulse of %.2f ns", $realtime, widths[pulse]);
        scoreboard::allow_loss(-1, $realtime);

        wait_core(150);
        for (int p = 0; p < PORTS; p++) begin
          reset_window[p] = 1'b0;
          if (tile_request_seqs[p].size() == requests[p])
            scoreboard::fail($sformatf("transmit pulse of %.2f ns: port %0d sent no REQUEST after it", widths[pulse], p));
        end
      end
      drain(3000);
    endtask

    static task run_reset_tx();
      realtime released;
      int lost [PORTS];
      logic [1:0] duplicate_seq [PORTS];
      initialize();
      configure_identity();
      background_traffic(48);
      wait_core(200);

      // C2: the tile synchronized on the ACK at initialization, which is held back as a duplicate
      for (int p = 0; p < PORTS; p++) begin
        if (cells_seen[p] == 0)
          scoreboard::fail($sformatf("C2: the tile sent no cell on port %0d before the transmit resets", p));
        duplicate_seq[p] = last_ack_word[p][61:60];
        tile_request_seqs[p].delete();
        silent[p] = 1'b1;
        reset_window[p] = 1'b1;
        paused[p] = 1'b1;
      end
      for (int pulse = 0; pulse < 3; pulse++) begin
        clear_of_tx_edge();
        tx_reset_n = 1'b0;
        wait_core(12);
        #0.3;
        tx_reset_n = 1'b1;
        wait_core(60);
      end
      clear_of_tx_edge();
      tx_reset_n = 1'b0;
      wait_core(30);
      for (int p = 0; p < PORTS; p++) begin
        fire_cell[p].words = scoreboard::new_data_cell(p, 2'(p % LANES), destination((p + 2) % PORTS), 16'(scoreboard::next_random()));
        fire_cell[p].header_broken = 1'b0;
        fire_cell[p].body_broken = 1'b0;
        fire_cell[p].type_reserved = 1'b0;
        fire_cell[p].cut_at = 8;
        fire_cell[p].cut = CUT_NONE;
      end
      wait_core(10);
      for (int p = 0; p < PORTS; p++)
        fire_on[p] = 2;
      #0.41;
      released = $realtime;
      tx_reset_n = 1'b1;
      $display("%0t transmit reset released", $realtime);
      scoreboard::allow_loss(-1, released - 0.001);
      wait_core(60);
      for (int p = 0; p < PORTS; p++) begin
        check_fired(p);
        replay[p].push_back(last_ack_word[p]);
      end
      wait_core(80);
      for (int p = 0; p < PORTS; p++) begin
        silent[p] = 1'b0;
        paused[p] = 1'b0;
      end
      wait_core(30);
      for (int p = 0; p < PORTS; p++)
        reset_window[p] = 1'b0;
      drain(4000);
      for (int p = 0; p < PORTS; p++) begin
        if (tile_request_seqs[p].size() == 0)
          scoreboard::fail($sformatf("C2: port %0d sent no REQUEST after the transmit resets", p));
        foreach (tile_request_seqs[p][i])
          if (tile_request_seqs[p][i] != int'(duplicate_seq[p] + 2'd1))
            scoreboard::fail($sformatf("C2: port %0d REQUEST seq %0d after the transmit resets, expected %0d", p, tile_request_seqs[p][i],
                                       duplicate_seq[p] + 2'd1));
      end
      for (int p = 0; p < PORTS; p++)
        lost[p] = 0;
      for (int id = 1; id < next_id; id++)
        if (records[id].fate == FATE_EITHER && records[id].delivered == 0)
          lost[records[id].out_port]++;
      for (int p = 0; p < PORTS; p++)
        if (lost[p] > 5)
          scoreboard::fail($sformatf("transmit reset lost %0d cells toward port %0d, beyond the transmit FIFO and the link", lost[p], p));
      wait_core(100);
      quiet_links("after the transmit resets", 200);

      // a REQUEST sent once, at every distance before a transmit reset, still gets its ACK
      for (int pulse = 0; pulse < 8; pulse++) begin
        for (int p = 0; p < PORTS; p++) begin
          hushed[p] = 1'b1;
          force_request[p] = 1'b1;
          reset_window[p] = 1'b1;
        end
        wait_core(8);
        for (int cycle = 0; cycle < 24; cycle++) begin
          for (int p = 0; p < PORTS; p++)
            if (cycle == 23 - 3 * ((p + pulse) % PORTS))
              request_once[p] = 1'b1;
          wait_core(1);
        end
        clear_of_tx_edge();
        tx_reset_n = 1'b0;
        wait_core(12);
        #0.3;
        tx_reset_n = 1'b1;
        wait_core(50);
        for (int p = 0; p < PORTS; p++) begin
          if (!synced[p])
            scoreboard::fail($sformatf("port %0d: a REQUEST %0d cycles before a transmit reset got no ACK", p, 3 * ((p + pulse) % PORTS) + 1));
          hushed[p] = 1'b0;
          reset_window[p] = 1'b0;
        end
      end
      transmit_pulses();
      full_credit_transfer();
      conclude(1'b1);
    endtask

    // Receive reset pulses on port 6 shorter than a core cycle, placed between two of its receive edges at spread phases, half of
    // them in mid-traffic and half after 16 ns of a quiet link. No cell may arrive twice, and no ACK may report more cells than the
    // link carried.
    static task receive_pulses();
      localparam int PORT = 6;
      real widths [10] = '{0.05, 0.13, 0.3, 0.5, 0.7, 0.9, 0.2, 0.05, 0.4, 0.8};
      real places [10] = '{0.9, 0.9, 0.1, 0.6, 0.4, 0.2, 0.3, 0.5, 0.8, 0.1};
      int needs;
      longint seen;
      realtime fall;
      realtime rise;
      logic quiet;
      logic placed;
      bound_ack[PORT] = 1'b1;
      foreach (widths[pulse]) begin
        quiet = pulse % 2 == 1;
        for (int i = 0; i < 6; i++)
          send_data(PORT, i % LANES, (PORT + 1 + i) % PORTS);
        background_traffic(2);
        wait_core(40);
        if (quiet) begin
          paused[PORT] = 1'b1;
          hushed[PORT] = 1'b1;
          #30;
        end
        needs = needs_seen[PORT];
        reset_window[PORT] = 1'b1;

        placed = 1'b0;
        for (int tries = 0; tries < 200 && !placed; tries++) begin
          seen = rx_edges[PORT];
          wait (rx_edges[PORT] > seen);
          fall = $realtime + 0.02 + places[pulse] * (rx_period[PORT] - widths[pulse] - 0.04);
          rise = fall + widths[pulse];
          placed = edge_clearance(fall, 0.25, core_period) > 0.02 && edge_clearance(rise, 0.25, core_period) > 0.02
                   && next_rising(fall, 0.25, core_period) + core_period > rise;
        end
        if (!placed)
          scoreboard::fail($sformatf("receive pulse %0d could not be placed", pulse));
        #(fall - $realtime);
        rx_reset_n[PORT] = 1'b0;
        #(widths[pulse]);
        rx_reset_n[PORT] = 1'b1;
        $display("%0t receive reset pulse of %.2f ns on port %0d, link quiet %0d", $realtime, widths[pulse], PORT, quiet);
        scoreboard::allow_loss_from(PORT, $realtime);
        scoreboard::lost_may_be_bad(PORT, $realtime);
        discard_slack[PORT]++;
        paused[PORT] = 1'b0;
        hushed[PORT] = 1'b0;

        for (int waited = 0; waited < 600 && (needs_seen[PORT] == needs || !synced[PORT]); waited += 4)
          wait_core(4);
        if (needs_seen[PORT] == needs || !synced[PORT])
          scoreboard::fail($sformatf("receive pulse of %.2f ns: port %0d never resynchronized (NEED seen %0d)", widths[pulse], PORT,
                                     needs_seen[PORT] != needs));
        wait_core(30);
        reset_window[PORT] = 1'b0;
      end
      bound_ack[PORT] = 1'b0;
      drain(3000);
    endtask

    static task run_reset_rx();
      realtime released;
      int requests [PORTS];
      localparam int PORT = 5;
      initialize();
      configure_identity();
      background_traffic(40);
      wait_core(200);
      #0.3;
      rx_reset_n[PORT] = 1'b0;
      paused[PORT] = 1'b1;
      wait_core(28);
      fire_cell[PORT].words = scoreboard::new_data_cell(PORT, 2'd1, destination(2), 16'(scoreboard::next_random()));
      fire_cell[PORT].header_broken = 1'b0;
      fire_cell[PORT].body_broken = 1'b0;
      fire_cell[PORT].type_reserved = 1'b0;
      fire_cell[PORT].cut_at = 8;
      fire_cell[PORT].cut = CUT_NONE;
      wait_core(14);
      fire_on[PORT] = 3;
      for (int waited = 0; waited < 10 && !rx_reset_n[PORT]; waited++)
        wait_core(1);
      released = $realtime;
      $display("%0t receive reset of port %0d released", $realtime, PORT);
      scoreboard::allow_loss_from(PORT, released - 0.001);
      discard_slack[PORT] = 1;
      scoreboard::lost_may_be_bad(PORT, released - 0.001);
      paused[PORT] = 1'b0;
      wait_core(4);
      check_fired(PORT);
      drain(4000);
      if (needs_seen[PORT] == 0)
        scoreboard::fail("receive reset: the tile never sent NEED");
      wait_core(100);
      quiet_links("after the receive reset", 200);

      // every neighbour asks for resynchronization at a different distance from a cell that the tile is about to send it, one core
      // cycle apart over more than two slot periods around the cell's latency, so that a NEED meets the tile's grant of that cell
      for (int p = 0; p < PORTS; p++)
        requests[p] = tile_request_seqs[p].size();
      for (int distance = 22; distance < 42; distance++) begin
        for (int p = 0; p < PORTS; p++)
          send_data((p + 4) % PORTS, 0, p);
        wait_core(distance);
        for (int p = 0; p < PORTS; p++)
          need[p] = 1'b1;
        wait_core(72 - distance);
      end
      drain(1000);
      for (int p = 0; p < PORTS; p++)
        if (tile_request_seqs[p].size() < requests[p] + 20)
          scoreboard::fail($sformatf("port %0d sent %0d REQUESTs for 20 NEEDs", p, tile_request_seqs[p].size() - requests[p]));
      receive_pulses();
      full_credit_transfer();
      conclude(1'b1);
    endtask

    static function queued_t data_item(int port, int lane, int out_port);
      queued_t item;
      item.words = scoreboard::new_data_cell(port, 2'(lane), destination(out_port), 16'(scoreboard::next_random()));
      item.header_broken = 1'b0;
      item.body_broken = 1'b0;
      item.type_reserved = 1'b0;
      item.cut_at = 8;
      item.cut = CUT_NONE;
      return item;
    endfunction

    static task wait_held(int port, int lane, int count);
      for (int waited = 0; waited < 1500 && held[port][lane] < count; waited += 4)
        wait_core(4);
    endtask

    static task wait_outstanding(int port, int lane, int count);
      for (int waited = 0; waited < 1500 && links::outstanding(port, lane) < count; waited += 4)
        wait_core(4);
    endtask

    // port 0 sits at its limit on lane 1 behind output 3, whose neighbour holds 16 cells; one cell is freed downstream per round,
    // first with every credit word delivered, then with the neighbour's changed CREDIT corrupted and the tile's lost
    static task credit_loss_at_limit();
      realtime freed_time [2];
      realtime tile_started [2];
      realtime neighbour_started [2];
      realtime last_header;
      int count;
      real tile_stall [2];
      real neighbour_stall [2];
      longint refresh;
      frozen[3] = 1'b1;
      for (int i = 0; i < 16; i++)
        send_data(4, 1, 3);
      wait_held(3, 1, 16);
      for (int i = 0; i < 18; i++)
        send_data(0, 1, 3);
      wait_outstanding(0, 1, 16);
      wait_core(150);
      if (held[3][1] != 16 || links::outstanding(0, 1) != 16 || pending[0][1].size() != 2)
        scoreboard::fail($sformatf("credit loss: neighbour 3 holds %0d, port 0 has %0d outstanding and %0d waiting, expected 16, 16 and 2",
                                   held[3][1], links::outstanding(0, 1), pending[0][1].size()));
      for (int round = 0; round < 2; round++) begin
        if (round == 1) begin
          corrupt_next_change[3] = 1'b1;
          drop_next_change[0] = 1'b1;
        end
        last_header = header_seen_at[3];
        count = sent[0][1];
        release_cells[3] = 1;
        for (int waited = 0; waited < 100 && release_cells[3] != 0; waited++)
          wait_core(1);
        freed_time[round] = $realtime;
        for (int waited = 0; waited < 400 && header_seen_at[3] == last_header; waited++)
          wait_core(1);
        tile_started[round] = header_seen_at[3];
        for (int waited = 0; waited < 400 && sent[0][1] == count; waited++)
          wait_core(1);
        neighbour_started[round] = $realtime;
        if (header_seen_at[3] == last_header || sent[0][1] == count) begin
          scoreboard::fail($sformatf("credit loss: round %0d never resumed (tile %0d, neighbour %0d)", round, header_seen_at[3] != last_header,
                                     sent[0][1] != count));
          break;
        end
        tile_stall[round] = (tile_started[round] - freed_time[round]) / tx_period;
        neighbour_stall[round] = (neighbour_started[round] - tile_started[round]) / tx_period;
        wait_core(20);
      end
      refresh = repaired_at[0] - dropped_at[0];
      $display("credit loss at the limit: the tile's lost CREDIT repaired after %0d word times (bound %0d)", refresh, REFRESH_WORDS);
      $display("credit loss at the limit: output 3 lane 1 resumed %.1f word times after the free, %.1f with the neighbour's CREDIT lost",
               tile_stall[0], tile_stall[1]);
      $display("credit loss at the limit: port 0 lane 1 resumed %.1f word times after the tile's cell, %.1f with the tile's CREDIT lost",
               neighbour_stall[0], neighbour_stall[1]);
      if (dropped_at[0] == 0 || repaired_at[0] == 0 || refresh > REFRESH_WORDS)
        scoreboard::fail($sformatf("credit loss: the tile's next credit word came %0d word times after the lost one", refresh));
      if (corrupted_at[3] == 0)
        scoreboard::fail("credit loss: neighbour 3 sent no changed CREDIT to corrupt");
      // one slot period of scheduling jitter on top of the refresh interval
      if (tile_stall[1] > tile_stall[0] + REFRESH_WORDS + 8.0 * core_period / tx_period + 1.0)
        scoreboard::fail($sformatf("credit loss: output 3 stalled %.1f word times after a lost CREDIT, %.1f without", tile_stall[1],
                                   tile_stall[0]));
      frozen[3] = 1'b0;
      drain(3000);
    endtask

    // idle words with valid flipped reach the tile as credit words that fail their crc-8, so no count may change
    static task flipped_idle_words();
      int seen_before;
      int sent_before;
      int needs_before [PORTS];
      int changes_before [PORTS];
      int flipped_before [PORTS];
      int flipped;
      frozen[6] = 1'b1;
      for (int i = 0; i < 33; i++)
        send_data(5, 0, 6);
      wait_held(6, 0, 16);
      wait_outstanding(5, 0, 16);
      wait_core(150);
      seen_before = seen_freed[5][0];
      sent_before = sent[5][0];
      for (int p = 0; p < PORTS; p++) begin
        needs_before[p] = needs_seen[p];
        changes_before[p] = credit_changes[p];
        flipped_before[p] = flipped_words[p];
        flip_idle[p] = 1'b1;
      end
      wait_core(300);
      flipped = 0;
      for (int p = 0; p < PORTS; p++) begin
        flip_idle[p] = 1'b0;
        flipped += flipped_words[p] - flipped_before[p];
        if (needs_seen[p] != needs_before[p])
          scoreboard::fail($sformatf("flipped idle words: port %0d sent NEED", p));
        if (credit_changes[p] != changes_before[p])
          scoreboard::fail($sformatf("flipped idle words: port %0d changed its freed counts", p));
      end
      if (seen_freed[5][0] != seen_before || sent[5][0] != sent_before || pending[5][0].size() != 1 || held[6][0] != 16)
        scoreboard::fail($sformatf("flipped idle words: port 5 lane 0 took %0d freed and sent %0d cells, %0d waiting, neighbour 6 holds %0d",
                                   (seen_freed[5][0] - seen_before) & 63, (sent[5][0] - sent_before) & 63, pending[5][0].size(),
                                   held[6][0]));
      $display("flipped idle words: %0d with valid flipped, no count changed and no cell admitted beyond the limit", flipped);
      frozen[6] = 1'b0;
      drain(3000);
    endtask

    // neighbour 0 holds 16 cells on lane 2 of the tile's link to it, and a header and then a CREDIT arrive inside its own cells, each
    // with a valid crc-8 and a freed count 16 ahead on lane 2, which the tile would take with more cells waiting for that lane
    static task misplaced_words();
      queued_t item;
      int needs;
      int follow;
      logic [63:0] word;
      logic [23:0] field;
      logic [31:0] value;
      frozen[0] = 1'b1;
      for (int i = 0; i < 24; i++)
        send_data(1 + i % 3, 2, 0);
      wait_held(0, 2, 16);
      wait_core(100);

      for (int variant = 0; variant < 2; variant++) begin
        needs = needs_seen[0];
        item = data_item(0, 1, 4);
        if (variant == 0) begin
          item.cut = CUT_HEADER;
          item.cut_at = 3;
          word = item.words[3];
          word[63:62] = TYPE_DATA;
          item.cut_word = with_credit(word, 1'b1, 2'd2, 6'(freed[0][2] + 16));
        end else begin
          item.cut = CUT_CREDIT;
          item.cut_at = 5;
          field = '0;
          for (int l = 0; l < LANES; l++)
            field[6 * l +: 6] = 6'(freed[0][l] + 16);
          item.cut_word = credit_word(KIND_CREDIT, 2'd0, field, 24'h0);
        end
        links::queue_item(0, item);
        for (int waited = 0; waited < 600 && needs_seen[0] == needs; waited += 4)
          wait_core(4);
        for (int waited = 0; waited < 600 && !synced[0]; waited += 4)
          wait_core(4);
        if (needs_seen[0] == needs || !synced[0])
          scoreboard::fail($sformatf("%s inside a cell: NEED seen %0d, neighbour 0 synced %0d", item.cut.name(), needs_seen[0] != needs,
                                     synced[0]));

        // the link carries cells again once resynchronized
        follow = next_id;
        send_data(0, 3, 4);
        for (int waited = 0; waited < 600 && records[follow].delivered == 0; waited += 4)
          wait_core(4);
        if (records[follow].delivered == 0)
          scoreboard::fail($sformatf("%s inside a cell: no cell from port 0 delivered after the resynchronization", item.cut.name()));
        if (held[0][2] != 16)
          scoreboard::fail($sformatf("%s inside a cell: neighbour 0 holds %0d cells on lane 2, expected 16", item.cut.name(), held[0][2]));
      end

      access(0, 1, 1, 12'h040, 32'h0, value);
      $display("misplaced words: HEADER_ERRORS of port 0 reads %0d, neighbour 0 still holds %0d cells on lane 2", value, held[0][2]);
      frozen[0] = 1'b0;
      drain(2000);
    endtask

    // freed counts of a neighbour, as its credit words carry them
    static function logic [23:0] freed_counts(int port);
      logic [23:0] field;
      for (int l = 0; l < LANES; l++)
        field[6 * l +: 6] = 6'(freed[port][l]);
      return field;
    endfunction

    // Bad headers on the idle link from neighbour 3, which holds the tile's cells on lane 1 and sends no credit word of its own, so
    // the tile sends more only if it takes the CREDIT behind them. A CREDIT whose ctrl reads as a header fails the header's crc-8.
    static task header_check();
      localparam int PORT = 3;
      link_word_t word;
      int bad_headers;
      int needs;
      int follow;
      int carried [LANES];
      logic [31:0] value;
      string name;
      frozen[PORT] = 1'b1;
      for (int i = 0; i < 16 + 8; i++)
        send_data(4, 1, PORT);
      wait_held(PORT, 1, 16);
      wait_core(100);

      for (int step = 0; step < 3; step++) begin
        name = step == 0 ? "bad header then CREDIT" : step == 1 ? "bad header then a cell" : "three bad headers then CREDIT";
        bad_headers = step == 2 ? 3 : 1;
        needs = needs_seen[PORT];
        hushed[PORT] = 1'b1;
        if (step != 1) begin
          release_cells[PORT] = 4;
          for (int waited = 0; waited < 100 && release_cells[PORT] != 0; waited++)
            wait_core(1);
        end
        wait_core(80);

        // every word in consecutive word times
        word.ctrl = CTRL_HEADER;
        word.data = credit_word(KIND_CREDIT, 2'd0, freed_counts(PORT), 24'h0);
        for (int i = 0; i < bad_headers; i++)
          inject[PORT].push_back(word);
        follow = next_id;
        if (step == 1)
          links::queue_cell(PORT, scoreboard::new_data_cell(PORT, 2'd2, destination(6), 16'(scoreboard::next_random())));
        else begin
          word.ctrl = CTRL_CREDIT;
          inject[PORT].push_back(word);
        end
        for (int waited = 0; waited < 400 && needs_seen[PORT] == needs; waited += 4)
          wait_core(4);
        if (needs_seen[PORT] == needs)
          scoreboard::fail($sformatf("%s: the tile never sent NEED", name));

        // the CREDIT frees four cells of the tile's lane
        if (step != 1) begin
          wait_held(PORT, 1, 16);
          if (held[PORT][1] != 16)
            scoreboard::fail($sformatf("%s: neighbour %0d holds %0d cells on lane 1 after the CREDIT, expected 16", name, PORT, held[PORT][1]));
        end

        // the ACK of the resynchronization counts every cell that the link carried
        for (int l = 0; l < LANES; l++)
          carried[l] = sent[PORT][l];
        hushed[PORT] = 1'b0;
        for (int waited = 0; waited < 400 && !synced[PORT]; waited += 4)
          wait_core(4);
        for (int l = 0; l < LANES; l++)
          if (!synced[PORT] || sent[PORT][l] != carried[l])
            scoreboard::fail($sformatf("%s: the ACK reports %0d cells on lane %0d, the link carried %0d (synced %0d)", name, sent[PORT][l], l,
                                       carried[l], synced[PORT]));
        if (step == 1) begin
          for (int waited = 0; waited < 400 && records[follow].delivered == 0; waited += 4)
            wait_core(4);
          if (records[follow].delivered == 0)
            scoreboard::fail($sformatf("%s: the cell was not forwarded", name));
        end
        // HEADER_ERRORS counts every cfg_header_error event of the partition once
        access(0, 1, 1, 12'(12'h040 + PORT), 32'h0, value);
      end
      frozen[PORT] = 1'b0;
      drain(2000);
    endtask

    static task run_errors();
      queued_t item;
      int needs;
      int truncated_first;
      int truncated;
      int missing;
      logic [31:0] value;
      initialize();
      configure_identity();

      // header errors on port 1, body errors on port 2
      for (int i = 0; i < 12; i++) begin
        send_data(1, i % LANES, 4);
        send_data(2, i % LANES, 5);
        if (i == 3 || i == 8) begin
          item = data_item(1, i % LANES, 4);
          item.header_broken = i == 3;
          item.type_reserved = i == 8;
          links::queue_item(1, item);
        end
        if (i % 4 == 1) begin
          item = data_item(2, i % LANES, 5);
          item.body_broken = 1'b1;
          links::queue_item(2, item);
        end
      end
      drain(3000);
      if (needs_seen[1] == 0)
        scoreboard::fail("header error: the tile never sent NEED");

      // a bad crc-32 on a cell discarded at its header counts in both counters
      item.words = scoreboard::new_forwarded_config(2, TYPE_RESPONSE, 2'd1, 3'd0, 3'd0, 15'h0, 15'h0);
      item.header_broken = 1'b0;
      item.type_reserved = 1'b0;
      item.body_broken = 1'b1;
      item.cut_at = 8;
      item.cut = CUT_NONE;
      links::queue_item(2, item);
      drain(1000);

      // corrupted credit words while the neighbour holds a full lane
      frozen[3] = 1'b1;
      for (int i = 0; i < 20; i++)
        send_data(4, 1, 3);
      wait_core(250);
      corrupt_credit[3] = 1'b1;
      wait_core(200);
      if (held[3][1] != 16)
        scoreboard::fail($sformatf("corrupt credit: neighbour 3 holds %0d cells on lane 1, expected 16", held[3][1]));
      corrupt_credit[3] = 1'b0;
      frozen[3] = 1'b0;
      drain(3000);
      credit_loss_at_limit();
      flipped_idle_words();

      // freed counts further ahead than the outstanding count, in credit words and headers, change nothing
      for (int p = 0; p < PORTS; p++)
        frozen[p] = 1'b1;
      for (int p = 0; p < PORTS; p++)
        for (int l = 0; l < LANES; l++)
          send_data((p + 3) % PORTS, l, p);
      hold_until(-1, 1);
      for (int p = 0; p < PORTS; p++)
        credit_offset[p] = 17;
      wait_core(40);
      for (int p = 0; p < PORTS; p++)
        for (int l = 0; l < LANES; l++)
          for (int i = 0; i < 2; i++)
            send_data((p + 5) % PORTS, l, p);
      hold_until(-1, 3);
      check_held(-1, 3, "freed count ahead of the outstanding count");
      for (int p = 0; p < PORTS; p++) begin
        credit_offset[p] = 0;
        frozen[p] = 1'b0;
      end
      drain(2000);

      // cells cut by a neighbour reset at every word, and by link errors
      truncated_first = next_id;
      for (int k = 1; k < 8; k++) begin
        item = data_item(6, k % LANES, 7);
        item.cut_at = k;
        item.cut = CUT_RESET;
        links::queue_item(6, item);
        send_data(6, (k + 1) % LANES, 7);
        drain(1500);
      end
      for (int k = 2; k < 8; k += 2) begin
        item = data_item(7, k % LANES, 6);
        item.cut_at = k;
        item.cut = k == 4 ? CUT_IDLE : CUT_ERROR;
        links::queue_item(7, item);
        send_data(7, (k + 1) % LANES, 6);
        drain(1500);
      end
      needs = needs_seen[7];
      link_error_between[7] = 3;
      send_data(7, 0, 6);
      drain(1500);
      if (needs_seen[7] == needs)
        scoreboard::fail("link error between cells: the tile never sent NEED");
      needs = needs_seen[7];
      stray_body_between[7] = 2;
      send_data(7, 1, 6);
      drain(1500);
      if (needs_seen[7] == needs)
        scoreboard::fail("body word outside a cell: the tile never sent NEED");
      misplaced_words();
      header_check();

      // a truncated cell either arrives filled and stomped or counts as a discard
      missing = 0;
      truncated = 0;
      for (int id = truncated_first; id < next_id; id++)
        if (records[id].truncated_at < 8) begin
          truncated++;
          if (records[id].delivered == 0) begin
            missing++;
            discards[records[id].in_port]++;
          end
        end
      $display("truncated cells not delivered: %0d of %0d", missing, truncated);
      conclude(1'b1);
    endtask

    // core cycles from a request's header at the receive pins to its response's header at the transmit pins
    static function real response_cycles(int port, int tag);
      return (response_started[port][tag] - request_landed[port][tag]) / core_period;
    endfunction

    // lone requests from every port at spread slot phases, then every port asking back to back
    static task fair_requests();
      real shortest;
      real spread;
      real lone [$];
      int lone_port [$];
      int loaded_port [$];
      realtime loaded_landed [$];
      realtime loaded_started [$];
      logic [31:0] value;

      // the slot at which the response is scheduled, and one cycle of each crossing
      spread = 7.0 + 1.0 + tx_period / core_period;

      shortest = 1.0e9;
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 8; k++) begin
          wait_core(3 * k + 1);
          access(p, k % LANES, 1, 12'(12'h010 + p), 32'h0, value);
          lone.push_back(response_cycles(p, access_tag[p]));
          lone_port.push_back(p);
          if (lone[$] < shortest)
            shortest = lone[$];
        end
      foreach (lone[i])
        if (lone[i] > shortest + spread)
          scoreboard::fail($sformatf("lone request on port %0d answered after %.1f cycles, fastest %.1f, allowed %.1f more", lone_port[i],
                                     lone[i], shortest, spread));

      for (int p = 0; p < PORTS; p++)
        fork
          automatic int port = p;
          begin
            logic [31:0] read_value;
            logic [11:0] address;
            for (int k = 0; k < 8; k++) begin
              address = 12'(12'h010 + (port + k) % PORTS);
              access(port, (port + k) % LANES, k % 2 == 0 ? 1 : 2, address, scoreboard::register_value(address), read_value);
              loaded_port.push_back(port);
              loaded_landed.push_back(request_landed[port][access_tag[port]]);
              loaded_started.push_back(response_started[port][access_tag[port]]);
            end
          end
        join_none
      wait fork;

      // each other port with a request open at the same time may be executed once ahead
      foreach (loaded_port[i]) begin
        logic [PORTS-1:0] ahead;
        real cycles;
        ahead = '0;
        foreach (loaded_port[j])
          if (loaded_port[j] != loaded_port[i] && loaded_landed[j] < loaded_started[i] && loaded_started[j] > loaded_landed[i])
            ahead[loaded_port[j]] = 1'b1;
        cycles = (loaded_started[i] - loaded_landed[i]) / core_period;
        if (cycles > shortest + spread + 5.0 * $countones(ahead))
          scoreboard::fail($sformatf("request on port %0d answered after %.1f cycles with %0d other ports asking, allowed %.1f", loaded_port[i],
                                     cycles, $countones(ahead), shortest + spread + 5.0 * $countones(ahead)));
      end
      $display("configuration: fastest lone response %.1f cycles, slowest %.1f", shortest, lone.max()[0]);
    endtask

    static task run_config();
      logic [31:0] value;
      logic [7:0] status;
      int tag;
      int tags [2];
      queued_t item;
      realtime response_time;
      initialize();
      configure_identity();
      fair_requests();

      // more requests than the lane's credit limit
      send_limit[0][2] = 3;
      for (int i = 0; i < 6; i++)
        access(0, 2, 1, 12'(12'h020 + i), 32'h0, value);
      send_limit[0][2] = 16;

      // unknown, read-only and bad operations
      access(3, 0, 1, 12'h7ff, 32'h0, value);
      access(3, 0, 2, 12'h041, 32'h1234, value);
      access(3, 0, 3, 12'h000, 32'h0, value);
      access(3, 0, 2, 12'h001, 32'hffff_0f0f, value);
      write_register(3, 12'h001, 32'h0);

      // a second request while the first is pending is discarded
      tag = new_tag();
      links::queue_item(4, request_item(1, 1, 12'h014, 32'h0, tag));
      tags[0] = new_tag();
      links::queue_item(4, request_item(1, 1, 12'h015, 32'h0, tags[0]));
      discards[4]++;
      await_response(4, 1, tag, 1, 12'h014, 32'he4, 1'b1, status, value);
      wait_core(150);
      if (responses[4].size() != 0)
        scoreboard::fail("a request that arrived while one was pending was answered");
      responses[4].delete();

      // two writes to one register at once from different ports
      tags[0] = new_tag();
      tags[1] = new_tag();
      links::queue_item(1, request_item(3, 2, 12'h004, 32'h1111_9999, tags[0]));
      links::queue_item(6, request_item(0, 2, 12'h004, 32'h2222_aaaa, tags[1]));
      await_response(1, 3, tags[0], 2, 12'h004, 32'h1111_9999, 1'b1, status, value);
      await_response(6, 0, tags[1], 2, 12'h004, 32'h2222_aaaa, 1'b1, status, value);
      tag = new_tag();
      links::queue_item(2, request_item(0, 1, 12'h004, 32'h0, tag));
      await_response(2, 0, tag, 1, 12'h004, 32'h0, 1'b0, status, value);
      if (value != 32'h1111_9999 && value != 32'h2222_aaaa)
        scoreboard::fail($sformatf("UP_TABLE after two writes is %h", value));
      scoreboard::register_write(12'h004, value);

      // a request with a bad crc-32 changes nothing
      tag = new_tag();
      item = request_item(2, 2, 12'h012, 32'h1b, tag);
      item.body_broken = 1'b1;
      links::queue_item(5, item);
      crc_errors[5]++;
      wait_core(200);
      foreach (responses[5][i])
        if (responses[5][i][0][14:8] == 7'(tag))
          scoreboard::fail("a request with a bad crc-32 was answered");
      access(5, 0, 1, 12'h012, 32'h0, value);

      // a lowered limit is answered once the count is no longer negative
      frozen[5] = 1'b1;
      for (int i = 0; i < 16; i++)
        send_data(0, 0, 5);
      wait_core(300);
      tag = new_tag();
      links::queue_item(1, request_item(0, 2, 12'h034, 32'h8, tag));
      wait_core(300);
      if (responses[1].size() != 0)
        scoreboard::fail($sformatf("lowered limit answered while neighbour 5 holds %0d cells", held[5][0]));
      frozen[5] = 1'b0;
      await_response(1, 0, tag, 2, 12'h034, 32'h8, 1'b1, status, value);
      if (held[5][0] > 8)
        scoreboard::fail($sformatf("lowered limit answered while neighbour 5 holds %0d cells on lane 0", held[5][0]));
      scoreboard::register_write(12'h034, 32'h8);
      check_limit[5][0] = 8;
      frozen[5] = 1'b1;
      for (int i = 0; i < 12; i++)
        send_data(2, 0, 5);
      wait_core(400);
      if (held[5][0] != 8)
        scoreboard::fail($sformatf("limit 8: neighbour 5 holds %0d cells on lane 0", held[5][0]));
      frozen[5] = 1'b0;
      drain(2000);
      write_register(1, 12'h034, 32'h10);
      check_limit[5][0] = 16;

      // a lane map change and a rewrite of the route table under traffic
      for (int i = 0; i < 28; i++)
        for (int p = 3; p < 5; p++)
          send_data(p, i % LANES, 1);
      wait_core(150);
      lane_map_changing[4] = 1'b1;
      old_lane_map[4] = lane_map[4];
      lane_map[4] = 8'h1b;
      wait_core(60);
      tags[0] = new_tag();
      links::queue_item(0, request_item(1, 2, 12'h014, 32'h1b, tags[0]));
      tags[1] = new_tag();
      links::queue_item(6, request_item(2, 2, 12'h003, 32'hfedcba98, tags[1]));
      await_response(0, 1, tags[0], 2, 12'h014, 32'h1b, 1'b1, status, value);
      await_response(6, 2, tags[1], 2, 12'h003, 32'hfedcba98, 1'b1, status, value);
      lane_map_changing[4] = 1'b0;
      drain(3000);
      write_register(0, 12'h014, 32'he4);

      // every port lowers another port's limit below its count, one lane a round, and the previous lane is filled to its new limit
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < PORTS; p++)
          frozen[p] = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          for (int i = 0; i < lowered_limits[l] + 1; i++)
            send_data((p + 4) % PORTS, l, p);
          for (int i = 0; l > 0 && i < lowered_limits[l - 1] + 2; i++)
            send_data((p + 3) % PORTS, l - 1, p);
        end
        hold_until(l, lowered_limits[l] + 1);
        if (l > 0) begin
          hold_until(l - 1, lowered_limits[l - 1]);
          check_held(l - 1, lowered_limits[l - 1], "lowered limit");
        end
        lower_limits(l, lowered_limits[l]);
      end

      for (int p = 0; p < PORTS; p++)
        frozen[p] = 1'b1;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 11; i++)
          send_data((p + 3) % PORTS, 3, p);
      hold_until(3, 9);
      check_held(3, 9, "lowered limit");
      for (int p = 0; p < PORTS; p++)
        frozen[p] = 1'b0;

      // six ports ask at once, from four slot phases, two of them with an unknown operation, and the other two ask nothing
      for (int k = 0; k < 4; k++) begin
        int burst [PORTS];
        logic [11:0] addresses [PORTS];
        logic [7:0] operations [PORTS];
        while (core_cycle % 8 != 2 * k)
          wait_core(1);
        for (int p = 0; p < PORTS; p++) begin
          if (p % 4 == k)
            continue;
          burst[p] = new_tag();
          operations[p] = p % 4 == (k + 1) % 4 ? unknown_operations[p] : 8'd1;
          addresses[p] = p % 4 == (k + 1) % 4 ? 12'h003 : 12'(12'h020 + 4 * ((p + k) % PORTS) + (p + k) % LANES);
          links::queue_item(p, request_item((p + k) % LANES, operations[p], addresses[p], 32'h0123_4567, burst[p]));
        end
        for (int p = 0; p < PORTS; p++)
          if (p % 4 != k)
            await_response(p, (p + k) % LANES, burst[p], operations[p], addresses[p], scoreboard::register_value(addresses[p]), 1'b1, status,
                           value);
        // a second answer to any of them would come within this wait
        wait_core(150);
        check_no_responses($sformatf("responses that no request waits for, ports %0d and %0d silent", k, k + 4));
      end
      access(2, 0, 1, 12'h003, 32'h0, value);

      // every credit limit written odd, read back through another port, then set back to its reset value
      for (int step = 0; step < 3; step++)
        for (int round = 0; round < 4; round++) begin
          int limit_tags [PORTS];
          logic [11:0] limit_address [PORTS];
          int op;
          logic [31:0] data;
          op = step == 1 ? 1 : 2;
          data = step == 0 ? 32'd15 : step == 1 ? 32'h0 : 32'd16;
          for (int p = 0; p < PORTS; p++) begin
            limit_address[p] = 12'(12'h020 + 4 * (step == 1 ? PORTS - 1 - p : p) + round);
            limit_tags[p] = new_tag();
            links::queue_item(p, request_item(0, op, limit_address[p], data, limit_tags[p]));
          end
          for (int p = 0; p < PORTS; p++) begin
            await_response(p, 0, limit_tags[p], op, limit_address[p], op == 2 ? data : scoreboard::register_value(limit_address[p]), 1'b1,
                           status, value);
            if (op == 2 && status == 8'd0)
              scoreboard::register_write(limit_address[p], data);
          end
        end

      // multi-hop: a request forwarded out of port 5, its response forwarded back to port 2
      links::queue_cell(2, scoreboard::new_forwarded_config(2, TYPE_REQUEST, 2'd3, 3'd1, 3'd0, 15'o00005, 15'o00000));
      links::queue_cell(5, scoreboard::new_forwarded_config(5, TYPE_RESPONSE, 2'd2, 3'd1, 3'd0, 15'o00002, 15'o00000));
      links::queue_cell(7, scoreboard::new_forwarded_config(7, TYPE_REQUEST, 2'd1, 3'd2, 3'd1, 15'o00043, 15'o00006));
      links::queue_cell(3, scoreboard::new_forwarded_config(3, TYPE_REQUEST, 2'd0, 3'd1, 3'd5, 15'o00001, 15'o12345));
      links::queue_cell(3, scoreboard::new_forwarded_config(3, TYPE_RESPONSE, 2'd0, 3'd0, 3'd0, 15'o00000, 15'o00000));
      links::queue_cell(3, scoreboard::new_forwarded_config(3, TYPE_REQUEST, 2'd0, 3'd6, 3'd0, 15'o00001, 15'o00000));
      conclude(1'b1);
    endtask

    // a broken header from neighbour 2 while ports 3 to 5 keep the tile's link to it full of cells; then the same with every REQUEST
    // of the neighbour lost for a while, so that the tile's need stays set under load
    static task need_under_load();
      queued_t item;
      longint event_cycle;
      realtime event_time;
      realtime resumed;
      int count;
      int cells_before;
      real stall;
      longint delay;
      for (int i = 0; i < 90; i++)
        for (int p = 3; p < 6; p++)
          send_data(p, i % LANES, 2);
      for (int i = 0; i < 40; i++)
        send_data(2, i % LANES, 6);
      wait_core(150);
      for (int phase = 0; phase < 2; phase++) begin
        event_cycle = need_event[2];
        item = data_item(2, 1, 6);
        item.header_broken = 1'b1;
        pending[2][1].push_front(item);
        if (phase == 1)
          lose_requests[2] = 1'b1;
        for (int waited = 0; waited < 200 && need_event[2] == event_cycle; waited++)
          wait_core(1);
        event_time = $realtime;
        cells_before = non_credit_words[2];
        for (int waited = 0; waited < 200 && first_need[2] < need_event[2]; waited++)
          wait_core(1);
        delay = first_need[2] < need_event[2] ? -1 : first_need[2] - need_event[2];
        if (phase == 0) begin
          count = 0;
          for (int l = 0; l < LANES; l++)
            count += sent[2][l];
          for (int waited = 0; waited < 600; waited++) begin
            int now_sent;
            now_sent = 0;
            for (int l = 0; l < LANES; l++)
              now_sent += sent[2][l];
            if (synced[2] && now_sent != count)
              break;
            wait_core(1);
          end
          resumed = $realtime;
          stall = (resumed - event_time) / tx_period;
          $display("need under load: first NEED %0d word times after the broken header (-1 for none, bound %0d and one cell), the link from port 2 stalled %.1f word times",
                   delay, REFRESH_WORDS, stall);
          if (stall > 2.0 * (REFRESH_WORDS + 8))
            scoreboard::fail($sformatf("need under load: the link from port 2 stalled %.1f word times", stall));
        end else begin
          wait_core(300);
          lose_requests[2] = 1'b0;
          $display("need under load: with the REQUESTs lost, NEED came every %0d word times at most (bound %0d and one cell)", need_gap_max[2],
                   REFRESH_WORDS);
          if (need_gap_max[2] > REFRESH_WORDS + 7)
            scoreboard::fail($sformatf("need under load: %0d word times between NEEDs", need_gap_max[2]));
        end
        if (delay < 0 || delay > REFRESH_WORDS + 8)
          scoreboard::fail($sformatf("need under load: no NEED within %0d word times of the broken header", REFRESH_WORDS + 8));
        if (non_credit_words[2] - cells_before < 0.9 * ($realtime - event_time) / tx_period)
          scoreboard::fail($sformatf("need under load: the tile's link to port 2 carried only %0d cell words in %.0f word times",
                                     non_credit_words[2] - cells_before, ($realtime - event_time) / tx_period));
        wait_core(100);
      end
      drain(4000);
    endtask

    // neighbour 6 holds lane 2 at its limit of 16 with more cells from port 4 waiting, and frees one cell a round at a fixed slot phase;
    // port 1 lowers the limit to 15 from one cycle later each round, so that the write meets the grant of that freed credit
    static task lowered_limit_sweep();
      int tag;
      int answered_at_once;
      int over_limit;
      int landed_to_header;
      logic at_once;
      logic [7:0] status;
      logic [31:0] value;
      realtime header_before;
      // the free comes 15 cycles after the earliest request, so the grant of its credit moves from after the write to before it
      int free_after = 15;
      answered_at_once = 0;
      over_limit = 0;
      frozen[6] = 1'b1;
      for (int i = 0; i < 16 + 2 * 16 + 4; i++)
        send_data(4, 2, 6);
      wait_held(6, 2, 16);
      wait_core(60);

      for (int offset = 0; offset < 16; offset++) begin
        while (core_cycle % 8 != 0)
          wait_core(1);
        wait_core(offset);
        tag = new_tag();
        links::watch_lowering(1, tag, 6, 2, 15);
        links::queue_item(1, request_item(0, 2, 12'h03a, 32'd15, tag));
        wait_core(free_after - offset);
        header_before = header_seen_at[6];
        release_cells[6] = 1;

        // a write that found the freed credit already spent is held until one more cell is freed
        for (int waited = 0; waited < 90 && lowering[1].armed; waited++)
          wait_core(1);
        at_once = !lowering[1].armed;
        if (at_once)
          answered_at_once++;
        else
          release_cells[6] = 1;
        await_response(1, 0, tag, 2, 12'h03a, 32'd15, 1'b1, status, value);
        scoreboard::register_write(12'h03a, 32'd15);
        wait_core(30);
        landed_to_header = header_seen_at[6] == header_before ? -1 : int'((header_seen_at[6] - request_landed[1][tag]) / core_period);
        $display("lowered limit, offset %0d: freed cell's header %0d cycles after the request, answered after %0d frees, %0d cells held then",
                 offset, landed_to_header, at_once ? 1 : 2, lowering[1].held_at_response);
        if (held[6][2] > 15)
          over_limit++;

        check_limit[6][2] = 16;
        write_register(1, 12'h03a, 32'd16);
        wait_held(6, 2, 16);
        wait_core(20);
      end
      $display("lowered limit: %0d of 16 writes answered on the first freed cell, %0d left neighbour 6 above the new limit", answered_at_once,
               over_limit);
      frozen[6] = 1'b0;
      drain(3000);
    endtask

    static task run_hotspot();
      initialize();
      configure_identity();
      free_delay[3] = 20;

      // C3: neighbour 3 fills its limit of 63 on lane 0 behind a stalled port 5, which takes 16 of them, then the tile frees them
      // while its own cells to port 3 carry the counts
      send_limit[3][0] = 63;
      frozen[5] = 1'b1;
      for (int i = 0; i < 63 + 16; i++)
        send_data(3, 0, 5);
      for (int waited = 0; waited < 1500 && links::outstanding(3, 0) < 63; waited++)
        wait_core(1);
      if (links::outstanding(3, 0) != 63)
        scoreboard::fail($sformatf("C3: neighbour 3 has only %0d cells outstanding on lane 0", links::outstanding(3, 0)));
      for (int i = 0; i < 12; i++)
        for (int p = 0; p < PORTS; p++)
          send_data(p, (i + p) % LANES, 3);
      wait_core(40);
      frozen[5] = 1'b0;
      drain(4000);
      need_under_load();
      lowered_limit_sweep();
      conclude(1'b1);
    endtask

    // LANE_MAP of every port, each port writing its own
    static task map_lanes(logic [7:0] map);
      int tags [PORTS];
      logic [7:0] status;
      logic [31:0] value;
      for (int p = 0; p < PORTS; p++) begin
        tags[p] = new_tag();
        links::queue_item(p, request_item(0, 2, 12'(12'h010 + p), 32'(map), tags[p]));
      end
      for (int p = 0; p < PORTS; p++) begin
        await_response(p, 0, tags[p], 2, 12'(12'h010 + p), 32'(map), 1'b1, status, value);
        scoreboard::register_write(12'(12'h010 + p), 32'(map));
      end
    endtask

    // every input lane at its limit of 16 behind one output lane, so the buffer holds all 512 cells
    static function logic buffer_full(int out_port, int lane);
      for (int p = 0; p < PORTS; p++)
        for (int l = 0; l < LANES; l++)
          if (links::outstanding(p, l) != 16)
            return 1'b0;
      return held[out_port][lane] == 16;
    endfunction

    static task wait_buffer_full(int out_port, int lane, string what);
      for (int waited = 0; waited < 2000 && !buffer_full(out_port, lane); waited += 4)
        wait_core(4);
      if (!buffer_full(out_port, lane))
        scoreboard::fail($sformatf("%s: the buffer never held 512 cells", what));
    endtask

    // Every arrival lane goes to lane 2 of output 5, whose neighbour holds its 16 cells until the buffer holds all 512, so the free
    // list is empty and its never-used count spent. Each round then frees one cell at the output while the inputs wait, so that only
    // that cell's input holds a credit, and then two more, which leave the first in the tail cache with the second and pack all three.
    // The waiting input starts 12 to 16 cycles after the second release, which puts its header in the first three cycles after the
    // pack for the inputs whose slot follows the output's by one to three cycles.
    static task buffer_limit_rounds(int out_port, int lane);
      int owner;
      for (int round = 0; round < 10; round++) begin
        for (int p = 0; p < PORTS; p++) begin
          paused[p] = 1'b1;
          for (int l = 0; l < LANES; l++)
            if (pending[p][l].size() < 2)
              send_data(p, l, out_port);
        end
        release_cells[out_port] = 1;
        owner = -1;
        for (int waited = 0; waited < 300 && owner < 0; waited++) begin
          wait_core(1);
          for (int p = 0; p < PORTS; p++)
            for (int l = 0; l < LANES; l++)
              if (links::outstanding(p, l) < 16)
                owner = p;
        end
        if (owner < 0)
          scoreboard::fail($sformatf("buffer limit, round %0d: no credit returned for the first freed cell", round));
        wait_core(20);
        release_cells[out_port] = 2;
        wait_core(12 + round % 5);
        for (int p = 0; p < PORTS; p++)
          paused[p] = 1'b0;
        wait_core(100);
        wait_buffer_full(out_port, lane, $sformatf("buffer limit, round %0d", round));
        if (!buffer_full(out_port, lane))
          break;
      end
    endtask

    // every input lane keeps four cells queued, half of them cut in place of word 6 or 7
    static function void top_up_cut(int out_port);
      queued_t item;
      for (int p = 0; p < PORTS; p++)
        for (int l = 0; l < LANES; l++)
          while (pending[p][l].size() < 4) begin
            item = data_item(p, l, out_port);
            if (scoreboard::next_random() % 2 == 0) begin
              item.cut = CUT_ERROR;
              item.cut_at = 6 + int'(scoreboard::next_random() % 2);
            end
            links::queue_item(p, item);
          end
    endfunction

    // full for 32 cycles, so that no credit or cut cell is still on its way
    static task wait_steady_full(int out_port, int lane, string what);
      int steady;
      steady = 0;
      for (int waited = 0; waited < 2000 && steady < 32; waited += 4) begin
        top_up_cut(out_port);
        wait_core(4);
        steady = buffer_full(out_port, lane) ? steady + 4 : 0;
      end
      if (steady < 32)
        scoreboard::fail($sformatf("%s: the buffer never held 512 cells", what));
    endtask

    // Each pass starts from a full buffer with no credit or cell in flight, and the output's neighbour then frees five cells, one
    // every 14 to 18 cycles, while every input keeps sending. Three frees with no header between them pack the free list's tail cache,
    // and a header sent on the credit of the first of them reaches the top 33 to 35 cycles after that free, so it meets the pack when
    // its input's slot follows the output's by one to three cycles.
    static task cut_cell_passes(int out_port, int lane, ref longint starts [$]);
      for (int pass = 0; pass < 20; pass++) begin
        wait_steady_full(out_port, lane, $sformatf("buffer limit, pass %0d", pass));
        starts.push_back(core_cycle);
        for (int i = 0; i < 5; i++) begin
          release_cells[out_port]++;
          top_up_cut(out_port);
          wait_core(14 + int'(scoreboard::next_random() % 5));
        end
      end
      wait_steady_full(out_port, lane, "buffer limit, last pass");
      starts.push_back(core_cycle);
    endtask

    static task buffer_limit();
      localparam int OUT = 5;
      localparam int LANE = 2;
      longint starts [$];
      int first;
      int pass;
      int cut;
      int missing;
      map_lanes(8'haa);

      // the responses must be freed before the output stops freeing
      wait_core(30);
      frozen[OUT] = 1'b1;
      first = next_id;
      for (int p = 0; p < PORTS; p++)
        for (int l = 0; l < LANES; l++)
          for (int i = 0; i < 18; i++)
            send_data(p, l, OUT);
      wait_buffer_full(OUT, LANE, "buffer limit");
      for (int p = 0; p < PORTS; p++)
        for (int l = 0; l < LANES; l++)
          pending[p][l].delete();

      // the cut-cell passes go first, because a lost cell leaves the free list one cell that no input can use, which hides later losses
      cut_cell_passes(OUT, LANE, starts);
      for (int p = 0; p < PORTS; p++)
        for (int l = 0; l < LANES; l++) begin
          pending[p][l].delete();
          send_data(p, l, OUT);
          send_data(p, l, OUT);
        end
      buffer_limit_rounds(OUT, LANE);
      frozen[OUT] = 1'b0;
      for (int p = 0; p < PORTS; p++)
        for (int l = 0; l < LANES; l++)
          pending[p][l].delete();
      drain(8000);

      // a cut cell that was not delivered was discarded
      missing = 0;
      cut = 0;
      for (int id = first; id < next_id; id++)
        if (records[id].sent_time != 0 && records[id].truncated_at < 8) begin
          cut++;
          if (records[id].delivered == 0) begin
            missing++;
            discards[records[id].in_port]++;
          end
        end
      $display("buffer limit: %0d of %0d cut cells discarded", missing, cut);

      // a whole cell lost in a pass is named with its pass here and only once
      for (int id = first; id < next_id; id++)
        if (records[id].sent_time != 0 && records[id].fate == FATE_DELIVER && records[id].delivered == 0) begin
          pass = -1;
          for (int k = 0; k + 1 < starts.size(); k++)
            if (records[id].sent_cycle >= starts[k] && records[id].sent_cycle < starts[k + 1])
              pass = k;
          if (pass >= 0) begin
            scoreboard::fail($sformatf("buffer limit, pass %0d: cell id %0d from port %0d lane %0d lost", pass, id, records[id].in_port,
                                       records[id].in_lane));
            records[id].fate = FATE_EITHER;
          end
        end
      map_lanes(8'he4);
    endtask

    static task run_bursts();
      initialize();
      configure_identity();
      for (int i = 0; i < 48; i++) begin
        send_data(i % PORTS, (i / PORTS) % LANES, 6);
        if (i % 6 == 5)
          send_data(i % PORTS, (i / PORTS) % LANES, 6);
        wait_core(9 + (i * 7) % 23);
      end

      // two inputs to output 6 lane 2, the second cell at every offset from the first, so the queue empties and refills around its dequeue
      for (int first = 0; first < PORTS; first++) begin
        int second;
        if (first == 6)
          continue;
        second = (first + 1) % PORTS == 6 ? 7 : (first + 1) % PORTS;
        for (int offset = 0; offset < 12; offset++) begin
          while (core_cycle % 8 != 0)
            wait_core(1);
          send_data(first, 2, 6);
          wait_core(offset);
          send_data(second, 2, 6);
          wait_core(30);
        end
      end
      buffer_limit();
      conclude(1'b1);
    endtask

    // test_mode changes in the low phase of tx_clk, because a change in the high phase would cut the forwarded clock short or add an edge
    static task hold_links_for_test(int periods);
      longint target;
      target = tx_edges + 1;
      wait (tx_edges >= target);
      #(0.75 * tx_period);

      // the neighbours stop judging the link until the next reset, because the tile's transmit side runs on unseen through the window
      for (int p = 0; p < PORTS; p++)
        monitor[p] = 1'b0;
      held_samples = 0;
      test_mode = 1'b1;
      target = tx_edges + periods;
      wait (tx_edges >= target);
      #(0.75 * tx_period);
      test_mode = 1'b0;
      if (held_samples < 2 * periods)
        scoreboard::fail($sformatf("test mode: links sampled %0d times in %0d tx_clk periods", held_samples, periods));
      $display("test mode: links sampled %0d times in %0d tx_clk periods", held_samples, periods);
    endtask

    static task run_idle();
      int changes [PORTS];
      initialize();
      wait_core(50);
      for (int p = 0; p < PORTS; p++)
        changes[p] = credit_changes[p];
      $display("FIGURE idle_start_ns %.1f", $realtime);
      quiet_links("idle", 700);
      $display("FIGURE idle_end_ns %.1f", $realtime);
      for (int p = 0; p < PORTS; p++)
        if (credit_changes[p] != changes[p])
          scoreboard::fail($sformatf("idle: port %0d credit counts changed on an idle link", p));
      conclude(1'b0);

      // test mode last, since the tile's state is undefined after it until a reset
      // 80 word times cover a refresh credit word on every link, which puts real words behind the hold on valid and data
      hold_links_for_test(80);
    endtask

    static task run_routing();
      int reached [PORTS];
      logic [3:0] entry;
      initialize();
      write_parallel('{12'h000, 12'h001, 12'h002, 12'h003, 12'h004}, '{32'h0a50, 32'hfff0, 32'h1, 32'h3fbe_0d8a, 32'hbad9_cf0e});
      for (int p = 0; p < PORTS; p++)
        reached[p] = 0;
      for (int i = 0; i < 24; i++)
        for (int p = 0; p < PORTS; p++) begin
          logic [15:0] dest;
          logic [15:0] flow;
          flow = 16'(scoreboard::next_random());
          dest = i % 2 == 0 ? {12'h0a5, 4'(scoreboard::next_random())} : 16'(scoreboard::next_random());
          if (i % 2 == 1 && dest[15:4] == 12'h0a5)
            dest[15] = ~dest[15];
          links::queue_cell(p, scoreboard::new_data_cell(p, 2'(i % LANES), dest, flow));
        end
      drain(4000);
      for (int id = 1; id < next_id; id++)
        if (records[id].delivered != 0 && records[id].header[50:39] != 12'h0a5)
          reached[records[id].arrival_port]++;
      for (int h = 0; h < 8; h++) begin
        entry = up_table[4 * h +: 4];
        if (entry[3] && reached[entry[2:0]] == 0)
          scoreboard::fail($sformatf("routing: no up cell reached port %0d", entry[2:0]));
      end

      // every destination goes down, with shifts that set every bit of ROUTE_SHIFT
      write_register(1, 12'h001, 32'h0);
      write_register(2, 12'h003, 32'hafc9_eb8d);
      foreach (route_shifts[k]) begin
        write_register(k + 3, 12'h002, route_shifts[k]);
        for (int i = 0; i < 4; i++)
          for (int p = 0; p < PORTS; p++)
            links::queue_cell(p, scoreboard::new_data_cell(p, 2'(i), 16'(scoreboard::next_random()), 16'(scoreboard::next_random())));
        for (int waited = 0; waited < 400 && !traffic_sent(); waited += 4)
          wait_core(4);
        wait_core(16);
      end
      conclude(1'b1);
    endtask

    static task run();
      $display("test %s, core %.4f ns, tx %.4f ns, rx %.6f and %.6f ns", test_name, core_period, tx_period, rx_period[0], rx_period[1]);
      case (test_name)
        "workload": run_workload();
        "rate": run_rate();
        "latency": run_latency();
        "reset_core": run_reset_core();
        "reset_tx": run_reset_tx();
        "reset_rx": run_reset_rx();
        "errors": run_errors();
        "config": run_config();
        "hotspot": run_hotspot();
        "bursts": run_bursts();
        "idle": run_idle();
        "routing": run_routing();
        default: scoreboard::fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
