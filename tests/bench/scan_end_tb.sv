`timescale 1ns/1ps

module scan_end_tb;

  // tile 15 leaves reset 35 + 16 compute cycles after rst_n rises
  localparam int TILE_RESET_CYCLES = 35 + 16;
  localparam int SHIFT_EDGES = 8;
  localparam int HCLK_CHAIN = 16;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire ahb_hreadyout, ahb_hresp, irq;
  wire [17:0] scan_out;

`ifdef DPD_TOP_C512
  dpd_top_c512 dut (
`else
  dpd_top dut (
`endif
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .hresetn(hresetn), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in('0), .scan_out(scan_out),
    .code_in('0), .code_out(), .obs_data('0), .obs_valid(1'b0), .frame_strobe(1'b0),
    .ahb_hsel(1'b0), .ahb_haddr('0), .ahb_htrans('0), .ahb_hwrite(1'b0), .ahb_hsize('0),
    .ahb_hburst('0), .ahb_hprot('0), .ahb_hwdata('0), .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(), .ahb_hresp(ahb_hresp), .irq(irq)
  );

  always #0.4445 clk = ~clk;
  always #2 hclk = ~hclk;

  int failures = 0;
  int unknown_samples = 0;
  int clk_samples = 0;
  int hclk_samples = 0;
  string clk_trace = "";
  string hclk_trace = "";

  // position 0 is sampled before the first shift edge, position N at the falling edge after the Nth
  task automatic sample_ends(input bit on_hclk);
    string clock_name = on_hclk ? "hclk" : "clk";
    string word;

    for (int position = 0; position <= SHIFT_EDGES; position++) begin
      if (position > 0) begin
        if (on_hclk) begin
          @(posedge hclk);
          @(negedge hclk);
        end else begin
          @(posedge clk);
          @(negedge clk);
        end
      end

      word = "";
      for (int bit_index = 17; bit_index >= 0; bit_index--) begin
        if ((bit_index == HCLK_CHAIN) != on_hclk) continue;
        word = {word, $sformatf("%b", scan_out[bit_index])};
        if ($isunknown(scan_out[bit_index])) begin
          if (position == 0)
            $display("FAIL scan ends: scan_out[%0d] unknown at position 0, before the first %0s shift edge",
                     bit_index, clock_name);
          else
            $display("FAIL scan ends: scan_out[%0d] unknown at position %0d, after %0s shift edge %0d at %0.3f ns",
                     bit_index, position, clock_name, position, $realtime);
          unknown_samples++;
        end
        if (on_hclk) hclk_samples++;
        else clk_samples++;
      end

      if (on_hclk) hclk_trace = {hclk_trace, " ", word};
      else clk_trace = {clk_trace, " ", word};
    end
  endtask

  initial begin
    // both resets held for 20 ns with both clocks running
    #20;
    rst_n = 1'b1;
    hresetn = 1'b1;
    @(posedge hclk);
    repeat (TILE_RESET_CYCLES + 4 + 200) @(posedge clk);

    // enter shift at a falling clk edge early in an hclk low phase, so the
    // position 0 samples come before the next rising edge of both clocks
    @(negedge hclk);
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #0.1;
    fork
      sample_ends(1'b0);
      sample_ends(1'b1);
    join

    $display("INFO scan ends: scan_out[17,15:0] at positions 0 to %0d on clk:%0s", SHIFT_EDGES, clk_trace);
    $display("INFO scan ends: scan_out[16] at positions 0 to %0d on hclk:%0s", SHIFT_EDGES, hclk_trace);
    if (clk_samples != 17 * (SHIFT_EDGES + 1) || hclk_samples != SHIFT_EDGES + 1) begin
      $display("FAIL scan ends: %0d clk and %0d hclk bit samples, expected %0d and %0d",
               clk_samples, hclk_samples, 17 * (SHIFT_EDGES + 1), SHIFT_EDGES + 1);
      failures++;
    end
    if (unknown_samples) failures++;
    if (failures) begin
      $error("FAIL scan ends: %0d unknown bit samples", unknown_samples);
    end else begin
      $display("PASS scan ends: scan_out[15:0] and [17] known at positions 0 to %0d over %0d clk shift edges, scan_out[16] over %0d hclk shift edges",
               SHIFT_EDGES, SHIFT_EDGES, SHIFT_EDGES);
    end
    $finish;
  end

endmodule
