`timescale 1ns/1ps

module dpd_top_c512_tb;

    // without the define, dpd_top and its answers
`ifdef DPD_TOP_C512
    localparam bit PRODUCT_LONG = 1;
`else
    localparam bit PRODUCT_LONG = 0;
`endif

`include "tests/bench/dpd_bench_stimulus.svh"
`include "tests/bench/dpd_bench_ahb.svh"
`include "tests/bench/dpd_bench_capture.svh"
`include "tests/bench/dpd_bench_runs.svh"

`include "tests/bench/dpd_bench_dut.svh"

    // long capture

    // every word at N = 512
    task automatic long_capture(input int delay, input bit tail = 0);
        int command_edge;
        int clear_edge;
        write_depth(512);
        write_delay(delay);
        start_capture(command_edge);
        op(16'h1800, 0, 0, ERROR);
        op(16'h1FFC, 0, 0, ERROR);
        op(16'h4000, 0, 0, ERROR);
        op(16'h5FFC, 0, 0, ERROR);
        op(CAPTURE_DEPTH_ADDR, 1, 32'h100, ERROR);
        op(CAPTURE_DEPTH_ADDR, 0, 0, PRODUCT_LONG ? OKAY : ERROR, 32'(model_depth), '1);
        go();
        if (tail)
            tail_checks(command_edge, capture_offset);
        wait_capture_timed(clear_edge);
        capture_settle(command_edge);
        completion_check(clear_edge);
        if (tail)
            tail_window_check();
        capture_check(0, 512, 1);
    endtask

    // N = 256 after N = 512
    task automatic short_after_long();
        write_depth(256);
        write_delay(40);
        capture_run();
        capture_check(0, 256, 16);
        capture_check(256, 320, 1);
        capture_check(320, 512, 16);
    endtask

    // back-to-back captures at N = 512
    task automatic back_to_back();
        int command_edge;
        int clear_edge;
        write_depth(512);
        write_delay(0);
        start_capture(command_edge);
        wait_capture_done(clear_edge);
        model_delay = 7;
        op(CAPTURE_DELAY_ADDR, 1, 32'h7);
        op(CAPTURE_ADDR, 1, 32'h0);
        go();
        command_edge = res_edge[1];
        capture_running = 1;
        capture_delay = 7;
        capture_depth = model_depth;
        clear_irq(32'h2);
        wait_capture_done(clear_edge);
        clear_irq(32'h2);
        capture_settle(command_edge);
        completion_check(clear_edge);
        capture_check(0, 512, 13);
    endtask

    // strobes through a capture
    task automatic long_strobes(input int depth, input int delay);
        int rise_edge;
        int command_edge;
        int fall_edge;
        write_depth(depth);
        write_delay(delay);
        start_load(0, 1);
        wait_load_done();
        clear_irq(32'h1);
        counts_mark();
        capture_plan(rise_edge);
        fall_edge = rise_edge + model_depth + 33 + model_delay;
        strobe_on(rise_edge - 1);
        strobe_on(rise_edge + 20);
        planned_start(command_edge);
        tally_start(rise_edge + 16, rise_edge + 16 + model_depth - 1, 8'd2);
        clk_until(rise_edge + 22);
        counts_step($sformatf("strobes at e - 1 and e + 20, N = %0d", model_depth), 1, 1);
        clk_until(rise_edge + 200);
        strobe_on(rise_edge + 16 + model_depth - 40);
        strobe_on(rise_edge + 16 + model_depth + 5);
        clk_until(fall_edge - 60);
        strobe_on(fall_edge - 1);
        strobe_on(fall_edge);
        clk_until(fall_edge + 2);
        counts_step($sformatf("strobes at n0 + N - 40, n0 + N + 5 and n0 + N + 16 + D, then at n0 + N + 17 + D, N = %0d",
                              model_depth), 3, 1);
        tally_end($sformatf("code window of a capture at N = %0d with strobes", model_depth));
        wait_capture_done(fall_edge);
        clear_irq(32'h2);
        capture_confirm(command_edge, rise_edge);
        strobe_expect(20, 1);
        check_counts();
    endtask

    // reset in the second half
    task automatic long_reset(input bit fabric);
        int command_edge;
        int cut_word;
        write_depth(512);
        write_delay(0);
        capture_run(!fabric);
        write_delay(20);
        start_capture(command_edge);
        cut_word = 3 * capture_depth / 4;
        clk_until(command_edge + capture_offset + 17 + cut_word);
        if (fabric) begin
            fabric_reset(12.0);
            hclk_cycles(4);
            rd(STATUS_ADDR, 32'h0000_0004, 3'd2, 32'h0000_0007);
            op(CAPTURE_DEPTH_ADDR, 0, 0, PRODUCT_LONG ? OKAY : ERROR, 32'h100, '1);
            op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'h0, '1);
            go();
            capture_settle(command_edge, 8 + 4 * int'(hclk_period / clk_period));
        end else begin
            compute_reset(12.0);
            wait_ready();
            op(STATUS_ADDR, 0, 0, OKAY, 32'h0000_0004, 32'h0000_0007);
            op(CAPTURE_DEPTH_ADDR, 0, 0, PRODUCT_LONG ? OKAY : ERROR, 32'h200, '1);
            op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'd20, '1);
            go();
            capture_settle(command_edge, 8);
        end
        capture_check(0, cut_word - 50, 16);
        capture_check(cut_word - 50, cut_word + 40, 2);
        capture_check(cut_word + 40, 512, 16);
        clk_until(capture_first + 16 + 20 + capture_depth + 60);
        rd(IRQ_STATUS_ADDR, 32'h0000_0000, 3'd2, 32'h0000_0002);
        if (fabric)
            write_depth(512);
        write_delay(3);
        capture_run(!fabric);
    endtask

    // new addresses and ERROR above them
    task automatic long_addresses();
        logic [15:0] error_reads [7] = '{16'h0028, 16'h6000, 16'h6004, 16'h7FFC, 16'h8000, 16'hC000, 16'hFFFC};
        int words [5] = '{256, 257, 383, 510, 511};
        op(CAPTURE_DEPTH_ADDR, 0, 0, PRODUCT_LONG ? OKAY : ERROR, 32'h100, '1);
        foreach (error_reads[i])
            op(error_reads[i], 0, 0, ERROR);
        op(16'h1800, 1, 32'h0, ERROR);
        op(16'h4000, 1, 32'h0, ERROR);
        op(16'h5FFC, 1, 32'h0, ERROR);
        op(16'h1802, 0, 0, ERROR);
        go();
        write_depth(512);
        capture_run(0);
        capture_check(254, 258, 1);
        foreach (words[i]) begin
            for (int s = 0; s < 8; s++)
                read_code_word(words[i], s);
            read_adc_word(words[i], 0);
            read_adc_word(words[i], 1);
        end
        capture_flush();

        // sizes and range ends
        read_capture_at(16'h4001, 3'd0);
        read_capture_at(16'h4006, 3'd1);
        read_capture_at(16'h1803, 3'd0);
        read_capture_at(16'h1FFC, 3'd2);
        read_capture_at(16'h17FC, 3'd2);
        read_capture_at(16'h2000, 3'd2);
        read_capture_at(16'h3FFC, 3'd2);
        read_capture_at(16'h5FFC, 3'd2);
        go();
    endtask

    // CAPTURE_DEPTH by the rules of CAPTURE_DELAY
    task automatic depth_register();
        int command_edge;
        int clear_edge;
        logic [31:0] writes [6] = '{32'h200, 32'hFFFF_FDFF, 32'h0000_0200, 32'hFFFF_FFFF, 32'h0, 32'h0000_FE00};
        if (!PRODUCT_LONG) begin
            for (int a = 0; a < 4; a++)
                op(CAPTURE_DEPTH_ADDR + 16'(a), 0, 0, ERROR, 0, 0, 3'd0);
            op(CAPTURE_DEPTH_ADDR, 0, 0, ERROR);
            op(CAPTURE_DEPTH_ADDR, 1, 32'h200, ERROR);
            go();
            return;
        end
        rd(CAPTURE_DEPTH_ADDR, 32'h100);
        foreach (writes[i]) begin
            op(CAPTURE_DEPTH_ADDR, 1, writes[i]);
            op(CAPTURE_DEPTH_ADDR, 0, 0, OKAY, writes[i][9] ? 32'h200 : 32'h100, '1);
        end
        go();
        model_depth = 512;

        // narrow writes and reads
        op(CAPTURE_DEPTH_ADDR, 1, 32'h0, ERROR, 0, 0, 3'd0);
        op(CAPTURE_DEPTH_ADDR + 16'h1, 1, 32'h0, ERROR, 0, 0, 3'd0);
        op(CAPTURE_DEPTH_ADDR, 1, 32'h0, ERROR, 0, 0, 3'd1);
        op(CAPTURE_DEPTH_ADDR + 16'h2, 1, 32'h0, ERROR, 0, 0, 3'd1);
        op(CAPTURE_DEPTH_ADDR + 16'h2, 1, 32'h0, ERROR);
        op(CAPTURE_DEPTH_ADDR, 1, 32'h0, ERROR, 0, 0, 3'd3);
        for (int a = 0; a < 4; a++)
            op(CAPTURE_DEPTH_ADDR + 16'(a), 0, 0, OKAY, 32'h200, '1, 3'd0);
        op(CAPTURE_DEPTH_ADDR + 16'h2, 0, 0, OKAY, 32'h200, '1, 3'd1);
        op(CAPTURE_DEPTH_ADDR + 16'h1, 0, 0, ERROR, 0, 0, 3'd1);
        op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'(model_delay), '1);
        go();

        // depth and delay apart
        write_delay(8'h5A);
        rd(CAPTURE_DEPTH_ADDR, 32'h200);
        write_depth(256);
        rd(CAPTURE_DELAY_ADDR, 32'h5A);
        write_delay(0);

        // written just before CAPTURE, refused just after
        wr(IRQ_ENABLE_ADDR, 32'h2);
        op(CAPTURE_DEPTH_ADDR, 1, 32'h200);
        op(CAPTURE_ADDR, 1, 32'h0);
        op(CAPTURE_DEPTH_ADDR, 1, 32'h100, ERROR);
        op(CAPTURE_DEPTH_ADDR, 0, 0, OKAY, 32'h200, '1);
        go();
        command_edge = res_edge[1];
        model_depth = 512;
        capture_running = 1;
        capture_delay = 0;
        capture_depth = 512;
        wait_capture_timed(clear_edge);
        capture_settle(command_edge);
        completion_check(clear_edge);
        op(CAPTURE_DEPTH_ADDR, 1, 32'h0);
        op(CAPTURE_ADDR, 1, 32'h0);
        go();
        command_edge = res_edge[1];
        model_depth = 256;
        capture_running = 1;
        capture_depth = 256;
        wait_capture_timed(clear_edge);
        capture_settle(command_edge);
        completion_check(clear_edge);
        capture_check(250, 262, 1);

        // kept by rst_n, reset by hresetn
        write_depth(512);
        compute_reset(12.0);
        op(STATUS_ADDR, 0, 0, OKAY, 32'h0000_0000, 32'h0000_0004);
        op(CAPTURE_DEPTH_ADDR, 1, 32'h0, ERROR);
        op(CAPTURE_DEPTH_ADDR, 0, 0, OKAY, 32'h200, '1);
        go();
        wait_ready();
        rd(CAPTURE_DEPTH_ADDR, 32'h200);
        fabric_reset(12.0);
        hclk_cycles(4);
        rd(CAPTURE_DEPTH_ADDR, 32'h100);
    endtask

    // Scan shift in a capture at D = 0, from the edge that raises scan_en to the
    // resets, which are held from before scan_en falls as in a scan test. A shift
    // at word 200 finds the first SRAM of each pair writing and one at word 430 the
    // second, and no word of either may change from that edge on.
    task automatic scan_shift(input int cut_word);
        int command_edge;
        int shift_edge;
        write_delay(0);
        start_capture(command_edge);
        clk_until(command_edge + capture_offset + 17 + cut_word);
        test_mode = 1'b1;
        @(posedge clk);
        #(0.2 * clk_period);
        scan_en = 1'b1;
        shift_edge = edge_count;
        capture_running = 0;
        skip_from = shift_edge - 12;
        skip_to = 32'h7FFF_FFFF;
        for (int i = 0; i < 64; i++) begin
            @(negedge clk);
            scan_in = 18'($urandom);
        end
        @(negedge hclk);
        rst_n = 1'b0;
        hresetn = 1'b0;
        compute_reset_assert();
        fabric_reset_model();
        hclk_cycles(3);
        scan_en = 1'b0;
        scan_in = '0;
        hclk_cycles(3);
        rst_n = 1'b1;
        hresetn = 1'b1;
        test_mode = 1'b0;
        compute_reset_release();
        skip_to = edge_count + 4;
        hclk_cycles(4);
        wait_ready();
        if (PRODUCT_LONG)
            rd(CAPTURE_DEPTH_ADDR, 32'h100);
        else
            rd_err(CAPTURE_DEPTH_ADDR);
        for (int w = 0; w < 6; w++)
            rd_bank(w % 2, w % 2 ? 2 * words_per_set + 5 * w : 5 * w, w % 2);
        cut_edge = shift_edge;
        capture_delay = 0;
        capture_depth = 512;
        capture_settle(command_edge, 4);
        capture_check(0, cut_word - 80, 29);
        capture_check(cut_word - 80, cut_word + 60, 2);
        capture_check(cut_word + 60, 512, 29);
        write_depth(512);
    endtask

    task automatic scan_shifts();
        write_set(1, 0, 0);
        write_set(2, 1, 2);
        write_depth(512);
        write_delay(0);
        capture_run(0);
        scan_shift(200);
        scan_shift(430);
    endtask

    // main

    bit powered = 0;

    initial begin
        real limit_ns;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 0.83333;

        hclk_period = 4.0;
        void'($value$plusargs("hclk_ns=%f", hclk_period));

        $readmemh("tests/cases/params.hex", params);
        k_terms = 3 + int'(params[0]);
        random_sets = int'(params[3]);
        total_sets = int'(params[4]);
        words_per_set = int'(params[5]);
        $readmemh("tests/cases/random_codes.hex", random_codes);
        $readmemh("tests/cases/random_expect.hex", random_expect);
        $readmemh("tests/cases/extreme_codes.hex", extreme_codes);
        $readmemh("tests/cases/extreme_expect.hex", extreme_expect);
        $readmemh("tests/cases/sets.hex", set_words);
        use_extreme = test_name == "extremes";
        stream_length = int'(use_extreme ? params[2] : params[1]);
        if (int'(params[1]) > MAX_RANDOM || int'(params[2]) > MAX_EXTREME || total_sets > MAX_SETS
            || random_sets > MAX_RANDOM_SETS || words_per_set > MAX_SET_WORDS || words_per_set != 3 * k_terms) begin
            $display("BENCH FAIL %s: case files do not fit the bench", test_name);
            $finish;
        end
        id_word = {16'h4450, PRODUCT_LONG, 7'h03, 8'(k_terms - 3)};
        if (!$value$plusargs("max_failures=%d", max_failures))
            max_failures = 12;

        limit_ns = 120000.0 * clk_period + 2000.0 * hclk_period;
        fork
            begin
                #(limit_ns);
                fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
                finish_run();
            end
        join_none

        power_up();
        powered = 1;
    end

    // One process for each run keeps each of Verilator's coroutines small, so that
    // the bench compiles in about a minute.
    task automatic run_end();
        clk_cycles(16);
        finish_run();
    endtask

    initial begin
        wait (powered);
        if (test_name == "workload") begin
            run_workload();
            // the long capture's power is taken with one capture at its full depth
            if (PRODUCT_LONG) begin
                write_depth(512);
                capture_run(0);
                capture_check(0, 512, 64);
            end
            run_end();
        end
    end

    initial begin
        wait (powered);
        if (test_name == "swap") begin
            run_swap();
            long_strobes(512, 5);
            long_strobes(256, 2);
            run_end();
        end
    end

    initial begin
        wait (powered);
        if (test_name == "extremes") begin
            run_extremes();
            run_end();
        end
    end

    initial begin
        wait (powered);
        if (test_name == "capture") begin
            run_capture();
            long_capture(0);
            short_after_long();
            back_to_back();
            run_end();
        end
    end

    initial begin
        wait (powered);
        if (test_name == "ahb") begin
            run_ahb();
            long_addresses();
            run_end();
        end
    end

    initial begin
        wait (powered);
        if (test_name == "reset_compute") begin
            run_reset_compute();
            long_reset(0);
            run_end();
        end
    end

    initial begin
        wait (powered);
        if (test_name == "reset_fabric") begin
            run_reset_fabric();
            long_reset(1);
            run_end();
        end
    end

    initial begin
        wait (powered);
        if (test_name == "reset_sweep") begin
            run_reset_sweep();
            run_end();
        end
    end

    initial begin
        wait (powered);
        if (test_name == "delay_register") begin
            run_delay_register();
            depth_register();
            run_end();
        end
    end

    initial begin
        wait (powered);
        if (test_name == "delay_capture") begin
            run_delay_capture_base();
            long_capture(255, 1);
            run_end();
        end
    end

    initial begin
        wait (powered);
        if (test_name == "delay_write") begin
            run_delay_write();
            run_end();
        end
    end

    initial begin
        wait (powered);
        if (test_name == "delay_resets") begin
            run_delay_reset_compute();
            run_delay_reset_fabric();
            scan_shifts();
            run_end();
        end
    end

    initial begin
        wait (powered);
        case (test_name)
            "workload", "swap", "extremes", "capture", "ahb", "reset_compute", "reset_fabric", "reset_sweep",
            "delay_register", "delay_capture", "delay_write", "delay_resets": ;
            default: begin
                fail({"unknown test ", test_name});
                finish_run();
            end
        endcase
    end

    task automatic power_up();
        for (int i = 0; i < STROBE_RING; i++)
            strobe_ring[i] = -1;
        for (int i = 0; i < RING; i++) begin
            vector_set[i] = UNITY;
            vector_alternate[i] = NONE;
        end
        for (int b = 0; b < 2; b++) begin
            for (int w = 0; w < 128; w++) begin
                bank_known[b][w] = '0;
                bank_image[b][w] = '0;
            end
            for (int s = 0; s < 3; s++)
                slot_set[b][s] = UNKNOWN;
        end
        capture_image_clear();
        clk_cycles(34);
        rst_n = 1'b1;
        compute_rise_edge = edge_count;
        ignore_until = edge_count + 40;
        check_from = edge_count;
        @(negedge hclk);
        hresetn = 1'b1;
        hclk_cycles(5);
        rd(ID_ADDR, id_word);
        wait_ready();
    endtask

endmodule
