module dpd_swap_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        frame_strobe,
  input  logic        tile_reset,
  input  logic        load_running,
  input  logic        capture_running,
  output logic        swap_strobe,
  output logic        window_running,
  output logic [15:0] drop_count,
  output logic [15:0] swap_count
);

  logic       strobe;
  logic       sampled;
  logic       accept;
  logic       drop;
  logic [3:0] window;

  // pin register
  always_ff @(posedge clk) begin
    strobe <= frame_strobe;
  end

  // strobes in reset or in the tile reset hold are neither taken nor counted
  assign sampled = strobe && !tile_reset;
  assign window_running = window != '0;
  // a capture takes every code and ADC word under one set, so its strobes are dropped
  assign accept = sampled && !window_running && !load_running && !capture_running;
  assign drop = sampled && !accept;

  // window of 16 edges from the issue edge
  always_ff @(posedge clk) begin
    if (!reset_n)
      window <= '0;
    else if (accept)
      window <= 4'd15;
    else if (window_running)
      window <= window - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      swap_strobe <= 1'b0;
    else
      swap_strobe <= accept;
  end

  // counters
  always_ff @(posedge clk) begin
    if (!reset_n)
      swap_count <= '0;
    else if (accept)
      swap_count <= swap_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      drop_count <= '0;
    else if (drop)
      drop_count <= drop_count + 16'd1;
  end

endmodule
