`timescale 1ns/1ps

module memory_idle_tb;

    localparam logic [15:0] STATUS_ADDR = 16'h0004;
    localparam logic [15:0] LOAD_ADDR = 16'h0008;
    localparam logic [15:0] CAPTURE_ADDR = 16'h000C;
    localparam logic [15:0] IRQ_STATUS_ADDR = 16'h0010;
    localparam logic [15:0] CAPTURE_DELAY_ADDR = 16'h0020;
    localparam logic [15:0] CAPTURE_DEPTH_ADDR = 16'h0024;
    localparam logic [15:0] ADC_BASE = 16'h1000;
    localparam logic [15:0] CODE_BASE = 16'h2000;

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    localparam int CAPTURE_BUSY = 1;
    localparam int COMPUTE_READY = 2;

    // the long-capture product holds words 256 to 511 of each capture in a second SRAM
`ifdef DPD_TOP_C512
    localparam int CAPTURE_WORDS = 512;
`else
    localparam int CAPTURE_WORDS = 256;
`endif

    // ports
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    logic [223:0] code_in = '0;
    wire  [223:0] code_out;
    logic [47:0] obs_data = '0;
    logic obs_valid = 1'b0;
    logic frame_strobe = 1'b0;
    logic ahb_hsel = 1'b0;
    logic [15:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = IDLE;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    wire  ahb_hreadyout;
    wire  [31:0] ahb_hrdata;
    wire  ahb_hresp;
    wire  irq;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [17:0] scan_in = '0;
    wire  [17:0] scan_out;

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
        .ahb_hburst(3'd0),
        .ahb_hprot(4'b0011),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hreadyout),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hresp(ahb_hresp),
        .irq(irq),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    string test_name = "shift";
    real clk_period = 0.83333;
    int failures = 0;
    int max_printed = 40;
    int reads = 0;
    bit finished = 0;

    // clocks
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "shift";
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 0.83333;
        #0.1;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #0.37;
        forever #2.0 hclk = ~hclk;
    end

    int clk_edge = 0;
    int hclk_edge = 0;

    always @(posedge clk) clk_edge = clk_edge + 1;
    always @(posedge hclk) hclk_edge = hclk_edge + 1;

    // inputs that the captures record: a fresh value for every clk edge while the stream is on
    localparam int HISTORY = 32768;
    logic [223:0] code_history [HISTORY];
    logic [48:0]  obs_history [HISTORY];
    bit stream_on = 0;

    function automatic logic [63:0] mix(input logic [63:0] value);
        logic [63:0] h;
        h = value * 64'h9E3779B97F4A7C15;
        h = h ^ (h >> 29);
        h = h * 64'hBF58476D1CE4E5B9;
        return h ^ (h >> 32);
    endfunction

    // the value on the pins in the cycle before edge n
    always @(negedge clk) begin
        int next;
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
        scan_in = scan_en ? 18'(mix(64'(next))) : '0;
    end

    // failures and the end of a run
    function automatic void fail(input string message);
        if (finished)
            return;
        failures = failures + 1;
        if (failures <= max_printed)
            $display("BENCH FAIL %s: %s (%0.3f ns)", test_name, message, $realtime);
        else if (failures == max_printed + 1)
            $display("BENCH FAIL %s: further failures are counted, not printed", test_name);
    endfunction

    task automatic finish_run();
        finished = 1;
        $display("run %s: %0d AHB reads, %0d clk edges, %0.1f ns", test_name, reads, clk_edge, $realtime);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d failures", test_name, failures);
        $finish;
    endtask

    // a shift run reads every word twice, so the watchdog grows with the capture
    localparam int WATCHDOG_US = 400 * CAPTURE_WORDS / 256;

    initial begin
        #(WATCHDOG_US * 1000);
        fail($sformatf("watchdog: the run did not end within %0d us", WATCHDOG_US));
        finish_run();
    end

    // AHB-Lite master, one transfer at a time. The address phase is driven after a falling
    // hclk edge and taken at the next rising edge, whose number is returned.
    task automatic transfer(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int address_edge);
        int waits = 0;
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_haddr = addr;
        ahb_htrans = NONSEQ;
        ahb_hwrite = write;
        ahb_hsize = 3'd2;
        while (ahb_hreadyout !== 1'b1)
            @(negedge hclk);
        address_edge = hclk_edge + 1;
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
        ahb_haddr = '0;
        ahb_hwdata = write ? wdata : 32'h0;
        while (ahb_hreadyout !== 1'b1) begin
            @(negedge hclk);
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
        repeat (34) @(negedge clk);
        rst_n = 1'b1;
        @(negedge hclk);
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
            $display("%s: changed 32-bit words: bank 0 %0d of 256, bank 1 %0d of 256, code capture %0d of 2048, ADC capture %0d of 512, second code capture %0d of 2048, second ADC capture %0d of 512",
                     what, changed[0], changed[1], changed[2], changed[3], changed[4], changed[5]);
        else if (check)
            $display("%s: changed 32-bit words: bank 0 %0d of 256, bank 1 %0d of 256, code capture %0d of 2048, ADC capture %0d of 512",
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

    // Run shift: fill and read everything, then shift with bank writes, bank reads, captures
    // and capture reads going on. The read ports are idle too, so each read in shift returns
    // the word that its memory's output held from the last read before the shift: the last
    // word of each SRAM of a capture pair.
    task automatic run_shift();
        int command_edge;
        logic [31:0] bank_held [2][2];
        logic [31:0] code_held [CAPTURE_WORDS / 256][8];
        logic [31:0] adc_held [CAPTURE_WORDS / 256][2];

        if (CAPTURE_WORDS > 256)
            write_ok(CAPTURE_DEPTH_ADDR, 32'h200);
        stream_on = 1;
        fill_banks(0);
        capture("fill", command_edge);
        stream_on = 0;
        read_all(0, "fill");
        fill_check(command_edge);
        for (int b = 0; b < 2; b++)
            for (int h = 0; h < 2; h++)
                bank_held[b][h] = bank_seen[b][127][h];
        for (int half = 0; half < CAPTURE_WORDS / 256; half++) begin
            for (int s = 0; s < 8; s++)
                code_held[half][s] = code_seen[256 * half + 255][s];
            for (int h = 0; h < 2; h++)
                adc_held[half][h] = adc_seen[256 * half + 255][h];
        end

        // shift, both clocks running
        @(negedge clk);
        scan_en = 1'b1;
        stream_on = 1;
        for (int i = 0; i < 48; i++) begin
            int b = (i / 8) % 2;
            int w = (i * 37) % 128;
            int h = (i / 16) % 2;
            write_ok(bank_address(b, w, i % 4 / 2), bank_value(1, b, w, i % 4 / 2));
            if (i % 8 == 3)
                read_check(bank_address(b, (w + 5) % 128, h), bank_held[b][h],
                           $sformatf("bank %0d read in shift", b));
        end
        capture("capture in shift", command_edge);
        write_ok(CAPTURE_DELAY_ADDR, 32'd7);
        capture("capture in shift with a delay of 7", command_edge);
        for (int half = 0; half < CAPTURE_WORDS / 256; half++)
            for (int i = 0; i < 8; i++) begin
                read_check(code_address(256 * half + i * 31, i), code_held[half][i],
                           {capture_memory("code capture", 256 * half), " read in shift"});
                read_check(adc_address(256 * half + i * 29, i % 2), adc_held[half][i % 2],
                           {capture_memory("ADC capture", 256 * half), " read in shift"});
            end
        for (int i = 0; i < 24; i++)
            write_ok(bank_address(i % 2, 127 - i, i % 2), ~bank_value(1, i % 2, 127 - i, i % 2));
        stream_on = 0;

        // resets asserted in shift and released after it
        @(negedge hclk);
        rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (4) @(negedge hclk);
        @(negedge clk);
        scan_en = 1'b0;
        repeat (4) @(negedge hclk);
        rst_n = 1'b1;
        hresetn = 1'b1;
        repeat (5) @(negedge hclk);
        wait_status(COMPUTE_READY, 1, "COMPUTE_READY after the shift");
        read_all(1, "after the shift");
    endtask

    // Run resets, banks: hresetn falls in the hclk cycle before edge k, and a bank write has its
    // address phase taken at edge a = k - offset. The write port is idle from edge k + 2, the
    // first edge at which the synchronised reset is asserted, and the write of a transfer taken
    // at edge a would reach the macro at edge a + 2. The word therefore takes the new data for
    // an offset of 1 or more (hresetn falls in the data phase or later), and keeps the old data
    // for an offset of 0 or less (hresetn falls in the address phase or before).
    task automatic bank_reset_sweep();
        for (int offset = -1; offset <= 3; offset++)
            for (int b = 0; b < 2; b++) begin
                int w = 64 + 2 * (offset + 1) + b;
                logic [31:0] old_data = bank_value(2, b, w, 0);
                logic [31:0] new_data = ~bank_value(3, b, w, 0);
                logic [31:0] data;
                int base;
                write_ok(bank_address(b, w, 0), old_data);
                @(negedge hclk);
                base = hclk_edge;
                for (int j = 0; j < 8; j++) begin
                    if (j == offset + 1)
                        hresetn = 1'b0;
                    if (j == 1) begin
                        ahb_hsel = 1'b1;
                        ahb_haddr = bank_address(b, w, 0);
                        ahb_htrans = NONSEQ;
                        ahb_hwrite = 1'b1;
                    end else begin
                        ahb_hsel = 1'b0;
                        ahb_haddr = '0;
                        ahb_htrans = IDLE;
                        ahb_hwrite = 1'b0;
                    end
                    ahb_hwdata = j == 2 ? new_data : 32'h0;
                    @(negedge hclk);
                end
                hresetn = 1'b1;
                repeat (5) @(negedge hclk);
                wait_status(COMPUTE_READY, 1, "COMPUTE_READY after hresetn");
                read_ok(bank_address(b, w, 0), data);
                if (data !== (offset >= 1 ? new_data : old_data))
                    fail($sformatf("bank %0d write taken %0d hclk edges before the first edge of hresetn low: 0x%08h, %s data 0x%08h expected",
                                   b, offset, data, offset >= 1 ? "new" : "old", offset >= 1 ? new_data : old_data));
                else
                    $display("resets: bank %0d write taken %0d hclk edges before the first edge of hresetn low: %s data kept", b, offset,
                             offset >= 1 ? "new" : "old");
            end
    endtask

    // Capture memories: rst_n falls in the clk cycle before edge k, so the engine's port is idle
    // from edge k + 2. Code word w of a capture whose word 0 holds the vector sampled at edge n0
    // reaches the macro at edge n0 + 18 + w, and so does ADC word w at a delay of 0. A capture
    // cut this way leaves exactly k - n0 - 16 new words at the start of each memory. From
    // first_word 256 the sweep cuts a capture of 512 words in the second SRAM of each pair.
    localparam int CUT_WORDS = 16;

    task automatic capture_reset_sweep(input int first_word);
        int command_edge;
        int first;
        int lead;
        logic [31:0] word0;
        logic [31:0] code_old [CUT_WORDS];
        logic [31:0] adc_old [CUT_WORDS];
        string code_memory = capture_memory("code", first_word);
        string adc_memory = capture_memory("ADC", first_word);

        stream_on = 1;
        capture("uncut capture", command_edge);
        stream_on = 0;
        for (int w = 0; w < CUT_WORDS; w++) begin
            read_ok(code_address(first_word + w, 0), code_old[w]);
            read_ok(adc_address(first_word + w, 0), adc_old[w]);
        end
        if (first_word == 0)
            word0 = code_old[0];
        else
            read_ok(code_address(0, 0), word0);
        first = locate(command_edge, word0);
        lead = first - command_edge;
        $display("resets: word 0 holds the vector sampled %0d clk edges after the CAPTURE transfer", lead);

        for (int target = 2; target <= 9; target++) begin
            logic [31:0] rdata;
            bit error;
            int address_edge;
            int cut_edge;
            int code_new;
            int adc_new;
            int wanted;
            logic [31:0] code_now [CUT_WORDS];
            logic [31:0] adc_now [CUT_WORDS];

            stream_on = 1;
            transfer(CAPTURE_ADDR, 1, 32'h0, rdata, error, address_edge);
            command_edge = clk_edge;
            if (error)
                fail("CAPTURE before a compute reset got ERROR");
            cut_edge = command_edge + lead + 16 + first_word + target;
            while (clk_edge < cut_edge - 1)
                @(negedge clk);
            rst_n = 1'b0;
            repeat (20) @(negedge clk);
            rst_n = 1'b1;
            stream_on = 0;
            repeat (5) @(negedge hclk);
            wait_status(COMPUTE_READY, 1, "COMPUTE_READY after rst_n");
            for (int w = 0; w < CUT_WORDS; w++) begin
                read_ok(code_address(first_word + w, 0), code_now[w]);
                read_ok(adc_address(first_word + w, 0), adc_now[w]);
            end
            if (first_word == 0)
                word0 = code_now[0];
            else
                read_ok(code_address(0, 0), word0);
            first = locate(command_edge, word0);
            if (first < 0)
                continue;
            wanted = cut_edge - first - 16 - first_word;
            code_new = 0;
            adc_new = 0;
            for (int w = 0; w < CUT_WORDS; w++) begin
                logic [31:0] code_sampled = code_history[(first + first_word + w) % HISTORY][31:0];
                logic [31:0] adc_sampled = obs_history[(first + 16 + first_word + w) % HISTORY][31:0];
                if (w < wanted) begin
                    if (code_now[w] !== code_sampled)
                        fail($sformatf("cut capture, rst_n %0d edges after word %0d: %s word %0d 0x%08h, new 0x%08h expected",
                                       cut_edge - first - first_word, first_word, code_memory, first_word + w,
                                       code_now[w], code_sampled));
                    if (adc_now[w] !== adc_sampled)
                        fail($sformatf("cut capture, rst_n %0d edges after word %0d: %s word %0d 0x%08h, new 0x%08h expected",
                                       cut_edge - first - first_word, first_word, adc_memory, first_word + w,
                                       adc_now[w], adc_sampled));
                end else begin
                    if (code_now[w] !== code_old[w])
                        fail($sformatf("cut capture, rst_n %0d edges after word %0d: %s word %0d 0x%08h, old 0x%08h expected%s",
                                       cut_edge - first - first_word, first_word, code_memory, first_word + w,
                                       code_now[w], code_old[w],
                                       code_now[w] === code_sampled ? " (new data written)" : ""));
                    if (adc_now[w] !== adc_old[w])
                        fail($sformatf("cut capture, rst_n %0d edges after word %0d: %s word %0d 0x%08h, old 0x%08h expected%s",
                                       cut_edge - first - first_word, first_word, adc_memory, first_word + w,
                                       adc_now[w], adc_old[w],
                                       adc_now[w] === adc_sampled ? " (new data written)" : ""));
                end
                if (code_now[w] === code_sampled)
                    code_new++;
                if (adc_now[w] === adc_sampled)
                    adc_new++;
            end
            $display("resets: rst_n first sampled low %0d clk edges after word %0d's edge: %0d %s and %0d %s words new, %0d expected",
                     cut_edge - first - first_word, first_word, code_new, code_memory, adc_new, adc_memory, wanted);
            code_old = code_now;
            adc_old = adc_now;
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

    // Run read_ports: a bank read port is idle at the first edge of the compute reset even
    // when its register holds a read. scan_en stays high except in the cycle before edge x,
    // so that edge alone may read, and a load keeps the read port busy 3 edges in 19. With
    // rst_n falling in the cycle before edge x - 2, the synchronised reset is asserted first
    // at x and the port stays idle: the macro's read data keeps the word read before, which
    // a read in shift returns. A control trial without the reset shows that some x of the
    // sweep meets a loader read.
    localparam int HELD_WORD = 100;
    localparam int SWEEP = 24;

    task automatic read_port_trial(input int b, input int offset, input bit reset, output bit changed);
        logic [31:0] rdata;
        bit error;
        int address_edge;
        int load_edge;
        int x;
        logic [31:0] held [2];

        read_ok(bank_address(b, HELD_WORD, 0), rdata);
        @(negedge clk);
        scan_en = 1'b1;
        transfer(LOAD_ADDR, 1, 32'(b), rdata, error, address_edge);
        if (error)
            fail($sformatf("LOAD of bank %0d set 0 got ERROR", b));
        load_edge = clk_edge;
        x = load_edge + offset;
        while (clk_edge < x - 3)
            @(negedge clk);
        if (reset)
            rst_n = 1'b0;
        while (clk_edge < x - 1)
            @(negedge clk);
        scan_en = 1'b0;
        @(negedge clk);
        scan_en = 1'b1;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge hclk);
        wait_status(COMPUTE_READY, 1, "COMPUTE_READY after a read port trial");
        for (int h = 0; h < 2; h++)
            read_ok(bank_address(b, 5, h), held[h]);
        @(negedge clk);
        scan_en = 1'b0;
        changed = held[0] !== bank_value(4, b, HELD_WORD, 0) || held[1] !== bank_value(4, b, HELD_WORD, 1);
        if (reset && changed)
            fail($sformatf("bank %0d read port acted with scan_en high or the compute reset asserted, trial edge %0d clk edges after the LOAD: read data 0x%08h%08h, word %0d's 0x%08h%08h held before",
                           b, offset, held[1], held[0], HELD_WORD, bank_value(4, b, HELD_WORD, 1),
                           bank_value(4, b, HELD_WORD, 0)));
    endtask

    task automatic run_read_ports();
        for (int b = 0; b < 2; b++)
            for (int w = 0; w < 128; w++)
                if (w < 42 || w == HELD_WORD)
                    for (int h = 0; h < 2; h++)
                        write_ok(bank_address(b, w, h), bank_value(4, b, w, h));
        for (int b = 0; b < 2; b++) begin
            int hits = 0;
            for (int offset = 16; offset < 16 + SWEEP; offset++) begin
                bit changed;
                read_port_trial(b, offset, 0, changed);
                hits += changed;
                read_port_trial(b, offset, 1, changed);
            end
            $display("read_ports: bank %0d, %0d of %0d control edges met a loader read", b, hits, SWEEP);
            if (hits == 0)
                fail($sformatf("bank %0d: no edge of the sweep met a loader read, so the trials test nothing", b));
        end
    endtask

    task automatic run_resets();
        bank_reset_sweep();
        capture_reset_sweep(0);
        if (CAPTURE_WORDS > 256) begin
            write_ok(CAPTURE_DEPTH_ADDR, 32'h200);
            capture_reset_sweep(256);
        end
    endtask

    initial begin
        power_up();
        case (test_name)
            "shift": run_shift();
            "resets": run_resets();
            "read_ports": run_read_ports();
            default: fail($sformatf("no run named %s", test_name));
        endcase
        finish_run();
    end

endmodule
