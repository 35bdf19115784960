-- Buffer manager pipeline, one state transition per core cycle

const
  CELLS: 6;
  QUEUES: 2;
  BANKS: 2;
  CELLS_PER_BANK: 3;
  READY_DEPTH: 4;
  HEAD_BYPASS_SOURCES: 3;
  DRAIN_CYCLES: 64;
  LINK_EVENTS: true;
  TWO_CELL_PACKETS: false;

type
  -- cells are interchangeable apart from their bank, which is kept in the state
  cell_t: scalarset(CELLS);
  queue_t: 0..QUEUES - 1;
  bank_t: 0..BANKS - 1;
  free_count_t: 0..CELLS_PER_BANK;
  ready_index_t: 0..READY_DEPTH - 1;
  ready_count_t: 0..READY_DEPTH;
  order_index_t: 0..CELLS - QUEUES - 1;
  order_count_t: 0..CELLS - QUEUES;
  queue_input_t: 0..QUEUES;
  link_state_t: enum { UP, FLUSH, READY };
  link_event_t: enum { STEADY, DROPS, RISES };

  entry_t: record
    next: cell_t;
    sop: boolean;
    eop: boolean;
    valid: boolean;
  end;

  -- D1 to D4 stage registers
  pick_t: record
    valid: boolean;
    queue: queue_t;
    skip: boolean;
    head: cell_t;
    entry: entry_t;
  end;

  head_write_t: record
    valid: boolean;
    queue: queue_t;
    cell: cell_t;
  end;

  link_write_t: record
    valid: boolean;
    address: cell_t;
    entry: entry_t;
  end;

  enqueue_t: record
    valid: boolean;
    queue: queue_t;
    cell: cell_t;
    sop: boolean;
    eop: boolean;
    tail: cell_t;
  end;

  ready_t: record
    cell: cell_t;
    sentinel: cell_t;
    queue: queue_t;
    drop: boolean;
  end;

  free_list_t: record
    head: cell_t;
    next: cell_t;
    count: free_count_t;
    fetch: boolean;
    fetching: boolean;
  end;

  push_t: record
    valid: boolean;
    cell: cell_t;
  end;

var
  cell_bank: array [cell_t] of bank_t;
  head_table: array [queue_t] of cell_t;
  tail_table: array [queue_t] of cell_t;
  link: array [cell_t] of entry_t;
  write_buffer: link_write_t;
  tail_bypass: head_write_t;
  enqueue: enqueue_t;
  free: array [bank_t] of free_list_t;
  push: array [bank_t] of push_t;
  d1: pick_t;
  d2: pick_t;
  d3: pick_t;
  d4: pick_t;
  d5: head_write_t;
  d6: head_write_t;
  last_pick: head_write_t;
  ready: array [ready_index_t] of ready_t;
  ready_count: ready_count_t;
  link_state: link_state_t;
  open: array [queue_t] of boolean;
  skip: array [queue_t] of boolean;
  in_packet: array [queue_t] of boolean;

  -- cells enqueued and not yet read or dropped, oldest first
  order: array [queue_t] of array [order_index_t] of cell_t;
  order_count: array [queue_t] of order_count_t;

function bank_of(c: cell_t): bank_t;
begin
  return cell_bank[c];
end;

function awaiting_read(c: cell_t): boolean;
begin
  for q: queue_t do
    for i: order_index_t do
      if i < order_count[q] then
        if order[q][i] = c then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function stages_busy(): ready_count_t;
var
  n: ready_count_t;
begin
  n := 0;
  if d1.valid then n := n + 1; endif;
  if d2.valid then n := n + 1; endif;
  if d3.valid then n := n + 1; endif;
  if d4.valid then n := n + 1; endif;
  return n;
end;

-- cells enqueued and not yet past D4, the scheduler's view of occupancy
function waiting(q: queue_t): order_count_t;
var
  n: 0..CELLS;
begin
  n := order_count[q];
  for i: ready_index_t do
    if i < ready_count then
      if ready[i].queue = q then
        n := n - 1;
      endif;
    endif;
  endfor;
  return n;
end;

function may_pick(q: queue_t): boolean;
begin
  if link_state != UP | waiting(q) = 0 then
    return false;
  endif;
  if last_pick.valid then
    if last_pick.queue = q then
      return false;
    endif;
  endif;
  return ready_count + stages_busy() < READY_DEPTH;
