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
  logic        stall_q;
  logic [3:1]  valid_q;
  beat_t [3:1] beat_q;
  beat_t       expect_beat;
  logic        hit;
  logic        can_load;
  logic        accept;
  logic [15:0][5:0] packed_symbol;

  // Issue one beat read per cycle, both sets at once
  assign read_valid      = (start || running) && issue_left && !stall_q;
  assign read_address[0] = {1'b0, issue_beat.pair, issue_beat.phase != 2'd0};
  assign read_address[1] = {1'b0, issue_beat.pair, issue_beat.phase == 2'd2};

  assign can_load = !result_valid || result_ready;
  assign accept   = result_valid && result_ready;
  assign hit      = valid_q[3] && beat_q[3] == expect_beat;
  assign done     = accept && result_last;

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

  // Stop reading while the output is held, and replay a beat that found the output full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      issue_left  <= 1'b1;
      issue_beat  <= '0;
      expect_beat <= '0;
      stall_q     <= 1'b0;
    end else begin
      stall_q <= result_valid && !result_ready;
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
        if (hit && !can_load) begin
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
        if (hit && can_load) begin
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

  // Hold the output until it is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last  <= 1'b0;
    end else if (hit && can_load) begin
      result_valid <= 1'b1;
      result_last  <= beat_q[3] == LAST_BEAT;
    end else if (accept) begin
      result_valid <= 1'b0;
      result_last  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hit && can_load) begin
      result_data <= packed_symbol;
    end
  end

endmodule
