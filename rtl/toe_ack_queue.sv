module toe_ack_queue #(
  parameter int HOLDERS = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    enable,

  input  logic                    ack_valid,
  output logic                    ack_ready,
  input  logic [7:0]              ack_conn,
  input  logic [31:0]             ack_seq,

  input  logic [HOLDERS-1:0]      holder_valid,
  input  logic [HOLDERS-1:0][7:0] holder_conn,

  output logic                    candidate_valid,
  output logic [7:0]              candidate_conn,
  output logic [31:0]             candidate_seq,
  input  logic                    take,

  input  logic                    mark,
  input  logic [7:0]              mark_conn,
  output logic                    marked_pending,
  output logic                    waiting_valid,
  output logic [7:0]              waiting_conn
);

  localparam int DEPTH = 8;

  // input register, counted as one of the eight entries
  logic        in_valid;
  logic [7:0]  in_conn;
  logic [31:0] in_seq;
  logic        transfer;

  assign transfer = ack_valid & ack_ready;

  always_ff @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= transfer;

    if (transfer) begin
      in_conn <= ack_conn;
      in_seq <= ack_seq;
    end
  end

  // entries in arrival order, oldest at 0
  logic [3:0]             count;
  logic [DEPTH-1:0][7:0]  entry_conn;
  logic [DEPTH-1:0][31:0] entry_seq;
  logic [DEPTH-1:0]       entry_marked;
  logic [DEPTH-1:0]       entry_waited;

  // oldest entry whose connection is neither locked nor behind an older entry
  logic [DEPTH-1:0] first;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] eligible;
  logic [2:0]       pick;
  logic [DEPTH-1:0] waiting;
  logic [2:0]       waiting_pick;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first[i] = i < count;
      for (int j = 0; j < DEPTH; j++)
        if (j < i && entry_conn[j] == entry_conn[i])
          first[i] = 1'b0;
      held[i] = 1'b0;
      for (int h = 0; h < HOLDERS; h++)
        if (holder_valid[h] && holder_conn[h] == entry_conn[i])
          held[i] = 1'b1;
    end

    eligible = first & ~held;
    waiting = first & (held | entry_waited);

    pick = 3'd0;
    waiting_pick = 3'd0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (eligible[i])
        pick = 3'(i);
      if (waiting[i])
        waiting_pick = 3'(i);
    end
  end

  assign waiting_valid = |waiting;
  assign waiting_conn = entry_conn[waiting_pick];

  // An entry stays waiting once it has found its connection locked. In the
  // cycle in which the lock passes from one POST to the next its connection
  // is free, and without the flag a reservation ending then would go to a
  // waiter of another connection.
  logic [DEPTH-1:0] waited_now;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      waited_now[i] = i < count && (entry_waited[i] || (first[i] && held[i]));
  end

  // entries present when a register operation arrives are marked, and the
  // operation waits until every marked entry has been taken
  logic [DEPTH-1:0] marked_now;
  logic             in_marked_now;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      marked_now[i] = i < count && (entry_marked[i] || (mark && entry_conn[i] == mark_conn));
    in_marked_now = mark && in_conn == mark_conn;
  end

  always_comb begin
    marked_pending = 1'b0;
    for (int i = 0; i < DEPTH; i++)
      if (i < count && entry_marked[i])
        marked_pending = 1'b1;
  end

  assign candidate_valid = |eligible;
  assign candidate_conn = entry_conn[pick];
  assign candidate_seq = entry_seq[pick];

  // take collapses the entries above it, the input register fills the gap at the end
  logic [3:0] fill;

  assign fill = count - {3'd0, take};

  always_ff @(posedge clk) begin
    if (reset)
      count <= 4'd0;
    else
      count <= fill + {3'd0, in_valid};

    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && 4'(i) == fill) begin
        entry_conn[i] <= in_conn;
        entry_seq[i] <= in_seq;
        entry_marked[i] <= in_marked_now;
        entry_waited[i] <= 1'b0;
      end else if (take && i >= pick && i < DEPTH - 1) begin
        entry_conn[i] <= entry_conn[i + 1];
        entry_seq[i] <= entry_seq[i + 1];
        entry_marked[i] <= marked_now[i + 1];
        entry_waited[i] <= waited_now[i + 1];
      end else begin
        entry_marked[i] <= marked_now[i];
        entry_waited[i] <= waited_now[i];
      end
    end
  end

  // ready from the occupancy after this cycle's transfer and take
  logic [3:0] occupancy_next;

  assign occupancy_next = count + {3'd0, in_valid} + {3'd0, transfer} - {3'd0, take};

  always_ff @(posedge clk) begin
    if (reset)
      ack_ready <= 1'b0;
    else
      ack_ready <= enable & (occupancy_next < 4'(DEPTH));
  end

  assert property (@(posedge clk) disable iff (reset)
    !take || candidate_valid);

  assert property (@(posedge clk) disable iff (reset)
    count + {3'd0, in_valid} <= 4'(DEPTH));

endmodule