end;

function may_pop(b: bank_t): boolean;
begin
  return free[b].count > 0 & !free[b].fetch & !free[b].fetching;
end;

function current_entry(c: cell_t): entry_t;
begin
  if write_buffer.valid then
    if write_buffer.address = c then
      return write_buffer.entry;
    endif;
  endif;
  return link[c];
end;

function current_head(q: queue_t): cell_t;
begin
  if d5.valid then
    if d5.queue = q then
      return d5.cell;
    endif;
  endif;
  return head_table[q];
end;

procedure remove_order(q: queue_t; c: cell_t);
begin
  if order_count[q] = 0 then
    error "cell sent that was never enqueued";
  endif;
  if order[q][0] != c then
    error "cell sent out of order or twice";
  endif;
  for i: order_index_t do
    if i + 1 < order_count[q] then
      order[q][i] := order[q][i + 1];
    endif;
  endfor;
  order_count[q] := order_count[q] - 1;
  undefine order[q][order_count[q]];
end;

procedure issue_push(c: cell_t);
begin
  if awaiting_read(c) then
    error "sentinel pushed before its own read";
  endif;
  if push[bank_of(c)].valid then
    error "push slot overrun";
  endif;
  push[bank_of(c)].valid := true;
  push[bank_of(c)].cell := c;
end;

procedure cycle(enqueue_queue: queue_input_t;
                enqueue_eop: boolean;
                enqueue_bank: bank_t;
                pick_queue: queue_input_t;
                bank_ready: boolean;
                event: link_event_t);
var
  busy: array [bank_t] of boolean;
  push_waiting: array [bank_t] of boolean;
  fetch_waiting: array [bank_t] of boolean;
  next_d1: pick_t;
  next_d2: pick_t;
  next_d3: pick_t;
  next_d4: pick_t;
  next_enqueue: enqueue_t;
  next_tail_bypass: head_write_t;
  head_write: head_write_t;
  new_entry: ready_t;
  has_new_entry: boolean;
  address: cell_t;
  tail: cell_t;
  tail_read: cell_t;
  entry: entry_t;
  sentinel: cell_t;
  popped: cell_t;
  b: bank_t;
  q: queue_t;
  enqueue_stall: boolean;
  taken: boolean;
