// Cluster, NoC, register and fronthaul agents

localparam real CLK_PERIOD = 1.01725;
localparam real REG_CLK_PERIOD = 10.0;
localparam [39:0] DATA_BASE = 40'h12_3400_0000;
localparam integer REGION_WORDS = 8192;
localparam integer TIMEOUT_CYCLES = 4000;

integer errors = 0;
integer unknowns = 0;
integer phase_unknowns = 0;
reg [8*64-1:0] phase = "reset";

reg unknown_seen [0:4095];
integer check_index;

task set_phase(input [8*64-1:0] name);
begin
    for (check_index = 0; check_index < 4096; check_index = check_index + 1) begin
        unknown_seen[check_index] = 1'b0;
    end
    if (phase_unknowns > 0) begin
        $display("%0.3f ns: %0d unknowns during %0s", $realtime, phase_unknowns, phase);
    end
    phase = name;
    phase_unknowns = 0;
end
endtask

// Report the first unknown of each signal in each phase
task note_unknown(input integer check, input [8*64-1:0] name);
begin
    unknowns = unknowns + 1;
    phase_unknowns = phase_unknowns + 1;
    if (!unknown_seen[check]) begin
        unknown_seen[check] = 1'b1;
        $display("%0.3f ns: UNKNOWN %0s during %0s", $realtime, name, phase);
    end
end
endtask

task note_error(input [8*96-1:0] message);
begin
    errors = errors + 1;
    if (errors <= 20) begin
        $display("%0.3f ns: ERROR %0s during %0s", $realtime, message, phase);
    end
end
endtask

// Clocks
initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
end

initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
end

// Memory behind the NoC
// Slice k uses its own 64 KB region, so no two clusters share a line and
// every load has exactly one expected value.
reg [63:0] memory [0:6 * REGION_WORDS - 1];
reg [63:0] expected_memory [0:6 * REGION_WORDS - 1];
integer word_index;

function [63:0] initial_word(input integer index);
begin
    initial_word = {16'h5A00 + index[15:0], 16'hC3C3, index[15:0], ~index[15:0]};
end
endfunction

initial begin
    for (word_index = 0; word_index < 6 * REGION_WORDS; word_index = word_index + 1) begin
        memory[word_index] = initial_word(word_index);
        expected_memory[word_index] = initial_word(word_index);
    end
end

function integer memory_index(input [39:0] address);
begin
    memory_index = address[18:3];
end
endfunction

function [39:0] data_address(input integer slice, input integer line, input integer word);
begin
    data_address = DATA_BASE + slice * 40'h10000 + line * 64 + word * 8;
end
endfunction

function [63:0] merge(input [63:0] old, input [63:0] data, input [7:0] mask);
    integer byte_index;
begin
    merge = old;
    for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin
        if (mask[byte_index]) begin
            merge[8 * byte_index +: 8] = data[8 * byte_index +: 8];
        end
    end
end
endfunction

// Idle values of the cluster and NoC inputs
reg array_inputs_unknown = 1'b0;

