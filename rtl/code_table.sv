// Parity-check code table
module code_table (
  input  logic [5:0]      block,
  output logic [2:0][1:0] row,
  output logic [2:0][5:0] coefficient,
  output logic [2:0][5:0] inverse,
  output logic [3:0][3:0] step
);

  logic [57:0] entry;

  // Per block: row, coefficient and inverse of its three checks in row order, then the ring steps of rows 0 to 3
  always_comb begin
    case (block)
      6'd0:  entry = {2'd0,  6'd1,  6'd1,  2'd2,  6'd41, 6'd47, 2'd3,  6'd39, 6'd19, 4'd5,  4'd4,  4'd9,  4'd1};
      6'd1:  entry = {2'd1,  6'd30, 6'd45, 2'd2,  6'd63, 6'd32, 2'd3,  6'd16, 6'd61, 4'd2,  4'd5,  4'd2,  4'd3};
      6'd2:  entry = {2'd0,  6'd40, 6'd13, 2'd1,  6'd51, 6'd18, 2'd3,  6'd62, 6'd3,  4'd4,  4'd12, 4'd7,  4'd5};
      6'd3:  entry = {2'd1,  6'd48, 6'd42, 2'd2,  6'd15, 6'd25, 2'd3,  6'd14, 6'd22, 4'd4,  4'd5,  4'd9,  4'd7};
      6'd4:  entry = {2'd0,  6'd46, 6'd12, 2'd1,  6'd9,  6'd37, 2'd2,  6'd36, 6'd56, 4'd4,  4'd6,  4'd7,  4'd5};
      6'd5:  entry = {2'd0,  6'd38, 6'd50, 2'd1,  6'd26, 6'd20, 2'd2,  6'd9,  6'd37, 4'd5,  4'd7,  4'd6,  4'd10};
      6'd6:  entry = {2'd0,  6'd38, 6'd50, 2'd1,  6'd55, 6'd60, 2'd2,  6'd45, 6'd30, 4'd6,  4'd5,  4'd1,  4'd4};
      6'd7:  entry = {2'd0,  6'd10, 6'd52, 2'd1,  6'd11, 6'd28, 2'd2,  6'd23, 6'd24, 4'd4,  4'd5,  4'd5,  4'd2};
      6'd8:  entry = {2'd0,  6'd44, 6'd7,  2'd2,  6'd55, 6'd60, 2'd3,  6'd54, 6'd17, 4'd9,  4'd5,  4'd4,  4'd4};
      6'd9:  entry = {2'd1,  6'd55, 6'd60, 2'd2,  6'd4,  6'd49, 2'd3,  6'd24, 6'd23, 4'd7,  4'd6,  4'd10, 4'd12};
      6'd10: entry = {2'd0,  6'd2,  6'd33, 2'd1,  6'd48, 6'd42, 2'd2,  6'd60, 6'd55, 4'd0,  4'd7,  4'd2,  4'd10};
      6'd11: entry = {2'd1,  6'd44, 6'd7,  2'd2,  6'd43, 6'd5,  2'd3,  6'd32, 6'd63, 4'd2,  4'd8,  4'd4,  4'd1};
      6'd12: entry = {2'd0,  6'd29, 6'd53, 2'd1,  6'd6,  6'd31, 2'd2,  6'd3,  6'd62, 4'd2,  4'd0,  4'd10, 4'd11};
      6'd13: entry = {2'd0,  6'd45, 6'd30, 2'd1,  6'd46, 6'd12, 2'd2,  6'd29, 6'd53, 4'd4,  4'd5,  4'd0,  4'd2};
      6'd14: entry = {2'd1,  6'd51, 6'd18, 2'd2,  6'd9,  6'd37, 2'd3,  6'd25, 6'd15, 4'd3,  4'd2,  4'd1,  4'd12};
      6'd15: entry = {2'd0,  6'd61, 6'd16, 2'd1,  6'd42, 6'd48, 2'd2,  6'd18, 6'd51, 4'd3,  4'd4,  4'd12, 4'd10};
      6'd16: entry = {2'd0,  6'd50, 6'd38, 2'd1,  6'd4,  6'd49, 2'd3,  6'd3,  6'd62, 4'd1,  4'd2,  4'd2,  4'd7};
      6'd17: entry = {2'd0,  6'd34, 6'd27, 2'd2,  6'd3,  6'd62, 2'd3,  6'd12, 6'd46, 4'd12, 4'd4,  4'd11, 4'd5};
      6'd18: entry = {2'd1,  6'd15, 6'd25, 2'd2,  6'd40, 6'd13, 2'd3,  6'd47, 6'd41, 4'd9,  4'd9,  4'd10, 4'd8};
      6'd19: entry = {2'd0,  6'd19, 6'd39, 2'd1,  6'd34, 6'd27, 2'd3,  6'd8,  6'd57, 4'd8,  4'd2,  4'd0,  4'd3};
      6'd20: entry = {2'd1,  6'd49, 6'd4,  2'd2,  6'd37, 6'd9,  2'd3,  6'd20, 6'd26, 4'd9,  4'd8,  4'd0,  4'd5};
      6'd21: entry = {2'd1,  6'd12, 6'd46, 2'd2,  6'd3,  6'd62, 2'd3,  6'd38, 6'd50, 4'd3,  4'd11, 4'd5,  4'd0};
      6'd22: entry = {2'd1,  6'd7,  6'd44, 2'd2,  6'd31, 6'd6,  2'd3,  6'd10, 6'd52, 4'd8,  4'd11, 4'd5,  4'd0};
      6'd23: entry = {2'd1,  6'd49, 6'd4,  2'd2,  6'd58, 6'd59, 2'd3,  6'd17, 6'd54, 4'd6,  4'd2,  4'd0,  4'd1};
      6'd24: entry = {2'd0,  6'd58, 6'd59, 2'd1,  6'd56, 6'd36, 2'd2,  6'd8,  6'd57, 4'd11, 4'd2,  4'd2,  4'd2};
      6'd25: entry = {2'd0,  6'd36, 6'd56, 2'd2,  6'd51, 6'd18, 2'd3,  6'd53, 6'd29, 4'd3,  4'd7,  4'd6,  4'd7};
      6'd26: entry = {2'd0,  6'd6,  6'd31, 2'd1,  6'd44, 6'd7,  2'd2,  6'd22, 6'd14, 4'd9,  4'd10, 4'd7,  4'd7};
      6'd27: entry = {2'd1,  6'd9,  6'd37, 2'd2,  6'd52, 6'd10, 2'd3,  6'd15, 6'd25, 4'd2,  4'd10, 4'd9,  4'd10};
      6'd28: entry = {2'd0,  6'd15, 6'd25, 2'd2,  6'd22, 6'd14, 2'd3,  6'd38, 6'd50, 4'd8,  4'd2,  4'd0,  4'd8};
      6'd29: entry = {2'd0,  6'd29, 6'd53, 2'd1,  6'd52, 6'd10, 2'd2,  6'd23, 6'd24, 4'd7,  4'd2,  4'd6,  4'd1};
      6'd30: entry = {2'd0,  6'd37, 6'd9,  2'd1,  6'd50, 6'd38, 2'd2,  6'd62, 6'd3,  4'd6,  4'd2,  4'd8,  4'd6};
      6'd31: entry = {2'd0,  6'd46, 6'd12, 2'd2,  6'd43, 6'd5,  2'd3,  6'd1,  6'd1,  4'd11, 4'd1,  4'd9,  4'd0};
      6'd32: entry = {2'd1,  6'd37, 6'd9,  2'd2,  6'd59, 6'd58, 2'd3,  6'd5,  6'd43, 4'd3,  4'd9,  4'd6,  4'd9};
      6'd33: entry = {2'd0,  6'd47, 6'd41, 2'd2,  6'd18, 6'd51, 2'd3,  6'd37, 6'd9,  4'd1,  4'd4,  4'd1,  4'd11};
      6'd34: entry = {2'd0,  6'd36, 6'd56, 2'd1,  6'd54, 6'd17, 2'd3,  6'd12, 6'd46, 4'd10, 4'd3,  4'd10, 4'd2};
      6'd35: entry = {2'd0,  6'd1,  6'd1,  2'd1,  6'd48, 6'd42, 2'd2,  6'd35, 6'd21, 4'd1,  4'd5,  4'd6,  4'd1};
      default: entry = '0;
    endcase
  end

  // Unpack the entry
  assign row[0]         = entry[57:56];
  assign coefficient[0] = entry[55:50];
  assign inverse[0]     = entry[49:44];
  assign row[1]         = entry[43:42];
  assign coefficient[1] = entry[41:36];
  assign inverse[1]     = entry[35:30];
  assign row[2]         = entry[29:28];
  assign coefficient[2] = entry[27:22];
  assign inverse[2]     = entry[21:16];
  assign step[0]        = entry[15:12];
  assign step[1]        = entry[11:8];
  assign step[2]        = entry[7:4];
  assign step[3]        = entry[3:0];

endmodule
