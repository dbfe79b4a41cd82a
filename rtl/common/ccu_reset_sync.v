// Reset synchronizer

module ccu_reset_sync (
    input  wire clk,
    input  wire test_mode,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg meta;
    reg sync;

    // assert at once, release after two edges
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta <= 1'b0;
            sync <= 1'b0;
        end else begin
            meta <= 1'b1;
            sync <= meta;
        end
    end

    // hand the pin straight through in test mode
    assign rst_n_out = test_mode ? rst_n_in : sync;

endmodule
