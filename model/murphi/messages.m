const
  CONNS : 2;
  DESCS : 2;
  BLOCKS : 3;
  ENGINES : 2;
  CHANNELS : 1;
  QUEUE : 2;
  SEQ_MOD : 8;
  SEGMENT_MAX : 1;
  HOLD_LIMIT : 1;
  -- 0 leaves HOLD and RELEASE out
  HOLDS : 0;

  -- lock wait bounds of the interface at this queue depth
  RESERVE_LIMIT : 2 * QUEUE;
  OVERTAKE_LIMIT : 2;
  TAKE_LIMIT : 1;

  -- every connection's numbers are rotated so that una stays at BASE
  BASE : SEQ_MOD - 2;

  -- 1 frees a covered descriptor while held,
  -- 2 a newer acknowledgment replaces a queued one of its connection,
  -- 3 open and close pass the acknowledgments queued before them,
  -- 4 as 3, and the peer sends nothing for a closed connection,
  -- 5 no reservation, so POSTs pass a waiting acknowledgment,
  -- 6 a waiter counts as one only while its connection is locked,
  -- 7 no POST turn after a waiter takes a connection that a POST asked for,
  -- 8 a POST turn holds reservations off but not the other channel's POST,
  -- 9 a register operation takes a connection reserved for an acknowledgment
  --   and ends that reservation,
  -- 10 a waiting register operation is always reserved first,
  -- 11 a register operation takes a connection reserved for an acknowledgment
  FAULT : 0;

type
  conn_t : scalarset(CONNS);
  desc_t : scalarset(DESCS);
  block_t : scalarset(BLOCKS);
  engine_t : scalarset(ENGINES);
  channel_t : scalarset(CHANNELS);
  seq_t : 0..SEQ_MOD - 1;
  span_t : 0..SEQ_MOD - 1;
  size_t : 1..SEGMENT_MAX;
  hold_t : 0..HOLD_LIMIT;
  count_t : 0..DESCS;
  depth_t : 0..QUEUE;
  slot_t : 1..QUEUE;
  stack_index_t : 0..DESCS - 1;
  older_t : 0..QUEUE + ENGINES;
  reserve_count_t : 0..RESERVE_LIMIT + 1;
  overtake_t : 0..OVERTAKE_LIMIT + 1;
  take_count_t : 0..TAKE_LIMIT + 1;
  poster_t : enum { COMMAND_POST, REFUSED_POST };
  op_t : enum { POST, HOLD, RELEASE };
  register_op_t : enum { OPEN, CLOSE };
  refused_phase_t : enum { REFUSED_IDLE, REFUSED_WAITING, REFUSED_HOLDING };
  status_t : enum { STATUS_OK, STATUS_NOSPACE, STATUS_ERROR, STATUS_STALE };
  block_state_t : enum { BLOCK_FREE, BLOCK_HOST, BLOCK_POSTED };

  conn_word_t : record
    una : seq_t;
    nxt : seq_t;
    head : desc_t;
    tail : desc_t;
    count : count_t;
    open : boolean;
    tail_block : block_t;
  end;

  desc_a_t : record
    end_seq : seq_t;
    next : desc_t;
    next_valid : boolean;
    block : block_t;
  end;

  desc_b_t : record
    conn : conn_t;
    start : seq_t;
  end;

  ack_entry_t : record
    conn : conn_t;
    seq : seq_t;
    older : older_t;
    marked : boolean;
    before_open : boolean;
    waited : boolean;
    was_reserved : boolean;
    reservations : reserve_count_t;
    overtaken : overtake_t;
  end;

  engine_state_t : record
    busy : boolean;
    close : boolean;
    conn : conn_t;
    ack : seq_t;
    una : seq_t;
    cursor : desc_t;
    retired : count_t;
  end;

  command_t : record
    pending : boolean;
    op : op_t;
    conn : conn_t;
    desc : desc_t;
    seq : seq_t;
    size : size_t;
    block : block_t;
  end;

  register_t : record
    pending : boolean;
    op : register_op_t;
    conn : conn_t;
    waited : boolean;
    was_reserved : boolean;
    reservations : reserve_count_t;
    overtaken : overtake_t;
  end;

