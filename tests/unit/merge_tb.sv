// Window merger unit testbench

module merge_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    // Test enable of the clock gates, held low as in function. Only a unit with gates
    // has the port (SCAN_EN_PORT).
    reg scan_en = 1'b0;

    always #5 clk = ~clk;

    // Stimulus from the sequence below or from the clocked frame generator
    reg          drive_valid = 1'b0;
    reg  [8:0]   drive_row = 9'd0;
    reg  [7:0]   drive_col = 8'd0;
    reg  [9:0]   drive_disparity = 10'd0;
    reg  [7:0]   drive_confidence = 8'd0;
    reg          drive_edge = 1'b0;
    reg          drive_end = 1'b0;
    reg          drive_abort = 1'b0;
    reg  [7:0]   drive_event = 8'd0;

    reg          generator_on = 1'b0;
    reg          generated_valid = 1'b0;
    reg  [8:0]   generated_row = 9'd0;
    reg  [7:0]   generated_col = 8'd0;
    reg  [9:0]   generated_disparity = 10'd0;
    reg  [7:0]   generated_confidence = 8'd0;
    reg          generated_abort = 1'b0;

    reg          cfg_enable = 1'b0;
    reg  [1:0]   cfg_copy_id = 2'd0;
    reg  [279:0] cfg_rect = 280'd0;

    wire         cell_valid       = generator_on ? generated_valid : drive_valid;
    wire [8:0]   cell_row         = generator_on ? generated_row : drive_row;
    wire [7:0]   cell_col         = generator_on ? generated_col : drive_col;
    wire [9:0]   cell_disparity   = generator_on ? generated_disparity : drive_disparity;
    wire [7:0]   cell_confidence  = generator_on ? generated_confidence : drive_confidence;
    wire         cell_edge        = generator_on ? 1'b0 : drive_edge;
    wire         cell_frame_end   = generator_on ? 1'b0 : drive_end;
    wire         cell_frame_abort = generator_on ? generated_abort : drive_abort;

    wire         local_valid;
    wire [39:0]  local_flit;
    wire         frame_done;
    wire [15:0]  frame_count;
    wire [7:0]   error_flags;
    wire [15:0]  error_frames;

    dpd_window_merge dut (
        .clk             (clk),
        .rst_n           (rst_n),
`ifdef SCAN_EN_PORT
        .scan_en         (scan_en),
`endif
        .cell_valid      (cell_valid),
        .cell_row        (cell_row),
        .cell_col        (cell_col),
        .cell_disparity  (cell_disparity),
        .cell_confidence (cell_confidence),
        .cell_edge       (cell_edge),
        .cell_frame_end  (cell_frame_end),
        .cell_frame_abort(cell_frame_abort),
        .cfg_enable      (cfg_enable),
        .cfg_copy_id     (cfg_copy_id),
        .cfg_rect        (cfg_rect),
        .err_event       (drive_event),
        .local_valid     (local_valid),
        .local_flit      (local_flit),
        .frame_done      (frame_done),
        .frame_count     (frame_count),
        .error_flags     (error_flags),
        .error_frames    (error_frames)
    );

    // Random numbers from a seeded xorshift
    int unsigned random_state = 32'h2545_f491;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int pick(input int low, input int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    // Golden model of the windows, flits and counters
    longint      weight_model[8];
    longint      sum_model[8];
    bit   [7:0]  flags_model = 8'd0;
    bit   [7:0]  flags_split = 8'd0;
    bit   [7:0]  event_last = 8'd0;
    bit   [7:0]  sticky_model = 8'd0;
    int          count_model = 0;
    int          error_frames_model = 0;
    bit   [39:0] flits_expected[$];
    int          status_expected[$];
    int          frames_pending = 0;
    int          errors = 0;
    int          flits_checked = 0;
    int          frames_checked = 0;
    bit   [39:0] last_window_flit[8];

    function automatic void model_cell(input int row, input int col, input int disparity, input int confidence,
                                       input bit edge_flag);
        bit [34:0] rect;
        if (cfg_enable)
            flits_expected.push_back({2'b00, cfg_copy_id, 9'(row), 8'(col), 10'(disparity), 8'(confidence), edge_flag});
        for (int k = 0; k < 8; k++) begin
            rect = cfg_rect[35 * k +: 35];
            if (rect[34] && col >= rect[7:0] && col <= rect[15:8] && row >= rect[24:16] && row <= rect[33:25]) begin
                weight_model[k] += longint'(confidence);
                sum_model[k] += longint'(confidence) * disparity;
            end
        end
    endfunction

    function automatic void model_frame_end(input bit aborted);
        longint quotient;
        longint weight;
        if (!aborted) begin
            for (int k = 0; k < 8; k++) begin
                if (cfg_rect[35 * k + 34]) begin
                    quotient = (weight_model[k] == 0) ? 0 : sum_model[k] / weight_model[k];
                    weight = (weight_model[k] > 64'd16777215) ? 64'd16777215 : weight_model[k];
                    if (cfg_enable)
                        flits_expected.push_back({2'b01, cfg_copy_id, 3'(k), 9'(quotient), 24'(weight)});
                end
            end
        end
        count_model = (count_model + 1) % 65536;
        if (cfg_enable)
            flits_expected.push_back({2'b10, cfg_copy_id, 16'(count_model), 20'd0});
        status_expected.push_back(count_model);
        frames_pending++;
        for (int k = 0; k < 8; k++) begin
            weight_model[k] = 0;
            sum_model[k] = 0;
        end
    endfunction

    // Check every flit, frame end and counter
    always @(posedge clk) begin
        if (rst_n) begin
            // split the error events at the frame-end flit: an event in the cycle that assembles it goes to the next one
            sticky_model |= event_last;
            if (frame_done) begin
                flags_split = flags_model;
                flags_model = event_last;
                if (flags_split != 8'd0)
                    error_frames_model = (error_frames_model + 1) % 65536;
            end else begin
                flags_model |= event_last;
            end
            event_last = drive_event;

            if (local_valid) begin
                if (flits_expected.size() == 0) begin
                    errors++;
                    $display("ERROR: unexpected flit %h", local_flit);
                end else begin
                    bit [39:0] want;
                    want = flits_expected.pop_front();
                    if (want[39:38] == 2'b10)
                        want[7:0] = flags_split;
                    flits_checked++;
                    if (local_flit !== want) begin
                        errors++;
                        if (errors < 20)
                            $display("ERROR: flit %h, expected %h", local_flit, want);
                    end
                end
                if (local_flit[39:38] == 2'b01)
                    last_window_flit[local_flit[35:33]] = local_flit;
            end

            if (frame_done) begin
                int want_count;
                frames_checked++;
                frames_pending--;
                if (status_expected.size() == 0) begin
                    errors++;
                    $display("ERROR: unexpected frame_done");
                end else begin
                    want_count = status_expected.pop_front();
                    if (frame_count != 16'(want_count) || error_frames != 16'(error_frames_model) ||
                        error_flags != sticky_model) begin
                        errors++;
                        $display("ERROR: frame %0d errors %0d flags %h, expected %0d %0d %h", frame_count,
                                 error_frames, error_flags, want_count, error_frames_model, sticky_model);
                    end
                end
                if (cfg_enable && !(local_valid && local_flit[39:38] == 2'b10)) begin
                    errors++;
                    $display("ERROR: frame_done without the frame-end flit");
                end
            end
        end
    end

    // Generate large frames or runs of aborted frames at the highest cell rate
    int       generator_rows;
    int       generator_cols;
    int       generator_disparity;
    int       generator_aborts;
    reg       generator_start = 1'b0;
    reg       generator_done = 1'b0;
    int       generator_timer = 0;
    int       generator_left = 0;
    reg [8:0] generator_row_next = 9'd0;
    reg [7:0] generator_col_next = 8'd0;

    always @(posedge clk) begin
        int disparity;
        generated_valid <= 1'b0;
        generated_abort <= 1'b0;
        if (generator_start) begin
            generator_timer <= 0;
            generator_left <= generator_aborts;
            generator_row_next <= 9'd0;
            generator_col_next <= 8'd0;
            generator_done <= 1'b0;
        end else if (generator_on && !generator_done) begin
            if (generator_timer != 0) begin
                generator_timer <= generator_timer - 1;
            end else if (generator_aborts != 0) begin
                generated_abort <= 1'b1;
                model_frame_end(1'b1);
                generator_timer <= 9;
                if (generator_left == 1)
                    generator_done <= 1'b1;
                generator_left <= generator_left - 1;
            end else begin
                disparity = (generator_disparity == 1000) ? pick(-256, 240) : generator_disparity;
                generated_valid <= 1'b1;
                generated_row <= generator_row_next;
                generated_col <= generator_col_next;
                generated_disparity <= 10'(disparity);
                generated_confidence <= 8'd255;
                generator_timer <= 15;
                model_cell(int'(generator_row_next), int'(generator_col_next), disparity, 255, 1'b0);
                if (generator_col_next == 8'(generator_cols - 1)) begin
                    generator_col_next <= 8'd0;
                    generator_row_next <= generator_row_next + 9'd1;
                    if (generator_row_next == 9'(generator_rows - 1))
                        generator_done <= 1'b1;
                end else begin
                    generator_col_next <= generator_col_next + 8'd1;
                end
            end
        end
    end

    // Sequence helpers
    bit events_on = 1'b0;

    task automatic cycle();
        @(negedge clk);
        drive_valid = 1'b0;
        drive_end = 1'b0;
        drive_abort = 1'b0;
        drive_event = (events_on && pick(0, 24) == 0) ? 8'(1 << pick(0, 7)) : 8'd0;
    endtask

    task automatic wait_frames();
        int timeout;
        timeout = 0;
        while (frames_pending != 0 && timeout < 20000) begin
            cycle();
            timeout++;
        end
        if (frames_pending != 0) begin
            errors++;
            $display("ERROR: %0d frame ends never came", frames_pending);
            frames_pending = 0;
        end
        repeat (4) cycle();
    endtask

    task automatic run_generator(input int rows, input int cols, input int disparity, input int aborts);
        generator_rows = rows;
        generator_cols = cols;
        generator_disparity = disparity;
        generator_aborts = aborts;
        @(negedge clk);
        generator_start = 1'b1;
        @(negedge clk);
        generator_start = 1'b0;
        generator_on = 1'b1;
        while (!generator_done)
            @(negedge clk);
        repeat (20) @(negedge clk);
        generator_on = 1'b0;
    endtask

    task automatic send_token(input bit aborted);
        @(negedge clk);
        drive_valid = 1'b0;
        drive_event = (events_on && pick(0, 3) == 0) ? 8'(pick(1, 255)) : 8'd0;
        drive_end = !aborted;
        drive_abort = aborted;
        model_frame_end(aborted);
        cycle();
    endtask

    function automatic bit [34:0] rect_of(input int col0, input int col1, input int row0, input int row1, input bit enable);
        return {enable, 9'(row1), 9'(row0), 8'(col1), 8'(col0)};
    endfunction

    // Check one window flit of the last frame against fixed values
    task automatic check_window(input int k, input int disparity, input int weight);
        if (last_window_flit[k][32:24] != 9'(disparity) || last_window_flit[k][23:0] != 24'(weight)) begin
            errors++;
            $display("ERROR: window %0d flit %h, expected disparity %0d weight %0d", k, last_window_flit[k],
                     disparity, weight);
        end else begin
            $display("merge_tb: window %0d disparity %0d weight %0d as expected", k,
                     $signed(last_window_flit[k][32:24]), last_window_flit[k][23:0]);
        end
    endtask

    // Random small frames against the model
    task automatic random_frame(input int frame);
        int rows;
        int cols;
        int density;
        int gap;
        bit aborted;
        gap = 0;
        rows = pick(0, 9);
        cols = pick(1, 12);
        density = pick(0, 100);
        cfg_enable = (pick(0, 4) != 0);
        cfg_copy_id = 2'(pick(0, 3));
        for (int k = 0; k < 8; k++)
            cfg_rect[35 * k +: 35] = rect_of(pick(0, 13), pick(0, 13), pick(0, 10), pick(0, 10), pick(0, 3) != 0);
        if (frame % 16 == 0)
            cfg_rect[35 * pick(0, 7) +: 35] = rect_of(0, 255, 0, 511, 1'b1);
        for (int r = 0; r < rows; r++) begin
            for (int c = 0; c < cols; c++) begin
                if (pick(0, 99) < density) begin
                    int confidence;
                    int selector;
                    repeat (gap) cycle();
                    gap = 0;
                    selector = pick(0, 9);
                    confidence = (selector < 2) ? 0 : ((selector < 4) ? 255 : pick(0, 255));
                    @(negedge clk);
                    drive_valid = 1'b1;
                    drive_row = 9'(r);
                    drive_col = 8'(c);
                    drive_disparity = 10'(pick(-256, 240));
                    drive_confidence = 8'(confidence);
                    drive_edge = 1'(pick(0, 1));
                    drive_event = (events_on && pick(0, 40) == 0) ? 8'(1 << pick(0, 7)) : 8'd0;
                    model_cell(r, c, int'($signed(drive_disparity)), confidence, drive_edge);
                    gap = 15 + ((pick(0, 3) == 0) ? pick(0, 20) : 0);
                end
            end
        end
        // let the token follow the last cell at any distance from one cycle on
        repeat (pick(0, 3) == 0 ? pick(0, 20) : 0) cycle();
        aborted = (pick(0, 4) == 0);
        send_token(aborted);
        if (pick(0, 5) == 0) begin
            repeat (pick(1, 40)) cycle();
            send_token(1'b1);
            if (pick(0, 1) == 0) begin
                repeat (pick(1, 10)) cycle();
                send_token(1'b1);
            end
        end
        wait_frames();
    endtask

    int seed;
    int random_frames;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("frames=%d", random_frames))
            random_frames = 400;
        random_state = 32'h6d2b_79f5 ^ seed;
        void'(next_random());
        for (int k = 0; k < 8; k++) begin
            weight_model[k] = 0;
            sum_model[k] = 0;
        end
        $display("merge_tb: seed %0d", seed);

        repeat (4) cycle();
        rst_n = 1'b1;
        repeat (4) cycle();

        // stripe-wide window at full confidence, random disparities
        cfg_enable = 1'b1;
        cfg_copy_id = 2'd1;
        cfg_rect = 280'd0;
        cfg_rect[35 * 0 +: 35] = rect_of(0, 239, 0, 269, 1'b1);
        cfg_rect[35 * 1 +: 35] = rect_of(0, 239, 0, 269, 1'b0);
        cfg_rect[35 * 2 +: 35] = rect_of(100, 101, 10, 12, 1'b1);
        cfg_rect[35 * 3 +: 35] = rect_of(20, 10, 0, 511, 1'b1);
        cfg_rect[35 * 4 +: 35] = rect_of(239, 239, 269, 269, 1'b1);
        cfg_rect[35 * 5 +: 35] = rect_of(0, 255, 0, 511, 1'b1);
        cfg_rect[35 * 7 +: 35] = rect_of(240, 252, 0, 511, 1'b1);
        $display("merge_tb: stripe frame of 270 x 240 cells");
        run_generator(270, 240, 1000, 0);
        send_token(1'b0);
        wait_frames();
        if (last_window_flit[0][23:0] != 24'd16524000) begin
            errors++;
            $display("ERROR: stripe window weight %0d, expected 16524000", last_window_flit[0][23:0]);
        end
        check_window(3, 0, 0);
        check_window(7, 0, 0);
        $display("merge_tb: stripe frame done, %0d flits checked, %0d errors", flits_checked, errors);

        // largest frame, saturated weight, constant disparities
        cfg_rect = 280'd0;
        cfg_rect[35 * 0 +: 35] = rect_of(0, 252, 0, 510, 1'b1);
        cfg_rect[35 * 6 +: 35] = rect_of(0, 252, 0, 7, 1'b1);
        for (int phase = 0; phase < 3; phase++) begin
            int disparity;
            disparity = (phase == 0) ? 16 : ((phase == 1) ? 240 : -256);
            cfg_copy_id = 2'(phase + 1);
            $display("merge_tb: largest frame of 511 x 253 cells at disparity %0d", disparity);
            run_generator(511, 253, disparity, 0);
            send_token(1'b0);
            wait_frames();
            check_window(0, disparity, 16777215);
            check_window(6, disparity, 8 * 253 * 255);
        end
        $display("merge_tb: largest frames done, %0d flits checked, %0d errors", flits_checked, errors);

        // random small frames, aborts, token bursts and error events at any cycle
        events_on = 1'b1;
        for (int frame = 0; frame < random_frames; frame++) begin
            random_frame(frame);
            if (frame % 100 == 99)
                $display("merge_tb: %0d random frames, %0d flits checked, %0d errors", frame + 1, flits_checked, errors);
        end

        // frame counter wrap over aborted frames, with and without flits
        events_on = 1'b0;
        repeat (2) cycle();
        cfg_enable = 1'b0;
        $display("merge_tb: 65,600 aborted frames for the counter wrap");
        run_generator(0, 0, 0, 60000);
        wait_frames();
        cfg_enable = 1'b1;
        run_generator(0, 0, 0, 5600);
        wait_frames();
        if (frame_count != 16'(count_model) || count_model > 2000) begin
            errors++;
            $display("ERROR: frame count %0d after the wrap, model %0d", frame_count, count_model);
        end
        $display("merge_tb: frame count %0d after the wrap", frame_count);

        if (flits_expected.size() != 0) begin
            errors++;
            $display("ERROR: %0d flits never came", flits_expected.size());
        end
        $display("merge_tb: %0d flits and %0d frame ends checked, %0d errors", flits_checked, frames_checked, errors);
        if (errors != 0)
            $fatal(1, "merge_tb: FAIL");
        $display("merge_tb: PASS");
        $finish;
    end

endmodule
