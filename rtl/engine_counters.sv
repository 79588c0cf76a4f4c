// Configuration, engine counters and register reads

module engine_counters (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        pin_reset_n,
  input  logic        scan_en,

  // Status beat accepted on the output stream
  input  logic        event_valid,
  input  logic [2:0]  event_engine,
  input  logic [4:0]  event_iterations,
  input  logic        event_failure,
  input  logic        event_crc_error,

  input  logic [7:0]  engine_idle,

  output logic [2:0]  cfg_threshold,
  output logic [4:0]  cfg_max_iter,

  // Register access from the bus side
  input  logic        request_valid,
  input  logic [44:0] request,
  output logic        served,
  output logic [32:0] response
);

  localparam int ENGINES = 8;

  localparam logic [31:0] ID_VALUE          = 32'h4C44_5043;
  localparam logic [2:0]  THRESHOLD_DEFAULT = 3'd3;
  localparam logic [4:0]  MAX_ITER_DEFAULT  = 5'd20;

  typedef enum logic [2:0] {
    TARGET_ID,
    TARGET_THRESHOLD,
    TARGET_MAX_ITER,
    TARGET_BUSY,
    TARGET_COUNTER,
    TARGET_NONE
  } target_t;

  logic        counter_clk;
  logic        counter_clock_enable;

  logic [31:0] codewords  [ENGINES];
  logic [31:0] failures   [ENGINES];
  logic [31:0] crc_errors [ENGINES];
  logic [31:0] iterations [ENGINES];

  logic        select_valid;
  logic [2:0]  select_engine;
  logic        select_failure;
  logic        select_crc_error;
  logic [4:0]  select_iterations;
  logic [31:0] select_codewords;
  logic [31:0] select_failures;
  logic [31:0] select_crc_errors;
  logic [31:0] select_iteration_sum;

  logic        update_valid;
  logic [2:0]  update_engine;
  logic [31:0] update_codewords;
  logic [31:0] update_failures;
  logic [31:0] update_crc_errors;
  logic [31:0] update_iteration_sum;

  logic [7:0]  engine_busy;

  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  target_t     request_target;

  logic        access_valid;
  logic        access_write;
  target_t     access_target;
  logic [31:0] access_counter_select;
  logic [4:0]  access_data;
  logic        access_threshold_ok;
  logic        access_max_iter_ok;

  logic [31:0] counter_value;
  logic [31:0] read_value;
  logic        access_error;

  logic        reply_valid;
  logic [31:0] reply_data;
  logic        reply_error;

  // Gate the counter clock to update and reset cycles
  assign counter_clock_enable = update_valid || !reset_n;

  clock_gate u_counter_clock_gate (
    .clk         (core_clk),
    .enable      (counter_clock_enable),
    .scan_en     (scan_en),
    .gated_clk   (counter_clk)
  );

  // Read the counters of the reporting engine
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= event_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (event_valid) begin
      select_engine        <= event_engine;
      select_failure       <= event_failure;
      select_crc_error     <= event_crc_error;
      select_iterations    <= event_iterations;
      select_codewords     <= codewords[event_engine];
      select_failures      <= failures[event_engine];
      select_crc_errors    <= crc_errors[event_engine];
      select_iteration_sum <= iterations[event_engine];
    end
  end

  // Add, one cycle later
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (select_valid) begin
      update_engine        <= select_engine;
      update_codewords     <= select_codewords + 32'd1;
      update_failures      <= select_failures + {31'd0, select_failure};
      update_crc_errors    <= select_crc_errors + {31'd0, select_crc_error};
      update_iteration_sum <= select_iteration_sum + {27'd0, select_iterations};
    end
  end

  // Write back on the gated clock
  always_ff @(posedge counter_clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!reset_n) begin
        codewords[engine]  <= '0;
        failures[engine]   <= '0;
        crc_errors[engine] <= '0;
        iterations[engine] <= '0;
      end else if (update_valid && (update_engine == 3'(engine))) begin
        codewords[engine]  <= update_codewords;
        failures[engine]   <= update_failures;
        crc_errors[engine] <= update_crc_errors;
        iterations[engine] <= update_iteration_sum;
      end
    end
  end

  // Track busy engines for reads
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      engine_busy <= '0;
    end else begin
      engine_busy <= ~engine_idle;
    end
  end

  // Decode the register address
  assign request_write   = request[44];
  assign request_address = request[43:32];
  assign request_data    = request[31:0];

  always_comb begin
    request_target = TARGET_NONE;
    if (request_address[1:0] == 2'b00) begin
      case (request_address[11:2])
        10'h000: request_target = TARGET_ID;
        10'h001: request_target = TARGET_THRESHOLD;
        10'h002: request_target = TARGET_MAX_ITER;
        10'h003: request_target = TARGET_BUSY;
        default: begin
          if (request_address[11:7] == 5'b00010) begin
            request_target = TARGET_COUNTER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_valid) begin
      access_write          <= request_write;
      access_target         <= request_target;
      access_counter_select <= (request_target == TARGET_COUNTER) ? (32'd1 << request_address[6:2]) : 32'd0;
      access_data           <= request_data[4:0];
      access_threshold_ok   <= (request_data >= 32'd1) && (request_data <= 32'd7);
      access_max_iter_ok    <= (request_data >= 32'd1) && (request_data <= 32'd20);
    end
  end

  // Select the counter by a one-hot register, so that no address bit fans out to every counter bit
  always_comb begin
    counter_value = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (access_counter_select[4 * engine]) begin
        counter_value = counter_value | codewords[engine];
      end
      if (access_counter_select[4 * engine + 1]) begin
        counter_value = counter_value | failures[engine];
      end
      if (access_counter_select[4 * engine + 2]) begin
        counter_value = counter_value | crc_errors[engine];
      end
      if (access_counter_select[4 * engine + 3]) begin
        counter_value = counter_value | iterations[engine];
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (access_target)
      TARGET_ID:        read_value = ID_VALUE;
      TARGET_THRESHOLD: read_value = {29'd0, cfg_threshold};
      TARGET_MAX_ITER:  read_value = {27'd0, cfg_max_iter};
      TARGET_BUSY:      read_value = {24'd0, engine_busy};
      TARGET_COUNTER:   read_value = counter_value;
      default:          read_value = '0;
    endcase
  end

  always_comb begin
    if (access_write) begin
      case (access_target)
        TARGET_THRESHOLD: access_error = !access_threshold_ok;
        TARGET_MAX_ITER:  access_error = !access_max_iter_ok;
        default:          access_error = 1'b1;
      endcase
    end else begin
      access_error = (access_target == TARGET_NONE);
    end
  end

  // Apply writes
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      cfg_threshold <= THRESHOLD_DEFAULT;
      cfg_max_iter  <= MAX_ITER_DEFAULT;
    end else if (access_valid && access_write && !access_error) begin
      if (access_target == TARGET_THRESHOLD) begin
        cfg_threshold <= access_data[2:0];
      end
      if (access_target == TARGET_MAX_ITER) begin
        cfg_max_iter <= access_data[4:0];
      end
    end
  end

  // Register the reply, then load the held snapshot
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      reply_valid <= 1'b0;
      served      <= 1'b0;
    end else begin
      reply_valid <= access_valid;
      served      <= reply_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      reply_data  <= (access_write || access_error) ? 32'd0 : read_value;
      reply_error <= access_error;
    end
  end

  // The snapshot has no reset, so that a core reset cannot change it while the other side may still capture it
  always_ff @(posedge core_clk) begin
    if (reply_valid && reset_n) begin
      response <= {reply_error, reply_data};
    end
  end

  // Events arrive at least one status beat apart; the pin reset covers the first edges
  assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                   event_valid |-> !select_valid && !update_valid);

endmodule
