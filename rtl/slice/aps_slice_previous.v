// Previous-pulse store that pairs the rotated samples of two words.
module aps_slice_previous (
    input  wire        clk,
    input  wire        pipeline_clk,    // runs while a word is in stages 5 to 10
    input  wire        hold_clk,        // runs at least when a write waits
    input  wire        reset,
    input  wire        test_enable,
    input  wire        read_valid,
    input  wire [8:0]  read_word,
    input  wire        write_valid,
    input  wire [8:0]  write_word,
    input  wire [31:0] rotated,
    output wire [31:0] previous,
    output wire        write_waits
);

    // READ OF AN EVEN WORD'S PAIR
    wire       read_enable = read_valid & ~read_word[0];
    wire [7:0] read_address = read_word[8:1];

    reg         read_done;
    reg  [63:0] pair;
    wire        pair_clk;
    wire [63:0] ram_read_data;

    always @(posedge clk) begin
        if (reset) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_enable;
        end
    end

    aps_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (test_enable),
        .gated_clk   (pair_clk)
    );

    always @(posedge pair_clk) begin
        pair <= ram_read_data;
    end

    assign previous = write_word[0] ? pair[63:32] : pair[31:0];

    // WRITE ON THE ODD WORD
    reg [31:0] even_sample;

    always @(posedge pipeline_clk) begin
        if (write_valid & ~write_word[0]) begin
            even_sample <= rotated;
        end
    end

    wire        write_enable = write_valid & write_word[0];
    wire [7:0]  write_address = write_word[8:1];
    wire [63:0] write_data = {rotated, even_sample};

    // MEMORY
    wire        ram_enable;
    wire        ram_write;
    wire [7:0]  ram_address;
    wire [63:0] ram_data;

    aps_write_buffer #(.DATA_WIDTH(64), .ADDRESS_WIDTH(8)) u_buffer (
        .clk           (clk),
        .hold_clk      (hold_clk),
        .reset         (reset),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_waits   (write_waits),
        .ram_enable    (ram_enable),
        .ram_write     (ram_write),
        .ram_address   (ram_address),
        .ram_data      (ram_data)
    );

    aps_ram_prev u_ram (
        .clk          (clk),
        .chip_enable  (ram_enable),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (ram_data),
        .read_data    (ram_read_data)
    );

endmodule
