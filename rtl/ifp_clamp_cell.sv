// Isolation clamp of one tile output bit.
module ifp_clamp_cell (
  input  logic data_in,
  input  logic pass,
  output logic data_out
);

  sg13g2_and2_1 u_cell (
    .A(data_in),
    .B(pass),
    .X(data_out)
  );

endmodule
