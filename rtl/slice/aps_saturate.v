// Signed saturation to a narrower width.
module aps_saturate #(
    parameter IN_WIDTH  = 18,
    parameter OUT_WIDTH = 16
) (
    input  wire signed [IN_WIDTH-1:0]  value,
    output wire signed [OUT_WIDTH-1:0] result
);

    wire sign = value[IN_WIDTH-1];
    wire fits = (value[IN_WIDTH-1:OUT_WIDTH-1] == {(IN_WIDTH-OUT_WIDTH+1){sign}});
    wire signed [OUT_WIDTH-1:0] limit = {sign, {(OUT_WIDTH-1){~sign}}};

    assign result = fits ? value[OUT_WIDTH-1:0] : limit;

endmodule
