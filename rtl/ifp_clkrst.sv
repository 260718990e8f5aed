// Core reset sequencing and the divided AXI4-Lite clock.
module ifp_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_axil,
  output logic core_rst_west_n,
  output logic core_rst_south_n,
  output logic core_rst_east_n,
  output logic reset_pending,     // the core reset follows on the next edge
  output logic axil_high          // clk_axil falls at the next clk edge
);

  logic reset_sync_n;
  logic reset_delay;
  logic core_reset_west;
  logic core_reset_south;
  logic core_reset_east;
  logic restart_n;
  logic divider;
  logic divided_clock;
  logic axil_low;

  // RESET CHAIN
  ifp_sync u_reset_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_delay <= ~reset_sync_n;
    restart_n <= ~core_reset_west;
  end

  // REGIONAL CORE RESETS
  // Three equal copies, one placed in each region, so that no clear is
  // reached across the die. They load at the same edge and the synthesis
  // keep list holds them apart.
  always_ff @(posedge clk) begin
    core_reset_west <= reset_delay;
    core_reset_south <= reset_delay;
    core_reset_east <= reset_delay;
  end

  // DIVIDER
  // The divider runs only while every stage of the chain is released, so it
  // stops low one edge before the core reset and restarts two edges after
  // the release, whatever the length of the reset pulse.
  always_ff @(posedge clk) begin
    divider <= reset_sync_n & ~reset_delay & ~core_reset_west & restart_n & ~divider;
  end

  // The phase register holds the inverse of the divider, so that synthesis
  // cannot merge it into the divider and the clock net drives no data pin.
  always_ff @(posedge clk) begin
    axil_low <= ~(reset_sync_n & ~reset_delay & ~core_reset_west & restart_n & ~divider);
  end

  assign axil_high = ~axil_low;
  assign reset_pending = ~reset_sync_n;

  ifp_clock_buffer u_divider_buffer (
    .clock_in(divider),
    .clock_out(divided_clock)
  );

  ifp_clock_mux u_test_mux (
    .clock0(divided_clock),
    .clock1(clk),
    .select(test_mode),
    .clock_out(clk_axil)
  );

  // The reset registers hold the active-high level, so the core reset falls
  // as an edge even from a register that starts at 0. Scan shift would fire
  // these registers into every asynchronous clear, so the tester drives the
  // core reset from the pin in test mode.
  assign core_rst_west_n = test_mode ? rst_n : ~core_reset_west;
  assign core_rst_south_n = test_mode ? rst_n : ~core_reset_south;
  assign core_rst_east_n = test_mode ? rst_n : ~core_reset_east;

endmodule
