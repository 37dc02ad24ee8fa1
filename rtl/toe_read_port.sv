module toe_read_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         handshake_reset,

  input  logic         req_valid,
  input  logic [9:0]   req_addr,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  input  logic         rsp_ready,

  output logic         head_valid,
  output logic [9:0]   head_addr,
  input  logic         head_taken,

  input  logic         response_valid,
  input  logic [255:0] response_data
);

  // one credit for each response slot: seven entries and the output register
  localparam logic [3:0] CREDITS = 4'd8;

  logic       skid_valid;
  logic [9:0] skid_addr;
  logic [3:0] credits;
  logic       credit_return;

  logic       transfer;
  logic       head_free;
  logic       skid_valid_next;
  logic [3:0] credits_next;

  assign transfer = req_valid & req_ready;
  assign head_free = ~head_valid | head_taken;

  always_comb begin
    if (reset)
      skid_valid_next = 1'b0;
    else if (head_free)
      skid_valid_next = skid_valid & transfer;
    else
      skid_valid_next = skid_valid | transfer;
  end

  // skid entry
  always_ff @(posedge clk) begin
    skid_valid <= skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (transfer && (skid_valid || !head_free))
      skid_addr <= req_addr;
  end

  // request register
  always_ff @(posedge clk) begin
    if (reset)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= skid_valid | transfer;
  end

  always_ff @(posedge clk) begin
    if (head_free && (skid_valid || transfer))
      head_addr <= skid_valid ? skid_addr : req_addr;
  end

  // a credit comes back one cycle after its response leaves, to keep
  // rsp_ready inside the output stage
  always_ff @(posedge clk) begin
    credit_return <= rsp_valid & rsp_ready;
  end

  always_comb begin
    if (reset)
      credits_next = CREDITS;
    else
      credits_next = credits + 4'(credit_return) - 4'(transfer);
  end

  always_ff @(posedge clk) begin
    credits <= credits_next;
  end

  // req_ready falls with the synchroniser output, one cycle ahead of the
  // unit reset, so that no request is accepted by a port that is being reset
  always_ff @(posedge clk) begin
    if (handshake_reset)
      req_ready <= 1'b0;
    else
      req_ready <= ~skid_valid_next & (credits_next != 4'd0);
  end

  // response fifo
  toe_response_fifo u_fifo (
    .clk             (clk),
    .reset           (reset),
    .handshake_reset (handshake_reset),
    .push            (response_valid),
    .push_data       (response_data),
    .out_valid       (rsp_valid),
    .out_data        (rsp_data),
    .out_ready       (rsp_ready)
  );

  // read wait bound
  assert property (@(posedge clk) disable iff (reset)
    !(head_valid && !head_taken && $past(head_valid && !head_taken) && $past(head_valid && !head_taken, 2)));

  assert property (@(posedge clk) disable iff (reset)
    credits <= CREDITS);

endmodule
