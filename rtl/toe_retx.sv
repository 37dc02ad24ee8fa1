module toe_retx #(
  parameter int WALK_ENGINES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  output logic             init_done,

  input  logic             ack_valid,
  output logic             ack_ready,
  input  logic [7:0]       ack_conn,
  input  logic [31:0]      ack_seq,

  input  logic             operation_valid,
  input  logic [1:0]       operation,
  input  logic [7:0]       operation_conn,
  input  logic [31:0]      operation_isn,
  output logic             operation_accept,
  output logic             operation_done,
  output logic             open_error,
  output logic             close_error,
  output logic [31:0]      read_una,
  output logic [31:0]      read_nxt,
  output logic [25:0]      read_list,

  output logic             ack_accepted,
  output logic             ack_duplicate,
  output logic             ack_dropped,
  output logic             retire,

  input  logic [1:0]       lock_request,
  input  logic [1:0][7:0]  lock_conn,
  output logic [1:0]       lock_grant,
  input  logic [1:0]       unlock,
  input  logic [1:0]       conn_write_request,
  input  logic [1:0][63:0] conn_write_a,
  input  logic [1:0][38:0] conn_write_b,
  output logic [1:0]       conn_write_grant,
  output logic [63:0]      conn_a_data,
  output logic [38:0]      conn_b_data,

  input  logic [1:0]       slot_request,
  input  logic [1:0][1:0]  slot_kind,
  input  logic [1:0][7:0]  slot_address,
  input  logic [1:0][53:0] slot_a_data,
  input  logic [1:0][63:0] slot_b_data,
  output logic [1:0]       slot_grant,

  output logic             a_enable,
  output logic             a_write,
  output logic [7:0]       address,
  output logic [53:0]      a_write_data,
  output logic             b_enable,
  output logic             b_write,
  output logic [63:0]      b_write_data,
  output logic             command_valid,
  output logic [1:0]       command_kind,
  output logic             command_channel,
  output logic             slot_may_free,
  input  logic             free_room,
  input  logic [53:0]      desc_a_word
);

  localparam int HOLDERS = WALK_ENGINES + 2;

  localparam logic [1:0] KIND_POST = 2'd0;
  localparam logic [1:0] KIND_TAIL = 2'd1;
  localparam logic [1:0] KIND_HOLD = 2'd2;
  localparam logic [1:0] KIND_RELEASE = 2'd3;

  // walk engines
  logic [WALK_ENGINES-1:0]        engine_start;
  logic [1:0]                     start_op;
  logic [7:0]                     start_conn;
  logic [31:0]                    start_seq;
  logic [WALK_ENGINES-1:0]        engine_idle;
  logic [WALK_ENGINES-1:0][7:0]   engine_conn;
  logic [WALK_ENGINES-1:0]        engine_write_request;
  logic [WALK_ENGINES-1:0]        engine_write_grant;
  logic [WALK_ENGINES-1:0][63:0]  engine_write_a;
  logic [WALK_ENGINES-1:0][38:0]  engine_write_b;
  logic [WALK_ENGINES-1:0]        engine_slot_request;
  logic [WALK_ENGINES-1:0]        engine_slot_useful;
  logic [WALK_ENGINES-1:0][7:0]   engine_slot_address;
  logic [WALK_ENGINES-1:0]        engine_slot_grant;
  logic [WALK_ENGINES-1:0]        engine_retire;
  logic [WALK_ENGINES-1:0]        engine_accepted;
  logic [WALK_ENGINES-1:0]        engine_duplicate;
  logic [WALK_ENGINES-1:0]        engine_dropped;
  logic [WALK_ENGINES-1:0]        engine_done;
  logic [WALK_ENGINES-1:0]        engine_open_error;
  logic [WALK_ENGINES-1:0]        engine_close_error;
  logic [WALK_ENGINES-1:0][31:0]  engine_una;
  logic [WALK_ENGINES-1:0][31:0]  engine_nxt;
  logic [WALK_ENGINES-1:0][25:0]  engine_list;

  for (genvar e = 0; e < WALK_ENGINES; e++) begin : g_engine
    toe_walk_engine u_engine (
      .clk            (clk),
      .reset          (reset),
      .start          (engine_start[e]),
      .start_op       (start_op),
      .start_conn     (start_conn),
      .start_seq      (start_seq),
      .idle           (engine_idle[e]),
      .conn           (engine_conn[e]),
      .conn_a_data    (conn_a_data),
      .conn_b_data    (conn_b_data),
      .write_request  (engine_write_request[e]),
      .write_grant    (engine_write_grant[e]),
      .write_a        (engine_write_a[e]),
      .write_b        (engine_write_b[e]),
      .slot_request   (engine_slot_request[e]),
      .slot_useful    (engine_slot_useful[e]),
      .slot_address   (engine_slot_address[e]),
      .slot_grant     (engine_slot_grant[e]),
      .desc_a_word    (desc_a_word),
      .retire         (engine_retire[e]),
      .ack_accepted   (engine_accepted[e]),
      .ack_duplicate  (engine_duplicate[e]),
      .ack_dropped    (engine_dropped[e]),
      .operation_done (engine_done[e]),
      .open_error     (engine_open_error[e]),
      .close_error    (engine_close_error[e]),
      .read_una       (engine_una[e]),
      .read_nxt       (engine_nxt[e]),
      .read_list      (engine_list[e])
    );
  end

  // connection lock held by engines and channels
  logic [1:0]             channel_hold;
  logic [1:0][7:0]        channel_hold_conn;
  logic [HOLDERS-1:0]     holder_valid;
  logic [HOLDERS-1:0][7:0] holder_conn;

  assign holder_valid = {channel_hold, ~engine_idle};
  assign holder_conn = {channel_hold_conn, engine_conn};

  function automatic logic locked(input logic [7:0] conn);
    locked = 1'b0;
    for (int h = 0; h < HOLDERS; h++)
      if (holder_valid[h] && holder_conn[h] == conn)
        locked = 1'b1;
  endfunction

  // acknowledgment queue
  logic        candidate_valid;
  logic [7:0]  candidate_conn;
  logic [31:0] candidate_seq;
  logic        ack_take;
  logic        operation_seen;
  logic        operation_mark;
  logic        marked_pending;
  logic        waiting_valid;
  logic [7:0]  waiting_conn;

  assign operation_mark = operation_valid & ~operation_seen;

  toe_ack_queue #(
    .HOLDERS (HOLDERS)
  ) u_ack_queue (
    .clk             (clk),
    .reset           (reset),
    .enable          (enable),
    .ack_valid       (ack_valid),
    .ack_ready       (ack_ready),
    .ack_conn        (ack_conn),
    .ack_seq         (ack_seq),
    .holder_valid    (holder_valid),
    .holder_conn     (holder_conn),
    .candidate_valid (candidate_valid),
    .candidate_conn  (candidate_conn),
    .candidate_seq   (candidate_seq),
    .take            (ack_take),
    .mark            (operation_mark),
    .mark_conn       (operation_conn),
    .marked_pending  (marked_pending),
    .waiting_valid   (waiting_valid),
    .waiting_conn    (waiting_conn)
  );

  // connection word initialisation
  logic [7:0] init_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_done <= 1'b0;
      init_count <= 8'd0;
    end else if (!init_done) begin
      init_count <= init_count + 8'd1;
      init_done <= init_count == 8'd255;
    end
  end

  // connection word port, write-backs first
  logic                    free_engine_valid;
  logic [WALK_ENGINES-1:0] free_engine;
  logic                    operation_go;
  logic                    conn_enable;
  logic                    conn_write;
  logic [7:0]              conn_address;
  logic [63:0]             conn_a_write;
  logic [38:0]             conn_b_write;

  always_comb begin
    free_engine = '0;
    for (int e = WALK_ENGINES - 1; e >= 0; e--)
      if (engine_idle[e])
        free_engine = WALK_ENGINES'(1) << e;
  end

  assign free_engine_valid = |engine_idle;

  // a register operation goes once the acknowledgments queued before it are walked
  logic operation_ready;

  assign operation_ready = operation_valid & operation_seen & ~marked_pending;

  always_ff @(posedge clk) begin
    if (reset)
      operation_seen <= 1'b0;
    else
      operation_seen <= operation_valid & ~operation_go;
  end

  // A POST can hand the lock straight to the next POST, which would keep a
  // waiting acknowledgment or register operation out for good. The first one
  // found waiting on a locked connection holds further POST locks on it off
  // until it has taken the connection. A waiter stays a waiter until it is
  // taken, since the connection is free in the cycle in which the lock passes
  // from one POST to the next.
  logic       operation_waited;
  logic       operation_waiting;
  logic       reserve_valid;
  logic [7:0] reserve_conn;
  logic       reserve_operation;
  logic       reserve_taken;
  logic       operation_last;
  logic [1:0] lock_free;

  always_ff @(posedge clk) begin
    if (reset || operation_go)
      operation_waited <= 1'b0;
    else if (operation_ready && locked(operation_conn))
      operation_waited <= 1'b1;
  end

  assign operation_waiting = operation_ready && !operation_go && (operation_waited || locked(operation_conn));
  assign reserve_taken = reserve_operation ? operation_go : ack_take && candidate_conn == reserve_conn;

  // A register operation leaves a connection reserved for an acknowledgment
  // to it. That acknowledgment came after the operation's first request
  // cycle, so either order is allowed, and passing it would let a POST that
  // waited see two waiters before its turn.
  logic operation_held;

  assign operation_held = reserve_valid && !reserve_operation && reserve_conn == operation_conn;

  // After a waiter has taken a connection that a POST also asked for, that
  // POST has the next turn on it. Otherwise the next acknowledgment of the
  // same connection reserves it during each walk and the POST never gets in.
  logic [1:0] post_turn;
  logic       turn_blocks_operation;
  logic       turn_blocks_waiter;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (reset || lock_grant[channel])
        post_turn[channel] <= 1'b0;
      else if (reserve_valid && reserve_taken && lock_request[channel] && lock_conn[channel] == reserve_conn)
        post_turn[channel] <= 1'b1;
    end
  end

  always_comb begin
    turn_blocks_operation = 1'b0;
    turn_blocks_waiter = 1'b0;
    for (int channel = 0; channel < 2; channel++) begin
      if (post_turn[channel] && lock_conn[channel] == operation_conn)
        turn_blocks_operation = 1'b1;
      if (post_turn[channel] && lock_conn[channel] == waiting_conn)
        turn_blocks_waiter = 1'b1;
    end
  end

  // A dma POST with the turn goes ahead of a net POST without one, and of
  // one with the turn that began to ask later. The net channel is served
  // first otherwise.
  logic dma_older;
  logic dma_first;

  always_ff @(posedge clk) begin
    if (reset)
      dma_older <= 1'b0;
    else if (lock_request[1] && !lock_request[0])
      dma_older <= 1'b1;
    else if (lock_request[0] && !lock_request[1])
      dma_older <= 1'b0;
  end

  assign dma_first = post_turn[1] & (~post_turn[0] | dma_older);

  always_comb begin
    for (int channel = 0; channel < 2; channel++)
      lock_free[channel] = !locked(lock_conn[channel]) && !(reserve_valid && reserve_conn == lock_conn[channel]);
  end

  // A reservation stays with its waiter until the waiter has taken the
  // connection. Register operations and acknowledgments take reservations
  // in turn, since a stream of register operations would otherwise keep
  // the oldest acknowledgment out.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_valid <= 1'b0;
      operation_last <= 1'b0;
    end else if (reserve_valid) begin
      if (reserve_taken)
        reserve_valid <= 1'b0;
    end else if (operation_waiting && !(operation_last && waiting_valid)) begin
      if (!turn_blocks_operation) begin
        reserve_valid <= 1'b1;
        reserve_operation <= 1'b1;
        reserve_conn <= operation_conn;
        operation_last <= 1'b1;
      end
    end else if (waiting_valid && !(ack_take && candidate_conn == waiting_conn)) begin
      if (!turn_blocks_waiter) begin
        reserve_valid <= 1'b1;
        reserve_operation <= 1'b0;
        reserve_conn <= waiting_conn;
        operation_last <= 1'b0;
      end
    end
  end

  always_comb begin
    engine_write_grant = '0;
    conn_write_grant = '0;
    lock_grant = '0;
    operation_go = 1'b0;
    ack_take = 1'b0;

    // initialisation writes zero words, a closed connection with an empty list
    conn_enable = 1'b1;
    conn_write = 1'b1;
    conn_address = init_count;
    conn_a_write = '0;
    conn_b_write = '0;

    if (init_done) begin
      if (|engine_write_request) begin
        for (int e = WALK_ENGINES - 1; e >= 0; e--)
          if (engine_write_request[e]) begin
            engine_write_grant = '0;
            engine_write_grant[e] = 1'b1;
            conn_address = engine_conn[e];
            conn_a_write = engine_write_a[e];
            conn_b_write = engine_write_b[e];
          end
      end else if (|conn_write_request) begin
        conn_write_grant[0] = conn_write_request[0];
        conn_write_grant[1] = conn_write_request[1] & ~conn_write_request[0];
        conn_address = channel_hold_conn[conn_write_grant[1]];
        conn_a_write = conn_write_a[conn_write_grant[1]];
        conn_b_write = conn_write_b[conn_write_grant[1]];
      end else begin
        conn_write = 1'b0;
        if (lock_request[0] && lock_free[0] && !(dma_first && lock_request[1] && lock_free[1])) begin
          lock_grant[0] = 1'b1;
          conn_address = lock_conn[0];
        end else if (lock_request[1] && lock_free[1]) begin
          lock_grant[1] = 1'b1;
          conn_address = lock_conn[1];
        end else if (operation_ready && free_engine_valid && !locked(operation_conn) && !operation_held) begin
          operation_go = 1'b1;
          conn_address = operation_conn;
        end else if (candidate_valid && free_engine_valid) begin
          ack_take = 1'b1;
          conn_address = candidate_conn;
        end else begin
          conn_enable = 1'b0;
        end
      end
    end
  end

  toe_sram_256x64 u_conn_a (
    .clk        (clk),
    .enable     (conn_enable),
    .write      (conn_write),
    .address    (conn_address),
    .write_data (conn_a_write),
    .read_data  (conn_a_data)
  );

  logic [63:0] conn_b_read;

  toe_sram_256x64 u_conn_b (
    .clk        (clk),
    .enable     (conn_enable),
    .write      (conn_write),
    .address    (conn_address),
    .write_data ({25'd0, conn_b_write}),
    .read_data  (conn_b_read)
  );

  assign conn_b_data = conn_b_read[38:0];

  // engine dispatch
  assign engine_start = (operation_go | ack_take) ? free_engine : '0;
  assign start_op = operation_go ? operation : 2'd0;
  assign start_conn = operation_go ? operation_conn : candidate_conn;
  assign start_seq = operation_go ? operation_isn : candidate_seq;
  assign operation_accept = operation_go;

  // channel lock holders
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (reset)
        channel_hold[channel] <= 1'b0;
      else if (lock_grant[channel])
        channel_hold[channel] <= 1'b1;
      else if (conn_write_grant[channel] || unlock[channel])
        channel_hold[channel] <= 1'b0;

      if (lock_grant[channel])
        channel_hold_conn[channel] <= lock_conn[channel];
    end
  end

  // descA slot, commands first and then the engines in turn
  logic [1:0]              command_eligible;
  logic [1:0]              command_grant;
  logic                    command_granted;
  logic                    command_select;
  logic [WALK_ENGINES-1:0] engine_eligible;
  logic [1:0]              last_engine;

  always_comb begin
    for (int channel = 0; channel < 2; channel++)
      command_eligible[channel] = slot_request[channel] & ((slot_kind[channel] != KIND_RELEASE) | free_room);
  end

  assign command_grant[0] = command_eligible[0];
  assign command_grant[1] = command_eligible[1] & ~command_eligible[0];
  assign command_granted = |command_grant;
  assign command_select = command_grant[1];
  assign engine_eligible = command_granted ? '0 : engine_slot_request & {WALK_ENGINES{free_room}};

  always_comb begin
    int e;
    engine_slot_grant = '0;
    for (int k = 1; k <= WALK_ENGINES; k++) begin
      e = int'(last_engine) + k;
      if (e >= WALK_ENGINES)
        e = e - WALK_ENGINES;
      if (engine_eligible[e] && engine_slot_grant == '0)
        engine_slot_grant[e] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_engine <= 2'd0;
    end else begin
      for (int e = 0; e < WALK_ENGINES; e++)
        if (engine_slot_grant[e])
          last_engine <= 2'(e);
    end
  end

  assign slot_grant = command_grant;

  always_comb begin
    address = command_granted ? slot_address[command_select] : 8'd0;
    for (int e = 0; e < WALK_ENGINES; e++)
      address = address | (engine_slot_grant[e] ? engine_slot_address[e] : 8'd0);
  end

  assign a_enable = command_granted | (|engine_slot_grant);
  assign a_write = command_granted & (slot_kind[command_select] == KIND_POST || slot_kind[command_select] == KIND_TAIL);
  assign a_write_data = slot_a_data[command_select];
  assign b_enable = command_granted & (slot_kind[command_select] == KIND_POST || slot_kind[command_select] == KIND_HOLD);
  assign b_write = slot_kind[command_select] == KIND_POST;
  assign b_write_data = slot_b_data[command_select];
  assign command_valid = command_granted;
  assign command_kind = slot_kind[command_select];
  assign command_channel = command_select;
  assign slot_may_free = (command_granted & (slot_kind[command_select] == KIND_RELEASE))
                       | (|(engine_slot_grant & engine_slot_useful));

  // engine results
  always_comb begin
    read_una = '0;
    read_nxt = '0;
    read_list = '0;
    for (int e = 0; e < WALK_ENGINES; e++)
      if (engine_done[e]) begin
        read_una = read_una | engine_una[e];
        read_nxt = read_nxt | engine_nxt[e];
        read_list = read_list | engine_list[e];
      end
  end

  assign operation_done = |engine_done;
  assign open_error = |engine_open_error;
  assign close_error = |engine_close_error;
  assign ack_accepted = |engine_accepted;
  assign ack_duplicate = |engine_duplicate;
  assign ack_dropped = |engine_dropped;
  assign retire = |engine_retire;

  // hazards
  logic lock_clash;

  always_comb begin
    lock_clash = 1'b0;
    for (int h = 0; h < HOLDERS; h++)
      for (int g = 0; g < HOLDERS; g++)
        if (g > h && holder_valid[h] && holder_valid[g] && holder_conn[h] == holder_conn[g])
          lock_clash = 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset)
    !lock_clash);

  assert property (@(posedge clk) disable iff (reset)
    (engine_retire & (engine_retire - 1'b1)) == '0);

  logic [WALK_ENGINES+5:0] conn_grants;

  assign conn_grants = {engine_write_grant, conn_write_grant, lock_grant, operation_go, ack_take};

  assert property (@(posedge clk) disable iff (reset)
    (conn_grants & (conn_grants - 1'b1)) == '0);

endmodule
