// Delay line for valid bits and the fields that travel with them.
module aps_delay #(
    parameter WIDTH = 1,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    reg [WIDTH-1:0] stage [0:DEPTH-1];

    integer index;

    always @(posedge clk) begin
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
