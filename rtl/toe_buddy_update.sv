module toe_buddy_update (
  input  logic        free,
  input  logic [2:0]  order,
  input  logic [2:0]  level,
  input  logic        invalid,
  input  logic        nospace,
  input  logic [61:0] stored,
  input  logic [61:0] forwarded,
  input  logic        forward,
  input  logic [61:0] ancestor,
  input  logic [61:0] covered,
  input  logic [61:0] taken,
  input  logic [61:0] halves,
  input  logic        more,
  input  logic [4:0]  summary,
  input  logic        buddy_used,
  input  logic        self5,
  input  logic        buddy5,
  input  logic        parent6,
  output logic        ok,
  output logic [1:0]  status,
  output logic [4:0]  unit,
  output logic [61:0] word_next,
  output logic [61:0] word_mask,
  output logic [4:0]  summary_next,
  output logic        self5_next,
  output logic        buddy5_next,
  output logic        parent6_next
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOSPACE = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // field i holds the 32 >> i blocks of order i, starting at bit 64 - (64 >> i)
  logic [61:0]      word;
  logic [4:0][31:0] stored_field;
  logic [4:0][31:0] forwarded_field;
  logic [4:0][31:0] own;
  logic [4:0][31:0] buddy;
  logic [4:0]       buddy_free;
  logic [4:0]       remaining;
  logic [6:0]       reach;
  logic [5:0]       merge;
  logic [6:0]       settle;
  logic [4:0]       take;
  logic [4:0]       split;
  logic [61:0]      clear_bits;
  logic [61:0]      set_bits;
  logic             overlap;
  logic             conflict;

  // The free checks run on both words and pick one at the end, which keeps the forward select off the long path.
  // The buddy of a block is its neighbour in the pair.
  always_comb begin
    word = forward ? forwarded : stored;
    stored_field = '0;
    forwarded_field = '0;
    own = '0;
    buddy = '0;
    for (int i = 0; i < 5; i++)
      for (int p = 0; p < 32 >> i; p++) begin
        stored_field[i][p] = stored[64 - (64 >> i) + p];
        forwarded_field[i][p] = forwarded[64 - (64 >> i) + p];
        own[i][p] = ancestor[64 - (64 >> i) + p];
        buddy[i][p] = ancestor[64 - (64 >> i) + (p ^ 1)];
      end
    for (int i = 0; i < 5; i++) begin
      buddy_free[i] = forward ? |(forwarded_field[i] & buddy[i]) : |(stored_field[i] & buddy[i]);
      remaining[i] = forward ? |(forwarded_field[i] & ~buddy[i]) : |(stored_field[i] & ~buddy[i]);
    end
    overlap = forward ? |(forwarded & covered) : |(stored & covered);
  end

  // merge while the buddy is free
  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 6; i++) begin
      reach[i] = (order == 3'(i)) | carry;
      merge[i] = reach[i] & ((i < 5) ? buddy_free[i] : buddy5);
      settle[i] = reach[i] & ~merge[i];
      carry = merge[i];
    end
    reach[6] = (order == 3'd6) | carry;
    settle[6] = reach[6];
  end

  always_comb begin
    conflict = invalid;
    if (order <= 3'd4)
      conflict = conflict | overlap;
    if (order <= 3'd5)
      conflict = conflict | self5 | parent6;
    if (order == 3'd5)
      conflict = conflict | (|summary);
    if (order == 3'd6)
      conflict = conflict | parent6 | self5 | buddy5 | (|summary) | buddy_used;
  end

  always_comb begin
    if (free) begin
      ok = ~conflict;
      status = conflict ? STATUS_ERROR : STATUS_OK;
    end else begin
      ok = ~invalid & ~nospace;
      status = invalid ? STATUS_ERROR : nospace ? STATUS_NOSPACE : STATUS_OK;
    end
  end

  always_comb begin
    clear_bits = '0;
    set_bits = '0;
    for (int i = 0; i < 5; i++) begin
      take[i] = level == 3'(i);
      split[i] = (i >= int'(order)) && (i < int'(level));
      for (int p = 0; p < 32 >> i; p++) begin
        clear_bits[64 - (64 >> i) + p] = free ? merge[i] & buddy[i][p] : taken[64 - (64 >> i) + p];
        set_bits[64 - (64 >> i) + p] = free ? settle[i] & own[i][p] : halves[64 - (64 >> i) + p];
      end
      if (!ok)
        summary_next[i] = summary[i];
      else if (free)
        summary_next[i] = settle[i] | (merge[i] ? remaining[i] : summary[i]);
      else
        summary_next[i] = split[i] | (take[i] ? more : summary[i]);
    end
    word_mask = ok ? clear_bits | set_bits : '0;
    word_next = ok ? (word & ~clear_bits) | set_bits : word;
  end

  // first unit of the taken block
  always_comb begin
    unit = '0;
    for (int i = 0; i < 5; i++)
      for (int p = 0; p < 32 >> i; p++)
        if (taken[64 - (64 >> i) + p])
          unit = unit | 5'(p << i);
  end

  // order-5 and order-6 flags around the region
  always_comb begin
    self5_next = self5;
    buddy5_next = buddy5;
    parent6_next = parent6;
    if (ok && free) begin
      self5_next = self5 | settle[5];
      buddy5_next = buddy5 & ~merge[5];
      parent6_next = parent6 | reach[6];
    end else if (ok) begin
      self5_next = self5 & (level != 3'd5);
      buddy5_next = buddy5 | ((level == 3'd6) & (order <= 3'd5));
      parent6_next = parent6 & (level != 3'd6);
    end
  end

endmodule
