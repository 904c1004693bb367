// Register ring node

module dpd_ring (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output reg          ring_out_valid,
    output reg  [47:0]  ring_out_data,
    input  wire         snapshot_request,
    output reg          snapshot_ack,
    output reg          transfer_enable,
    output reg  [1:0]   transfer_copy_id,
    output reg  [7:0]   transfer_gain,
    output reg  [3:0]   transfer_shift,
    output reg  [15:0]  transfer_floor,
    output reg  [279:0] transfer_rect,
    output reg  [7:0]   transfer_tag,
    input  wire         status_request,
    input  wire [65:0]  status_data,
    output reg          status_ack
);

    localparam [7:0] ADDR_CTRL = 8'h00;
    localparam [7:0] ADDR_CONF = 8'h01;
    localparam [7:0] ADDR_COMMIT = 8'h02;
    localparam [7:0] ADDR_GROUP = 8'h03;
    localparam [7:0] ADDR_STATUS = 8'h04;
    localparam [7:0] ADDR_ERRORS = 8'h05;
    localparam [7:0] ADDR_OVERFLOW = 8'h06;

    // Input port register. port_open keeps the port closed for one more edge after the
    // synchronized reset rises, so it takes packets from the fourth edge after the pin rises.
    reg        port_open;
    reg        packet_valid;
    reg [47:0] packet;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_open <= 1'b0;
            packet_valid <= 1'b0;
        end else begin
            port_open <= 1'b1;
            packet_valid <= ring_in_valid & port_open;
        end
    end

    always @(posedge clk) begin
        packet <= ring_in_data;
    end

    // Packet fields
    wire        packet_served = packet[47];
    wire        packet_error = packet[46];
    wire [3:0]  packet_hop = packet[45:42];
    wire        packet_broadcast = packet[41];
    wire        packet_write = packet[40];
    wire [7:0]  packet_address = packet[39:32];
    wire [31:0] packet_data = packet[31:0];

    // Address decode
    wire select_ctrl = (packet_address == ADDR_CTRL);
    wire select_conf = (packet_address == ADDR_CONF);
    wire select_commit = (packet_address == ADDR_COMMIT);
    wire select_group = (packet_address == ADDR_GROUP);
    wire select_status = (packet_address == ADDR_STATUS);
    wire select_errors = (packet_address == ADDR_ERRORS);
    wire select_overflow = (packet_address == ADDR_OVERFLOW);
    wire select_rect = (packet_address[7:4] == 4'h1);
    wire [2:0] rect_index = packet_address[3:1];
    wire rect_row_half = packet_address[0];

    wire writable = select_ctrl | select_conf | select_commit | select_group | select_rect;
    wire readable = writable | select_status | select_errors | select_overflow;

    // Take the packet
    reg  [3:0] group;
    wire group_match = (group != 4'd0) & (group == packet_data[11:8]);
    wire take = packet_valid & ~packet_broadcast & (packet_hop == 4'd0) & ~packet_served;
    wire broadcast_write = packet_valid & packet_broadcast & packet_write;
    wire broadcast_read = packet_valid & packet_broadcast & ~packet_write;
    wire broadcast_lands = broadcast_write & ~(select_commit & ~group_match);

    wire access_write = (take & packet_write) | broadcast_lands;
    wire write_strobe = access_write & writable;
    wire read_strobe = take & ~packet_write & readable;
    wire raise_error = (access_write & ~writable) | (take & ~packet_write & ~readable) | broadcast_read;

    wire write_ctrl = write_strobe & select_ctrl;
    wire write_conf = write_strobe & select_conf;
    wire write_commit = write_strobe & select_commit;
    wire write_group = write_strobe & select_group;
    wire write_rect = write_strobe & select_rect;

    // Working bank, clock-gated per register
    wire ctrl_clk;
    wire conf_clk;
    reg        ctrl_enable;
    reg [1:0]  ctrl_copy_id;
    reg [7:0]  conf_gain;
    reg [3:0]  conf_shift;
    reg [15:0] conf_floor;

    dpd_clock_gate u_ctrl_gate (
        .clk        (clk),
        .enable     (write_ctrl | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (ctrl_clk)
    );

    always @(posedge ctrl_clk) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            ctrl_copy_id <= 2'd0;
        end else begin
            ctrl_enable <= packet_data[0];
            ctrl_copy_id <= packet_data[5:4];
        end
    end

    dpd_clock_gate u_conf_gate (
        .clk        (clk),
        .enable     (write_conf | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (conf_clk)
    );

    always @(posedge conf_clk) begin
        if (!rst_n) begin
            conf_gain <= 8'd0;
            conf_shift <= 4'd0;
            conf_floor <= 16'd0;
        end else begin
            conf_gain <= packet_data[7:0];
            conf_shift <= packet_data[11:8];
            conf_floor <= packet_data[31:16];
        end
    end

    // Rectangles: column word {enable, COL1, COL0}, row word {ROW1, ROW0}
    wire [135:0] rect_column_bank;
    wire [143:0] rect_row_bank;
    wire [279:0] rect_next;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : rect_gen
            wire write_column = write_rect & (rect_index == k) & ~rect_row_half;
            wire write_row = write_rect & (rect_index == k) & rect_row_half;
            wire column_clk;
            wire row_clk;
            reg [16:0] column;
            reg [17:0] row;

            dpd_clock_gate u_column_gate (
                .clk        (clk),
                .enable     (write_column | ~rst_n),
                .test_enable(scan_en),
                .gated_clk  (column_clk)
            );

            always @(posedge column_clk) begin
                if (!rst_n)
                    column <= 17'd0;
                else
                    column <= {packet_data[31], packet_data[15:0]};
            end

            dpd_clock_gate u_row_gate (
                .clk        (clk),
                .enable     (write_row | ~rst_n),
                .test_enable(scan_en),
                .gated_clk  (row_clk)
            );

            always @(posedge row_clk) begin
                if (!rst_n)
                    row <= 18'd0;
                else
                    row <= {packet_data[24:16], packet_data[8:0]};
            end

            wire [16:0] column_next = write_column ? {packet_data[31], packet_data[15:0]} : column;
            wire [17:0] row_next = write_row ? {packet_data[24:16], packet_data[8:0]} : row;

            assign rect_column_bank[17*k +: 17] = column;
            assign rect_row_bank[18*k +: 18] = row;
            assign rect_next[35*k +: 35] = {column_next[16], row_next, column_next[15:0]};
        end
    endgenerate

    // Commit state
    reg [7:0] commit_tag;
    reg       commit_pending;
    reg       snapshot_held;

    wire [7:0] commit_tag_next = write_commit ? packet_data[7:0] : commit_tag;
    wire       capture = commit_pending & ~snapshot_ack;

    always @(posedge clk) begin
        if (!rst_n) begin
            group <= 4'd0;
            commit_tag <= 8'd0;
            commit_pending <= 1'b0;
            snapshot_held <= 1'b0;
        end else begin
            if (write_group)
                group <= packet_data[3:0];
            commit_tag <= commit_tag_next;
            commit_pending <= ~capture & (commit_pending | write_commit);
            snapshot_held <= snapshot_held | capture;
        end
    end

    // Transfer bank, no reset. It takes the working bank as written in this same edge,
    // so a write that meets the capture still joins the snapshot.
    wire transfer_clk;

    dpd_clock_gate u_transfer_gate (
        .clk        (clk),
        .enable     (capture),
        .test_enable(scan_en),
        .gated_clk  (transfer_clk)
    );

    always @(posedge transfer_clk) begin
        transfer_enable <= write_ctrl ? packet_data[0] : ctrl_enable;
        transfer_copy_id <= write_ctrl ? packet_data[5:4] : ctrl_copy_id;
        transfer_gain <= write_conf ? packet_data[7:0] : conf_gain;
        transfer_shift <= write_conf ? packet_data[11:8] : conf_shift;
        transfer_floor <= write_conf ? packet_data[31:16] : conf_floor;
        transfer_rect <= rect_next;
        transfer_tag <= commit_tag_next;
    end

    // Snapshot acknowledge. A request that is already high after a ring reset needs no wait,
    // because no snapshot is held until the next commit.
    wire snapshot_request_seen;

    dpd_sync u_snapshot_sync (
        .clk     (clk),
        .async_in(snapshot_request),
        .sync_out(snapshot_request_seen)
    );

    always @(posedge clk) begin
        if (!rst_n)
            snapshot_ack <= 1'b0;
        else if (snapshot_ack)
            snapshot_ack <= snapshot_request_seen;
        else
            snapshot_ack <= snapshot_request_seen & snapshot_held & ~commit_pending;
    end

    // Status mirror. A request that is already high after a ring reset is taken, because the
    // engine never withdraws one and keeps the hold register stable while it is high.
    wire       status_request_seen;
    reg [65:0] status_mirror;

    dpd_sync u_status_sync (
        .clk     (clk),
        .async_in(status_request),
        .sync_out(status_request_seen)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            status_ack <= 1'b0;
            status_mirror <= 66'd0;
        end else begin
            status_ack <= status_request_seen;
            if (status_request_seen && !status_ack)
                status_mirror <= status_data;
        end
    end

    // Mirror fields
    wire [15:0] mirror_frame_count = status_mirror[15:0];
    wire [7:0]  mirror_loaded_tag = status_mirror[23:16];
    wire        mirror_loaded = status_mirror[24];
    wire        mirror_overflow = status_mirror[25];
    wire [7:0]  mirror_error_flags = status_mirror[33:26];
    wire [15:0] mirror_error_frames = status_mirror[49:34];
    wire [15:0] mirror_overflow_count = status_mirror[65:50];

    // Read data
    wire [16:0] read_column = rect_column_bank[17*rect_index +: 17];
    wire [17:0] read_row = rect_row_bank[18*rect_index +: 18];
    reg  [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (select_ctrl)
            read_value = {26'd0, ctrl_copy_id, 3'd0, ctrl_enable};
        if (select_conf)
            read_value = {conf_floor, 4'd0, conf_shift, conf_gain};
        if (select_commit)
            read_value = {22'd0, snapshot_held, commit_pending, commit_tag};
        if (select_group)
            read_value = {28'd0, group};
        if (select_status)
            read_value = {6'd0, mirror_overflow, mirror_loaded, mirror_loaded_tag, mirror_frame_count};
        if (select_errors)
            read_value = {mirror_error_frames, 8'd0, mirror_error_flags};
        if (select_overflow)
            read_value = {16'd0, mirror_overflow_count};
        if (select_rect && !rect_row_half)
            read_value = {read_column[16], 15'd0, read_column[15:0]};
        if (select_rect && rect_row_half)
            read_value = {7'd0, read_row[17:9], 7'd0, read_row[8:0]};
    end

    // Output port register
    wire       served_next = packet_served | take | broadcast_lands;
    wire       error_next = packet_error | raise_error;
    wire [3:0] hop_next = (packet_broadcast | take) ? packet_hop : packet_hop - 4'd1;
    wire [31:0] data_next = read_strobe ? read_value : packet_data;

    always @(posedge clk) begin
        if (!rst_n)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= packet_valid;
    end

    always @(posedge clk) begin
        ring_out_data <= {served_next, error_next, hop_next, packet_broadcast, packet_write, packet_address, data_next};
    end

endmodule
