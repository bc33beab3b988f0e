// Globeflower-HBS top-level testbench

`timescale 1ns / 1ps

module globeflower_hbs_tb;

  localparam int SCRIPT_DEPTH = 4096;
  localparam int BEAT_DEPTH = 32768;
  localparam int BEATS_PER_BIN = 128;
  localparam int MAX_ERRORS = 8;

  // Bounds, in cycles of the clock named
  localparam int AXI_BOUND_CFG = 64;
  localparam int DRAIN_BOUND_CORE = 20000;
  localparam int PENDING_BOUND_CORE = 20000;
  localparam int IDLE_POLLS = 64;
  localparam int CORE_RESET_SEEN_CFG = 4;
  localparam int BIN_GAP_BOUND = 24;
  localparam int PROBE_QUIET_CORE = 500;
  localparam int RULE1_BOUND_CORE = 400;

  // Drain credits and profile writes of a commit, from the specification
  localparam int DRAIN_CREDITS = 12;
  localparam int PROFILE_WRITES = 16;

  // Script operations, as written by model/make_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_EXPECT = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_COMMIT = 8'h05;
  localparam logic [7:0] OP_WAIT_PENDING = 8'h06;
  localparam logic [7:0] OP_SYNC = 8'h07;
  localparam logic [7:0] OP_DRAINED = 8'h08;
  localparam logic [7:0] OP_DELAY = 8'h09;
  localparam logic [7:0] OP_GAPS = 8'h0A;
  localparam logic [7:0] OP_DRAIN_MODE = 8'h0B;
  localparam logic [7:0] OP_PERF = 8'h0C;
  localparam logic [7:0] OP_RESET = 8'h0D;
  localparam logic [7:0] OP_NOTE = 8'h0E;
  localparam logic [7:0] OP_RACE = 8'h0F;
  localparam logic [7:0] OP_WAIT_BEAT = 8'h10;
  localparam logic [7:0] OP_SWEEP = 8'h11;
  localparam logic [7:0] OP_DRAIN_CHECK = 8'h12;
  localparam logic [7:0] OP_AXI_JITTER = 8'h13;
  localparam logic [7:0] OP_COMMIT_RACE = 8'h14;
  localparam logic [7:0] OP_CLEAR_RACE = 8'h15;
  localparam logic [7:0] OP_TAKEN = 8'h16;
  localparam logic [7:0] OP_COMMIT_HOLD = 8'h17;
  localparam logic [7:0] OP_STATUS_POLL = 8'h18;
  localparam logic [7:0] OP_IDLE_COMMIT = 8'h19;
  localparam logic [7:0] OP_ROUND = 8'h1A;
  localparam logic [7:0] OP_CAPACITY = 8'h1B;
  localparam logic [7:0] OP_RULE1 = 8'h1C;

  // Expectation modes
  localparam int EXPECT_EXACT = 0;
  localparam int EXPECT_EITHER = 1;
  localparam int EXPECT_CONTRAST = 2;

  // Intake slot that a rule-1 word behind a commit is meant to land in
  localparam int SLOT_ANY = 0;
  localparam int SLOT_FIRST = 1;
  localparam int SLOT_SECOND = 2;

  // Flags of a candidate word
  localparam int WORD_OPENS = 0;
  localparam int WORD_CLOSES_OPEN = 1;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_PERF_ISSUED = 12'h040;
  localparam logic [11:0] ADDR_PERF_STALLED = 12'h044;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam int RESET_CORE = 1;
  localparam int RESET_CFG = 2;

  localparam int DRAIN_READY = 0;
  localparam int DRAIN_RANDOM = 1;
  localparam int DRAIN_HOLD = 2;

  localparam int FIGURE_WORKLOAD = 1;
  localparam int FIGURE_STRESS = 2;

  localparam int MIN_RESET_CORE = 16;
  localparam int MIN_RESET_CFG = 8;

  // Design ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic cand_valid = 1'b0;
  logic cand_ready;
  logic [95:0] cand_data = '0;
  logic drain_valid;
  logic drain_ready = 1'b0;
  logic [255:0] drain_data;
  logic drain_last;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  globeflower_hbs dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data (drain_data),
    .drain_last (drain_last),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run selection
  string test_name = "workload";
  string case_name;
  int seed = 1;
  real period_ns = 0.943;
  int core_high_ps = 471;
  int core_low_ps = 472;
  int cfg_high_ps = 945;
  int cfg_low_ps = 946;
  bit clocks_ready = 1'b0;

  // Case data
  logic [199:0] script [SCRIPT_DEPTH];
  logic [259:0] beats [BEAT_DEPTH];

  // Bench state
  int errors = 0;
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  int core_low_edges = 0;
  int cfg_low_edges = 0;
  int core_reset_seen = 0;
  bit core_judged = 1'b0;
  bit cfg_judged = 1'b0;

  // Candidate stream driver
  logic [95:0] stream_words[$];
  int stream_closes[$];
  logic [1:0] stream_flags[$];
  longint close_times[$];
  int gap_percent = 0;
  longint words_accepted = 0;
  longint case_first_word = 0;
  realtime last_word_time = 0;
  realtime last_offer_time = 0;

  // Drain sink
  int drain_mode = DRAIN_READY;
  int drain_percent = 0;

  // Scoreboard
  typedef struct packed {
    int number;
    int slot_a;
    int slot_b;
    int mode;
    int passes_a;
    int passes_b;
  } expectation_t;

  expectation_t expected[$];
  int expect_issued = 0;
  int sb_beat = 0;
  int sb_done = 0;
  bit sb_match_a = 1'b1;
  bit sb_match_b = 1'b1;
  bit sb_switched = 1'b0;
  longint sb_passes = 0;
  longint sb_passes_high = 0;
  bit sb_either_seen = 1'b0;
  int bins_checked = 0;
  int either_old = 0;
  int either_new = 0;
  int mismatch_reports = 0;

  // Drain rate and latency
  bit drain_check = 1'b0;
  int latency_bound = 64;
  longint last_beat_cycle = -1;
  longint first_beat_cycle = -1;
  longint bin_close_cycle = 0;
  longint previous_done_cycle = -1;
  bit previous_bin_empty = 1'b0;
  longint latency_min = -1;
  longint latency_max = -1;
  longint period_max = -1;

  // AXI master state
  bit axi_jitter = 1'b0;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  realtime accept_time = 0;
  realtime response_time = 0;
  realtime fall_time = 0;
  realtime release_time = 0;
  int axi_latency_min = 1000000;
  int axi_latency_max = 0;
  longint axi_accesses = 0;

  // Outcomes of races whose order the interface leaves open
  int race_read_first = 0;
  int race_write_first = 0;
  int commit_race_okay = 0;
  int commit_race_slverr = 0;
  int clear_race_set = 0;
  int clear_race_cleared = 0;

  // Occupancy from the ports: bins opened by words taken, and bins whose last beat has left
  longint bins_opened = 0;
  longint bins_drained = 0;
  longint free_cycles = 0;
  longint done_cycles[int];
  int sb_bin_x = 0;
  int sb_bin_y = 0;
  int idle_reads = 0;
  int idle_reads_busy = 0;

  // Commit boundary seen from the ports
  longint commit_answer_cycle = -1;
  longint fresh_open_cycle = -1;
  longint fresh_open_word = -1;
  longint accept_cycle = 0;
  longint accept_free_cycles = 0;
  longint accept_words = 0;

  // Backlog rounds: words of the case ahead of the round, its start, and the capacity that the last probe measured
  longint round_word = 0;
  longint round_cycle = 0;
  longint block_capacity = -1;
  longint block_fill_cycles = -1;

  // Runs of cand_ready low
  int ready_low_run = 0;
  int ready_low_last = 0;
  int ready_low_runs = 0;
  longint ready_low_start = -1;

  // Report an error, stopping after a few
  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("[%0t] %0d errors, stopping", $time, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = $rtoi(period_ns * 500.0);
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    // Run clk_cfg 5 ps slower than twice clk_core so that the phase between the domains sweeps
    cfg_high_ps = core_high_ps + core_low_ps;
    cfg_low_ps = cfg_high_ps + 5;
    clocks_ready = 1'b1;
    #0.2;
    forever begin
      clk_core = 1'b1;
      #(core_high_ps * 0.001);
      clk_core = 1'b0;
      #(core_low_ps * 0.001);
    end
  end

  initial begin
    wait (clocks_ready);
    #0.55;
    forever begin
      clk_cfg = 1'b1;
      #(cfg_high_ps * 0.001);
      clk_cfg = 1'b0;
      #(cfg_low_ps * 0.001);
    end
  end

  // Core domain: reset monitor, stream driver, drain sink and scoreboard
  logic held_valid = 1'b0;
  logic [255:0] held_data = '0;
  logic held_last = 1'b0;

  always @(posedge clk_core) begin
    bit holding;
    logic [1:0] flags;
    core_cycle++;

    // Judge no output until the first core reset has been applied and released
    if (rst_core_n && core_low_edges >= MIN_RESET_CORE && !core_judged) begin
      core_judged = 1'b1;
      $display("[%0t] core outputs judged from here", $time);
    end

    // Ports while the core is in reset
    if (core_judged && core_low_edges >= 2) begin
      if (cand_ready) fail("cand_ready high while the core is in reset");
      if (drain_valid) fail("drain_valid high while the core is in reset");
    end

    // Drain hold rule
    if (core_judged && core_low_edges == 0 && held_valid) begin
      if (!drain_valid) fail("drain_valid dropped before drain_ready");
      else if (held_data != drain_data || held_last != drain_last)
        fail("drain_data changed while drain_valid waited for drain_ready");
    end
    held_valid = core_judged && drain_valid && !drain_ready;
    held_data = drain_data;
    held_last = drain_last;

    // Candidate transfer
    holding = cand_valid && !cand_ready;
    if (cand_valid && cand_ready) begin
      if (stream_words.size() == 0) begin
        fail("candidate taken with no word offered");
      end else begin
        void'(stream_words.pop_front());
        flags = stream_flags.pop_front();
        repeat (stream_closes.pop_front()) close_times.push_back(core_cycle);
        words_accepted++;
        last_word_time = $realtime;
        if (flags[WORD_OPENS]) bins_opened++;

        // Note the first word after a COMMIT response that opens a bin with none open at the port
        if (flags[WORD_OPENS] && !flags[WORD_CLOSES_OPEN] && commit_answer_cycle >= 0 && fresh_open_cycle < 0) begin
          fresh_open_cycle = core_cycle;
          fresh_open_word = words_accepted - case_first_word;
        end
      end
    end

    // Drain beat
    if (core_judged && drain_valid && drain_ready && core_low_edges < 2) begin
      check_beat();
      if (drain_last) bins_drained++;
    end

    // Flush everything in flight once the core is in reset
    if (!rst_core_n && core_low_edges == 1) begin
      stream_words.delete();
      stream_closes.delete();
      stream_flags.delete();
      bins_opened = 0;
      bins_drained = 0;
      commit_answer_cycle = -1;
      fresh_open_cycle = -1;
      close_times.delete();
      expected.delete();
      sb_beat = 0;
      sb_match_a = 1'b1;
      sb_match_b = 1'b1;
      sb_passes = 0;
      sb_passes_high = 0;
      sb_either_seen = 1'b0;
      previous_done_cycle = -1;
      holding = 1'b0;
    end

    // Next offer, holding a word until it is taken
    if (!holding) begin
      if (rst_core_n && stream_words.size() > 0 && $urandom_range(99) >= gap_percent) begin
        cand_valid <= 1'b1;
        cand_data <= stream_words[0];
        last_offer_time = $realtime;
      end else begin
        cand_valid <= 1'b0;
      end
    end

    // Drain ready
    case (drain_mode)
      DRAIN_READY: drain_ready <= 1'b1;
      DRAIN_RANDOM: drain_ready <= $urandom_range(99) >= drain_percent;
      default: drain_ready <= 1'b0;
    endcase

    // Count the cycles after which no word taken waits in the block
    if (bins_opened == bins_drained) free_cycles++;

    // Measure runs of cand_ready low
    if (core_judged && rst_core_n && core_low_edges == 0) begin
      if (!cand_ready) begin
        if (ready_low_run == 0) ready_low_start = core_cycle;
        ready_low_run++;
      end else if (ready_low_run > 0) begin
        ready_low_last = ready_low_run;
        ready_low_runs++;
        ready_low_run = 0;
      end
    end

    if (!rst_core_n) core_low_edges++;
    else core_low_edges = 0;
  end

  // Compare one beat with the expected bin
  task automatic check_beat();
    expectation_t head;
    logic [259:0] want_a;
    logic [259:0] want_b;
    logic [256:0] seen;
    longint latency;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected drain beat, bin_x %0d bin_y %0d beat %0d",
                     drain_data[63:56], drain_data[127:120], drain_data[190:184]));
      return;
    end
    head = expected[0];
    want_a = beats[head.slot_a * BEATS_PER_BIN + sb_beat];
    want_b = beats[head.slot_b * BEATS_PER_BIN + sb_beat];
    seen = {drain_last, drain_data};
    if (seen != want_a[256:0]) sb_match_a = 1'b0;
    if (seen != want_b[256:0]) sb_match_b = 1'b0;
    if (seen != want_a[256:0] && seen != want_b[256:0])
      report_mismatch(head, sb_beat, want_a[256:0], seen);

    // Rate and latency
    if (sb_beat == 0) begin
      sb_bin_x = int'(drain_data[63:56]);
      sb_bin_y = int'(drain_data[127:120]);
      if (drain_data[191] != want_a[191])
        fail($sformatf("bin %0d (bin_x %0d, bin_y %0d) carries error flag %0d, expected %0d", head.number, sb_bin_x,
                       sb_bin_y, drain_data[191], want_a[191]));
      if (close_times.size() > 0) bin_close_cycle = close_times.pop_front();
      latency = core_cycle - bin_close_cycle;
      if (drain_check && head.passes_a == 0 && previous_done_cycle < bin_close_cycle) begin
        if (latency_min < 0 || latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        $display("[%0t] bin %0d: first beat %0d cycles after its closing word", $time, head.number, latency);
        if (latency > latency_bound)
          fail($sformatf("first beat %0d cycles after the bin closed, limit %0d", latency, latency_bound));
      end
      if (drain_check && head.passes_a == 0 && previous_bin_empty && previous_done_cycle >= bin_close_cycle) begin
        if (core_cycle - first_beat_cycle > period_max) period_max = core_cycle - first_beat_cycle;
        if (core_cycle - first_beat_cycle > BEATS_PER_BIN + BIN_GAP_BOUND)
          fail($sformatf("empty bins drain %0d cycles apart, limit %0d",
                         core_cycle - first_beat_cycle, BEATS_PER_BIN + BIN_GAP_BOUND));
      end
      first_beat_cycle = core_cycle;
    end else if (drain_check && core_cycle != last_beat_cycle + 1) begin
      fail($sformatf("beat %0d of bin %0d came %0d cycles after the previous one with drain_ready high",
                     sb_beat, head.number, core_cycle - last_beat_cycle));
    end
    last_beat_cycle = core_cycle;
    sb_beat++;

    // End of the bin
    if (sb_beat == BEATS_PER_BIN) begin
      if (head.mode == EXPECT_EXACT) begin
        sb_switched = 1'b0;
        sb_passes += head.passes_a;
        sb_passes_high += head.passes_a;
      end else if (head.mode == EXPECT_CONTRAST) begin
        sb_switched = 1'b0;
        sb_passes += head.passes_a;
        sb_passes_high += head.passes_a;
        if (!sb_match_a && sb_match_b)
          fail($sformatf("bin %0d (bin_x %0d, bin_y %0d) drained with the settings of the other side of the commit",
                         head.number, sb_bin_x, sb_bin_y));
        else if (!sb_match_a)
          fail($sformatf("bin %0d (bin_x %0d, bin_y %0d) differs from the model on both sides of the commit",
                         head.number, sb_bin_x, sb_bin_y));
      end else begin
        sb_either_seen = 1'b1;
        if (!sb_match_a && !sb_match_b)
          fail($sformatf("bin %0d matches neither the old nor the new settings", head.number));
        if (sb_match_a && !sb_match_b && sb_switched)
          fail($sformatf("bin %0d used the old settings after an earlier bin used the new ones", head.number));
        if (sb_match_b && !sb_match_a) sb_switched = 1'b1;
        if (sb_match_a) either_old++;
        else if (sb_match_b) either_new++;
        // A bin that renders alike under both settings leaves its pass count open between the two
        if (sb_match_a && sb_match_b) begin
          sb_passes += head.passes_a < head.passes_b ? head.passes_a : head.passes_b;
          sb_passes_high += head.passes_a < head.passes_b ? head.passes_b : head.passes_a;
        end else begin
          sb_passes += sb_match_a ? head.passes_a : head.passes_b;
          sb_passes_high += sb_match_a ? head.passes_a : head.passes_b;
        end
      end
      previous_bin_empty = head.passes_a == 0;
      previous_done_cycle = core_cycle;
      done_cycles[head.number] = core_cycle;
      void'(expected.pop_front());
      sb_done = head.number + 1;
      sb_beat = 0;
      sb_match_a = 1'b1;
      sb_match_b = 1'b1;
      bins_checked++;
      if (bins_checked % 16 == 0)
        $display("[%0t] %0d bins checked", $time, bins_checked);
    end
  endtask

  // Print the fields of a wrong beat
  task automatic report_mismatch(expectation_t head, int beat, logic [256:0] want, logic [256:0] seen);
    mismatch_reports++;
    if (mismatch_reports <= 4) begin
      $display("[%0t] beat %0d of bin %0d (slot %0d) differs, last %0d expected %0d",
               $time, beat, head.number, head.slot_a, seen[256], want[256]);
      for (int i = 0; i < 4; i++) begin
        if (seen[64*i +: 64] != want[64*i +: 64])
          $display("  pixel x %0d y %0d: seen R %04h G %04h B %04h T %02h spare %02h, expected R %04h G %04h B %04h T %02h spare %02h",
                   (beat % 8) * 4 + i, beat / 8,
                   seen[64*i +: 16], seen[64*i+16 +: 16], seen[64*i+32 +: 16], seen[64*i+48 +: 8], seen[64*i+56 +: 8],
                   want[64*i +: 16], want[64*i+16 +: 16], want[64*i+32 +: 16], want[64*i+48 +: 8], want[64*i+56 +: 8]);
      end
    end
    if (head.mode == 0) fail($sformatf("drain beat %0d of bin %0d differs from the model", beat, head.number));
  endtask

  // Configuration domain: reset monitor and AXI protocol rules
  logic held_bvalid = 1'b0;
  logic [1:0] held_bresp = '0;
  logic held_rvalid = 1'b0;
  logic [33:0] held_rpayload = '0;

  always @(posedge clk_cfg) begin
    cfg_cycle++;

    // Judge no AXI output until the first configuration reset has been applied and released
    if (rst_cfg_n && cfg_low_edges >= MIN_RESET_CFG && !cfg_judged) begin
      cfg_judged = 1'b1;
      $display("[%0t] AXI outputs judged from here", $time);
    end

    // Ports while the configuration side is in reset or sees the core in reset
    if (cfg_judged && cfg_low_edges >= 2) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail("AXI ready or valid high while the configuration domain is in reset");
    end
    if (cfg_judged && core_judged && core_reset_seen >= CORE_RESET_SEEN_CFG) begin
      if (axi_awready || axi_wready || axi_arready)
        fail("AXI ready high while the core domain is in reset");
    end

    // Response hold rules
    if (cfg_judged && cfg_low_edges == 0) begin
      if (held_bvalid && (!axi_bvalid || axi_bresp != held_bresp))
        fail("write response changed before axi_bready");
      if (held_rvalid && (!axi_rvalid || {axi_rresp, axi_rdata} != held_rpayload))
        fail("read response changed before axi_rready");
      if (axi_awready != axi_wready)
        fail("axi_awready and axi_wready differ");
      if (axi_bvalid && !write_outstanding)
        fail("write response with no write outstanding");
      if (axi_rvalid && !read_outstanding)
        fail("read response with no read outstanding");
    end
    held_bvalid = cfg_judged && axi_bvalid && !axi_bready;
    held_bresp = axi_bresp;
    held_rvalid = cfg_judged && axi_rvalid && !axi_rready;
    held_rpayload = {axi_rresp, axi_rdata};

    if (core_low_edges >= 2) core_reset_seen++;
    else core_reset_seen = 0;
    if (!rst_cfg_n) cfg_low_edges++;
    else cfg_low_edges = 0;
    if (cfg_low_edges >= 2) begin
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
    end
  end

  // Outputs of the configuration side, sampled mid-cycle so that they match the next rising edge
  logic seen_awready = 1'b0;
  logic seen_wready = 1'b0;
  logic seen_arready = 1'b0;
  logic seen_bvalid = 1'b0;
  logic [1:0] seen_bresp = '0;
  logic seen_rvalid = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic [1:0] seen_rresp = '0;

  always @(negedge clk_cfg) begin
    seen_awready = axi_awready;
    seen_wready = axi_wready;
    seen_arready = axi_arready;
    seen_bvalid = axi_bvalid;
    seen_bresp = axi_bresp;
    seen_rvalid = axi_rvalid;
    seen_rdata = axi_rdata;
    seen_rresp = axi_rresp;
  end

  // Step to just after the next rising edge of clk_cfg, where the master drives its outputs
  task automatic cfg_tick();
    @(posedge clk_cfg);
    #0.05;
  endtask

  // AXI4-Lite write
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int bound, output logic [1:0] resp, output bit answered);
    int cycles;
    int skew;
    answered = 1'b0;
    resp = 2'bxx;
    cycles = 0;
    cfg_tick();
    if (!rst_cfg_n) return;
    skew = axi_jitter ? $urandom_range(4) - 2 : 0;
    axi_awaddr = addr;
    axi_awvalid = skew >= 0;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = skew <= 0;
    axi_bready = !axi_jitter;
    forever begin
      cfg_tick();
      cycles++;
      if (!rst_cfg_n) begin
        axi_abort();
        return;
      end
      if (axi_awvalid && axi_wvalid && seen_awready && seen_wready) begin
        accept_time = $realtime;
        accept_cycle = core_cycle;
        accept_words = words_accepted;
        break;
      end
      if ((axi_awvalid && !axi_wvalid && seen_awready) || (axi_wvalid && !axi_awvalid && seen_wready))
        fail($sformatf("write to %03h: one channel taken without the other", addr));
      if (cycles >= (skew < 0 ? -skew : skew)) begin
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
      end
      if (cycles > bound) begin
        fail($sformatf("write to %03h not accepted in %0d cycles", addr, bound));
        axi_abort();
        return;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    write_outstanding = 1'b1;
    response_time = 0;
    forever begin
      cfg_tick();
      cycles++;
      if (!rst_cfg_n) begin
        axi_abort();
        return;
      end
      if (seen_bvalid && response_time == 0) response_time = $realtime;
      if (seen_bvalid && axi_bready) break;
      if (!axi_bready && $urandom_range(2) == 0) axi_bready = 1'b1;
      if (cycles > bound) begin
        fail($sformatf("no write response from %03h in %0d cycles", addr, bound));
        axi_abort();
        return;
      end
    end
    resp = seen_bresp;
    answered = 1'b1;
    write_outstanding = 1'b0;
    axi_bready = 1'b0;
    note_latency(cycles);
    if (addr == ADDR_COMMIT && resp == RESP_OKAY && strobe[0] && data[0]) begin
      commit_answer_cycle = core_cycle;
      fresh_open_cycle = -1;
    end
  endtask

  // AXI4-Lite read
  task automatic axi_read(input logic [11:0] addr, input int bound, output logic [31:0] data,
                          output logic [1:0] resp, output bit answered);
    int cycles;
    answered = 1'b0;
    data = 'x;
    resp = 2'bxx;
    cycles = 0;
    cfg_tick();
    if (!rst_cfg_n) return;
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    axi_rready = !axi_jitter;
    forever begin
      cfg_tick();
      cycles++;
      if (!rst_cfg_n) begin
        axi_abort();
        return;
      end
      if (seen_arready) begin
        accept_time = $realtime;
        accept_cycle = core_cycle;
        accept_free_cycles = free_cycles;
        accept_words = words_accepted;
        break;
      end
      if (cycles > bound) begin
        fail($sformatf("read of %03h not accepted in %0d cycles", addr, bound));
        axi_abort();
        return;
      end
    end
    axi_arvalid = 1'b0;
    read_outstanding = 1'b1;
    response_time = 0;
    forever begin
      cfg_tick();
      cycles++;
      if (!rst_cfg_n) begin
        axi_abort();
        return;
      end
      if (seen_rvalid && response_time == 0) response_time = $realtime;
      if (seen_rvalid && axi_rready) break;
      if (!axi_rready && $urandom_range(2) == 0) axi_rready = 1'b1;
      if (cycles > bound) begin
        fail($sformatf("no read response from %03h in %0d cycles", addr, bound));
        axi_abort();
        return;
      end
    end
    data = seen_rdata;
    resp = seen_rresp;
    answered = 1'b1;
    read_outstanding = 1'b0;
    axi_rready = 1'b0;
    note_latency(cycles);
    if (addr == ADDR_STATUS && resp == RESP_OKAY) note_status(data);
  endtask

  // Judge a STATUS value against the ports
  // The core samples STATUS somewhere between the read's acceptance and its response, so a read is held only
  // to what was true in every cycle between them. That window also covers the register's one-cycle lag.
  function automatic void note_status(logic [31:0] status);
    idle_reads++;
    if (free_cycles == accept_free_cycles) begin
      idle_reads_busy++;
      if (status[2])
        fail($sformatf("STATUS.idle read 1, but taken words waited in every cycle from %0d to %0d (bins opened %0d, drained %0d)",
                       accept_cycle, core_cycle, bins_opened, bins_drained));
    end

    // No bin may open at the port between the COMMIT response and a read that still shows the commit pending
    // The one word that the registered cand_ready still lets through after the latch moves before any response.
    if (commit_answer_cycle >= 0) begin
      if (status[0] && fresh_open_cycle >= 0 && fresh_open_cycle <= accept_cycle) begin
        fail($sformatf("word %0d opened a bin in cycle %0d, after COMMIT was answered in %0d and before STATUS in %0d showed it pending",
                       fresh_open_word, fresh_open_cycle, commit_answer_cycle, accept_cycle));
        commit_answer_cycle = -1;
      end
      if (!status[0]) commit_answer_cycle = -1;
      if (commit_answer_cycle < 0) fresh_open_cycle = -1;
    end
  endfunction

  // Drop every request, as the master's own reset does
  task automatic axi_abort();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    // Keep the access outstanding while rst_cfg_n is low, since the slave may still answer before its synchronizer asserts
    if (rst_cfg_n) begin
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
    end
  endtask

  function automatic void note_latency(int cycles);
    axi_accesses++;
    if (cycles < axi_latency_min) axi_latency_min = cycles;
    if (cycles > axi_latency_max) axi_latency_max = cycles;
  endfunction

  // Checked accesses
  task automatic write_checked(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                               input logic [1:0] want, input int bound);
    logic [1:0] resp;
    bit answered;
    axi_write(addr, data, strobe, bound, resp, answered);
    if (!answered) fail($sformatf("write to %03h was not answered", addr));
    else if (resp != want) fail($sformatf("write to %03h answered %0d, expected %0d", addr, resp, want));
  endtask

  task automatic read_checked(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask,
                              input logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    axi_read(addr, AXI_BOUND_CFG, data, resp, answered);
    if (!answered) fail($sformatf("read of %03h was not answered", addr));
    else if (resp != want_resp) fail($sformatf("read of %03h answered %0d, expected %0d", addr, resp, want_resp));
    else if ((data & mask) != (want & mask))
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", addr, data, want, mask));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit answered;
    axi_read(addr, AXI_BOUND_CFG, data, resp, answered);
    if (!answered || resp != RESP_OKAY) fail($sformatf("read of %03h failed", addr));
  endtask

  // Write and read of one address after idle cycles, the read offered lead cycles ahead of the write
  task automatic race(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] want_new,
                      input logic [31:0] want_old, input int lead, input int idle, input logic [1:0] want_write,
                      input logic [1:0] want_read);
    int cycles;
    longint write_taken;
    longint read_taken;
    bit write_done;
    bit read_done;
    logic [31:0] want;
    string order;
    write_taken = -1;
    read_taken = -1;
    write_done = 1'b0;
    read_done = 1'b0;
    cycles = 0;
    repeat (idle + 1) cfg_tick();
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    while (!(write_done && read_done) && cycles <= 2 * AXI_BOUND_CFG) begin
      if (cycles == lead) begin
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
      end
      cfg_tick();
      cycles++;
      if (axi_awvalid && seen_awready && seen_wready) begin
        write_taken = cfg_cycle;
        write_outstanding = 1'b1;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (axi_arvalid && seen_arready) begin
        read_taken = cfg_cycle;
        read_outstanding = 1'b1;
        axi_arvalid = 1'b0;
      end
      if (seen_bvalid && axi_bready) begin
        write_done = 1'b1;
        write_outstanding = 1'b0;
        axi_bready = 1'b0;
        if (seen_bresp != want_write) fail($sformatf("racing write to %03h answered %0d", addr, seen_bresp));
      end
      if (seen_rvalid && axi_rready) begin
        read_done = 1'b1;
        read_outstanding = 1'b0;
        axi_rready = 1'b0;
        want = write_taken >= 0 && write_taken < read_taken ? want_new : want_old;
        if (seen_rresp != want_read || seen_rdata != want)
          fail($sformatf("racing read of %03h gave %08h resp %0d, expected %08h resp %0d",
                         addr, seen_rdata, seen_rresp, want, want_read));
      end
    end
    if (!(write_done && read_done)) begin
      fail($sformatf("racing accesses to %03h not answered", addr));
      axi_abort();
      return;
    end

    // A write offered with the read goes first; a read offered earlier may go first
    if (read_taken == write_taken)
      fail($sformatf("write and read of %03h taken in the same cycle", addr));
    else if (lead == 0 && read_taken < write_taken)
      fail($sformatf("read of %03h taken before the write offered with it", addr));
    order = read_taken < write_taken ? "first" : "second";
    $display("[%0t] read of %03h offered %0d cycles ahead of the write after %0d idle cycles, taken %s", $time, addr,
             lead, idle, order);
    if (lead > 0) begin
      if (read_taken < write_taken) race_read_first++;
      else race_write_first++;
    end
  endtask

  // Write to a setting a few cycles after the COMMIT response
  task automatic commit_race(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] want_new,
                             input logic [31:0] want_old, input int delay);
    logic [1:0] resp;
    bit answered;
    logic [31:0] value;
    write_checked(ADDR_COMMIT, 32'h1, 4'hF, RESP_OKAY, AXI_BOUND_CFG);
    repeat (delay) cfg_tick();
    axi_write(addr, data, 4'hF, AXI_BOUND_CFG, resp, answered);
    if (!answered) begin
      fail($sformatf("write to %03h behind COMMIT was not answered", addr));
      return;
    end
    if (resp != RESP_OKAY && resp != RESP_SLVERR)
      fail($sformatf("write to %03h behind COMMIT answered %0d", addr, resp));
    read_value(addr, value);
    if (value != (resp == RESP_OKAY ? want_new : want_old))
      fail($sformatf("write to %03h behind COMMIT answered %0d, reads %08h, expected %08h", addr, resp, value,
                     resp == RESP_OKAY ? want_new : want_old));
    $display("[%0t] write to %03h %0d cycles behind COMMIT, response %0d", $time, addr, delay, resp);
    if (resp == RESP_OKAY) commit_race_okay++;
    else commit_race_slverr++;
  endtask

  // Framing error against a write that clears STATUS.bin_error
  // The word is queued offset core cycles after the write starts, or before it when offset is negative.
  task automatic clear_race(input int offset, input logic [95:0] word, input int closes, input logic [1:0] flags);
    longint accepted;
    realtime offer_time;
    realtime response_time;
    longint start;
    logic [1:0] resp;
    bit answered;
    logic [31:0] status;
    response_time = 0;
    while (stream_words.size() > 0) @(posedge clk_core);
    @(posedge clk_core);
    fork
      begin
        if (offset < 0) repeat (-offset) @(posedge clk_core);
        axi_write(ADDR_STATUS, 32'h2, 4'hF, AXI_BOUND_CFG, resp, answered);
        response_time = $realtime;
        if (!answered || resp != RESP_OKAY) fail("write clearing STATUS.bin_error failed");
      end
      begin
        if (offset > 0) repeat (offset) @(posedge clk_core);
        accepted = words_accepted;
        stream_words.push_back(word);
        stream_closes.push_back(closes);
        stream_flags.push_back(flags);
        while (words_accepted == accepted) @(posedge clk_core);
        offer_time = last_offer_time;
      end
    join

    // Read STATUS once the closed bin has drained, since back pressure at the intake can delay the framing step
    start = core_cycle;
    while (expected.size() > 1 && core_cycle - start < DRAIN_BOUND_CORE) @(posedge clk_core);
    if (expected.size() > 1) fail("bin closed by a framing error never drained");
    read_value(ADDR_STATUS, status);
    if (offer_time > response_time && !status[1])
      fail($sformatf("offset %0d: framing error offered after the clear was answered, bin_error clear", offset));
    $display("[%0t] error word offered %0.1f ns and taken %0.1f ns after the response to the clear, bin_error %0d",
             $time, offer_time - response_time, last_word_time - response_time, status[1]);
    if (status[1]) clear_race_set++;
    else clear_race_cleared++;
  endtask

  // Status polling
  task automatic wait_pending_clear(input int bound_core);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    forever begin
      read_value(ADDR_STATUS, status);
      if (!status[0]) break;
      if (core_cycle - start > bound_core) begin
        fail($sformatf("STATUS.commit_pending still set after %0d cycles", bound_core));
        break;
      end
    end
  endtask

  task automatic wait_drained(input int bound_core);
    logic [31:0] status;
    longint start;
    int polls;
    start = core_cycle;
    while (expected.size() > 0 || stream_words.size() > 0) begin
      @(posedge clk_core);
      if (core_cycle - start > bound_core) begin
        fail($sformatf("%0d bins still expected after %0d cycles, %0d words not taken",
                       expected.size(), bound_core, stream_words.size()));
        return;
      end
    end
    polls = 0;
    forever begin
      read_value(ADDR_STATUS, status);
      if (status[2]) break;
      polls++;
      if (polls > IDLE_POLLS) begin
        fail("STATUS.idle stays low after the last beat");
        break;
      end
    end
  endtask

  // Words taken at the port in this case, against the least and most that the case needs
  task automatic taken_check(input longint least, input longint most);
    longint start;
    longint taken;
    start = core_cycle;
    while (words_accepted - case_first_word < least && core_cycle - start < DRAIN_BOUND_CORE) @(posedge clk_core);
    taken = words_accepted - case_first_word;
    $display("[%0t] %0d words taken at the port, %0d offered and waiting, cand_ready %0d", $time, taken,
             stream_words.size(), cand_ready);
    if (taken < least)
      fail($sformatf("the port took %0d words, the case needs its first %0d taken", taken, least));
    if (most > 0 && taken > most)
      fail($sformatf("the port took %0d words, the case needs at most %0d so that the rest wait behind a full block",
                     taken, most));
  endtask

  // Settings writes and STATUS reads behind a commit, which the bin taken last before it must hold
  // The last drain read of a bin waits for the credit of the beat DRAIN_CREDITS ahead of it, so until that beat has
  // left the port, the bin cannot have issued its last read.
  task automatic commit_hold(input int number, input logic [11:0] addr, input logic [31:0] data,
                             input longint last_word);
    logic [1:0] resp;
    bit answered;
    logic [31:0] status;
    longint start;
    longint taken;
    int refused;
    int beats_out;
    string evidence;
    start = core_cycle;
    refused = 0;
    evidence = "";
    while (evidence == "") begin
      axi_write(addr, data, 4'hF, AXI_BOUND_CFG, resp, answered);
      if (!answered) begin
        fail($sformatf("write to %03h behind COMMIT was not answered", addr));
        return;
      end
      if (resp == RESP_OKAY) begin
        evidence = "a settings write answered OKAY";
      end else if (resp == RESP_SLVERR) begin
        refused++;
        read_value(ADDR_STATUS, status);
        if (!status[0]) evidence = "STATUS with commit_pending clear";
      end else begin
        fail($sformatf("write to %03h behind COMMIT answered %0d", addr, resp));
      end
      if (evidence == "" && core_cycle - start > PENDING_BOUND_CORE) begin
        fail($sformatf("STATUS.commit_pending still set after %0d cycles", PENDING_BOUND_CORE));
        return;
      end
    end

    // Hold the end of the commit to the words and the drain of the bin
    taken = words_accepted - case_first_word;
    if (sb_done > number) beats_out = BEATS_PER_BIN;
    else if (expected.size() > 0 && expected[0].number == number) beats_out = sb_beat;
    else beats_out = 0;
    $display("[%0t] commit seen ended %0d cycles into the polling, by %s, after %0d writes to %03h answered SLVERR",
             $time, core_cycle - start, evidence, refused, addr);
    $display("[%0t] bin %0d holding the commit: %0d of 128 beats out, %0d words taken (its last is word %0d)", $time,
             number, beats_out, taken, last_word);
    if (taken < last_word)
      fail($sformatf("commit ended, seen by %s in cycle %0d, with %0d words taken, before word %0d ending bin %0d",
                     evidence, core_cycle, taken, last_word, number));
    if (beats_out < BEATS_PER_BIN - DRAIN_CREDITS)
      fail($sformatf("commit ended, seen by %s in cycle %0d, before bin %0d issued its last drain read (%0d beats out, %0d needed)",
                     evidence, core_cycle, number, beats_out, BEATS_PER_BIN - DRAIN_CREDITS));
  endtask

  // STATUS read back to back from one beat of a bin until some cycles after its last beat
  task automatic status_poll(input int number, input int from_beat, input int after);
    logic [31:0] status;
    longint start;
    longint accepted[$];
    logic [2:0] values[$];
    bit judged[$];
    longint offset;
    string side;
    string waiting;
    start = core_cycle;
    while (!(sb_done > number || (expected.size() > 0 && expected[0].number == number && sb_beat >= from_beat))
           && core_cycle - start < DRAIN_BOUND_CORE)
      @(posedge clk_core);
    if (core_cycle - start >= DRAIN_BOUND_CORE) begin
      fail($sformatf("beat %0d of bin %0d never came", from_beat, number));
      return;
    end
    forever begin
      read_value(ADDR_STATUS, status);
      accepted.push_back(accept_cycle);
      values.push_back(status[2:0]);
      judged.push_back(free_cycles == accept_free_cycles);
      if (done_cycles.exists(number) && core_cycle > done_cycles[number] + after) break;
      if (core_cycle - start > DRAIN_BOUND_CORE) begin
        fail($sformatf("bin %0d never drained", number));
        return;
      end
    end

    // Report each read against the last beat of the bin
    foreach (accepted[i]) begin
      offset = accepted[i] - done_cycles[number];
      side = offset < 0 ? "before" : "after";
      waiting = judged[i] ? ", taken words waiting throughout" : "";
      $display("[%0t] STATUS accepted %0d cycles %s the last beat of bin %0d: idle %0d, commit_pending %0d%s", $time,
               offset < 0 ? -offset : offset, side, number, values[i][2], values[i][0], waiting);
    end
  endtask

  // Beats of one bin that have left the drain port
  function automatic int bin_beats_out(input int number);
    if (sb_done > number) return BEATS_PER_BIN;
    if (expected.size() > 0 && expected[0].number == number) return sb_beat;
    return 0;
  endfunction

  // Fill the block with the drain held until the port stops taking words, and keep the count as its capacity
  // The intake's two slots are the last places to fill, so the last word taken waits in the second slot.
  task automatic capacity_probe();
    longint start;
    longint quiet_since;
    longint seen;
    start = core_cycle;
    seen = words_accepted;
    quiet_since = core_cycle;
    while (core_cycle - quiet_since < PROBE_QUIET_CORE && core_cycle - start < DRAIN_BOUND_CORE) begin
      @(posedge clk_core);
      if (words_accepted != seen) begin
        seen = words_accepted;
        quiet_since = core_cycle;
      end
    end
    block_capacity = words_accepted - case_first_word - round_word;
    block_fill_cycles = quiet_since - round_cycle;
    $display("[%0t] probe: the block holds %0d words of this backlog, the last taken %0d cycles into the round, %0d waiting",
             $time, block_capacity, block_fill_cycles, stream_words.size());
    if (stream_words.size() == 0) begin
      fail($sformatf("the port took all %0d words of the probe, so the block never filled", block_capacity));
      block_capacity = -1;
    end else if (!cand_valid || cand_ready) begin
      fail($sformatf("probe ended with cand_valid %0d and cand_ready %0d, not a word held back", cand_valid, cand_ready));
      block_capacity = -1;
    end
  endtask

  // Rule-1 word behind a commit, then settings writes and STATUS reads until the commit is seen done
  // The word closes the bin open at the port and waits in the intake. The port must take no further word while the
  // commit is pending, and the commit ends once the closed bin has issued its last drain read, before any beat of
  // the word's own bin.
  task automatic rule1_hold(input int closed_number, input int fresh_number, input longint fresh_word,
                            input int slot, input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit answered;
    bit port_failed;
    logic [31:0] status;
    longint start;
    longint fresh_cycle;
    longint depth;
    longint beyond;
    int refused;
    int closed_out;
    int fresh_out;
    string evidence;
    string place;

    // Wait for the rule-1 word
    start = core_cycle;
    while (words_accepted - case_first_word < fresh_word && core_cycle - start < RULE1_BOUND_CORE)
      @(posedge clk_core);
    if (words_accepted - case_first_word < fresh_word) begin
      fail($sformatf("rule-1 word %0d not taken in %0d cycles behind COMMIT with bin %0d open at the port, %0d words taken",
                     fresh_word, RULE1_BOUND_CORE, closed_number, words_accepted - case_first_word));
      drain_mode = DRAIN_READY;
      return;
    end
    fresh_cycle = core_cycle;
    if (stream_words.size() == 0)
      fail("no word offered behind the rule-1 word, so the port's refusal cannot be checked");

    // Infer its slot from the capacity that the probe measured at the port
    depth = fresh_word - 1 - round_word;
    if (block_capacity < 0)
      place = "a slot not inferred, since no probe measured this backlog";
    else if (depth + 1 == block_capacity)
      place = "the intake's second slot, since it filled the block";
    else if (depth + 1 < block_capacity)
      place = $sformatf("the intake's first slot, %0d short of a full block", block_capacity - depth - 1);
    else
      place = "no slot that the probe found";
    $display("[%0t] rule-1 word %0d taken in cycle %0d with %0d words of the round ahead of it, landing in %s", $time,
             fresh_word, fresh_cycle, depth, place);
    if (block_capacity >= 0 && depth + 1 > block_capacity)
      fail($sformatf("the port took rule-1 word %0d as word %0d of a backlog that the probe filled with %0d",
                     fresh_word, depth + 1, block_capacity));
    if (slot == SLOT_SECOND && depth + 1 != block_capacity)
      fail($sformatf("the round needs rule-1 word %0d to fill the block, but it is word %0d of %0d",
                     fresh_word, depth + 1, block_capacity));
    if (slot == SLOT_FIRST && (block_capacity < 0 || depth + 1 >= block_capacity))
      fail($sformatf("the round needs rule-1 word %0d in the first slot, but it is word %0d of %0d",
                     fresh_word, depth + 1, block_capacity));
    if (slot != SLOT_ANY && fresh_cycle - round_cycle <= block_fill_cycles)
      fail($sformatf("rule-1 word %0d taken %0d cycles into the round, before the block settled at %0d",
                     fresh_word, fresh_cycle - round_cycle, block_fill_cycles));

    // Release the drain and poll until the commit is seen done
    drain_mode = DRAIN_READY;
    start = core_cycle;
    refused = 0;
    port_failed = 1'b0;
    evidence = "";
    while (evidence == "") begin
      axi_write(addr, data, 4'hF, AXI_BOUND_CFG, resp, answered);
      if (!answered) begin
        fail($sformatf("write to %03h behind COMMIT was not answered", addr));
        return;
      end
      if (resp == RESP_OKAY) begin
        evidence = "a settings write answered OKAY";
      end else if (resp == RESP_SLVERR) begin
        refused++;
        beyond = accept_words - case_first_word - fresh_word;
        if (beyond > 0 && !port_failed) begin
          fail($sformatf("the port took %0d words behind rule-1 word %0d (taken in cycle %0d) by cycle %0d, where a write accepted was answered SLVERR",
                         beyond, fresh_word, fresh_cycle, accept_cycle));
          port_failed = 1'b1;
        end
        read_value(ADDR_STATUS, status);
        beyond = accept_words - case_first_word - fresh_word;
        if (!status[0]) begin
          evidence = "STATUS with commit_pending clear";
        end else if (beyond > 0 && !port_failed) begin
          fail($sformatf("the port took %0d words behind rule-1 word %0d (taken in cycle %0d) by cycle %0d, where STATUS accepted showed commit_pending",
                         beyond, fresh_word, fresh_cycle, accept_cycle));
          port_failed = 1'b1;
        end
      end else begin
        fail($sformatf("write to %03h behind COMMIT answered %0d", addr, resp));
      end
      if (evidence == "" && core_cycle - start > PENDING_BOUND_CORE) begin
        fail($sformatf("STATUS.commit_pending still set %0d cycles after rule-1 word %0d", PENDING_BOUND_CORE,
                       fresh_word));
        return;
      end
    end

    // Hold the end of the commit to the drain of both bins
    // The poll sees the end within about 15 clk_cfg cycles, and a bin framed after it needs over 50 clk_core cycles
    // to reach the drain port, so a beat of the new bin out by now means that the commit waited for that bin.
    closed_out = bin_beats_out(closed_number);
    fresh_out = bin_beats_out(fresh_number);
    $display("[%0t] commit seen done %0d cycles after rule-1 word %0d, by %s, after %0d writes to %03h answered SLVERR",
             $time, core_cycle - fresh_cycle, fresh_word, evidence, refused, addr);
    $display("[%0t] bin %0d that it closed: %0d of 128 beats out; its own bin %0d: %0d beats out; %0d words taken",
             $time, closed_number, closed_out, fresh_number, fresh_out, words_accepted - case_first_word);
    if (closed_out < BEATS_PER_BIN - DRAIN_CREDITS)
      fail($sformatf("commit ended, seen by %s in cycle %0d, before bin %0d closed by rule-1 word %0d issued its last drain read (%0d beats out, %0d needed)",
                     evidence, core_cycle, closed_number, fresh_word, closed_out, BEATS_PER_BIN - DRAIN_CREDITS));
    if (fresh_out > 0)
      fail($sformatf("commit ended, seen by %s in cycle %0d, after %0d beats of bin %0d of rule-1 word %0d had left, so it waited for that bin",
                     evidence, core_cycle, fresh_out, fresh_number, fresh_word));
  endtask

  // COMMIT to an idle block, measuring the run of cand_ready low around it
  task automatic idle_commit();
    int runs_before;
    longint answered_cycle;
    longint start;
    if (bins_opened != bins_drained || stream_words.size() > 0)
      fail($sformatf("idle commit with %0d bins in the block and %0d words offered", bins_opened - bins_drained,
                     stream_words.size()));

    // Commit, then wait for the intake to reopen
    runs_before = ready_low_runs;
    write_checked(ADDR_COMMIT, 32'h1, 4'hF, RESP_OKAY, AXI_BOUND_CFG);
    answered_cycle = core_cycle;
    wait_pending_clear(PENDING_BOUND_CORE);
    start = core_cycle;
    while (ready_low_runs == runs_before && core_cycle - start < 4 * PROFILE_WRITES) @(posedge clk_core);
    if (ready_low_runs != runs_before + 1) begin
      fail($sformatf("cand_ready fell %0d times around an idle commit, expected once", ready_low_runs - runs_before));
      return;
    end

    // Report the run as the length of the commit, since cand_ready follows commit_pending one cycle late at both ends
    $display("[%0t] idle commit: cand_ready low for %0d cycles from cycle %0d, COMMIT answered %0d cycles after it fell",
             $time, ready_low_last, ready_low_start, answered_cycle - ready_low_start);
    if (ready_low_last < PROFILE_WRITES)
      fail($sformatf("intake reopened %0d cycles after an idle commit, before the %0d profile writes", ready_low_last,
                     PROFILE_WRITES));
  endtask

  // Reset pins, held for at least the given cycles of both clocks, falling lag_ns after a core edge
  task automatic drive_reset(input int which, input int core_cycles, input int cfg_cycles, input real lag_ns = 0.0);
    int core_edges;
    int cfg_edges;
    @(posedge clk_core);
    #(0.1 + lag_ns);
    if (which & RESET_CORE) rst_core_n = 1'b0;
    if (which & RESET_CFG) rst_cfg_n = 1'b0;
    fall_time = $realtime;
    core_edges = 0;
    cfg_edges = 0;
    fork
      begin
        while (core_edges < core_cycles) begin
          @(posedge clk_core);
          core_edges++;
        end
      end
      begin
        while (cfg_edges < cfg_cycles) begin
          @(posedge clk_cfg);
          cfg_edges++;
        end
      end
    join
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    release_time = $realtime;
  endtask

  // Perf counters against the scoreboard's pass count
  task automatic check_perf(input longint model_issued, input longint model_stalled, input int figure,
                            input bit exact);
    logic [31:0] issued;
    logic [31:0] stalled;
    real percent;
    read_value(ADDR_PERF_ISSUED, issued);
    read_value(ADDR_PERF_STALLED, stalled);
    percent = issued == 0 ? 0.0 : 100.0 * real'(stalled) / real'(issued);
    $display("[%0t] PERF_ISSUED %0d (scoreboard %0d, model %0d), PERF_STALLED %0d (model with back-to-back issue %0d)",
             $time, issued, sb_passes, model_issued, stalled, model_stalled);
    if (!sb_either_seen && sb_passes != model_issued)
      fail("scoreboard pass count differs from the model's");
    if (sb_passes_high != sb_passes) begin
      $display("[%0t] bins that render alike under both settings allow %0d to %0d passes", $time, sb_passes,
               sb_passes_high);
      if (issued < sb_passes[31:0] || issued > sb_passes_high[31:0])
        fail($sformatf("PERF_ISSUED %0d, expected %0d to %0d passes", issued, sb_passes, sb_passes_high));
    end else if (issued != sb_passes[31:0]) begin
      fail($sformatf("PERF_ISSUED %0d, expected %0d passes", issued, sb_passes));
    end
    // Issue bubbles only ever remove stalls, so the model's back-to-back count bounds PERF_STALLED
    if (!sb_either_seen && stalled > model_stalled[31:0])
      fail($sformatf("PERF_STALLED %0d exceeds the %0d cycles that the stall rule needs", stalled, model_stalled));

    // Hold a case whose sprites issue back to back to the exact count
    if (exact && !sb_either_seen && stalled != model_stalled[31:0])
      fail($sformatf("PERF_STALLED %0d, the stall rule gives %0d cycles for back-to-back passes", stalled,
                     model_stalled));

    // Print the figures of the workload and of the stress case
    if (figure == FIGURE_WORKLOAD) begin
      $display("FIGURE stall_pct %0.3f", percent);
      $display("FIGURE passes %0d", issued);
      $display("FIGURE stalled_cycles %0d", stalled);
    end else if (figure == FIGURE_STRESS) begin
      $display("FIGURE stall_pct_stress %0.3f", percent);
      $display("FIGURE passes_stress %0d", issued);
      $display("FIGURE stalled_cycles_stress %0d", stalled);
    end
  endtask

  // Each reset in each half cycle of one access crossing between the clocks
  // Two outcomes are fixed by timing alone. An access accepted after rst_core_n fell can never be
  // acknowledged, so it is answered SLVERR. A response decided no later than one cfg period after the
  // fall comes before the synchronizer can show the reset, so it is the access's own response.
  task automatic sweep(input int which, input logic [11:0] addr, input logic [31:0] new_value,
                       input logic [31:0] old_value, input logic [31:0] reset_value, input bit is_read,
                       input bit decode_error);
    longint start;
    int span;
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] want_resp;
    bit answered;
    int answered_count;
    int okay_count;
    int dropped_count;
    int cut_count;
    int done_count;
    int sure_cut_count;
    int sure_done_count;
    bit after_reset;
    bit before_release;
    bit any_value;
    logic [31:0] expected_value;
    real core_ns;
    real cfg_ns;
    real lag_ns;
    real accept_ns;
    real decide_ns;
    real lead_ns;
    real cut_lead_max;
    real done_lead_min;
    answered_count = 0;
    okay_count = 0;
    dropped_count = 0;
    cut_count = 0;
    done_count = 0;
    sure_cut_count = 0;
    sure_done_count = 0;
    cut_lead_max = -1.0e9;
    done_lead_min = 1.0e9;
    core_ns = (core_high_ps + core_low_ps) * 0.001;
    cfg_ns = (cfg_high_ps + cfg_low_ps) * 0.001;
    want_resp = decode_error ? RESP_SLVERR : RESP_OKAY;

    // Measure one access
    if (!decode_error) write_checked(addr, old_value, 4'hF, RESP_OKAY, AXI_BOUND_CFG);
    @(posedge clk_core);
    start = core_cycle;
    if (is_read) read_checked(addr, decode_error ? 32'h0 : old_value, '1, want_resp);
    else write_checked(addr, new_value, 4'hF, want_resp, AXI_BOUND_CFG);
    span = int'(core_cycle - start);
    if (is_read) $display("[%0t] sweep of reset %0d over a read of %03h, %0d core cycles", $time, which, addr, span);
    else $display("[%0t] sweep of reset %0d over a write of %03h, %0d core cycles", $time, which, addr, span);

    for (int step = 0; step <= 2 * (span + 2) + 1; step++) begin
      if (!decode_error) write_checked(addr, old_value, 4'hF, RESP_OKAY, AXI_BOUND_CFG);
      lag_ns = step % 2 == 1 ? core_high_ps * 0.001 : 0.0;
      @(posedge clk_core);
      fork
        begin
          if (is_read) axi_read(addr, 4 * AXI_BOUND_CFG, data, resp, answered);
          else axi_write(addr, new_value, 4'hF, 4 * AXI_BOUND_CFG, resp, answered);
        end
        begin
          repeat (step / 2) @(posedge clk_core);
          drive_reset(which, MIN_RESET_CORE, MIN_RESET_CFG, lag_ns);
        end
      join

      // Outcome of the interrupted access
      after_reset = answered && accept_time > release_time;
      before_release = answered && !after_reset && (which & RESET_CORE) != 0;
      accept_ns = accept_time - 0.05;
      decide_ns = response_time - 0.05 - cfg_ns;
      lead_ns = fall_time - accept_ns;
      expected_value = old_value;
      any_value = 1'b0;
      if (answered) begin
        answered_count++;
        if (resp == RESP_OKAY) okay_count++;
        if (resp != RESP_OKAY && resp != RESP_SLVERR)
          fail($sformatf("step %0d: response %0d", step, resp));
        if (!before_release && resp != want_resp)
          fail($sformatf("step %0d: response %0d where no core reset was seen, expected %0d", step, resp, want_resp));
        if (before_release && accept_ns > fall_time) begin
          sure_cut_count++;
          if (resp != RESP_SLVERR)
            fail($sformatf("step %0d: accepted %0.3f ns after rst_core_n fell, answered %0d, expected SLVERR", step,
                           accept_ns - fall_time, resp));
        end else if (before_release && decide_ns <= fall_time + cfg_ns) begin
          sure_done_count++;
          if (resp != want_resp)
            fail($sformatf("step %0d: answered %0d, %0.3f ns before rst_core_n fell plus one cfg period, expected %0d",
                           step, resp, fall_time + cfg_ns - decide_ns, want_resp));
        end
        if (before_release && !decode_error) begin
          if (resp == RESP_SLVERR) begin
            cut_count++;
            if (lead_ns > cut_lead_max) cut_lead_max = lead_ns;
          end else begin
            done_count++;
            if (lead_ns < done_lead_min) done_lead_min = lead_ns;
          end
        end
        if (is_read && resp == RESP_OKAY && data != (after_reset ? reset_value : old_value))
          fail($sformatf("step %0d: read gave %08h, expected %08h", step, data,
                         after_reset ? reset_value : old_value));
        if (is_read && resp == RESP_SLVERR && data != 0)
          fail($sformatf("step %0d: SLVERR read data %08h, expected 0", step, data));
      end else begin
        dropped_count++;
        if (!(which & RESET_CFG))
          fail($sformatf("step %0d: access dropped by a core reset alone", step));
      end
      if (which & RESET_CORE) expected_value = (after_reset && !is_read) ? new_value : reset_value;
      else if (!is_read && answered && resp == RESP_OKAY) expected_value = new_value;
      else if (!is_read) any_value = 1'b1;
      if (decode_error) begin
        expected_value = 32'h0;
        any_value = 1'b0;
      end

      // First access after the reset
      axi_read(addr, 4 * AXI_BOUND_CFG, data, resp, answered);
      if (!answered || resp != want_resp)
        fail($sformatf("step %0d: first read after the reset failed", step));
      else if (any_value && data != old_value && data != new_value)
        fail($sformatf("step %0d: %03h reads %08h, neither old %08h nor new %08h",
                       step, addr, data, old_value, new_value));
      else if (!any_value && data != expected_value)
        fail($sformatf("step %0d: %03h reads %08h after the reset, expected %08h",
                       step, addr, data, expected_value));
      read_checked(12'h000, 32'h48425331, '1, RESP_OKAY);
    end

    // Cut accesses must all have been accepted closer to the reset than completed ones, within the
    // phase spread of one cycle of each clock
    if (cut_count > 0 && done_count > 0) begin
      $display("[%0t] cut up to %0.3f ns after acceptance, completed from %0.3f ns", $time, cut_lead_max,
               done_lead_min);
      if (cut_lead_max > done_lead_min + core_ns + cfg_ns)
        fail($sformatf("SLVERR for an access accepted %0.3f ns before the reset, OKAY for one at %0.3f ns",
                       cut_lead_max, done_lead_min));
    end
    if (which == RESET_CORE && !decode_error && (cut_count == 0 || done_count == 0))
      fail($sformatf("sweep saw %0d cut and %0d completed accesses, expected both", cut_count, done_count));
    $display("[%0t] sweep done: %0d answered (%0d OKAY, %0d cut, %0d completed; %0d and %0d fixed by timing), %0d dropped",
             $time, answered_count, okay_count, cut_count, done_count, sure_cut_count, sure_done_count,
             dropped_count);
  endtask

  // Script interpreter
  task automatic run_script();
    logic [7:0] code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [95:0] w;
    expectation_t entry;
    string text;
    longint start;
    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      {code, a, b, c, w} = script[pc];
      case (code)
        OP_END: return;
        OP_WORD: begin
          stream_words.push_back(w);
          stream_closes.push_back(int'(a));
          stream_flags.push_back(b[1:0]);
        end
        OP_EXPECT: begin
          entry.number = expect_issued;
          entry.slot_a = int'(a);
          entry.slot_b = int'(b);
          entry.mode = int'(c);
          entry.passes_a = int'(w[31:0]);
          entry.passes_b = int'(w[63:32]);
          expected.push_back(entry);
          expect_issued++;
        end
        OP_WRITE: write_checked(a[11:0], b, c[3:0], c[5:4], c[31:16] == 0 ? AXI_BOUND_CFG : int'(c[31:16]));
        OP_READ: read_checked(a[11:0], b, w[31:0], c[5:4]);
        OP_COMMIT: begin
          write_checked(ADDR_COMMIT, 32'h1, 4'hF, RESP_OKAY, b == 0 ? AXI_BOUND_CFG : int'(b));
          if (a[0]) wait_pending_clear(PENDING_BOUND_CORE);
        end
        OP_WAIT_PENDING: wait_pending_clear(a == 0 ? PENDING_BOUND_CORE : int'(a));
        OP_SYNC: begin
          start = core_cycle;
          while (stream_words.size() > 0 && core_cycle - start < DRAIN_BOUND_CORE) @(posedge clk_core);
          if (stream_words.size() > 0) fail("candidate stream stopped");
        end
        OP_DRAINED: wait_drained(a == 0 ? DRAIN_BOUND_CORE : int'(a));
        OP_DELAY: repeat (a) @(posedge clk_core);
        OP_GAPS: gap_percent = int'(a);
        OP_DRAIN_MODE: begin
          drain_mode = int'(a);
          drain_percent = int'(b);
        end
        OP_PERF: check_perf(longint'(a), longint'(b), int'(c[7:0]), c[8]);
        OP_RESET: begin
          $display("[%0t] reset %s for %0d core and %0d cfg cycles", $time,
                   a == 1 ? "rst_core_n" : a == 2 ? "rst_cfg_n" : "both", b, c);
          drive_reset(int'(a), int'(b), int'(c));
        end
        OP_NOTE: begin
          text = "";
          for (int i = 11; i >= 0; i--) text = $sformatf("%s%c", text, w[8*i +: 8]);
          $display("[%0t] case %s: %s", $time, case_name, text);
        end
        OP_RACE: race(a[11:0], b, c, w[63:32], int'(w[15:8]), int'(w[23:16]), w[1:0], w[5:4]);
        OP_COMMIT_RACE: commit_race(a[11:0], b, c, w[31:0], int'(w[39:32]));
        OP_CLEAR_RACE: clear_race(int'(signed'(b)), w, int'(a), c[1:0]);
        OP_TAKEN: taken_check(longint'(a), longint'(b));
        OP_COMMIT_HOLD: commit_hold(int'(a), b[11:0], w[31:0], longint'(c));
        OP_STATUS_POLL: status_poll(int'(a), int'(b), int'(c));
        OP_IDLE_COMMIT: idle_commit();
        OP_ROUND: begin
          round_word = longint'(a);
          round_cycle = core_cycle;
        end
        OP_CAPACITY: capacity_probe();
        OP_RULE1: rule1_hold(int'(a), int'(b), longint'(c), int'(w[51:48]), w[43:32], w[31:0]);
        OP_WAIT_BEAT: begin
          start = core_cycle;
          while (!(sb_done > int'(b) || (expected.size() > 0 && expected[0].number == int'(b) && sb_beat > int'(a)))
                 && core_cycle - start < DRAIN_BOUND_CORE)
            @(posedge clk_core);
          if (core_cycle - start >= DRAIN_BOUND_CORE) fail("beat awaited never came");
        end
        OP_SWEEP: sweep(int'(a), b[11:0], c, w[31:0], w[63:32], w[64], w[65]);
        OP_AXI_JITTER: axi_jitter = a[0];
        OP_DRAIN_CHECK: begin
          if (a[0]) begin
            drain_check = 1'b1;
            latency_bound = int'(b);
            latency_min = -1;
            latency_max = -1;
            period_max = -1;
            previous_bin_empty = 1'b1;
          end else begin
            drain_check = 1'b0;
            if (latency_min >= 0)
              $display("[%0t] drain from an idle block: first beat %0d to %0d cycles after the closing word (limit %0d)",
                       $time, latency_min, latency_max, latency_bound);
            if (period_max >= 0)
              $display("[%0t] back-to-back empty bins: %0d cycles from one first beat to the next (limit %0d)",
                       $time, period_max, BEATS_PER_BIN + BIN_GAP_BOUND);
          end
        end
        default: begin
          fail($sformatf("unknown script operation %02h at %0d", code, pc));
          return;
        end
      endcase
    end
  endtask

  // Main sequence
  initial begin
    string names[$];
    string part;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Split a list of cases, which run one after another from a power-on reset each
    part = "";
    for (int i = 0; i < test_name.len(); i++) begin
      if (test_name[i] == ",") begin
        names.push_back(part);
        part = "";
      end else begin
        part = {part, string'(test_name[i])};
      end
    end
    names.push_back(part);
    wait (clocks_ready);

    foreach (names[n]) begin
      case_name = names[n] == "random" ? $sformatf("random_%0d", seed) : names[n];
      $display("[%0t] test %s, case %s, seed %0d", $time, names[n], case_name, seed);
      script[0] = '0;
      $readmemh({"tests/cases/", case_name, "_script.hex"}, script);
      $readmemh({"tests/cases/", case_name, "_beats.hex"}, beats);

      // Refuse a run whose case was not found, since an empty script would pass
      if (script[0][199:192] !== OP_NOTE) begin
        $display("[%0t] no script for test %s in tests/cases", $time, names[n]);
        $display("BENCH FAIL");
        $finish;
      end

      // Power-on reset at the minimum length
      drive_reset(RESET_CORE | RESET_CFG, MIN_RESET_CORE, MIN_RESET_CFG);
      $display("[%0t] reset released", $time);
      expect_issued = 0;
      sb_done = 0;
      done_cycles.delete();
      case_first_word = words_accepted;
      block_capacity = -1;

      run_script();
      wait_drained(DRAIN_BOUND_CORE);
      if (expected.size() != 0) fail($sformatf("%0d bins never drained", expected.size()));
      $display("[%0t] case %s done: %0d bins, %0d words", $time, case_name, expect_issued,
               words_accepted - case_first_word);
    end

    $display("[%0t] %0d bins checked, %0d words sent, %0d AXI accesses taking %0d to %0d cfg cycles",
             $time, bins_checked, words_accepted, axi_accesses, axi_latency_min, axi_latency_max);
    $display("[%0t] %0d core cycles", $time, core_cycle);
    $display("[%0t] %0d STATUS reads, %0d of them with taken words waiting from acceptance to response", $time,
             idle_reads, idle_reads_busy);
    if (either_old + either_new > 0)
      $display("[%0t] bins racing a commit: %0d rendered with the old settings, %0d with the new", $time,
               either_old, either_new);
    if (race_read_first + race_write_first > 0)
      $display("[%0t] reads offered ahead of a write: %0d taken first, %0d second", $time, race_read_first,
               race_write_first);
    if (commit_race_okay + commit_race_slverr > 0)
      $display("[%0t] writes behind COMMIT: %0d OKAY, %0d SLVERR", $time, commit_race_okay, commit_race_slverr);
    if (clear_race_set + clear_race_cleared > 0)
      $display("[%0t] framing errors racing a clear of bin_error: %0d left it set, %0d cleared", $time,
               clear_race_set, clear_race_cleared);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    longint limit_us;
    limit_us = 150;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("[%0t] watchdog: the run did not finish in %0d us", $time, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
