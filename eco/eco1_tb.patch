--- a/tb/hosur_ldpc_tb.sv
+++ b/tb/hosur_ldpc_tb.sv
@@ -251,6 +251,20 @@
   logic [31:0] expect_iterations [ENGINES];
   int last_seq_of_engine [ENGINES];
 
+  // Values that a clear left open for each counter, as offsets from its expected value
+  localparam int MAX_DOUBTS = 4;
+  logic [31:0] count_doubt [ENGINES][4][MAX_DOUBTS];
+  int doubt_count [ENGINES][4];
+
+  // Status beats as accepted on m_axis, since the last core reset
+  typedef struct {
+    longint cycle;
+    int engine;
+    logic [3:0][31:0] add;
+  } status_beat_t;
+
+  status_beat_t status_beats [$];
+
   // Statistics
   int packets_checked = 0;
   int out_of_order = 0;
@@ -270,7 +284,12 @@
       expect_crc_errors[e] = 0;
       expect_iterations[e] = 0;
       last_seq_of_engine[e] = -1;
+      for (int index = 0; index < 4; index++) begin
+        count_doubt[e][index][0] = 0;
+        doubt_count[e][index] = 1;
+      end
     end
+    status_beats.delete();
   endtask
 
   // Clocks and resets
@@ -500,6 +519,147 @@
       expect_read(12'h100 + 12'(16 * e), expect_codewords[e], {what, $sformatf(" CODEWORDS of engine %0d", e)});
   endtask
 
