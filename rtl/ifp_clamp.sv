// Clamps of one tile's outputs, forced to 0 while isolation is enabled.
module ifp_clamp #(
  parameter int WIDTH = 52
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             pass,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    ifp_clamp_cell u_clamp (
      .data_in(data_in[i]),
      .pass(pass),
      .data_out(data_out[i])
    );
  end

endmodule
