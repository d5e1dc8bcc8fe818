module dpd_tile_products
  import dpd_tile_pkg::*;
#(
  parameter  int NUM_NONLINEAR = 11,
  localparam int OPERAND_BITS  = operand_offset(3 + NUM_NONLINEAR)
) (
  input  logic                    clk,
  input  logic signed [13:0]      code [3],
  output logic [OPERAND_BITS-1:0] operands
);

  // factors of the cross products and of the cubes (square of m_s times m_f)
  function automatic int cross_first(int k);
    return k == 6 ? 1 : 0;
  endfunction

  function automatic int cross_second(int k);
    return k == 4 ? 1 : 2;
  endfunction

  function automatic int cube_square(int k);
    case (k)
      7, 10:   return 0;
      8, 11:   return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int cube_factor(int k);
    case (k)
      7, 11:   return 0;
      8, 10:   return 1;
      default: return 2;
    endcase
  endfunction

  logic signed [9:0]  m [3];
  logic signed [9:0]  m_late [3];
  logic signed [13:0] code_q [3:5][3];
  logic [16:0]        square_q [3];
  logic [16:0]        square_late_q [3];
  logic [18:0]        square [3];
  logic signed [19:0] cross_q [4:6];

  // linear operands x0 to x2
  for (genvar i = 0; i < 3; i++) begin : linear
    assign m[i] = code[i][13:4];
    assign m_late[i] = code_q[4][i][13:4];

    always_ff @(posedge clk) begin
      code_q[3][i] <= code[i];
      code_q[4][i] <= code_q[3][i];
      code_q[5][i] <= code_q[4][i];
    end

    assign operands[operand_offset(i) +: 14] = code_q[5][i];
  end

  // squares n1 to n3: bit 1 is zero and bit 0 is the lsb of m, so neither is
  // registered. The square of edge 3 feeds the cubes alone; the operand of
  // edge 5 is squared again from the code of edge 4, so that no register
  // carries the wide square from edge 3 to edge 5.
  for (genvar i = 0; i < 3; i++) begin : square_term
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0] full;
    logic [19:0] full_late;
    /* verilator lint_on UNUSEDSIGNAL */

    assign full = m[i] * m[i];
    assign full_late = m_late[i] * m_late[i];

    always_ff @(posedge clk) begin
      square_q[i] <= full[18:2];
      square_late_q[i] <= full_late[18:2];
    end

    assign square[i] = {square_q[i], 1'b0, code_q[3][i][4]};
    assign operands[operand_offset(3+i) +: 19] = {square_late_q[i], 1'b0, code_q[5][i][4]};
  end

  // cross products n4 to n6, formed at edge 5 from the codes of edge 4, since
  // no cube reads them
  for (genvar k = 4; k <= 6; k++) begin : cross_term
    localparam int A = cross_first(k);
    localparam int B = cross_second(k);

    always_ff @(posedge clk) begin
      cross_q[k] <= m_late[A] * m_late[B];
    end

    assign operands[operand_offset(k+2) +: 20] = cross_q[k];
  end

  // cubes in two halves of the factor
  for (genvar k = 7; k <= NUM_NONLINEAR; k++) begin : cube_term
    localparam int S = cube_square(k);
    localparam int F = cube_factor(k);

    logic signed [19:0] square_factor;
    logic signed [9:0]  factor;
    logic signed [4:0]  factor_high;
    logic signed [5:0]  factor_low;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [22:0]        low_product;
    logic signed [27:0] value_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [22:0] high_q;
    logic [22:0]        low;
    logic signed [27:0] value;

    assign square_factor = {1'b0, square[S]};
    assign factor = code_q[3][F][13:4];
    assign factor_high = factor[9:5];
    assign factor_low = {1'b0, factor[4:0]};
    assign low_product = square_factor * factor_low;
    assign value_sum = (28'(high_q) <<< 5) + 28'(signed'({1'b0, low}));

    always_ff @(posedge clk) begin
      high_q <= square_factor * factor_high;
    end

    // the lsb of a pure cube is the lsb of m, so it is not registered
    if (S == F) begin : one_factor
      logic [21:0] low_q;
      logic [26:0] value_q;

      always_ff @(posedge clk) begin
        low_q <= low_product[22:1];
        value_q <= value_sum[27:1];
      end

      assign low = {low_q, code_q[4][F][4]};
      assign value = {value_q, code_q[5][F][4]};
    end else begin : two_factors
      logic [22:0]        low_q;
      logic signed [27:0] value_q;

      always_ff @(posedge clk) begin
        low_q <= low_product;
        value_q <= value_sum;
      end

      assign low = low_q;
      assign value = value_q;
    end

    assign operands[operand_offset(k+2) +: 28] = value;
  end

endmodule
