// SRAM wrapper

module dpd_sram (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    // Keep the macro idle during scan shift, so the write-data hold multicycle holds in both modes
    wire access = ce & ~scan_en;

    fakeram7_256x256 u_ram (
        .clk    (clk),
        .ce_in  (access),
        .we_in  (we),
        .addr_in(addr),
        .wd_in  (wdata),
        .rd_out (rdata)
    );

endmodule
