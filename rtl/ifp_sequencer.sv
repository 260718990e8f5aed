// Step program, lockstep tile commands, buffer swaps and coefficient order.
module ifp_sequencer (
  input  logic             clk,
  input  logic             rst_west_n,
  input  logic             rst_east_n,        // drivers of tiles 1 and 3
  input  logic             tile_hold,
  input  logic             array_on,

  // PROGRAM
  input  logic [1:0]       line_len,
  input  logic [3:0]       prog_len,
  input  logic [7:0][1:0]  step_op,
  input  logic [7:0]       step_ref,
  input  logic [7:0][8:0]  step_base,
  input  logic [3:0][25:0] interp_offset,
  input  logic [3:0][15:0] interp_step,
  output logic [1:0]       config_line_len,
  output logic             busy,
  output logic [2:0]       step_index,

  // LOAD AND UNLOAD
  input  logic             io_loaded,
  input  logic             io_touched,
  input  logic             load_quiet,
  input  logic             input_idle,
  input  logic             input_flushed,
  output logic             load_hold,
  output logic             io_release,
  input  logic [3:0]       unload_line_done,
  input  logic             output_idle,
  output logic             array_empty,

  // CONTROL WINDOW
  input  logic             control_request,
  input  logic             control_kind,      // 0 kernel table, 1 MBIST start
  input  logic [1:0]       control_tile,
  input  logic [5:0]       control_entry,
  input  logic [11:0]      control_data,
  output logic             control_ack,
  output logic             control_error,

  // MBIST
  output logic             top_mbist_start,
  input  logic             top_mbist_done,
  input  logic             top_mbist_fail,
  output logic [11:0]      mbist_status,
  output logic             mbist_active,
  output logic             mbist_hold,
  output logic             mbist_event,

  // COEFFICIENTS
  output logic             coef_request,
  output logic [8:0]       coef_address,
  output logic             coef_table,

  // TILE OUTPUTS
  input  logic [3:0]       cmd_done,          // strip registers
  input  logic [3:0]       ld_full,           // strip registers
  input  logic             coef_req,          // tile 0 after its clamp
  input  logic [3:0]       mbist_done,        // strip registers
  input  logic [3:0]       mbist_fail,        // strip registers

  // TILE INPUTS
  output logic [3:0]       cmd_valid,
  output logic [3:0][2:0]  cmd_op,
  output logic [3:0]       cmd_ref,
  output logic [3:0]       cmd_unload,
  output logic [3:0][1:0]  cmd_len,
  output logic [3:0][25:0] cmd_offset,
  output logic [3:0][15:0] cmd_step,
  output logic [3:0]       kt_valid,
  output logic [3:0][5:0]  kt_addr,
  output logic [3:0][11:0] kt_data,
  output logic [3:0]       mbist_start
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    SWAP,
    SWAP_WAIT,
    STEP,
    STEP_WAIT
  } state_t;

  typedef enum logic [1:0] {
    COEF_NONE,
    COEF_TWIDDLE,
    COEF_REFERENCE
  } phase_t;

  state_t      state;
  logic        results;
  logic        swap_unload;
  logic        swap_loaded;
  logic [3:0]  unload_pending;
  logic [3:0]  done_seen;
  logic        all_done;
  logic        interp_running;
  logic        last_step;
  logic [1:0]  op;
  logic        sequence_idle;
  logic        pipeline_empty;
  logic [1:0]  hold_settle;

  logic [3:0]       config_prog_len;
  logic [7:0][1:0]  config_step_op;
  logic [7:0]       config_step_ref;
  logic [7:0][8:0]  config_step_base;

  logic             issue_valid;
  logic [2:0]       issue_op;
  logic             issue_ref;
  logic             issue_unload;
  logic [3:0][25:0] issue_offset;
  logic [3:0][15:0] issue_step;
  logic [3:0]       kernel_valid;
  logic [5:0]       kernel_entry;
  logic [11:0]      kernel_data;
  logic [3:0]       driver_rst_n;

  logic [3:0]  done_in;
  logic [3:0]  full_in;
  logic        request_in;
  logic [3:0]  tile_mbist_done;
  logic [3:0]  tile_mbist_fail;

  phase_t      phase;
  logic [2:0]  segment;
  logic [8:0]  word;
  logic [6:0]  repeat_count;
  logic [6:0]  repeat_last;
  logic [8:0]  word_last;
  logic [8:0]  next_base;
  logic        reference_next;
  logic [8:0]  reference_base;

  logic        control_seen;
  logic        control_pending;
  logic        kernel_blocked;
  logic        mbist_refused;
  logic        mbist_request;
  logic        mbist_closed;
  logic        top_running;
  logic        tiles_running;
  logic        tiles_done;
  logic        tiles_done_last;
  logic        top_done_last;
  logic [1:0]  mbist_pulse;

  // CONFIGURATION COPIES
  // The sequencer reads the register file through copies on clk. A register
  // changes at a rising edge of clk_axil and its copy follows one clk edge
  // later, before the next rising edge of clk_axil at which the master can
  // see the write response.
  always_ff @(posedge clk or negedge rst_west_n) begin
    if (!rst_west_n) begin
      config_line_len <= 2'd2;
      config_prog_len <= 4'd2;
      config_step_op <= {12'd0, 2'd1, 2'd0};
      config_step_ref <= 8'b0000_0001;
      config_step_base <= '0;
    end else begin
      config_line_len <= line_len;
      config_prog_len <= prog_len;
      config_step_op <= step_op;
      config_step_ref <= step_ref;
      config_step_base <= step_base;
    end
  end

  // TILE OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_west_n) begin
    if (!rst_west_n) begin
      done_in <= 4'd0;
      full_in <= 4'd0;
      request_in <= 1'b0;
      tile_mbist_done <= 4'd0;
      tile_mbist_fail <= 4'd0;
    end else begin
      done_in <= cmd_done;
      full_in <= ld_full;
      request_in <= coef_req;
      tile_mbist_done <= mbist_done;
      tile_mbist_fail <= mbist_fail;
    end
  end

  // PROGRAM CONTROL
  assign op = config_step_op[step_index];
  assign last_step = ({1'b0, step_index} + 4'd1 >= config_prog_len);
  assign all_done = &(done_seen | done_in);

  always_ff @(posedge clk or negedge rst_west_n) begin
    if (!rst_west_n) begin
      state <= IDLE;
      results <= 1'b0;
      swap_unload <= 1'b0;
      swap_loaded <= 1'b0;
      unload_pending <= 4'd0;
      done_seen <= 4'd0;
      step_index <= 3'd0;
      interp_running <= 1'b0;
      load_hold <= 1'b0;
      io_release <= 1'b0;
      hold_settle <= 2'd0;
    end else if (tile_hold) begin
      state <= IDLE;
      results <= 1'b0;
      swap_unload <= 1'b0;
      swap_loaded <= 1'b0;
      unload_pending <= 4'd0;
      done_seen <= 4'd0;
      step_index <= 3'd0;
      interp_running <= 1'b0;
      load_hold <= 1'b0;
      io_release <= 1'b0;
      hold_settle <= 2'd0;
    end else begin
      io_release <= 1'b0;
      done_seen <= done_seen | done_in;
      unload_pending <= unload_pending & ~unload_line_done;
      case (state)
        // A loaded group is swapped in as soon as the compute buffer is free.
        // Finished results are swapped out early only while the I/O buffer
        // has not been touched by the next group, or when a drain has
        // discarded what it held.
        IDLE: begin
          if (io_loaded & (&full_in) & (~results | (unload_pending == 4'd0))) begin
            swap_unload <= results;
            swap_loaded <= 1'b1;
            state <= SWAP;
          end else if (results & (unload_pending == 4'd0) & ~io_loaded & (~io_touched | input_flushed)) begin
            swap_unload <= 1'b1;
            swap_loaded <= 1'b0;
            load_hold <= 1'b1;
            hold_settle <= 2'd2;
            state <= HOLD;
          end
        end
        // The load queues see load_hold a cycle late and report back a cycle
        // late, so a beat presented in the first cycle of HOLD shows in
        // load_quiet and io_touched only in the third.
        HOLD: begin
          if (hold_settle != 2'd0) begin
            hold_settle <= hold_settle - 2'd1;
          end else if (load_quiet) begin
            if (io_touched & ~input_flushed) begin
              load_hold <= 1'b0;
              state <= IDLE;
            end else begin
              state <= SWAP;
            end
          end
        end
        // A full I/O buffer keeps ld_ready low until the tile has swapped,
        // so the next group may be offered as soon as the swap is issued.
        // After an early swap the empty buffer would take a beat at once,
        // so loads stay held until the swap is done.
        SWAP: begin
          done_seen <= 4'd0;
          io_release <= swap_loaded;
          if (swap_unload) begin
            unload_pending <= 4'b1111;
          end
          state <= SWAP_WAIT;
        end
        SWAP_WAIT: begin
          if (all_done) begin
            results <= 1'b0;
            load_hold <= 1'b0;
            io_release <= ~swap_loaded;
            step_index <= 3'd0;
            if (swap_loaded) begin
              state <= STEP;
            end else begin
              state <= IDLE;
            end
          end
        end
        STEP: begin
          done_seen <= 4'd0;
          interp_running <= (op == 2'd3);
          state <= STEP_WAIT;
        end
        default: begin
          if (all_done) begin
            interp_running <= 1'b0;
            if (last_step) begin
              results <= 1'b1;
              state <= IDLE;
            end else begin
              step_index <= step_index + 3'd1;
              state <= STEP;
            end
          end
        end
      endcase
    end
  end

  assign busy = (state == STEP) | (state == STEP_WAIT);
  assign sequence_idle = (state == IDLE) & ~results & (unload_pending == 4'd0) & ~io_loaded;
  assign array_empty = sequence_idle & input_flushed & output_idle;
  assign pipeline_empty = sequence_idle & input_idle & ~io_touched & output_idle;

  // ISSUE REGISTERS
  // One set feeds the drivers of all four tiles, so every tile sees a
  // command in the same cycle.
  always_ff @(posedge clk or negedge rst_west_n) begin
    if (!rst_west_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= (state == SWAP) | (state == STEP);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SWAP) begin
      issue_op <= 3'd4;
      issue_ref <= 1'b0;
      issue_unload <= swap_unload;
    end else if (state == STEP) begin
      issue_op <= {1'b0, op};
      issue_ref <= config_step_ref[step_index] & (op == 2'd0);
      issue_unload <= 1'b0;
      issue_offset <= interp_offset;
      issue_step <= interp_step;
    end
  end

  // TILE DRIVERS
  // The drivers of tiles 1 and 3 stand in the east strip and take the east
  // reset. The valid drivers are kept in the tile's own block, so that no
  // bus is cleared by two resets.
  assign driver_rst_n = {rst_east_n, rst_west_n, rst_east_n, rst_west_n};

  for (genvar t = 0; t < 4; t++) begin : g_command
    logic cmd_valid_driver;
    logic kt_valid_driver;

    always_ff @(posedge clk or negedge driver_rst_n[t]) begin
      if (!driver_rst_n[t]) begin
        cmd_valid_driver <= 1'b0;
        kt_valid_driver <= 1'b0;
      end else begin
        cmd_valid_driver <= issue_valid;
        kt_valid_driver <= kernel_valid[t];
      end
    end

    assign cmd_valid[t] = cmd_valid_driver;
    assign kt_valid[t] = kt_valid_driver;

    always_ff @(posedge clk) begin
      cmd_op[t] <= issue_op;
      cmd_ref[t] <= issue_ref;
      cmd_unload[t] <= issue_unload;
      cmd_len[t] <= config_line_len;
      cmd_offset[t] <= issue_offset[t];
      cmd_step[t] <= issue_step[t];
      kt_addr[t] <= kernel_entry;
      kt_data[t] <= kernel_data;
    end
  end

  // COEFFICIENT ORDER
  // Twiddle segments run from M = L down to M = 16, each read once for every
  // butterfly group of its stage, and the reference words follow when the
  // step asks for them.
  always_comb begin
    case (segment)
      3'd5: word_last = 9'd383;
      3'd4: word_last = 9'd95;
      3'd3: word_last = 9'd23;
      default: word_last = 9'd5;
    endcase
  end

  always_comb begin
    case (segment)
      3'd5: next_base = 9'd384;
      3'd4: next_base = 9'd480;
      default: next_base = 9'd504;
    endcase
  end

  always_comb begin
    case ({1'b0, config_line_len} + 3'd3 - segment)
      3'd0: repeat_last = 7'd0;
      3'd1: repeat_last = 7'd3;
      3'd2: repeat_last = 7'd15;
      default: repeat_last = 7'd63;
    endcase
  end

  always_ff @(posedge clk or negedge rst_west_n) begin
    if (!rst_west_n) begin
      phase <= COEF_NONE;
      segment <= 3'd5;
      word <= 9'd0;
      repeat_count <= 7'd0;
      coef_address <= 9'd0;
      reference_next <= 1'b0;
      reference_base <= 9'd0;
    end else begin
      if (state == STEP) begin
        segment <= {1'b0, config_line_len} + 3'd3;
        word <= 9'd0;
        repeat_count <= 7'd0;
        reference_next <= config_step_ref[step_index] & (op == 2'd0);
        reference_base <= config_step_base[step_index];
        case (op)
          2'd0, 2'd1: begin
            phase <= COEF_TWIDDLE;
            case (config_line_len)
              2'd0: coef_address <= 9'd480;
              2'd1: coef_address <= 9'd384;
              default: coef_address <= 9'd0;
            endcase
          end
          2'd2: begin
            phase <= COEF_REFERENCE;
            coef_address <= config_step_base[step_index];
          end
          default: begin
            phase <= COEF_NONE;
          end
        endcase
      end else if (coef_request) begin
        if (phase == COEF_TWIDDLE) begin
          if (word == word_last) begin
            word <= 9'd0;
            if (repeat_count == repeat_last) begin
              repeat_count <= 7'd0;
              if (segment == 3'd2) begin
                if (reference_next) begin
                  phase <= COEF_REFERENCE;
                end else begin
                  phase <= COEF_NONE;
                end
                coef_address <= reference_base;
              end else begin
                segment <= segment - 3'd1;
                coef_address <= next_base;
              end
            end else begin
              repeat_count <= repeat_count + 7'd1;
              coef_address <= coef_address - word_last;
            end
          end else begin
            word <= word + 9'd1;
            coef_address <= coef_address + 9'd1;
          end
        end else begin
          coef_address <= coef_address + 9'd1;
        end
      end
    end
  end

  // The tiles run in lockstep and ask for every word together, so tile 0
  // alone paces the coefficient order.
  assign coef_request = request_in;
  assign coef_table = (phase == COEF_REFERENCE);

  // CONTROL WINDOW
  // A kernel-table write waits while an interpolation step is issued or runs,
  // so that one table serves the whole step. It goes out in the cycle that
  // sees the step done, one cycle ahead of the next command.
  assign control_pending = control_seen ^ control_ack;
  assign kernel_blocked = (interp_running & ~all_done) | ((state == STEP) & (op == 2'd3));
  assign mbist_refused = ~pipeline_empty | mbist_active | (control_data[1] & ~array_on);

  // An MBIST start first closes the input and is decided two cycles later.
  // By then tready is low and the last beat it let in shows in input_idle,
  // and the hold lasts until mbist_active takes over.
  assign mbist_request = control_pending & control_kind & (control_data[1:0] != 2'd0);

  always_ff @(posedge clk or negedge rst_west_n) begin
    if (!rst_west_n) begin
      mbist_hold <= 1'b0;
      mbist_closed <= 1'b0;
    end else begin
      mbist_hold <= mbist_request;
      mbist_closed <= mbist_hold & mbist_request;
    end
  end

  always_ff @(posedge clk or negedge rst_west_n) begin
    if (!rst_west_n) begin
      control_seen <= 1'b0;
      control_ack <= 1'b0;
      control_error <= 1'b0;
      kernel_valid <= 4'd0;
      mbist_start <= 4'd0;
      top_mbist_start <= 1'b0;
    end else begin
      control_seen <= control_request;
      kernel_valid <= 4'd0;
      mbist_start <= 4'd0;
      top_mbist_start <= 1'b0;
      if (control_pending & ~control_kind) begin
        if (~array_on) begin
          control_error <= 1'b1;
          control_ack <= ~control_ack;
        end else if (~kernel_blocked) begin
          kernel_valid[control_tile] <= 1'b1;
          control_error <= 1'b0;
          control_ack <= ~control_ack;
        end
      end
      if (control_pending & control_kind & (~mbist_request | mbist_closed)) begin
        control_ack <= ~control_ack;
        if ((control_data[1:0] != 2'd0) & mbist_refused) begin
          control_error <= 1'b1;
        end else begin
          control_error <= 1'b0;
          top_mbist_start <= control_data[0];
          mbist_start <= {4{control_data[1]}};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    kernel_entry <= control_entry;
    kernel_data <= control_data;
  end

  // MBIST STATUS
  assign tiles_done = &tile_mbist_done;
  assign mbist_active = top_running | tiles_running;
  assign mbist_status = {tile_mbist_fail, tile_mbist_done, 2'b00, top_mbist_fail, top_mbist_done};

  always_ff @(posedge clk or negedge rst_west_n) begin
    if (!rst_west_n) begin
      top_running <= 1'b0;
      tiles_running <= 1'b0;
      tiles_done_last <= 1'b0;
      top_done_last <= 1'b0;
      mbist_pulse <= 2'b00;
    end else begin
      tiles_done_last <= tiles_done;
      top_done_last <= top_mbist_done;
      mbist_pulse <= {mbist_pulse[0], (tiles_done & ~tiles_done_last & tiles_running) | (top_mbist_done & ~top_done_last & top_running)};
      if (top_mbist_start) begin
        top_running <= 1'b1;
      end else if (top_mbist_done & ~top_done_last) begin
        top_running <= 1'b0;
      end
      if (mbist_start[0]) begin
        tiles_running <= 1'b1;
      end else if ((tiles_done & ~tiles_done_last) | tile_hold) begin
        tiles_running <= 1'b0;
      end
    end
  end

  assign mbist_event = |mbist_pulse;

endmodule
