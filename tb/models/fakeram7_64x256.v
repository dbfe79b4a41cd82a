// fakeram7_64x256 simulation model
// Overwrites on write, reads unknown unless a read is enabled

module fakeram7_64x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [255:0] rd_out;
    input  wire [5:0] addr_in;
    input  wire we_in;
    input  wire [255:0] wd_in;
    input  wire clk;
    input  wire ce_in;

    reg [255:0] mem [0:63];
    integer row;

    // write the array
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            mem[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            // An unknown enable, write or address may have hit any row.
            for (row = 0; row < 64; row = row + 1) begin
                mem[row] <= {256{1'bx}};
            end
        end
    end

    // register read data
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
