// Slice memory test with a stuck macro bit

module mbist_fault_tb;

  localparam int MACROS = 13;
  localparam bit [5:0] REG_MBIST_CTRL = 6'd1;
  localparam bit [5:0] REG_MBIST_STATUS = 6'd2;
  localparam int RESET_CYCLES = 50;
  localparam int TEST_LIMIT = 4000;

  // macro instances in MBIST_STATUS order
  localparam string MACRO_NAMES [MACROS] = '{
    "u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_bank4", "u_bank5", "u_bank6", "u_bank7",
    "u_tag0", "u_tag1", "u_home_tag", "u_home_value", "u_home_waiter"
  };

  real period_ns;
  logic clk;
  logic rst_n;
  logic cfg_req_valid;
  logic cfg_req_write;
  logic [5:0] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  wire cfg_rsp_valid;
  wire [31:0] cfg_rsp_rdata;

  string stuck_macro;
  int stuck_index;
  int cycle;
  int errors;

  ccu_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en('0),
    .test_mode('0),
    .scan_in('0),
    .scan_out(),
    .cluster_req0_valid('0),
    .cluster_req0_ready(),
    .cluster_req0_op('0),
    .cluster_req0_addr('0),
    .cluster_req0_data('0),
    .cluster_req0_mask('0),
    .cluster_req0_shared('0),
    .cluster_req0_core('0),
    .cluster_req0_tag('0),
    .cluster_req1_valid('0),
    .cluster_req1_ready(),
    .cluster_req1_op('0),
    .cluster_req1_addr('0),
    .cluster_req1_data('0),
    .cluster_req1_mask('0),
    .cluster_req1_shared('0),
    .cluster_req1_core('0),
    .cluster_req1_tag('0),
    .cluster_rsp0_valid(),
    .cluster_rsp0_data(),
    .cluster_rsp0_core(),
    .cluster_rsp0_tag(),
    .cluster_rsp1_valid(),
    .cluster_rsp1_data(),
    .cluster_rsp1_core(),
    .cluster_rsp1_tag(),
    .cluster_sync_req_valid('0),
    .cluster_sync_req_ready(),
    .cluster_sync_req_op('0),
    .cluster_sync_req_addr('0),
    .cluster_sync_req_data('0),
    .cluster_sync_req_cmp('0),
    .cluster_sync_req_acq('0),
    .cluster_sync_req_rel('0),
    .cluster_sync_req_core('0),
    .cluster_sync_req_tag('0),
    .cluster_sync_rsp_valid(),
    .cluster_sync_rsp_data(),
    .cluster_sync_rsp_status(),
    .cluster_sync_rsp_core(),
    .cluster_sync_rsp_tag(),
    .cluster_wake(),
    .noc_rd_req_valid(),
    .noc_rd_req_ready(1'b1),
    .noc_rd_req_line(),
    .noc_rd_req_id(),
    .noc_rd_rsp_valid('0),
    .noc_rd_rsp_id('0),
    .noc_rd_rsp_beat('0),
    .noc_rd_rsp_data('0),
    .noc_wr_req_valid(),
    .noc_wr_req_ready(1'b1),
    .noc_wr_req_word(),
    .noc_wr_req_data(),
    .noc_wr_req_mask(),
    .noc_wr_ack('0),
    .xbar_req_out_valid(),
    .xbar_req_out_ready(1'b1),
    .xbar_req_out_dest(),
    .xbar_req_out_op(),
    .xbar_req_out_word(),
    .xbar_req_out_data(),
    .xbar_req_out_cmp(),
    .xbar_req_out_core(),
    .xbar_req_out_tag(),
    .xbar_req_in_valid('0),
    .xbar_req_in_ready(),
    .xbar_req_in_src('0),
    .xbar_req_in_op('0),
    .xbar_req_in_word('0),
    .xbar_req_in_data('0),
    .xbar_req_in_cmp('0),
    .xbar_req_in_core('0),
    .xbar_req_in_tag('0),
    .xbar_rsp_out_valid(),
    .xbar_rsp_out_ready(1'b1),
    .xbar_rsp_out_dest(),
    .xbar_rsp_out_data(),
    .xbar_rsp_out_status(),
    .xbar_rsp_out_core(),
    .xbar_rsp_out_tag(),
    .xbar_rsp_in_valid('0),
    .xbar_rsp_in_data('0),
    .xbar_rsp_in_status('0),
    .xbar_rsp_in_core('0),
    .xbar_rsp_in_tag('0),
    .wake_out(),
    .wake_in('0),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_rdata(cfg_rsp_rdata)
  );

  // drive the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.01725;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle++;

  // stop a hung run
  initial begin
    #1;
    repeat (RESET_CYCLES + 2 * TEST_LIMIT) @(posedge clk);
    fail("watchdog expired");
    finish();
  end

  function automatic void fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // Print the verdict and stop, with a non-zero exit on failure.
  function automatic void finish();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "mbist_fault_tb: %0d errors", errors);
    end
  endfunction

  // One register access. The slice answers in the cycle after the request.
  task automatic cfg_access(input bit write, input bit [5:0] register, input bit [31:0] wdata, output logic [31:0] rdata);
    @(negedge clk);
    cfg_req_valid = 1'b1;
    cfg_req_write = write;
    cfg_req_addr = register;
    cfg_req_wdata = wdata;
    @(negedge clk);
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_addr = '0;
    cfg_req_wdata = '0;
    rdata = cfg_rsp_rdata;
    if (cfg_rsp_valid !== 1'b1) fail($sformatf("no response to the access of register %0d", register));
  endtask

  function automatic string flag_word(logic flag);
    return flag === 1'b1 ? "fail" : flag === 1'b0 ? "pass" : "unknown";
  endfunction

  function automatic string status_word(logic [31:0] status);
    return $sformatf("%h (done %b, fail flags %b)", status, status[16], status[12:0]);
  endfunction

  initial begin : main
    logic [31:0] rdata;
    bit [12:0] expected;
    int started;

    // hold the slice in reset
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_addr = '0;
    cfg_req_wdata = '0;
    rst_n = 1'b0;

    // find the planted macro
    stuck_index = -1;
    if (!$value$plusargs("stuck_macro=%s", stuck_macro)) stuck_macro = "none";
    for (int m = 0; m < MACROS; m++) begin
      if (stuck_macro == {"dut.", MACRO_NAMES[m], ".u_macro"}) stuck_index = m;
    end
    if (stuck_index < 0 && stuck_macro != "none") begin
      fail($sformatf("+stuck_macro=%s names none of the 13 macros (dut.u_bank0.u_macro and so on)", stuck_macro));
      finish();
    end
    expected = stuck_index < 0 ? 13'd0 : 13'(1) << stuck_index;
    if (stuck_index < 0) begin
      $display("mbist_fault_tb: no fault planted, every macro must pass");
    end else begin
      $display("mbist_fault_tb: stuck bit in %s, macro %0d must fail alone", stuck_macro, stuck_index);
    end

    // release the reset
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    $display("mbist_fault_tb: reset released at cycle %0d", cycle);
    cfg_access(1'b0, REG_MBIST_STATUS, '0, rdata);
    if (rdata !== 32'd0) fail($sformatf("MBIST_STATUS reads %s after reset, expected 0", status_word(rdata)));

    // run the memory test
    cfg_access(1'b1, REG_MBIST_CTRL, 32'd1, rdata);
    started = cycle;
    $display("mbist_fault_tb: memory test started at cycle %0d", started);
    do begin
      cfg_access(1'b0, REG_MBIST_CTRL, '0, rdata);
      if (cycle - started > TEST_LIMIT) begin
        fail($sformatf("MBIST_CTRL still reads %h after %0d cycles", rdata, TEST_LIMIT));
        finish();
      end
    end while (rdata === 32'd1);
    if (rdata !== 32'd0) fail($sformatf("MBIST_CTRL reads %h, expected 0 or 1", rdata));
    $display("mbist_fault_tb: memory test done within %0d cycles of its start", cycle - started);

    // check each macro's flag
    cfg_access(1'b0, REG_MBIST_STATUS, '0, rdata);
    $display("mbist_fault_tb: MBIST_STATUS %s", status_word(rdata));
    if (rdata[16] !== 1'b1) fail("MBIST_STATUS does not show the test done");
    if (rdata[31:17] !== '0 || rdata[15:13] !== '0) fail($sformatf("MBIST_STATUS has reserved bits set: %h", rdata));
    for (int m = 0; m < MACROS; m++) begin
      $display("  macro %2d %-13s %s", m, MACRO_NAMES[m], flag_word(rdata[m]));
      if (rdata[m] !== expected[m]) begin
        fail($sformatf("macro %0d (%s) reads %s, expected %s", m, MACRO_NAMES[m], flag_word(rdata[m]), flag_word(expected[m])));
      end
    end
    finish();
  end

endmodule
