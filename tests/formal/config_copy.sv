// Proof harness for the clk copies of the configuration registers.
module config_copy_proof #(
  parameter bit NEGATIVE = 1'b0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       write,
  input logic [8:0] write_data
);

  localparam logic [8:0] RESET_VALUE = 9'h010;

  logic       clk_axil;
  logic       core_rst_n;
  logic       reset_pending;
  logic       axil_high;
  logic [8:0] register;
  logic [8:0] stage;
  logic [8:0] copy;

  // CLOCKS AND RESET
  // The register file and the copies sit in the west strip and take the west core reset.
  ifp_clkrst u_clkrst (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .clk_axil(clk_axil),
    .core_rst_west_n(core_rst_n),
    .core_rst_south_n(),
    .core_rst_east_n(),
    .reset_pending(reset_pending),
    .axil_high(axil_high)
  );

  // REGISTER ON CLK_AXIL
  always_ff @(posedge clk_axil or negedge core_rst_n) begin
    if (!core_rst_n) begin
      register <= RESET_VALUE;
    end else if (write) begin
      register <= write_data;
    end
  end

  // COPY ON CLK
  // The negative task reads the register through one more stage.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage <= RESET_VALUE;
      copy <= RESET_VALUE;
    end else begin
      stage <= register;
      copy <= NEGATIVE ? stage : register;
    end
  end

  // CLOCK
  // Each solver step is half a clk period, so clk changes at every step.
  always @($global_clock) assume (clk != $past(clk));

  // PROPERTY
  // The divider and its phase register start unknown; the property holds from the second clk edge on. The
  // assertion samples at the rising edge of clk_axil, ahead of the loads at that edge, as a clk_axil register would.
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) edges <= edges + 2'd1;
  end

  always @(posedge clk_axil) begin
    if (edges == 2'd2) assert (copy == register);
  end

endmodule
