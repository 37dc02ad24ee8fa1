  // reset as the design sees it through its two-flop synchroniser; the
  // outputs follow one edge later because each of them comes from a flop
  logic reset_sync1 = 1'b1;
  logic reset_sync2 = 1'b1;
  logic outputs_reset = 1'b0;
  logic outputs_reset_last = 1'b0;
  logic reset_acted = 1'b0;
  int unsigned release_cycle = 0;
  int unsigned reset_entry_cycle = 0;
  int resets_seen = 0;

  wire live = reset_acted && reset_sync2 && !outputs_reset;
  wire quiet = reset_acted && outputs_reset;
  wire entering_reset = reset_sync2 && !reset_sync1;

  always @(posedge clk) begin
    reset_sync1 <= rst_n;
    reset_sync2 <= reset_sync1;
    outputs_reset <= !reset_sync2;
    outputs_reset_last <= outputs_reset;
    if (!reset_sync2)
      reset_acted <= 1'b1;
    if (entering_reset) begin
      resets_seen <= resets_seen + 1;
      reset_entry_cycle <= cycle;
    end
    if (reset_sync2 && outputs_reset)
      release_cycle <= cycle + 1;
  end

  // every ready, valid and acknowledge output is low while in reset
  always @(posedge clk) begin
    if (quiet) begin
      if (net_rx_ready || dma_wr_ready || net_tx_req_ready || dma_rd_req_ready)
        fail($sformatf("data port ready high in reset (net_rx %b dma_wr %b net_tx %b dma_rd %b)",
                       net_rx_ready, dma_wr_ready, net_tx_req_ready, dma_rd_req_ready));
      if (net_tx_rsp_valid || dma_rd_rsp_valid)
        fail("read response valid high in reset");
      if (net_cmd_req_ready || dma_cmd_req_ready || net_cmd_rsp_valid || dma_cmd_rsp_valid)
        fail("command channel ready or valid high in reset");
      if (ack_ready)
        fail("ack_ready high in reset");
      if (reg_ack)
        fail("reg_ack high in reset");
    end
    if (reset_acted && !outputs_reset && outputs_reset_last) begin
      if (!(net_rx_ready && dma_wr_ready && net_tx_req_ready && dma_rd_req_ready))
        fail($sformatf("data port ready low in the first cycle after reset (net_rx %b dma_wr %b net_tx %b dma_rd %b)",
                       net_rx_ready, dma_wr_ready, net_tx_req_ready, dma_rd_req_ready));
    end
  end

  // control ports ready 256 to 300 cycles after reset ends
  logic [2:0] init_seen = '0;
  int unsigned init_cycle [3] = '{0, 0, 0};
  logic [2:0] init_late = '0;
  wire [2:0] init_ready = {ack_ready, dma_cmd_req_ready, net_cmd_req_ready};
  localparam int INIT_EARLIEST = 256;
  localparam int INIT_LIMIT = 300;

  // reset ends at the edge that starts the cycle before release_cycle
  function automatic int since_reset_end(int unsigned when);
    return int'(when - release_cycle) + 1;
  endfunction

  function automatic string control_name(int i);
    return i == 2 ? "ack" : (i == 1 ? "dma_cmd" : "net_cmd");
  endfunction

  always @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (live && init_ready[i] && !init_seen[i]) begin
        init_seen[i] = 1'b1;
        init_cycle[i] = cycle;
        if (since_reset_end(cycle) < INIT_EARLIEST)
          fail($sformatf("%s ready rose %0d cycles after reset ended, expected at least %0d", control_name(i),
                         since_reset_end(cycle), INIT_EARLIEST));
      end
      if (live && !init_seen[i] && !init_late[i] && since_reset_end(cycle) >= INIT_LIMIT) begin
        init_late[i] = 1'b1;
        fail($sformatf("%s ready still low %0d cycles after reset ended", control_name(i), since_reset_end(cycle)));
      end
      if (entering_reset) begin
        init_seen[i] = 1'b0;
        init_late[i] = 1'b0;
      end
    end
    if (live && reg_ack && since_reset_end(cycle) < INIT_EARLIEST)
      fail($sformatf("reg_ack %0d cycles after reset ended, expected none before %0d", since_reset_end(cycle),
                     INIT_EARLIEST));
  end

  // command channels: 0 is net_cmd, 1 is dma_cmd
  logic [1:0] cmd_req_valid = '0;
  cmd_req_t cmd_req_bus [2] = '{default: '0};
  logic [1:0] cmd_rsp_ready = '0;
  wire [1:0] cmd_req_ready = {dma_cmd_req_ready, net_cmd_req_ready};
  wire [1:0] cmd_rsp_valid = {dma_cmd_rsp_valid, net_cmd_rsp_valid};
  cmd_rsp_t cmd_rsp_bus [2];

  assign net_cmd_req_valid = cmd_req_valid[0];
  assign net_cmd_req_op = cmd_req_bus[0].op;
  assign net_cmd_req_order = cmd_req_bus[0].order;
  assign net_cmd_req_block = cmd_req_bus[0].block;
  assign net_cmd_req_conn = cmd_req_bus[0].conn;
  assign net_cmd_req_seq = cmd_req_bus[0].seq;
  assign net_cmd_req_len = cmd_req_bus[0].len;
  assign net_cmd_req_offset = cmd_req_bus[0].offset;
  assign net_cmd_req_fin = cmd_req_bus[0].fin;
  assign net_cmd_req_desc = cmd_req_bus[0].desc;
  assign net_cmd_rsp_ready = cmd_rsp_ready[0];
  assign cmd_rsp_bus[0] = {net_cmd_rsp_status, net_cmd_rsp_block, net_cmd_rsp_order, net_cmd_rsp_desc,
                           net_cmd_rsp_offset, net_cmd_rsp_len, net_cmd_rsp_seq, net_cmd_rsp_fin};

  assign dma_cmd_req_valid = cmd_req_valid[1];
  assign dma_cmd_req_op = cmd_req_bus[1].op;
  assign dma_cmd_req_order = cmd_req_bus[1].order;
  assign dma_cmd_req_block = cmd_req_bus[1].block;
  assign dma_cmd_req_conn = cmd_req_bus[1].conn;
  assign dma_cmd_req_seq = cmd_req_bus[1].seq;
  assign dma_cmd_req_len = cmd_req_bus[1].len;
  assign dma_cmd_req_offset = cmd_req_bus[1].offset;
  assign dma_cmd_req_fin = cmd_req_bus[1].fin;
  assign dma_cmd_req_desc = cmd_req_bus[1].desc;
  assign dma_cmd_rsp_ready = cmd_rsp_ready[1];
  assign cmd_rsp_bus[1] = {dma_cmd_rsp_status, dma_cmd_rsp_block, dma_cmd_rsp_order, dma_cmd_rsp_desc,
                           dma_cmd_rsp_offset, dma_cmd_rsp_len, dma_cmd_rsp_seq, dma_cmd_rsp_fin};

  function automatic string channel_name(int ch);
    return ch == 0 ? "net_cmd" : "dma_cmd";
  endfunction

  cmd_req_t cmd_queue [2][$];
  int cmd_queue_ticket [2][$];
  int cmd_next_ticket [2] = '{1, 1};
  logic [1:0] cmd_presenting = '0;
  logic [1:0] cmd_present_ready = '0;
  int cmd_present_ticket [2] = '{0, 0};
  int cmd_ready_percent [2] = '{100, 100};
  int cmd_ready_stall [2] = '{0, 0};

  always @(negedge clk) begin
    for (int ch = 0; ch < 2; ch++) begin
      if (cmd_presenting[ch] && cmd_present_ready[ch]) begin
        void'(cmd_queue[ch].pop_front());
        void'(cmd_queue_ticket[ch].pop_front());
        cmd_presenting[ch] = 1'b0;
      end
      if (!cmd_presenting[ch] && cmd_queue[ch].size() > 0) begin
        cmd_presenting[ch] = 1'b1;
        cmd_req_bus[ch] = cmd_queue[ch][0];
        cmd_present_ticket[ch] = cmd_queue_ticket[ch][0];
      end
      cmd_req_valid[ch] = cmd_presenting[ch];
      cmd_present_ready[ch] = cmd_req_ready[ch];
      if (cmd_ready_stall[ch] > 0) begin
        cmd_ready_stall[ch]--;
        cmd_rsp_ready[ch] = 1'b0;
      end
      else
        cmd_rsp_ready[ch] = chance(1 + ch, cmd_ready_percent[ch]);
    end
  end

  typedef struct {
    int ticket;
    cmd_req_t req;
    int unsigned accepted;
  } cmd_pending_t;

  cmd_pending_t cmd_pending [2][$];
  cmd_rsp_t cmd_done_rsp [int];
  cmd_req_t cmd_done_req [int];
  int unsigned cmd_done_accepted [int];
  int unsigned cmd_done_cycle [int];
  logic [1:0] cmd_rsp_waiting = '0;
  cmd_rsp_t cmd_rsp_held [2] = '{default: '0};
  int cmd_responses [2] = '{0, 0};

  function automatic int cmd_key(int ch, int ticket);
    return ch * 16777216 + ticket;
  endfunction

  function automatic void check_rsp_shape(int ch, cmd_req_t q, cmd_rsp_t r);
    string where;
    logic [76:0] fields;
    where = $sformatf("%s response to %s (%s)", channel_name(ch), req_text(q), rsp_text(r));
    fields = {r.block, r.order, r.desc, r.offset, r.len, r.seq, r.fin};
    if (r.status != ST_OK && fields != '0)
      fail({where, ": fields not 0 with a status other than OK"});
    if (q.op > OP_RELEASE && r.status != ST_ERROR)
      fail({where, ": unknown operation code not answered with ERROR"});
    if (r.status == ST_OK) begin
      case (q.op)
        OP_ALLOC: begin
          if ({r.desc, r.offset, r.len, r.seq, r.fin} != '0)
            fail({where, ": ALLOC returned a field it does not use"});
          if (r.order != q.order)
            fail({where, ": ALLOC returned another order than the requested one"});
          if ((r.block & ((10'd1 << r.order) - 10'd1)) != 0)
            fail({where, ": ALLOC returned an unaligned block"});
        end
        OP_FREE:
          if (fields != '0)
            fail({where, ": FREE returned a field"});
        OP_POST:
          if ({r.block, r.order, r.offset, r.len, r.seq, r.fin} != '0)
            fail({where, ": POST returned a field other than the descriptor"});
        OP_HOLD:
          if (r.desc != q.desc)
            fail({where, ": HOLD returned another descriptor"});
        OP_RELEASE:
          if ({r.block, r.order, r.offset, r.len, r.seq, r.fin} != '0 || r.desc != q.desc)
            fail({where, ": RELEASE returned a field other than its descriptor"});
        default: ;
      endcase
    end
    if (r.status == ST_NOSPACE && q.op != OP_ALLOC && q.op != OP_POST)
      fail({where, ": NOSPACE from an operation that cannot return it"});
    if (r.status == ST_STALE && q.op != OP_HOLD)
      fail({where, ": STALE from an operation other than HOLD"});
  endfunction

  always @(posedge clk) begin
    for (int ch = 0; ch < 2; ch++) begin
      if (live) begin
        if (cmd_rsp_waiting[ch] && (!cmd_rsp_valid[ch] || cmd_rsp_bus[ch] != cmd_rsp_held[ch]))
          fail($sformatf("%s response changed before it was taken: held %s, now valid %b %s", channel_name(ch),
                         rsp_text(cmd_rsp_held[ch]), cmd_rsp_valid[ch], rsp_text(cmd_rsp_bus[ch])));
        if (cmd_rsp_valid[ch]) begin
          if (cmd_pending[ch].size() == 0)
            fail($sformatf("%s response valid with no request outstanding", channel_name(ch)));
          else if (cmd_rsp_ready[ch]) begin
            cmd_pending_t entry;
            int key;
            entry = cmd_pending[ch].pop_front();
            key = cmd_key(ch, entry.ticket);
            check_rsp_shape(ch, entry.req, cmd_rsp_bus[ch]);
            cmd_done_rsp[key] = cmd_rsp_bus[ch];
            cmd_done_req[key] = entry.req;
            cmd_done_accepted[key] = entry.accepted;
            cmd_done_cycle[key] = cycle;
            cmd_responses[ch]++;
            check_expectation(ch, key);
          end
        end
        if (cmd_req_valid[ch] && cmd_req_ready[ch]) begin
          cmd_pending_t entry;
          entry.ticket = cmd_present_ticket[ch];
          entry.req = cmd_req_bus[ch];
          entry.accepted = cycle;
          cmd_pending[ch].push_back(entry);
        end
      end
      cmd_rsp_waiting[ch] = live && cmd_rsp_valid[ch] && !cmd_rsp_ready[ch];
      cmd_rsp_held[ch] = cmd_rsp_bus[ch];
      if (entering_reset) begin
        cmd_pending[ch].delete();
        cmd_rsp_waiting[ch] = 1'b0;
      end
    end
  end

  // data ports: write ports 0 net_rx and 1 dma_wr, read ports 0 net_tx and 1 dma_rd
  localparam int MODE_IDLE = 0;
  localparam int MODE_QUEUE = 1;
  localparam int MODE_STREAM = 2;
  localparam int MODE_RANDOM = 3;

  logic [1:0] wr_valid = '0;
  logic [9:0] wr_addr [2] = '{default: '0};
  logic [255:0] wr_data [2] = '{default: '0};
  wire [1:0] wr_ready = {dma_wr_ready, net_rx_ready};

  assign net_rx_valid = wr_valid[0];
  assign net_rx_addr = wr_addr[0];
  assign net_rx_data = wr_data[0];
  assign dma_wr_valid = wr_valid[1];
  assign dma_wr_addr = wr_addr[1];
  assign dma_wr_data = wr_data[1];

  logic [1:0] rd_req_valid = '0;
  logic [9:0] rd_req_addr [2] = '{default: '0};
  logic [1:0] rd_rsp_ready = '0;
  wire [1:0] rd_req_ready = {dma_rd_req_ready, net_tx_req_ready};
  wire [1:0] rd_rsp_valid = {dma_rd_rsp_valid, net_tx_rsp_valid};
  wire [255:0] rd_rsp_data [2];

  assign net_tx_req_valid = rd_req_valid[0];
  assign net_tx_req_addr = rd_req_addr[0];
  assign net_tx_rsp_ready = rd_rsp_ready[0];
  assign rd_rsp_data[0] = net_tx_rsp_data;
  assign dma_rd_req_valid = rd_req_valid[1];
  assign dma_rd_req_addr = rd_req_addr[1];
  assign dma_rd_rsp_ready = rd_rsp_ready[1];
  assign rd_rsp_data[1] = dma_rd_rsp_data;

  function automatic string write_name(int p);
    return p == 0 ? "net_rx" : "dma_wr";
  endfunction

  function automatic string read_name(int p);
    return p == 0 ? "net_tx" : "dma_rd";
  endfunction

  // write port drivers
  int wr_mode [2] = '{0, 0};
  logic [9:0] wr_queue_addr [2][$];
  logic [255:0] wr_queue_data [2][$];
  logic [9:0] wr_next [2] = '{default: '0};
  int wr_step [2] = '{1, 1};
  int wr_percent [2] = '{100, 100};
  int wr_low [2] = '{0, 0};
  int wr_high [2] = '{1023, 1023};
  int wr_jump [2] = '{-1, -1};
  int wr_count [2] = '{-1, -1};
  logic [1:0] wr_presenting = '0;
  logic [1:0] wr_present_ready = '0;

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (wr_presenting[p] && wr_present_ready[p]) begin
        if (wr_mode[p] == MODE_QUEUE && wr_queue_addr[p].size() > 0) begin
          void'(wr_queue_addr[p].pop_front());
          void'(wr_queue_data[p].pop_front());
        end
        wr_presenting[p] = 1'b0;
      end
      if (!wr_presenting[p]) begin
        if (wr_mode[p] == MODE_QUEUE && wr_queue_addr[p].size() > 0) begin
          wr_presenting[p] = 1'b1;
          wr_addr[p] = wr_queue_addr[p][0];
          wr_data[p] = wr_queue_data[p][0];
        end
        else if (wr_mode[p] == MODE_STREAM && wr_count[p] != 0) begin
          if (wr_count[p] > 0)
            wr_count[p]--;
          if (wr_jump[p] >= 0) begin
            wr_next[p] = wr_jump[p];
            wr_jump[p] = -1;
          end
          wr_presenting[p] = 1'b1;
          wr_addr[p] = wr_next[p];
          wr_data[p] = rand_beat(3 + p);
          wr_next[p] = wr_next[p] + 10'(wr_step[p]);
        end
        else if (wr_mode[p] == MODE_RANDOM && chance(3 + p, wr_percent[p])) begin
          wr_presenting[p] = 1'b1;
          wr_addr[p] = rand_range(3 + p, wr_low[p], wr_high[p]);
          wr_data[p] = rand_beat(3 + p);
        end
      end
      wr_valid[p] = wr_presenting[p];
      wr_present_ready[p] = wr_ready[p];
    end
  end

  // read port drivers
  int rd_mode [2] = '{0, 0};
  logic [9:0] rd_queue [2][$];
  logic [9:0] rd_next [2] = '{default: '0};
  int rd_step [2] = '{1, 1};
  int rd_percent [2] = '{100, 100};
  int rd_low [2] = '{0, 0};
  int rd_high [2] = '{1023, 1023};
  int rd_jump [2] = '{-1, -1};
  int rd_count [2] = '{-1, -1};
  int rd_ready_percent [2] = '{100, 100};
  int rd_ready_stall [2] = '{0, 0};
  logic [1:0] rd_presenting = '0;
  logic [1:0] rd_present_ready = '0;

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rd_presenting[p] && rd_present_ready[p]) begin
        if (rd_mode[p] == MODE_QUEUE && rd_queue[p].size() > 0)
          void'(rd_queue[p].pop_front());
        rd_presenting[p] = 1'b0;
      end
      if (!rd_presenting[p]) begin
        if (rd_mode[p] == MODE_QUEUE && rd_queue[p].size() > 0) begin
          rd_presenting[p] = 1'b1;
          rd_req_addr[p] = rd_queue[p][0];
        end
        else if (rd_mode[p] == MODE_STREAM && rd_count[p] != 0) begin
          if (rd_count[p] > 0)
            rd_count[p]--;
          if (rd_jump[p] >= 0) begin
            rd_next[p] = rd_jump[p];
            rd_jump[p] = -1;
          end
          rd_presenting[p] = 1'b1;
          rd_req_addr[p] = rd_next[p];
          rd_next[p] = rd_next[p] + 10'(rd_step[p]);
        end
        else if (rd_mode[p] == MODE_RANDOM && chance(5 + p, rd_percent[p])) begin
          rd_presenting[p] = 1'b1;
          rd_req_addr[p] = rand_range(5 + p, rd_low[p], rd_high[p]);
        end
      end
      rd_req_valid[p] = rd_presenting[p];
      rd_present_ready[p] = rd_req_ready[p];
      if (rd_ready_stall[p] > 0) begin
        rd_ready_stall[p]--;
        rd_rsp_ready[p] = 1'b0;
      end
      else
        rd_rsp_ready[p] = chance(7 + p, rd_ready_percent[p]);
    end
  end

  // buffer contents as seen by the bench: recent writes of every beat
  localparam int VISIBLE_AFTER = 14;
  localparam int SERVED_WITHIN = 15;
  localparam int HISTORY = 8;
  logic [255:0] beat_data [1024][$];
  int unsigned beat_cycle [1024][$];
  bit beat_weak [1024][$];
  bit beat_pruned [1024] = '{default: 1'b0};
  int beats_moved [4] = '{0, 0, 0, 0};
  int wr_wait [2] = '{0, 0};
  int wr_wait_max [2] = '{0, 0};
  int unsigned wr_last_accept [2] = '{0, 0};

  function automatic void record_write(int addr, logic [255:0] data, int unsigned when);
    beat_data[addr].push_back(data);
    beat_cycle[addr].push_back(when);
    beat_weak[addr].push_back(1'b0);
    if (beat_data[addr].size() > HISTORY) begin
      void'(beat_data[addr].pop_front());
      void'(beat_cycle[addr].pop_front());
      void'(beat_weak[addr].pop_front());
      beat_pruned[addr] = 1'b1;
    end
  endfunction

  // writes not yet served at the reset edge may be lost (when is the last
  // cycle before that edge)
  function automatic void weaken_writes(int unsigned when);
    for (int a = 0; a < 1024; a++)
      foreach (beat_cycle[a][i])
        if (beat_cycle[a][i] + SERVED_WITHIN > when)
          beat_weak[a][i] = 1'b1;
  endfunction

  // data that a read of addr accepted in cycle accepted and answered in
  // cycle answered may return; returns 1 when anything is allowed
  function automatic bit read_allows(int addr, int unsigned accepted, int unsigned answered, logic [255:0] data,
                                     output string expected);
    int settled;
    int n;
    bit cand;
    n = beat_data[addr].size();
    expected = "";
    if (n == 0)
      return 1;
    settled = -1;
    for (int i = 0; i < n; i++)
      if (beat_cycle[addr][i] + VISIBLE_AFTER <= accepted)
        settled = i;
    if (settled < 0 && (!beat_pruned[addr] || beat_weak[addr][0]))
      return 1;
    if (settled == 0 && beat_weak[addr][0] && !beat_pruned[addr])
      return 1;
    for (int i = 0; i < n; i++) begin
      cand = 0;
      if (beat_cycle[addr][i] + VISIBLE_AFTER > accepted && beat_cycle[addr][i] <= answered)
        cand = 1;
      if (i == settled)
        cand = 1;
      if (settled >= 0 && i < settled && beat_cycle[addr][settled] - beat_cycle[addr][i] < VISIBLE_AFTER)
        cand = 1;
      if (settled >= 1 && i == settled - 1 && beat_weak[addr][settled])
        cand = 1;
      if (cand) begin
        if (beat_data[addr][i] == data)
          return 1;
        expected = {expected, $sformatf(" %h (written in cycle %0d)", beat_data[addr][i], beat_cycle[addr][i])};
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (live && wr_valid[p] && wr_ready[p]) begin
        record_write(wr_addr[p], wr_data[p], cycle);
        beats_moved[p]++;
        wr_last_accept[p] = cycle;
      end
      if (live && wr_valid[p] && !wr_ready[p]) begin
        wr_wait[p]++;
        if (wr_wait[p] > wr_wait_max[p])
          wr_wait_max[p] = wr_wait[p];
      end
      else
        wr_wait[p] = 0;
    end
    if (entering_reset)
      weaken_writes(cycle);
  end

  // read responses, data and latency
  typedef struct {
    logic [9:0] addr;
    int unsigned accepted;
  } read_pending_t;

  read_pending_t rd_pending [2][$];
  logic [1:0] rd_waiting = '0;
  logic [255:0] rd_held [2] = '{default: '0};
  logic [1:0] rd_armed = '0;
  int unsigned rd_last_answer [2] = '{0, 0};
  logic [1:0] rd_expect_five = '0;
  int rd_outstanding_max [2] = '{0, 0};
  int rd_answers [2] = '{0, 0};
  int unsigned rd_last_accept [2] = '{0, 0};
  int rd_stalled [2] = '{0, 0};
  int lat_max [2][4];
  int lat_min [2][4];
  int lat_count [2][4];
  int lat_max_all = 0;
  int lat_measured = 0;

  initial
    for (int p = 0; p < 2; p++)
      for (int g = 0; g < 4; g++) begin
        lat_max[p][g] = 0;
        lat_min[p][g] = 1000;
        lat_count[p][g] = 0;
      end

  function automatic void clear_latency();
    for (int p = 0; p < 2; p++)
      for (int g = 0; g < 4; g++) begin
        lat_max[p][g] = 0;
        lat_min[p][g] = 1000;
        lat_count[p][g] = 0;
      end
    lat_max_all = 0;
    lat_measured = 0;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (live) begin
        if (rd_waiting[p] && (!rd_rsp_valid[p] || rd_rsp_data[p] != rd_held[p]))
          fail($sformatf("%s response changed before it was taken", read_name(p)));
        if (rd_rsp_valid[p]) begin
          if (rd_pending[p].size() == 0)
            fail($sformatf("%s response valid with no request outstanding", read_name(p)));
          else if (rd_rsp_ready[p]) begin
            read_pending_t entry;
            string expected;
            int unsigned load;
            int latency;
            entry = rd_pending[p].pop_front();
            if (!read_allows(entry.addr, entry.accepted, cycle, rd_rsp_data[p], expected))
              fail($sformatf("%s beat %0d accepted in cycle %0d: expected%s, seen %h", read_name(p), entry.addr,
                             entry.accepted, expected, rd_rsp_data[p]));
            if (rd_armed[p]) begin
              load = entry.accepted + 1;
              if (rd_answers[p] > 0 && rd_last_answer[p] >= 4 && rd_last_answer[p] - 4 > load)
                load = rd_last_answer[p] - 4;
              latency = int'(cycle - load);
              lat_count[p][entry.addr[1:0]]++;
              lat_measured++;
              if (latency > lat_max[p][entry.addr[1:0]])
                lat_max[p][entry.addr[1:0]] = latency;
              if (latency < lat_min[p][entry.addr[1:0]])
                lat_min[p][entry.addr[1:0]] = latency;
              if (latency > lat_max_all)
                lat_max_all = latency;
              if (latency > 7 || latency < 5)
                fail($sformatf("%s read of beat %0d accepted in cycle %0d: latency %0d, expected 5 to 7",
                               read_name(p), entry.addr, entry.accepted, latency));
              else if (rd_expect_five[p] && latency != 5)
                fail($sformatf("%s read of beat %0d accepted in cycle %0d without contention: latency %0d, expected 5",
                               read_name(p), entry.addr, entry.accepted, latency));
            end
            rd_last_answer[p] = cycle;
            rd_answers[p]++;
            beats_moved[2 + p]++;
          end
        end
        if (rd_req_valid[p] && rd_req_ready[p]) begin
          read_pending_t entry;
          entry.addr = rd_req_addr[p];
          entry.accepted = cycle;
          rd_pending[p].push_back(entry);
          rd_last_accept[p] = cycle;
        end
        if (rd_req_valid[p] && !rd_req_ready[p])
          rd_stalled[p]++;
        if (rd_pending[p].size() > rd_outstanding_max[p])
          rd_outstanding_max[p] = rd_pending[p].size();
        if (!rd_rsp_ready[p])
          rd_armed[p] = 1'b0;
        else if (rd_pending[p].size() == 0)
          rd_armed[p] = 1'b1;
      end
      rd_waiting[p] = live && rd_rsp_valid[p] && !rd_rsp_ready[p];
      rd_held[p] = rd_rsp_data[p];
      if (entering_reset) begin
        rd_pending[p].delete();
        rd_waiting[p] = 1'b0;
        rd_armed[p] = 1'b0;
        rd_answers[p] = 0;
      end
    end
  end

  // acknowledgment channel
  logic ack_driven_valid = 1'b0;
  logic [7:0] ack_driven_conn = '0;
  logic [31:0] ack_driven_seq = '0;
  assign ack_valid = ack_driven_valid;
  assign ack_conn = ack_driven_conn;
  assign ack_seq = ack_driven_seq;

  logic [7:0] ack_queue_conn [$];
  logic [31:0] ack_queue_seq [$];
  int ack_queue_ticket [$];
  int ack_next_ticket = 1;
  logic ack_presenting = 1'b0;
  logic ack_present_ready = 1'b0;
  int ack_present_ticket = 0;
  int unsigned ack_accept_cycle [int];
  int acks_accepted = 0;

  always @(negedge clk) begin
    if (ack_presenting && ack_present_ready) begin
      void'(ack_queue_conn.pop_front());
      void'(ack_queue_seq.pop_front());
      void'(ack_queue_ticket.pop_front());
      ack_presenting = 1'b0;
    end
    if (!ack_presenting && ack_queue_conn.size() > 0) begin
      ack_presenting = 1'b1;
      ack_driven_conn = ack_queue_conn[0];
      ack_driven_seq = ack_queue_seq[0];
      ack_present_ticket = ack_queue_ticket[0];
    end
    ack_driven_valid = ack_presenting;
    ack_present_ready = ack_ready;
  end

  int unsigned ack_refusals = 0;

  always @(posedge clk) begin
    if (live && ack_valid && ack_ready) begin
      ack_accept_cycle[ack_present_ticket] = cycle;
      acks_accepted++;
    end
    if (live && ack_valid && !ack_ready)
      ack_refusals++;
  end

  // register port
  logic reg_driven_req = 1'b0;
  logic reg_driven_we = 1'b0;
  logic [7:0] reg_driven_addr = '0;
  logic [31:0] reg_driven_wdata = '0;
  assign reg_req = reg_driven_req;
  assign reg_we = reg_driven_we;
  assign reg_addr = reg_driven_addr;
  assign reg_wdata = reg_driven_wdata;

  logic reg_queue_we [$];
  logic [7:0] reg_queue_addr [$];
  logic [31:0] reg_queue_wdata [$];
  int reg_queue_ticket [$];
  int reg_next_ticket = 1;
  logic reg_presenting = 1'b0;
  logic reg_present_ack = 1'b0;
  int reg_present_ticket = 0;
  int unsigned reg_present_start = 0;
  int reg_gap_percent = 0;
  logic [31:0] reg_done_data [int];
  int unsigned reg_done_cycle [int];
  int unsigned reg_start_cycle [int];

  always @(negedge clk) begin
    if (reg_presenting && reg_present_ack) begin
      void'(reg_queue_we.pop_front());
      void'(reg_queue_addr.pop_front());
      void'(reg_queue_wdata.pop_front());
      void'(reg_queue_ticket.pop_front());
      reg_presenting = 1'b0;
    end
    if (!reg_presenting && reg_queue_we.size() > 0 && !chance(9, reg_gap_percent)) begin
      reg_presenting = 1'b1;
      reg_driven_we = reg_queue_we[0];
      reg_driven_addr = reg_queue_addr[0];
      reg_driven_wdata = reg_queue_wdata[0];
      reg_present_ticket = reg_queue_ticket[0];
      reg_present_start = cycle;
      reg_start_cycle[reg_queue_ticket[0]] = cycle;
    end
    reg_driven_req = reg_presenting;
    reg_present_ack = reg_ack;
  end

  always @(posedge clk) begin
    if (reset_acted && (live || quiet) && !reg_ack && reg_rdata != 0)
      fail($sformatf("reg_rdata 0x%0h outside the acknowledge cycle", reg_rdata));
    if (live && reg_ack) begin
      if (!reg_req)
        fail("reg_ack without a request");
      else if (cycle == reg_present_start)
        fail("reg_ack in the first cycle of a request, before the design could register it");
      else begin
        reg_done_data[reg_present_ticket] = reg_rdata;
        reg_done_cycle[reg_present_ticket] = cycle;
      end
    end
  end

  // expected responses, checked as the monitor takes them
  localparam int EXPECT_EXACT = 1;
  localparam int EXPECT_POST = 2;
  localparam int EXPECT_POST_RACE = 3;
  localparam int EXPECT_POST_FREE = 4;
  localparam int WAIT_LIMIT = 4000;
  logic [1:0] model_last_status = '0;
  int cmd_expect_mode [int];
  cmd_rsp_t cmd_expect_rsp [int];
  bit bound_check = 0;
  int bound_worst = 0;

  // called by the channel monitor when the response is taken
  function automatic void check_expectation(int ch, int key);
    cmd_rsp_t seen;
    cmd_req_t req;
    if (!cmd_expect_mode.exists(key))
      return;
    seen = cmd_done_rsp[key];
    req = cmd_done_req[key];
    case (cmd_expect_mode[key])
      EXPECT_EXACT:
        if (seen != cmd_expect_rsp[key])
          fail($sformatf("%s %s accepted in cycle %0d: expected %s, seen %s", channel_name(ch), req_text(req),
                         cmd_done_accepted[key], rsp_text(cmd_expect_rsp[key]), rsp_text(seen)));
      EXPECT_POST, EXPECT_POST_RACE, EXPECT_POST_FREE: begin
        logic [1:0] status;
        status = model.post_status(req);
        if (seen.status != status)
          fail($sformatf("%s %s: expected status %s, seen %s", channel_name(ch), req_text(req), status_name(status),
                         rsp_text(seen)));
        else if (status == ST_OK) begin
          if (cmd_expect_mode[key] == EXPECT_POST_FREE ? !model.desc_free(seen.desc)
                                                       : !model.desc_allowed(seen.desc, cmd_expect_mode[key] == EXPECT_POST_RACE))
            fail($sformatf("%s %s: descriptor %0d is not one the free stack may hand out (top %0d)", channel_name(ch),
                           req_text(req), seen.desc, model.top_desc()));
          void'(model.post_with(req, seen.desc));
        end
      end
      default: ;
    endcase
    cmd_expect_mode.delete(key);
  endfunction

  // drop every request at once; only used once the block is in reset,
  // where no transfer can take place
  function automatic void flush_agents();
    cmd_queue[0].delete();
    cmd_queue[1].delete();
    cmd_queue_ticket[0].delete();
    cmd_queue_ticket[1].delete();
    cmd_presenting = '0;
    cmd_req_valid = '0;
    ack_queue_conn.delete();
    ack_queue_seq.delete();
    ack_queue_ticket.delete();
    ack_presenting = 1'b0;
    ack_driven_valid = 1'b0;
    reg_queue_we.delete();
    reg_queue_addr.delete();
    reg_queue_wdata.delete();
    reg_queue_ticket.delete();
    reg_presenting = 1'b0;
    reg_driven_req = 1'b0;
    for (int p = 0; p < 2; p++) begin
      wr_mode[p] = MODE_IDLE;
      rd_mode[p] = MODE_IDLE;
      wr_queue_addr[p].delete();
      wr_queue_data[p].delete();
      rd_queue[p].delete();
    end
    wr_presenting = '0;
    rd_presenting = '0;
    wr_valid = '0;
    rd_req_valid = '0;
  endfunction
