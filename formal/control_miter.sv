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

  logic [1:0][OUTPUTS-1:0] outputs;

  // Build the original (copy 0) and the mutant (copy 1) on the same inputs, every output in one word
  for (genvar copy = 0; copy < 2; copy++) begin : copies
    engine_ctrl_m244 #(.MUTANT(copy)) u_engine (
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
      .start_allowed        (outputs[copy][0]),
      .table_coefficient    (outputs[copy][18:1]),
      .table_row_select     (outputs[copy][21:19]),
      .table_step           (outputs[copy][37:22]),
      .ring_clear           (outputs[copy][38]),
      .ring_step            (outputs[copy][39]),
      .ring_shift           (outputs[copy][55:40]),
      .sample_select        (outputs[copy][58:56]),
      .sample_real          (outputs[copy][59]),
      .zero                 (zero),
      .inverse_matrix       (outputs[copy][167:60]),
      .threshold            (outputs[copy][170:168]),
      .flip_real            (outputs[copy][171]),
      .coefficient_matrix   (outputs[copy][279:172]),
      .landing_select       (outputs[copy][282:280]),
      .landing_step         (outputs[copy][298:283]),
      .read_valid           (outputs[copy][299]),
      .read_set             (outputs[copy][300]),
      .read_address         (outputs[copy][308:301]),
      .write_valid          (outputs[copy][309]),
      .write_set            (outputs[copy][310]),
      .write_address        (outputs[copy][318:311]),
      .writes_pending       (outputs[copy][319]),
      .unload_start         (outputs[copy][320]),
      .unload_done          (unload_done),
      .load_ready           (outputs[copy][321]),
      .status_tag           (outputs[copy][337:322]),
      .status_iterations    (outputs[copy][342:338]),
      .status_syndrome_zero (outputs[copy][343]),
      .status_framing       (outputs[copy][344])
    );
  end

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
      assert (outputs[1] == outputs[0]);
      assert (copies[1].u_engine.state == copies[0].u_engine.state);
      assert (copies[1].u_engine.settle_count == copies[0].u_engine.settle_count);
      assert (copies[1].u_engine.max_iter == copies[0].u_engine.max_iter);
      assert (copies[1].u_engine.zero_found == copies[0].u_engine.zero_found);
      assert (copies[1].u_engine.tail == copies[0].u_engine.tail);
      assert (copies[1].u_engine.active_q == copies[0].u_engine.active_q);
      assert (copies[1].u_engine.real_q == copies[0].u_engine.real_q);
      assert (copies[1].u_engine.word_q == copies[0].u_engine.word_q);
      assert (copies[1].u_engine.iteration_q == copies[0].u_engine.iteration_q);
      assert (copies[1].u_engine.select_q == copies[0].u_engine.select_q);
      assert (copies[1].u_engine.landing_q == copies[0].u_engine.landing_q);
      assert (copies[1].u_engine.step_q == copies[0].u_engine.step_q);
      assert (copies[1].u_engine.coefficient_q == copies[0].u_engine.coefficient_q);
      assert (copies[1].u_engine.inverse_q == copies[0].u_engine.inverse_q);
    end
  end

endmodule
