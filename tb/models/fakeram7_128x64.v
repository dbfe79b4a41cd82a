// fakeram7_128x64 simulation model
// Overwrites on write, reads unknown unless a read is enabled

module fakeram7_128x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input  wire [6:0] addr_in;
    input  wire we_in;
    input  wire [63:0] wd_in;
    input  wire clk;
    input  wire ce_in;

    reg [63:0] mem [0:127];
    integer row;

`ifdef CCU_STUCK_MACRO
    // planted read fault
    string stuck_name;
    string stuck_path;
    string own_path;
    integer stuck_bit = 0;
    integer stuck_value = 0;
    reg stuck_here = 1'b0;

    // The instance whose path ends in +stuck_macro reads bit +stuck_bit as
    // +stuck_value. Backslashes and spaces are dropped from the path first,
    // because a flattened netlist names the macro by an escaped identifier.
    initial begin
        own_path = $sformatf("%m");
        stuck_path = "";
        for (int i = 0; i < own_path.len(); i++) begin
            if (own_path[i] != "\\" && own_path[i] != " ") stuck_path = {stuck_path, own_path.substr(i, i)};
        end
        if ($value$plusargs("stuck_macro=%s", stuck_name) && stuck_path.len() > stuck_name.len()
                && stuck_path.substr(stuck_path.len() - stuck_name.len() - 1, stuck_path.len() - 1) == {".", stuck_name}) begin
            if (!$value$plusargs("stuck_bit=%d", stuck_bit) || !$value$plusargs("stuck_value=%d", stuck_value)
                    || stuck_bit < 0 || stuck_bit >= $bits(rd_out) || stuck_value < 0 || stuck_value > 1) begin
                $fatal(1, "%m: +stuck_bit must name a bit of %0d and +stuck_value must be 0 or 1", $bits(rd_out));
            end
            stuck_here = 1'b1;
            $display("%m: read bit %0d stuck at %0d", stuck_bit, stuck_value);
        end
    end
`endif

    // write the array
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            mem[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            // An unknown enable, write or address may have hit any row.
            for (row = 0; row < 128; row = row + 1) begin
                mem[row] <= {64{1'bx}};
            end
        end
    end

    // register read data
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
`ifdef CCU_STUCK_MACRO
            if (stuck_here) rd_out[stuck_bit] <= stuck_value[0];
`endif
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
