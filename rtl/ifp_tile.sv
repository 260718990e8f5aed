// Transform tile: two line buffers in four banks and the shared datapath that computes on them.
module ifp_tile
  import ifp_tile_pkg::*;
#(
  parameter int MULTS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic        cmd_ref,
  input  logic        cmd_unload,
  input  logic [1:0]  cmd_len,
  input  logic [25:0] cmd_offset,
  input  logic [15:0] cmd_step,
  output logic        cmd_done,

  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [63:0] ld_data,
  input  logic [7:0]  ld_exp,
  input  logic        ld_last,
  output logic        ld_full,

  output logic        ul_valid,
  input  logic        ul_ready,
  output logic [31:0] ul_data,
  output logic        ul_last,
  output logic [7:0]  ul_exp,

  output logic        coef_req,
  input  logic [63:0] coef_data,

  input  logic        kt_valid,
  input  logic [5:0]  kt_addr,
  input  logic [11:0] kt_data,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam int SLOTS   = twiddle_group(MULTS);

  // The chains are stitched by the flow after synthesis.
  assign scan_out = 4'd0;

  // STEP CONTROL
  logic        issue_valid;
  logic        issue_unit_start;
  logic [1:0]  issue_index;
  logic [9:0]  issue_number;
  logic [2:0]  issue_class;
  logic [2:0]  issue_stage;
  logic        issue_inverse;
  logic [2:0]  pass_class;
  logic [2:0]  pass_stage;
  logic        pass_inverse;
  logic [1:0]  pass_shift;
  logic        step_conjugate;
  logic [2:0]  line_digits;
  logic [10:0] line_length;
  logic        compute_buffer;
  logic        interp_start;
  logic [25:0] interp_offset;
  logic [15:0] interp_step;
  logic        result_valid;
  logic [14:0] result_magnitude;
  logic        load_valid;
  logic [14:0] load_magnitude;
  logic        load_exp_valid;
  logic [7:0]  load_exp;
  logic        swap;
  logic        swap_unload;

  assign line_length = 11'd1 << (2 * line_digits);

  ifp_tile_ctrl #(.MULTS(MULTS)) u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_ref          (cmd_ref),
    .cmd_unload       (cmd_unload),
    .cmd_len          (cmd_len),
    .cmd_offset       (cmd_offset),
    .cmd_step         (cmd_step),
    .cmd_done         (cmd_done),
    .coef_req         (coef_req),
    .issue_valid      (issue_valid),
    .issue_unit_start (issue_unit_start),
    .issue_index      (issue_index),
    .issue_number     (issue_number),
    .issue_class      (issue_class),
    .issue_stage      (issue_stage),
    .issue_inverse    (issue_inverse),
    .pass_class       (pass_class),
    .pass_stage       (pass_stage),
    .pass_inverse     (pass_inverse),
    .pass_shift       (pass_shift),
    .step_conjugate   (step_conjugate),
    .line_digits      (line_digits),
    .compute_buffer   (compute_buffer),
    .interp_start     (interp_start),
    .interp_offset    (interp_offset),
    .interp_step      (interp_step),
    .result_valid     (result_valid),
    .result_magnitude (result_magnitude),
    .load_valid       (load_valid),
    .load_magnitude   (load_magnitude),
    .load_exp_valid   (load_exp_valid),
    .load_exp         (load_exp),
    .swap             (swap),
    .swap_unload      (swap_unload),
    .unload_exp       (ul_exp)
  );

  // INTERPOLATION RAMP AND WINDOW
  logic         shift_valid;
  logic         shift_zero;
  logic         shift_capture;
  logic [9:0]   shift_position;
  logic [9:0]   capture_number;
  logic [2:0]   capture_phase;
  logic         window_shift;
  logic         window_zero;
  logic [255:0] window;
  logic         interp_valid;
  logic         interp_first;
  logic         interp_last;
  logic [$clog2(interp_phases(MULTS)+1)-1:0] interp_phase;
  logic [MULTS*32-1:0] lane_products;
  logic         interp_result_valid;
  logic [31:0]  interp_result;
  logic [31:0]  read_sample [4];

  ifp_interp #(.MULTS(MULTS)) u_interp (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (interp_start),
    .offset         (interp_offset),
    .step           (interp_step),
    .line_length    (line_length),
    .shift_valid    (shift_valid),
    .shift_zero     (shift_zero),
    .shift_capture  (shift_capture),
    .shift_position (shift_position),
    .capture_number (capture_number),
    .capture_phase  (capture_phase),
    .window_shift   (window_shift),
    .window_zero    (window_zero),
    .window_sample  (read_sample[0]),
    .window         (window),
    .product_valid  (interp_valid),
    .product_first  (interp_first),
    .product_last   (interp_last),
    .product_phase  (interp_phase),
    .products       (lane_products),
    .result_valid   (interp_result_valid),
    .result         (interp_result)
  );

  // ADDRESSING
  logic       read_valid;
  logic       read_single;
  logic [1:0] read_bank;
  logic [8:0] read_word [4];
  logic       tag_valid;
  logic       tag_unit_start;
  logic [1:0] tag_index;
  logic [9:0] tag_position;
  logic       tag_shift;
  logic       tag_zero;
  logic       tag_capture;
  logic [2:0] tag_phase;
  logic [9:0] result_position_next;
  logic [1:0] write_bank;
  logic [8:0] write_word [4];
  logic [9:0] load_index;
  logic [8:0] load_word [2];
  logic [1:0] load_bank_ahead [2];
  logic [9:0] unload_index;
  logic [8:0] unload_word [2];
  logic [1:0] unload_bank_ahead [2];

  ifp_addr_gen u_addr (
    .clk               (clk),
    .rst_n             (rst_n),
    .compute_buffer    (compute_buffer),
    .line_digits       (line_digits),
    .issue_valid       (issue_valid),
    .issue_unit_start  (issue_unit_start),
    .issue_index       (issue_index),
    .issue_number      (issue_number),
    .issue_class       (issue_class),
    .issue_stage       (issue_stage),
    .issue_inverse     (issue_inverse),
    .interp_shift      (shift_valid),
    .interp_zero       (shift_zero),
    .interp_capture    (shift_capture),
    .interp_position   (shift_position),
    .interp_number     (capture_number),
    .interp_phase      (capture_phase),
    .read_valid        (read_valid),
    .read_single       (read_single),
    .read_bank         (read_bank),
    .read_word         (read_word),
    .tag_valid         (tag_valid),
    .tag_unit_start    (tag_unit_start),
    .tag_index         (tag_index),
    .tag_position      (tag_position),
    .tag_shift         (tag_shift),
    .tag_zero          (tag_zero),
    .tag_capture       (tag_capture),
    .tag_phase         (tag_phase),
    .pass_class        (pass_class),
    .pass_stage        (pass_stage),
    .pass_inverse      (pass_inverse),
    .write_position    (result_position_next),
    .write_bank        (write_bank),
    .write_word        (write_word),
    .load_index        (load_index),
    .load_word         (load_word),
    .load_bank_ahead   (load_bank_ahead),
    .unload_index      (unload_index),
    .unload_word       (unload_word),
    .unload_bank_ahead (unload_bank_ahead)
  );

  // BANKS
  logic         result_single;
  logic [31:0]  result_value [4];
  logic [1:0]   crossbar_bank;
  logic         bist_enable;
  logic [1:0]   bist_select;
  logic         bist_write;
  logic         bist_read;
  logic [8:0]   bist_address;
  logic [31:0]  bist_write_data;
  logic [255:0] bist_read_data;

  ifp_bank_array u_banks (
    .clk               (clk),
    .rst_n             (rst_n),
    .line_length       (line_length),
    .read_valid        (read_valid),
    .read_single       (read_single),
    .read_bank         (read_bank),
    .read_word         (read_word),
    .crossbar_bank     (crossbar_bank),
    .read_sample       (read_sample),
    .write_valid       (result_valid),
    .write_single      (result_single),
    .write_bank        (write_bank),
    .write_word        (write_word),
    .write_sample      (result_value),
    .ld_valid          (ld_valid),
    .ld_ready          (ld_ready),
    .ld_data           (ld_data),
    .ld_exp            (ld_exp),
    .ld_last           (ld_last),
    .ld_full           (ld_full),
    .load_index        (load_index),
    .load_word         (load_word),
    .load_bank_ahead   (load_bank_ahead),
    .load_valid        (load_valid),
    .load_magnitude    (load_magnitude),
    .load_exp_valid    (load_exp_valid),
    .load_exp          (load_exp),
    .ul_valid          (ul_valid),
    .ul_ready          (ul_ready),
    .ul_data           (ul_data),
    .ul_last           (ul_last),
    .unload_index      (unload_index),
    .unload_word       (unload_word),
    .unload_bank_ahead (unload_bank_ahead),
    .swap              (swap),
    .swap_unload       (swap_unload),
    .bist_enable       (bist_enable),
    .bist_select       (bist_select),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .bist_read_data    (bist_read_data)
  );

  // BUTTERFLY AND OPERAND SLOTS
  logic                     unit_start;
  logic [2:0]               unit_phase;
  logic [SLOTS*4*49-1:0]    slots;
  logic                     combine_valid;
  logic [31:0]              combine_value [4];

  ifp_butterfly #(.MULTS(MULTS)) u_butterfly (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pass_class           (pass_class),
    .pass_inverse         (pass_inverse),
    .pass_shift           (pass_shift),
    .issue_valid          (tag_valid),
    .issue_unit_start     (tag_unit_start),
    .issue_index          (tag_index),
    .issue_position       (tag_position),
    .issue_bank           (read_bank),
    .interp_shift         (tag_shift),
    .interp_zero          (tag_zero),
    .interp_capture       (tag_capture),
    .interp_phase         (tag_phase),
    .crossbar_bank        (crossbar_bank),
    .read_sample          (read_sample),
    .window_shift         (window_shift),
    .window_zero          (window_zero),
    .window               (window),
    .unit_start           (unit_start),
    .unit_phase           (unit_phase),
    .slots                (slots),
    .combine_valid        (combine_valid),
    .combine_value        (combine_value),
    .interp_result_valid  (interp_result_valid),
    .interp_result        (interp_result),
    .result_valid         (result_valid),
    .result_single        (result_single),
    .result_position_next (result_position_next),
    .result_value         (result_value),
    .result_magnitude     (result_magnitude)
  );

  // KERNEL TABLE
  logic [95:0] kernel_row;
  logic        kernel_capture;

  assign kernel_capture = unit_start && (pass_class == CLASS_INTERP);

  ifp_kernel_table u_kernel (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .kt_valid      (kt_valid),
    .kt_addr       (kt_addr),
    .kt_data       (kt_data),
    .capture       (kernel_capture),
    .capture_phase (unit_phase),
    .kernel_row    (kernel_row)
  );

  // MULTIPLIERS
  ifp_mult_array #(.MULTS(MULTS)) u_mult (
    .clk            (clk),
    .rst_n          (rst_n),
    .coef_data      (coef_data),
    .step_conjugate (step_conjugate),
    .pass_class     (pass_class),
    .unit_start     (unit_start),
    .slots          (slots),
    .kernel_row     (kernel_row),
    .combine_valid  (combine_valid),
    .combine_value  (combine_value),
    .interp_valid   (interp_valid),
    .interp_first   (interp_first),
    .interp_last    (interp_last),
    .interp_phase   (interp_phase),
    .lane_products  (lane_products)
  );

  // BANK TEST
  logic       mbist_request;
  logic       mbist_reset_hold;
  logic       mbist_clk;
  logic [3:0] mbist_bank_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_request    <= 1'b0;
      mbist_reset_hold <= 1'b1;
      mbist_fail       <= 1'b0;
    end else begin
      mbist_request    <= mbist_start;
      mbist_reset_hold <= 1'b0;
      mbist_fail       <= (mbist_bank_fail != 4'd0);
    end
  end

  // The controller's clock also runs while the tile is in reset, so that a
  // reset level that never shows an edge still clears it at a clock edge.
  ifp_clock_gate u_mbist_gate (
    .clk       (clk),
    .enable    (mbist_request || bist_enable || mbist_reset_hold),
    .test_mode (test_mode),
    .gated_clk (mbist_clk)
  );

  ifp_mbist #(
    .COUNT         (4),
    .DATA_WIDTH    (32),
    .ADDRESS_WIDTH (9),
    .PORTS         (2),
    .READ_LATENCY  (2)
  ) u_mbist (
    .clk         (mbist_clk),
    .rst_n       (rst_n),
    .start       (mbist_request),
    .test_enable (bist_enable),
    .select      (bist_select),
    .write       (bist_write),
    .read        (bist_read),
    .address     (bist_address),
    .write_data  (bist_write_data),
    .read_data   (bist_read_data),
    .done        (mbist_done),
    .fail        (mbist_bank_fail)
  );

endmodule
