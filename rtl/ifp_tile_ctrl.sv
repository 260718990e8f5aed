// Step sequencer, coefficient requests and buffer bookkeeping of the tile.
module ifp_tile_ctrl
  import ifp_tile_pkg::*;
#(
  parameter int MULTS = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic        cmd_ref,
  input  logic        cmd_unload,
  input  logic [1:0]  cmd_len,
  input  logic [25:0] cmd_offset,
  input  logic [15:0] cmd_step,
  output logic        cmd_done,
  output logic        coef_req,

  // issue of butterflies and groups
  output logic        issue_valid,
  output logic        issue_unit_start,
  output logic [1:0]  issue_index,
  output logic [9:0]  issue_number,
  output logic [2:0]  issue_class,
  output logic [2:0]  issue_stage,
  output logic        issue_inverse,

  // pass parameters, fixed from the first issue of a pass
  output logic [2:0]  pass_class,
  output logic [2:0]  pass_stage,
  output logic        pass_inverse,
  output logic [1:0]  pass_shift,
  output logic        step_conjugate,
  output logic [2:0]  line_digits,
  output logic        compute_buffer,

  // interpolation
  output logic        interp_start,
  output logic [25:0] interp_offset,
  output logic [15:0] interp_step,

  // buffer bookkeeping
  input  logic        result_valid,
  input  logic [14:0] result_magnitude,
  input  logic        load_valid,
  input  logic [14:0] load_magnitude,
  input  logic        load_exp_valid,
  input  logic [7:0]  load_exp,
  output logic        swap,
  output logic        swap_unload,
  output logic [7:0]  unload_exp
);

  // SCHEDULE CONSTANTS
  localparam int TWIDDLE_GROUP   = twiddle_group(MULTS);
  localparam int TWIDDLE_WORDS   = twiddle_words(MULTS);
  localparam int RATE            = coef_rate(MULTS);
  localparam int TWIDDLE_PHASES  = twiddle_phases(MULTS);
  localparam int PRODUCT_PHASES  = product_phases(MULTS);
  localparam int ADDER_PHASES    = 3;
  localparam int ADDER_GROUP     = 2;
  localparam int PRODUCT_WORDS   = 2;

  // COMMAND REGISTERS
  logic        command_valid;
  logic [2:0]  command_op;
  logic        command_ref;
  logic        command_unload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_op     <= cmd_op;
    command_ref    <= cmd_ref;
    command_unload <= cmd_unload;
    line_digits    <= (cmd_len == 2'd0) ? 3'd3 : (cmd_len == 2'd1) ? 3'd4 : 3'd5;
    interp_offset  <= cmd_offset;
    interp_step    <= cmd_step;
  end

  // STEP STATE
  logic [2:0]  step_op;
  logic        step_ref;
  logic [2:0]  stage;
  logic        stage_go;
  logic        interp_busy;
  logic [10:0] interp_writes;

  logic [10:0] line_length;
  assign line_length = 11'd1 << (2 * line_digits);

  function automatic logic [2:0] class_of(input logic [2:0] op, input logic ref_on,
                                          input logic [2:0] stage_number, input logic [2:0] digits);
    if (op == OP_MULTIPLY) return CLASS_MULTIPLY;
    if (op == OP_INTERP) return CLASS_INTERP;
    if (stage_number != digits) return CLASS_TWIDDLE;
    if (op == OP_FORWARD && ref_on) return CLASS_REFERENCE;
    return CLASS_ADDER;
  endfunction

  function automatic int unsigned words_of(input logic [2:0] pass);
    case (pass)
      CLASS_TWIDDLE:   return TWIDDLE_WORDS;
      CLASS_REFERENCE: return PRODUCT_WORDS;
      CLASS_MULTIPLY:  return PRODUCT_WORDS;
      default:         return 0;
    endcase
  endfunction

  function automatic int unsigned phases_of(input logic [2:0] pass);
    case (pass)
      CLASS_TWIDDLE:   return TWIDDLE_PHASES;
      CLASS_ADDER:     return ADDER_PHASES;
      default:         return PRODUCT_PHASES;
    endcase
  endfunction

  function automatic int unsigned group_of(input logic [2:0] pass);
    case (pass)
      CLASS_TWIDDLE:   return TWIDDLE_GROUP;
      CLASS_ADDER:     return ADDER_GROUP;
      default:         return 1;
    endcase
  endfunction

  // Word w of a group is first used in phase 6w / RATE. It is requested
  // seven cycles before its operands are selected in that phase.
  function automatic logic request_phase_of(input logic [2:0] pass, input logic [3:0] phase);
    for (int w = 0; w < TWIDDLE_WORDS; w++) begin
      if (w < int'(words_of(pass)) && phase == 4'((6 * w) / RATE)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Cycles from the request tick of a group to the SRAM edge of its last
  // write, following the pipeline of the bank array, butterfly and multipliers.
  function automatic int unsigned drain_of(input logic [2:0] pass);
    if (pass == CLASS_ADDER) return 11;
    return phases_of(pass) + 12;
  endfunction

  logic [2:0] current_class;
  assign current_class = class_of(step_op, step_ref, stage, line_digits);

  // STAGE COUNTERS
  // The phase count is decoded from issue_class, which loads the same class on stage_go. A register of its own
  // would repeat that class, and synthesis recodes it as a state machine that the RTL comparison cannot pair.
  logic [3:0] stage_phases;
  logic [2:0] stage_group;
  logic [9:0] stage_units;

  assign stage_phases = 4'(phases_of(issue_class));

  always_ff @(posedge clk) begin
    if (stage_go) begin
      stage_group <= 3'(group_of(current_class));
      case (group_of(current_class))
        4:       stage_units <= 10'(line_length >> 4);
        2:       stage_units <= 10'(line_length >> 3);
        default: stage_units <= 10'(line_length >> 2);
      endcase
    end
  end

  logic       request_active;
  logic [3:0] request_phase;
  logic [9:0] request_unit;
  logic       issue_wait;
  logic       issue_active;
  logic [3:0] issue_phase;
  logic [9:0] issue_unit;
  logic       issue_first;
  logic       issue_first_d;
  logic       gap_active;
  logic [4:0] gap_count;
  logic       gap_final;

  logic last_tick;
  assign last_tick = request_active && (request_phase == 4'd0) && (request_unit == stage_units - 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_phase  <= '0;
      request_unit   <= '0;
    end else if (stage_go && current_class != CLASS_INTERP) begin
      request_active <= 1'b1;
      request_phase  <= '0;
      request_unit   <= '0;
    end else if (request_active) begin
      if (request_phase == stage_phases - 4'd1) begin
        request_phase <= '0;
        request_unit  <= request_unit + 10'd1;
        if (request_unit == stage_units - 10'd1) begin
          request_active <= 1'b0;
        end
      end else begin
        request_phase <= request_phase + 4'd1;
      end
    end
  end

  // The issue counter trails the request counter by one cycle. A group then
  // reaches its first operand select seven cycles after its first request,
  // when the requested word has just been pre-added into its word register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_wait   <= 1'b0;
      issue_active <= 1'b0;
      issue_phase  <= '0;
      issue_unit   <= '0;
    end else begin
      if (stage_go && current_class != CLASS_INTERP) begin
        issue_wait <= 1'b1;
      end else if (issue_wait) begin
        issue_wait   <= 1'b0;
        issue_active <= 1'b1;
        issue_phase  <= '0;
        issue_unit   <= '0;
      end

      if (issue_active) begin
        if (issue_phase == stage_phases - 4'd1) begin
          issue_phase <= '0;
          issue_unit  <= issue_unit + 10'd1;
          if (issue_unit == stage_units - 10'd1) begin
            issue_active <= 1'b0;
          end
        end else begin
          issue_phase <= issue_phase + 4'd1;
        end
      end
    end
  end

  // ISSUE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_first   <= 1'b0;
      issue_first_d <= 1'b0;
      coef_req      <= 1'b0;
    end else begin
      issue_valid   <= issue_active && (issue_phase < 4'(stage_group));
      issue_first   <= issue_active && (issue_phase == 4'd0) && (issue_unit == 10'd0);
      issue_first_d <= issue_first;
      coef_req      <= request_active && request_phase_of(issue_class, request_phase);
    end
  end

  always_ff @(posedge clk) begin
    issue_unit_start <= (issue_phase == 4'd0);
    issue_index      <= issue_phase[1:0];
    case (stage_group)
      3'd4:    issue_number <= {issue_unit[7:0], issue_phase[1:0]};
      3'd2:    issue_number <= {issue_unit[8:0], issue_phase[0]};
      default: issue_number <= issue_unit;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_class   <= CLASS_TWIDDLE;
      issue_stage   <= 3'd1;
      issue_inverse <= 1'b0;
    end else if (stage_go) begin
      issue_class   <= current_class;
      issue_stage   <= stage;
      issue_inverse <= (step_op == OP_INVERSE);
    end
  end

  // STEP AND STAGE SEQUENCING
  logic step_start;
  assign step_start = command_valid && (command_op != OP_SWAP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_op    <= OP_FORWARD;
      step_ref   <= 1'b0;
      stage      <= 3'd1;
      stage_go   <= 1'b0;
      gap_active <= 1'b0;
      gap_count  <= '0;
      gap_final  <= 1'b0;
    end else begin
      stage_go <= 1'b0;

      if (step_start) begin
        step_op   <= command_op;
        step_ref  <= command_ref;
        stage     <= 3'd1;
        stage_go  <= 1'b1;
      end

      if (last_tick) begin
        gap_active <= 1'b1;
        if (step_op == OP_MULTIPLY || stage == line_digits) begin
          gap_final <= 1'b1;
          gap_count <= 5'(drain_of(current_class) - 2);
        end else begin
          gap_final <= 1'b0;
          gap_count <= 5'(drain_of(current_class) - 6);
        end
      end else if (gap_active) begin
        gap_count <= gap_count - 5'd1;
        if (gap_count == 5'd0) begin
          gap_active <= 1'b0;
          if (!gap_final) begin
            stage    <= stage + 3'd1;
            stage_go <= 1'b1;
          end
        end
      end
    end
  end

  assign step_conjugate = (step_op == OP_INVERSE);

  // INTERPOLATION STEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_start  <= 1'b0;
      interp_busy   <= 1'b0;
      interp_writes <= '0;
    end else begin
      interp_start <= step_start && (command_op == OP_INTERP);
      if (step_start && command_op == OP_INTERP) begin
        interp_busy   <= 1'b1;
        interp_writes <= '0;
      end else if (interp_busy && result_valid) begin
        interp_writes <= interp_writes + 11'd1;
        if (interp_writes == line_length - 11'd1) begin
          interp_busy <= 1'b0;
        end
      end
    end
  end

  // COMMAND DONE
  logic done_delay;
  logic interp_done_delay;
  logic swap_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay        <= 1'b0;
      interp_done_delay <= 1'b0;
      swap_delay        <= 1'b0;
      cmd_done          <= 1'b0;
    end else begin
      done_delay        <= gap_active && gap_final && (gap_count == 5'd0);
      interp_done_delay <= interp_busy && result_valid && (interp_writes == line_length - 11'd1);
      swap_delay        <= swap;
      cmd_done          <= done_delay || interp_done_delay || swap_delay;
    end
  end

  // PASS PARAMETERS
  // The last result of a transform stage reaches the width register in the cycle of the next stage's first issue.
  // The shift and the exponent of a butterfly or multiply pass are therefore taken one cycle later (issue_first_d),
  // from the width with any result of that cycle merged in, so that every write of the pass before counts. The first
  // issue reaches the block shift two cycles after issue_first_d, and the pass's own first result six or more.
  logic [1:0] width_shift;
  logic [14:0] compute_magnitude;

  assign width_shift = compute_magnitude[14] ? 2'd3 :
                       compute_magnitude[13] ? 2'd2 :
                       compute_magnitude[12] ? 2'd1 : 2'd0;

  logic pass_latch;
  assign pass_latch = issue_first || interp_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_class   <= CLASS_TWIDDLE;
      pass_stage   <= 3'd1;
      pass_inverse <= 1'b0;
    end else if (pass_latch) begin
      pass_class   <= interp_start ? CLASS_INTERP : issue_class;
      pass_stage   <= issue_stage;
      pass_inverse <= issue_inverse;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_shift <= 2'd0;
    end else if (interp_start) begin
      pass_shift <= 2'd0;
    end else if (issue_first_d) begin
      pass_shift <= width_shift;
    end
  end

  // BUFFERS, EXPONENTS AND WIDTHS
  logic [7:0]  exponent [2];
  logic [14:0] magnitude [2];

  assign compute_magnitude = magnitude[compute_buffer] | (result_valid ? result_magnitude : 15'd0);

  logic [8:0] exponent_sum;
  assign exponent_sum = {exponent[compute_buffer][7], exponent[compute_buffer]} + {7'd0, width_shift};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_buffer <= 1'b0;
      swap           <= 1'b0;
      swap_unload    <= 1'b0;
      unload_exp     <= '0;
      exponent[0]    <= '0;
      exponent[1]    <= '0;
      magnitude[0]   <= '0;
      magnitude[1]   <= '0;
    end else begin
      swap <= 1'b0;

      if (command_valid && command_op == OP_SWAP) begin
        compute_buffer            <= !compute_buffer;
        swap                      <= 1'b1;
        swap_unload               <= command_unload;
        unload_exp                <= exponent[compute_buffer];
        magnitude[compute_buffer] <= '0;
      end else begin
        // A load write in the cycle of a swap command belonged to the old I/O buffer.
        if (load_valid && !swap) begin
          magnitude[!compute_buffer] <= magnitude[!compute_buffer] | load_magnitude;
        end
        if (issue_first_d) begin
          magnitude[compute_buffer] <= '0;
        end else if (interp_start) begin
          magnitude[compute_buffer] <= '0;
        end else if (result_valid) begin
          magnitude[compute_buffer] <= magnitude[compute_buffer] | result_magnitude;
        end
      end

      if (load_exp_valid) begin
        exponent[!compute_buffer] <= load_exp;
      end
      if (issue_first_d) begin
        exponent[compute_buffer] <= (!exponent_sum[8] && exponent_sum[7]) ? 8'd127 : exponent_sum[7:0];
      end
    end
  end

endmodule
