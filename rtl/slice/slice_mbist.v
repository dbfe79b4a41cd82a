// Slice memory BIST and registers

module slice_mbist #(
    parameter WTB_DEPTH = 8
) (
    input  wire clk,
    input  wire rst_n,

    input  wire cfg_req_valid,
    input  wire cfg_req_write,
    input  wire [5:0] cfg_req_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] cfg_req_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  cfg_rsp_valid,
    output reg  [31:0] cfg_rsp_rdata,

    output reg  bist_busy,
    output reg  bist_sel,
    output reg  bist_write,
    output reg  [7:0] bist_addr,
    output reg  bist_data,
    output reg  bist_en_256,
    output reg  bist_en_128,
    output reg  bist_en_64,

    input  wire [511:0] bank_rdata,
    input  wire [511:0] tag_rdata,
    input  wire [63:0] home_tag_rdata,
    input  wire [63:0] home_value_rdata,
    input  wire [63:0] home_waiter_rdata
);

    localparam [5:0] REG_SLICE_ID = 6'd0;
    localparam [5:0] REG_MBIST_CTRL = 6'd1;
    localparam [5:0] REG_MBIST_STATUS = 6'd2;

    localparam [31:0] SLICE_ID = {16'h0CC5, 8'd8, WTB_DEPTH[7:0]};

    // March C- elements
    localparam [2:0] ELEMENT_INIT = 3'd0;
    localparam [2:0] ELEMENT_UP_R0_W1 = 3'd1;
    localparam [2:0] ELEMENT_UP_R1_W0 = 3'd2;
    localparam [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
    localparam [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
    localparam [2:0] ELEMENT_FINAL_R0 = 3'd5;

    // The sequencer starts this many cycles after bist_busy rises, so that
    // accesses already inside the cache and home pipelines reach their macros
    // before the BIST takes them over.
    localparam [3:0] LEAD_CYCLES = 4'd8;

    reg [3:0] lead_count;
    reg running;
    reg [2:0] element;
    reg [7:0] address;
    reg phase;

    reg op_valid;
    reg op_read;
    reg stage1_read;
    reg stage1_expect;
    reg stage1_check_128;
    reg stage1_check_64;
    reg stage2_read;
    reg stage2_expect;
    reg stage2_check_128;
    reg stage2_check_64;
    reg check_valid;
    reg [12:0] mismatch;

    reg [12:0] fail;
    reg done;

    wire start;
    wire last_address;
    wire descending;
    wire single_op_element;
    wire last_op_of_address;
    wire next_read;
    wire next_data;
    wire [7:0] next_address;
    wire drained;
    wire [63:0] expect_word;
    wire [12:0] macro_mismatch;

    // decode start request
    assign start = cfg_req_valid & cfg_req_write & (cfg_req_addr == REG_MBIST_CTRL) & cfg_req_wdata[0] & ~bist_busy;

    // decode the current operation
    assign descending = (element == ELEMENT_DOWN_R0_W1) | (element == ELEMENT_DOWN_R1_W0);
    assign single_op_element = (element == ELEMENT_INIT) | (element == ELEMENT_FINAL_R0);
    assign last_op_of_address = single_op_element | phase;
    assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
    assign next_read = (element == ELEMENT_FINAL_R0) | (~single_op_element & ~phase);
    assign next_address = descending ? address - 8'd1 : address + 8'd1;

    // Reads expect the background that the element reads and writes store
    // its complement, except in the first element, which writes zeros.
    assign next_data = (element == ELEMENT_UP_R0_W1 || element == ELEMENT_DOWN_R0_W1) ? ~next_read :
                       (element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R1_W0) ? next_read :
                       1'b0;

    // step through the elements
    always @(posedge clk) begin
        if (!rst_n) begin
            lead_count <= 4'd0;
            running <= 1'b0;
            element <= ELEMENT_INIT;
            address <= 8'd0;
            phase <= 1'b0;
        end else if (start) begin
            lead_count <= LEAD_CYCLES;
            running <= 1'b0;
            element <= ELEMENT_INIT;
            address <= 8'd0;
            phase <= 1'b0;
        end else if (lead_count != 4'd0) begin
            lead_count <= lead_count - 4'd1;
            running <= (lead_count == 4'd1);
        end else if (running) begin
            if (!last_op_of_address) begin
                phase <= 1'b1;
            end else if (!last_address) begin
                phase <= 1'b0;
                address <= next_address;
            end else if (element == ELEMENT_FINAL_R0) begin
                running <= 1'b0;
            end else begin
                phase <= 1'b0;
                element <= element + 3'd1;
                address <= (element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R0_W1) ? 8'd255 : 8'd0;
            end
        end
    end

    // register the macro controls
    always @(posedge clk) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op_read <= 1'b0;
            bist_write <= 1'b0;
            bist_en_256 <= 1'b0;
            bist_en_128 <= 1'b0;
            bist_en_64 <= 1'b0;
        end else begin
            op_valid <= running;
            op_read <= running & next_read;
            bist_write <= running & ~next_read;
            bist_en_256 <= running;
            bist_en_128 <= running & ~address[7];
            bist_en_64 <= running & (address[7:6] == 2'b00);
        end
    end

    always @(posedge clk) begin
        bist_addr <= address;
        bist_data <= next_data;
    end

    // follow each read to its data
    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_read <= 1'b0;
            stage2_read <= 1'b0;
        end else begin
            stage1_read <= op_read;
            stage2_read <= stage1_read;
        end
    end

    always @(posedge clk) begin
        stage1_expect <= bist_data;
        stage1_check_128 <= bist_en_128;
        stage1_check_64 <= bist_en_64;
        stage2_expect <= stage1_expect;
        stage2_check_128 <= stage1_check_128;
        stage2_check_64 <= stage1_check_64;
    end

    // compare every macro with the background
    assign expect_word = {64{stage2_expect}};

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            assign macro_mismatch[bank] = |(bank_rdata[64*bank+63:64*bank] ^ expect_word);
        end
    endgenerate

    assign macro_mismatch[8] = stage2_check_64 & (|(tag_rdata[255:0] ^ {256{stage2_expect}}));
    assign macro_mismatch[9] = stage2_check_64 & (|(tag_rdata[511:256] ^ {256{stage2_expect}}));
    assign macro_mismatch[10] = stage2_check_128 & (|(home_tag_rdata ^ expect_word));
    assign macro_mismatch[11] = |(home_value_rdata ^ expect_word);
    assign macro_mismatch[12] = |(home_waiter_rdata ^ expect_word);

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= stage2_read;
        end
    end

    always @(posedge clk) begin
        mismatch <= macro_mismatch;
    end

    // collect fail flags
    always @(posedge clk) begin
        if (!rst_n) begin
            fail <= 13'd0;
        end else if (start) begin
            fail <= 13'd0;
        end else if (check_valid) begin
            fail <= fail | mismatch;
        end
    end

    // hold busy until the last compare is in
    assign drained = ~running & (lead_count == 4'd0) & ~op_valid & ~stage1_read & ~stage2_read & ~check_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_busy <= 1'b0;
            done <= 1'b0;
        end else if (start) begin
            bist_busy <= 1'b1;
            done <= 1'b0;
        end else if (bist_busy && drained) begin
            bist_busy <= 1'b0;
            done <= 1'b1;
        end
    end

    // take the macros only once the sequencer runs
    always @(posedge clk) begin
        if (!rst_n) begin
            bist_sel <= 1'b0;
        end else if (lead_count == 4'd1) begin
            bist_sel <= 1'b1;
        end else if (drained) begin
            bist_sel <= 1'b0;
        end
    end

    // answer register accesses
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_rsp_valid <= 1'b0;
        end else begin
            cfg_rsp_valid <= cfg_req_valid;
        end
    end

    always @(posedge clk) begin
        if (cfg_req_valid) begin
            case (cfg_req_addr)
                REG_SLICE_ID: cfg_rsp_rdata <= SLICE_ID;
                REG_MBIST_CTRL: cfg_rsp_rdata <= {31'd0, bist_busy};
                REG_MBIST_STATUS: cfg_rsp_rdata <= {15'd0, done, 3'd0, fail};
                default: cfg_rsp_rdata <= 32'd0;
            endcase
        end
    end

endmodule
