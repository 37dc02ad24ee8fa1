  // long walks queued ahead of the case: connection 10 with 60 segments and
  // 20 and 21 with 88 each for one engine, and with more engines the same
  // 236 descriptors spread over two more lists than there are engines
  int blocker_conns [$];
  int blocker_sizes [$];

  function void blocker_plan();
    blocker_conns.delete();
    blocker_sizes.delete();
    if (ENGINES == 1)
      blocker_sizes = '{60, 88, 88};
    else
      for (int i = 0; i < ENGINES + 2; i++)
        blocker_sizes.push_back(236 / (ENGINES + 2));
    foreach (blocker_sizes[i])
      blocker_conns.push_back(i == 0 ? 10 : 19 + i);
  endfunction

  task blocker_lists();
    blocker_plan();
    foreach (blocker_conns[i]) begin
      if (!model.conn_open[blocker_conns[i]])
        conn_open(blocker_conns[i], 32'h0100_0000 * blocker_conns[i]);
      segments(i % 2, blocker_conns[i], blocker_sizes[i], 8, 0);
    end
  endtask

  function int blocker_total();
    int total;
    total = 0;
    foreach (blocker_sizes[i])
      total += blocker_sizes[i];
    return total;
  endfunction

  task blocker_acks();
    foreach (blocker_conns[i])
      void'(ack_model(blocker_conns[i], model.conn_nxt[blocker_conns[i]]));
  endtask

  // A CONN_CTRL operation queued behind walks ends once the block has retired
  // every descriptor walked ahead of it and its own, at no less than the 450
  // per 1000 cycles of the retirement figure, plus 24 cycles for the access
  // itself as for a command on a free connection.
  function int ctrl_limit(int descriptors);
    return (descriptors * 1000 + 449) / 450 + 24;
  endfunction

  task ctrl_wait_check(string what, int ack_ticket, int reg_ticket, int descriptors);
    if (ack_side(ack_ticket, reg_ticket) != -1)
      fail($sformatf("%s: the acknowledgment was accepted in cycle %0d, after the first request cycle %0d", what,
                     ack_accept_cycle[ack_ticket], reg_start_cycle[reg_ticket]));
    note($sformatf("%s: acknowledged %0d cycles after the request, limit %0d", what, reg_took(reg_ticket),
                   ctrl_limit(descriptors)));
    if (reg_took(reg_ticket) > ctrl_limit(descriptors))
      fail($sformatf("%s: acknowledged %0d cycles after the request, limit %0d", what, reg_took(reg_ticket),
                     ctrl_limit(descriptors)));
  endtask

  // Connection 200 holds four segments of 14 bytes from 0x1000, and an
  // acknowledgment up to the end of the second (0x101c) waits behind the
  // long walks when CLOSE and OPEN at 0xfb8 follow. A POST of 100 bytes
  // after the OPEN ends at 0x101c as well, so an acknowledgment that
  // slipped past the CLOSE would free the new segment. Its block is taken
  // beforehand, because an ALLOC while the long walks free theirs may find
  // any of several blocks.
  task close_behind_queued_ack();
    int ack_ticket;
    int ctrl_ticket;
    int block;
    int desc;
    reset_block();
    conn_open(200, 32'h0000_1000);
    segments(0, 200, 4, 14, 0);
    alloc(0, 2, block);
    blocker_lists();

    model.begin_group();
    blocker_acks();
    ack_ticket = ack_model(200, 32'h0000_101C);
    ack_wait(ack_ticket);
    reg_model_write(REG_CONN_ISN, 32'h0000_0FB8);
    conn_ctrl(CONN_CLOSE, 200, ctrl_ticket);
    ctrl_wait_check("CLOSE of 200 behind an acknowledgment of 0x101c", ack_ticket, ctrl_ticket, blocker_total() + 4);
    conn_ctrl(CONN_OPEN, 200, ctrl_ticket);
    post(0, 200, 100, block, 2, desc);
    settle("CLOSE and OPEN of 200 with an acknowledgment of 0x101c queued");
    model.end_group();
    conn_check(200, "reopened at 0xfb8 after an acknowledgment of 0x101c");
    cmd_expect(1, hold_request(desc, 200, 32'h0000_0FB8), ST_OK);
    cmd_expect(0, release_request(desc), ST_OK);
  endtask

  // The same connection closed, with acknowledgments of 0xfb8, 0x100e and
  // 0x101c queued before the OPEN at 0xfb8. On the new list they would
  // count as a duplicate and two moves of una.
  task open_behind_closed_acks();
    int ack_ticket;
    int ctrl_ticket;
    int block;
    int desc;
    reset_block();
    alloc(1, 2, block);
    blocker_lists();
    reg_model_write(REG_CONN_ISN, 32'h0000_0FB8);

    model.begin_group();
    blocker_acks();
    void'(ack_model(200, 32'h0000_0FB8));
    void'(ack_model(200, 32'h0000_100E));
    ack_ticket = ack_model(200, 32'h0000_101C);
    ack_wait(ack_ticket);
    conn_ctrl(CONN_OPEN, 200, ctrl_ticket);
    ctrl_wait_check("OPEN of 200 behind three acknowledgments of the closed connection", ack_ticket, ctrl_ticket,
                    blocker_total());
    post(1, 200, 100, block, 2, desc);
    settle("OPEN of 200 with acknowledgments of the closed connection queued");
    model.end_group();
    conn_check(200, "opened at 0xfb8 behind acknowledgments of the closed connection");
    cmd_expect(0, hold_request(desc, 200, 32'h0000_0FB8), ST_OK);
    cmd_expect(1, release_request(desc), ST_OK);
  endtask

  // POSTs to connection 40 with every descriptor listed, retried on both
  // channels in the cycle after each NOSPACE, against an acknowledgment of
  // the first 16 segments
  int retry_ack_ticket = 0;
  int unsigned retry_ok_cycle [2] = '{0, 0};
  int unsigned retry_refused [2][$];
  int unsigned retry_refused_accepted [2][$];
  bit retry_halt = 0;

  task post_retry(int ch, int conn, int block, int unsigned give_up);
    cmd_req_t r;
    cmd_rsp_t seen;
    bit done;
    int ticket;
    int waited;
    retry_ok_cycle[ch] = 0;
    retry_refused[ch].delete();
    retry_refused_accepted[ch].delete();
    while (retry_ok_cycle[ch] == 0 && cycle < give_up && !retry_halt) begin
      r = post_request(conn, model.conn_nxt[conn], 4, block, 0);
      ticket = cmd_push(ch, r);
      cmd_wait(ch, ticket, seen, done);
      if (!done)
        return;
      case (seen.status)
        ST_NOSPACE: begin
          retry_refused[ch].push_back(cmd_done_cycle[cmd_key(ch, ticket)]);
          retry_refused_accepted[ch].push_back(cmd_done_accepted[cmd_key(ch, ticket)]);
        end
        ST_OK:
          if (r.seq != model.conn_nxt[conn] || !model.desc_allowed(seen.desc, 1)) begin
            fail($sformatf("%s %s: %s, the other channel %s", channel_name(ch), req_text(r), rsp_text(seen),
                           r.seq != model.conn_nxt[conn] ? "had already taken this number"
                                                         : "left no such descriptor on the stack"));
            return;
          end
          else begin
            void'(model.post_with(r, seen.desc));
            retry_ok_cycle[ch] = cmd_done_cycle[cmd_key(ch, ticket)];
          end
        ST_ERROR: begin
          // only once the other channel's POST has taken this number
          waited = 0;
          while (retry_ok_cycle[1 - ch] == 0 && waited < 30) begin
            tick();
            waited++;
          end
          if (retry_ok_cycle[1 - ch] == 0) begin
            fail($sformatf("%s %s: ERROR while the number was still next", channel_name(ch), req_text(r)));
            return;
          end
        end
        default: begin
          fail($sformatf("%s %s: %s", channel_name(ch), req_text(r), rsp_text(seen)));
          return;
        end
      endcase
    end
  endtask

  function int refused_after(int ch, int unsigned when, bit by_acceptance = 0);
    int n;
    n = 0;
    foreach (retry_refused[ch][i])
      n += (by_acceptance ? retry_refused_accepted[ch][i] : retry_refused[ch][i]) > when;
    return n;
  endfunction

  // The acknowledgment waits for the POST that holds the connection, which
  // ends within the 24-cycle command bound, then walks 16 descriptors at two
  // cycles each, and a waiting POST then takes the free connection and is
  // answered within 24 cycles: 24 + 32 + 24. A POST accepted once the
  // holder has ended (24 cycles after the acknowledgment) finds the
  // connection reserved and waits for the walk, so it is never refused.
  localparam int RETRY_LIMIT = 80;
  localparam int RETRY_HOLDER = 24;

  task ack_against_nospace_retries();
    int spare [2];
    logic [31:0] upto;
    int unsigned give_up;
    int unsigned accepted;
    int unsigned first_ok;
    reset_block();
    conn_open(40, 32'h0000_2000);
    segments(0, 40, 128, 4, 0);
    segments(1, 40, 128, 4, 0);
    alloc(0, 0, spare[0]);
    alloc(1, 0, spare[1]);
    upto = model.descs[model.conn_list[40][15]].end_seq;
    give_up = cycle + 1500;
    fork
      post_retry(0, 40, spare[0], give_up);
      post_retry(1, 40, spare[1], give_up);
      begin
        tick(60);
        retry_ack_ticket = ack_model(40, upto);
        ack_wait(retry_ack_ticket);
      end
    join

    accepted = ack_accept_cycle.exists(retry_ack_ticket) ? ack_accept_cycle[retry_ack_ticket] : cycle;
    first_ok = (retry_ok_cycle[0] == 0 || (retry_ok_cycle[1] != 0 && retry_ok_cycle[1] < retry_ok_cycle[0]))
               ? retry_ok_cycle[1] : retry_ok_cycle[0];
    note($sformatf("acknowledgment of 40 against NOSPACE retries: first OK %0d cycles after its acceptance, limit %0d; NOSPACE answers after it %0d on net_cmd and %0d on dma_cmd",
                   first_ok == 0 ? -1 : int'(first_ok - accepted), RETRY_LIMIT, refused_after(0, accepted),
                   refused_after(1, accepted)));
    if (retry_ok_cycle[0] == 0 || retry_ok_cycle[1] == 0)
      fail($sformatf("acknowledgment of 40 against NOSPACE retries: %0d cycles after it, net_cmd %s and dma_cmd %s, with %0d and %0d NOSPACE answers since",
                     give_up - accepted, retry_ok_cycle[0] == 0 ? "still refused" : "OK",
                     retry_ok_cycle[1] == 0 ? "still refused" : "OK", refused_after(0, accepted),
                     refused_after(1, accepted)));
    else if (first_ok - accepted > RETRY_LIMIT)
      fail($sformatf("acknowledgment of 40 against NOSPACE retries: first OK %0d cycles after its acceptance, limit %0d",
                     first_ok - accepted, RETRY_LIMIT));
    if (refused_after(0, accepted + RETRY_HOLDER, 1) + refused_after(1, accepted + RETRY_HOLDER, 1) > 0)
      fail($sformatf("acknowledgment of 40 against NOSPACE retries: %0d POSTs accepted more than %0d cycles after it answered NOSPACE",
                     refused_after(0, accepted + RETRY_HOLDER, 1) + refused_after(1, accepted + RETRY_HOLDER, 1),
                     RETRY_HOLDER));
    settle("acknowledgment of 16 segments against NOSPACE retries");
    conn_check(40, "after an acknowledgment against NOSPACE retries");
    waits_behind_duplicates();
    void'(ack_model(40, model.conn_nxt[40]));
    settle("connection 40 acknowledged");
  endtask

  // Connection 80 takes 120 valid POSTs on net_cmd and as many refused for a
  // wrong number on dma_cmd, back to back, while READs of 80 are requested
  // and connections 81 to 84 are acknowledged one segment at a time.
  int stream_acks_done = 0;
  int stream_acks_held = 0;
  int stream_tickets [$];
  int stream_read_ticket [2] = '{0, 0};
  logic [31:0] stream_read_seen [2][3];

  // Acknowledgments that are walked as they come never fill the queue of
  // eight at one every 20 cycles, so each must be accepted in the cycle in
  // which it is first presented.
  task stream_acks(int count, int gap);
    int ticket;
    int unsigned presented;
    stream_acks_done = 0;
    stream_acks_held = 0;
    for (int k = 0; k < count; k++) begin
      tick(gap);
      presented = cycle;
      ticket = ack_model(81 + k % 4, model.descs[model.conn_list[81 + k % 4][0]].end_seq);
      ack_wait(ticket);
      if (ack_accept_cycle.exists(ticket) && ack_accept_cycle[ticket] != presented) begin
        stream_acks_held++;
        if (stream_acks_held <= 3)
          fail($sformatf("acknowledgment %0d of connection %0d during the POST streams accepted %0d cycles after it was presented, with the queue full",
                         k, 81 + k % 4, ack_accept_cycle[ticket] - presented));
      end
    end
    stream_acks_done = 1;
  endtask

  function int acks_accepted_by(int first_ticket, int unsigned when);
    int n;
    n = 0;
    for (int t = first_ticket; t < ack_next_ticket; t++)
      if (ack_accept_cycle.exists(t) && ack_accept_cycle[t] <= when)
        n++;
    return n;
  endfunction

  // valid POSTs whose response was taken before a cycle, or that were
  // accepted by it
  function int stream_posts(int unsigned when, bit answered);
    int n;
    n = 0;
    foreach (stream_tickets[i])
      if (cmd_done_cycle.exists(cmd_key(0, stream_tickets[i])) &&
          (answered ? cmd_done_cycle[cmd_key(0, stream_tickets[i])] < when
                    : cmd_done_accepted[cmd_key(0, stream_tickets[i])] <= when))
        n++;
    return n;
  endfunction

  function logic [31:0] stream_desc(int i);
    return cmd_done_rsp[cmd_key(0, stream_tickets[i])].desc;
  endfunction

  // A READ behind POSTs waits for the one that holds the connection, which
  // ends within the 24-cycle command bound, and for the walk of the
  // acknowledgments queued ahead of it (one descriptor, two cycles), then
  // takes as long as on the idle connection.
  function int read_limit(int idle, int descriptors);
    return 24 + 2 * descriptors + idle;
  endfunction

  // An acknowledgment of a connection with nothing in progress needs no
  // lock. It is walked (one descriptor, two cycles) after at most the walk
  // of one acknowledgment of connection 80 ahead of it, which waits for the
  // POST that holds 80 (24 cycles) and walks one descriptor, so it is
  // counted within 24 + 2 + 2 cycles; the READ of the counter adds the
  // idle register access.
  function int ack_lag_limit(int idle);
    return 24 + 2 + 2 + idle;
  endfunction

  // una and the list word from the READ, against the state after the
  // first count valid POSTs, with the first skip of them acknowledged (from
  // low_skip to high_skip)
  function void stream_read_check(string what, int which, int idle, int low_skip, int high_skip,
                                  logic [31:0] base);
    int ticket;
    int count;
    int skip;
    int low;
    int high;
    logic [31:0] word;
    ticket = stream_read_ticket[which];
    count = int'((stream_read_seen[which][1] - base) / 8);
    skip = int'((stream_read_seen[which][0] - base) / 8);
    low = stream_posts(reg_start_cycle[ticket], 1);
    high = stream_posts(reg_done_cycle[ticket], 0);
    word = '0;
    if (count > skip && count <= stream_tickets.size() && skip >= 0) begin
      word[7:0] = stream_desc(skip);
      word[15:8] = stream_desc(count - 1);
    end
    word[24:16] = count - skip;
    word[25] = 1'b1;
    note($sformatf("%s: acknowledged %0d cycles after the request, limit %0d; %0d POSTs seen (%0d to %0d allowed)",
                   what, reg_took(ticket), read_limit(idle, low_skip), count, low, high));
    if (reg_took(ticket) > read_limit(idle, low_skip))
      fail($sformatf("%s: acknowledged %0d cycles after the request, limit %0d", what, reg_took(ticket),
                     read_limit(idle, low_skip)));
    if ((stream_read_seen[which][0] - base) % 8 != 0 || skip < low_skip || skip > high_skip ||
        (stream_read_seen[which][1] - base) % 8 != 0 || count < low || count > high ||
        stream_read_seen[which][2] != word)
      fail($sformatf("%s: una 0x%0h nxt 0x%0h list 0x%0h, expected una 0x%0h to 0x%0h and %0d to %0d POSTs of 8 bytes from 0x%0h (list 0x%0h for %0d)",
                     what, stream_read_seen[which][0], stream_read_seen[which][1], stream_read_seen[which][2],
                     base + 8 * low_skip, base + 8 * high_skip, low, high, base, word, count));
  endfunction

  task read_against_post_streams();
    int blocks [$];
    int wrong_block;
    cmd_rsp_t expected;
    cmd_rsp_t refused;
    logic [31:0] base;
    logic [31:0] count;
    int ticket;
    int ack_ticket;
    int first_ack;
    int idle;
    int polls;
    int lag_misses;
    int unsigned poll_start;
    reset_block();
    base = 32'h8000_0000;
    conn_open(80, base);
    for (int c = 81; c <= 84; c++) begin
      conn_open(c, 32'h0100_0000 * c);
      segments(c % 2, c, 24, 8, 0);
    end
    for (int i = 0; i < 120; i++) begin
      expected = model.execute(alloc_request(0));
      void'(cmd_push_expect(0, alloc_request(0), expected));
      blocks.push_back(expected.block);
    end
    cmd_wait_all(0);
    alloc(1, 0, wrong_block);

    // READ of the idle connection
    conn_ctrl(CONN_READ, 80, ticket);
    idle = reg_took(ticket);
    reg_check(REG_CONN_LIST, "of connection 80 before the POST streams");

    stream_tickets.delete();
    for (int i = 0; i < 120; i++)
      stream_tickets.push_back(cmd_push_expect(0, post_request(80, base + 8 * i, 8, blocks[i], 0), '0,
                                               EXPECT_POST_FREE));
    refused = '0;
    refused.status = ST_ERROR;
    for (int i = 0; i < 120; i++)
      void'(cmd_push_expect(1, post_request(80, 32'h7000_0000, 8, wrong_block, 0), refused));
    first_ack = ack_next_ticket;
    polls = 0;
    lag_misses = 0;
    fork
      stream_acks(48, 20);
      begin
        tick(100);
        stream_read_ticket[0] = reg_push(1'b1, REG_CONN_CTRL, {22'd0, CONN_READ, 8'd80});
        reg_wait(stream_read_ticket[0], count);
        reg_read(REG_CONN_UNA, stream_read_seen[0][0]);
        reg_read(REG_CONN_NXT, stream_read_seen[0][1]);
        reg_read(REG_CONN_LIST, stream_read_seen[0][2]);
      end
      begin
        // an acknowledgment of the first segment, then a READ behind it
        tick(300);
        ack_ticket = ack_model(80, base + 8);
        ack_wait(ack_ticket);
        stream_read_ticket[1] = reg_push(1'b1, REG_CONN_CTRL, {22'd0, CONN_READ, 8'd80});
        reg_wait(stream_read_ticket[1], count);
        reg_read(REG_CONN_UNA, stream_read_seen[1][0]);
        reg_read(REG_CONN_NXT, stream_read_seen[1][1]);
        reg_read(REG_CONN_LIST, stream_read_seen[1][2]);
        if (ack_side(ack_ticket, stream_read_ticket[1]) != -1)
          fail("READ of 80 behind an acknowledgment: the acknowledgment was accepted after the request began");

        // acknowledgments of 81 to 84 keep being counted
        while (!stream_acks_done && polls < 400) begin
          poll_start = cycle;
          reg_read(REG_ACK_ACCEPTED, count);
          polls++;
          if (count < acks_accepted_by(first_ack, poll_start - ack_lag_limit(idle))) begin
            lag_misses++;
            if (lag_misses <= 3)
              fail($sformatf("ACK_ACCEPTED read %0d from cycle %0d, with %0d acknowledgments accepted more than %0d cycles earlier",
                             count, poll_start, acks_accepted_by(first_ack, poll_start - ack_lag_limit(idle)),
                             ack_lag_limit(idle)));
          end
        end
      end
    join
    cmd_wait_all(0);
    cmd_wait_all(1);
    stream_read_check("READ of 80 against two POST streams", 0, idle, 0,
                      ack_side(ack_ticket, stream_read_ticket[0]) == 0 ? 1 : 0, base);
    stream_read_check("READ of 80 behind an acknowledgment of its first segment", 1, idle, 1, 1, base);
    note($sformatf("acknowledgments of 81 to 84 during the POST streams: %0d held at the port, %0d polls of ACK_ACCEPTED, %0d behind",
                   stream_acks_held, polls, lag_misses));
    settle("READs against two POST streams");
    conn_check(80, "after two POST streams");
    model.begin_group();
    for (int c = 80; c <= 84; c++)
      void'(ack_model(c, model.conn_nxt[c]));
    settle("connections 80 to 84 acknowledged");
    model.end_group();
  endtask

  // Connection 90 takes POSTs on net_cmd and 91 refused POSTs on dma_cmd,
  // back to back, when four duplicates of 91 and an acknowledgment of 90's
  // first segment arrive. Each of the five waits for the POST that holds its
  // connection, which ends within the 24-cycle command bound, and takes up
  // to one descriptor step (two cycles), so the acknowledgment of 90 is
  // counted within 5 x 26 cycles of its acceptance.
  localparam int BEHIND_LIMIT = 5 * (24 + 2);
  int behind_worst = 0;

  task ack_behind_other_waiters(int lead, int wrong_block);
    cmd_rsp_t expected;
    cmd_rsp_t refused;
    int blocks [$];
    int ticket;
    int unsigned start;
    int unsigned begun;
    logic [31:0] seen;
    for (int i = 0; i < 24; i++) begin
      expected = model.execute(alloc_request(0));
      void'(cmd_push_expect(0, alloc_request(0), expected));
      blocks.push_back(expected.block);
    end
    cmd_wait_all(0);
    refused = '0;
    refused.status = ST_ERROR;
    for (int i = 0; i < 24; i++) begin
      void'(cmd_push_expect(0, post_request(90, model.conn_nxt[90] + 8 * i, 8, blocks[i], 0), '0, EXPECT_POST_FREE));
      void'(cmd_push_expect(1, post_request(91, 32'h1234_5678, 8, wrong_block, 0), refused));
    end
    tick(20 + lead);
    for (int i = 0; i < 4; i++)
      void'(ack_model(91, model.conn_una[91]));
    ticket = ack_model(90, model.descs[model.conn_list[90][0]].end_seq);
    ack_wait(ticket);

    seen = 0;
    begun = cycle;
    while (seen != model.count_accepted && cycle - begun < 1000) begin
      start = cycle;
      reg_read(REG_ACK_ACCEPTED, seen);
      if (seen != model.count_accepted && ack_accept_cycle.exists(ticket) &&
          start >= ack_accept_cycle[ticket] + BEHIND_LIMIT) begin
        fail($sformatf("acknowledgment of 90 behind duplicates of 91, lead %0d: ACK_ACCEPTED %0d read from %0d cycles after its acceptance, limit %0d",
                       lead, seen, start - ack_accept_cycle[ticket], BEHIND_LIMIT));
        break;
      end
    end
    if (seen == model.count_accepted && ack_accept_cycle.exists(ticket) && cycle - ack_accept_cycle[ticket] > behind_worst)
      behind_worst = cycle - ack_accept_cycle[ticket];
    settle($sformatf("acknowledgment of 90 behind duplicates of 91, lead %0d", lead));
    conn_check(90, $sformatf("after an acknowledgment behind duplicates of 91, lead %0d", lead));
    conn_check(91, "after refused POSTs");
    void'(ack_model(90, model.conn_nxt[90]));
    settle("connection 90 acknowledged");
  endtask

  task acks_behind_other_waiters();
    int block;
    int desc;
    reset_block();
    conn_open(90, 32'h9000_0000);
    conn_open(91, 32'h9100_0000);
    alloc(1, 0, block);
    behind_worst = 0;
    for (int lead = 0; lead < 8; lead++) begin
      segment(0, 90, 8, 0, desc);
      ack_behind_other_waiters(lead, block);
    end
    note($sformatf("acknowledgment of 90 behind duplicates of 91: counted at most %0d cycles after its acceptance, limit %0d and a read",
                   behind_worst, BEHIND_LIMIT));
  endtask

  // Four duplicates of 69 and then an acknowledgment of 68 wait behind a
  // walk of 67, and net_cmd POSTs to 68 while dma_cmd POSTs to 69. A walk
  // that ends inside both POSTs finds the four older entries waiting for
  // the lock of 69, and the fifth must still wait for the lock of 68.
  task fifth_entry_round(int delay);
    int blocks [2];
    alloc(0, 0, blocks[0]);
    alloc(1, 0, blocks[1]);
    segments(0, 67, 8, 8, 0);
    segments(1, 68, 2, 8, 0);

    model.begin_group();
    void'(ack_model(67, model.conn_nxt[67]));
    for (int i = 0; i < 4; i++)
      void'(ack_model(69, model.conn_una[69]));
    void'(ack_model(68, model.conn_nxt[68]));
    model.end_group();
    tick(delay);
    void'(cmd_push_expect(0, post_request(68, model.conn_nxt[68], 8, blocks[0], 0), '0, EXPECT_POST_FREE));
    void'(cmd_push_expect(1, post_request(69, model.conn_nxt[69], 8, blocks[1], 0), '0, EXPECT_POST_FREE));
    settle($sformatf("fifth entry behind a walk, POSTs %0d cycles after the acknowledgments", delay));
    conn_check(68, $sformatf("after a POST %0d cycles behind its acknowledgment", delay));
    conn_check(69, $sformatf("after a POST %0d cycles behind its duplicates", delay));
  endtask

  task fifth_entry_rounds();
    reset_block();
    conn_open(67, 32'h6700_0000);
    conn_open(68, 32'h6800_0000);
    conn_open(69, 32'h6900_0000);
    for (int delay = 0; delay < 32; delay++)
      fifth_entry_round(delay);
    model.begin_group();
    for (int c = 67; c <= 69; c++)
      void'(ack_model(c, model.conn_nxt[c]));
    model.end_group();
    settle("connections 67 to 69 acknowledged");
  endtask

  // two acknowledgments stay queued in the bench, so the next one is on the
  // port in the cycle after each acceptance
  task flood_tick(int conn, logic [31:0] seq);
    while (ack_queue_conn.size() < 2)
      void'(ack_model(conn, seq));
    tick();
  endtask

  // The POST waits for the duplicate walk that holds 44 when it asks for
  // the lock and for one more that has reserved 44, each one engine step
  // (2 cycles), and is then answered as on a free connection (24 cycles),
  // 28 cycles in all.
  localparam int FLOOD_POST_LIMIT = 2 + 2 + 24;
  int flood_post_worst = 0;
  int flood_post_taken = 0;

  task post_behind_duplicates(int ch, int delay, int block);
    cmd_rsp_t seen;
    bit done;
    int ticket;
    int key;
    int took;
    int unsigned refusals;
    int unsigned taken;
    int unsigned give_up;
    string what;
    what = $sformatf("%s POST to 44 presented %0d cycles into its duplicates", channel_name(ch), delay);
    for (int i = 0; i < delay; i++)
      flood_tick(44, model.conn_una[44]);
    refusals = ack_refusals;
    taken = acks_accepted;
    ticket = cmd_push_expect(ch, post_request(44, model.conn_nxt[44], 6, block, 0), '0, EXPECT_POST);
    key = cmd_key(ch, ticket);
    give_up = cycle + FLOOD_POST_LIMIT + 20;
    while (!cmd_done_rsp.exists(key) && cycle < give_up)
      flood_tick(44, model.conn_una[44]);
    refusals = ack_refusals - refusals;
    taken = acks_accepted - taken;
    cmd_wait(ch, ticket, seen, done);
    poll_reg(REG_ACK_DUPLICATE, model.count_duplicate, {"ACK_DUPLICATE after the ", what});
    if (!done)
      return;
    took = int'(cmd_done_cycle[key] - cmd_done_accepted[key]);
    if (took > flood_post_worst)
      flood_post_worst = took;
    if (int'(taken) > flood_post_taken)
      flood_post_taken = taken;

    // the queue must have stayed full of waiters for 44 while the POST got in
    if (refusals == 0)
      fail($sformatf("%s: no duplicate was held at the port while it waited, so no waiter competed", what));
    if (took > FLOOD_POST_LIMIT)
      fail($sformatf("%s: answered %0d cycles after acceptance, limit %0d, %0d duplicates of 44 accepted meanwhile and the rest stopped %0d cycles after acceptance",
                     what, took, FLOOD_POST_LIMIT, taken, give_up - cmd_done_accepted[key]));
  endtask

  task posts_behind_duplicates();
    int blocks [$];
    cmd_rsp_t expected;
    int desc;
    conn_open(44, 32'h0000_4400);
    segment(0, 44, 10, 0, desc);
    for (int i = 0; i < 24; i++) begin
      expected = model.execute(alloc_request(0));
      void'(cmd_push_expect(1, alloc_request(0), expected));
      blocks.push_back(expected.block);
    end
    cmd_wait_all(1);

    flood_post_worst = 0;
    flood_post_taken = 0;
    for (int ch = 0; ch < 2; ch++)
      for (int delay = 40; delay < 52; delay++)
        post_behind_duplicates(ch, delay, blocks[ch * 12 + delay - 40]);
    note($sformatf("POSTs to 44 behind its duplicates: answered at most %0d cycles after acceptance, limit %0d, with up to %0d duplicates accepted meanwhile",
                   flood_post_worst, FLOOD_POST_LIMIT, flood_post_taken));
    settle("POSTs to 44 behind its duplicates");
    conn_check(44, "after POSTs behind its duplicates");
  endtask

  // Connection 40 lists 256 segments, so every POST to it is refused until
  // an acknowledgment frees some, while duplicates of 41 keep the queue full.
  // The acknowledgment of 40 has the seven duplicates queued before it and
  // itself as reservations, each over once a POST of 24 cycles and an
  // engine step of 2 have ended, then walks 16 descriptors (32 cycles), and
  // a retry refused in the walk's last cycle needs two POST turns (48),
  // 288 cycles in all.
  localparam int FLOOD_ACK_LIMIT = 8 * (24 + 2) + 2 * 16 + 2 * 24;
  int flood_ticket = 0;
  int flood_idle = 0;
  int flood_worst = 0;

  // a READ has at most one reservation before its own, each ended by a
  // POST and an engine step as above, and then takes as long as on an
  // idle connection
  function int flood_read_limit();
    return 2 * (24 + 2) + flood_idle;
  endfunction

  task flood_lead(int start, bit read_instead, logic [31:0] upto, int unsigned give_up);
    int twelfth;
    tick(start);
    for (int i = 0; i < 11; i++)
      void'(ack_model(41, model.conn_una[41]));
    twelfth = ack_model(41, model.conn_una[41]);
    if (!read_instead)
      flood_ticket = ack_model(40, upto);
    while (read_instead && !ack_accept_cycle.exists(twelfth) && cycle < give_up)
      flood_tick(41, model.conn_una[41]);
    if (read_instead) begin
      flood_ticket = reg_push(1'b1, REG_CONN_CTRL, {22'd0, CONN_READ, 8'd40});
      model.reg_write(REG_CONN_CTRL, {22'd0, CONN_READ, 8'd40});
    end
    while (cycle < give_up && (read_instead ? !reg_done_cycle.exists(flood_ticket)
                                            : retry_ok_cycle[0] == 0 || retry_ok_cycle[1] == 0))
      flood_tick(41, model.conn_una[41]);
    retry_halt = 1;
  endtask

  task flood_round(int start, bit read_instead, int spare0, int spare1);
    logic [31:0] upto;
    logic [31:0] unused;
    int unsigned began;
    int unsigned accepted;
    int unsigned first_ok;
    int duplicates;
    string what;
    what = read_instead ? $sformatf("READ of 40 behind duplicates of 41 from cycle %0d", start)
                        : $sformatf("acknowledgment of 40 behind duplicates of 41 from cycle %0d", start);
    upto = model.descs[model.conn_list[40][15]].end_seq;
    retry_ok_cycle = '{0, 0};
    retry_halt = 0;
    flood_ticket = 0;
    began = cycle;
    duplicates = acks_accepted;
    fork
      post_retry(0, 40, spare0, began + start + 100 + FLOOD_ACK_LIMIT);
      post_retry(1, 40, spare1, began + start + 100 + FLOOD_ACK_LIMIT);
      flood_lead(start, read_instead, upto, began + start + 100 + (read_instead ? flood_read_limit() : FLOOD_ACK_LIMIT));
    join
    retry_halt = 0;

    if (read_instead) begin
      reg_wait(flood_ticket, unused);
      duplicates = acks_accepted - duplicates;
      if (reg_took(flood_ticket) > flood_worst)
        flood_worst = reg_took(flood_ticket);
      if (reg_took(flood_ticket) > flood_read_limit())
        fail($sformatf("%s: acknowledged %0d cycles after the request, limit %0d; %0d NOSPACE on net_cmd and %0d on dma_cmd, %0d acknowledgments accepted",
                       what, reg_took(flood_ticket), flood_read_limit(), retry_refused[0].size(),
                       retry_refused[1].size(), duplicates));
      if (retry_ok_cycle[0] != 0 || retry_ok_cycle[1] != 0)
        fail($sformatf("%s: a POST to 40 was answered OK with every descriptor listed", what));
      reg_check(REG_CONN_UNA, {"una from the ", what});
      reg_check(REG_CONN_NXT, {"nxt from the ", what});
      reg_check(REG_CONN_LIST, {"list word from the ", what});
      acks_drained();
      poll_reg(REG_ACK_DUPLICATE, model.count_duplicate, {"ACK_DUPLICATE after the ", what});
    end
    else begin
      duplicates = acks_accepted - duplicates;
      accepted = ack_accept_cycle.exists(flood_ticket) ? ack_accept_cycle[flood_ticket] : cycle;
      first_ok = (retry_ok_cycle[0] == 0 || (retry_ok_cycle[1] != 0 && retry_ok_cycle[1] < retry_ok_cycle[0]))
                 ? retry_ok_cycle[1] : retry_ok_cycle[0];
      if (first_ok != 0 && int'(first_ok - accepted) > flood_worst)
        flood_worst = first_ok - accepted;
      if (retry_ok_cycle[0] == 0 || retry_ok_cycle[1] == 0)
        fail($sformatf("%s: %0d cycles after its acceptance net_cmd %s and dma_cmd %s, with %0d and %0d NOSPACE answers since and %0d acknowledgments accepted",
                       what, cycle - accepted, retry_ok_cycle[0] == 0 ? "still refused" : "OK",
                       retry_ok_cycle[1] == 0 ? "still refused" : "OK", refused_after(0, accepted),
                       refused_after(1, accepted), duplicates));
      else if (first_ok - accepted > FLOOD_ACK_LIMIT)
        fail($sformatf("%s: first OK %0d cycles after its acceptance, limit %0d", what, first_ok - accepted,
                       FLOOD_ACK_LIMIT));
      settle(what);
      conn_check(40, {"after the ", what});
    end
  endtask

  // run on the list that the NOSPACE case leaves, topped up to 256
  task waits_behind_duplicates();
    int spare [2];
    int ticket;
    conn_open(41, 32'h0000_9000);
    segments(0, 40, model.free_desc(), 4, 0);
    conn_ctrl(CONN_READ, 41, ticket);
    flood_idle = reg_took(ticket);
    alloc(0, 0, spare[0]);
    alloc(1, 0, spare[1]);

    flood_worst = 0;
    for (int start = 62; start < 68; start++)
      flood_round(start, 1, spare[0], spare[1]);
    note($sformatf("READ of 40 behind duplicates of 41: acknowledged at most %0d cycles after the request, limit %0d",
                   flood_worst, flood_read_limit()));
    settle("READs of 40 behind duplicates of 41");

    flood_worst = 0;
    for (int start = 62; start < 68; start++) begin
      flood_round(start, 0, spare[0], spare[1]);
      if (start < 67) begin
        alloc(0, 0, spare[0]);
        alloc(1, 0, spare[1]);
        segments(start % 2, 40, model.free_desc(), 4, 0);
      end
    end
    note($sformatf("acknowledgment of 40 behind duplicates of 41: first OK at most %0d cycles after its acceptance, limit %0d",
                   flood_worst, FLOOD_ACK_LIMIT));
  endtask

  // A net POST and a dma POST of connection 120 are accepted in one cycle,
  // lead cycles after an acknowledgment beyond nxt, so they ask for the lock
  // together and the net POST goes first. A duplicate of 120 follows delay
  // cycles after the POSTs, and whichever acknowledgment of 120 is still
  // queued finds the connection locked. A second net POST is pushed gap
  // cycles after the first. Besides the holder when it asked, the dma POST
  // may wait for one POST of the other channel and one reservation, so it
  // must go ahead of the second net POST. Both name the number after the
  // first POST, so the one that goes second is refused ERROR. With busy
  // set, a walk of eight segments on every engine keeps the waiter from
  // taking the connection until the second net POST is asking as well.
  int turn_blocks [$];
  int turn_misses = 0;
  int turn_rounds = 0;
  int turn_kept = 0;
  localparam int TURN_CONN = 120;
  localparam int TURN_BUSY_STEP = 8;
  localparam int TURN_BUSY_ROUNDS = 4;
  string turn_busy_text [2] = '{"", ", engines busy"};

  task turn_round(int lead, int delay, int gap, bit busy);
    cmd_req_t requests [3];
    cmd_rsp_t seen [3];
    int tickets [3];
    int keys [3];
    bit done [3];
    logic [31:0] start;
    string what;
    while (turn_blocks.size() < 3) begin
      int block;
      alloc(0, 0, block);
      turn_blocks.push_back(block);
    end
    start = model.conn_nxt[TURN_CONN];
    requests[0] = post_request(TURN_CONN, start, 1, turn_blocks[0], 0);
    requests[1] = post_request(TURN_CONN, start + 1, 1, turn_blocks[1], 0);
    requests[2] = post_request(TURN_CONN, start + 1, 1, turn_blocks[2], 0);
    what = $sformatf("dma_cmd POST of %0d with the turn, lead %0d, duplicate at %0d, second net_cmd POST at %0d%s",
                     TURN_CONN, lead, delay, gap, turn_busy_text[busy]);

    // an acknowledgment beyond nxt is dropped whatever the POSTs do
    model.begin_group();
    void'(ack_model(TURN_CONN, start + 3));
    if (busy)
      for (int e = 0; e < ENGINES; e++)
        void'(ack_model(130 + e, model.descs[model.conn_list[130 + e][TURN_BUSY_STEP - 1]].end_seq));
    model.end_group();
    tick(lead);
    tickets[0] = cmd_push(0, requests[0]);
    tickets[1] = cmd_push(1, requests[1]);
    fork
      begin
        tick(delay);
        void'(ack_model(TURN_CONN, start));
      end
      begin
        tick(gap);
        tickets[2] = cmd_push(0, requests[2]);
        cmd_wait(0, tickets[0], seen[0], done[0]);
        cmd_wait(0, tickets[2], seen[2], done[2]);
      end
      cmd_wait(1, tickets[1], seen[1], done[1]);
    join
    turn_rounds++;
    if (!(done[0] && done[1] && done[2]))
      return;
    keys[0] = cmd_key(0, tickets[0]);
    keys[1] = cmd_key(1, tickets[1]);
    keys[2] = cmd_key(0, tickets[2]);

    if (cmd_done_accepted[keys[0]] != cmd_done_accepted[keys[1]]) begin
      fail($sformatf("%s: the POSTs were accepted in cycles %0d and %0d, not together", what,
                     cmd_done_accepted[keys[0]], cmd_done_accepted[keys[1]]));
      return;
    end

    // the first net POST goes before the dma POST, then one of the other two takes start + 1
    if (seen[0].status != ST_OK || (seen[1].status == ST_OK) == (seen[2].status == ST_OK) ||
        (seen[1].status != ST_OK && seen[1].status != ST_ERROR) || (seen[2].status != ST_OK && seen[2].status != ST_ERROR)) begin
      fail($sformatf("%s: net_cmd %s, dma_cmd %s and net_cmd %s", what, rsp_text(seen[0]), rsp_text(seen[1]),
                     rsp_text(seen[2])));
      return;
    end
    if (!model.desc_free(seen[0].desc) || !model.desc_free(seen[seen[1].status == ST_OK ? 1 : 2].desc))
      fail($sformatf("%s: descriptors %0d and %0d, not both free in the model", what, seen[0].desc,
                     seen[seen[1].status == ST_OK ? 1 : 2].desc));
    void'(model.post_with(requests[0], seen[0].desc));
    void'(turn_blocks.pop_front());
    if (seen[1].status == ST_OK) begin
      void'(model.post_with(requests[1], seen[1].desc));
      turn_blocks.delete(0);
      turn_kept++;
    end
    else begin
      void'(model.post_with(requests[2], seen[2].desc));
      turn_blocks.delete(1);
      if (cmd_done_cycle[keys[1]] > cmd_done_cycle[keys[0]]) begin
        turn_misses++;
        fail($sformatf("%s: refused ERROR after the second net_cmd POST took 0x%0h, so it waited for two net_cmd POSTs (accepted in cycle %0d with the first, answered in cycle %0d, second net_cmd POST accepted in cycle %0d and answered in cycle %0d)",
                         what, start + 1, cmd_done_accepted[keys[1]], cmd_done_cycle[keys[1]],
                         cmd_done_accepted[keys[2]], cmd_done_cycle[keys[2]]));
      end
    end

    // the list is acknowledged in full before the next round
    acks_drained();
    tick(24);
    void'(ack_model(TURN_CONN, model.conn_nxt[TURN_CONN]));
    acks_drained();
    tick(8);
  endtask

  task post_turn_rounds();
    reset_block();
    conn_open(TURN_CONN, 32'h7800_0000);
    turn_blocks.delete();

    // the second net POST queued behind the first, then presented later
    turn_misses = 0;
    turn_rounds = 0;
    turn_kept = 0;
    for (int lead = 0; lead < 4; lead++)
      for (int delay = 0; delay < 3; delay++)
        turn_round(lead, delay, 0, 0);
    for (int gap = 6; gap < 12; gap++)
      turn_round(0, 0, gap, 0);
    settle("dma POSTs with the turn");
    conn_check(TURN_CONN, "after dma POSTs with the turn");
    note($sformatf("dma POSTs of %0d with the turn: %0d rounds, %0d ahead of the second net POST, %0d behind it",
                   TURN_CONN, turn_rounds, turn_kept, turn_misses));

    // the waiter takes the connection only after the second net POST asks
    for (int e = 0; e < ENGINES; e++) begin
      conn_open(130 + e, 32'h8200_0000 + 32'h0100_0000 * e);
      segments(e % 2, 130 + e, TURN_BUSY_STEP * TURN_BUSY_ROUNDS, 1, 0);
    end
    turn_misses = 0;
    turn_rounds = 0;
    turn_kept = 0;
    for (int gap = 0; gap < TURN_BUSY_ROUNDS; gap++)
      turn_round(0, 0, gap, 1);
    settle("dma POSTs with the turn behind busy engines");
    conn_check(TURN_CONN, "after dma POSTs with the turn behind busy engines");
    note($sformatf("dma POSTs of %0d with the turn, engines busy: %0d rounds, %0d ahead of the second net POST, %0d behind it",
                   TURN_CONN, turn_rounds, turn_kept, turn_misses));
  endtask

  // A walk of 24 segments on connection 140 holds it when a POST asks for
  // it. A READ of 140 waits behind the acknowledgment of those segments,
  // which is queued while every engine walks a list of its own, and an
  // acknowledgment of the next two segments comes after the READ's first
  // request cycle, so both find 140 locked in the cycle after the walk
  // starts. A READ of 141 that waited for its own walk just before holds
  // the previous reservation, so the acknowledgment takes this one. The
  // READ must leave 140 to it, and the POST then waits for the walk and the
  // reserved acknowledgment only.
  localparam int PASS_CONN = 140;
  localparam int PASS_PRIOR_CONN = 141;
  localparam int PASS_BLOCKER_CONN = 142;
  localparam int PASS_WALKED = 24;
  localparam int PASS_RESERVED = 2;
  localparam int PASS_BLOCKER_SIZE = 6;
  int pass_idle = 0;
  int pass_rounds = 0;
  int pass_checked = 0;
  int pass_hits = 0;
  int pass_misses = 0;
  int pass_read_last = 0;
  int pass_read_ticket = 0;
  int pass_ack_ticket = 0;
  int pass_post_ticket = 0;
  logic [31:0] pass_read_seen [3];

  function logic [31:0] pass_list_word(int head, int tail, int count);
    logic [31:0] word;
    word = '0;
    word[7:0] = head;
    word[15:8] = tail;
    word[24:16] = count;
    word[25] = 1'b1;
    return word;
  endfunction

  task pass_round(int read_lead, int ack_lag, int post_lag, int ch);
    int listed [$];
    int prior_ticket;
    int walk_ticket;
    int block;
    int key;
    bit done;
    cmd_req_t request;
    cmd_rsp_t seen;
    logic [31:0] walked_end;
    logic [31:0] reserved_end;
    logic [31:0] start;
    logic [31:0] unused;
    bit read_after_ack;
    bit read_after_post;
    bit post_after_ack;
    bit asked_before_read;
    string what;
    what = $sformatf("POST of %0d on %s behind a walk, READ %0d cycles after the walk's acknowledgment, acknowledgment %0d cycles after the READ, POST %0d cycles after it",
                     PASS_CONN, channel_name(ch), read_lead, ack_lag, post_lag);

    segments(ch, PASS_CONN, PASS_WALKED + PASS_RESERVED + 1, 4, 0);
    segments(1 - ch, PASS_PRIOR_CONN, PASS_BLOCKER_SIZE, 4, 0);
    for (int e = 0; e < ENGINES; e++)
      segments(e % 2, PASS_BLOCKER_CONN + e, PASS_BLOCKER_SIZE, 4, 0);
    alloc(ch, 0, block);
    listed = model.conn_list[PASS_CONN];
    walked_end = model.descs[listed[PASS_WALKED - 1]].end_seq;
    reserved_end = model.descs[listed[PASS_WALKED + PASS_RESERVED - 1]].end_seq;
    start = model.conn_nxt[PASS_CONN];
    request = post_request(PASS_CONN, start, 4, block, 0);

    // the previous reservation goes to a register operation
    prior_ticket = ack_model(PASS_PRIOR_CONN, model.conn_nxt[PASS_PRIOR_CONN]);
    ack_wait(prior_ticket);
    conn_ctrl(CONN_READ, PASS_PRIOR_CONN, prior_ticket);

    model.begin_group();
    for (int e = 0; e < ENGINES; e++)
      void'(ack_model(PASS_BLOCKER_CONN + e, model.conn_nxt[PASS_BLOCKER_CONN + e]));
    walk_ticket = ack_model(PASS_CONN, walked_end);
    model.end_group();
    pass_read_ticket = 0;
    pass_ack_ticket = 0;
    pass_post_ticket = 0;
    fork
      begin
        ack_wait(walk_ticket);
        tick(read_lead);
        pass_read_ticket = reg_push(1'b1, REG_CONN_CTRL, {22'd0, CONN_READ, 8'(PASS_CONN)});
        reg_wait(pass_read_ticket, unused);
        reg_read(REG_CONN_UNA, pass_read_seen[0]);
        reg_read(REG_CONN_NXT, pass_read_seen[1]);
        reg_read(REG_CONN_LIST, pass_read_seen[2]);
      end
      begin
        while (pass_read_ticket == 0 || !reg_start_cycle.exists(pass_read_ticket))
          tick();
        tick(ack_lag);
        pass_ack_ticket = ack_model(PASS_CONN, reserved_end);
        ack_wait(pass_ack_ticket);
        tick(post_lag);
        pass_post_ticket = cmd_push(ch, request);
        cmd_wait(ch, pass_post_ticket, seen, done);
      end
    join
    pass_rounds++;
    if (!done)
      return;
    key = cmd_key(ch, pass_post_ticket);

    if (ack_side(walk_ticket, pass_read_ticket) != -1 || ack_side(pass_ack_ticket, pass_read_ticket) == -1) begin
      fail($sformatf("%s: acknowledgments accepted in cycles %0d and %0d against the READ's first request cycle %0d",
                     what, ack_accept_cycle[walk_ticket], ack_accept_cycle[pass_ack_ticket],
                     reg_start_cycle[pass_read_ticket]));
      return;
    end
    if (seen.status != ST_OK || !model.desc_free(seen.desc)) begin
      fail($sformatf("%s: %s, expected OK with a free descriptor", what, rsp_text(seen)));
      return;
    end

    // The READ's words place it against the acknowledgment and the POST, and
    // the POST took the last descriptor of the acknowledgment's walk only if
    // that walk came first. A POST asks for the lock within the 24 cycles in
    // which it is answered on a free connection, and the READ ends no later
    // after taking 140 than the READ of the idle connection, so a POST
    // accepted that long before the READ's reg_ack asked before the READ
    // took 140.
    read_after_ack = pass_read_seen[0] == reserved_end;
    read_after_post = pass_read_seen[1] == start + 4;
    post_after_ack = seen.desc == listed[PASS_WALKED + PASS_RESERVED - 1];
    asked_before_read = cmd_done_accepted[key] + 24 + pass_idle <= reg_done_cycle[pass_read_ticket];
    if (pass_read_seen[0] != (read_after_ack ? reserved_end : walked_end) ||
        pass_read_seen[1] != (read_after_post ? start + 4 : start) ||
        pass_read_seen[2] != pass_list_word(listed[read_after_ack ? PASS_WALKED + PASS_RESERVED : PASS_WALKED],
                                            read_after_post ? int'(seen.desc) : listed[$],
                                            (read_after_ack ? 1 : 1 + PASS_RESERVED) + (read_after_post ? 1 : 0)))
      fail($sformatf("%s: READ gave una 0x%0h nxt 0x%0h list 0x%0h, not the words before or after the acknowledgment and the POST",
                     what, pass_read_seen[0], pass_read_seen[1], pass_read_seen[2]));
    else if (asked_before_read && !read_after_ack && !read_after_post && post_after_ack) begin
      pass_misses++;
      fail($sformatf("%s: waited for two waiters, the READ (acknowledged in cycle %0d) and the acknowledgment (whose walk freed descriptor %0d, which the POST took); POST accepted in cycle %0d and answered in cycle %0d",
                     what, reg_done_cycle[pass_read_ticket], seen.desc, cmd_done_accepted[key], cmd_done_cycle[key]));
    end
    pass_checked += asked_before_read;
    pass_hits += asked_before_read && post_after_ack;
    pass_read_last += read_after_ack && read_after_post;

    void'(model.post_with(request, seen.desc));
    void'(ack_model(PASS_CONN, model.conn_nxt[PASS_CONN]));
    settle(what);
  endtask

  task read_past_reservation_rounds();
    int ticket;
    reset_block();
    conn_open(PASS_CONN, 32'h8C00_0000);
    conn_open(PASS_PRIOR_CONN, 32'h8D00_0000);
    for (int e = 0; e < ENGINES; e++)
      conn_open(PASS_BLOCKER_CONN + e, 32'h8E00_0000 + 32'h0100_0000 * e);
    conn_ctrl(CONN_READ, PASS_CONN, ticket);
    pass_idle = reg_took(ticket);
    pass_rounds = 0;
    pass_checked = 0;
    pass_hits = 0;
    pass_misses = 0;
    pass_read_last = 0;
    for (int read_lead = 0; read_lead < 2; read_lead++)
      for (int ack_lag = 1; ack_lag < 3; ack_lag++)
        for (int post_lag = 14; post_lag < 40; post_lag += 8)
          pass_round(read_lead, ack_lag, post_lag, (read_lead + ack_lag + post_lag / 8) % 2);
    conn_check(PASS_CONN, "after POSTs behind a READ and a reserved acknowledgment");
    note($sformatf("POSTs of %0d behind a walk, a READ and a reserved acknowledgment: %0d rounds, %0d asked before the READ could take %0d (idle READ %0d cycles), in %0d of them the acknowledgment went ahead of the POST, %0d with the READ after both, %0d passed by two waiters",
                   PASS_CONN, pass_rounds, pass_checked, PASS_CONN, pass_idle, pass_hits, pass_read_last, pass_misses));
    if (pass_hits == 0)
      fail($sformatf("POSTs of %0d behind a walk, a READ and a reserved acknowledgment: the acknowledgment went ahead of a POST that asked during the walk in none of %0d rounds",
                     PASS_CONN, pass_rounds));
  endtask

  // register operations and acknowledgments queued for one connection, and
  // waiters against POSTs that follow each other on both channels
  task test_order();
    if (cycle_limit < cycle + 120000)
      cycle_limit = cycle + 120000;
    close_behind_queued_ack();
    open_behind_closed_acks();
    ack_against_nospace_retries();
    posts_behind_duplicates();
    read_against_post_streams();
    acks_behind_other_waiters();
    fifth_entry_rounds();
    post_turn_rounds();
    read_past_reservation_rounds();
    settle("end of the ordering cases");
  endtask