var
  conn_word : array[conn_t] of conn_word_t;
  locked : array[conn_t] of boolean;

  desc_a : array[desc_t] of desc_a_t;
  desc_b : array[desc_t] of desc_b_t;
  listed : array[desc_t] of boolean;
  hold : array[desc_t] of hold_t;
  stack : array[stack_index_t] of desc_t;
  stack_depth : count_t;

  ack_queue : array[slot_t] of ack_entry_t;
  queued : depth_t;
  engine : array[engine_t] of engine_state_t;

  command : array[channel_t] of command_t;
  refused_phase : refused_phase_t;
  refused_conn : conn_t;
  register : register_t;
  reserved : boolean;
  reserve_conn : conn_t;
  reserve_operation : boolean;
  operation_last : boolean;
  post_turn : array[poster_t] of boolean;

  -- checker state
  block_state : array[block_t] of block_state_t;
  block_owner : array[block_t] of desc_b_t;
  acks_outstanding : array[conn_t] of older_t;
  waiter_takes : array[poster_t] of take_count_t;

-- wrapped compares
function lt_le(a : seq_t; b : seq_t; c : seq_t) : boolean;
begin
  return (a < c & a < b & b <= c) | (a > c & (a < b | b <= c));
end;

function le_lt(a : seq_t; b : seq_t; c : seq_t) : boolean;
begin
  return (a < c & a <= b & b < c) | (a > c & (a <= b | b < c));
end;

function seq_add(a : seq_t; n : span_t) : seq_t;
begin
  return (a + n) % SEQ_MOD;
end;

function span(c : conn_t) : span_t;
begin
  return (conn_word[c].nxt + SEQ_MOD - conn_word[c].una) % SEQ_MOD;
end;

function allocated(d : desc_t) : boolean;
begin
  return listed[d] | hold[d] > 0;
end;

function in_stack(d : desc_t) : boolean;
begin
  for i : stack_index_t do
    if i < stack_depth & stack[i] = d then
      return true;
    end;
  end;
  return false;
end;

function queued_for(c : conn_t) : older_t;
var n : older_t;
begin
  n := 0;
  for i : slot_t do
    if i <= queued & ack_queue[i].conn = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function walking_for(c : conn_t) : older_t;
var n : older_t;
begin
  n := 0;
  for e : engine_t do
    if engine[e].busy & !engine[e].close & engine[e].conn = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function holders(c : conn_t) : older_t;
var n : older_t;
begin
  n := 0;
  for e : engine_t do
    if engine[e].busy & engine[e].conn = c then
      n := n + 1;
    end;
  end;
  if refused_phase = REFUSED_HOLDING & refused_conn = c then
    n := n + 1;
  end;
  return n;
end;

function holds_elsewhere(d : desc_t) : count_t;
var n : count_t;
begin
  n := 0;
  for o : desc_t do
    if o != d & hold[o] > 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- free path
procedure free_descriptor(d : desc_t);
var b : block_t;
begin
  assert !in_stack(d) "descriptor freed twice";
  assert !allocated(d) "allocated descriptor freed";
  b := desc_a[d].block;
  assert block_state[b] = BLOCK_POSTED "block freed twice";
  block_state[b] := BLOCK_FREE;
  undefine block_owner[b];
  stack[stack_depth] := d;
  stack_depth := stack_depth + 1;
  undefine desc_a[d];
  undefine desc_b[d];
end;

-- waiters and the reservation
function first_of_conn(i : slot_t) : boolean;
begin
  if i > queued then
    return false;
  end;
  for j : slot_t do
    if j < i & ack_queue[j].conn = ack_queue[i].conn then
      return false;
    end;
  end;
  return true;
end;

-- a close that is being walked has already taken its connection
function register_waiting() : boolean;
begin
  return register.pending
         & !exists e : engine_t do engine[e].busy & engine[e].close endexists;
end;

function marks_pending() : boolean;
begin
  return exists i : slot_t do i <= queued & ack_queue[i].marked endexists;
end;

function register_ready() : boolean;
begin
  return register_waiting() & (!marks_pending() | FAULT = 3 | FAULT = 4);
end;

function asking(p : poster_t; c : conn_t) : boolean;
begin
  if p = COMMAND_POST then
    return exists ch : channel_t do
      command[ch].pending & command[ch].op = POST & command[ch].conn = c
    endexists;
  else
    return refused_phase = REFUSED_WAITING & refused_conn = c;
  end;
end;

function turn_on(c : conn_t) : boolean;
begin
  return exists p : poster_t do post_turn[p] & asking(p, c) endexists;
end;

function ack_waiter(i : slot_t) : boolean;
begin
  return first_of_conn(i) & ack_queue[i].waited;
