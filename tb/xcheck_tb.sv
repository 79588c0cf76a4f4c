// Unknown outputs after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 72;
  localparam real CORE_RESET_NS = 50.0;
  localparam int APB_RESET_CYCLES = 4;
  localparam int DEFAULT_CYCLES = 3000;
  localparam int ASSERT_SETTLE = 16;

  // Ports, every input at its idle value
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;

`ifdef XCHECK_TOP
  localparam int CONTROLS = 5;
  localparam string NAMES [CONTROLS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "apb_pready",
                                         "apb_pslverr"};
  localparam bit APB_DOMAIN [CONTROLS] = '{0, 0, 0, 1, 1};

  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [33:0] scan_in = '0;
  wire [33:0] scan_out;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [15:0] s_axis_tuser = '0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  hosur_ldpc dut (.*);

  wire [CONTROLS-1:0] controls = {apb_pslverr, apb_pready, m_axis_tlast, m_axis_tvalid, s_axis_tready};

  // Run the register bus clock at its own period, out of phase with the core
  always #5.0 apb_clk = ~apb_clk;
`else
  localparam int CONTROLS = 7;
  localparam string NAMES [CONTROLS] = '{"load_ready", "result_valid", "result_last", "status_syndrome_zero",
                                         "status_framing", "status_iterations", "status_tag"};
  localparam bit APB_DOMAIN [CONTROLS] = '{default: 0};

  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  logic load_valid = 1'b0;
  logic load_last = 1'b0;
  logic [239:0] load_data = '0;
  logic [15:0] load_tag = '0;
  logic load_framing = 1'b0;
  wire load_ready;
  logic [2:0] cfg_threshold = 3'd3;
  logic [4:0] cfg_max_iter = 5'd20;
  wire result_valid;
  wire result_last;
  wire [95:0] result_data;
  logic result_ready = 1'b0;
  wire [15:0] status_tag;
  wire [4:0] status_iterations;
  wire status_syndrome_zero;
  wire status_framing;

  ldpc_engine dut (.*);

  // Fold each multi-bit status field to one bit that is unknown when any of its bits is
  wire [CONTROLS-1:0] controls = {^status_tag, ^status_iterations, status_framing, status_syndrome_zero,
                                  result_last, result_valid, load_ready};
`endif

  // Core clock at 0.709 ns
  always begin
    #0.354 core_clk = 1'b1;
    #0.355 core_clk = 1'b0;
  end

  int cycles;
  int samples [CONTROLS];
  int unknown [CONTROLS];
  bit core_released;
  bit apb_released;

  // Hold the design's assertions off until the reset has reached every register. The
  // engines take their reset pin from a register of the top, which starts unknown.
  initial begin
    $assertoff;
    repeat (ASSERT_SETTLE) @(posedge core_clk);
    $asserton;
  end

  // Release the core reset after exactly its minimum: 72 rising edges and 50 ns
  initial begin
    int edges;
    edges = 0;
    while (edges < CORE_RESET_CYCLES || $realtime < CORE_RESET_NS) begin
      @(posedge core_clk);
      edges++;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("xcheck_tb: core_rst_n released at %0.3f ns after %0d core_clk edges", $realtime, edges);
  end

`ifdef XCHECK_TOP
  // Release the register bus reset after exactly 4 of its rising edges
  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_released = 1'b1;
    $display("xcheck_tb: apb_rst_n released at %0.3f ns after %0d apb_clk edges", $realtime, APB_RESET_CYCLES);
  end
`else
  initial apb_released = 1'b1;
`endif

  // Sample every control output at each falling core edge once its own reset has
  // ended, until the given number of core cycles after the core reset
  initial begin
    bit released;
    int after;
    int failed;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = DEFAULT_CYCLES;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("xcheck_tb: checking %s (%s reset)", NAMES[index], APB_DOMAIN[index] ? "apb" : "core");
    end

    after = 0;
    while (after < cycles) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        released = APB_DOMAIN[index] ? apb_released : core_released;
        if (!released) continue;
        samples[index]++;
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            $display("xcheck_tb: %s unknown (%b) at %0.3f ns, core cycle %0d after reset", NAMES[index],
                     controls[index], $realtime, after);
          end
          unknown[index]++;
        end
      end
      if (core_released) begin
        if (after % 500 == 0) $display("xcheck_tb: core cycle %0d of %0d after reset", after, cycles);
        after++;
      end
    end

    // Report each output
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("xcheck_tb: output %s samples %0d unknown %0d %s", NAMES[index], samples[index], unknown[index],
               unknown[index] == 0 && samples[index] > 0 ? "PASS" : "FAIL");
      if (unknown[index] != 0 || samples[index] == 0) failed++;
    end
    $display("xcheck_tb: %0d passed, %0d failed", CONTROLS - failed, failed);
    if (failed != 0) $error("xcheck_tb: %0d control outputs unknown after reset", failed);
    $finish;
  end

endmodule
