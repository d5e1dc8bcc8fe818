module dpd_tile_multiply
  import dpd_tile_pkg::*;
#(
  parameter  int NUM_NONLINEAR = 11,
  localparam int NUM_TERMS     = 3 + NUM_NONLINEAR,
  localparam int OPERAND_BITS  = operand_offset(NUM_TERMS),
  localparam int LINEAR_BITS   = class_bits(0, 2),
  localparam int SQUARE_BITS   = class_bits(3, 8),
  localparam int CUBE_BITS     = class_bits(9, NUM_TERMS - 1),
  localparam int SUM_BITS      = sum_bits(NUM_TERMS)
) (
  input  logic                       clk,
  input  logic [OPERAND_BITS-1:0]    operands,
  input  logic signed [11:0]         coefficient [NUM_TERMS],
  output logic signed [SUM_BITS-1:0] sum
);

  logic signed [SUM_BITS-1:0] term_value [NUM_TERMS];
  logic signed [SUM_BITS-1:0] linear_total;
  logic signed [SUM_BITS-1:0] square_total;
  logic signed [LINEAR_BITS-1:0] linear_sum_q;
  logic signed [SQUARE_BITS-1:0] square_sum_q;

  // products of coefficient and operand halves, edge 6, and each term, edge 7
  for (genvar t = 0; t < NUM_TERMS; t++) begin : term
    localparam int OPERAND = operand_bits(t);
    localparam longint OPERAND_MIN = operand_min(t);
    localparam longint OPERAND_MAX = operand_max(t);
    localparam int SPLIT = operand_split(t);
    localparam int PARTS = SPLIT > 0 ? 2 : 1;
    localparam int VALUE = range_bits(term_min(t), term_max(t));

    logic [OPERAND-1:0]      operand;
    logic signed [VALUE-1:0] part_value [2*PARTS];
    logic signed [VALUE-1:0] value;
    logic signed [VALUE-1:0] value_q;

    assign operand = operands[operand_offset(t) +: OPERAND];

    for (genvar p = 0; p < PARTS; p++) begin : operand_part
      localparam int LOW = p == 1 ? SPLIT : 0;
      localparam int HIGH = PARTS == 1 || p == 1 ? OPERAND : SPLIT;
      localparam bit FACTOR_SIGNED = OPERAND_MIN < 0 && HIGH == OPERAND;
      localparam longint FACTOR_MIN = PARTS == 1 ? OPERAND_MIN : p == 1 ? OPERAND_MIN >>> SPLIT : 0;
      localparam longint FACTOR_MAX = PARTS == 1 ? OPERAND_MAX : p == 1 ? OPERAND_MAX >>> SPLIT : (64'sd1 <<< SPLIT) - 1;

      logic signed [HIGH-LOW:0] factor;

      assign factor = {FACTOR_SIGNED && operand[HIGH-1], operand[HIGH-1:LOW]};

      for (genvar h = 0; h < 2; h++) begin : coefficient_part
        localparam longint HALF_MIN = h == 1 ? -32 : 0;
        localparam longint HALF_MAX = h == 1 ? 31 : 63;
        localparam longint PRODUCT_MIN = product_min(HALF_MIN, HALF_MAX, FACTOR_MIN, FACTOR_MAX);
        localparam longint PRODUCT_MAX = product_max(HALF_MIN, HALF_MAX, FACTOR_MIN, FACTOR_MAX);
        localparam int SHIFT = 6 * h + LOW;
        localparam int EXACT = range_bits(PRODUCT_MIN, PRODUCT_MAX);
        localparam int PRODUCT = EXACT < VALUE - SHIFT ? EXACT : VALUE - SHIFT;
        localparam bit PRODUCT_SIGNED = PRODUCT_MIN < 0;

        logic signed [6:0]       coefficient_factor;
        logic [PRODUCT-1:0]      product;
        logic [PRODUCT-1:0]      product_q;
        logic signed [PRODUCT:0] product_extended;

        assign coefficient_factor = h == 1 ? {coefficient[t][11], coefficient[t][11:6]} : {1'b0, coefficient[t][5:0]};
        assign product = coefficient_factor * factor;
        assign product_extended = {PRODUCT_SIGNED && product_q[PRODUCT-1], product_q};
        assign part_value[2*p+h] = VALUE'(product_extended) <<< SHIFT;

        always_ff @(posedge clk) begin
          product_q <= product;
        end
      end
    end

    always_comb begin
      value = '0;
      for (int i = 0; i < 2 * PARTS; i++) begin
        value += part_value[i];
      end
    end

    always_ff @(posedge clk) begin
      value_q <= value;
    end

    assign term_value[t] = SUM_BITS'(value_q);
  end

  // class sums, edge 8
  always_comb begin
    linear_total = '0;
    square_total = '0;
    for (int t = 0; t < 3; t++) begin
      linear_total += term_value[t];
    end
    for (int t = 3; t < 9; t++) begin
      square_total += term_value[t];
    end
  end

  always_ff @(posedge clk) begin
    linear_sum_q <= LINEAR_BITS'(linear_total);
    square_sum_q <= SQUARE_BITS'(square_total);
  end

  if (NUM_TERMS > 9) begin : cubes
    logic signed [SUM_BITS-1:0]  cube_total;
    logic signed [CUBE_BITS-1:0] cube_sum_q;
    logic signed [SUM_BITS-1:0]  sum_q;

    always_comb begin
      cube_total = '0;
      for (int t = 9; t < NUM_TERMS; t++) begin
        cube_total += term_value[t];
      end
    end

    always_ff @(posedge clk) begin
      cube_sum_q <= CUBE_BITS'(cube_total);
    end

    // weighted sum S, edge 9
    always_ff @(posedge clk) begin
      sum_q <= (SUM_BITS'(linear_sum_q) <<< 15) + (SUM_BITS'(square_sum_q) <<< 9) + SUM_BITS'(cube_sum_q);
    end

    assign sum = sum_q;
  end else begin : no_cubes
    logic signed [SUM_BITS-10:0] sum_q;

    // without cubes the low 9 bits of S are zero
    always_ff @(posedge clk) begin
      sum_q <= ((SUM_BITS-9)'(linear_sum_q) <<< 6) + (SUM_BITS-9)'(square_sum_q);
    end

    assign sum = {sum_q, 9'd0};
  end

endmodule
