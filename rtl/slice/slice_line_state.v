// Cache line state

module slice_line_state (
    input  wire clk,
    input  wire rst_n,
    input  wire bist_busy,
    input  wire acquire,

    input  wire [5:0] lookup0_set,
    input  wire [5:0] lookup1_set,
    output wire [3:0] lookup0_valid,
    output wire [3:0] lookup1_valid,
    output wire [3:0] lookup0_shared,
    output wire [3:0] lookup1_shared,

    input  wire evict_valid,
    input  wire [7:0] evict_row,

    input  wire line_set_valid,
    input  wire [7:0] line_set_row,
    input  wire line_set_shared
);

    reg [255:0] line_valid;
    reg [255:0] line_shared;

    wire [255:0] evict_onehot;
    wire [255:0] set_onehot;
    wire [255:0] acquire_clear;

    // read the four ways of each lookup set
    assign lookup0_valid = line_valid[{lookup0_set, 2'b00} +: 4];
    assign lookup1_valid = line_valid[{lookup1_set, 2'b00} +: 4];
    assign lookup0_shared = line_shared[{lookup0_set, 2'b00} +: 4];
    assign lookup1_shared = line_shared[{lookup1_set, 2'b00} +: 4];

    // decode the single-line updates, the valid last
    assign evict_onehot = (256'd1 << evict_row) & {256{evict_valid}};
    assign set_onehot = (256'd1 << line_set_row) & {256{line_set_valid}};
    assign acquire_clear = acquire ? line_shared : 256'b0;

    // Hold every line invalid while the BIST owns the macros, so the cache
    // comes back empty.
    always @(posedge clk) begin
        if (!rst_n || bist_busy) begin
            line_valid <= 256'b0;
        end else begin
            line_valid <= (line_valid & ~evict_onehot & ~acquire_clear) | set_onehot;
        end
    end

    // copy the page attribute of a filled line
    always @(posedge clk) begin
        line_shared <= (line_shared & ~set_onehot) | (set_onehot & {256{line_set_shared}});
    end

endmodule
