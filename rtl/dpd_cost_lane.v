// Cost lane of one shift

module dpd_cost_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        lane_enable,
    input  wire        boundary,
    input  wire [47:0] left_desc,
    input  wire [47:0] right_in,
    output reg  [47:0] right_tap,
    input  wire [9:0]  partial_in,
    output reg  [9:0]  partial_out
);

    // Count the ones of a 12-bit slice
    function [3:0] count12;
        input [11:0] bits;
        reg   [1:0]  triple0;
        reg   [1:0]  triple1;
        reg   [1:0]  triple2;
        reg   [1:0]  triple3;
        begin
            triple0   = {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
            triple1   = {1'b0, bits[3]} + {1'b0, bits[4]} + {1'b0, bits[5]};
            triple2   = {1'b0, bits[6]} + {1'b0, bits[7]} + {1'b0, bits[8]};
            triple3   = {1'b0, bits[9]} + {1'b0, bits[10]} + {1'b0, bits[11]};
            count12 = ({2'b00, triple0} + {2'b00, triple1}) + ({2'b00, triple2} + {2'b00, triple3});
        end
    endfunction

    // Gate the lane outside lines
    wire lane_clk;

    dpd_clock_gate u_gate (
        .clk        (clk),
        .enable     (lane_enable),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
    );

    // Pass the right window on
    always @(posedge lane_clk) begin
        right_tap <= right_in;
    end

    // Count differing bits in four slices
    wire [47:0] difference = left_desc ^ right_tap;
    reg  [3:0]  count0;
    reg  [3:0]  count1;
    reg  [3:0]  count2;
    reg  [3:0]  count3;

    always @(posedge lane_clk) begin
        count0 <= count12(difference[11:0]);
        count1 <= count12(difference[23:12]);
        count2 <= count12(difference[35:24]);
        count3 <= count12(difference[47:36]);
    end

    // Sum sixteen columns, restarting with a select after the adder so that the boundary,
    // fanned out to eight lanes, can arrive late
    reg  [9:0] sum;
    wire [5:0] count = ({2'b00, count0} + {2'b00, count1}) + ({2'b00, count2} + {2'b00, count3});
    wire [9:0] total = sum + {4'd0, count};

    always @(posedge lane_clk) begin
        sum <= boundary ? {4'd0, count} : total;
    end

    // Load the finished sum at a boundary, then move it two lanes down each cycle
    always @(posedge lane_clk) begin
        partial_out <= boundary ? sum : partial_in;
    end

endmodule
