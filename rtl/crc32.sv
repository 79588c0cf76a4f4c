// CRC-32 over 128-bit beats

module crc32 (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clear,
  input  logic         data_valid,
  input  logic [127:0] data,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  logic [31:0] data_term_low;
  logic [31:0] data_term_high;
  logic [31:0] data_term_low_next;
  logic [31:0] data_term_high_next;
  logic        data_term_valid;
  logic [31:0] state;
  logic [31:0] state_term;

  // Shift 128 bits into a reflected CRC, first bit at data[0]
  function automatic logic [31:0] crc_shift(input logic [31:0] start, input logic [127:0] bits);
    logic [31:0] value;
    logic        feedback;
    value = start;
    for (int position = 0; position < 128; position++) begin
      feedback = value[0] ^ bits[position];
      value    = (value >> 1) ^ (feedback ? POLYNOMIAL : 32'd0);
    end
    return value;
  endfunction

  // Columns of the linear update: which state and data bits feed each CRC bit
  function automatic logic [31:0] state_mask(input logic [4:0] crc_bit);
    logic [31:0] mask;
    logic [31:0] image;
    for (int source = 0; source < 32; source++) begin
      image        = crc_shift(32'd1 << source, 128'd0);
      mask[source] = image[crc_bit];
    end
    return mask;
  endfunction

  function automatic logic [127:0] data_mask(input logic [4:0] crc_bit);
    logic [127:0] mask;
    logic [31:0]  image;
    for (int source = 0; source < 128; source++) begin
      image        = crc_shift(32'd0, 128'd1 << source);
      mask[source] = image[crc_bit];
    end
    return mask;
  endfunction

  // Build each bit as one XOR tree
  for (genvar crc_bit = 0; crc_bit < 32; crc_bit++) begin : gen_term
    localparam logic [31:0]  STATE_MASK = state_mask(5'(crc_bit));
    localparam logic [127:0] DATA_MASK  = data_mask(5'(crc_bit));

    assign state_term[crc_bit]          = ^(state & STATE_MASK);
    assign data_term_low_next[crc_bit]  = ^(data[63:0] & DATA_MASK[63:0]);
    assign data_term_high_next[crc_bit] = ^(data[127:64] & DATA_MASK[127:64]);
  end

  // Register the data term in two halves, so that only the state term and one XOR sit in the loop
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      data_term_valid <= 1'b0;
    end else begin
      data_term_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      data_term_low  <= data_term_low_next;
      data_term_high <= data_term_high_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      state <= 32'hFFFF_FFFF;
    end else if (data_term_valid) begin
      state <= state_term ^ data_term_low ^ data_term_high;
    end
  end

  assign crc = ~state;

endmodule
