module dpd_toggle_receiver (
  input  logic clk,
  input  logic reset_n,
  input  logic toggle_in,
  input  logic take,
  output logic arrived
);

  logic toggle;
  logic seen;

  dpd_sync u_sync (
    .clk      (clk),
    .data_in  (toggle_in),
    .data_out (toggle)
  );

  // in reset the seen copy follows the toggle, so a sender's own reset raises nothing here
  always_ff @(posedge clk) begin
    if (!reset_n || take)
      seen <= toggle;
  end

  assign arrived = reset_n && toggle != seen;

endmodule
