module dpd_ahb_slave #(
  parameter int NUM_NONLINEAR = 11,
  parameter int MAX_DEPTH = 256
) (
  input  logic        hclk,
  input  logic        reset_n,
  input  logic        link_reset_n,
  input  logic        compute_ready,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic        ahb_active,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [7:0]  ahb_hwdata_low,
  input  logic        ahb_hwdata_depth,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        load_busy,
  input  logic        load_bank,
  input  logic [1:0]  load_set,
  input  logic        load_locked,
  input  logic        load_done,
  output logic        load_accept,
  input  logic        capture_done_toggle,
  output logic        capture_toggle,
  output logic [7:0]  capture_delay,
  output logic        capture_long,
  output logic        read_start,
  output logic        read_issue,
  input  logic        read_done,
  input  logic [31:0] read_result,
  output logic [1:0]  bank_write,
  output logic [6:0]  bank_word,
  output logic [7:0]  bank_bytes
);

  localparam logic [2:0] ID = 3'd0;
  localparam logic [2:0] STATUS = 3'd1;
  localparam logic [2:0] LOAD = 3'd2;
  localparam logic [2:0] CAPTURE = 3'd3;
  localparam logic [2:0] IRQ_STATUS = 3'd4;
  localparam logic [2:0] IRQ_ENABLE = 3'd5;

  typedef enum logic [2:0] {
    READY,
    ERROR_WAIT,
    ERROR_END,
    LOAD_CHECK,
    READ_ISSUE,
    READ_WAIT
  } state_e;

  state_e      state;
  state_e      next_state;
  logic        transfer;
  logic [2:0]  index;
  logic        in_registers;
  logic        in_bank;
  logic        in_capture;
  logic        in_delay;
  logic        in_depth;
  logic        counter;
  logic        size_fault;
  logic        write_fault;
  logic        read_fault;
  logic        fault;
  logic        accepted;
  logic        load_write;
  logic        served_read;
  logic        set_fault;
  logic        capture_accept;
  logic        capture_busy;
  logic        capture_done;
  logic [3:0]  lanes;
  logic        data_register_read;
  logic        data_served;
  logic        data_irq_status;
  logic        data_irq_enable;
  logic        data_delay_read;
  logic        data_delay_write;
  logic        data_depth_read;
  logic        data_depth_write;
  logic [2:0]  data_index;
  logic [31:0] register_value;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;

  // response
  assign ahb_hreadyout = state == READY || state == ERROR_END;
  assign ahb_hresp = state == ERROR_WAIT || state == ERROR_END;

  // address phase decode
  assign transfer = ahb_hsel && ahb_hready && ahb_active && ahb_hreadyout;
  assign index = ahb_haddr[4:2];
  assign in_registers = ahb_haddr[15:5] == '0;
  assign in_bank = ahb_haddr[15:11] == 5'b00001;
  assign in_delay = ahb_haddr[15:2] == 14'h0008;

  // the long capture's depth register and words 256 to 511
  if (MAX_DEPTH > 256) begin : long_map
    assign in_capture = ahb_haddr[15:12] == 4'b0001 || ahb_haddr[15:13] == 3'b001 || ahb_haddr[15:13] == 3'b010;
    assign in_depth = ahb_haddr[15:2] == 14'h0009;
  end else begin : base_map
    assign in_capture = ahb_haddr[15:11] == 5'b00010 || ahb_haddr[15:13] == 3'b001;
    assign in_depth = 1'b0;
  end
  assign counter = in_registers && index[2:1] == 2'b11;
  assign size_fault = ahb_hsize > 3'd2
                   || (ahb_hsize == 3'd1 && ahb_haddr[0])
                   || (ahb_hsize == 3'd2 && ahb_haddr[1:0] != 2'b00);

  always_comb begin
    write_fault = 1'b1;
    if (in_bank) begin
      write_fault = load_locked;
    end else if ((in_delay || in_depth) && ahb_hsize == 3'd2) begin
      write_fault = capture_busy || !compute_ready;
    end else if (in_registers && ahb_hsize == 3'd2) begin
      case (index)
        LOAD:
          write_fault = load_busy || !compute_ready;
        CAPTURE:
          write_fault = capture_busy || !compute_ready;
        IRQ_STATUS, IRQ_ENABLE:
          write_fault = 1'b0;
        default:
          write_fault = 1'b1;
      endcase
    end
  end

  always_comb begin
    read_fault = 1'b1;
    if ((in_registers && !counter) || in_delay || in_depth)
      read_fault = 1'b0;
    else if (counter || in_bank)
      read_fault = !compute_ready;
    else if (in_capture)
      read_fault = capture_busy || !compute_ready;
  end

  assign fault = size_fault || (ahb_hwrite ? write_fault : read_fault);
  assign accepted = transfer && !fault;
  assign load_write = ahb_hwrite && in_registers && index == LOAD;
  assign served_read = !ahb_hwrite && (counter || in_bank || in_capture);

  // the set of a LOAD comes with the data phase, so LOAD takes one wait state to check it
  assign set_fault = ahb_hwdata_low[2:1] == 2'b11;

  always_comb begin
    next_state = state;
    case (state)
      READY, ERROR_END:
        if (transfer && fault)
          next_state = ERROR_WAIT;
        else if (accepted && load_write)
          next_state = LOAD_CHECK;
        else if (accepted && served_read)
          next_state = READ_ISSUE;
        else
          next_state = READY;
      ERROR_WAIT:
        next_state = ERROR_END;
      LOAD_CHECK:
        if (set_fault || !compute_ready)
          next_state = ERROR_WAIT;
        else
          next_state = READY;
      READ_ISSUE:
        if (compute_ready)
          next_state = READ_WAIT;
        else
          next_state = ERROR_WAIT;
      READ_WAIT:
        if (read_done)
          next_state = READY;
        else if (!compute_ready)
          next_state = ERROR_WAIT;
      default:
        next_state = READY;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!reset_n)
      state <= READY;
    else
      state <= next_state;
  end

  // commands and reads
  assign load_accept = state == LOAD_CHECK && !set_fault && compute_ready;
  assign read_start = accepted && served_read;
  assign read_issue = state == READ_ISSUE && compute_ready;
  assign capture_accept = accepted && ahb_hwrite && in_registers && index == CAPTURE;

  // cleared by the fabric reset only
  always_ff @(posedge hclk) begin
    if (!reset_n)
      capture_toggle <= 1'b0;
    else if (capture_accept)
      capture_toggle <= !capture_toggle;
  end

  dpd_toggle_receiver u_capture_done (
    .clk       (hclk),
    .reset_n   (link_reset_n),
    .toggle_in (capture_done_toggle),
    .take      (1'b1),
    .arrived   (capture_done)
  );

  always_ff @(posedge hclk) begin
    if (!link_reset_n)
      capture_busy <= 1'b0;
    else if (capture_accept)
      capture_busy <= 1'b1;
    else if (capture_done)
      capture_busy <= 1'b0;
  end

  // data phase
  always_comb begin
    case (ahb_hsize[1:0])
      2'd0:
        lanes = 4'b0001 << ahb_haddr[1:0];
      2'd1:
        lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default:
        lanes = 4'b1111;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      data_register_read <= 1'b0;
      data_served <= 1'b0;
      data_irq_status <= 1'b0;
      data_irq_enable <= 1'b0;
      data_delay_read <= 1'b0;
      data_delay_write <= 1'b0;
      bank_write <= '0;
    end else begin
      data_register_read <= accepted && !ahb_hwrite && in_registers && !counter;
      data_served <= state == READ_WAIT && read_done;
      data_irq_status <= accepted && ahb_hwrite && in_registers && index == IRQ_STATUS;
      data_irq_enable <= accepted && ahb_hwrite && in_registers && index == IRQ_ENABLE;
      data_delay_read <= accepted && !ahb_hwrite && in_delay;
      data_delay_write <= accepted && ahb_hwrite && in_delay;
      bank_write <= {2{accepted && ahb_hwrite && in_bank}} & {ahb_haddr[10], !ahb_haddr[10]};
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      data_index <= index;
      bank_word <= ahb_haddr[9:3];
      bank_bytes <= ahb_haddr[2] ? {lanes, 4'b0000} : {4'b0000, lanes};
    end
  end

  // interrupts, a completion wins over a clear in the same cycle
  always_ff @(posedge hclk) begin
    if (!reset_n)
      irq_status <= '0;
    else
      irq_status <= (irq_status & ~({2{data_irq_status}} & ahb_hwdata_low[1:0])) | {capture_done, load_done};
  end

  always_ff @(posedge hclk) begin
    if (!reset_n)
      irq_enable <= '0;
    else if (data_irq_enable)
      irq_enable <= ahb_hwdata_low[1:0];
  end

  assign irq = |(irq_status & irq_enable);

  // capture delay, held while a capture runs since a write then gets ERROR
  always_ff @(posedge hclk) begin
    if (!reset_n)
      capture_delay <= '0;
    else if (data_delay_write)
      capture_delay <= ahb_hwdata_low;
  end

  // capture depth, held in the same way
  if (MAX_DEPTH > 256) begin : long_depth
    always_ff @(posedge hclk) begin
      if (!reset_n) begin
        data_depth_read <= 1'b0;
        data_depth_write <= 1'b0;
      end else begin
        data_depth_read <= accepted && !ahb_hwrite && in_depth;
        data_depth_write <= accepted && ahb_hwrite && in_depth;
      end
    end

    always_ff @(posedge hclk) begin
      if (!reset_n)
        capture_long <= 1'b0;
      else if (data_depth_write)
        capture_long <= ahb_hwdata_depth;
    end
  end else begin : base_depth
    assign data_depth_read = 1'b0;
    assign data_depth_write = 1'b0;
    assign capture_long = 1'b0;
  end

  // read data
  always_comb begin
    case (data_index)
      ID:
        register_value = {16'h4450, 1'(MAX_DEPTH > 256), 7'h03, 8'(NUM_NONLINEAR)};
      STATUS:
        register_value = {25'd0, load_set, load_bank, 1'b0, compute_ready, capture_busy, load_busy};
      IRQ_STATUS:
        register_value = {30'd0, irq_status};
      IRQ_ENABLE:
        register_value = {30'd0, irq_enable};
      default:
        register_value = '0;
    endcase
  end

  always_comb begin
    if (data_register_read)
      ahb_hrdata = register_value;
    else if (data_delay_read)
      ahb_hrdata = {24'd0, capture_delay};
    else if (data_depth_read)
      ahb_hrdata = {22'd0, capture_long, !capture_long, 8'd0};
    else if (data_served)
      ahb_hrdata = read_result;
    else
      ahb_hrdata = '0;
  end

endmodule
