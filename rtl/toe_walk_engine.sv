module toe_walk_engine (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [1:0]  start_op,
  input  logic [7:0]  start_conn,
  input  logic [31:0] start_seq,
  output logic        idle,
  output logic [7:0]  conn,

  input  logic [63:0] conn_a_data,
  input  logic [38:0] conn_b_data,
  output logic        write_request,
  input  logic        write_grant,
  output logic [63:0] write_a,
  output logic [38:0] write_b,

  output logic        slot_request,
  output logic        slot_useful,
  output logic [7:0]  slot_address,
  input  logic        slot_grant,
  input  logic [53:0] desc_a_word,

  output logic        retire,

  output logic        ack_accepted,
  output logic        ack_duplicate,
  output logic        ack_dropped,

  output logic        operation_done,
  output logic        open_error,
  output logic        close_error,
  output logic [31:0] read_una,
  output logic [31:0] read_nxt,
  output logic [25:0] read_list
);

  localparam logic [1:0] OP_ACK = 2'd0;
  localparam logic [1:0] OP_OPEN = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    CLASSIFY,
    READ,
    COMPARE,
    PENDING,
    WRITEBACK
  } state_t;

  state_t state;

  logic [1:0]  op;
  logic [31:0] ack;
  logic [31:0] una;
  logic [31:0] nxt;
  logic [7:0]  pointer;
  logic [7:0]  tail;
  logic [8:0]  count;
  logic        open;
  logic [9:0]  tail_block;
  logic [2:0]  tail_order;

  // descA fields
  logic [31:0] desc_end;
  logic [7:0]  desc_next;
  logic        desc_next_valid;

  assign desc_end = desc_a_word[53:22];
  assign desc_next = desc_a_word[21:14];
  assign desc_next_valid = desc_a_word[13];

  // one compare serves the window check and the walk
  logic        comparing;
  logic [31:0] compare_b;
  logic [31:0] compare_c;
  logic        lt_le;
  logic        le_le;

  assign comparing = state == COMPARE;
  assign compare_b = comparing ? desc_end : ack;
  assign compare_c = comparing ? ack : nxt;

  toe_seq_compare u_compare (
    .a     (una),
    .b     (compare_b),
    .c     (compare_c),
    .lt_le (lt_le),
    .le_le (le_le)
  );

  logic classify;
  logic walk;
  logic covered;
  logic last;
  logic proceed;

  assign classify = state == CLASSIFY;
  assign walk = classify & open & lt_le & (op == OP_ACK || op == OP_CLOSE);
  assign covered = comparing & lt_le;
  assign last = desc_end == ack;
  assign proceed = covered & ~last & desc_next_valid;

  // state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start)
            state <= LOAD;
        LOAD:
          state <= CLASSIFY;
        CLASSIFY:
          if (walk && slot_grant)
            state <= READ;
          else if (walk)
            state <= PENDING;
          else if ((op == OP_OPEN && !open) || (op == OP_CLOSE && open))
            state <= WRITEBACK;
          else
            state <= IDLE;
        READ:
          state <= COMPARE;
        COMPARE:
          if (proceed && slot_grant)
            state <= READ;
          else if (proceed)
            state <= PENDING;
          else
            state <= WRITEBACK;
        PENDING:
          if (slot_grant)
            state <= READ;
        WRITEBACK:
          if (write_grant)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // operation and connection words
  always_ff @(posedge clk) begin
    if (start) begin
      op <= start_op;
      conn <= start_conn;
      ack <= start_seq;
    end

    if (state == LOAD) begin
      una <= conn_a_data[63:32];
      nxt <= conn_a_data[31:0];
      pointer <= conn_b_data[38:31];
      tail <= conn_b_data[30:23];
      count <= conn_b_data[22:14];
      open <= conn_b_data[13];
      tail_block <= conn_b_data[12:3];
      tail_order <= conn_b_data[2:0];
      if (op == OP_CLOSE)
        ack <= conn_a_data[31:0];
    end

    // open starts an empty list at the initial sequence number
    if (classify && op == OP_OPEN && !open) begin
      una <= ack;
      nxt <= ack;
      count <= 9'd0;
      open <= 1'b1;
    end

    if (classify && op == OP_CLOSE)
      open <= 1'b0;

    if (covered) begin
      pointer <= desc_next;
      count <= count - 9'd1;
    end
  end

  assign idle = state == IDLE;

  // descA read slot
  assign slot_request = (classify & (op == OP_ACK || op == OP_CLOSE)) | comparing | (state == PENDING);
  assign slot_useful = walk | proceed | (state == PENDING);
  assign slot_address = comparing ? desc_next : pointer;

  assign retire = covered;

  // write back, an empty list with head and tail 0
  logic empty;

  assign empty = count == 9'd0;
  assign write_request = state == WRITEBACK;
  assign write_a = {ack, nxt};
  assign write_b = {empty ? 8'd0 : pointer, empty ? 8'd0 : tail, count, open, tail_block, tail_order};

  // acknowledgment counters
  assign ack_accepted = classify & (op == OP_ACK) & open & lt_le;
  assign ack_duplicate = classify & (op == OP_ACK) & open & le_le & ~lt_le;
  assign ack_dropped = classify & (op == OP_ACK) & (~open | ~le_le);

  // register operations
  assign open_error = classify & (op == OP_OPEN) & open;
  assign close_error = classify & (op == OP_CLOSE) & ~open;
  assign operation_done = (classify & (op == OP_READ)) | open_error | close_error
                        | (write_grant & (state == WRITEBACK) & (op != OP_ACK));
  assign read_una = una;
  assign read_nxt = nxt;
  assign read_list = {open, count, tail, pointer};

  // a window that holds sequence numbers holds descriptors
  assert property (@(posedge clk) disable iff (reset)
    !(walk && count == 9'd0));

  assert property (@(posedge clk) disable iff (reset)
    !(covered && count == 9'd0));

  assert property (@(posedge clk) disable iff (reset)
    !start || idle);

endmodule
