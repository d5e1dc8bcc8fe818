--- a/tb/dpd_top_tb.sv
+++ b/tb/dpd_top_tb.sv
@@ -23,6 +23,7 @@
     localparam logic [15:0] IRQ_ENABLE_ADDR = 16'h0014;
     localparam logic [15:0] DROP_COUNT_ADDR = 16'h0018;
     localparam logic [15:0] SWAP_COUNT_ADDR = 16'h001C;
+    localparam logic [15:0] CAPTURE_DELAY_ADDR = 16'h0020;
     localparam logic [15:0] ADC_BASE = 16'h1000;
     localparam logic [15:0] CODE_BASE = 16'h2000;
 
@@ -812,7 +813,7 @@
         @(negedge hclk);
         hresetn = 1'b1;
         hclk_cycles(5);
-        read_check(ID_ADDR, {16'h4450, 8'h01, 8'(k_terms - 3)});
+        read_check(ID_ADDR, {16'h4450, 8'h02, 8'(k_terms - 3)});  // release 1.2 reads version 0x02
         wait_ready();
     endtask
 
@@ -871,29 +872,32 @@
         op_add(CODE_BASE + 16'(32 * word + 4 * slice), 0, 3'd2, 0);
     endtask
 
-    task automatic capture_add_adc(input int first, input int word, input int high);
-        logic [63:0] wanted = {15'd0, obs_value(first + 16 + word)};
+    task automatic capture_add_adc(input int first, input int word, input int high, input int delay = 0);
+        logic [63:0] wanted = {15'd0, obs_value(first + 16 + delay + word)};
         if (op_count == MAX_OPS)
             capture_flush();
         capture_wanted[op_count] = wanted[32*high +: 32];
         op_add(ADC_BASE + 16'(8 * word + 4 * high), 0, 3'd2, 0);
     endtask
 
+    int capture_first = -1;
+
     // word 0 is matched whole while locating; then word 255 whole and every stride-th word in between
-    task automatic capture_check(input int command_edge, input int stride);
+    task automatic capture_check(input int command_edge, input int stride, input int delay = 0);
         int first;
         capture_locate(command_edge, first);
+        capture_first = first;
         op_clear();
         for (int i = 0; i < 8; i++)
             capture_add_code(first, 255, i);
         for (int h = 0; h < 2; h++) begin
-            capture_add_adc(first, 0, h);
-            capture_add_adc(first, 255, h);
+            capture_add_adc(first, 0, h, delay);
+            capture_add_adc(first, 255, h, delay);
         end
         if (stride > 0)
             for (int w = 1; w < 255; w += stride) begin
                 capture_add_code(first, w, w % 8);
-                capture_add_adc(first, w, w % 2);
+                capture_add_adc(first, w, w % 2, delay);
             end
         capture_flush();
     endtask
@@ -1090,7 +1094,7 @@
         logic [31:0] data;
         bit error;
         int waits;
-        logic [31:0] id_word = {16'h4450, 8'h01, 8'(k_terms - 3)};
+        logic [31:0] id_word = {16'h4450, 8'h02, 8'(k_terms - 3)};  // release 1.2 reads version 0x02
 
         // registers
         read_check(ID_ADDR, id_word);
@@ -1108,8 +1112,8 @@
         read_check(SWAP_COUNT_ADDR, 32'h0);
 
         // every ERROR case that needs no traffic, each without effect
-        write_error(16'h0020, 32'h1, 3'd2, "unmapped");
-        read_error(16'h0020, "unmapped");
+        write_error(16'h0028, 32'h1, 3'd2, "unmapped");  // release 1.2 maps 0x0020
+        read_error(16'h0028, "unmapped");  // release 1.2 maps 0x0020
         read_error(16'h0400, "unmapped");
         read_error(16'h07FC, "unmapped");
         read_error(16'h1800, "unmapped");
@@ -1192,7 +1196,7 @@
         op_add(bank_address(0, 125, 0), 1, 3'd2, 32'h4444_4444, NONSEQ, 0, 0);
         op_add(IRQ_ENABLE_ADDR, 0, 3'd2, 0, NONSEQ);
         op_add(ID_ADDR, 1, 3'd2, 32'h0, IDLE);
-        op_add(16'h0020, 1, 3'd2, 32'h0, BUSY);
+        op_add(16'h0028, 1, 3'd2, 32'h0, BUSY);  // release 1.2 maps 0x0020
         ahb_run();
         note_bank_write(bank_address(0, 126, 0), 3'd2, 32'h1111_1111);
         note_bank_write(bank_address(0, 126, 1), 3'd2, 32'h2222_2222);
@@ -1208,7 +1212,7 @@
 
         // ERROR followed at once by the next transfer
         op_clear();
-        op_add(16'h0020, 0, 3'd2, 0);
+        op_add(16'h0028, 0, 3'd2, 0);  // release 1.2 maps 0x0020
         op_add(IRQ_ENABLE_ADDR, 1, 3'd2, 32'h1);
         op_add(16'h0024, 1, 3'd2, 32'h1);
         op_add(IRQ_ENABLE_ADDR, 0, 3'd2, 0);
@@ -1282,7 +1286,7 @@
         int ready_edge;
         bit error;
         int waits;
-        logic [31:0] id_word = {16'h4450, 8'h01, 8'(k_terms - 3)};
+        logic [31:0] id_word = {16'h4450, 8'h02, 8'(k_terms - 3)};  // release 1.2 reads version 0x02
         write_set(1, 0, 0);
         write_set(2, 0, 1);
         write_ok(IRQ_ENABLE_ADDR, 32'h3);
@@ -1611,6 +1615,390 @@
         check_counts();
     endtask
 
+    // capture delay
+
+    int capture_offset = -1;
+    int completion_base = -1000;
+
+    task automatic write_delay(input int delay);
+        write_ok(CAPTURE_DELAY_ADDR, 32'(delay));
+        read_check(CAPTURE_DELAY_ADDR, 32'(delay));
+    endtask
+
+    // polls STATUS back to back; with the capture interrupt enabled, irq stays low while CAPTURE_BUSY is high
+    task automatic wait_capture_timed(output int clear_edge, input int limit_hclk = 600);
+        logic [31:0] status;
+        logic irq_before;
+        int polls = 0;
+        do begin
+            irq_before = irq;
+            read_status(status);
+            polls = polls + 1;
+            if (status[CAPTURE_BUSY] && irq_before !== 1'b0)
+                fail("irq high before CAPTURE_BUSY fell");
+            if (polls > limit_hclk / 2) begin
+                fail("capture did not complete");
+                finish_run();
+            end
+        end while (status[CAPTURE_BUSY]);
+        clear_edge = edge_count;
+        if (irq !== 1'b1)
+            fail("irq low as CAPTURE_BUSY fell");
+        read_check(IRQ_STATUS_ADDR, 32'h2, 32'h2);
+        clear_irq(32'h2);
+        if (irq !== 1'b0)
+            fail("irq high after the capture interrupt was cleared");
+    endtask
+
+    // CAPTURE_BUSY falls only after the sample of ADC word 255, and D edges later than at D = 0
+    task automatic completion_check(input int delay, input int clear_edge);
+        int lag = clear_edge - capture_first - delay;
+        $display("capture: D = %0d, CAPTURE_BUSY seen low %0d clk edges after the first code sample",
+                 delay, clear_edge - capture_first);
+        if (clear_edge <= capture_first + 16 + delay + 255)
+            fail($sformatf("CAPTURE_BUSY low at edge %0d, before ADC word 255 was sampled at edge %0d", clear_edge,
+                           capture_first + 16 + delay + 255));
+        if (delay == 0 && completion_base < -100)
+            completion_base = lag;
+        else if (lag < completion_base - 24 || lag > completion_base + 24)
+            fail($sformatf("capture at D = %0d completed %0d clk edges after its first code sample, %0d expected",
+                           delay, clear_edge - capture_first, completion_base + delay));
+    endtask
+
+    // after the code window and before the ADC window ends: busy, no interrupt, both SRAMs and the delay refused
+    task automatic tail_checks(input int delay, input int command_edge, output int from_edge, output int to_edge);
+        while (edge_count < command_edge + capture_offset + 272 + 16)
+            @(negedge clk);
+        from_edge = edge_count;
+        if (irq !== 1'b0)
+            fail("irq high in the tail of the ADC window");
+        read_check(STATUS_ADDR, 32'h6, 32'h7);
+        read_check(IRQ_STATUS_ADDR, 32'h0, 32'h2);
+        read_error(ADC_BASE + 16'h7F8, "in the tail of the ADC window");
+        read_error(CODE_BASE + 16'h1FE0, "in the tail of the ADC window");
+        write_error(CAPTURE_DELAY_ADDR, 32'h0, 3'd2, "while CAPTURE_BUSY");
+        write_error(CAPTURE_ADDR, 32'h0, 3'd2, "while CAPTURE_BUSY");
+        read_check(CAPTURE_DELAY_ADDR, 32'(delay));
+        to_edge = edge_count;
+    endtask
+
+    task automatic tail_window_check(input int delay, input int from_edge, input int to_edge);
+        if (from_edge <= capture_first + 272 || to_edge >= capture_first + 16 + delay + 255)
+            fail($sformatf("bench tail checks at edges %0d to %0d fell outside the tail, %0d to %0d", from_edge,
+                           to_edge, capture_first + 272, capture_first + 16 + delay + 255));
+    endtask
+
+    task automatic delay_capture(input int delay, input int stride, input bit tail = 0, input bit write = 1);
+        int command_edge;
+        int clear_edge;
+        int from_edge;
+        int to_edge;
+        if (write)
+            write_delay(delay);
+        start_capture(command_edge);
+        if (tail)
+            tail_checks(delay, command_edge, from_edge, to_edge);
+        wait_capture_timed(clear_edge);
+        capture_check(command_edge, stride, delay);
+        if (capture_offset < 0)
+            capture_offset = capture_first - command_edge;
+        completion_check(delay, clear_edge);
+        if (tail)
+            tail_window_check(delay, from_edge, to_edge);
+        read_check(CAPTURE_DELAY_ADDR, 32'(delay));
+    endtask
+
+    // a capture cut by a reset: words written well before the cut are the new capture's, words due well
+    // after it keep the old capture's, and those near the cut are not checked
+    task automatic cut_capture_check(input int command_edge, input int old_first, input int old_delay,
+                                     input int delay, input int cut_edge, input int margin);
+        int first;
+        int counts [4] = '{0, 0, 0, 0};
+        capture_locate(command_edge, first);
+        capture_first = first;
+        if (stream_vector(first) === stream_vector(old_first))
+            fail("bench cannot tell the old capture from the new one");
+        op_clear();
+        for (int w = 0; w < 256; w += 3) begin
+            int code_write = first + 17 + w;
+            int adc_write = first + 17 + delay + w;
+            if (code_write <= cut_edge - 4) begin
+                capture_add_code(first, w, w % 8);
+                counts[0]++;
+            end else if (code_write >= cut_edge + margin) begin
+                capture_add_code(old_first, w, w % 8);
+                counts[1]++;
+            end
+            if (adc_write <= cut_edge - 4) begin
+                capture_add_adc(first, w, w % 2, delay);
+                counts[2]++;
+            end else if (adc_write >= cut_edge + margin) begin
+                capture_add_adc(old_first, w, w % 2, old_delay);
+                counts[3]++;
+            end
+        end
+        capture_flush();
+        $display("capture: cut at edge %0d, %0d and %0d code words, %0d and %0d ADC words checked new and old",
+                 cut_edge - first, counts[0], counts[1], counts[2], counts[3]);
+        if (counts[0] < 4 || counts[1] < 4 || counts[2] < 4 || counts[3] < 4)
+            fail("bench cut the capture outside one of its windows");
+    endtask
+
+    task automatic run_delay_register();
+        logic [31:0] id_word = {16'h4450, 8'h02, 8'(k_terms - 3)};
+        exact_waits = 1;
+
+        // version and reset value
+        read_check(ID_ADDR, id_word);
+        read_check(ID_ADDR + 16'h1, id_word, 32'hFFFF_FFFF, 3'd0);
+        read_check(ID_ADDR, id_word, 32'hFFFF_FFFF, 3'd1);
+        read_check(CAPTURE_DELAY_ADDR, 32'h0);
+
+        // each bit alone, then bits 31:8 dropped
+        for (int b = 0; b < 8; b++)
+            write_delay(1 << b);
+        write_ok(CAPTURE_DELAY_ADDR, 32'hFFFF_FFFF);
+        read_check(CAPTURE_DELAY_ADDR, 32'hFF);
+        write_ok(CAPTURE_DELAY_ADDR, 32'hFFFF_FF00);
+        read_check(CAPTURE_DELAY_ADDR, 32'h0);
+        write_ok(CAPTURE_DELAY_ADDR, 32'h1234_5678);
+        read_check(CAPTURE_DELAY_ADDR, 32'h78);
+        write_delay(8'hA5);
+
+        // narrow writes refused, reads of any size return the whole word
+        write_error(CAPTURE_DELAY_ADDR, 32'h5A, 3'd0, "byte write to CAPTURE_DELAY");
+        write_error(CAPTURE_DELAY_ADDR + 16'h1, 32'h5A00, 3'd0, "byte write to CAPTURE_DELAY");
+        write_error(CAPTURE_DELAY_ADDR + 16'h3, 32'h5A00_0000, 3'd0, "byte write to CAPTURE_DELAY");
+        write_error(CAPTURE_DELAY_ADDR, 32'h5A, 3'd1, "halfword write to CAPTURE_DELAY");
+        write_error(CAPTURE_DELAY_ADDR + 16'h2, 32'h005A_0000, 3'd1, "halfword write to CAPTURE_DELAY");
+        write_error(CAPTURE_DELAY_ADDR + 16'h2, 32'h5A, 3'd2, "unaligned word write");
+        write_error(CAPTURE_DELAY_ADDR, 32'h5A, 3'd3, "doubleword write");
+        read_check(CAPTURE_DELAY_ADDR, 32'hA5);
+        for (int a = 0; a < 4; a++)
+            read_check(CAPTURE_DELAY_ADDR + 16'(a), 32'hA5, 32'hFFFF_FFFF, 3'd0);
+        read_check(CAPTURE_DELAY_ADDR, 32'hA5, 32'hFFFF_FFFF, 3'd1);
+        read_check(CAPTURE_DELAY_ADDR + 16'h2, 32'hA5, 32'hFFFF_FFFF, 3'd1);
+        read_error(CAPTURE_DELAY_ADDR + 16'h1, "unaligned halfword", 3'd1);
+        read_error(CAPTURE_DELAY_ADDR, "for a doubleword", 3'd3);
+
+        // neighbours and aliases stay unmapped, and the other registers are apart
+        write_error(16'h0024, 32'h3C, 3'd2, "unmapped");
+        write_error(16'h0028, 32'h3C, 3'd2, "unmapped");
+        write_error(16'h0030, 32'h3C, 3'd2, "unmapped");
+        write_error(16'h0060, 32'h3C, 3'd2, "unmapped");
+        write_error(16'h00A0, 32'h3C, 3'd2, "unmapped");
+        write_error(16'h0120, 32'h3C, 3'd2, "unmapped");
+        write_error(16'h0420, 32'h3C, 3'd2, "unmapped");
+        write_error(16'h4020, 32'h3C, 3'd2, "unmapped");
+        write_error(16'h8020, 32'h3C, 3'd2, "unmapped");
+        read_error(16'h0024, "unmapped");
+        read_error(16'h0028, "unmapped");
+        read_error(16'h0060, "unmapped");
+        read_error(16'h4020, "unmapped");
+        read_check(CAPTURE_DELAY_ADDR, 32'hA5);
+        write_ok(IRQ_ENABLE_ADDR, 32'h3);
+        write_delay(8'h3C);
+        read_check(IRQ_ENABLE_ADDR, 32'h3);
+        write_ok(IRQ_ENABLE_ADDR, 32'h0);
+        read_check(CAPTURE_DELAY_ADDR, 32'h3C);
+        read_check(STATUS_ADDR, 32'h4);
+        read_check(IRQ_STATUS_ADDR, 32'h0);
+        read_check(LOAD_ADDR, 32'h0);
+        read_check(CAPTURE_ADDR, 32'h0);
+
+        // back to back with a read of each write and an ERROR between
+        op_clear();
+        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h77);
+        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
+        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h88);
+        op_add(ID_ADDR, 0, 3'd2, 0);
+        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
+        op_add(16'h0028, 1, 3'd2, 32'h11);
+        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
+        ahb_run();
+        for (int i = 0; i < 7; i++)
+            if (result_error[i] != (i == 5) || (i != 5 && result_waits[i] != 0))
+                fail($sformatf("back-to-back transfer %0d to 0x%04h: error %0d, %0d wait states", i, op_addr[i],
+                               result_error[i], result_waits[i]));
+        if (result_data[1] !== 32'h77 || result_data[3] !== id_word || result_data[4] !== 32'h88
+            || result_data[6] !== 32'h88)
+            fail($sformatf("back-to-back reads returned %h %h %h %h", result_data[1], result_data[3],
+                           result_data[4], result_data[6]));
+
+        // rst_n keeps the register and refuses writes until COMPUTE_READY, hresetn clears it
+        compute_reset(12.0);
+        op_clear();
+        op_add(STATUS_ADDR, 0, 3'd2, 0);
+        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h11);
+        op_add(STATUS_ADDR, 0, 3'd2, 0);
+        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
+        ahb_run();
+        if (result_error[0] || result_data[0][COMPUTE_READY] !== 1'b0 || !result_error[1] || result_error[2]
+            || result_data[2][COMPUTE_READY] !== 1'b0 || result_error[3] || result_data[3] !== 32'h88)
+            fail($sformatf("CAPTURE_DELAY write before COMPUTE_READY: error %0d %0d %0d %0d, STATUS 0x%08h 0x%08h, read 0x%08h",
+                           result_error[0], result_error[1], result_error[2], result_error[3], result_data[0],
+                           result_data[2], result_data[3]));
+        wait_ready();
+        read_check(CAPTURE_DELAY_ADDR, 32'h88);
+        fabric_reset(12.0);
+        hclk_cycles(4);
+        read_check(CAPTURE_DELAY_ADDR, 32'h0);
+        write_delay(8'hC3);
+    endtask
+
+    task automatic run_delay_capture();
+        write_ok(IRQ_ENABLE_ADDR, 32'h2);
+
+        // D = 0 gives release 1.1's words and the completion time that the others are measured from
+        delay_capture(0, capture_stride);
+        delay_capture(1, 3);
+        delay_capture(100, 5);
+        delay_capture(255, 3, 1);
+    endtask
+
+    task automatic run_delay_write();
+        int command_edge;
+        int clear_edge;
+        int from_edge;
+        int to_edge;
+        write_ok(IRQ_ENABLE_ADDR, 32'h2);
+        write_set(1, 0, 0);
+        delay_capture(0, 0);
+
+        // refused from the transfer after the CAPTURE to the end of the ADC window
+        write_delay(200);
+        op_clear();
+        op_add(CAPTURE_ADDR, 1, 3'd2, 32'h0);
+        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h7);
+        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
+        command_edge = edge_count - 3;
+        ahb_run();
+        if (result_error[0] || !result_error[1] || result_error[2] || result_data[2] !== 32'd200)
+            fail($sformatf("CAPTURE, then CAPTURE_DELAY write and read: error %0d %0d %0d, read 0x%08h",
+                           result_error[0], result_error[1], result_error[2], result_data[2]));
+        clk_cycles(100);
+        write_error(CAPTURE_DELAY_ADDR, 32'hFF, 3'd2, "while CAPTURE_BUSY");
+        read_check(CAPTURE_DELAY_ADDR, 32'd200);
+        tail_checks(200, command_edge, from_edge, to_edge);
+        wait_capture_timed(clear_edge);
+        capture_check(command_edge, 5, 200);
+        completion_check(200, clear_edge);
+        tail_window_check(200, from_edge, to_edge);
+
+        // written in the transfer just before the CAPTURE
+        op_clear();
+        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h9A);
+        op_add(CAPTURE_ADDR, 1, 3'd2, 32'h0);
+        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
+        command_edge = edge_count - 3;
+        ahb_run();
+        if (result_error[0] || result_error[1] || result_error[2] || result_data[2] !== 32'h9A)
+            fail($sformatf("CAPTURE_DELAY write, then CAPTURE: error %0d %0d %0d, read 0x%08h",
+                           result_error[0], result_error[1], result_error[2], result_data[2]));
+        wait_capture_timed(clear_edge);
+        capture_check(command_edge, 5, 8'h9A);
+        completion_check(8'h9A, clear_edge);
+
+        // written during a load, then a capture beside the load
+        start_load(0, 0);
+        write_delay(3);
+        delay_capture(3, 7, 0, 0);
+        wait_load_done();
+        clear_irq(32'h1);
+        swap_and_settle(20);
+    endtask
+
+    task automatic run_delay_reset_compute();
+        int command_edge;
+        int old_first;
+        int cut_edge;
+        write_ok(IRQ_ENABLE_ADDR, 32'h2);
+        delay_capture(0, 0);
+        old_first = capture_first;
+
+        // rst_n alone at the minimum length, late in the code window and early in the ADC window
+        write_delay(180);
+        start_capture(command_edge);
+        while (edge_count < command_edge + capture_offset + 17 + 210)
+            @(negedge clk);
+        @(negedge hclk);
+        compute_reset_assert();
+        cut_edge = edge_count;
+        hclk_cycles(3);
+        compute_reset_release();
+
+        // first transfers after the release, before COMPUTE_READY
+        op_clear();
+        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h11);
+        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
+        op_add(CAPTURE_ADDR, 1, 3'd2, 32'h0);
+        op_add(STATUS_ADDR, 0, 3'd2, 0);
+        ahb_run(1);
+        if (!result_error[0] || result_error[1] || result_data[1] !== 32'd180 || !result_error[2]
+            || result_error[3] || result_data[3][2:0] !== 3'b000)
+            fail($sformatf("first transfers after rst_n rose: error %0d %0d %0d %0d, CAPTURE_DELAY 0x%08h, STATUS 0x%08h",
+                           result_error[0], result_error[1], result_error[2], result_error[3], result_data[1],
+                           result_data[3]));
+        wait_ready();
+        read_check(STATUS_ADDR, 32'h4, 32'h7);
+        read_check(IRQ_STATUS_ADDR, 32'h0);
+        read_check(CAPTURE_DELAY_ADDR, 32'd180);
+        cut_capture_check(command_edge, old_first, 0, 180, cut_edge, 8);
+
+        // no completion later on
+        while (edge_count < capture_first + 16 + 180 + 255 + 60)
+            @(negedge clk);
+        read_check(IRQ_STATUS_ADDR, 32'h0);
+        if (irq !== 1'b0)
+            fail("irq high after a capture cut by rst_n");
+
+        // the kept delay serves the next capture
+        delay_capture(180, 5, 0, 0);
+    endtask
+
+    task automatic run_delay_reset_fabric();
+        int command_edge;
+        int old_first;
+        int cut_edge;
+        write_ok(IRQ_ENABLE_ADDR, 32'h2);
+        delay_capture(0, 0);
+        old_first = capture_first;
+
+        // hresetn alone at the minimum length, late in the code window and inside the ADC window
+        write_delay(120);
+        start_capture(command_edge);
+        while (edge_count < command_edge + capture_offset + 17 + 190)
+            @(negedge clk);
+        cut_edge = edge_count;
+        fabric_reset(12.0);
+
+        // first transfers after the release are ignored
+        op_clear();
+        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h33);
+        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
+        ahb_run(1);
+        if (result_error[0] || result_error[1] || result_data[1] !== 32'h0)
+            fail($sformatf("first transfers after hresetn rose: error %0d %0d, CAPTURE_DELAY 0x%08h",
+                           result_error[0], result_error[1], result_data[1]));
+        hclk_cycles(4);
+        read_check(CAPTURE_DELAY_ADDR, 32'h0);
+        read_check(STATUS_ADDR, 32'h4, 32'h7);
+        read_check(IRQ_STATUS_ADDR, 32'h0);
+        read_check(IRQ_ENABLE_ADDR, 32'h0);
+        write_ok(IRQ_ENABLE_ADDR, 32'h2);
+        cut_capture_check(command_edge, old_first, 0, 120, cut_edge, 40);
+
+        // no completion later on
+        while (edge_count < capture_first + 16 + 120 + 255 + 60)
+            @(negedge clk);
+        read_check(IRQ_STATUS_ADDR, 32'h0);
+        if (irq !== 1'b0)
+            fail("irq high after a capture cut by hresetn");
+
+        // the cleared delay serves the next capture
+        delay_capture(0, 5, 0, 0);
+    endtask
+
     // main
 
     initial begin
@@ -1662,6 +2050,16 @@
             "reset_compute": run_reset_compute();
             "reset_fabric": run_reset_fabric();
             "reset_sweep": run_reset_sweep();
+            "delay_register": run_delay_register();
+            "delay_capture": run_delay_capture();
+            "delay_write": run_delay_write();
+            "delay_reset_compute": run_delay_reset_compute();
+            "delay_reset_fabric": run_delay_reset_fabric();
+            // both resets in one run, since sign-off takes at most 12 bench runs
+            "delay_resets": begin
+                run_delay_reset_compute();
+                run_delay_reset_fabric();
+            end
             default: fail({"unknown test ", test_name});
         endcase
         clk_cycles(16);
