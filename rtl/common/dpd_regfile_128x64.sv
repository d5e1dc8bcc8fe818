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
  input  logic        scan_en,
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

  // The macro's clocks stop in the cycles that neither read nor write it, as
  // the macro does nothing then and its clock pins draw power at every edge.
  // Each gate opens on the registered enable, which the macro would sample at
  // that edge.
  //
  // In scan shift and in each port's reset the port is idle whatever the
  // registers hold, so that neither a shift nor the first edge after it
  // changes the contents.
  logic macro_write_enable;
  logic macro_read_enable;
  logic gated_write_clk;
  logic gated_read_clk;

  assign macro_write_enable = write_enable_q && write_reset_n && !scan_en;
  assign macro_read_enable = read_enable_q && read_reset_n && !scan_en;

  dpd_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (macro_write_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_write_clk)
  );

  dpd_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (macro_read_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (gated_write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_address_q),
    .wdata_in  ({write_data_q, write_data_q}),
    .wmask_in  (write_mask),
    .rclk      (gated_read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_address_q),
    .rdata_out (read_data)
  );

endmodule
