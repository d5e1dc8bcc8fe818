module dpd_capture_engine #(
  parameter int MAX_DEPTH = 256
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,
  input  logic         compute_reset_n,
  input  logic         tile_reset,
  input  logic         command_toggle,
  input  logic [7:0]   delay,
  input  logic         long_request,
  input  logic [223:0] capture_bus,
  input  logic [47:0]  obs_data,
  input  logic         obs_valid,
  output logic         capture_enable,
  output logic         write_enable,
  output logic [7:0]   write_address,
  output logic         write_high,
  output logic [223:0] code_data,
  output logic [48:0]  adc_data,
  output logic         adc_write_enable,
  output logic [7:0]   adc_write_address,
  output logic         adc_write_high,
  output logic         done_toggle
);

  // one more counter bit for 512 words
  localparam int COUNT_BITS = $clog2(MAX_DEPTH) + 1;
  localparam logic [COUNT_BITS-1:0] START = COUNT_BITS'(-32);

  logic                  arrived;
  logic                  take;
  logic                  finish;
  logic                  long_capture;
  logic [COUNT_BITS-1:0] count;
  logic [7:0]            lag;
  logic [COUNT_BITS-1:0] adc_count;
  logic                  deskew_clk;

  // command
  dpd_toggle_receiver u_command (
    .clk       (clk),
    .reset_n   (reset_n),
    .toggle_in (command_toggle),
    .take      (take),
    .arrived   (arrived)
  );

  assign take = arrived && !capture_enable;

  // The count starts at -32, so the first write, 33 edges after the enable
  // rises, goes to address 0. A long capture writes the second SRAM of each
  // pair from word 256, and a short one stops at word 255 in either product.
  if (MAX_DEPTH > 256) begin : long_depth
    always_ff @(posedge clk) begin
      if (take)
        long_capture <= long_request;
    end

    assign write_enable = capture_enable && !count[9] && (long_capture || !count[8]);
    assign write_high = count[8];
    assign adc_write_enable = capture_enable && !adc_count[9] && (long_capture || !adc_count[8]);
    assign adc_write_high = adc_count[8];
    assign finish = capture_enable && adc_count == (long_capture ? 10'd512 : 10'd256);
  end else begin : base_depth
    assign long_capture = 1'b0;
    assign write_enable = capture_enable && !count[8];
    assign write_high = 1'b0;
    assign adc_write_enable = capture_enable && !adc_count[8];
    assign adc_write_high = 1'b0;
    assign finish = capture_enable && adc_count == 9'd256;
  end

  assign write_address = count[7:0];

  always_ff @(posedge clk) begin
    if (take)
      count <= START;
    else if (capture_enable)
      count <= count + 1'b1;
  end

  // The ADC window trails the code window by the delay. The delay register
  // loads only at the command, while the slave holds CAPTURE_DELAY steady.
  always_ff @(posedge clk) begin
    if (take)
      lag <= delay;
    else if (capture_enable && lag != 8'd0)
      lag <= lag - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (take)
      adc_count <= START;
    else if (capture_enable && lag == 8'd0)
      adc_count <= adc_count + 1'b1;
  end

  assign adc_write_address = adc_count[7:0];

  // enable bit of the top's ctrl register, lowered after the last ADC write
  always_ff @(posedge clk) begin
    if (!reset_n)
      capture_enable <= 1'b0;
    else if (take)
      capture_enable <= 1'b1;
    else if (finish)
      capture_enable <= 1'b0;
  end

  // cleared by the compute reset only, like every toggle sent from this side
  always_ff @(posedge clk) begin
    if (!compute_reset_n)
      done_toggle <= 1'b0;
    else if (finish)
      done_toggle <= !done_toggle;
  end

  // The deskew runs only while a capture does, since its words are written
  // then alone, and in the tile reset, which fills it with known codes from the
  // tiles' capture feedthrough.
  dpd_clock_gate u_deskew_gate (
    .clk         (clk),
    .enable      (capture_enable || tile_reset),
    .test_enable (scan_en),
    .gated_clk   (deskew_clk)
  );

  // deskew, 15 - p registers for slot p
  for (genvar p = 0; p < 16; p++) begin : slot
    localparam int DEPTH = 15 - p;

    if (DEPTH == 0) begin : direct
      assign code_data[14*p +: 14] = capture_bus[14*p +: 14];
    end else begin : delayed
      logic [13:0] stage [DEPTH];

      always_ff @(posedge deskew_clk) begin
        stage[0] <= capture_bus[14*p +: 14];
        for (int i = 1; i < DEPTH; i++)
          stage[i] <= stage[i-1];
      end

      assign code_data[14*p +: 14] = stage[DEPTH-1];
    end
  end

  // observation pin registers
  always_ff @(posedge clk) begin
    adc_data <= {obs_valid, obs_data};
  end

endmodule
