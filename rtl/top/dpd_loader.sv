module dpd_loader #(
  parameter int NUM_NONLINEAR = 11
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        compute_reset_n,
  input  logic        command_toggle,
  input  logic        command_bank,
  input  logic [1:0]  command_set,
  input  logic        window_running,
  output logic        running,
  output logic        read_enable,
  output logic        read_bank,
  output logic [6:0]  read_address,
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,
  output logic [20:0] coef,
  output logic        done_toggle
);

  localparam int NUM_TERMS = 3 + NUM_NONLINEAR;
  localparam int SET_WORDS = 3 * NUM_TERMS;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SEND,
    FLUSH,
    FINISH
  } state_e;

  state_e       state;
  logic         arrived;
  logic         take;
  logic         start;
  logic         last_word;
  logic         send;
  logic [4:0]   step;
  logic [3:0]   term;
  logic [63:0]  bank_data;
  logic [63:0]  group [3];
  logic [191:0] group_bits;
  logic [11:0]  value [16];

  // command
  dpd_toggle_receiver u_command (
    .clk       (clk),
    .reset_n   (reset_n),
    .toggle_in (command_toggle),
    .take      (take),
    .arrived   (arrived)
  );

  assign take = arrived && state == IDLE;
  assign start = state == WAIT && !window_running;

  // steps 16 to 18 read the three words of a term, steps 0 to 15 send it to tiles 0 to 15
  assign read_enable = state == SEND && step[4];
  assign send = state == SEND && !step[4];
  assign last_word = send && step[3:0] == 4'd15 && term == 4'(NUM_TERMS - 1);
  assign running = state != IDLE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (take)
            state <= WAIT;
        WAIT:
          if (start)
            state <= SEND;
        SEND:
          if (last_word)
            state <= FLUSH;
        FLUSH:
          state <= FINISH;
        FINISH:
          state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_bank <= command_bank;
      read_address <= 7'(command_set * SET_WORDS);
    end else if (read_enable) begin
      read_address <= read_address + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= 5'd16;
      term <= '0;
    end else if (state == SEND && step == 5'd18) begin
      step <= '0;
    end else if (state == SEND && step == 5'd15) begin
      step <= 5'd16;
      term <= term + 4'd1;
    end else if (state == SEND) begin
      step <= step + 5'd1;
    end
  end

  // group of three words, each loaded two edges after its read
  assign bank_data = read_bank ? bank1_data : bank0_data;

  always_ff @(posedge clk) begin
    if (state == SEND && step == 5'd18)
      group[0] <= bank_data;
    if (state == SEND && step == 5'd0)
      group[1] <= bank_data;
    if (state == SEND && step == 5'd1)
      group[2] <= bank_data;
  end

  assign group_bits = {group[2], group[1], group[0]};

  for (genvar p = 0; p < 16; p++) begin : slice
    assign value[p] = group_bits[12*p +: 12];
  end

  // load bus register, straight to tile 0
  always_ff @(posedge clk) begin
    if (!reset_n)
      coef[20] <= 1'b0;
    else
      coef[20] <= send;
  end

  // idle words are zero, so that the tiles' load feedthrough is known out of reset
  always_ff @(posedge clk) begin
    coef[19:0] <= send ? {step[3:0], term, value[step[3:0]]} : '0;
  end

  // completion, once the cycle after the last word has passed; cleared by the compute reset only
  always_ff @(posedge clk) begin
    if (!compute_reset_n)
      done_toggle <= 1'b0;
    else if (state == FINISH)
      done_toggle <= !done_toggle;
  end

endmodule
