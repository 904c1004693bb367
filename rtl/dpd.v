// Dual-pixel disparity engine

module dpd #(
    parameter SHIFTS = 32
) (
    input  wire        core_clk,
    input  wire        ring_clk,
    input  wire        core_rst_n,
    input  wire        chain_rst_n,
    input  wire        ring_rst_n,
    input  wire        pix_valid,
    input  wire [7:0]  pix_left,
    input  wire [7:0]  pix_right,
    input  wire        pix_sof,
    input  wire        pix_sol,
    input  wire        pix_eol,
    input  wire        pix_eof,
    input  wire        chain_in_valid,
    input  wire [39:0] chain_in_flit,
    output wire        chain_out_valid,
    output wire [39:0] chain_out_flit,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [47:0] ring_out_data,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Reset synchronizers
    wire core_reset_n;
    wire chain_reset_n;
    wire ring_reset_n;

    dpd_reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_pin_n(core_rst_n),
        .rst_n    (core_reset_n)
    );

    dpd_reset_sync u_chain_reset (
        .clk      (core_clk),
        .rst_pin_n(chain_rst_n),
        .rst_n    (chain_reset_n)
    );

    dpd_reset_sync u_ring_reset (
        .clk      (ring_clk),
        .rst_pin_n(ring_rst_n),
        .rst_n    (ring_reset_n)
    );

    // Pixel input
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
    wire [6:0]  input_err_event;

    dpd_input u_input (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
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
        .err_event  (input_err_event)
    );

    // Line buffer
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

    dpd_linebuf u_linebuf (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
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

    // Census of both half-images. Both instances have the same latency, so the cost array
    // takes its side band from the left one alone.
    wire        desc_valid;
    wire [47:0] left_desc;
    wire [7:0]  texture;
    wire [11:0] desc_index;
    wire        desc_first;
    wire        desc_last;
    wire [12:0] desc_row;
    wire        desc_centre;
    wire        desc_frame_end;
    wire        desc_frame_abort;
    wire [47:0] right_desc;

    dpd_census #(
        .TEXTURE(1)
    ) u_census_left (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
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
        .desc_valid      (desc_valid),
        .desc            (left_desc),
        .texture         (texture),
        .desc_index      (desc_index),
        .desc_first      (desc_first),
        .desc_last       (desc_last),
        .desc_row        (desc_row),
        .desc_centre     (desc_centre),
        .desc_frame_end  (desc_frame_end),
        .desc_frame_abort(desc_frame_abort)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    dpd_census #(
        .TEXTURE(0)
    ) u_census_right (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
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
        .desc_valid      (),
        .desc            (right_desc),
        .texture         (),
        .desc_index      (),
        .desc_first      (),
        .desc_last       (),
        .desc_row        (),
        .desc_centre     (),
        .desc_frame_end  (),
        .desc_frame_abort()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Cost array
    wire        part_valid;
    wire [3:0]  part_beat;
    wire [19:0] part_cost;
    wire [11:0] part_texture;
    wire [7:0]  part_col;
    wire [3:0]  part_line;
    wire [8:0]  part_row;
    wire        part_frame_end;
    wire        part_frame_abort;

    dpd_cost_array #(
        .SHIFTS(SHIFTS)
    ) u_cost_array (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .frame_width     (frame_width),
        .desc_valid      (desc_valid),
        .left_desc       (left_desc),
        .right_desc      (right_desc),
        .texture         (texture),
        .desc_index      (desc_index),
        .desc_first      (desc_first),
        .desc_last       (desc_last),
        .desc_row        (desc_row),
        .desc_centre     (desc_centre),
        .desc_frame_end  (desc_frame_end),
        .desc_frame_abort(desc_frame_abort),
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

    // Cell sums
    wire        sum_valid;
    wire [3:0]  sum_beat;
    wire        sum_last;
    wire [27:0] sum_pair;
    wire [15:0] sum_texture;
    wire [7:0]  sum_col;
    wire [8:0]  sum_row;
    wire        sum_frame_end;
    wire        sum_frame_abort;

    dpd_cell_accum #(
        .SHIFTS(SHIFTS)
    ) u_cell_accum (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .part_valid      (part_valid),
        .part_beat       (part_beat),
        .part_cost       (part_cost),
        .part_texture    (part_texture),
        .part_col        (part_col),
        .part_line       (part_line),
        .part_row        (part_row),
        .part_frame_end  (part_frame_end),
        .part_frame_abort(part_frame_abort),
        .sum_valid       (sum_valid),
        .sum_beat        (sum_beat),
        .sum_last        (sum_last),
        .sum_pair        (sum_pair),
        .sum_texture     (sum_texture),
        .sum_col         (sum_col),
        .sum_row         (sum_row),
        .sum_frame_end   (sum_frame_end),
        .sum_frame_abort (sum_frame_abort)
    );

    // Active bank
    wire         cfg_enable;
    wire [1:0]   cfg_copy_id;
    wire [7:0]   cfg_gain;
    wire [3:0]   cfg_shift;
    wire [15:0]  cfg_floor;
    wire [279:0] cfg_rect;

    // Finalizer
    wire        cell_valid;
    wire [8:0]  cell_row;
    wire [7:0]  cell_col;
    wire [9:0]  cell_disparity;
    wire [7:0]  cell_confidence;
    wire        cell_edge;
    wire        cell_frame_end;
    wire        cell_frame_abort;
    wire        cell_done;

    dpd_finalizer #(
        .SHIFTS(SHIFTS)
    ) u_finalizer (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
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
        .cell_valid      (cell_valid),
        .cell_row        (cell_row),
        .cell_col        (cell_col),
        .cell_disparity  (cell_disparity),
        .cell_confidence (cell_confidence),
        .cell_edge       (cell_edge),
        .cell_frame_end  (cell_frame_end),
        .cell_frame_abort(cell_frame_abort),
        .cell_done       (cell_done)
    );

    // Window merger
    wire        overflow_event;
    wire        overflow_sticky;
    wire [15:0] overflow_count;
    wire        local_valid;
    wire [39:0] local_flit;
    wire        frame_done;
    wire [15:0] frame_count;
    wire [7:0]  error_flags;
    wire [15:0] error_frames;

    dpd_window_merge u_window_merge (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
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
        .cfg_rect        (cfg_rect),
        .err_event       ({overflow_event, input_err_event}),
        .local_valid     (local_valid),
        .local_flit      (local_flit),
        .frame_done      (frame_done),
        .frame_count     (frame_count),
        .error_flags     (error_flags),
        .error_frames    (error_frames)
    );

    // Flit chain
    dpd_chain u_chain (
        .clk            (core_clk),
        .chain_rst_n    (chain_reset_n),
        .core_rst_n     (core_reset_n),
        .chain_in_valid (chain_in_valid),
        .chain_in_flit  (chain_in_flit),
        .local_valid    (local_valid),
        .local_flit     (local_flit),
        .chain_out_valid(chain_out_valid),
        .chain_out_flit (chain_out_flit),
        .overflow_event (overflow_event),
        .overflow_sticky(overflow_sticky),
        .overflow_count (overflow_count)
    );

    // Register ring node
    wire         snapshot_request;
    wire         snapshot_ack;
    wire         transfer_enable;
    wire [1:0]   transfer_copy_id;
    wire [7:0]   transfer_gain;
    wire [3:0]   transfer_shift;
    wire [15:0]  transfer_floor;
    wire [279:0] transfer_rect;
    wire [7:0]   transfer_tag;
    wire         status_request;
    wire [65:0]  status_data;
    wire         status_ack;

    dpd_ring u_ring (
        .clk             (ring_clk),
        .rst_n           (ring_reset_n),
        .scan_en         (scan_en),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .snapshot_request(snapshot_request),
        .snapshot_ack    (snapshot_ack),
        .transfer_enable (transfer_enable),
        .transfer_copy_id(transfer_copy_id),
        .transfer_gain   (transfer_gain),
        .transfer_shift  (transfer_shift),
        .transfer_floor  (transfer_floor),
        .transfer_rect   (transfer_rect),
        .transfer_tag    (transfer_tag),
        .status_request  (status_request),
        .status_data     (status_data),
        .status_ack      (status_ack)
    );

    // Clock crossings and active bank
    dpd_cdc u_cdc (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .frame_done      (frame_done),
        .cell_done       (cell_done),
        .frame_count     (frame_count),
        .error_flags     (error_flags),
        .error_frames    (error_frames),
        .overflow_sticky (overflow_sticky),
        .overflow_count  (overflow_count),
        .snapshot_request(snapshot_request),
        .snapshot_ack    (snapshot_ack),
        .transfer_enable (transfer_enable),
        .transfer_copy_id(transfer_copy_id),
        .transfer_gain   (transfer_gain),
        .transfer_shift  (transfer_shift),
        .transfer_floor  (transfer_floor),
        .transfer_rect   (transfer_rect),
        .transfer_tag    (transfer_tag),
        .status_request  (status_request),
        .status_data     (status_data),
        .status_ack      (status_ack),
        .cfg_enable      (cfg_enable),
        .cfg_copy_id     (cfg_copy_id),
        .cfg_gain        (cfg_gain),
        .cfg_shift       (cfg_shift),
        .cfg_floor       (cfg_floor),
        .cfg_rect        (cfg_rect)
    );

endmodule
