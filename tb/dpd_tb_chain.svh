// Flit chain: western neighbour and eastern checker

    typedef struct {
        logic [39:0] flit;
        longint      edge_in;
    } passing_t;

    // Western neighbour: 0 quiet, 1 random, 2 a flit every cycle
    int          west_mode = 0;
    int          west_density = 96;
    logic [31:0] west_lfsr = 32'h1234_5678;
    longint      west_sequence = 0;
    longint      west_sent = 0;
    longint      west_last_edge = 0;
    passing_t    passing[$];

    // Chain reset windows as edges: first edge with the pin low, first with it high
    longint chain_fall[$];
    longint chain_rise[$];

    // Eastern checker state
    int     local_index = 0;
    longint local_seen = 0;
    longint passed = 0;
    longint last_local_edge = 0;
    longint optional_skipped = 0;
    longint local_edge [0:16383];

    initial begin
        for (int k = 0; k < 16384; k++)
            local_edge[k] = 0;
    end
    int     max_latency = 0;
    longint checker_from = 5;

    // Free group state: flags reported and raised so far, and the flits that carry them
    logic [7:0] free_reported = 8'd0;
    logic [7:0] free_raised = 8'd0;
    int         free_reported_count [8] = '{default: 0};
    int         free_raised_count [8] = '{default: 0};
    int         free_reported_flits = 0;
    int         free_raised_flits = 0;
    string      free_reported_text = "";
    string      free_raised_text = "";
    int         free_groups = 0;
    int         free_groups_moved = 0;
    int         free_flit_shift = 0;

    function automatic logic [31:0] lfsr_next(logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    // Make every western flit unique, most of them of type 3, which no engine sends
    function automatic logic [39:0] west_flit(longint number);
        logic [1:0] kind;
        kind = number[1:0] == 2'd0 ? 2'(number[3:2] % 3) : 2'd3;
        return {kind, 2'(number[5:4]), 12'(number * 37), 24'(number)};
    endfunction

    function automatic int chain_class(longint sampled);
        for (int k = 0; k < chain_fall.size(); k++) begin
            longint rise;
            rise = k < chain_rise.size() ? chain_rise[k] : 64'h7FFF_FFFF_FFFF;
            if (sampled >= chain_fall[k] && sampled <= rise + 2)
                return sampled <= chain_fall[k] + 1 ? OPTIONAL : BLOCKED;
        end
        return NORMAL;
    endfunction

    // The output must stay low from the fourth edge after the fall to the fourth after the rise
    function automatic bit chain_quiet(longint observed);
        for (int k = 0; k < chain_fall.size(); k++) begin
            longint rise;
            rise = k < chain_rise.size() ? chain_rise[k] : 64'h7FFF_FFFF_FFFF;
            if (observed >= chain_fall[k] + 4 && observed <= rise + 3)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic string flit_text(logic [39:0] flit);
        case (flit[39:38])
            2'd0: return $sformatf("cell copy %0d row %0d col %0d disparity %0d confidence %0d edge %0d (%010h)",
                                   flit[37:36], flit[35:27], flit[26:19], $signed(flit[18:9]),
                                   flit[8:1], flit[0], flit);
            2'd1: return $sformatf("window copy %0d index %0d disparity %0d weight %0d (%010h)",
                                   flit[37:36], flit[35:33], $signed(flit[32:24]), flit[23:0], flit);
            2'd2: return $sformatf("frame-end copy %0d count %0d flags %02h (%010h)",
                                   flit[37:36], flit[35:20], flit[7:0], flit);
            default: return $sformatf("type 3 (%010h)", flit);
        endcase
    endfunction

    // Drive the western neighbour
    always @(negedge core_clk) begin
        logic send;
        west_lfsr = lfsr_next(west_lfsr);
        send = west_mode == 2 || (west_mode == 1 && int'(west_lfsr[7:0]) < west_density);
        if (send) begin
            passing_t entry;
            entry.flit = west_flit(west_sequence);
            entry.edge_in = core_edge + 1;
            west_sequence = west_sequence + 1;
            west_sent = west_sent + 1;
            west_last_edge = entry.edge_in;
            chain_in_valid = 1'b1;
            chain_in_flit = entry.flit;
            passing.push_back(entry);
        end else begin
            chain_in_valid = 1'b0;
            chain_in_flit = {west_lfsr, west_lfsr[15:8]};
        end
    end

    // A frame-end flit whose flags may move within its group. Bits 63:56 of the entry give the
    // flags that may appear in it, bits 71:64 those raised by its own frame outside the free
    // window, which must appear, and bit 49 closes the group.
    function automatic void check_free(logic [39:0] flit, logic [71:0] entry);
        logic [7:0] allowed;
        logic [7:0] required;
        allowed = entry[63:56];
        required = entry[71:64];
        if ((flit[7:0] & ~allowed) != 8'd0)
            fail($sformatf("local flit %0d: %s reports flags %02h, which may not appear in this frame of its group",
                           local_index, flit_text(flit), flit[7:0] & ~allowed));
        if ((flit[7:0] & required) != required)
            fail($sformatf("local flit %0d: %s lacks flags %02h raised by its own frame", local_index,
                           flit_text(flit), required & ~flit[7:0]));
        free_reported = free_reported | flit[7:0];
        free_raised = free_raised | entry[7:0];
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            free_reported_count[bit_index] += int'(flit[bit_index]);
            free_raised_count[bit_index] += int'(entry[bit_index]);
        end
        free_reported_flits += int'(flit[7:0] != 8'd0);
        free_raised_flits += int'(entry[7:0] != 8'd0);
        free_reported_text = {free_reported_text, $sformatf(" %02h", flit[7:0])};
        free_raised_text = {free_raised_text, $sformatf(" %02h", entry[7:0])};
        if (!entry[49])
            return;

        // close the group: every flag raised is reported, and no flag more often than raised
        if (free_reported != free_raised)
            fail($sformatf("free group ending at frame count %0d: flags %02h reported, %02h raised",
                           flit[35:20], free_reported, free_raised));
        for (int bit_index = 0; bit_index < 8; bit_index++)
            if (free_reported_count[bit_index] > free_raised_count[bit_index])
                fail($sformatf("free group ending at frame count %0d: flag %0d in %0d frame-end flits, raised in %0d frames",
                               flit[35:20], bit_index, free_reported_count[bit_index],
                               free_raised_count[bit_index]));
        note($sformatf("free group ending at frame count %0d: flags%s reported, the model gives%s",
                       flit[35:20], free_reported_text, free_raised_text));
        free_groups = free_groups + 1;
        if (free_reported_text != free_raised_text)
            free_groups_moved = free_groups_moved + 1;
        free_flit_shift = free_flit_shift + free_reported_flits - free_raised_flits;
        free_reported = 8'd0;
        free_raised = 8'd0;
        free_reported_count = '{default: 0};
        free_raised_count = '{default: 0};
        free_reported_flits = 0;
        free_raised_flits = 0;
        free_reported_text = "";
        free_raised_text = "";
    endfunction

    // Compare one local flit with the expected stream
    function automatic void check_local(logic [39:0] flit, longint observed);
        while (1) begin
            logic [71:0] entry;
            if (local_index >= expect_total) begin
                fail($sformatf("unexpected local flit %s", flit_text(flit)));
                return;
            end
            entry = expect_mem[local_index + 1];
            if (entry[48] ? flit[39:8] == entry[39:8] : flit == entry[39:0]) begin
                if (entry[48])
                    check_free(flit, entry);
                local_edge[local_index] = observed;
                local_index = local_index + 1;
                local_seen = local_seen + 1;
                last_local_edge = observed;
                return;
            end
            if (entry[40]) begin
                // the optional tail of one frame was not sent: skip it and try again
                logic [6:0] group;
                group = entry[47:41];
                while (local_index < expect_total && expect_mem[local_index + 1][40]
                       && expect_mem[local_index + 1][47:41] == group) begin
                    local_index = local_index + 1;
                    optional_skipped = optional_skipped + 1;
                end
                continue;
            end
            fail($sformatf("local flit %0d: expected %s, seen %s", local_index,
                           flit_text(entry[39:0]), flit_text(flit)));
            local_index = local_index + 1;
            return;
        end
    endfunction

    // Check every flit at the eastern neighbour's sampling edge
    always @(negedge core_clk) begin
        longint observed;
        observed = core_edge + 1;
        if (observed >= checker_from) begin
            if (chain_out_valid && chain_quiet(observed))
                fail($sformatf("chain_out_valid high while the chain port is closed (%s)",
                               flit_text(chain_out_flit)));
            if (chain_out_valid) begin
                int found;
                found = -1;
                for (int k = 0; k < passing.size() && k < 8; k++)
                    if (found < 0 && passing[k].flit == chain_out_flit)
                        found = k;
                if (found >= 0) begin
                    int latency;
                    latency = int'(observed - passing[found].edge_in);
                    if (chain_class(passing[found].edge_in) == BLOCKED)
                        fail($sformatf("flit sampled at edge %0d while the chain port was closed came through",
                                       passing[found].edge_in));
                    if (latency != 2)
                        fail($sformatf("pass-through latency %0d for %s", latency,
                                       flit_text(chain_out_flit)));
                    if (latency > max_latency)
                        max_latency = latency;
                    for (int k = 0; k < found; k++) begin
                        if (chain_class(passing[0].edge_in) == NORMAL)
                            fail($sformatf("pass-through flit %s from edge %0d lost",
                                           flit_text(passing[0].flit), passing[0].edge_in));
                        void'(passing.pop_front());
                    end
                    void'(passing.pop_front());
                    passed = passed + 1;
                end else begin
                    check_local(chain_out_flit, observed);
                end
            end

            // retire western flits that never arrived
            while (passing.size() > 0 && passing[0].edge_in + 8 < observed) begin
                if (chain_class(passing[0].edge_in) == NORMAL)
                    fail($sformatf("pass-through flit %s from edge %0d lost",
                                   flit_text(passing[0].flit), passing[0].edge_in));
                void'(passing.pop_front());
            end
        end
    end

    // Wait for every expected flit of a frame
    task automatic wait_frame_flits(int index, longint limit = 400000);
        longint deadline;
        deadline = core_edge + limit;
        while (local_index < expect_end(index) && core_edge < deadline)
            @(negedge core_clk);
        if (local_index < expect_end(index))
            fail($sformatf("frame %0d: %0d of its %0d flits seen before the time-out, next %s",
                           index, local_index - expect_start(index),
                           expect_end(index) - expect_start(index),
                           flit_text(expect_mem[local_index + 1][39:0])));
    endtask

    // Close a frame that a core reset cut: no flit of it may come later
    task automatic close_frame(int index);
        @(posedge core_clk);
        while (local_index < expect_end(index)) begin
            if (!expect_mem[local_index + 1][40]) begin
                fail($sformatf("frame %0d: flit %s missing when the core reset ended it",
                               index, flit_text(expect_mem[local_index + 1][39:0])));
            end
            local_index = local_index + 1;
            optional_skipped = optional_skipped + 1;
        end
    endtask

    // Let the chain drain, then account for every flit
    task automatic chain_final();
        west_mode = 0;
        wait_cycles(600);
        while (local_index < expect_total && expect_mem[local_index + 1][40]) begin
            local_index = local_index + 1;
            optional_skipped = optional_skipped + 1;
        end
        if (local_index < expect_total)
            fail($sformatf("%0d expected local flits never came, first %s", expect_total - local_index,
                           flit_text(expect_mem[local_index + 1][39:0])));
        while (passing.size() > 0) begin
            if (chain_class(passing[0].edge_in) == NORMAL)
                fail($sformatf("pass-through flit %s lost", flit_text(passing[0].flit)));
            void'(passing.pop_front());
        end
        note($sformatf("chain: %0d local flits (%0d optional ones not sent) and %0d pass-through flits checked, largest latency %0d",
                       local_seen, optional_skipped, passed, max_latency));
        if (free_groups > 0)
            note($sformatf("chain: %0d free groups checked, %0d of them reported otherwise than the model",
                           free_groups, free_groups_moved));
    endtask
