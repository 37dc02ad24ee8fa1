  // first accesses after a reset, presented while the block is still in reset
  int first_ticket [4] = '{0, 0, 0, 0};

  task first_access_prepare();
    model.reset();
    for (int p = 0; p < 2; p++) begin
      wr_mode[p] = MODE_QUEUE;
      wr_queue_addr[p].push_back(p == 0 ? 10'd1 : 10'd6);
      wr_queue_data[p].push_back(rand_beat(0));
      rd_mode[p] = MODE_QUEUE;
      rd_queue[p].push_back(p == 0 ? 10'd3 : 10'd4);
    end
    first_ticket[0] = cmd_push_expect(0, alloc_request(0), model.execute(alloc_request(0)));
    first_ticket[1] = cmd_push_expect(1, hold_request(5, 0, 0), model.execute(hold_request(5, 0, 0)));
    first_ticket[2] = ack_model(200, 1);
    first_ticket[3] = reg_push(1'b1, REG_CONN_ISN, 32'h1234_5678);
    model.reg_write(REG_CONN_ISN, 32'h1234_5678);
  endtask

  task first_access_check(string what);
    int waited;
    cmd_rsp_t rsp;
    bit done;
    logic [31:0] data;
    waited = 0;
    while (!(live && release_cycle > reset_entry_cycle) && waited < 100) begin
      tick();
      waited++;
    end
    tick(3);
    for (int p = 0; p < 2; p++) begin
      if (wr_last_accept[p] != release_cycle)
        fail($sformatf("%s: %s write accepted in cycle %0d, the first cycle after reset is %0d", what, write_name(p),
                       wr_last_accept[p], release_cycle));
      if (rd_last_accept[p] != release_cycle)
        fail($sformatf("%s: %s read accepted in cycle %0d, the first cycle after reset is %0d", what, read_name(p),
                       rd_last_accept[p], release_cycle));
    end
    wait_init();
    for (int ch = 0; ch < 2; ch++) begin
      cmd_wait(ch, first_ticket[ch], rsp, done);
      if (done && cmd_done_accepted[cmd_key(ch, first_ticket[ch])] != init_cycle[ch])
        fail($sformatf("%s: first %s request accepted in cycle %0d, ready rose in cycle %0d", what, channel_name(ch),
                       cmd_done_accepted[cmd_key(ch, first_ticket[ch])], init_cycle[ch]));
    end
    acks_drained();
    if (!ack_accept_cycle.exists(first_ticket[2]) || ack_accept_cycle[first_ticket[2]] != init_cycle[2])
      fail($sformatf("%s: first acknowledgment not accepted in the cycle ack_ready rose (%0d)", what, init_cycle[2]));
    reg_wait(first_ticket[3], data);
    if (reg_done_data.exists(first_ticket[3])) begin
      if (since_reset_end(reg_done_cycle[first_ticket[3]]) > INIT_LIMIT)
        fail($sformatf("%s: register request pending from reset acknowledged %0d cycles after reset ended", what,
                       since_reset_end(reg_done_cycle[first_ticket[3]])));
      for (int i = 0; i < 3; i++)
        if (init_cycle[i] + 2 < reg_done_cycle[first_ticket[3]] || init_cycle[i] > reg_done_cycle[first_ticket[3]] + 2)
          fail($sformatf("%s: %s ready rose in cycle %0d, the pending register request was answered in cycle %0d",
                         what, i == 2 ? "ack" : channel_name(i), init_cycle[i], reg_done_cycle[first_ticket[3]]));
      note($sformatf("%s: initialisation took net_cmd %0d, dma_cmd %0d, ack %0d, register %0d cycles", what,
                     since_reset_end(init_cycle[0]), since_reset_end(init_cycle[1]), since_reset_end(init_cycle[2]),
                     since_reset_end(reg_done_cycle[first_ticket[3]])));
    end
    reg_check(REG_STATUS, {what, ", init_done"});
    reg_check(REG_CONN_ISN, what);
    data_idle();
  endtask

  // an open just after initialisation must survive it
  task first_connection_check(string what);
    int desc;
    reg_model_write(REG_CONN_CTRL, {22'd0, CONN_OPEN, 8'd200});
    tick(INIT_LIMIT);
    post(0, 200, 32, 0, 0, desc);
    conn_check(200, what);
    void'(ack_model(200, model.conn_nxt[200]));
    settle(what);
  endtask

  task reset_with_traffic(int low_edges, string what);
    int conn;
    conn = 30;
    conn_open(conn, 32'h0000_5000);
    segments(0, conn, 48, 40, 0);
    wr_percent = '{80, 80};
    rd_percent = '{80, 80};
    rd_ready_percent = '{70, 70};
    wr_mode = '{MODE_RANDOM, MODE_RANDOM};
    rd_mode = '{MODE_RANDOM, MODE_RANDOM};
    for (int i = 0; i < 24; i++) begin
      void'(cmd_push(0, alloc_request(i % 4)));
      void'(cmd_push(1, hold_request(i, conn, model.descs[i].seq)));
    end
    void'(ack_push(conn, model.conn_nxt[conn]));
    for (int i = 0; i < 6; i++)
      void'(ack_push(i, 32'd7));
    for (int i = 0; i < 8; i++)
      void'(reg_push(1'b0, REG_FREE_DESC, 32'd0));
    tick(rand_range(0, 12, 30));

    // requests stay up until the block has acted on the reset
    rst_n = 1'b0;
    tick(low_edges);
    while (!quiet)
      tick();
    flush_agents();
    rd_ready_percent = '{100, 100};
    first_access_prepare();
    rst_n = 1'b1;
    first_access_check(what);
    first_connection_check(what);
    conn_check(conn, {what, ", connection closed by reset"});
  endtask

  // Seven acknowledgments of connection 33 wait behind a walk of 34, and a
  // READ of 33 waits for them, when the block is reset. An OPEN of 33
  // presented from reset is then answered once initialisation ends, within
  // the 24 cycles of an operation on an idle connection.
  task reset_with_marked_queue(int lead);
    int ticket;
    int took;
    logic [31:0] unused;
    reset_block();
    conn_open(33, 32'h3300_0000);
    conn_open(34, 32'h3400_0000);
    segments(0, 33, 8, 16, 0);
    segments(1, 34, 60, 8, 0);
    void'(ack_push(34, model.conn_nxt[34]));
    for (int i = 0; i < 7; i++)
      void'(ack_push(33, model.descs[model.conn_list[33][i]].end_seq));
    acks_drained();
    ticket = reg_push(1'b1, REG_CONN_CTRL, {22'd0, CONN_READ, 8'd33});
    while (!reg_start_cycle.exists(ticket))
      tick();
    tick(lead);
    if (ENGINES == 1 && reg_done_cycle.exists(ticket))
      fail($sformatf("READ of 33 answered with seven acknowledgments of 33 queued behind a walk, lead %0d", lead));

    rst_n = 1'b0;
    tick(3);
    while (!quiet)
      tick();
    flush_agents();
    model.reset();
    ticket = reg_push(1'b1, REG_CONN_CTRL, {22'd0, CONN_OPEN, 8'd33});
    model.reg_write(REG_CONN_CTRL, {22'd0, CONN_OPEN, 8'd33});
    rst_n = 1'b1;
    reg_wait(ticket, unused);
    took = reg_done_cycle.exists(ticket) ? since_reset_end(reg_done_cycle[ticket]) : -1;
    if (took < 0 || took > INIT_LIMIT + 24)
      fail($sformatf("OPEN of 33 presented from a reset with a READ of 33 waiting: acknowledged %0d cycles after reset ended, limit %0d",
                     took, INIT_LIMIT + 24));
    wait_init();
    conn_ctrl(CONN_READ, 33, ticket);
    if (reg_took(ticket) > 24)
      fail($sformatf("READ of 33 after the reset acknowledged %0d cycles after its request, limit 24", reg_took(ticket)));
    reg_check(REG_CONN_UNA, "of connection 33 opened after the reset");
    reg_check(REG_CONN_NXT, "of connection 33 opened after the reset");
    reg_check(REG_CONN_LIST, "of connection 33 opened after the reset");
    conn_check(34, "closed by the reset during its walk");
    settle("after a reset with a READ waiting for queued acknowledgments");
    registers_check("after a reset with a READ waiting for queued acknowledgments");
  endtask

  task write_beats(int first, int count);
    for (int i = 0; i < count; i++) begin
      wr_queue_addr[i % 2].push_back(first + i);
      wr_queue_data[i % 2].push_back(rand_beat(0));
    end
    wr_mode = '{MODE_QUEUE, MODE_QUEUE};
    while (wr_queue_addr[0].size() > 0 || wr_queue_addr[1].size() > 0)
      tick();
    data_idle();
  endtask

  task read_beats(int first, int count);
    for (int i = 0; i < count; i++)
      rd_queue[i % 2].push_back(first + i);
    rd_mode = '{MODE_QUEUE, MODE_QUEUE};
    while (rd_queue[0].size() > 0 || rd_queue[1].size() > 0)
      tick();
    data_idle();
  endtask

  task all_connections_check(string what);
    for (int c = 0; c < 256; c++)
      conn_check(c, what);
  endtask

  // write against the reset edge, group kept busy
  task reset_after_write_round(int group, int lag);
    int beat;
    int unsigned previous;
    beat = 512 + 16 * lag + group;
    stream_read(0, group, -1, 4);
    stream_read(1, 256 + group, -1, 4);
    stream_write(1, 768 + group, -1, 4);
    tick(20);
    previous = wr_last_accept[0];
    wr_queue_addr[0].push_back(beat);
    wr_queue_data[0].push_back(rand_beat(0));
    wr_mode[0] = MODE_QUEUE;
    while (wr_last_accept[0] == previous)
      tick();

    // the step after the acceptance falls in the cycle after it
    tick(lag - 2);
    rst_n = 1'b0;
    tick(3);
    while (!quiet)
      tick();
    flush_agents();
    model.reset();
    rst_n = 1'b1;
    wait_init();
    read_beats(beat, 1);
  endtask

  // writes streaming into every group at the reset edge. A write caught in
  // the pipeline is kept or dropped as a whole beat, so each beat reads back
  // as its last settled data or one of the writes that the reset cut off.
  task reset_in_write_stream_round(int lead);
    stream_write(0, 896, 48);
    stream_write(1, 962, 48);
    tick(20 + lead);
    rst_n = 1'b0;
    tick(3);
    while (!quiet)
      tick();
    flush_agents();
    model.reset();
    rst_n = 1'b1;
    wait_init();
    read_beats(896, 128);
  endtask

  task test_reset();
    cycle_limit = 60000;

    // power-up with an access waiting on every port
    first_access_prepare();
    tick(2);
    rst_n = 1'b1;
    first_access_check("power-up");
    first_connection_check("power-up");
    all_connections_check("after power-up");

    // reset alone, with counters, error bits and connections set
    write_beats(0, 64);
    for (int c = 0; c < 256; c += 51) begin
      int desc;
      conn_open(c, 32'h0100_0001 * (c + 1));
      segment(c % 2, c, 20, 0, desc);
    end
    conn_open(10, 32'hFFFF_FFF0);
    void'(ack_model(10, 32'hFFFF_FFF0));
    void'(ack_model(10, 32'h0000_0100));
    reg_model_write(REG_CONN_CTRL, {22'd0, 2'd0, 8'd10});
    conn_close(99);
    settle("before reset alone");
    tick(30);
    reset_block(4);
    settle("after reset alone");
    all_connections_check("after reset alone");
    read_beats(0, 64);

    // reset in mid-traffic, at the shortest and at a longer low time
    reset_with_traffic(3, "reset of three edges in traffic");
    read_beats(0, 64);
    reset_with_traffic(10, "reset of ten edges in traffic");
    read_beats(0, 64);

    // reset while a READ waits for seven queued acknowledgments
    for (int lead = 0; lead < 4; lead++)
      reset_with_marked_queue(4 * lead);

    // reset again while initialising
    reset_pulse(4);
    tick(100);
    rst_n = 1'b0;
    tick(3);
    while (!quiet)
      tick();
    flush_agents();
    first_access_prepare();
    rst_n = 1'b1;
    first_access_check("reset during initialisation");
    first_connection_check("reset during initialisation");
    read_beats(0, 64);

    // writes against the reset edge under contention
    for (int lag = 13; lag <= 18; lag++) begin
      reset_after_write_round(0, lag);
      reset_after_write_round(3, lag);
    end

    // whole beats across a reset in two write streams
    write_beats(896, 128);
    for (int lead = 0; lead < 8; lead++)
      reset_in_write_stream_round(lead);
  endtask

  // single counter events (connection 20 holds one long segment, 21 an empty
  // list, 22 one-byte segments, and 250 is closed)
  function int event_conn(logic [7:0] addr);
    case (addr)
      REG_ACK_ACCEPTED: return 20;
      REG_ACK_DUPLICATE: return 21;
      REG_ACK_DROPPED: return 250;
      default: return 22;
    endcase
  endfunction

  function logic [31:0] event_seq(logic [7:0] addr);
    case (addr)
      REG_ACK_ACCEPTED: return model.conn_una[20] + 1;
      REG_ACK_DUPLICATE: return model.conn_una[21];
      REG_ACK_DROPPED: return 32'd77;
      default: return model.descs[model.conn_list[22][0]].end_seq;
    endcase
  endfunction

  // one event against a read or a clearing write of its counter
  int race_delta [2][$];
  bit race_seen [2][$];

  task counter_race_round(logic [7:0] addr, bit clearing, int lead);
    int conn;
    logic [31:0] seq;
    int early;
    int reg_ticket;
    int ack_ticket;
    logic [31:0] data;
    logic [31:0] value;
    conn = event_conn(addr);
    seq = event_seq(addr);
    reg_model_write(addr, 32'd0);
    tick(2);

    early = lead >= 0 ? reg_push(clearing, addr, 32'd0) : 0;
    tick(lead);
    ack_ticket = ack_push(conn, seq);
    tick(-lead);
    reg_ticket = lead >= 0 ? early : reg_push(clearing, addr, 32'd0);
    reg_wait(reg_ticket, data);
    ack_wait(ack_ticket);
    void'(model.ack(conn, seq));
    tick(30);
    reg_read(addr, value);
    value = clearing ? value : data;
    if (value > 1)
      fail($sformatf("counter 0x%02h read %0d around a single event", addr, value));
    model.set_counter(addr, clearing ? value[15:0] : 16'd1);
    race_delta[clearing].push_back(int'(reg_done_cycle[reg_ticket] - ack_accept_cycle[ack_ticket]));
    race_seen[clearing].push_back(value != 0);
  endtask

  // race_delta is the reg_ack cycle less the acceptance cycle of the
  // acknowledgment. A read misses the event and a clear keeps it when early.
  function void race_bounds(bit clearing, output int last_early, output int first_late);
    last_early = -1000;
    first_late = 1000;
    foreach (race_delta[clearing][i]) begin
      if (race_seen[clearing][i] == clearing && race_delta[clearing][i] > last_early)
        last_early = race_delta[clearing][i];
      if (race_seen[clearing][i] != clearing && race_delta[clearing][i] < first_late)
        first_late = race_delta[clearing][i];
    end
  endfunction

  // a read in the cycle of an event misses it and a clear in that cycle keeps
  // it, so the first read that sees the event follows the last clear that
  // keeps it by exactly one cycle
  task counter_race(logic [7:0] addr);
    int read_missed;
    int read_seen;
    int clear_kept;
    int clear_lost;
    race_delta[0].delete();
    race_delta[1].delete();
    race_seen[0].delete();
    race_seen[1].delete();
    for (int lead = -12; lead <= 8; lead++) begin
      counter_race_round(addr, 1'b0, lead);
      counter_race_round(addr, 1'b1, lead);
    end
    race_bounds(1'b0, read_missed, read_seen);
    race_bounds(1'b1, clear_kept, clear_lost);
    note($sformatf("counter 0x%02h: reads see the event from %0d cycles after the acknowledgment (missed up to %0d), clears keep it up to %0d (lost from %0d)",
                   addr, read_seen, read_missed, clear_kept, clear_lost));
    if (read_seen != read_missed + 1 || clear_lost != clear_kept + 1)
      fail($sformatf("counter 0x%02h: outcome not a step over the sweep (read missed up to %0d and saw from %0d, clear kept up to %0d and lost from %0d)",
                     addr, read_missed, read_seen, clear_kept, clear_lost));
    else if (read_seen != clear_kept + 1)
      fail($sformatf("counter 0x%02h: an event %0d cycles before a read is seen but one %0d cycles before a clear is kept; the clear must keep an event of its own cycle",
                     addr, read_seen, clear_kept));
    settle($sformatf("after the clear sweep of 0x%02h", addr));
  endtask

  // 248 retirements and 768 acknowledgments that free nothing (connections
  // 230 to 237 hold one segment of 2048 bytes each, 240 to 247 are closed)
  task counters_round(int round);
    int c;
    for (int i = 0; i < 256; i++) begin
      c = 230 + i % 8;
      void'(ack_model(c, model.conn_una[c] + 1));
      void'(ack_model(c, model.conn_una[c]));
      void'(ack_model(240 + i % 8, 32'd5));
    end
    build_connections(224, 62, 16);
    acks_drained();
    model.begin_group();
    for (int i = 0; i < 4; i++)
      void'(ack_model(224 + i, model.conn_nxt[224 + i]));
    settle($sformatf("counters in round %0d", round));
    model.end_group();
  endtask

  task counters_past_4096();
    int block;
    int desc;
    cycle_limit = cycle + 100000;
    for (logic [7:0] a = REG_ACK_ACCEPTED; a <= REG_RETIRED; a++)
      reg_model_write(a, 32'd0);
    for (int c = 0; c < 8; c++) begin
      conn_open(230 + c, 32'hFFFF_F000 + 32'h10 * c);
      alloc(c % 2, 6, block);
      post(c % 2, 230 + c, 2048, block, 6, desc);
    end
    for (int c = 0; c < 4; c++)
      conn_open(224 + c, 32'h0E00_0000 * c);

    for (int round = 0; round < 17; round++)
      counters_round(round);
    note($sformatf("counters at %0d accepted, %0d duplicate, %0d dropped and %0d retired", model.count_accepted,
                   model.count_duplicate, model.count_dropped, model.count_retired));
    if (!(model.count_accepted[12] && model.count_duplicate[12] && model.count_dropped[12] && model.count_retired[12]))
      fail("a counter did not reach 4096");
  endtask

  // 248 acknowledgments that each retire one segment of four lists, 256
  // duplicates (connections 230 to 237) and 256 drops (240 to 247 are closed)
  localparam int WRAP_ROUNDS = 265;

  task wrap_round(int round);
    for (int i = 0; i < 256; i++) begin
      void'(ack_model(230 + i % 8, model.conn_una[230 + i % 8]));
      void'(ack_model(240 + i % 8, 32'd5));
    end
    build_connections(224, 62, 16);
    acks_drained();
    for (int i = 0; i < 62; i++)
      for (int k = 0; k < 4; k++)
        void'(ack_model(224 + k, model.descs[model.conn_list[224 + k][0]].end_seq));
    settle($sformatf("counters in wrap round %0d", round));
  endtask

  // every counter driven past 65,535 and read against its event count modulo 2^16
  task test_wrap();
    int unsigned events [4];
    logic [31:0] seen;
    cycle_limit = 1500000;
    for (logic [7:0] a = REG_ACK_ACCEPTED; a <= REG_RETIRED; a++)
      reg_model_write(a, 32'd0);
    for (int c = 0; c < 8; c++)
      conn_open(230 + c, 32'hFFFF_F000 + 32'h10 * c);
    for (int c = 0; c < 4; c++)
      conn_open(224 + c, 32'h0E00_0000 * c);

    for (int round = 0; round < WRAP_ROUNDS; round++)
      wrap_round(round);

    events = '{WRAP_ROUNDS * 248, WRAP_ROUNDS * 256, WRAP_ROUNDS * 256, WRAP_ROUNDS * 248};
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_ACK_ACCEPTED + 8'(i), seen);
      note($sformatf("counter 0x%02h after %0d events reads %0d", REG_ACK_ACCEPTED + 8'(i), events[i], seen));
      if (events[i] <= 65535)
        fail($sformatf("counter 0x%02h driven by %0d events only", REG_ACK_ACCEPTED + 8'(i), events[i]));
      if (seen != events[i] % 65536)
        fail($sformatf("counter 0x%02h after %0d events: expected %0d, seen %0d", REG_ACK_ACCEPTED + 8'(i), events[i],
                       events[i] % 65536, seen));
    end
  endtask

  task test_regs();
    logic [7:0] unused [16] = '{8'h07, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h20, 8'h40, 8'h41, 8'h80, 8'h81, 8'h82, 8'h86,
                                8'h88, 8'h8C, 8'hC2, 8'hFF};
    logic [7:0] read_only [6] = '{REG_STATUS, REG_CONN_UNA, REG_CONN_NXT, REG_CONN_LIST, REG_FREE_DESC,
                                  REG_FREE_UNITS};
    int conns [8] = '{0, 1, 85, 127, 128, 170, 254, 255};
    int desc;
    cycle_limit = 30000;

    reg_check(REG_STATUS);
    reg_check(REG_CONN_CTRL, "reads 0");
    reg_check(REG_ERROR, "after reset");
    for (logic [7:0] a = REG_ACK_ACCEPTED; a <= REG_FREE_UNITS; a++)
      reg_check(a, "after reset");

    // initial sequence number
    reg_model_write(REG_CONN_ISN, 32'h0000_0000);
    reg_check(REG_CONN_ISN);
    reg_model_write(REG_CONN_ISN, 32'hFFFF_FFFF);
    reg_check(REG_CONN_ISN);
    reg_model_write(REG_CONN_ISN, 32'hA5A5_A5A5);
    reg_check(REG_CONN_ISN);
    reg_model_write(REG_CONN_ISN, 32'h5A5A_5A5A);
    reg_check(REG_CONN_ISN);
    for (int i = 0; i < 32; i++) begin
      reg_model_write(REG_CONN_ISN, 32'd1 << i);
      reg_check(REG_CONN_ISN, "walking one");
    end

    // connection words
    foreach (conns[i]) begin
      conn_open(conns[i], 32'h0100_0000 * i + 32'h0000_1000 + i);
      conn_check(conns[i], "after OPEN");
    end

    // unused and read-only addresses
    reg_model_write(REG_CONN_ISN, 32'h600D_F00D);
    reg_model_write(REG_CONN_CTRL, {22'd0, CONN_READ, 8'd85});
    foreach (unused[i]) begin
      reg_model_write(unused[i], 32'hFFFF_FFFF);
      reg_check(unused[i], "unused address");
      reg_model_write(unused[i], 32'h0000_0000);
    end
    foreach (read_only[i])
      reg_model_write(read_only[i], 32'hFFFF_FFFF);
    reg_check(REG_CONN_ISN, "after writes to other addresses");
    reg_check(REG_CONN_UNA, "after writes to other addresses");
    reg_check(REG_CONN_NXT, "after writes to other addresses");
    reg_check(REG_CONN_LIST, "after writes to other addresses");
    reg_check(REG_ERROR, "after writes to other addresses");
    for (logic [7:0] a = REG_ACK_ACCEPTED; a <= REG_FREE_UNITS; a++)
      reg_check(a, "after writes to other addresses");
    foreach (conns[i])
      conn_check(conns[i], "after writes to other addresses");
    conn_check(2, "never opened");
    conn_check(129, "never opened");

    // error bits, each set and cleared on its own
    conn_open(85, 32'h1111_1111);
    reg_check(REG_ERROR, "OPEN of an open connection");
    conn_check(85, "after a second OPEN");
    conn_close(1);
    conn_close(1);
    reg_check(REG_ERROR, "CLOSE of a closed connection");
    conn_check(1, "after CLOSE");
    reg_model_write(REG_CONN_CTRL, {22'd0, 2'd0, 8'd2});
    reg_check(REG_ERROR, "operation code 0");
    reg_model_write(REG_ERROR, 32'd0);
    reg_check(REG_ERROR, "write of 0");
    reg_model_write(REG_ERROR, 32'd2);
    reg_check(REG_ERROR, "clear of bit 1");
    reg_model_write(REG_ERROR, 32'hFFFF_FFFA);
    reg_check(REG_ERROR, "clear of bit 0");
    reg_model_write(REG_ERROR, 32'd4);
    reg_check(REG_ERROR, "clear of bit 2");
    reg_model_write(REG_CONN_CTRL, {22'd0, 2'd0, 8'd2});
    conn_close(3);
    conn_open(0, 32'd5);
    reg_model_write(REG_ERROR, 32'd7);
    reg_check(REG_ERROR, "clear of every bit");

    // counters, each cleared on its own
    segments(0, 0, 5, 100, 1);
    void'(ack_model(0, model.conn_una[0]));
    void'(ack_model(0, model.conn_una[0]));
    void'(ack_model(0, model.conn_nxt[0] + 1));
    void'(ack_model(0, model.conn_una[0] - 1));
    void'(ack_model(1, 32'd9));
    void'(ack_model(0, model.conn_una[0] + 150));
    void'(ack_model(0, model.conn_una[0] + 150));
    void'(ack_model(0, model.conn_una[0] + 100));
    settle("counters");
    for (logic [7:0] a = REG_ACK_ACCEPTED; a <= REG_RETIRED; a++) begin
      reg_model_write(a, 32'h0000_0001 << a);
      for (logic [7:0] b = REG_ACK_ACCEPTED; b <= REG_FREE_UNITS; b++)
        reg_check(b, $sformatf("after clearing 0x%02h", a));
    end
    void'(ack_model(0, model.conn_nxt[0]));
    settle("counters after clearing");

    // READ during a walk of an acknowledgment accepted before it sees the
    // walk's outcome
    segments(1, 0, 64, 20, 0);
    begin
      int ack_ticket;
      int read_ticket;
      ack_ticket = ack_model(0, model.conn_nxt[0]);
      tick(12);
      conn_ctrl(CONN_READ, 0, read_ticket);
      if (ack_side(ack_ticket, read_ticket) != -1)
        fail("READ during a walk: the acknowledgment was accepted after the READ began");
      reg_check(REG_CONN_UNA, "after a READ during a walk");
      reg_check(REG_CONN_LIST, "after a READ during a walk");
    end
    settle("READ during a walk");
    conn_check(0, "after the walk");

    // an event in the cycle of a read or of a clearing write
    conn_open(20, 32'h2000_0000);
    conn_open(21, 32'h2100_0000);
    conn_open(22, 32'h2200_0000);
    segment(0, 20, 2048, 6, desc);
    segments(1, 22, 48, 1, 0);
    for (logic [7:0] a = REG_ACK_ACCEPTED; a <= REG_RETIRED; a++)
      counter_race(a);
    void'(ack_model(20, model.conn_nxt[20]));
    void'(ack_model(22, model.conn_nxt[22]));
    settle("after the clear sweeps");

    // requests with gaps and back to back
    reg_gap_percent = 60;
    for (int i = 0; i < 24; i++) begin
      reg_model_write(REG_CONN_ISN, rand32(0));
      reg_check(REG_CONN_ISN, "with gaps");
      reg_check(REG_FREE_UNITS, "with gaps");
    end
    reg_gap_percent = 0;
    settle("end of register test");

    counters_past_4096();
  endtask

  // data ports
  task stream_write(int p, int start, int count, int stride = 1);
    wr_next[p] = start;
    wr_step[p] = stride;
    wr_count[p] = count;
    wr_mode[p] = MODE_STREAM;
  endtask

  task stream_read(int p, int start, int count, int stride = 1);
    rd_next[p] = start;
    rd_step[p] = stride;
    rd_count[p] = count;
    rd_mode[p] = MODE_STREAM;
  endtask

  task streams_done();
    int waited;
    waited = 0;
    while ((wr_count[0] > 0 || wr_count[1] > 0 || rd_count[0] > 0 || rd_count[1] > 0) && waited < WAIT_LIMIT * 4) begin
      tick();
      waited++;
    end
    data_idle();
  endtask

  task full_rate_search();
    logic [3:0] full;
    bit moved;
    int start_beats [4];
    full = '0;
    for (int shift = 0; shift < 4; shift++) begin
      stream_read(0, 0, 400);
      stream_read(1, 514, 400);
      stream_write(0, 256 + shift, 400);
      stream_write(1, 770 + shift, 400);
      tick(40);
      start_beats = beats_moved;
      tick(300);
      moved = (beats_moved[0] - start_beats[0] == 300 && beats_moved[1] - start_beats[1] == 300 &&
               beats_moved[2] - start_beats[2] == 300 && beats_moved[3] - start_beats[3] == 300);
      note($sformatf("write groups offset %0d from the reads: %0d %0d %0d %0d beats in 300 cycles", shift,
                     beats_moved[0] - start_beats[0], beats_moved[1] - start_beats[1], beats_moved[2] - start_beats[2],
                     beats_moved[3] - start_beats[3]));
      streams_done();
      full[shift] = moved;
    end
    if (full == 0)
      fail("no placement of four streams in four different groups moved one beat per cycle on every port");
  endtask

  task visibility_round(int beat0, int beat1);
    wr_queue_addr[0].push_back(beat0);
    wr_queue_data[0].push_back(rand_beat(0));
    wr_queue_addr[1].push_back(beat1);
    wr_queue_data[1].push_back(rand_beat(0));
    for (int i = 0; i < 27; i++) begin
      rd_queue[0].push_back(beat0);
      rd_queue[1].push_back(beat1);
    end
    wr_mode = '{MODE_QUEUE, MODE_QUEUE};
    rd_mode = '{MODE_QUEUE, MODE_QUEUE};
    while (rd_queue[0].size() > 0 || rd_queue[1].size() > 0)
      tick();
    data_idle();
  endtask

  // read lag cycles after its write, group kept busy
  task chase_round(int group, int lag);
    int beat;
    int unsigned previous;
    beat = 128 + 16 * lag + group;
    stream_read(1, 512 + group, -1, 4);
    stream_write(1, 640 + group, -1, 4);
    tick(20);
    previous = wr_last_accept[0];
    wr_queue_addr[0].push_back(beat);
    wr_queue_data[0].push_back(rand_beat(0));
    wr_mode[0] = MODE_QUEUE;
    while (wr_last_accept[0] == previous)
      tick();
    tick(lag - 1);
    rd_queue[0].push_back(beat);
    rd_mode[0] = MODE_QUEUE;
    while (rd_queue[0].size() > 0)
      tick();
    if (rd_last_accept[0] != wr_last_accept[0] + lag)
      note($sformatf("read of beat %0d accepted %0d cycles after its write, aimed at %0d", beat,
                     rd_last_accept[0] - wr_last_accept[0], lag));
    data_idle();
  endtask

  task test_data();
    int stalls [2];
    cycle_limit = 40000;

    // fill every beat, then read it back on one port at a time
    stream_write(0, 0, 512);
    stream_write(1, 514, 512);
    streams_done();
    write_beats(512, 2);
    tick(25);
    for (int p = 0; p < 2; p++) begin
      stalls[p] = rd_stalled[p];
      rd_expect_five[p] = 1'b1;
      stream_read(p, 17 * p, 1024);
      streams_done();
      rd_expect_five[p] = 1'b0;
      if (rd_stalled[p] != stalls[p])
        fail($sformatf("%s alone stalled %0d cycles in a stream", read_name(p), rd_stalled[p] - stalls[p]));
    end

    // four ports in four groups
    full_rate_search();

    // write visibility on every group
    for (int round = 0; round < 16; round++)
      visibility_round(64 + 16 * round + (round % 4), 64 + 16 * round + ((round + 2) % 4) + 4);

    // two writes to one beat around 14 cycles apart
    for (int round = 0; round < 8; round++) begin
      wr_queue_addr[0].push_back(600 + round);
      wr_queue_data[0].push_back(rand_beat(0));
      wr_queue_addr[1].push_back(600 + round);
      wr_queue_data[1].push_back(rand_beat(0));
      wr_mode = '{MODE_QUEUE, MODE_QUEUE};
      tick(round == 0 ? 3 : 8 + round);
      write_beats(600 + round, 1);
      tick(25);
      read_beats(600 + round, 2);
      write_beats(600 + round, 1);
      tick(8 + round);
      read_beats(600 + round, 2);
    end

    // reads at the visibility bound
    for (int lag = 12; lag <= 16; lag++)
      for (int group = 0; group < 4; group++)
        chase_round(group, lag);

    // segment starts on all four ports in one cycle, in every group
    for (int group = 0; group < 4; group++) begin
      clear_latency();
      stream_read(0, 128 + group, 64);
      stream_read(1, 384 + group, 64);
      stream_write(0, 640 + group, 64);
      stream_write(1, 896 + group, 64);
      streams_done();
      note($sformatf("segment starts on all four ports in group %0d: read latency up to %0d on %s and %0d on %s",
                     group, lat_max[0][group], read_name(0), lat_max[1][group], read_name(1)));
    end

    // both writes aged while both reads keep one group busy
    for (int group = 0; group < 4; group += 3) begin
      clear_latency();
      wr_wait_max = '{0, 0};
      stream_read(0, group, 256, 4);
      stream_read(1, 512 + group, 256, 4);
      stream_write(0, 256 + group, 128, 4);
      stream_write(1, 768 + group, 128, 4);
      streams_done();
      for (int p = 0; p < 2; p++)
        if (wr_wait_max[p] > 20)
          fail($sformatf("%s waited %0d cycles for group %0d, expected at most 20", write_name(p), wr_wait_max[p],
                         group));
      note($sformatf("group %0d shared by four ports: longest write wait %0d and %0d cycles, read latency up to %0d",
                     group, wr_wait_max[0], wr_wait_max[1], lat_max_all));
    end

    // response back-pressure on each read port
    for (int p = 0; p < 2; p++) begin
      stalls[p] = rd_stalled[p];
      rd_outstanding_max[p] = 0;
      rd_ready_stall[p] = 80;
      stream_read(p, 300, 200);
      streams_done();
      if (rd_stalled[p] == stalls[p])
        fail($sformatf("%s kept req_ready high with responses held for 80 cycles", read_name(p)));
      if (rd_outstanding_max[p] > 32)
        fail($sformatf("%s accepted %0d requests beyond its responses", read_name(p), rd_outstanding_max[p]));
      note($sformatf("%s holds %0d requests while rsp_ready is low", read_name(p), rd_outstanding_max[p]));
    end

    // random traffic over the whole buffer, then on a few hot beats
    wr_percent = '{60, 60};
    rd_percent = '{70, 70};
    rd_ready_percent = '{60, 75};
    wr_mode = '{MODE_RANDOM, MODE_RANDOM};
    rd_mode = '{MODE_RANDOM, MODE_RANDOM};
    tick(1500);
    wr_low = '{0, 0};
    wr_high = '{15, 15};
    rd_low = '{0, 0};
    rd_high = '{15, 15};
    tick(800);
    data_idle();
    rd_ready_percent = '{100, 100};
    wr_high = '{1023, 1023};
    rd_high = '{1023, 1023};
    read_beats(0, 16);
    tick(25);
    read_beats(0, 16);
  endtask

  // buddy allocator
  task check_units(string what);
    reg_check(REG_FREE_UNITS, what);
  endtask

  task cmd_pair(cmd_req_t first, cmd_req_t second, int offset, string what);
    toe_model order_a;
    toe_model order_b;
    cmd_rsp_t a1;
    cmd_rsp_t b1;
    cmd_rsp_t a2;
    cmd_rsp_t b2;
    cmd_rsp_t seen_a;
    cmd_rsp_t seen_b;
    int ticket_a;
    int ticket_b;
    bit done_a;
    bit done_b;
    bit forced_a;
    bit forced_b;
    order_a = model.clone();
    a1 = order_a.execute(first);
    b1 = order_a.execute(second);
    order_b = model.clone();
    b2 = order_b.execute(second);
    a2 = order_b.execute(first);
    if (offset < 0) begin
      ticket_b = cmd_push(1, second);
      tick(-offset);
      ticket_a = cmd_push(0, first);
    end
    else begin
      ticket_a = cmd_push(0, first);
      tick(offset);
      ticket_b = cmd_push(1, second);
    end
    cmd_wait(0, ticket_a, seen_a, done_a);
    cmd_wait(1, ticket_b, seen_b, done_b);
    if (!done_a || !done_b)
      return;
    forced_a = cmd_done_cycle[cmd_key(0, ticket_a)] < cmd_done_accepted[cmd_key(1, ticket_b)];
    forced_b = cmd_done_cycle[cmd_key(1, ticket_b)] < cmd_done_accepted[cmd_key(0, ticket_a)];
    if (seen_a == a1 && seen_b == b1 && !forced_b)
      model = order_a;
    else if (seen_a == a2 && seen_b == b2 && !forced_a)
      model = order_b;
    else
      fail($sformatf("%s, offset %0d: net_cmd %s and dma_cmd %s, expected (%s, %s) or (%s, %s)%s", what, offset,
                     rsp_text(seen_a), rsp_text(seen_b), rsp_text(a1), rsp_text(b1), rsp_text(a2), rsp_text(b2),
                     forced_a ? ", net_cmd first" : (forced_b ? ", dma_cmd first" : "")));
  endtask

  task test_alloc();
    int block;
    int blocks [$];
    cycle_limit = 50000;

    // splitting and the lowest block of the smallest order
    alloc(0, 0, block);
    alloc(1, 1, block);
    alloc(0, 0, block);
    alloc(1, 6, block);
    alloc(0, 2, block);
    alloc(1, 3, block);
    alloc(0, 5, block);
    alloc(1, 4, block);
    check_units("after splits");
    free(0, 2, 1);
    alloc(1, 0, block);
    alloc(0, 0, block);
    alloc(1, 0, block);
    check_units("after reuse");

    // requests that must be refused without a change
    cmd_expect(0, alloc_request(7), ST_ERROR);
    cmd_expect(1, free_request(0, 7), ST_ERROR);
    cmd_expect(0, free_request(3, 1), ST_ERROR);
    cmd_expect(1, free_request(6, 2), ST_ERROR);
    cmd_expect(0, free_request(12, 3), ST_ERROR);
    cmd_expect(1, free_request(2, 1), ST_OK);
    cmd_expect(0, free_request(2, 1), ST_ERROR);
    cmd_expect(1, free_request(3, 0), ST_ERROR);
    cmd_expect(0, free_request(0, 2), ST_ERROR);
    check_units("after refused FREEs");
    reset_block();

    // repeated FREE, FREE of a merged half, FREE of a parent of a free part
    alloc(0, 5, block);
    alloc(0, 5, block);
    cmd_expect(1, free_request(0, 5), ST_OK);
    cmd_expect(1, free_request(32, 5), ST_OK);
    cmd_expect(0, free_request(0, 5), ST_ERROR);
    cmd_expect(0, free_request(32, 5), ST_ERROR);
    cmd_expect(0, free_request(0, 6), ST_ERROR);
    check_units("after merge");
    alloc(1, 0, block);
    alloc(0, 0, block);
    alloc(1, 6, block);
    cmd_expect(0, free_request(64, 0), ST_OK);
    cmd_expect(1, free_request(64, 6), ST_ERROR);
    cmd_expect(0, free_request(64, 2), ST_ERROR);
    cmd_expect(1, free_request(66, 1), ST_OK);
    cmd_expect(0, free_request(64, 0), ST_ERROR);
    check_units("after part FREEs");

    // a FREE of a larger order than allocated frees the other parts
    cmd_expect(1, free_request(0, 1), ST_OK);
    check_units("after a larger FREE");
    alloc(0, 1, block);
    alloc(1, 1, block);
    check_units("after a larger FREE and two ALLOCs");
    reset_block();

    // exhaustion
    for (int i = 0; i < 16; i++)
      alloc(i % 2, 6, block);
    cmd_expect(0, alloc_request(6), ST_NOSPACE);
    cmd_expect(1, alloc_request(0), ST_NOSPACE);
    check_units("with the buffer full");
    for (int i = 15; i >= 0; i--)
      free(i % 2, 64 * i, 6);
    check_units("after freeing everything");

    // 256 blocks of order 0, freed in order and then out of order
    for (int i = 0; i < 256; i++)
      void'(cmd_push_expect(0, alloc_request(0), model.execute(alloc_request(0))));
    cmd_wait_all(0);
    check_units("after 256 ALLOCs");
    for (int i = 0; i < 128; i++)
      void'(cmd_push_expect(1, free_request(i, 0), model.execute(free_request(i, 0))));
    cmd_wait_all(1);
    check_units("after 128 consecutive FREEs");
    for (int i = 0; i < 128; i++)
      blocks.push_back(128 + i);
    blocks.shuffle();
    foreach (blocks[i])
      void'(cmd_push_expect(i % 2, free_request(blocks[i], 0), model.execute(free_request(blocks[i], 0))));
    cmd_wait_all(0);
    cmd_wait_all(1);
    check_units("after shuffled FREEs");
    alloc(0, 6, block);
    free(0, block, 6);

    // random sequence on one channel at a time
    blocks.delete();
    for (int i = 0; i < 400; i++) begin
      int kind;
      int ch;
      ch = rand_range(0, 0, 1);
      kind = rand_range(0, 0, 9);
      if (kind < 5 || blocks.size() == 0) begin
        cmd_rsp_t rsp;
        int order;
        order = rand_range(0, 0, 7);
        cmd_model(ch, alloc_request(order), rsp);
        if (rsp.status == ST_OK)
          blocks.push_back(int'(rsp.block) * 8 + order);
      end
      else if (kind < 9) begin
        int pick;
        pick = rand_range(0, 0, blocks.size() - 1);
        free(ch, blocks[pick] / 8, blocks[pick] % 8);
        blocks.delete(pick);
      end
      else begin
        cmd_rsp_t rsp;
        cmd_model(ch, free_request(rand_range(0, 0, 1023), rand_range(0, 0, 7)), rsp);
        blocks.delete();
        reset_block();
      end
      if (i % 40 == 39)
        check_units("in the random sequence");
    end
    reset_block();

    // ALLOC on both channels, swept over the offset between them
    for (int i = 0; i < 6; i++)
      alloc(0, 0, block);
    free(0, 1, 0);
    free(0, 4, 0);
    for (int offset = -4; offset <= 4; offset++) begin
      cmd_pair(alloc_request(0), alloc_request(1), offset, "ALLOC on both channels");
      cmd_pair(alloc_request(0), alloc_request(0), offset, "ALLOC of one order on both channels");
      check_units("after ALLOCs on both channels");
    end
    reset_block();

    // ALLOC while a FREE on the other channel frees a lower block
    for (int offset = -4; offset <= 6; offset++) begin
      alloc(0, 3, block);
      alloc(0, 3, block);
      cmd_pair(free_request(block - 8, 3), alloc_request(3), offset, "ALLOC while a FREE frees a block");
      check_units("after ALLOC against FREE");
    end
    reset_block();

    // responses held back
    cmd_ready_stall[0] = 40;
    for (int i = 0; i < 6; i++)
      void'(cmd_push_expect(0, alloc_request(i % 3), model.execute(alloc_request(i % 3))));
    cmd_wait_all(0);
    cmd_ready_percent = '{50, 40};
    for (int i = 0; i < 60; i++) begin
      cmd_req_t r;
      r = (i % 3 == 2) ? free_request(rand_range(0, 0, 63) * 4, 2) : alloc_request(rand_range(0, 0, 6));
      void'(cmd_push_expect(i % 2, r, model.execute(r)));
      if (i % 2 == 1) begin
        cmd_wait_all(0);
        cmd_wait_all(1);
      end
    end
    cmd_ready_percent = '{100, 100};
    check_units("after held responses");
  endtask

  // descriptors
  task test_desc();
    int desc;
    int block;
    int held;
    logic [31:0] seq;
    cmd_rsp_t rsp;
    cycle_limit = 50000;

    cmd_expect(1, hold_request(5, 0, 0), ST_ERROR);
    cmd_expect(0, hold_request(0, 0, 0), ST_ERROR);
    cmd_expect(0, release_request(0), ST_ERROR);
    conn_open(3, 32'h0000_1000);
    conn_open(9, 32'hFFFF_FF80);
    conn_open(17, 32'h7FFF_FFF0);
    bound_check = 1;

    // POST checks
    alloc(0, 0, block);
    cmd_expect(0, post_request(4, 0, 10, block, 0), ST_ERROR);
    cmd_expect(0, post_request(3, 32'h0000_1001, 10, block, 0), ST_ERROR);
    cmd_expect(0, post_request(3, 32'h0000_0FFF, 10, block, 0), ST_ERROR);
    cmd_expect(0, post_request(3, 32'h0000_1000, 10, block, 7), ST_ERROR);
    cmd_expect(1, post_request(3, 32'h0000_1000, 10, 1, 1), ST_ERROR);
    cmd_expect(1, post_request(3, 32'h0000_1000, 10, 2, 2), ST_ERROR);
    cmd_expect(1, post_request(3, 32'h0000_1000, 0, block, 0), ST_ERROR);
    cmd_expect(1, post_request(3, 32'h0000_1000, 0, block, 0, 33, 1), ST_ERROR);
    cmd_expect(0, post_request(3, 32'h0000_1000, 33, block, 0), ST_ERROR);
    cmd_expect(0, post_request(3, 32'h0000_1000, 32, block, 0, 1), ST_ERROR);
    cmd_expect(0, post_request(3, 32'h0000_1000, 4095, block, 0), ST_ERROR);
    cmd_expect(0, post_request(3, 32'h0000_1000, 1, block, 0, 32), ST_ERROR);
    cmd_expect(1, post_request(3, 32'h0000_1000, 32, block, 0), ST_OK);
    alloc(1, 0, block);
    cmd_expect(1, post_request(3, model.conn_nxt[3], 31, block, 0, 1), ST_OK);
    alloc(0, 0, block);
    cmd_expect(0, post_request(3, model.conn_nxt[3], 0, block, 0, 32, 1), ST_OK);
    alloc(0, 6, block);
    cmd_expect(0, post_request(9, model.conn_nxt[9], 2049, block, 6), ST_ERROR);
    cmd_expect(0, post_request(9, model.conn_nxt[9], 2, block, 6, 2047), ST_ERROR);
    cmd_expect(0, post_request(9, model.conn_nxt[9], 2048, block, 6), ST_OK);
    alloc(1, 6, block);
    cmd_expect(1, post_request(9, model.conn_nxt[9], 1, block, 6, 2047, 1), ST_OK);
    alloc(1, 4, block);
    cmd_expect(1, post_request(17, model.conn_nxt[17], 300, block, 4, 211), ST_OK);
    conn_check(3, "after POSTs");
    conn_check(9, "after POSTs across the wrap");
    conn_check(17, "after POSTs");
    settle("after POST checks");

    // invalid operation codes
    for (int op = 5; op < 8; op++) begin
      cmd_req_t r;
      r = post_request(3, model.conn_nxt[3], 10, 0, 0);
      r.op = op;
      r.desc = 1;
      cmd_expect(op % 2, r, ST_ERROR);
    end

    // HOLD returns every field, STALE on another connection or start
    for (int d = 0; d < 6; d++)
      cmd_expect(d % 2, hold_request(d, model.descs[d].conn, model.descs[d].seq), ST_OK);
    cmd_expect(0, hold_request(0, 4, model.descs[0].seq), ST_STALE);
    cmd_expect(1, hold_request(0, 3, model.descs[0].seq + 1), ST_STALE);
    cmd_expect(1, hold_request(3, 9, model.descs[4].seq), ST_STALE);
    cmd_expect(0, hold_request(200, 3, 0), ST_ERROR);
    for (int d = 0; d < 6; d++)
      cmd_expect(d % 2, release_request(d), ST_OK);
    for (int d = 0; d < 6; d++)
      cmd_expect(d % 2, release_request(d), ST_ERROR);
    settle("after HOLD checks");

    // fifteen holds, the sixteenth refused, released while listed
    for (int i = 0; i < 15; i++)
      cmd_expect(i % 2, hold_request(1, 3, model.descs[1].seq), ST_OK);
    cmd_expect(0, hold_request(1, 3, model.descs[1].seq), ST_ERROR);
    cmd_expect(1, hold_request(1, 3, model.descs[1].seq), ST_ERROR);
    for (int i = 0; i < 15; i++)
      cmd_expect(i % 2, release_request(1), ST_OK);
    cmd_expect(0, release_request(1), ST_ERROR);
    conn_check(3, "after holds on a listed descriptor");
    settle("after holds on a listed descriptor");

    // HOLD, RELEASE, RELEASE on a listed descriptor, then its acknowledgment
    cmd_expect(0, hold_request(0, 3, model.descs[0].seq), ST_OK);
    cmd_expect(1, release_request(0), ST_OK);
    cmd_expect(0, release_request(0), ST_ERROR);
    conn_check(3, "after HOLD, RELEASE, RELEASE");
    bound_check = 0;
    void'(ack_model(3, model.descs[0].end_seq));
    settle("after HOLD, RELEASE, RELEASE and the acknowledgment");
    conn_check(3, "after HOLD, RELEASE, RELEASE and the acknowledgment");

    // fifteen holds on a descriptor that its acknowledgment unlists
    for (int i = 0; i < 15; i++)
      cmd_expect(i % 2, hold_request(1, 3, model.descs[1].seq), ST_OK);
    cmd_expect(0, hold_request(1, 3, model.descs[1].seq), ST_ERROR);
    void'(ack_model(3, model.descs[1].end_seq));
    settle("held descriptor unlisted");
    conn_check(3, "held descriptor unlisted");
    for (int i = 0; i < 14; i++)
      cmd_expect(i % 2, release_request(1), ST_OK);
    settle("held descriptor with one hold left");
    cmd_expect(0, hold_request(1, 3, model.descs[1].seq), ST_OK);
    cmd_expect(1, release_request(1), ST_OK);
    settle("held descriptor with one hold left");
    cmd_expect(0, release_request(1), ST_OK);
    settle("held descriptor after its last RELEASE");
    cmd_expect(1, hold_request(1, 3, model.descs[1].seq), ST_ERROR);
    cmd_expect(1, release_request(1), ST_ERROR);

    // a late HOLD of a descriptor that was freed and posted again
    segment(0, 3, 30, 0, desc);
    seq = model.descs[desc].seq;
    void'(ack_model(3, model.conn_nxt[3]));
    settle("before reuse");
    segment(1, 17, 30, 0, held);
    if (held != desc)
      fail($sformatf("freed descriptor %0d was not handed out first (got %0d)", desc, held));
    cmd_expect(0, hold_request(desc, 3, seq), ST_STALE);
    cmd_expect(1, release_request(desc), ST_ERROR);
    settle("after the late HOLD");

    // FIN takes one sequence number, also with no payload
    segment(0, 17, 0, 0, desc);
    cmd_expect(1, post_request(17, model.conn_nxt[17], 0, 0, 0, 0, 0), ST_ERROR);
    alloc(1, 0, block);
    cmd_expect(1, post_request(17, model.conn_nxt[17], 0, block, 0, 0, 1), ST_OK);
    alloc(0, 1, block);
    cmd_expect(0, post_request(17, model.conn_nxt[17], 64, block, 1, 0, 1), ST_OK);
    void'(ack_model(17, model.conn_nxt[17] - 1));
    settle("acknowledgment one short of a FIN");
    conn_check(17, "acknowledgment one short of a FIN");
    void'(ack_model(17, model.conn_nxt[17]));
    settle("acknowledgment of a FIN");
    conn_check(17, "acknowledgment of a FIN");
    model.begin_group();
    void'(ack_model(9, model.conn_nxt[9]));
    void'(ack_model(3, model.conn_nxt[3]));
    settle("after FIN checks");
    model.end_group();

    // every descriptor listed, then a POST
    reset_block();
    conn_open(50, 32'h0001_0000);
    segments(0, 50, 128, 16, 0);
    segments(1, 50, 128, 16, 0);
    alloc(0, 0, block);
    cmd_expect(0, post_request(50, model.conn_nxt[50], 16, block, 0), ST_NOSPACE);
    cmd_expect(1, post_request(50, model.conn_nxt[50] + 1, 16, block, 0), ST_ERROR);
    cmd_expect(1, post_request(50, model.conn_nxt[50], 0, block, 0), ST_ERROR);
    cmd_expect(0, hold_request(255, 50, model.descs[255].seq), ST_OK);
    cmd_expect(1, release_request(255), ST_OK);
    reg_check(REG_FREE_DESC, "with every descriptor listed");
    conn_check(50, "with every descriptor listed");
    void'(ack_model(50, model.descs[0].end_seq));
    settle("after the first of 256 is freed");
    post(1, 50, 16, block, 0, desc);
    if (desc != 0)
      fail($sformatf("POST after one descriptor was freed got %0d, expected 0", desc));
    void'(ack_model(50, model.conn_nxt[50]));
    settle("after 257 segments");

    // POST, HOLD and RELEASE while both engines walk 64 segments
    reset_block();
    conn_open(60, 32'h0600_0000);
    conn_open(61, 32'h0610_0000);
    conn_open(62, 32'h0620_0000);
    segments(0, 60, 64, 30, 0);
    segments(1, 61, 64, 30, 0);
    segment(0, 62, 30, 0, desc);
    alloc(1, 0, block);
    bound_worst = 0;
    model.begin_group();
    void'(ack_model(60, model.conn_nxt[60]));
    void'(ack_model(61, model.conn_nxt[61]));
    tick(8);
    bound_check = 1;
    fork
      begin
        cmd_rsp_t r;
        cmd_model(0, hold_request(desc, 62, model.descs[desc].seq), r);
        cmd_model(0, release_request(desc), r);
      end
      begin
        cmd_rsp_t r;
        cmd_model(1, post_request(62, model.conn_nxt[62], 20, block, 0), r, 1);
      end
    join
    bound_check = 0;
    note($sformatf("POST, HOLD and RELEASE during two walks answered within %0d cycles", bound_worst));
    settle("after commands during walks");
    model.end_group();
    conn_check(62, "after commands during walks");

    // held responses
    cmd_ready_stall = '{30, 45};
    for (int i = 0; i < 4; i++) begin
      cmd_req_t r;
      r = hold_request(desc, 62, model.descs[desc].seq);
      void'(cmd_push_expect(i % 2, r, model.execute(r)));
      cmd_wait_all(i % 2);
    end
    cmd_ready_percent = '{40, 60};
    for (int i = 0; i < 4; i++) begin
      cmd_req_t r;
      r = release_request(desc);
      void'(cmd_push_expect(0, r, model.execute(r)));
    end
    cmd_wait_all(0);
    cmd_ready_percent = '{100, 100};
    settle("after held responses");
  endtask

  // acknowledgments
  task timed_retire(string what, int conns [$], output int rate);
    int first;
    int freed;
    int unsigned start;
    int unsigned finish;
    int target;
    logic [31:0] seen;
    int ticket;
    freed = model.free_desc();
    first = 0;
    if (conns.size() > 1)
      model.begin_group();
    foreach (conns[i]) begin
      ticket = ack_model(conns[i], model.conn_nxt[conns[i]]);
      if (i == 0)
        first = ticket;
    end
    freed = model.free_desc() - freed;
    target = model.free_desc();
    acks_drained();
    start = ack_accept_cycle.exists(first) ? ack_accept_cycle[first] : cycle;
    finish = start;
    seen = 0;
    while (seen != target && cycle - start < 3000) begin
      ticket = reg_push(1'b0, REG_FREE_DESC, 32'd0);
      reg_wait(ticket, seen);
      finish = reg_done_cycle.exists(ticket) ? reg_done_cycle[ticket] : cycle;
    end
    if (seen != target)
      fail($sformatf("%s: FREE_DESC %0d, expected %0d", what, seen, target));
    rate = (finish > start) ? freed * 1000 / int'(finish - start) : 0;
    note($sformatf("%s: %0d descriptors freed in %0d cycles, %0d per 1000 cycles", what, freed, finish - start, rate));
    settle(what);
    model.end_group();
  endtask

  // acknowledgments accepted while one walk, or two, run 64 segments
  task queue_depth_round(int conn, int other, int expected);
    int first;
    int accepted;
    first = other >= 0 ? ack_model(other, model.conn_nxt[other]) : ack_next_ticket;
    for (int i = 0; i < 13; i++)
      void'(ack_model(conn, model.conn_nxt[conn]));
    tick(40);
    accepted = 0;
    for (int t = first; t < ack_next_ticket; t++)
      accepted += ack_accept_cycle.exists(t);
    if (accepted != expected)
      fail($sformatf("%0d acknowledgments accepted while %0d walks ran, expected %0d", accepted, expected - 8,
                     expected));
    else
      note($sformatf("%0d acknowledgments accepted while %0d walks ran and eight waited", accepted, expected - 8));
    settle("queue of eight");
    conn_check(conn, "queue of eight");
  endtask

  // newer acknowledgment of connection 21 in a reused queue entry. The walk
  // of 23 holds the engine until the first entry of 22 takes it, and the
  // newer one arrives during that walk, so it can land in the entry just
  // left, ahead of the older one.
  task reused_entry_round(int ahead, int behind);
    logic [31:0] ends [2];
    logic [31:0] seen;
    int unsigned start;
    int base;
    segments(0, 21, 24, 8, 0);
    segments(1, 22, 40, 8, 0);
    segments(0, 23, 40, 8, 0);
    ends[0] = model.descs[model.conn_list[21][9]].end_seq;
    ends[1] = model.descs[model.conn_list[21][19]].end_seq;
    base = model.free_desc();

    model.begin_group();
    void'(ack_model(23, model.conn_nxt[23]));
    for (int i = 0; i < ahead; i++)
      void'(ack_model(22, model.conn_nxt[22]));
    void'(ack_model(21, ends[0]));
    for (int i = 0; i < behind; i++)
      void'(ack_model(22, model.conn_nxt[22]));
    acks_drained();
    start = cycle;
    seen = 0;
    while (seen < base + 40 && cycle - start < 1000)
      reg_read(REG_FREE_DESC, seen);
    if (seen >= base + 80)
      fail($sformatf("reused entry round %0d %0d: both blocking walks ended before the newer acknowledgment was sent",
                     ahead, behind));
    void'(ack_model(21, ends[1]));
    settle($sformatf("newer acknowledgment in a reused entry, %0d entries ahead of the older and %0d behind", ahead,
                     behind));
    model.end_group();
    conn_check(21, "after a reused entry");
    void'(ack_model(21, model.conn_nxt[21]));
    settle("after a reused entry");
  endtask

  // settle when one acknowledgment may have been accepted or dropped
  task settle_either(toe_model first, toe_model second, string where);
    logic [31:0] accepted;
    logic [31:0] dropped;
    int unsigned start;
    acks_drained();
    start = cycle;
    reg_read(REG_ACK_ACCEPTED, accepted);
    reg_read(REG_ACK_DROPPED, dropped);
    while (accepted + dropped != first.count_accepted + first.count_dropped && cycle - start < 2000) begin
      reg_read(REG_ACK_ACCEPTED, accepted);
      reg_read(REG_ACK_DROPPED, dropped);
    end
    if (accepted == first.count_accepted && dropped == first.count_dropped)
      model = first;
    else if (accepted == second.count_accepted && dropped == second.count_dropped)
      model = second;
    else
      fail($sformatf("%s: ACK_ACCEPTED %0d and ACK_DROPPED %0d, expected %0d and %0d or %0d and %0d", where, accepted,
                     dropped, first.count_accepted, first.count_dropped, second.count_accepted, second.count_dropped));
    settle(where);
  endtask

  task test_ack();
    int desc;
    int rate;
    int block;
    int held [2];
    int ticket;
    int accepted;
    logic [31:0] ends [$];
    cycle_limit = 60000;

    // every outcome of the table
    conn_open(5, 32'd1000);
    for (int i = 0; i < 10; i++)
      segment(i % 2, 5, 100, 2, desc);
    void'(ack_model(77, 32'd1500));
    void'(ack_model(77, 32'd0));
    void'(ack_model(5, 32'd1000));
    void'(ack_model(5, 32'd999));
    void'(ack_model(5, 32'd2001));
    void'(ack_model(5, 32'd1000 + 32'h8000_0000));
    void'(ack_model(5, 32'd1050));
    void'(ack_model(5, 32'd1050));
    settle("acknowledgment outcomes");
    conn_check(5, "inside the first segment");
    void'(ack_model(5, 32'd1100));
    void'(ack_model(5, 32'd1350));
    settle("acknowledgment outcomes");
    conn_check(5, "after partial acknowledgments");
    void'(ack_model(5, 32'd2000));
    void'(ack_model(5, 32'd2000));
    void'(ack_model(5, 32'd2001));
    void'(ack_model(5, 32'd1999));
    settle("acknowledgment of the whole list");
    conn_check(5, "empty list");

    // sequence numbers across the wrap
    conn_open(6, 32'hFFFF_FF00);
    for (int i = 0; i < 6; i++)
      segment(i % 2, 6, 100, 2, desc);
    void'(ack_model(6, 32'hFFFF_FFC8));
    void'(ack_model(6, 32'h0000_0000));
    settle("across the wrap");
    conn_check(6, "across the wrap");
    void'(ack_model(6, 32'h0000_0090));
    void'(ack_model(6, 32'hFFFF_FFFF));
    void'(ack_model(6, 32'h0000_0159));
    void'(ack_model(6, 32'h0000_0158));
    settle("across the wrap");
    conn_check(6, "across the wrap");
    conn_open(7, 32'h8000_0000);
    segment(0, 7, 1000, 5, desc);
    void'(ack_model(7, 32'h0000_0000));
    void'(ack_model(7, 32'h7FFF_FFFF));
    void'(ack_model(7, 32'h8000_03E8));
    settle("half the sequence space away");

    // back-to-back acknowledgments for one connection and for two
    conn_open(8, 32'h0000_8000);
    segments(0, 8, 8, 50, 0);
    void'(ack_model(8, model.descs[model.conn_list[8][1]].end_seq));
    void'(ack_model(8, model.descs[model.conn_list[8][4]].end_seq));
    void'(ack_model(8, model.conn_nxt[8]));
    settle("back-to-back acknowledgments");
    conn_check(8, "back-to-back acknowledgments");
    segments(0, 8, 6, 50, 0);
    segments(1, 5, 6, 50, 0);
    model.begin_group();
    for (int i = 0; i < 6; i++) begin
      void'(ack_model(8, model.descs[model.conn_list[8][0]].end_seq));
      void'(ack_model(5, model.descs[model.conn_list[5][0]].end_seq));
    end
    settle("interleaved acknowledgments");
    model.end_group();
    conn_check(5, "interleaved acknowledgments");
    conn_check(8, "interleaved acknowledgments");

    // a queued acknowledgment is not lost when later ones arrive
    conn_open(11, 32'd1000);
    segments(0, 11, 20, 100, 2);
    segments(1, 11, 20, 100, 2);
    void'(ack_model(11, 32'd3500));
    void'(ack_model(11, 32'd5000));
    void'(ack_model(11, 32'd3000));
    void'(ack_model(11, 32'd9000));
    settle("acknowledgments 5000, 3000 and 9000 behind a walk");
    conn_check(11, "acknowledgments 5000, 3000 and 9000 behind a walk");

    // the younger acknowledgment takes a queue entry freed by another
    // connection, ahead of the older one, and must still wait its turn
    conn_open(18, 32'd1000);
    conn_open(19, 32'd7000);
    segments(0, 18, 20, 100, 2);
    segments(1, 18, 20, 100, 2);
    segment(0, 19, 100, 2, desc);
    model.begin_group();
    void'(ack_model(18, 32'd3500));
    void'(ack_model(19, 32'd7100));
    void'(ack_model(18, 32'd5000));
    tick(12);
    void'(ack_model(18, 32'd3000));
    void'(ack_model(18, 32'd9000));
    settle("acknowledgment in a reused queue entry");
    model.end_group();
    conn_check(18, "acknowledgment in a reused queue entry");

    // eight queued behind one walk, then behind two
    conn_open(12, 32'h0001_0000);
    conn_open(16, 32'h0016_0000);
    segments(0, 12, 64, 10, 0);
    queue_depth_round(12, -1, 9);
    segments(0, 12, 64, 10, 0);
    segments(1, 16, 64, 10, 0);
    model.begin_group();
    queue_depth_round(12, 16, ENGINES > 1 ? 10 : 9);
    model.end_group();

    // a closed connection drops an acknowledgment equal to its una
    conn_close(16);
    void'(ack_model(16, model.conn_una[16]));
    settle("acknowledgment of a closed connection at its una");
    settle("queue of eight");
    conn_check(12, "queue of eight");

    // queue entries reused out of arrival order
    conn_open(21, 32'h0021_0000);
    conn_open(22, 32'h0022_0000);
    conn_open(23, 32'h0023_0000);
    for (int ahead = 1; ahead <= 4; ahead++) begin
      reused_entry_round(ahead, 0);
      reused_entry_round(ahead, 2);
    end

    // CLOSE in every cycle of a walk; an acknowledgment accepted by the
    // CLOSE's first request cycle is walked first
    for (int offset = 0; offset <= 18; offset++) begin
      toe_model closed_first;
      int ack_ticket;
      int close_ticket;
      conn_open(20, 32'h2000_0000 + offset * 32'h1000);
      segments(offset % 2, 20, 6, 40, 0);
      closed_first = model.clone();
      closed_first.close_conn(20);
      void'(closed_first.ack(20, model.descs[model.conn_list[20][2]].end_seq));
      ack_ticket = ack_model(20, model.descs[model.conn_list[20][2]].end_seq);
      tick(offset);
      conn_ctrl(CONN_CLOSE, 20, close_ticket);
      if (ack_side(ack_ticket, close_ticket) == -1)
        settle($sformatf("CLOSE %0d cycles after an acknowledgment", offset));
      else
        settle_either(model, closed_first, $sformatf("CLOSE %0d cycles after an acknowledgment", offset));
      conn_check(20, "closed during a walk");
    end

    // CLOSE with five listed descriptors, two of them held
    conn_open(13, 32'h1300_0000);
    segments(0, 13, 5, 64, 1);
    held[0] = model.conn_list[13][1];
    held[1] = model.conn_list[13][3];
    cmd_expect(1, hold_request(held[0], 13, model.descs[held[0]].seq), ST_OK);
    cmd_expect(0, hold_request(held[1], 13, model.descs[held[1]].seq), ST_OK);
    conn_open(13, 32'h7777_0000);
    conn_check(13, "after OPEN of an open connection");
    conn_close(13);
    settle("CLOSE with five listed");
    conn_check(13, "CLOSE with five listed");
    cmd_expect(0, release_request(held[0]), ST_OK);
    settle("first held descriptor released");
    cmd_expect(1, release_request(held[1]), ST_OK);
    settle("second held descriptor released");
    reg_model_write(REG_ERROR, 32'd7);
    conn_open(13, 32'h1400_0000);
    segment(0, 13, 10, 0, desc);
    conn_check(13, "opened again");

    // POST to a tail in a block of another size, in both orders
    for (int round = 0; round < 2; round++) begin
      conn_open(14 + round, 32'h0E00_0000);
      alloc(0, round == 0 ? 3 : 0, block);
      post(0, 14 + round, round == 0 ? 200 : 20, block, round == 0 ? 3 : 0, desc);
      alloc(1, round == 0 ? 0 : 3, block);
      post(1, 14 + round, round == 0 ? 20 : 200, block, round == 0 ? 0 : 3, desc);
      for (int i = 0; i < 2; i++) begin
        int d;
        d = model.conn_list[14 + round][i];
        cmd_expect(i, hold_request(d, 14 + round, model.descs[d].seq), ST_OK);
        cmd_expect(1 - i, release_request(d), ST_OK);
      end
      if (round == 0)
        void'(ack_model(14, model.conn_nxt[14]));
      else begin
        void'(ack_model(15, model.descs[model.conn_list[15][0]].end_seq));
        void'(ack_model(15, model.conn_nxt[15]));
      end
      settle("blocks of two sizes");
      for (int i = 0; i < 2; i++) begin
        int d;
        d = model.freed_log[model.freed_log.size() - 1 - i];
        cmd_expect(i, free_request(model.descs[d].block, model.descs[d].order), ST_ERROR);
      end
      alloc(0, 3, block);
      free(0, block, 3);
      alloc(1, 0, block);
      free(1, block, 0);
      check_units("blocks of two sizes");
    end

    // retirement rates
    reset_block();
    for (int c = 0; c < 5; c++)
      conn_open(40 + c, 32'h4000_0000 * c + 32'h100);
    for (int i = 0; i < 64; i++)
      void'(cmd_push_expect(0, alloc_request(0), model.execute(alloc_request(0))));
    for (int i = 0; i < 7; i++)
      void'(cmd_push_expect(0, alloc_request(6), model.execute(alloc_request(6))));
    cmd_wait_all(0);
    segments(1, 41, 64, 32, 0);
    for (int i = 0; i < 64; i++) begin
      cmd_req_t r;
      r = post_request(40, model.conn_nxt[40], 32, i, 0);
      void'(cmd_push_expect(0, r, model.execute(r)));
    end
    for (int i = 0; i < 7; i++)
      void'(cmd_push_expect(0, free_request(64 + 64 * i, 6), model.execute(free_request(64 + 64 * i, 6))));
    cmd_wait_all(0);
    timed_retire("two connections in units 0 to 63 and 512 to 575", '{40, 41}, rate);
    if (rate < 450)
      fail($sformatf("two connections of 64 segments retired at %0d per 1000 cycles, expected at least 450", rate));
    for (int c = 0; c < 4; c++)
      segments(c % 2, 40 + c, 64, 20, 0);
    timed_retire("four connections of 64 segments of 32 bytes", '{40, 41, 42, 43}, rate);
    if (rate < 450)
      fail($sformatf("four connections of 64 segments retired at %0d per 1000 cycles, expected at least 450", rate));
    for (int c = 0; c < 4; c++)
      segments(c % 2, 40 + c, 64, 64, 1);
    timed_retire("four connections of 64 segments of 64 bytes", '{40, 41, 42, 43}, rate);
    for (int per = 1; per <= 2; per++) begin
      int queue_conns [$];
      segments(0, 44, 64, 20, 0);
      segments(1, 44, 64, 20, 0);
      ends.delete();
      foreach (model.conn_list[44][i])
        if ((i + 1) % per == 0)
          ends.push_back(model.descs[model.conn_list[44][i]].end_seq);
      begin
        int first;
        int freed;
        int unsigned start;
        int unsigned finish;
        logic [31:0] seen;
        int t;
        freed = model.free_desc();
        foreach (ends[i]) begin
          t = ack_model(44, ends[i]);
          if (i == 0)
            first = t;
        end
        freed = model.free_desc() - freed;
        acks_drained();
        start = ack_accept_cycle.exists(first) ? ack_accept_cycle[first] : cycle;
        seen = 0;
        finish = start;
        while (seen != model.free_desc() && cycle - start < 4000) begin
          t = reg_push(1'b0, REG_FREE_DESC, 32'd0);
          reg_wait(t, seen);
          finish = reg_done_cycle.exists(t) ? reg_done_cycle[t] : cycle;
        end
        note($sformatf("%0d segments an acknowledgment: %0d descriptors freed in %0d cycles, %0d per 1000 cycles",
                       per, freed, finish - start, freed * 1000 / int'(finish - start + 1)));
        settle("segments an acknowledgment");
      end
    end
  endtask

  // acknowledgment of the head while a POST appends to the same list
  int ack_post_first [2] = '{0, 0};

  task ack_post_round(int offset);
    int block;
    int early;
    int ticket;
    bit done;
    cmd_req_t r;
    cmd_rsp_t seen;
    cmd_rsp_t r_post_first;
    cmd_rsp_t r_ack_first;
    toe_model post_first;
    toe_model ack_first;
    logic [31:0] upto;
    segments(offset & 1, 78, 3, 30, 0);
    alloc(0, 0, block);
    r = post_request(78, model.conn_nxt[78], 25, block, 0);
    upto = model.descs[model.conn_list[78][0]].end_seq;
    post_first = model.clone();
    r_post_first = post_first.execute(r);
    void'(post_first.ack(78, upto));
    ack_first = model.clone();
    void'(ack_first.ack(78, upto));
    r_ack_first = ack_first.execute(r);

    early = offset < 0 ? ack_push(78, upto) : 0;
    tick(-offset);
    ticket = cmd_push(0, r);
    tick(offset);
    early = offset < 0 ? early : ack_push(78, upto);
    cmd_wait(0, ticket, seen, done);
    ack_post_first[seen == r_ack_first]++;
    if (seen == r_post_first)
      model = post_first;
    else if (seen == r_ack_first)
      model = ack_first;
    else
      fail($sformatf("POST %0d cycles before an acknowledgment of the head: %s, expected %s or %s", offset,
                     rsp_text(seen), rsp_text(r_post_first), rsp_text(r_ack_first)));
    settle($sformatf("acknowledgment of the head %0d cycles after a POST to the tail", offset));
    conn_check(78, "acknowledgment of the head against a POST");
    void'(ack_model(78, model.conn_nxt[78]));
    settle("acknowledgment of the head against a POST");
  endtask

  // CLOSE against queued acknowledgments. Those accepted by the CLOSE's
  // first request cycle go first, any number of those accepted until its
  // reg_ack may, and the rest are dropped.
  task close_queued_round(int offset);
    logic [31:0] acks [4];
    int tickets [4];
    toe_model options [$];
    toe_model allowed [$];
    toe_model option;
    int ticket;
    int first;
    int last;
    logic [31:0] unused;
    conn_open(74, 32'h7400_0000 + 32'h1000 * offset);
    segments(offset & 1, 74, 48, 20, 0);
    acks[0] = model.descs[model.conn_list[74][31]].end_seq;
    acks[1] = model.descs[model.conn_list[74][40]].end_seq;
    acks[2] = acks[1];
    acks[3] = model.conn_nxt[74];
    for (int k = 0; k <= 4; k++) begin
      option = model.clone();
      for (int i = 0; i < k; i++)
        void'(option.ack(74, acks[i]));
      option.close_conn(74);
      for (int i = k; i < 4; i++)
        void'(option.ack(74, acks[i]));
      options.push_back(option);
    end

    foreach (acks[i])
      tickets[i] = ack_push(74, acks[i]);
    tick(offset);
    ticket = reg_push(1'b1, REG_CONN_CTRL, {22'd0, CONN_CLOSE, 8'd74});
    reg_wait(ticket, unused);
    acks_drained();
    first = 0;
    last = 4;
    foreach (tickets[i]) begin
      if (ack_side(tickets[i], ticket) < 0)
        first = i + 1;
      if (ack_side(tickets[i], ticket) > 0 && last > i)
        last = i;
    end
    for (int k = first; k <= last; k++)
      allowed.push_back(options[k]);
    settle_among(allowed, $sformatf("CLOSE %0d cycles after four queued acknowledgments, %0d to %0d walked first",
                                    offset, first, last));
    conn_check(74, "closed with acknowledgments queued");
  endtask

  // POST with one descriptor being freed and none on the stack
  task post_empty_stack_round(int offset);
    int block;
    int desc;
    int early;
    int ticket;
    bit done;
    cmd_req_t r;
    cmd_rsp_t seen;
    cmd_rsp_t r_ok;
    cmd_rsp_t r_nospace;
    toe_model ack_first;
    toe_model post_first;
    logic [31:0] upto;
    alloc(0, 0, block);
    r = post_request(75, model.conn_nxt[75], 8, block, 0);
    upto = model.descs[model.conn_list[75][0]].end_seq;
    post_first = model.clone();
    r_nospace = post_first.execute(r);
    void'(post_first.ack(75, upto));
    ack_first = model.clone();
    void'(ack_first.ack(75, upto));
    r_ok = ack_first.execute(r);

    early = offset < 0 ? cmd_push(1, r) : 0;
    tick(-offset);
    void'(ack_push(75, upto));
    tick(offset);
    ticket = offset < 0 ? early : cmd_push(1, r);
    cmd_wait(1, ticket, seen, done);
    if (seen == r_ok)
      model = ack_first;
    else if (seen == r_nospace)
      model = post_first;
    else
      fail($sformatf("POST %0d cycles from the last free descriptor's retirement: %s, expected %s or %s", offset,
                     rsp_text(seen), rsp_text(r_ok), rsp_text(r_nospace)));
    settle("POST against the last free descriptor");
    if (model.free_desc() > 0)
      post(1, 75, 8, block, 0, desc);
    reg_check(REG_FREE_DESC, "with every descriptor listed again");
  endtask

  // ALLOC after a RELEASE, queued behind it or sent after its response
  task release_alloc_round(int release_ch, int alloc_ch, int conn, inout int held);
    cmd_rsp_t seen;
    cmd_rsp_t released;
    cmd_rsp_t expected;
    bit done;
    int ticket;
    int reg_ticket;
    int block;
    logic [31:0] free_desc;
    block = model.descs[held].block;
    released = model.execute(release_request(held));
    expected = model.execute(alloc_request(6));
    ticket = cmd_push_expect(release_ch, release_request(held), released);
    ticket = release_ch == alloc_ch ? cmd_push(alloc_ch, alloc_request(6)) : ticket;
    if (release_ch != alloc_ch) begin
      cmd_wait(release_ch, ticket, seen, done);
      ticket = cmd_push(alloc_ch, alloc_request(6));
      reg_ticket = reg_push(1'b0, REG_FREE_DESC, 32'd0);
      reg_wait(reg_ticket, free_desc);
      if (free_desc != model.free_desc())
        fail($sformatf("FREE_DESC read right after a RELEASE's response: %0d, expected %0d", free_desc,
                       model.free_desc()));
    end
    cmd_wait(alloc_ch, ticket, seen, done);
    if (done && seen != expected)
      fail($sformatf("ALLOC on %s after a RELEASE on %s: %s, expected %s", channel_name(alloc_ch),
                     channel_name(release_ch), rsp_text(seen), rsp_text(expected)));
    settle("ALLOC after a RELEASE");

    // list, hold and unlist the block again
    post(release_ch, conn, 1, block, 6, held);
    cmd_expect(alloc_ch, hold_request(held, conn, model.descs[held].seq), ST_OK);
    void'(ack_model(conn, model.conn_nxt[conn]));
    settle("held block unlisted again");
  endtask

  // six acknowledgments of connection 64 and then one of 65 wait behind a
  // walk of 66, while net_cmd POSTs to 64 and dma_cmd POSTs to 65 take their
  // locks in turn. When the walk ends, each entry must wait for its own
  // connection's lock, wherever it stands in the queue.
  task queued_behind_locks_round(int walk);
    int posts;
    int blocks [$];
    cmd_rsp_t expected;
    logic [31:0] seq;
    posts = walk / 3 + 4;
    for (int i = 0; i < 2 * posts; i++) begin
      expected = model.execute(alloc_request(0));
      void'(cmd_push_expect(i % 2, alloc_request(0), expected));
      blocks.push_back(expected.block);
    end
    cmd_wait_all(0);
    cmd_wait_all(1);
    segments(0, 66, walk, 8, 0);
    segments(1, 65, 2, 8, 0);

    // with more than one engine the walks of 66 and 65 free in either order
    model.begin_group();
    void'(ack_model(66, model.conn_nxt[66]));
    for (int i = 0; i < 6; i++)
      void'(ack_model(64, model.conn_una[64]));
    void'(ack_model(65, model.descs[model.conn_list[65][0]].end_seq));
    model.end_group();
    for (int ch = 0; ch < 2; ch++) begin
      seq = model.conn_nxt[64 + ch];
      for (int i = 0; i < posts; i++) begin
        void'(cmd_push_expect(ch, post_request(64 + ch, seq, 8, blocks[ch * posts + i], 0), '0, EXPECT_POST_FREE));
        seq = seq + 8;
      end
    end
    settle($sformatf("queued acknowledgments behind a walk of %0d and two POST streams", walk));
    conn_check(64, "after POSTs against queued duplicates");
    conn_check(65, "after POSTs against a queued acknowledgment");
    model.begin_group();
    void'(ack_model(64, model.conn_nxt[64]));
    void'(ack_model(65, model.conn_nxt[65]));
    model.end_group();
    settle("queued acknowledgments behind locks, lists emptied");
  endtask

  // requests that meet
  task test_race();
    int desc;
    int block;
    int holder;
    cmd_rsp_t rsp;
    cycle_limit = 60000;
    conn_open(70, 32'h7000_0000);
    conn_open(71, 32'h7100_0000);
    conn_open(72, 32'h7200_0000);

    // ALLOC while a retirement frees a block
    alloc(0, 0, block);
    alloc(0, 0, block);
    for (int offset = -4; offset <= 12; offset++) begin
      toe_model ack_first;
      toe_model alloc_first;
      cmd_rsp_t r1;
      cmd_rsp_t r2;
      cmd_rsp_t seen;
      bit done;
      int ticket;
      segment(0, 70, 30, 0, desc);
      ack_first = model.clone();
      void'(ack_first.ack(70, ack_first.conn_nxt[70]));
      r1 = ack_first.execute(alloc_request(0));
      alloc_first = model.clone();
      r2 = alloc_first.execute(alloc_request(0));
      void'(alloc_first.ack(70, alloc_first.conn_nxt[70]));
      if (offset < 0) begin
        ticket = cmd_push(1, alloc_request(0));
        tick(-offset);
        void'(ack_push(70, model.conn_nxt[70]));
      end
      else begin
        void'(ack_push(70, model.conn_nxt[70]));
        tick(offset);
        ticket = cmd_push(1, alloc_request(0));
      end
      cmd_wait(1, ticket, seen, done);
      if (seen == r1)
        model = ack_first;
      else if (seen == r2)
        model = alloc_first;
      else
        fail($sformatf("ALLOC %0d cycles after a retirement: %s, expected %s or %s", offset, rsp_text(seen),
                       rsp_text(r1), rsp_text(r2)));
      settle("ALLOC against a retirement");
      free(1, seen.block, 0);
    end

    // POST on both channels for one connection
    for (int offset = -3; offset <= 3; offset++) begin
      int blocks [2];
      alloc(0, 1, blocks[0]);
      alloc(0, 1, blocks[1]);
      cmd_pair(post_request(71, model.conn_nxt[71], 40, blocks[0], 1),
               post_request(71, model.conn_nxt[71], 50, blocks[1], 1), offset, "POST of one number on both channels");
      conn_check(71, "POSTs on both channels");
      alloc(0, 1, blocks[0]);
      alloc(0, 1, blocks[1]);
      cmd_pair(post_request(71, model.conn_nxt[71], 40, blocks[0], 1),
               post_request(71, model.conn_nxt[71] + 40, 50, blocks[1], 1), offset, "chained POSTs on both channels");
      conn_check(71, "chained POSTs on both channels");
    end
    void'(ack_model(71, model.conn_nxt[71]));
    settle("after POSTs on both channels");

    // HOLD of a descriptor that an acknowledgment covers
    for (int offset = -3; offset <= 8; offset++) begin
      toe_model hold_first;
      toe_model ack_first;
      cmd_rsp_t r1;
      cmd_rsp_t r2;
      cmd_rsp_t seen;
      cmd_req_t h;
      bit done;
      int ticket;
      logic [31:0] upto;
      segments(offset & 1, 72, 3, 30, 0);
      holder = model.conn_list[72][1];
      upto = model.descs[holder].end_seq;
      h = hold_request(holder, 72, model.descs[holder].seq);
      hold_first = model.clone();
      r1 = hold_first.execute(h);
      void'(hold_first.ack(72, upto));
      ack_first = model.clone();
      void'(ack_first.ack(72, upto));
      r2 = ack_first.execute(h);
      if (offset < 0) begin
        ticket = cmd_push(0, h);
        tick(-offset);
        void'(ack_push(72, upto));
      end
      else begin
        void'(ack_push(72, upto));
        tick(offset);
        ticket = cmd_push(0, h);
      end
      cmd_wait(0, ticket, seen, done);
      if (seen == r1)
        model = hold_first;
      else if (seen == r2)
        model = ack_first;
      else
        fail($sformatf("HOLD %0d cycles after its acknowledgment: %s, expected %s or %s", offset, rsp_text(seen),
                       rsp_text(r1), rsp_text(r2)));
      settle("HOLD against its acknowledgment");
      if (seen.status == ST_OK) begin
        cmd_expect(1, release_request(holder), ST_OK);
        settle("RELEASE after the acknowledgment");
      end
      void'(ack_model(72, model.conn_nxt[72]));
      settle("HOLD against its acknowledgment");
    end

    // RELEASE of a listed descriptor around its acknowledgment
    for (int offset = -4; offset <= 8; offset++) begin
      toe_model release_first;
      cmd_rsp_t seen;
      bit done;
      int ticket;
      logic [31:0] upto;
      segments(0, 72, 2, 30, 0);
      holder = model.conn_list[72][0];
      upto = model.descs[holder].end_seq;
      cmd_expect(1, hold_request(holder, 72, model.descs[holder].seq), ST_OK);
      // either order frees the descriptor once and leaves the same state
      release_first = model.clone();
      void'(release_first.execute(release_request(holder)));
      void'(release_first.ack(72, upto));
      if (offset < 0) begin
        ticket = cmd_push(1, release_request(holder));
        tick(-offset);
        void'(ack_push(72, upto));
      end
      else begin
        void'(ack_push(72, upto));
        tick(offset);
        ticket = cmd_push(1, release_request(holder));
      end
      cmd_wait(1, ticket, seen, done);
      if (seen.status != ST_OK || seen.desc != holder)
        fail($sformatf("RELEASE %0d cycles after its acknowledgment: %s", offset, rsp_text(seen)));
      model = release_first;
      settle("RELEASE against its acknowledgment");
      void'(ack_model(72, model.conn_nxt[72]));
      settle("RELEASE against its acknowledgment");
    end

    // acknowledgment and POST for one connection
    for (int offset = -4; offset <= 8; offset++) begin
      toe_model post_first;
      toe_model ack_first;
      cmd_req_t r;
      cmd_rsp_t seen;
      cmd_rsp_t expected;
      bit done;
      int ticket;
      alloc(0, 0, block);
      r = post_request(71, model.conn_nxt[71], 25, block, 0);
      post_first = model.clone();
      expected = post_first.execute(r);
      void'(post_first.ack(71, post_first.conn_nxt[71]));
      ack_first = model.clone();
      void'(ack_first.ack(71, model.conn_nxt[71] + 25));
      void'(ack_first.execute(r));
      if (offset < 0) begin
        void'(ack_push(71, model.conn_nxt[71] + 25));
        tick(-offset);
        ticket = cmd_push(0, r);
      end
      else begin
        ticket = cmd_push(0, r);
        tick(offset);
        void'(ack_push(71, model.conn_nxt[71] + 25));
      end
      cmd_wait(0, ticket, seen, done);
      if (seen != expected)
        fail($sformatf("POST against an acknowledgment of its end: %s, expected %s", rsp_text(seen),
                       rsp_text(expected)));
      settle_either(post_first, ack_first, $sformatf("acknowledgment %0d cycles after a POST", offset));
      conn_check(71, "acknowledgment against a POST");
      void'(ack_model(71, model.conn_nxt[71]));
      settle("acknowledgment against a POST");
    end

    // acknowledgment of the head and POST to the tail of one list
    conn_open(78, 32'h7800_0000);
    for (int offset = -4; offset <= 10; offset++)
      ack_post_round(offset);
    note($sformatf("POST against an acknowledgment of the head: POST first %0d times, acknowledgment first %0d times",
                   ack_post_first[0], ack_post_first[1]));

    // CLOSE during a POST on that connection
    for (int offset = -3; offset <= 6; offset++) begin
      toe_model post_first;
      toe_model close_first;
      cmd_req_t r;
      cmd_rsp_t r1;
      cmd_rsp_t r2;
      cmd_rsp_t seen;
      bit done;
      int ticket;
      int close_ticket;
      logic [31:0] unused;
      conn_open(73, 32'h7300_0000 + offset * 32'h100);
      segment(1, 73, 30, 0, desc);
      alloc(0, 0, block);
      r = post_request(73, model.conn_nxt[73], 25, block, 0);
      post_first = model.clone();
      r1 = post_first.execute(r);
      post_first.reg_write(REG_CONN_CTRL, {22'd0, CONN_CLOSE, 8'd73});
      close_first = model.clone();
      close_first.reg_write(REG_CONN_CTRL, {22'd0, CONN_CLOSE, 8'd73});
      r2 = close_first.execute(r);
      if (offset < 0) begin
        close_ticket = reg_push(1'b1, REG_CONN_CTRL, {22'd0, CONN_CLOSE, 8'd73});
        tick(-offset);
        ticket = cmd_push(0, r);
      end
      else begin
        ticket = cmd_push(0, r);
        tick(offset);
        close_ticket = reg_push(1'b1, REG_CONN_CTRL, {22'd0, CONN_CLOSE, 8'd73});
      end
      cmd_wait(0, ticket, seen, done);
      reg_wait(close_ticket, unused);
      if (seen == r1)
        model = post_first;
      else if (seen == r2)
        model = close_first;
      else
        fail($sformatf("POST %0d cycles from a CLOSE: %s, expected %s or %s", offset, rsp_text(seen), rsp_text(r1),
                       rsp_text(r2)));
      settle("CLOSE against a POST");
      conn_check(73, "CLOSE against a POST");
      if (seen.status != ST_OK)
        free(0, block, 0);
    end

    // two RELEASEs of one hold, and two HOLDs of the fifteenth
    segment(0, 70, 30, 0, desc);
    for (int offset = -2; offset <= 2; offset++) begin
      cmd_expect(0, hold_request(desc, 70, model.descs[desc].seq), ST_OK);
      cmd_pair(release_request(desc), release_request(desc), offset, "two RELEASEs of one hold");
    end
    for (int i = 0; i < 14; i++)
      cmd_expect(i % 2, hold_request(desc, 70, model.descs[desc].seq), ST_OK);
    cmd_pair(hold_request(desc, 70, model.descs[desc].seq), hold_request(desc, 70, model.descs[desc].seq), 0,
             "two HOLDs of the fifteenth");
    for (int i = 0; i < 15; i++)
      cmd_expect(i % 2, release_request(desc), ST_OK);
    cmd_expect(0, release_request(desc), ST_ERROR);
    void'(ack_model(70, model.conn_nxt[70]));
    settle("after two HOLDs of the fifteenth");

    // CLOSE against queued acknowledgments
    for (int offset = 0; offset <= 12; offset += 2)
      close_queued_round(offset);
    close_queued_round(80);

    // acknowledgments queued behind a walk while both channels hold locks
    conn_open(64, 32'h6400_0000);
    conn_open(65, 32'h6500_0000);
    conn_open(66, 32'h6600_0000);
    for (int walk = 8; walk < 24; walk++)
      queued_behind_locks_round(walk);

    // POST against the retirement that frees the last descriptor
    reset_block();
    conn_open(75, 32'h7500_0000);
    segments(0, 75, 128, 8, 0);
    segments(1, 75, 128, 8, 0);
    for (int offset = -3; offset <= 9; offset++)
      post_empty_stack_round(offset);
    void'(ack_model(75, model.conn_nxt[75]));
    settle("after POSTs against the last free descriptor");

    // ALLOC after a RELEASE, with the buffer otherwise full
    reset_block();
    conn_open(76, 32'h7600_0000);
    for (int i = 0; i < 16; i++)
      alloc(i % 2, 6, block);
    post(0, 76, 1, block, 6, holder);
    cmd_expect(1, hold_request(holder, 76, model.descs[holder].seq), ST_OK);
    void'(ack_model(76, model.conn_nxt[76]));
    settle("buffer full with one held block");
    for (int i = 0; i < 6; i++)
      release_alloc_round(i % 2, i < 2 ? i % 2 : 1 - i % 2, 76, holder);
    settle("ALLOC after a RELEASE");
    test_order();
  endtask
