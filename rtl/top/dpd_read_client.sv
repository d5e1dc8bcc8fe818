module dpd_read_client #(
  parameter int ADDRESS_BITS = 12
) (
  input  logic        hclk,
  input  logic        reset_n,
  input  logic        link_reset_n,
  input  logic        start,
  input  logic [ADDRESS_BITS-1:0] start_address,
  input  logic        issue,
  input  logic        ack_toggle,
  input  logic [31:0] ack_data,
  output logic        request_toggle,
  output logic [ADDRESS_BITS-1:0] address,
  output logic        done,
  output logic [31:0] result
);

  logic arrived;

  // address held from the address phase until the next read
  always_ff @(posedge hclk) begin
    if (start)
      address <= start_address;
  end

  // cleared by the fabric reset only
  always_ff @(posedge hclk) begin
    if (!reset_n)
      request_toggle <= 1'b0;
    else if (issue)
      request_toggle <= !request_toggle;
  end

  dpd_toggle_receiver u_ack (
    .clk       (hclk),
    .reset_n   (link_reset_n),
    .toggle_in (ack_toggle),
    .take      (1'b1),
    .arrived   (arrived)
  );

  always_ff @(posedge hclk) begin
    if (arrived)
      result <= ack_data;
  end

  always_ff @(posedge hclk) begin
    if (!link_reset_n)
      done <= 1'b0;
    else
      done <= arrived;
  end

endmodule
