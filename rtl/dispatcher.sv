// Input stream dispatcher

module dispatcher (
  input  logic                 core_clk,
  input  logic                 reset_n,
  input  logic                 port_reset_n,
  input  logic                 pin_reset_n,

  // Input stream
  input  logic [239:0]         s_axis_tdata,
  input  logic                 s_axis_tvalid,
  input  logic                 s_axis_tlast,
  input  logic [15:0]          s_axis_tuser,
  output logic                 s_axis_tready,

  // Configuration, taken with the first beat
  input  logic [2:0]           cfg_threshold,
  input  logic [4:0]           cfg_max_iter,

  // Engine load buses, one per row of four engines
  input  logic [7:0]           load_ready,
  output logic [7:0]           load_valid,
  output logic [1:0][239:0]    row_data,
  output logic [1:0]           row_last,
  output logic [1:0][15:0]     row_tag,
  output logic [1:0]           row_framing,
  output logic [1:0][2:0]      row_threshold,
  output logic [1:0][4:0]      row_max_iter,

  output logic [7:0]           engine_idle
);

  localparam int BEATS = 432;

  typedef enum logic [1:0] {
    WORD_START,
    WORD_LOAD,
    WORD_DROP
  } state_t;

  // Port registers
  logic               in_valid;
  logic [239:0]       in_data;
  logic               in_last;
  logic [15:0]        in_user;
  logic [7:0]         in_config;
  logic [7:0]         config_copy;
  logic               tready_next;

  // Skid entries
  logic [239:0]       skid_data [2];
  logic               skid_last [2];
  logic [15:0]        skid_user [2];
  logic [7:0]         skid_config [2];
  logic               skid_write_pointer;
  logic               skid_read_pointer;
  logic [1:0]         skid_count;
  logic [1:0]         skid_count_next;
  logic               skid_write;
  logic               skid_read;

  logic               head_valid;
  logic [239:0]       head_data;
  logic               head_last;
  logic [15:0]        head_user;
  logic [7:0]         head_config;

  // Codeword state
  state_t             state;
  logic [8:0]         beat;
  logic               final_beat;
  logic [7:0]         current;
  logic               current_row;
  logic               pop;
  logic               send;
  logic               first;
  logic [7:0]         target;
  logic               target_row;
  logic               send_last;
  logic               send_framing;
  state_t             state_next;

  // Engine choice
  logic [7:0]         claim;
  logic [7:0]         claim_next;
  logic [7:0]         free_engines;
  logic [7:0]         choice;
  logic               choice_valid;

  // Register the port inputs
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  // Drop ready one cycle ahead of the unit reset, so that no beat is taken while the unit is in reset
  always_ff @(posedge core_clk) begin
    if (!port_reset_n || !reset_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= tready_next;
    end
  end

  always_ff @(posedge core_clk) begin
    in_data <= s_axis_tdata;
    in_last <= s_axis_tlast;
    in_user <= s_axis_tuser;
  end

  // Pair each beat with the configuration of its acceptance cycle; the copy retimes the bus from the east strip
  always_ff @(posedge core_clk) begin
    config_copy <= {cfg_threshold, cfg_max_iter};
    in_config   <= config_copy;
  end

  // Take the head from the skid, or straight from the port registers when it is empty
  assign head_valid  = (skid_count != 2'd0) || in_valid;
  assign head_data   = (skid_count != 2'd0) ? skid_data[skid_read_pointer] : in_data;
  assign head_last   = (skid_count != 2'd0) ? skid_last[skid_read_pointer] : in_last;
  assign head_user   = (skid_count != 2'd0) ? skid_user[skid_read_pointer] : in_user;
  assign head_config = (skid_count != 2'd0) ? skid_config[skid_read_pointer] : in_config;

  assign pop        = head_valid && ((state != WORD_START) || choice_valid);
  assign skid_write = in_valid && !((skid_count == 2'd0) && pop);
  assign skid_read  = pop && (skid_count != 2'd0);

  assign skid_count_next = skid_count + {1'b0, skid_write} - {1'b0, skid_read};

  // Ready stays high only if two more beats still fit: the one in flight and the next
  assign tready_next = ({1'b0, skid_count_next} + {2'b00, s_axis_tready}) <= 3'd1;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      skid_count         <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_write) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_read) begin
        skid_read_pointer <= !skid_read_pointer;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_write) begin
      skid_data[skid_write_pointer]   <= in_data;
      skid_last[skid_write_pointer]   <= in_last;
      skid_user[skid_write_pointer]   <= in_user;
      skid_config[skid_write_pointer] <= in_config;
    end
  end

  // Frame the codeword: force the end at beat 432, drop the rest through tlast
  always_comb begin
    first        = (state == WORD_START);
    send         = pop && (state != WORD_DROP);
    target       = first ? choice : current;
    target_row   = first ? (choice[7:4] != 4'd0) : current_row;
    send_last    = head_last;
    send_framing = head_last;
    state_next   = state;
    case (state)
      WORD_START: begin
        state_next = head_last ? WORD_START : WORD_LOAD;
      end
      WORD_LOAD: begin
        if (final_beat) begin
          send_last    = 1'b1;
          send_framing = !head_last;
          state_next   = head_last ? WORD_START : WORD_DROP;
        end else if (head_last) begin
          state_next = WORD_START;
        end
      end
      default: begin
        state_next = head_last ? WORD_START : WORD_DROP;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state      <= WORD_START;
      beat       <= '0;
      final_beat <= 1'b0;
      load_valid <= '0;
    end else begin
      load_valid <= send ? target : 8'd0;
      if (pop) begin
        state      <= state_next;
        beat       <= first ? 9'd1 : beat + 9'd1;
        final_beat <= !first && (beat == 9'(BEATS - 2));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (send && first) begin
      current     <= choice;
      current_row <= target_row;
    end
  end

  // Load the row register of the target engine only
  always_ff @(posedge core_clk) begin
    for (int row = 0; row < 2; row++) begin
      if (send && (target_row == 1'(row))) begin
        row_data[row]    <= head_data;
        row_last[row]    <= send_last;
        row_framing[row] <= send_last && send_framing;
        if (first) begin
          row_tag[row]       <= head_user;
          row_threshold[row] <= head_config[7:5];
          row_max_iter[row]  <= head_config[4:0];
        end
      end
    end
  end

  // Claim an engine from its first beat until it reports busy
  assign claim_next   = (claim & engine_idle) | ((send && first) ? choice : 8'd0);
  assign free_engines = engine_idle & ~claim_next;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      engine_idle  <= '0;
      claim        <= '0;
      choice       <= '0;
      choice_valid <= 1'b0;
    end else begin
      engine_idle  <= load_ready;
      claim        <= claim_next;
      choice       <= free_engines & (~free_engines + 8'd1);
      choice_valid <= (free_engines != 8'd0);
    end
  end

  // Skid never overflows; the pin reset covers the first edges, before the retimed reset has reached this unit
  assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                   skid_count <= 2'd2);
  assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                   (skid_count == 2'd2) |-> !skid_write || skid_read);

  // One engine per beat, and a new codeword only to an unclaimed idle engine
  assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                   $onehot0(load_valid));
  assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                   (send && first) |-> $onehot(choice) && ((choice & claim) == 8'd0));

  cover property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                  (skid_count == 2'd2));
  cover property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                  send && first && (skid_count != 2'd0));

endmodule
