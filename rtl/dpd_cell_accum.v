// Cell sum accumulator

module dpd_cell_accum #(
    parameter SHIFTS = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        part_valid,
    input  wire [3:0]  part_beat,
    input  wire [19:0] part_cost,
    input  wire [11:0] part_texture,
    input  wire [7:0]  part_col,
    input  wire [3:0]  part_line,
    input  wire [8:0]  part_row,
    input  wire        part_frame_end,
    input  wire        part_frame_abort,
    output reg         sum_valid,
    output reg  [3:0]  sum_beat,
    output reg         sum_last,
    output reg  [27:0] sum_pair,
    output wire [15:0] sum_texture,
    output wire [7:0]  sum_col,
    output wire [8:0]  sum_row,
    output reg         sum_frame_end,
    output reg         sum_frame_abort
);

    localparam integer LAST_BEAT = SHIFTS / 2 - 1;
    localparam [3:0]   HIGH_FIRST = 4'd9;
    localparam integer LOW_BITS  = 18 * 14;
    localparam integer HIGH_BITS = (SHIFTS - 18) * 14;

    // Register the handover at the channel
    reg        in_valid;
    reg [3:0]  in_beat;
    reg [19:0] in_cost;
    reg [11:0] in_texture;
    reg [7:0]  in_col;
    reg [3:0]  in_line;
    reg [8:0]  in_row;
    reg        in_end;
    reg        in_abort;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_end   <= 1'b0;
            in_abort <= 1'b0;
        end else begin
            in_valid <= part_valid;
            in_end   <= part_frame_end;
            in_abort <= part_frame_abort;
        end
    end

    always @(posedge clk) begin
        in_beat    <= part_beat;
        in_cost    <= part_cost;
        in_texture <= part_texture;
        in_col     <= part_col;
        in_line    <= part_line;
        in_row     <= part_row;
    end

    // Delay the beats to meet the SRAM read data
    reg        d1_valid;
    reg        d2_valid;
    reg        d3_valid;
    reg [3:0]  d1_beat;
    reg [3:0]  d2_beat;
    reg [3:0]  d3_beat;
    reg [19:0] d1_cost;
    reg [19:0] d2_cost;
    reg [19:0] d3_cost;
    reg [2:0]  end_delay;
    reg [2:0]  abort_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            d1_valid    <= 1'b0;
            d2_valid    <= 1'b0;
            d3_valid    <= 1'b0;
            end_delay   <= 3'b000;
            abort_delay <= 3'b000;
        end else begin
            d1_valid    <= in_valid;
            d2_valid    <= d1_valid;
            d3_valid    <= d2_valid;
            end_delay   <= {end_delay[1:0], in_end};
            abort_delay <= {abort_delay[1:0], in_abort};
        end
    end

    always @(posedge clk) begin
        d1_beat <= in_beat;
        d2_beat <= d1_beat;
        d3_beat <= d2_beat;
        d1_cost <= in_cost;
        d2_cost <= d1_cost;
        d3_cost <= d2_cost;
    end

    // Decode the schedule from the beat number
    wire start      = in_valid & (in_beat == 4'd0);
    wire high_read  = in_valid & (in_beat == HIGH_FIRST);
    wire low_load   = d2_valid & (d2_beat == 4'd0);
    wire high_load  = d2_valid & (d2_beat == HIGH_FIRST);
    wire low_turn   = d3_valid & (d3_beat < HIGH_FIRST);
    wire high_turn  = d3_valid & (d3_beat >= HIGH_FIRST);
    wire low_done   = d3_valid & (d3_beat == HIGH_FIRST - 1);
    wire high_done  = d3_valid & (d3_beat == LAST_BEAT[3:0]);
    wire high_first = d3_valid & (d3_beat == HIGH_FIRST);

    // Hold the handover header for each SRAM
    reg [7:0]  low_col;
    reg        low_line_first;
    reg        low_line_last;
    reg [8:0]  low_row;
    reg [11:0] low_texture;
    reg [7:0]  high_col;
    reg        high_line_last;
    reg [8:0]  high_row;

    always @(posedge clk) begin
        if (start) begin
            low_col        <= in_col;
            low_line_first <= (in_line == 4'd0);
            low_line_last  <= (in_line == 4'd15);
            low_row        <= in_row;
            low_texture    <= in_texture;
        end
        if (high_load) begin
            high_col       <= low_col;
            high_line_last <= low_line_last;
            high_row       <= low_row;
        end
    end

    // Drive the SRAM ports from registers
    reg        low_ce;
    reg        low_we;
    reg [7:0]  low_addr;
    reg        high_ce;
    reg        high_we;
    reg [7:0]  high_addr;

    wire low_read   = start & (in_line != 4'd0);
    wire low_write  = low_done & ~low_line_last;
    wire high_fetch = high_read & ~low_line_first;
    wire high_write = high_done & ~high_line_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            low_ce  <= 1'b0;
            low_we  <= 1'b0;
            high_ce <= 1'b0;
            high_we <= 1'b0;
        end else begin
            low_ce  <= low_read | low_write;
            low_we  <= low_write;
            high_ce <= high_fetch | high_write;
            high_we <= high_write;
        end
    end

    always @(posedge clk) begin
        if (low_read)
            low_addr <= in_col;
        else if (low_write)
            low_addr <= low_col;
        if (high_fetch)
            high_addr <= low_col;
        else if (high_write)
            high_addr <= high_col;
    end

    // Add two partials a cycle into the rotating sum words. Each beat adds to the lowest pair and moves it
    // to the top, so a word is back in shift order after the last beat of its SRAM.
    reg  [LOW_BITS-1:0]  low_word;
    reg  [HIGH_BITS-1:0] high_word;
    reg  [15:0]          high_total;
    wire [255:0]         low_rdata;
    wire [255:0]         high_rdata;

    wire [27:0] pair_old = high_turn ? high_word[27:0] : low_word[27:0];
    wire [13:0] pair_even = pair_old[13:0] + {4'd0, d3_cost[9:0]};
    wire [13:0] pair_odd = pair_old[27:14] + {4'd0, d3_cost[19:10]};
    wire [27:0] pair_new = {pair_odd, pair_even};

    always @(posedge clk) begin
        if (low_load)
            low_word <= low_line_first ? {LOW_BITS{1'b0}} : low_rdata[LOW_BITS-1:0];
        else if (low_turn)
            low_word <= {pair_new, low_word[LOW_BITS-1:28]};
    end

    always @(posedge clk) begin
        if (high_load)
            high_word <= low_line_first ? {HIGH_BITS{1'b0}} : high_rdata[HIGH_BITS-1:0];
        else if (high_turn)
            high_word <= {pair_new, high_word[HIGH_BITS-1:28]};
    end

    always @(posedge clk) begin
        if (high_load)
            high_total <= low_line_first ? 16'd0 : high_rdata[HIGH_BITS+15:HIGH_BITS];
        else if (high_first)
            high_total <= high_total + {4'd0, low_texture};
    end

    // Keep the write data still at every write edge, because hold on wd_in is checked one cycle early
    low_data_hold: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(low_ce && low_we && (low_load || low_turn))
    );

    high_data_hold: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(high_ce && high_we && (high_load || high_turn))
    );

    // Expect consecutive beats and no read in a write cycle
    beats_in_order: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(in_valid && (in_beat != 4'd0)) || (d1_valid && (d1_beat == in_beat - 4'd1))
    );

    one_access: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(low_read && low_write) && !(high_fetch && high_write)
    );

    dpd_sram u_cs0 (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (low_ce),
        .we     (low_we),
        .addr   (low_addr),
        .wdata  ({{(256 - LOW_BITS){1'b0}}, low_word}),
        .rdata  (low_rdata)
    );

    dpd_sram u_cs1 (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (high_ce),
        .we     (high_we),
        .addr   (high_addr),
        .wdata  ({{(240 - HIGH_BITS){1'b0}}, high_total, high_word}),
        .rdata  (high_rdata)
    );

    // Stream the finished sums of the last line
    wire finish = high_turn ? high_line_last : low_line_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid       <= 1'b0;
            sum_frame_end   <= 1'b0;
            sum_frame_abort <= 1'b0;
        end else begin
            sum_valid       <= d3_valid & finish;
            sum_frame_end   <= end_delay[2];
            sum_frame_abort <= abort_delay[2];
        end
    end

    always @(posedge clk) begin
        sum_beat <= d3_beat;
        sum_last <= (d3_beat == LAST_BEAT[3:0]);
        sum_pair <= pair_new;
    end

    assign sum_texture = high_total;
    assign sum_col     = high_col;
    assign sum_row     = high_row;

endmodule
