// Cluster cache and sync slice

module ccu_slice #(
    parameter WTB_DEPTH = 4
) (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    input  wire test_mode,
    // The flow stitches the chains after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0] scan_out,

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

    input  wire cluster_sync_req_valid,
    output wire cluster_sync_req_ready,
    input  wire [3:0] cluster_sync_req_op,
    input  wire [39:0] cluster_sync_req_addr,
    input  wire [63:0] cluster_sync_req_data,
    input  wire [63:0] cluster_sync_req_cmp,
    input  wire cluster_sync_req_acq,
    input  wire cluster_sync_req_rel,
    input  wire [2:0] cluster_sync_req_core,
    input  wire [1:0] cluster_sync_req_tag,

    output wire cluster_sync_rsp_valid,
    output wire [63:0] cluster_sync_rsp_data,
    output wire [1:0] cluster_sync_rsp_status,
    output wire [2:0] cluster_sync_rsp_core,
    output wire [1:0] cluster_sync_rsp_tag,

    output wire [7:0] cluster_wake,

    output wire noc_rd_req_valid,
    input  wire noc_rd_req_ready,
    output wire [33:0] noc_rd_req_line,
    output wire [2:0] noc_rd_req_id,
    input  wire noc_rd_rsp_valid,
    input  wire [2:0] noc_rd_rsp_id,
    input  wire noc_rd_rsp_beat,
    input  wire [255:0] noc_rd_rsp_data,
    output wire noc_wr_req_valid,
    input  wire noc_wr_req_ready,
    output wire [36:0] noc_wr_req_word,
    output wire [63:0] noc_wr_req_data,
    output wire [7:0] noc_wr_req_mask,
    input  wire noc_wr_ack,

    output wire xbar_req_out_valid,
    input  wire xbar_req_out_ready,
    output wire [2:0] xbar_req_out_dest,
    output wire [3:0] xbar_req_out_op,
    output wire [36:0] xbar_req_out_word,
    output wire [63:0] xbar_req_out_data,
    output wire [63:0] xbar_req_out_cmp,
    output wire [2:0] xbar_req_out_core,
    output wire [1:0] xbar_req_out_tag,

    input  wire xbar_req_in_valid,
    output wire xbar_req_in_ready,
    input  wire [2:0] xbar_req_in_src,
    input  wire [3:0] xbar_req_in_op,
    input  wire [36:0] xbar_req_in_word,
    input  wire [63:0] xbar_req_in_data,
    input  wire [63:0] xbar_req_in_cmp,
    input  wire [2:0] xbar_req_in_core,
    input  wire [1:0] xbar_req_in_tag,

    output wire xbar_rsp_out_valid,
    input  wire xbar_rsp_out_ready,
    output wire [2:0] xbar_rsp_out_dest,
    output wire [63:0] xbar_rsp_out_data,
    output wire [1:0] xbar_rsp_out_status,
    output wire [2:0] xbar_rsp_out_core,
    output wire [1:0] xbar_rsp_out_tag,

    input  wire xbar_rsp_in_valid,
    input  wire [63:0] xbar_rsp_in_data,
    input  wire [1:0] xbar_rsp_in_status,
    input  wire [2:0] xbar_rsp_in_core,
    input  wire [1:0] xbar_rsp_in_tag,

    output wire [47:0] wake_out,
    input  wire [7:0] wake_in,

    input  wire cfg_req_valid,
    input  wire cfg_req_write,
    input  wire [5:0] cfg_req_addr,
    input  wire [31:0] cfg_req_wdata,
    output wire cfg_rsp_valid,
    output wire [31:0] cfg_rsp_rdata
);

    localparam N = WTB_DEPTH;

    wire slice_rst_n;

    // BIST
    wire bist_busy;
    wire bist_sel;
    wire bist_write;
    wire [7:0] bist_addr;
    wire bist_data;
    wire bist_en_256;
    wire bist_en_128;
    wire bist_en_64;

    // sync port and cache path
    wire [15:0] store_seq_accepted;
    wire [15:0] store_seq_done;
    wire acquire;

    // tag copies
    wire tag0_en;
    wire tag0_write;
    wire [5:0] tag0_addr;
    wire [255:0] tag0_wdata;
    wire [255:0] tag0_rdata;
    wire tag1_en;
    wire tag1_write;
    wire [5:0] tag1_addr;
    wire [255:0] tag1_wdata;
    wire [255:0] tag1_rdata;

    // line state
    wire [5:0] lookup0_set;
    wire [5:0] lookup1_set;
    wire [3:0] lookup0_valid;
    wire [3:0] lookup1_valid;
    wire [3:0] lookup0_shared;
    wire [3:0] lookup1_shared;
    wire evict_valid;
    wire [7:0] evict_row;
    wire line_set_valid;
    wire [7:0] line_set_row;
    wire line_set_shared;

    // trackers
    wire [36:0] query0_word;
    wire [36:0] query1_word;
    wire [7:0] tracker0_line_match;
    wire [7:0] tracker0_set_match;
    wire [7:0] tracker1_line_match;
    wire [7:0] tracker1_set_match;
    wire [7:0] tracker_open;
    wire [15:0] tracker_way;
    wire [7:0] tracker_read_busy;
    wire fill_room;
    wire alloc_valid;
    wire [2:0] alloc_id;
    wire [33:0] alloc_line;
    wire [1:0] alloc_way;
    wire alloc_port;
    wire [2:0] alloc_core;
    wire [3:0] alloc_tag;
    wire [2:0] alloc_word;
    wire alloc_shared;
    wire alloc_stale;
    wire [7:0] stale_mark;
    wire fill0_rsp_valid;
    wire [63:0] fill0_rsp_data;
    wire [2:0] fill0_rsp_core;
    wire [3:0] fill0_rsp_tag;
    wire fill0_rsp_taken;
    wire fill1_rsp_valid;
    wire [63:0] fill1_rsp_data;
    wire [2:0] fill1_rsp_core;
    wire [3:0] fill1_rsp_tag;
    wire fill1_rsp_taken;
    wire [7:0] fill_request;
    wire [63:0] fill_row;
    wire [511:0] fill_data;
    wire [7:0] fill_grant;
    wire [7:0] fill_urgent;

    // write-through buffer
    wire [N-1:0] wtb0_line_match;
    wire [N-1:0] wtb0_word_match;
    wire [N-1:0] wtb1_line_match;
    wire [N-1:0] wtb1_word_match;
    wire [N-1:0] wtb_valid;
    wire [N-1:0] wtb_mergeable;
    wire [N-1:0] wtb_next;
    wire wtb_room;
    wire wtb_head_valid;
    wire [15:0] wtb_head_seq;
    wire store0_new;
    wire [N-1:0] store0_merge;
    wire [36:0] store0_word;
    wire [63:0] store0_data;
    wire [7:0] store0_mask;
    wire [15:0] store0_seq;
    wire [7:0] store0_block;
    wire store1_new;
    wire [N-1:0] store1_merge;
    wire [36:0] store1_word;
    wire [63:0] store1_data;
    wire [7:0] store1_mask;
    wire [15:0] store1_seq;
    wire [7:0] store1_block;

    // bank crossbar
    wire [7:0] access0_bank;
    wire access0_write;
    wire [7:0] access0_row;
    wire [63:0] access0_wdata;
    wire [7:0] access1_bank;
    wire access1_write;
    wire [7:0] access1_row;
    wire [63:0] access1_wdata;
    wire [7:0] merge0_bank;
    wire [7:0] merge0_row;
    wire [63:0] merge0_data;
    wire [7:0] merge0_mask;
    wire [7:0] merge1_bank;
    wire [7:0] merge1_row;
    wire [63:0] merge1_data;
    wire [7:0] merge1_mask;
    wire [7:0] read0_bank;
    wire [7:0] read1_bank;
    wire [63:0] read0_data;
    wire [63:0] read1_data;
    wire [7:0] bank_en;
    wire [7:0] bank_write;
    wire [63:0] bank_addr;
    wire [511:0] bank_wdata;
    wire [511:0] bank_rdata;

    // home macros
    wire home_tag_en;
    wire home_tag_write;
    wire [6:0] home_tag_addr;
    wire [63:0] home_tag_wdata;
    wire [63:0] home_tag_rdata;
    wire home_value_en;
    wire home_value_write;
    wire [7:0] home_value_addr;
    wire [63:0] home_value_wdata;
    wire [63:0] home_value_rdata;
    wire home_waiter_en;
    wire home_waiter_write;
    wire [7:0] home_waiter_addr;
    wire [63:0] home_waiter_wdata;
    wire [63:0] home_waiter_rdata;

    assign scan_out = 8'h00;

    ccu_reset_sync u_reset_sync (
        .clk       (clk),
        .test_mode (test_mode),
        .rst_n_in  (rst_n),
        .rst_n_out (slice_rst_n)
    );

    slice_front #(
        .WTB_DEPTH (WTB_DEPTH)
    ) u_front (
        .clk                 (clk),
        .rst_n               (slice_rst_n),
        .scan_en             (scan_en),
        .bist_busy           (bist_busy),
        .acquire             (acquire),
        .cluster_req0_valid  (cluster_req0_valid),
        .cluster_req0_ready  (cluster_req0_ready),
        .cluster_req0_op     (cluster_req0_op),
        .cluster_req0_addr   (cluster_req0_addr),
        .cluster_req0_data   (cluster_req0_data),
        .cluster_req0_mask   (cluster_req0_mask),
        .cluster_req0_shared (cluster_req0_shared),
        .cluster_req0_core   (cluster_req0_core),
        .cluster_req0_tag    (cluster_req0_tag),
        .cluster_req1_valid  (cluster_req1_valid),
        .cluster_req1_ready  (cluster_req1_ready),
        .cluster_req1_op     (cluster_req1_op),
        .cluster_req1_addr   (cluster_req1_addr),
        .cluster_req1_data   (cluster_req1_data),
        .cluster_req1_mask   (cluster_req1_mask),
        .cluster_req1_shared (cluster_req1_shared),
        .cluster_req1_core   (cluster_req1_core),
        .cluster_req1_tag    (cluster_req1_tag),
        .cluster_rsp0_valid  (cluster_rsp0_valid),
        .cluster_rsp0_data   (cluster_rsp0_data),
        .cluster_rsp0_core   (cluster_rsp0_core),
        .cluster_rsp0_tag    (cluster_rsp0_tag),
        .cluster_rsp1_valid  (cluster_rsp1_valid),
        .cluster_rsp1_data   (cluster_rsp1_data),
        .cluster_rsp1_core   (cluster_rsp1_core),
        .cluster_rsp1_tag    (cluster_rsp1_tag),
        .store_seq_accepted  (store_seq_accepted),
        .store_seq_done      (store_seq_done),
        .tag0_en             (tag0_en),
        .tag0_write          (tag0_write),
        .tag0_addr           (tag0_addr),
        .tag0_wdata          (tag0_wdata),
        .tag0_rdata          (tag0_rdata),
        .tag1_en             (tag1_en),
        .tag1_write          (tag1_write),
        .tag1_addr           (tag1_addr),
        .tag1_wdata          (tag1_wdata),
        .tag1_rdata          (tag1_rdata),
        .lookup0_set         (lookup0_set),
        .lookup1_set         (lookup1_set),
        .lookup0_valid       (lookup0_valid),
        .lookup1_valid       (lookup1_valid),
        .lookup0_shared      (lookup0_shared),
        .lookup1_shared      (lookup1_shared),
        .line_set_valid      (line_set_valid),
        .line_set_row        (line_set_row),
        .evict_valid         (evict_valid),
        .evict_row           (evict_row),
        .query0_word         (query0_word),
        .query1_word         (query1_word),
        .tracker0_line_match (tracker0_line_match),
        .tracker0_set_match  (tracker0_set_match),
        .tracker1_line_match (tracker1_line_match),
        .tracker1_set_match  (tracker1_set_match),
        .tracker_open        (tracker_open),
        .tracker_way         (tracker_way),
        .tracker_read_busy   (tracker_read_busy),
        .fill_room           (fill_room),
        .alloc_valid         (alloc_valid),
        .alloc_id            (alloc_id),
        .alloc_line          (alloc_line),
        .alloc_way           (alloc_way),
        .alloc_port          (alloc_port),
        .alloc_core          (alloc_core),
        .alloc_tag           (alloc_tag),
        .alloc_word          (alloc_word),
        .alloc_shared        (alloc_shared),
        .alloc_stale         (alloc_stale),
        .stale_mark          (stale_mark),
        .fill0_rsp_valid     (fill0_rsp_valid),
        .fill0_rsp_data      (fill0_rsp_data),
        .fill0_rsp_core      (fill0_rsp_core),
        .fill0_rsp_tag       (fill0_rsp_tag),
        .fill0_rsp_taken     (fill0_rsp_taken),
        .fill1_rsp_valid     (fill1_rsp_valid),
        .fill1_rsp_data      (fill1_rsp_data),
        .fill1_rsp_core      (fill1_rsp_core),
        .fill1_rsp_tag       (fill1_rsp_tag),
        .fill1_rsp_taken     (fill1_rsp_taken),
        .fill_urgent         (fill_urgent),
        .wtb0_line_match     (wtb0_line_match),
        .wtb0_word_match     (wtb0_word_match),
        .wtb1_line_match     (wtb1_line_match),
        .wtb1_word_match     (wtb1_word_match),
        .wtb_valid           (wtb_valid),
        .wtb_mergeable       (wtb_mergeable),
        .wtb_next            (wtb_next),
        .wtb_room            (wtb_room),
        .wtb_head_valid      (wtb_head_valid),
        .wtb_head_seq        (wtb_head_seq),
        .store0_new          (store0_new),
        .store0_merge        (store0_merge),
        .store0_word         (store0_word),
        .store0_data         (store0_data),
        .store0_mask         (store0_mask),
        .store0_seq          (store0_seq),
        .store0_block        (store0_block),
        .store1_new          (store1_new),
        .store1_merge        (store1_merge),
        .store1_word         (store1_word),
        .store1_data         (store1_data),
        .store1_mask         (store1_mask),
        .store1_seq          (store1_seq),
        .store1_block        (store1_block),
        .access0_bank        (access0_bank),
        .access0_write       (access0_write),
        .access0_row         (access0_row),
        .access0_wdata       (access0_wdata),
        .access1_bank        (access1_bank),
        .access1_write       (access1_write),
        .access1_row         (access1_row),
        .access1_wdata       (access1_wdata),
        .merge0_bank         (merge0_bank),
        .merge0_row          (merge0_row),
        .merge0_data         (merge0_data),
        .merge0_mask         (merge0_mask),
        .merge1_bank         (merge1_bank),
        .merge1_row          (merge1_row),
        .merge1_data         (merge1_data),
        .merge1_mask         (merge1_mask),
        .read0_bank          (read0_bank),
        .read1_bank          (read1_bank),
        .read0_data          (read0_data),
        .read1_data          (read1_data)
    );

    slice_line_state u_line_state (
        .clk             (clk),
        .rst_n           (slice_rst_n),
        .bist_busy       (bist_busy),
        .acquire         (acquire),
        .lookup0_set     (lookup0_set),
        .lookup1_set     (lookup1_set),
        .lookup0_valid   (lookup0_valid),
        .lookup1_valid   (lookup1_valid),
        .lookup0_shared  (lookup0_shared),
        .lookup1_shared  (lookup1_shared),
        .evict_valid     (evict_valid),
        .evict_row       (evict_row),
        .line_set_valid  (line_set_valid),
        .line_set_row    (line_set_row),
        .line_set_shared (line_set_shared)
    );

    slice_bank_xbar u_bank_xbar (
        .access0_bank  (access0_bank),
        .access0_write (access0_write),
        .access0_row   (access0_row),
        .access0_wdata (access0_wdata),
        .access1_bank  (access1_bank),
        .access1_write (access1_write),
        .access1_row   (access1_row),
        .access1_wdata (access1_wdata),
        .merge0_bank   (merge0_bank),
        .merge0_row    (merge0_row),
        .merge0_data   (merge0_data),
        .merge0_mask   (merge0_mask),
        .merge1_bank   (merge1_bank),
        .merge1_row    (merge1_row),
        .merge1_data   (merge1_data),
        .merge1_mask   (merge1_mask),
        .fill_request  (fill_request),
        .fill_row      (fill_row),
        .fill_data     (fill_data),
        .fill_grant    (fill_grant),
        .read0_bank    (read0_bank),
        .read1_bank    (read1_bank),
        .read0_data    (read0_data),
        .read1_data    (read1_data),
        .bank_en       (bank_en),
        .bank_write    (bank_write),
        .bank_addr     (bank_addr),
        .bank_wdata    (bank_wdata),
        .bank_rdata    (bank_rdata)
    );

    slice_fill u_fill (
        .clk                 (clk),
        .rst_n               (slice_rst_n),
        .scan_en             (scan_en),
        .bist_busy           (bist_busy),
        .acquire             (acquire),
        .alloc_valid         (alloc_valid),
        .alloc_id            (alloc_id),
        .alloc_line          (alloc_line),
        .alloc_way           (alloc_way),
        .alloc_port          (alloc_port),
        .alloc_core          (alloc_core),
        .alloc_tag           (alloc_tag),
        .alloc_word          (alloc_word),
        .alloc_shared        (alloc_shared),
        .alloc_stale         (alloc_stale),
        .stale_mark          (stale_mark),
        .query0_line         (query0_word[36:3]),
        .query1_line         (query1_word[36:3]),
        .tracker0_line_match (tracker0_line_match),
        .tracker0_set_match  (tracker0_set_match),
        .tracker1_line_match (tracker1_line_match),
        .tracker1_set_match  (tracker1_set_match),
        .tracker_open        (tracker_open),
        .tracker_way         (tracker_way),
        .tracker_read_busy   (tracker_read_busy),
        .fill_room           (fill_room),
        .fill0_rsp_valid     (fill0_rsp_valid),
        .fill0_rsp_data      (fill0_rsp_data),
        .fill0_rsp_core      (fill0_rsp_core),
        .fill0_rsp_tag       (fill0_rsp_tag),
        .fill0_rsp_taken     (fill0_rsp_taken),
        .fill1_rsp_valid     (fill1_rsp_valid),
        .fill1_rsp_data      (fill1_rsp_data),
        .fill1_rsp_core      (fill1_rsp_core),
        .fill1_rsp_tag       (fill1_rsp_tag),
        .fill1_rsp_taken     (fill1_rsp_taken),
        .noc_rd_req_valid    (noc_rd_req_valid),
        .noc_rd_req_ready    (noc_rd_req_ready),
        .noc_rd_req_line     (noc_rd_req_line),
        .noc_rd_req_id       (noc_rd_req_id),
        .noc_rd_rsp_valid    (noc_rd_rsp_valid),
        .noc_rd_rsp_id       (noc_rd_rsp_id),
        .noc_rd_rsp_beat     (noc_rd_rsp_beat),
        .noc_rd_rsp_data     (noc_rd_rsp_data),
        .fill_request        (fill_request),
        .fill_row            (fill_row),
        .fill_data           (fill_data),
        .fill_grant          (fill_grant),
        .fill_urgent         (fill_urgent),
        .line_set_valid      (line_set_valid),
        .line_set_row        (line_set_row),
        .line_set_shared     (line_set_shared)
    );

    slice_wtb #(
        .WTB_DEPTH (WTB_DEPTH)
    ) u_wtb (
        .clk               (clk),
        .rst_n             (slice_rst_n),
        .scan_en           (scan_en),
        .query0_word       (query0_word),
        .query1_word       (query1_word),
        .wtb0_line_match   (wtb0_line_match),
        .wtb0_word_match   (wtb0_word_match),
        .wtb1_line_match   (wtb1_line_match),
        .wtb1_word_match   (wtb1_word_match),
        .wtb_valid         (wtb_valid),
        .wtb_mergeable     (wtb_mergeable),
        .wtb_next          (wtb_next),
        .wtb_room          (wtb_room),
        .wtb_head_valid    (wtb_head_valid),
        .wtb_head_seq      (wtb_head_seq),
        .store0_new        (store0_new),
        .store0_merge      (store0_merge),
        .store0_word       (store0_word),
        .store0_data       (store0_data),
        .store0_mask       (store0_mask),
        .store0_seq        (store0_seq),
        .store0_block      (store0_block),
        .store1_new        (store1_new),
        .store1_merge      (store1_merge),
        .store1_word       (store1_word),
        .store1_data       (store1_data),
        .store1_mask       (store1_mask),
        .store1_seq        (store1_seq),
        .store1_block      (store1_block),
        .tracker_read_busy (tracker_read_busy),
        .noc_wr_req_valid  (noc_wr_req_valid),
        .noc_wr_req_ready  (noc_wr_req_ready),
        .noc_wr_req_word   (noc_wr_req_word),
        .noc_wr_req_data   (noc_wr_req_data),
        .noc_wr_req_mask   (noc_wr_req_mask),
        .noc_wr_ack        (noc_wr_ack)
    );

    slice_sync_port u_sync_port (
        .clk                     (clk),
        .rst_n                   (slice_rst_n),
        .bist_busy               (bist_busy),
        .scan_en                 (scan_en),
        .cluster_sync_req_valid  (cluster_sync_req_valid),
        .cluster_sync_req_ready  (cluster_sync_req_ready),
        .cluster_sync_req_op     (cluster_sync_req_op),
        .cluster_sync_req_addr   (cluster_sync_req_addr),
        .cluster_sync_req_data   (cluster_sync_req_data),
        .cluster_sync_req_cmp    (cluster_sync_req_cmp),
        .cluster_sync_req_acq    (cluster_sync_req_acq),
        .cluster_sync_req_rel    (cluster_sync_req_rel),
        .cluster_sync_req_core   (cluster_sync_req_core),
        .cluster_sync_req_tag    (cluster_sync_req_tag),
        .cluster_sync_rsp_valid  (cluster_sync_rsp_valid),
        .cluster_sync_rsp_data   (cluster_sync_rsp_data),
        .cluster_sync_rsp_status (cluster_sync_rsp_status),
        .cluster_sync_rsp_core   (cluster_sync_rsp_core),
        .cluster_sync_rsp_tag    (cluster_sync_rsp_tag),
        .cluster_wake            (cluster_wake),
        .xbar_req_out_valid      (xbar_req_out_valid),
        .xbar_req_out_ready      (xbar_req_out_ready),
        .xbar_req_out_dest       (xbar_req_out_dest),
        .xbar_req_out_op         (xbar_req_out_op),
        .xbar_req_out_word       (xbar_req_out_word),
        .xbar_req_out_data       (xbar_req_out_data),
        .xbar_req_out_cmp        (xbar_req_out_cmp),
        .xbar_req_out_core       (xbar_req_out_core),
        .xbar_req_out_tag        (xbar_req_out_tag),
        .xbar_rsp_in_valid       (xbar_rsp_in_valid),
        .xbar_rsp_in_data        (xbar_rsp_in_data),
        .xbar_rsp_in_status      (xbar_rsp_in_status),
        .xbar_rsp_in_core        (xbar_rsp_in_core),
        .xbar_rsp_in_tag         (xbar_rsp_in_tag),
        .wake_in                 (wake_in),
        .store_seq_accepted      (store_seq_accepted),
        .store_seq_done          (store_seq_done),
        .acquire                 (acquire)
    );

    slice_home u_home (
        .clk                 (clk),
        .rst_n               (slice_rst_n),
        .bist_busy           (bist_busy),
        .bist_sel            (bist_sel),
        .scan_en             (scan_en),
        .xbar_req_in_valid   (xbar_req_in_valid),
        .xbar_req_in_ready   (xbar_req_in_ready),
        .xbar_req_in_src     (xbar_req_in_src),
        .xbar_req_in_op      (xbar_req_in_op),
        .xbar_req_in_word    (xbar_req_in_word),
        .xbar_req_in_data    (xbar_req_in_data),
        .xbar_req_in_cmp     (xbar_req_in_cmp),
        .xbar_req_in_core    (xbar_req_in_core),
        .xbar_req_in_tag     (xbar_req_in_tag),
        .xbar_rsp_out_valid  (xbar_rsp_out_valid),
        .xbar_rsp_out_ready  (xbar_rsp_out_ready),
        .xbar_rsp_out_dest   (xbar_rsp_out_dest),
        .xbar_rsp_out_data   (xbar_rsp_out_data),
        .xbar_rsp_out_status (xbar_rsp_out_status),
        .xbar_rsp_out_core   (xbar_rsp_out_core),
        .xbar_rsp_out_tag    (xbar_rsp_out_tag),
        .wake_out            (wake_out),
        .home_tag_en         (home_tag_en),
        .home_tag_write      (home_tag_write),
        .home_tag_addr       (home_tag_addr),
        .home_tag_wdata      (home_tag_wdata),
        .home_tag_rdata      (home_tag_rdata),
        .home_value_en       (home_value_en),
        .home_value_write    (home_value_write),
        .home_value_addr     (home_value_addr),
        .home_value_wdata    (home_value_wdata),
        .home_value_rdata    (home_value_rdata),
        .home_waiter_en      (home_waiter_en),
        .home_waiter_write   (home_waiter_write),
        .home_waiter_addr    (home_waiter_addr),
        .home_waiter_wdata   (home_waiter_wdata),
        .home_waiter_rdata   (home_waiter_rdata)
    );

    slice_mbist #(
        .WTB_DEPTH (WTB_DEPTH)
    ) u_mbist (
        .clk               (clk),
        .rst_n             (slice_rst_n),
        .cfg_req_valid     (cfg_req_valid),
        .cfg_req_write     (cfg_req_write),
        .cfg_req_addr      (cfg_req_addr),
        .cfg_req_wdata     (cfg_req_wdata),
        .cfg_rsp_valid     (cfg_rsp_valid),
        .cfg_rsp_rdata     (cfg_rsp_rdata),
        .bist_busy         (bist_busy),
        .bist_sel          (bist_sel),
        .bist_write        (bist_write),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_en_256       (bist_en_256),
        .bist_en_128       (bist_en_128),
        .bist_en_64        (bist_en_64),
        .bank_rdata        (bank_rdata),
        .tag_rdata         ({tag1_rdata, tag0_rdata}),
        .home_tag_rdata    (home_tag_rdata),
        .home_value_rdata  (home_value_rdata),
        .home_waiter_rdata (home_waiter_rdata)
    );

    // data banks, word w of every line in bank w
    ccu_sram_256x64 u_bank0 (
        .clk        (clk),
        .bist_sel   (bist_sel),
        .bist_en    (bist_en_256),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_wdata ({64{bist_data}}),
        .en         (bank_en[0]),
        .write      (bank_write[0]),
        .addr       (bank_addr[7:0]),
        .wdata      (bank_wdata[63:0]),
        .rdata      (bank_rdata[63:0])
    );

    ccu_sram_256x64 u_bank1 (
        .clk        (clk),
        .bist_sel   (bist_sel),
        .bist_en    (bist_en_256),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_wdata ({64{bist_data}}),
        .en         (bank_en[1]),
        .write      (bank_write[1]),
        .addr       (bank_addr[15:8]),
        .wdata      (bank_wdata[127:64]),
        .rdata      (bank_rdata[127:64])
    );

    ccu_sram_256x64 u_bank2 (
        .clk        (clk),
        .bist_sel   (bist_sel),
        .bist_en    (bist_en_256),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_wdata ({64{bist_data}}),
        .en         (bank_en[2]),
        .write      (bank_write[2]),
        .addr       (bank_addr[23:16]),
        .wdata      (bank_wdata[191:128]),
        .rdata      (bank_rdata[191:128])
    );

    ccu_sram_256x64 u_bank3 (
        .clk        (clk),
        .bist_sel   (bist_sel),
        .bist_en    (bist_en_256),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_wdata ({64{bist_data}}),
        .en         (bank_en[3]),
        .write      (bank_write[3]),
        .addr       (bank_addr[31:24]),
        .wdata      (bank_wdata[255:192]),
        .rdata      (bank_rdata[255:192])
    );

    ccu_sram_256x64 u_bank4 (
        .clk        (clk),
        .bist_sel   (bist_sel),
        .bist_en    (bist_en_256),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_wdata ({64{bist_data}}),
        .en         (bank_en[4]),
        .write      (bank_write[4]),
        .addr       (bank_addr[39:32]),
        .wdata      (bank_wdata[319:256]),
        .rdata      (bank_rdata[319:256])
    );

    ccu_sram_256x64 u_bank5 (
        .clk        (clk),
        .bist_sel   (bist_sel),
        .bist_en    (bist_en_256),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_wdata ({64{bist_data}}),
        .en         (bank_en[5]),
        .write      (bank_write[5]),
        .addr       (bank_addr[47:40]),
        .wdata      (bank_wdata[383:320]),
        .rdata      (bank_rdata[383:320])
    );

    ccu_sram_256x64 u_bank6 (
        .clk        (clk),
        .bist_sel   (bist_sel),
        .bist_en    (bist_en_256),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_wdata ({64{bist_data}}),
        .en         (bank_en[6]),
        .write      (bank_write[6]),
        .addr       (bank_addr[55:48]),
        .wdata      (bank_wdata[447:384]),
        .rdata      (bank_rdata[447:384])
    );

    ccu_sram_256x64 u_bank7 (
        .clk        (clk),
        .bist_sel   (bist_sel),
        .bist_en    (bist_en_256),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_wdata ({64{bist_data}}),
        .en         (bank_en[7]),
        .write      (bank_write[7]),
        .addr       (bank_addr[63:56]),
        .wdata      (bank_wdata[511:448]),
        .rdata      (bank_rdata[511:448])
    );

    // tag copies, one per port
    ccu_sram_64x256 u_tag0 (
        .clk        (clk),
        .bist_sel   (bist_sel),
        .bist_en    (bist_en_64),
        .bist_write (bist_write),
        .bist_addr  (bist_addr[5:0]),
        .bist_wdata ({256{bist_data}}),
        .en         (tag0_en),
        .write      (tag0_write),
        .addr       (tag0_addr),
        .wdata      (tag0_wdata),
        .rdata      (tag0_rdata)
    );

    ccu_sram_64x256 u_tag1 (
        .clk        (clk),
        .bist_sel   (bist_sel),
        .bist_en    (bist_en_64),
        .bist_write (bist_write),
        .bist_addr  (bist_addr[5:0]),
        .bist_wdata ({256{bist_data}}),
        .en         (tag1_en),
        .write      (tag1_write),
        .addr       (tag1_addr),
        .wdata      (tag1_wdata),
        .rdata      (tag1_rdata)
    );

    // home table macros
    ccu_sram_128x64 u_home_tag (
        .clk        (clk),
        .bist_sel   (bist_sel),
        .bist_en    (bist_en_128),
        .bist_write (bist_write),
        .bist_addr  (bist_addr[6:0]),
        .bist_wdata ({64{bist_data}}),
        .en         (home_tag_en),
        .write      (home_tag_write),
        .addr       (home_tag_addr),
        .wdata      (home_tag_wdata),
        .rdata      (home_tag_rdata)
    );

    ccu_sram_256x64 u_home_value (
        .clk        (clk),
        .bist_sel   (bist_sel),
        .bist_en    (bist_en_256),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_wdata ({64{bist_data}}),
        .en         (home_value_en),
        .write      (home_value_write),
        .addr       (home_value_addr),
        .wdata      (home_value_wdata),
        .rdata      (home_value_rdata)
    );

    ccu_sram_256x64 u_home_waiter (
        .clk        (clk),
        .bist_sel   (bist_sel),
        .bist_en    (bist_en_256),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_wdata ({64{bist_data}}),
        .en         (home_waiter_en),
        .write      (home_waiter_write),
        .addr       (home_waiter_addr),
        .wdata      (home_waiter_wdata),
        .rdata      (home_waiter_rdata)
    );

endmodule
