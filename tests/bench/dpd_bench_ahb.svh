localparam logic [15:0] ID_ADDR = 16'h0000;
localparam logic [15:0] STATUS_ADDR = 16'h0004;
localparam logic [15:0] LOAD_ADDR = 16'h0008;
localparam logic [15:0] CAPTURE_ADDR = 16'h000C;
localparam logic [15:0] IRQ_STATUS_ADDR = 16'h0010;
localparam logic [15:0] IRQ_ENABLE_ADDR = 16'h0014;
localparam logic [15:0] DROP_COUNT_ADDR = 16'h0018;
localparam logic [15:0] SWAP_COUNT_ADDR = 16'h001C;
localparam logic [15:0] CAPTURE_DELAY_ADDR = 16'h0020;
localparam logic [15:0] CAPTURE_DEPTH_ADDR = 16'h0024;
localparam logic [15:0] ADC_BASE = 16'h1000;
localparam logic [15:0] CODE_BASE = 16'h2000;

localparam logic [1:0] IDLE = 2'b00;
localparam logic [1:0] BUSY = 2'b01;
localparam logic [1:0] NONSEQ = 2'b10;
localparam logic [1:0] SEQ = 2'b11;

localparam int LOAD_BUSY = 0;
localparam int CAPTURE_BUSY = 1;
localparam int COMPUTE_READY = 2;

// expected responses
localparam int ANY = 0;
localparam int OKAY = 1;
localparam int ERROR = 2;

localparam int MAX_OPS = 160;

// another slave on the bus
logic other_phase = 1'b0;
logic other_ready = 1'b1;
assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

logic [15:0] op_addr [MAX_OPS];
bit          op_write [MAX_OPS];
logic [2:0]  op_size [MAX_OPS];
logic [31:0] op_wdata [MAX_OPS];
logic [1:0]  op_trans [MAX_OPS];
bit          op_select [MAX_OPS];
int          op_other_waits [MAX_OPS];
int          op_expect [MAX_OPS];
logic [31:0] op_want [MAX_OPS];
logic [31:0] op_mask [MAX_OPS];
logic [31:0] res_data [MAX_OPS];
bit          res_error [MAX_OPS];
bit          res_done [MAX_OPS];
int          res_waits [MAX_OPS];
int          res_edge [MAX_OPS];
int          op_count = 0;
bit          ahb_aborted = 0;
bit          ahb_request = 0;
bit          ahb_now = 0;
int          reads_done = 0;

function automatic bit clk_side(input logic [15:0] addr);
    return addr == DROP_COUNT_ADDR || addr == SWAP_COUNT_ADDR || addr >= 16'h0800;
endfunction

function automatic bit is_bank(input logic [15:0] addr);
    return addr >= 16'h0800 && addr < 16'h1000;
endfunction

// one transfer for the next list
task automatic op(input logic [15:0] addr, input bit write, input logic [31:0] wdata = 0, input int response = OKAY,
                  input logic [31:0] want = 0, input logic [31:0] mask = 0, input logic [2:0] size = 3'd2,
                  input logic [1:0] trans = NONSEQ, input bit select = 1, input int other_waits = 0);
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
    op_expect[op_count] = response;
    op_want[op_count] = want;
    op_mask[op_count] = mask;
    op_count++;
endtask

task automatic go(input bit now = 0);
    ahb_now = now;
    ahb_request = 1;
    wait (ahb_request == 0);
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

// response and wait states
task automatic judge(input int i);
    string what = $sformatf("%s of 0x%04h (size %0d)", op_write[i] ? "write" : "read", op_addr[i], op_size[i]);
    if (!res_done[i]) begin
        if (op_expect[i] != ANY)
            fail({what, ": no response"});
        return;
    end
    if (!op_write[i] && !res_error[i])
        reads_done++;
    if (op_expect[i] == ANY)
        return;
    if (res_error[i] != (op_expect[i] == ERROR)) begin
        fail($sformatf("%s got %s, %s expected", what, res_error[i] ? "ERROR" : "OKAY",
                       op_expect[i] == ERROR ? "ERROR" : "OKAY"));
        return;
    end
    if (res_error[i])
        return;
    if ((res_data[i] & op_mask[i]) !== (op_want[i] & op_mask[i]))
        fail($sformatf("%s returned 0x%08h, 0x%08h expected under mask 0x%08h", what, res_data[i], op_want[i],
                       op_mask[i]));
    if (op_write[i] && op_addr[i] == LOAD_ADDR) begin
        if (res_waits[i] != 1)
            fail($sformatf("%s took %0d wait states, one expected", what, res_waits[i]));
    end else if (!op_write[i] && clk_side(op_addr[i])) begin
        if (res_waits[i] < 6)
            fail($sformatf("%s took %0d wait states, 6 or more expected", what, res_waits[i]));
    end else if (res_waits[i] != 0) begin
        fail($sformatf("%s took %0d wait states, none expected", what, res_waits[i]));
    end
