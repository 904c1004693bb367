// Window merger and frame end

module dpd_window_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cell_valid,
    input  wire [8:0]   cell_row,
    input  wire [7:0]   cell_col,
    input  wire [9:0]   cell_disparity,
    input  wire [7:0]   cell_confidence,
    input  wire         cell_edge,
    input  wire         cell_frame_end,
    input  wire         cell_frame_abort,
    input  wire         cfg_enable,
    input  wire [1:0]   cfg_copy_id,
    input  wire [279:0] cfg_rect,
    input  wire [7:0]   err_event,
    output reg          local_valid,
    output reg  [39:0]  local_flit,
    output reg          frame_done,
    output reg  [15:0]  frame_count,
    output reg  [7:0]   error_flags,
    output reg  [15:0]  error_frames
);

    localparam IDLE   = 3'd0;
    localparam LOAD   = 3'd1;
    localparam DIVIDE = 3'd2;
    localparam PUSH   = 3'd3;
    localparam SETTLE = 3'd4;
    localparam FINISH = 3'd5;

    localparam DIVIDE_LAST = 4'd8;

    // Wait four cycles after the last window flit, so that an overflow event of that flit still lands
    // in the frame-end flit
    localparam SETTLE_LAST = 4'd3;

    reg [2:0] state;
    reg [2:0] window;
    reg [3:0] step;

    // Split the weighted disparity product over two stages
    reg               cell_held;
    reg               product_ready;
    reg [8:0]         held_row;
    reg [7:0]         held_col;
    reg [7:0]         held_confidence;
    reg signed [14:0] product_low;
    reg signed [14:0] product_high;
    reg signed [17:0] product;

    wire signed [14:0] partial_low  = $signed(cell_disparity) * $signed({1'b0, cell_confidence[3:0]});
    wire signed [14:0] partial_high = $signed(cell_disparity) * $signed({1'b0, cell_confidence[7:4]});

    always @(posedge clk) begin
        if (!rst_n) begin
            cell_held     <= 1'b0;
            product_ready <= 1'b0;
        end else begin
            cell_held     <= cell_valid;
            product_ready <= cell_held;
        end
    end

    always @(posedge clk) begin
        if (cell_valid) begin
            held_row        <= cell_row;
            held_col        <= cell_col;
            held_confidence <= cell_confidence;
            product_low     <= partial_low;
            product_high    <= partial_high;
        end
        if (cell_held)
            product <= {{3{product_low[14]}}, product_low} + {product_high[13:0], 4'b0000};
    end

    // Select one window's bounds and sums
    wire [199:0] weight_flat;
    wire [271:0] sum_flat;
    reg  [7:0]   used;

    wire [34:0]  rect          = cfg_rect[35 * window +: 35];
    wire         rect_enable   = rect[34];
    wire         covered       = (held_col >= rect[7:0]) & (held_col <= rect[15:8]) &
                                 (held_row >= rect[24:16]) & (held_row <= rect[33:25]);
    wire [24:0]  weight        = used[window] ? weight_flat[25 * window +: 25] : 25'd0;
    wire [33:0]  sum           = used[window] ? sum_flat[34 * window +: 34] : 34'd0;
    wire [24:0]  weight_next   = weight + {17'd0, held_confidence};
    wire [33:0]  sum_next      = sum + {{16{product[17]}}, product};

    // Visit the eight windows once per cell
    reg  accumulating;
    wire hit = accumulating & rect_enable & covered;

    always @(posedge clk) begin
        if (!rst_n)
            accumulating <= 1'b0;
        else if (product_ready)
            accumulating <= 1'b1;
        else if (window == 3'd7)
            accumulating <= 1'b0;
    end

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : window_gen
            reg [24:0] weight_sum;
            reg [33:0] disparity_sum;

            always @(posedge clk) begin
                if (hit & (window == k)) begin
                    weight_sum    <= weight_next;
                    disparity_sum <= sum_next;
                end
            end

            assign weight_flat[25 * k +: 25] = weight_sum;
            assign sum_flat[34 * k +: 34]    = disparity_sum;
        end
    endgenerate

    // Queue the frame tokens
    reg       end_pending;
    reg [7:0] aborts_pending;
    wire      cell_busy   = cell_valid | cell_held | product_ready | accumulating;
    wire      begin_end   = (state == IDLE) & ~cell_busy & end_pending;
    wire      begin_abort = (state == IDLE) & ~cell_busy & ~end_pending & (aborts_pending != 8'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            end_pending    <= 1'b0;
            aborts_pending <= 8'd0;
        end else begin
            if (cell_frame_end)
                end_pending <= 1'b1;
            else if (begin_end)
                end_pending <= 1'b0;
            aborts_pending <= aborts_pending + {7'd0, cell_frame_abort} - {7'd0, begin_abort};
        end
    end

    // Divide a window's sums, one quotient bit a cycle
    reg  [24:0] remainder;
    reg  [8:0]  quotient;
    reg         negative;
    reg         empty;

    wire [33:0] sum_magnitude = sum[33] ? 34'd0 - sum : sum;
    wire [25:0] trial         = {remainder, quotient[8]};
    wire        trial_fits    = trial >= {1'b0, weight};
    wire [25:0] trial_rest    = trial - {1'b0, weight};

    always @(posedge clk) begin
        if (state == LOAD) begin
            remainder <= {1'b0, sum_magnitude[32:9]};
            quotient  <= sum_magnitude[8:0];
            negative  <= sum[33];
            empty     <= (weight == 25'd0);
        end else if (state == DIVIDE) begin
            remainder <= trial_fits ? trial_rest[24:0] : trial[24:0];
            quotient  <= {quotient[7:0], trial_fits};
        end
    end

    // Step through the windows, then the frame-end flit
    always @(posedge clk) begin
        if (!rst_n) begin
            state  <= IDLE;
            window <= 3'd0;
            step   <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    step <= 4'd0;
                    if (begin_end) begin
                        state  <= LOAD;
                        window <= 3'd0;
                    end else if (begin_abort) begin
                        state <= SETTLE;
                    end else if (product_ready | accumulating) begin
                        window <= product_ready ? 3'd0 : window + 3'd1;
                    end
                end
                LOAD: begin
                    step <= 4'd0;
                    if (rect_enable)
                        state <= DIVIDE;
                    else if (window == 3'd7)
                        state <= SETTLE;
                    else
                        window <= window + 3'd1;
                end
                DIVIDE: begin
                    step <= step + 4'd1;
                    if (step == DIVIDE_LAST)
                        state <= PUSH;
                end
                PUSH: begin
                    step <= 4'd0;
                    if (window == 3'd7) begin
                        state <= SETTLE;
                    end else begin
                        state  <= LOAD;
                        window <= window + 3'd1;
                    end
                end
                SETTLE: begin
                    step <= step + 4'd1;
                    if (step == SETTLE_LAST)
                        state <= FINISH;
                end
                default: begin
                    state  <= IDLE;
                    window <= 3'd0;
                    step   <= 4'd0;
                end
            endcase
        end
    end

    // Clear the sums after the frame-end flit. The sums have no reset, so a window reads as zero until
    // its first hit after a clear.
    always @(posedge clk) begin
        if (!rst_n)
            used <= 8'd0;
        else if (state == FINISH)
            used <= 8'd0;
        else if (hit)
            used <= used | (8'd1 << window);
    end

    // Assemble and push the flits
    wire [8:0]  window_disparity = empty ? 9'd0 : (negative ? 9'd0 - quotient : quotient);
    wire [23:0] window_weight    = weight[24] ? 24'hffffff : weight[23:0];
    wire [15:0] frame_next       = frame_count + 16'd1;
    reg  [7:0]  frame_flags;

    always @(posedge clk) begin
        if (!rst_n) begin
            local_valid <= 1'b0;
            frame_done  <= 1'b0;
        end else begin
            local_valid <= cfg_enable & (cell_valid | (state == PUSH) | (state == FINISH));
            frame_done  <= (state == FINISH);
        end
    end

    always @(posedge clk) begin
        if (state == PUSH)
            local_flit <= {2'b01, cfg_copy_id, window, window_disparity, window_weight};
        else if (state == FINISH)
            local_flit <= {2'b10, cfg_copy_id, frame_next, 12'd0, frame_flags};
        else
            local_flit <= {2'b00, cfg_copy_id, cell_row, cell_col, cell_disparity, cell_confidence, cell_edge};
    end

    // Count frames and errors
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_count  <= 16'd0;
            error_flags  <= 8'd0;
            error_frames <= 16'd0;
            frame_flags  <= 8'd0;
        end else begin
            error_flags <= error_flags | err_event;
            if (state == FINISH) begin
                frame_count  <= frame_next;
                error_frames <= error_frames + {15'd0, (frame_flags != 8'd0)};
                frame_flags  <= err_event;
            end else begin
                frame_flags <= frame_flags | err_event;
            end
        end
    end

    // Show that the frame-end work is over before the next frame's first cell
    frame_end_done: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(cell_valid && ((state != IDLE) || end_pending || (aborts_pending != 8'd0)))
    );

    cell_spacing: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(cell_valid && (cell_held || product_ready || accumulating))
    );

    abort_room: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(cell_frame_abort && (aborts_pending == 8'hff))
    );

endmodule
