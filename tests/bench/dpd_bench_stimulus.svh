localparam int PHASES = 16;
localparam int MAX_RANDOM = 4096;
localparam int MAX_EXTREME = 1024;
localparam int MAX_SETS = 12;
localparam int MAX_RANDOM_SETS = 6;
localparam int MAX_SET_WORDS = 42;
localparam int RING = 64;
localparam int STROBE_RING = 1024;

localparam logic [7:0] UNITY = 8'd0;
localparam logic [7:0] NONE = 8'hFF;
localparam logic [7:0] UNKNOWN = 8'hFE;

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
logic [1:0] ahb_htrans = 2'b00;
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

// cases from the generator
logic [31:0]  params [0:7];
logic [223:0] random_codes [0:MAX_RANDOM-1];
logic [223:0] random_expect [0:MAX_RANDOM*MAX_RANDOM_SETS-1];
logic [223:0] extreme_codes [0:MAX_EXTREME-1];
logic [223:0] extreme_expect [0:MAX_EXTREME*MAX_SETS-1];
logic [63:0]  set_words [0:MAX_SETS*MAX_SET_WORDS-1];

int k_terms;
int random_sets;
int total_sets;
int words_per_set;
int stream_length;
bit use_extreme = 0;

string test_name = "workload";
real clk_period = 0.83333;
real hclk_period = 4.0;
int failures = 0;
int max_failures = 12;
int edge_count = 0;
int codes_checked = 0;
bit finished = 0;

// failures and the end
task automatic fail(input string message);
    if (finished)
        return;
    failures++;
    $display("BENCH FAIL %s: %s (%0.3f ns, clk edge %0d)", test_name, message, $realtime, edge_count);
    if (failures >= max_failures) begin
        $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
        finish_run();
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

// clocks
initial begin
    #0.1;
    forever #(clk_period / 2.0) clk = ~clk;
end

initial begin
    #0.37;
    forever #(hclk_period / 2.0) hclk = ~hclk;
end

function automatic logic [223:0] stream_vector(input int index);
    int slot = index % stream_length;
    return use_extreme ? extreme_codes[slot] : random_codes[slot];
endfunction

