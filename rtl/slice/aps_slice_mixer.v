// Mixer that rotates each sample by the block phase.
module aps_slice_mixer (
    input  wire               clk,
    input  wire [31:0]        sample,
    input  wire signed [15:0] cosine,
    input  wire signed [15:0] sine,
    output reg  [31:0]        rotated
);

    wire signed [15:0] sample_i = sample[15:0];
    wire signed [15:0] sample_q = sample[31:16];

    // PRODUCTS
    wire signed [18:0] sum_i;
    wire signed [18:0] sum_q;

    aps_product_sum #(.SUBTRACT(0)) u_product_i (
        .clk    (clk),
        .a0     (sample_i),
        .b0     (cosine),
        .a1     (sample_q),
        .b1     (sine),
        .result (sum_i)
    );

    aps_product_sum #(.SUBTRACT(1)) u_product_q (
        .clk    (clk),
        .a0     (sample_q),
        .b0     (cosine),
        .a1     (sample_i),
        .b1     (sine),
        .result (sum_q)
    );

    // ROUND AND SATURATE
    // The sums arrive scaled by 2^-14, so adding one and dropping a bit is round15.
    wire signed [19:0] wide_i = {sum_i[18], sum_i};
    wire signed [19:0] wide_q = {sum_q[18], sum_q};
    wire signed [19:0] rounded_i = (wide_i + 20'sd1) >>> 1;
    wire signed [19:0] rounded_q = (wide_q + 20'sd1) >>> 1;
    wire signed [15:0] limited_i;
    wire signed [15:0] limited_q;

    aps_saturate #(.IN_WIDTH(20), .OUT_WIDTH(16)) u_limit_i (
        .value  (rounded_i),
        .result (limited_i)
    );

    aps_saturate #(.IN_WIDTH(20), .OUT_WIDTH(16)) u_limit_q (
        .value  (rounded_q),
        .result (limited_q)
    );

    always @(posedge clk) begin
        rotated <= {limited_q, limited_i};
    end

endmodule
