// Reset synchronizer

module dpd_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    // Sample the pin in two stages; the scan flops have no asynchronous reset, so the
    // reset is held as a level and every register uses it synchronously.
    always @(posedge clk) begin
        stage1 <= rst_pin_n;
        stage2 <= stage1;
    end

    assign rst_n = stage2;

endmodule
