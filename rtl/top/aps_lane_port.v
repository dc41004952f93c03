// Launch and return registers beside the port edge of one slice.
module aps_lane_port (
    input  wire        clk,
    input  wire        reset,
    input  wire        slice_reset,
    input  wire        scan_en,

    // from the crossbar and the tracker
    input  wire        lane_valid_in,
    input  wire        lane_first_in,
    input  wire [31:0] lane_sample_in,
    input  wire [35:0] lane_pulse_in,
    input  wire        rot_valid_in,
    input  wire [15:0] rot_phase_in,
    input  wire        corr_rd_en_in,
    input  wire [4:0]  corr_rd_addr_in,

    // to the slice
    output reg         slice_rst_n,
    output reg         lane_valid,
    output reg         lane_first,
    output reg  [31:0] lane_sample,
    output reg  [15:0] pulse_coef_a,
    output reg  [15:0] pulse_coef_b,
    output reg         pulse_start_a,
    output reg         pulse_start_b,
    output reg         pulse_dump_a,
    output reg         pulse_dump_b,
    output reg         rot_valid,
    output reg  [15:0] rot_phase,
    output reg         corr_rd_en,
    output reg  [4:0]  corr_rd_addr,

    // from the slice
    input  wire [45:0] corr_sum,
    input  wire        corr_valid,
    input  wire        out_valid,
    input  wire [31:0] out_sample,

    // to the tracker and the gather
    output reg  [45:0] return_corr_sum,
    output reg         return_corr_valid,
    output reg         return_out_valid,
    output reg  [31:0] return_out_sample
);

    // LAUNCH
    wire sample_clk;
    wire coef_clk;
    wire phase_clk;
    wire address_clk;

    always @(posedge clk) begin
        slice_rst_n <= ~slice_reset;
    end

    always @(posedge clk) begin
        if (reset) begin
            lane_valid <= 1'b0;
            lane_first <= 1'b0;
            rot_valid <= 1'b0;
            corr_rd_en <= 1'b0;
        end else begin
            lane_valid <= lane_valid_in;
            lane_first <= lane_first_in;
            rot_valid <= rot_valid_in;
            corr_rd_en <= corr_rd_en_in;
        end
    end

    aps_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (lane_valid_in),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always @(posedge sample_clk) begin
        lane_sample <= lane_sample_in;
    end

    aps_clock_gate u_coef_gate (
        .clk         (clk),
        .enable      (lane_first_in | reset),
        .test_enable (scan_en),
        .gated_clk   (coef_clk)
    );

    always @(posedge coef_clk) begin
        pulse_coef_a <= lane_pulse_in[19:4];
        pulse_coef_b <= lane_pulse_in[35:20];
    end

    always @(posedge coef_clk) begin
        if (reset) begin
            pulse_start_a <= 1'b0;
            pulse_start_b <= 1'b0;
            pulse_dump_a <= 1'b0;
            pulse_dump_b <= 1'b0;
        end else begin
            pulse_start_a <= lane_pulse_in[0];
            pulse_start_b <= lane_pulse_in[1];
            pulse_dump_a <= lane_pulse_in[2];
            pulse_dump_b <= lane_pulse_in[3];
        end
    end

    aps_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (rot_valid_in),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    always @(posedge phase_clk) begin
        rot_phase <= rot_phase_in;
    end

    aps_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (corr_rd_en_in),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk) begin
        corr_rd_addr <= corr_rd_addr_in;
    end

    // RETURN
    wire corr_clk;
    wire out_clk;

    always @(posedge clk) begin
        if (reset) begin
            return_corr_valid <= 1'b0;
            return_out_valid <= 1'b0;
        end else begin
            return_corr_valid <= corr_valid;
            return_out_valid <= out_valid;
        end
    end

    aps_clock_gate u_corr_gate (
        .clk         (clk),
        .enable      (corr_valid),
        .test_enable (scan_en),
        .gated_clk   (corr_clk)
    );

    always @(posedge corr_clk) begin
        return_corr_sum <= corr_sum;
    end

    aps_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_valid),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        return_out_sample <= out_sample;
    end

endmodule
