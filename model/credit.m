-- Credit protocol between one port and the fabric, as messages

const
  DESTINATIONS: 2;
  ROOM: 2;
  MODULUS: 8;
  SESSIONS: 4;
  LANE_DEPTH: 2;
  MESSAGE_DEPTH: 1;
  FIFO_DEPTH: 2;
  RESERVATIONS: 2;
  SKIP_SESSION_ZERO: true;
  COUNT_FRAMES: true;

type
  destination_t: scalarset(DESTINATIONS);
  count_t: 0..MODULUS - 1;
  session_t: 0..SESSIONS - 1;
  room_t: 0..ROOM;
  reservation_t: 0..RESERVATIONS;
  link_state_t: enum { DOWN, LEARN, INIT, UP };
  frame_kind_t: enum { INIT_FRAME, DATA_FRAME, COUNT_FRAME };

  frame_t: record
    kind: frame_kind_t;
    session: session_t;
    destination: destination_t;
    count: count_t;
  end;

  message_t: record
    session: session_t;
    destination: destination_t;
    limit: count_t;
  end;

var
  -- port, core side
  link_state: link_state_t;
  session: session_t;

  -- LEARN waits until frames of an earlier session have landed and every
  -- message sent before that has arrived, so the session it learns is current
  quiet: boolean;
  limit: array [destination_t] of count_t;
  taken: array [destination_t] of count_t;

  -- scheduler reservations: picked and not yet at D4, and takes not yet counted
  picked: array [destination_t] of reservation_t;
  taking: array [destination_t] of reservation_t;

  -- port FIFO
  fifo: array [0..FIFO_DEPTH - 1] of destination_t;
  fifo_count: 0..FIFO_DEPTH;

  -- lanes to the fabric and the credit lane back
  lane: array [0..LANE_DEPTH - 1] of frame_t;
  lane_count: 0..LANE_DEPTH;
  messages: array [0..MESSAGE_DEPTH - 1] of message_t;
  message_count: 0..MESSAGE_DEPTH;

  -- fabric
  fabric_session: session_t;
  received: array [destination_t] of count_t;
  held: array [destination_t] of room_t;

function wrap(value: 0..3 * MODULUS): count_t;
begin
  return value % MODULUS;
end;

function credit(d: destination_t): count_t;
var
  difference: count_t;
begin
  difference := wrap(limit[d] + MODULUS - taken[d]);
  if difference >= MODULUS / 2 then
    return 0;
  endif;
  return difference;
end;

function level(d: destination_t): 0..3;
begin
  if credit(d) > 3 then
    return 3;
  endif;
  return credit(d);
end;

function fabric_limit(d: destination_t): count_t;
begin
  return wrap(received[d] + ROOM - held[d]);
end;

function reservations(): 0..2 * DESTINATIONS * RESERVATIONS;
var
  n: 0..2 * DESTINATIONS * RESERVATIONS;
begin
  n := 0;
  for d: destination_t do
    n := n + picked[d] + taking[d];
  endfor;
  return n;
end;

procedure clear_counts();
begin
  for d: destination_t do
    undefine limit[d];
    undefine taken[d];
  endfor;
end;

procedure flush_fifo();
begin
  fifo_count := 0;
  for i: 0..FIFO_DEPTH - 1 do
    undefine fifo[i];
  endfor;
end;

procedure pop_fifo();
begin
  for i: 0..FIFO_DEPTH - 1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure leave_up();
begin
  link_state := DOWN;
  undefine quiet;
  undefine session;
  clear_counts();
  flush_fifo();
end;

procedure send_frame(kind: frame_kind_t; d: destination_t; count: count_t);
begin
  if lane_count = LANE_DEPTH then
    error "lane overrun";
  endif;
  lane[lane_count].kind := kind;
  lane[lane_count].session := session;
  lane[lane_count].destination := d;
  if kind = COUNT_FRAME then
    lane[lane_count].count := count;
  endif;
  lane_count := lane_count + 1;
end;

procedure send_init_frame();
begin
  if lane_count = LANE_DEPTH then
    error "lane overrun";
  endif;
  lane[lane_count].kind := INIT_FRAME;
  lane[lane_count].session := session;
  lane_count := lane_count + 1;
end;

-- frames of d sent in this session, which the transmit side counts itself
function frames_sent(d: destination_t): count_t;
var
  queued: 0..FIFO_DEPTH;
begin
  queued := 0;
  for i: 0..FIFO_DEPTH - 1 do
    if i < fifo_count then
      if fifo[i] = d then
        queued := queued + 1;
      endif;
    endif;
  endfor;
  return wrap(taken[d] + MODULUS - queued);
