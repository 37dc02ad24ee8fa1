const
  CONNS : 2;
  DESCS : 2;
  BLOCKS : 2;
  ENGINES : 2;
  CHANNELS : 2;
  QUEUE : 1;
  SEQ_MOD : 8;
  SEGMENT_MAX : 1;
  HOLD_LIMIT : 1;
  -- 0 leaves HOLD and RELEASE out, for the run with a deeper queue
  HOLDS : 1;
  -- 0 leaves READ out
  READS : 1;

  -- lock wait bounds of the interface at this queue depth: the reservation
  -- held when a waiter starts to wait, one for each older acknowledgment and
  -- one for a register operation before each of those and before its own
  RESERVE_LIMIT : 2 * QUEUE;
  OVERTAKE_LIMIT : CHANNELS;
  -- waiters that take a POST's connection while it asks
  TAKE_LIMIT : 1;

  -- every connection's numbers are rotated so that una stays at BASE
  BASE : SEQ_MOD - 2;

  -- 1 RELEASE commits in its request cycle without the descA slot,
  -- 2 connection words written one cycle after the lock is dropped,
  -- 3 a covered descriptor is freed while held,
  -- 4 POST locks granted to both channels in one cycle,
  -- 5 a register operation goes without waiting for the marked acknowledgments,
  -- 6 no reservation, so POSTs pass a waiting acknowledgment,
  -- 7 a waiter counts as one only in a cycle in which its connection is locked,
  -- 8 an entry can be reserved in the cycle in which it is taken,
  -- 9 no POST turn after a waiter takes a connection that a POST asked for,
  -- 10 a POST turn holds reservations off but not the other channel's POSTs,
  -- 11 a register operation takes a connection reserved for an acknowledgment
  --    and ends that reservation,
  -- 12 a waiting register operation is always reserved first,
  -- 13 of two POSTs with the turn the net one goes first,
  -- 14 a register operation takes a connection reserved for an acknowledgment
  FAULT : 0;

type
  conn_t : scalarset(CONNS);
  desc_t : scalarset(DESCS);
  block_t : scalarset(BLOCKS);
  engine_t : 0..ENGINES - 1;
  channel_t : 0..CHANNELS - 1;
  seq_t : 0..SEQ_MOD - 1;
  span_t : 0..SEQ_MOD - 1;
  size_t : 1..SEGMENT_MAX;
  hold_t : 0..HOLD_LIMIT;
  count_t : 0..DESCS;
  depth_t : 0..QUEUE;
  slot_t : 1..QUEUE;
  stack_index_t : 0..DESCS - 1;
  reserve_count_t : 0..RESERVE_LIMIT + 1;
  overtake_t : 0..OVERTAKE_LIMIT + 1;
  post_wait_t : 0..TAKE_LIMIT + 1;
  block_state_t : enum { BLOCK_FREE, BLOCK_HOST, BLOCK_POSTED };

  engine_phase_t : enum { ENGINE_IDLE, ENGINE_CONN_READ, ENGINE_READY, ENGINE_COMPARE,
                          ENGINE_WRITE_BACK, ENGINE_OPERATION };
  command_phase_t : enum { COMMAND_IDLE, COMMAND_REST, POST_LOCK, POST_CHECK, POST_NEW,
                           POST_TAIL, HOLD_SLOT, HOLD_COMMIT, RELEASE_SLOT, RELEASE_COMMIT };
  register_stage_t : enum { REGISTER_IDLE, REGISTER_REQUEST, REGISTER_DECODE,
                            OPERATION_MARK, OPERATION_WAIT };

  conn_word_t : record
    una : seq_t;
    nxt : seq_t;
    head : desc_t;
    tail : desc_t;
    count : count_t;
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
    marked : boolean;
    before_request : boolean;
    waited : boolean;
    was_reserved : boolean;
    reservations : reserve_count_t;
    overtaken : overtake_t;
  end;

  engine_state_t : record
    phase : engine_phase_t;
    conn : conn_t;
    ack : seq_t;
    una : seq_t;
    addr : desc_t;
    word : desc_a_t;
    retired : count_t;
    conn_read : conn_word_t;
    write : conn_word_t;
  end;

  command_t : record
    phase : command_phase_t;
    conn : conn_t;
    desc : desc_t;
    seq : seq_t;
    size : size_t;
    block : block_t;
    word : conn_word_t;
    read_b : desc_b_t;
    read_block : block_t;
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
  last_engine : engine_t;

  command : array[channel_t] of command_t;

  register_stage : register_stage_t;
  register_conn : conn_t;
  operation_waited : boolean;
  reserve_valid : boolean;
  reserve_conn : conn_t;
  reserve_operation : boolean;
  operation_last : boolean;
  post_turn : array[channel_t] of boolean;
  dma_older : boolean;

  -- checker state
  block_state : array[block_t] of block_state_t;
  block_owner : array[block_t] of desc_b_t;
  operation_reservations : reserve_count_t;
  operation_overtaken : overtake_t;
  operation_was_reserved : boolean;
  post_asked : array[channel_t] of boolean;
  post_waiter_takes : array[channel_t] of post_wait_t;
  post_other_grants : array[channel_t] of post_wait_t;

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

