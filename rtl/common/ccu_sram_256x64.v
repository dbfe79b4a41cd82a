// SRAM wrapper, 256 words of 64 bits

module ccu_sram_256x64 (
    input  wire clk,
    input  wire bist_sel,
    input  wire bist_en,
    input  wire bist_write,
    input  wire [7:0] bist_addr,
    input  wire [63:0] bist_wdata,
    input  wire en,
    input  wire write,
    input  wire [7:0] addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata
);

    wire macro_en;
    wire macro_write;
    wire [7:0] macro_addr;
    wire [63:0] macro_wdata;
    wire [63:0] macro_rdata;
    reg read_pending;

    // select BIST or functional access
    assign macro_en = bist_sel ? bist_en : en;
    assign macro_write = bist_sel ? bist_write : write;
    assign macro_addr = bist_sel ? bist_addr : addr;
    assign macro_wdata = bist_sel ? bist_wdata : wdata;

    fakeram_256x64 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (macro_addr),
        .we_in   (macro_write),
        .wd_in   (macro_wdata),
        .clk     (clk),
        .ce_in   (macro_en)
    );

    // remember a read for the next cycle
    always @(posedge clk) begin
        read_pending <= macro_en & ~macro_write;
    end

    // The macro output is unknown after an idle or write cycle, so the
    // register loads only in the cycle after a read.
    always @(posedge clk) begin
        if (read_pending) begin
            rdata <= macro_rdata;
        end
    end

endmodule
