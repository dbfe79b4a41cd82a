// Four-state reset check of the top

`timescale 1ns/1ps

module xcheck_tb;

`include "ccu_ports.vh"
`include "ccu_sim_agents.vh"
`include "ccu_checks.vh"

localparam real ARRAY_RESET_NS = 40.0;
localparam real BLOCK_RESET_NS = 100.0;
localparam integer IDLE_CYCLES = 300;

reg check_controls = 1'b0;
integer cycles_checked = 0;

// Check the control outputs in the middle of every clk cycle
always @(negedge clk) begin
    if (check_controls) begin
        check_control_outputs;
        cycles_checked = cycles_checked + 1;
    end
end

task automatic wait_cycles(input integer count);
    integer waited;
begin
    for (waited = 0; waited < count; waited = waited + 1) begin
        @(posedge clk);
    end
end
endtask

task automatic slice_traffic(input integer slice);
begin
    fork
        begin
            cache_request(slice, 0, 1'b1, data_address(slice, 3, 1), {32'(slice), 32'h600D_F00D}, 8'hFF, 4'd0);
            cache_request(slice, 0, 1'b0, data_address(slice, 3, 1), 64'd0, 8'd0, 4'd1);
        end
        cache_request(slice, 1, 1'b0, data_address(slice, 9, 6), 64'd0, 8'd0, 4'd2);
        sync_add(slice, (slice + 1) % 6, 64'd5, 3'd1, 2'd0);
    join
end
endtask

task finish;
begin
    set_phase("end");
    $display("xcheck_tb: %0d cycles checked, %0d loads, %0d atomics, %0d fronthaul beats",
             cycles_checked, loads_done, syncs_done, fronthaul_seen);
    $display("xcheck_tb: %0d errors, %0d unknowns", errors, unknowns);
    if (errors == 0 && unknowns == 0 && cycles_checked > IDLE_CYCLES && loads_done > 0) begin
        $display("xcheck_tb: clean");
    end else begin
        $display("xcheck_tb: not clean: %0d errors, %0d unknowns on control outputs, %0d cycles checked",
                 errors, unknowns, cycles_checked);
    end
    $finish;
end
endtask

initial begin : main
    reg [31:0] rdata;
    reg error;

    // Power up with every register and macro unknown and every reset low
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

    // Release each reset after its minimum length
    #(ARRAY_RESET_NS);
    arr_rst_n = 1'b1;
    #(BLOCK_RESET_NS - ARRAY_RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("%0.1f ns: resets released", $realtime);
    set_phase("idle");
    check_controls = 1'b1;
    wait_cycles(IDLE_CYCLES);

    // Traffic on every port
    set_phase("traffic");
    fronthaul_running = 1'b1;
    fork
        register_access(1'b0, 12'h000, 32'd0, rdata, error);
        slice_traffic(0);
        slice_traffic(1);
        slice_traffic(2);
        slice_traffic(3);
        slice_traffic(4);
        slice_traffic(5);
    join
    wait_responses(TIMEOUT_CYCLES);
    wait_writes(20, TIMEOUT_CYCLES);
    fronthaul_running = 1'b0;
    wait_cycles(20);
    finish;
end

// Stop a run that hangs
initial begin
    #(50000.0);
    note_error("time limit reached");
    finish;
end

endmodule
