module dpd_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  // assertion and release both pass the two stages
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // the tester drives the reset from its pin
  assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
