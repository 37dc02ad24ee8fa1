package toe_model_pkg;

  localparam int UNITS = 1024;
  localparam int DESCRIPTORS = 256;
  localparam int CONNECTIONS = 256;
  localparam int MAX_ORDER = 6;
  localparam int MAX_HOLDS = 15;

  localparam logic [2:0] OP_ALLOC = 3'd0;
  localparam logic [2:0] OP_FREE = 3'd1;
  localparam logic [2:0] OP_POST = 3'd2;
  localparam logic [2:0] OP_HOLD = 3'd3;
  localparam logic [2:0] OP_RELEASE = 3'd4;

  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_NOSPACE = 2'd1;
  localparam logic [1:0] ST_ERROR = 2'd2;
  localparam logic [1:0] ST_STALE = 2'd3;

  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_CONN_ISN = 8'h01;
  localparam logic [7:0] REG_CONN_CTRL = 8'h02;
  localparam logic [7:0] REG_CONN_UNA = 8'h03;
  localparam logic [7:0] REG_CONN_NXT = 8'h04;
  localparam logic [7:0] REG_CONN_LIST = 8'h05;
  localparam logic [7:0] REG_ERROR = 8'h06;
  localparam logic [7:0] REG_ACK_ACCEPTED = 8'h08;
  localparam logic [7:0] REG_ACK_DUPLICATE = 8'h09;
  localparam logic [7:0] REG_ACK_DROPPED = 8'h0A;
  localparam logic [7:0] REG_RETIRED = 8'h0B;
  localparam logic [7:0] REG_FREE_DESC = 8'h0C;
  localparam logic [7:0] REG_FREE_UNITS = 8'h0D;

  localparam logic [1:0] CONN_OPEN = 2'd1;
  localparam logic [1:0] CONN_CLOSE = 2'd2;
  localparam logic [1:0] CONN_READ = 2'd3;

  localparam int ACK_ACCEPTED = 0;
  localparam int ACK_DUPLICATE = 1;
  localparam int ACK_DROPPED = 2;

  typedef struct packed {
    logic [2:0] op;
    logic [2:0] order;
    logic [9:0] block;
    logic [7:0] conn;
    logic [31:0] seq;
    logic [11:0] len;
    logic [10:0] offset;
    logic fin;
    logic [7:0] desc;
  } cmd_req_t;

  typedef struct packed {
    logic [1:0] status;
    logic [9:0] block;
    logic [2:0] order;
    logic [7:0] desc;
    logic [10:0] offset;
    logic [11:0] len;
    logic [31:0] seq;
    logic fin;
  } cmd_rsp_t;

  typedef struct packed {
    logic allocated;
    logic listed;
    logic [3:0] holds;
    logic [7:0] conn;
    logic [31:0] seq;
    logic [31:0] end_seq;
    logic [11:0] len;
    logic [10:0] offset;
    logic fin;
    logic [9:0] block;
    logic [2:0] order;
  } desc_t;

  function automatic logic lt_le(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] span;
    logic [31:0] distance;
    span = c - a;
    distance = b - a;
    return (span != 0) && (distance != 0) && (distance <= span);
  endfunction

  function automatic string op_name(logic [2:0] op);
    case (op)
      OP_ALLOC: return "ALLOC";
      OP_FREE: return "FREE";
      OP_POST: return "POST";
      OP_HOLD: return "HOLD";
      OP_RELEASE: return "RELEASE";
      default: return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      ST_OK: return "OK";
      ST_NOSPACE: return "NOSPACE";
      ST_ERROR: return "ERROR";
      default: return "STALE";
    endcase
  endfunction

  function automatic string rsp_text(cmd_rsp_t r);
    return $sformatf("%s block %0d order %0d desc %0d offset %0d len %0d seq %0d fin %0d",
                     status_name(r.status), r.block, r.order, r.desc, r.offset, r.len, r.seq, r.fin);
  endfunction

  function automatic string req_text(cmd_req_t r);
    return $sformatf("%s order %0d block %0d conn %0d seq %0d len %0d offset %0d fin %0d desc %0d",
                     op_name(r.op), r.order, r.block, r.conn, r.seq, r.len, r.offset, r.fin, r.desc);
  endfunction

  class toe_model;

    bit free_map[MAX_ORDER+1][UNITS];
    desc_t descs[DESCRIPTORS];

    // free stack, top at the back; entries sharing a nonzero group were
    // freed by concurrent walks and may leave the stack in any order
    int stack[$];
    int stack_group[$];
    int group_now;
    int group_count;

    bit conn_open[CONNECTIONS];
    logic [31:0] conn_una[CONNECTIONS];
    logic [31:0] conn_nxt[CONNECTIONS];
    int conn_list[CONNECTIONS][$];

    logic [15:0] count_accepted;
    logic [15:0] count_duplicate;
    logic [15:0] count_dropped;
    logic [15:0] count_retired;
    logic [31:0] isn;
    logic [2:0] error_bits;
    logic [31:0] read_una;
    logic [31:0] read_nxt;
    logic [31:0] read_list;
    int freed_log[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int k = 0; k <= MAX_ORDER; k++)
        for (int b = 0; b < UNITS; b++)
          free_map[k][b] = 0;
      for (int b = 0; b < UNITS; b += 64)
        free_map[MAX_ORDER][b] = 1;
      for (int d = 0; d < DESCRIPTORS; d++)
        descs[d] = '0;
      stack.delete();
      stack_group.delete();
      for (int d = DESCRIPTORS - 1; d >= 0; d--) begin
        stack.push_back(d);
        stack_group.push_back(0);
      end
      group_now = 0;
      group_count = 0;
      for (int c = 0; c < CONNECTIONS; c++) begin
        conn_open[c] = 0;
        conn_una[c] = 0;
        conn_nxt[c] = 0;
        conn_list[c].delete();
      end
      count_accepted = 0;
      count_duplicate = 0;
      count_dropped = 0;
      count_retired = 0;
      isn = 0;
      error_bits = 0;
      read_una = 0;
      read_nxt = 0;
      read_list = 0;
      freed_log.delete();
    endfunction

    function toe_model clone();
      toe_model c;
      c = new();
      c.free_map = free_map;
      c.descs = descs;
      c.stack = stack;
      c.stack_group = stack_group;
      c.group_now = group_now;
      c.group_count = group_count;
      c.conn_open = conn_open;
      c.conn_una = conn_una;
      c.conn_nxt = conn_nxt;
      for (int i = 0; i < CONNECTIONS; i++)
        c.conn_list[i] = conn_list[i];
      c.count_accepted = count_accepted;
      c.count_duplicate = count_duplicate;
      c.count_dropped = count_dropped;
      c.count_retired = count_retired;
      c.isn = isn;
      c.error_bits = error_bits;
      c.read_una = read_una;
      c.read_nxt = read_nxt;
      c.read_list = read_list;
      return c;
    endfunction

    // buddy allocator

    function int block_size(int order);
      return 1 << order;
    endfunction

    function bit aligned(int block, int order);
      return (block & ((1 << order) - 1)) == 0;
    endfunction

    function int containing_free_order(int block, int order);
      for (int k = order; k <= MAX_ORDER; k++)
        if (free_map[k][block & ~((1 << k) - 1)])
          return k;
      return -1;
    endfunction

    function bit range_free(int block, int order);
      return containing_free_order(block, order) >= 0;
    endfunction

    function bit any_part_free(int block, int order);
      if (containing_free_order(block, order) >= 0)
        return 1;
      for (int k = 0; k < order; k++)
        for (int b = block; b < block + (1 << order); b += (1 << k))
          if (free_map[k][b])
            return 1;
      return 0;
    endfunction

    function int choose_block(int order, output int found_order);
      found_order = -1;
      for (int k = order; k <= MAX_ORDER; k++)
        for (int b = 0; b < UNITS; b += (1 << k))
          if (free_map[k][b]) begin
            found_order = k;
            return b;
          end
      return -1;
    endfunction

    function void take_block(int block, int order);
      int k;
      int base;
      k = containing_free_order(block, order);
      if (k < 0)
        return;
      base = block & ~((1 << k) - 1);
      free_map[k][base] = 0;
      while (k > order) begin
        k--;
        if (block & (1 << k))
          free_map[k][base] = 1;
        else
          free_map[k][base + (1 << k)] = 1;
        base = block & ~((1 << k) - 1);
      end
    endfunction

    function void release_block(int block, int order);
      int k;
      int b;
      k = order;
      b = block;
      while (k < MAX_ORDER && free_map[k][b ^ (1 << k)]) begin
        free_map[k][b ^ (1 << k)] = 0;
        b = b & ~(1 << k);
        k++;
      end
      free_map[k][b] = 1;
    endfunction

    function int free_units();
      int total;
      total = 0;
      for (int k = 0; k <= MAX_ORDER; k++)
        for (int b = 0; b < UNITS; b += (1 << k))
          if (free_map[k][b])
            total += (1 << k);
      return total;
    endfunction

    function int largest_free_order();
      for (int k = MAX_ORDER; k >= 0; k--)
        for (int b = 0; b < UNITS; b += (1 << k))
          if (free_map[k][b])
            return k;
      return -1;
    endfunction

    // descriptor free stack

    function int free_desc();
      return stack.size();
    endfunction

    function void begin_group();
      group_count++;
      group_now = group_count;
    endfunction

    function void end_group();
      group_now = 0;
    endfunction

    function void push_desc(int d);
      stack.push_back(d);
      stack_group.push_back(group_now);
      freed_log.push_back(d);
    endfunction

    // descriptors a POST may take: the top entry, the whole top group,
    // and with a racing push or pop on the other channel one entry more
    function bit desc_allowed(int d, bit loose);
      int top;
      int limit;
      if (stack.size() == 0)
        return 0;
      top = stack.size() - 1;
      limit = top;
      if (stack_group[top] != 0)
        while (limit > 0 && stack_group[limit-1] == stack_group[top])
          limit--;
      if (loose && limit > 0)
        limit--;
      for (int i = top; i >= limit; i--)
        if (stack[i] == d)
          return 1;
      return 0;
    endfunction

    function bit desc_free(int d);
      foreach (stack[i])
        if (stack[i] == d)
          return 1;
      return 0;
    endfunction

    function int top_desc();
      return stack_entry(0);
    endfunction

    // the index that the free stack hands out after depth others
    function int stack_entry(int depth);
      if (depth >= stack.size())
        return -1;
      return stack[stack.size() - 1 - depth];
    endfunction

    function bit desc_in_stack(int d);
      foreach (stack[i])
        if (stack[i] == d)
          return 1;
      return 0;
    endfunction

    function void take_desc(int d);
      for (int i = stack.size() - 1; i >= 0; i--)
        if (stack[i] == d) begin
          stack.delete(i);
          stack_group.delete(i);
          return;
        end
    endfunction

    function void free_descriptor(int d);
      descs[d].allocated = 0;
      descs[d].listed = 0;
      descs[d].holds = 0;
      push_desc(d);
      release_block(descs[d].block, descs[d].order);
    endfunction

    function void retire(int d);
      descs[d].listed = 0;
      count_retired++;
      if (descs[d].holds == 0)
        free_descriptor(d);
    endfunction

    // commands

    function cmd_rsp_t alloc(cmd_req_t r);
      cmd_rsp_t rsp;
      int block;
      int found;
      rsp = '0;
      if (r.order > MAX_ORDER) begin
        rsp.status = ST_ERROR;
        return rsp;
      end
      block = choose_block(r.order, found);
      if (block < 0) begin
        rsp.status = ST_NOSPACE;
        return rsp;
      end
      take_block(block, r.order);
      rsp.status = ST_OK;
      rsp.block = block;
      rsp.order = r.order;
      return rsp;
    endfunction

    function cmd_rsp_t free(cmd_req_t r);
      cmd_rsp_t rsp;
      rsp = '0;
      if (r.order > MAX_ORDER || !aligned(r.block, r.order) || any_part_free(r.block, r.order)) begin
        rsp.status = ST_ERROR;
        return rsp;
      end
      release_block(r.block, r.order);
      rsp.status = ST_OK;
      return rsp;
    endfunction

    function logic [1:0] post_status(cmd_req_t r);
      int size;
      size = (r.order > MAX_ORDER) ? 0 : (32 << r.order);
      if (!conn_open[r.conn] || r.seq != conn_nxt[r.conn] || r.order > MAX_ORDER || !aligned(r.block, r.order))
        return ST_ERROR;
      if (r.len == 0) begin
        if (!r.fin || r.offset > size)
          return ST_ERROR;
      end
      else if (int'(r.len) > size - int'(r.offset))
        return ST_ERROR;
      if (stack.size() == 0)
        return ST_NOSPACE;
      return ST_OK;
    endfunction

    // applies a POST that took descriptor d
    function cmd_rsp_t post_with(cmd_req_t r, int d);
      cmd_rsp_t rsp;
      rsp = '0;
      rsp.status = post_status(r);
      if (rsp.status != ST_OK)
        return rsp;
      take_desc(d);
      descs[d].allocated = 1;
      descs[d].listed = 1;
      descs[d].holds = 0;
      descs[d].conn = r.conn;
      descs[d].seq = r.seq;
      descs[d].end_seq = r.seq + r.len + r.fin;
      descs[d].len = r.len;
      descs[d].offset = r.offset;
      descs[d].fin = r.fin;
      descs[d].block = r.block;
      descs[d].order = r.order;
      conn_list[r.conn].push_back(d);
      conn_nxt[r.conn] = descs[d].end_seq;
      rsp.desc = d;
      return rsp;
    endfunction

    function cmd_rsp_t post(cmd_req_t r);
      return post_with(r, top_desc());
    endfunction

    function cmd_rsp_t hold(cmd_req_t r);
      cmd_rsp_t rsp;
      desc_t e;
      rsp = '0;
      e = descs[r.desc];
      if (!e.allocated) begin
        rsp.status = ST_ERROR;
        return rsp;
      end
      if (e.conn != r.conn || e.seq != r.seq) begin
        rsp.status = ST_STALE;
        return rsp;
      end
      if (e.holds == MAX_HOLDS) begin
        rsp.status = ST_ERROR;
        return rsp;
      end
      descs[r.desc].holds = e.holds + 1;
      rsp.status = ST_OK;
      rsp.desc = r.desc;
      rsp.block = e.block;
      rsp.order = e.order;
      rsp.offset = e.offset;
      rsp.len = e.len;
      rsp.seq = e.seq;
      rsp.fin = e.fin;
      return rsp;
    endfunction

    function cmd_rsp_t release_hold(cmd_req_t r);
      cmd_rsp_t rsp;
      rsp = '0;
      if (descs[r.desc].holds == 0) begin
        rsp.status = ST_ERROR;
        return rsp;
      end
      descs[r.desc].holds--;
      if (descs[r.desc].holds == 0 && !descs[r.desc].listed)
        free_descriptor(r.desc);
      rsp.status = ST_OK;
      rsp.desc = r.desc;
      return rsp;
    endfunction

    function cmd_rsp_t execute(cmd_req_t r);
      cmd_rsp_t rsp;
      rsp = '0;
      case (r.op)
        OP_ALLOC: rsp = alloc(r);
        OP_FREE: rsp = free(r);
        OP_POST: rsp = post(r);
        OP_HOLD: rsp = hold(r);
        OP_RELEASE: rsp = release_hold(r);
        default: rsp.status = ST_ERROR;
      endcase
      return rsp;
    endfunction

    // acknowledgments

    function int classify_ack(int c, logic [31:0] a);
      if (!conn_open[c])
        return ACK_DROPPED;
      if (a == conn_una[c])
        return ACK_DUPLICATE;
      if (!lt_le(conn_una[c], a, conn_nxt[c]))
        return ACK_DROPPED;
      return ACK_ACCEPTED;
    endfunction

    // number of listed descriptors that an acknowledgment would cover
    function int covered_count(int c, logic [31:0] a);
      int n;
      n = 0;
      if (classify_ack(c, a) != ACK_ACCEPTED)
        return 0;
      foreach (conn_list[c][i]) begin
        if (!lt_le(conn_una[c], descs[conn_list[c][i]].end_seq, a))
          break;
        n++;
        if (descs[conn_list[c][i]].end_seq == a)
          break;
      end
      return n;
    endfunction

    function void walk(int c, logic [31:0] a);
      logic [31:0] una;
      int d;
      una = conn_una[c];
      while (conn_list[c].size() > 0) begin
        d = conn_list[c][0];
        if (!lt_le(una, descs[d].end_seq, a))
          break;
        void'(conn_list[c].pop_front());
        retire(d);
        if (descs[d].end_seq == a)
          break;
      end
      conn_una[c] = a;
    endfunction

    function int ack(int c, logic [31:0] a);
      int kind;
      kind = classify_ack(c, a);
      case (kind)
        ACK_DUPLICATE: count_duplicate++;
        ACK_DROPPED: count_dropped++;
        default: begin
          count_accepted++;
          walk(c, a);
        end
      endcase
      return kind;
    endfunction

    // register unit

    function void open_conn(int c);
      if (conn_open[c]) begin
        error_bits[0] = 1;
        return;
      end
      conn_open[c] = 1;
      conn_una[c] = isn;
      conn_nxt[c] = isn;
      conn_list[c].delete();
    endfunction

    function void close_conn(int c);
      if (!conn_open[c]) begin
        error_bits[1] = 1;
        return;
      end
      if (conn_una[c] != conn_nxt[c])
        walk(c, conn_nxt[c]);
      conn_open[c] = 0;
    endfunction

    function logic [31:0] list_word(int c);
      logic [31:0] word;
      int n;
      n = conn_list[c].size();
      word = '0;
      if (n > 0) begin
        word[7:0] = conn_list[c][0];
        word[15:8] = conn_list[c][n-1];
      end
      word[24:16] = n;
      word[25] = conn_open[c];
      return word;
    endfunction

    function void read_conn(int c);
      read_una = conn_una[c];
      read_nxt = conn_nxt[c];
      read_list = list_word(c);
    endfunction

    function void reg_write(logic [7:0] addr, logic [31:0] data);
      case (addr)
        REG_CONN_ISN: isn = data;
        REG_CONN_CTRL: begin
          case (data[9:8])
            CONN_OPEN: open_conn(data[7:0]);
            CONN_CLOSE: close_conn(data[7:0]);
            CONN_READ: read_conn(data[7:0]);
            default: error_bits[2] = 1;
          endcase
        end
        REG_ERROR: error_bits = error_bits & ~data[2:0];
        REG_ACK_ACCEPTED: count_accepted = 0;
        REG_ACK_DUPLICATE: count_duplicate = 0;
        REG_ACK_DROPPED: count_dropped = 0;
        REG_RETIRED: count_retired = 0;
        default: ;
      endcase
    endfunction

    // a counter value that the bench could only observe
    function void set_counter(logic [7:0] addr, logic [15:0] value);
      case (addr)
        REG_ACK_ACCEPTED: count_accepted = value;
        REG_ACK_DUPLICATE: count_duplicate = value;
        REG_ACK_DROPPED: count_dropped = value;
        REG_RETIRED: count_retired = value;
        default: ;
      endcase
    endfunction

    function logic [31:0] reg_read(logic [7:0] addr);
      case (addr)
        REG_STATUS: return 32'd1;
        REG_CONN_ISN: return isn;
        REG_CONN_UNA: return read_una;
        REG_CONN_NXT: return read_nxt;
        REG_CONN_LIST: return read_list;
        REG_ERROR: return {29'd0, error_bits};
        REG_ACK_ACCEPTED: return {16'd0, count_accepted};
        REG_ACK_DUPLICATE: return {16'd0, count_duplicate};
        REG_ACK_DROPPED: return {16'd0, count_dropped};
        REG_RETIRED: return {16'd0, count_retired};
        REG_FREE_DESC: return free_desc();
        REG_FREE_UNITS: return free_units();
        default: return 32'd0;
      endcase
    endfunction

  endclass

endpackage
