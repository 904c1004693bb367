// Finalizer unit testbench

module finalizer_bench #(
    parameter SHIFTS = 32
) (
    output reg done,
    output int failures
);

    localparam BEATS = SHIFTS / 2;
    localparam MAX_SUM = 12288;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         sum_valid = 1'b0;
    reg  [3:0]  sum_beat = 4'd0;
    reg         sum_last = 1'b0;
    reg  [27:0] sum_pair = 28'd0;
    reg  [15:0] sum_texture = 16'd0;
    reg  [7:0]  sum_col = 8'd0;
    reg  [8:0]  sum_row = 9'd0;
    reg         sum_frame_end = 1'b0;
    reg         sum_frame_abort = 1'b0;
    reg  [7:0]  cfg_gain = 8'd0;
    reg  [3:0]  cfg_shift = 4'd0;
    reg  [15:0] cfg_floor = 16'd0;
    wire        cell_valid;
    wire [8:0]  cell_row;
    wire [7:0]  cell_col;
    wire [9:0]  cell_disparity;
    wire [7:0]  cell_confidence;
    wire        cell_edge;
    wire        cell_frame_end;
    wire        cell_frame_abort;
    wire        cell_done;

    // Test enable of the clock gates, held low as in function. Only a unit with gates
    // has the port (SCAN_EN_PORT).
    reg scan_en = 1'b0;

    always #5 clk = ~clk;

    dpd_finalizer #(.SHIFTS(SHIFTS)) dut (
        .clk             (clk),
        .rst_n           (rst_n),
