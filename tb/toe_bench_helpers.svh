  // command requests
  function cmd_req_t request(logic [2:0] op);
    cmd_req_t r;
    r = '0;
    r.op = op;
    return r;
  endfunction

  function cmd_req_t alloc_request(int order);
    cmd_req_t r;
    r = request(OP_ALLOC);
    r.order = order;
    return r;
  endfunction

  function cmd_req_t free_request(int block, int order);
    cmd_req_t r;
    r = request(OP_FREE);
    r.block = block;
    r.order = order;
    return r;
  endfunction

  function cmd_req_t post_request(int conn, logic [31:0] seq, int len, int block, int order,
                                             int offset = 0, bit fin = 0);
    cmd_req_t r;
    r = request(OP_POST);
    r.conn = conn;
    r.seq = seq;
    r.len = len;
    r.block = block;
    r.order = order;
    r.offset = offset;
    r.fin = fin;
    return r;
  endfunction

  function cmd_req_t hold_request(int desc, int conn, logic [31:0] seq);
    cmd_req_t r;
    r = request(OP_HOLD);
    r.desc = desc;
    r.conn = conn;
    r.seq = seq;
    return r;
  endfunction

  function cmd_req_t release_request(int desc);
    cmd_req_t r;
    r = request(OP_RELEASE);
    r.desc = desc;
    return r;
  endfunction

  function int cmd_push(int ch, cmd_req_t req);
    int ticket;
    ticket = cmd_next_ticket[ch];
    cmd_next_ticket[ch]++;
    cmd_queue[ch].push_back(req);
    cmd_queue_ticket[ch].push_back(ticket);
    return ticket;
  endfunction

  function int cmd_push_expect(int ch, cmd_req_t req, cmd_rsp_t expected, int mode = EXPECT_EXACT);
    int ticket;
    ticket = cmd_push(ch, req);
    cmd_expect_mode[cmd_key(ch, ticket)] = mode;
    cmd_expect_rsp[cmd_key(ch, ticket)] = expected;
    return ticket;
  endfunction

  task cmd_wait(int ch, int ticket, output cmd_rsp_t rsp, output bit done);
    int key;
    int waited;
    key = cmd_key(ch, ticket);
    waited = 0;
    while (!cmd_done_rsp.exists(key) && waited < WAIT_LIMIT) begin
      tick();
      waited++;
    end
    done = cmd_done_rsp.exists(key);
    rsp = '0;
    if (!done) begin
      fail($sformatf("%s: no response to request %0d within %0d cycles", channel_name(ch), ticket, WAIT_LIMIT));
      return;
    end
    rsp = cmd_done_rsp[key];
  endtask

  task cmd_wait_all(int ch);
    int waited;
    waited = 0;
    while ((cmd_queue[ch].size() > 0 || cmd_pending[ch].size() > 0) && waited < WAIT_LIMIT * 4) begin
      tick();
      waited++;
    end
    if (cmd_queue[ch].size() > 0 || cmd_pending[ch].size() > 0)
      fail($sformatf("%s: %0d requests unsent and %0d unanswered", channel_name(ch), cmd_queue[ch].size(),
                     cmd_pending[ch].size()));
  endtask

  task cmd_do(int ch, cmd_req_t req, output cmd_rsp_t rsp);
    int ticket;
    bit done;
    ticket = cmd_push(ch, req);
    cmd_wait(ch, ticket, rsp, done);
  endtask

  // one request checked against the model, which runs it when it is sent;
  // a loose POST may take any descriptor that racing frees put on the stack
  task cmd_model(int ch, cmd_req_t req, output cmd_rsp_t rsp, input bit loose = 0);
    cmd_rsp_t expected;
    int ticket;
    int key;
    bit done;
    if (req.op == OP_POST) begin
      model_last_status = model.post_status(req);
      ticket = cmd_push_expect(ch, req, '0, loose ? EXPECT_POST_RACE : EXPECT_POST);
    end
    else begin
      expected = model.execute(req);
      model_last_status = expected.status;
      ticket = cmd_push_expect(ch, req, expected);
    end
    cmd_wait(ch, ticket, rsp, done);
    key = cmd_key(ch, ticket);
    if (done && bound_check && (req.op == OP_POST || req.op == OP_HOLD || req.op == OP_RELEASE)) begin
      int took;
      took = int'(cmd_done_cycle[key] - cmd_done_accepted[key]);
      if (took > bound_worst)
        bound_worst = took;
      if (took > 24)
        fail($sformatf("%s %s answered %0d cycles after acceptance, limit 24", channel_name(ch), req_text(req), took));
    end
  endtask

  task cmd_expect(int ch, cmd_req_t req, logic [1:0] status);
    cmd_rsp_t rsp;
    cmd_model(ch, req, rsp);
    if (rsp.status != status)
      fail($sformatf("%s %s: the bench expected %s, the model %s, seen %s", channel_name(ch), req_text(req),
                     status_name(status), status_name(model_last_status), status_name(rsp.status)));
  endtask

  task alloc(int ch, int order, output int block);
    cmd_rsp_t rsp;
    cmd_model(ch, alloc_request(order), rsp);
    block = (rsp.status == ST_OK) ? int'(rsp.block) : -1;
  endtask

  task free(int ch, int block, int order);
    cmd_rsp_t rsp;
    cmd_model(ch, free_request(block, order), rsp);
  endtask

  task post(int ch, int conn, int len, int block, int order, output int desc, input int offset = 0,
                      input bit fin = 0);
    cmd_rsp_t rsp;
    cmd_model(ch, post_request(conn, model.conn_nxt[conn], len, block, order, offset, fin), rsp);
    desc = (rsp.status == ST_OK) ? int'(rsp.desc) : -1;
  endtask

  // allocate and post one segment in a block of the given order
  task segment(int ch, int conn, int len, int order, output int desc);
    int block;
    alloc(ch, order, block);
    desc = -1;
    if (block >= 0)
      post(ch, conn, len, block, order, desc);
  endtask

  // many segments, pipelined on one channel with nothing else running
  task segments(int ch, int conn, int count, int len, int order);
    int blocks [$];
    cmd_rsp_t expected;
    logic [31:0] seq;
    for (int i = 0; i < count; i++) begin
      expected = model.execute(alloc_request(order));
      void'(cmd_push_expect(ch, alloc_request(order), expected));
      blocks.push_back(expected.block);
    end
    seq = model.conn_nxt[conn];
    for (int i = 0; i < count; i++) begin
      void'(cmd_push_expect(ch, post_request(conn, seq, len, blocks[i], order), '0, EXPECT_POST));
      seq = seq + len;
    end
    cmd_wait_all(ch);
  endtask

  // register port
  function int reg_push(bit we, logic [7:0] addr, logic [31:0] wdata);
    int ticket;
    ticket = reg_next_ticket;
    reg_next_ticket++;
    reg_queue_we.push_back(we);
    reg_queue_addr.push_back(addr);
    reg_queue_wdata.push_back(wdata);
    reg_queue_ticket.push_back(ticket);
    return ticket;
  endfunction

  task reg_wait(int ticket, output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (!reg_done_data.exists(ticket) && waited < WAIT_LIMIT) begin
      tick();
      waited++;
    end
    rdata = '0;
    if (!reg_done_data.exists(ticket))
      fail($sformatf("register request %0d not acknowledged within %0d cycles", ticket, WAIT_LIMIT));
    else
      rdata = reg_done_data[ticket];
  endtask

  task reg_access(bit we, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    reg_wait(reg_push(we, addr, wdata), rdata);
  endtask

  task reg_read(logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
    if (unused != 0)
      fail($sformatf("reg_rdata 0x%0h in the acknowledge cycle of a write to 0x%02h", unused, addr));
  endtask

  task reg_check(logic [7:0] addr, string what = "");
    logic [31:0] seen;
    logic [31:0] expected;
    reg_read(addr, seen);
    expected = model.reg_read(addr);
    if (seen != expected)
      fail($sformatf("register 0x%02h %s: expected 0x%0h, seen 0x%0h", addr, what, expected, seen));
  endtask

  task reg_model_write(logic [7:0] addr, logic [31:0] data);
    reg_write(addr, data);
    model.reg_write(addr, data);
  endtask

  task conn_open(int conn, logic [31:0] isn);
    reg_model_write(REG_CONN_ISN, isn);
    reg_model_write(REG_CONN_CTRL, {22'd0, CONN_OPEN, 8'(conn)});
  endtask

  task conn_close(int conn);
    reg_model_write(REG_CONN_CTRL, {22'd0, CONN_CLOSE, 8'(conn)});
  endtask

  task conn_check(int conn, string what = "");
    reg_model_write(REG_CONN_CTRL, {22'd0, CONN_READ, 8'(conn)});
    reg_check(REG_CONN_UNA, $sformatf("una of connection %0d %s", conn, what));
    reg_check(REG_CONN_NXT, $sformatf("nxt of connection %0d %s", conn, what));
    reg_check(REG_CONN_LIST, $sformatf("list of connection %0d %s", conn, what));
  endtask

  // side of a CONN_CTRL write on which an acknowledgment of its connection
  // acts: -1 before (accepted by the first request cycle), 1 after (accepted
  // after reg_ack), 0 either
  function int ack_side(int ack_ticket, int reg_ticket);
    if (!ack_accept_cycle.exists(ack_ticket) || !reg_start_cycle.exists(reg_ticket))
      return 0;
    if (ack_accept_cycle[ack_ticket] <= reg_start_cycle[reg_ticket])
      return -1;
    if (reg_done_cycle.exists(reg_ticket) && ack_accept_cycle[ack_ticket] > reg_done_cycle[reg_ticket])
      return 1;
    return 0;
  endfunction

  // cycles from the first cycle of a register request to its reg_ack
  function int reg_took(int ticket);
    if (!reg_start_cycle.exists(ticket) || !reg_done_cycle.exists(ticket))
      return 1000000;
    return int'(reg_done_cycle[ticket] - reg_start_cycle[ticket]);
  endfunction

  task conn_ctrl(logic [1:0] op, int conn, output int ticket);
    logic [31:0] unused;
    ticket = reg_push(1'b1, REG_CONN_CTRL, {22'd0, op, 8'(conn)});
    model.reg_write(REG_CONN_CTRL, {22'd0, op, 8'(conn)});
    reg_wait(ticket, unused);
  endtask

  task poll_reg(logic [7:0] addr, logic [31:0] expected, string what, int limit = 3000);
    logic [31:0] seen;
    int unsigned start;
    start = cycle;
    reg_read(addr, seen);
    while (seen != expected && cycle - start < limit)
      reg_read(addr, seen);
    if (seen != expected)
      fail($sformatf("%s (register 0x%02h): expected %0d, seen %0d after %0d cycles", what, addr, expected, seen,
                     limit));
  endtask

  // acknowledgments
  function int ack_push(int conn, logic [31:0] seq);
    int ticket;
    ticket = ack_next_ticket;
    ack_next_ticket++;
    ack_queue_conn.push_back(conn);
    ack_queue_seq.push_back(seq);
    ack_queue_ticket.push_back(ticket);
    return ticket;
  endfunction

  function int ack_model(int conn, logic [31:0] seq);
    void'(model.ack(conn, seq));
    return ack_push(conn, seq);
  endfunction

  task acks_drained();
    int waited;
    waited = 0;
    while ((ack_queue_conn.size() > 0) && waited < WAIT_LIMIT) begin
      tick();
      waited++;
    end
    if (ack_queue_conn.size() > 0)
      fail($sformatf("%0d acknowledgments not accepted within %0d cycles", ack_queue_conn.size(), WAIT_LIMIT));
  endtask

  task ack_wait(int ticket);
    int waited;
    waited = 0;
    while (!ack_accept_cycle.exists(ticket) && waited < WAIT_LIMIT) begin
      tick();
      waited++;
    end
    if (!ack_accept_cycle.exists(ticket))
      fail($sformatf("acknowledgment %0d not accepted within %0d cycles", ticket, WAIT_LIMIT));
  endtask

  task read_counters(output logic [31:0] seen [4]);
    for (int i = 0; i < 4; i++)
      reg_read(REG_ACK_ACCEPTED + 8'(i), seen[i]);
  endtask

  function bit counters_match(logic [31:0] seen [4], toe_model m);
    return seen[0] == m.count_accepted && seen[1] == m.count_duplicate && seen[2] == m.count_dropped &&
           seen[3] == m.count_retired;
  endfunction

  // settle on whichever outcome the counters show. Every outcome must end
  // with the same totals, so that no state halfway through matches one.
  task settle_among(toe_model options [$], string where);
    logic [31:0] seen [4];
    int unsigned start;
    int pick;
    acks_drained();
    start = cycle;
    pick = -1;
    while (pick < 0 && cycle - start < 3000) begin
      read_counters(seen);
      foreach (options[i])
        if (pick < 0 && counters_match(seen, options[i]))
          pick = i;
    end
    if (pick < 0) begin
      fail($sformatf("%s: counters %0d %0d %0d %0d match none of %0d outcomes, first %0d %0d %0d %0d", where, seen[0],
                     seen[1], seen[2], seen[3], options.size(), options[0].count_accepted,
                     options[0].count_duplicate, options[0].count_dropped, options[0].count_retired));
      return;
    end
    model = options[pick];
    settle(where);
  endtask

  // wait for the block to become quiet and compare every count with the model
  task settle(string where);
    acks_drained();
    cmd_wait_all(0);
    cmd_wait_all(1);
    poll_reg(REG_ACK_ACCEPTED, model.count_accepted, {"ACK_ACCEPTED ", where});
    poll_reg(REG_ACK_DUPLICATE, model.count_duplicate, {"ACK_DUPLICATE ", where});
    poll_reg(REG_ACK_DROPPED, model.count_dropped, {"ACK_DROPPED ", where});
    poll_reg(REG_RETIRED, model.count_retired, {"RETIRED ", where});
    poll_reg(REG_FREE_DESC, model.free_desc(), {"FREE_DESC ", where});
    poll_reg(REG_FREE_UNITS, model.free_units(), {"FREE_UNITS ", where});
    reg_check(REG_ERROR, where);
  endtask

  // reset
  task reset_pulse(int low_edges);
    rst_n = 1'b0;
    tick(low_edges);
    rst_n = 1'b1;
  endtask

  task wait_init();
    int waited;
    waited = 0;
    while (init_seen != 3'b111 && waited < 2000) begin
      tick();
      waited++;
    end
    if (init_seen != 3'b111)
      fail($sformatf("initialisation did not end (ready seen %b)", init_seen));
  endtask

  // registers as reset leaves them
  task registers_check(string what);
    for (logic [7:0] a = REG_STATUS; a <= REG_FREE_UNITS; a++)
      reg_check(a, what);
  endtask

  task reset_block(int low_edges = 4);
    reset_pulse(low_edges);
    model.reset();
    wait_init();
    registers_check("after reset");
  endtask

  task power_up();
    tick(6);
    if (test_name == "reset")
      return;
    rst_n = 1'b1;
    wait_init();
    registers_check("after power-up");
  endtask

  task data_idle();
    int waited;
    wr_mode[0] = MODE_IDLE;
    wr_mode[1] = MODE_IDLE;
    rd_mode[0] = MODE_IDLE;
    rd_mode[1] = MODE_IDLE;
    waited = 0;
    while ((wr_presenting != 0 || rd_presenting != 0 || rd_pending[0].size() > 0 || rd_pending[1].size() > 0)
           && waited < WAIT_LIMIT) begin
      tick();
      waited++;
    end
    if (wr_presenting != 0 || rd_presenting != 0 || rd_pending[0].size() > 0 || rd_pending[1].size() > 0)
      fail("data ports did not drain");
  endtask
