// One-entry write buffer in front of a single-port memory, reads first.
module aps_write_buffer #(
    parameter DATA_WIDTH    = 64,
    parameter ADDRESS_WIDTH = 8
) (
    input  wire                     clk,
    input  wire                     hold_clk,    // runs at least when a write waits
    input  wire                     reset,
    input  wire                     read_enable,
    input  wire [ADDRESS_WIDTH-1:0] read_address,
    input  wire                     write_enable,
    input  wire [ADDRESS_WIDTH-1:0] write_address,
    input  wire [DATA_WIDTH-1:0]    write_data,
    output wire                     write_waits,
    output wire                     ram_enable,
    output wire                     ram_write,
    output wire [ADDRESS_WIDTH-1:0] ram_address,
    output wire [DATA_WIDTH-1:0]    ram_data
);

    // HELD WRITE
    reg                     held;
    reg [ADDRESS_WIDTH-1:0] held_address;
    reg [DATA_WIDTH-1:0]    held_data;

    assign write_waits = write_enable & read_enable;

    always @(posedge clk) begin
        if (reset) begin
            held <= 1'b0;
        end else begin
            held <= read_enable & (write_enable | held);
        end
    end

    // The hold clock also runs for the other buffers, so the held write reloads from the
    // memory port's own selects, which give the held word while one is held.
    wire [ADDRESS_WIDTH-1:0] pending_address = held ? held_address : write_address;

    always @(posedge hold_clk) begin
        held_address <= pending_address;
        held_data <= ram_data;
    end

    // MEMORY PORT
    wire write_pending = write_enable | held;

    assign ram_enable = read_enable | write_pending;
    assign ram_write = write_pending & ~read_enable;
    assign ram_address = read_enable ? read_address : pending_address;
    assign ram_data = held ? held_data : write_data;

    // SCHEDULE ASSERTIONS
    // The memory schedule leaves at least one free cycle after a held write, so a full
    // buffer never meets a new write, and a word is read again only in the next pulse.
    // The checks wait until reset is known to be low, so that a four-state run does
    // not judge the cycles before the first reset.
    full_buffer_write : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(held && write_enable));
    read_meets_held : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(held && read_enable && read_address == held_address));
    read_meets_write : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(write_enable && read_enable && read_address == write_address));

endmodule