begin
  for i: bank_t do
    busy[i] := false;
  endfor;

  -- prefetched free pointers return
  for i: bank_t do
    if free[i].fetching then
      free[i].next := link[free[i].head].next;
      free[i].fetching := false;
      free[i].fetch := false;
    endif;
    push_waiting[i] := push[i].valid;
    fetch_waiting[i] := free[i].fetch;
  endfor;

  -- D0 pick
  next_d1.valid := false;
  if pick_queue < QUEUES then
    next_d1.valid := true;
    next_d1.queue := pick_queue;
    next_d1.skip := skip[pick_queue];
  endif;

  -- D1 head table read, old data during a write
  next_d2.valid := false;
  if d1.valid then
    next_d2.valid := true;
    next_d2.queue := d1.queue;
    next_d2.skip := d1.skip;
    next_d2.head := head_table[d1.queue];
  endif;

  -- D3 link read with write buffer bypass
  next_d4.valid := false;
  if d3.valid then
    busy[bank_of(d3.head)] := true;
    next_d4.valid := true;
    next_d4.queue := d3.queue;
    next_d4.skip := d3.skip;
    next_d4.head := d3.head;
    next_d4.entry := link[d3.head];
    if write_buffer.valid then
      if write_buffer.address = d3.head then
        next_d4.entry := write_buffer.entry;
      endif;
    endif;
  endif;

  -- D4 head update and ready queue entry
  head_write.valid := false;
  has_new_entry := false;
  if d4.valid then
    q := d4.queue;
    if d4.skip & !skip[q] then
      -- cancelled skip pick
    elsif !d4.entry.valid then
      -- queue found empty
    else
      head_write.valid := true;
      head_write.queue := q;
      head_write.cell := d4.entry.next;
      has_new_entry := true;
      new_entry.cell := d4.entry.next;
      new_entry.sentinel := d4.head;
      new_entry.queue := q;
      if d4.skip | link_state != UP then
        new_entry.drop := true;
        skip[q] := !d4.entry.eop;
      else
        if skip[q] then
          error "normal pick of a queue with skip set";
        endif;
        if d4.entry.sop = open[q] then
          error "cell passed out of packet boundary";
        endif;
        new_entry.drop := false;
        open[q] := !d4.entry.eop;
      endif;
    endif;
  endif;

  -- D2 head bypass, newest first
  next_d3.valid := false;
  if d2.valid then
    address := d2.head;
    taken := false;
    if HEAD_BYPASS_SOURCES >= 1 & head_write.valid then
      if head_write.queue = d2.queue then
        address := head_write.cell;
        taken := true;
      endif;
    endif;
    if HEAD_BYPASS_SOURCES >= 2 & !taken & d5.valid then
      if d5.queue = d2.queue then
        address := d5.cell;
        taken := true;
      endif;
    endif;
    if HEAD_BYPASS_SOURCES >= 3 & !taken & d6.valid then
      if d6.queue = d2.queue then
        address := d6.cell;
      endif;
    endif;
    next_d3.valid := true;
    next_d3.queue := d2.queue;
    next_d3.skip := d2.skip;
    next_d3.head := address;
  endif;

  -- head table write one cycle after D4
  if d5.valid then
    head_table[d5.queue] := d5.cell;
  endif;

  -- E0 tail table read, old data during a write
  if enqueue_queue < QUEUES then
    tail_read := tail_table[enqueue_queue];
  endif;

  -- write buffer drain
  if write_buffer.valid then
    if !busy[bank_of(write_buffer.address)] then
      busy[bank_of(write_buffer.address)] := true;
      link[write_buffer.address] := write_buffer.entry;
      write_buffer.valid := false;
      undefine write_buffer.address;
      undefine write_buffer.entry;
    endif;
  endif;

  -- E1 link write at the old tail
  enqueue_stall := false;
  next_tail_bypass.valid := false;
  if enqueue.valid then
    tail := enqueue.tail;
    if tail_bypass.valid then
      if tail_bypass.queue = enqueue.queue then
        tail := tail_bypass.cell;
      endif;
    endif;
    entry.next := enqueue.cell;
    entry.sop := enqueue.sop;
    entry.eop := enqueue.eop;
    entry.valid := true;
    if !busy[bank_of(tail)] then
      busy[bank_of(tail)] := true;
      link[tail] := entry;
    elsif !write_buffer.valid then
      write_buffer.valid := true;
      write_buffer.address := tail;
      write_buffer.entry := entry;
    else
      enqueue_stall := true;
    endif;
    if enqueue_stall then
      next_enqueue := enqueue;
      next_enqueue.tail := tail;
    else
      tail_table[enqueue.queue] := enqueue.cell;
      next_tail_bypass.valid := true;
      next_tail_bypass.queue := enqueue.queue;
      next_tail_bypass.cell := enqueue.cell;
    endif;
  endif;

  -- E0 pop and cell write
  if !enqueue_stall then
    next_enqueue.valid := false;
    if enqueue_queue < QUEUES then
      q := enqueue_queue;
      b := enqueue_bank;
      popped := free[b].head;
      if awaiting_read(popped) then
        error "cell rewritten before its read";
      endif;
      free[b].count := free[b].count - 1;
      if free[b].count = 0 then
        undefine free[b].head;
      else
        free[b].head := free[b].next;
        free[b].fetch := free[b].count >= 2;
      endif;
      undefine free[b].next;
      undefine link[popped].next;
      order[q][order_count[q]] := popped;
      order_count[q] := order_count[q] + 1;
      next_enqueue.valid := true;
      next_enqueue.queue := q;
      next_enqueue.cell := popped;
      next_enqueue.sop := !in_packet[q];
      next_enqueue.eop := enqueue_eop;
      next_enqueue.tail := tail_read;
      in_packet[q] := !enqueue_eop;
    endif;
  endif;

  -- read issue or drop from the ready queue head
  if ready_count > 0 then
    sentinel := ready[0].sentinel;
    if !push_waiting[bank_of(sentinel)] then
      taken := false;
      if ready[0].drop then
        taken := true;
      elsif bank_ready then
        taken := true;
      endif;
      if taken then
        remove_order(ready[0].queue, ready[0].cell);
        issue_push(sentinel);
        for i: ready_index_t do
          if i + 1 < ready_count then
            ready[i] := ready[i + 1];
          endif;
        endfor;
        ready_count := ready_count - 1;
        undefine ready[ready_count];
      endif;
    endif;
  endif;

  if has_new_entry then
    if ready_count = READY_DEPTH then
      error "ready queue overrun";
    endif;
    ready[ready_count] := new_entry;
    ready_count := ready_count + 1;
  endif;

  -- deferred free push into an idle macro slot
  for i: bank_t do
    if push_waiting[i] & !busy[i] then
      busy[i] := true;
      sentinel := push[i].cell;
      if awaiting_read(sentinel) then
        error "sentinel freed before its own read";
      endif;
      link[sentinel].valid := false;
      undefine link[sentinel].sop;
      undefine link[sentinel].eop;
      if free[i].count > 0 then
        link[sentinel].next := free[i].head;
        free[i].next := free[i].head;
      else
        undefine link[sentinel].next;
        undefine free[i].next;
      endif;
      free[i].head := sentinel;
      free[i].count := free[i].count + 1;
      free[i].fetch := false;
      push[i].valid := false;
      undefine push[i].cell;
    endif;
  endfor;

  -- free pointer prefetch
  for i: bank_t do
    if fetch_waiting[i] & free[i].fetch & !push[i].valid & !busy[i] then
      busy[i] := true;
      free[i].fetching := true;
    endif;
  endfor;

  -- link state
  if event = DROPS then
    link_state := FLUSH;
    for i: ready_index_t do
      if i < ready_count then
        ready[i].drop := true;
      endif;
    endfor;
    -- a skip still pending from an earlier link drop must survive this one
    for j: queue_t do
      skip[j] := skip[j] | open[j];
      open[j] := false;
    endfor;
  elsif event = RISES then
    link_state := UP;
  endif;
  if link_state = FLUSH & ready_count = 0 &
     !next_d1.valid & !next_d2.valid & !next_d3.valid & !next_d4.valid then
    link_state := READY;
  endif;

  -- stage registers
  d6 := d5;
  d5 := head_write;
  d4 := next_d4;
  d3 := next_d3;
  d2 := next_d2;
  d1 := next_d1;
  last_pick.valid := next_d1.valid;
  if next_d1.valid then
    last_pick.queue := next_d1.queue;
  else
    undefine last_pick.queue;
  endif;
  enqueue := next_enqueue;
  tail_bypass := next_tail_bypass;
