`timescale 1ns/1ps

module long_capture_tb;

    localparam bit PRODUCT_LONG = 1;

`include "tests/bench/dpd_bench_stimulus.svh"
`include "tests/bench/dpd_bench_ahb.svh"
`include "tests/bench/dpd_bench_capture.svh"
`include "tests/bench/dpd_bench_runs.svh"
`include "tests/bench/dpd_bench_start.svh"

    dpd_top_c512 dut (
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

    // enable pins of the capture macros, code low and high, then ADC low and high
    localparam string MACRO_NAME [4] = '{"first code SRAM", "second code SRAM", "first ADC SRAM", "second ADC SRAM"};

    wire [3:0] macro_enable = {
        dut.high_half.u_adc_capture.u_macro.ce_in, dut.u_adc_capture.u_macro.ce_in,
        dut.high_half.u_code_capture.u_macro.ce_in, dut.u_code_capture.u_macro.ce_in};

    int enabled_cycles [4];
    int pair_faults = 0;
    bit pairs_watched = 0;

    // Sampled in the middle of each clk cycle, where the macros' enables are
    // settled. Both SRAMs of a pair enabled in one cycle is a failure at any time
    // after power-up.
    always @(negedge clk iff pairs_watched) begin
        for (int m = 0; m < 4; m++)
            if (macro_enable[m] !== 1'b0)
                enabled_cycles[m]++;
        for (int pair = 0; pair < 2; pair++)
            if (macro_enable[2*pair] !== 1'b0 && macro_enable[2*pair + 1] !== 1'b0) begin
                pair_faults++;
                if (pair_faults <= 4)
                    fail($sformatf("%s and %s enabled in one cycle", MACRO_NAME[2*pair], MACRO_NAME[2*pair + 1]));
            end
    end

    task automatic enables_mark();
        for (int m = 0; m < 4; m++)
            enabled_cycles[m] = 0;
    endtask

    // capture enable and strobe verdicts

    int enable_rise = -1;
    int enable_fall = -1;
    logic enable_seen = 1'b0;
    int strobe_verdict [int];
    int strobe_wanted [int];
    string strobe_label [int];

    localparam int TAKEN = 1;
    localparam int DROPPED = 0;
    localparam int IGNORED = -1;

    // capture enable edges, and the swap control's verdict on the strobe sampled
    // at the last edge
    always @(negedge clk) begin
        if (dut.capture_enable === 1'b1 && enable_seen !== 1'b1)
            enable_rise = edge_count;
        if (dut.capture_enable === 1'b0 && enable_seen === 1'b1)
            enable_fall = edge_count;
        enable_seen = dut.capture_enable;
        if (dut.u_swap_control.accept === 1'b1)
            strobe_verdict[edge_count] = TAKEN;
        else if (dut.u_swap_control.drop === 1'b1)
            strobe_verdict[edge_count] = DROPPED;
    end

    task automatic strobe_plan(input int strobe_edge, input int verdict, input string label);
        strobe_on(strobe_edge);
        strobe_wanted[strobe_edge] = verdict;
        strobe_label[strobe_edge] = label;
    endtask

    function automatic string verdict_name(input int verdict);
        return verdict == TAKEN ? "taken" : verdict == DROPPED ? "dropped" : "ignored";
    endfunction

    task automatic strobe_verdicts(input string what);
        foreach (strobe_wanted[f]) begin
            int seen = strobe_verdict.exists(f) ? strobe_verdict[f] : IGNORED;
            if (seen != strobe_wanted[f])
                fail($sformatf("%s: strobe at %s (edge %0d) %s, %s expected", what, strobe_label[f], f,
                               verdict_name(seen), verdict_name(strobe_wanted[f])));
        end
        strobe_wanted.delete();
        strobe_label.delete();
        strobe_verdict.delete();
    endtask

    // reset stop edge

    int planned_rise = -1;

    // The image of a capture that a reset stops at edge s, by the rule of
    // *Ibarra-DPD interface*, Resets: code words 0 to c - 1 and ADC words 0 to
    // c - D - 1 are new, with c = s - n0 - 18.
    task automatic cut_commit(input int first, input int stop_edge, input string what);
        int written = stop_edge - first - 18;
        int code_words = written < 0 ? 0 : written > capture_depth ? capture_depth : written;
        int adc_words = written - capture_delay < 0 ? 0 : written - capture_delay > capture_depth ? capture_depth
                        : written - capture_delay;

        // the bench must see a change at both sides of each boundary
        for (int w = code_words - 1; w <= code_words; w++)
            if (w >= 0 && w < capture_depth
                && (code_source[w] < 0 || stream_vector(code_source[w]) === stream_vector(first + w)))
                fail($sformatf("%s: bench can't tell the old code word %0d from the new one", what, w));
        for (int w = adc_words - 1; w <= adc_words; w++)
            if (w >= 0 && w < capture_depth
                && (adc_source[w] < 0 || obs_value(adc_source[w]) === obs_value(first + 16 + capture_delay + w)))
                fail($sformatf("%s: bench can't tell the old ADC word %0d from the new one", what, w));

        for (int w = 0; w < code_words; w++)
            code_source[w] = first + w;
        for (int w = 0; w < adc_words; w++)
            adc_source[w] = first + 16 + capture_delay + w;
        cut_edge = -1;
        capture_running = 0;
        $display("%s: stop edge s = n0 + %0d, code words 0 to %0d and ADC words 0 to %0d new", what,
                 stop_edge - first, code_words - 1, adc_words - 1);

        // boundary words whole, then the rest at a stride
        for (int w = code_words - 2; w <= code_words + 1; w++)
            if (w >= 0 && w < 512)
                for (int s = 0; s < 8; s++)
                    read_code_word(w, s);
        for (int w = adc_words - 2; w <= adc_words + 1; w++)
            if (w >= 0 && w < 512) begin
                read_adc_word(w, 0);
                read_adc_word(w, 1);
            end
        capture_flush();
        capture_check(0, 512, 9);
    endtask

    // a code word that the new capture would write with the vector it holds
    function automatic bit aliased(input int first);
        for (int w = 0; w < 512; w++)
            if (code_source[w] >= 0 && (code_source[w] - first - w) % stream_length == 0)
                return 1;
        return 0;
    endfunction

    // a planned capture, edge e in planned_rise, moved on while an old word
    // would hide the boundary
    task automatic planned_capture(input int depth, input int delay, output int command_edge);
        int tries = 0;
        write_depth(depth);
        write_delay(delay);
        do begin
            capture_plan(planned_rise);
            tries++;
        end while (aliased(planned_rise + 16) && tries < 8);
        planned_start(command_edge);
    endtask

    task automatic located(input int command_edge, input string what, output int first);
        capture_locate(command_edge, first);
        if (first - 16 != planned_rise)
            fail($sformatf("%s: capture enable rose at edge %0d by code word 0, planned for %0d", what, first - 16,
                           planned_rise));
    endtask

    // rst_n from a falling clk edge, first sampled low at edge r: s = r + 2
    task automatic compute_stop(input int reset_edge, output int stop_edge);
        clk_until(reset_edge - 1);
        if (edge_count != reset_edge - 1)
            fail($sformatf("bench reached edge %0d, past its rst_n edge %0d", edge_count, reset_edge));
        compute_reset_assert();
        stop_edge = reset_edge + 2;
        capture_to = stop_edge - 1;
    endtask

    // r = n0 + c + 16 for c code words
    task automatic compute_cut(input int depth, input int delay, input int words);
        int command_edge;
        int stop_edge;
        int first;
        string what = $sformatf("rst_n cut, N = %0d, D = %0d", depth, delay);
        planned_capture(depth, delay, command_edge);
        compute_stop(planned_rise + 16 + words + 16, stop_edge);
        #(12.0);
        compute_reset_release();
        wait_ready();
        located(command_edge, what, first);
        cut_commit(first, stop_edge, what);
        clk_until(first + 16 + delay + depth + 40);
        rd(IRQ_STATUS_ADDR, 32'h0, 3'd2, 32'h2);
    endtask

    // A falling hclk edge from which hclk edge h + 1, 1.5 periods later, falls at
    // the given phase of a clk cycle, within 0.1 of a period, and clear of the clk
    // edges, so that the fabric reset crosses at a known edge.
    task automatic align_fabric_reset(input real phase);
        int tries = 0;
        do begin
            @(negedge hclk);
            tries++;
            if (tries > 200) begin
                fail("bench found no falling hclk edge for the fabric reset");
                finish_run();
            end
        end while (clk_phase($realtime + 1.5 * hclk_period) < phase - 0.1
                   || clk_phase($realtime + 1.5 * hclk_period) > phase + 0.1);
    endtask

    // hresetn low from a falling hclk edge, first sampled at hclk edge h; with k the
    // first clk edge after hclk edge h + 1, s = k + 2. The caller raises hresetn.
    task automatic fabric_stop(output int stop_edge, input real phase = 0.5);
        int last_before;
        align_fabric_reset(phase);
        last_before = edge_count + int'($floor(($realtime + 1.5 * hclk_period - last_rise) / clk_period));
        hresetn = 1'b0;
        fabric_reset_model();
        stop_edge = last_before + 3;
        capture_to = stop_edge - 1;
        fork
            begin
                @(posedge hclk);
                @(posedge hclk);
                if (edge_count != last_before)
                    fail($sformatf("bench placed hclk edge h + 1 after clk edge %0d, found it after %0d", last_before,
                                   edge_count));
            end
        join_none
    endtask

    task automatic fabric_cut(input int depth, input int delay, input int words, input real phase);
        int command_edge;
        int stop_edge;
        int first;
        string what = $sformatf("hresetn cut, N = %0d, D = %0d, hclk edge h + 1 at clk phase %0.2f", depth, delay,
                                phase);
        planned_capture(depth, delay, command_edge);
        clk_until(planned_rise + 16 + words + 2);
        fabric_stop(stop_edge, phase);
        #(12.0);
        hresetn = 1'b1;
        hclk_cycles(4);
        op(CAPTURE_DEPTH_ADDR, 0, 0, OKAY, 32'h100, '1);
        op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'h0, '1);
        op(STATUS_ADDR, 0, 0, OKAY, 32'h0000_0004, 32'h0000_0007);
        go();
        located(command_edge, what, first);
        cut_commit(first, stop_edge, what);
        clk_until(first + 16 + delay + depth + 40);
        rd(IRQ_STATUS_ADDR, 32'h0, 3'd2, 32'h2);
    endtask

    task automatic reset_edge_run();
        write_depth(512);
        write_delay(0);
        capture_run(0);
        capture_check(0, 512, 9);

        // second half of each pair at N = 512, then the first
        compute_cut(512, 20, 300);
        fabric_cut(512, 150, 430, 0.5);
        fabric_cut(512, 3, 180, 0.15);
        compute_cut(512, 100, 120);

        // code window complete, ADC window cut
        compute_cut(512, 120, 530);
        fabric_cut(512, 200, 600, 0.85);

        // N = 256, whose words 256 to 511 keep their contents
        compute_cut(256, 40, 100);
        fabric_cut(256, 0, 200, 0.3);

        // a whole capture after the cuts
        write_depth(512);
        write_delay(9);
        capture_run(0);
        capture_check(0, 512, 7);
    endtask

    // strobes after a reset

    // rst_n: a strobe in the reset is ignored, and strobes after the tile reset, in
    // the span of the stopped window, are judged by the other rules
    task automatic compute_cut_strobes();
        int command_edge;
        int stop_edge;
        int window_end;
        int first;
        int strobe_edge;
        string what = "strobes after an rst_n cut at N = 512, D = 255";
        write_set(1, 0, 0);
        write_set(2, 1, 1);
        planned_capture(512, 255, command_edge);
        window_end = planned_rise + 512 + 32 + 255;
        compute_stop(planned_rise + 16 + 20 + 16, stop_edge);
        strobe_plan(stop_edge + 2, IGNORED, "s + 2, in the reset");
        #(12.0);
        compute_reset_release();
        wait_ready();
        counts_cleared();
        check_counts();

        // a load, then two strobes that the stopped window would have dropped
        start_load(0, 0);
        wait_load_done();
        clear_irq(32'h1);
        strobe_edge = edge_count + 6;
        if (strobe_edge + 16 > window_end)
            fail($sformatf("%s: bench strobes at edge %0d run past the stopped window's end at %0d", what, strobe_edge,
                           window_end));
        $display("%s: strobes at s + %0d and s + %0d, the stopped window would end at s + %0d", what,
                 strobe_edge - stop_edge, strobe_edge + 16 - stop_edge, window_end - stop_edge);
        strobe_plan(strobe_edge, TAKEN, $sformatf("s + %0d", strobe_edge - stop_edge));
        strobe_plan(strobe_edge + 16, TAKEN, $sformatf("s + %0d", strobe_edge + 16 - stop_edge));
        clk_until(strobe_edge + 20);
        strobe_verdicts(what);
        counts_step(what, 0, 2);
        located(command_edge, what, first);
        cut_commit(first, stop_edge, what);
        load_and_swap(1, 1, 30);
        check_counts();
    endtask

    // hresetn: strobes at s - 1, s and s + 16 of a capture that it stops at edge s
    task automatic fabric_cut_strobes(input int delay, input int words);
        int command_edge;
        int stop_edge;
        int first;
        string what = $sformatf("strobes at s - 1, s and s + 16 of an hresetn cut at N = 512, D = %0d", delay);
        start_load(1, 1);
        wait_load_done();
        clear_irq(32'h1);
        counts_mark();
        planned_capture(512, delay, command_edge);
        clk_until(planned_rise + 16 + words + 2);
        fabric_stop(stop_edge);
        strobe_plan(stop_edge - 1, DROPPED, "s - 1");
        strobe_plan(stop_edge, TAKEN, "s");
        strobe_plan(stop_edge + 16, TAKEN, "s + 16");
        #(12.0);
        hresetn = 1'b1;
        hclk_cycles(4);
        clk_until(stop_edge + 20);
        strobe_verdicts(what);
        counts_step(what, 1, 2);
        located(command_edge, what, first);
        cut_commit(first, stop_edge, what);
    endtask

    task automatic reset_strobes_run();
        write_depth(512);
        write_delay(0);
        capture_run(0);
        compute_cut_strobes();
        fabric_cut_strobes(60, 200);
        fabric_cut_strobes(0, 400);
        check_counts();
    endtask

    // strobes at the window's edges, with back-to-back captures

    int last_taken = -1000;
    int chain_drops = 0;
    int chain_swaps = 0;

    // One planned capture with strobes at e - 1 or e as asked, at F - 1 and F, where
    // F = e + N + 33 + D is the edge at which the enable falls, and at F + 20 in the
    // gap before a back-to-back capture. A strobe at e - 1 or e must come 16 or more
    // edges after the last accepted one, so that only the capture can drop it. The
    // next command follows the completion at once.
    task automatic chained_capture(input string what, input bit ahead, input bit at_rise, input bit gap = 0);
        int command_edge;
        int clear_edge;
        int fall_edge;
        capture_plan(planned_rise);
        fall_edge = planned_rise + model_depth + 33 + model_delay;
        $display("%s: N = %0d, D = %0d, e at %0d edges after the last accepted strobe", what, model_depth,
                 model_delay, planned_rise - last_taken);
        if (ahead) begin
            if (planned_rise - 1 - last_taken < 16)
                fail($sformatf("%s: edge e - 1 is %0d edges after the last accepted strobe", what,
                               planned_rise - 1 - last_taken));
            strobe_plan(planned_rise - 1, TAKEN, {"e - 1 of the ", what});
            chain_swaps++;
        end
        if (at_rise) begin
            if (planned_rise - last_taken < 16)
                fail($sformatf("%s: edge e is %0d edges after the last accepted strobe", what, planned_rise - last_taken));
            strobe_plan(planned_rise, DROPPED, {"e of the ", what});
            chain_drops++;
        end
        strobe_plan(fall_edge - 1, DROPPED, {"F - 1 of the ", what});
        strobe_plan(fall_edge, TAKEN, {"F of the ", what});
        chain_drops++;
        chain_swaps++;
        last_taken = fall_edge;
        if (gap) begin
            strobe_plan(fall_edge + 20, TAKEN, {"F + 20 after the ", what});
            chain_swaps++;
            last_taken = fall_edge + 20;
        end
        planned_start(command_edge);
        wait_capture_done(clear_edge);
        if (enable_rise != planned_rise || enable_fall != fall_edge)
            fail($sformatf("%s: capture enable high from edge %0d to %0d, planned %0d to %0d", what, enable_rise,
                           enable_fall, planned_rise, fall_edge));
    endtask

    task automatic strobe_edges_run();
        int first_high;
        int first;
        write_set(3, 0, 2);
        start_load(0, 2);
        wait_load_done();
        clear_irq(32'h1);
        write_depth(512);
        write_delay(5);
        capture_plan(planned_rise);
        counts_mark();

        // e - 1 taken, then e dropped in the capture that follows at once
        chained_capture("first capture", 1, 0, 1);
        chained_capture("second capture, back to back", 0, 1);
        first_high = planned_rise + 16;
        write_depth(256);
        write_delay(2);
        chained_capture("third capture", 1, 0, 1);
        chained_capture("fourth capture, back to back", 0, 1);
        clear_irq(32'h2);
        strobe_verdicts("strobes of four captures");
        counts_step("strobes of four captures", chain_drops, chain_swaps);

        // the last capture's words 0 to 255 and the second's 256 to 511
        first = planned_rise + 16;
        for (int w = 0; w < 512; w++) begin
            code_source[w] = w < 256 ? first + w : first_high + w;
            adc_source[w] = w < 256 ? first + 16 + 2 + w : first_high + 16 + 5 + w;
        end
        capture_check(0, 512, 13);
    endtask

    // only one SRAM of a pair enabled on reads

    task automatic half_reads(input string what, input int pair, input int high, input int words [6]);
        int reads = reads_done;
        int own = 2 * pair + high;
        int other = 2 * pair + 1 - high;
        enables_mark();
        foreach (words[i])
            if (pair == 0) begin
                for (int s = 0; s < 8; s++)
                    read_code_word(words[i], s);
            end else begin
                read_adc_word(words[i], 0);
                read_adc_word(words[i], 1);
            end
        capture_flush();
        clk_cycles(4);
        reads = reads_done - reads;
        $display("pairs: %s, %0d reads, %s enabled in %0d cycles, %s in %0d", what, reads, MACRO_NAME[own],
                 enabled_cycles[own], MACRO_NAME[other], enabled_cycles[other]);
        if (enabled_cycles[other] != 0)
            fail($sformatf("%s: %s enabled in %0d cycles", what, MACRO_NAME[other], enabled_cycles[other]));
        if (enabled_cycles[own] < reads)
            fail($sformatf("%s: %s enabled in %0d cycles for %0d reads", what, MACRO_NAME[own], enabled_cycles[own],
                           reads));
    endtask

    task automatic pair_reads_run();
        int low [6] = '{0, 1, 77, 128, 254, 255};
        int high [6] = '{256, 257, 300, 383, 510, 511};
        write_depth(512);
        write_delay(3);
        capture_run(0);

        half_reads("code words 0 to 255", 0, 0, low);
        half_reads("code words 256 to 511", 0, 1, high);
        half_reads("ADC words 0 to 255", 1, 0, low);
        half_reads("ADC words 256 to 511", 1, 1, high);

        // halves and pairs interleaved, every cycle watched
        enables_mark();
        for (int i = 0; i < 6; i++) begin
            read_code_word(low[i], i);
            read_code_word(high[i], 7 - i);
            read_adc_word(high[i], i % 2);
            read_adc_word(low[i], 1 - i % 2);
        end
        capture_flush();
        capture_check(0, 512, 3);
        $display("pairs: interleaved reads, cycles enabled %0d, %0d, %0d and %0d", enabled_cycles[0],
                 enabled_cycles[1], enabled_cycles[2], enabled_cycles[3]);

        // at N = 256 the reads of words 256 to 511 find the capture before
        write_depth(256);
        capture_run(0);
        half_reads("code words 256 to 511 after N = 256", 0, 1, high);
        half_reads("ADC words 0 to 255 after N = 256", 1, 0, low);
        if (pair_faults != 0)
            fail($sformatf("a pair's SRAMs enabled together in %0d cycles", pair_faults));
    endtask

    // main

    initial begin
        bench_begin("reset_edge", 150000.0);
        pairs_watched = 1;
        powered = 1;
    end

    initial begin
        wait (powered);
        case (test_name)
            "reset_edge": reset_edge_run();
            "reset_strobes": reset_strobes_run();
            "strobe_edges": strobe_edges_run();
            "pair_reads": pair_reads_run();
            default: fail({"unknown test ", test_name});
        endcase
        clk_cycles(16);
        finish_run();
    end

endmodule
