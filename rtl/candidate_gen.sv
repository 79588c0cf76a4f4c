// Check offers for one lane
module candidate_gen
  import gf64_pkg::*;
(
  input  logic                 clk,
  input  logic [62:0]          record_in,
  input  logic [2:0][5:0]      sample,
  input  logic [2:0][5:0][5:0] inverse_matrix,
  output logic [62:0]          record_out,
  output logic [2:0][5:0]      offer,
  output logic [2:0]           score_valid,
  output logic [2:0]           score_high,
  output logic [2:0][2:0]      entry_same,
  output logic [2:0]           offer_same
);

  logic [62:0]     record_q;
  logic [2:0][5:0] correction_q;
  logic [5:0]      hard;
  logic [5:0]  distance_0;
  logic [5:0]  distance_1;
  logic [5:0]  distance_2;
  logic [2:0][5:0] entry_distance;

  // Multiply the samples by the inverse coefficients as they are taken
  always_ff @(posedge clk) begin
    record_q <= record_in;
    for (int k = 0; k < 3; k++) begin
      correction_q[k] <= apply_matrix(inverse_matrix[k], sample[k]);
    end
  end

  // Precompute the distance from the hard decision to each candidate
  assign hard       = record_q[5:0];
  assign distance_0 = hard ^ record_q[11:6];
  assign distance_1 = hard ^ record_q[21:16];
  assign distance_2 = hard ^ record_q[31:26];

  // Precompute the distance from the hard decision to each vote table symbol
  for (genvar i = 0; i < 3; i++) begin : g_entry
    assign entry_distance[i] = hard ^ record_q[36 + 9*i +: 6];
  end

  // Offer and score per check, a zero syndrome offers the hard decision itself
  always_ff @(posedge clk) begin
    record_out <= record_q;
    for (int k = 0; k < 3; k++) begin
      logic hit_0;
      logic hit_1;
      logic hit_2;
      hit_0 = correction_q[k] == distance_0;
      hit_1 = correction_q[k] == distance_1;
      hit_2 = correction_q[k] == distance_2;
      offer[k]       <= hard ^ correction_q[k];
      score_valid[k] <= (|correction_q[k]) & (hit_0 | hit_1 | hit_2);
      score_high[k]  <= hit_0 ? record_q[15] : (hit_1 ? record_q[25] : record_q[35]);
    end
  end

  // Match the offers with the table symbols and with each other for the folds
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 3; i++) begin
        entry_same[k][i] <= correction_q[k] == entry_distance[i];
      end
    end
    offer_same[0] <= correction_q[0] == correction_q[1];
    offer_same[1] <= correction_q[0] == correction_q[2];
    offer_same[2] <= correction_q[1] == correction_q[2];
  end

endmodule
