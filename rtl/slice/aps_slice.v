// Lane slice of the presummer, which rotates, correlates and filters the samples of one lane.
module aps_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        lane_valid,
    input  wire        lane_first,
    input  wire [31:0] lane_sample,
    input  wire [15:0] pulse_coef_a,
    input  wire [15:0] pulse_coef_b,
    input  wire        pulse_start_a,
    input  wire        pulse_start_b,
    input  wire        pulse_dump_a,
    input  wire        pulse_dump_b,
    input  wire        rot_valid,
    input  wire [15:0] rot_phase,
    input  wire        corr_rd_en,
    input  wire [4:0]  corr_rd_addr,
    output reg  [45:0] corr_sum,
    output reg         corr_valid,
    output reg         out_valid,
    output reg  [31:0] out_sample,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // Scan chains are stitched after placement.
    assign scan_out = 4'b0;

    // RESET
    reg  rst_n_pin;
    wire reset = ~rst_n_pin;

    always @(posedge clk) begin
        rst_n_pin <= rst_n;
    end

    // INPUT REGISTERS
    reg        valid_5;
    reg        first_5;
    reg [31:0] sample_5;
    reg        phase_valid;
    reg [15:0] phase;
    reg        corr_read;
    reg [4:0]  corr_block;

    always @(posedge clk) begin
        if (reset) begin
            valid_5 <= 1'b0;
            first_5 <= 1'b0;
            phase_valid <= 1'b0;
            corr_read <= 1'b0;
        end else begin
            valid_5 <= lane_valid;
            first_5 <= lane_first;
            phase_valid <= rot_valid;
            corr_read <= corr_rd_en;
        end
    end

    always @(posedge clk) begin
        sample_5 <= lane_sample;
    end

    // A phase is used only in the cycle after its valid, so it may load at any edge of the
    // block clock. The block address drives the store and loads with its request.
    wire block_clk;

    always @(posedge block_clk) begin
        phase <= rot_phase;
        if (corr_rd_en) begin
            corr_block <= corr_rd_addr;
        end
    end

    // WORD COUNT
    // word_6 counts the valid words of the pulse and doubles as the stage 6 word.
    reg        valid_6;
    reg  [8:0] word_6;
    wire       block_end = valid_5 & ~first_5 & (word_6[3:0] == 4'd14);

    always @(posedge clk) begin
        if (reset) begin
            valid_6 <= 1'b0;
            word_6 <= 9'd0;
        end else begin
            valid_6 <= valid_5;
            if (valid_5) begin
                word_6 <= first_5 ? 9'd0 : word_6 + 9'd1;
            end
        end
    end

    // CONTROL PIPELINE
    reg        valid_7;
    reg        valid_8;
    reg        valid_9;
    reg        valid_10;
    reg        valid_11;
    reg [8:0]  word_7;
    reg [8:0]  word_8;
    reg [8:0]  word_9;
    reg [8:0]  word_10;
    reg [8:0]  word_11;

    always @(posedge clk) begin
        if (reset) begin
            valid_7 <= 1'b0;
            valid_8 <= 1'b0;
            valid_9 <= 1'b0;
            valid_10 <= 1'b0;
            valid_11 <= 1'b0;
        end else begin
            valid_7 <= valid_6;
            valid_8 <= valid_7;
            valid_9 <= valid_8;
            valid_10 <= valid_9;
            valid_11 <= valid_10;
        end
    end

    // PIPELINE CLOCK
    // The mixer, the previous pulse's registers, the products and the sums take edges 6
    // to 11. They run while a word is in stages 5 to 10 and hold through idle cycles, in
    // which their contents are not used.
    wire pipeline_clk;

    aps_clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (valid_5 | valid_6 | valid_7 | valid_8 | valid_9 | valid_10),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    always @(posedge pipeline_clk) begin
        word_7 <= word_6;
        word_8 <= word_7;
        word_9 <= word_8;
        word_10 <= word_9;
        word_11 <= word_10;
    end

    // PULSE FIELDS
    // The pulse_ inputs are held for the whole corrected pulse, so their delay line
    // shifts only while word 0 passes from the pin to stage 8. Every stage then holds
    // the value that it would have loaded.
    reg [15:0] coefficient_a_5;
    reg [15:0] coefficient_b_5;
    reg        start_a_5;
    reg        start_b_5;
    reg        dump_a_5;
    reg        dump_b_5;
    reg        start_a_6;
    reg        start_b_6;
    reg        dump_a_6;
    reg        dump_b_6;
    reg        start_a_7;
    reg        start_b_7;
    reg        dump_a_7;
    reg        dump_b_7;
    reg        start_a_8;
    reg        start_b_8;
    reg        dump_a_8;
    reg        dump_b_8;
    reg [15:0] coefficient_a_6;
    reg [15:0] coefficient_b_6;
    reg [15:0] coefficient_a_7;
    reg [15:0] coefficient_b_7;
    reg [15:0] coefficient_a_8;
    reg [15:0] coefficient_b_8;
    wire       pulse_clk;

    wire pulse_shift = (lane_valid & lane_first) | (valid_5 & first_5) |
                       (valid_6 & (word_6 == 9'd0)) | (valid_7 & (word_7 == 9'd0));

    aps_clock_gate u_pulse_gate (
        .clk         (clk),
        .enable      (pulse_shift | reset),
        .test_enable (scan_en),
        .gated_clk   (pulse_clk)
    );

    always @(posedge pulse_clk) begin
        if (reset) begin
            start_a_5 <= 1'b0;
            start_b_5 <= 1'b0;
            dump_a_5 <= 1'b0;
            dump_b_5 <= 1'b0;
            start_a_6 <= 1'b0;
            start_b_6 <= 1'b0;
            dump_a_6 <= 1'b0;
            dump_b_6 <= 1'b0;
            start_a_7 <= 1'b0;
            start_b_7 <= 1'b0;
            dump_a_7 <= 1'b0;
            dump_b_7 <= 1'b0;
            start_a_8 <= 1'b0;
            start_b_8 <= 1'b0;
            dump_a_8 <= 1'b0;
            dump_b_8 <= 1'b0;
        end else begin
            start_a_5 <= pulse_start_a;
            start_b_5 <= pulse_start_b;
            dump_a_5 <= pulse_dump_a;
            dump_b_5 <= pulse_dump_b;
            start_a_6 <= start_a_5;
            start_b_6 <= start_b_5;
            dump_a_6 <= dump_a_5;
            dump_b_6 <= dump_b_5;
            start_a_7 <= start_a_6;
            start_b_7 <= start_b_6;
            dump_a_7 <= dump_a_6;
            dump_b_7 <= dump_b_6;
            start_a_8 <= start_a_7;
            start_b_8 <= start_b_7;
            dump_a_8 <= dump_a_7;
            dump_b_8 <= dump_b_7;
        end
    end

    always @(posedge pulse_clk) begin
        coefficient_a_5 <= pulse_coef_a;
        coefficient_b_5 <= pulse_coef_b;
        coefficient_a_6 <= coefficient_a_5;
        coefficient_b_6 <= coefficient_b_5;
        coefficient_a_7 <= coefficient_a_6;
        coefficient_b_7 <= coefficient_b_6;
        coefficient_a_8 <= coefficient_a_7;
        coefficient_b_8 <= coefficient_b_7;
    end

    // PHASE CONVERSION
    wire signed [15:0] cosine;
    wire signed [15:0] sine;

    aps_slice_phase u_phase (
        .clk         (clk),
        .reset       (reset),
        .test_enable (scan_en),
        .phase_valid (phase_valid),
        .phase       (phase),
        .block_end   (block_end),
        .cosine      (cosine),
        .sine        (sine)
    );

    // MIXER
    wire [31:0] rotated_8;

    aps_slice_mixer u_mixer (
        .clk     (pipeline_clk),
        .sample  (sample_5),
        .cosine  (cosine),
        .sine    (sine),
        .rotated (rotated_8)
    );

    // WRITE BUFFER CLOCK
    wire previous_waits;
    wire filter_waits;
    wire hold_clk;

    aps_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (previous_waits | filter_waits),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    // PREVIOUS PULSE
    wire [31:0] previous_8;

    aps_slice_previous u_previous (
        .clk          (clk),
        .pipeline_clk (pipeline_clk),
        .hold_clk     (hold_clk),
        .reset        (reset),
        .test_enable  (scan_en),
        .read_valid   (valid_6),
        .read_word    (word_6),
        .write_valid  (valid_8),
        .write_word   (word_8),
        .rotated      (rotated_8),
        .previous     (previous_8),
        .write_waits  (previous_waits)
    );

    // CORRELATOR
    wire [45:0] corr_read_data;
    wire        block_last;

    aps_slice_correlator u_correlator (
        .clk          (clk),
        .pipeline_clk (pipeline_clk),
        .block_clk    (block_clk),
        .reset        (reset),
        .test_enable  (scan_en),
        .valid_10     (valid_10),
        .word_10      (word_10[3:0]),
        .valid_11     (valid_11),
        .word_11      (word_11),
        .current      (rotated_8),
        .previous     (previous_8),
        .read_request (corr_rd_en),
        .read_enable  (corr_read),
        .read_block   (corr_block),
        .read_sum     (corr_read_data),
        .block_last   (block_last)
    );

    // AZIMUTH FILTER
    wire        presummed_valid;
    wire [31:0] presummed;
    wire        output_clk;

    aps_slice_filter u_filter (
        .clk             (clk),
        .pipeline_clk    (pipeline_clk),
        .hold_clk        (hold_clk),
        .reset           (reset),
        .test_enable     (scan_en),
        .sample_valid    (valid_8),
        .sample_word     (word_8),
        .valid_9         (valid_9),
        .odd_9           (word_9[0]),
        .valid_11        (valid_11),
        .word_11         (word_11),
        .sample          (rotated_8),
        .coefficient_a   (coefficient_a_8),
        .coefficient_b   (coefficient_b_8),
        .start_a         (start_a_8),
        .start_b         (start_b_8),
        .dump_a          (dump_a_8),
        .dump_b          (dump_b_8),
        .presummed_valid (presummed_valid),
        .presummed       (presummed),
        .output_clk      (output_clk),
        .write_waits     (filter_waits)
    );

    // OUTPUT REGISTERS
    reg corr_read_done;

    always @(posedge clk) begin
        if (reset) begin
            corr_read_done <= 1'b0;
            corr_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            corr_read_done <= corr_read;
            corr_valid <= corr_read_done;
            out_valid <= presummed_valid;
        end
    end

    // BLOCK CLOCK
    // The block sum, the two requests and the correlation sum load at most a few times
    // a block, so they share one clock. Only corr_sum must hold between its loads.
    aps_clock_gate u_block_gate (
        .clk         (clk),
        .enable      (block_last | corr_read_done | rot_valid | corr_rd_en),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
    );

    always @(posedge block_clk) begin
        if (corr_read_done) begin
            corr_sum <= corr_read_data;
        end
    end

    always @(posedge output_clk) begin
        if (presummed_valid) begin
            out_sample <= presummed;
        end
    end

endmodule
