// Encodings, index arithmetic and multiplier schedule of the transform tile.
package ifp_tile_pkg;

  // PASS CLASSES
  localparam logic [2:0] CLASS_TWIDDLE   = 3'd0;
  localparam logic [2:0] CLASS_ADDER     = 3'd1;
  localparam logic [2:0] CLASS_REFERENCE = 3'd2;
  localparam logic [2:0] CLASS_MULTIPLY  = 3'd3;
  localparam logic [2:0] CLASS_INTERP    = 3'd4;

  // COMMAND OPERATIONS
  localparam logic [2:0] OP_FORWARD  = 3'd0;
  localparam logic [2:0] OP_INVERSE  = 3'd1;
  localparam logic [2:0] OP_MULTIPLY = 3'd2;
  localparam logic [2:0] OP_INTERP   = 3'd3;
  localparam logic [2:0] OP_SWAP     = 3'd4;

  // INDEX ARITHMETIC
  function automatic logic [1:0] bank_of(input logic [9:0] position);
    return position[1:0] + position[3:2] + position[5:4] + position[7:6] + position[9:8];
  endfunction

  function automatic logic [9:0] reverse_digits(input logic [9:0] position, input logic [2:0] digits);
    logic [9:0] reversed;
    reversed = {position[1:0], position[3:2], position[5:4], position[7:6], position[9:8]};
    return reversed >> (2 * (5 - digits));
  endfunction

  // MULTIPLIER SCHEDULE
  // Transform products are fed by one coefficient word (two entries, six real
  // multiplies) a cycle, so transforms never use more than six lanes.
  function automatic int coef_rate(input int mults);
    return (mults < 6) ? mults : 6;
  endfunction

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  // Butterflies that share one twiddle schedule period.
  function automatic int twiddle_group(input int mults);
    return (coef_rate(mults) == 4) ? 4 : 2;
  endfunction

  function automatic int twiddle_words(input int mults);
    return 3 * twiddle_group(mults) / 2;
  endfunction

  function automatic int twiddle_phases(input int mults);
    return ceil_div(9 * twiddle_group(mults), coef_rate(mults));
  endfunction

  function automatic int product_phases(input int mults);
    return ceil_div(12, coef_rate(mults));
  endfunction

  function automatic int interp_phases(input int mults);
    return ceil_div(16, mults);
  endfunction

  // Phase of the last twiddle multiply of butterfly index within its group.
  function automatic int twiddle_last_phase(input int mults, input int index);
    return (9 * index + 8) / coef_rate(mults);
  endfunction

  // Cycles of product history the complex combiners reach back over.
  function automatic int history_depth(input int mults);
    int depth;
    depth = product_phases(mults);
    for (int i = 0; i < twiddle_group(mults); i++) begin
      if (twiddle_last_phase(mults, i) - (9 * i) / coef_rate(mults) + 1 > depth) begin
        depth = twiddle_last_phase(mults, i) - (9 * i) / coef_rate(mults) + 1;
      end
    end
    return depth;
  endfunction

  function automatic int max_phases(input int mults);
    int phases;
    phases = twiddle_phases(mults);
    if (product_phases(mults) > phases) phases = product_phases(mults);
    if (interp_phases(mults) > phases) phases = interp_phases(mults);
    return phases;
  endfunction

endpackage
