// Cache front end

module slice_front #(
    parameter WTB_DEPTH = 4
) (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    input  wire bist_busy,
    input  wire acquire,

    input  wire cluster_req0_valid,
    output wire cluster_req0_ready,
    input  wire cluster_req0_op,
    input  wire [39:0] cluster_req0_addr,
    input  wire [63:0] cluster_req0_data,
    input  wire [7:0] cluster_req0_mask,
    input  wire cluster_req0_shared,
    input  wire [2:0] cluster_req0_core,
    input  wire [3:0] cluster_req0_tag,

    input  wire cluster_req1_valid,
    output wire cluster_req1_ready,
    input  wire cluster_req1_op,
    input  wire [39:0] cluster_req1_addr,
    input  wire [63:0] cluster_req1_data,
    input  wire [7:0] cluster_req1_mask,
    input  wire cluster_req1_shared,
    input  wire [2:0] cluster_req1_core,
    input  wire [3:0] cluster_req1_tag,

    output wire cluster_rsp0_valid,
    output wire [63:0] cluster_rsp0_data,
    output wire [2:0] cluster_rsp0_core,
    output wire [3:0] cluster_rsp0_tag,

    output wire cluster_rsp1_valid,
    output wire [63:0] cluster_rsp1_data,
    output wire [2:0] cluster_rsp1_core,
    output wire [3:0] cluster_rsp1_tag,

    output wire [15:0] store_seq_accepted,
    output wire [15:0] store_seq_done,

    output wire tag0_en,
    output wire tag0_write,
    output wire [5:0] tag0_addr,
    output wire [255:0] tag0_wdata,
    input  wire [255:0] tag0_rdata,
    output wire tag1_en,
    output wire tag1_write,
    output wire [5:0] tag1_addr,
    output wire [255:0] tag1_wdata,
    input  wire [255:0] tag1_rdata,

    output wire [5:0] lookup0_set,
    output wire [5:0] lookup1_set,
    input  wire [3:0] lookup0_valid,
    input  wire [3:0] lookup1_valid,
    input  wire [3:0] lookup0_shared,
    input  wire [3:0] lookup1_shared,
    input  wire line_set_valid,
    input  wire [7:0] line_set_row,
    output wire evict_valid,
    output wire [7:0] evict_row,

    output wire [36:0] query0_word,
    output wire [36:0] query1_word,
    input  wire [7:0] tracker0_line_match,
    input  wire [7:0] tracker0_set_match,
    input  wire [7:0] tracker1_line_match,
    input  wire [7:0] tracker1_set_match,
    input  wire [7:0] tracker_open,
    input  wire [15:0] tracker_way,
    input  wire [7:0] tracker_read_busy,
    input  wire fill_room,

    output wire alloc_valid,
    output wire [2:0] alloc_id,
    output wire [33:0] alloc_line,
    output wire [1:0] alloc_way,
    output wire alloc_port,
    output wire [2:0] alloc_core,
    output wire [3:0] alloc_tag,
    output wire [2:0] alloc_word,
    output wire alloc_shared,
    output wire alloc_stale,
    output wire [7:0] stale_mark,

    input  wire fill0_rsp_valid,
    input  wire [63:0] fill0_rsp_data,
    input  wire [2:0] fill0_rsp_core,
    input  wire [3:0] fill0_rsp_tag,
    output wire fill0_rsp_taken,
    input  wire fill1_rsp_valid,
    input  wire [63:0] fill1_rsp_data,
    input  wire [2:0] fill1_rsp_core,
    input  wire [3:0] fill1_rsp_tag,
    output wire fill1_rsp_taken,
    input  wire [7:0] fill_urgent,

    input  wire [WTB_DEPTH-1:0] wtb0_line_match,
    input  wire [WTB_DEPTH-1:0] wtb0_word_match,
    input  wire [WTB_DEPTH-1:0] wtb1_line_match,
    input  wire [WTB_DEPTH-1:0] wtb1_word_match,
    input  wire [WTB_DEPTH-1:0] wtb_valid,
    input  wire [WTB_DEPTH-1:0] wtb_mergeable,
    input  wire [WTB_DEPTH-1:0] wtb_next,
    input  wire wtb_room,
    input  wire wtb_head_valid,
    input  wire [15:0] wtb_head_seq,

    output wire store0_new,
    output wire [WTB_DEPTH-1:0] store0_merge,
    output wire [36:0] store0_word,
    output wire [63:0] store0_data,
    output wire [7:0] store0_mask,
    output wire [15:0] store0_seq,
    output wire [7:0] store0_block,
    output wire store1_new,
    output wire [WTB_DEPTH-1:0] store1_merge,
    output wire [36:0] store1_word,
    output wire [63:0] store1_data,
    output wire [7:0] store1_mask,
    output wire [15:0] store1_seq,
    output wire [7:0] store1_block,

    output wire [7:0] access0_bank,
    output wire access0_write,
    output wire [7:0] access0_row,
    output wire [63:0] access0_wdata,
    output wire [7:0] access1_bank,
    output wire access1_write,
    output wire [7:0] access1_row,
    output wire [63:0] access1_wdata,
    output wire [7:0] merge0_bank,
    output wire [7:0] merge0_row,
    output wire [63:0] merge0_data,
    output wire [7:0] merge0_mask,
    output wire [7:0] merge1_bank,
    output wire [7:0] merge1_row,
    output wire [63:0] merge1_data,
    output wire [7:0] merge1_mask,
    output wire [7:0] read0_bank,
    output wire [7:0] read1_bank,
    input  wire [63:0] read0_data,
    input  wire [63:0] read1_data
);

    localparam N = WTB_DEPTH;

    // gather the ports into arrays
    wire request_valid [0:1];
    wire request_op [0:1];
    wire [39:0] request_addr [0:1];
    wire [63:0] request_data [0:1];
    wire [7:0] request_mask [0:1];
    wire request_shared [0:1];
    wire [2:0] request_core [0:1];
    wire [3:0] request_tag [0:1];
    wire [255:0] tag_rdata [0:1];
    wire [3:0] lookup_valid [0:1];
    wire [3:0] lookup_shared [0:1];
    wire [7:0] trk_line_match [0:1];
    wire [7:0] trk_set_match [0:1];
    wire [N-1:0] wtb_line_match [0:1];
    wire [N-1:0] wtb_word_match [0:1];
    wire fill_rsp_valid [0:1];
    wire [63:0] fill_rsp_data [0:1];
    wire [2:0] fill_rsp_core [0:1];
    wire [3:0] fill_rsp_tag [0:1];
    wire [63:0] read_data [0:1];

    assign request_valid[0] = cluster_req0_valid;
    assign request_op[0] = cluster_req0_op;
    assign request_addr[0] = cluster_req0_addr;
    assign request_data[0] = cluster_req0_data;
    assign request_mask[0] = cluster_req0_mask;
    assign request_shared[0] = cluster_req0_shared;
    assign request_core[0] = cluster_req0_core;
    assign request_tag[0] = cluster_req0_tag;
    assign request_valid[1] = cluster_req1_valid;
    assign request_op[1] = cluster_req1_op;
    assign request_addr[1] = cluster_req1_addr;
    assign request_data[1] = cluster_req1_data;
    assign request_mask[1] = cluster_req1_mask;
    assign request_shared[1] = cluster_req1_shared;
    assign request_core[1] = cluster_req1_core;
    assign request_tag[1] = cluster_req1_tag;
    assign tag_rdata[0] = tag0_rdata;
    assign tag_rdata[1] = tag1_rdata;
    assign lookup_valid[0] = lookup0_valid;
    assign lookup_valid[1] = lookup1_valid;
    assign lookup_shared[0] = lookup0_shared;
    assign lookup_shared[1] = lookup1_shared;
    assign trk_line_match[0] = tracker0_line_match;
    assign trk_line_match[1] = tracker1_line_match;
    assign trk_set_match[0] = tracker0_set_match;
    assign trk_set_match[1] = tracker1_set_match;
    assign wtb_line_match[0] = wtb0_line_match;
    assign wtb_line_match[1] = wtb1_line_match;
    assign wtb_word_match[0] = wtb0_word_match;
    assign wtb_word_match[1] = wtb1_word_match;
    assign fill_rsp_valid[0] = fill0_rsp_valid;
    assign fill_rsp_data[0] = fill0_rsp_data;
    assign fill_rsp_core[0] = fill0_rsp_core;
    assign fill_rsp_tag[0] = fill0_rsp_tag;
    assign fill_rsp_valid[1] = fill1_rsp_valid;
    assign fill_rsp_data[1] = fill1_rsp_data;
    assign fill_rsp_core[1] = fill1_rsp_core;
    assign fill_rsp_tag[1] = fill1_rsp_tag;
    assign read_data[0] = read0_data;
    assign read_data[1] = read1_data;

    // request windows, entry 4p+e for port p
    wire [36:0] window_word [0:7];
    wire [63:0] window_data [0:7];
    wire [7:0] window_mask [0:7];
    wire [2:0] window_core [0:7];
    wire [3:0] window_tag [0:7];
    wire [15:0] window_seq [0:7];
    wire [7:0] window_shared;
    wire [7:0] window_store;
    wire [7:0] window_full;
    wire [7:0] window_null;
    wire [7:0] window_valid;
    wire [7:0] window_tried;
    wire [63:0] window_after;

    // per-port state seen by the other port
    wire [1:0] ready;
    wire [1:0] accept;
    wire [1:0] head_pointer [0:1];
    wire [3:0] tail_onehot [0:1];
    wire [1:0] stage3_entry [0:1];
    wire [3:0] stage3_onehot [0:1];
    wire [1:0] issue_port;
    wire [1:0] retire_port;
    wire [1:0] merge_replay;
    wire [1:0] stage3_valid;
    wire [1:0] stage2_entry [0:1];
    wire [1:0] try_issue;
    wire [1:0] want_issue;
    wire [1:0] issue_entry_of [0:1];
    wire [1:0] touch_valid;
    wire [7:0] touch_row [0:1];
    wire issue1_older;
    wire issue1_first;
    wire [1:0] issue_urgent;
    wire [1:0] issue_null;
    wire [1:0] issue_partial;
    wire [2:0] issue_bank [0:1];
    wire [1:0] c3_store;
    wire [1:0] c3_null;
    wire [1:0] c3_pair_line;
    wire port0_older3;
    wire [5:0] c3_set [0:1];
    wire [27:0] c3_tag [0:1];
    wire [2:0] c3_bank [0:1];
    wire [3:0] victim [0:1];
    wire [7:0] line_trackers [0:1];

    // decisions
    wire [1:0] base_go;
    wire [1:0] base_alloc;
    wire [1:0] base_new;
    wire [1:0] go;
    wire [1:0] alloc;
    wire [1:0] new_entry;
    wire [1:0] store_enters;

    // shared state
    reg running;
    reg [15:0] seq_accepted;
    reg [15:0] seq_done;
    reg seq_hold;
    reg [15:0] age;
    reg [7:0] claim1;
    reg [7:0] claim2;
    reg alloc1_valid;
    reg [5:0] alloc1_set;
    reg alloc2_valid;
    reg [5:0] alloc2_set;
    reg alloc3_valid;
    reg [5:0] alloc3_set;
    reg [111:0] alloc_tags;
    reg [111:0] write_tags;
    reg [383:0] recency;
    reg [1:0] prev_alloc;
    reg command_valid;
    reg [7:0] command_tracker;
    reg [33:0] command_line;
    reg [1:0] command_way;
    reg command_port;
    reg [2:0] command_core;
    reg [3:0] command_tag;
    reg [2:0] command_word;
    reg command_shared;
    reg command_stale;
    reg [1:0] prev_wtb;
    reg [1:0] prev_new;
    reg [N-1:0] prev_next_entry;

    wire tag_write_now;
    wire [7:0] claim_now;
    wire [7:0] bank_blocked;
    wire [7:0] merge_busy;
    wire [7:0] merge_bank [0:1];
    wire [7:0] idle_tracker;
    wire [7:0] free_tracker;
    wire [7:0] pending_tracker;
    wire alloc_by1;
    wire [5:0] alloc1_set_next;
    wire alloc_any;
    wire [1:0] alloc_way_index;
    wire [3:0] alloc_victim;
    wire [27:0] alloc_old_tag [0:3];
    wire [1:0] accept_store;
    wire [15:0] seq_port [0:1];

    // lowest set bit of four
    function [3:0] lowest4;
        input [3:0] bits;
        begin
            lowest4 = bits & (~bits + 4'd1);
        end
    endfunction

    // encode a one-hot way
    function [1:0] encode4;
        input [3:0] onehot;
        integer n;
        begin
            encode4 = 2'd0;
            for (n = 0; n < 4; n = n + 1) begin
                encode4 = encode4 | ({2{onehot[n]}} & n[1:0]);
            end
        end
    endfunction

    // LRU order of four ways in six bits, one per pair (0,1) (0,2) (0,3)
    // (1,2) (1,3) (2,3). A bit is set when the lower way is the more recent.
    function [3:0] lru_victim;
        input [5:0] order;
        begin
            lru_victim[0] = ~order[0] & ~order[1] & ~order[2];
            lru_victim[1] = order[0] & ~order[3] & ~order[4];
            lru_victim[2] = order[1] & order[3] & ~order[5];
            lru_victim[3] = order[2] & order[4] & order[5];
        end
    endfunction

    function [5:0] lru_touch;
        input [5:0] order;
        input touch;
        input [1:0] way;
        reg [3:0] used;
        begin
            used = {3'b0, touch} << (way & {2{touch}});
            lru_touch[0] = used[0] | (order[0] & ~used[1]);
            lru_touch[1] = used[0] | (order[1] & ~used[2]);
            lru_touch[2] = used[0] | (order[2] & ~used[3]);
            lru_touch[3] = used[1] | (order[3] & ~used[2]);
            lru_touch[4] = used[1] | (order[4] & ~used[3]);
            lru_touch[5] = used[2] | (order[5] & ~used[3]);
        end
    endfunction

    // start after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    // number stores in acceptance order, port 0 first
    assign accept_store[0] = accept[0] & request_op[0];
    assign accept_store[1] = accept[1] & request_op[1];
    assign seq_port[0] = seq_accepted + 16'd1;
    assign seq_port[1] = seq_accepted + 16'd1 + {15'b0, accept_store[0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            seq_accepted <= 16'd0;
        end else begin
            seq_accepted <= seq_accepted + {15'b0, accept_store[0]} + {15'b0, accept_store[1]};
        end
    end

    assign store_seq_accepted = seq_accepted;

    // hold each request until its decision
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_entry
            localparam integer PORT = k / 4;
            localparam integer SLOT_NUMBER = k % 4;
            localparam [1:0] SLOT = SLOT_NUMBER[1:0];

            reg [36:0] word;
            reg [63:0] data;
            reg [7:0] mask;
            reg [2:0] core;
            reg [3:0] tag;
            reg [15:0] seq;
            reg shared;
            reg store;
            reg full;
            reg null_store;
            reg live;
            reg tried;
            wire load;
            wire entry_clk;

            assign load = accept[PORT] & tail_onehot[PORT][SLOT];

            ccu_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= request_addr[PORT][39:3];
                data <= request_data[PORT];
                mask <= request_mask[PORT];
                core <= request_core[PORT];
                tag <= request_tag[PORT];
                seq <= seq_port[PORT];
                shared <= request_shared[PORT];
                store <= request_op[PORT];
                full <= request_op[PORT] & (&request_mask[PORT]);
                null_store <= request_op[PORT] & ~(|request_mask[PORT]);
            end

            // mark the entry live until it retires
            always @(posedge clk) begin
                if (!rst_n) begin
                    live <= 1'b0;
                end else if (load) begin
                    live <= 1'b1;
                end else if (retire_port[PORT] & stage3_onehot[PORT][SLOT]) begin
                    live <= 1'b0;
                end
            end

            // mark the entry once looked up
            always @(posedge clk) begin
                if (!rst_n) begin
                    tried <= 1'b0;
                end else if (load) begin
                    tried <= 1'b0;
                end else if (issue_port[PORT] & (issue_entry_of[PORT] == SLOT)) begin
                    tried <= 1'b1;
                end else if (merge_replay[PORT] & stage3_onehot[PORT][SLOT]) begin
                    tried <= 1'b0;
                end
            end

            assign window_valid[k] = live;
            assign window_tried[k] = tried;

            assign window_word[k] = word;
            assign window_data[k] = data;
            assign window_mask[k] = mask;
            assign window_core[k] = core;
            assign window_tag[k] = tag;
            assign window_seq[k] = seq;
            assign window_shared[k] = shared;
            assign window_store[k] = store;
            assign window_full[k] = full;
            assign window_null[k] = null_store;
        end
    endgenerate

    // Track age across the windows. Bit 4i+j is set when entry i of port 0
    // is older than entry j of port 1.
    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_age_row
            for (j = 0; j < 4; j = j + 1) begin : g_age_column
                always @(posedge clk) begin
                    if (!rst_n) begin
                        age[4*i + j] <= 1'b0;
                    end else if (accept[1] & tail_onehot[1][j]) begin
                        age[4*i + j] <= window_valid[i] | (accept[0] & tail_onehot[0][i]);
                    end else if (accept[0] & tail_onehot[0][i]) begin
                        age[4*i + j] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // Order every pair of window entries. Bit 8b + a of window_after is set
    // when entry a was accepted after entry b.
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_after_row
            for (j = 0; j < 8; j = j + 1) begin : g_after_column
                localparam integer SLOT_A = i % 4;
                localparam integer SLOT_B = j % 4;
                localparam [1:0] A = SLOT_A[1:0];
                localparam [1:0] B = SLOT_B[1:0];

                if (i / 4 == j / 4) begin : g_same
                    assign window_after[8*j + i] = (A - head_pointer[i / 4]) > (B - head_pointer[j / 4]);
                end else if (i < 4) begin : g_first
                    assign window_after[8*j + i] = ~age[4*i + (j - 4)];
                end else begin : g_second
                    assign window_after[8*j + i] = age[4*j + (i - 4)];
                end
            end
        end
    endgenerate

    // Let an urgent fill queue take a bank slot at issue, three cycles ahead
    // of the ports.
    assign claim_now = fill_urgent & ~claim1 & ~claim2;
    assign bank_blocked = claim_now;
    assign tag_write_now = alloc2_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            claim1 <= 8'h00;
            claim2 <= 8'h00;
        end else begin
            claim1 <= claim_now;
            claim2 <= claim1;
        end
    end

    // A partial store's merge reads its bank in the cycle after its decision
    // and writes it two cycles later. Any request of that bank decided in
    // either of the two cycles after the merge's decision is replayed, so
    // that it neither reads the word before the merge writes it nor takes
    // the merge's write slot. A store that only waits holds no bank.
    assign merge_busy = merge_bank[0] | merge_bank[1];

    // Read the LRU order once, for the port that can allocate. A load whose
    // partner in stage 3 is an older load is never allocated, so the choice
    // needs no tag compare.
    wire lru_port;
    wire [5:0] lru_set;
    wire [3:0] least_recent;

    assign lru_port = stage3_valid[1] & ~c3_store[1] & ~(stage3_valid[0] & ~c3_store[0] & port0_older3);
    assign lru_set = lru_port ? c3_set[1] : c3_set[0];
    assign least_recent = lru_victim(recency[6*lru_set +: 6]);

    // pick a free tracker
    assign idle_tracker = ~tracker_open & ~pending_tracker;
    assign free_tracker = idle_tracker & (~idle_tracker + 8'd1);

    genvar p;
    genvar o;
    genvar w;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_port
            localparam [0:0] P = p;
            localparam integer Q = 1 - p;

            reg [1:0] head;
            reg [1:0] tail;
            reg [2:0] count;
            reg stage2;
            reg stage3;
            reg arrival;
            reg [1:0] arrival_entry;
            reg retry_slot;
            reg retry_by_count;
            reg oldest_turn;
            reg [1:0] retry_count;
            reg [1:0] entry2;
            reg [1:0] entry3;
            reg partial2;
            reg partial3;

            // issue stage signals
            wire [3:0] in_flight;
            wire [3:0] slot_free;
            wire [3:0] free_run;
            wire [2:0] advance;
            wire [3:0] waiting;
            wire [3:0] fresh;
            wire [3:0] pick;
            wire [3:0] waiting_slot;
            wire [3:0] left_slot;
            wire [3:0] untried_left;
            wire [3:0] still_left;
            wire retry_next;
            wire retry_counted;
            wire [1:0] issue_entry;
            wire [2:0] issue_index;
            wire candidate;
            wire [7:0] issue_onehot;
            wire bank_free;
            wire other_conflict;
            wire issue;
            wire retire;

            // second stage signals
            wire [2:0] index2;
            wire [36:0] word2;
            wire store2;
            wire [3:0] other_line;
            wire [3:0] other_word;
            wire [3:0] older;
            wire [3:0] cross_line;
            wire [3:0] cross_word;
            wire [3:0] cross_store;
            wire [36:0] own_stage3_word;
            wire own_line;
            wire own_word;
            wire [3:0] own_older;
            wire [3:0] own_cross_line;
            wire [3:0] own_cross_word;
            wire [3:0] own_cross_store;
            wire [3:0] evict_here;
            wire [3:0] fill_here;
            wire c2_clk;

            // third stage registers
            reg [27:0] tag3;
            reg [5:0] set3;
            reg [2:0] bank3;
            reg store3;
            reg full3;
            reg null3;
            reg [7:0] trk_line3;
            reg [7:0] trk_set3;
            reg [N-1:0] wtb_line3;
            reg [N-1:0] wtb_word3;
            reg [3:0] cross_line3;
            reg [3:0] cross_word3;
            reg [3:0] cross_store3;
            reg [3:0] own_cross_line3;
            reg [3:0] own_cross_word3;
            reg [3:0] own_cross_store3;
            reg own_line3;
            reg own_word3;
            reg other_line3;
            reg other_word3;
            reg pair_line3;
            reg pair_older3;
            reg [3:0] valid3;
            reg [3:0] shared3;
            reg [3:0] evict3;
            reg [3:0] fill3;
            reg acquire3;
            reg bist3;

            // third stage signals
            wire [2:0] index3;
            wire [3:0] way_match;
            wire [3:0] hit_way;
            wire [3:0] live_valid;
            wire hit;
            wire [7:0] recent_tracker;
            wire [7:0] live_trackers;
            wire open_line;
            wire [3:0] busy_ways;
            wire [3:0] busy_by [0:8];
            wire [3:0] free_ways;
            wire [3:0] empty_ways;
            wire wtb_line_hit;
            wire [N-1:0] recent_entry;
            wire [N-1:0] merge_candidates;
            wire can_merge;
            wire [N-1:0] merge_pick;
            wire set_pending;
            wire [3:0] other_live;
            wire [3:0] own_live;
            wire line_block;
            wire store_block;
            wire [7:0] forward_from;
            wire [63:0] forward_data;
            wire [7:0] forward_mask;
            wire base_store;
            wire q_older;
            wire store_kill;
            wire load_kill;
            wire miss_kill;
            wire store_go;
            wire load_go;
            wire merge_hit;
            wire bank_access;

            // bank stages
            reg [7:0] access_bank;
            reg access_write;
            reg [7:0] access_row;
            reg touch;
            reg [63:0] access_wdata;
            reg load4;
            reg load5;
            reg load6;
            reg part4;
            reg part5;
            reg part6;
            reg [7:0] bank5;
            reg [7:0] bank6;
            reg [7:0] row5;
            reg [7:0] row6;
            reg [2:0] core4;
            reg [2:0] core5;
            reg [2:0] core6;
            reg [3:0] tag4;
            reg [3:0] tag5;
            reg [3:0] tag6;
            reg [63:0] merge_data;
            reg [7:0] merge_mask;
            wire write_clk;
            wire merge_clk;
            reg [7:0] forward_mask4;
            reg [7:0] forward_mask5;
            reg [7:0] forward_mask6;
            reg [63:0] forward_data4;
            reg [63:0] forward_data5;
            reg [63:0] forward_data6;
            wire [63:0] forward_bytes;
            wire forward4_clk;
            wire forward5_clk;
            wire forward6_clk;

            // response
            reg response_valid;
            reg [63:0] response_data;
            reg [2:0] response_core;
            reg [3:0] response_tag;
            reg response_hold;
            reg response_skip;
            reg hold_done;
            wire fill_take;
            wire response_load;
            wire response_clk;

            // Admit while the window has room. Ready drops for one cycle
            // after an allocation, so the tag write two cycles after it meets
            // no request that could issue at once, and for one cycle to give
            // a waiting request a lookup slot.
            assign ready[p] = running & ~bist_busy & (count != 3'd4) & ~response_hold & ~seq_hold & ~alloc1_valid
                            & ~retry_slot;
            assign accept[p] = request_valid[p] & ready[p];

            // advance the window pointers
            always @(posedge clk) begin
                if (!rst_n) begin
                    head <= 2'd0;
                    tail <= 2'd0;
                    count <= 3'd0;
                    stage2 <= 1'b0;
                    stage3 <= 1'b0;
                    entry2 <= 2'd0;
                    entry3 <= 2'd0;
                    arrival <= 1'b0;
                    retry_slot <= 1'b0;
                    retry_by_count <= 1'b0;
                    oldest_turn <= 1'b0;
                    retry_count <= 2'd0;
                    partial2 <= 1'b0;
                    partial3 <= 1'b0;
                end else begin
                    if (accept[p]) begin
                        tail <= tail + 2'd1;
                    end
                    head <= head + advance[1:0];
                    count <= count + {2'b0, accept[p]} - advance;
                    stage2 <= issue;
                    stage3 <= stage2;
                    arrival <= accept[p];
                    retry_slot <= retry_next;
                    retry_by_count <= retry_counted;
                    oldest_turn <= retry_by_count;
                    retry_count <= (|still_left) ? retry_count + 2'd1 : 2'd0;
                    if (issue) begin
                        entry2 <= issue_entry;
                    end
                    if (stage2) begin
                        entry3 <= entry2;
                    end
                    if (accept[p]) begin
                        arrival_entry <= tail;
                    end
                    partial2 <= try_issue[p] & issue_partial[p];
                    partial3 <= partial2;
                end
            end

            assign head_pointer[p] = head;
            assign tail_onehot[p] = 4'd1 << tail;
            assign retire_port[p] = retire;
            assign stage3_valid[p] = stage3;
            assign stage3_entry[p] = entry3;
            assign stage3_onehot[p] = stage3 ? (4'd1 << entry3) : 4'h0;
            assign issue_port[p] = issue;

            // Entries retire out of order, so the head steps over every
            // retired entry in front of it.
            for (o = 0; o < 4; o = o + 1) begin : g_slot
                wire [1:0] slot;
                assign slot = head + o;
                assign slot_free[o] = ~window_valid[{P, slot}] | (retire & (entry3 == slot));
                assign in_flight[o] = (stage2 & (entry2 == o)) | (stage3 & (entry3 == o));
                assign waiting[o] = window_valid[{P, slot}] & ~in_flight[slot];
                assign fresh[o] = waiting[o] & ~window_tried[{P, slot}];
                assign waiting_slot[o] = window_valid[4*p + o] & ~in_flight[o];
            end
            assign free_run[0] = (count != 3'd0) & slot_free[0];
            assign free_run[1] = free_run[0] & (count > 3'd1) & slot_free[1];
            assign free_run[2] = free_run[1] & (count > 3'd2) & slot_free[2];
            assign free_run[3] = free_run[2] & (count > 3'd3) & slot_free[3];
            assign advance = {2'b0, free_run[0]} + {2'b0, free_run[1]} + {2'b0, free_run[2]} + {2'b0, free_run[3]};

            // Look up the request accepted at the last edge, else the oldest
            // waiting one that has not been looked up. Waiting requests are
            // tried only in a slot without a new request, so every request
            // accepted after them keeps its cycle. Every fourth slot goes to
            // the oldest waiting request, which may be what the other port
            // waits for.
            assign pick = (|fresh & ~oldest_turn) ? lowest4(fresh) : lowest4(waiting);
            assign issue_entry = arrival ? arrival_entry : head + encode4(pick);
            assign issue_entry_of[p] = issue_entry;
            assign issue_index = {P, issue_entry};
            assign candidate = |waiting;
            assign issue_null[p] = window_null[issue_index];
            assign issue_partial[p] = window_store[issue_index] & ~window_full[issue_index] & ~window_null[issue_index];
            assign issue_bank[p] = window_word[issue_index][2:0];
            assign issue_onehot = 8'd1 << issue_bank[p];

            // Give a contested bank to a new request ahead of a retry, and
            // otherwise to the older candidate, port 0 for requests accepted
            // together. A retry in its port's oldest turn counts as new, so
            // the oldest request of the slice always gets its bank. Each side
            // sees the other's attempt before this check, so the logic has no
            // loop.
            assign issue_urgent[p] = arrival | oldest_turn;
            if (p == 0) begin : g_first
                assign other_conflict = want_issue[1] & ~issue_null[1] & ~issue_null[0]
                                      & (issue_bank[0] == issue_bank[1]) & issue1_first;
            end else begin : g_second
                assign other_conflict = want_issue[0] & ~issue_null[0] & ~issue_null[1]
                                      & (issue_bank[0] == issue_bank[1]) & ~issue1_first;
            end

            // allow one partial-store merge in flight per port
            assign bank_free = ~|(issue_onehot & bank_blocked) & ~(issue_partial[p] & (partial2 | partial3));

            assign want_issue[p] = running & candidate & ~bist_busy & ~tag_write_now & ~response_skip
                                 & (issue_null[p] | bank_free);
            assign try_issue[p] = want_issue[p] & ~other_conflict;
            assign issue = try_issue[p];

            // Drop ready for a cycle to free a lookup slot. A request that has
            // not been looked up (it lost its bank) gets the next free slot,
            // and every fourth cycle in which any request is left waiting
            // makes an oldest turn, so a long wait costs the port a quarter of
            // its acceptances. A waiting request refused in its slot is offered
            // again two cycles later, so that it meets a younger retry's merge
            // reservation on its bank in a free cycle or in the retry's own
            // cycle, where age wins.
            assign left_slot = waiting_slot & ~(issue ? (4'd1 << issue_entry) : 4'h0);
            assign untried_left = left_slot & ~window_tried[4*p +: 4];
            assign still_left = left_slot | ((stage3 & ~go[p]) ? (4'd1 << entry3) : 4'h0);
            assign retry_counted = |still_left & (retry_count == 2'd3);
            assign retry_next = (|untried_left & (~retry_slot | |(untried_left & (untried_left - 4'd1))))
                              | retry_counted | (candidate & ~arrival & ~issue) | merge_replay[p];

            // compare with the other port's window
            assign stage2_entry[p] = entry2;
            assign index2 = {P, entry2};
            assign word2 = window_word[index2];
            assign store2 = window_store[index2];
            assign own_stage3_word = window_word[{P, entry3}];
            assign own_line = stage3 & (own_stage3_word[36:3] == word2[36:3]);
            assign own_word = own_line & (own_stage3_word[2:0] == word2[2:0]);

            // find older requests of this port that must go first
            for (o = 0; o < 4; o = o + 1) begin : g_own
                localparam integer OI = 4*p + o;
                localparam [1:0] OWN_SLOT = o;
                wire [1:0] own_rank;
                wire [1:0] rank2;
                wire same_line;

                assign own_rank = OWN_SLOT - head;
                assign rank2 = entry2 - head;
                assign own_older[o] = own_rank < rank2;
                assign same_line = window_word[OI][36:3] == word2[36:3];
                assign own_cross_line[o] = window_valid[OI] & own_older[o] & same_line & (store2 | window_store[OI]);
                assign own_cross_word[o] = window_valid[OI] & own_older[o] & same_line
                                         & (window_word[OI][2:0] == word2[2:0]) & window_store[OI];
                assign own_cross_store[o] = window_valid[OI] & own_older[o] & store2 & window_store[OI];
            end

            for (o = 0; o < 4; o = o + 1) begin : g_other
                localparam integer OI = 4*Q + o;

                assign other_line[o] = window_word[OI][36:3] == word2[36:3];
                assign other_word[o] = other_line[o] & (window_word[OI][2:0] == word2[2:0]);
                if (p == 0) begin : g_port0
                    assign older[o] = ~age[4*entry2 + o];
                end else begin : g_port1
                    assign older[o] = age[4*o + entry2];
                end

                // find older requests that must go first
                assign cross_line[o] = window_valid[OI] & older[o] & other_line[o] & (store2 | window_store[OI]);
                assign cross_word[o] = window_valid[OI] & older[o] & other_word[o] & window_store[OI];
                assign cross_store[o] = window_valid[OI] & older[o] & store2 & window_store[OI];
            end

            // catch line state updates at this edge
            assign evict_here = (evict_valid & (evict_row[7:2] == word2[8:3])) ? (4'd1 << evict_row[1:0]) : 4'h0;
            assign fill_here = (line_set_valid & (line_set_row[7:2] == word2[8:3])) ? (4'd1 << line_set_row[1:0]) : 4'h0;

            if (p == 0) begin : g_query0
                assign query0_word = word2;
            end else begin : g_query1
                assign query1_word = word2;
            end

            ccu_clock_gate u_c2_gate (
                .clk         (clk),
                .enable      (stage2),
                .test_enable (scan_en),
                .gated_clk   (c2_clk)
            );

            always @(posedge c2_clk) begin
                tag3 <= word2[36:9];
                set3 <= word2[8:3];
                bank3 <= word2[2:0];
                store3 <= store2;
                full3 <= window_full[index2];
                null3 <= window_null[index2];
                trk_line3 <= trk_line_match[p];
                trk_set3 <= trk_set_match[p];
                wtb_line3 <= wtb_line_match[p];
                wtb_word3 <= wtb_word_match[p];
                cross_line3 <= cross_line;
                cross_word3 <= cross_word;
                cross_store3 <= cross_store;
                own_cross_line3 <= own_cross_line;
                own_cross_word3 <= own_cross_word;
                own_cross_store3 <= own_cross_store;
                own_line3 <= own_line;
                own_word3 <= own_word;
                other_line3 <= stage3_valid[Q] & other_line[stage3_entry[Q]];
                other_word3 <= stage3_valid[Q] & other_word[stage3_entry[Q]];
                pair_line3 <= other_line[stage2_entry[Q]];
                pair_older3 <= older[stage2_entry[Q]];
                valid3 <= lookup_valid[p];
                shared3 <= lookup_shared[p];
                evict3 <= evict_here;
                fill3 <= fill_here;
                acquire3 <= acquire;
                bist3 <= bist_busy;
            end

            assign c3_store[p] = store3;
            assign c3_null[p] = null3;
            assign c3_pair_line[p] = pair_line3;
            if (p == 1) begin : g_pair_older
                assign port0_older3 = pair_older3;
            end
            assign c3_set[p] = set3;
            assign c3_tag[p] = tag3;
            assign c3_bank[p] = bank3;

            // check the tags
            assign index3 = {P, entry3};
            for (w = 0; w < 4; w = w + 1) begin : g_way
                assign way_match[w] = tag_rdata[p][64*w +: 28] == tag3;
            end
            // Apply the edge's updates to the valid bits read one stage earlier.
            // This gives the bits as they stand now without a 64-way read here.
            assign live_valid = bist3 ? 4'h0 : ((valid3 & ~evict3 & ~(shared3 & {4{acquire3}})) | fill3);
            assign hit_way = way_match & live_valid;
            assign hit = |hit_way;

            // match open and pending trackers
            assign recent_tracker = ((own_line3 & prev_alloc[p]) | (other_line3 & prev_alloc[Q])) ? pending_tracker : 8'h00;
            assign line_trackers[p] = trk_line3 | recent_tracker;
            assign live_trackers = line_trackers[p] & (tracker_open | pending_tracker);
            assign open_line = |live_trackers;

            // exclude ways with open trackers
            assign busy_by[0] = 4'h0;
            for (w = 0; w < 8; w = w + 1) begin : g_busy
                assign busy_by[w + 1] = busy_by[w]
                                      | ({4{trk_set3[w] & tracker_open[w]}} & (4'd1 << tracker_way[2*w +: 2]));
            end
            assign busy_ways = busy_by[8];
            assign free_ways = ~busy_ways;
            assign empty_ways = free_ways & ~live_valid;
            assign victim[p] = |empty_ways ? lowest4(empty_ways)
                             : |(least_recent & free_ways) ? least_recent
                             : lowest4(free_ways);

            // match buffered and just-entered writes
            assign wtb_line_hit = |(wtb_line3 & wtb_valid) | (own_line3 & prev_wtb[p]) | (other_line3 & prev_wtb[Q]);
            assign recent_entry = ((own_word3 & prev_new[p]) | (other_word3 & prev_new[Q])) ? prev_next_entry : {N{1'b0}};
            assign merge_candidates = (wtb_word3 | recent_entry) & wtb_mergeable;
            assign can_merge = |merge_candidates;
            assign merge_pick = merge_candidates & (~merge_candidates + {{(N-1){1'b0}}, 1'b1});

            // detect a tag row read before a recent allocation
            assign set_pending = (alloc1_valid & (alloc1_set == set3)) | (alloc2_valid & (alloc2_set == set3))
                               | (alloc3_valid & (alloc3_set == set3));

            // block on older requests of both ports
            assign other_live = window_valid[4*Q +: 4] & ~stage3_onehot[Q];
            assign own_live = window_valid[4*p +: 4];
            assign line_block = |(cross_line3 & other_live) | |(own_cross_line3 & own_live);
            assign store_block = |(cross_store3 & other_live) | |(own_cross_store3 & own_live);

            // Take the bytes of older stores of the word that still wait, on
            // either port, newest over oldest. A hit therefore never waits
            // for them, and a miss waits for older stores of its line.
            assign forward_from[4*p +: 4] = own_cross_word3 & window_valid[4*p +: 4];
            assign forward_from[4*Q +: 4] = cross_word3 & window_valid[4*Q +: 4];
            for (w = 0; w < 8; w = w + 1) begin : g_forward_byte
                wire [7:0] has;
                wire [7:0] newest;
                wire [7:0] value [0:8];

                assign value[0] = 8'h00;
                for (o = 0; o < 8; o = o + 1) begin : g_source
                    assign has[o] = forward_from[o] & window_mask[o][w];
                end
                for (o = 0; o < 8; o = o + 1) begin : g_newest
                    assign newest[o] = has[o] & ~|(has & window_after[8*o +: 8]);
                    assign value[o + 1] = value[o] | ({8{newest[o]}} & window_data[o][8*w +: 8]);
                end
                assign forward_data[8*w +: 8] = value[8];
                assign forward_mask[w] = |has;
            end

            // decide each port alone
            assign base_alloc[p] = stage3 & ~bist_busy & ~store3 & ~hit & ~line_block & ~open_line & ~wtb_line_hit
                                 & ~set_pending & (|free_tracker) & fill_room & (|free_ways);
            assign base_store = null3 ? ~store_block : (can_merge | (~store_block & wtb_room));
            assign base_go[p] = stage3 & store3 & ~bist_busy & ~line_block & base_store;
            assign base_new[p] = store3 & ~null3 & ~can_merge;

            // Replay the younger of two decisions whenever the older one could
            // change it, without waiting for the older result. This keeps the
            // tag compare out of every store decision.
            assign q_older = stage3 & stage3_valid[Q] & pair_older3;
            assign store_kill = q_older & (pair_line3 | (c3_store[Q] & (null3 | base_new[p])));
            assign load_kill = q_older & pair_line3 & c3_store[Q] & ~hit;
            assign miss_kill = q_older & ~c3_store[Q];

            assign merge_hit = |(merge_busy & (8'd1 << bank3)) & ~null3;
            assign merge_replay[p] = stage3 & ~go[p] & merge_hit;
            assign store_go = base_go[p] & ~store_kill & ~merge_hit;
            assign load_go = stage3 & ~store3 & ~bist_busy & ~load_kill & ~merge_hit & (hit | (base_alloc[p] & ~miss_kill));
            assign go[p] = store_go | load_go;
            assign retire = go[p];
            assign alloc[p] = load_go & ~hit;
            assign store_enters[p] = store_go & ~null3;
            assign new_entry[p] = store_enters[p] & ~can_merge;

            // enter or merge into the buffer
            if (p == 0) begin : g_store0
                assign store0_new = new_entry[0];
                assign store0_merge = (store_enters[0] & can_merge) ? merge_pick : {N{1'b0}};
                assign store0_word = window_word[index3];
                assign store0_data = window_data[index3];
                assign store0_mask = window_mask[index3];
                assign store0_seq = window_seq[index3];
                assign store0_block = live_trackers & (tracker_read_busy | pending_tracker);
            end else begin : g_store1
                assign store1_new = new_entry[1];
                assign store1_merge = (store_enters[1] & can_merge) ? merge_pick : {N{1'b0}};
                assign store1_word = window_word[index3];
                assign store1_data = window_data[index3];
                assign store1_mask = window_mask[index3];
                assign store1_seq = window_seq[index3];
                assign store1_block = live_trackers & (tracker_read_busy | pending_tracker);
            end

            // access the bank three cycles after issue
            assign bank_access = (load_go | store_go) & hit & ~null3;

            always @(posedge clk) begin
                if (!rst_n) begin
                    access_bank <= 8'h00;
                    touch <= 1'b0;
                    load4 <= 1'b0;
                    load5 <= 1'b0;
                    load6 <= 1'b0;
                    part4 <= 1'b0;
                    part5 <= 1'b0;
                    part6 <= 1'b0;
                end else begin
                    access_bank <= bank_access ? (8'd1 << bank3) : 8'h00;
                    touch <= bank_access | alloc[p];
                    load4 <= load_go & hit;
                    load5 <= load4;
                    load6 <= load5;
                    part4 <= bank_access & store3 & ~full3;
                    part5 <= part4;
                    part6 <= part5;
                end
            end

            always @(posedge clk) begin
                access_write <= store3 & full3;
                access_row <= {set3, encode4(alloc[p] ? victim[p] : hit_way)};
                core4 <= window_core[index3];
                tag4 <= window_tag[index3];
                bank5 <= access_bank;
                row5 <= access_row;
                core5 <= core4;
                tag5 <= tag4;
                bank6 <= bank5;
                row6 <= row5;
                core6 <= core5;
                tag6 <= tag5;
            end

            // keep store data for the write or merge
            ccu_clock_gate u_write_gate (
                .clk         (clk),
                .enable      (bank_access & store3 & full3),
                .test_enable (scan_en),
                .gated_clk   (write_clk)
            );

            always @(posedge write_clk) begin
                access_wdata <= window_data[index3];
            end

            ccu_clock_gate u_merge_gate (
                .clk         (clk),
                .enable      (bank_access & store3 & ~full3),
                .test_enable (scan_en),
                .gated_clk   (merge_clk)
            );

            always @(posedge merge_clk) begin
                merge_data <= window_data[index3];
                merge_mask <= window_mask[index3];
            end

            // carry forwarded bytes to the response
            always @(posedge clk) begin
                forward_mask4 <= forward_mask & {8{stage3 & ~store3}};
                forward_mask5 <= forward_mask4;
                forward_mask6 <= forward_mask5;
            end

            ccu_clock_gate u_forward4_gate (
                .clk         (clk),
                .enable      (stage3 & ~store3 & (|forward_mask)),
                .test_enable (scan_en),
                .gated_clk   (forward4_clk)
            );

            ccu_clock_gate u_forward5_gate (
                .clk         (clk),
                .enable      (|forward_mask4),
                .test_enable (scan_en),
                .gated_clk   (forward5_clk)
            );

            ccu_clock_gate u_forward6_gate (
                .clk         (clk),
                .enable      (|forward_mask5),
                .test_enable (scan_en),
                .gated_clk   (forward6_clk)
            );

            always @(posedge forward4_clk) begin
                forward_data4 <= forward_data;
            end

            always @(posedge forward5_clk) begin
                forward_data5 <= forward_data4;
            end

            always @(posedge forward6_clk) begin
                forward_data6 <= forward_data5;
            end

            assign forward_bytes = {{8{forward_mask6[7]}}, {8{forward_mask6[6]}}, {8{forward_mask6[5]}}, {8{forward_mask6[4]}},
                                    {8{forward_mask6[3]}}, {8{forward_mask6[2]}}, {8{forward_mask6[1]}}, {8{forward_mask6[0]}}};

            assign merge_bank[p] = ({8{part4}} & access_bank) | ({8{part5}} & bank5);
            assign touch_valid[p] = touch;
            assign touch_row[p] = access_row;

            if (p == 0) begin : g_bank0
                assign access0_bank = access_bank;
                assign access0_write = access_write;
                assign access0_row = access_row;
                assign access0_wdata = access_wdata;
                assign merge0_bank = part6 ? bank6 : 8'h00;
                assign merge0_row = row6;
                assign merge0_data = merge_data;
                assign merge0_mask = merge_mask;
                assign read0_bank = load6 ? bank6 : 8'h00;
            end else begin : g_bank1
                assign access1_bank = access_bank;
                assign access1_write = access_write;
                assign access1_row = access_row;
                assign access1_wdata = access_wdata;
                assign merge1_bank = part6 ? bank6 : 8'h00;
                assign merge1_row = row6;
                assign merge1_data = merge_data;
                assign merge1_mask = merge_mask;
                assign read1_bank = load6 ? bank6 : 8'h00;
            end

            // A fill response takes any slot without a hit. After one wait the
            // port drops ready for a cycle. A request already waiting in the
            // window skips the issue slot that the missing acceptance frees.
            assign fill_take = fill_rsp_valid[p] & ~load6;
            assign response_load = load6 | fill_rsp_valid[p];

            always @(posedge clk) begin
                if (!rst_n) begin
                    response_valid <= 1'b0;
                    response_hold <= 1'b0;
                    response_skip <= 1'b0;
                    hold_done <= 1'b0;
                end else begin
                    response_valid <= response_load;
                    response_hold <= fill_rsp_valid[p] & load6 & ~hold_done & ~response_hold;
                    response_skip <= response_hold;
                    if (fill_take) begin
                        hold_done <= 1'b0;
                    end else if (response_hold) begin
                        hold_done <= 1'b1;
                    end
                end
            end

            ccu_clock_gate u_response_gate (
                .clk         (clk),
                .enable      (response_load),
                .test_enable (scan_en),
                .gated_clk   (response_clk)
            );

            always @(posedge response_clk) begin
                response_data <= load6 ? ((read_data[p] & ~forward_bytes) | (forward_data6 & forward_bytes)) : fill_rsp_data[p];
                response_core <= load6 ? core6 : fill_rsp_core[p];
                response_tag <= load6 ? tag6 : fill_rsp_tag[p];
            end

            if (p == 0) begin : g_response0
                assign cluster_rsp0_valid = response_valid;
                assign cluster_rsp0_data = response_data;
                assign cluster_rsp0_core = response_core;
                assign cluster_rsp0_tag = response_tag;
                assign fill0_rsp_taken = fill_take;
            end else begin : g_response1
                assign cluster_rsp1_valid = response_valid;
                assign cluster_rsp1_data = response_data;
                assign cluster_rsp1_core = response_core;
                assign cluster_rsp1_tag = response_tag;
                assign fill1_rsp_taken = fill_take;
            end

            // read the tag copy, or write a new row into both
            if (p == 0) begin : g_tag0
                assign tag0_en = try_issue[0] | tag_write_now;
                assign tag0_write = tag_write_now;
                assign tag0_addr = tag_write_now ? alloc2_set : window_word[issue_index][8:3];
                assign lookup0_set = word2[8:3];
            end else begin : g_tag1
                assign tag1_en = try_issue[1] | tag_write_now;
                assign tag1_write = tag_write_now;
                assign tag1_addr = tag_write_now ? alloc2_set : window_word[issue_index][8:3];
                assign lookup1_set = word2[8:3];
            end
        end
    endgenerate

    assign cluster_req0_ready = ready[0];
    assign cluster_req1_ready = ready[1];

    // compare the ages of the two candidates
    assign issue1_older = ~age[{issue_entry_of[0], issue_entry_of[1]}];
    assign issue1_first = (issue_urgent[1] & ~issue_urgent[0]) | ((issue_urgent[1] == issue_urgent[0]) & issue1_older);


    // Register the allocation and apply it to the trackers and line state a
    // cycle later, to keep the tag compare out of their next state. Lookups
    // in that cycle see the pending tracker through the masks above.
    assign alloc_by1 = alloc[1];
    assign alloc_victim = alloc_by1 ? victim[1] : victim[0];
    assign alloc_way_index = encode4(alloc_victim);
    assign alloc1_set_next = alloc_by1 ? c3_set[1] : c3_set[0];
    assign pending_tracker = command_valid ? command_tracker : 8'h00;
    assign alloc_any = alloc[0] | alloc[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
        end else begin
            command_valid <= alloc[0] | alloc[1];
        end
    end

    wire command_clk;

    ccu_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (alloc[0] | alloc[1]),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    // mark the new tracker stale for a store beside it or an acquire
    always @(posedge command_clk) begin
        command_tracker <= free_tracker;
        command_line <= alloc_by1 ? {c3_tag[1], c3_set[1]} : {c3_tag[0], c3_set[0]};
        command_way <= alloc_way_index;
        command_port <= alloc_by1;
        command_core <= window_core[{alloc_by1, stage3_entry[alloc_by1]}];
        command_tag <= window_tag[{alloc_by1, stage3_entry[alloc_by1]}];
        command_word <= alloc_by1 ? c3_bank[1] : c3_bank[0];
        command_shared <= window_shared[{alloc_by1, stage3_entry[alloc_by1]}];
        command_stale <= (alloc_by1 ? (stage3_valid[0] & c3_store[0] & ~c3_null[0] & c3_pair_line[0])
                                    : (stage3_valid[1] & c3_store[1] & ~c3_null[1] & c3_pair_line[1]))
                       | (acquire & window_shared[{alloc_by1, stage3_entry[alloc_by1]}]);
    end

    assign alloc_valid = command_valid;
    assign alloc_id = {command_tracker[4] | command_tracker[5] | command_tracker[6] | command_tracker[7],
                       command_tracker[2] | command_tracker[3] | command_tracker[6] | command_tracker[7],
                       command_tracker[1] | command_tracker[3] | command_tracker[5] | command_tracker[7]};
    assign alloc_line = command_line;
    assign alloc_way = command_way;
    assign alloc_port = command_port;
    assign alloc_core = command_core;
    assign alloc_tag = command_tag;
    assign alloc_word = command_word;
    assign alloc_shared = command_shared;
    assign alloc_stale = command_stale;

    // Mark trackers stale for every store in the decision stage, replayed or
    // not. A spurious mark only leaves a line invalid.
    assign stale_mark = ((stage3_valid[0] & c3_store[0] & ~c3_null[0]) ? line_trackers[0] : 8'h00)
                      | ((stage3_valid[1] & c3_store[1] & ~c3_null[1]) ? line_trackers[1] : 8'h00);

    // evict the victim with the command
    assign evict_valid = command_valid;
    assign evict_row = {command_line[5:0], command_way};

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_old_tag
            assign alloc_old_tag[t] = alloc_by1 ? tag_rdata[1][64*t +: 28] : tag_rdata[0][64*t +: 28];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc1_valid <= 1'b0;
            alloc2_valid <= 1'b0;
            alloc3_valid <= 1'b0;
            prev_alloc <= 2'b00;
            prev_wtb <= 2'b00;
            prev_new <= 2'b00;
        end else begin
            alloc1_valid <= alloc_any;
            alloc2_valid <= alloc1_valid;
            alloc3_valid <= alloc2_valid;
            prev_alloc <= alloc;
            prev_wtb <= store_enters;
            prev_new <= new_entry;
        end
    end

    always @(posedge clk) begin
        alloc1_set <= alloc1_set_next;
        alloc2_set <= alloc1_set;
        alloc3_set <= alloc2_set;
        prev_next_entry <= wtb_next;
    end

    // Touch the way of each hit or allocation a cycle late. When both ports
    // touch one set in a cycle, port 1's touch is kept.
    wire [63:0] touch0_set;
    wire [63:0] touch1_set;

    assign touch0_set = {63'b0, touch_valid[0]} << (touch_row[0][7:2] & {6{touch_valid[0]}});
    assign touch1_set = {63'b0, touch_valid[1]} << (touch_row[1][7:2] & {6{touch_valid[1]}});

    generate
        for (t = 0; t < 64; t = t + 1) begin : g_recency
            wire [1:0] way;

            assign way = touch1_set[t] ? touch_row[1][1:0] : touch_row[0][1:0];

            always @(posedge clk) begin
                if (!rst_n) begin
                    recency[6*t +: 6] <= 6'b0;
                end else begin
                    recency[6*t +: 6] <= lru_touch(recency[6*t +: 6], touch0_set[t] | touch1_set[t], way);
                end
            end
        end
    endgenerate

    // build the new tag row
    wire alloc_clk;

    ccu_clock_gate u_alloc_gate (
        .clk         (clk),
        .enable      (alloc_any),
        .test_enable (scan_en),
        .gated_clk   (alloc_clk)
    );

    always @(posedge alloc_clk) begin
        alloc_tags[27:0] <= alloc_victim[0] ? (alloc_by1 ? c3_tag[1] : c3_tag[0]) : alloc_old_tag[0];
        alloc_tags[55:28] <= alloc_victim[1] ? (alloc_by1 ? c3_tag[1] : c3_tag[0]) : alloc_old_tag[1];
        alloc_tags[83:56] <= alloc_victim[2] ? (alloc_by1 ? c3_tag[1] : c3_tag[0]) : alloc_old_tag[2];
        alloc_tags[111:84] <= alloc_victim[3] ? (alloc_by1 ? c3_tag[1] : c3_tag[0]) : alloc_old_tag[3];
    end

    // hold the row for its write a cycle later
    wire write_tags_clk;

    ccu_clock_gate u_write_tags_gate (
        .clk         (clk),
        .enable      (alloc1_valid),
        .test_enable (scan_en),
        .gated_clk   (write_tags_clk)
    );

    always @(posedge write_tags_clk) begin
        write_tags <= alloc_tags;
    end

    assign tag0_wdata = {36'b0, write_tags[111:84], 36'b0, write_tags[83:56], 36'b0, write_tags[55:28], 36'b0, write_tags[27:0]};
    assign tag1_wdata = tag0_wdata;

    // Count stores done from the buffer head, which holds the oldest pending
    // store because entries are made in store order. With the buffer empty,
    // the oldest store in either window counts.
    reg done_buffer_valid;
    reg [15:0] done_buffer_seq;
    reg [1:0] done_window_valid;
    reg [15:0] done_window_seq [0:1];
    reg done_window_older1;
    reg [15:0] done_accepted;
    wire [3:0] oldest_store [0:1];
    wire [1:0] oldest_entry [0:1];

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_oldest
            wire [3:0] pending;
            for (o = 0; o < 4; o = o + 1) begin : g_slot
                wire [1:0] slot;
                assign slot = head_pointer[p] + o;
                assign pending[o] = window_valid[4*p + slot] & window_store[4*p + slot];
            end
            assign oldest_store[p] = lowest4(pending);
            assign oldest_entry[p] = head_pointer[p] + encode4(oldest_store[p]);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            done_buffer_valid <= 1'b0;
            done_window_valid <= 2'b00;
            seq_done <= 16'd0;
            seq_hold <= 1'b0;
        end else begin
            done_buffer_valid <= wtb_head_valid;
            done_window_valid <= {|oldest_store[1], |oldest_store[0]};
            if (done_buffer_valid) begin
                seq_done <= done_buffer_seq - 16'd1;
            end else if (done_window_valid[0] & (~done_window_valid[1] | ~done_window_older1)) begin
                seq_done <= done_window_seq[0] - 16'd1;
            end else if (done_window_valid[1]) begin
                seq_done <= done_window_seq[1] - 16'd1;
            end else begin
                seq_done <= done_accepted;
            end
            seq_hold <= (seq_accepted - seq_done) >= 16'h2000;
        end
    end

    always @(posedge clk) begin
        done_buffer_seq <= wtb_head_seq;
        done_window_seq[0] <= window_seq[{1'b0, oldest_entry[0]}];
        done_window_seq[1] <= window_seq[{1'b1, oldest_entry[1]}];
        done_window_older1 <= ~age[{oldest_entry[0], oldest_entry[1]}];
        done_accepted <= seq_accepted;
    end

    assign store_seq_done = seq_done;

endmodule
