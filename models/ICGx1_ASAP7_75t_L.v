// Behavioural model of the kit's integrated clock gate.
`include "models/model_probes.svh"

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

    // PROBE
    int probe = -1;

    initial probe = model_probes::enrol_gate($sformatf("%m"));

    always @(posedge GCLK) begin
        if (probe >= 0) begin
            model_probes::gate_rises[probe]++;
        end
    end

endmodule
