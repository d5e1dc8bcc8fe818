// The scan flush and reset benches instantiate dpd_top by name. For the
// long-capture product this module takes that name and holds the product's
// netlist as u_product, with every port passed through.
module dpd_top (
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

  dpd_top_c512 u_product (.*);

endmodule
