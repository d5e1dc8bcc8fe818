localparam int MAX_WORDS = PRODUCT_LONG ? 512 : 256;

// sampling edge of each word, -1 unknown
int code_source [512];
int adc_source [512];

bit capture_running = 0;
int capture_delay = 0;
int capture_depth = 256;
int cut_edge = -1;
int capture_first = -1;
int completion_lag = -1000;
int enable_offset = -1;
int capture_offset = -1;

task automatic capture_image_clear();
    for (int w = 0; w < 512; w++) begin
        code_source[w] = -1;
        adc_source[w] = -1;
    end
endtask

// resets end a capture
task automatic compute_capture_cut();
    if (capture_running && cut_edge < 0)
        cut_edge = edge_count;
    capture_running = 0;
endtask

task automatic fabric_capture_cut();
    compute_capture_cut();
endtask

task automatic start_capture(output int command_edge, input int response = OKAY);
    op(CAPTURE_ADDR, 1, 0, response);
    go();
    command_edge = res_edge[0];
    if (res_done[0] && !res_error[0]) begin
        capture_running = 1;
            capture_delay = model_delay;
        capture_depth = model_depth;
        cut_edge = -1;
    end
endtask

task automatic wait_capture_done(output int clear_edge, input int limit = 3000);
    logic [31:0] status;
    int start = edge_count;
    do begin
        rd_get(STATUS_ADDR, status);
        if (edge_count - start > limit) begin
            fail("capture did not complete");
            finish_run();
        end
    end while (status[CAPTURE_BUSY]);
    clear_edge = edge_count;
    capture_running = 0;
endtask

