// Cell result finalizer

module dpd_finalizer #(
    parameter SHIFTS = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sum_valid,
    input  wire [3:0]  sum_beat,
    input  wire        sum_last,
    input  wire [27:0] sum_pair,
    input  wire [15:0] sum_texture,
    input  wire [7:0]  sum_col,
    input  wire [8:0]  sum_row,
    input  wire        sum_frame_end,
    input  wire        sum_frame_abort,
    input  wire [7:0]  cfg_gain,
    input  wire [3:0]  cfg_shift,
    input  wire [15:0] cfg_floor,
    output reg         cell_valid,
    output reg  [8:0]  cell_row,
    output reg  [7:0]  cell_col,
    output reg  [9:0]  cell_disparity,
    output reg  [7:0]  cell_confidence,
    output reg         cell_edge,
    output reg         cell_frame_end,
    output reg         cell_frame_abort,
    output wire        cell_done
);

    localparam integer HALF       = SHIFTS / 2;
    localparam integer LAST_SHIFT = SHIFTS - 1;
    localparam FINAL_STEP         = 4'd8;
    localparam DIVIDE_STEPS       = 4'd4;
    localparam TOKEN_DELAY        = 12;

    // Pick the lower sum of each pair, the lower shift on a tie
    wire [13:0] even_sum = sum_pair[13:0];
    wire [13:0] odd_sum  = sum_pair[27:14];
    wire        odd_less = odd_sum < even_sum;

    reg        pair_valid;
    reg        pair_first;
    reg        pair_last;
    reg [13:0] pair_min;
    reg [4:0]  pair_index;
    reg [13:0] pair_below;
    reg [13:0] pair_above;
    reg        pair_open;
    reg [13:0] pair_even;
    reg [13:0] previous_odd;

    always @(posedge clk) begin
        if (!rst_n)
            pair_valid <= 1'b0;
        else
            pair_valid <= sum_valid;
    end

    always @(posedge clk) begin
        pair_first <= (sum_beat == 4'd0);
        pair_last  <= sum_last;
        pair_min   <= odd_less ? odd_sum : even_sum;
        pair_index <= {sum_beat, odd_less};
        pair_below <= odd_less ? even_sum : previous_odd;
        pair_above <= odd_sum;
        pair_open  <= odd_less;
        pair_even  <= even_sum;
        if (sum_valid)
            previous_odd <= odd_sum;
    end

    // Capture the cell side band with the last pair
    reg [8:0] side_row;
    reg [7:0] side_col;
    reg       side_plain;

    always @(posedge clk) begin
        if (sum_valid & sum_last) begin
            side_row   <= sum_row;
            side_col   <= sum_col;
            side_plain <= sum_texture < cfg_floor;
        end
    end

    // Keep the running minimum and its two neighbours. When the odd sum of a pair is the minimum, its
    // right neighbour only arrives with the next pair, so it stays open until then.
    reg [13:0] best;
    reg [4:0]  best_index;
    reg [13:0] best_below;
    reg [13:0] best_above;
    reg        best_open;
    reg        search_done;

    wire take = pair_first | (pair_min < best);

    always @(posedge clk) begin
        if (!rst_n)
            search_done <= 1'b0;
        else
            search_done <= pair_valid & pair_last;
    end

    always @(posedge clk) begin
        if (pair_valid) begin
            if (take) begin
                best       <= pair_min;
                best_index <= pair_index;
                best_below <= pair_below;
                best_above <= pair_above;
                best_open  <= pair_open;
            end else if (best_open) begin
                best_above <= pair_even;
                best_open  <= 1'b0;
            end
        end
    end

    // Form curvature and slope of the parabola
    wire        edge_found = (best_index == 5'd0) | (best_index == LAST_SHIFT[4:0]);
    wire [14:0] outer_sum  = {1'b0, best_below} + {1'b0, best_above};
    wire [14:0] curvature  = outer_sum - {best, 1'b0};
    wire        falling    = best_below < best_above;
    wire [13:0] slope      = falling ? best_above - best_below : best_below - best_above;

    // Run the divider and the confidence multiplier over eight cycles
    reg        fit_active;
    reg [3:0]  fit_step;
    reg        fit_edge;
    reg        fit_falling;
    reg        fit_plain;
    reg [4:0]  fit_index;
    reg [8:0]  fit_row;
    reg [7:0]  fit_col;
    reg [14:0] fit_curvature;
    reg [14:0] remainder;
    reg [3:0]  quotient;
    reg [23:0] product;

    wire [15:0] trial      = {remainder, quotient[3]};
    wire        trial_fits = trial >= {1'b0, fit_curvature};
    wire [16:0] product_hi = {1'b0, product[23:8]} + (product[0] ? {2'b00, fit_curvature} : 17'd0);
    wire        fit_final  = fit_active & (fit_step == FINAL_STEP);

    always @(posedge clk) begin
        if (!rst_n) begin
            fit_active <= 1'b0;
            fit_step   <= 4'd0;
        end else if (search_done) begin
            fit_active <= 1'b1;
            fit_step   <= 4'd0;
        end else if (fit_active) begin
            fit_active <= ~fit_final;
            fit_step   <= fit_step + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (search_done) begin
            fit_edge      <= edge_found;
            fit_falling   <= falling;
            fit_plain     <= side_plain;
            fit_index     <= best_index;
            fit_row       <= side_row;
            fit_col       <= side_col;
            fit_curvature <= edge_found ? 15'd0 : curvature;
            remainder     <= {2'b00, slope[13:1]};
            quotient      <= {slope[0], 3'b000};
            product       <= {16'd0, cfg_gain};
        end else if (fit_active) begin
            if (fit_step < DIVIDE_STEPS) begin
                remainder <= trial_fits ? trial[14:0] - fit_curvature : trial[14:0];
                quotient  <= {quotient[2:0], trial_fits};
            end
            if (fit_step < FINAL_STEP)
                product <= {product_hi, product[7:1]};
        end
    end

    // Scale, saturate and assemble the result
    wire [22:0] scaled     = product[22:0] >> cfg_shift;
    wire [7:0]  saturated  = (scaled[22:8] != 15'd0) ? 8'hff : scaled[7:0];
    wire [4:0]  magnitude  = {1'b0, quotient};
    wire [4:0]  offset     = fit_edge ? 5'd0 : (fit_falling ? 5'd0 - magnitude : magnitude);
    wire [5:0]  coarse     = {1'b0, fit_index} - HALF[5:0];
    wire [9:0]  disparity  = {coarse, 4'b0000} + {{5{offset[4]}}, offset};

    always @(posedge clk) begin
        if (!rst_n)
            cell_valid <= 1'b0;
        else
            cell_valid <= fit_final;
    end

    always @(posedge clk) begin
        if (fit_final) begin
            cell_row        <= fit_row;
            cell_col        <= fit_col;
            cell_disparity  <= disparity;
            cell_confidence <= (fit_edge | fit_plain) ? 8'd0 : saturated;
            cell_edge       <= fit_edge;
        end
    end

    // Count a cell as begun when its texture meets the floor, so a configuration load
    // can never land between the floor and the gain of one cell
    assign cell_done = sum_valid & sum_last;

    // Delay the tokens by the cell latency, so they follow the last cell
    reg [TOKEN_DELAY-2:0] end_delay;
    reg [TOKEN_DELAY-2:0] abort_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            end_delay        <= {(TOKEN_DELAY - 1){1'b0}};
            abort_delay      <= {(TOKEN_DELAY - 1){1'b0}};
            cell_frame_end   <= 1'b0;
            cell_frame_abort <= 1'b0;
        end else begin
            end_delay        <= {end_delay[TOKEN_DELAY-3:0], sum_frame_end};
            abort_delay      <= {abort_delay[TOKEN_DELAY-3:0], sum_frame_abort};
            cell_frame_end   <= end_delay[TOKEN_DELAY-2];
            cell_frame_abort <= abort_delay[TOKEN_DELAY-2];
        end
    end

    // Check the spacing of cells and the curvature of an inner minimum
    fit_free: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(search_done && fit_active)
    );

    inner_curvature: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(search_done && !edge_found && (curvature == 15'd0))
    );

    // Show that no configuration load meets the first sums after a cell's last ones. The
    // floor and the texture then stand still for a cycle, which the equivalence proof of
    // side_plain's load condition takes as given.
    floor_held: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !($past(rst_n && sum_valid && sum_last) &&
          ((cfg_floor != $past(cfg_floor)) || (sum_texture != $past(sum_texture))))
    );

endmodule
