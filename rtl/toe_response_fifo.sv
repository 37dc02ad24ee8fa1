module toe_response_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         handshake_reset,

  input  logic         push,
  input  logic [255:0] push_data,

  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready
);

  localparam int ENTRIES = 7;
  localparam logic [2:0] LAST_ENTRY = 3'(ENTRIES - 1);

  logic [255:0] entry [ENTRIES];
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [2:0]   stored;

  logic stored_any;
  logic refill;
  logic bypass;
  logic entry_write;
  logic entry_push;
  logic entry_pop;

  assign stored_any = stored != 3'd0;
  assign refill = ~out_valid | out_ready;
  assign bypass = refill & ~stored_any;
  assign entry_write = push & (stored_any | out_valid);
  assign entry_push = push & ~bypass;
  assign entry_pop = refill & stored_any;

  // an entry is written whenever the push may not bypass, and out_ready only
  // moves the indices, to keep the input off the entry enables
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_write && write_index == 3'(i))
        entry[i] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      stored <= 3'd0;
    end else begin
      if (entry_push)
        write_index <= (write_index == LAST_ENTRY) ? 3'd0 : write_index + 3'd1;
      if (entry_pop)
        read_index <= (read_index == LAST_ENTRY) ? 3'd0 : read_index + 3'd1;
      stored <= stored + 3'(entry_push) - 3'(entry_pop);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (refill && (stored_any || push))
      out_data <= stored_any ? entry[read_index] : push_data;
  end

  always_ff @(posedge clk) begin
    if (reset || handshake_reset)
      out_valid <= 1'b0;
    else if (refill)
      out_valid <= stored_any | push;
  end

  // no overflow
  assert property (@(posedge clk) disable iff (reset)
    !(entry_push && !entry_pop && stored == 3'(ENTRIES)));

endmodule
