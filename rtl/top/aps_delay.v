// Delay line for valid bits and the fields that travel with them.
module aps_delay #(
    parameter WIDTH = 1,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,
    input  wire [WIDTH-1:0] in,             // valid bit at WIDTH - 1
    output wire [WIDTH-1:0] out
);

    reg [WIDTH-1:0] stage [0:DEPTH-1];

    // LINE CLOCK
    // The line shifts only while a valid entry is at its input or inside it. Otherwise
    // every valid bit is low, so holding is the same as shifting in zeros, and only the
    // fields of entries that are not valid can differ from those of a line that always
    // shifts.
    wire [DEPTH:0] valid_bits;
    wire           line_clk;

    genvar level;

    assign valid_bits[0] = in[WIDTH-1];

    generate
        for (level = 0; level < DEPTH; level = level + 1) begin : g_level
            assign valid_bits[level + 1] = stage[level][WIDTH-1];
        end
    endgenerate

    aps_clock_gate u_gate (
        .clk         (clk),
        .enable      ((|valid_bits) | reset),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    // STAGES
    integer index;

    always @(posedge line_clk) begin
        if (reset) begin
            for (index = 0; index < DEPTH; index = index + 1) begin
                stage[index] <= {WIDTH{1'b0}};
            end
        end else begin
            stage[0] <= in;
            for (index = 1; index < DEPTH; index = index + 1) begin
                stage[index] <= stage[index - 1];
            end
        end
    end

    assign out = stage[DEPTH - 1];

endmodule
