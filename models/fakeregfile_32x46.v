// Behavioural model of the 32x46 two-port register file macro.
`include "models/model_probes.svh"

module fakeregfile_32x46 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire [4:0]  raddr_in,
    output reg  [45:0] rdata_out,
    input  wire        wen_in,
    input  wire [4:0]  waddr_in,
    input  wire [45:0] wdata_in,
    input  wire [45:0] wmask_in
);

    reg [45:0] memory [0:31];

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
        end
    end

    // CLOCK CHECK
    // Registers on the rising edge drive every input, so an input that moves while its clock is
    // low means that the clock is inverted, or gated shut at an edge that loads one. The
    // zero-delay reads would be the same, half a cycle later, so nothing else shows it. The
    // check starts after time 0, when the tied inputs take their values and a gated clock is
    // still unknown.
    always @(ren_in or raddr_in) begin
        if ($time > 0) begin
            read_inputs_after_rising_edge : assert (rclk === 1'b1);
        end
    end

    always @(wen_in or waddr_in or wdata_in or wmask_in) begin
        if ($time > 0) begin
            write_inputs_after_rising_edge : assert (wclk === 1'b1);
        end
    end

    // PROBE
    // An unknown write enable counts as a write, so that the testbench sees it.
    int probe = -1;

    initial probe = model_probes::enrol_regfile($sformatf("%m"));

    always @(posedge wclk) begin
        if (probe >= 0 && wen_in !== 1'b0) begin
            model_probes::regfile_writes[probe]++;
            model_probes::regfile_address[probe] = waddr_in;
        end
    end

endmodule