`ifdef SCAN_EN_PORT
        .scan_en         (scan_en),
`endif
        .sum_valid       (sum_valid),
        .sum_beat        (sum_beat),
        .sum_last        (sum_last),
        .sum_pair        (sum_pair),
        .sum_texture     (sum_texture),
        .sum_col         (sum_col),
        .sum_row         (sum_row),
        .sum_frame_end   (sum_frame_end),
        .sum_frame_abort (sum_frame_abort),
        .cfg_gain        (cfg_gain),
        .cfg_shift       (cfg_shift),
        .cfg_floor       (cfg_floor),
        .cell_valid      (cell_valid),
        .cell_row        (cell_row),
        .cell_col        (cell_col),
        .cell_disparity  (cell_disparity),
        .cell_confidence (cell_confidence),
        .cell_edge       (cell_edge),
        .cell_frame_end  (cell_frame_end),
        .cell_frame_abort(cell_frame_abort),
        .cell_done       (cell_done)
    );

    // Random numbers from a seeded xorshift
    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int pick(input int low, input int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    // Golden model of one cell
    typedef struct {
        int kind;
        int row;
        int col;
        int disparity;
        int confidence;
        int edge_flag;
    } result_t;

    result_t expected[$];
    int      sums[SHIFTS];
    int      errors = 0;
    int      checked = 0;
    int      tokens_checked = 0;
    int      offsets_seen[int];

    function automatic result_t golden(input int texture, input int row, input int col);
        result_t r;
        int best = 0;
        int curvature = 0;
        int offset = 0;
        int cm;
        int c0;
        int cp;
        longint scaled;
        for (int s = 1; s < SHIFTS; s++)
            if (sums[s] < sums[best])
                best = s;
        r.kind = 0;
        r.row = row;
        r.col = col;
        r.edge_flag = (best == 0 || best == SHIFTS - 1) ? 1 : 0;
        if (r.edge_flag == 0) begin
            cm = sums[best - 1];
            c0 = sums[best];
            cp = sums[best + 1];
            curvature = cm + cp - 2 * c0;
            offset = (curvature != 0) ? (8 * (cm - cp)) / curvature : 0;
        end
        r.disparity = 16 * (best - SHIFTS / 2) + offset;
        scaled = (longint'(curvature) * cfg_gain) >>> cfg_shift;
        r.confidence = (scaled > 255) ? 255 : int'(scaled);
        if (r.edge_flag != 0 || texture < cfg_floor)
            r.confidence = 0;
        if (r.edge_flag == 0)
            offsets_seen[offset] = 1;
        return r;
    endfunction

    // Queue stimulus, then drive it from one place
    localparam CELL  = 0;
    localparam END   = 1;
    localparam ABORT = 2;
    localparam IDLE  = 3;

    int plan_kind[$];
    int plan_value[$];
    int plan_sums[$];

    function automatic void add_cell(input int texture, input int row, input int col, input int spacing);
        plan_kind.push_back(CELL);
        plan_value.push_back(texture & 'hffff);
        plan_value.push_back(row & 'h1ff);
        plan_value.push_back(col & 'hff);
        plan_value.push_back(spacing);
        for (int s = 0; s < SHIFTS; s++)
            plan_sums.push_back(sums[s]);
    endfunction

    function automatic void add_token(input int kind);
        if (kind != IDLE)
            plan_kind.push_back(kind);
    endfunction

    function automatic void add_idle(input int cycles);
        plan_kind.push_back(IDLE);
        plan_value.push_back(cycles);
    endfunction

    task automatic play();
        int kind;
        int texture;
        int row;
        int col;
        int spacing;
        result_t r;
        while (plan_kind.size() != 0) begin
            kind = plan_kind.pop_front();
            if (kind == CELL) begin
                texture = plan_value.pop_front();
                row = plan_value.pop_front();
                col = plan_value.pop_front();
                spacing = plan_value.pop_front();
                for (int s = 0; s < SHIFTS; s++)
                    sums[s] = plan_sums.pop_front();
                expected.push_back(golden(texture, row, col));
                for (int b = 0; b < BEATS + (spacing > BEATS ? spacing - BEATS : 0); b++) begin
                    @(negedge clk);
                    sum_valid = (b < BEATS);
                    sum_frame_end = 1'b0;
                    sum_frame_abort = 1'b0;
                    sum_beat = 4'(b);
                    sum_last = (b == BEATS - 1);
                    sum_pair = (b < BEATS) ? {14'(sums[2 * b + 1]), 14'(sums[2 * b])} : 28'(next_random());
                    if (b == BEATS - 1) begin
                        sum_texture = 16'(texture);
                        sum_row = 9'(row);
                        sum_col = 8'(col);
                    end else begin
                        // Hold the texture from the last beat through the next beat 0, as the
                        // accumulator does, which the finalizer's floor_held assertion checks
                        if (b != 0 && b < BEATS)
                            sum_texture = 16'(next_random());
                        sum_row = 9'(next_random());
                        sum_col = 8'(next_random());
                    end
                end
            end else if (kind == IDLE) begin
                repeat (plan_value.pop_front()) begin
                    @(negedge clk);
                    sum_valid = 1'b0;
                    sum_frame_end = 1'b0;
                    sum_frame_abort = 1'b0;
                end
            end else begin
                r.kind = kind;
                r.row = 0;
                r.col = 0;
                r.disparity = 0;
                r.confidence = 0;
                r.edge_flag = 0;
                expected.push_back(r);
                @(negedge clk);
                sum_valid = 1'b0;
                sum_frame_end = (kind == END);
                sum_frame_abort = (kind == ABORT);
            end
        end
        repeat (24) begin
            @(negedge clk);
            sum_valid = 1'b0;
            sum_frame_end = 1'b0;
            sum_frame_abort = 1'b0;
        end
    endtask

`ifdef SCAN_EN_PORT
    // The gated copy clocks the search only in the cycles after a sum beat, and
    // the fit from the end of a cell's search to its last step. The bench keeps
    // its own copy of both enables, made from the sums that it sends, and checks
    // in every cycle that each gated clock rises exactly when its enable was
    // high, so a gate that stays open (or shut) fails here even where the cells
    // come out the same.
    localparam FIT_CYCLES = 9;

    reg  model_pair_valid = 1'b0;
    reg  model_pair_last = 1'b0;
    reg  model_search_done = 1'b0;
    int  model_fit_left = 0;
    wire model_search_enable = model_pair_valid;
    wire model_fit_enable = model_search_done | (model_fit_left != 0);

    always @(posedge clk) begin
        model_pair_valid <= rst_n & sum_valid;
        model_pair_last <= sum_last;
        model_search_done <= rst_n & model_pair_valid & model_pair_last;
        if (!rst_n)
            model_fit_left <= 0;
        else if (model_search_done)
            model_fit_left <= FIT_CYCLES;
        else if (model_fit_left != 0)
            model_fit_left <= model_fit_left - 1;
    end

    bit search_rose = 1'b0;
    bit fit_rose = 1'b0;
    bit search_was_enabled = 1'b0;
    bit fit_was_enabled = 1'b0;
    bit gates_armed = 1'b0;
    int gate_cycles = 0;
    int search_edges = 0;
    int fit_edges = 0;

    always @(posedge dut.search_clk) search_rose = 1'b1;
    always @(posedge dut.fit_clk) fit_rose = 1'b1;

    // Each gated edge falls between two falling edges of the clock, and the
    // enable that it follows is the one held over the low phase before it
    always @(negedge clk) begin
        if (gates_armed) begin
            gate_cycles++;
            search_edges += search_rose;
            fit_edges += fit_rose;
            if (search_rose != search_was_enabled) begin
                errors++;
                if (errors < 20)
                    $display("ERROR: search clock %s in a cycle whose enable was %b", search_rose ? "rose" : "stayed low",
                             search_was_enabled);
            end
            if (fit_rose != fit_was_enabled) begin
                errors++;
                if (errors < 20)
                    $display("ERROR: fit clock %s in a cycle whose enable was %b", fit_rose ? "rose" : "stayed low",
                             fit_was_enabled);
            end
        end
        gates_armed = (rst_n === 1'b1);
        search_rose = 1'b0;
        fit_rose = 1'b0;
        search_was_enabled = model_search_enable;
        fit_was_enabled = model_fit_enable;
    end

    function automatic void report_gates();
        $display("finalizer_tb: SHIFTS %0d: clock gates: search clocked in %0d and fit in %0d of %0d cycles, each as its enable",
                 SHIFTS, search_edges, fit_edges, gate_cycles);
        if (gate_cycles == 0 || search_edges == 0 || fit_edges == 0 ||
            search_edges == gate_cycles || fit_edges == gate_cycles) begin
            errors++;
            $display("ERROR: the gate check saw no closed or no open cycle");
        end
    endfunction
`else
    function automatic void report_gates();
    endfunction
`endif

    // Compare every result and token in order
    always @(posedge clk) begin
        if (rst_n) begin
            if (cell_done !== (sum_valid & sum_last)) begin
                errors++;
                $display("ERROR: cell_done %b differs from the last sum beat %b", cell_done,
                         sum_valid & sum_last);
            end
            if (cell_valid | cell_frame_end | cell_frame_abort) begin
                result_t want;
                int kind;
                kind = cell_valid ? 0 : (cell_frame_end ? 1 : 2);
                if ((cell_valid + cell_frame_end + cell_frame_abort) > 1) begin
                    errors++;
                    $display("ERROR: cell and token in one cycle");
                end
                if (expected.size() == 0) begin
                    errors++;
                    $display("ERROR: unexpected output of kind %0d", kind);
                end else begin
                    want = expected.pop_front();
                    if (want.kind != kind) begin
                        errors++;
                        $display("ERROR: output kind %0d, expected %0d", kind, want.kind);
                    end else if (kind == 0) begin
                        checked++;
                        if ($isunknown({cell_row, cell_col, cell_disparity, cell_confidence, cell_edge}) ||
                            cell_row != 9'(want.row) || cell_col != 8'(want.col) ||
                            int'($signed(cell_disparity)) != want.disparity ||
                            cell_confidence != 8'(want.confidence) || cell_edge != want.edge_flag[0]) begin
                            errors++;
                            if (errors < 20)
                                $display("ERROR: cell (%0d,%0d) got disparity %0d confidence %0d edge %b, expected %0d %0d %0d",
                                         cell_row, cell_col, $signed(cell_disparity), cell_confidence, cell_edge,
                                         want.disparity, want.confidence, want.edge_flag);
                        end
                    end else begin
                        tokens_checked++;
                    end
                end
            end
        end
    end

    // Fill the sums with one of the test shapes
    function automatic void fill_uniform();
        for (int s = 0; s < SHIFTS; s++)
            sums[s] = pick(0, MAX_SUM);
    endfunction

    function automatic void fill_valley(input int centre, input int floor_value, input int slope_max);
        int left_slope;
        int right_slope;
        left_slope = pick(0, slope_max);
        right_slope = pick(0, slope_max);
        for (int s = 0; s < SHIFTS; s++) begin
            int value;
            if (s < centre)
                value = floor_value + (centre - s) * left_slope + pick(0, 3);
            else
                value = floor_value + (s - centre) * right_slope + pick(0, 3);
            sums[s] = (value > MAX_SUM) ? MAX_SUM : value;
        end
    endfunction

    function automatic void fill_flat(input int value);
        for (int s = 0; s < SHIFTS; s++)
            sums[s] = value;
    endfunction

    function automatic void random_cell(input int spacing);
        int shape;
        int position;
        shape = pick(0, 9);
        case (shape)
            0, 1: fill_uniform();
            2, 3, 4: fill_valley(pick(0, SHIFTS - 1), pick(0, 6000), pick(0, 600));
            5: fill_valley(pick(1, SHIFTS - 2), pick(0, 100), pick(0, 12));
            6: begin
                fill_uniform();
                position = pick(0, SHIFTS - 1);
                sums[position] = pick(0, 50);
                sums[pick(0, SHIFTS - 1)] = sums[position];
            end
            7: begin
                fill_valley(pick(1, SHIFTS - 2), pick(0, 3000), pick(1, 400));
                for (int s = 0; s < SHIFTS; s++)
                    if (sums[s] < 3000)
                        sums[s] = sums[s] & ~32'h7;
            end
            8: fill_flat(pick(0, MAX_SUM));
            default: begin
                position = pick(1, SHIFTS - 2);
                fill_flat(MAX_SUM);
                sums[position] = pick(0, 20);
                sums[position - 1] = pick(sums[position], MAX_SUM);
                sums[position + 1] = pick(sums[position], MAX_SUM);
            end
        endcase
        add_cell(pick(0, 65280), pick(0, 510), pick(0, 252), spacing);
    endfunction

    // Fixed corner cases
    function automatic void corner_cells();
        int row;
        row = 0;

        // flat sums give the first shift and an edge
        fill_flat(0);
        add_cell(65280, row, 0, 16);
        fill_flat(MAX_SUM);
        add_cell(65280, row, 1, 16);

        // strict minimum at either end
        fill_flat(500);
        sums[0] = 499;
        add_cell(1000, row, 2, 16);
        fill_flat(500);
        sums[SHIFTS - 1] = 499;
        add_cell(1000, row, 3, 16);

        // ties: first of two equal minima wins, within and across pairs
        for (int s = 1; s < SHIFTS - 2; s++) begin
            fill_flat(4000);
            sums[s] = 100;
            sums[s + 1] = 100;
            sums[s - 1] = 100 + 3 * s;
            add_cell(2000, row, 4 + s, 16);
        end
        for (int s = 1; s < SHIFTS - 3; s++) begin
            fill_flat(4000);
            sums[s] = 100;
            sums[s + 2] = 100;
            add_cell(2000, row, 40 + s, 16);
        end
        fill_flat(4000);
        sums[SHIFTS - 1] = 7;
        sums[0] = 7;
        add_cell(2000, row, 80, 16);
        fill_flat(4000);
        sums[SHIFTS - 2] = 7;
        sums[SHIFTS - 1] = 7;
        add_cell(2000, row, 81, 16);

        // offset +8: right neighbour ties with the minimum
        for (int s = 1; s < SHIFTS - 2; s++) begin
            fill_flat(MAX_SUM);
            sums[s] = 1000;
            sums[s + 1] = 1000;
            sums[s - 1] = 1000 + pick(1, 11288);
            add_cell(3000, 1, s, 16);
        end

        // offsets toward -8: left neighbour just above, right neighbour far above
        for (int s = 1; s < SHIFTS - 1; s++) begin
            fill_flat(MAX_SUM);
            sums[s] = 0;
            sums[s - 1] = 1;
            sums[s + 1] = MAX_SUM;
            add_cell(3000, 2, s, 16);
        end

        // every offset from -7 to +8 at one inner shift
        for (int cp = 1; cp <= 64; cp++) begin
            fill_flat(MAX_SUM);
            sums[SHIFTS / 2] = 0;
            sums[SHIFTS / 2 - 1] = 8;
            sums[SHIFTS / 2 + 1] = cp - 1;
            add_cell(3000, 3, cp, 16);
        end

        // largest curvature
        fill_flat(MAX_SUM);
        sums[5] = 0;
        add_cell(65280, 4, 0, 16);
        fill_flat(MAX_SUM);
        sums[SHIFTS - 2] = 0;
        add_cell(65280, 4, 1, 16);
        fill_flat(MAX_SUM);
        sums[1] = 0;
        add_cell(65280, 4, 2, 16);

        // texture around the floor
        fill_valley(SHIFTS / 2, 200, 90);
        add_cell(int'(cfg_floor) - 1, 5, 0, 16);
        add_cell(int'(cfg_floor), 5, 1, 16);
        add_cell(int'(cfg_floor) + 1, 5, 2, 16);
        add_cell(0, 5, 3, 16);
        add_cell(65280, 5, 4, 16);
    endfunction

    // Confidence exactly at, above and below saturation
    function automatic void saturation_cells(input int row);
        for (int c = 250; c <= 260; c++) begin
            fill_flat(MAX_SUM);
            sums[10] = 1000;
            sums[9] = 1000 + c / 2;
            sums[11] = 1000 + c - c / 2;
            add_cell(100, row, c - 250, 16);
        end
    endfunction

    int seed;
    int random_cells;

    // Scalings of the corner-case phases
    bit [7:0]  phase_gain[4]  = '{8'd1, 8'd255, 8'd255, 8'd0};
    bit [3:0]  phase_shift[4] = '{4'd0, 4'd0, 4'd15, 4'd0};
    bit [15:0] phase_floor[4] = '{16'd1500, 16'd2000, 16'd0, 16'd65535};
    int        phase_token[4] = '{END, ABORT, IDLE, END};

    initial begin
        done = 1'b0;
        failures = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cells=%d", random_cells))
            random_cells = 10000;
        random_state = 32'h9e37_79b9 ^ seed;
        void'(next_random());
        $display("finalizer_tb: SHIFTS %0d, seed %0d, %0d random cells", SHIFTS, seed, random_cells);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        // corner cases under several scalings, then saturation
        for (int phase = 0; phase < 4; phase++) begin
            cfg_gain = phase_gain[phase];
            cfg_shift = phase_shift[phase];
            cfg_floor = phase_floor[phase];
            corner_cells();
            add_token(phase_token[phase]);
            play();
            $display("finalizer_tb: SHIFTS %0d: corner cases, gain %0d shift %0d floor %0d: %0d cells checked, %0d errors",
                     SHIFTS, cfg_gain, cfg_shift, cfg_floor, checked, errors);
        end
        for (int phase = 0; phase < 2; phase++) begin
            cfg_gain = (phase == 0) ? 8'd1 : 8'd255;
            cfg_shift = (phase == 0) ? 4'd0 : 4'd8;
            cfg_floor = 16'd0;
            saturation_cells(6 + phase);
            play();
        end
        $display("finalizer_tb: SHIFTS %0d: saturation: %0d cells checked, %0d errors", SHIFTS, checked, errors);

        // random cells, back to back and spaced, with tokens between
        for (int i = 0; i < random_cells; i++) begin
            if (i % 500 == 0) begin
                play();
                cfg_gain = 8'(pick(0, 255));
                cfg_shift = 4'(pick(0, 15));
                cfg_floor = (pick(0, 3) == 0) ? 16'd0 : 16'(pick(0, 65535));
            end
            random_cell((pick(0, 3) == 0) ? pick(16, 40) : 16);
            if (pick(0, 99) == 0) begin
                add_token(pick(END, ABORT));
                add_idle(pick(0, 3));
            end
            if (i % 5000 == 4999) begin
                play();
                $display("finalizer_tb: SHIFTS %0d: %0d random cells sent, %0d checked, %0d errors", SHIFTS, i + 1, checked, errors);
            end
        end
        play();

        $display("finalizer_tb: SHIFTS %0d: inner offsets seen: %0d of 17", SHIFTS, offsets_seen.num());
        if (offsets_seen.exists(-8))
            $display("finalizer_tb: SHIFTS %0d: offset -8 was seen", SHIFTS);
        for (int o = -7; o <= 8; o++)
            if (!offsets_seen.exists(o)) begin
                errors++;
                $display("ERROR: offset %0d never produced by the stimulus", o);
            end
        if (expected.size() != 0) begin
            errors++;
            $display("ERROR: %0d results never came out", expected.size());
        end
        report_gates();
        $display("finalizer_tb: SHIFTS %0d: %0d cells and %0d tokens checked, %0d errors", SHIFTS, checked, tokens_checked, errors);
        failures = errors;
        done = 1'b1;
    end

endmodule

module finalizer_tb;

    wire done_full;
    wire done_small;
    int  failures_full;
    int  failures_small;

    finalizer_bench #(.SHIFTS(32)) wide (
        .done    (done_full),
        .failures(failures_full)
    );

    finalizer_bench #(.SHIFTS(24)) narrow (
        .done    (done_small),
        .failures(failures_small)
    );

    // Finish when both shift counts are done
    initial begin
        wait (done_full === 1'b1 && done_small === 1'b1);
        if (failures_full != 0 || failures_small != 0)
            $fatal(1, "finalizer_tb: FAIL");
        $display("finalizer_tb: PASS");
        $finish;
    end

endmodule
