// Codeword load
module load_unit
  import gf64_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         load_valid,
  input  logic                         load_last,
  input  logic [239:0]                 load_data,
  input  logic [15:0]                  load_tag,
  input  logic                         load_framing,
  input  logic [2:0]                   cfg_threshold,
  input  logic [4:0]                   cfg_max_iter,

  input  logic                         start_allowed,
  output logic                         first_beat,
  output logic                         done,
  output logic                         framing,
  output logic [15:0]                  tag,
  output logic [2:0]                   threshold,
  output logic [4:0]                   max_iter,

  output logic [5:0]                   block,
  input  logic [2:0][5:0]              coefficient,
  input  logic [2:0]                   row_select,
  input  logic [3:0][3:0]              step,

  output logic [1:0][2:0]              write_enable,
  output logic [7:0]                   write_address,
  output logic [2:0]                   write_high,
  output logic [7:0][29:0]             write_symbol,

  output logic                         word_done,
  output logic [3:0][3:0]              word_shift,
  output logic [3:0][LANES-1:0][5:0]   word_update
);

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    PAD
  } load_state_t;

  load_state_t        state;
  logic               valid_q;
  logic               last_q;
  logic [239:0]       data_q;
  logic               framing_q;
  logic [7:0]         pair;
  logic [1:0]         phase;
  logic [7:0][5:0]    held;
  logic               take;
  logic               beat;
  logic               final_beat;
  logic [7:0][29:0]   symbol;
  logic [LANES-1:0][5:0] word_first;
  logic [LANES-1:0][5:0] word_first_q;
  logic               block_end_q;
  logic [2:0][LANES-1:0][5:0] check_update;

  // Register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_q    <= load_last;
    data_q    <= load_data;
    tag       <= load_tag;
    framing_q <= load_framing;
    threshold <= cfg_threshold;
    max_iter  <= cfg_max_iter;
  end

  // Take beats while idle or receiving, make zero beats after an early last
  assign take       = valid_q && (state == RECEIVE || (state == IDLE && start_allowed));
  assign beat       = take || state == PAD;
  assign final_beat = beat && pair == 8'd143 && phase == 2'd2;
  assign first_beat = take && state == IDLE;
  assign done       = final_beat;
  assign block      = pair[7:2];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      symbol[i] = (state == PAD) ? 30'd0 : data_q[30*i +: 30];
    end
  end

  // Step through the beat pattern, three beats fill two words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pair  <= '0;
      phase <= '0;
    end else if (beat) begin
      if (final_beat) begin
        state <= IDLE;
        pair  <= '0;
        phase <= '0;
      end else begin
        if (take && last_q) begin
          state <= PAD;
        end else if (state == IDLE) begin
          state <= RECEIVE;
        end
        if (phase == 2'd2) begin
          pair  <= pair + 8'd1;
          phase <= 2'd0;
        end else begin
          phase <= phase + 2'd1;
        end
      end
    end
  end

  // Flag a framing error at the last beat, an early last always counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing <= 1'b0;
    end else if (take && last_q) begin
      framing <= framing_q || !final_beat;
    end else if (first_beat) begin
      framing <= 1'b0;
    end
  end

  // Write two groups of four records per beat
  always_comb begin
    write_enable  = '0;
    write_high    = '0;
    write_address = pair;
    write_symbol  = symbol;
    if (beat) begin
      case (phase)
        2'd0: begin
          write_enable[0] = 3'b011;
          write_high      = 3'b010;
        end
        2'd1: begin
          write_enable[0] = 3'b100;
          write_enable[1] = 3'b001;
          write_high      = 3'b001;
        end
        default: begin
          write_enable[1] = 3'b110;
          write_high      = 3'b100;
        end
      endcase
    end
  end

  // Hold first candidates until their word is complete
  always_ff @(posedge clk) begin
    if (beat && phase == 2'd0) begin
      for (int i = 0; i < 8; i++) begin
        held[i] <= symbol[i][5:0];
      end
    end else if (beat && phase == 2'd1) begin
      for (int i = 0; i < 4; i++) begin
        held[i] <= symbol[4 + i][5:0];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (phase == 2'd1) begin
        word_first[l] = (l < 8) ? held[l % 8] : symbol[l - 8][5:0];
      end else begin
        word_first[l] = (l < 4) ? held[l % 8] : symbol[(l + 4) % 8][5:0];
      end
    end
  end

  // Register each complete word, and zero otherwise so that it adds nothing. The syndrome
  // contribution follows a cycle later, when the table lookup holds the same block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_done   <= 1'b0;
      block_end_q <= 1'b0;
    end else begin
      word_done   <= beat && phase != 2'd0;
      block_end_q <= beat && pair[1:0] == 2'd3 && phase == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      word_first_q[l] <= (beat && phase != 2'd0) ? word_first[l] : 6'd0;
    end
  end

  // Add the word to the syndrome
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [5:0][5:0] matrix;
      matrix = multiplier_matrix(coefficient[k]);
      for (int l = 0; l < LANES; l++) begin
        check_update[k][l] = apply_matrix(matrix, word_first_q[l]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      word_update[0][l] = row_select[0] ? 6'd0 : check_update[0][l];
      word_update[1][l] = row_select[0] ? check_update[0][l] : (row_select[1] ? 6'd0 : check_update[1][l]);
      word_update[2][l] = row_select[1] ? check_update[1][l] : (row_select[2] ? 6'd0 : check_update[2][l]);
      word_update[3][l] = row_select[2] ? check_update[2][l] : 6'd0;
    end
  end

  // Step the rings by the block step after the last word of a block
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      word_shift[r] = block_end_q ? step[r] : 4'd0;
    end
  end

endmodule
