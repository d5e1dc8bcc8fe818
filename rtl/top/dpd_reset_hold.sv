module dpd_reset_hold (
  input  logic clk,
  input  logic reset_n,
  output logic tile_reset
);

  logic [5:0] count;

  // 32 cycles after the reset falls
  always_ff @(posedge clk) begin
    if (!reset_n)
      count <= '0;
    else if (!count[5])
      count <= count + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      tile_reset <= 1'b1;
    else
      tile_reset <= !count[5];
  end

endmodule
