// Gather of the eight presummed lanes into output beats, behind two header beats of rates.
module aps_gather (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // rate estimate from the tracker, edge 5
    input  wire         estimate_valid,
    input  wire [4:0]   estimate_block,
    input  wire [15:0]  estimate_rate,

    // issued word, edge 1
    input  wire         word_dump,
    input  wire         word_last,
    input  wire         header_take,
    input  wire [4:0]   header_last_block,

    // returned samples, edge 14
    input  wire [7:0]   out_valid,
    input  wire [255:0] out_sample,

    // gathered beat, edge 15
    output reg          gather_valid,
    output reg  [255:0] gather_data,
    output reg          gather_last,
    output reg  [1:0]   gather_user
);

    // HEADER REGISTER
    // An estimate lands at edge 13 of the advance that made it. The header of a dump
    // pulse is read at edge 13 of its word 0, which also requests the advance of
    // block 1, so the header holds the rates from before that advance.
    wire [21:0] estimate_fields;
    wire [511:0] rates;

    aps_delay #(
        .WIDTH (22),
        .DEPTH (7)
    ) u_estimate_delay (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .in      ({estimate_valid, estimate_block, estimate_rate}),
        .out     (estimate_fields)
    );

    genvar block;

    generate
        for (block = 0; block < 32; block = block + 1) begin : g_rate
            wire       load = estimate_fields[21] & (estimate_fields[20:16] == block);
            wire       rate_clk;
            reg [15:0] rate;

            aps_clock_gate u_gate (
                .clk         (clk),
                .enable      (load | reset),
                .test_enable (scan_en),
                .gated_clk   (rate_clk)
            );

            always @(posedge rate_clk) begin
                if (reset) begin
                    rate <= 16'd0;
                end else begin
                    rate <= estimate_fields[15:0];
                end
            end

            assign rates[16*block +: 16] = rate;
        end
    endgenerate

    // HEADER AND DATA TIMING
    wire [5:0] header_fields;
    wire [1:0] data_fields;
    reg        header_second;
    reg [4:0]  header_second_last_block;

    aps_delay #(
        .WIDTH (6),
        .DEPTH (11)
    ) u_header_delay (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .in      ({header_take, header_last_block}),
        .out     (header_fields)
    );

    aps_delay #(
        .WIDTH (2),
        .DEPTH (13)
    ) u_data_delay (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .in      ({word_dump, word_last}),
        .out     (data_fields)
    );

    always @(posedge clk) begin
        if (reset) begin
            header_second <= 1'b0;
            header_second_last_block <= 5'd0;
        end else begin
            header_second <= header_fields[5];
            header_second_last_block <= header_fields[4:0];
        end
    end

    wire header_first = header_fields[5];
    wire data_word = data_fields[1];

    wire [255:0] header_low;
    wire [255:0] header_high;

    // Rates of blocks past the swath read as zero. Blocks 0 and 1 always exist.
    generate
        for (block = 0; block < 16; block = block + 1) begin : g_header
            if (block < 2) begin : g_always
                assign header_low[16*block +: 16] = rates[16*block +: 16];
            end else begin : g_masked
                assign header_low[16*block +: 16] = (header_fields[4:0] >= block) ? rates[16*block +: 16] : 16'd0;
            end
            if (block == 0) begin : g_first
                assign header_high[16*block +: 16] = header_second_last_block[4] ? rates[256 +: 16] : 16'd0;
            end else begin : g_rest
                assign header_high[16*block +: 16] = (header_second_last_block[4] &
                                                      (header_second_last_block[3:0] >= block)) ?
                                                     rates[16*(block + 16) +: 16] : 16'd0;
            end
        end
    endgenerate

    // GATHER REGISTER, EDGE 15
    wire gather_clk;

    always @(posedge clk) begin
        if (reset) begin
            gather_valid <= 1'b0;
        end else begin
            gather_valid <= data_word | header_first | header_second;
        end
    end

    aps_clock_gate u_gather_gate (
        .clk         (clk),
        .enable      (data_word | header_first | header_second),
        .test_enable (scan_en),
        .gated_clk   (gather_clk)
    );

    always @(posedge gather_clk) begin
        if (data_word) begin
            gather_data <= out_sample;
            gather_last <= data_fields[0];
            gather_user <= 2'b00;
        end else if (header_first) begin
            gather_data <= header_low;
            gather_last <= 1'b0;
            gather_user <= 2'b11;
        end else begin
            gather_data <= header_high;
            gather_last <= 1'b0;
            gather_user <= 2'b10;
        end
    end

    // ASSERTIONS
    one_beat_a_cycle: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        $onehot0({data_word, header_first, header_second}));

    lanes_arrive_together: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        out_valid == {8{data_word}});

endmodule
