module toe_buddy_mask (
  input  logic [2:0]  order,
  input  logic [4:0]  offset,
  output logic [61:0] ancestor,
  output logic [61:0] covered
);

  // block holding the first unit at each order, and every block that overlaps the freed one
  always_comb begin
    ancestor = '0;
    covered = '0;
    for (int i = 0; i < 5; i++)
      for (int p = 0; p < 32 >> i; p++) begin
        ancestor[64 - (64 >> i) + p] = 5'(p) == (offset >> i);
        covered[64 - (64 >> i) + p] = ((5'(p << i) ^ offset) >> ((i > int'(order)) ? i : int'(order))) == 5'd0;
      end
  end

endmodule
