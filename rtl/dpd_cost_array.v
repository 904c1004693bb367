// Cost lane array and partial handover

module dpd_cost_array #(
    parameter SHIFTS = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [12:0] frame_width,
    input  wire        desc_valid,
    input  wire [47:0] left_desc,
    input  wire [47:0] right_desc,
    input  wire [7:0]  texture,
    input  wire [11:0] desc_index,
    input  wire        desc_first,
    input  wire        desc_last,
    input  wire [12:0] desc_row,
    input  wire        desc_centre,
    input  wire        desc_frame_end,
    input  wire        desc_frame_abort,
    output reg         part_valid,
    output reg  [3:0]  part_beat,
    output reg  [19:0] part_cost,
    output reg  [11:0] part_texture,
    output reg  [7:0]  part_col,
    output reg  [3:0]  part_line,
    output reg  [8:0]  part_row,
    output reg         part_frame_end,
    output reg         part_frame_abort
);

    localparam integer HALF      = SHIFTS / 2;
    localparam integer GROUPS    = (SHIFTS + 7) / 8;
    localparam integer LAST_BEAT = HALF - 1;
    localparam integer LATE      = HALF + 2;

    // The gated clocks run on for DRAIN cycles after the last column, long enough for the
    // lane pipeline and the last handover out of the partial chain.
    localparam [4:0] DRAIN = LATE[4:0];

    // A frame token waits until the last beat of the last handover has left
    localparam integer TOKEN_WAIT = LATE;

    // The boundary is loaded when the input stage is HALF - 1 columns past the first column
    // of a cell, so it meets that column in the lane count registers.
    localparam [3:0] BOUNDARY_PHASE = LATE[3:0];

    // Cell c ends at column 34 + 16c and is complete once the census of column
    // 34 + 16c + HALF - 1 is in, the last right descriptor that the top lane needs.
    localparam integer REQUEST_FIRST = HALF + 33;

    // Enable the gated clocks from the cycle after the first column of a line. The lanes
    // miss column 0, which no cell uses.
    reg  [4:0]        drain_count;
    reg  [GROUPS-1:0] lane_enable;
    reg               left_enable;
    wire              activity = desc_valid | (drain_count != 5'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_count <= 5'd0;
            lane_enable <= {GROUPS{1'b0}};
            left_enable <= 1'b0;
        end else begin
            if (desc_valid)
                drain_count <= DRAIN;
            else if (drain_count != 5'd0)
                drain_count <= drain_count - 5'd1;
            lane_enable <= {GROUPS{activity}};
            left_enable <= activity;
        end
    end

    // Register the side band, column counted from the first request
    reg        input_valid;
    reg [3:0]  input_phase;
    reg [12:0] request_offset;
    reg [12:0] input_row;
    reg        input_centre;
    reg [7:0]  input_texture;
    reg        input_end;
    reg        input_abort;

    always @(posedge clk) begin
        input_phase    <= desc_index[3:0];
        request_offset <= {1'b0, desc_index} - REQUEST_FIRST[12:0];
        input_row      <= desc_row;
        input_centre   <= desc_centre;
        input_texture  <= texture;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_end   <= 1'b0;
            input_abort <= 1'b0;
        end else begin
            input_valid <= desc_valid;
            input_end   <= desc_frame_end;
            input_abort <= desc_frame_abort;
        end
    end

    // Count the cells of a row
    wire [12:0] cell_span = frame_width - 13'd38;
    reg  [7:0]  cell_count;

    always @(posedge clk) begin
        cell_count <= cell_span[11:4];
    end

    // Track the column phase, also through blanking
    reg  [3:0] phase;
    wire [3:0] phase_now = input_valid ? input_phase : phase;

    always @(posedge clk) begin
        if (!rst_n)
            phase <= 4'd0;
        else
            phase <= phase_now + 4'd1;
    end

    // Sum the texture of each cell
    reg [11:0] texture_sum;
    reg [11:0] texture_hold;

    always @(posedge clk) begin
        if (input_valid) begin
            if (input_phase == 4'd3) begin
                texture_sum  <= {4'd0, input_texture};
                texture_hold <= texture_sum;
            end else begin
                texture_sum  <= texture_sum + {4'd0, input_texture};
            end
        end
    end

    // Request a handover when the last column that a cell needs arrives
    wire [7:0]  request_cell   = request_offset[11:4];
    wire        request        = input_valid & input_centre & ~request_offset[12] &
                                 (request_offset[3:0] == 4'd0) & (request_cell < cell_count);
    reg         request_delay1;
    reg         request_delay2;
    reg  [7:0]  held_col;
    reg  [12:0] held_row;
    reg  [11:0] held_texture;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_delay1 <= 1'b0;
            request_delay2 <= 1'b0;
        end else begin
            request_delay1 <= request;
            request_delay2 <= request_delay1;
        end
    end

    always @(posedge clk) begin
        if (request) begin
            held_col     <= request_cell;
            held_row     <= input_row;
            held_texture <= texture_hold;
        end
    end

    // Delay the left descriptor
    wire left_clk;

    dpd_clock_gate u_left_gate (
        .clk        (clk),
        .enable     (left_enable),
        .test_enable(scan_en),
        .gated_clk  (left_clk)
    );

    reg [48*(HALF-1)-1:0] left_delay;

    always @(posedge left_clk) begin
        left_delay <= {left_delay[48*(HALF-2)-1:0], left_desc};
    end

    // Fan out the last delay stage, one copy for eight lanes. Synthesis must keep the
    // copies apart, although they hold the same value.
    wire [48*GROUPS-1:0] left_fanout;
    wire [GROUPS-1:0]    boundary_fanout;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : group_gen
            reg [47:0] left_copy;
            reg        boundary_copy;

            always @(posedge left_clk) begin
                left_copy <= left_delay[48*(HALF-1)-1 -: 48];
            end

            always @(posedge clk) begin
                boundary_copy <= (phase_now == BOUNDARY_PHASE);
            end

            assign left_fanout[48*group +: 48] = left_copy;
            assign boundary_fanout[group]      = boundary_copy;
        end
    endgenerate

    // Chain the lanes in shift order, the right window entering at the top lane
    wire [48*(SHIFTS+1)-1:0] right_chain;
    wire [10*(SHIFTS+2)-1:0] partial_chain;

    assign right_chain[48*SHIFTS +: 48]    = right_desc;
    assign partial_chain[10*SHIFTS +: 20]  = 20'd0;

    genvar s;
    generate
        for (s = 0; s < SHIFTS; s = s + 1) begin : lane_gen
            dpd_cost_lane u_lane (
                .clk        (clk),
                .scan_en    (scan_en),
                .lane_enable(lane_enable[s/8]),
                .boundary   (boundary_fanout[s/8]),
                .left_desc  (left_fanout[48*(s/8) +: 48]),
                .right_in   (right_chain[48*(s+1) +: 48]),
                .right_tap  (right_chain[48*s +: 48]),
                .partial_in (partial_chain[10*(s+2) +: 10]),
                .partial_out(partial_chain[10*s +: 10])
            );
        end
    endgenerate

    // Send the handover beats
    reg       beat_active;
    reg [3:0] beat_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_active <= 1'b0;
            beat_count  <= 4'd0;
            part_valid  <= 1'b0;
        end else begin
            if (request_delay2) begin
                beat_active <= 1'b1;
                beat_count  <= 4'd0;
            end else if (beat_active) begin
                beat_count <= beat_count + 4'd1;
                if (beat_count == LAST_BEAT[3:0])
                    beat_active <= 1'b0;
            end
            part_valid <= beat_active;
        end
    end

    always @(posedge clk) begin
        if (beat_active) begin
            part_beat <= beat_count;
            part_cost <= partial_chain[19:0];
        end
        if (beat_active && beat_count == 4'd0) begin
            part_col     <= held_col;
            part_line    <= held_row[3:0];
            part_row     <= held_row[12:4];
            part_texture <= held_texture;
        end
    end

    // Pass the frame tokens after the last handover, through a delay line so that tokens
    // of aborted frames that follow each other closely all come out
    reg [TOKEN_WAIT:0] end_delay;
    reg [TOKEN_WAIT:0] abort_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            end_delay        <= {(TOKEN_WAIT + 1){1'b0}};
            abort_delay      <= {(TOKEN_WAIT + 1){1'b0}};
            part_frame_end   <= 1'b0;
            part_frame_abort <= 1'b0;
        end else begin
            end_delay        <= {end_delay[TOKEN_WAIT-1:0], input_end};
            abort_delay      <= {abort_delay[TOKEN_WAIT-1:0], input_abort};
            part_frame_end   <= end_delay[TOKEN_WAIT];
            part_frame_abort <= abort_delay[TOKEN_WAIT];
        end
    end

endmodule