end;

function fabric_clear(): boolean;
begin
  if fabric_session != 0 then
    return false;
  endif;
  for d: destination_t do
    if received[d] != 0 | held[d] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

procedure pop_frame();
begin
  for i: 0..LANE_DEPTH - 1 do
    if i + 1 < lane_count then
      lane[i] := lane[i + 1];
    endif;
  endfor;
  lane_count := lane_count - 1;
  undefine lane[lane_count];
end;

procedure pop_message();
begin
  for i: 0..MESSAGE_DEPTH - 1 do
    if i + 1 < message_count then
      messages[i] := messages[i + 1];
    endif;
  endfor;
  message_count := message_count - 1;
  undefine messages[message_count];
end;

procedure fabric_send(d: destination_t);
begin
  messages[message_count].session := fabric_session;
  messages[message_count].destination := d;
  messages[message_count].limit := fabric_limit(d);
  message_count := message_count + 1;
end;

-- credit message at the port
procedure port_message();
var
  message: message_t;
begin
  message := messages[0];
  pop_message();
  switch link_state
  case DOWN:
  case LEARN:
    if quiet then
      session := (message.session + 1) % SESSIONS;
      if SKIP_SESSION_ZERO & session = 0 then
        session := 1;
      endif;
      link_state := INIT;
      undefine quiet;
    endif;
  case INIT:
    if message.session = session then
      for d: destination_t do
        limit[d] := 0;
        taken[d] := 0;
      endfor;
      limit[message.destination] := message.limit;
      link_state := UP;
    endif;
  case UP:
    if message.session = session then
      limit[message.destination] := message.limit;
    else
      -- the fabric has restarted, so the link must start a new session
      leave_up();
    endif;
  else
    error "message in an unknown link state";
  endswitch;
end;

-- frame at the fabric
procedure fabric_frame();
var
  frame: frame_t;
  d: destination_t;
begin
  frame := lane[0];
  pop_frame();
  switch frame.kind
  case INIT_FRAME:
    fabric_session := frame.session;
    for i: destination_t do
      received[i] := 0;
    endfor;
  case DATA_FRAME:
    d := frame.destination;
    if held[d] = ROOM then
      error "fabric buffer overflow";
    endif;
    held[d] := held[d] + 1;
    received[d] := wrap(received[d] + 1);
  case COUNT_FRAME:
    d := frame.destination;
    if frame.session = fabric_session then
      if wrap(frame.count + MODULUS - received[d]) >= MODULUS / 2 then
        error "count frame behind the frames received";
      endif;
      received[d] := frame.count;
    endif;
  else
    error "unknown frame";
  endswitch;
end;

-- The take reaches the port long before its cell can reach the FIFO, so
-- the cell enters the FIFO here.
procedure take_lands(d: destination_t);
begin
  taking[d] := taking[d] - 1;
  if link_state = UP then
    if credit(d) = 0 then
      error "frame taken without credit";
    endif;
    taken[d] := wrap(taken[d] + 1);
    if fifo_count = FIFO_DEPTH then
      error "port FIFO overrun";
    endif;
    fifo[fifo_count] := d;
    fifo_count := fifo_count + 1;
  endif;
end;

-- fabric side
ruleset d: destination_t do
  rule "fabric sends a limit"
    message_count < MESSAGE_DEPTH
  ==>
  begin
    fabric_send(d);
  end;

  rule "fabric frees a slot"
    held[d] > 0
  ==>
  begin
    held[d] := held[d] - 1;
  end;
end;

rule "credit message lost"
  message_count > 0
==>
begin
  pop_message();
end;

rule "port takes a credit message"
  message_count > 0
==>
begin
  port_message();
end;

rule "frame corrupted on the lanes"
  lane_count > 0
==>
begin
  pop_frame();
end;

rule "fabric takes a frame"
  lane_count > 0
==>
begin
  fabric_frame();
end;

-- scheduler and the dequeue pipeline
ruleset d: destination_t do
  rule "pick"
    link_state = UP & level(d) > picked[d] + taking[d] &
    picked[d] + taking[d] < RESERVATIONS &
    fifo_count + reservations() < FIFO_DEPTH
  ==>
  begin
    picked[d] := picked[d] + 1;
  end;

  rule "D4 passes the cell"
    picked[d] > 0 & link_state = UP
  ==>
  begin
    picked[d] := picked[d] - 1;
    taking[d] := taking[d] + 1;
  end;

  rule "D4 finds the queue empty or the port down"
    picked[d] > 0
  ==>
  begin
    picked[d] := picked[d] - 1;
  end;

  rule "take counted at the port"
    taking[d] > 0
  ==>
  begin
    take_lands(d);
  end;
