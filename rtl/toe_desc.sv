module toe_desc (
  input  logic             clk,
  input  logic             reset,
  output logic             init_done,

  input  logic             a_enable,
  input  logic             a_write,
  input  logic [7:0]       address,
  input  logic [53:0]      a_write_data,
  input  logic             b_enable,
  input  logic             b_write,
  input  logic [63:0]      b_write_data,
  input  logic             command_valid,
  input  logic [1:0]       command_kind,
  input  logic             command_channel,
  input  logic             slot_may_free,
  output logic             free_room,

  output logic [53:0]      desc_a_word,
  output logic [63:0]      desc_b_word,

  input  logic             retire,

  input  logic [1:0][7:0]  hold_conn,
  input  logic [1:0][31:0] hold_seq,
  output logic [1:0]       result_valid,
  output logic [1:0]       result_status,
  output logic             result_freed,

  input  logic [1:0]       pop_request,
  output logic [1:0]       pop_grant,
  output logic             stack_empty,
  output logic [7:0]       pop_index,
  output logic [8:0]       free_count,

  output logic             release_valid,
  input  logic             release_ready,
  output logic [9:0]       release_block,
  output logic [2:0]       release_order,
  output logic [1:0]       release_done
);

  localparam logic [1:0] KIND_POST = 2'd0;
  localparam logic [1:0] KIND_HOLD = 2'd2;
  localparam logic [1:0] KIND_RELEASE = 2'd3;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_STALE = 2'd3;

  localparam int RELEASE_DEPTH = 4;

  // descriptor words
  logic [63:0] a_read_data;
  logic [63:0] b_read_data;

  toe_sram_256x64 u_desc_a (
    .clk        (clk),
    .enable     (a_enable),
    .write      (a_write),
    .address    (address),
    .write_data ({10'd0, a_write_data}),
    .read_data  (a_read_data)
  );

  toe_sram_256x64 u_desc_b (
    .clk        (clk),
    .enable     (b_enable),
    .write      (b_write),
    .address    (address),
    .write_data (b_write_data),
    .read_data  (b_read_data)
  );

  // macro read, capture and update stages
  logic       read_a_valid;
  logic       read_b_valid;
  logic       read_command;
  logic [1:0] read_kind;
  logic       read_channel;
  logic [7:0] read_address;
  logic       read_may_free;

  logic       update_command;
  logic [1:0] update_kind;
  logic       update_channel;
  logic [7:0] update_address;
  logic       update_may_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_a_valid <= 1'b0;
      read_b_valid <= 1'b0;
      read_command <= 1'b0;
      read_may_free <= 1'b0;
      update_command <= 1'b0;
      update_may_free <= 1'b0;
    end else begin
      read_a_valid <= a_enable & ~a_write;
      read_b_valid <= b_enable & ~b_write;
      read_command <= command_valid;
      read_may_free <= slot_may_free;
      update_command <= read_command;
      update_may_free <= read_may_free;
    end

    read_kind <= command_kind;
    read_channel <= command_channel;
    read_address <= address;
    update_kind <= read_kind;
    update_channel <= read_channel;
    update_address <= read_address;

    if (read_a_valid)
      desc_a_word <= a_read_data[53:0];
    if (read_b_valid)
      desc_b_word <= b_read_data;
  end

  // listed flags and hold counts
  // post, hold, release and retirement change them only here, one descriptor a
  // cycle, so that they are atomic against each other
  logic [255:0]      listed;
  logic [255:0][3:0] hold;

  logic       listed_now;
  logic [3:0] hold_now;
  logic       allocated;
  logic       stale;
  logic       is_post;
  logic       is_hold;
  logic       is_release;
  logic [1:0] status;
  logic       update_write;
  logic       listed_next;
  logic [3:0] hold_next;
  logic       free;

  assign listed_now = listed[update_address];
  assign hold_now = hold[update_address];
  assign allocated = listed_now | (hold_now != 4'd0);
  assign stale = (desc_b_word[39:32] != hold_conn[update_channel])
               | (desc_b_word[31:0] != hold_seq[update_channel]);
  assign is_post = update_command & (update_kind == KIND_POST);
  assign is_hold = update_command & (update_kind == KIND_HOLD);
  assign is_release = update_command & (update_kind == KIND_RELEASE);

  always_comb begin
    status = STATUS_OK;
    if (is_hold) begin
      if (!allocated)
        status = STATUS_ERROR;
      else if (stale)
        status = STATUS_STALE;
      else if (hold_now == 4'd15)
        status = STATUS_ERROR;
    end
    if (is_release && hold_now == 4'd0)
      status = STATUS_ERROR;

    listed_next = listed_now;
    hold_next = hold_now;
    free = 1'b0;
    if (is_post) begin
      listed_next = 1'b1;
      hold_next = 4'd0;
    end
    if (is_hold && status == STATUS_OK)
      hold_next = hold_now + 4'd1;
    if (is_release && status == STATUS_OK) begin
      hold_next = hold_now - 4'd1;
      free = (hold_now == 4'd1) & ~listed_now;
    end
    if (retire) begin
      listed_next = 1'b0;
      free = hold_now == 4'd0;
    end
  end

  assign update_write = is_post | is_hold | is_release | retire;

  always_ff @(posedge clk) begin
    if (reset) begin
      listed <= '0;
      hold <= '0;
    end else if (update_write) begin
      listed[update_address] <= listed_next;
      hold[update_address] <= hold_next;
    end
  end

  always_comb begin
    for (int channel = 0; channel < 2; channel++)
      result_valid[channel] = (is_hold | is_release) & (update_channel == 1'(channel));
  end

  assign result_status = status;
  assign result_freed = free;

  // free stack, index 0 on top after initialisation
  logic [8:0]  stack_count;
  logic [7:0]  init_count;
  logic        push_valid;
  logic [7:0]  push_index;
  logic        pop;
  logic        bypass;
  logic [7:0]  bypass_index;
  logic        stack_enable;
  logic        stack_write;
  logic [7:0]  stack_address;
  logic [31:0] stack_read_data;

  always_ff @(posedge clk) begin
    if (reset)
      push_valid <= 1'b0;
    else
      push_valid <= free;
    push_index <= update_address;
  end

  assign stack_empty = (stack_count == 9'd0) & ~push_valid;
  assign pop_grant[0] = pop_request[0] & ~stack_empty;
  assign pop_grant[1] = pop_request[1] & ~pop_request[0] & ~stack_empty;
  assign pop = |pop_grant;

  // a push and a pop in one cycle pass the index straight across
  always_comb begin
    stack_enable = 1'b0;
    stack_write = 1'b0;
    stack_address = stack_count[7:0];
    if (!init_done) begin
      stack_enable = 1'b1;
      stack_write = 1'b1;
      stack_address = init_count;
    end else if (push_valid && !pop) begin
      stack_enable = 1'b1;
      stack_write = 1'b1;
    end else if (pop && !push_valid) begin
      stack_enable = 1'b1;
      stack_address = stack_count[7:0] - 8'd1;
    end
  end

  toe_sram_256x32 u_free_stack (
    .clk        (clk),
    .enable     (stack_enable),
    .write      (stack_write),
    .address    (stack_address),
    .write_data ({24'd0, init_done ? push_index : 8'd255 - init_count}),
    .read_data  (stack_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      init_done <= 1'b0;
      init_count <= 8'd0;
      stack_count <= 9'd256;
    end else begin
      if (!init_done) begin
        init_count <= init_count + 8'd1;
        init_done <= init_count == 8'd255;
      end
      if (push_valid && !pop)
        stack_count <= stack_count + 9'd1;
      else if (pop && !push_valid)
        stack_count <= stack_count - 9'd1;
    end

    bypass <= pop & push_valid;
    bypass_index <= push_index;
  end

  assign pop_index = bypass ? bypass_index : stack_read_data[7:0];
  assign free_count = stack_count;

  // release queue toward the buddy
  logic [RELEASE_DEPTH-1:0][9:0] queue_block;
  logic [RELEASE_DEPTH-1:0][2:0] queue_order;
  logic [RELEASE_DEPTH-1:0][1:0] queue_marker;
  logic [1:0]                    queue_head;
  logic [1:0]                    queue_tail;
  logic [2:0]                    queue_count;
  logic                          dequeue;

  assign release_valid = queue_count != 3'd0;
  assign release_block = queue_block[queue_head];
  assign release_order = queue_order[queue_head];
  assign dequeue = release_valid & release_ready;
  assign release_done = dequeue ? queue_marker[queue_head] : 2'b00;
  // a slot that may free a descriptor needs room for itself and the two slots ahead of it
  assign free_room = (queue_count + {2'd0, read_may_free} + {2'd0, update_may_free}) < 3'(RELEASE_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (free)
        queue_tail <= queue_tail + 2'd1;
      if (dequeue)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + {2'd0, free} - {2'd0, dequeue};
    end

    if (free) begin
      queue_block[queue_tail] <= desc_a_word[12:3];
      queue_order[queue_tail] <= desc_a_word[2:0];
      queue_marker[queue_tail] <= is_release ? (update_channel ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  // hazards
  assert property (@(posedge clk) disable iff (reset)
    !(is_post && allocated));

  assert property (@(posedge clk) disable iff (reset)
    !retire || (listed_now && !update_command));

  assert property (@(posedge clk) disable iff (reset)
    !(is_hold && status == STATUS_OK && hold_now == 4'd15));

  assert property (@(posedge clk) disable iff (reset)
    !retire || update_may_free);

  assert property (@(posedge clk) disable iff (reset)
    !(free && queue_count == 3'(RELEASE_DEPTH)));

  // a second free of one descriptor would push onto a full stack
  assert property (@(posedge clk) disable iff (reset)
    !(push_valid && !pop && stack_count == 9'd256));

endmodule
