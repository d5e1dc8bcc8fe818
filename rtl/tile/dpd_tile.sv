module dpd_tile
  import dpd_tile_pkg::*;
#(
  parameter int NUM_NONLINEAR = 11
) (
  input  logic         clk,
  input  logic [13:0]  code_in,
  input  logic [3:0]   tile_index,
  output logic [13:0]  code_out,
  input  logic [27:0]  hist_in,
  output logic [27:0]  hist_out,
  input  logic [27:0]  wrap_in,
  output logic [27:0]  wrap_out,
  input  logic [209:0] capt_in,
  output logic [223:0] capt_out,
  input  logic [20:0]  coef_in,
  output logic [20:0]  coef_out,
  input  logic [2:0]   ctrl_in,
  output logic [2:0]   ctrl_out,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en_in,
  output logic         scan_en_out
);

  localparam int NUM_TERMS = 3 + NUM_NONLINEAR;
  localparam int OPERAND_BITS = operand_offset(NUM_TERMS);
  localparam int SUM_BITS = sum_bits(NUM_TERMS);
  localparam int ROUNDED_BITS = rounded_bits(NUM_TERMS);

  // three sets at K = 12 would overflow a coefficient bank
  if (NUM_NONLINEAR < 6 || NUM_NONLINEAR > 11) begin : bad_parameter
    $error("NUM_NONLINEAR must be 6 to 11");
  end

  logic [13:0]                input_code;
  logic [13:0]                w1_code;
  logic signed [13:0]         aligned [3];
  logic [OPERAND_BITS-1:0]    operands;
  logic signed [11:0]         coefficient [NUM_TERMS];
  logic signed [SUM_BITS-1:0] sum;

  dpd_tile_alignment u_alignment (
    .clk        (clk),
    .code_in    (code_in),
    .tile_index (tile_index),
    .hist_in    (hist_in),
    .input_code (input_code),
    .w1_code    (w1_code),
    .code       (aligned)
  );

  dpd_tile_products #(.NUM_NONLINEAR(NUM_NONLINEAR)) u_products (
    .clk      (clk),
    .code     (aligned),
    .operands (operands)
  );

  dpd_tile_multiply #(.NUM_NONLINEAR(NUM_NONLINEAR)) u_multiply (
    .clk         (clk),
    .operands    (operands),
    .coefficient (coefficient),
    .sum         (sum)
  );

  dpd_tile_round #(
    .SUM_BITS     (SUM_BITS),
    .ROUNDED_BITS (ROUNDED_BITS)
  ) u_round (
    .clk  (clk),
    .sum  (sum),
    .code (code_out)
  );

  dpd_tile_coefficients #(.NUM_NONLINEAR(NUM_NONLINEAR)) u_coefficients (
    .clk         (clk),
    .tile_index  (tile_index),
    .coef_in     (coef_in),
    .swap_in     (ctrl_in[1]),
    .reset       (ctrl_out[0]),
    .scan_en     (scan_en_in),
    .coefficient (coefficient)
  );

  dpd_tile_feedthrough u_feedthrough (
    .clk         (clk),
    .input_code  (input_code),
    .w1_code     (w1_code),
    .hist_out    (hist_out),
    .wrap_in     (wrap_in),
    .wrap_out    (wrap_out),
    .capt_in     (capt_in),
    .capt_out    (capt_out),
    .coef_in     (coef_in),
    .coef_out    (coef_out),
    .ctrl_in     (ctrl_in),
    .ctrl_out    (ctrl_out),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en_in  (scan_en_in),
    .scan_en_out (scan_en_out)
  );

endmodule
