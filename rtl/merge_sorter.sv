// Vote table merge and flip for one lane
module merge_sorter (
  input  logic            clk,
  input  logic [2:0]      threshold,
  input  logic [62:0]     record_in,
  input  logic [2:0][5:0] offer,
  input  logic [2:0]      score_valid,
  input  logic [2:0]      score_high,
  output logic [5:0]      flip_delta,
  output logic [62:0]     record_out
);

  // Vote table, entry i is {count[2:0], symbol[5:0]} at bits [9i+8:9i]
  typedef logic [26:0] vote_table_t;

  // Fold one scored offer into a sorted table
  function automatic vote_table_t fold(input vote_table_t votes, input logic [5:0] symbol, input logic valid, input logic high);
    logic [5:0] y0;
    logic [5:0] y1;
    logic [5:0] y2;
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
    logic [8:0] e0;
    logic [8:0] e1;
    logic [8:0] e2;
    y0 = votes[5:0];
    n0 = votes[8:6];
    y1 = votes[14:9];
    n1 = votes[17:15];
    y2 = votes[23:18];
    n2 = votes[26:24];
    e0 = votes[8:0];
    e1 = votes[17:9];
    e2 = votes[26:18];
    score = {1'b0, valid, valid & high};

    // Compare and add for every entry in parallel
    match0 = (n0 != 3'd0) && (y0 == symbol);
    match1 = (n1 != 3'd0) && (y1 == symbol);
    match2 = (n2 != 3'd0) && (y2 == symbol);
    sum0 = {1'b0, n0} + {1'b0, score};
    sum1 = {1'b0, n1} + {1'b0, score};
    sum2 = {1'b0, n2} + {1'b0, score};
    total0 = sum0[3] ? 3'd7 : sum0[2:0];
    total1 = sum1[3] ? 3'd7 : sum1[2:0];
    total2 = sum2[3] ? 3'd7 : sum2[2:0];

    // Pick the changed entry, then move it up past every smaller count
    fold = votes;
    if (!valid) begin
      fold = votes;
    end else if (match0) begin
      fold = {e2, e1, total0, symbol};
    end else if (match1) begin
      if (n0 < total1) begin
        fold = {e2, e0, total1, symbol};
      end else begin
        fold = {e2, total1, symbol, e0};
      end
    end else if (match2) begin
      if (n0 < total2) begin
        fold = {e1, e0, total2, symbol};
      end else if (n1 < total2) begin
        fold = {e1, total2, symbol, e0};
      end else begin
        fold = {total2, symbol, e1, e0};
      end
    end else if (n0 == 3'd0) begin
      fold = {e2, e1, score, symbol};
    end else if (n1 == 3'd0) begin
      if (n0 < score) begin
        fold = {e2, e0, score, symbol};
      end else begin
        fold = {e2, score, symbol, e0};
      end
    end else if (n2 < score) begin
      if (n0 < score) begin
        fold = {e1, e0, score, symbol};
      end else if (n1 < score) begin
        fold = {e1, score, symbol, e0};
      end else begin
        fold = {score, symbol, e1, e0};
      end
    end
  endfunction

  logic [35:0]     base_a;
  logic [35:0]     base_b;
  logic [35:0]     base_c;
  vote_table_t     votes_a;
  vote_table_t     votes_b;
  vote_table_t     votes_c;
  logic [1:0][5:0] offer_b;
  logic [1:0]      valid_b;
  logic [1:0]      high_b;
  logic [5:0]      offer_c;
  logic            valid_c;
  logic            high_c;
  logic            flip;

  // Fold the offer of the first check
  always_ff @(posedge clk) begin
    base_a  <= record_in[35:0];
    votes_a <= fold(record_in[62:36], offer[0], score_valid[0], score_high[0]);
    offer_b <= offer[2:1];
    valid_b <= score_valid[2:1];
    high_b  <= score_high[2:1];
  end

  // Fold the offer of the second check
  always_ff @(posedge clk) begin
    base_b  <= base_a;
    votes_b <= fold(votes_a, offer_b[0], valid_b[0], high_b[0]);
    offer_c <= offer_b[1];
    valid_c <= valid_b[1];
    high_c  <= high_b[1];
  end

  // Fold the offer of the third check
  always_ff @(posedge clk) begin
    base_c  <= base_b;
    votes_c <= fold(votes_b, offer_c, valid_c, high_c);
  end

  // Flip to the leading entry once its count reaches the threshold
  assign flip = votes_c[8:6] >= threshold;

  always_ff @(posedge clk) begin
    flip_delta <= flip ? (base_c[5:0] ^ votes_c[5:0]) : 6'd0;
    if (flip) begin
      record_out <= {27'd0, base_c[35:6], votes_c[5:0]};
    end else begin
      record_out <= {votes_c, base_c[35:0]};
    end
  end

endmodule
