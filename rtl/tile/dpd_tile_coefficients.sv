module dpd_tile_coefficients #(
  parameter  int NUM_NONLINEAR = 11,
  localparam int NUM_TERMS     = 3 + NUM_NONLINEAR
) (
  input  logic               clk,
  input  logic [3:0]         tile_index,
  input  logic [20:0]        coef_in,
  input  logic               swap_in,
  input  logic               reset,
  input  logic               scan_en,
  output logic signed [11:0] coefficient [NUM_TERMS]
);

  logic               load_valid;
  logic               load_hit;
  logic [3:0]         load_term;
  logic signed [11:0] load_value;
  logic               last_tile_q;
  logic [3:0]         countdown_q;
  logic               copy;
  logic               standby_clk;
  logic               active_clk;
  logic signed [11:0] standby_q [NUM_TERMS];
  logic signed [11:0] active_q [NUM_TERMS];

  function automatic logic signed [11:0] unity(int t);
    return t == 0 ? 12'sd1024 : 12'sd0;
  endfunction

  // load bus word
  assign load_valid = coef_in[20];
  assign load_hit = coef_in[19:16] == tile_index;
  assign load_term = coef_in[15:12];
  assign load_value = coef_in[11:0];

  // swap countdown: tile p copies 15 - p edges after it registers the strobe
  always_ff @(posedge clk) begin
    last_tile_q <= tile_index == 4'd15;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      countdown_q <= '0;
    end else if (swap_in) begin
      countdown_q <= ~tile_index;
    end else if (countdown_q != '0) begin
      countdown_q <= countdown_q - 4'd1;
    end
  end

  // tile 15 copies at the very edge that registers the strobe, so it reads the pin
  assign copy = (swap_in && last_tile_q) || countdown_q == 4'd1;

  // standby set; the gate opens on any valid word and the tile and term
  // match sits behind it, to keep the path from coef_in to the gate short
  dpd_clock_gate u_standby_gate (
    .clk         (clk),
    .enable      (reset || load_valid),
    .test_enable (scan_en),
    .gated_clk   (standby_clk)
  );

  always_ff @(posedge standby_clk) begin
    for (int t = 0; t < NUM_TERMS; t++) begin
      if (reset) begin
        standby_q[t] <= unity(t);
      end else if (load_hit && load_term == 4'(t)) begin
        standby_q[t] <= load_value;
      end
    end
  end

  // active set, read only by the stage into edge 6
  dpd_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (reset || copy),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int t = 0; t < NUM_TERMS; t++) begin
      active_q[t] <= reset ? unity(t) : standby_q[t];
    end
  end

  assign coefficient = active_q;

endmodule
