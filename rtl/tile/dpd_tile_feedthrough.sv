module dpd_tile_feedthrough (
  input  logic         clk,
  input  logic [13:0]  input_code,
  input  logic [13:0]  w1_code,
  output logic [27:0]  hist_out,
  input  logic [27:0]  wrap_in,
  output logic [27:0]  wrap_out,
  input  logic [209:0] capt_in,
  output logic [223:0] capt_out,
  input  logic [20:0]  coef_in,
  output logic [20:0]  coef_out,
  input  logic [2:0]   ctrl_in,
  output logic [2:0]   ctrl_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         scan_en_in,
  output logic         scan_en_out
);

  logic capture_clk;

  // history and wrap lanes
  assign hist_out = {w1_code, input_code};
  assign wrap_out = wrap_in;

  // load bus and control, flop to flop
  always_ff @(posedge clk) begin
    coef_out <= coef_in;
    ctrl_out <= ctrl_in;
  end

  // capture bus with the own code inserted
  dpd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (ctrl_out[2]),
    .test_enable (scan_en_in),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capt_out <= {capt_in, input_code};
  end

  // chains are stitched in the layout
  assign scan_out = '0;
  assign scan_en_out = scan_en_in;

endmodule
