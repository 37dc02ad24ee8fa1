module toe_buddy (
  input  logic            clk,
  input  logic            reset,

  input  logic [1:0]      command_valid,
  output logic [1:0]      command_ready,
  input  logic [1:0]      command_free,
  input  logic [1:0][2:0] command_order,
  input  logic [1:0][9:0] command_block,
  output logic [1:0]      result_valid,
  output logic [1:0][1:0] result_status,
  output logic [1:0][9:0] result_block,

  input  logic            release_valid,
  output logic            release_ready,
  input  logic [9:0]      release_block,
  input  logic [2:0]      release_order,

  output logic            init_done,
  output logic [10:0]     free_units
);

  // free state in flops
  logic [4:0][31:0] region_free;
  logic [31:0]      order5_free;
  logic [15:0]      order6_free;

  // map clear after reset
  logic [4:0] clear_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_count <= clear_count + 5'd1;
      init_done <= clear_count == 5'd31;
    end
  end

  // command hold
  logic [1:0]      pending;
  logic [1:0]      held;
  logic [1:0]      held_free;
  logic [1:0][2:0] held_order;
  logic [1:0][9:0] held_block;
  logic            first_port;
  logic [1:0]      command_accept;
  logic            release_accept;
  logic            candidate;
  logic            issue;

  logic            select_valid;
  logic            fetch_valid;
  logic            update_valid;
  logic            update_command;
  logic            update_port;

  assign command_ready = {2{init_done}} & ~pending;
  assign release_ready = init_done & ~|held;
  assign command_accept = command_valid & command_ready;
  assign release_accept = release_valid & release_ready;

  // A held command goes first because releases are stopped while it waits.
  // An alloc searches the flags in the cycle it issues, so it waits for the select, fetch and update stages to empty.
  assign candidate = held[1] & (~held[0] | first_port);
  assign issue = |held & (held_free[candidate] | (~select_valid & ~fetch_valid & ~update_valid));

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (reset) begin
        pending[port] <= 1'b0;
        held[port] <= 1'b0;
      end else begin
        if (command_accept[port])
          pending[port] <= 1'b1;
        else if (update_valid && update_command && update_port == port[0])
          pending[port] <= 1'b0;

        if (command_accept[port])
          held[port] <= 1'b1;
        else if (issue && candidate == port[0])
          held[port] <= 1'b0;
      end

      if (command_accept[port]) begin
        held_free[port] <= command_free[port];
        held_order[port] <= command_order[port];
        held_block[port] <= command_block[port];
      end
    end

    if (command_accept[0] && !command_accept[1])
      first_port <= 1'b1;
    else if (command_accept[1])
      first_port <= 1'b0;
  end

  // alloc search and the checks that need no map
  logic       search_found;
  logic [2:0] search_level;
  logic [4:0] search_region;
  logic       issue_free;
  logic       issue_command;
  logic [2:0] issue_order;
  logic [9:0] issue_block;
  logic       issue_invalid;

  toe_buddy_search u_search (
    .order       (held_order[candidate]),
    .region_free (region_free),
    .order5_free (order5_free),
    .order6_free (order6_free),
    .found       (search_found),
    .level       (search_level),
    .region      (search_region)
  );

  always_comb begin
    issue_free = release_accept | held_free[candidate];
    issue_command = ~release_accept;
    issue_order = release_accept ? release_order : held_order[candidate];
    issue_block = release_accept ? release_block : held_block[candidate];
    issue_invalid = issue_order == 3'd7;
    if (issue_free)
      issue_invalid = issue_invalid | ((issue_block & ~(10'h3ff << issue_order)) != 10'd0);
  end

  // select stage
  logic       select_free;
  logic       select_command;
  logic       select_port;
  logic [2:0] select_order;
  logic [4:0] select_offset;
  logic [2:0] select_level;
  logic [4:0] select_region;
  logic       select_touch;
  logic       select_invalid;
  logic       select_nospace;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_touch <= 1'b0;
    end else begin
      select_valid <= release_accept | issue;
      select_touch <= (release_accept | issue) & (issue_order <= 3'd4) & (issue_free ? ~issue_invalid : search_found);
    end
    select_free <= issue_free;
    select_command <= issue_command;
    select_port <= candidate;
    select_order <= issue_order;
    select_offset <= issue_block[4:0];
    select_level <= search_level;
    select_region <= issue_free ? issue_block[9:5] : search_region;
    select_invalid <= issue_invalid;
    select_nospace <= ~issue_free & ~issue_invalid & ~search_found;
  end

  // fetch stage
  logic        fetch_free;
  logic        fetch_command;
  logic        fetch_port;
  logic [2:0]  fetch_order;
  logic [4:0]  fetch_offset;
  logic [2:0]  fetch_level;
  logic [4:0]  fetch_region;
  logic        fetch_touch;
  logic        fetch_invalid;
  logic        fetch_nospace;
  logic [63:0] read_data;
  logic [61:0] fetch_ancestor;
  logic [61:0] fetch_covered;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_touch <= 1'b0;
    end else begin
      fetch_valid <= select_valid;
      fetch_touch <= select_touch;
    end
    fetch_free <= select_free;
    fetch_command <= select_command;
    fetch_port <= select_port;
    fetch_order <= select_order;
    fetch_offset <= select_offset;
    fetch_level <= select_level;
    fetch_region <= select_region;
    fetch_invalid <= select_invalid;
    fetch_nospace <= select_nospace;
  end

  toe_buddy_mask u_mask (
    .order    (fetch_order),
    .offset   (fetch_offset),
    .ancestor (fetch_ancestor),
    .covered  (fetch_covered)
  );

  // An alloc needs no forward, because nothing was issued in the three cycles before it.
  logic [61:0] fetch_taken;
  logic [61:0] fetch_halves;
  logic        fetch_more;

  toe_buddy_split u_split (
    .word   (read_data[61:0]),
    .order  (fetch_order),
    .level  (fetch_level),
    .taken  (fetch_taken),
    .halves (fetch_halves),
    .more   (fetch_more)
  );

  logic        update_free;
  logic [2:0]  update_order;
  logic [61:0] update_ancestor;
  logic [61:0] update_covered;
  logic [61:0] update_taken;
  logic [61:0] update_halves;
  logic        update_more;
  logic [2:0]  update_level;
  logic [4:0]  update_region;
  logic [31:0] update_region_onehot;
  logic        update_touch;
  logic        update_invalid;
  logic        update_nospace;
  logic [61:0] update_word;
  logic        update_forward;

  logic        write_valid;
  logic        write_change;
  logic [4:0]  write_region;
  logic [61:0] write_word;
  logic [61:0] write_mask;
  logic        history_valid;
  logic [4:0]  history_region;
  logic [61:0] history_word;

  // A map read misses the words of the ops now in the write and history registers, so they are forwarded here.
  // The word of the op just ahead is not ready until the end of the update stage and is forwarded there.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_touch <= 1'b0;
    end else begin
      update_valid <= fetch_valid;
      update_touch <= fetch_touch;
    end
    update_free <= fetch_free;
    update_command <= fetch_command;
    update_port <= fetch_port;
    update_order <= fetch_order;
    update_ancestor <= fetch_ancestor;
    update_covered <= fetch_covered;
    update_taken <= fetch_taken;
    update_halves <= fetch_halves;
    update_more <= fetch_more;
    update_level <= fetch_level;
    update_region <= fetch_region;
    update_region_onehot <= 32'd1 << fetch_region;
    update_invalid <= fetch_invalid;
    update_nospace <= fetch_nospace;
    update_forward <= update_touch & (update_region == fetch_region);

    if (write_valid && write_region == fetch_region)
      update_word <= write_word;
    else if (history_valid && history_region == fetch_region)
      update_word <= history_word;
    else
      update_word <= read_data[61:0];
  end

  // update stage
  logic [4:0]  summary;
  logic [4:0]  buddy_summary;
  logic        ok;
  logic [1:0]  status;
  logic [4:0]  unit;
  logic [61:0] word_next;
  logic [61:0] word_mask;
  logic [4:0]  summary_next;
  logic        self5_next;
  logic        buddy5_next;
  logic        parent6_next;

  // flags of the region, of its neighbour in the pair and of the pair
  logic [31:0] neighbour_onehot;
  logic [15:0] pair_onehot;

  always_comb begin
    for (int region = 0; region < 32; region++)
      neighbour_onehot[region] = update_region_onehot[region ^ 1];
    for (int pair = 0; pair < 16; pair++)
      pair_onehot[pair] = update_region_onehot[2 * pair] | update_region_onehot[2 * pair + 1];
    for (int i = 0; i < 5; i++) begin
      summary[i] = |(region_free[i] & update_region_onehot);
      buddy_summary[i] = |(region_free[i] & neighbour_onehot);
    end
  end

  toe_buddy_update u_update (
    .free         (update_free),
    .order        (update_order),
    .ancestor     (update_ancestor),
    .covered      (update_covered),
    .taken        (update_taken),
    .halves       (update_halves),
    .more         (update_more),
    .level        (update_level),
    .invalid      (update_invalid),
    .nospace      (update_nospace),
    .stored       (update_word),
    .forwarded    (write_word),
    .forward      (update_forward),
    .summary      (summary),
    .buddy_used   (|buddy_summary),
    .self5        (|(order5_free & update_region_onehot)),
    .buddy5       (|(order5_free & neighbour_onehot)),
    .parent6      (|(order6_free & pair_onehot)),
    .ok           (ok),
    .status       (status),
    .unit         (unit),
    .word_next    (word_next),
    .word_mask    (word_mask),
    .summary_next (summary_next),
    .self5_next   (self5_next),
    .buddy5_next  (buddy5_next),
    .parent6_next (parent6_next)
  );

  // Both sums are formed ahead of the status, as plain carry logic that synthesis can balance.
  logic [10:0] units_added;
  logic [10:0] units_taken;

  always_comb begin
    logic carry;
    logic borrow;
    carry = 1'b0;
    borrow = 1'b0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (int'(update_order) == bit_index) begin
        carry = 1'b1;
        borrow = 1'b1;
      end
      units_added[bit_index] = free_units[bit_index] ^ carry;
      units_taken[bit_index] = free_units[bit_index] ^ borrow;
      carry = carry & free_units[bit_index];
      borrow = borrow & ~free_units[bit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      region_free <= '0;
      order5_free <= '0;
      order6_free <= '1;
      free_units <= 11'd1024;
    end else if (update_valid) begin
      for (int region = 0; region < 32; region++) begin
        if (update_region_onehot[region]) begin
          for (int i = 0; i < 5; i++)
            region_free[i][region] <= summary_next[i];
          order5_free[region] <= self5_next;
        end
        if (neighbour_onehot[region])
          order5_free[region] <= buddy5_next;
      end
      for (int pair = 0; pair < 16; pair++)
        if (pair_onehot[pair])
          order6_free[pair] <= parent6_next;
      if (ok)
        free_units <= update_free ? units_added : units_taken;
    end
  end

  // results
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (reset)
        result_valid[port] <= 1'b0;
      else
        result_valid[port] <= update_valid & update_command & (update_port == port[0]);

      if (update_valid && update_command && update_port == port[0]) begin
        result_status[port] <= status;
        result_block[port] <= (ok && !update_free) ? {update_region, unit} : 10'd0;
      end
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      write_valid <= update_touch;
      history_valid <= write_valid;
    end
    write_change <= ok;
    write_region <= update_region;
    write_word <= word_next;
    write_mask <= word_mask;
    history_region <= write_region;
    history_word <= write_word;
  end

  toe_regfile_64x64 u_map (
    .clk           (clk),
    .read_enable   (select_touch),
    .read_address  ({1'b0, select_region}),
    .read_data     (read_data),
    .write_enable  (init_done ? write_valid & write_change : 1'b1),
    .write_address ({1'b0, init_done ? write_region : clear_count}),
    .write_data    ({2'b00, init_done ? write_word : 62'd0}),
    .write_mask    (init_done ? {2'b00, write_mask} : 64'hffff_ffff_ffff_ffff)
  );

`ifndef SYNTHESIS
  logic [61:0] word;

  assign word = update_forward ? write_word : update_word;

  // A missed forward shows up as a word that disagrees with the region flags.
  assert property (@(posedge clk) disable iff (reset)
    update_touch |-> {|word[61:60], |word[59:56], |word[55:48], |word[47:32], |word[31:0]} == summary);

  assert property (@(posedge clk) disable iff (reset)
    update_touch && (order5_free[update_region] || order6_free[update_region[4:1]]) |-> word == 62'd0);

  assert property (@(posedge clk) disable iff (reset)
    fetch_valid && !fetch_free |-> !update_touch && !write_valid && !history_valid);

  // alloc search on settled flags
  assert property (@(posedge clk) disable iff (reset)
    issue && !held_free[candidate] |-> !select_valid && !fetch_valid && !update_valid);
`endif

endmodule
