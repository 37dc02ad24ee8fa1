module toe_slice #(
  parameter int WALK_ENGINES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         net_rx_valid,
  output logic         net_rx_ready,
  input  logic [9:0]   net_rx_addr,
  input  logic [255:0] net_rx_data,
  input  logic         net_tx_req_valid,
  output logic         net_tx_req_ready,
  input  logic [9:0]   net_tx_req_addr,
  output logic         net_tx_rsp_valid,
  input  logic         net_tx_rsp_ready,
  output logic [255:0] net_tx_rsp_data,

  input  logic         net_cmd_req_valid,
  output logic         net_cmd_req_ready,
  input  logic [2:0]   net_cmd_req_op,
  input  logic [2:0]   net_cmd_req_order,
  input  logic [9:0]   net_cmd_req_block,
  input  logic [7:0]   net_cmd_req_conn,
  input  logic [31:0]  net_cmd_req_seq,
  input  logic [11:0]  net_cmd_req_len,
  input  logic [10:0]  net_cmd_req_offset,
  input  logic         net_cmd_req_fin,
  input  logic [7:0]   net_cmd_req_desc,
  output logic         net_cmd_rsp_valid,
  input  logic         net_cmd_rsp_ready,
  output logic [1:0]   net_cmd_rsp_status,
  output logic [9:0]   net_cmd_rsp_block,
  output logic [2:0]   net_cmd_rsp_order,
  output logic [7:0]   net_cmd_rsp_desc,
  output logic [10:0]  net_cmd_rsp_offset,
  output logic [11:0]  net_cmd_rsp_len,
  output logic [31:0]  net_cmd_rsp_seq,
  output logic         net_cmd_rsp_fin,

  input  logic         dma_wr_valid,
  output logic         dma_wr_ready,
  input  logic [9:0]   dma_wr_addr,
  input  logic [255:0] dma_wr_data,
  input  logic         dma_rd_req_valid,
  output logic         dma_rd_req_ready,
  input  logic [9:0]   dma_rd_req_addr,
  output logic         dma_rd_rsp_valid,
  input  logic         dma_rd_rsp_ready,
  output logic [255:0] dma_rd_rsp_data,

  input  logic         dma_cmd_req_valid,
  output logic         dma_cmd_req_ready,
  input  logic [2:0]   dma_cmd_req_op,
  input  logic [2:0]   dma_cmd_req_order,
  input  logic [9:0]   dma_cmd_req_block,
  input  logic [7:0]   dma_cmd_req_conn,
  input  logic [31:0]  dma_cmd_req_seq,
  input  logic [11:0]  dma_cmd_req_len,
  input  logic [10:0]  dma_cmd_req_offset,
  input  logic         dma_cmd_req_fin,
  input  logic [7:0]   dma_cmd_req_desc,
  output logic         dma_cmd_rsp_valid,
  input  logic         dma_cmd_rsp_ready,
  output logic [1:0]   dma_cmd_rsp_status,
  output logic [9:0]   dma_cmd_rsp_block,
  output logic [2:0]   dma_cmd_rsp_order,
  output logic [7:0]   dma_cmd_rsp_desc,
  output logic [10:0]  dma_cmd_rsp_offset,
  output logic [11:0]  dma_cmd_rsp_len,
  output logic [31:0]  dma_cmd_rsp_seq,
  output logic         dma_cmd_rsp_fin,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [7:0]   ack_conn,
  input  logic [31:0]  ack_seq,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // scan chains are stitched by the flow
  assign scan_out = 16'd0;

  logic reset;

  toe_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // data path
  toe_buffer u_buffer (
    .clk              (clk),
    .reset            (reset),
    .net_rx_valid     (net_rx_valid),
    .net_rx_addr      (net_rx_addr),
    .net_rx_data      (net_rx_data),
    .net_rx_ready     (net_rx_ready),
    .net_tx_req_valid (net_tx_req_valid),
    .net_tx_req_addr  (net_tx_req_addr),
    .net_tx_req_ready (net_tx_req_ready),
    .net_tx_rsp_valid (net_tx_rsp_valid),
    .net_tx_rsp_data  (net_tx_rsp_data),
    .net_tx_rsp_ready (net_tx_rsp_ready),
    .dma_wr_valid     (dma_wr_valid),
    .dma_wr_addr      (dma_wr_addr),
    .dma_wr_data      (dma_wr_data),
    .dma_wr_ready     (dma_wr_ready),
    .dma_rd_req_valid (dma_rd_req_valid),
    .dma_rd_req_addr  (dma_rd_req_addr),
    .dma_rd_req_ready (dma_rd_req_ready),
    .dma_rd_rsp_valid (dma_rd_rsp_valid),
    .dma_rd_rsp_data  (dma_rd_rsp_data),
    .dma_rd_rsp_ready (dma_rd_rsp_ready)
  );

  // control ports wait for initialisation
  logic desc_init_done;
  logic retx_init_done;
  logic buddy_init_done;
  logic control_ready;

  always_ff @(posedge clk) begin
    if (reset)
      control_ready <= 1'b0;
    else
      control_ready <= desc_init_done & retx_init_done & buddy_init_done;
  end

  // command channels, 0 net and 1 dma
  logic [1:0]        request_valid;
  logic [1:0][2:0]   request_op;
  logic [1:0][2:0]   request_order;
  logic [1:0][9:0]   request_block;
  logic [1:0][7:0]   request_conn;
  logic [1:0][31:0]  request_seq;
  logic [1:0][11:0]  request_len;
  logic [1:0][10:0]  request_offset;
  logic [1:0]        request_fin;
  logic [1:0][7:0]   request_desc;
  logic [1:0]        response_load;
  logic [1:0][1:0]   response_status;
  logic [1:0][9:0]   response_block;
  logic [1:0][2:0]   response_order;
  logic [1:0][7:0]   response_desc;
  logic [1:0][10:0]  response_offset;
  logic [1:0][11:0]  response_len;
  logic [1:0][31:0]  response_seq;
  logic [1:0]        response_fin;

  toe_cmd_port u_net_cmd (
    .clk             (clk),
    .reset           (reset),
    .enable          (control_ready),
    .req_valid       (net_cmd_req_valid),
    .req_ready       (net_cmd_req_ready),
    .req_op          (net_cmd_req_op),
    .req_order       (net_cmd_req_order),
    .req_block       (net_cmd_req_block),
    .req_conn        (net_cmd_req_conn),
    .req_seq         (net_cmd_req_seq),
    .req_len         (net_cmd_req_len),
    .req_offset      (net_cmd_req_offset),
    .req_fin         (net_cmd_req_fin),
    .req_desc        (net_cmd_req_desc),
    .rsp_valid       (net_cmd_rsp_valid),
    .rsp_ready       (net_cmd_rsp_ready),
    .rsp_status      (net_cmd_rsp_status),
    .rsp_block       (net_cmd_rsp_block),
    .rsp_order       (net_cmd_rsp_order),
    .rsp_desc        (net_cmd_rsp_desc),
    .rsp_offset      (net_cmd_rsp_offset),
    .rsp_len         (net_cmd_rsp_len),
    .rsp_seq         (net_cmd_rsp_seq),
    .rsp_fin         (net_cmd_rsp_fin),
    .request_valid   (request_valid[0]),
    .request_op      (request_op[0]),
    .request_order   (request_order[0]),
    .request_block   (request_block[0]),
    .request_conn    (request_conn[0]),
    .request_seq     (request_seq[0]),
    .request_len     (request_len[0]),
    .request_offset  (request_offset[0]),
    .request_fin     (request_fin[0]),
    .request_desc    (request_desc[0]),
    .response_load   (response_load[0]),
    .response_status (response_status[0]),
    .response_block  (response_block[0]),
    .response_order  (response_order[0]),
    .response_desc   (response_desc[0]),
    .response_offset (response_offset[0]),
    .response_len    (response_len[0]),
    .response_seq    (response_seq[0]),
    .response_fin    (response_fin[0])
  );

  toe_cmd_port u_dma_cmd (
    .clk             (clk),
    .reset           (reset),
    .enable          (control_ready),
    .req_valid       (dma_cmd_req_valid),
    .req_ready       (dma_cmd_req_ready),
    .req_op          (dma_cmd_req_op),
    .req_order       (dma_cmd_req_order),
    .req_block       (dma_cmd_req_block),
    .req_conn        (dma_cmd_req_conn),
    .req_seq         (dma_cmd_req_seq),
    .req_len         (dma_cmd_req_len),
    .req_offset      (dma_cmd_req_offset),
    .req_fin         (dma_cmd_req_fin),
    .req_desc        (dma_cmd_req_desc),
    .rsp_valid       (dma_cmd_rsp_valid),
    .rsp_ready       (dma_cmd_rsp_ready),
    .rsp_status      (dma_cmd_rsp_status),
    .rsp_block       (dma_cmd_rsp_block),
    .rsp_order       (dma_cmd_rsp_order),
    .rsp_desc        (dma_cmd_rsp_desc),
    .rsp_offset      (dma_cmd_rsp_offset),
    .rsp_len         (dma_cmd_rsp_len),
    .rsp_seq         (dma_cmd_rsp_seq),
    .rsp_fin         (dma_cmd_rsp_fin),
    .request_valid   (request_valid[1]),
    .request_op      (request_op[1]),
    .request_order   (request_order[1]),
    .request_block   (request_block[1]),
    .request_conn    (request_conn[1]),
    .request_seq     (request_seq[1]),
    .request_len     (request_len[1]),
    .request_offset  (request_offset[1]),
    .request_fin     (request_fin[1]),
    .request_desc    (request_desc[1]),
    .response_load   (response_load[1]),
    .response_status (response_status[1]),
    .response_block  (response_block[1]),
    .response_order  (response_order[1]),
    .response_desc   (response_desc[1]),
    .response_offset (response_offset[1]),
    .response_len    (response_len[1]),
    .response_seq    (response_seq[1]),
    .response_fin    (response_fin[1])
  );

  // buddy allocator
  logic [1:0]       buddy_valid;
  logic [1:0]       buddy_ready;
  logic [1:0]       buddy_free;
  logic [1:0][2:0]  buddy_order;
  logic [1:0][9:0]  buddy_block;
  logic [1:0]       buddy_result_valid;
  logic [1:0][1:0]  buddy_result_status;
  logic [1:0][9:0]  buddy_result_block;
  logic             release_valid;
  logic             release_ready;
  logic [9:0]       release_block;
  logic [2:0]       release_order;
  logic [10:0]      free_units;

  toe_buddy u_buddy (
    .clk           (clk),
    .reset         (reset),
    .command_valid (buddy_valid),
    .command_ready (buddy_ready),
    .command_free  (buddy_free),
    .command_order (buddy_order),
    .command_block (buddy_block),
    .result_valid  (buddy_result_valid),
    .result_status (buddy_result_status),
    .result_block  (buddy_result_block),
    .release_valid (release_valid),
    .release_ready (release_ready),
    .release_block (release_block),
    .release_order (release_order),
    .init_done     (buddy_init_done),
    .free_units    (free_units)
  );

  // sequencer connections
  logic [1:0]       lock_request;
  logic [1:0]       lock_grant;
  logic [1:0]       unlock;
  logic [63:0]      conn_a_data;
  logic [38:0]      conn_b_data;
  logic [1:0]       conn_write_request;
  logic [1:0]       conn_write_grant;
  logic [1:0][63:0] conn_write_a;
  logic [1:0][38:0] conn_write_b;
  logic [1:0]       slot_request;
  logic [1:0][1:0]  slot_kind;
  logic [1:0][7:0]  slot_address;
  logic [1:0][53:0] slot_a_data;
  logic [1:0][63:0] slot_b_data;
  logic [1:0]       slot_grant;
  logic [53:0]      desc_a_word;
  logic [63:0]      desc_b_word;
  logic [1:0]       result_valid;
  logic [1:0]       result_status;
  logic             result_freed;
  logic [1:0]       release_done;
  logic [1:0]       pop_request;
  logic [1:0]       pop_grant;
  logic             stack_empty;
  logic [7:0]       pop_index;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    toe_cmd_sequencer u_sequencer (
      .clk                 (clk),
      .reset               (reset),
      .request_valid       (request_valid[channel]),
      .request_op          (request_op[channel]),
      .request_order       (request_order[channel]),
      .request_block       (request_block[channel]),
      .request_conn        (request_conn[channel]),
      .request_seq         (request_seq[channel]),
      .request_len         (request_len[channel]),
      .request_offset      (request_offset[channel]),
      .request_fin         (request_fin[channel]),
      .request_desc        (request_desc[channel]),
      .response_load       (response_load[channel]),
      .response_status     (response_status[channel]),
      .response_block      (response_block[channel]),
      .response_order      (response_order[channel]),
      .response_desc       (response_desc[channel]),
      .response_offset     (response_offset[channel]),
      .response_len        (response_len[channel]),
      .response_seq        (response_seq[channel]),
      .response_fin        (response_fin[channel]),
      .buddy_valid         (buddy_valid[channel]),
      .buddy_ready         (buddy_ready[channel]),
      .buddy_free          (buddy_free[channel]),
      .buddy_order         (buddy_order[channel]),
      .buddy_block         (buddy_block[channel]),
      .buddy_result_valid  (buddy_result_valid[channel]),
      .buddy_result_status (buddy_result_status[channel]),
      .buddy_result_block  (buddy_result_block[channel]),
      .lock_request        (lock_request[channel]),
      .lock_grant          (lock_grant[channel]),
      .unlock              (unlock[channel]),
      .conn_a_data         (conn_a_data),
      .conn_b_data         (conn_b_data),
      .conn_write_request  (conn_write_request[channel]),
      .conn_write_grant    (conn_write_grant[channel]),
      .conn_write_a        (conn_write_a[channel]),
      .conn_write_b        (conn_write_b[channel]),
      .slot_request        (slot_request[channel]),
      .slot_kind           (slot_kind[channel]),
      .slot_address        (slot_address[channel]),
      .slot_a_data         (slot_a_data[channel]),
      .slot_b_data         (slot_b_data[channel]),
      .slot_grant          (slot_grant[channel]),
      .desc_a_word         (desc_a_word),
      .desc_b_word         (desc_b_word),
      .result_valid        (result_valid[channel]),
      .result_status       (result_status),
      .result_freed        (result_freed),
      .release_done        (release_done[channel]),
      .pop_request         (pop_request[channel]),
      .pop_grant           (pop_grant[channel]),
      .stack_empty         (stack_empty),
      .pop_index           (pop_index)
    );
  end

  // descA and descB port
  logic        a_enable;
  logic        a_write;
  logic [7:0]  desc_address;
  logic [53:0] a_write_data;
  logic        b_enable;
  logic        b_write;
  logic [63:0] b_write_data;
  logic        command_valid;
  logic [1:0]  command_kind;
  logic        command_channel;
  logic        slot_may_free;
  logic        free_room;
  logic        retire;
  logic [8:0]  free_desc;

  toe_desc u_desc (
    .clk             (clk),
    .reset           (reset),
    .init_done       (desc_init_done),
    .a_enable        (a_enable),
    .a_write         (a_write),
    .address         (desc_address),
    .a_write_data    (a_write_data),
    .b_enable        (b_enable),
    .b_write         (b_write),
    .b_write_data    (b_write_data),
    .command_valid   (command_valid),
    .command_kind    (command_kind),
    .command_channel (command_channel),
    .slot_may_free   (slot_may_free),
    .free_room       (free_room),
    .desc_a_word     (desc_a_word),
    .desc_b_word     (desc_b_word),
    .retire          (retire),
    .hold_conn       (request_conn),
    .hold_seq        (request_seq),
    .result_valid    (result_valid),
    .result_status   (result_status),
    .result_freed    (result_freed),
    .pop_request     (pop_request),
    .pop_grant       (pop_grant),
    .stack_empty     (stack_empty),
    .pop_index       (pop_index),
    .free_count      (free_desc),
    .release_valid   (release_valid),
    .release_ready   (release_ready),
    .release_block   (release_block),
    .release_order   (release_order),
    .release_done    (release_done)
  );

  // retransmission unit
  logic        operation_valid;
  logic [1:0]  operation;
  logic [7:0]  operation_conn;
  logic [31:0] operation_isn;
  logic        operation_accept;
  logic        operation_done;
  logic        open_error;
  logic        close_error;
  logic [31:0] read_una;
  logic [31:0] read_nxt;
  logic [25:0] read_list;
  logic        ack_accepted;
  logic        ack_duplicate;
  logic        ack_dropped;

  toe_retx #(
    .WALK_ENGINES (WALK_ENGINES)
  ) u_retx (
    .clk                (clk),
    .reset              (reset),
    .enable             (control_ready),
    .init_done          (retx_init_done),
    .ack_valid          (ack_valid),
    .ack_ready          (ack_ready),
    .ack_conn           (ack_conn),
    .ack_seq            (ack_seq),
    .operation_valid    (operation_valid),
    .operation          (operation),
    .operation_conn     (operation_conn),
    .operation_isn      (operation_isn),
    .operation_accept   (operation_accept),
    .operation_done     (operation_done),
    .open_error         (open_error),
    .close_error        (close_error),
    .read_una           (read_una),
    .read_nxt           (read_nxt),
    .read_list          (read_list),
    .ack_accepted       (ack_accepted),
    .ack_duplicate      (ack_duplicate),
    .ack_dropped        (ack_dropped),
    .retire             (retire),
    .lock_request       (lock_request),
    .lock_conn          (request_conn),
    .lock_grant         (lock_grant),
    .unlock             (unlock),
    .conn_write_request (conn_write_request),
    .conn_write_a       (conn_write_a),
    .conn_write_b       (conn_write_b),
    .conn_write_grant   (conn_write_grant),
    .conn_a_data        (conn_a_data),
    .conn_b_data        (conn_b_data),
    .slot_request       (slot_request),
    .slot_kind          (slot_kind),
    .slot_address       (slot_address),
    .slot_a_data        (slot_a_data),
    .slot_b_data        (slot_b_data),
    .slot_grant         (slot_grant),
    .a_enable           (a_enable),
    .a_write            (a_write),
    .address            (desc_address),
    .a_write_data       (a_write_data),
    .b_enable           (b_enable),
    .b_write            (b_write),
    .b_write_data       (b_write_data),
    .command_valid      (command_valid),
    .command_kind       (command_kind),
    .command_channel    (command_channel),
    .slot_may_free      (slot_may_free),
    .free_room          (free_room),
    .desc_a_word        (desc_a_word)
  );

  // register unit
  toe_regs u_regs (
    .clk              (clk),
    .reset            (reset),
    .enable           (control_ready),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .ack_accepted     (ack_accepted),
    .ack_duplicate    (ack_duplicate),
    .ack_dropped      (ack_dropped),
    .retire           (retire),
    .free_desc        (free_desc),
    .free_units       (free_units),
    .operation_valid  (operation_valid),
    .operation        (operation),
    .operation_conn   (operation_conn),
    .operation_isn    (operation_isn),
    .operation_accept (operation_accept),
    .operation_done   (operation_done),
    .open_error       (open_error),
    .close_error      (close_error),
    .read_una         (read_una),
    .read_nxt         (read_nxt),
    .read_list        (read_list)
  );

endmodule
