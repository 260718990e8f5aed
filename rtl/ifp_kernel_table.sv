// Interpolation kernel table of 8 phases by 8 taps held in flops.
module ifp_kernel_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         kt_valid,
  input  logic [5:0]   kt_addr,
  input  logic [11:0]  kt_data,

  input  logic         capture,
  input  logic [2:0]   capture_phase,
  output logic [95:0]  kernel_row
);

  // PORT REGISTERS
  logic        write_valid;
  logic [5:0]  write_address;
  logic [11:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= kt_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= kt_addr;
    write_data    <= kt_data;
  end

  // TABLE ROWS
  logic [95:0] rows [8];

  for (genvar phase = 0; phase < 8; phase++) begin : g_row
    logic        row_clk;
    logic [95:0] row_value;

    ifp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && (write_address[5:3] == 3'(phase))),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    // The table is cleared by reset because software reloads it after every power-up.
    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_value <= '0;
      end else begin
        for (int tap = 0; tap < 8; tap++) begin
          if (write_address[2:0] == 3'(tap)) begin
            row_value[tap*12 +: 12] <= write_data;
          end
        end
      end
    end

    assign rows[phase] = row_value;
  end

  // ROW READ
  always_ff @(posedge clk) begin
    if (capture) begin
      kernel_row <= rows[capture_phase];
    end
  end

endmodule
