// Always-on top of the image-formation array.
module ifp_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pwr_off_req,
  output logic        pwr_off_ack,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [7:0]  s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [15:0] m_axis_tuser,

  output logic        axil_aclk,
  input  logic        s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        s_axil_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // CLOCKS, RESET AND POWER
  logic             clk_axil;
  logic             core_rst_west_n;
  logic             core_rst_south_n;
  logic             core_rst_east_n;
  logic [3:0]       tile_region_rst_n;
  logic             reset_pending;
  logic             axil_high;
  logic             array_on;
  logic             input_open;
  logic             draining;
  logic             tile_hold;
  logic             clamp_pass;
  logic             tile_rst_n;
  logic [3:0]       tile_clk;
  logic             array_empty;
  logic             drain_event;
  logic             off_event;
  logic             on_event;

  // REGISTER FILE
  logic             run;
  logic [1:0]       line_len;
  logic [3:0]       prog_len;
  logic [7:0][1:0]  step_op;
  logic [7:0]       step_ref;
  logic [7:0][8:0]  step_base;
  logic [3:0][25:0] interp_offset;
  logic [3:0][15:0] interp_step;
  logic             window_request;
  logic             window_write;
  logic             window_table;
  logic [8:0]       window_word;
  logic [63:0]      window_data;
  logic             window_ack;
  logic [63:0]      window_read_data;
  logic             control_request;
  logic             control_kind;
  logic [1:0]       control_tile;
  logic [5:0]       control_entry;
  logic [11:0]      control_data;
  logic             control_ack;
  logic             control_error;
  logic             window_ack_axil;
  logic             control_ack_axil;
  logic             control_error_axil;

  // SEQUENCER
  logic [1:0]       config_line_len;
  logic             busy;
  logic [2:0]       step_index;
  logic             load_hold;
  logic             io_release;
  logic             coef_request;
  logic [8:0]       coef_address;
  logic             coef_table;
  logic             top_mbist_start;
  logic             top_mbist_done;
  logic             top_mbist_fail;
  logic [11:0]      mbist_status;
  logic             mbist_active;
  logic             mbist_hold;
  logic             mbist_event;

  // STREAMS
  logic             input_enable;
  logic             io_loaded;
  logic             io_touched;
  logic             load_quiet;
  logic             input_idle;
  logic             input_flushed;
  logic [15:0]      discard_beats;
  logic             tlast_event;
  logic [3:0]       unload_line_done;
  logic             issue;
  logic             issue_ok;
  logic             beat_valid;
  logic [63:0]      beat_data;
  logic [15:0]      beat_user;
  logic             beat_last;
  logic             turn_idle;
  logic             output_idle;
  logic             output_idle_stream;
  logic [31:0]      groups;
  logic             group_event;

  // TILE INPUTS
  logic [3:0]       cmd_valid;
  logic [3:0][2:0]  cmd_op;
  logic [3:0]       cmd_ref;
  logic [3:0]       cmd_unload;
  logic [3:0][1:0]  cmd_len;
  logic [3:0][25:0] cmd_offset;
  logic [3:0][15:0] cmd_step;
  logic [3:0]       ld_valid;
  logic [3:0][63:0] ld_data;
  logic [3:0][7:0]  ld_exp;
  logic [3:0]       ld_last;
  logic [3:0]       ul_ready;
  logic [3:0][63:0] coef_data;
  logic [3:0]       kt_valid;
  logic [3:0][5:0]  kt_addr;
  logic [3:0][11:0] kt_data;
  logic [3:0]       mbist_start;
  logic [3:0]       tile_mbist_start;

  // TILE OUTPUTS
  logic [3:0][3:0]  tile_scan_out;
  logic [3:0]       tile_cmd_done;
  logic [3:0]       tile_ld_ready;
  logic [3:0]       tile_ld_full;
  logic [3:0]       tile_ul_valid;
  logic [3:0][31:0] tile_ul_data;
  logic [3:0]       tile_ul_last;
  logic [3:0][7:0]  tile_ul_exp;
  logic [3:0]       tile_coef_req;
  logic [3:0]       tile_mbist_done;
  logic [3:0]       tile_mbist_fail;

  // CLAMPED TILE OUTPUTS
  logic [3:0][3:0]  clamp_scan_out;
  logic [3:0]       clamp_cmd_done;
  logic [3:0]       clamp_ld_ready;
  logic [3:0]       clamp_ld_full;
  logic [3:0]       clamp_ul_valid;
  logic [3:0][31:0] clamp_ul_data;
  logic [3:0]       clamp_ul_last;
  logic [3:0][7:0]  clamp_ul_exp;
  logic [3:0]       clamp_coef_req;
  logic [3:0]       clamp_mbist_done;
  logic [3:0]       clamp_mbist_fail;

  // STRIP REGISTERS
  logic [3:0]       done_strip;
  logic [3:0]       full_strip;
  logic [3:0]       mbist_done_strip;
  logic [3:0]       mbist_fail_strip;

  // TOP MBIST
  logic                  coef_bist_enable;
  logic                  coef_bist_select;
  logic                  coef_bist_write;
  logic                  coef_bist_read;
  logic [8:0]            coef_bist_address;
  logic [63:0]           coef_bist_write_data;
  logic [1:0][63:0]      coef_bist_read_data;
  logic                  coef_bist_done;
  logic [1:0]            coef_bist_fail;
  logic                  turn_bist_enable;
  logic [1:0]            turn_bist_select;
  logic                  turn_bist_write;
  logic                  turn_bist_read;
  logic [8:0]            turn_bist_address;
  logic [31:0]           turn_bist_write_data;
  logic [1:0][1:0][31:0] turn_bist_read_data;
  logic [127:0]          turn_bist_compare;
  logic                  turn_bist_done;
  logic [1:0]            turn_bist_fail;

  // CLOCKS AND RESET
  ifp_clkrst u_clkrst (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clk_axil(clk_axil),
    .core_rst_west_n(core_rst_west_n),
    .core_rst_south_n(core_rst_south_n),
    .core_rst_east_n(core_rst_east_n),
    .reset_pending(reset_pending),
    .axil_high(axil_high)
  );

  assign axil_aclk = clk_axil;

  // Tiles 0 and 2 face the west strip, tiles 1 and 3 the east strip.
  assign tile_region_rst_n = {core_rst_east_n, core_rst_west_n, core_rst_east_n, core_rst_west_n};

  // WINDOW ANSWERS TO CLK_AXIL
  // The answers change only at a clk edge on which clk_axil falls. At a rising
  // edge of clk_axil they are then stable, so the register file sees the same
  // value whichever way the launch and capture order at that edge goes, and
  // the read data, loaded with or before the answer, is stable as well.
  always_ff @(posedge clk or negedge core_rst_west_n) begin
    if (!core_rst_west_n) begin
      window_ack_axil <= 1'b0;
      control_ack_axil <= 1'b0;
      control_error_axil <= 1'b0;
    end else if (axil_high) begin
      window_ack_axil <= window_ack;
      control_ack_axil <= control_ack;
      control_error_axil <= control_error;
    end
  end

  // POWER SEQUENCER
  ifp_power_ctrl u_power_ctrl (
    .clk(clk),
    .rst_n(core_rst_west_n),
    .test_mode(test_mode),
    .pwr_off_req(pwr_off_req),
    .pwr_off_ack(pwr_off_ack),
    .array_empty(array_empty),
    .array_on(array_on),
    .input_open(input_open),
    .draining(draining),
    .tile_hold(tile_hold),
    .clamp_pass(clamp_pass),
    .tile_rst_n(tile_rst_n),
    .tile_clk(tile_clk),
    .drain_event(drain_event),
    .off_event(off_event),
    .on_event(on_event)
  );

  // REGISTER FILE
  ifp_axil_regs u_axil_regs (
    .clk_axil(clk_axil),
    .rst_n(core_rst_west_n),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_irq(s_axil_irq),
    .run(run),
    .line_len(line_len),
    .prog_len(prog_len),
    .step_op(step_op),
    .step_ref(step_ref),
    .step_base(step_base),
    .interp_offset(interp_offset),
    .interp_step(interp_step),
    .coef_request(window_request),
    .coef_write(window_write),
    .coef_table(window_table),
    .coef_word(window_word),
    .coef_data(window_data),
    .coef_ack(window_ack_axil),
    .coef_read_data(window_read_data),
    .control_request(control_request),
    .control_kind(control_kind),
    .control_tile(control_tile),
    .control_entry(control_entry),
    .control_data(control_data),
    .control_ack(control_ack_axil),
    .control_error(control_error_axil),
    .status_off(pwr_off_ack),
    .status_drain(draining),
    .status_busy(busy),
    .status_step(step_index),
    .discard_beats(discard_beats),
    .groups(groups),
    .mbist_status(mbist_status),
    .event_group(group_event),
    .event_off(off_event),
    .event_mbist(mbist_event),
    .event_tlast(tlast_event),
    .event_on(on_event),
    .event_drain(drain_event)
  );

  // SEQUENCER
  ifp_sequencer u_sequencer (
    .clk(clk),
    .rst_west_n(core_rst_west_n),
    .rst_east_n(core_rst_east_n),
    .tile_hold(tile_hold),
    .array_on(array_on),
    .line_len(line_len),
    .prog_len(prog_len),
    .step_op(step_op),
    .step_ref(step_ref),
    .step_base(step_base),
    .interp_offset(interp_offset),
    .interp_step(interp_step),
    .config_line_len(config_line_len),
    .busy(busy),
    .step_index(step_index),
    .io_loaded(io_loaded),
    .io_touched(io_touched),
    .load_quiet(load_quiet),
    .input_idle(input_idle),
    .input_flushed(input_flushed),
    .load_hold(load_hold),
    .io_release(io_release),
    .unload_line_done(unload_line_done),
    .output_idle(output_idle),
    .array_empty(array_empty),
    .control_request(control_request),
    .control_kind(control_kind),
    .control_tile(control_tile),
    .control_entry(control_entry),
    .control_data(control_data),
    .control_ack(control_ack),
    .control_error(control_error),
    .top_mbist_start(top_mbist_start),
    .top_mbist_done(top_mbist_done),
    .top_mbist_fail(top_mbist_fail),
    .mbist_status(mbist_status),
    .mbist_active(mbist_active),
    .mbist_hold(mbist_hold),
    .mbist_event(mbist_event),
    .coef_request(coef_request),
    .coef_address(coef_address),
    .coef_table(coef_table),
    .cmd_done(done_strip),
    .ld_full(full_strip),
    .coef_req(clamp_coef_req[0]),
    .mbist_done(mbist_done_strip),
    .mbist_fail(mbist_fail_strip),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_ref(cmd_ref),
    .cmd_unload(cmd_unload),
    .cmd_len(cmd_len),
    .cmd_offset(cmd_offset),
    .cmd_step(cmd_step),
    .kt_valid(kt_valid),
    .kt_addr(kt_addr),
    .kt_data(kt_data),
    .mbist_start(mbist_start)
  );

  // TILE MBIST START
  // The start passes one more register on its way to the tiles. That register
  // stands beside the tile's pins, so the wire to the east tiles no longer
  // shares a cycle with the sequencer's refusal logic.
  for (genvar t = 0; t < 4; t++) begin : g_mbist_start
    always_ff @(posedge clk or negedge tile_region_rst_n[t]) begin
      if (!tile_region_rst_n[t]) begin
        tile_mbist_start[t] <= 1'b0;
      end else begin
        tile_mbist_start[t] <= mbist_start[t];
      end
    end
  end

  // STRIP REGISTERS
  // Every clamped output that the sequencer reads is registered beside its
  // clamp, so that no reader is pulled across the die to the east tiles.
  // Each tile's registers sit in a block of their own, because the four take
  // two different resets and the buses are read whole.
  for (genvar t = 0; t < 4; t++) begin : g_strip
    logic done;
    logic full;
    logic mbist_done;
    logic mbist_fail;

    always_ff @(posedge clk or negedge tile_region_rst_n[t]) begin
      if (!tile_region_rst_n[t]) begin
        done <= 1'b0;
        full <= 1'b0;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end else begin
        done <= clamp_cmd_done[t];
        full <= clamp_ld_full[t];
        mbist_done <= clamp_mbist_done[t];
        mbist_fail <= clamp_mbist_fail[t];
      end
    end

    assign done_strip[t] = done;
    assign full_strip[t] = full;
    assign mbist_done_strip[t] = mbist_done;
    assign mbist_fail_strip[t] = mbist_fail;
  end

  // COEFFICIENT STORE
  ifp_coef_store u_coef_store (
    .clk(clk),
    .rst_n(core_rst_south_n),
    .coef_request(coef_request),
    .coef_address(coef_address),
    .coef_table(coef_table),
    .coef_data(coef_data),
    .window_request(window_request),
    .window_write(window_write),
    .window_table(window_table),
    .window_word(window_word),
    .window_data(window_data),
    .window_ack(window_ack),
    .window_read_data(window_read_data),
    .bist_enable(coef_bist_enable),
    .bist_select(coef_bist_select),
    .bist_write(coef_bist_write),
    .bist_read(coef_bist_read),
    .bist_address(coef_bist_address),
    .bist_write_data(coef_bist_write_data),
    .bist_read_data(coef_bist_read_data)
  );

  // INPUT STREAM
  assign input_enable = run & input_open & ~mbist_active & ~mbist_hold & ~reset_pending;

  ifp_stream_in u_stream_in (
    .clk(clk),
    .rst_west_n(core_rst_west_n),
    .rst_east_n(core_rst_east_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .enable(input_enable),
    .draining(draining),
    .tile_hold(tile_hold),
    .line_len(config_line_len),
    .load_hold(load_hold),
    .io_release(io_release),
    .io_loaded(io_loaded),
    .io_touched(io_touched),
    .load_quiet(load_quiet),
    .idle(input_idle),
    .flushed(input_flushed),
    .discard_beats(discard_beats),
    .tlast_event(tlast_event),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .ld_exp(ld_exp),
    .ld_last(ld_last),
    .ld_ready(clamp_ld_ready)
  );

  // CORNER TURN
  ifp_corner_turn u_corner_turn (
    .clk(clk),
    .rst_n(core_rst_south_n),
    .tile_hold(tile_hold),
    .line_len(config_line_len),
    .ul_valid(clamp_ul_valid),
    .ul_data(clamp_ul_data),
    .ul_last(clamp_ul_last),
    .ul_exp(clamp_ul_exp),
    .ul_ready(ul_ready),
    .unload_line_done(unload_line_done),
    .issue_ok(issue_ok),
    .issue(issue),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_user(beat_user),
    .beat_last(beat_last),
    .idle(turn_idle),
    .bist_enable(turn_bist_enable),
    .bist_select(turn_bist_select),
    .bist_write(turn_bist_write),
    .bist_read(turn_bist_read),
    .bist_address(turn_bist_address),
    .bist_write_data(turn_bist_write_data),
    .bist_read_data(turn_bist_read_data)
  );

  // OUTPUT STREAM
  ifp_stream_out u_stream_out (
    .clk(clk),
    .rst_n(core_rst_south_n),
    .stop(reset_pending),
    .issue(issue),
    .issue_ok(issue_ok),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_user(beat_user),
    .beat_last(beat_last),
    .idle(output_idle_stream),
    .groups(groups),
    .group_event(group_event),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  assign output_idle = turn_idle & output_idle_stream;

  // TILES
  ifp_tile u_tile0 (
    .clk(tile_clk[0]),
    .rst_n(tile_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(tile_scan_out[0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_op(cmd_op[0]),
    .cmd_ref(cmd_ref[0]),
    .cmd_unload(cmd_unload[0]),
    .cmd_len(cmd_len[0]),
    .cmd_offset(cmd_offset[0]),
    .cmd_step(cmd_step[0]),
    .cmd_done(tile_cmd_done[0]),
    .ld_valid(ld_valid[0]),
    .ld_ready(tile_ld_ready[0]),
    .ld_data(ld_data[0]),
    .ld_exp(ld_exp[0]),
    .ld_last(ld_last[0]),
    .ld_full(tile_ld_full[0]),
    .ul_valid(tile_ul_valid[0]),
    .ul_ready(ul_ready[0]),
    .ul_data(tile_ul_data[0]),
    .ul_last(tile_ul_last[0]),
    .ul_exp(tile_ul_exp[0]),
    .coef_req(tile_coef_req[0]),
    .coef_data(coef_data[0]),
    .kt_valid(kt_valid[0]),
    .kt_addr(kt_addr[0]),
    .kt_data(kt_data[0]),
    .mbist_start(tile_mbist_start[0]),
    .mbist_done(tile_mbist_done[0]),
    .mbist_fail(tile_mbist_fail[0])
  );

  ifp_clamp #(
    .WIDTH(52)
  ) u_clamp0 (
    .data_in({tile_scan_out[0], tile_cmd_done[0], tile_ld_ready[0], tile_ld_full[0], tile_ul_valid[0], tile_ul_data[0], tile_ul_last[0], tile_ul_exp[0], tile_coef_req[0], tile_mbist_done[0], tile_mbist_fail[0]}),
    .pass(clamp_pass),
    .data_out({clamp_scan_out[0], clamp_cmd_done[0], clamp_ld_ready[0], clamp_ld_full[0], clamp_ul_valid[0], clamp_ul_data[0], clamp_ul_last[0], clamp_ul_exp[0], clamp_coef_req[0], clamp_mbist_done[0], clamp_mbist_fail[0]})
  );

  ifp_tile u_tile1 (
    .clk(tile_clk[1]),
    .rst_n(tile_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(tile_scan_out[1]),
    .cmd_valid(cmd_valid[1]),
    .cmd_op(cmd_op[1]),
    .cmd_ref(cmd_ref[1]),
    .cmd_unload(cmd_unload[1]),
    .cmd_len(cmd_len[1]),
    .cmd_offset(cmd_offset[1]),
    .cmd_step(cmd_step[1]),
    .cmd_done(tile_cmd_done[1]),
    .ld_valid(ld_valid[1]),
    .ld_ready(tile_ld_ready[1]),
    .ld_data(ld_data[1]),
    .ld_exp(ld_exp[1]),
    .ld_last(ld_last[1]),
    .ld_full(tile_ld_full[1]),
    .ul_valid(tile_ul_valid[1]),
    .ul_ready(ul_ready[1]),
    .ul_data(tile_ul_data[1]),
    .ul_last(tile_ul_last[1]),
    .ul_exp(tile_ul_exp[1]),
    .coef_req(tile_coef_req[1]),
    .coef_data(coef_data[1]),
    .kt_valid(kt_valid[1]),
    .kt_addr(kt_addr[1]),
    .kt_data(kt_data[1]),
    .mbist_start(tile_mbist_start[1]),
    .mbist_done(tile_mbist_done[1]),
    .mbist_fail(tile_mbist_fail[1])
  );

  ifp_clamp #(
    .WIDTH(52)
  ) u_clamp1 (
    .data_in({tile_scan_out[1], tile_cmd_done[1], tile_ld_ready[1], tile_ld_full[1], tile_ul_valid[1], tile_ul_data[1], tile_ul_last[1], tile_ul_exp[1], tile_coef_req[1], tile_mbist_done[1], tile_mbist_fail[1]}),
    .pass(clamp_pass),
    .data_out({clamp_scan_out[1], clamp_cmd_done[1], clamp_ld_ready[1], clamp_ld_full[1], clamp_ul_valid[1], clamp_ul_data[1], clamp_ul_last[1], clamp_ul_exp[1], clamp_coef_req[1], clamp_mbist_done[1], clamp_mbist_fail[1]})
  );

  ifp_tile u_tile2 (
    .clk(tile_clk[2]),
    .rst_n(tile_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(tile_scan_out[2]),
    .cmd_valid(cmd_valid[2]),
    .cmd_op(cmd_op[2]),
    .cmd_ref(cmd_ref[2]),
    .cmd_unload(cmd_unload[2]),
    .cmd_len(cmd_len[2]),
    .cmd_offset(cmd_offset[2]),
    .cmd_step(cmd_step[2]),
    .cmd_done(tile_cmd_done[2]),
    .ld_valid(ld_valid[2]),
    .ld_ready(tile_ld_ready[2]),
    .ld_data(ld_data[2]),
    .ld_exp(ld_exp[2]),
    .ld_last(ld_last[2]),
    .ld_full(tile_ld_full[2]),
    .ul_valid(tile_ul_valid[2]),
    .ul_ready(ul_ready[2]),
    .ul_data(tile_ul_data[2]),
    .ul_last(tile_ul_last[2]),
    .ul_exp(tile_ul_exp[2]),
    .coef_req(tile_coef_req[2]),
    .coef_data(coef_data[2]),
    .kt_valid(kt_valid[2]),
    .kt_addr(kt_addr[2]),
    .kt_data(kt_data[2]),
    .mbist_start(tile_mbist_start[2]),
    .mbist_done(tile_mbist_done[2]),
    .mbist_fail(tile_mbist_fail[2])
  );

  ifp_clamp #(
    .WIDTH(52)
  ) u_clamp2 (
    .data_in({tile_scan_out[2], tile_cmd_done[2], tile_ld_ready[2], tile_ld_full[2], tile_ul_valid[2], tile_ul_data[2], tile_ul_last[2], tile_ul_exp[2], tile_coef_req[2], tile_mbist_done[2], tile_mbist_fail[2]}),
    .pass(clamp_pass),
    .data_out({clamp_scan_out[2], clamp_cmd_done[2], clamp_ld_ready[2], clamp_ld_full[2], clamp_ul_valid[2], clamp_ul_data[2], clamp_ul_last[2], clamp_ul_exp[2], clamp_coef_req[2], clamp_mbist_done[2], clamp_mbist_fail[2]})
  );

  ifp_tile u_tile3 (
    .clk(tile_clk[3]),
    .rst_n(tile_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(tile_scan_out[3]),
    .cmd_valid(cmd_valid[3]),
    .cmd_op(cmd_op[3]),
    .cmd_ref(cmd_ref[3]),
    .cmd_unload(cmd_unload[3]),
    .cmd_len(cmd_len[3]),
    .cmd_offset(cmd_offset[3]),
    .cmd_step(cmd_step[3]),
    .cmd_done(tile_cmd_done[3]),
    .ld_valid(ld_valid[3]),
    .ld_ready(tile_ld_ready[3]),
    .ld_data(ld_data[3]),
    .ld_exp(ld_exp[3]),
    .ld_last(ld_last[3]),
    .ld_full(tile_ld_full[3]),
    .ul_valid(tile_ul_valid[3]),
    .ul_ready(ul_ready[3]),
    .ul_data(tile_ul_data[3]),
    .ul_last(tile_ul_last[3]),
    .ul_exp(tile_ul_exp[3]),
    .coef_req(tile_coef_req[3]),
    .coef_data(coef_data[3]),
    .kt_valid(kt_valid[3]),
    .kt_addr(kt_addr[3]),
    .kt_data(kt_data[3]),
    .mbist_start(tile_mbist_start[3]),
    .mbist_done(tile_mbist_done[3]),
    .mbist_fail(tile_mbist_fail[3])
  );

  ifp_clamp #(
    .WIDTH(52)
  ) u_clamp3 (
    .data_in({tile_scan_out[3], tile_cmd_done[3], tile_ld_ready[3], tile_ld_full[3], tile_ul_valid[3], tile_ul_data[3], tile_ul_last[3], tile_ul_exp[3], tile_coef_req[3], tile_mbist_done[3], tile_mbist_fail[3]}),
    .pass(clamp_pass),
    .data_out({clamp_scan_out[3], clamp_cmd_done[3], clamp_ld_ready[3], clamp_ld_full[3], clamp_ul_valid[3], clamp_ul_data[3], clamp_ul_last[3], clamp_ul_exp[3], clamp_coef_req[3], clamp_mbist_done[3], clamp_mbist_fail[3]})
  );

  // TOP MBIST
  // The coefficient and corner-turn SRAMs differ in shape, so each pair has
  // its own controller and the two run together.
  ifp_mbist #(
    .COUNT(2),
    .DATA_WIDTH(64),
    .ADDRESS_WIDTH(9),
    .PORTS(1),
    .READ_LATENCY(2)
  ) u_mbist_coef (
    .clk(clk),
    .rst_n(core_rst_south_n),
    .start(top_mbist_start),
    .test_enable(coef_bist_enable),
    .select(coef_bist_select),
    .write(coef_bist_write),
    .read(coef_bist_read),
    .address(coef_bist_address),
    .write_data(coef_bist_write_data),
    .read_data(coef_bist_read_data),
    .done(coef_bist_done),
    .fail(coef_bist_fail)
  );

  ifp_mbist #(
    .COUNT(2),
    .DATA_WIDTH(32),
    .ADDRESS_WIDTH(9),
    .PORTS(2),
    .READ_LATENCY(2)
  ) u_mbist_turn (
    .clk(clk),
    .rst_n(core_rst_south_n),
    .start(top_mbist_start),
    .test_enable(turn_bist_enable),
    .select(turn_bist_select),
    .write(turn_bist_write),
    .read(turn_bist_read),
    .address(turn_bist_address),
    .write_data(turn_bist_write_data),
    .read_data(turn_bist_compare),
    .done(turn_bist_done),
    .fail(turn_bist_fail)
  );

  assign turn_bist_compare = {turn_bist_read_data[1][1], turn_bist_read_data[0][1], turn_bist_read_data[1][0], turn_bist_read_data[0][0]};
  assign top_mbist_done = coef_bist_done & turn_bist_done;
  assign top_mbist_fail = |{coef_bist_fail, turn_bist_fail};

  // SCAN
  // The top's own chains are stitched by the flow, so their outputs stand
  // tied low here.
  assign scan_out = {4'b0000, clamp_scan_out[3], clamp_scan_out[2], clamp_scan_out[1], clamp_scan_out[0]};

endmodule
