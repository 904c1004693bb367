// Four-state reset check

`timescale 1ns/1ps

module xreset_tb;

    localparam real CORE_HALF = 0.4545;
    localparam real RING_HALF = 5.0;
    localparam int  WATCH_CYCLES = 400;

    reg         core_clk = 1'b0;
    reg         ring_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         chain_rst_n = 1'b0;
    reg         ring_rst_n = 1'b0;
    reg         pix_valid = 1'b0;
    reg  [7:0]  pix_left = 8'd0;
    reg  [7:0]  pix_right = 8'd0;
    reg         pix_sof = 1'b0;
    reg         pix_sol = 1'b0;
    reg         pix_eol = 1'b0;
    reg         pix_eof = 1'b0;
    reg         chain_in_valid = 1'b0;
    reg  [39:0] chain_in_flit = 40'd0;
    reg         ring_in_valid = 1'b0;
    reg  [47:0] ring_in_data = 48'd0;
    reg         scan_en = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire        chain_out_valid;
    wire [39:0] chain_out_flit;
    wire        ring_out_valid;
    wire [47:0] ring_out_data;
    wire [7:0]  scan_out;
    integer     failures = 0;
    integer     cycle;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    dpd dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .chain_rst_n    (chain_rst_n),
        .ring_rst_n     (ring_rst_n),
        .pix_valid      (pix_valid),
        .pix_left       (pix_left),
        .pix_right      (pix_right),
        .pix_sof        (pix_sof),
        .pix_sol        (pix_sol),
        .pix_eol        (pix_eol),
        .pix_eof        (pix_eof),
        .chain_in_valid (chain_in_valid),
        .chain_in_flit  (chain_in_flit),
        .chain_out_valid(chain_out_valid),
        .chain_out_flit (chain_out_flit),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Hold every reset for its minimum length plus the synchronizer delay
    initial begin
        $display("xreset: resets low from an unknown start");
        repeat (6) @(posedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        chain_rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        $display("xreset: resets released at %0t", $time);
        repeat (4) @(posedge ring_clk);
        $display("xreset: watching control outputs for %0d core cycles", WATCH_CYCLES);
        for (cycle = 0; cycle < WATCH_CYCLES; cycle = cycle + 1) begin
            @(posedge core_clk);
            #0.1;
            if ($isunknown(chain_out_valid)) begin
                $display("xreset: chain_out_valid unknown at %0t", $time);
                failures = failures + 1;
            end
            if ($isunknown(ring_out_valid)) begin
                $display("xreset: ring_out_valid unknown at %0t", $time);
                failures = failures + 1;
            end
            if ($isunknown(scan_out)) begin
                $display("xreset: scan_out unknown at %0t", $time);
                failures = failures + 1;
            end
            if (chain_out_valid === 1'b1 || ring_out_valid === 1'b1) begin
                $display("xreset: output valid with no traffic at %0t", $time);
                failures = failures + 1;
            end
        end
        if (failures == 0)
            $display("XRESET PASS");
        else
            $error("XRESET FAIL: %0d unknown or spurious control outputs", failures);
        $finish;
    end

endmodule
