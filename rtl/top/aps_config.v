// Configuration beat decoder, shadow registers and the sticky error bits.
module aps_config (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         write,          // a configuration beat is applied
    input  wire [199:0] writes,         // {we, addr, data} of each lane
    input  wire [3:0]   error_set,
    output reg  [4:0]   swath_last_block,
    output reg  [11:0]  walk,
    output reg  [3:0]   decimation,
    output reg  [4:0]   taps,
    output reg  [7:0]   loop_kp,
    output reg  [7:0]   loop_ki,
    output reg  [15:0]  corr_threshold,
    output wire [255:0] coef,
    output wire         filter_written,
    output reg  [3:0]   status_error
);

    localparam [7:0] ADDRESS_SWATH = 8'h00;
    localparam [7:0] ADDRESS_WALK = 8'h01;
    localparam [7:0] ADDRESS_DECIMATION = 8'h02;
    localparam [7:0] ADDRESS_TAPS = 8'h03;
    localparam [7:0] ADDRESS_KP = 8'h04;
    localparam [7:0] ADDRESS_KI = 8'h05;
    localparam [7:0] ADDRESS_THRESHOLD = 8'h06;
    localparam [7:0] ADDRESS_CLEAR = 8'h07;
    localparam [7:0] ADDRESS_COEF = 8'h10;

    // LANE WORDS
    // The swath is kept as its last block, B - 1.
    wire [7:0]   lane_enable;
    wire [63:0]  lane_address;
    wire [127:0] lane_data;
    wire [95:0]  lane_walk;
    wire [63:0]  lane_gain;
    wire [39:0]  lane_swath;
    wire [31:0]  lane_decimation;
    wire [39:0]  lane_taps;
    wire [7:0]   swath_range;
    wire [7:0]   decimation_range;
    wire [7:0]   taps_range;

    genvar lane;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire [5:0] swath_value = writes[25*lane +: 6];
            wire [3:0] decimation_value = writes[25*lane +: 4];
            wire [4:0] taps_value = writes[25*lane +: 5];

            assign lane_enable[lane] = writes[25*lane + 24];
            assign lane_address[8*lane +: 8] = writes[25*lane + 16 +: 8];
            assign lane_data[16*lane +: 16] = writes[25*lane +: 16];
            assign lane_walk[12*lane +: 12] = writes[25*lane +: 12];
            assign lane_gain[8*lane +: 8] = writes[25*lane +: 8];

            // clamps
            assign swath_range[lane] = (swath_value < 6'd2) | (swath_value > 6'd32);
            assign lane_swath[5*lane +: 5] = (swath_value < 6'd2) ? 5'd1 :
                                             (swath_value > 6'd32) ? 5'd31 : swath_value[4:0] - 5'd1;
            assign decimation_range[lane] = (decimation_value < 4'd2) | (decimation_value > 4'd8);
            assign lane_decimation[4*lane +: 4] = (decimation_value < 4'd2) ? 4'd2 :
                                                  (decimation_value > 4'd8) ? 4'd8 : decimation_value;
            assign taps_range[lane] = (taps_value == 5'd0) | (taps_value > 5'd16);
            assign lane_taps[5*lane +: 5] = (taps_value == 5'd0) ? 5'd1 :
                                            (taps_value > 5'd16) ? 5'd16 : taps_value;
        end
    endgenerate

    // Lanes that write an address.
    function [7:0] hits;
        input [7:0]  enable;
        input [63:0] address;
        input [7:0]  target;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                hits[k] = enable[k] & (address[8*k +: 8] == target);
            end
        end
    endfunction

    // Writes of one beat apply in lane order, so the highest lane wins.
    function [2:0] last_lane;
        input [7:0] hit;
        integer k;
        begin
            last_lane = 3'd0;
            for (k = 0; k < 8; k = k + 1) begin
                if (hit[k]) begin
                    last_lane = k[2:0];
                end
            end
        end
    endfunction

    // A clear takes the bits that are 1 in its data, from every lane that writes it.
    function [3:0] clear_bits;
        input [7:0]   hit;
        input [127:0] data;
        integer k;
        begin
            clear_bits = 4'd0;
            for (k = 0; k < 8; k = k + 1) begin
                if (hit[k]) begin
                    clear_bits = clear_bits | data[16*k +: 4];
                end
            end
        end
    endfunction

    // DECODE
    wire [7:0] hit_swath = hits(lane_enable, lane_address, ADDRESS_SWATH);
    wire [7:0] hit_walk = hits(lane_enable, lane_address, ADDRESS_WALK);
    wire [7:0] hit_decimation = hits(lane_enable, lane_address, ADDRESS_DECIMATION);
    wire [7:0] hit_taps = hits(lane_enable, lane_address, ADDRESS_TAPS);
    wire [7:0] hit_kp = hits(lane_enable, lane_address, ADDRESS_KP);
    wire [7:0] hit_ki = hits(lane_enable, lane_address, ADDRESS_KI);
    wire [7:0] hit_threshold = hits(lane_enable, lane_address, ADDRESS_THRESHOLD);
    wire [7:0] hit_clear = hits(lane_enable, lane_address, ADDRESS_CLEAR);

    wire [2:0] swath_lane = last_lane(hit_swath);
    wire [2:0] walk_lane = last_lane(hit_walk);
    wire [2:0] decimation_lane = last_lane(hit_decimation);
    wire [2:0] taps_lane = last_lane(hit_taps);
    wire [2:0] kp_lane = last_lane(hit_kp);
    wire [2:0] ki_lane = last_lane(hit_ki);
    wire [2:0] threshold_lane = last_lane(hit_threshold);

    // SHADOW REGISTERS
    wire shadow_clk;

    aps_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (write | reset),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        if (reset) begin
            swath_last_block <= 5'd1;
            walk <= 12'd0;
            decimation <= 4'd2;
            taps <= 5'd2;
            loop_kp <= 8'd0;
            loop_ki <= 8'd0;
            corr_threshold <= 16'd0;
        end else begin
            if (|hit_swath) begin
                swath_last_block <= lane_swath[5*swath_lane +: 5];
            end
            if (|hit_walk) begin
                walk <= lane_walk[12*walk_lane +: 12];
            end
            if (|hit_decimation) begin
                decimation <= lane_decimation[4*decimation_lane +: 4];
            end
            if (|hit_taps) begin
                taps <= lane_taps[5*taps_lane +: 5];
            end
            if (|hit_kp) begin
                loop_kp <= lane_gain[8*kp_lane +: 8];
            end
            if (|hit_ki) begin
                loop_ki <= lane_gain[8*ki_lane +: 8];
            end
            if (|hit_threshold) begin
                corr_threshold <= lane_data[16*threshold_lane +: 16];
            end
        end
    end

    // COEFFICIENTS
    wire [15:0] coef_written;

    genvar tap;

    generate
        for (tap = 0; tap < 16; tap = tap + 1) begin : g_coef
            localparam [7:0] ADDRESS = ADDRESS_COEF + tap;

            wire [7:0]  hit = hits(lane_enable, lane_address, ADDRESS);
            wire [2:0]  source = last_lane(hit);
            wire        load = write & (|hit);
            reg  [15:0] coef_value;

            // The coefficients share the shadow registers' clock and keep their own load.
            always @(posedge shadow_clk) begin
                if (reset) begin
                    coef_value <= 16'd0;
                end else if (load) begin
                    coef_value <= lane_data[16*source +: 16];
                end
            end

            assign coef[16*tap +: 16] = coef_value;
            assign coef_written[tap] = load;
        end
    endgenerate

    assign filter_written = (write & (|hit_decimation | |hit_taps)) | (|coef_written);

    // STATUS
    // An error raised in the cycle of a clear is kept.
    wire clamped = write & (|(hit_swath & swath_range) | |(hit_decimation & decimation_range) |
                            |(hit_taps & taps_range));
    wire [3:0] clear = write ? clear_bits(hit_clear, lane_data) : 4'd0;

    always @(posedge clk) begin
        if (reset) begin
            status_error <= 4'd0;
        end else begin
            status_error <= (status_error & ~clear) | error_set | {clamped, 3'b000};
        end
    end

endmodule
