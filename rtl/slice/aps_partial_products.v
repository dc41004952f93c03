// Radix-4 Booth partial products of a signed 16x16 product, compressed to carry-save form.
module aps_partial_products #(
    parameter NEGATE = 0
) (
    input  wire signed [15:0] a,
    input  wire signed [15:0] b,
    output wire        [31:0] sum,
    output wire        [31:5] carry
);

    localparam WIDTH = 32;

    // BOOTH ROWS
    // A row holds the digit times a in one's complement, and the digits' sign bits make
    // up a correction row. The sign extension of each row is replaced by its inverted
    // sign bit plus one constant, which shares the correction row. NEGATE flips every
    // digit, which gives -a*b.
    localparam [WIDTH-1:0] SIGN_WEIGHTS = {{(WIDTH-16){1'b0}}, 16'hAAAA} << 16;
    localparam [WIDTH-1:0] SIGN_CONSTANT = ~SIGN_WEIGHTS + 1'b1;

    wire [16:0]      b_extended = {b, 1'b0};
    wire [WIDTH-1:0] rows [0:8];
    wire [15:0]      correction;

    genvar digit;
    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : g_digit
            wire [2:0]       bits = b_extended[2*digit+2:2*digit];
            wire             one = bits[1] ^ bits[0];
            wire             two = (bits == 3'b011) | (bits == 3'b100);
            wire             negative = bits[2] ^ (NEGATE != 0);
            wire [16:0]      multiple = ({17{one}} & {a[15], a}) | ({17{two}} & {a, 1'b0});
            wire [16:0]      signed_multiple = multiple ^ {17{negative}};
            wire [WIDTH-1:0] row = {{(WIDTH-18){1'b0}}, ~signed_multiple[16], signed_multiple};

            assign rows[digit] = row << (2 * digit);
            assign correction[2*digit] = negative;
            assign correction[2*digit+1] = 1'b0;
        end
    endgenerate

    assign rows[8] = SIGN_CONSTANT | {{(WIDTH-16){1'b0}}, correction};

    // CARRY-SAVE TREE
    // Nine rows reach two through four levels of full adders. Carries out of bit 31
    // are dropped, as the product fits in 32 bits.
    wire [WIDTH-1:0] level1_sum [0:2];
    wire [WIDTH-1:0] level1_carry [0:2];
    wire [WIDTH-1:0] level2_sum [0:1];
    wire [WIDTH-1:0] level2_carry [0:1];
    wire [WIDTH-1:0] level3_sum;
    wire [WIDTH-1:0] level3_carry;
    wire [WIDTH-1:0] tree_sum;
    wire [WIDTH-1:0] tree_carry;

    genvar group;
    generate
        for (group = 0; group < 3; group = group + 1) begin : g_level1
            aps_carry_save #(.WIDTH(WIDTH)) u_adder (
                .x     (rows[3*group]),
                .y     (rows[3*group+1]),
                .z     (rows[3*group+2]),
                .sum   (level1_sum[group]),
                .carry (level1_carry[group])
            );
        end
    endgenerate

    aps_carry_save #(.WIDTH(WIDTH)) u_level2_first (
        .x     (level1_sum[0]),
        .y     (level1_carry[0]),
        .z     (level1_sum[1]),
        .sum   (level2_sum[0]),
        .carry (level2_carry[0])
    );

    aps_carry_save #(.WIDTH(WIDTH)) u_level2_second (
        .x     (level1_carry[1]),
        .y     (level1_sum[2]),
        .z     (level1_carry[2]),
        .sum   (level2_sum[1]),
        .carry (level2_carry[1])
    );

    aps_carry_save #(.WIDTH(WIDTH)) u_level3 (
        .x     (level2_sum[0]),
        .y     (level2_carry[0]),
        .z     (level2_sum[1]),
        .sum   (level3_sum),
        .carry (level3_carry)
    );

    aps_carry_save #(.WIDTH(WIDTH)) u_level4 (
        .x     (level3_sum),
        .y     (level3_carry),
        .z     (level2_carry[1]),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    // LOW COLUMNS
    // The tree's carries into bits 1, 3 and 5 are always zero, so bits 0 to 4 are added
    // here and their carry out takes the place of carry bit 5.
    wire [5:0] low = {1'b0, tree_sum[4:0]} + {1'b0, tree_carry[4:0]};

    assign sum = {tree_sum[31:5], low[4:0]};
    assign carry = {tree_carry[31:6], low[5]};

endmodule
