module dpd_sram_256x256 #(
  parameter int USED_BITS = 256
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 write,
  input  logic [7:0]           address,
  input  logic [USED_BITS-1:0] write_data,
  output logic [255:0]         read_data
);

  logic                 enable_q;
  logic                 write_q;
  logic [7:0]           address_q;
  logic [USED_BITS-1:0] write_data_q;
  logic [255:0]         macro_data;

  always_ff @(posedge clk) begin
    if (!reset_n)
      enable_q <= 1'b0;
    else
      enable_q <= enable;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= 1'b0;
      address_q <= '0;
    end else if (enable) begin
      write_q <= write;
      address_q <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_data_q <= '0;
    else
      write_data_q <= write_data;
  end

  // bits above the used ones are stored as zeros
  if (USED_BITS < 256) begin : padded
    assign macro_data = {{(256 - USED_BITS){1'b0}}, write_data_q};
  end else begin : full
    assign macro_data = write_data_q;
  end

  // The macro's clock stops in the cycles that neither read nor write it, as
  // the macro does nothing then and its clock pin draws power at every edge.
  // The gate opens on the registered enable, which the macro would sample at
  // that edge.
  //
  // In scan shift and in reset the macro is idle whatever the registers hold,
  // so that neither a shift nor the first edge after it changes its contents.
  logic macro_enable;
  logic gated_clk;

  assign macro_enable = enable_q && reset_n && !scan_en;

  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (gated_clk),
    .ce_in   (macro_enable),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

endmodule
