// Sync request and response crossbar

module ccu_sync_xbar (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    // isolation of each slice's ports, from that slice's own synchronizer
    input  wire [5:0] isolated,

    // requests from the sources
    input  wire [5:0] xbar_req_out_valid,
    output wire [5:0] xbar_req_out_ready,
    input  wire [17:0] xbar_req_out_dest,
    input  wire [23:0] xbar_req_out_op,
    input  wire [221:0] xbar_req_out_word,
    input  wire [383:0] xbar_req_out_data,
    input  wire [383:0] xbar_req_out_cmp,
    input  wire [17:0] xbar_req_out_core,
    input  wire [11:0] xbar_req_out_tag,

    // requests to the homes
    output wire [5:0] xbar_req_in_valid,
    input  wire [5:0] xbar_req_in_ready,
    output wire [17:0] xbar_req_in_src,
    output wire [23:0] xbar_req_in_op,
    output wire [221:0] xbar_req_in_word,
    output wire [383:0] xbar_req_in_data,
    output wire [383:0] xbar_req_in_cmp,
    output wire [17:0] xbar_req_in_core,
    output wire [11:0] xbar_req_in_tag,

    // responses from the homes
    input  wire [5:0] xbar_rsp_out_valid,
    output wire [5:0] xbar_rsp_out_ready,
    input  wire [17:0] xbar_rsp_out_dest,
    input  wire [383:0] xbar_rsp_out_data,
    input  wire [11:0] xbar_rsp_out_status,
    input  wire [17:0] xbar_rsp_out_core,
    input  wire [11:0] xbar_rsp_out_tag,

    // responses to the requesting slices
    output wire [5:0] xbar_rsp_in_valid,
    output wire [383:0] xbar_rsp_in_data,
    output wire [11:0] xbar_rsp_in_status,
    output wire [17:0] xbar_rsp_in_core,
    output wire [11:0] xbar_rsp_in_tag
);

    localparam SLICES = 6;
    localparam REQ_WIDTH = 174;
    localparam RSP_WIDTH = 71;

    // pick the lowest request bit
    function [5:0] lowest_set;
        input [5:0] bits;
        begin
            lowest_set = bits & (~bits + 6'd1);
        end
    endfunction

    // round robin from the bit above the last grant
    function [5:0] round_robin;
        input [5:0] request;
        input [5:0] above_last;
        reg [5:0] masked;
        begin
            masked = request & above_last;
            round_robin = (masked != 6'd0) ? lowest_set(masked) : lowest_set(request);
        end
    endfunction

    // one-hot destination, none for 6 and 7
    function [5:0] destination;
        input [2:0] dest;
        begin
            destination = (dest < 3'd6) ? (6'd1 << dest) : 6'd0;
        end
    endfunction

    // request switch
    wire [SLICES*SLICES-1:0] req_src_request;
    wire [REQ_WIDTH*SLICES-1:0] req_src_payload;
    wire [SLICES*SLICES-1:0] req_grant;

    genvar src;
    genvar dst;

    generate
        for (src = 0; src < SLICES; src = src + 1) begin : g_req_src
            wire [REQ_WIDTH+2:0] incoming;
            wire [SLICES-1:0] grant_column;
            wire granted;
            wire push;
            wire head_free;
            wire head_valid_next;
            wire skid_valid_next;
            wire load0;
            wire load1;
            wire entry0_clk;
            wire entry1_clk;
            wire [REQ_WIDTH+2:0] head;
            wire [REQ_WIDTH+2:0] skid;
            wire [2:0] next_dest;
            wire [SLICES-1:0] next_request;
            reg  head_valid;
            reg  skid_valid;
            reg  ready_q;
            reg  head_ptr;
            reg  [SLICES-1:0] request_q;
            reg  [REQ_WIDTH+2:0] entry0;
            reg  [REQ_WIDTH+2:0] entry1;
            genvar row;

            assign incoming = {
                xbar_req_out_dest[3*src+2:3*src],
                xbar_req_out_op[4*src+3:4*src],
                xbar_req_out_word[37*src+36:37*src],
                xbar_req_out_data[64*src+63:64*src],
                xbar_req_out_cmp[64*src+63:64*src],
                xbar_req_out_core[3*src+2:3*src],
                xbar_req_out_tag[2*src+1:2*src]
            };

            // collect this source's grants
            for (row = 0; row < SLICES; row = row + 1) begin : g_column
                assign grant_column[row] = req_grant[SLICES*row+src];
            end
            assign granted = |grant_column;

            // The ready to the source comes from a flop, so the home's ready
            // and the arbiter end at top registers and no path crosses the
            // spine twice. The second entry takes the request that arrives
            // while the head waits for its grant.
            assign xbar_req_out_ready[src] = ready_q & ~isolated[src];
            assign push = xbar_req_out_valid[src] & xbar_req_out_ready[src];

            // move requests between input, skid and head
            assign head_free = ~head_valid | granted;
            assign head_valid_next = head_free ? (skid_valid | push) : 1'b1;
            assign skid_valid_next = head_free ? (skid_valid & push) : (skid_valid | push);

            always @(posedge clk) begin
                if (!rst_n) begin
                    head_valid <= 1'b0;
                    skid_valid <= 1'b0;
                    ready_q <= 1'b0;
                    head_ptr <= 1'b0;
                end else begin
                    head_valid <= head_valid_next;
                    skid_valid <= skid_valid_next;
                    ready_q <= ~isolated[src] & ~(head_valid_next & skid_valid_next);
                    head_ptr <= head_ptr ^ (head_valid & granted);
                end
            end

            // write the entry that is not the head
            // The grant, late behind the arbiters, moves only the head
            // pointer and the request flops, and no wide register waits for
            // it. A gate is clocked ahead of its flops, so an enable from the
            // grant missed setup by 324 ps at SS after the tree (run
            // top-route-1). An empty source writes both entries, so neither
            // keeps its power-on unknown into a park of the array.
            assign load0 = push & (~head_valid | head_ptr);
            assign load1 = push & (~head_valid | ~head_ptr);

            ccu_clock_gate u_entry0_gate (
                .clk         (clk),
                .enable      (load0),
                .test_enable (scan_en),
                .gated_clk   (entry0_clk)
            );

            always @(posedge entry0_clk) begin
                entry0 <= incoming;
            end

            ccu_clock_gate u_entry1_gate (
                .clk         (clk),
                .enable      (load1),
                .test_enable (scan_en),
                .gated_clk   (entry1_clk)
            );

            always @(posedge entry1_clk) begin
                entry1 <= incoming;
            end

            assign head = head_ptr ? entry1 : entry0;
            assign skid = head_ptr ? entry0 : entry1;

            // decode the next head's destination
            // Each request flop feeds one arbiter alone and can sit beside
            // it, so the arbiters start from flops and not from the heads'
            // destination fields across the spine.
            assign next_dest = skid_valid ? skid[REQ_WIDTH+2:REQ_WIDTH] : incoming[REQ_WIDTH+2:REQ_WIDTH];
            assign next_request = destination(next_dest) & {SLICES{skid_valid | push}};

            always @(posedge clk) begin
                if (!rst_n) begin
                    request_q <= {SLICES{1'b0}};
                end else if (head_free) begin
                    request_q <= next_request;
                end
            end

            assign req_src_request[SLICES*src+SLICES-1:SLICES*src] = request_q;
            assign req_src_payload[REQ_WIDTH*src+REQ_WIDTH-1:REQ_WIDTH*src] = head[REQ_WIDTH-1:0];
        end

        for (dst = 0; dst < SLICES; dst = dst + 1) begin : g_req_dst
            wire [SLICES-1:0] request;
            wire [SLICES-1:0] grant;
            wire [(REQ_WIDTH+3)*SLICES-1:0] selected_leg;
            wire [REQ_WIDTH+2:0] selected;
            wire enable;
            wire take;
            wire pop;
            wire out_free;
            wire gated_clk;
            wire skid_clk;
            wire [SLICES-1:0] choice;
            reg  [SLICES-1:0] above_last;
            reg  valid;
            reg  skid_valid;
            reg  [REQ_WIDTH+2:0] payload_q;
            reg  [REQ_WIDTH+2:0] payload_s;
            genvar leg;

            // ask for this home
            for (leg = 0; leg < SLICES; leg = leg + 1) begin : g_request
                assign request[leg] = req_src_request[SLICES*leg+dst];
            end

            // arbitrate while the skid register is free
            // The home's ready, a late slice output, must not cross the
            // spine to the sources' heads in the same cycle (-284.6 ps at SS,
            // run top-route-2). The arbiter works on registers alone, and
            // the ready only moves the output and skid registers.
            assign choice = round_robin(request, above_last);
            assign enable = ~isolated[dst] & ~skid_valid;
            assign grant = enable ? choice : {SLICES{1'b0}};
            assign take = enable & (request != {SLICES{1'b0}});
            assign req_grant[SLICES*dst+SLICES-1:SLICES*dst] = grant;

            always @(posedge clk) begin
                if (!rst_n) begin
                    above_last <= {SLICES{1'b1}};
                end else if (grant != {SLICES{1'b0}}) begin
                    above_last <= ~(grant | (grant - 6'd1));
                end
            end

            // select with AND-OR so that idle legs do not toggle the tree
            for (leg = 0; leg < SLICES; leg = leg + 1) begin : g_select
                localparam [2:0] SOURCE = leg;
                assign selected_leg[(REQ_WIDTH+3)*leg+REQ_WIDTH+2:(REQ_WIDTH+3)*leg] =
                    {SOURCE, req_src_payload[REQ_WIDTH*leg+REQ_WIDTH-1:REQ_WIDTH*leg]} & {(REQ_WIDTH+3){choice[leg]}};
            end

            assign selected = selected_leg[(REQ_WIDTH+3)*0+REQ_WIDTH+2:(REQ_WIDTH+3)*0]
                            | selected_leg[(REQ_WIDTH+3)*1+REQ_WIDTH+2:(REQ_WIDTH+3)*1]
                            | selected_leg[(REQ_WIDTH+3)*2+REQ_WIDTH+2:(REQ_WIDTH+3)*2]
                            | selected_leg[(REQ_WIDTH+3)*3+REQ_WIDTH+2:(REQ_WIDTH+3)*3]
                            | selected_leg[(REQ_WIDTH+3)*4+REQ_WIDTH+2:(REQ_WIDTH+3)*4]
                            | selected_leg[(REQ_WIDTH+3)*5+REQ_WIDTH+2:(REQ_WIDTH+3)*5];

            // move requests between skid and output
            // A grant goes straight to a free output register, else to the
            // skid register. The output keeps an undelivered request while
            // the array is isolated.
            assign pop = valid & xbar_req_in_ready[dst] & ~isolated[dst];
            assign out_free = ~valid | pop;

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    skid_valid <= 1'b0;
                end else begin
                    if (out_free) begin
                        valid <= skid_valid | take;
                    end
                    skid_valid <= ~out_free & (skid_valid | take);
                end
            end

            ccu_clock_gate u_gate (
                .clk         (clk),
                .enable      (skid_valid | take),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (out_free) begin
                    payload_q <= skid_valid ? payload_s : selected;
                end
            end

            ccu_clock_gate u_skid_gate (
                .clk         (clk),
                .enable      (take),
                .test_enable (scan_en),
                .gated_clk   (skid_clk)
            );

            always @(posedge skid_clk) begin
                payload_s <= selected;
            end

            // hold the home's valid low while the array is isolated
            assign xbar_req_in_valid[dst] = valid & ~isolated[dst];

            assign {
                xbar_req_in_src[3*dst+2:3*dst],
                xbar_req_in_op[4*dst+3:4*dst],
                xbar_req_in_word[37*dst+36:37*dst],
                xbar_req_in_data[64*dst+63:64*dst],
                xbar_req_in_cmp[64*dst+63:64*dst],
                xbar_req_in_core[3*dst+2:3*dst],
                xbar_req_in_tag[2*dst+1:2*dst]
            } = payload_q;
        end
    endgenerate

    // response switch
    wire [SLICES*SLICES-1:0] rsp_src_request;
    wire [RSP_WIDTH*SLICES-1:0] rsp_src_payload;
    wire [SLICES*SLICES-1:0] rsp_grant;

    generate
        for (src = 0; src < SLICES; src = src + 1) begin : g_rsp_src
            wire [RSP_WIDTH+2:0] incoming;
            wire [SLICES-1:0] grant_column;
            wire granted;
            wire push;
            wire head_free;
            wire head_valid_next;
            wire skid_valid_next;
            wire load0;
            wire load1;
            wire entry0_clk;
            wire entry1_clk;
            wire [RSP_WIDTH+2:0] head;
            wire [RSP_WIDTH+2:0] skid;
            wire [2:0] next_dest;
            wire [SLICES-1:0] next_request;
            reg  head_valid;
            reg  skid_valid;
            reg  ready_q;
            reg  head_ptr;
            reg  [SLICES-1:0] request_q;
            reg  [RSP_WIDTH+2:0] entry0;
            reg  [RSP_WIDTH+2:0] entry1;
            genvar row;

            assign incoming = {
                xbar_rsp_out_dest[3*src+2:3*src],
                xbar_rsp_out_data[64*src+63:64*src],
                xbar_rsp_out_status[2*src+1:2*src],
                xbar_rsp_out_core[3*src+2:3*src],
                xbar_rsp_out_tag[2*src+1:2*src]
            };

            for (row = 0; row < SLICES; row = row + 1) begin : g_column
                assign grant_column[row] = rsp_grant[SLICES*row+src];
            end
            assign granted = |grant_column;

            // The ready to the home comes from a flop, as on the request
            // side. Taken from the grant, it crossed the spine twice, from
            // the head's destination through the arbiters to the outer
            // slices, and missed the slices' input budget by 95.2 ps at SS
            // (run top-route-11, global route). The second entry takes the
            // response that arrives while the head waits for its grant.
            assign xbar_rsp_out_ready[src] = ready_q & ~isolated[src];
            assign push = xbar_rsp_out_valid[src] & xbar_rsp_out_ready[src];

            // move responses between input, skid and head
            assign head_free = ~head_valid | granted;
            assign head_valid_next = head_free ? (skid_valid | push) : 1'b1;
            assign skid_valid_next = head_free ? (skid_valid & push) : (skid_valid | push);

            always @(posedge clk) begin
                if (!rst_n) begin
                    head_valid <= 1'b0;
                    skid_valid <= 1'b0;
                    ready_q <= 1'b0;
                    head_ptr <= 1'b0;
                end else begin
                    head_valid <= head_valid_next;
                    skid_valid <= skid_valid_next;
                    ready_q <= ~isolated[src] & ~(head_valid_next & skid_valid_next);
                    head_ptr <= head_ptr ^ (head_valid & granted);
                end
            end

            // write the entry that is not the head
            // The grant, late behind the arbiters, moves only the head
            // pointer and the request flops, and no wide register waits for
            // it. A gate is clocked ahead of its flops, so an enable from the
            // grant missed setup by 324 ps at SS after the tree (run
            // top-route-1). An empty source writes both entries, so neither
            // keeps its power-on unknown into a park of the array.
            assign load0 = push & (~head_valid | head_ptr);
            assign load1 = push & (~head_valid | ~head_ptr);

            ccu_clock_gate u_entry0_gate (
                .clk         (clk),
                .enable      (load0),
                .test_enable (scan_en),
                .gated_clk   (entry0_clk)
            );

            always @(posedge entry0_clk) begin
                entry0 <= incoming;
            end

            ccu_clock_gate u_entry1_gate (
                .clk         (clk),
                .enable      (load1),
                .test_enable (scan_en),
                .gated_clk   (entry1_clk)
            );

            always @(posedge entry1_clk) begin
                entry1 <= incoming;
            end

            assign head = head_ptr ? entry1 : entry0;
            assign skid = head_ptr ? entry0 : entry1;

            // decode the next head's destination
            // Each request flop feeds one arbiter alone and can sit beside
            // it, so the arbiters start from flops and not from the heads'
            // destination fields across the spine.
            assign next_dest = skid_valid ? skid[RSP_WIDTH+2:RSP_WIDTH] : incoming[RSP_WIDTH+2:RSP_WIDTH];
            assign next_request = destination(next_dest) & {SLICES{skid_valid | push}};

            always @(posedge clk) begin
                if (!rst_n) begin
                    request_q <= {SLICES{1'b0}};
                end else if (head_free) begin
                    request_q <= next_request;
                end
            end

            assign rsp_src_request[SLICES*src+SLICES-1:SLICES*src] = request_q;
            assign rsp_src_payload[RSP_WIDTH*src+RSP_WIDTH-1:RSP_WIDTH*src] = head[RSP_WIDTH-1:0];
        end

        for (dst = 0; dst < SLICES; dst = dst + 1) begin : g_rsp_dst
            wire [SLICES-1:0] request;
            wire [SLICES-1:0] grant;
            wire [RSP_WIDTH*SLICES-1:0] selected_leg;
            wire [RSP_WIDTH-1:0] selected;
            wire gated_clk;
            reg  [SLICES-1:0] above_last;
            reg  valid;
            reg  [RSP_WIDTH-1:0] payload_q;
            genvar leg;

            for (leg = 0; leg < SLICES; leg = leg + 1) begin : g_request
                assign request[leg] = rsp_src_request[SLICES*leg+dst];
            end

            // The requesting slice always accepts, so one response leaves
            // every cycle unless the array is isolated.
            assign grant = isolated[dst] ? {SLICES{1'b0}} : round_robin(request, above_last);
            assign rsp_grant[SLICES*dst+SLICES-1:SLICES*dst] = grant;

            always @(posedge clk) begin
                if (!rst_n) begin
                    above_last <= {SLICES{1'b1}};
                end else if (grant != {SLICES{1'b0}}) begin
                    above_last <= ~(grant | (grant - 6'd1));
                end
            end

            for (leg = 0; leg < SLICES; leg = leg + 1) begin : g_select
                assign selected_leg[RSP_WIDTH*leg+RSP_WIDTH-1:RSP_WIDTH*leg] =
                    rsp_src_payload[RSP_WIDTH*leg+RSP_WIDTH-1:RSP_WIDTH*leg] & {RSP_WIDTH{grant[leg]}};
            end

            assign selected = selected_leg[RSP_WIDTH*0+RSP_WIDTH-1:RSP_WIDTH*0]
                            | selected_leg[RSP_WIDTH*1+RSP_WIDTH-1:RSP_WIDTH*1]
                            | selected_leg[RSP_WIDTH*2+RSP_WIDTH-1:RSP_WIDTH*2]
                            | selected_leg[RSP_WIDTH*3+RSP_WIDTH-1:RSP_WIDTH*3]
                            | selected_leg[RSP_WIDTH*4+RSP_WIDTH-1:RSP_WIDTH*4]
                            | selected_leg[RSP_WIDTH*5+RSP_WIDTH-1:RSP_WIDTH*5];

            // keep an undelivered response while isolated
            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else if (!isolated[dst]) begin
                    valid <= |grant;
                end
            end

            ccu_clock_gate u_gate (
                .clk         (clk),
                .enable      (|grant),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                payload_q <= selected;
            end

            assign xbar_rsp_in_valid[dst] = valid & ~isolated[dst];

            assign {
                xbar_rsp_in_data[64*dst+63:64*dst],
                xbar_rsp_in_status[2*dst+1:2*dst],
                xbar_rsp_in_core[3*dst+2:3*dst],
                xbar_rsp_in_tag[2*dst+1:2*dst]
            } = payload_q;
        end
    endgenerate

endmodule
