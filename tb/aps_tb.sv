// Self-checking top-level testbench of the presummer, driven by the case files.
`timescale 1ns/1ps

module aps_tb;

  // LIMITS
  localparam int DEPTH = 1 << 18;          // lines of one case file
  localparam int MAX_RESETS = 64;
  localparam int INIT_RESET_CYCLES = 16;
  localparam int PAUSE_CYCLES = 8;         // source quiet ahead of a reset in mid-traffic
  localparam int DRAIN_CYCLES = 400;
  localparam int STALL_LIMIT = 3000;
  localparam int PRINT_LIMIT = 20;
  localparam int SCAN_IDLE_CYCLES = 2;     // between the first reset and the scan reset
  localparam int SCAN_LEAD_CYCLES = 6;     // reset edges before scan_en rises
  localparam int SCAN_CYCLES = 8;
  localparam logic [19:0] NONE = 20'hFFFFF;
  localparam int LANES = 8;
  localparam int TOP_CLOCK_GATES = 227;    // clock gate wrappers in the top's own logic
  localparam int SLICE_CLOCK_GATES = 8;    // and in each slice
  localparam int BLOCK_BEATS = 16;         // input beats of one 128-bin block
  localparam int JOIN_RESET_CYCLES = 16;   // between two cases of one run

  localparam logic [3:0] REC_END = 4'h0;
  localparam logic [3:0] REC_BEAT = 4'h1;
  localparam logic [3:0] REC_STATUS = 4'h2;
  localparam logic [3:0] REC_STALLS = 4'h4;
  localparam logic [3:0] REC_RESET = 4'h5;

  // PORTS
  logic clk = 1'b0;
  logic rst_n;
  logic [255:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic [1:0] s_axis_tuser;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready;
  wire m_axis_tlast;
  wire [1:0] m_axis_tuser;
  logic scan_en;
  logic [35:0] scan_in;
  wire [3:0] status_error;
  wire status_corr_valid;
  wire [4:0] status_corr_block;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] scan_out;                    // not observed in function mode
  /* verilator lint_on UNUSEDSIGNAL */

  aps dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .status_error      (status_error),
    .status_corr_valid (status_corr_valid),
    .status_corr_block (status_corr_block)
  );

  // CASE FILES
  logic [263:0] in_mem [DEPTH];
  logic [263:0] out_mem [DEPTH];
  logic [263:0] bank_mem [DEPTH];
  logic [263:0] loop_mem [DEPTH];
  int accept_edge [DEPTH];                 // by input beat index

  int out_reset_at [MAX_RESETS];
  int bank_reset_at [MAX_RESETS];
  int loop_reset_at [MAX_RESETS];
  int reset_count;
  int check_count;
  int in_beats;
  int stall_expected;
  bit stall_given;
  bit use_bank;
  bit use_loop;

  // RUN SETTINGS
  typedef enum int {PACE_NONE, PACE_LIGHT, PACE_HEAVY} pace_t;
  typedef enum int {S_RESET, S_SCAN, S_RUN, S_PAUSE, S_CHECK, S_DRAIN} phase_t;

  string test_name;
  string case_name;
  string case_dir;
  string case_names [$];
  int seed;
  real period_ns;
  pace_t source_pace;
  pace_t sink_pace;
  bit workload;
  bit falling_walk;
  bit mid_traffic;
  bit scan_pending;
  bit scan_planned;
  bit scan_reset;
  int unsigned rng;
  int watchdog_cycles;

  // STATE
  int cycle;
  phase_t phase;
  int failures;
  bit released;
  bit finished;

  int reset_length;
  int reset_start;
  int reset_edges;
  int reset_index;
  int check_index;
  int pause_left;
  int drain_count;
  int last_progress;
  int scan_step;
  bit shifting;

  int in_ptr;
  int in_beat;
  bit offering;
  bit in_xfer;
  bit streaming;
  int source_idle;
  int accepted_samples;
  int offered_samples;
  int stall_cycles;

  int out_ptr;
  int bank_ptr;
  int loop_ptr;
  int out_taken;
  bit out_xfer;
  bit out_hold;
  logic [258:0] out_prev_beat;
  int sink_low;
  int throttle_left;
  int throttle_period;
  int strobes;

  int bank_latency_max;
  int bank_spread_max;
  int lane_latency_max [8];   // from the completing beat, per output lane
  int bank_samples;
  int loop_latency_max;
  int loop_samples;

  // MODEL PROBES
  int unsigned gate_seen [$];              // rising edges of each gated clock so far
  int regfile_lane [$];
  int unsigned regfile_seen [$];
  bit regfiles_counted;
  bit gates_counted;
  int store_writes;

  // PULSE FRAMING
  int shadow_blocks;
  bit pulse_open;
  bit pulse_dropping;
  int pulse_beats;
  int pulse_blocks;
  int store_expected [$];                  // blocks still to be written, in order

  // HELPERS
  let marker(record) = record[263:260];

  function automatic int unsigned draw();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int draw_range(int low, int high);
    return low + int'(draw() % $unsigned(high - low + 1));
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("FAIL cycle %0d: %s", cycle, message);
    else if (failures == PRINT_LIMIT + 1)
      $display("FAIL further failures not printed");
  endtask

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // The slice whose instance path holds u_slice_K, or -1.
  function automatic int slice_of(string path);
    int digit;
    for (int i = 0; i + 8 < path.len(); i++) begin
      digit = int'(path.getc(i + 8)) - 48;
      if (path.substr(i, i + 7) == "u_slice_" && digit >= 0 && digit < LANES)
        return digit;
    end
    return -1;
  endfunction

  // LOADING
  // The cases of a run are joined into one stream with a reset between them. The beat indices
  // in a later case's bank and loop files count from that case's own first beat, so they are
  // moved on by the input beats that come before it.
  task automatic load_cases();
    string stem;
    int index;
    int resets;
    int statuses;
    int in_end;
    int out_end;
    int bank_end;
    int loop_end;
    int beat_offset;
    logic [263:0] join_reset;

    for (int i = 0; i < DEPTH; i++) begin
      in_mem[i] = '0;
      out_mem[i] = '0;
      bank_mem[i] = '0;
      loop_mem[i] = '0;
      accept_edge[i] = 0;
    end

    in_end = 0;
    out_end = 0;
    bank_end = 0;
    loop_end = 0;
    beat_offset = 0;
    join_reset = {REC_RESET, 244'd0, 16'(JOIN_RESET_CYCLES)};
    foreach (case_names[c]) begin
      stem = {case_dir, "/", case_names[c]};
      if (!file_exists({stem, ".in.hex"})) begin
        fail({"missing ", stem, ".in.hex"});
        return;
      end
      if (!file_exists({stem, ".out.hex"})) begin
        fail({"missing ", stem, ".out.hex"});
        return;
      end
      if (c == 0) begin
        use_bank = file_exists({stem, ".bank.hex"});
        use_loop = file_exists({stem, ".loop.hex"});
      end
      else if (file_exists({stem, ".bank.hex"}) != use_bank || file_exists({stem, ".loop.hex"}) != use_loop) begin
        fail({stem, " has other latency files than ", case_names[0]});
        return;
      end
      if (workload && !use_bank)
        fail({"missing ", stem, ".bank.hex"});
      if (workload && !use_loop)
        fail({"missing ", stem, ".loop.hex"});

      if (c > 0) begin
        if (in_end >= DEPTH - 1 || out_end >= DEPTH - 1 || bank_end >= DEPTH - 1 || loop_end >= DEPTH - 1) begin
          fail({"no room to join ", stem});
          return;
        end
        in_mem[in_end] = join_reset;
        out_mem[out_end] = join_reset;
        in_end++;
        out_end++;
        if (use_bank) begin
          bank_mem[bank_end] = join_reset;
          bank_end++;
        end
        if (use_loop) begin
          loop_mem[loop_end] = join_reset;
          loop_end++;
        end
      end

      $readmemh({stem, ".in.hex"}, in_mem, in_end);
      $readmemh({stem, ".out.hex"}, out_mem, out_end);
      if (use_bank)
        $readmemh({stem, ".bank.hex"}, bank_mem, bank_end);
      if (use_loop)
        $readmemh({stem, ".loop.hex"}, loop_mem, loop_end);

      // Ends and beat indices
      while (bank_end < DEPTH - 1 && marker(bank_mem[bank_end]) !== REC_END) begin
        if (marker(bank_mem[bank_end]) == REC_BEAT) begin
          if (bank_mem[bank_end][39:20] != NONE)
            bank_mem[bank_end][39:20] += 20'(beat_offset);
          if (bank_mem[bank_end][19:0] != NONE)
            bank_mem[bank_end][19:0] += 20'(beat_offset);
        end
        bank_end++;
      end
      while (loop_end < DEPTH - 1 && marker(loop_mem[loop_end]) !== REC_END) begin
        if (marker(loop_mem[loop_end]) == REC_BEAT && loop_mem[loop_end][19:0] != NONE)
          loop_mem[loop_end][19:0] += 20'(beat_offset);
        loop_end++;
      end
      while (in_end < DEPTH - 1 && marker(in_mem[in_end]) !== REC_END) begin
        if (marker(in_mem[in_end]) == REC_BEAT)
          beat_offset++;
        in_end++;
      end
      while (out_end < DEPTH - 1 && marker(out_mem[out_end]) !== REC_END)
        out_end++;
    end

    // Input records
    index = 0;
    in_beats = 0;
    reset_count = 0;
    check_count = 0;
    watchdog_cycles = 5000;
    while (index < DEPTH && marker(in_mem[index]) != REC_END) begin
      if ($isunknown(in_mem[index]))
        fail($sformatf("in.hex line %0d unreadable", index));
      else if (marker(in_mem[index]) == REC_BEAT && !in_mem[index][259])
        in_beats++;
      else if (marker(in_mem[index]) == REC_STATUS) begin
        check_count++;
        watchdog_cycles += DRAIN_CYCLES;
      end
      else if (marker(in_mem[index]) == REC_RESET && in_mem[index][15:0] < 16)
        fail($sformatf("in.hex record %0d: reset shorter than 16 cycles", index));
      else if (marker(in_mem[index]) == REC_RESET && in_mem[index][15:0] >= 16) begin
        reset_count++;
        watchdog_cycles += int'(in_mem[index][15:0]) + PAUSE_CYCLES + DRAIN_CYCLES;
      end
      else
        fail($sformatf("in.hex record %0d not understood", index));
      index++;
    end
    if (index == DEPTH)
      fail("in.hex has no end record");
    if (reset_count > MAX_RESETS)
      fail("too many resets in in.hex");
    watchdog_cycles += 16 * in_beats;

    // Expected stream
    index = 0;
    resets = 0;
    statuses = 0;
    stall_given = 0;
    stall_expected = 0;
    while (index < DEPTH && marker(out_mem[index]) != REC_END) begin
      if ($isunknown(out_mem[index]))
        fail($sformatf("out.hex line %0d unreadable", index));
      else if (marker(out_mem[index]) == REC_RESET) begin
        if (resets < MAX_RESETS)
          out_reset_at[resets] = index;
        resets++;
      end
      else if (marker(out_mem[index]) == REC_BEAT)
        watchdog_cycles += 16;
      else if (marker(out_mem[index]) == REC_STATUS)
        statuses++;
      else if (marker(out_mem[index]) == REC_STALLS) begin
        stall_given = 1;
        stall_expected = int'(out_mem[index][19:0]);
      end
      else if (marker(out_mem[index]) != REC_BEAT && marker(out_mem[index]) != REC_STATUS)
        fail($sformatf("out.hex record %0d not understood", index));
      index++;
    end
    if (index == DEPTH)
      fail("out.hex has no end record");
    if (resets != reset_count)
      fail($sformatf("out.hex has %0d resets, in.hex %0d", resets, reset_count));
    if (statuses != reset_count + check_count + 1)
      fail($sformatf("out.hex has %0d status records, in.hex asks for %0d", statuses, reset_count + check_count + 1));

    // Latency sources
    if (use_bank) begin
      index = 0;
      resets = 0;
      while (index < DEPTH && marker(bank_mem[index]) != REC_END) begin
        if (marker(bank_mem[index]) == REC_RESET) begin
          if (resets < MAX_RESETS)
            bank_reset_at[resets] = index;
          resets++;
        end
        else if (marker(bank_mem[index]) != REC_BEAT || $isunknown(bank_mem[index]))
          fail($sformatf("bank.hex record %0d not understood", index));
        index++;
      end
      if (index == DEPTH || resets != reset_count)
        fail("bank.hex does not match in.hex");
    end

    if (use_loop) begin
      index = 0;
      resets = 0;
      while (index < DEPTH && marker(loop_mem[index]) != REC_END) begin
        if (marker(loop_mem[index]) == REC_RESET) begin
          if (resets < MAX_RESETS)
            loop_reset_at[resets] = index;
          resets++;
        end
        else if (marker(loop_mem[index]) != REC_BEAT || $isunknown(loop_mem[index]))
          fail($sformatf("loop.hex record %0d not understood", index));
        index++;
      end
      if (index == DEPTH || resets != reset_count)
        fail("loop.hex does not match in.hex");
    end
  endtask

  // PACING
  function automatic int source_gap();
    case (source_pace)
      PACE_LIGHT:
        return (draw() % 16 == 0) ? draw_range(1, 3) : 0;
      PACE_HEAVY: begin
        if (draw() % 32 == 0)
          return draw_range(20, 120);
        return (draw() % 4 == 0) ? draw_range(1, 4) : 0;
      end
      default:
        return 0;
    endcase
  endfunction

  function automatic int sink_gap(bit header);
    case (sink_pace)
      PACE_LIGHT:
        return (draw() % 32 == 0) ? draw_range(1, 8) : 0;
      PACE_HEAVY: begin
        if (header && draw() % 3 == 0)
          return draw_range(1, 60);
        if (draw() % 256 == 0)
          return draw_range(30, 300);
        return (draw() % 16 == 0) ? draw_range(1, 4) : 0;
      end
      default:
        return 0;
    endcase
  endfunction

  // Long stretches of a slow sink keep the output FIFO at its credit limit, so
  // the ingress stalls and resumes on almost every beat, configuration beats too.
  task automatic start_throttle();
    case (sink_pace)
      PACE_LIGHT:
        if (draw() % 384 == 0) begin
          throttle_left = draw_range(100, 400);
          throttle_period = draw_range(2, 4);
        end
      PACE_HEAVY:
        if (draw() % 512 == 0) begin
          throttle_left = draw_range(100, 600);
          throttle_period = draw_range(2, 5);
        end
      default: ;
    endcase
  endtask

  // POINTER MOVES
  function automatic void skip_stall_records();
    while (out_ptr < DEPTH - 1 && marker(out_mem[out_ptr]) == REC_STALLS)
      out_ptr++;
  endfunction

  function automatic bit segment_done();
    bit done;
    done = marker(out_mem[out_ptr]) != REC_BEAT;
    if (use_loop && marker(loop_mem[loop_ptr]) == REC_BEAT)
      done = 0;
    return done;
  endfunction

  function automatic int status_before(int index);
    while (index > 0 && marker(out_mem[index - 1]) == REC_STALLS)
      index--;
    if (index == 0 || marker(out_mem[index - 1]) != REC_STATUS)
      return -1;
    return index - 1;
  endfunction

  task automatic check_status(int index, string where);
    if (index < 0 || marker(out_mem[index]) != REC_STATUS) begin
      fail({"no status record ", where});
      return;
    end
    if (status_error !== out_mem[index][3:0])
      fail($sformatf("status_error %s: expected %h seen %h", where, out_mem[index][3:0], status_error));
  endtask

  // BEAT CHECKS
  task automatic check_new_beat();
    logic [263:0] expected;
    logic [39:0] source;
    int lane;
    int earliest;
    int completing;
    int latency;
    int latency_low;
    int latency_high;
    bit lane_seen;

    expected = out_mem[out_ptr];
    if (marker(expected) != REC_BEAT) begin
      fail($sformatf("out beat %0d: extra beat, tuser %b tlast %b", out_taken, m_axis_tuser, m_axis_tlast));
      return;
    end

    if (m_axis_tuser !== expected[258:257] || m_axis_tlast !== expected[256])
      fail($sformatf("out beat %0d: expected tuser %b tlast %b seen tuser %b tlast %b",
                     out_taken, expected[258:257], expected[256], m_axis_tuser, m_axis_tlast));
    if (m_axis_tdata !== expected[255:0]) begin
      lane = 0;
      while (lane < 7 && m_axis_tdata[32*lane +: 32] === expected[32*lane +: 32])
        lane++;
      fail($sformatf("out beat %0d: lane %0d expected %h seen %h",
                     out_taken, lane, expected[32*lane +: 32], m_axis_tdata[32*lane +: 32]));
    end

    // Bank latency
    if (!use_bank || expected[258])
      return;
    if (marker(bank_mem[bank_ptr]) != REC_BEAT) begin
      fail($sformatf("out beat %0d: no bank record", out_taken));
      return;
    end
    source = bank_mem[bank_ptr][39:0];
    earliest = int'(source[39:20]);
    completing = int'(source[19:0]);
    if (source[39:20] != NONE) begin
      if (earliest >= in_beat)
        fail($sformatf("out beat %0d: appeared before input beat %0d", out_taken, earliest));
      else begin
        latency = cycle - accept_edge[earliest] - 5;
        if (latency > bank_latency_max || bank_samples == 0)
          bank_latency_max = latency;
        bank_samples++;
      end
    end
    if (source[19:0] != NONE && completing < in_beat) begin
      // A lane counts only where its sample matched. All lanes of the word
      // leave in this beat, so their latencies from the completing beat agree.
      latency_low = 0;
      latency_high = 0;
      lane_seen = 0;
      for (int k = 0; k < 8; k++) begin
        if (m_axis_tdata[32*k +: 32] === expected[32*k +: 32]) begin
          latency = cycle - accept_edge[completing] - 5;
          if (latency > lane_latency_max[k])
            lane_latency_max[k] = latency;
          if (!lane_seen || latency < latency_low)
            latency_low = latency;
          if (!lane_seen || latency > latency_high)
            latency_high = latency;
          lane_seen = 1;
        end
      end
      if (latency_high - latency_low > bank_spread_max)
        bank_spread_max = latency_high - latency_low;
    end
  endtask

  task automatic check_strobe();
    logic [24:0] expected;
    int completing;
    int latency;

    strobes++;
    if (!use_loop)
      return;
    if (marker(loop_mem[loop_ptr]) != REC_BEAT) begin
      fail($sformatf("strobe %0d: extra, block %0d", strobes - 1, status_corr_block));
      return;
    end
    expected = loop_mem[loop_ptr][24:0];
    loop_ptr++;
    if (status_corr_block !== expected[24:20])
      fail($sformatf("strobe %0d: expected block %0d seen %0d", strobes - 1, expected[24:20], status_corr_block));
    if (expected[19:0] == NONE)
      return;
    completing = int'(expected[19:0]);
    if (completing >= in_beat) begin
      fail($sformatf("strobe %0d: appeared before input beat %0d", strobes - 1, completing));
      return;
    end
    latency = cycle - accept_edge[completing];
    if (latency > loop_latency_max || loop_samples == 0)
      loop_latency_max = latency;
    loop_samples++;
  endtask

  // CENSUS
  // Every clock gate and register file enrols with its instance path, so one that is simulated
  // by another model shows here as a count that is short. The clock gates are counted when
  // scan_en first rises, since only the reset run judges them, and the netlist runs that give
  // the power activity simulate their gates by other models.
  task automatic count_regfiles();
    int regfiles [LANES];
    int lane;

    foreach (regfiles[k]) regfiles[k] = 0;
    foreach (model_probes::regfile_name[i]) begin
      lane = slice_of(model_probes::regfile_name[i]);
      regfile_lane.push_back(lane);
      regfile_seen.push_back(model_probes::regfile_writes[i]);
      if (lane < 0)
        fail({"register file outside the slices: ", model_probes::regfile_name[i]});
      else
        regfiles[lane]++;
    end
    for (int k = 0; k < LANES; k++)
      if (regfiles[k] != 1)
        fail($sformatf("%0d correlation stores enrolled in slice %0d", regfiles[k], k));
    regfiles_counted = 1;
  endtask

  task automatic count_clock_gates();
    int top_gates;
    int slice_gates [LANES];
    int slice;

    top_gates = 0;
    foreach (slice_gates[k]) slice_gates[k] = 0;
    foreach (model_probes::gate_name[i]) begin
      slice = slice_of(model_probes::gate_name[i]);
      gate_seen.push_back(model_probes::gate_rises[i]);
      if (slice < 0)
        top_gates++;
      else
        slice_gates[slice]++;
    end
    if (top_gates != TOP_CLOCK_GATES)
      fail($sformatf("%0d clock gates enrolled at the top, the design has %0d", top_gates, TOP_CLOCK_GATES));
    for (int k = 0; k < LANES; k++)
      if (slice_gates[k] != SLICE_CLOCK_GATES)
        fail($sformatf("%0d clock gates enrolled in slice %0d, the design has %0d", slice_gates[k], k, SLICE_CLOCK_GATES));
    gates_counted = 1;
  endtask

  // CLOCK GATES IN SCAN SHIFT
  // With scan_en high during the low phase before an edge, every gated clock rises exactly
  // once at that edge, whatever the gate's functional enable.
  task automatic check_clock_gates();
    int unsigned rises;

    foreach (gate_seen[i]) begin
      rises = model_probes::gate_rises[i] - gate_seen[i];
      gate_seen[i] = model_probes::gate_rises[i];
      if (scan_en === 1'b1 && rises != 1)
        fail($sformatf("clock gate %s: %0d rising edges in a cycle with scan_en high",
                       model_probes::gate_name[i], rises));
    end
  endtask

  // CORRELATION STORE WRITES
  // Every lane writes block m of a pulse once, at address m, in the same cycle as the others,
  // and writes nothing else. Writes in reset are not judged, since a netlist shifts its chains
  // in the scan_en window of the reset run and its store then takes whatever they hold.
  task automatic check_store_writes();
    int writers;
    int other_lane;
    logic [4:0] address;
    logic [4:0] other_address;

    writers = 0;
    other_lane = -1;
    address = '0;
    other_address = '0;
    foreach (regfile_seen[i]) begin
      if (model_probes::regfile_writes[i] != regfile_seen[i]) begin
        if (writers == 0)
          address = model_probes::regfile_address[i];
        else if (model_probes::regfile_address[i] !== address && other_lane < 0) begin
          other_lane = regfile_lane[i];
          other_address = model_probes::regfile_address[i];
        end
        writers++;
      end
      regfile_seen[i] = model_probes::regfile_writes[i];
    end
    if (writers == 0 || phase == S_RESET)
      return;

    if (writers != LANES)
      fail($sformatf("correlation store written in %0d of %0d lanes, first at block %0d", writers, LANES, address));
    else if (other_lane >= 0)
      fail($sformatf("correlation stores written at block %0d and, in lane %0d, at block %0d", address, other_lane, other_address));
    else if (store_expected.size() == 0)
      fail($sformatf("extra correlation store write at block %0d", address));
    else if (address !== 5'(store_expected[0]))
      fail($sformatf("correlation store written at block %0d, expected block %0d", address, store_expected[0]));
    else begin
      void'(store_expected.pop_front());
      store_writes++;
    end
  endtask

  // The beat accepted at the edge just passed, framed as the specification frames pulses. A
  // pulse of B blocks, however it ends, is processed as B blocks.
  task automatic follow_pulse();
    logic [31:0] word;

    if (s_axis_tuser[1]) begin
      if (pulse_open || pulse_dropping)
        return;
      for (int k = 0; k < LANES; k++) begin
        word = s_axis_tdata[32*k +: 32];
        if (word[31] && word[23:16] == 8'h00)
          shadow_blocks = word[5:0] < 2 ? 2 : word[5:0] > 32 ? 32 : int'(word[5:0]);
      end
      return;
    end
    if (pulse_dropping) begin
      pulse_dropping = !s_axis_tlast;
      return;
    end
    if (!pulse_open) begin
      if (!s_axis_tuser[0])
        return;
      pulse_open = 1;
      pulse_beats = 0;
      pulse_blocks = shadow_blocks;
      for (int m = 0; m < pulse_blocks; m++)
        store_expected.push_back(m);
    end
    pulse_beats++;
    if (pulse_beats == BLOCK_BEATS * pulse_blocks) begin
      pulse_open = 0;
      pulse_dropping = !s_axis_tlast;
    end
    else if (s_axis_tlast)
      pulse_open = 0;
  endtask

  // RESET ENTRY
  task automatic start_reset(int length, bit request);
    rst_n = 1'b0;
    reset_length = length;
    reset_start = cycle;
    reset_edges = 0;
    phase = S_RESET;
    offering = 0;
    streaming = 0;
    source_idle = 0;
    sink_low = 0;
    throttle_left = 0;
    throttle_period = 1;
    out_hold = 0;
    shadow_blocks = 2;
    pulse_open = 0;
    pulse_dropping = 0;
    store_expected.delete();
    if (!request)
      return;
    if (reset_index < reset_count) begin
      out_ptr = out_reset_at[reset_index] + 1;
      if (use_bank)
        bank_ptr = bank_reset_at[reset_index] + 1;
      if (use_loop)
        loop_ptr = loop_reset_at[reset_index] + 1;
      skip_stall_records();
    end
    reset_index++;
  endtask

  // FINAL REPORT
  task automatic finish_run();
    if (marker(out_mem[out_ptr]) == REC_BEAT)
      fail($sformatf("out beat %0d and later never arrived", out_taken));
    else if (marker(out_mem[out_ptr]) != REC_STATUS || marker(out_mem[out_ptr + 1]) != REC_END)
      fail("out.hex does not end with a status record");
    else
      check_status(out_ptr, "at the end");
    if (use_loop && marker(loop_mem[loop_ptr]) == REC_BEAT)
      fail($sformatf("strobe %0d and later never arrived", strobes));
    if (scan_planned && !gates_counted)
      fail("the clock gates were never checked in scan shift");
    if (store_expected.size() > 0)
      fail($sformatf("correlation store writes missing from block %0d on (%0d in all)",
                     store_expected[0], store_expected.size()));

    if (workload) begin
      $display("FIGURE lane_samples_per_cycle %0.4f",
               offered_samples == 0 ? 0.0 : real'(accepted_samples) / real'(offered_samples));
      $display("FIGURE bank_latency_cycles %0d", bank_latency_max);
      $display("FIGURE bank_latency_spread_cycles %0d", bank_spread_max);
      $display("FIGURE loop_latency_cycles %0d", loop_latency_max);
      $display("FIGURE cycles %0d", cycle);
      for (int k = 0; k < 8; k++)
        $display("NOTE lane %0d bank latency from the completing beat %0d", k, lane_latency_max[k]);
      if (offered_samples == 0 || accepted_samples < offered_samples)
        fail($sformatf("throughput %0d samples in %0d offered cycles", accepted_samples, offered_samples));
      if (bank_samples == 0)
        fail("no bank latency measured");
      else if (bank_latency_max > 14)
        fail($sformatf("bank latency %0d over 14", bank_latency_max));
      if (bank_spread_max > 0)
        fail($sformatf("bank latency spread %0d over 0", bank_spread_max));
      if (loop_samples == 0)
        fail("no loop latency measured");
      else if (loop_latency_max > 30)
        fail($sformatf("loop latency %0d over 30", loop_latency_max));
    end

    if (falling_walk) begin
      $display("FIGURE falling_walk_idle_cycles %0d", stall_cycles);
      if (!stall_given)
        fail("out.hex has no idle-cycle record");
      else if (stall_cycles != stall_expected)
        fail($sformatf("idle cycles expected %0d seen %0d", stall_expected, stall_cycles));
    end

    $display("NOTE %0d clock gates checked in scan shift, %0d correlation store writes in each lane",
             gate_seen.size(), store_writes);
    $display("RUN %s: %0d input beats, %0d output beats, %0d strobes, %0d cycles",
             test_name, in_beat, out_taken, strobes, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    finished = 1;
    $finish;
  endtask

  // ONE CYCLE
  // Everything is sampled and driven at the falling edge, so that the DUT's
  // outputs have settled after the rising edge counted in cycle.
  task automatic step();
    logic [3:0] next_marker;
    logic [258:0] beat;
    bit new_beat;

    // Edge just passed
    if (!regfiles_counted)
      count_regfiles();
    check_clock_gates();
    check_store_writes();
    if (in_xfer) begin
      follow_pulse();
      accept_edge[in_beat] = cycle;
      if (!s_axis_tuser[1])
        accepted_samples++;
      in_beat++;
      in_ptr++;
      offering = 0;
      source_idle = source_gap();
      last_progress = cycle;
    end
    if (out_xfer) begin
      if (marker(out_mem[out_ptr]) == REC_BEAT) begin
        if (!out_mem[out_ptr][258])
          bank_ptr++;
        out_ptr++;
        skip_stall_records();
      end
      out_taken++;
      last_progress = cycle;
    end
    in_xfer = 0;
    out_xfer = 0;

    // Unknown outputs
    if (released && $isunknown({s_axis_tready, m_axis_tvalid, status_error, status_corr_valid, status_corr_block}))
      fail("unknown value on s_axis_tready, m_axis_tvalid or status");

    // RESET
    if (phase == S_RESET) begin
      reset_edges = cycle - reset_start;
      scan_en = scan_reset && reset_edges >= SCAN_LEAD_CYCLES && reset_edges < SCAN_LEAD_CYCLES + SCAN_CYCLES;
      if (scan_en && !gates_counted)
        count_clock_gates();
      // A netlist's ports follow its chains while they shift, and the reset needs two edges
      // to act again once scan_en has fallen.
      shifting = scan_reset && reset_edges >= SCAN_LEAD_CYCLES && reset_edges < SCAN_LEAD_CYCLES + SCAN_CYCLES + 2;
      if (reset_edges >= 2 && !shifting) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready high in reset");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid high in reset");
        if (status_corr_valid !== 1'b0)
          fail("status_corr_valid high in reset");
      end
      if (reset_edges >= reset_length) begin
        if (status_error !== 4'h0)
          fail($sformatf("status_error %h at the end of reset", status_error));
        rst_n = 1'b1;
        released = 1;
        $asserton;
        phase = scan_pending ? S_SCAN : S_RUN;
        scan_step = 0;
        scan_reset = 0;
        last_progress = cycle;
      end
      m_axis_tready = reset_edges >= 2;
    end
    else if (phase == S_SCAN) begin
      // SCAN ENABLE IN RESET
      // A second reset holds scan_en high for a while once every level is in reset, which
      // opens every clock gate whatever its enable, and the gates' own assertions check that.
      // A netlist shifts its chains meanwhile, so the reset runs its full length after it and
      // the first beat is offered only then.
      scan_step++;
      m_axis_tready = 1'b0;
      last_progress = cycle;
      if (scan_step > SCAN_IDLE_CYCLES) begin
        scan_pending = 0;
        scan_reset = 1;
        start_reset(SCAN_LEAD_CYCLES + SCAN_CYCLES + INIT_RESET_CYCLES, 0);
      end
    end
    else begin
      // Output stream
      if (out_hold) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("out beat %0d: tvalid dropped before it was taken", out_taken));
        else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== out_prev_beat)
          fail($sformatf("out beat %0d: changed while tready was low", out_taken));
      end
      new_beat = m_axis_tvalid === 1'b1 && !out_hold;
      if (new_beat)
        check_new_beat();
      out_prev_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

      // Strobes
      if (status_corr_valid === 1'b1) begin
        check_strobe();
        last_progress = cycle;
      end

      // Sink
      if (throttle_left > 0) begin
        throttle_left--;
        m_axis_tready = throttle_left % throttle_period == 0;
      end
      else if (sink_low > 0) begin
        sink_low--;
        m_axis_tready = 1'b0;
      end
      else begin
        start_throttle();
        sink_low = sink_gap(new_beat && m_axis_tuser[1]);
        m_axis_tready = sink_low == 0;
      end
    end

    // Ahead of a reset request
    if (phase == S_PAUSE) begin
      if (mid_traffic) begin
        pause_left--;
        last_progress = cycle;
      end
      else if (segment_done())
        drain_count++;
      else
        drain_count = 0;
      if (mid_traffic ? pause_left == 0 : drain_count >= DRAIN_CYCLES) begin
        if (reset_index < reset_count)
          check_status(status_before(out_reset_at[reset_index]), $sformatf("before reset %0d", reset_index));
        start_reset(int'(in_mem[in_ptr][15:0]), 1);
        in_ptr++;
        m_axis_tready = 1'b0;
      end
    end

    // At a status check
    // The source stays quiet until every beat expected ahead of the check has left and the
    // output has then been idle for DRAIN_CYCLES, so that the errors of earlier beats have settled.
    if (phase == S_CHECK) begin
      if (marker(out_mem[out_ptr]) == REC_STATUS)
        drain_count++;
      else
        drain_count = 0;
      if (drain_count >= DRAIN_CYCLES) begin
        check_status(out_ptr, $sformatf("at check %0d", check_index));
        check_index++;
        out_ptr++;
        skip_stall_records();
        in_ptr++;
        phase = S_RUN;
        last_progress = cycle;
      end
    end

    // Source
    if (!offering && (phase == S_RUN || (phase == S_RESET && reset_edges >= 2 && !scan_pending &&
                                         !(scan_reset && reset_edges < SCAN_LEAD_CYCLES + SCAN_CYCLES + 2)))) begin
      next_marker = marker(in_mem[in_ptr]);
      if (next_marker == REC_BEAT) begin
        if (phase == S_RUN && source_idle > 0)
          source_idle--;
        else
          offering = 1;
      end
      else if (phase == S_RUN && next_marker == REC_RESET) begin
        phase = S_PAUSE;
        pause_left = PAUSE_CYCLES;
        drain_count = 0;
      end
      else if (phase == S_RUN && next_marker == REC_STATUS) begin
        phase = S_CHECK;
        drain_count = 0;
      end
      else if (phase == S_RUN && next_marker == REC_END) begin
        phase = S_DRAIN;
        drain_count = 0;
      end
    end
    if (offering) begin
      beat = in_mem[in_ptr][258:0];
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat[255:0];
      s_axis_tlast = beat[256];
      s_axis_tuser = beat[258:257];
    end
    else begin
      s_axis_tvalid = 1'b0;
      for (int k = 0; k < 8; k++)
        s_axis_tdata[32*k +: 32] = draw();
      s_axis_tlast = draw() % 2 == 1;
      s_axis_tuser = 2'(draw());
    end

    // Handshakes at the next edge
    in_xfer = s_axis_tvalid && s_axis_tready === 1'b1;
    if (in_xfer && phase == S_RESET)
      fail($sformatf("input beat %0d accepted in reset", in_beat));
    if (in_xfer)
      streaming = 1;
    if (streaming && s_axis_tvalid) begin
      if (!s_axis_tuser[1])
        offered_samples++;
      if (s_axis_tready !== 1'b1)
        stall_cycles++;
    end
    out_xfer = phase != S_RESET && m_axis_tvalid === 1'b1 && m_axis_tready;
    out_hold = phase != S_RESET && m_axis_tvalid === 1'b1 && !m_axis_tready;

    // Drain and end
    if (phase == S_DRAIN) begin
      if (segment_done())
        drain_count++;
      else
        drain_count = 0;
      if (drain_count >= DRAIN_CYCLES)
        finish_run();
    end

    // Watchdog
    if (!finished && (cycle > watchdog_cycles || cycle - last_progress > STALL_LIMIT)) begin
      fail($sformatf("watchdog: %0d of %0d input beats sent, out.hex at record %0d, loop.hex at record %0d",
                     in_beat, in_beats, out_ptr, loop_ptr));
      finish_run();
    end
  endtask

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    // verilator lint_off ZERODLY
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
    // verilator lint_on ZERODLY
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // MAIN
  initial begin
    rst_n = 1'b0;
    // The design's assertions hold only once the first reset has acted, since a random start
    // state can break them before it.
    $assertoff;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b00;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    failures = 0;
    released = 0;
    finished = 0;
    reset_index = 0;
    check_index = 0;
    in_ptr = 0;
    in_beat = 0;
    in_xfer = 0;
    out_ptr = 0;
    bank_ptr = 0;
    loop_ptr = 0;
    out_taken = 0;
    out_xfer = 0;
    strobes = 0;
    accepted_samples = 0;
    offered_samples = 0;
    stall_cycles = 0;
    bank_latency_max = 0;
    bank_spread_max = 0;
    foreach (lane_latency_max[k]) lane_latency_max[k] = 0;
    bank_samples = 0;
    loop_latency_max = 0;
    loop_samples = 0;
    pause_left = 0;
    drain_count = 0;
    last_progress = 0;
    scan_step = 0;
    shifting = 0;
    regfiles_counted = 0;
    gates_counted = 0;
    store_writes = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";

    // Cases of the run
    case_names.push_back(case_name);
    if (case_name == "errors")
      case_names.push_back("error_clear");

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 32'h9E3779B9 ^ ($unsigned(seed) * 32'h85EBCA6B);
    for (int i = 0; i < test_name.len(); i++)
      rng = (rng ^ 32'(test_name[i])) * 32'h01000193;
    if (rng == 0)
      rng = 1;

    workload = test_name == "workload";
    falling_walk = test_name == "falling_walk";
    mid_traffic = test_name == "reset";
    scan_pending = test_name == "reset";
    scan_planned = scan_pending;
    scan_reset = 0;
    source_pace = PACE_LIGHT;
    sink_pace = PACE_LIGHT;
    if (workload || falling_walk) begin
      source_pace = PACE_NONE;
      sink_pace = PACE_NONE;
    end
    if (test_name == "idles") begin
      source_pace = PACE_HEAVY;
      sink_pace = PACE_HEAVY;
    end

    if (test_name == "")
      fail("no +test given");
    else
      load_cases();
    if (failures > 0) begin
      $display("BENCH FAIL (case files)");
      finished = 1;
      $finish;
    end
    else begin
      skip_stall_records();
      foreach (case_names[c])
        if (c > 0)
          case_name = {case_name, " then ", case_names[c]};
      $display("RUN %s: case %s, seed %0d, %0d input beats, %0d resets, %0d status checks",
               test_name, case_name, seed, in_beats, reset_count, check_count);
      start_reset(INIT_RESET_CYCLES, 0);
    end
    while (!finished) begin
      @(negedge clk);
      step();
    end
  end

endmodule
