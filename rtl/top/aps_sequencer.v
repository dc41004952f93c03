// Pulse sequencer: framing, walk lag, tail issue, output credit and the control of each word.
module aps_sequencer #(
    parameter CREDITS = 20
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    // head of the input
    input  wire        head_valid,
    input  wire        head_last,
    input  wire [1:0]  head_user,
    output wire        head_take,

    // shadow registers
    input  wire [4:0]  cfg_swath_last_block,
    input  wire [11:0] cfg_walk,
    input  wire [7:0]  cfg_loop_kp,
    input  wire [7:0]  cfg_loop_ki,
    input  wire [15:0] cfg_corr_threshold,
    output wire        cfg_write,
    output wire [3:0]  error_set,

    // filter schedule of the input pulse
    output wire        pulse_start,
    output wire        pulse_origin,
    input  wire        sched_dump,
    input  wire [35:0] sched_pulse,

    // window registers of the crossbar
    output wire        beat_load,
    output wire        beat_pad,

    // issued word, edge 1
    output reg         word_valid,
    output reg         word_first,
    output reg         word_low_current,
    output reg         word_low_zero,
    output reg         word_high_zero,
    output reg  [2:0]  word_rotate,
    output wire [35:0] word_pulse,
    output reg         word_dump,
    output reg         word_last,

    // tracker events, edge 1
    output reg         block_done,
    output reg  [4:0]  block_done_index,
    output reg         block_done_parity,
    output reg         block_done_usable,
    output reg         advance,
    output reg  [4:0]  advance_block,
    output reg         advance_parity,
    output reg  [7:0]  advance_kp,
    output reg  [7:0]  advance_ki,
    output reg         threshold_load,
    output reg         threshold_parity,
    output reg  [15:0] threshold_value,

    // header, edge 1
    output reg         header_take,
    output reg  [4:0]  header_last_block,

    // output credit
    input  wire        credit_return
);

    localparam [5:0] CREDIT_LIMIT = CREDITS;

    // INPUT PULSE
    reg        input_open;
    reg        input_pad;          // tlast came early, zero beats follow
    reg        input_drop;         // the pulse is full, beats are dropped up to tlast
    reg [8:0]  lag_left;           // lag beats still to come
    reg [8:0]  beats_left;
    reg        word0_wait;         // word 0 of the input pulse is not issued yet
    reg [4:0]  input_last_block;
    reg [8:0]  input_lag;
    reg [2:0]  input_rotate;
    reg [7:0]  input_kp;
    reg [7:0]  input_ki;
    reg [15:0] input_threshold;
    reg        input_parity;
    reg        input_usable;       // the previous pulse has the same swath

    // ISSUING PULSE
    reg [8:0]  issue_word;
    reg [9:0]  tail_left;
    reg        tail_word0;         // the tail is a whole pulse, still in the input context
    reg        tail_first;         // the next tail word holds the last beat
    reg [4:0]  issue_last_block;
    reg        issue_parity;
    reg        issue_dump;

    // HISTORY
    reg        seen_pulse;
    reg [4:0]  previous_last_block;
    reg [4:0]  credits;
    reg        credit_return_spine;
    reg [1:0]  dump_history;       // dump words issued one and two cycles ago

    // PULSE START
    // A walk of N or more is replaced by N - 1 for the pulse.
    wire [4:0]  start_last_block = cfg_swath_last_block;
    wire        walk_over = cfg_walk[11:7] > start_last_block;
    wire [11:0] start_walk = walk_over ? {start_last_block, 7'h7f} : cfg_walk;

    assign pulse_origin = ~seen_pulse | (start_last_block != previous_last_block);

    // OFFERS
    wire head_config = head_valid & head_user[1];
    wire head_sample = head_valid & ~head_user[1];
    wire offer_start = head_sample & ~input_open & ~input_drop & head_user[0];
    wire offer_stray = head_sample & ~input_open & ~input_drop & ~head_user[0];
    wire offer_open = head_sample & input_open & ~input_pad;
    wire offer_pad = input_pad;
    wire offer_beat = offer_start | offer_open | offer_pad;

    wire take_config = head_config & ~input_pad;
    wire take_drop = head_sample & input_drop;

    wire beat_lag = offer_start | (lag_left != 9'd0);
    wire beat_last = ~offer_start & (beats_left == 9'd1);
    wire beat_word0 = ~beat_lag & word0_wait;

    // TAIL
    // A tail word goes out in every slot that no newer word takes, if its credit is there.
    // Word 0 of a dump pulse takes three credits (its two header beats) and waits until
    // no dump word went out in the two cycles before, whose beats would meet the header
    // beats in the gather.
    wire tail_pending = tail_left != 10'd0;
    wire tail_single = tail_left == 10'd1;
    wire tail_dump = tail_word0 ? sched_dump : issue_dump;
    wire credit_one = credits != 5'd0;
    wire credit_header = (credits >= 5'd3) & ~|dump_history;
    wire tail_credit = ~tail_dump | (tail_word0 ? credit_header : credit_one);
    wire tail_issue = tail_pending & tail_credit;

    // BEAT
    // A lag beat carries a tail word out with it. The last beat of a pulse may only
    // close it when at most the tail word of its own slot was left.
    wire word_credit = ~sched_dump | (beat_word0 ? credit_header : credit_one);
    wire lag_go = ~tail_pending | (tail_issue & (~beat_last | tail_single));
    wire beat_go = beat_lag ? lag_go : ~tail_pending & word_credit;
    wire take_beat = offer_beat & beat_go;
    wire normal_issue = take_beat & ~beat_lag;
    wire issue = normal_issue | tail_issue;
    wire issue_first = normal_issue ? beat_word0 : tail_word0;

    assign head_take = ((offer_start | offer_open) & beat_go) | take_config | take_drop | offer_stray;
    assign cfg_write = take_config & ~input_open & ~input_drop;
    assign pulse_start = take_beat & offer_start;
    assign beat_load = take_beat;
    assign beat_pad = offer_pad;

    // ERRORS
    assign error_set[0] = take_config & (input_open | input_drop);
    assign error_set[1] = take_beat & ~offer_pad & (head_last ^ beat_last);
    assign error_set[2] = offer_stray;
    assign error_set[3] = pulse_start & walk_over;

    // CONTEXT OF THE ISSUED WORD
    wire [4:0] context_last_block = issue_first ? input_last_block : issue_last_block;
    wire       context_parity = issue_first ? input_parity : issue_parity;
    wire       context_dump = issue_first ? sched_dump : issue_dump;
    wire [8:0] context_word = issue_first ? 9'd0 : issue_word;
    wire [4:0] context_block = context_word[8:4];
    wire       context_final_block = context_block == context_last_block;
    wire [1:0] credit_take = (issue & context_dump) ? (issue_first ? 2'd3 : 2'd1) : 2'd0;

    // ISSUED WORD
    always @(posedge clk) begin
        if (reset) begin
            word_valid <= 1'b0;
            word_first <= 1'b0;
            word_dump <= 1'b0;
            word_last <= 1'b0;
            block_done <= 1'b0;
            advance <= 1'b0;
            threshold_load <= 1'b0;
            header_take <= 1'b0;
        end else begin
            word_valid <= issue;
            word_first <= issue & issue_first;
            word_dump <= issue & context_dump;
            word_last <= issue & (context_word == {context_last_block, 4'hf});
            block_done <= issue & (context_word[3:0] == 4'hf);
            advance <= issue & (context_word[3:0] == 4'h0);
            threshold_load <= issue & issue_first;
            header_take <= issue & issue_first & context_dump;
        end
    end

    // The first tail word takes its lower beat from the register that holds the
    // pulse's last beat, which has moved on if a new beat comes in the same slot.
    always @(posedge clk) begin
        if (issue) begin
            word_low_current <= tail_issue & tail_first & ~take_beat;
            word_low_zero <= tail_issue & ~tail_first;
            word_high_zero <= tail_issue;
            block_done_index <= context_block;
            advance_block <= context_final_block ? 5'd0 : context_block + 5'd1;
            advance_parity <= context_parity ^ context_final_block;
        end
    end

    // PULSE FIELDS
    // These are held from word 0 to the end of the pulse. They take the input pulse's
    // context when word 0 is issued, which is the context of every later word too, so
    // the pulse needs no copy of it for its later words.
    reg [3:0]  pulse_flags;
    reg [31:0] pulse_coef;
    wire       pulse_clk;

    aps_clock_gate u_pulse_gate (
        .clk         (clk),
        .enable      ((issue & issue_first) | reset),
        .test_enable (scan_en),
        .gated_clk   (pulse_clk)
    );

    always @(posedge pulse_clk) begin
        if (reset) begin
            pulse_flags <= 4'd0;
        end else begin
            pulse_flags <= sched_pulse[3:0];
        end
    end

    always @(posedge pulse_clk) begin
        if (issue & issue_first) begin
            pulse_coef <= sched_pulse[35:4];
            word_rotate <= input_rotate;
            block_done_parity <= input_parity;
            block_done_usable <= input_usable;
            advance_kp <= input_kp;
            advance_ki <= input_ki;
            threshold_parity <= input_parity;
            threshold_value <= input_threshold;
            header_last_block <= input_last_block;
        end
    end

    assign word_pulse = {pulse_coef, pulse_flags};

    // FRAMING
    always @(posedge clk) begin
        if (reset) begin
            input_open <= 1'b0;
            input_pad <= 1'b0;
            input_drop <= 1'b0;
            lag_left <= 9'd0;
            beats_left <= 9'd0;
            word0_wait <= 1'b0;
            seen_pulse <= 1'b0;
            previous_last_block <= 5'd0;
        end else begin
            if (issue & issue_first) begin
                word0_wait <= 1'b0;
            end
            if (pulse_start) begin
                input_open <= 1'b1;
                input_pad <= head_last;
                lag_left <= start_walk[11:3];
                beats_left <= {start_last_block, 4'hf};
                word0_wait <= 1'b1;
                seen_pulse <= 1'b1;
                previous_last_block <= start_last_block;
            end else if (take_beat) begin
                if (lag_left != 9'd0) begin
                    lag_left <= lag_left - 9'd1;
                end
                beats_left <= beats_left - 9'd1;
                if (beat_last) begin
                    input_open <= 1'b0;
                    input_pad <= 1'b0;
                    input_drop <= offer_open & ~head_last;
                end else if (offer_open & head_last) begin
                    input_pad <= 1'b1;
                end
            end
            if (take_drop & head_last) begin
                input_drop <= 1'b0;
            end
        end
    end

    // INPUT CONTEXT
    wire input_clk;

    aps_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (pulse_start | reset),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        if (reset) begin
            input_parity <= 1'b1;
            input_usable <= 1'b0;
        end else begin
            input_parity <= ~input_parity;
            input_usable <= seen_pulse & (start_last_block == previous_last_block);
        end
    end

    always @(posedge input_clk) begin
        if (pulse_start) begin
            input_last_block <= start_last_block;
            input_lag <= start_walk[11:3];
            input_rotate <= start_walk[2:0];
            input_kp <= cfg_loop_kp;
            input_ki <= cfg_loop_ki;
            input_threshold <= cfg_corr_threshold;
        end
    end

    // TAIL AND ISSUE COUNT
    always @(posedge clk) begin
        if (reset) begin
            tail_left <= 10'd0;
            tail_word0 <= 1'b0;
            tail_first <= 1'b0;
            issue_word <= 9'd0;
            issue_parity <= 1'b0;
            issue_dump <= 1'b0;
        end else begin
            if (tail_issue) begin
                tail_left <= tail_left - 10'd1;
                tail_word0 <= 1'b0;
                tail_first <= 1'b0;
            end
            if (take_beat & beat_last) begin
                tail_left <= {1'b0, input_lag} + 10'd1;
                tail_word0 <= beat_lag;
                tail_first <= 1'b1;
            end
            if (issue) begin
                issue_word <= context_word + 9'd1;
            end
            if (issue & issue_first) begin
                issue_parity <= input_parity;
                issue_dump <= sched_dump;
            end
        end
    end

    always @(posedge pulse_clk) begin
        if (issue & issue_first) begin
            issue_last_block <= input_last_block;
        end
    end

    // CREDIT
    // The return comes from the FIFO at the far end of the spine through one more register.
    always @(posedge clk) begin
        if (reset) begin
            credits <= CREDIT_LIMIT[4:0];
            credit_return_spine <= 1'b0;
            dump_history <= 2'b00;
        end else begin
            credits <= credits - {3'd0, credit_take} + {4'd0, credit_return_spine};
            credit_return_spine <= credit_return;
            dump_history <= {dump_history[0], issue & context_dump};
        end
    end

    // ASSERTIONS
    credit_never_negative: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        credits >= {3'd0, credit_take});

    credit_never_above_depth: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        credits + {4'd0, credit_return_spine} <= CREDIT_LIMIT);

    tail_blocks_new_words: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        normal_issue |-> ~tail_pending);

    tail_at_most_one_pulse: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        take_beat & beat_last |-> ~tail_pending | (tail_issue & tail_single));

    tail_ends_with_last_word: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        tail_issue & tail_single |-> context_word == {context_last_block, 4'hf});

    words_within_pulse: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        issue & ~issue_first |-> issue_word <= {issue_last_block, 4'hf});

endmodule
