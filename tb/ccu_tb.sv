// Leuser-CCU top-level testbench

module ccu_tb;

  import ccu_ref_model_pkg::*;

  // clocks, resets and test inputs
  real period_ns;
  real drive_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic arr_rst_n;
  logic arr_iso;
  logic scan_en;
  logic test_mode;
  logic [52:0] scan_in;
  wire [52:0] scan_out;

  // cache ports
  logic cache_req_valid [6][2];
  wire cache_req_ready [6][2];
  logic cache_req_op [6][2];
  logic [39:0] cache_req_addr [6][2];
  logic [63:0] cache_req_data [6][2];
  logic [7:0] cache_req_mask [6][2];
  logic cache_req_shared [6][2];
  logic [2:0] cache_req_core [6][2];
  logic [3:0] cache_req_tag [6][2];
  wire cache_rsp_valid [6][2];
  wire [63:0] cache_rsp_data [6][2];
  wire [2:0] cache_rsp_core [6][2];
  wire [3:0] cache_rsp_tag [6][2];

  // sync ports and wakes
  logic sync_req_valid [6];
  wire sync_req_ready [6];
  logic [3:0] sync_req_op [6];
  logic [39:0] sync_req_addr [6];
  logic [63:0] sync_req_data [6];
  logic [63:0] sync_req_cmp [6];
  logic sync_req_acq [6];
  logic sync_req_rel [6];
  logic [2:0] sync_req_core [6];
  logic [1:0] sync_req_tag [6];
  wire sync_rsp_valid [6];
  wire [63:0] sync_rsp_data [6];
  wire [1:0] sync_rsp_status [6];
  wire [2:0] sync_rsp_core [6];
  wire [1:0] sync_rsp_tag [6];
  wire [7:0] cluster_wake [6];

  // NoC ports
  wire noc_rd_req_valid [6];
  logic noc_rd_req_ready [6];
  wire [33:0] noc_rd_req_line [6];
  wire [2:0] noc_rd_req_id [6];
  logic noc_rd_rsp_valid [6];
  logic [2:0] noc_rd_rsp_id [6];
  logic noc_rd_rsp_beat [6];
  logic [255:0] noc_rd_rsp_data [6];
  wire noc_wr_req_valid [6];
  logic noc_wr_req_ready [6];
  wire [36:0] noc_wr_req_word [6];
  wire [63:0] noc_wr_req_data [6];
  wire [7:0] noc_wr_req_mask [6];
  logic noc_wr_ack [6];

  // register port
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire reg_error;
  wire reg_ack;

  // fronthaul bus
  logic fronthaul_in_valid;
  logic fronthaul_in_last;
  logic [511:0] fronthaul_in_data;
  wire fronthaul_out_valid;
  wire fronthaul_out_last;
  wire [511:0] fronthaul_out_data;

  ccu dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .arr_rst_n(arr_rst_n),
    .arr_iso(arr_iso),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cluster0_req0_valid(cache_req_valid[0][0]),
    .cluster0_req0_ready(cache_req_ready[0][0]),
    .cluster0_req0_op(cache_req_op[0][0]),
    .cluster0_req0_addr(cache_req_addr[0][0]),
    .cluster0_req0_data(cache_req_data[0][0]),
    .cluster0_req0_mask(cache_req_mask[0][0]),
    .cluster0_req0_shared(cache_req_shared[0][0]),
    .cluster0_req0_core(cache_req_core[0][0]),
    .cluster0_req0_tag(cache_req_tag[0][0]),
    .cluster0_rsp0_valid(cache_rsp_valid[0][0]),
    .cluster0_rsp0_data(cache_rsp_data[0][0]),
    .cluster0_rsp0_core(cache_rsp_core[0][0]),
    .cluster0_rsp0_tag(cache_rsp_tag[0][0]),
    .cluster0_req1_valid(cache_req_valid[0][1]),
    .cluster0_req1_ready(cache_req_ready[0][1]),
    .cluster0_req1_op(cache_req_op[0][1]),
    .cluster0_req1_addr(cache_req_addr[0][1]),
    .cluster0_req1_data(cache_req_data[0][1]),
    .cluster0_req1_mask(cache_req_mask[0][1]),
    .cluster0_req1_shared(cache_req_shared[0][1]),
    .cluster0_req1_core(cache_req_core[0][1]),
    .cluster0_req1_tag(cache_req_tag[0][1]),
    .cluster0_rsp1_valid(cache_rsp_valid[0][1]),
    .cluster0_rsp1_data(cache_rsp_data[0][1]),
    .cluster0_rsp1_core(cache_rsp_core[0][1]),
    .cluster0_rsp1_tag(cache_rsp_tag[0][1]),
    .cluster0_sync_req_valid(sync_req_valid[0]),
    .cluster0_sync_req_ready(sync_req_ready[0]),
    .cluster0_sync_req_op(sync_req_op[0]),
    .cluster0_sync_req_addr(sync_req_addr[0]),
    .cluster0_sync_req_data(sync_req_data[0]),
    .cluster0_sync_req_cmp(sync_req_cmp[0]),
    .cluster0_sync_req_acq(sync_req_acq[0]),
    .cluster0_sync_req_rel(sync_req_rel[0]),
    .cluster0_sync_req_core(sync_req_core[0]),
    .cluster0_sync_req_tag(sync_req_tag[0]),
    .cluster0_sync_rsp_valid(sync_rsp_valid[0]),
    .cluster0_sync_rsp_data(sync_rsp_data[0]),
    .cluster0_sync_rsp_status(sync_rsp_status[0]),
    .cluster0_sync_rsp_core(sync_rsp_core[0]),
    .cluster0_sync_rsp_tag(sync_rsp_tag[0]),
    .cluster0_wake(cluster_wake[0]),
    .noc0_rd_req_valid(noc_rd_req_valid[0]),
    .noc0_rd_req_ready(noc_rd_req_ready[0]),
    .noc0_rd_req_line(noc_rd_req_line[0]),
    .noc0_rd_req_id(noc_rd_req_id[0]),
    .noc0_rd_rsp_valid(noc_rd_rsp_valid[0]),
    .noc0_rd_rsp_id(noc_rd_rsp_id[0]),
    .noc0_rd_rsp_beat(noc_rd_rsp_beat[0]),
    .noc0_rd_rsp_data(noc_rd_rsp_data[0]),
    .noc0_wr_req_valid(noc_wr_req_valid[0]),
    .noc0_wr_req_ready(noc_wr_req_ready[0]),
    .noc0_wr_req_word(noc_wr_req_word[0]),
    .noc0_wr_req_data(noc_wr_req_data[0]),
    .noc0_wr_req_mask(noc_wr_req_mask[0]),
    .noc0_wr_ack(noc_wr_ack[0]),
    .cluster1_req0_valid(cache_req_valid[1][0]),
    .cluster1_req0_ready(cache_req_ready[1][0]),
    .cluster1_req0_op(cache_req_op[1][0]),
    .cluster1_req0_addr(cache_req_addr[1][0]),
    .cluster1_req0_data(cache_req_data[1][0]),
    .cluster1_req0_mask(cache_req_mask[1][0]),
    .cluster1_req0_shared(cache_req_shared[1][0]),
    .cluster1_req0_core(cache_req_core[1][0]),
    .cluster1_req0_tag(cache_req_tag[1][0]),
    .cluster1_rsp0_valid(cache_rsp_valid[1][0]),
    .cluster1_rsp0_data(cache_rsp_data[1][0]),
    .cluster1_rsp0_core(cache_rsp_core[1][0]),
    .cluster1_rsp0_tag(cache_rsp_tag[1][0]),
    .cluster1_req1_valid(cache_req_valid[1][1]),
    .cluster1_req1_ready(cache_req_ready[1][1]),
    .cluster1_req1_op(cache_req_op[1][1]),
    .cluster1_req1_addr(cache_req_addr[1][1]),
    .cluster1_req1_data(cache_req_data[1][1]),
    .cluster1_req1_mask(cache_req_mask[1][1]),
    .cluster1_req1_shared(cache_req_shared[1][1]),
    .cluster1_req1_core(cache_req_core[1][1]),
    .cluster1_req1_tag(cache_req_tag[1][1]),
    .cluster1_rsp1_valid(cache_rsp_valid[1][1]),
    .cluster1_rsp1_data(cache_rsp_data[1][1]),
    .cluster1_rsp1_core(cache_rsp_core[1][1]),
    .cluster1_rsp1_tag(cache_rsp_tag[1][1]),
    .cluster1_sync_req_valid(sync_req_valid[1]),
    .cluster1_sync_req_ready(sync_req_ready[1]),
    .cluster1_sync_req_op(sync_req_op[1]),
    .cluster1_sync_req_addr(sync_req_addr[1]),
    .cluster1_sync_req_data(sync_req_data[1]),
    .cluster1_sync_req_cmp(sync_req_cmp[1]),
    .cluster1_sync_req_acq(sync_req_acq[1]),
    .cluster1_sync_req_rel(sync_req_rel[1]),
    .cluster1_sync_req_core(sync_req_core[1]),
    .cluster1_sync_req_tag(sync_req_tag[1]),
    .cluster1_sync_rsp_valid(sync_rsp_valid[1]),
    .cluster1_sync_rsp_data(sync_rsp_data[1]),
    .cluster1_sync_rsp_status(sync_rsp_status[1]),
    .cluster1_sync_rsp_core(sync_rsp_core[1]),
    .cluster1_sync_rsp_tag(sync_rsp_tag[1]),
    .cluster1_wake(cluster_wake[1]),
    .noc1_rd_req_valid(noc_rd_req_valid[1]),
    .noc1_rd_req_ready(noc_rd_req_ready[1]),
    .noc1_rd_req_line(noc_rd_req_line[1]),
    .noc1_rd_req_id(noc_rd_req_id[1]),
    .noc1_rd_rsp_valid(noc_rd_rsp_valid[1]),
    .noc1_rd_rsp_id(noc_rd_rsp_id[1]),
    .noc1_rd_rsp_beat(noc_rd_rsp_beat[1]),
    .noc1_rd_rsp_data(noc_rd_rsp_data[1]),
    .noc1_wr_req_valid(noc_wr_req_valid[1]),
    .noc1_wr_req_ready(noc_wr_req_ready[1]),
    .noc1_wr_req_word(noc_wr_req_word[1]),
    .noc1_wr_req_data(noc_wr_req_data[1]),
    .noc1_wr_req_mask(noc_wr_req_mask[1]),
    .noc1_wr_ack(noc_wr_ack[1]),
    .cluster2_req0_valid(cache_req_valid[2][0]),
    .cluster2_req0_ready(cache_req_ready[2][0]),
    .cluster2_req0_op(cache_req_op[2][0]),
    .cluster2_req0_addr(cache_req_addr[2][0]),
    .cluster2_req0_data(cache_req_data[2][0]),
    .cluster2_req0_mask(cache_req_mask[2][0]),
    .cluster2_req0_shared(cache_req_shared[2][0]),
    .cluster2_req0_core(cache_req_core[2][0]),
    .cluster2_req0_tag(cache_req_tag[2][0]),
    .cluster2_rsp0_valid(cache_rsp_valid[2][0]),
    .cluster2_rsp0_data(cache_rsp_data[2][0]),
    .cluster2_rsp0_core(cache_rsp_core[2][0]),
    .cluster2_rsp0_tag(cache_rsp_tag[2][0]),
    .cluster2_req1_valid(cache_req_valid[2][1]),
    .cluster2_req1_ready(cache_req_ready[2][1]),
    .cluster2_req1_op(cache_req_op[2][1]),
    .cluster2_req1_addr(cache_req_addr[2][1]),
    .cluster2_req1_data(cache_req_data[2][1]),
    .cluster2_req1_mask(cache_req_mask[2][1]),
    .cluster2_req1_shared(cache_req_shared[2][1]),
    .cluster2_req1_core(cache_req_core[2][1]),
    .cluster2_req1_tag(cache_req_tag[2][1]),
    .cluster2_rsp1_valid(cache_rsp_valid[2][1]),
    .cluster2_rsp1_data(cache_rsp_data[2][1]),
    .cluster2_rsp1_core(cache_rsp_core[2][1]),
    .cluster2_rsp1_tag(cache_rsp_tag[2][1]),
    .cluster2_sync_req_valid(sync_req_valid[2]),
    .cluster2_sync_req_ready(sync_req_ready[2]),
    .cluster2_sync_req_op(sync_req_op[2]),
    .cluster2_sync_req_addr(sync_req_addr[2]),
    .cluster2_sync_req_data(sync_req_data[2]),
    .cluster2_sync_req_cmp(sync_req_cmp[2]),
    .cluster2_sync_req_acq(sync_req_acq[2]),
    .cluster2_sync_req_rel(sync_req_rel[2]),
    .cluster2_sync_req_core(sync_req_core[2]),
    .cluster2_sync_req_tag(sync_req_tag[2]),
    .cluster2_sync_rsp_valid(sync_rsp_valid[2]),
    .cluster2_sync_rsp_data(sync_rsp_data[2]),
    .cluster2_sync_rsp_status(sync_rsp_status[2]),
    .cluster2_sync_rsp_core(sync_rsp_core[2]),
    .cluster2_sync_rsp_tag(sync_rsp_tag[2]),
    .cluster2_wake(cluster_wake[2]),
    .noc2_rd_req_valid(noc_rd_req_valid[2]),
    .noc2_rd_req_ready(noc_rd_req_ready[2]),
    .noc2_rd_req_line(noc_rd_req_line[2]),
    .noc2_rd_req_id(noc_rd_req_id[2]),
    .noc2_rd_rsp_valid(noc_rd_rsp_valid[2]),
    .noc2_rd_rsp_id(noc_rd_rsp_id[2]),
    .noc2_rd_rsp_beat(noc_rd_rsp_beat[2]),
    .noc2_rd_rsp_data(noc_rd_rsp_data[2]),
    .noc2_wr_req_valid(noc_wr_req_valid[2]),
    .noc2_wr_req_ready(noc_wr_req_ready[2]),
    .noc2_wr_req_word(noc_wr_req_word[2]),
    .noc2_wr_req_data(noc_wr_req_data[2]),
    .noc2_wr_req_mask(noc_wr_req_mask[2]),
    .noc2_wr_ack(noc_wr_ack[2]),
    .cluster3_req0_valid(cache_req_valid[3][0]),
    .cluster3_req0_ready(cache_req_ready[3][0]),
    .cluster3_req0_op(cache_req_op[3][0]),
    .cluster3_req0_addr(cache_req_addr[3][0]),
    .cluster3_req0_data(cache_req_data[3][0]),
    .cluster3_req0_mask(cache_req_mask[3][0]),
    .cluster3_req0_shared(cache_req_shared[3][0]),
    .cluster3_req0_core(cache_req_core[3][0]),
    .cluster3_req0_tag(cache_req_tag[3][0]),
    .cluster3_rsp0_valid(cache_rsp_valid[3][0]),
    .cluster3_rsp0_data(cache_rsp_data[3][0]),
    .cluster3_rsp0_core(cache_rsp_core[3][0]),
    .cluster3_rsp0_tag(cache_rsp_tag[3][0]),
    .cluster3_req1_valid(cache_req_valid[3][1]),
    .cluster3_req1_ready(cache_req_ready[3][1]),
    .cluster3_req1_op(cache_req_op[3][1]),
    .cluster3_req1_addr(cache_req_addr[3][1]),
    .cluster3_req1_data(cache_req_data[3][1]),
    .cluster3_req1_mask(cache_req_mask[3][1]),
    .cluster3_req1_shared(cache_req_shared[3][1]),
    .cluster3_req1_core(cache_req_core[3][1]),
    .cluster3_req1_tag(cache_req_tag[3][1]),
    .cluster3_rsp1_valid(cache_rsp_valid[3][1]),
    .cluster3_rsp1_data(cache_rsp_data[3][1]),
    .cluster3_rsp1_core(cache_rsp_core[3][1]),
    .cluster3_rsp1_tag(cache_rsp_tag[3][1]),
    .cluster3_sync_req_valid(sync_req_valid[3]),
    .cluster3_sync_req_ready(sync_req_ready[3]),
    .cluster3_sync_req_op(sync_req_op[3]),
    .cluster3_sync_req_addr(sync_req_addr[3]),
    .cluster3_sync_req_data(sync_req_data[3]),
    .cluster3_sync_req_cmp(sync_req_cmp[3]),
    .cluster3_sync_req_acq(sync_req_acq[3]),
    .cluster3_sync_req_rel(sync_req_rel[3]),
    .cluster3_sync_req_core(sync_req_core[3]),
    .cluster3_sync_req_tag(sync_req_tag[3]),
    .cluster3_sync_rsp_valid(sync_rsp_valid[3]),
    .cluster3_sync_rsp_data(sync_rsp_data[3]),
    .cluster3_sync_rsp_status(sync_rsp_status[3]),
    .cluster3_sync_rsp_core(sync_rsp_core[3]),
    .cluster3_sync_rsp_tag(sync_rsp_tag[3]),
    .cluster3_wake(cluster_wake[3]),
    .noc3_rd_req_valid(noc_rd_req_valid[3]),
    .noc3_rd_req_ready(noc_rd_req_ready[3]),
    .noc3_rd_req_line(noc_rd_req_line[3]),
    .noc3_rd_req_id(noc_rd_req_id[3]),
    .noc3_rd_rsp_valid(noc_rd_rsp_valid[3]),
    .noc3_rd_rsp_id(noc_rd_rsp_id[3]),
    .noc3_rd_rsp_beat(noc_rd_rsp_beat[3]),
    .noc3_rd_rsp_data(noc_rd_rsp_data[3]),
    .noc3_wr_req_valid(noc_wr_req_valid[3]),
    .noc3_wr_req_ready(noc_wr_req_ready[3]),
    .noc3_wr_req_word(noc_wr_req_word[3]),
    .noc3_wr_req_data(noc_wr_req_data[3]),
    .noc3_wr_req_mask(noc_wr_req_mask[3]),
    .noc3_wr_ack(noc_wr_ack[3]),
    .cluster4_req0_valid(cache_req_valid[4][0]),
    .cluster4_req0_ready(cache_req_ready[4][0]),
    .cluster4_req0_op(cache_req_op[4][0]),
    .cluster4_req0_addr(cache_req_addr[4][0]),
    .cluster4_req0_data(cache_req_data[4][0]),
    .cluster4_req0_mask(cache_req_mask[4][0]),
    .cluster4_req0_shared(cache_req_shared[4][0]),
    .cluster4_req0_core(cache_req_core[4][0]),
    .cluster4_req0_tag(cache_req_tag[4][0]),
    .cluster4_rsp0_valid(cache_rsp_valid[4][0]),
    .cluster4_rsp0_data(cache_rsp_data[4][0]),
    .cluster4_rsp0_core(cache_rsp_core[4][0]),
    .cluster4_rsp0_tag(cache_rsp_tag[4][0]),
    .cluster4_req1_valid(cache_req_valid[4][1]),
    .cluster4_req1_ready(cache_req_ready[4][1]),
    .cluster4_req1_op(cache_req_op[4][1]),
    .cluster4_req1_addr(cache_req_addr[4][1]),
    .cluster4_req1_data(cache_req_data[4][1]),
    .cluster4_req1_mask(cache_req_mask[4][1]),
    .cluster4_req1_shared(cache_req_shared[4][1]),
    .cluster4_req1_core(cache_req_core[4][1]),
    .cluster4_req1_tag(cache_req_tag[4][1]),
    .cluster4_rsp1_valid(cache_rsp_valid[4][1]),
    .cluster4_rsp1_data(cache_rsp_data[4][1]),
    .cluster4_rsp1_core(cache_rsp_core[4][1]),
    .cluster4_rsp1_tag(cache_rsp_tag[4][1]),
    .cluster4_sync_req_valid(sync_req_valid[4]),
    .cluster4_sync_req_ready(sync_req_ready[4]),
    .cluster4_sync_req_op(sync_req_op[4]),
    .cluster4_sync_req_addr(sync_req_addr[4]),
    .cluster4_sync_req_data(sync_req_data[4]),
    .cluster4_sync_req_cmp(sync_req_cmp[4]),
    .cluster4_sync_req_acq(sync_req_acq[4]),
    .cluster4_sync_req_rel(sync_req_rel[4]),
    .cluster4_sync_req_core(sync_req_core[4]),
    .cluster4_sync_req_tag(sync_req_tag[4]),
    .cluster4_sync_rsp_valid(sync_rsp_valid[4]),
    .cluster4_sync_rsp_data(sync_rsp_data[4]),
    .cluster4_sync_rsp_status(sync_rsp_status[4]),
    .cluster4_sync_rsp_core(sync_rsp_core[4]),
    .cluster4_sync_rsp_tag(sync_rsp_tag[4]),
    .cluster4_wake(cluster_wake[4]),
    .noc4_rd_req_valid(noc_rd_req_valid[4]),
    .noc4_rd_req_ready(noc_rd_req_ready[4]),
    .noc4_rd_req_line(noc_rd_req_line[4]),
    .noc4_rd_req_id(noc_rd_req_id[4]),
    .noc4_rd_rsp_valid(noc_rd_rsp_valid[4]),
    .noc4_rd_rsp_id(noc_rd_rsp_id[4]),
    .noc4_rd_rsp_beat(noc_rd_rsp_beat[4]),
    .noc4_rd_rsp_data(noc_rd_rsp_data[4]),
    .noc4_wr_req_valid(noc_wr_req_valid[4]),
    .noc4_wr_req_ready(noc_wr_req_ready[4]),
    .noc4_wr_req_word(noc_wr_req_word[4]),
    .noc4_wr_req_data(noc_wr_req_data[4]),
    .noc4_wr_req_mask(noc_wr_req_mask[4]),
    .noc4_wr_ack(noc_wr_ack[4]),
    .cluster5_req0_valid(cache_req_valid[5][0]),
    .cluster5_req0_ready(cache_req_ready[5][0]),
    .cluster5_req0_op(cache_req_op[5][0]),
    .cluster5_req0_addr(cache_req_addr[5][0]),
    .cluster5_req0_data(cache_req_data[5][0]),
    .cluster5_req0_mask(cache_req_mask[5][0]),
    .cluster5_req0_shared(cache_req_shared[5][0]),
    .cluster5_req0_core(cache_req_core[5][0]),
    .cluster5_req0_tag(cache_req_tag[5][0]),
    .cluster5_rsp0_valid(cache_rsp_valid[5][0]),
    .cluster5_rsp0_data(cache_rsp_data[5][0]),
    .cluster5_rsp0_core(cache_rsp_core[5][0]),
    .cluster5_rsp0_tag(cache_rsp_tag[5][0]),
    .cluster5_req1_valid(cache_req_valid[5][1]),
    .cluster5_req1_ready(cache_req_ready[5][1]),
    .cluster5_req1_op(cache_req_op[5][1]),
    .cluster5_req1_addr(cache_req_addr[5][1]),
    .cluster5_req1_data(cache_req_data[5][1]),
    .cluster5_req1_mask(cache_req_mask[5][1]),
    .cluster5_req1_shared(cache_req_shared[5][1]),
    .cluster5_req1_core(cache_req_core[5][1]),
    .cluster5_req1_tag(cache_req_tag[5][1]),
    .cluster5_rsp1_valid(cache_rsp_valid[5][1]),
    .cluster5_rsp1_data(cache_rsp_data[5][1]),
    .cluster5_rsp1_core(cache_rsp_core[5][1]),
    .cluster5_rsp1_tag(cache_rsp_tag[5][1]),
    .cluster5_sync_req_valid(sync_req_valid[5]),
    .cluster5_sync_req_ready(sync_req_ready[5]),
    .cluster5_sync_req_op(sync_req_op[5]),
    .cluster5_sync_req_addr(sync_req_addr[5]),
    .cluster5_sync_req_data(sync_req_data[5]),
    .cluster5_sync_req_cmp(sync_req_cmp[5]),
    .cluster5_sync_req_acq(sync_req_acq[5]),
    .cluster5_sync_req_rel(sync_req_rel[5]),
    .cluster5_sync_req_core(sync_req_core[5]),
    .cluster5_sync_req_tag(sync_req_tag[5]),
    .cluster5_sync_rsp_valid(sync_rsp_valid[5]),
    .cluster5_sync_rsp_data(sync_rsp_data[5]),
    .cluster5_sync_rsp_status(sync_rsp_status[5]),
    .cluster5_sync_rsp_core(sync_rsp_core[5]),
    .cluster5_sync_rsp_tag(sync_rsp_tag[5]),
    .cluster5_wake(cluster_wake[5]),
    .noc5_rd_req_valid(noc_rd_req_valid[5]),
    .noc5_rd_req_ready(noc_rd_req_ready[5]),
    .noc5_rd_req_line(noc_rd_req_line[5]),
    .noc5_rd_req_id(noc_rd_req_id[5]),
    .noc5_rd_rsp_valid(noc_rd_rsp_valid[5]),
    .noc5_rd_rsp_id(noc_rd_rsp_id[5]),
    .noc5_rd_rsp_beat(noc_rd_rsp_beat[5]),
    .noc5_rd_rsp_data(noc_rd_rsp_data[5]),
    .noc5_wr_req_valid(noc_wr_req_valid[5]),
    .noc5_wr_req_ready(noc_wr_req_ready[5]),
    .noc5_wr_req_word(noc_wr_req_word[5]),
    .noc5_wr_req_data(noc_wr_req_data[5]),
    .noc5_wr_req_mask(noc_wr_req_mask[5]),
    .noc5_wr_ack(noc_wr_ack[5]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .reg_ack(reg_ack),
    .fronthaul_in_valid(fronthaul_in_valid),
    .fronthaul_in_last(fronthaul_in_last),
    .fronthaul_in_data(fronthaul_in_data),
    .fronthaul_out_valid(fronthaul_out_valid),
    .fronthaul_out_last(fronthaul_out_last),
    .fronthaul_out_data(fronthaul_out_data)
  );

  // bench records

  typedef struct {
    bit op;
    bit [39:0] addr;
    bit [63:0] data;
    bit [7:0] mask;
    bit shared;
    int core;
    int gap;
    longint not_before;
    int tag;
    int label;
  } cache_item_t;

  typedef struct {
    bit valid;
    bit [39:0] addr;
    int kind;
    bit [63:0] expected;
    int minimum;
    longint accept_cycle;
    int label;
    bit shared;
    int user;
    bit fill_near;
    longint acquired_before;
    longint flushed_before;
  } load_record_t;

  typedef struct {
    bit [3:0] op;
    bit [39:0] addr;
    bit [63:0] data;
    bit [63:0] cmp;
    bit acq;
    bit rel;
    int core;
    int gap;
    longint not_before;
    int tag;
    int label;
    bit release_flag;
    bit wait_on_model;
    bit check;
    bit [63:0] expect_data;
    bit [1:0] expect_status;
  } sync_item_t;

  typedef struct {
    bit valid;
    sync_item_t item;
    longint accept_cycle;
    int release_point;
  } sync_open_t;

  typedef struct {
    bit done;
    bit [63:0] data;
    bit [1:0] status;
    longint accept_cycle;
    longint response_cycle;
  } result_t;

  typedef struct {
    bit [33:0] line;
    bit [2:0] id;
    bit [511:0] words;
    longint due0;
    longint due1;
    bit sent0;
    bit held;
  } noc_read_t;

  typedef struct {
    bit [36:0] word;
    bit [63:0] data;
    bit [7:0] mask;
    longint due;
  } noc_write_t;

  // A request of a cache port, from its acceptance to its last lookup
  typedef struct {
    int k;
    int p;
    int bank;
    bit [36:0] word;
    bit load;
    bit partial;
    bit holds_bank;
    longint accept;
    longint last_lookup;
    longint write_bound;
  } bank_user_t;

  typedef struct {
    int k;
    int p;
    int bank;
    bit [36:0] word;
    longint accept;
    longint lookup;
    int user;
  } late_hit_t;

  ccu_model model;

  // Loop bounds are variables, and test loops carry a pragma, because the
  // simulator would otherwise unroll them into every inlined call.
  int slices;
  int ports;
  int cores;
  int load_tags;
  int sync_tags;
  int trackers;
  string test_name;
  int seed;
  int random_cycles;
  longint cycle;
  bit judge;

  // Queues are kept in associative arrays because the simulator does not
  // grow a queue that is an element of a fixed array.

  // cluster side state
  cache_item_t cache_queue [int][$];
  load_record_t load_open [6][2][8][16];
  bit [15:0] load_tags_busy [6][8];
  int loads_open;
  sync_item_t sync_queue [int][$];
  sync_open_t sync_open [6][8][4];
  bit [3:0] sync_tags_busy [6][8];
  int syncs_open;
  result_t cache_result [int];
  result_t sync_result [int];
  int next_label;
  longint last_activity;

  // NoC and memory side state
  noc_read_t noc_reads [int][$];
  noc_write_t noc_writes [int][$];
  bit [7:0] noc_ids_open [6];
  longint noc_id_free_at [6][8];
  longint noc_last_write_due [6];
  int noc_read_latency_min;
  int noc_read_latency_max;
  int noc_beat_gap_max;
  int noc_read_ready_percent;
  int noc_write_latency_min;
  int noc_write_latency_max;
  int noc_write_ready_percent;
  longint noc_write_stall_until [6];
  bit noc_slow_ack_enable [6];
  bit [36:0] noc_slow_ack_word [6];
  int noc_slow_ack_delay [6];
  longint noc_slow_ack_cycle [6];
  bit noc_hold_enable [6];
  bit [33:0] noc_hold_line [6];
  longint noc_hold_release [6];
  longint noc_last_beat1 [6];

  // fronthaul model
  int fronthaul_percent;
  bit fronthaul_model_ok;
  bit stage1_valid;
  bit stage1_last;
  bit [511:0] stage1_data;
  bit stage1_known;
  bit stage2_valid;
  bit stage2_last;
  bit [511:0] stage2_data;
  bit stage2_known;
  int fronthaul_beats;

  // reset tracking
  bit [3:0] array_history;
  bit [3:0] block_history;
  int reset_edges;
  bit reg_abort;

  // measurement windows
  longint window_start;
  longint window_end;
  int window_cache_responses [6];
  int window_sync_by_home [6];
  int window_sync_by_source [6];
  int window_latency_max;
  int window_bank_accesses [6][8];
  int window_lookups [6][2];
  int window_fills [6];
  int window_misses [6];
  longint last_accept [6];

  // Hit latency. Requests are kept by bank (8k + bank), and the cycles in
  // which each port (2k + p) accepted a request, until the traffic drains,
  // so that each load hit answered late can be judged against every access
  // that could have held its bank.
  bank_user_t bank_users [$];
  int bank_user_list [int][$];
  bit port_accepts [int][longint];
  int word_open_stores [bit [39:0]][$];
  int line_open_loads [bit [36:0]][$];
  bit [1:0] hit_slots [int][longint];
  longint fill_words [int][$];
  late_hit_t late_hits [$];
  int line_reads_open [bit [36:0]];
  longint line_fill_end [bit [36:0]];
  int hit_latency_max;
  int hits_measured;
  int hits_late;
  int hits_excused;
  string hit_latency_where;

  // ready drops seen by a waiting request, counted while a test watches
  bit ready_watch;
  int ready_drops [6][2];
  int ready_drop_runs [6][2];
  bit ready_dropped [6][2];

  // cycles in which a cluster held both cache ports at 0, bit k for cluster k
  bit hold_watch;
  bit [5:0] ports_held [longint];

  // longest run of port 0 ready at 0, for the length of a memory test
  bit busy_watch;
  longint ready_low_since [6];
  int ready_low_longest [6];

  // cycles in which a cache port (2k + p) held ready at 0, while a test traces them
  bit ready_trace;
  longint ready_low_cycles [int][$];

  // Line refetch tracking, keyed by {cluster, line}. An acquire invalidates
  // the cluster's shared lines and a reset or memory test all of its lines,
  // so the next load of such a line must be served by a new NoC read.
  longint acquire_seen [6];
  longint flush_seen [6];
  longint line_read_cycle [bit [36:0]];
  bit line_loaded_shared [bit [36:0]];
  bit line_loaded_private [bit [36:0]];
  int refetch_checked;
  int latency_max_all;

  // random traffic
  bit random_traffic;
  int random_store_percent;
  int random_wide;
  int random_sync_percent;
  bit [63:0] random_state;

  // random numbers
  function automatic bit [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit [511:0] random512();
    bit [511:0] value;
    for (int i = 0; i < 8; i++) value[64*i +: 64] = random64();
    return value;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.01725;
    drive_ns = period_ns / 4.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts at an unrelated phase.
  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // helpers for the cluster side

  function automatic int push_load(int k, int p, int core, bit [39:0] addr, bit shared, int gap = 0, longint not_before = 0);
    cache_item_t item;
    item.op = 1'b0;
    item.addr = addr;
    item.data = 0;
    item.mask = 0;
    item.shared = shared;
    item.core = core;
    item.gap = gap;
    item.not_before = not_before;
    item.tag = -1;
    item.label = next_label++;
    cache_queue[2 * k + p].push_back(item);
    return item.label;
  endfunction

  function automatic int push_store(int k, int p, int core, bit [39:0] addr, bit [63:0] data, bit [7:0] mask, bit shared, int gap = 0, longint not_before = 0);
    cache_item_t item;
    item.op = 1'b1;
    item.addr = addr;
    item.data = data;
    item.mask = mask;
    item.shared = shared;
    item.core = core;
    item.gap = gap;
    item.not_before = not_before;
    item.tag = -1;
    item.label = next_label++;
    cache_queue[2 * k + p].push_back(item);
    return item.label;
  endfunction

  // Store the next version of one of the owner's shared words.
  function automatic int push_shared_store(int k, int p, int core, bit [39:0] addr, int gap = 0, longint not_before = 0);
    return push_store(k, p, core, addr, model.next_shared_value(k, word_of(addr)), 8'hFF, 1'b1, gap, not_before);
  endfunction

  function automatic int push_sync(int k, int core, bit [3:0] op, bit [39:0] addr, bit [63:0] data, bit [63:0] cmp = 0,
                                   bit acq = 0, bit rel = 0, int gap = 0, longint not_before = 0);
    sync_item_t item;
    item.op = op;
    item.addr = addr;
    item.data = data;
    item.cmp = cmp;
    item.acq = acq;
    item.rel = rel;
    item.core = core;
    item.gap = gap;
    item.not_before = not_before;
    item.tag = -1;
    item.label = next_label++;
    item.release_flag = 0;
    item.wait_on_model = 0;
    item.check = 0;
    item.expect_data = 0;
    item.expect_status = 0;
    sync_queue[k].push_back(item);
    return item.label;
  endfunction

  // Expect an exact result for the last request in a sync queue.
  function automatic void expect_last(int k, bit [63:0] data, bit [1:0] status);
    int last;
    last = sync_queue[k].size() - 1;
    sync_queue[k][last].check = 1;
    sync_queue[k][last].expect_data = data;
    sync_queue[k][last].expect_status = status;
  endfunction

  // Publish the owner's stores: a release store of its flag, numbered.
  function automatic int push_release(int k, int core, int gap = 0, longint not_before = 0);
    int label;
    label = push_sync(k, core, OP_STORE, {flag_word(k), 3'b000}, model.next_release(k), 0, 0, 1, gap, not_before);
    sync_queue[k][sync_queue[k].size() - 1].release_flag = 1;
    return label;
  endfunction

  function automatic int push_acquire(int k, int core, int owner, int gap = 0, longint not_before = 0);
    return push_sync(k, core, OP_LOAD, {flag_word(owner), 3'b000}, 0, 0, 1, 0, gap, not_before);
  endfunction

  function automatic bit [39:0] sync_addr(bit [36:0] word);
    return {word, 3'b000};
  endfunction

  function automatic bit queues_empty();
    for (int k = 0; k < slices; k++) begin
      if (sync_queue[k].size() != 0) return 0;
      for (int p = 0; p < ports; p++) if (cache_queue[2 * k + p].size() != 0) return 0;
    end
    return 1;
  endfunction

  function automatic int first_free(bit [15:0] busy, int count);
    for (int i = 0; i < count; i++) if (!busy[i]) return i;
    return -1;
  endfunction

  // sampling at the clock edge

  // Outputs of the array are not judged within three edges of its reset.
  function automatic bit array_quiet();
    return !judge || array_history[2:0] != 3'b111;
  endfunction

  function automatic void check_reset_outputs();
    if (!judge) return;
    if (array_history[1] && array_history[2]) return;
    reset_edges++;
    for (int k = 0; k < slices; k++) begin
      for (int p = 0; p < ports; p++) begin
        if (cache_req_ready[k][p] !== 1'b0) model.fail($sformatf("cluster %0d port %0d ready during reset", k, p));
        if (cache_rsp_valid[k][p] !== 1'b0) model.fail($sformatf("cluster %0d port %0d response during reset", k, p));
      end
      if (sync_req_ready[k] !== 1'b0) model.fail($sformatf("cluster %0d sync ready during reset", k));
      if (sync_rsp_valid[k] !== 1'b0) model.fail($sformatf("cluster %0d sync response during reset", k));
      if (cluster_wake[k] !== 8'd0) model.fail($sformatf("cluster %0d wake during reset", k));
      if (noc_rd_req_valid[k] !== 1'b0) model.fail($sformatf("NoC %0d read request during reset", k));
      if (noc_wr_req_valid[k] !== 1'b0) model.fail($sformatf("NoC %0d write request during reset", k));
    end
  endfunction

  function automatic void accept_cache(int k, int p);
    cache_item_t item;
    load_record_t record;
    bank_user_t user;
    bit [36:0] line_key;
    int bank;
    if (cache_queue[2 * k + p].size() == 0 || cache_queue[2 * k + p][0].tag < 0) begin
      model.fail($sformatf("cluster %0d port %0d accepted a request that was not offered", k, p));
      return;
    end
    item = cache_queue[2 * k + p].pop_front();
    bank = bank_of(item.addr);
    last_activity = cycle;
    last_accept[k] = cycle;
    if (cycle >= window_start && cycle < window_end) begin
      window_lookups[k][p]++;
      if (!item.op || item.mask != 8'hFF) window_bank_accesses[k][bank]++;
      if (item.op) window_bank_accesses[k][bank]++;
    end
    if (cache_result.exists(item.label)) cache_result[item.label].accept_cycle = cycle;

    // every load and every store that writes wants its bank at lookup
    user.k = k;
    user.p = p;
    user.bank = bank;
    user.word = word_of(item.addr);
    user.load = !item.op;
    user.partial = item.op && item.mask != 8'hFF && item.mask != 8'h00;
    user.holds_bank = !item.op || item.mask != 8'h00;
    user.accept = cycle;
    user.last_lookup = -1;
    user.write_bound = -1;
    bank_users.push_back(user);
    port_accepts[2 * k + p][cycle] = 1;
    if (user.holds_bank) bank_user_list[8 * k + bank].push_back(bank_users.size() - 1);
    if (item.op && user.holds_bank) word_open_stores[{3'(k), user.word}].push_back(bank_users.size() - 1);
    if (!item.op) line_open_loads[{3'(k), line_of(item.addr)}].push_back(bank_users.size() - 1);

    if (item.op) begin
      model.cache_store(k, item.addr, item.data, item.mask);
    end else begin
      record.valid = 1;
      record.addr = item.addr;
      model.cache_load(k, item.addr, record.kind, record.expected, record.minimum);
      record.accept_cycle = cycle;
      record.label = item.label;
      record.shared = item.shared;
      record.acquired_before = acquire_seen[k];
      record.flushed_before = flush_seen[k];
      if (item.shared) line_loaded_shared[{3'(k), line_of(item.addr)}] = 1;
      else line_loaded_private[{3'(k), line_of(item.addr)}] = 1;
      record.user = bank_users.size() - 1;

      // A load of a line with a fill open, or one that ended in the last
      // 24 cycles, can still be replayed as a miss.
      line_key = {3'(k), line_of(item.addr)};
      record.fill_near = (line_reads_open.exists(line_key) && line_reads_open[line_key] > 0) ||
                         (line_fill_end.exists(line_key) && cycle - line_fill_end[line_key] <= 24);
      load_open[k][p][item.core][item.tag] = record;
      loads_open++;
    end
  endfunction

  function automatic void accept_sync(int k);
    sync_item_t item;
    if (sync_queue[k].size() == 0 || sync_queue[k][0].tag < 0) begin
      model.fail($sformatf("cluster %0d sync port accepted a request that was not offered", k));
      return;
    end
    item = sync_queue[k].pop_front();
    last_activity = cycle;
    last_accept[k] = cycle;
    sync_open[k][item.core][item.tag].valid = 1;
    sync_open[k][item.core][item.tag].item = item;
    sync_open[k][item.core][item.tag].accept_cycle = cycle;
    sync_open[k][item.core][item.tag].release_point = model.accepted_version[k];
    if (item.release_flag) model.release_accepted(k, item.data);
    syncs_open++;
    if (!sync_result.exists(item.label)) sync_result[item.label] = '{default: 0};
    sync_result[item.label].accept_cycle = cycle;
  endfunction

  function automatic void cache_response(int k, int p);
    load_record_t record;
    int core;
    int tag;
    int latency;
    core = int'(cache_rsp_core[k][p]);
    tag = int'(cache_rsp_tag[k][p]);
    record = load_open[k][p][core][tag];
    last_activity = cycle;
    if (!record.valid) begin
      model.fail($sformatf("cluster %0d port %0d response for core %0d tag %0d, which has no open load", k, p, core, tag));
      return;
    end
    model.cache_response(k, p, record.addr, record.kind, record.expected, record.minimum, cache_rsp_data[k][p]);
    check_refetch(k, p, record);
    latency = int'(cycle - record.accept_cycle);
    if (latency > latency_max_all) latency_max_all = latency;
    if (cycle >= window_start && cycle < window_end) window_cache_responses[k]++;
    load_answered(k, p, record, latency);
    cache_result[record.label] = '{1, cache_rsp_data[k][p], 2'd0, record.accept_cycle, cycle};
    load_open[k][p][core][tag].valid = 0;
    load_tags_busy[k][core][tag] = 0;
    loads_open--;
  endfunction

  // Fail a load that was answered from a line invalidated before it was accepted.
  function automatic void check_refetch(int k, int p, load_record_t record);
    bit [36:0] key;
    longint since;
    key = {3'(k), line_of(record.addr)};
    since = record.flushed_before;
    if (record.shared && !line_loaded_private.exists(key) && record.acquired_before > since) since = record.acquired_before;
    if (since <= 0 || record.accept_cycle <= since) return;
    refetch_checked++;
    if (!line_read_cycle.exists(key) || line_read_cycle[key] <= since) begin
      model.fail($sformatf("cluster %0d port %0d load of %h accepted at cycle %0d hit a line invalidated at cycle %0d, with no NoC read since",
                           k, p, record.addr, record.accept_cycle, since));
    end
  endfunction

  // hit latency figure

  function automatic void note_hit_latency(int k, int p, bit [36:0] word, longint accept, int latency);
    if (accept >= window_start && accept < window_end && latency > window_latency_max) window_latency_max = latency;
    if (latency <= hit_latency_max) return;
    hit_latency_max = latency;
    hit_latency_where = $sformatf("cluster %0d port %0d, load of %h accepted at cycle %0d", k, p, {word, 3'b000}, accept);
  endfunction

  function automatic void bound_last_lookup(int index, longint bound);
    if (bank_users[index].last_lookup < 0 || bound < bank_users[index].last_lookup) bank_users[index].last_lookup = bound;
  endfunction

  // Take an answered load. A hit is looked up seven cycles before its
  // response, a miss earlier.
  function automatic void load_answered(int k, int p, load_record_t record, int latency);
    bit [36:0] line_key;
    late_hit_t late;
    int key;
    if (record.user < 0 || record.user >= bank_users.size()) return;
    line_key = {3'(k), line_of(record.addr)};
    bound_last_lookup(record.user, cycle - 7);
    foreach (line_open_loads[line_key][i]) begin
      if (line_open_loads[line_key][i] == record.user) begin
        line_open_loads[line_key].delete(i);
        break;
      end
    end
    if (record.fill_near || (line_read_cycle.exists(line_key) && line_read_cycle[line_key] >= record.accept_cycle)) return;
    late.k = k;
    late.p = p;
    late.bank = bank_of(record.addr);
    late.word = word_of(record.addr);
    late.accept = record.accept_cycle;
    late.lookup = cycle - 7;
    late.user = record.user;
    key = 8 * k + late.bank;
    if (hit_slots.exists(key) && hit_slots[key].exists(late.lookup)) hit_slots[key][late.lookup] |= 2'(1 << p);
    else hit_slots[key][late.lookup] = 2'(1 << p);
    hits_measured++;
    if (latency <= 7) note_hit_latency(k, p, late.word, late.accept, latency);
    else late_hits.push_back(late);
  endfunction

  // Last cycle in which a request could still have wanted its bank
  function automatic longint last_lookup_of(int index);
    longint last;
    last = bank_users[index].last_lookup;
    if (bank_users[index].write_bound >= 0 && (last < 0 || bank_users[index].write_bound < last)) last = bank_users[index].write_bound;
    if (last < bank_users[index].accept) last = bank_users[index].accept;
    return last;
  endfunction

  // Replay one bank's fill queue against the hits that used the bank, and
  // tell whether a word that waited 16 cycles claimed it between first and
  // last. Stores are left out of the bank's use, so a claim can be missed
  // but is never invented.
  function automatic bit fill_claim(int key, longint first, longint last);
    longint previous_pop;
    longint head;
    longint slot;
    if (!fill_words.exists(key)) return 0;
    previous_pop = -1000;
    foreach (fill_words[key][i]) begin
      head = fill_words[key][i] + 1;
      if (previous_pop + 1 > head) head = previous_pop + 1;
      slot = head;
      while (slot < head + 16 && hit_slots.exists(key) && hit_slots[key].exists(slot - 3)) slot++;
      if (slot < head + 16) begin
        previous_pop = slot;
      end else begin
        // The claim blocks the lookup at head + 16, and the saturated wait claims
        // again three cycles later, so one cycle either side is allowed.
        if (head + 15 <= last && head + 20 >= first) return 1;
        previous_pop = head + 19;
      end
    end
    return 0;
  endfunction

  // Tell whether a request could have been looked up in a cycle from first
  // to last. A port looks up the request that it accepted at the last edge,
  // and a waiting one only in a cycle without a new request.
  function automatic bit lookup_between(int index, longint first, longint last);
    int port_key;
    longint from;
    longint to;
    port_key = 2 * bank_users[index].k + bank_users[index].p;
    from = first < bank_users[index].accept ? bank_users[index].accept : first;
    to = last_lookup_of(index);
    if (to > last) to = last;
    for (longint c = from; c <= to; c++) begin
      if (c == bank_users[index].accept || !port_accepts[port_key].exists(c)) return 1;
    end
    return 0;
  endfunction

  // A late hit met a bank conflict when, in a cycle from its acceptance to
  // its lookup, its bank was taken by an older request of the other port,
  // held for a partial store's merge or claimed by a fill word that had
  // waited. A partial store holds its bank in the two cycles after its lookup.
  function automatic bit bank_conflict(late_hit_t late);
    int key;
    longint first;
    longint last;
    bank_user_t user;
    key = 8 * late.k + late.bank;
    first = late.accept;
    last = late.lookup - 1;
    if (first > last) return 0;
    foreach (bank_user_list[key][i]) begin
      int index;
      index = bank_user_list[key][i];
      if (index == late.user) continue;
      user = bank_users[index];
      if (user.p != late.p && (user.accept < late.accept || (user.accept == late.accept && user.p == 0)) &&
          lookup_between(index, first, last)) return 1;
      if (user.partial && lookup_between(index, first - 2, last - 1)) return 1;
    end
    return fill_claim(key, first, last);
  endfunction

  // Judge the late hits once traffic has drained, then forget the requests.
  function automatic void settle_hit_latency();
    foreach (late_hits[i]) begin
      if (bank_conflict(late_hits[i])) begin
        hits_excused++;
      end else begin
        hits_late++;
        note_hit_latency(late_hits[i].k, late_hits[i].p, late_hits[i].word, late_hits[i].accept,
                         int'(late_hits[i].lookup + 7 - late_hits[i].accept));
      end
    end
    late_hits.delete();
    bank_users.delete();
    bank_user_list.delete();
    port_accepts.delete();
    word_open_stores.delete();
    line_open_loads.delete();
    hit_slots.delete();
    fill_words.delete();
  endfunction

  function automatic void sync_response(int k);
    sync_open_t entry;
    sync_record_t record;
    int core;
    int tag;
    int owner;
    core = int'(sync_rsp_core[k]);
    tag = int'(sync_rsp_tag[k]);
    entry = sync_open[k][core][tag];
    last_activity = cycle;
    if (!entry.valid) begin
      model.fail($sformatf("cluster %0d sync response for core %0d tag %0d, which has no open request", k, core, tag));
      return;
    end
    record.op = entry.item.op;
    record.word = word_of(entry.item.addr);
    record.data = entry.item.data;
    record.cmp = entry.item.cmp;
    record.acq = entry.item.acq;
    record.rel = entry.item.rel;
    record.source = k;
    record.core = core;
    record.result = sync_rsp_data[k];
    record.status = sync_rsp_status[k];
    record.accept_cycle = entry.accept_cycle;
    record.response_cycle = cycle;
    if (entry.item.check && (record.result !== entry.item.expect_data || record.status !== entry.item.expect_status)) begin
      model.fail($sformatf("cluster %0d core %0d %s on word %h returned %h status %0d, expected %h status %0d", k, core,
                           op_name(record.op), record.word, record.result, record.status, entry.item.expect_data, entry.item.expect_status));
    end
    if (record.status == ST_NO_ROOM && record.result != 0) model.fail($sformatf("cluster %0d no_room with data %h", k, record.result));
    model.sync_response(record);
    if (record.acq) acquire_seen[k] = cycle;
    owner = flag_owner(record.word);
    if (record.acq && owner >= 0 && record.status == ST_OK) model.acquire_flag(k, owner, record.result);
    if (record.rel) model.release_done(k, entry.release_point);
    if (cycle >= window_start && cycle < window_end) begin
      window_sync_by_home[home_of(record.word)]++;
      window_sync_by_source[k]++;
    end
    sync_result[entry.item.label] = '{1, record.result, record.status, entry.accept_cycle, cycle};
    sync_open[k][core][tag].valid = 0;
    sync_tags_busy[k][core][tag] = 0;
    syncs_open--;
  endfunction

  function automatic void noc_accept_read(int k);
    noc_read_t read;
    int id;
    id = int'(noc_rd_req_id[k]);
    last_activity = cycle;
    if (noc_ids_open[k][id] || noc_id_free_at[k][id] > cycle) begin
      model.fail($sformatf("NoC %0d read of line %h reuses open id %0d", k, noc_rd_req_line[k], id));
    end
    read.line = noc_rd_req_line[k];
    foreach (noc_writes[k][i]) begin
      if (noc_writes[k][i].word[36:3] == read.line) begin
        model.fail($sformatf("NoC %0d read of line %h accepted before the write of word %h to it was acknowledged", k, read.line, noc_writes[k][i].word));
        break;
      end
    end
    line_read_cycle[{3'(k), read.line}] = cycle;
    if (line_reads_open.exists({3'(k), read.line})) line_reads_open[{3'(k), read.line}]++;
    else line_reads_open[{3'(k), read.line}] = 1;
    if (line_open_loads.exists({3'(k), read.line}) && line_open_loads[{3'(k), read.line}].size() != 0) begin
      bound_last_lookup(line_open_loads[{3'(k), read.line}].pop_front(), cycle - 4);
    end
    read.id = noc_rd_req_id[k];
    for (int w = 0; w < 8; w++) read.words[64*w +: 64] = model.memory_read({read.line, 3'(w)});
    read.due0 = cycle + random_range(noc_read_latency_min, noc_read_latency_max);
    read.due1 = read.due0 + 1 + random_range(0, noc_beat_gap_max);
    read.sent0 = 0;
    read.held = noc_hold_enable[k] && read.line == noc_hold_line[k];
    noc_reads[k].push_back(read);
    noc_ids_open[k][id] = 1;
    if (cycle >= window_start && cycle < window_end) window_misses[k]++;
  endfunction

  function automatic void noc_accept_write(int k);
    noc_write_t write;
    longint due;
    last_activity = cycle;
    due = cycle + random_range(noc_write_latency_min, noc_write_latency_max);
    if (noc_slow_ack_enable[k] && noc_wr_req_word[k] == noc_slow_ack_word[k]) due += noc_slow_ack_delay[k];
    if (due <= noc_last_write_due[k]) due = noc_last_write_due[k] + 1;
    noc_last_write_due[k] = due;
    write.word = noc_wr_req_word[k];
    if (word_open_stores.exists({3'(k), write.word}) && word_open_stores[{3'(k), write.word}].size() != 0) begin
      bank_users[word_open_stores[{3'(k), write.word}].pop_front()].write_bound = cycle - 1;
    end
    if (private_owner(write.word) != k && shared_owner(write.word) != k) begin
      model.fail($sformatf("NoC %0d writes word %h, which cluster %0d never stored", k, write.word, k));
    end

    // A read returns memory as it stands some time after it is accepted, so
    // the slice must hold a write to a line until both beats of its read are in.
    foreach (noc_reads[k][i]) begin
      if (noc_reads[k][i].line == write.word[36:3]) begin
        model.fail($sformatf("NoC %0d write of word %h accepted while the read of its line is open", k, write.word));
        break;
      end
    end
    write.data = noc_wr_req_data[k];
    write.mask = noc_wr_req_mask[k];
    write.due = due;
    noc_writes[k].push_back(write);
  endfunction

  // Check the two fronthaul stages, then advance them past this edge.
  function automatic void fronthaul_edge();
    bit in_reset;
    in_reset = !block_history[0] || !block_history[1] || !block_history[2];
    if (judge && fronthaul_model_ok) begin
      if (fronthaul_out_valid !== stage2_valid) model.fail($sformatf("fronthaul valid %b, expected %b", fronthaul_out_valid, stage2_valid));
      if (stage2_valid && fronthaul_out_last !== stage2_last) model.fail("fronthaul last differs from its input");
      if (stage2_known && fronthaul_out_data !== stage2_data) model.fail($sformatf("fronthaul data differs (valid %b)", stage2_valid));
      if (stage2_valid) fronthaul_beats++;
    end
    // Keep the known beats through rst_n, because neither stage loads data in
    // reset and the output must still show the last beat sent with valid.
    // Beats driven before the first reset are not known.
    if (in_reset) begin
      stage1_valid = 0;
      stage2_valid = 0;
      if (!fronthaul_model_ok) begin
        stage1_known = 0;
        stage2_known = 0;
      end
      fronthaul_model_ok = 1;
      return;
    end
    stage2_valid = stage1_valid;
    if (stage1_valid) begin
      stage2_last = stage1_last;
      stage2_data = stage1_data;
      stage2_known = stage1_known;
    end
    stage1_valid = fronthaul_in_valid;
    if (fronthaul_in_valid) begin
      stage1_last = fronthaul_in_last;
      stage1_data = fronthaul_in_data;
      stage1_known = 1;
    end
  endfunction

  function automatic void sample_edge();
    bit quiet;
    array_history = {array_history[2:0], rst_n & arr_rst_n};
    block_history = {block_history[2:0], rst_n};
    fronthaul_edge();
    check_reset_outputs();
    quiet = array_quiet();
    if (quiet) return;

    // count ready drops under a waiting request
    for (int k = 0; k < slices; k++) begin
      for (int p = 0; p < ports; p++) begin
        if (ready_watch && cache_req_valid[k][p] && !cache_req_ready[k][p]) begin
          ready_drops[k][p]++;
          if (ready_dropped[k][p]) ready_drop_runs[k][p]++;
          ready_dropped[k][p] = 1;
        end else begin
          ready_dropped[k][p] = 0;
        end
      end
    end

    // note clusters that hold both ports
    if (hold_watch) begin
      bit [5:0] held;
      held = 0;
      for (int k = 0; k < slices; k++) held[k] = !cache_req_ready[k][0] && !cache_req_ready[k][1];
      if (held != 0) ports_held[cycle] = held;
    end

    // time ready at 0 on port 0
    if (busy_watch) begin
      for (int k = 0; k < slices; k++) begin
        if (!cache_req_ready[k][0]) begin
          if (ready_low_since[k] == 0) ready_low_since[k] = cycle;
        end else if (ready_low_since[k] != 0) begin
          if (cycle - ready_low_since[k] > ready_low_longest[k]) ready_low_longest[k] = int'(cycle - ready_low_since[k]);
          ready_low_since[k] = 0;
        end
      end
    end

    // log ready at 0 on every cache port
    if (ready_trace) begin
      for (int k = 0; k < slices; k++) begin
        for (int p = 0; p < ports; p++) if (!cache_req_ready[k][p]) ready_low_cycles[2 * k + p].push_back(cycle);
      end
    end

    // accept requests, port 0 ahead of port 1, stores ahead of releases
    for (int k = 0; k < slices; k++) begin
      for (int p = 0; p < ports; p++) begin
        if (cache_req_valid[k][p] && cache_req_ready[k][p]) accept_cache(k, p);
      end
    end
    for (int k = 0; k < slices; k++) begin
      if (sync_req_valid[k] && sync_req_ready[k]) accept_sync(k);
    end

    // responses and wakes
    for (int k = 0; k < slices; k++) begin
      for (int p = 0; p < ports; p++) begin
        if (cache_rsp_valid[k][p]) cache_response(k, p);
      end
      if (sync_rsp_valid[k]) sync_response(k);
      for (int c = 0; c < cores; c++) begin
        if (cluster_wake[k][c]) begin
          model.wake_pulse(8 * k + c, cycle);
          last_activity = cycle;
        end
      end
    end

    // NoC requests
    for (int k = 0; k < slices; k++) begin
      if (noc_rd_req_valid[k] && noc_rd_req_ready[k]) noc_accept_read(k);
      if (noc_wr_req_valid[k] && noc_wr_req_ready[k]) noc_accept_write(k);
      for (int id = 0; id < trackers; id++) begin
        if (noc_ids_open[k][id] && noc_id_free_at[k][id] != 0 && noc_id_free_at[k][id] <= cycle) begin
          noc_ids_open[k][id] = 0;
          noc_id_free_at[k][id] = 0;
        end
      end
    end
  endfunction

  // driving after the edge

  function automatic void drive_noc(int k);
    longint next;
    int pick;
    int beat;
    noc_read_t read;
    next = cycle + 1;
    noc_rd_rsp_valid[k] = 0;
    noc_rd_rsp_id[k] = 3'(random64());
    noc_rd_rsp_beat[k] = 1'(random64());
    noc_wr_ack[k] = 0;
    noc_rd_req_ready[k] = 0;
    noc_wr_req_ready[k] = 0;
    if (array_quiet() && !(judge && array_history[0])) return;

    // held fill released by the test
    foreach (noc_reads[k][i]) begin
      if (noc_reads[k][i].held && noc_hold_release[k] != 0) begin
        noc_reads[k][i].held = 0;
        noc_reads[k][i].due0 = noc_hold_release[k] - 1;
        noc_reads[k][i].due1 = noc_hold_release[k];
        noc_hold_release[k] = 0;
      end
    end

    // one fill beat, oldest due first
    pick = -1;
    beat = 0;
    foreach (noc_reads[k][i]) begin
      read = noc_reads[k][i];
      if (read.held) continue;
      if (!read.sent0 && read.due0 <= next) begin
        pick = i;
        beat = 0;
        break;
      end
      if (read.sent0 && read.due1 <= next) begin
        pick = i;
        beat = 1;
        break;
      end
    end
    if (pick >= 0) begin
      read = noc_reads[k][pick];
      noc_rd_rsp_valid[k] = 1;
      noc_rd_rsp_id[k] = read.id;
      noc_rd_rsp_beat[k] = 1'(beat);
      noc_rd_rsp_data[k] = read.words[256*beat +: 256];
      for (int lane = 0; lane < 4; lane++) fill_words[8 * k + 4 * beat + lane].push_back(next);
      if (beat == 0) begin
        noc_reads[k][pick].sent0 = 1;
        if (noc_reads[k][pick].due1 <= next) noc_reads[k][pick].due1 = next + 1;
      end else begin
        noc_id_free_at[k][read.id] = next + 1;
        noc_last_beat1[k] = next;
        line_reads_open[{3'(k), read.line}]--;
        line_fill_end[{3'(k), read.line}] = next;
        if (next >= window_start && next < window_end) window_fills[k]++;
        noc_reads[k].delete(pick);
      end
    end else begin
      noc_rd_rsp_data[k] = {random64(), random64(), random64(), random64()};
    end

    // acknowledge the oldest write once it is in memory
    if (noc_writes[k].size() != 0 && noc_writes[k][0].due <= next) begin
      model.memory_write(noc_writes[k][0].word, noc_writes[k][0].data, noc_writes[k][0].mask);
      if (noc_slow_ack_enable[k] && noc_writes[k][0].word == noc_slow_ack_word[k]) noc_slow_ack_cycle[k] = next;
      noc_writes[k].pop_front();
      noc_wr_ack[k] = 1;
    end

    // back pressure
    noc_rd_req_ready[k] = chance(noc_read_ready_percent);
    noc_wr_req_ready[k] = chance(noc_write_ready_percent) && next > noc_write_stall_until[k];
  endfunction

  function automatic void drive_cache(int k, int p);
    cache_item_t item;
    int tag;
    cache_req_valid[k][p] = 0;
    cache_req_op[k][p] = 1'(random64());
    cache_req_addr[k][p] = 40'(random64());
    cache_req_data[k][p] = random64();
    cache_req_mask[k][p] = 8'(random64());
    cache_req_shared[k][p] = 1'(random64());
    cache_req_core[k][p] = 3'(random64());
    cache_req_tag[k][p] = 4'(random64());
    if (!judge || cache_queue[2 * k + p].size() == 0) return;
    item = cache_queue[2 * k + p][0];
    if (item.tag < 0) begin
      if (item.not_before > cycle + 1) return;
      if (item.gap > 0) begin
        cache_queue[2 * k + p][0].gap = item.gap - 1;
        return;
      end
      if (item.op) begin
        tag = int'(4'(random64()));
      end else begin
        tag = first_free(load_tags_busy[k][item.core], 16);
        if (tag < 0) return;
        load_tags_busy[k][item.core][tag] = 1;
      end
      cache_queue[2 * k + p][0].tag = tag;
      item.tag = tag;
    end
    cache_req_valid[k][p] = 1;
    cache_req_op[k][p] = item.op;
    cache_req_addr[k][p] = item.addr;
    cache_req_data[k][p] = item.op ? item.data : random64();
    cache_req_mask[k][p] = item.mask;
    cache_req_shared[k][p] = item.shared;
    cache_req_core[k][p] = 3'(item.core);
    cache_req_tag[k][p] = 4'(item.tag);
  endfunction

  function automatic void drive_sync(int k);
    sync_item_t item;
    int tag;
    sync_req_valid[k] = 0;
    sync_req_op[k] = 4'(random64());
    sync_req_addr[k] = 40'(random64());
    sync_req_data[k] = random64();
    sync_req_cmp[k] = random64();
    sync_req_acq[k] = 1'(random64());
    sync_req_rel[k] = 1'(random64());
    sync_req_core[k] = 3'(random64());
    sync_req_tag[k] = 2'(random64());
    if (!judge || sync_queue[k].size() == 0) return;
    item = sync_queue[k][0];
    if (item.tag < 0) begin
      if (item.not_before > cycle + 1) return;
      if (item.gap > 0) begin
        sync_queue[k][0].gap = item.gap - 1;
        return;
      end
      tag = first_free(16'(sync_tags_busy[k][item.core]), 4);
      if (tag < 0) return;
      sync_tags_busy[k][item.core][tag] = 1;
      if (item.wait_on_model) item.data = model.sync_value(word_of(item.addr));
      item.tag = tag;
      sync_queue[k][0] = item;
    end
    sync_req_valid[k] = 1;
    sync_req_op[k] = item.op;
    sync_req_addr[k] = item.addr;
    sync_req_data[k] = item.data;
    sync_req_cmp[k] = item.cmp;
    sync_req_acq[k] = item.acq;
    sync_req_rel[k] = item.rel;
    sync_req_core[k] = 3'(item.core);
    sync_req_tag[k] = 2'(item.tag);
  endfunction

  function automatic void drive_fronthaul();
    bit on;
    on = block_history[1:0] == 2'b11 && rst_n && chance(fronthaul_percent);
    fronthaul_in_valid = on;
    fronthaul_in_last = chance(20);
    fronthaul_in_data = random512();
  endfunction

  function automatic void drive_edge();
    for (int k = 0; k < slices; k++) begin
      drive_noc(k);
      drive_cache(k, 0);
      drive_cache(k, 1);
      drive_sync(k);
    end
    drive_fronthaul();
  endfunction

  // main clock process
  always begin
    @(posedge clk);
    cycle++;
    sample_edge();
    #(drive_ns);
    drive_edge();
  end

  // register port checks
  bit reg_req_seen;
  bit reg_reset_seen;
  always @(posedge reg_clk) begin
    if (judge && rst_n && reg_rst_n && reg_ack && !reg_req && !reg_req_seen) begin
      model.fail("reg_ack raised without reg_req");
    end
    if (judge && reg_reset_seen && reg_ack) model.fail("reg_ack high during reset");
    reg_req_seen = reg_ack ? (reg_req_seen | reg_req) : reg_req;
    reg_reset_seen = !(rst_n && reg_rst_n);
  end

  // waiting at the negative edge, between sampling and the next drive

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_label_cache(int label, int limit = 2000);
    int waited;
    waited = 0;
    while (!(cache_result.exists(label) && cache_result[label].done)) begin
      step();
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("cache request %0d got no response in %0d cycles", label, limit));
        return;
      end
    end
  endtask

  task automatic wait_label_sync(int label, int limit = 2000);
    int waited;
    waited = 0;
    while (!(sync_result.exists(label) && sync_result[label].done)) begin
      step();
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("sync request %0d got no response in %0d cycles", label, limit));
        return;
      end
    end
  endtask

  // Wait until every request is answered, every write acknowledged and the wakes are quiet.
  task automatic drain(int limit = 4000);
    int waited;
    waited = 0;
    forever begin
      step();
      waited++;
      if (queues_empty() && loads_open == 0 && syncs_open == 0 && cycle - last_activity > 16) begin
        bit idle;
        idle = 1;
        for (int k = 0; k < slices; k++) if (noc_reads[k].size() != 0 || noc_writes[k].size() != 0) idle = 0;
        if (idle) begin
          settle_hit_latency();
          break;
        end
      end
      if (waited > limit) begin
        model.fail($sformatf("traffic did not drain in %0d cycles (%0d loads and %0d sync requests open)", limit, loads_open, syncs_open));
        report_open();
        break;
      end
    end
  endtask

  function automatic void report_open();
    int shown;
    shown = 0;
    for (int k = 0; k < slices; k++) begin
      for (int p = 0; p < ports; p++) begin
        if (cache_queue[2 * k + p].size() != 0) $display("  cluster %0d port %0d: %0d requests not accepted", k, p, cache_queue[2 * k + p].size());
        for (int c = 0; c < cores; c++) for (int t = 0; t < load_tags; t++) begin
          if (load_open[k][p][c][t].valid && shown < 10) begin
            $display("  cluster %0d port %0d core %0d tag %0d: load of %h open since cycle %0d", k, p, c, t,
                     load_open[k][p][c][t].addr, load_open[k][p][c][t].accept_cycle);
            shown++;
          end
        end
      end
      if (sync_queue[k].size() != 0) $display("  cluster %0d sync: %0d requests not accepted", k, sync_queue[k].size());
      for (int c = 0; c < cores; c++) for (int t = 0; t < sync_tags; t++) begin
        if (sync_open[k][c][t].valid && shown < 20) begin
          $display("  cluster %0d core %0d tag %0d: %s on %h open since cycle %0d", k, c, t, op_name(sync_open[k][c][t].item.op),
                   sync_open[k][c][t].item.addr, sync_open[k][c][t].accept_cycle);
          shown++;
        end
      end
    end
  endfunction

  // resets

  // Forget everything that the array held. The NoC completes the writes it
  // accepted and drops acknowledges and fill beats, as it is reset with the array.
  function automatic void array_reset_effects();
    settle_hit_latency();
    line_reads_open.delete();
    for (int k = 0; k < slices; k++) begin
      flush_seen[k] = cycle;
      foreach (noc_writes[k][i]) model.memory_write(noc_writes[k][i].word, noc_writes[k][i].data, noc_writes[k][i].mask);
      noc_writes[k].delete();
      noc_reads[k].delete();
      noc_ids_open[k] = 0;
      for (int id = 0; id < trackers; id++) noc_id_free_at[k][id] = 0;
      noc_last_write_due[k] = 0;
      for (int c = 0; c < cores; c++) begin
        load_tags_busy[k][c] = 0;
        sync_tags_busy[k][c] = 0;
        for (int p = 0; p < ports; p++) for (int t = 0; t < load_tags; t++) load_open[k][p][c][t].valid = 0;
        for (int t = 0; t < sync_tags; t++) sync_open[k][c][t].valid = 0;
      end
      for (int p = 0; p < ports; p++) begin
        if (cache_queue[2 * k + p].size() != 0 && cache_queue[2 * k + p][0].tag >= 0 && !cache_queue[2 * k + p][0].op) begin
          load_tags_busy[k][cache_queue[2 * k + p][0].core][cache_queue[2 * k + p][0].tag] = 1;
        end
      end
      if (sync_queue[k].size() != 0 && sync_queue[k][0].tag >= 0) sync_tags_busy[k][sync_queue[k][0].core][sync_queue[k][0].tag] = 1;
    end
    loads_open = 0;
    syncs_open = 0;
    model.array_reset();
  endfunction

  // Assert the chosen resets together and release each after its own length.
  task automatic pulse_resets(bit block, bit array, bit regs, real block_ns = 100.0, real array_ns = 40.0, real regs_ns = 100.0);
    $display("%0.1f ns: reset%s%s%s", $realtime, block ? " rst_n" : "", array ? " arr_rst_n" : "", regs ? " reg_rst_n" : "");
    if (block) rst_n = 0;
    if (array) arr_rst_n = 0;
    if (regs) reg_rst_n = 0;
    if (block || array) array_reset_effects();
    if (block) model.scratch = 0;
    if (block || regs) reg_abort = 1;
    fork
      begin
        if (block) begin
          #(block_ns);
          rst_n = 1;
        end
      end
      begin
        if (array) begin
          #(array_ns);
          arr_rst_n = 1;
        end
      end
      begin
        if (regs) begin
          #(regs_ns);
          reg_rst_n = 1;
        end
      end
    join
    if (block) judge = 1;
  endtask

  // Wait until the array has left reset and its ports may accept again.
  task automatic wait_array_up();
    step(4);
  endtask

  // register host

  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit done);
    int waited;
    done = 0;
    rdata = 0;
    error = 0;
    @(posedge reg_clk);
    #1.0;
    if (reg_abort) return;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_abort) begin
        #1.0;
        reg_req = 0;
        return;
      end
      if (reg_ack) break;
      waited++;
      if (waited > 100) begin
        model.fail($sformatf("register access to %h not acknowledged", addr));
        #1.0;
        reg_req = 0;
        return;
      end
    end
    rdata = reg_rdata;
    error = reg_error;
    if (write && rdata !== 32'd0) model.fail($sformatf("register write to %h returned data %h", addr, rdata));
    #1.0;
    reg_req = 0;
    reg_addr = 12'(random64());
    reg_wdata = 32'(random64());
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_abort) return;
      if (!reg_ack) break;
      waited++;
      if (waited > 100) begin
        model.fail($sformatf("reg_ack for %h did not fall", addr));
        return;
      end
    end
    done = 1;
  endtask

  // Restart the host after its reset, with reg_req low for a cycle.
  task automatic reg_restart();
    reg_req = 0;
    wait (rst_n && reg_rst_n);
    repeat (2) @(posedge reg_clk);
    reg_abort = 0;
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] rdata, output bit error);
    bit done;
    reg_access(0, addr, 0, rdata, error, done);
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] data, bit error);
    bit [31:0] rdata;
    bit got_error;
    bit done;
    reg_access(0, addr, 0, rdata, got_error, done);
    if (!done) return;
    if (rdata !== data || got_error !== error) begin
      model.fail($sformatf("register read of %h returned %h error %b, expected %h error %b", addr, rdata, got_error, data, error));
    end
  endtask

  task automatic reg_write_expect(bit [11:0] addr, bit [31:0] data, bit error);
    bit [31:0] rdata;
    bit got_error;
    bit done;
    reg_access(1, addr, data, rdata, got_error, done);
    if (!done) return;
    if (got_error !== error) model.fail($sformatf("register write of %h returned error %b, expected %b", addr, got_error, error));
    if (done && addr == {TARGET_TOP, REG_SCRATCH, 2'b00}) model.scratch = data;
  endtask

  function automatic bit [11:0] reg_address(int target, bit [5:0] register);
    return {4'(target), register, 2'b00};
  endfunction

  // Check SLICE_ID, accepting any legal buffer depth.
  task automatic check_slice_id(int k, output int depth);
    bit [31:0] rdata;
    bit error;
    reg_read(reg_address(k, REG_SLICE_ID), rdata, error);
    depth = int'(rdata[7:0]);
    if (error || rdata[31:8] !== {SLICE_ID_CODE, 8'd8} || depth < 4 || depth > 12) begin
      model.fail($sformatf("SLICE_ID of slice %0d reads %h error %b", k, rdata, error));
    end
  endtask

  // NoC settings

  task automatic noc_defaults();
    noc_read_latency_min = 4;
    noc_read_latency_max = 30;
    noc_beat_gap_max = 3;
    noc_read_ready_percent = 85;
    noc_write_latency_min = 2;
    noc_write_latency_max = 30;
    noc_write_ready_percent = 80;
    for (int k = 0; k < slices; k++) begin
      noc_write_stall_until[k] = 0;
      noc_slow_ack_enable[k] = 0;
      noc_hold_enable[k] = 0;
      noc_hold_release[k] = 0;
    end
  endtask

  task automatic noc_fast();
    noc_read_latency_min = 3;
    noc_read_latency_max = 8;
    noc_beat_gap_max = 1;
    noc_read_ready_percent = 100;
    noc_write_latency_min = 2;
    noc_write_latency_max = 6;
    noc_write_ready_percent = 100;
  endtask

  // random traffic

  // Private lines of the random traffic: four hot sets of eight lines each,
  // and with +wide=1 half of the lines over all 64 sets.
  function automatic bit [39:0] random_private(int k);
    int line;
    if (random_wide && chance(50)) line = random_range(0, 63) + 64 * random_range(0, 5);
    else line = random_range(0, 3) + 64 * random_range(0, 7);
    return private_addr(k, line, random_range(0, 7));
  endfunction

  function automatic bit [39:0] random_shared(int owner);
    if (random_wide && chance(50)) return shared_addr(owner, random_range(0, 63), random_range(0, 7));
    return shared_addr(owner, random_range(0, 5), random_range(0, 7));
  endfunction

  // Two pool words in each home, in different sets, so that no set overflows.
  // With +wide=1 twelve more carry word bit 14, two in each home, and share
  // each home set with at most one word of the first group.
  function automatic bit [36:0] pool_word(int index);
    if (index >= 12) return 37'h20_4000 + 37'(index - 12);
    return 37'h20_0000 + 37'(6 * (index / 6) + index % 6);
  endfunction

  function automatic void random_cache_item(int k, int p);
    int choice;
    int owner;
    bit [39:0] addr;
    bit [7:0] mask;
    int core;
    int gap;
    core = random_range(0, 7);
    gap = chance(70) ? 0 : random_range(1, 3);
    if (chance(random_store_percent)) begin
      if (p == 0 && chance(25)) begin
        void'(push_shared_store(k, p, core, random_shared(k), gap));
      end else begin
        choice = random_range(0, 9);
        mask = choice == 0 ? 8'h00 : choice < 5 ? 8'hFF : 8'(random64());
        addr = random_private(k);
        void'(push_store(k, p, core, addr, random64(), mask, addr[6], gap));
      end
    end else begin
      choice = random_range(0, 9);
      if (choice < 5) begin
        addr = random_private(k);
        void'(push_load(k, p, core, addr, addr[6], gap));
      end else if (choice < 7) begin
        void'(push_load(k, p, core, random_shared(k), 1, gap));
      end else begin
        owner = (k + random_range(1, 5)) % 6;
        void'(push_load(k, p, core, random_shared(owner), 1, gap));
      end
    end
  endfunction

  function automatic void random_sync_item(int k);
    int choice;
    int core;
    int gap;
    bit [3:0] op;
    bit [36:0] word;
    core = random_range(0, 7);
    gap = chance(50) ? 0 : random_range(1, 4);
    choice = random_range(0, 99);
    if (choice < 10) begin
      void'(push_release(k, core, gap));
    end else if (choice < 22) begin
      void'(push_acquire(k, core, (k + random_range(1, 5)) % 6, gap));
    end else begin
      word = pool_word(random_range(0, random_wide ? 23 : 11));
      choice = random_range(0, 99);
      op = choice < 2 ? 4'(random_range(14, 15)) : choice < 6 ? OP_FREE : choice < 20 ? OP_WAIT : 4'(random_range(0, 11));
      void'(push_sync(k, core, op, sync_addr(word), chance(50) ? 64'(random_range(0, 7)) : random64(),
                      64'(random_range(0, 3)), chance(10), chance(10), gap));
      if (op == OP_WAIT && chance(80)) sync_queue[k][sync_queue[k].size() - 1].wait_on_model = 1;
    end
  endfunction

  // The model handle is checked because a random start state may set the flags.
  always @(negedge clk) begin
    if (model != null && random_traffic && judge) begin
      for (int k = 0; k < slices; k++) begin
        for (int p = 0; p < ports; p++) if (cache_queue[2 * k + p].size() < 3) random_cache_item(k, p);
        if (sync_queue[k].size() < 2 && chance(random_sync_percent)) random_sync_item(k);
      end
    end
  end

  task automatic run_random(int cycles);
    random_traffic = 1;
    step(cycles);
    random_traffic = 0;
  endtask

  // measurement windows

  task automatic open_window(int delay, int length);
    window_start = cycle + delay;
    window_end = window_start + length;
    window_latency_max = 0;
    for (int k = 0; k < slices; k++) begin
      window_cache_responses[k] = 0;
      window_sync_by_home[k] = 0;
      window_sync_by_source[k] = 0;
      window_fills[k] = 0;
      window_misses[k] = 0;
      for (int p = 0; p < ports; p++) window_lookups[k][p] = 0;
      for (int b = 0; b < cores; b++) window_bank_accesses[k][b] = 0;
    end
  endtask

  function automatic real window_cycles();
    return real'(window_end - window_start);
  endfunction

  // workload

  // Hot sync lines: two in each home.
  function automatic bit [36:0] hot_word(int home, int index);
    return 37'h3_0000 + 37'(6 * index + home);
  endfunction

  task automatic warm_up(int lines);
    for (int k = 0; k < slices; k++) begin
      for (int line = 0; line < lines; line++) void'(push_load(k, line % 2, line % 8, private_addr(k, line, 0), 0));
      /* verilator unroll_disable */
      for (int i = 0; i < 2; i++) begin
        void'(push_sync(k, i, OP_STORE, sync_addr(hot_word(k, i)), 64'(1000 * k + i)));
      end
    end
    drain();
  endtask

  // Loads on both ports every cycle, on different banks of warm lines, and one
  // atomic per source per cycle with the homes of each cycle a permutation.
  task automatic push_hit_stream(int count, int miss_every, int store_every, int stream_base);
    int miss_count;
    miss_count = 0;
    for (int k = 0; k < slices; k++) begin
      for (int i = 0; i < count; i++) begin
        for (int p = 0; p < ports; p++) begin
          int line;
          int bank;
          bank = (i + 4 * p) % 8;
          line = (i + 3 * p) % 8;
          if (miss_every != 0 && i % miss_every == miss_every - 1) begin
            int stream;
            stream = stream_base + 2 * i + p;
            void'(push_load(k, p, i % 8, private_addr(k, 8 + stream % 56 + 64 * (1 + stream / 56), bank), 0));
          end else if (store_every != 0 && p == 1 && i % store_every == store_every - 1) begin
            void'(push_store(k, p, i % 8, private_addr(k, line, bank), random64(), 8'hFF, 0));
          end else begin
            void'(push_load(k, p, i % 8, private_addr(k, line, bank), 0));
          end
        end
        void'(push_sync(k, i % 8, OP_ADD, sync_addr(hot_word((k + i) % 6, (i / 6) % 2)), 1));
      end
    end
  endtask

  task automatic test_workload();
    real lowest;
    real rate;
    real bank_rate;
    real tag_rate;
    real home_rate;
    int sum;
    noc_defaults();
    noc_fast();
    fronthaul_percent = 50;
    warm_up(8);

    // throughput window
    $display("%0.1f ns: throughput window", $realtime);
    push_hit_stream(340, 0, 0, 0);
    open_window(40, 256);
    step(300);
    lowest = 1.0e9;
    for (int k = 0; k < slices; k++) begin
      rate = real'(window_cache_responses[k]) / window_cycles();
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE hits_per_cycle %0.3f", lowest);
    lowest = 1.0e9;
    for (int h = 0; h < slices; h++) begin
      rate = real'(window_sync_by_home[h]) / window_cycles();
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE atomics_per_cycle %0.3f", lowest);
    drain();
    $display("  longest load hit without a bank conflict in the window: %0d cycles", window_latency_max);

    // peak window
    $display("%0.1f ns: peak window", $realtime);
    noc_read_latency_min = 8;
    noc_read_latency_max = 24;
    noc_beat_gap_max = 2;
    fronthaul_percent = 100;
    push_hit_stream(300, 8, 16, 0);
    open_window(40, 200);
    step(40);
    $display("FIGURE peak_start_ns %0.1f", $realtime);
    step(200);
    $display("FIGURE peak_end_ns %0.1f", $realtime);

    // Data banks: every load and partial store reads its bank, every store
    // writes it, and each fill writes one word into every bank.
    bank_rate = 0.0;
    for (int k = 0; k < slices; k++) for (int b = 0; b < cores; b++) begin
      rate = real'(window_bank_accesses[k][b] + window_fills[k]) / window_cycles();
      if (rate > bank_rate) bank_rate = rate;
    end
    // Home values: every atomic reads and writes its line at most once.
    home_rate = 0.0;
    for (int h = 0; h < slices; h++) begin
      rate = real'(window_sync_by_home[h]) / window_cycles();
      if (rate > home_rate) home_rate = rate;
    end
    if (home_rate > bank_rate) bank_rate = home_rate;
    $display("FIGURE sram_rate_256x64 %0.3f", bank_rate);
    // Tag copies: each lookup reads its own port's copy and each miss writes both.
    tag_rate = 0.0;
    for (int k = 0; k < slices; k++) for (int p = 0; p < ports; p++) begin
      rate = real'(window_lookups[k][p] + window_misses[k]) / window_cycles();
      if (rate > tag_rate) tag_rate = rate;
    end
    if (tag_rate > 1.0) tag_rate = 1.0;
    $display("FIGURE sram_rate_64x256 %0.3f", tag_rate);
    // Home tags: one tag word read for each atomic.
    $display("FIGURE sram_rate_128x64 %0.3f", home_rate);
    sum = 0;
    for (int k = 0; k < slices; k++) sum += window_fills[k];
    $display("%0.1f ns: peak window had %0d fills and %0d fronthaul beats so far", $realtime, sum, fronthaul_beats);
    fronthaul_percent = 50;
    drain();
    $display("  longest load hit without a bank conflict in the window: %0d cycles", window_latency_max);
  endtask

  // sync rates

  function automatic bit [36:0] distinct_word(int home, int index);
    return 37'h4_0000 + 37'(6 * index + home);
  endfunction

  task automatic test_sync_rates();
    real lowest;
    real rate;
    real sum;
    noc_defaults();
    warm_up(0);

    // allocate 64 lines in each home, one in each of 64 sets
    for (int k = 0; k < slices; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 64; i++) void'(push_sync(k, i % 8, OP_STORE, sync_addr(distinct_word(k, i)), 64'(i)));
    end
    drain();

    // Hold waiters on four lines of every home while the streams below run.
    // Eight new lines go back to back, so the waits take the upper entries.
    for (int h = 0; h < slices; h++) begin
      for (int j = 0; j < 8; j++) begin
        void'(push_sync(h, j, j < 4 ? OP_STORE : OP_WAIT, sync_addr(distinct_word(h, 64 + j)), j < 4 ? 64'(j + 1) : 64'd0));
        expect_last(h, 0, j < 4 ? ST_OK : ST_REGISTERED);
      end
    end
    drain();

    // distinct lines, far apart in time, homes a permutation
    $display("%0.1f ns: atomics on distinct lines", $realtime);
    for (int k = 0; k < slices; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 300; i++) begin
        void'(push_sync(k, i % 8, OP_ADD, sync_addr(distinct_word((k + i) % 6, (i + 11 * k) % 64)), 64'(k + 1)));
      end
    end
    open_window(60, 200);
    step(260);
    lowest = 1.0e9;
    for (int h = 0; h < slices; h++) begin
      rate = real'(window_sync_by_home[h]) / window_cycles();
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE distinct_atomics_per_cycle %0.3f", lowest);
    for (int h = 0; h < slices; h++) begin
      rate = real'(window_sync_by_home[h]) / window_cycles();
      if (rate < 0.5) model.fail($sformatf("home %0d served %0.3f atomics per cycle on distinct lines, below one per two cycles", h, rate));
    end
    drain();

    // One line takes every third atomic of a home among a stream of
    // distinct lines, which keeps the other buffer entries dirty, so entries
    // change lines while older operations on them are in flight.
    $display("%0.1f ns: a hot line among distinct lines", $realtime);
    for (int k = 0; k < slices; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 480; i++) begin
        int index;
        index = (i / 6) % 3 == 0 ? 7 : 8 + (7 * (i / 6) + k) % 56;
        void'(push_sync(k, i % 8, OP_ADD, sync_addr(distinct_word((k + i) % 6, index)), 64'(i + 1)));
      end
    end
    open_window(150, 200);
    step(350);
    lowest = 1.0e9;
    for (int h = 0; h < slices; h++) begin
      rate = real'(window_sync_by_home[h]) / window_cycles();
      if (rate < lowest) lowest = rate;
    end
    $display("  lowest home served %0.3f atomics per cycle", lowest);
    drain();

    // Register waiters on sixteen more lines of every home, back to back.
    // The stream below rotates over the last eight, which all fit in the
    // write-back buffer only once the entries of the first eight have drained.
    $display("%0.1f ns: atomics rotating over eight buffered lines with waiters", $realtime);
    for (int h = 0; h < slices; h++) begin
      for (int j = 0; j < 16; j++) begin
        void'(push_sync(h, j % 8, OP_WAIT, sync_addr(distinct_word(h, 72 + j)), 0));
        expect_last(h, 0, ST_REGISTERED);
      end
    end
    drain();

    // Add zero, so the value and the waiters stay
    for (int k = 0; k < slices; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 300; i++) begin
        void'(push_sync(k, i % 8, OP_ADD, sync_addr(distinct_word((k + i) % 6, 80 + i % 8)), 0));
      end
    end
    open_window(60, 200);
    step(260);
    lowest = 1.0e9;
    for (int h = 0; h < slices; h++) begin
      rate = real'(window_sync_by_home[h]) / window_cycles();
      if (rate < lowest) lowest = rate;
      if (rate < 1.0) model.fail($sformatf("home %0d served %0.3f atomics per cycle on eight buffered lines, below one per cycle", h, rate));
    end
    $display("  lowest home served %0.3f atomics per cycle", lowest);
    drain();

    // wake the held waiters
    for (int h = 0; h < slices; h++) begin
      for (int j = 4; j < 8; j++) void'(push_sync(h, j, OP_FREE, sync_addr(distinct_word(h, 64 + j)), 0));
      for (int j = 0; j < 16; j++) void'(push_sync(h, j % 8, OP_FREE, sync_addr(distinct_word(h, 72 + j)), 0));
    end
    drain();

    // hot lines, homes drawn at random
    $display("%0.1f ns: requests to uniformly spread homes", $realtime);
    for (int k = 0; k < slices; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 300; i++) begin
        void'(push_sync(k, i % 8, OP_ADD, sync_addr(hot_word(random_range(0, 5), i % 2)), 64'(1)));
      end
    end
    open_window(40, 200);
    step(240);
    sum = 0.0;
    for (int k = 0; k < slices; k++) sum += real'(window_sync_by_source[k]) / window_cycles();
    $display("FIGURE uniform_requests_per_source_cycle %0.3f", sum / 6.0);
    drain();
  endtask

  // A conflict-free load hit must return within seven cycles.
  function automatic void expect_fast_hit(int label, string what);
    int latency;
    if (!cache_result.exists(label) || !cache_result[label].done) begin
      model.fail($sformatf("%s: load got no response", what));
      return;
    end
    latency = int'(cache_result[label].response_cycle - cache_result[label].accept_cycle);
    if (latency > 7) model.fail($sformatf("%s: hit returned after %0d cycles", what, latency));
  endfunction

  // Two misses in one set on different lines, the second accepted one to
  // three cycles after the first, on either port. The second is looked up
  // in the cycles around the first's tag write, so it reads the row before
  // the write and must be replayed. Otherwise its own allocation writes the
  // old tag back over the first line. Both lines must then hit.
  // Each cluster takes another set, set 63 among them, so that every bit of
  // the set is 1 in some cluster and 0 in another.
  task automatic misses_around_tag_write();
    int labels [6][2];
    int sets [6] = '{63, 54, 45, 36, 27, 18};
    int first_port;
    int second_port;
    int distance;
    longint start;
    /* verilator unroll_disable */
    for (int round = 0; round < 12; round++) begin
      distance = 1 + round / 4;
      second_port = round % 2;
      first_port = (round / 2) % 2 == 0 ? 1 - second_port : second_port;
      start = cycle + 4;
      for (int k = 0; k < slices; k++) begin
        void'(push_load(k, first_port, 0, private_addr(k, 64 * (40 + 2 * round) + sets[k], 0), 0, 0, start));
        void'(push_load(k, second_port, 1, private_addr(k, 64 * (41 + 2 * round) + sets[k], 1), 0, 0, start + distance));
      end
      drain();

      // load both lines again
      for (int k = 0; k < slices; k++) begin
        for (int j = 0; j < 2; j++) labels[k][j] = push_load(k, j, 2 + j, private_addr(k, 64 * (40 + 2 * round + j) + sets[k], 2 + j), 0);
      end
      drain();
      $display("  misses %0d cycles apart on ports %0d and %0d, both lines loaded again from cycle %0d", distance, first_port, second_port,
               cache_result[labels[0][0]].accept_cycle);
      for (int k = 0; k < slices; k++) begin
        for (int j = 0; j < 2; j++) begin
          expect_fast_hit(labels[k][j], $sformatf("cluster %0d set %0d, line %0d of two misses %0d cycles apart on ports %0d and %0d", k, sets[k],
                                                  j + 1, distance, first_port, second_port));
        end
      end
    end
  endtask

  // Fill the four ways of one set through each port, the last way with a
  // shared line, and let an acquire drop that line. The next miss in the set
  // must take the empty way, although the LRU order names another, so the
  // three remaining lines and the new one all hit.
  task automatic four_way_sets();
    int labels [6][2][4];
    int line;
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < slices; k++) begin
        for (int p = 0; p < ports; p++) void'(push_load(k, p, t, private_addr(k, 44 + p + 64 * t, t), t == 3));
      end
      drain();
    end
    for (int k = 0; k < slices; k++) void'(push_acquire(k, 0, (k + 1) % 6));
    drain();
    for (int k = 0; k < slices; k++) begin
      for (int p = 0; p < ports; p++) void'(push_load(k, p, 4, private_addr(k, 44 + p + 64 * 4, 0), 0));
    end
    drain();
    for (int k = 0; k < slices; k++) begin
      for (int p = 0; p < ports; p++) begin
        for (int t = 0; t < 4; t++) begin
          line = 44 + p + 64 * (t == 3 ? 4 : t);
          labels[k][p][t] = push_load(k, p, 4 + t, private_addr(k, line, 4 * p + t), 0, 3);
        end
      end
    end
    drain();
    for (int k = 0; k < slices; k++) begin
      for (int p = 0; p < ports; p++) begin
        for (int t = 0; t < 4; t++) expect_fast_hit(labels[k][p][t], $sformatf("cluster %0d port %0d, line %0d of a set with an emptied way", k, p, t));
      end
    end
  endtask

  // A store with mask 0 uses no bank, so a hit on its bank from either port,
  // in the same cycle or the next two, meets no conflict.
  task automatic null_store_hits();
    int labels [6][2];
    longint when;
    for (int k = 0; k < slices; k++) begin
      void'(push_load(k, 0, 0, private_addr(k, 24, 0), 0));
      void'(push_load(k, 1, 1, private_addr(k, 25, 0), 0));
    end
    drain();
    /* verilator unroll_disable */
    for (int shape = 0; shape < 8; shape++) begin
      int store_port;
      int load_port;
      int delay;
      int bank;
      store_port = shape % 2;
      load_port = shape < 4 ? 1 - store_port : store_port;
      delay = shape < 4 ? shape / 2 : 1 + (shape - 4) / 2;
      bank = shape;
      when = cycle + 6;
      for (int k = 0; k < slices; k++) begin
        void'(push_store(k, store_port, 2, private_addr(k, 24, bank), random64(), 8'h00, 0, 0, when));
        labels[k][0] = push_load(k, load_port, 3, private_addr(k, 25, bank), 0, 0, when + delay);
        labels[k][1] = push_load(k, load_port, 4, private_addr(k, 24, (bank + 3) % 8), 0, 0, when + delay + 1);
      end
      drain();
      for (int k = 0; k < slices; k++) begin
        for (int i = 0; i < 2; i++) begin
          expect_fast_hit(labels[k][i], $sformatf("cluster %0d port %0d after a null store on port %0d", k, load_port, store_port));
        end
      end
    end
  endtask

  // One port loads a warm line in every cycle for 120 cycles, with two misses
  // in the stream. Each fill response must take a slot while the stream runs.
  // A miss may cost the port two cycles of ready, one for its tag write and
  // one for its fill response, but never two in a row.
  task automatic fills_in_long_streams();
    int miss_labels [6][2];
    int last_hit [6];
    int line;
    for (int k = 0; k < slices; k++) for (int p = 0; p < ports; p++) void'(push_load(k, p, 0, private_addr(k, 904 + p, 0), 0));
    drain();
    noc_read_latency_min = 12;
    noc_read_latency_max = 20;
    for (int p = 0; p < ports; p++) begin
      for (int k = 0; k < slices; k++) begin
        ready_drops[k][p] = 0;
        ready_drop_runs[k][p] = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < 120; i++) begin
          if (i == 3 || i == 50) begin
            line = 906 + p + 64 * (i / 50);
            miss_labels[k][i / 50] = push_load(k, p, 7, private_addr(k, line, 2), 0);
          end else begin
            last_hit[k] = push_load(k, p, i % 7, private_addr(k, 904 + p, i % 8), 0);
          end
        end
      end
      ready_watch = 1;
      drain();
      ready_watch = 0;

      // check each port of each slice
      for (int k = 0; k < slices; k++) begin
        for (int m = 0; m < 2; m++) begin
          if (cache_result[miss_labels[k][m]].response_cycle > cache_result[last_hit[k]].accept_cycle) begin
            model.fail($sformatf("cluster %0d port %0d: miss answered at cycle %0d, after the hit stream ended at cycle %0d", k, p,
                                 cache_result[miss_labels[k][m]].response_cycle, cache_result[last_hit[k]].accept_cycle));
          end
        end
        $display("  cluster %0d port %0d: ready dropped in %0d cycles, %0d back to back", k, p, ready_drops[k][p], ready_drop_runs[k][p]);
        if (ready_drops[k][p] > 4 || ready_drop_runs[k][p] != 0) begin
          model.fail($sformatf("cluster %0d port %0d: ready dropped in %0d cycles (%0d of them back to back) for two fill responses", k, p,
                               ready_drops[k][p], ready_drop_runs[k][p]));
        end
      end
    end
    noc_fast();
  endtask

  // Port 0 loads bank 4 in every cycle while port 1 misses on sixteen lines.
  // The bank 4 fill words take the bank once they turn urgent, so every
  // tracker closes and port 1 finishes while the stream still runs.
  task automatic urgent_fills_behind_hits();
    int last_hit [6];
    int miss_labels [6][16];
    longint last_miss;
    for (int k = 0; k < slices; k++) void'(push_load(k, 0, 0, private_addr(k, 910, 4), 0));
    drain();
    for (int k = 0; k < slices; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 200; i++) last_hit[k] = push_load(k, 0, i % 8, private_addr(k, 910, 4), 0);
      for (int j = 0; j < 16; j++) miss_labels[k][j] = push_load(k, 1, j % 8, private_addr(k, 912 + j + 64 * 3, j % 8), 0);
    end
    drain();
    for (int k = 0; k < slices; k++) begin
      last_miss = 0;
      for (int j = 0; j < 16; j++) begin
        if (cache_result[miss_labels[k][j]].response_cycle > last_miss) last_miss = cache_result[miss_labels[k][j]].response_cycle;
      end
      $display("  cluster %0d: sixteen misses done %0d cycles before the bank 4 stream ended", k,
               cache_result[last_hit[k]].accept_cycle - last_miss);
      if (last_miss > cache_result[last_hit[k]].accept_cycle) begin
        model.fail($sformatf("cluster %0d: misses behind a busy bank 4 finished at cycle %0d, after the stream ended at cycle %0d", k,
                             last_miss, cache_result[last_hit[k]].accept_cycle));
      end
    end
  endtask

  // One port misses once, and the other port then loads one bank in every
  // cycle for 200 cycles, from after the miss's ready drop and tag write.
  // The fill word of that bank can only take the bank once it has waited
  // 16 cycles, and the line's tracker stays open until it does. A second
  // load of the line, 60 cycles after the miss and on another bank, must
  // then hit within seven cycles. The ports swap roles in the second round.
  task automatic fill_word_under_dense_stream();
    int again_labels [6];
    int last_labels [6];
    int stream_port;
    int miss_port;
    int bank;
    longint start;
    bit [39:0] miss_addr;
    for (int k = 0; k < slices; k++) for (int p = 0; p < ports; p++) void'(push_load(k, p, 0, private_addr(k, 64 * 62 + 50, 0), 0));
    drain();
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      miss_port = 1 - round;
      stream_port = round;
      start = cycle + 4;
      for (int k = 0; k < slices; k++) begin
        bank = (4 + k + 3 * round) % 8;
        miss_addr = private_addr(k, 64 * 61 + 48 + round, (bank + 1) % 8);
        void'(push_load(k, miss_port, 0, miss_addr, 0, 0, start));
        again_labels[k] = push_load(k, miss_port, 1, private_addr(k, 64 * 61 + 48 + round, (bank + 2) % 8), 0, 0, start + 60);
        /* verilator unroll_disable */
        for (int i = 0; i < 200; i++) last_labels[k] = push_load(k, stream_port, i % 8, private_addr(k, 64 * 62 + 50, bank), 0, 0, start + 8 + i);
      end
      drain();

      // the second load hits while the stream still runs
      for (int k = 0; k < slices; k++) begin
        bank = (4 + k + 3 * round) % 8;
        if (!cache_result.exists(again_labels[k]) || !cache_result.exists(last_labels[k])) begin
          model.fail($sformatf("cluster %0d: a load beside the bank %0d stream got no response", k, bank));
          continue;
        end
        $display("  cluster %0d: port %0d stream of bank %0d from cycle %0d to %0d, second load of the filled line accepted at %0d and answered at %0d",
                 k, stream_port, bank, start + 8, cache_result[last_labels[k]].accept_cycle, cache_result[again_labels[k]].accept_cycle,
                 cache_result[again_labels[k]].response_cycle);
        expect_fast_hit(again_labels[k], $sformatf("cluster %0d port %0d, line filled beside a port %0d stream of bank %0d", k, miss_port,
                                                   stream_port, bank));
      end
    end
  endtask

  // Partial stores to the eight words of a line, back to back on one port
  // with the other idle, so that each merge meets the next one in flight.
  task automatic partial_store_runs();
    bit [7:0] masks [4] = '{8'h0F, 8'hF0, 8'h3C, 8'hC3};
    for (int k = 0; k < slices; k++) for (int p = 0; p < ports; p++) void'(push_load(k, p, 0, private_addr(k, 914 + p, 0), 0));
    drain();
    for (int p = 0; p < ports; p++) begin
      for (int k = 0; k < slices; k++) begin
        for (int w = 0; w < 8; w++) void'(push_store(k, p, w, private_addr(k, 914 + p, w), random64(), masks[(w + k) % 4], 0));
        for (int w = 0; w < 8; w++) void'(push_load(k, p, w, private_addr(k, 914 + p, w), 0));
      end
      drain();
    end
  endtask

  // With the NoC writes stalled, full stores fill the buffer and partial
  // stores on the other port merge into the entries behind the head, while
  // the first port holds an older store that waits for room. A load behind
  // the merges must finish before the stall ends. The ports swap roles every
  // round, and each round makes five entries, so the entries move by one.
  task automatic merges_while_stalled();
    int load_labels [6];
    longint stall_end;
    int first;
    for (int k = 0; k < slices; k++) for (int w = 0; w < 8; w += 7) void'(push_load(k, 1, 0, private_addr(k, 918, w), 0));
    drain();
    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++) begin
      first = round % 2;
      stall_end = cycle + 70;
      for (int k = 0; k < slices; k++) begin
        noc_write_stall_until[k] = stall_end;
        for (int w = 0; w < 4; w++) void'(push_store(k, first, 1, private_addr(k, 918, w), 64'h0123_4567_89AB_CDEF ^ 64'(w), 8'hFF, 0));
        void'(push_store(k, first, 2, private_addr(k, 920, round), random64(), 8'hFF, 0));
        for (int w = 3; w > 0; w--) void'(push_store(k, 1 - first, 3, private_addr(k, 918, w), random64(), w == 2 ? 8'hC3 : 8'h0F, 0, 0, cycle + 12));
        load_labels[k] = push_load(k, 1 - first, 4, private_addr(k, 918, 7), 0);
      end
      step(80);
      drain();
      for (int k = 0; k < slices; k++) begin
        if (cache_result[load_labels[k]].response_cycle >= stall_end) begin
          model.fail($sformatf("cluster %0d port %0d: load behind merging stores answered at cycle %0d, after the write stall ended at cycle %0d", k,
                               1 - first, cache_result[load_labels[k]].response_cycle, stall_end));
        end
      end
    end
  endtask

  // directed cache cases

  // Fail the case when a listed load hit took more than seven cycles, and
  // name the first few that did and the longest.
  function automatic void expect_hits_on_time(string what, int k, int p, int labels [$], string context_text);
    int late;
    int latency;
    int longest;
    longint longest_accept;
    string examples;
    late = 0;
    longest = 0;
    longest_accept = 0;
    examples = "";
    foreach (labels[i]) begin
      if (!cache_result.exists(labels[i]) || !cache_result[labels[i]].done) begin
        model.fail($sformatf("%s: cluster %0d port %0d load %0d got no response", what, k, p, i));
        continue;
      end
      latency = int'(cache_result[labels[i]].response_cycle - cache_result[labels[i]].accept_cycle);
      if (latency <= 7) continue;
      late++;
      if (latency > longest) begin
        longest = latency;
        longest_accept = cache_result[labels[i]].accept_cycle;
      end
      if (late <= 3) examples = {examples, late == 1 ? "" : ";", $sformatf(" accepted at cycle %0d, answered at %0d (%0d cycles)",
                                                     cache_result[labels[i]].accept_cycle, cache_result[labels[i]].response_cycle, latency)};
    end
    if (late != 0) model.fail($sformatf("%s: cluster %0d port %0d answered %0d of %0d load hits after more than seven cycles, the longest %0d cycles from cycle %0d, %s:%s",
                                        what, k, p, late, labels.size(), longest, longest_accept, context_text, examples));
  endfunction

  // One port misses once, in a set of its own, while the other port loads a
  // warm line in every cycle on other banks. The tag write of the miss must
  // not delay hits that the ports have already accepted. The miss takes a
  // different slot of the stream in each cluster, and the ports swap roles.
  task automatic hits_beside_tag_writes();
    int hit_labels [int][$];
    int miss_labels [6];
    int miss_port;
    int hit_port;
    longint start;
    noc_read_latency_min = 70;
    noc_read_latency_max = 70;
    for (int k = 0; k < slices; k++) for (int line = 0; line < 8; line++) void'(push_load(k, line % 2, 0, private_addr(k, 56 + line, 0), 0));
    drain();
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      miss_port = round;
      hit_port = 1 - round;
      start = cycle + 4;
      for (int k = 0; k < slices; k++) begin
        hit_labels[k].delete();
        /* verilator unroll_disable */
        for (int i = 0; i < 40; i++) begin
          hit_labels[k].push_back(push_load(k, hit_port, i % 7, private_addr(k, 56 + i % 8, 4 * hit_port + i % 4), 0, 0, i == 0 ? start : 0));
        end
        miss_labels[k] = push_load(k, miss_port, 7, private_addr(k, 48 + k + 64 * (1 + round), 4 * miss_port), 0, 0, start + 6 + 3 * k);
      end
      drain();
      for (int k = 0; k < slices; k++) begin
        expect_hits_on_time("load hits beside a tag write", k, hit_port, hit_labels[k],
                            $sformatf("the miss on port %0d was accepted at cycle %0d", miss_port, cache_result[miss_labels[k]].accept_cycle));
      end
    end
    noc_fast();
  endtask

  // Port 0 stores a whole word to a warm line every eight cycles while port 1
  // loads other words of the same lines in every cycle, so that no bank is
  // shared. Each store meets a load of its line from three cycles before to
  // three after it. Every load hit must return in seven cycles, first with
  // the NoC writes taken at once, then with them held for 400 cycles, which
  // makes a store wait for buffer room.
  task automatic loads_beside_store_hits();
    int hit_labels [int][$];
    int count;
    int line;
    longint start;
    string context_text;
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      count = round == 0 ? 120 : 480;
      noc_write_latency_min = 1;
      noc_write_latency_max = 1;
      noc_write_ready_percent = 100;
      start = cycle + 4;
      context_text = "NoC writes taken at once";
      if (round == 1) context_text = $sformatf("NoC writes held from cycle %0d to %0d", start, start + 400);
      for (int k = 0; k < slices; k++) begin
        if (round == 1) noc_write_stall_until[k] = start + 400;
        hit_labels[k].delete();
        /* verilator unroll_disable */
        for (int i = 0; i < count; i++) begin
          hit_labels[k].push_back(push_load(k, 1, i % 8, private_addr(k, 56 + i % 8, 4 + (i / 8) % 4), 0, 0, i == 0 ? start : 0));
        end
        /* verilator unroll_disable */
        for (int j = 0; j < count / 8; j++) begin
          line = 56 + (k + j % 7 - 3 + 8) % 8;
          void'(push_store(k, 0, j % 8, private_addr(k, line, j % 4), random64(), 8'hFF, 0, 0, start + 8 * j + k));
        end
      end
      drain();
      for (int k = 0; k < slices; k++) expect_hits_on_time("load hits beside store hits", k, 1, hit_labels[k], context_text);
    end
    noc_defaults();
    noc_fast();
  endtask

  // A port loads a warm line in every cycle with one miss among the loads,
  // whose line returns long after the miss's tag write. The port's ready
  // drops for one cycle so that the fill response has a slot, and no hit
  // that the port accepted before the drop may lose its own slot to it.
  task automatic hits_beside_fill_responses();
    int near_labels [int][$];
    int hit_labels [int][$];
    int miss_labels [6];
    int last_hit [6];
    int port;
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      port = 1 - round;
      noc_read_latency_min = round == 0 ? 70 : 45;
      noc_read_latency_max = noc_read_latency_min;
      // The hits near the miss meet its tag write and are judged apart.
      for (int k = 0; k < slices; k++) begin
        near_labels[k].delete();
        hit_labels[k].delete();
        /* verilator unroll_disable */
        for (int i = 0; i < 110; i++) begin
          if (i == 4 + k) begin
            miss_labels[k] = push_load(k, port, 7, private_addr(k, 48 + k + 64 * (3 + round), 4 * port + 1), 0);
          end else begin
            last_hit[k] = push_load(k, port, i % 7, private_addr(k, 56 + i % 8, 4 * port + i % 4), 0);
            if (i < 20 + k) near_labels[k].push_back(last_hit[k]);
            else hit_labels[k].push_back(last_hit[k]);
          end
        end
      end
      drain();
      for (int k = 0; k < slices; k++) begin
        expect_hits_on_time("load hits beside a miss on their port", k, port, near_labels[k],
                            $sformatf("the miss was accepted at cycle %0d", cache_result[miss_labels[k]].accept_cycle));
        expect_hits_on_time("load hits beside a fill response", k, port, hit_labels[k],
                            $sformatf("the miss was accepted at cycle %0d and answered at %0d", cache_result[miss_labels[k]].accept_cycle,
                                      cache_result[miss_labels[k]].response_cycle));
        if (cache_result[miss_labels[k]].response_cycle > cache_result[last_hit[k]].accept_cycle) begin
          model.fail($sformatf("cluster %0d port %0d: fill response at cycle %0d waited for the hit stream to end at cycle %0d", k, port,
                               cache_result[miss_labels[k]].response_cycle, cache_result[last_hit[k]].accept_cycle));
        end
      end
    end
    noc_fast();
  endtask

  // Hits behind a waiting request use one warm line in each of sets 0 to 7,
  // and port p takes banks 4p to 4p + 2 of them, so no hit meets a bank
  // conflict. Bank 4p + 3 is left to the waiting request.
  function automatic bit [39:0] behind_hit_addr(int k, int p, int index);
    return private_addr(k, 64 * 9 + (k + index) % 8, 4 * p + index);
  endfunction

  task automatic warm_behind_hit_lines();
    for (int k = 0; k < slices; k++) begin
      for (int set = 0; set < 8; set++) void'(push_load(k, set % 2, 0, private_addr(k, 64 * 9 + set, 4 * (set % 2)), 0));
    end
    drain();
  endtask

  // Print when the hits behind an older request were accepted and answered.
  // A hit accepted once the older request had been let go tests nothing, so
  // that fails the case as well.
  function automatic void report_hits_behind(string what, int k, int p, int labels [$], string older_text, longint released);
    string accepts;
    string answers;
    int after;
    accepts = "";
    answers = "";
    after = 0;
    foreach (labels[i]) begin
      if (!cache_result.exists(labels[i]) || !cache_result[labels[i]].done) continue;
      accepts = {accepts, $sformatf(" %0d", cache_result[labels[i]].accept_cycle)};
      answers = {answers, $sformatf(" %0d", cache_result[labels[i]].response_cycle)};
      if (cache_result[labels[i]].accept_cycle >= released) after++;
    end
    $display("  cluster %0d port %0d: %s, hits accepted at%s and answered at%s", k, p, older_text, accepts, answers);
    if (after != 0) model.fail($sformatf("%s: cluster %0d port %0d accepted %0d of %0d load hits at or after cycle %0d, when the older request was no longer held",
                                         what, k, p, after, labels.size(), released));
  endfunction

  // Port p misses on line X and a few cycles later loads another word of X.
  // That load does not join the open tracker and is replayed until the fill
  // of X ends, 70 cycles after its read. The three load hits accepted right
  // behind it must still return in seven cycles. The ports swap roles.
  task automatic hits_behind_second_miss();
    int hit_labels [int][$];
    int wait_labels [6];
    int line [6];
    int port;
    longint start;
    longint fill_end;
    string older_text;
    warm_behind_hit_lines();
    noc_read_latency_min = 70;
    noc_read_latency_max = 70;
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      port = round;
      start = cycle + 4;
      for (int k = 0; k < slices; k++) begin
        line[k] = 64 * 10 + 40 + k + 8 * round;
        void'(push_load(k, port, 7, private_addr(k, line[k], 4 * port + 2), 0, 0, start));
        wait_labels[k] = push_load(k, port, 6, private_addr(k, line[k], 4 * port + 3), 0, 0, start + 6 + k);
        hit_labels[k].delete();
        for (int i = 0; i < 3; i++) hit_labels[k].push_back(push_load(k, port, i, behind_hit_addr(k, port, i), 0));
      end
      drain();
      for (int k = 0; k < slices; k++) begin
        if (!cache_result.exists(wait_labels[k]) || !line_fill_end.exists({3'(k), line_of(private_addr(k, line[k], 0))})) begin
          model.fail($sformatf("cluster %0d port %0d: the second load of line %0d or its fill never happened", k, port, line[k]));
          continue;
        end
        fill_end = line_fill_end[{3'(k), line_of(private_addr(k, line[k], 0))}];
        older_text = $sformatf("second load of line %0d accepted at cycle %0d and answered at %0d, fill ended at %0d", line[k],
                               cache_result[wait_labels[k]].accept_cycle, cache_result[wait_labels[k]].response_cycle, fill_end);
        report_hits_behind("load hits behind a second miss", k, port, hit_labels[k], older_text, fill_end);
        expect_hits_on_time("load hits behind a second miss", k, port, hit_labels[k], $sformatf("behind the %s", older_text));
      end
    end
    noc_fast();
  endtask

  // With the NoC writes held, full stores from one port fill the write
  // buffer, and a full store from the other port waits for room. The three
  // load hits accepted right behind the waiting store must still return in
  // seven cycles. The writes resume about 60 cycles after the waiting store,
  // and the ports swap roles.
  task automatic hits_behind_buffer_wait();
    int hit_labels [int][$];
    int store_labels [6];
    int last_fill_labels [6];
    int depth [6];
    int fill_port;
    int port;
    longint start;
    longint stall_end;
    string older_text;
    for (int k = 0; k < slices; k++) check_slice_id(k, depth[k]);
    warm_behind_hit_lines();
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      fill_port = round;
      port = 1 - round;
      start = cycle + 4;
      stall_end = 0;
      for (int k = 0; k < slices; k++) begin
        noc_write_stall_until[k] = start + depth[k] + 66;
        if (noc_write_stall_until[k] > stall_end) stall_end = noc_write_stall_until[k];
        for (int e = 0; e < depth[k]; e++) begin
          last_fill_labels[k] = push_store(k, fill_port, e % 8, private_addr(k, 64 * (11 + e) + 40 + k + 8 * round, 4 * fill_port + e % 4),
                                           random64(), 8'hFF, 0, 0, e == 0 ? start : 0);
        end
        cache_result[last_fill_labels[k]] = '{default: 0};
        store_labels[k] = push_store(k, port, 6, private_addr(k, 64 * 23 + 40 + k + 8 * round, 4 * port + 3), random64(), 8'hFF, 0, 0,
                                     start + depth[k] + 4 + k);
        cache_result[store_labels[k]] = '{default: 0};
        hit_labels[k].delete();
        for (int i = 0; i < 3; i++) hit_labels[k].push_back(push_load(k, port, i, behind_hit_addr(k, port, i), 0));
      end
      drain();

      // Wait for the stall to end, because the drain does not see stores
      // that are held in the windows and the buffer.
      if (cycle <= stall_end) step(int'(stall_end - cycle) + 1);
      drain();
      for (int k = 0; k < slices; k++) begin
        older_text = $sformatf("store accepted at cycle %0d behind %0d buffered stores (the last accepted at %0d), NoC writes held to cycle %0d",
                               cache_result[store_labels[k]].accept_cycle, depth[k], cache_result[last_fill_labels[k]].accept_cycle,
                               noc_write_stall_until[k]);
        if (cache_result[last_fill_labels[k]].accept_cycle >= cache_result[store_labels[k]].accept_cycle) begin
          model.fail($sformatf("cluster %0d port %0d: the %s, so it did not wait for room", k, port, older_text));
        end
        report_hits_behind("load hits behind a store waiting for buffer room", k, port, hit_labels[k], older_text, noc_write_stall_until[k] + 1);
        expect_hits_on_time("load hits behind a store waiting for buffer room", k, port, hit_labels[k], $sformatf("behind the %s", older_text));
        noc_write_stall_until[k] = 0;
      end
    end
  endtask

  // Port p stores to line Y, and ten cycles later loads another word of Y.
  // The NoC acknowledges the write 90 cycles after taking it, and the load is
  // replayed until then. The three load hits accepted right behind the load
  // must still return in seven cycles. The ports swap roles.
  task automatic hits_behind_unacknowledged_write();
    int hit_labels [int][$];
    int store_labels [6];
    int wait_labels [6];
    int line [6];
    int port;
    longint start;
    string older_text;
    warm_behind_hit_lines();
    noc_write_latency_min = 4;
    noc_write_latency_max = 4;
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      port = round;
      start = cycle + 4;
      for (int k = 0; k < slices; k++) begin
        line[k] = 64 * 24 + 40 + k + 8 * round;

        // Slow only the write of Y, so that its acknowledge cycle is recorded.
        noc_slow_ack_enable[k] = 1;
        noc_slow_ack_word[k] = word_of(private_addr(k, line[k], 4 * port + 2));
        noc_slow_ack_delay[k] = 86;
        noc_slow_ack_cycle[k] = 0;
        store_labels[k] = push_store(k, port, 7, private_addr(k, line[k], 4 * port + 2), random64(), 8'hFF, 0, 0, start + k);
        cache_result[store_labels[k]] = '{default: 0};
        wait_labels[k] = push_load(k, port, 6, private_addr(k, line[k], 4 * port + 3), 0, 0, start + k + 10);
        hit_labels[k].delete();
        for (int i = 0; i < 3; i++) hit_labels[k].push_back(push_load(k, port, i, behind_hit_addr(k, port, i), 0));
      end
      drain();
      for (int k = 0; k < slices; k++) begin
        noc_slow_ack_enable[k] = 0;
        if (!cache_result.exists(wait_labels[k]) || noc_slow_ack_cycle[k] == 0) begin
          model.fail($sformatf("cluster %0d port %0d: the load of line %0d or the write before it was never answered", k, port, line[k]));
          continue;
        end
        older_text = $sformatf("store accepted at cycle %0d and acknowledged at %0d, load of line %0d accepted at %0d and answered at %0d",
                               cache_result[store_labels[k]].accept_cycle, noc_slow_ack_cycle[k], line[k],
                               cache_result[wait_labels[k]].accept_cycle, cache_result[wait_labels[k]].response_cycle);
        report_hits_behind("load hits behind a miss to a line being written", k, port, hit_labels[k], older_text, noc_slow_ack_cycle[k]);
        expect_hits_on_time("load hits behind a miss to a line being written", k, port, hit_labels[k], $sformatf("behind the %s", older_text));
      end
    end
    noc_defaults();
    noc_fast();
  endtask

  // loads behind stores of their word

  typedef struct {
    int label;
    int p;
    bit [63:0] data;
    bit [7:0] mask;
  } word_store_t;

  localparam int WORD_FILL = 0;
  localparam int WORD_STORE = 1;
  localparam int WORD_LOAD = 2;

  typedef struct {
    int p;
    int offset;
    int kind;
    bit [7:0] mask;
  } word_step_t;

  function automatic word_step_t word_step(int p, int offset, int kind, bit [7:0] mask = 8'h00);
    word_step_t step_item;
    step_item.p = p;
    step_item.offset = offset;
    step_item.kind = kind;
    step_item.mask = mask;
    return step_item;
  endfunction

  function automatic bit [63:0] word_value(int k, bit [39:0] addr);
    return model.view[k].exists(word_of(addr)) ? model.view[k][word_of(addr)] : model.memory_read(word_of(addr));
  endfunction

  // Queue a store whose acceptance cycle is recorded.
  function automatic word_store_t push_word_store(int k, int p, int core, bit [39:0] addr, bit [7:0] mask, longint not_before);
    word_store_t store;
    store.p = p;
    store.data = random64();
    store.mask = mask;
    store.label = push_store(k, p, core, addr, store.data, mask, 0, 0, not_before);
    cache_result[store.label] = '{default: 0};
    return store;
  endfunction

  // The word as it stood, with the bytes of every store accepted ahead of
  // the load over it, oldest first and port 0 first within a cycle.
  function automatic bit [63:0] value_after_stores(bit [63:0] old, word_store_t stores [$], int p, longint accept);
    bit [63:0] value;
    bit [15:0] applied;
    longint at;
    longint best;
    int pick;
    value = old;
    applied = 0;
    for (int n = 0; n < stores.size(); n++) begin
      pick = -1;
      best = 0;
      foreach (stores[i]) begin
        at = cache_result[stores[i].label].accept_cycle;
        if (applied[i] || at == 0 || at > accept || (at == accept && !(stores[i].p == 0 && p == 1))) continue;
        if (pick < 0 || at < best || (at == best && stores[i].p < stores[pick].p)) begin
          pick = i;
          best = at;
        end
      end
      if (pick < 0) break;
      applied[pick] = 1;
      value = merge_bytes(value, stores[pick].data, stores[pick].mask);
    end
    return value;
  endfunction

  function automatic string stores_text(word_store_t stores [$]);
    string text;
    text = "";
    foreach (stores[i]) begin
      text = {text, i == 0 ? "" : ", ", $sformatf("mask %h on port %0d at cycle %0d", stores[i].mask, stores[i].p,
                                                  cache_result[stores[i].label].accept_cycle)};
    end
    return text;
  endfunction

  // Fail a round of a case once, with its first failure in full.
  function automatic void fail_round(string what, string failures [$], int loads);
    if (failures.size() == 0) return;
    model.fail($sformatf("%s: %0d of %0d loads failed, the first: %s", what, failures.size(), loads, failures[0]));
  endfunction

  // Note a load behind stores of its word that took more than seven cycles
  // or did not return the stored bytes over the word.
  function automatic void expect_stored_bytes(ref string failures [$], input int k, input int p, input int label, input bit [39:0] addr,
                                              input bit [63:0] old, input word_store_t stores [$], input string context_text);
    longint accept;
    longint answer;
    bit [63:0] expected;
    if (!cache_result.exists(label) || !cache_result[label].done) begin
      failures.push_back($sformatf("cluster %0d port %0d load of %h got no response, %s", k, p, addr, context_text));
      return;
    end
    accept = cache_result[label].accept_cycle;
    answer = cache_result[label].response_cycle;
    expected = value_after_stores(old, stores, p, accept);
    $display("  cluster %0d port %0d: load of %h accepted at cycle %0d, answered at %0d with %h, behind stores with %s", k, p, addr,
             accept, answer, cache_result[label].data, stores_text(stores));
    if (answer - accept > 7) begin
      failures.push_back($sformatf("cluster %0d port %0d load of %h accepted at cycle %0d answered at %0d, %0d cycles where at most 7 were expected, with %h where %h was expected, %s",
                                   k, p, addr, accept, answer, answer - accept, cache_result[label].data, expected, context_text));
    end else if (cache_result[label].data !== expected) begin
      failures.push_back($sformatf("cluster %0d port %0d load of %h accepted at cycle %0d returned %h at cycle %0d, expected %h, %s",
                                   k, p, addr, accept, cache_result[label].data, answer, expected, context_text));
    end
  endfunction

  // Fail a case whose load came after the NoC writes resumed, since its
  // stores no longer had to wait then.
  function automatic void expect_load_while_held(string what, int k, int label, longint stall_end);
    if (cache_result.exists(label) && cache_result[label].accept_cycle > stall_end) begin
      model.fail($sformatf("%s: cluster %0d load accepted at cycle %0d, after the NoC writes resumed at cycle %0d, so its stores never waited",
                           what, k, cache_result[label].accept_cycle, stall_end));
    end
  endfunction

  // With the NoC writes held, full stores from both ports fill the write
  // buffer. Each port then stores a whole word of a warm line, which waits
  // in the window for room, and loads that word right behind it. The load
  // must return the store's data within seven cycles, while the store still
  // waits. A round accepts five requests on each port, so the waiting store
  // takes the next window entry in each of the four rounds.
  task automatic loads_behind_store_of_their_word();
    int load_labels [6][2];
    word_store_t stores [int][$];
    string failures [$];
    int depth [6];
    int fills;
    int pads;
    int word;
    int line;
    longint start;
    longint stall_end;
    for (int k = 0; k < slices; k++) check_slice_id(k, depth[k]);
    for (int k = 0; k < slices; k++) for (int p = 0; p < ports; p++) void'(push_load(k, p, 0, private_addr(k, 64 * 25 + 50 + p, 0), 0));
    drain();
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      start = cycle + 4;
      stall_end = start + 50;
      for (int k = 0; k < slices; k++) begin
        noc_write_stall_until[k] = stall_end;
        for (int p = 0; p < ports; p++) begin
          fills = (depth[k] + 1 - p) / 2;
          pads = (7 - fills % 4) % 4;
          word = 4 * p + round;
          line = 64 * 25 + 50 + p;
          for (int e = 0; e < fills; e++) begin
            void'(push_store(k, p, e, private_addr(k, 64 * (26 + e) + 50 + p, word), random64(), 8'hFF, 0, 0, e == 0 ? start : 0));
          end
          stores[2 * k + p].delete();
          stores[2 * k + p].push_back(push_word_store(k, p, 4, private_addr(k, line, word), 8'hFF, fills == 0 ? start : 0));
          load_labels[k][p] = push_load(k, p, 5, private_addr(k, line, word), 0);
          for (int i = 0; i < pads; i++) void'(push_load(k, p, 6, private_addr(k, line, (word + 1 + i) % 8), 0));
        end
      end
      drain();

      // Wait for the stall to end, because the loads return before their
      // stores go and the drain does not see stores held in the windows.
      if (cycle <= stall_end) step(int'(stall_end - cycle) + 1);
      drain();

      // check that each load took its store's data in seven cycles
      failures.delete();
      for (int k = 0; k < slices; k++) begin
        noc_write_stall_until[k] = 0;
        for (int p = 0; p < ports; p++) begin
          expect_load_while_held("load behind a waiting store of its word", k, load_labels[k][p], stall_end);
          expect_stored_bytes(failures, k, p, load_labels[k][p], private_addr(k, 64 * 25 + 50 + p, 4 * p + round), 0, stores[2 * k + p],
                              $sformatf("NoC writes held to cycle %0d", stall_end));
        end
      end
      fail_round($sformatf("loads behind a waiting store of their word, round %0d", round), failures, 2 * slices);
      if (cache_result.exists(load_labels[0][0]) && cache_result.exists(load_labels[0][1])) begin
        $display("  round %0d: NoC writes held to cycle %0d, cluster 0 answered the loads behind the stores at cycle %0d and %0d", round,
                 stall_end, cache_result[load_labels[0][0]].response_cycle, cache_result[load_labels[0][1]].response_cycle);
      end
    end
  endtask

  // A partial store on one port holds its bank for the next two lookup
  // slots. The other port loads that bank in one of them and another bank
  // in the cycle after. The held load waits for the merge, and the load
  // behind it meets no conflict and must return within seven cycles.
  task automatic hits_in_order_behind_merge();
    int held_labels [6];
    int next_labels [6];
    int port;
    int delay;
    longint start;
    longint held_accept;
    longint held_answer;
    longint next_accept;
    longint next_answer;
    string failures [$];
    for (int k = 0; k < slices; k++) for (int p = 0; p < ports; p++) void'(push_load(k, p, 0, private_addr(k, 64 * 27 + 52 + p, 0), 0));
    drain();
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      port = round % 2;
      delay = 1 + round / 2;
      start = cycle + 4;
      for (int k = 0; k < slices; k++) begin
        void'(push_store(k, 1 - port, 0, private_addr(k, 64 * 27 + 53 - port, 2), random64(), 8'h0F, 0, 0, start));
        held_labels[k] = push_load(k, port, 1, private_addr(k, 64 * 27 + 52 + port, 2), 0, 0, start + delay);
        next_labels[k] = push_load(k, port, 2, private_addr(k, 64 * 27 + 52 + port, 6), 0);
      end
      drain();
      failures.delete();
      for (int k = 0; k < slices; k++) begin
        if (!cache_result.exists(held_labels[k]) || !cache_result.exists(next_labels[k])) begin
          model.fail($sformatf("cluster %0d port %0d: a load beside a partial store got no response", k, port));
          continue;
        end
        held_accept = cache_result[held_labels[k]].accept_cycle;
        held_answer = cache_result[held_labels[k]].response_cycle;
        next_accept = cache_result[next_labels[k]].accept_cycle;
        next_answer = cache_result[next_labels[k]].response_cycle;
        if (k == 0) $display("  round %0d: cluster 0 port %0d, held load accepted at cycle %0d and answered at %0d, next load accepted at %0d and answered at %0d",
                             round, port, held_accept, held_answer, next_accept, next_answer);
        if (held_answer - held_accept <= 7) begin
          model.fail($sformatf("cluster %0d port %0d: load of a bank held for a merge answered in %0d cycles, so it never waited for the bank",
                               k, port, held_answer - held_accept));
        end
        if (next_answer - next_accept > 7) begin
          failures.push_back($sformatf("cluster %0d port %0d load of another bank accepted at cycle %0d answered at %0d, %0d cycles where at most 7 were expected, behind the load of a held bank accepted at %0d and answered at %0d",
                                       k, port, next_accept, next_answer, next_answer - next_accept, held_accept, held_answer));
        end
      end
      fail_round($sformatf("load behind a load of a bank held for a merge, round %0d", round), failures, slices);
    end
  endtask

  // With the NoC writes held, full stores of port 0 to lines that are not
  // cached fill the write buffer. Port 1 then stores part of word W of a
  // warm line, which waits for room, and a port loads W a few cycles later.
  // The load must return within seven cycles with the stored bytes over W.
  // The writes resume 60 cycles after the store.
  task automatic hit_behind_store_waiting_for_room(int load_port, int delay, bit [7:0] mask);
    word_store_t stores [int][$];
    int load_labels [6];
    int last_fill_labels [6];
    int depth [6];
    bit [63:0] old_values [6];
    bit [39:0] addr [6];
    longint start;
    longint store_time;
    longint stall_end;
    string what;
    string failures [$];
    what = $sformatf("load on port %0d behind a store waiting for buffer room", load_port);
    for (int k = 0; k < slices; k++) check_slice_id(k, depth[k]);
    warm_behind_hit_lines();
    noc_read_latency_min = 70;
    noc_read_latency_max = 70;
    noc_write_latency_min = 1;
    noc_write_latency_max = 1;
    start = cycle + 4;
    stall_end = 0;
    for (int k = 0; k < slices; k++) begin
      store_time = start + depth[k] + 4;
      noc_write_stall_until[k] = store_time + 60;
      if (noc_write_stall_until[k] > stall_end) stall_end = noc_write_stall_until[k];
      for (int e = 0; e < depth[k]; e++) begin
        last_fill_labels[k] = push_store(k, 0, e % 8, private_addr(k, 64 * (40 + e) + 8 * load_port, e % 8), random64(), 8'hFF, 0, 0,
                                         e == 0 ? start : 0);
      end
      cache_result[last_fill_labels[k]] = '{default: 0};
      addr[k] = private_addr(k, 64 * 9 + (k + 3) % 8, (k + 5) % 8);
      old_values[k] = word_value(k, addr[k]);
      stores[k].delete();
      stores[k].push_back(push_word_store(k, 1, 6, addr[k], mask, store_time));
      load_labels[k] = push_load(k, load_port, 5, addr[k], 0, 0, store_time + delay);
    end
    drain();

    // Wait for the stall to end, because the drain does not see stores
    // that are held in the windows and the buffer.
    if (cycle <= stall_end) step(int'(stall_end - cycle) + 1);
    drain();
    for (int k = 0; k < slices; k++) begin
      if (cache_result[last_fill_labels[k]].accept_cycle >= cache_result[stores[k][0].label].accept_cycle) begin
        model.fail($sformatf("%s: cluster %0d store accepted at cycle %0d, not after the %0d stores that fill the buffer (the last at %0d)",
                             what, k, cache_result[stores[k][0].label].accept_cycle, depth[k], cache_result[last_fill_labels[k]].accept_cycle));
      end
      expect_load_while_held(what, k, load_labels[k], noc_write_stall_until[k]);
      expect_stored_bytes(failures, k, load_port, load_labels[k], addr[k], old_values[k], stores[k],
                          $sformatf("NoC writes held to cycle %0d", noc_write_stall_until[k]));
      noc_write_stall_until[k] = 0;
    end
    fail_round(what, failures, slices);
    noc_defaults();
    noc_fast();
  endtask

  // Port 0 misses on line X, loads another word of X a cycle later, which is
  // replayed until the fill of X ends 70 cycles after its read, and stores a
  // third word of X, which waits for that load. Port 1 then stores part of
  // word W of a warm line, which waits for the older store, and loads W two
  // cycles later. The load must return within seven cycles with the stored
  // bytes over W.
  task automatic hit_behind_store_waiting_for_older_store();
    word_store_t stores [int][$];
    int load_labels [6];
    bit [63:0] old_values [6];
    bit [39:0] addr [6];
    bit [36:0] line_key [6];
    longint start;
    string what;
    string failures [$];
    what = "load behind a store waiting for an older store";
    warm_behind_hit_lines();
    noc_read_latency_min = 70;
    noc_read_latency_max = 70;
    noc_write_latency_min = 1;
    noc_write_latency_max = 1;
    start = cycle + 4;
    for (int k = 0; k < slices; k++) begin
      line_key[k] = {3'(k), line_of(private_addr(k, 64 * 44 + 8 + k, 0))};
      void'(push_load(k, 0, 7, private_addr(k, 64 * 44 + 8 + k, 2), 0, 0, start));
      void'(push_load(k, 0, 6, private_addr(k, 64 * 44 + 8 + k, 3), 0, 0, start + 1));
      void'(push_store(k, 0, 5, private_addr(k, 64 * 44 + 8 + k, 4), random64(), 8'hFF, 0, 0, start + 2));
      addr[k] = private_addr(k, 64 * 9 + (k + 6) % 8, (k + 1) % 8);
      old_values[k] = word_value(k, addr[k]);
      stores[k].delete();
      stores[k].push_back(push_word_store(k, 1, 6, addr[k], 8'h12, start + 3));
      load_labels[k] = push_load(k, 1, 4, addr[k], 0, 0, start + 5);
    end
    drain();
    for (int k = 0; k < slices; k++) begin
      if (!line_fill_end.exists(line_key[k])) begin
        model.fail($sformatf("%s: cluster %0d the fill of line %h never happened", what, k, line_key[k][33:0]));
        continue;
      end
      if (cache_result.exists(load_labels[k]) && line_fill_end[line_key[k]] <= cache_result[load_labels[k]].accept_cycle) begin
        model.fail($sformatf("%s: cluster %0d the fill of line %h ended at cycle %0d, before the load was accepted at %0d, so the store did not wait",
                             what, k, line_key[k][33:0], line_fill_end[line_key[k]], cache_result[load_labels[k]].accept_cycle));
      end
      expect_stored_bytes(failures, k, 1, load_labels[k], addr[k], old_values[k], stores[k],
                          $sformatf("the store waited for port 0's store behind a miss whose fill ended at cycle %0d", line_fill_end[line_key[k]]));
    end
    fail_round(what, failures, slices);
    noc_defaults();
    noc_fast();
  endtask

  // With the NoC writes held and the write buffer full, two or three stores
  // of word W of a warm line wait on both ports, with full and partial
  // masks, and the ports then load W back to back, one load a cycle. Each
  // load must return within seven cycles with the bytes of all the stores,
  // newest over oldest. Loads of other banks keep both ports busy from the
  // cycle in which a waiting store could otherwise be looked up again, so
  // no store holds W's bank while a load of W wants it.
  task automatic hits_behind_stores_of_their_word();
    word_step_t plan [$];
    word_store_t stores [int][$];
    int load_labels [int][$];
    int load_ports [int][$];
    int depth [6];
    int fills;
    int fill_count [2];
    int bank;
    bit [63:0] old_values [6];
    bit [39:0] addr [6];
    longint start;
    longint word_start;
    longint stall_end;
    string what;
    string failures [$];
    for (int k = 0; k < slices; k++) check_slice_id(k, depth[k]);
    warm_behind_hit_lines();
    noc_read_latency_min = 70;
    noc_read_latency_max = 70;
    noc_write_latency_min = 1;
    noc_write_latency_max = 1;
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      plan.delete();
      case (round)
        0: begin
          what = "loads behind two partial stores of their word";
          plan.push_back(word_step(0, 0, WORD_STORE, 8'h3C));
          plan.push_back(word_step(1, 1, WORD_STORE, 8'h0F));
          plan.push_back(word_step(1, 2, WORD_FILL));
          plan.push_back(word_step(0, 3, WORD_LOAD));
          plan.push_back(word_step(1, 3, WORD_FILL));
          plan.push_back(word_step(0, 4, WORD_FILL));
          plan.push_back(word_step(1, 4, WORD_LOAD));
        end
        1: begin
          what = "loads behind a full and a partial store of their word";
          plan.push_back(word_step(1, 0, WORD_STORE, 8'hFF));
          plan.push_back(word_step(0, 1, WORD_STORE, 8'hA5));
          plan.push_back(word_step(0, 4, WORD_FILL));
          plan.push_back(word_step(1, 4, WORD_LOAD));
          plan.push_back(word_step(0, 5, WORD_LOAD));
          plan.push_back(word_step(1, 5, WORD_FILL));
        end
        2: begin
          what = "loads behind three stores of their word, the newest full";
          plan.push_back(word_step(0, 0, WORD_STORE, 8'hFF));
          plan.push_back(word_step(1, 1, WORD_STORE, 8'h5A));
          plan.push_back(word_step(0, 4, WORD_STORE, 8'hFF));
          plan.push_back(word_step(1, 4, WORD_FILL));
          plan.push_back(word_step(0, 5, WORD_LOAD));
          plan.push_back(word_step(1, 5, WORD_FILL));
          plan.push_back(word_step(0, 6, WORD_FILL));
          plan.push_back(word_step(1, 6, WORD_LOAD));
        end
        default: begin
          what = "loads behind three stores of their word, the newest partial";
          plan.push_back(word_step(1, 0, WORD_STORE, 8'hFF));
          plan.push_back(word_step(0, 1, WORD_STORE, 8'hFF));
          plan.push_back(word_step(1, 2, WORD_STORE, 8'hC3));
          plan.push_back(word_step(1, 5, WORD_LOAD));
          plan.push_back(word_step(0, 5, WORD_FILL));
          plan.push_back(word_step(0, 6, WORD_LOAD));
          plan.push_back(word_step(1, 6, WORD_FILL));
        end
      endcase
      start = cycle + 4;
      stall_end = 0;
      for (int k = 0; k < slices; k++) begin
        word_start = start + depth[k] / 2 + 8;
        noc_write_stall_until[k] = word_start + 60;
        if (noc_write_stall_until[k] > stall_end) stall_end = noc_write_stall_until[k];
        for (int p = 0; p < ports; p++) begin
          fills = (depth[k] + 1 - p) / 2;
          for (int e = 0; e < fills; e++) begin
            void'(push_store(k, p, e, private_addr(k, 64 * (48 + 2 * e + p) + 8 * round, e), random64(), 8'hFF, 0, 0, e == 0 ? start : 0));
          end
        end
        bank = (k + 3 * round) % 8;
        addr[k] = private_addr(k, 64 * 9 + (k + round) % 8, bank);
        old_values[k] = word_value(k, addr[k]);
        stores[k].delete();
        load_labels[k].delete();
        load_ports[k].delete();
        fill_count = '{0, 0};
        foreach (plan[i]) begin
          if (plan[i].kind == WORD_STORE) begin
            stores[k].push_back(push_word_store(k, plan[i].p, 6, addr[k], plan[i].mask, word_start + plan[i].offset));
          end else if (plan[i].kind == WORD_LOAD) begin
            load_labels[k].push_back(push_load(k, plan[i].p, 4, addr[k], 0, 0, word_start + plan[i].offset));
            load_ports[k].push_back(plan[i].p);
          end else begin
            void'(push_load(k, plan[i].p, 3, private_addr(k, 64 * 9 + (k + 4) % 8, (bank + 1 + 4 * plan[i].p + fill_count[plan[i].p]) % 8), 0, 0,
                            word_start + plan[i].offset));
            fill_count[plan[i].p] = (fill_count[plan[i].p] + 1) % 2;
          end
        end
      end
      drain();
      if (cycle <= stall_end) step(int'(stall_end - cycle) + 1);
      drain();
      $display("  round %0d: %s", round, what);
      failures.delete();
      for (int k = 0; k < slices; k++) begin
        foreach (load_labels[k][i]) begin
          expect_load_while_held(what, k, load_labels[k][i], noc_write_stall_until[k]);
          expect_stored_bytes(failures, k, load_ports[k][i], load_labels[k][i], addr[k], old_values[k], stores[k],
                              $sformatf("NoC writes held to cycle %0d", noc_write_stall_until[k]));
        end
        noc_write_stall_until[k] = 0;
      end
      fail_round(what, failures, slices * load_labels[0].size());
    end
    noc_defaults();
    noc_fast();
  endtask

  // Both ports load warm lines in every cycle, each port on banks of its
  // own. Port 0's load X and port 1's load R of bank b are accepted in one
  // cycle, so R loses the bank to X. Port 0's next load A of bank b then
  // meets R, which is older, and loses in turn. The load B of another bank
  // right behind A must still return within seven cycles, while A may be
  // late. In the second round port 1 offers nothing in A's cycle.
  task automatic hits_behind_lost_bank();
    int first_labels [6];
    int other_labels [6];
    int lost_labels [6];
    int next_labels [6];
    int bank;
    longint start;
    longint next_accept;
    longint next_answer;
    string what;
    string failures [$];
    warm_behind_hit_lines();
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      what = round == 0 ? "load hit behind a hit that lost its bank, port 1 busy" : "load hit behind a hit that lost its bank, port 1 idle for a cycle";
      start = cycle + 4;
      for (int k = 0; k < slices; k++) begin
        bank = (k + 3 * round) % 8;
        /* verilator unroll_disable */
        for (int i = 0; i < 10; i++) begin
          if (i == 2) first_labels[k] = push_load(k, 0, i % 8, private_addr(k, 64 * 9 + k, bank), 0, 0, start + i);
          else if (i == 3) lost_labels[k] = push_load(k, 0, i % 8, private_addr(k, 64 * 9 + k, bank), 0, 0, start + i);
          else if (i == 4) next_labels[k] = push_load(k, 0, i % 8, private_addr(k, 64 * 9 + k, (bank + 1) % 8), 0, 0, start + i);
          else void'(push_load(k, 0, i % 8, private_addr(k, 64 * 9 + k, (bank + 2 + i % 2) % 8), 0, 0, start + i));
          if (i == 2) other_labels[k] = push_load(k, 1, i % 8, private_addr(k, 64 * 9 + (k + 4) % 8, bank), 0, 0, start + i);
          else if (i != 3 || round == 0) void'(push_load(k, 1, i % 8, private_addr(k, 64 * 9 + (k + 4) % 8, (bank + 4 + i % 4) % 8), 0, 0, start + i));
        end
      end
      drain();
      failures.delete();
      for (int k = 0; k < slices; k++) begin
        bank = (k + 3 * round) % 8;
        if (!cache_result.exists(first_labels[k]) || !cache_result.exists(other_labels[k]) || !cache_result.exists(lost_labels[k]) ||
            !cache_result.exists(next_labels[k])) begin
          model.fail($sformatf("%s: cluster %0d a load got no response", what, k));
          continue;
        end
        next_accept = cache_result[next_labels[k]].accept_cycle;
        next_answer = cache_result[next_labels[k]].response_cycle;
        $display("  cluster %0d: loads of bank %0d accepted at cycle %0d on port 0 and %0d on port 1, port 0's next load of it at %0d and answered at %0d, the load of bank %0d behind it at %0d and answered at %0d",
                 k, bank, cache_result[first_labels[k]].accept_cycle, cache_result[other_labels[k]].accept_cycle,
                 cache_result[lost_labels[k]].accept_cycle, cache_result[lost_labels[k]].response_cycle, (bank + 1) % 8, next_accept, next_answer);
        if (cache_result[first_labels[k]].accept_cycle != cache_result[other_labels[k]].accept_cycle ||
            cache_result[lost_labels[k]].accept_cycle != cache_result[first_labels[k]].accept_cycle + 1) begin
          model.fail($sformatf("%s: cluster %0d loads of bank %0d accepted at cycle %0d on port 0 and %0d on port 1 and at %0d on port 0, expected in one cycle and the next",
                               what, k, bank, cache_result[first_labels[k]].accept_cycle, cache_result[other_labels[k]].accept_cycle,
                               cache_result[lost_labels[k]].accept_cycle));
        end
        if (next_answer - next_accept > 7) begin
          failures.push_back($sformatf("cluster %0d port 0 load of bank %0d accepted at cycle %0d answered at %0d, %0d cycles where at most 7 were expected, behind the load of bank %0d accepted at %0d and answered at %0d",
                                       k, (bank + 1) % 8, next_accept, next_answer, next_answer - next_accept, bank,
                                       cache_result[lost_labels[k]].accept_cycle, cache_result[lost_labels[k]].response_cycle));
        end
      end
      fail_round(what, failures, slices);
    end
  endtask

  // Collect the cycles from first to last in which a port held ready at 0.
  function automatic void collect_ready_lows(int k, int p, longint first, longint last, ref longint lows [$]);
    lows.delete();
    if (!ready_low_cycles.exists(2 * k + p)) return;
    foreach (ready_low_cycles[2 * k + p][i]) begin
      if (ready_low_cycles[2 * k + p][i] >= first && ready_low_cycles[2 * k + p][i] <= last) lows.push_back(ready_low_cycles[2 * k + p][i]);
    end
  endfunction

  function automatic string cycle_list(longint cycles [$]);
    string text;
    text = "";
    foreach (cycles[i]) text = {text, i == 0 ? "" : ", ", $sformatf("%0d", cycles[i])};
    return text;
  endfunction

  // One port offers back to back a partial store hit, a null store, a load
  // hit, a second partial store hit and five more load hits, with the other
  // port idle. The loads use banks that neither store uses. No request
  // waits, so the port must hold ready at 1 from the first offer to the
  // last acceptance. The ports swap roles in the second round.
  // The second partial store comes three slots after the first, when a port
  // takes a new merge again, so it waits only if the null store is taken
  // for a merge.
  task automatic ready_through_null_store();
    int hit_labels [int][$];
    int load_banks [6] = '{0, 1, 3, 4, 6, 7};
    longint lows [$];
    longint start;
    longint last_accept;
    int port;
    string what;
    what = "ready through a null store behind a partial store";
    for (int k = 0; k < slices; k++) for (int line = 0; line < 3; line++) void'(push_load(k, line % 2, 0, private_addr(k, 64 * 56 + 20 + line, 0), 0));
    drain();
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      start = cycle + 4;
      for (int k = 0; k < slices; k++) begin
        port = (k + round) % 2;
        void'(push_store(k, port, 0, private_addr(k, 64 * 56 + 20, 2), random64(), 8'h0F, 0, 0, start));
        void'(push_store(k, port, 1, private_addr(k, 64 * 56 + 21, 5), random64(), 8'h00, 0));
        hit_labels[k].delete();
        foreach (load_banks[i]) begin
          hit_labels[k].push_back(push_load(k, port, 2 + i, private_addr(k, 64 * 56 + 22, load_banks[i]), 0));
          if (i == 0) void'(push_store(k, port, 1, private_addr(k, 64 * 56 + 20, 5), random64(), 8'hF0, 0));
        end
      end
      ready_low_cycles.delete();
      ready_trace = 1;
      drain();
      ready_trace = 0;

      // check ready from the first offer to the last acceptance
      for (int k = 0; k < slices; k++) begin
        port = (k + round) % 2;
        if (!cache_result.exists(hit_labels[k][5])) begin
          model.fail($sformatf("%s: cluster %0d port %0d last load got no response", what, k, port));
          continue;
        end
        last_accept = cache_result[hit_labels[k][5]].accept_cycle;
        collect_ready_lows(k, port, start, last_accept, lows);
        $display("  cluster %0d port %0d: offered from cycle %0d, last load accepted at %0d and answered at %0d, ready at 0 in %0d cycles", k, port,
                 start, last_accept, cache_result[hit_labels[k][5]].response_cycle, lows.size());
        if (lows.size() != 0) begin
          model.fail($sformatf("%s: cluster %0d port %0d ready fell at cycle %0d, between the first offer at cycle %0d and the last acceptance at %0d (ready at 0 in cycles %s)",
                               what, k, port, lows[0], start, last_accept, cycle_list(lows)));
        end
        expect_hits_on_time(what, k, port, hit_labels[k], $sformatf("beside two partial stores and a null store offered from cycle %0d", start));
      end
    end
  endtask

  // Both ports load warm lines in every cycle, port 0 on banks 0 to 3 and
  // port 1 on banks 4 to 7. Once, the ports accept loads of one bank in one
  // cycle, and port 1's load loses the bank, as port 0 counts as the older.
  // Port 1 must hold ready at 0 in the cycle after the loss and in no other,
  // and port 0 never.
  task automatic ready_after_lost_bank();
    int hit_labels [int][$];
    int winner_labels [6];
    int lost_labels [6];
    longint lows [$];
    longint start;
    longint lost_accept;
    longint last_accept;
    int bank;
    string what;
    what = "ready after one lost bank";
    for (int k = 0; k < slices; k++) for (int p = 0; p < ports; p++) void'(push_load(k, p, 0, private_addr(k, 64 * 57 + 24 + p, 0), 0));
    drain();
    start = cycle + 4;
    for (int k = 0; k < slices; k++) begin
      bank = k % 4;
      hit_labels[2 * k].delete();
      hit_labels[2 * k + 1].delete();
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++) begin
        if (i == 3) begin
          winner_labels[k] = push_load(k, 0, i % 8, private_addr(k, 64 * 57 + 24, bank), 0, 0, start + i);
          lost_labels[k] = push_load(k, 1, i % 8, private_addr(k, 64 * 57 + 25, bank), 0, 0, start + i);
          hit_labels[2 * k].push_back(winner_labels[k]);
          continue;
        end
        hit_labels[2 * k].push_back(push_load(k, 0, i % 8, private_addr(k, 64 * 57 + 24, (bank + 1 + i % 3) % 4), 0, 0, start + i));

        // The lost load keeps its window entry two cycles longer, so port 1
        // skips one slot after the drop, or its window of four would fill.
        if (i != 6 && i != 7) hit_labels[2 * k + 1].push_back(push_load(k, 1, i % 8, private_addr(k, 64 * 57 + 25, 4 + i % 4), 0, 0, start + i));
      end
    end
    ready_low_cycles.delete();
    ready_trace = 1;
    drain();
    ready_trace = 0;

    // check each cluster's drop against the cycle of the loss
    for (int k = 0; k < slices; k++) begin
      bank = k % 4;
      if (!cache_result.exists(lost_labels[k]) || !cache_result.exists(winner_labels[k])) begin
        model.fail($sformatf("%s: cluster %0d a load of bank %0d got no response", what, k, bank));
        continue;
      end
      lost_accept = cache_result[lost_labels[k]].accept_cycle;
      if (lost_accept != cache_result[winner_labels[k]].accept_cycle) begin
        model.fail($sformatf("%s: cluster %0d loads of bank %0d accepted at cycle %0d on port 0 and %0d on port 1, expected in one cycle", what, k, bank,
                             cache_result[winner_labels[k]].accept_cycle, lost_accept));
        continue;
      end
      if (cache_result[lost_labels[k]].response_cycle - lost_accept <= 7) begin
        model.fail($sformatf("%s: cluster %0d port 1 load of bank %0d answered in %0d cycles, so it never lost its bank", what, k, bank,
                             cache_result[lost_labels[k]].response_cycle - lost_accept));
      end
      for (int p = 0; p < ports; p++) begin
        last_accept = cache_result.exists(hit_labels[2 * k + p][$]) ? cache_result[hit_labels[2 * k + p][$]].accept_cycle : cycle;
        collect_ready_lows(k, p, start, last_accept, lows);
        $display("  cluster %0d port %0d: bank %0d lost at cycle %0d, ready at 0 in cycles [%s] up to the last acceptance at %0d", k, p, bank,
                 lost_accept + 1, cycle_list(lows), last_accept);
        if (p == 0 && lows.size() != 0) begin
          model.fail($sformatf("%s: cluster %0d port 0 won bank %0d but held ready at 0 in cycles %s", what, k, bank, cycle_list(lows)));
        end
        if (p == 1 && (lows.size() != 1 || lows[0] != lost_accept + 2)) begin
          model.fail($sformatf("%s: cluster %0d port 1 held ready at 0 in cycles [%s], expected in cycle %0d only, after its load lost bank %0d at cycle %0d",
                               what, k, cycle_list(lows), lost_accept + 2, bank, lost_accept + 1));
        end
        expect_hits_on_time(what, k, p, hit_labels[2 * k + p], $sformatf("beside a load that lost bank %0d at cycle %0d", bank, lost_accept + 1));
      end
      $display("  cluster %0d port 1: load that lost bank %0d accepted at cycle %0d and answered at %0d", k, bank, lost_accept,
               cache_result[lost_labels[k]].response_cycle);
    end
  endtask

  // A load that loses its bank while the other port offers a new load of
  // that bank in every cycle must still take it in its port's oldest turn.
  // The streaming port loads word b of eight warm lines in sets 0 to 7 for
  // 300 cycles. In the first round port 1's load of bank b is accepted with
  // stream load 40 of port 0 and loses to it. Port 0 wins a contest of
  // requests accepted together, so in the second round its load of bank b
  // follows a partial store of its own to bank b, whose merge replays it.
  // Port 1 loads another bank at those edges and the next, so that none of
  // its loads is replayed. The load that waits must be answered before the
  // stream ends and within 16 cycles: seven for the hit, two when the wait
  // starts with a replay at the decision, five from the loss to the oldest
  // turn (the count of four and the registered ready drop), and two to spare.
  // A stream load may be late only while the waiting load can take its bank.
  function automatic bit [39:0] stream_addr(int k, int line, int bank);
    return private_addr(k, 64 * 59 + line % 8, bank);
  endfunction

  task automatic lost_bank_beside_stream();
    int stream_labels [int][$];
    int lost_labels [6];
    int partner_labels [6];
    int banks [6] = '{7, 0, 2, 5, 6, 3};
    int bound;
    int stream_port;
    int lost_port;
    int bank;
    int late;
    int longest;
    int latency;
    longint start;
    longint lost_accept;
    longint lost_answer;
    longint stream_end;
    string what;
    string failures [$];
    bound = 16;
    for (int k = 0; k < slices; k++) for (int set = 0; set < 8; set++) void'(push_load(k, set % 2, 0, stream_addr(k, set, 0), 0));
    drain();
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      stream_port = round;
      lost_port = 1 - round;
      what = round == 0 ? "port 1 load that lost its bank to a port 0 stream" : "port 0 load replayed by a merge beside a port 1 stream";
      start = cycle + 4;
      for (int k = 0; k < slices; k++) begin
        bank = banks[(k + 3 * round) % 6];
        stream_labels[k].delete();

        // stream on one bank, and a load that loses it
        /* verilator unroll_disable */
        for (int i = 0; i < 300; i++) begin
          int stream_bank;
          stream_bank = round == 1 && i >= 40 && i <= 42 ? (bank + 4) % 8 : bank;
          stream_labels[k].push_back(push_load(k, stream_port, i % 8, stream_addr(k, i, stream_bank), 0, 0, start + i));
        end
        partner_labels[k] = stream_labels[k][40];
        if (round == 0) begin
          lost_labels[k] = push_load(k, lost_port, 0, stream_addr(k, 44, bank), 0, 0, start + 40);
        end else begin
          partner_labels[k] = push_store(k, lost_port, 0, stream_addr(k, 44, bank), random64(), 8'h0F, 0, 0, start + 40);
          cache_result[partner_labels[k]] = '{default: 0};
          lost_labels[k] = push_load(k, lost_port, 1, stream_addr(k, 45, bank), 0, 0, start + 41);
        end
      end
      drain();

      // judge the waiting load and the stream around it
      failures.delete();
      for (int k = 0; k < slices; k++) begin
        bank = banks[(k + 3 * round) % 6];
        if (!cache_result.exists(lost_labels[k]) || !cache_result[lost_labels[k]].done) begin
          model.fail($sformatf("%s: cluster %0d port %0d load of bank %0d got no response", what, k, lost_port, bank));
          continue;
        end
        lost_accept = cache_result[lost_labels[k]].accept_cycle;
        lost_answer = cache_result[lost_labels[k]].response_cycle;
        stream_end = cache_result[stream_labels[k][$]].accept_cycle;
        if (cache_result[partner_labels[k]].accept_cycle != lost_accept - round) begin
          model.fail($sformatf("%s: cluster %0d port %0d load of bank %0d accepted at cycle %0d, expected at %0d",
                               what, k, lost_port, bank, lost_accept, cache_result[partner_labels[k]].accept_cycle + round));
        end
        if (lost_answer - lost_accept <= 7) begin
          model.fail($sformatf("%s: cluster %0d port %0d load of bank %0d answered in %0d cycles, so it never waited for its bank",
                               what, k, lost_port, bank, lost_answer - lost_accept));
        end
        if (lost_answer - lost_accept > bound || lost_answer >= stream_end) begin
          failures.push_back($sformatf("cluster %0d port %0d load of bank %0d accepted at cycle %0d answered at %0d, %0d cycles where at most %0d were expected, with the port %0d stream running from cycle %0d to %0d",
                                       k, lost_port, bank, lost_accept, lost_answer, lost_answer - lost_accept, bound, stream_port,
                                       cache_result[stream_labels[k][0]].accept_cycle, stream_end));
        end

        // the stream keeps seven cycles unless the waiting load takes its bank
        late = 0;
        longest = 0;
        foreach (stream_labels[k][i]) begin
          longint accept;
          accept = cache_result[stream_labels[k][i]].accept_cycle;
          latency = int'(cache_result[stream_labels[k][i]].response_cycle - accept);
          if (latency <= 7) continue;
          late++;
          if (latency > longest) longest = latency;
          if (accept < lost_accept || accept > lost_answer || latency > bound) begin
            model.fail($sformatf("%s: cluster %0d port %0d stream load of bank %0d accepted at cycle %0d answered after %0d cycles, beside the port %0d load waiting from cycle %0d to %0d",
                                 what, k, stream_port, bank, accept, latency, lost_port, lost_accept, lost_answer));
          end
        end
        $display("  cluster %0d: port %0d load of bank %0d accepted at cycle %0d and answered at %0d (%0d cycles), port %0d stream from %0d to %0d with %0d loads late, the longest %0d cycles",
                 k, lost_port, bank, lost_accept, lost_answer, lost_answer - lost_accept, stream_port,
                 cache_result[stream_labels[k][0]].accept_cycle, stream_end, late, longest);
      end
      fail_round(what, failures, slices);
    end
  endtask

  task automatic test_cache_cases();
    bit [39:0] addr;
    noc_defaults();
    noc_fast();

    // fewer ones over more ones, on a hit and on a miss
    $display("%0.1f ns: store with fewer ones", $realtime);
    for (int k = 0; k < slices; k++) begin
      addr = private_addr(k, 5, 3);
      void'(push_load(k, 0, 0, addr, 0));
      void'(push_store(k, 0, 1, addr, 64'hFFFF_FFFF_FFFF_FFFF, 8'hFF, 0));
      void'(push_load(k, 0, 2, addr, 0));
      void'(push_store(k, 0, 1, addr, 64'h0, 8'hFF, 0));
      void'(push_load(k, 0, 2, addr, 0));
      void'(push_store(k, 1, 3, addr, 64'h1234_5678_9ABC_DEF0, 8'hF0, 0, 2));
      void'(push_store(k, 1, 3, addr, 64'h0, 8'h00, 0));
      void'(push_load(k, 1, 4, addr, 0));
      addr = private_addr(k, 6 + 64, 1);
      void'(push_store(k, 0, 1, addr, 64'hFFFF_FFFF_FFFF_FFFF, 8'hFF, 0, 4));
      void'(push_store(k, 0, 1, addr, 64'h00FF_0000_0000_0000, 8'hFF, 0));
      void'(push_load(k, 1, 5, addr, 0, 6));
    end
    drain();

    // both ports miss in one set in one cycle, then back-to-back misses in one set
    $display("%0.1f ns: misses in one set", $realtime);
    for (int k = 0; k < slices; k++) begin
      void'(push_load(k, 0, 0, private_addr(k, 9 + 64 * 1, 0), 0, 0, cycle + 4));
      void'(push_load(k, 1, 1, private_addr(k, 9 + 64 * 2, 1), 0, 0, cycle + 4));
      for (int t = 0; t < slices; t++) begin
        void'(push_load(k, 0, 2, private_addr(k, 10 + 64 * t, t), 0));
        void'(push_load(k, 1, 3, private_addr(k, 10 + 64 * (t + 6), t), 0));
      end
      /* verilator unroll_disable */
      for (int t = 0; t < 12; t++) void'(push_store(k, t % 2, 4, private_addr(k, 10 + 64 * t, 7), 64'(t) << 8, 8'hFF, 0));
      /* verilator unroll_disable */
      for (int t = 0; t < 12; t++) for (int w = 0; w < 8; w += 7) void'(push_load(k, t % 2, 5, private_addr(k, 10 + 64 * t, w), 0));
    end
    drain();

    // a second miss in a set looked up around the first one's tag write
    $display("%0.1f ns: misses around a tag write of their set", $realtime);
    misses_around_tag_write();

    // two loads to one missing line, from two cores
    $display("%0.1f ns: two loads to one missing line", $realtime);
    for (int k = 0; k < slices; k++) begin
      void'(push_load(k, 0, 1, private_addr(k, 11, 2), 0, 0, cycle + 4));
      void'(push_load(k, 1, 2, private_addr(k, 11, 5), 0, 0, cycle + 4));
      void'(push_load(k, 0, 3, private_addr(k, 12, 0), 0, 0, cycle + 10));
      void'(push_load(k, 0, 4, private_addr(k, 12, 0), 0));
      void'(push_load(k, 1, 5, private_addr(k, 13, 1), 0, 0, cycle + 16));
      void'(push_load(k, 0, 6, private_addr(k, 13, 1), 0, 0, cycle + 17));
    end
    drain();

    // fill responses while each port returns a hit every cycle
    $display("%0.1f ns: fills during hit streams", $realtime);
    noc_read_latency_min = 12;
    noc_read_latency_max = 20;
    for (int k = 0; k < slices; k++) for (int w = 0; w < cores; w++) void'(push_load(k, 0, 0, private_addr(k, 14, w), 0));
    drain();
    for (int k = 0; k < slices; k++) begin
      for (int p = 0; p < ports; p++) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 60; i++) begin
          if (i % 20 == 3) void'(push_load(k, p, 7, private_addr(k, 15 + 64 * (i / 20) + p, 4), 0));
          else void'(push_load(k, p, i % 7, private_addr(k, 14, (i + 4 * p) % 8), 0));
        end
      end
    end
    drain();

    // four lines fill the four ways of a set and all stay
    $display("%0.1f ns: four lines in one set", $realtime);
    four_way_sets();

    // null stores beside hits on their bank, which they must not hold up
    $display("%0.1f ns: null stores beside hits on one bank", $realtime);
    null_store_hits();

    // a miss to a line with an unacknowledged write
    $display("%0.1f ns: miss behind a slow write", $realtime);
    noc_fast();
    for (int k = 0; k < slices; k++) begin
      noc_slow_ack_enable[k] = 1;
      noc_slow_ack_word[k] = word_of(private_addr(k, 16, 0));
      noc_slow_ack_delay[k] = 80;
      void'(push_store(k, 0, 0, private_addr(k, 16, 0), 64'hC0FFEE, 8'h0F, 0));
      void'(push_load(k, 0, 1, private_addr(k, 16, 1), 0, 2));
      void'(push_load(k, 1, 2, private_addr(k, 16, 0), 0, 3));
    end
    drain();
    for (int k = 0; k < slices; k++) noc_slow_ack_enable[k] = 0;

    // A miss in the cycle after a store to its line enters the buffer must
    // wait for the write, or the fill leaves the old word in the cache.
    $display("%0.1f ns: miss right behind a slow write, on each port", $realtime);
    for (int p = 0; p < ports; p++) begin
      for (int k = 0; k < slices; k++) begin
        addr = private_addr(k, 18 + p + 64 * 3, 0);
        noc_slow_ack_enable[k] = 1;
        noc_slow_ack_word[k] = word_of(addr);
        noc_slow_ack_delay[k] = 40;
        void'(push_store(k, p, 0, addr, 64'hFEED_0000 + 64'(16 * k + p), 8'hFF, 0));
        void'(push_load(k, p, 1, private_addr(k, 18 + p + 64 * 3, 5), 0));
      end
      drain();
      for (int k = 0; k < slices; k++) void'(push_load(k, p, 2, private_addr(k, 18 + p + 64 * 3, 0), 0));
      drain();
    end
    for (int k = 0; k < slices; k++) noc_slow_ack_enable[k] = 0;

    // partial stores back to back, to one word and to other banks, on each port
    $display("%0.1f ns: back-to-back partial stores", $realtime);
    for (int k = 0; k < slices; k++) for (int p = 0; p < ports; p++) void'(push_load(k, p, 0, private_addr(k, 34 + p, 3), 0));
    drain();
    for (int k = 0; k < slices; k++) begin
      for (int p = 0; p < ports; p++) begin
        addr = private_addr(k, 34 + p, 3);
        void'(push_store(k, p, 1, addr, 64'h1111_1111_1111_1111 * 64'(k + 1), 8'h0F, 0));
        void'(push_store(k, p, 2, addr, 64'h2222_2222_2222_2222 * 64'(p + 1), 8'hF0, 0));
        void'(push_store(k, p, 3, addr, 64'h4444_4444_4444_4444, 8'h3C, 0));
        void'(push_store(k, p, 1, private_addr(k, 34 + p, 4), 64'h5555_5555_5555_5555, 8'h0F, 0));
        void'(push_store(k, p, 2, private_addr(k, 34 + p, 6), 64'h6666_6666_6666_6666, 8'h81, 0));
        void'(push_store(k, p, 3, addr, 64'h7777_7777_7777_7777, 8'hC0, 0));
        for (int w = 3; w < 7; w++) void'(push_load(k, p, 4, private_addr(k, 34 + p, w), 0, w == 3 ? 4 : 0));
      end
    end
    drain();

    // Port 0 loads bank 5 in every cycle while port 1 misses, so the bank 5
    // fill words only leave their queue when it turns urgent. The queue then
    // stays full and wraps while its last entry still holds a word.
    $display("%0.1f ns: fills queued behind a busy bank", $realtime);
    for (int k = 0; k < slices; k++) void'(push_load(k, 0, 0, private_addr(k, 36, 5), 0));
    drain();
    for (int k = 0; k < slices; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 400; i++) void'(push_load(k, 0, i % 8, private_addr(k, 36, 5), 0));
      for (int j = 0; j < 16; j++) void'(push_load(k, 1, j % 8, private_addr(k, 40 + j + 64 * 6, j % 8), 0));
    end
    drain();
    for (int k = 0; k < slices; k++) begin
      for (int j = 0; j < 16; j++) void'(push_load(k, j % 2, j % 8, private_addr(k, 40 + j + 64 * 6, 5), 0));
    end
    drain();

    // stores to lines with reads open, one line in every tracker
    $display("%0.1f ns: stores to lines with open reads", $realtime);
    noc_read_latency_min = 30;
    noc_read_latency_max = 40;
    for (int k = 0; k < slices; k++) begin
      for (int t = 0; t < trackers; t++) void'(push_load(k, t % 2, t, private_addr(k, 26 + t + 64 * 5, t), 0));
      for (int t = 0; t < trackers; t++) begin
        void'(push_store(k, t % 2, t, private_addr(k, 26 + t + 64 * 5, 7 - t), random64(), 8'hFF, 0, 0, cycle + 12));
      end
    end
    drain();
    for (int k = 0; k < slices; k++) begin
      for (int t = 0; t < trackers; t++) void'(push_load(k, t % 2, t, private_addr(k, 26 + t + 64 * 5, 7 - t), 0));
    end
    drain();
    noc_fast();

    // a store racing the fill of its line
    $display("%0.1f ns: stores around the last fill beat", $realtime);
    /* verilator unroll_disable */
    for (int offset = -3; offset <= 3; offset++) begin
      longint when;
      int store_labels [6];
      string distances;
      for (int k = 0; k < slices; k++) begin
        noc_hold_enable[k] = 1;
        noc_hold_line[k] = line_of(private_addr(k, 20 + offset + 64 * 2, 0));
        void'(push_load(k, 0, 0, private_addr(k, 20 + offset + 64 * 2, 6), 0));
      end
      step(12);
      when = cycle + 6;
      for (int k = 0; k < slices; k++) begin
        store_labels[k] = push_store(k, k % 2, 1, private_addr(k, 20 + offset + 64 * 2, k % 8), random64(), k < 3 ? 8'hFF : 8'h3C, 0, 0, when);
        cache_result[store_labels[k]] = '{default: 0};
        noc_hold_release[k] = when + offset;
      end
      step(20);
      distances = "";
      for (int k = 0; k < slices; k++) begin
        distances = {distances, $sformatf(" %0d", cache_result[store_labels[k]].accept_cycle - noc_last_beat1[k])};
        noc_hold_enable[k] = 0;
        for (int p = 0; p < ports; p++) void'(push_load(k, p, 2 + p, private_addr(k, 20 + offset + 64 * 2, k % 8), 0));
        void'(push_load(k, 0, 4, private_addr(k, 20 + offset + 64 * 2, 6), 0));
      end
      drain();
      $display("  store accepted%s cycles after the last beat, in clusters 0 to 5", distances);
    end
    noc_defaults();

    // random private traffic
    random_store_percent = 40;
    random_sync_percent = 0;
    run_random(300);
    drain();

    // long streams, busy banks and the write buffer under a stall
    $display("%0.1f ns: fill responses in long hit streams", $realtime);
    noc_defaults();
    noc_fast();
    fills_in_long_streams();
    $display("%0.1f ns: urgent fills behind a bank 4 stream", $realtime);
    urgent_fills_behind_hits();
    $display("%0.1f ns: fill word under a stream on its bank", $realtime);
    fill_word_under_dense_stream();
    $display("%0.1f ns: partial store runs on one port", $realtime);
    partial_store_runs();
    $display("%0.1f ns: merges while the NoC writes stall", $realtime);
    merges_while_stalled();

    // hits that the ports have accepted keep their seven cycles
    noc_defaults();
    noc_fast();
    $display("%0.1f ns: load hits beside a tag write", $realtime);
    hits_beside_tag_writes();
    $display("%0.1f ns: load hits beside store hits on the other port", $realtime);
    loads_beside_store_hits();
    $display("%0.1f ns: load hits beside a fill response", $realtime);
    hits_beside_fill_responses();

    // hits behind an older request of their port that has to wait
    $display("%0.1f ns: load hits behind a second miss to a line being filled", $realtime);
    hits_behind_second_miss();
    $display("%0.1f ns: load hits behind a store waiting for buffer room", $realtime);
    hits_behind_buffer_wait();
    $display("%0.1f ns: load hits behind a miss to a line being written", $realtime);
    hits_behind_unacknowledged_write();

    // loads that must wait for an older request of their port, or keep their order
    $display("%0.1f ns: loads behind a waiting store of their word", $realtime);
    loads_behind_store_of_their_word();
    $display("%0.1f ns: load hits in order behind a bank held for a merge", $realtime);
    hits_in_order_behind_merge();

    // loads of a word whose older stores wait, on either port
    $display("%0.1f ns: load behind a store of its port waiting for buffer room", $realtime);
    hit_behind_store_waiting_for_room(1, 4, 8'hFA);
    $display("%0.1f ns: load behind a store of the other port waiting for buffer room", $realtime);
    hit_behind_store_waiting_for_room(0, 3, 8'hB7);
    $display("%0.1f ns: load behind a store waiting for an older store", $realtime);
    hit_behind_store_waiting_for_older_store();
    $display("%0.1f ns: loads behind two and three waiting stores of their word", $realtime);
    hits_behind_stores_of_their_word();

    // a hit behind a hit of its port that lost its bank to the other port
    $display("%0.1f ns: load hits behind a hit that lost its bank", $realtime);
    hits_behind_lost_bank();

    // ready of a port that has nothing to wait for, or one lost bank
    $display("%0.1f ns: ready through a null store behind a partial store", $realtime);
    ready_through_null_store();
    $display("%0.1f ns: ready after one lost bank", $realtime);
    ready_after_lost_bank();

    // a load that waits for its bank while the other port streams to it
    $display("%0.1f ns: load that lost its bank beside a stream to that bank", $realtime);
    lost_bank_beside_stream();
    noc_defaults();
  endtask

  // directed sync cases

  // Sync word in a given home and home set, with index choosing the tag
  function automatic bit [36:0] home_word(int home, int set, int index);
    int low;
    int remainder;
    bit [28:0] tag;
    low = 2 * set + home % 2;
    remainder = ((home - low) % 3 + 3) % 3;
    tag = 29'(3 * (16 + index) + remainder);
    return {tag, 7'(set), 1'(home % 2)};
  endfunction

  task automatic test_sync_cases();
    bit [36:0] word;
    bit [36:0] words [4];
    bit [63:0] shadow [4];
    bit [63:0] data;
    bit [3:0] op;
    int granted;
    noc_defaults();

    // all 1536 low sync words allocate, then free returns each value
    $display("%0.1f ns: sync words 0 to 1535", $realtime);
    for (int k = 0; k < slices; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 256; i++) begin
        word = 37'(6 * i + k);
        void'(push_sync(k, i % 8, OP_STORE, sync_addr(word), 64'(word) ^ 64'hA500_0000));
        expect_last(k, 0, ST_OK);
      end
    end
    drain();
    for (int k = 0; k < slices; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 256; i++) begin
        word = 37'(6 * i + (k + 3) % 6);
        void'(push_sync(k, i % 8, OP_FREE, sync_addr(word), 0));
        expect_last(k, 64'(word) ^ 64'hA500_0000, ST_OK);
      end
    end
    drain();
    model.sync_settle();

    // a reallocated line reads 0 and a value with fewer ones replaces the old one
    $display("%0.1f ns: reallocated lines and cleared waiters", $realtime);
    for (int k = 0; k < slices; k++) begin
      word = home_word(k, 10, 0);
      void'(push_sync(k, 0, OP_STORE, sync_addr(word), 64'hFFFF_FFFF_FFFF_FFFF));
      expect_last(k, 0, ST_OK);
      void'(push_sync(k, 1, OP_FREE, sync_addr(word), 0));
      expect_last(k, 64'hFFFF_FFFF_FFFF_FFFF, ST_OK);
      void'(push_sync(k, 2, OP_LOAD, sync_addr(word), 0));
      expect_last(k, 0, ST_OK);
      void'(push_sync(k, 3, OP_STORE, sync_addr(word), 64'h0F0F));
      void'(push_sync(k, 4, OP_STORE, sync_addr(word), 64'h0100));
      void'(push_sync(k, 5, OP_LOAD, sync_addr(word), 0));
      expect_last(k, 64'h0100, ST_OK);
      void'(push_sync(k, 6, OP_FREE, sync_addr(word), 0));
      expect_last(k, 64'h0100, ST_OK);
    end
    drain();

    // Waiter bitmaps: one wake each, and none for a new line in a freed way.
    for (int h = 0; h < slices; h++) begin
      bit [36:0] first;
      bit [36:0] second;
      bit [36:0] third;
      int k;
      first = home_word(h, 11, 0);
      second = home_word(h, 11, 1);
      third = home_word(h, 11, 2);
      k = (h + 1) % 6;
      void'(push_sync(h, 0, OP_STORE, sync_addr(first), 64'd5));
      void'(push_sync(h, 0, OP_STORE, sync_addr(second), 64'd6));
      drain();
      void'(push_sync(k, 1, OP_WAIT, sync_addr(first), 64'd5));
      expect_last(k, 64'd5, ST_REGISTERED);
      drain();
      void'(push_sync(h, 2, OP_STORE, sync_addr(first), 64'd7));
      drain();
      void'(push_sync((k + 1) % 6, 3, OP_WAIT, sync_addr(first), 64'd7));
      expect_last((k + 1) % 6, 64'd7, ST_REGISTERED);
      drain();
      void'(push_sync(h, 2, OP_STORE, sync_addr(first), 64'd8));
      drain();
      void'(push_sync((k + 2) % 6, 4, OP_WAIT, sync_addr(first), 64'd8));
      expect_last((k + 2) % 6, 64'd8, ST_REGISTERED);
      drain();
      void'(push_sync(h, 2, OP_FREE, sync_addr(first), 0));
      expect_last(h, 64'd8, ST_OK);
      drain();
      void'(push_sync(h, 5, OP_STORE, sync_addr(third), 64'd9));
      expect_last(h, 0, ST_OK);
      void'(push_sync(h, 5, OP_STORE, sync_addr(third), 64'd10));
      expect_last(h, 64'd9, ST_OK);
      void'(push_sync(h, 5, OP_FREE, sync_addr(third), 0));
      void'(push_sync(h, 5, OP_FREE, sync_addr(second), 0));
    end
    drain();
    model.sync_settle();

    // X,Y,X and X,Y,Z,X on one home from one source, with gaps of 0 to 2
    $display("%0.1f ns: atomics on lines in flight", $realtime);
    /* verilator unroll_disable */
    for (int gap = 0; gap < 3; gap++) begin
      for (int k = 0; k < slices; k++) begin
        int h;
        h = (k + gap) % 6;
        for (int i = 0; i < 4; i++) begin
          words[i] = home_word(h, 20 + i + 4 * gap, 0);
          shadow[i] = 64'(100 * i + k);
          void'(push_sync(k, 0, OP_STORE, sync_addr(words[i]), shadow[i]));
        end
      end
      drain();
      for (int k = 0; k < slices; k++) begin
        int h;
        h = (k + gap) % 6;
        for (int i = 0; i < 4; i++) begin
          words[i] = home_word(h, 20 + i + 4 * gap, 0);
          shadow[i] = 64'(100 * i + k);
        end
        /* verilator unroll_disable */
        for (int round = 0; round < 3; round++) begin
          int pattern [7];
          pattern = '{0, 1, 0, 0, 1, 2, 0};
          if (round == 2) pattern = '{0, 1, 2, 3, 2, 1, 0};
          foreach (pattern[j]) begin
            int i;
            i = pattern[j];
            op = 4'(random_range(1, 11));
            data = chance(50) ? 64'(random_range(1, 500)) : random64();
            void'(push_sync(k, j % 8, op, sync_addr(words[i]), data, shadow[i], 0, 0, j == 0 ? 0 : gap));
            expect_last(k, shadow[i], ST_OK);
            shadow[i] = atomic_result(op, shadow[i], data, shadow[i]);
          end
        end
      end
      drain();
    end
    model.sync_settle();

    // compare every bit of a compare-and-swap
    // Back-to-back requests of one source alternate between the crossbar's
    // two source entries, so each compare bit passes through both.
    $display("%0.1f ns: compare-and-swap on every compare bit", $realtime);
    for (int k = 0; k < slices; k++) begin
      bit [36:0] target;
      bit [63:0] value;
      target = home_word((k + 2) % 6, 32, 0);
      value = random64();
      void'(push_sync(k, 0, OP_STORE, sync_addr(target), value));
      /* verilator unroll_disable */
      for (int b = 0; b < 64; b++) begin
        void'(push_sync(k, b % 8, OP_CAS, sync_addr(target), ~value, value ^ (64'd1 << b)));
        expect_last(k, value, ST_OK);
        data = random64();
        void'(push_sync(k, (b + 1) % 8, OP_CAS, sync_addr(target), data, value));
        expect_last(k, value, ST_OK);
        value = data;
      end
    end
    drain();
    model.sync_settle();

    // two allocations in one set with one free way
    $display("%0.1f ns: allocations in a set with one free way", $realtime);
    model.no_room_allowed = 1;
    for (int h = 0; h < slices; h++) begin
      void'(push_sync(h, 0, OP_STORE, sync_addr(home_word(h, 40, 0)), 64'd77));
      void'(push_sync(h, 1, OP_STORE, sync_addr(home_word(h, 40, 1)), 64'd1, 0, 0, 0, 4));
      expect_last(h, 0, ST_OK);
      void'(push_sync(h, 2, OP_STORE, sync_addr(home_word(h, 40, 2)), 64'd2));
      expect_last(h, 0, ST_NO_ROOM);
      void'(push_sync(h, 3, OP_LOAD, sync_addr(home_word(h, 40, 0)), 0));
      expect_last(h, 64'd77, ST_OK);
      void'(push_sync(h, 4, OP_LOAD, sync_addr(home_word(h, 40, 1)), 0));
      expect_last(h, 64'd1, ST_OK);
      void'(push_sync(h, 5, OP_LOAD, sync_addr(home_word(h, 40, 2)), 0));
      expect_last(h, 0, ST_NO_ROOM);
      void'(push_sync(h, 6, OP_FREE, sync_addr(home_word(h, 40, 1)), 0));
      expect_last(h, 64'd1, ST_OK);
    end
    drain();

    // a lock in the last free way is never granted twice
    /* verilator unroll_disable */
    for (int offset = 0; offset < 3; offset++) begin
      int lock_labels [6][3];
      for (int h = 0; h < slices; h++) begin
        bit [36:0] lock;
        lock = home_word(h, 40, 2 + offset);
        lock_labels[h][0] = push_sync((h + 1) % 6, 0, OP_CAS, sync_addr(lock), 64'd1, 64'd0, 1, 0, 0, cycle + 4);
        void'(push_sync((h + 2) % 6, 1, OP_STORE, sync_addr(home_word(h, 40, 5 + offset)), 64'd3, 0, 0, 0, 0, cycle + 4 + offset));
        lock_labels[h][1] = push_sync((h + 3) % 6, 2, OP_CAS, sync_addr(lock), 64'd1, 64'd0, 1, 0, 0, cycle + 5);
        lock_labels[h][2] = push_sync((h + 4) % 6, 3, OP_CAS, sync_addr(lock), 64'd1, 64'd0, 1, 0, 0, cycle + 6 + offset);
      end
      drain();
      for (int h = 0; h < slices; h++) begin
        granted = 0;
        for (int i = 0; i < 3; i++) begin
          if (sync_result[lock_labels[h][i]].status == ST_OK && sync_result[lock_labels[h][i]].data == 0) granted++;
        end
        if (granted > 1) model.fail($sformatf("lock word %h granted %0d times", home_word(h, 40, 2 + offset), granted));
        void'(push_sync(h, 0, OP_FREE, sync_addr(home_word(h, 40, 2 + offset)), 0));
        void'(push_sync(h, 1, OP_FREE, sync_addr(home_word(h, 40, 5 + offset)), 0));
      end
      drain();
    end
    for (int h = 0; h < slices; h++) void'(push_sync(h, 0, OP_FREE, sync_addr(home_word(h, 40, 0)), 0));
    drain();
    model.sync_settle();
    model.no_room_allowed = 0;

    // all six homes answering one cluster while the others load them
    $display("%0.1f ns: six homes answering one cluster", $realtime);
    /* verilator unroll_disable */
    for (int i = 0; i < 240; i++) begin
      void'(push_sync(0, i % 8, OP_ADD, sync_addr(home_word(i % 6, 0, 0)), 64'd1));
      for (int k = 1; k < slices; k++) begin
        void'(push_sync(k, i % 8, OP_ADD, sync_addr(home_word((k + i) % 6, 64 + i % 40, 1)), 64'd1));
      end
    end
    drain();
    model.sync_settle();

    // a wait, then a store of a new value in the next cycle
    $display("%0.1f ns: wait followed by a store", $realtime);
    for (int h = 0; h < slices; h++) begin
      word = home_word(h, 50, 0);
      void'(push_sync(h, 0, OP_STORE, sync_addr(word), 64'd40));
    end
    drain();
    for (int h = 0; h < slices; h++) begin
      word = home_word(h, 50, 0);
      void'(push_sync(h, 1, OP_WAIT, sync_addr(word), 64'd40, 0, 0, 0, 0, cycle + 3));
      expect_last(h, 64'd40, ST_REGISTERED);
      void'(push_sync(h, 2, OP_STORE, sync_addr(word), 64'd41));
      expect_last(h, 64'd40, ST_OK);
    end
    drain();
    for (int h = 0; h < slices; h++) begin
      word = home_word(h, 50, 0);
      void'(push_sync((h + 1) % 6, 3, OP_WAIT, sync_addr(word), 64'd41, 0, 0, 0, 0, cycle + 3));
      void'(push_sync((h + 2) % 6, 4, OP_STORE, sync_addr(word), 64'd42, 0, 0, 0, 0, cycle + 4));
    end
    drain();

    // two waits in consecutive cycles, then a store that wakes both
    $display("%0.1f ns: two waits then a store", $realtime);
    for (int h = 0; h < slices; h++) begin
      word = home_word(h, 51, 0);
      void'(push_sync(h, 0, OP_STORE, sync_addr(word), 64'd50));
    end
    drain();
    for (int h = 0; h < slices; h++) begin
      word = home_word(h, 51, 0);
      void'(push_sync(h, 4, OP_WAIT, sync_addr(word), 64'd50));
      expect_last(h, 64'd50, ST_REGISTERED);
      void'(push_sync(h, 5, OP_WAIT, sync_addr(word), 64'd50));
      expect_last(h, 64'd50, ST_REGISTERED);
    end
    step(30);
    for (int h = 0; h < slices; h++) begin
      word = home_word(h, 51, 0);
      void'(push_sync((h + 1) % 6, 6, OP_WAIT, sync_addr(word), 64'd50, 0, 0, 0, 0, cycle + 4));
      expect_last((h + 1) % 6, 64'd50, ST_REGISTERED);
      void'(push_sync((h + 5) % 6, 7, OP_WAIT, sync_addr(word), 64'd50, 0, 0, 0, 0, cycle + 5));
      expect_last((h + 5) % 6, 64'd50, ST_REGISTERED);
    end
    step(30);
    for (int h = 0; h < slices; h++) begin
      void'(push_sync((h + 3) % 6, 0, OP_ADD, sync_addr(home_word(h, 51, 0)), 64'd1));
      expect_last((h + 3) % 6, 64'd50, ST_OK);
    end
    drain();

    // reserved operation codes allocate nothing
    for (int k = 0; k < slices; k++) begin
      word = home_word(k, 52, 0);
      void'(push_sync(k, 0, 4'(14 + k % 2), sync_addr(word), 64'd1));
      expect_last(k, 0, ST_BAD_OP);
      void'(push_sync(k, 1, OP_FREE, sync_addr(word), 0));
      expect_last(k, 0, ST_OK);
    end
    drain();
    model.sync_settle();
  endtask

  // release and acquire

  // Poll a flag with acquires until it reaches a value.
  task automatic acquire_until(int k, int owner, bit [63:0] value, int limit = 40);
    int label;
    for (int i = 0; i < limit; i++) begin
      label = push_acquire(k, 0, owner);
      wait_label_sync(label);
      if (sync_result[label].data >= value) return;
      step(8);
    end
    model.fail($sformatf("cluster %0d never saw the flag of cluster %0d reach %0d", k, owner, value));
  endtask

  // Both ports load a private line of set 41 in every cycle while an acquire
  // returns. All four ways of set 40 hold shared lines, which the acquire
  // drops, but every load of the private line must stay a hit.
  task automatic hits_across_acquire();
    int labels [6][2][40];
    for (int k = 0; k < slices; k++) begin
      void'(push_load(k, 0, 0, private_addr(k, 41, 0), 0));
      for (int t = 0; t < 4; t++) void'(push_load(k, 1, 1 + t, shared_addr(k, 40 + 64 * t, t), 1));
    end
    drain();
    for (int k = 0; k < slices; k++) begin
      void'(push_acquire(k, 0, (k + 1) % 6, 0, cycle + 8));
      for (int p = 0; p < ports; p++) begin
        for (int i = 0; i < 40; i++) labels[k][p][i] = push_load(k, p, i % 8, private_addr(k, 41, (i + 4 * p) % 8), 0);
      end
    end
    drain();
    for (int k = 0; k < slices; k++) begin
      for (int p = 0; p < ports; p++) begin
        for (int i = 0; i < 40; i++) expect_fast_hit(labels[k][p][i], $sformatf("cluster %0d port %0d, private line beside shared lines during an acquire", k, p));
      end
    end
  endtask

  // A shared store with a release in its cycle and a load right behind it
  // on one port, with the buffer empty. The store's write is slow, and the
  // bench checks that the release waits for it. Each round places the store
  // one window slot further on.
  task automatic release_beside_window_store();
    longint when;
    for (int p = 0; p < ports; p++) begin
      /* verilator unroll_disable */
      for (int round = 0; round < 4; round++) begin
        when = cycle + 6;
        for (int k = 0; k < slices; k++) begin
          noc_slow_ack_enable[k] = 1;
          noc_slow_ack_word[k] = word_of(shared_addr(k, 13 + p, round));
          noc_slow_ack_delay[k] = 60;
          void'(push_shared_store(k, p, 0, shared_addr(k, 13 + p, round), 0, when));
          void'(push_load(k, p, 1, private_addr(k, 42, round), 0, 0, when + 1));
          void'(push_load(k, p, 2, private_addr(k, 42, round + 4), 0));
          void'(push_release(k, 3, 0, when));
        end
        drain();
      end
    end
    for (int k = 0; k < slices; k++) noc_slow_ack_enable[k] = 0;
  endtask

  // The store that a release needs waits at the head of the stalled buffer,
  // and a store accepted after the release goes to a line whose fill is
  // still open, in the fourth tracker. Only that later store may wait for
  // the fill, so the release must be answered before the fill returns. A
  // filler store moves the entries by one each round.
  task automatic release_before_open_fill();
    int release_labels [6];
    int fill_labels [6];
    longint when;
    noc_read_latency_min = 140;
    noc_read_latency_max = 150;
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < slices; k++) begin
        for (int t = 0; t < 3; t++) void'(push_load(k, 0, t, private_addr(k, 46 + t + 64 * round, 0), 0));
        fill_labels[k] = push_load(k, 0, 3, private_addr(k, 43 + 64 * round, 3), 0);
      end
      step(12);
      when = cycle + 4;
      for (int k = 0; k < slices; k++) begin
        noc_write_stall_until[k] = when + 20;
        void'(push_store(k, 1, 1, private_addr(k, 44, round), random64(), 8'hFF, 0, 0, when));
        void'(push_shared_store(k, 1, 2, shared_addr(k, 15, round), 0, when + 1));
        release_labels[k] = push_release(k, 3, 0, when + 2);
        void'(push_store(k, 1, 4, private_addr(k, 43 + 64 * round, 5), random64(), 8'hFF, 0, 0, when + 4));
      end
      drain();
      for (int k = 0; k < slices; k++) begin
        if (sync_result[release_labels[k]].response_cycle >= cache_result[fill_labels[k]].response_cycle) begin
          model.fail($sformatf("cluster %0d: release answered at cycle %0d, after the fill that only a later store waits for returned at cycle %0d", k,
                               sync_result[release_labels[k]].response_cycle, cache_result[fill_labels[k]].response_cycle));
        end
      end
    end
    noc_fast();
  endtask

  // Three releases back to back: the first waits for a slow store, the
  // second waits in the first queue slot and the third in the second. The
  // third takes its number at acceptance, so a store accepted after it must
  // not hold it.
  task automatic release_in_second_slot();
    int release_labels [6];
    longint when;
    noc_write_latency_min = 30;
    noc_write_latency_max = 40;
    noc_write_ready_percent = 100;
    when = cycle + 6;
    for (int k = 0; k < slices; k++) begin
      noc_slow_ack_enable[k] = 1;
      noc_slow_ack_word[k] = word_of(private_addr(k, 45, 0));
      noc_slow_ack_delay[k] = 300;
      noc_slow_ack_cycle[k] = 0;
      void'(push_shared_store(k, 0, 0, shared_addr(k, 16, 1), 0, when));
      void'(push_release(k, 0, 0, when + 1));
      void'(push_release(k, 1, 0, when + 2));
      release_labels[k] = push_release(k, 2, 0, when + 3);
      void'(push_store(k, 1, 3, private_addr(k, 45, 0), random64(), 8'hFF, 0, 0, when + 8));
    end
    drain();
    for (int k = 0; k < slices; k++) begin
      if (noc_slow_ack_cycle[k] == 0 || sync_result[release_labels[k]].response_cycle >= noc_slow_ack_cycle[k]) begin
        model.fail($sformatf("cluster %0d: release in the second queue slot answered at cycle %0d, after the later store was acknowledged at cycle %0d", k,
                             sync_result[release_labels[k]].response_cycle, noc_slow_ack_cycle[k]));
      end
      noc_slow_ack_enable[k] = 0;
    end
  endtask

  // A private load misses in the cycle in which an acquire takes effect in
  // its slice, right behind four shared loads of its port. An acquire drops
  // only shared lines, so the fill must leave the private line valid and the
  // next load of it hits. The acquire latency is measured first, and the
  // miss moves by one cycle around the acquire in each round.
  task automatic private_miss_at_acquire();
    int acquire_labels [6];
    int latency [6];
    int check_labels [6];
    int line;
    longint start;
    longint after;
    bit [5:0] reached;
    for (int k = 0; k < slices; k++) acquire_labels[k] = push_acquire(k, 1, (k + 1) % 6);
    drain();
    for (int k = 0; k < slices; k++) begin
      if (!sync_result.exists(acquire_labels[k]) || !sync_result[acquire_labels[k]].done) begin
        model.fail($sformatf("cluster %0d: acquire got no response", k));
        return;
      end
      latency[k] = int'(sync_result[acquire_labels[k]].response_cycle - sync_result[acquire_labels[k]].accept_cycle);
    end
    $display("  acquire answered after %0d cycles in cluster 0", latency[0]);

    // The lookup decides a miss three cycles after its acceptance. Both
    // ports hold ready at 0 in the cycle after a miss allocates, which shows
    // the round whose miss allocated in the cycle of the acquire.
    for (int p = 0; p < ports; p++) begin
      reached = 0;
      ports_held.delete();
      hold_watch = 1;
      /* verilator unroll_disable */
      for (int offset = -2; offset <= 2; offset++) begin
        start = cycle + 4;
        line = 64 * (30 + offset) + 54 + p;
        for (int k = 0; k < slices; k++) begin
          for (int i = 0; i < 4; i++) void'(push_load(k, p, i, shared_addr(k, 54 + p, i), 1, 0, i == 0 ? start : 0));
          acquire_labels[k] = push_acquire(k, 1, (k + 1) % 6, 0, start + 40);
          void'(push_load(k, p, 4, private_addr(k, line, 0), 0, 0, start + 40 + latency[k] - 3 + offset));
        end
        drain();
        for (int k = 0; k < slices; k++) begin
          if (!sync_result.exists(acquire_labels[k])) continue;
          after = sync_result[acquire_labels[k]].response_cycle + 1;
          if (ports_held.exists(after) && ports_held[after][k]) reached[k] = 1;
        end
        for (int k = 0; k < slices; k++) check_labels[k] = push_load(k, p, 5, private_addr(k, line, 5), 0);
        drain();
        for (int k = 0; k < slices; k++) begin
          expect_fast_hit(check_labels[k], $sformatf("cluster %0d port %0d, private line whose miss was decided %0d cycles from an acquire", k, p, offset));
        end
      end
      hold_watch = 0;
      ports_held.delete();
      for (int k = 0; k < slices; k++) begin
        if (!reached[k]) model.fail($sformatf("cluster %0d port %0d: no miss allocated in the cycle of an acquire, so the case was not tested", k, p));
      end
      $display("  port %0d: a miss allocated in the cycle of an acquire in %0d of %0d clusters", p, $countones(reached), slices);
    end
  endtask

  task automatic test_release_cases();
    int label;
    int release_labels [6];
    int release_label;
    int value;
    longint when;
    noc_defaults();
    noc_write_latency_min = 30;
    noc_write_latency_max = 70;
    noc_write_ready_percent = 100;

    // observers cache the shared lines first
    for (int k = 0; k < slices; k++) for (int line = 0; line < sync_tags; line++) void'(push_load((k + 3) % 6, line % 2, 0, shared_addr(k, line, 1), 1));
    drain();

    // a store and its release in adjacent cycles, or in one cycle
    $display("%0.1f ns: store and release of one core", $realtime);
    /* verilator unroll_disable */
    for (int distance = 0; distance < 3; distance++) begin
      when = cycle + 4;
      for (int k = 0; k < slices; k++) begin
        void'(push_shared_store(k, distance == 2 ? 0 : k % 2 == 0 ? 0 : 0, 0, shared_addr(k, distance, 1), 0, when));
        void'(push_release(k, 0, 0, distance == 2 ? when - 1 : when + distance));
      end
      step(10);
      for (int k = 0; k < slices; k++) begin
        acquire_until((k + 3) % 6, k, 64'(model.release_count[k]));
        void'(push_load((k + 3) % 6, 0, 1, shared_addr(k, distance, 1), 1));
        void'(push_load((k + 3) % 6, 1, 2, shared_addr(k, distance, 1), 1));
      end
      drain();
    end

    // a release while the other seven cores keep storing
    $display("%0.1f ns: release under continuous stores", $realtime);
    noc_write_latency_min = 6;
    noc_write_latency_max = 20;
    for (int k = 0; k < slices; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 400; i++) void'(push_store(k, i % 2, 1 + i % 7, private_addr(k, 30 + i % 3, i % 8), 64'(i), 8'hFF, 0));
    end
    step(30);
    for (int k = 0; k < slices; k++) begin
      void'(push_shared_store(k, 0, 0, shared_addr(k, 3, 2)));
    end
    step(1);
    release_label = 0;
    for (int k = 0; k < slices; k++) begin
      label = push_release(k, 0);
      if (k == 0) release_label = label;
    end
    wait_label_sync(release_label, 400);
    if (cache_queue[2 * 0 + 0].size() == 0 && cache_queue[2 * 0 + 1].size() == 0) begin
      model.fail("release of cluster 0 completed only after the other cores stopped storing");
    end
    $display("  release answered after %0d cycles with %0d stores still queued", sync_result[release_label].response_cycle - sync_result[release_label].accept_cycle,
             cache_queue[2 * 0 + 0].size() + cache_queue[2 * 0 + 1].size());
    drain();
    for (int k = 0; k < slices; k++) begin
      acquire_until((k + 1) % 6, k, 64'(model.release_count[k]));
      void'(push_load((k + 1) % 6, 0, 3, shared_addr(k, 3, 2), 1));
    end
    drain();

    // With the NoC stalled, the third store merges into the entry behind the
    // head, whose write is then acknowledged before that of the entry holding
    // the second store. The release must wait for that second write.
    $display("%0.1f ns: release behind a merged entry", $realtime);
    noc_write_latency_min = 2;
    noc_write_latency_max = 4;
    for (int k = 0; k < slices; k++) begin
      noc_write_stall_until[k] = cycle + 40;
      noc_slow_ack_enable[k] = 1;
      noc_slow_ack_word[k] = word_of(shared_addr(k, 5, 4));
      noc_slow_ack_delay[k] = 150;
      void'(push_shared_store(k, 0, 0, shared_addr(k, 6, 0)));
      void'(push_shared_store(k, 0, 1, shared_addr(k, 4, 2)));
      void'(push_shared_store(k, 0, 2, shared_addr(k, 5, 4)));
      void'(push_shared_store(k, 0, 3, shared_addr(k, 4, 2)));
      void'(push_release(k, 4, 2));
    end
    step(60);
    for (int k = 0; k < slices; k++) acquire_until((k + 2) % 6, k, 64'(model.release_count[k]), 60);
    for (int k = 0; k < slices; k++) begin
      void'(push_load((k + 2) % 6, 0, 1, shared_addr(k, 4, 2), 1));
      void'(push_load((k + 2) % 6, 1, 2, shared_addr(k, 5, 4), 1));
    end
    drain();
    for (int k = 0; k < slices; k++) noc_slow_ack_enable[k] = 0;

    // an acquire lands around the last beat of a fill of a shared line
    $display("%0.1f ns: acquire around a shared fill", $realtime);
    noc_fast();
    label = push_acquire(1, 0, 0);
    wait_label_sync(label);
    value = int'(sync_result[label].response_cycle - sync_result[label].accept_cycle);
    /* verilator unroll_disable */
    for (int offset = -3; offset <= 2; offset++) begin
      for (int k = 0; k < slices; k++) begin
        noc_hold_enable[(k + 1) % 6] = 1;
        noc_hold_line[(k + 1) % 6] = line_of(shared_addr(k, 8 + offset + 3, 0));
        void'(push_load((k + 1) % 6, 0, 5, shared_addr(k, 8 + offset + 3, 3), 1));
      end
      step(10);
      for (int k = 0; k < slices; k++) void'(push_shared_store(k, 0, 6, shared_addr(k, 8 + offset + 3, 3)));
      for (int k = 0; k < slices; k++) void'(push_release(k, 6));
      step(60);
      when = cycle + 4;
      for (int k = 0; k < slices; k++) begin
        void'(push_acquire((k + 1) % 6, 7, k, 0, when));
        noc_hold_release[(k + 1) % 6] = when + value + offset;
      end
      step(value + 10);
      for (int k = 0; k < slices; k++) begin
        noc_hold_enable[(k + 1) % 6] = 0;
        void'(push_load((k + 1) % 6, 1, 5, shared_addr(k, 8 + offset + 3, 3), 1));
      end
      drain();
    end

    // A release queued behind another release takes its number at
    // acceptance, so it must not wait for a store accepted after it.
    $display("%0.1f ns: release queued behind a release", $realtime);
    noc_write_latency_min = 30;
    noc_write_latency_max = 40;
    noc_write_ready_percent = 100;
    when = cycle + 6;
    for (int k = 0; k < slices; k++) begin
      noc_slow_ack_enable[k] = 1;
      noc_slow_ack_word[k] = word_of(private_addr(k, 34, 0));
      noc_slow_ack_delay[k] = 300;
      noc_slow_ack_cycle[k] = 0;
      void'(push_shared_store(k, 0, 0, shared_addr(k, 7, 1), 0, when));
      void'(push_release(k, 0, 0, when + 1));
      release_labels[k] = push_release(k, 1, 0, when + 2);
      void'(push_store(k, 1, 2, private_addr(k, 34, 0), random64(), 8'hFF, 0, 0, when + 5));
    end
    drain();
    for (int k = 0; k < slices; k++) begin
      if (noc_slow_ack_cycle[k] == 0 || sync_result[release_labels[k]].response_cycle >= noc_slow_ack_cycle[k]) begin
        model.fail($sformatf("cluster %0d: queued release answered at cycle %0d, after the later store was acknowledged at cycle %0d", k,
                             sync_result[release_labels[k]].response_cycle, noc_slow_ack_cycle[k]));
      end
      noc_slow_ack_enable[k] = 0;
    end

    // random traffic with releases and acquires
    noc_defaults();
    random_store_percent = 40;
    random_sync_percent = 60;
    run_random(600);
    drain();
    model.sync_settle();

    // acquires beside hits, and releases beside the window and buffer
    noc_defaults();
    noc_fast();
    $display("%0.1f ns: hits across an acquire", $realtime);
    hits_across_acquire();
    $display("%0.1f ns: private miss in the cycle of an acquire", $realtime);
    private_miss_at_acquire();
    $display("%0.1f ns: release beside a store in the window", $realtime);
    release_beside_window_store();
    $display("%0.1f ns: release before an open fill", $realtime);
    release_before_open_fill();
    $display("%0.1f ns: release in the second queue slot", $realtime);
    release_in_second_slot();
    noc_defaults();
    drain();
    model.sync_settle();
  endtask

  // park and restore

  task automatic park();
    arr_iso = 1;
    step(3);
    arr_rst_n = 0;
    array_reset_effects();
  endtask

  // Restore in order: isolation falls while the array reset is still low.
  task automatic restore(int iso_to_release);
    arr_iso = 0;
    step(iso_to_release);
    arr_rst_n = 1;
  endtask

  // Each cluster sends an add to the next slice's home, so every crossbar
  // source and destination carries one request. With a negative delay the
  // requests are offered once isolation has settled and must wait in their
  // slices. Otherwise arr_iso rises that many cycles after the requests are
  // accepted, while they are in the home pipelines, and the answers must
  // wait in the homes. Delays of 0, 1 and 12 or more put a transfer on the
  // crossbar as arr_iso rises, which a park never does.
  task automatic sync_across_isolation(int delay);
    int labels [6];
    longint accepted;
    longint lowered;

    // wait out the arr_iso synchronizers
    if (delay < 0) begin
      arr_iso = 1;
      step(4);
    end

    // offer the adds, then isolate
    for (int k = 0; k < slices; k++) begin
      labels[k] = push_sync(k, 0, OP_ADD, sync_addr(hot_word((k + 1) % slices, 1)), 64'(k + 1), 0, 0, 0, 0, cycle + 2);
    end
    if (delay >= 0) begin
      for (int k = 0; k < slices; k++) begin
        while (!sync_result.exists(labels[k]) || sync_result[labels[k]].accept_cycle == 0) step();
      end
      accepted = sync_result[labels[0]].accept_cycle;
      while (cycle < accepted + delay) step();
      arr_iso = 1;
    end
    step(30);
    arr_iso = 0;
    lowered = cycle;

    // check that every answer waited for the end of isolation
    for (int k = 0; k < slices; k++) begin
      wait_label_sync(labels[k], 100);
      if (sync_result[labels[k]].done && sync_result[labels[k]].response_cycle <= lowered) begin
        model.fail($sformatf("cluster %0d add to home %0d answered at cycle %0d, before isolation ended at cycle %0d", k, (k + 1) % slices,
                             sync_result[labels[k]].response_cycle, lowered));
      end
    end
    drain();
  endtask

  // Access slice k while arr_iso rises at one offset, then park and restore
  // the array. The offset is in ns from the rise of reg_req or, with
  // from_edge set, in quarter clk periods from the first clk edge that
  // samples the request. The host waits two reg_clk edges first, so arr_iso
  // can rise before reg_req does.
  task automatic slice_access_at_isolation(bit write, int k, bit [31:0] expected, bit from_edge, real offset_ns, int quarters,
                                           real clk_period, output string mark, output real latency);
    bit [11:0] addr;
    bit [31:0] rdata;
    bit [31:0] scratch_value;
    bit error;
    bit done;
    real ack_bound_ns;
    string what;
    addr = reg_address(k, write ? REG_MBIST_CTRL : REG_SLICE_ID);
    what = from_edge ? $sformatf("%s of slice %0d with arr_iso rising %0.2f clk cycles after the request is sampled", write ? "write" : "read", k,
                                 real'(quarters) / 4.0)
                     : $sformatf("%s of slice %0d with arr_iso rising %0.2f ns after reg_req", write ? "write" : "read", k, offset_ns);

    // Allow five reg_clk periods for the flip-flops on that side and ten clk
    // periods for the request synchronizer and the slice access.
    ack_bound_ns = 5 * 10.0 + 10 * clk_period;
    latency = -1.0;

    fork
      begin
        repeat (2) @(posedge reg_clk);
        reg_access(write, addr, write ? 32'd1 : 32'd0, rdata, error, done);
      end

      // The host raises reg_req 21 ns after the first reg_clk edge, and the
      // request leaves the reg_clk side two edges later.
      begin
        real request_edge;
        @(posedge reg_clk);
        request_edge = $realtime + 40.0;
        if (from_edge) begin
          // count from the clk edge three cycles before the one that samples the request
          do @(posedge clk); while ($realtime + 3.0 * clk_period < request_edge);
          repeat ((quarters + 12) / 4) @(posedge clk);
          #(real'((quarters + 12) % 4) * clk_period / 4.0);
        end else begin
          #(21.0 + offset_ns);
        end
        arr_iso = 1;
      end

      // time reg_ack from reg_req
      begin
        real raised;
        @(posedge reg_req);
        raised = $realtime;
        while (reg_ack !== 1'b1 && $realtime - raised <= ack_bound_ns) @(posedge reg_clk or posedge reg_ack);
        if (reg_ack === 1'b1) latency = $realtime - raised;
      end
    join

    // check the reply
    if (latency < 0) model.fail($sformatf("%s: no reg_ack within %0.1f ns of reg_req", what, ack_bound_ns));
    if (!done) begin
      model.fail($sformatf("%s: handshake did not complete", what));
    end else if (error ? rdata !== 32'd0 : rdata !== expected) begin
      model.fail($sformatf("%s returned %h with reg_error %b, expected %h without reg_error or 0 with it", what, rdata, error, expected));
    end
    mark = !done ? "?" : error ? "E" : ".";

    // access a top register next
    if (write) begin
      scratch_value = 32'(random64());
      reg_write_expect(reg_address(TARGET_TOP, REG_SCRATCH), scratch_value, 0);
      reg_expect(reg_address(TARGET_TOP, REG_SCRATCH), scratch_value, 0);
    end else begin
      reg_expect(reg_address(TARGET_TOP, REG_CCU_ID), CCU_ID_VALUE, 0);
    end

    // park, with VDD_ARR off for ten cycles
    park();
    step(10);

    // hold arr_rst_n 40 ns after VDD_ARR returns, with isolation released halfway
    step(int'($ceil(20.0 / clk_period)));
    restore(int'($ceil(20.0 / clk_period)));
    wait_array_up();

    // Read the register again. MBIST_CTRL must read 0, because the array
    // reset ends any memory test that the write started, and a write that
    // failed must not reach the slice later.
    reg_expect(addr, write ? 32'd0 : expected, 0);
  endtask

  task automatic test_restore();
    int labels [6];
    int load_labels [6];
    bit [31:0] rdata;
    bit error;
    bit done;
    string outcome;
    string mark;
    int depth;
    bit [31:0] slice_ids [6];
    real request_offsets [10];
    real clk_period;
    real edge_time;
    real latency;
    real latency_max;
    int early_count;
    int quarters_first;
    int quarters_last;
    noc_defaults();
    fronthaul_percent = 100;
    random_store_percent = 40;
    random_sync_percent = 50;
    run_random(200);
    drain();
    model.sync_settle();

    // register port and fronthaul while parked
    $display("%0.1f ns: park", $realtime);
    park();
    step(10);
    reg_expect(reg_address(TARGET_TOP, REG_CCU_ID), CCU_ID_VALUE, 0);
    reg_expect(reg_address(TARGET_TOP, REG_ARRAY_STATUS), 32'd3, 0);
    reg_write_expect(reg_address(TARGET_TOP, REG_SCRATCH), 32'h5EED_0001, 0);
    reg_expect(reg_address(TARGET_TOP, REG_SCRATCH), 32'h5EED_0001, 0);
    reg_expect(reg_address(0, REG_SLICE_ID), 0, 1);
    reg_expect(reg_address(5, REG_MBIST_STATUS), 0, 1);
    reg_write_expect(reg_address(2, REG_MBIST_CTRL), 1, 1);
    restore(10);
    wait_array_up();
    step(10);
    reg_expect(reg_address(TARGET_TOP, REG_ARRAY_STATUS), 32'd0, 0);
    reg_expect(reg_address(2, REG_MBIST_CTRL), 0, 0);

    // sync traffic held across isolation
    $display("%0.1f ns: sync requests and answers held while isolated", $realtime);
    sync_across_isolation(-1);
    sync_across_isolation(4);
    sync_across_isolation(8);
    model.sync_settle();

    // sync and cache requests offered from each cycle of the restore sequence
    $display("%0.1f ns: requests during restore", $realtime);
    /* verilator unroll_disable */
    for (int offset = 0; offset < 16; offset++) begin
      park();
      step(44);
      arr_iso = 0;
      for (int k = 0; k < slices; k++) begin
        labels[k] = push_sync(k, 0, OP_ADD, sync_addr(hot_word(k, 0)), 64'd1, 0, 0, 0, 0, cycle + offset - 1);
        load_labels[k] = push_load(k, offset % 2, 1, private_addr(k, offset, 0), 0, 0, cycle + offset - 1);
      end
      step(10);
      arr_rst_n = 1;
      for (int k = 0; k < slices; k++) begin
        wait_label_sync(labels[k], 200);
        wait_label_cache(load_labels[k], 200);
      end
      drain();
    end
    model.sync_settle();

    // Slice reads cut by an array reset or by isolation, in each clock cycle
    // around the slice access. Each must end, with reg_error or with data.
    $display("%0.1f ns: slice reads cut by array reset and isolation", $realtime);
    /* verilator unroll_disable */
    for (int kind = 0; kind < 2; kind++) begin
      outcome = "";
      /* verilator unroll_disable */
      for (int step_index = 0; step_index < 22; step_index++) begin
        int k;
        int delay;
        k = step_index % 6;
        delay = step_index < 2 ? 4 * step_index : step_index + 6;
        fork
          reg_access(0, reg_address(k, REG_SLICE_ID), 0, rdata, error, done);
          begin
            @(posedge reg_req);
            repeat (delay) @(negedge clk);
            if (kind == 0) begin
              arr_rst_n = 0;
              array_reset_effects();
              #40.0;
              arr_rst_n = 1;
            end else begin
              arr_iso = 1;
            end
          end
        join
        outcome = {outcome, !done ? "?" : error ? "E" : "."};
        if (!done) model.fail("slice read during reset or isolation did not complete");
        if (error && rdata != 0) model.fail($sformatf("slice read with reg_error returned %h", rdata));
        if (!error && rdata[31:16] != SLICE_ID_CODE) model.fail($sformatf("slice read returned %h without reg_error", rdata));
        arr_iso = 0;
        step(4);
      end
      $display("  %s 0, 4 and 8 to 27 cycles after reg_req: %s (E is reg_error)", kind == 0 ? "array reset" : "isolation", outcome);

      // A cut that starts before the access must fail it, and a later cut
      // cannot fail an access that an earlier one let through.
      if (outcome[0] != "E") model.fail("slice read started during an array reset or isolation returned data");
      for (int i = 1; i < outcome.len(); i++) begin
        if (outcome[i] == "E" && outcome[i - 1] == ".") model.fail($sformatf("slice read outcomes %s are not ordered", outcome));
      end
      reg_expect(reg_address(3, REG_MBIST_STATUS), 0, 0);
    end
    wait_array_up();

    // Slice reads and writes with arr_iso rising at offsets from 20 ns before
    // reg_req to nine clk cycles after the request is sampled, in quarter
    // periods around the slice access. Each is followed by a park and restore.
    $display("%0.1f ns: slice accesses across the rise of arr_iso", $realtime);
    for (int k = 0; k < slices; k++) begin
      check_slice_id(k, depth);
      slice_ids[k] = {SLICE_ID_CODE, 8'd8, 8'(depth)};
    end
    @(posedge clk);
    edge_time = $realtime;
    @(posedge clk);
    clk_period = $realtime - edge_time;
    request_offsets = '{-20.0, -10.0, -3.0 * clk_period, -clk_period, -clk_period / 2.0, -clk_period / 4.0, 0.0, 5.0, 10.0, 15.0};
    early_count = 10;
    quarters_first = -8;
    quarters_last = 36;
    /* verilator unroll_disable */
    for (int kind = 0; kind < 2; kind++) begin
      outcome = "";
      latency_max = 0.0;
      /* verilator unroll_disable */
      for (int index = 0; index < early_count + quarters_last - quarters_first + 1; index++) begin
        if (index < early_count) begin
          slice_access_at_isolation(kind == 1, index % slices, kind == 1 ? 32'd0 : slice_ids[index % slices], 0, request_offsets[index], 0,
                                    clk_period, mark, latency);
        end else begin
          slice_access_at_isolation(kind == 1, index % slices, kind == 1 ? 32'd0 : slice_ids[index % slices], 1, 0.0,
                                    quarters_first + index - early_count, clk_period, mark, latency);
        end
        outcome = {outcome, mark};
        if (latency > latency_max) latency_max = latency;
      end
      $display("  %s, arr_iso from 20 ns before reg_req, then -2 to 9 cycles from the request edge in quarters: %s", kind == 1 ? "writes" : "reads",
               outcome);
      $display("  longest reg_ack %0.1f ns after reg_req", latency_max);

      // When arr_iso rises before the request is sampled, it reaches clk no
      // later than the request does, so the access must fail.
      for (int i = 0; i < early_count - quarters_first; i++) begin
        if (outcome[i] != "E") model.fail($sformatf("slice %s %0d of the sweep returned data, though arr_iso rose before the request was sampled",
                                                    kind == 1 ? "write" : "read", i));
      end
      for (int i = 1; i < outcome.len(); i++) begin
        if (outcome[i] == "E" && outcome[i - 1] == ".") model.fail($sformatf("slice access outcomes %s are not ordered", outcome));
      end
      if (outcome[outcome.len() - 1] != ".") model.fail("no slice access completed before arr_iso, so the sweep missed the reply");
    end
    run_random(200);
    drain();
    model.sync_settle();
    fronthaul_percent = 50;
  endtask

  // resets in mid-traffic

  task automatic check_traffic_after_reset();
    random_store_percent = 40;
    random_sync_percent = 50;
    run_random(150);
    drain();
    model.sync_settle();
  endtask

  task automatic test_resets();
    bit [31:0] rdata;
    bit error;
    bit done;
    noc_defaults();
    fronthaul_percent = 70;
    random_store_percent = 40;
    random_sync_percent = 50;
    reg_write_expect(reg_address(TARGET_TOP, REG_SCRATCH), 32'hA1B2_C3D4, 0);

    // rst_n alone
    random_traffic = 1;
    step(180);
    pulse_resets(1, 0, 0, 120.0);
    reg_restart();
    step(150);
    random_traffic = 0;
    drain();
    model.sync_settle();
    reg_expect(reg_address(TARGET_TOP, REG_SCRATCH), 0, 0);

    // arr_rst_n alone
    reg_write_expect(reg_address(TARGET_TOP, REG_SCRATCH), 32'h0BAD_F00D, 0);
    random_traffic = 1;
    step(170);
    pulse_resets(0, 1, 0, 0.0, 60.0);
    step(150);
    random_traffic = 0;
    drain();
    model.sync_settle();
    reg_expect(reg_address(TARGET_TOP, REG_SCRATCH), 32'h0BAD_F00D, 0);

    // reg_rst_n alone, during a register write
    random_traffic = 1;
    fork
      reg_access(1, reg_address(TARGET_TOP, REG_SCRATCH), 32'h1357_9BDF, rdata, error, done);
      begin
        @(posedge reg_req);
        #25.0;
        pulse_resets(0, 0, 1, 0.0, 0.0, 120.0);
      end
    join
    reg_restart();
    reg_read(reg_address(TARGET_TOP, REG_SCRATCH), rdata, error);
    if (rdata != 32'h0BAD_F00D && rdata != 32'h1357_9BDF) model.fail($sformatf("SCRATCH reads %h after reg_rst_n", rdata));
    model.scratch = rdata;
    step(100);
    random_traffic = 0;
    drain();
    model.sync_settle();
    reg_expect(reg_address(TARGET_TOP, REG_CCU_ID), CCU_ID_VALUE, 0);
    check_traffic_after_reset();
  endtask

  // resets at their minimum length

  task automatic test_reset_lengths();
    int depth;
    noc_defaults();
    fronthaul_percent = 60;

    $display("%0.1f ns: rst_n alone", $realtime);
    pulse_resets(1, 0, 0, 100.0);
    reg_restart();
    reg_expect(reg_address(TARGET_TOP, REG_SCRATCH), 0, 0);
    check_traffic_after_reset();

    $display("%0.1f ns: arr_rst_n alone", $realtime);
    reg_write_expect(reg_address(TARGET_TOP, REG_SCRATCH), 32'h0000_CAFE, 0);
    pulse_resets(0, 1, 0, 0.0, 40.0);
    wait_array_up();
    check_traffic_after_reset();
    reg_expect(reg_address(TARGET_TOP, REG_SCRATCH), 32'h0000_CAFE, 0);

    $display("%0.1f ns: reg_rst_n alone", $realtime);
    pulse_resets(0, 0, 1, 0.0, 0.0, 100.0);
    reg_restart();
    reg_expect(reg_address(TARGET_TOP, REG_SCRATCH), 32'h0000_CAFE, 0);
    check_slice_id(1, depth);

    $display("%0.1f ns: all three together", $realtime);
    random_traffic = 1;
    step(60);
    pulse_resets(1, 1, 1, 100.0, 40.0, 100.0);
    reg_restart();
    step(60);
    random_traffic = 0;
    drain();
    model.sync_settle();
    reg_expect(reg_address(TARGET_TOP, REG_SCRATCH), 0, 0);
    check_slice_id(4, depth);
  endtask

  // resets in each register clock cycle of a transfer

  task automatic test_reset_transfer();
    bit [31:0] rdata;
    bit error;
    bit done;
    int length;
    int depth;
    noc_defaults();

    // measure one transfer in register clock cycles
    fork
      reg_access(0, reg_address(TARGET_TOP, REG_CCU_ID), 0, rdata, error, done);
      begin
        length = 0;
        @(posedge reg_req);
        while (reg_req || reg_ack) begin
          @(posedge reg_clk);
          length++;
        end
      end
    join
    $display("%0.1f ns: a transfer takes %0d register clock cycles", $realtime, length);

    // Writes of SCRATCH alternate with slice reads. After reg_rst_n the write
    // may or may not have happened, and after rst_n SCRATCH is 0.
    /* verilator unroll_disable */
    for (int kind = 0; kind < 2; kind++) begin
      /* verilator unroll_disable */
      for (int edge_count = 0; edge_count <= length; edge_count++) begin
        bit write;
        bit [31:0] value;
        bit [31:0] previous;
        write = edge_count % 2 == 0;
        value = 32'h7000_0000 + 32'(edge_count) + 32'(kind << 8);
        previous = model.scratch;
        fork
          reg_access(write, write ? reg_address(TARGET_TOP, REG_SCRATCH) : reg_address(edge_count % 6, REG_SLICE_ID), value, rdata, error, done);
          begin
            @(posedge reg_req);
            repeat (edge_count) @(posedge reg_clk);
            #0.4;
            if (kind == 0) pulse_resets(0, 0, 1, 0.0, 0.0, 100.0);
            else pulse_resets(1, 0, 0, 100.0);
          end
        join
        reg_restart();
        if (kind == 1) wait_array_up();
        reg_read(reg_address(TARGET_TOP, REG_SCRATCH), rdata, error);
        if (kind == 1 && rdata != 0) model.fail($sformatf("SCRATCH reads %h after rst_n", rdata));
        if (kind == 0 && rdata != previous && !(write && rdata == value)) begin
          model.fail($sformatf("SCRATCH reads %h after reg_rst_n, expected %h or %h", rdata, previous, value));
        end
        model.scratch = rdata;
      end
    end
    reg_write_expect(reg_address(TARGET_TOP, REG_SCRATCH), 32'h0F0F_5A5A, 0);
    reg_expect(reg_address(TARGET_TOP, REG_SCRATCH), 32'h0F0F_5A5A, 0);
    check_slice_id(3, depth);
    check_traffic_after_reset();
  endtask

  // Each home holds twenty stored words in sets of their own. A cluster of
  // another slice sends an add to each word, one per cycle from the moment
  // the register port raises the start of the home's memory test, so that
  // the home takes adds in the cycles before the test and holds back the
  // rest. The home takes them in bursts, so each home delays its adds by a
  // different number of cycles, from 0 to 7, to move the bursts across the
  // start. Every add must run wholly before the test, on the stored value,
  // or wholly after it on the emptied table, and a load after the test must
  // find the line that this choice leaves. The homes of one group are tested
  // together, with their sources in the other group.
  task automatic syncs_at_memory_test_start();
    int add_labels [6][20];
    int load_labels [6][20];
    bit [63:0] stored [6][20];
    bit [63:0] operand [6][20];
    longint closed [6];
    int source;
    int ran_before;
    int ran_after;
    bit [31:0] rdata;
    bit error;
    bit [36:0] word;
    result_t add;
    result_t load;
    /* verilator unroll_disable */
    for (int group = 0; group < 2; group++) begin
      for (int h = group; h < slices; h += 2) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 20; i++) begin
          stored[h][i] = 64'h4cb8_6b65_b18a_a083 ^ (64'(16 * h + i) << 44);
          operand[h][i] = 64'h100 + 64'(16 * h + i);
          void'(push_sync(h, i % 8, OP_STORE, sync_addr(home_word(h, 90 + i, 0)), stored[h][i]));
          expect_last(h, 0, ST_OK);
        end
      end
      drain();

      // start each test with adds arriving at its home
      for (int h = group; h < slices; h += 2) begin
        source = (h + 1) % 6;
        fork
          reg_write_expect(reg_address(h, REG_MBIST_CTRL), 1, 0);
          begin
            wait (reg_req);
            /* verilator unroll_disable */
            for (int i = 0; i < 20; i++) begin
              add_labels[h][i] = push_sync(source, i % 8, OP_ADD, sync_addr(home_word(h, 90 + i, 0)), operand[h][i], 0, 0, 0, 0,
                                           i == 0 ? cycle + 1 + (3 * h) % 8 : 0);
            end
            /* verilator unroll_disable */
            for (int waited = 0; waited < 400 && cache_req_ready[h][0]; waited++) step();
            if (cache_req_ready[h][0]) model.fail($sformatf("slice %0d kept its ports open after the start of its memory test", h));
            closed[h] = cycle;
            flush_seen[h] = cycle;
          end
        join
      end

      // wait for the tests to end
      for (int h = group; h < slices; h += 2) begin
        /* verilator unroll_disable */
        for (int poll = 0; poll < 40; poll++) begin
          reg_read(reg_address(h, REG_MBIST_CTRL), rdata, error);
          if (!rdata[0]) break;
          step(100);
        end
        if (rdata[0]) model.fail($sformatf("memory test of slice %0d did not end", h));
      end
      drain();
      for (int h = group; h < slices; h += 2) model.home_cleared(h);

      // read each line as the test left it
      for (int h = group; h < slices; h += 2) begin
        for (int i = 0; i < 20; i++) load_labels[h][i] = push_sync(h, i % 8, OP_LOAD, sync_addr(home_word(h, 90 + i, 0)), 0);
      end
      drain();
      for (int h = group; h < slices; h += 2) begin
        ran_before = 0;
        ran_after = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < 20; i++) begin
          word = home_word(h, 90 + i, 0);
          add = sync_result[add_labels[h][i]];
          load = sync_result[load_labels[h][i]];
          if (add.status == ST_OK && add.data == stored[h][i] && load.data == 0) begin
            ran_before++;
          end else if (add.status == ST_OK && add.data == 0 && load.data == operand[h][i]) begin
            ran_after++;
          end else begin
            model.fail($sformatf("home %0d: add to word %h, accepted by cluster %0d %0d cycles before the memory test closed the ports, returned %h status %0d and left the line at %h, but must return %h and leave the line absent, or return 0 and leave %h",
                                 h, word, (h + 1) % 6, closed[h] - add.accept_cycle, add.data, add.status, load.data, stored[h][i], operand[h][i]));
          end
          void'(push_sync(h, i % 8, OP_FREE, sync_addr(word), 0));
        end
        $display("  home %0d: %0d adds ran before the memory test and %0d after it, accepted from %0d to %0d cycles before the ports closed", h,
                 ran_before, ran_after, closed[h] - sync_result[add_labels[h][0]].accept_cycle, closed[h] - sync_result[add_labels[h][19]].accept_cycle);
      end
      drain();
      model.sync_settle();
    end
  endtask

  // registers, isolation and memory test

  task automatic test_registers();
    int depth;
    int first_depth;
    bit [31:0] rdata;
    bit error;
    bit running [6];
    bit busy_seen [6];
    longint started [6];
    longint accepted;
    bit [36:0] word;
    noc_defaults();

    // top registers
    $display("%0.1f ns: register map", $realtime);
    reg_expect(reg_address(TARGET_TOP, REG_CCU_ID), CCU_ID_VALUE, 0);
    reg_expect(reg_address(TARGET_TOP, REG_ARRAY_STATUS), 0, 0);
    reg_expect(reg_address(TARGET_TOP, REG_SCRATCH), 0, 0);
    reg_write_expect(reg_address(TARGET_TOP, REG_SCRATCH), 32'hFFFF_FFFF, 0);
    reg_write_expect(reg_address(TARGET_TOP, REG_SCRATCH), 32'h0000_0001, 0);
    reg_expect(reg_address(TARGET_TOP, REG_SCRATCH) | 12'h3, 32'h0000_0001, 0);

    // writes to read-only registers are ignored without an error
    reg_write_expect(reg_address(TARGET_TOP, REG_CCU_ID), 32'h1234_5678, 0);
    reg_write_expect(reg_address(TARGET_TOP, REG_ARRAY_STATUS), 32'hFFFF_FFFF, 0);
    reg_expect(reg_address(TARGET_TOP, REG_CCU_ID), CCU_ID_VALUE, 0);
    reg_expect(reg_address(TARGET_TOP, REG_ARRAY_STATUS), 0, 0);
    reg_write_expect(reg_address(2, REG_SLICE_ID), 32'h0000_00FF, 0);
    reg_write_expect(reg_address(3, REG_MBIST_STATUS), 32'h0001_1FFF, 0);
    reg_expect(reg_address(3, REG_MBIST_STATUS), 0, 0);

    // slice registers
    for (int k = 0; k < slices; k++) begin
      check_slice_id(k, depth);
      if (k == 0) first_depth = depth;
      else if (depth != first_depth) model.fail($sformatf("slice %0d reports depth %0d, slice 0 %0d", k, depth, first_depth));
    end
    reg_expect(reg_address(0, REG_MBIST_CTRL), 0, 0);
    reg_expect(reg_address(5, REG_MBIST_STATUS), 0, 0);

    // unmapped targets and registers
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      int target;
      bit [5:0] register;
      target = i == 0 ? 6 : i == 1 ? 7 : i == 2 ? 9 : 15;
      register = i == 0 ? 6'd3 : i == 1 ? 6'd63 : i == 2 ? 6'd4 : 6'd17;
      reg_expect(reg_address(target, REG_SCRATCH), 0, 1);
      reg_write_expect(reg_address(target, REG_SCRATCH), 32'hDEAD_0000 + 32'(target), 1);
      if (i < 2) begin
        reg_expect(reg_address(TARGET_TOP, register), 0, 1);
        reg_write_expect(reg_address(TARGET_TOP, register), 32'h1234_5678, 1);
      end else begin
        reg_expect(reg_address(i, register), 0, 1);
        reg_write_expect(reg_address(i, register), 32'h1234_5678, 1);
      end
    end
    reg_expect(reg_address(TARGET_TOP, REG_SCRATCH), 32'h0000_0001, 0);

    // slice access while isolated
    $display("%0.1f ns: slice access while isolated", $realtime);
    arr_iso = 1;
    step(6);
    reg_expect(reg_address(TARGET_TOP, REG_ARRAY_STATUS), 1, 0);
    reg_expect(reg_address(1, REG_SLICE_ID), 0, 1);
    reg_write_expect(reg_address(4, REG_MBIST_CTRL), 1, 1);
    arr_iso = 0;
    step(6);
    reg_expect(reg_address(4, REG_MBIST_CTRL), 0, 0);

    // fill the caches and homes so that the memory test must clear them
    for (int k = 0; k < slices; k++) begin
      for (int line = 0; line < 8; line++) void'(push_load(k, line % 2, 0, private_addr(k, line, line), 0));
      word = 37'hB_0000 + 37'(k);
      void'(push_sync(k, 0, OP_STORE, sync_addr(word), 64'hFFFF_0000_FFFF_0000));
      void'(push_sync(k, 1, OP_WAIT, sync_addr(word), 64'hFFFF_0000_FFFF_0000));
    end
    drain();

    // memory test of every slice, with requests waiting at every port
    $display("%0.1f ns: memory test", $realtime);
    for (int k = 0; k < slices; k++) begin
      reg_write_expect(reg_address(k, REG_MBIST_CTRL), 1, 0);
      started[k] = cycle;
      flush_seen[k] = cycle;
      running[k] = 1;
      busy_seen[k] = 0;
    end
    for (int k = 0; k < slices; k++) begin
      for (int line = 0; line < 8; line++) void'(push_load(k, line % 2, 1, private_addr(k, line, line), 0));
      void'(push_sync(k, 2, OP_LOAD, sync_addr(37'hB_0000 + 37'(k)), 0));
      expect_last(k, 0, ST_OK);
    end

    // A second start while the test runs is ignored, so slice 0 ends on time.
    reg_write_expect(reg_address(0, REG_MBIST_CTRL), 1, 0);
    step(1000);
    for (int k = 0; k < slices; k++) begin
      accepted = last_accept[k];
      reg_read(reg_address(k, REG_MBIST_CTRL), rdata, error);
      busy_seen[k] = rdata[0];
      if (accepted >= started[k]) model.fail($sformatf("slice %0d accepted a request at cycle %0d during its memory test", k, accepted));
    end
    for (int k = 0; k < slices; k++) begin
      /* verilator unroll_disable */
      for (int poll = 0; poll < 30 && running[k]; poll++) begin
        accepted = last_accept[k];
        reg_read(reg_address(k, REG_MBIST_CTRL), rdata, error);
        if (rdata[0]) begin
          if (accepted >= started[k]) model.fail($sformatf("slice %0d accepted a request at cycle %0d during its memory test", k, accepted));
          step(100);
        end else begin
          running[k] = 0;
        end
      end
      if (k == 0) begin
        $display("  memory test of slice 0 seen done %0d cycles after its start was acknowledged", cycle - started[0]);
        if (cycle - started[0] > 3000) model.fail("memory test of slice 0 restarted on a second start");
      end
    end
    for (int k = 0; k < slices; k++) begin
      if (running[k] || !busy_seen[k]) model.fail($sformatf("memory test of slice %0d: running %b, seen busy %b", k, running[k], busy_seen[k]));
      reg_read(reg_address(k, REG_MBIST_STATUS), rdata, error);
      if (error || rdata[16] !== 1'b1 || rdata[12:0] !== 13'd0) model.fail($sformatf("MBIST_STATUS of slice %0d reads %h error %b", k, rdata, error));
      model.home_cleared(k);
    end
    drain();

    // The waits registered before the memory test are gone with the lines.
    for (int k = 0; k < slices; k++) begin
      void'(push_sync(k, 3, OP_STORE, sync_addr(37'hB_0000 + 37'(k)), 64'd1));
      expect_last(k, 0, ST_OK);
    end
    drain();
    model.waits.delete();
    model.wait_index.delete();
    random_store_percent = 30;
    random_sync_percent = 40;
    run_random(150);
    drain();
    model.sync_settle();

    // A second memory test, after traffic has written the macros, must run
    // the whole March C- again and find them all good.
    $display("%0.1f ns: second memory test", $realtime);
    for (int k = 0; k < slices; k++) begin
      ready_low_since[k] = 0;
      ready_low_longest[k] = 0;
    end
    busy_watch = 1;
    for (int k = 0; k < slices; k++) begin
      reg_write_expect(reg_address(k, REG_MBIST_CTRL), 1, 0);
      started[k] = cycle;
      flush_seen[k] = cycle;
      running[k] = 1;
    end
    for (int k = 0; k < slices; k++) begin
      while (cycle < started[k] + 2200) step();
      reg_read(reg_address(k, REG_MBIST_CTRL), rdata, error);
      if (rdata !== 32'd1 || error) model.fail($sformatf("second memory test of slice %0d reads MBIST_CTRL %h error %b after 2200 cycles", k, rdata, error));
    end
    for (int k = 0; k < slices; k++) begin
      /* verilator unroll_disable */
      for (int poll = 0; poll < 30 && running[k]; poll++) begin
        reg_read(reg_address(k, REG_MBIST_CTRL), rdata, error);
        if (rdata[0]) step(100);
        else running[k] = 0;
      end
      reg_read(reg_address(k, REG_MBIST_STATUS), rdata, error);
      if (running[k] || error || rdata !== 32'h0001_0000) model.fail($sformatf("second memory test of slice %0d: running %b, MBIST_STATUS %h", k, running[k], rdata));
      model.home_cleared(k);
    end

    // Check the memory test's length
    busy_watch = 0;
    for (int k = 0; k < slices; k++) begin
      $display("  slice %0d held port 0 ready at 0 for %0d cycles", k, ready_low_longest[k]);
      if (ready_low_longest[k] != 2573) begin
        model.fail($sformatf("memory test of slice %0d held the cluster ports for %0d cycles, expected 2573", k, ready_low_longest[k]));
      end
    end
    model.waits.delete();
    model.wait_index.delete();
    run_random(100);
    drain();
    model.sync_settle();

    // sync operations in the home as the memory test starts
    $display("%0.1f ns: adds at the start of the memory test", $realtime);
    syncs_at_memory_test_start();
  endtask

  // random mixed traffic

  // Queue back-to-back stores of every kind and loads on one line of each
  // port of every slice, so that partial merges, null stores and same-line
  // hazards meet in the window.
  task automatic store_bursts();
    bit [7:0] masks [8] = '{8'h0F, 8'hF0, 8'h00, 8'h3C, 8'hFF, 8'h81, 8'h00, 8'h7E};
    bit [39:0] addr;
    int line;
    $display("%0.1f ns: store bursts on every port", $realtime);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < slices; k++) begin
        for (int p = 0; p < ports; p++) begin
          line = 576 + 8 * k + 2 * p + round;
          for (int i = 0; i < 8; i++) begin
            addr = private_addr(k, line, i % 3);
            void'(push_store(k, p, i, addr, random64(), masks[i], 1'b0));
            if (i % 2 == 1) void'(push_load(k, p, i, addr, 1'b0));
            if (i % 3 == 2) void'(push_load(k, p, i, private_addr(k, line, 5), 1'b0));
          end
          void'(push_load(k, p, 0, private_addr(k, line, 0), 1'b0));
          void'(push_load(k, p, 1, private_addr(k, line, 1), 1'b0));
        end
      end
      drain();
    end
  endtask

  // Miss on eight lines at once while both ports keep one bank busy with
  // hits, so that the fill beats of every bank queue up behind the lookups.
  task automatic fill_waiters();
    int line;
    $display("%0.1f ns: eight fills behind a busy bank", $realtime);
    for (int bank = 0; bank < 8; bank++) begin
      for (int k = 0; k < slices; k++) void'(push_load(k, 0, 0, private_addr(k, 770, bank), 1'b0));
      drain();
      for (int k = 0; k < slices; k++) begin
        for (int j = 0; j < trackers; j++) begin
          line = 640 + 9 * j + 72 * bank;
          for (int i = 0; i < 3; i++) void'(push_load(k, i % 2, (j + i) % 8, private_addr(k, line, (bank + i) % 8), 1'b0));
        end
        for (int i = 0; i < 24; i++) void'(push_load(k, i % 2, i % 8, private_addr(k, 770, bank), 1'b0));
      end
      drain();
    end
  endtask

  // Send four sync requests from every cluster to one home at once, so that
  // each home fills all of its entries in flight.
  task automatic home_bursts();
    $display("%0.1f ns: sync bursts into every home", $realtime);
    for (int home = 0; home < slices; home++) begin
      for (int k = 0; k < slices; k++) begin
        for (int c = 0; c < 4; c++) begin
          if (c % 2 == 0) void'(push_sync(k, c, OP_ADD, sync_addr(home_word(home, 100 + c, k % 2)), 64'(k + 1)));
          else void'(push_sync(k, c, OP_LOAD, sync_addr(home_word(home, 100 + c, k % 2)), 0));
        end
      end
      drain();
    end
  endtask

  task automatic test_random(int cycles);
    noc_defaults();
    if (random_wide) begin
      store_bursts();
      fill_waiters();
      home_bursts();
    end
    fronthaul_percent = 50;
    random_store_percent = 40;
    random_sync_percent = 60;
    run_random(cycles);
    drain();
    model.sync_settle();
  endtask

`ifdef CCU_TB_PROBE
  // restore window probes

  // This block forces and reads nets inside the design, which the sign-off
  // bench must not do, so it is built only with CCU_TB_PROBE defined
  // (tests/cases/restore_window_bad_regs.sh).

  // Clamp bits that still pass the slice's reply for a moment after arr_iso rises
  localparam bit [191:0] SLOW_CLAMP_BITS = {6{32'hAAAA_AAAA}};

  longint probe_edge = 0;
  real last_edge_time = 0.0;
  real probe_period = 0.0;
  int isolated_edges = 0;
  int window_errors = 0;
  int window_valids = 0;
  bit window_armed = 0;
  int window_slice = 0;
  longint window_rise_edge = 0;
  longint forward_edge = -1;
  longint capture_edge = -1;
  bit capture_torn = 0;

  // sample the buses into and out of the slices at each clk edge
  always @(posedge clk) begin
    bit [5:0] live;
    probe_edge++;
    if (last_edge_time > 0.0) probe_period = $realtime - last_edge_time;
    last_edge_time = $realtime;
    isolated_edges = arr_iso ? isolated_edges + 1 : 0;
    live = dut.cfg_req_valid | dut.xbar_req_in_valid | dut.xbar_rsp_in_valid | dut.xbar_req_out_ready | dut.xbar_rsp_out_ready;

    // The third edge after the rise is the last that may still see a 1.
    if (isolated_edges > 3 && live != 0) begin
      window_errors++;
      model.fail($sformatf("valid or ready into slices %b still 1 at clk edge %0d after arr_iso rose (cfg_req_valid %b, xbar_req_in_valid %b, xbar_rsp_in_valid %b, xbar_req_out_ready %b, xbar_rsp_out_ready %b)",
                           live, isolated_edges, dut.cfg_req_valid, dut.xbar_req_in_valid, dut.xbar_rsp_in_valid, dut.xbar_req_out_ready,
                           dut.xbar_rsp_out_ready));
    end
    if (arr_iso && isolated_edges <= 3 && (dut.xbar_req_in_valid != 0 || dut.xbar_rsp_in_valid != 0)) window_valids++;

    // note where the open access was forwarded and where its reply was captured
    if (window_armed) begin
      if (dut.cfg_req_valid[window_slice]) forward_edge = probe_edge;
      if (dut.cfg_rsp_valid[window_slice] && capture_edge < 0) begin
        capture_edge = probe_edge;
        capture_torn = dut.cfg_rsp_rdata[32 * window_slice +: 32] != dut.slice_cfg_rsp_rdata[32 * window_slice +: 32];
      end
    end
  end

  // Raise arr_iso 10 ps ahead of clk edge rise_edge, inside the setup window
  // of every first synchronizer stage, and force what each stage resolves
  // to there. A late stage keeps the value from before the rise, so its
  // synchronized isolation comes a cycle later. With tear set, the reply
  // valid and the SLOW_CLAMP_BITS of every slice reply stay open until just
  // after that edge, while the other bits clamp at the rise.
  task automatic isolate_at_edge(longint rise_edge, bit status_late, bit [5:0] slices_late, bit tear);
    real wait_ns;
    bit [5:0] expected;
    wait_ns = last_edge_time + real'(rise_edge - probe_edge) * probe_period - 0.010 - $realtime;
    if (rise_edge <= probe_edge || wait_ns < 0.0) begin
      model.fail($sformatf("arr_iso was due to rise before clk edge %0d, which has passed", rise_edge));
      arr_iso = 1;
      return;
    end
    #(wait_ns);
    arr_iso = 1;
    window_rise_edge = rise_edge;
    if (tear) begin
      force dut.cfg_rsp_valid = dut.slice_cfg_rsp_valid;
      force dut.cfg_rsp_rdata = dut.slice_cfg_rsp_rdata & SLOW_CLAMP_BITS;
    end

    // resolve the first stages at the edge
    @(posedge clk);
    #0.005;
    if (probe_edge != rise_edge) model.fail($sformatf("arr_iso rose before clk edge %0d, meant for edge %0d", probe_edge, rise_edge));
    force dut.u_array_status_sync.meta[0] = status_late;
    force dut.g_iso_sync[0].u_sync.meta = slices_late[0];
    force dut.g_iso_sync[1].u_sync.meta = slices_late[1];
    force dut.g_iso_sync[2].u_sync.meta = slices_late[2];
    force dut.g_iso_sync[3].u_sync.meta = slices_late[3];
    force dut.g_iso_sync[4].u_sync.meta = slices_late[4];
    force dut.g_iso_sync[5].u_sync.meta = slices_late[5];
    if (tear) begin
      release dut.cfg_rsp_valid;
      release dut.cfg_rsp_rdata;
    end

    // Release just before the next edge. A released flip-flop keeps the
    // forced value until that edge.
    #(probe_period - 0.010);
    release dut.u_array_status_sync.meta[0];
    release dut.g_iso_sync[0].u_sync.meta;
    release dut.g_iso_sync[1].u_sync.meta;
    release dut.g_iso_sync[2].u_sync.meta;
    release dut.g_iso_sync[3].u_sync.meta;
    release dut.g_iso_sync[4].u_sync.meta;
    release dut.g_iso_sync[5].u_sync.meta;

    // check that each synchronizer followed its forced stage
    #0.010;
    expected = ~slices_late;
    if (dut.array_isolated !== !status_late || dut.slice_isolated !== expected) begin
      model.fail($sformatf("one edge after the rise, array_isolated is %b and slice_isolated %b, forced %b and %b", dut.array_isolated,
                           dut.slice_isolated, !status_late, expected));
    end
    #(probe_period);
    if (dut.array_isolated !== 1'b1 || dut.slice_isolated !== 6'h3F) begin
      model.fail($sformatf("two edges after the rise, array_isolated is %b and slice_isolated %b", dut.array_isolated, dut.slice_isolated));
    end
  endtask

  // One access to slice k with arr_iso rising just ahead of the clk edge
  // offset cycles from the one that decides on the request, then a park and
  // restore. Each outcome is judged against the isolation window rules.
  task automatic window_access(bit write, int k, bit [31:0] expected, int offset, bit status_late, bit slices_late, bit tear,
                               output string mark, output bit forwarded_late, output bit torn);
    bit [11:0] addr;
    bit [31:0] rdata;
    bit error;
    bit done;
    longint decision_edge;
    longint stage_edge;
    string what;
    string access_name;
    string status_name;
    string slices_name;
    addr = reg_address(k, write ? REG_MBIST_CTRL : REG_SLICE_ID);
    access_name = write ? "write" : tear ? "read with torn clamps" : "read";
    status_name = status_late ? "late" : "on time";
    slices_name = slices_late ? "late" : "on time";
    what = $sformatf("%s of slice %0d with arr_iso rising before edge %0d of the access (status stage %s, slice stages %s)", access_name, k,
                     offset, status_name, slices_name);
    window_slice = k;
    forward_edge = -1;
    capture_edge = -1;
    capture_torn = 0;
    window_armed = 1;

    // The request leaves the reg_clk side 20 ns after the edge before
    // reg_req rises. Two clk edges later it is synchronized, and the third
    // edge decides on it.
    fork
      reg_access(write, addr, write ? 32'd1 : 32'd0, rdata, error, done);
      begin
        real request_time;
        @(posedge reg_clk);
        request_time = $realtime + 20.0;
        @(posedge clk);
        #0.005;
        decision_edge = probe_edge + longint'($floor((request_time - last_edge_time) / probe_period)) + 3;
        isolate_at_edge(decision_edge + longint'(offset), status_late, {6{slices_late}}, tear);
      end
    join
    window_armed = 0;
    stage_edge = window_rise_edge + longint'(status_late);

    // judge the outcome
    if (!done) begin
      model.fail($sformatf("%s: handshake did not complete", what));
    end else if (error && rdata !== 32'd0) begin
      model.fail($sformatf("%s returned %h with reg_error", what, rdata));
    end else if (!error) begin
      if (rdata !== expected) begin
        model.fail($sformatf("%s returned %h without reg_error, expected %h%s", what, rdata, expected,
                             capture_torn ? " (torn reply delivered)" : ""));
      end
      if (write && forward_edge < 0) model.fail($sformatf("%s ended without reg_error but never reached the slice", what));
      if (!write && capture_edge < 0) model.fail($sformatf("%s returned data without a reply", what));
      if (!write && capture_edge >= 0 && capture_edge + 1 >= stage_edge) begin
        model.fail($sformatf("%s used a reply captured at clk edge %0d, though the first stage showed arr_iso at 1 from edge %0d", what,
                             capture_edge - decision_edge, stage_edge - decision_edge));
      end
    end
    if (forward_edge >= 0 && forward_edge != decision_edge + 1) begin
      model.fail($sformatf("%s was forwarded at clk edge %0d of the access, not edge 1", what, forward_edge - decision_edge));
    end
    forwarded_late = forward_edge >= window_rise_edge;
    if (write && forwarded_late && done && !error) begin
      model.fail($sformatf("%s was forwarded at clk edge %0d after the rise and ended without reg_error", what, forward_edge - window_rise_edge));
    end
    torn = capture_torn;
    mark = !done ? "?" : error ? "E" : ".";

    // read a top register while isolated
    reg_expect(reg_address(TARGET_TOP, REG_ARRAY_STATUS), 32'd1, 0);

    // park and restore, then read the register back
    park();
    step(int'($ceil(20.0 / probe_period)));
    restore(int'($ceil(20.0 / probe_period)));
    wait_array_up();
    reg_expect(addr, write ? 32'd0 : expected, 0);
  endtask

  // Raise arr_iso delay cycles after sync adds are accepted, while they
  // cross the crossbar, then park. A transfer in flight as arr_iso rises can
  // be lost, and the park sequence stops traffic first for that reason. Only
  // the window is judged here, and the array reset drops the adds.
  task automatic sync_window(int delay, bit late);
    int labels [6];
    longint accepted;
    for (int k = 0; k < slices; k++) begin
      labels[k] = push_sync(k, 0, OP_ADD, sync_addr(hot_word((k + 1) % slices, 1)), 64'(k + 1), 0, 0, 0, 0, cycle + 2);
    end
    for (int k = 0; k < slices; k++) begin
      while (!sync_result.exists(labels[k]) || sync_result[labels[k]].accept_cycle == 0) step();
    end
    accepted = sync_result[labels[0]].accept_cycle;
    while (cycle < accepted + delay) step();
    isolate_at_edge(probe_edge + 1, late, {6{late}}, 0);
    park();
    step(int'($ceil(20.0 / probe_period)));
    restore(int'($ceil(20.0 / probe_period)));
    wait_array_up();
    drain();
  endtask

  task automatic test_restore_window();
    bit [31:0] slice_ids [6];
    int depth;
    int index;
    int late_forwards;
    int torn_replies;
    string outcome;
    string mark;
    string access_name;
    string status_name;
    string slices_name;
    bit forwarded_late;
    bit torn;
    noc_defaults();
    late_forwards = 0;
    torn_replies = 0;
    index = 0;
    for (int k = 0; k < slices; k++) begin
      check_slice_id(k, depth);
      slice_ids[k] = {SLICE_ID_CODE, 8'd8, 8'(depth)};
    end

    // sweep reads, torn reads and writes over each first-stage resolution
    $display("%0.1f ns: slice accesses with arr_iso rising before each clk edge of the access", $realtime);
    /* verilator unroll_disable */
    for (int kind = 0; kind < 3; kind++) begin
      /* verilator unroll_disable */
      for (int late = 0; late < 4; late++) begin
        outcome = "";
        /* verilator unroll_disable */
        for (int offset = -3; offset <= 7; offset++) begin
          window_access(kind == 2, index % slices, kind == 2 ? 32'd0 : slice_ids[index % slices], offset, late[1], late[0], kind == 1, mark,
                        forwarded_late, torn);
          outcome = {outcome, mark};
          late_forwards += int'(kind == 2 && forwarded_late);
          torn_replies += int'(torn);
          index++;
        end
        access_name = kind == 0 ? "reads" : kind == 1 ? "reads with torn clamps" : "writes";
        status_name = late[1] ? "late" : "on time";
        slices_name = late[0] ? "late" : "on time";
        $display("  %s, status stage %s, slice stages %s, edges -3 to 7: %s (E is reg_error)", access_name, status_name, slices_name, outcome);
        if (outcome[0] != "E") model.fail("an access with arr_iso rising three edges before its decision returned data");
        if (outcome[outcome.len() - 1] != ".") model.fail("an access that ended before arr_iso rose returned reg_error");
      end
    end
    $display("  %0d writes forwarded after the rise, %0d torn replies captured", late_forwards, torn_replies);
    if (late_forwards == 0) model.fail("no write was forwarded after arr_iso rose, so the sweep missed the window");
    if (torn_replies == 0) model.fail("no captured reply was torn, so the torn clamps were never judged");

    // run sync adds across the rise
    $display("%0.1f ns: sync adds on the crossbar as arr_iso rises", $realtime);
    /* verilator unroll_disable */
    for (int delay = 0; delay < 6; delay++) begin
      sync_window(delay, 0);
      sync_window(delay, 1);
    end
    model.sync_settle();
    $display("  %0d clk edges with a crossbar valid into the slices after the rise", window_valids);
    if (window_valids == 0) model.fail("no crossbar valid reached a slice after arr_iso rose, so the crossbar valids were never judged");
    $display("  %0d edges broke the isolation window", window_errors);
  endtask
`endif

  // run control

  task automatic finish_run();
    drain();
    model.sync_final();
    model.memory_final();
    $display("checked: %0d exact loads, %0d shared loads (%0d after an acquire), %0d releases", model.exact_loads, model.version_loads,
             model.acquired_loads, model.releases_checked);
    $display("checked: %0d sync responses in home order, %0d waits woken, %0d wake pulses, %0d fronthaul beats", model.sync_checked,
             model.woken_total, model.pulses_seen, fronthaul_beats);
    $display("checked: ports idle in %0d clock edges of array reset, longest load %0d cycles", reset_edges, latency_max_all);
    $display("checked: %0d loads of invalidated lines refetched", refetch_checked);
    $display("checked: %0d load hits, %0d of them answered after seven cycles without a bank conflict and %0d with one", hits_measured,
             hits_late, hits_excused);
    if (hits_measured > hits_excused) begin
      $display("longest load hit without a bank conflict: %0d cycles, %s", hit_latency_max, hit_latency_where);
      $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    end
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", model.errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    slices = 6;
    ports = 2;
    cores = 8;
    load_tags = 16;
    sync_tags = 4;
    trackers = 8;
    model = new();
    cycle = 0;
    judge = 0;
    next_label = 1;
    last_activity = 0;
    loads_open = 0;
    syncs_open = 0;
    reg_abort = 0;
    reg_req_seen = 0;
    reg_reset_seen = 0;
    random_traffic = 0;
    ready_watch = 0;
    hold_watch = 0;
    busy_watch = 0;
    random_store_percent = 40;
    random_sync_percent = 50;
    fronthaul_percent = 50;
    fronthaul_model_ok = 0;
    stage1_valid = 0;
    stage2_valid = 0;
    stage1_known = 0;
    stage2_known = 0;
    fronthaul_beats = 0;
    array_history = 4'hF;
    block_history = 4'hF;
    reset_edges = 0;
    window_start = -1;
    window_end = -1;
    latency_max_all = 0;
    hit_latency_max = 0;
    hits_measured = 0;
    hits_late = 0;
    hits_excused = 0;
    hit_latency_where = "";
    for (int k = 0; k < slices; k++) begin
      noc_ids_open[k] = 0;
      noc_last_write_due[k] = 0;
      noc_last_beat1[k] = 0;
      last_accept[k] = -100;
      acquire_seen[k] = 0;
      flush_seen[k] = 0;
      for (int id = 0; id < trackers; id++) noc_id_free_at[k][id] = 0;
      for (int c = 0; c < cores; c++) begin
        load_tags_busy[k][c] = 0;
        sync_tags_busy[k][c] = 0;
        for (int t = 0; t < sync_tags; t++) sync_open[k][c][t].valid = 0;
        for (int p = 0; p < ports; p++) for (int t = 0; t < load_tags; t++) load_open[k][p][c][t].valid = 0;
      end
    end
    refetch_checked = 0;
    noc_defaults();
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", random_cycles)) random_cycles = 1500;
    if (!$value$plusargs("wide=%d", random_wide)) random_wide = 0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);

    // pins before the first reset
    rst_n = 1;
    reg_rst_n = 1;
    arr_rst_n = 1;
    arr_iso = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    fronthaul_in_valid = 0;
    fronthaul_in_last = 0;
    fronthaul_in_data = 0;
    for (int k = 0; k < slices; k++) begin
      sync_req_valid[k] = 0;
      noc_rd_req_ready[k] = 0;
      noc_wr_req_ready[k] = 0;
      noc_rd_rsp_valid[k] = 0;
      noc_wr_ack[k] = 0;
      for (int p = 0; p < ports; p++) cache_req_valid[k][p] = 0;
    end
    $display("test %s seed %0d, clk period %0.5f ns", test_name, seed, period_ns);

    step(3);
    if (test_name == "reset_lengths") pulse_resets(1, 1, 1, 100.0, 40.0, 100.0);
    else pulse_resets(1, 1, 1, 100.0, 100.0, 100.0);
    reg_restart();
    wait_array_up();
    case (test_name)
      "workload": test_workload();
      "sync_rates": test_sync_rates();
      "cache_cases": test_cache_cases();
      "sync_cases": test_sync_cases();
      "release_cases": test_release_cases();
      "restore": test_restore();
`ifdef CCU_TB_PROBE
      "restore_window": test_restore_window();
`else
      "restore_window": model.fail("restore_window forces nets inside the design, so it runs only in a build with CCU_TB_PROBE defined");
`endif
      "resets": test_resets();
      "reset_lengths": test_reset_lengths();
      "reset_transfer": test_reset_transfer();
      "registers": test_registers();
      "random": test_random(random_cycles);
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    int watchdog_ns;
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = 200000;
    #(real'(watchdog_ns));
    $display("ERROR: watchdog expired after %0d ns in test %s", watchdog_ns, test_name);
    report_open();
    $display("BENCH FAIL");
    $finish;
  end

endmodule
