// Write-through buffer

module slice_wtb #(
    parameter WTB_DEPTH = 4
) (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,

    input  wire [36:0] query0_word,
    input  wire [36:0] query1_word,
    output wire [WTB_DEPTH-1:0] wtb0_line_match,
    output wire [WTB_DEPTH-1:0] wtb0_word_match,
    output wire [WTB_DEPTH-1:0] wtb1_line_match,
    output wire [WTB_DEPTH-1:0] wtb1_word_match,
    output wire [WTB_DEPTH-1:0] wtb_valid,
    output wire [WTB_DEPTH-1:0] wtb_mergeable,
    output wire [WTB_DEPTH-1:0] wtb_next,
    output wire wtb_room,
    output wire wtb_head_valid,
    output wire [15:0] wtb_head_seq,

    input  wire store0_new,
    input  wire [WTB_DEPTH-1:0] store0_merge,
    input  wire [36:0] store0_word,
    input  wire [63:0] store0_data,
    input  wire [7:0] store0_mask,
    input  wire [15:0] store0_seq,
    input  wire [7:0] store0_block,
    input  wire store1_new,
    input  wire [WTB_DEPTH-1:0] store1_merge,
    input  wire [36:0] store1_word,
    input  wire [63:0] store1_data,
    input  wire [7:0] store1_mask,
    input  wire [15:0] store1_seq,
    input  wire [7:0] store1_block,
    input  wire [7:0] tracker_read_busy,

    output wire noc_wr_req_valid,
    input  wire noc_wr_req_ready,
    output wire [36:0] noc_wr_req_word,
    output wire [63:0] noc_wr_req_data,
    output wire [7:0] noc_wr_req_mask,
    input  wire noc_wr_ack
);

    localparam N = WTB_DEPTH;

    // one-hot pointers to the oldest unacknowledged, next to send, next free
    reg [N-1:0] ack_pointer;
    reg [N-1:0] send_pointer;
    reg [N-1:0] tail_pointer;

    reg [N-1:0] entry_valid;
    reg [N-1:0] entry_sent;
    reg [N-1:0] mergeable;
    wire [N-1:0] valid_next;
    wire [N-1:0] sent_next;
    wire [N-1:0] send_pointer_next;

    wire alloc;
    wire alloc_from_1;
    wire [36:0] alloc_word;
    wire [15:0] alloc_seq;
    wire [7:0] alloc_block;
    wire send_fire;
    wire [N-1:0] send_step;
    wire alloc_at_send;
    reg [36:0] send_word;

    // pointer selects
    wire [36:0] step_word_or [0:N];
    wire [63:0] send_data_or [0:N];
    wire [7:0] send_mask_or [0:N];
    wire [7:0] send_block_or [0:N];
    wire [15:0] head_seq_or [0:N];

    // rotate a one-hot pointer by one entry
    function [N-1:0] step;
        input [N-1:0] pointer;
        begin
            step = {pointer[N-2:0], pointer[N-1]};
        end
    endfunction

    // allocate at most one entry per cycle
    assign alloc = store0_new | store1_new;
    assign alloc_from_1 = store1_new;
    assign alloc_word = alloc_from_1 ? store1_word : store0_word;
    assign alloc_seq = alloc_from_1 ? store1_seq : store0_seq;
    assign alloc_block = alloc_from_1 ? store1_block : store0_block;
    assign wtb_next = tail_pointer;

    genvar i;
    genvar k;
    generate
        for (i = 0; i < N; i = i + 1) begin : g_entry
            reg [36:0] word;
            reg [15:0] seq;
            reg [63:0] data;
            reg [7:0] mask;
            reg [7:0] block;
            wire alloc_here;
            wire from_1;
            wire data_load;
            wire [63:0] new_data;
            wire [7:0] new_mask;
            wire [7:0] take;
            wire [63:0] next_data;
            wire head_clk;
            wire data_clk;

            assign alloc_here = alloc & tail_pointer[i];
            assign from_1 = (alloc_here & alloc_from_1) | store1_merge[i];
            assign data_load = alloc_here | store0_merge[i] | store1_merge[i];
            assign new_data = from_1 ? store1_data : store0_data;
            assign new_mask = from_1 ? store1_mask : store0_mask;

            // take every byte when new, only masked bytes on a merge
            assign take = new_mask | {8{alloc_here}};
            for (k = 0; k < 8; k = k + 1) begin : g_byte
                assign next_data[8*k +: 8] = take[k] ? new_data[8*k +: 8] : data[8*k +: 8];
            end

            ccu_clock_gate u_head_gate (
                .clk         (clk),
                .enable      (alloc_here),
                .test_enable (scan_en),
                .gated_clk   (head_clk)
            );

            // Keep the number of the oldest store, which a release must wait for.
            always @(posedge head_clk) begin
                word <= alloc_word;
                seq <= alloc_seq;
            end

            ccu_clock_gate u_data_gate (
                .clk         (clk),
                .enable      (data_load),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                data <= next_data;
                mask <= (mask & {8{~alloc_here}}) | new_mask;
            end

            // Track fill reads this write must not overtake. The bits drop as the
            // reads complete, so a reused tracker is never waited for.
            always @(posedge clk) begin
                if (!rst_n) begin
                    block <= 8'h00;
                end else if (alloc_here) begin
                    block <= alloc_block;
                end else begin
                    block <= block & tracker_read_busy;
                end
            end

            // update the entry state
            assign valid_next[i] = alloc_here | (entry_valid[i] & ~(noc_wr_ack & ack_pointer[i]));
            assign sent_next[i] = ~alloc_here & (entry_sent[i] | (send_fire & send_pointer[i]));

            always @(posedge clk) begin
                if (!rst_n) begin
                    entry_valid[i] <= 1'b0;
                    entry_sent[i] <= 1'b0;
                end else begin
                    entry_valid[i] <= valid_next[i];
                    entry_sent[i] <= sent_next[i];
                end
            end

            // compare with the lookups at the second stage
            assign wtb0_line_match[i] = entry_valid[i] & (word[36:3] == query0_word[36:3]);
            assign wtb0_word_match[i] = wtb0_line_match[i] & (word[2:0] == query0_word[2:0]);
            assign wtb1_line_match[i] = entry_valid[i] & (word[36:3] == query1_word[36:3]);
            assign wtb1_word_match[i] = wtb1_line_match[i] & (word[2:0] == query1_word[2:0]);


            // select by pointer
            assign step_word_or[i + 1] = step_word_or[i] | ({37{send_step[i]}} & word);
            assign send_data_or[i + 1] = send_data_or[i] | ({64{send_pointer[i]}} & data);
            assign send_mask_or[i + 1] = send_mask_or[i] | ({8{send_pointer[i]}} & mask);
            assign send_block_or[i + 1] = send_block_or[i] | ({8{send_pointer[i]}} & block);
            assign head_seq_or[i + 1] = head_seq_or[i] | ({16{ack_pointer[i]}} & seq);
        end
    endgenerate

    assign step_word_or[0] = 37'b0;
    assign send_data_or[0] = 64'b0;
    assign send_mask_or[0] = 8'b0;
    assign send_block_or[0] = 8'b0;
    assign head_seq_or[0] = 16'b0;

    // Send in allocation order. A write waits while a fill read of its line
    // is open, so that the read cannot return the newer data.
    assign noc_wr_req_valid = |(send_pointer & entry_valid & ~entry_sent) & ~|(send_block_or[N] & tracker_read_busy);
    assign noc_wr_req_word = send_word;
    assign noc_wr_req_data = send_data_or[N];
    assign noc_wr_req_mask = send_mask_or[N];
    assign send_fire = noc_wr_req_valid & noc_wr_req_ready;

    // Merge only into waiting entries behind the send pointer, since that one
    // may leave in any cycle. The flag is registered from its next state.
    assign send_pointer_next = send_fire ? step(send_pointer) : send_pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            mergeable <= {N{1'b0}};
        end else begin
            mergeable <= valid_next & ~sent_next & ~send_pointer_next;
        end
    end

    assign wtb_mergeable = mergeable;

    // Register the word at the send pointer
    // Selected after the pointer register, the word missed the output budget
    // by 35 ps once routed (slice-route-14), since the pointer fans out to
    // every select gate and the gates sit by the entries, far from the pins.
    // The register takes the word of the entry after the pointer when a write
    // leaves, or the word allocated now when the pointer will stand on its
    // entry. An entry's word changes only at its allocation, so otherwise the
    // register keeps its value.
    assign send_step = step(send_pointer);
    assign alloc_at_send = alloc & |(tail_pointer & send_pointer_next);

    always @(posedge clk) begin
        if (alloc_at_send) begin
            send_word <= alloc_word;
        end else if (send_fire) begin
            send_word <= step_word_or[N];
        end
    end

    // advance the pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            ack_pointer <= {{(N-1){1'b0}}, 1'b1};
            send_pointer <= {{(N-1){1'b0}}, 1'b1};
            tail_pointer <= {{(N-1){1'b0}}, 1'b1};
        end else begin
            if (noc_wr_ack) begin
                ack_pointer <= step(ack_pointer);
            end
            if (send_fire) begin
                send_pointer <= step(send_pointer);
            end
            if (alloc) begin
                tail_pointer <= step(tail_pointer);
            end
        end
    end

    assign wtb_valid = entry_valid;
    assign wtb_room = ~&entry_valid;
    assign wtb_head_valid = |entry_valid;
    assign wtb_head_seq = head_seq_or[N];

endmodule
