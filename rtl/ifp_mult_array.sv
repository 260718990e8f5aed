// Shared real multipliers with their operand schedule and complex product combiners.
module ifp_mult_array
  import ifp_tile_pkg::*;
#(
  parameter  int MULTS   = 5,
  localparam int SLOTS   = twiddle_group(MULTS),
  localparam int HISTORY = history_depth(MULTS),
  localparam int PRODUCT_WIDTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] coef_data,
  input  logic        step_conjugate,
  input  logic [2:0]  pass_class,

  input  logic        unit_start,
  input  logic [SLOTS*4*49-1:0] slots,
  input  logic [95:0] kernel_row,

  output logic        combine_valid,
  output logic [31:0] combine_value [4],
  output logic        interp_valid,
  output logic        interp_first,
  output logic        interp_last,
  output logic [$clog2(interp_phases(MULTS)+1)-1:0] interp_phase,
  output logic [MULTS*PRODUCT_WIDTH-1:0] lane_products
);

  // SCHEDULE CONSTANTS
  localparam int RATE           = coef_rate(MULTS);
  localparam int TWIDDLE_PHASES = twiddle_phases(MULTS);
  localparam int PRODUCT_PHASES = product_phases(MULTS);
  localparam int INTERP_PHASES  = interp_phases(MULTS);
  localparam int PHASES         = max_phases(MULTS);
  localparam int PHASE_BITS     = $clog2(PHASES + 1);
  localparam int CLASSES        = 5;
  localparam int ENTRY          = 8;

  localparam int X_SOURCES = 8 * SLOTS + 4;
  localparam int Y_SOURCES = 4 * SLOTS + 8 + 8;
  localparam int X_COEF    = 8 * SLOTS;
  localparam int Y_COEF    = 4 * SLOTS;
  localparam int Y_KERNEL  = 4 * SLOTS + 8;

  // Job t of a group is multiply r of complex product p. The 16-bit operand is
  // c, a or b and the 18-bit operand is a + b, d - c or c + d, for
  // k1 = c(a + b), k2 = a(d - c) and k3 = b(c + d). Coefficient word t / 6
  // arrives in the phase of its first job and is held one more phase.
  function automatic int job_of(input logic [2:0] pass, input int phase, input int lane);
    int t;
    if (pass == CLASS_INTERP) begin
      t = phase * MULTS + lane;
      return (t < 16) ? t : -1;
    end
    if (lane >= RATE) return -1;
    t = phase * RATE + lane;
    if (pass == CLASS_TWIDDLE) return (t < 9 * SLOTS) ? t : -1;
    if (pass == CLASS_REFERENCE || pass == CLASS_MULTIPLY) return (t < 12) ? t : -1;
    return -1;
  endfunction

  // Coefficient entry of job t: half of the newest word (0, 1) or of the previous one (2, 3).
  function automatic int coef_slot(input int t, input int phase);
    int word;
    word = t / 6;
    return ((phase == (6 * word) / RATE) ? 0 : 2) + (t / 3) % 2;
  endfunction

  function automatic int x_source(input logic [2:0] pass, input int phase, input int lane);
    int t;
    int slot;
    int position;
    int part;
    int entry;
    t = job_of(pass, phase, lane);
    if (t < 0) return -1;
    // window sample t / 2 sits at slot position t / 2, I before Q
    if (pass == CLASS_INTERP) return t;
    if (pass == CLASS_TWIDDLE) begin
      slot     = t / 9;
      position = (t % 9) / 3 + 1;
      part     = t % 3;
    end else begin
      slot     = 0;
      position = t / 3;
      part     = t % 3;
    end
    entry = coef_slot(t, phase);
    if (part == 0) return X_COEF + entry;
    return (slot * 4 + position) * 2 + (part - 1);
  endfunction

  function automatic int y_source(input logic [2:0] pass, input int phase, input int lane);
    int t;
    int slot;
    int position;
    int part;
    int entry;
    t = job_of(pass, phase, lane);
    if (t < 0) return -1;
    if (pass == CLASS_INTERP) return Y_KERNEL + t / 2;
    if (pass == CLASS_TWIDDLE) begin
      slot     = t / 9;
      position = (t % 9) / 3 + 1;
      part     = t % 3;
    end else begin
      slot     = 0;
      position = t / 3;
      part     = t % 3;
    end
    entry = coef_slot(t, phase);
    if (part == 0) return slot * 4 + position;
    return Y_COEF + entry * 2 + (part - 1);
  endfunction

  function automatic logic [CLASSES*PHASES*ENTRY-1:0] x_table(input int lane);
    logic [CLASSES*PHASES*ENTRY-1:0] bits;
    bits = '0;
    for (int c = 0; c < CLASSES; c++) begin
      for (int f = 0; f < PHASES; f++) begin
        bits[(c*PHASES + f)*ENTRY +: ENTRY] = ENTRY'(x_source(3'(c), f, lane) + 1);
      end
    end
    return bits;
  endfunction

  function automatic logic [CLASSES*PHASES*ENTRY-1:0] y_table(input int lane);
    logic [CLASSES*PHASES*ENTRY-1:0] bits;
    bits = '0;
    for (int c = 0; c < CLASSES; c++) begin
      for (int f = 0; f < PHASES; f++) begin
        bits[(c*PHASES + f)*ENTRY +: ENTRY] = ENTRY'(y_source(3'(c), f, lane) + 1);
      end
    end
    return bits;
  endfunction

  // COEFFICIENT INPUT AND PRE-ADD
  logic [63:0] coef_input;

  always_ff @(posedge clk) begin
    coef_input <= coef_data;
  end

  // An entry keeps c, d - c and c + d, with d negated for the inverse. Because c and d are at most 2^15 in
  // magnitude, the sum fits 17 bits, and the difference has the sum's lowest bit, so neither bit is stored twice.
  // Synthesis merges such copies, which leaves the RTL's registers without a partner in the netlist.
  localparam int COEF_ENTRY = 50;

  logic [2*COEF_ENTRY-1:0] coef_fresh;
  logic [2*COEF_ENTRY-1:0] coef_word [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic signed [15:0] real_part;
      logic signed [16:0] imag_part;
      logic        [17:0] difference;
      logic        [16:0] sum;
      real_part  = coef_input[32*h + 16 +: 16];
      imag_part  = step_conjugate ? -17'(signed'(coef_input[32*h +: 16])) : 17'(signed'(coef_input[32*h +: 16]));
      difference = 18'(imag_part) - 18'(real_part);
      sum        = 17'(real_part) + imag_part;
      coef_fresh[COEF_ENTRY*h +: COEF_ENTRY] = {real_part, difference[17:1], sum};
    end
  end

  always_ff @(posedge clk) begin
    coef_word[0] <= coef_fresh;
    coef_word[1] <= coef_word[0];
  end

  // OPERAND SOURCES
  logic signed [15:0] x_sources [X_SOURCES];
  logic signed [17:0] y_sources [Y_SOURCES];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < 4; p++) begin
        x_sources[(s*4 + p)*2]     = slots[(s*4 + p)*49 + 16 +: 16];
        x_sources[(s*4 + p)*2 + 1] = slots[(s*4 + p)*49 +: 16];
        y_sources[s*4 + p]         = 18'(signed'(slots[(s*4 + p)*49 + 32 +: 17]));
      end
    end
    for (int w = 0; w < 2; w++) begin
      for (int h = 0; h < 2; h++) begin
        x_sources[X_COEF + w*2 + h]         = coef_word[w][COEF_ENTRY*h + 34 +: 16];
        y_sources[Y_COEF + (w*2 + h)*2]     = {coef_word[w][COEF_ENTRY*h + 17 +: 17], coef_word[w][COEF_ENTRY*h]};
        y_sources[Y_COEF + (w*2 + h)*2 + 1] = 18'(signed'(coef_word[w][COEF_ENTRY*h +: 17]));
      end
    end
    for (int tap = 0; tap < 8; tap++) begin
      y_sources[Y_KERNEL + tap] = 18'(signed'(kernel_row[tap*12 +: 12]));
    end
  end

  // PHASE COUNTER
  logic                  phase_active;
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] phase_last;

  always_comb begin
    case (pass_class)
      CLASS_TWIDDLE: phase_last = PHASE_BITS'(TWIDDLE_PHASES - 1);
      CLASS_INTERP:  phase_last = PHASE_BITS'(INTERP_PHASES - 1);
      default:       phase_last = PHASE_BITS'(PRODUCT_PHASES - 1);
    endcase
  end

  logic                  active_next;
  logic [PHASE_BITS-1:0] phase_next;

  always_comb begin
    active_next = phase_active;
    phase_next  = phase;
    if (unit_start) begin
      active_next = 1'b1;
      phase_next  = '0;
    end else if (phase_active) begin
      active_next = (phase != phase_last);
      phase_next  = phase + 1'b1;
    end
  end

  // The operand selects of each class and phase are decoded a cycle ahead,
  // which keeps the decode out of the multiplier stage.
  logic [CLASSES*PHASES-1:0] phase_select;
  logic                      operand_valid;
  logic                      partial_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_active  <= 1'b0;
      phase         <= '0;
      phase_select  <= '0;
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      phase_active  <= active_next;
      phase         <= phase_next;
      operand_valid <= phase_active;
      partial_valid <= operand_valid;
      for (int c = 0; c < CLASSES; c++) begin
        for (int f = 0; f < PHASES; f++) begin
          phase_select[c*PHASES + f] <= active_next && (pass_class == 3'(c)) && (phase_next == PHASE_BITS'(f));
        end
      end
    end
  end

  // MULTIPLIER LANES
  // Operands never exceed |a + b|, |c| <= 2**15 with |a|, |b| <= 2**14
  // against |d - c|, |c + d| <= 2**16, so every product fits 32 bits.
  logic signed [PRODUCT_WIDTH-1:0] lane_product [MULTS];
  logic signed [PRODUCT_WIDTH-1:0] product_delayed [1:HISTORY-1][MULTS];
  logic signed [PRODUCT_WIDTH-1:0] product [HISTORY][MULTS];

  for (genvar lane = 0; lane < MULTS; lane++) begin : g_lane
    localparam logic [CLASSES*PHASES*ENTRY-1:0] X_TABLE = x_table(lane);
    localparam logic [CLASSES*PHASES*ENTRY-1:0] Y_TABLE = y_table(lane);

    logic signed [15:0] select_x;
    logic signed [17:0] select_y;

    always_comb begin
      select_x = '0;
      select_y = '0;
      for (int c = 0; c < CLASSES; c++) begin
        for (int f = 0; f < PHASES; f++) begin
          if (X_TABLE[(c*PHASES + f)*ENTRY +: ENTRY] != '0) begin
            select_x |= phase_select[c*PHASES + f] ? x_sources[X_TABLE[(c*PHASES + f)*ENTRY +: ENTRY] - 1] : '0;
          end
          if (Y_TABLE[(c*PHASES + f)*ENTRY +: ENTRY] != '0) begin
            select_y |= phase_select[c*PHASES + f] ? y_sources[Y_TABLE[(c*PHASES + f)*ENTRY +: ENTRY] - 1] : '0;
          end
        end
      end
    end

    // OPERAND REGISTERS
    logic signed [15:0] operand_x;
    logic signed [17:0] operand_y;

    always_ff @(posedge clk) begin
      if (phase_active) begin
        operand_x <= select_x;
        operand_y <= select_y;
      end
    end

    // The 18-bit operand is recoded into nine radix-4 Booth digits. The first
    // cycle sums the partial products of digits 0 to 4 and of digits 5 to 8
    // in two carry-save trees, and the second cycle adds the two sums.
    logic signed [25:0] partial_low;
    logic signed [23:0] partial_high;

    always_ff @(posedge clk) begin
      if (operand_valid) begin
        logic [18:0]        recoded;
        logic signed [25:0] sum_low;
        logic signed [23:0] sum_high;
        recoded  = {operand_y, 1'b0};
        sum_low  = '0;
        sum_high = '0;
        for (int k = 0; k < 9; k++) begin
          logic [2:0]         digit;
          logic               negative;
          logic signed [16:0] magnitude;
          logic signed [16:0] term;
          digit     = recoded[2*k +: 3];
          negative  = digit[2] && !(digit[1] && digit[0]);
          magnitude = (digit == 3'b011 || digit == 3'b100) ? 17'(operand_x) <<< 1 :
                      (digit[1] ^ digit[0])                ? 17'(operand_x) : 17'sd0;
          term      = negative ? ~magnitude : magnitude;
          if (k < 5) begin
            sum_low  += (26'(term) <<< (2 * k)) + (26'(negative) << (2 * k));
          end else begin
            sum_high += (24'(term) <<< (2 * (k - 5))) + (24'(negative) << (2 * (k - 5)));
          end
        end
        partial_low  <= sum_low;
        partial_high <= sum_high;
      end
    end

    always_ff @(posedge clk) begin
      if (partial_valid) begin
        lane_product[lane] <= PRODUCT_WIDTH'((34'(partial_high) <<< 10) + 34'(partial_low));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < MULTS; lane++) begin
      product_delayed[1][lane] <= lane_product[lane];
      for (int d = 2; d < HISTORY; d++) begin
        product_delayed[d][lane] <= product_delayed[d-1][lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < MULTS; lane++) begin
      product[0][lane] = lane_product[lane];
      for (int d = 1; d < HISTORY; d++) begin
        product[d][lane] = product_delayed[d][lane];
      end
    end
  end

  for (genvar lane = 0; lane < MULTS; lane++) begin : g_lane_products
    assign lane_products[lane*PRODUCT_WIDTH +: PRODUCT_WIDTH] = lane_product[lane];
  end

  // COMBINE EVENTS
  localparam int EVENT_SPAN = PHASES + 4;

  function automatic logic [EVENT_SPAN-1:0] twiddle_events();
    logic [EVENT_SPAN-1:0] events;
    events = '0;
    for (int i = 0; i < SLOTS; i++) begin
      events[twiddle_last_phase(MULTS, i) + 2] = 1'b1;
    end
    return events;
  endfunction

  localparam logic [EVENT_SPAN-1:0] TWIDDLE_EVENTS = twiddle_events();

  logic [EVENT_SPAN-1:0] unit_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_delay <= '0;
    end else begin
      unit_delay <= {unit_delay[EVENT_SPAN-2:0], unit_start};
    end
  end

  // unit_delay[k] is high k cycles after the first multiplier phase of a
  // unit, whose products come out of the lanes three cycles later. The events
  // are decoded one cycle ahead into registers, because their selects fan out
  // over every combiner input.
  logic [SLOTS-1:0] twiddle_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_event <= '0;
      combine_valid <= 1'b0;
      interp_valid  <= 1'b0;
      interp_first  <= 1'b0;
      interp_last   <= 1'b0;
      interp_phase  <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        twiddle_event[i] <= (pass_class == CLASS_TWIDDLE) && unit_delay[twiddle_last_phase(MULTS, i) + 2];
      end
      combine_valid <= ((pass_class == CLASS_TWIDDLE) && (unit_delay & TWIDDLE_EVENTS) != '0) ||
                       ((pass_class == CLASS_REFERENCE || pass_class == CLASS_MULTIPLY) &&
                        unit_delay[PRODUCT_PHASES + 1]);
      interp_valid <= (pass_class == CLASS_INTERP) && (unit_delay[INTERP_PHASES + 1:2] != '0);
      interp_first <= (pass_class == CLASS_INTERP) && unit_delay[2];
      interp_last  <= (pass_class == CLASS_INTERP) && unit_delay[INTERP_PHASES + 1];
      for (int k = 0; k < INTERP_PHASES; k++) begin
        if (unit_delay[k + 2]) begin
          interp_phase <= ($bits(interp_phase))'(k);
        end
      end
    end
  end

  // COMBINERS
  // (x + 2**14) >> 15 is taken as (x >> 15) plus bit 14, so that the sum and
  // the rounding map onto two fast carry chains.
  function automatic logic [15:0] round_product(input logic signed [PRODUCT_WIDTH:0] sum);
    logic signed [PRODUCT_WIDTH-14:0] rounded;
    rounded = (PRODUCT_WIDTH-13)'(signed'(sum[PRODUCT_WIDTH:15])) + (PRODUCT_WIDTH-13)'({1'b0, sum[14]});
    if (rounded > (PRODUCT_WIDTH-13)'(32767)) return 16'h7FFF;
    if (rounded < -(PRODUCT_WIDTH-13)'(32768)) return 16'h8000;
    return rounded[15:0];
  endfunction

  // History entry of multiply r of product p for the twiddle butterfly index or a group.
  function automatic int job_depth(input logic [2:0] pass, input int index, input int p, input int r);
    int t;
    if (pass == CLASS_TWIDDLE) begin
      t = 9 * index + 3 * p + r;
      return twiddle_last_phase(MULTS, index) - t / RATE;
    end
    t = 3 * p + r;
    return PRODUCT_PHASES - 1 - t / RATE;
  endfunction

  function automatic int job_lane(input logic [2:0] pass, input int index, input int p, input int r);
    if (pass == CLASS_TWIDDLE) return (9 * index + 3 * p + r) % RATE;
    return (3 * p + r) % RATE;
  endfunction

  logic signed [PRODUCT_WIDTH-1:0] term [4][3];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int r = 0; r < 3; r++) begin
        term[j][r] = product[job_depth(CLASS_REFERENCE, 0, j, r)][job_lane(CLASS_REFERENCE, 0, j, r)];
        for (int i = 0; i < SLOTS; i++) begin
          if (j > 0 && twiddle_event[i]) begin
            term[j][r] = product[job_depth(CLASS_TWIDDLE, i, j - 1, r)][job_lane(CLASS_TWIDDLE, i, j - 1, r)];
          end
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      combine_value[j] = {round_product((PRODUCT_WIDTH+1)'(term[j][0]) - (PRODUCT_WIDTH+1)'(term[j][2])),
                          round_product((PRODUCT_WIDTH+1)'(term[j][0]) + (PRODUCT_WIDTH+1)'(term[j][1]))};
    end
  end

endmodule
