module hagetmau_ecu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ecu_pkg::*;
  import ecu_bench_pkg::*;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rd_valid;
  logic         rd_last;
  logic [255:0] rd_data;
  logic [63:0]  rd_ecc;
  logic         rd_credit;
  logic         pad_valid;
  logic [5:0]   pad_key_id;
  logic [55:0]  pad_data;
  logic         key_valid;
  logic [5:0]   key_id;
  logic [511:0] key_data;
  logic         key_ready;
  logic         line_valid;
  logic         line_last;
  logic [255:0] line_data;
  logic         line_corrected;
  logic         line_poison;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  hagetmau_ecu dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rd_valid       (rd_valid),
    .rd_last        (rd_last),
    .rd_data        (rd_data),
    .rd_ecc         (rd_ecc),
    .rd_credit      (rd_credit),
    .pad_valid      (pad_valid),
    .pad_key_id     (pad_key_id),
    .pad_data       (pad_data),
    .key_valid      (key_valid),
    .key_id         (key_id),
    .key_data       (key_data),
    .key_ready      (key_ready),
    .line_valid     (line_valid),
    .line_last      (line_last),
    .line_data      (line_data),
    .line_corrected (line_corrected),
    .line_poison    (line_poison),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 50.0;
  localparam int BIST_RUNNING_CYCLES = 1349;

  // run options
  string  test_name;
  int     seed;
  real    period_ns;
  real    ring_phase_ns;
  string  vector_file;
  longint cycle_limit;

  // error reporting
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL cycle %0d ring %0d: %s", cycle, ring_cycle, message);
    if (errors == 30) begin
      $display("BENCH FAIL stopped after 30 errors in test %s", test_name);
      $finish;
    end
  endfunction

  // core side state

  typedef struct packed {
    int unsigned id;
    int unsigned slot;
    check_t      normal;
    logic [5:0]  event_key;
    logic        clean;
    longint      first_cycle;
    longint      second_cycle;
  } expect_t;

  typedef struct packed {
    logic [3:0]  code;
    logic [2:0]  device;
    logic [5:0]  key;
    longint      origin;
    int unsigned line_id;
    logic        has_slot;
    int unsigned slot;
    longint      arrive;
    longint      early;
    longint      leave_first;
    longint      leave_last;
    logic        maybe;
    logic        kept;
    logic        crowded;
    int unsigned serial;
  } event_t;

  typedef struct packed {
    logic [63:0] entry;
    longint      read_cycle;
  } log_read_t;

  typedef struct packed {
    logic [5:0] key;
    powers_t    powers;
  } load_t;

  longint cycle;
  bit     core_started;
  bit     core_in_reset;
  bit     core_leave_flag;
  bit     core_outputs_reset;
  longint core_reset_cycle;
  longint active_cycle;
  bit     junk_in_reset;
  bit     junk_idle;

  // controller
  item_t  send_queue[$];
  item_t  current;
  bit     current_busy;
  int     current_phase;
  int     current_count;
  item_t  filler;
  int     stall_cycles;
  int     credits;
  int     outstanding;
  longint credits_since_reset;
  longint released_since_reset;
  longint last_release_cycle;
  int unsigned line_count;

  // aes
  powers_t    key_powers [64];
  logic [63:0] loaded;
  load_t      load_queue[$];
  bit         offering;
  load_t      offer;
  bit         pending;
  load_t      pending_load;
  longint     pending_taken;
  longint     pending_deadline;
  int unsigned pending_wait_id;
  bit         key_ready_before;

  // bist as seen at key_ready
  bit     bist_may_start;
  bit     bist_running;
  longint bist_start [$];
  longint bist_end [$];

  // decrypt side
  expect_t expect_queue[$];
  expect_t out_line;
  int      out_kind;
  bit      out_middle;
  logic    out_corrected;
  logic    out_poison;
  longint  last_out_end;
  int      clean_latency_max;
  int      clean_latency_lines;
  longint  out_first_cycles [$];
  int      out_latencies [$];
  int unsigned lines_clean;
  int unsigned lines_corrected;
  int unsigned lines_poisoned;

  // log model: event_queue holds the entries that the log holds or may hold, and log_counts[p][o]
  // has bit n set when the log may hold n entries, with a LOG_DATA_HI read still to free one (p)
  // and the overflow bit (o)
  localparam bit [128:0] LOG_FULL = 129'd1 << 128;
  event_t    event_queue[$];
  log_read_t log_unmatched[$];
  event_t    log_arrivals[$];
  event_t    log_queue[$];
  event_t    log_group_members[$];
  event_t    log_found_maybe[$];
  event_t    log_recent[$];
  int unsigned log_serial;
  int        log_group_left[longint];
  bit        log_group_write[longint];
  bit        log_group_drop[longint];
  longint    log_group_first[longint];
  longint    log_group_last[longint];
  bit [128:0] log_counts [2][2];
  longint    log_model_cycle;
  longint    log_cleared;
  longint    log_busy_until;
  longint    log_bist_from;
  longint    log_read_from[$];
  longint    log_read_to[$];
  int        log_read_effect[$];
  bit        log_read_open;
  bit        log_read_serving;
  longint    log_last_stamp;
  bit        log_streaming;
  longint    log_trial_arrival;
  longint    log_last_arrival;
  longint    log_slack_from;
  longint    log_slack_to;
  bit        log_loose;
  int        events_read [16];
  int unsigned allocated;
  bit        entry_known;
  logic [5:0] entry_offset;

  // test settings
  int engines;
  int unsigned corrected_before;
  int latency_base;
  bit soaking;
  longint probe_line_cycle;
  int reset_kind;
  int gaps [5] = '{1, 2, 3, 7, 19};
  logic [7:0] burst_registers [3] = '{REG_LINES_CLEAN, REG_ID, REG_LOG_STATUS};
  logic [7:0] read_only [8] = '{REG_ID, REG_BIST_STATUS, REG_KEYS_LOADED_LO, REG_KEYS_LOADED_HI,
                                REG_LINES_CLEAN, REG_LOG_STATUS, REG_LOG_DATA_LO, REG_LOG_DATA_HI};
  string macro_names [11] = '{"u_key_hi", "u_key_lo", "u_hold_0", "u_hold_1", "u_hold_2", "u_hold_3",
                              "u_hold_4", "u_hold_5", "u_hold_6", "u_hold_7", "u_log"};

  event start_test;
  event tick;
  event ring_tick;

  // clocks and watchdog

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/cases/kat_lines.hex";
    random_source::start(seed);

    // ring phase in steps of 0.37 ns, never on a core edge
    ring_phase_ns = 0.13 + 0.37 * real'((seed * 7) % 27);
    begin
      real offset;
      offset = ring_phase_ns - $floor(ring_phase_ns / (period_ns / 2.0)) * (period_ns / 2.0);
      if (offset < 0.05 * period_ns || offset > 0.45 * period_ns)
        ring_phase_ns += 0.11 * period_ns;
    end

    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    drive_core_idle(1'b0);
    key_valid = 1'b0;
    key_id = '0;
    key_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    core_state_clear();
    core_in_reset = 1'b0;
    core_outputs_reset = 1'b0;
    core_reset_cycle = 0;
    foreach (events_read[code])
      events_read[code] = 0;
    cycle = 0;
    ring_cycle = 0;
    core_started = 1'b0;
    ring_started = 1'b0;
    junk_in_reset = 1'b0;
    junk_idle = 1'b1;
    line_count = 0;
    engines = 0;
    clean_latency_max = 0;
    clean_latency_lines = 0;
    cycle_limit = 400_000;

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // let every process set itself up first
    #(period_ns / 100.0);
    model_self_test();

    // watchdog limits, about three times each run's length
    case (test_name)
      "sustained", "latency", "bist_stuck": cycle_limit = 60_000;
      "ring_log": cycle_limit = 400_000;
      default: cycle_limit = 150_000;
    endcase
    if (!(test_name inside {"sustained", "latency", "dead_device", "errors", "keys", "resets",
                            "ring_log", "bist", "bist_stuck", "trial_select"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    -> start_test;
  end

  // one process a test, so that each compiles as a function of its own
  initial begin
    @(start_test);
    if (test_name == "sustained") begin
      test_sustained();
      finish_bench();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "latency") begin
      test_latency();
      finish_bench();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "dead_device") begin
      test_dead_device();
      finish_bench();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "errors") begin
      test_errors();
      finish_bench();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "keys") begin
      test_keys();
      finish_bench();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "resets") begin
      test_resets();
      finish_bench();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "ring_log") begin
      test_ring_log();
      finish_bench();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "bist") begin
      test_bist();
      finish_bench();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "bist_stuck") begin
      test_bist_stuck();
      finish_bench();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "trial_select") begin
      test_trial_select();
      finish_bench();
    end
  end

  initial begin
    #1;
    while (cycle < cycle_limit)
      @(tick);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, cycle));
    finish_bench();
  end

  // core domain: one step per falling edge, outputs first, then inputs

  always @(negedge core_rst_n) begin
    @(posedge core_clk);
    @(posedge core_clk);
    @(posedge core_clk);
    if (!core_rst_n)
      core_outputs_reset = 1'b1;
  end

  always @(posedge core_rst_n) begin
    @(posedge core_clk);
    @(posedge core_clk);
    if (core_rst_n)
      core_leave_flag = 1'b1;
  end

  initial begin
    core_leave_flag = 1'b0;
    forever begin
      @(negedge core_clk);
      cycle++;
      core_step();
      -> tick;
    end
  end

  task automatic core_step();
    if (!core_rst_n && !core_in_reset)
      core_reset_begin();
    if (core_leave_flag) begin
      core_leave_flag = 1'b0;
      core_in_reset = 1'b0;
      active_cycle = cycle + 1;
      core_started = 1'b1;
    end
    watch_outputs();
    drive_inputs();
    log_advance();
  endtask

  function automatic void core_state_clear();
    send_queue.delete();
    current_busy = 1'b0;
    stall_cycles = 0;
    credits = 0;
    outstanding = 0;
    credits_since_reset = 0;
    released_since_reset = 0;
    last_release_cycle = -NEVER;
    for (int k = 0; k < 64; k++)
      key_powers[k] = '0;
    loaded = '0;
    load_queue.delete();
    offering = 1'b0;
    pending = 1'b0;
    key_ready_before = 1'b0;
    bist_may_start = 1'b0;
    bist_running = 1'b0;
    bist_start.delete();
    bist_end.delete();
    expect_queue.delete();
    out_middle = 1'b0;
    last_out_end = -NEVER;
    lines_clean = 0;
    lines_corrected = 0;
    lines_poisoned = 0;
    log_unmatched.delete();
    log_model_clear(cycle);
    log_trial_arrival = -NEVER;
    log_last_stamp = 0;
    allocated = 0;
    entry_known = 1'b0;
    active_cycle = NEVER;
  endfunction

  // the controller, aes and decrypt models reset with the core
  function automatic void core_reset_begin();
    core_in_reset = 1'b1;
    core_outputs_reset = 1'b0;
    core_reset_cycle = cycle;
    core_state_clear();
  endfunction

  function automatic void drive_core_idle(bit junk);
    rd_valid = 1'b0;
    pad_valid = 1'b0;
    rd_last = junk ? 1'(random_source::next()) : 1'b0;
    for (int w = 0; w < 4; w++)
      rd_data[64*w +: 64] = junk ? random_source::next() : '0;
    rd_ecc = junk ? random_source::next() : '0;
    pad_key_id = junk ? 6'(random_source::next()) : '0;
    pad_data = junk ? random_source::pad() : '0;
  endfunction

  function automatic void drive_key_idle(bit junk);
    key_valid = 1'b0;
    key_id = junk ? 6'(random_source::next()) : '0;
    for (int k = 0; k < 8; k++)
      key_data[64*k +: 64] = junk ? random_source::next() : '0;
  endfunction

  // output side

  function automatic bit in_grant(longint at);
    return at >= active_cycle && at < active_cycle + 64;
  endfunction

  // 0 normal line, 1 bist line, 2 either. key_ready falls in the cycle after the acceptance,
  // and a beat 0 in the acceptance cycle still belongs to a normal line.
  function automatic int bist_kind(longint first);
    for (int i = 0; i < bist_start.size(); i++) begin
      longint s;
      longint e;
      s = bist_start[i];
      e = (i < bist_end.size()) ? bist_end[i] : NEVER;
      if (first >= s && first <= e - 2)
        return 1;
      if (first == e - 1)
        return 2;
    end
    return 0;
  endfunction

  function automatic void watch_outputs();
    bit judge;
    bit settled;
    judge = core_started || (core_in_reset && cycle >= core_reset_cycle + 4);
    if (!judge)
      return;

    // in reset, and the cycles before key_ready and the grant; the power-on reset gets a cycle more
    if (core_in_reset || cycle < active_cycle) begin
      settled = core_outputs_reset || cycle >= core_reset_cycle + 4;
      if (settled && (line_valid || line_last || line_corrected || line_poison || line_data != 0))
        fail("line output active while the core is in reset");
      if (settled && rd_credit)
        fail("rd_credit high while the core is in reset");
      if (settled && key_ready)
        fail("key_ready high while the core is in reset");
      key_ready_before = 1'b0;
      return;
    end

    watch_lines();
    watch_credits();
    watch_keys();
  endfunction

  function automatic void watch_lines();
    if (!line_valid) begin
      if (out_middle)
        fail("second output beat missing");
      out_middle = 1'b0;
      if (line_last || line_corrected || line_poison || line_data != 0)
        fail($sformatf("idle output not zero: last %b corrected %b poison %b data %h",
                       line_last, line_corrected, line_poison, line_data));
      return;
    end

    if (!line_last) begin
      if (out_middle)
        fail("output beat 0 where beat 1 was due");
      out_middle = 1'b1;
      out_corrected = line_corrected;
      out_poison = line_poison;
      released_since_reset++;
      last_release_cycle = cycle;
      if (outstanding > 0)
        outstanding--;
      if (expect_queue.size() == 0) begin
        fail("output line with no line outstanding");
        out_kind = -1;
        return;
      end
      out_line = expect_queue.pop_front();
      out_kind = bist_kind(out_line.first_cycle);
      if (out_kind == 2)
        out_kind = (line_poison && !line_corrected && line_data == 0) ? 1 : 0;
      out_first_cycles.push_back(cycle);
      out_latencies.push_back(int'(cycle - out_line.second_cycle));
      if (line_poison)
        lines_poisoned++;
      else if (line_corrected)
        lines_corrected++;
      else
        lines_clean++;
      compare_beat(0);
      line_leaves();
    end else begin
      if (!out_middle)
        fail("output beat 1 without beat 0");
      else if (line_corrected != out_corrected || line_poison != out_poison)
        fail("line flags differ between the two beats");
      out_middle = 1'b0;
      last_out_end = cycle;
      if (out_kind >= 0)
        compare_beat(1);
    end
  endfunction

  function automatic void compare_beat(int beat);
    logic [255:0] want;
    logic         want_corrected;
    logic         want_poison;
    if (out_kind == 1) begin
      want = '0;
      want_corrected = 1'b0;
      want_poison = 1'b1;
    end else begin
      want = line_model::beat_data(out_line.normal.out, beat);
      want_corrected = out_line.normal.corrected;
      want_poison = out_line.normal.poison;
    end
    // the message is built in two parts, because verilator reads a concatenated format as a number
    if (line_data != want || line_corrected != want_corrected || line_poison != want_poison)
      fail({$sformatf("line %0d beat %0d (%s): got corrected %b poison %b data %h, ", out_line.id, beat,
                      out_kind == 1 ? "bist" : event_name(out_line.normal.code), line_corrected, line_poison,
                      line_data),
            $sformatf("want corrected %b poison %b data %h", want_corrected, want_poison, want)});
  endfunction

  // latency, log event and the key interlock once a line starts to leave
  function automatic void line_leaves();
    int latency;
    longint due;
    latency = int'(cycle - out_line.second_cycle);

    // c+8, or two cycles after the first output beat of the line before it
    if (out_kind == 0 && out_line.clean) begin
      due = out_line.second_cycle + 8;
      if (last_out_end + 1 > due)
        due = last_out_end + 1;
      if (cycle != due)
        fail($sformatf("clean line %0d, last beat in cycle %0d, left in cycle %0d, not %0d (line before left in %0d)",
                       out_line.id, out_line.second_cycle, cycle, due, last_out_end - 1));
      if (last_out_end <= out_line.second_cycle + 7) begin
        clean_latency_lines++;
        if (latency > clean_latency_max)
          clean_latency_max = latency;
      end
    end
    if (out_kind == 0 && out_line.normal.code != 0)
      line_event();
    if (pending && pending_wait_id == out_line.id)
      pending_deadline = cycle + 20;
  endfunction

  // a verdict event enters the log's queue seven cycles after beat 1. A trial's event enters in
  // the cycle after the select, and the line is released in that cycle unless the line before it
  // left in the cycle before. It then waited, and its select was at least 12 + 64/N cycles after
  // beat 1 and 64/N after the trial before.
  function automatic void line_event();
    longint arrive;
    longint early;
    int trial_cycles;
    arrive = out_line.second_cycle + 7;
    early = arrive;
    if (out_line.normal.code == EVENT_CORRECTED
        || (out_line.normal.code == EVENT_UNCORRECTABLE && out_line.normal.syndrome != 0)) begin
      trial_cycles = engines == 0 ? 8 : 64 / engines;
      arrive = cycle - 2;
      early = out_line.second_cycle + 13 + trial_cycles;
      if (log_trial_arrival + trial_cycles > early)
        early = log_trial_arrival + trial_cycles;
      if (last_out_end < cycle - 1 && early <= arrive)
        early = arrive;
      if (early > arrive)
        fail($sformatf("line %0d left %0d cycles after its last beat, %0d after the trial before, too early for its trial",
                       out_line.id, cycle - out_line.second_cycle, cycle - 3 - log_trial_arrival));
      log_trial_arrival = early;
    end
    event_add(out_line.normal.code, out_line.normal.device, out_line.event_key, out_line.first_cycle, arrive, early,
              out_line.id, 1'b1, out_line.slot);
  endfunction

  function automatic void watch_credits();
    if (in_grant(cycle) && !rd_credit)
      fail("rd_credit low inside the 64-cycle initial grant");
    if (cycle == active_cycle && !key_ready)
      fail("key_ready low in the first cycle after the core reset");
    if (rd_credit) begin
      credits_since_reset++;
      if (credits_since_reset > 64 + released_since_reset - (last_release_cycle >= cycle - 1 ? 1 : 0))
        fail($sformatf("credit %0d returned less than two cycles after its line left (%0d lines released)",
                       credits_since_reset, released_since_reset));
    end
    if (credits + outstanding + (rd_credit ? 1 : 0) > 64)
      fail($sformatf("credit count over 64: %0d held, %0d lines outstanding", credits, outstanding));
  endfunction

  function automatic void watch_keys();
    if (pending && cycle == pending_taken + 1 && key_ready)
      fail("key_ready high in the cycle after a load was taken");

    if (key_ready && !key_ready_before && cycle != active_cycle) begin
      if (pending && cycle > pending_taken + 1) begin
        if (cycle < pending_taken + 4)
          fail($sformatf("key_ready rose %0d cycles after the taking, not four or more", cycle - pending_taken));
        key_powers[pending_load.key] = pending_load.powers;
        loaded[pending_load.key] = 1'b1;
        pending = 1'b0;
      end else if (bist_running) begin
        bist_running = 1'b0;
        bist_end.push_back(cycle);
        bist_finished();
      end else begin
        fail("key_ready rose with no load pending and no bist");
      end
    end

    if (!key_ready && key_ready_before && !(pending && cycle == pending_taken + 1)) begin
      if (bist_may_start && !bist_running && !pending) begin
        foreach (expect_queue[i])
          if (expect_queue[i].first_cycle <= cycle - 2) begin
            fail($sformatf("bist accepted while line %0d, first beat in cycle %0d, was held", expect_queue[i].id,
                           expect_queue[i].first_cycle));
            break;
          end
        if (last_release_cycle >= cycle - 2)
          fail("bist accepted while a line was held until its first output beat");
        bist_running = 1'b1;
        bist_start.push_back(cycle);
        log_bist_from = cycle;
        loaded = '0;
      end else begin
        fail("key_ready fell with no load taken and no bist requested");
      end
    end

    if (pending && !key_ready && cycle > pending_deadline) begin
      fail($sformatf("load of key %0d taken in cycle %0d still pending", pending_load.key, pending_taken));
      pending_deadline = NEVER;
    end
    key_ready_before = key_ready;
  endfunction

  // bist empties the queue and the log at the end of the cycle before key_ready rises, and an
  // event that enters the queue after that is kept
  function automatic void bist_finished();
    event_t keep[$];
    log_advance(cycle - 1);
    keep = log_arrivals.find(e) with (e.arrive >= cycle);
    log_model_clear(cycle - 1);
    log_arrivals = keep;
    entry_known = 1'b0;
    log_last_stamp = 0;
  endfunction

  // input side

  function automatic powers_t powers_of(logic [5:0] key);
    if (loaded[key])
      return key_powers[key];
    return {random_source::next(), random_source::next(), random_source::next(), random_source::next(),
            random_source::next(), random_source::next(), random_source::next(), random_source::next()};
  endfunction

  // ecc of an item, built against the powers that its pad will meet
  function automatic line_t build_line(item_t item);
    line_t   line;
    powers_t powers;
    check_t  c;
    line = item.line;
    if (item.error == ERROR_RAW)
      return line;
    powers = powers_of(item.pad_key);
    line = line_model::encode(line, item.pad, powers);
    case (item.error)
      ERROR_DEVICE:
        line.words = line.words ^ line_model::device_words(item.pattern, int'(item.device));
      ERROR_TWO_DEVICES:
        line.words = line.words ^ line_model::device_words(item.pattern, int'(item.device))
                                ^ line_model::device_words(item.pattern2, int'(item.device2));
      ERROR_PARITY:
        for (int t = 0; t < 16; t++)
          line.cb[t][3:0] ^= item.pattern[4*t +: 4];
      ERROR_TAG:
        for (int t = 0; t < 14; t++)
          line.cb[t][7:4] ^= item.pattern[4*t +: 4];
      ERROR_MULTIPLE_MATCH:
        line = multiple_match_line(line, item, powers);
      default: ;
    endcase
    if (loaded[item.pad_key] && item.error == ERROR_DEVICE) begin
      c = line_model::check_line(line, item.pad, powers);
      if (c.code != EVENT_CORRECTED || c.device != item.device || c.out.words != item.line.words)
        fail("bench: a single-device error does not correct in the model");
    end
    return line;
  endfunction

  // a syndrome whose trials in two devices agree, and a tag that matches them; a trial of
  // fewer than 9 bits would give R = 0, so such a syndrome is drawn again
  function automatic line_t multiple_match_line(line_t line, item_t item, powers_t powers);
    line_t  result;
    word_t  factor;
    word_t  target;
    word_t  hash;
    word_t  m;
    logic [64:0] solution;
    bit     found;
    check_t c;
    result = line;
    factor = line_model::gf_inverse((64'd1 << (4 * item.device)) ^ (64'd1 << (4 * item.device2)));
    found = 1'b0;
    for (int tries = 0; tries < 64 && !found; tries++) begin
      target = line_model::gf_mul(word_t'(8'(random_source::next()) | 8'h01), factor);
      solution = line_model::solve_device0(target, powers);
      hash = line_model::trial(solution[63:0], int'(item.device), powers);
      found = solution[64] && hash[63:8] != 0;
    end
    if (!found) begin
      fail("bench: no syndrome with two matching trials for this key");
      return result;
    end
    for (int t = 0; t < 16; t++)
      result.cb[t][3:0] = line_model::data_parity(line_model::transfer_dq(line.words, t)) ^ solution[4*t +: 4];
    m = line_model::mac(line.words, powers);
    result = line_model::set_tag(result, item.pad ^ m[63:8] ^ hash[63:8]);
    c = line_model::check_line(result, item.pad, powers);
    if ($countones(c.trial_hits) < 2)
      fail("bench: the constructed line does not match two trials");
    return result;
  endfunction

  function automatic expect_t expect_line(item_t item, line_t line);
    expect_t e;
    e.id = ++line_count;
    e.slot = allocated++;
    e.first_cycle = cycle;
    e.second_cycle = cycle + 1 + longint'(item.gap);
    e.event_key = item.pad_valid ? item.pad_key : 6'd0;
    e.clean = 1'b0;
    e.normal.out = line;
    e.normal.mac = '0;
    e.normal.syndrome = '0;
    e.normal.residual = '0;
    e.normal.trial_hits = '0;
    e.normal.device = '0;
    e.normal.corrected = 1'b0;
    e.normal.poison = 1'b1;
    if (item.last != 2'b10)
      e.normal.code = EVENT_FRAMING;
    else if (!item.pad_valid)
      e.normal.code = EVENT_MISSING_PAD;
    else if (pending && pending_load.key == item.pad_key)
      e.normal.code = EVENT_PENDING_KEY;
    else if (!loaded[item.pad_key])
      e.normal.code = EVENT_UNLOADED_KEY;
    else begin
      e.normal = line_model::check_line(line, item.pad, key_powers[item.pad_key]);
      e.clean = e.normal.code == 0;
    end
    return e;
  endfunction

  function automatic void drive_inputs();
    bit live;
    live = !core_in_reset && cycle >= active_cycle;
    if (!live) begin
      drive_core_idle(junk_in_reset && !core_rst_n && cycle > core_reset_cycle);
      if (junk_in_reset && !core_rst_n && cycle > core_reset_cycle) begin
        rd_valid = 1'(random_source::next());
        pad_valid = 1'(random_source::next());
        drive_key_idle(1'b1);
        key_valid = 1'(random_source::next());
      end else begin
        drive_key_idle(junk_idle);
      end
      return;
    end
    drive_controller();
    drive_aes();
    if (rd_credit)
      credits++;
  endfunction

  function automatic void drive_controller();
    int available;
    line_t line;
    drive_core_idle(junk_idle);
    available = credits;
    if (!current_busy) begin
      if (send_queue.size() == 0)
        return;
      current = send_queue.pop_front();
      current_busy = 1'b1;
      current_phase = 0;
      current_count = int'(current.pre_idle);
    end

    if (current_phase == 0) begin
      if (current_count > 0) begin
        current_count--;
        return;
      end
      current_phase = 1;
    end

    if (current_phase == 1) begin
      if (current.stray) begin
        pad_valid = 1'b1;
        pad_key_id = current.pad_key;
        pad_data = current.pad;
        if (!bist_running)
          event_add(EVENT_STRAY_PAD, 3'd0, current.pad_key, cycle, cycle + 2, cycle + 2);
        current_busy = 1'b0;
        return;
      end
      if (current.overflow) begin
        if (available > 0) begin
          send_queue.push_front(current);
          current = filler;
          for (int w = 0; w < 8; w++)
            current.line.words[w] = random_source::next();
          current.pattern = random_source::error_nibbles();
          current.pad = random_source::pad();
        end else if (!(outstanding == 64 && cycle - last_release_cycle <= 6)) begin
          stall();
          return;
        end
      end else if (available == 0) begin
        stall();
        return;
      end
      stall_cycles = 0;
      line = build_line(current);
      current.line = line;
      rd_valid = 1'b1;
      rd_last = current.last[0];
      rd_data = line_model::beat_data(line, 0);
      rd_ecc = line_model::beat_ecc(line, 0);
      if (current.pad_valid) begin
        pad_valid = 1'b1;
        pad_key_id = current.pad_key;
        pad_data = current.pad;
      end
      if (current.overflow) begin
        event_add(EVENT_OVERFLOW, 3'd0, current.pad_valid ? current.pad_key : 6'd0, cycle, cycle + 2, cycle + 2);
      end else begin
        expect_queue.push_back(expect_line(current, line));
        credits--;
        outstanding++;
      end
      current_count = int'(current.gap);
      current_phase = current_count > 0 ? 2 : 3;
      return;
    end

    if (current_phase == 2) begin
      current_count--;
      if (current_count == 0)
        current_phase = 3;
      return;
    end

    rd_valid = 1'b1;
    rd_last = current.last[1];
    rd_data = line_model::beat_data(current.line, 1);
    rd_ecc = line_model::beat_ecc(current.line, 1);
    if (current.pad_on_second) begin
      pad_valid = 1'b1;
      pad_key_id = current.pad_key;
      pad_data = current.pad;
      event_add(EVENT_STRAY_PAD, 3'd0, current.pad_key, cycle, cycle + 2, cycle + 2);
    end
    current_busy = 1'b0;
  endfunction

  function automatic void stall();
    stall_cycles++;
    if (stall_cycles == 4000)
      fail($sformatf("controller stalled 4000 cycles: %0d credits, %0d lines outstanding, overflow %b",
                     credits, outstanding, current.overflow));
  endfunction

  function automatic void drive_aes();
    drive_key_idle(junk_idle);
    if (!offering && load_queue.size() > 0) begin
      offer = load_queue.pop_front();
      offering = 1'b1;
    end
    if (!offering)
      return;
    key_valid = 1'b1;
    key_id = offer.key;
    key_data = offer.powers;
    if (key_ready) begin
      offering = 1'b0;
      pending = 1'b1;
      pending_load = offer;
      pending_taken = cycle;
      pending_deadline = cycle + 20;
      pending_wait_id = 0;
      foreach (expect_queue[i])
        if (expect_queue[i].event_key == offer.key && expect_queue[i].normal.code != EVENT_FRAMING) begin
          pending_wait_id = expect_queue[i].id;
          pending_deadline = NEVER;
        end
    end
  endfunction

  // log model

  function automatic string event_name(logic [3:0] code);
    case (code)
      4'd0: return "clean";
      EVENT_CORRECTED: return "CORRECTED";
      EVENT_UNCORRECTABLE: return "UNCORRECTABLE";
      EVENT_PARITY_DEVICE: return "PARITY_DEVICE";
      EVENT_FRAMING: return "FRAMING";
      EVENT_MISSING_PAD: return "MISSING_PAD";
      EVENT_STRAY_PAD: return "STRAY_PAD";
      EVENT_PENDING_KEY: return "PENDING_KEY";
      EVENT_UNLOADED_KEY: return "UNLOADED_KEY";
      EVENT_OVERFLOW: return "OVERFLOW";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  // the time stamp is zero in the cycle before key_ready first rises after the core reset
  function automatic longint stamp_of(longint at);
    return at - (active_cycle - 1);
  endfunction

  // an event enters the queue in cycle arrive, or in one cycle from early to arrive
  function automatic void event_add(logic [3:0] code, logic [2:0] device, logic [5:0] key, longint origin,
                                     longint arrive, longint early, int unsigned line_id = 0,
                                     bit has_slot = 1'b0, int unsigned slot = 0);
    event_t e;
    int index;
    e.code = code;
    e.device = device;
    e.key = key;
    e.origin = origin;
    e.line_id = line_id;
    e.has_slot = has_slot;
    e.slot = slot;
    e.arrive = arrive;
    e.early = early;
    e.leave_first = NEVER;
    e.leave_last = NEVER;
    e.maybe = 1'b0;
    e.kept = 1'b0;
    e.crowded = 1'b0;
    e.serial = ++log_serial;
    if (arrive <= log_cleared)
      return;
    if (early <= log_model_cycle) begin
      fail($sformatf("bench: %s event of cycle %0d known only after the log model passed it",
                     event_name(code), early));
      return;
    end
    index = log_arrivals.size();
    while (index > 0 && log_arrivals[index - 1].arrive > arrive)
      index--;
    log_arrivals.insert(index, e);
  endfunction

  function automatic void log_model_clear(longint at);
    event_queue.delete();
    log_arrivals.delete();
    log_queue.delete();
    log_group_members.delete();
    log_recent.delete();
    log_group_left.delete();
    log_group_write.delete();
    log_group_drop.delete();
    log_group_first.delete();
    log_group_last.delete();
    foreach (log_counts[p, o])
      log_counts[p][o] = '0;
    log_counts[0][0][0] = 1'b1;
    log_model_cycle = at;
    log_cleared = at;
    log_last_arrival = -NEVER;
    log_slack_from = 0;
    log_slack_to = 0;
    log_loose = 1'b0;
    log_busy_until = at;
    log_bist_from = NEVER;
    log_read_from.delete();
    log_read_to.delete();
    log_read_effect.delete();
    log_read_open = 1'b0;
  endfunction

  // every event that can still enter the queue up to the horizon is known: verdict events enter
  // seven cycles after beat 1 and select events later, and bist lines log nothing
  function automatic longint log_horizon();
    longint horizon;
    horizon = cycle;
    foreach (expect_queue[i])
      if (expect_queue[i].second_cycle + 6 < horizon && bist_kind(expect_queue[i].first_cycle) != 1)
        horizon = expect_queue[i].second_cycle + 6;
    return horizon;
  endfunction

  function automatic void log_advance(longint limit = NEVER);
    longint horizon;
    horizon = log_horizon();
    if (limit < horizon)
      horizon = limit;
    while (log_model_cycle < horizon) begin
      log_model_cycle++;
      log_cycle(log_model_cycle);
    end
  endfunction

  function automatic bit [128:0] log_freed(bit [128:0] counts);
    return (counts >> 1) | (counts & 129'd1);
  endfunction

  function automatic bit log_quiet();
    return log_arrivals.size() == 0 && log_queue.size() == 0 && log_read_from.size() == 0 && !log_read_serving;
  endfunction

  // one cycle of the queue and the entry count
  function automatic void log_cycle(longint at);
    event_t group[$];
    event_t e;
    bit [128:0] counts [2][2];
    bit can_write;
    bit can_drop;
    bit reading;
    int occupied;

    // a LOG_DATA_HI read can free its entry from the request's arrival to its reply
    if (!log_read_open && log_read_from.size() > 0 && log_read_from[0] <= at) begin
      log_read_open = 1'b1;
      for (int o = 0; o < 2; o++) begin
        log_counts[1][o] |= log_counts[0][o];
        log_counts[0][o] = '0;
      end
    end
    reading = log_read_open && log_bist_from > at;

    // arrivals, with a place each in the queue as long as it is not full
    while (log_arrivals.size() > 0 && log_arrivals[0].arrive == at)
      group.push_back(log_arrivals.pop_front());
    occupied = log_queue.size();
    foreach (group[k]) begin
      e = group[k];
      if (e.early < e.arrive)
        e.crowded = log_crowded(e, group.size() > 1);
      if (group.size() > 1) begin
        log_group_members.push_back(e);
        if (k == 0) begin
          log_group_left[at] = group.size();
          log_group_write[at] = 1'b0;
          log_group_drop[at] = 1'b0;
          log_group_first[at] = NEVER;
          log_group_last[at] = 0;
        end
      end
      if (occupied + k < 6) begin
        log_queue.push_back(e);
      end else begin
        for (int p = 0; p < 2; p++) begin
          log_counts[p][1] |= log_counts[p][0];
          log_counts[p][0] = '0;
        end
        log_settle(e, at, 1'b0, 1'b0, 1'b1, group.size() > 1);
      end
    end

    if (group.size() > 0)
      log_last_arrival = at;

    // one event leaves, except while bist runs
    foreach (counts[p, o])
      counts[p][o] = '0;
    if (log_bist_from > at && log_queue.size() > 0 && log_queue[0].arrive < at) begin
      e = log_queue.pop_front();
      can_write = 1'b0;
      can_drop = 1'b0;
      for (int p = 0; p < 2; p++)
        for (int o = 0; o < 2; o++) begin
          can_write |= (log_counts[p][o] & ~LOG_FULL) != 0;
          can_drop |= log_counts[p][o][128];
          counts[p][o] |= (log_counts[p][o] & ~LOG_FULL) << 1;
          counts[p][1] |= log_counts[p][o] & LOG_FULL;
          if (p == 1 && reading)
            counts[0][1] |= log_freed(log_counts[p][o] & LOG_FULL);
        end
      // behind an event placed late, the backlog may have been a cycle shorter
      if (e.crowded)
        log_loose = 1'b1;
      else if (e.arrive == at - 1)
        log_loose = 1'b0;
      log_settle(e, at, log_loose && !e.crowded, can_write, can_drop, log_group_left.exists(e.arrive));
    end else begin
      for (int o = 0; o < 2; o++) begin
        counts[1][o] = log_counts[1][o];
        counts[0][o] = log_counts[0][o] | (reading ? log_freed(log_counts[1][o]) : '0);
      end
    end
    log_counts = counts;

    // by its reply the read has freed its entry, unless it had status error
    if (log_read_open && log_read_to[0] <= at) begin
      for (int o = 0; o < 2; o++) begin
        if (log_read_effect[0] != 0)
          log_counts[0][o] |= log_freed(log_counts[1][o]);
        if (log_read_effect[0] != 1)
          log_counts[0][o] |= log_counts[1][o];
        log_counts[1][o] = '0;
      end
      void'(log_read_from.pop_front());
      void'(log_read_to.pop_front());
      void'(log_read_effect.pop_front());
      log_read_open = 1'b0;
    end
    if (log_queue.size() > 0 || log_read_open)
      log_busy_until = at;
  endfunction

  // the fate of an event as it leaves the queue, or of the events of one arrival cycle once all
  // of them have left, since their order is free
  function automatic void log_settle(event_t e, longint at, bit shift, bit can_write, bit can_drop, bit grouped);
    longint key;
    longint from;
    bit crowded;
    event_t members[$];
    if (e.arrive >= log_slack_from && e.arrive < log_slack_to)
      e.leave_last = at + 1;
    else
      e.leave_last = at;
    if (!grouped) begin
      e.leave_first = at - shift - (e.arrive - e.early);
      e.maybe = can_write && can_drop;
      e.kept = can_write;
      log_keep(e);
      if (e.crowded)
        log_blur(e.early - 1, e.arrive);
      return;
    end
    key = e.arrive;
    log_group_write[key] |= can_write;
    log_group_drop[key] |= can_drop;
    if (can_write) begin
      if (at - shift < log_group_first[key])
        log_group_first[key] = at - shift;
      if (at > log_group_last[key])
        log_group_last[key] = at;
    end
    log_group_left[key]--;
    if (log_group_left[key] > 0)
      return;
    members = log_group_members.find(m) with (m.arrive == key);
    log_group_members = log_group_members.find(m) with (m.arrive != key);
    from = key;
    crowded = 1'b0;
    foreach (members[i]) begin
      members[i].leave_first = log_group_first[key] - (members[i].arrive - members[i].early);
      members[i].leave_last = log_group_last[key] + (e.leave_last - at);
      members[i].maybe = log_group_write[key] && log_group_drop[key];
      members[i].kept = log_group_write[key];
      log_keep(members[i]);
      if (members[i].crowded) begin
        crowded = 1'b1;
        if (members[i].early - 1 < from)
          from = members[i].early - 1;
      end
    end
    if (crowded)
      log_blur(from, key);
    log_group_left.delete(key);
    log_group_write.delete(key);
    log_group_drop.delete(key);
    log_group_first.delete(key);
    log_group_last.delete(key);
  endfunction

  function automatic void log_keep(event_t e);
    log_recent.push_back(e);
    while (log_recent.size() > 0 && log_recent[0].leave_last < e.leave_first - 400)
      void'(log_recent.pop_front());
    if (e.kept)
      log_expect(e);
  endfunction

  // an event that entered the queue in an unknown cycle from early to arrive is taken at arrive. If
  // another event entered from early - 1 on, or a read was under way near a full log, the two may
  // have left in the other order, so each may leave a cycle later than modelled and may take the
  // other's fate.
  function automatic bit log_crowded(event_t e, bit grouped);
    bit reading;
    reading = log_busy_until >= e.early && (log_may_hold(127, 1'b0) || log_may_hold(127, 1'b1)
                                             || log_may_hold(128, 1'b0) || log_may_hold(128, 1'b1));
    if (!grouped && log_last_arrival < e.early - 1 && !reading)
      return 1'b0;
    foreach (event_queue[i])
      if (event_queue[i].arrive >= e.early - 1)
        event_queue[i].leave_last++;
    foreach (log_recent[i])
      if (log_recent[i].arrive >= e.early - 1)
        log_recent[i].leave_last++;
    log_slack_from = e.early - 1;
    log_slack_to = e.arrive;
    return 1'b1;
  endfunction

  // events of the span whose fates differ may each have been written or dropped
  function automatic void log_blur(longint from, longint to);
    bit written;
    bit dropped;
    written = 1'b0;
    dropped = 1'b0;
    foreach (log_recent[i])
      if (log_recent[i].arrive >= from && log_recent[i].arrive <= to) begin
        written |= log_recent[i].kept;
        dropped |= log_recent[i].maybe || !log_recent[i].kept;
      end
    if (!written || !dropped)
      return;
    foreach (log_recent[i])
      if (log_recent[i].arrive >= from && log_recent[i].arrive <= to && !log_recent[i].maybe) begin
        log_recent[i].maybe = 1'b1;
        if (log_recent[i].kept) begin
          foreach (event_queue[j])
            if (event_queue[j].serial == log_recent[i].serial)
              event_queue[j].maybe = 1'b1;
        end else begin
          log_recent[i].kept = 1'b1;
          log_expect(log_recent[i]);
        end
      end
  endfunction

  function automatic void log_expect(event_t e);
    event_queue.push_back(e);
    for (int i = 0; i < log_unmatched.size(); i++)
      if (log_match(log_unmatched[i], 1'b0)) begin
        log_unmatched.delete(i);
        break;
      end
  endfunction

  function automatic bit log_may_hold(int count, bit overflow);
    return log_counts[0][overflow][count] || log_counts[1][overflow][count];
  endfunction

  // a LOG_STATUS read with nothing under way fixes the count and the overflow bit
  function automatic void log_status_seen(logic [31:0] status, string what);
    if (!log_quiet())
      return;
    if (status[31:9] != 0 || status[7:0] > 128 || !log_may_hold(int'(status[7:0]), status[8])) begin
      string allowed;
      allowed = "";
      for (int n = 0; n <= 128; n++)
        for (int o = 0; o < 2; o++)
          if (log_may_hold(n, o))
            allowed = {allowed, $sformatf(" %0d%s", n, o ? "+overflow" : "")};
      fail($sformatf("%s: LOG_STATUS %h, the log may hold only%s", what, status, allowed));
      return;
    end
    foreach (log_counts[p, o])
      log_counts[p][o] = '0;
    log_counts[0][status[8]][status[7:0]] = 1'b1;
  endfunction

  // an entry read from the log against the events still expected
  function automatic bit log_match(log_read_t read, bit report);
    logic [3:0] code;
    logic [2:0] device;
    logic [5:0] key;
    logic [5:0] entry;
    longint stamp;
    code = read.entry[63:60];
    device = read.entry[59:57];
    key = read.entry[56:51];
    entry = read.entry[50:45];
    stamp = longint'(read.entry[31:0]);
    foreach (event_queue[i]) begin
      if (event_queue[i].code == code && event_queue[i].device == device && event_queue[i].key == key
          && stamp >= stamp_of(event_queue[i].leave_first) && stamp <= stamp_of(event_queue[i].leave_last)
          && (!event_queue[i].has_slot || !entry_known || entry - 6'(event_queue[i].slot) == entry_offset)) begin
        if (event_queue[i].has_slot && !entry_known) begin
          entry_known = 1'b1;
          entry_offset = entry - 6'(event_queue[i].slot);
        end
        events_read[code]++;
        if (event_queue[i].maybe)
          log_found_maybe.push_back(event_queue[i]);
        event_queue.delete(i);
        return 1'b1;
      end
    end
    if (report)
      log_unmatched.push_back(read);
    return 1'b0;
  endfunction

  function automatic void log_entry_read(logic [63:0] value, longint read_cycle);
    log_read_t read;
    longint stamp;
    read.entry = value;
    read.read_cycle = read_cycle;
    stamp = longint'(value[31:0]);
    if (value[44:32] != 0)
      fail($sformatf("log entry %h: bits 44:32 not zero", value));
    if (value[63:60] != EVENT_CORRECTED && value[59:57] != 0)
      fail($sformatf("log entry %h: device set on a %s event", value, event_name(value[63:60])));
    if ((value[63:60] == EVENT_STRAY_PAD || value[63:60] == EVENT_OVERFLOW) && value[50:45] != 0)
      fail($sformatf("log entry %h: hold-buffer entry set on a %s event", value, event_name(value[63:60])));
    if (stamp < log_last_stamp)
      fail($sformatf("log entry %h: time stamp older than the entry before (%0d)", value, log_last_stamp));
    if (stamp > stamp_of(read_cycle) + 3)
      fail($sformatf("log entry %h: time stamp %0d later than its read (%0d)", value, stamp,
                     stamp_of(read_cycle)));
    log_last_stamp = stamp;
    void'(log_match(read, 1'b1));
  endfunction

  // ring side

  typedef struct packed {
    logic        valid;
    logic [47:0] data;
  } ring_slot_t;

  typedef struct packed {
    logic        got;
    logic [1:0]  kind;
    logic [31:0] data;
    longint      arrival;
    longint      arrival_core;
    longint      reply_core;
    int unsigned clean_before;
    int unsigned corrected_before;
    int unsigned poisoned_before;
    logic [63:0] loaded_before;
    int unsigned clean_after;
    int unsigned corrected_after;
    int unsigned poisoned_after;
    logic [63:0] loaded_after;
  } reply_t;

  longint ring_cycle;
  bit     ring_started;
  bit     ring_in_reset;
  bit     ring_leave_flag;
  int     ring_rise_edges = 0;
  longint ring_reset_cycle;
  longint ring_active;
  ring_slot_t ring_queue[$];

  bit          forward_due;
  logic [47:0] forward_data;
  bit          forward_next;
  logic [47:0] forward_next_data;

  bit          serving;
  logic [1:0]  serve_kind;
  logic [7:0]  serve_address;
  longint      serve_due;
  bit          serve_any_status;
  bit          serve_in_reset;
  reply_t      serve_reply;

  int     replies_seen;
  longint reply_ring_cycle;
  int     requests_lost;
  int     requests_ignored;
  reply_t last_reply;
  bit     log_slow_ok;

  // the core reset as the ring sees it
  bit     core_low_seen;
  longint core_fall_ring;
  longint core_rise_ring;

  // packets around the end of a ring reset: one that must be ignored, one that must be served
  bit          probe_armed;
  bit          probe_early_sent;
  bit          probe_sent;
  logic [47:0] probe_early;
  int          probe_seen;

  always @(posedge ring_rst_n) begin
    ring_rise_edges = 0;
    @(posedge ring_clk);
    ring_rise_edges = 1;
    @(posedge ring_clk);
    ring_rise_edges = 2;
    if (ring_rst_n)
      ring_leave_flag = 1'b1;
  end

  initial begin
    ring_leave_flag = 1'b0;
    ring_in_reset = 1'b0;
    ring_started = 1'b0;
    ring_active = NEVER;
    ring_reset_cycle = 0;
    forward_due = 1'b0;
    forward_next = 1'b0;
    serving = 1'b0;
    replies_seen = 0;
    reply_ring_cycle = 0;
    requests_lost = 0;
    requests_ignored = 0;
    log_slow_ok = 1'b0;
    log_read_serving = 1'b0;
    core_low_seen = 1'b0;
    core_fall_ring = -NEVER;
    core_rise_ring = -NEVER;
    probe_armed = 1'b0;
    probe_sent = 1'b0;
    ring_cycle = 0;
    forever begin
      @(negedge ring_clk);
      ring_cycle++;
      ring_step();
      -> ring_tick;
    end
  end

  function automatic bit ring_register(logic [7:0] address);
    return address == REG_ID || address == REG_RING_STATUS || address == REG_SCRATCH;
  endfunction

  function automatic bit core_register(logic [7:0] address);
    case (address)
      REG_BIST_CTRL, REG_BIST_STATUS, REG_KEYS_LOADED_LO, REG_KEYS_LOADED_HI,
      REG_LINES_CLEAN, REG_LINES_CORRECTED, REG_LINES_POISONED, REG_COUNT_CLEAR,
      REG_LOG_STATUS, REG_LOG_DATA_LO, REG_LOG_DATA_HI, REG_LOG_CLEAR:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic void ring_step();
    bit          valid;
    logic [47:0] data;
    ring_slot_t  slot;

    forward_due = forward_next;
    forward_data = forward_next_data;
    forward_next = 1'b0;

    if (!ring_rst_n && !ring_in_reset) begin
      ring_in_reset = 1'b1;
      ring_reset_cycle = ring_cycle;
      ring_active = NEVER;
      forward_due = 1'b0;
    end
    if (ring_leave_flag) begin
      ring_leave_flag = 1'b0;
      ring_in_reset = 1'b0;
      ring_active = ring_cycle;
      ring_started = 1'b1;
    end

    if (!core_rst_n && !core_low_seen) begin
      core_low_seen = 1'b1;
      core_fall_ring = ring_cycle;
      if (serving && core_register(serve_address)) begin
        serve_any_status = 1'b1;
        if (serve_due < ring_cycle + 10)
          serve_due = ring_cycle + 10;
      end
    end else if (core_rst_n && core_low_seen) begin
      core_low_seen = 1'b0;
      core_rise_ring = ring_cycle;
      if (serving && core_register(serve_address))
        serve_any_status = 1'b1;
    end

    ring_watch();

    valid = 1'b0;
    data = 48'(random_source::next());
    if (probe_armed && ring_in_reset && ring_rst_n && ring_rise_edges == 1 && !probe_early_sent) begin
      valid = 1'b1;
      data = probe_early;
      probe_early_sent = 1'b1;
    end else if (probe_armed && !ring_in_reset && ring_cycle == ring_active) begin
      valid = 1'b1;
      data = packet(RING_READ, 6'd0, REG_SCRATCH, 32'd0);
      probe_armed = 1'b0;
      probe_sent = 1'b1;
      probe_seen = replies_seen;
    end else if (ring_queue.size() > 0) begin
      slot = ring_queue.pop_front();
      valid = slot.valid;
      if (slot.valid)
        data = slot.data;
    end
    ring_in_valid = valid;
    ring_in_data = data;
    if (valid) begin
      if (ring_rst_n && !ring_in_reset && ring_cycle >= ring_active)
        ring_arrival(data);
      else
        requests_ignored++;
    end
  endfunction

  function automatic void ring_arrival(logic [47:0] data);
    logic [1:0] kind;
    logic [5:0] hops;
    logic [7:0] address;
    kind = data[47:46];
    hops = data[45:40];
    address = data[39:32];
    if (kind[1] || hops != 0) begin
      forward_next = 1'b1;
      forward_next_data = kind[1] ? data : {kind, hops - 6'd1, data[39:0]};
      return;
    end

    // a request while one is served is dropped
    if (serving)
      return;

    serving = 1'b1;
    serve_kind = kind;
    serve_address = address;
    serve_any_status = 1'b0;
    serve_in_reset = 1'b0;
    if (ring_register(address)) begin
      serve_due = ring_cycle + 4;
    end else if (!core_register(address)) begin
      serve_due = ring_cycle + 16;
    end else if (core_low_seen && ring_cycle - core_fall_ring >= 6) begin
      serve_due = ring_cycle + 4;
      serve_in_reset = 1'b1;
    end else if (!core_low_seen && ring_cycle - core_rise_ring >= 6) begin
      serve_due = ring_cycle + 16;
    end else begin
      serve_due = ring_cycle + 22;
      serve_any_status = 1'b1;
    end
    if (log_slow_ok && (address == REG_LOG_DATA_LO || address == REG_LOG_DATA_HI || address == REG_LOG_STATUS))
      serve_due = NEVER;
    if (kind == RING_READ && address == REG_LOG_DATA_HI) begin
      log_read_from.push_back(cycle);
      log_read_to.push_back(NEVER);
      log_read_effect.push_back(2);
      log_read_serving = 1'b1;
    end
    serve_reply.got = 1'b0;
    serve_reply.arrival = ring_cycle;
    serve_reply.arrival_core = cycle;
    serve_reply.clean_before = lines_clean;
    serve_reply.corrected_before = lines_corrected;
    serve_reply.poisoned_before = lines_poisoned;
    serve_reply.loaded_before = loaded;
  endfunction

  // the read of LOG_DATA_HI under way has freed its entry by its reply if that has status good, has
  // not with status error, and may have if the ring reset lost it
  function automatic void log_read_end(bit replied, logic [1:0] kind);
    if (!log_read_serving)
      return;
    log_read_serving = 1'b0;
    if (log_read_to.size() == 0)
      return;
    log_read_to[log_read_to.size() - 1] = replied ? cycle : cycle + 20;
    log_read_effect[log_read_effect.size() - 1] = !replied ? 2 : kind == RING_REPLY_OK ? 1 : 0;
  endfunction

  function automatic void take_reply();
    log_read_end(1'b1, ring_out_data[47:46]);
    serving = 1'b0;
    serve_reply.got = 1'b1;
    serve_reply.kind = ring_out_data[47:46];
    serve_reply.data = ring_out_data[31:0];
    serve_reply.reply_core = cycle;
    serve_reply.clean_after = lines_clean;
    serve_reply.corrected_after = lines_corrected;
    serve_reply.poisoned_after = lines_poisoned;
    serve_reply.loaded_after = loaded;
    last_reply = serve_reply;
    reply_ring_cycle = ring_cycle;
    replies_seen++;
  endfunction

  function automatic void ring_watch();
    logic [1:0] kind;
    if (!ring_started && !(ring_in_reset && ring_cycle >= ring_reset_cycle + 3))
      return;

    // a reset may still let out the packet in flight, then nothing
    if (ring_in_reset) begin
      if (ring_cycle < ring_reset_cycle + 3) begin
        if (ring_out_valid && serving && ring_out_data[47] && ring_out_data[39:32] == serve_address)
          take_reply();
        return;
      end
      if (serving) begin
        log_read_end(1'b0, RING_REPLY_ERROR);
        serving = 1'b0;
        requests_lost++;
      end
      if (ring_out_valid)
        fail("ring_out_valid high while the ring is in reset");
      return;
    end

    if (forward_due) begin
      if (!ring_out_valid || ring_out_data != forward_data)
        fail($sformatf("forwarded packet %h expected, ring_out %b %h", forward_data, ring_out_valid,
                       ring_out_data));
      return;
    end

    if (ring_out_valid) begin
      kind = ring_out_data[47:46];
      if (!serving) begin
        fail($sformatf("ring packet %h with no request outstanding", ring_out_data));
        return;
      end
      if (!kind[1] || ring_out_data[45:40] != 0 || ring_out_data[39:32] != serve_address)
        fail($sformatf("reply %h to a request for address %h", ring_out_data, serve_address));
      if (serve_kind == RING_WRITE && ring_out_data[31:0] != 0)
        fail($sformatf("reply %h to a write carries data", ring_out_data));
      if (serve_in_reset && !serve_any_status && kind != RING_REPLY_ERROR)
        fail($sformatf("reply %h with good status while the core is in reset", ring_out_data));
      take_reply();
      return;
    end

    if (serving && ring_cycle >= serve_due) begin
      fail($sformatf("no reply to the request for address %h that arrived in ring cycle %0d",
                     serve_address, serve_reply.arrival));
      serve_due = NEVER;
    end
  endfunction

  // the next request of a master comes around the ring, at least five cycles after the last reply
  task automatic ring_quiet();
    while (ring_queue.size() > 0 || serving || ring_cycle < reply_ring_cycle + 5)
      @(ring_tick);
  endtask

  task automatic ring_steps(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic steps(int count);
    repeat (count) @(tick);
  endtask

  function automatic logic [47:0] packet(logic [1:0] kind, logic [5:0] hops, logic [7:0] address,
                                         logic [31:0] data);
    return {kind, hops, address, data};
  endfunction

  function automatic void ring_push(logic [47:0] data);
    ring_slot_t slot;
    slot.valid = 1'b1;
    slot.data = data;
    ring_queue.push_back(slot);
  endfunction

  function automatic void ring_push_idle(int count);
    ring_slot_t slot;
    slot.valid = 1'b0;
    slot.data = '0;
    repeat (count) ring_queue.push_back(slot);
  endfunction

  function automatic void probe_arm(bit passing);
    probe_armed = 1'b1;
    probe_early_sent = 1'b0;
    probe_sent = 1'b0;
    probe_early = passing ? packet(RING_WRITE, 6'd2, REG_SCRATCH, 32'h5a5a_0001)
                          : packet(RING_WRITE, 6'd0, REG_SCRATCH, 32'h5a5a_0002);
  endfunction

  // the early packet is neither served nor forwarded, the first one is served
  task automatic probe_check();
    int count;
    count = 0;
    while (!probe_sent && count < 200) begin
      @(ring_tick);
      count++;
    end
    ring_steps(8);
    if (!probe_sent || !probe_early_sent)
      fail("ring probes around the reset not sent");
    else if (replies_seen != probe_seen + 1)
      fail("read in the first ring cycle after reset not answered");
    else if (last_reply.kind != RING_REPLY_OK || last_reply.data != 0)
      fail($sformatf("read of SCRATCH in the first ring cycle after reset: status %0d data %h",
                     last_reply.kind, last_reply.data));
    probe_armed = 1'b0;
  endtask

  // the ring master: one request at a time, each waiting for its reply or its loss
  typedef struct packed {
    int          id;
    logic [1:0]  kind;
    logic [7:0]  address;
    logic [31:0] data;
  } ring_request_t;

  ring_request_t ring_requests[$];
  reply_t        ring_results[int];
  int            ring_issued = 0;

  initial begin
    ring_request_t request;
    reply_t        reply;
    int            seen;
    int            lost;
    int            ignored;
    int            count;
    forever begin
      while (ring_requests.size() == 0)
        @(ring_tick);
      request = ring_requests.pop_front();
      ring_quiet();
      seen = replies_seen;
      lost = requests_lost;
      ignored = requests_ignored;
      ring_push(packet(request.kind, 6'd0, request.address, request.data));
      count = 0;
      while (replies_seen == seen && requests_lost == lost && requests_ignored == ignored && count < 400) begin
        @(ring_tick);
        count++;
      end
      reply = last_reply;
      if (replies_seen == seen) begin
        reply.got = 1'b0;
        if (requests_lost == lost && requests_ignored == ignored) begin
          fail($sformatf("ring access to %h never answered", request.address));
          serving = 1'b0;
        end
      end
      ring_results[request.id] = reply;
    end
  end

  task automatic ring_access(logic [1:0] kind, logic [7:0] address, logic [31:0] data, output reply_t reply);
    ring_request_t request;
    request.id = ++ring_issued;
    request.kind = kind;
    request.address = address;
    request.data = data;
    ring_requests.push_back(request);
    while (!ring_results.exists(request.id))
      @(ring_tick);
    reply = ring_results[request.id];
    ring_results.delete(request.id);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value, input bit expect_good = 1'b1);
    reply_t reply;
    ring_access(RING_READ, address, 32'd0, reply);
    value = reply.data;
    if (expect_good && reply.got && reply.kind != RING_REPLY_OK)
      fail($sformatf("read of %h got status error", address));
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value, input bit expect_good = 1'b1);
    reply_t reply;
    ring_access(RING_WRITE, address, value, reply);
    if (reply.got && reply.kind != (expect_good ? RING_REPLY_OK : RING_REPLY_ERROR))
      fail($sformatf("write of %h got status %s", address, reply.kind == RING_REPLY_OK ? "good" : "error"));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value != want)
      fail($sformatf("%s: register %h reads %h, want %h", what, address, value, want));
  endtask

  // stimulus helpers

  function automatic void send(item_t item);
    send_queue.push_back(item);
  endfunction

  function automatic void load(logic [5:0] key, word_t h);
    load_t item;
    item.key = key;
    item.powers = line_model::make_powers(h);
    load_queue.push_back(item);
  endfunction

  function automatic void load_powers(logic [5:0] key, powers_t powers);
    load_t item;
    item.key = key;
    item.powers = powers;
    load_queue.push_back(item);
  endfunction

  task automatic load_and_wait(logic [5:0] key, word_t h);
    load(key, h);
    wait_keys();
  endtask

  task automatic wait_keys();
    int count;
    count = 0;
    while ((load_queue.size() > 0 || offering || pending) && count < 5000) begin
      @(tick);
      count++;
    end
    if (count == 5000)
      fail("key loads did not finish");
  endtask

  // every line out, every credit back
  task automatic drain(int limit = 20000);
    int count;
    count = 0;
    while ((send_queue.size() > 0 || current_busy || expect_queue.size() > 0 || out_middle) && count < limit) begin
      @(tick);
      count++;
    end
    if (count == limit)
      fail($sformatf("lines did not drain: %0d queued, %0d expected", send_queue.size(), expect_queue.size()));
    steps(40);
    if (!core_in_reset && cycle > active_cycle + 64 && credits + outstanding != 64)
      fail($sformatf("after draining the controller holds %0d credits with %0d lines outstanding, not 64",
                     credits, outstanding));
  endtask

  task automatic wait_core_active();
    while (core_in_reset || cycle < active_cycle + 1)
      @(tick);
  endtask

  task automatic wait_ring_active();
    while (ring_in_reset || ring_cycle < ring_active + 1)
      @(ring_tick);
  endtask

  // resets start a little after a falling edge of core_clk, never on an edge of either clock
  task automatic core_reset_pulse(real length_ns);
    @(negedge core_clk);
    #(0.3 * period_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    @(negedge core_clk);
    #(0.3 * period_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real length_ns);
    @(negedge core_clk);
    #(0.3 * period_ns);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic start_bench(real length_ns = 60.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_core_active();
    wait_ring_active();
  endtask

  // model self-test

  task automatic model_self_test();
    powers_t powers;
    word_t   h;
    word_t   h0;
    logic [63:0] s;
    item_t   item;
    line_t   line;
    check_t  c;

    if (line_model::gf_mul(64'h8000_0000_0000_0000, 64'h2) != 64'h1b)
      fail("model: x^63 * x is not x^4 + x^3 + x + 1");
    for (int i = 0; i < 20; i++) begin
      word_t a;
      word_t b;
      word_t d;
      a = random_source::next();
      b = random_source::next();
      d = random_source::next();
      if (line_model::gf_mul(a, b) != line_model::gf_mul(b, a))
        fail("model: multiply does not commute");
      if (line_model::gf_mul(a, b ^ d) != (line_model::gf_mul(a, b) ^ line_model::gf_mul(a, d)))
        fail("model: multiply does not distribute");
      if (a != 0 && line_model::gf_mul(a, line_model::gf_inverse(a)) != 1)
        fail("model: inverse");
    end

    for (int i = 0; i < 8; i++) begin
      h = random_source::nonzero();
      powers = line_model::make_powers(h);
      s = random_source::next();
      h0 = line_model::trial(s, 0, powers);
      for (int d = 1; d < 8; d++)
        if (line_model::trial(s, d, powers) != line_model::gf_mul(64'd1 << (4 * d), h0))
          fail($sformatf("model: trial of device %0d is not x^%0d times the device-0 trial", d, 4 * d));

      // clean, each single device, the parity device
      item = stimulus::line(6'd0);
      line = line_model::encode(item.line, item.pad, powers);
      c = line_model::check_line(line, item.pad, powers);
      if (c.code != 0 || c.syndrome != 0 || c.residual != 0)
        fail("model: an encoded line is not clean");
      for (int d = 0; d < 8; d++) begin
        line_t bad;
        bad = line;
        bad.words = line.words ^ line_model::device_words(random_source::error_nibbles(), d);
        c = line_model::check_line(bad, item.pad, powers);
        if (c.code != EVENT_CORRECTED || c.device != d || c.out.words != line.words)
          fail($sformatf("model: device %0d error not corrected", d));
      end
      line.cb[3][3:0] ^= 4'h5;
      c = line_model::check_line(line, item.pad, powers);
      if (c.code != EVENT_PARITY_DEVICE)
        fail("model: parity-device error not seen as such");
    end

    read_vectors();
  endtask

  // known answers of the reference model, 32 words a line
  localparam int CASE_WORDS = 32;
  localparam int CASE_MAX = 256;
  logic [63:0] cases [CASE_MAX * CASE_WORDS];
  int          case_count;

  function automatic item_t case_item(int index);
    item_t item;
    int base;
    base = index * CASE_WORDS;
    item = '0;
    item.pad_key = 6'(cases[base]);
    item.pad = cases[base + 9][55:0];
    for (int w = 0; w < 4; w++) begin
      item.line.words[w] = cases[base + 10 + w];
      item.line.words[4 + w] = cases[base + 15 + w];
    end
    item.line.cb[7:0] = cases[base + 14];
    item.line.cb[15:8] = cases[base + 19];
    item.last = 2'b10;
    item.pad_valid = 1'b1;
    item.error = ERROR_RAW;
    return item;
  endfunction

  function automatic powers_t case_powers(int index);
    powers_t powers;
    for (int k = 0; k < 8; k++)
      powers[k] = cases[index * CASE_WORDS + 1 + k];
    return powers;
  endfunction

  task automatic read_vectors();
    int file;
    item_t   item;
    check_t  c;
    logic [7:0][63:0] want;
    case_count = 0;
    file = $fopen(vector_file, "r");
    if (file == 0) begin
      fail($sformatf("model: known-answer file %s missing", vector_file));
      return;
    end
    $fclose(file);
    for (int i = 0; i < CASE_MAX * CASE_WORDS; i++)
      cases[i] = 64'hdead_beef_dead_beef;
    $readmemh(vector_file, cases);
    case_count = 0;
    for (int index = 0; index < CASE_MAX; index++) begin
      int base;
      base = index * CASE_WORDS;
      if (cases[base] == 64'hdead_beef_dead_beef)
        break;
      item = case_item(index);
      for (int w = 0; w < 8; w++)
        want[w] = cases[base + 20 + w];
      c = line_model::check_line(item.line, item.pad, case_powers(index));
      if (c.out.words != want || c.corrected != cases[base + 28][0] || c.poison != cases[base + 29][0]
          || c.device != cases[base + 30][2:0] || c.code != cases[base + 31][3:0])
        fail($sformatf("model: known-answer line %0d differs: %s device %0d, want %s device %0d", index,
                       event_name(c.code), c.device, event_name(cases[base + 31][3:0]), cases[base + 30][2:0]));
      case_count++;
    end
    if (case_count == 0)
      fail($sformatf("model: no known-answer lines in %s", vector_file));
    else
      $display("model: %0d known-answer lines agree", case_count);
  endtask

  // end of a run

  task automatic finish_bench();
    if (log_unmatched.size() > 0)
      fail($sformatf("%0d log entries matched no event, first %h", log_unmatched.size(), log_unmatched[0].entry));
    begin
      string summary;
      summary = "";
      for (int code = 1; code < 10; code++)
        if (events_read[code] > 0)
          summary = {summary, $sformatf(" %s %0d", event_name(4'(code)), events_read[code])};
      $display("log entries checked:%s", summary);
    end
    if (errors == 0) begin
      $display("test %s seed %0d: %0d core cycles, %0d lines", test_name, seed, cycle, line_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // checks shared by the tests

  task automatic check_counters(string what);
    expect_register(REG_LINES_CLEAN, lines_clean, {what, ": LINES_CLEAN"});
    expect_register(REG_LINES_CORRECTED, lines_corrected, {what, ": LINES_CORRECTED"});
    expect_register(REG_LINES_POISONED, lines_poisoned, {what, ": LINES_POISONED"});
  endtask

  task automatic check_loaded(string what);
    expect_register(REG_KEYS_LOADED_LO, loaded[31:0], {what, ": KEYS_LOADED_LO"});
    expect_register(REG_KEYS_LOADED_HI, loaded[63:32], {what, ": KEYS_LOADED_HI"});
  endtask

  // a counter read during traffic lies between its values at the request and at the reply
  task automatic check_counter_window(logic [7:0] address);
    reply_t reply;
    int unsigned low;
    int unsigned high;
    ring_access(RING_READ, address, 32'd0, reply);
    case (address)
      REG_LINES_CLEAN: begin low = reply.clean_before; high = reply.clean_after; end
      REG_LINES_CORRECTED: begin low = reply.corrected_before; high = reply.corrected_after; end
      default: begin low = reply.poisoned_before; high = reply.poisoned_after; end
    endcase
    if (reply.got && (reply.kind != RING_REPLY_OK || reply.data < low || reply.data > high))
      fail($sformatf("counter %h read %h during traffic, outside %0d to %0d", address, reply.data, low, high));
  endtask

  // random traffic with stray pads and reloads, in a short queue so that loads meet lines
  task automatic soak(int count, logic [5:0] first_key, int keys, int reload_percent);
    for (int i = 0; i < count; i++) begin
      send(stimulus::mixed(first_key, keys));
      if (random_source::below(50) == 0)
        send(stimulus::stray_pad(first_key + 6'(random_source::below(keys))));
      if (random_source::below(100) < reload_percent)
        load(first_key + 6'(random_source::below(keys)), random_source::nonzero());
      while (send_queue.size() > 6)
        @(tick);
    end
  endtask

  // key bits only rise during traffic, so a read lies between the values at the request and at the reply
  task automatic check_loaded_window();
    reply_t reply;
    ring_access(RING_READ, REG_KEYS_LOADED_LO, 32'd0, reply);
    if (reply.got && (reply.kind != RING_REPLY_OK || (reply.loaded_before[31:0] & ~reply.data) != 0
                      || (reply.data & ~reply.loaded_after[31:0]) != 0))
      fail($sformatf("KEYS_LOADED_LO read %h during traffic, outside %h to %h", reply.data,
                     reply.loaded_before[31:0], reply.loaded_after[31:0]));
  endtask

  task automatic log_pop();
    logic [31:0] low;
    logic [31:0] high;
    longint at;
    ring_read(REG_LOG_DATA_LO, low);
    at = cycle;
    ring_read(REG_LOG_DATA_HI, high);
    log_entry_read({high, low}, at);
  endtask

  // every entry held, against every event expected
  task automatic log_read_all(string what);
    logic [31:0] status;
    int count;
    event_t missing[$];
    log_advance();
    ring_read(REG_LOG_STATUS, status);
    if (!log_quiet())
      fail($sformatf("%s: log model still busy when the log is read", what));
    log_status_seen(status, what);
    count = int'(status[7:0]);
    for (int i = 0; i < count; i++)
      log_pop();
    if (log_unmatched.size() > 0) begin
      fail($sformatf("%s: %0d log entries match no event, first %h (%s) read in cycle %0d", what,
                     log_unmatched.size(), log_unmatched[0].entry, event_name(log_unmatched[0].entry[63:60]),
                     log_unmatched[0].read_cycle));
      log_unmatched.delete();
    end
    missing = event_queue.find(e) with (!e.maybe);
    if (missing.size() > 0)
      fail($sformatf("%s: %0d events missing from the log, first %s key %0d of line %0d, out of the queue in cycle %0d",
                     what, missing.size(), event_name(missing[0].code), missing[0].key, missing[0].line_id,
                     missing[0].leave_first));
    event_queue.delete();
    log_advance();
    ring_read(REG_LOG_STATUS, status);
    if (status[7:0] != 0)
      fail($sformatf("%s: log not empty after reading every entry (%h)", what, status));
    log_status_seen(status, what);
  endtask

  task automatic log_clear();
    logic [31:0] status;
    ring_write(REG_LOG_CLEAR, 32'd1);
    log_unmatched.delete();
    log_model_clear(cycle);
    ring_read(REG_LOG_STATUS, status);
    if (status != 0)
      fail($sformatf("LOG_STATUS %h after LOG_CLEAR", status));
  endtask

  task automatic load_keys(int first, int count);
    for (int k = first; k < first + count; k++)
      load(6'(k), random_source::nonzero());
    wait_keys();
  endtask

  // N from the rate of corrected lines, which must be exactly 64/N for N = 4 or 8
  task automatic learn_engines(logic [5:0] key);
    int base;
    longint span;
    base = out_first_cycles.size();
    for (int i = 0; i < 24; i++)
      send(stimulus::device_error(key, 3));
    drain();
    if (out_first_cycles.size() < base + 24) begin
      fail("too few corrected lines to count the trial engines");
      engines = 4;
      return;
    end
    span = out_first_cycles[base + 23] - out_first_cycles[base + 11];
    if (span == 12 * 8) begin
      engines = 8;
    end else begin
      engines = 4;
      if (span != 12 * 16)
        fail($sformatf("corrected lines %0.2f cycles apart, neither 8 nor 16", real'(span) / 12.0));
    end
    $display("trial engines: %0d, a corrected line every %0.2f cycles", engines, real'(span) / 12.0);
  endtask

  // sustained: the peak workload

  task automatic test_sustained();
    int total;
    int interval;
    int base;
    int first;
    int last;
    real rate;
    item_t item;
    total = 2000;
    junk_idle = 1'b0;
    start_bench();
    load_keys(0, 4);
    learn_engines(6'd0);
    interval = 32 / engines;
    base = out_first_cycles.size();
    corrected_before = lines_corrected;
    for (int i = 0; i < total; i++) begin
      if (i % interval == interval - 1)
        item = stimulus::device_error(6'(random_source::below(4)), random_source::below(8));
      else
        item = stimulus::line(6'(random_source::below(4)));
      send(item);
    end
    drain(total * 4 + 2000);
    first = base + 200;
    last = out_first_cycles.size() - 1;
    if (last - first < 1000) begin
      fail("sustained: too few lines out to measure");
      return;
    end
    rate = real'(out_first_cycles[last] - out_first_cycles[first]) / real'(last - first);
    $display("FIGURE line_cycles %0.3f", rate);
    $display("FIGURE trial_engines %0d", engines);
    if (rate > 2.0)
      fail($sformatf("sustained: %0.3f cycles per line, bound 2.0", rate));
    if (lines_corrected - corrected_before != total / interval)
      fail($sformatf("sustained: %0d lines corrected, want %0d", lines_corrected - corrected_before,
                     total / interval));
    check_counters("sustained");
  endtask

  // latency: clean lines alone, then isolated corrections at 2.5 cycles a line

  task automatic test_latency();
    item_t item;
    int    rounds;
    int    round_lines;
    start_bench();
    load_keys(0, 2);
    learn_engines(6'd1);
    for (int i = 0; i < 200; i++)
      send(stimulus::line(6'(i % 2)));
    drain();
    if (clean_latency_lines < 190)
      fail($sformatf("latency: only %0d of 200 clean lines judged", clean_latency_lines));

    // each round outlasts the 2B lines that drain its correction
    rounds = 8;
    round_lines = 2 * (10 + 64 / engines) + 12;
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < round_lines; i++) begin
        if (i == 4)
          item = stimulus::device_error(6'(r % 2), random_source::below(8));
        else
          item = stimulus::line(6'(r % 2));
        item.pre_idle = 16'(i % 2);
        send(item);
      end
      item = stimulus::line(6'(r % 2));
      item.pre_idle = 16'd40;
      send(item);
    end
    latency_base = out_first_cycles.size();
    drain();
    check_backlog(rounds, round_lines + 1);
    behind_correction();
    $display("FIGURE clean_latency_cycles %0d", clean_latency_max);
    if (clean_latency_max > 9)
      fail($sformatf("latency: clean line latency %0d, bound 9", clean_latency_max));
    check_counters("latency");
  endtask

  // a correction with the bank idle leaves within 18 + 64/N cycles of its last beat, and at
  // 2.5 cycles a line the delay it passes on, at most B = 10 + 64/N, is gone after 2B lines
  task automatic check_backlog(int rounds, int round_lines);
    int backlog;
    backlog = 10 + 64 / engines;
    for (int r = 0; r < rounds; r++) begin
      int corrected;
      corrected = latency_base + r * round_lines + 4;
      if (corrected + 2 * backlog + 1 >= out_latencies.size()) begin
        fail("latency: lines missing");
        break;
      end
      if (out_latencies[corrected] > 18 + 64 / engines)
        fail($sformatf("latency: corrected line left %0d cycles after its last beat, bound %0d",
                       out_latencies[corrected], 18 + 64 / engines));
      if (out_latencies[corrected + 2 * backlog + 1] != 8)
        fail($sformatf("latency: %0d lines after a correction a clean line still takes %0d cycles",
                       2 * backlog + 1, out_latencies[corrected + 2 * backlog + 1]));
    end
  endtask

  // a clean line k cycles behind an isolated correction, for k across the cycles in which the
  // corrected line leaves, so that at one k its first output beat is at c+7 of the clean line
  task automatic behind_correction();
    item_t item;
    int base;
    bit met;
    string exits;
    base = out_first_cycles.size();
    for (int k = 20; k <= 32; k++) begin
      item = stimulus::device_error(6'd0, random_source::below(8));
      item.pre_idle = 16'd40;
      send(item);
      item = stimulus::line(6'd0);
      item.pre_idle = 16'(k - 2);
      send(item);
    end
    drain();
    met = 1'b0;
    exits = "";
    for (int i = base; i + 1 < out_first_cycles.size(); i += 2) begin
      met |= out_first_cycles[i] == out_first_cycles[i + 1] - out_latencies[i + 1] + 7;
      exits = {exits, $sformatf(" c+%0d", out_latencies[i + 1])};
    end
    $display("latency: clean lines 20 to 32 cycles behind a correction leave at%s", exits);
    if (!met)
      fail("latency: no clean line met a corrected line leaving in its cycle c+7");
  endtask

  // dead device: every line corrected in one device

  task automatic test_dead_device();
    int device;
    int base;
    int first;
    int last;
    real rate;
    start_bench();
    load_keys(3, 1);
    learn_engines(6'd3);
    device = random_source::below(8);
    base = out_first_cycles.size();
    corrected_before = lines_corrected;
    for (int i = 0; i < 200; i++)
      send(stimulus::device_error(6'd3, device));
    drain();
    first = base + 40;
    last = out_first_cycles.size() - 1;
    rate = real'(out_first_cycles[last] - out_first_cycles[first]) / real'(last - first);
    $display("FIGURE corrected_line_cycles %0.3f", rate);
    if (rate > 64.0 / real'(engines))
      fail($sformatf("dead device: %0.3f cycles per corrected line, bound %0.1f", rate, 64.0 / real'(engines)));
    if (lines_corrected - corrected_before != 200)
      fail($sformatf("dead device: %0d lines corrected, want 200", lines_corrected - corrected_before));
    log_read_all("dead device");
    check_counters("dead device");
  endtask

  // trial select: each trial line against its neighbours in the bank

  function automatic item_t trial_item(logic [5:0] key, int index);
    item_t item;
    if (index % 5 == 4) begin
      item = stimulus::line(key);
      item.error = ERROR_TWO_DEVICES;
      item.device = 3'(random_source::below(8));
      item.device2 = 3'((int'(item.device) + 1 + random_source::below(7)) % 8);
      item.pattern = random_source::error_nibbles();
      item.pattern2 = random_source::error_nibbles();
    end else begin
      item = stimulus::device_error(key, random_source::below(8));
    end
    return item;
  endfunction

  task automatic test_trial_select();
    item_t item;
    int trial_cycles;
    int pairs;
    int base;
    int spacing;
    int back_to_back;
    int later;
    start_bench();
    load_keys(0, 4);
    learn_engines(6'd0);
    log_read_all("trial_select, engines");
    trial_cycles = 64 / engines;

    // second line at every distance, bank idle before the first
    pairs = 3 * trial_cycles - 1;
    base = out_first_cycles.size();
    for (int k = 2; k < pairs + 2; k++) begin
      item = stimulus::device_error(6'(k % 4), random_source::below(8));
      item.pre_idle = 16'd80;
      send(item);
      item = trial_item(6'((k + 1) % 4), k);
      item.pre_idle = 16'(k - 2);
      send(item);
    end
    drain();

    // the second line starts with the first one's last word or two cycles later at the
    // earliest, so with nothing else in the way the two leave 64/N or at least 64/N + 2
    // cycles apart. A spacing of 64/N + 1 means a start in the cycle after the last word.
    back_to_back = 0;
    later = 0;
    if (out_first_cycles.size() != base + 2 * pairs)
      fail($sformatf("trial_select: %0d lines out of %0d pairs", out_first_cycles.size() - base, pairs));
    for (int i = base; i + 1 < out_first_cycles.size(); i += 2) begin
      spacing = int'(out_first_cycles[i + 1] - out_first_cycles[i]);
      if (spacing == trial_cycles)
        back_to_back++;
      else if (spacing >= trial_cycles + 2)
        later++;
      else
        fail($sformatf("trial_select: second trial line left %0d cycles after the first, %0d behind it at the pins",
                       spacing, (i - base) / 2 + 2));
    end
    $display("trial_select: %0d second lines back to back, %0d later", back_to_back, later);
    if (back_to_back == 0 || later == 0)
      fail("trial_select: the sweep did not reach both sides of the select cycle");
    log_read_all("trial_select, pairs");

    // back-to-back trials over wrapping entries
    for (int i = 0; i < 96; i++) begin
      case (i % 6)
        1: item = stimulus::line(6'd62);
        4: begin
          item = stimulus::line(6'(i % 4));
          item.error = ERROR_PARITY;
          item.pattern = random_source::error_nibbles();
        end
        5: item = stimulus::line(6'(i % 4));
        default: item = trial_item(6'(i % 4), i);
      endcase
      send(item);
    end
    drain();
    log_read_all("trial_select, wrapping entries");

    // corrections waiting for the output
    for (int i = 0; i < 8; i++)
      send(trial_item(6'(i % 4), i));
    for (int i = 0; i < 40; i++)
      send(stimulus::line(6'(i % 4)));
    for (int i = 0; i < 8; i++)
      send(trial_item(6'(i % 4), i + 1));
    for (int i = 0; i < 16; i++)
      send(stimulus::line(6'(i % 4)));
    drain();
    log_read_all("trial_select, waiting corrections");

    // drops at the entry of the line in trial
    filler = stimulus::device_error(6'd1, 2);
    for (int i = 0; i < 68; i++)
      send(trial_item(6'(i % 4), i));
    for (int round = 0; round < 4; round++) begin
      item = stimulus::line(6'd2);
      item.overflow = 1'b1;
      send(item);
      for (int i = 0; i < 3; i++)
        send(trial_item(6'(i % 4), i + round));
    end
    drain();
    log_read_all("trial_select, drops");

    // ring reset under trials
    for (int i = 0; i < 12; i++)
      send(trial_item(6'(i % 4), i));
    steps(40);
    ring_reset_pulse(RESET_MIN_NS);
    wait_ring_active();
    drain();
    log_read_all("trial_select, ring reset");

    // core reset in each cycle of a trial
    for (int offset = 0; offset < trial_cycles + 3; offset++) begin
      for (int i = 0; i < 4; i++)
        send(trial_item(6'(i), i));
      steps(30 + offset);
      core_reset_pulse(RESET_MIN_NS);
      wait_core_active();
      load_keys(0, 4);
      for (int i = 0; i < 3; i++)
        send(trial_item(6'(i + 1), i));
      drain();
    end
    log_read_all("trial_select, core resets");
    check_counters("trial_select");
  endtask

  // errors: every verdict, protocol errors and overflow

  task automatic test_errors();
    item_t item;
    start_bench();
    load_keys(1, 3);

    // the known-answer lines of the reference model
    for (int index = 0; index < case_count; index++)
      if (!loaded[cases[index * CASE_WORDS][5:0]]) begin
        load_powers(6'(cases[index * CASE_WORDS]), case_powers(index));
        wait_keys();
      end
    for (int index = 0; index < case_count; index++)
      send(case_item(index));
    drain();

    // clean, then each data device
    for (int i = 0; i < 4; i++)
      send(stimulus::line(6'd1));
    for (int d = 0; d < 8; d++)
      for (int i = 0; i < 2; i++)
        send(stimulus::device_error(6'(1 + i), d));

    // parity device, mac device, reserved tag nibbles
    for (int i = 0; i < 3; i++) begin
      item = stimulus::line(6'd2);
      item.error = ERROR_PARITY;
      item.pattern = random_source::error_nibbles();
      send(item);
      item = stimulus::line(6'd2);
      item.error = ERROR_TAG;
      item.pattern = random_source::error_nibbles() & 64'h00ff_ffff_ffff_ffff;
      send(item);
      item = stimulus::line(6'd3);
      item.line.cb[14][7:4] = ~item.line.cb[14][7:4];
      item.line.cb[15][7:4] = 4'hf;
      send(item);
    end

    // two devices, and a syndrome that two trials match
    for (int i = 0; i < 6; i++) begin
      item = stimulus::line(6'd3);
      item.error = ERROR_TWO_DEVICES;
      item.device = 3'(random_source::below(8));
      item.device2 = 3'((int'(item.device) + 1 + random_source::below(7)) % 8);
      item.pattern = random_source::error_nibbles();
      item.pattern2 = random_source::error_nibbles();
      send(item);
    end
    for (int i = 0; i < 3; i++) begin
      item = stimulus::line(6'd1);
      item.error = ERROR_MULTIPLE_MATCH;
      item.device = 3'(random_source::below(8));
      item.device2 = 3'((int'(item.device) + 1 + random_source::below(7)) % 8);
      send(item);
    end
    drain();

    // idle cycles between the beats
    foreach (gaps[i]) begin
      item = stimulus::line(6'd1);
      item.gap = 16'(gaps[i]);
      send(item);
      item = stimulus::device_error(6'd2, random_source::below(8));
      item.gap = 16'(gaps[i]);
      send(item);
      send(stimulus::line(6'd3));
    end
    drain();

    // framing: 1 then 1, 1 then 0, 0 then 0, each followed by good lines
    for (int f = 0; f < 3; f++) begin
      item = stimulus::line(6'd1);
      item.last = (f == 0) ? 2'b11 : (f == 1) ? 2'b01 : 2'b00;
      send(item);
      send(stimulus::line(6'd2));
      item = stimulus::device_error(6'd1, random_source::below(8));
      item.gap = 16'd2;
      item.last = (f == 2) ? 2'b01 : 2'b10;
      if (f == 2)
        send(item);
      send(stimulus::line(6'd3));
    end
    item = stimulus::line(6'd2);
    item.last = 2'b00;
    item.pad_valid = 1'b0;
    send(item);
    drain();

    // missing pad, stray pads, a line of an unloaded key
    item = stimulus::line(6'd1);
    item.pad_valid = 1'b0;
    send(item);
    send(stimulus::stray_pad(6'd9));
    send(stimulus::line(6'd1));
    item = stimulus::line(6'd2);
    item.pad_valid = 1'b0;
    item.pad_on_second = 1'b1;
    send(item);
    item = stimulus::line(6'd3);
    item.pad_on_second = 1'b1;
    item.pad_key = 6'd3;
    send(item);
    send(stimulus::line(6'd50));
    send(stimulus::line(6'd2));
    drain();
    log_read_all("errors, verdicts");

    // overflow: a 65th line without a credit, then back to normal
    filler = stimulus::device_error(6'd1, 5);
    for (int i = 0; i < 80; i++)
      send(stimulus::device_error(6'd1, 5));
    item = stimulus::line(6'd2);
    item.overflow = 1'b1;
    send(item);
    for (int i = 0; i < 6; i++)
      send(stimulus::line(6'd3));
    drain();
    log_read_all("errors, overflow");

    // random traffic
    soak(300, 6'd1, 3, 2);
    drain();
    log_read_all("errors, random traffic");
    check_counters("errors");
  endtask

  // keys: loads in traffic, pending loads, unloaded keys

  task automatic test_keys();
    item_t item;
    logic [31:0] value;
    start_bench();
    check_loaded("after reset");
    if (!key_ready)
      fail("key_ready low after reset");

    // unloaded, then loaded
    send(stimulus::line(6'd5));
    drain();
    load_and_wait(6'd5, random_source::nonzero());
    send(stimulus::line(6'd5));
    send(stimulus::device_error(6'd5, 2));
    load_and_wait(6'd40, random_source::nonzero());
    send(stimulus::line(6'd40));
    drain();
    check_loaded("two keys");

    // loads of the same and of other key ids under full-rate traffic
    load_keys(6, 2);
    for (int i = 0; i < 300; i++) begin
      if (i == 40 || i == 120)
        load(6'd6, random_source::nonzero());
      if (i == 80 || i == 200)
        load(6'd7, random_source::nonzero());
      if (i == 160)
        load(6'd8, random_source::nonzero());
      if (i % 9 == 4)
        item = stimulus::device_error(6'(5 + i % 4), random_source::below(8));
      else
        item = stimulus::line(6'(5 + i % 4));
      send(item);
      while (send_queue.size() > 6)
        @(tick);
    end
    drain();
    wait_keys();
    check_loaded("after loads in traffic");

    // a pad in the cycle of the take uses the old powers
    send(stimulus::line(6'd6));
    load(6'd6, random_source::nonzero());
    drain();
    wait_keys();
    send(stimulus::line(6'd9));
    load(6'd9, random_source::nonzero());
    drain();
    wait_keys();

    // a pad one cycle later meets the pending load
    item = stimulus::line(6'd6);
    item.pre_idle = 16'd1;
    send(item);
    load(6'd6, random_source::nonzero());
    drain();
    wait_keys();

    // a load waiting on corrections of its own key
    for (int i = 0; i < 60; i++)
      send(stimulus::device_error(6'd7, 3));
    steps(30);
    load(6'd7, random_source::nonzero());
    for (int i = 0; i < 40; i++)
      send(stimulus::line(6'(i % 2 ? 7 : 6)));
    drain();
    wait_keys();
    for (int i = 0; i < 10; i++)
      send(stimulus::line(6'd7));
    drain();

    // random traffic with frequent reloads
    log_read_all("keys, directed");
    soak(250, 6'd5, 4, 5);
    drain();
    wait_keys();
    log_read_all("keys, random traffic");

    // every key id
    for (int k = 0; k < 64; k++)
      load(6'(k), random_source::nonzero());
    wait_keys();
    check_loaded("every key");
    for (int i = 0; i < 64; i++)
      send(stimulus::line(6'(i)));
    drain();
    log_read_all("keys");
    check_counters("keys");
  endtask

  // resets

  // traffic with errors, a key load and a log that fills
  task automatic send_mix(int count, logic [5:0] key);
    item_t item;
    for (int i = 0; i < count; i++) begin
      if (i % 5 == 2)
        item = stimulus::device_error(key, random_source::below(8));
      else if (i % 11 == 7) begin
        item = stimulus::line(key);
        item.error = ERROR_PARITY;
        item.pattern = random_source::error_nibbles();
      end else
        item = stimulus::line(key);
      send(item);
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] scratch;
    reply_t reply;
    int duration;
    reset_kind = seed % 3;
    junk_in_reset = 1'b1;

    // both resets at their minimum, with accesses in the first cycles after
    probe_arm(seed % 2 == 0);
    load(6'd4, random_source::nonzero());
    send(stimulus::stray_pad(6'd4));
    send(stimulus::line(6'd4));
    send_mix(40, 6'd4);
    start_bench(RESET_MIN_NS);
    probe_check();
    drain();
    check_counters("after the first reset");
    log_read_all("after the first reset");
    scratch = 32'(random_source::next());
    ring_write(REG_SCRATCH, scratch);

    // a longer core reset, seen at the ring
    fork
      core_reset_pulse(300.0);
    join_none
    ring_steps(12);
    expect_register(REG_RING_STATUS, 32'd1, "core in reset");
    ring_access(RING_READ, REG_LINES_CLEAN, 32'd0, reply);
    if (reply.got && reply.kind != RING_REPLY_ERROR)
      fail("core register read good while the core is in reset");
    wait_core_active();
    ring_steps(8);
    expect_register(REG_RING_STATUS, 32'd0, "core out of reset");
    expect_register(REG_SCRATCH, scratch, "scratch kept through a core reset");

    // core reset alone in mid-traffic
    load_keys(4, 2);
    send_mix(120, 6'd4);
    steps(90);
    load(6'd5, random_source::nonzero());
    fork
      ring_access(RING_READ, REG_LINES_CORRECTED, 32'd0, reply);
      begin
        steps(7);
        core_reset_pulse(RESET_MIN_NS);
        load(6'd5, random_source::nonzero());
        send(stimulus::line(6'd5));
        send_mix(20, 6'd5);
      end
    join
    drain();
    check_counters("after a core reset in traffic");
    log_read_all("after a core reset in traffic");
    check_loaded("after a core reset in traffic");
    expect_register(REG_SCRATCH, scratch, "scratch after a core reset in traffic");
    expect_register(REG_BIST_STATUS, 32'd0, "BIST_STATUS after a core reset");

    // ring reset alone in mid-traffic: the core carries on
    send_mix(150, 6'd5);
    steps(60);
    fork
      ring_read(REG_LINES_CLEAN, value, 1'b0);
      begin
        ring_steps(3);
        probe_arm(seed % 2 == 1);
        ring_reset_pulse(RESET_MIN_NS);
      end
    join
    probe_check();
    drain();
    expect_register(REG_SCRATCH, 32'd0, "SCRATCH after a ring reset");
    expect_register(REG_RING_STATUS, 32'd0, "RING_STATUS after a ring reset");
    check_counters("after a ring reset in traffic");
    log_read_all("after a ring reset in traffic");

    // both together in mid-traffic
    load(6'd6, random_source::nonzero());
    send_mix(100, 6'd5);
    steps(70);
    probe_arm(seed % 2 == 0);
    both_reset_pulse(RESET_MIN_NS);
    load(6'd6, random_source::nonzero());
    send(stimulus::line(6'd6));
    wait_core_active();
    wait_ring_active();
    probe_check();
    drain();
    check_counters("after both resets");
    log_read_all("after both resets");
    check_loaded("after both resets");

    // a reset in every cycle of a core register access
    load_keys(7, 1);
    ring_access(RING_READ, REG_KEYS_LOADED_LO, 32'd0, reply);
    duration = int'(reply.reply_core - reply.arrival_core);
    $display("resets: a core register access takes %0d core cycles, reset kind %0d", duration, reset_kind);
    for (int offset = -4; offset <= duration + 12; offset++)
      reset_in_access(offset);

    // nothing started behind the bench's back
    wait_core_active();
    wait_ring_active();
    ring_steps(20);
    if (reset_kind != 1)
      expect_register(REG_BIST_STATUS, 32'd0, "BIST_STATUS after resets in accesses");
    load_keys(7, 2);
    send_mix(30, 6'd8);
    drain();
    log_read_all("after resets in accesses");
  endtask

  // one access, and a minimum-length reset a given number of core cycles after it arrives
  task automatic reset_in_access(int offset);
    logic [1:0]  kind;
    logic [7:0]  address;
    logic [31:0] earlier;
    int          seen;
    int          lost;
    int          ignored;
    int          wait_cycles;
    bit          was_write;
    earlier = loaded[31:0];
    was_write = offset[0] == 1'b0;
    kind = was_write ? RING_WRITE : RING_READ;
    address = REG_KEYS_LOADED_LO;
    if (was_write)
      address = reset_kind == 1 ? REG_COUNT_CLEAR : REG_BIST_CTRL;
    if (was_write && reset_kind != 1)
      bist_may_start = 1'b1;
    ring_quiet();
    seen = replies_seen;
    lost = requests_lost;
    ignored = requests_ignored;
    ring_push(packet(kind, 6'd0, address, 32'd1));
    if (offset < 0) begin
      steps(-offset);
    end else begin
      while (!serving && replies_seen == seen)
        @(tick);
      steps(offset);
    end
    reset_by_kind();
    wait_cycles = 0;
    while (replies_seen == seen && requests_lost == lost && requests_ignored == ignored && wait_cycles < 60) begin
      @(ring_tick);
      wait_cycles++;
    end
    if (replies_seen == seen && requests_lost == lost && requests_ignored == ignored) begin
      fail($sformatf("access to %h with a reset %0d cycles after it was never answered", address, offset));
      serving = 1'b0;
    end else if (replies_seen != seen && last_reply.kind == RING_REPLY_OK && !was_write
                 && last_reply.data != earlier && last_reply.data != 0) begin
      fail($sformatf("read of KEYS_LOADED_LO around a reset returned %h, neither %h nor 0",
                     last_reply.data, earlier));
    end
    wait_core_active();
    wait_ring_active();
    steps(20);
    if (reset_kind != 1 && !loaded[7]) begin
      load(6'd7, random_source::nonzero());
      wait_keys();
    end
  endtask

  task automatic reset_by_kind();
    case (reset_kind)
      0: core_reset_pulse(RESET_MIN_NS);
      1: ring_reset_pulse(RESET_MIN_NS);
      default: both_reset_pulse(RESET_MIN_NS);
    endcase
  endtask

  // ring and log

  task automatic test_ring_log();
    logic [31:0] value;
    logic [31:0] status;
    reply_t reply;
    int held;
    start_bench();

    // every address
    for (int a = 0; a < 256; a++) begin
      ring_access(RING_READ, 8'(a), 32'd0, reply);
      if (!reply.got)
        continue;
      if (ring_register(8'(a)) || core_register(8'(a))) begin
        if (reply.kind != RING_REPLY_OK)
          fail($sformatf("read of register %h got status error", a));
      end else if (reply.kind != RING_REPLY_ERROR) begin
        fail($sformatf("read of unmapped address %h got status good", a));
      end
      case (8'(a))
        REG_ID: if (reply.data != BLOCK_ID) fail($sformatf("ID reads %h", reply.data));
        REG_RING_STATUS, REG_SCRATCH, REG_BIST_CTRL, REG_BIST_STATUS, REG_KEYS_LOADED_LO,
        REG_KEYS_LOADED_HI, REG_LINES_CLEAN, REG_LINES_CORRECTED, REG_LINES_POISONED,
        REG_COUNT_CLEAR, REG_LOG_STATUS, REG_LOG_DATA_LO, REG_LOG_CLEAR:
          if (reply.data != 0) fail($sformatf("register %h reads %h after reset, want 0", a, reply.data));
        default: ;
      endcase
    end
    for (int i = 0; i < 24; i++) begin
      logic [7:0] address;
      do
        address = 8'(random_source::next());
      while (ring_register(address) || core_register(address));
      ring_write(address, 32'(random_source::next()), 1'b0);
    end

    // scratch and the status bits
    for (int i = 0; i < 4; i++) begin
      value = 32'(random_source::next());
      ring_write(REG_SCRATCH, value);
      expect_register(REG_SCRATCH, value, "SCRATCH");
    end
    ring_write(REG_RING_STATUS, 32'd1);
    expect_register(REG_RING_STATUS, 32'd0, "RING_STATUS after writing bit 0");

    // a request while one is served is dropped and sets overrun
    ring_quiet();
    held = replies_seen;
    ring_push(packet(RING_READ, 6'd0, REG_ID, 32'd0));
    ring_push(packet(RING_READ, 6'd0, REG_SCRATCH, 32'd0));
    ring_steps(20);
    if (replies_seen != held + 1)
      fail($sformatf("two requests in a row gave %0d replies, want 1", replies_seen - held));
    if (last_reply.data != BLOCK_ID)
      fail("the first of two requests in a row was not the one served");
    expect_register(REG_RING_STATUS, 32'd2, "RING_STATUS after an overrun");
    ring_write(REG_RING_STATUS, 32'd0);
    expect_register(REG_RING_STATUS, 32'd2, "overrun after writing 0");
    ring_write(REG_RING_STATUS, 32'd2);
    expect_register(REG_RING_STATUS, 32'd0, "overrun after writing 1");

    // passing traffic: requests lose a hop, replies pass unchanged
    for (int i = 0; i < 60; i++) begin
      logic [1:0] kind;
      kind = 2'(random_source::next());
      ring_push(packet(kind, kind[1] ? 6'(random_source::next()) : 6'(1 + random_source::below(63)),
                       8'(random_source::next()), 32'(random_source::next())));
      if (random_source::below(3) == 0)
        ring_push_idle(1 + random_source::below(3));
    end
    ring_steps(80);

    // passing traffic in the cycles when a reply is due
    foreach (burst_registers[i]) begin
      ring_quiet();
      held = replies_seen;
      ring_push(packet(RING_READ, 6'd0, burst_registers[i], 32'd0));
      for (int j = 0; j < 24; j++) begin
        ring_push(packet(RING_WRITE, 6'(1 + random_source::below(63)), 8'(random_source::next()),
                         32'(random_source::next())));
        if (i == 2 && j % 3 == 2)
          ring_push_idle(1);
      end
      ring_steps(60);
      if (replies_seen != held + 1)
        fail($sformatf("reply to %h lost in passing traffic", burst_registers[i]));
    end

    // registers under traffic
    load_keys(10, 2);
    send_mix(200, 6'd10);
    for (int i = 0; i < 6; i++) begin
      check_counter_window(REG_LINES_CLEAN);
      check_counter_window(REG_LINES_CORRECTED);
      check_counter_window(REG_LINES_POISONED);
    end
    drain();
    check_counters("ring and log");
    ring_write(REG_COUNT_CLEAR, 32'd0);
    lines_clean = 0;
    lines_corrected = 0;
    lines_poisoned = 0;
    check_counters("after COUNT_CLEAR");
    log_read_all("ring and log, traffic");

    // read-only registers keep their value when written
    send_mix(10, 6'd11);
    drain();
    ring_read(REG_LOG_STATUS, status);
    foreach (read_only[i])
      ring_write(read_only[i], 32'hffff_ffff, 1'b0);
    expect_register(REG_LOG_STATUS, status, "LOG_STATUS after writes to read-only registers");
    expect_register(REG_ID, BLOCK_ID, "ID after a write");
    check_counters("after writes to read-only registers");
    check_loaded("after writes to read-only registers");
    expect_register(REG_BIST_STATUS, 32'd0, "BIST_STATUS after a write");
    ring_write(REG_BIST_CTRL, 32'd0);
    ring_steps(20);
    expect_register(REG_BIST_STATUS, 32'd0, "BIST_STATUS after writing 0 to BIST_CTRL");
    log_read_all("ring and log, read-only");

    // a full log
    for (int i = 0; i < 140; i++) begin
      item_t item;
      item = stimulus::line(6'd11);
      item.error = ERROR_PARITY;
      item.pattern = random_source::error_nibbles();
      send(item);
    end
    drain();
    log_read_all("full log");
    expect_register(REG_LOG_STATUS, 32'h100, "LOG_STATUS after reading a full log");
    log_clear();
    log_boundary();
    log_clear();

    // reads while events arrive, slow and at full rate
    for (int i = 0; i < 400; i++) begin
      item_t item;
      item = stimulus::line(6'd10);
      if (i % 3 == 0) begin
        item.error = ERROR_PARITY;
        item.pattern = random_source::error_nibbles();
      end
      item.pre_idle = 16'(i < 200 ? 20 : 0);
      send(item);
    end
    log_slow_ok = 1'b1;
    while (send_queue.size() > 0 || expect_queue.size() > 0) begin
      ring_read(REG_LOG_STATUS, status);
      if (status[7:0] != 0 && status[8] == 1'b0)
        log_pop();
    end
    drain();
    log_slow_ok = 1'b0;
    log_read_all("reads while events arrive");
    log_clear();

    // registers, passing traffic and log reads under random traffic
    soaking = 1'b1;
    log_slow_ok = 1'b1;
    fork
      begin
        soak(400, 6'd10, 2, 3);
        soaking = 1'b0;
      end
      while (soaking || expect_queue.size() > 0) begin
        case (random_source::below(6))
          0: check_counter_window(REG_LINES_CLEAN);
          1: check_counter_window(REG_LINES_CORRECTED);
          2: check_counter_window(REG_LINES_POISONED);
          3: check_loaded_window();
          4: begin
            repeat (1 + random_source::below(4))
              ring_push(packet(2'(random_source::next()), 6'(1 + random_source::below(63)),
                               8'(random_source::next()), 32'(random_source::next())));
            ring_steps(1 + random_source::below(8));
          end
          default: begin
            ring_read(REG_LOG_STATUS, status);
            if (status[7:0] != 0)
              log_pop();
          end
        endcase
      end
    join
    drain();
    log_slow_ok = 1'b0;
    log_read_all("ring and log, random traffic");
  endtask

  // the drop rule at 128 entries. Stray pads every cycle from 48 entries on keep a LOG_DATA_HI
  // read waiting behind the writes until the log is full, so it frees an entry in the cycle of
  // the first drop, and the pad that enters the queue in that cycle leaves into the freed entry.
  // Then two events enter the queue together with 127 entries held.
  task automatic log_boundary();
    item_t  item;
    logic [31:0] low;
    logic [31:0] high;
    longint at;
    longint verdict;
    longint trial;
    int     base;
    event_t pair[$];
    event_t pads[$];
    event_t dropped[$];

    for (int i = 0; i < 48; i++)
      send(stimulus::stray_pad(6'(i)));
    drain();
    ring_read(REG_LOG_DATA_LO, low);
    at = cycle;
    log_found_maybe.delete();
    log_slow_ok = 1'b1;
    log_streaming = 1'b1;
    fork
      while (log_streaming) begin
        if (send_queue.size() < 2)
          send(stimulus::stray_pad(6'(random_source::below(64))));
        @(tick);
      end
    join_none
    steps(4);
    ring_read(REG_LOG_DATA_HI, high);
    log_entry_read({high, low}, at);
    steps(20);
    log_streaming = 1'b0;
    drain();
    log_slow_ok = 1'b0;
    dropped = log_recent.find(e) with (e.code == EVENT_STRAY_PAD && !e.kept);
    expect_register(REG_LOG_STATUS, 32'h180, "LOG_STATUS after a read under stray pads");
    log_pop();
    expect_register(REG_LOG_STATUS, 32'h17f, "LOG_STATUS with 127 entries");

    // a corrected line whose select meets the verdict of a parity-device line 22 cycles behind it
    base = out_first_cycles.size();
    item = stimulus::device_error(6'd11, random_source::below(8));
    item.pre_idle = 16'd40;
    send(item);
    item = stimulus::line(6'd11);
    item.error = ERROR_PARITY;
    item.pattern = random_source::error_nibbles();
    item.pre_idle = 16'd20;
    send(item);
    drain();
    trial = out_first_cycles[base] - 2;
    verdict = out_first_cycles[base + 1] - out_latencies[base + 1] + 7;
    if (trial != verdict)
      fail($sformatf("ring_log: the two events entered the log's queue in cycles %0d and %0d, not together",
                     trial, verdict));
    expect_register(REG_LOG_STATUS, 32'h180, "LOG_STATUS after two events at 127 entries");
    log_read_all("log at 128 entries");

    pads = log_found_maybe.find(e) with (e.code == EVENT_STRAY_PAD);
    if (pads.size() != 1) begin
      fail($sformatf("ring_log: %0d stray pads written after the log filled, not one", pads.size()));
    end else begin
      dropped = dropped.find(e) with (e.leave_last == pads[0].arrive);
      if (dropped.size() != 1)
        fail($sformatf("ring_log: the stray pad written after the log filled entered the queue in cycle %0d, when no pad was dropped",
                       pads[0].arrive));
      else
        $display("ring_log: with 128 entries held, the stray pad of cycle %0d entered the queue in cycle %0d, when the pad before it was dropped, and was written as it left in cycle %0d",
                 pads[0].origin, pads[0].arrive, pads[0].leave_first);
    end
    pair = log_found_maybe.find(e) with (e.code == EVENT_CORRECTED || e.code == EVENT_PARITY_DEVICE);
    if (pair.size() != 1)
      fail($sformatf("ring_log: %0d of the two events that met 127 entries were written, not one", pair.size()));
    else
      $display("ring_log: of a CORRECTED and a PARITY_DEVICE event entering the queue in cycle %0d with 127 entries, %s was written, out of the queue in cycle %0d",
               verdict, event_name(pair[0].code), pair[0].leave_first);
  endtask

  // memory bist

  // one bist from the request to done
  task automatic bist_run(output logic [31:0] status, output longint arrival);
    reply_t reply;
    int polls;
    bist_may_start = 1'b1;
    ring_access(RING_WRITE, REG_BIST_CTRL, 32'd1, reply);
    arrival = reply.arrival_core;
    if (reply.got && reply.kind != RING_REPLY_OK)
      fail("write of BIST_CTRL got status error");
    polls = 0;
    do begin
      ring_steps(10);
      ring_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[1] && polls < 100);
    if (!status[1])
      fail($sformatf("bist not done after %0d polls, BIST_STATUS %h", polls, status));
    steps(4);
    bist_may_start = 1'b0;
    if (bist_running)
      fail("key_ready still low after bist done");
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] value;
    reply_t reply;
    longint arrival;
    int to_start;
    item_t item;
    start_bench();
    load_keys(1, 2);
    send_mix(30, 6'd1);
    drain();

    // a pass, with lines during and after it
    fork
      bist_run(status, arrival);
      begin
        wait_bist_start();
        for (int i = 0; i < 36; i++) begin
          item = stimulus::line(6'(1 + i % 2));
          item.pre_idle = 16'd45;
          send(item);
        end
        ring_read(REG_BIST_STATUS, value);
        if (value != 32'd1)
          fail($sformatf("BIST_STATUS %h while running, want 1", value));
        ring_access(RING_READ, REG_LOG_DATA_LO, 32'd0, reply);
        if (reply.got && reply.kind != RING_REPLY_ERROR)
          fail("LOG_DATA_LO read good while bist runs");
        ring_access(RING_READ, REG_LOG_DATA_HI, 32'd0, reply);
        if (reply.got && reply.kind != RING_REPLY_ERROR)
          fail("LOG_DATA_HI read good while bist runs");
        ring_write(REG_BIST_CTRL, 32'd1);
      end
    join
    if (status != 32'ha)
      fail($sformatf("BIST_STATUS %h after a pass, want a", status));
    if (bist_start.size() != 1) begin
      fail("bist did not lower key_ready");
      to_start = 40;
    end else begin
      to_start = int'(bist_start[0] - arrival);
    end
    $display("bist: %0d core cycles from request to start, %0d to end", to_start,
             bist_end.size() > 0 ? bist_end[0] - bist_start[0] : 0);
    drain();
    check_loaded("after bist");
    log_read_all("after bist");

    // the first load after bist works
    load_and_wait(6'd1, random_source::nonzero());
    send(stimulus::line(6'd1));
    send(stimulus::device_error(6'd1, 6));
    drain();
    check_loaded("first load after bist");

    // refused with lines held
    for (int i = 0; i < 90; i++)
      send(stimulus::device_error(6'd1, 2));
    steps(150);
    ring_write(REG_BIST_CTRL, 32'd1);
    ring_read(REG_BIST_STATUS, value);
    if (value != 32'he)
      fail($sformatf("BIST_STATUS %h after a refused start, want e", value));
    drain();
    log_read_all("bist, refused");

    // a start in the cycles around a line's first beat on an empty buffer
    for (int pass = 0; pass < 2; pass++)
      for (int offset = to_start - 5; offset <= to_start + 1; offset++)
        bist_around_line(offset, pass == 0 ? 0 : 4);

    // a core reset stops bist
    bist_may_start = 1'b1;
    ring_write(REG_BIST_CTRL, 32'd1);
    wait_bist_start();
    steps(300);
    core_reset_pulse(RESET_MIN_NS);
    wait_core_active();
    ring_steps(10);
    expect_register(REG_BIST_STATUS, 32'd0, "BIST_STATUS after a core reset in bist");
    load_keys(1, 1);
    send_mix(20, 6'd1);
    drain();
    log_read_all("after a core reset in bist");

    // a ring reset does not
    bist_may_start = 1'b1;
    ring_write(REG_BIST_CTRL, 32'd1);
    wait_bist_start();
    ring_steps(20);
    ring_reset_pulse(RESET_MIN_NS);
    wait_ring_active();
    ring_steps(200);
    expect_register(REG_BIST_STATUS, 32'ha, "BIST_STATUS after a ring reset in bist");
    if (bist_running)
      fail("bist still running 2000 cycles after a ring reset");
    bist_may_start = 1'b0;
    check_loaded("after bist with a ring reset");
    load_keys(1, 1);
    send_mix(10, 6'd1);
    drain();
    bist_half_line(to_start);
    check_counters("bist");
    log_read_all("bist, end");
  endtask

  // bist waits for the normal line in its acceptance cycle, but never for a bist line, so a bist
  // line whose second beat is held back must not keep it running
  task automatic bist_half_line(int to_start);
    bit hit;
    hit = 1'b0;
    for (int offset = to_start - 4; offset <= to_start + 1 && !hit; offset++)
      bist_behind_line(offset, hit);
    if (!hit)
      fail("no bist start accepted with a line in its acceptance cycle");
  endtask

  task automatic bist_behind_line(int offset, output bit hit);
    logic [31:0] status;
    item_t item;
    int seen;
    int starts;
    int released;
    int polls;
    longint first;
    longint after;
    if (!loaded[1])
      load_keys(1, 1);
    drain();
    ring_quiet();
    starts = bist_start.size();
    released = out_first_cycles.size();
    seen = replies_seen;
    bist_may_start = 1'b1;
    ring_push(packet(RING_WRITE, 6'd0, REG_BIST_CTRL, 32'd1));
    while (!serving && replies_seen == seen)
      @(tick);
    steps(offset - 1);
    send(stimulus::device_error(6'd1, random_source::below(8)));
    while (send_queue.size() > 0 || current_busy)
      @(tick);
    first = expect_queue.size() > 0 ? expect_queue[0].first_cycle : NEVER;
    hit = bist_start.size() > starts && bist_start[starts] == first + 1;

    // a bist line right behind it, held after its first beat for twice the running time
    if (hit) begin
      item = stimulus::line(6'd1);
      item.gap = 16'(2 * BIST_RUNNING_CYCLES);
      send(item);
      while (send_queue.size() > 0 || (current_busy && current_phase < 2))
        @(tick);
      polls = 0;
      do begin
        ring_steps(10);
        ring_read(REG_BIST_STATUS, status);
        polls++;
      end while (!status[1] && current_busy && polls < 100);
      if (!current_busy)
        fail($sformatf("bist not done before the second beat of a bist line, BIST_STATUS %h", status));
      else if (status != 32'ha)
        fail($sformatf("BIST_STATUS %h with a bist line half received, want a", status));
      if (bist_end.size() <= starts || out_first_cycles.size() <= released) begin
        fail("key_ready still low after bist done, or the line ahead of bist never left");
      end else begin
        after = bist_end[starts] - out_first_cycles[released];
        $display("bist: key_ready up %0d cycles after the line ahead left, a bist line half received", after);
        if (after > BIST_RUNNING_CYCLES + 2)
          fail($sformatf("bist ended %0d cycles after the line ahead left, bound %0d", after,
                         BIST_RUNNING_CYCLES + 2));
      end
    end

    while (replies_seen == seen)
      @(ring_tick);
    if (!hit) begin
      ring_read(REG_BIST_STATUS, status);
      if (!(status[2] && !status[0]))
        bist_run_wait(status);
    end
    bist_may_start = 1'b0;
    drain();
  endtask

  task automatic wait_bist_start();
    int count;
    count = 0;
    while (!bist_running && count < 2000) begin
      @(tick);
      count++;
    end
    if (!bist_running)
      fail("bist did not start: key_ready never fell");
  endtask

  // a clean line whose first beat arrives a given number of cycles after the start request
  task automatic bist_around_line(int offset, int gap);
    logic [31:0] status;
    item_t item;
    reply_t reply;
    int seen;
    int starts;
    if (!loaded[1])
      load_keys(1, 1);
    drain();
    ring_quiet();
    starts = bist_start.size();
    seen = replies_seen;
    bist_may_start = 1'b1;
    item = stimulus::line(6'd1);
    item.gap = 16'(gap);
    ring_push(packet(RING_WRITE, 6'd0, REG_BIST_CTRL, 32'd1));
    while (!serving && replies_seen == seen)
      @(tick);
    steps(offset - 1);
    probe_line_cycle = cycle + 1;
    send(item);
    send(stimulus::line(6'd1));
    while (replies_seen == seen)
      @(ring_tick);
    ring_read(REG_BIST_STATUS, status);
    if (status[2] && !status[0]) begin
      if (bist_start.size() != starts)
        fail("bist refused after key_ready fell");
      $display("bist: line %0d cycles after the request, gap %0d: refused", offset, gap);
    end else begin
      $display("bist: line %0d cycles after the request, gap %0d: accepted, start in cycle %0d, line in cycle %0d",
               offset, gap, bist_start.size() > starts ? bist_start[starts] : 0, probe_line_cycle);
      bist_run_wait(status);
    end
    bist_may_start = 1'b0;
    drain();
  endtask

  task automatic bist_run_wait(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      ring_steps(10);
      ring_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[1] && polls < 100);
    if (status != 32'ha)
      fail($sformatf("BIST_STATUS %h after a start next to a line, want a", status));
    steps(4);
  endtask

  // bist with a stuck bit in one macro

  // the first macro's fault is in place before reset, the others are set between runs
  task automatic test_bist_stuck();
    logic [31:0] status;
    longint arrival;
    int first;
    first = seed % 11;
    for (int step = 0; step < 11; step++) begin
      int macro;
      macro = (first + step) % 11;
      ecu_fault_pkg::stuck_macro = macro_names[macro];
      ecu_fault_pkg::stuck_bit = random_source::below(macro < 2 ? 256 : 64);
      ecu_fault_pkg::stuck_value = 1'(random_source::next());
      $display("bist_stuck: %s bit %0d stuck at %0d", macro_names[macro], ecu_fault_pkg::stuck_bit,
               ecu_fault_pkg::stuck_value);
      if (step == 0)
        start_bench();
      bist_run(status, arrival);
      if (status != (32'h2 | (32'd1 << (4 + macro))))
        fail($sformatf("BIST_STATUS %h with %s stuck, want %h", status, macro_names[macro],
                       32'h2 | (32'd1 << (4 + macro))));
    end
    ecu_fault_pkg::stuck_macro = "";
    bist_run(status, arrival);
    if (status != 32'ha)
      fail($sformatf("BIST_STATUS %h with no fault, want a", status));
  endtask

endmodule