end;

-- transmit side
rule "data frame sent"
  link_state = UP & fifo_count > 0 & lane_count < LANE_DEPTH
==>
var
  d: destination_t;
begin
  d := fifo[0];
  pop_fifo();
  send_frame(DATA_FRAME, d, 0);
end;

ruleset d: destination_t do
  rule "count frame sent"
    COUNT_FRAMES & link_state = UP & lane_count < LANE_DEPTH
  ==>
  begin
    send_frame(COUNT_FRAME, d, frames_sent(d));
  end;
end;

rule "init frame sent"
  link_state = INIT & lane_count < LANE_DEPTH
==>
begin
  send_init_frame();
end;

-- link restart after the top has flushed the port
rule "link enabled again"
  link_state = DOWN & reservations() = 0
==>
begin
  link_state := LEARN;
  quiet := false;
end;

rule "quiet time over"
  link_state = LEARN & !quiet & lane_count = 0
==>
begin
  quiet := true;
  message_count := 0;
  for i: 0..MESSAGE_DEPTH - 1 do
    undefine messages[i];
  endfor;
end;

-- resets
rule "port core reset"
  link_state != DOWN | reservations() > 0 | fifo_count > 0 | message_count > 0
==>
begin
  leave_up();
  for d: destination_t do
    picked[d] := 0;
    taking[d] := 0;
  endfor;
  message_count := 0;
  for i: 0..MESSAGE_DEPTH - 1 do
    undefine messages[i];
  endfor;
end;

rule "port transmit reset"
  link_state != DOWN | fifo_count > 0
==>
begin
  leave_up();
end;

rule "port receive reset"
  message_count > 0
==>
begin
  message_count := 0;
  for i: 0..MESSAGE_DEPTH - 1 do
    undefine messages[i];
  endfor;
end;

rule "fabric reset"
  !fabric_clear()
==>
begin
  fabric_session := 0;
  for d: destination_t do
    received[d] := 0;
    held[d] := 0;
  endfor;
end;

-- From every state, a quiet fabric with no further resets or losses must
-- bring the link up with every destination's full room granted.
rule "recover with fair inputs"
  true
==>
var
  rounds: 0..8;
begin
  rounds := 0;
  while rounds < 8 do
    for d: destination_t do
      while picked[d] > 0 do
        picked[d] := picked[d] - 1;
      endwhile;
      while taking[d] > 0 do
        take_lands(d);
      endwhile;
    endfor;
    if link_state = DOWN then
      link_state := LEARN;
      quiet := false;
    endif;
    while link_state = UP & fifo_count > 0 do
      if lane_count = LANE_DEPTH then
        fabric_frame();
      endif;
      send_frame(DATA_FRAME, fifo[0], 0);
      pop_fifo();
    endwhile;
    if link_state = INIT then
      while lane_count > 0 do
        fabric_frame();
      endwhile;
      send_init_frame();
    endif;
    if link_state = UP & COUNT_FRAMES then
      for d: destination_t do
        if lane_count = LANE_DEPTH then
          fabric_frame();
        endif;
        send_frame(COUNT_FRAME, d, frames_sent(d));
      endfor;
    endif;
    while lane_count > 0 do
      fabric_frame();
    endwhile;
    if link_state = LEARN & !quiet then
      quiet := true;
      message_count := 0;
      for i: 0..MESSAGE_DEPTH - 1 do
        undefine messages[i];
      endfor;
    endif;
    for d: destination_t do
      held[d] := 0;
    endfor;
    for d: destination_t do
      while message_count > 0 do
        port_message();
      endwhile;
      fabric_send(d);
    endfor;
    while message_count > 0 do
      port_message();
    endwhile;
    rounds := rounds + 1;
  endwhile;
  if link_state != UP then
    error "link does not come up";
  endif;
  for d: destination_t do
    if credit(d) != ROOM then
      error "credit lost for good";
    endif;
  endfor;
end;

startstate "all reset"
begin
  link_state := DOWN;
  for d: destination_t do
    picked[d] := 0;
    taking[d] := 0;
    received[d] := 0;
    held[d] := 0;
  endfor;
  fifo_count := 0;
  lane_count := 0;
  message_count := 0;
  fabric_session := 0;
end;
