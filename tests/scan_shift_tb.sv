// Scan shift test: flushes a random stream through every chain of a netlist.
`timescale 1ns/1ps

module scan_shift_tb;

    // CHAINS
`ifdef SCAN_LEVEL_TOP
    localparam int CHAINS = 36;
    localparam int GROUPS = 9;
`else
    localparam int CHAINS = 4;
    localparam int GROUPS = 1;
`endif
    localparam int LONGEST = 4096;
    localparam int CYCLES = LONGEST + 512;

    logic              clk = 1'b1;
    logic              scan_en;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    bit sent [CHAINS][CYCLES];
    bit seen [CHAINS][CYCLES];

    // DESIGN
    // Every functional input is held low and scan_en high, so that every flip-flop loads its scan
    // input and every clock gate is open.
`ifdef SCAN_LEVEL_TOP
    aps dut (
        .clk           (clk),
        .rst_n         (1'b0),
        .s_axis_tdata  (256'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  (2'b00),
        .m_axis_tdata  (),
        .m_axis_tvalid (),
        .m_axis_tready (1'b0),
        .m_axis_tlast  (),
        .m_axis_tuser  (),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .status_error  (),
        .status_corr_valid (),
        .status_corr_block ()
    );
`else
    aps_slice dut (
        .clk           (clk),
        .rst_n         (1'b0),
        .lane_valid    (1'b0),
        .lane_first    (1'b0),
        .lane_sample   (32'd0),
        .pulse_coef_a  (16'd0),
        .pulse_coef_b  (16'd0),
        .pulse_start_a (1'b0),
        .pulse_start_b (1'b0),
        .pulse_dump_a  (1'b0),
        .pulse_dump_b  (1'b0),
        .rot_valid     (1'b0),
        .rot_phase     (16'd0),
        .corr_rd_en    (1'b0),
        .corr_rd_addr  (5'd0),
        .corr_sum      (),
        .corr_valid    (),
        .out_valid     (),
        .out_sample    (),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`endif

    // START-UP
    // The clock starts high, so that the netlist's tie cells settle at time 0 while every memory
    // clock is high. The memory models' clock check would otherwise report the register file's
    // write mask, which tie cells drive, as an input that moved while its clock was low.
    always #2.5 clk = ~clk;

    // SHIFT
    // Inputs change and outputs are sampled half a period after each rising edge.
    int unsigned seed = 1;

    function automatic bit next_bit();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed[0];
    endfunction
    int expected_flops;
    int length [CHAINS];
    int inverted [CHAINS];
    int failures = 0;

    // A bit sent before edge t leaves the last of L flip-flops just after edge t + L - 1.
    function automatic int find_length(int chain, output int polarity);
        for (int delay = 0; delay < LONGEST; delay++) begin
            automatic bit match = 1'b1;
            polarity = seen[chain][delay] ^ sent[chain][0];
            for (int t = delay; t < CYCLES && match; t++)
                match = (seen[chain][t] ^ sent[chain][t - delay]) == polarity[0];
            if (match)
                return delay + 1;
        end
        return 0;
    endfunction

    initial begin
        if (!$value$plusargs("flops=%d", expected_flops))
            expected_flops = -1;
        void'($value$plusargs("seed=%d", seed));
        scan_en = 1'b1;
        scan_in = '0;

        // A flush of zeros first, so that the chains start known.
        repeat (LONGEST + 8) @(posedge clk);

        for (int t = 0; t < CYCLES; t++) begin
            #1.25;
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][t] = next_bit();
                scan_in[chain] = sent[chain][t];
            end
            @(posedge clk);
            #1.25;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                    $display("SCAN FAIL chain %0d: scan_out unknown at cycle %0d", chain, t);
                    failures++;
                end
                seen[chain][t] = scan_out[chain];
            end
            #0;
        end

        // LENGTHS
        begin
            automatic int total = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                length[chain] = find_length(chain, inverted[chain]);
                if (length[chain] == 0) begin
                    $display("SCAN FAIL chain %0d: the stream does not come out", chain);
                    failures++;
                end
                else begin
                    $display("chain %0d: %0d flip-flops%s", chain, length[chain], inverted[chain] ? ", inverting" : "");
                end
                total += length[chain];
            end
            for (int group = 0; group < GROUPS; group++) begin
                automatic int shortest = LONGEST;
                automatic int longest = 0;
                for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
                    shortest = length[chain] < shortest ? length[chain] : shortest;
                    longest = length[chain] > longest ? length[chain] : longest;
                end
                if (longest - shortest > 1) begin
                    $display("SCAN FAIL chains %0d to %0d: lengths from %0d to %0d are not balanced",
                             4 * group, 4 * group + 3, shortest, longest);
                    failures++;
                end
            end
            if (expected_flops >= 0 && total != expected_flops) begin
                $display("SCAN FAIL %0d flip-flops on the chains, %0d in the netlist", total, expected_flops);
                failures++;
            end
            $display("%0d flip-flops on %0d chains", total, CHAINS);
        end

        if (failures == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

endmodule
