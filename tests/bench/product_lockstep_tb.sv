`timescale 1ns/1ps

module product_lockstep_tb;

    localparam logic [15:0] ID_ADDR = 16'h0000;
    localparam logic [15:0] STATUS_ADDR = 16'h0004;
    localparam logic [15:0] LOAD_ADDR = 16'h0008;
    localparam logic [15:0] CAPTURE_ADDR = 16'h000C;
    localparam logic [15:0] IRQ_STATUS_ADDR = 16'h0010;
    localparam logic [15:0] IRQ_ENABLE_ADDR = 16'h0014;
    localparam logic [15:0] DROP_COUNT_ADDR = 16'h0018;
    localparam logic [15:0] SWAP_COUNT_ADDR = 16'h001C;
    localparam logic [15:0] CAPTURE_DELAY_ADDR = 16'h0020;
    localparam logic [15:0] BANK_BASE = 16'h0800;
    localparam logic [15:0] ADC_BASE = 16'h1000;
    localparam logic [15:0] CODE_BASE = 16'h2000;

    // the derivative's own addresses, used only after the lock-step part
    localparam logic [15:0] CAPTURE_DEPTH_ADDR = 16'h0024;

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] BUSY = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ = 2'b11;

    localparam int LOAD_BUSY = 0;
    localparam int CAPTURE_BUSY = 1;
    localparam int COMPUTE_READY = 2;

    localparam int MAX_VECTORS = 4096;
    localparam int MAX_SETS = 12;
    localparam int MAX_SET_WORDS = 42;
    localparam int HISTORY = 65536;
    localparam int NO_STROBE = 1000;

    localparam int PORTS = 6;
    localparam int CODE_OUT = 0;
    localparam int HREADYOUT = 1;
    localparam int HRDATA = 2;
    localparam int HRESP = 3;
    localparam int IRQ = 4;
    localparam int SCAN_OUT = 5;

    typedef enum int {
        OKAY,
        ERROR,
        EITHER
    } outcome_e;

    // shared inputs
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    logic [223:0] code_in = '0;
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
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [17:0] scan_in = '0;

    // the base leaves the bus for the derivative's own part
    logic base_selected = 1'b1;

    wire [223:0] base_code_out;
    wire         base_hreadyout;
    wire [31:0]  base_hrdata;
    wire         base_hresp;
    wire         base_irq;
    wire [17:0]  base_scan_out;
    wire [223:0] long_code_out;
    wire         long_hreadyout;
    wire [31:0]  long_hrdata;
    wire         long_hresp;
    wire         long_irq;
    wire [17:0]  long_scan_out;

    dpd_top u_base (
        .clk(clk),
        .rst_n(rst_n),
        .code_in(code_in),
        .code_out(base_code_out),
        .obs_data(obs_data),
        .obs_valid(obs_valid),
        .frame_strobe(frame_strobe),
        .hclk(hclk),
        .hresetn(hresetn),
        .ahb_hsel(ahb_hsel && base_selected),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hburst(ahb_hburst),
        .ahb_hprot(ahb_hprot),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hreadyout(base_hreadyout),
        .ahb_hrdata(base_hrdata),
        .ahb_hresp(base_hresp),
        .irq(base_irq),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(base_scan_out)
    );

    dpd_top_c512 u_long (
        .clk(clk),
        .rst_n(rst_n),
        .code_in(code_in),
        .code_out(long_code_out),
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
        .ahb_hreadyout(long_hreadyout),
        .ahb_hrdata(long_hrdata),
        .ahb_hresp(long_hresp),
        .irq(long_irq),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(long_scan_out)
    );

    // cases from the generator
    logic [31:0]  params [0:7];
    logic [223:0] random_codes [0:MAX_VECTORS-1];
    logic [223:0] extreme_codes [0:MAX_VECTORS-1];
    logic [63:0]  set_words [0:MAX_SETS*MAX_SET_WORDS-1];
    int k_terms;
    int random_length;
    int extreme_length;
    int set_count;
    int words_per_set;

    string run_name = "none";
    string stage = "power-up";
    int failures = 0;
    int max_printed = 24;
    bit finished = 0;

    // clocks, each edge at its own time from zero so that the periods hold on average
    real clk_period = 0.83333;
    real hclk_period = 4.0;
    real hclk_offset = 0.0;

    initial begin : clk_source
        longint half;
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 0.83333;
        half = 0;
        forever begin
            half = half + 1;
            #(0.1 + half * clk_period / 2.0 - $realtime);
            clk = ~clk;
        end
    end

    initial begin : hclk_source
        longint half;
        string name;
        if ($value$plusargs("test=%s", name) && name == "random_offset")
            hclk_offset = 1.71;
        half = 0;
        forever begin
            half = half + 1;
            #(hclk_offset + half * hclk_period / 2.0 - $realtime);
            hclk = ~hclk;
        end
    end

    int edge_count = 0;
    int hclk_count = 0;

    always @(posedge clk)
        edge_count = edge_count + 1;

    always @(posedge hclk)
        hclk_count = hclk_count + 1;

    // failures and the end of a run
    function automatic void fail(input string message);
        if (finished)
            return;
        failures = failures + 1;
        if (failures <= max_printed)
            $display("BENCH FAIL lockstep %s: %s: %s (%0.3f ns, clk edge %0d, hclk edge %0d)", run_name, stage,
                     message, $realtime, edge_count, hclk_count);
        else if (failures == max_printed + 1)
            $display("BENCH FAIL lockstep %s: further failures are counted, not printed", run_name);
    endfunction

    // random numbers of the bench's own, one stream for each clock side
    logic [31:0] clk_state = 32'h2545_F491;
    logic [31:0] bus_state = 32'h9E37_79B9;

    function automatic logic [31:0] clk_random();
        clk_state = clk_state ^ (clk_state << 13);
        clk_state = clk_state ^ (clk_state >> 17);
        clk_state = clk_state ^ (clk_state << 5);
        return clk_state;
    endfunction

    function automatic logic [31:0] bus_random();
        bus_state = bus_state ^ (bus_state << 13);
        bus_state = bus_state ^ (bus_state >> 17);
        bus_state = bus_state ^ (bus_state << 5);
        return bus_state;
    endfunction

    function automatic int pick(input int count);
        return int'(bus_random() % 32'(count));
    endfunction

    // compute side inputs, driven at the falling edge before the edge that samples them
    int code_mode = 0;
    int code_shift = 0;
    int strobe_rate = 0;
    int strobes_driven = 0;
    bit strobe_plan [int];
    logic [63:0] history [HISTORY];

    always @(negedge clk) begin
        int next;
        next = edge_count + 1;
        if (code_mode == 1)
            code_in = extreme_codes[(next + code_shift) % extreme_length];
        else
            code_in = random_codes[(next + code_shift) % random_length];
        history[next % HISTORY] = code_in[63:0];
        obs_data = {clk_random(), clk_random()};
        obs_valid = clk_random() % 4 != 0;
        scan_in = clk_random();
        frame_strobe = strobe_plan.exists(next) || (strobe_rate > 0 && clk_random() % 10000 < strobe_rate);
        if (strobe_plan.exists(next))
            strobe_plan.delete(next);
        if (frame_strobe)
            strobes_driven = strobes_driven + 1;
    end

    // a strobe sampled at edge f
    function automatic void plan_strobe(input int strobe_edge);
        if (strobe_edge <= edge_count + 1)
            fail($sformatf("bench planned a strobe at edge %0d, already driven", strobe_edge));
        strobe_plan[strobe_edge] = 1'b1;
    endfunction

    task automatic clk_until(input int target);
        while (edge_count < target)
            @(negedge clk);
    endtask

    // AHB-Lite bus with the slaves under test and a second slave of the bench, which
    // inserts wait states of its own. Transfers are pipelined: the next address phase
    // is driven while the previous one is in its data phase.
    class bus_item;
        bit ours = 1;
        logic [1:0] trans = NONSEQ;
        logic [15:0] addr;
        bit write;
        logic [2:0] size = 3'd2;
        logic [31:0] wdata;
        int waits;
        int strobes [$];
        bit taken;
        bit done;
        int taken_edge;
        int data_cycles;
        logic [31:0] base_rdata;
        logic [31:0] long_rdata;
        logic base_error;
        logic long_error;
    endclass

    bus_item queued [$];
    bus_item address_item;
    bus_item data_item;
    bit took = 1;
    bit address_ours = 0;
    bit data_ours = 0;
    logic other_ready = 1'b1;
    int other_left = 0;

    assign ahb_hready = data_ours ? long_hreadyout : other_ready;

    task automatic drive_address(input bus_item item);
        ahb_hburst = bus_random();
        ahb_hprot = bus_random();
        if (item == null) begin
            ahb_hsel = bus_random() % 4 == 0;
            ahb_htrans = bus_random() % 3 == 0 ? BUSY : IDLE;
            ahb_haddr = bus_random();
            ahb_hwrite = bus_random();
            ahb_hsize = bus_random() % 3;
        end else begin
            ahb_hsel = item.ours;
            ahb_htrans = item.trans;
            ahb_haddr = item.addr;
            ahb_hwrite = item.write;
            ahb_hsize = item.size;
        end
    endtask

    always @(negedge hclk) begin
        if (took) begin
            data_item = address_item;
            data_ours = address_ours;
            address_item = queued.size() > 0 ? queued.pop_front() : null;
            drive_address(address_item);
            address_ours = ahb_hsel;
            ahb_hwdata = data_item != null && data_item.write ? data_item.wdata : bus_random();
            other_left = data_item != null && !data_item.ours ? data_item.waits : 0;
        end
        other_ready = other_left == 0;
        if (other_left > 0)
            other_left = other_left - 1;
        if (data_item != null) begin
            data_item.data_cycles = data_item.data_cycles + 1;
            if (data_item.data_cycles > 1200) begin
                fail($sformatf("transfer to 0x%04h held for %0d cycles", data_item.addr, data_item.data_cycles));
                finish_run();
            end
        end
        #0.001;
        took = ahb_hready === 1'b1;
        if (took && data_item != null) begin
            data_item.base_rdata = base_hrdata;
            data_item.long_rdata = long_hrdata;
            data_item.base_error = base_hresp;
            data_item.long_error = long_hresp;
            data_item.done = 1;
        end
    end

    // the clk edges up to the hclk edge that takes a transfer, with one at the same
    // instant, which does not yet see the transfer's effect
    always @(posedge hclk) begin
        bus_item item;
        item = took ? address_item : null;
        if (item != null) begin
            #0.001;
            item.taken_edge = edge_count;
            item.taken = 1;
            foreach (item.strobes[i])
                plan_strobe(item.taken_edge + item.strobes[i]);
        end
    end

    function automatic bus_item make(input logic [15:0] addr, input bit write, input logic [31:0] wdata = 0,
                                     input logic [2:0] size = 3'd2);
        bus_item item = new;
        item.addr = addr;
        item.write = write;
        item.wdata = wdata;
        item.size = size;
        item.trans = bus_random() % 4 == 0 ? SEQ : NONSEQ;
        return item;
    endfunction

    task automatic post(input bus_item item);
        queued.push_back(item);
    endtask

    task automatic wait_done(input bus_item item);
        while (!item.done) begin
            @(negedge hclk);
            #0.002;
        end
    endtask

    task automatic wait_taken(input bus_item item);
        while (!item.taken)
            #0.05;
    endtask

    task automatic hclk_cycles(input int count);
        repeat (count) @(negedge hclk);
        #0.002;
    endtask

    // each response against the one the traffic is written to reach, on the product
    // that has the bus
    int transfers = 0;
    int okay_count = 0;
    int error_count = 0;
    int capture_commands = 0;
    int load_commands = 0;
    int capture_reads = 0;

    function automatic bit reference_error(input bus_item item);
        return base_selected ? item.base_error : item.long_error;
    endfunction

    function automatic logic [31:0] reference_data(input bus_item item);
        return base_selected ? item.base_rdata : item.long_rdata;
    endfunction

    task automatic judge(input bus_item item, input outcome_e wanted);
        bit error;
        error = reference_error(item);
        transfers = transfers + 1;
        if (error)
            error_count = error_count + 1;
        else
            okay_count = okay_count + 1;
        if (!error && item.write && item.addr[15:2] == CAPTURE_ADDR[15:2])
            capture_commands = capture_commands + 1;
        if (!error && item.write && item.addr[15:2] == LOAD_ADDR[15:2])
            load_commands = load_commands + 1;
        if (!error && !item.write && (item.addr[15:11] == 5'b00010 || item.addr[15:13] == 3'b001))
            capture_reads = capture_reads + 1;
        if (wanted == OKAY && error)
            fail($sformatf("%s of 0x%04h (size %0d) got ERROR, the traffic needs OKAY", item.write ? "write" : "read",
                           item.addr, item.size));
        else if (wanted == ERROR && !error)
            fail($sformatf("%s of 0x%04h (size %0d) got OKAY, the traffic needs ERROR", item.write ? "write" : "read",
                           item.addr, item.size));
    endtask

    task automatic access(input logic [15:0] addr, input bit write, input logic [31:0] wdata, input outcome_e wanted,
                          input logic [2:0] size, output logic [31:0] rdata);
        bus_item item = make(addr, write, wdata, size);
        post(item);
        wait_done(item);
        judge(item, wanted);
        rdata = reference_data(item);
    endtask

    task automatic read(input logic [15:0] addr, output logic [31:0] data);
        access(addr, 0, 0, OKAY, 3'd2, data);
    endtask

    task automatic write(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] ignored;
        access(addr, 1, data, OKAY, 3'd2, ignored);
    endtask

    task automatic refused(input logic [15:0] addr, input bit write, input logic [2:0] size = 3'd2);
        logic [31:0] ignored;
        access(addr, write, bus_random(), ERROR, size, ignored);
    endtask

    // several transfers back to back, judged once the last ends
    bus_item batch [$];
    outcome_e batch_wanted [$];

    task automatic queue_access(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                                input outcome_e wanted, input logic [2:0] size = 3'd2);
        bus_item item = make(addr, write, wdata, size);
        batch.push_back(item);
        batch_wanted.push_back(wanted);
        post(item);
    endtask

    task automatic queue_other(input int waits);
        bus_item item = make(bus_random(), bus_random(), bus_random());
        item.ours = 0;
        item.waits = waits;
        batch.push_back(item);
        batch_wanted.push_back(EITHER);
        post(item);
    endtask

    task automatic queue_idle(input bit selected, input logic [1:0] trans);
        bus_item item = make(bus_random(), bus_random(), bus_random(), bus_random() % 3);
        item.ours = selected;
        item.trans = trans;
        batch.push_back(item);
        batch_wanted.push_back(selected ? OKAY : EITHER);
        post(item);
    endtask

    task automatic run_batch();
        if (batch.size() == 0)
            return;
        wait_done(batch[batch.size() - 1]);
        foreach (batch[i]) begin
            if (!batch[i].done)
                fail($sformatf("transfer to 0x%04h of a batch did not end", batch[i].addr));
            else if (batch[i].ours)
                judge(batch[i], batch_wanted[i]);
        end
        batch.delete();
        batch_wanted.delete();
    endtask

    // Every output port of both products, a few picoseconds after every edge of either
    // clock. ID bit 15 is masked in the data phase of an ID read, and checked there.
    string port_name [PORTS] = '{"code_out", "ahb_hreadyout", "ahb_hrdata", "ahb_hresp", "irq", "scan_out"};
    bit compare_on = 0;
    bit hclk_ports_on = 1;
    bit started [PORTS];
    int compares [PORTS];
    int mismatches [PORTS];
    int unknowns [PORTS];
    int id_checks = 0;
    logic data_phase_id = 1'b0;
    string point_name [4] = '{"clk rise", "clk fall", "hclk rise", "hclk fall"};

    always @(posedge hclk)
        if (ahb_hready)
            data_phase_id <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_haddr[15:2] == 14'd0;

    function automatic string difference(input int index, input logic [223:0] base_value, input logic [223:0] long_value);
        if (index == CODE_OUT) begin
            for (int p = 0; p < 16; p++)
                if (base_value[14*p +: 14] !== long_value[14*p +: 14])
                    return $sformatf("phase %0d is 0x%04h on dpd_top and 0x%04h on dpd_top_c512", p,
                                     base_value[14*p +: 14], long_value[14*p +: 14]);
        end
        return $sformatf("0x%0h on dpd_top and 0x%0h on dpd_top_c512", base_value, long_value);
    endfunction

    function automatic void check_port(input int index, input logic [223:0] base_value, input logic [223:0] long_value,
                                       input int point);
        if (!started[index]) begin
            if ($isunknown(base_value) || $isunknown(long_value))
                return;
            started[index] = 1;
            $display("%s: %s known on both products from %0.3f ns (clk edge %0d)", stage, port_name[index], $realtime,
                     edge_count);
        end
        compares[index] = compares[index] + 1;
        if (base_value !== long_value) begin
            mismatches[index] = mismatches[index] + 1;
            if (mismatches[index] <= 3)
                fail($sformatf("%s differs at the %s: %s", port_name[index], point_name[point],
                               difference(index, base_value, long_value)));
        end else if ($isunknown(base_value)) begin
            unknowns[index] = unknowns[index] + 1;
            if (unknowns[index] <= 3)
                fail($sformatf("%s unknown on both products at the %s: 0x%0h", port_name[index], point_name[point],
                               base_value));
        end
    endfunction

    function automatic void compare_ports(input int point);
        logic [31:0] mask;
        if (!compare_on || finished)
            return;
        check_port(CODE_OUT, base_code_out, long_code_out, point);
        check_port(SCAN_OUT, 224'(base_scan_out), 224'(long_scan_out), point);
        if (!hclk_ports_on)
            return;
        mask = data_phase_id ? 32'hFFFF_7FFF : 32'hFFFF_FFFF;
        check_port(HREADYOUT, 224'(base_hreadyout), 224'(long_hreadyout), point);
        check_port(HRDATA, 224'(base_hrdata & mask), 224'(long_hrdata & mask), point);
        check_port(HRESP, 224'(base_hresp), 224'(long_hresp), point);
        check_port(IRQ, 224'(base_irq), 224'(long_irq), point);
        if (point == 3 && data_phase_id && long_hreadyout === 1'b1 && base_hrdata[31:16] === 16'h4450) begin
            id_checks = id_checks + 1;
            if (base_hrdata[15] !== 1'b0 || long_hrdata[15] !== 1'b1)
                fail($sformatf("ID bit 15 is %b on dpd_top and %b on dpd_top_c512, 0 and 1 expected", base_hrdata[15],
                               long_hrdata[15]));
        end
    endfunction

    always @(posedge clk) begin
        #0.003;
        compare_ports(0);
    end

    always @(negedge clk) begin
        #0.003;
        compare_ports(1);
    end

    always @(posedge hclk) begin
        #0.003;
        compare_ports(2);
    end

    always @(negedge hclk) begin
        #0.003;
        compare_ports(3);
    end

    // coverage of the traffic
    logic [7:0] code_parts_read [256];
    logic [1:0] adc_parts_read [256];
    int captures_by_delay [int];
    int start_strobes [int];
    int end_strobes [int];
    int placement_checks = 0;
    int resets_in_capture = 0;
    int resets_in_read = 0;
    int random_resets = 0;
    int capture_lead = -1;
    int no_words [$];

    task automatic finish_run();
        int code_words = 0;
        int code_full = 0;
        int adc_words = 0;
        int adc_full = 0;
        string counts = "";
        if (finished)
            return;
        for (int p = 0; p < PORTS; p++)
            if (!started[p])
                fail($sformatf("%s was never known on both products, so it was not compared", port_name[p]));
        if (id_checks == 0)
            fail("no ID read was served, so bit 15 was not checked");
        for (int w = 0; w < 256; w++) begin
            code_words += code_parts_read[w] != 8'd0;
            code_full += code_parts_read[w] == 8'hFF;
            adc_words += adc_parts_read[w] != 2'd0;
            adc_full += adc_parts_read[w] == 2'b11;
        end
        foreach (captures_by_delay[d])
            counts = {counts, counts == "" ? "" : ", ", $sformatf("%0d at D = %0d", captures_by_delay[d], d)};
        $display("run %s: %0d clk edges, %0d hclk edges, %0.1f ns", run_name, edge_count, hclk_count, $realtime);
        for (int p = 0; p < PORTS; p++)
            $display("run %s: %s compared at %0d points, %0d differences, %0d unknown", run_name, port_name[p],
                     compares[p], mismatches[p], unknowns[p]);
        $display("run %s: %0d transfers judged (%0d OKAY, %0d ERROR), %0d ID reads with bit 15 checked",
                 run_name, transfers, okay_count, error_count, id_checks);
        $display("run %s: %0d CAPTURE and %0d LOAD commands taken, %0d capture word reads served", run_name,
                 capture_commands, load_commands, capture_reads);
        $display("run %s: captures %s; code words read %0d (all parts of %0d), ADC words read %0d (both parts of %0d)",
                 run_name, counts == "" ? "none" : counts, code_words, code_full, adc_words, adc_full);
        $display("run %s: %0d strobes driven, %0d start and %0d end strobe offsets, %0d placements checked",
                 run_name, strobes_driven, start_strobes.num(), end_strobes.num(), placement_checks);
        $display("run %s: %0d resets in a capture, %0d in a read, %0d in random traffic", run_name, resets_in_capture,
                 resets_in_read, random_resets);
        finished = 1;
        if (failures == 0)
            $display("BENCH PASS lockstep %s: every port equal on both products at %0d points", run_name,
                     compares[CODE_OUT]);
        else
            $display("BENCH FAIL lockstep %s: %0d failures", run_name, failures);
        $finish;
    endtask

    initial begin
        #800000;
        fail("watchdog: the run did not end within 800 us");
        finish_run();
    end

    // status and reset
    task automatic wait_status(input int index, input bit level, input string what);
        logic [31:0] status;
        int polls = 0;
        do begin
            read(STATUS_ADDR, status);
            polls = polls + 1;
            if (polls > 3000) begin
                fail($sformatf("%s: STATUS 0x%08h after %0d polls", what, status, polls));
                finish_run();
            end
        end while (status[index] !== level);
    endtask

    task automatic id_check();
        logic [31:0] id;
        read(ID_ADDR, id);
        if (id !== {16'h4450, 1'b0, 7'h03, 8'(k_terms - 3)})
            fail($sformatf("ID read 0x%08h on dpd_top", id));
    endtask

    task automatic power_up();
        stage = "power-up";
        repeat (40) @(negedge clk);
        rst_n = 1'b1;
        @(negedge hclk);
        hresetn = 1'b1;
        compare_on = 1;
        hclk_cycles(6);
        wait_status(COMPUTE_READY, 1, "COMPUTE_READY after power-up");
        id_check();
    endtask

    task automatic compute_reset_pulse(input real hold_ns);
        rst_n = 1'b0;
        #(hold_ns);
        rst_n = 1'b1;
    endtask

    task automatic fabric_reset_pulse(input real hold_ns);
        hresetn = 1'b0;
        #(hold_ns);
        hresetn = 1'b1;
    endtask

    // coefficient banks: three sets of the cases in each bank, storage words random
    function automatic logic [15:0] bank_address(input int bank, input int word, input int high);
        return BANK_BASE + 16'(bank * 16'h400 + word * 8 + high * 4);
    endfunction

    task automatic fill_banks();
        stage = "bank fill";
        for (int bank = 0; bank < 2; bank++) begin
            for (int word = 0; word < 128; word++) begin
                logic [63:0] value;
                int slot = word / words_per_set;
                if (slot < 3)
                    value = set_words[((bank * 3 + slot) % set_count) * words_per_set + word % words_per_set];
                else
                    value = {bus_random(), bus_random()};
                queue_access(bank_address(bank, word, 0), 1, value[31:0], OKAY);
                queue_access(bank_address(bank, word, 1), 1, value[63:32], OKAY);
            end
            run_batch();
        end
    endtask

    task automatic load(input int bank, input int slot);
        write(LOAD_ADDR, 32'(slot * 2 + bank));
        wait_status(LOAD_BUSY, 0, "load");
        write(IRQ_STATUS_ADDR, 32'h1);
    endtask

    task automatic swap();
        int strobe_edge;
        strobe_edge = edge_count + 4;
        plan_strobe(strobe_edge);
        clk_until(strobe_edge + 20);
    endtask

    task automatic counts();
        logic [31:0] value;
        read(DROP_COUNT_ADDR, value);
        read(SWAP_COUNT_ADDR, value);
    endtask

    // A capture with strobes at edges e + start and F + finish, where F = e + 289 + D is
    // the edge at which the enable falls. Edge e is placed from the calibrated lead.
    task automatic capture(input int delay, input int start, input int finish, output bus_item item);
        write(CAPTURE_DELAY_ADDR, 32'(delay));
        item = make(CAPTURE_ADDR, 1, bus_random());
        if (capture_lead >= 0 && start != NO_STROBE) begin
            item.strobes.push_back(capture_lead + start);
            start_strobes[start] = 1;
        end
        if (capture_lead >= 0 && finish != NO_STROBE) begin
            item.strobes.push_back(capture_lead + 289 + delay + finish);
            end_strobes[finish] = 1;
        end
        post(item);
        wait_done(item);
        judge(item, OKAY);
    endtask

    task automatic capture_end(input int delay);
        wait_status(CAPTURE_BUSY, 0, "capture");
        write(IRQ_STATUS_ADDR, 32'h2);
        if (captures_by_delay.exists(delay))
            captures_by_delay[delay] = captures_by_delay[delay] + 1;
        else
            captures_by_delay[delay] = 1;
    endtask

    function automatic logic [15:0] code_address(input int word, input int part);
        return CODE_BASE + 16'(32 * word + 4 * part);
    endfunction

    function automatic logic [15:0] adc_address(input int word, input int part);
        return ADC_BASE + 16'(8 * word + 4 * part);
    endfunction

    task automatic read_code(input int word, input int part, output logic [31:0] data);
        read(code_address(word, part), data);
        if (base_selected)
            code_parts_read[word][part] = 1'b1;
    endtask

    task automatic read_adc(input int word, input int part, output logic [31:0] data);
        read(adc_address(word, part), data);
        if (base_selected)
            adc_parts_read[word][part] = 1'b1;
    endtask

    // e from code word 0, which holds the vector sampled at edge e + 16
    task automatic rise_edge(input bus_item item, output int rise);
        logic [31:0] low;
        logic [31:0] high;
        int hits = 0;
        read_code(0, 0, low);
        read_code(0, 1, high);
        rise = -1;
        for (int n = item.taken_edge; n < item.taken_edge + 120; n++)
            if (history[n % HISTORY] === {high, low}) begin
                rise = n - 16;
                hits = hits + 1;
            end
        if (hits != 1)
            fail($sformatf("code word 0 matches %0d vectors after the CAPTURE transfer", hits));
    endtask

    task automatic calibrate();
        bus_item item;
        int rise;
        stage = "calibration";
        capture(0, NO_STROBE, NO_STROBE, item);
        capture_end(0);
        rise_edge(item, rise);
        capture_lead = rise - item.taken_edge;
        $display("calibration: the capture enable rises %0d clk edges after the edge that takes CAPTURE", capture_lead);
        if (capture_lead < 2 || capture_lead > 6) begin
            fail($sformatf("capture lead of %0d edges, outside 2 to 6", capture_lead));
            capture_lead = 3;
        end
    endtask

    task automatic placement_check(input bus_item item);
        int rise;
        rise_edge(item, rise);
        placement_checks = placement_checks + 1;
        if (rise != item.taken_edge + capture_lead)
            fail($sformatf("the capture enable rose at edge %0d, not at %0d where its strobes were placed", rise,
                           item.taken_edge + capture_lead));
    endtask

    // words of both captures: every word at a stride, one part of each in turn, and
    // all parts of the words listed
    task automatic read_captures(input int stride, input int first, input int full [$]);
        logic [31:0] data;
        for (int w = first; w < 256; w += stride) begin
            queue_access(code_address(w, w % 8), 0, 0, OKAY);
            queue_access(adc_address(w, w % 2), 0, 0, OKAY);
            code_parts_read[w][w % 8] = 1'b1;
            adc_parts_read[w][w % 2] = 1'b1;
            if (batch.size() >= 8)
                run_batch();
        end
        run_batch();
        foreach (full[i]) begin
            for (int part = 0; part < 8; part++)
                read_code(full[i], part, data);
            for (int part = 0; part < 2; part++)
                read_adc(full[i], part, data);
        end
    endtask

    task automatic read_all_captures();
        for (int w = 0; w < 256; w++) begin
            for (int part = 0; part < 8; part++) begin
                queue_access(code_address(w, part), 0, 0, OKAY);
                code_parts_read[w][part] = 1'b1;
            end
            for (int part = 0; part < 2; part++) begin
                queue_access(adc_address(w, part), 0, 0, OKAY);
                adc_parts_read[w][part] = 1'b1;
            end
            run_batch();
        end
    endtask

    // the set-up of every run: a first swap to bank 0 set 1, bank 1 set 0 on standby
    task automatic set_up();
        stage = "set-up";
        fill_banks();
        load(0, 1);
        swap();
        load(1, 0);
        counts();
    endtask

    // registers, bank words and the error responses
    task automatic run_registers();
        logic [31:0] data;
        logic [15:0] unmapped [$] = '{16'h0028, 16'h002C, 16'h0030, 16'h003C, 16'h0040, 16'h0100, 16'h0400,
                                      16'h07FC, 16'h6000, 16'h6004, 16'h6020, 16'h7FFC, 16'h8000, 16'h9000,
                                      16'hA000, 16'hC000, 16'hE000, 16'hFFFC};
        logic [15:0] sized [$] = '{ID_ADDR, STATUS_ADDR, IRQ_ENABLE_ADDR, CAPTURE_DELAY_ADDR, DROP_COUNT_ADDR,
                                   BANK_BASE, 16'h0C08, ADC_BASE, CODE_BASE};
        logic [15:0] read_only [$] = '{ID_ADDR, STATUS_ADDR, DROP_COUNT_ADDR, SWAP_COUNT_ADDR, ADC_BASE, 16'h17FC,
                                       CODE_BASE, 16'h3FFC};
        logic [15:0] word_only [$] = '{LOAD_ADDR, CAPTURE_ADDR, IRQ_STATUS_ADDR, IRQ_ENABLE_ADDR, CAPTURE_DELAY_ADDR};
        int bank_words [$] = '{0, 1, 41, 42, 83, 84, 125, 126, 127};
        set_up();
        calibrate();
        stage = "first capture read back";
        read_captures(1, 0, no_words);

        stage = "register reads";
        for (int a = 0; a <= 32; a += 4) begin
            access(16'(a), 0, 0, OKAY, 3'd2, data);
            for (int h = 0; h < 4; h += 2)
                access(16'(a + h), 0, 0, OKAY, 3'd1, data);
            for (int b = 0; b < 4; b++)
                access(16'(a + b), 0, 0, OKAY, 3'd0, data);
        end

        stage = "register writes";
        write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
        read(IRQ_ENABLE_ADDR, data);
        write(IRQ_ENABLE_ADDR, 32'h2);
        write(CAPTURE_DELAY_ADDR, 32'hFFFF_FFA5);
        read(CAPTURE_DELAY_ADDR, data);
        write(CAPTURE_DELAY_ADDR, 32'h5A);
        read(CAPTURE_DELAY_ADDR, data);
        write(IRQ_STATUS_ADDR, 32'h0);
        read(IRQ_STATUS_ADDR, data);
        write(IRQ_STATUS_ADDR, 32'hFFFF_FFFF);
        read(IRQ_STATUS_ADDR, data);
        write(CAPTURE_DELAY_ADDR, 32'h0);

        stage = "bank words";
        for (int bank = 0; bank < 2; bank++)
            foreach (bank_words[i]) begin
                int word;
                word = bank_words[i];
                for (int high = 0; high < 2; high++) begin
                    access(bank_address(bank, word, high), 0, 0, OKAY, 3'd2, data);
                    access(bank_address(bank, word, high) + 16'd2, 0, 0, OKAY, 3'd1, data);
                    access(bank_address(bank, word, high) + 16'd3, 0, 0, OKAY, 3'd0, data);
                end
            end
        for (int bank = 0; bank < 2; bank++) begin
            for (int b = 0; b < 8; b++)
                access(bank_address(bank, 126, 0) + 16'(b), 1, bus_random(), OKAY, 3'd0, data);
            for (int h = 0; h < 8; h += 2)
                access(bank_address(bank, 127, 0) + 16'(h), 1, bus_random(), OKAY, 3'd1, data);
            for (int high = 0; high < 2; high++) begin
                read(bank_address(bank, 126, high), data);
                read(bank_address(bank, 127, high), data);
            end
        end

        stage = "unmapped addresses";
        foreach (unmapped[i]) begin
            refused(unmapped[i], 0);
            refused(unmapped[i], 1);
            refused(unmapped[i] + 16'd1, 0, 3'd0);
        end

        stage = "sizes";
        foreach (sized[i]) begin
            for (int size = 3; size < 8; size++) begin
                refused(sized[i], 0, 3'(size));
                refused(sized[i], 1, 3'(size));
            end
            refused(sized[i] + 16'd1, 0, 3'd1);
            refused(sized[i] + 16'd3, 0, 3'd1);
            for (int offset = 1; offset < 4; offset++)
                refused(sized[i] + 16'(offset), 0, 3'd2);
        end

        stage = "writes refused";
        foreach (read_only[i])
            refused(read_only[i], 1);
        foreach (word_only[i]) begin
            refused(word_only[i], 1, 3'd0);
            refused(word_only[i] + 16'd3, 1, 3'd0);
            refused(word_only[i], 1, 3'd1);
            refused(word_only[i] + 16'd2, 1, 3'd1);
        end
        queue_access(LOAD_ADDR, 1, 32'h6, ERROR);
        queue_access(LOAD_ADDR, 1, 32'h7, ERROR);
        queue_access(LOAD_ADDR, 1, 32'hFFFF_FFFF, ERROR);
        run_batch();

        stage = "writes while busy";
        queue_access(LOAD_ADDR, 1, 32'h2, OKAY);
        queue_access(bank_address(0, words_per_set, 0), 1, bus_random(), ERROR);
        queue_access(bank_address(0, 2 * words_per_set - 1, 1), 1, bus_random(), ERROR);
        queue_access(bank_address(0, 0, 0), 1, set_words[0][31:0], OKAY);
        queue_access(bank_address(1, words_per_set, 0), 1, set_words[4 * words_per_set][31:0], OKAY);
        queue_access(bank_address(0, 126, 1), 1, bus_random(), OKAY);
        queue_access(LOAD_ADDR, 1, 32'h0, ERROR);
        queue_access(bank_address(0, words_per_set + 3, 0), 0, 0, OKAY);
        queue_access(STATUS_ADDR, 0, 0, OKAY);
        run_batch();
        wait_status(LOAD_BUSY, 0, "load");
        write(IRQ_STATUS_ADDR, 32'h1);

        write(CAPTURE_DELAY_ADDR, 32'd9);
        queue_access(CAPTURE_ADDR, 1, bus_random(), OKAY);
        queue_access(CAPTURE_DELAY_ADDR, 1, 32'd3, ERROR);
        queue_access(CAPTURE_ADDR, 1, bus_random(), ERROR);
        queue_access(code_address(5, 3), 0, 0, ERROR);
        queue_access(adc_address(200, 1), 0, 0, ERROR);
        queue_access(CAPTURE_DELAY_ADDR, 0, 0, OKAY);
        queue_access(LOAD_ADDR, 1, 32'h4, OKAY);
        queue_access(STATUS_ADDR, 0, 0, OKAY);
        run_batch();
        wait_status(LOAD_BUSY, 0, "load");
        capture_end(9);
        write(IRQ_STATUS_ADDR, 32'h3);
        swap();
        counts();

        stage = "idle and busy transfers";
        for (int n = 0; n < 40; n++) begin
            case (n % 4)
                0: queue_idle(1, IDLE);
                1: queue_idle(1, BUSY);
                2: queue_other(n % 5);
                default: queue_access(STATUS_ADDR, 0, 0, OKAY);
            endcase
            if (n % 6 == 5)
                run_batch();
        end
        run_batch();

        stage = "reads of the write-only registers";
        read(LOAD_ADDR, data);
        read(CAPTURE_ADDR, data);
        read_captures(5, 2, '{0, 255});
        id_check();
    endtask

    // Captures at D = 0, 1, 37 and 255, strobes on the edges around e and F, and the
    // capture words read back. A swap copies the standby set into the active one, so
    // each capture is preceded by a load of another set, which the first strobe
    // accepted near it brings onto code_out.
    task automatic run_captures();
        bus_item item;
        int delays [8] = '{1, 37, 255, 0, 1, 37, 255, 0};
        int starts [8] = '{-1, 0, 1, -1, 0, 1, 0, -1};
        int finishes [8] = '{0, -1, 1, 1, 0, -1, 0, 1};
        int load_banks [8] = '{0, 1, 0, 1, 1, 0, 0, 1};
        int load_slots [8] = '{0, 1, 2, 2, 0, 1, 0, 1};
        logic [31:0] data;
        set_up();
        write(IRQ_ENABLE_ADDR, 32'h3);
        calibrate();

        stage = "capture at D = 0, every part of every word";
        read_all_captures();
        counts();

        for (int k = 0; k < 8; k++) begin
            stage = $sformatf("capture %0d at D = %0d, strobes at e %0s%0d and F %0s%0d", k + 1, delays[k],
                              starts[k] < 0 ? "- " : "+ ", starts[k] < 0 ? -starts[k] : starts[k],
                              finishes[k] < 0 ? "- " : "+ ", finishes[k] < 0 ? -finishes[k] : finishes[k]);
            code_mode = k % 3 == 2;
            code_shift = pick(4096);
            load(load_banks[k], load_slots[k]);
            capture(delays[k], starts[k], finishes[k], item);
            clk_until(item.taken_edge + capture_lead + 140);
            plan_strobe(edge_count + 3);
            if (delays[k] == 255)
                load(k == 2, 2);
            capture_end(delays[k]);
            placement_check(item);
            read_captures(7, k, '{k, 255 - k});
            counts();
        end
        code_mode = 0;
        id_check();

        stage = "strobes after the captures";
        swap();
        counts();
    endtask

    // Words 256 to 511 must keep their contents through a capture at N = 256. The
    // base leaves the bus and the hclk ports are no longer compared, since these
    // addresses are the derivative's own.
    task automatic run_long_half();
        logic [31:0] data;
        logic [31:0] kept [int];
        int words [$] = '{256, 257, 258, 300, 383, 384, 447, 510, 511};
        stage = "derivative alone: long capture";
        hclk_ports_on = 0;
        base_selected = 0;
        hclk_cycles(2);
        read(CAPTURE_DEPTH_ADDR, data);
        if (data !== 32'h100)
            fail($sformatf("CAPTURE_DEPTH read 0x%08h after the lock-step part, 0x100 expected", data));
        write(CAPTURE_DEPTH_ADDR, 32'h200);
        write(CAPTURE_DELAY_ADDR, 32'd5);
        write(CAPTURE_ADDR, 32'h0);
        wait_status(CAPTURE_BUSY, 0, "long capture");
        foreach (words[i]) begin
            for (int part = 0; part < 2; part++) begin
                read(ADC_BASE + 16'(8 * words[i] + 4 * part), data);
                kept[words[i] * 16 + part] = data;
            end
            for (int part = 0; part < 8; part += 3) begin
                read(CODE_BASE + 16'(32 * words[i] + 4 * part), data);
                kept[words[i] * 16 + 8 + part] = data;
            end
        end

        stage = "derivative alone: capture at N = 256 after it";
        write(CAPTURE_DEPTH_ADDR, 32'h100);
        write(CAPTURE_DELAY_ADDR, 32'd0);
        write(CAPTURE_ADDR, 32'h0);
        wait_status(CAPTURE_BUSY, 0, "capture");
        foreach (words[i]) begin
            for (int part = 0; part < 2; part++) begin
                read(ADC_BASE + 16'(8 * words[i] + 4 * part), data);
                if (data !== kept[words[i] * 16 + part])
                    fail($sformatf("ADC word %0d part %0d changed from 0x%08h to 0x%08h", words[i], part,
                                   kept[words[i] * 16 + part], data));
            end
            for (int part = 0; part < 8; part += 3) begin
                read(CODE_BASE + 16'(32 * words[i] + 4 * part), data);
                if (data !== kept[words[i] * 16 + 8 + part])
                    fail($sformatf("code word %0d part %0d changed from 0x%08h to 0x%08h", words[i], part,
                                   kept[words[i] * 16 + 8 + part], data));
            end
        end
    endtask

    // both resets, during captures and during reads
    task automatic run_resets();
        bus_item item;
        logic [31:0] data;
        real offsets [6] = '{0.0, 1.3, 2.9, 4.6, 7.1, 11.7};
        int stops [6] = '{30, 150, 270, 300, 305, 320};
        set_up();
        write(IRQ_ENABLE_ADDR, 32'h3);
        calibrate();
        stage = "first capture read back";
        read_captures(3, 0, '{0, 255});

        for (int k = 0; k < 6; k++) begin
            int delay = k % 2 == 0 ? 0 : 37;
            int stop = stops[k];
            stage = $sformatf("%s during a capture at D = %0d, %0d edges after e", k % 3 == 2 ? "both resets" :
                              k % 3 == 0 ? "rst_n" : "hresetn", delay, stop);
            capture(delay, k % 2 == 0 ? 0 : -1, NO_STROBE, item);
            clk_until(item.taken_edge + capture_lead + stop);
            #(offsets[k] / 10.0);
            resets_in_capture = resets_in_capture + 1;
            strobe_rate = 400;
            if (k % 3 != 1)
                rst_n = 1'b0;
            if (k % 3 != 0)
                hresetn = 1'b0;
            queue_access(STATUS_ADDR, 0, 0, EITHER);
            queue_access(DROP_COUNT_ADDR, 0, 0, EITHER);
            queue_access(bank_address(1, 7, 0), 0, 0, EITHER);
            queue_access(code_address(3, 3), 0, 0, EITHER);
            run_batch();
            #(14.0 + offsets[k]);
            rst_n = 1'b1;
            hresetn = 1'b1;
            queue_access(ID_ADDR, 0, 0, OKAY);
            queue_access(ID_ADDR, 0, 0, OKAY);
            queue_access(STATUS_ADDR, 0, 0, OKAY);
            queue_access(ID_ADDR, 0, 0, OKAY);
            run_batch();
            strobe_rate = 0;
            wait_status(COMPUTE_READY, 1, "COMPUTE_READY after the reset");
            wait_status(CAPTURE_BUSY, 0, "capture");
            write(IRQ_ENABLE_ADDR, 32'h3);
            write(IRQ_STATUS_ADDR, 32'h3);
            counts();
            read_captures(9, k, '{0, 255});
            load(k % 2, k % 3);
            swap();
        end

        for (int k = 0; k < 12; k++) begin
            logic [15:0] target;
            target = k % 3 == 0 ? code_address(pick(256), pick(8)) : k % 3 == 1 ? adc_address(pick(256), pick(2)) :
                     k % 2 == 0 ? bank_address(pick(2), pick(128), pick(2)) : SWAP_COUNT_ADDR;
            stage = $sformatf("%s during a read of 0x%04h", k % 2 == 0 ? "rst_n" : "hresetn", target);
            item = make(target, 0);
            post(item);
            wait_taken(item);
            #(1.6 * k);
            if (!item.done)
                resets_in_read = resets_in_read + 1;
            if (k % 2 == 0)
                rst_n = 1'b0;
            else
                hresetn = 1'b0;
            #(12.5 + offsets[k % 6]);
            rst_n = 1'b1;
            hresetn = 1'b1;
            wait_done(item);
            judge(item, EITHER);
            $display("%s: the read ended with %s after %0d data cycles", stage, item.base_error ? "ERROR" : "OKAY",
                     item.data_cycles);
            queue_access(ID_ADDR, 0, 0, OKAY);
            queue_access(target, 0, 0, EITHER);
            queue_access(STATUS_ADDR, 0, 0, OKAY);
            run_batch();
            wait_status(COMPUTE_READY, 1, "COMPUTE_READY after the reset");
            write(IRQ_ENABLE_ADDR, 32'h3);
            read(target, data);
            counts();
        end
        id_check();
    endtask

    // random traffic on both clocks, with random strobes, commands and a few resets
    task automatic random_item();
        int choice = pick(100);
        int word = pick(256);
        logic [2:0] size = pick(3);
        logic [15:0] offset = pick(4) & ~((16'd1 << size) - 16'd1);
        logic [15:0] unmapped [4] = '{16'h0028, 16'h07F8, 16'h6000 + 16'(4 * pick(64)), 16'hFFFC};
        if (choice < 18)
            queue_access(16'(4 * pick(9)) + offset, 0, 0, EITHER, size);
        else if (choice < 30)
            queue_access(bank_address(pick(2), pick(128), pick(2)) + offset, 1, bus_random(), EITHER, size);
        else if (choice < 40)
            queue_access(bank_address(pick(2), pick(128), pick(2)) + offset, 0, 0, EITHER, size);
        else if (choice < 50)
            queue_access(code_address(word, pick(8)) + offset, 0, 0, EITHER, size);
        else if (choice < 56)
            queue_access(adc_address(word, pick(2)) + offset, 0, 0, EITHER, size);
        else if (choice < 60)
            queue_access(CAPTURE_DELAY_ADDR, 1, pick(3) == 0 ? bus_random() : pick(40), EITHER);
        else if (choice < 64)
            queue_access(CAPTURE_ADDR, 1, bus_random(), EITHER);
        else if (choice < 67)
            queue_access(LOAD_ADDR, 1, pick(8), EITHER);
        else if (choice < 71)
            queue_access(pick(2) == 0 ? IRQ_ENABLE_ADDR : IRQ_STATUS_ADDR, 1, bus_random(), EITHER);
        else if (choice < 74)
            queue_access(unmapped[pick(4)], pick(2), bus_random(), ERROR);
        else if (choice < 77)
            queue_access(16'(4 * pick(9)), pick(2), bus_random(), EITHER, 3'(3 + pick(5)));
        else if (choice < 82)
            queue_access(16'(4 * pick(9)), 1, bus_random(), EITHER, size);
        else if (choice < 90)
            queue_other(pick(4));
        else
            queue_idle(pick(2), pick(2) == 0 ? BUSY : IDLE);
    endtask

    task automatic run_random(input int operations);
        set_up();
        write(IRQ_ENABLE_ADDR, 32'h3);
        calibrate();
        stage = "first capture read back";
        read_captures(1, 0, no_words);

        stage = "random traffic";
        strobe_rate = 30;
        for (int n = 0; n < operations; n++) begin
            int burst = 1 + pick(4);
            for (int i = 0; i < burst; i++)
                random_item();
            if (pick(300) == 0) begin
                #(pick(20) * 0.7);
                if (pick(2) == 0)
                    compute_reset_pulse(12.0 + pick(10));
                else
                    fabric_reset_pulse(12.0 + pick(10));
                random_resets = random_resets + 1;
                foreach (batch_wanted[i])
                    batch_wanted[i] = EITHER;
            end
            run_batch();
            if (pick(40) == 0)
                hclk_cycles(1 + pick(60));
            if (pick(25) == 0) begin
                code_mode = pick(4) == 0;
                code_shift = pick(4096);
            end
        end
        strobe_rate = 0;
        stage = "end of the random traffic";
        wait_status(COMPUTE_READY, 1, "COMPUTE_READY");
        wait_status(CAPTURE_BUSY, 0, "capture");
        wait_status(LOAD_BUSY, 0, "load");
        counts();
        id_check();
    endtask

    initial begin
        int seed;
        $readmemh("tests/cases/params.hex", params);
        k_terms = 3 + int'(params[0]);
        random_length = int'(params[1]);
        extreme_length = int'(params[2]);
        set_count = int'(params[4]);
        words_per_set = int'(params[5]);
        $readmemh("tests/cases/random_codes.hex", random_codes);
        $readmemh("tests/cases/extreme_codes.hex", extreme_codes);
        $readmemh("tests/cases/sets.hex", set_words);
        if (random_length > MAX_VECTORS || extreme_length > MAX_VECTORS || set_count > MAX_SETS || set_count < 6
            || words_per_set > MAX_SET_WORDS || words_per_set != 3 * k_terms) begin
            $display("BENCH FAIL lockstep: case files do not fit the bench");
            $finish;
        end
        if (!$value$plusargs("test=%s", run_name)) begin
            $display("BENCH FAIL lockstep: no +test= given");
            $finish;
        end
        if ($value$plusargs("seed=%d", seed)) begin
            clk_state = clk_state ^ 32'(seed);
            bus_state = bus_state ^ 32'(seed * 7919);
        end else if (run_name == "random_offset") begin
            clk_state = 32'h1B87_3593;
            bus_state = 32'hCC9E_2D51;
        end
        for (int w = 0; w < 256; w++) begin
            code_parts_read[w] = '0;
            adc_parts_read[w] = '0;
        end
        $display("run %s: clk %0.5f ns, hclk %0.1f ns from %0.2f ns", run_name, clk_period, hclk_period, hclk_offset);
        power_up();
        case (run_name)
            "registers": run_registers();
            "captures": begin
                run_captures();
                run_long_half();
            end
            "resets": run_resets();
            "random", "random_offset": run_random(2400);
            default: fail($sformatf("no run named %s", run_name));
        endcase
        stage = "end";
        hclk_cycles(8);
        finish_run();
    end

endmodule
