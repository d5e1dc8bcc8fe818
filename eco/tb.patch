--- a/tb/dpd_top_tb.sv
+++ b/tb/dpd_top_tb.sv
@@ -178,6 +178,13 @@
     int first_checked = -1;
     int last_checked = -1;
     int accept_log [$];
+    realtime last_rise = 0.0;
+    int capture_from = -1;
+    int capture_to = -1;
+    int tally_first = -1;
+    int tally_last = -1;
+    logic [7:0] tally_set = NONE;
+    int tally_vectors = 0;
 
     // failures and the end of a run
     task automatic fail(input string message);
@@ -235,9 +242,10 @@
         int index;
         edge_count = edge_count + 1;
         index = edge_count;
+        last_rise = $realtime;
 
         if (frame_strobe === 1'b1 && !(rst_n === 1'b0 || index <= ignore_until)) begin
-            if (index - last_accept <= 15 || load_running) begin
+            if (index - last_accept <= 15 || load_running || (index >= capture_from && index <= capture_to)) begin
                 shadow_drops = shadow_drops + 1;
             end else begin
                 last_accept = index;
@@ -284,6 +292,13 @@
                                    $signed(expected_code(alternate, vector, p)), alternate) : "",
                                $signed(seen)));
         end
+        if (vector >= tally_first && vector <= tally_last) begin
+            tally_vectors = tally_vectors + 1;
+            for (int p = 0; p < PHASES; p++)
+                if (schedule_primary[(vector % RING) * PHASES + p] != tally_set)
+                    fail($sformatf("bench model gives set %0d to vector %0d on phase %0d, set %0d expected",
+                                   schedule_primary[(vector % RING) * PHASES + p], vector, p, tally_set));
+        end
         if (first_checked < 0)
             first_checked = vector;
         last_checked = vector;
@@ -350,6 +365,7 @@
         pending_swap_edge = -1;
         load_running = 0;
         last_accept = -1000;
+        capture_to = -1;
         shadow_swaps = 0;
         shadow_drops = 0;
     endtask
@@ -813,7 +829,7 @@
         @(negedge hclk);
         hresetn = 1'b1;
         hclk_cycles(5);
