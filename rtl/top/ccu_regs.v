// Register port

module ccu_regs (
    input  wire reg_clk,
    input  wire reg_rst_n,
    input  wire reg_req,
    input  wire reg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] reg_wdata,
    output reg  reg_ack,
    output reg  [31:0] reg_rdata,
    output reg  reg_error,

    input  wire clk,
    input  wire rst_n,
    input  wire array_isolated,
    input  wire array_in_reset,
    output wire [5:0] cfg_req_valid,
    output reg  cfg_req_write,
    output reg  [5:0] cfg_req_addr,
    output reg  [31:0] cfg_req_wdata,
    input  wire [5:0] cfg_rsp_valid,
    input  wire [191:0] cfg_rsp_rdata
);

    localparam [31:0] CCU_ID = 32'h0CC0_0006;

    localparam [3:0] TARGET_TOP = 4'd8;
    localparam [5:0] REG_CCU_ID = 6'd0;
    localparam [5:0] REG_ARRAY_STATUS = 6'd1;
    localparam [5:0] REG_SCRATCH = 6'd2;
    localparam [5:0] LAST_SLICE_REG = 6'd2;

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_SLICE = 2'd1;
    localparam [1:0] STATE_DONE = 2'd2;
    localparam [1:0] STATE_CHECK = 2'd3;

    // reg_clk side
    reg reg_req_q;
    reg request;
    reg captured_write;
    reg [9:0] captured_addr;
    reg [31:0] captured_wdata;
    wire ack_seen;

    // clk side
    wire request_seen;
    reg [1:0] state;
    reg ack;
    reg [31:0] result_rdata;
    reg result_error;
    reg [2:0] open_slice;
    reg reply_q;
    reg [31:0] reply_rdata_q;
    reg check_wait;
    reg [1:0] array_settle;
    reg [31:0] scratch;
    reg [5:0] slice_request;

    wire [3:0] target;
    wire [5:0] register_number;
    wire to_top;
    wire to_slice;
    wire blocked;
    wire [5:0] slice_select;
    reg  slice_reply;
    reg  [31:0] slice_rdata;
    reg  [31:0] top_rdata;
    reg  top_error;

    // capture the host request
    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_req_q <= 1'b0;
        end else begin
            reg_req_q <= reg_req;
        end
    end

    // The clk side reads the captured fields only while request is high, and
    // they change only while request and the returned ack are both low.
    always @(posedge reg_clk) begin
        if (!request && !reg_ack && reg_req_q && !ack_seen) begin
            captured_write <= reg_write;
            captured_addr <= reg_addr[11:2];
            captured_wdata <= reg_wdata;
        end
    end

    // run the four-phase handshake toward clk
    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            reg_error <= 1'b0;
        end else if (!request && !reg_ack && reg_req_q && !ack_seen) begin
            request <= 1'b1;
        end else if (request && !reg_ack && ack_seen) begin
            reg_ack <= 1'b1;
            reg_rdata <= result_rdata;
            reg_error <= result_error;
        end else if (request && reg_ack && !reg_req_q) begin
            request <= 1'b0;
        end else if (!request && reg_ack && !ack_seen) begin
            reg_ack <= 1'b0;
        end
    end

    ccu_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    ccu_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // decode the access
    assign target = captured_addr[9:6];
    assign register_number = captured_addr[5:0];
    assign to_top = (target == TARGET_TOP);
    assign to_slice = (target <= 4'd5) & (register_number <= LAST_SLICE_REG);
    assign slice_select = 6'd1 << target[2:0];

    // The slice comes out of its own reset synchronizer up to a cycle after
    // ours, so slice accesses wait two more cycles after the array reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            array_settle <= 2'b00;
        end else if (array_in_reset) begin
            array_settle <= 2'b00;
        end else begin
            array_settle <= {array_settle[0], 1'b1};
        end
    end

    assign blocked = array_isolated | array_in_reset | ~array_settle[1];

    // read the top registers
    always @(*) begin
        top_rdata = 32'd0;
        top_error = 1'b0;
        case (register_number)
            REG_CCU_ID: top_rdata = CCU_ID;
            REG_ARRAY_STATUS: top_rdata = {30'd0, array_in_reset, array_isolated};
            REG_SCRATCH: top_rdata = scratch;
            default: top_error = 1'b1;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            scratch <= 32'd0;
        end else if (state == STATE_IDLE && request_seen && !ack && to_top && captured_write && register_number == REG_SCRATCH) begin
            scratch <= captured_wdata;
        end
    end

    // Register each slice's reply beside its clamps
    // Taken straight into reply_rdata_q, a reply from an east slice crossed
    // the spine through the select after arr_iso had crossed it to that
    // slice's clamps: -338.6 ps against arr_iso's 1000 ps bound, and the
    // slice's own reply -228.1 ps, at global route (run top-route-12). One
    // register per slice ends both paths beside the clamps, and the select
    // has a cycle of its own. The data is taken only with the reply valid,
    // as below, and is reset, so that no top register holds an unknown.
    reg [5:0] stage_valid_q;
    reg [191:0] stage_rdata_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid_q <= 6'd0;
        end else begin
            stage_valid_q <= cfg_rsp_valid;
        end
    end

    genvar stage;
    generate
        for (stage = 0; stage < 6; stage = stage + 1) begin : g_reply_stage
            always @(posedge clk) begin
                if (!rst_n) begin
                    stage_rdata_q[32*stage+31:32*stage] <= 32'd0;
                end else if (cfg_rsp_valid[stage]) begin
                    stage_rdata_q[32*stage+31:32*stage] <= cfg_rsp_rdata[32*stage+31:32*stage];
                end
            end
        end
    endgenerate

    // select the open slice's reply
    always @(*) begin
        case (open_slice)
            3'd0: slice_reply = stage_valid_q[0];
            3'd1: slice_reply = stage_valid_q[1];
            3'd2: slice_reply = stage_valid_q[2];
            3'd3: slice_reply = stage_valid_q[3];
            3'd4: slice_reply = stage_valid_q[4];
            3'd5: slice_reply = stage_valid_q[5];
            default: slice_reply = 1'b0;
        endcase
    end

    always @(*) begin
        case (open_slice)
            3'd0: slice_rdata = stage_rdata_q[31:0];
            3'd1: slice_rdata = stage_rdata_q[63:32];
            3'd2: slice_rdata = stage_rdata_q[95:64];
            3'd3: slice_rdata = stage_rdata_q[127:96];
            3'd4: slice_rdata = stage_rdata_q[159:128];
            3'd5: slice_rdata = stage_rdata_q[191:160];
            default: slice_rdata = 32'd0;
        endcase
    end

    // Capture the open slice's reply. The clamps can cut it at any moment as
    // arr_iso rises, so it is used only once array_isolated has shown that
    // arr_iso was still 0 at the capture edge. That edge is now the reply
    // stage's, a cycle before reply_q's; arr_iso rises once in a park and
    // falls only while the array reset holds the slices, so a 0 that
    // array_isolated shows for a later edge holds for that one too.
    always @(posedge clk) begin
        if (!rst_n) begin
            reply_q <= 1'b0;
        end else begin
            reply_q <= (state == STATE_SLICE) & slice_reply;
        end
    end

    // The data is taken only with the reply valid: a slice's reply data has
    // no reset and is unknown after a restore until its first reply.
    always @(posedge clk) begin
        if (state == STATE_SLICE && !reply_q && slice_reply) begin
            reply_rdata_q <= slice_rdata;
        end
    end

    // perform the access in clk
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            ack <= 1'b0;
            result_error <= 1'b0;
            slice_request <= 6'd0;
            check_wait <= 1'b0;
        end else begin
            slice_request <= 6'd0;
            case (state)
                STATE_IDLE: begin
                    if (request_seen && !ack) begin
                        if (to_top) begin
                            state <= STATE_DONE;
                            ack <= 1'b1;
                            result_error <= top_error;
                        end else if (to_slice && !blocked) begin
                            state <= STATE_SLICE;
                            slice_request <= slice_select;
                        end else begin
                            state <= STATE_DONE;
                            ack <= 1'b1;
                            result_error <= 1'b1;
                        end
                    end
                end
                STATE_SLICE: begin
                    if (blocked) begin
                        state <= STATE_DONE;
                        ack <= 1'b1;
                        result_error <= 1'b1;
                    end else if (reply_q) begin
                        state <= STATE_CHECK;
                        check_wait <= 1'b1;
                    end
                end
                STATE_CHECK: begin
                    // Wait two cycles for a rise of arr_iso to show
                    if (blocked) begin
                        state <= STATE_DONE;
                        ack <= 1'b1;
                        result_error <= 1'b1;
                    end else if (check_wait) begin
                        check_wait <= 1'b0;
                    end else begin
                        state <= STATE_DONE;
                        ack <= 1'b1;
                        result_error <= 1'b0;
                    end
                end
                default: begin
                    if (!request_seen) begin
                        state <= STATE_IDLE;
                        ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // hold the result stable for the reg_clk side
    always @(posedge clk) begin
        if (state == STATE_IDLE && request_seen && !ack) begin
            if (to_top && !captured_write) begin
                result_rdata <= top_rdata;
            end else begin
                result_rdata <= 32'd0;
            end
        end else if (state == STATE_CHECK && !blocked && !check_wait && !cfg_req_write) begin
            result_rdata <= reply_rdata_q;
        end
    end

    // Hold the request valid at 0 once the synchronized isolation shows.
    // A request registered in the two cycles before then would otherwise
    // reach a slice a cycle later still.
    assign cfg_req_valid = slice_request & {6{~array_isolated}};

    // drive the slice configuration bus
    always @(posedge clk) begin
        if (state == STATE_IDLE && request_seen && !ack) begin
            open_slice <= target[2:0];
            cfg_req_write <= captured_write;
            cfg_req_addr <= register_number;
            cfg_req_wdata <= captured_wdata;
        end
    end

endmodule
