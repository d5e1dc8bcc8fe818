`timescale 1ns/10ps

// The chain table (+chains=FILE) has a line "chain length parity" for each
// chain that the trace could follow. SCAN_TOP selects dpd_top, else dpd_tile.
module scan_flush_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 16;
`endif
  localparam int PATTERN = 64;
  localparam int MAX_LENGTH = 8192;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  dpd_top dut (
    .clk(clk), .hclk(clk), .rst_n(1'b1), .hresetn(1'b1), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .code_in('0), .code_out(), .obs_data('0), .obs_valid(1'b0), .frame_strobe(1'b0),
    .ahb_hsel(1'b0), .ahb_haddr('0), .ahb_htrans('0), .ahb_hwrite(1'b0), .ahb_hsize('0),
    .ahb_hburst('0), .ahb_hprot('0), .ahb_hwdata('0), .ahb_hready(1'b1),
    .ahb_hreadyout(), .ahb_hrdata(), .ahb_hresp(), .irq()
  );
`else
  dpd_tile dut (
    .clk(clk), .scan_en_in(1'b1), .scan_en_out(), .scan_in(scan_in), .scan_out(scan_out),
    .code_in('0), .tile_index('0), .code_out(), .hist_in('0), .hist_out(), .wrap_in('0), .wrap_out(),
    .capt_in('0), .capt_out(), .coef_in('0), .coef_out(), .ctrl_in('0), .ctrl_out()
  );
`endif

  always #5 clk = ~clk;

  int length [CHAINS];
  bit parity [CHAINS];
  bit stream [CHAINS][MAX_LENGTH + PATTERN];

  initial begin
    string table_file;
    int handle, chain, chain_length, chain_parity, longest, cycles, failures, checked;
    int mismatches [CHAINS];
    int first_bad [CHAINS];
    logic [31:0] lfsr;

    // chain table
    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "FAIL scan flush: no +chains=FILE");
    handle = $fopen(table_file, "r");
    if (handle == 0) $fatal(1, "FAIL scan flush: can't read %s", table_file);
    foreach (length[i]) length[i] = 0;
    while ($fscanf(handle, "%d %d %d\n", chain, chain_length, chain_parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH)
        $fatal(1, "FAIL scan flush: bad line for chain %0d in %s", chain, table_file);
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
    end
    $fclose(handle);
    longest = 0;
    foreach (length[i]) if (length[i] > longest) longest = length[i];

    // a stream for each chain from a 32-bit LFSR
    cycles = longest + PATTERN;
    foreach (stream[i]) begin
      lfsr = 32'h1 + i * 32'h9e3779b9;
      for (int t = 0; t < cycles; t++) begin
        stream[i][t] = lfsr[0];
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      end
      mismatches[i] = 0;
    end

    // shift: bit t enters before edge t, and leaves after edge t + length - 1
    for (int t = 0; t < cycles; t++) begin
      foreach (scan_in[i]) scan_in[i] = stream[i][t];
      @(posedge clk);
      @(negedge clk);
      foreach (scan_out[i]) begin
        if (length[i] > 0 && t >= length[i] - 1 && t < length[i] - 1 + PATTERN) begin
          if (scan_out[i] !== (stream[i][t - length[i] + 1] ^ parity[i])) begin
            if (mismatches[i] == 0) first_bad[i] = t;
            mismatches[i]++;
          end
        end
      end
    end

    failures = 0;
    foreach (length[i]) begin
      if (length[i] == 0) begin
        $display("FAIL scan flush chain %0d: not in the chain table", i);
        failures++;
      end else if (mismatches[i] == 0) begin
        $display("PASS scan flush chain %0d: %0d flops, %0s, %0d bits out as shifted in",
                 i, length[i], parity[i] ? "inverting" : "not inverting", PATTERN);
      end else begin
        $display("FAIL scan flush chain %0d: %0d flops, %0s, %0d of %0d bits wrong, first after edge %0d",
                 i, length[i], parity[i] ? "inverting" : "not inverting", mismatches[i], PATTERN, first_bad[i]);
        failures++;
      end
    end
    if (failures) $error("FAIL scan flush: %0d of %0d chains", failures, CHAINS);
    else $display("PASS scan flush: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
