// The long-capture product is this top with 512 words in each capture, built
// under its own name.
`ifdef DPD_TOP_C512
module dpd_top_c512 #(
  parameter int CAPTURE_DEPTH = 512
) (
`else
module dpd_top #(
  parameter int CAPTURE_DEPTH = 256
) (
`endif
  input  logic         clk,
  input  logic         rst_n,
  input  logic [223:0] code_in,
  output logic [223:0] code_out,
  input  logic [47:0]  obs_data,
  input  logic         obs_valid,
  input  logic         frame_strobe,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // must equal the default of dpd_tile
  localparam int NUM_NONLINEAR = 11;

  // bus address bits 13:2 reach the read server, or 14:2 for code words 256 to 511
  localparam int READ_ADDRESS_BITS = CAPTURE_DEPTH > 256 ? 13 : 12;

  logic         compute_reset_n;
  logic         fabric_reset_n;
  logic         fabric_reset_seen_n;
  logic         compute_reset_seen_n;
  logic         engine_reset_n;
  logic         link_reset_n;
  logic         tile_reset;
  logic         tile_reset_seen;
  logic         compute_ready;

  logic         load_accept;
  logic         load_toggle;
  logic         load_busy;
  logic         load_bank;
  logic [1:0]   load_set;
  logic         load_locked;
  logic         load_done;
  logic         load_done_toggle;
  logic         capture_toggle;
  logic [7:0]   capture_delay;
  logic         capture_long;
  logic         capture_done_toggle;
  logic         read_start;
  logic         read_issue;
  logic         read_toggle;
  logic [READ_ADDRESS_BITS-1:0] read_address;
  logic         read_done;
  logic [31:0]  read_result;
  logic         read_ack_toggle;
  logic [31:0]  read_data;

  logic [1:0]   bank_write;
  logic [6:0]   bank_word;
  logic [7:0]   bank_bytes;
  logic [1:0]   bank_read;
  logic [6:0]   bank_read_address [2];
  logic [63:0]  bank_data [2];

  logic         swap_strobe;
  logic         window_running;
  logic [15:0]  drop_count;
  logic [15:0]  swap_count;
  logic         loader_running;
  logic         loader_read;
  logic         loader_bank;
  logic [6:0]   loader_address;
  logic [20:0]  coef;

  logic         capture_enable;
  logic         capture_write;
  logic [7:0]   capture_address;
  logic         capture_high;
  logic         adc_write;
  logic [7:0]   adc_address;
  logic         adc_high;
  logic [223:0] capture_code;
  logic [48:0]  capture_adc;
  logic [1:0]   server_bank_read;
  logic         server_code_read;
  logic         server_adc_read;
  logic [7:0]   server_word;
  logic         server_word_high;
  logic [255:0] code_word;
  logic [63:0]  adc_word;
  logic [255:0] code_low_word;
  logic [63:0]  adc_low_word;
  logic [255:0] code_high_word;
  logic [63:0]  adc_high_word;

  logic [27:0]  hist [17];
  logic [27:0]  wrap [17];
  logic [223:0] capt [17];
  logic [20:0]  coef_bus [17];
  logic [2:0]   ctrl_bus [17];
  logic [15:0]  scan_bus [17];
  logic         scan_enable [17];
  logic [13:0]  unused_capture [16];
  logic         unused_pins;

  // resets, each also seen in the other domain
  dpd_reset_sync u_compute_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (compute_reset_n)
  );

  dpd_reset_sync u_fabric_reset (
    .clk         (hclk),
    .reset_n_in  (hresetn),
    .test_mode   (test_mode),
    .reset_n_out (fabric_reset_n)
  );

  // each synchronised reset crosses as a level, so the far end enters and leaves reset after the near end
  dpd_sync u_fabric_reset_seen (
    .clk      (clk),
    .data_in  (fabric_reset_n),
    .data_out (fabric_reset_seen_n)
  );

  dpd_sync u_compute_reset_seen (
    .clk      (hclk),
    .data_in  (compute_reset_n),
    .data_out (compute_reset_seen_n)
  );

  // both ends of the handshakes
  assign engine_reset_n = compute_reset_n && fabric_reset_seen_n;
  assign link_reset_n = fabric_reset_n && compute_reset_seen_n;

  // tile reset hold and compute ready
  dpd_reset_hold u_reset_hold (
    .clk        (clk),
    .reset_n    (compute_reset_n),
    .tile_reset (tile_reset)
  );

  dpd_sync u_tile_reset_seen (
    .clk      (hclk),
    .data_in  (tile_reset),
    .data_out (tile_reset_seen)
  );

  assign compute_ready = compute_reset_seen_n && !tile_reset_seen;

  // fabric side
  dpd_ahb_slave #(
    .NUM_NONLINEAR (NUM_NONLINEAR),
    .MAX_DEPTH     (CAPTURE_DEPTH)
  ) u_slave (
    .hclk                (hclk),
    .reset_n             (fabric_reset_n),
    .link_reset_n        (link_reset_n),
    .compute_ready       (compute_ready),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_active          (ahb_htrans[1]),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata_low      (ahb_hwdata[7:0]),
    .ahb_hwdata_depth    (ahb_hwdata[9]),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .irq                 (irq),
    .load_busy           (load_busy),
    .load_bank           (load_bank),
    .load_set            (load_set),
    .load_locked         (load_locked),
    .load_done           (load_done),
    .load_accept         (load_accept),
    .capture_done_toggle (capture_done_toggle),
    .capture_toggle      (capture_toggle),
    .capture_delay       (capture_delay),
    .capture_long        (capture_long),
    .read_start          (read_start),
    .read_issue          (read_issue),
    .read_done           (read_done),
    .read_result         (read_result),
    .bank_write          (bank_write),
    .bank_word           (bank_word),
    .bank_bytes          (bank_bytes)
  );

  dpd_load_lock #(
    .NUM_NONLINEAR (NUM_NONLINEAR)
  ) u_load_lock (
    .hclk           (hclk),
    .reset_n        (fabric_reset_n),
    .link_reset_n   (link_reset_n),
    .accept         (load_accept),
    .bank_in        (ahb_hwdata[0]),
    .set_in         (ahb_hwdata[2:1]),
    .check_bank     (ahb_haddr[10]),
    .check_word     (ahb_haddr[9:3]),
    .done_toggle    (load_done_toggle),
    .request_toggle (load_toggle),
    .busy           (load_busy),
    .bank           (load_bank),
    .set            (load_set),
    .locked         (load_locked),
    .done           (load_done)
  );

  dpd_read_client #(
    .ADDRESS_BITS (READ_ADDRESS_BITS)
  ) u_read_client (
    .hclk           (hclk),
    .reset_n        (fabric_reset_n),
    .link_reset_n   (link_reset_n),
    .start          (read_start),
    .start_address  (ahb_haddr[READ_ADDRESS_BITS+1:2]),
    .issue          (read_issue),
    .ack_toggle     (read_ack_toggle),
    .ack_data       (read_data),
    .request_toggle (read_toggle),
    .address        (read_address),
    .done           (read_done),
    .result         (read_result)
  );

  // coefficient banks, written from the fabric side and read on the compute side
  for (genvar b = 0; b < 2; b++) begin : bank
    assign bank_read[b] = (loader_read && loader_bank == 1'(b)) || server_bank_read[b];
    assign bank_read_address[b] = loader_read && loader_bank == 1'(b) ? loader_address : server_word[6:0];

    dpd_regfile_128x64 u_bank (
      .write_clk     (hclk),
      .write_reset_n (fabric_reset_n),
      .write_enable  (bank_write[b]),
      .write_address (bank_word),
      .write_data    (ahb_hwdata),
      .write_bytes   (bank_bytes),
      .read_clk      (clk),
      .read_reset_n  (engine_reset_n),
      .read_enable   (bank_read[b]),
      .read_address  (bank_read_address[b]),
      .scan_en       (scan_en),
      .read_data     (bank_data[b])
    );
  end

  // compute side
  dpd_swap_control u_swap_control (
    .clk            (clk),
    .reset_n        (compute_reset_n),
    .frame_strobe   (frame_strobe),
    .tile_reset     (tile_reset),
    .load_running   (loader_running),
    .capture_running (capture_enable),
    .swap_strobe    (swap_strobe),
    .window_running (window_running),
    .drop_count     (drop_count),
    .swap_count     (swap_count)
  );

  dpd_loader #(
    .NUM_NONLINEAR (NUM_NONLINEAR)
  ) u_loader (
    .clk             (clk),
    .reset_n         (engine_reset_n),
    .compute_reset_n (compute_reset_n),
    .command_toggle  (load_toggle),
    .command_bank    (load_bank),
    .command_set     (load_set),
    .window_running  (window_running),
    .running         (loader_running),
    .read_enable     (loader_read),
    .read_bank       (loader_bank),
    .read_address    (loader_address),
    .bank0_data      (bank_data[0]),
    .bank1_data      (bank_data[1]),
    .coef            (coef),
    .done_toggle     (load_done_toggle)
  );

  dpd_capture_engine #(
    .MAX_DEPTH (CAPTURE_DEPTH)
  ) u_capture_engine (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset_n           (engine_reset_n),
    .compute_reset_n   (compute_reset_n),
    .tile_reset        (tile_reset),
    .command_toggle    (capture_toggle),
    .delay             (capture_delay),
    .long_request      (capture_long),
    .capture_bus       (capt[0]),
    .obs_data          (obs_data),
    .obs_valid         (obs_valid),
    .capture_enable    (capture_enable),
    .write_enable      (capture_write),
    .write_address     (capture_address),
    .write_high        (capture_high),
    .code_data         (capture_code),
    .adc_data          (capture_adc),
    .adc_write_enable  (adc_write),
    .adc_write_address (adc_address),
    .adc_write_high    (adc_high),
    .done_toggle       (capture_done_toggle)
  );

  dpd_read_server #(
    .MAX_DEPTH (CAPTURE_DEPTH)
  ) u_read_server (
    .clk             (clk),
    .reset_n         (engine_reset_n),
    .compute_reset_n (compute_reset_n),
    .request_toggle  (read_toggle),
    .request_address (read_address),
    .ack_toggle      (read_ack_toggle),
    .read_data       (read_data),
    .loader_read     (loader_read),
    .loader_bank     (loader_bank),
    .capture_running (capture_enable),
    .bank_read       (server_bank_read),
    .code_read       (server_code_read),
    .adc_read        (server_adc_read),
    .word            (server_word),
    .word_high       (server_word_high),
    .bank0_data      (bank_data[0]),
    .bank1_data      (bank_data[1]),
    .code_data       (code_word),
    .adc_data        (adc_word),
    .drop_count      (drop_count),
    .swap_count      (swap_count)
  );

  // capture memories, words 0 to 255
  dpd_sram_256x256 #(
    .USED_BITS (224)
  ) u_code_capture (
    .clk        (clk),
    .reset_n    (engine_reset_n),
    .scan_en    (scan_en),
    .enable     ((capture_write && !capture_high) || (server_code_read && !server_word_high)),
    .write      (capture_write),
    .address    (capture_write ? capture_address : server_word),
    .write_data (capture_code),
    .read_data  (code_low_word)
  );

  dpd_sram_256x64 #(
    .USED_BITS (49)
  ) u_adc_capture (
    .clk        (clk),
    .reset_n    (engine_reset_n),
    .scan_en    (scan_en),
    .enable     ((adc_write && !adc_high) || (server_adc_read && !server_word_high)),
    .write      (adc_write),
    .address    (adc_write ? adc_address : server_word),
    .write_data (capture_adc),
    .read_data  (adc_low_word)
  );

  // words 256 to 511 of the long capture
  if (CAPTURE_DEPTH > 256) begin : high_half
    dpd_sram_256x256 #(
      .USED_BITS (224)
    ) u_code_capture (
      .clk        (clk),
      .reset_n    (engine_reset_n),
      .scan_en    (scan_en),
      .enable     ((capture_write && capture_high) || (server_code_read && server_word_high)),
      .write      (capture_write),
      .address    (capture_write ? capture_address : server_word),
      .write_data (capture_code),
      .read_data  (code_high_word)
    );

    dpd_sram_256x64 #(
      .USED_BITS (49)
    ) u_adc_capture (
      .clk        (clk),
      .reset_n    (engine_reset_n),
      .scan_en    (scan_en),
      .enable     ((adc_write && adc_high) || (server_adc_read && server_word_high)),
      .write      (adc_write),
      .address    (adc_write ? adc_address : server_word),
      .write_data (capture_adc),
      .read_data  (adc_high_word)
    );
  end else begin : base_half
    assign code_high_word = '0;
    assign adc_high_word = '0;
  end

  // the read server holds its address, and so the half, until the data is taken
  assign code_word = server_word_high ? code_high_word : code_low_word;
  assign adc_word = server_word_high ? adc_high_word : adc_low_word;

  // tile row: load, control and scan run east, the wrap lanes west
  assign coef_bus[0] = coef;
  // The tiles' capture gates also open in the tile reset, so that their capture
  // feedthrough, which has no reset, is filled with known codes before the
  // reset ends.
  assign ctrl_bus[0] = {capture_enable || tile_reset, swap_strobe, tile_reset};
  assign scan_bus[0] = scan_in[15:0];
  assign scan_enable[0] = scan_en;
  assign hist[0] = wrap[0];
  assign wrap[16] = hist[16];
  assign capt[16] = '0;

  for (genvar p = 0; p < 16; p++) begin : tile
    dpd_tile u_tile (
      .clk         (clk),
      .code_in     (code_in[14*p +: 14]),
      .tile_index  (4'(p)),
      .code_out    (code_out[14*p +: 14]),
      .hist_in     (hist[p]),
      .hist_out    (hist[p+1]),
      .wrap_in     (wrap[p+1]),
      .wrap_out    (wrap[p]),
      .capt_in     (capt[p+1][209:0]),
      .capt_out    (capt[p]),
      .coef_in     (coef_bus[p]),
      .coef_out    (coef_bus[p+1]),
      .ctrl_in     (ctrl_bus[p]),
      .ctrl_out    (ctrl_bus[p+1]),
      .scan_in     (scan_bus[p]),
      .scan_out    (scan_bus[p+1]),
      .scan_en_in  (scan_enable[p]),
      .scan_en_out (scan_enable[p+1])
    );

    assign unused_capture[p] = capt[p+1][223:210];
  end

  // Chains 0 to 15 run through the tiles. The layout stitches the top's own
  // scan flip-flops, hclk on chain 16 and clk on chain 17, in place of these ties.
  assign scan_out = {2'b0, scan_bus[16]};

  assign unused_pins = &{1'b0, scan_in[17:16], ahb_htrans[0], ahb_hburst, ahb_hprot, coef_bus[16], ctrl_bus[16], scan_enable[16]};

endmodule
