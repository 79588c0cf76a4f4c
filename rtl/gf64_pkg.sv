// GF(64) arithmetic
package gf64_pkg;

  // Multiply by alpha modulo x^6 + x + 1
  function automatic logic [5:0] times_alpha(input logic [5:0] value);
    times_alpha = {value[4:0], 1'b0} ^ {4'b0000, value[5], value[5]};
  endfunction

  // Build the matrix of a constant multiplier, column i = coefficient * alpha^i
  function automatic logic [5:0][5:0] multiplier_matrix(input logic [5:0] coefficient);
    logic [5:0] column;
    column = coefficient;
    for (int i = 0; i < 6; i++) begin
      multiplier_matrix[i] = column;
      column = times_alpha(column);
    end
  endfunction

  // Multiply a symbol by a constant given as its matrix
  function automatic logic [5:0] apply_matrix(input logic [5:0][5:0] matrix, input logic [5:0] symbol);
    apply_matrix = '0;
    for (int i = 0; i < 6; i++) begin
      apply_matrix = apply_matrix ^ (matrix[i] & {6{symbol[i]}});
    end
  endfunction

endpackage
