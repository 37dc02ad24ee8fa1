module toe_cmd_sequencer (
  input  logic        clk,
  input  logic        reset,

  input  logic        request_valid,
  input  logic [2:0]  request_op,
  input  logic [2:0]  request_order,
  input  logic [9:0]  request_block,
  input  logic [7:0]  request_conn,
  input  logic [31:0] request_seq,
  input  logic [11:0] request_len,
  input  logic [10:0] request_offset,
  input  logic        request_fin,
  input  logic [7:0]  request_desc,
  output logic        response_load,
  output logic [1:0]  response_status,
  output logic [9:0]  response_block,
  output logic [2:0]  response_order,
  output logic [7:0]  response_desc,
  output logic [10:0] response_offset,
  output logic [11:0] response_len,
  output logic [31:0] response_seq,
  output logic        response_fin,

  output logic        buddy_valid,
  input  logic        buddy_ready,
  output logic        buddy_free,
  output logic [2:0]  buddy_order,
  output logic [9:0]  buddy_block,
  input  logic        buddy_result_valid,
  input  logic [1:0]  buddy_result_status,
  input  logic [9:0]  buddy_result_block,

  output logic        lock_request,
  input  logic        lock_grant,
  output logic        unlock,
  input  logic [63:0] conn_a_data,
  input  logic [38:0] conn_b_data,
  output logic        conn_write_request,
  input  logic        conn_write_grant,
  output logic [63:0] conn_write_a,
  output logic [38:0] conn_write_b,

  output logic        slot_request,
  output logic [1:0]  slot_kind,
  output logic [7:0]  slot_address,
  output logic [53:0] slot_a_data,
  output logic [63:0] slot_b_data,
  input  logic        slot_grant,
  input  logic [53:0] desc_a_word,
  input  logic [63:0] desc_b_word,
  input  logic        result_valid,
  input  logic [1:0]  result_status,
  input  logic        result_freed,
  input  logic        release_done,

  output logic        pop_request,
  input  logic        pop_grant,
  input  logic        stack_empty,
  input  logic [7:0]  pop_index
);

  localparam logic [2:0] OP_ALLOC = 3'd0;
  localparam logic [2:0] OP_FREE = 3'd1;
  localparam logic [2:0] OP_POST = 3'd2;
  localparam logic [2:0] OP_HOLD = 3'd3;
  localparam logic [2:0] OP_RELEASE = 3'd4;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOSPACE = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [1:0] KIND_POST = 2'd0;
  localparam logic [1:0] KIND_TAIL = 2'd1;
  localparam logic [1:0] KIND_HOLD = 2'd2;
  localparam logic [1:0] KIND_RELEASE = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    BUDDY_ISSUE,
    BUDDY_WAIT,
    LOCK,
    LOAD,
    CHECK,
    INDEX,
    WRITE_POST,
    WRITE_TAIL,
    WRITE_CONN,
    SLOT,
    RESULT,
    DRAIN
  } state_t;

  state_t state;

  // POST checks that need no connection state
  logic [11:0] block_bytes;
  logic [12:0] extent;
  logic        aligned;
  logic        length_ok;
  logic        post_ok;

  assign block_bytes = 12'd32 << request_order;
  assign extent = {2'd0, request_offset} + {1'd0, request_len};
  assign aligned = (request_block & ~(10'h3ff << request_order)) == 10'd0;
  assign length_ok = (request_len == 12'd0) ? request_fin & ({1'd0, request_offset} <= block_bytes)
                                            : extent <= {1'd0, block_bytes};
  assign post_ok = (request_order <= 3'd6) & aligned & length_ok;

  // connection words of a POST, read under the lock
  logic [31:0] una;
  logic [31:0] nxt;
  logic [7:0]  head;
  logic [7:0]  tail;
  logic [8:0]  count;
  logic        open;
  logic [9:0]  tail_block;
  logic [2:0]  tail_order;
  logic [31:0] end_seq;
  logic [7:0]  index;
  logic        conn_ok;

  assign conn_ok = open & (nxt == request_seq);

  always_ff @(posedge clk) begin
    if (state == IDLE)
      end_seq <= request_seq + {20'd0, request_len} + {31'd0, request_fin};

    if (state == LOAD) begin
      una <= conn_a_data[63:32];
      nxt <= conn_a_data[31:0];
      head <= conn_b_data[38:31];
      tail <= conn_b_data[30:23];
      count <= conn_b_data[22:14];
      open <= conn_b_data[13];
      tail_block <= conn_b_data[12:3];
      tail_order <= conn_b_data[2:0];
    end

    if (state == INDEX)
      index <= pop_index;
  end

  // state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (request_valid)
            case (request_op)
              OP_ALLOC,
              OP_FREE:
                state <= BUDDY_ISSUE;
              OP_POST:
                if (post_ok)
                  state <= LOCK;
              OP_HOLD,
              OP_RELEASE:
                state <= SLOT;
              default:
                state <= IDLE;
            endcase
        BUDDY_ISSUE:
          if (buddy_ready)
            state <= BUDDY_WAIT;
        BUDDY_WAIT:
          if (buddy_result_valid)
            state <= IDLE;
        LOCK:
          if (lock_grant)
            state <= LOAD;
        LOAD:
          state <= CHECK;
        CHECK:
          if (!conn_ok || stack_empty)
            state <= IDLE;
          else if (pop_grant)
            state <= INDEX;
        INDEX:
          state <= WRITE_POST;
        WRITE_POST:
          if (slot_grant && count == 9'd0)
            state <= WRITE_CONN;
          else if (slot_grant)
            state <= WRITE_TAIL;
        WRITE_TAIL:
          if (slot_grant)
            state <= WRITE_CONN;
        WRITE_CONN:
          if (conn_write_grant)
            state <= IDLE;
        SLOT:
          if (slot_grant)
            state <= RESULT;
        RESULT:
          if (result_valid && result_freed)
            state <= DRAIN;
          else if (result_valid)
            state <= IDLE;
        DRAIN:
          if (release_done)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // buddy command
  assign buddy_valid = state == BUDDY_ISSUE;
  assign buddy_free = request_op == OP_FREE;
  assign buddy_order = request_order;
  assign buddy_block = request_block;

  // connection lock
  assign lock_request = state == LOCK;
  assign unlock = (state == CHECK) & (~conn_ok | stack_empty);
  assign pop_request = (state == CHECK) & conn_ok;

  // connection words after the POST
  assign conn_write_request = state == WRITE_CONN;
  assign conn_write_a = {una, end_seq};
  assign conn_write_b = {(count == 9'd0) ? index : head, index, count + 9'd1, 1'b1, request_block, request_order};

  // descA slot
  // the old tail's descA word is rewritten whole, because its end is the old nxt
  // and its block and order are kept in connB
  always_comb begin
    slot_request = 1'b0;
    slot_kind = KIND_POST;
    slot_address = index;
    slot_a_data = {end_seq, 8'd0, 1'b0, request_block, request_order};
    case (state)
      WRITE_POST:
        slot_request = 1'b1;
      WRITE_TAIL: begin
        slot_request = 1'b1;
        slot_kind = KIND_TAIL;
        slot_address = tail;
        slot_a_data = {nxt, index, 1'b1, tail_block, tail_order};
      end
      SLOT: begin
        slot_request = 1'b1;
        slot_kind = (request_op == OP_HOLD) ? KIND_HOLD : KIND_RELEASE;
        slot_address = request_desc;
      end
      default: ;
    endcase
  end

  assign slot_b_data = {request_offset, request_len, request_fin, request_conn, request_seq};

  // response, with every field the operation does not return left at 0
  always_comb begin
    response_load = 1'b0;
    response_status = STATUS_OK;
    response_block = '0;
    response_order = '0;
    response_desc = '0;
    response_offset = '0;
    response_len = '0;
    response_seq = '0;
    response_fin = 1'b0;
    case (state)
      IDLE:
        if (request_valid && ((request_op == OP_POST && !post_ok) || request_op > OP_RELEASE)) begin
          response_load = 1'b1;
          response_status = STATUS_ERROR;
        end
      BUDDY_WAIT:
        if (buddy_result_valid) begin
          response_load = 1'b1;
          response_status = buddy_result_status;
          if (buddy_result_status == STATUS_OK && request_op == OP_ALLOC) begin
            response_block = buddy_result_block;
            response_order = request_order;
          end
        end
      CHECK:
        if (!conn_ok) begin
          response_load = 1'b1;
          response_status = STATUS_ERROR;
        end else if (stack_empty) begin
          response_load = 1'b1;
          response_status = STATUS_NOSPACE;
        end
      WRITE_CONN:
        if (conn_write_grant) begin
          response_load = 1'b1;
          response_desc = index;
        end
      RESULT:
        if (result_valid) begin
          if (request_op == OP_HOLD) begin
            response_load = 1'b1;
            response_status = result_status;
            if (result_status == STATUS_OK) begin
              response_desc = request_desc;
              response_block = desc_a_word[12:3];
              response_order = desc_a_word[2:0];
              response_offset = desc_b_word[63:53];
              response_len = desc_b_word[52:41];
              response_fin = desc_b_word[40];
              response_seq = desc_b_word[31:0];
            end
          end else if (result_status != STATUS_OK) begin
            response_load = 1'b1;
            response_status = result_status;
          end else if (!result_freed) begin
            response_load = 1'b1;
            response_desc = request_desc;
          end
        end
      DRAIN:
        if (release_done) begin
          response_load = 1'b1;
          response_desc = request_desc;
        end
      default: ;
    endcase
  end

endmodule
