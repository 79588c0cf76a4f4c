// Syndrome rings
module syndrome_file #(
  parameter int LANES = 12
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                pin_rst_n,
  input  logic                                scan_en,
  input  logic                                clear_next,
  input  logic                                step_next,
  input  logic [3:0][3:0]                     shift_next,
  input  logic [3:0][2*LANES-1:0][5:0]        update_next,
  input  logic [3:0][LANES-1:0][5:0]          load_next,
  input  logic [2:0]                          sample_select,
  input  logic                                sample_real,
  output logic [LANES-1:0][2:0][5:0]          sample,
  output logic                                zero
);

  localparam int CHECKS = 96;
  localparam int WINDOW = 2 * LANES;
  localparam int GROUPS = CHECKS / 8;
  localparam int QUARTERS = 4;
  localparam int QUARTER = CHECKS / QUARTERS;

  logic [3:0][QUARTERS-1:0]             clear_q;
  logic                                 step_q;
  logic [3:0][QUARTERS-1:0][3:0]        shift_q;
  logic [3:0][WINDOW-1:0][5:0]          update_q;
  logic [3:0][CHECKS-1:0][5:0]          ring;
  logic [3:0][CHECKS-1:0][5:0]          ring_next;
  logic [3:0][LANES-1:0][5:0]           forwarded;
  logic [3:0][GROUPS-1:0]               zero_part;
  logic                                 ring_clk;

  // Register the step controls, with a copy of clear and shift for every quarter of every ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= '0;
      step_q  <= 1'b0;
    end else begin
      clear_q <= {(4 * QUARTERS){clear_next}};
      step_q  <= step_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int q = 0; q < QUARTERS; q++) begin
        shift_q[r][q] <= shift_next[r];
      end
    end
  end

  // Register the update window, load words add at positions 0 to LANES-1
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int p = 0; p < WINDOW; p++) begin
        if (p < LANES) begin
          update_q[r][p] <= update_next[r][p] ^ load_next[r][p];
        end else begin
          update_q[r][p] <= update_next[r][p];
        end
      end
    end
  end

  // Gate the ring clock to step and clear cycles
  clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (step_q | clear_q[0][0]),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  // Add the update, rotate by LANES plus the block step
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [CHECKS-1:0][5:0] summed;
      logic [CHECKS-1:0][5:0] rotated;
      logic [CHECKS-1:0][5:0] by_one;
      logic [CHECKS-1:0][5:0] by_two;
      logic [CHECKS-1:0][5:0] by_four;
      logic [CHECKS-1:0][5:0] by_eight;
      for (int p = 0; p < CHECKS; p++) begin
        if (p < WINDOW) begin
          summed[p] = ring[r][p] ^ update_q[r][p];
        end else begin
          summed[p] = ring[r][p];
        end
      end
      for (int p = 0; p < CHECKS; p++) begin
        rotated[p] = summed[(p + LANES) % CHECKS];
      end
      for (int p = 0; p < CHECKS; p++) begin
        by_one[p] = shift_q[r][p / QUARTER][0] ? rotated[(p + 1) % CHECKS] : rotated[p];
      end
      for (int p = 0; p < CHECKS; p++) begin
        by_two[p] = shift_q[r][p / QUARTER][1] ? by_one[(p + 2) % CHECKS] : by_one[p];
      end
      for (int p = 0; p < CHECKS; p++) begin
        by_four[p] = shift_q[r][p / QUARTER][2] ? by_two[(p + 4) % CHECKS] : by_two[p];
      end
      for (int p = 0; p < CHECKS; p++) begin
        by_eight[p] = shift_q[r][p / QUARTER][3] ? by_four[(p + 8) % CHECKS] : by_four[p];
      end
      for (int p = 0; p < CHECKS; p++) begin
        ring_next[r][p] = clear_q[r][p / QUARTER] ? 6'd0 : by_eight[p];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    ring <= ring_next;
  end

  // Sample positions 0 to LANES-1, including the update that lands this cycle
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int l = 0; l < LANES; l++) begin
        forwarded[r][l] = ring[r][l] ^ update_q[r][l];
      end
    end
  end

  // Map rings to the checks of the sampled word, in row order
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      sample[l][0] = sample_select[0] ? forwarded[1][l] : forwarded[0][l];
      sample[l][1] = sample_select[1] ? forwarded[2][l] : forwarded[1][l];
      sample[l][2] = sample_select[2] ? forwarded[3][l] : forwarded[2][l];
    end
  end

  // Reduce the zero flag over two register stages
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int group = 0; group < GROUPS; group++) begin
        zero_part[r][group] <= ~|ring[r][8*group +: 8];
      end
    end
    zero <= &zero_part;
  end

  // Check the write-through case of the forwarding, the pin reset covers the first edge
  function automatic logic forward_hit(input logic [3:0][WINDOW-1:0][5:0] window, input logic [2:0] select);
    forward_hit = 1'b0;
    for (int k = 0; k < 3; k++) begin
      for (int l = 0; l < LANES; l++) begin
        if (window[k + int'(select[k])][l] != '0) begin
          forward_hit = 1'b1;
        end
      end
    end
  endfunction

  write_through: cover property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) sample_real && forward_hit(update_q, sample_select));

endmodule
