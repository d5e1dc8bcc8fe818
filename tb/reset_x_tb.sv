`timescale 1ns/1ps

// the tile register probes are written by tests/sim/reset_probes.py
module reset_x_tb;

  // tile 15 leaves reset 35 + 16 compute cycles after rst_n rises
  localparam int TILE_RESET_CYCLES = 35 + 16;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire ahb_hreadyout, ahb_hresp, irq;
  wire [17:0] scan_out;

  dpd_top dut (
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .hresetn(hresetn), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in('0), .scan_out(scan_out),
    .code_in('0), .code_out(), .obs_data('0), .obs_valid(1'b0), .frame_strobe(1'b0),
    .ahb_hsel(1'b0), .ahb_haddr('0), .ahb_htrans('0), .ahb_hwrite(1'b0), .ahb_hsize('0),
    .ahb_hburst('0), .ahb_hprot('0), .ahb_hwdata('0), .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(), .ahb_hresp(ahb_hresp), .irq(irq)
  );

  `include "reset_probes.svh"

  always #0.4445 clk = ~clk;
  always #2 hclk = ~hclk;

  int failures = 0;

  // fabric outputs from the first fabric edge after reset until the end
  bit fabric_checked = 1'b0;
  int fabric_edges = 0;
  int fabric_unknown = 0;
  always @(posedge hclk) if (fabric_checked) begin
    fabric_edges++;
    if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
      if (fabric_unknown == 0)
        $display("FAIL reset: hreadyout %b, hresp %b, irq %b at %0.3f ns", ahb_hreadyout, ahb_hresp, irq, $realtime);
      fabric_unknown++;
    end
  end

  // tile registers at every compute edge once the tile reset has passed the row
  bit tiles_checked = 1'b0;
  int tile_edges = 0;
  int tile_unknown = 0;
  always @(negedge clk) if (tiles_checked) begin
    tile_edges++;
    for (int i = 0; i < PROBES; i++) begin
      if ($isunknown(probe[i])) begin
        if (tile_unknown < 5) $display("FAIL reset: %0s is unknown at %0.3f ns", probe_name[i], $realtime);
        tile_unknown++;
      end
    end
  end

  initial begin
    int shift_unknown;

    // both resets held for 20 ns with both clocks running
    #20;
    rst_n = 1'b1;
    hresetn = 1'b1;
    @(posedge hclk);
    fabric_checked = 1'b1;
    repeat (TILE_RESET_CYCLES + 4) @(posedge clk);
    tiles_checked = 1'b1;
    repeat (200) @(posedge clk);
    tiles_checked = 1'b0;

    // shift mode
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift_unknown = 0;
    repeat (8) begin
      @(negedge clk);
      if ($isunknown(scan_out)) shift_unknown++;
    end
    fabric_checked = 1'b0;

    if (fabric_unknown) begin
      $display("FAIL reset: AHB response or interrupt unknown at %0d of %0d fabric edges", fabric_unknown, fabric_edges);
      failures++;
    end else begin
      $display("PASS reset: hreadyout, hresp and irq known at all %0d fabric edges after reset", fabric_edges);
    end
    if (tile_unknown || tile_edges == 0) begin
      $display("FAIL reset: %0d unknown probe samples over %0d compute edges", tile_unknown, tile_edges);
      failures++;
    end else begin
      $display("PASS reset: %0d coefficient and control register bits of 16 tiles known at all %0d compute edges",
               PROBES, tile_edges);
    end
    if (shift_unknown) begin
      $display("FAIL reset: scan outputs unknown at %0d of 8 shift edges (%b)", shift_unknown, scan_out);
      failures++;
    end else begin
      $display("PASS reset: scan_out[17:0] known at 8 shift edges after reset (%b)", scan_out);
    end
    if (failures) $error("FAIL reset: %0d checks", failures);
    $finish;
  end

endmodule
