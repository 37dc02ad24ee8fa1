module toe_seq_compare (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        lt_le,
  output logic        le_le
);

  logic a_lt_b;
  logic a_le_b;
  logic a_lt_c;
  logic a_gt_c;
  logic b_le_c;

  assign a_lt_b = a < b;
  assign a_le_b = a <= b;
  assign a_lt_c = a < c;
  assign a_gt_c = a > c;
  assign b_le_c = b <= c;

  // b in (a, c] and b in [a, c], modulo 2^32
  assign lt_le = (a_lt_c & a_lt_b & b_le_c) | (a_gt_c & (a_lt_b | b_le_c));
  assign le_le = (~a_gt_c & a_le_b & b_le_c) | (a_gt_c & (a_le_b | b_le_c));

endmodule
