// Pixel input and framing

module dpd_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pix_valid,
    input  wire [7:0]  pix_left,
    input  wire [7:0]  pix_right,
    input  wire        pix_sof,
    input  wire        pix_sol,
    input  wire        pix_eol,
    input  wire        pix_eof,
    output reg         col_valid,
    output reg  [7:0]  col_left,
    output reg  [7:0]  col_right,
    output reg  [11:0] col_index,
    output reg         col_first,
    output reg         col_last,
    output reg  [12:0] col_line,
    output reg         col_flush,
    output reg  [12:0] frame_width,
    output reg         frame_end,
    output reg         frame_abort,
    output reg  [6:0]  err_event
);

    localparam HBMIN = 32;

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] LINE  = 2'd1;
    localparam [1:0] BLANK = 2'd2;
    localparam [1:0] FLUSH = 2'd3;

    localparam SHORT_LINE  = 0;
    localparam LONG_LINE   = 1;
    localparam VALID_GAP   = 2;
    localparam MISSING_SOL = 3;
    localparam MISSING_EOL = 4;
    localparam BAD_FRAME   = 5;
    localparam EARLY_SOF   = 6;

    // Port registers
    reg        port_open;
    reg        in_valid;
    reg [7:0]  in_left;
    reg [7:0]  in_right;
    reg        in_sof;
    reg        in_sol;
    reg        in_eol;
    reg        in_eof;

    // The port stays closed for the first edge out of reset, so that the first pixel taken is
    // the one sampled at the fourth edge after the reset pin rises.
    always @(posedge clk) begin
        if (!rst_n) begin
            port_open <= 1'b0;
            in_valid  <= 1'b0;
        end else begin
            port_open <= 1'b1;
            in_valid  <= pix_valid & port_open;
        end
    end

    always @(posedge clk) begin
        in_left  <= pix_left;
        in_right <= pix_right;
        in_sof   <= pix_sof;
        in_sol   <= pix_sol;
        in_eol   <= pix_eol;
        in_eof   <= pix_eof;
    end

    // Framing state
    reg [1:0]  state;
    reg [12:0] column;
    reg [12:0] line;
    reg [11:0] last_column;
    reg [1:0]  flush_line;
    reg        flush_blank;

    wire first_line  = (line == 13'd0);
    wire width_match = (column[11:0] == last_column);

    // Check a pixel inside a line
    reg [6:0] line_error;

    always @(*) begin
        line_error = 7'd0;
        if (!in_valid) begin
            line_error[VALID_GAP] = 1'b1;
        end else begin
            if (in_sol)
                line_error[MISSING_EOL] = 1'b1;
            if (in_sof)
                line_error[BAD_FRAME] = 1'b1;
            if (in_eof & ~in_eol)
                line_error[BAD_FRAME] = 1'b1;
            if (first_line) begin
                if (column[12])
                    line_error[LONG_LINE] = 1'b1;
                if (in_eol & (column < 13'd53))
                    line_error[BAD_FRAME] = 1'b1;
            end else begin
                if (column == frame_width)
                    line_error[LONG_LINE] = 1'b1;
                if (in_eol & (column < {1'b0, last_column}))
                    line_error[SHORT_LINE] = 1'b1;
            end
        end
    end

    // Check the first pixel of a frame or of a later line
    reg [6:0] start_error;

    always @(*) begin
        start_error = 7'd0;
        if (state == IDLE) begin
            if (in_eol | in_eof)
                start_error[BAD_FRAME] = 1'b1;
        end else begin
            if (!in_sol)
                start_error[MISSING_SOL] = 1'b1;
            if (in_sof)
                start_error[BAD_FRAME] = 1'b1;
            if (in_eof & ~in_eol)
                start_error[BAD_FRAME] = 1'b1;
            if (in_sol & (line == 13'd8190))
                start_error[BAD_FRAME] = 1'b1;
            if (in_sol & in_eol)
                start_error[SHORT_LINE] = 1'b1;
        end
    end

    // Advance the framing state
    always @(posedge clk) begin
        if (!rst_n) begin
            state       <= IDLE;
            column      <= 13'd0;
            line        <= 13'd0;
            flush_line  <= 2'd0;
            flush_blank <= 1'b0;
            frame_width <= 13'd0;
            col_valid   <= 1'b0;
            frame_end   <= 1'b0;
            frame_abort <= 1'b0;
            err_event   <= 7'd0;
        end else begin
            col_valid   <= 1'b0;
            frame_end   <= 1'b0;
            frame_abort <= 1'b0;
            err_event   <= 7'd0;
            case (state)
                IDLE: begin
                    if (in_valid & in_sof & in_sol) begin
                        if (|start_error) begin
                            err_event   <= start_error;
                            frame_abort <= 1'b1;
                        end else begin
                            col_valid <= 1'b1;
                            column    <= 13'd1;
                            line      <= 13'd0;
                            state     <= LINE;
                        end
                    end
                end

                LINE: begin
                    if (|line_error) begin
                        err_event   <= line_error;
                        frame_abort <= 1'b1;
                        state       <= IDLE;
                    end else begin
                        col_valid <= 1'b1;
                        column    <= column + 13'd1;
                        if (in_eol) begin
                            if (first_line) begin
                                frame_width <= column + 13'd1;
                                last_column <= column[11:0];
                            end
                            if (in_eof) begin
                                column      <= 13'd0;
                                line        <= line + 13'd1;
                                flush_line  <= 2'd0;
                                flush_blank <= 1'b1;
                                state       <= FLUSH;
                            end else begin
                                state <= BLANK;
                            end
                        end
                    end
                end

                BLANK: begin
                    if (in_valid) begin
                        if (|start_error) begin
                            err_event   <= start_error;
                            frame_abort <= 1'b1;
                            state       <= IDLE;
                        end else begin
                            col_valid <= 1'b1;
                            column    <= 13'd1;
                            line      <= line + 13'd1;
                            state     <= LINE;
                        end
                    end
                end

                FLUSH: begin
                    if (in_valid & in_sof)
                        err_event[EARLY_SOF] <= 1'b1;
                    if (flush_blank) begin
                        if (flush_line == 2'd3 && column == 13'd0)
                            frame_end <= 1'b1;
                        if (column == HBMIN - 1) begin
                            column      <= 13'd0;
                            flush_blank <= 1'b0;
                            if (flush_line == 2'd3)
                                state <= IDLE;
                        end else begin
                            column <= column + 13'd1;
                        end
                    end else begin
                        col_valid <= 1'b1;
                        if (width_match) begin
                            column      <= 13'd0;
                            line        <= line + 13'd1;
                            flush_line  <= flush_line + 2'd1;
                            flush_blank <= 1'b1;
                        end else begin
                            column <= column + 13'd1;
                        end
                    end
                end
            endcase
        end
    end

    // Column fields, qualified by col_valid
    always @(posedge clk) begin
        col_left  <= (state == FLUSH) ? 8'd0 : in_left;
        col_right <= (state == FLUSH) ? 8'd0 : in_right;
        col_index <= (state == LINE || state == FLUSH) ? column[11:0] : 12'd0;
        col_first <= (state == IDLE || state == BLANK) || (column == 13'd0);
        col_flush <= (state == FLUSH);
        case (state)
            IDLE:    col_line <= 13'd0;
            BLANK:   col_line <= line + 13'd1;
            default: col_line <= line;
        endcase
        case (state)
            LINE:    col_last <= first_line ? in_eol : width_match;
            FLUSH:   col_last <= width_match;
            default: col_last <= 1'b0;
        endcase
    end

endmodule
