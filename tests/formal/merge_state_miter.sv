// Merger mutant miter

module merge_state_miter (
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

    wire [2:0] state;
    wire       differ;

    // Compare the merger and its mutant, every port and register. The proof's script takes
    // each register of both copies out to a port and builds merge_state_pair from them
    // (Yosys miter), whose trigger is 1 when any port differs. scan_en is held at 0, as
    // function and the build's sequential equivalence proof do.
    merge_state_pair u_pair (
        .in_clk             (clk),
        .in_rst_n           (rst_n),
        .in_scan_en         (1'b0),
        .in_cell_valid      (cell_valid),
        .in_cell_row        (cell_row),
        .in_cell_col        (cell_col),
        .in_cell_disparity  (cell_disparity),
        .in_cell_confidence (cell_confidence),
        .in_cell_edge       (cell_edge),
        .in_cell_frame_end  (cell_frame_end),
        .in_cell_frame_abort(cell_frame_abort),
        .in_cfg_enable      (cfg_enable),
        .in_cfg_copy_id     (cfg_copy_id),
        .in_cfg_min_conf    (cfg_min_conf),
        .in_cfg_rect        (cfg_rect),
        .in_err_event       (err_event),
        .in_frame_close     (frame_close),
        .in_close_abort     (close_abort),
        .in_close_flags     (close_flags),
        .gold_state         (state),
        .trigger            (differ)
    );

    // Start both copies from the same values, and assert reset up to the first clock edge
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @* begin
        if (!started)
            assume (!rst_n && !differ);
    end

    // Check the copies, with the state codes as a lemma
    always @* begin
        if (started) begin
            assert (!differ);
            assert (state <= FINISH);
        end
    end

endmodule
