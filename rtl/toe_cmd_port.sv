module toe_cmd_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [2:0]  req_op,
  input  logic [2:0]  req_order,
  input  logic [9:0]  req_block,
  input  logic [7:0]  req_conn,
  input  logic [31:0] req_seq,
  input  logic [11:0] req_len,
  input  logic [10:0] req_offset,
  input  logic        req_fin,
  input  logic [7:0]  req_desc,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [1:0]  rsp_status,
  output logic [9:0]  rsp_block,
  output logic [2:0]  rsp_order,
  output logic [7:0]  rsp_desc,
  output logic [10:0] rsp_offset,
  output logic [11:0] rsp_len,
  output logic [31:0] rsp_seq,
  output logic        rsp_fin,

  output logic        request_valid,
  output logic [2:0]  request_op,
  output logic [2:0]  request_order,
  output logic [9:0]  request_block,
  output logic [7:0]  request_conn,
  output logic [31:0] request_seq,
  output logic [11:0] request_len,
  output logic [10:0] request_offset,
  output logic        request_fin,
  output logic [7:0]  request_desc,

  input  logic        response_load,
  input  logic [1:0]  response_status,
  input  logic [9:0]  response_block,
  input  logic [2:0]  response_order,
  input  logic [7:0]  response_desc,
  input  logic [10:0] response_offset,
  input  logic [11:0] response_len,
  input  logic [31:0] response_seq,
  input  logic        response_fin
);

  logic transfer;
  logic taken;

  assign transfer = req_valid & req_ready;
  assign taken = rsp_valid & rsp_ready;

  // request register
  always_ff @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else if (transfer)
      request_valid <= 1'b1;
    else if (response_load)
      request_valid <= 1'b0;

    if (transfer) begin
      request_op <= req_op;
      request_order <= req_order;
      request_block <= req_block;
      request_conn <= req_conn;
      request_seq <= req_seq;
      request_len <= req_len;
      request_offset <= req_offset;
      request_fin <= req_fin;
      request_desc <= req_desc;
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (reset)
      rsp_valid <= 1'b0;
    else if (response_load)
      rsp_valid <= 1'b1;
    else if (taken)
      rsp_valid <= 1'b0;

    if (response_load) begin
      rsp_status <= response_status;
      rsp_block <= response_block;
      rsp_order <= response_order;
      rsp_desc <= response_desc;
      rsp_offset <= response_offset;
      rsp_len <= response_len;
      rsp_seq <= response_seq;
      rsp_fin <= response_fin;
    end
  end

  // ready again once the response is taken
  always_ff @(posedge clk) begin
    if (reset)
      req_ready <= 1'b0;
    else
      req_ready <= enable & ~transfer & ~request_valid & (~rsp_valid | taken);
  end

  assert property (@(posedge clk) disable iff (reset)
    !response_load || (request_valid && !rsp_valid));

endmodule
