module toe_group_arbiter (
  input  logic           clk,
  input  logic           reset,

  input  logic [1:0]     read_request,
  input  logic [1:0]     write_request,
  input  logic [1:0][2:0] write_wait,

  output logic [1:0]     read_grant,
  output logic [1:0]     write_grant,
  output logic           write_select
);

  logic       last_read;
  logic       last_write;
  logic [1:0] owed_reads;

  logic       read_waiting;
  logic [1:0] write_aged;
  logic       aged_first;
  logic       write_go;
  logic       read_go;
  logic       read_select;
  logic       second_write_older;

  assign read_waiting = |read_request;

  // aged after four cycles of wait
  assign write_aged[0] = write_request[0] & write_wait[0][2];
  assign write_aged[1] = write_request[1] & write_wait[1][2];

  // reads alternate, the read port granted last loses a tie
  assign read_select = read_request[1] & (~read_request[0] | ~last_read);

  // longer wait first, the write port granted last loses a tie
  // write_select leaves out the read requests, which lets the 256-bit data
  // select settle early while only the register enables wait for the grant
  assign second_write_older = (write_wait[1] > write_wait[0]) | ((write_wait[1] == write_wait[0]) & ~last_write);
  assign write_select = write_request[1] & (~write_request[0] | second_write_older);

  // an aged write goes ahead of reads unless reads are still owed grants
  assign aged_first = (|write_aged) & ~(read_waiting & (owed_reads != 2'd0));
  assign write_go = aged_first | (~read_waiting & (|write_request));
  assign read_go = read_waiting & ~aged_first;

  assign read_grant[0] = read_go & ~read_select;
  assign read_grant[1] = read_go & read_select;
  assign write_grant[0] = write_go & ~write_select;
  assign write_grant[1] = write_go & write_select;

  // grant history
  always_ff @(posedge clk) begin
    if (reset) begin
      last_read <= 1'b0;
      last_write <= 1'b0;
      owed_reads <= 2'd0;
    end else begin
      if (read_go)
        last_read <= read_select;
      if (write_go)
        last_write <= write_select;
      if (aged_first)
        owed_reads <= 2'd2;
      else if (read_go && owed_reads != 2'd0)
        owed_reads <= owed_reads - 2'd1;
    end
  end

  assert property (@(posedge clk) disable iff (reset)
    $countones({read_grant, write_grant}) <= 1);

endmodule
