// Wake fan-out

module ccu_wake_fanout (
    input  wire clk,
    input  wire rst_n,
    input  wire isolated,
    input  wire [287:0] wake_out,
    output reg  [47:0] wake_in
);

    wire [47:0] wake_any;

    // merge the six homes
    assign wake_any = wake_out[47:0]
                    | wake_out[95:48]
                    | wake_out[143:96]
                    | wake_out[191:144]
                    | wake_out[239:192]
                    | wake_out[287:240];

    // register toward the slices, bits 8k+7 to 8k for slice k
    always @(posedge clk) begin
        if (!rst_n) begin
            wake_in <= 48'd0;
        end else if (isolated) begin
            wake_in <= 48'd0;
        end else begin
            wake_in <= wake_any;
        end
    end

endmodule