function posting(d : desc_t) : boolean;
begin
  return exists ch : channel_t do
    (command[ch].phase = POST_NEW | command[ch].phase = POST_TAIL) & command[ch].desc = d
  endexists;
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

procedure idle_engine(e : engine_t);
begin
  undefine engine[e];
  engine[e].phase := ENGINE_IDLE;
end;

procedure clear_post_wait(ch : channel_t);
begin
  post_asked[ch] := false;
  post_waiter_takes[ch] := 0;
  post_other_grants[ch] := 0;
end;

procedure idle_command(ch : channel_t);
begin
  undefine command[ch];
  command[ch].phase := COMMAND_IDLE;
end;

-- the sequencer spends a cycle in IDLE before it takes the channel's next command
procedure rest_command(ch : channel_t);
begin
  undefine command[ch];
  command[ch].phase := COMMAND_REST;
end;

function operation_valid() : boolean;
begin
  return register_stage = OPERATION_MARK | register_stage = OPERATION_WAIT;
end;

-- A register operation shares nothing with HOLD and RELEASE but the cycles,
-- so the two are not requested together, to keep the product of their
-- states out of the run.
function register_busy() : boolean;
begin
  return register_stage != REGISTER_IDLE
         | exists e : engine_t do engine[e].phase = ENGINE_OPERATION endexists;
end;

function holding() : boolean;
begin
  return exists ch : channel_t do
    command[ch].phase = HOLD_SLOT | command[ch].phase = HOLD_COMMIT
    | command[ch].phase = RELEASE_SLOT | command[ch].phase = RELEASE_COMMIT
  endexists;
end;

function has_waiter(c : conn_t) : boolean;
begin
  return (exists i : slot_t do i <= queued & ack_queue[i].conn = c endexists)
         | (operation_valid() & register_conn = c);
end;

procedure empty_list(var w : conn_word_t);
begin
  w.count := 0;
  undefine w.head;
  undefine w.tail;
  undefine w.tail_block;
end;

-- free path
procedure free_descriptor(d : desc_t; b : block_t);
begin
  assert !in_stack(d) "descriptor freed twice";
  assert !allocated(d) "allocated descriptor freed";
  assert block_state[b] = BLOCK_POSTED "block freed twice";
  block_state[b] := BLOCK_FREE;
  undefine block_owner[b];
  stack[stack_depth] := d;
  stack_depth := stack_depth + 1;
  undefine desc_a[d];
  undefine desc_b[d];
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
    if !isundefined(desc_b[d].conn) then
      if desc_b[d].conn = c then
        desc_b[d].start := seq_add(desc_b[d].start, n);
        if !isundefined(desc_a[d].end_seq) then
          desc_a[d].end_seq := seq_add(desc_a[d].end_seq, n);
        end;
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

  for e : engine_t do
    if engine[e].phase != ENGINE_IDLE & engine[e].conn = c then
      if !isundefined(engine[e].ack) then
        engine[e].ack := seq_add(engine[e].ack, n);
      end;
      if !isundefined(engine[e].una) then
        engine[e].una := seq_add(engine[e].una, n);
      end;
      if !isundefined(engine[e].word.end_seq) then
        engine[e].word.end_seq := seq_add(engine[e].word.end_seq, n);
      end;
      if !isundefined(engine[e].conn_read.una) then
        engine[e].conn_read.una := seq_add(engine[e].conn_read.una, n);
        engine[e].conn_read.nxt := seq_add(engine[e].conn_read.nxt, n);
      end;
    end;
  end;

  for ch : channel_t do
    if command[ch].phase = POST_LOCK | command[ch].phase = POST_CHECK
       | command[ch].phase = HOLD_SLOT | command[ch].phase = HOLD_COMMIT then
      if command[ch].conn = c then
        command[ch].seq := seq_add(command[ch].seq, n);
      end;
    end;
    if command[ch].phase = POST_CHECK | command[ch].phase = POST_NEW
       | command[ch].phase = POST_TAIL then
      if command[ch].conn = c then
        command[ch].word.una := seq_add(command[ch].word.una, n);
        command[ch].word.nxt := seq_add(command[ch].word.nxt, n);
      end;
    end;
    if command[ch].phase = HOLD_COMMIT & !isundefined(command[ch].read_b.conn) then
      if command[ch].read_b.conn = c then
        command[ch].read_b.start := seq_add(command[ch].read_b.start, n);
      end;
    end;
  end;
