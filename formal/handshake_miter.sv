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

  wire [1:0][31:0] apb_prdata;
  wire [1:0]       apb_pready;
  wire [1:0]       apb_pslverr;
  wire [1:0]       core_request_valid;
  wire [1:0][44:0] core_request;

  // Build the original path as the top wires it (copy 0) and the mutated one (copy 1)
  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : copies
      wire        request_ready;
      wire        request_start;
      wire [44:0] request;
      wire        request_done;
      wire [32:0] response;

      apb_regs u_apb_regs (
        .apb_clk       (apb_clk),
        .reset_n       (apb_reset_n),
        .apb_paddr     (apb_paddr),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata[copy]),
        .apb_pready    (apb_pready[copy]),
        .apb_pslverr   (apb_pslverr[copy]),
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

      // Select the copy by a port, since this front end cannot set a parameter on a module that
      // the RTL front end has already elaborated
      cdc_handshake_m100 u_cdc_handshake (
        .mutant          (copy == 1),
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
        .dst_valid       (core_request_valid[copy]),
        .dst_request     (core_request[copy]),
        .dst_served      (core_served),
        .dst_response    (core_response)
      );
    end
  endgenerate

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
    assert (apb_prdata[1] == apb_prdata[0]);
    assert (apb_pready[1] == apb_pready[0]);
    assert (apb_pslverr[1] == apb_pslverr[0]);
    assert (core_request_valid[1] == core_request_valid[0]);
    if (core_request_valid[0]) assert (core_request[1] == core_request[0]);

    // An access completes, so the constraints leave the path working
`ifdef REACH
    cover (apb_pready[0] && core_request_valid[0] == 1'b0);
`endif
  end

endmodule
