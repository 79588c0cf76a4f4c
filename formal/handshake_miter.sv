// Register access path against a mutated handshake
module handshake_miter (
  input         apb_clk,
  input         core_clk,
  input         apb_reset_n,
  input         core_reset_n,
  input  [11:0] apb_paddr,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [31:0] apb_pwdata,
  input         request_start_free,
  input         core_served,
  input  [32:0] core_response
);

  // Original path as the top wires it
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        request_ready;
  wire        request_start;
  wire [44:0] request;
  wire        request_done;
  wire [32:0] response;
  wire        core_request_valid;
  wire [44:0] core_request;

  apb_regs u_apb_regs (
    .apb_clk       (apb_clk),
    .reset_n       (apb_reset_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .request_ready (request_ready),
    .request_start (request_start),
    .request       (request),
    .request_done  (request_done),
    .response      (response)
  );

  // The open task starts requests at will, as if nothing but the handshake stood behind the bus
`ifdef START_FREE
  wire start = request_start_free;
`else
  wire start = request_start;
`endif

  cdc_handshake u_cdc_handshake (
    .src_clk         (apb_clk),
    .src_reset_n     (apb_reset_n),
    .src_pin_reset_n (1'b1),
    .src_ready       (request_ready),
    .src_start       (start),
    .src_request     (request),
    .src_done        (request_done),
    .src_response    (response),
    .dst_clk         (core_clk),
    .dst_reset_n     (core_reset_n),
    .dst_pin_reset_n (1'b1),
    .dst_valid       (core_request_valid),
    .dst_request     (core_request),
    .dst_served      (core_served),
    .dst_response    (core_response)
  );

  // Mutated copy on the same inputs
  wire [31:0] mutant_apb_prdata;
  wire        mutant_apb_pready;
  wire        mutant_apb_pslverr;
  wire        mutant_request_ready;
  wire        mutant_request_start;
  wire [44:0] mutant_request;
  wire        mutant_request_done;
  wire [32:0] mutant_response;
  wire        mutant_core_request_valid;
  wire [44:0] mutant_core_request;

  apb_regs u_mutant_apb_regs (
    .apb_clk       (apb_clk),
    .reset_n       (apb_reset_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (mutant_apb_prdata),
    .apb_pready    (mutant_apb_pready),
    .apb_pslverr   (mutant_apb_pslverr),
    .request_ready (mutant_request_ready),
    .request_start (mutant_request_start),
    .request       (mutant_request),
    .request_done  (mutant_request_done),
    .response      (mutant_response)
  );

`ifdef START_FREE
  wire mutant_start = request_start_free;
`else
  wire mutant_start = mutant_request_start;
`endif

  cdc_handshake_m100 u_mutant_cdc_handshake (
    .src_clk         (apb_clk),
    .src_reset_n     (apb_reset_n),
    .src_pin_reset_n (1'b1),
    .src_ready       (mutant_request_ready),
    .src_start       (mutant_start),
    .src_request     (mutant_request),
    .src_done        (mutant_request_done),
    .src_response    (mutant_response),
    .dst_clk         (core_clk),
    .dst_reset_n     (core_reset_n),
    .dst_pin_reset_n (1'b1),
    .dst_valid       (mutant_core_request_valid),
    .dst_request     (mutant_core_request),
    .dst_served      (core_served),
    .dst_response    (core_response)
  );

  // The core clock runs at 0.709 ns against the APB clock's 10 ns, so a request withdrawn by an
  // APB reset has left the core's synchronizer before the APB side can start again. Between two
  // rising APB edges there is at least one rising core edge, against the specification's 14.
  // Both resets stay free.
`ifdef CLOCK_FREE
  localparam int CORE_EDGES = 0;
`else
  localparam int CORE_EDGES = 1;
`endif

  reg [2:0] core_edges = 3'd0;

  always @($global_clock) begin
    if ($rose(apb_clk)) begin
      assume (core_edges >= CORE_EDGES);
      core_edges <= 3'd0;
    end else if ($rose(core_clk) && core_edges != 3'd7) begin
      core_edges <= core_edges + 3'd1;
    end
  end

  always @* begin
    // The counters take the request word only with its valid, so it is compared only then
    assert (mutant_apb_prdata == apb_prdata);
    assert (mutant_apb_pready == apb_pready);
    assert (mutant_apb_pslverr == apb_pslverr);
    assert (mutant_core_request_valid == core_request_valid);
    if (core_request_valid) assert (mutant_core_request == core_request);

    // An access completes, so the constraints leave the path working
`ifdef REACH
    cover (apb_pready && core_request_valid == 1'b0);
`endif
  end

endmodule
