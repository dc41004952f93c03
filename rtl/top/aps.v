// Doppler-tracking azimuth presummer: the top's logic around eight lane slices.
module aps (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [255:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire [1:0]   s_axis_tuser,
    output wire [255:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,
    output wire [1:0]   m_axis_tuser,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [35:0]  scan_in,        // chains 0 to 3 are stitched after placement
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [35:0]  scan_out,
    output wire [3:0]   status_error,
    output wire         status_corr_valid,
    output wire [4:0]   status_corr_block
);

    localparam LANES = 8;

    // Credit of the output FIFO: 20 issue slots from a word's issue to the reuse of
    // its credit, one entry of which is the m_axis register.
    localparam CREDITS = 20;
    localparam FIFO_DEPTH = CREDITS - 1;

    // RESET
    wire       pin_reset;
    wire [8:0] unit_reset;
    wire       slice_reset;
    wire       ready;

    aps_reset_pipe #(
        .UNITS (9)
    ) u_reset_pipe (
        .clk         (clk),
        .rst_n       (rst_n),
        .pin_reset   (pin_reset),
        .unit_reset  (unit_reset),
        .slice_reset (slice_reset),
        .ready       (ready)
    );

    // INGRESS
    wire         head_valid;
    wire [255:0] head_data;
    wire         head_last;
    wire [1:0]   head_user;
    wire         head_take;

    aps_ingress u_ingress (
        .clk           (clk),
        .reset         (unit_reset[0]),
        .pin_reset     (pin_reset),
        .ready         (ready),
        .scan_en       (scan_en),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .head_take     (head_take),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_last     (head_last),
        .head_user     (head_user)
    );

    // CONFIGURATION
    wire         cfg_write;
    wire [4:0]   cfg_swath_last_block;
    wire [199:0] cfg_writes;
    wire [11:0]  cfg_walk;
    wire [3:0]   cfg_decimation;
    wire [4:0]   cfg_taps;
    wire [7:0]   cfg_loop_kp;
    wire [7:0]   cfg_loop_ki;
    wire [15:0]  cfg_corr_threshold;
    wire [255:0] cfg_coef;
    wire         filter_written;
    wire [3:0]   framing_error;
    wire         taps_clamped;

    genvar lane;

    // Only the write enable, address and data of each lane word reach the decoder.
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_write
            assign cfg_writes[25*lane +: 25] = {head_data[32*lane + 31], head_data[32*lane +: 24]};
        end
    endgenerate

    aps_config u_config (
        .clk            (clk),
        .reset          (unit_reset[1]),
        .scan_en        (scan_en),
        .write          (cfg_write),
        .writes         (cfg_writes),
        .error_set      (framing_error | {taps_clamped, 3'b000}),
        .swath_last_block (cfg_swath_last_block),
        .walk           (cfg_walk),
        .decimation     (cfg_decimation),
        .taps           (cfg_taps),
        .loop_kp        (cfg_loop_kp),
        .loop_ki        (cfg_loop_ki),
        .corr_threshold (cfg_corr_threshold),
        .coef           (cfg_coef),
        .filter_written (filter_written),
        .status_error   (status_error)
    );

    // FILTER SCHEDULE
    // Pulse fields travel as {coef_b, coef_a, dump_b, dump_a, start_b, start_a}.
    wire        pulse_start;
    wire        pulse_origin;
    wire        sched_dump;
    wire [15:0] sched_coef_a;
    wire [15:0] sched_coef_b;
    wire        sched_start_a;
    wire        sched_start_b;
    wire        sched_dump_a;
    wire        sched_dump_b;

    aps_schedule u_schedule (
        .clk            (clk),
        .reset          (unit_reset[3]),
        .scan_en        (scan_en),
        .pulse_start    (pulse_start),
        .new_origin     (pulse_origin),
        .filter_written (filter_written),
        .cfg_decimation (cfg_decimation),
        .cfg_taps       (cfg_taps),
        .cfg_coef       (cfg_coef),
        .pulse_dump     (sched_dump),
        .coef_a         (sched_coef_a),
        .coef_b         (sched_coef_b),
        .start_a        (sched_start_a),
        .start_b        (sched_start_b),
        .dump_a         (sched_dump_a),
        .dump_b         (sched_dump_b),
        .taps_clamped   (taps_clamped)
    );

    // SEQUENCER
    wire        beat_load;
    wire        beat_pad;
    wire        word_valid;
    wire        word_first;
    wire        word_low_current;
    wire        word_low_zero;
    wire        word_high_zero;
    wire [2:0]  word_rotate;
    wire [35:0] word_pulse;
    wire        word_dump;
    wire        word_last;
    wire        block_done;
    wire [4:0]  block_done_index;
    wire        block_done_parity;
    wire        block_done_usable;
    wire        advance;
    wire [4:0]  advance_block;
    wire        advance_parity;
    wire [7:0]  advance_kp;
    wire [7:0]  advance_ki;
    wire        threshold_load;
    wire        threshold_parity;
    wire [15:0] threshold_value;
    wire        header_take;
    wire [4:0]  header_last_block;
    wire        credit_return;

    aps_sequencer #(
        .CREDITS (CREDITS)
    ) u_sequencer (
        .clk                (clk),
        .reset              (unit_reset[2]),
        .scan_en            (scan_en),
        .head_valid         (head_valid),
        .head_last          (head_last),
        .head_user          (head_user),
        .head_take          (head_take),
        .cfg_swath_last_block (cfg_swath_last_block),
        .cfg_walk           (cfg_walk),
        .cfg_loop_kp        (cfg_loop_kp),
        .cfg_loop_ki        (cfg_loop_ki),
        .cfg_corr_threshold (cfg_corr_threshold),
        .cfg_write          (cfg_write),
        .error_set          (framing_error),
        .pulse_start        (pulse_start),
        .pulse_origin       (pulse_origin),
        .sched_dump         (sched_dump),
        .sched_pulse        ({sched_coef_b, sched_coef_a, sched_dump_b, sched_dump_a,
                              sched_start_b, sched_start_a}),
        .beat_load          (beat_load),
        .beat_pad           (beat_pad),
        .word_valid         (word_valid),
        .word_first         (word_first),
        .word_low_current   (word_low_current),
        .word_low_zero      (word_low_zero),
        .word_high_zero     (word_high_zero),
        .word_rotate        (word_rotate),
        .word_pulse         (word_pulse),
        .word_dump          (word_dump),
        .word_last          (word_last),
        .block_done         (block_done),
        .block_done_index   (block_done_index),
        .block_done_parity  (block_done_parity),
        .block_done_usable  (block_done_usable),
        .advance            (advance),
        .advance_block      (advance_block),
        .advance_parity     (advance_parity),
        .advance_kp         (advance_kp),
        .advance_ki         (advance_ki),
        .threshold_load     (threshold_load),
        .threshold_parity   (threshold_parity),
        .threshold_value    (threshold_value),
        .header_take        (header_take),
        .header_last_block  (header_last_block),
        .credit_return      (credit_return)
    );

    // CROSSBAR
    wire         lane_valid;
    wire         lane_first;
    wire [255:0] lane_data;
    wire [35:0]  lane_pulse;

    aps_crossbar u_crossbar (
        .clk              (clk),
        .reset            (unit_reset[4]),
        .scan_en          (scan_en),
        .head_data        (head_data),
        .beat_load        (beat_load),
        .beat_pad         (beat_pad),
        .word_valid       (word_valid),
        .word_first       (word_first),
        .word_low_current (word_low_current),
        .word_low_zero    (word_low_zero),
        .word_high_zero   (word_high_zero),
        .word_rotate      (word_rotate),
        .word_pulse       (word_pulse),
        .lane_valid       (lane_valid),
        .lane_first       (lane_first),
        .lane_data        (lane_data),
        .lane_pulse       (lane_pulse)
    );

    // TRACKER
    wire         corr_rd_en;
    wire [4:0]   corr_rd_addr;
    wire [367:0] return_corr_sum;
    wire [7:0]   return_corr_valid;
    wire         rot_valid;
    wire [15:0]  rot_phase;
    wire         estimate_valid;
    wire [4:0]   estimate_block;
    wire [15:0]  estimate_rate;

    aps_tracker u_tracker (
        .clk               (clk),
        .reset             (unit_reset[5]),
        .pin_reset         (pin_reset),
        .scan_en           (scan_en),
        .advance           (advance),
        .advance_block     (advance_block),
        .advance_parity    (advance_parity),
        .advance_kp        (advance_kp),
        .advance_ki        (advance_ki),
        .block_done        (block_done),
        .block_done_index  (block_done_index),
        .block_done_parity (block_done_parity),
        .block_done_usable (block_done_usable),
        .threshold_load    (threshold_load),
        .threshold_parity  (threshold_parity),
        .threshold_value   (threshold_value),
        .corr_rd_en        (corr_rd_en),
        .corr_rd_addr      (corr_rd_addr),
        .corr_sum          (return_corr_sum),
        .corr_valid        (return_corr_valid),
        .rot_valid         (rot_valid),
        .rot_phase         (rot_phase),
        .estimate_valid    (estimate_valid),
        .estimate_block    (estimate_block),
        .estimate_rate     (estimate_rate),
        .status_corr_valid (status_corr_valid),
        .status_corr_block (status_corr_block)
    );

    // SLICES AND THEIR PORT REGISTERS
    wire [7:0]   return_out_valid;
    wire [255:0] return_out_sample;

    // The top's own chains 0 to 3 are stitched after placement.
    assign scan_out[3:0] = 4'b0000;

    wire [7:0]     slice_rst_n;
    wire [7:0]     slice_lane_valid;
    wire [7:0]     slice_lane_first;
    wire [255:0]   slice_lane_sample;
    wire [127:0]   slice_coef_a;
    wire [127:0]   slice_coef_b;
    wire [7:0]     slice_start_a;
    wire [7:0]     slice_start_b;
    wire [7:0]     slice_dump_a;
    wire [7:0]     slice_dump_b;
    wire [7:0]     slice_rot_valid;
    wire [127:0]   slice_rot_phase;
    wire [7:0]     slice_corr_rd_en;
    wire [39:0]    slice_corr_rd_addr;
    wire [367:0]   slice_corr_sum;
    wire [7:0]     slice_corr_valid;
    wire [7:0]     slice_out_valid;
    wire [255:0]   slice_out_sample;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            aps_lane_port u_port (
                .clk               (clk),
                .reset             (unit_reset[8]),
                .slice_reset       (slice_reset),
                .scan_en           (scan_en),
                .lane_valid_in     (lane_valid),
                .lane_first_in     (lane_first),
                .lane_sample_in    (lane_data[32*lane +: 32]),
                .lane_pulse_in     (lane_pulse),
                .rot_valid_in      (rot_valid),
                .rot_phase_in      (rot_phase),
                .corr_rd_en_in     (corr_rd_en),
                .corr_rd_addr_in   (corr_rd_addr),
                .slice_rst_n       (slice_rst_n[lane]),
                .lane_valid        (slice_lane_valid[lane]),
                .lane_first        (slice_lane_first[lane]),
                .lane_sample       (slice_lane_sample[32*lane +: 32]),
                .pulse_coef_a      (slice_coef_a[16*lane +: 16]),
                .pulse_coef_b      (slice_coef_b[16*lane +: 16]),
                .pulse_start_a     (slice_start_a[lane]),
                .pulse_start_b     (slice_start_b[lane]),
                .pulse_dump_a      (slice_dump_a[lane]),
                .pulse_dump_b      (slice_dump_b[lane]),
                .rot_valid         (slice_rot_valid[lane]),
                .rot_phase         (slice_rot_phase[16*lane +: 16]),
                .corr_rd_en        (slice_corr_rd_en[lane]),
                .corr_rd_addr      (slice_corr_rd_addr[5*lane +: 5]),
                .corr_sum          (slice_corr_sum[46*lane +: 46]),
                .corr_valid        (slice_corr_valid[lane]),
                .out_valid         (slice_out_valid[lane]),
                .out_sample        (slice_out_sample[32*lane +: 32]),
                .return_corr_sum   (return_corr_sum[46*lane +: 46]),
                .return_corr_valid (return_corr_valid[lane]),
                .return_out_valid  (return_out_valid[lane]),
                .return_out_sample (return_out_sample[32*lane +: 32])
            );
        end
    endgenerate

        aps_slice u_slice_0 (
            .clk           (clk),
            .rst_n         (slice_rst_n[0]),
            .lane_valid    (slice_lane_valid[0]),
            .lane_first    (slice_lane_first[0]),
            .lane_sample   (slice_lane_sample[31:0]),
            .pulse_coef_a  (slice_coef_a[15:0]),
            .pulse_coef_b  (slice_coef_b[15:0]),
            .pulse_start_a (slice_start_a[0]),
            .pulse_start_b (slice_start_b[0]),
            .pulse_dump_a  (slice_dump_a[0]),
            .pulse_dump_b  (slice_dump_b[0]),
            .rot_valid     (slice_rot_valid[0]),
            .rot_phase     (slice_rot_phase[15:0]),
            .corr_rd_en    (slice_corr_rd_en[0]),
            .corr_rd_addr  (slice_corr_rd_addr[4:0]),
            .corr_sum      (slice_corr_sum[45:0]),
            .corr_valid    (slice_corr_valid[0]),
            .out_valid     (slice_out_valid[0]),
            .out_sample    (slice_out_sample[31:0]),
            .scan_en       (scan_en),
            .scan_in       (scan_in[7:4]),
            .scan_out      (scan_out[7:4])
        );

        aps_slice u_slice_1 (
            .clk           (clk),
            .rst_n         (slice_rst_n[1]),
            .lane_valid    (slice_lane_valid[1]),
            .lane_first    (slice_lane_first[1]),
            .lane_sample   (slice_lane_sample[63:32]),
            .pulse_coef_a  (slice_coef_a[31:16]),
            .pulse_coef_b  (slice_coef_b[31:16]),
            .pulse_start_a (slice_start_a[1]),
            .pulse_start_b (slice_start_b[1]),
            .pulse_dump_a  (slice_dump_a[1]),
            .pulse_dump_b  (slice_dump_b[1]),
            .rot_valid     (slice_rot_valid[1]),
            .rot_phase     (slice_rot_phase[31:16]),
            .corr_rd_en    (slice_corr_rd_en[1]),
            .corr_rd_addr  (slice_corr_rd_addr[9:5]),
            .corr_sum      (slice_corr_sum[91:46]),
            .corr_valid    (slice_corr_valid[1]),
            .out_valid     (slice_out_valid[1]),
            .out_sample    (slice_out_sample[63:32]),
            .scan_en       (scan_en),
            .scan_in       (scan_in[11:8]),
            .scan_out      (scan_out[11:8])
        );

        aps_slice u_slice_2 (
            .clk           (clk),
            .rst_n         (slice_rst_n[2]),
            .lane_valid    (slice_lane_valid[2]),
            .lane_first    (slice_lane_first[2]),
            .lane_sample   (slice_lane_sample[95:64]),
            .pulse_coef_a  (slice_coef_a[47:32]),
            .pulse_coef_b  (slice_coef_b[47:32]),
            .pulse_start_a (slice_start_a[2]),
            .pulse_start_b (slice_start_b[2]),
            .pulse_dump_a  (slice_dump_a[2]),
            .pulse_dump_b  (slice_dump_b[2]),
            .rot_valid     (slice_rot_valid[2]),
            .rot_phase     (slice_rot_phase[47:32]),
            .corr_rd_en    (slice_corr_rd_en[2]),
            .corr_rd_addr  (slice_corr_rd_addr[14:10]),
            .corr_sum      (slice_corr_sum[137:92]),
            .corr_valid    (slice_corr_valid[2]),
            .out_valid     (slice_out_valid[2]),
            .out_sample    (slice_out_sample[95:64]),
            .scan_en       (scan_en),
            .scan_in       (scan_in[15:12]),
            .scan_out      (scan_out[15:12])
        );

        aps_slice u_slice_3 (
            .clk           (clk),
            .rst_n         (slice_rst_n[3]),
            .lane_valid    (slice_lane_valid[3]),
            .lane_first    (slice_lane_first[3]),
            .lane_sample   (slice_lane_sample[127:96]),
            .pulse_coef_a  (slice_coef_a[63:48]),
            .pulse_coef_b  (slice_coef_b[63:48]),
            .pulse_start_a (slice_start_a[3]),
            .pulse_start_b (slice_start_b[3]),
            .pulse_dump_a  (slice_dump_a[3]),
            .pulse_dump_b  (slice_dump_b[3]),
            .rot_valid     (slice_rot_valid[3]),
            .rot_phase     (slice_rot_phase[63:48]),
            .corr_rd_en    (slice_corr_rd_en[3]),
            .corr_rd_addr  (slice_corr_rd_addr[19:15]),
            .corr_sum      (slice_corr_sum[183:138]),
            .corr_valid    (slice_corr_valid[3]),
            .out_valid     (slice_out_valid[3]),
            .out_sample    (slice_out_sample[127:96]),
            .scan_en       (scan_en),
            .scan_in       (scan_in[19:16]),
            .scan_out      (scan_out[19:16])
        );

        aps_slice u_slice_4 (
            .clk           (clk),
            .rst_n         (slice_rst_n[4]),
            .lane_valid    (slice_lane_valid[4]),
            .lane_first    (slice_lane_first[4]),
            .lane_sample   (slice_lane_sample[159:128]),
            .pulse_coef_a  (slice_coef_a[79:64]),
            .pulse_coef_b  (slice_coef_b[79:64]),
            .pulse_start_a (slice_start_a[4]),
            .pulse_start_b (slice_start_b[4]),
            .pulse_dump_a  (slice_dump_a[4]),
            .pulse_dump_b  (slice_dump_b[4]),
            .rot_valid     (slice_rot_valid[4]),
            .rot_phase     (slice_rot_phase[79:64]),
            .corr_rd_en    (slice_corr_rd_en[4]),
            .corr_rd_addr  (slice_corr_rd_addr[24:20]),
            .corr_sum      (slice_corr_sum[229:184]),
            .corr_valid    (slice_corr_valid[4]),
            .out_valid     (slice_out_valid[4]),
            .out_sample    (slice_out_sample[159:128]),
            .scan_en       (scan_en),
            .scan_in       (scan_in[23:20]),
            .scan_out      (scan_out[23:20])
        );

        aps_slice u_slice_5 (
            .clk           (clk),
            .rst_n         (slice_rst_n[5]),
            .lane_valid    (slice_lane_valid[5]),
            .lane_first    (slice_lane_first[5]),
            .lane_sample   (slice_lane_sample[191:160]),
            .pulse_coef_a  (slice_coef_a[95:80]),
            .pulse_coef_b  (slice_coef_b[95:80]),
            .pulse_start_a (slice_start_a[5]),
            .pulse_start_b (slice_start_b[5]),
            .pulse_dump_a  (slice_dump_a[5]),
            .pulse_dump_b  (slice_dump_b[5]),
            .rot_valid     (slice_rot_valid[5]),
            .rot_phase     (slice_rot_phase[95:80]),
            .corr_rd_en    (slice_corr_rd_en[5]),
            .corr_rd_addr  (slice_corr_rd_addr[29:25]),
            .corr_sum      (slice_corr_sum[275:230]),
            .corr_valid    (slice_corr_valid[5]),
            .out_valid     (slice_out_valid[5]),
            .out_sample    (slice_out_sample[191:160]),
            .scan_en       (scan_en),
            .scan_in       (scan_in[27:24]),
            .scan_out      (scan_out[27:24])
        );

        aps_slice u_slice_6 (
            .clk           (clk),
            .rst_n         (slice_rst_n[6]),
            .lane_valid    (slice_lane_valid[6]),
            .lane_first    (slice_lane_first[6]),
            .lane_sample   (slice_lane_sample[223:192]),
            .pulse_coef_a  (slice_coef_a[111:96]),
            .pulse_coef_b  (slice_coef_b[111:96]),
            .pulse_start_a (slice_start_a[6]),
            .pulse_start_b (slice_start_b[6]),
            .pulse_dump_a  (slice_dump_a[6]),
            .pulse_dump_b  (slice_dump_b[6]),
            .rot_valid     (slice_rot_valid[6]),
            .rot_phase     (slice_rot_phase[111:96]),
            .corr_rd_en    (slice_corr_rd_en[6]),
            .corr_rd_addr  (slice_corr_rd_addr[34:30]),
            .corr_sum      (slice_corr_sum[321:276]),
            .corr_valid    (slice_corr_valid[6]),
            .out_valid     (slice_out_valid[6]),
            .out_sample    (slice_out_sample[223:192]),
            .scan_en       (scan_en),
            .scan_in       (scan_in[31:28]),
            .scan_out      (scan_out[31:28])
        );

        aps_slice u_slice_7 (
            .clk           (clk),
            .rst_n         (slice_rst_n[7]),
            .lane_valid    (slice_lane_valid[7]),
            .lane_first    (slice_lane_first[7]),
            .lane_sample   (slice_lane_sample[255:224]),
            .pulse_coef_a  (slice_coef_a[127:112]),
            .pulse_coef_b  (slice_coef_b[127:112]),
            .pulse_start_a (slice_start_a[7]),
            .pulse_start_b (slice_start_b[7]),
            .pulse_dump_a  (slice_dump_a[7]),
            .pulse_dump_b  (slice_dump_b[7]),
            .rot_valid     (slice_rot_valid[7]),
            .rot_phase     (slice_rot_phase[127:112]),
            .corr_rd_en    (slice_corr_rd_en[7]),
            .corr_rd_addr  (slice_corr_rd_addr[39:35]),
            .corr_sum      (slice_corr_sum[367:322]),
            .corr_valid    (slice_corr_valid[7]),
            .out_valid     (slice_out_valid[7]),
            .out_sample    (slice_out_sample[255:224]),
            .scan_en       (scan_en),
            .scan_in       (scan_in[35:32]),
            .scan_out      (scan_out[35:32])
        );

    // GATHER AND OUTPUT
    wire         gather_valid;
    wire [255:0] gather_data;
    wire         gather_last;
    wire [1:0]   gather_user;

    aps_gather u_gather (
        .clk               (clk),
        .reset             (unit_reset[6]),
        .scan_en           (scan_en),
        .estimate_valid    (estimate_valid),
        .estimate_block    (estimate_block),
        .estimate_rate     (estimate_rate),
        .word_dump         (word_dump),
        .word_last         (word_last),
        .header_take       (header_take),
        .header_last_block (header_last_block),
        .out_valid         (return_out_valid),
        .out_sample        (return_out_sample),
        .gather_valid      (gather_valid),
        .gather_data       (gather_data),
        .gather_last       (gather_last),
        .gather_user       (gather_user)
    );

    aps_out_fifo #(
        .DEPTH (FIFO_DEPTH)
    ) u_out_fifo (
        .clk           (clk),
        .reset         (unit_reset[7]),
        .pin_reset     (pin_reset),
        .scan_en       (scan_en),
        .write         (gather_valid),
        .write_beat    ({gather_user, gather_last, gather_data}),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .credit_return (credit_return)
    );

endmodule
