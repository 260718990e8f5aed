// AXI4-Stream rule checker for one port of the array.
module ifp_axis_monitor #(
  parameter int    DATA_WIDTH = 64,
  parameter int    USER_WIDTH = 16,
  parameter string NAME       = "stream"
) (
  input  logic                  clk,
  input  logic                  check,
  input  logic                  valid,
  input  logic                  ready,
  input  logic [DATA_WIDTH-1:0] data,
  input  logic [USER_WIDTH-1:0] user,
  input  logic                  last,
  output int                    failures
);

  timeunit 1ns;
  timeprecision 1ps;

  logic                         stalled = 1'b0;
  logic [DATA_WIDTH+USER_WIDTH:0] held = '0;

  initial failures = 0;

  // A beat offered and not taken must stay, unchanged, until it is taken. The ports are sampled at the falling
  // edge, where they hold the values that the next rising edge sees.
  always @(negedge clk) begin
    if (check && stalled && !(valid && {last, user, data} == held)) begin
      failures = failures + 1;
      if (failures <= 10 && valid)
        $display("ERROR %s: stalled beat changed at %0.1f ns (tlast %b, tuser %h, tdata %h, held %h)",
                 NAME, $realtime, last, user, data, held);
      else if (failures <= 10)
        $display("ERROR %s: stalled beat withdrawn at %0.1f ns", NAME, $realtime);
    end
    stalled = check && valid && !ready;
    held = {last, user, data};
  end

endmodule