end;

-- last POST slot
procedure finish_post(ch : channel_t);
var d : desc_t;
    b : block_t;
    w : conn_word_t;
begin
  d := command[ch].desc;
  b := command[ch].block;
  w := command[ch].word;
  if w.count = 0 then
    w.head := d;
  end;
  w.nxt := desc_a[d].end_seq;
  w.tail := d;
  w.tail_block := b;
  w.count := w.count + 1;
  conn_word[command[ch].conn] := w;
  listed[d] := true;
  block_state[b] := BLOCK_POSTED;
  block_owner[b] := desc_b[d];
  rest_command(ch);
end;

startstate "open connections"
begin
  assert compares_rotate() "wrapped compare changes under rotation";

  for c : conn_t do
    conn_word[c].una := BASE;
    conn_word[c].nxt := BASE;
    empty_list(conn_word[c]);
    locked[c] := false;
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

  undefine ack_queue;
  queued := 0;
  for e : engine_t do
    idle_engine(e);
  end;
  last_engine := ENGINES - 1;

  for ch : channel_t do
    idle_command(ch);
  end;

  register_stage := REGISTER_IDLE;
  undefine register_conn;
  operation_waited := false;
  reserve_valid := false;
  undefine reserve_conn;
  reserve_operation := false;
  operation_last := false;
  for ch : channel_t do
    post_turn[ch] := false;
    clear_post_wait(ch);
  end;
  dma_older := false;
  operation_reservations := 0;
  operation_overtaken := 0;
  operation_was_reserved := false;

  for b : block_t do
    block_state[b] := BLOCK_FREE;
    undefine block_owner[b];
  end;
end;

-- peer and host, between clock edges
ruleset c : conn_t; k : 0..DESCS * SEGMENT_MAX + 1 do
  rule "peer sends acknowledgment"
    queued < QUEUE & k <= span(c) + 1
  ==>
  begin
    queued := queued + 1;
    ack_queue[queued].conn := c;
    ack_queue[queued].seq := seq_add(conn_word[c].una, k);
    ack_queue[queued].marked := false;
    ack_queue[queued].before_request := false;
    ack_queue[queued].waited := false;
    ack_queue[queued].was_reserved := false;
    ack_queue[queued].reservations := 0;
    ack_queue[queued].overtaken := 0;
  end;
end;

-- a CONN_CTRL READ, whose first request cycle follows
ruleset c : conn_t do
  rule "host requests READ"
    READS = 1 & !register_busy() & !holding()
  ==>
  begin
    register_stage := REGISTER_REQUEST;
    register_conn := c;
    operation_reservations := 0;
    operation_overtaken := 0;
    operation_was_reserved := false;
  end;
end;

ruleset ch : channel_t; c : conn_t; b : block_t; s : size_t do
  rule "host sends POST"
    command[ch].phase = COMMAND_IDLE & block_state[b] = BLOCK_FREE
  ==>
  begin
    block_state[b] := BLOCK_HOST;
    command[ch].phase := POST_LOCK;
    command[ch].conn := c;
    command[ch].seq := conn_word[c].nxt;
    command[ch].size := s;
    command[ch].block := b;
  end;
end;

ruleset ch : channel_t; d : desc_t do
  rule "host sends HOLD"
    HOLDS = 1 & command[ch].phase = COMMAND_IDLE & !register_busy() & allocated(d)
    & holds_elsewhere(d) = 0
  ==>
  begin
    command[ch].phase := HOLD_SLOT;
    command[ch].desc := d;
    command[ch].conn := desc_b[d].conn;
    command[ch].seq := desc_b[d].start;
  end;

  rule "host sends RELEASE"
    HOLDS = 1 & command[ch].phase = COMMAND_IDLE & !register_busy()
  ==>
  begin
    command[ch].phase := RELEASE_SLOT;
    command[ch].desc := d;
  end;
end;

ruleset ch : channel_t; d : desc_t; c : conn_t do
  rule "host sends HOLD for a free descriptor"
    HOLDS = 1 & command[ch].phase = COMMAND_IDLE & !register_busy() & !allocated(d)
    & holds_elsewhere(d) = 0
  ==>
  begin
    command[ch].phase := HOLD_SLOT;
    command[ch].desc := d;
    command[ch].conn := c;
    command[ch].seq := conn_word[c].nxt;
  end;
end;