+  // Counter model across clears
+
+  function automatic logic [11:0] counter_address(int engine, int index);
+    return 12'h100 + 12'(16 * engine + 4 * index);
+  endfunction
+
+  function automatic string counter_name(int engine, int index);
+    string name;
+    case (index)
+      0: name = "CODEWORDS";
+      1: name = "FAILURES";
+      2: name = "CRC_ERRORS";
+      default: name = "ITERATIONS";
+    endcase
+    return $sformatf("%s of engine %0d", name, engine);
+  endfunction
+
+  function automatic logic [31:0] expect_count(int engine, int index);
+    case (index)
+      0: return expect_codewords[engine];
+      1: return expect_failures[engine];
+      2: return expect_crc_errors[engine];
+      default: return expect_iterations[engine];
+    endcase
+  endfunction
+
+  function automatic void set_expect_count(int engine, int index, logic [31:0] value);
+    case (index)
+      0: expect_codewords[engine] = value;
+      1: expect_failures[engine] = value;
+      2: expect_crc_errors[engine] = value;
+      default: expect_iterations[engine] = value;
+    endcase
+  endfunction
+
+  // Smallest value that a counter may hold, for picking one that a clear visibly changes
+  function automatic logic [31:0] least_count(int engine, int index);
+    logic [31:0] least;
+    least = expect_count(engine, index) + count_doubt[engine][index][0];
+    for (int d = 1; d < doubt_count[engine][index]; d++)
+      if (expect_count(engine, index) + count_doubt[engine][index][d] < least)
+        least = expect_count(engine, index) + count_doubt[engine][index][d];
+    return least;
+  endfunction
+
+  function automatic void add_doubt(int engine, int index, logic [31:0] offset);
+    for (int d = 0; d < doubt_count[engine][index]; d++) if (count_doubt[engine][index][d] == offset) return;
+    if (doubt_count[engine][index] >= MAX_DOUBTS) fatal($sformatf("more than %0d open values of %s", MAX_DOUBTS,
+                                                                 counter_name(engine, index)));
+    count_doubt[engine][index][doubt_count[engine][index]] = offset;
+    doubt_count[engine][index]++;
+  endfunction
+
+  // Note a clear by a write from start_cycle to end_cycle. A status beat of the engine accepted in between may be
+  // counted or not. A write that an APB reset cut may also have left the counter counting.
+  function automatic void note_clear(int engine, int index, longint start_cycle, longint end_cycle, bit maybe_kept);
+    logic [31:0] counted;
+    logic [31:0] open_add;
+    logic [31:0] total;
+    logic [31:0] kept [MAX_DOUBTS];
+    int kept_count;
+    int write_count;
+    counted = 0;
+    open_add = 0;
+    write_count = 0;
+    for (int i = status_beats.size() - 1; i >= 0 && status_beats[i].cycle >= start_cycle; i--) begin
+      if (status_beats[i].engine != engine) continue;
+      if (status_beats[i].cycle > end_cycle) begin
+        counted += status_beats[i].add[index];
+      end else begin
+        open_add += status_beats[i].add[index];
+        write_count++;
+      end
+    end
+    if (write_count > 1) fatal($sformatf("%0d status beats of engine %0d during one write", write_count, engine));
+    total = expect_count(engine, index);
+    kept_count = maybe_kept ? doubt_count[engine][index] : 0;
+    for (int d = 0; d < kept_count; d++) kept[d] = total + count_doubt[engine][index][d] - counted;
+    set_expect_count(engine, index, counted);
+    count_doubt[engine][index][0] = 0;
+    doubt_count[engine][index] = 1;
+    if (write_count > 0) add_doubt(engine, index, open_add);
+    for (int d = 0; d < kept_count; d++) add_doubt(engine, index, kept[d]);
+  endfunction
+
+  // Clear a counter from the current falling APB edge, with data that must not matter
+  task automatic clear_counter(int engine, int index);
+    logic [31:0] rdata;
+    bit slverr;
+    bit aborted;
+    apb_transfer(1'b1, counter_address(engine, index), $urandom, rdata, slverr, aborted);
+    if (aborted || slverr || rdata != 0)
+      fail($sformatf("clear of %s: aborted %0b, PSLVERR %0b, read data %h", counter_name(engine, index), aborted, slverr, rdata));
+    note_clear(engine, index, apb_start_cycle, apb_end_cycle, 1'b0);
+  endtask
+
+  // Read a counter against the values left open. A status beat shows from the fourth cycle after it, so one accepted
+  // shortly before or during the read may show or not. The values that the read rules out are dropped.
+  task automatic check_count(int engine, int index, string what, output logic [31:0] value);
+    bit slverr;
+    logic [31:0] unseen;
+    logic [31:0] maybe;
+    logic [31:0] base;
+    logic [31:0] matched [MAX_DOUBTS];
+    int matched_count;
+    string allowed;
+    apb_read(counter_address(engine, index), value, slverr);
+    unseen = 0;
+    maybe = 0;
+    for (int i = status_beats.size() - 1; i >= 0 && status_beats[i].cycle + 4 > apb_start_cycle; i--) begin
+      if (status_beats[i].engine != engine) continue;
+      if (status_beats[i].cycle + 4 > apb_end_cycle) unseen += status_beats[i].add[index];
+      else maybe += status_beats[i].add[index];
+    end
+    base = expect_count(engine, index) - unseen;
+    matched_count = 0;
+    allowed = "";
+    for (int d = 0; d < doubt_count[engine][index]; d++) begin
+      allowed = {allowed, $sformatf(" %h", base + count_doubt[engine][index][d])};
+      if (maybe != 0) allowed = {allowed, $sformatf(" %h", base - maybe + count_doubt[engine][index][d])};
+      if (value == base + count_doubt[engine][index][d] || value == base - maybe + count_doubt[engine][index][d]) begin
+        matched[matched_count] = count_doubt[engine][index][d];
+        matched_count++;
+      end
+    end
+    if (slverr || matched_count == 0) begin
+      fail($sformatf("%s: %s read %h (PSLVERR %0b), expected one of%s", what, counter_name(engine, index), value, slverr,
+                     allowed));
+      return;
+    end
+    for (int d = 0; d < matched_count; d++) count_doubt[engine][index][d] = matched[d];
+    doubt_count[engine][index] = matched_count;
+  endtask
+
+  task automatic check_all_counts(string what);
+    logic [31:0] value;
+    for (int e = 0; e < ENGINES; e++)
+      for (int index = 0; index < 4; index++) check_count(e, index, what, value);
+    $display("cycle %0d: %s: all 32 counters agree", cycle, what);
+  endtask
+
   // Input driver
 
   function automatic void queue_range(int slot, int first, int count);
@@ -835,6 +995,16 @@
     expect_failures[engine] += status[24] ? 0 : 1;
     expect_crc_errors[engine] += status[25] ? 1 : 0;
     expect_iterations[engine] += iterations;
+    begin
+      status_beat_t beat;
+      beat.cycle = cycle;
+      beat.engine = engine;
+      beat.add[0] = 1;
+      beat.add[1] = status[24] ? 0 : 1;
+      beat.add[2] = status[25] ? 1 : 0;
+      beat.add[3] = iterations;
+      status_beats.push_back(beat);
+    end
     iteration_sum += iterations;
     if (iterations > iteration_peak) iteration_peak = iterations;
     $display("cycle %0d: tag %h codeword %0d of %s (sent %0d) from engine %0d: %0d iterations, zero %0b, crc error %0b, framing %0b",
@@ -919,6 +1089,7 @@
       0: m_axis_tready <= 1'b1;
       1: m_axis_tready <= $urandom_range(0, 99) >= ready_low_percent;
       3: m_axis_tready <= 1'b0;
+      4: ;
       default: begin
         burst_count = burst_count + 1;
         if (burst_count >= burst_low + burst_high) burst_count = 0;
@@ -927,6 +1098,17 @@
     endcase
   end
 
+  // Hold every status beat until the cycle that the bench sets, and take data beats at once (ready_mode 4). The
+  // ready is driven at the falling edge, so that a beat released for cycle n is accepted at cycle n.
+  longint status_release = 64'h7FFFFFFFFFFFFFFF;
+  always @(negedge core_clk) begin
+    if (ready_mode == 4) m_axis_tready = !(m_axis_tvalid && m_axis_tlast) || cycle >= status_release;
+  end
+
+  always @(posedge core_clk) begin
+    if (m_axis_tvalid && m_axis_tready && m_axis_tlast) status_release <= 64'h7FFFFFFFFFFFFFFF;
+  end
+
   // Watchdog
   longint cycle_limit = 4000000;
   always @(posedge core_clk) begin
@@ -1647,12 +1829,341 @@
     $display("zero_groups: %0d codewords on engines %b", sent.size(), reached);
   endtask
 
+  // Counter clears
+
+  localparam real SWEEP_WIDTH = 0.3;
+  localparam int PHASE_WAITS = 12;
+  localparam int CORE_RESET_STEP = 14;
+  int sweep_points = 0;
+
+  // Pick CODEWORDS or CRC_ERRORS, whichever surely holds more, since short codewords count on both
+  function automatic int fullest_index(int engine);
+    return least_count(engine, 2) > least_count(engine, 0) ? 2 : 0;
+  endfunction
+
+  function automatic int fullest_engine();
+    int best;
+    best = 0;
+    for (int e = 1; e < ENGINES; e++)
+      if (least_count(e, fullest_index(e)) > least_count(best, fullest_index(best))) best = e;
+    return best;
+  endfunction
+
+  // Keep short codewords waiting at the input
+  function automatic void queue_short(int count);
+    while (jobs.size() < count) queue_one(1, $urandom_range(0, set_codewords[1] - 1));
+  endfunction
+
+  // Give every counter a count. Zero_groups codewords, which fail after their one iteration, take the eight engines
+  // while the output is held. As the collector then frees the engines in turn, each takes a short codeword, which
+  // counts a CRC error.
+  task automatic fill_counters();
+    int target;
+    ready_mode = 3;
+    target = sent.size() + ENGINES;
+    queue_range(0, 0, ENGINES);
+    for (int k = 0; k < ENGINES; k++) queue_one(1, k);
+    wait_sent(target);
+    ready_mode = 0;
+    wait_drained();
+    for (int e = 0; e < ENGINES; e++)
+      for (int index = 0; index < 4; index++)
+        if (least_count(e, index) == 0) fail($sformatf("the fill left %s at 0", counter_name(e, index)));
+    $display("cycle %0d: every counter holds a count", cycle);
+  endtask
+
+  // Clear each counter once while short codewords complete, and read it back at once. The first pass clears the
+  // counters whose engine and index bits hold an even number of ones, so that every counter one address bit away still
+  // holds its count at the check of all 32 that follows.
+  task automatic clear_each_counter();
+    bit [31:0] chosen;
+    logic [31:0] value;
+    for (int pass = 0; pass < 2; pass++) begin
+      ready_mode = 1;
+      ready_low_percent = 30;
+      queue_short(12);
+      chosen = '0;
+      for (int e = 0; e < ENGINES; e++)
+        for (int index = 0; index < 4; index++)
+          if ($countones({3'(e), 2'(index)}) % 2 == pass) begin
+            apb_align();
+            clear_counter(e, index);
+            check_count(e, index, "read back after its clear", value);
+          end else if (index % 2 == 0) begin
+            chosen[4 * e + index] = 1'b1;
+          end
+
+      // Check the counters of the other pass, the ones that short codewords count on after the second
+      if (pass == 0) check_counts_apart("half of the counters cleared", '1);
+      else check_counts_apart("every counter cleared", chosen);
+    end
+    ready_mode = 0;
+  endtask
+
+  function automatic bit may_hold(int engine, int index, logic [31:0] value);
+    for (int d = 0; d < doubt_count[engine][index]; d++)
+      if (expect_count(engine, index) + count_doubt[engine][index][d] == value) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Read the chosen counters, each while the last update came from an engine that counts another value there, so that
+  // a counter register that takes any update shows. Status beats are held and released one at a time for this.
+  localparam int APART_RELEASES = 6;
+
+  task automatic check_counts_apart(string what, bit [31:0] chosen);
+    int engine;
+    int checked_before;
+    int releases;
+    int apart;
+    int left;
+    logic [31:0] value;
+    longint since;
+    ready_mode = 4;
+    releases = 0;
+    apart = 0;
+    while (chosen != 0 && releases < APART_RELEASES) begin
+      queue_short(2);
+      wait_held_status(engine);
+      checked_before = packets_checked;
+      status_release = cycle;
+      since = cycle;
+      while (packets_checked == checked_before) begin
+        @(posedge core_clk);
+        if (cycle - since > longint'(IDLE_LIMIT)) fatal("the released status beat was not taken");
+      end
+      repeat (4) @(posedge core_clk);
+      releases++;
+      for (int e = 0; e < ENGINES; e++)
+        for (int index = 0; index < 4; index++)
+          if (chosen[4 * e + index] && e != engine && doubt_count[engine][index] == 1 &&
+              !may_hold(e, index, expect_count(engine, index) + count_doubt[engine][index][0])) begin
+            check_count(e, index, what, value);
+            chosen[4 * e + index] = 1'b0;
+            apart++;
+          end
+    end
+
+    // Read the rest as they stand
+    left = $countones(chosen);
+    for (int e = 0; e < ENGINES; e++)
+      for (int index = 0; index < 4; index++)
+        if (chosen[4 * e + index]) check_count(e, index, what, value);
+    $display("cycle %0d: %s: %0d counters read, %0d of them after an update of another value, %0d status beats", cycle, what,
+             apart + left, apart, releases);
+  endtask
+
+  // Wait for a status beat held on m_axis, and give its engine
+  task automatic wait_held_status(output int engine);
+    longint since;
+    since = cycle;
+    while (!(m_axis_tvalid && m_axis_tlast)) begin
+      @(posedge core_clk);
+      if (cycle - since > longint'(IDLE_LIMIT)) fatal("no status beat reached m_axis");
+    end
+    engine = int'(m_axis_tdata[18:16]);
+  endtask
+
+  // Time of the last rising core edge, for the phase of a falling APB edge
+  realtime core_rise_time = 0;
+  always @(posedge core_clk) core_rise_time = $realtime;
+
+  // Clear a counter of the held beat's engine or of another, and release the beat so that its edge falls from
+  // low_delay to high_delay core cycles after the write starts. The write waits for a falling APB edge whose phase
+  // allows that, and delay gives the release as made. Counted is true when the counter read back holds the beat.
+  task automatic clear_against_status(bit same_engine, real low_delay, real high_delay, output real delay, output bit counted);
+    int beat_engine;
+    int engine;
+    int index;
+    int checked_before;
+    int offset;
+    int waits;
+    real phase;
+    logic [31:0] value;
+    longint since;
+    queue_short(2);
+    wait_held_status(beat_engine);
+    engine = same_engine ? beat_engine : (beat_engine + 1 + sweep_points % (ENGINES - 1)) % ENGINES;
+    index = fullest_index(engine);
+    checked_before = packets_checked;
+
+    // Skip the phases next to a core edge, where the cycle count and the edge time could disagree
+    apb_align();
+    waits = 0;
+    forever begin
+      phase = ($realtime - core_rise_time) / core_period_ns;
+      offset = int'($ceil(low_delay - 1.0 + phase));
+      delay = real'(offset) + 1.0 - phase;
+      if (phase > 0.02 && phase < 0.98 && delay < high_delay) break;
+      waits++;
+      if (waits > PHASE_WAITS) fatal($sformatf("no falling APB edge puts a status beat from %0.2f to %0.2f cycles into a clear",
+                                               low_delay, high_delay));
+      @(negedge apb_clk);
+    end
+    status_release = cycle + longint'(offset);
+    clear_counter(engine, index);
+    since = cycle;
+    while (packets_checked == checked_before) begin
+      @(posedge core_clk);
+      if (cycle - since > longint'(IDLE_LIMIT)) fatal("the released status beat was not taken");
+    end
+    repeat (4) @(posedge core_clk);
+    check_count(engine, index, $sformatf("status beat %0.2f cycles into the clear", delay), value);
+    counted = value != 0;
+    if (!same_engine) check_count(beat_engine, index, $sformatf("status beat %0.2f cycles into a clear of engine %0d", delay,
+                                                               engine), value);
+    sweep_points++;
+  endtask
+
+  // Find the delay from which a status beat released during a clear of its own counter counts, to within
+  // SWEEP_WIDTH, then place one beat in each of the seven core cycles around it, against a clear of its own engine
+  // and of another. Below that delay the beat's event reads the counter before the clear holds it at zero.
+  task automatic sweep_clears();
+    real low;
+    real high;
+    real quarter;
+    real delay;
+    int steps;
+    int counted_points;
+    bit counted;
+    ready_mode = 4;
+    apb_align();
+    clear_counter(0, 1);
+    low = 0.0;
+    high = real'(apb_end_cycle - apb_start_cycle) + 2.0;
+    steps = 0;
+    while (high - low > SWEEP_WIDTH) begin
+      quarter = (high - low) / 4.0;
+      clear_against_status(1'b1, low + quarter, high - quarter, delay, counted);
+      if (counted) high = delay;
+      else low = delay;
+      steps++;
+    end
+    $display("cycle %0d: status beats count from between %0.2f and %0.2f cycles into a clear, found in %0d clears", cycle,
+             low, high, steps);
+    for (int same = 1; same >= 0; same--) begin
+      counted_points = 0;
+      for (int step = -3; step <= 3; step++) begin
+        clear_against_status(same == 1, high + real'(step) - 1.0, low + real'(step), delay, counted);
+        if (counted) counted_points++;
+      end
+      if (same == 1)
+        $display("cycle %0d: a status beat in each of the seven cycles around that point against a clear of its engine, %0d counted",
+                 cycle, counted_points);
+      else
+        $display("cycle %0d: a status beat in each of the seven cycles around that point against a clear of another engine",
+                 cycle);
+    end
+    ready_mode = 0;
+  endtask
+
+  // APB reset at its minimum length in each APB cycle of a clear, each read back at once, then a clear in the first
+  // APB cycle after an APB reset
+  task automatic clear_apb_resets();
+    int length;
+    int engine;
+    int index;
+    logic [31:0] rdata;
+    logic [31:0] value;
+    bit slverr;
+    bit aborted;
+    longint start;
+    longint reset_end;
+    apb_align();
+    clear_counter(fullest_engine(), 1);
+    length = $rtoi(real'(apb_end_cycle - apb_start_cycle) * core_period_ns / apb_period_ns + 0.5);
+    for (int offset = 0; offset <= length + 1; offset++) begin
+      queue_short(1);
+      engine = fullest_engine();
+      index = fullest_index(engine);
+      apb_align();
+      start = cycle;
+      reset_end = -1;
+      fork
+        apb_transfer(1'b1, counter_address(engine, index), $urandom, rdata, slverr, aborted);
+        begin
+          repeat (offset) @(negedge apb_clk);
+          apb_reset_now(APB_RESET_CYCLES);
+          reset_end = cycle;
+        end
+      join
+      if (aborted) begin
+        note_clear(engine, index, start, reset_end, 1'b1);
+      end else begin
+        if (slverr || rdata != 0) fail($sformatf("clear of %s before an APB reset: PSLVERR %0b, read data %h",
+                                                 counter_name(engine, index), slverr, rdata));
+        note_clear(engine, index, start, apb_end_cycle, 1'b0);
+      end
+      check_count(engine, index, $sformatf("APB reset %0d cycles into its clear", offset), value);
+    end
+
+    engine = fullest_engine();
+    index = fullest_index(engine);
+    apb_reset(APB_RESET_CYCLES);
+    clear_counter(engine, index);
+    check_count(engine, index, "clear in the first cycle after an APB reset", value);
+    $display("cycle %0d: APB resets stepped through %0d cycles of a clear", cycle, length + 2);
+  endtask
+
+  // Clear in the first APB cycle after a core reset, then a core reset at its minimum length stepped through a clear.
+  // The reset clears every counter, and no status beat can follow it before the write completes.
+  task automatic clear_core_resets();
+    int write_length;
+    int steps;
+    logic [31:0] value;
+    wait_drained();
+    core_reset(CORE_RESET_CYCLES);
+    @(negedge apb_clk);
+    clear_counter(5, 3);
+    write_length = int'(apb_end_cycle - apb_start_cycle);
+    check_count(5, 3, "clear in the first cycle after a core reset", value);
+    steps = 0;
+    for (int offset = 0; offset <= write_length + 2; offset += CORE_RESET_STEP) begin
+      int engine;
+      int index;
+      engine = steps % ENGINES;
+      index = steps % 4;
+      apb_align();
+      fork
+        clear_counter(engine, index);
+        begin
+          repeat (offset) @(negedge core_clk);
+          core_reset_now(CORE_RESET_CYCLES);
+        end
+      join
+      check_count(engine, index, $sformatf("core reset %0d cycles into its clear", offset), value);
+      steps++;
+    end
+    $display("cycle %0d: core resets stepped through %0d cycles of a clear", cycle, write_length + 3);
+  endtask
+
+  // Clears of every counter, against status beats, and with resets
+  task automatic test_counter_clear();
+    logic [31:0] value;
+    read_set(0, "zero_groups");
+    read_set(1, "short");
+    start_resets(100, 8);
+    check_idle_state("after reset");
+    write_ok(ADDR_MAX_ITER, set_max_iter[0]);
+    fill_counters();
+    clear_each_counter();
+    sweep_clears();
+    clear_apb_resets();
+    clear_core_resets();
+
+    // Count again from zero
+    queue_one(1, 0);
+    wait_drained();
+    for (int index = 0; index < 4; index++) check_count(0, index, "end of run", value);
+    $display("counter clears: %0d sweep points, %0d core resets, %0d APB resets", sweep_points, core_resets, apb_resets);
+  endtask
+
   // Error responses and their lack of effect
   task automatic test_apb_errors();
     logic [31:0] value;
     bit slverr;
     logic [11:0] unmapped [$];
     logic [11:0] read_only [$];
+    logic [11:0] cleared [$];
     logic [31:0] values [$];
     read_set(0, "basic");
     start_resets(100, 8);
@@ -1680,7 +2191,7 @@
     expect_read(ADDR_MAX_ITER, 20, "max_iter after refused writes");
 
     // Writes to read-only registers
-    read_only = '{ADDR_ID, ADDR_BUSY, 12'h100, 12'h104, 12'h108, 12'h13C, 12'h17C};
+    read_only = '{ADDR_ID, ADDR_BUSY};
     foreach (read_only[i]) begin
       apb_write(read_only[i], 32'h5A5A0001, slverr);
       if (!slverr) fail($sformatf("write to read-only %h accepted", read_only[i]));
@@ -1700,6 +2211,21 @@
     wait_drained();
     if (done_order.size() != 4 || done_order[0] != 3 || sent[3].engine != 3)
       fail($sformatf("codewords completed in the order %p, so engine 3 was not left alone first", done_order));
+
+    // Counter writes complete without PSLVERR, read 0 and clear their counter alone, whatever the data
+    cleared = '{12'h100, 12'h11C, 12'h12C, 12'h130, 12'h17C};
+    values = '{32'h5A5A0001, 32'h0, 32'hFFFFFFFF, 32'h00000004, 32'h5A5A0001};
+    foreach (cleared[i]) begin
+      logic [31:0] rdata;
+      bit aborted;
+      apb_transfer(1'b1, cleared[i], values[i], rdata, slverr, aborted);
+      if (aborted || slverr || rdata != 0) fail($sformatf("write of %h to counter %h gave PSLVERR %0b, read data %h", values[i],
+                                                          cleared[i], slverr, rdata));
+      expect_read(cleared[i], 0, "counter after its write");
+      set_expect_count(int'(cleared[i][6:4]), int'(cleared[i][3:2]), 0);
+    end
+    expect_read(12'h10C, expect_iterations[0], "ITERATIONS of engine 0 after CODEWORDS was cleared");
+    expect_read(12'h120, expect_codewords[2], "CODEWORDS of engine 2 after ITERATIONS of engine 1 was cleared");
     values = '{1, 7, 5, 3};
     foreach (values[i]) begin
       write_ok(ADDR_THRESHOLD, values[i]);
@@ -1711,14 +2237,15 @@
       expect_read(ADDR_MAX_ITER, values[i], "max_iter in range");
     end
 
-    // No effect on any state, the counters written above included
+    // No effect on any state, and the counters as cleared above
     check_config(3, 20, "after refused accesses");
     expect_read(ADDR_ID, ID_VALUE, "ID after refused accesses");
     check_codeword_counters("after refused accesses");
     expect_read(12'h104, expect_failures[0], "FAILURES of engine 0 after refused writes");
     expect_read(12'h108, expect_crc_errors[0], "CRC_ERRORS of engine 0 after refused writes");
+    expect_read(12'h10C, expect_iterations[0], "ITERATIONS of engine 0 after refused writes");
+    expect_read(12'h12C, expect_iterations[2], "ITERATIONS of engine 2 after its clear");
     expect_read(12'h13C, expect_iterations[3], "ITERATIONS of engine 3 after refused writes");
-    expect_read(12'h17C, expect_iterations[7], "ITERATIONS of engine 7 after refused writes");
     expect_read(ADDR_BUSY, 0, "end of run");
 
     // Accesses back to back with the core clock slower than the APB clock, so that each waits for the acknowledge of
@@ -1761,6 +2288,7 @@
       "reset_step": test_reset_step();
       "apb_errors": test_apb_errors();
       "zero_groups": test_zero_groups();
+      "counter_clear": test_counter_clear();
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
 
