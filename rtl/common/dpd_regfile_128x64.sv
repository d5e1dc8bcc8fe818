module dpd_regfile_128x64 (
  input  logic        write_clk,
  input  logic        write_reset_n,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [7:0]  write_bytes,
  input  logic        read_clk,
  input  logic        read_reset_n,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [7:0]  write_bytes_q;
  logic        read_enable_q;
  logic [6:0]  read_address_q;
  logic [63:0] write_mask;

  // write port registers
  always_ff @(posedge write_clk) begin
    if (!write_reset_n)
      write_enable_q <= 1'b0;
    else
      write_enable_q <= write_enable;
  end

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_address_q <= '0;
      write_data_q <= '0;
      write_bytes_q <= '0;
    end else if (write_enable) begin
      write_address_q <= write_address;
      write_data_q <= write_data;
      write_bytes_q <= write_bytes;
    end
  end

  // the data fills both halves and the byte mask picks the lanes
  for (genvar b = 0; b < 8; b++) begin : lane
    assign write_mask[8*b +: 8] = {8{write_bytes_q[b]}};
  end

  // read port registers
  always_ff @(posedge read_clk) begin
    if (!read_reset_n)
      read_enable_q <= 1'b0;
    else
      read_enable_q <= read_enable;
  end

  always_ff @(posedge read_clk) begin
    if (!read_reset_n)
      read_address_q <= '0;
    else if (read_enable)
      read_address_q <= read_address;
  end

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  ({write_data_q, write_data_q}),
    .wmask_in  (write_mask),
    .rclk      (read_clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
    .rdata_out (read_data)
  );

endmodule
