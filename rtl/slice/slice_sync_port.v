// Cluster sync port

module slice_sync_port (
    input         clk,
    input         rst_n,
    input         bist_busy,
    input         scan_en,

    input         cluster_sync_req_valid,
    output        cluster_sync_req_ready,
    input  [3:0]  cluster_sync_req_op,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [39:0] cluster_sync_req_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [63:0] cluster_sync_req_data,
    input  [63:0] cluster_sync_req_cmp,
    input         cluster_sync_req_acq,
    input         cluster_sync_req_rel,
    input  [2:0]  cluster_sync_req_core,
    input  [1:0]  cluster_sync_req_tag,

    output        cluster_sync_rsp_valid,
    output [63:0] cluster_sync_rsp_data,
    output [1:0]  cluster_sync_rsp_status,
    output [2:0]  cluster_sync_rsp_core,
    output [1:0]  cluster_sync_rsp_tag,

    output [7:0]  cluster_wake,

    output        xbar_req_out_valid,
    input         xbar_req_out_ready,
    output [2:0]  xbar_req_out_dest,
    output [3:0]  xbar_req_out_op,
    output [36:0] xbar_req_out_word,
    output [63:0] xbar_req_out_data,
    output [63:0] xbar_req_out_cmp,
    output [2:0]  xbar_req_out_core,
    output [1:0]  xbar_req_out_tag,

    input         xbar_rsp_in_valid,
    input  [63:0] xbar_rsp_in_data,
    input  [1:0]  xbar_rsp_in_status,
    input  [2:0]  xbar_rsp_in_core,
    input  [1:0]  xbar_rsp_in_tag,

    input  [7:0]  wake_in,

    input  [15:0] store_seq_accepted,
    input  [15:0] store_seq_done,
    output        acquire
);

    localparam [3:0] OP_WAIT = 4'd12;

    // Request layout: op, word, data, cmp, rel, core, tag
    localparam REQUEST_BITS = 175;
    localparam TAG_LSB      = 0;
    localparam CORE_LSB     = 2;
    localparam REL_BIT      = 5;
    localparam CMP_LSB      = 6;
    localparam DATA_LSB     = 70;
    localparam WORD_LSB     = 134;
    localparam OP_LSB       = 171;

    // Home of a word: word modulo 6, from its parity and a balanced modulo-3 tree
    function [2:0] digit_residue;
        input [1:0] digit;
        begin
            case (digit)
                2'd1:    digit_residue = 3'b010;
                2'd2:    digit_residue = 3'b100;
                default: digit_residue = 3'b001;
            endcase
        end
    endfunction

    function [2:0] residue_sum;
        input [2:0] a;
        input [2:0] b;
        begin
            residue_sum[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
            residue_sum[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
            residue_sum[2] = (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
        end
    endfunction

    function [2:0] home_of;
        input [36:0] word;
        reg [37:0] padded;
        reg [95:0] residue;
        integer digit;
        integer step;
        begin
            padded = {1'b0, word};
            residue = {32{3'b001}};
            for (digit = 0; digit < 19; digit = digit + 1)
                residue[3*digit +: 3] = digit_residue(padded[2*digit +: 2]);
            for (step = 1; step < 32; step = step * 2)
                for (digit = 0; digit < 32; digit = digit + 2 * step)
                    residue[3*digit +: 3] = residue_sum(residue[3*digit +: 3], residue[3*(digit+step) +: 3]);
            if (word[0])
                home_of = residue[0] ? 3'd3 : (residue[1] ? 3'd1 : 3'd5);
            else
                home_of = residue[0] ? 3'd0 : (residue[1] ? 3'd4 : 3'd2);
        end
    endfunction

    // Two-slot input queue, head in slot 0
    reg                    ready_q;
    reg                    slot0_valid;
    reg                    slot1_valid;
    reg                    slot0_fresh;
    reg                    slot1_fresh;
    reg [15:0]             slot0_seq;
    reg [15:0]             slot1_seq;
    reg [REQUEST_BITS-1:0] slot0;
    reg [REQUEST_BITS-1:0] slot1;

    // Crossbar output stage
    reg                    out_valid;
    reg                    out_clear;
    reg [15:0]             out_seq;
    reg [2:0]              out_dest;
    reg [REQUEST_BITS-1:0] out_request;

    wire out_release = out_request[REL_BIT];
    wire out_fire    = xbar_req_out_valid & xbar_req_out_ready;
    wire out_free    = ~out_valid | out_fire;
    wire pop         = slot0_valid & out_free;

    wire accept = cluster_sync_req_valid & cluster_sync_req_ready;

    wire [REQUEST_BITS-1:0] incoming = {
        cluster_sync_req_op,
        cluster_sync_req_addr[39:3],
        cluster_sync_req_data,
        cluster_sync_req_cmp,
        cluster_sync_req_rel,
        cluster_sync_req_core,
        cluster_sync_req_tag
    };

    assign cluster_sync_req_ready = ready_q & ~bist_busy;

    // Shift the queue
    wire slot0_load = (pop & (slot1_valid | accept)) | (~slot0_valid & accept);
    wire slot1_load = accept & slot0_valid & (slot1_valid ? pop : ~pop);

    wire slot0_valid_next = pop ? (slot1_valid | accept) : (slot0_valid | accept);
    wire slot1_valid_next = pop ? (slot1_valid & accept) : (slot1_valid | (slot0_valid & accept));

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q     <= 1'b0;
            slot0_valid <= 1'b0;
            slot1_valid <= 1'b0;
            slot0_fresh <= 1'b0;
            slot1_fresh <= 1'b0;
        end else begin
            ready_q     <= ~slot1_valid_next;
            slot0_valid <= slot0_valid_next;
            slot1_valid <= slot1_valid_next;
            slot0_fresh <= slot0_load & ~slot1_valid;
            slot1_fresh <= slot1_load;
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

    always @(posedge slot0_clk)
        slot0 <= slot1_valid ? slot1 : incoming;

    always @(posedge slot1_clk)
        slot1 <= incoming;

    // Take the release number one cycle after acceptance
    always @(posedge clk) begin
        if (slot0_load & slot1_valid)
            slot0_seq <= slot1_fresh ? store_seq_accepted : slot1_seq;
        else if (slot0_fresh)
            slot0_seq <= store_seq_accepted;

        if (slot1_fresh)
            slot1_seq <= store_seq_accepted;
    end

    // Load the output stage and compute the home
    wire out_clk;

    ccu_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_request <= slot0;
        out_dest    <= home_of(slot0[WORD_LSB +: 37]);
        out_seq     <= slot0_fresh ? store_seq_accepted : slot0_seq;
    end

    // Hold a release until its stores are acknowledged
    wire release_done = (store_seq_done - out_seq) < 16'd32768;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_clear <= 1'b0;
        end else begin
            out_valid <= pop | (out_valid & ~out_fire);
            out_clear <= ~pop & (out_clear | (out_valid & release_done));
        end
    end

    assign xbar_req_out_valid = out_valid & (~out_release | out_clear);
    assign xbar_req_out_dest  = out_dest;
    assign xbar_req_out_op    = out_request[OP_LSB +: 4];
    assign xbar_req_out_word  = out_request[WORD_LSB +: 37];
    assign xbar_req_out_data  = out_request[DATA_LSB +: 64];
    assign xbar_req_out_cmp   = out_request[CMP_LSB +: 64];
    assign xbar_req_out_core  = out_request[CORE_LSB +: 3];
    assign xbar_req_out_tag   = out_request[TAG_LSB +: 2];

    // Track acquire and open waits per core and tag from acceptance on
    wire [31:0] accepted_slot = accept ? (32'd1 << {cluster_sync_req_core, cluster_sync_req_tag}) : 32'd0;
    wire        accepted_wait = cluster_sync_req_op == OP_WAIT;

    reg        rsp_valid_q;
    reg [63:0] rsp_data_q;
    reg [1:0]  rsp_status_q;
    reg [2:0]  rsp_core_q;
    reg [1:0]  rsp_tag_q;
    reg        acquire_q;
    reg [31:0] acquire_flag;
    reg [31:0] wait_open;

    wire [31:0] delivered = rsp_valid_q ? (32'd1 << {rsp_core_q, rsp_tag_q}) : 32'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            acquire_flag <= 32'd0;
            wait_open    <= 32'd0;
        end else begin
            acquire_flag <= (acquire_flag & ~accepted_slot) | (accepted_slot & {32{cluster_sync_req_acq}});
            wait_open    <= (wait_open & ~delivered & ~accepted_slot) | (accepted_slot & {32{accepted_wait}});
        end
    end

    // Register the response toward the cluster
    wire rsp_clk;

    ccu_clock_gate u_rsp_gate (
        .clk         (clk),
        .enable      (xbar_rsp_in_valid),
        .test_enable (scan_en),
        .gated_clk   (rsp_clk)
    );

    always @(posedge rsp_clk) begin
        rsp_data_q   <= xbar_rsp_in_data;
        rsp_status_q <= xbar_rsp_in_status;
        rsp_core_q   <= xbar_rsp_in_core;
        rsp_tag_q    <= xbar_rsp_in_tag;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid_q <= 1'b0;
            acquire_q   <= 1'b0;
        end else begin
            rsp_valid_q <= xbar_rsp_in_valid;
            acquire_q   <= xbar_rsp_in_valid & acquire_flag[{xbar_rsp_in_core, xbar_rsp_in_tag}];
        end
    end

    assign cluster_sync_rsp_valid  = rsp_valid_q;
    assign cluster_sync_rsp_data   = rsp_data_q;
    assign cluster_sync_rsp_status = rsp_status_q;
    assign cluster_sync_rsp_core   = rsp_core_q;
    assign cluster_sync_rsp_tag    = rsp_tag_q;
    assign acquire                 = acquire_q;

    // Hold each wake until the waits open at its arrival are answered.
    // A wake that would extend the set that the current one waits for is
    // kept as the next wake instead, so a steady stream of wakes and waits
    // cannot hold a core's wake back for ever.
    reg [7:0]  wake_pending;
    reg [31:0] wake_blocked;
    reg [7:0]  next_pending;
    reg [31:0] next_blocked;
    reg [7:0]  wake_q;

    wire [31:0] open_now = wait_open & ~delivered;

    reg [7:0]  wake_pending_next;
    reg [31:0] wake_blocked_next;
    reg [7:0]  next_pending_next;
    reg [31:0] next_blocked_next;
    reg [7:0]  wake_fire;
    reg [3:0]  current_set;
    reg [3:0]  later_set;
    reg [3:0]  arriving_set;
    reg        into_current;
    reg        current_pending;
    reg        later_pending;
    integer    core;

    always @(*) begin
        for (core = 0; core < 8; core = core + 1) begin
            arriving_set = open_now[4*core +: 4];
            current_set  = wake_blocked[4*core +: 4] & ~delivered[4*core +: 4];
            later_set    = next_blocked[4*core +: 4] & ~delivered[4*core +: 4];
            into_current = ~wake_pending[core] | ~|(arriving_set & ~current_set);

            current_pending = wake_pending[core] | wake_in[core];
            later_pending   = next_pending[core] | (wake_in[core] & ~into_current);

            if (wake_in[core] & into_current)
                current_set = current_set | arriving_set;
            if (wake_in[core] & ~into_current)
                later_set = later_set | arriving_set;

            wake_fire[core] = current_pending & ~|current_set;

            // Promote the next wake, or take it along when it is free too
            if (wake_fire[core]) begin
                wake_pending_next[core]        = later_pending & |later_set;
                wake_blocked_next[4*core +: 4] = later_set;
                next_pending_next[core]        = 1'b0;
                next_blocked_next[4*core +: 4] = 4'd0;
            end else begin
                wake_pending_next[core]        = current_pending;
                wake_blocked_next[4*core +: 4] = current_set;
                next_pending_next[core]        = later_pending;
                next_blocked_next[4*core +: 4] = later_set;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            wake_pending <= 8'd0;
            wake_blocked <= 32'd0;
            next_pending <= 8'd0;
            next_blocked <= 32'd0;
            wake_q       <= 8'd0;
        end else begin
            wake_pending <= wake_pending_next;
            wake_blocked <= wake_blocked_next;
            next_pending <= next_pending_next;
            next_blocked <= next_blocked_next;
            wake_q       <= wake_fire;
        end
    end

    assign cluster_wake = wake_q;

endmodule
