// Floor and texture after a cell's last sums

module floor_held (
    input wire         clk,
    input wire         core_rst_pin_n,
    input wire [12:0]  frame_width,
    input wire         desc_valid,
    input wire [47:0]  left_desc,
    input wire [47:0]  right_desc,
    input wire [7:0]   texture,
    input wire [11:0]  desc_index,
    input wire         desc_first,
    input wire         desc_last,
    input wire [12:0]  desc_row,
    input wire         desc_centre,
    input wire         desc_frame_end,
    input wire         desc_frame_abort,
    input wire         frame_done,
    input wire [15:0]  frame_count,
    input wire [7:0]   error_flags,
    input wire [15:0]  error_frames,
    input wire         overflow_sticky,
    input wire [15:0]  overflow_count,
    input wire         snapshot_ack,
    input wire         transfer_enable,
    input wire [1:0]   transfer_copy_id,
    input wire [7:0]   transfer_gain,
    input wire [3:0]   transfer_shift,
    input wire [15:0]  transfer_floor,
    input wire [3:0]   transfer_min_conf,
    input wire [279:0] transfer_rect,
    input wire [7:0]   transfer_tag,
    input wire         status_ack
);

    // Core reset, connected as in the top
    wire core_reset_n;

    dpd_reset_sync u_core_reset (
        .clk      (clk),
        .rst_pin_n(core_rst_pin_n),
        .rst_n    (core_reset_n)
    );

    // Cost array and its beat handover
    wire        part_valid;
    wire [3:0]  part_beat;
    wire [19:0] part_cost;
    wire [11:0] part_texture;
    wire [7:0]  part_col;
    wire [3:0]  part_line;
    wire [8:0]  part_row;
    wire        part_frame_end;
    wire        part_frame_abort;

    dpd_cost_array u_cost_array (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (1'b0),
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

    dpd_cell_accum u_cell_accum (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (1'b0),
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

    // Finalizer, for cell_done
    wire         cfg_enable;
    wire [1:0]   cfg_copy_id;
    wire [7:0]   cfg_gain;
    wire [3:0]   cfg_shift;
    wire [15:0]  cfg_floor;
    wire [3:0]   cfg_min_conf;
    wire [279:0] cfg_rect;
    wire         cell_valid;
    wire [8:0]   cell_row;
    wire [7:0]   cell_col;
    wire [9:0]   cell_disparity;
    wire [7:0]   cell_confidence;
    wire         cell_edge;
    wire         cell_frame_end;
    wire         cell_frame_abort;
    wire         cell_done;

    dpd_finalizer u_finalizer (
        .clk             (clk),
        .rst_n           (core_reset_n),
`ifdef SCAN_EN_PORT
        .scan_en         (1'b0),
`endif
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

    // Crossing and active bank, with the transfer bank and acknowledge free
    wire        snapshot_request;
    wire        status_request;
    wire [65:0] status_data;

    dpd_cdc u_cdc (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .scan_en          (1'b0),
        .frame_done       (frame_done),
        .cell_done        (cell_done),
        .frame_count      (frame_count),
        .error_flags      (error_flags),
        .error_frames     (error_frames),
        .overflow_sticky  (overflow_sticky),
        .overflow_count   (overflow_count),
        .snapshot_request (snapshot_request),
        .snapshot_ack     (snapshot_ack),
        .transfer_enable  (transfer_enable),
        .transfer_copy_id (transfer_copy_id),
        .transfer_gain    (transfer_gain),
        .transfer_shift   (transfer_shift),
        .transfer_floor   (transfer_floor),
`ifdef MIN_CONF_PORT
        .transfer_min_conf(transfer_min_conf),
`endif
        .transfer_rect    (transfer_rect),
        .transfer_tag     (transfer_tag),
        .status_request   (status_request),
        .status_data      (status_data),
        .status_ack       (status_ack),
        .cfg_enable       (cfg_enable),
        .cfg_copy_id      (cfg_copy_id),
        .cfg_gain         (cfg_gain),
        .cfg_shift        (cfg_shift),
        .cfg_floor        (cfg_floor),
`ifdef MIN_CONF_PORT
        .cfg_min_conf     (cfg_min_conf),
`endif
        .cfg_rect         (cfg_rect)
    );

    // Assert reset, at the pin and after the synchronizer, up to the first edge
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @* begin
        if (!started)
            assume (!core_rst_pin_n && !core_reset_n);
    end

    // Toggle the clock in every step. No latch enable or register input changes between
    // edges without one, so a step without an edge changes nothing and is left out.
    reg clk_before = 1'b0;

    always @($global_clock)
        clk_before <= clk;

    always @* begin
        if (started)
            assume (clk != clk_before);
    end

    // Sample the cell's last sums, the floor and the texture at each edge
    reg        last_seen = 1'b0;
    reg [15:0] floor_seen;
    reg [15:0] texture_seen;

    always @(posedge clk) begin
        last_seen    <= core_reset_n & sum_valid & sum_last;
        floor_seen   <= cfg_floor;
        texture_seen <= sum_texture;
    end

    // Check the finalizer's floor_held property
    always @* begin
        if (started && core_reset_n && last_seen) begin
            assert (cfg_floor == floor_seen);
            assert (sum_texture == texture_seen);
        end
    end

`ifdef COVER
    // Reach a cell's last sums, a floor load and a texture change out of reset, and a load
    // in the edge after the held one
    reg running = 1'b0;
    reg last_before = 1'b0;

    always @(posedge clk) begin
        running     <= started & core_reset_n;
        last_before <= last_seen;
    end

    always @* begin
        if (running && core_reset_n) begin
            cover (last_seen);
            cover (cfg_floor != floor_seen);
            cover (sum_texture != texture_seen);
            cover (last_before && (cfg_floor != floor_seen));
        end
    end
`endif

endmodule
