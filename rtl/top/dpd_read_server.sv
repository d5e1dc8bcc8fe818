module dpd_read_server #(
  parameter int MAX_DEPTH = 256,
  // the bus address from bit 2, one bit more for words 256 to 511 of the code capture
  localparam int ADDRESS_BITS = MAX_DEPTH > 256 ? 13 : 12
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         compute_reset_n,
  input  logic         request_toggle,
  input  logic [ADDRESS_BITS-1:0] request_address,
  output logic         ack_toggle,
  output logic [31:0]  read_data,
  input  logic         loader_read,
  input  logic         loader_bank,
  input  logic         capture_running,
  output logic [1:0]   bank_read,
  output logic         code_read,
  output logic         adc_read,
  output logic [7:0]   word,
  output logic         word_high,
  input  logic [63:0]  bank0_data,
  input  logic [63:0]  bank1_data,
  input  logic [255:0] code_data,
  input  logic [63:0]  adc_data,
  input  logic [15:0]  drop_count,
  input  logic [15:0]  swap_count
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    ISSUED,
    FETCH
  } state_e;

  state_e      state;
  logic        arrived;
  logic        take;
  logic        issue;
  logic        pending;
  logic        target_counter;
  logic [ADDRESS_BITS-1:0] address;
  logic        target_code;
  logic        target_adc;
  logic        target_bank;
  logic        bank_number;
  logic [63:0] bank_data;
  logic [31:0] selected;

  // request
  dpd_toggle_receiver u_request (
    .clk       (clk),
    .reset_n   (reset_n),
    .toggle_in (request_toggle),
    .take      (take),
    .arrived   (arrived)
  );

  assign take = arrived && state == IDLE;

  always_ff @(posedge clk) begin
    if (take)
      address <= request_address;
  end

  // address bits 13:2 of the bus, or 14:2 with the long capture
  if (MAX_DEPTH > 256) begin : long_map
    assign target_code = address[12] || address[11];
    assign target_adc = address[12:10] == 3'b001;
    assign target_bank = address[12:9] == 4'b0001;
    assign target_counter = address[12:9] == 4'b0000;
    assign word_high = target_code ? address[12] : address[9];
  end else begin : base_map
    assign target_code = address[11];
    assign target_adc = address[11:9] == 3'b010;
    assign target_bank = address[11:9] == 3'b001;
    assign target_counter = address[11:9] == 3'b000;
    assign word_high = 1'b0;
  end

  assign bank_number = address[8];

  always_comb begin
    if (target_code)
      word = address[10:3];
    else if (target_adc)
      word = address[8:1];
    else
      word = {1'b0, address[7:1]};
  end

  // the loader keeps the bank port, the capture engine the capture ports
  assign pending = state == PENDING;
  assign bank_read[0] = pending && target_bank && !bank_number && !(loader_read && !loader_bank);
  assign bank_read[1] = pending && target_bank && bank_number && !(loader_read && loader_bank);
  assign code_read = pending && target_code && !capture_running;
  assign adc_read = pending && target_adc && !capture_running;
  assign issue = |bank_read || code_read || adc_read || (pending && target_counter);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (take)
            state <= PENDING;
        PENDING:
          if (issue)
            state <= ISSUED;
        ISSUED:
          state <= FETCH;
        FETCH:
          state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // data two edges after the read, held until the next request
  assign bank_data = bank_number ? bank1_data : bank0_data;

  always_comb begin
    if (target_code)
      selected = code_data[32*address[2:0] +: 32];
    else if (target_adc)
      selected = adc_data[32*address[0] +: 32];
    else if (target_bank)
      selected = bank_data[32*address[0] +: 32];
    else if (address[0])
      selected = {16'd0, swap_count};
    else
      selected = {16'd0, drop_count};
  end

  always_ff @(posedge clk) begin
    if (state == FETCH)
      read_data <= selected;
  end

  // cleared by the compute reset only
  always_ff @(posedge clk) begin
    if (!compute_reset_n)
      ack_toggle <= 1'b0;
    else if (state == FETCH)
      ack_toggle <= !ack_toggle;
  end

endmodule
