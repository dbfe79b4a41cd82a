// Slice output clamps

module ccu_iso (
    input  wire arr_iso,

    input  wire xbar_req_out_valid,
    input  wire [2:0] xbar_req_out_dest,
    input  wire [3:0] xbar_req_out_op,
    input  wire [36:0] xbar_req_out_word,
    input  wire [63:0] xbar_req_out_data,
    input  wire [63:0] xbar_req_out_cmp,
    input  wire [2:0] xbar_req_out_core,
    input  wire [1:0] xbar_req_out_tag,
    input  wire xbar_req_in_ready,
    input  wire xbar_rsp_out_valid,
    input  wire [2:0] xbar_rsp_out_dest,
    input  wire [63:0] xbar_rsp_out_data,
    input  wire [1:0] xbar_rsp_out_status,
    input  wire [2:0] xbar_rsp_out_core,
    input  wire [1:0] xbar_rsp_out_tag,
    input  wire [47:0] wake_out,
    input  wire cfg_rsp_valid,
    input  wire [31:0] cfg_rsp_rdata,
    input  wire [7:0] scan_out,

    output wire clamped_xbar_req_out_valid,
    output wire [2:0] clamped_xbar_req_out_dest,
    output wire [3:0] clamped_xbar_req_out_op,
    output wire [36:0] clamped_xbar_req_out_word,
    output wire [63:0] clamped_xbar_req_out_data,
    output wire [63:0] clamped_xbar_req_out_cmp,
    output wire [2:0] clamped_xbar_req_out_core,
    output wire [1:0] clamped_xbar_req_out_tag,
    output wire clamped_xbar_req_in_ready,
    output wire clamped_xbar_rsp_out_valid,
    output wire [2:0] clamped_xbar_rsp_out_dest,
    output wire [63:0] clamped_xbar_rsp_out_data,
    output wire [1:0] clamped_xbar_rsp_out_status,
    output wire [2:0] clamped_xbar_rsp_out_core,
    output wire [1:0] clamped_xbar_rsp_out_tag,
    output wire [47:0] clamped_wake_out,
    output wire clamped_cfg_rsp_valid,
    output wire [31:0] clamped_cfg_rsp_rdata,
    output wire [7:0] clamped_scan_out
);

    localparam WIDTH = 343;

    wire pass;
    wire [WIDTH-1:0] slice_side;
    wire [WIDTH-1:0] top_side;

    // gather the slice outputs
    assign slice_side = {
        xbar_req_out_valid,
        xbar_req_out_dest,
        xbar_req_out_op,
        xbar_req_out_word,
        xbar_req_out_data,
        xbar_req_out_cmp,
        xbar_req_out_core,
        xbar_req_out_tag,
        xbar_req_in_ready,
        xbar_rsp_out_valid,
        xbar_rsp_out_dest,
        xbar_rsp_out_data,
        xbar_rsp_out_status,
        xbar_rsp_out_core,
        xbar_rsp_out_tag,
        wake_out,
        cfg_rsp_valid,
        cfg_rsp_rdata,
        scan_out
    };

    // Every idle value is 0, so one AND gate per bit clamps it. The kit cells
    // are instantiated by name so that the isolation strategy can list them.
    INVx1_ASAP7_75t_R u_inv (
        .A (arr_iso),
        .Y (pass)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
            AND2x2_ASAP7_75t_R u_and (
                .A (slice_side[bit_index]),
                .B (pass),
                .Y (top_side[bit_index])
            );
        end
    endgenerate

    // scatter to the top
    assign {
        clamped_xbar_req_out_valid,
        clamped_xbar_req_out_dest,
        clamped_xbar_req_out_op,
        clamped_xbar_req_out_word,
        clamped_xbar_req_out_data,
        clamped_xbar_req_out_cmp,
        clamped_xbar_req_out_core,
        clamped_xbar_req_out_tag,
        clamped_xbar_req_in_ready,
        clamped_xbar_rsp_out_valid,
        clamped_xbar_rsp_out_dest,
        clamped_xbar_rsp_out_data,
        clamped_xbar_rsp_out_status,
        clamped_xbar_rsp_out_core,
        clamped_xbar_rsp_out_tag,
        clamped_wake_out,
        clamped_cfg_rsp_valid,
        clamped_cfg_rsp_rdata,
        clamped_scan_out
    } = top_side;

endmodule
