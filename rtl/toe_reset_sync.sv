module toe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  assign reset = ~sync_n;

endmodule
