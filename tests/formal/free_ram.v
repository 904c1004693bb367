// Free read data for the cell-sum memories

// The floor proof follows only when the sums and the texture move, not their values
module fakeram7_256x256 (
    output wire [255:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);
    assign rd_out = $anyseq;
endmodule
