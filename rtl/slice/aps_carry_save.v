// Row of full adders that reduces three addends to a sum and a carry.
module aps_carry_save #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] x,
    input  wire [WIDTH-1:0] y,
    input  wire [WIDTH-1:0] z,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    // The carry out of the top bit is dropped, as products wrap at WIDTH bits.
    wire [WIDTH-2:0] low_x = x[WIDTH-2:0];
    wire [WIDTH-2:0] low_y = y[WIDTH-2:0];
    wire [WIDTH-2:0] low_z = z[WIDTH-2:0];
    wire [WIDTH-2:0] majority = (low_x & low_y) | (low_x & low_z) | (low_y & low_z);

    assign sum = x ^ y ^ z;
    assign carry = {majority, 1'b0};

endmodule
