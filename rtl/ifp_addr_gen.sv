// Bank and word addresses of butterflies, groups, interpolation reads, loads and unloads.
module ifp_addr_gen
  import ifp_tile_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       compute_buffer,
  input  logic [2:0] line_digits,

  // issue of butterflies, groups and interpolation reads
  input  logic       issue_valid,
  input  logic       issue_unit_start,
  input  logic [1:0] issue_index,
  input  logic [9:0] issue_number,
  input  logic [2:0] issue_class,
  input  logic [2:0] issue_stage,
  input  logic       issue_inverse,
  input  logic       interp_shift,
  input  logic       interp_zero,
  input  logic       interp_capture,
  input  logic [9:0] interp_position,
  input  logic [9:0] interp_number,
  input  logic [2:0] interp_phase,

  // address register
  output logic       read_valid,
  output logic       read_single,
  output logic [1:0] read_bank,
  output logic [8:0] read_word [4],
  output logic       tag_valid,
  output logic       tag_unit_start,
  output logic [1:0] tag_index,
  output logic [9:0] tag_position,
  output logic       tag_shift,
  output logic       tag_zero,
  output logic       tag_capture,
  output logic [2:0] tag_phase,

  // compute writes
  input  logic [2:0] pass_class,
  input  logic [2:0] pass_stage,
  input  logic       pass_inverse,
  input  logic [9:0] write_position,
  output logic [1:0] write_bank,
  output logic [8:0] write_word [4],

  // load and unload
  input  logic [9:0] load_index,
  output logic [8:0] load_word [2],
  output logic [1:0] load_bank_ahead [2],
  input  logic [9:0] unload_index,
  output logic [8:0] unload_word [2],
  output logic [1:0] unload_bank_ahead [2]
);

  // Digit of the position that a butterfly or group varies over.
  function automatic logic [2:0] varying_digit(input logic [2:0] pass, input logic [2:0] stage_number,
                                               input logic inverse, input logic [2:0] digits);
    if (pass == CLASS_MULTIPLY) return 3'd0;
    if (inverse) return stage_number - 3'd1;
    return digits - stage_number;
  endfunction

  // BUTTERFLY POSITIONS
  logic [2:0] issue_digit;
  logic [9:0] forward_position;
  logic [9:0] low_mask;

  always_comb begin
    issue_digit      = varying_digit(issue_class, issue_stage, 1'b0, line_digits);
    low_mask         = (10'd1 << (2 * issue_digit)) - 10'd1;
    forward_position = ((issue_number & ~low_mask) << 2) | (issue_number & low_mask);
  end

  logic [9:0] position;
  logic [2:0] read_digit;

  always_comb begin
    if (interp_shift) begin
      position = interp_position;
    end else if (issue_inverse) begin
      position = reverse_digits(forward_position, line_digits);
    end else begin
      position = forward_position;
    end
    read_digit = varying_digit(issue_class, issue_stage, issue_inverse, line_digits);
  end

  // ADDRESS REGISTER
  // Lane i sets the varying digit of the position to i. The words of lanes 0 and 3 are registered, and lanes 1
  // and 2 take the low and high bit of each digit from one or the other. Four full words would repeat bits, which
  // synthesis merges so that the RTL comparison cannot pair them.
  logic       word_buffer;
  logic [7:0] read_low;
  logic [7:0] read_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      tag_valid   <= 1'b0;
      tag_shift   <= 1'b0;
      tag_capture <= 1'b0;
    end else begin
      read_valid  <= issue_valid || (interp_shift && !interp_zero);
      tag_valid   <= issue_valid;
      tag_shift   <= interp_shift;
      tag_capture <= interp_shift && interp_capture;
    end
  end

  always_ff @(posedge clk) begin
    read_single    <= interp_shift;
    read_bank      <= bank_of(position);
    word_buffer    <= compute_buffer;
    read_low       <= 8'(position >> 2);
    read_high      <= 8'((position | (10'd3 << (2 * read_digit))) >> 2);
    tag_unit_start <= issue_unit_start;
    tag_index      <= issue_index;
    tag_position   <= interp_shift ? interp_number : position;
    tag_zero       <= interp_zero;
    tag_phase      <= interp_phase;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_word[i] = {word_buffer, (read_high & {4{2'(i)}}) | (read_low & ~{4{2'(i)}})};
    end
  end

  // WRITE POSITIONS
  // Registered next to the result, from the position the result is loaded with.
  logic [2:0] write_digit;
  logic [7:0] write_low;
  logic [7:0] write_high;

  assign write_digit = varying_digit(pass_class, pass_stage, pass_inverse, line_digits);

  always_ff @(posedge clk) begin
    write_bank <= bank_of(write_position);
    write_low  <= 8'(write_position >> 2);
    write_high <= 8'((write_position | (10'd3 << (2 * write_digit))) >> 2);
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_word[i] = {word_buffer, (write_high & {4{2'(i)}}) | (write_low & ~{4{2'(i)}})};
    end
  end

  // LOAD AND UNLOAD
  // Words of samples n and n + 1 of the line in the I/O buffer, and banks of
  // samples n + 2 and n + 3, which the bank array registers ahead of use.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [9:0] load_sample;
      logic [9:0] unload_sample;
      load_sample          = load_index + 10'(j);
      unload_sample        = unload_index + 10'(j);
      load_word[j]         = {!compute_buffer, load_sample[9:2]};
      unload_word[j]       = {!compute_buffer, unload_sample[9:2]};
      load_bank_ahead[j]   = bank_of(load_index + 10'(j + 2));
      unload_bank_ahead[j] = bank_of(unload_index + 10'(j + 2));
    end
  end

endmodule
