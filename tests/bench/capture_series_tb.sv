`timescale 1ns/1ps

module capture_series_tb;

    localparam logic [15:0] ID_ADDR = 16'h0000;
    localparam logic [15:0] STATUS_ADDR = 16'h0004;
    localparam logic [15:0] LOAD_ADDR = 16'h0008;
    localparam logic [15:0] CAPTURE_ADDR = 16'h000C;
    localparam logic [15:0] IRQ_STATUS_ADDR = 16'h0010;
    localparam logic [15:0] IRQ_ENABLE_ADDR = 16'h0014;
    localparam logic [15:0] DROP_COUNT_ADDR = 16'h0018;
    localparam logic [15:0] SWAP_COUNT_ADDR = 16'h001C;
    localparam logic [15:0] CAPTURE_DELAY_ADDR = 16'h0020;
    localparam logic [15:0] CODE_BASE = 16'h2000;

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    localparam int LOAD_BUSY = 0;
    localparam int CAPTURE_BUSY = 1;
    localparam int COMPUTE_READY = 2;

    localparam int MAX_VECTORS = 4096;
    localparam int MAX_RANDOM_SETS = 6;
    localparam int MAX_SETS = 12;
    localparam int MAX_SET_WORDS = 42;
    localparam int HISTORY = 32768;

    localparam logic [7:0] UNKNOWN = 8'hFE;
    localparam logic [7:0] NONE = 8'hFF;

    // ports
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    logic [223:0] code_in = '0;
    wire  [223:0] code_out;
    logic frame_strobe = 1'b0;
    logic ahb_hsel = 1'b0;
    logic [15:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = IDLE;
    logic ahb_hwrite = 1'b0;
    logic [31:0] ahb_hwdata = '0;
    wire  ahb_hreadyout;
    wire  [31:0] ahb_hrdata;
    wire  ahb_hresp;
    wire  irq;
    wire  [17:0] scan_out;

    dpd_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .code_in(code_in),
        .code_out(code_out),
        .obs_data(48'h0),
        .obs_valid(1'b0),
        .frame_strobe(frame_strobe),
        .hclk(hclk),
        .hresetn(hresetn),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(3'd2),
        .ahb_hburst(3'd0),
        .ahb_hprot(4'b0011),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hreadyout),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hresp(ahb_hresp),
        .irq(irq),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(18'h0),
        .scan_out(scan_out)
    );

    // cases from the generator
    logic [31:0]  params [0:7];
    logic [223:0] random_codes [0:MAX_VECTORS-1];
    logic [223:0] random_expect [0:MAX_VECTORS*MAX_RANDOM_SETS-1];
    logic [63:0]  set_words [0:MAX_SETS*MAX_SET_WORDS-1];
    int k_terms;
    int random_length;
    int random_sets;
    int words_per_set;

    real clk_period = 0.83333;
    int edge_count = 0;
    int failures = 0;
    int max_printed = 40;
    bit finished = 0;
    string stage = "power-up";

    // clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 0.83333;
        #0.1;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #0.37;
        forever #2.0 hclk = ~hclk;
    end

    // failures and the end of a run
    function automatic void fail(input string message);
        if (finished)
            return;
        failures = failures + 1;
        if (failures <= max_printed)
            $display("BENCH FAIL capture_series: %s: %s (%0.3f ns, clk edge %0d)", stage, message, $realtime, edge_count);
        else if (failures == max_printed + 1)
            $display("BENCH FAIL capture_series: further failures are counted, not printed");
    endfunction

    int captures_run = 0;
    int series_captures = 0;
    int strobes_planned_dropped = 0;
    int strobes_planned_accepted = 0;
    int strobes_at_gap_end = 0;
    int vectors_checked = 0;
    int wrong_from = -1;
    int wrong_vectors = 0;

    task automatic finish_run();
        if (wrong_vectors > 0)
            fail($sformatf("code_out wrong for %0d vectors in all", wrong_vectors));
        finished = 1;
        $display("run capture_series: %0d captures, %0d clk edges, %0.1f ns, %0d vectors checked",
                 captures_run, edge_count, $realtime, vectors_checked);
        if (failures == 0)
            $display("BENCH PASS capture_series: %0d captures back to back, %0d strobes dropped in their windows, %0d accepted outside them (%0d on a gap's last edge), %0d vectors checked",
                     series_captures, strobes_planned_dropped, strobes_planned_accepted, strobes_at_gap_end,
                     vectors_checked);
        else
            $display("BENCH FAIL capture_series: %0d failures", failures);
        $finish;
    endtask

    initial begin
        #60000;
        fail("watchdog: the run did not end within 60 us");
        finish_run();
    end

    // compute side: the planned strobes, the sets that the plan gives each vector, and code_out
    int check_from = HISTORY;
    bit strobe_plan [int];
    int strobe_log [$];
    int expected_drops = 0;
    int expected_swaps = 0;
    logic [7:0] active_set = 8'd0;
    logic [7:0] standby_set = 8'd0;
    logic [7:0] pending_set = NONE;
    int pending_edge = -1;
    logic [7:0] vector_set [HISTORY];
    logic [7:0] seen_set [HISTORY];

    function automatic logic [223:0] expected_codes(input logic [7:0] set, input int vector);
        return random_expect[int'(set) * random_length + vector % random_length];
    endfunction

    function automatic logic [7:0] matching_set(input int vector);
        for (int set = 0; set < random_sets; set++)
            if (code_out === expected_codes(8'(set), vector))
                return 8'(set);
        return NONE;
    endfunction

    function automatic string set_text(input logic [7:0] set);
        return set == NONE ? "no set of the cases" : set == UNKNOWN ? "a set under load" : $sformatf("set %0d", set);
    endfunction

    always @(posedge clk) begin
        edge_count = edge_count + 1;
        if (edge_count >= HISTORY) begin
            fail("the run outgrew the bench's vector history");
            finish_run();
        end
        if (strobe_plan.exists(edge_count)) begin
            if (strobe_plan[edge_count]) begin
                expected_swaps = expected_swaps + 1;
                pending_set = standby_set;
                pending_edge = edge_count + 12;
            end else begin
                expected_drops = expected_drops + 1;
            end
            strobe_plan.delete(edge_count);
            strobe_log.push_back(edge_count);
        end
        if (edge_count == pending_edge) begin
            active_set = pending_set;
            pending_edge = -1;
        end
        vector_set[edge_count] = active_set;
    end

    always @(negedge clk) begin
        int next;
        int vector;
        next = edge_count + 1;
        vector = edge_count - 11;
        code_in = random_codes[next % random_length];
        frame_strobe = strobe_plan.exists(next);
        if (!finished && vector >= check_from) begin
            logic [7:0] wanted;
            wanted = vector_set[vector];
            seen_set[vector] = matching_set(vector);
            vectors_checked = vectors_checked + 1;
            if (wanted == NONE || wanted == UNKNOWN || int'(wanted) >= random_sets)
                fail($sformatf("vector sampled at edge %0d: the plan gives %s, which the bench cannot check",
                               vector, set_text(wanted)));
            else if (code_out !== expected_codes(wanted, vector)) begin
                if (wrong_from < 0)
                    fail($sformatf("vector sampled at edge %0d: code_out holds the codes of %s, set %0d expected",
                                   vector, set_text(seen_set[vector]), wanted));
                wrong_from = wrong_from < 0 ? vector : wrong_from;
                wrong_vectors = wrong_vectors + 1;
            end else if (wrong_from >= 0) begin
                $display("%s: code_out wrong for vectors %0d to %0d", stage, wrong_from, vector - 1);
                wrong_from = -1;
            end
        end
    end

    // a strobe sampled at edge f, with the outcome that the interface gives it
    task automatic plan_strobe(input int strobe_edge, input bit accepted);
        if (strobe_edge <= edge_count + 1)
            fail($sformatf("bench planned a strobe at edge %0d, already driven", strobe_edge));
        strobe_plan[strobe_edge] = accepted;
        if (accepted)
            strobes_planned_accepted = strobes_planned_accepted + 1;
        else
            strobes_planned_dropped = strobes_planned_dropped + 1;
    endtask

    task automatic clk_until(input int target);
        while (edge_count < target)
            @(negedge clk);
    endtask

    // the set before vector f + 12 and the set from it on
    task automatic swap_check(input int strobe_edge, input logic [7:0] old_set, input logic [7:0] new_set);
        clk_until(strobe_edge + 24);
        if (seen_set[strobe_edge + 11] !== old_set || seen_set[strobe_edge + 12] !== new_set)
            fail($sformatf("strobe at edge %0d: vector f + 11 under %s and f + 12 under %s, set %0d then set %0d expected",
                           strobe_edge, set_text(seen_set[strobe_edge + 11]), set_text(seen_set[strobe_edge + 12]),
                           old_set, new_set));
        else
            $display("%s: strobe at edge %0d accepted, vector f + 11 under set %0d, f + 12 under set %0d",
                     stage, strobe_edge, old_set, new_set);
    endtask

    // AHB-Lite master, one transfer at a time. The address phase is driven at a falling hclk
    // edge, this one when now is set, and taken at the next rising edge. taken_edge counts the
    // clk edges before that hclk edge; one at the same instant is not counted.
    realtime last_rise = 0.0;

    always @(posedge clk)
        last_rise = $realtime;

    task automatic address_phase(input logic [15:0] addr, input bit write, input bit now, output int taken_edge);
        realtime taken_time;
        if (!now)
            @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_haddr = addr;
        ahb_htrans = NONSEQ;
        ahb_hwrite = write;
        while (ahb_hreadyout !== 1'b1)
            @(negedge hclk);
        @(posedge hclk);
        taken_time = $realtime;
        #0.001;
        taken_edge = last_rise == taken_time ? edge_count - 1 : edge_count;
    endtask

    task automatic data_phase(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
        int waits = 0;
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
    endtask

    task automatic transfer(input logic [15:0] addr, input bit write, input logic [31:0] wdata, input bit now,
                            output logic [31:0] rdata, output bit error, output int taken_edge);
        address_phase(addr, write, now, taken_edge);
        data_phase(addr, write, wdata, rdata, error);
    endtask

    task automatic write_ok(input logic [15:0] addr, input logic [31:0] data, input bit now = 0);
        logic [31:0] rdata;
        bit error;
        int taken_edge;
        transfer(addr, 1, data, now, rdata, error, taken_edge);
        if (error)
            fail($sformatf("write of 0x%08h to 0x%04h got ERROR", data, addr));
    endtask

    task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
        bit error;
        int taken_edge;
        transfer(addr, 0, 0, 0, data, error, taken_edge);
        if (error)
            fail($sformatf("read of 0x%04h got ERROR", addr));
    endtask

    task automatic read_check(input logic [15:0] addr, input logic [31:0] wanted, input string what);
        logic [31:0] data;
        read_ok(addr, data);
        if (data !== wanted)
            fail($sformatf("%s: read of 0x%04h returned 0x%08h, 0x%08h expected", what, addr, data, wanted));
    endtask

    task automatic wait_status(input int bit_index, input bit level, input string what, output logic [31:0] status);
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

    // DROP_COUNT and SWAP_COUNT against the plan; no planned strobe may fall near the reads
    task automatic counts_check(input string what);
        int drops = expected_drops;
        int swaps = expected_swaps;
        int from = edge_count;
        logic [31:0] drop_count;
        logic [31:0] swap_count;
        read_ok(DROP_COUNT_ADDR, drop_count);
        read_ok(SWAP_COUNT_ADDR, swap_count);
        foreach (strobe_log[i])
            if (strobe_log[i] >= from - 3)
                fail($sformatf("bench drove a strobe at edge %0d, inside the count reads at %0d to %0d",
                               strobe_log[i], from, edge_count));
        foreach (strobe_plan[strobe_edge])
            if (strobe_edge <= edge_count + 3)
                fail($sformatf("bench planned a strobe at edge %0d, next to the count reads at %0d to %0d",
                               strobe_edge, from, edge_count));
        if (drop_count !== 32'(drops & 16'hFFFF) || swap_count !== 32'(swaps & 16'hFFFF))
            fail($sformatf("%s: DROP_COUNT %0d and SWAP_COUNT %0d, %0d and %0d expected", what, drop_count,
                           swap_count, drops, swaps));
        else
            $display("%s: %s: DROP_COUNT %0d, SWAP_COUNT %0d", stage, what, drops, swaps);
    endtask

    task automatic power_up();
        logic [31:0] status;
        repeat (34) @(negedge clk);
        rst_n = 1'b1;
        check_from = edge_count;
        @(negedge hclk);
        hresetn = 1'b1;
        repeat (5) @(negedge hclk);
        wait_status(COMPUTE_READY, 1, "COMPUTE_READY after power-up", status);
        read_check(ID_ADDR, {16'h4450, 8'h03, 8'(k_terms - 3)}, "ID");
    endtask

    // coefficient sets
    function automatic logic [15:0] bank_address(input int bank, input int word, input int high);
        return 16'h0800 + 16'(bank * 16'h400 + word * 8 + high * 4);
    endfunction

    task automatic write_set(input int set, input int bank, input int slot);
        for (int w = 0; w < words_per_set; w++) begin
            logic [63:0] word = set_words[set * words_per_set + w];
            write_ok(bank_address(bank, slot * words_per_set + w, 0), word[31:0]);
            write_ok(bank_address(bank, slot * words_per_set + w, 1), word[63:32]);
        end
    endtask

    task automatic start_load(input int bank, input int slot);
        write_ok(LOAD_ADDR, 32'(slot * 2 + bank));
        standby_set = UNKNOWN;
    endtask

    task automatic load_done(input int bank, input int slot, input logic [7:0] set, output logic [31:0] status);
        wait_status(LOAD_BUSY, 0, "load", status);
        if (status[4] !== 1'(bank) || status[6:5] !== 2'(slot))
            fail($sformatf("STATUS 0x%08h names bank %0d set %0d for a load of bank %0d set %0d",
                           status, status[4], status[6:5], bank, slot));
        standby_set = set;
        write_ok(IRQ_STATUS_ADDR, 32'h1);
    endtask

    // edge e against the clk edge that takes the CAPTURE transfer, as n0 - 16 from code word 0
    int rise_min = 1000;
    int rise_max = -1000;

    task automatic capture_rise(input int taken_edge, output int rise);
        logic [31:0] low;
        logic [31:0] high;
        int hits = 0;
        read_ok(CODE_BASE, low);
        read_ok(CODE_BASE + 16'd4, high);
        rise = -1000;
        for (int n = taken_edge; n < taken_edge + 200; n++)
            if (random_codes[n % random_length][63:0] === {high, low}) begin
                rise = n - 16 - taken_edge;
                hits = hits + 1;
            end
        if (hits != 1)
            fail($sformatf("code capture word 0 matches %0d vectors after the CAPTURE transfer", hits));
    endtask

    task automatic calibrate();
        logic [31:0] status;
        stage = "calibration";
        for (int i = 0; i < 6; i++) begin
            int taken_edge;
            int rise;
            logic [31:0] rdata;
            bit error;
            repeat (i) @(negedge hclk);
            transfer(CAPTURE_ADDR, 1, 0, 0, rdata, error, taken_edge);
            if (error)
                fail("CAPTURE got ERROR");
            captures_run = captures_run + 1;
            wait_status(CAPTURE_BUSY, 0, "capture", status);
            capture_rise(taken_edge, rise);
            rise_min = rise < rise_min ? rise : rise_min;
            rise_max = rise > rise_max ? rise : rise_max;
        end
        write_ok(IRQ_STATUS_ADDR, 32'h3);
        $display("calibration: the capture enable rises %0d to %0d clk edges after the edge that takes CAPTURE, in 6 captures",
                 rise_min, rise_max);
        if (rise_max - rise_min > 1)
            fail($sformatf("the enable's rise varies by %0d edges, more than the synchroniser's one", rise_max - rise_min));
    endtask

    // Strobes of a capture are planned at the edge that takes CAPTURE, from its latest rise
    // to its earliest last edge e + 288 + D, and a gap strobe goes at its latest fall. With
    // a calibrated spread of 0 they sit on those edges. A strobe on the last edge of a gap,
    // e - 1 of the capture after it, needs that spread of 0, because it is planned one edge
    // before the earliest rise. The count reads go between the second and the third strobe.
    localparam int EARLY_STROBE = 60;
    localparam int READS_FROM = 80;
    localparam int LATE_STROBE = 230;

    int previous_fall = -1;
    int gap_strobe = -1;
    int gap_swap = -1;
    int gap_end_swap = -1;
    int last_taken = -1;
    int gap_first [$];
    int gap_last [$];

    // one capture of a series, from the command to the count reads in its drop window;
    // with gap set, a strobe at its fall, and with gap_end set, one at its own e - 1
    task automatic series_capture(input string name, input int delay, input bit now, input bit gap,
                                  input bit gap_end, input bit load, output int fall);
        logic [31:0] rdata;
        bit error;
        int taken_edge;
        int rise_low;
        int rise_high;
        stage = name;
        address_phase(CAPTURE_ADDR, 1, now, taken_edge);
        rise_low = taken_edge + rise_min;
        rise_high = taken_edge + rise_max;
        fall = rise_high + 289 + delay;
        plan_strobe(rise_high, 0);
        plan_strobe(rise_high + EARLY_STROBE, 0);
        plan_strobe(rise_low + LATE_STROBE, 0);
        plan_strobe(rise_low + 288 + delay, 0);
        if (gap_strobe >= rise_low)
            fail($sformatf("the gap strobe at edge %0d is not before this capture's enable rise at %0d",
                           gap_strobe, rise_low));
        gap_strobe = -1;
        if (previous_fall >= 0) begin
            gap_first.push_back(previous_fall);
            gap_last.push_back(rise_low - 1);
        end
        if (gap_end) begin
            if (rise_max != rise_min)
                fail($sformatf("the enable's rise varies by %0d edges, so no strobe can be placed on e - 1",
                               rise_max - rise_min));
            else if (previous_fall < 0 || rise_low - 1 <= previous_fall)
                fail($sformatf("edge e - 1 = %0d is not after the previous enable's fall at %0d",
                               rise_low - 1, previous_fall));
            else begin
                gap_end_swap = rise_low - 1;
                plan_strobe(gap_end_swap, 1);
                strobes_at_gap_end = strobes_at_gap_end + 1;
            end
        end
        if (gap) begin
            gap_strobe = fall;
            gap_swap = fall;
            plan_strobe(fall, 1);
        end
        data_phase(CAPTURE_ADDR, 1, 0, rdata, error);
        if (error)
            fail("CAPTURE got ERROR");
        captures_run = captures_run + 1;
        series_captures = series_captures + 1;
        last_taken = taken_edge;
        if (previous_fall >= 0)
            $display("%s: CAPTURE taken %0d to %0d clk edges after the previous enable fell", name,
                     taken_edge - previous_fall, taken_edge - previous_fall + rise_max - rise_min);
        if (previous_fall >= 0 && taken_edge <= previous_fall)
            fail($sformatf("CAPTURE taken at edge %0d, before the previous enable's latest fall at %0d",
                           taken_edge, previous_fall));
        write_ok(IRQ_STATUS_ADDR, 32'h2);
        if (load)
            start_load(0, 2);
        clk_until(rise_high + READS_FROM);
        counts_check($sformatf("counts at e + %0d", READS_FROM));
        previous_fall = fall;
    endtask

    // Series 1: set 1 active and set 2 on standby, four captures at D = 0, each CAPTURE
    // written at the falling hclk edge that first sees irq. No strobe falls between the
    // first three, so set 1 stays; one strobe between the third and the fourth swaps.
    task automatic run_series_irq();
        int fall;
        logic [31:0] status;
        stage = "series 1 set-up";
        write_ok(CAPTURE_DELAY_ADDR, 32'd0);
        write_ok(IRQ_ENABLE_ADDR, 32'h2);
        if (irq !== 1'b0)
            fail("irq high before the series");
        counts_check("counts");
        previous_fall = -1;
        gap_first.delete();
        gap_last.delete();
        @(negedge hclk);
        for (int k = 1; k <= 4; k++) begin
            series_capture($sformatf("series 1 capture %0d", k), 0, 1, k == 3, 0, 0, fall);
            do
                @(negedge hclk);
            while (irq !== 1'b1);
            $display("series 1 capture %0d: irq seen %0d to %0d clk edges after the enable fell", k,
                     edge_count - fall, edge_count - fall + rise_max - rise_min);
        end
        stage = "series 1 end";
        write_ok(IRQ_STATUS_ADDR, 32'h2, 1);
        counts_check("counts");
        read_ok(STATUS_ADDR, status);
        if (status[CAPTURE_BUSY] !== 1'b0)
            fail($sformatf("STATUS 0x%08h after the last completion", status));
        swap_check(gap_swap, 8'd1, 8'd2);
        last_rise_check();
        gap_report();
    endtask

    // Series 2: set 2 active, D = 37, three captures each written when a STATUS read
    // first shows CAPTURE_BUSY 0. Set 3 is loaded during the first and waits on standby
    // through all three; the first strobe after the series swaps it in.
    task automatic run_series_status();
        int fall;
        int strobe_edge;
        logic [31:0] status;
        stage = "series 2 set-up";
        write_ok(CAPTURE_DELAY_ADDR, 32'd37);
        write_ok(IRQ_ENABLE_ADDR, 32'h0);
        counts_check("counts");
        previous_fall = -1;
        gap_first.delete();
        gap_last.delete();
        for (int k = 1; k <= 3; k++) begin
            bit now = k > 1;
            series_capture($sformatf("series 2 capture %0d", k), 37, now, 0, 0, k == 1, fall);
            if (k == 1) begin
                load_done(0, 2, 8'd3, status);
                if (status[CAPTURE_BUSY] !== 1'b1)
                    fail("the load outlasted capture 1, so capture 2 did not follow it at once");
            end
            wait_status(CAPTURE_BUSY, 0, "capture", status);
        end
        stage = "series 2 end";
        strobe_edge = edge_count + 4;
        plan_strobe(strobe_edge, 1);
        clk_until(strobe_edge + 6);
        counts_check("counts");
        swap_check(strobe_edge, 8'd2, 8'd3);
        last_rise_check();
        gap_report();
        write_ok(IRQ_STATUS_ADDR, 32'h3);
    endtask

    // Series 3: set 3 active and set 1 loaded on standby before the series, two captures
    // at D = 0, the second written at the falling hclk edge that first sees irq. The one
    // strobe between them is on the second capture's e - 1, the last edge of the gap, and
    // swaps set 1 in before its code window.
    task automatic run_series_gap_end();
        int fall;
        logic [31:0] status;
        stage = "series 3 set-up";
        write_ok(CAPTURE_DELAY_ADDR, 32'd0);
        start_load(0, 0);
        load_done(0, 0, 8'd1, status);
        write_ok(IRQ_ENABLE_ADDR, 32'h2);
        if (irq !== 1'b0)
            fail("irq high before the series");
        counts_check("counts");
        previous_fall = -1;
        gap_first.delete();
        gap_last.delete();
        @(negedge hclk);
        for (int k = 1; k <= 2; k++) begin
            series_capture($sformatf("series 3 capture %0d", k), 0, 1, 0, k == 2, 0, fall);
            do
                @(negedge hclk);
            while (irq !== 1'b1);
        end
        stage = "series 3 end";
        write_ok(IRQ_STATUS_ADDR, 32'h2, 1);
        write_ok(IRQ_ENABLE_ADDR, 32'h0);
        counts_check("counts");
        if (gap_end_swap < 0)
            fail("no strobe was planned on the last edge of a gap");
        else
            swap_check(gap_end_swap, 8'd3, 8'd1);
        last_rise_check();
        gap_report();
    endtask

    // the gaps of a series, each from the enable's latest fall to the next earliest rise
    task automatic gap_report();
        string edges = "";
        int shortest = HISTORY;
        int longest = 0;
        foreach (gap_first[i]) begin
            int length = gap_last[i] - gap_first[i] + 1;
            shortest = length < shortest ? length : shortest;
            longest = length > longest ? length : longest;
            edges = {edges, i == 0 ? "" : ", ", $sformatf("%0d to %0d", gap_first[i], gap_last[i])};
        end
        if (gap_first.size() == 0)
            fail("the series left no gap between captures");
        else
            $display("%s: %0d %s of %0d to %0d clk edges from the enable's fall to the next rise, first and last gap edges %s",
                     stage, gap_first.size(), gap_first.size() == 1 ? "gap" : "gaps", shortest, longest, edges);
    endtask

    // the last capture of a series, read back: its rise must lie in the calibrated range
    task automatic last_rise_check();
        int rise;
        capture_rise(last_taken, rise);
        if (rise < rise_min || rise > rise_max)
            fail($sformatf("the last capture's enable rose %0d edges after CAPTURE was taken, outside %0d to %0d",
                           rise, rise_min, rise_max));
        else
            $display("%s: the last capture's enable rose %0d edges after CAPTURE was taken", stage, rise);
    endtask

    // set 1 active from a first swap, set 2 on standby, set 3 written for series 2
    task automatic set_up();
        int strobe_edge;
        logic [31:0] status;
        stage = "set-up";
        write_set(1, 0, 0);
        write_set(2, 0, 1);
        write_set(3, 0, 2);
        start_load(0, 0);
        load_done(0, 0, 8'd1, status);
        @(negedge clk);
        strobe_edge = edge_count + 4;
        plan_strobe(strobe_edge, 1);
        swap_check(strobe_edge, 8'd0, 8'd1);
        start_load(0, 1);
        load_done(0, 1, 8'd2, status);
        counts_check("counts");
    endtask

    initial begin
        $readmemh("tests/cases/params.hex", params);
        k_terms = 3 + int'(params[0]);
        random_length = int'(params[1]);
        random_sets = int'(params[3]);
        words_per_set = int'(params[5]);
        $readmemh("tests/cases/random_codes.hex", random_codes);
        $readmemh("tests/cases/random_expect.hex", random_expect);
        $readmemh("tests/cases/sets.hex", set_words);
        if (random_length > MAX_VECTORS || random_sets > MAX_RANDOM_SETS || random_sets < 4
            || words_per_set > MAX_SET_WORDS || words_per_set != 3 * k_terms) begin
            $display("BENCH FAIL capture_series: case files do not fit the bench");
            $finish;
        end
        power_up();
        set_up();
        calibrate();
        run_series_irq();
        run_series_status();
        run_series_gap_end();
        stage = "end";
        counts_check("counts");
        repeat (16) @(negedge clk);
        finish_run();
    end

endmodule
