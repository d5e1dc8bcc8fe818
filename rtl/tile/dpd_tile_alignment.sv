module dpd_tile_alignment (
  input  logic               clk,
  input  logic [13:0]        code_in,
  input  logic [3:0]         tile_index,
  input  logic [27:0]        hist_in,
  output logic [13:0]        input_code,
  output logic [13:0]        w1_code,
  output logic signed [13:0] code [3]
);

  logic [13:0] input_q;
  logic [13:0] w1_q;
  logic [13:0] w2_q;
  logic [13:0] w1_wrap_q;
  logic [13:0] w2_wrap_q;
  logic [13:0] own_q;
  logic [13:0] x0_q;
  logic [13:0] x1_q;
  logic        x1_wrap_select_q;
  logic        x2_wrap_select_q;

  // phases 0 and 1 take the previous vector from the wrap
  always_ff @(posedge clk) begin
    x1_wrap_select_q <= tile_index == 4'd0;
    x2_wrap_select_q <= tile_index <= 4'd1;
  end

  // edges 0 to 2
  always_ff @(posedge clk) begin
    input_q <= code_in;
    w1_q <= hist_in[13:0];
    w2_q <= hist_in[27:14];
    w1_wrap_q <= w1_q;
    w2_wrap_q <= w2_q;
    own_q <= input_q;
    x0_q <= own_q;
    x1_q <= x1_wrap_select_q ? w1_wrap_q : w1_q;
  end

  assign input_code = input_q;
  assign w1_code = w1_q;

  // aligned at edge 2; W2 takes hist_in straight from the pin for the wrap,
  // so the choice for x2 comes after it
  assign code[0] = x0_q;
  assign code[1] = x1_q;
  assign code[2] = x2_wrap_select_q ? w2_wrap_q : w2_q;

endmodule
