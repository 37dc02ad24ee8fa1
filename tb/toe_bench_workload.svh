  // all four ports start a segment in group 0 in the same cycle
  task restart_streams(int base);
    wr_mode = '{MODE_IDLE, MODE_IDLE};
    rd_mode = '{MODE_IDLE, MODE_IDLE};
    while (wr_presenting != 0 || rd_presenting != 0)
      tick();
    stream_write(0, base, -1);
    stream_write(1, base + 512, -1);
    stream_read(0, base + 256, -1);
    stream_read(1, base + 768, -1);
  endtask

  // 256 segments on four connections, posted from both channels at once
  task build_connections(int first_conn, int per_conn, int len);
    int blocks [$];
    cmd_rsp_t expected;
    for (int i = 0; i < 4 * per_conn; i++) begin
      expected = model.execute(alloc_request(0));
      void'(cmd_push_expect(0, alloc_request(0), expected));
      blocks.push_back(expected.block);
    end
    cmd_wait_all(0);
    for (int c = 0; c < 4; c++) begin
      logic [31:0] seq;
      seq = model.conn_nxt[first_conn + c];
      for (int i = 0; i < per_conn; i++) begin
        cmd_req_t r;
        r = post_request(first_conn + c, seq, len, blocks[c * per_conn + i], 0);
        void'(cmd_push_expect(c % 2, r, '0, EXPECT_POST_RACE));
        seq = seq + len;
      end
    end
    cmd_wait_all(0);
    cmd_wait_all(1);
  endtask

  task print_latency_table();
    $display("read latency in cycles per bank (bank = 4 x group + slice, group = beat address bits 1:0)");
    $display("bank  group  slice  net_tx min  max   reads  dma_rd min  max   reads");
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < 4; s++)
        $display("%4d  %5d  %5d  %10d  %3d  %6d  %10d  %3d  %6d", 4 * g + s, g, s,
                 lat_count[0][g] > 0 ? lat_min[0][g] : 0, lat_max[0][g], lat_count[0][g],
                 lat_count[1][g] > 0 ? lat_min[1][g] : 0, lat_max[1][g], lat_count[1][g]);
    for (int p = 0; p < 2; p++)
      for (int g = 0; g < 4; g++)
        if (lat_count[p][g] == 0)
          fail($sformatf("no latency measured on %s in group %0d", read_name(p), g));
  endtask

  task test_workload();
    int unsigned window_start;
    int window_beats [4];
    int window_cycles;
    int port_rate;
    int retire_rate;
    int retire_worst;
    int rounds;
    cycle_limit = 30000;
    clear_latency();
    for (int c = 0; c < 4; c++)
      conn_open(100 + c, 32'h1000_0000 * c + 32'hFF00);

    restart_streams(0);
    tick(50);
    window_start = cycle;
    window_beats = beats_moved;

    // build and retire four connections of 64 segments while the streams run
    retire_worst = 1000000;
    rounds = 0;
    while (cycle - window_start < 9000) begin
      build_connections(100, 64, 32);
      timed_retire($sformatf("workload round %0d", rounds), '{100, 101, 102, 103}, retire_rate);
      if (retire_rate < retire_worst)
        retire_worst = retire_rate;
      rounds++;
      restart_streams(4 * rounds);
      for (int i = 0; i < 6; i++) begin
        int desc;
        segment(i % 2, 100 + i % 4, 200, 3, desc);
        cmd_expect(1 - i % 2, hold_request(desc, 100 + i % 4, model.descs[desc].seq), ST_OK);
        cmd_expect(i % 2, release_request(desc), ST_OK);
      end
      model.begin_group();
      for (int c = 0; c < 4; c++)
        void'(ack_model(100 + c, model.conn_nxt[100 + c]));
      settle("workload churn");
      model.end_group();
    end
    while (cycle - window_start < 10200)
      reg_check(REG_FREE_UNITS, "workload");
    window_cycles = int'(cycle - window_start);
    port_rate = 1000;
    for (int p = 0; p < 4; p++) begin
      int rate;
      rate = (beats_moved[p] - window_beats[p]) * 1000 / window_cycles;
      note($sformatf("%s moved %0d beats in %0d cycles, %0d per 1000 cycles",
                     p < 2 ? write_name(p) : read_name(p - 2), beats_moved[p] - window_beats[p], window_cycles, rate));
      if (rate < port_rate)
        port_rate = rate;
    end
    data_idle();

    print_latency_table();
    note($sformatf("retirement timed from the acceptance of the first of four acknowledgments to the acknowledge of the first FREE_DESC read that shows all 256 descriptors free, worst of %0d rounds",
                   rounds));
    $display("FIGURE port_beats_per_kcycle %0d", port_rate);
    $display("FIGURE retire_per_kcycle %0d", retire_worst);
    $display("FIGURE read_latency_max_cycles %0d", lat_max_all);
    if (port_rate < 950)
      fail($sformatf("streaming on all four ports moved %0d beats per 1000 cycles on the slowest port, expected at least 950",
                     port_rate));
    if (retire_worst < 450)
      fail($sformatf("four connections of 64 segments retired at %0d per 1000 cycles, expected at least 450",
                     retire_worst));
  endtask