procedure count_waiter_take(c : conn_t);
begin
  for ch : channel_t do
    if command[ch].phase = POST_LOCK & post_asked[ch] & command[ch].conn = c
       & post_waiter_takes[ch] <= TAKE_LIMIT then
      post_waiter_takes[ch] := post_waiter_takes[ch] + 1;
    end;
  end;
end;

-- a POST that asked for c when a waiter took it goes before the next reservation of c
function turn_on(c : conn_t) : boolean;
begin
  return exists ch : channel_t do
    post_turn[ch] & command[ch].phase = POST_LOCK & command[ch].conn = c
  endexists;
end;

-- one clock cycle
rule "clock"
  true
==>
var
  was_locked : array[conn_t] of boolean;
  was_listed : array[desc_t] of boolean;
  was_hold : array[desc_t] of hold_t;
  engine_was : array[engine_t] of engine_phase_t;
  command_was : array[channel_t] of command_phase_t;
  was_reserved : array[conn_t] of boolean;
  waiter : array[slot_t] of boolean;
  first_entry : boolean;
  operation_waiter : boolean;
  entitled_valid : boolean;
  entitled : slot_t;
  reserve_was : boolean;
  reserve_conn_was : conn_t;
  reserve_operation_was : boolean;
  reserve_taken : boolean;
  reserve_made : boolean;
  reserve_for_operation : boolean;
  register_was : register_stage_t;
  marks_were : boolean;
  operation_ready : boolean;
  operation_go : boolean;
  operation_due : boolean;
  operation_held : boolean;
  lock_free : array[channel_t] of boolean;
  dma_first : boolean;
  waiting_valid : boolean;
  waiting_conn : conn_t;
  dispatch_conn : conn_t;
  granted : array[conn_t] of boolean;
  unlocked : array[conn_t] of boolean;
  una_moved : array[conn_t] of boolean;
  slot_command : boolean;
  slot_channel : channel_t;
  slot_engine : boolean;
  slot_winner : engine_t;
  idle_found : boolean;
  starter : engine_t;
  post_granted : boolean;
  dispatch : boolean;
  dispatch_entry : slot_t;
  dispatch_word : conn_word_t;
  retirements : 0..ENGINES;
  pushes : 0..ENGINES + CHANNELS;
  pops : 0..CHANNELS;
  e : engine_t;
  c : conn_t;
  d : desc_t;
  w : conn_word_t;
  covered : boolean;
  eligible : boolean;
