// Rail-off simulation of the array

`timescale 1ns/1ps

module rail_off_tb;

`include "ccu_ports.vh"
`include "ccu_sim_agents.vh"
`include "ccu_checks.vh"

localparam real PARKED_NS = 3000.0;
localparam real ARRAY_RESET_NS = 40.0;
localparam real BLOCK_RESET_NS = 100.0;

localparam [11:0] TOP_CCU_ID = 12'h800;
localparam [11:0] TOP_ARRAY_STATUS = 12'h804;
localparam [11:0] TOP_SCRATCH = 12'h808;
localparam [31:0] CCU_ID_VALUE = 32'h0CC0_0006;

reg check_always_on = 1'b0;
reg check_outputs = 1'b0;
reg check_controls = 1'b0;
integer parked_register_accesses = 0;
integer always_on_unknowns = 0;
integer control_unknowns = 0;
integer output_unknowns = 0;
integer counted;
reg [31:0] slice_id_value;

// Check for unknowns in the middle of each clk cycle
// The reg_clk flops hold each value for a whole reg_clk cycle, so a check
// every clk cycle sees them too.
always @(negedge clk) begin
    if (check_always_on) begin
        counted = unknowns;
        check_top_registers;
        if (^{reg_ack, reg_rdata, reg_error} === 1'bx) note_unknown(4093, "reg_ack, reg_rdata or reg_error");
        if (^{fronthaul_out_valid, fronthaul_out_last, fronthaul_out_data} === 1'bx) note_unknown(4094, "fronthaul_out_*");
        if (^scan_out[4:0] === 1'bx) note_unknown(4095, "scan_out[4:0]");
        always_on_unknowns = always_on_unknowns + unknowns - counted;
    end
    if (check_controls) begin
        counted = unknowns;
        check_control_outputs;
        control_unknowns = control_unknowns + unknowns - counted;
    end
    if (check_outputs) begin
        counted = unknowns;
        check_all_outputs;
        output_unknowns = output_unknowns + unknowns - counted;
    end
end

// Traffic on one cache port
// Stores and loads alternate over lines of several sets, and each set
// takes more lines than it has ways, so fills, evictions and
// write-through all occur.
task automatic port_traffic(input integer slice, input integer port, input integer round,
                            input integer count);
    integer step;
    integer line;
    integer word;
    reg [63:0] data;
    reg [7:0] mask;
begin
    for (step = 0; step < count; step = step + 1) begin
        line = (step % 8) + 64 * (step / 8) + 8 * port;
        word = (step + round) % 8;
        data = {8'(slice), 8'(port), 8'(round), 8'(step), 32'($random)};
        mask = (step % 3 == 2) ? 8'h0F : 8'hFF;
        cache_request(slice, port, 1'b1, data_address(slice, line, word), data, mask, 4'd0);
        cache_request(slice, port, 1'b0, data_address(slice, line, word), 64'd0, 8'd0, 4'(2 * step));
        cache_request(slice, port, 1'b0, data_address(slice, line, (word + 3) % 8), 64'd0, 8'd0,
                      4'(2 * step + 1));
    end
end
endtask

// Loads of every word that the earlier round stored
task automatic reload_traffic(input integer slice, input integer port, input integer count);
    integer step;
    integer line;
    integer word;
begin
    for (step = 0; step < count; step = step + 1) begin
        line = (step % 8) + 64 * (step / 8) + 8 * port;
        for (word = 0; word < 8; word = word + 1) begin
            cache_request(slice, port, 1'b0, data_address(slice, line, word), 64'd0, 8'd0,
                          4'(step * 8 + word));
        end
    end
end
endtask

// Atomics from one slice to every home
task automatic sync_traffic(input integer slice, input integer rounds);
    integer round;
    integer home;
begin
    for (round = 0; round < rounds; round = round + 1) begin
        for (home = 0; home < 6; home = home + 1) begin
            sync_add(slice, home, 64'(round + 1), 3'(home), 2'(round));
        end
    end
end
endtask

task automatic slice_workload(input integer slice, input integer round, input integer count);
begin
    fork
        port_traffic(slice, 0, round, count);
        port_traffic(slice, 1, round, count);
        sync_traffic(slice, 4);
    join
end
endtask

task automatic slice_reload(input integer slice, input integer count);
begin
    fork
        reload_traffic(slice, 0, count);
        reload_traffic(slice, 1, count);
        sync_traffic(slice, 2);
    join
end
endtask

// Register accesses to the top and to every slice
task automatic register_round(input array_up, input [31:0] scratch_value);
    integer slice;
begin
    register_expect(1'b0, TOP_CCU_ID, 32'd0, CCU_ID_VALUE, 1'b0);
    register_expect(1'b1, TOP_SCRATCH, scratch_value, 32'd0, 1'b0);
    register_expect(1'b0, TOP_SCRATCH, 32'd0, scratch_value, 1'b0);
    for (slice = 0; slice < 6; slice = slice + 1) begin
        if (array_up) begin
            register_expect(1'b0, {4'(slice), 8'h00}, 32'd0, slice_id_value, 1'b0);
        end else begin
            register_expect(1'b0, {4'(slice), 8'h00}, 32'd0, 32'd0, 1'b1);
            register_expect(1'b1, {4'(slice), 8'h04}, 32'd1, 32'd0, 1'b1);
        end
    end
end
endtask

task automatic wait_cycles(input integer count);
    integer waited;
begin
    for (waited = 0; waited < count; waited = waited + 1) begin
        @(posedge clk);
    end
end
endtask

task finish;
begin
    set_phase("end");
    $display("rail_off_tb: %0d loads, %0d stores, %0d atomics, %0d fronthaul beats, %0d parked register accesses",
             loads_done, stores_done, syncs_done, fronthaul_seen, parked_register_accesses);
    $display("rail_off_tb: %0d unknowns on top registers or always-on outputs from the park on",
             always_on_unknowns);
    $display("rail_off_tb: %0d unknowns on control outputs outside the park", control_unknowns);
    $display("rail_off_tb: %0d unknowns on top outputs after the restore", output_unknowns);
    $display("rail_off_tb: %0d errors, %0d unknowns", errors, unknowns);
    if (errors == 0 && unknowns == 0 && loads_done > 0 && syncs_done > 0 && fronthaul_seen > 0) begin
        $display("rail_off_tb: clean");
    end else begin
        $display("rail_off_tb: not clean: %0d errors, %0d unknowns on top registers or always-on outputs, %0d on control outputs, %0d on top outputs after the restore",
                 errors, always_on_unknowns, control_unknowns, output_unknowns);
    end
    $finish;
end
endtask

initial begin : main
    integer slice;
    integer access;
    reg [31:0] rdata;
    reg error;
    real parked_start;

    // Power up with every reset asserted
    set_phase("reset");
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    arr_rst_n = 1'b0;
    arr_iso = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 53'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    fronthaul_in_valid = 1'b0;
    fronthaul_in_last = 1'b0;
    fronthaul_in_data = 512'd0;
    idle_array_inputs;
    // A netlist keeps no parameters, so its run passes the depth in
`ifdef SLICE_WTB_DEPTH
    slice_id_value = {16'h0CC5, 8'd8, 8'(`SLICE_WTB_DEPTH)};
`else
    slice_id_value = {16'h0CC5, 8'd8, 8'(dut.u_slice0.WTB_DEPTH)};
`endif
    #(BLOCK_RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    arr_rst_n = 1'b1;
    wait_cycles(8);
    check_controls = 1'b1;
    $display("%0.1f ns: reset done", $realtime);

    // Workload on every slice
    set_phase("workload");
    fronthaul_running = 1'b1;
    fork
        register_round(1'b1, 32'h1234_5678);
        slice_workload(0, 0, 24);
        slice_workload(1, 0, 24);
        slice_workload(2, 0, 24);
        slice_workload(3, 0, 24);
        slice_workload(4, 0, 24);
        slice_workload(5, 0, 24);
    join
    wait_responses(TIMEOUT_CYCLES);
    wait_writes(40, TIMEOUT_CYCLES);
    $display("%0.1f ns: workload done, %0d loads, %0d stores, %0d atomics", $realtime, loads_done,
             stores_done, syncs_done);

    // Park the array
    // Cluster and NoC outputs are on VDD_ARR, so only the always-on outputs
    // are checked until the array reset ends.
    set_phase("park");
    check_always_on = 1'b1;
    check_controls = 1'b0;
    @(negedge clk);
    arr_iso = 1'b1;
    wait_cycles(4);
    @(negedge clk);
    arr_rst_n = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    $display("%0.1f ns: VDD_ARR off", $realtime);
    power_off_array;
    unknown_array_inputs;
    for (slice = 0; slice < 6; slice = slice + 1) begin
        read_head[slice] = 0;
        read_tail[slice] = 0;
        read_beat[slice] = 0;
        writes_open[slice] = 0;
    end
    for (slice = 0; slice < 36; slice = slice + 1) begin
        sync_value[slice] = 64'd0;
    end

    // Keep the top busy while the array is down
    set_phase("parked");
    parked_start = $realtime;
    access = 0;
    while ($realtime - parked_start < PARKED_NS) begin
        register_expect(1'b0, TOP_ARRAY_STATUS, 32'd0, 32'd3, 1'b0);
        register_round(1'b0, 32'hA5A5_0000 + access);
        parked_register_accesses = parked_register_accesses + 16;
        access = access + 1;
    end
    $display("%0.1f ns: parked for %0.0f ns, %0d register accesses", $realtime, $realtime - parked_start,
             parked_register_accesses);

    // Restore
    // The supply returns with the array reset still low, the clamps open
    // once the reset has run its minimum length, and the reset ends last.
    set_phase("restore");
    @(negedge clk);
    idle_array_inputs;
    power_on_array;
    $display("%0.1f ns: VDD_ARR on", $realtime);
    #(ARRAY_RESET_NS);
    arr_iso = 1'b0;
    wait_cycles(2);
    @(negedge clk);
    arr_rst_n = 1'b1;
    $display("%0.1f ns: array reset released", $realtime);
    check_outputs = 1'b1;
    check_controls = 1'b1;
    wait_cycles(8);
    register_expect(1'b0, TOP_ARRAY_STATUS, 32'd0, 32'd0, 1'b0);

    // Restart traffic on every slice
    set_phase("restart");
    fork
        register_round(1'b1, 32'h0BAD_CAFE);
        slice_reload(0, 24);
        slice_reload(1, 24);
        slice_reload(2, 24);
        slice_reload(3, 24);
        slice_reload(4, 24);
        slice_reload(5, 24);
    join
    fork
        slice_workload(0, 1, 16);
        slice_workload(1, 1, 16);
        slice_workload(2, 1, 16);
        slice_workload(3, 1, 16);
        slice_workload(4, 1, 16);
        slice_workload(5, 1, 16);
    join
    wait_responses(TIMEOUT_CYCLES);
    wait_writes(40, TIMEOUT_CYCLES);
    fronthaul_running = 1'b0;
    wait_cycles(4);
    $display("%0.1f ns: restart traffic done", $realtime);
    set_phase("after the restart traffic");
    counted = unknowns;
    check_all_outputs;
    output_unknowns = output_unknowns + unknowns - counted;
    finish;
end

// Stop a run that hangs
initial begin
    #(200000.0);
    note_error("time limit reached");
    finish;
end

endmodule
