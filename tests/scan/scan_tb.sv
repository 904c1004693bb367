// Scan shift testbench of the dpd netlist

`timescale 1ns/1ps

module scan_tb;

    // Chain lengths, polarities, clocks and SRAM enables of this netlist
    `include "scan_netlist.svh"

    localparam real HALF_PERIOD = 5.0;
    localparam real START = 20.0;
    localparam real RING_OFFSET = 2.5;
    localparam int  WALK = 64;
    localparam int  PATTERN = 2 * WALK + LONGEST;
    localparam int  SHIFTS = LONGEST + PATTERN;
    localparam int  REPORTED = 5;

    logic              core_clk = 1'b0;
    logic              ring_clk = 1'b0;
    logic              scan_en = 1'b0;
    logic [CHAINS-1:0] core_in = '0;
    logic [CHAINS-1:0] ring_in = '0;
    wire  [CHAINS-1:0] scan_in = (core_in & ~RING_MASK) | (ring_in & RING_MASK);
    wire  [CHAINS-1:0] scan_out;
    wire               chain_out_valid;
    wire  [39:0]       chain_out_flit;
    wire               ring_out_valid;
    wire  [47:0]       ring_out_data;

    // Hold the resets deasserted, as a tester does through shift. They reach only the
    // synchronizers' D inputs, which scan_en deselects, so shift never depends on them.
    dpd dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (1'b1),
        .chain_rst_n    (1'b1),
        .ring_rst_n     (1'b1),
        .pix_valid      (1'b0),
        .pix_left       (8'd0),
        .pix_right      (8'd0),
        .pix_sof        (1'b0),
        .pix_sol        (1'b0),
        .pix_eol        (1'b0),
        .pix_eof        (1'b0),
        .chain_in_valid (1'b0),
        .chain_in_flit  (40'd0),
        .chain_out_valid(chain_out_valid),
        .chain_out_flit (chain_out_flit),
        .ring_in_valid  (1'b0),
        .ring_in_data   (48'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Raise scan_en with both clocks low, so that every clock gate latch opens before the first edge
    initial begin
        #(START / 2) scan_en = 1'b1;
        #(START / 2);
        forever #(HALF_PERIOD) core_clk = ~core_clk;
    end

    initial begin
        #(START + RING_OFFSET);
        forever #(HALF_PERIOD) ring_clk = ~ring_clk;
    end

    // Build each chain's pattern: a walking 1, a walking 0, then a pseudo-random run
    bit pattern  [CHAINS][PATTERN];
    bit observed [CHAINS][SHIFTS + 1];
    int shifted  [CHAINS];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [31:0] lfsr;
            lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
            for (int k = 0; k < PATTERN; k++) begin
                if (k < WALK)
                    pattern[chain][k] = (k == WALK / 2);
                else if (k < 2 * WALK)
                    pattern[chain][k] = (k != WALK + WALK / 2);
                else begin
                    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                    pattern[chain][k] = lfsr[0];
                end
            end
            shifted[chain] = 0;
        end
        core_in = '0;
        ring_in = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            core_in[chain] = pattern[chain][0];
            ring_in[chain] = pattern[chain][0];
        end
    end

    // After shift k, record scan_out and present pattern bit k for the next edge
    task automatic step(bit ring);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (ON_RING[chain] != ring || shifted[chain] >= SHIFTS)
                continue;
            shifted[chain]++;
            observed[chain][shifted[chain]] = scan_out[chain];
            if (ring)
                ring_in[chain] = shifted[chain] < PATTERN ? pattern[chain][shifted[chain]] : 1'b0;
            else
                core_in[chain] = shifted[chain] < PATTERN ? pattern[chain][shifted[chain]] : 1'b0;
        end
    endtask

    int core_edges = 0;

    always @(negedge core_clk) begin
        step(1'b0);
        core_edges++;
        if (core_edges % 1000 == 0)
            $display("scan_tb: shift %0d of %0d", core_edges, SHIFTS);
    end

    always @(negedge ring_clk)
        step(1'b1);

    // Watch every SRAM enable at both core clock edges
    int sram_hits [SRAMS];
    longint sram_samples = 0;

    initial
        for (int index = 0; index < SRAMS; index++)
            sram_hits[index] = 0;

    always @(posedge core_clk or negedge core_clk) begin
        sram_samples++;
        for (int index = 0; index < SRAMS; index++)
            if (scan_en && sram_ce[index]) begin
                if (sram_hits[index] == 0)
                    $display("scan_tb: %s ce_in high during shift at %0t", sram_name(index), $time);
                sram_hits[index]++;
            end
    end

    // Stop a run whose clocks or counters hang
    initial begin
        #(START + RING_OFFSET + (SHIFTS + 4) * 2 * HALF_PERIOD);
        $fatal(1, "scan shift did not finish");
    end

    // Count the bits of one chain's output that differ from the pattern delayed by length
    function automatic int mismatches(int chain, int length, bit flip);
        int count;
        count = 0;
        for (int k = 0; k < PATTERN; k++)
            if (length + k > SHIFTS || observed[chain][length + k] != (pattern[chain][k] ^ flip))
                count++;
        return count;
    endfunction

    function automatic string polarity(bit flip);
        return flip ? "inverted" : "true";
    endfunction

    // Compare every chain once all shifts are done
    initial begin
        int failed;
        int hit_srams;
        failed = 0;
        hit_srams = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            wait (shifted[chain] == SHIFTS);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int errors;
            int shown;
            errors = mismatches(chain, LENGTH[chain], INVERTED[chain]);
            shown = 0;
            $display("scan_tb: chain %0d: %0d flops on %s, %0d bits after %0d shifts, %s, %0d mismatches",
                     chain, LENGTH[chain], ON_RING[chain] ? "ring_clk" : "core_clk", PATTERN,
                     LENGTH[chain], polarity(INVERTED[chain]), errors);
            if (errors == 0)
                continue;
            failed++;
            for (int k = 0; k < PATTERN && shown < REPORTED; k++)
                if (observed[chain][LENGTH[chain] + k] != (pattern[chain][k] ^ INVERTED[chain])) begin
                    $display("scan_tb:   shift %0d: scan_out[%0d] = %0d, expected %0d",
                             LENGTH[chain] + k, chain, observed[chain][LENGTH[chain] + k],
                             pattern[chain][k] ^ INVERTED[chain]);
                    shown++;
                end

            // Look for the length and polarity at which the pattern does come out
            begin
                int best;
                int best_length;
                bit best_flip;
                best = PATTERN + 1;
                best_length = -1;
                best_flip = 1'b0;
                for (int length = 0; length <= LONGEST + WALK; length++)
                    for (int flip = 0; flip < 2; flip++) begin
                        int count;
                        count = mismatches(chain, length, flip[0]);
                        if (count < best) begin
                            best = count;
                            best_length = length;
                            best_flip = flip[0];
                        end
                    end
                if (best * 4 < PATTERN)
                    $display("scan_tb:   the pattern comes out after %0d shifts, %s, with %0d mismatches",
                             best_length, polarity(best_flip), best);
                else
                    $display("scan_tb:   the pattern comes out after no length from 0 to %0d",
                             LONGEST + WALK);
            end
        end
        for (int index = 0; index < SRAMS; index++)
            if (sram_hits[index] != 0) begin
                $display("scan_tb: %s: ce_in high at %0d of %0d core clock edges", sram_name(index),
                         sram_hits[index], sram_samples);
                hit_srams++;
            end
        $display("scan_tb: %0d SRAMs watched at %0d core clock edges, %0d with ce_in high during shift",
                 SRAMS, sram_samples, hit_srams);
        if (failed != 0 || hit_srams != 0 || sram_samples == 0) begin
            $display("scan_tb: FAIL, %0d chains and %0d SRAMs", failed, hit_srams);
            $fatal(1, "scan shift failed");
        end
        $display("scan_tb: PASS");
        $finish;
    end

endmodule
