// Engine controller against a mutated copy
module control_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        first_beat,
  input logic        load_done,
  input logic        load_framing,
  input logic [15:0] load_tag,
  input logic [2:0]  load_threshold,
  input logic [4:0]  load_max_iter,
  input logic [5:0]  load_block,
  input logic        load_word_done,
  input logic [15:0] load_word_shift,
  input logic        zero,
  input logic        unload_done
);

  localparam int OUTPUTS = 345;

  logic [OUTPUTS-1:0] original;
  logic [OUTPUTS-1:0] mutant;

  // Both copies on the same inputs, every output in one word
  engine_ctrl_formal u_original (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pin_rst_n            (1'b1),
    .first_beat           (first_beat),
    .load_done            (load_done),
    .load_framing         (load_framing),
    .load_tag             (load_tag),
    .load_threshold       (load_threshold),
    .load_max_iter        (load_max_iter),
    .load_block           (load_block),
    .load_word_done       (load_word_done),
    .load_word_shift      (load_word_shift),
    .start_allowed        (original[0]),
    .table_coefficient    (original[18:1]),
    .table_row_select     (original[21:19]),
    .table_step           (original[37:22]),
    .ring_clear           (original[38]),
    .ring_step            (original[39]),
    .ring_shift           (original[55:40]),
    .sample_select        (original[58:56]),
    .sample_real          (original[59]),
    .zero                 (zero),
    .inverse_matrix       (original[167:60]),
    .threshold            (original[170:168]),
    .flip_real            (original[171]),
    .coefficient_matrix   (original[279:172]),
    .landing_select       (original[282:280]),
    .landing_step         (original[298:283]),
    .read_valid           (original[299]),
    .read_set             (original[300]),
    .read_address         (original[308:301]),
    .write_valid          (original[309]),
    .write_set            (original[310]),
    .write_address        (original[318:311]),
    .writes_pending       (original[319]),
    .unload_start         (original[320]),
    .unload_done          (unload_done),
    .load_ready           (original[321]),
    .status_tag           (original[337:322]),
    .status_iterations    (original[342:338]),
    .status_syndrome_zero (original[343]),
    .status_framing       (original[344])
  );

  engine_ctrl_m244 u_mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pin_rst_n            (1'b1),
    .first_beat           (first_beat),
    .load_done            (load_done),
    .load_framing         (load_framing),
    .load_tag             (load_tag),
    .load_threshold       (load_threshold),
    .load_max_iter        (load_max_iter),
    .load_block           (load_block),
    .load_word_done       (load_word_done),
    .load_word_shift      (load_word_shift),
    .start_allowed        (mutant[0]),
    .table_coefficient    (mutant[18:1]),
    .table_row_select     (mutant[21:19]),
    .table_step           (mutant[37:22]),
    .ring_clear           (mutant[38]),
    .ring_step            (mutant[39]),
    .ring_shift           (mutant[55:40]),
    .sample_select        (mutant[58:56]),
    .sample_real          (mutant[59]),
    .zero                 (zero),
    .inverse_matrix       (mutant[167:60]),
    .threshold            (mutant[170:168]),
    .flip_real            (mutant[171]),
    .coefficient_matrix   (mutant[279:172]),
    .landing_select       (mutant[282:280]),
    .landing_step         (mutant[298:283]),
    .read_valid           (mutant[299]),
    .read_set             (mutant[300]),
    .read_address         (mutant[308:301]),
    .write_valid          (mutant[309]),
    .write_set            (mutant[310]),
    .write_address        (mutant[318:311]),
    .writes_pending       (mutant[319]),
    .unload_start         (mutant[320]),
    .unload_done          (unload_done),
    .load_ready           (mutant[321]),
    .status_tag           (mutant[337:322]),
    .status_iterations    (mutant[342:338]),
    .status_syndrome_zero (mutant[343]),
    .status_framing       (mutant[344])
  );

  // Count the cycles of the reset in progress, saturating, and note the first reset
  logic [4:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 5'd31) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
    if (!rst_n && reset_cycles == 5'd15) begin
      reset_seen <= 1'b1;
    end
  end

  // Every reset lasts 24 cycles or more at the engine's logic, against the specification's 71.
  // From the sixteenth cycle of the first reset on, both copies hold the same state and outputs,
  // except in the first sixteen cycles of a later reset. The engine's other control registers are
  // then held in reset, the syndrome ring's clock enable among them, so the ring stands still,
  // and the data pipelines behind the controller have eight more cycles of reset to refill.
`ifdef SHORT_RESET
  localparam int RESET_CYCLES = 1;
`else
  localparam int RESET_CYCLES = 24;
`endif

  always_comb begin
    if (reset_cycles != 5'd0 && reset_cycles < 5'(RESET_CYCLES)) assume (!rst_n);
    if (reset_seen && (rst_n || reset_cycles >= 5'd16)) begin
      assert (mutant == original);
      assert (u_mutant.state == u_original.state);
      assert (u_mutant.settle_count == u_original.settle_count);
      assert (u_mutant.max_iter == u_original.max_iter);
      assert (u_mutant.zero_found == u_original.zero_found);
      assert (u_mutant.tail == u_original.tail);
      assert (u_mutant.active_q == u_original.active_q);
      assert (u_mutant.real_q == u_original.real_q);
      assert (u_mutant.word_q == u_original.word_q);
      assert (u_mutant.iteration_q == u_original.iteration_q);
      assert (u_mutant.select_q == u_original.select_q);
      assert (u_mutant.landing_q == u_original.landing_q);
      assert (u_mutant.step_q == u_original.step_q);
      assert (u_mutant.coefficient_q == u_original.coefficient_q);
      assert (u_mutant.inverse_q == u_original.inverse_q);
    end
  end

endmodule