begin
  was_locked := locked;
  was_listed := listed;
  was_hold := hold;
  for x : engine_t do
    engine_was[x] := engine[x].phase;
  end;
  for ch : channel_t do
    command_was[ch] := command[ch].phase;
  end;
  for x : conn_t do
    granted[x] := false;
    unlocked[x] := false;
    una_moved[x] := false;
    was_reserved[x] := reserve_valid & reserve_conn = x;
  end;
  reserve_was := reserve_valid;
  reserve_operation_was := reserve_operation;
  if reserve_valid then
    reserve_conn_was := reserve_conn;
  else
    undefine reserve_conn_was;
  end;
  register_was := register_stage;
  marks_were := exists i : slot_t do i <= queued & ack_queue[i].marked endexists;
  retirements := 0;
  pushes := 0;
  pops := 0;

  for ch : channel_t do
    if command_was[ch] = COMMAND_REST then
      idle_command(ch);
    end;
  end;

  if FAULT = 5 then
    operation_ready := register_was = OPERATION_MARK | register_was = OPERATION_WAIT;
  else
    operation_ready := register_was = OPERATION_WAIT & !marks_were;
  end;

  -- waiters, and the oldest one that the RTL sees
  waiting_valid := false;
  undefine waiting_conn;
  entitled_valid := false;
  undefine entitled;
  for i : slot_t do
    waiter[i] := false;
    if i <= queued then
      c := ack_queue[i].conn;
      first_entry := !exists j : slot_t do j < i & ack_queue[j].conn = c endexists;
      waiter[i] := first_entry & (ack_queue[i].waited | was_locked[c]);
      if !waiting_valid & first_entry
         & (was_locked[c] | (ack_queue[i].waited & FAULT != 7)) then
        waiting_valid := true;
        waiting_conn := c;
      end;
      if waiter[i] & !entitled_valid then
        entitled_valid := true;
        entitled := i;
      end;
    end;
  end;
  operation_waiter := operation_ready & (operation_waited | was_locked[register_conn]);

  -- reservations alternate between register operations and acknowledgments
  operation_due := operation_ready
                   & (was_locked[register_conn] | (operation_waited & FAULT != 7))
                   & !(operation_last & waiting_valid & FAULT != 12);

  -- a reservation already held when a waiter starts to wait counts against it
  if reserve_was then
    for i : slot_t do
      if waiter[i] & !ack_queue[i].waited
         & (reserve_operation_was | ack_queue[i].conn != reserve_conn_was)
         & ack_queue[i].reservations <= RESERVE_LIMIT then
        ack_queue[i].reservations := ack_queue[i].reservations + 1;
      end;
    end;
    if operation_waiter & !operation_waited & !reserve_operation_was
       & operation_reservations <= RESERVE_LIMIT then
      operation_reservations := operation_reservations + 1;
    end;
  end;

  -- descA slot: commands by channel, then ready engines in turn
  slot_command := false;
  undefine slot_channel;
  for ch : channel_t do
    if !slot_command
       & (command_was[ch] = POST_NEW | command_was[ch] = POST_TAIL
          | command_was[ch] = HOLD_SLOT
          | (command_was[ch] = RELEASE_SLOT & FAULT != 1)) then
      slot_command := true;
      slot_channel := ch;
    end;
  end;
  slot_engine := false;
  undefine slot_winner;
  if !slot_command then
    for step : 1..ENGINES do
      e := (last_engine + step) % ENGINES;
      if !slot_engine & engine_was[e] = ENGINE_READY then
        slot_engine := true;
        slot_winner := e;
      end;
    end;
  end;

  -- connection locks: one POST a cycle, net first unless the dma channel
  -- has the turn and the net one has none or began to ask later, then the
  -- register operation, then the acknowledgment queue
  for ch : channel_t do
    lock_free[ch] := false;
    if command_was[ch] = POST_LOCK then
      c := command[ch].conn;
      lock_free[ch] := !was_locked[c] & !was_reserved[c];
    end;
  end;
  dma_first := post_turn[1] & (!post_turn[0] | (dma_older & FAULT != 13)) & FAULT != 10;

  post_granted := false;
  for ch : channel_t do
    if lock_free[ch] & (!post_granted | FAULT = 4) & !(ch = 0 & dma_first & lock_free[1]) then
      c := command[ch].conn;
      if !granted[c] then
        granted[c] := true;
        post_granted := true;
        for i : slot_t do
          if i <= queued & ack_queue[i].conn = c then
            assert !ack_queue[i].was_reserved
              "POST takes the connection of a waiter that has held its reservation";
          end;
        end;
        if operation_ready & register_conn = c then
          assert !operation_was_reserved
            "POST takes the connection of a waiter that has held its reservation";
        end;
        if !reserve_was then
          if operation_waiter & !(operation_last & waiting_valid & FAULT != 12) then
            if register_conn = c & operation_overtaken <= OVERTAKE_LIMIT then
              operation_overtaken := operation_overtaken + 1;
            end;
          elsif entitled_valid then
            if ack_queue[entitled].conn = c & ack_queue[entitled].overtaken <= OVERTAKE_LIMIT then
              ack_queue[entitled].overtaken := ack_queue[entitled].overtaken + 1;
            end;
          end;
        end;
        for o : channel_t do
          if o != ch & command_was[o] = POST_LOCK & post_asked[o] & command[o].conn = c
             & post_other_grants[o] < 2 then
            post_other_grants[o] := post_other_grants[o] + 1;
          end;
        end;
        command[ch].word := conn_word[c];
        command[ch].phase := POST_CHECK;
      end;
    end;
  end;

  idle_found := false;
  undefine starter;
  for x : engine_t do
    if !idle_found & engine_was[x] = ENGINE_IDLE then
      idle_found := true;
      starter := x;
    end;
  end;

  -- a connection reserved for an acknowledgment is left to it
  operation_held := false;
  if operation_ready & reserve_was & FAULT != 11 & FAULT != 14 then
    operation_held := !reserve_operation_was & reserve_conn_was = register_conn;
  end;

  operation_go := false;
  if operation_ready & idle_found & !post_granted & !was_locked[register_conn]
     & !operation_held then
    for i : slot_t do
      if i <= queued & ack_queue[i].conn = register_conn then
        assert !ack_queue[i].before_request
          "register operation passed an acknowledgment accepted before its request";
      end;
    end;
    operation_go := true;
    granted[register_conn] := true;
    count_waiter_take(register_conn);
  end;

  dispatch := false;
  undefine dispatch_entry;
  undefine dispatch_word;
  undefine dispatch_conn;
  if idle_found & !operation_go & !post_granted then
    for i : slot_t do
      if !dispatch & i <= queued then
        c := ack_queue[i].conn;
        eligible := !was_locked[c] & !granted[c];
        for j : slot_t do
          if j < i & ack_queue[j].conn = c then
            eligible := false;
          end;
        end;
        if eligible then
          dispatch := true;
          dispatch_entry := i;
          dispatch_conn := c;
          dispatch_word := conn_word[c];
          granted[c] := true;
          count_waiter_take(c);
        end;
      end;
    end;
  end;

  -- reservation register and POST turns
  if !reserve_was then
    reserve_taken := false;
  elsif FAULT = 11 then
    reserve_taken := (operation_go & register_conn = reserve_conn)
                     | (dispatch & dispatch_conn = reserve_conn);
  elsif reserve_operation then
    reserve_taken := operation_go;
  else
    reserve_taken := dispatch & dispatch_conn = reserve_conn;
  end;
  reserve_made := false;
  reserve_for_operation := false;
  if reserve_was then
    if reserve_taken then
      for ch : channel_t do
        if FAULT != 9 & command_was[ch] = POST_LOCK & command[ch].conn = reserve_conn then
          post_turn[ch] := true;
        end;
      end;
      -- POSTs that hold the turns of this reservation are counted afresh
      for i : slot_t do
        if i <= queued & ack_queue[i].conn = reserve_conn then
          ack_queue[i].overtaken := 0;
        end;
      end;
      if operation_ready & register_conn = reserve_conn then
        operation_overtaken := 0;
      end;
      reserve_valid := false;
      undefine reserve_conn;
      reserve_operation := false;
    end;
  elsif FAULT != 6 then
    if operation_due & !operation_go then
      if !turn_on(register_conn) then
        reserve_made := true;
        reserve_for_operation := true;
        reserve_conn := register_conn;
      end;
    elsif waiting_valid & !(dispatch & dispatch_conn = waiting_conn & FAULT != 8) then
      if !turn_on(waiting_conn) then
        reserve_made := true;
        reserve_conn := waiting_conn;
      end;
    end;
    reserve_valid := reserve_made;
    if reserve_made then
      reserve_operation := reserve_for_operation;
      operation_last := reserve_for_operation;
    end;
  end;

  if reserve_made then
    for i : slot_t do
      if waiter[i] & (reserve_for_operation | ack_queue[i].conn != reserve_conn)
         & ack_queue[i].reservations <= RESERVE_LIMIT then
        ack_queue[i].reservations := ack_queue[i].reservations + 1;
      end;
      if i <= queued & !reserve_for_operation & ack_queue[i].conn = reserve_conn
         & !exists j : slot_t do j < i & ack_queue[j].conn = reserve_conn endexists then
        ack_queue[i].was_reserved := true;
      end;
    end;
    if operation_waiter & !reserve_for_operation & operation_reservations <= RESERVE_LIMIT then
      operation_reservations := operation_reservations + 1;
    end;
    if reserve_for_operation then
      operation_was_reserved := true;
    end;
  end;

  for ch : channel_t do
    if command_was[ch] = POST_LOCK & command[ch].phase != POST_LOCK then
      post_turn[ch] := false;
    end;
  end;

  -- which channel began to ask first
  if command_was[1] = POST_LOCK & command_was[0] != POST_LOCK then
    dma_older := true;
  elsif command_was[0] = POST_LOCK & command_was[1] != POST_LOCK then
    dma_older := false;
  end;

  if operation_go then
    operation_waited := false;
    operation_reservations := 0;
    operation_overtaken := 0;
    operation_was_reserved := false;
  elsif operation_ready & was_locked[register_conn] then
    operation_waited := true;
  end;

  for i : slot_t do
    if waiter[i] then
      ack_queue[i].waited := true;
    end;
  end;

  -- POST checks in the cycle after the lock, free stack pop
  for ch : channel_t do
    if command_was[ch] = POST_CHECK then
      c := command[ch].conn;
      w := command[ch].word;
      if command[ch].seq != w.nxt | stack_depth = 0 then
        block_state[command[ch].block] := BLOCK_FREE;
        unlocked[c] := true;
        rest_command(ch);
      else
        pops := pops + 1;
        stack_depth := stack_depth - 1;
        command[ch].desc := stack[stack_depth];
        undefine stack[stack_depth];
        assert !allocated(command[ch].desc) "free stack held an allocated descriptor";
        command[ch].phase := POST_NEW;
      end;
    end;
  end;

  -- commits, one cycle after the slot
  for x : engine_t do
    if engine_was[x] = ENGINE_COMPARE then
      c := engine[x].conn;
      d := engine[x].addr;
      covered := lt_le(engine[x].una, engine[x].word.end_seq, engine[x].ack);
      if covered then
        assert was_listed[d] "retired descriptor is not listed";
        listed[d] := false;
        retirements := retirements + 1;
        engine[x].retired := engine[x].retired + 1;
        if was_hold[d] = 0 | FAULT = 3 then
          pushes := pushes + 1;
          free_descriptor(d, engine[x].word.block);
        else
          undefine desc_a[d].end_seq;
          undefine desc_a[d].next;
          undefine desc_a[d].next_valid;
        end;
      end;

      if covered & engine[x].word.end_seq != engine[x].ack & engine[x].word.next_valid then
        engine[x].addr := engine[x].word.next;
        undefine engine[x].word;
        engine[x].phase := ENGINE_READY;
      else
        w := conn_word[c];
        assert engine[x].retired <= w.count "walk retired more than the list holds";
        w.una := engine[x].ack;
        w.count := w.count - engine[x].retired;
        if !covered then
          w.head := d;
        elsif engine[x].word.next_valid then
          w.head := engine[x].word.next;
        end;
        if w.count = 0 then
          assert covered & !engine[x].word.next_valid "list count and chain disagree";
          empty_list(w);
        end;
        unlocked[c] := true;
        if FAULT = 2 then
          engine[x].write := w;
          engine[x].phase := ENGINE_WRITE_BACK;
        else
          conn_word[c] := w;
          una_moved[c] := true;
          idle_engine(x);
        end;
      end;

    elsif engine_was[x] = ENGINE_WRITE_BACK then
      conn_word[engine[x].conn] := engine[x].write;
      una_moved[engine[x].conn] := true;
      idle_engine(x);
    end;
  end;

  for ch : channel_t do
    if command_was[ch] = HOLD_COMMIT then
      d := command[ch].desc;
      if (was_listed[d] | was_hold[d] > 0)
         & command[ch].read_b.conn = command[ch].conn
         & command[ch].read_b.start = command[ch].seq
         & was_hold[d] < HOLD_LIMIT then
        hold[d] := was_hold[d] + 1;
        assert block_state[command[ch].read_block] = BLOCK_POSTED "HOLD returned a free block";
        assert block_owner[command[ch].read_block] = command[ch].read_b
          "HOLD returned another segment's block";
      end;
      idle_command(ch);

    elsif command_was[ch] = RELEASE_COMMIT
          | (command_was[ch] = RELEASE_SLOT & FAULT = 1) then
      d := command[ch].desc;
      if was_hold[d] > 0 then
        hold[d] := was_hold[d] - 1;
        if was_hold[d] = 1 & !was_listed[d] then
          pushes := pushes + 1;
          if FAULT = 1 then
            free_descriptor(d, desc_a[d].block);
          else
            free_descriptor(d, command[ch].read_block);
          end;
        end;
      end;
      idle_command(ch);
    end;
  end;

  assert retirements <= 1 "more than one retirement in a cycle";
  assert pushes <= 1 & pops <= 1 "free stack used twice in a cycle";

  -- slot use
  if slot_command then
    d := command[slot_channel].desc;
    w := command[slot_channel].word;
    switch command_was[slot_channel]
    case POST_NEW:
      desc_a[d].end_seq := seq_add(w.nxt, command[slot_channel].size);
      desc_a[d].next_valid := false;
      desc_a[d].block := command[slot_channel].block;
      desc_b[d].conn := command[slot_channel].conn;
      desc_b[d].start := w.nxt;
      if w.count > 0 then
        command[slot_channel].phase := POST_TAIL;
      else
        unlocked[command[slot_channel].conn] := true;
        finish_post(slot_channel);
      end;

    case POST_TAIL:
      desc_a[w.tail].end_seq := w.nxt;
      desc_a[w.tail].next := d;
      desc_a[w.tail].next_valid := true;
      desc_a[w.tail].block := w.tail_block;
      unlocked[command[slot_channel].conn] := true;
      finish_post(slot_channel);

    -- a free descriptor reads as undefined here, and only its status is used
    case HOLD_SLOT:
      command[slot_channel].read_b := desc_b[d];
      if !isundefined(desc_a[d].block) then
        command[slot_channel].read_block := desc_a[d].block;
      end;
      command[slot_channel].phase := HOLD_COMMIT;

    case RELEASE_SLOT:
      if !isundefined(desc_a[d].block) then
        command[slot_channel].read_block := desc_a[d].block;
      end;
      command[slot_channel].phase := RELEASE_COMMIT;
    end;
  end;

  if slot_engine then
    e := slot_winner;
    engine[e].word := desc_a[engine[e].addr];
    engine[e].phase := ENGINE_COMPARE;
    last_engine := e;
  end;

  -- connection words, read in the cycle after the lock
  for x : engine_t do
    if engine_was[x] = ENGINE_OPERATION then
      unlocked[engine[x].conn] := true;
      idle_engine(x);
    end;
    if engine_was[x] = ENGINE_CONN_READ then
      c := engine[x].conn;
      w := engine[x].conn_read;
      undefine engine[x].conn_read;
      if engine[x].ack = w.una | !lt_le(w.una, engine[x].ack, w.nxt) then
        unlocked[c] := true;
        idle_engine(x);
      else
        engine[x].una := w.una;
        engine[x].addr := w.head;
        engine[x].phase := ENGINE_READY;
      end;
    end;
  end;

  if dispatch then
    engine[starter].phase := ENGINE_CONN_READ;
    engine[starter].conn := ack_queue[dispatch_entry].conn;
    engine[starter].ack := ack_queue[dispatch_entry].seq;
    engine[starter].retired := 0;
    engine[starter].conn_read := dispatch_word;
    for j : slot_t do
      if j >= dispatch_entry & j < queued then
        ack_queue[j] := ack_queue[j + 1];
      end;
    end;
    undefine ack_queue[queued];
    queued := queued - 1;
  end;

  -- register operation
  if operation_go then
    engine[starter].phase := ENGINE_OPERATION;
    engine[starter].conn := register_conn;
    for i : slot_t do
      if i <= queued then
        ack_queue[i].marked := false;
        ack_queue[i].before_request := false;
      end;
    end;
    register_stage := REGISTER_IDLE;
    undefine register_conn;
  else
    -- Marks go on the entries still queued in the first operation_valid
    -- cycle. The rule orders the operation after those accepted up to the
    -- first request cycle, which are the ones queued at the start of the
    -- cycle after it.
    for i : slot_t do
      if i <= queued & register_was = OPERATION_MARK & ack_queue[i].conn = register_conn then
        ack_queue[i].marked := true;
      end;
      if i <= queued & register_was = REGISTER_DECODE & ack_queue[i].conn = register_conn then
        ack_queue[i].before_request := true;
      end;
    end;
    switch register_was
    case REGISTER_REQUEST:
      register_stage := REGISTER_DECODE;
    case REGISTER_DECODE:
      register_stage := OPERATION_MARK;
    case OPERATION_MARK:
      register_stage := OPERATION_WAIT;
    end;
  end;

  for ch : channel_t do
    if command[ch].phase = POST_LOCK then
      post_asked[ch] := true;
    elsif command_was[ch] = POST_LOCK then
      clear_post_wait(ch);
    end;
  end;

  -- lock flops
  for x : conn_t do
    assert !(granted[x] & unlocked[x]) "lock taken and dropped in one cycle";
    if granted[x] then
      assert !was_locked[x] "lock granted twice";
      locked[x] := true;
    end;
    if unlocked[x] then
      assert was_locked[x] "unlock of a connection that is not locked";
      locked[x] := false;
    end;
  end;

  for x : conn_t do
    if una_moved[x] then
      rotate(x, (BASE + SEQ_MOD - conn_word[x].una) % SEQ_MOD);
    end;
  end;
