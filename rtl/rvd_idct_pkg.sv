package rvd_idct_pkg;

  // basis value C[k][n] for n = 0..3, and C[k][7-n] = (-1)^k C[k][n]
  function automatic logic signed [11:0] basis(input logic [2:0] k, input logic [1:0] n);
    logic signed [3:0][11:0] row;
    case (k)
      3'd0:    row = {12'sd1448, 12'sd1448, 12'sd1448, 12'sd1448};
      3'd1:    row = {12'sd400, 12'sd1138, 12'sd1703, 12'sd2009};
      3'd2:    row = {-12'sd1892, -12'sd784, 12'sd784, 12'sd1892};
      3'd3:    row = {-12'sd1138, -12'sd2009, -12'sd400, 12'sd1703};
      3'd4:    row = {12'sd1448, -12'sd1448, -12'sd1448, 12'sd1448};
      3'd5:    row = {12'sd1703, 12'sd400, -12'sd2009, 12'sd1138};
      3'd6:    row = {-12'sd784, 12'sd1892, -12'sd1892, 12'sd784};
      default: row = {-12'sd2009, 12'sd1703, -12'sd1138, 12'sd400};
    endcase
    return row[n];
  endfunction

endpackage
