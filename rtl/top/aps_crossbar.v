// Walk crossbar: the two-beat window, zeros past the swath and the 16-to-8 lane rotate.
module aps_crossbar (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [255:0] head_data,
    input  wire         beat_load,
    input  wire         beat_pad,
    input  wire         word_valid,
    input  wire         word_first,
    input  wire         word_low_current,
    input  wire         word_low_zero,
    input  wire         word_high_zero,
    input  wire [2:0]   word_rotate,
    input  wire [35:0]  word_pulse,
    output reg          lane_valid,
    output reg          lane_first,
    output reg  [255:0] lane_data,
    output wire [35:0]  lane_pulse
);

    // WINDOW, EDGE 1
    // A padding beat only sets its zero flag, so its data register keeps its clock off.
    reg [255:0] current_beat;
    reg [255:0] previous_beat;
    reg         current_zero;
    reg         previous_zero;
    wire        current_clk;
    wire        previous_clk;

    aps_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (beat_load & ~beat_pad),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    aps_clock_gate u_previous_gate (
        .clk         (clk),
        .enable      (beat_load),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
    );

    always @(posedge current_clk) begin
        current_beat <= head_data;
    end

    always @(posedge previous_clk) begin
        previous_beat <= current_beat;
    end

    always @(posedge clk) begin
        if (reset) begin
            current_zero <= 1'b1;
            previous_zero <= 1'b1;
        end else if (beat_load) begin
            current_zero <= beat_pad;
            previous_zero <= current_zero;
        end
    end

    // CROSSBAR INPUT, EDGE 2
    // Lanes 0 to 7 hold beat w + q and lanes 8 to 15 beat w + q + 1.
    reg         window_valid;
    reg         window_first;
    reg [511:0] window;
    reg [2:0]   window_rotate;
    reg [31:0]  window_coef;
    reg [3:0]   window_flags;
    wire        window_clk;
    wire        pulse_clk;

    wire         low_zero = word_low_zero | (word_low_current ? current_zero : previous_zero);
    wire         high_zero = word_high_zero | current_zero;
    wire [255:0] low_beat = word_low_current ? current_beat : previous_beat;

    aps_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        window[255:0] <= low_zero ? 256'd0 : low_beat;
        window[511:256] <= high_zero ? 256'd0 : current_beat;
        window_rotate <= word_rotate;
    end

    // The pulse fields change only with word 0 and are held for the rest of the pulse.
    // Both of their stages share one clock, and each keeps its own load condition.
    wire window_take = word_valid & word_first;

    aps_clock_gate u_pulse_gate (
        .clk         (clk),
        .enable      (window_take | window_first | reset),
        .test_enable (scan_en),
        .gated_clk   (pulse_clk)
    );

    always @(posedge pulse_clk) begin
        if (window_take) begin
            window_coef <= word_pulse[35:4];
        end
    end

    always @(posedge pulse_clk) begin
        if (reset) begin
            window_flags <= 4'd0;
        end else if (window_take) begin
            window_flags <= word_pulse[3:0];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            window_valid <= 1'b0;
            window_first <= 1'b0;
        end else begin
            window_valid <= word_valid;
            window_first <= window_take;
        end
    end

    // CROSSBAR OUTPUT, EDGE 3
    // Output lane k is window lane k + r.
    wire [255:0] rotated;
    wire         lane_clk;
    reg  [31:0]  lane_coef;
    reg  [3:0]   lane_flags;

    genvar lane;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_rotate
            wire [3:0] source = lane + {1'b0, window_rotate};

            assign rotated[32*lane +: 32] = window[32*source +: 32];
        end
    endgenerate

    aps_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (window_valid),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    always @(posedge lane_clk) begin
        lane_data <= rotated;
    end

    always @(posedge pulse_clk) begin
        if (window_first) begin
            lane_coef <= window_coef;
        end
    end

    always @(posedge pulse_clk) begin
        if (reset) begin
            lane_flags <= 4'd0;
        end else if (window_first) begin
            lane_flags <= window_flags;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            lane_valid <= 1'b0;
            lane_first <= 1'b0;
        end else begin
            lane_valid <= window_valid;
            lane_first <= window_first;
        end
    end

    assign lane_pulse = {lane_coef, lane_flags};

endmodule
