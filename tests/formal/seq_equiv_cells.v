// Macro box for the sequential miter

// Keep the macro as a box; the miter takes its pins to the top. The gate rewrite adds
// clk_enable, high at the core edges that reach the macro.
(* blackbox *)
module fakeram7_256x256 (
    output wire [255:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         clk_enable,
    input  wire         ce_in
);
endmodule