end;

function operation_waiter() : boolean;
begin
  return register_ready() & register.waited;
end;

-- The RTL registers the reservation one cycle after the waiter finds its
-- connection locked. No POST can take that connection in between, because
-- it is locked in that cycle, so here the reservation is made in the same step.
function ack_pick_valid() : boolean;
begin
  return exists i : slot_t do
    first_of_conn(i) & (locked[ack_queue[i].conn] | (ack_queue[i].waited & FAULT != 6))
  endexists;
end;

-- reservations alternate between register operations and acknowledgments
function operation_due() : boolean;
begin
  return register_ready() & (locked[register.conn] | (register.waited & FAULT != 6))
         & !(operation_last & ack_pick_valid() & FAULT != 10);
end;

procedure update_waiters();
var pick_valid : boolean;
    pick : slot_t;
    for_operation : boolean;
    made : boolean;
begin
  -- a reservation already held when a waiter starts to wait counts against it
  for i : slot_t do
    if first_of_conn(i) & locked[ack_queue[i].conn] then
      if !ack_queue[i].waited & reserved
         & (reserve_operation | ack_queue[i].conn != reserve_conn)
         & ack_queue[i].reservations <= RESERVE_LIMIT then
        ack_queue[i].reservations := ack_queue[i].reservations + 1;
      end;
      ack_queue[i].waited := true;
    end;
  end;
  if register_ready() & locked[register.conn] then
    if !register.waited & reserved & !reserve_operation
       & register.reservations <= RESERVE_LIMIT then
      register.reservations := register.reservations + 1;
    end;
    register.waited := true;
  end;

  made := false;
  for_operation := false;
  if FAULT != 5 & !reserved then
    if operation_due() then
      if !turn_on(register.conn) then
        made := true;
        for_operation := true;
        reserve_conn := register.conn;
      end;
    else
      pick_valid := false;
      undefine pick;
      for i : slot_t do
        if !pick_valid & first_of_conn(i)
           & (locked[ack_queue[i].conn] | (ack_queue[i].waited & FAULT != 6)) then
          pick_valid := true;
          pick := i;
        end;
      end;
      if pick_valid then
        if !turn_on(ack_queue[pick].conn) then
          made := true;
          reserve_conn := ack_queue[pick].conn;
          ack_queue[pick].was_reserved := true;
        end;
      end;
    end;
    reserved := made;
    if made then
      reserve_operation := for_operation;
      operation_last := for_operation;
    end;
  end;

  if made then
    for i : slot_t do
      if ack_waiter(i) & (for_operation | ack_queue[i].conn != reserve_conn)
         & ack_queue[i].reservations <= RESERVE_LIMIT then
        ack_queue[i].reservations := ack_queue[i].reservations + 1;
      end;
    end;
    if operation_waiter() & !for_operation & register.reservations <= RESERVE_LIMIT then
      register.reservations := register.reservations + 1;
    end;
    if for_operation then
      register.was_reserved := true;
    end;
  end;
end;

-- a waiter takes its connection, and POSTs that asked for it take it next
procedure served(c : conn_t; by_operation : boolean);
begin
  if reserved & reserve_conn = c & (by_operation = reserve_operation | FAULT = 9) then
    for p : poster_t do
      if asking(p, c) & FAULT != 7 then
        post_turn[p] := true;
      end;
    end;
    reserved := false;
    undefine reserve_conn;
    reserve_operation := false;

    -- POSTs that hold the turns of this reservation are counted afresh
    for i : slot_t do
      if i <= queued & ack_queue[i].conn = c then
        ack_queue[i].overtaken := 0;
      end;
    end;
    if register.pending & !by_operation then
      if register.conn = c then
        register.overtaken := 0;
      end;
    end;
  end;
  for p : poster_t do
    if asking(p, c) & waiter_takes[p] <= TAKE_LIMIT then
      waiter_takes[p] := waiter_takes[p] + 1;
    end;
  end;
end;

function has_waiter(c : conn_t) : boolean;
begin
  return queued_for(c) > 0 | (register_waiting() & register.conn = c);
end;

-- a POST takes a connection, passing the waiter that is due the next reservation
procedure post_granted(p : poster_t; c : conn_t);
var pick_valid : boolean;
    pick : slot_t;
