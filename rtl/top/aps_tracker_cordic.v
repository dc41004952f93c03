// Vectoring CORDIC of the tracker: angle and magnitude of a block sum, two iterations an edge.
module aps_tracker_cordic #(
    parameter FIELDS = 1
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               in_valid,
    input  wire signed [27:0] in_x,
    input  wire signed [27:0] in_y,
    input  wire        [15:0] in_z,
    input  wire  [FIELDS-1:0] in_fields,      // travel with the vector, unchanged
    output wire               out_valid,
    output wire signed [27:0] out_x,
    output wire        [15:0] out_z,
    output wire  [FIELDS-1:0] out_fields
);

    localparam STAGES = 5;

    // atan(2^-i) in units of 2^-16 turn
    function [15:0] angle;
        input integer iteration;
        begin
            case (iteration)
                0: angle = 16'd8192;
                1: angle = 16'd4836;
                2: angle = 16'd2555;
                3: angle = 16'd1297;
                4: angle = 16'd651;
                5: angle = 16'd326;
                6: angle = 16'd163;
                7: angle = 16'd81;
                8: angle = 16'd41;
                default: angle = 16'd20;
            endcase
        end
    endfunction

    wire               stage_valid [0:STAGES];
    wire signed [27:0] stage_x [0:STAGES];
    wire signed [27:0] stage_y [0:STAGES];
    wire        [15:0] stage_z [0:STAGES];
    wire  [FIELDS-1:0] stage_fields [0:STAGES];

    assign stage_valid[0] = in_valid;
    assign stage_x[0] = in_x;
    assign stage_y[0] = in_y;
    assign stage_z[0] = in_z;
    assign stage_fields[0] = in_fields;

    genvar stage;

    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            localparam integer EVEN = 2 * stage;
            localparam integer ODD = 2 * stage + 1;
            localparam [15:0] ANGLE_EVEN = angle(EVEN);
            localparam [15:0] ANGLE_ODD = angle(ODD);

            // first iteration
            wire signed [27:0] x = stage_x[stage];
            wire signed [27:0] y = stage_y[stage];
            wire        [15:0] z = stage_z[stage];
            wire               up = ~y[27];
            wire signed [27:0] x_middle = up ? x + (y >>> EVEN) : x - (y >>> EVEN);
            wire signed [27:0] y_middle = up ? y - (x >>> EVEN) : y + (x >>> EVEN);
            wire        [15:0] z_middle = up ? z + ANGLE_EVEN : z - ANGLE_EVEN;

            // second iteration
            wire               up_middle = ~y_middle[27];
            wire signed [27:0] x_next = up_middle ? x_middle + (y_middle >>> ODD) : x_middle - (y_middle >>> ODD);
            wire signed [27:0] y_next = up_middle ? y_middle - (x_middle >>> ODD) : y_middle + (x_middle >>> ODD);
            wire        [15:0] z_next = up_middle ? z_middle + ANGLE_ODD : z_middle - ANGLE_ODD;

            reg                valid_q;
            reg signed [27:0]  x_q;
            reg signed [27:0]  y_q;
            reg        [15:0]  z_q;
            reg  [FIELDS-1:0]  fields_q;
            wire               stage_clk;

            always @(posedge clk) begin
                if (reset) begin
                    valid_q <= 1'b0;
                end else begin
                    valid_q <= stage_valid[stage];
                end
            end

            aps_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid[stage]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                x_q <= x_next;
                y_q <= y_next;
                z_q <= z_next;
                fields_q <= stage_fields[stage];
            end

            assign stage_valid[stage + 1] = valid_q;
            assign stage_x[stage + 1] = x_q;
            assign stage_y[stage + 1] = y_q;
            assign stage_z[stage + 1] = z_q;
            assign stage_fields[stage + 1] = fields_q;
        end
    endgenerate

    assign out_valid = stage_valid[STAGES];
    assign out_x = stage_x[STAGES];
    assign out_z = stage_z[STAGES];
    assign out_fields = stage_fields[STAGES];

endmodule
