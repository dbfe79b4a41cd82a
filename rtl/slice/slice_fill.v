// Fill trackers and bank write queues

module slice_fill (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    input  wire bist_busy,
    input  wire acquire,

    input  wire alloc_valid,
    input  wire [2:0] alloc_id,
    input  wire [33:0] alloc_line,
    input  wire [1:0] alloc_way,
    input  wire alloc_port,
    input  wire [2:0] alloc_core,
    input  wire [3:0] alloc_tag,
    input  wire [2:0] alloc_word,
    input  wire alloc_shared,
    input  wire alloc_stale,
    input  wire [7:0] stale_mark,

    input  wire [33:0] query0_line,
    input  wire [33:0] query1_line,
    output wire [7:0] tracker0_line_match,
    output wire [7:0] tracker0_set_match,
    output wire [7:0] tracker1_line_match,
    output wire [7:0] tracker1_set_match,
    output wire [7:0] tracker_open,
    output wire [15:0] tracker_way,
    output wire [7:0] tracker_read_busy,
    output wire fill_room,

    output wire fill0_rsp_valid,
    output wire [63:0] fill0_rsp_data,
    output wire [2:0] fill0_rsp_core,
    output wire [3:0] fill0_rsp_tag,
    input  wire fill0_rsp_taken,
    output wire fill1_rsp_valid,
    output wire [63:0] fill1_rsp_data,
    output wire [2:0] fill1_rsp_core,
    output wire [3:0] fill1_rsp_tag,
    input  wire fill1_rsp_taken,

    output wire noc_rd_req_valid,
    input  wire noc_rd_req_ready,
    output wire [33:0] noc_rd_req_line,
    output wire [2:0] noc_rd_req_id,
    input  wire noc_rd_rsp_valid,
    input  wire [2:0] noc_rd_rsp_id,
    input  wire noc_rd_rsp_beat,
    input  wire [255:0] noc_rd_rsp_data,

    output wire [7:0] fill_request,
    output wire [63:0] fill_row,
    output wire [511:0] fill_data,
    input  wire [7:0] fill_grant,
    output wire [7:0] fill_urgent,

    output wire line_set_valid,
    output wire [7:0] line_set_row,
    output wire line_set_shared
);

    // tracker fields for the bank queues
    wire [33:0] tracker_line [0:7];
    wire [7:0] tracker_row [0:7];
    wire [63:0] tracker_data [0:7];
    wire [2:0] tracker_core [0:7];
    wire [3:0] tracker_tag [0:7];
    wire [7:0] tracker_shared;
    wire [7:0] tracker_stale_now;

    // per-tracker requests
    wire [7:0] read_wanted;
    wire [7:0] response0_wanted;
    wire [7:0] response1_wanted;
    wire [7:0] complete_wanted;

    // picks, one-hot
    wire [7:0] read_pick;
    wire [7:0] response0_pick;
    wire [7:0] response1_pick;
    wire [7:0] complete_pick;
    reg [7:0] complete_tracker;

    // bank writes this cycle, by bank then tracker
    wire [7:0] bank_done [0:7];

    wire read_fire;

    // compare the allocation with the lookups once for every tracker
    wire alloc0_set_equal;
    wire alloc1_set_equal;
    wire alloc0_line_equal;
    wire alloc1_line_equal;

    assign alloc0_set_equal = alloc_line[5:0] == query0_line[5:0];
    assign alloc1_set_equal = alloc_line[5:0] == query1_line[5:0];
    assign alloc0_line_equal = alloc0_set_equal & (alloc_line[33:6] == query0_line[33:6]);
    assign alloc1_line_equal = alloc1_set_equal & (alloc_line[33:6] == query1_line[33:6]);

    // lowest set bit of a tracker vector
    function [7:0] lowest;
        input [7:0] bits;
        begin
            lowest = bits & (~bits + 8'd1);
        end
    endfunction

    // encode a one-hot tracker vector
    function [2:0] encode;
        input [7:0] onehot;
        integer n;
        begin
            encode = 3'd0;
            for (n = 0; n < 8; n = n + 1) begin
                encode = encode | ({3{onehot[n]}} & n[2:0]);
            end
        end
    endfunction

    // Register the arriving beat at the slice edge. The id decode and the
    // capture select span the whole tracker array, which leaves no time after
    // the NoC port's input delay.
    reg beat_valid;
    reg [2:0] beat_id;
    reg beat_number;
    reg [255:0] beat_data;
    wire beat_clk;

    // Register the capture lane with the beat
    // The lane of the arriving id is looked up ahead of the beat register,
    // because a select behind beat_id drove every tracker's data register
    // and missed setup by 75.2 ps at SS (run slice-signoff-3). A tracker's
    // word is set at its allocation, long before its beats.
    wire [1:0] tracker_lane [0:7];
    wire [1:0] arriving_lane;
    reg [1:0] beat_lane;
    wire [63:0] beat_capture;

    assign arriving_lane = tracker_lane[noc_rd_rsp_id];

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= noc_rd_rsp_valid;
        end
    end

    ccu_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (noc_rd_rsp_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_id <= noc_rd_rsp_id;
        beat_lane <= arriving_lane;
        beat_number <= noc_rd_rsp_beat;
        beat_data <= noc_rd_rsp_data;
    end

    genvar j;
    genvar b;
    genvar e;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_tracker
            localparam [2:0] ID = j;

            reg open;
            reg stale;
            reg read_sent;
            reg [1:0] beats;
            reg captured;
            reg responded;
            reg [7:0] written;
            reg line_done;

            reg [33:0] line;
            reg [1:0] way;
            reg port;
            reg [2:0] core;
            reg [3:0] tag;
            reg [2:0] word;
            reg shared;
            reg [63:0] data;

            wire take;
            wire beat_here;
            wire capture;
            wire [7:0] write_done;
            wire close;
            wire set0_equal;
            wire set1_equal;
            wire info_clk;
            wire data_clk;

            assign take = alloc_valid & (alloc_id == ID);
            assign beat_here = beat_valid & (beat_id == ID);
            assign capture = beat_here & (beat_number == word[2]);
            assign close = open & responded & line_done & ~complete_tracker[j];

            // gather this tracker's bank writes
            for (b = 0; b < 8; b = b + 1) begin : g_done
                assign write_done[b] = bank_done[b][j];
            end

            // Count this cycle's marks too, since a store or acquire in the cycle
            // of the completion must keep the line invalid.
            assign tracker_stale_now[j] = stale | stale_mark[j] | (acquire & shared) | bist_busy;

            // update the tracker state
            always @(posedge clk) begin
                if (!rst_n) begin
                    open <= 1'b0;
                    stale <= 1'b0;
                    read_sent <= 1'b0;
                    beats <= 2'b00;
                    captured <= 1'b0;
                    responded <= 1'b0;
                    written <= 8'h00;
                    line_done <= 1'b0;
                end else if (take) begin
                    open <= 1'b1;
                    stale <= alloc_stale | stale_mark[j] | (acquire & alloc_shared) | bist_busy;
                    read_sent <= 1'b0;
                    beats <= 2'b00;
                    captured <= 1'b0;
                    responded <= 1'b0;
                    written <= 8'h00;
                    line_done <= 1'b0;
                end else begin
                    if (close) begin
                        open <= 1'b0;
                    end
                    if (stale_mark[j] | (acquire & shared) | bist_busy) begin
                        stale <= 1'b1;
                    end
                    if (read_fire & read_pick[j]) begin
                        read_sent <= 1'b1;
                    end
                    if (beat_here) begin
                        beats[beat_number] <= 1'b1;
                    end
                    if (capture) begin
                        captured <= 1'b1;
                    end
                    if ((fill0_rsp_taken & response0_pick[j]) | (fill1_rsp_taken & response1_pick[j])) begin
                        responded <= 1'b1;
                    end
                    written <= written | write_done;
                    if (complete_pick[j]) begin
                        line_done <= 1'b1;
                    end
                end
            end

            // keep the request fields
            ccu_clock_gate u_info_gate (
                .clk         (clk),
                .enable      (take),
                .test_enable (scan_en),
                .gated_clk   (info_clk)
            );

            always @(posedge info_clk) begin
                line <= alloc_line;
                way <= alloc_way;
                port <= alloc_port;
                core <= alloc_core;
                tag <= alloc_tag;
                word <= alloc_word;
                shared <= alloc_shared;
            end

            // capture the waiting load's word from its beat
            ccu_clock_gate u_data_gate (
                .clk         (clk),
                .enable      (capture),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                data <= beat_capture;
            end

            // export the fields
            assign tracker_open[j] = open;
            assign tracker_way[2*j +: 2] = way;
            assign tracker_read_busy[j] = open & ~(&beats);
            assign tracker_line[j] = line;
            assign tracker_row[j] = {line[5:0], way};
            assign tracker_data[j] = data;
            assign tracker_core[j] = core;
            assign tracker_lane[j] = word[1:0];
            assign tracker_tag[j] = tag;
            assign tracker_shared[j] = shared;

            // compare with the lookups, including this cycle's allocation
            assign set0_equal = line[5:0] == query0_line[5:0];
            assign set1_equal = line[5:0] == query1_line[5:0];
            assign tracker0_set_match[j] = (open & set0_equal) | (take & alloc0_set_equal);
            assign tracker1_set_match[j] = (open & set1_equal) | (take & alloc1_set_equal);
            assign tracker0_line_match[j] = (open & set0_equal & (line[33:6] == query0_line[33:6])) | (take & alloc0_line_equal);
            assign tracker1_line_match[j] = (open & set1_equal & (line[33:6] == query1_line[33:6])) | (take & alloc1_line_equal);

            // raise requests
            assign read_wanted[j] = open & ~read_sent;
            assign response0_wanted[j] = open & captured & ~responded & ~port;
            assign response1_wanted[j] = open & captured & ~responded & port;
            assign complete_wanted[j] = open & (&written) & ~line_done;
        end
    endgenerate

    // select the capture lane of the arriving beat
    assign beat_capture = beat_data[64*beat_lane +: 64];

    // send NoC reads, lowest tracker first
    // The request leaves from a register, because the tracker select missed
    // the NoC port's output budget by up to 72 ps at SS (run slice-signoff-2).
    // A tracker counts as sent once its request is in the register.
    reg read_valid;
    reg [2:0] read_id;
    reg [33:0] read_line;

    assign read_pick = lowest(read_wanted);
    assign read_fire = (~read_valid | noc_rd_req_ready) & (read_wanted != 8'h00);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else if (read_fire) begin
            read_valid <= 1'b1;
        end else if (noc_rd_req_ready) begin
            read_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (read_fire) begin
            read_id <= encode(read_pick);
            read_line <= tracker_line[encode(read_pick)];
        end
    end

    assign noc_rd_req_valid = read_valid;
    assign noc_rd_req_id = read_id;
    assign noc_rd_req_line = read_line;

    // offer fill responses, one per port
    assign response0_pick = lowest(response0_wanted);
    assign response1_pick = lowest(response1_wanted);
    assign fill0_rsp_valid = |response0_wanted;
    assign fill1_rsp_valid = |response1_wanted;
    assign fill0_rsp_data = tracker_data[encode(response0_pick)];
    assign fill0_rsp_core = tracker_core[encode(response0_pick)];
    assign fill0_rsp_tag = tracker_tag[encode(response0_pick)];
    assign fill1_rsp_data = tracker_data[encode(response1_pick)];
    assign fill1_rsp_core = tracker_core[encode(response1_pick)];
    assign fill1_rsp_tag = tracker_tag[encode(response1_pick)];

    // Set one line valid per cycle, a cycle after the pick, with the stale
    // check made then. The tracker stays open until that cycle.
    reg [7:0] complete_row;
    reg complete_shared;

    assign complete_pick = lowest(complete_wanted);

    always @(posedge clk) begin
        if (!rst_n) begin
            complete_tracker <= 8'h00;
        end else begin
            complete_tracker <= complete_pick;
        end
    end

    always @(posedge clk) begin
        complete_row <= tracker_row[encode(complete_pick)];
        complete_shared <= |(complete_pick & tracker_shared);
    end

    assign line_set_valid = |(complete_tracker & ~tracker_stale_now);
    assign line_set_row = complete_row;
    assign line_set_shared = complete_shared;

    // Queue fill words per bank, four deep. Each allocation holds one word of
    // every queue until its bank write, so an arriving beat always finds room.
    wire [7:0] bank_room;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_queue
            localparam integer BEAT_NUMBER = b / 4;
            localparam [0:0] BEAT = BEAT_NUMBER[0:0];
            localparam integer LANE = b % 4;

            reg [1:0] write_pointer;
            reg [1:0] read_pointer;
            reg [2:0] count;
            reg [2:0] reserved;
            reg [4:0] wait_cycles;
            wire [2:0] entry_id [0:3];
            wire [63:0] entry_data [0:3];
            wire push;
            wire pop;
            wire [2:0] head_id;

            assign push = beat_valid & (beat_number == BEAT);
            assign pop = fill_grant[b];

            for (e = 0; e < 4; e = e + 1) begin : g_entry
                localparam [1:0] SLOT = e;

                reg [2:0] id;
                reg [63:0] data;
                wire load;
                wire entry_clk;

                assign load = push & (write_pointer == SLOT);

                ccu_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (load),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    id <= beat_id;
                    data <= beat_data[64*LANE +: 64];
                end

                assign entry_id[e] = id;
                assign entry_data[e] = data;
            end

            // advance the pointers
            always @(posedge clk) begin
                if (!rst_n) begin
                    write_pointer <= 2'd0;
                    read_pointer <= 2'd0;
                    count <= 3'd0;
                end else begin
                    if (push) begin
                        write_pointer <= write_pointer + 2'd1;
                    end
                    if (pop) begin
                        read_pointer <= read_pointer + 2'd1;
                    end
                    count <= count + {2'b0, push} - {2'b0, pop};
                end
            end

            // take a reservation per allocation, release it per bank write
            always @(posedge clk) begin
                if (!rst_n) begin
                    reserved <= 3'd0;
                end else begin
                    reserved <= reserved + {2'b0, alloc_valid} - {2'b0, pop};
                end
            end

            // Count the allocation in flight too, because the next decision
            // comes before its reservation is registered.
            assign bank_room[b] = ~reserved[2] & ~(alloc_valid & (&reserved[1:0]));

            // age the head, urgent after 16 cycles
            always @(posedge clk) begin
                if (!rst_n || count == 3'd0 || pop) begin
                    wait_cycles <= 5'd0;
                end else if (!wait_cycles[4]) begin
                    wait_cycles <= wait_cycles + 5'd1;
                end
            end

            // offer the head to the crossbar
            assign head_id = entry_id[read_pointer];
            assign fill_request[b] = count != 3'd0;
            assign fill_row[8*b +: 8] = tracker_row[head_id];
            assign fill_data[64*b +: 64] = entry_data[read_pointer];
            assign fill_urgent[b] = wait_cycles[4];
            assign bank_done[b] = pop ? (8'd1 << head_id) : 8'd0;
        end
    endgenerate

    assign fill_room = &bank_room;

endmodule
