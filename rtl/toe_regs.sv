module toe_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        ack_accepted,
  input  logic        ack_duplicate,
  input  logic        ack_dropped,
  input  logic        retire,
  input  logic [8:0]  free_desc,
  input  logic [10:0] free_units,

  output logic        operation_valid,
  output logic [1:0]  operation,
  output logic [7:0]  operation_conn,
  output logic [31:0] operation_isn,
  input  logic        operation_accept,
  input  logic        operation_done,
  input  logic        open_error,
  input  logic        close_error,
  input  logic [31:0] read_una,
  input  logic [31:0] read_nxt,
  input  logic [25:0] read_list
);

  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_CONN_ISN = 8'h01;
  localparam logic [7:0] ADDR_CONN_CTRL = 8'h02;
  localparam logic [7:0] ADDR_CONN_UNA = 8'h03;
  localparam logic [7:0] ADDR_CONN_NXT = 8'h04;
  localparam logic [7:0] ADDR_CONN_LIST = 8'h05;
  localparam logic [7:0] ADDR_ERROR = 8'h06;
  localparam logic [7:0] ADDR_ACK_ACCEPTED = 8'h08;
  localparam logic [7:0] ADDR_ACK_DUPLICATE = 8'h09;
  localparam logic [7:0] ADDR_ACK_DROPPED = 8'h0A;
  localparam logic [7:0] ADDR_RETIRED = 8'h0B;
  localparam logic [7:0] ADDR_FREE_DESC = 8'h0C;
  localparam logic [7:0] ADDR_FREE_UNITS = 8'h0D;

  localparam logic [1:0] OP_READ = 2'd3;

  // pin registers
  logic        request;
  logic        write_enable;
  logic [7:0]  word_address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (reset)
      request <= 1'b0;
    else
      request <= reg_req;

    if (reg_req) begin
      write_enable <= reg_we;
      word_address <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // the request pins are still held in the acknowledge cycle, so the sample
  // taken then is skipped before the next request is decoded
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACKNOWLEDGE,
    SETTLE
  } state_t;

  state_t state;
  logic   access;
  logic   control_write;
  logic   start_operation;

  assign access = (state == IDLE) & enable & request;
  assign control_write = access & write_enable & (word_address == ADDR_CONN_CTRL);
  assign start_operation = control_write & (write_data[9:8] != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE:
          if (start_operation) begin
            state <= WAIT;
          end else if (access) begin
            state <= ACKNOWLEDGE;
            reg_ack <= 1'b1;
          end
        WAIT:
          if (operation_done) begin
            state <= ACKNOWLEDGE;
            reg_ack <= 1'b1;
          end
        ACKNOWLEDGE:
          state <= SETTLE;
        SETTLE:
          state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // connection operation
  always_ff @(posedge clk) begin
    if (reset)
      operation_valid <= 1'b0;
    else if (start_operation)
      operation_valid <= 1'b1;
    else if (operation_accept)
      operation_valid <= 1'b0;

    if (start_operation) begin
      operation <= write_data[9:8];
      operation_conn <= write_data[7:0];
    end
  end

  // registers
  logic [31:0] isn;
  logic [31:0] una;
  logic [31:0] nxt;
  logic [25:0] list;
  logic [2:0]  error;
  logic        write_access;

  assign write_access = access & write_enable;
  assign operation_isn = isn;

  always_ff @(posedge clk) begin
    if (reset) begin
      isn <= 32'd0;
      una <= 32'd0;
      nxt <= 32'd0;
      list <= 26'd0;
    end else begin
      if (write_access && word_address == ADDR_CONN_ISN)
        isn <= write_data;
      if (operation_done && operation == OP_READ) begin
        una <= read_una;
        nxt <= read_nxt;
        list <= read_list;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error <= 3'd0;
    end else begin
      if (write_access && word_address == ADDR_ERROR)
        error <= error & ~write_data[2:0];
      if (open_error)
        error[0] <= 1'b1;
      if (close_error)
        error[1] <= 1'b1;
      if (control_write && write_data[9:8] == 2'd0)
        error[2] <= 1'b1;
    end
  end

  // counters
  // an event in the cycle of a clearing write is counted after the clear
  logic [3:0][15:0] counter;
  logic [3:0]       event_pulse;

  assign event_pulse = {retire, ack_dropped, ack_duplicate, ack_accepted};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset)
        counter[i] <= 16'd0;
      else if (write_access && word_address == ADDR_ACK_ACCEPTED + 8'(i))
        counter[i] <= {15'd0, event_pulse[i]};
      else if (event_pulse[i])
        counter[i] <= counter[i] + 16'd1;
    end
  end

  // read data, 0 outside the acknowledge cycle
  logic [31:0] read_value;

  always_comb begin
    case (word_address)
      ADDR_STATUS:        read_value = {31'd0, enable};
      ADDR_CONN_ISN:      read_value = isn;
      ADDR_CONN_UNA:      read_value = una;
      ADDR_CONN_NXT:      read_value = nxt;
      ADDR_CONN_LIST:     read_value = {6'd0, list};
      ADDR_ERROR:         read_value = {29'd0, error};
      ADDR_ACK_ACCEPTED:  read_value = {16'd0, counter[0]};
      ADDR_ACK_DUPLICATE: read_value = {16'd0, counter[1]};
      ADDR_ACK_DROPPED:   read_value = {16'd0, counter[2]};
      ADDR_RETIRED:       read_value = {16'd0, counter[3]};
      ADDR_FREE_DESC:     read_value = {23'd0, free_desc};
      ADDR_FREE_UNITS:    read_value = {21'd0, free_units};
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      reg_rdata <= 32'd0;
    else if (access && !write_enable)
      reg_rdata <= read_value;
    else
      reg_rdata <= 32'd0;
  end

  assert property (@(posedge clk) disable iff (reset)
    !operation_done || state == WAIT);

endmodule
