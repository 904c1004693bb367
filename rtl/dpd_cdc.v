// Snapshot and status crossings, active bank

module dpd_cdc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         frame_done,
    input  wire         cell_done,
    input  wire [15:0]  frame_count,
    input  wire [7:0]   error_flags,
    input  wire [15:0]  error_frames,
    input  wire         overflow_sticky,
    input  wire [15:0]  overflow_count,
    output reg          snapshot_request,
    input  wire         snapshot_ack,
    input  wire         transfer_enable,
    input  wire [1:0]   transfer_copy_id,
    input  wire [7:0]   transfer_gain,
    input  wire [3:0]   transfer_shift,
    input  wire [15:0]  transfer_floor,
    input  wire [279:0] transfer_rect,
    input  wire [7:0]   transfer_tag,
    output reg          status_request,
    output reg  [65:0]  status_data,
    input  wire         status_ack,
    output reg          cfg_enable,
    output reg  [1:0]   cfg_copy_id,
    output reg  [7:0]   cfg_gain,
    output reg  [3:0]   cfg_shift,
    output reg  [15:0]  cfg_floor,
    output reg  [279:0] cfg_rect
);

    // Hold both requests low for 64 cycles after a core reset. A reset of minimum length is
    // shorter than a ring cycle, and the node must see a request drop before it rises again.
    reg [5:0] settle_count;
    wire      settled = &settle_count;

    always @(posedge clk) begin
        if (!rst_n)
            settle_count <= 6'd0;
        else if (!settled)
            settle_count <= settle_count + 6'd1;
    end

    // Snapshot request
    wire snapshot_ack_seen;
    reg  snapshot_wanted;

    dpd_sync u_snapshot_sync (
        .clk     (clk),
        .async_in(snapshot_ack),
        .sync_out(snapshot_ack_seen)
    );

    // Raise only once the acknowledge of the previous request is seen low, which after a
    // core reset is also the wait for the old level of the node
    wire raise = settled & snapshot_wanted & ~snapshot_request & ~snapshot_ack_seen;
    wire load = snapshot_request & snapshot_ack_seen & ~cell_done;
    wire withdraw = snapshot_request & cell_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            snapshot_wanted <= 1'b1;
            snapshot_request <= 1'b0;
        end else begin
            snapshot_wanted <= frame_done | (snapshot_wanted & ~raise);
            if (raise)
                snapshot_request <= 1'b1;
            else if (load || withdraw)
                snapshot_request <= 1'b0;
        end
    end

    // Active bank
    wire       active_clk;
    reg  [7:0] loaded_tag;
    reg        loaded;

    dpd_clock_gate u_active_gate (
        .clk        (clk),
        .enable     (load | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (active_clk)
    );

    always @(posedge active_clk) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_copy_id <= 2'd0;
            cfg_gain <= 8'd0;
            cfg_shift <= 4'd0;
            cfg_floor <= 16'd0;
            cfg_rect <= 280'd0;
            loaded_tag <= 8'd0;
            loaded <= 1'b0;
        end else begin
            cfg_enable <= transfer_enable;
            cfg_copy_id <= transfer_copy_id;
            cfg_gain <= transfer_gain;
            cfg_shift <= transfer_shift;
            cfg_floor <= transfer_floor;
            cfg_rect <= transfer_rect;
            loaded_tag <= transfer_tag;
            loaded <= 1'b1;
        end
    end

    // Status request
    wire        status_ack_seen;
    wire [65:0] status_live = {overflow_count, error_frames, error_flags, overflow_sticky, loaded, loaded_tag, frame_count};

    dpd_sync u_status_sync (
        .clk     (clk),
        .async_in(status_ack),
        .sync_out(status_ack_seen)
    );

    // Send when the status differs from the last copy sent. status_current forces one
    // transfer after a core reset, because the hold register has no reset.
    reg  status_current;
    wire status_start = rst_n & settled & ~status_request & ~status_ack_seen & (~status_current | (status_live != status_data));

    always @(posedge clk) begin
        if (!rst_n) begin
            status_request <= 1'b0;
            status_current <= 1'b0;
        end else if (status_start) begin
            status_request <= 1'b1;
            status_current <= 1'b1;
        end else if (status_ack_seen) begin
            status_request <= 1'b0;
        end
    end

    // Status hold register
    wire hold_clk;

    dpd_clock_gate u_hold_gate (
        .clk        (clk),
        .enable     (status_start),
        .test_enable(scan_en),
        .gated_clk  (hold_clk)
    );

    always @(posedge hold_clk) begin
        status_data <= status_live;
    end

endmodule