begin
  for i : slot_t do
    if i <= queued & ack_queue[i].conn = c then
      assert !ack_queue[i].was_reserved
        "POST takes the connection of a waiter that has held its reservation";
    end;
  end;
  if register_waiting() & register.conn = c then
    assert !register.was_reserved
      "POST takes the connection of a waiter that has held its reservation";
  end;
  if !reserved then
    if operation_waiter() & !(operation_last & ack_pick_valid() & FAULT != 10) then
      if register.conn = c & register.overtaken <= OVERTAKE_LIMIT then
        register.overtaken := register.overtaken + 1;
      end;
    else
      pick_valid := false;
      undefine pick;
      for i : slot_t do
        if !pick_valid & ack_waiter(i) then
          pick_valid := true;
          pick := i;
        end;
      end;
      if pick_valid then
        if ack_queue[pick].conn = c & ack_queue[pick].overtaken <= OVERTAKE_LIMIT then
          ack_queue[pick].overtaken := ack_queue[pick].overtaken + 1;
        end;
      end;
    end;
  end;
  post_turn[p] := false;
  waiter_takes[p] := 0;
end;

-- with a turn pending on its connection, the other channel's POST waits
function post_free(p : poster_t; c : conn_t) : boolean;
begin
  return !locked[c] & !(reserved & reserve_conn = c)
         & (post_turn[p] | FAULT = 8
            | !exists o : poster_t do o != p & post_turn[o] & asking(o, c) endexists);
end;

-- a connection reserved for an acknowledgment is left to it
function operation_held(c : conn_t) : boolean;
begin
  return reserved & !reserve_operation & reserve_conn = c & FAULT != 9 & FAULT != 11;
end;

-- a POST that can take a free connection goes before the queue and the register unit
function post_first(c : conn_t) : boolean;
begin
  return exists p : poster_t do asking(p, c) & post_free(p, c) endexists;
end;

function compares_rotate() : boolean;
begin
  for a : seq_t do
    for b : seq_t do
      for c : seq_t do
        for n : span_t do
          if lt_le(seq_add(a, n), seq_add(b, n), seq_add(c, n)) != lt_le(a, b, c)
             | le_lt(seq_add(a, n), seq_add(b, n), seq_add(c, n)) != le_lt(a, b, c) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- lt_le and le_lt are unchanged by adding a constant to all three
-- operands (checked at reset), so each connection is shifted to keep una
-- at BASE. This cuts the states by SEQ_MOD a connection, and windows still
-- wrap past zero.
procedure rotate(c : conn_t; n : span_t);
begin
  conn_word[c].una := seq_add(conn_word[c].una, n);
  conn_word[c].nxt := seq_add(conn_word[c].nxt, n);

  for d : desc_t do
    if allocated(d) & desc_b[d].conn = c then
      desc_b[d].start := seq_add(desc_b[d].start, n);
      if listed[d] then
        desc_a[d].end_seq := seq_add(desc_a[d].end_seq, n);
      end;
    end;
  end;

  for b : block_t do
    if block_state[b] = BLOCK_POSTED & block_owner[b].conn = c then
      block_owner[b].start := seq_add(block_owner[b].start, n);
    end;
  end;

  for i : slot_t do
    if i <= queued & ack_queue[i].conn = c then
      ack_queue[i].seq := seq_add(ack_queue[i].seq, n);
    end;
  end;

  for ch : channel_t do
    if command[ch].pending & command[ch].op != RELEASE & command[ch].conn = c then
      command[ch].seq := seq_add(command[ch].seq, n);
    end;
  end;
end;

procedure unlock(c : conn_t);
begin
  assert locked[c] "unlock of a connection that is not locked";
  locked[c] := false;
end;

procedure empty_list(var w : conn_word_t);
begin
  w.count := 0;
  undefine w.head;
  undefine w.tail;
  undefine w.tail_block;
end;

-- an acknowledgment leaves the block
procedure acknowledgment_done(c : conn_t);
begin
  assert acks_outstanding[c] > 0 "acknowledgment finished twice";
  acks_outstanding[c] := acks_outstanding[c] - 1;
  for i : slot_t do
    if i <= queued & ack_queue[i].conn = c then
      assert ack_queue[i].older > 0 "acknowledgment order lost";
      ack_queue[i].older := ack_queue[i].older - 1;
    end;
  end;
end;

procedure take_entry(i : slot_t);
begin
  for j : slot_t do
    if j >= i & j < queued then
      ack_queue[j] := ack_queue[j + 1];
    end;
  end;
  undefine ack_queue[queued];
  queued := queued - 1;
end;