endtask

// pipelined address and data phases
initial forever begin
    int address_index;
    int data_index;
    bit other;
    int other_left;
    int stalled;
    logic ready;
    logic resp;
    logic [31:0] data;

    wait (ahb_request);
    address_index = 0;
    data_index = -1;
    other = 0;
    other_left = 0;
    stalled = 0;
    for (int i = 0; i < op_count; i++) begin
        res_done[i] = 0;
        res_error[i] = 0;
        res_waits[i] = 0;
        res_data[i] = 'x;
    end
    ahb_aborted = 0;
    if (!ahb_now)
        @(negedge hclk);
    drive_address(0);
    forever begin
        #(0.4 * hclk_period);
        ready = ahb_hready;
        resp = ahb_hresp;
        data = ahb_hrdata;
        @(posedge hclk);
        if (hresetn !== 1'b1) begin
            ahb_aborted = 1;
            @(negedge hclk);
            other_phase = 0;
            op_count = 0;
            drive_address(0);
            break;
        end
        if (ready === 1'b1) begin
            if (data_index >= 0) begin
                res_data[data_index] = data;
                res_error[data_index] = resp === 1'b1;
                res_done[data_index] = 1;
                res_edge[data_index] = edge_count;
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
                address_index++;
            stalled = 0;
        end else begin
            if (data_index >= 0)
                res_waits[data_index]++;
            if (other && other_left > 0)
                other_left--;
            stalled++;
            if (stalled > 2000) begin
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
    if (!ahb_aborted)
        for (int i = 0; i < op_count; i++)
            judge(i);
    op_count = 0;
    ahb_request = 0;
end

// response shape on every cycle
int low_edges = 0;
int high_edges = 0;
bit ours = 0;
bit ours_capture = 0;
bit error_first = 0;
bit outputs_armed = 0;

always @(negedge hclk) begin
    logic reset_pin;
    logic select;
    logic [1:0] trans;
    logic [15:0] addr;
    logic ready;
    logic readyout;
    logic resp;
    logic [31:0] data;
    logic interrupt;
    bit judged;
    #(0.4 * hclk_period);
    reset_pin = hresetn;
    select = ahb_hsel;
    trans = ahb_htrans;
    addr = ahb_haddr;
    ready = ahb_hready;
    readyout = ahb_hreadyout;
    resp = ahb_hresp;
    data = ahb_hrdata;
    interrupt = irq;
    // In a scan test the slave's registers hold shifted bits, so its outputs
    // are judged again only after a reset that follows the test.
    judged = outputs_armed && test_mode === 1'b0;
    if (test_mode !== 1'b0) begin
        low_edges = 0;
        high_edges = 0;
    end
    if (judged && $isunknown({readyout, resp, interrupt}))
        fail("unknown HREADYOUT, HRESP or irq after reset");
    if (judged && readyout === 1'b1 && resp === 1'b0 && $isunknown(data) && ours && !ours_capture)
        fail("unknown HRDATA in an OKAY response");
    if (judged && low_edges >= 3 && !(readyout === 1'b1 && resp === 1'b0 && data === 32'd0 && interrupt === 1'b0))
        fail($sformatf("outputs in fabric reset are %b %b %h %b", readyout, resp, data, interrupt));
    if (judged && high_edges >= 4) begin
        if (error_first && !(resp === 1'b1 && readyout === 1'b1))
            fail("ERROR not held for its second cycle");
        else if (!error_first && resp === 1'b1 && readyout !== 1'b0)
            fail("ERROR response without its first, waiting cycle");
        if (!ours && !(readyout === 1'b1 && resp === 1'b0))
            fail("wait state or ERROR without a transfer to the slave");
    end
    @(posedge hclk);
    if (test_mode !== 1'b0) begin
        ours = 0;
        error_first = 0;
    end else if (reset_pin !== 1'b1) begin
        low_edges++;
        high_edges = 0;
        if (low_edges >= 3)
            outputs_armed = 1;
        ours = 0;
        error_first = 0;
    end else begin
        low_edges = 0;
        high_edges++;
        error_first = resp === 1'b1 && readyout === 1'b0;
        if (ready === 1'b1) begin
            ours = select === 1'b1 && trans[1] === 1'b1;
            ours_capture = addr >= ADC_BASE && addr < 16'h6000;
        end
    end
end

// single transfers
task automatic rd(input logic [15:0] addr, input logic [31:0] want, input logic [2:0] size = 3'd2,
                  input logic [31:0] mask = '1);
    op(addr, 0, 0, OKAY, want, mask, size);
    go();
endtask

task automatic rd_err(input logic [15:0] addr, input logic [2:0] size = 3'd2);
    op(addr, 0, 0, ERROR, 0, 0, size);
    go();
endtask

task automatic wr(input logic [15:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    op(addr, 1, data, OKAY, 0, 0, size);
    go();
    if (is_bank(addr) && res_done[0] && !res_error[0])
        note_bank_write(addr, size, data);
endtask

task automatic wr_err(input logic [15:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    op(addr, 1, data, ERROR, 0, 0, size);
    go();
endtask

task automatic rd_get(input logic [15:0] addr, output logic [31:0] data);
    op(addr, 0, 0, OKAY);
    go();
    data = res_data[0];
endtask

// register model
int model_delay = 0;
int model_depth = 256;
logic [31:0] id_word;

task automatic fabric_reset_model();
    model_delay = 0;
    model_depth = 256;
    capture_to = -1;
    if (load_running) begin
        load_running = 0;
        standby_set = UNKNOWN;
    end
    fabric_capture_cut();
endtask

task automatic compute_reset_model();
    compute_capture_cut();
endtask

task automatic wait_ready(input int limit = 400);
    logic [31:0] status;
    int start = edge_count;
    do begin
        rd_get(STATUS_ADDR, status);
        if (edge_count - start > limit) begin
            fail("COMPUTE_READY did not rise");
            finish_run();
        end
    end while (status[COMPUTE_READY] !== 1'b1);
endtask

task automatic check_counts();
    op(DROP_COUNT_ADDR, 0, 0, OKAY, 32'(model_drops & 16'hFFFF), '1);
    op(SWAP_COUNT_ADDR, 0, 0, OKAY, 32'(model_swaps & 16'hFFFF), '1);
    go();
endtask

// counter steps since the last mark
int drops_seen = 0;
int swaps_seen = 0;
int model_drops_seen = 0;
int model_swaps_seen = 0;

task automatic counts_mark();
    check_counts();
    drops_seen = model_drops & 16'hFFFF;
    swaps_seen = model_swaps & 16'hFFFF;
    model_drops_seen = model_drops;
    model_swaps_seen = model_swaps;
endtask

task automatic counts_step(input string what, input int drops, input int swaps);
    logic [31:0] drop_count;
    logic [31:0] swap_count;
    op(DROP_COUNT_ADDR, 0);
    op(SWAP_COUNT_ADDR, 0);
    go();
    drop_count = res_data[0];
    swap_count = res_data[1];
    if (model_drops - model_drops_seen != drops || model_swaps - model_swaps_seen != swaps)
        fail($sformatf("%s: bench model counted %0d drops and %0d swaps, %0d and %0d expected", what,
                       model_drops - model_drops_seen, model_swaps - model_swaps_seen, drops, swaps));
    if (int'(drop_count) - drops_seen != drops || int'(swap_count) - swaps_seen != swaps)
        fail($sformatf("%s: DROP_COUNT %0d to %0d and SWAP_COUNT %0d to %0d, steps of %0d and %0d expected",
                       what, drops_seen, drop_count, swaps_seen, swap_count, drops, swaps));
    drops_seen = int'(drop_count);
    swaps_seen = int'(swap_count);
    model_drops_seen = model_drops;
    model_swaps_seen = model_swaps;
endtask

task automatic counts_cleared();
    drops_seen = 0;
    swaps_seen = 0;
    model_drops_seen = 0;
    model_swaps_seen = 0;
endtask

// bank image
logic [63:0] bank_image [2][128];
logic [63:0] bank_known [2][128];
logic [7:0]  slot_set [2][3];

function automatic logic [15:0] bank_address(input int bank, input int word, input int high);
    return 16'h0800 + 16'(bank * 16'h400 + word * 8 + high * 4);
endfunction

task automatic note_bank_write(input logic [15:0] addr, input logic [2:0] size, input logic [31:0] data);
    int bank = addr[10];
    int word = addr[9:3];
    int high = addr[2];
    for (int b = 0; b < 4; b++)
        if (size == 3'd2 || (size == 3'd1 && b / 2 == addr[1]) || (size == 3'd0 && b == addr[1:0])) begin
            bank_image[bank][word][32*high + 8*b +: 8] = data[8*b +: 8];
            bank_known[bank][word][32*high + 8*b +: 8] = 8'hFF;
        end
    if (word < 3 * words_per_set)
        slot_set[bank][word / words_per_set] = UNKNOWN;
endtask

task automatic rd_bank(input int bank, input int word, input int high);
    rd(bank_address(bank, word, high), bank_image[bank][word][32*high +: 32], 3'd2, bank_known[bank][word][32*high +: 32]);
endtask

// coefficient sets
task automatic write_set(input int set, input int bank, input int slot);
    int base = slot * words_per_set;
    for (int w = 0; w < words_per_set; w++) begin
        logic [63:0] word = set_words[set * words_per_set + w];
        op(bank_address(bank, base + w, 0), 1, word[31:0]);
        op(bank_address(bank, base + w, 1), 1, word[63:32]);
    end
    go();
    for (int w = 0; w < words_per_set; w++) begin
        bank_image[bank][base + w] = set_words[set * words_per_set + w];
        bank_known[bank][base + w] = '1;
    end
    slot_set[bank][slot] = 8'(set);
endtask

int load_bank = 0;
int load_slot = 0;
logic [7:0] loading_set = UNKNOWN;

task automatic load_started(input int bank, input int slot);
    load_bank = bank;
    load_slot = slot;
    loading_set = slot_set[bank][slot];
    if (loading_set == UNKNOWN)
        fail($sformatf("bench loads bank %0d set %0d, whose contents it did not write whole", bank, slot));
    load_running = 1;
    standby_set = UNKNOWN;
endtask

task automatic start_load(input int bank, input int slot);
    op(LOAD_ADDR, 1, 32'(slot * 2 + bank));
    go();
    if (!res_error[0])
        load_started(bank, slot);
endtask

task automatic wait_load_done(input int limit = 3000);
    logic [31:0] status;
    int start = edge_count;
    do begin
        rd_get(STATUS_ADDR, status);
        if (edge_count - start > limit) begin
            fail("load did not complete");
            finish_run();
        end
    end while (status[LOAD_BUSY]);
    if (status[4] !== 1'(load_bank) || status[6:5] !== 2'(load_slot))
        fail($sformatf("STATUS 0x%08h names bank %0d set %0d for a load of bank %0d set %0d",
                       status, status[4], status[6:5], load_bank, load_slot));
    standby_set = loading_set;
    load_running = 0;
endtask

task automatic clear_irq(input logic [31:0] bits);
    wr(IRQ_STATUS_ADDR, bits);
endtask

task automatic load_and_swap(input int bank, input int slot, input int settle = 24);
    start_load(bank, slot);
    wait_load_done();
    clear_irq(32'h1);
    swap_and_settle(settle);
endtask

task automatic write_delay(input int delay);
    wr(CAPTURE_DELAY_ADDR, 32'(delay));
    model_delay = delay & 8'hFF;
    rd(CAPTURE_DELAY_ADDR, 32'(model_delay));
endtask

// dpd_top answers CAPTURE_DEPTH with ERROR
task automatic write_depth(input int depth);
    if (PRODUCT_LONG) begin
        wr(CAPTURE_DEPTH_ADDR, depth == 512 ? 32'h200 : 32'h100);
        model_depth = depth;
        rd(CAPTURE_DEPTH_ADDR, 32'(model_depth));
    end else begin
        wr_err(CAPTURE_DEPTH_ADDR, depth == 512 ? 32'h200 : 32'h100);
        rd_err(CAPTURE_DEPTH_ADDR);
    end
endtask
