module dpd_load_lock #(
  parameter int NUM_NONLINEAR = 11
) (
  input  logic       hclk,
  input  logic       reset_n,
  input  logic       link_reset_n,
  input  logic       accept,
  input  logic       bank_in,
  input  logic [1:0] set_in,
  input  logic       check_bank,
  input  logic [6:0] check_word,
  input  logic       done_toggle,
  output logic       request_toggle,
  output logic       busy,
  output logic       bank,
  output logic [1:0] set,
  output logic       locked,
  output logic       done
);

  localparam int SET_WORDS = 3 * (3 + NUM_NONLINEAR);

  logic [1:0] word_set;

  // command, held for the compute side until the next accepted one
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      bank <= 1'b0;
      set <= '0;
    end else if (accept) begin
      bank <= bank_in;
      set <= set_in;
    end
  end

  // cleared by the fabric reset only, so that a compute reset sends no command
  always_ff @(posedge hclk) begin
    if (!reset_n)
      request_toggle <= 1'b0;
    else if (accept)
      request_toggle <= !request_toggle;
  end

  // completion
  dpd_toggle_receiver u_done (
    .clk       (hclk),
    .reset_n   (link_reset_n),
    .toggle_in (done_toggle),
    .take      (1'b1),
    .arrived   (done)
  );

  always_ff @(posedge hclk) begin
    if (!link_reset_n)
      busy <= 1'b0;
    else if (accept)
      busy <= 1'b1;
    else if (done)
      busy <= 1'b0;
  end

  // words above the third set are storage and never locked
  always_comb begin
    if (check_word < 7'(SET_WORDS))
      word_set = 2'd0;
    else if (check_word < 7'(2 * SET_WORDS))
      word_set = 2'd1;
    else if (check_word < 7'(3 * SET_WORDS))
      word_set = 2'd2;
    else
      word_set = 2'd3;
  end

  assign locked = busy && check_bank == bank && word_set == set;

endmodule