-        read_check(ID_ADDR, {16'h4450, 8'h02, 8'(k_terms - 3)});  // release 1.2 reads version 0x02
+        read_check(ID_ADDR, {16'h4450, 8'h03, 8'(k_terms - 3)});  // release 2.2 reads version 0x03
         wait_ready();
     endtask
 
@@ -1094,7 +1110,7 @@
         logic [31:0] data;
         bit error;
         int waits;
-        logic [31:0] id_word = {16'h4450, 8'h02, 8'(k_terms - 3)};  // release 1.2 reads version 0x02
+        logic [31:0] id_word = {16'h4450, 8'h03, 8'(k_terms - 3)};  // release 2.2 reads version 0x03
 
         // registers
         read_check(ID_ADDR, id_word);
@@ -1286,7 +1302,7 @@
         int ready_edge;
         bit error;
         int waits;
-        logic [31:0] id_word = {16'h4450, 8'h02, 8'(k_terms - 3)};  // release 1.2 reads version 0x02
+        logic [31:0] id_word = {16'h4450, 8'h03, 8'(k_terms - 3)};  // release 2.2 reads version 0x03
         write_set(1, 0, 0);
         write_set(2, 0, 1);
         write_ok(IRQ_ENABLE_ADDR, 32'h3);
@@ -1745,7 +1761,7 @@
     endtask
 
     task automatic run_delay_register();
-        logic [31:0] id_word = {16'h4450, 8'h02, 8'(k_terms - 3)};
+        logic [31:0] id_word = {16'h4450, 8'h03, 8'(k_terms - 3)};  // release 2.2 reads version 0x03
         exact_waits = 1;
 
         // version and reset value
@@ -1999,6 +2015,344 @@
         delay_capture(0, 5, 0, 0);
     endtask
 
+    // frame strobes in a capture
+
+    int enable_offset = -1;
+    int drops_seen = 0;
+    int swaps_seen = 0;
+    int shadow_drops_seen = 0;
+    int shadow_swaps_seen = 0;
+
+    task automatic clk_until(input int wanted_edge);
+        while (edge_count < wanted_edge)
+            @(negedge clk);
+    endtask
+
+    function automatic string offset_text(input int offset);
+        return offset < 0 ? $sformatf("- %0d", -offset) : $sformatf("+ %0d", offset);
+    endfunction
+
+    task automatic strobe_on(input int strobe_edge);
+        if (strobe_edge - edge_count < 2 || strobe_edge - edge_count > 250)
+            fail($sformatf("bench strobe at edge %0d scheduled outside its ring", strobe_edge));
+        else
+            strobe_ring[strobe_edge % 256] = 1;
+    endtask
+
+    // compares the counters' steps since the last call with the rule's, and the bench model's with both
+    task automatic counts_step(input string what, input int drops, input int swaps);
+        logic [31:0] drop_count;
+        logic [31:0] swap_count;
+        read_word(DROP_COUNT_ADDR, drop_count);
+        read_word(SWAP_COUNT_ADDR, swap_count);
+        if (shadow_drops - shadow_drops_seen != drops || shadow_swaps - shadow_swaps_seen != swaps)
+            fail($sformatf("%s: bench model counted %0d drops and %0d swaps, %0d and %0d expected", what,
+                           shadow_drops - shadow_drops_seen, shadow_swaps - shadow_swaps_seen, drops, swaps));
+        if (int'(drop_count) - drops_seen != drops || int'(swap_count) - swaps_seen != swaps)
+            fail($sformatf("%s: DROP_COUNT %0d to %0d and SWAP_COUNT %0d to %0d, steps of %0d and %0d expected",
+                           what, drops_seen, drop_count, swaps_seen, swap_count, drops, swaps));
+        drops_seen = int'(drop_count);
+        swaps_seen = int'(swap_count);
+        shadow_drops_seen = shadow_drops;
+        shadow_swaps_seen = shadow_swaps;
+    endtask
+
+    // takes the counters as they stand, which must be the bench model's
+    task automatic counts_mark();
+        check_counts();
+        drops_seen = shadow_drops & 16'hFFFF;
+        swaps_seen = shadow_swaps & 16'hFFFF;
+        shadow_drops_seen = shadow_drops;
+        shadow_swaps_seen = shadow_swaps;
+    endtask
+
+    // the counters restart from 0 at rst_n
+    task automatic counts_cleared();
+        drops_seen = 0;
+        swaps_seen = 0;
+        shadow_drops_seen = 0;
+        shadow_swaps_seen = 0;
+    endtask
+
+    // A falling hclk edge 0.3 to 0.5 of a clk period after a rising clk edge keeps every hclk edge
+    // of the CAPTURE transfer and its crossing clear of the clk edges, so the enable rises a fixed
+    // number of edges after it.
+    task automatic align_phase();
+        int tries = 0;
+        do begin
+            @(negedge hclk);
+            tries = tries + 1;
+            if (tries > 24) begin
+                fail("bench found no falling hclk edge at the planned clk phase");
+                finish_run();
+            end
+        end while ($realtime - last_rise < 0.3 * clk_period || $realtime - last_rise >= 0.5 * clk_period);
+    endtask
+
+    // edge e from a capture at the aligned phase, as n0 - 16 with n0 from code word 0
+    task automatic capture_calibrate();
+        int align_edge;
+        int command_edge;
+        int first;
+        write_delay(0);
+        align_phase();
+        align_edge = edge_count;
+        start_capture(command_edge);
+        wait_capture_done();
+        clear_irq(32'h2);
+        capture_locate(command_edge, first);
+        enable_offset = first - 16 - align_edge;
+        $display("strobes: capture enable rises %0d clk edges after the aligned hclk edge", enable_offset);
+        if (enable_offset < 10)
+            fail($sformatf("capture enable rises %0d clk edges after the aligned hclk edge, too early for the bench",
+                           enable_offset));
+    endtask
+
+    // the caller plans its first strobes and calls start_capture at once
+    task automatic capture_plan(input int delay, output int rise_edge);
+        if (enable_offset < 0)
+            capture_calibrate();
+        write_delay(delay);
+        align_phase();
+        rise_edge = edge_count + enable_offset;
+        capture_from = rise_edge;
+        capture_to = rise_edge + 288 + delay;
+    endtask
+
+    task automatic capture_confirm(input int command_edge, input int rise_edge);
+        int first;
+        capture_locate(command_edge, first);
+        if (first - 16 != rise_edge)
+            fail($sformatf("capture enable rose at edge %0d by code word 0, the bench planned its strobes for edge %0d",
+                           first - 16, rise_edge));
+    endtask
+
+    // every vector of the code window, or of a stretch after a swap, checked under one set
+    task automatic tally_start(input int first, input int last, input logic [7:0] set);
+        tally_first = first;
+        tally_last = last;
+        tally_set = set;
+        tally_vectors = 0;
+    endtask
+
+    task automatic tally_end(input string what);
+        clk_until(tally_last + 13);
+        if (tally_vectors != tally_last - tally_first + 1)
+            fail($sformatf("%s: %0d vectors checked under set %0d, %0d expected", what, tally_vectors, tally_set,
+                           tally_last - tally_first + 1));
+        tally_first = -1;
+        tally_last = -1;
+    endtask
+
+    int edge_delays [3] = '{0, 3, 255};
+
+    // one strobe, accepted
+    task automatic strobe_edge_accept();
+        int strobe_edge = edge_count + 4;
+        strobe_on(strobe_edge);
+        clk_until(strobe_edge + 2);
+        counts_step($sformatf("strobe at edge %0d", strobe_edge), 0, 1);
+    endtask
+
+    // one strobe near the enable's rise and one near its fall, 289 edges apart
+    task automatic edge_capture(input int delay, input int rise, input int fall);
+        int rise_edge;
+        int fall_edge;
+        int command_edge;
+        capture_plan(delay, rise_edge);
+        strobe_on(rise_edge + rise);
+        start_capture(command_edge);
+        clk_until(rise_edge + rise + 2);
+        counts_step($sformatf("strobe at e %s, D = %0d", offset_text(rise), delay), rise >= 0, rise < 0);
+        fall_edge = rise_edge + 289 + delay;
+        clk_until(fall_edge + fall - 40);
+        strobe_on(fall_edge + fall);
+        clk_until(fall_edge + fall + 2);
+        counts_step($sformatf("strobe at e + 289 + D %s, D = %0d", offset_text(fall), delay), fall < 0, fall >= 0);
+        wait_capture_done();
+        clear_irq(32'h2);
+        capture_confirm(command_edge, rise_edge);
+    endtask
+
+    task automatic run_strobe_edges();
+        counts_mark();
+        capture_calibrate();
+        foreach (edge_delays[i])
+            for (int offset = -2; offset <= 2; offset++)
+                edge_capture(edge_delays[i], offset, offset);
+        check_counts();
+    endtask
+
+    // a completed load, then a capture with strobes throughout: one set for the code window, the new one after it
+    task automatic run_strobe_capture();
+        int rise_edge;
+        int command_edge;
+        int strobe_edge;
+        int delay = 3;
+        int middle [4] = '{150, 200, 271, 288 + delay};
+        write_set(1, 0, 0);
+        write_set(2, 0, 1);
+        load_and_swap(0, 0, 30);
+        start_load(0, 1);
+        wait_load_done();
+        clear_irq(32'h1);
+        counts_mark();
+
+        capture_plan(delay, rise_edge);
+        strobe_on(rise_edge + 4);
+        strobe_on(rise_edge + 40);
+        start_capture(command_edge);
+        tally_start(rise_edge + 16, rise_edge + 16 + 255, 8'd1);
+        clk_until(rise_edge + 42);
+        counts_step("strobes at e + 4 and e + 40", 2, 0);
+        foreach (middle[i])
+            strobe_on(rise_edge + middle[i]);
+        clk_until(rise_edge + 288 + delay + 2);
+        counts_step("strobes at e + 150, e + 200, e + 271 and e + 288 + D", 4, 0);
+        tally_end("code window of a capture with strobes");
+        wait_capture_done();
+        clear_irq(32'h2);
+
+        // after the capture: a swap, a drop in its window, a swap 16 edges on
+        strobe_on(edge_count + 4);
+        strobe_edge = edge_count + 4;
+        tally_start(strobe_edge + 12, strobe_edge + 12 + 63, 8'd2);
+        strobe_on(strobe_edge + 5);
+        strobe_on(strobe_edge + 16);
+        clk_until(strobe_edge + 18);
+        counts_step("strobes after the capture at f, f + 5 and f + 16", 1, 2);
+        tally_end("vectors after the first swap behind a capture");
+        capture_confirm(command_edge, rise_edge);
+        check_counts();
+    endtask
+
+    // overlaps with a swap window, a load and each reset
+    task automatic run_strobe_cases();
+        int rise_edge;
+        int command_edge;
+        int edges [$];
+        write_set(1, 0, 0);
+        write_set(3, 1, 0);
+        write_set(4, 1, 1);
+        counts_mark();
+
+        // accepted at e - 3: the swap comes before the code window, its window drops e - 2 to e + 12
+        start_load(1, 0);
+        wait_load_done();
+        clear_irq(32'h1);
+        capture_plan(0, rise_edge);
+        edges = '{-3, -2, 0, 12, 13};
+        foreach (edges[i])
+            strobe_on(rise_edge + edges[i]);
+        start_capture(command_edge);
+        tally_start(rise_edge + 16, rise_edge + 16 + 255, 8'd3);
+        clk_until(rise_edge + 15);
+        counts_step("strobes at e - 3, e - 2, e, e + 12 and e + 13", 4, 1);
+        tally_end("code window behind a swap at e - 3");
+        wait_capture_done();
+        clear_irq(32'h2);
+        capture_confirm(command_edge, rise_edge);
+
+        // accepted at e - 8: its window drops the strobe at e - 1, both rules the one at e + 7
+        start_load(1, 1);
+        wait_load_done();
+        clear_irq(32'h1);
+        capture_plan(0, rise_edge);
+        edges = '{-8, -1, 7, 8};
+        foreach (edges[i])
+            strobe_on(rise_edge + edges[i]);
+        start_capture(command_edge);
+        tally_start(rise_edge + 16, rise_edge + 16 + 255, 8'd4);
+        clk_until(rise_edge + 10);
+        counts_step("strobes at e - 8, e - 1, e + 7 and e + 8", 3, 1);
+        tally_end("code window behind a swap at e - 8");
+        wait_capture_done();
+        clear_irq(32'h2);
+        capture_confirm(command_edge, rise_edge);
+
+        // a load from before the capture to inside it: each strobe counted once, the first after the capture swaps
+        start_load(0, 0);
+        capture_plan(40, rise_edge);
+        start_capture(command_edge);
+        tally_start(rise_edge + 16, rise_edge + 16 + 255, 8'd4);
+        clk_until(rise_edge + 40);
+        strobe_on(rise_edge + 60);
+        clk_until(rise_edge + 62);
+        counts_step("strobe at e + 60 in a load and a capture", 1, 0);
+        read_check(STATUS_ADDR, 32'h3, 32'h3);
+        wait_load_done();
+        clear_irq(32'h1);
+        if (edge_count > rise_edge + 300)
+            fail($sformatf("bench saw the load end at e + %0d, after its last strobe in the capture", edge_count - rise_edge));
+        tally_end("code window with a load running");
+        strobe_on(rise_edge + 310);
+        strobe_on(rise_edge + 289 + 40);
+        tally_start(rise_edge + 289 + 40 + 12, rise_edge + 289 + 40 + 12 + 31, 8'd1);
+        clk_until(rise_edge + 289 + 40 + 2);
+        counts_step("strobes at e + 310 and e + 289 + D after the load ended", 1, 1);
+        tally_end("vectors after the swap at e + 289 + D");
+        wait_capture_done();
+        clear_irq(32'h2);
+        capture_confirm(command_edge, rise_edge);
+
+        // a load from inside the capture to after it drops the strobe at e + 289 + D
+        capture_plan(0, rise_edge);
+        start_capture(command_edge);
+        clk_until(rise_edge + 100);
+        start_load(1, 0);
+        clk_until(rise_edge + 180);
+        strobe_on(rise_edge + 200);
+        clk_until(rise_edge + 260);
+        strobe_on(rise_edge + 289);
+        strobe_on(rise_edge + 330);
+        clk_until(rise_edge + 332);
+        read_check(STATUS_ADDR, 32'h1, 32'h3);
+        counts_step("strobes at e + 200, e + 289 + D and e + 330 in a load", 3, 0);
+        wait_load_done();
+        clear_irq(32'h1);
+        wait_capture_done();
+        clear_irq(32'h2);
+        strobe_edge_accept();
+        capture_confirm(command_edge, rise_edge);
+
+        // rst_n in a capture: ignored in reset and in the tile reset hold, accepted once ready, counted from 0
+        capture_plan(200, rise_edge);
+        strobe_on(rise_edge + 30);
+        start_capture(command_edge);
+        clk_until(rise_edge + 32);
+        counts_step("strobe at e + 30, D = 200", 1, 0);
+        @(negedge clk);
+        compute_reset_assert();
+        strobe_on(edge_count + 4);
+        #(12.0);
+        compute_reset_release();
+        strobe_on(edge_count + 10);
+        wait_ready();
+        read_check(STATUS_ADDR, 32'h4, 32'h7);
+        if (edge_count + 20 > rise_edge + 288 + 200)
+            fail($sformatf("bench reached e + %0d after rst_n, past the capture's strobe window", edge_count - rise_edge));
+        counts_cleared();
+        strobe_edge_accept();
+        read_check(IRQ_STATUS_ADDR, 32'h0, 32'h2);
+        capture_confirm(command_edge, rise_edge);
+
+        // hresetn in a capture: the counters keep counting, and the capture's strobe window ends with it
+        capture_plan(200, rise_edge);
+        strobe_on(rise_edge + 30);
+        start_capture(command_edge);
+        clk_until(rise_edge + 32);
+        counts_step("strobe at e + 30, D = 200", 1, 0);
+        fabric_reset(12.0);
+        hclk_cycles(4);
+        capture_to = -1;
+        read_check(STATUS_ADDR, 32'h4, 32'h7);
+        if (edge_count + 20 > rise_edge + 288 + 200)
+            fail($sformatf("bench reached e + %0d after hresetn, past the capture's strobe window", edge_count - rise_edge));
+        strobe_edge_accept();
+        capture_confirm(command_edge, rise_edge);
+        check_counts();
+    endtask
+
     // main
 
     initial begin
@@ -2056,6 +2410,20 @@
             "delay_reset_compute": run_delay_reset_compute();
             "delay_reset_fabric": run_delay_reset_fabric();
             // both resets in one run, since sign-off takes at most 12 bench runs
+            // the strobe tests and the delay register's share runs to stay within the twelve
+            "strobe_edges": run_strobe_edges();
+            "strobe_capture": run_strobe_capture();
+            "strobe_cases": run_strobe_cases();
+            "capture_strobes": begin
+                run_strobe_edges();
+                run_strobe_capture();
+                run_strobe_cases();
+            end
+            "delay_register_write": begin
+                run_delay_register();
+                exact_waits = 0;
+                run_delay_write();
+            end
             "delay_resets": begin
                 run_delay_reset_compute();
                 run_delay_reset_fabric();
