// Output stream collector

module collector (
  input  logic                 core_clk,
  input  logic                 reset_n,
  input  logic                 port_reset_n,
  input  logic                 pin_reset_n,

  // Engine results
  input  logic [7:0]           result_valid,
  input  logic [7:0]           result_last,
  input  logic [7:0][95:0]     result_data,
  output logic [7:0]           result_ready,
  input  logic [7:0][15:0]     status_tag,
  input  logic [7:0][4:0]      status_iterations,
  input  logic [7:0]           status_syndrome_zero,
  input  logic [7:0]           status_framing,

  // Output stream
  output logic [127:0]         m_axis_tdata,
  output logic                 m_axis_tvalid,
  output logic                 m_axis_tlast,
  input  logic                 m_axis_tready,

  // Status beat accepted
  output logic                 event_valid,
  output logic [2:0]           event_engine,
  output logic [4:0]           event_iterations,
  output logic                 event_failure,
  output logic                 event_crc_error
);

  localparam int ENGINES     = 8;
  localparam int FIFO_DEPTH  = 4;
  localparam int DATA_BEATS  = 144;
  localparam int CRC_BEATS   = 128;

  typedef enum logic {
    COLLECT_IDLE,
    COLLECT_BUSY
  } state_t;

  // Engine side
  logic [7:0]           capture_valid;
  logic [7:0]           capture_last;
  logic [7:0][95:0]     capture_data;
  logic [7:0][15:0]     capture_tag;
  logic [7:0][4:0]      capture_iterations;
  logic [7:0]           capture_zero;
  logic [7:0]           capture_framing;

  state_t               state;
  logic [2:0]           grant;
  logic [2:0]           pick;
  logic [2:0]           candidate;
  logic                 pick_found;
  logic                 ready_active;
  logic [7:0]           ready_history;
  logic                 ready_next;
  logic                 taken;
  logic                 last_taken;
  logic                 last_received;

  logic [15:0]          word_tag;
  logic [4:0]           word_iterations;
  logic                 word_zero;
  logic                 word_framing;

  // Beat queue
  logic [95:0]          fifo_data [FIFO_DEPTH];
  logic                 fifo_last [FIFO_DEPTH];
  logic [1:0]           fifo_write_pointer;
  logic [1:0]           fifo_read_pointer;
  logic [2:0]           fifo_count;
  logic [2:0]           fifo_count_next;
  logic [95:0]          head_data;
  logic                 head_valid;

  // Repacking
  logic [1:0]           phase;
  logic [95:0]          residue;
  logic [7:0]           produce_index;
  logic                 status_due;
  logic                 status_load;
  logic                 consume;
  logic [127:0]         packed_beat;
  logic [127:0]         status_beat;

  logic                 gen_valid;
  logic [127:0]         gen_data;
  logic                 gen_last;
  logic                 gen_fire;
  logic                 gen_free;

  // CRC
  logic [7:0]           sent_index;
  logic [31:0]          stored_crc;
  logic [31:0]          computed_crc;
  logic                 crc_error;

  // Output skid
  logic                 skid_valid;
  logic [127:0]         skid_data;
  logic                 skid_last;
  logic                 take;

  // Register every engine's result bus at this side
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= result_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_last       <= result_last;
    capture_data       <= result_data;
    capture_tag        <= status_tag;
    capture_iterations <= status_iterations;
    capture_zero       <= status_syndrome_zero;
    capture_framing    <= status_framing;
  end

  // Pick the next engine after the last one served
  always_comb begin
    pick       = grant;
    pick_found = 1'b0;
    for (int step = 1; step <= ENGINES; step++) begin
      candidate = grant + 3'(step);
      if (!pick_found && capture_valid[candidate]) begin
        pick       = candidate;
        pick_found = 1'b1;
      end
    end
  end

  // A beat passes when valid and ready are both high at the engine pins; it reaches this side one cycle later
  assign taken      = |(capture_valid & ready_history);
  assign last_taken = |(capture_valid & capture_last & ready_history);

  // Keep room for the two beats that can still arrive after ready falls
  assign ready_next = (state == COLLECT_BUSY) && !last_received && !last_taken &&
                      ({1'b0, fifo_count_next} + {3'd0, ready_active} + 4'd1 <= 4'(FIFO_DEPTH));

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state         <= COLLECT_IDLE;
      grant         <= 3'd7;
      last_received <= 1'b0;
      ready_active  <= 1'b0;
      ready_history <= '0;
      result_ready  <= '0;
    end else begin
      ready_history <= result_ready;
      case (state)
        COLLECT_IDLE: begin
          result_ready <= '0;
          ready_active <= 1'b0;
          if (pick_found) begin
            grant         <= pick;
            last_received <= 1'b0;
            ready_active  <= 1'b1;
            result_ready  <= 8'(1) << pick;
            state         <= COLLECT_BUSY;
          end
        end
        default: begin
          ready_active <= ready_next;
          result_ready <= ready_next ? (8'(1) << grant) : 8'd0;
          if (last_taken) begin
            last_received <= 1'b1;
          end
          if (status_load) begin
            state <= COLLECT_IDLE;
          end
        end
      endcase
    end
  end

  // Latch the status with the last beat
  always_ff @(posedge core_clk) begin
    if (last_taken) begin
      word_tag        <= capture_tag[grant];
      word_iterations <= capture_iterations[grant];
      word_zero       <= capture_zero[grant];
      word_framing    <= capture_framing[grant];
    end
  end

  // Queue the beats taken
  assign head_valid      = (fifo_count != 3'd0);
  assign head_data       = fifo_data[fifo_read_pointer];
  assign fifo_count_next = fifo_count + {2'd0, taken} - {2'd0, consume};

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
    end else begin
      fifo_count <= fifo_count_next;
      if (taken) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (consume) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (taken) begin
      fifo_data[fifo_write_pointer] <= capture_data[grant];
      fifo_last[fifo_write_pointer] <= capture_last[grant];
    end
  end

  // Repack four engine beats into three output beats
  assign gen_fire    = gen_valid && !skid_valid;
  assign gen_free    = !gen_valid || gen_fire;
  assign status_due  = (state == COLLECT_BUSY) && (produce_index == 8'(DATA_BEATS));
  assign status_load = gen_free && status_due;
  assign consume     = gen_free && head_valid && !status_due;

  always_comb begin
    case (phase)
      2'd1:    packed_beat = {head_data[31:0], residue[95:0]};
      2'd2:    packed_beat = {head_data[63:0], residue[63:0]};
      default: packed_beat = {head_data[95:0], residue[31:0]};
    endcase
  end

  assign crc_error   = (computed_crc != stored_crc);
  assign status_beat = {64'd0, computed_crc, 5'd0, word_framing, crc_error, word_zero,
                        word_iterations, grant, word_tag};

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      phase         <= 2'd0;
      produce_index <= '0;
      gen_valid     <= 1'b0;
    end else if (gen_free) begin
      gen_valid <= 1'b0;
      if (status_load) begin
        gen_valid     <= 1'b1;
        produce_index <= '0;
      end else if (consume) begin
        phase <= phase + 2'd1;
        if (phase != 2'd0) begin
          gen_valid     <= 1'b1;
          produce_index <= produce_index + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (gen_free) begin
      if (status_load) begin
        gen_data <= status_beat;
        gen_last <= 1'b1;
      end else if (consume) begin
        gen_data <= packed_beat;
        gen_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (consume) begin
      case (phase)
        2'd0:    residue        <= head_data;
        2'd1:    residue[63:0]  <= head_data[95:32];
        2'd2:    residue[31:0]  <= head_data[95:64];
        default: residue        <= residue;
      endcase
    end
  end

  // Run the CRC over the sector beats and keep the stored value
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sent_index <= '0;
    end else if (gen_fire) begin
      sent_index <= gen_last ? 8'd0 : sent_index + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (gen_fire && (sent_index == 8'(CRC_BEATS))) begin
      stored_crc <= gen_data[31:0];
    end
  end

  crc32 u_crc32 (
    .clk        (core_clk),
    .reset_n    (reset_n),
    .clear      (gen_fire && gen_last),
    .data_valid (gen_fire && (sent_index < 8'(CRC_BEATS))),
    .data       (gen_data),
    .crc        (computed_crc)
  );

  // Output registers with a skid; the ready input drives only these flops
  assign take = m_axis_tvalid && m_axis_tready;

  // Drop valid one cycle ahead of the unit reset, so that no beat leaves while the unit is in reset
  always_ff @(posedge core_clk) begin
    if (!port_reset_n || !reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else if (!m_axis_tvalid || take) begin
      m_axis_tvalid <= skid_valid || gen_valid;
      m_axis_tlast  <= skid_valid ? skid_last : (gen_valid && gen_last);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid) begin
        skid_valid <= !take;
      end else begin
        skid_valid <= gen_valid && m_axis_tvalid && !take;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!m_axis_tvalid || take) begin
      m_axis_tdata <= skid_valid ? skid_data : gen_data;
    end
    if (!skid_valid) begin
      skid_data <= gen_data;
      skid_last <= gen_last;
    end
  end

  // Report the accepted status beat
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= take && m_axis_tlast;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && m_axis_tlast) begin
      event_engine     <= m_axis_tdata[18:16];
      event_iterations <= m_axis_tdata[23:19];
      event_failure    <= !m_axis_tdata[24];
      event_crc_error  <= m_axis_tdata[25];
    end
  end

  // Queue bounds; the pin reset covers the first edges, before the retimed reset has reached this unit
  assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                   fifo_count <= 3'(FIFO_DEPTH));
  assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                   (fifo_count == 3'(FIFO_DEPTH)) |-> !taken || consume);

  // Exactly 192 beats per result: the last one ends the fourth phase of beat 143
  assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                   consume |-> (fifo_last[fifo_read_pointer] == ((phase == 2'd3) && (produce_index == 8'(DATA_BEATS - 1)))));

  // One engine ready at a time
  assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                   $onehot0(result_ready));

  // Beats come only from the granted engine, and none after the collector went idle
  assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                   (ready_history & ~(8'(1) << grant)) == 8'd0);
  assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                   (state == COLLECT_IDLE) |-> !taken);

  cover property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                  skid_valid && take);
  cover property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                  (fifo_count == 3'(FIFO_DEPTH)));

endmodule
