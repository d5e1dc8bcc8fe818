module dpd_tile_round #(
  parameter int SUM_BITS     = 43,
  parameter int ROUNDED_BITS = 18
) (
  input  logic                       clk,
  input  logic signed [SUM_BITS-1:0] sum,
  output logic signed [13:0]         code
);

  logic signed [SUM_BITS:0]       bias;
  logic signed [ROUNDED_BITS-1:0] rounded;
  logic signed [ROUNDED_BITS-1:0] rounded_q;

  // nearest, ties away from zero, edge 10
  assign bias = sum[SUM_BITS-1] ? (SUM_BITS+1)'(24'hffffff) : (SUM_BITS+1)'(25'h1000000);
  assign rounded = ROUNDED_BITS'((sum + bias) >>> 25);

  always_ff @(posedge clk) begin
    rounded_q <= rounded;
  end

  // saturate into the output register, edge 11
  always_ff @(posedge clk) begin
    if (rounded_q > ROUNDED_BITS'(8191)) begin
      code <= 14'sd8191;
    end else if (rounded_q < -ROUNDED_BITS'(8192)) begin
      code <= -14'sd8192;
    end else begin
      code <= rounded_q[13:0];
    end
  end

endmodule
