// Cost array miter behind the real column stream

module cost_array_miter (
    input wire        clk,
    input wire        rst_n,
    input wire        pix_valid,
    input wire [7:0]  pix_left,
    input wire [7:0]  pix_right,
    input wire        pix_sof,
    input wire        pix_sol,
    input wire        pix_eol,
    input wire        pix_eof,
    input wire [7:0]  texture,
    input wire [47:0] left_desc,
    input wire [47:0] right_desc
);

    // Pixel input, line buffer and left census, as in the top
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

    dpd_input u_input (
        .clk        (clk),
        .rst_n      (rst_n),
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
        .err_event  ()
    );

    wire        win_valid;
    wire [55:0] win_left;
    wire [6:0]  win_mask;
    wire [11:0] win_index;
    wire        win_first;
    wire        win_last;
    wire [12:0] win_row;
    wire        win_centre;
    wire        win_frame_end;
    wire        win_frame_abort;

    dpd_linebuf u_linebuf (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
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
        .win_right      (),
        .win_mask       (win_mask),
        .win_index      (win_index),
        .win_first      (win_first),
        .win_last       (win_last),
        .win_row        (win_row),
        .win_centre     (win_centre),
        .win_frame_end  (win_frame_end),
        .win_frame_abort(win_frame_abort)
    );

    wire        desc_valid;
    wire [11:0] desc_index;
    wire        desc_first;
    wire        desc_last;
    wire [12:0] desc_row;
    wire        desc_centre;
    wire        desc_frame_end;
    wire        desc_frame_abort;

    // The texture comes from a port of the miter, so the census needs no texture sum
    dpd_census u_census (
        .clk             (clk),
        .rst_n           (rst_n),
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
        .desc            (),
        .texture         (),
        .desc_index      (desc_index),
        .desc_first      (desc_first),
        .desc_last       (desc_last),
        .desc_row        (desc_row),
        .desc_centre     (desc_centre),
        .desc_frame_end  (desc_frame_end),
        .desc_frame_abort(desc_frame_abort)
    );

    // Both arrays take any texture and descriptors. part_cost is left out: it comes from the
    // lanes alone, which the texture registers do not reach.
    wire [39:0] original;
    wire [39:0] mutant;

    dpd_cost_array u_original (
        .clk             (clk),
        .rst_n           (rst_n),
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
        .part_valid      (original[0]),
        .part_beat       (original[4:1]),
        .part_cost       (),
        .part_texture    (original[16:5]),
        .part_col        (original[24:17]),
        .part_line       (original[28:25]),
        .part_row        (original[37:29]),
        .part_frame_end  (original[38]),
        .part_frame_abort(original[39])
    );

    dpd_cost_array_mutant u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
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
        .part_valid      (mutant[0]),
        .part_beat       (mutant[4:1]),
        .part_cost       (),
        .part_texture    (mutant[16:5]),
        .part_col        (mutant[24:17]),
        .part_line       (mutant[28:25]),
        .part_row        (mutant[37:29]),
        .part_frame_end  (mutant[38]),
        .part_frame_abort(mutant[39])
    );

    always @* assert (original == mutant);

endmodule
