// Two-stage signed 16x16 multiplier.
module aps_multiplier (
    input  wire               clk,
    input  wire signed [15:0] a,
    input  wire signed [15:0] b,
    output reg  signed [31:0] product
);

    // PARTIAL PRODUCTS
    wire [31:0] sum;
    wire [31:5] carry;
    reg  [31:0] sum_held;
    reg  [31:5] carry_held;

    aps_partial_products #(.NEGATE(0)) u_array (
        .a     (a),
        .b     (b),
        .sum   (sum),
        .carry (carry)
    );

    always @(posedge clk) begin
        sum_held <= sum;
        carry_held <= carry;
    end

    // FINAL ADD
    always @(posedge clk) begin
        product <= sum_held + {carry_held, 5'b0};
    end

endmodule
