module dpd_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;
  logic functional_mode;

  // assertion and release both pass the two stages
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // The tester drives the reset from its pin. The bypass is a kit cell, so that
  // synthesis can't fold the pin into the logic behind it, where the
  // functional mode's case analysis would no longer cut it off.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_n_in),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (reset_n_out)
  );

endmodule
