// Input register of the s_axis stream, with one skid entry behind the registered tready.
module aps_ingress (
    input  wire         clk,
    input  wire         reset,
    input  wire         pin_reset,
    input  wire         ready,
    input  wire         scan_en,
    input  wire [255:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output reg          s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire [1:0]   s_axis_tuser,
    input  wire         head_take,
    output wire         head_valid,
    output wire [255:0] head_data,
    output wire         head_last,
    output wire [1:0]   head_user
);

    // INPUT REGISTER
    reg         input_valid;
    reg [255:0] input_data;
    reg         input_last;
    reg [1:0]   input_user;

    wire input_load = s_axis_tready & s_axis_tvalid;
    wire input_clk;

    aps_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (input_load),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        input_data <= s_axis_tdata;
        input_last <= s_axis_tlast;
        input_user <= s_axis_tuser;
    end

    // SKID ENTRY
    // A beat that the sequencer does not take moves here, and tready falls for as
    // long as the entry is full, so a stall of n cycles costs n cycles of tready.
    reg         skid_valid;
    reg [255:0] skid_data;
    reg         skid_last;
    reg [1:0]   skid_user;

    wire skid_load = ~skid_valid & input_valid & ~head_take;
    wire skid_valid_next = skid_valid ? ~head_take : skid_load;
    wire skid_clk;

    aps_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= input_data;
        skid_last <= input_last;
        skid_user <= input_user;
    end

    // HANDSHAKE
    always @(posedge clk) begin
        if (reset) begin
            input_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (s_axis_tready) begin
                input_valid <= s_axis_tvalid;
            end
            skid_valid <= skid_valid_next;
        end
    end

    always @(posedge clk) begin
        if (reset | pin_reset) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= ready & ~skid_valid_next;
        end
    end

    // HEAD
    assign head_valid = skid_valid | input_valid;
    assign head_data = skid_valid ? skid_data : input_data;
    assign head_last = skid_valid ? skid_last : input_last;
    assign head_user = skid_valid ? skid_user : input_user;

    // ASSERTIONS
    head_taken_only_when_valid: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        head_take |-> head_valid);

    skid_full_holds_tready: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        skid_valid |-> ~s_axis_tready);

endmodule
