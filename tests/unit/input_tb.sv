// Pixel input unit testbench

module input_tb;

    localparam HBMIN      = 32;
    localparam MIN_WIDTH  = 54;
    localparam MAX_WIDTH  = 4096;
    localparam MAX_HEIGHT = 8191;

    // Expected cycles are kept in a ring, so no latency may reach its depth
    localparam DEPTH       = 256;
    localparam MAX_LATENCY = 128;

    // Show the first errors, and the first few of each field
    localparam SHOWN       = 20;
    localparam SHOWN_FIELD = 3;

    // Error flags
    localparam bit [6:0] SHORT_LINE  = 7'h01;
    localparam bit [6:0] LONG_LINE   = 7'h02;
    localparam bit [6:0] VALID_GAP   = 7'h04;
    localparam bit [6:0] MISSING_SOL = 7'h08;
    localparam bit [6:0] MISSING_EOL = 7'h10;
    localparam bit [6:0] BAD_FRAME   = 7'h20;
    localparam bit [6:0] EARLY_SOF   = 7'h40;

    // Framing states
    localparam IDLE  = 0;
    localparam LINE  = 1;
    localparam GAP   = 2;
    localparam FLUSH = 3;

    // Output of one cycle
    localparam NOTHING = 0;
    localparam COLUMN  = 1;
    localparam END     = 2;
    localparam ABORT   = 3;

    // Frame shapes of the stimulus
    localparam CLEAN          = 0;
    localparam SHORT          = 1;
    localparam LONG           = 2;
    localparam FIRST_LONG     = 3;
    localparam GAPPED         = 4;
    localparam STRAY          = 5;
    localparam SOL_INSIDE     = 6;
    localparam SOF_INSIDE     = 7;
    localparam SOF_LINE_START = 8;
    localparam EOF_NO_EOL     = 9;
    localparam FIRST_SHORT    = 10;
    localparam TALL           = 11;
    localparam UNSTARTED      = 12;
    localparam CUT            = 13;
    localparam SHAPES         = 14;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         pix_valid = 1'b0;
    reg  [7:0]  pix_left = 8'd0;
    reg  [7:0]  pix_right = 8'd0;
    reg         pix_sof = 1'b0;
    reg         pix_sol = 1'b0;
    reg         pix_eol = 1'b0;
    reg         pix_eof = 1'b0;
    wire        col_valid;
    wire [7:0]  col_left;
    wire [7:0]  col_right;
    wire [11:0] col_index;
    wire        col_first;
    wire        col_last;
    wire [12:0] col_line;
    wire        col_flush;
    wire [12:0] frame_width;
    wire        frame_end;
    wire        frame_abort;
    wire [6:0]  err_event;

    always #5 clk = ~clk;

    dpd_input dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .pix_valid  (pix_valid),
        .pix_left   (pix_left),
        .pix_right  (pix_right),
        .pix_sof    (pix_sof),
        .pix_sol    (pix_sol),
        .pix_eol    (pix_eol),
        .pix_eof    (pix_eof),
        .col_valid  (col_valid),
        .col_left   (col_left),
        .col_right  (col_right),
        .col_index  (col_index),
        .col_first  (col_first),
        .col_last   (col_last),
        .col_line   (col_line),
        .col_flush  (col_flush),
        .frame_width(frame_width),
        .frame_end  (frame_end),
        .frame_abort(frame_abort),
        .err_event  (err_event)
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

    function automatic int vbmin(input int width);
        return 3 * (width + HBMIN) + HBMIN;
    endfunction

    // Expected output for one input cycle
    typedef struct {
        int       kind;
        bit [7:0] left;
        bit [7:0] right;
        int       index;
        int       line;
        bit       first;
        bit       last;
        bit       flush;
        int       width;
        bit [6:0] flags;
        int       frame;
        bit       after;
    } expect_t;

    expect_t expected[DEPTH];

    int cycle = 0;
    int errors = 0;
    int checks = 0;

    // Reference framing, from the pins alone
    int state = IDLE;
    bit port_open = 1'b0;
    int frame = 0;
    int width = 0;
    int height = 0;
    int line = 0;
    int column = 0;
    int eof_cycle = 0;
    int shown_width = -1;
    int first_column_cycle = -1;
    int first_error_cycle = -1;
    int flag_count[7];
    int frames_started = 0;
    int aborts_made = 0;
    int frames_cut = 0;
    int last_line = 0;
    int last_index = 0;

    function automatic expect_t blank_entry();
        expect_t e;
        e.kind = NOTHING;
        e.left = 8'd0;
        e.right = 8'd0;
        e.index = last_index;
        e.line = last_line;
        e.first = 1'b0;
        e.last = 1'b0;
        e.flush = 1'b0;
        e.width = shown_width;
        e.flags = 7'd0;
        e.frame = frame;
        e.after = 1'b1;
        return e;
    endfunction

    function automatic expect_t model_cycle();
        expect_t  e;
        bit [6:0] flags;
        bit       start;
        int       offset;
        int       first_flush;
        int       limit;

        // The port is closed while rst_n is low and in the first cycle after it. The
        // interface reopens it at the fourth edge after the reset pin rises, and the
        // synchronizer in front of rst_n takes two of those edges.
        if (rst_n !== 1'b1) begin
            if (state != IDLE)
                frames_cut++;
            state = IDLE;
            port_open = 1'b0;
            shown_width = -1;
            return blank_entry();
        end
        if (!port_open) begin
            port_open = 1'b1;
            return blank_entry();
        end

        flags = 7'd0;
        e = blank_entry();
        if (state == FLUSH) begin
            offset = cycle - eof_cycle;
            for (int k = 0; k < 3; k++) begin
                first_flush = (k + 1) * HBMIN + k * width + 1;
                if (offset >= first_flush && offset < first_flush + width) begin
                    e.kind = COLUMN;
                    e.after = 1'b0;
                    e.index = offset - first_flush;
                    e.line = height + k;
                    e.flush = 1'b1;
                    e.first = (e.index == 0);
                    e.last = (e.index == width - 1);
                end
            end
            if (pix_valid && pix_sof)
                flags = EARLY_SOF;

            // The token follows the last flush column at once, and the frame ends HBMIN
            // cycles after that column
            if (offset == 3 * (width + HBMIN) + 1)
                e.kind = END;
            if (offset == vbmin(width))
                state = IDLE;
        end else if (pix_valid || state == LINE) begin
            start = 1'b0;
            if (state == IDLE) begin
                if (pix_sof && pix_sol) begin
                    frame++;
                    frames_started++;
                    state = LINE;
                    line = 0;
                    column = 0;
                    width = 0;
                    start = 1'b1;
                end
            end else if (!pix_valid) begin
                flags = VALID_GAP;
            end else if (state == GAP) begin
                if (pix_sol) begin
                    line++;
                    column = 0;
                    state = LINE;
                    if (line >= MAX_HEIGHT)
                        flags |= BAD_FRAME;
                end else begin
                    flags |= MISSING_SOL;
                end
            end else begin
                column++;
                if (pix_sol)
                    flags |= MISSING_EOL;
            end

            // checks of a pixel inside a frame
            if (pix_valid && state != IDLE) begin
                if (pix_sof && !start)
                    flags |= BAD_FRAME;
                if (pix_eof && !pix_eol)
                    flags |= BAD_FRAME;
                if (state == LINE) begin
                    limit = (line == 0) ? MAX_WIDTH : width;
                    if (column >= limit)
                        flags |= LONG_LINE;
                    if (pix_eol && line == 0 && column + 1 < MIN_WIDTH)
                        flags |= BAD_FRAME;
                    if (pix_eol && line > 0 && column < width - 1)
                        flags |= SHORT_LINE;
                end
            end

            if (flags != 0 || state == LINE) begin
                e.index = column;
                e.line = line;
                e.frame = frame;
                e.after = !(pix_valid && state == LINE);
            end
            if (flags != 0) begin
                // An aborting eol on line 0 may set frame_width, so it is free from here
                e.kind = ABORT;
                aborts_made++;
                if (line == 0 && pix_eol)
                    shown_width = -1;
                state = IDLE;
            end else if (state == LINE) begin
                e.kind = COLUMN;
                e.left = pix_left;
                e.right = pix_right;
                e.first = (column == 0);
                e.last = (line == 0) ? pix_eol : (column == width - 1);
                if (line == 0 && pix_eol)
                    shown_width = -1;
                if (pix_eol) begin
                    if (line == 0)
                        width = column + 1;
                    if (pix_eof) begin
                        state = FLUSH;
                        eof_cycle = cycle;
                        height = line + 1;
                    end else begin
                        state = GAP;
                    end
                end
            end
        end

        // frame_width holds W from line 1 of a frame, a flush line included
        if (e.kind == COLUMN && e.line == 1 && e.index == 0)
            shown_width = width;
        e.width = shown_width;
        e.flags = flags;
        for (int f = 0; f < 7; f++)
            if (flags[f])
                flag_count[f]++;
        if (flags != 0 && first_error_cycle < 0)
            first_error_cycle = cycle;
        if (e.kind == COLUMN) begin
            last_line = e.line;
            last_index = e.index;
            if (first_column_cycle < 0)
                first_column_cycle = cycle;
        end
        return e;
    endfunction

    // Comparison and reports
    int latency = -1;
    int error_latency = -1;
    int columns_checked = 0;
    int frames_checked = 0;
    int aborts_checked = 0;
    int pulses_checked = 0;
    int width_checks = 0;

    int field_errors[string];

    function automatic string place(input expect_t e);
        if (e.after)
            return $sformatf("frame %0d, after line %0d column %0d", e.frame, e.line, e.index);
        return $sformatf("frame %0d line %0d column %0d", e.frame, e.line, e.index);
    endfunction

    function automatic void complain(input string text);
        field_errors["other"]++;
        errors++;
        if (errors <= SHOWN || field_errors["other"] <= SHOWN_FIELD)
            $display("ERROR: cycle %0d %s", cycle, text);
    endfunction

    function automatic void compare(input string field, input logic [12:0] got, input int want, input expect_t e);
        checks++;
        if (got !== 13'(want)) begin
            field_errors[field]++;
            errors++;
            if (errors <= SHOWN || field_errors[field] <= SHOWN_FIELD)
                $display("ERROR: cycle %0d %s %0d, expected %0d (%s)", cycle, field, got, 13'(want), place(e));
        end
    endfunction

    function automatic void check_outputs();
        expect_t e;
        expect_t f;

        // The specification fixes no latency from the pins, so the first column sets
        // it for every later column and token, and the first error pulse for every
        // later pulse
        if (latency < 0) begin
            if (col_valid === 1'b1 && first_column_cycle >= 0 && cycle > first_column_cycle &&
                cycle - first_column_cycle < MAX_LATENCY) begin
                latency = cycle - first_column_cycle;
                $display("input_tb: column latency %0d cycles, learned from the first column and held for every later column and token",
                         latency);
            end else begin
                checks++;
                if (col_valid !== 1'b0 || frame_end !== 1'b0 || frame_abort !== 1'b0)
                    complain($sformatf("col_valid %b frame_end %b frame_abort %b before the first column", col_valid,
                                       frame_end, frame_abort));
                if (first_column_cycle >= 0 && cycle - first_column_cycle >= MAX_LATENCY) begin
                    complain("no column came out of the first frame");
                    latency = MAX_LATENCY - 1;
                end
            end
        end

        if (latency >= 0) begin
            e = expected[(cycle - latency) % DEPTH];
            compare("col_valid", col_valid, e.kind == COLUMN, e);
            if (e.kind == COLUMN)
                columns_checked++;
            if (col_valid === 1'b1 && e.kind == COLUMN) begin
                compare("col_left", col_left, e.left, e);
                compare("col_right", col_right, e.right, e);
                compare("col_index", col_index, e.index, e);
                // Count a lost first column apart from a flag on a later column
                compare(e.first ? "col_first on column 0" : "col_first", col_first, e.first, e);
                compare("col_last", col_last, e.last, e);
                compare("col_line", col_line, e.line, e);
                compare("col_flush", col_flush, e.flush, e);
            end
            compare("frame_end", frame_end, e.kind == END, e);
            compare("frame_abort", frame_abort, e.kind == ABORT, e);
            if (e.kind == END)
                frames_checked++;
            if (e.kind == ABORT)
                aborts_checked++;
            if (e.width >= 0) begin
                width_checks++;
                compare("frame_width", frame_width, e.width, e);
            end
        end

        // error pulses
        if (error_latency < 0) begin
            if (err_event !== 7'd0) begin
                if (first_error_cycle >= 0 && cycle > first_error_cycle && cycle - first_error_cycle < MAX_LATENCY) begin
                    error_latency = cycle - first_error_cycle;
                    $display("input_tb: error latency %0d cycles, learned from the first error and held for every later pulse",
                             error_latency);
                end else begin
                    complain($sformatf("err_event %b with no error raised", err_event));
                end
            end else if (first_error_cycle >= 0 && cycle - first_error_cycle >= MAX_LATENCY) begin
                complain("no err_event pulse for the first error");
                error_latency = (latency >= 0) ? latency : 1;
            end
        end
        if (error_latency >= 0) begin
            f = expected[(cycle - error_latency) % DEPTH];
            compare("err_event", err_event, f.flags, f);
            if (err_event !== 7'd0 && err_event === f.flags)
                pulses_checked += $countones(err_event);
        end
    endfunction

    // Compare at each edge, then step the reference with the pins sampled there
    always @(posedge clk) begin
        expect_t e;
        if (rst_n === 1'b1)
            check_outputs();
        e = model_cycle();
        if (rst_n !== 1'b1)
            for (int k = 0; k < DEPTH; k++)
                expected[k] = e;
        expected[cycle % DEPTH] = e;
        cycle++;
    end

    // Stimulus
    int  driven = 0;
    bit  reset_level = 1'b0;
    int  intent_cycle = -1;
    bit [6:0] intent_flags = 7'd0;
    bit  intent_abort = 1'b0;
    int  intent_shape = 0;
    int  intents_met[SHAPES];
    string shape_name[SHAPES] = '{"clean", "short line", "long line", "first line over 4,096", "valid gap",
                                  "pixel between lines", "pix_sol inside a line", "pix_sof inside a line",
                                  "pix_sof at a line start", "pix_eof without pix_eol", "first line under 54",
                                  "8,192nd line", "frame not started", "reset cut"};
    int  early_sof_met = 0;

    // Check that the last error pixel raised what its shape is meant to
    function automatic void verify_intent();
        expect_t e;
        if (intent_cycle < 0 || cycle <= intent_cycle)
            return;
        e = expected[intent_cycle % DEPTH];
        if (e.flags != intent_flags || (e.kind == ABORT) != intent_abort) begin
            errors++;
            $display("ERROR: bench: %s at cycle %0d raised flags %b (abort %0d), meant %b (abort %0d)",
                     intent_shape < 0 ? "early pix_sof" : shape_name[intent_shape], intent_cycle, e.flags,
                     e.kind == ABORT, intent_flags, intent_abort);
        end else if (intent_shape < 0) begin
            early_sof_met++;
        end else begin
            intents_met[intent_shape]++;
        end
        intent_cycle = -1;
    endfunction

    task automatic step(input bit valid, input bit [7:0] left, input bit [7:0] right, input bit sof, input bit sol,
                        input bit eol, input bit eof);
        @(negedge clk);
        verify_intent();
        rst_n = reset_level;
        pix_valid = valid;
        pix_left = left;
        pix_right = right;
        pix_sof = sof;
        pix_sol = sol;
        pix_eol = eol;
        pix_eof = eof;
        driven = cycle;
    endtask

    task automatic pixel(input bit sof, input bit sol, input bit eol, input bit eof);
        bit [7:0] left;
        bit [7:0] right;
        left = 8'(next_random());
        right = 8'(next_random());
        step(1'b1, left, right, sof, sol, eol, eof);
    endtask

    // Idle cycles carry random flags and samples, which must be ignored
    task automatic idle(input int cycles);
        int unsigned noise;
        repeat (cycles) begin
            noise = next_random();
            if (noise[3:0] == 4'd0)
                step(1'b0, noise[15:8], noise[23:16], noise[4], noise[5], noise[6], noise[7]);
            else
                step(1'b0, 8'd0, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0);
        end
    endtask

    // Idle so that the next step drives the pins of the given cycle
    task automatic idle_until(input int target);
        while (driven + 1 < target)
            idle(1);
    endtask

    function automatic void intend(input int shape, input bit [6:0] flags, input bit abort);
        intent_cycle = driven;
        intent_shape = shape;
        intent_flags = flags;
        intent_abort = abort;
    endfunction

    // One frame, whole or with one error. With stop, it returns right after the
    // error, so that the next step can start a frame in the next cycle. Otherwise
    // the rest of the frame follows and must be ignored.
    task automatic play_frame(input int frame_width_in, input int frame_height, input int shape = CLEAN,
                              input int error_line = 0, input int error_column = 0, input bit stop = 1'b1,
                              input int hblank = HBMIN);
        int  length;
        bit  here;
        bit  sof;
        bit  sol;
        bit  eol;
        bit  eof;
        for (int row = 0; row < frame_height; row++) begin
            here = (row == error_line);

            // blanking, with a stray pixel for missing_sol
            if (row > 0) begin
                if (shape == STRAY && here) begin
                    idle(error_column);
                    pixel(1'b0, 1'b0, 1'b0, 1'b0);
                    intend(STRAY, MISSING_SOL, 1'b1);
                    if (stop)
                        return;
                    idle(hblank - error_column - 1);
                end else begin
                    idle(hblank);
                end
            end

            length = frame_width_in;
            if (here && shape == SHORT)
                length = error_column + 1;
            if (here && (shape == LONG || shape == FIRST_LONG || shape == FIRST_SHORT))
                length = error_column + 1;

            for (int c = 0; c < length; c++) begin
                if (here && shape == CUT && c == error_column) begin
                    intents_met[CUT]++;
                    return;
                end
                if (here && shape == GAPPED && c == error_column) begin
                    idle(1);
                    intend(GAPPED, VALID_GAP, 1'b1);
                    if (stop)
                        return;
                end
                sof = (row == 0 && c == 0 && shape != UNSTARTED) ||
                      (here && shape == SOF_INSIDE && c == error_column) ||
                      (here && shape == SOF_LINE_START && c == 0);
                sol = (c == 0) || (here && shape == SOL_INSIDE && c == error_column);
                eol = (c == length - 1);
                eof = (row == frame_height - 1 && c == length - 1);
                if (here && shape == EOF_NO_EOL && c == error_column) begin
                    eol = 1'b0;
                    eof = 1'b1;
                end
                pixel(sof, sol, eol, eof);

                // the pixel that should abort
                if (here && c == error_column) begin
                    case (shape)
                        SHORT:          intend(shape, SHORT_LINE, 1'b1);
                        SOL_INSIDE:     intend(shape, MISSING_EOL, 1'b1);
                        SOF_INSIDE:     intend(shape, BAD_FRAME, 1'b1);
                        SOF_LINE_START: intend(shape, BAD_FRAME, 1'b1);
                        EOF_NO_EOL:     intend(shape, BAD_FRAME, 1'b1);
                        FIRST_SHORT:    intend(shape, BAD_FRAME, 1'b1);
                        TALL:           intend(shape, BAD_FRAME, 1'b1);
                        default: ;
                    endcase
                    if (stop && (shape == SHORT || shape == SOL_INSIDE || shape == SOF_INSIDE ||
                                 shape == SOF_LINE_START || shape == EOF_NO_EOL || shape == FIRST_SHORT || shape == TALL))
                        return;
                end
                if (here && ((shape == LONG && c == frame_width_in) || (shape == FIRST_LONG && c == MAX_WIDTH))) begin
                    intend(shape, LONG_LINE, 1'b1);
                    if (stop)
                        return;
                end
            end
        end
        if (shape == UNSTARTED)
            intents_met[UNSTARTED]++;
    endtask

    // A clean frame and its vertical blanking
    task automatic clean_frame(input int frame_width_in, input int frame_height, input int hblank = HBMIN,
                               input int extra = 0);
        play_frame(frame_width_in, frame_height, CLEAN, 0, 0, 1'b0, hblank);
        intents_met[CLEAN]++;
        idle(vbmin(frame_width_in) + extra);
    endtask

    // A core reset of the given length, released with the next step
    task automatic core_reset(input int cycles, input bit streaming);
        reset_level = 1'b0;
        repeat (cycles) begin
            if (streaming)
                pixel(1'b0, 1'b0, 1'b0, 1'b0);
            else
                idle(1);
        end
        reset_level = 1'b1;
    endtask

    function automatic void progress(input string group);
        $display("input_tb: %s: %0d frame ends, %0d aborts and %0d columns checked, %0d errors", group, frames_checked,
                 aborts_checked, columns_checked, errors);
    endfunction

    // An error frame with a random shape, then a clean frame after a short gap.
    // Each random value is drawn in a statement of its own, because simulators
    // differ in the order in which they evaluate arguments.
    task automatic error_then_frame(input int shape, input int follow, input bit stop);
        int w;
        int h;
        int row;
        int any_row;
        int col;
        int next_width;
        int next_height;
        int next_blank;
        w = pick(MIN_WIDTH, 120);
        h = pick(3, 6);
        row = pick(1, h - 1);
        any_row = pick(0, h - 1);
        col = pick(1, w - 2);
        next_width = pick(MIN_WIDTH, 100);
        next_height = pick(1, 4);
        next_blank = HBMIN + pick(0, 4);
        case (shape)
            SHORT:          play_frame(w, h, SHORT, row, col - 1, stop);
            LONG:           play_frame(w, h, LONG, row, w + col % 6, stop);
            GAPPED:         play_frame(w, h, GAPPED, any_row, col, stop);
            STRAY:          play_frame(w, h, STRAY, row, col % HBMIN, stop);
            SOL_INSIDE:     play_frame(w, h, SOL_INSIDE, any_row, col, stop);
            SOF_INSIDE:     play_frame(w, h, SOF_INSIDE, any_row, col, stop);
            SOF_LINE_START: play_frame(w, h, SOF_LINE_START, row, 0, stop);
            EOF_NO_EOL:     play_frame(w, h, EOF_NO_EOL, any_row, (col + 1) % w, stop);
            FIRST_SHORT:    play_frame(w, h, FIRST_SHORT, 0, col % (MIN_WIDTH - 1), stop);
            default: ;
        endcase
        idle(follow);
        clean_frame(next_width, next_height, next_blank);
    endtask

    // An early pix_sof as one pixel in the given cycle
    task automatic early_sof_at(input int target);
        idle_until(target);
        pixel(1'b1, 1'b1, 1'b0, 1'b0);
        intend(-1, EARLY_SOF, 1'b0);
    endtask

    int seed;
    int last_pixel;
    int shape_list[9] = '{SHORT, LONG, GAPPED, STRAY, SOL_INSIDE, SOF_INSIDE, SOF_LINE_START, EOF_NO_EOL, FIRST_SHORT};

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h9e37_79b9 ^ seed;
        void'(next_random());
        $display("input_tb: seed %0d", seed);
        $display("input_tb: the specification gives no latency from the pins, so the bench learns one from the first column and one from the first error pulse, and holds every later output to them");

        // reset, then frames that end normally
        reset_level = 1'b0;
        idle(6);
        reset_level = 1'b1;
        idle(10);
        clean_frame(64, 3);
        clean_frame(54, 1);
        clean_frame(54, 16, HBMIN, 17);
        clean_frame(100, 5, HBMIN + 7, 3);
        for (int k = 0; k < 4; k++) begin
            int w;
            int h;
            int hblank;
            int extra;
            w = pick(MIN_WIDTH, 200);
            h = pick(1, 8);
            hblank = HBMIN + pick(0, 10);
            extra = pick(0, 1);
            if (extra != 0)
                extra = pick(0, 50);
            clean_frame(w, h, hblank, extra);
        end
        progress("frames ending normally");

        // each error, with the next frame starting in the cycle after the abort
        play_frame(80, 4, SHORT, 2, 40);
        clean_frame(60, 3);
        play_frame(70, 4, LONG, 1, 70);
        clean_frame(54, 2);
        play_frame(4100, 2, FIRST_LONG, 0, 4099);
        clean_frame(64, 2);
        play_frame(90, 5, GAPPED, 3, 20);
        clean_frame(58, 2);
        play_frame(90, 4, GAPPED, 0, 1);
        clean_frame(58, 2);
        play_frame(75, 4, STRAY, 2, 5);
        clean_frame(56, 3);
        play_frame(75, 4, SOL_INSIDE, 1, 30);
        clean_frame(56, 3);
        play_frame(66, 3, SOF_INSIDE, 2, 12);
        clean_frame(57, 2);
        play_frame(66, 3, SOF_LINE_START, 1, 0);
        clean_frame(57, 2);
        play_frame(66, 4, EOF_NO_EOL, 2, 10);
        clean_frame(59, 2);
        play_frame(66, 4, EOF_NO_EOL, 3, 65);
        clean_frame(59, 2);
        play_frame(53, 3, FIRST_SHORT, 0, 52);
        clean_frame(54, 3);
        progress("each error, next frame at once");

        // each error with the rest of its frame sent, which must be ignored
        for (int k = 0; k < 9; k++) begin
            int follow;
            follow = pick(0, 3);
            error_then_frame(shape_list[k], follow, 1'b0);
        end
        progress("each error, rest of the frame ignored");

        // random errors, gaps and sizes
        for (int k = 0; k < 36; k++) begin
            int shape;
            int follow;
            int stop;
            shape = shape_list[pick(0, 8)];
            follow = pick(0, 1);
            if (follow != 0)
                follow = pick(0, 40);
            stop = pick(0, 1);
            error_then_frame(shape, follow, stop[0]);
        end
        progress("random errors");

        // pixels of frames never started
        play_frame(60, 3, UNSTARTED, 0, 0, 1'b0);
        idle(40);
        pixel(1'b1, 1'b0, 1'b0, 1'b0);
        idle(5);
        pixel(1'b1, 1'b0, 1'b1, 1'b1);
        idle(50);
        clean_frame(61, 2);
        progress("frames never started");

        // early pix_sof in the flush lines and the blanking after them
        play_frame(70, 2);
        last_pixel = driven;
        early_sof_at(last_pixel + 5);
        early_sof_at(last_pixel + 2 * HBMIN + 70 + 35);
        early_sof_at(last_pixel + 2 * HBMIN + 2 * 70 + 10);
        early_sof_at(last_pixel + vbmin(70));
        play_frame(62, 3);
        last_pixel = driven;
        early_sof_at(last_pixel + 3 * HBMIN + 3 * 62 + 1);
        idle_until(last_pixel + vbmin(62) + 1);
        clean_frame(55, 2);
        progress("early pix_sof");

        // widest frames
        clean_frame(MAX_WIDTH, 1);
        clean_frame(MAX_WIDTH, 3);
        play_frame(MAX_WIDTH, 3, LONG, 2, MAX_WIDTH);
        clean_frame(MAX_WIDTH, 2);
        progress("W = 4,096");

        // tallest frame, then one line too many
        clean_frame(MIN_WIDTH, MAX_HEIGHT);
        progress("H = 8,191");
        play_frame(MIN_WIDTH, MAX_HEIGHT + 1, TALL, MAX_HEIGHT, 0);
        clean_frame(MIN_WIDTH, 2);
        progress("8,192nd line");

        // core reset in mid-line. A frame whose first pixel comes in the first cycle
        // after it is not taken, and one in the second cycle is.
        play_frame(64, 4, CUT, 2, 10);
        core_reset(4, 1'b1);
        play_frame(60, 3, CLEAN, 0, 0, 1'b0);
        idle(vbmin(60));
        clean_frame(64, 2);
        play_frame(80, 3, CUT, 1, 40);
        core_reset(6, 1'b1);
        idle(1);
        clean_frame(72, 3);
        clean_frame(54, 2);

        // core reset in the second flush line, then a frame from the second cycle after it
        play_frame(70, 3);
        idle(2 * HBMIN + 70 + 20);
        core_reset(4, 1'b0);
        idle(1);
        clean_frame(58, 2);

        // core reset in the blanking before line 2, then a frame from the first cycle after it
        play_frame(74, 4, CUT, 2, 0);
        core_reset(3, 1'b0);
        play_frame(60, 3, CLEAN, 0, 0, 1'b0);
        idle(vbmin(60));
        clean_frame(62, 2);
        progress("core reset");

        idle(2 * MAX_LATENCY);
        verify_intent();

        // every error and shape was exercised
        for (int f = 0; f < 7; f++)
            if (flag_count[f] == 0)
                complain($sformatf("flag %0d was never raised", f));
        for (int s = 0; s < SHAPES; s++)
            if (intents_met[s] == 0)
                complain($sformatf("bench: %s never exercised", shape_name[s]));
        if (early_sof_met == 0)
            complain("bench: early pix_sof never exercised");
        if (latency < 0)
            complain("no column latency was learned");
        if (error_latency < 0)
            complain("no error latency was learned");

        $display("input_tb: flags raised %0d %0d %0d %0d %0d %0d %0d (short_line to early_sof), %0d error pulses checked",
                 flag_count[0], flag_count[1], flag_count[2], flag_count[3], flag_count[4], flag_count[5],
                 flag_count[6], pulses_checked);
        for (int s = 0; s < SHAPES; s++)
            $display("input_tb: %0d x %s", intents_met[s], shape_name[s]);
        $display("input_tb: %0d x early pix_sof", early_sof_met);
        $display("input_tb: %0d checks, %0d of them on frame_width", checks, width_checks);
        $display("input_tb: %0d cycles, %0d columns, %0d frames, %0d aborts checked", cycle, columns_checked,
                 frames_checked, aborts_checked);
        if (frames_checked != frames_started - aborts_made - frames_cut || aborts_checked != aborts_made)
            complain($sformatf("%0d frames started, %0d aborted, %0d cut, but %0d frame ends and %0d aborts checked",
                               frames_started, aborts_made, frames_cut, frames_checked, aborts_checked));
        if (errors != 0) begin
            foreach (field_errors[field])
                $display("input_tb: %0d errors on %s", field_errors[field], field);
            $display("input_tb: FAIL (%0d errors)", errors);
            $fatal(1, "input_tb: FAIL");
        end
        $display("input_tb: PASS");
        $finish;
    end

endmodule
