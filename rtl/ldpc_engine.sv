// Symbol-flipping decoder engine
module ldpc_engine #(
  parameter int LANES = 12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         load_valid,
  input  logic         load_last,
  input  logic [239:0] load_data,
  input  logic [15:0]  load_tag,
  input  logic         load_framing,
  output logic         load_ready,
  input  logic [2:0]   cfg_threshold,
  input  logic [4:0]   cfg_max_iter,

  output logic         result_valid,
  output logic         result_last,
  output logic [95:0]  result_data,
  input  logic         result_ready,

  output logic [15:0]  status_tag,
  output logic [4:0]   status_iterations,
  output logic         status_syndrome_zero,
  output logic         status_framing
);

  logic                               rst_n;

  logic                               start_allowed;
  logic                               first_beat;
  logic                               load_done;
  logic                               load_framing_flag;
  logic [15:0]                        load_tag_q;
  logic [2:0]                         load_threshold;
  logic [4:0]                         load_max_iter;
  logic [5:0]                         load_block;
  logic [1:0][2:0]                    load_write_enable;
  logic [7:0]                         load_write_address;
  logic [2:0]                         load_write_high;
  logic [7:0][29:0]                   load_write_symbol;
  logic                               load_word_done;
  logic [3:0][3:0]                    load_word_shift;
  logic [3:0][LANES-1:0][5:0]         load_word_update;

  logic [2:0][5:0]                    table_coefficient;
  logic [2:0]                         table_row_select;
  logic [3:0][3:0]                    table_step;

  logic                               ring_clear;
  logic                               ring_step;
  logic [3:0][3:0]                    ring_shift;
  logic [2:0]                         sample_select;
  logic                               sample_real;
  logic [LANES-1:0][2:0][5:0]         sample;
  logic                               zero;

  logic [2:0][5:0][5:0]               inverse_matrix;
  logic [2:0]                         threshold;
  logic                               flip_real;
  logic [2:0][5:0][5:0]               coefficient_matrix;
  logic [2:0]                         landing_select;
  logic [3:0][3:0]                    landing_step;
  logic [3:0][2*LANES-1:0][5:0]       update;

  logic                               read_valid;
  logic                               read_set;
  logic [7:0]                         read_address;
  logic                               write_valid;
  logic                               write_set;
  logic [7:0]                         write_address;
  logic                               writes_pending;

  logic                               unload_start;
  logic                               unload_done;
  logic                               unload_valid;
  logic [1:0][7:0]                    unload_address;
  logic [1:0][LANES-1:0][5:0]         unload_symbol;

  logic [LANES-1:0][62:0]             record;
  logic [LANES-1:0][62:0]             offered_record;
  logic [LANES-1:0][2:0][5:0]         offer;
  logic [LANES-1:0][2:0]              score_valid;
  logic [LANES-1:0][2:0]              score_high;
  logic [LANES-1:0][2:0][2:0]         entry_same;
  logic [LANES-1:0][2:0]              offer_same;
  logic [LANES-1:0][5:0]              flip_delta;
  logic [LANES-1:0][62:0]             write_record;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Register the reset at the pin
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  load_unit #(
    .LANES (LANES)
  ) u_load (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .load_valid    (load_valid),
    .load_last     (load_last),
    .load_data     (load_data),
    .load_tag      (load_tag),
    .load_framing  (load_framing),
    .cfg_threshold (cfg_threshold),
    .cfg_max_iter  (cfg_max_iter),
    .start_allowed (start_allowed),
    .first_beat    (first_beat),
    .done          (load_done),
    .framing       (load_framing_flag),
    .tag           (load_tag_q),
    .threshold     (load_threshold),
    .max_iter      (load_max_iter),
    .block         (load_block),
    .coefficient   (table_coefficient),
    .row_select    (table_row_select),
    .step          (table_step),
    .write_enable  (load_write_enable),
    .write_address (load_write_address),
    .write_high    (load_write_high),
    .write_symbol  (load_write_symbol),
    .word_done     (load_word_done),
    .word_shift    (load_word_shift),
    .word_update   (load_word_update)
  );

  engine_ctrl u_ctrl (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .pin_rst_n            (core_rst_n),
    .first_beat           (first_beat),
    .load_done            (load_done),
    .load_framing         (load_framing_flag),
    .load_tag             (load_tag_q),
    .load_threshold       (load_threshold),
    .load_max_iter        (load_max_iter),
    .load_block           (load_block),
    .load_word_done       (load_word_done),
    .load_word_shift      (load_word_shift),
    .start_allowed        (start_allowed),
    .table_coefficient    (table_coefficient),
    .table_row_select     (table_row_select),
    .table_step           (table_step),
    .ring_clear           (ring_clear),
    .ring_step            (ring_step),
    .ring_shift           (ring_shift),
    .sample_select        (sample_select),
    .sample_real          (sample_real),
    .zero                 (zero),
    .inverse_matrix       (inverse_matrix),
    .threshold            (threshold),
    .flip_real            (flip_real),
    .coefficient_matrix   (coefficient_matrix),
    .landing_select       (landing_select),
    .landing_step         (landing_step),
    .read_valid           (read_valid),
    .read_set             (read_set),
    .read_address         (read_address),
    .write_valid          (write_valid),
    .write_set            (write_set),
    .write_address        (write_address),
    .writes_pending       (writes_pending),
    .unload_start         (unload_start),
    .unload_done          (unload_done),
    .load_ready           (load_ready),
    .status_tag           (status_tag),
    .status_iterations    (status_iterations),
    .status_syndrome_zero (status_syndrome_zero),
    .status_framing       (status_framing)
  );

  syndrome_file #(
    .LANES (LANES)
  ) u_syndrome (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .pin_rst_n     (core_rst_n),
    .scan_en       (scan_en),
    .clear_next    (ring_clear),
    .step_next     (ring_step),
    .shift_next    (ring_shift),
    .update_next   (update),
    .load_next     (load_word_update),
    .sample_select (sample_select),
    .sample_real   (sample_real),
    .sample        (sample),
    .zero          (zero)
  );

  record_mem #(
    .LANES (LANES)
  ) u_records (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .pin_rst_n      (core_rst_n),
    .read_valid     (read_valid),
    .read_set       (read_set),
    .read_address   (read_address),
    .write_valid    (write_valid),
    .write_set      (write_set),
    .write_address  (write_address),
    .write_record   (write_record),
    .load_enable    (load_write_enable),
    .load_address   (load_write_address),
    .load_high      (load_write_high),
    .load_symbol    (load_write_symbol),
    .unload_valid   (unload_valid),
    .unload_address (unload_address),
    .record         (record),
    .unload_symbol  (unload_symbol)
  );

  // Flip loop, one lane per symbol of the word
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    candidate_gen u_candidates (
      .clk            (core_clk),
      .record_in      (record[l]),
      .sample         (sample[l]),
      .inverse_matrix (inverse_matrix),
      .record_out     (offered_record[l]),
      .offer          (offer[l]),
      .score_valid    (score_valid[l]),
      .score_high     (score_high[l]),
      .entry_same     (entry_same[l]),
      .offer_same     (offer_same[l])
    );

    merge_sorter u_merge (
      .clk         (core_clk),
      .threshold   (threshold),
      .record_in   (offered_record[l]),
      .offer       (offer[l]),
      .score_valid (score_valid[l]),
      .score_high  (score_high[l]),
      .entry_same  (entry_same[l]),
      .offer_same  (offer_same[l]),
      .flip_delta  (flip_delta[l]),
      .record_out  (write_record[l])
    );
  end

  syndrome_delta #(
    .LANES (LANES)
  ) u_delta (
    .real_word          (flip_real),
    .flip_delta         (flip_delta),
    .coefficient_matrix (coefficient_matrix),
    .row_select         (landing_select),
    .landing_step       (landing_step),
    .update             (update)
  );

  unload_unit #(
    .LANES (LANES)
  ) u_unload (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .start        (unload_start),
    .done         (unload_done),
    .read_valid   (unload_valid),
    .read_address (unload_address),
    .symbol       (unload_symbol),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_data  (result_data),
    .result_ready (result_ready)
  );

  // Check that the unload starts only after the last write-back, the pin reset covers the first edge
  unload_after_writes: assert property (@(posedge core_clk) disable iff (!rst_n || !core_rst_n) !(unload_valid && writes_pending));
  unload_after_writes_seen: cover property (@(posedge core_clk) disable iff (!rst_n || !core_rst_n) unload_valid && $past(write_valid));

endmodule