procedure start_walk(e : engine_t; c : conn_t; a : seq_t; close : boolean);
begin
  assert !engine[e].busy "walk start for a busy engine";
  assert conn_word[c].count > 0 "walk of an empty list";
  engine[e].busy := true;
  engine[e].close := close;
  engine[e].conn := c;
  engine[e].ack := a;
  engine[e].una := conn_word[c].una;
  engine[e].cursor := conn_word[c].head;
  engine[e].retired := 0;
end;

startstate "reset"
begin
  assert compares_rotate() "wrapped compare changes under rotation";

  for c : conn_t do
    conn_word[c].una := BASE;
    conn_word[c].nxt := BASE;
    conn_word[c].open := false;
    empty_list(conn_word[c]);
    locked[c] := false;
    acks_outstanding[c] := 0;
  end;

  stack_depth := 0;
  for d : desc_t do
    undefine desc_a[d];
    undefine desc_b[d];
    listed[d] := false;
    hold[d] := 0;
    stack[stack_depth] := d;
    stack_depth := stack_depth + 1;
  end;

  queued := 0;
  undefine ack_queue;
  for e : engine_t do
    undefine engine[e];
    engine[e].busy := false;
  end;

  for ch : channel_t do
    undefine command[ch];
    command[ch].pending := false;
  end;
  refused_phase := REFUSED_IDLE;
  undefine refused_conn;
  undefine register;
  register.pending := false;
  reserved := false;
  undefine reserve_conn;
  reserve_operation := false;
  operation_last := false;
  for p : poster_t do
    post_turn[p] := false;
    waiter_takes[p] := 0;
  end;

  for b : block_t do
    block_state[b] := BLOCK_FREE;
    undefine block_owner[b];
  end;
end;

-- peer
ruleset c : conn_t; k : 0..DESCS * SEGMENT_MAX + 1 do
  rule "peer acknowledges"
    queued < QUEUE & k <= span(c) + 1 & (FAULT != 4 | conn_word[c].open)
  ==>
  var a : seq_t;
      replaced : boolean;
  begin
    a := seq_add(conn_word[c].una, k);
    acks_outstanding[c] := acks_outstanding[c] + 1;

    replaced := false;
    if FAULT = 2 then
      for i : slot_t do
        if i <= queued & ack_queue[i].conn = c then
          ack_queue[i].seq := a;
          replaced := true;
        end;
      end;
    end;

    if !replaced then
      queued := queued + 1;
      ack_queue[queued].conn := c;
      ack_queue[queued].seq := a;
      ack_queue[queued].older := queued_for(c) - 1 + walking_for(c);
      ack_queue[queued].marked := false;
      ack_queue[queued].before_open := false;
      ack_queue[queued].waited := false;
      ack_queue[queued].was_reserved := false;
      ack_queue[queued].reservations := 0;
      ack_queue[queued].overtaken := 0;
    end;
    update_waiters();
  end;
end;

-- acknowledgment queue to engines
ruleset e : engine_t; i : slot_t do
  rule "engine takes acknowledgment"
    !engine[e].busy & i <= queued & !locked[ack_queue[i].conn] & !post_first(ack_queue[i].conn)
    & !(register_ready() & register.conn = ack_queue[i].conn & !operation_held(register.conn))
    & !exists j : slot_t do j < i & ack_queue[j].conn = ack_queue[i].conn endexists
  ==>
  var c : conn_t;
      a : seq_t;
      entry : ack_entry_t;
  begin
    assert ack_queue[i].older = 0 "acknowledgment passed an older one of its connection";
    entry := ack_queue[i];
    c := entry.conn;
    a := entry.seq;
    assert !(entry.before_open & conn_word[c].open)
      "acknowledgment queued before an open acts on the opened connection";
    take_entry(i);
    locked[c] := true;
    served(c, false);

    if !conn_word[c].open | a = conn_word[c].una
       | !lt_le(conn_word[c].una, a, conn_word[c].nxt) then
      unlock(c);
      acknowledgment_done(c);
    else
      start_walk(e, c, a, false);
    end;
    update_waiters();
  end;
end;

