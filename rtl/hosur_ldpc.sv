// HOSUR-LDPC decoder cluster

module hosur_ldpc (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Input stream
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,
  output logic         s_axis_tready,

  // Output stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // Register bus
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  // Resets
  logic              core_reset_n;
  logic              apb_reset_n;
  logic [7:0]        engine_reset_n;
  logic              top_reset_n;
  logic              dispatcher_reset_n;
  logic              collector_reset_n;
  logic              counters_reset_n;

  // Load buses
  logic [7:0]        load_valid;
  logic [7:0]        load_ready;
  logic [1:0][239:0] row_data;
  logic [1:0]        row_last;
  logic [1:0][15:0]  row_tag;
  logic [1:0]        row_framing;
  logic [1:0][2:0]   row_threshold;
  logic [1:0][4:0]   row_max_iter;
  logic [7:0]        engine_idle;

  // Result buses
  logic [7:0]        result_valid;
  logic [7:0]        result_last;
  logic [7:0][95:0]  result_data;
  logic [7:0]        result_ready;
  logic [7:0][15:0]  status_tag;
  logic [7:0][4:0]   status_iterations;
  logic [7:0]        status_syndrome_zero;
  logic [7:0]        status_framing;

  // Configuration and counters
  logic [2:0]        cfg_threshold;
  logic [4:0]        cfg_max_iter;
  logic [2:0]        middle_threshold;
  logic [4:0]        middle_max_iter;
  logic [7:0]        middle_idle;
  logic              event_valid;
  logic [2:0]        event_engine;
  logic [4:0]        event_iterations;
  logic              event_failure;
  logic              event_crc_error;

  // Register access
  logic              request_ready;
  logic              request_start;
  logic [44:0]       request;
  logic              request_done;
  logic [32:0]       response;
  logic              core_request_valid;
  logic [44:0]       core_request;
  logic              core_served;
  logic [32:0]       core_response;

  // Synchronize the reset pins
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .reset_n_in  (apb_rst_n),
    .reset_n_out (apb_reset_n)
  );

  // Retime the core reset once per engine; the top units follow one cycle later
  always_ff @(posedge core_clk) begin
    engine_reset_n     <= {8{core_reset_n}};
    top_reset_n        <= core_reset_n;
    dispatcher_reset_n <= top_reset_n;
    collector_reset_n  <= top_reset_n;
    counters_reset_n   <= top_reset_n;
  end

  // West strip
  dispatcher u_dispatcher (
    .core_clk      (core_clk),
    .reset_n       (dispatcher_reset_n),
    .port_reset_n  (top_reset_n),
    .pin_reset_n   (core_rst_n),
    .s_axis_tdata  (s_axis_tdata[239:0]),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .cfg_threshold (middle_threshold),
    .cfg_max_iter  (middle_max_iter),
    .load_ready    (load_ready),
    .load_valid    (load_valid),
    .row_data      (row_data),
    .row_last      (row_last),
    .row_tag       (row_tag),
    .row_framing   (row_framing),
    .row_threshold (row_threshold),
    .row_max_iter  (row_max_iter),
    .engine_idle   (engine_idle)
  );

  // Engines, row 0 is engines 0 to 3; the configuration travels with the first beat on the row bus
  ldpc_engine u_engine_0 (
    .core_clk             (core_clk),
    .core_rst_n           (engine_reset_n[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0]),
    .load_valid           (load_valid[0]),
    .load_last            (row_last[0]),
    .load_data            (row_data[0]),
    .load_tag             (row_tag[0]),
    .load_framing         (row_framing[0]),
    .load_ready           (load_ready[0]),
    .cfg_threshold        (row_threshold[0]),
    .cfg_max_iter         (row_max_iter[0]),
    .result_valid         (result_valid[0]),
    .result_last          (result_last[0]),
    .result_data          (result_data[0]),
    .result_ready         (result_ready[0]),
    .status_tag           (status_tag[0]),
    .status_iterations    (status_iterations[0]),
    .status_syndrome_zero (status_syndrome_zero[0]),
    .status_framing       (status_framing[0])
  );

  ldpc_engine u_engine_1 (
    .core_clk             (core_clk),
    .core_rst_n           (engine_reset_n[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4]),
    .load_valid           (load_valid[1]),
    .load_last            (row_last[0]),
    .load_data            (row_data[0]),
    .load_tag             (row_tag[0]),
    .load_framing         (row_framing[0]),
    .load_ready           (load_ready[1]),
    .cfg_threshold        (row_threshold[0]),
    .cfg_max_iter         (row_max_iter[0]),
    .result_valid         (result_valid[1]),
    .result_last          (result_last[1]),
    .result_data          (result_data[1]),
    .result_ready         (result_ready[1]),
    .status_tag           (status_tag[1]),
    .status_iterations    (status_iterations[1]),
    .status_syndrome_zero (status_syndrome_zero[1]),
    .status_framing       (status_framing[1])
  );

  ldpc_engine u_engine_2 (
    .core_clk             (core_clk),
    .core_rst_n           (engine_reset_n[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8]),
    .load_valid           (load_valid[2]),
    .load_last            (row_last[0]),
    .load_data            (row_data[0]),
    .load_tag             (row_tag[0]),
    .load_framing         (row_framing[0]),
    .load_ready           (load_ready[2]),
    .cfg_threshold        (row_threshold[0]),
    .cfg_max_iter         (row_max_iter[0]),
    .result_valid         (result_valid[2]),
    .result_last          (result_last[2]),
    .result_data          (result_data[2]),
    .result_ready         (result_ready[2]),
    .status_tag           (status_tag[2]),
    .status_iterations    (status_iterations[2]),
    .status_syndrome_zero (status_syndrome_zero[2]),
    .status_framing       (status_framing[2])
  );

  ldpc_engine u_engine_3 (
    .core_clk             (core_clk),
    .core_rst_n           (engine_reset_n[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12]),
    .load_valid           (load_valid[3]),
    .load_last            (row_last[0]),
    .load_data            (row_data[0]),
    .load_tag             (row_tag[0]),
    .load_framing         (row_framing[0]),
    .load_ready           (load_ready[3]),
    .cfg_threshold        (row_threshold[0]),
    .cfg_max_iter         (row_max_iter[0]),
    .result_valid         (result_valid[3]),
    .result_last          (result_last[3]),
    .result_data          (result_data[3]),
    .result_ready         (result_ready[3]),
    .status_tag           (status_tag[3]),
    .status_iterations    (status_iterations[3]),
    .status_syndrome_zero (status_syndrome_zero[3]),
    .status_framing       (status_framing[3])
  );

  ldpc_engine u_engine_4 (
    .core_clk             (core_clk),
    .core_rst_n           (engine_reset_n[4]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[19:16]),
    .scan_out             (scan_out[19:16]),
    .load_valid           (load_valid[4]),
    .load_last            (row_last[1]),
    .load_data            (row_data[1]),
    .load_tag             (row_tag[1]),
    .load_framing         (row_framing[1]),
    .load_ready           (load_ready[4]),
    .cfg_threshold        (row_threshold[1]),
    .cfg_max_iter         (row_max_iter[1]),
    .result_valid         (result_valid[4]),
    .result_last          (result_last[4]),
    .result_data          (result_data[4]),
    .result_ready         (result_ready[4]),
    .status_tag           (status_tag[4]),
    .status_iterations    (status_iterations[4]),
    .status_syndrome_zero (status_syndrome_zero[4]),
    .status_framing       (status_framing[4])
  );

  ldpc_engine u_engine_5 (
    .core_clk             (core_clk),
    .core_rst_n           (engine_reset_n[5]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[23:20]),
    .scan_out             (scan_out[23:20]),
    .load_valid           (load_valid[5]),
    .load_last            (row_last[1]),
    .load_data            (row_data[1]),
    .load_tag             (row_tag[1]),
    .load_framing         (row_framing[1]),
    .load_ready           (load_ready[5]),
    .cfg_threshold        (row_threshold[1]),
    .cfg_max_iter         (row_max_iter[1]),
    .result_valid         (result_valid[5]),
    .result_last          (result_last[5]),
    .result_data          (result_data[5]),
    .result_ready         (result_ready[5]),
    .status_tag           (status_tag[5]),
    .status_iterations    (status_iterations[5]),
    .status_syndrome_zero (status_syndrome_zero[5]),
    .status_framing       (status_framing[5])
  );

  ldpc_engine u_engine_6 (
    .core_clk             (core_clk),
    .core_rst_n           (engine_reset_n[6]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[27:24]),
    .scan_out             (scan_out[27:24]),
    .load_valid           (load_valid[6]),
    .load_last            (row_last[1]),
    .load_data            (row_data[1]),
    .load_tag             (row_tag[1]),
    .load_framing         (row_framing[1]),
    .load_ready           (load_ready[6]),
    .cfg_threshold        (row_threshold[1]),
    .cfg_max_iter         (row_max_iter[1]),
    .result_valid         (result_valid[6]),
    .result_last          (result_last[6]),
    .result_data          (result_data[6]),
    .result_ready         (result_ready[6]),
    .status_tag           (status_tag[6]),
    .status_iterations    (status_iterations[6]),
    .status_syndrome_zero (status_syndrome_zero[6]),
    .status_framing       (status_framing[6])
  );

  ldpc_engine u_engine_7 (
    .core_clk             (core_clk),
    .core_rst_n           (engine_reset_n[7]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[31:28]),
    .scan_out             (scan_out[31:28]),
    .load_valid           (load_valid[7]),
    .load_last            (row_last[1]),
    .load_data            (row_data[1]),
    .load_tag             (row_tag[1]),
    .load_framing         (row_framing[1]),
    .load_ready           (load_ready[7]),
    .cfg_threshold        (row_threshold[1]),
    .cfg_max_iter         (row_max_iter[1]),
    .result_valid         (result_valid[7]),
    .result_last          (result_last[7]),
    .result_data          (result_data[7]),
    .result_ready         (result_ready[7]),
    .status_tag           (status_tag[7]),
    .status_iterations    (status_iterations[7]),
    .status_syndrome_zero (status_syndrome_zero[7]),
    .status_framing       (status_framing[7])
  );

  // Retime the quasi-static buses between the strips halfway across the die. The dispatcher's copy of the configuration
  // still takes a written value no later than the cycle in which the acknowledge rises, three APB edges before PREADY.
  always_ff @(posedge core_clk) begin
    middle_idle      <= engine_idle;
    middle_threshold <= cfg_threshold;
    middle_max_iter  <= cfg_max_iter;
  end

  // East strip
  collector u_collector (
    .core_clk             (core_clk),
    .reset_n              (collector_reset_n),
    .port_reset_n         (top_reset_n),
    .pin_reset_n          (core_rst_n),
    .result_valid         (result_valid),
    .result_last          (result_last),
    .result_data          (result_data),
    .result_ready         (result_ready),
    .status_tag           (status_tag),
    .status_iterations    (status_iterations),
    .status_syndrome_zero (status_syndrome_zero),
    .status_framing       (status_framing),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tready        (m_axis_tready),
    .event_valid          (event_valid),
    .event_engine         (event_engine),
    .event_iterations     (event_iterations),
    .event_failure        (event_failure),
    .event_crc_error      (event_crc_error)
  );

  engine_counters u_engine_counters (
    .core_clk         (core_clk),
    .reset_n          (counters_reset_n),
    .pin_reset_n      (core_rst_n),
    .scan_en          (scan_en),
    .event_valid      (event_valid),
    .event_engine     (event_engine),
    .event_iterations (event_iterations),
    .event_failure    (event_failure),
    .event_crc_error  (event_crc_error),
    .engine_idle      (middle_idle),
    .cfg_threshold    (cfg_threshold),
    .cfg_max_iter     (cfg_max_iter),
    .request_valid    (core_request_valid),
    .request          (core_request),
    .served           (core_served),
    .response         (core_response)
  );

  cdc_handshake #(
    .REQUEST_WIDTH  (45),
    .RESPONSE_WIDTH (33)
  ) u_cdc_handshake (
    .src_clk          (apb_clk),
    .src_reset_n      (apb_reset_n),
    .src_pin_reset_n  (apb_rst_n),
    .src_ready        (request_ready),
    .src_start        (request_start),
    .src_request      (request),
    .src_done         (request_done),
    .src_response     (response),
    .dst_clk          (core_clk),
    .dst_reset_n      (counters_reset_n),
    .dst_pin_reset_n  (core_rst_n),
    .dst_valid        (core_request_valid),
    .dst_request      (core_request),
    .dst_served       (core_served),
    .dst_response     (core_response)
  );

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

  // Top chains are stitched after synthesis
  assign scan_out[33:32] = 2'b00;

endmodule
