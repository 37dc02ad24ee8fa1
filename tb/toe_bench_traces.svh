  // trace 1, POSTs for two connections in one cycle
  task two_posts_round(int offset);
    int blocks [2];
    cmd_req_t requests [2];
    cmd_rsp_t seen [2];
    bit done [2];
    int tickets [2];
    int early;
    int first;
    int second;
    int unsigned accepted [2];
    alloc(0, 0, blocks[0]);
    alloc(1, 0, blocks[1]);
    first = model.stack_entry(0);
    second = model.stack_entry(1);
    requests[0] = post_request(1, model.conn_nxt[1], 1, blocks[0], 0);
    requests[1] = post_request(0, model.conn_nxt[0], 1, blocks[1], 0);

    early = offset < 0 ? cmd_push(1, requests[1]) : 0;
    tick(-offset);
    tickets[0] = cmd_push(0, requests[0]);
    tick(offset);
    tickets[1] = offset < 0 ? early : cmd_push(1, requests[1]);
    cmd_wait(0, tickets[0], seen[0], done[0]);
    cmd_wait(1, tickets[1], seen[1], done[1]);
    if (!done[0] || !done[1])
      return;

    accepted[0] = cmd_done_accepted[cmd_key(0, tickets[0])];
    accepted[1] = cmd_done_accepted[cmd_key(1, tickets[1])];
    if (offset == 0 && accepted[0] != accepted[1])
      fail($sformatf("trace 1: POSTs presented together accepted in cycles %0d and %0d", accepted[0], accepted[1]));
    if (seen[0].status != ST_OK || seen[1].status != ST_OK)
      fail($sformatf("trace 1, offset %0d: net_cmd %s and dma_cmd %s, expected both OK", offset, rsp_text(seen[0]),
                     rsp_text(seen[1])));
    else if (accepted[0] == accepted[1] && (seen[0].desc != first || seen[1].desc != second))
      fail($sformatf("trace 1, one cycle: net_cmd got descriptor %0d and dma_cmd %0d, expected %0d and %0d",
                     seen[0].desc, seen[1].desc, first, second));
    else if (!(seen[0].desc == first && seen[1].desc == second) && !(seen[0].desc == second && seen[1].desc == first))
      fail($sformatf("trace 1, offset %0d: descriptors %0d and %0d, expected %0d and %0d in either order", offset,
                     seen[0].desc, seen[1].desc, first, second));
    void'(model.post_with(requests[0], seen[0].desc == second ? second : first));
    void'(model.post_with(requests[1], seen[0].desc == second ? first : second));
    conn_check(0, "after trace 1");
    conn_check(1, "after trace 1");

    // one list at a time, so that the stack order stays known
    void'(ack_model(1, model.conn_nxt[1]));
    settle("trace 1, first list acknowledged");
    void'(ack_model(0, model.conn_nxt[0]));
    settle("trace 1, second list acknowledged");
  endtask

  // trace 2, RELEASE of the only hold during the walk
  task release_in_walk_round(int offset);
    int block;
    int desc;
    int ch;
    int early;
    int ticket;
    int ack_ticket;
    bit done;
    int lag;
    cmd_rsp_t seen;
    logic [31:0] upto;
    ch = offset & 1;
    alloc(ch, 0, block);
    post(ch, 1, 1, block, 0, desc);
    cmd_expect(1 - ch, hold_request(desc, 1, model.descs[desc].seq), ST_OK);
    upto = model.descs[desc].end_seq;

    early = offset < 0 ? cmd_push(ch, release_request(desc)) : 0;
    tick(-offset);
    ack_ticket = ack_push(1, upto);
    tick(offset);
    ticket = offset < 0 ? early : cmd_push(ch, release_request(desc));
    cmd_wait(ch, ticket, seen, done);
    ack_wait(ack_ticket);
    if (!done || !ack_accept_cycle.exists(ack_ticket))
      return;

    lag = int'(cmd_done_accepted[cmd_key(ch, ticket)] - ack_accept_cycle[ack_ticket]);
    if (seen.status != ST_OK || seen.desc != desc)
      fail($sformatf("trace 2: RELEASE accepted %0d cycles after the acknowledgment: %s", lag, rsp_text(seen)));
    release_lag_low = lag < release_lag_low ? lag : release_lag_low;
    release_lag_high = lag > release_lag_high ? lag : release_lag_high;

    // either order frees the descriptor and its block once
    void'(model.execute(release_request(desc)));
    void'(model.ack(1, upto));
    settle($sformatf("trace 2, RELEASE %0d cycles after the acknowledgment", lag));
  endtask

  int release_lag_low = 1000;
  int release_lag_high = -1000;

  // trace 3, two walks of one connection back to back
  task behind_lock_round(int gap);
    int descs [2];
    int next [2];
    int tickets [2];
    logic [31:0] ends [2];
    segment(0, 2, 1, 0, descs[0]);
    segment(1, 2, 1, 0, descs[1]);
    ends[0] = model.descs[descs[0]].end_seq;
    ends[1] = model.descs[descs[1]].end_seq;

    model.begin_group();
    tickets[0] = ack_model(2, ends[0]);
    tick(gap);
    tickets[1] = ack_model(2, ends[1]);
    ack_wait(tickets[1]);
    settle($sformatf("trace 3, acknowledgments %0d cycles apart", gap));
    model.end_group();
    conn_check(2, "after trace 3");

    // both descriptors come back once each
    segment(0, 2, 1, 0, next[0]);
    segment(1, 2, 1, 0, next[1]);
    if (!((next[0] == descs[0] && next[1] == descs[1]) || (next[0] == descs[1] && next[1] == descs[0])))
      fail($sformatf("trace 3: freed %0d and %0d, then POSTs got %0d and %0d", descs[0], descs[1], next[0], next[1]));
    void'(ack_model(2, model.conn_nxt[2]));
    settle("trace 3, lists emptied");
  endtask

  // trace 4, acknowledgment of a held descriptor
  task held_retire_round(int gap);
    int held;
    int other;
    int again;
    int free_before;
    segment(0, 3, 1, 0, held);
    free_before = model.free_desc();
    cmd_expect(1, hold_request(held, 3, model.descs[held].seq), ST_OK);
    tick(gap);
    void'(ack_model(3, model.descs[held].end_seq));
    settle("trace 4, held descriptor unlisted");
    conn_check(3, "trace 4, held descriptor unlisted");
    if (model.free_desc() != free_before)
      fail("trace 4: the model freed a held descriptor");

    segment(1, 3, 1, 0, other);
    if (other == held)
      fail($sformatf("trace 4: POST got the held descriptor %0d", held));
    cmd_expect(0, release_request(held), ST_OK);
    settle("trace 4, after the RELEASE");
    segment(0, 3, 1, 0, again);
    if (again != held)
      fail($sformatf("trace 4: POST after the RELEASE got %0d, expected the released %0d", again, held));
    void'(ack_model(3, model.conn_nxt[3]));
    settle("trace 4, lists emptied");
  endtask

  // trace 5, two duplicates queued behind walks
  task queued_duplicates_round(int delay);
    int tickets [2];
    int unsigned gap;
    logic [31:0] start_counts [4];
    int desc;
    segments(0, 4, 64, 8, 0);
    segments(1, 5, 64, 8, 0);
    segment(0, 6, 40, 1, desc);
    start_counts = '{model.count_accepted, model.count_duplicate, model.count_dropped, model.count_retired};

    model.begin_group();
    void'(ack_model(4, model.conn_nxt[4]));
    void'(ack_model(5, model.conn_nxt[5]));
    tick(delay);
    tickets[0] = ack_model(6, model.conn_una[6]);
    tickets[1] = ack_model(6, model.conn_una[6]);
    ack_wait(tickets[1]);
    gap = ack_accept_cycle.exists(tickets[0]) ? ack_accept_cycle[tickets[1]] - ack_accept_cycle[tickets[0]] : 0;
    if (gap != 1)
      fail($sformatf("trace 5: duplicates accepted %0d cycles apart, expected consecutive cycles", gap));
    if (model.count_accepted - start_counts[0] != 2 || model.count_duplicate - start_counts[1] != 2)
      fail("trace 5: the model does not count two accepted and two duplicate acknowledgments");
    settle($sformatf("trace 5, duplicates %0d cycles after the walks", delay));
    model.end_group();
    conn_check(6, "after trace 5");
    void'(ack_model(6, model.conn_nxt[6]));
    settle("trace 5, lists emptied");
  endtask

  task test_model();
    cycle_limit = 40000;
    for (int c = 0; c < 7; c++)
      conn_open(c, 32'h5000_0000 + 32'h0100_0000 * c + 32'hFFF0);
    bound_check = 1;

    for (int offset = -2; offset <= 2; offset++)
      two_posts_round(offset);
    for (int offset = -4; offset <= 12; offset++)
      release_in_walk_round(offset);
    note($sformatf("trace 2: RELEASE accepted from %0d to %0d cycles after the acknowledgment", release_lag_low,
                   release_lag_high));
    for (int gap = 0; gap < 4; gap++)
      behind_lock_round(gap);
    for (int gap = 0; gap < 4; gap++)
      held_retire_round(gap);
    bound_check = 0;
    queued_duplicates_round(0);
    queued_duplicates_round(5);
    queued_duplicates_round(40);
  endtask
