`timescale 1ns/1ps

module coefficient_sets_tb;

    // without the define, dpd_top
`ifdef DPD_TOP_C512
    localparam bit PRODUCT_LONG = 1;
`else
    localparam bit PRODUCT_LONG = 0;
`endif

`include "tests/bench/dpd_bench_stimulus.svh"
`include "tests/bench/dpd_bench_ahb.svh"
`include "tests/bench/dpd_bench_capture.svh"
`include "tests/bench/dpd_bench_runs.svh"
`include "tests/bench/dpd_bench_start.svh"

`include "tests/bench/dpd_bench_dut.svh"

    localparam int TERMS = 14;

    // load cut at tile 4's word

    localparam int KEPT_SET = 1;
    localparam int CUT_SET = 3;
    localparam int CUT_BANK = 1;
    localparam int CUT_SLOT = 2;
    localparam int CUT_TILE = 4;

    real measured_period = 0.0;

    // The simulator rounds the clk half period to 1 ps, so the bench plans with
    // the period that it measures.
    task automatic period_measure();
        realtime start;
        @(posedge clk);
        start = $realtime;
        repeat (24) @(posedge clk);
        measured_period = ($realtime - start) / 24.0;
        $display("load cut: clk period %0.4f ns as simulated", measured_period);
    endtask

    // time from an instant to the next planned clk edge, and that edge's number
    // counted from the last rise
    function automatic real to_next_rise(input realtime at, output int edges);
        real since = at - last_rise;
        edges = int'($ceil(since / measured_period));
        return edges * measured_period - since;
    endfunction

    // A LOAD driven from this falling hclk edge ends its wait state at hclk edge W,
    // 1.5 hclk periods on, and the loader registers tile p's word of term 0 at
    // clk edge a + 7 + p, a the first clk edge after W. hresetn falling at the
    // next falling hclk edge is first sampled at W + 1, and the loader sees it at
    // k + 2, k the first clk edge after W + 2, so k = a + 9 cuts the load at tile
    // 4's word. Both crossings must stay 0.12 ns clear of their hclk edges.
    function automatic bit cut_phase();
        int wait_edges;
        int cut_edges;
        real after_wait = to_next_rise($realtime + 1.5 * hclk_period, wait_edges);
        real after_cut = to_next_rise($realtime + 3.5 * hclk_period, cut_edges);
        return cut_edges - wait_edges == CUT_TILE + 5 && after_wait >= 0.12 && after_wait <= measured_period - 0.12
               && after_cut >= 0.12 && after_cut <= measured_period - 0.12;
    endfunction

    // At the edge that first sees the fabric reset, the loader clears valid but
    // still registers the word's tile, term and value, which every tile must drop.
    // The cut image is the kept set's own values for tiles 0 to 3 of term 0 and
    // the cut set's everywhere else, so after a cut at tile 4's word the standby
    // set is the kept set whole.
    task automatic load_cut_run();
        logic [191:0] kept_group;
        logic [191:0] cut_group;
        int tries = 0;
        bit taken;
        realtime wait_end;
        realtime wait_rise;
        realtime seen_end;
        realtime seen_rise;
        int cut_tile;

        for (int w = 0; w < 3; w++) begin
            kept_group[64*w +: 64] = set_words[KEPT_SET * words_per_set + w];
            cut_group[64*w +: 64] = set_words[CUT_SET * words_per_set + w];
        end
        if (kept_group[12*CUT_TILE +: 12] === cut_group[12*CUT_TILE +: 12])
            fail($sformatf("sets %0d and %0d agree in tile %0d of term 0, so the cut shows nothing", KEPT_SET,
                           CUT_SET, CUT_TILE));

        // both sets of every tile hold the kept set
        write_set(KEPT_SET, CUT_BANK, 1);
        load_and_swap(CUT_BANK, 1, 30);

        // cut image
        for (int w = 0; w < words_per_set; w++) begin
            logic [63:0] word = set_words[CUT_SET * words_per_set + w];
            if (w == 0)
                word[12*CUT_TILE-1:0] = kept_group[12*CUT_TILE-1:0];
            op(bank_address(CUT_BANK, CUT_SLOT * words_per_set + w, 0), 1, word[31:0]);
            op(bank_address(CUT_BANK, CUT_SLOT * words_per_set + w, 1), 1, word[63:32]);
        end
        go();
        for (int w = 0; w < words_per_set; w++)
            for (int high = 0; high < 2; high++)
                note_bank_write(bank_address(CUT_BANK, CUT_SLOT * words_per_set + w, high), 3'd2,
                                op_wdata[2*w + high]);

        // phase for the cut
        period_measure();
        do begin
            @(negedge hclk);
            tries++;
            if (tries > 64) begin
                fail($sformatf("bench found no falling hclk edge in 64 that cuts the load at tile %0d's word",
                               CUT_TILE));
                finish_run();
            end
        end while (!cut_phase());

        // LOAD of the cut image, hresetn at the next falling hclk edge
        load_bank = CUT_BANK;
        load_slot = CUT_SLOT;
        loading_set = UNKNOWN;
        load_running = 1;
        standby_set = UNKNOWN;
        op(LOAD_ADDR, 1, 32'(CUT_SLOT * 2 + CUT_BANK), ANY);
        fork
            go(1);
            begin
                realtime fell;
                @(posedge hclk);
                @(posedge hclk);
                wait_end = $realtime;
                @(posedge clk);
                wait_rise = $realtime;
                @(negedge hclk);
                taken = ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0;
                hresetn = 1'b0;
                fell = $realtime;
                fabric_reset_model();
                @(posedge hclk);
                @(posedge hclk);
                seen_end = $realtime;
                @(posedge clk);
                seen_rise = $realtime;
                #(12.0 - ($realtime - fell));
                hresetn = 1'b1;
            end
        join
        if (!taken)
            fail("LOAD of the cut image got no OKAY before hresetn fell");

        // where the cut fell, from the clock edges as simulated
        cut_tile = int'((seen_rise - wait_rise) / measured_period) - 5;
        $display("load cut: %0d hclk edges searched, cut at tile %0d's word, clk edges %0.3f and %0.3f ns after the hclk edges",
                 tries, cut_tile, wait_rise - wait_end, seen_rise - seen_end);
        if (wait_rise - wait_end < 0.1 || wait_rise - wait_end > measured_period - 0.1
            || seen_rise - seen_end < 0.1 || seen_rise - seen_end > measured_period - 0.1)
            fail("bench put a clk edge within 0.1 ns of an hclk edge that the cut depends on");
        if (cut_tile != CUT_TILE)
            fail($sformatf("bench cut the load at tile %0d's word of term 0, tile %0d's planned", cut_tile, CUT_TILE));

        // tiles 0 to 3 took the kept values and tile 4 dropped its word
        standby_set = 8'(KEPT_SET);
        hclk_cycles(4);
        rd(STATUS_ADDR, 32'h4, 3'd2, 32'h7);
        swap_and_settle(48);
        check_counts();

        // a whole set again
        load_and_swap(CUT_BANK, 1, 30);
    endtask

    // swaps after rst_n

    // Whether one LSB more on a term of the unity set moves the code of a phase:
    // a linear term needs an operand of 512 or more, a square a product of 2^15
    // and a cube one of 2^24, with x0 clear of saturation.
    function automatic bit unity_step_shows(input int vector, input int phase, input int term);
        logic [223:0] now = stream_vector(vector);
        logic [223:0] previous = stream_vector(vector + stream_length - 1);
        longint x [3];
        longint m [3];
        longint step;
        longint total;
        longint code;
        for (int lag = 0; lag < 3; lag++) begin
            int lane = phase - lag;
            x[lag] = lane >= 0 ? longint'($signed(now[14*lane +: 14])) : longint'($signed(previous[14*(16 + lane) +: 14]));
            m[lag] = x[lag] >>> 4;
        end
        case (term)
            0, 1, 2: step = x[term] <<< 15;
            3: step = (m[0] * m[0]) <<< 9;
            4: step = (m[1] * m[1]) <<< 9;
            5: step = (m[2] * m[2]) <<< 9;
            6: step = (m[0] * m[1]) <<< 9;
            7: step = (m[0] * m[2]) <<< 9;
            8: step = (m[1] * m[2]) <<< 9;
            9: step = m[0] * m[0] * m[0];
            10: step = m[1] * m[1] * m[1];
            11: step = m[2] * m[2] * m[2];
            12: step = m[0] * m[0] * m[1];
            default: step = m[0] * m[1] * m[1];
        endcase
        total = (x[0] <<< 25) + step;
        code = (total + (longint'(1) <<< 24) - (total < 0 ? 1 : 0)) >>> 25;
        if (code > 8191)
            code = 8191;
        if (code < -8192)
            code = -8192;
        return code != x[0];
    endfunction

    int watch_first = -1;
    int watch_last = -1;
    int watch_differences = 0;
    bit shown [PHASES][TERMS];

    // code_out against code_in 12 cycles earlier, and the terms that the vectors
    // would show
    always @(negedge clk) begin
        int vector;
        vector = edge_count - 11;
        if (!finished && vector >= watch_first && vector <= watch_last) begin
            if (code_out !== stream_vector(vector))
                watch_differences++;
            for (int p = 0; p < PHASES; p++)
                for (int t = 0; t < TERMS; t++)
                    if (!shown[p][t] && unity_step_shows(vector, p, t))
                        shown[p][t] = 1;
        end
    end

    // One strobe at the first edge after the tile reset hold, then the given
    // number of vectors under the unity set on all 16 phases.
    task automatic unity_swap(input string what, input int vectors);
        int strobe_edge = ignore_until + 1;
        int missing = 0;
        if (strobe_edge - edge_count < 2)
            fail($sformatf("%s: bench reached edge %0d, too late for a strobe at edge %0d", what, edge_count,
                           strobe_edge));
        strobe_on(strobe_edge);
        clk_until(strobe_edge);
        if (accept_log.size() == 0 || accept_log[$] != strobe_edge)
            fail($sformatf("%s: bench model did not accept the strobe at edge %0d", what, strobe_edge));
        if (standby_set != UNITY)
            fail($sformatf("%s: bench model gives set %0d to standby, the unity set expected", what, standby_set));

        foreach (shown[p, t])
            shown[p][t] = 0;
        watch_differences = 0;
        watch_first = strobe_edge + 12;
        watch_last = strobe_edge + 11 + vectors;
        tally_start(watch_first, watch_last, UNITY);
        tally_end(what);

        if (watch_differences != 0)
            fail($sformatf("%s: %0d of %0d vectors differ from code_in 12 cycles earlier", what, watch_differences,
                           vectors));
        foreach (shown[p, t])
            if (!shown[p][t]) begin
                missing++;
                if (missing <= 4)
                    fail($sformatf("%s: no vector shows one LSB on term %0d of phase %0d", what, t, p));
            end
        $display("%s: %0d vectors under the unity set from edge %0d, %0d of %0d phase terms shown", what, vectors,
                 watch_first, PHASES * TERMS - missing, PHASES * TERMS);
        watch_first = -1;
        watch_last = -1;
        wait_ready();
        counts_step(what, 0, 1);
    endtask

    task automatic reset_swap_run();
        // active and standby unity since power-up
        compute_reset(12.0);
        counts_cleared();
        unity_swap("swap after rst_n, both sets unity", 300);

        // a non-unity set active and standby
        write_set(1, 0, 0);
        load_and_swap(0, 0, 60);
        compute_reset(12.0);
        counts_cleared();
        unity_swap("swap after rst_n, set 1 active and standby", 300);

        // the unity set active, a non-unity one standby
        write_set(2, 0, 1);
        start_load(0, 1);
        wait_load_done();
        clear_irq(32'h1);
        clk_cycles(20);
        compute_reset(12.0);
        counts_cleared();
        unity_swap("swap after rst_n, set 2 standby", 200);

        // both unity again, straight after the last swap
        compute_reset(12.0);
        counts_cleared();
        unity_swap("swap after rst_n, both sets unity after a swap", 200);
        check_counts();
    endtask

    // main

    initial begin
        bench_begin("load_cut", 20000.0);
        if (k_terms != TERMS || random_sets <= CUT_SET) begin
            $display("BENCH FAIL %s: case files do not fit the bench", test_name);
            $finish;
        end
        powered = 1;
    end

    initial begin
        wait (powered);
        case (test_name)
            "load_cut": load_cut_run();
            "reset_swap": reset_swap_run();
            default: fail({"unknown test ", test_name});
        endcase
        clk_cycles(16);
        finish_run();
    end

endmodule
