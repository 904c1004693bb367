// Line buffer

module dpd_linebuf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        col_valid,
    input  wire [7:0]  col_left,
    input  wire [7:0]  col_right,
    input  wire [11:0] col_index,
    input  wire        col_first,
    input  wire        col_last,
    input  wire [12:0] col_line,
    input  wire        col_flush,
    input  wire        frame_end,
    input  wire        frame_abort,
    output reg         win_valid,
    output reg  [55:0] win_left,
    output reg  [55:0] win_right,
    output reg  [6:0]  win_mask,
    output reg  [11:0] win_index,
    output reg         win_first,
    output reg         win_last,
    output reg  [12:0] win_row,
    output reg         win_centre,
    output reg         win_frame_end,
    output reg         win_frame_abort
);

    genvar bank;
    genvar row;
    genvar slot;

    // Decode the input column
    wire [3:0] in_slot     = col_index[3:0];
    wire [7:0] in_word     = col_index[11:4];
    wire       line_start  = col_valid & col_first;
    wire       line_end    = col_valid & col_last;
    wire       frame_start = line_start & ~col_flush & (col_line == 13'd0);

    // Line rotation and row tags
    reg  [2:0]  write_bank;
    reg  [5:0]  bank_tag;
    reg  [5:0]  row_tag;
    reg  [35:0] row_pick;
    wire [5:0]  next_row_tag;
    wire [35:0] next_row_pick;

    generate
        for (row = 0; row < 6; row = row + 1) begin : rotate_gen
            wire [3:0] sum  = {1'b0, write_bank} + row;
            wire [2:0] held = (sum >= 4'd6) ? sum[2:0] - 3'd6 : sum[2:0];

            for (bank = 0; bank < 6; bank = bank + 1) begin : pick_gen
                assign next_row_pick[6 * row + bank] = (held == bank);
            end

            assign next_row_tag[row] = |(bank_tag & next_row_pick[6 * row +: 6]);
        end
    endgenerate

    // Take the row map at the first column of every line, and clear the tags at a frame start
    always @(posedge clk) begin
        if (!rst_n) begin
            write_bank <= 3'd0;
            bank_tag   <= 6'd0;
            row_tag    <= 6'd0;
        end else begin
            if (line_start)
                row_tag <= frame_start ? 6'd0 : next_row_tag;
            if (frame_start)
                bank_tag <= 6'd0;
            if (line_end) begin
                bank_tag[write_bank] <= ~col_flush;
                write_bank           <= (write_bank == 3'd5) ? 3'd0 : write_bank + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (line_start)
            row_pick <= next_row_pick;
    end

    // Gather one word, a clock gate per column slot
    wire [255:0] gather;

    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : gather_gen
            wire       slot_clk;
            reg [15:0] slot_data;

            dpd_clock_gate u_gate (
                .clk        (clk),
                .enable     (col_valid & (in_slot == slot)),
                .test_enable(scan_en),
                .gated_clk  (slot_clk)
            );

            always @(posedge slot_clk)
                slot_data <= {col_right, col_left};

            assign gather[16 * slot +: 16] = slot_data;
        end
    endgenerate

    // Schedule the SRAM accesses
    // One access per edge. The read one word ahead, set up at slot 14, goes first: its word
    // reaches the staging register at the end of slot 0 of the next word, just in time for the
    // column select. The finished word comes next, then the first word of the next line.
    reg        word_pending;
    reg [7:0]  pending_word;
    reg [2:0]  pending_bank;
    reg        first_pending;
    reg        access_write;
    reg        access_read;
    reg        stage_load;

    wire word_done   = col_valid & ((in_slot == 4'd15) | col_last);
    wire read_ahead  = col_valid & (in_slot == 4'd14) & ~col_last;
    wire read_first  = line_end | first_pending;
    wire write_load  = word_pending & ~access_write & ~read_ahead;
    wire read_grant  = read_ahead | (read_first & ~write_load);
    wire [7:0] read_word = read_ahead ? in_word + 8'd1 : 8'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            word_pending  <= 1'b0;
            first_pending <= 1'b0;
            access_write  <= 1'b0;
            access_read   <= 1'b0;
            stage_load    <= 1'b0;
        end else begin
            word_pending  <= word_done | (word_pending & ~write_load);
            first_pending <= read_first & write_load;
            access_write  <= write_load;
            access_read   <= read_grant;
            stage_load    <= access_read;
        end
    end

    always @(posedge clk) begin
        if (word_done) begin
            pending_word <= in_word;
            pending_bank <= write_bank;
        end
    end

    // Hold the finished word for its write
    wire         write_clk;
    reg  [255:0] write_data;

    dpd_clock_gate u_write_gate (
        .clk        (clk),
        .enable     (write_load),
        .test_enable(scan_en),
        .gated_clk  (write_clk)
    );

    always @(posedge write_clk)
        write_data <= gather;

    // Input column pipeline
    reg        s1_valid;
    reg [7:0]  s1_left;
    reg [7:0]  s1_right;
    reg [11:0] s1_index;
    reg        s1_first;
    reg        s1_last;
    reg [12:0] s1_row;
    reg        s1_real;
    reg        s1_end;
    reg        s1_abort;

    reg        s2_valid;
    reg [7:0]  s2_left;
    reg [7:0]  s2_right;
    reg [11:0] s2_index;
    reg        s2_first;
    reg        s2_last;
    reg [12:0] s2_row;
    reg        s2_real;
    reg        s2_end;
    reg        s2_abort;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_end   <= 1'b0;
            s1_abort <= 1'b0;
            s2_valid <= 1'b0;
            s2_end   <= 1'b0;
            s2_abort <= 1'b0;
        end else begin
            s1_valid <= col_valid;
            s1_end   <= frame_end;
            s1_abort <= frame_abort;
            s2_valid <= s1_valid;
            s2_end   <= s1_end;
            s2_abort <= s1_abort;
        end
    end

    always @(posedge clk) begin
        s1_left  <= col_left;
        s1_right <= col_right;
        s1_index <= col_index;
        s1_first <= col_first;
        s1_last  <= col_last;
        s1_row   <= col_line - 13'd3;
        s1_real  <= ~col_flush;
        s2_left  <= s1_left;
        s2_right <= s1_right;
        s2_index <= s1_index;
        s2_first <= s1_first;
        s2_last  <= s1_last;
        s2_row   <= s1_row;
        s2_real  <= s1_real;
    end

    // SRAM banks: control, staging register and column select
    wire [6 * 256 - 1:0] bank_rdata;
    wire [6 * 16 - 1:0]  bank_column;
    wire [5:0]           bank_ce;
    wire [5:0]           bank_we;
    wire [6 * 8 - 1:0]   bank_addr;

    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : bank_gen
            reg         ce;
            reg         we;
            reg [7:0]   addr;
            wire        stage_clk;
            reg [255:0] staging;
            reg [3:0]   select;
            reg [15:0]  column;

            always @(posedge clk) begin
                if (!rst_n)
                    ce <= 1'b0;
                else
                    ce <= read_grant | (write_load & (pending_bank == bank));
            end

            always @(posedge clk) begin
                we   <= write_load;
                addr <= write_load ? pending_word : read_word;
            end

            // Load the staging register only in the cycle after a read, because the read port
            // is unknown after a cycle without one.
            dpd_clock_gate u_stage_gate (
                .clk        (clk),
                .enable     (stage_load),
                .test_enable(scan_en),
                .gated_clk  (stage_clk)
            );

            always @(posedge stage_clk)
                staging <= bank_rdata[256 * bank +: 256];

            always @(posedge clk) begin
                select <= in_slot;
                column <= staging[{select, 4'd0} +: 16];
            end

            assign bank_ce[bank]                = ce;
            assign bank_we[bank]                = we;
            assign bank_addr[8 * bank +: 8]     = addr;
            assign bank_column[16 * bank +: 16] = column;
        end
    endgenerate

    dpd_sram u_lb0 (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (bank_ce[0]),
        .we     (bank_we[0]),
        .addr   (bank_addr[7:0]),
        .wdata  (write_data),
        .rdata  (bank_rdata[255:0])
    );

    dpd_sram u_lb1 (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (bank_ce[1]),
        .we     (bank_we[1]),
        .addr   (bank_addr[15:8]),
        .wdata  (write_data),
        .rdata  (bank_rdata[511:256])
    );

    dpd_sram u_lb2 (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (bank_ce[2]),
        .we     (bank_we[2]),
        .addr   (bank_addr[23:16]),
        .wdata  (write_data),
        .rdata  (bank_rdata[767:512])
    );

    dpd_sram u_lb3 (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (bank_ce[3]),
        .we     (bank_we[3]),
        .addr   (bank_addr[31:24]),
        .wdata  (write_data),
        .rdata  (bank_rdata[1023:768])
    );

    dpd_sram u_lb4 (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (bank_ce[4]),
        .we     (bank_we[4]),
        .addr   (bank_addr[39:32]),
        .wdata  (write_data),
        .rdata  (bank_rdata[1279:1024])
    );

    dpd_sram u_lb5 (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (bank_ce[5]),
        .we     (bank_we[5]),
        .addr   (bank_addr[47:40]),
        .wdata  (write_data),
        .rdata  (bank_rdata[1535:1280])
    );

    // Rotate the banks into rows and mask rows outside the frame
    reg [15:0] row_column [0:5];
    integer    k;
    integer    b;

    always @(*) begin
        for (k = 0; k < 6; k = k + 1) begin
            row_column[k] = 16'd0;
            for (b = 0; b < 6; b = b + 1)
                row_column[k] = row_column[k] | (bank_column[16 * b +: 16] & {16{row_pick[6 * k + b]}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            win_valid       <= 1'b0;
            win_frame_end   <= 1'b0;
            win_frame_abort <= 1'b0;
        end else begin
            win_valid       <= s2_valid;
            win_frame_end   <= s2_end;
            win_frame_abort <= s2_abort;
        end
    end

    integer    r;

    always @(posedge clk) begin
        for (r = 0; r < 6; r = r + 1) begin
            win_left[8 * r +: 8]  <= row_column[r][7:0] & {8{row_tag[r]}};
            win_right[8 * r +: 8] <= row_column[r][15:8] & {8{row_tag[r]}};
        end
        win_left[55:48]  <= s2_left;
        win_right[55:48] <= s2_right;
        win_mask         <= {s2_real, row_tag};
        win_index        <= s2_index;
        win_first        <= s2_first;
        win_last         <= s2_last;
        win_row          <= s2_row;
        win_centre       <= row_tag[3];
    end

    // Scheduling checks
    // The hold multicycle on wd_in rests on the first property: the write-data register never
    // loads at an edge where a line SRAM writes, so wd_in is stable one cycle either side of a
    // write. The gate is open at every edge of scan shift, when the wrapper blocks the write.
    // The others show that no finished word is dropped and that the first word of a line
    // reaches its staging register before the line's first column is selected. That takes two
    // idle cycles between lines when the last word of a line holds one column, and one otherwise.
    wire write_data_loads = write_load | scan_en;
    wire bank_writes      = |(bank_ce & bank_we) & ~scan_en;

    write_data_hold: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(write_data_loads && bank_writes)
    );

    word_kept: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(word_done && word_pending && !write_load)
    );

    first_word_in_time: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(line_start && !frame_start && (first_pending || access_read))
    );

endmodule
