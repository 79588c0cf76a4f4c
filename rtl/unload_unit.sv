// Decoded data read-out
module unload_unit #(
  parameter int LANES = 12
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  output logic                         done,

  output logic                         read_valid,
  output logic [1:0][7:0]              read_address,
  input  logic [1:0][LANES-1:0][5:0]   symbol,

  output logic                         result_valid,
  output logic                         result_last,
  output logic [95:0]                  result_data,
  input  logic                         result_ready
);

  // A beat is named by its address pair and its phase within the pair
  typedef struct packed {
    logic [5:0] pair;
    logic [1:0] phase;
  } beat_t;

  localparam beat_t LAST_BEAT = '{pair: 6'd63, phase: 2'd2};

  logic        running;
  logic        issue_left;
  beat_t       issue_beat;
  logic [3:1]  valid_q;
  beat_t [3:1] beat_q;
  beat_t       expect_beat;
  logic        hit;
  logic        take;
  logic        fresh_valid;
  logic        fresh_last;
  logic [95:0] fresh_data;
  logic        stay_valid;
  logic        stay_last;
  logic [95:0] stay_data;
  logic        ready_q;
  logic        last_shown_q;
  logic        skid_valid;
  logic        skid_last;
  logic [95:0] skid_data;
  logic [15:0][5:0] packed_symbol;

  // Issue one beat read per cycle, both sets at once, and none while the skid register is full
  assign read_valid      = (start || running) && issue_left && !skid_valid;
  assign read_address[0] = {1'b0, issue_beat.pair, issue_beat.phase != 2'd0};
  assign read_address[1] = {1'b0, issue_beat.pair, issue_beat.phase == 2'd2};

  // Take the expected beat whenever the skid register is free, from registered state only
  assign hit  = valid_q[3] && beat_q[3] == expect_beat;
  assign take = hit && !skid_valid;

  // Finish one cycle after the last beat has passed the port
  assign done = ready_q && last_shown_q;

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= {beat_q[2:1], issue_beat};
  end

  // Replay a beat that found the skid register full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      issue_left  <= 1'b1;
      issue_beat  <= '0;
      expect_beat <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (done) begin
        running <= 1'b0;
      end
      if (done) begin
        issue_left  <= 1'b1;
        issue_beat  <= '0;
        expect_beat <= '0;
      end else begin
        if (hit && skid_valid) begin
          issue_left <= 1'b1;
          issue_beat <= beat_q[3];
        end else if (read_valid) begin
          issue_left <= issue_beat != LAST_BEAT;
          if (issue_beat.phase == 2'd2) begin
            issue_beat <= '{pair: issue_beat.pair + 6'd1, phase: 2'd0};
          end else begin
            issue_beat <= '{pair: issue_beat.pair, phase: issue_beat.phase + 2'd1};
          end
        end
        if (take) begin
          if (expect_beat.phase == 2'd2) begin
            expect_beat <= '{pair: expect_beat.pair + 6'd1, phase: 2'd0};
          end else begin
            expect_beat <= '{pair: expect_beat.pair, phase: expect_beat.phase + 2'd1};
          end
        end
      end
    end
  end

  // Pick the sixteen symbols of the beat from the two sets
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      case (beat_q[3].phase)
        2'd0: packed_symbol[i] = (i < 12) ? symbol[0][i % 12] : symbol[1][(i + 12) % 12];
        2'd1: packed_symbol[i] = (i < 8) ? symbol[1][(i + 4) % 12] : symbol[0][(i + 4) % 12];
        default: packed_symbol[i] = (i < 4) ? symbol[0][(i + 8) % 12] : symbol[1][(i + 8) % 12];
      endcase
    end
  end

  // Register the port handshake. Beside this flop, result_ready reaches only the output and skid registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      last_shown_q <= 1'b0;
    end else begin
      ready_q      <= result_ready;
      last_shown_q <= result_valid && result_last;
    end
  end

  // Next beat for the output, from the skid register first
  assign fresh_valid = skid_valid || take;
  assign fresh_last  = skid_valid ? skid_last : take && beat_q[3] == LAST_BEAT;
  assign fresh_data  = skid_valid ? skid_data : packed_symbol;

  // Output held when not ready, or filled if it was empty
  assign stay_valid = result_valid || fresh_valid;
  assign stay_last  = result_valid ? result_last : fresh_last;
  assign stay_data  = result_valid ? result_data : fresh_data;

  // Choose between the two with result_ready alone, as the input arrives late in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last  <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      result_valid <= result_ready ? fresh_valid : stay_valid;
      result_last  <= result_ready ? fresh_last : stay_last;
      skid_valid   <= result_ready ? 1'b0 : result_valid && (skid_valid || take);
    end
  end

  always_ff @(posedge clk) begin
    result_data <= result_ready ? fresh_data : stay_data;
  end

  // Skid register, filled by a beat that arrives while the output is held
  always_ff @(posedge clk) begin
    if (take) begin
      skid_data <= packed_symbol;
      skid_last <= beat_q[3] == LAST_BEAT;
    end
  end

endmodule