// ADC samples for each edge
function automatic logic [48:0] obs_value(input int index);
    logic [63:0] h = 64'(index + 13) * 64'h9E37_79B9_7F4A_7C15;
    h = h ^ (h >> 31);
    h = h * 64'hD6E8_FEB8_6659_FD93;
    h = h ^ (h >> 29);
    return {h[63:60] != 4'd0, h[47:0]};
endfunction

function automatic bit set_known(input logic [7:0] set);
    if (set == NONE || set == UNKNOWN)
        return 0;
    return use_extreme ? int'(set) < total_sets : int'(set) < random_sets;
endfunction

function automatic logic [223:0] expected_vector(input logic [7:0] set, input int vector);
    int slot = vector % stream_length;
    return use_extreme ? extreme_expect[int'(set) * stream_length + slot]
                       : random_expect[int'(set) * stream_length + slot];
endfunction

// swap model
realtime last_rise = 0.0;
logic [7:0] active_set = UNITY;
logic [7:0] standby_set = UNITY;
logic [7:0] pending_set = UNITY;
logic [7:0] old_set = UNITY;
int pending_edge = -1;
int old_until = -1;
int last_accept = -1000;
int ignore_until = -1;
bit load_running = 0;
int capture_from = -1;
int capture_to = -1;
int model_swaps = 0;
int model_drops = 0;
int strobe_ring [STROBE_RING];
logic [7:0] vector_set [RING];
logic [7:0] vector_alternate [RING];
int accept_log [$];

// code_out check
int check_from = 32'h7FFF_FFFF;
int skip_from = -1;
int skip_to = -1;
int codes_matched = 0;
int first_checked = -1;
int last_checked = -1;
int tally_first = -1;
int tally_last = -1;
logic [7:0] tally_set = NONE;
int tally_vectors = 0;

always @(posedge clk) begin
    edge_count++;
    last_rise = $realtime;

    if (frame_strobe === 1'b1 && rst_n === 1'b1 && edge_count > ignore_until) begin
        if (edge_count - last_accept <= 15 || load_running
            || (edge_count >= capture_from && edge_count <= capture_to)) begin
            model_drops++;
        end else begin
            model_swaps++;
            last_accept = edge_count;
            pending_edge = edge_count + 12;
            pending_set = standby_set;
            accept_log.push_back(edge_count);
        end
    end

    if (edge_count == pending_edge) begin
        active_set = pending_set;
        pending_edge = -1;
    end
    vector_set[edge_count % RING] = active_set;
    vector_alternate[edge_count % RING] = edge_count <= old_until ? old_set : NONE;
end

task automatic check_vector(input int vector);
    logic [7:0] set = vector_set[vector % RING];
    logic [7:0] alternate = vector_alternate[vector % RING];
    logic [223:0] wanted;
    logic [223:0] other;
    int matched = 0;
    if (!set_known(set)) begin
        fail($sformatf("bench has no expected codes for set %0d at vector %0d", set, vector));
        return;
    end
    wanted = expected_vector(set, vector);
    other = set_known(alternate) ? expected_vector(alternate, vector) : wanted;
    for (int p = 0; p < PHASES; p++)
        if (code_out[14*p +: 14] === wanted[14*p +: 14] || code_out[14*p +: 14] === other[14*p +: 14])
            matched++;
    codes_checked += PHASES;
    codes_matched += matched;
    if (matched != PHASES)
        fail($sformatf("vector sampled at edge %0d: %0d of 16 codes match set %0d%s, code_out %h, expected %h",
                       vector, matched, set, set_known(alternate) ? $sformatf(" or %0d", alternate) : "",
                       code_out, wanted));
    if (vector >= tally_first && vector <= tally_last) begin
        tally_vectors++;
        if (set != tally_set)
            fail($sformatf("bench model gives set %0d to vector %0d, set %0d expected", set, vector, tally_set));
    end
    if (first_checked < 0)
        first_checked = vector;
    last_checked = vector;
endtask

always @(negedge clk) begin
    int next;
    logic [48:0] obs;
    int vector;
    next = edge_count + 1;
    obs = obs_value(next);
    vector = edge_count - 11;
    code_in = stream_vector(next);
    obs_valid = obs[48];
    obs_data = obs[47:0];
    frame_strobe = strobe_ring[next % STROBE_RING] == next;
    if (!finished && vector >= check_from && !(vector >= skip_from && vector <= skip_to))
        check_vector(vector);
end

task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
endtask

task automatic hclk_cycles(input int count);
    repeat (count) @(negedge hclk);
endtask

task automatic clk_until(input int wanted_edge);
    while (edge_count < wanted_edge)
        @(negedge clk);
endtask

// strobes by sampling edge
task automatic strobe_on(input int strobe_edge);
    if (strobe_edge - edge_count < 2 || strobe_edge - edge_count >= STROBE_RING)
        fail($sformatf("bench strobe at edge %0d planned at edge %0d, outside its ring", strobe_edge, edge_count));
    else
        strobe_ring[strobe_edge % STROBE_RING] = strobe_edge;
endtask

task automatic strobe_expect(input int delay, input bit accepted);
    int strobe_edge = edge_count + delay;
    int swaps_before = model_swaps;
    strobe_on(strobe_edge);
    clk_until(strobe_edge);
    if ((model_swaps != swaps_before) != accepted)
        fail($sformatf("bench expected the strobe at edge %0d to be %s", strobe_edge,
                       accepted ? "accepted" : "dropped"));
endtask

task automatic swap_and_settle(input int settle);
    strobe_expect(3, 1);
    clk_cycles(settle);
endtask

// vectors under one set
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

// resets

int compute_rise_edge = 0;

// The coefficients return to unity a few edges after rst_n falls, so vectors
// around the fall may carry either set.
task automatic compute_reset_assert();
    rst_n = 1'b0;
    old_set = active_set;
    old_until = edge_count + 26;
    for (int v = edge_count - 6; v <= edge_count; v++)
        if (vector_set[v % RING] != UNITY)
            vector_alternate[v % RING] = UNITY;
    active_set = UNITY;
    standby_set = UNITY;
    pending_edge = -1;
    load_running = 0;
    last_accept = -1000;
    capture_to = -1;
    model_swaps = 0;
    model_drops = 0;
    compute_reset_model();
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

// fabric reset from a falling hclk edge
task automatic fabric_reset(input real low_ns);
    @(negedge hclk);
    hresetn = 1'b0;
    fabric_reset_model();
    #(low_ns);
    hresetn = 1'b1;
endtask

task automatic both_resets(input real low_ns);
    @(negedge hclk);
    hresetn = 1'b0;
    compute_reset_assert();
    fabric_reset_model();
    #(low_ns);
    hresetn = 1'b1;
    compute_reset_release();
endtask
