// Syndrome change of flipped symbols
module syndrome_delta
  import gf64_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                              real_word,
  input  logic [LANES-1:0][5:0]             flip_delta,
  input  logic [2:0][5:0][5:0]              coefficient_matrix,
  input  logic [2:0]                        row_select,
  input  logic [3:0][3:0]                   landing_step,
  output logic [3:0][2*LANES-1:0][5:0]      update
);

  localparam int WINDOW = 2 * LANES;
  localparam int SPAN = 3 * LANES;

  logic [LANES-1:0][2:0][5:0] delta;
  logic [3:0][LANES-1:0][5:0] ring_delta;

  // Multiply each change by the coefficient of each check
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 3; k++) begin
        delta[l][k] = real_word ? apply_matrix(coefficient_matrix[k], flip_delta[l]) : 6'd0;
      end
    end
  end

  // Route checks to rings, check k uses ring k or k+1
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ring_delta[0][l] = row_select[0] ? 6'd0 : delta[l][0];
      ring_delta[1][l] = row_select[0] ? delta[l][0] : (row_select[1] ? 6'd0 : delta[l][1]);
      ring_delta[2][l] = row_select[1] ? delta[l][1] : (row_select[2] ? 6'd0 : delta[l][2]);
      ring_delta[3][l] = row_select[2] ? delta[l][2] : 6'd0;
    end
  end

  // Place lane l at position l + LANES - step, the ring has moved on by seven words
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [SPAN-1:0][5:0] placed;
      logic [SPAN-1:0][5:0] by_one;
      logic [SPAN-1:0][5:0] by_two;
      logic [SPAN-1:0][5:0] by_four;
      logic [SPAN-1:0][5:0] by_eight;
      placed = '0;
      placed[WINDOW-1:LANES] = ring_delta[r];
      by_one   = landing_step[r][0] ? placed >> 6 : placed;
      by_two   = landing_step[r][1] ? by_one >> 12 : by_one;
      by_four  = landing_step[r][2] ? by_two >> 24 : by_two;
      by_eight = landing_step[r][3] ? by_four >> 48 : by_four;
      update[r] = by_eight[WINDOW-1:0];
    end
  end

endmodule
