module toe_write_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         handshake_reset,

  input  logic         valid,
  input  logic [9:0]   addr,
  input  logic [255:0] data,
  output logic         ready,

  output logic         head_valid,
  output logic [9:0]   head_addr,
  output logic [255:0] head_data,
  output logic [2:0]   head_wait,
  input  logic         head_taken
);

  logic         skid_valid;
  logic [9:0]   skid_addr;
  logic [255:0] skid_data;

  logic transfer;
  logic head_free;
  logic head_load;
  logic skid_load;
  logic skid_valid_next;

  assign transfer = valid & ready;
  assign head_free = ~head_valid | head_taken;
  assign head_load = head_free & (skid_valid | transfer);
  assign skid_load = transfer & (skid_valid | ~head_free);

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
    if (skid_load) begin
      skid_addr <= addr;
      skid_data <= data;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (reset)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= skid_valid | transfer;
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_addr <= skid_valid ? skid_addr : addr;
      head_data <= skid_valid ? skid_data : data;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head_wait <= 3'd0;
    else if (~head_free)
      head_wait <= head_wait + 3'd1;
  end

  // ready falls with the synchroniser output, one cycle ahead of the unit
  // reset, so that no transfer is accepted by a port that is being reset
  always_ff @(posedge clk) begin
    if (handshake_reset)
      ready <= 1'b0;
    else
      ready <= ~skid_valid_next;
  end

  // write wait bound
  assert property (@(posedge clk) disable iff (reset)
    !(head_valid && !head_taken && head_wait == 3'd7));

endmodule
