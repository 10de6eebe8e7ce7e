// ============================================================================
// snaefell_iqc_tb.sv  Self-checking testbench of Snaefell-IQC
// ============================================================================

`timescale 1ns/1ps

module snaefell_iqc_tb;

  // --------------------------------------------------------------------------
  // Limits and run settings
  // --------------------------------------------------------------------------
  localparam int SYMBOL_BEATS       = 4096;
  localparam int GROUP_TONES        = 64;
  localparam int GROUPS             = SYMBOL_BEATS / GROUP_TONES;
  localparam int CLEAR_CYCLES       = 64;
  localparam int FIRST_ACCEPT_MAX   = CLEAR_CYCLES + 16;
  localparam int LATENCY_MAX        = 17;
  localparam int PAIR_SPAN_MAX      = 8704;
  localparam int STALL_ALTERNATE    = SYMBOL_BEATS + 1024;
  localparam int STALL_ONE_CHAIN    = 2 * SYMBOL_BEATS + 1024;

  localparam int RESET_EDGES        = 8;
  localparam int MID_RESET_EDGES    = 4;
  localparam int HELD_BEFORE_RESET  = 8;
  localparam int PULSE_LEAD         = 64;

  localparam int LONG_HOLD_CYCLES   = 10240;
  localparam int LONG_HOLD_LEAD     = 8;
  localparam int HELD_STALL_MIN     = 1024;
  localparam int PAIR_HOLD_AT       = 32;
  localparam int PAIR_HOLD_MIN      = 80;
  localparam int REPLY_HOLD_CYCLES  = 40;
  localparam int TONE_HOLD_CYCLES   = 30;
  localparam int OUTPUT_HOLD_AT     = 2000;
  localparam int OUTPUT_HOLD_CYCLES = 100;
  localparam int LATENCY_CHECKS_MIN = 9;

  localparam int DRAIN_CYCLES       = 1024;
  localparam int IDLE_MAX           = 16384;

  typedef logic [35:0] beat_t;
  typedef beat_t beat_queue_t[$];

  typedef struct {
    int first;
    int beats;
    int kind;
    int last_in;
  } job_t;
  typedef job_t job_queue_t[$];

  typedef struct {
    int job;
    int last_in;
    int next_first;
    int next_last;
    int bound;
  } pair_t;

  typedef struct {
    int position;
    int cycles;
    bit long_hold;
  } hold_t;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] s_axis_tdata  = '0;
  logic [3:0]  s_axis_tuser  = '0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tuser;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  snaefell_iqc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  string       test_name          = "";
  int          seed               = 1;
  string       before_reset       = "";
  real         period_ns          = 0.941;
  bit          failed             = 1'b0;
  bit          finished           = 1'b0;
  bit          configured         = 1'b0;

  bit          check_latency      = 1'b0;
  bit          check_pair_stall   = 1'b0;
  bit          check_gapless      = 1'b0;
  bit          random_stalls      = 1'b0;
  bit          mid_reset          = 1'b0;
  bit          held_at_reset      = 1'b0;
  bit          pulse_reset        = 1'b0;
  bit          throughput         = 1'b0;
  bit          hold_after_reset   = 1'b0;
  bit          check_windows      = 1'b0;

  beat_queue_t in_beats;
  beat_queue_t out_beats;
  job_queue_t  jobs;
  beat_queue_t in_after_reset;
  beat_queue_t out_after_reset;
  job_queue_t  jobs_after_reset;
  pair_t       pairs[$];
  hold_t       holds[$];

  int unsigned random_state       = 32'h1;
  int          cycle              = 0;
  int          cycle_limit        = 0;
  int          idle_cycles        = 0;

  // reset tracking
  bit          rst_prev           = 1'b1;
  int          reset_count        = 0;
  int          low_edges          = 0;
  int          since_release      = -1;
  bit          first_pending      = 1'b0;
  int          first_accept_delay = 0;

  // mid-run reset
  int          reset_at           = 0;
  int          reset_until        = 0;
  bit          reset_armed        = 1'b0;
  bit          reset_done         = 1'b0;
  bit          reset_requested    = 1'b0;
  int          held_countdown     = 0;
  int          pulse_after        = -1;
  int          pulse_countdown    = 0;
  int          reset_out_index    = 0;
  int          reset_in_index     = 0;

  // input side
  int          accept_index       = 0;
  int          in_edge[$];
  int          stall_mark[$];
  int          stall_total        = 0;
  int          stall_run          = 0;
  int          ready_mark[$];
  int          ready_low_total    = 0;
  int          gap_left           = 0;
  int          gap_mode           = 0;
  int          gap_mode_left      = 0;

  // output side
  int          out_index          = 0;
  int          job_next           = 0;
  int          job_current        = -1;
  int          job_start_cycle    = 0;
  bit          hold_pending       = 1'b0;
  beat_t       held_beat          = '0;
  int          max_latency        = -1;
  int          latency_count      = 0;
  int          tone_count         = 0;
  int          first_tone_cycle   = -1;
  int          last_tone_cycle    = 0;
  int          window_max_latency = -1;
  int          window_checks      = 0;

  // output ready pattern
  int          hold_next          = 0;
  int          hold_left          = 0;
  bit          hold_long          = 1'b0;
  int          ready_mode         = 0;
  int          ready_mode_left    = 0;
  int          ready_percent      = 100;

  int          drain_left         = -1;

  // next drive values
  logic        next_rst_n;
  logic        next_tvalid;
  beat_t       next_beat;
  logic        next_ready;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
      failed = 1'b1;
      $finish;
    end
  endfunction

  // xorshift32, so that a run repeats whatever seeds the simulator is given
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned draw(int unsigned range);
    return next_random() % range;
  endfunction

  // Idle input carries random words, so that the block must qualify its
  // input with s_axis_tvalid.
  function automatic beat_t idle_beat();
    return {4'(next_random()), 32'(next_random())};
  endfunction

  function automatic beat_queue_t read_beats(string path);
    beat_queue_t beats;
    string       line;
    beat_t       value;
    int          fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return beats;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) != 1) begin
        fail($sformatf("unreadable line in %s: %s", path, line));
        break;
      end
      beats.push_back(value);
    end
    $fclose(fd);
    if (beats.size() == 0) fail($sformatf("no beats in %s", path));
    return beats;
  endfunction

  function automatic job_queue_t read_jobs(string path);
    job_queue_t jobs_read;
    job_t       job;
    string      line;
    int         fd;
    int         first;
    int         beats;
    int         kind;
    int         last_in;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return jobs_read;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%d %d %d %d", first, beats, kind, last_in) != 4) begin
        fail($sformatf("unreadable line in %s: %s", path, line));
        break;
      end
      job.first = first;
      job.beats = beats;
      job.kind = kind;
      job.last_in = last_in;
      jobs_read.push_back(job);
    end
    $fclose(fd);
    if (jobs_read.size() == 0) fail($sformatf("no jobs in %s", path));
    return jobs_read;
  endfunction

  // jobs must tile the expected output and name input beats that exist
  function automatic void check_vectors(string name, beat_queue_t ins, beat_queue_t outs,
                                        job_queue_t list);
    int position;
    int last_in;
    position = 0;
    last_in = -1;
    foreach (list[j]) begin
      if (list[j].first != position || list[j].beats <= 0
          || list[j].first + list[j].beats > outs.size()
          || list[j].kind < 0 || list[j].kind > 3
          || list[j].last_in < last_in || list[j].last_in >= ins.size()) begin
        fail($sformatf("%s job %0d does not match its vectors", name, j));
        return;
      end
      if (outs[list[j].first][32] !== 1'b1 || outs[list[j].first][35:34] != 2'(list[j].kind)) begin
        fail($sformatf("%s job %0d first beat has tuser %h", name, j,
                       outs[list[j].first][35:32]));
        return;
      end
      position = position + list[j].beats;
      last_in = list[j].last_in;
    end
    if (position != outs.size()) fail($sformatf("%s jobs cover %0d of %0d output beats",
                                                name, position, outs.size()));
  endfunction

  function automatic void load_run(string name);
    in_beats = read_beats({"tests/cases/", name, ".in.hex"});
    out_beats = read_beats({"tests/cases/", name, ".out.hex"});
    jobs = read_jobs({"tests/cases/", name, ".jobs.txt"});
    if (!failed) check_vectors(name, in_beats, out_beats, jobs);
  endfunction

  function automatic void load_after_reset(string name);
    in_after_reset = read_beats({"tests/cases/", name, ".in.hex"});
    out_after_reset = read_beats({"tests/cases/", name, ".out.hex"});
    jobs_after_reset = read_jobs({"tests/cases/", name, ".jobs.txt"});
    if (!failed) check_vectors(name, in_after_reset, out_after_reset, jobs_after_reset);
  endfunction

  // Every stall from the end of B to the last beat of the next symbol is
  // counted against the pair, wherever inside that symbol the input stops.
  // A packet in between waits for the whole pair, so it gets the one-chain
  // bound.
  function automatic void find_pairs();
    pair_t pair;
    bit    packet_between;
    bit    chain_b;
    pairs.delete();
    foreach (jobs[j]) begin
      if (jobs[j].kind != 2) continue;
      pair.job = j;
      pair.last_in = jobs[j].last_in;
      pair.next_first = -1;
      packet_between = 1'b0;
      chain_b = out_beats[jobs[j].first][33];
      for (int i = jobs[j].last_in + 1; i < in_beats.size(); i++) begin
        if (!in_beats[i][32]) continue;
        if (in_beats[i][35:34] == 2'd3) begin
          packet_between = 1'b1;
          continue;
        end
        pair.next_first = i;
        break;
      end
      pair.next_last = in_beats.size() - 1;
      if (pair.next_first >= 0) begin
        for (int i = pair.next_first + 1; i < in_beats.size(); i++) begin
          if (in_beats[i][32]) begin
            pair.next_last = i - 1;
            break;
          end
        end
      end
      if (pair.next_first >= 0 && !packet_between && in_beats[pair.next_first][33] != chain_b)
        pair.bound = STALL_ALTERNATE;
      else
        pair.bound = STALL_ONE_CHAIN;
      pairs.push_back(pair);
    end
  endfunction

  // A long hold starts a few beats before the end of the first symbol that
  // has at least two symbols of input behind it, so that both buffers of its
  // chain fill while the output is held. Short holds go into every other job,
  // and also onto the last beat of each reply and of the run, where the
  // output register holds the only beat in the block.
  //
  // A pair job is held in every odd group from the middle of its error
  // beats, one cycle longer each time. The first error step of the next
  // group then waits for a credit, and the sweep moves its tap prefetch
  // across the write-back of the group before, so that one prefetch must
  // wait for the macro.
  function automatic void plan_holds();
    hold_t hold;
    bit    long_planned;
    long_planned = 1'b0;
    holds.delete();
    foreach (jobs[j]) begin
      hold.long_hold = 1'b0;
      if (jobs[j].kind == 3) begin
        hold.position = jobs[j].first + 3;
        hold.cycles = REPLY_HOLD_CYCLES;
        holds.push_back(hold);
        hold.position = jobs[j].first + jobs[j].beats - 1;
      end
      else if (!long_planned && jobs[j].kind != 2
               && in_beats.size() - 1 - jobs[j].last_in >= 2 * SYMBOL_BEATS) begin
        hold.position = jobs[j].first + jobs[j].beats - LONG_HOLD_LEAD;
        hold.cycles = LONG_HOLD_CYCLES;
        hold.long_hold = 1'b1;
        long_planned = 1'b1;
      end
      else if (jobs[j].kind == 2) begin
        for (int group = 1; group < GROUPS; group += 2) begin
          hold.position = jobs[j].first + group * GROUP_TONES + PAIR_HOLD_AT;
          hold.cycles = PAIR_HOLD_MIN + group / 2;
          holds.push_back(hold);
        end
        continue;
      end
      else begin
        hold.position = jobs[j].first + 2000;
        hold.cycles = TONE_HOLD_CYCLES;
      end
      holds.push_back(hold);
    end
    if (holds[holds.size() - 1].position != out_beats.size() - 1) begin
      hold.position = out_beats.size() - 1;
      hold.cycles = REPLY_HOLD_CYCLES;
      hold.long_hold = 1'b0;
      holds.push_back(hold);
    end
    if (!long_planned) fail("no symbol with two symbols of input behind it for the long hold");
  endfunction

  // The mid-run reset lands inside the output of a symbol that is still
  // followed by input, at a point that the seed moves. A pair job is taken
  // first where there is one, so that the reset also meets a tap update.
  //
  // A pulse holds rst_n low for one edge only, PULSE_LEAD cycles after the
  // last beat of the first full data or A symbol. The block starts that
  // symbol's output at its last beat, so the pulse falls where the second
  // group of its tones enters the network.
  function automatic void plan_reset();
    int behind;
    int latest;
    int offset;
    held_at_reset = (seed % 2 == 0);
    if (pulse_reset) begin
      foreach (jobs[j]) begin
        if (jobs[j].kind > 1 || jobs[j].beats != SYMBOL_BEATS) continue;
        pulse_after = jobs[j].last_in;
        $display("reset pulse planned %0d cycles after input beat %0d", PULSE_LEAD, pulse_after);
        return;
      end
      fail("no full data or A symbol for the reset pulse");
      return;
    end
    for (int pass = 0; pass < 2; pass++) begin
      foreach (jobs[j]) begin
        if (jobs[j].kind == 3 || jobs[j].beats != SYMBOL_BEATS) continue;
        if (pass == 0 && jobs[j].kind != 2) continue;
        behind = in_beats.size() - 1 - jobs[j].last_in;
        latest = ((behind < SYMBOL_BEATS) ? behind : SYMBOL_BEATS) - 256;
        if (latest < 512) continue;
        if (seed == 1) offset = (latest < SYMBOL_BEATS / 2) ? latest : SYMBOL_BEATS / 2;
        else offset = 256 + (seed * 997) % (latest - 256);
        reset_at = jobs[j].first + offset;
        reset_until = jobs[j].first + jobs[j].beats - 128;
        $display("reset planned inside job %0d (type %0d) at output beat %0d", j,
                 jobs[j].kind, reset_at);
        return;
      end
    end
    fail("no symbol before the reset has input behind its output");
  endfunction

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------
  initial begin : setup
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    random_state = 32'h9E3779B9 ^ seed;
    if (random_state == 0) random_state = 32'h1;

    case (test_name)
      "workload": begin
        load_run("workload");
        check_latency = 1'b1;
        throughput = 1'b1;
      end
      "calibration", "single_chain": begin
        load_run(test_name);
        check_latency = 1'b1;
        check_pair_stall = 1'b1;
      end
      "config", "framing", "edges": begin
        load_run(test_name);
        check_latency = 1'b1;
      end
      "backpressure": begin
        load_run("backpressure");
        load_after_reset("output_hold");
        before_reset = "backpressure";
        hold_after_reset = 1'b1;
        if (!failed) plan_holds();
      end
      "stalls": begin
        load_run("stalls");
        random_stalls = 1'b1;
      end
      "reset": begin
        if (!$value$plusargs("before=%s", before_reset)) before_reset = "reset_a";
        load_run(before_reset);
        load_after_reset("reset_b");
        check_latency = 1'b1;
        mid_reset = 1'b1;
        pulse_reset = $test$plusargs("pulse");
        if (!failed) plan_reset();
      end
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    if (!failed) begin
      find_pairs();
      check_gapless = throughput && gapless_jobs();
      cycle_limit = 8 * (in_beats.size() + out_beats.size() + in_after_reset.size()
                    + out_after_reset.size()) + 100000;
      $display("run %s seed %0d period %0.3f ns: %0d input beats, %0d output beats, %0d jobs",
               test_name, seed, period_ns, in_beats.size() + in_after_reset.size(),
               out_beats.size() + out_after_reset.size(), jobs.size() + jobs_after_reset.size());
      configured = 1'b1;
    end
  end

  // the output runs without a gap when only data symbols lie between the
  // first and the last tone
  function automatic bit gapless_jobs();
    int first_tone_job;
    int last_tone_job;
    first_tone_job = -1;
    last_tone_job = -1;
    foreach (jobs[j]) begin
      if (jobs[j].kind <= 1) begin
        if (first_tone_job < 0) first_tone_job = j;
        last_tone_job = j;
      end
    end
    if (first_tone_job < 0) return 1'b0;
    for (int j = first_tone_job; j <= last_tone_job; j++)
      if (jobs[j].kind != 0) return 1'b0;
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  initial begin : clock
    real low_ns;
    real high_ns;
    wait (configured || failed);
    low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    high_ns = period_ns - low_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Edge checks and drive
  // --------------------------------------------------------------------------
  always @(posedge clk) begin : edge_step
    bit    reset_edge;
    bit    in_take;
    bit    out_take;

    cycle++;
    next_rst_n = rst_n;
    next_tvalid = s_axis_tvalid;
    next_beat = {s_axis_tuser, s_axis_tdata};
    next_ready = m_axis_tready;

    if (!failed && !finished) begin
      reset_edge = !rst_n && rst_prev;
      in_take = rst_n && s_axis_tvalid && s_axis_tready;
      out_take = rst_n && m_axis_tvalid && m_axis_tready;

      // Reset behaviour
      if (reset_edge) begin
        reset_count++;
      end
      else if (!rst_n && (s_axis_tready || m_axis_tvalid)) begin
        fail($sformatf("s_axis_tready %b m_axis_tvalid %b while rst_n is low",
                       s_axis_tready, m_axis_tvalid));
      end
      if (!rst_n) begin
        low_edges++;
        since_release = -1;
      end
      else begin
        low_edges = 0;
        since_release++;
      end
      if (rst_n && since_release < CLEAR_CYCLES && s_axis_tready)
        fail($sformatf("s_axis_tready high %0d cycles after reset, inside the tap clear",
                       since_release));
      if (rst_n && since_release == 0) first_pending = 1'b1;
      if (in_take && first_pending) begin
        first_pending = 1'b0;
        first_accept_delay = since_release;
      end
      if (first_pending && since_release > FIRST_ACCEPT_MAX)
        fail($sformatf("first beat after reset not accepted within %0d cycles", FIRST_ACCEPT_MAX));

      // Output handshake
      if (hold_pending) begin
        if (!m_axis_tvalid)
          fail($sformatf("m_axis_tvalid fell before output beat %0d was taken", out_index));
        else if ({m_axis_tuser, m_axis_tdata} !== held_beat)
          fail($sformatf("output beat %0d changed while held: %09h then %09h", out_index,
                         held_beat, {m_axis_tuser, m_axis_tdata}));
      end
      hold_pending = rst_n && m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tuser, m_axis_tdata};

      // Output beats
      if (out_take) take_output();

      // Input beats
      if (in_take) take_input();
      if (rst_n && since_release >= CLEAR_CYCLES && s_axis_tvalid && !s_axis_tready) begin
        stall_total++;
        stall_run++;
      end
      else begin
        stall_run = 0;
      end
      if (!m_axis_tready) ready_low_total++;

      // Watchdogs
      if (in_take || out_take) idle_cycles = 0;
      else idle_cycles++;
      if (idle_cycles > IDLE_MAX)
        fail($sformatf("no transfer for %0d cycles (input %0d of %0d, output %0d of %0d)",
                       IDLE_MAX, accept_index, in_beats.size(), out_index, out_beats.size()));
      if (cycle > cycle_limit)
        fail($sformatf("watchdog after %0d cycles (input %0d of %0d, output %0d of %0d)",
                       cycle_limit, accept_index, in_beats.size(), out_index, out_beats.size()));

      // Reset between segments
      if (reset_edge && (mid_reset || hold_after_reset) && reset_count == 2)
        start_second_segment();
      if (mid_reset) control_mid_reset(in_take);

      // Reset release
      if (!rst_n && low_edges == ((reset_count == 1 || !mid_reset) ? RESET_EDGES
                                  : pulse_reset ? 1 : MID_RESET_EDGES))
        next_rst_n = 1'b1;

      // Input source
      drive_input(in_take);

      // Output ready
      if (rst_n && !(reset_armed && !reset_done)) drive_ready();

      // End of run
      if (drain_left < 0 && (!mid_reset || reset_done) && rst_n
          && accept_index == in_beats.size() && out_index == out_beats.size()
          && hold_left == 0)
        drain_left = DRAIN_CYCLES;
      else if (drain_left > 0)
        drain_left--;
      if (drain_left == 0 && !failed) begin
        if (hold_after_reset && !reset_done) begin
          // reset ahead of the output hold segment
          next_rst_n = 1'b0;
          reset_out_index = out_index;
          reset_in_index = accept_index;
        end
        else begin
          finished = 1'b1;
        end
      end
    end

    rst_prev = rst_n;
    rst_n <= next_rst_n;
    s_axis_tvalid <= next_tvalid;
    {s_axis_tuser, s_axis_tdata} <= next_beat;
    m_axis_tready <= next_ready;
  end

  // --------------------------------------------------------------------------
  // Output beat
  // --------------------------------------------------------------------------
  function automatic void take_output();
    beat_t got;
    beat_t expected;
    int    latency;
    int    span;
    job_t  job;
    got = {m_axis_tuser, m_axis_tdata};
    if (out_index >= out_beats.size()) begin
      fail($sformatf("output beat %0d beyond the %0d expected: got %09h", out_index,
                     out_beats.size(), got));
      return;
    end
    expected = out_beats[out_index];
    if (got !== expected) begin
      fail($sformatf("output beat %0d: expected %09h got %09h", out_index, expected, got));
      return;
    end

    // job start and latency
    if (job_next < jobs.size() && out_index == jobs[job_next].first) begin
      job = jobs[job_next];
      job_current = job_next;
      job_start_cycle = cycle;
      job_next++;
      if (job.kind != 3) begin
        latency = (job.last_in < in_edge.size()) ? cycle - in_edge[job.last_in] : 0;
        if (check_latency) begin
          if (latency > LATENCY_MAX)
            fail($sformatf("job %0d (type %0d) latency %0d cycles, above %0d", job_current,
                           job.kind, latency, LATENCY_MAX));
          if (latency > max_latency) max_latency = latency;
          latency_count++;
        end
        if (check_windows) check_window(job_current, latency);
      end
    end

    // pair job span
    if (job_current >= 0 && jobs[job_current].kind == 2
        && out_index == jobs[job_current].first + jobs[job_current].beats - 1) begin
      span = cycle - job_start_cycle + 1;
      if (check_latency) $display("pair job %0d: output spans %0d cycles", job_current,
                                  span);
      if (check_latency && span > PAIR_SPAN_MAX)
        fail($sformatf("pair job %0d: output spans %0d cycles, above %0d",
                       job_current, span, PAIR_SPAN_MAX));
    end

    // tone rate
    if (expected[35:34] <= 2'd1) begin
      if (first_tone_cycle < 0) first_tone_cycle = cycle;
      last_tone_cycle = cycle;
      tone_count++;
    end

    out_index++;
  endfunction

  // The ready count is sampled before the edge adds its own low, so the
  // window runs from the accept of the first beat to this transfer, both
  // edges included. A symbol with any low edge in that window is only
  // reported.
  function automatic void check_window(int job_index, int latency);
    int first_in;
    int low_count;
    first_in = jobs[job_index].last_in;
    if (first_in >= ready_mark.size()) begin
      fail($sformatf("job %0d output began before its last tone was accepted", job_index));
      return;
    end
    while (first_in > 0 && !in_beats[first_in][32]) first_in--;
    low_count = ready_low_total - ready_mark[first_in];
    if (low_count > 0) begin
      $display("job %0d (type %0d) latency %0d cycles, not checked: m_axis_tready low for %0d edges",
               job_index, jobs[job_index].kind, latency, low_count);
      return;
    end
    if (latency > LATENCY_MAX)
      fail($sformatf("job %0d (type %0d) latency %0d cycles with m_axis_tready high, above %0d",
                     job_index, jobs[job_index].kind, latency, LATENCY_MAX));
    if (latency > window_max_latency) window_max_latency = latency;
    window_checks++;
  endfunction

  // --------------------------------------------------------------------------
  // Input beat
  // --------------------------------------------------------------------------
  function automatic void take_input();
    beat_t sent;
    sent = {s_axis_tuser, s_axis_tdata};
    if (accept_index >= in_beats.size() || sent !== in_beats[accept_index]) begin
      fail($sformatf("input beat %0d accepted as %09h, not as offered", accept_index, sent));
      return;
    end
    in_edge.push_back(cycle);
    stall_mark.push_back(stall_total);
    ready_mark.push_back(ready_low_total);
    accept_index++;
  endfunction

  // The source holds a beat until it is taken, and drops it during reset.
  function automatic void drive_input(bit in_take);
    if (rst_n && s_axis_tvalid && !in_take) return;
    if (rst_n && random_stalls && gap_left > 0) begin
      gap_left--;
      next_tvalid = 1'b0;
      next_beat = idle_beat();
    end
    else if (rst_n && accept_index < in_beats.size()) begin
      next_tvalid = 1'b1;
      next_beat = in_beats[accept_index];
      if (random_stalls) gap_left = draw_gap();
    end
    else begin
      next_tvalid = 1'b0;
      next_beat = idle_beat();
    end
  endfunction

  function automatic int draw_gap();
    if (gap_mode_left == 0) begin
      gap_mode = draw(8);
      gap_mode_left = 1 + draw(600);
    end
    gap_mode_left--;
    case (gap_mode)
      0, 1, 2: return 0;
      3, 4:    return (draw(4) == 0) ? 1 + draw(3) : 0;
      5:       return draw(2);
      6:       return (draw(64) == 0) ? 20 + draw(200) : 0;
      default: return (draw(512) == 0) ? 1000 + draw(2000) : 0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Output ready
  // --------------------------------------------------------------------------
  function automatic void drive_ready();
    if (random_stalls) begin
      if (ready_mode_left == 0) begin
        ready_mode = draw(10);
        ready_mode_left = 1 + draw(512);
        ready_percent = 10 + draw(80);
        if (ready_mode == 9) ready_mode_left = 256 + draw(2048);
      end
      ready_mode_left--;
      case (ready_mode)
        0, 1, 2, 3: next_ready = 1'b1;
        4, 5, 6:    next_ready = (draw(100) < ready_percent);
        default:    next_ready = 1'b0;
      endcase
      return;
    end

    if (holds.size() == 0) begin
      next_ready = 1'b1;
      return;
    end

    if (hold_left > 0) begin
      hold_left--;
      if (hold_left == 0) begin
        if (hold_long) check_held_input();
        next_ready = 1'b1;
        hold_next++;
      end
      return;
    end
    if (hold_next < holds.size() && out_index == holds[hold_next].position) begin
      hold_left = holds[hold_next].cycles;
      hold_long = holds[hold_next].long_hold;
      next_ready = 1'b0;
    end
    else if (hold_next < holds.size() && out_index > holds[hold_next].position) begin
      fail($sformatf("hold at output beat %0d missed", holds[hold_next].position));
    end
    else begin
      next_ready = 1'b1;
    end
  endfunction

  // once both buffers are full the input must have stopped well before the
  // end of the long hold
  function automatic void check_held_input();
    $display("long hold of %0d cycles at output beat %0d: input stalled for the last %0d",
             LONG_HOLD_CYCLES, out_index, stall_run);
    if (accept_index >= in_beats.size())
      fail("input ran out during the long hold, so buffer overflow was not exercised");
    else if (stall_run < HELD_STALL_MIN)
      fail($sformatf("input stalled only %0d cycles at the end of a %0d-cycle output hold",
                     stall_run, LONG_HOLD_CYCLES));
  endfunction

  // --------------------------------------------------------------------------
  // Mid-run reset
  // --------------------------------------------------------------------------
  // A beat is offered at the edge that starts the reset, so that the discard
  // of an accepted beat is exercised. In the held variant the output has been
  // held for a few cycles when the reset starts.
  function automatic void control_mid_reset(bit in_take);
    if (reset_count != 1 || !rst_n || reset_requested) return;

    if (pulse_reset) begin
      if (!reset_armed) begin
        if (!in_take || accept_index - 1 != pulse_after) return;
        reset_armed = 1'b1;
        pulse_countdown = PULSE_LEAD;
      end
      pulse_countdown--;
      if (pulse_countdown == 0) begin
        reset_requested = 1'b1;
        next_rst_n = 1'b0;
        reset_out_index = out_index;
        reset_in_index = accept_index;
      end
      return;
    end

    if (!reset_armed) begin
      if (out_index < reset_at) return;
      if (out_index >= reset_until) begin
        fail($sformatf("no input accepted between output beats %0d and %0d of %s",
                       reset_at, reset_until, before_reset));
        return;
      end
      if (!in_take) return;
      reset_armed = 1'b1;
      held_countdown = held_at_reset ? HELD_BEFORE_RESET : 0;
    end

    if (held_countdown > 0) begin
      held_countdown--;
      next_ready = 1'b0;
    end
    else if (in_take) begin
      reset_requested = 1'b1;
      next_rst_n = 1'b0;
      reset_out_index = out_index;
      reset_in_index = accept_index;
    end
  endfunction

  function automatic void start_second_segment();
    reset_done = 1'b1;
    if (reset_out_index == 0) fail("reset came before any output");
    $display("reset at cycle %0d after %0d of %0d %s output beats, %0d of %0d input beats",
             cycle, reset_out_index, out_beats.size(), before_reset, reset_in_index,
             in_beats.size());
    if (held_at_reset) $display("output held for %0d cycles before the reset", HELD_BEFORE_RESET);
    in_beats = in_after_reset;
    out_beats = out_after_reset;
    jobs = jobs_after_reset;
    in_after_reset.delete();
    out_after_reset.delete();
    jobs_after_reset.delete();
    find_pairs();
    accept_index = 0;
    out_index = 0;
    job_next = 0;
    job_current = -1;
    in_edge.delete();
    stall_mark.delete();
    max_latency = -1;
    latency_count = 0;
    tone_count = 0;
    first_tone_cycle = -1;
    next_ready = 1'b1;
    drain_left = -1;
    ready_mark.delete();
    if (hold_after_reset) plan_output_hold();
  endfunction

  // single output hold inside the first symbol
  function automatic void plan_output_hold();
    hold_t hold;
    holds.delete();
    hold_next = 0;
    hold_left = 0;
    check_windows = 1'b1;
    foreach (jobs[j]) begin
      if (jobs[j].kind > 1) continue;
      hold.position = jobs[j].first + OUTPUT_HOLD_AT;
      hold.cycles = OUTPUT_HOLD_CYCLES;
      hold.long_hold = 1'b0;
      holds.push_back(hold);
      $display("output hold of %0d cycles planned at output beat %0d", OUTPUT_HOLD_CYCLES,
               hold.position);
      return;
    end
    fail("no data or A symbol for the output hold");
  endfunction

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  initial begin : report
    int  stall;
    real gtones;
    wait (finished || failed);
    if (!failed) begin
      $display("run %s: %0d cycles, first beat after reset accepted %0d cycles after release",
               test_name, cycle, first_accept_delay);

      // input stall per pair
      foreach (pairs[p]) begin
        if (!check_latency || pairs[p].next_first < 0) continue;
        stall = stall_mark[pairs[p].next_last] - stall_mark[pairs[p].last_in];
        $display("pair job %0d: input stall %0d cycles (bound %0d)", pairs[p].job, stall,
                 pairs[p].bound);
        if (check_pair_stall && stall > pairs[p].bound)
          fail($sformatf("pair job %0d stalled the input %0d cycles, above %0d", pairs[p].job,
                         stall, pairs[p].bound));
      end

      // throughput
      if (throughput && !failed) begin
        if (tone_count == 0) begin
          fail("no tone beats");
        end
        else begin
          gtones = tone_count / ((last_tone_cycle - first_tone_cycle + 1) * period_ns);
          $display("FIGURE gtones_per_s %.4f", gtones);
          if (check_gapless && last_tone_cycle - first_tone_cycle + 1 != tone_count)
            fail($sformatf("%0d data tones took %0d cycles", tone_count,
                           last_tone_cycle - first_tone_cycle + 1));
        end
      end

      // latency
      if (check_latency && !failed) begin
        if (latency_count == 0) fail("no symbol latency measured");
        else $display("FIGURE latency_cycles %0d", max_latency);
      end

      // latency after the output hold
      if (check_windows && !failed) begin
        $display("output hold segment: max latency %0d cycles over %0d symbols checked",
                 window_max_latency, window_checks);
        if (window_checks < LATENCY_CHECKS_MIN)
          fail($sformatf("latency checked on %0d symbols after the output hold, fewer than %0d",
                         window_checks, LATENCY_CHECKS_MIN));
      end
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
