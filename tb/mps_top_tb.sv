// Cleome-MPS top-level testbench

module mps_top_tb;

  import mps_pkg::*;

  localparam int RESET_CYCLES = 6;
  localparam int DRAIN_CYCLES = 500;
  localparam longint STAMP_MOD = 64'd1 << 24;
  localparam longint BUFFER_CHIPS = 4096;

  // Leave smp_ready free for this many cycles before the last chip of a job is stamped, because
  // the replay latency ahead of the delay line is not part of the port contract.
  localparam int END_EARLY = 8;

  // Directives that only the bench adds to a case
  localparam logic [3:0] WAIT_REPORTS = 4'd5;
  localparam logic [3:0] WAIT_ERRORS = 4'd6;
  localparam logic [63:0] START_WORD = 64'h5000_0000_0000_0000;

  // Ports
  logic clk;
  logic rst_n;
  logic smp_valid;
  logic [31:0] smp_data;
  logic smp_ready;
  logic cfg_valid;
  logic [63:0] cfg_data;
  logic cfg_ready;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_ready;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  mps_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string test;
  string case_dir;
  logic [95:0] loaded[$];
  logic [31:0] chips[$];
  logic [95:0] entries[$];
  logic [63:0] expected_reports[$];
  logic [63:0] expected_errors[$];
  int last_reset_entry;
  longint watchdog_limit;
  int case_reports;
  int case_errors;

  // Checks on entries that the bench adds
  bit taken_behind[int];
  bit held_at_reset[int];
  int least_overtaken[int];

  // Run options
  int period_ps;
  real sample_delay;
  real rise_delay;
  real drive_delay;
  real fall_delay;
  bit random_ready;
  bit gapless_jobs;
  bit workload;

  // Stimulus state
  longint cycle;
  int chips_accepted;
  int entry;
  int start_words;
  bit resetting;
  bit first_reset;
  int reset_left;
  bit pausing;
  int pause_left;
  int rpt_hold_left;
  int smp_hold_left;
  bit smp_fired;
  bit cfg_fired;
  logic [15:0] lfsr;

  // Port check state
  bit reset_seen;
  bit in_reset;
  bit e0_seen;
  longint e0;
  bit quiet_due;
  bit ready_due;
  bit rpt_held;
  logic [63:0] rpt_held_data;

  // Ready check state, one reset at a time
  longint sample_count;
  longint trace_start;
  bit ready_trace[$];
  longint count_trace[$];
  longint word_cycles[$];
  logic [63:0] words[$];
  longint error_cycles[$];
  logic [63:0] error_reports[$];
  longint end_first[$];
  longint end_last[$];
  int word_entries[$];
  longint report_cycles[$];
  int report_jobs[$];
  longint last_word_cycle;

  // Report check state
  int report_index;
  int error_index;
  int jobs_ended;
  int chain_from;
  longint first_stamps[$];
  longint last_stamps[$];
  longint last_report_cycle;
  int drain_left;
  bit failed;
  event never;

  // Stop the run on the first fault. The caller then waits forever, because code after $finish still
  // runs in the same time step and could print a verdict.
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $finish;
    end
    @(never);
  endtask

  // Read one case file, skipping comments and blank lines
  task automatic load(input string name, input int digits);
    int fd;
    int line_number;
    int count;
    string line;
    logic [95:0] value;
    bit bad;
    byte c;

    loaded.delete();
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s/%s", case_dir, name));
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      value = '0;
      count = 0;
      bad = 0;
      for (int i = 0; i < line.len(); i++) begin
        c = line[i];
        if (c == "/" && i + 1 < line.len() && line[i+1] == "/")
          break;
        if (c >= "0" && c <= "9")
          value = {value[91:0], 4'(c - "0")};
        else if (c >= "a" && c <= "f")
          value = {value[91:0], 4'(c - "a" + 10)};
        else if (c >= "A" && c <= "F")
          value = {value[91:0], 4'(c - "A" + 10)};
        else if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
          if (count > 0)
            break;
          continue;
        end
        else
          bad = 1;
        count++;
      end
      if (bad || (count != 0 && count != digits))
        fail($sformatf("%s/%s line %0d: expected %0d hex digits: %s", case_dir, name, line_number, digits, line));
      if (count != 0)
        loaded.push_back(value);
    end
    $fclose(fd);
  endtask

  // Decode a report for messages
  function automatic string describe(input logic [63:0] r);
    case (r[63:60])
      4'd1: return $sformatf("%h (path slot %0d rank %0d partition %0d offset %0d energy %0d)",
                             r, r[59:55], r[54:52], r[51:50], r[41:24], r[23:0]);
      4'd2: return $sformatf("%h (job end slot %0d paths %0d last stamp %0d first stamp %0d)",
                             r, r[59:55], r[51:48], r[47:24], r[23:0]);
      4'd3: return $sformatf("%h (error code %0d word type %0d)", r, r[59:56], r[55:52]);
      4'd4: return $sformatf("%h (profile slot %0d partition %0d bin %0d energy %0d)",
                             r, r[59:55], r[51:50], r[33:24], r[23:0]);
      default: return $sformatf("%h (type %0d)", r, r[63:60]);
    endcase
  endfunction

  // Job length of a window word
  function automatic longint job_chips(input logic [63:0] window);
    return longint'(64 << window[25:24]) * longint'(window[32:26]) * longint'(window[37:33]);
  endfunction

  // Append an entry to the case
  function automatic void add_entry(input longint wait_chips, input logic [63:0] word);
    entries.push_back({32'(wait_chips), word});
  endfunction

  function automatic logic [63:0] directive(input logic [3:0] kind, input longint value);
    return {4'd15, kind, 24'd0, 32'(value)};
  endfunction

  function automatic logic [63:0] error_report(input logic [3:0] code, input logic [3:0] kind);
    return {4'd3, code, kind, 52'd0};
  endfunction

  // Find the staging set of a start word of the case, counted from 1, in the order a case sends it
  task automatic staged_set(input int number, output logic [63:0] set[10]);
    int starts;
    bit [9:0] have;
    logic [63:0] word;

    starts = 0;
    have = '0;
    foreach (entries[i]) begin
      word = entries[i][63:0];
      case (word[63:60])
        4'd1: begin
          set[word[59:58]] = word;
          have[word[59:58]] = 1;
        end
        4'd2: begin
          set[4 + word[59:58]] = word;
          have[4 + word[59:58]] = 1;
        end
        4'd3: begin
          set[8] = word;
          have[8] = 1;
        end
        4'd4: begin
          set[9] = word;
          have[9] = 1;
        end
        4'd5: begin
          if (starts == number - 1) begin
            if (!(&have))
              fail($sformatf("start word %0d of the case has no complete staging set", number));
            return;
          end
          starts++;
          have = '0;
        end
        4'd15: if (word[59:56] == 4'd1)
          have = '0;
        default: ;
      endcase
    end
    fail($sformatf("the case has no start word %0d", number));
  endtask

  // Find the reports of a job of the case, counted from 1
  task automatic job_reports(input int number, ref logic [63:0] segment[$]);
    int jobs;

    jobs = 0;
    segment.delete();
    for (int i = 0; i < case_reports; i++) begin
      if (jobs == number - 1)
        segment.push_back(expected_reports[i]);
      if (expected_reports[i][63:60] == 4'd2) begin
        if (jobs == number - 1)
          return;
        jobs++;
      end
    end
    fail($sformatf("the case has no job %0d", number));
  endtask

  // Send a staging set and its start word again, expecting the reports that the case has for it
  task automatic repeat_job(input longint wait_chips, input logic [63:0] set[10], input int number);
    logic [63:0] segment[$];
    logic [63:0] job_end;
    int profiles;

    // Make sure that the reports belong to the set
    job_reports(number, segment);
    job_end = segment[segment.size()-1];
    profiles = 0;
    foreach (segment[i])
      if (segment[i][63:60] == 4'd4)
        profiles++;
    if (job_end[59:55] != set[9][40:36] || (profiles != 0) != set[9][41]
        || longint'(job_end[47:24]) != job_chips(set[8]) - 1)
      fail($sformatf("job %0d of the case does not match its staging set: %s, slot %0d, profile %0d, %0d chips",
                     number, describe(job_end), set[9][40:36], set[9][41], job_chips(set[8])));

    foreach (set[i])
      add_entry(wait_chips, set[i]);
    add_entry(wait_chips, START_WORD);
    foreach (segment[i])
      expected_reports.push_back(segment[i]);
  endtask

  // Send a word whose error report must pass at least three reports that were ready before it
  task automatic add_overtaking_error(input longint wait_chips, input logic [63:0] word, input logic [63:0] report);
    least_overtaken[entries.size()] = 3;
    add_entry(wait_chips, word);
    expected_errors.push_back(report);
  endtask

  // Wait until every report and error of the case has been matched
  task automatic wait_for_case(input longint wait_chips);
    add_entry(wait_chips, directive(WAIT_REPORTS, case_reports));
    add_entry(wait_chips, directive(WAIT_ERRORS, case_errors));
  endtask

  // Add a start word directly behind a waiting start word, then an error report while other
  // reports are held. Of the three jobs, one runs, one waits to start and one waits in the
  // decoder. The start word behind the last waits until the second job ends and then fails check 1.
  // Its report is not held, so that its transfer shows the wait.
  task automatic add_pending_cases();
    logic [63:0] set[10];
    longint all;

    all = chips.size();
    wait_for_case(all);
    staged_set(11, set);
    repeat_job(all, set, 11);
    staged_set(3, set);
    repeat_job(all, set, 3);
    staged_set(2, set);
    repeat_job(all, set, 2);
    taken_behind[entries.size()] = 1;
    add_entry(all, START_WORD);
    expected_errors.push_back(error_report(4'd1, 4'd5));

    // Queue a job end with no path behind the held reports of the last two jobs, then send a word
    // of type 0. The threshold is above any energy of a single round, so no path is kept.
    add_entry(all, directive(WAIT_ERRORS, expected_errors.size()));
    add_entry(all, directive(4'd2, 600));
    staged_set(12, set);
    if (set[8][32:26] != 1 || set[9][41])
      fail($sformatf("start word 12 of the case has M = %0d and profile %0d, not M = 1 and no profile",
                     set[8][32:26], set[9][41]));
    set[9][23:0] = 24'hffffff;
    foreach (set[i])
      add_entry(all, set[i]);
    add_entry(all, START_WORD);
    expected_reports.push_back({4'd2, set[9][40:36], 7'd0, 24'(job_chips(set[8]) - 1), 24'd0});
    add_entry(all, directive(4'd3, 300));
    add_overtaking_error(all, 64'd0, error_report(4'd5, 4'd0));
    $display("added to the case: jobs 11, 3 and 2 again with a start word behind a start word, then a job with no path and a word of type 0 while reports are held");
  endtask

  // Add error reports during a profile readout, once with the readout running and once held. At
  // the end of the readout, hold the reports once six profile reports are left, so that the last
  // answer fills the two output registers and the four-word queue and the job end has to wait.
  task automatic add_profile_cases();
    logic [63:0] set[10];
    longint all;

    all = chips.size();
    wait_for_case(all);
    staged_set(1, set);
    if (!set[9][41])
      fail("start word 1 of the case asks for no profile");
    repeat_job(all, set, 1);
    add_entry(all, directive(WAIT_REPORTS, case_reports + 64));
    add_overtaking_error(all, 64'd0, error_report(4'd5, 4'd0));
    add_entry(all, directive(WAIT_REPORTS, case_reports + 128));
    add_entry(all, directive(4'd2, 60));
    add_overtaking_error(all, START_WORD, error_report(4'd1, 4'd5));
    for (int i = expected_reports.size() - 7; i < expected_reports.size() - 1; i++)
      if (expected_reports[i][63:60] != 4'd4)
        fail($sformatf("job 1 of the case has %s where a profile report must be", describe(expected_reports[i])));
    add_entry(all, directive(WAIT_REPORTS, expected_reports.size() - 7));
    add_entry(all, directive(4'd2, 50));
    $display("added to the case: job 1 again with its profile, a word of type 0 and a start word during the readout, and a full report queue at its job end");
  endtask

  // Add words held at a reset. Before the reset of the case, a job paths word goes directly behind
  // the start word that waits for the running and the pending job. At the end, a start word fails
  // check 2 while reports are held, a job paths word goes directly behind it, and a second reset
  // follows. Everything after the reset of the case is then sent again on the same chips, and
  // must give the same reports, so the held words must be gone.
  task automatic add_reset_cases();
    logic [63:0] set[10];
    logic [63:0] paths;
    longint all;
    longint boundary;
    int waiting;
    int starts;
    int last_entry;

    if (last_reset_entry < 0)
      fail("the case has no reset");
    waiting = -1;
    starts = 0;
    foreach (entries[i]) begin
      if (entries[i][63:60] == 4'd5) begin
        starts++;
        if (i < last_reset_entry)
          waiting = i;
      end
    end
    if (waiting < 1 || entries[waiting - 1][63:60] != 4'd4)
      fail("the case sends no job paths word directly ahead of its last start word before the reset");
    paths = entries[waiting - 1][63:0];
    entries.insert(waiting + 1, {entries[waiting][95:64], paths});
    taken_behind[waiting + 1] = 1;
    held_at_reset[waiting + 1] = 1;
    last_reset_entry++;

    // Fail a start word and hold a word behind it
    last_entry = entries.size();
    boundary = entries[last_reset_entry][95:64];
    all = chips.size();
    wait_for_case(all);
    add_entry(all, directive(4'd2, 100));
    staged_set(starts, set);
    paths = set[9];
    set[9][35:32] = 4'd0;
    foreach (set[i])
      add_entry(all, set[i]);
    add_entry(all, START_WORD);
    taken_behind[entries.size()] = 1;
    held_at_reset[entries.size()] = 1;
    add_entry(all, paths);

    // Reset, then send the same chips and words again
    add_entry(all, {4'd15, 4'd1, 56'd0});
    for (longint i = boundary; i < all; i++)
      chips.push_back(chips[i]);
    for (int i = last_reset_entry + 1; i < last_entry; i++)
      add_entry(longint'(entries[i][95:64]) + all - boundary, entries[i][63:0]);
    for (int i = 0; i < case_reports; i++)
      expected_reports.push_back(expected_reports[i]);
    for (int i = 0; i < case_errors; i++)
      expected_errors.push_back(expected_errors[i]);
    $display("added to the case: a word held behind a waiting start word at the reset, then a word held behind an unsent error report at a second reset, and the case again");
  endtask

  // Load the case and size the watchdog
  task automatic setup();
    real period_ns;
    int low_ps;
    int high_ps;
    logic [63:0] window;

    // Read the options
    if (!$value$plusargs("test=%s", test))
      fail("no +test=NAME given");
    case_dir = {"tests/cases/", test};
    if (!$value$plusargs("period_ns=%f", period_ns))
      fail("no +period_ns=PERIOD given");
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 4)
      fail($sformatf("clock period of %0d ps is too short", period_ps));
    low_ps = period_ps - period_ps / 2;
    high_ps = period_ps / 2;
    sample_delay = (low_ps / 2) / 1000.0;
    rise_delay = (low_ps - low_ps / 2) / 1000.0;
    drive_delay = (high_ps / 2) / 1000.0;
    fall_delay = (high_ps - high_ps / 2) / 1000.0;
    random_ready = 0;
    if ($test$plusargs("rpt_random=1"))
      random_ready = 1;
    gapless_jobs = test == "short_jobs";
    workload = test == "workload";

    // Read the case
    load("smp.hex", 8);
    foreach (loaded[i])
      chips.push_back(loaded[i][31:0]);
    load("cfg.hex", 24);
    entries = loaded;
    load("rpt.hex", 16);
    foreach (loaded[i])
      expected_reports.push_back(loaded[i][63:0]);
    load("err.hex", 16);
    foreach (loaded[i])
      expected_errors.push_back(loaded[i][63:0]);

    // Check the directives of the case
    last_reset_entry = -1;
    foreach (entries[i]) begin
      if (entries[i][63:60] == 4'd15) begin
        if (entries[i][59:56] == 4'd1)
          last_reset_entry = i;
        else if (entries[i][59:56] >= WAIT_REPORTS)
          fail($sformatf("cfg.hex entry %0d: unknown directive %0d", i, entries[i][59:56]));
      end
    end
    case_reports = expected_reports.size();
    case_errors = expected_errors.size();
    $display("test %s: %0d chips, %0d configuration entries, %0d reports and %0d errors expected, clock %0d ps",
             test, chips.size(), entries.size(), expected_reports.size(), expected_errors.size(), period_ps);

    // Add the bench's own cases
    case (test)
      "pending": add_pending_cases();
      "profile": add_profile_cases();
      "reset": add_reset_cases();
      default: ;
    endcase

    // Allow every chip, job, hold and report twice its own time
    watchdog_limit = 20000 + 2 * chips.size() + 4 * (expected_reports.size() + expected_errors.size());
    window = '0;
    foreach (entries[i]) begin
      if (entries[i][63:60] == 4'd15) begin
        if (entries[i][59:56] >= 4'd2 && entries[i][59:56] <= 4'd4)
          watchdog_limit += entries[i][31:0];
      end
      else if (entries[i][63:60] == 4'd3)
        window = entries[i][63:0];
      else if (entries[i][63:60] == 4'd5)
        watchdog_limit += 2 * job_chips(window);
    end

    if (random_ready)
      $display("random back-pressure on rpt_ready");
  endtask

  // Count of chips to offer before the next reset directive
  function automatic longint chip_limit();
    for (int i = entry; i < entries.size(); i++)
      if (entries[i][63:60] == 4'd15 && entries[i][59:56] == 4'd1)
        return longint'(entries[i][95:64]);
    return longint'(chips.size());
  endfunction

  // Compare a job-end report and keep its stamps. Only the span of the stamps is compared, because
  // their absolute values depend on the latency of the design.
  task automatic check_job_end(input logic [63:0] actual, input logic [63:0] expected);
    longint first;
    longint last;
    longint span;
    longint gap;

    first = longint'(actual[23:0]);
    last = longint'(actual[47:24]);
    span = (last - first + STAMP_MOD) % STAMP_MOD;
    if (actual[63:48] != expected[63:48] || span != longint'(expected[47:24]))
      fail($sformatf("report %0d: expected %s, got %s (last - first must be %0d, is %0d)",
                     report_index, describe(expected), describe(actual), expected[47:24], span));
    // Check the stamps against the time since reset and the job before. Stamp s belongs to the
    // cycle that ends at edge E0 + 2 + s.
    if (cycle - e0 < STAMP_MOD && e0 + 2 + last >= cycle)
      fail($sformatf("job end %s stamps its last chip at edge %0d, but the report left at edge %0d",
                     describe(actual), e0 + 2 + last, cycle));
    if (jobs_ended > chain_from) begin
      gap = (first - last_stamps[jobs_ended-1] + STAMP_MOD) % STAMP_MOD;
      if (gap == 0 || gap >= STAMP_MOD / 2)
        fail($sformatf("job %0d starts at stamp %0d, not after the last chip %0d of the job before",
                       jobs_ended + 1, first, last_stamps[jobs_ended-1]));
      if (gapless_jobs && gap != 1)
        fail($sformatf("job %0d starts at stamp %0d, %0d idle cycles after the job before ended at %0d",
                       jobs_ended + 1, first, gap - 1, last_stamps[jobs_ended-1]));
    end
    first_stamps.push_back(first);
    last_stamps.push_back(last);
    jobs_ended++;
    $display("cycle %0d: job %0d ended, slot %0d, %0d paths, stamps %0d to %0d, reports %0d of %0d and errors %0d of %0d matched",
             cycle, jobs_ended, actual[59:55], actual[51:48], first, last,
             report_index + 1, expected_reports.size(), error_index, expected_errors.size());
  endtask

  // Compare a transferred report with its stream
  task automatic check_report(input logic [63:0] actual);
    logic [63:0] expected;

    last_report_cycle = cycle;
    if (actual[63:60] == 4'd3) begin
      if (error_index >= expected_errors.size())
        fail($sformatf("unexpected error report %s", describe(actual)));
      expected = expected_errors[error_index];
      if (actual != expected)
        fail($sformatf("error report %0d: expected %s, got %s", error_index, describe(expected), describe(actual)));
      error_index++;
      $display("cycle %0d: error report %0d of %0d matched, %s", cycle, error_index, expected_errors.size(), describe(actual));
    end
    else if (actual[63:60] == 4'd1 || actual[63:60] == 4'd2 || actual[63:60] == 4'd4) begin
      if (report_index >= expected_reports.size())
        fail($sformatf("unexpected report %s", describe(actual)));
      expected = expected_reports[report_index];
      if (actual[63:60] == 4'd2 && expected[63:60] == 4'd2)
        check_job_end(actual, expected);
      else if (actual != expected)
        fail($sformatf("report %0d: expected %s, got %s", report_index, describe(expected), describe(actual)));
      report_index++;
    end
    else
      fail($sformatf("report of unknown type %s", describe(actual)));
  endtask

  // Window check of a start word, code 4 of the configuration checks
  function automatic bit window_held(input longint count, input longint start, input longint length);
    longint word;
    longint distance;

    word = (count - count % 4) % STAMP_MOD;
    distance = ((word - start) % STAMP_MOD + STAMP_MOD) % STAMP_MOD;
    if (distance < length || distance > BUFFER_CHIPS)
      return 0;
    if (count < BUFFER_CHIPS && distance > word)
      return 0;
    return 1;
  endfunction

  // Protection rule of the sample port
  function automatic bit overwrites(input longint count, input longint start, input longint length);
    longint word;

    word = (count - count % 4) % STAMP_MOD;
    return ((word - BUFFER_CHIPS - start) % STAMP_MOD + STAMP_MOD) % STAMP_MOD < length;
  endfunction

  // Sample count after the edge before a traced cycle
  function automatic longint traced_count(input longint at);
    if (at < trace_start)
      return 0;
    if (at - trace_start >= count_trace.size())
      return count_trace[count_trace.size()-1];
    return count_trace[at - trace_start];
  endfunction

  // Check the place of each error report of one reset among the other reports. Only reports
  // transferred after the edge that ends the decode cycle of its word may go ahead of it, and at
  // most two of them. An error report of the bench's own cases must also pass at least three
  // reports of jobs whose last chip was stamped before that edge, or the case missed its aim.
  task automatic place_errors(ref int error_words[$], ref bit decode_known[$], ref longint decode_cycles[$]);
    int word;
    int ahead;
    int overtaken;
    int placed;
    int most_ahead;
    longint decoded;
    longint sent;

    placed = 0;
    most_ahead = 0;
    foreach (error_words[k]) begin
      word = error_words[k];
      if (k >= error_cycles.size() || !decode_known[word]) begin
        if (least_overtaken.exists(word_entries[word]) && k >= error_cycles.size())
          fail($sformatf("the error report of the word taken at cycle %0d cannot be placed, because it was not transferred",
                         word_cycles[word]));
        if (least_overtaken.exists(word_entries[word]))
          fail($sformatf("the error report of the word taken at cycle %0d cannot be placed, because its decode cycle is not known",
                         word_cycles[word]));
        continue;
      end
      decoded = decode_cycles[word];
      sent = error_cycles[k];
      if (sent <= decoded)
        fail($sformatf("error report %s of the word taken at cycle %0d: expected after edge %0d, which ends its decode cycle, transferred at edge %0d",
                       describe(error_reports[k]), word_cycles[word], decoded, sent));

      // Count the reports ahead of it and the reports it passed
      ahead = 0;
      overtaken = 0;
      foreach (report_cycles[j]) begin
        if (report_cycles[j] > decoded && report_cycles[j] < sent)
          ahead++;
        if (report_cycles[j] > sent && report_jobs[j] < end_last.size() && e0 + 2 + end_last[report_jobs[j]] < decoded)
          overtaken++;
      end
      if (ahead > 2)
        fail($sformatf("error report %s transferred at edge %0d: expected at most 2 other reports after edge %0d, which ends the decode cycle of the word taken at cycle %0d, got %0d",
                       describe(error_reports[k]), sent, decoded, word_cycles[word], ahead));
      if (least_overtaken.exists(word_entries[word])) begin
        $display("error report %s of the word taken at cycle %0d: decoded by edge %0d, transferred at edge %0d behind %0d other reports and ahead of %0d that were ready",
                 describe(error_reports[k]), word_cycles[word], decoded, sent, ahead, overtaken);
        if (overtaken < least_overtaken[word_entries[word]])
          fail($sformatf("error report %s transferred at edge %0d: expected to pass at least %0d reports that were ready, passed %0d",
                         describe(error_reports[k]), sent, least_overtaken[word_entries[word]], overtaken));
      end
      placed++;
      if (ahead > most_ahead)
        most_ahead = ahead;
    end
    if (error_words.size() > 0)
      $display("cycle %0d: %0d error reports placed, at most %0d other reports ahead of one after its decode cycle",
               cycle, placed, most_ahead);
  endtask

  // Check smp_ready in every traced cycle of one reset against the rules of the Samples section.
  // The start checks and the jobs are rebuilt from the words sent, the error reports and the
  // job-end stamps, so the check runs once the reset ends or the run does. Stamp s belongs to the
  // cycle that ends at edge E0 + 2 + s.
  //
  // These cycles are left free, because the documents do not decide them:
  // - The END_EARLY cycles before the last chip of a job is stamped, and the cycle of that stamp,
  //   since a chip is replayed from the buffer some cycles before it reaches the delay line.
  // - The cycle after a start check when no window word has been taken since reset.
  // - From the arrival of a start word whose check cycle the ports cannot show, because a reset
  //   dropped the error report ahead of it or cut off the job whose first chip it waits for.
  task automatic check_ready(input longint last_cycle, input bit run_end);
    bit have_window;
    bit window_seen;
    bit have_paths;
    bit [3:0] have_state;
    bit [3:0] have_position;
    logic [63:0] window;
    logic [63:0] paths;
    logic [15:0] code_index[4];
    longint job_from[$];
    longint job_sure_until[$];
    longint job_until[$];
    longint job_base[$];
    longint job_length[$];
    longint job_first[$];
    longint job_last[$];
    longint check_cycles[$];
    longint hold_cycles[$];
    longint free_from[$];
    longint free_to[$];
    longint check_cycle;
    longint error_edge;
    longint length;
    longint count;
    longint distance;
    bit check_known;
    bit error_before;
    bit passed_before;
    bit passed_known;
    longint passed_edge;
    bit must_stop;
    bit may_stop;
    bit must_run;
    int errors_taken;
    int jobs_taken;
    int code;
    int decided;
    int stopped;
    int free_cycles;
    logic [3:0] kind;
    bit behind;
    bit waiting_before;
    bit unsent_before;
    string held;
    bit decode_known[$];
    longint decode_cycles[$];
    int error_words[$];

    if (ready_trace.size() == 0)
      return;
    have_window = 0;
    window_seen = 0;
    have_paths = 0;
    have_state = '0;
    have_position = '0;
    window = '0;
    paths = '0;
    error_before = 0;
    error_edge = 0;
    passed_before = 0;
    passed_known = 0;
    passed_edge = 0;
    errors_taken = 0;
    jobs_taken = 0;
    waiting_before = 0;
    unsent_before = 0;

    // Replay the decoder on the words sent
    foreach (words[i]) begin
      kind = words[i][63:60];
      code = 0;
      behind = i > 0 && word_cycles[i-1] == word_cycles[i] - 1;

      // Find the decode cycle from the latest of its edges
      check_known = 1;
      check_cycle = word_cycles[i] + 2;
      if (error_before && behind) begin
        if (error_edge < 0)
          check_known = 0;
        else if (check_cycle < error_edge + 4)
          check_cycle = error_edge + 4;
      end
      if (passed_before && behind) begin
        if (!passed_known)
          check_known = 0;
        else if (check_cycle < passed_edge + 2)
          check_cycle = passed_edge + 2;
      end
      if (kind == 4'd5 && jobs_taken > 0) begin
        if (job_first[jobs_taken-1] < 0)
          check_known = 0;
        else if (check_cycle < job_first[jobs_taken-1] - 4)
          check_cycle = job_first[jobs_taken-1] - 4;
      end
      if (kind == 4'd5 && jobs_taken > 1) begin
        if (job_last[jobs_taken-2] < 0)
          check_known = 0;
        else if (check_cycle < job_last[jobs_taken-2])
          check_cycle = job_last[jobs_taken-2];
      end
      if (check_known && check_cycle > last_cycle)
        check_known = 0;
      decode_known.push_back(check_known);
      decode_cycles.push_back(check_cycle);

      // Check that a word meant to be held at a reset was held there
      if (held_at_reset.exists(word_entries[i])) begin
        if (run_end)
          fail($sformatf("the word taken at cycle %0d was to be held at a reset, but no reset came", word_cycles[i]));
        if (!behind)
          fail($sformatf("the word taken at cycle %0d was to be held at a reset, but was not taken directly behind the word before",
                         word_cycles[i]));
        if (!(waiting_before || unsent_before))
          fail($sformatf("the word taken at cycle %0d was to be held at the reset in cycle %0d, but the word before was decoded by then and had no error report waiting",
                         word_cycles[i], last_cycle));
        held = waiting_before ? "still waits" : "has its error report waiting";
        $display("word %h taken at cycle %0d is held behind the word taken at cycle %0d, which %s at the reset in cycle %0d",
                 words[i], word_cycles[i], word_cycles[i-1], held, last_cycle);
      end

      case (kind)
        4'd1: have_state[words[i][59:58]] = 1;
        4'd2: begin
          have_position[words[i][59:58]] = 1;
          code_index[words[i][59:58]] = words[i][15:0];
        end
        4'd3: begin
          have_window = 1;
          window_seen = 1;
          window = words[i];
        end
        4'd4: begin
          have_paths = 1;
          paths = words[i];
        end
        4'd5: begin
          if (!check_known) begin
            free_from.push_back(word_cycles[i] + 1);
            free_to.push_back(last_cycle);
          end
          else begin
            check_cycles.push_back(check_cycle);

            // Hold the cycle after the check at the window edge
            count = traced_count(check_cycle);
            distance = (((count - count % 4) - (longint'(window[23:0]) & ~longint'(3))) % STAMP_MOD + STAMP_MOD) % STAMP_MOD;
            if (!window_seen) begin
              free_from.push_back(check_cycle + 1);
              free_to.push_back(check_cycle + 1);
            end
            else if (distance == BUFFER_CHIPS)
              hold_cycles.push_back(check_cycle + 1);
            $display("start word at cycle %0d checked in cycle %0d at sample count %0d, %0d chips from the last window start",
                     word_cycles[i], check_cycle, count, distance);
          end
          length = longint'(64 << window[25:24]) * longint'(window[32:26]);

          // Make the checks in their order
          if (!(have_window && have_paths && &have_state && &have_position))
            code = 1;
          else if (window[1:0] != 0 || window[32:26] < 1 || window[32:26] > 64 || length > BUFFER_CHIPS
                   || window[37:33] < 1 || window[37:33] * 2 * LANES > 1024 || paths[35:32] < 1 || paths[35:32] > 8)
            code = 2;
          else if (code_index[0][0] || code_index[1][0] || code_index[2][0] || code_index[3][0]
                   || code_index[0] >= 38400 || code_index[1] >= 38400 || code_index[2] >= 38400 || code_index[3] >= 38400)
            code = 3;
          else if (check_known) begin
            if (!window_held(traced_count(check_cycle), longint'(window[23:0]), length))
              code = 4;
          end
          else begin
            // Take the window outcome from the reports when the check cycle is not known
            if (errors_taken < error_reports.size() && error_reports[errors_taken][59:52] == {4'd4, 4'd5})
              code = 4;
            $display("note: start word at cycle %0d has no known check cycle, its window check taken as %s",
                     word_cycles[i], code == 0 ? "passed" : "refused");
          end
          have_window = 0;
          have_paths = 0;
          have_state = '0;
          have_position = '0;

          // Compare the outcome with the error reports
          if (code != 0 && errors_taken < error_reports.size() && error_reports[errors_taken][59:52] != {4'(code), 4'd5})
            fail($sformatf("start word at cycle %0d fails check %0d in its check cycle %0d (sample count %0d), but error report %s came",
                           word_cycles[i], code, check_cycle, traced_count(check_cycle), describe(error_reports[errors_taken])));

          // Protect the window of a job
          if (code == 0) begin
            job_base.push_back(longint'(window[23:0]));
            job_length.push_back(length);
            job_from.push_back(check_known ? check_cycle + 1 : last_cycle + 1);
            if (jobs_taken < end_first.size()) begin
              job_first.push_back(e0 + 2 + end_first[jobs_taken]);
              job_last.push_back(e0 + 2 + end_last[jobs_taken]);
              job_sure_until.push_back(job_last[jobs_taken] - END_EARLY - 1);
              job_until.push_back(job_last[jobs_taken]);
            end
            else begin
              // Bound a job that a reset cut off by the time its chips need
              job_first.push_back(-1);
              job_last.push_back(-1);
              job_sure_until.push_back(check_known ? check_cycle + job_chips(window) - END_EARLY - 1 : 0);
              job_until.push_back(last_cycle);
              if (!check_known) begin
                free_from.push_back(word_cycles[i] + 1);
                free_to.push_back(last_cycle);
              end
            end
            jobs_taken++;
          end
        end
        default: code = 5;
      endcase

      // Note the outcome of this word for the word behind it
      if (least_overtaken.exists(word_entries[i]) && code == 0)
        fail($sformatf("the word %h taken at cycle %0d gives no error report", words[i], word_cycles[i]));
      passed_before = kind == 4'd5 && code == 0;
      passed_known = check_known;
      passed_edge = check_cycle;
      error_before = code != 0;
      waiting_before = kind == 4'd5 && !check_known;
      unsent_before = 0;
      if (code != 0) begin
        error_edge = errors_taken < error_cycles.size() ? error_cycles[errors_taken] : -1;
        unsent_before = error_edge < 0;
        error_words.push_back(i);
        errors_taken++;
      end
    end

    // Check the place of every error report among the other reports
    place_errors(error_words, decode_known, decode_cycles);

    // Compare every traced cycle
    decided = 0;
    stopped = 0;
    free_cycles = 0;
    foreach (ready_trace[k]) begin
      longint t;
      bit open;

      t = trace_start + k;
      if (t > last_cycle)
        break;
      count = count_trace[k];
      must_stop = 0;
      may_stop = 0;
      foreach (job_base[j]) begin
        if (!overwrites(count, job_base[j], job_length[j]) || t < job_from[j])
          continue;
        if (t <= job_until[j])
          may_stop = 1;
        if (t <= job_sure_until[j])
          must_stop = 1;
      end
      foreach (check_cycles[j])
        if (t == check_cycles[j])
          must_stop = 1;
      foreach (hold_cycles[j])
        if (t == hold_cycles[j])
          must_stop = 1;
      open = 0;
      foreach (free_from[j])
        if (t >= free_from[j] && t <= free_to[j])
          open = 1;
      if (open && !must_stop) begin
        free_cycles++;
        continue;
      end
      if (must_stop && ready_trace[k])
        fail($sformatf("smp_ready at cycle %0d is 1, must be 0: sample count %0d, %s",
                       t, count, check_cycles.size() > 0 && t == check_cycles[check_cycles.size()-1] ? "a start word is checked" : "a start check or a protected window holds the samples"));
      must_run = !must_stop && !may_stop;
      if (must_run && !ready_trace[k])
        fail($sformatf("smp_ready at cycle %0d is 0, must be 1: sample count %0d, no start check and no protected window in the way",
                       t, count));
      if (must_stop)
        stopped++;
      if (must_stop || must_run)
        decided++;
      else
        free_cycles++;
    end
    $display("cycle %0d: smp_ready checked in %0d cycles from cycle %0d (%0d of them at 0), %0d left free, %0d words, %0d jobs, %0d error reports",
             cycle, decided, trace_start, stopped, free_cycles, words.size(), jobs_taken, errors_taken);
    if (jobs_taken < end_first.size() || errors_taken < error_cycles.size()
        || (run_end && (jobs_taken != end_first.size() || errors_taken != error_cycles.size())))
      fail($sformatf("the words sent give %0d jobs and %0d errors, but %0d job ends and %0d error reports came",
                     jobs_taken, errors_taken, end_first.size(), error_cycles.size()));
  endtask

  // Measure the throughput from the first chip at the last stage of u_part3 to the last chip at the
  // first stage of u_part0. A chip stamped s is at stage k (of 4 x LANES) in cycle s + k + 1, and an
  // idle cycle between jobs leaves one stage empty in each cycle that it passes through the window.
  task automatic report_workload();
    longint lanes;
    longint window_start;
    longint window_end;
    longint lane_chips;
    longint low;
    longint high;
    real figure;

    if (jobs_ended == 0)
      fail("no job ended, so there is no throughput figure");
    lanes = 4 * LANES;
    window_start = lanes;
    window_end = (last_stamps[jobs_ended-1] - first_stamps[0] + STAMP_MOD) % STAMP_MOD + 1;
    if (window_end < window_start)
      fail($sformatf("the jobs ran %0d chips, too few to fill the %0d lanes", window_end, lanes));

    // Count the chips in the stages, stage by stage
    lane_chips = 0;
    for (int j = 0; j < jobs_ended; j++) begin
      for (longint k = 0; k < lanes; k++) begin
        low = (first_stamps[j] - first_stamps[0] + STAMP_MOD) % STAMP_MOD + k + 1;
        high = (last_stamps[j] - first_stamps[0] + STAMP_MOD) % STAMP_MOD + k + 1;
        if (low < window_start)
          low = window_start;
        if (high > window_end)
          high = window_end;
        if (high >= low)
          lane_chips += high - low + 1;
      end
    end
    figure = real'(lane_chips) / real'(window_end - window_start + 1);
    $display("workload: %0d lane-chips in %0d cycles, stamps %0d to %0d", lane_chips,
             window_end - window_start + 1, first_stamps[0], last_stamps[jobs_ended-1]);
    $display("FIGURE hypotheses_per_cycle %0.2f", figure);
    $display("FIGURE cycles %0d", last_report_cycle - e0);
  endtask

  // Check the outputs that the coming edge samples, then take its transfers
  task automatic sample();
    bit smp_fire;
    bit cfg_fire;
    bit rpt_fire;
    bit compare;

    cycle++;

    // Check the reset behaviour
    if (quiet_due && (smp_ready || cfg_ready || rpt_valid))
      fail($sformatf("smp_ready %0d, cfg_ready %0d, rpt_valid %0d must be 0 from reset through edge E0+2",
                     smp_ready, cfg_ready, rpt_valid));
    if (ready_due && !(smp_ready && cfg_ready))
      fail($sformatf("smp_ready %0d, cfg_ready %0d must be 1 after edge E0+2", smp_ready, cfg_ready));

    // Check that no word is taken while an error report waits
    if (reset_seen && !quiet_due && rpt_valid && rpt_data[63:60] == 4'd3 && cfg_ready)
      fail($sformatf("cfg_ready is 1 while error report %s waits", describe(rpt_data)));

    // Check the held report
    if (rpt_held && !quiet_due && !(rpt_valid && rpt_data == rpt_held_data))
      fail($sformatf("report %s changed to valid %0d data %s before it was taken",
                     describe(rpt_held_data), rpt_valid, describe(rpt_data)));

    // Trace smp_ready against the sample count
    if (e0_seen && cycle >= e0 + 3) begin
      ready_trace.push_back(smp_ready);
      count_trace.push_back(sample_count);
    end

    // Take the transfers
    smp_fire = smp_valid && smp_ready;
    cfg_fire = cfg_valid && cfg_ready;
    rpt_fire = rpt_valid && rpt_ready;
    compare = reset_seen && !resetting && entry > last_reset_entry;
    if (e0_seen) begin
      if (smp_fire)
        sample_count++;
      if (cfg_fire) begin
        word_cycles.push_back(cycle);
        words.push_back(cfg_data);
        word_entries.push_back(entry);
      end
      if (rpt_fire && rpt_data[63:60] == 4'd3) begin
        error_cycles.push_back(cycle);
        error_reports.push_back(rpt_data);
      end
      if (rpt_fire && rpt_data[63:60] != 4'd3) begin
        report_cycles.push_back(cycle);
        report_jobs.push_back(end_last.size());
      end
      if (rpt_fire && rpt_data[63:60] == 4'd2) begin
        end_first.push_back(longint'(rpt_data[23:0]));
        end_last.push_back(longint'(rpt_data[47:24]));
      end
    end
    if (smp_fire)
      chips_accepted++;
    if (cfg_fire) begin
      if (taken_behind.exists(entry) && cycle != last_word_cycle + 1)
        fail($sformatf("configuration entry %0d must be taken directly behind the word taken at cycle %0d, was taken at cycle %0d",
                       entry, last_word_cycle, cycle));
      last_word_cycle = cycle;
      if (cfg_data[63:60] == 4'd5) begin
        start_words++;
        $display("cycle %0d: start word %0d taken after %0d chips", cycle, start_words, chips_accepted);
      end
      entry++;
    end
    if (rpt_fire && compare)
      check_report(rpt_data);
    smp_fired = smp_fire;
    cfg_fired = cfg_fire;

    // Follow the reset
    if (!rst_n) begin
      if (e0_seen)
        check_ready(cycle, 0);
      reset_seen = 1;
      in_reset = 1;
      e0_seen = 0;
      if (resetting && reset_left > 0)
        reset_left--;
    end
    else if (in_reset) begin
      in_reset = 0;
      e0_seen = 1;
      e0 = cycle;
      sample_count = 0;
      trace_start = cycle + 3;
      ready_trace.delete();
      count_trace.delete();
      word_cycles.delete();
      words.delete();
      error_cycles.delete();
      error_reports.delete();
      end_first.delete();
      end_last.delete();
      word_entries.delete();
      report_cycles.delete();
      report_jobs.delete();
      chain_from = jobs_ended;
    end
    quiet_due = in_reset || (e0_seen && cycle - e0 < 2);
    ready_due = e0_seen && cycle - e0 == 2;
    rpt_held = reset_seen && rpt_valid && !rpt_ready;
    rpt_held_data = rpt_data;

    // Watch for a hang
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: entry %0d of %0d, %0d chips taken, reports %0d of %0d and errors %0d of %0d matched",
                     entry, entries.size(), chips_accepted, report_index, expected_reports.size(),
                     error_index, expected_errors.size()));

    // Finish once every entry is done and every report has come
    if (!resetting && entry == entries.size() && report_index == expected_reports.size()
        && error_index == expected_errors.size()) begin
      if (drain_left == DRAIN_CYCLES)
        $display("cycle %0d: every report matched, watching %0d more cycles", cycle, DRAIN_CYCLES);
      if (rpt_valid && !rpt_fire)
        fail($sformatf("report %s beyond the expected ones", describe(rpt_data)));
      drain_left--;
      if (drain_left == 0) begin
        $display("%0d chips, %0d words, %0d start words, %0d jobs, %0d reports and %0d errors matched",
                 chips_accepted, entries.size(), start_words, jobs_ended, report_index, error_index);
        check_ready(cycle, 1);
        if (workload)
          report_workload();
        $display("BENCH PASS");
        $finish;
        @(never);
      end
    end
  endtask

  // Drive the inputs for the coming edge
  task automatic drive();
    logic [95:0] item;
    bit smp_busy;

    // Drop what was taken
    if (cfg_fired)
      cfg_valid = 0;
    if (smp_fired)
      smp_valid = 0;
    smp_busy = smp_valid;

    // End a reset
    if (resetting && reset_left == 0) begin
      resetting = 0;
      rst_n = 1;
      if (!first_reset)
        entry++;
      first_reset = 0;
      $display("cycle %0d: reset released", cycle);
    end

    // Walk the configuration entries
    while (!resetting && !cfg_valid && entry < entries.size()) begin
      item = entries[entry];
      if (chips_accepted < item[95:64])
        break;
      if (item[63:60] != 4'd15) begin
        cfg_valid = 1;
        cfg_data = item[63:0];
        break;
      end
      // Reset once no chip is on offer
      if (item[59:56] == 4'd1) begin
        if (smp_busy)
          break;
        resetting = 1;
        reset_left = RESET_CYCLES;
        rst_n = 0;
        $display("cycle %0d: reset after %0d chips", cycle, chips_accepted);
        break;
      end
      else if (item[59:56] == 4'd2) begin
        rpt_hold_left = item[31:0];
        entry++;
      end
      else if (item[59:56] == 4'd3) begin
        if (!pausing) begin
          pausing = 1;
          pause_left = item[31:0];
        end
        if (pause_left > 0) begin
          pause_left--;
          break;
        end
        pausing = 0;
        entry++;
      end
      else if (item[59:56] == 4'd4) begin
        smp_hold_left = item[31:0];
        entry++;
      end
      else if (item[59:56] == WAIT_REPORTS) begin
        if (report_index < item[31:0])
          break;
        entry++;
      end
      else if (item[59:56] == WAIT_ERRORS) begin
        if (error_index < item[31:0])
          break;
        entry++;
      end
    end

    // Offer the next chip
    if (!smp_valid && !resetting && smp_hold_left == 0 && chips_accepted < chip_limit()) begin
      smp_valid = 1;
      smp_data = chips[chips_accepted];
    end
    if (smp_hold_left > 0)
      smp_hold_left--;

    // Fill idle data with noise
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (!smp_valid)
      smp_data = {lfsr, ~lfsr};
    if (!cfg_valid)
      cfg_data = {lfsr, 16'h0, ~lfsr, lfsr ^ 16'h5a5a};

    // Set report back-pressure
    if (rpt_hold_left > 0) begin
      rpt_ready = 0;
      rpt_hold_left--;
    end
    else if (random_ready)
      rpt_ready = lfsr[1:0] != 2'b00;
    else
      rpt_ready = 1;
  endtask

  initial begin

    // Start in reset
    clk = 0;
    rst_n = 0;
    smp_valid = 0;
    smp_data = '0;
    cfg_valid = 0;
    cfg_data = '0;
    rpt_ready = 1;
    scan_en = 0;
    scan_in = '0;
    failed = 0;
    cycle = 0;
    chips_accepted = 0;
    entry = 0;
    start_words = 0;
    resetting = 1;
    first_reset = 1;
    reset_left = RESET_CYCLES;
    pausing = 0;
    pause_left = 0;
    rpt_hold_left = 0;
    smp_hold_left = 0;
    smp_fired = 0;
    cfg_fired = 0;
    lfsr = 16'hace1;
    reset_seen = 0;
    in_reset = 0;
    e0_seen = 0;
    e0 = 0;
    quiet_due = 0;
    ready_due = 0;
    rpt_held = 0;
    rpt_held_data = '0;
    report_index = 0;
    error_index = 0;
    jobs_ended = 0;
    chain_from = 0;
    last_word_cycle = -1;
    last_report_cycle = 0;
    drain_left = DRAIN_CYCLES;
    sample_count = 0;
    trace_start = 0;

    // Load the case
    setup();

    // Run the clock. Inputs change in the high phase and outputs are read in the low phase, so
    // neither races the rising edge.
    forever begin
      #(sample_delay);
      sample();
      #(rise_delay);
      clk = 1;
      #(drive_delay);
      drive();
      #(fall_delay);
      clk = 0;
    end
  end

endmodule
