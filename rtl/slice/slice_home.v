// Sync home table

module slice_home (
    input         clk,
    input         rst_n,
    input         bist_busy,
    input         bist_sel,
    input         scan_en,

    input         xbar_req_in_valid,
    output        xbar_req_in_ready,
    input  [2:0]  xbar_req_in_src,
    input  [3:0]  xbar_req_in_op,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [36:0] xbar_req_in_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [63:0] xbar_req_in_data,
    input  [63:0] xbar_req_in_cmp,
    input  [2:0]  xbar_req_in_core,
    input  [1:0]  xbar_req_in_tag,

    output        xbar_rsp_out_valid,
    input         xbar_rsp_out_ready,
    output [2:0]  xbar_rsp_out_dest,
    output [63:0] xbar_rsp_out_data,
    output [1:0]  xbar_rsp_out_status,
    output [2:0]  xbar_rsp_out_core,
    output [1:0]  xbar_rsp_out_tag,

    output [47:0] wake_out,

    output        home_tag_en,
    output        home_tag_write,
    output [6:0]  home_tag_addr,
    output [63:0] home_tag_wdata,
    input  [63:0] home_tag_rdata,

    output        home_value_en,
    output        home_value_write,
    output [7:0]  home_value_addr,
    output [63:0] home_value_wdata,
    input  [63:0] home_value_rdata,

    output        home_waiter_en,
    output        home_waiter_write,
    output [7:0]  home_waiter_addr,
    output [63:0] home_waiter_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0] home_waiter_rdata
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam [3:0] OP_WAIT = 4'd12;
    localparam [3:0] OP_FREE = 4'd13;

    localparam [1:0] STATUS_OK         = 2'd0;
    localparam [1:0] STATUS_REGISTERED = 2'd1;
    localparam [1:0] STATUS_NO_ROOM    = 2'd2;
    localparam [1:0] STATUS_BAD_OP     = 2'd3;

    // Each accepted operation owns a response slot until its response leaves.
    // At one operation per cycle the issue slot, eight stages, one cycle in
    // the queue and the operation being accepted own 11, and ready needs one
    // more free, so 12 slots keep the rate at one per cycle.
    localparam [3:0] RESPONSE_SLOTS = 4'd12;

    // Request layout: op, src, core, tag, data, cmp
    localparam REQUEST_BITS = 140;
    localparam CMP_LSB      = 0;
    localparam DATA_LSB     = 64;
    localparam TAG_LSB      = 128;
    localparam CORE_LSB     = 130;
    localparam SRC_LSB      = 133;
    localparam OP_LSB       = 136;

    // Response layout: src, core, tag, status, data
    localparam RESPONSE_BITS = 74;

    function [2:0] encode8;
        input [7:0] onehot;
        integer bit_index;
        begin
            encode8 = 3'd0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                if (onehot[bit_index])
                    encode8 = encode8 | bit_index[2:0];
        end
    endfunction

    function [7:0] lowest8;
        input [7:0] bits;
        begin
            lowest8 = bits & (~bits + 8'd1);
        end
    endfunction

    // Input slots and credit
    reg        ready_q;
    reg [3:0]  owed;
    reg        slot0_valid;
    reg        slot1_valid;
    reg [35:0] slot0_line;
    reg [35:0] slot1_line;
    reg [REQUEST_BITS-1:0] slot0_request;
    reg [REQUEST_BITS-1:0] slot1_request;

    wire issue;
    wire response_pop;

    wire accept = xbar_req_in_valid & xbar_req_in_ready;

    wire [REQUEST_BITS-1:0] incoming_request = {
        xbar_req_in_op,
        xbar_req_in_src,
        xbar_req_in_core,
        xbar_req_in_tag,
        xbar_req_in_data,
        xbar_req_in_cmp
    };

    assign xbar_req_in_ready = ready_q & ~bist_busy;

    wire slot0_load = (issue & (slot1_valid | accept)) | (~slot0_valid & accept);
    wire slot1_load = accept & slot0_valid & (slot1_valid ? issue : ~issue);

    wire slot0_valid_next = issue ? (slot1_valid | accept) : (slot0_valid | accept);
    wire slot1_valid_next = issue ? (slot1_valid & accept) : (slot1_valid | (slot0_valid & accept));

    wire [3:0] owed_next = owed + {3'd0, accept} - {3'd0, response_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q     <= 1'b0;
            owed        <= 4'd0;
            slot0_valid <= 1'b0;
            slot1_valid <= 1'b0;
        end else begin
            ready_q     <= ~bist_busy & ~slot1_valid_next & (owed_next < RESPONSE_SLOTS);
            owed        <= owed_next;
            slot0_valid <= slot0_valid_next;
            slot1_valid <= slot1_valid_next;
        end
    end

    wire slot0_clk;
    wire slot1_clk;

    ccu_clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (slot0_load),
        .test_enable (scan_en),
        .gated_clk   (slot0_clk)
    );

    ccu_clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (slot1_load),
        .test_enable (scan_en),
        .gated_clk   (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0_line    <= slot1_valid ? slot1_line : xbar_req_in_word[36:1];
        slot0_request <= slot1_valid ? slot1_request : incoming_request;
    end

    always @(posedge slot1_clk) begin
        slot1_line    <= xbar_req_in_word[36:1];
        slot1_request <= incoming_request;
    end

    // Write-back buffer entries
    wire [7:0]  entry_filled;
    wire [7:0]  entry_value_dirty;
    wire [7:0]  entry_waiter_dirty;
    wire [7:0]  entry_way;
    wire [7:0]  entry_busy;
    wire [7:0]  entry_match;
    wire [287:0] entry_line_flat;
    wire [511:0] entry_value_flat;
    wire [383:0] entry_waiters_flat;

    // Join or claim an entry, then read the tag word
    reg        tag_pending_valid;
    reg [6:0]  tag_pending_set;
    reg [63:0] tag_pending_word;
    reg        tag_en_q;
    reg        tag_write_q;
    reg [6:0]  tag_addr_q;
    reg [63:0] tag_wdata_q;
    reg [63:0] tag_late_word;

    wire [3:0] head_op = slot0_request[OP_LSB +: 4];

    wire [7:0] entry_free   = ~entry_busy & ~entry_value_dirty & ~entry_waiter_dirty;
    wire [7:0] free_pick    = lowest8(entry_free);
    wire       head_matched = |entry_match;
    wire [7:0] head_claim   = head_matched ? entry_match : free_pick;
    wire [2:0] head_entry   = encode8(head_claim);

    assign issue = slot0_valid & ~tag_pending_valid & ~bist_busy & (head_matched | |entry_free);

    wire [7:0] claim   = head_claim & {8{issue}};
    wire [7:0] reserve = free_pick & {8{issue & ~head_matched}};
    wire       unlink  = issue & head_matched & (head_op == OP_FREE);

    // Tag pipeline stages
    reg        tag_read_valid;
    reg [2:0]  tag_read_entry;
    reg [35:0] tag_read_line;
    reg [REQUEST_BITS-1:0] tag_read_request;

    reg        tag_wait_valid;
    reg [2:0]  tag_wait_entry;
    reg [35:0] tag_wait_line;
    reg [REQUEST_BITS-1:0] tag_wait_request;

    reg        lookup_valid;
    reg        lookup_pending_same;
    reg        lookup_port_same;
    reg        lookup_late_same;
    reg [2:0]  lookup_entry;
    reg [35:0] lookup_line;
    reg [REQUEST_BITS-1:0] lookup_request;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_read_valid <= 1'b0;
            tag_wait_valid <= 1'b0;
            lookup_valid   <= 1'b0;
        end else begin
            tag_read_valid <= issue;
            tag_wait_valid <= tag_read_valid;
            lookup_valid   <= tag_wait_valid;
        end
    end

    wire tag_read_clk;
    wire tag_wait_clk;
    wire lookup_clk;

    ccu_clock_gate u_tag_read_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (tag_read_clk)
    );

    ccu_clock_gate u_tag_wait_gate (
        .clk         (clk),
        .enable      (tag_read_valid),
        .test_enable (scan_en),
        .gated_clk   (tag_wait_clk)
    );

    ccu_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (tag_wait_valid),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    always @(posedge tag_read_clk) begin
        tag_read_entry   <= head_entry;
        tag_read_line    <= slot0_line;
        tag_read_request <= slot0_request;
    end

    always @(posedge tag_wait_clk) begin
        tag_wait_entry   <= tag_read_entry;
        tag_wait_line    <= tag_read_line;
        tag_wait_request <= tag_read_request;
    end

    // Find one cycle early which queued tag write will be newest for the set
    wire tag_push;

    always @(posedge lookup_clk) begin
        lookup_entry        <= tag_wait_entry;
        lookup_line         <= tag_wait_line;
        lookup_request      <= tag_wait_request;
        lookup_pending_same <= tag_push & (lookup_line[6:0] == tag_wait_line[6:0]);
        lookup_port_same    <= tag_pending_valid & (tag_pending_set == tag_wait_line[6:0]);
        lookup_late_same    <= tag_en_q & tag_write_q & (tag_addr_q == tag_wait_line[6:0]);
    end

    // Drive the tag macro from flops, a pending write ahead of any read
    always @(posedge clk) begin
        if (!rst_n) begin
            tag_en_q    <= 1'b0;
            tag_write_q <= 1'b0;
        end else begin
            tag_en_q    <= issue | tag_pending_valid;
            tag_write_q <= tag_pending_valid;
        end
    end

    always @(posedge clk)
        if (issue | tag_pending_valid)
            tag_addr_q <= tag_pending_valid ? tag_pending_set : slot0_line[6:0];

    wire tag_wdata_clk;
    wire tag_late_clk;

    ccu_clock_gate u_tag_wdata_gate (
        .clk         (clk),
        .enable      (tag_pending_valid),
        .test_enable (scan_en),
        .gated_clk   (tag_wdata_clk)
    );

    ccu_clock_gate u_tag_late_gate (
        .clk         (clk),
        .enable      (tag_write_q),
        .test_enable (scan_en),
        .gated_clk   (tag_late_clk)
    );

    always @(posedge tag_wdata_clk)
        tag_wdata_q <= tag_pending_word;

    always @(posedge tag_late_clk)
        tag_late_word <= tag_wdata_q;

    assign home_tag_en    = tag_en_q;
    assign home_tag_write = tag_write_q;
    assign home_tag_addr  = tag_addr_q;
    assign home_tag_wdata = tag_wdata_q;

    // Take the newest tag word of the set, then pick the way.
    // A tag write still queued, at the macro, or one cycle past it is
    // newer than the word that this operation read.
    wire [6:0]  lookup_set = lookup_line[6:0];
    wire [28:0] lookup_tag = lookup_line[35:7];
    wire [3:0]  lookup_op  = lookup_request[OP_LSB +: 4];

    wire [63:0] lookup_word = lookup_pending_same ? tag_pending_word :
                              lookup_port_same    ? tag_wdata_q :
                              lookup_late_same    ? tag_late_word :
                                                    home_tag_rdata;

    reg  [255:0] line_valid;
    reg  [255:0] line_waiters;

    wire [1:0] way_valid = {line_valid[{lookup_set, 1'b1}], line_valid[{lookup_set, 1'b0}]};

    wire hit0          = way_valid[0] & (lookup_word[28:0] == lookup_tag);
    wire hit1          = way_valid[1] & (lookup_word[60:32] == lookup_tag);
    wire lookup_hit    = hit0 | hit1;
    wire allocating_op = lookup_op < OP_FREE;
    wire set_full      = &way_valid;
    wire lookup_alloc  = ~lookup_hit & allocating_op & ~set_full;
    wire lookup_way    = lookup_hit ? ~hit0 : way_valid[0];
    wire lookup_line_ok = lookup_hit | lookup_alloc;
    wire lookup_removes = lookup_hit & (lookup_op == OP_FREE);

    wire [1:0] lookup_status = (lookup_op[3:1] == 3'b111) ? STATUS_BAD_OP :
                               (allocating_op & set_full) ? STATUS_NO_ROOM :
                                                            STATUS_OK;

    wire [7:0] lookup_index = {lookup_set, lookup_way};

    // Queue the tag write of an allocation
    assign tag_push = lookup_valid & lookup_alloc;

    wire [63:0] allocated_word = lookup_way ? {3'b000, lookup_tag, lookup_word[31:0]} :
                                              {lookup_word[63:32], 3'b000, lookup_tag};

    always @(posedge clk) begin
        if (!rst_n)
            tag_pending_valid <= 1'b0;
        else
            tag_pending_valid <= tag_push;
    end

    wire tag_pending_clk;

    ccu_clock_gate u_tag_pending_gate (
        .clk         (clk),
        .enable      (tag_push),
        .test_enable (scan_en),
        .gated_clk   (tag_pending_clk)
    );

    always @(posedge tag_pending_clk) begin
        tag_pending_set  <= lookup_set;
        tag_pending_word <= allocated_word;
    end

    // Update the valid flops. They clear once the memory test takes the
    // macros, so operations already in the pipeline finish on the table.
    always @(posedge clk) begin
        if (!rst_n || bist_sel) begin
            line_valid <= 256'd0;
        end else if (lookup_valid) begin
            if (lookup_alloc)
                line_valid[lookup_index] <= 1'b1;
            if (lookup_removes)
                line_valid[lookup_index] <= 1'b0;
        end
    end

    // Read the value and waiter macros or drain the buffer
    reg        schedule_valid;
    reg [2:0]  schedule_entry;
    reg [7:0]  schedule_index;
    reg        schedule_line_ok;
    reg        schedule_alloc;
    reg [1:0]  schedule_status;
    reg [REQUEST_BITS-1:0] schedule_request;

    reg        value_read_valid;
    reg [2:0]  value_read_entry;
    reg [7:0]  value_read_index;
    reg        value_read_line_ok;
    reg        value_read_alloc;
    reg        value_read_from_macro;
    reg        value_read_waiters;
    reg [1:0]  value_read_status;
    reg [REQUEST_BITS-1:0] value_read_request;

    reg        value_wait_valid;
    reg [2:0]  value_wait_entry;
    reg [7:0]  value_wait_index;
    reg        value_wait_line_ok;
    reg        value_wait_alloc;
    reg        value_wait_from_macro;
    reg        value_wait_waiters;
    reg [1:0]  value_wait_status;
    reg [REQUEST_BITS-1:0] value_wait_request;

    reg        execute_valid;
    reg [2:0]  execute_entry;
    reg [7:0]  execute_index;
    reg        execute_line_ok;
    reg        execute_alloc;
    reg        execute_active;
    reg        execute_use_forward;
    reg        execute_use_macro;
    reg        execute_use_waiters;
    reg        execute_use_buffer;
    reg [1:0]  execute_status;
    reg [63:0] execute_buffer_value;
    reg [47:0] execute_buffer_waiters;
    reg [REQUEST_BITS-1:0] execute_request;

    reg        result_valid;
    reg [2:0]  result_entry;
    reg [7:0]  result_index;
    reg        result_line_ok;
    reg        result_removes;
    reg        result_value_dirty;
    reg        result_waiter_dirty;
    reg        result_has_waiters;
    reg [63:0] result_value;
    reg [47:0] result_waiters;
    reg [RESPONSE_BITS-1:0] result_response;

    wire schedule_clk;

    ccu_clock_gate u_schedule_gate (
        .clk         (clk),
        .enable      (lookup_valid),
        .test_enable (scan_en),
        .gated_clk   (schedule_clk)
    );

    always @(posedge schedule_clk) begin
        schedule_entry   <= lookup_entry;
        schedule_index   <= lookup_index;
        schedule_line_ok <= lookup_line_ok;
        schedule_alloc   <= lookup_alloc;
        schedule_status  <= lookup_status;
        schedule_request <= lookup_request;
    end

    // An operation reads the macros only when no older operation of its
    // entry is still in flight and the entry holds no value yet
    wire older_in_flight =
        (value_read_valid & value_read_line_ok & (value_read_entry == schedule_entry)) |
        (value_wait_valid & value_wait_line_ok & (value_wait_entry == schedule_entry)) |
        (execute_valid & execute_line_ok & (execute_entry == schedule_entry)) |
        (result_valid & result_line_ok & (result_entry == schedule_entry));

    wire schedule_read = schedule_valid & schedule_line_ok & ~schedule_alloc &
                         ~entry_filled[schedule_entry] & ~older_in_flight;

    wire schedule_read_waiters = schedule_read & line_waiters[schedule_index];

    // Drain the lowest dirty entry when the macro is not read
    wire [7:0] value_drain_pick  = lowest8(entry_value_dirty);
    wire [7:0] waiter_drain_pick = lowest8(entry_waiter_dirty);
    wire [2:0] value_drain_entry  = encode8(value_drain_pick);
    wire [2:0] waiter_drain_entry = encode8(waiter_drain_pick);

    wire value_drain  = ~schedule_read & |entry_value_dirty;
    wire waiter_drain = ~schedule_read_waiters & |entry_waiter_dirty;

    wire [7:0] value_drained  = value_drain_pick & {8{value_drain}};
    wire [7:0] waiter_drained = waiter_drain_pick & {8{waiter_drain}};

    wire [7:0] value_drain_index  = {entry_line_flat[36*value_drain_entry +: 7], entry_way[value_drain_entry]};
    wire [7:0] waiter_drain_index = {entry_line_flat[36*waiter_drain_entry +: 7], entry_way[waiter_drain_entry]};

    reg        value_en_q;
    reg        value_write_q;
    reg [7:0]  value_addr_q;
    reg [63:0] value_wdata_q;
    reg        waiter_en_q;
    reg        waiter_write_q;
    reg [7:0]  waiter_addr_q;
    reg [47:0] waiter_wdata_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            value_en_q     <= 1'b0;
            value_write_q  <= 1'b0;
            waiter_en_q    <= 1'b0;
            waiter_write_q <= 1'b0;
        end else begin
            value_en_q     <= schedule_read | value_drain;
            value_write_q  <= ~schedule_read;
            waiter_en_q    <= schedule_read_waiters | waiter_drain;
            waiter_write_q <= ~schedule_read_waiters;
        end
    end

    always @(posedge clk) begin
        if (schedule_read | value_drain)
            value_addr_q <= schedule_read ? schedule_index : value_drain_index;
        if (schedule_read_waiters | waiter_drain)
            waiter_addr_q <= schedule_read_waiters ? schedule_index : waiter_drain_index;
    end

    wire value_wdata_clk;
    wire waiter_wdata_clk;

    ccu_clock_gate u_value_wdata_gate (
        .clk         (clk),
        .enable      (value_drain),
        .test_enable (scan_en),
        .gated_clk   (value_wdata_clk)
    );

    ccu_clock_gate u_waiter_wdata_gate (
        .clk         (clk),
        .enable      (waiter_drain),
        .test_enable (scan_en),
        .gated_clk   (waiter_wdata_clk)
    );

    always @(posedge value_wdata_clk)
        value_wdata_q <= entry_value_flat[64*value_drain_entry +: 64];

    always @(posedge waiter_wdata_clk)
        waiter_wdata_q <= entry_waiters_flat[48*waiter_drain_entry +: 48];

    assign home_value_en     = value_en_q;
    assign home_value_write  = value_write_q;
    assign home_value_addr   = value_addr_q;
    assign home_value_wdata  = value_wdata_q;
    assign home_waiter_en    = waiter_en_q;
    assign home_waiter_write = waiter_write_q;
    assign home_waiter_addr  = waiter_addr_q;
    assign home_waiter_wdata = {16'd0, waiter_wdata_q};

    // Value pipeline stages
    always @(posedge clk) begin
        if (!rst_n) begin
            schedule_valid   <= 1'b0;
            value_read_valid <= 1'b0;
            value_wait_valid <= 1'b0;
            execute_valid    <= 1'b0;
            result_valid     <= 1'b0;
        end else begin
            schedule_valid   <= lookup_valid;
            value_read_valid <= schedule_valid;
            value_wait_valid <= value_read_valid;
            execute_valid    <= value_wait_valid;
            result_valid     <= execute_valid;
        end
    end

    wire value_read_clk;
    wire value_wait_clk;
    wire execute_clk;
    wire result_clk;

    ccu_clock_gate u_value_read_gate (
        .clk         (clk),
        .enable      (schedule_valid),
        .test_enable (scan_en),
        .gated_clk   (value_read_clk)
    );

    ccu_clock_gate u_value_wait_gate (
        .clk         (clk),
        .enable      (value_read_valid),
        .test_enable (scan_en),
        .gated_clk   (value_wait_clk)
    );

    ccu_clock_gate u_execute_gate (
        .clk         (clk),
        .enable      (value_wait_valid),
        .test_enable (scan_en),
        .gated_clk   (execute_clk)
    );

    ccu_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (execute_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge value_read_clk) begin
        value_read_entry      <= schedule_entry;
        value_read_index      <= schedule_index;
        value_read_line_ok    <= schedule_line_ok;
        value_read_alloc      <= schedule_alloc;
        value_read_from_macro <= schedule_read;
        value_read_waiters    <= schedule_read_waiters;
        value_read_status     <= schedule_status;
        value_read_request    <= schedule_request;
    end

    always @(posedge value_wait_clk) begin
        value_wait_entry      <= value_read_entry;
        value_wait_index      <= value_read_index;
        value_wait_line_ok    <= value_read_line_ok;
        value_wait_alloc      <= value_read_alloc;
        value_wait_from_macro <= value_read_from_macro;
        value_wait_waiters    <= value_read_waiters;
        value_wait_status     <= value_read_status;
        value_wait_request    <= value_read_request;
    end

    // Take the entry as it will stand after the result stage writes it,
    // and forward from the operation just ahead when it shares the entry.
    // The operand selects are one-hot flops and all stay 0 for an idle
    // stage or an allocation, so the selection also isolates the operand.
    wire result_same_entry = result_valid & result_line_ok & (result_entry == value_wait_entry);
    wire ahead_same_entry  = execute_valid & execute_line_ok & (execute_entry == value_wait_entry);
    wire value_wait_active = value_wait_valid & value_wait_line_ok;
    wire value_wait_loaded = value_wait_active & ~value_wait_alloc;

    always @(posedge clk) begin
        if (!rst_n) begin
            execute_active      <= 1'b0;
            execute_use_forward <= 1'b0;
            execute_use_macro   <= 1'b0;
            execute_use_waiters <= 1'b0;
            execute_use_buffer  <= 1'b0;
        end else begin
            execute_active      <= value_wait_active;
            execute_use_forward <= value_wait_loaded & ahead_same_entry;
            execute_use_macro   <= value_wait_loaded & ~ahead_same_entry & value_wait_from_macro;
            execute_use_waiters <= value_wait_loaded & ~ahead_same_entry & value_wait_from_macro & value_wait_waiters;
            execute_use_buffer  <= value_wait_loaded & ~ahead_same_entry & ~value_wait_from_macro;
        end
    end

    always @(posedge execute_clk) begin
        execute_entry          <= value_wait_entry;
        execute_index          <= value_wait_index;
        execute_line_ok        <= value_wait_line_ok;
        execute_alloc          <= value_wait_alloc;
        execute_status         <= value_wait_status;
        execute_request        <= value_wait_request;
        execute_buffer_value   <= result_same_entry ? result_value : entry_value_flat[64*value_wait_entry +: 64];
        execute_buffer_waiters <= result_same_entry ? result_waiters : entry_waiters_flat[48*value_wait_entry +: 48];
    end

    // Select the operand
    wire [63:0] operand_value = ({64{execute_use_forward}} & result_value) |
                                ({64{execute_use_macro}} & home_value_rdata) |
                                ({64{execute_use_buffer}} & execute_buffer_value);

    wire [47:0] operand_waiters = ({48{execute_use_forward}} & result_waiters) |
                                  ({48{execute_use_waiters}} & home_waiter_rdata[47:0]) |
                                  ({48{execute_use_buffer}} & execute_buffer_waiters);

    // Execute
    wire [3:0]  execute_op   = execute_request[OP_LSB +: 4];
    wire [2:0]  execute_src  = execute_request[SRC_LSB +: 3];
    wire [2:0]  execute_core = execute_request[CORE_LSB +: 3];
    wire [1:0]  execute_tag  = execute_request[TAG_LSB +: 2];
    wire [63:0] execute_data = execute_request[DATA_LSB +: 64];
    wire [63:0] execute_cmp  = execute_request[CMP_LSB +: 64];

    wire [63:0] atomic_result;
    wire        atomic_changed;
    wire        atomic_equal;

    slice_atomic u_atomic (
        .op      (execute_op & {4{execute_active}}),
        .value   (operand_value),
        .data    (execute_data & {64{execute_active}}),
        .cmp     (execute_cmp & {64{execute_active}}),
        .result  (atomic_result),
        .changed (atomic_changed),
        .equal   (atomic_equal)
    );

    wire [47:0] core_bit   = 48'd1 << {execute_src, execute_core};
    wire        registers  = execute_active & (execute_op == OP_WAIT) & atomic_equal;
    wire        removes    = execute_active & (execute_op == OP_FREE);
    wire        clears     = atomic_changed | removes;
    wire        has_before = |operand_waiters;
    wire        wakes      = clears & has_before;
    wire        already    = |(operand_waiters & core_bit);

    wire [47:0] new_waiters = clears    ? 48'd0 :
                              registers ? (operand_waiters | core_bit) :
                                          operand_waiters;

    wire [1:0] execute_final_status = ~execute_line_ok              ? execute_status :
                                      (execute_op[3:1] == 3'b111)   ? STATUS_BAD_OP :
                                      registers                     ? STATUS_REGISTERED :
                                                                      STATUS_OK;

    wire [63:0] response_data = execute_line_ok ? operand_value : 64'd0;

    always @(posedge result_clk) begin
        result_entry        <= execute_entry;
        result_index        <= execute_index;
        result_line_ok      <= execute_line_ok;
        result_removes      <= removes;
        result_value_dirty  <= (atomic_changed | execute_alloc) & ~removes;
        result_waiter_dirty <= registers & ~already;
        result_has_waiters  <= ~clears & (registers | has_before);
        result_value        <= removes ? 64'd0 : atomic_result;
        result_waiters      <= new_waiters;
        result_response     <= {execute_src, execute_core, execute_tag, execute_final_status, response_data};
    end

    // Send the waiter bitmap for one cycle
    reg [47:0] wake_q;

    always @(posedge clk) begin
        if (!rst_n)
            wake_q <= 48'd0;
        else
            wake_q <= wakes ? operand_waiters : 48'd0;
    end

    assign wake_out = wake_q;

    // Record whether each line has waiters
    wire result_write = result_valid & result_line_ok;

    always @(posedge clk)
        if (result_write)
            line_waiters[result_index] <= result_has_waiters;

    // Entry state
    genvar e;

    generate
        for (e = 0; e < 8; e = e + 1) begin : entry
            reg [3:0]  pending;
            reg        linked;
            reg        filled;
            reg        value_dirty;
            reg        waiter_dirty;
            reg        way;
            reg [35:0] line;
            reg [63:0] value;
            reg [47:0] waiters;

            wire written = result_write & (result_entry == e);
            wire retired = result_valid & (result_entry == e);

            assign entry_busy[e]         = pending != 4'd0;
            assign entry_match[e]        = linked & (line == slot0_line);
            assign entry_filled[e]       = filled;
            assign entry_value_dirty[e]  = value_dirty;
            assign entry_waiter_dirty[e] = waiter_dirty;
            assign entry_way[e]          = way;

            assign entry_line_flat[36*e +: 36]    = line;
            assign entry_value_flat[64*e +: 64]   = value;
            assign entry_waiters_flat[48*e +: 48] = waiters;

            always @(posedge clk) begin
                if (!rst_n) begin
                    pending      <= 4'd0;
                    linked       <= 1'b0;
                    filled       <= 1'b0;
                    value_dirty  <= 1'b0;
                    waiter_dirty <= 1'b0;
                end else begin
                    pending <= pending + {3'd0, claim[e]} - {3'd0, retired};

                    // Stop matching the line once a free of it has issued
                    if (bist_sel)
                        linked <= 1'b0;
                    else if (reserve[e])
                        linked <= head_op != OP_FREE;
                    else if (unlink & claim[e])
                        linked <= 1'b0;

                    if (bist_sel | reserve[e])
                        filled <= 1'b0;
                    else if (written)
                        filled <= ~result_removes;

                    // A free discards the line, dirty or not
                    if (bist_sel)
                        value_dirty <= 1'b0;
                    else if (written)
                        value_dirty <= ~result_removes & (result_value_dirty | (value_dirty & ~value_drained[e]));
                    else if (value_drained[e])
                        value_dirty <= 1'b0;

                    if (bist_sel)
                        waiter_dirty <= 1'b0;
                    else if (written)
                        waiter_dirty <= result_has_waiters & (result_waiter_dirty | (waiter_dirty & ~waiter_drained[e]));
                    else if (waiter_drained[e])
                        waiter_dirty <= 1'b0;
                end
            end

            // Record the way once the lookup has found it
            always @(posedge clk)
                if (lookup_valid & lookup_line_ok & (lookup_entry == e))
                    way <= lookup_way;

            wire line_clk;
            wire value_clk;

            ccu_clock_gate u_line_gate (
                .clk         (clk),
                .enable      (reserve[e]),
                .test_enable (scan_en),
                .gated_clk   (line_clk)
            );

            ccu_clock_gate u_value_gate (
                .clk         (clk),
                .enable      (written),
                .test_enable (scan_en),
                .gated_clk   (value_clk)
            );

            always @(posedge line_clk)
                line <= slot0_line;

            always @(posedge value_clk) begin
                value   <= result_value;
                waiters <= result_waiters;
            end
        end
    endgenerate

    // Response queue
    reg [3:0] response_head;
    reg [3:0] response_tail;
    reg [3:0] response_count;

    wire response_push = result_valid;

    assign xbar_rsp_out_valid = response_count != 4'd0;
    assign response_pop       = xbar_rsp_out_valid & xbar_rsp_out_ready;

    wire [3:0] response_head_next = (response_head == RESPONSE_SLOTS - 1) ? 4'd0 : response_head + 4'd1;
    wire [3:0] response_tail_next = (response_tail == RESPONSE_SLOTS - 1) ? 4'd0 : response_tail + 4'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            response_head  <= 4'd0;
            response_tail  <= 4'd0;
            response_count <= 4'd0;
        end else begin
            if (response_pop)
                response_head <= response_head_next;
            if (response_push)
                response_tail <= response_tail_next;
            response_count <= response_count + {3'd0, response_push} - {3'd0, response_pop};
        end
    end

    wire [RESPONSE_BITS*RESPONSE_SLOTS-1:0] response_flat;

    genvar s;

    generate
        for (s = 0; s < RESPONSE_SLOTS; s = s + 1) begin : response
            reg  [RESPONSE_BITS-1:0] held;
            wire held_clk;

            ccu_clock_gate u_gate (
                .clk         (clk),
                .enable      (response_push & (response_tail == s)),
                .test_enable (scan_en),
                .gated_clk   (held_clk)
            );

            always @(posedge held_clk)
                held <= result_response;

            assign response_flat[RESPONSE_BITS*s +: RESPONSE_BITS] = held;
        end
    endgenerate

    wire [RESPONSE_BITS-1:0] response_head_bits = response_flat[RESPONSE_BITS*response_head +: RESPONSE_BITS];

    assign xbar_rsp_out_dest   = response_head_bits[73:71];
    assign xbar_rsp_out_core   = response_head_bits[70:68];
    assign xbar_rsp_out_tag    = response_head_bits[67:66];
    assign xbar_rsp_out_status = response_head_bits[65:64];
    assign xbar_rsp_out_data   = response_head_bits[63:0];

endmodule
