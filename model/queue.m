const
  QUEUES: 2;
  CELLS: 4;
  SOURCES: 2;

type
  queue_t: 0..QUEUES-1;
  cell_t: 0..CELLS-1;
  source_t: 0..SOURCES-1;
  count_t: 0..CELLS;
  place_t: enum { FREE, QUEUED, FLIGHT };

  entry_t: record
    next: cell_t;
    source: source_t;
  end;

var
  -- queue state in flops
  head: array [queue_t] of cell_t;
  head_source: array [queue_t] of source_t;
  tail: array [queue_t] of cell_t;
  empty: array [queue_t] of boolean;

  -- link memory and its write register
  link: array [cell_t] of entry_t;
  write_valid: boolean;
  write_address: cell_t;
  write_data: entry_t;

  -- head load, second cycle of the loop
  load_valid: boolean;
  load_queue: queue_t;
  load_bypass: boolean;
  bypass_data: entry_t;
  read_data: entry_t;

  -- reference queues
  order: array [queue_t] of array [0..CELLS-1] of cell_t;
  length: array [queue_t] of count_t;
  place: array [cell_t] of place_t;
  source_of: array [cell_t] of source_t;
  dequeued_last: array [queue_t] of boolean;

procedure cycle(enq_valid: boolean; enq_queue: queue_t; enq_cell: cell_t; enq_source: source_t;
                deq_valid: boolean; deq_queue: queue_t;
                free_valid: boolean; free_cell: cell_t);
var
  hit: boolean;
  last: boolean;
  same: boolean;
  append: boolean;
  start: boolean;
  deq_cell: cell_t;
  deq_source: source_t;
  next_load_valid: boolean;
  next_bypass: boolean;
  next_read: entry_t;
  next_bypass_data: entry_t;
  next_write_address: cell_t;
  expect: cell_t;
begin
  -- dequeue side, 32-way select
  hit := deq_valid & !empty[deq_queue];
  same := enq_valid & deq_valid & enq_queue = deq_queue;
  last := false;
  next_bypass := false;
  next_load_valid := false;
  if hit then
    deq_cell := head[deq_queue];
    deq_source := head_source[deq_queue];
    last := head[deq_queue] = tail[deq_queue];
    next_load_valid := !last;
    if next_load_valid then
      -- the row written at this edge reads back old, so take the write register instead
      next_bypass := write_valid & write_address = deq_cell;
      if next_bypass then
        next_bypass_data := write_data;
      else
        next_read := link[deq_cell];
      endif;
    endif;
  endif;

  -- outputs against the reference
  if deq_valid then
    assert hit = (length[deq_queue] > 0) "dequeue hit differs from queue length";
    if hit then
      expect := order[deq_queue][0];
      assert deq_cell = expect "dequeued cell out of order";
      assert place[deq_cell] = QUEUED "dequeued cell not owned by a queue";
      assert deq_source = source_of[deq_cell] "dequeued source differs from enqueued";
    endif;
  endif;

  -- enqueue side
  append := false;
  start := false;
  if enq_valid then
    assert place[enq_cell] = FREE "enqueued cell not free";
    start := empty[enq_queue] | (same & hit & last);
    append := !start;
    if append then
      next_write_address := tail[enq_queue];
    endif;
  endif;

  -- edge: link memory write from the write register
  if write_valid then
    link[write_address] := write_data;
  endif;

  -- edge: head load from the previous read
  if load_valid then
    if load_bypass then
      head[load_queue] := bypass_data.next;
      head_source[load_queue] := bypass_data.source;
    else
      head[load_queue] := read_data.next;
      head_source[load_queue] := read_data.source;
    endif;
  endif;

  -- edge: dequeue of the last cell
  if hit & last & !same then
    empty[deq_queue] := true;
    undefine head[deq_queue];
    undefine head_source[deq_queue];
    undefine tail[deq_queue];
  endif;

  -- edge: enqueue
  if enq_valid then
    if start then
      head[enq_queue] := enq_cell;
      head_source[enq_queue] := enq_source;
    endif;
    tail[enq_queue] := enq_cell;
    empty[enq_queue] := false;
    -- the entry of a new tail holds whatever an earlier use left there
    undefine link[enq_cell];
  endif;

  -- edge: pipeline registers
  write_valid := append;
  if append then
    write_address := next_write_address;
    write_data.next := enq_cell;
    write_data.source := enq_source;
  else
    undefine write_address;
    undefine write_data;
  endif;
  load_valid := next_load_valid;
  load_bypass := next_bypass;
  if next_load_valid then
    load_queue := deq_queue;
  else
    undefine load_queue;
  endif;
  if next_bypass then
    bypass_data := next_bypass_data;
  else
    undefine bypass_data;
  endif;
  if next_load_valid & !next_bypass then
    read_data := next_read;
  else
    undefine read_data;
  endif;

  -- reference update, dequeue before enqueue
  for q: queue_t do
    dequeued_last[q] := deq_valid & deq_queue = q;
  endfor;
  if free_valid then
    place[free_cell] := FREE;
    undefine source_of[free_cell];
  endif;
  if hit then
    place[deq_cell] := FLIGHT;
    undefine link[deq_cell];
    for i: 0..CELLS-2 do
      if i + 1 < length[deq_queue] then
        order[deq_queue][i] := order[deq_queue][i+1];
      else
        undefine order[deq_queue][i];
      endif;
    endfor;
    undefine order[deq_queue][CELLS-1];
    length[deq_queue] := length[deq_queue] - 1;
  endif;
  if enq_valid then
    place[enq_cell] := QUEUED;
    source_of[enq_cell] := enq_source;
    order[enq_queue][length[enq_queue]] := enq_cell;
    length[enq_queue] := length[enq_queue] + 1;
  endif;
