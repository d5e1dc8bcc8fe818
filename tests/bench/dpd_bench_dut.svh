// the product under test, on the stimulus signals: dpd_top, or dpd_top_c512
// with the define DPD_TOP_C512; it stands once, as dut
`ifdef DPD_TOP_C512
dpd_top_c512 dut (
`else
dpd_top dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .code_in(code_in),
    .code_out(code_out),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .frame_strobe(frame_strobe),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
);
