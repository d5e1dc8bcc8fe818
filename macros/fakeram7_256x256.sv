module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  // the output holds its last read through writes and idle cycles
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= memory[addr_in];
  end

endmodule