end;

startstate "reset"
  for q: queue_t do
    undefine head[q];
    undefine head_source[q];
    undefine tail[q];
    empty[q] := true;
    undefine order[q];
    length[q] := 0;
    dequeued_last[q] := false;
  endfor;
  undefine link;
  write_valid := false;
  undefine write_address;
  undefine write_data;
  load_valid := false;
  undefine load_queue;
  load_bypass := false;
  undefine bypass_data;
  undefine read_data;
  for c: cell_t do
    place[c] := FREE;
    undefine source_of[c];
  endfor;
end;

-- each input is idle or carries one request, and a cell is freed some time after its dequeue.
-- free cells are interchangeable, so an enqueue takes the lowest one to cut the state space.
ruleset enq_on: boolean; eq: queue_t; ec: cell_t; es: source_t;
        deq_on: boolean; dq: queue_t;
        free_on: boolean; fc: cell_t do
  rule "cycle"
    (enq_on | (eq = 0 & ec = 0 & es = 0)) &
    (!enq_on | (place[ec] = FREE & forall c: cell_t do c < ec -> place[c] != FREE endforall)) &
    (deq_on | dq = 0) &
    (!deq_on | !dequeued_last[dq]) &
    (free_on | fc = 0) &
    (!free_on | place[fc] = FLIGHT)
  ==>
  begin
    cycle(enq_on, eq, ec, es, deq_on, dq, free_on, fc);
  end;
end;

invariant "queue ready matches queue length"
  forall q: queue_t do
    !empty[q] = (length[q] > 0)
  endforall;

invariant "every cell has exactly one place"
  forall c: cell_t do
    (place[c] = QUEUED) =
      (exists q: queue_t do
         exists i: 0..CELLS-1 do
           i < length[q] & order[q][i] = c
         endexists
       endexists)
  endforall;

-- no cell stays stuck: from every state all cells can become free again
liveness "every cell can return to the free list"
  forall c: cell_t do
    place[c] = FREE
  endforall;
