// Output FIFO and m_axis register; a beat's credit goes back when the sink takes it.
module aps_out_fifo #(
    parameter DEPTH = 19
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         pin_reset,
    input  wire         scan_en,
    input  wire         write,
    input  wire [258:0] write_beat,         // {tuser, tlast, tdata}
    output reg  [255:0] m_axis_tdata,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    output reg          m_axis_tlast,
    output reg  [1:0]   m_axis_tuser,
    output reg          credit_return
);

    localparam [4:0] LAST = DEPTH - 1;
    localparam [4:0] FULL = DEPTH;

    reg  [4:0] write_pointer;
    reg  [4:0] read_pointer;
    reg  [4:0] count;
    wire [258:0] entries [0:DEPTH-1];

    wire empty = count == 5'd0;
    wire out_load = ~empty & (~m_axis_tvalid | m_axis_tready);

    // m_axis_tready arrives late in the cycle, so the next count and read
    // pointer are formed from registers alone and it only selects among them.
    wire [4:0] count_up = count + 5'd1;
    wire [4:0] count_down = count - 5'd1;
    wire [4:0] read_next = (read_pointer == LAST) ? 5'd0 : read_pointer + 5'd1;

    // ENTRIES
    genvar slot;

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            wire        entry_clk;
            reg [258:0] beat;

            aps_clock_gate u_gate (
                .clk         (clk),
                .enable      (write & (write_pointer == slot)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                beat <= write_beat;
            end

            assign entries[slot] = beat;
        end
    endgenerate

    // POINTERS
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            count <= 5'd0;
        end else begin
            if (write) begin
                write_pointer <= (write_pointer == LAST) ? 5'd0 : write_pointer + 5'd1;
            end
            if (out_load) begin
                read_pointer <= read_next;
            end
            if (write & ~out_load) begin
                count <= count_up;
            end else if (~write & out_load) begin
                count <= count_down;
            end
        end
    end

    // OUTPUT REGISTER
    wire [258:0] head = entries[read_pointer];
    wire         out_clk;

    aps_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        m_axis_tdata <= head[255:0];
    end

    always @(posedge clk) begin
        if (reset | pin_reset) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
            m_axis_tuser <= 2'b00;
            credit_return <= 1'b0;
        end else begin
            m_axis_tvalid <= out_load | (m_axis_tvalid & ~m_axis_tready);
            if (out_load) begin
                m_axis_tlast <= head[256];
                m_axis_tuser <= head[258:257];
            end
            credit_return <= m_axis_tvalid & m_axis_tready;
        end
    end

    // ASSERTIONS
    never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        write |-> count < FULL);

endmodule
