// Census transform

module dpd_census #(
    parameter TEXTURE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        win_valid,
    input  wire [55:0] win_rows,
    input  wire [6:0]  win_mask,
    input  wire [11:0] win_index,
    input  wire        win_first,
    input  wire        win_last,
    input  wire [12:0] win_row,
    input  wire        win_centre,
    input  wire        win_frame_end,
    input  wire        win_frame_abort,
    output reg         desc_valid,
    output reg  [47:0] desc,
    output wire [7:0]  texture,
    output reg  [11:0] desc_index,
    output reg         desc_first,
    output reg         desc_last,
    output reg  [12:0] desc_row,
    output reg         desc_centre,
    output reg         desc_frame_end,
    output reg         desc_frame_abort
);

    // Shift the seven-column window, oldest column (x-3) lowest. The newest column's mask
    // serves the whole window, because it is the same along a line.
    reg [391:0] window;
    reg [6:0]   row_mask;

    always @(posedge clk) begin
        window   <= {win_rows, window[391:56]};
        row_mask <= win_mask;
    end

    // Keep the side band of the newest column (x+3)
    reg [11:0] newest_index;
    reg [12:0] newest_row;
    reg        newest_centre;
    reg [3:0]  valid_history;
    reg [3:0]  first_history;
    reg [3:0]  last_history;
    reg        end_token;
    reg        abort_token;

    always @(posedge clk) begin
        newest_index  <= win_index;
        newest_row    <= win_row;
        newest_centre <= win_centre;
        first_history <= {first_history[2:0], win_first};
        last_history  <= {last_history[2:0], win_last};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_history <= 4'd0;
            end_token     <= 1'b0;
            abort_token   <= 1'b0;
        end else begin
            valid_history <= {valid_history[2:0], win_valid};
            end_token     <= win_frame_end;
            abort_token   <= win_frame_abort;
        end
    end

    // Compare every neighbour with the centre
    wire [7:0]  centre = window[56*3+8*3 +: 8];
    wire [47:0] census;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < 7; row = row + 1) begin : row_gen
            for (column = 0; column < 7; column = column + 1) begin : column_gen
                if (row * 7 + column < 24) begin : before_gen
                    assign census[row*7+column] =
                        row_mask[row] & (window[56*column+8*row +: 8] < centre);
                end else if (row * 7 + column > 24) begin : after_gen
                    assign census[row*7+column-1] =
                        row_mask[row] & (window[56*column+8*row +: 8] < centre);
                end
            end
        end
    endgenerate

    // Register the descriptor of column x once x+3 is in. Column x takes the row and the
    // index of x+3, which lies on the same line whenever the descriptor is valid.
    always @(posedge clk) begin
        desc        <= census;
        desc_index  <= newest_index - 12'd3;
        desc_first  <= first_history[3];
        desc_last   <= last_history[3];
        desc_row    <= newest_row;
        desc_centre <= newest_centre;
    end

    // Mark column x valid when columns x to x+3 came in consecutive cycles
    always @(posedge clk) begin
        if (!rst_n) begin
            desc_valid       <= 1'b0;
            desc_frame_end   <= 1'b0;
            desc_frame_abort <= 1'b0;
        end else begin
            desc_valid       <= &valid_history;
            desc_frame_end   <= end_token;
            desc_frame_abort <= abort_token;
        end
    end

    // Take the horizontal gradient of the centre row
    generate
        if (TEXTURE != 0) begin : texture_gen
            wire [7:0] sample_ahead  = window[56*4+8*3 +: 8];
            wire [7:0] sample_behind = window[56*2+8*3 +: 8];
            wire [8:0] rise          = {1'b0, sample_ahead} - {1'b0, sample_behind};
            wire [7:0] fall          = sample_behind - sample_ahead;
            reg  [7:0] gradient;

            always @(posedge clk) begin
                gradient <= rise[8] ? fall : rise[7:0];
            end

            assign texture = gradient;
        end else begin : flat_gen
            assign texture = 8'd0;
        end
    endgenerate

endmodule
