// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 34;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 1 << 16;
  localparam real SHIFT_PERIOD = 5.0;

  // Ports
  logic shift_clk = 1'b0;
  logic core_clk;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_SHIFT_TOP
  logic apb_clk;
  logic apb_rst_n = 1'b0;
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

  assign apb_clk = shift_clk;

  hosur_ldpc dut (.*);
`else
  logic load_valid = 1'b0;
  logic load_last = 1'b0;
  logic [239:0] load_data = '0;
  logic [15:0] load_tag = '0;
  logic load_framing = 1'b0;
  wire load_ready;
  logic [2:0] cfg_threshold = '0;
  logic [4:0] cfg_max_iter = '0;
  wire result_valid;
  wire result_last;
  wire [95:0] result_data;
  logic result_ready = 1'b0;
  wire [15:0] status_tag;
  wire [4:0] status_iterations;
  wire status_syndrome_zero;
  wire status_framing;

  ldpc_engine dut (.*);
`endif

  // Every clock runs at the shift period, in phase
  assign core_clk = shift_clk;

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // Chain table from the trace: {length[23:0], inverted[7:0]}
  logic [31:0] chain_table [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int wrong [CHAINS];
  int cycles;
  int seed;
  string table_file;

  // Draw each chain's pattern from its own xorshift generator
  function automatic void draw_patterns(int seed_value);
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E3779B9 ^ (seed_value * 32'h01000193) ^ (chain * 32'h85EBCA6B);
      if (state == 0) state = 32'h1;
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
    end
  endfunction

  initial begin
    int passed;
    int failed;
    int longest;
    logic expected;

    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "scan_shift_tb: no +chains=FILE");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan_shift_tb: no +cycles=N");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) chain_table[chain] = 'x;
    $readmemh(table_file, chain_table);

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain])) begin
        $fatal(1, "scan_shift_tb: chain %0d missing from %s", chain, table_file);
      end
      length[chain] = chain_table[chain][31:8];
      inverted[chain] = chain_table[chain][0];
      if (length[chain] == 0) $fatal(1, "scan_shift_tb: chain %0d has no flops", chain);
      if (length[chain] > longest) longest = length[chain];
    end
    if (cycles <= longest || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles for a chain of %0d", cycles, longest);
    end
    draw_patterns(seed);
    $display("scan_shift_tb: %0d chains, longest %0d, %0d shift cycles, seed %0d", CHAINS, longest, cycles, seed);

    // Shift with scan_en held high: set scan_in after each falling edge, and read
    // scan_out there, which shows the state after the rising edges so far
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 5) begin
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
      end
      if (cycle < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 0) $display("scan_shift_tb: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d length %0d inverted %0d compared %0d wrong %0d %s", chain, length[chain],
               inverted[chain], compared[chain], wrong[chain], wrong[chain] == 0 ? "PASS" : "FAIL");
      if (wrong[chain] == 0) passed++;
      else failed++;
    end
    $display("scan_shift_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan_shift_tb: %0d chains shifted wrong bits", failed);
    $finish;
  end

endmodule
