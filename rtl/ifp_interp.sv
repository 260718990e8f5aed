// Eight-tap interpolator: position ramp, sample window and tap sums.
module ifp_interp
  import ifp_tile_pkg::*;
#(
  parameter  int MULTS   = 5,
  localparam int PRODUCT_WIDTH = 32,
  localparam int PHASE_BITS    = $clog2(interp_phases(MULTS) + 1)
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [25:0]  offset,
  input  logic [15:0]  step,
  input  logic [10:0]  line_length,

  // window reads, one position a cycle
  output logic         shift_valid,
  output logic         shift_zero,
  output logic         shift_capture,
  output logic [9:0]   shift_position,
  output logic [9:0]   capture_number,
  output logic [2:0]   capture_phase,

  input  logic         window_shift,
  input  logic         window_zero,
  input  logic [31:0]  window_sample,
  output logic [255:0] window,

  // tap products, one multiplier phase a cycle
  input  logic         product_valid,
  input  logic         product_first,
  input  logic         product_last,
  input  logic [PHASE_BITS-1:0] product_phase,
  input  logic [MULTS*PRODUCT_WIDTH-1:0] products,
  output logic         result_valid,
  output logic [31:0]  result
);

  localparam int PHASES = interp_phases(MULTS);

  // POSITION RAMP
  logic               active;
  logic [10:0]        number;
  logic [27:0]        position;
  logic signed [13:0] next_read;
  logic [2:0]         spacing;

  logic signed [13:0] needed;
  logic               reading;
  logic               capture_now;

  always_comb begin
    needed      = 14'(position[27:16]) + 14'sd5;
    capture_now = (next_read + 14'sd1 == needed);
    reading     = active && (next_read < needed) && (!capture_now || spacing == 3'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      number      <= '0;
      position    <= '0;
      next_read   <= '0;
      spacing     <= '0;
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= reading;
      if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end

      if (start) begin
        active    <= 1'b1;
        number    <= '0;
        position  <= {2'd0, offset};
        next_read <= 14'(offset[25:16]) - 14'sd3;
        spacing   <= '0;
      end else if (reading) begin
        next_read <= next_read + 14'sd1;
        if (capture_now) begin
          number   <= number + 11'd1;
          position <= position + 28'h10000 + 28'(step);
          spacing  <= 3'(PHASES - 1);
          if (number == line_length - 11'd1) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    shift_zero     <= (next_read < 14'sd0) || (next_read >= signed'(14'(line_length)));
    shift_capture  <= capture_now;
    shift_position <= next_read[9:0];
    capture_number <= number[9:0];
    capture_phase  <= position[15:13];
  end

  // SAMPLE WINDOW
  // Sample 0 is the oldest, x[q - 3], and sample 7 the newest, x[q + 4].
  always_ff @(posedge clk) begin
    if (window_shift) begin
      window <= {window_zero ? 32'd0 : window_sample, window[255:32]};
    end
  end

  // TAP SUMS
  // Job t of an output is tap t / 2 of I (even t) or Q (odd t) and runs on
  // lane t % MULTS in phase t / MULTS. The sums gather one phase a cycle.
  function automatic logic [PHASES-1:0] lane_mask(input int lane, input int component);
    logic [PHASES-1:0] mask;
    for (int f = 0; f < PHASES; f++) begin
      mask[f] = (f * MULTS + lane < 16) && ((f * MULTS + lane) % 2 == component);
    end
    return mask;
  endfunction

  // A tap product stays within 2**26 in magnitude, so eight of them fit 32 bits.
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      logic signed [31:0] total_i;
      logic signed [31:0] total_q;
      logic [PHASES-1:0]  mask_i;
      logic [PHASES-1:0]  mask_q;
      total_i = product_first ? '0 : sum_i;
      total_q = product_first ? '0 : sum_q;
      for (int lane = 0; lane < MULTS; lane++) begin
        mask_i = lane_mask(lane, 0);
        mask_q = lane_mask(lane, 1);
        if (mask_i != '0) begin
          total_i += mask_i[product_phase] ? signed'(products[lane*PRODUCT_WIDTH +: 32]) : 32'sd0;
        end
        if (mask_q != '0) begin
          total_q += mask_q[product_phase] ? signed'(products[lane*PRODUCT_WIDTH +: 32]) : 32'sd0;
        end
      end
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_last;
    end
  end

  function automatic logic [15:0] round_sum(input logic signed [31:0] sum);
    logic signed [31:0] rounded;
    rounded = (sum + 32'sd1024) >>> 11;
    if (rounded > 32'sd32767) return 16'h7FFF;
    if (rounded < -32'sd32768) return 16'h8000;
    return rounded[15:0];
  endfunction

  assign result = {round_sum(sum_i), round_sum(sum_q)};

endmodule
