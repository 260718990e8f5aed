// Pulse-width checker for a clock divided by two from clk.
module ifp_clock_monitor #(
  parameter string NAME = "divided clock"
) (
  input  logic clk,
  input  logic check,
  input  logic divided,
  output int   failures
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime first_rise = 0.0;
  realtime clock_period = 0.0;
  realtime divided_change = 0.0;
  int      rises = 0;
  int      changes = 0;

  initial failures = 0;

  // The period comes from the first two rising edges, before the divided clock starts
  always @(posedge clk) begin
    rises = rises + 1;
    if (rises == 1)
      first_rise = $realtime;
    else if (rises == 2)
      clock_period = $realtime - first_rise;
  end

  // Each high phase lasts exactly one clk period. A low phase lasts one period, or longer while the clock is stopped.
  always @(divided) begin
    realtime phase;
    real     edges;
    phase = $realtime - divided_change;
    changes = changes + 1;
    if (check && changes > 2 && clock_period > 0.0) begin
      edges = ($realtime - first_rise) / clock_period;
      if (edges - $floor(edges + 0.5) > 0.001 || edges - $floor(edges + 0.5) < -0.001)
        report($sformatf("edge at %0.3f ns is not on a rising edge of clk", $realtime));
      else if (!divided && (phase < clock_period - 0.002 || phase > clock_period + 0.002))
        report($sformatf("high phase of %0.3f ns ending at %0.3f ns", phase, $realtime));
      else if (divided && phase < clock_period - 0.002)
        report($sformatf("low phase of %0.3f ns ending at %0.3f ns", phase, $realtime));
    end
    divided_change = $realtime;
  end

  task automatic report(string message);
    failures = failures + 1;
    if (failures <= 10)
      $display("ERROR %s: %s", NAME, message);
  endtask

endmodule
