// Proof harness for the hold exception on the window answers (constraints of the functional modes, section
// WINDOW ANSWERS). It instantiates the real ifp_clkrst with test_mode low and repeats the clear and enable of the
// answer registers of ifp_array (section WINDOW ANSWERS TO CLK_AXIL there) on one answer bit. The property: once
// the divider has run two edges, the answer never changes at a clk edge at which clk_axil rises, and outside the
// core reset it changes only where clk_axil falls. With NEGATIVE set the enable is dropped, so the register loads at every edge and the proof
// must fail.
module axil_answers_proof #(
  parameter bit NEGATIVE = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic answer_in
);

  logic clk_axil;
  logic core_rst_n;
  logic reset_pending;
  logic axil_high;
  logic answer;

  // The answer registers sit in the west strip and take the west core reset.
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

  // As in ifp_array: cleared by the core reset, loaded on clk while axil_high.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      answer <= 1'b0;
    end else if (NEGATIVE | axil_high) begin
      answer <= answer_in;
    end
  end

  // The divider and its phase register start unknown; the property holds from the second edge on.
  logic [1:0] edges = 2'd0;
  always_ff @(posedge clk) begin
    if (edges != 2'd2) edges <= edges + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (edges == 2'd2) begin
      // The answer, cleared or loaded, never changes at a rising edge of clk_axil, the edge at which the clk_axil
      // registers sample it.
      if (!$past(clk_axil) && clk_axil) assert (answer == $past(answer));
      // Outside the core reset it changes only with a falling edge of clk_axil.
      if ($past(core_rst_n) && core_rst_n && answer != $past(answer)) assert ($past(clk_axil) && !clk_axil);
    end
  end

endmodule
