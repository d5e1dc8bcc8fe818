// case files, watchdog and power-up shared by the benches that run one test each

bit powered = 0;

task automatic cases_load(output bit fits);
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
    stream_length = int'(params[1]);
    fits = !(int'(params[1]) > MAX_RANDOM || total_sets > MAX_SETS || random_sets > MAX_RANDOM_SETS
             || words_per_set > MAX_SET_WORDS || words_per_set != 3 * k_terms);
    id_word = {16'h4450, PRODUCT_LONG, 7'h03, 8'(k_terms - 3)};
endtask

task automatic watchdog_start(input real limit_ns);
    fork
        begin
            #(limit_ns);
            fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
            finish_run();
        end
    join_none
endtask

// both resets released, the slave answering and the compute side ready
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

// The test from +test (first_test without it), the clk period from +period_ns,
// hclk at 4 ns, the case files, the failure limit from +max_failures (12), a
// watchdog of the given number of clk periods, and power-up.
task automatic bench_begin(input string first_test, input real watchdog_periods);
    bit fits;
    if (!$value$plusargs("test=%s", test_name))
        test_name = first_test;
    if (!$value$plusargs("period_ns=%f", clk_period))
        clk_period = 0.83333;
    hclk_period = 4.0;

    cases_load(fits);
    if (!fits) begin
        $display("BENCH FAIL %s: case files do not fit the bench", test_name);
        $finish;
    end
    if (!$value$plusargs("max_failures=%d", max_failures))
        max_failures = 12;
    watchdog_start(watchdog_periods * clk_period);

    power_up();
endtask
