// Pixel stream driver and resets

    // Driver modes of the case files
    localparam int MODE_NONE   = 0;
    localparam int MODE_LENGTH = 1;
    localparam int MODE_GAP    = 2;
    localparam int MODE_STRAY  = 3;
    localparam int MODE_SOL    = 4;
    localparam int MODE_SOF    = 5;
    localparam int MODE_EOF    = 6;
    localparam int MODE_RESET  = 7;

    // Driver progress
    int          drive_index = -1;
    int          drive_line = -1;
    bit          frame_done [0:1023];
    longint      frame_first_edge [0:1023];
    longint      frame_last_edge [0:1023];
    longint      pixel_edge = 0;
    longint      line_start_edge = 0;
    longint      line_period_min = 0;
    longint      line_period_max = 0;
    logic [31:0] pixel_lfsr = 32'hC0FF_EE11;

    // Core reset edges of the last pulse
    longint core_fall = 0;
    longint core_rise = 0;
    int     core_pulses = 0;
    bit     drive_busy = 1'b0;
    bit     figures_wanted = 1'b0;

    initial begin
        for (int k = 0; k < 1024; k++) begin
            frame_done[k] = 1'b0;
            frame_first_edge[k] = 0;
            frame_last_edge[k] = 0;
        end
    end

    // Drive one cycle of the pixel port, with noise on the flags of idle cycles
    task automatic pixel_cycle(bit valid, logic [15:0] word = 16'h0, bit sof = 0, bit sol = 0,
                               bit eol = 0, bit eof = 0);
        @(negedge core_clk);
        pixel_lfsr = lfsr_next(pixel_lfsr);
        pix_valid = valid;
        if (valid) begin
            pix_left = word[15:8];
            pix_right = word[7:0];
            pix_sof = sof;
            pix_sol = sol;
            pix_eol = eol;
            pix_eof = eof;
            pixel_edge = core_edge + 1;
        end else begin
            {pix_left, pix_right} = pixel_lfsr[15:0];
            {pix_sof, pix_sol, pix_eol, pix_eof} = pixel_lfsr[19:16];
        end
    endtask

    task automatic pixel_idle(int cycles);
        for (int k = 0; k < cycles; k++)
            pixel_cycle(1'b0);
    endtask

    function automatic logic [15:0] pixel_word(int index, int row, int column);
        int width;
        width = frame_width(index);
        return pixel_mem[int'(frame_word(index, 0)) + row * width + column % width];
    endfunction

    task automatic note_line_start();
        if (line_start_edge != 0) begin
            longint period;
            period = pixel_edge - line_start_edge;
            if (line_period_min == 0 || period < line_period_min)
                line_period_min = period;
            if (period > line_period_max)
                line_period_max = period;
        end
        line_start_edge = pixel_edge;
    endtask

    task automatic core_reset_pulse(int cycles);
        core_rst_n = 1'b0;
        core_fall = core_edge + 1;
        repeat (cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_rise = core_edge + 1;
        core_pulses = core_pulses + 1;
        note($sformatf("core reset from edge %0d to %0d", core_fall, core_rise));
    endtask

    task automatic core_reset_next(int cycles);
        @(negedge core_clk);
        core_reset_pulse(cycles);
    endtask

    task automatic chain_reset_pulse(int cycles);
        chain_rst_n = 1'b0;
        chain_fall.push_back(core_edge + 1);
        repeat (cycles) @(negedge core_clk);
        chain_rst_n = 1'b1;
        chain_rise.push_back(core_edge + 1);
        note($sformatf("chain reset from edge %0d to %0d", chain_fall[$], chain_rise[$]));
    endtask

    task automatic ring_reset_pulse(int cycles);
        ring_rst_n = 1'b0;
        ring_fall.push_back(ring_edge + 1);
        repeat (cycles) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_rise.push_back(ring_edge + 1);
        note($sformatf("ring reset from ring edge %0d to %0d", ring_fall[$], ring_rise[$]));
    endtask

    // Drive one frame from the case, then its vertical blanking
    task automatic drive_frame(int index, longint start_edge = 0);
        int width;
        int height;
        int hblank;
        int mode;
        int error_line;
        int error_column;
        bit stop;
        bit stopped;
        width = frame_width(index);
        height = frame_height(index);
        hblank = frame_hblank(index);
        mode = int'(frame_word(index, 2) >> 16) & 8'hFF;
        stop = frame_word(index, 2)[24];
        error_line = int'(frame_word(index, 4) & 32'hFFFF);
        error_column = int'(frame_word(index, 4) >> 16);

        // place the first pixel at a given edge
        if (start_edge > 0) begin
            @(negedge core_clk);
            while (core_edge + 2 < start_edge)
                @(negedge core_clk);
        end

        drive_busy = 1'b1;
        drive_index = index;
        line_start_edge = 0;
        stopped = 1'b0;
        for (int row = 0; row < height && !stopped; row++) begin
            int blank;
            int length;
            blank = row > 0 ? hblank : 0;
            drive_line = row;

            // well-formed line
            if (mode == MODE_NONE || row != error_line) begin
                pixel_idle(blank);
                for (int column = 0; column < width; column++) begin
                    pixel_cycle(1'b1, pixel_word(index, row, column), row == 0 && column == 0,
                                column == 0, column == width - 1,
                                row == height - 1 && column == width - 1);
                    if (column == 0) begin
                        note_line_start();
                        if (row == 0)
                            frame_first_edge[index] = pixel_edge;
                    end
                end
                continue;
            end

            // blanking with a stray pixel
            if (mode == MODE_STRAY) begin
                pixel_idle(error_column);
                pixel_cycle(1'b1, 16'h5A5A);
                pixel_idle(blank - error_column - 1);
                stopped = stop;
                for (int column = 0; column < width && !stopped; column++)
                    pixel_cycle(1'b1, pixel_word(index, row, column), 1'b0, column == 0,
                                column == width - 1, row == height - 1 && column == width - 1);
                continue;
            end
            pixel_idle(blank);

            // the line with its error
            length = mode == MODE_LENGTH ? error_column + 1 : width;
            for (int column = 0; column < length && !stopped; column++) begin
                bit last;
                if (mode == MODE_RESET && column == error_column) begin
                    fork
                        core_reset_next(int'(frame_word(index, 5)));
                    join_none
                end
                if (mode == MODE_GAP && column == error_column) begin
                    pixel_cycle(1'b0);
                    stopped = stop;
                end
                if (!stopped) begin
                    last = column == length - 1;
                    pixel_cycle(1'b1, pixel_word(index, row, column),
                                (row == 0 && column == 0) || (mode == MODE_SOF && column == 0),
                                column == 0 || (mode == MODE_SOL && column == error_column), last,
                                (row == height - 1 && last) || (mode == MODE_EOF && column == error_column));
                    if (row == 0 && column == 0)
                        frame_first_edge[index] = pixel_edge;
                    stopped = stop && column == error_column;
                end
            end
        end
        frame_last_edge[index] = pixel_edge;
        frame_done[index] = 1'b1;
        pixel_idle(frame_vblank(index));
        drive_busy = 1'b0;
    endtask

    task automatic drive_frames(int first, int last);
        for (int index = first; index <= last; index++)
            drive_frame(index);
    endtask

    task automatic wait_line(int index, int row);
        while (drive_index < index || (drive_index == index && drive_line < row))
            @(negedge core_clk);
    endtask

    task automatic wait_driver_idle();
        while (drive_busy)
            @(negedge core_clk);
    endtask

    task automatic wait_pixels_done(int index);
        while (!frame_done[index])
            @(negedge core_clk);
    endtask

    // Start from every reset at once and wait until each port is open
    task automatic power_up();
        chain_fall.push_back(1);
        ring_fall.push_back(1);
        wait_ring_cycles(6);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        chain_rst_n = 1'b1;
        core_rise = core_edge + 1;
        chain_rise.push_back(core_edge + 1);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_rise.push_back(ring_edge + 1);
        wait_ring_cycles(4);
        note("resets released");
    endtask

    // Cycle budget of each run for the watchdog
    function automatic longint run_limit(string name);
        case (name)
            "workload": return 260000;
            "sweep":    return 700000;
            default:    return 250000;
        endcase
    endfunction

    task automatic finish_run();
        chain_final();
        if (figures_wanted && errors == 0) begin
            $display("FIGURE line_period_cycles %0d", line_period_max);
            $display("FIGURE chain_latency_cycles %0d", max_latency);
        end
        if (register_next != register_total)
            fail($sformatf("%0d register values of the case never checked", register_total - register_next));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask
