// Arithmetic right shift by one of six even-spaced amounts, chosen by a one-hot select.
module aps_cordic_shift #(
    parameter FIRST = 2
) (
    input  wire signed [17:0] value,
    input  wire        [5:0]  select,
    output wire        [17:0] shifted
);

    wire [17:0] terms [0:5];

    genvar index;
    generate
        for (index = 0; index < 6; index = index + 1) begin : g_term
            wire signed [17:0] moved = value >>> (FIRST + 2 * index);

            assign terms[index] = moved & {18{select[index]}};
        end
    endgenerate

    assign shifted = terms[0] | terms[1] | terms[2] | terms[3] | terms[4] | terms[5];

endmodule
