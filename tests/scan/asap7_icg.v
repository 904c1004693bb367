// ASAP7 integrated clock gates

// Open the enable latch while the clock is low and gate the clock with it
module asap7_icg_latch (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule

// Name every drive strength of both threshold flavours
module ICGx1_ASAP7_75t_L        (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx2_ASAP7_75t_L        (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx2p67DC_ASAP7_75t_L   (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx3_ASAP7_75t_L        (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx4DC_ASAP7_75t_L      (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx4_ASAP7_75t_L        (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx5_ASAP7_75t_L        (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx5p33DC_ASAP7_75t_L   (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx6p67DC_ASAP7_75t_L   (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx8DC_ASAP7_75t_L      (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx1_ASAP7_75t_SL       (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx2_ASAP7_75t_SL       (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx2p67DC_ASAP7_75t_SL  (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx3_ASAP7_75t_SL       (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx4DC_ASAP7_75t_SL     (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx4_ASAP7_75t_SL       (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx5_ASAP7_75t_SL       (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx5p33DC_ASAP7_75t_SL  (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx6p67DC_ASAP7_75t_SL  (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
module ICGx8DC_ASAP7_75t_SL     (input wire CLK, input wire ENA, input wire SE, output wire GCLK); asap7_icg_latch gate (.*); endmodule
