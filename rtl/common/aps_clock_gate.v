// Clock gate around the kit's integrated clock gate cell.
module aps_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

    // GATE CHECK
    // While clk is high the gated clock must be high exactly when the enable or the test
    // enable was high at the rising edge, and it must be low while clk is low.
    gate_follows_enables : assert property (@(clk) gated_clk === (clk && $past(enable || test_enable)));

endmodule
