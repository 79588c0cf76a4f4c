// Vote table merge and flip for one lane
module merge_sorter (
  input  logic            clk,
  input  logic [2:0]      threshold,
  input  logic [62:0]     record_in,
  input  logic [2:0][5:0] offer,
  input  logic [2:0]      score_valid,
  input  logic [2:0]      score_high,
  input  logic [2:0][2:0] entry_same,
  input  logic [2:0]      offer_same,
  output logic [5:0]      flip_delta,
  output logic [62:0]     record_out
);

  // Vote table entry {later[1:0], count[2:0], symbol[5:0]}, entry i of a table at bits [11i+10:11i].
  // The later flags tell whether the offers still to be folded equal the entry's symbol. They are
  // compared a stage ahead and move with the entry, so no fold waits for a symbol compare.
  typedef logic [10:0] entry_t;
  typedef entry_t [2:0] entry_table_t;

  // Fold one scored offer into a sorted table, where same[i] tells whether entry i holds the offer
  function automatic entry_table_t fold(input entry_table_t votes, input logic [2:0] same, input entry_t offered,
                                        input logic valid, input logic high);
    logic [2:0] n0;
    logic [2:0] n1;
    logic [2:0] n2;
    logic [2:0] score;
    logic [3:0] sum0;
    logic [3:0] sum1;
    logic [3:0] sum2;
    logic [2:0] total0;
    logic [2:0] total1;
    logic [2:0] total2;
    logic       match0;
    logic       match1;
    logic       match2;
    entry_t     e0;
    entry_t     e1;
    entry_t     e2;
    entry_t     added;
    entry_t     raised0;
    entry_t     raised1;
    entry_t     raised2;
    e0 = votes[0];
    e1 = votes[1];
    e2 = votes[2];
    n0 = e0[8:6];
    n1 = e1[8:6];
    n2 = e2[8:6];
    score = {1'b0, valid, valid & high};

    // Match and add for every entry in parallel
    match0 = (n0 != 3'd0) && same[0];
    match1 = (n1 != 3'd0) && same[1];
    match2 = (n2 != 3'd0) && same[2];
    sum0 = {1'b0, n0} + {1'b0, score};
    sum1 = {1'b0, n1} + {1'b0, score};
    sum2 = {1'b0, n2} + {1'b0, score};
    total0 = sum0[3] ? 3'd7 : sum0[2:0];
    total1 = sum1[3] ? 3'd7 : sum1[2:0];
    total2 = sum2[3] ? 3'd7 : sum2[2:0];
    added   = {offered[10:9], score, offered[5:0]};
    raised0 = {offered[10:9], total0, offered[5:0]};
    raised1 = {offered[10:9], total1, offered[5:0]};
    raised2 = {offered[10:9], total2, offered[5:0]};

    // Pick the changed entry, then move it up past every smaller count
    fold = votes;
    if (!valid) begin
      fold = votes;
    end else if (match0) begin
      fold = {e2, e1, raised0};
    end else if (match1) begin
      if (n0 < total1) begin
        fold = {e2, e0, raised1};
      end else begin
        fold = {e2, raised1, e0};
      end
    end else if (match2) begin
      if (n0 < total2) begin
        fold = {e1, e0, raised2};
      end else if (n1 < total2) begin
        fold = {e1, raised2, e0};
      end else begin
        fold = {raised2, e1, e0};
      end
    end else if (n0 == 3'd0) begin
      fold = {e2, e1, added};
    end else if (n1 == 3'd0) begin
      if (n0 < score) begin
        fold = {e2, e0, added};
      end else begin
        fold = {e2, added, e0};
      end
    end else if (n2 < score) begin
      if (n0 < score) begin
        fold = {e1, e0, added};
      end else if (n1 < score) begin
        fold = {e1, added, e0};
      end else begin
        fold = {added, e1, e0};
      end
    end
  endfunction

  entry_table_t    table_in;
  entry_table_t    folded_a;
  entry_table_t    table_a;
  entry_table_t    folded_b;
  entry_table_t    table_b;
  entry_table_t    folded_c;
  logic [35:0]     base_a;
  logic [35:0]     base_b;
  logic [35:0]     base_c;
  logic [2:0][8:0] votes_a;
  logic [2:0][8:0] votes_b;
  logic [2:0][8:0] votes_c;
  logic [2:0][1:0] later_a;
  logic [2:0]      later_b;
  logic [1:0][5:0] offer_b;
  logic [1:0]      valid_b;
  logic [1:0]      high_b;
  logic            same_bc;
  logic [5:0]      offer_c;
  logic            valid_c;
  logic            high_c;
  logic            flip;

  // Fold the offer of the first check
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      table_in[i] = {entry_same[2][i], entry_same[1][i], record_in[36 + 9*i +: 9]};
    end
    folded_a = fold(table_in, entry_same[0], {offer_same[1], offer_same[0], 3'd0, offer[0]},
                    score_valid[0], score_high[0]);
  end

  always_ff @(posedge clk) begin
    base_a  <= record_in[35:0];
    for (int i = 0; i < 3; i++) begin
      votes_a[i] <= folded_a[i][8:0];
      later_a[i] <= folded_a[i][10:9];
    end
    offer_b <= offer[2:1];
    valid_b <= score_valid[2:1];
    high_b  <= score_high[2:1];
    same_bc <= offer_same[2];
  end

  // Fold the offer of the second check
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      table_a[i] = {1'b0, later_a[i][1], votes_a[i]};
    end
    folded_b = fold(table_a, {later_a[2][0], later_a[1][0], later_a[0][0]}, {1'b0, same_bc, 3'd0, offer_b[0]},
                    valid_b[0], high_b[0]);
  end

  always_ff @(posedge clk) begin
    base_b  <= base_a;
    for (int i = 0; i < 3; i++) begin
      votes_b[i] <= folded_b[i][8:0];
      later_b[i] <= folded_b[i][9];
    end
    offer_c <= offer_b[1];
    valid_c <= valid_b[1];
    high_c  <= high_b[1];
  end

  // Fold the offer of the third check
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      table_b[i] = {2'b00, votes_b[i]};
    end
    folded_c = fold(table_b, later_b, {5'd0, offer_c}, valid_c, high_c);
  end

  always_ff @(posedge clk) begin
    base_c  <= base_b;
    for (int i = 0; i < 3; i++) begin
      votes_c[i] <= folded_c[i][8:0];
    end
  end

  // Flip to the leading entry once its count reaches the threshold
  assign flip = votes_c[0][8:6] >= threshold;

  always_ff @(posedge clk) begin
    flip_delta <= flip ? (base_c[5:0] ^ votes_c[0][5:0]) : 6'd0;
    if (flip) begin
      record_out <= {27'd0, base_c[35:6], votes_c[0][5:0]};
    end else begin
      record_out <= {votes_c, base_c[35:0]};
    end
  end

endmodule
