// Flit chain testbench

`timescale 1ns/100fs

module chain_tb;

    localparam real CORE_HALF = 0.4545;
    localparam int  DEPTH = 16;

    reg         clk = 1'b0;
    reg         chain_pin_n = 1'b0;
    reg         core_pin_n = 1'b0;
    reg         chain_in_valid = 1'b0;
    reg  [39:0] chain_in_flit = 40'd0;
    reg         local_valid = 1'b0;
    reg  [39:0] local_flit = 40'd0;
    wire        chain_out_valid;
    wire [39:0] chain_out_flit;
    wire        overflow_event;
    wire        overflow_sticky;
    wire [15:0] overflow_count;
    wire        chain_rst_n;
    wire        core_rst_n;

    always #(CORE_HALF) clk = ~clk;

    dpd_reset_sync u_chain_reset (
        .clk      (clk),
        .rst_pin_n(chain_pin_n),
        .rst_n    (chain_rst_n)
    );

    dpd_reset_sync u_core_reset (
        .clk      (clk),
        .rst_pin_n(core_pin_n),
        .rst_n    (core_rst_n)
    );

    dpd_chain dut (
        .clk            (clk),
        .chain_rst_n    (chain_rst_n),
        .core_rst_n     (core_rst_n),
        .chain_in_valid (chain_in_valid),
        .chain_in_flit  (chain_in_flit),
        .local_valid    (local_valid),
        .local_flit     (local_flit),
        .chain_out_valid(chain_out_valid),
        .chain_out_flit (chain_out_flit),
        .overflow_event (overflow_event),
        .overflow_sticky(overflow_sticky),
        .overflow_count (overflow_count)
    );

    // Scoreboard state, updated at every rising edge from the values before it
    integer     failures = 0;
    longint     edge_count = 0;
    bit         pass_taken [0:1];
    bit [39:0]  pass_value [0:1];
    bit         chain_live [0:1];
    bit         core_live_previous = 1'b0;
    int         count_previous = 0;
    bit [39:0]  waiting [$];
    longint     pass_sent = 0;
    longint     local_sent = 0;
    longint     local_dropped = 0;
    longint     pass_lost = 0;
    longint     local_flushed = 0;

    // Spread flits over the 40-bit space, tagged by source
    function automatic bit [39:0] make_flit(input bit from_west, input int serial);
        make_flit = {from_west, 7'd0, serial[31:0]} ^ {8'd0, serial[15:0], serial[15:0]};
    endfunction

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= 20)
            $display("chain: FAIL at edge %0d: %s", edge_count, message);
    endtask

    always @(posedge clk) begin
        int count_now;
        bit expect_drop;
        edge_count = edge_count + 1;

        // East output, loaded at the previous edge
        if (!chain_live[0]) begin
            if (chain_out_valid)
                fail("chain_out_valid high after a chain reset edge");
            if (pass_taken[1])
                pass_lost = pass_lost + 1;
        end else if (pass_taken[1]) begin
            if (!chain_out_valid)
                fail("pass-through flit missing two edges after it was taken");
            else if (chain_out_flit !== pass_value[1])
                fail($sformatf("pass-through flit %h, expected %h", chain_out_flit, pass_value[1]));
            pass_sent = pass_sent + 1;
        end else if (chain_out_valid) begin
            if (waiting.size() == 0)
                fail($sformatf("unexpected local flit %h", chain_out_flit));
            else begin
                if (chain_out_flit !== waiting[0])
                    fail($sformatf("local flit %h out of order, expected %h", chain_out_flit, waiting[0]));
                void'(waiting.pop_front());
                local_sent = local_sent + 1;
            end
        end else if (chain_live[1] && core_live_previous && count_previous > 0) begin
            fail("output idle while a local flit waited");
        end

        // FIFO contents before this edge
        count_now = waiting.size();
        if (!core_rst_n) begin
            local_flushed = local_flushed + waiting.size();
            waiting.delete();
            local_dropped = 0;
            if (overflow_event)
                fail("overflow_event during core reset");
        end else begin
            expect_drop = local_valid && (count_now == DEPTH);
            if (overflow_event !== expect_drop)
                fail($sformatf("overflow_event %b with %0d flits waiting", overflow_event, count_now));
            if (local_valid && !expect_drop)
                waiting.push_back(local_flit);
            if (expect_drop)
                local_dropped = local_dropped + 1;
        end
        count_previous = count_now;
        core_live_previous = core_rst_n;

        // Pass-through pipeline
        pass_taken[1] = pass_taken[0];
        pass_value[1] = pass_value[0];
        pass_taken[0] = chain_live[0] && chain_rst_n && chain_in_valid;
        pass_value[0] = chain_in_flit;
        chain_live[1] = chain_live[0];
        chain_live[0] = chain_rst_n;
    end

    // Traffic source, driven between edges
    int west_serial = 0;
    int local_serial = 0;

    task automatic traffic(input int cycles, input int west_percent, input int local_percent);
        repeat (cycles) begin
            @(negedge clk);
            chain_in_valid = ($urandom_range(99) < west_percent);
            chain_in_flit = chain_in_valid ? make_flit(1'b1, west_serial) : 40'hx;
            if (chain_in_valid)
                west_serial = west_serial + 1;
            local_valid = ($urandom_range(99) < local_percent);
            local_flit = local_valid ? make_flit(1'b0, local_serial) : 40'hx;
            if (local_valid)
                local_serial = local_serial + 1;
        end
    endtask

    task automatic idle(input int cycles);
        traffic(cycles, 0, 0);
    endtask

    task automatic expect_counters(input string phase, input int dropped);
        if (overflow_count !== dropped[15:0])
            fail($sformatf("%s: overflow_count %0d, expected %0d", phase, overflow_count, dropped[15:0]));
        if (overflow_sticky !== (dropped != 0))
            fail($sformatf("%s: overflow_sticky %b", phase, overflow_sticky));
    endtask

    // Reopening edge after a chain reset: low until the fourth edge, and a flit
    // sampled at the fourth edge is taken
    task automatic reopen_check();
        bit [39:0] marked;
        bit [39:0] early;
        longint release_edge;
        int seen = 0;
        @(negedge clk);
        chain_pin_n = 1'b0;
        chain_in_valid = 1'b0;
        local_valid = 1'b0;
        repeat (4) @(negedge clk);
        chain_pin_n = 1'b1;
        release_edge = edge_count;
        for (int k = 1; k <= 10; k = k + 1) begin
            chain_in_valid = (k >= 3 && k <= 6);
            chain_in_flit = make_flit(1'b1, west_serial);
            if (k == 3)
                early = chain_in_flit;
            if (k == 4)
                marked = chain_in_flit;
            west_serial = west_serial + 1;
            @(negedge clk);
            if (k <= 3 && chain_out_valid)
                fail($sformatf("chain_out_valid high after edge %0d after release", k));
            if (chain_out_valid && chain_out_flit === marked)
                seen = 1;
            if (chain_out_valid && chain_out_flit === early)
                fail("flit sampled at the third edge after release was taken");
        end
        chain_in_valid = 1'b0;
        if (!seen)
            fail("flit sampled at the fourth edge after release was not taken");
        $display("chain: reopen after chain reset checked (release at edge %0d)", release_edge);
    endtask

    int base_dropped;

    initial begin
        $display("chain: reset");
        repeat (6) @(negedge clk);
        core_pin_n = 1'b1;
        chain_pin_n = 1'b1;
        repeat (6) @(negedge clk);

        $display("chain: random traffic with pass-through priority");
        traffic(3000, 50, 25);
        idle(40);
        expect_counters("random", local_dropped);

        $display("chain: chain reset release with local flits waiting");
        traffic(8, 100, 100);
        reopen_check();
        idle(40);
        if (waiting.size() != 0)
            fail("local flits still waiting after the chain reset");

        $display("chain: overflow with saturated pass-through");
        base_dropped = local_dropped;
        traffic(1, 100, 0);
        for (int k = 0; k < 20; k = k + 1)
            traffic(1, 100, 100);
        traffic(4, 100, 0);
        if (local_dropped - base_dropped != 4)
            fail($sformatf("%0d flits dropped, expected 4", local_dropped - base_dropped));
        expect_counters("overflow", local_dropped);
        idle(40);
        if (local_sent == 0 || waiting.size() != 0)
            fail("FIFO did not drain after overflow");

        $display("chain: core reset alone while pass-through flows");
        traffic(60, 100, 60);
        traffic(20, 60, 60);
        @(negedge clk);
        core_pin_n = 1'b0;
        traffic(4, 70, 50);
        @(negedge clk);
        core_pin_n = 1'b1;
        traffic(300, 70, 20);
        idle(40);
        if (local_flushed == 0)
            fail("core reset emptied no flits, the case was not reached");
        expect_counters("core reset", local_dropped);

        $display("chain: chain reset alone mid-traffic");
        traffic(50, 80, 40);
        @(negedge clk);
        chain_pin_n = 1'b0;
        traffic(4, 80, 40);
        @(negedge clk);
        chain_pin_n = 1'b1;
        traffic(300, 60, 20);
        idle(40);
        if (pass_lost == 0)
            fail("chain reset lost no pass-through flit, the case was not reached");

        $display("chain: overflow count wrap");
        @(negedge clk);
        core_pin_n = 1'b0;
        idle(4);
        core_pin_n = 1'b1;
        idle(4);
        traffic(65536 + DEPTH + 7, 100, 100);
        traffic(4, 100, 0);
        if (local_dropped != 65536 + 7)
            fail($sformatf("%0d flits dropped, expected %0d", local_dropped, 65536 + 7));
        expect_counters("wrap", 7);
        idle(40);

        $display("chain: %0d pass-through, %0d local sent, %0d lost in chain reset, %0d emptied by core reset",
                 pass_sent, local_sent, pass_lost, local_flushed);
        if (failures == 0) begin
            $display("CHAIN PASS");
            $finish;
        end else begin
            $fatal(1, "CHAIN FAIL: %0d errors", failures);
        end
    end

endmodule
