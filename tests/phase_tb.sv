// Phase conversion unit against the model's table, over every phase.
`timescale 1ns/1ps

module phase_tb;

  localparam int PHASES = 1 << 16;
  localparam int SETTLE_CYCLES = 8;        // phase_valid to the converted pair
  localparam int PRINT_LIMIT = 20;

  logic clk = 1'b0;
  logic reset;
  logic phase_valid;
  logic [15:0] phase;
  logic block_end;
  wire signed [15:0] cosine;
  wire signed [15:0] sine;

  aps_slice_phase dut (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .phase_valid (phase_valid),
    .phase       (phase),
    .block_end   (block_end),
    .cosine      (cosine),
    .sine        (sine)
  );

  logic [31:0] table_mem [PHASES];
  string table_path;
  int failures;
  int negative_x;

  always #0.5 clk = ~clk;

  task automatic fail(string message);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("FAIL %s", message);
  endtask

  // SIGN OF X
  // Every iteration sees x >= 0, which leaves the sign bits of the x shifters unused.
  always @(posedge clk)
    if (!reset && dut.busy && (dut.x[17] !== 1'b0 || dut.x_middle[17] !== 1'b0))
      negative_x++;

  initial begin
    failures = 0;
    negative_x = 0;
    if (!$value$plusargs("table=%s", table_path)) begin
      $display("BENCH FAIL (no +table given)");
      $finish;
    end
    for (int i = 0; i < PHASES; i++)
      table_mem[i] = 'x;
    $readmemh(table_path, table_mem);
    for (int i = 0; i < PHASES; i++)
      if ($isunknown(table_mem[i])) begin
        $display("BENCH FAIL (table line %0d missing)", i);
        $finish;
      end

    reset = 1'b1;
    phase_valid = 1'b0;
    phase = '0;
    block_end = 1'b0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // One phase at a time
    for (int p = 0; p < PHASES; p++) begin
      @(negedge clk);
      phase_valid = 1'b1;
      phase = 16'(p);
      @(negedge clk);
      phase_valid = 1'b0;
      repeat (SETTLE_CYCLES) @(negedge clk);
      block_end = 1'b1;
      @(negedge clk);
      block_end = 1'b0;
      if ({cosine, sine} !== table_mem[p])
        fail($sformatf("phase %0d: expected cos %0d sin %0d seen cos %0d sin %0d", p,
                       $signed(table_mem[p][31:16]), $signed(table_mem[p][15:0]), cosine, sine));
    end

    if (negative_x > 0)
      fail($sformatf("x negative in %0d iteration cycles", negative_x));
    $display("RUN phase: %0d phases, %0d failures", PHASES, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

endmodule
