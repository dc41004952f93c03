// Correlator of each rotated sample with the previous pulse, summed per block.
module aps_slice_correlator (
    input  wire        clk,
    input  wire        pipeline_clk,    // runs while a word is in stages 5 to 10
    input  wire        block_clk,       // runs at least at every block's last word
    input  wire        reset,
    input  wire        test_enable,
    input  wire        valid_10,
    input  wire [3:0]  word_10,
    input  wire        valid_11,
    input  wire [8:0]  word_11,
    input  wire [31:0] current,
    input  wire [31:0] previous,
    input  wire        read_request,    // corr_rd_en at the pin, a cycle ahead of read_enable
    input  wire        read_enable,
    input  wire [4:0]  read_block,
    output wire [45:0] read_sum,
    output wire        block_last
);

    wire signed [15:0] current_i = current[15:0];
    wire signed [15:0] current_q = current[31:16];
    wire signed [15:0] previous_i = previous[15:0];
    wire signed [15:0] previous_q = previous[31:16];

    // CONJUGATE PRODUCT
    wire signed [18:0] contribution_i;
    wire signed [18:0] contribution_q;

    aps_product_sum #(.SUBTRACT(0)) u_product_i (
        .clk    (pipeline_clk),
        .a0     (previous_i),
        .b0     (current_i),
        .a1     (previous_q),
        .b1     (current_q),
        .result (contribution_i)
    );

    aps_product_sum #(.SUBTRACT(1)) u_product_q (
        .clk    (pipeline_clk),
        .a0     (previous_i),
        .b0     (current_q),
        .a1     (previous_q),
        .b1     (current_i),
        .result (contribution_q)
    );

    // BLOCK ACCUMULATE
    reg signed [22:0] accumulator_i;
    reg signed [22:0] accumulator_q;

    wire               block_first = (word_10 == 4'd0);
    wire signed [22:0] base_i = block_first ? 23'sd0 : accumulator_i;
    wire signed [22:0] base_q = block_first ? 23'sd0 : accumulator_q;
    wire signed [22:0] wide_i = {{4{contribution_i[18]}}, contribution_i};
    wire signed [22:0] wide_q = {{4{contribution_q[18]}}, contribution_q};

    always @(posedge pipeline_clk) begin
        if (valid_10) begin
            accumulator_i <= base_i + wide_i;
            accumulator_q <= base_q + wide_q;
        end
    end

    // BLOCK SUM
    // The sum and its index load only at the block's last word, because they drive the
    // store, whose clock is closed at the other edges of the block clock.
    reg [45:0] block_sum;
    reg [4:0]  block_index;
    reg        block_done;

    assign block_last = valid_11 & (word_11[3:0] == 4'd15);

    always @(posedge clk) begin
        if (reset) begin
            block_done <= 1'b0;
        end else begin
            block_done <= block_last;
        end
    end

    always @(posedge block_clk) begin
        if (block_last) begin
            block_sum <= {accumulator_q, accumulator_i};
            block_index <= word_11[8:4];
        end
    end

    // STORE CLOCK
    // The store is written and read once a block, but its view prices every clock edge. Its
    // clock rises at each edge at which an input of the store changes or is taken: the
    // block's last word and its write, the read request and its read. Reset changes only
    // block_done and read_enable, and only from high, when they open the gate themselves.
    wire store_clk;

    aps_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (block_last | block_done | read_request | read_enable),
        .test_enable (test_enable),
        .gated_clk   (store_clk)
    );

    // CORRELATION STORE
    aps_ram_corr u_ram (
        .clk           (store_clk),
        .read_enable   (read_enable),
        .read_address  (read_block),
        .read_data     (read_sum),
        .write_enable  (block_done),
        .write_address (block_index),
        .write_data    (block_sum)
    );

endmodule
