// Cluster testbench
`timescale 1ns/1ps

module hosur_ldpc_tb;

  localparam int MAX_CODEWORDS = 64;
  localparam int MAX_LINES = MAX_CODEWORDS * 440;
  localparam int WORD_BEATS = 432;
  localparam int OUT_BEATS = 145;
  localparam int ENGINES = 8;
  localparam int CORE_RESET_CYCLES = 72;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RESET_GRACE = 16;
  localparam int IDLE_LIMIT = 30000;
  localparam int APB_WAIT_LIMIT = 400;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h004;
  localparam logic [11:0] ADDR_MAX_ITER = 12'h008;
  localparam logic [11:0] ADDR_BUSY = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4C445043;
  localparam int DEFAULT_THRESHOLD = 3;
  localparam int DEFAULT_MAX_ITER = 20;

  localparam int EXPECT_UNKNOWN = 0;
  localparam int EXPECT_FULL = 1;
  localparam int EXPECT_STATUS = 2;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [15:0] s_axis_tuser = '0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;

  hosur_ldpc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case sets

  logic [279:0] in_a [MAX_LINES];
  logic [279:0] in_b [MAX_LINES];
  logic [135:0] out_a [MAX_CODEWORDS * OUT_BEATS];
  logic [135:0] out_b [MAX_CODEWORDS * OUT_BEATS];
  logic [31:0] status_a [MAX_CODEWORDS];
  logic [31:0] status_b [MAX_CODEWORDS];
  logic [15:0] config_file [1];
  logic [31:0] count_file [2];

  string set_name [2];
  int set_codewords [2];
  int set_lines [2];
  int set_threshold [2];
  int set_max_iter [2];
  int codeword_start [2][MAX_CODEWORDS];
  int codeword_lines [2][MAX_CODEWORDS];
  bit same_stream = 1'b0;
  bit slot_loaded [2];

  function automatic logic [279:0] in_line(int slot, int line);
    return slot == 0 ? in_a[line] : in_b[line];
  endfunction

  function automatic logic [135:0] out_line(int slot, int line);
    return slot == 0 ? out_a[line] : out_b[line];
  endfunction

  function automatic logic [31:0] status_line(int slot, int idx);
    return slot == 0 ? status_a[idx] : status_b[idx];
  endfunction

  // Read one set into a slot
  task automatic read_set(int slot, string name);
    string folder;
    int cw;
    int start;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "count.hex"}, count_file);
    $readmemh({folder, "config.hex"}, config_file);
    set_name[slot] = name;
    set_codewords[slot] = int'(count_file[0]);
    set_lines[slot] = int'(count_file[1]);
    set_threshold[slot] = int'(config_file[0][15:8]);
    set_max_iter[slot] = int'(config_file[0][7:0]);
    if (set_codewords[slot] < 1 || set_codewords[slot] > MAX_CODEWORDS || set_lines[slot] < 1 || set_lines[slot] > MAX_LINES)
      fatal($sformatf("count.hex of %s gives %0d codewords and %0d beats", name, set_codewords[slot], set_lines[slot]));

    // Mark the last entries so that a short file shows
    if (slot == 0) begin
      out_a[set_codewords[slot] * OUT_BEATS - 1] = '1;
      status_a[set_codewords[slot] - 1] = '1;
      $readmemh({folder, "stream_in.hex"}, in_a, 0, set_lines[slot] - 1);
      $readmemh({folder, "stream_out.hex"}, out_a, 0, set_codewords[slot] * OUT_BEATS - 1);
      $readmemh({folder, "engine_status.hex"}, status_a, 0, set_codewords[slot] - 1);
    end else begin
      out_b[set_codewords[slot] * OUT_BEATS - 1] = '1;
      status_b[set_codewords[slot] - 1] = '1;
      $readmemh({folder, "stream_in.hex"}, in_b, 0, set_lines[slot] - 1);
      $readmemh({folder, "stream_out.hex"}, out_b, 0, set_codewords[slot] * OUT_BEATS - 1);
      $readmemh({folder, "engine_status.hex"}, status_b, 0, set_codewords[slot] - 1);
    end
    if (&out_line(slot, set_codewords[slot] * OUT_BEATS - 1) || &status_line(slot, set_codewords[slot] - 1))
      fatal($sformatf("%s: stream_out.hex or engine_status.hex is shorter than count.hex says", name));

    // Split the input at tlast
    cw = 0;
    start = 0;
    for (int line = 0; line < set_lines[slot]; line++) begin
      if (in_line(slot, line)[256]) begin
        if (cw < MAX_CODEWORDS) begin
          codeword_start[slot][cw] = start;
          codeword_lines[slot][cw] = line - start + 1;
        end
        cw++;
        start = line + 1;
      end
    end
    if (cw != set_codewords[slot] || start != set_lines[slot])
      fatal($sformatf("%s: stream_in.hex holds %0d codewords up to line %0d, count.hex says %0d and %0d", name, cw, start,
                      set_codewords[slot], set_lines[slot]));

    // Check the status beats against engine_status.hex
    for (int idx = 0; idx < set_codewords[slot]; idx++) begin
      logic [135:0] status_beat;
      logic [31:0] engine_word;
      status_beat = out_line(slot, idx * OUT_BEATS + OUT_BEATS - 1);
      engine_word = status_line(slot, idx);
      if (!status_beat[128] || status_beat[15:0] != engine_word[23:8] || status_beat[23:19] != engine_word[4:0] ||
          status_beat[24] != engine_word[5] || status_beat[26] != engine_word[6])
        fatal($sformatf("%s codeword %0d: stream_out status %h disagrees with engine_status %h", name, idx,
                        status_beat[127:0], engine_word));
    end
    slot_loaded[slot] = 1'b1;
    $display("set %s in slot %0d: %0d codewords, %0d beats, threshold %0d, max_iter %0d", name, slot, set_codewords[slot],
             set_lines[slot], set_threshold[slot], set_max_iter[slot]);
  endtask

  // Note whether both slots carry the same input
  task automatic compare_streams();
    same_stream = slot_loaded[0] && slot_loaded[1] && set_lines[0] == set_lines[1];
    if (same_stream)
      for (int line = 0; line < set_lines[0]; line++)
        if (in_a[line] != in_b[line]) same_stream = 1'b0;
    $display("slots carry %s input", same_stream ? "the same" : "different");
  endtask

  // Bookkeeping

  longint cycle = 0;
  int errors = 0;
  string test_name = "basic";
  int seed = 1;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void fatal(string text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endfunction

  // Codewords sent
  typedef struct {
    int slot;
    int idx;
    logic [15:0] tag;
    longint first_cycle;
    int seq;
    int engine;
    bit done;
    bit discarded;
  } sent_t;

  typedef struct {
    int slot;
    int idx;
    logic [15:0] tag;
  } job_t;

  sent_t sent [$];
  job_t jobs [$];
  int driver_aborts = 0;
  bit driver_active = 1'b0;
  bit input_gaps = 1'b0;
  bit input_junk = 1'b0;
  longint last_progress = 0;

  // Configuration writes as seen at the APB pins, in core cycles
  typedef struct {
    int field;
    int value;
    longint start_cycle;
    longint end_cycle;
  } config_event_t;

  config_event_t config_events [$];

  // Counters as the bench expects them
  logic [31:0] expect_codewords [ENGINES];
  logic [31:0] expect_failures [ENGINES];
  logic [31:0] expect_crc_errors [ENGINES];
  logic [31:0] expect_iterations [ENGINES];
  int last_seq_of_engine [ENGINES];

  // Statistics
  int packets_checked = 0;
  int out_of_order = 0;
  int max_seq_done = -1;
  int done_order [$];
  int iteration_sum = 0;
  int iteration_peak = 0;
  int matched_slot_count [2];
  int matched_status_only = 0;
  int ambiguous_first_beats = 0;
  bit require_engine_order = 1'b1;

  task automatic clear_counters();
    for (int e = 0; e < ENGINES; e++) begin
      expect_codewords[e] = 0;
      expect_failures[e] = 0;
      expect_crc_errors[e] = 0;
      expect_iterations[e] = 0;
      last_seq_of_engine[e] = -1;
    end
  endtask

  // Clocks and resets

  real core_period_ns = 0.709;
  real apb_period_ns = 10.0;
  int core_slow_ps = 0;

  // Core clock at the period of the run, or at core_slow_ps while a test sets it
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.709;
    forever begin
      period_ps = core_slow_ps > 0 ? core_slow_ps : $rtoi(core_period_ns * 1000.0 + 0.5);
      high_ps = period_ps / 2;
      #((period_ps - high_ps) / 1000.0) core_clk = 1'b1;
      #(high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(apb_period_ns / 2.0) apb_clk = 1'b1;
      #(apb_period_ns / 2.0) apb_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Judge assertions once the power-up reset has reached every register. The engines take their reset pin from a
  // register of the top, so from a random start their checks could fire on the first edges, before any reset acted.
  localparam int ASSERT_SETTLE = 16;
  initial begin
    $assertoff;
    repeat (ASSERT_SETTLE) @(posedge core_clk);
    $asserton;
  end

  // Reset requests as the bench issued them
  bit core_reset_req = 1'b1;
  bit apb_reset_req = 1'b1;
  longint core_reset_cycle = 0;
  longint core_release_cycle = 0;
  bit monitor_enabled = 1'b0;
  int core_resets = 0;
  int apb_resets = 0;

  // Note the configuration defaults of a core reset from this cycle on
  function automatic void log_defaults();
    config_event_t item;
    for (int field = 0; field < 2; field++) begin
      item.field = field;
      item.value = field == 0 ? DEFAULT_THRESHOLD : DEFAULT_MAX_ITER;
      item.start_cycle = cycle;
      item.end_cycle = cycle;
      config_events.push_back(item);
    end
  endfunction

  // Core reset from the current falling edge, at least 72 cycles and 50 ns
  task automatic core_reset_now(int cycles);
    int length;
    length = cycles;
    if (length * core_period_ns < 50.0) length = $rtoi(50.0 / core_period_ns) + 1;
    core_rst_n = 1'b0;
    core_reset_req = 1'b1;
    core_reset_cycle = cycle;
    core_resets++;
    log_defaults();
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_req = 1'b0;
    core_release_cycle = cycle;
  endtask

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_reset_now(cycles);
  endtask

  // APB reset from the current falling APB edge
  task automatic apb_reset_now(int cycles);
    apb_rst_n = 1'b0;
    apb_reset_req = 1'b1;
    apb_resets++;
    repeat (cycles) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_reset_req = 1'b0;
  endtask

  task automatic apb_reset(int cycles);
    @(negedge apb_clk);
    apb_reset_now(cycles);
  endtask

  // APB master

  longint apb_start_cycle = 0;
  longint apb_end_cycle = 0;
  int apb_transfers = 0;
  realtime apb_free_time = -1.0;

  // Go to a falling APB edge, unless a transfer has just ended on this one, so that the next follows back to back
  task automatic apb_align();
    if ($realtime != apb_free_time) @(negedge apb_clk);
  endtask

  // Transfer from the current falling APB edge; the bench drives on falling edges and samples on rising ones
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
    int waits;
    aborted = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;
    apb_start_cycle = cycle;
    @(posedge apb_clk);
    if (apb_reset_req) aborted = 1'b1;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (!aborted) begin
      @(posedge apb_clk);
      if (apb_reset_req) begin
        aborted = 1'b1;
      end else if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end else begin
        waits++;
        if (waits > APB_WAIT_LIMIT) fatal($sformatf("APB access to %h waits more than %0d cycles", address, APB_WAIT_LIMIT));
      end
    end
    apb_end_cycle = cycle;
    @(negedge apb_clk);
    apb_free_time = $realtime;

    // Leave the bus showing a legal configuration write at times, which must take no effect without PSEL
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = $urandom_range(0, 1) ? ($urandom_range(0, 1) ? ADDR_THRESHOLD : ADDR_MAX_ITER) : 12'($urandom);
    apb_pwdata = 32'($urandom_range(1, 7));
    apb_transfers++;
    if (!aborted && slverr && rdata != 0) fail($sformatf("PSLVERR access to %h returned data %h", address, rdata));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit slverr);
    bit aborted;
    apb_transfer(1'b0, address, '0, rdata, slverr, aborted);
    if (aborted) fail($sformatf("read of %h aborted", address));
  endtask

  // A configuration write counts from its first APB cycle until PREADY
  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit slverr);
    bit aborted;
    logic [31:0] rdata;
    int index;
    index = log_config_write(address, wdata, cycle, 64'h7FFFFFFFFFFFFFFF);
    apb_transfer(1'b1, address, wdata, rdata, slverr, aborted);
    if (aborted) fail($sformatf("write of %h aborted", address));
    if (index >= 0) begin
      if (aborted || slverr) config_events.delete(index);
      else config_events[index].end_cycle = apb_end_cycle;
    end
  endtask

  function automatic int log_config_write(logic [11:0] address, logic [31:0] value, longint start_cycle, longint end_cycle);
    config_event_t item;
    if (address != ADDR_THRESHOLD && address != ADDR_MAX_ITER) return -1;
    item.field = address == ADDR_THRESHOLD ? 0 : 1;
    item.value = int'(value);
    item.start_cycle = start_cycle;
    item.end_cycle = end_cycle;
    config_events.push_back(item);
    return config_events.size() - 1;
  endfunction

  // Expect a read value
  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    bit slverr;
    apb_read(address, value, slverr);
    if (slverr || value != expected)
      fail($sformatf("%s: read %h gave %h (PSLVERR %0b), expected %h", what, address, value, slverr, expected));
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] value);
    bit slverr;
    apb_write(address, value, slverr);
    if (slverr) fail($sformatf("write %h to %h gave PSLVERR", value, address));
  endtask

  task automatic set_config(int threshold, int max_iter);
    write_ok(ADDR_MAX_ITER, max_iter);
    write_ok(ADDR_THRESHOLD, threshold);
  endtask

  task automatic check_config(int threshold, int max_iter, string what);
    expect_read(ADDR_THRESHOLD, threshold, what);
    expect_read(ADDR_MAX_ITER, max_iter, what);
  endtask

  // Compare every counter with the packets seen
  task automatic check_counters(string what);
    for (int e = 0; e < ENGINES; e++) begin
      logic [11:0] base;
      base = 12'h100 + 12'(16 * e);
      expect_read(base, expect_codewords[e], {what, $sformatf(" CODEWORDS of engine %0d", e)});
      expect_read(base + 12'h4, expect_failures[e], {what, $sformatf(" FAILURES of engine %0d", e)});
      expect_read(base + 12'h8, expect_crc_errors[e], {what, $sformatf(" CRC_ERRORS of engine %0d", e)});
      expect_read(base + 12'hC, expect_iterations[e], {what, $sformatf(" ITERATIONS of engine %0d", e)});
    end
    $display("cycle %0d: %s: all 32 counters agree", cycle, what);
  endtask

  // CODEWORDS of every engine, where the others follow from a full check elsewhere
  task automatic check_codeword_counters(string what);
    for (int e = 0; e < ENGINES; e++)
      expect_read(12'h100 + 12'(16 * e), expect_codewords[e], {what, $sformatf(" CODEWORDS of engine %0d", e)});
  endtask

  // Input driver

  function automatic void queue_range(int slot, int first, int count);
    for (int idx = first; idx < first + count && idx < set_codewords[slot]; idx++) begin
      job_t job;
      job.slot = slot;
      job.idx = idx;
      job.tag = in_line(slot, codeword_start[slot][idx])[279:264];
      jobs.push_back(job);
    end
  endfunction

  function automatic void queue_set(int slot);
    queue_range(slot, 0, set_codewords[slot]);
  endfunction

  function automatic void queue_one(int slot, int idx);
    job_t job;
    job.slot = slot;
    job.idx = idx;
    job.tag = 16'($urandom);
    jobs.push_back(job);
  endfunction

  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'($urandom);
    s_axis_tuser = 16'($urandom);
    s_axis_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  // Send one codeword; false when a core reset cut it short
  task automatic send_codeword(job_t job, output bit completed);
    int lines;
    logic [279:0] line;
    completed = 1'b0;
    lines = codeword_lines[job.slot][job.idx];
    for (int beat = 0; beat < lines; beat++) begin
      while (input_gaps && $urandom_range(0, 7) == 0) begin
        if (beat > 0 || !first_cycle_offer) @(negedge core_clk);
        first_cycle_offer = 1'b0;
        drive_idle();
        @(posedge core_clk);
        if (core_reset_req) return;
      end
      line = in_line(job.slot, codeword_start[job.slot][job.idx] + beat);
      if (beat > 0 || !first_cycle_offer) @(negedge core_clk);
      first_cycle_offer = 1'b0;
      if (core_reset_req) return;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = line[255:0];
      if (input_junk) s_axis_tdata[255:240] = 16'($urandom);
      s_axis_tlast = line[256];
      if (beat == 0) s_axis_tuser = job.tag;
      else s_axis_tuser = input_junk ? 16'($urandom) : line[279:264];
      do begin
        @(posedge core_clk);
        if (core_reset_req) return;
      end while (!s_axis_tready);
      last_progress = cycle;
      if (beat == 0) begin
        sent_t item;
        item.slot = job.slot;
        item.idx = job.idx;
        item.tag = job.tag;
        item.first_cycle = cycle;
        item.seq = sent.size();
        item.engine = -1;
        item.done = 1'b0;
        item.discarded = 1'b0;
        sent.push_back(item);
      end
    end
    completed = 1'b1;
  endtask

  // Offer jobs as they come; a core reset drops the codeword in progress, and the next is offered in the first cycle after it
  bit first_cycle_offer = 1'b0;
  initial begin : input_driver
    job_t job;
    bit completed;
    wait (!core_reset_req);
    first_cycle_offer = 1'b1;
    forever begin
      if (core_reset_req) begin
        @(negedge core_clk);
        drive_idle();
        driver_active = 1'b0;
        wait (!core_reset_req);
        first_cycle_offer = 1'b1;
      end else if (jobs.size() == 0) begin
        if (!first_cycle_offer) @(negedge core_clk);
        first_cycle_offer = 1'b0;
        drive_idle();
        driver_active = 1'b0;
        @(posedge core_clk);
      end else begin
        job = jobs.pop_front();
        driver_active = 1'b1;
        send_codeword(job, completed);
        if (!completed) begin
          driver_aborts++;
          $display("cycle %0d: core reset cut the input of codeword %0d of %s", cycle, job.idx, set_name[job.slot]);
        end

        // Follow at once with the next codeword, or withdraw the beat just taken
        if (completed && (jobs.size() == 0 || input_gaps && $urandom_range(0, 3) == 0)) begin
          @(negedge core_clk);
          if (!core_reset_req) drive_idle();
          if (input_gaps) repeat ($urandom_range(0, 40)) @(posedge core_clk);
        end
      end
    end
  end

  // Expected results

  function automatic bit first_beat_ambiguous(longint at);
    foreach (config_events[i])
      if (at >= config_events[i].start_cycle && at <= config_events[i].end_cycle) return 1'b1;
    return 1'b0;
  endfunction

  // Values a field may have had at a first beat
  function automatic void possible_values(int field, longint at, ref int values [$]);
    values.delete();
    values.push_back(field == 0 ? DEFAULT_THRESHOLD : DEFAULT_MAX_ITER);
    foreach (config_events[i]) begin
      if (config_events[i].field != field) continue;
      if (at > config_events[i].end_cycle) begin
        values.delete();
        values.push_back(config_events[i].value);
      end else if (at >= config_events[i].start_cycle) begin
        bit known;
        known = 1'b0;
        foreach (values[j]) if (values[j] == config_events[i].value) known = 1'b1;
        if (!known) values.push_back(config_events[i].value);
      end
    end
  endfunction

  // What a set tells about a codeword decoded at another configuration
  function automatic void expectation(int slot, int idx, int threshold, int max_iter, output int kind, output int result_slot,
                                      output int iterations);
    int candidates [$];
    kind = EXPECT_UNKNOWN;
    result_slot = slot;
    iterations = 0;
    candidates.push_back(slot);
    if (same_stream) candidates.push_back(1 - slot);
    foreach (candidates[c]) begin
      int s;
      int n;
      bit zero;
      s = candidates[c];
      n = int'(status_line(s, idx)[4:0]);
      zero = status_line(s, idx)[5];
      result_slot = s;
      if (n == 0) begin
        kind = EXPECT_FULL;
        return;
      end
      if (threshold != set_threshold[s]) continue;
      if (zero && n <= max_iter) kind = EXPECT_FULL;
      else if (zero) kind = EXPECT_STATUS;
      else if (max_iter == set_max_iter[s]) kind = EXPECT_FULL;
      else if (max_iter < set_max_iter[s]) kind = EXPECT_STATUS;
      else continue;
      iterations = max_iter;
      return;
    end
  endfunction

  // Output monitor

  logic [127:0] packet [OUT_BEATS];
  int packet_beats = 0;
  bit held_valid = 1'b0;
  logic [127:0] held_data = '0;
  logic held_last = 1'b0;

  function automatic logic [31:0] packet_crc();
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int beat = 0; beat < 128; beat++)
      for (int b = 0; b < 16; b++) begin
        crc = crc ^ {24'h0, packet[beat][8 * b +: 8]};
        for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
      end
    return ~crc;
  endfunction

  // First beat where the packet differs from a set's codeword, or -1
  function automatic int full_mismatch(int slot, int idx, logic [15:0] tag, output logic [127:0] expected,
                                       output logic [127:0] got);
    for (int beat = 0; beat < OUT_BEATS; beat++) begin
      logic [127:0] want;
      logic [127:0] have;
      want = out_line(slot, idx * OUT_BEATS + beat)[127:0];
      have = packet[beat];
      if (beat == OUT_BEATS - 1) begin
        want[15:0] = tag;
        want[18:16] = 3'b000;
        have[18:16] = 3'b000;
      end
      if (want != have) begin
        expected = want;
        got = have;
        return beat;
      end
    end
    expected = '0;
    got = '0;
    return -1;
  endfunction

  // Status beat of a codeword that stopped at max_iter before the set's result
  function automatic bit status_matches(int slot, int idx, logic [15:0] tag, int iterations);
    logic [127:0] status;
    logic [31:0] engine_word;
    status = packet[OUT_BEATS - 1];
    engine_word = status_line(slot, idx);
    return status[15:0] == tag && int'(status[23:19]) == iterations && !status[24] && status[26] == engine_word[6] &&
           status[31:27] == 0 && status[127:64] == 0;
  endfunction

  // Judge one packet against one codeword sent
  function automatic bit packet_matches(int entry, bit report);
    int thresholds [$];
    int max_iters [$];
    possible_values(0, sent[entry].first_cycle, thresholds);
    possible_values(1, sent[entry].first_cycle, max_iters);
    if (report) begin
      $display("tag %h first beat at cycle %0d: thresholds %p, max_iter %p", sent[entry].tag, sent[entry].first_cycle, thresholds,
               max_iters);
      foreach (config_events[i])
        if (config_events[i].end_cycle + 2000 > sent[entry].first_cycle && config_events[i].start_cycle < sent[entry].first_cycle + 2000)
          $display("  configuration field %0d to %0d from cycle %0d to %0d", config_events[i].field, config_events[i].value,
                   config_events[i].start_cycle, config_events[i].end_cycle);
    end
    foreach (thresholds[t])
      foreach (max_iters[m]) begin
        int kind;
        int result_slot;
        int iterations;
        expectation(sent[entry].slot, sent[entry].idx, thresholds[t], max_iters[m], kind, result_slot, iterations);
        if (kind == EXPECT_UNKNOWN) begin
          fatal($sformatf("no expected result for codeword %0d of %s at threshold %0d max_iter %0d",
                          sent[entry].idx, set_name[sent[entry].slot], thresholds[t], max_iters[m]));
        end else if (kind == EXPECT_FULL) begin
          logic [127:0] expected;
          logic [127:0] got;
          int beat;
          beat = full_mismatch(result_slot, sent[entry].idx, sent[entry].tag, expected, got);
          if (beat < 0) begin
            if (!report) begin
              matched_slot_count[result_slot]++;
            end
            return 1'b1;
          end
          if (report)
            fail($sformatf("tag %h (codeword %0d of %s, sent %0d, first beat at cycle %0d) against %s at threshold %0d max_iter %0d: beat %0d expected %h got %h",
                           sent[entry].tag, sent[entry].idx, set_name[sent[entry].slot], sent[entry].seq,
                           sent[entry].first_cycle, set_name[result_slot], thresholds[t], max_iters[m], beat, expected, got));
        end else begin
          if (status_matches(sent[entry].slot, sent[entry].idx, sent[entry].tag, iterations)) begin
            if (!report) matched_status_only++;
            return 1'b1;
          end
          if (report)
            fail($sformatf("tag %h (codeword %0d of %s, sent %0d) at threshold %0d max_iter %0d: status %h, expected %0d iterations without zero syndrome",
                           sent[entry].tag, sent[entry].idx, set_name[sent[entry].slot], sent[entry].seq, thresholds[t],
                           max_iters[m], packet[OUT_BEATS - 1], iterations));
        end
      end
    return 1'b0;
  endfunction

  // Check a whole packet
  function automatic void finish_packet();
    logic [127:0] status;
    logic [15:0] tag;
    int engine;
    int iterations;
    logic [31:0] crc;
    int found;
    int candidates [$];
    status = packet[OUT_BEATS - 1];
    tag = status[15:0];
    engine = int'(status[18:16]);
    iterations = int'(status[23:19]);
    packets_checked++;

    // Own CRC of the sector
    crc = packet_crc();
    if (status[63:32] != crc || status[25] != (crc != packet[128][31:0]))
      fail($sformatf("tag %h: status CRC %h error %0b, the sector gives %h against stored %h", tag, status[63:32], status[25],
                     crc, packet[128][31:0]));
    if (iterations > 20 || status[31:27] != 0 || status[127:64] != 0)
      fail($sformatf("tag %h: status beat %h out of format", tag, status));

    // Codeword sent with this tag
    foreach (sent[i]) if (!sent[i].done && !sent[i].discarded && sent[i].tag == tag) candidates.push_back(i);
    found = -1;
    foreach (candidates[c]) begin
      if (packet_matches(candidates[c], 1'b0)) begin
        found = candidates[c];
        break;
      end
    end
    if (candidates.size() == 0) begin
      fail($sformatf("packet with tag %h (engine %0d) matches no codeword in flight", tag, engine));
      return;
    end
    if (found < 0) begin
      void'(packet_matches(candidates[0], 1'b1));
      found = candidates[0];
    end
    sent[found].done = 1'b1;
    sent[found].engine = engine;
    last_progress = cycle;

    // Order per engine and out-of-order completion
    if (require_engine_order && sent[found].seq < last_seq_of_engine[engine])
      fail($sformatf("engine %0d returned codeword %0d after codeword %0d", engine, sent[found].seq, last_seq_of_engine[engine]));
    last_seq_of_engine[engine] = sent[found].seq;
    done_order.push_back(sent[found].seq);
    if (sent[found].seq < max_seq_done) out_of_order++;
    else max_seq_done = sent[found].seq;

    // Counters and figures
    expect_codewords[engine] += 1;
    expect_failures[engine] += status[24] ? 0 : 1;
    expect_crc_errors[engine] += status[25] ? 1 : 0;
    expect_iterations[engine] += iterations;
    iteration_sum += iterations;
    if (iterations > iteration_peak) iteration_peak = iterations;
    $display("cycle %0d: tag %h codeword %0d of %s (sent %0d) from engine %0d: %0d iterations, zero %0b, crc error %0b, framing %0b",
             cycle, tag, sent[found].idx, set_name[sent[found].slot], sent[found].seq, engine, iterations, status[24], status[25],
             status[26]);
  endfunction

  // Beats, stability and quiet ports during a core reset
  always @(posedge core_clk) begin
    if (monitor_enabled && !core_reset_req) begin
      if (held_valid && !(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tlast == held_last))
        fail($sformatf("m_axis changed while stalled: valid %0b last %0b data %h, held last %0b data %h", m_axis_tvalid,
                       m_axis_tlast, m_axis_tdata, held_last, held_data));
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_last <= m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready) begin
        last_progress = cycle;
        if (packet_beats < OUT_BEATS) packet[packet_beats] = m_axis_tdata;
        packet_beats++;
        if (m_axis_tlast != (packet_beats == OUT_BEATS)) begin
          fail($sformatf("m_axis_tlast %0b on output beat %0d", m_axis_tlast, packet_beats - 1));
          if (m_axis_tlast) packet_beats = 0;
        end else if (m_axis_tlast) begin
          finish_packet();
          packet_beats = 0;
        end
      end
    end else if (core_reset_req && cycle - core_reset_cycle >= longint'(RESET_GRACE)) begin
      held_valid <= 1'b0;
      if (cycle - core_reset_cycle == longint'(RESET_GRACE)) begin
        int dropped;
        dropped = 0;
        foreach (sent[i])
          if (!sent[i].done && !sent[i].discarded) begin
            sent[i].discarded = 1'b1;
            dropped++;
          end
        if (monitor_enabled) $display("cycle %0d: core reset drops %0d codewords in flight and %0d output beats", cycle, dropped,
                                      packet_beats);
        packet_beats = 0;
        clear_counters();
        monitor_enabled = 1'b1;
      end
      if (s_axis_tready) fail($sformatf("s_axis_tready high %0d cycles into a core reset", cycle - core_reset_cycle));
      if (m_axis_tvalid) fail($sformatf("m_axis_tvalid high %0d cycles into a core reset", cycle - core_reset_cycle));
    end else if (monitor_enabled && core_reset_req) begin
      held_valid <= 1'b0;
      if (m_axis_tvalid && m_axis_tready) begin
        if (packet_beats < OUT_BEATS) packet[packet_beats] = m_axis_tdata;
        packet_beats++;
        if (m_axis_tlast && packet_beats == OUT_BEATS) finish_packet();
        if (m_axis_tlast) packet_beats = 0;
      end
    end
  end

  // Port changes, with +verbose
  bit verbose = 1'b0;
  logic [4:0] port_seen = '0;
  always @(posedge core_clk) begin
    if (verbose && {core_rst_n, s_axis_tready, s_axis_tvalid, m_axis_tvalid, m_axis_tready} != port_seen)
      $display("cycle %0d: core_rst_n %0b s_axis valid %0b ready %0b, m_axis valid %0b ready %0b", cycle, core_rst_n, s_axis_tvalid,
               s_axis_tready, m_axis_tvalid, m_axis_tready);
    port_seen <= {core_rst_n, s_axis_tready, s_axis_tvalid, m_axis_tvalid, m_axis_tready};
  end

  always @(posedge apb_clk) begin
    if (verbose && apb_psel && apb_penable && apb_pready)
      $display("cycle %0d: APB %s %h data %h slverr %0b", cycle, apb_pwrite ? "write" : "read", apb_paddr,
               apb_pwrite ? apb_pwdata : apb_prdata, apb_pslverr);
  end

  // Output backpressure
  int ready_mode = 0;
  int ready_low_percent = 0;
  int burst_low = 0;
  int burst_high = 0;
  int burst_count = 0;
  always @(posedge core_clk) begin
    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= $urandom_range(0, 99) >= ready_low_percent;
      3: m_axis_tready <= 1'b0;
      default: begin
        burst_count = burst_count + 1;
        if (burst_count >= burst_low + burst_high) burst_count = 0;
        m_axis_tready <= burst_count >= burst_low && $urandom_range(0, 99) >= ready_low_percent;
      end
    endcase
  end

  // Watchdog
  longint cycle_limit = 4000000;
  always @(posedge core_clk) begin
    bit pending;
    pending = jobs.size() > 0;
    foreach (sent[i]) if (!sent[i].done && !sent[i].discarded) pending = 1'b1;
    if (pending && monitor_enabled && !core_reset_req && cycle - last_progress > longint'(IDLE_LIMIT))
      fatal($sformatf("no stream beat for %0d cycles with codewords pending", IDLE_LIMIT));
    if (cycle > cycle_limit) fatal($sformatf("run longer than %0d cycles", cycle_limit));
  end

  // Common steps

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (sent[i]) if (!sent[i].done && !sent[i].discarded) count++;
    return count;
  endfunction

  task automatic wait_drained();
    while (jobs.size() > 0 || driver_active || outstanding() > 0) @(posedge core_clk);
    repeat (40) @(posedge core_clk);
    if (m_axis_tvalid) fail("m_axis_tvalid with nothing left to send");
  endtask

  task automatic wait_sent(int count);
    while (sent.size() < count) @(posedge core_clk);
  endtask

  // Both resets at the start, long enough from any state
  task automatic start_resets(int core_cycles, int apb_cycles);
    fork
      begin
        repeat (core_cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_reset_req = 1'b0;
        core_release_cycle = cycle;
      end
      begin
        repeat (apb_cycles) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_reset_req = 1'b0;
      end
    join
    $display("cycle %0d: resets released", cycle);
  endtask

  task automatic check_idle_state(string what);
    check_config(DEFAULT_THRESHOLD, DEFAULT_MAX_ITER, what);
    expect_read(ADDR_ID, ID_VALUE, what);
    expect_read(ADDR_BUSY, 0, what);
  endtask

  // A codeword whose decode tells threshold 3 from 4 at max_iter 20
  function automatic int discriminating_codeword();
    if (!same_stream) return -1;
    for (int idx = 0; idx < set_codewords[0]; idx++) begin
      logic [31:0] base;
      logic [31:0] other;
      base = status_line(0, idx);
      other = status_line(1, idx);
      if (base[5] && other[5] && base[4:0] != 0 && base[4:0] <= 6 && base[4:0] != other[4:0]) return idx;
    end
    for (int idx = 0; idx < set_codewords[0]; idx++)
      if (status_line(0, idx)[5] && status_line(1, idx)[5] && status_line(0, idx)[4:0] != 0 && status_line(0, idx)[4:0] <= 6) begin
        for (int beat = 0; beat < OUT_BEATS; beat++)
          if (out_line(0, idx * OUT_BEATS + beat) != out_line(1, idx * OUT_BEATS + beat)) return idx;
      end
    return -1;
  endfunction

  // Drain, then see every engine idle and compare CODEWORDS of every engine; the workload run compares all four counters
  task automatic summary_checks(bit counters = 1'b1);
    wait_drained();
    expect_read(ADDR_BUSY, 0, "end of run");
    if (counters) check_codeword_counters("end of run");
  endtask

  // Tests

  // All engines idle: codewords go to engines 0 and 1
  task automatic check_first_engines();
    if (sent.size() > 1 && (sent[0].engine != 0 || sent[1].engine != 1))
      fail($sformatf("the first codewords went to engines %0d and %0d", sent[0].engine, sent[1].engine));
  endtask

  // Sustained input with figures from the steady window
  task automatic test_workload();
    longint window_start;
    longint window_end;
    int first;
    int last;
    real per_codeword;
    read_set(0, "workload");
    start_resets(100, 8);
    check_idle_state("after reset");
    queue_set(0);
    wait_sent(1);
    begin
      logic [31:0] busy;
      bit slverr;
      apb_read(ADDR_BUSY, busy, slverr);
      if (slverr || !busy[0]) fail($sformatf("ENGINE_BUSY %h while the first codeword loads", busy));
    end
    wait_drained();
    first = sent.size() > 16 ? 8 : 0;
    last = sent.size() - 1;
    window_start = sent[first].first_cycle;
    window_end = sent[last].first_cycle;
    per_codeword = real'(window_end - window_start) / real'(last - first);
    $display("steady window: first beats of codewords %0d to %0d, cycles %0d to %0d", first, last, window_start, window_end);
    $display("FIGURE cycles_per_codeword %0.1f", per_codeword);
    $display("FIGURE mean_iterations %0.3f", real'(iteration_sum) / real'(packets_checked));
    $display("FIGURE peak_iterations %0d", iteration_peak);
    $display("FIGURE steady_start_ns %0.1f", window_start * core_period_ns);
    $display("FIGURE steady_end_ns %0.1f", window_end * core_period_ns);
    check_counters("end of run");
    expect_read(ADDR_BUSY, 0, "end of run");
    check_first_engines();
  endtask

  // Error-free codewords at the full input rate
  task automatic test_clean();
    read_set(0, "clean");
    start_resets(100, 8);
    queue_set(0);
    summary_checks(1'b0);
    check_first_engines();
    for (int i = 1; i < sent.size(); i++)
      if (sent[i].first_cycle - sent[i - 1].first_cycle != longint'(WORD_BEATS))
        fail($sformatf("codeword %0d started %0d cycles after the one before", i, sent[i].first_cycle - sent[i - 1].first_cycle));
    if (iteration_sum != 0) fail($sformatf("clean codewords took %0d iterations", iteration_sum));
    $display("clean: %0d codewords, one every %0d cycles", sent.size(), WORD_BEATS);
  endtask

  // Early and late tlast among good codewords
  task automatic test_framing();
    int framed;
    read_set(0, "framing");
    read_set(1, "basic");
    compare_streams();
    start_resets(100, 8);
    input_junk = 1'b1;
    ready_mode = 1;
    ready_low_percent = 20;
    queue_set(0);
    for (int idx = 0; idx < 5; idx++) queue_one(1, idx);
    summary_checks();
    if (out_of_order == 0) fail("no codeword completed out of order");
    framed = 0;
    for (int idx = 0; idx < set_codewords[0]; idx++) if (status_line(0, idx)[6]) framed++;
    if (framed < 2) fail($sformatf("framing set has %0d codewords with a framing error", framed));

    // Short codewords back to back on idle engines. Each first beat follows the one before by a
    // cycle, while the engine just taken still reports idle, and every engine pads a load.
    begin
      int first;
      bit [ENGINES-1:0] padded;
      first = sent.size();
      read_set(1, "short");
      queue_set(1);
      summary_checks();
      padded = '0;
      for (int i = first; i < first + ENGINES && i < sent.size(); i++) begin
        if (sent[i].engine >= 0) begin
          if (padded[sent[i].engine]) fail($sformatf("engine %0d took two of the first short codewords", sent[i].engine));
          padded[sent[i].engine] = 1'b1;
        end
      end
      if (!(&padded)) fail($sformatf("the first short codewords reached engines %b only", padded));
      $display("short codewords: %0d, the first %0d on engines %b", sent.size() - first, ENGINES, padded);
    end
  endtask

  // Random backpressure and gaps
  task automatic test_backpressure();
    read_set(0, "basic");
    start_resets(100, 8);
    input_gaps = 1'b1;
    input_junk = 1'b1;
    ready_mode = 2;
    burst_low = 1500;
    burst_high = 2500;
    ready_low_percent = 40;
    queue_set(0);
    for (int idx = 0; idx < 4; idx++) queue_one(0, idx);
    summary_checks();
  endtask

  // Configuration writes around first beats with the engines busy
  task automatic test_config();
    int transitions;
    int all_busy;
    int write_cycles;
    int next;
    read_set(0, "basic");
    read_set(1, "config_alt");
    compare_streams();
    if (!same_stream) fatal("config_alt does not carry the input of basic");
    if (set_threshold[0] != 3 || set_max_iter[0] != 20 || set_threshold[1] != 4 || set_max_iter[1] != 6)
      fatal("basic and config_alt are not at threshold 3 max_iter 20 and threshold 4 max_iter 6");
    start_resets(100, 8);
    check_idle_state("after reset");

    // A codeword taken while every engine is busy keeps the configuration of its first beat: codeword 4 waits through a
    // write to threshold 4 and max_iter 6, then codeword 5 waits at those values through a write back to the defaults.
    // Engine 7 takes codeword 6, which runs to the iteration limit, and so stops with words still in flight.
    all_busy = 0;
    ready_mode = 3;
    for (int idx = 0; idx < set_codewords[0]; idx++) if (idx != 4 && idx != 6 && idx != 9) queue_one(0, idx);
    queue_one(0, 6);
    queue_one(0, 4);
    for (int k = 0; k < 2; k++) begin
      int waiting;
      int packets_before;
      logic [31:0] busy;
      bit slverr;
      waiting = k == 0 ? 4 : 5;
      while (!(jobs.size() == 0 && cycle - last_progress > 300)) @(posedge core_clk);
      if (s_axis_tready) fail("s_axis_tready high with every engine holding a result");
      apb_read(ADDR_BUSY, busy, slverr);
      if (busy == 32'hFF) all_busy++;
      else fail($sformatf("ENGINE_BUSY %h with every engine holding a result", busy));
      $display("cycle %0d: every engine busy, the first beat of codeword %0d %s", cycle, waiting,
               sent[sent.size() - 1].idx == waiting ? "waits inside the cluster" : "is not taken yet");
      if (k == 0) begin
        set_config(4, 6);

        // Let one result out, so that codeword 4 starts and codeword 5 waits behind it
        ready_mode = 0;
        packets_before = packets_checked;
        while (packets_checked == packets_before) @(posedge core_clk);
        ready_mode = 3;
        queue_one(0, 5);
      end else begin
        write_ok(ADDR_THRESHOLD, 3);
        write_ok(ADDR_MAX_ITER, 20);
      end
    end

    // Sweep configuration pairs across first beats while the results drain in bursts
    require_engine_order = 1'b1;
    ready_mode = 2;
    burst_low = 2600;
    burst_high = 1400;
    ready_low_percent = 0;
    transitions = 8;
    write_cycles = 70;
    next = 0;
    for (int k = 0; k < transitions; k++) begin
      longint anchor;
      logic [31:0] busy;
      bit slverr;
      int offset;
      int sent_before;
      bit to_alt;

      // Keep two codewords waiting
      while (jobs.size() < 2) begin
        queue_one(0, next);
        next = (next + 1) % set_codewords[0];
      end

      // Anchor on a first beat
      sent_before = sent.size();
      while (sent.size() == sent_before) begin
        while (jobs.size() < 2) begin
          queue_one(0, next);
          next = (next + 1) % set_codewords[0];
        end
        @(posedge core_clk);
      end
      anchor = sent[sent.size() - 1].first_cycle;
      apb_read(ADDR_BUSY, busy, slverr);
      if (busy == 32'hFF) all_busy++;

      // Sweep the pair across the next first beat
      offset = WORD_BEATS - write_cycles + ((k * 13) % 61) - 30;
      while (cycle < anchor + longint'(offset)) @(posedge core_clk);
      to_alt = k % 2 == 0;
      if (to_alt) begin
        write_ok(ADDR_MAX_ITER, 6);
        write_cycles = int'(apb_end_cycle - apb_start_cycle);
        write_ok(ADDR_THRESHOLD, 4);
      end else begin
        write_ok(ADDR_THRESHOLD, 3);
        write_cycles = int'(apb_end_cycle - apb_start_cycle);
        write_ok(ADDR_MAX_ITER, 20);
      end
      $display("cycle %0d: configuration pair %0d to threshold %0d max_iter %0d done, ENGINE_BUSY was %h", cycle, k,
               to_alt ? 4 : 3, to_alt ? 6 : 20, busy);
    end

    // Drain at full rate, without the codewords still waiting
    jobs.delete();
    ready_mode = 0;
    summary_checks(1'b0);
    check_config(3, 20, "end of run");
    foreach (sent[i]) if (first_beat_ambiguous(sent[i].first_cycle)) ambiguous_first_beats++;
    $display("config: %0d pairs, %0d with all engines busy, %0d first beats inside a write, matched %0d basic %0d config_alt %0d status only",
             transitions, all_busy, ambiguous_first_beats, matched_slot_count[0], matched_slot_count[1], matched_status_only);
    if (all_busy < 2) fail($sformatf("only %0d writes found all eight engines busy", all_busy));
    if (ambiguous_first_beats < transitions / 4) fail($sformatf("only %0d first beats fell inside a write", ambiguous_first_beats));
    if (matched_slot_count[0] == 0 || matched_slot_count[1] == 0) fail("one configuration never decoded");
  endtask

  // Core reset alone in mid traffic
  task automatic test_core_reset();
    logic [31:0] value;
    bit slverr;
    bit aborted;
    read_set(0, "basic");
    read_set(1, "config_alt");
    compare_streams();
    start_resets(100, 8);
    check_idle_state("after reset");
    set_config(4, 6);
    check_config(4, 6, "programmed");
    for (int idx = 0; idx < set_codewords[0]; idx++) if (idx != 4 && idx != 6) queue_one(0, idx);

    // Reset in mid decode with a read waiting in it
    wait_sent(3);
    repeat ($urandom_range(200, 900)) @(posedge core_clk);
    $display("cycle %0d: core reset in mid traffic, a read starts inside it", cycle);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        repeat (30) @(posedge core_clk);
        @(negedge apb_clk);
        apb_transfer(1'b0, ADDR_THRESHOLD, '0, value, slverr, aborted);
        if (aborted || slverr || value != DEFAULT_THRESHOLD)
          fail($sformatf("read inside a core reset gave %h (PSLVERR %0b), expected %0d", value, slverr, DEFAULT_THRESHOLD));
        if (apb_end_cycle <= core_release_cycle || core_reset_req)
          fail("read inside a core reset completed before the reset ended");
      end
    join
    check_config(DEFAULT_THRESHOLD, DEFAULT_MAX_ITER, "after core reset");
    check_codeword_counters("after core reset");

    // Program again while codewords flow
    set_config(4, 6);

    // Reset while a codeword leaves, then an access in the first APB cycle after it
    while (packet_beats <= 60 && (outstanding() > 0 || jobs.size() > 0)) @(posedge core_clk);
    $display("cycle %0d: core reset at output beat %0d", cycle, packet_beats);
    core_reset(CORE_RESET_CYCLES);
    @(negedge apb_clk);
    apb_transfer(1'b0, ADDR_MAX_ITER, '0, value, slverr, aborted);
    if (aborted || slverr || value != DEFAULT_MAX_ITER)
      fail($sformatf("first read after core reset gave %h, expected %0d", value, DEFAULT_MAX_ITER));
    check_config(DEFAULT_THRESHOLD, DEFAULT_MAX_ITER, "after core reset");

    // A write inside a reset waits for it and takes effect
    fork
      core_reset(CORE_RESET_CYCLES + 40);
      begin
        repeat (20) @(posedge core_clk);
        write_ok(ADDR_MAX_ITER, 6);
        if (apb_end_cycle <= core_release_cycle) fail("write inside a core reset completed before the reset ended");
      end
    join
    check_config(DEFAULT_THRESHOLD, 6, "write inside a core reset");
    write_ok(ADDR_THRESHOLD, 4);
    queue_one(0, 2);
    queue_one(0, 3);
    summary_checks();
    $display("core resets: %0d, input codewords cut: %0d", core_resets, driver_aborts);
  endtask

  // APB reset alone in mid traffic and in each cycle of an access
  task automatic test_apb_reset();
    logic [31:0] value;
    bit slverr;
    bit aborted;
    int length;
    int decoded_value;
    read_set(0, "basic");
    read_set(1, "config_alt");
    compare_streams();
    start_resets(100, 8);
    check_idle_state("after reset");
    set_config(4, 6);
    for (int idx = 0; idx < 6; idx++) queue_one(0, idx);

    // Mid traffic, alone and during a counter read
    for (int k = 0; k < 3; k++) begin
      repeat ($urandom_range(200, 700)) @(posedge core_clk);
      $display("cycle %0d: APB reset in mid traffic", cycle);
      if (k == 2) begin
        fork
          begin
            @(negedge apb_clk);
            apb_transfer(1'b0, 12'h10C, '0, value, slverr, aborted);
          end
          begin
            repeat (2) @(posedge apb_clk);
            apb_reset(APB_RESET_CYCLES);
          end
        join
      end else begin
        apb_reset(APB_RESET_CYCLES);
      end
      apb_transfer(1'b0, ADDR_THRESHOLD, '0, value, slverr, aborted);
      if (aborted || slverr || value != 4) fail($sformatf("first read after APB reset gave %h, expected 4", value));
      expect_read(ADDR_MAX_ITER, 6, "after APB reset");
    end

    // Length of a write, in APB cycles
    write_ok(ADDR_MAX_ITER, 6);
    length = $rtoi(real'(apb_end_cycle - apb_start_cycle) * core_period_ns / apb_period_ns + 0.5);
    $display("a write takes %0d APB cycles", length);

    // Reset in each cycle of a write; decode once at each value read back
    decoded_value = -1;
    for (int offset = 0; offset <= length + 1; offset++) begin
      int discriminating;
      longint write_start;
      apb_align();
      write_start = cycle;
      fork
        apb_transfer(1'b1, ADDR_THRESHOLD, 3, value, slverr, aborted);
        begin
          repeat (offset) @(negedge apb_clk);
          apb_reset_now(APB_RESET_CYCLES);
        end
      join
      apb_transfer(1'b0, ADDR_THRESHOLD, '0, value, slverr, aborted);
      if (aborted || slverr || (value != 3 && value != 4))
        fail($sformatf("APB reset %0d cycles into a write of 3 over 4: threshold reads %h", offset, value));
      expect_read(ADDR_THRESHOLD, value, "second read");
      expect_read(ADDR_MAX_ITER, 6, "max_iter after APB reset");
      void'(log_config_write(ADDR_THRESHOLD, value, write_start, cycle));
      $display("APB reset %0d cycles into a write: threshold %0d", offset, value);

      // Decode at the configuration read back, while the sweep goes on
      if (int'(value) != decoded_value) begin
        discriminating = discriminating_codeword();
        queue_one(0, discriminating >= 0 ? discriminating : 0);
        wait_sent(sent.size() + 1);
        decoded_value = int'(value);
      end
      if (value == 3) write_ok(ADDR_THRESHOLD, 4);
    end

    // Reset in each cycle of a read, then read another register
    for (int offset = 0; offset <= length + 1; offset++) begin
      apb_align();
      fork
        apb_transfer(1'b0, ADDR_THRESHOLD, '0, value, slverr, aborted);
        begin
          repeat (offset) @(negedge apb_clk);
          apb_reset_now(APB_RESET_CYCLES);
        end
      join
      apb_transfer(1'b0, ADDR_MAX_ITER, '0, value, slverr, aborted);
      if (aborted || slverr || value != 6)
        fail($sformatf("APB reset %0d cycles into a read: next read of max_iter gave %h", offset, value));
      expect_read(ADDR_ID, ID_VALUE, "ID after APB reset");
    end

    // An access presented during the reset waits for its end
    fork
      apb_reset(12);
      begin
        repeat (6) @(negedge apb_clk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = ADDR_MAX_ITER;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        while (apb_reset_req) begin
          @(posedge apb_clk);
          if (apb_pready && !apb_rst_n) fail("PREADY during APB reset");
        end
        do @(posedge apb_clk); while (!apb_pready);
        if (apb_prdata != 6 || apb_pslverr) fail($sformatf("access held through APB reset gave %h", apb_prdata));
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    summary_checks();
    $display("APB resets: %0d", apb_resets);
  endtask

  // Both resets together at their minimum length, from any start state
  task automatic test_reset_both();
    logic [31:0] value;
    bit slverr;
    bit aborted;
    read_set(0, "basic");
    read_set(1, "config_alt");
    compare_streams();

    // From the start state; the first APB access comes in the first cycle after its reset
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_reset_req = 1'b0;
        core_release_cycle = cycle;
      end
      begin
        repeat (APB_RESET_CYCLES) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_reset_req = 1'b0;
        apb_transfer(1'b0, ADDR_ID, '0, value, slverr, aborted);
        if (aborted || slverr || value != ID_VALUE) fail($sformatf("first read after the resets gave %h", value));
      end
    join
    check_idle_state("after minimum resets");
    for (int idx = 0; idx < 3; idx++) queue_one(0, idx);
    summary_checks();

    // Together again in mid traffic with the configuration programmed
    set_config(4, 6);
    for (int idx = 0; idx < 4; idx++) queue_one(0, idx);
    wait_sent(2);
    repeat ($urandom_range(100, 700)) @(posedge core_clk);
    $display("cycle %0d: both resets in mid traffic", cycle);
    fork
      core_reset(CORE_RESET_CYCLES);
      apb_reset(APB_RESET_CYCLES);
    join
    apb_transfer(1'b0, ADDR_THRESHOLD, '0, value, slverr, aborted);
    if (aborted || slverr || value != DEFAULT_THRESHOLD) fail($sformatf("first read after both resets gave %h", value));
    check_config(DEFAULT_THRESHOLD, DEFAULT_MAX_ITER, "after both resets");
    expect_read(ADDR_ID, ID_VALUE, "after both resets");
    check_codeword_counters("after both resets");

    // Both together in each APB cycle of a write
    for (int offset = 0; offset <= 8; offset++) begin
      apb_align();
      fork
        apb_transfer(1'b1, ADDR_THRESHOLD, 4, value, slverr, aborted);
        begin
          repeat (offset) @(negedge apb_clk);
          fork
            core_reset(CORE_RESET_CYCLES);
            apb_reset_now(APB_RESET_CYCLES);
          join
        end
      join
      apb_transfer(1'b0, ADDR_THRESHOLD, '0, value, slverr, aborted);
      if (aborted || slverr || (value != 3 && value != 4))
        fail($sformatf("both resets %0d cycles into a write of 4: threshold reads %h", offset, value));
      if (value == 4) write_ok(ADDR_THRESHOLD, 3);
      expect_read(ADDR_MAX_ITER, DEFAULT_MAX_ITER, "max_iter after both resets");
    end
    queue_one(0, 1);
    queue_one(0, 8);
    summary_checks(1'b0);
  endtask

  // Core reset in each core cycle of a configuration write and of reads
  task automatic test_reset_step();
    logic [31:0] value;
    bit slverr;
    bit aborted;
    int write_length;
    int read_length;
    int discriminating;
    int counter_codeword;
    int counter_engine;
    int decoded_value;
    int read_offset;
    bit early;
    logic [31:0] counter_value;
    read_set(0, "basic");
    read_set(1, "config_alt");
    compare_streams();
    start_resets(100, 8);
    check_idle_state("after reset");

    // Durations seen from the core
    write_ok(ADDR_THRESHOLD, 3);
    write_length = int'(apb_end_cycle - apb_start_cycle);
    expect_read(ADDR_THRESHOLD, 3, "probe");
    read_length = int'(apb_end_cycle - apb_start_cycle);
    discriminating = discriminating_codeword();
    $display("a write takes %0d core cycles and a read %0d; codeword %0d tells threshold 3 from 4", write_length, read_length,
             discriminating);

    // Write of threshold 4 over the default with a core reset in each cycle of it, each read back at once. A reset before
    // the request can reach the core leaves the write to follow it, so those readbacks must show 4 and take no reset.
    // Every other readback takes a second reset, stepped through each cycle of the read: it returns the value of the
    // write or the default, and only the default when its reset comes before its request can reach the core.
    decoded_value = -1;
    read_offset = 0;
    for (int offset = 0; offset <= write_length + 2; offset++) begin
      longint write_start;
      bit read_reset;
      apb_align();
      write_start = cycle;
      fork
        begin
          apb_transfer(1'b1, ADDR_THRESHOLD, 4, value, slverr, aborted);
          if (aborted || slverr) fail("write cut by a core reset did not complete");
        end
        begin
          repeat (offset) @(negedge core_clk);
          core_reset_now(CORE_RESET_CYCLES);
        end
      join
      early = core_reset_cycle <= write_start + 4;
      read_reset = !early && read_offset <= read_length + 2;
      apb_align();
      fork
        apb_transfer(1'b0, ADDR_THRESHOLD, '0, value, slverr, aborted);
        if (read_reset) begin
          repeat (read_offset) @(negedge core_clk);
          core_reset_now(CORE_RESET_CYCLES);
        end
      join
      if (aborted || slverr || (value != 3 && value != 4) || (early && value != 4))
        fail($sformatf("core reset %0d cycles into a write of 4: threshold reads %h", offset, value));
      if (read_reset && core_reset_cycle <= apb_start_cycle + 4 && value != 3)
        fail($sformatf("core reset %0d cycles into a read of threshold: read %h", read_offset, value));
      void'(log_config_write(ADDR_THRESHOLD, value, write_start, cycle));
      if (read_reset) begin
        log_defaults();
        read_offset++;
      end
      if (offset % 16 == 0) expect_read(ADDR_MAX_ITER, DEFAULT_MAX_ITER, "max_iter after core reset");

      // Decode at the value read back after the earliest reset; the counter reads below decode at the default
      if (decoded_value < 0) begin
        $display("core reset %0d cycles into a write: threshold %0d, decoding codeword %0d", offset, value, discriminating);
        queue_one(0, discriminating >= 0 ? discriminating : 0);
        wait_drained();
        decoded_value = int'(value);
      end
    end

    // Reads of ID at the read offsets that the readbacks left; a cleared snapshot would read 0
    for (; read_offset <= read_length + 2; read_offset++) begin
      apb_align();
      fork
        apb_transfer(1'b0, ADDR_ID, '0, value, slverr, aborted);
        begin
          repeat (read_offset) @(negedge core_clk);
          core_reset_now(CORE_RESET_CYCLES);
        end
      join
      if (aborted || slverr || value != ID_VALUE)
        fail($sformatf("core reset %0d cycles into a read of ID: read %h", read_offset, value));
    end
    $display("cycle %0d: core resets stepped through %0d cycles of a write and %0d of a read", cycle, write_length + 3,
             read_length + 3);

    // Read of a counter with two bits set, before the request reaches the core, in the middle and after PREADY
    counter_codeword = -1;
    for (int idx = 0; idx < set_codewords[0]; idx++) begin
      int n;
      n = int'(status_line(0, idx)[4:0]);
      if (counter_codeword < 0 && $countones(n) >= 2 && n <= 8) counter_codeword = idx;
    end
    if (counter_codeword < 0) counter_codeword = 0;
    for (int step = 0; step < 3; step++) begin
      int offset;
      offset = step * (read_length + 4) / 2;
      queue_one(0, counter_codeword);
      wait_drained();
      counter_engine = 0;
      for (int e = 0; e < ENGINES; e++) if (expect_codewords[e] != 0) counter_engine = e;
      counter_value = expect_iterations[counter_engine];
      apb_align();
      fork
        apb_transfer(1'b0, 12'h10C + 12'(16 * counter_engine), '0, value, slverr, aborted);
        begin
          repeat (offset) @(negedge core_clk);
          core_reset_now(CORE_RESET_CYCLES);
        end
      join
      if (aborted || slverr || (value != counter_value && value != 0) || (core_reset_cycle <= apb_start_cycle + 4 && value != 0) ||
          (core_reset_cycle > apb_end_cycle && value != counter_value))
        fail($sformatf("core reset %0d cycles into a read of ITERATIONS %0d: read %h", offset, counter_value, value));
    end
    check_idle_state("end of sweeps");
  endtask

  // One nonzero check per codeword, at the set's iteration limit. Each batch of eight goes out with the output held,
  // so that no engine frees before the batch is placed and codeword k lands on engine k mod 8. The first four
  // batches give every engine a codeword of each ring, which is all that the decodes need to judge every group.
  localparam int ZERO_GROUP_BATCHES = 4;

  task automatic test_zero_groups();
    bit [ENGINES-1:0] reached;
    read_set(0, "zero_groups");
    if (set_codewords[0] < ZERO_GROUP_BATCHES * ENGINES)
      fatal($sformatf("zero_groups holds %0d codewords, fewer than %0d batches", set_codewords[0], ZERO_GROUP_BATCHES));
    start_resets(100, 8);
    check_idle_state("after reset");
    set_config(set_threshold[0], set_max_iter[0]);
    for (int first = 0; first < ZERO_GROUP_BATCHES * ENGINES; first += ENGINES) begin
      ready_mode = 3;
      queue_range(0, first, ENGINES);
      wait_sent(first + ENGINES);
      ready_mode = 0;
      wait_drained();
      $display("cycle %0d: codewords %0d to %0d decoded", cycle, first, sent.size() - 1);
    end

    // Check the placement
    reached = '0;
    foreach (sent[i]) begin
      if (sent[i].engine != sent[i].idx % ENGINES)
        fail($sformatf("codeword %0d of zero_groups went to engine %0d", sent[i].idx, sent[i].engine));
      else
        reached[sent[i].engine] = 1'b1;
    end
    if (!(&reached)) fail($sformatf("zero_groups reached engines %b only", reached));
    for (int e = 0; e < ENGINES; e++)
      expect_read(12'h104 + 12'(16 * e), expect_failures[e], $sformatf("end of run FAILURES of engine %0d", e));
    expect_read(ADDR_BUSY, 0, "end of run");
    $display("zero_groups: %0d codewords on engines %b", sent.size(), reached);
  endtask

  // Error responses and their lack of effect
  task automatic test_apb_errors();
    logic [31:0] value;
    bit slverr;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    logic [31:0] values [$];
    read_set(0, "basic");
    start_resets(100, 8);
    check_idle_state("after reset");

    // Refused accesses while codewords decode. Engines 0 to 2 take codewords of five, four and three iterations and
    // engine 3 an error-free one, which finishes first, alone, four engines after the one that the collector starts from.
    queue_one(0, 3);
    queue_one(0, 2);
    queue_one(0, 8);
    queue_one(0, 0);

    // Values out of range
    values = '{32'h0, 32'h8, 32'h103, 32'hFFFFFFFF};
    foreach (values[i]) begin
      apb_write(ADDR_THRESHOLD, values[i], slverr);
      if (!slverr) fail($sformatf("threshold %h accepted", values[i]));
    end
    expect_read(ADDR_THRESHOLD, 3, "threshold after refused writes");
    values = '{32'h0, 32'd21, 32'd32, 32'h80000014};
    foreach (values[i]) begin
      apb_write(ADDR_MAX_ITER, values[i], slverr);
      if (!slverr) fail($sformatf("max_iter %h accepted", values[i]));
    end
    expect_read(ADDR_MAX_ITER, 20, "max_iter after refused writes");

    // Writes to read-only registers
    read_only = '{ADDR_ID, ADDR_BUSY, 12'h100, 12'h104, 12'h108, 12'h13C, 12'h17C};
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'h5A5A0001, slverr);
      if (!slverr) fail($sformatf("write to read-only %h accepted", read_only[i]));
    end

    // Unmapped addresses
    unmapped = '{12'h010, 12'h0FC, 12'h180, 12'h200, 12'h800, 12'hFFC, 12'h001, 12'h006, 12'h17F};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, slverr);
      if (!slverr) fail($sformatf("read of unmapped %h gave no PSLVERR", unmapped[i]));
      if (value != 0) fail($sformatf("read of unmapped %h gave %h", unmapped[i], value));
      apb_write(unmapped[i], 32'h00000004, slverr);
      if (!slverr) fail($sformatf("write to unmapped %h gave no PSLVERR", unmapped[i]));
    end

    // Accepted ranges, once the codewords are out, since no case set holds results at these values
    wait_drained();
    if (done_order.size() != 4 || done_order[0] != 3 || sent[3].engine != 3)
      fail($sformatf("codewords completed in the order %p, so engine 3 was not left alone first", done_order));
    values = '{1, 7, 5, 3};
    foreach (values[i]) begin
      write_ok(ADDR_THRESHOLD, values[i]);
      expect_read(ADDR_THRESHOLD, values[i], "threshold in range");
    end
    values = '{1, 20, 13, 20};
    foreach (values[i]) begin
      write_ok(ADDR_MAX_ITER, values[i]);
      expect_read(ADDR_MAX_ITER, values[i], "max_iter in range");
    end

    // No effect on any state, the counters written above included
    check_config(3, 20, "after refused accesses");
    expect_read(ADDR_ID, ID_VALUE, "ID after refused accesses");
    check_codeword_counters("after refused accesses");
    expect_read(12'h104, expect_failures[0], "FAILURES of engine 0 after refused writes");
    expect_read(12'h108, expect_crc_errors[0], "CRC_ERRORS of engine 0 after refused writes");
    expect_read(12'h13C, expect_iterations[3], "ITERATIONS of engine 3 after refused writes");
    expect_read(12'h17C, expect_iterations[7], "ITERATIONS of engine 7 after refused writes");
    expect_read(ADDR_BUSY, 0, "end of run");

    // Accesses back to back with the core clock slower than the APB clock, so that each waits for the acknowledge of
    // the one before to fall
    core_slow_ps = 40000;
    repeat (2) @(posedge core_clk);
    values = '{5, 2, 7, 3};
    foreach (values[i]) begin
      write_ok(ADDR_THRESHOLD, values[i]);
      expect_read(ADDR_THRESHOLD, values[i], "threshold with a slow core clock");
      expect_read(ADDR_ID, ID_VALUE, "ID with a slow core clock");
    end
    core_slow_ps = 0;
    repeat (2) @(posedge core_clk);
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    slot_loaded[0] = 1'b0;
    slot_loaded[1] = 1'b0;
    matched_slot_count[0] = 0;
    matched_slot_count[1] = 0;
    clear_counters();
    $display("test %s, core clock %0.3f ns, APB clock %0.1f ns", test_name, core_period_ns, apb_period_ns);

    case (test_name)
      "workload": test_workload();
      "clean": test_clean();
      "framing": test_framing();
      "backpressure": test_backpressure();
      "config": test_config();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_both": test_reset_both();
      "reset_step": test_reset_step();
      "apb_errors": test_apb_errors();
      "zero_groups": test_zero_groups();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d codewords sent, %0d packets checked, %0d out of order, %0d APB transfers, %0d errors", sent.size(),
             packets_checked, out_of_order, apb_transfers, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
