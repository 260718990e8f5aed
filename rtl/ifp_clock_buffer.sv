// Library buffer on a generated clock.
module ifp_clock_buffer (
  input  logic clock_in,
  output logic clock_out
);

  sg13g2_buf_4 u_cell (
    .A(clock_in),
    .X(clock_out)
  );

endmodule
