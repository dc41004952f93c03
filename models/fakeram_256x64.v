// Behavioural model of the 256x64 single-port memory macro.
module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

    // CLOCK CHECK
    // Registers on the rising edge drive every input, so an input that moves while clk is low
    // means that the macro's clock is inverted. The zero-delay reads would be the same, half a
    // cycle later, so nothing else shows it.
    always @(ce_in or we_in or addr_in or wd_in) begin
        inputs_after_rising_edge : assert (clk === 1'b1);
    end

endmodule
