// Cell accumulator unit testbench

module accum_bench #(
    parameter SHIFTS = 32
) (
    output reg done,
    output int failures
);

    localparam BEATS = SHIFTS / 2;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         part_valid = 1'b0;
    reg  [3:0]  part_beat = 4'd0;
    reg  [19:0] part_cost = 20'd0;
    reg  [11:0] part_texture = 12'd0;
    reg  [7:0]  part_col = 8'd0;
    reg  [3:0]  part_line = 4'd0;
    reg  [8:0]  part_row = 9'd0;
    reg         part_frame_end = 1'b0;
    reg         part_frame_abort = 1'b0;
    wire        sum_valid;
    wire [3:0]  sum_beat;
    wire        sum_last;
    wire [27:0] sum_pair;
    wire [15:0] sum_texture;
    wire [7:0]  sum_col;
    wire [8:0]  sum_row;
    wire        sum_frame_end;
    wire        sum_frame_abort;

    always #5 clk = ~clk;

    dpd_cell_accum #(.SHIFTS(SHIFTS)) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .part_valid      (part_valid),
        .part_beat       (part_beat),
        .part_cost       (part_cost),
        .part_texture    (part_texture),
        .part_col        (part_col),
        .part_line       (part_line),
        .part_row        (part_row),
        .part_frame_end  (part_frame_end),
        .part_frame_abort(part_frame_abort),
        .sum_valid       (sum_valid),
        .sum_beat        (sum_beat),
        .sum_last        (sum_last),
        .sum_pair        (sum_pair),
        .sum_texture     (sum_texture),
        .sum_col         (sum_col),
        .sum_row         (sum_row),
        .sum_frame_end   (sum_frame_end),
        .sum_frame_abort (sum_frame_abort)
    );

    // Random numbers from a seeded xorshift
    int unsigned random_state = 32'h7f4a_7c15;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int pick(input int low, input int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    // Golden sums of one cell row, and the expected output stream
    int sum_model[256][SHIFTS];
    int texture_model[256];
    int expected_kind[$];
    int expected_value[$];
    int errors = 0;
    int beats_checked = 0;
    int cells_checked = 0;
    int tokens_checked = 0;
    int partial[SHIFTS];
    int reads_expected = 0;
    int writes_expected = 0;
    int reads_seen[2] = '{0, 0};
    int writes_seen[2] = '{0, 0};

    function automatic void model_handover(input int row, input int line, input int col, input int texture);
        for (int s = 0; s < SHIFTS; s++)
            sum_model[col][s] = (line == 0) ? partial[s] : sum_model[col][s] + partial[s];
        texture_model[col] = (line == 0) ? texture : texture_model[col] + texture;
        if (line != 0)
            reads_expected++;
        if (line != 15)
            writes_expected++;
        if (line == 15) begin
            for (int b = 0; b < BEATS; b++) begin
                expected_kind.push_back(0);
                expected_value.push_back(b);
                expected_value.push_back((sum_model[col][2 * b + 1] << 14) | sum_model[col][2 * b]);
            end
            expected_value.push_back(texture_model[col]);
            expected_value.push_back(col);
            expected_value.push_back(row);
        end
    endfunction

    // Count the accesses of each SRAM
    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.u_cs0.ce)
                if (dut.u_cs0.we)
                    writes_seen[0]++;
                else
                    reads_seen[0]++;
            if (dut.u_cs1.ce)
                if (dut.u_cs1.we)
                    writes_seen[1]++;
                else
                    reads_seen[1]++;
        end
    end

    task automatic check_accesses();
        for (int m = 0; m < 2; m++)
            if (reads_seen[m] != reads_expected || writes_seen[m] != writes_expected) begin
                errors++;
                $display("ERROR: SHIFTS %0d: u_cs%0d made %0d reads and %0d writes, expected %0d and %0d", SHIFTS, m,
                         reads_seen[m], writes_seen[m], reads_expected, writes_expected);
            end
    endtask

    // Check the stream beat by beat
    always @(posedge clk) begin
        if (rst_n && (sum_valid || sum_frame_end || sum_frame_abort)) begin
            int kind;
            kind = sum_valid ? 0 : (sum_frame_end ? 1 : 2);
            if (expected_kind.size() == 0) begin
                errors++;
                $display("ERROR: SHIFTS %0d: unexpected output of kind %0d", SHIFTS, kind);
            end else if (expected_kind[0] != kind) begin
                errors++;
                $display("ERROR: SHIFTS %0d: output kind %0d, expected %0d", SHIFTS, kind, expected_kind[0]);
                void'(expected_kind.pop_front());
            end else begin
                void'(expected_kind.pop_front());
                if (kind == 0) begin
                    int beat;
                    int pair;
                    beat = expected_value.pop_front();
                    pair = expected_value.pop_front();
                    beats_checked++;
                    if ($isunknown({sum_beat, sum_pair, sum_last}) || sum_beat != 4'(beat) ||
                        sum_pair != 28'(pair) || sum_last != (beat == BEATS - 1)) begin
                        errors++;
                        if (errors < 20)
                            $display("ERROR: SHIFTS %0d: beat %0d pair %h last %b, expected beat %0d pair %h",
                                     SHIFTS, sum_beat, sum_pair, sum_last, beat, pair);
                    end
                    if (beat == BEATS - 1) begin
                        int texture;
                        int col;
                        int row;
                        texture = expected_value.pop_front();
                        col = expected_value.pop_front();
                        row = expected_value.pop_front();
                        cells_checked++;
                        if (sum_texture != 16'(texture) || sum_col != 8'(col) || sum_row != 9'(row)) begin
                            errors++;
                            if (errors < 20)
                                $display("ERROR: SHIFTS %0d: cell (%0d,%0d) texture %0d, expected (%0d,%0d) %0d",
                                         SHIFTS, sum_row, sum_col, sum_texture, row, col, texture);
                        end
                    end
                end else begin
                    tokens_checked++;
                end
            end
        end
    end

    // Drive the cell rows of one frame, line by line
    task automatic send_frame(input int rows, input int cols, input int stop_row, input int stop_line,
                              input bit tight);
        for (int r = 0; r < rows; r++) begin
            for (int line = 0; line < 16; line++) begin
                if (r == stop_row && line == stop_line)
                    return;
                for (int c = 0; c < cols; c++) begin
                    int texture;
                    int spacing;
                    texture = pick(0, 4080);
                    for (int s = 0; s < SHIFTS; s++)
                        partial[s] = (pick(0, 7) == 0) ? 768 * pick(0, 1) : pick(0, 768);
                    model_handover(r, line, c, texture);
                    spacing = (tight || pick(0, 2) != 0) ? 16 : pick(17, 24);
                    for (int i = 0; i < spacing; i++) begin
                        @(negedge clk);
                        part_valid = (i < BEATS);
                        part_frame_end = 1'b0;
                        part_frame_abort = 1'b0;
                        part_beat = 4'(i);
                        part_cost = (i < BEATS) ? {10'(partial[2 * i + 1]), 10'(partial[2 * i])} : 20'(next_random());
                        part_texture = (i == 0) ? 12'(texture) : 12'(next_random());
                        part_col = (i == 0) ? 8'(c) : 8'(next_random());
                        part_line = (i == 0) ? 4'(line) : 4'(next_random());
                        part_row = (i == 0) ? 9'(r) : 9'(next_random());
                    end
                end
                repeat (tight ? 1 : pick(1, 40)) begin
                    @(negedge clk);
                    part_valid = 1'b0;
                end
            end
        end
    endtask

    task automatic send_token(input int kind);
        expected_kind.push_back(kind);
        @(negedge clk);
        part_valid = 1'b0;
        part_frame_end = (kind == 1);
        part_frame_abort = (kind == 2);
        @(negedge clk);
        part_frame_end = 1'b0;
        part_frame_abort = 1'b0;
        repeat (40) @(negedge clk);
    endtask

    // Frames as rows, cells, stop row, stop line, tight timing and token
    int frame_rows[7]  = '{3, 1, 4, 2, 1, 2, 1};
    int frame_cols[7]  = '{7, 253, 9, 5, 1, 12, 3};
    int frame_stop[7]  = '{-1, -1, 1, -1, -1, 1, -1};
    int frame_line[7]  = '{0, 0, 9, 0, 0, 15, 0};
    bit frame_tight[7] = '{0, 1, 0, 1, 0, 0, 1};
    int frame_token[7] = '{1, 1, 2, 1, 1, 2, 1};

    string ending[2] = '{"ended", "aborted"};
    int    seed;

    initial begin
        done = 1'b0;
        failures = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h3c6e_f372 ^ seed ^ SHIFTS;
        void'(next_random());
        $display("accum_tb: SHIFTS %0d, seed %0d", SHIFTS, seed);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        for (int f = 0; f < 7 + 6; f++) begin
            int index;
            index = (f < 7) ? f : pick(0, 6);
            send_frame(frame_rows[index], frame_cols[index], frame_stop[index], frame_line[index], frame_tight[index]);
            send_token(frame_token[index]);
            check_accesses();
            $display("accum_tb: SHIFTS %0d: frame %0d of %0d x %0d cells, %s, %0d cells checked, %0d errors",
                     SHIFTS, f, frame_rows[index], frame_cols[index], ending[frame_token[index] - 1],
                     cells_checked, errors);
        end

        if (expected_kind.size() != 0) begin
            errors++;
            $display("ERROR: SHIFTS %0d: %0d outputs never came", SHIFTS, expected_kind.size());
        end
        $display("accum_tb: SHIFTS %0d: %0d beats, %0d cells, %0d tokens and %0d SRAM accesses checked, %0d errors",
                 SHIFTS, beats_checked, cells_checked, tokens_checked, 2 * (reads_expected + writes_expected), errors);
        failures = errors;
        done = 1'b1;
    end

endmodule

module accum_tb;

    wire done_wide;
    wire done_narrow;
    int  failures_wide;
    int  failures_narrow;

    accum_bench #(.SHIFTS(32)) wide (
        .done    (done_wide),
        .failures(failures_wide)
    );

    accum_bench #(.SHIFTS(24)) narrow (
        .done    (done_narrow),
        .failures(failures_narrow)
    );

    // Finish when both shift counts are done
    initial begin
        wait (done_wide === 1'b1 && done_narrow === 1'b1);
        if (failures_wide != 0 || failures_narrow != 0)
            $fatal(1, "accum_tb: FAIL");
        $display("accum_tb: PASS");
        $finish;
    end

endmodule
