`timescale 1ns/1ps

module toe_slice_tb;
  import toe_model_pkg::*;

  // ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic net_rx_valid;
  logic net_rx_ready;
  logic [9:0] net_rx_addr;
  logic [255:0] net_rx_data;
  logic net_tx_req_valid;
  logic net_tx_req_ready;
  logic [9:0] net_tx_req_addr;
  logic net_tx_rsp_valid;
  logic net_tx_rsp_ready;
  logic [255:0] net_tx_rsp_data;

  logic dma_wr_valid;
  logic dma_wr_ready;
  logic [9:0] dma_wr_addr;
  logic [255:0] dma_wr_data;
  logic dma_rd_req_valid;
  logic dma_rd_req_ready;
  logic [9:0] dma_rd_req_addr;
  logic dma_rd_rsp_valid;
  logic dma_rd_rsp_ready;
  logic [255:0] dma_rd_rsp_data;

  logic net_cmd_req_valid;
  logic net_cmd_req_ready;
  logic [2:0] net_cmd_req_op;
  logic [2:0] net_cmd_req_order;
  logic [9:0] net_cmd_req_block;
  logic [7:0] net_cmd_req_conn;
  logic [31:0] net_cmd_req_seq;
  logic [11:0] net_cmd_req_len;
  logic [10:0] net_cmd_req_offset;
  logic net_cmd_req_fin;
  logic [7:0] net_cmd_req_desc;
  logic net_cmd_rsp_valid;
  logic net_cmd_rsp_ready;
  logic [1:0] net_cmd_rsp_status;
  logic [9:0] net_cmd_rsp_block;
  logic [2:0] net_cmd_rsp_order;
  logic [7:0] net_cmd_rsp_desc;
  logic [10:0] net_cmd_rsp_offset;
  logic [11:0] net_cmd_rsp_len;
  logic [31:0] net_cmd_rsp_seq;
  logic net_cmd_rsp_fin;

  logic dma_cmd_req_valid;
  logic dma_cmd_req_ready;
  logic [2:0] dma_cmd_req_op;
  logic [2:0] dma_cmd_req_order;
  logic [9:0] dma_cmd_req_block;
  logic [7:0] dma_cmd_req_conn;
  logic [31:0] dma_cmd_req_seq;
  logic [11:0] dma_cmd_req_len;
  logic [10:0] dma_cmd_req_offset;
  logic dma_cmd_req_fin;
  logic [7:0] dma_cmd_req_desc;
  logic dma_cmd_rsp_valid;
  logic dma_cmd_rsp_ready;
  logic [1:0] dma_cmd_rsp_status;
  logic [9:0] dma_cmd_rsp_block;
  logic [2:0] dma_cmd_rsp_order;
  logic [7:0] dma_cmd_rsp_desc;
  logic [10:0] dma_cmd_rsp_offset;
  logic [11:0] dma_cmd_rsp_len;
  logic [31:0] dma_cmd_rsp_seq;
  logic dma_cmd_rsp_fin;

  logic ack_valid;
  logic ack_ready;
  logic [7:0] ack_conn;
  logic [31:0] ack_seq;

  logic reg_req;
  logic reg_ack;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

`ifdef TB_WALK_ENGINES
  toe_slice #(.WALK_ENGINES(`TB_WALK_ENGINES)) dut (.*);
  localparam int ENGINES = `TB_WALK_ENGINES;
`else
  toe_slice dut (.*);
  localparam int ENGINES = 1;
`endif

  // run control
  real period_ns = 1.111;
  string test_name = "";
  int seed = 1;
  int errors = 0;
  int unsigned cycle = 0;
  int unsigned cycle_limit = 60000;
  event step;
  toe_model model = new();

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // clock and test phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // tests run a quarter period after the edge, when every monitor has sampled
  always @(posedge clk) begin
    #(period_ns / 4.0);
    ->step;
  end

  task automatic tick(int n = 1);
    repeat (n) @(step);
  endtask

  // random numbers, one stream per agent so that runs stay repeatable
  logic [63:0] rng_state [16];

  function automatic void rng_seed(int value);
    for (int i = 0; i < 16; i++)
      rng_state[i] = 64'h9E37_79B9_7F4A_7C15 * (64'(value) * 16 + i + 1) ^ 64'hD1B5_4A32_D192_ED03;
  endfunction

  function automatic logic [31:0] rand32(int stream);
    logic [63:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state[stream] = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic int rand_range(int stream, int low, int high);
    return low + int'(rand32(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return (rand32(stream) % 100) < percent;
  endfunction

  function automatic logic [255:0] rand_beat(int stream);
    logic [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = rand32(stream);
    return beat;
  endfunction

  initial
    rng_seed(1);

  `include "toe_bench_agents.svh"

  // test sequences live in a class so that the simulator keeps each task
  // as one routine instead of copying it into every caller
  class toe_bench;
    `include "toe_bench_helpers.svh"
    `include "toe_bench_tests.svh"
    `include "toe_bench_workload.svh"
    `include "toe_bench_random.svh"
    `include "toe_bench_traces.svh"
    `include "toe_bench_ordering.svh"
  endclass

  toe_bench bench = new();

  // watchdog
  always @(posedge clk)
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end

  task automatic finish_run();
    $display("errors %0d, cycles %0d", errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    #1;
    rng_seed(seed);
    bench.power_up();
    case (test_name)
      "reset": bench.test_reset();
      "regs": bench.test_regs();
      "wrap": bench.test_wrap();
      "data": bench.test_data();
      "alloc": bench.test_alloc();
      "desc": bench.test_desc();
      "ack": bench.test_ack();
      "race": bench.test_race();
      "workload": bench.test_workload();
      "random": bench.test_random();
      "model": bench.test_model();
      "order": bench.test_order();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    tick(30);
    finish_run();
  end

endmodule