-- walk, one descriptor a step
ruleset e : engine_t do
  rule "engine walks descriptor"
    engine[e].busy
  ==>
  var c : conn_t;
      d : desc_t;
      word : desc_a_t;
      w : conn_word_t;
      covered : boolean;
  begin
    c := engine[e].conn;
    d := engine[e].cursor;
    word := desc_a[d];
    assert locked[c] "walk without the connection lock";
    covered := lt_le(engine[e].una, word.end_seq, engine[e].ack);

    if covered then
      assert listed[d] "retired descriptor is not listed";
      listed[d] := false;
      engine[e].retired := engine[e].retired + 1;
      if hold[d] = 0 | FAULT = 1 then
        free_descriptor(d);
      else
        undefine desc_a[d].end_seq;
        undefine desc_a[d].next;
        undefine desc_a[d].next_valid;
      end;
    end;

    if covered & word.end_seq != engine[e].ack & word.next_valid then
      engine[e].cursor := word.next;
    else
      w := conn_word[c];
      assert engine[e].retired <= w.count "walk retired more than the list holds";
      w.una := engine[e].ack;
      w.count := w.count - engine[e].retired;
      if !covered then
        w.head := d;
      elsif word.next_valid then
        w.head := word.next;
      end;
      if w.count = 0 then
        assert covered & !word.next_valid "list count and chain disagree";
        empty_list(w);
      end;
      if engine[e].close then
        w.open := false;
        assert register.pending & register.conn = c "close finished twice";
        undefine register;
        register.pending := false;
      end;
      conn_word[c] := w;
      rotate(c, (BASE + SEQ_MOD - w.una) % SEQ_MOD);
      unlock(c);
      if !engine[e].close then
        acknowledgment_done(c);
      end;
      undefine engine[e];
      engine[e].busy := false;
    end;
  end;
end;

-- host commands
ruleset ch : channel_t; c : conn_t; b : block_t; s : size_t do
  rule "host sends POST"
    !command[ch].pending & block_state[b] = BLOCK_FREE
  ==>
  begin
    block_state[b] := BLOCK_HOST;
    command[ch].pending := true;
    command[ch].op := POST;
    command[ch].conn := c;
    command[ch].seq := conn_word[c].nxt;
    command[ch].size := s;
    command[ch].block := b;
  end;
end;

ruleset ch : channel_t; d : desc_t do
  rule "host sends HOLD"
    HOLDS = 1 & !command[ch].pending & allocated(d) & holds_elsewhere(d) = 0
  ==>
  begin
    command[ch].pending := true;
    command[ch].op := HOLD;
    command[ch].desc := d;
    command[ch].conn := desc_b[d].conn;
    command[ch].seq := desc_b[d].start;
  end;

  rule "host sends RELEASE"
    HOLDS = 1 & !command[ch].pending
  ==>
  begin
    command[ch].pending := true;
    command[ch].op := RELEASE;
    command[ch].desc := d;
  end;
end;

ruleset ch : channel_t; d : desc_t; c : conn_t do
  rule "host sends HOLD for a free descriptor"
    HOLDS = 1 & !command[ch].pending & !allocated(d) & holds_elsewhere(d) = 0
  ==>
  begin
    command[ch].pending := true;
    command[ch].op := HOLD;
    command[ch].desc := d;
    command[ch].conn := c;
    command[ch].seq := conn_word[c].nxt;
  end;
end;

