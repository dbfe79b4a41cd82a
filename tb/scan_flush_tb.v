// Scan flush through every chain

`timescale 1ns/1ps

module scan_flush_tb;

localparam integer CHAINS = `SCAN_CHAINS;
localparam real PERIOD = 10.0;

reg clk;
reg rst_n;
reg scan_en;
reg test_mode;
reg [CHAINS-1:0] scan_in;
wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
reg arr_iso;
reg arr_rst_n;
reg reg_rst_n;
wire reg_clk = clk;

// Only the clocks, resets and test pins are driven. Shift does not depend
// on the functional inputs.
ccu dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .arr_rst_n (arr_rst_n),
    .arr_iso   (arr_iso),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
);
`else
ccu_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
);
`endif

// Chain table from the netlist trace, length times two plus inversion
reg [31:0] chain_table [0:CHAINS-1];
integer chain_length [0:CHAINS-1];
reg chain_invert [0:CHAINS-1];
integer mismatches [0:CHAINS-1];
integer compared [0:CHAINS-1];
integer longest;
integer pattern_length;
integer chain;
integer cycle;
integer failed;

// Pattern 0011 repeated, then its inverse
function pattern_bit(input integer time_step);
begin
    if (time_step < 0 || time_step >= 2 * pattern_length) begin
        pattern_bit = 1'b0;
    end else begin
        pattern_bit = ((time_step % 4) >= 2) ^ (time_step >= pattern_length);
    end
end
endfunction

initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
end

initial begin
    $readmemh(`CHAIN_TABLE, chain_table);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (^chain_table[chain] === 1'bx) begin
            $display("scan_flush_tb: no table entry for chain %0d", chain);
            $display("scan_flush_tb: not clean");
            $finish;
        end
        chain_length[chain] = chain_table[chain] >> 1;
        chain_invert[chain] = chain_table[chain][0];
        mismatches[chain] = 0;
        compared[chain] = 0;
        if (chain_length[chain] > longest) begin
            longest = chain_length[chain];
        end
    end
    pattern_length = 4 * ((longest + 3) / 4);
    $display("scan_flush_tb: %0d chains, longest %0d, pattern of %0d bits and its inverse", CHAINS,
             longest, pattern_length);

    // Shift mode
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = {CHAINS{1'b0}};
`ifdef TOP_LEVEL
    arr_iso = 1'b0;
    arr_rst_n = 1'b1;
    reg_rst_n = 1'b1;
`endif

    // Drive each bit after a falling edge and compare the output of the
    // bit shifted in exactly one chain length earlier
    for (cycle = 0; cycle < 2 * pattern_length + longest + 1; cycle = cycle + 1) begin
        @(negedge clk);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (cycle >= chain_length[chain] && cycle - chain_length[chain] < 2 * pattern_length) begin
                compared[chain] = compared[chain] + 1;
                if (scan_out[chain] !== (pattern_bit(cycle - chain_length[chain]) ^ chain_invert[chain])) begin
                    if (mismatches[chain] == 0) begin
                        $display("scan_flush_tb: chain %0d first differs at bit %0d (%b)", chain,
                                 cycle - chain_length[chain], scan_out[chain]);
                    end
                    mismatches[chain] = mismatches[chain] + 1;
                end
            end
        end
        scan_in = {CHAINS{pattern_bit(cycle)}};
        if (cycle % 1000 == 0) begin
            $display("scan_flush_tb: cycle %0d", cycle);
        end
    end

    // Summary
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        $display("scan_flush_tb: chain %0d, %0d flops, %0s, %0d bits compared, %0d differ", chain,
                 chain_length[chain], chain_invert[chain] ? "inverting" : "not inverting",
                 compared[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] != 2 * pattern_length) begin
            failed = failed + 1;
        end
    end
    if (failed == 0) begin
        $display("scan_flush_tb: clean");
    end else begin
        $display("scan_flush_tb: %0d chains failed", failed);
        $display("scan_flush_tb: not clean");
    end
    $finish;
end

endmodule
