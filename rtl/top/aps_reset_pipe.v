// Reset pipeline from the rst_n pin to the top's units and the slice ports.
module aps_reset_pipe #(
    parameter UNITS = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    output reg              pin_reset,      // holds the port handshakes at once
    output reg  [UNITS-1:0] unit_reset,
    output reg              slice_reset,    // to the launch registers of rst_n
    output reg              ready           // every level is out of reset
);

    reg       spine_reset;
    reg [3:0] settle;

    always @(posedge clk) begin
        pin_reset <= ~rst_n;
        spine_reset <= pin_reset;
        unit_reset <= {UNITS{spine_reset}};
        slice_reset <= spine_reset;
    end

    // LEAVING RESET
    // The slices see rst_n through a launch register and their own pin register,
    // so the input waits four more cycles before it takes a beat.
    always @(posedge clk) begin
        if (spine_reset) begin
            settle <= 4'd0;
            ready <= 1'b0;
        end else begin
            settle <= {settle[2:0], 1'b1};
            ready <= settle[3];
        end
    end

endmodule
