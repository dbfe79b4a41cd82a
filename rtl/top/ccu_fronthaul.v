// Fronthaul pass-through stages

module ccu_fronthaul (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    input  wire fronthaul_in_valid,
    input  wire fronthaul_in_last,
    input  wire [511:0] fronthaul_in_data,
    output reg  fronthaul_out_valid,
    output reg  fronthaul_out_last,
    output wire [511:0] fronthaul_out_data
);

    localparam GATES = 8;
    localparam PART_WIDTH = 512 / GATES;

    reg stage1_valid;
    reg stage1_last;
    wire stage1_load;
    wire stage2_load;

    // pipe valid and last
    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_last <= 1'b0;
            fronthaul_out_valid <= 1'b0;
            fronthaul_out_last <= 1'b0;
        end else begin
            stage1_valid <= fronthaul_in_valid;
            stage1_last <= fronthaul_in_last;
            fronthaul_out_valid <= stage1_valid;
            fronthaul_out_last <= stage1_last;
        end
    end

    // Load no data in reset, so that the output keeps the last beat that
    // was shown with valid.
    assign stage1_load = fronthaul_in_valid & rst_n;
    assign stage2_load = stage1_valid & rst_n;

    // Each stage is split over eight gates of 64 flops so that the stage
    // can spread along the spine without one gate driving all 512 flops.
    genvar part;
    generate
        for (part = 0; part < GATES; part = part + 1) begin : g_part
            wire stage1_clk;
            wire stage2_clk;
            reg  [PART_WIDTH-1:0] stage1_q;
            reg  [PART_WIDTH-1:0] stage2_q;

            ccu_clock_gate u_stage1_gate (
                .clk         (clk),
                .enable      (stage1_load),
                .test_enable (scan_en),
                .gated_clk   (stage1_clk)
            );

            ccu_clock_gate u_stage2_gate (
                .clk         (clk),
                .enable      (stage2_load),
                .test_enable (scan_en),
                .gated_clk   (stage2_clk)
            );

            always @(posedge stage1_clk) begin
                stage1_q <= fronthaul_in_data[PART_WIDTH*part+PART_WIDTH-1:PART_WIDTH*part];
            end

            always @(posedge stage2_clk) begin
                stage2_q <= stage1_q;
            end

            assign fronthaul_out_data[PART_WIDTH*part+PART_WIDTH-1:PART_WIDTH*part] = stage2_q;
        end
    endgenerate

endmodule
