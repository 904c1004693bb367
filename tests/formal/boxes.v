// Cell stand-ins for the miters

// Give free read data, since no compared output depends on the line or sum memories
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

// Pass the clock on. No register in the cone of a compared output sits behind a gate, and
// the miter steps every register on each cycle anyway.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);
    assign GCLK = CLK;
endmodule
