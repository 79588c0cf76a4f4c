// Engine sequencing and word pipeline control
module engine_ctrl
  import gf64_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pin_rst_n,

  input  logic                   first_beat,
  input  logic                   load_done,
  input  logic                   load_framing,
  input  logic [15:0]            load_tag,
  input  logic [2:0]             load_threshold,
  input  logic [4:0]             load_max_iter,
  input  logic [5:0]             load_block,
  input  logic                   load_word_done,
  input  logic [3:0][3:0]        load_word_shift,
  output logic                   start_allowed,

  output logic [2:0][5:0]        table_coefficient,
  output logic [2:0]             table_row_select,
  output logic [3:0][3:0]        table_step,

  output logic                   ring_clear,
  output logic                   ring_step,
  output logic [3:0][3:0]        ring_shift,
  output logic [2:0]             sample_select,
  output logic                   sample_real,
  input  logic                   zero,

  output logic [2:0][5:0][5:0]   inverse_matrix,
  output logic [2:0]             threshold,
  output logic                   flip_real,
  output logic [2:0][5:0][5:0]   coefficient_matrix,
  output logic [2:0]             landing_select,
  output logic [3:0][3:0]        landing_step,

  output logic                   read_valid,
  output logic                   read_set,
  output logic [7:0]             read_address,
  output logic                   write_valid,
  output logic                   write_set,
  output logic [7:0]             write_address,
  output logic                   writes_pending,

  output logic                   unload_start,
  input  logic                   unload_done,

  output logic                   load_ready,
  output logic [15:0]            status_tag,
  output logic [4:0]             status_iterations,
  output logic                   status_syndrome_zero,
  output logic                   status_framing
);

  localparam logic [8:0] LAST_WORD = 9'd287;
  // The last load word reaches the zero flag four cycles after the load ends
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SETTLE,
    DECODE,
    DRAIN,
    UNLOAD
  } engine_state_t;

  engine_state_t            state;
  engine_state_t            state_next;
  logic [2:0]               settle_count;
  logic [4:0]               max_iter;
  logic                     zero_found;
  logic [2:0]               tail;

  // Word pipeline, index = cycle of the word
  logic [1:0]               active_q;
  logic [12:0]              real_q;
  logic [8:0][8:0]          word_q;
  logic [12:0][4:0]         iteration_q;
  logic [8:1][2:0]          select_q;
  logic [8:2][3:0][3:0]     landing_q;
  logic [3:0][3:0]          step_q;
  logic [7:1][2:0][5:0]     coefficient_q;
  logic [2:0][5:0]          inverse_q;
  logic [3:0][3:0]          decode_shift;

  logic                     settled;
  logic                     decode_start;
  logic                     last_issued;
  logic                     zero_hit;
  logic                     stop_now;
  logic                     issue_real;
  logic                     issue_active;
  logic [8:0]               issue_word;
  logic [4:0]               issue_iteration;
  logic                     drain_done;
  logic [5:0]               lookup_block;
  logic [2:0][1:0]          lookup_row;
  logic [2:0][5:0]          lookup_coefficient;
  logic [2:0][5:0]          lookup_inverse;
  logic [3:0][3:0]          lookup_step;

  // Decide the stop. The zero flag trails the ring by two cycles, so a word's update shows in it when
  // the word reaches index 12. The words behind that word sample an all-zero syndrome and change nothing.
  assign settled      = state == SETTLE && settle_count == 3'(SETTLE_CYCLES);
  assign decode_start = settled && !zero;
  assign last_issued  = real_q[0] && word_q[0] == LAST_WORD && iteration_q[0] >= max_iter;
  assign zero_hit     = (state == DECODE || state == DRAIN) && !zero_found && real_q[12] && zero;
  assign stop_now     = zero_hit || last_issued;
  assign drain_done   = zero_found ? !(|real_q[7:0]) : !(|real_q[11:0]);

  // Issue the next word, seven more words after the last real one turn the rings until its update lands
  assign issue_real   = decode_start || (state == DECODE && !stop_now);
  assign issue_active = issue_real || (state == DECODE && stop_now) || tail != 3'd0;

  always_comb begin
    if (!active_q[0]) begin
      issue_word      = '0;
      issue_iteration = 5'd1;
    end else if (word_q[0] == LAST_WORD) begin
      issue_word      = '0;
      issue_iteration = iteration_q[0] + 5'd1;
    end else begin
      issue_word      = word_q[0] + 9'd1;
      issue_iteration = iteration_q[0];
    end
  end

  // State sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (first_beat) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (load_done) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (settled) begin
          state_next = zero ? UNLOAD : DECODE;
        end
      end
      DECODE: begin
        if (stop_now) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          state_next = UNLOAD;
        end
      end
      default: begin
        if (unload_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      settle_count <= '0;
      zero_found   <= 1'b0;
      tail         <= '0;
      unload_start <= 1'b0;
      load_ready   <= 1'b0;
    end else begin
      state        <= state_next;
      settle_count <= (state == SETTLE) ? settle_count + 3'd1 : 3'd0;
      unload_start <= state_next == UNLOAD && state != UNLOAD;
      load_ready   <= state_next == IDLE;
      if (state == LOAD) begin
        zero_found <= 1'b0;
      end else if (zero_hit) begin
        zero_found <= 1'b1;
      end
      if (state == DECODE && stop_now) begin
        tail <= 3'd6;
      end else if (tail != 3'd0) begin
        tail <= tail - 3'd1;
      end
    end
  end

  assign start_allowed = state == IDLE;

  // Take the configuration and tag with the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold  <= 3'd3;
      max_iter   <= 5'd20;
      status_tag <= '0;
    end else if (first_beat) begin
      threshold  <= load_threshold;
      max_iter   <= load_max_iter;
      status_tag <= load_tag;
    end
  end

  // Report the outcome before the first result beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_iterations    <= '0;
      status_syndrome_zero <= 1'b0;
      status_framing       <= 1'b0;
    end else begin
      if (state == SETTLE) begin
        status_framing <= load_framing;
      end
      if (settled && zero) begin
        status_iterations    <= '0;
        status_syndrome_zero <= 1'b1;
      end else if (zero_hit) begin
        status_iterations    <= iteration_q[12];
        status_syndrome_zero <= 1'b1;
      end else if (state == DRAIN && drain_done && !zero_found) begin
        status_iterations    <= max_iter;
        status_syndrome_zero <= 1'b0;
      end
    end
  end

  // Look up the block of the word being loaded, else of word_q[0], whose row is then ready at index 1
  assign lookup_block = (state == LOAD) ? load_block : word_q[0][8:3];

  code_table u_code_table (
    .block       (lookup_block),
    .row         (lookup_row),
    .coefficient (lookup_coefficient),
    .inverse     (lookup_inverse),
    .step        (lookup_step)
  );

  // Advance the control bits of the word pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
      real_q   <= '0;
    end else begin
      active_q <= {active_q[0], issue_active};
      real_q   <= {real_q[11:0], issue_real};
    end
  end

  // Advance the word data, no reset needed
  always_ff @(posedge clk) begin
    word_q        <= {word_q[7:0], issue_word};
    iteration_q   <= {iteration_q[11:0], issue_iteration};
    select_q      <= {select_q[7:1], {lookup_row[2][0], lookup_row[1][1], lookup_row[0][0]}};
    step_q        <= lookup_step;
    coefficient_q <= {coefficient_q[6:1], lookup_coefficient};
    inverse_q     <= lookup_inverse;
    landing_q[8:3] <= landing_q[7:2];
    for (int r = 0; r < 4; r++) begin
      landing_q[2][r] <= (word_q[1][2:0] != 3'd0) ? step_q[r] : 4'd0;
    end
    for (int k = 0; k < 3; k++) begin
      inverse_matrix[k]     <= multiplier_matrix(inverse_q[k]);
      coefficient_matrix[k] <= multiplier_matrix(coefficient_q[7][k]);
    end
  end

  // Table row for the load, one cycle after its lookup
  assign table_coefficient = coefficient_q[1];
  assign table_row_select  = select_q[1];
  assign table_step        = step_q;

  // Ring steps, from the load or from the word entering its sample cycle
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      decode_shift[r] = (word_q[1][2:0] == 3'd7) ? step_q[r] : 4'd0;
    end
  end

  assign ring_clear    = first_beat;
  assign ring_step     = active_q[1] || load_word_done;
  assign ring_shift    = active_q[1] ? decode_shift : load_word_shift;
  assign sample_select = select_q[2];
  assign sample_real   = real_q[2];

  // Flip loop controls
  assign flip_real      = real_q[8];
  assign landing_select = select_q[8];
  assign landing_step   = landing_q[8];

  // Record reads at cycle 0 and write-backs at cycle 9
  assign read_valid     = issue_real;
  assign read_set       = issue_word[0];
  assign read_address   = issue_word[8:1];
  assign write_valid    = real_q[8];
  assign write_set      = word_q[8][0];
  assign write_address  = word_q[8][8:1];
  assign writes_pending = |real_q[8:0];

  // Check that no sample meets an update still on its way to its check, the pin reset covers the first edge
  function automatic logic shares_check(input logic [8:0] sampled_word, input logic [2:0] sampled_select,
                                        input logic [8:0] pending_word, input logic [2:0] pending_select,
                                        input logic [3:0][3:0] pending_step);
    int distance;
    int rows_sampled;
    int rows_pending;
    shares_check = 1'b0;
    for (int r = 0; r < 4; r++) begin
      rows_sampled = 0;
      rows_pending = 0;
      for (int k = 0; k < 3; k++) begin
        if (k + int'(sampled_select[k]) == r) begin
          rows_sampled = 1;
        end
        if (k + int'(pending_select[k]) == r) begin
          rows_pending = 1;
        end
      end
      distance = 12 * (int'(sampled_word[2:0]) - int'(pending_word[2:0]));
      if (sampled_word[8:3] != pending_word[8:3]) begin
        distance = distance + int'(pending_step[r]);
      end
      distance = (distance + 192) % 96;
      if (rows_sampled == 1 && rows_pending == 1 && (distance < 12 || distance > 84)) begin
        shares_check = 1'b1;
      end
    end
  endfunction

  for (genvar stage = 3; stage <= 8; stage++) begin : g_separation
    separation: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n)
      real_q[2] && real_q[stage] |-> !shares_check(word_q[2], select_q[2], word_q[stage], select_q[stage], landing_q[stage]));
  end

  zero_stop_in_flight: cover property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) zero_hit && |real_q[11:0]);

endmodule
