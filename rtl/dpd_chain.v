// Flit chain node

module dpd_chain (
    input  wire        clk,
    input  wire        chain_rst_n,
    input  wire        core_rst_n,
    input  wire        chain_in_valid,
    input  wire [39:0] chain_in_flit,
    input  wire        local_valid,
    input  wire [39:0] local_flit,
    output reg         chain_out_valid,
    output reg  [39:0] chain_out_flit,
    output wire        overflow_event,
    output reg         overflow_sticky,
    output reg  [15:0] overflow_count
);

    reg        pass_valid;
    reg [39:0] pass_flit;
    reg        chain_open;

    reg [39:0] fifo_flit [0:15];
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;
    reg [4:0]  fifo_count;

    wire fifo_full = fifo_count[4];
    wire fifo_empty = (fifo_count == 5'd0);
    wire push = local_valid & ~fifo_full;

    // Send a local flit only into a free output slot
    wire send = chain_rst_n & chain_open & core_rst_n & ~pass_valid & ~fifo_empty;

    assign overflow_event = core_rst_n & local_valid & fifo_full;

    // Input port register. chain_open keeps the port closed for one more edge after the
    // synchronized reset rises, so it takes flits from the fourth edge after the pin rises.
    always @(posedge clk) begin
        if (!chain_rst_n) begin
            pass_valid <= 1'b0;
            chain_open <= 1'b0;
        end else begin
            pass_valid <= chain_in_valid & chain_open;
            chain_open <= 1'b1;
        end
    end

    always @(posedge clk) begin
        pass_flit <= chain_in_flit;
    end

    // Output port register, pass-through first
    always @(posedge clk) begin
        if (!chain_rst_n)
            chain_out_valid <= 1'b0;
        else
            chain_out_valid <= pass_valid | send;
    end

    always @(posedge clk) begin
        if (pass_valid)
            chain_out_flit <= pass_flit;
        else
            chain_out_flit <= fifo_flit[read_pointer];
    end

    // Local flit store
    always @(posedge clk) begin
        if (push)
            fifo_flit[write_pointer] <= local_flit;
    end

    // FIFO pointers
    always @(posedge clk) begin
        if (!core_rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            fifo_count <= 5'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 4'd1;
            if (send)
                read_pointer <= read_pointer + 4'd1;
            if (push && !send)
                fifo_count <= fifo_count + 5'd1;
            else if (send && !push)
                fifo_count <= fifo_count - 5'd1;
        end
    end

    // Overflow record
    always @(posedge clk) begin
        if (!core_rst_n) begin
            overflow_sticky <= 1'b0;
            overflow_count <= 16'd0;
        end else if (overflow_event) begin
            overflow_sticky <= 1'b1;
            overflow_count <= overflow_count + 16'd1;
        end
    end

endmodule
