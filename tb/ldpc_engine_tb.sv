// Engine testbench
`timescale 1ns/1ps

module ldpc_engine_tb;

  localparam int MAX_CODEWORDS = 64;
  localparam int MAX_LINES = MAX_CODEWORDS * 440;
  localparam int WORD_BEATS = 432;
  localparam int RESULT_BEATS = 192;
  localparam int RESET_CYCLES = 72;
  localparam int IDLE_LIMIT = 24000;
  localparam int RESHAPE_HOLD = 8;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic load_valid = 1'b0;
  logic load_last = 1'b0;
  logic [239:0] load_data = '0;
  logic [15:0] load_tag = '0;
  logic load_framing = 1'b0;
  logic load_ready;
  logic [2:0] cfg_threshold = 3'd3;
  logic [4:0] cfg_max_iter = 5'd20;
  logic result_valid;
  logic result_last;
  logic [95:0] result_data;
  logic result_ready = 1'b0;
  logic [15:0] status_tag;
  logic [4:0] status_iterations;
  logic status_syndrome_zero;
  logic status_framing;

  ldpc_engine dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .load_valid           (load_valid),
    .load_last            (load_last),
    .load_data            (load_data),
    .load_tag             (load_tag),
    .load_framing         (load_framing),
    .load_ready           (load_ready),
    .cfg_threshold        (cfg_threshold),
    .cfg_max_iter         (cfg_max_iter),
    .result_valid         (result_valid),
    .result_last          (result_last),
    .result_data          (result_data),
    .result_ready         (result_ready),
    .status_tag           (status_tag),
    .status_iterations    (status_iterations),
    .status_syndrome_zero (status_syndrome_zero),
    .status_framing       (status_framing)
  );

  // Case files
  logic [279:0] stream_in [MAX_LINES];
  logic [95:0] engine_result [MAX_CODEWORDS * RESULT_BEATS];
  logic [31:0] engine_status [MAX_CODEWORDS];
  logic [15:0] config_word [1];
  logic [31:0] count_word [2];
  int codeword_count = 0;
  int line_count = 0;
  int codeword_start [MAX_CODEWORDS];
  int codeword_lines [MAX_CODEWORDS];

  // Run options
  string set_name = "basic";
  int seed = 1;
  bit random_ready = 1'b0;
  bit load_gaps = 1'b0;
  bit drop_last = 1'b0;
  bit reset_mid = 1'b0;
  bit reshape_records = 1'b0;
  int passes = 1;

  // Shared state
  longint cycle = 0;
  bit checking = 1'b0;
  int errors = 0;
  longint last_progress = 0;
  int expect_queue [$];
  int results_done = 0;
  int loads_done = 0;
  int first_beat_cycles [$];
  int ready_drop_worst = 0;
  int busy_codewords = 0;
  longint cycle_limit = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // Clock from the period plusarg
  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) core_clk = 1'b1;
      #(high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Load the case set
  task automatic read_set();
    string folder;
    folder = {"tests/cases/", set_name, "/"};
    $readmemh({folder, "count.hex"}, count_word);
    codeword_count = int'(count_word[0]);
    line_count = int'(count_word[1]);
    if (codeword_count < 1 || codeword_count > MAX_CODEWORDS || line_count < 1 || line_count > MAX_LINES) begin
      $display("BENCH FAIL: count.hex of %s gives %0d codewords and %0d beats", set_name, codeword_count, line_count);
      $finish;
    end
    engine_result[codeword_count * RESULT_BEATS - 1] = '1;
    engine_status[codeword_count - 1] = '1;
    $readmemh({folder, "stream_in.hex"}, stream_in, 0, line_count - 1);
    $readmemh({folder, "engine_result.hex"}, engine_result, 0, codeword_count * RESULT_BEATS - 1);
    $readmemh({folder, "engine_status.hex"}, engine_status, 0, codeword_count - 1);
    if (&engine_result[codeword_count * RESULT_BEATS - 1] || &engine_status[codeword_count - 1]) begin
      $display("BENCH FAIL: %s: engine_result.hex or engine_status.hex is shorter than count.hex says", set_name);
      $finish;
    end
    $readmemh({folder, "config.hex"}, config_word);

    // Split the stream at tlast
    begin
      int cw;
      int start;
      cw = 0;
      start = 0;
      for (int line = 0; line < line_count; line++) begin
        if (stream_in[line][256]) begin
          if (cw < MAX_CODEWORDS) begin
            codeword_start[cw] = start;
            codeword_lines[cw] = line - start + 1;
          end
          cw++;
          start = line + 1;
        end
      end
      if (cw != codeword_count || start != line_count) begin
        $display("BENCH FAIL: %s stream_in.hex holds %0d codewords ending at line %0d, count.hex says %0d and %0d",
                 set_name, cw, start, codeword_count, line_count);
        $finish;
      end
    end
    $display("set %s: %0d codewords, %0d beats, threshold %0d, max_iter %0d", set_name, codeword_count, line_count,
             config_word[0][15:8], config_word[0][7:0]);
  endtask

  // Apply the engine reset; inputs change on the falling edge
  task automatic apply_reset(int length);
    @(negedge core_clk);
    checking = 1'b0;
    core_rst_n = 1'b0;
    load_valid = 1'b0;
    load_last = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    expect_queue.delete();
    first_beat_cycles.delete();
    busy_codewords = 0;
    @(posedge core_clk);
    checking = 1'b1;
    last_progress = cycle;
  endtask

  // Drive one codeword as the dispatcher would
  task automatic load_codeword(int cw, output bit aborted);
    int lines;
    int beats;
    bit framing;
    logic [279:0] line;
    aborted = 1'b0;
    lines = codeword_lines[cw];
    beats = lines > WORD_BEATS ? WORD_BEATS : lines;
    framing = lines != WORD_BEATS;

    // Wait for an idle engine
    do begin
      @(posedge core_clk);
      if (!core_rst_n) begin
        aborted = 1'b1;
        return;
      end
    end while (!load_ready);

    // Reshape the records of this load in the memory model
    if (reshape_records) begin
      @(negedge core_clk);
      fakeram_backdoor::reshape = 1'b1;
    end

    for (int beat = 0; beat < beats; beat++) begin
      while (load_gaps && $urandom_range(0, 5) == 0) begin
        @(negedge core_clk);
        load_valid = 1'b0;
        load_last = 1'($urandom_range(0, 1));
        load_data = 240'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
        @(posedge core_clk);
      end
      line = stream_in[codeword_start[cw] + beat];
      @(negedge core_clk);
      load_valid = 1'b1;
      load_data = line[239:0];
      load_last = beat == beats - 1 && !(drop_last && !framing && cw % 2 == 0);
      load_framing = beat == beats - 1 ? framing : 1'($urandom_range(0, 1));
      load_tag = beat == 0 ? line[279:264] : 16'($urandom);
      cfg_threshold = beat == 0 ? config_word[0][10:8] : 3'($urandom);
      cfg_max_iter = beat == 0 ? config_word[0][4:0] : 5'($urandom);
      @(posedge core_clk);
      if (!core_rst_n) begin
        aborted = 1'b1;
        @(negedge core_clk);
        load_valid = 1'b0;
        load_last = 1'b0;
        return;
      end
      last_progress = cycle;
      if (beat == 0) begin
        expect_queue.push_back(cw);
        first_beat_cycles.push_back(int'(cycle));
      end
    end
    @(negedge core_clk);
    load_valid = 1'b0;
    load_last = 1'b0;
    load_framing = 1'($urandom_range(0, 1));
    loads_done++;

    // Stop reshaping between the last load write and the first write-back. These land within two and fifteen
    // cycles after this point, and the memory model fails the run if the reshaped writes are not exactly the load's.
    if (reshape_records) begin
      repeat (RESHAPE_HOLD) @(negedge core_clk);
      fakeram_backdoor::reshape = 1'b0;
    end
  endtask

  // Check that load_ready falls within two cycles of a first beat
  always @(posedge core_clk) begin
    if (checking && first_beat_cycles.size() > 0) begin
      int age;
      age = int'(cycle) - first_beat_cycles[0];
      if (age >= 1 && !load_ready && age - 1 > ready_drop_worst) ready_drop_worst = age - 1;
      if (age >= 1 && !load_ready) begin
        void'(first_beat_cycles.pop_front());
        busy_codewords++;
      end
      else if (age >= 3) begin
        fail($sformatf("load_ready still high %0d cycles after the first load beat", age - 1));
        void'(first_beat_cycles.pop_front());
      end
    end
  end

  // No new codeword before the last result beat is taken
  always @(posedge core_clk) begin
    if (checking && core_rst_n && busy_codewords > 0 && load_ready)
      fail("load_ready high before the last result beat was accepted");
  end

  // Result backpressure
  always @(posedge core_clk) begin
    if (!random_ready) result_ready <= 1'b1;
    else result_ready <= $urandom_range(0, 99) < 60;
  end

  // Result monitor
  logic held_valid = 1'b0;
  logic held_last = 1'b0;
  logic [95:0] held_data = '0;
  bit in_packet = 1'b0;
  int packet_codeword = 0;
  int packet_beat = 0;
  logic [15:0] packet_tag = '0;
  logic [4:0] packet_iterations = '0;
  logic packet_zero = 1'b0;
  logic packet_framing = 1'b0;

  always @(posedge core_clk) begin
    if (!checking || !core_rst_n) begin
      held_valid <= 1'b0;
      in_packet = 1'b0;
    end else begin

      // Hold while stalled
      if (held_valid && !(result_valid && result_data == held_data && result_last == held_last))
        fail($sformatf("result changed while stalled: valid %0b last %0b data %h, held last %0b data %h",
                       result_valid, result_last, result_data, held_last, held_data));
      held_valid <= result_valid && !result_ready;
      held_data <= result_data;
      held_last <= result_last;

      // Status of a new result
      if (result_valid && !in_packet) begin
        logic [31:0] expected;
        if (expect_queue.size() == 0) begin
          fail("result_valid with no codeword loaded");
        end else begin
          packet_codeword = expect_queue[0];
          expected = engine_status[packet_codeword];
          packet_beat = 0;
          in_packet = 1'b1;
          packet_tag = status_tag;
          packet_iterations = status_iterations;
          packet_zero = status_syndrome_zero;
          packet_framing = status_framing;
          if (status_tag != expected[23:8] || status_framing != expected[6] || status_syndrome_zero != expected[5] ||
              status_iterations != expected[4:0])
            fail($sformatf("codeword %0d status: tag %h framing %0b zero %0b iterations %0d, expected tag %h framing %0b zero %0b iterations %0d",
                           packet_codeword, status_tag, status_framing, status_syndrome_zero, status_iterations,
                           expected[23:8], expected[6], expected[5], expected[4:0]));
          else
            $display("cycle %0d: codeword %0d tag %h result starts, %0d iterations, zero %0b, framing %0b", cycle,
                     packet_codeword, status_tag, status_iterations, status_syndrome_zero, status_framing);
        end
      end

      // Status held through the result
      if (in_packet && (status_tag != packet_tag || status_iterations != packet_iterations ||
                        status_syndrome_zero != packet_zero || status_framing != packet_framing))
        fail($sformatf("codeword %0d status changed at result beat %0d", packet_codeword, packet_beat));

      // Result beats
      if (result_valid && result_ready && in_packet) begin
        logic [95:0] expected;
        expected = engine_result[packet_codeword * RESULT_BEATS + packet_beat];
        if (result_data != expected)
          fail($sformatf("codeword %0d tag %h beat %0d: got %h expected %h", packet_codeword, packet_tag, packet_beat,
                         result_data, expected));
        if (result_last != (packet_beat == RESULT_BEATS - 1))
          fail($sformatf("codeword %0d beat %0d: result_last %0b", packet_codeword, packet_beat, result_last));
        last_progress = cycle;
        packet_beat++;
        if (result_last || packet_beat == RESULT_BEATS) begin
          in_packet = 1'b0;
          if (busy_codewords > 0) busy_codewords--;
          void'(expect_queue.pop_front());
          results_done++;
        end
      end
    end
  end

  // Outputs low during reset, once it has reached the engine's logic
  int reset_age = 0;
  always @(posedge core_clk) begin
    if (core_rst_n) reset_age <= 0;
    else reset_age <= reset_age + 1;
    if (!core_rst_n && reset_age >= 3 && started && (load_ready || result_valid))
      fail($sformatf("load_ready %0b result_valid %0b %0d cycles into reset", load_ready, result_valid, reset_age));
  end

  // Watchdog
  bit started = 1'b0;
  always @(posedge core_clk) begin
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: run longer than %0d cycles", cycle_limit);
      $finish;
    end
    if (checking && cycle - last_progress > longint'(IDLE_LIMIT)) begin
      $display("BENCH FAIL: no load or result beat for %0d cycles (%0d results of %0d codewords)", IDLE_LIMIT,
               results_done, codeword_count * passes);
      $finish;
    end
  end

  // Wait for every result of the codewords sent
  task automatic drain(int target);
    while (results_done < target) @(posedge core_clk);
    repeat (8) @(posedge core_clk);
    if (result_valid) fail("result_valid with nothing left to unload");
  endtask

  // Reset in mid load, mid decode and mid unload of the longest codeword
  task automatic reset_in_flight();
    bit aborted;
    int wait_cycles;
    int longest;
    longest = 0;
    for (int cw = 0; cw < codeword_count; cw++)
      if (engine_status[cw][4:0] > engine_status[longest][4:0]) longest = cw;

    // Mid load
    fork
      load_codeword(longest, aborted);
      begin
        repeat ($urandom_range(20, 400)) @(posedge core_clk);
        $display("cycle %0d: reset in mid load", cycle);
        apply_reset(RESET_CYCLES);
      end
    join
    @(negedge core_clk);
    load_valid = 1'b0;
    repeat (4) @(posedge core_clk);
    if (!load_ready) fail("load_ready low after the reset");
    if (result_valid) fail("result_valid high after the reset");

    // Mid decode
    load_codeword(longest, aborted);
    wait_cycles = $urandom_range(50, 288 * int'(engine_status[longest][4:0]));
    $display("cycle %0d: reset %0d cycles after the load of codeword %0d", cycle, wait_cycles, longest);
    repeat (wait_cycles) @(posedge core_clk);
    if (result_valid) fail("result before the decode could end");
    apply_reset(RESET_CYCLES);
    repeat (4) @(posedge core_clk);
    if (!load_ready) fail("load_ready low after the reset");
    if (result_valid) fail("result_valid high after the reset");

    // Mid unload
    load_codeword(0, aborted);
    while (!(result_valid && in_packet && packet_beat >= 40)) @(posedge core_clk);
    $display("cycle %0d: reset at result beat %0d", cycle, packet_beat);
    apply_reset(RESET_CYCLES);
    repeat (4) @(posedge core_clk);
    if (!load_ready) fail("load_ready low after the reset");
    if (result_valid) fail("result_valid high after the reset");
    results_done = 0;
  endtask

  // Main sequence
  initial begin
    bit aborted;
    void'($value$plusargs("set=%s", set_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("passes=%d", passes));
    random_ready = $test$plusargs("ready=random");
    load_gaps = $test$plusargs("gaps");
    drop_last = $test$plusargs("nolast");
    reset_mid = $test$plusargs("reset_mid");
    reshape_records = $test$plusargs("reshape");
    if (reshape_records && reset_mid) begin
      $display("BENCH FAIL: +reshape needs whole loads, so it cannot go with +reset_mid");
      $finish;
    end
    void'($urandom(seed));
    read_set();
    cycle_limit = 200000;
    for (int cw = 0; cw < codeword_count; cw++)
      cycle_limit += longint'(passes) * (3000 + 288 * longint'(engine_status[cw][4:0])) * (random_ready ? 2 : 1);
    started = 1'b1;

    apply_reset(RESET_CYCLES);
    if (reset_mid) reset_in_flight();

    for (int pass = 0; pass < passes; pass++) begin
      for (int cw = 0; cw < codeword_count; cw++) begin
        load_codeword(cw, aborted);
        if (aborted) fail("load aborted");
      end
    end
    drain(codeword_count * passes);

    $display("load_ready fell at most %0d cycles after a first beat", ready_drop_worst);
    $display("%0d codewords loaded, %0d results checked, %0d errors", loads_done, results_done, errors);
    if (errors == 0 && results_done == codeword_count * passes) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
