module toe_buffer (
  input  logic         clk,
  input  logic         reset,

  input  logic         net_rx_valid,
  input  logic [9:0]   net_rx_addr,
  input  logic [255:0] net_rx_data,
  output logic         net_rx_ready,

  input  logic         net_tx_req_valid,
  input  logic [9:0]   net_tx_req_addr,
  output logic         net_tx_req_ready,
  output logic         net_tx_rsp_valid,
  output logic [255:0] net_tx_rsp_data,
  input  logic         net_tx_rsp_ready,

  input  logic         dma_wr_valid,
  input  logic [9:0]   dma_wr_addr,
  input  logic [255:0] dma_wr_data,
  output logic         dma_wr_ready,

  input  logic         dma_rd_req_valid,
  input  logic [9:0]   dma_rd_req_addr,
  output logic         dma_rd_req_ready,
  output logic         dma_rd_rsp_valid,
  output logic [255:0] dma_rd_rsp_data,
  input  logic         dma_rd_rsp_ready
);

  localparam int GROUPS = 4;

  // the units enter and leave reset one cycle after the synchroniser output,
  // which clears the ready and valid outputs directly
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  // read ports: 0 net_tx, 1 dma_rd
  logic [1:0]        read_head_valid;
  logic [1:0][9:0]   read_head_addr;
  logic [1:0]        read_taken;
  logic [1:0]        response_push;
  logic [1:0][255:0] response_data;

  toe_read_port u_net_tx (
    .clk             (clk),
    .reset           (unit_reset),
    .handshake_reset (reset),
    .req_valid       (net_tx_req_valid),
    .req_addr        (net_tx_req_addr),
    .req_ready       (net_tx_req_ready),
    .rsp_valid       (net_tx_rsp_valid),
    .rsp_data        (net_tx_rsp_data),
    .rsp_ready       (net_tx_rsp_ready),
    .head_valid      (read_head_valid[0]),
    .head_addr       (read_head_addr[0]),
    .head_taken      (read_taken[0]),
    .response_valid  (response_push[0]),
    .response_data   (response_data[0])
  );

  toe_read_port u_dma_rd (
    .clk             (clk),
    .reset           (unit_reset),
    .handshake_reset (reset),
    .req_valid       (dma_rd_req_valid),
    .req_addr        (dma_rd_req_addr),
    .req_ready       (dma_rd_req_ready),
    .rsp_valid       (dma_rd_rsp_valid),
    .rsp_data        (dma_rd_rsp_data),
    .rsp_ready       (dma_rd_rsp_ready),
    .head_valid      (read_head_valid[1]),
    .head_addr       (read_head_addr[1]),
    .head_taken      (read_taken[1]),
    .response_valid  (response_push[1]),
    .response_data   (response_data[1])
  );

  // write ports: 0 net_rx, 1 dma_wr
  logic [1:0]        write_head_valid;
  logic [1:0][9:0]   write_head_addr;
  logic [1:0][255:0] write_head_data;
  logic [1:0][2:0]   write_head_wait;
  logic [1:0]        write_taken;

  toe_write_port u_net_rx (
    .clk             (clk),
    .reset           (unit_reset),
    .handshake_reset (reset),
    .valid           (net_rx_valid),
    .addr            (net_rx_addr),
    .data            (net_rx_data),
    .ready           (net_rx_ready),
    .head_valid      (write_head_valid[0]),
    .head_addr       (write_head_addr[0]),
    .head_data       (write_head_data[0]),
    .head_wait       (write_head_wait[0]),
    .head_taken      (write_taken[0])
  );

  toe_write_port u_dma_wr (
    .clk             (clk),
    .reset           (unit_reset),
    .handshake_reset (reset),
    .valid           (dma_wr_valid),
    .addr            (dma_wr_addr),
    .data            (dma_wr_data),
    .ready           (dma_wr_ready),
    .head_valid      (write_head_valid[1]),
    .head_addr       (write_head_addr[1]),
    .head_data       (write_head_data[1]),
    .head_wait       (write_head_wait[1]),
    .head_taken      (write_taken[1])
  );

  // crossbar
  logic [GROUPS-1:0][1:0]   read_grant;
  logic [GROUPS-1:0][1:0]   write_grant;
  logic [GROUPS-1:0]        group_response_valid;
  logic [GROUPS-1:0]        group_response_port;
  logic [GROUPS-1:0][255:0] group_response_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [1:0] read_request;
    logic [1:0] write_request;
    logic [1:0][7:0] read_row;
    logic [1:0][7:0] write_row;
    logic       write_select;

    for (genvar p = 0; p < 2; p++) begin : g_port
      assign read_request[p] = read_head_valid[p] & (read_head_addr[p][1:0] == 2'(g));
      assign write_request[p] = write_head_valid[p] & (write_head_addr[p][1:0] == 2'(g));
      assign read_row[p] = read_head_addr[p][9:2];
      assign write_row[p] = write_head_addr[p][9:2];
    end

    toe_group_arbiter u_arbiter (
      .clk           (clk),
      .reset         (unit_reset),
      .read_request  (read_request),
      .write_request (write_request),
      .write_wait    (write_head_wait),
      .read_grant    (read_grant[g]),
      .write_grant   (write_grant[g]),
      .write_select  (write_select)
    );

    toe_group u_group (
      .clk            (clk),
      .reset          (unit_reset),
      .read_grant     (read_grant[g]),
      .read_row       (read_row),
      .write_grant    (write_grant[g]),
      .write_select   (write_select),
      .write_row      (write_row),
      .write_data     (write_head_data),
      .response_valid (group_response_valid[g]),
      .response_port  (group_response_port[g]),
      .response_data  (group_response_data[g])
    );
  end

  // taken heads
  always_comb begin
    read_taken = '0;
    write_taken = '0;
    for (int g = 0; g < GROUPS; g++) begin
      read_taken = read_taken | read_grant[g];
      write_taken = write_taken | write_grant[g];
    end
  end

  // group mux toward the read ports
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      response_push[p] = 1'b0;
      response_data[p] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_response_valid[g] && group_response_port[g] == 1'(p)) begin
          response_push[p] = 1'b1;
          response_data[p] = response_data[p] | group_response_data[g];
        end
      end
    end
  end

endmodule
