module toe_buddy_split (
  input  logic [61:0] word,
  input  logic [2:0]  order,
  input  logic [2:0]  level,
  output logic [61:0] taken,
  output logic [61:0] halves,
  output logic        more
);

  logic [4:0]       take;
  logic [4:0]       split;
  logic [31:0]      candidates;
  logic [31:0]      lowest;
  logic [4:0][31:0] upper;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      take[i] = level == 3'(i);
      split[i] = (i >= int'(order)) && (i < int'(level));
    end
  end

  // lowest free block of the chosen order
  always_comb begin
    logic seen;
    candidates = '0;
    for (int i = 0; i < 5; i++)
      for (int p = 0; p < 32 >> i; p++)
        candidates[p] = candidates[p] | (take[i] & word[64 - (64 >> i) + p]);
    seen = 1'b0;
    for (int p = 0; p < 32; p++) begin
      lowest[p] = candidates[p] & ~seen;
      seen = seen | candidates[p];
    end
    more = |(candidates & ~lowest);
  end

  // upper halves left free below the taken order
  // A split of an order-5 or order-6 block starts at unit 0 of the region, so every upper half is at position 1.
  always_comb begin
    upper = '0;
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 5; j++)
        for (int s = 0; s < 32 >> j; s++)
          upper[i][(s << (j - i)) | 1] = upper[i][(s << (j - i)) | 1] | (take[j] & lowest[s]);
    for (int i = 0; i < 5; i++)
      upper[i][1] = upper[i][1] | (level >= 3'd5);
  end

  always_comb begin
    taken = '0;
    halves = '0;
    for (int i = 0; i < 5; i++)
      for (int p = 0; p < 32 >> i; p++) begin
        taken[64 - (64 >> i) + p] = take[i] & lowest[p];
        halves[64 - (64 >> i) + p] = split[i] & upper[i][p];
      end
  end

endmodule
