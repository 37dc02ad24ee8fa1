`timescale 1ns/1ps

module toe_xcheck_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bad_reset = 1'b0;

  // control outputs under test
  logic net_rx_ready;
  logic net_tx_req_ready;
  logic net_tx_rsp_valid;
  logic net_cmd_req_ready;
  logic net_cmd_rsp_valid;
  logic dma_wr_ready;
  logic dma_rd_req_ready;
  logic dma_rd_rsp_valid;
  logic dma_cmd_req_ready;
  logic dma_cmd_rsp_valid;
  logic ack_ready;
  logic reg_ack;

  logic [11:0] control;
  assign control = {net_rx_ready, net_tx_req_ready, net_tx_rsp_valid, net_cmd_req_ready, net_cmd_rsp_valid,
                    dma_wr_ready, dma_rd_req_ready, dma_rd_rsp_valid, dma_cmd_req_ready, dma_cmd_rsp_valid,
                    ack_ready, reg_ack};

  toe_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (16'h0),
    .scan_out           (),
    .net_rx_valid       (1'b0),
    .net_rx_ready       (net_rx_ready),
    .net_rx_addr        (10'h0),
    .net_rx_data        (256'h0),
    .net_tx_req_valid   (1'b0),
    .net_tx_req_ready   (net_tx_req_ready),
    .net_tx_req_addr    (10'h0),
    .net_tx_rsp_valid   (net_tx_rsp_valid),
    .net_tx_rsp_ready   (1'b1),
    .net_tx_rsp_data    (),
    .net_cmd_req_valid  (1'b0),
    .net_cmd_req_ready  (net_cmd_req_ready),
    .net_cmd_req_op     (3'h0),
    .net_cmd_req_order  (3'h0),
    .net_cmd_req_block  (10'h0),
    .net_cmd_req_conn   (8'h0),
    .net_cmd_req_seq    (32'h0),
    .net_cmd_req_len    (12'h0),
    .net_cmd_req_offset (11'h0),
    .net_cmd_req_fin    (1'b0),
    .net_cmd_req_desc   (8'h0),
    .net_cmd_rsp_valid  (net_cmd_rsp_valid),
    .net_cmd_rsp_ready  (1'b1),
    .net_cmd_rsp_status (),
    .net_cmd_rsp_block  (),
    .net_cmd_rsp_order  (),
    .net_cmd_rsp_desc   (),
    .net_cmd_rsp_offset (),
    .net_cmd_rsp_len    (),
    .net_cmd_rsp_seq    (),
    .net_cmd_rsp_fin    (),
    .dma_wr_valid       (1'b0),
    .dma_wr_ready       (dma_wr_ready),
    .dma_wr_addr        (10'h0),
    .dma_wr_data        (256'h0),
    .dma_rd_req_valid   (1'b0),
    .dma_rd_req_ready   (dma_rd_req_ready),
    .dma_rd_req_addr    (10'h0),
    .dma_rd_rsp_valid   (dma_rd_rsp_valid),
    .dma_rd_rsp_ready   (1'b1),
    .dma_rd_rsp_data    (),
    .dma_cmd_req_valid  (1'b0),
    .dma_cmd_req_ready  (dma_cmd_req_ready),
    .dma_cmd_req_op     (3'h0),
    .dma_cmd_req_order  (3'h0),
    .dma_cmd_req_block  (10'h0),
    .dma_cmd_req_conn   (8'h0),
    .dma_cmd_req_seq    (32'h0),
    .dma_cmd_req_len    (12'h0),
    .dma_cmd_req_offset (11'h0),
    .dma_cmd_req_fin    (1'b0),
    .dma_cmd_req_desc   (8'h0),
    .dma_cmd_rsp_valid  (dma_cmd_rsp_valid),
    .dma_cmd_rsp_ready  (1'b1),
    .dma_cmd_rsp_status (),
    .dma_cmd_rsp_block  (),
    .dma_cmd_rsp_order  (),
    .dma_cmd_rsp_desc   (),
    .dma_cmd_rsp_offset (),
    .dma_cmd_rsp_len    (),
    .dma_cmd_rsp_seq    (),
    .dma_cmd_rsp_fin    (),
    .ack_valid          (1'b0),
    .ack_ready          (ack_ready),
    .ack_conn           (8'h0),
    .ack_seq            (32'h0),
    .reg_req            (1'b0),
    .reg_we             (1'b0),
    .reg_addr           (8'h0),
    .reg_wdata          (32'h0),
    .reg_ack            (reg_ack),
    .reg_rdata          ()
  );

  always #0.5555 clk = ~clk;

  // the control outputs must be known from the third edge with rst_n low on
  integer edges;
  integer unknown;

  initial begin
    if ($test$plusargs("bad"))
      bad_reset = 1'b1;
    rst_n = bad_reset;
    edges = 0;
    unknown = 0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (400) begin
      @(negedge clk);
      edges = edges + 1;
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown control output %b at cycle %0d after reset", control, edges);
      end
    end
    if (net_cmd_req_ready !== 1'b1 || ack_ready !== 1'b1)
      $display("initialisation did not end within 400 cycles");
    if (unknown == 0 && net_cmd_req_ready === 1'b1 && ack_ready === 1'b1)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish(0);
  end

endmodule
