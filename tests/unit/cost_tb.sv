// Census and cost array unit testbench

module cost_bench #(
    parameter SHIFTS = 32
) (
    input  logic clk,
    output logic finished,
    output logic passed
);

    localparam HALF = SHIFTS / 2;

    logic rst_n   = 1'b0;
    logic scan_en = 1'b0;

    initial begin
        finished = 1'b0;
        passed   = 1'b0;
    end

    // Window stream into both census instances
    logic        win_valid       = 1'b0;
    logic [55:0] win_left        = '0;
    logic [55:0] win_right       = '0;
    logic [6:0]  win_mask        = '0;
    logic [11:0] win_index       = '0;
    logic        win_first       = 1'b0;
    logic        win_last        = 1'b0;
    logic [12:0] win_row         = '0;
    logic        win_centre      = 1'b0;
    logic        win_frame_end   = 1'b0;
    logic        win_frame_abort = 1'b0;
    logic [12:0] frame_width     = 13'd54;

    wire        left_valid;
    wire [47:0] left_desc;
    wire [7:0]  left_texture;
    wire [11:0] left_index;
    wire        left_first;
    wire        left_last;
    wire [12:0] left_row;
    wire        left_centre;
    wire        left_end;
    wire        left_abort;

    wire        right_valid;
    wire [47:0] right_desc;
    wire [7:0]  right_texture;
    wire [11:0] right_index;
    wire        right_first;
    wire        right_last;
    wire [12:0] right_row;
    wire        right_centre;
    wire        right_end;
    wire        right_abort;

    dpd_census #(.TEXTURE(1)) u_census_left (
        .clk             (clk),
        .rst_n           (rst_n),
        .win_valid       (win_valid),
        .win_rows        (win_left),
        .win_mask        (win_mask),
        .win_index       (win_index),
        .win_first       (win_first),
        .win_last        (win_last),
        .win_row         (win_row),
        .win_centre      (win_centre),
        .win_frame_end   (win_frame_end),
        .win_frame_abort (win_frame_abort),
        .desc_valid      (left_valid),
        .desc            (left_desc),
        .texture         (left_texture),
        .desc_index      (left_index),
        .desc_first      (left_first),
        .desc_last       (left_last),
        .desc_row        (left_row),
        .desc_centre     (left_centre),
        .desc_frame_end  (left_end),
        .desc_frame_abort(left_abort)
    );

    dpd_census #(.TEXTURE(0)) u_census_right (
        .clk             (clk),
        .rst_n           (rst_n),
        .win_valid       (win_valid),
        .win_rows        (win_right),
        .win_mask        (win_mask),
        .win_index       (win_index),
        .win_first       (win_first),
        .win_last        (win_last),
        .win_row         (win_row),
        .win_centre      (win_centre),
        .win_frame_end   (win_frame_end),
        .win_frame_abort (win_frame_abort),
        .desc_valid      (right_valid),
        .desc            (right_desc),
        .texture         (right_texture),
        .desc_index      (right_index),
        .desc_first      (right_first),
        .desc_last       (right_last),
        .desc_row        (right_row),
        .desc_centre     (right_centre),
        .desc_frame_end  (right_end),
        .desc_frame_abort(right_abort)
    );

    wire        part_valid;
    wire [3:0]  part_beat;
    wire [19:0] part_cost;
    wire [11:0] part_texture;
    wire [7:0]  part_col;
    wire [3:0]  part_line;
    wire [8:0]  part_row;
    wire        part_frame_end;
    wire        part_frame_abort;

    dpd_cost_array #(.SHIFTS(SHIFTS)) u_array (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .frame_width     (frame_width),
        .desc_valid      (left_valid),
        .left_desc       (left_desc),
        .right_desc      (right_desc),
        .texture         (left_texture),
        .desc_index      (left_index),
        .desc_first      (left_first),
        .desc_last       (left_last),
        .desc_row        (left_row),
        .desc_centre     (left_centre),
        .desc_frame_end  (left_end),
        .desc_frame_abort(left_abort),
        .part_valid      (part_valid),
        .part_beat       (part_beat),
        .part_cost       (part_cost),
        .part_texture    (part_texture),
        .part_col        (part_col),
        .part_line       (part_line),
        .part_row        (part_row),
        .part_frame_end  (part_frame_end),
        .part_frame_abort(part_frame_abort)
    );

    // Golden model state
    logic [7:0] left_image  [0:6][0:4095];
    logic [7:0] right_image [0:6][0:4095];

    typedef struct packed {
        logic        check;
        logic [11:0] index;
        logic        first;
        logic        last;
        logic [12:0] row;
        logic        centre;
        logic [47:0] left;
        logic [47:0] right;
        logic [7:0]  texture;
    } column_t;

    typedef struct packed {
        logic [1:0]  kind;
        logic [3:0]  beat;
        logic [19:0] cost;
        logic [11:0] texture;
        logic [7:0]  col;
        logic [3:0]  line;
        logic [8:0]  row;
    } event_t;

    localparam logic [1:0] KIND_BEAT  = 2'd0;
    localparam logic [1:0] KIND_END   = 2'd1;
    localparam logic [1:0] KIND_ABORT = 2'd2;

    // Queues hold plain vectors, which every simulator takes
    logic [$bits(column_t)-1:0] expected_columns [$];
    logic [$bits(event_t)-1:0]  expected_events  [$];

    int errors         = 0;
    int cycle          = 0;
    int columns_seen   = 0;
    int beats_seen     = 0;
    int handovers_seen = 0;
    int tokens_seen    = 0;
    int last_start     = -1000;
    int lane_edges     = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge u_array.lane_gen[0].u_lane.lane_clk) begin
        lane_edges <= lane_edges + 1;
    end

    // Own generator, so every simulator sees the same stream
    logic [31:0] random_state = 32'h0D0C_0510 + SHIFTS;

    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // Golden census of one column
    function automatic logic [47:0] golden_census(input bit right, input int x, input logic [6:0] mask);
        logic [47:0] bits;
        logic [7:0]  centre;
        logic [7:0]  sample;
        int          i;
        i      = 0;
        bits   = '0;
        centre = right ? right_image[3][x] : left_image[3][x];
        for (int r = 0; r < 7; r++) begin
            for (int dx = -3; dx <= 3; dx++) begin
                if (r != 3 || dx != 0) begin
                    sample  = right ? right_image[r][x+dx] : left_image[r][x+dx];
                    bits[i] = mask[r] && (sample < centre);
                    i++;
                end
            end
        end
        return bits;
    endfunction

    function automatic logic [7:0] golden_texture(input int x);
        int difference;
        difference = int'(left_image[3][x+1]) - int'(left_image[3][x-1]);
        return 8'(difference < 0 ? -difference : difference);
    endfunction

    // Drive one column, or an idle cycle with random side band
    task automatic drive_column(input int x, input int width, input int row, input bit centre, input logic [6:0] mask);
        @(negedge clk);
        win_valid  = 1'b1;
        win_mask   = mask;
        win_index  = 12'(x);
        win_first  = (x == 0);
        win_last   = (x == width - 1);
        win_row    = 13'(row);
        win_centre = centre;
        for (int r = 0; r < 7; r++) begin
            win_left[8*r +: 8]  = left_image[r][x];
            win_right[8*r +: 8] = right_image[r][x];
        end
    endtask

    task automatic drive_idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            win_valid       = 1'b0;
            win_frame_end   = 1'b0;
            win_frame_abort = 1'b0;
            win_left        = 56'({random32(), random32()});
            win_right       = 56'({random32(), random32()});
            win_mask        = 7'(random32());
            win_index       = 12'(random32());
            win_first       = 1'(random32());
            win_last        = 1'(random32());
            win_row         = 13'(random32());
            win_centre      = 1'(random32());
        end
    endtask

    // One window line: random samples, golden results, then the stream
    task automatic run_line(input int width, input int row, input bit centre, input logic [6:0] mask,
                            input int cut, input int blank, input int levels);
        logic [47:0] left_census  [0:4095];
        logic [47:0] right_census [0:4095];
        int          cells;
        int          handed;
        int          first_column;
        int          last_column;
        int          texture_sum;
        int          cost [0:31];
        logic [47:0] difference;
        column_t     column;
        event_t      beat;

        for (int r = 0; r < 7; r++) begin
            for (int x = 0; x < width; x++) begin
                left_image[r][x]  = 8'(random32() % levels);
                right_image[r][x] = 8'(random32() % levels);
            end
        end

        // Columns x whose census is complete (x + 3 arrived)
        for (int x = 0; x + 3 < cut; x++) begin
            column.check   = (x >= 3);
            column.index   = 12'(x);
            column.first   = (x == 0);
            column.last    = (x == width - 1);
            column.row     = 13'(row);
            column.centre  = centre;
            column.left    = '0;
            column.right   = '0;
            column.texture = '0;
            if (x >= 3) begin
                left_census[x]  = golden_census(1'b0, x, mask);
                right_census[x] = golden_census(1'b1, x, mask);
                column.left     = left_census[x];
                column.right    = right_census[x];
                column.texture  = golden_texture(x);
            end
            expected_columns.push_back(column);
        end

        // Handovers of the cells whose last needed column arrived
        cells  = (width - 38) / 16;
        handed = 0;
        if (centre) begin
            for (int c = 0; c < cells; c++) begin
                first_column = 19 + 16 * c;
                last_column  = 34 + 16 * c;
                if (last_column + HALF + 2 <= cut - 1) begin
                    texture_sum = 0;
                    for (int s = 0; s < SHIFTS; s++) begin
                        cost[s] = 0;
                    end
                    for (int x = first_column; x <= last_column; x++) begin
                        texture_sum += int'(golden_texture(x));
                        for (int s = 0; s < SHIFTS; s++) begin
                            difference = left_census[x] ^ right_census[x + s - HALF];
                            cost[s] += $countones(difference);
                        end
                    end
                    for (int k = 0; k < HALF; k++) begin
                        beat.kind    = KIND_BEAT;
                        beat.beat    = 4'(k);
                        beat.cost    = {10'(cost[2*k+1]), 10'(cost[2*k])};
                        beat.texture = 12'(texture_sum);
                        beat.col     = 8'(c);
                        beat.line    = 4'(row % 16);
                        beat.row     = 9'(row / 16);
                        expected_events.push_back(beat);
                    end
                    handed++;
                end
            end
        end

        $display("cost_tb[%0d]: line W=%0d row=%0d centre=%0d mask=%b cut=%0d: %0d of %0d cells due",
                 SHIFTS, width, row, centre, mask, cut, handed, cells);

        for (int x = 0; x < cut; x++) begin
            drive_column(x, width, row, centre, mask);
        end
        drive_idle(blank);
    endtask

    // Frame token, one idle cycle
    task automatic frame_token(input bit abort);
        event_t token;
        token      = '0;
        token.kind = abort ? KIND_ABORT : KIND_END;
        expected_events.push_back(token);
        @(negedge clk);
        win_valid       = 1'b0;
        win_frame_end   = !abort;
        win_frame_abort = abort;
        drive_idle(1);
    endtask

    // Census checks
    always @(posedge clk) begin
        column_t want;
        if (rst_n) begin
            if (left_valid !== right_valid || left_end !== right_end || left_abort !== right_abort) begin
                $display("ERROR[%0d] cycle %0d: census instances out of step", SHIFTS, cycle);
                errors++;
            end
            if (left_valid) begin
                if (expected_columns.size() == 0) begin
                    $display("ERROR[%0d] cycle %0d: census column %0d not expected", SHIFTS, cycle, left_index);
                    errors++;
                end else begin
                    want = expected_columns.pop_front();
                    columns_seen++;
                    if (left_index !== want.index || left_first !== want.first || left_last !== want.last
                        || left_row !== want.row || left_centre !== want.centre) begin
                        $display("ERROR[%0d] cycle %0d: census side band index %0d first %0d last %0d row %0d centre %0d, expected %0d %0d %0d %0d %0d",
                                 SHIFTS, cycle, left_index, left_first, left_last, left_row, left_centre,
                                 want.index, want.first, want.last, want.row, want.centre);
                        errors++;
                    end else if (want.check && (left_desc !== want.left || right_desc !== want.right
                                                || left_texture !== want.texture)) begin
                        $display("ERROR[%0d] cycle %0d: census of column %0d: left %h/%h right %h/%h texture %0d/%0d", SHIFTS,
                                 cycle, want.index, left_desc, want.left, right_desc, want.right,
                                 left_texture, want.texture);
                        errors++;
                    end
                end
            end
        end
    end

    // Handover checks
    always @(posedge clk) begin
        event_t want;
        if (rst_n && (part_valid || part_frame_end || part_frame_abort)) begin
            if (expected_events.size() == 0) begin
                $display("ERROR[%0d] cycle %0d: output not expected (valid %0d end %0d abort %0d)", SHIFTS,
                         cycle, part_valid, part_frame_end, part_frame_abort);
                errors++;
            end else begin
                want = expected_events.pop_front();
                if (part_valid && (part_frame_end || part_frame_abort)) begin
                    $display("ERROR[%0d] cycle %0d: frame token together with a beat", SHIFTS, cycle);
                    errors++;
                end else if (part_valid) begin
                    beats_seen++;
                    if (part_beat == 4'd0) begin
                        if (cycle - last_start < 16) begin
                            $display("ERROR[%0d] cycle %0d: handover %0d cycles after the previous", SHIFTS, cycle, cycle - last_start);
                            errors++;
                        end
                        last_start = cycle;
                        handovers_seen++;
                    end else if (cycle - last_start != int'(part_beat)) begin
                        $display("ERROR[%0d] cycle %0d: beat %0d not consecutive", SHIFTS, cycle, part_beat);
                        errors++;
                    end
                    if (want.kind != KIND_BEAT || part_beat !== want.beat || part_cost !== want.cost
                        || part_texture !== want.texture || part_col !== want.col
                        || part_line !== want.line || part_row !== want.row) begin
                        $display("ERROR[%0d] cycle %0d: beat %0d cost %h texture %0d col %0d line %0d row %0d", SHIFTS,
                                 cycle, part_beat, part_cost, part_texture, part_col, part_line, part_row);
                        $display("      expected kind %0d beat %0d cost %h texture %0d col %0d line %0d row %0d",
                                 want.kind, want.beat, want.cost, want.texture, want.col, want.line, want.row);
                        errors++;
                    end
                end else begin
                    tokens_seen++;
                    if (want.kind != (part_frame_abort ? KIND_ABORT : KIND_END)
                        || (part_frame_end && part_frame_abort)) begin
                        $display("ERROR[%0d] cycle %0d: token end %0d abort %0d, expected kind %0d", SHIFTS,
                                 cycle, part_frame_end, part_frame_abort, want.kind);
                        errors++;
                    end
                end
            end
        end
    end

    // Lane clock gate in a long blanking
    task automatic check_gating;
        int edges_before;
        drive_idle(HALF + 16);
        edges_before = lane_edges;
        drive_idle(60);
        if (lane_edges != edges_before) begin
            $display("ERROR[%0d]: lane clock ran %0d edges in blanking", SHIFTS, lane_edges - edges_before);
            errors++;
        end
        @(negedge clk);
        scan_en = 1'b1;
        edges_before = lane_edges;
        drive_idle(10);
        scan_en = 1'b0;
        @(negedge clk);
        if (lane_edges - edges_before < 10) begin
            $display("ERROR[%0d]: scan enable gave %0d lane clock edges in 10 cycles", SHIFTS, lane_edges - edges_before);
            errors++;
        end
        $display("cost_tb[%0d]: lane clock idle in blanking, running with scan enable", SHIFTS);
        drive_idle(10);
    endtask

    // Stimulus steps: a window line, a frame token, idle cycles or the clock gate check
    typedef enum logic [2:0] {STEP_LINE, STEP_END, STEP_ABORT, STEP_IDLE, STEP_GATING} step_kind_t;

    typedef struct packed {
        step_kind_t kind;
        logic [12:0] width;
        logic [12:0] row;
        logic        centre;
        logic [6:0]  mask;
        logic [12:0] cut;
        logic [7:0]  blank;
        logic [8:0]  levels;
    } step_t;

    logic [$bits(step_t)-1:0] steps [$];

    function automatic step_t line_step(input int width, input int row, input bit centre,
                                        input logic [6:0] mask, input int cut, input int blank,
                                        input int levels);
        step_t step;
        step.kind   = STEP_LINE;
        step.width  = 13'(width);
        step.row    = 13'(row);
        step.centre = centre;
        step.mask   = mask;
        step.cut    = 13'(cut);
        step.blank  = 8'(blank);
        step.levels = 9'(levels);
        return step;
    endfunction

    function automatic step_t other_step(input step_kind_t kind, input int blank);
        step_t step;
        step       = '0;
        step.kind  = kind;
        step.blank = 8'(blank);
        return step;
    endfunction

    initial begin
        step_t step;

        // Narrowest frame, one cell, top and bottom rows masked
        steps.push_back(line_step(54, 8189, 1'b0, 7'b1000000, 54, 32, 256));
        steps.push_back(line_step(54, 0,    1'b1, 7'b1111000, 54, 32, 256));
        steps.push_back(line_step(54, 1,    1'b1, 7'b1111100, 54, 32, 4));
        steps.push_back(line_step(54, 2,    1'b1, 7'b1111110, 54, 37, 256));
        steps.push_back(line_step(54, 3,    1'b1, 7'b0001111, 54, 32, 256));
        steps.push_back(line_step(54, 4,    1'b0, 7'b0000111, 54, 32, 256));
        steps.push_back(other_step(STEP_END, 40));

        // Two cells, rows across a cell row boundary
        steps.push_back(line_step(70, 14,   1'b1, 7'b1111111, 70, 32, 256));
        steps.push_back(line_step(70, 15,   1'b1, 7'b1111111, 70, 32, 3));
        steps.push_back(line_step(70, 16,   1'b1, 7'b1111111, 70, 45, 256));
        steps.push_back(line_step(70, 8190, 1'b1, 7'b0001111, 70, 32, 256));
        steps.push_back(other_step(STEP_END, 33));

        // Wide lines, then a line cut just after cell 4 became complete
        steps.push_back(line_step(300, 47,  1'b1, 7'b1111111, 300, 32, 256));
        steps.push_back(line_step(300, 48,  1'b1, 7'b1011101, 300, 32, 16));
        steps.push_back(line_step(300, 100, 1'b1, 7'b1111111, 300, 32, 256));
        steps.push_back(line_step(300, 101, 1'b1, 7'b1111111, 101 + HALF, 0, 256));
        steps.push_back(other_step(STEP_ABORT, 40));

        // A line cut one column before cell 4 is complete
        steps.push_back(line_step(300, 200, 1'b1, 7'b1111111, 300, 32, 256));
        steps.push_back(line_step(300, 201, 1'b1, 7'b1111111, 100 + HALF, 5, 256));
        steps.push_back(other_step(STEP_ABORT, 40));

        // Long blanking between lines, clock gate and scan enable
        steps.push_back(line_step(300, 300, 1'b1, 7'b1111111, 300, 0, 256));
        steps.push_back(other_step(STEP_GATING, 0));
        steps.push_back(line_step(300, 301, 1'b1, 7'b1111111, 300, 32, 256));
        steps.push_back(line_step(300, 302, 1'b0, 7'b0111111, 300, 32, 256));
        steps.push_back(other_step(STEP_END, 40));

        // Width with 15 spare columns, so the cell after the last would complete
        steps.push_back(line_step(85, 33,   1'b1, 7'b1111111, 85, 32, 256));
        steps.push_back(line_step(85, 34,   1'b1, 7'b1111111, 85, 32, 256));
        steps.push_back(other_step(STEP_END, 40));

        // Line cut before any cell
        steps.push_back(line_step(70, 5,    1'b1, 7'b1111111, 30, 2, 256));
        steps.push_back(other_step(STEP_ABORT, 100));

        $display("cost_tb[%0d]: %0d steps", SHIFTS, steps.size());
        drive_idle(4);
        @(negedge clk);
        rst_n = 1'b1;
        drive_idle(8);

        while (steps.size() != 0) begin
            step = steps.pop_front();
            case (step.kind)
                STEP_LINE: begin
                    frame_width = step.width;
                    run_line(int'(step.width), int'(step.row), step.centre, step.mask,
                             int'(step.cut), int'(step.blank), int'(step.levels));
                end
                STEP_END, STEP_ABORT: begin
                    frame_token(step.kind == STEP_ABORT);
                    drive_idle(int'(step.blank));
                end
                STEP_GATING: begin
                    check_gating();
                end
                default: begin
                    drive_idle(int'(step.blank));
                end
            endcase
        end

        if (expected_events.size() != 0 || expected_columns.size() != 0) begin
            $display("ERROR[%0d]: %0d outputs and %0d census columns never came", SHIFTS,
                     expected_events.size(), expected_columns.size());
            errors++;
        end
        $display("cost_tb[%0d]: %0d census columns, %0d handovers (%0d beats), %0d tokens checked",
                 SHIFTS, columns_seen, handovers_seen, beats_seen, tokens_seen);
        if (errors != 0)
            $display("cost_tb[%0d]: FAIL with %0d errors", SHIFTS, errors);
        else
            $display("cost_tb[%0d]: PASS", SHIFTS);
        passed   = (errors == 0);
        finished = 1'b1;
    end

endmodule

module cost_tb;

    logic clk = 1'b0;
    logic finished_32;
    logic finished_24;
    logic passed_32;
    logic passed_24;

    always #1 clk = ~clk;

    // Both sizes run side by side
    cost_bench #(.SHIFTS(32)) u_bench_32 (.clk(clk), .finished(finished_32), .passed(passed_32));
    cost_bench #(.SHIFTS(24)) u_bench_24 (.clk(clk), .finished(finished_24), .passed(passed_24));

    initial begin
        fork
            wait (finished_32 && finished_24);
            #2000000;
        join_any
        if (!(finished_32 && finished_24)) begin
            $display("cost_tb: FAIL time-out");
            $fatal(1, "cost_tb time-out");
        end
        if (!(passed_32 && passed_24)) begin
            $display("cost_tb: FAIL");
            $fatal(1, "cost_tb failed");
        end
        $display("cost_tb: PASS");
        $finish;
    end

endmodule
