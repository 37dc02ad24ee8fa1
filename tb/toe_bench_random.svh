  // random traffic: each channel owns its connections and the blocks it
  // allocated, so outcomes are exact except where the two channels race
  // on the allocator or the free stack
  int random_conns [2][$];
  int random_blocks [2][$];
  int random_holds [2][$];
  logic [1:0] busy_alloc = '0;
  logic [1:0] busy_stack = '0;
  int done_alloc [2] = '{0, 0};
  int done_stack [2] = '{0, 0};
  int inflight_alloc_units [2] = '{0, 0};
  int inflight_free_units [2] = '{0, 0};
  int inflight_release [2] = '{0, 0};
  bit random_retire = 0;
  int random_closing = -1;
  int hold_target [2] = '{-1, -1};
  int episode_units = 0;
  int episode_descs = 0;
  logic [31:0] seen_counts [4] = '{0, 0, 0, 0};

  function int random_listed(int stream);
    int tries;
    int c;
    for (tries = 0; tries < 8; tries++) begin
      c = random_conns[rand_range(stream, 0, 1)][rand_range(stream, 0, 5)];
      if (c != random_closing && model.conn_list[c].size() > 0)
        return model.conn_list[c][rand_range(stream, 0, model.conn_list[c].size() - 1)];
    end
    return -1;
  endfunction

  task random_command(int ch);
    cmd_req_t r;
    cmd_rsp_t seen;
    cmd_rsp_t expected;
    bit done;
    bit other_busy;
    int other_done;
    bit overlap;
    int kind;
    int ticket;
    int pick;
    int desc;
    int conn;
    kind = rand_range(1 + ch, 0, 99);
    pick = -1;
    r = request(OP_ALLOC);

    // choose a request
    if (random_retire && kind < 40)
      kind = 60 + kind % 30;
    if (kind < 25) begin
      r = alloc_request(rand_range(1 + ch, 0, 4));
      if (model.free_units() < 300)
        r.op = 3'd6;
    end
    else if (kind < 40 && random_blocks[ch].size() > 0) begin
      pick = rand_range(1 + ch, 0, random_blocks[ch].size() - 1);
      r = free_request(random_blocks[ch][pick] / 8, random_blocks[ch][pick] % 8);
    end
    else if (kind < 60 && random_blocks[ch].size() > 0 && !random_retire) begin
      int size;
      pick = rand_range(1 + ch, 0, random_blocks[ch].size() - 1);
      conn = random_conns[ch][rand_range(1 + ch, 0, 5)];
      size = 32 << (random_blocks[ch][pick] % 8);
      r = post_request(conn, model.conn_nxt[conn], rand_range(1 + ch, 1, size), random_blocks[ch][pick] / 8,
                       random_blocks[ch][pick] % 8);
      r.offset = rand_range(1 + ch, 0, size - r.len);
      r.fin = chance(1 + ch, 10);
      if (chance(1 + ch, 10))
        r.seq = r.seq + 1;
      if (chance(1 + ch, 5))
        r.len = size - r.offset + 1;
      if (model.free_desc() < 40)
        r.seq = r.seq - 1;
    end
    else if (kind < 80) begin
      desc = random_listed(1 + ch);
      if (desc < 0 || model.descs[desc].holds >= 8)
        r = free_request(3, 1);
      else begin
        r = hold_request(desc, model.descs[desc].conn, model.descs[desc].seq);
        if (chance(1 + ch, 10))
          r.conn = r.conn + 1;
        if (chance(1 + ch, 10))
          r.seq = r.seq + 1;
        hold_target[ch] = desc;
      end
    end
    else if (kind < 90 && random_holds[ch].size() > 0) begin
      pick = rand_range(1 + ch, 0, random_holds[ch].size() - 1);
      r = release_request(random_holds[ch][pick]);
    end
    else begin
      r = free_request(rand_range(1 + ch, 0, 1023) | 1, rand_range(1 + ch, 1, 6));
      if (chance(1 + ch, 40))
        r.op = rand_range(1 + ch, 5, 7);
      if (chance(1 + ch, 30))
        r = alloc_request(7);
    end

    // send it, noting what the other channel does meanwhile
    other_busy = (r.op == OP_ALLOC || r.op == OP_FREE) ? busy_alloc[1 - ch] : busy_stack[1 - ch];
    other_done = (r.op == OP_ALLOC || r.op == OP_FREE) ? done_alloc[1 - ch] : done_stack[1 - ch];
    if (r.op == OP_ALLOC) begin
      busy_alloc[ch] = 1'b1;
      inflight_alloc_units[ch] = 1 << r.order;
    end
    if (r.op == OP_FREE && pick >= 0) begin
      busy_alloc[ch] = 1'b1;
      inflight_free_units[ch] = 1 << r.order;
    end
    if (r.op == OP_POST)
      busy_stack[ch] = 1'b1;
    if (r.op == OP_RELEASE)
      inflight_release[ch] = 1;
    ticket = cmd_push(ch, r);
    cmd_wait(ch, ticket, seen, done);
    hold_target[ch] = -1;
    if (r.op == OP_ALLOC || r.op == OP_FREE)
      overlap = other_busy || busy_alloc[1 - ch] || done_alloc[1 - ch] != other_done;
    else
      overlap = other_busy || busy_stack[1 - ch] || done_stack[1 - ch] != other_done;
    if (!done)
      return;

    // check it against the model as the channel's turn comes
    case (r.op)
      OP_ALLOC: begin
        if (!overlap || r.order > MAX_ORDER) begin
          expected = model.execute(r);
          if (seen != expected)
            fail($sformatf("%s %s: expected %s, seen %s", channel_name(ch), req_text(r), rsp_text(expected),
                           rsp_text(seen)));
        end
        else if (seen.status != ST_OK || !model.range_free(seen.block, r.order))
          fail($sformatf("%s %s racing the other channel: %s is not a free block", channel_name(ch), req_text(r),
                         rsp_text(seen)));
        else
          model.take_block(seen.block, r.order);
        if (seen.status == ST_OK)
          random_blocks[ch].push_back(int'(seen.block) * 8 + r.order);
      end
      OP_POST: begin
        logic [1:0] status;
        status = model.post_status(r);
        if (seen.status != status)
          fail($sformatf("%s %s: expected status %s, seen %s", channel_name(ch), req_text(r), status_name(status),
                         rsp_text(seen)));
        else if (status == ST_OK) begin
          if (!model.desc_allowed(seen.desc, overlap))
            fail($sformatf("%s %s: descriptor %0d is not one the free stack may hand out (top %0d)",
                           channel_name(ch), req_text(r), seen.desc, model.top_desc()));
          void'(model.post_with(r, seen.desc));
          random_blocks[ch].delete(pick);
        end
      end
      default: begin
        expected = model.execute(r);
        if (seen != expected)
          fail($sformatf("%s %s: expected %s, seen %s", channel_name(ch), req_text(r), rsp_text(expected),
                         rsp_text(seen)));
        if (r.op == OP_FREE && pick >= 0 && seen.status == ST_OK)
          random_blocks[ch].delete(pick);
        if (r.op == OP_HOLD && seen.status == ST_OK)
          random_holds[ch].push_back(r.desc);
        if (r.op == OP_RELEASE && seen.status == ST_OK && pick >= 0)
          random_holds[ch].delete(pick);
      end
    endcase
    if (busy_alloc[ch])
      done_alloc[ch]++;
    if (busy_stack[ch])
      done_stack[ch]++;
    busy_alloc[ch] = 1'b0;
    busy_stack[ch] = 1'b0;
    inflight_alloc_units[ch] = 0;
    inflight_free_units[ch] = 0;
    inflight_release[ch] = 0;
  endtask

  task random_channel(int ch, int count);
    for (int i = 0; i < count; i++) begin
      tick(rand_range(1 + ch, 0, 3));
      random_command(ch);
    end
    while (random_holds[ch].size() > 0) begin
      cmd_rsp_t seen;
      cmd_model(ch, release_request(random_holds[ch].pop_back()), seen);
    end
  endtask

  task random_acks(int count);
    for (int i = 0; i < count; i++) begin
      int c;
      logic [31:0] a;
      int n;
      tick(rand_range(10, 1, 10));
      c = random_conns[rand_range(10, 0, 1)][rand_range(10, 0, 5)];
      if (c == random_closing)
        c = 230;
      n = model.conn_list[c].size();
      a = model.conn_una[c] - rand_range(10, 1, 5000);
      case (rand_range(10, 0, 5))
        0: a = model.conn_una[c];
        1: a = model.conn_nxt[c] + 100000 + rand_range(10, 1, 100);
        2: c = 231;
        default:
          if (n > 0) begin
            logic [31:0] head_end;
            head_end = model.descs[model.conn_list[c][0]].end_seq;
            if (random_retire) begin
              a = model.descs[model.conn_list[c][rand_range(10, 0, n > 6 ? 5 : n - 1)]].end_seq;
              if (chance(10, 25))
                a = a - 1;
              if (chance(10, 10))
                a = model.conn_nxt[c];
            end
            else if (head_end - model.conn_una[c] >= 2)
              a = model.conn_una[c] + rand_range(10, 1, int'(head_end - model.conn_una[c]) - 1);
          end
      endcase
      if (!random_retire && model.covered_count(c, a) > 0)
        a = model.conn_una[c];
      for (int i = 0; i < model.covered_count(c, a); i++)
        if (model.conn_list[c][i] == hold_target[0] || model.conn_list[c][i] == hold_target[1])
          a = model.conn_una[c];
      void'(ack_model(c, a));
    end
  endtask

  task random_registers(int count);
    logic [31:0] seen;
    logic [31:0] low;
    logic [31:0] high;
    for (int i = 0; i < count; i++) begin
      logic [7:0] addr;
      tick(rand_range(11, 0, 6));
      addr = rand_range(11, 0, 13);
      case (addr)
        REG_CONN_ISN: begin
          reg_model_write(REG_CONN_ISN, rand32(11));
          reg_check(REG_CONN_ISN, "random");
        end
        REG_ACK_ACCEPTED, REG_ACK_DUPLICATE, REG_ACK_DROPPED, REG_RETIRED: begin
          reg_read(addr, seen);
          high = model.reg_read(addr);
          if (seen < seen_counts[addr - REG_ACK_ACCEPTED] || seen > high)
            fail($sformatf("counter 0x%02h read %0d, expected %0d to %0d", addr, seen,
                           seen_counts[addr - REG_ACK_ACCEPTED], high));
          seen_counts[addr - REG_ACK_ACCEPTED] = seen;
        end
        REG_FREE_DESC: begin
          reg_read(addr, seen);
          low = random_retire ? episode_descs : model.free_desc() - (busy_stack[0] + busy_stack[1]);
          high = model.free_desc() + inflight_release[0] + inflight_release[1];
          if (seen < low || seen > high)
            fail($sformatf("FREE_DESC read %0d, expected %0d to %0d", seen, low, high));
        end
        REG_FREE_UNITS: begin
          reg_read(addr, seen);
          low = random_retire ? episode_units : model.free_units() - inflight_alloc_units[0] - inflight_alloc_units[1];
          high = model.free_units() + inflight_free_units[0] + inflight_free_units[1]
                 + 64 * (inflight_release[0] + inflight_release[1]);
          if (seen < low || seen > high)
            fail($sformatf("FREE_UNITS read %0d, expected %0d to %0d", seen, low, high));
        end
        REG_CONN_CTRL, REG_CONN_UNA, REG_CONN_NXT, REG_CONN_LIST:
          reg_check(REG_STATUS, "random");
        default:
          reg_check(addr, "random");
      endcase
    end
  endtask

  task test_random();
    cycle_limit = 30000;
    for (int ch = 0; ch < 2; ch++)
      for (int i = 0; i < 6; i++) begin
        int c;
        c = 12 * i + 2 * rand_range(0, 0, 5) + ch;
        random_conns[ch].push_back(c);
        conn_open(c, chance(0, 30) ? 32'hFFFF_F000 + rand_range(0, 0, 4000) : rand32(0));
      end

    wr_percent = '{40, 45};
    rd_percent = '{50, 45};
    rd_ready_percent = '{85, 70};
    wr_mode = '{MODE_RANDOM, MODE_RANDOM};
    rd_mode = '{MODE_RANDOM, MODE_RANDOM};
    cmd_ready_percent = '{80, 70};

    for (int episode = 0; episode < 14; episode++) begin
      random_retire = (episode % 3 == 2) || chance(0, 25);
      random_closing = -1;
      seen_counts = '{model.count_accepted, model.count_duplicate, model.count_dropped, model.count_retired};
      episode_units = model.free_units();
      episode_descs = model.free_desc();
      if (random_retire) begin
        model.begin_group();
        if (chance(0, 40)) begin
          random_closing = random_conns[episode % 2][rand_range(0, 0, 5)];
          conn_close(random_closing);
        end
      end
      fork
        random_channel(0, 40);
        random_channel(1, 40);
        random_acks(random_retire ? 30 : 20);
        random_registers(25);
      join
      settle($sformatf("random episode %0d", episode));
      model.end_group();
      for (int ch = 0; ch < 2; ch++)
        foreach (random_conns[ch][i])
          conn_check(random_conns[ch][i], $sformatf("after random episode %0d", episode));
      if (random_closing >= 0)
        conn_open(random_closing, rand32(0));
    end

    data_idle();
    cmd_ready_percent = '{100, 100};
    rd_ready_percent = '{100, 100};
  endtask