-- command unit
ruleset ch : channel_t do
  rule "block serves POST"
    command[ch].pending & command[ch].op = POST & post_free(COMMAND_POST, command[ch].conn)
  ==>
  var c : conn_t;
      d : desc_t;
      b : block_t;
      w : conn_word_t;
      end_seq : seq_t;
      status : status_t;
  begin
    c := command[ch].conn;
    b := command[ch].block;
    w := conn_word[c];
    assert block_state[b] = BLOCK_HOST "POST of a block the host does not own";

    if !w.open | command[ch].seq != w.nxt then
      status := STATUS_ERROR;
    elsif stack_depth = 0 then
      status := STATUS_NOSPACE;
    else
      status := STATUS_OK;
      stack_depth := stack_depth - 1;
      d := stack[stack_depth];
      undefine stack[stack_depth];
      assert !allocated(d) "free stack held an allocated descriptor";

      end_seq := seq_add(w.nxt, command[ch].size);
      desc_a[d].end_seq := end_seq;
      desc_a[d].next_valid := false;
      desc_a[d].block := b;
      desc_b[d].conn := c;
      desc_b[d].start := w.nxt;

      if w.count > 0 then
        desc_a[w.tail].end_seq := w.nxt;
        desc_a[w.tail].next := d;
        desc_a[w.tail].next_valid := true;
        desc_a[w.tail].block := w.tail_block;
      else
        w.head := d;
      end;
      w.nxt := end_seq;
      w.tail := d;
      w.tail_block := b;
      w.count := w.count + 1;
      conn_word[c] := w;
      listed[d] := true;

      block_state[b] := BLOCK_POSTED;
      block_owner[b] := desc_b[d];
    end;

    if status != STATUS_OK then
      block_state[b] := BLOCK_FREE;
    end;
    -- the lock is held within this step, and a waiter that finds it so is
    -- reserved as in the cycle after a grant
    post_granted(COMMAND_POST, c);
    locked[c] := true;
    update_waiters();
    locked[c] := false;
    undefine command[ch];
    command[ch].pending := false;
  end;

  rule "block serves HOLD"
    command[ch].pending & command[ch].op = HOLD
  ==>
  var d : desc_t;
      b : block_t;
      status : status_t;
  begin
    d := command[ch].desc;
    if !allocated(d) then
      status := STATUS_ERROR;
    elsif desc_b[d].conn != command[ch].conn | desc_b[d].start != command[ch].seq then
      status := STATUS_STALE;
    elsif hold[d] = HOLD_LIMIT then
      status := STATUS_ERROR;
    else
      status := STATUS_OK;
    end;

    if status = STATUS_OK then
      hold[d] := hold[d] + 1;
      b := desc_a[d].block;
      assert block_state[b] = BLOCK_POSTED "HOLD returned a free block";
      assert block_owner[b].conn = command[ch].conn & block_owner[b].start = command[ch].seq
        "HOLD returned another segment's block";
    end;
    undefine command[ch];
    command[ch].pending := false;
  end;

  rule "block serves RELEASE"
    command[ch].pending & command[ch].op = RELEASE
  ==>
  var d : desc_t;
  begin
    d := command[ch].desc;
    if hold[d] > 0 then
      hold[d] := hold[d] - 1;
      if hold[d] = 0 & !listed[d] then
        free_descriptor(d);
      end;
    end;
    undefine command[ch];
    command[ch].pending := false;
  end;
end;

-- The other channel's POSTs are all refused (NOSPACE or a wrong sequence
-- number). A valid one would change the list in one step under the lock,
-- as a POST of the first channel does, and add no interleaving.
ruleset c : conn_t do
  rule "host sends refused POST"
    refused_phase = REFUSED_IDLE
  ==>
  begin
    refused_phase := REFUSED_WAITING;
    refused_conn := c;
  end;
end;

rule "block grants refused POST lock"
  refused_phase = REFUSED_WAITING & post_free(REFUSED_POST, refused_conn)
==>
begin
  post_granted(REFUSED_POST, refused_conn);
  locked[refused_conn] := true;
  refused_phase := REFUSED_HOLDING;
  update_waiters();
end;

rule "block refuses POST"
  refused_phase = REFUSED_HOLDING
==>
begin
  unlock(refused_conn);
  refused_phase := REFUSED_IDLE;
  undefine refused_conn;
end;

-- register unit
procedure request_operation(op : register_op_t; c : conn_t);
begin
  register.pending := true;
  register.op := op;
  register.conn := c;
  register.waited := false;
  register.was_reserved := false;
  register.reservations := 0;
  register.overtaken := 0;
  for i : slot_t do
    if i <= queued & ack_queue[i].conn = c then
      ack_queue[i].marked := true;
      if op = OPEN then
        ack_queue[i].before_open := true;
      end;
    end;
  end;
  update_waiters();
end;

procedure operation_taken(c : conn_t);
begin
  for i : slot_t do
    if i <= queued then
      ack_queue[i].marked := false;
    end;
  end;
  served(c, true);
end;

ruleset c : conn_t do
  rule "host requests OPEN"
    !register.pending & !conn_word[c].open
  ==>
  begin
    request_operation(OPEN, c);
  end;

  rule "host requests CLOSE"
    !register.pending & conn_word[c].open
  ==>
  begin
    request_operation(CLOSE, c);
  end;
end;

rule "register opens connection"
  register.pending & register.op = OPEN & register_ready() & !locked[register.conn]
  & !post_first(register.conn) & !operation_held(register.conn)
==>
var c : conn_t;
begin
  c := register.conn;
  assert conn_word[c].count = 0 "open of a connection with a list";
  conn_word[c].una := BASE;
  conn_word[c].nxt := BASE;
  conn_word[c].open := true;
  undefine register;
  register.pending := false;
  operation_taken(c);
  update_waiters();
