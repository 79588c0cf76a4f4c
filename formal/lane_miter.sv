// Flip loop lane against a mutated copy

// Take the mutated module of the task for both copies, or the original where the task has none
`ifdef SORTER
`define SORTER_COPY(copy) `SORTER #(.MUTANT(copy))
`else
`define SORTER_COPY(copy) merge_sorter
`endif
`ifdef CANDIDATES
`define CANDIDATES_COPY(copy) `CANDIDATES #(.MUTANT(copy))
`else
`define CANDIDATES_COPY(copy) candidate_gen
`endif

module lane_miter (
  input  logic                 clk,
  input  logic [1:0][62:0]     record_in,
  input  logic [2:0][5:0]      sample,
  input  logic [2:0][5:0][5:0] inverse_matrix,
  input  logic                 tracked
);

  // The threshold is taken with the first beat and holds for the whole codeword. It lies in the
  // specification's range of 1 to 7: at 0 a pass flips every record to entry 0 even when it is
  // empty, which the mutant of line 97 shows.
  logic [2:0] threshold;

  always_ff @(posedge clk) begin
    threshold <= threshold;
  end

  // Record {vote table[62:36], candidates[35:6], hard decision[5:0]}, entry i at [36+9i +: 9] as
  // {count[2:0], symbol[5:0]}. A table is well formed when its counts are sorted, an entry of
  // count 0 is all zero, entry 2 is empty, and each other entry holds a distinct candidate other
  // than the hard decision, which is itself a candidate.
  function automatic logic candidate(input logic [62:0] record, input logic [5:0] symbol);
    return symbol == record[11:6] || symbol == record[21:16] || symbol == record[31:26];
  endfunction

  function automatic logic well_formed(input logic [62:0] record, input logic hard_free);
    logic [8:0] entry0;
    logic [8:0] entry1;
    logic [8:0] entry2;
    entry0 = record[44:36];
    entry1 = record[53:45];
    entry2 = record[62:54];
    return (hard_free || candidate(record, record[5:0])) && entry2 == 9'd0 && entry0[8:6] >= entry1[8:6] &&
           (entry0[8:6] == 3'd0 ? entry0 == 9'd0 : candidate(record, entry0[5:0]) && entry0[5:0] != record[5:0]) &&
           (entry1[8:6] == 3'd0 ? entry1 == 9'd0 :
              candidate(record, entry1[5:0]) && entry1[5:0] != record[5:0] && entry1[5:0] != entry0[5:0]);
  endfunction

  // Records that no output can tell apart: the same hard decision, candidates and counts, and
  // the same symbol in every entry whose count is not 0
  function automatic logic similar(input logic [62:0] first, input logic [62:0] second);
    logic same;
    same = first[35:0] == second[35:0];
    for (int i = 0; i < 3; i++) begin
      same = same && first[36 + 9*i + 6 +: 3] == second[36 + 9*i + 6 +: 3] &&
             (first[36 + 9*i + 6 +: 3] == 3'd0 || first[36 + 9*i +: 6] == second[36 + 9*i +: 6]);
    end
    return same;
  endfunction

  logic [1:0][5:0]  flip_delta;
  logic [1:0][62:0] record_out;

  // Build the original lane as the engine wires it (copy 0) and the mutated one (copy 1), each on
  // its own record with the same samples
  for (genvar copy = 0; copy < 2; copy++) begin : copies
    logic [62:0]     offered_record;
    logic [2:0][5:0] offer;
    logic [2:0]      score_valid;
    logic [2:0]      score_high;
    logic [2:0][2:0] entry_same;
    logic [2:0]      offer_same;

    `CANDIDATES_COPY(copy) u_candidates (
      .clk            (clk),
      .record_in      (record_in[copy]),
      .sample         (sample),
      .inverse_matrix (inverse_matrix),
      .record_out     (offered_record),
      .offer          (offer),
      .score_valid    (score_valid),
      .score_high     (score_high),
      .entry_same     (entry_same),
      .offer_same     (offer_same)
    );

    `SORTER_COPY(copy) u_merge (
      .clk         (clk),
      .threshold   (threshold),
      .record_in   (offered_record),
      .offer       (offer),
      .score_valid (score_valid),
      .score_high  (score_high),
      .entry_same  (entry_same),
      .offer_same  (offer_same),
      .flip_delta  (flip_delta[copy]),
      .record_out  (record_out[copy])
    );
  end

  // Follow each tracked record through the six stages from the memory read to the write-back
  logic [5:0] tags = '0;

  always_ff @(posedge clk) begin
    tags <= {tags[4:0], tracked};
  end

  // The open tasks drop the hard decision's rule, or the whole table rule
`ifdef HARD_FREE
  localparam logic HARD_IS_FREE = 1'b1;
`else
  localparam logic HARD_IS_FREE = 1'b0;
`endif

  // A record read for decoding was written by the load (hard decision c0, empty table) or by
  // this lane, which keeps the form (task table). The mutated engine's memory then holds a
  // similar record at the same address.
  always_comb begin
    assume (threshold != 3'd0);
    if (tracked) begin
`ifndef RECORD_FREE
      assume (well_formed(record_in[0], HARD_IS_FREE));
`endif
      assume (similar(record_in[0], record_in[1]));
    end

`ifdef CHECK_TABLE
    // Entry 2 of the table entering each fold is empty, so no fold takes its match2 branch
    if (tags[1]) assert (copies[0].u_merge.table_in[2][8:6] == 3'd0);
    if (tags[2]) assert (copies[0].u_merge.table_a[2][8:6] == 3'd0);
    if (tags[3]) assert (copies[0].u_merge.table_b[2][8:6] == 3'd0);
    if (tags[5]) assert (well_formed(record_out[0], 1'b0));
`endif

    if (tags[5]) begin
      assert (similar(record_out[0], record_out[1]));
      assert (flip_delta[0] == flip_delta[1]);
    end
  end

endmodule
