// Cell path miter: finalizer, window merger and flit chain

// Two copies of the path from the cell sums to the chain's output port, one with the
// original finalizer and one with the mutated finalizer, under the same free inputs.
// Every output of the path is compared except local_flit, the merger's flit to the
// chain, which the chain stores only with local_valid; the chain's output, which is
// where a difference in local_flit would show, is compared in full.
module cell_path_miter (
    input wire         clk,
    input wire         rst_n,
    input wire         chain_rst_n,
    input wire         sum_valid,
    input wire [3:0]   sum_beat,
    input wire         sum_last,
    input wire [27:0]  sum_pair,
    input wire [15:0]  sum_texture,
    input wire [7:0]   sum_col,
    input wire [8:0]   sum_row,
    input wire         sum_frame_end,
    input wire         sum_frame_abort,
    input wire [7:0]   cfg_gain,
    input wire [3:0]   cfg_shift,
    input wire [15:0]  cfg_floor,
    input wire         cfg_enable,
    input wire [1:0]   cfg_copy_id,
    input wire [279:0] cfg_rect,
    input wire [6:0]   input_err_event,
    input wire         chain_in_valid,
    input wire [39:0]  chain_in_flit
);

    wire [132:0] original;
    wire [132:0] mutant;

    cell_path u_original (
        .clk             (clk),
        .rst_n           (rst_n),
        .chain_rst_n     (chain_rst_n),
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
        .cfg_enable      (cfg_enable),
        .cfg_copy_id     (cfg_copy_id),
        .cfg_rect        (cfg_rect),
        .input_err_event (input_err_event),
        .chain_in_valid  (chain_in_valid),
        .chain_in_flit   (chain_in_flit),
        .compared        (original)
    );

    cell_path_mutant u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .chain_rst_n     (chain_rst_n),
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
        .cfg_enable      (cfg_enable),
        .cfg_copy_id     (cfg_copy_id),
        .cfg_rect        (cfg_rect),
        .input_err_event (input_err_event),
        .chain_in_valid  (chain_in_valid),
        .chain_in_flit   (chain_in_flit),
        .compared        (mutant)
    );

    always @* assert (original == mutant);

endmodule

// The path as the top connects it, with one finalizer module or the other
`define CELL_PATH(NAME, FINALIZER) \
module NAME ( \
    input wire clk, input wire rst_n, input wire chain_rst_n, \
    input wire sum_valid, input wire [3:0] sum_beat, input wire sum_last, \
    input wire [27:0] sum_pair, input wire [15:0] sum_texture, input wire [7:0] sum_col, \
    input wire [8:0] sum_row, input wire sum_frame_end, input wire sum_frame_abort, \
    input wire [7:0] cfg_gain, input wire [3:0] cfg_shift, input wire [15:0] cfg_floor, \
    input wire cfg_enable, input wire [1:0] cfg_copy_id, input wire [279:0] cfg_rect, \
    input wire [6:0] input_err_event, input wire chain_in_valid, input wire [39:0] chain_in_flit, \
    output wire [132:0] compared \
); \
    wire cell_valid, cell_edge, cell_frame_end, cell_frame_abort, cell_done; \
    wire [8:0] cell_row; wire [7:0] cell_col; wire [9:0] cell_disparity; wire [7:0] cell_confidence; \
    wire overflow_event, overflow_sticky, local_valid, frame_done, chain_out_valid; \
    wire [15:0] overflow_count, frame_count, error_frames; wire [7:0] error_flags; \
    wire [39:0] local_flit, chain_out_flit; \
    FINALIZER u_finalizer ( \
        .clk(clk), .rst_n(rst_n), .sum_valid(sum_valid), .sum_beat(sum_beat), .sum_last(sum_last), \
        .sum_pair(sum_pair), .sum_texture(sum_texture), .sum_col(sum_col), .sum_row(sum_row), \
        .sum_frame_end(sum_frame_end), .sum_frame_abort(sum_frame_abort), .cfg_gain(cfg_gain), \
        .cfg_shift(cfg_shift), .cfg_floor(cfg_floor), .cell_valid(cell_valid), .cell_row(cell_row), \
        .cell_col(cell_col), .cell_disparity(cell_disparity), .cell_confidence(cell_confidence), \
        .cell_edge(cell_edge), .cell_frame_end(cell_frame_end), .cell_frame_abort(cell_frame_abort), \
        .cell_done(cell_done)); \
    dpd_window_merge u_window_merge ( \
        .clk(clk), .rst_n(rst_n), .cell_valid(cell_valid), .cell_row(cell_row), .cell_col(cell_col), \
        .cell_disparity(cell_disparity), .cell_confidence(cell_confidence), .cell_edge(cell_edge), \
        .cell_frame_end(cell_frame_end), .cell_frame_abort(cell_frame_abort), .cfg_enable(cfg_enable), \
        .cfg_copy_id(cfg_copy_id), .cfg_rect(cfg_rect), .err_event({overflow_event, input_err_event}), \
        .local_valid(local_valid), .local_flit(local_flit), .frame_done(frame_done), \
        .frame_count(frame_count), .error_flags(error_flags), .error_frames(error_frames)); \
    dpd_chain u_chain ( \
        .clk(clk), .chain_rst_n(chain_rst_n), .core_rst_n(rst_n), .chain_in_valid(chain_in_valid), \
        .chain_in_flit(chain_in_flit), .local_valid(local_valid), .local_flit(local_flit), \
        .chain_out_valid(chain_out_valid), .chain_out_flit(chain_out_flit), \
        .overflow_event(overflow_event), .overflow_sticky(overflow_sticky), \
        .overflow_count(overflow_count)); \
    assign compared = {cell_valid, cell_row, cell_disparity, cell_confidence, cell_edge, \
                       cell_frame_end, cell_frame_abort, cell_done, local_valid, frame_done, \
                       frame_count, error_flags, error_frames, chain_out_valid, chain_out_flit, \
                       overflow_event, overflow_sticky, overflow_count}; \
endmodule

`CELL_PATH(cell_path, dpd_finalizer)
`CELL_PATH(cell_path_mutant, dpd_finalizer_mutant)
