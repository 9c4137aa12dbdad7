`timescale 1ns/1ps

package probe_pkg;
  import tile_model::*;

  localparam int BUDGET = 16;

  longint leave_cycle [MAX_CELLS];
  int leave_port [MAX_CELLS];
  bit seen [PORTS][PORTS][8];
  int measured;
  int worst;
  int violations;

  class probe;
    static function void arrived(int id, int port, longint cycle);
      longint latency;
      int phase;
      if (id <= 0 || id >= MAX_CELLS || leave_cycle[id] == 0) begin
        $display("%0t probe: cell %0d reached partition %0d without leaving an input partition", $realtime, id, port);
        violations++;
        return;
      end
      latency = cycle - leave_cycle[id];
      phase = int'(records[id].sent_cycle % 8);
      seen[leave_port[id]][port][phase] = 1'b1;
      measured++;
      if (latency > worst)
        worst = int'(latency);
      if (latency > BUDGET) begin
        violations++;
        if (violations <= 10)
          $display("%0t probe: cell %0d from partition %0d to %0d took %0d core cycles", $realtime, id, leave_port[id], port, latency);
      end
    endfunction
  endclass

endpackage