end;

rule "register closes connection"
  register.pending & register.op = CLOSE & register_ready() & !locked[register.conn]
  & !post_first(register.conn) & !operation_held(register.conn)
  & conn_word[register.conn].count = 0
==>
var c : conn_t;
begin
  c := register.conn;
  conn_word[c].open := false;
  undefine register;
  register.pending := false;
  operation_taken(c);
  update_waiters();
end;

ruleset e : engine_t do
  rule "register closes connection through a walk"
    register.pending & register.op = CLOSE & register_ready() & !locked[register.conn]
  & !post_first(register.conn) & !operation_held(register.conn)
    & conn_word[register.conn].count > 0 & !engine[e].busy
  ==>
  var c : conn_t;
  begin
    c := register.conn;
    locked[c] := true;
    start_walk(e, c, conn_word[c].nxt, true);
    operation_taken(c);
    update_waiters();
  end;
end;

-- ownership
invariant "descriptor is exactly one of free, listed, held"
  forall d : desc_t do in_stack(d) != allocated(d) endforall;

invariant "free stack holds an index once"
  forall i : stack_index_t do forall j : stack_index_t do
    (i < j & j < stack_depth) -> stack[i] != stack[j]
  endforall endforall;

invariant "allocated descriptor owns a posted block"
  forall d : desc_t do
    allocated(d) ->
      (block_state[desc_a[d].block] = BLOCK_POSTED
       & block_owner[desc_a[d].block] = desc_b[d]
       & forall o : desc_t do
           (o != d & allocated(o)) -> desc_a[o].block != desc_a[d].block
         endforall)
  endforall;

invariant "posted block has an allocated descriptor"
  forall b : block_t do
    block_state[b] = BLOCK_POSTED ->
      exists d : desc_t do allocated(d) & desc_a[d].block = b endexists
  endforall;

-- data
function list_consistent(c : conn_t) : boolean;
var w : conn_word_t;
    d : desc_t;
    n : count_t;
begin
  w := conn_word[c];
  n := 0;
  for o : desc_t do
    if listed[o] & desc_b[o].conn = c then
      n := n + 1;
    end;
  end;
  if n != w.count then
    return false;
  end;
  if w.count = 0 then
    return w.una = w.nxt;
  end;
  if !w.open then
    return false;
  end;
  d := w.head;
  if !le_lt(desc_b[d].start, w.una, desc_a[d].end_seq) then
    return false;
  end;
  for i : 1..DESCS do
    if i <= w.count then
      if !listed[d] | desc_b[d].conn != c then
        return false;
      end;
      if i < w.count then
        if !desc_a[d].next_valid then
          return false;
        end;
        if desc_b[desc_a[d].next].start != desc_a[d].end_seq then
          return false;
        end;
        d := desc_a[d].next;
      end;
    end;
  end;
  return d = w.tail & !desc_a[d].next_valid & desc_a[d].end_seq = w.nxt
         & desc_a[d].block = w.tail_block;
end;

invariant "connection words agree with the list"
  forall c : conn_t do !locked[c] -> list_consistent(c) endforall;

invariant "lock held by exactly one walk or POST"
  forall c : conn_t do holders(c) = (locked[c] ? 1 : 0) endforall;

-- order and accounting
invariant "every accepted acknowledgment is queued or walking"
  forall c : conn_t do acks_outstanding[c] = queued_for(c) + walking_for(c) endforall;

-- lock wait
invariant "reserved connection has a waiter"
  reserved -> has_waiter(reserve_conn);

invariant "waiting acknowledgment passed by at most RESERVE_LIMIT reservations"
  forall i : slot_t do i <= queued -> ack_queue[i].reservations <= RESERVE_LIMIT endforall;

invariant "waiting register operation passed by at most one reservation"
  register.pending -> register.reservations <= 1;

invariant "POSTs take a waiter's connection at most OVERTAKE_LIMIT times before its reservation"
  (register.pending -> register.overtaken <= OVERTAKE_LIMIT)
  & forall i : slot_t do i <= queued -> ack_queue[i].overtaken <= OVERTAKE_LIMIT endforall;

invariant "POST waits for at most TAKE_LIMIT waiters"
  forall p : poster_t do waiter_takes[p] <= TAKE_LIMIT endforall;

-- deadlock
liveness "block can drain"
  queued = 0 & stack_depth = DESCS & !register.pending
  & forall e : engine_t do !engine[e].busy endforall;
