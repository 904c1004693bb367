// Merger state codes

module merge_state (
    input wire         clk,
    input wire         rst_n,
    input wire         cell_valid,
    input wire [8:0]   cell_row,
    input wire [7:0]   cell_col,
    input wire [9:0]   cell_disparity,
    input wire [7:0]   cell_confidence,
    input wire         cell_edge,
    input wire         cell_frame_end,
    input wire         cell_frame_abort,
    input wire         cfg_enable,
    input wire [1:0]   cfg_copy_id,
    input wire [3:0]   cfg_min_conf,
    input wire [279:0] cfg_rect,
    input wire [7:0]   err_event,
    input wire         frame_close,
    input wire         close_abort,
    input wire [6:0]   close_flags
);

    localparam FINISH = 3'd5;

    wire [2:0]  state;
    wire        local_valid;
    wire [39:0] local_flit;
    wire        frame_done;
    wire [15:0] frame_count;
    wire [7:0]  error_flags;
    wire [15:0] error_frames;

    // Hold scan_en at 0, as function and the build's sequential equivalence proof do.
    // The proof's script takes state out to a port.
    dpd_window_merge u_merge (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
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
        .cfg_min_conf    (cfg_min_conf),
        .cfg_rect        (cfg_rect),
        .err_event       (err_event),
        .frame_close     (frame_close),
        .close_abort     (close_abort),
        .close_flags     (close_flags),
        .local_valid     (local_valid),
        .local_flit      (local_flit),
        .frame_done      (frame_done),
        .frame_count     (frame_count),
        .error_flags     (error_flags),
        .error_frames    (error_frames),
        .state           (state)
    );

    // Assert reset up to the first clock edge
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @* begin
        if (!started)
            assume (!rst_n);
    end

    // Check the code after that edge
    always @* begin
        if (started)
            assert (state <= FINISH);
    end

endmodule
