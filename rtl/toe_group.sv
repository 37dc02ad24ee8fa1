module toe_group (
  input  logic             clk,
  input  logic             reset,

  input  logic [1:0]       read_grant,
  input  logic [1:0][7:0]  read_row,
  input  logic [1:0]       write_grant,
  input  logic             write_select,
  input  logic [1:0][7:0]  write_row,
  input  logic [1:0][255:0] write_data,

  output logic             response_valid,
  output logic             response_port,
  output logic [255:0]     response_data
);

  logic         spine_valid;
  logic         spine_write;
  logic         spine_port;
  logic [7:0]   spine_row;
  logic [255:0] spine_data;

  logic         bank_read;
  logic         bank_port;
  logic         array_read;
  logic         array_port;

  logic         write_granted;
  logic         granted;

  assign write_granted = |write_grant;
  assign granted = write_granted | (|read_grant);

  // spine register
  always_ff @(posedge clk) begin
    if (reset)
      spine_valid <= 1'b0;
    else
      spine_valid <= granted;
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      spine_write <= write_granted;
      spine_port <= read_grant[1];
      spine_row <= write_granted ? write_row[write_select] : read_row[read_grant[1]];
    end
  end

  always_ff @(posedge clk) begin
    if (write_granted)
      spine_data <= write_data[write_select];
  end

  // read tags
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read <= 1'b0;
      array_read <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      bank_read <= spine_valid & ~spine_write;
      array_read <= bank_read;
      response_valid <= array_read;
    end
  end

  always_ff @(posedge clk) begin
    bank_port <= spine_port;
    array_port <= bank_port;
    response_port <= array_port;
  end

  // banks
  for (genvar s = 0; s < 4; s++) begin : g_bank
    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  bank_address;
    logic [63:0] bank_data;
    logic [63:0] read_data;
    logic [63:0] capture_data;

    always_ff @(posedge clk) begin
      if (reset)
        bank_enable <= 1'b0;
      else
        bank_enable <= spine_valid;
    end

    always_ff @(posedge clk) begin
      if (spine_valid) begin
        bank_write <= spine_write;
        bank_address <= spine_row;
      end
    end

    always_ff @(posedge clk) begin
      if (spine_valid && spine_write)
        bank_data <= spine_data[64*s +: 64];
    end

    toe_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_data),
      .read_data  (read_data)
    );

    always_ff @(posedge clk) begin
      if (array_read)
        capture_data <= read_data;
    end

    assign response_data[64*s +: 64] = capture_data;
  end

endmodule
