`timescale 1ns/1ps

module dpd_top_tb;

    localparam int PHASES = 16;
    localparam int MAX_RANDOM = 4096;
    localparam int MAX_EXTREME = 1024;
    localparam int MAX_SETS = 12;
    localparam int MAX_RANDOM_SETS = 6;
    localparam int MAX_SET_WORDS = 42;
    localparam int RING = 64;
    localparam int MAX_OPS = 96;

    localparam logic [7:0] UNITY = 8'd0;
    localparam logic [7:0] NONE = 8'hFF;
    localparam logic [7:0] UNKNOWN = 8'hFE;

    localparam logic [15:0] ID_ADDR = 16'h0000;
    localparam logic [15:0] STATUS_ADDR = 16'h0004;
    localparam logic [15:0] LOAD_ADDR = 16'h0008;
    localparam logic [15:0] CAPTURE_ADDR = 16'h000C;
    localparam logic [15:0] IRQ_STATUS_ADDR = 16'h0010;
    localparam logic [15:0] IRQ_ENABLE_ADDR = 16'h0014;
    localparam logic [15:0] DROP_COUNT_ADDR = 16'h0018;
    localparam logic [15:0] SWAP_COUNT_ADDR = 16'h001C;
    localparam logic [15:0] CAPTURE_DELAY_ADDR = 16'h0020;
    localparam logic [15:0] ADC_BASE = 16'h1000;
    localparam logic [15:0] CODE_BASE = 16'h2000;

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] BUSY = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ = 2'b11;

    localparam int LOAD_BUSY = 0;
    localparam int CAPTURE_BUSY = 1;
    localparam int COMPUTE_READY = 2;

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
    logic [2:0] ahb_hburst = 3'd0;
    logic [3:0] ahb_hprot = 4'b0011;
    logic [31:0] ahb_hwdata = '0;
    wire  ahb_hready;
    wire  ahb_hreadyout;
    wire  [31:0] ahb_hrdata;
    wire  ahb_hresp;
    wire  irq;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [17:0] scan_in = '0;
    wire  [17:0] scan_out;

    // another slave's data phase on the shared bus
    logic other_phase = 1'b0;
    logic other_ready = 1'b1;
    assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

    dpd_top dut (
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

    ahb_slave_checker ahb_check (
        .hclk(hclk),
        .hresetn(hresetn),
        .hsel(ahb_hsel),
        .htrans(ahb_htrans),
        .hready(ahb_hready),
        .hreadyout(ahb_hreadyout),
        .hresp(ahb_hresp),
        .hrdata(ahb_hrdata),
        .irq(irq)
    );

    // cases from the generator
    logic [31:0]  params [0:7];
    logic [223:0] random_codes [0:MAX_RANDOM-1];
    logic [223:0] random_expect [0:MAX_RANDOM*MAX_RANDOM_SETS-1];
    logic [223:0] extreme_codes [0:MAX_EXTREME-1];
    logic [223:0] extreme_expect [0:MAX_EXTREME*MAX_SETS-1];
    logic [63:0]  set_words [0:MAX_SETS*MAX_SET_WORDS-1];

    int k_terms;
    int random_length;
    int extreme_length;
    int random_sets;
    int total_sets;
    int words_per_set;

    string test_name = "workload";
    int capture_stride = 5;
    int max_failures = 12;
    bit exact_waits = 0;
    real clk_period = 0.88889;
    int failures = 0;
    bit finished = 0;

    // clocks
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 0.88889;
        #0.1;
        forever begin
            #(clk_period / 2.0) clk = ~clk;
        end
    end

    initial begin
        #0.37;
        forever begin
            #2.0 hclk = ~hclk;
        end
    end

    // compute side: stimulus, swap shadow and output checks

    int edge_count = 0;
    bit use_extreme = 0;
    int stream_length = MAX_RANDOM;

    logic [7:0] active_set [PHASES];
    logic [7:0] standby_set [PHASES];
    logic [7:0] pending_set [PHASES];
    logic [7:0] fade_set [PHASES];
    logic [7:0] schedule_primary [RING*PHASES];
    logic [7:0] schedule_alternate [RING*PHASES];
    int pending_swap_edge = -1;
    int fade_until = -1;
    int last_accept = -1000;
    int ignore_until = -1;
    bit load_running = 0;
    int shadow_swaps = 0;
    int shadow_drops = 0;
    bit strobe_ring [256];
    int check_from = 32'h7fffffff;
    int codes_checked = 0;
    int codes_matched = 0;
    int first_checked = -1;
    int last_checked = -1;
    int accept_log [$];
    realtime last_rise = 0.0;
    int capture_from = -1;
    int capture_to = -1;
    int tally_first = -1;
    int tally_last = -1;
    logic [7:0] tally_set = NONE;
    int tally_vectors = 0;

    // failures and the end of a run
    task automatic fail(input string message);
        if (finished)
            return;
        failures = failures + 1;
        $display("BENCH FAIL %s: %s (%0.3f ns, clk edge %0d)", test_name, message, $realtime, edge_count);
        if (failures >= max_failures) begin
            $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
            $finish;
        end
    endtask

    task automatic finish_run();
        finished = 1;
        $display("run %s: %0d clk edges, %0.1f ns, %0d codes checked", test_name, edge_count, $realtime, codes_checked);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d failures", test_name, failures);
        $finish;
    endtask

    function automatic logic [223:0] stream_vector(input int index);
        int slot = index % stream_length;
        return use_extreme ? extreme_codes[slot] : random_codes[slot];
    endfunction

    function automatic logic [48:0] obs_value(input int index);
        logic [63:0] h;
        h = 64'(index + 7) * 64'h9E3779B97F4A7C15;
        h = h ^ (h >> 29);
        h = h * 64'hBF58476D1CE4E5B9;
        h = h ^ (h >> 32);
        return {h[63:61] != 3'd0, h[47:0]};
    endfunction

    function automatic logic [13:0] expected_code(input logic [7:0] set, input int vector, input int phase);
        int slot = vector % stream_length;
        logic [223:0] word;
        if (use_extreme)
            word = extreme_expect[int'(set) * stream_length + slot];
        else
            word = random_expect[int'(set) * stream_length + slot];
        return word[14*phase +: 14];
    endfunction

    function automatic bit set_checkable(input logic [7:0] set);
        if (set == NONE || set == UNKNOWN)
            return 0;
        return use_extreme ? int'(set) < total_sets : int'(set) < random_sets;
    endfunction

    always @(posedge clk) begin
        int index;
        edge_count = edge_count + 1;
        index = edge_count;
        last_rise = $realtime;

        if (frame_strobe === 1'b1 && !(rst_n === 1'b0 || index <= ignore_until)) begin
            if (index - last_accept <= 15 || load_running || (index >= capture_from && index <= capture_to)) begin
                shadow_drops = shadow_drops + 1;
            end else begin
                last_accept = index;
                shadow_swaps = shadow_swaps + 1;
                pending_swap_edge = index + 12;
                pending_set = standby_set;
                accept_log.push_back(index);
            end
        end

        if (index == pending_swap_edge) begin
            active_set = pending_set;
            pending_swap_edge = -1;
        end

        for (int p = 0; p < PHASES; p++) begin
            schedule_primary[(index % RING) * PHASES + p] = active_set[p];
            schedule_alternate[(index % RING) * PHASES + p] = index <= fade_until ? fade_set[p] : NONE;
        end
    end

    task automatic check_vector(input int vector);
        for (int p = 0; p < PHASES; p++) begin
            logic [7:0] primary = schedule_primary[(vector % RING) * PHASES + p];
            logic [7:0] alternate = schedule_alternate[(vector % RING) * PHASES + p];
            logic [13:0] seen = code_out[14*p +: 14];
            logic [13:0] wanted;
            bit matched;
            if (!set_checkable(primary)) begin
                fail($sformatf("bench has no expected codes for set %0d on phase %0d", primary, p));
                continue;
            end
            wanted = expected_code(primary, vector, p);
            matched = seen === wanted;
            if (!matched && set_checkable(alternate))
                matched = seen === expected_code(alternate, vector, p);
            codes_checked = codes_checked + 1;
            if (matched)
                codes_matched = codes_matched + 1;
            else
                fail($sformatf("vector sampled at edge %0d, phase %0d: expected %0d (set %0d%s), seen %0d",
                               vector, p, $signed(wanted), primary,
                               set_checkable(alternate) ? $sformatf(" or %0d from set %0d",
                                   $signed(expected_code(alternate, vector, p)), alternate) : "",
                               $signed(seen)));
        end
        if (vector >= tally_first && vector <= tally_last) begin
            tally_vectors = tally_vectors + 1;
            for (int p = 0; p < PHASES; p++)
                if (schedule_primary[(vector % RING) * PHASES + p] != tally_set)
                    fail($sformatf("bench model gives set %0d to vector %0d on phase %0d, set %0d expected",
                                   schedule_primary[(vector % RING) * PHASES + p], vector, p, tally_set));
        end
        if (first_checked < 0)
            first_checked = vector;
        last_checked = vector;
    endtask

    always @(negedge clk) begin
        int next;
        logic [48:0] obs;
        next = edge_count + 1;
        code_in = stream_vector(next);
        frame_strobe = strobe_ring[next % 256];
        strobe_ring[next % 256] = 0;
        obs = obs_value(next);
        obs_valid = obs[48];
        obs_data = obs[47:0];
        if (!finished && edge_count - 11 >= check_from)
            check_vector(edge_count - 11);
    end

    task automatic clk_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic hclk_cycles(input int count);
        repeat (count) @(negedge hclk);
    endtask

    // strobe sampled at the edge 'delay' edges after the present one
    task automatic strobe_at(input int delay, output int strobe_edge);
        strobe_edge = edge_count + delay;
        if (delay < 2 || delay > 200)
            fail("bench strobe scheduled outside its ring");
        strobe_ring[strobe_edge % 256] = 1;
    endtask

    task automatic strobe_expect(input int delay, input bit accepted);
        int strobe_edge;
        int swaps_before = shadow_swaps;
        strobe_at(delay, strobe_edge);
        while (edge_count < strobe_edge)
            @(negedge clk);
        if ((shadow_swaps != swaps_before) != accepted)
            fail($sformatf("bench expected the strobe at edge %0d to be %s", strobe_edge,
                           accepted ? "accepted" : "dropped"));
    endtask

    task automatic swap_and_settle(input int settle);
        strobe_expect(3, 1);
        clk_cycles(settle);
    endtask

    task automatic compute_reset_begin();
        int now = edge_count;
        for (int vector = now - 6; vector <= now; vector++)
            for (int p = 0; p < PHASES; p++)
                if (schedule_primary[(vector % RING) * PHASES + p] != UNITY)
                    schedule_alternate[(vector % RING) * PHASES + p] = UNITY;
        fade_set = active_set;
        for (int p = 0; p < PHASES; p++) begin
            active_set[p] = UNITY;
            standby_set[p] = UNITY;
        end
        fade_until = now + 26;
        pending_swap_edge = -1;
        load_running = 0;
        last_accept = -1000;
        capture_to = -1;
        shadow_swaps = 0;
        shadow_drops = 0;
    endtask

    // AHB-Lite master

    logic [15:0] op_addr [MAX_OPS];
    bit          op_write [MAX_OPS];
    logic [2:0]  op_size [MAX_OPS];
    logic [31:0] op_wdata [MAX_OPS];
    logic [1:0]  op_trans [MAX_OPS];
    bit          op_select [MAX_OPS];
    int          op_other_waits [MAX_OPS];
    logic [31:0] result_data [MAX_OPS];
    bit          result_error [MAX_OPS];
    bit          result_done [MAX_OPS];
    int          result_waits [MAX_OPS];
    int          op_count = 0;
    bit          ahb_aborted = 0;

    task automatic op_clear();
        op_count = 0;
    endtask

    task automatic op_add(input logic [15:0] addr, input bit write, input logic [2:0] size,
                          input logic [31:0] wdata, input logic [1:0] trans = NONSEQ,
                          input bit select = 1, input int other_waits = 0);
        if (op_count >= MAX_OPS) begin
            fail("bench transfer list overflow");
            return;
        end
        op_addr[op_count] = addr;
        op_write[op_count] = write;
        op_size[op_count] = size;
        op_wdata[op_count] = wdata;
        op_trans[op_count] = trans;
        op_select[op_count] = select;
        op_other_waits[op_count] = other_waits;
        op_count = op_count + 1;
    endtask

    task automatic drive_address(input int index);
        if (index < op_count) begin
            ahb_hsel = op_select[index];
            ahb_haddr = op_addr[index];
            ahb_htrans = op_trans[index];
            ahb_hwrite = op_write[index];
            ahb_hsize = op_size[index];
            ahb_hburst = 3'd1;
        end else begin
            ahb_hsel = 1'b0;
            ahb_haddr = 16'h0000;
            ahb_htrans = IDLE;
            ahb_hwrite = 1'b0;
            ahb_hsize = 3'd2;
            ahb_hburst = 3'd0;
        end
    endtask

    // one process runs every transfer list, so the master's code stands once in the model
    int ahb_request = 0;
    bit ahb_now = 0;
    logic [15:0] single_addr;
    bit single_write;
    logic [2:0] single_size;
    logic [31:0] single_wdata;

    task automatic ahb_run(input bit now = 0);
        ahb_now = now;
        ahb_request = 1;
        wait (ahb_request == 0);
    endtask

    // pipelined address and data phases; a list that starts now starts at this falling hclk edge
    initial forever begin
        int address_index;
        int data_index;
        bit other;
        int other_left;
        int stalled;
        logic sample_ready;
        logic sample_resp;
        logic [31:0] sample_data;

        wait (ahb_request != 0);
        if (ahb_request == 2) begin
            op_clear();
            op_add(single_addr, single_write, single_size, single_wdata);
        end
        address_index = 0;
        data_index = -1;
        other = 0;
        other_left = 0;
        stalled = 0;
        for (int i = 0; i < op_count; i++) begin
            result_done[i] = 0;
            result_error[i] = 0;
            result_waits[i] = 0;
            result_data[i] = 'x;
        end
        ahb_aborted = 0;
        if (!ahb_now)
            @(negedge hclk);
        drive_address(0);
        forever begin
            #1.5;
            sample_ready = ahb_hready;
            sample_resp = ahb_hresp;
            sample_data = ahb_hrdata;
            @(posedge hclk);
            if (hresetn !== 1'b1) begin
                ahb_aborted = 1;
                @(negedge hclk);
                other_phase = 0;
                op_count = 0;
                drive_address(0);
                break;
            end
            if (sample_ready === 1'b1) begin
                if (data_index >= 0) begin
                    result_data[data_index] = sample_data;
                    result_error[data_index] = sample_resp === 1'b1;
                    result_done[data_index] = 1;
                end
                data_index = -1;
                other = 0;
                if (address_index < op_count && op_trans[address_index][1]) begin
                    if (op_select[address_index]) begin
                        data_index = address_index;
                    end else begin
                        other = 1;
                        other_left = op_other_waits[address_index];
                    end
                end
                if (address_index < op_count)
                    address_index = address_index + 1;
                stalled = 0;
            end else begin
                if (data_index >= 0)
                    result_waits[data_index] = result_waits[data_index] + 1;
                if (other && other_left > 0)
                    other_left = other_left - 1;
                stalled = stalled + 1;
                if (stalled > 400) begin
                    fail($sformatf("AHB transfer to 0x%04h held for %0d cycles",
                                   data_index >= 0 ? op_addr[data_index] : 16'h0, stalled));
                    finish_run();
                end
            end
            @(negedge hclk);
            if (address_index >= op_count && data_index < 0 && !other) begin
                drive_address(address_index);
                other_phase = 0;
                break;
            end
            drive_address(address_index);
            other_phase = other;
            other_ready = other && other_left == 0;
            if (data_index >= 0 && op_write[data_index])
                ahb_hwdata = op_wdata[data_index];
        end
        if (ahb_request == 2 && !ahb_aborted && !result_error[0] && single_write && is_bank(single_addr))
            note_bank_write(single_addr, single_size, single_wdata);
        ahb_request = 0;
    end

    // bank contents as written over AHB
    logic [63:0] bank_image [2][128];
    logic [7:0]  bank_known [2][128];
    logic [7:0]  slot_set [2][3];

    function automatic logic [15:0] bank_address(input int bank, input int word, input int high);
        return 16'h0800 + 16'(bank * 16'h400 + word * 8 + high * 4);
    endfunction

    function automatic bit is_bank(input logic [15:0] addr);
        return addr >= 16'h0800 && addr < 16'h1000;
    endfunction

    function automatic logic [3:0] lanes(input logic [15:0] addr, input logic [2:0] size);
        case (size)
            3'd0: return 4'b0001 << addr[1:0];
            3'd1: return addr[1] ? 4'b1100 : 4'b0011;
            default: return 4'b1111;
        endcase
    endfunction

    task automatic note_bank_write(input logic [15:0] addr, input logic [2:0] size, input logic [31:0] data);
        int bank = addr[10];
        int word = addr[9:3];
        int high = addr[2];
        logic [3:0] enables = lanes(addr, size);
        for (int b = 0; b < 4; b++)
            if (enables[b]) begin
                bank_image[bank][word][32*high + 8*b +: 8] = data[8*b +: 8];
                bank_known[bank][word][4*high + b] = 1;
            end
        if (word < 3 * words_per_set)
            slot_set[bank][word / words_per_set] = UNKNOWN;
    endtask

    // single transfers
    task automatic transfer(input logic [15:0] addr, input bit write, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                            output int waits);
        ahb_now = 0;
        single_addr = addr;
        single_write = write;
        single_size = size;
        single_wdata = wdata;
        ahb_request = 2;
        wait (ahb_request == 0);
        rdata = result_data[0];
        error = result_error[0];
        waits = result_waits[0];
    endtask

    task automatic write_ok(input logic [15:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
        logic [31:0] rdata;
        bit error;
        int waits;
        transfer(addr, 1, size, data, rdata, error, waits);
        if (error)
            fail($sformatf("write of 0x%08h to 0x%04h (size %0d) got ERROR", data, addr, size));
        else if (exact_waits && waits != 0)
            fail($sformatf("write to 0x%04h took %0d wait states, none expected", addr, waits));
    endtask

    task automatic write_error(input logic [15:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2,
                               input string why = "");
        logic [31:0] rdata;
        bit error;
        int waits;
        transfer(addr, 1, size, data, rdata, error, waits);
        if (!error)
            fail($sformatf("write of 0x%08h to 0x%04h (size %0d) got OKAY, ERROR expected %s", data, addr, size, why));
    endtask

    task automatic read_word(input logic [15:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
        bit error;
        int waits;
        transfer(addr, 0, size, 0, data, error, waits);
        if (error)
            fail($sformatf("read of 0x%04h got ERROR", addr));
    endtask

    function automatic bit clk_side(input logic [15:0] addr);
        return addr == DROP_COUNT_ADDR || addr == SWAP_COUNT_ADDR || addr >= 16'h0800;
    endfunction

    task automatic read_check(input logic [15:0] addr, input logic [31:0] wanted,
                              input logic [31:0] mask = 32'hFFFF_FFFF, input logic [2:0] size = 3'd2);
        logic [31:0] data;
        bit error;
        int waits;
        transfer(addr, 0, size, 0, data, error, waits);
        if (error)
            fail($sformatf("read of 0x%04h got ERROR, 0x%08h expected", addr, wanted));
        else if ((data & mask) !== (wanted & mask))
            fail($sformatf("read of 0x%04h returned 0x%08h, 0x%08h expected (mask 0x%08h)", addr, data, wanted, mask));
        if (!error && clk_side(addr) && waits < 6)
            fail($sformatf("read of 0x%04h took %0d wait states, 6 or more expected", addr, waits));
        if (!error && !clk_side(addr) && exact_waits && waits != 0)
            fail($sformatf("read of 0x%04h took %0d wait states, none expected", addr, waits));
    endtask

    task automatic read_error(input logic [15:0] addr, input string why = "", input logic [2:0] size = 3'd2);
        logic [31:0] data;
        bit error;
        int waits;
        transfer(addr, 0, size, 0, data, error, waits);
        if (!error)
            fail($sformatf("read of 0x%04h got OKAY (0x%08h), ERROR expected %s", addr, data, why));
    endtask

    task automatic read_bank_check(input int bank, input int word, input int high);
        logic [31:0] wanted = bank_image[bank][word][32*high +: 32];
        logic [31:0] mask;
        for (int b = 0; b < 4; b++)
            mask[8*b +: 8] = bank_known[bank][word][4*high + b] ? 8'hFF : 8'h00;
        read_check(bank_address(bank, word, high), wanted, mask);
    endtask

    task automatic read_status(output logic [31:0] status);
        read_word(STATUS_ADDR, status);
    endtask

    // coefficient sets over AHB
    task automatic write_set(input int set, input int bank, input int slot);
        int base = slot * words_per_set;
        op_clear();
        for (int w = 0; w < words_per_set; w++) begin
            logic [63:0] word = set_words[set * words_per_set + w];
            op_add(bank_address(bank, base + w, 0), 1, 3'd2, word[31:0]);
            op_add(bank_address(bank, base + w, 1), 1, 3'd2, word[63:32]);
        end
        ahb_run();
        for (int i = 0; i < op_count; i++) begin
            if (result_error[i] || (exact_waits && result_waits[i] != 0))
                fail($sformatf("bank write to 0x%04h: error %0d, %0d wait states", op_addr[i],
                               result_error[i], result_waits[i]));
            else
                note_bank_write(op_addr[i], 3'd2, op_wdata[i]);
        end
        slot_set[bank][slot] = 8'(set);
    endtask

    int load_bank = 0;
    int load_slot = 0;
    logic [7:0] loading_set = UNKNOWN;
    int load_edge = 0;

    task automatic note_load_started(input int bank, input int slot);
        load_bank = bank;
        load_slot = slot;
        loading_set = slot_set[bank][slot];
        if (loading_set == UNKNOWN)
            fail($sformatf("bench loads bank %0d set %0d, whose contents it did not write whole", bank, slot));
        load_running = 1;
        load_edge = edge_count;
        for (int p = 0; p < PHASES; p++)
            standby_set[p] = UNKNOWN;
    endtask

    task automatic start_load(input int bank, input int slot);
        logic [31:0] rdata;
        bit error;
        int waits;
        transfer(LOAD_ADDR, 1, 3'd2, 32'(slot * 2 + bank), rdata, error, waits);
        if (error)
            fail($sformatf("LOAD of bank %0d set %0d got ERROR", bank, slot));
        else
            note_load_started(bank, slot);
        if (!error && exact_waits && waits != 1)
            fail($sformatf("LOAD write took %0d wait states, one expected", waits));
    endtask

    task automatic wait_load_done(input int limit_hclk = 200);
        logic [31:0] status;
        int polls = 0;
        do begin
            read_status(status);
            polls = polls + 1;
            if (polls > limit_hclk / 2) begin
                fail("load did not complete");
                finish_run();
            end
        end while (status[LOAD_BUSY]);
        if (status[4] !== 1'(load_bank) || status[6:5] !== 2'(load_slot))
            fail($sformatf("STATUS 0x%08h names bank %0d set %0d for a load of bank %0d set %0d",
                           status, status[4], status[6:5], load_bank, load_slot));
        for (int p = 0; p < PHASES; p++)
            standby_set[p] = loading_set;
        load_running = 0;
    endtask

    task automatic clear_irq(input logic [31:0] bits);
        write_ok(IRQ_STATUS_ADDR, bits);
    endtask

    task automatic load_and_swap(input int bank, input int slot, input int settle = 24);
        start_load(bank, slot);
        wait_load_done();
        clear_irq(32'h1);
        swap_and_settle(settle);
    endtask

    task automatic wait_ready(input int limit_hclk = 100);
        logic [31:0] status;
        int polls = 0;
        do begin
            read_status(status);
            polls = polls + 1;
            if (polls > limit_hclk / 2) begin
                fail("COMPUTE_READY did not rise");
                finish_run();
            end
        end while (!status[COMPUTE_READY]);
    endtask

    task automatic check_counts();
        read_check(DROP_COUNT_ADDR, 32'(shadow_drops & 16'hFFFF));
        read_check(SWAP_COUNT_ADDR, 32'(shadow_swaps & 16'hFFFF));
    endtask

    // resets

    int compute_rise_edge = 0;

    task automatic compute_reset_assert();
        rst_n = 1'b0;
        compute_reset_begin();
    endtask

    task automatic compute_reset_release();
        rst_n = 1'b1;
        compute_rise_edge = edge_count;
        ignore_until = edge_count + 40;
    endtask

    task automatic compute_reset(input real low_ns);
        @(negedge clk);
        compute_reset_assert();
        #(low_ns);
        compute_reset_release();
    endtask

    // both edges fall on hclk's falling edge when low_ns is a whole number of periods
    task automatic fabric_reset(input real low_ns);
        @(negedge hclk);
        hresetn = 1'b0;
        #(low_ns);
        hresetn = 1'b1;
    endtask

    task automatic both_resets(input real low_ns);
        @(negedge hclk);
        hresetn = 1'b0;
        compute_reset_assert();
        #(low_ns);
        hresetn = 1'b1;
        compute_reset_release();
    endtask

    task automatic fabric_reset_state();
        if (load_running) begin
            load_running = 0;
            for (int p = 0; p < PHASES; p++)
                standby_set[p] = UNKNOWN;
        end
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        hresetn = 1'b0;
        for (int p = 0; p < PHASES; p++) begin
            active_set[p] = UNITY;
            standby_set[p] = UNITY;
            pending_set[p] = UNITY;
            fade_set[p] = UNITY;
        end
        for (int i = 0; i < RING * PHASES; i++) begin
            schedule_primary[i] = UNITY;
            schedule_alternate[i] = NONE;
        end
        for (int i = 0; i < 256; i++)
            strobe_ring[i] = 0;
        for (int b = 0; b < 2; b++) begin
            for (int w = 0; w < 128; w++) begin
                bank_known[b][w] = 8'h00;
                bank_image[b][w] = '0;
            end
            for (int s = 0; s < 3; s++)
                slot_set[b][s] = UNKNOWN;
        end
        clk_cycles(34);
        rst_n = 1'b1;
        compute_rise_edge = edge_count;
        ignore_until = edge_count + 40;
        check_from = edge_count;
        @(negedge hclk);
        hresetn = 1'b1;
        hclk_cycles(5);
        read_check(ID_ADDR, {16'h4450, 8'h03, 8'(k_terms - 3)});  // release 2.2 reads version 0x03
        wait_ready();
    endtask

    // capture readback

    // finds the first captured vector from word 0 and returns its edge
    task automatic capture_locate(input int command_edge, output int first);
        logic [255:0] word;
        int hits = 0;
        for (int i = 0; i < 8; i++) begin
            logic [31:0] data;
            read_word(CODE_BASE + 16'(4 * i), data);
            word[32*i +: 32] = data;
        end
        first = -1;
        if (word[255:224] !== 32'd0)
            fail($sformatf("code capture word 0 has 0x%08h in bits 255:224", word[255:224]));
        for (int n = command_edge; n < command_edge + 120; n++)
            if (stream_vector(n) === word[223:0]) begin
                if (first < 0)
                    first = n;
                hits = hits + 1;
            end
        if (hits != 1) begin
            fail($sformatf("code capture word 0 matches %0d vectors sampled after the command", hits));
            first = command_edge + 16;
        end
        $display("capture: first vector sampled %0d clk edges after the CAPTURE write", first - command_edge);
    endtask

    // capture reads go out back to back, a list at a time
    logic [31:0] capture_wanted [MAX_OPS];

    task automatic capture_flush();
        if (op_count == 0)
            return;
        ahb_run();
        for (int i = 0; i < op_count; i++) begin
            if (result_error[i])
                fail($sformatf("capture read of 0x%04h got ERROR", op_addr[i]));
            else if (result_data[i] !== capture_wanted[i])
                fail($sformatf("capture read of 0x%04h returned 0x%08h, 0x%08h expected", op_addr[i],
                               result_data[i], capture_wanted[i]));
            else if (result_waits[i] < 6)
                fail($sformatf("capture read of 0x%04h took %0d wait states, 6 or more expected", op_addr[i],
                               result_waits[i]));
        end
        op_clear();
    endtask

    task automatic capture_add_code(input int first, input int word, input int slice);
        logic [255:0] wanted = {32'd0, stream_vector(first + word)};
        if (op_count == MAX_OPS)
            capture_flush();
        capture_wanted[op_count] = wanted[32*slice +: 32];
        op_add(CODE_BASE + 16'(32 * word + 4 * slice), 0, 3'd2, 0);
    endtask

    task automatic capture_add_adc(input int first, input int word, input int high, input int delay = 0);
        logic [63:0] wanted = {15'd0, obs_value(first + 16 + delay + word)};
        if (op_count == MAX_OPS)
            capture_flush();
        capture_wanted[op_count] = wanted[32*high +: 32];
        op_add(ADC_BASE + 16'(8 * word + 4 * high), 0, 3'd2, 0);
    endtask

    int capture_first = -1;

    // word 0 is matched whole while locating; then word 255 whole and every stride-th word in between
    task automatic capture_check(input int command_edge, input int stride, input int delay = 0);
        int first;
        capture_locate(command_edge, first);
        capture_first = first;
        op_clear();
        for (int i = 0; i < 8; i++)
            capture_add_code(first, 255, i);
        for (int h = 0; h < 2; h++) begin
            capture_add_adc(first, 0, h, delay);
            capture_add_adc(first, 255, h, delay);
        end
        if (stride > 0)
            for (int w = 1; w < 255; w += stride) begin
                capture_add_code(first, w, w % 8);
                capture_add_adc(first, w, w % 2, delay);
            end
        capture_flush();
    endtask

    task automatic start_capture(output int command_edge);
        logic [31:0] rdata;
        bit error;
        int waits;
        transfer(CAPTURE_ADDR, 1, 3'd2, 32'h0, rdata, error, waits);
        command_edge = edge_count - 12;
        if (error) begin
            read_status(rdata);
            fail($sformatf("CAPTURE got ERROR with STATUS 0x%08h", rdata));
        end
        if (!error && exact_waits && waits != 0)
            fail($sformatf("CAPTURE write took %0d wait states, none expected", waits));
    endtask

    task automatic wait_capture_done(input int limit_hclk = 300);
        logic [31:0] status;
        int polls = 0;
        do begin
            read_status(status);
            polls = polls + 1;
            if (polls > limit_hclk / 2) begin
                fail("capture did not complete");
                finish_run();
            end
        end while (status[CAPTURE_BUSY]);
    endtask

    // runs

    task automatic run_workload();
        int start_edge;
        int banks [5] = '{0, 1, 0, 1, 0};
        int slots [5] = '{0, 0, 1, 2, 0};
        write_ok(IRQ_ENABLE_ADDR, 32'h1);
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
                waited = waited + 1;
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

        // load, then one strobe
        load_and_swap(0, 0, 30);

        // strobe in the middle of a load
        start_load(0, 1);
        clk_cycles(60);
        strobe_expect(3, 0);
        wait_load_done();
        clear_irq(32'h1);
        clk_cycles(30);

        // strobe just ahead of a LOAD command, so the load is taken inside the window
        op_clear();
        op_add(LOAD_ADDR, 1, 3'd2, 32'(2 * 2 + 1));
        fork
            ahb_run();
            begin
                @(posedge hclk iff (ahb_htrans == NONSEQ && ahb_hsel && ahb_haddr == LOAD_ADDR));
                strobe_ring[(edge_count + 2) % 256] = 1;
            end
        join
        if (result_error[0])
            fail("LOAD just after a strobe got ERROR");
        note_load_started(1, 2);
        if (accept_log.size() == 0 || edge_count - accept_log[$] > 12)
            fail("bench strobe ahead of the LOAD command was not accepted");
        wait_load_done();
        clear_irq(32'h1);
        clk_cycles(20);

        // pairs 1, 5 and 15 edges apart drop the second; 16 apart both count
        for (int pair = 0; pair < 4; pair++) begin
            int gap = pair == 0 ? 1 : pair == 1 ? 5 : pair == 2 ? 15 : 16;
            if (pair > 0) begin
                start_load(pair == 1 ? 1 : 0, pair == 3 ? 1 : 0);
                wait_load_done();
                clear_irq(32'h1);
            end
            strobe_at(3, strobe_edge);
            strobe_ring[(strobe_edge + gap) % 256] = 1;
            clk_cycles(gap + 30);
        end

        // frame_strobe held high for four cycles
        start_load(1, 2);
        wait_load_done();
        clear_irq(32'h1);
        strobe_at(3, strobe_edge);
        for (int i = 1; i < 4; i++)
            strobe_ring[(strobe_edge + i) % 256] = 1;
        clk_cycles(40);

        // both sides of the window's last edge
        start_load(1, 0);
        wait_load_done();
        clear_irq(32'h1);
        strobe_at(3, strobe_edge);
        strobe_ring[(strobe_edge + 15) % 256] = 1;
        strobe_ring[(strobe_edge + 16) % 256] = 1;
        strobe_ring[(strobe_edge + 17) % 256] = 1;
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

        // the rounding-tie sets, each active for a whole pass of the stream and so of its ties
        load_and_swap(0, 2, stream_length + 24);
        load_and_swap(1, 2, stream_length + 24);
        check_counts();
    endtask

    task automatic run_capture();
        int command_edge;
        logic [31:0] status;
        write_ok(IRQ_ENABLE_ADDR, 32'h2);
        write_set(1, 0, 0);

        // capture with a load beside it
        start_capture(command_edge);
        read_error(CODE_BASE, "during a capture");
        read_error(ADC_BASE + 16'h4, "during a capture");
        write_error(CAPTURE_ADDR, 32'h0, 3'd2, "while CAPTURE_BUSY");
        start_load(0, 0);
        read_status(status);
        if (status[1:0] !== 2'b11)
            fail($sformatf("STATUS 0x%08h during a load and a capture", status));
        read_error(CODE_BASE + 16'h1FE0, "during a capture");
        read_error(ADC_BASE + 16'h7F8, "during a capture");
        wait_capture_done();
        if (irq !== 1'b1)
            fail("irq low after the capture completed");
        read_check(IRQ_STATUS_ADDR, 32'h2, 32'h2);
        clear_irq(32'h2);
        if (irq !== 1'b0)
            fail("irq high after the capture interrupt was cleared");
        wait_load_done();
        read_check(IRQ_STATUS_ADDR, 32'h1);
        clear_irq(32'h1);
        read_check(IRQ_STATUS_ADDR, 32'h0);
        swap_and_settle(20);
        capture_check(command_edge, capture_stride);

        // a second capture overwrites the first
        start_capture(command_edge);
        wait_capture_done();
        clear_irq(32'h2);
        capture_check(command_edge, 37);
    endtask

    task automatic run_ahb();
        logic [31:0] data;
        bit error;
        int waits;
        logic [31:0] id_word = {16'h4450, 8'h03, 8'(k_terms - 3)};  // release 2.2 reads version 0x03

        // registers
        read_check(ID_ADDR, id_word);
        read_check(ID_ADDR + 16'h3, id_word, 32'hFFFF_FFFF, 3'd0);
        read_check(ID_ADDR + 16'h2, id_word, 32'hFFFF_FFFF, 3'd1);
        read_check(STATUS_ADDR, 32'h4);
        read_check(LOAD_ADDR, 32'h0);
        read_check(CAPTURE_ADDR, 32'h0);
        read_check(IRQ_STATUS_ADDR, 32'h0);
        read_check(IRQ_ENABLE_ADDR, 32'h0);
        write_ok(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
        read_check(IRQ_ENABLE_ADDR, 32'h3);
        write_ok(IRQ_ENABLE_ADDR, 32'h0);
        read_check(DROP_COUNT_ADDR, 32'h0);
        read_check(SWAP_COUNT_ADDR, 32'h0);

        // every ERROR case that needs no traffic, each without effect
        write_error(16'h0028, 32'h1, 3'd2, "unmapped");  // release 1.2 maps 0x0020
        read_error(16'h0028, "unmapped");  // release 1.2 maps 0x0020
        read_error(16'h0400, "unmapped");
        read_error(16'h07FC, "unmapped");
        read_error(16'h1800, "unmapped");
        read_error(16'h1FFC, "unmapped");
        read_error(16'h4000, "unmapped");
        read_error(16'hFFFC, "unmapped");
        write_error(16'h8000, 32'h1, 3'd2, "unmapped");
        read_error(ID_ADDR, "for a doubleword", 3'd3);
        read_error(16'h0800, "for size 4", 3'd4);
        write_error(16'h0800, 32'h1, 3'd3, "for a doubleword");
        read_error(ID_ADDR + 16'h1, "unaligned halfword", 3'd1);
        read_error(ID_ADDR + 16'h2, "unaligned word");
        read_error(16'h0806, "unaligned word in a bank");
        write_error(16'h0803, 32'h0, 3'd1, "unaligned halfword in a bank");
        write_error(ID_ADDR, 32'h0, 3'd2, "to ID");
        write_error(STATUS_ADDR, 32'h0, 3'd2, "to STATUS");
        write_error(DROP_COUNT_ADDR, 32'h0, 3'd2, "to DROP_COUNT");
        write_error(SWAP_COUNT_ADDR, 32'h0, 3'd2, "to SWAP_COUNT");
        write_error(ADC_BASE, 32'h0, 3'd2, "to ADC capture");
        write_error(CODE_BASE + 16'h1FFC, 32'h0, 3'd2, "to code capture");
        write_error(IRQ_ENABLE_ADDR, 32'h3, 3'd0, "byte write to a register");
        write_error(IRQ_ENABLE_ADDR, 32'h3, 3'd1, "halfword write to a register");
        write_error(LOAD_ADDR, 32'h1, 3'd0, "byte write to LOAD");
        write_error(CAPTURE_ADDR, 32'h1, 3'd1, "halfword write to CAPTURE");
        write_error(LOAD_ADDR, 32'h6, 3'd2, "LOAD with set 3");
        write_error(LOAD_ADDR, 32'h7, 3'd2, "LOAD with set 3");
        read_check(IRQ_ENABLE_ADDR, 32'h0);
        read_check(STATUS_ADDR, 32'h4);
        read_check(ID_ADDR, id_word);

        // bank byte lanes
        write_ok(bank_address(1, 120, 0), 32'h0123_4567);
        write_ok(bank_address(1, 120, 1), 32'h89AB_CDEF);
        write_ok(bank_address(1, 120, 0) + 16'h1, 32'h0000_5A00, 3'd0);
        write_ok(bank_address(1, 120, 1) + 16'h2, 32'hC3D2_0000, 3'd1);
        write_ok(bank_address(1, 120, 1) + 16'h3, 32'h7700_0000, 3'd0);
        write_ok(bank_address(1, 120, 0), 32'h0000_BEEF, 3'd1);
        read_check(bank_address(1, 120, 0), 32'h0123_BEEF);
        read_check(bank_address(1, 120, 1), 32'h77D2_CDEF);
        read_bank_check(1, 120, 0);
        read_check(bank_address(1, 120, 0) + 16'h2, 32'h0123_BEEF, 32'hFFFF_FFFF, 3'd0);

        // read latency with a free port
        transfer(bank_address(1, 120, 1), 0, 3'd2, 0, data, error, waits);
        if (error || waits < 6 || waits > 8)
            fail($sformatf("bank read with a free port: error %0d, %0d wait states, 6 to 8 expected", error, waits));

        // back to back, reads behind wait states and writes read straight back
        op_clear();
        op_add(bank_address(0, 127, 0), 1, 3'd2, 32'hA5A5_0001);
        op_add(bank_address(0, 127, 0), 0, 3'd2, 0);
        op_add(IRQ_ENABLE_ADDR, 1, 3'd2, 32'h2);
        op_add(IRQ_ENABLE_ADDR, 0, 3'd2, 0);
        op_add(bank_address(0, 127, 1), 1, 3'd2, 32'h5A5A_0002);
        op_add(ID_ADDR, 0, 3'd2, 0);
        op_add(bank_address(0, 127, 1), 0, 3'd2, 0);
        op_add(IRQ_ENABLE_ADDR, 1, 3'd2, 32'h0);
        ahb_run();
        note_bank_write(bank_address(0, 127, 0), 3'd2, 32'hA5A5_0001);
        note_bank_write(bank_address(0, 127, 1), 3'd2, 32'h5A5A_0002);
        for (int i = 0; i < 8; i++)
            if (result_error[i] || !result_done[i])
                fail($sformatf("back-to-back transfer %0d to 0x%04h: error %0d", i, op_addr[i], result_error[i]));
        if (result_data[1] !== 32'hA5A5_0001 || result_data[3] !== 32'h2 || result_data[5] !== id_word
            || result_data[6] !== 32'h5A5A_0002)
            fail($sformatf("back-to-back reads returned %h %h %h %h", result_data[1], result_data[3],
                           result_data[5], result_data[6]));
        read_check(IRQ_ENABLE_ADDR, 32'h0);

        // BUSY inside a burst, IDLE with the slave selected, and transfers to another slave
        write_ok(bank_address(0, 125, 0), 32'h0);
        op_clear();
        op_add(bank_address(0, 126, 0), 1, 3'd2, 32'h1111_1111, NONSEQ);
        op_add(bank_address(0, 126, 1), 1, 3'd2, 32'h2222_2222, BUSY);
        op_add(bank_address(0, 126, 1), 1, 3'd2, 32'h2222_2222, SEQ);
        op_add(16'h0000, 0, 3'd2, 0, IDLE);
        op_add(bank_address(0, 125, 0), 1, 3'd2, 32'h3333_3333, NONSEQ, 0, 3);
        op_add(IRQ_ENABLE_ADDR, 1, 3'd2, 32'h1, NONSEQ);
        op_add(IRQ_ENABLE_ADDR, 1, 3'd2, 32'h0, IDLE);
        op_add(bank_address(0, 125, 0), 1, 3'd2, 32'h4444_4444, NONSEQ, 0, 0);
        op_add(IRQ_ENABLE_ADDR, 0, 3'd2, 0, NONSEQ);
        op_add(ID_ADDR, 1, 3'd2, 32'h0, IDLE);
        op_add(16'h0028, 1, 3'd2, 32'h0, BUSY);  // release 1.2 maps 0x0020
        ahb_run();
        note_bank_write(bank_address(0, 126, 0), 3'd2, 32'h1111_1111);
        note_bank_write(bank_address(0, 126, 1), 3'd2, 32'h2222_2222);
        if (result_error[0] || result_error[2] || result_error[5] || result_error[8])
            fail("a transfer of the burst with IDLE, BUSY and another slave got ERROR");
        if (result_data[8] !== 32'h1)
            fail($sformatf("IRQ_ENABLE read 0x%08h after a write behind another slave's waits", result_data[8]));
        read_bank_check(0, 126, 0);
        read_bank_check(0, 126, 1);
        read_bank_check(0, 125, 0);
        read_check(IRQ_ENABLE_ADDR, 32'h1);
        write_ok(IRQ_ENABLE_ADDR, 32'h0);

        // ERROR followed at once by the next transfer
        op_clear();
        op_add(16'h0028, 0, 3'd2, 0);  // release 1.2 maps 0x0020
        op_add(IRQ_ENABLE_ADDR, 1, 3'd2, 32'h1);
        op_add(16'h0024, 1, 3'd2, 32'h1);
        op_add(IRQ_ENABLE_ADDR, 0, 3'd2, 0);
        ahb_run();
        if (!result_error[0] || result_error[1] || !result_error[2] || result_error[3] || result_data[3] !== 32'h1)
            fail($sformatf("transfers around ERROR responses: %0d %0d %0d %0d, read 0x%08h", result_error[0],
                           result_error[1], result_error[2], result_error[3], result_data[3]));
        write_ok(IRQ_ENABLE_ADDR, 32'h0);

        // LOAD held behind another slave's waits, then writes to the set it locks
        write_set(1, 0, 2);
        write_set(2, 1, 1);
        op_clear();
        op_add(ID_ADDR, 0, 3'd2, 0, NONSEQ, 0, 4);
        op_add(LOAD_ADDR, 1, 3'd2, 32'(2 * 2 + 0));
        op_add(bank_address(0, 2 * words_per_set + 5, 1), 1, 3'd2, 32'hFFFF_FFFF);
        op_add(bank_address(0, 2 * words_per_set, 0), 1, 3'd2, 32'h0);
        op_add(bank_address(0, words_per_set - 1, 1), 1, 3'd2, 32'h0BAD_0BAD);
        op_add(bank_address(1, 2 * words_per_set, 0), 1, 3'd2, 32'h0BAD_0BAD);
        ahb_run();
        if (result_error[1])
            fail("LOAD of bank 0 set 2 got ERROR");
        else
            note_load_started(0, 2);
        if (!result_error[2] || !result_error[3])
            fail("write to the loaded set straight after LOAD got OKAY");
        if (result_error[4] || result_error[5])
            fail("write beside the loaded set during a load got ERROR");
        note_bank_write(op_addr[4], 3'd2, op_wdata[4]);
        note_bank_write(op_addr[5], 3'd2, op_wdata[5]);
        write_error(bank_address(0, 3 * words_per_set - 1, 1), 32'h0, 3'd2, "to the set under load");
        write_error(bank_address(0, 2 * words_per_set + 7, 0) + 16'h1, 32'h0000_FF00, 3'd0, "byte to the set under load");
        write_error(LOAD_ADDR, 32'h0, 3'd2, "while LOAD_BUSY");
        read_check(STATUS_ADDR, 32'h45, 32'h77);
        for (int w = 0; w < 6; w++)
            read_bank_check(0, 2 * words_per_set + w * 7, w % 2);
        read_bank_check(1, 2 * words_per_set, 0);
        wait_load_done();
        read_check(IRQ_STATUS_ADDR, 32'h1);
        write_ok(IRQ_STATUS_ADDR, 32'h0);
        read_check(IRQ_STATUS_ADDR, 32'h1);
        clear_irq(32'h1);
        read_check(IRQ_STATUS_ADDR, 32'h0);
        swap_and_settle(40);
        check_counts();

        // irq follows IRQ_STATUS and IRQ_ENABLE
        write_ok(IRQ_ENABLE_ADDR, 32'h1);
        start_load(1, 1);
        wait_load_done();
        hclk_cycles(1);
        if (irq !== 1'b1)
            fail("irq low with load done enabled");
        write_ok(IRQ_ENABLE_ADDR, 32'h2);
        hclk_cycles(1);
        if (irq !== 1'b0)
            fail("irq high with load done masked");
        write_ok(IRQ_ENABLE_ADDR, 32'h1);
        clear_irq(32'h1);
        hclk_cycles(1);
        if (irq !== 1'b0)
            fail("irq high after IRQ_STATUS was cleared");
        write_ok(IRQ_ENABLE_ADDR, 32'h0);
        swap_and_settle(30);
    endtask

    // compute reset alone
    task automatic run_reset_compute();
        logic [31:0] data;
        int command_edge;
        int ready_edge;
        bit error;
        int waits;
        logic [31:0] id_word = {16'h4450, 8'h03, 8'(k_terms - 3)};  // release 2.2 reads version 0x03
        write_set(1, 0, 0);
        write_set(2, 0, 1);
        write_ok(IRQ_ENABLE_ADDR, 32'h3);
        start_load(0, 0);
        wait_load_done();
        swap_and_settle(20);
        strobe_expect(3, 1);
        strobe_expect(5, 0);
        clk_cycles(20);
        check_counts();

        // held in a load: clk-side resources refused, fabric state kept
        start_load(0, 1);
        clk_cycles(80);
        @(negedge clk);
        compute_reset_assert();
        clk_cycles(8);
        strobe_expect(3, 0);
        hclk_cycles(4);
        op_clear();
        op_add(DROP_COUNT_ADDR, 0, 3'd2, 0);
        op_add(bank_address(1, 100, 0), 1, 3'd2, 32'hCAFE_0001);
        op_add(bank_address(0, 0, 0), 0, 3'd2, 0);
        op_add(LOAD_ADDR, 1, 3'd2, 32'h0);
        op_add(CAPTURE_ADDR, 1, 3'd2, 32'h0);
        op_add(ADC_BASE, 0, 3'd2, 0);
        op_add(SWAP_COUNT_ADDR, 0, 3'd2, 0);
        op_add(CODE_BASE + 16'h20, 0, 3'd2, 0);
        op_add(ID_ADDR, 0, 3'd2, 0);
        op_add(IRQ_ENABLE_ADDR, 0, 3'd2, 0);
        op_add(STATUS_ADDR, 0, 3'd2, 0);
        op_add(IRQ_STATUS_ADDR, 0, 3'd2, 0);
        ahb_run();
        for (int i = 0; i < 8; i++)
            if (result_error[i] != (i != 1))
                fail($sformatf("transfer %0d to 0x%04h in compute reset: error %0d", i, op_addr[i], result_error[i]));
        note_bank_write(bank_address(1, 100, 0), 3'd2, 32'hCAFE_0001);
        if (result_error[8] || result_data[8] !== id_word)
            fail("ID in compute reset");
        if (result_error[9] || result_data[9] !== 32'h3)
            fail($sformatf("IRQ_ENABLE read 0x%08h in compute reset, 0x3 kept", result_data[9]));
        if (result_data[10][2:0] !== 3'b000)
            fail($sformatf("STATUS 0x%08h in compute reset", result_data[10]));
        if (result_data[11] !== 32'h1 || irq !== 1'b1)
            fail($sformatf("IRQ_STATUS 0x%08h and irq %b in compute reset, the load-done interrupt kept",
                           result_data[11], irq));

        // first cycle after the release
        @(negedge hclk);
        compute_reset_release();
        op_clear();
        op_add(DROP_COUNT_ADDR, 0, 3'd2, 0);
        op_add(bank_address(1, 101, 1), 1, 3'd2, 32'hCAFE_0002);
        ahb_run(1);
        if (!result_error[0] || result_error[1])
            fail($sformatf("first transfers after rst_n rose: error %0d %0d, expected 1 0", result_error[0], result_error[1]));
        note_bank_write(bank_address(1, 101, 1), 3'd2, 32'hCAFE_0002);
        strobe_expect(3, 0);
        wait_ready();
        ready_edge = edge_count;
        $display("reset: COMPUTE_READY seen %0d clk edges after rst_n rose", ready_edge - compute_rise_edge);
        if (ready_edge - compute_rise_edge < 33 || ready_edge - compute_rise_edge > 75)
            fail($sformatf("COMPUTE_READY seen %0d clk edges after rst_n rose", ready_edge - compute_rise_edge));
        read_check(STATUS_ADDR, 32'h4, 32'h7);
        check_counts();
        read_bank_check(1, 100, 0);
        read_bank_check(1, 101, 1);
        read_bank_check(0, 0, 1);
        swap_and_settle(20);
        check_counts();
        load_and_swap(0, 1, 30);

        // in a capture, at the minimum length
        start_capture(command_edge);
        clk_cycles(100);
        compute_reset(12.0);
        read_error(CODE_BASE, "while the compute side is in reset");
        wait_ready();
        read_check(STATUS_ADDR, 32'h4, 32'h7);
        start_capture(command_edge);
        wait_capture_done();
        read_check(IRQ_STATUS_ADDR, 32'h2, 32'h2);
        clear_irq(32'h3);
        capture_check(command_edge, 0);
        load_and_swap(0, 0, 30);

        // a read that waits as the compute reset arrives
        fork
            compute_reset(12.0);
            begin
                clk_cycles(4);
                transfer(bank_address(0, 3, 0), 0, 3'd2, 0, data, error, waits);
                if (!error)
                    fail("bank read issued as rst_n fell got OKAY");
            end
        join
        wait_ready();
        check_counts();
        load_and_swap(0, 0, 30);
    endtask

    // fabric reset alone
    task automatic run_reset_fabric();
        logic [31:0] data;
        int command_edge;
        bit kept;
        bit error;
        int waits;
        write_set(1, 0, 0);
        write_set(2, 0, 1);
        write_set(3, 1, 0);
        write_ok(IRQ_ENABLE_ADDR, 32'h3);
        start_load(0, 0);
        wait_load_done();
        swap_and_settle(20);
        strobe_expect(3, 1);
        strobe_expect(2, 0);
        clk_cycles(20);
        if (irq !== 1'b1)
            fail("irq low with the load-done interrupt pending and enabled");

        // in a load: active sets untouched, registers and irq back to their reset values
        start_load(0, 1);
        clk_cycles(80);
        fabric_reset(12.0);
        fabric_reset_state();
        op_clear();
        op_add(IRQ_ENABLE_ADDR, 1, 3'd2, 32'h3);
        op_add(ID_ADDR, 0, 3'd2, 0);
        ahb_run(1);
        if (result_error[0] || result_error[1] || result_data[1] !== 32'h0)
            fail($sformatf("transfers in the first cycles after hresetn: error %0d %0d, read 0x%08h",
                           result_error[0], result_error[1], result_data[1]));
        hclk_cycles(4);
        read_check(IRQ_ENABLE_ADDR, 32'h0);
        read_check(IRQ_STATUS_ADDR, 32'h0);
        read_check(STATUS_ADDR, 32'h4);
        read_word(DROP_COUNT_ADDR, data);
        kept = data != 0;
        if (data !== 32'(shadow_drops) && data !== 32'h0)
            fail($sformatf("DROP_COUNT 0x%08h after a fabric reset", data));
        read_word(SWAP_COUNT_ADDR, data);
        if (data !== (kept ? 32'(shadow_swaps) : 32'h0))
            fail($sformatf("SWAP_COUNT 0x%08h after a fabric reset", data));
        if (kept)
            $display("reset: counters kept by the fabric reset");
        else
            $display("reset: counters cleared by the fabric reset");
        if (!kept) begin
            shadow_drops = 0;
            shadow_swaps = 0;
        end
        read_bank_check(0, 5, 1);
        load_and_swap(0, 1, 30);

        // in a capture
        start_capture(command_edge);
        clk_cycles(120);
        fabric_reset(12.0);
        hclk_cycles(4);
        read_check(STATUS_ADDR, 32'h4, 32'h7);
        start_capture(command_edge);
        wait_capture_done();
        capture_check(command_edge, 0);

        // a waiting read is abandoned
        fork
            transfer(bank_address(0, 7, 0), 0, 3'd2, 0, data, error, waits);
            begin
                hclk_cycles(3);
                fabric_reset(12.0);
            end
        join
        if (!ahb_aborted)
            fail("bench read was not cut by the fabric reset");
        hclk_cycles(4);
        read_bank_check(0, 8, 1);
        read_bank_check(0, 7, 0);

        // both resets together at the minimum length
        both_resets(12.0);
        fabric_reset_state();
        hclk_cycles(4);
        wait_ready();
        read_check(IRQ_ENABLE_ADDR, 32'h0);
        check_counts();
        load_and_swap(1, 0, 40);

        // test mode bypasses the reset synchronisers, so irq falls at the first edge of hresetn
        write_ok(IRQ_ENABLE_ADDR, 32'h1);
        start_load(0, 0);
        wait_load_done();
        hclk_cycles(1);
        if (irq !== 1'b1)
            fail("irq low with load done enabled");
        test_mode = 1'b1;
        @(negedge hclk);
        hresetn = 1'b0;
        @(posedge hclk);
        #0.5;
        if (irq !== 1'b0)
            fail("irq still high one hclk edge into a fabric reset in test mode");
        @(negedge hclk);
        hclk_cycles(2);
        hresetn = 1'b1;
        test_mode = 1'b0;
        hclk_cycles(4);
        read_check(IRQ_STATUS_ADDR, 32'h0);
        read_check(IRQ_ENABLE_ADDR, 32'h0);
        swap_and_settle(30);
    endtask

    // a reset in each cycle of a transfer between the clocks
    task automatic run_reset_sweep();
        logic [31:0] status;
        real started;
        int load_cycles;
        write_set(1, 0, 0);
        write_set(2, 0, 1);

        // length of an undisturbed load in hclk cycles
        start_load(0, 0);
        started = $realtime;
        do
            read_status(status);
        while (status[LOAD_BUSY] && $realtime - started < 2000.0);
        load_cycles = int'(($realtime - started) / 4.0);
        wait_load_done();
        clear_irq(32'h1);
        swap_and_settle(10);
        $display("sweep: a load is busy for about %0d hclk cycles after its LOAD write", load_cycles);

        // compute reset across a waiting bank read
        for (int k = 0; k < 10; k++) begin
            op_clear();
            op_add(bank_address(0, k, k % 2), 0, 3'd2, 0);
            fork
                ahb_run();
                begin
                    @(posedge hclk iff (ahb_htrans == NONSEQ));
                    hclk_cycles(k);
                    compute_reset(12.0);
                end
            join
            if (!result_error[0] && result_data[0] !== bank_image[0][k][32*(k%2) +: 32])
                fail($sformatf("bank read cut by rst_n at cycle %0d returned 0x%08h", k, result_data[0]));
            wait_ready();
            read_bank_check(0, k + 1, 0);
        end
        check_counts();

        // fabric reset across a waiting bank read
        for (int k = 0; k < 10; k++) begin
            op_clear();
            op_add(bank_address(0, 20 + k, 1), 0, 3'd2, 0);
            fork
                ahb_run();
                begin
                    @(posedge hclk iff (ahb_htrans == NONSEQ));
                    hclk_cycles(k);
                    fabric_reset(12.0);
                end
            join
            if (!ahb_aborted && (result_error[0] || result_data[0] !== bank_image[0][20 + k][63:32]))
                fail($sformatf("bank read finished before hresetn at cycle %0d: error %0d, 0x%08h", k,
                               result_error[0], result_data[0]));
            hclk_cycles(4);
            read_bank_check(0, 30 + k, 0);
        end

        // compute reset across the LOAD handshake, at its start and at its end
        for (int i = 0; i < 14; i++) begin
            int k = i < 7 ? i : load_cycles - 13 + i;
            start_load(0, i % 2);
            hclk_cycles(k);
            compute_reset(12.0);
            wait_ready();
            read_check(STATUS_ADDR, 32'h4, 32'h7);
            swap_and_settle(30);
            check_counts();
        end

        // compute reset inside a load. Counted from the hclk edge that takes the LOAD, the
        // loader's first read comes four clk edges later and each term takes 19, so rst_n falling
        // after edge 19t + p + 4 leaves the word for tile p and term t on the load bus. The word
        // is not valid, and no tile may take it once its reset ends.
        for (int i = 0; i < 16 + k_terms - 1; i++) begin
            int tile = i < 16 ? i : 0;
            int term = i < 16 ? i % k_terms : i - 15;
            logic [31:0] data;
            bit error;
            int waits;
            fork
                transfer(LOAD_ADDR, 1, 3'd2, 32'h2, data, error, waits);
                begin
                    int accept_edge;
                    @(posedge hclk iff (ahb_htrans == NONSEQ && ahb_hsel && ahb_haddr == LOAD_ADDR));
                    @(posedge hclk);
                    accept_edge = edge_count;
                    while (edge_count < accept_edge + 19 * term + tile + 4)
                        @(negedge clk);
                    compute_reset_assert();
                    #(12.0);
                    compute_reset_release();
                end
            join
            if (error)
                fail("LOAD of bank 0 set 1 got ERROR");
            wait_ready();
            swap_and_settle(18);
        end
        clk_cycles(12);
        check_counts();

        // fabric reset across the LOAD handshake
        for (int i = 0; i < 10; i++) begin
            int k = i < 5 ? i : load_cycles - 9 + i;
            start_load(0, i % 2);
            hclk_cycles(k);
            fabric_reset(12.0);
            fabric_reset_state();
            hclk_cycles(4);
            read_check(STATUS_ADDR, 32'h4, 32'h7);
            load_and_swap(0, (i + 1) % 2, 24);
        end
        check_counts();
    endtask

    // capture delay

    int capture_offset = -1;
    int completion_base = -1000;

    task automatic write_delay(input int delay);
        write_ok(CAPTURE_DELAY_ADDR, 32'(delay));
        read_check(CAPTURE_DELAY_ADDR, 32'(delay));
    endtask

    // polls STATUS back to back; with the capture interrupt enabled, irq stays low while CAPTURE_BUSY is high
    task automatic wait_capture_timed(output int clear_edge, input int limit_hclk = 600);
        logic [31:0] status;
        logic irq_before;
        int polls = 0;
        do begin
            irq_before = irq;
            read_status(status);
            polls = polls + 1;
            if (status[CAPTURE_BUSY] && irq_before !== 1'b0)
                fail("irq high before CAPTURE_BUSY fell");
            if (polls > limit_hclk / 2) begin
                fail("capture did not complete");
                finish_run();
            end
        end while (status[CAPTURE_BUSY]);
        clear_edge = edge_count;
        if (irq !== 1'b1)
            fail("irq low as CAPTURE_BUSY fell");
        read_check(IRQ_STATUS_ADDR, 32'h2, 32'h2);
        clear_irq(32'h2);
        if (irq !== 1'b0)
            fail("irq high after the capture interrupt was cleared");
    endtask

    // CAPTURE_BUSY falls only after the sample of ADC word 255, and D edges later than at D = 0
    task automatic completion_check(input int delay, input int clear_edge);
        int lag = clear_edge - capture_first - delay;
        $display("capture: D = %0d, CAPTURE_BUSY seen low %0d clk edges after the first code sample",
                 delay, clear_edge - capture_first);
        if (clear_edge <= capture_first + 16 + delay + 255)
            fail($sformatf("CAPTURE_BUSY low at edge %0d, before ADC word 255 was sampled at edge %0d", clear_edge,
                           capture_first + 16 + delay + 255));
        if (delay == 0 && completion_base < -100)
            completion_base = lag;
        else if (lag < completion_base - 24 || lag > completion_base + 24)
            fail($sformatf("capture at D = %0d completed %0d clk edges after its first code sample, %0d expected",
                           delay, clear_edge - capture_first, completion_base + delay));
    endtask

    // after the code window and before the ADC window ends: busy, no interrupt, both SRAMs and the delay refused
    task automatic tail_checks(input int delay, input int command_edge, output int from_edge, output int to_edge);
        while (edge_count < command_edge + capture_offset + 272 + 16)
            @(negedge clk);
        from_edge = edge_count;
        if (irq !== 1'b0)
            fail("irq high in the tail of the ADC window");
        read_check(STATUS_ADDR, 32'h6, 32'h7);
        read_check(IRQ_STATUS_ADDR, 32'h0, 32'h2);
        read_error(ADC_BASE + 16'h7F8, "in the tail of the ADC window");
        read_error(CODE_BASE + 16'h1FE0, "in the tail of the ADC window");
        write_error(CAPTURE_DELAY_ADDR, 32'h0, 3'd2, "while CAPTURE_BUSY");
        write_error(CAPTURE_ADDR, 32'h0, 3'd2, "while CAPTURE_BUSY");
        read_check(CAPTURE_DELAY_ADDR, 32'(delay));
        to_edge = edge_count;
    endtask

    task automatic tail_window_check(input int delay, input int from_edge, input int to_edge);
        if (from_edge <= capture_first + 272 || to_edge >= capture_first + 16 + delay + 255)
            fail($sformatf("bench tail checks at edges %0d to %0d fell outside the tail, %0d to %0d", from_edge,
                           to_edge, capture_first + 272, capture_first + 16 + delay + 255));
    endtask

    task automatic delay_capture(input int delay, input int stride, input bit tail = 0, input bit write = 1);
        int command_edge;
        int clear_edge;
        int from_edge;
        int to_edge;
        if (write)
            write_delay(delay);
        start_capture(command_edge);
        if (tail)
            tail_checks(delay, command_edge, from_edge, to_edge);
        wait_capture_timed(clear_edge);
        capture_check(command_edge, stride, delay);
        if (capture_offset < 0)
            capture_offset = capture_first - command_edge;
        completion_check(delay, clear_edge);
        if (tail)
            tail_window_check(delay, from_edge, to_edge);
        read_check(CAPTURE_DELAY_ADDR, 32'(delay));
    endtask

    // a capture cut by a reset: words written well before the cut are the new capture's, words due well
    // after it keep the old capture's, and those near the cut are not checked
    task automatic cut_capture_check(input int command_edge, input int old_first, input int old_delay,
                                     input int delay, input int cut_edge, input int margin);
        int first;
        int counts [4] = '{0, 0, 0, 0};
        capture_locate(command_edge, first);
        capture_first = first;
        if (stream_vector(first) === stream_vector(old_first))
            fail("bench cannot tell the old capture from the new one");
        op_clear();
        for (int w = 0; w < 256; w += 3) begin
            int code_write = first + 17 + w;
            int adc_write = first + 17 + delay + w;
            if (code_write <= cut_edge - 4) begin
                capture_add_code(first, w, w % 8);
                counts[0]++;
            end else if (code_write >= cut_edge + margin) begin
                capture_add_code(old_first, w, w % 8);
                counts[1]++;
            end
            if (adc_write <= cut_edge - 4) begin
                capture_add_adc(first, w, w % 2, delay);
                counts[2]++;
            end else if (adc_write >= cut_edge + margin) begin
                capture_add_adc(old_first, w, w % 2, old_delay);
                counts[3]++;
            end
        end
        capture_flush();
        $display("capture: cut at edge %0d, %0d and %0d code words, %0d and %0d ADC words checked new and old",
                 cut_edge - first, counts[0], counts[1], counts[2], counts[3]);
        if (counts[0] < 4 || counts[1] < 4 || counts[2] < 4 || counts[3] < 4)
            fail("bench cut the capture outside one of its windows");
    endtask

    task automatic run_delay_register();
        logic [31:0] id_word = {16'h4450, 8'h03, 8'(k_terms - 3)};  // release 2.2 reads version 0x03
        exact_waits = 1;

        // version and reset value
        read_check(ID_ADDR, id_word);
        read_check(ID_ADDR + 16'h1, id_word, 32'hFFFF_FFFF, 3'd0);
        read_check(ID_ADDR, id_word, 32'hFFFF_FFFF, 3'd1);
        read_check(CAPTURE_DELAY_ADDR, 32'h0);

        // each bit alone, then bits 31:8 dropped
        for (int b = 0; b < 8; b++)
            write_delay(1 << b);
        write_ok(CAPTURE_DELAY_ADDR, 32'hFFFF_FFFF);
        read_check(CAPTURE_DELAY_ADDR, 32'hFF);
        write_ok(CAPTURE_DELAY_ADDR, 32'hFFFF_FF00);
        read_check(CAPTURE_DELAY_ADDR, 32'h0);
        write_ok(CAPTURE_DELAY_ADDR, 32'h1234_5678);
        read_check(CAPTURE_DELAY_ADDR, 32'h78);
        write_delay(8'hA5);

        // narrow writes refused, reads of any size return the whole word
        write_error(CAPTURE_DELAY_ADDR, 32'h5A, 3'd0, "byte write to CAPTURE_DELAY");
        write_error(CAPTURE_DELAY_ADDR + 16'h1, 32'h5A00, 3'd0, "byte write to CAPTURE_DELAY");
        write_error(CAPTURE_DELAY_ADDR + 16'h3, 32'h5A00_0000, 3'd0, "byte write to CAPTURE_DELAY");
        write_error(CAPTURE_DELAY_ADDR, 32'h5A, 3'd1, "halfword write to CAPTURE_DELAY");
        write_error(CAPTURE_DELAY_ADDR + 16'h2, 32'h005A_0000, 3'd1, "halfword write to CAPTURE_DELAY");
        write_error(CAPTURE_DELAY_ADDR + 16'h2, 32'h5A, 3'd2, "unaligned word write");
        write_error(CAPTURE_DELAY_ADDR, 32'h5A, 3'd3, "doubleword write");
        read_check(CAPTURE_DELAY_ADDR, 32'hA5);
        for (int a = 0; a < 4; a++)
            read_check(CAPTURE_DELAY_ADDR + 16'(a), 32'hA5, 32'hFFFF_FFFF, 3'd0);
        read_check(CAPTURE_DELAY_ADDR, 32'hA5, 32'hFFFF_FFFF, 3'd1);
        read_check(CAPTURE_DELAY_ADDR + 16'h2, 32'hA5, 32'hFFFF_FFFF, 3'd1);
        read_error(CAPTURE_DELAY_ADDR + 16'h1, "unaligned halfword", 3'd1);
        read_error(CAPTURE_DELAY_ADDR, "for a doubleword", 3'd3);

        // neighbours and aliases stay unmapped, and the other registers are apart
        write_error(16'h0024, 32'h3C, 3'd2, "unmapped");
        write_error(16'h0028, 32'h3C, 3'd2, "unmapped");
        write_error(16'h0030, 32'h3C, 3'd2, "unmapped");
        write_error(16'h0060, 32'h3C, 3'd2, "unmapped");
        write_error(16'h00A0, 32'h3C, 3'd2, "unmapped");
        write_error(16'h0120, 32'h3C, 3'd2, "unmapped");
        write_error(16'h0420, 32'h3C, 3'd2, "unmapped");
        write_error(16'h4020, 32'h3C, 3'd2, "unmapped");
        write_error(16'h8020, 32'h3C, 3'd2, "unmapped");
        read_error(16'h0024, "unmapped");
        read_error(16'h0028, "unmapped");
        read_error(16'h0060, "unmapped");
        read_error(16'h4020, "unmapped");
        read_check(CAPTURE_DELAY_ADDR, 32'hA5);
        write_ok(IRQ_ENABLE_ADDR, 32'h3);
        write_delay(8'h3C);
        read_check(IRQ_ENABLE_ADDR, 32'h3);
        write_ok(IRQ_ENABLE_ADDR, 32'h0);
        read_check(CAPTURE_DELAY_ADDR, 32'h3C);
        read_check(STATUS_ADDR, 32'h4);
        read_check(IRQ_STATUS_ADDR, 32'h0);
        read_check(LOAD_ADDR, 32'h0);
        read_check(CAPTURE_ADDR, 32'h0);

        // back to back with a read of each write and an ERROR between
        op_clear();
        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h77);
        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h88);
        op_add(ID_ADDR, 0, 3'd2, 0);
        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
        op_add(16'h0028, 1, 3'd2, 32'h11);
        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
        ahb_run();
        for (int i = 0; i < 7; i++)
            if (result_error[i] != (i == 5) || (i != 5 && result_waits[i] != 0))
                fail($sformatf("back-to-back transfer %0d to 0x%04h: error %0d, %0d wait states", i, op_addr[i],
                               result_error[i], result_waits[i]));
        if (result_data[1] !== 32'h77 || result_data[3] !== id_word || result_data[4] !== 32'h88
            || result_data[6] !== 32'h88)
            fail($sformatf("back-to-back reads returned %h %h %h %h", result_data[1], result_data[3],
                           result_data[4], result_data[6]));

        // rst_n keeps the register and refuses writes until COMPUTE_READY, hresetn clears it
        compute_reset(12.0);
        op_clear();
        op_add(STATUS_ADDR, 0, 3'd2, 0);
        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h11);
        op_add(STATUS_ADDR, 0, 3'd2, 0);
        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
        ahb_run();
        if (result_error[0] || result_data[0][COMPUTE_READY] !== 1'b0 || !result_error[1] || result_error[2]
            || result_data[2][COMPUTE_READY] !== 1'b0 || result_error[3] || result_data[3] !== 32'h88)
            fail($sformatf("CAPTURE_DELAY write before COMPUTE_READY: error %0d %0d %0d %0d, STATUS 0x%08h 0x%08h, read 0x%08h",
                           result_error[0], result_error[1], result_error[2], result_error[3], result_data[0],
                           result_data[2], result_data[3]));
        wait_ready();
        read_check(CAPTURE_DELAY_ADDR, 32'h88);
        fabric_reset(12.0);
        hclk_cycles(4);
        read_check(CAPTURE_DELAY_ADDR, 32'h0);
        write_delay(8'hC3);
    endtask

    task automatic run_delay_capture();
        write_ok(IRQ_ENABLE_ADDR, 32'h2);

        // D = 0 gives release 1.1's words and the completion time that the others are measured from
        delay_capture(0, capture_stride);
        delay_capture(1, 3);
        delay_capture(100, 5);
        delay_capture(255, 3, 1);
    endtask

    task automatic run_delay_write();
        int command_edge;
        int clear_edge;
        int from_edge;
        int to_edge;
        write_ok(IRQ_ENABLE_ADDR, 32'h2);
        write_set(1, 0, 0);
        delay_capture(0, 0);

        // refused from the transfer after the CAPTURE to the end of the ADC window
        write_delay(200);
        op_clear();
        op_add(CAPTURE_ADDR, 1, 3'd2, 32'h0);
        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h7);
        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
        command_edge = edge_count - 3;
        ahb_run();
        if (result_error[0] || !result_error[1] || result_error[2] || result_data[2] !== 32'd200)
            fail($sformatf("CAPTURE, then CAPTURE_DELAY write and read: error %0d %0d %0d, read 0x%08h",
                           result_error[0], result_error[1], result_error[2], result_data[2]));
        clk_cycles(100);
        write_error(CAPTURE_DELAY_ADDR, 32'hFF, 3'd2, "while CAPTURE_BUSY");
        read_check(CAPTURE_DELAY_ADDR, 32'd200);
        tail_checks(200, command_edge, from_edge, to_edge);
        wait_capture_timed(clear_edge);
        capture_check(command_edge, 5, 200);
        completion_check(200, clear_edge);
        tail_window_check(200, from_edge, to_edge);

        // written in the transfer just before the CAPTURE
        op_clear();
        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h9A);
        op_add(CAPTURE_ADDR, 1, 3'd2, 32'h0);
        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
        command_edge = edge_count - 3;
        ahb_run();
        if (result_error[0] || result_error[1] || result_error[2] || result_data[2] !== 32'h9A)
            fail($sformatf("CAPTURE_DELAY write, then CAPTURE: error %0d %0d %0d, read 0x%08h",
                           result_error[0], result_error[1], result_error[2], result_data[2]));
        wait_capture_timed(clear_edge);
        capture_check(command_edge, 5, 8'h9A);
        completion_check(8'h9A, clear_edge);

        // written during a load, then a capture beside the load
        start_load(0, 0);
        write_delay(3);
        delay_capture(3, 7, 0, 0);
        wait_load_done();
        clear_irq(32'h1);
        swap_and_settle(20);
    endtask

    task automatic run_delay_reset_compute();
        int command_edge;
        int old_first;
        int cut_edge;
        write_ok(IRQ_ENABLE_ADDR, 32'h2);
        delay_capture(0, 0);
        old_first = capture_first;

        // rst_n alone at the minimum length, late in the code window and early in the ADC window
        write_delay(180);
        start_capture(command_edge);
        while (edge_count < command_edge + capture_offset + 17 + 210)
            @(negedge clk);
        @(negedge hclk);
        compute_reset_assert();
        cut_edge = edge_count;
        hclk_cycles(3);
        compute_reset_release();

        // first transfers after the release, before COMPUTE_READY
        op_clear();
        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h11);
        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
        op_add(CAPTURE_ADDR, 1, 3'd2, 32'h0);
        op_add(STATUS_ADDR, 0, 3'd2, 0);
        ahb_run(1);
        if (!result_error[0] || result_error[1] || result_data[1] !== 32'd180 || !result_error[2]
            || result_error[3] || result_data[3][2:0] !== 3'b000)
            fail($sformatf("first transfers after rst_n rose: error %0d %0d %0d %0d, CAPTURE_DELAY 0x%08h, STATUS 0x%08h",
                           result_error[0], result_error[1], result_error[2], result_error[3], result_data[1],
                           result_data[3]));
        wait_ready();
        read_check(STATUS_ADDR, 32'h4, 32'h7);
        read_check(IRQ_STATUS_ADDR, 32'h0);
        read_check(CAPTURE_DELAY_ADDR, 32'd180);
        cut_capture_check(command_edge, old_first, 0, 180, cut_edge, 8);

        // no completion later on
        while (edge_count < capture_first + 16 + 180 + 255 + 60)
            @(negedge clk);
        read_check(IRQ_STATUS_ADDR, 32'h0);
        if (irq !== 1'b0)
            fail("irq high after a capture cut by rst_n");

        // the kept delay serves the next capture
        delay_capture(180, 5, 0, 0);
    endtask

    task automatic run_delay_reset_fabric();
        int command_edge;
        int old_first;
        int cut_edge;
        write_ok(IRQ_ENABLE_ADDR, 32'h2);
        delay_capture(0, 0);
        old_first = capture_first;

        // hresetn alone at the minimum length, late in the code window and inside the ADC window
        write_delay(120);
        start_capture(command_edge);
        while (edge_count < command_edge + capture_offset + 17 + 190)
            @(negedge clk);
        cut_edge = edge_count;
        fabric_reset(12.0);

        // first transfers after the release are ignored
        op_clear();
        op_add(CAPTURE_DELAY_ADDR, 1, 3'd2, 32'h33);
        op_add(CAPTURE_DELAY_ADDR, 0, 3'd2, 0);
        ahb_run(1);
        if (result_error[0] || result_error[1] || result_data[1] !== 32'h0)
            fail($sformatf("first transfers after hresetn rose: error %0d %0d, CAPTURE_DELAY 0x%08h",
                           result_error[0], result_error[1], result_data[1]));
        hclk_cycles(4);
        read_check(CAPTURE_DELAY_ADDR, 32'h0);
        read_check(STATUS_ADDR, 32'h4, 32'h7);
        read_check(IRQ_STATUS_ADDR, 32'h0);
        read_check(IRQ_ENABLE_ADDR, 32'h0);
        write_ok(IRQ_ENABLE_ADDR, 32'h2);
        cut_capture_check(command_edge, old_first, 0, 120, cut_edge, 40);

        // no completion later on
        while (edge_count < capture_first + 16 + 120 + 255 + 60)
            @(negedge clk);
        read_check(IRQ_STATUS_ADDR, 32'h0);
        if (irq !== 1'b0)
            fail("irq high after a capture cut by hresetn");

        // the cleared delay serves the next capture
        delay_capture(0, 5, 0, 0);
    endtask

    // frame strobes in a capture

    int enable_offset = -1;
    int drops_seen = 0;
    int swaps_seen = 0;
    int shadow_drops_seen = 0;
    int shadow_swaps_seen = 0;

    task automatic clk_until(input int wanted_edge);
        while (edge_count < wanted_edge)
            @(negedge clk);
    endtask

    function automatic string offset_text(input int offset);
        return offset < 0 ? $sformatf("- %0d", -offset) : $sformatf("+ %0d", offset);
    endfunction

    task automatic strobe_on(input int strobe_edge);
        if (strobe_edge - edge_count < 2 || strobe_edge - edge_count > 250)
            fail($sformatf("bench strobe at edge %0d scheduled outside its ring", strobe_edge));
        else
            strobe_ring[strobe_edge % 256] = 1;
    endtask

    // compares the counters' steps since the last call with the rule's, and the bench model's with both
    task automatic counts_step(input string what, input int drops, input int swaps);
        logic [31:0] drop_count;
        logic [31:0] swap_count;
        read_word(DROP_COUNT_ADDR, drop_count);
        read_word(SWAP_COUNT_ADDR, swap_count);
        if (shadow_drops - shadow_drops_seen != drops || shadow_swaps - shadow_swaps_seen != swaps)
            fail($sformatf("%s: bench model counted %0d drops and %0d swaps, %0d and %0d expected", what,
                           shadow_drops - shadow_drops_seen, shadow_swaps - shadow_swaps_seen, drops, swaps));
        if (int'(drop_count) - drops_seen != drops || int'(swap_count) - swaps_seen != swaps)
            fail($sformatf("%s: DROP_COUNT %0d to %0d and SWAP_COUNT %0d to %0d, steps of %0d and %0d expected",
                           what, drops_seen, drop_count, swaps_seen, swap_count, drops, swaps));
        drops_seen = int'(drop_count);
        swaps_seen = int'(swap_count);
        shadow_drops_seen = shadow_drops;
        shadow_swaps_seen = shadow_swaps;
    endtask

    // takes the counters as they stand, which must be the bench model's
    task automatic counts_mark();
        check_counts();
        drops_seen = shadow_drops & 16'hFFFF;
        swaps_seen = shadow_swaps & 16'hFFFF;
        shadow_drops_seen = shadow_drops;
        shadow_swaps_seen = shadow_swaps;
    endtask

    // the counters restart from 0 at rst_n
    task automatic counts_cleared();
        drops_seen = 0;
        swaps_seen = 0;
        shadow_drops_seen = 0;
        shadow_swaps_seen = 0;
    endtask

    // A falling hclk edge 0.3 to 0.5 of a clk period after a rising clk edge keeps every hclk edge
    // of the CAPTURE transfer and its crossing clear of the clk edges, so the enable rises a fixed
    // number of edges after it.
    task automatic align_phase();
        int tries = 0;
        do begin
            @(negedge hclk);
            tries = tries + 1;
            if (tries > 24) begin
                fail("bench found no falling hclk edge at the planned clk phase");
                finish_run();
            end
        end while ($realtime - last_rise < 0.3 * clk_period || $realtime - last_rise >= 0.5 * clk_period);
    endtask

    // edge e from a capture at the aligned phase, as n0 - 16 with n0 from code word 0
    task automatic capture_calibrate();
        int align_edge;
        int command_edge;
        int first;
        write_delay(0);
        align_phase();
        align_edge = edge_count;
        start_capture(command_edge);
        wait_capture_done();
        clear_irq(32'h2);
        capture_locate(command_edge, first);
        enable_offset = first - 16 - align_edge;
        $display("strobes: capture enable rises %0d clk edges after the aligned hclk edge", enable_offset);
        if (enable_offset < 10)
            fail($sformatf("capture enable rises %0d clk edges after the aligned hclk edge, too early for the bench",
                           enable_offset));
    endtask

    // the caller plans its first strobes and calls start_capture at once
    task automatic capture_plan(input int delay, output int rise_edge);
        if (enable_offset < 0)
            capture_calibrate();
        write_delay(delay);
        align_phase();
        rise_edge = edge_count + enable_offset;
        capture_from = rise_edge;
        capture_to = rise_edge + 288 + delay;
    endtask

    task automatic capture_confirm(input int command_edge, input int rise_edge);
        int first;
        capture_locate(command_edge, first);
        if (first - 16 != rise_edge)
            fail($sformatf("capture enable rose at edge %0d by code word 0, the bench planned its strobes for edge %0d",
                           first - 16, rise_edge));
    endtask

    // every vector of the code window, or of a stretch after a swap, checked under one set
    task automatic tally_start(input int first, input int last, input logic [7:0] set);
        tally_first = first;
        tally_last = last;
        tally_set = set;
        tally_vectors = 0;
    endtask

    task automatic tally_end(input string what);
        clk_until(tally_last + 13);
        if (tally_vectors != tally_last - tally_first + 1)
            fail($sformatf("%s: %0d vectors checked under set %0d, %0d expected", what, tally_vectors, tally_set,
                           tally_last - tally_first + 1));
        tally_first = -1;
        tally_last = -1;
    endtask

    int edge_delays [3] = '{0, 3, 255};

    // one strobe, accepted
    task automatic strobe_edge_accept();
        int strobe_edge = edge_count + 4;
        strobe_on(strobe_edge);
        clk_until(strobe_edge + 2);
        counts_step($sformatf("strobe at edge %0d", strobe_edge), 0, 1);
    endtask

    // one strobe near the enable's rise and one near its fall, 289 edges apart
    task automatic edge_capture(input int delay, input int rise, input int fall);
        int rise_edge;
        int fall_edge;
        int command_edge;
        capture_plan(delay, rise_edge);
        strobe_on(rise_edge + rise);
        start_capture(command_edge);
        clk_until(rise_edge + rise + 2);
        counts_step($sformatf("strobe at e %s, D = %0d", offset_text(rise), delay), rise >= 0, rise < 0);
        fall_edge = rise_edge + 289 + delay;
        clk_until(fall_edge + fall - 40);
        strobe_on(fall_edge + fall);
        clk_until(fall_edge + fall + 2);
        counts_step($sformatf("strobe at e + 289 + D %s, D = %0d", offset_text(fall), delay), fall < 0, fall >= 0);
        wait_capture_done();
        clear_irq(32'h2);
        capture_confirm(command_edge, rise_edge);
    endtask

    task automatic run_strobe_edges();
        counts_mark();
        capture_calibrate();
        foreach (edge_delays[i])
            for (int offset = -2; offset <= 2; offset++)
                edge_capture(edge_delays[i], offset, offset);
        check_counts();
    endtask

    // a completed load, then a capture with strobes throughout: one set for the code window, the new one after it
    task automatic run_strobe_capture();
        int rise_edge;
        int command_edge;
        int strobe_edge;
        int delay = 3;
        int middle [4] = '{150, 200, 271, 288 + delay};
        write_set(1, 0, 0);
        write_set(2, 0, 1);
        load_and_swap(0, 0, 30);
        start_load(0, 1);
        wait_load_done();
        clear_irq(32'h1);
        counts_mark();

        capture_plan(delay, rise_edge);
        strobe_on(rise_edge + 4);
        strobe_on(rise_edge + 40);
        start_capture(command_edge);
        tally_start(rise_edge + 16, rise_edge + 16 + 255, 8'd1);
        clk_until(rise_edge + 42);
        counts_step("strobes at e + 4 and e + 40", 2, 0);
        foreach (middle[i])
            strobe_on(rise_edge + middle[i]);
        clk_until(rise_edge + 288 + delay + 2);
        counts_step("strobes at e + 150, e + 200, e + 271 and e + 288 + D", 4, 0);
        tally_end("code window of a capture with strobes");
        wait_capture_done();
        clear_irq(32'h2);

        // after the capture: a swap, a drop in its window, a swap 16 edges on
        strobe_on(edge_count + 4);
        strobe_edge = edge_count + 4;
        tally_start(strobe_edge + 12, strobe_edge + 12 + 63, 8'd2);
        strobe_on(strobe_edge + 5);
        strobe_on(strobe_edge + 16);
        clk_until(strobe_edge + 18);
        counts_step("strobes after the capture at f, f + 5 and f + 16", 1, 2);
        tally_end("vectors after the first swap behind a capture");
        capture_confirm(command_edge, rise_edge);
        check_counts();
    endtask

    // overlaps with a swap window, a load and each reset
    task automatic run_strobe_cases();
        int rise_edge;
        int command_edge;
        int edges [$];
        write_set(1, 0, 0);
        write_set(3, 1, 0);
        write_set(4, 1, 1);
        counts_mark();

        // accepted at e - 3: the swap comes before the code window, its window drops e - 2 to e + 12
        start_load(1, 0);
        wait_load_done();
        clear_irq(32'h1);
        capture_plan(0, rise_edge);
        edges = '{-3, -2, 0, 12, 13};
        foreach (edges[i])
            strobe_on(rise_edge + edges[i]);
        start_capture(command_edge);
        tally_start(rise_edge + 16, rise_edge + 16 + 255, 8'd3);
        clk_until(rise_edge + 15);
        counts_step("strobes at e - 3, e - 2, e, e + 12 and e + 13", 4, 1);
        tally_end("code window behind a swap at e - 3");
        wait_capture_done();
        clear_irq(32'h2);
        capture_confirm(command_edge, rise_edge);

        // accepted at e - 8: its window drops the strobe at e - 1, both rules the one at e + 7
        start_load(1, 1);
        wait_load_done();
        clear_irq(32'h1);
        capture_plan(0, rise_edge);
        edges = '{-8, -1, 7, 8};
        foreach (edges[i])
            strobe_on(rise_edge + edges[i]);
        start_capture(command_edge);
        tally_start(rise_edge + 16, rise_edge + 16 + 255, 8'd4);
        clk_until(rise_edge + 10);
        counts_step("strobes at e - 8, e - 1, e + 7 and e + 8", 3, 1);
        tally_end("code window behind a swap at e - 8");
        wait_capture_done();
        clear_irq(32'h2);
        capture_confirm(command_edge, rise_edge);

        // a load from before the capture to inside it: each strobe counted once, the first after the capture swaps
        start_load(0, 0);
        capture_plan(40, rise_edge);
        start_capture(command_edge);
        tally_start(rise_edge + 16, rise_edge + 16 + 255, 8'd4);
        clk_until(rise_edge + 40);
        strobe_on(rise_edge + 60);
        clk_until(rise_edge + 62);
        counts_step("strobe at e + 60 in a load and a capture", 1, 0);
        read_check(STATUS_ADDR, 32'h3, 32'h3);
        wait_load_done();
        clear_irq(32'h1);
        if (edge_count > rise_edge + 300)
            fail($sformatf("bench saw the load end at e + %0d, after its last strobe in the capture", edge_count - rise_edge));
        tally_end("code window with a load running");
        strobe_on(rise_edge + 310);
        strobe_on(rise_edge + 289 + 40);
        tally_start(rise_edge + 289 + 40 + 12, rise_edge + 289 + 40 + 12 + 31, 8'd1);
        clk_until(rise_edge + 289 + 40 + 2);
        counts_step("strobes at e + 310 and e + 289 + D after the load ended", 1, 1);
        tally_end("vectors after the swap at e + 289 + D");
        wait_capture_done();
        clear_irq(32'h2);
        capture_confirm(command_edge, rise_edge);

        // a load from inside the capture to after it drops the strobe at e + 289 + D
        capture_plan(0, rise_edge);
        start_capture(command_edge);
        clk_until(rise_edge + 100);
        start_load(1, 0);
        clk_until(rise_edge + 180);
        strobe_on(rise_edge + 200);
        clk_until(rise_edge + 260);
        strobe_on(rise_edge + 289);
        strobe_on(rise_edge + 330);
        clk_until(rise_edge + 332);
        read_check(STATUS_ADDR, 32'h1, 32'h3);
        counts_step("strobes at e + 200, e + 289 + D and e + 330 in a load", 3, 0);
        wait_load_done();
        clear_irq(32'h1);
        wait_capture_done();
        clear_irq(32'h2);
        strobe_edge_accept();
        capture_confirm(command_edge, rise_edge);

        // rst_n in a capture: ignored in reset and in the tile reset hold, accepted once ready, counted from 0
        capture_plan(200, rise_edge);
        strobe_on(rise_edge + 30);
        start_capture(command_edge);
        clk_until(rise_edge + 32);
        counts_step("strobe at e + 30, D = 200", 1, 0);
        @(negedge clk);
        compute_reset_assert();
        strobe_on(edge_count + 4);
        #(12.0);
        compute_reset_release();
        strobe_on(edge_count + 10);
        wait_ready();
        read_check(STATUS_ADDR, 32'h4, 32'h7);
        if (edge_count + 20 > rise_edge + 288 + 200)
            fail($sformatf("bench reached e + %0d after rst_n, past the capture's strobe window", edge_count - rise_edge));
        counts_cleared();
        strobe_edge_accept();
        read_check(IRQ_STATUS_ADDR, 32'h0, 32'h2);
        capture_confirm(command_edge, rise_edge);

        // hresetn in a capture: the counters keep counting, and the capture's strobe window ends with it
        capture_plan(200, rise_edge);
        strobe_on(rise_edge + 30);
        start_capture(command_edge);
        clk_until(rise_edge + 32);
        counts_step("strobe at e + 30, D = 200", 1, 0);
        fabric_reset(12.0);
        hclk_cycles(4);
        capture_to = -1;
        read_check(STATUS_ADDR, 32'h4, 32'h7);
        if (edge_count + 20 > rise_edge + 288 + 200)
            fail($sformatf("bench reached e + %0d after hresetn, past the capture's strobe window", edge_count - rise_edge));
        strobe_edge_accept();
        capture_confirm(command_edge, rise_edge);
        check_counts();
    endtask

    // main

    initial begin
        real limit_ns;
        $readmemh("tests/cases/params.hex", params);
        k_terms = 3 + int'(params[0]);
        random_length = int'(params[1]);
        extreme_length = int'(params[2]);
        random_sets = int'(params[3]);
        total_sets = int'(params[4]);
        words_per_set = int'(params[5]);
        $readmemh("tests/cases/random_codes.hex", random_codes);
        $readmemh("tests/cases/random_expect.hex", random_expect);
        $readmemh("tests/cases/extreme_codes.hex", extreme_codes);
        $readmemh("tests/cases/extreme_expect.hex", extreme_expect);
        $readmemh("tests/cases/sets.hex", set_words);
        stream_length = random_length;
        if (random_length > MAX_RANDOM || extreme_length > MAX_EXTREME || total_sets > MAX_SETS
            || random_sets > MAX_RANDOM_SETS || words_per_set > MAX_SET_WORDS || words_per_set != 3 * k_terms) begin
            $display("BENCH FAIL %s: case files do not fit the bench", test_name);
            $finish;
        end

        limit_ns = 40000.0 * clk_period + 20000.0;
        fork
            begin
                #(limit_ns);
                fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
                finish_run();
            end
        join_none

        if (!$value$plusargs("max_failures=%d", max_failures))
            max_failures = 12;
        if (!$value$plusargs("capture_stride=%d", capture_stride))
            capture_stride = 5;
        exact_waits = test_name == "ahb";
        if (test_name == "extremes") begin
            use_extreme = 1;
            stream_length = extreme_length;
        end
        power_up();
        case (test_name)
            "workload": run_workload();
            "swap": run_swap();
            "extremes": run_extremes();
            "capture": run_capture();
            "ahb": run_ahb();
            "reset_compute": run_reset_compute();
            "reset_fabric": run_reset_fabric();
            "reset_sweep": run_reset_sweep();
            "delay_register": run_delay_register();
            "delay_capture": run_delay_capture();
            "delay_write": run_delay_write();
            "delay_reset_compute": run_delay_reset_compute();
            "delay_reset_fabric": run_delay_reset_fabric();
            // both resets in one run, since sign-off takes at most 12 bench runs
            // the strobe tests and the delay register's share runs to stay within the twelve
            "strobe_edges": run_strobe_edges();
            "strobe_capture": run_strobe_capture();
            "strobe_cases": run_strobe_cases();
            "capture_strobes": begin
                run_strobe_edges();
                run_strobe_capture();
                run_strobe_cases();
            end
            "delay_register_write": begin
                run_delay_register();
                exact_waits = 0;
                run_delay_write();
            end
            "delay_resets": begin
                run_delay_reset_compute();
                run_delay_reset_fabric();
            end
            default: fail({"unknown test ", test_name});
        endcase
        clk_cycles(16);
        finish_run();
    end

endmodule
