// Models of the two library cells that ifp_clkrst instantiates on the clock path.
module sg13g2_buf_4 (input logic A, output logic X);
  assign X = A;
endmodule

module sg13g2_mux2_2 (input logic A0, input logic A1, input logic S, output logic X);
  assign X = S ? A1 : A0;
endmodule
