module toe_buddy_search (
  input  logic [2:0]       order,
  input  logic [4:0][31:0] region_free,
  input  logic [31:0]      order5_free,
  input  logic [15:0]      order6_free,
  output logic             found,
  output logic [2:0]       level,
  output logic [4:0]       region
);

  logic [6:0]      available;
  logic [6:0]      eligible;
  logic [6:0][4:0] lowest;
  logic [4:0]      pair;

  function automatic logic [4:0] first_index(input logic [31:0] bits);
    logic [31:0] seen;
    logic [4:0]  index;
    seen = '0;
    index = '0;
    for (int position = 1; position < 32; position++)
      seen[position] = seen[position - 1] | bits[position - 1];
    for (int position = 0; position < 32; position++)
      if (bits[position] && !seen[position])
        index = index | 5'(position);
    return index;
  endfunction

  // lowest region per order
  always_comb begin
    for (int order_index = 0; order_index < 5; order_index++) begin
      available[order_index] = |region_free[order_index];
      lowest[order_index] = first_index(region_free[order_index]);
    end
    available[5] = |order5_free;
    lowest[5] = first_index(order5_free);
    available[6] = |order6_free;
    pair = first_index({16'b0, order6_free});
    lowest[6] = {pair[3:0], 1'b0};
  end

  // smallest order at or above the request
  always_comb begin
    eligible = available & (7'h7f << order);
    found = |eligible;
    level = '0;
    for (int order_index = 6; order_index >= 0; order_index--)
      if (eligible[order_index])
        level = 3'(order_index);
    region = lowest[level];
  end

endmodule
