// Gated finalizer miter

module finalizer_gated_miter (
    input wire        rst_n,
    input wire        sum_valid,
    input wire [3:0]  sum_beat,
    input wire        sum_last,
    input wire [27:0] sum_pair,
    input wire [15:0] sum_texture,
    input wire [7:0]  sum_col,
    input wire [8:0]  sum_row,
    input wire        sum_frame_end,
    input wire        sum_frame_abort,
    input wire [7:0]  cfg_gain,
    input wire [3:0]  cfg_shift,
    input wire [15:0] cfg_floor
);

    // Make the clock here, changing in every step. Between edges no register changes and
    // each gate latch follows an enable made from registers, so no step is lost.
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    wire [39:0] original;
    wire [39:0] mutant;

    // Hold scan_en at 0 in both copies, as function requires
    dpd_finalizer u_original (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .sum_valid       (sum_valid),
        .sum_beat        (sum_beat),
        .sum_last        (sum_last),
        .sum_pair        (sum_pair),
        .sum_texture     (sum_texture),
        .sum_col         (sum_col),
        .sum_row         (sum_row),
        .sum_frame_end   (sum_frame_end),
        .sum_frame_abort (sum_frame_abort),
        .cfg_gain        (cfg_gain),
        .cfg_shift       (cfg_shift),
        .cfg_floor       (cfg_floor),
        .cell_valid      (original[0]),
        .cell_row        (original[9:1]),
        .cell_col        (original[17:10]),
        .cell_disparity  (original[27:18]),
        .cell_confidence (original[35:28]),
        .cell_edge       (original[36]),
        .cell_frame_end  (original[37]),
        .cell_frame_abort(original[38]),
        .cell_done       (original[39])
    );

    dpd_finalizer_mutant u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .sum_valid       (sum_valid),
        .sum_beat        (sum_beat),
        .sum_last        (sum_last),
        .sum_pair        (sum_pair),
        .sum_texture     (sum_texture),
        .sum_col         (sum_col),
        .sum_row         (sum_row),
        .sum_frame_end   (sum_frame_end),
        .sum_frame_abort (sum_frame_abort),
        .cfg_gain        (cfg_gain),
        .cfg_shift       (cfg_shift),
        .cfg_floor       (cfg_floor),
        .cell_valid      (mutant[0]),
        .cell_row        (mutant[9:1]),
        .cell_col        (mutant[17:10]),
        .cell_disparity  (mutant[27:18]),
        .cell_confidence (mutant[35:28]),
        .cell_edge       (mutant[36]),
        .cell_frame_end  (mutant[37]),
        .cell_frame_abort(mutant[38]),
        .cell_done       (mutant[39])
    );

    // Assert reset up to the first edge
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @* begin
        if (!started)
            assume (!rst_n);
    end


`ifdef FLOOR_HELD
    // Hold the floor and the texture in the cycle after a cell's last sums, the property
    // that the floor proof shows for the design
    reg        last_seen = 1'b0;
    reg [15:0] floor_seen;
    reg [15:0] texture_seen;

    always @(posedge clk) begin
        last_seen    <= rst_n & sum_valid & sum_last;
        floor_seen   <= cfg_floor;
        texture_seen <= sum_texture;
    end

    always @* begin
        if (started && rst_n && last_seen)
            assume ((cfg_floor == floor_seen) && (sum_texture == texture_seen));
    end
`endif

    // Compare every port after the first edge
    always @* begin
        if (started)
            assert (original == mutant);
    end

endmodule
