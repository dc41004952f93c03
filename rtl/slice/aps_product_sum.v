// Two-stage sum or difference of two signed 16x16 products, scaled by 2^-14.
module aps_product_sum #(
    parameter SUBTRACT = 0
) (
    input  wire               clk,
    input  wire signed [15:0] a0,
    input  wire signed [15:0] b0,
    input  wire signed [15:0] a1,
    input  wire signed [15:0] b1,
    output reg  signed [18:0] result
);

    // PARTIAL PRODUCTS
    wire [31:0] first_sum;
    wire [31:5] first_carry;
    wire [31:0] second_sum;
    wire [31:5] second_carry;
    reg  [31:0] first_sum_held;
    reg  [31:5] first_carry_held;
    reg  [31:0] second_sum_held;
    reg  [31:5] second_carry_held;

    aps_partial_products #(.NEGATE(0)) u_first (
        .a     (a0),
        .b     (b0),
        .sum   (first_sum),
        .carry (first_carry)
    );

    aps_partial_products #(.NEGATE(SUBTRACT)) u_second (
        .a     (a1),
        .b     (b1),
        .sum   (second_sum),
        .carry (second_carry)
    );

    always @(posedge clk) begin
        first_sum_held <= first_sum;
        first_carry_held <= first_carry;
        second_sum_held <= second_sum;
        second_carry_held <= second_carry;
    end

    // FINAL SUM
    // Each product fits in 32 bits, but their sum needs 33 (two products of -32768 squared).
    wire signed [31:0] first = first_sum_held + {first_carry_held, 5'b0};
    wire signed [31:0] second = second_sum_held + {second_carry_held, 5'b0};
    wire signed [32:0] total = first + second;

    always @(posedge clk) begin
        result <= total[32:14];
    end

endmodule
