// Radix-4 butterfly with block shift, operand slots, result assembly and width tracking.
module ifp_butterfly
  import ifp_tile_pkg::*;
#(
  parameter  int MULTS = 5,
  localparam int SLOTS = twiddle_group(MULTS)
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [2:0]   pass_class,
  input  logic         pass_inverse,
  input  logic [1:0]   pass_shift,

  // tags from the address register
  input  logic         issue_valid,
  input  logic         issue_unit_start,
  input  logic [1:0]   issue_index,
  input  logic [9:0]   issue_position,
  input  logic [1:0]   issue_bank,
  input  logic         interp_shift,
  input  logic         interp_zero,
  input  logic         interp_capture,
  input  logic [2:0]   interp_phase,

  // read data
  output logic [1:0]   crossbar_bank,
  input  logic [31:0]  read_sample [4],
  output logic         window_shift,
  output logic         window_zero,
  input  logic [255:0] window,

  // operand slots
  output logic         unit_start,
  output logic [2:0]   unit_phase,
  output logic [SLOTS*4*49-1:0] slots,

  // products
  input  logic         combine_valid,
  input  logic [31:0]  combine_value [4],
  input  logic         interp_result_valid,
  input  logic [31:0]  interp_result,

  // results
  output logic         result_valid,
  output logic         result_single,
  output logic [9:0]   result_position_next,
  output logic [31:0]  result_value [4],
  output logic [14:0]  result_magnitude
);

  localparam int SLOT_INDEX = $clog2(SLOTS);
  localparam int PASS_DEPTH = 5;

  // TAG PIPELINE
  logic       tag_valid   [1:5];
  logic       tag_start   [1:5];
  logic       tag_shift   [1:5];
  logic       tag_zero    [1:5];
  logic       tag_capture [1:5];
  logic [1:0] tag_index   [1:5];
  logic [9:0] tag_position [1:5];
  logic [1:0] tag_bank    [1:5];
  logic [2:0] tag_phase   [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 5; k++) begin
        tag_valid[k]   <= 1'b0;
        tag_shift[k]   <= 1'b0;
        tag_capture[k] <= 1'b0;
      end
    end else begin
      tag_valid[1]   <= issue_valid;
      tag_shift[1]   <= interp_shift;
      tag_capture[1] <= interp_capture;
      for (int k = 2; k <= 5; k++) begin
        tag_valid[k]   <= tag_valid[k-1];
        tag_shift[k]   <= tag_shift[k-1];
        tag_capture[k] <= tag_capture[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_start[1]    <= issue_unit_start;
    tag_zero[1]     <= interp_zero;
    tag_index[1]    <= issue_index;
    tag_position[1] <= issue_position;
    tag_bank[1]     <= issue_bank;
    tag_phase[1]    <= interp_phase;
    for (int k = 2; k <= 5; k++) begin
      tag_start[k]    <= tag_start[k-1];
      tag_zero[k]     <= tag_zero[k-1];
      tag_index[k]    <= tag_index[k-1];
      tag_position[k] <= tag_position[k-1];
      tag_bank[k]     <= tag_bank[k-1];
      tag_phase[k]    <= tag_phase[k-1];
    end
  end

  assign crossbar_bank = tag_bank[3];
  assign window_shift  = tag_shift[3];
  assign window_zero   = tag_zero[3];
  assign unit_start    = (tag_valid[4] && tag_start[4]) || tag_capture[4];
  assign unit_phase    = tag_phase[4];

  // BLOCK SHIFT AND FIRST ADDER LEVEL
  // A shifted component lies in -4096 to 4096, and an unshifted one in 13 bits.
  function automatic logic signed [13:0] block_shift(input logic signed [15:0] value, input logic [1:0] shift);
    logic signed [16:0] rounded;
    rounded = (17'(value) + (17'd1 << shift >> 1)) >>> shift;
    return rounded[13:0];
  endfunction

  logic signed [13:0] shifted_re [4];
  logic signed [13:0] shifted_im [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      shifted_re[i] = block_shift(read_sample[i][31:16], pass_shift);
      shifted_im[i] = block_shift(read_sample[i][15:0], pass_shift);
    end
  end

  // Groups of the multiply pass keep their four samples; butterflies keep
  // x0 + x2, x0 - x2, x1 + x3 and x1 - x3.
  logic signed [14:0] level_re [4];
  logic signed [14:0] level_im [4];

  always_ff @(posedge clk) begin
    if (tag_valid[3] && pass_class == CLASS_MULTIPLY) begin
      for (int i = 0; i < 4; i++) begin
        level_re[i] <= 15'(shifted_re[i]);
        level_im[i] <= 15'(shifted_im[i]);
      end
    end else if (tag_valid[3]) begin
      level_re[0] <= 15'(shifted_re[0]) + 15'(shifted_re[2]);
      level_im[0] <= 15'(shifted_im[0]) + 15'(shifted_im[2]);
      level_re[1] <= 15'(shifted_re[0]) - 15'(shifted_re[2]);
      level_im[1] <= 15'(shifted_im[0]) - 15'(shifted_im[2]);
      level_re[2] <= 15'(shifted_re[1]) + 15'(shifted_re[3]);
      level_im[2] <= 15'(shifted_im[1]) + 15'(shifted_im[3]);
      level_re[3] <= 15'(shifted_re[1]) - 15'(shifted_re[3]);
      level_im[3] <= 15'(shifted_im[1]) - 15'(shifted_im[3]);
    end
  end

  // SECOND ADDER LEVEL AND PRE-ADD
  logic signed [15:0] output_re [4];
  logic signed [15:0] output_im [4];
  logic signed [16:0] output_sum [4];

  always_comb begin
    logic signed [15:0] quarter_re [2];
    logic signed [15:0] quarter_im [2];

    // B - jD and B + jD, exchanged by the inverse butterfly
    quarter_re[0] = 16'(level_re[1]) + 16'(level_im[3]);
    quarter_im[0] = 16'(level_im[1]) - 16'(level_re[3]);
    quarter_re[1] = 16'(level_re[1]) - 16'(level_im[3]);
    quarter_im[1] = 16'(level_im[1]) + 16'(level_re[3]);

    if (pass_class == CLASS_MULTIPLY) begin
      for (int i = 0; i < 4; i++) begin
        output_re[i] = 16'(level_re[i]);
        output_im[i] = 16'(level_im[i]);
      end
    end else begin
      output_re[0] = 16'(level_re[0]) + 16'(level_re[2]);
      output_im[0] = 16'(level_im[0]) + 16'(level_im[2]);
      output_re[2] = 16'(level_re[0]) - 16'(level_re[2]);
      output_im[2] = 16'(level_im[0]) - 16'(level_im[2]);
      output_re[1] = quarter_re[pass_inverse];
      output_im[1] = quarter_im[pass_inverse];
      output_re[3] = quarter_re[!pass_inverse];
      output_im[3] = quarter_im[!pass_inverse];
    end

    for (int i = 0; i < 4; i++) begin
      output_sum[i] = 17'(output_re[i]) + 17'(output_im[i]);
    end
  end

  // OPERAND SLOTS
  // Each slot holds a, b and a + b of four positions; the interpolator parks
  // its eight window samples in slots 0 and 1.
  logic [4*49-1:0] slot_data [SLOTS];
  logic [9:0]      slot_position [SLOTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (tag_capture[4] && s < 2) begin
        for (int i = 0; i < 4; i++) begin
          slot_data[s][i*49 +: 49] <= {17'd0, window[(4*s + i)*32 +: 32]};
        end
      end else if (tag_valid[4] && tag_index[4] == 2'(s)) begin
        for (int i = 0; i < 4; i++) begin
          slot_data[s][i*49 +: 49] <= {output_sum[i], output_re[i], output_im[i]};
        end
        slot_position[s] <= tag_position[4];
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slots
    assign slots[s*4*49 +: 4*49] = slot_data[s];
  end

  // PASS-THROUGH QUEUE
  // Position and unmultiplied first output of each butterfly, group or
  // interpolated sample, waiting for its products.
  logic [41:0] pass_queue [PASS_DEPTH];
  logic [2:0]  pass_count;
  logic        pass_push;
  logic        pass_pop;
  logic [41:0] pass_entry;
  logic [SLOT_INDEX-1:0] push_slot;

  assign push_slot  = SLOT_INDEX'(tag_index[5]);
  assign pass_push  = (tag_valid[5] && pass_class != CLASS_ADDER) || tag_capture[5];
  assign pass_pop   = combine_valid || interp_result_valid;
  assign pass_entry = tag_capture[5] ? {tag_position[5], 32'd0}
                                     : {slot_position[push_slot], slot_data[push_slot][31:0]};

  always_ff @(posedge clk) begin
    for (int e = 0; e < PASS_DEPTH; e++) begin
      if (pass_push && 3'(e) == pass_count - {2'd0, pass_pop}) begin
        pass_queue[e] <= pass_entry;
      end else if (pass_pop && e < PASS_DEPTH - 1) begin
        pass_queue[e] <= pass_queue[(e + 1) % PASS_DEPTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
    end else begin
      pass_count <= pass_count - {2'd0, pass_pop} + {2'd0, pass_push};
    end
  end

  // RESULT REGISTER
  logic adder_result;
  assign adder_result = tag_valid[5] && pass_class == CLASS_ADDER;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= adder_result || combine_valid || interp_result_valid;
    end
  end

  // The position goes out ahead of the result, so that the address
  // generator registers its banks and words alongside.
  assign result_position_next = adder_result ? slot_position[push_slot] : pass_queue[0][41:32];

  always_ff @(posedge clk) begin
    result_single <= interp_result_valid;
    if (adder_result) begin
      for (int i = 0; i < 4; i++) begin
        result_value[i] <= slot_data[push_slot][i*49 +: 32];
      end
    end else if (interp_result_valid) begin
      result_value[0] <= interp_result;
    end else if (combine_valid) begin
      for (int i = 0; i < 4; i++) begin
        result_value[i] <= combine_value[i];
      end
      if (pass_class == CLASS_TWIDDLE) begin
        result_value[0] <= pass_queue[0][31:0];
      end
    end
  end

  // WIDTH TRACKING
  function automatic logic [14:0] magnitude_of(input logic [15:0] value);
    return value[15] ? ~value[14:0] : value[14:0];
  endfunction

  always_comb begin
    result_magnitude = magnitude_of(result_value[0][31:16]) | magnitude_of(result_value[0][15:0]);
    if (!result_single) begin
      for (int i = 1; i < 4; i++) begin
        result_magnitude |= magnitude_of(result_value[i][31:16]) | magnitude_of(result_value[i][15:0]);
      end
    end
  end

endmodule