end;

-- ownership
invariant "descriptor is exactly one of free, listed, held, being posted"
  forall d : desc_t do
    (in_stack(d) ? 1 : 0) + (allocated(d) ? 1 : 0) + (posting(d) ? 1 : 0) = 1
  endforall;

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

invariant "walking engine holds its connection lock"
  forall e : engine_t do
    (engine[e].phase != ENGINE_IDLE & engine[e].phase != ENGINE_WRITE_BACK)
      -> locked[engine[e].conn]
  endforall;

-- lock wait
invariant "reserved connection has a waiter"
  reserve_valid -> has_waiter(reserve_conn);

invariant "waiting acknowledgment passed by at most RESERVE_LIMIT reservations"
  forall i : slot_t do i <= queued -> ack_queue[i].reservations <= RESERVE_LIMIT endforall;

invariant "waiting register operation passed by at most one reservation"
  operation_reservations <= 1;

invariant "POSTs take a waiter's connection at most OVERTAKE_LIMIT times before its reservation"
  operation_overtaken <= OVERTAKE_LIMIT
  & forall i : slot_t do i <= queued -> ack_queue[i].overtaken <= OVERTAKE_LIMIT endforall;

invariant "POST waits for at most TAKE_LIMIT waiters and one POST of the other channel"
  forall ch : channel_t do post_waiter_takes[ch] <= TAKE_LIMIT & post_other_grants[ch] <= 1 endforall;

-- deadlock
liveness "pipeline can go idle"
  queued = 0 & register_stage = REGISTER_IDLE
  & forall e : engine_t do engine[e].phase = ENGINE_IDLE endforall
  & forall ch : channel_t do command[ch].phase = COMMAND_IDLE endforall;