// edge n0 from code word 0
task automatic capture_locate(input int command_edge, output int first);
    logic [255:0] word;
    int hits = 0;
    for (int i = 0; i < 8; i++)
        op(CODE_BASE + 16'(4 * i), 0);
    go();
    for (int i = 0; i < 8; i++)
        word[32*i +: 32] = res_data[i];
    first = -1;
    if (word[255:224] !== 32'd0)
        fail($sformatf("code capture word 0 has 0x%08h in bits 255:224", word[255:224]));
    for (int n = command_edge - 10; n < command_edge + 120; n++)
        if (stream_vector(n) === word[223:0]) begin
            if (first < 0)
                first = n;
            hits++;
        end
    if (hits != 1) begin
        fail($sformatf("code capture word 0 matches %0d vectors sampled around the command", hits));
        first = command_edge + 16;
    end
    capture_first = first;
endtask

// The words of a cut capture are not known near the cut, so a band of them is
// left out of the image: 24 words before the cut edge and margin after it.
task automatic capture_commit(input int first, input int margin = 0);
    int threshold = cut_edge - first;
    for (int w = 0; w < capture_depth; w++) begin
        int adc_word = w + capture_delay;
        if (cut_edge < 0 || w < threshold - 24)
            code_source[w] = first + w;
        else if (w < threshold + margin)
            code_source[w] = -1;
        if (cut_edge < 0 || adc_word < threshold - 24)
            adc_source[w] = first + 16 + capture_delay + w;
        else if (adc_word < threshold + margin)
            adc_source[w] = -1;
    end
    if (cut_edge >= 0)
        $display("capture: cut %0d edges after the first code sample, D = %0d", threshold, capture_delay);
endtask

task automatic capture_settle(input int command_edge, input int margin = 0);
    int first;
    capture_locate(command_edge, first);
    if (capture_offset < 0 && cut_edge < 0)
        capture_offset = first - command_edge;
    capture_commit(first, margin);
    cut_edge = -1;
endtask

function automatic logic [15:0] code_address(input int word, input int slice);
    return CODE_BASE + 16'(32 * word + 4 * slice);
endfunction

function automatic logic [15:0] adc_address(input int word, input int high);
    return ADC_BASE + 16'(8 * word + 4 * high);
endfunction

task automatic capture_flush();
    if (op_count > 0)
        go();
endtask

task automatic read_code_word(input int word, input int slice);
    logic [255:0] held = {32'd0, stream_vector(code_source[word] < 0 ? 0 : code_source[word])};
    if (op_count >= MAX_OPS - 2)
        capture_flush();
    if (word >= MAX_WORDS)
        op(code_address(word, slice), 0, 0, ERROR);
    else
        op(code_address(word, slice), 0, 0, OKAY, held[32*slice +: 32], code_source[word] < 0 ? 0 : '1);
endtask

task automatic read_adc_word(input int word, input int high);
    logic [63:0] held = {15'd0, obs_value(adc_source[word] < 0 ? 0 : adc_source[word])};
    if (op_count >= MAX_OPS - 2)
        capture_flush();
    if (word >= MAX_WORDS)
        op(adc_address(word, high), 0, 0, ERROR);
    else
        op(adc_address(word, high), 0, 0, OKAY, held[32*high +: 32], adc_source[word] < 0 ? 0 : '1);
endtask

// One 32-bit slice of each word, which a misplaced or stale word fails with near
// certainty; words 0, 255, 256 and 511 are read whole.
task automatic capture_check(input int from, input int to, input int stride, input bit code = 1, input bit adc = 1);
    int checked = reads_done;
    for (int w = from; w < to && stride > 0; w += stride) begin
        if (code)
            read_code_word(w, w % 8);
        if (adc)
            read_adc_word(w, (w / 8) % 2);
    end
    for (int w = from; w < to; w++)
        if (w == 0 || w == 255 || w == 256 || w == 511) begin
            for (int s = 0; s < 8 && code; s++)
                read_code_word(w, s);
            if (adc) begin
                read_adc_word(w, 0);
                read_adc_word(w, 1);
            end
        end
    capture_flush();
    $display("capture: words %0d to %0d at stride %0d, %0d reads", from, to - 1, stride, reads_done - checked);
endtask

// completion after ADC word N - 1
task automatic completion_check(input int clear_edge);
    int last_sample = capture_first + 16 + capture_delay + capture_depth - 1;
    int lag = clear_edge - last_sample;
    $display("capture: N = %0d, D = %0d, CAPTURE_BUSY seen low %0d clk edges after the last ADC sample",
             capture_depth, capture_delay, lag);
    if (clear_edge <= last_sample)
        fail($sformatf("CAPTURE_BUSY low at edge %0d, before ADC word %0d was sampled at edge %0d", clear_edge,
                       capture_depth - 1, last_sample));
    if (completion_lag < -100)
        completion_lag = lag;
    else if (lag < completion_lag - 24 || lag > completion_lag + 24)
        fail($sformatf("capture at N = %0d, D = %0d completed %0d edges after its last ADC sample, %0d expected",
                       capture_depth, capture_delay, lag, completion_lag));
endtask

// one whole capture
task automatic capture_run(input bit irq_enabled = 1);
    int command_edge;
    int clear_edge;
    start_capture(command_edge);
    wait_capture_done(clear_edge);
    if (irq_enabled && irq !== 1'b1)
        fail("irq low as CAPTURE_BUSY fell");
    rd(IRQ_STATUS_ADDR, 32'h0000_0002, 3'd2, 32'hFFFF_FFFE);
    clear_irq(32'h2);
    capture_settle(command_edge);
    completion_check(clear_edge);
endtask

// Planned captures. The command is sent from a falling hclk edge whose rising
// edge falls in the middle of a clk cycle, so that the command crosses at the
// same clk edge every time and edge e is known before the capture starts.
function automatic real clk_phase(input realtime at);
    real since = (at - last_rise) / clk_period;
    return since - $floor(since);
endfunction

// The last clk edge before the rising hclk edge that starts the command. The
// falling hclk edge is no reference, since the two clocks drift and the clk
// edges between it and the rising edge can be two or three.
function automatic int align_reference();
    return edge_count + int'($floor(($realtime + hclk_period / 2.0 - last_rise) / clk_period));
endfunction

task automatic align_phase();
    int tries = 0;
    do begin
        @(negedge hclk);
        tries++;
        if (tries > 200) begin
            fail("bench found no falling hclk edge at the planned clk phase");
            finish_run();
        end
    end while (clk_phase($realtime + hclk_period / 2.0) < 0.35 || clk_phase($realtime + hclk_period / 2.0) > 0.65);
endtask

task automatic planned_command(output int command_edge, output int align_edge);
    align_phase();
    align_edge = align_reference();
    op(CAPTURE_ADDR, 1, 0, OKAY);
    go(1);
    command_edge = res_edge[0];
    capture_running = 1;
    capture_delay = model_delay;
    capture_depth = model_depth;
    cut_edge = -1;
endtask

task automatic capture_calibrate();
    int command_edge;
    int align_edge;
    int clear_edge;
    planned_command(command_edge, align_edge);
    wait_capture_done(clear_edge);
    clear_irq(32'h2);
    capture_settle(command_edge);
    enable_offset = capture_first - 16 - align_edge;
    $display("strobes: capture enable rises %0d clk edges after the aligned hclk edge", enable_offset);
    if (enable_offset < 2)
        fail($sformatf("capture enable rises %0d clk edges after the aligned hclk edge, too early for the bench",
                       enable_offset));
endtask

// edge e and the strobe window
task automatic capture_plan(output int rise_edge);
    if (enable_offset < 0)
        capture_calibrate();
    align_phase();
    rise_edge = align_reference() + enable_offset;
    capture_from = rise_edge;
    capture_to = rise_edge + model_depth + 32 + model_delay;
endtask

task automatic planned_start(output int command_edge);
    op(CAPTURE_ADDR, 1, 0, OKAY);
    go(1);
    command_edge = res_edge[0];
    capture_running = 1;
    capture_delay = model_delay;
    capture_depth = model_depth;
    cut_edge = -1;
endtask

task automatic capture_confirm(input int command_edge, input int rise_edge, input int margin = 0);
    capture_settle(command_edge, margin);
    if (capture_first - 16 != rise_edge)
        fail($sformatf("capture enable rose at edge %0d by code word 0, the bench planned its strobes for edge %0d",
                       capture_first - 16, rise_edge));
endtask

// any capture address and size
task automatic read_capture_at(input logic [15:0] addr, input logic [2:0] size);
    bit code = addr >= CODE_BASE;
    int word = code ? (addr - CODE_BASE) / 32 : (addr - ADC_BASE) / 8;
    int part = code ? (addr / 4) % 8 : (addr / 4) % 2;
    logic [255:0] code_held = {32'd0, stream_vector(code_source[word] < 0 ? 0 : code_source[word])};
    logic [63:0] adc_held = {15'd0, obs_value(adc_source[word] < 0 ? 0 : adc_source[word])};
    bit known = code ? code_source[word] >= 0 : adc_source[word] >= 0;
    if (word >= MAX_WORDS)
        op(addr, 0, 0, ERROR, 0, 0, size);
    else
        op(addr, 0, 0, OKAY, code ? code_held[32*part +: 32] : adc_held[32*part +: 32], known ? '1 : 0, size);
endtask
