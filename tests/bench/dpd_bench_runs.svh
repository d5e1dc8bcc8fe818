task automatic run_workload();
    int start_edge;
    int banks [5] = '{0, 1, 0, 1, 0};
    int slots [5] = '{0, 0, 1, 2, 0};
    wr(IRQ_ENABLE_ADDR, 32'h1);
    write_set(1, 0, 0);
    write_set(2, 1, 0);
    write_set(4, 0, 1);
    write_set(3, 1, 2);
    start_edge = edge_count;
    for (int round = 0; round < 5; round++) begin
        int waited = 0;
        start_load(banks[round], slots[round]);
        while (irq !== 1'b1 && waited < 2000) begin
            @(negedge hclk);
            waited++;
        end
        if (irq !== 1'b1)
            fail("irq did not rise for the load");
        wait_load_done();
        clear_irq(32'h1);
        if (irq !== 1'b0)
            fail("irq still high after IRQ_STATUS was cleared");
        swap_and_settle(200);
    end
    check_counts();
    clk_cycles(40);
    $display("FIGURE codes_per_cycle %0.2f", real'(codes_matched) / real'(last_checked - first_checked + 1));
    $display("FIGURE cycles %0d", edge_count - start_edge);
endtask

task automatic run_swap();
    int strobe_edge;
    write_set(1, 0, 0);
    write_set(2, 0, 1);
    write_set(3, 1, 2);
    write_set(4, 1, 0);
    load_and_swap(0, 0, 30);

    // strobe in the middle of a load
    start_load(0, 1);
    clk_cycles(60);
    strobe_expect(3, 0);
    wait_load_done();
    clear_irq(32'h1);
    clk_cycles(30);

    // strobe just ahead of a LOAD
    op(LOAD_ADDR, 1, 32'(2 * 2 + 1));
    fork
        go();
        begin
            @(posedge hclk iff (ahb_htrans == NONSEQ && ahb_hsel && ahb_haddr == LOAD_ADDR));
            strobe_on(edge_count + 2);
        end
    join
    load_started(1, 2);
    if (accept_log.size() == 0 || edge_count - accept_log[$] > 12)
        fail("bench strobe ahead of the LOAD command was not accepted");
    wait_load_done();
    clear_irq(32'h1);
    clk_cycles(20);

    // pairs 1, 5, 15 and 16 edges apart
    for (int pair = 0; pair < 4; pair++) begin
        int gap = pair == 0 ? 1 : pair == 1 ? 5 : pair == 2 ? 15 : 16;
        if (pair > 0) begin
            start_load(pair == 1 ? 1 : 0, pair == 3 ? 1 : 0);
            wait_load_done();
            clear_irq(32'h1);
        end
        strobe_edge = edge_count + 3;
        strobe_on(strobe_edge);
        strobe_on(strobe_edge + gap);
        clk_cycles(gap + 30);
    end

    // four cycles high, then the window's last edge
    start_load(1, 2);
    wait_load_done();
    clear_irq(32'h1);
    strobe_edge = edge_count + 3;
    for (int i = 0; i < 4; i++)
        strobe_on(strobe_edge + i);
    clk_cycles(40);
    start_load(1, 0);
    wait_load_done();
    clear_irq(32'h1);
    strobe_edge = edge_count + 3;
    strobe_on(strobe_edge);
    for (int i = 15; i < 18; i++)
        strobe_on(strobe_edge + i);
    clk_cycles(60);
    check_counts();
endtask

task automatic run_extremes();
    write_set(5, 0, 0);
    write_set(6, 0, 1);
    write_set(7, 1, 0);
    write_set(8, 1, 1);
    write_set(9, 0, 2);
    write_set(10, 1, 2);
    clk_cycles(40);
    load_and_swap(0, 0, 80);
    load_and_swap(0, 1, 80);
    load_and_swap(1, 0, 80);
    load_and_swap(1, 1, 80);

    // rounding-tie sets, a whole pass each
    load_and_swap(0, 2, stream_length + 24);
    load_and_swap(1, 2, stream_length + 24);
    check_counts();
endtask

task automatic run_capture();
    int command_edge;
    int clear_edge;
    wr(IRQ_ENABLE_ADDR, 32'h2);
    write_set(1, 0, 0);

    // capture beside a load
    start_capture(command_edge);
    rd_err(CODE_BASE);
    rd_err(ADC_BASE + 16'h4);
    wr_err(CAPTURE_ADDR, 32'h0);
    start_load(0, 0);
    rd(STATUS_ADDR, 32'h0000_0003, 3'd2, 32'h0000_0003);
    rd_err(CODE_BASE + 16'h1FE0);
    rd_err(ADC_BASE + 16'h7F8);
    wait_capture_done(clear_edge);
    if (irq !== 1'b1)
        fail("irq low after the capture completed");
    rd(IRQ_STATUS_ADDR, 32'h0000_0002, 3'd2, 32'h0000_0002);
    clear_irq(32'h2);
    if (irq !== 1'b0)
        fail("irq high after the capture interrupt was cleared");
    wait_load_done();
    rd(IRQ_STATUS_ADDR, 32'h1);
    clear_irq(32'h1);
    rd(IRQ_STATUS_ADDR, 32'h0);
    swap_and_settle(20);
    capture_settle(command_edge);
    completion_check(clear_edge);
    capture_check(0, 256, 11);

    // a second capture overwrites the first
    capture_run();
    capture_check(1, 256, 37);
endtask

task automatic run_ahb();
    logic [15:0] unmapped [8] = '{16'h0028, 16'h0400, 16'h07FC, 16'h6000, 16'h7FFC, 16'hFFFC, 16'h002C, 16'h0030};

    // registers
    rd(ID_ADDR, id_word);
    rd(ID_ADDR + 16'h3, id_word, 3'd0);
    rd(ID_ADDR + 16'h2, id_word, 3'd1);
    rd(STATUS_ADDR, 32'h4);
    rd(LOAD_ADDR, 32'h0);
    rd(CAPTURE_ADDR, 32'h0);
    rd(IRQ_STATUS_ADDR, 32'h0);
    rd(IRQ_ENABLE_ADDR, 32'h0);
    wr(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
    rd(IRQ_ENABLE_ADDR, 32'h3);
    wr(IRQ_ENABLE_ADDR, 32'h0);
    rd(DROP_COUNT_ADDR, 32'h0);
    rd(SWAP_COUNT_ADDR, 32'h0);

    // ERROR cases without traffic
    foreach (unmapped[i]) begin
        op(unmapped[i], 0, 0, ERROR);
        op(unmapped[i], 1, 32'h1, ERROR);
    end
    go();
    op(ID_ADDR, 0, 0, ERROR, 0, 0, 3'd3);
    op(16'h0800, 0, 0, ERROR, 0, 0, 3'd4);
    op(16'h0800, 1, 32'h1, ERROR, 0, 0, 3'd3);
    op(ID_ADDR + 16'h1, 0, 0, ERROR, 0, 0, 3'd1);
    op(ID_ADDR + 16'h2, 0, 0, ERROR);
    op(16'h0806, 0, 0, ERROR);
    op(16'h0803, 1, 32'h0, ERROR, 0, 0, 3'd1);
    op(ID_ADDR, 1, 32'h0, ERROR);
    op(STATUS_ADDR, 1, 32'h0, ERROR);
    op(DROP_COUNT_ADDR, 1, 32'h0, ERROR);
    op(SWAP_COUNT_ADDR, 1, 32'h0, ERROR);
    op(ADC_BASE, 1, 32'h0, ERROR);
    op(CODE_BASE + 16'h1FFC, 1, 32'h0, ERROR);
    op(IRQ_ENABLE_ADDR, 1, 32'h3, ERROR, 0, 0, 3'd0);
    op(IRQ_ENABLE_ADDR, 1, 32'h3, ERROR, 0, 0, 3'd1);
    op(LOAD_ADDR, 1, 32'h1, ERROR, 0, 0, 3'd0);
    op(CAPTURE_ADDR, 1, 32'h1, ERROR, 0, 0, 3'd1);
    op(LOAD_ADDR, 1, 32'h6, ERROR);
    op(LOAD_ADDR, 1, 32'h7, ERROR);
    op(IRQ_ENABLE_ADDR, 0, 0, OKAY, 32'h0, '1);
    op(STATUS_ADDR, 0, 0, OKAY, 32'h4, '1);
    op(ID_ADDR, 0, 0, OKAY, id_word, '1);
    go();

    // bank byte lanes
    wr(bank_address(1, 120, 0), 32'h0123_4567);
    wr(bank_address(1, 120, 1), 32'h89AB_CDEF);
    wr(bank_address(1, 120, 0) + 16'h1, 32'h0000_5A00, 3'd0);
    wr(bank_address(1, 120, 1) + 16'h2, 32'hC3D2_0000, 3'd1);
    wr(bank_address(1, 120, 1) + 16'h3, 32'h7700_0000, 3'd0);
    wr(bank_address(1, 120, 0), 32'h0000_BEEF, 3'd1);
    rd(bank_address(1, 120, 0), 32'h0123_BEEF);
    rd(bank_address(1, 120, 1), 32'h77D2_CDEF);
    rd_bank(1, 120, 0);
    rd(bank_address(1, 120, 0) + 16'h2, 32'h0123_BEEF, 3'd0);

    // back to back
    op(bank_address(0, 127, 0), 1, 32'hA5A5_0001);
    op(bank_address(0, 127, 0), 0, 0, OKAY, 32'hA5A5_0001, '1);
    op(IRQ_ENABLE_ADDR, 1, 32'h2);
    op(IRQ_ENABLE_ADDR, 0, 0, OKAY, 32'h2, '1);
    op(bank_address(0, 127, 1), 1, 32'h5A5A_0002);
    op(ID_ADDR, 0, 0, OKAY, id_word, '1);
    op(bank_address(0, 127, 1), 0, 0, OKAY, 32'h5A5A_0002, '1);
    op(IRQ_ENABLE_ADDR, 1, 32'h0);
    go();
    note_bank_write(bank_address(0, 127, 0), 3'd2, 32'hA5A5_0001);
    note_bank_write(bank_address(0, 127, 1), 3'd2, 32'h5A5A_0002);
    rd(IRQ_ENABLE_ADDR, 32'h0);

    // BUSY, IDLE and another slave
    wr(bank_address(0, 125, 0), 32'h0);
    op(bank_address(0, 126, 0), 1, 32'h1111_1111, OKAY, 0, 0, 3'd2, NONSEQ);
    op(bank_address(0, 126, 1), 1, 32'h2222_2222, ANY, 0, 0, 3'd2, BUSY);
    op(bank_address(0, 126, 1), 1, 32'h2222_2222, OKAY, 0, 0, 3'd2, SEQ);
    op(16'h0000, 0, 0, ANY, 0, 0, 3'd2, IDLE);
    op(bank_address(0, 125, 0), 1, 32'h3333_3333, ANY, 0, 0, 3'd2, NONSEQ, 0, 3);
    op(IRQ_ENABLE_ADDR, 1, 32'h1, OKAY, 0, 0, 3'd2, NONSEQ);
    op(IRQ_ENABLE_ADDR, 1, 32'h0, ANY, 0, 0, 3'd2, IDLE);
    op(bank_address(0, 125, 0), 1, 32'h4444_4444, ANY, 0, 0, 3'd2, NONSEQ, 0, 0);
    op(IRQ_ENABLE_ADDR, 0, 0, OKAY, 32'h1, '1, 3'd2, NONSEQ);
    op(ID_ADDR, 1, 32'h0, ANY, 0, 0, 3'd2, IDLE);
    op(16'h0028, 1, 32'h0, ANY, 0, 0, 3'd2, BUSY);
    go();
    note_bank_write(bank_address(0, 126, 0), 3'd2, 32'h1111_1111);
    note_bank_write(bank_address(0, 126, 1), 3'd2, 32'h2222_2222);
    rd_bank(0, 126, 0);
    rd_bank(0, 126, 1);
    rd_bank(0, 125, 0);
    rd(IRQ_ENABLE_ADDR, 32'h1);
    wr(IRQ_ENABLE_ADDR, 32'h0);

    // ERROR then the next transfer at once; 0x0024 is CAPTURE_DEPTH in dpd_top_c512
    op(16'h0028, 0, 0, ERROR);
    op(IRQ_ENABLE_ADDR, 1, 32'h1);
    op(16'h0024, 1, 32'h1, PRODUCT_LONG ? OKAY : ERROR);
    op(IRQ_ENABLE_ADDR, 0, 0, OKAY, 32'h1, '1);
    op(16'h0024, 0, 0, PRODUCT_LONG ? OKAY : ERROR, 32'h100, '1);
    go();
    wr(IRQ_ENABLE_ADDR, 32'h0);

    // writes to the set under load
    write_set(1, 0, 2);
    write_set(2, 1, 1);
    op(ID_ADDR, 0, 0, ANY, 0, 0, 3'd2, NONSEQ, 0, 4);
    op(LOAD_ADDR, 1, 32'(2 * 2 + 0));
    op(bank_address(0, 2 * words_per_set + 5, 1), 1, 32'hFFFF_FFFF, ERROR);
    op(bank_address(0, 2 * words_per_set, 0), 1, 32'h0, ERROR);
    op(bank_address(0, words_per_set - 1, 1), 1, 32'h0BAD_0BAD);
    op(bank_address(1, 2 * words_per_set, 0), 1, 32'h0BAD_0BAD);
    go();
    load_started(0, 2);
    note_bank_write(bank_address(0, words_per_set - 1, 1), 3'd2, 32'h0BAD_0BAD);
    note_bank_write(bank_address(1, 2 * words_per_set, 0), 3'd2, 32'h0BAD_0BAD);
    wr_err(bank_address(0, 3 * words_per_set - 1, 1), 32'h0);
    wr_err(bank_address(0, 2 * words_per_set + 7, 0) + 16'h1, 32'h0000_FF00, 3'd0);
    wr_err(LOAD_ADDR, 32'h0);
    rd(STATUS_ADDR, 32'h0000_0045, 3'd2, 32'h0000_0077);
    for (int w = 0; w < 6; w++)
        rd_bank(0, 2 * words_per_set + w * 7, w % 2);
    rd_bank(1, 2 * words_per_set, 0);
    wait_load_done();
    rd(IRQ_STATUS_ADDR, 32'h1);
    wr(IRQ_STATUS_ADDR, 32'h0);
    rd(IRQ_STATUS_ADDR, 32'h1);
    clear_irq(32'h1);
    rd(IRQ_STATUS_ADDR, 32'h0);
    swap_and_settle(40);
    check_counts();

    // irq and its enables
    wr(IRQ_ENABLE_ADDR, 32'h1);
    start_load(1, 1);
    wait_load_done();
    hclk_cycles(1);
    if (irq !== 1'b1)
        fail("irq low with load done enabled");
    wr(IRQ_ENABLE_ADDR, 32'h2);
    hclk_cycles(1);
    if (irq !== 1'b0)
        fail("irq high with load done masked");
    wr(IRQ_ENABLE_ADDR, 32'h1);
    clear_irq(32'h1);
    hclk_cycles(1);
    if (irq !== 1'b0)
        fail("irq high after IRQ_STATUS was cleared");
    wr(IRQ_ENABLE_ADDR, 32'h0);
    swap_and_settle(30);
endtask

// words of a cut capture left unknown
task automatic capture_forget();
    for (int w = 0; w < capture_depth; w++) begin
        code_source[w] = -1;
        adc_source[w] = -1;
    end
    cut_edge = -1;
endtask

task automatic run_reset_compute();
    int command_edge;
    int ready_edge;
    write_set(1, 0, 0);
    write_set(2, 0, 1);
    wr(IRQ_ENABLE_ADDR, 32'h3);
    start_load(0, 0);
    wait_load_done();
    swap_and_settle(20);
    strobe_expect(3, 1);
    strobe_expect(5, 0);
    clk_cycles(20);
    check_counts();

    // compute reset in a load
    start_load(0, 1);
    clk_cycles(80);
    @(negedge clk);
    compute_reset_assert();
    clk_cycles(8);
    strobe_expect(3, 0);
    hclk_cycles(4);
    op(DROP_COUNT_ADDR, 0, 0, ERROR);
    op(bank_address(1, 100, 0), 1, 32'hCAFE_0001);
    op(bank_address(0, 0, 0), 0, 0, ERROR);
    op(LOAD_ADDR, 1, 32'h0, ERROR);
    op(CAPTURE_ADDR, 1, 32'h0, ERROR);
    op(ADC_BASE, 0, 0, ERROR);
    op(SWAP_COUNT_ADDR, 0, 0, ERROR);
    op(CODE_BASE + 16'h20, 0, 0, ERROR);
    op(ID_ADDR, 0, 0, OKAY, id_word, '1);
    op(IRQ_ENABLE_ADDR, 0, 0, OKAY, 32'h3, '1);
    op(STATUS_ADDR, 0, 0, OKAY, 32'h0000_0000, 32'h0000_0007);
    op(IRQ_STATUS_ADDR, 0, 0, OKAY, 32'h1, '1);
    go();
    note_bank_write(bank_address(1, 100, 0), 3'd2, 32'hCAFE_0001);
    if (irq !== 1'b1)
        fail("irq low in compute reset with the load-done interrupt kept");

    // first cycle after the release
    @(negedge hclk);
    compute_reset_release();
    op(DROP_COUNT_ADDR, 0, 0, ERROR);
    op(bank_address(1, 101, 1), 1, 32'hCAFE_0002);
    go(1);
    note_bank_write(bank_address(1, 101, 1), 3'd2, 32'hCAFE_0002);
    strobe_expect(3, 0);
    wait_ready();
    ready_edge = edge_count;
    $display("reset: COMPUTE_READY seen %0d clk edges after rst_n rose", ready_edge - compute_rise_edge);
    if (ready_edge - compute_rise_edge < 33 || ready_edge - compute_rise_edge > 35 + 3 * hclk_period / clk_period + 30)
        fail($sformatf("COMPUTE_READY seen %0d clk edges after rst_n rose", ready_edge - compute_rise_edge));
    rd(STATUS_ADDR, 32'h0000_0004, 3'd2, 32'h0000_0007);
    check_counts();
    rd_bank(1, 100, 0);
    rd_bank(1, 101, 1);
    rd_bank(0, 0, 1);
    swap_and_settle(20);
    check_counts();
    load_and_swap(0, 1, 30);

    // in a capture, at the minimum length
    start_capture(command_edge);
    clk_cycles(100);
    compute_reset(12.0);
    rd_err(CODE_BASE);
    wait_ready();
    rd(STATUS_ADDR, 32'h0000_0004, 3'd2, 32'h0000_0007);
    capture_forget();
    capture_run();
    capture_check(0, 256, 0);
    clear_irq(32'h3);
    load_and_swap(0, 0, 30);

    // a read that waits as the compute reset arrives
    fork
        compute_reset(12.0);
        begin
            clk_cycles(4);
            op(bank_address(0, 3, 0), 0, 0, ERROR);
            go();
        end
    join
    wait_ready();
    check_counts();
    load_and_swap(0, 0, 30);
endtask

task automatic run_reset_fabric();
    logic [31:0] data;
    int command_edge;
    bit kept;
    write_set(1, 0, 0);
    write_set(2, 0, 1);
    write_set(3, 1, 0);
    wr(IRQ_ENABLE_ADDR, 32'h3);
    start_load(0, 0);
    wait_load_done();
    swap_and_settle(20);
    strobe_expect(3, 1);
    strobe_expect(2, 0);
    clk_cycles(20);
    if (irq !== 1'b1)
        fail("irq low with the load-done interrupt pending and enabled");

    // fabric reset in a load
    start_load(0, 1);
    clk_cycles(80);
    fabric_reset(12.0);
    op(IRQ_ENABLE_ADDR, 1, 32'h3, OKAY);
    op(ID_ADDR, 0, 0, OKAY, 32'h0, '1);
    go(1);
    hclk_cycles(4);
    rd(IRQ_ENABLE_ADDR, 32'h0);
    rd(IRQ_STATUS_ADDR, 32'h0);
    rd(STATUS_ADDR, 32'h4);
    rd(CAPTURE_DELAY_ADDR, 32'h0);
    if (PRODUCT_LONG)
        rd(CAPTURE_DEPTH_ADDR, 32'h100);
    rd_get(DROP_COUNT_ADDR, data);
    kept = data != 0;
    if (data !== 32'(model_drops) && data !== 32'h0)
        fail($sformatf("DROP_COUNT 0x%08h after a fabric reset", data));
    rd(SWAP_COUNT_ADDR, kept ? 32'(model_swaps) : 32'h0);
    $display("reset: counters %s by the fabric reset", kept ? "kept" : "cleared");
    if (!kept) begin
        model_drops = 0;
        model_swaps = 0;
    end
    rd_bank(0, 5, 1);
    load_and_swap(0, 1, 30);

    // in a capture
    start_capture(command_edge);
    clk_cycles(120);
    fabric_reset(12.0);
    hclk_cycles(4);
    rd(STATUS_ADDR, 32'h0000_0004, 3'd2, 32'h0000_0007);
    capture_forget();
    capture_run(0);
    capture_check(0, 256, 0);

    // a waiting read is abandoned
    fork
        begin
            op(bank_address(0, 7, 0), 0, 0, ANY);
            go();
        end
        begin
            hclk_cycles(3);
            fabric_reset(12.0);
        end
    join
    if (!ahb_aborted)
        fail("bench read was not cut by the fabric reset");
    hclk_cycles(4);
    rd_bank(0, 8, 1);
    rd_bank(0, 7, 0);

    // both resets together at the minimum length
    both_resets(12.0);
    hclk_cycles(4);
    wait_ready();
    rd(IRQ_ENABLE_ADDR, 32'h0);
    check_counts();
    load_and_swap(1, 0, 40);

    // test mode bypasses the synchronisers
    wr(IRQ_ENABLE_ADDR, 32'h1);
    start_load(0, 0);
    wait_load_done();
    hclk_cycles(1);
    if (irq !== 1'b1)
        fail("irq low with load done enabled");
    test_mode = 1'b1;
    @(negedge hclk);
    hresetn = 1'b0;
    fabric_reset_model();
    @(posedge hclk);
    #(0.1 * hclk_period);
    if (irq !== 1'b0)
        fail("irq still high one hclk edge into a fabric reset in test mode");
    hclk_cycles(3);
    hresetn = 1'b1;
    test_mode = 1'b0;
    hclk_cycles(4);
    rd(IRQ_STATUS_ADDR, 32'h0);
    rd(IRQ_ENABLE_ADDR, 32'h0);
    swap_and_settle(30);
endtask

// resets across the handshakes
task automatic run_reset_sweep();
    logic [31:0] status;
    int load_edges;
    int loads [4] = '{0, 1, -2, -1};
    write_set(1, 0, 0);
    write_set(2, 0, 1);

    // length of an undisturbed load
    start_load(0, 0);
    load_edges = edge_count;
    do
        rd_get(STATUS_ADDR, status);
    while (status[LOAD_BUSY] && edge_count - load_edges < 3000);
    load_edges = edge_count - load_edges;
    wait_load_done();
    clear_irq(32'h1);
    swap_and_settle(10);
    $display("sweep: a load is busy for about %0d clk edges after its LOAD write", load_edges);

    // compute reset across a waiting bank read
    for (int k = 0; k < 7; k++) begin
        op(bank_address(0, k, k % 2), 0, 0, ANY);
        fork
            go();
            begin
                @(posedge hclk iff (ahb_htrans == NONSEQ));
                hclk_cycles(k);
                compute_reset(12.0);
            end
        join
        if (res_done[0] && !res_error[0] && res_data[0] !== bank_image[0][k][32*(k%2) +: 32])
            fail($sformatf("bank read cut by rst_n at cycle %0d returned 0x%08h", k, res_data[0]));
        wait_ready();
        rd_bank(0, k + 1, 0);
    end
    check_counts();

    // fabric reset across a waiting bank read
    for (int k = 0; k < 7; k++) begin
        op(bank_address(0, 20 + k, 1), 0, 0, ANY);
        fork
            go();
            begin
                @(posedge hclk iff (ahb_htrans == NONSEQ));
                hclk_cycles(k);
                fabric_reset(12.0);
            end
        join
        if (!ahb_aborted && (res_error[0] || res_data[0] !== bank_image[0][20 + k][63:32]))
            fail($sformatf("bank read finished before hresetn at cycle %0d: error %0d, 0x%08h", k,
                           res_error[0], res_data[0]));
        hclk_cycles(4);
        rd_bank(0, 30 + k, 0);
    end

    // compute reset across the LOAD handshake
    foreach (loads[i]) begin
        int k = loads[i] >= 0 ? loads[i] : load_edges * clk_period / hclk_period + loads[i];
        start_load(0, i % 2);
        hclk_cycles(k);
        compute_reset(12.0);
        wait_ready();
        rd(STATUS_ADDR, 32'h0000_0004, 3'd2, 32'h0000_0007);
        swap_and_settle(30);
        check_counts();
    end

    // Compute reset inside a load, counted from the hclk edge that takes the LOAD:
    // the loader's first read comes four clk edges later and each term takes 19, so
    // rst_n falling after edge 19t + p + 4 leaves the word for tile p and term t on
    // the load bus, which no tile may take once its reset ends.
    for (int i = 0; i < 5; i++) begin
        int tile = (5 * i + 2) % 16;
        int term = (3 * i) % k_terms;
        fork
            begin
                op(LOAD_ADDR, 1, 32'h2);
                go();
            end
            begin
                int accept_edge;
                @(posedge hclk iff (ahb_htrans == NONSEQ && ahb_hsel && ahb_haddr == LOAD_ADDR));
                @(posedge hclk);
                accept_edge = edge_count;
                clk_until(accept_edge + 19 * term + tile + 4);
                compute_reset_assert();
                #(12.0);
                compute_reset_release();
            end
        join
        wait_ready();
        swap_and_settle(18);
    end
    clk_cycles(12);
    check_counts();

    // fabric reset across the LOAD handshake
    for (int i = 0; i < 3; i++) begin
        int k = i < 1 ? i : load_edges * clk_period / hclk_period - 3 + i;
        start_load(0, i % 2);
        hclk_cycles(k);
        fabric_reset(12.0);
        hclk_cycles(4);
        rd(STATUS_ADDR, 32'h0000_0004, 3'd2, 32'h0000_0007);
        load_and_swap(0, (i + 1) % 2, 24);
    end
    check_counts();
endtask

task automatic run_delay_register();
    op(ID_ADDR, 0, 0, OKAY, id_word, '1);
    op(ID_ADDR + 16'h1, 0, 0, OKAY, id_word, '1, 3'd0);
    op(ID_ADDR, 0, 0, OKAY, id_word, '1, 3'd1);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'h0, '1);
    go();

    // each bit alone, then bits 31:8 dropped
    for (int b = 0; b < 8; b++)
        write_delay(1 << b);
    wr(CAPTURE_DELAY_ADDR, 32'hFFFF_FFFF);
    rd(CAPTURE_DELAY_ADDR, 32'hFF);
    wr(CAPTURE_DELAY_ADDR, 32'hFFFF_FF00);
    rd(CAPTURE_DELAY_ADDR, 32'h0);
    wr(CAPTURE_DELAY_ADDR, 32'h1234_5678);
    rd(CAPTURE_DELAY_ADDR, 32'h78);
    write_delay(8'hA5);

    // narrow writes refused, reads of any size return the whole word
    op(CAPTURE_DELAY_ADDR, 1, 32'h5A, ERROR, 0, 0, 3'd0);
    op(CAPTURE_DELAY_ADDR + 16'h1, 1, 32'h5A00, ERROR, 0, 0, 3'd0);
    op(CAPTURE_DELAY_ADDR + 16'h3, 1, 32'h5A00_0000, ERROR, 0, 0, 3'd0);
    op(CAPTURE_DELAY_ADDR, 1, 32'h5A, ERROR, 0, 0, 3'd1);
    op(CAPTURE_DELAY_ADDR + 16'h2, 1, 32'h005A_0000, ERROR, 0, 0, 3'd1);
    op(CAPTURE_DELAY_ADDR + 16'h2, 1, 32'h5A, ERROR);
    op(CAPTURE_DELAY_ADDR, 1, 32'h5A, ERROR, 0, 0, 3'd3);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'hA5, '1);
    for (int a = 0; a < 4; a++)
        op(CAPTURE_DELAY_ADDR + 16'(a), 0, 0, OKAY, 32'hA5, '1, 3'd0);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'hA5, '1, 3'd1);
    op(CAPTURE_DELAY_ADDR + 16'h2, 0, 0, OKAY, 32'hA5, '1, 3'd1);
    op(CAPTURE_DELAY_ADDR + 16'h1, 0, 0, ERROR, 0, 0, 3'd1);
    op(CAPTURE_DELAY_ADDR, 0, 0, ERROR, 0, 0, 3'd3);
    go();

    // neighbours, with 0x0024 and 0x4020 mapped in dpd_top_c512
    op(16'h0028, 1, 32'h3C, ERROR);
    op(16'h0030, 1, 32'h3C, ERROR);
    op(16'h0060, 1, 32'h3C, ERROR);
    op(16'h00A0, 1, 32'h3C, ERROR);
    op(16'h0120, 1, 32'h3C, ERROR);
    op(16'h0420, 1, 32'h3C, ERROR);
    op(16'h4020, 1, 32'h3C, ERROR);
    op(16'h8020, 1, 32'h3C, ERROR);
    op(16'h0028, 0, 0, ERROR);
    op(16'h0060, 0, 0, ERROR);
    op(16'h4020, 0, 0, PRODUCT_LONG ? OKAY : ERROR);
    op(16'h0024, 0, 0, PRODUCT_LONG ? OKAY : ERROR, 32'h100, '1);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'hA5, '1);
    go();
    wr(IRQ_ENABLE_ADDR, 32'h3);
    write_delay(8'h3C);
    rd(IRQ_ENABLE_ADDR, 32'h3);
    wr(IRQ_ENABLE_ADDR, 32'h0);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'h3C, '1);
    op(STATUS_ADDR, 0, 0, OKAY, 32'h4, '1);
    op(IRQ_STATUS_ADDR, 0, 0, OKAY, 32'h0, '1);
    op(LOAD_ADDR, 0, 0, OKAY, 32'h0, '1);
    op(CAPTURE_ADDR, 0, 0, OKAY, 32'h0, '1);
    go();

    // back to back with an ERROR between
    op(CAPTURE_DELAY_ADDR, 1, 32'h77);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'h77, '1);
    op(CAPTURE_DELAY_ADDR, 1, 32'h88);
    op(ID_ADDR, 0, 0, OKAY, id_word, '1);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'h88, '1);
    op(16'h0028, 1, 32'h11, ERROR);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'h88, '1);
    go();

    // kept by rst_n, cleared by hresetn
    compute_reset(12.0);
    op(STATUS_ADDR, 0, 0, OKAY, 32'h0000_0000, 32'h0000_0004);
    op(CAPTURE_DELAY_ADDR, 1, 32'h11, ERROR);
    op(STATUS_ADDR, 0, 0, OKAY, 32'h0000_0000, 32'h0000_0004);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'h88, '1);
    go();
    wait_ready();
    rd(CAPTURE_DELAY_ADDR, 32'h88);
    fabric_reset(12.0);
    hclk_cycles(4);
    rd(CAPTURE_DELAY_ADDR, 32'h0);
    write_delay(8'hC3);
endtask

// between the end of the code window and the end of the ADC window
int tail_from = -1;
int tail_to = -1;

task automatic tail_checks(input int command_edge, input int offset);
    clk_until(command_edge + offset + capture_depth + 32);
    tail_from = edge_count;
    if (irq !== 1'b0)
        fail("irq high in the tail of the ADC window");
    op(STATUS_ADDR, 0, 0, OKAY, 32'h0000_0006, 32'h0000_0007);
    op(IRQ_STATUS_ADDR, 0, 0, OKAY, 32'h0000_0000, 32'h0000_0002);
    op(ADC_BASE + 16'h7F8, 0, 0, ERROR);
    op(CODE_BASE + 16'h1FE0, 0, 0, ERROR);
    op(ADC_BASE + 16'hFF8, 0, 0, ERROR);
    op(16'h5FE0, 0, 0, ERROR);
    op(CAPTURE_DELAY_ADDR, 1, 32'h0, ERROR);
    op(CAPTURE_DEPTH_ADDR, 1, 32'h0, ERROR);
    op(CAPTURE_ADDR, 1, 32'h0, ERROR);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'(capture_delay), '1);
    go();
    tail_to = edge_count;
endtask

task automatic tail_window_check();
    if (tail_from <= capture_first + capture_depth + 16 || tail_to >= capture_first + 16 + capture_delay + capture_depth - 1)
        fail($sformatf("bench tail checks at edges %0d to %0d fell outside the tail, %0d to %0d", tail_from, tail_to,
                       capture_first + capture_depth + 16, capture_first + 16 + capture_delay + capture_depth - 1));
endtask

// one capture at delay D
task automatic delay_capture(input int delay, input int stride, input bit tail = 0, input bit write = 1);
    int command_edge;
    int clear_edge;
    if (write)
        write_delay(delay);
    start_capture(command_edge);
    if (tail)
        tail_checks(command_edge, capture_offset);
    wait_capture_timed(clear_edge);
    capture_settle(command_edge);
    completion_check(clear_edge);
    if (tail)
        tail_window_check();
    if (stride > 0)
        capture_check(0, capture_depth, stride);
    rd(CAPTURE_DELAY_ADDR, 32'(delay));
endtask

// polls STATUS back to back, irq low while busy
task automatic wait_capture_timed(output int clear_edge);
    logic [31:0] status;
    logic irq_before;
    int polls = 0;
    do begin
        irq_before = irq;
        rd_get(STATUS_ADDR, status);
        polls++;
        if (status[CAPTURE_BUSY] && irq_before !== 1'b0)
            fail("irq high before CAPTURE_BUSY fell");
        if (polls > 1200) begin
            fail("capture did not complete");
            finish_run();
        end
    end while (status[CAPTURE_BUSY]);
    clear_edge = edge_count;
    capture_running = 0;
    if (irq !== 1'b1)
        fail("irq low as CAPTURE_BUSY fell");
    rd(IRQ_STATUS_ADDR, 32'h0000_0002, 3'd2, 32'h0000_0002);
    clear_irq(32'h2);
    if (irq !== 1'b0)
        fail("irq high after the capture interrupt was cleared");
endtask

task automatic run_delay_capture_base();
    wr(IRQ_ENABLE_ADDR, 32'h2);

    // D = 0 first, for the completion lag
    delay_capture(0, 11);
    delay_capture(1, 17);
    delay_capture(100, 17);
endtask

task automatic run_delay_write();
    int command_edge;
    int clear_edge;
    wr(IRQ_ENABLE_ADDR, 32'h2);
    write_set(1, 0, 0);
    delay_capture(0, 0);

    // refused while the capture runs
    write_delay(200);
    op(CAPTURE_ADDR, 1, 32'h0);
    op(CAPTURE_DELAY_ADDR, 1, 32'h7, ERROR);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'd200, '1);
    go();
    command_edge = res_edge[0];
    capture_running = 1;
    capture_delay = 200;
    capture_depth = model_depth;
    clk_cycles(100);
    wr_err(CAPTURE_DELAY_ADDR, 32'hFF);
    rd(CAPTURE_DELAY_ADDR, 32'd200);
    tail_checks(command_edge, capture_offset);
    wait_capture_timed(clear_edge);
    capture_settle(command_edge);
    completion_check(clear_edge);
    tail_window_check();
    capture_check(0, 256, 11);

    // written in the transfer just before the CAPTURE
    op(CAPTURE_DELAY_ADDR, 1, 32'h9A);
    op(CAPTURE_ADDR, 1, 32'h0);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'h9A, '1);
    go();
    command_edge = res_edge[1];
    model_delay = 8'h9A;
    capture_running = 1;
    capture_delay = 8'h9A;
    wait_capture_timed(clear_edge);
    capture_settle(command_edge);
    completion_check(clear_edge);
    capture_check(3, 256, 11);

    // written during a load, then a capture beside the load
    start_load(0, 0);
    write_delay(3);
    delay_capture(3, 13, 0, 0);
    wait_load_done();
    clear_irq(32'h1);
    swap_and_settle(20);
endtask

// captures cut by each reset
task automatic run_delay_reset_compute();
    int command_edge;
    wr(IRQ_ENABLE_ADDR, 32'h2);
    delay_capture(0, 0);

    // rst_n late in the code window
    write_delay(180);
    start_capture(command_edge);
    clk_until(command_edge + capture_offset + 17 + 210);
    @(negedge hclk);
    compute_reset_assert();
    hclk_cycles(3);
    compute_reset_release();

    // first transfers after the release, before COMPUTE_READY
    op(CAPTURE_DELAY_ADDR, 1, 32'h11, ERROR);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'd180, '1);
    op(CAPTURE_ADDR, 1, 32'h0, ERROR);
    op(STATUS_ADDR, 0, 0, OKAY, 32'h0000_0000, 32'h0000_0007);
    go(1);
    wait_ready();
    op(STATUS_ADDR, 0, 0, OKAY, 32'h0000_0004, 32'h0000_0007);
    op(IRQ_STATUS_ADDR, 0, 0, OKAY, 32'h0, '1);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'd180, '1);
    go();
    capture_settle(command_edge, 8);
    capture_check(0, 256, 7);

    // no completion later on
    clk_until(capture_first + 16 + 180 + 255 + 60);
    rd(IRQ_STATUS_ADDR, 32'h0);
    if (irq !== 1'b0)
        fail("irq high after a capture cut by rst_n");

    // the kept delay serves the next capture
    delay_capture(180, 17, 0, 0);
endtask

task automatic run_delay_reset_fabric();
    int command_edge;
    wr(IRQ_ENABLE_ADDR, 32'h2);

    // hresetn late in the code window
    write_delay(120);
    start_capture(command_edge);
    clk_until(command_edge + capture_offset + 17 + 190);
    fabric_reset(12.0);

    // first transfers after the release are ignored
    op(CAPTURE_DELAY_ADDR, 1, 32'h33, OKAY);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'h0, '1);
    go(1);
    hclk_cycles(4);
    op(CAPTURE_DELAY_ADDR, 0, 0, OKAY, 32'h0, '1);
    op(STATUS_ADDR, 0, 0, OKAY, 32'h0000_0004, 32'h0000_0007);
    op(IRQ_STATUS_ADDR, 0, 0, OKAY, 32'h0, '1);
    op(IRQ_ENABLE_ADDR, 0, 0, OKAY, 32'h0, '1);
    go();
    wr(IRQ_ENABLE_ADDR, 32'h2);
    capture_settle(command_edge, 8 + 4 * int'(hclk_period / clk_period));
    capture_check(0, 256, 7);

    // no completion later on
    clk_until(capture_first + 16 + 120 + 255 + 60);
    rd(IRQ_STATUS_ADDR, 32'h0);
    if (irq !== 1'b0)
        fail("irq high after a capture cut by hresetn");

    // the cleared delay serves the next capture
    delay_capture(0, 17, 0, 0);
endtask
