`timescale 1ns/10ps

module memory_scan_tb;

    localparam logic [15:0] STATUS_ADDR = 16'h0004;
    localparam logic [15:0] CAPTURE_ADDR = 16'h000C;
    localparam logic [15:0] IRQ_STATUS_ADDR = 16'h0010;
    localparam logic [15:0] CAPTURE_DEPTH_ADDR = 16'h0024;
    localparam logic [15:0] ADC_BASE = 16'h1000;
    localparam logic [15:0] CODE_BASE = 16'h2000;

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    localparam int CAPTURE_BUSY = 1;
    localparam int COMPUTE_READY = 2;
    localparam int CHAINS = 18;
    localparam int EXTRA_SHIFT = 64;

    // the long-capture product holds words 256 to 511 of each capture in a second SRAM
`ifdef DPD_TOP_C512
    localparam int CAPTURE_WORDS = 512;
    localparam string MEMORY_COUNT = "six";
`else
    localparam int CAPTURE_WORDS = 256;
    localparam string MEMORY_COUNT = "four";
`endif

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    logic [223:0] code_in = '0;
    wire  [223:0] code_out;
    logic [47:0] obs_data = '0;
    logic obs_valid = 1'b0;
    logic ahb_hsel = 1'b0;
    logic [15:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = IDLE;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    wire  ahb_hreadyout;
    wire  [31:0] ahb_hrdata;
    wire  ahb_hresp;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

`ifdef DPD_TOP_C512
    dpd_top_c512 dut (
`else
    dpd_top dut (
`endif
        .clk(clk), .rst_n(rst_n), .code_in(code_in), .code_out(code_out),
        .obs_data(obs_data), .obs_valid(obs_valid), .frame_strobe(1'b0),
        .hclk(hclk), .hresetn(hresetn),
        .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize), .ahb_hburst(3'd0), .ahb_hprot(4'b0011), .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hreadyout), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata),
        .ahb_hresp(ahb_hresp), .irq(),
        .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    int failures = 0;
    int max_printed = 40;
    int reads = 0;
    bit finished = 0;

    // Both clocks run at the shift rate of 100 MHz throughout, since the simulation has no
    // delays and a read then takes fewer clk cycles. hclk lags clk by 2.5 ns, and inputs
    // change 3.5 ns after a rising clk edge, while both clocks are low.
    initial begin
        #5;
        forever #5 clk = ~clk;
    end

    initial begin
        #7.5;
        forever #5 hclk = ~hclk;
    end

    int clk_edge = 0;
    int hclk_edge = 0;

    always @(posedge clk) clk_edge = clk_edge + 1;
    always @(posedge hclk) hclk_edge = hclk_edge + 1;

    // the macros' clock and enable pins, in the order bank 0 write, bank 0 read, bank 1 write,
    // bank 1 read, code capture, ADC capture, and the second code and ADC captures
`ifdef DPD_TOP_C512
    localparam int PORTS = 8;
    localparam string PORT_NAME [PORTS] = '{"bank 0 write", "bank 0 read", "bank 1 write", "bank 1 read",
                                            "code capture", "ADC capture", "second code capture",
                                            "second ADC capture"};
    localparam string PIN_COUNT = "eight";
    wire [PORTS-1:0] macro_clock = {
        dut.\high_half.u_adc_capture.u_macro .clk, dut.\high_half.u_code_capture.u_macro .clk,
        dut.\u_adc_capture.u_macro .clk, dut.\u_code_capture.u_macro .clk,
        dut.\bank[1].u_bank.u_macro .rclk, dut.\bank[1].u_bank.u_macro .wclk,
        dut.\bank[0].u_bank.u_macro .rclk, dut.\bank[0].u_bank.u_macro .wclk};
    wire [PORTS-1:0] macro_enable = {
        dut.\high_half.u_adc_capture.u_macro .ce_in, dut.\high_half.u_code_capture.u_macro .ce_in,
        dut.\u_adc_capture.u_macro .ce_in, dut.\u_code_capture.u_macro .ce_in,
        dut.\bank[1].u_bank.u_macro .ren_in, dut.\bank[1].u_bank.u_macro .wen_in,
        dut.\bank[0].u_bank.u_macro .ren_in, dut.\bank[0].u_bank.u_macro .wen_in};
`else
    localparam int PORTS = 6;
    localparam string PORT_NAME [PORTS] = '{"bank 0 write", "bank 0 read", "bank 1 write", "bank 1 read",
                                            "code capture", "ADC capture"};
    localparam string PIN_COUNT = "six";
    wire [PORTS-1:0] macro_clock = {
        dut.\u_adc_capture.u_macro .clk, dut.\u_code_capture.u_macro .clk,
        dut.\bank[1].u_bank.u_macro .rclk, dut.\bank[1].u_bank.u_macro .wclk,
        dut.\bank[0].u_bank.u_macro .rclk, dut.\bank[0].u_bank.u_macro .wclk};
    wire [PORTS-1:0] macro_enable = {
        dut.\u_adc_capture.u_macro .ce_in, dut.\u_code_capture.u_macro .ce_in,
        dut.\bank[1].u_bank.u_macro .ren_in, dut.\bank[1].u_bank.u_macro .wen_in,
        dut.\bank[0].u_bank.u_macro .ren_in, dut.\bank[0].u_bank.u_macro .wen_in};
`endif

    // watch 1: scan_en high; watch 2: scan_en low with both resets held
    int watch = 0;
    int clock_changes [3][PORTS];
    int enable_high [3][PORTS];
    logic [PORTS-1:0] last_clock;

    always @(macro_clock) begin
        for (int p = 0; p < PORTS; p++)
            if (macro_clock[p] !== last_clock[p])
                clock_changes[watch][p]++;
        last_clock = macro_clock;
    end

    always @(posedge clk or negedge clk or posedge hclk or negedge hclk or macro_enable)
        for (int p = 0; p < PORTS; p++)
            if (macro_enable[p] !== 1'b0)
                enable_high[watch][p]++;

    // inputs that the captures record: a fresh value for every clk edge while the stream is on
    localparam int HISTORY = 32768;
    logic [223:0] code_history [HISTORY];
    logic [48:0]  obs_history [HISTORY];
    bit stream_on = 0;
    bit scan_stream = 0;
    int chain_length [CHAINS];
    logic [31:0] lfsr = 32'h1;

    function automatic logic [63:0] mix(input logic [63:0] value);
        logic [63:0] h;
        h = value * 64'h9E3779B97F4A7C15;
        h = h ^ (h >> 29);
        h = h * 64'hBF58476D1CE4E5B9;
        return h ^ (h >> 32);
    endfunction

    // the value on the pins in the cycle before edge n
    always @(posedge clk) begin
        int next;
        #3.5;
        next = clk_edge + 1;
        if (stream_on) begin
            logic [255:0] code;
            logic [63:0] obs;
            for (int i = 0; i < 4; i++)
                code[64*i +: 64] = mix(64'(next) * 4 + 64'(i) + 64'h5A5A_0000_0000);
            obs = mix(64'(next) + 64'hC3C3_0000_0000_0000);
            code_in = code[223:0];
            obs_valid = obs[63];
            obs_data = obs[47:0];
            code_history[next % HISTORY] = code_in;
            obs_history[next % HISTORY] = {obs_valid, obs_data};
        end
        if (scan_stream)
            for (int i = 0; i < CHAINS; i++) begin
                scan_in[i] = lfsr[0];
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            end
    end

    function automatic void fail(input string message);
        if (finished)
            return;
        failures = failures + 1;
        if (failures <= max_printed)
            $display("FAIL memory scan: %s (%0.1f ns)", message, $realtime);
        else if (failures == max_printed + 1)
            $display("FAIL memory scan: further failures are counted, not printed");
    endfunction

    task automatic finish_run();
        finished = 1;
        $display("INFO memory scan: %0d AHB reads, %0d clk edges, %0.1f ns", reads, clk_edge, $realtime);
        if (failures == 0)
            $display("PASS memory scan: every word of the %s memories unchanged by the shift", MEMORY_COUNT);
        else
            $error("FAIL memory scan: %0d failures", failures);
        $finish;
    endtask

    initial begin
        #3000000;
        fail("watchdog: the run did not end within 3 ms");
        finish_run();
    end

    // both clocks low
    task automatic quiet_point();
        @(posedge clk);
        #3.5;
    endtask

    // AHB-Lite master, one transfer at a time. The address phase is driven after a falling
    // hclk edge and taken at the next rising edge, whose number is returned.
    task automatic transfer(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int address_edge);
        int waits = 0;
        @(negedge hclk);
        #1.0;
        ahb_hsel = 1'b1;
        ahb_haddr = addr;
        ahb_htrans = NONSEQ;
        ahb_hwrite = write;
        ahb_hsize = 3'd2;
        while (ahb_hreadyout !== 1'b1)
            @(negedge hclk);
        address_edge = hclk_edge + 1;
        @(negedge hclk);
        #1.0;
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
        ahb_haddr = '0;
        ahb_hwdata = write ? wdata : 32'h0;
        while (ahb_hreadyout !== 1'b1) begin
            @(negedge hclk);
            #1.0;
            waits = waits + 1;
            if (waits > 200) begin
                fail($sformatf("AHB transfer to 0x%04h held for %0d cycles", addr, waits));
                finish_run();
            end
        end
        rdata = ahb_hrdata;
        error = ahb_hresp === 1'b1;
        if (!write)
            reads = reads + 1;
    endtask

    task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        bit error;
        int address_edge;
        transfer(addr, 1, data, rdata, error, address_edge);
        if (error)
            fail($sformatf("write of 0x%08h to 0x%04h got ERROR", data, addr));
    endtask

    task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
        bit error;
        int address_edge;
        transfer(addr, 0, 0, data, error, address_edge);
        if (error)
            fail($sformatf("read of 0x%04h got ERROR", addr));
    endtask

    task automatic read_check(input logic [15:0] addr, input logic [31:0] wanted, input string what);
        logic [31:0] data;
        read_ok(addr, data);
        if (data !== wanted)
            fail($sformatf("%s: read of 0x%04h returned 0x%08h, 0x%08h expected", what, addr, data, wanted));
    endtask

    task automatic wait_status(input int bit_index, input bit level, input string what);
        logic [31:0] status;
        int polls = 0;
        do begin
            read_ok(STATUS_ADDR, status);
            polls = polls + 1;
            if (polls > 400) begin
                fail($sformatf("%s: STATUS 0x%08h after %0d polls", what, status, polls));
                finish_run();
            end
        end while (status[bit_index] !== level);
    endtask

    task automatic power_up();
        repeat (8) quiet_point();
        rst_n = 1'b1;
        hresetn = 1'b1;
        repeat (5) @(negedge hclk);
        wait_status(COMPUTE_READY, 1, "COMPUTE_READY after power-up");
    endtask

    // addresses
    function automatic logic [15:0] bank_address(input int bank, input int word, input int high);
        return 16'h0800 + 16'(bank * 16'h400 + word * 8 + high * 4);
    endfunction

    function automatic logic [15:0] code_address(input int word, input int slice);
        return CODE_BASE + 16'(32 * word + 4 * slice);
    endfunction

    function automatic logic [15:0] adc_address(input int word, input int high);
        return ADC_BASE + 16'(8 * word + 4 * high);
    endfunction

    // contents as last read
    logic [31:0] bank_seen [2][128][2];
    logic [31:0] code_seen [CAPTURE_WORDS][8];
    logic [31:0] adc_seen [CAPTURE_WORDS][2];

    // a capture word's SRAM: the first of its pair below word 256, the second from it
    function automatic string capture_memory(input string kind, input int word);
        return word < 256 ? kind : {"second ", kind};
    endfunction

    function automatic logic [31:0] bank_value(input int pass, input int bank, input int word, input int high);
        logic [63:0] h = mix({32'(pass + 1), 8'(bank), 16'(word), 8'(high)});
        return h[31:0];
    endfunction

    task automatic fill_banks(input int pass);
        for (int b = 0; b < 2; b++)
            for (int w = 0; w < 128; w++)
                for (int h = 0; h < 2; h++)
                    write_ok(bank_address(b, w, h), bank_value(pass, b, w, h));
    endtask

    // a capture from the command to its completion; returns the edge of the CAPTURE transfer
    task automatic capture(input string what, output int command_edge);
        logic [31:0] rdata;
        bit error;
        int address_edge;
        transfer(CAPTURE_ADDR, 1, 32'h0, rdata, error, address_edge);
        command_edge = clk_edge;
        if (error)
            fail($sformatf("%s: CAPTURE got ERROR", what));
        wait_status(CAPTURE_BUSY, 0, what);
        write_ok(IRQ_STATUS_ADDR, 32'h3);
    endtask

    // every 32-bit word of all memories; with check set, each must equal the last reading
    task automatic read_all(input bit check, input string what);
        logic [31:0] data;
        int changed [6] = '{0, 0, 0, 0, 0, 0};
        for (int b = 0; b < 2; b++)
            for (int w = 0; w < 128; w++)
                for (int h = 0; h < 2; h++) begin
                    read_ok(bank_address(b, w, h), data);
                    if (check && data !== bank_seen[b][w][h]) begin
                        changed[b]++;
                        fail($sformatf("%s: bank %0d word %0d bits %0d: 0x%08h, 0x%08h before", what, b, w,
                                       h ? 63 : 31, data, bank_seen[b][w][h]));
                    end
                    bank_seen[b][w][h] = data;
                end
        for (int w = 0; w < CAPTURE_WORDS; w++)
            for (int s = 0; s < 8; s++) begin
                read_ok(code_address(w, s), data);
                if (check && data !== code_seen[w][s]) begin
                    changed[w < 256 ? 2 : 4]++;
                    fail($sformatf("%s: %s word %0d slice %0d: 0x%08h, 0x%08h before", what,
                                   capture_memory("code capture", w), w, s, data, code_seen[w][s]));
                end
                code_seen[w][s] = data;
            end
        for (int w = 0; w < CAPTURE_WORDS; w++)
            for (int h = 0; h < 2; h++) begin
                read_ok(adc_address(w, h), data);
                if (check && data !== adc_seen[w][h]) begin
                    changed[w < 256 ? 3 : 5]++;
                    fail($sformatf("%s: %s word %0d bits %0d: 0x%08h, 0x%08h before", what,
                                   capture_memory("ADC capture", w), w, h ? 63 : 31, data, adc_seen[w][h]));
                end
                adc_seen[w][h] = data;
            end
        if (check && CAPTURE_WORDS > 256)
            $display("INFO memory scan %s: changed 32-bit words: bank 0 %0d of 256, bank 1 %0d of 256, code capture %0d of 2048, ADC capture %0d of 512, second code capture %0d of 2048, second ADC capture %0d of 512",
                     what, changed[0], changed[1], changed[2], changed[3], changed[4], changed[5]);
        else if (check)
            $display("INFO memory scan %s: changed 32-bit words: bank 0 %0d of 256, bank 1 %0d of 256, code capture %0d of 2048, ADC capture %0d of 512",
                     what, changed[0], changed[1], changed[2], changed[3]);
    endtask

    // the contents that the first fill gave: bank data as written, capture words as sampled
    task automatic fill_check(input int command_edge);
        int first;
        for (int b = 0; b < 2; b++)
            for (int w = 0; w < 128; w++)
                for (int h = 0; h < 2; h++)
                    if (bank_seen[b][w][h] !== bank_value(0, b, w, h))
                        fail($sformatf("fill: bank %0d word %0d half %0d reads 0x%08h, 0x%08h written", b, w, h,
                                       bank_seen[b][w][h], bank_value(0, b, w, h)));
        first = locate(command_edge, code_seen[0][0]);
        if (first < 0)
            return;
        for (int w = 0; w < CAPTURE_WORDS; w++) begin
            logic [255:0] code = {32'h0, code_history[(first + w) % HISTORY]};
            logic [63:0] adc = {15'h0, obs_history[(first + 16 + w) % HISTORY]};
            for (int s = 0; s < 8; s++)
                if (code_seen[w][s] !== code[32*s +: 32])
                    fail($sformatf("fill: %s word %0d slice %0d reads 0x%08h, 0x%08h sampled",
                                   capture_memory("code capture", w), w, s, code_seen[w][s], code[32*s +: 32]));
            for (int h = 0; h < 2; h++)
                if (adc_seen[w][h] !== adc[32*h +: 32])
                    fail($sformatf("fill: %s word %0d half %0d reads 0x%08h, 0x%08h sampled",
                                   capture_memory("ADC capture", w), w, h, adc_seen[w][h], adc[32*h +: 32]));
        end
    endtask

    // the edge at which code word 0 was sampled, from the low 32 bits
    function automatic int locate(input int command_edge, input logic [31:0] word0);
        int first = -1;
        int hits = 0;
        for (int n = command_edge; n < command_edge + 200; n++)
            if (code_history[n % HISTORY][31:0] === word0) begin
                first = n;
                hits = hits + 1;
            end
        if (hits != 1) begin
            fail($sformatf("code capture word 0 matches %0d vectors after the command", hits));
            return -1;
        end
        return first;
    endfunction


    task automatic read_chains();
        string table_file;
        int handle, chain, length, parity;
        if (!$value$plusargs("chains=%s", table_file)) begin
            fail("no +chains=FILE");
            finish_run();
        end
        handle = $fopen(table_file, "r");
        if (handle == 0) begin
            fail($sformatf("can't read %s", table_file));
            finish_run();
        end
        foreach (chain_length[i]) chain_length[i] = 0;
        while ($fscanf(handle, "%d %d %d\n", chain, length, parity) == 3)
            if (chain >= 0 && chain < CHAINS)
                chain_length[chain] = length;
        $fclose(handle);
        foreach (chain_length[i])
            if (chain_length[i] == 0) begin
                fail($sformatf("chain %0d is not in the chain table", i));
                finish_run();
            end
    endtask

    task automatic report_watch(input int window, input string what);
        for (int p = 0; p < PORTS; p++) begin
            if (clock_changes[window][p] != 0)
                fail($sformatf("%s: %s clock pin changed %0d times", what, PORT_NAME[p], clock_changes[window][p]));
            if (enable_high[window][p] != 0)
                fail($sformatf("%s: %s enable pin not low at %0d samples", what, PORT_NAME[p], enable_high[window][p]));
        end
        if (clock_changes[window].sum() == 0 && enable_high[window].sum() == 0)
            $display("PASS memory scan %s: the %s macro clock pins still and their enable pins low", what, PIN_COUNT);
    endtask

    initial begin
        int command_edge;
        int longest;
        read_chains();
        longest = 0;
        foreach (chain_length[i]) if (chain_length[i] > longest) longest = chain_length[i];

        power_up();
        if (CAPTURE_WORDS > 256)
            write_ok(CAPTURE_DEPTH_ADDR, 32'h200);
        stream_on = 1;
        fill_banks(0);
        capture("fill", command_edge);
        stream_on = 0;
        read_all(0, "fill");
        fill_check(command_edge);
        $display("INFO memory scan: filled and read back, %0.1f ns", $realtime);

        // shift random bits through every chain
        quiet_point();
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_stream = 1;
        #0.1;
        watch = 1;
        repeat (longest + EXTRA_SHIFT) @(posedge clk);
        #3.5;
        scan_stream = 0;
        rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (4) quiet_point();
        scan_en = 1'b0;
        #0.1;
        watch = 2;
        repeat (4) quiet_point();
        test_mode = 1'b0;
        repeat (4) quiet_point();
        watch = 0;
        $display("INFO memory scan: %0d shift cycles, longest chain %0d flops", longest + EXTRA_SHIFT, longest);
        report_watch(1, "in shift");
        report_watch(2, "after shift with the resets held");
        rst_n = 1'b1;
        hresetn = 1'b1;
        repeat (5) @(negedge hclk);
        wait_status(COMPUTE_READY, 1, "COMPUTE_READY after the shift");
        read_all(1, "after the shift");
        finish_run();
    end

endmodule
