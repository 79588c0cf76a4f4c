// Variable record memory
module record_mem #(
  parameter int LANES = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pin_rst_n,

  input  logic                          read_valid,
  input  logic                          read_set,
  input  logic [7:0]                    read_address,

  input  logic                          write_valid,
  input  logic                          write_set,
  input  logic [7:0]                    write_address,
  input  logic [LANES-1:0][62:0]        write_record,

  input  logic [1:0][2:0]               load_enable,
  input  logic [7:0]                    load_address,
  input  logic [2:0]                    load_high,
  input  logic [7:0][29:0]              load_symbol,

  input  logic                          unload_valid,
  input  logic [1:0][7:0]               unload_address,

  output logic [LANES-1:0][62:0]        record,
  output logic [1:0][LANES-1:0][5:0]    unload_symbol
);

  localparam int MACROS = LANES / 4;

  logic [1:0][7:0]                address_q;
  logic [1:0][MACROS-1:0]         enable_q;
  logic [1:0]                     write_q;
  logic [MACROS-1:0][3:0][62:0]   data_q;
  logic [MACROS-1:0][255:0]       write_word;
  logic                           read_set_q;
  logic                           select_q;
  logic [1:0][MACROS-1:0][255:0]  read_data;
  logic                           loading;
  logic [1:0]                     unload_q;

  assign loading = |load_enable;

  // Register address and enables per set
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        enable_q[s] <= '0;
        write_q[s]  <= 1'b0;
      end else if (read_valid && read_set == s[0]) begin
        enable_q[s] <= '1;
        write_q[s]  <= 1'b0;
      end else if (write_valid && write_set == s[0]) begin
        enable_q[s] <= '1;
        write_q[s]  <= 1'b1;
      end else if (loading) begin
        enable_q[s] <= load_enable[s];
        write_q[s]  <= 1'b1;
      end else if (unload_valid) begin
        enable_q[s] <= '1;
        write_q[s]  <= 1'b0;
      end else begin
        enable_q[s] <= '0;
        write_q[s]  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (read_valid && read_set == s[0]) begin
        address_q[s] <= read_address;
      end else if (write_valid) begin
        address_q[s] <= write_address;
      end else if (loading) begin
        address_q[s] <= load_address;
      end else begin
        address_q[s] <= unload_address[s];
      end
    end
  end

  // Build write words, a load record starts with the first candidate as its hard decision
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      for (int k = 0; k < 4; k++) begin
        if (loading) begin
          logic [29:0] symbol;
          symbol = load_high[m] ? load_symbol[4 + k] : load_symbol[k];
          data_q[m][k] <= {27'd0, symbol, symbol[5:0]};
        end else begin
          data_q[m][k] <= write_record[4*m + k];
        end
      end
    end
  end

  // Tie the spare top bit of every record low
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      for (int k = 0; k < 4; k++) begin
        write_word[m][64*k +: 64] = {1'b0, data_q[m][k]};
      end
    end
  end

  // Instantiate two sets of macros, macro m holds lanes 4m to 4m+3
  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      sram_256x256 u_sram (
        .clk        (clk),
        .ce         (enable_q[s][m]),
        .we         (write_q[s]),
        .address    (address_q[s]),
        .write_data (write_word[m]),
        .read_data  (read_data[s][m])
      );
    end
  end

  // Select the set that was read, two cycles after its address
  always_ff @(posedge clk) begin
    read_set_q <= read_set;
    select_q   <= read_set_q;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      record[l] <= select_q ? read_data[1][l/4][64*(l%4) +: 63] : read_data[0][l/4][64*(l%4) +: 63];
    end
  end

  // Keep the hard decisions of both sets for the unload, only from unload reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_q <= '0;
    end else begin
      unload_q <= {unload_q[0], unload_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (unload_q[1]) begin
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < LANES; l++) begin
          unload_symbol[s][l] <= read_data[s][l/4][64*(l%4) +: 6];
        end
      end
    end
  end

  // Check the set select and the read and write sets, the pin reset covers the first edge
  logic read_only_0;
  logic read_only_1;

  assign read_only_0 = (|enable_q[0]) && !write_q[0] && !(|enable_q[1] && !write_q[1]);
  assign read_only_1 = (|enable_q[1]) && !write_q[1] && !(|enable_q[0] && !write_q[0]);

  bank_select_0: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) read_only_0 |=> select_q == 1'b0);
  bank_select_1: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) read_only_1 |=> select_q == 1'b1);
  bank_select_0_seen: cover property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) read_only_0);
  bank_select_1_seen: cover property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) read_only_1);

  set_collision: assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(read_valid && write_valid && read_set == write_set));
  set_collision_seen: cover property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) read_valid && write_valid);

endmodule
