`timescale 1ns/1ps

module toe_scan_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH = 4096;
  localparam int WINDOW = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  toe_slice dut (
    .clk                (clk),
    .rst_n              (1'b0),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .net_rx_valid       (1'b0),
    .net_rx_ready       (),
    .net_rx_addr        (10'h0),
    .net_rx_data        (256'h0),
    .net_tx_req_valid   (1'b0),
    .net_tx_req_ready   (),
    .net_tx_req_addr    (10'h0),
    .net_tx_rsp_valid   (),
    .net_tx_rsp_ready   (1'b0),
    .net_tx_rsp_data    (),
    .net_cmd_req_valid  (1'b0),
    .net_cmd_req_ready  (),
    .net_cmd_req_op     (3'h0),
    .net_cmd_req_order  (3'h0),
    .net_cmd_req_block  (10'h0),
    .net_cmd_req_conn   (8'h0),
    .net_cmd_req_seq    (32'h0),
    .net_cmd_req_len    (12'h0),
    .net_cmd_req_offset (11'h0),
    .net_cmd_req_fin    (1'b0),
    .net_cmd_req_desc   (8'h0),
    .net_cmd_rsp_valid  (),
    .net_cmd_rsp_ready  (1'b0),
    .net_cmd_rsp_status (),
    .net_cmd_rsp_block  (),
    .net_cmd_rsp_order  (),
    .net_cmd_rsp_desc   (),
    .net_cmd_rsp_offset (),
    .net_cmd_rsp_len    (),
    .net_cmd_rsp_seq    (),
    .net_cmd_rsp_fin    (),
    .dma_wr_valid       (1'b0),
    .dma_wr_ready       (),
    .dma_wr_addr        (10'h0),
    .dma_wr_data        (256'h0),
    .dma_rd_req_valid   (1'b0),
    .dma_rd_req_ready   (),
    .dma_rd_req_addr    (10'h0),
    .dma_rd_rsp_valid   (),
    .dma_rd_rsp_ready   (1'b0),
    .dma_rd_rsp_data    (),
    .dma_cmd_req_valid  (1'b0),
    .dma_cmd_req_ready  (),
    .dma_cmd_req_op     (3'h0),
    .dma_cmd_req_order  (3'h0),
    .dma_cmd_req_block  (10'h0),
    .dma_cmd_req_conn   (8'h0),
    .dma_cmd_req_seq    (32'h0),
    .dma_cmd_req_len    (12'h0),
    .dma_cmd_req_offset (11'h0),
    .dma_cmd_req_fin    (1'b0),
    .dma_cmd_req_desc   (8'h0),
    .dma_cmd_rsp_valid  (),
    .dma_cmd_rsp_ready  (1'b0),
    .dma_cmd_rsp_status (),
    .dma_cmd_rsp_block  (),
    .dma_cmd_rsp_order  (),
    .dma_cmd_rsp_desc   (),
    .dma_cmd_rsp_offset (),
    .dma_cmd_rsp_len    (),
    .dma_cmd_rsp_seq    (),
    .dma_cmd_rsp_fin    (),
    .ack_valid          (1'b0),
    .ack_ready          (),
    .ack_conn           (8'h0),
    .ack_seq            (32'h0),
    .reg_req            (1'b0),
    .reg_we             (1'b0),
    .reg_addr           (8'h0),
    .reg_wdata          (32'h0),
    .reg_ack            (),
    .reg_rdata          ()
  );

  always #5 clk = ~clk;

  integer length [CHAINS];
  logic [CHAINS-1:0] sent [DEPTH];
  logic [CHAINS-1:0] seen [DEPTH];
  integer cycles;
  integer failures;
  integer given;
  integer found;
  logic [31:0] state;

  // a bit sent before edge c leaves an intact chain of n flops at the sample before edge c + n
  function automatic bit follows(input int chain, input int lag, input bit inverted);
    for (int cycle = lag; cycle < cycles; cycle++)
      if (seen[cycle][chain] !== (sent[cycle - lag][chain] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("no length given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish(0);
      end
      length[chain] = given;
      if (length[chain] + WINDOW > cycles)
        cycles = length[chain] + WINDOW;
    end
    if (cycles > DEPTH) begin
      $display("chains longer than %0d flops are not supported", DEPTH - WINDOW);
      $display("SCAN FAIL");
      $finish(0);
    end
    if (!$value$plusargs("seed=%h", state))
      state = 32'h1d872b41;

    // shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[CHAINS-1:0];
      sent[cycle] = scan_in;
    end

    // compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (follows(chain, length[chain], length[chain] % 2)) begin
        $display("chain %2d  length %4d  %-8s  pass", chain, length[chain], length[chain] % 2 ? "inverted" : "direct");
      end else begin
        failures = failures + 1;
        found = -1;
        for (int lag = 1; lag <= cycles - WINDOW && found < 0; lag++)
          for (int inverted = 0; inverted < 2 && found < 0; inverted++)
            if (follows(chain, lag, inverted))
              found = 2 * lag + inverted;
        if (found < 0)
          $display("chain %2d  length %4d  %-8s  FAIL, scan_out never follows scan_in", chain, length[chain],
                   length[chain] % 2 ? "inverted" : "direct");
        else
          $display("chain %2d  length %4d  %-8s  FAIL, scan_out follows after %0d cycles, %s", chain, length[chain],
                   length[chain] % 2 ? "inverted" : "direct", found / 2, found % 2 ? "inverted" : "direct");
      end
    end
    $display("%0d cycles, %0d chains, %0d failing", cycles, CHAINS, failures);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish(0);
  end

endmodule