task idle_array_inputs;
begin
    cluster_req0_valid = 0;
    cluster_req0_op = 0;
    cluster_req0_addr = 0;
    cluster_req0_data = 0;
    cluster_req0_mask = 0;
    cluster_req0_shared = 0;
    cluster_req0_core = 0;
    cluster_req0_tag = 0;
    cluster_req1_valid = 0;
    cluster_req1_op = 0;
    cluster_req1_addr = 0;
    cluster_req1_data = 0;
    cluster_req1_mask = 0;
    cluster_req1_shared = 0;
    cluster_req1_core = 0;
    cluster_req1_tag = 0;
    cluster_sync_req_valid = 0;
    cluster_sync_req_op = 0;
    cluster_sync_req_addr = 0;
    cluster_sync_req_data = 0;
    cluster_sync_req_cmp = 0;
    cluster_sync_req_acq = 0;
    cluster_sync_req_rel = 0;
    cluster_sync_req_core = 0;
    cluster_sync_req_tag = 0;
    noc_rd_req_ready = {6{1'b1}};
    noc_rd_rsp_valid = 0;
    noc_rd_rsp_id = 0;
    noc_rd_rsp_beat = 0;
    noc_rd_rsp_data = 0;
    noc_wr_req_ready = {6{1'b1}};
    noc_wr_ack = 0;
    array_inputs_unknown = 1'b0;
end
endtask

// The clusters and the NoC sit on VDD_ARR, so their outputs go unknown too
task unknown_array_inputs;
begin
    cluster_req0_valid = 'bx;
    cluster_req0_op = 'bx;
    cluster_req0_addr = 'bx;
    cluster_req0_data = 'bx;
    cluster_req0_mask = 'bx;
    cluster_req0_shared = 'bx;
    cluster_req0_core = 'bx;
    cluster_req0_tag = 'bx;
    cluster_req1_valid = 'bx;
    cluster_req1_op = 'bx;
    cluster_req1_addr = 'bx;
    cluster_req1_data = 'bx;
    cluster_req1_mask = 'bx;
    cluster_req1_shared = 'bx;
    cluster_req1_core = 'bx;
    cluster_req1_tag = 'bx;
    cluster_sync_req_valid = 'bx;
    cluster_sync_req_op = 'bx;
    cluster_sync_req_addr = 'bx;
    cluster_sync_req_data = 'bx;
    cluster_sync_req_cmp = 'bx;
    cluster_sync_req_acq = 'bx;
    cluster_sync_req_rel = 'bx;
    cluster_sync_req_core = 'bx;
    cluster_sync_req_tag = 'bx;
    noc_rd_req_ready = 'bx;
    noc_rd_rsp_valid = 'bx;
    noc_rd_rsp_id = 'bx;
    noc_rd_rsp_beat = 'bx;
    noc_rd_rsp_data = 'bx;
    noc_wr_req_ready = 'bx;
    noc_wr_ack = 'bx;
    array_inputs_unknown = 1'b1;
end
endtask

// Cache requests
// A load records the value that it must return when it is accepted. The
// slot is (slice, port, tag), and the core number is the tag's low bits.
reg [63:0] load_expected [0:6 * 2 * 16 - 1];
reg load_open [0:6 * 2 * 16 - 1];
integer loads_done = 0;
integer stores_done = 0;
integer slot_index;

initial begin
    for (slot_index = 0; slot_index < 6 * 2 * 16; slot_index = slot_index + 1) begin
        load_open[slot_index] = 1'b0;
    end
end

task automatic cache_request(input integer slice, input integer port, input store,
                             input [39:0] address, input [63:0] data, input [7:0] mask,
                             input [3:0] tag);
    integer waited;
    integer slot;
    reg accepted;
begin
    slot = (slice * 2 + port) * 16 + tag;
    waited = 0;
    while (!store && load_open[slot] && waited < TIMEOUT_CYCLES) begin
        @(posedge clk);
        waited = waited + 1;
    end
    @(negedge clk);
    if (port == 0) begin
        cluster_req0_valid[slice] = 1'b1;
        cluster_req0_op[slice] = store;
        cluster_req0_addr[slice * 40 +: 40] = address;
        cluster_req0_data[slice * 64 +: 64] = data;
        cluster_req0_mask[slice * 8 +: 8] = mask;
        cluster_req0_shared[slice] = 1'b0;
        cluster_req0_core[slice * 3 +: 3] = tag[2:0];
        cluster_req0_tag[slice * 4 +: 4] = tag;
    end else begin
        cluster_req1_valid[slice] = 1'b1;
        cluster_req1_op[slice] = store;
        cluster_req1_addr[slice * 40 +: 40] = address;
        cluster_req1_data[slice * 64 +: 64] = data;
        cluster_req1_mask[slice * 8 +: 8] = mask;
        cluster_req1_shared[slice] = 1'b0;
        cluster_req1_core[slice * 3 +: 3] = tag[2:0];
        cluster_req1_tag[slice * 4 +: 4] = tag;
    end
    accepted = 1'b0;
    while (!accepted && waited < TIMEOUT_CYCLES) begin
        @(posedge clk);
        waited = waited + 1;
        accepted = (port == 0) ? cluster_req0_ready[slice] === 1'b1 : cluster_req1_ready[slice] === 1'b1;
    end
    if (!accepted) begin
        note_error("cache request never accepted");
    end else if (store) begin
        expected_memory[memory_index(address)] = merge(expected_memory[memory_index(address)], data, mask);
        stores_done = stores_done + 1;
    end else begin
        load_expected[slot] = expected_memory[memory_index(address)];
        load_open[slot] = 1'b1;
    end
    @(negedge clk);
    if (port == 0) begin
        cluster_req0_valid[slice] = 1'b0;
    end else begin
        cluster_req1_valid[slice] = 1'b0;
    end
end
endtask

// Check the load responses
genvar slice_number;
generate
    for (slice_number = 0; slice_number < 6; slice_number = slice_number + 1) begin : g_cluster
        always @(posedge clk) begin
            if (!array_inputs_unknown && cluster_rsp0_valid[slice_number] === 1'b1) begin
                check_load(slice_number, 0, cluster_rsp0_tag[slice_number * 4 +: 4],
                           cluster_rsp0_core[slice_number * 3 +: 3], cluster_rsp0_data[slice_number * 64 +: 64]);
            end
            if (!array_inputs_unknown && cluster_rsp1_valid[slice_number] === 1'b1) begin
                check_load(slice_number, 1, cluster_rsp1_tag[slice_number * 4 +: 4],
                           cluster_rsp1_core[slice_number * 3 +: 3], cluster_rsp1_data[slice_number * 64 +: 64]);
            end
        end
    end
endgenerate

task automatic check_load(input integer slice, input integer port, input [3:0] tag, input [2:0] core,
                          input [63:0] data);
    integer slot;
begin
    slot = (slice * 2 + port) * 16 + tag;
    if (!load_open[slot]) begin
        note_error("load response without a request");
    end else if (data !== load_expected[slot] || core !== tag[2:0]) begin
        note_error("load returned wrong data");
        $display("  slice %0d port %0d tag %0d: %h, expected %h", slice, port, tag, data, load_expected[slot]);
    end
    load_open[slot] = 1'b0;
    loads_done = loads_done + 1;
end
endtask

// Sync requests
// Each slice owns one sync word per home and adds to it, so the value
// returned by each add is known at issue.
reg [63:0] sync_expected [0:6 * 32 - 1];
reg [1:0] sync_expected_status [0:6 * 32 - 1];
reg sync_open [0:6 * 32 - 1];
reg [63:0] sync_value [0:6 * 6 - 1];
integer syncs_done = 0;

initial begin
    for (slot_index = 0; slot_index < 6 * 32; slot_index = slot_index + 1) begin
        sync_open[slot_index] = 1'b0;
    end
    for (slot_index = 0; slot_index < 36; slot_index = slot_index + 1) begin
        sync_value[slot_index] = 64'd0;
    end
end

function [39:0] sync_address(input integer slice, input integer home);
    reg [36:0] word;
begin
    word = 6 * (1000 + 10 * slice) + home;
    sync_address = {word, 3'b000};
end
endfunction

task automatic sync_add(input integer slice, input integer home, input [63:0] amount,
                        input [2:0] core, input [1:0] tag);
    integer waited;
    integer slot;
    reg accepted;
begin
    slot = slice * 32 + core * 4 + tag;
    waited = 0;
    while (sync_open[slot] && waited < TIMEOUT_CYCLES) begin
        @(posedge clk);
        waited = waited + 1;
    end
    @(negedge clk);
    cluster_sync_req_valid[slice] = 1'b1;
    cluster_sync_req_op[slice * 4 +: 4] = 4'd2;
    cluster_sync_req_addr[slice * 40 +: 40] = sync_address(slice, home);
    cluster_sync_req_data[slice * 64 +: 64] = amount;
    cluster_sync_req_cmp[slice * 64 +: 64] = 64'd0;
    cluster_sync_req_acq[slice] = 1'b0;
    cluster_sync_req_rel[slice] = 1'b0;
    cluster_sync_req_core[slice * 3 +: 3] = core;
    cluster_sync_req_tag[slice * 2 +: 2] = tag;
    accepted = 1'b0;
    while (!accepted && waited < TIMEOUT_CYCLES) begin
        @(posedge clk);
        waited = waited + 1;
        accepted = cluster_sync_req_ready[slice] === 1'b1;
    end
    if (!accepted) begin
        note_error("sync request never accepted");
    end else begin
        sync_expected[slot] = sync_value[slice * 6 + home];
        sync_expected_status[slot] = 2'd0;
        sync_value[slice * 6 + home] = sync_value[slice * 6 + home] + amount;
        sync_open[slot] = 1'b1;
    end
    @(negedge clk);
    cluster_sync_req_valid[slice] = 1'b0;
end
endtask

generate
    for (slice_number = 0; slice_number < 6; slice_number = slice_number + 1) begin : g_sync
        always @(posedge clk) begin : check
            integer slot;
            if (!array_inputs_unknown && cluster_sync_rsp_valid[slice_number] === 1'b1) begin
                slot = slice_number * 32 + cluster_sync_rsp_core[slice_number * 3 +: 3] * 4
                       + cluster_sync_rsp_tag[slice_number * 2 +: 2];
                if (!sync_open[slot]) begin
                    note_error("sync response without a request");
                end else if (cluster_sync_rsp_data[slice_number * 64 +: 64] !== sync_expected[slot]
                             || cluster_sync_rsp_status[slice_number * 2 +: 2] !== sync_expected_status[slot]) begin
                    note_error("sync response with wrong value or status");
                    $display("  slice %0d: %h status %0d, expected %h", slice_number,
                             cluster_sync_rsp_data[slice_number * 64 +: 64],
                             cluster_sync_rsp_status[slice_number * 2 +: 2], sync_expected[slot]);
                end
                sync_open[slot] = 1'b0;
                syncs_done = syncs_done + 1;
            end
        end
    end
endgenerate

// Wait until no load or sync request is open
task automatic wait_responses(input integer limit);
    integer waited;
    integer open;
begin
    waited = 0;
    open = 1;
    while (open && waited < limit) begin
        @(posedge clk);
        waited = waited + 1;
        open = 0;
        for (slot_index = 0; slot_index < 6 * 2 * 16; slot_index = slot_index + 1) begin
            open = open + load_open[slot_index];
        end
        for (slot_index = 0; slot_index < 6 * 32; slot_index = slot_index + 1) begin
            open = open + sync_open[slot_index];
        end
    end
    if (open) begin
        note_error("responses still open after the time limit");
        $display("  %0d requests open", open);
    end
end
endtask

// NoC reads
// Each slice's reads queue in order, and the two beats of the oldest read
// go out in consecutive cycles.
reg [33:0] read_line [0:6 * 16 - 1];
reg [2:0] read_id [0:6 * 16 - 1];
integer read_head [0:5];
integer read_tail [0:5];
integer read_beat [0:5];
integer writes_open [0:5];

initial begin
    for (slot_index = 0; slot_index < 6; slot_index = slot_index + 1) begin
        read_head[slot_index] = 0;
        read_tail[slot_index] = 0;
        read_beat[slot_index] = 0;
        writes_open[slot_index] = 0;
    end
end

generate
    for (slice_number = 0; slice_number < 6; slice_number = slice_number + 1) begin : g_noc
        always @(posedge clk) begin : accept
            integer index;
            integer word;
            if (!array_inputs_unknown) begin
                if (noc_rd_req_valid[slice_number] === 1'b1 && noc_rd_req_ready[slice_number]) begin
                    read_line[slice_number * 16 + read_tail[slice_number] % 16] = noc_rd_req_line[slice_number * 34 +: 34];
                    read_id[slice_number * 16 + read_tail[slice_number] % 16] = noc_rd_req_id[slice_number * 3 +: 3];
                    read_tail[slice_number] = read_tail[slice_number] + 1;
                end
                if (noc_wr_req_valid[slice_number] === 1'b1 && noc_wr_req_ready[slice_number]) begin
                    index = memory_index({noc_wr_req_word[slice_number * 37 +: 37], 3'b000});
                    memory[index] = merge(memory[index], noc_wr_req_data[slice_number * 64 +: 64],
                                          noc_wr_req_mask[slice_number * 8 +: 8]);
                    writes_open[slice_number] = writes_open[slice_number] + 1;
                end
            end
        end

        always @(negedge clk) begin : respond
            integer line_index;
            integer word;
            if (!array_inputs_unknown) begin
                noc_rd_rsp_valid[slice_number] = 1'b0;
                noc_wr_ack[slice_number] = 1'b0;
                if (read_head[slice_number] != read_tail[slice_number]) begin
                    line_index = memory_index({read_line[slice_number * 16 + read_head[slice_number] % 16], 6'd0});
                    noc_rd_rsp_valid[slice_number] = 1'b1;
                    noc_rd_rsp_id[slice_number * 3 +: 3] = read_id[slice_number * 16 + read_head[slice_number] % 16];
                    noc_rd_rsp_beat[slice_number] = read_beat[slice_number];
                    for (word = 0; word < 4; word = word + 1) begin
                        noc_rd_rsp_data[slice_number * 256 + word * 64 +: 64] = memory[line_index + read_beat[slice_number] * 4 + word];
                    end
                    if (read_beat[slice_number] == 1) begin
                        read_head[slice_number] = read_head[slice_number] + 1;
                    end
                    read_beat[slice_number] = 1 - read_beat[slice_number];
                end
                if (writes_open[slice_number] > 0) begin
                    noc_wr_ack[slice_number] = 1'b1;
                    writes_open[slice_number] = writes_open[slice_number] - 1;
                end
            end
        end
    end
endgenerate

// Wait until every slice has sent and had acknowledged all its writes
task automatic wait_writes(input integer quiet_cycles, input integer limit);
    integer waited;
    integer quiet;
begin
    waited = 0;
    quiet = 0;
    while (quiet < quiet_cycles && waited < limit) begin
        @(posedge clk);
        waited = waited + 1;
        if (noc_wr_req_valid !== 6'd0 || noc_rd_req_valid !== 6'd0 || noc_wr_ack !== 6'd0
            || noc_rd_rsp_valid !== 6'd0) begin
            quiet = 0;
        end else begin
            quiet = quiet + 1;
        end
    end
    if (quiet < quiet_cycles) begin
        note_error("NoC traffic did not drain");
    end
end
endtask

// Register port
reg register_busy = 1'b0;

task automatic register_access(input write, input [11:0] address, input [31:0] wdata,
                               output [31:0] rdata, output error);
    integer waited;
begin
    while (register_busy) begin
        @(posedge reg_clk);
    end
    register_busy = 1'b1;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
        @(posedge reg_clk);
        waited = waited + 1;
    end
    rdata = reg_rdata;
    error = reg_error;
    if (waited >= 100) begin
        note_error("register access never acknowledged");
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
        @(posedge reg_clk);
        waited = waited + 1;
    end
    if (waited >= 100) begin
        note_error("register acknowledge never fell");
    end
    register_busy = 1'b0;
end
endtask

task automatic register_expect(input write, input [11:0] address, input [31:0] wdata,
                               input [31:0] expected_rdata, input expected_error);
    reg [31:0] rdata;
    reg error;
begin
    register_access(write, address, wdata, rdata, error);
    if (rdata !== expected_rdata || error !== expected_error) begin
        note_error("register access returned a wrong value");
        $display("  %s %h: %h error %b, expected %h error %b", write ? "write" : "read", address,
                 rdata, error, expected_rdata, expected_error);
    end
end
endtask

// Fronthaul bus
// A beat is offered in every cycle while the bus is enabled, and each output
// beat is compared with the input of two cycles earlier.
reg fronthaul_running = 1'b0;
reg [511:0] fronthaul_history [0:1];
reg fronthaul_valid_history [0:1];
reg fronthaul_last_history [0:1];
integer fronthaul_beats = 0;
integer fronthaul_seen = 0;
integer part;

always @(negedge clk) begin
    if (fronthaul_running) begin
        fronthaul_in_valid = 1'b1;
        fronthaul_in_last = (fronthaul_beats % 8) == 7;
        for (part = 0; part < 16; part = part + 1) begin
            fronthaul_in_data[32 * part +: 32] = $random;
        end
        fronthaul_beats = fronthaul_beats + 1;
    end else begin
        fronthaul_in_valid = 1'b0;
        fronthaul_in_last = 1'b0;
    end
end

always @(posedge clk) begin
    if (fronthaul_valid_history[1] !== 1'bx) begin
        if (fronthaul_out_valid !== fronthaul_valid_history[1]) begin
            note_error("fronthaul valid lost or doubled");
        end else if (fronthaul_out_valid && (fronthaul_out_last !== fronthaul_last_history[1]
                                             || fronthaul_out_data !== fronthaul_history[1])) begin
            note_error("fronthaul beat changed on its way through");
        end else if (fronthaul_out_valid) begin
            fronthaul_seen = fronthaul_seen + 1;
        end
    end
    fronthaul_history[1] = fronthaul_history[0];
    fronthaul_valid_history[1] = fronthaul_valid_history[0];
    fronthaul_last_history[1] = fronthaul_last_history[0];
    fronthaul_history[0] = fronthaul_in_data;
    fronthaul_valid_history[0] = dut.u_fronthaul.rst_n === 1'b1 ? fronthaul_in_valid : 1'bx;
    fronthaul_last_history[0] = fronthaul_in_last;
end
