// Doppler tracker: block table, phase advance one block ahead and the correlation loop.
module aps_tracker (
    input  wire         clk,
    input  wire         reset,
    input  wire         pin_reset,
    input  wire         scan_en,

    // advance request, edge 1
    input  wire         advance,
    input  wire [4:0]   advance_block,
    input  wire         advance_parity,
    input  wire [7:0]   advance_kp,
    input  wire [7:0]   advance_ki,

    // block done, edge 1
    input  wire         block_done,
    input  wire [4:0]   block_done_index,
    input  wire         block_done_parity,
    input  wire         block_done_usable,

    // threshold of a new pulse, edge 1
    input  wire         threshold_load,
    input  wire         threshold_parity,
    input  wire [15:0]  threshold_value,

    // correlation read, edge 11, and its return, edge 16
    output wire         corr_rd_en,
    output wire [4:0]   corr_rd_addr,
    input  wire [367:0] corr_sum,
    input  wire [7:0]   corr_valid,

    // phase broadcast and rate estimate, edge 5
    output reg          rot_valid,
    output reg  [15:0]  rot_phase,
    output reg          estimate_valid,
    output reg  [4:0]   estimate_block,
    output reg  [15:0]  estimate_rate,

    // loop strobe, edge 27
    output reg          status_corr_valid,
    output reg  [4:0]   status_corr_block
);

    // TABLE
    wire [511:0] phase_rows;
    wire [511:0] rate_rows;
    wire [511:0] pending_even_rows;
    wire [511:0] pending_odd_rows;

    // ADVANCE: REQUEST, EDGE 2
    reg        request_valid;
    reg [4:0]  request_block;
    reg        request_parity;
    reg [7:0]  request_kp;
    reg [7:0]  request_ki;

    always @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= advance;
        end
    end

    wire request_clk;

    aps_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        if (advance) begin
            request_block <= advance_block;
            request_parity <= advance_parity;
            request_kp <= advance_kp;
            request_ki <= advance_ki;
        end
    end

    // ADVANCE: TABLE READ, EDGE 3
    // The pending error is cleared as it is read.
    reg               read_valid;
    reg        [4:0]  read_block;
    reg signed [15:0] read_error;
    reg        [15:0] read_rate;
    reg        [15:0] read_phase;
    reg        [7:0]  read_kp;
    reg        [7:0]  read_ki;

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= request_valid;
        end
    end

    wire read_clk;

    aps_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (request_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        if (request_valid) begin
            read_block <= request_block;
            read_error <= request_parity ? pending_odd_rows[16*request_block +: 16]
                                         : pending_even_rows[16*request_block +: 16];
            read_rate <= rate_rows[16*request_block +: 16];
            read_phase <= phase_rows[16*request_block +: 16];
            read_kp <= request_kp;
            read_ki <= request_ki;
        end
    end

    // ADVANCE: GAINS, EDGE 4
    // Bits 23 to 8 of the product are (e * K) >>> 8 modulo 2^16.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [24:0] rate_product = read_error * $signed({1'b0, read_ki});
    wire signed [24:0] phase_product = read_error * $signed({1'b0, read_kp});
    /* verilator lint_on UNUSEDSIGNAL */

    reg        scaled_valid;
    reg [4:0]  scaled_block;
    reg [15:0] scaled_rate_term;
    reg [15:0] scaled_phase_term;
    reg [15:0] scaled_rate;
    reg [15:0] scaled_phase;

    always @(posedge clk) begin
        if (reset) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= read_valid;
        end
    end

    wire scaled_clk;

    aps_clock_gate u_scaled_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (scaled_clk)
    );

    always @(posedge scaled_clk) begin
        if (read_valid) begin
            scaled_block <= read_block;
            scaled_rate_term <= rate_product[23:8];
            scaled_phase_term <= phase_product[23:8];
            scaled_rate <= read_rate;
            scaled_phase <= read_phase;
        end
    end

    // ADVANCE: WRITE, EDGE 5
    // The phase takes the new rate.
    wire [15:0] new_rate = scaled_rate + scaled_rate_term;
    wire [15:0] new_phase = scaled_phase + scaled_rate + scaled_rate_term + scaled_phase_term;

    always @(posedge clk) begin
        if (reset) begin
            rot_valid <= 1'b0;
            estimate_valid <= 1'b0;
        end else begin
            rot_valid <= scaled_valid;
            estimate_valid <= scaled_valid;
        end
    end

    wire write_clk;

    aps_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (scaled_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        if (scaled_valid) begin
            rot_phase <= new_phase;
            estimate_block <= scaled_block;
            estimate_rate <= new_rate;
        end
    end

    // LOOP: CORRELATION READ
    // The read reaches the slices' input registers at edge 13, after the store write.
    wire [7:0] block_done_fields = {block_done, block_done_index, block_done_parity, block_done_usable};
    wire [7:0] requested_fields;
    wire [7:0] returned_fields;

    aps_delay #(
        .WIDTH (8),
        .DEPTH (10)
    ) u_read_delay (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .in      (block_done_fields),
        .out     (requested_fields)
    );

    assign corr_rd_en = requested_fields[7];
    assign corr_rd_addr = requested_fields[6:2];

    aps_delay #(
        .WIDTH (8),
        .DEPTH (5)
    ) u_return_delay (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .in      (requested_fields),
        .out     (returned_fields)
    );

    // LOOP: LANE SUM, EDGES 17 AND 18
    reg               half_valid;
    reg        [6:0]  half_fields;
    reg signed [24:0] half_i_low;
    reg signed [24:0] half_i_high;
    reg signed [24:0] half_q_low;
    reg signed [24:0] half_q_high;

    function signed [24:0] sum_four;
        input [183:0] sums;         // four lanes of {Q, I}
        input         quadrature;
        integer k;
        begin
            sum_four = 25'sd0;
            for (k = 0; k < 4; k = k + 1) begin
                sum_four = sum_four + (quadrature ? {{2{sums[46*k + 45]}}, sums[46*k + 23 +: 23]}
                                                  : {{2{sums[46*k + 22]}}, sums[46*k +: 23]});
            end
        end
    endfunction

    wire half_clk;

    always @(posedge clk) begin
        if (reset) begin
            half_valid <= 1'b0;
        end else begin
            half_valid <= returned_fields[7];
        end
    end

    aps_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (returned_fields[7] | reset),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
    );

    always @(posedge half_clk) begin
        if (reset) begin
            half_fields <= 7'd0;
        end else begin
            half_fields <= returned_fields[6:0];
        end
    end

    always @(posedge half_clk) begin
        if (returned_fields[7]) begin
            half_i_low <= sum_four(corr_sum[183:0], 1'b0);
            half_i_high <= sum_four(corr_sum[367:184], 1'b0);
            half_q_low <= sum_four(corr_sum[183:0], 1'b1);
            half_q_high <= sum_four(corr_sum[367:184], 1'b1);
        end
    end

    // The vector is turned into the right half plane here, as the first CORDIC step.
    wire signed [25:0] sum_x = half_i_low + half_i_high;
    wire signed [25:0] sum_y = half_q_low + half_q_high;
    wire signed [25:0] sum_x_negated = -(half_i_low + half_i_high);
    wire signed [25:0] sum_y_negated = -(half_q_low + half_q_high);
    wire               left_half = sum_x[25];

    reg               vector_valid;
    reg        [6:0]  vector_fields;
    reg signed [27:0] vector_x;
    reg signed [27:0] vector_y;
    reg        [15:0] vector_z;

    wire vector_clk;

    always @(posedge clk) begin
        if (reset) begin
            vector_valid <= 1'b0;
        end else begin
            vector_valid <= half_valid;
        end
    end

    aps_clock_gate u_vector_gate (
        .clk         (clk),
        .enable      (half_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (vector_clk)
    );

    always @(posedge vector_clk) begin
        if (reset) begin
            vector_fields <= 7'd0;
        end else begin
            vector_fields <= half_fields;
        end
    end

    always @(posedge vector_clk) begin
        if (half_valid) begin
            vector_x <= left_half ? {{2{sum_x_negated[25]}}, sum_x_negated} : {{2{sum_x[25]}}, sum_x};
            vector_y <= left_half ? {{2{sum_y_negated[25]}}, sum_y_negated} : {{2{sum_y[25]}}, sum_y};
            vector_z <= left_half ? 16'h8000 : 16'h0000;
        end
    end

    // LOOP: CORDIC, EDGES 19 TO 23
    // The block fields ride in the CORDIC's stages and share their clock gates.
    wire               angle_valid;
    wire signed [27:0] angle_magnitude;
    wire        [15:0] angle_error;
    wire        [6:0]  angle_fields;

    aps_tracker_cordic #(
        .FIELDS (7)
    ) u_cordic (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .in_valid   (vector_valid),
        .in_x       (vector_x),
        .in_y       (vector_y),
        .in_z       (vector_z),
        .in_fields  (vector_fields),
        .out_valid  (angle_valid),
        .out_x      (angle_magnitude),
        .out_z      (angle_error),
        .out_fields (angle_fields)
    );

    // LOOP: PENDING ERROR, EDGE 24
    reg [15:0] threshold_even;
    reg [15:0] threshold_odd;
    wire       threshold_clk;

    aps_clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (threshold_load | reset),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always @(posedge threshold_clk) begin
        if (reset) begin
            threshold_even <= 16'd0;
            threshold_odd <= 16'd0;
        end else begin
            if (threshold_parity) begin
                threshold_odd <= threshold_value;
            end else begin
                threshold_even <= threshold_value;
            end
        end
    end

    wire [4:0]  loop_block = angle_fields[6:2];
    wire        loop_parity = angle_fields[1];
    wire        loop_usable = angle_fields[0];
    wire [15:0] loop_threshold = loop_parity ? threshold_odd : threshold_even;
    wire        loop_write = angle_valid & loop_usable &
                             (angle_magnitude >= $signed({2'b00, loop_threshold, 10'd0}));

    // TABLE ROWS
    genvar row;

    generate
        for (row = 0; row < 32; row = row + 1) begin : g_row
            wire       advance_row = scaled_valid & (scaled_block == row);
            wire       clear_even = request_valid & ~request_parity & (request_block == row);
            wire       clear_odd = request_valid & request_parity & (request_block == row);
            wire       write_even = loop_write & ~loop_parity & (loop_block == row);
            wire       write_odd = loop_write & loop_parity & (loop_block == row);
            wire       advance_clk;
            wire       even_clk;
            wire       odd_clk;
            reg [15:0] phase;
            reg [15:0] rate;
            reg [15:0] pending_even;
            reg [15:0] pending_odd;

            aps_clock_gate u_advance_gate (
                .clk         (clk),
                .enable      (advance_row | reset),
                .test_enable (scan_en),
                .gated_clk   (advance_clk)
            );

            always @(posedge advance_clk) begin
                if (reset) begin
                    phase <= 16'd0;
                    rate <= 16'd0;
                end else begin
                    phase <= new_phase;
                    rate <= new_rate;
                end
            end

            aps_clock_gate u_even_gate (
                .clk         (clk),
                .enable      (clear_even | write_even | reset),
                .test_enable (scan_en),
                .gated_clk   (even_clk)
            );

            always @(posedge even_clk) begin
                if (reset | clear_even) begin
                    pending_even <= 16'd0;
                end else begin
                    pending_even <= angle_error;
                end
            end

            aps_clock_gate u_odd_gate (
                .clk         (clk),
                .enable      (clear_odd | write_odd | reset),
                .test_enable (scan_en),
                .gated_clk   (odd_clk)
            );

            always @(posedge odd_clk) begin
                if (reset | clear_odd) begin
                    pending_odd <= 16'd0;
                end else begin
                    pending_odd <= angle_error;
                end
            end

            assign phase_rows[16*row +: 16] = phase;
            assign rate_rows[16*row +: 16] = rate;
            assign pending_even_rows[16*row +: 16] = pending_even;
            assign pending_odd_rows[16*row +: 16] = pending_odd;

            advance_and_loop_apart: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                ~(clear_even & write_even) & ~(clear_odd & write_odd));
        end
    endgenerate

    // STROBE
    // The strobe trails the write by the depth of the phase path to the mixers.
    reg        written;
    reg [4:0]  written_block;
    wire [5:0] strobe_fields;

    always @(posedge clk) begin
        if (reset) begin
            written <= 1'b0;
            written_block <= 5'd0;
        end else begin
            written <= loop_write;
            if (loop_write) begin
                written_block <= loop_block;
            end
        end
    end

    // written_block changes only with written, so the gated line gives the same block
    // on the status port in every cycle as one that always shifts.
    aps_delay #(
        .WIDTH (6),
        .DEPTH (2)
    ) u_strobe_delay (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .in      ({written, written_block}),
        .out     (strobe_fields)
    );

    always @(posedge clk) begin
        if (reset | pin_reset) begin
            status_corr_valid <= 1'b0;
            status_corr_block <= 5'd0;
        end else begin
            status_corr_valid <= strobe_fields[5];
            status_corr_block <= strobe_fields[4:0];
        end
    end

    // ASSERTIONS
    returned_sums_match: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        corr_valid == {8{returned_fields[7]}});

endmodule