end;

-- every cell on exactly one list
function owned_once(): boolean;
var
  seen: array [cell_t] of boolean;
  c: cell_t;
  entry: entry_t;
  walking: boolean;
begin
  for i: cell_t do
    seen[i] := false;
  endfor;

  for b: bank_t do
    if free[b].count > 0 then
      c := free[b].head;
      for n := 1 to free[b].count do
        if seen[c] then
          return false;
        endif;
        seen[c] := true;
        if n < free[b].count then
          c := link[c].next;
        endif;
      endfor;
    endif;
  endfor;

  for q: queue_t do
    c := current_head(q);
    walking := true;
    while walking do
      if seen[c] then
        return false;
      endif;
      seen[c] := true;
      entry := current_entry(c);
      if entry.valid then
        c := entry.next;
      else
        walking := false;
      endif;
    endwhile;
    if c != tail_table[q] then
      return false;
    endif;
  endfor;

  for i: ready_index_t do
    if i < ready_count then
      c := ready[i].sentinel;
      if seen[c] then
        return false;
      endif;
      seen[c] := true;
    endif;
  endfor;

  for b: bank_t do
    if push[b].valid then
      c := push[b].cell;
      if seen[c] then
        return false;
      endif;
      seen[c] := true;
    endif;
  endfor;

  if enqueue.valid then
    c := enqueue.cell;
    if seen[c] then
      return false;
    endif;
    seen[c] := true;
  endif;

  for i: cell_t do
    if !seen[i] then
      return false;
    endif;
  endfor;
  return true;
end;

