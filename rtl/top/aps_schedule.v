// Azimuth filter schedule: the tap, coefficient and start and dump flags of each pulse.
module aps_schedule (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         pulse_start,        // beat 0 of a pulse is taken
    input  wire         new_origin,         // first pulse after reset, or a new swath
    input  wire         filter_written,
    input  wire [3:0]   cfg_decimation,
    input  wire [4:0]   cfg_taps,
    input  wire [255:0] cfg_coef,
    output wire         pulse_dump,
    output wire [15:0]  coef_a,
    output wire [15:0]  coef_b,
    output reg          start_a,
    output reg          start_b,
    output reg          dump_a,
    output reg          dump_b,
    output wire         taps_clamped
);

    // ACTIVE CONFIGURATION
    reg [3:0] decimation;
    reg [4:0] taps;
    reg       pending;

    // SCHEDULE POSITION
    reg [3:0] index;        // next pulse from the origin, modulo 2D
    reg       b_open;       // phase b has opened a window since the origin

    // ORIGIN
    // A pending filter configuration waits for a window boundary of the old schedule.
    wire       boundary = (index == 4'd0) | (index == decimation);
    wire       origin = new_origin | (pending & boundary);
    wire       apply = origin & pending;
    wire [3:0] next_decimation = apply ? cfg_decimation : decimation;
    wire [4:0] period = {next_decimation, 1'b0};
    wire       taps_over = cfg_taps > period;
    wire [4:0] next_taps = apply ? (taps_over ? period : cfg_taps) : taps;

    // TAPS OF THIS PULSE
    wire [3:0] position = origin ? 4'd0 : index;
    wire       b_now = (~origin & b_open) | (position == next_decimation);
    wire [3:0] position_b = (position >= next_decimation) ? position - next_decimation
                                                         : position + next_decimation;
    wire [4:0] last_tap = next_taps - 5'd1;
    wire [4:0] position_step = {1'b0, position} + 5'd1;
    wire [3:0] next_index = (position_step == period) ? 4'd0 : position_step[3:0];

    reg [3:0] tap_a;
    reg [3:0] tap_b;
    reg       window_a;
    reg       window_b;

    wire schedule_clk;

    always @(posedge clk) begin
        if (reset) begin
            pending <= 1'b0;
        end else begin
            pending <= (pending & ~(pulse_start & apply)) | filter_written;
        end
    end

    aps_clock_gate u_schedule_gate (
        .clk         (clk),
        .enable      (pulse_start | reset),
        .test_enable (scan_en),
        .gated_clk   (schedule_clk)
    );

    always @(posedge schedule_clk) begin
        if (reset) begin
            decimation <= 4'd2;
            taps <= 5'd2;
            index <= 4'd0;
            b_open <= 1'b0;
            tap_a <= 4'd0;
            tap_b <= 4'd0;
            window_a <= 1'b0;
            window_b <= 1'b0;
            start_a <= 1'b0;
            start_b <= 1'b0;
            dump_a <= 1'b0;
            dump_b <= 1'b0;
        end else begin
            decimation <= next_decimation;
            taps <= next_taps;
            index <= next_index;
            b_open <= b_now;
            tap_a <= position;
            tap_b <= position_b;
            window_a <= {1'b0, position} < next_taps;
            window_b <= b_now & ({1'b0, position_b} < next_taps);
            start_a <= position == 4'd0;
            start_b <= b_now & (position_b == 4'd0);
            dump_a <= {1'b0, position} == last_tap;
            dump_b <= b_now & ({1'b0, position_b} == last_tap);
        end
    end

    // COEFFICIENTS
    reg [255:0] coef;
    wire        coef_clk;

    aps_clock_gate u_coef_gate (
        .clk         (clk),
        .enable      ((pulse_start & apply) | reset),
        .test_enable (scan_en),
        .gated_clk   (coef_clk)
    );

    always @(posedge coef_clk) begin
        if (reset) begin
            coef <= 256'd0;
        end else begin
            coef <= cfg_coef;
        end
    end

    assign coef_a = window_a ? coef[16*tap_a +: 16] : 16'd0;
    assign coef_b = window_b ? coef[16*tap_b +: 16] : 16'd0;
    assign pulse_dump = dump_a | dump_b;
    assign taps_clamped = pulse_start & apply & taps_over;

    // ASSERTIONS
    phases_never_dump_together: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        ~(dump_a & dump_b));

endmodule
