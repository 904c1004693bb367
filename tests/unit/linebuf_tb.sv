// Input and line buffer unit testbench

`timescale 1ns / 1ps

module linebuf_tb;

    localparam HBMIN   = 32;
    localparam LATENCY = 4;
    localparam SLOTS   = 32768;

    localparam NONE   = 0;
    localparam COLUMN = 1;
    localparam END    = 2;
    localparam ABORT  = 3;

    localparam IDLE  = 0;
    localparam LINE  = 1;
    localparam BLANK = 2;
    localparam FLUSH = 3;

    // Error injections
    localparam GOOD        = 0;
    localparam SHORT       = 1;
    localparam LONG        = 2;
    localparam GAP         = 3;
    localparam NO_SOL      = 4;
    localparam NO_EOL      = 5;
    localparam SOF_INSIDE  = 6;
    localparam SHORT_FIRST = 7;
    localparam EOF_NO_EOL  = 8;
    localparam LONG_FIRST  = 9;
    localparam CUT         = 10;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg        rst_n     = 1'b0;
    reg        pix_valid = 1'b0;
    reg [7:0]  pix_left  = 8'd0;
    reg [7:0]  pix_right = 8'd0;
    reg        pix_sof   = 1'b0;
    reg        pix_sol   = 1'b0;
    reg        pix_eol   = 1'b0;
    reg        pix_eof   = 1'b0;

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

    wire        win_valid;
    wire [55:0] win_left;
    wire [55:0] win_right;
    wire [6:0]  win_mask;
    wire [11:0] win_index;
    wire        win_first;
    wire        win_last;
    wire [12:0] win_row;
    wire        win_centre;
    wire        win_frame_end;
    wire        win_frame_abort;

    dpd_input u_input (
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

    dpd_linebuf u_linebuf (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .col_valid      (col_valid),
        .col_left       (col_left),
        .col_right      (col_right),
        .col_index      (col_index),
        .col_first      (col_first),
        .col_last       (col_last),
        .col_line       (col_line),
        .col_flush      (col_flush),
        .frame_end      (frame_end),
        .frame_abort    (frame_abort),
        .win_valid      (win_valid),
        .win_left       (win_left),
        .win_right      (win_right),
        .win_mask       (win_mask),
        .win_index      (win_index),
        .win_first      (win_first),
        .win_last       (win_last),
        .win_row        (win_row),
        .win_centre     (win_centre),
        .win_frame_end  (win_frame_end),
        .win_frame_abort(win_frame_abort)
    );

    // Random numbers
    reg [31:0] rng = 32'h1234_5678;

    function [31:0] rnd;
        input integer range;
        begin
            rng = rng ^ (rng << 13);
            rng = rng ^ (rng >> 17);
            rng = rng ^ (rng << 5);
            rnd = (range > 0) ? rng % range : rng;
        end
    endfunction

    // Expected outputs, indexed by edge
    reg [1:0]  exp_kind   [0:SLOTS-1];
    reg [55:0] exp_left   [0:SLOTS-1];
    reg [55:0] exp_right  [0:SLOTS-1];
    reg [6:0]  exp_mask   [0:SLOTS-1];
    reg [11:0] exp_index  [0:SLOTS-1];
    reg        exp_first  [0:SLOTS-1];
    reg        exp_last   [0:SLOTS-1];
    reg [12:0] exp_row    [0:SLOTS-1];
    reg [6:0]  exp_err    [0:SLOTS-1];
    reg [13:0] exp_width  [0:SLOTS-1];

    // Reference: the last eight lines of the frame
    reg [7:0] line_left  [0:8 * 4096 - 1];
    reg [7:0] line_right [0:8 * 4096 - 1];

    integer edge_count = 0;
    integer ref_mode   = IDLE;
    integer ref_open   = 0;
    integer ref_column = 0;
    integer ref_line   = 0;
    integer ref_width  = 0;
    integer ref_ready  = 0;
    integer checking   = 0;

    integer failures       = 0;
    integer segment_errors = 0;
    integer columns_seen   = 0;
    integer ends_seen      = 0;
    integer aborts_seen    = 0;
    integer writes_seen    = 0;
    integer loads_deferred = 0;
    integer reads_deferred = 0;
    integer flags_seen     = 0;
    integer i;

    task clear_expected;
        begin
            for (i = 0; i < SLOTS; i = i + 1) begin
                exp_kind[i]  = NONE;
                exp_err[i]   = 7'd0;
                exp_width[i] = 14'd0;
            end
        end
    endtask

    task fail;
        input [8 * 64 - 1:0] what;
        begin
            failures       = failures + 1;
            segment_errors = segment_errors + 1;
            if (failures <= 20)
                $display("  FAIL at edge %0d: %0s", edge_count, what);
        end
    endtask

    // Record one expected window column
    task expect_column;
        input integer at;
        input integer n;
        input integer x;
        input integer first;
        input integer last;
        input integer flush;
        input integer height;
        integer k;
        integer source;
        integer slot;
        begin
            slot = at % SLOTS;
            if (exp_kind[slot] != NONE)
                fail("expected-output slot reused");
            exp_kind[slot]  = COLUMN;
            exp_index[slot] = x;
            exp_first[slot] = first;
            exp_last[slot]  = last;
            exp_row[slot]   = n - 3;
            for (k = 0; k < 7; k = k + 1) begin
                source = n - 6 + k;
                if (source >= 0 && (!flush || source < height)) begin
                    exp_mask[slot][k]           = 1'b1;
                    exp_left[slot][8 * k +: 8]  = line_left[(source % 8) * 4096 + x];
                    exp_right[slot][8 * k +: 8] = line_right[(source % 8) * 4096 + x];
                end else begin
                    exp_mask[slot][k]           = 1'b0;
                    exp_left[slot][8 * k +: 8]  = 8'd0;
                    exp_right[slot][8 * k +: 8] = 8'd0;
                end
            end
        end
    endtask

    task expect_token;
        input integer at;
        input integer kind;
        integer slot;
        begin
            slot = at % SLOTS;
            if (exp_kind[slot] != NONE)
                fail("expected-output slot reused");
            exp_kind[slot] = kind;
        end
    endtask

    // Take one real column into the reference
    task take_column;
        input integer e;
        input integer x;
        input integer first;
        input integer last;
        begin
            line_left[(ref_line % 8) * 4096 + x]  = pix_left;
            line_right[(ref_line % 8) * 4096 + x] = pix_right;
            expect_column(e + LATENCY, ref_line, x, first, last, 0, 0);
            if (ref_line > 0)
                exp_width[(e + 1) % SLOTS] = {1'b1, ref_width[12:0]};
        end
    endtask

    // Schedule the three flush lines and the frame end after the last pixel at edge e
    task start_flush;
        input integer e;
        integer height;
        integer f;
        integer x;
        integer t;
        begin
            height = ref_line + 1;
            for (f = 0; f < 3; f = f + 1) begin
                for (x = 0; x < ref_width; x = x + 1) begin
                    t = e + (f + 1) * HBMIN + f * ref_width + 1 + x;
                    expect_column(t + LATENCY, height + f, x, x == 0, x == ref_width - 1, 1, height);
                    exp_width[(t + 1) % SLOTS] = {1'b1, ref_width[12:0]};
                end
            end
            expect_token(e + 3 * HBMIN + 3 * ref_width + 1 + LATENCY, END);
            ref_ready = e + 3 * (ref_width + HBMIN) + HBMIN + 1;
            ref_mode  = FLUSH;
        end
    endtask

    // Apply the framing rules to the pins sampled at edge e
    task reference_step;
        input integer e;
        reg [6:0] errors;
        integer   c;
        begin
            errors = 7'd0;
            if (ref_mode == FLUSH && e >= ref_ready)
                ref_mode = IDLE;
            case (ref_mode)
                IDLE: begin
                    if (pix_valid && pix_sof && pix_sol) begin
                        if (pix_eol || pix_eof) begin
                            errors[5] = 1'b1;
                        end else begin
                            ref_line   = 0;
                            take_column(e, 0, 1, 0);
                            ref_column = 1;
                            ref_mode   = LINE;
                        end
                    end
                end
                LINE: begin
                    c = ref_column;
                    if (!pix_valid) begin
                        errors[2] = 1'b1;
                    end else begin
                        if (pix_sol)
                            errors[4] = 1'b1;
                        if (pix_sof)
                            errors[5] = 1'b1;
                        if (pix_eof && !pix_eol)
                            errors[5] = 1'b1;
                        if (ref_line == 0) begin
                            if (c == 4096)
                                errors[1] = 1'b1;
                            if (pix_eol && c + 1 < 54)
                                errors[5] = 1'b1;
                        end else begin
                            if (c == ref_width)
                                errors[1] = 1'b1;
                            if (pix_eol && c < ref_width - 1)
                                errors[0] = 1'b1;
                        end
                    end
                    if (errors == 7'd0) begin
                        if (ref_line == 0 && pix_eol)
                            ref_width = c + 1;
                        take_column(e, c, 0, (ref_line == 0) ? pix_eol : (c == ref_width - 1));
                        ref_column = c + 1;
                        if (pix_eol && pix_eof)
                            start_flush(e);
                        else if (pix_eol)
                            ref_mode = BLANK;
                    end
                end
                BLANK: begin
                    if (pix_valid) begin
                        if (!pix_sol)
                            errors[3] = 1'b1;
                        if (pix_sof)
                            errors[5] = 1'b1;
                        if (pix_eof && !pix_eol)
                            errors[5] = 1'b1;
                        if (pix_sol && ref_line + 1 >= 8191)
                            errors[5] = 1'b1;
                        if (pix_sol && pix_eol)
                            errors[0] = 1'b1;
                        if (errors == 7'd0) begin
                            ref_line   = ref_line + 1;
                            take_column(e, 0, 1, 0);
                            ref_column = 1;
                            ref_mode   = LINE;
                        end
                    end
                end
                default: begin
                    if (pix_valid && pix_sof)
                        exp_err[(e + 1) % SLOTS] = exp_err[(e + 1) % SLOTS] | 7'b1000000;
                end
            endcase
            if (errors != 7'd0) begin
                exp_err[(e + 1) % SLOTS] = errors;
                expect_token(e + LATENCY, ABORT);
                ref_mode = IDLE;
            end
        end
    endtask

    // Drop what was in flight at the first edge of a reset, and check again from the first
    // edge after it
    always @(posedge clk) begin
        edge_count = edge_count + 1;
        if (!rst_n) begin
            if (checking)
                clear_expected;
            checking = 0;
            ref_open = 0;
            ref_mode = IDLE;
        end else if (!ref_open) begin
            ref_open = 1;
            checking = 1;
        end else begin
            reference_step(edge_count);
        end
    end

    // Compare every output after each edge
    integer slot;

    always @(negedge clk) begin
        slot = edge_count % SLOTS;
        if (checking) begin
            if (exp_kind[slot] == COLUMN) begin
                columns_seen = columns_seen + 1;
                if (!win_valid)
                    fail("window column missing");
                else if (win_left !== exp_left[slot] || win_right !== exp_right[slot])
                    fail("window data");
                else if (win_mask !== exp_mask[slot])
                    fail("window mask");
                else if (win_index !== exp_index[slot] || win_first !== exp_first[slot] || win_last !== exp_last[slot])
                    fail("window column index");
                else if (win_row !== exp_row[slot] || win_centre !== exp_mask[slot][3])
                    fail("window row");
            end else if (win_valid !== 1'b0) begin
                fail("unexpected window column");
            end
            if ((exp_kind[slot] == END) !== win_frame_end)
                fail("frame end token");
            if ((exp_kind[slot] == ABORT) !== win_frame_abort)
                fail("frame abort token");
            if (exp_kind[slot] == END)
                ends_seen = ends_seen + 1;
            if (exp_kind[slot] == ABORT)
                aborts_seen = aborts_seen + 1;
            if (err_event !== exp_err[slot])
                fail("error event");
            flags_seen = flags_seen | err_event;
            if (exp_width[slot][13] && frame_width !== exp_width[slot][12:0])
                fail("frame width");
        end
        exp_kind[slot]  = NONE;
        exp_err[slot]   = 7'd0;
        exp_width[slot] = 14'd0;
    end

    // Watch the SRAM pins: write data stable across every write edge
    reg         write_before;
    reg [255:0] data_before;

    always @(negedge clk) begin
        if (checking && write_before) begin
            writes_seen = writes_seen + 1;
            if (u_linebuf.u_lb0.wdata !== data_before)
                fail("write data changed at a write edge");
        end
        write_before = |(u_linebuf.bank_ce & u_linebuf.bank_we);
        data_before  = u_linebuf.u_lb0.wdata;
        if (checking && u_linebuf.word_pending && u_linebuf.access_write)
            loads_deferred = loads_deferred + 1;
        if (checking && u_linebuf.first_pending)
            reads_deferred = reads_deferred + 1;
    end

    // Pin drivers
    task pixel;
        input       valid;
        input       sof;
        input       sol;
        input       eol;
        input       eof;
        begin
            @(negedge clk);
            pix_valid = valid;
            pix_left  = rnd(0);
            pix_right = rnd(0);
            pix_sof   = valid ? sof : rnd(2);
            pix_sol   = valid ? sol : rnd(2);
            pix_eol   = valid ? eol : rnd(2);
            pix_eof   = valid ? eof : rnd(2);
        end
    endtask

    task idle;
        input integer cycles;
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1)
                pixel(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
        end
    endtask

    // Send one frame, with an optional fault in line err_line at pixel err_pos.
    // With stop set, the frame is cut off right after the faulty pixel.
    task send_frame;
        input integer width;
        input integer height;
        input integer hblank;
        input integer fault;
        input integer err_line;
        input integer err_pos;
        input integer stop;
        integer n;
        integer x;
        integer length;
        integer sof;
        integer sol;
        integer eol;
        integer eof;
        integer hit;
        begin
            for (n = 0; n < height; n = n + 1) begin
                length = width;
                hit    = (n == err_line);
                if (hit && fault == SHORT)
                    length = err_pos + 1;
                if (hit && fault == LONG)
                    length = width + 1;
                if (hit && fault == SHORT_FIRST)
                    length = err_pos + 1;
                if (hit && fault == LONG_FIRST)
                    length = 4097;
                for (x = 0; x < length; x = x + 1) begin
                    sof = (n == 0 && x == 0) || (hit && fault == SOF_INSIDE && x == 0);
                    sol = (x == 0 && !(hit && fault == NO_SOL)) || (hit && fault == NO_EOL && x == err_pos);
                    eol = (x == length - 1);
                    eof = (n == height - 1 && x == length - 1) || (hit && fault == EOF_NO_EOL && x == err_pos);
                    if (hit && fault == GAP && x == err_pos)
                        idle(1);
                    pixel(1'b1, sof, sol, eol, eof);
                    if (stop && hit && x >= err_pos && fault != GOOD)
                        x = length;
                end
                if (stop && hit && fault != GOOD)
                    n = height;
                else if (n != height - 1)
                    idle(hblank);
            end
        end
    endtask

    function integer vbmin;
        input integer width;
        begin
            vbmin = 3 * (width + HBMIN) + HBMIN;
        end
    endfunction

    // Segments
    integer passed = 0;
    integer failed = 0;

    task begin_segment;
        input [8 * 48 - 1:0] name;
        begin
            segment_errors = 0;
            $display("linebuf_tb: %0s", name);
        end
    endtask

    task end_segment;
        begin
            idle(3 * (4096 + HBMIN) + 2 * HBMIN);
            if (segment_errors == 0)
                passed = passed + 1;
            else
                failed = failed + 1;
            $display("  %0s, %0d columns checked so far", (segment_errors == 0) ? "ok" : "FAILED", columns_seen);
        end
    endtask

    integer seed;
    integer w;
    integer h;
    integer n;
    integer widths [0:5];
    integer line_pick;
    integer pos_pick;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rng = 32'h9e37_79b9 ^ seed;
        widths[0] = 54;
        widths[1] = 55;
        widths[2] = 63;
        widths[3] = 64;
        widths[4] = 65;
        widths[5] = 200;
        clear_expected;
        $display("linebuf_tb: seed %0d", seed);

        idle(6);
        @(negedge clk);
        rst_n = 1'b1;
        idle(4);

        begin_segment("spec widths back to back at HBMIN and VBMIN");
        for (n = 0; n < 12; n = n + 1) begin
            w = widths[n % 6];
            h = (n < 6) ? 7 + rnd(6) : 1 + rnd(4);
            send_frame(w, h, HBMIN, GOOD, 0, 0, 0);
            idle(vbmin(w));
        end
        end_segment;

        begin_segment("wide lines: 4096, 4081 and 3878 columns");
        send_frame(4096, 8, HBMIN, GOOD, 0, 0, 0);
        idle(vbmin(4096));
        send_frame(4081, 7, HBMIN, GOOD, 0, 0, 0);
        idle(vbmin(4081));
        send_frame(3878, 7, HBMIN, GOOD, 0, 0, 0);
        idle(vbmin(3878));
        end_segment;

        begin_segment("random frames near minimum blanking");
        for (n = 0; n < 24; n = n + 1) begin
            w = 54 + rnd(300);
            h = 1 + rnd(18);
            line_pick = HBMIN + rnd(3);
            send_frame(w, h, line_pick, GOOD, 0, 0, 0);
            idle(vbmin(w) + rnd(4));
        end
        end_segment;

        begin_segment("protocol errors, each followed by a good frame");
        for (n = 1; n <= 9; n = n + 1) begin
            w = 54 + rnd(120);
            h = 8 + rnd(6);
            // Draw the fault position before the call, so that every simulator sees one order
            line_pick = rnd(7);
            pos_pick  = rnd(w - 1);
            case (n)
                SHORT:       send_frame(w, h, HBMIN, SHORT, 2 + line_pick % 5, pos_pick, 0);
                LONG:        send_frame(w, h, HBMIN, LONG, 1 + line_pick % 6, 0, 0);
                GAP:         send_frame(w, h, HBMIN, GAP, line_pick, 1 + pos_pick, 0);
                NO_SOL:      send_frame(w, h, HBMIN, NO_SOL, 1 + line_pick % 6, 0, 0);
                NO_EOL:      send_frame(w, h, HBMIN, NO_EOL, line_pick, 1 + pos_pick, 0);
                SOF_INSIDE:  send_frame(w, h, HBMIN, SOF_INSIDE, 1 + line_pick % 6, 0, 0);
                SHORT_FIRST: send_frame(w, h, HBMIN, SHORT_FIRST, 0, pos_pick % 53, 0);
                EOF_NO_EOL:  send_frame(w, h, HBMIN, EOF_NO_EOL, line_pick, pos_pick, 0);
                default:     send_frame(w, h, HBMIN, LONG_FIRST, 0, 0, 0);
            endcase
            idle(HBMIN);
            w = 54 + rnd(100);
            h = 7 + rnd(4);
            send_frame(w, h, HBMIN, GOOD, 0, 0, 0);
            idle(vbmin(w));
        end
        end_segment;

        begin_segment("errors cut short, next frame at once");
        for (n = 1; n <= 8; n = n + 1) begin
            w = 64 + 16 * rnd(4) + ((n % 2) ? 1 : 0);
            line_pick = 1 + rnd(5);
            pos_pick  = 1 + rnd(w - 1);
            case (n % 4)
                0:       send_frame(w, 9, HBMIN, GAP, line_pick, pos_pick, 1);
                1:       send_frame(w, 9, HBMIN, NO_SOL, line_pick, 0, 1);
                2:       send_frame(w, 9, HBMIN, SOF_INSIDE, line_pick, 0, 1);
                default: send_frame(w, 9, HBMIN, LONG, line_pick, w, 1);
            endcase
            send_frame(w, 8, HBMIN, GOOD, 0, 0, 0);
            idle(vbmin(w));
        end
        end_segment;

        begin_segment("early pix_sof during and after the flush lines");
        w = 65;
        send_frame(w, 9, HBMIN, GOOD, 0, 0, 0);
        idle(40);
        send_frame(w, 3, HBMIN, GOOD, 0, 0, 0);
        idle(vbmin(w));
        send_frame(w, 9, HBMIN, GOOD, 0, 0, 0);
        idle(vbmin(w) - 1);
        send_frame(w, 9, HBMIN, GOOD, 0, 0, 0);
        idle(vbmin(w));
        send_frame(w, 9, HBMIN, GOOD, 0, 0, 0);
        idle(vbmin(w));
        end_segment;

        begin_segment("reset in the middle of a line");
        w = 81;
        send_frame(w, 8, HBMIN, GOOD, 0, 0, 0);
        idle(vbmin(w));
        send_frame(w, 9, HBMIN, CUT, 6, 40, 1);
        rst_n = 1'b0;
        idle(4);
        rst_n = 1'b1;
        idle(4);
        send_frame(w, 9, HBMIN, GOOD, 0, 0, 0);
        idle(vbmin(w));
        end_segment;

        begin_segment("margin: blanking of 2 cycles inside a frame");
        send_frame(65, 10, 2, GOOD, 0, 0, 0);
        idle(vbmin(65));
        send_frame(81, 10, 2, GOOD, 0, 0, 0);
        idle(vbmin(81));
        send_frame(64, 10, 2, GOOD, 0, 0, 0);
        idle(vbmin(64));
        end_segment;

        begin_segment("8,191 lines, then a frame of 8,192 lines");
        send_frame(54, 8191, HBMIN, GOOD, 0, 0, 0);
        idle(vbmin(54));
        send_frame(54, 8192, HBMIN, GOOD, 0, 0, 0);
        idle(vbmin(54));
        end_segment;

        $display("linebuf_tb: %0d columns, %0d frame ends, %0d aborts, %0d SRAM writes checked",
                 columns_seen, ends_seen, aborts_seen, writes_seen);
        $display("linebuf_tb: %0d word loads and %0d first-word reads waited for a write",
                 loads_deferred, reads_deferred);
        $display("linebuf_tb: error flags seen %b", flags_seen[6:0]);
        if (flags_seen[6:0] != 7'h7f) begin
            $display("  FAIL: not every error flag was raised");
            failed = failed + 1;
        end
        if (loads_deferred == 0 || reads_deferred == 0) begin
            $display("  FAIL: the write-data hold case was never exercised");
            failed = failed + 1;
        end
        $display("linebuf_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "linebuf_tb failed");
        $finish;
    end

endmodule
