// Rotation CORDIC that turns a block phase into the mixer's cosine and sine.
module aps_slice_phase (
    input  wire               clk,
    input  wire               reset,
    input  wire               test_enable,
    input  wire               phase_valid,
    input  wire [15:0]        phase,
    input  wire               block_end,
    output reg  signed [15:0] cosine,
    output reg  signed [15:0] sine
);

    // Phase 0, converted, is what the first block after reset uses.
    localparam signed [15:0] RESET_COSINE = 16'sd32764;
    localparam signed [15:0] RESET_SINE = 16'sd4;

    // START
    // Iterations 0 and 1 begin from x = 19895 and y = 0. The residual lies in [-8192, 8191],
    // so iteration 1 always turns opposite to iteration 0, and the first turn alone picks
    // their x, y and z. The shared datapath does iterations 2 to 13.
    wire        [1:0]  start_quadrant = phase[15:14] + {1'b0, phase[13]};
    wire signed [17:0] start_angle = {{4{phase[13]}}, phase[13:0]};
    wire               start_turn = start_angle[17];
    wire signed [17:0] angle_1 = start_turn ? start_angle + 18'sd8192 : start_angle - 18'sd8192;
    wire signed [17:0] start_z = start_turn ? angle_1 - 18'sd4836 : angle_1 + 18'sd4836;
    wire signed [17:0] start_x = start_turn ? 18'sd29843 : 18'sd29842;
    wire signed [17:0] start_y = start_turn ? -18'sd9948 : 18'sd9948;

    // ITERATION CONTROL
    // step is one-hot, bit k - 1 for iterations 2k and 2k + 1 (k = 1 to 6), so the
    // shift selects need no decoding.
    reg  [5:0] step;
    reg        finished;
    wire       busy = |step;

    always @(posedge clk) begin
        if (reset) begin
            step <= 6'd0;
            finished <= 1'b0;
        end else begin
            finished <= step[5] & ~phase_valid;
            if (phase_valid) begin
                step <= 6'b000001;
            end else begin
                step <= {step[4:0], 1'b0};
            end
        end
    end

    // ANGLE TABLE
    wire [17:0] angle_even = ({18{step[0]}} & 18'd2555) |
                             ({18{step[1]}} & 18'd651) |
                             ({18{step[2]}} & 18'd163) |
                             ({18{step[3]}} & 18'd41) |
                             ({18{step[4]}} & 18'd10) |
                             ({18{step[5]}} & 18'd3);
    wire [17:0] angle_odd = ({18{step[0]}} & 18'd1297) |
                            ({18{step[1]}} & 18'd326) |
                            ({18{step[2]}} & 18'd81) |
                            ({18{step[3]}} & 18'd20) |
                            ({18{step[4]}} & 18'd5) |
                            ({18{step[5]}} & 18'd1);

    // TWO ITERATIONS
    reg signed [17:0] x;
    reg signed [17:0] y;
    reg signed [17:0] z;
    reg        [1:0]  quadrant;

    wire               turn_even = z[17];
    wire signed [17:0] x_shifted;
    wire signed [17:0] y_shifted;

    aps_cordic_shift #(.FIRST(2)) u_x_shift_even (
        .value   (x),
        .select  (step),
        .shifted (x_shifted)
    );

    aps_cordic_shift #(.FIRST(2)) u_y_shift_even (
        .value   (y),
        .select  (step),
        .shifted (y_shifted)
    );

    wire signed [17:0] x_middle = turn_even ? x + y_shifted : x - y_shifted;
    wire signed [17:0] y_middle = turn_even ? y - x_shifted : y + x_shifted;
    wire signed [17:0] z_middle = turn_even ? z + angle_even : z - angle_even;

    wire               turn_odd = z_middle[17];
    wire signed [17:0] x_middle_shifted;
    wire signed [17:0] y_middle_shifted;

    aps_cordic_shift #(.FIRST(3)) u_x_shift_odd (
        .value   (x_middle),
        .select  (step),
        .shifted (x_middle_shifted)
    );

    aps_cordic_shift #(.FIRST(3)) u_y_shift_odd (
        .value   (y_middle),
        .select  (step),
        .shifted (y_middle_shifted)
    );

    wire signed [17:0] x_next = turn_odd ? x_middle + y_middle_shifted : x_middle - y_middle_shifted;
    wire signed [17:0] y_next = turn_odd ? y_middle - x_middle_shifted : y_middle + x_middle_shifted;
    wire signed [17:0] z_next = turn_odd ? z_middle + angle_odd : z_middle - angle_odd;

    // PHASE CLOCK
    // The iterations and the converted and active pairs share one gate, so that the
    // correlation store can have a gate of its own. The pairs keep their load conditions.
    // Once step is zero every shift and angle is zero, so an iteration leaves x, y and z
    // as they are while the gate runs for the pairs.
    wire phase_clk;

    aps_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (phase_valid | busy | finished | block_end | reset),
        .test_enable (test_enable),
        .gated_clk   (phase_clk)
    );

    always @(posedge phase_clk) begin
        if (phase_valid) begin
            x <= start_x;
            y <= start_y;
            z <= start_z;
            quadrant <= start_quadrant;
        end else begin
            x <= x_next;
            y <= y_next;
            z <= z_next;
        end
    end

    // QUADRANT AND SATURATION
    reg signed [17:0] cosine_wide;
    reg signed [17:0] sine_wide;

    always @(*) begin
        case (quadrant)
            2'd0: begin
                cosine_wide = x;
                sine_wide = y;
            end
            2'd1: begin
                cosine_wide = -y;
                sine_wide = x;
            end
            2'd2: begin
                cosine_wide = -x;
                sine_wide = -y;
            end
            default: begin
                cosine_wide = y;
                sine_wide = -x;
            end
        endcase
    end

    wire signed [15:0] cosine_limited;
    wire signed [15:0] sine_limited;

    aps_saturate #(.IN_WIDTH(18), .OUT_WIDTH(16)) u_cosine_limit (
        .value  (cosine_wide),
        .result (cosine_limited)
    );

    aps_saturate #(.IN_WIDTH(18), .OUT_WIDTH(16)) u_sine_limit (
        .value  (sine_wide),
        .result (sine_limited)
    );

    // CONVERTED AND ACTIVE VALUES
    // The converted pair waits until the current block has entered the mixer, then
    // becomes active for the first word of the next block.
    reg signed [15:0] cosine_converted;
    reg signed [15:0] sine_converted;

    always @(posedge phase_clk) begin
        if (reset) begin
            cosine_converted <= RESET_COSINE;
            sine_converted <= RESET_SINE;
        end else if (finished) begin
            cosine_converted <= cosine_limited;
            sine_converted <= sine_limited;
        end
    end

    always @(posedge phase_clk) begin
        if (reset) begin
            cosine <= RESET_COSINE;
            sine <= RESET_SINE;
        end else if (block_end) begin
            cosine <= cosine_converted;
            sine <= sine_converted;
        end
    end

endmodule