function prefetch_current(): boolean;
begin
  for b: bank_t do
    if free[b].count >= 2 & !free[b].fetch then
      if free[b].next != link[free[b].head].next then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function quiescent(): boolean;
var
  total: 0..CELLS;
begin
  total := 0;
  for b: bank_t do
    total := total + free[b].count;
  endfor;
  return total = CELLS - QUEUES & order_count[0] = 0 & order_count[1] = 0;
end;

ruleset
  enqueue_queue: queue_input_t;
  enqueue_eop: boolean;
  enqueue_bank: bank_t;
  pick_queue: queue_input_t;
  bank_ready: boolean;
  event: link_event_t
do
  rule "cycle"
    (enqueue_queue = QUEUES -> (!enqueue_eop & enqueue_bank = 0)) &
    (enqueue_queue < QUEUES -> (enqueue_eop | (TWO_CELL_PACKETS & !in_packet[enqueue_queue]))) &
    (enqueue_queue < QUEUES -> may_pop(enqueue_bank)) &
    (pick_queue < QUEUES -> may_pick(pick_queue)) &
    (bank_ready -> ready_count > 0) &
    (event != STEADY -> LINK_EVENTS) &
    (event = DROPS -> link_state = UP) &
    (event = RISES -> link_state = READY)
  ==>
  begin
    cycle(enqueue_queue, enqueue_eop, enqueue_bank, pick_queue,
          bank_ready, event);
  end;
end;

-- From every state, fair inputs with no new cells must bring every cell
-- back to the free lists. This stands in for a liveness property, which
-- the checker evaluates far too slowly at this size.
rule "drain with fair inputs"
  !quiescent()
==>
var
  cycles: 0..DRAIN_CYCLES;
  pick: queue_input_t;
  preferred: queue_t;
  event: link_event_t;
begin
  cycles := 0;
  preferred := 0;
  while !quiescent() & cycles < DRAIN_CYCLES do
    pick := QUEUES;
    for k: queue_t do
      if pick = QUEUES & may_pick((preferred + k) % QUEUES) then
        pick := (preferred + k) % QUEUES;
      endif;
    endfor;
    if pick < QUEUES then
      preferred := (pick + 1) % QUEUES;
    endif;
    event := STEADY;
    if link_state = READY then
      event := RISES;
    endif;
    cycle(QUEUES, false, 0, pick, ready_count > 0, event);
    cycles := cycles + 1;
  endwhile;
  if !quiescent() then
    error "cells stuck under fair inputs";
  endif;
end;

startstate "link RAM initialized"
var
  cells: array [0..CELLS - 1] of cell_t;
  n: 0..CELLS;
begin
  n := 0;
  for c: cell_t do
    cells[n] := c;
    cell_bank[c] := n / CELLS_PER_BANK;
    link[c].valid := false;
    n := n + 1;
  endfor;
  for b: bank_t do
    -- last row of each bank is a queue sentinel, the rest are free
    for r := 0 to CELLS_PER_BANK - 2 do
      if r + 2 < CELLS_PER_BANK then
        link[cells[b * CELLS_PER_BANK + r]].next := cells[b * CELLS_PER_BANK + r + 1];
      endif;
    endfor;
    free[b].head := cells[b * CELLS_PER_BANK];
    free[b].next := cells[b * CELLS_PER_BANK + 1];
    free[b].count := CELLS_PER_BANK - 1;
    free[b].fetch := false;
    free[b].fetching := false;
    push[b].valid := false;
  endfor;
  for q: queue_t do
    head_table[q] := cells[q * CELLS_PER_BANK + CELLS_PER_BANK - 1];
    tail_table[q] := cells[q * CELLS_PER_BANK + CELLS_PER_BANK - 1];
    open[q] := false;
    skip[q] := false;
    in_packet[q] := false;
    order_count[q] := 0;
  endfor;
  write_buffer.valid := false;
  tail_bypass.valid := false;
  enqueue.valid := false;
  d1.valid := false;
  d2.valid := false;
  d3.valid := false;
  d4.valid := false;
  d5.valid := false;
  d6.valid := false;
  last_pick.valid := false;
  ready_count := 0;
  link_state := UP;
end;

invariant "every cell on exactly one list" owned_once();
invariant "prefetched free pointer matches the link RAM" prefetch_current();
