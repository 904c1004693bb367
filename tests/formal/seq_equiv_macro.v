// Macro pair model

module seq_equiv_macro #(
    parameter ADDR_BITS = 8,
    parameter DATA_BITS = 256,
    parameter OWN_WORDS = 0
) (
    input  wire                 clock,
    input  wire                 first_enable,
    input  wire                 first_ce,
    input  wire                 first_we,
    input  wire [ADDR_BITS-1:0] first_addr,
    input  wire [DATA_BITS-1:0] first_wd,
    input  wire [DATA_BITS-1:0] first_own,
    output wire [DATA_BITS-1:0] first_rd,
    input  wire                 second_enable,
    input  wire                 second_ce,
    input  wire                 second_we,
    input  wire [ADDR_BITS-1:0] second_addr,
    input  wire [DATA_BITS-1:0] second_wd,
    input  wire [DATA_BITS-1:0] second_own,
    output wire [DATA_BITS-1:0] second_rd,
    input  wire [DATA_BITS-1:0] shared,
    output wire                 differ
);

    // Find the accesses at this edge
    wire first_access  = first_enable & first_ce;
    wire second_access = second_enable & second_ce;

    // Compare the accesses, and the write data on a write only
    wire access_differs  = first_access != second_access;
    wire request_differs = first_access &
                           ((first_we != second_we) | (first_addr != second_addr));
    wire write_differs   = first_access & first_we & (first_wd != second_wd);

    assign differ = access_differs | request_differs | write_differs;

    // Remember which copies accessed the macro
    reg first_read  = 1'b0;
    reg second_read = 1'b0;

    always @(posedge clock) begin
        first_read  <= first_access;
        second_read <= second_access;
    end

    // Show the shared word after an access. After any other edge show the shared word too,
    // or with OWN_WORDS each copy's own word.
    generate
        if (OWN_WORDS) begin : own
            assign first_rd  = first_read ? shared : first_own;
            assign second_rd = second_read ? shared : second_own;
        end else begin : common
            assign first_rd  = shared;
            assign second_rd = shared;
        end
    endgenerate

endmodule
