// Azimuth filter with two window phases per word in the even and odd memories.
module aps_slice_filter (
    input  wire        clk,
    input  wire        pipeline_clk,    // runs while a word is in stages 5 to 10
    input  wire        hold_clk,        // runs at least when a write waits
    input  wire        reset,
    input  wire        test_enable,
    input  wire        sample_valid,
    input  wire [8:0]  sample_word,
    input  wire        valid_9,
    input  wire        odd_9,
    input  wire        valid_11,
    input  wire [8:0]  word_11,
    input  wire [31:0] sample,
    input  wire [15:0] coefficient_a,
    input  wire [15:0] coefficient_b,
    input  wire        start_a,
    input  wire        start_b,
    input  wire        dump_a,
    input  wire        dump_b,
    output reg         presummed_valid,
    output reg  [31:0] presummed,
    output wire        output_clk,
    output wire        write_waits
);

    wire signed [15:0] sample_i = sample[15:0];
    wire signed [15:0] sample_q = sample[31:16];

    // COEFFICIENT PRODUCTS
    wire signed [31:0] product_a_i;
    wire signed [31:0] product_a_q;
    wire signed [31:0] product_b_i;
    wire signed [31:0] product_b_q;

    aps_multiplier u_product_a_i (
        .clk     (pipeline_clk),
        .a       (coefficient_a),
        .b       (sample_i),
        .product (product_a_i)
    );

    aps_multiplier u_product_a_q (
        .clk     (pipeline_clk),
        .a       (coefficient_a),
        .b       (sample_q),
        .product (product_a_q)
    );

    aps_multiplier u_product_b_i (
        .clk     (pipeline_clk),
        .a       (coefficient_b),
        .b       (sample_i),
        .product (product_b_i)
    );

    aps_multiplier u_product_b_q (
        .clk     (pipeline_clk),
        .a       (coefficient_b),
        .b       (sample_q),
        .product (product_b_q)
    );

    // TAP FLAGS
    reg       start_a_9;
    reg       start_b_9;
    reg       start_a_10;
    reg       start_b_10;
    reg       dump_a_9;
    reg       dump_b_9;
    reg       dump_a_10;
    reg       dump_b_10;
    reg       dump_a_11;
    reg       dump_b_11;

    always @(posedge clk) begin
        if (reset) begin
            start_a_9 <= 1'b0;
            start_b_9 <= 1'b0;
            start_a_10 <= 1'b0;
            start_b_10 <= 1'b0;
            dump_a_9 <= 1'b0;
            dump_b_9 <= 1'b0;
            dump_a_10 <= 1'b0;
            dump_b_10 <= 1'b0;
            dump_a_11 <= 1'b0;
            dump_b_11 <= 1'b0;
        end else begin
            start_a_9 <= start_a;
            start_b_9 <= start_b;
            start_a_10 <= start_a_9;
            start_b_10 <= start_b_9;
            dump_a_9 <= dump_a;
            dump_b_9 <= dump_b;
            dump_a_10 <= dump_a_9;
            dump_b_10 <= dump_b_9;
            dump_a_11 <= dump_a_10;
            dump_b_11 <= dump_b_10;
        end
    end

    // ACCUMULATOR READ
    wire         read_even = sample_valid & ~sample_word[0];
    wire         read_odd = sample_valid & sample_word[0];
    wire [7:0]   read_address = sample_word[8:1];
    wire [127:0] even_read_data;
    wire [127:0] odd_read_data;
    reg  [127:0] stored;

    always @(posedge pipeline_clk) begin
        if (valid_9) begin
            stored <= odd_9 ? odd_read_data : even_read_data;
        end
    end

    // ACCUMULATE
    wire signed [31:0] stored_a_i = start_a_10 ? 32'sd0 : stored[31:0];
    wire signed [31:0] stored_a_q = start_a_10 ? 32'sd0 : stored[63:32];
    wire signed [31:0] stored_b_i = start_b_10 ? 32'sd0 : stored[95:64];
    wire signed [31:0] stored_b_q = start_b_10 ? 32'sd0 : stored[127:96];

    wire signed [32:0] sum_a_i = stored_a_i + product_a_i;
    wire signed [32:0] sum_a_q = stored_a_q + product_a_q;
    wire signed [32:0] sum_b_i = stored_b_i + product_b_i;
    wire signed [32:0] sum_b_q = stored_b_q + product_b_q;

    wire signed [31:0] limited_a_i;
    wire signed [31:0] limited_a_q;
    wire signed [31:0] limited_b_i;
    wire signed [31:0] limited_b_q;

    aps_saturate #(.IN_WIDTH(33), .OUT_WIDTH(32)) u_limit_a_i (
        .value  (sum_a_i),
        .result (limited_a_i)
    );

    aps_saturate #(.IN_WIDTH(33), .OUT_WIDTH(32)) u_limit_a_q (
        .value  (sum_a_q),
        .result (limited_a_q)
    );

    aps_saturate #(.IN_WIDTH(33), .OUT_WIDTH(32)) u_limit_b_i (
        .value  (sum_b_i),
        .result (limited_b_i)
    );

    aps_saturate #(.IN_WIDTH(33), .OUT_WIDTH(32)) u_limit_b_q (
        .value  (sum_b_q),
        .result (limited_b_q)
    );

    reg [127:0] accumulated;

    always @(posedge pipeline_clk) begin
        accumulated <= {limited_b_q, limited_b_i, limited_a_q, limited_a_i};
    end

    // ACCUMULATOR WRITE
    wire write_even = valid_11 & ~word_11[0];
    wire write_odd = valid_11 & word_11[0];
    wire [7:0] write_address = word_11[8:1];

    wire         even_waits;
    wire         even_enable;
    wire         even_write;
    wire [7:0]   even_address;
    wire [127:0] even_data;
    wire         odd_waits;
    wire         odd_enable;
    wire         odd_write;
    wire [7:0]   odd_address;
    wire [127:0] odd_data;

    aps_write_buffer #(.DATA_WIDTH(128), .ADDRESS_WIDTH(8)) u_even_buffer (
        .clk           (clk),
        .hold_clk      (hold_clk),
        .reset         (reset),
        .read_enable   (read_even),
        .read_address  (read_address),
        .write_enable  (write_even),
        .write_address (write_address),
        .write_data    (accumulated),
        .write_waits   (even_waits),
        .ram_enable    (even_enable),
        .ram_write     (even_write),
        .ram_address   (even_address),
        .ram_data      (even_data)
    );

    aps_ram_acc u_even_ram (
        .clk          (clk),
        .chip_enable  (even_enable),
        .write_enable (even_write),
        .address      (even_address),
        .write_data   (even_data),
        .read_data    (even_read_data)
    );

    aps_write_buffer #(.DATA_WIDTH(128), .ADDRESS_WIDTH(8)) u_odd_buffer (
        .clk           (clk),
        .hold_clk      (hold_clk),
        .reset         (reset),
        .read_enable   (read_odd),
        .read_address  (read_address),
        .write_enable  (write_odd),
        .write_address (write_address),
        .write_data    (accumulated),
        .write_waits   (odd_waits),
        .ram_enable    (odd_enable),
        .ram_write     (odd_write),
        .ram_address   (odd_address),
        .ram_data      (odd_data)
    );

    aps_ram_acc u_odd_ram (
        .clk          (clk),
        .chip_enable  (odd_enable),
        .write_enable (odd_write),
        .address      (odd_address),
        .write_data   (odd_data),
        .read_data    (odd_read_data)
    );

    assign write_waits = even_waits | odd_waits;

    // DUMP
    // The two phases never dump in the same pulse, so one rounding path serves both.
    // Bits below 14 cannot change round15, so only the upper 18 bits are rounded.
    wire signed [17:0] dump_i = dump_a_11 ? accumulated[31:14] : accumulated[95:78];
    wire signed [17:0] dump_q = dump_a_11 ? accumulated[63:46] : accumulated[127:110];
    wire signed [18:0] wide_i = {dump_i[17], dump_i};
    wire signed [18:0] wide_q = {dump_q[17], dump_q};
    wire signed [18:0] rounded_i = (wide_i + 19'sd1) >>> 1;
    wire signed [18:0] rounded_q = (wide_q + 19'sd1) >>> 1;
    wire signed [15:0] limited_i;
    wire signed [15:0] limited_q;

    aps_saturate #(.IN_WIDTH(19), .OUT_WIDTH(16)) u_limit_i (
        .value  (rounded_i),
        .result (limited_i)
    );

    aps_saturate #(.IN_WIDTH(19), .OUT_WIDTH(16)) u_limit_q (
        .value  (rounded_q),
        .result (limited_q)
    );

    // A presummed sample is used only in the cycle after its dump, so it may load at
    // any edge of the output clock, which also runs for the slice's out_sample.
    wire dump_word = valid_11 & (dump_a_11 | dump_b_11);

    always @(posedge clk) begin
        if (reset) begin
            presummed_valid <= 1'b0;
        end else begin
            presummed_valid <= dump_word;
        end
    end

    aps_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (dump_word | presummed_valid),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        presummed <= {limited_q, limited_i};
    end

endmodule
