// Unit bench of the array top.
`timescale 1ns / 1ps

module ifp_array_unit_tb;

  localparam real PERIOD = 8.695;
  parameter int   LENGTH = 64;
  localparam int  LENGTH_CODE = (LENGTH == 64) ? 0 : (LENGTH == 256) ? 1 : 2;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pwr_off_req = 1'b0;
  logic        pwr_off_ack;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [7:0]  s_axis_tuser = '0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic [15:0] m_axis_tuser;
  logic        axil_aclk;
  logic        s_axil_aresetn = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0]  s_axil_awprot = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = 4'hF;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0]  s_axil_arprot = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        s_axil_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  ifp_array u_dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // BOOKKEEPING
  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // ASSERTIONS
  // Each assertion keeps its own counts, so that a negative run can show which one it tripped.
  typedef enum int {
    REGIONS,
    LOCKSTEP,
    LATENCY,
    BROADCAST,
    CONFIG_COPY,
    LINE_LEN,
    HOLD_WINDOW,
    DONE_IN,
    CREDIT,
    ASSERTIONS
  } assertion_t;

  string assertion_name [ASSERTIONS] = '{"regions", "lockstep", "latency", "broadcast", "config_copy", "line_len",
                                         "hold_window", "done_in", "credit"};
  int    assertion_checks [ASSERTIONS] = '{default: 0};
  int    assertion_errors [ASSERTIONS] = '{default: 0};

  task automatic verify(input assertion_t id, input bit condition, input string message);
    assertion_checks[id]++;
    if (!condition) begin
      assertion_errors[id]++;
      if (assertion_errors[id] <= 5) $display("FAIL at cycle %0d: %s: %s", cycle, assertion_name[id], message);
    end
  endtask

  // NEGATIVE RUNS
  // +negative=NAME breaks the design from the bench, by forcing one of its signals or by a LINE_LEN write in
  // mid-group, which software must not make. The run ends soon after its assertion has tripped.
  string      negative = "";
  assertion_t negative_target = ASSERTIONS;

  initial begin
    if ($value$plusargs("negative=%s", negative)) begin
      case (negative)
        "regions": negative_target = REGIONS;
        "lockstep": negative_target = LOCKSTEP;
        "latency": negative_target = LATENCY;
        "broadcast": negative_target = BROADCAST;
        "config_copy": negative_target = CONFIG_COPY;
        "line_len": negative_target = LINE_LEN;
        "hold_settle": negative_target = HOLD_WINDOW;
        "done_twice", "done_state": negative_target = DONE_IN;
        "credit": negative_target = CREDIT;
        default: begin
          $display("BENCH FAIL: unknown negative run %s", negative);
          $finish;
        end
      endcase
      $display("negative run %s, aimed at assertion %s", negative, assertion_name[negative_target]);
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // INTERNAL SIGNALS
  // The assertions read these registers of the top by name.
  localparam int DEPTH = 5;                 // load queue places a tile
  localparam int IDLE = 0;                  // sequencer states
  localparam int HOLD = 1;
  localparam int SWAP = 2;
  localparam int SWAP_WAIT = 3;
  localparam int STEP = 4;
  localparam int STEP_WAIT = 5;

  logic             core_rst_west_n;
  logic             core_rst_south_n;
  logic             core_rst_east_n;
  logic             core_rst_n;
  int               sequencer_state;
  logic             sequencer_issue;
  logic [3:0]       done_in;
  logic [3:0]       full_in;
  logic [3:0]       mbist_done_in;
  logic [3:0]       mbist_fail_in;
  logic [3:0]       done_strip;
  logic [1:0]       config_line_len;
  logic [3:0]       config_prog_len;
  logic [7:0][1:0]  config_step_op;
  logic [7:0]       config_step_ref;
  logic [7:0][8:0]  config_step_base;
  logic [1:0]       line_len_east;
  logic [3:0][2:0]  credit;
  logic [3:0]       queue_push;
  logic [3:0][2:0]  queue_count;

  assign core_rst_west_n = u_dut.core_rst_west_n;
  assign core_rst_south_n = u_dut.core_rst_south_n;
  assign core_rst_east_n = u_dut.core_rst_east_n;
  assign core_rst_n = core_rst_west_n;
  assign sequencer_state = int'(u_dut.u_sequencer.state);
  assign sequencer_issue = (sequencer_state == SWAP) | (sequencer_state == STEP);
  assign done_in = u_dut.u_sequencer.done_in;
  assign full_in = u_dut.u_sequencer.full_in;
  assign mbist_done_in = u_dut.u_sequencer.tile_mbist_done;
  assign mbist_fail_in = u_dut.u_sequencer.tile_mbist_fail;
  assign done_strip = u_dut.done_strip;
  assign config_line_len = u_dut.u_sequencer.config_line_len;
  assign config_prog_len = u_dut.u_sequencer.config_prog_len;
  assign config_step_op = u_dut.u_sequencer.config_step_op;
  assign config_step_ref = u_dut.u_sequencer.config_step_ref;
  assign config_step_base = u_dut.u_sequencer.config_step_base;
  assign line_len_east = u_dut.u_corner_turn.line_len_east;
  assign credit = u_dut.u_stream_in.credit;
  assign queue_push = u_dut.u_stream_in.queue_push;
  assign queue_count = {u_dut.u_stream_in.g_tile[3].fifo_count, u_dut.u_stream_in.g_tile[2].fifo_count,
                        u_dut.u_stream_in.g_tile[1].fifo_count, u_dut.u_stream_in.g_tile[0].fifo_count};

  // Cycles since the core reset was released, so that checks over a few cycles of history start clean.
  int settled = 0;

  always @(negedge clk) begin
    if (!core_rst_n) begin
      settled = 0;
    end else if (settled < 1000) begin
      settled++;
    end
  end

  // CLOCK PHASES
  // Every phase of the divided clock must last at least one clk period.
  realtime axil_rise = 0;
  realtime axil_fall = 0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;

  always @(posedge axil_aclk) begin
    axil_rise = $realtime;
    if (axil_fall > 0 && axil_rise - axil_fall < shortest_low) shortest_low = axil_rise - axil_fall;
  end

  always @(negedge axil_aclk) begin
    axil_fall = $realtime;
    if (axil_rise > 0 && axil_fall - axil_rise < shortest_high) shortest_high = axil_fall - axil_rise;
  end

  // EDGE LOG OF THE CONTROL REGISTERS
  int core_reset_fall;
  int core_reset_rise;
  int gate_rise;
  int gate_fall;
  int tile_reset_rise;
  int tile_reset_fall;
  int clamp_open;
  int clamp_close;
  int ack_rise;
  int ack_fall;
  int clamp_open_cycles = 0;

  always @(negedge clk) begin
    if ($fell(core_rst_n)) core_reset_fall = cycle;
    if ($rose(core_rst_n)) core_reset_rise = cycle;
    if ($rose(u_dut.u_power_ctrl.clock_enable)) gate_rise = cycle;
    if ($fell(u_dut.u_power_ctrl.clock_enable)) gate_fall = cycle;
    if ($rose(u_dut.tile_rst_n)) tile_reset_rise = cycle;
    if ($fell(u_dut.tile_rst_n)) tile_reset_fall = cycle;
    if ($rose(u_dut.clamp_pass)) clamp_open = cycle;
    if ($fell(u_dut.clamp_pass)) clamp_close = cycle;
    if ($rose(pwr_off_ack)) ack_rise = cycle;
    if ($fell(pwr_off_ack)) ack_fall = cycle;
    if (u_dut.clamp_pass) clamp_open_cycles++;
  end

  // AXI4-LITE MASTER
  // Inputs change at the falling edge of axil_aclk and handshakes are judged
  // there, ahead of the rising edge that completes them.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    @(negedge axil_aclk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      @(negedge axil_aclk);
      if (address_fire) begin
        s_axil_awvalid = 1'b0;
        address_done = 1;
      end
      if (data_fire) begin
        s_axil_wvalid = 1'b0;
        data_done = 1;
      end
    end
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) @(negedge axil_aclk);
    response = s_axil_bresp;
    @(negedge axil_aclk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit fire;
    @(negedge axil_aclk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    fire = 0;
    while (!fire) begin
      fire = s_axil_arready;
      @(negedge axil_aclk);
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid) @(negedge axil_aclk);
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge axil_aclk);
    s_axil_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, response);
    check(response == 2'b00, $sformatf("write 0x%03h answered %0d", address, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    check(response == 2'b00, $sformatf("read 0x%03h answered %0d", address, response));
    check((data & mask) == (expected & mask), $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // COEFFICIENT TABLE CONTENT
  function automatic logic [63:0] table_word(input int index);
    return {16'hC0DE, 16'(index), 16'h5EED, 16'(index ^ 16'h0FFF)};
  endfunction

  // INPUT STREAM DRIVER AND LOAD SCOREBOARD
  typedef struct {
    int          group;
    logic [63:0] data;
    logic [7:0]  exponent;
    bit          last;
  } load_t;

  load_t       load_expected [4][$];
  int          beats_sent = 0;
  int          groups_sent = 0;
  int          send_target = 0;
  int          wrong_tlast_beat = -1;
  int          discarded_group = -1;


  function automatic logic [63:0] input_beat(input int group, input int beat);
    return {8'(group), 8'(beat), 16'(beat * 3), 8'(group + 1), 8'(beat), 16'(beat * 5)};
  endfunction

  // A beat set up at the falling edge is taken at the next rising edge when
  // tready, which only changes at rising edges, is already 1.
  always @(negedge clk) begin
    int index;
    load_t entry;
    index = beats_sent % (2 * LENGTH);
    if (beats_sent < send_target) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_beat(groups_sent, index);
      s_axis_tuser = 8'(groups_sent * 4 + index % 4);
      s_axis_tlast = (index == 2 * LENGTH - 1) ^ (beats_sent == wrong_tlast_beat);
    end else begin
      s_axis_tvalid = 1'b0;
    end
    if (s_axis_tvalid && s_axis_tready) begin
      entry.group = groups_sent;
      entry.data = s_axis_tdata;
      entry.exponent = s_axis_tuser;
      entry.last = (index / 4 == LENGTH / 2 - 1);
      load_expected[index % 4].push_back(entry);
      beats_sent++;
      if (index == 2 * LENGTH - 1) groups_sent++;
    end
  end

  // TILE PORT MONITORS
  // Loads, unloads, commands and kernel-table writes are watched on the tile
  // ports themselves, so these checks hold for any tile behind them.
  typedef struct {
    logic [31:0] data;
    logic [7:0]  exponent;
    bit          last;
  } sample_t;

  sample_t     unload_queue [4][$];
  int          interp_active [4] = '{0, 0, 0, 0};
  int          kernel_in_interp = 0;
  int          kernel_writes_seen = 0;

  logic [3:0]  port_ld_valid;
  logic [3:0]  port_ld_ready;
  logic [3:0][63:0] port_ld_data;
  logic [3:0][7:0]  port_ld_exp;
  logic [3:0]  port_ld_last;
  logic [3:0]  port_ul_valid;
  logic [3:0]  port_ul_ready;
  logic [3:0][31:0] port_ul_data;
  logic [3:0][7:0]  port_ul_exp;
  logic [3:0]  port_ul_last;

  assign port_ld_valid = u_dut.ld_valid;
  assign port_ld_ready = u_dut.tile_ld_ready;
  assign port_ld_data = u_dut.ld_data;
  assign port_ld_exp = u_dut.ld_exp;
  assign port_ld_last = u_dut.ld_last;
  assign port_ul_valid = u_dut.tile_ul_valid;
  assign port_ul_ready = u_dut.ul_ready;
  assign port_ul_data = u_dut.tile_ul_data;
  assign port_ul_exp = u_dut.tile_ul_exp;
  assign port_ul_last = u_dut.tile_ul_last;

  always @(negedge clk) begin
    load_t   expected;
    sample_t sample;
    for (int t = 0; t < 4; t++) begin
      if (port_ld_valid[t] && port_ld_ready[t] && u_dut.tile_rst_n) begin
        if (load_expected[t].size() == 0) begin
          check(0, $sformatf("tile %0d took a beat that was never sent", t));
        end else begin
          expected = load_expected[t].pop_front();
          check(port_ld_data[t] == expected.data && port_ld_exp[t] == expected.exponent && port_ld_last[t] == expected.last,
                $sformatf("tile %0d load beat 0x%016h, expected 0x%016h", t, port_ld_data[t], expected.data));
        end
      end
      if (port_ul_valid[t] && port_ul_ready[t] && u_dut.clamp_pass) begin
        sample.data = port_ul_data[t];
        sample.exponent = port_ul_exp[t];
        sample.last = port_ul_last[t];
        unload_queue[t].push_back(sample);
      end
      if (u_dut.cmd_valid[t] && u_dut.cmd_op[t] == 3'd3) interp_active[t] = 1;
      if (u_dut.tile_cmd_done[t]) interp_active[t] = 0;
      if (u_dut.kt_valid[t]) begin
        kernel_writes_seen++;
        if (interp_active[t] != 0) kernel_in_interp++;
      end
    end
  end

  // OUTPUT SCOREBOARD
  int          output_beats = 0;
  int          output_groups = 0;
  int          group_first_cycle = 0;
  int          group_span [$];

  always @(negedge clk) begin
    int          beat;
    sample_t     even;
    sample_t     odd;
    logic [63:0] expected_data;
    logic [15:0] expected_user;
    if (m_axis_tvalid && m_axis_tready) begin
      beat = output_beats % (2 * LENGTH);
      if (beat == 0) group_first_cycle = cycle;
      if (unload_queue[(beat % 2) * 2].size() == 0 || unload_queue[(beat % 2) * 2 + 1].size() == 0) begin
        check(0, $sformatf("output beat %0d has no unloaded samples behind it", beat));
      end else begin
        even = unload_queue[(beat % 2) * 2].pop_front();
        odd = unload_queue[(beat % 2) * 2 + 1].pop_front();
        expected_data = {odd.data, even.data};
        expected_user = {odd.exponent, even.exponent};
        check(m_axis_tdata == expected_data, $sformatf("output beat %0d data 0x%016h, expected 0x%016h", beat, m_axis_tdata, expected_data));
        check(m_axis_tuser == expected_user, $sformatf("output beat %0d tuser 0x%04h, expected 0x%04h", beat, m_axis_tuser, expected_user));
        check(even.last == (beat / 2 == LENGTH - 1), $sformatf("unload order broken at output beat %0d", beat));
      end
      check(m_axis_tlast == (beat == 2 * LENGTH - 1), $sformatf("tlast %0d on output beat %0d", m_axis_tlast, beat));
      output_beats++;
      if (beat == 2 * LENGTH - 1) begin
        output_groups++;
        group_span.push_back(cycle - group_first_cycle + 1);
      end
    end
  end

  // REGIONAL RESETS
  always @(negedge clk) begin
    verify(REGIONS, core_rst_west_n == core_rst_south_n && core_rst_west_n == core_rst_east_n,
           $sformatf("core resets west %b, south %b, east %b", core_rst_west_n, core_rst_south_n, core_rst_east_n));
  end

  // LOCKSTEP
  // Every tile gets the same command in the same cycle and answers in the same cycle. The offset and step of an
  // interpolation and the kernel-table target differ between tiles by design.
  always @(negedge clk) begin
    for (int t = 1; t < 4; t++) begin
      verify(LOCKSTEP, u_dut.cmd_valid[t] == u_dut.cmd_valid[0] && u_dut.cmd_op[t] == u_dut.cmd_op[0] &&
                       u_dut.cmd_ref[t] == u_dut.cmd_ref[0] && u_dut.cmd_unload[t] == u_dut.cmd_unload[0] &&
                       u_dut.cmd_len[t] == u_dut.cmd_len[0],
             $sformatf("tile %0d command (%b, %0d, %b, %b, %0d) against tile 0 (%b, %0d, %b, %b, %0d)", t,
                       u_dut.cmd_valid[t], u_dut.cmd_op[t], u_dut.cmd_ref[t], u_dut.cmd_unload[t], u_dut.cmd_len[t],
                       u_dut.cmd_valid[0], u_dut.cmd_op[0], u_dut.cmd_ref[0], u_dut.cmd_unload[0], u_dut.cmd_len[0]));
      verify(LOCKSTEP, u_dut.tile_cmd_done[t] == u_dut.tile_cmd_done[0] && u_dut.tile_coef_req[t] == u_dut.tile_coef_req[0],
             $sformatf("tile %0d cmd_done %b coef_req %b against tile 0 %b %b", t, u_dut.tile_cmd_done[t],
                       u_dut.tile_coef_req[t], u_dut.tile_cmd_done[0], u_dut.tile_coef_req[0]));
      verify(LOCKSTEP, u_dut.coef_data[t] == u_dut.coef_data[0], $sformatf("tile %0d coef_data differs from tile 0", t));
    end
  end

  // LATENCY OF COMMANDS AND ANSWERS
  // A command leaves the sequencer through its issue register and the tile driver, two cycles after SWAP or STEP.
  // A tile's done, full and MBIST outputs reach the sequencer through the strip register and the sequencer's own
  // register, two cycles after the clamp.
  logic [1:0]       issue_history;
  logic [1:0][3:0]  done_history;
  logic [1:0][3:0]  full_history;
  logic [1:0][3:0]  mbist_done_history;
  logic [1:0][3:0]  mbist_fail_history;

  always @(negedge clk) begin
    if (settled >= 3) begin
      for (int t = 0; t < 4; t++) begin
        verify(LATENCY, u_dut.cmd_valid[t] == issue_history[1],
               $sformatf("tile %0d cmd_valid %b, sequencer issued %b two cycles before", t, u_dut.cmd_valid[t], issue_history[1]));
      end
      verify(LATENCY, done_in == done_history[1] && full_in == full_history[1],
             $sformatf("sequencer done_in %b full_in %b, clamps gave %b %b two cycles before", done_in, full_in, done_history[1], full_history[1]));
      verify(LATENCY, mbist_done_in == mbist_done_history[1] && mbist_fail_in == mbist_fail_history[1],
             $sformatf("sequencer MBIST done %b fail %b, clamps gave %b %b two cycles before", mbist_done_in, mbist_fail_in,
                       mbist_done_history[1], mbist_fail_history[1]));
    end
    issue_history = {issue_history[0], sequencer_issue};
    done_history = {done_history[0], u_dut.clamp_cmd_done};
    full_history = {full_history[0], u_dut.clamp_ld_full};
    mbist_done_history = {mbist_done_history[0], u_dut.clamp_mbist_done};
    mbist_fail_history = {mbist_fail_history[0], u_dut.clamp_mbist_fail};
  end

  // CONFIGURATION COPIES
  // The copies on clk must equal the register file at every rising edge of axil_aclk, the edge at which a write
  // lands and after which its response can be taken. Values are sampled at the falling edge of clk before it.
  typedef struct packed {
    logic [1:0]      line_len;
    logic [3:0]      prog_len;
    logic [7:0][1:0] step_op;
    logic [7:0]      step_ref;
    logic [7:0][8:0] step_base;
  } config_t;

  config_t register_sample;
  config_t copy_sample;
  config_t register_last;
  int      config_edges = 0;
  int      config_changes [5] = '{default: 0};
  int      config_mismatches [5] = '{default: 0};
  string   config_field [5] = '{"LINE_LEN", "PROG_LEN", "STEPk_op", "STEPk_ref", "STEPk_base"};

  always @(negedge clk) begin
    register_sample = {u_dut.u_axil_regs.line_len, u_dut.u_axil_regs.prog_len, u_dut.u_axil_regs.step_op,
                       u_dut.u_axil_regs.step_ref, u_dut.u_axil_regs.step_base};
    copy_sample = {config_line_len, config_prog_len, config_step_op, config_step_ref, config_step_base};
  end

  always @(posedge axil_aclk) begin
    if (settled >= 2) begin
      config_edges++;
      verify(CONFIG_COPY, copy_sample.line_len == register_sample.line_len,
             $sformatf("config_line_len %0d, LINE_LEN %0d", copy_sample.line_len, register_sample.line_len));
      verify(CONFIG_COPY, copy_sample.prog_len == register_sample.prog_len,
             $sformatf("config_prog_len %0d, PROG_LEN %0d", copy_sample.prog_len, register_sample.prog_len));
      verify(CONFIG_COPY, copy_sample.step_op == register_sample.step_op,
             $sformatf("config_step_op 0x%04h, STEPk op 0x%04h", copy_sample.step_op, register_sample.step_op));
      verify(CONFIG_COPY, copy_sample.step_ref == register_sample.step_ref,
             $sformatf("config_step_ref 0x%02h, STEPk ref 0x%02h", copy_sample.step_ref, register_sample.step_ref));
      verify(CONFIG_COPY, copy_sample.step_base == register_sample.step_base,
             $sformatf("config_step_base 0x%018h, STEPk base 0x%018h", copy_sample.step_base, register_sample.step_base));
      if (copy_sample.line_len != register_sample.line_len) config_mismatches[0]++;
      if (copy_sample.prog_len != register_sample.prog_len) config_mismatches[1]++;
      if (copy_sample.step_op != register_sample.step_op) config_mismatches[2]++;
      if (copy_sample.step_ref != register_sample.step_ref) config_mismatches[3]++;
      if (copy_sample.step_base != register_sample.step_base) config_mismatches[4]++;
      if (config_edges > 1) begin
        if (register_sample.line_len != register_last.line_len) config_changes[0]++;
        if (register_sample.prog_len != register_last.prog_len) config_changes[1]++;
        if (register_sample.step_op != register_last.step_op) config_changes[2]++;
        if (register_sample.step_ref != register_last.step_ref) config_changes[3]++;
        if (register_sample.step_base != register_last.step_base) config_changes[4]++;
      end
    end
    register_last = register_sample;
  end

  // LINE_LEN WHILE A GROUP IS IN THE ARRAY
  // A group is in the array from the edge that takes its first input beat until the edge that takes its last
  // output beat. Groups still inside when the array is off or the core is reset have been discarded or lost.
  int port_beat = 0;
  int groups_entered = 0;
  int groups_left = 0;
  int line_len_cycles = 0;

  always @(posedge clk) begin
    if (!core_rst_n || pwr_off_ack) begin
      port_beat = 0;
      groups_left = groups_entered;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (port_beat == 0) groups_entered++;
        port_beat = (port_beat + 1) % (2 * LENGTH);
      end
      if (m_axis_tvalid && m_axis_tready && m_axis_tlast) groups_left++;
    end
  end

  always @(negedge clk) begin
    if (core_rst_n && groups_entered > groups_left) begin
      line_len_cycles++;
      verify(LINE_LEN, config_line_len == u_dut.u_axil_regs.line_len && line_len_east == u_dut.u_axil_regs.line_len,
             $sformatf("LINE_LEN %0d with a group inside, config_line_len %0d, line_len_east %0d", u_dut.u_axil_regs.line_len,
                       config_line_len, line_len_east));
      for (int t = 0; t < 4; t++) begin
        verify(LINE_LEN, u_dut.cmd_len[t] == u_dut.u_axil_regs.line_len,
               $sformatf("LINE_LEN %0d with a group inside, cmd_len[%0d] %0d", u_dut.u_axil_regs.line_len, t, u_dut.cmd_len[t]));
      end
    end
  end

  // NO LOAD ACROSS AN EARLY SWAP
  // From the last HOLD cycle, in which the sequencer decides to swap, until the swap is at the tile pins, no tile
  // may see a load beat, because a beat taken then would land in the buffer that the swap takes away.
  int         previous_state = IDLE;
  logic [3:0] previous_ld_valid = 4'b0000;
  bit         hold_window = 1'b0;
  int         hold_swaps = 0;
  int         hold_returns = 0;

  always @(negedge clk) begin
    if (!core_rst_n) hold_window = 1'b0;
    if (previous_state == HOLD && sequencer_state == SWAP) begin
      hold_window = 1'b1;
      hold_swaps++;
      verify(HOLD_WINDOW, previous_ld_valid == 4'b0000, $sformatf("ld_valid %b in the last cycle of HOLD", previous_ld_valid));
    end
    if (previous_state == HOLD && sequencer_state == IDLE) hold_returns++;
    if (hold_window) begin
      verify(HOLD_WINDOW, u_dut.ld_valid == 4'b0000, $sformatf("ld_valid %b before the swap reached the tiles", u_dut.ld_valid));
      if (u_dut.cmd_valid[0] && u_dut.cmd_op[0] == 3'd4) hold_window = 1'b0;
    end
    previous_state = sequencer_state;
    previous_ld_valid = u_dut.ld_valid;
  end

  // DONE ONCE PER COMMAND
  int done_count [4] = '{0, 0, 0, 0};
  int done_pulses = 0;
  int wait_state = IDLE;

  always @(negedge clk) begin
    if (settled < 3 || u_dut.tile_hold) begin
      done_count = '{0, 0, 0, 0};
    end else begin
      if ((wait_state == SWAP_WAIT || wait_state == STEP_WAIT) && sequencer_state != wait_state) begin
        for (int t = 0; t < 4; t++) begin
          verify(DONE_IN, done_count[t] == 1, $sformatf("tile %0d gave %0d done pulses for one command", t, done_count[t]));
        end
      end
      if (sequencer_issue) done_count = '{0, 0, 0, 0};
      for (int t = 0; t < 4; t++) begin
        if (done_in[t]) begin
          done_pulses++;
          done_count[t]++;
          verify(DONE_IN, sequencer_state == SWAP_WAIT || sequencer_state == STEP_WAIT,
                 $sformatf("done_in[%0d] in sequencer state %0d", t, sequencer_state));
          verify(DONE_IN, done_count[t] == 1, $sformatf("second done_in[%0d] for one command", t));
        end
      end
    end
    wait_state = sequencer_state;
  end

  // INPUT CREDITS
  int credit_highest = 0;

  always @(negedge clk) begin
    for (int t = 0; t < 4; t++) begin
      verify(CREDIT, credit[t] <= 3'(DEPTH), $sformatf("credit[%0d] is %0d", t, credit[t]));
      verify(CREDIT, !(queue_push[t] && queue_count[t] >= 3'(DEPTH)), $sformatf("push into the full queue of tile %0d", t));
      if (int'(credit[t]) > credit_highest) credit_highest = int'(credit[t]);
    end
  end

  // COEFFICIENT BROADCAST CHECK
  // Each request of tile 0 takes the next word of the order that the step
  // defines, and that word must be on coef_data of every tile five cycles on.
  // The first request of a step whose word is not yet on the bus also
  // measures the latency at each tile, so that a word that arrives early is
  // caught as well as one that arrives late.
  int          coef_expected [$];
  int          coef_due [$];
  int          coef_word [$];
  int          coef_requests = 0;
  int          latency_shortest [4] = '{99, 99, 99, 99};
  int          latency_longest [4] = '{-1, -1, -1, -1};
  int          latency_probes = 0;
  int          latency_probe = -1;
  int          latency_word = 0;
  bit [3:0]    latency_found;
  int          program_base [8];

  function automatic void push_order(input int op, input bit with_reference, input int base);
    int depth;
    int size;
    int segment;
    depth = (LENGTH == 64) ? 3 : (LENGTH == 256) ? 4 : 5;
    if (op == 0 || op == 1) begin
      for (int s = 1; s < depth; s++) begin
        size = LENGTH >> (2 * (s - 1));
        segment = (size == 1024) ? 0 : (size == 256) ? 384 : (size == 64) ? 480 : 504;
        for (int b = 0; b < (1 << (2 * (s - 1))); b++) begin
          for (int w = 0; w < 3 * size / 8; w++) coef_expected.push_back(segment + w);
        end
      end
    end
    if ((op == 0 && with_reference) || op == 2) begin
      for (int w = 0; w < LENGTH / 2; w++) coef_expected.push_back(512 + ((base + w) % 512));
    end
  endfunction

  always @(negedge clk) begin
    if (u_dut.cmd_valid[0] && u_dut.cmd_op[0] != 3'd4) begin
      check(coef_expected.size() == 0, $sformatf("%0d coefficient words of the last step were never requested", coef_expected.size()));
      coef_expected.delete();
      push_order(int'(u_dut.cmd_op[0]), u_dut.cmd_ref[0], program_base[u_dut.u_sequencer.step_index]);
      latency_probe = -2;
    end
    if (u_dut.tile_coef_req[0] && u_dut.clamp_pass) begin
      coef_requests++;
      if (coef_expected.size() == 0) begin
        check(0, "tile 0 asked for a coefficient word beyond the step's order");
      end else begin
        coef_due.push_back(cycle + 5);
        coef_word.push_back(coef_expected.pop_front());
        if (latency_probe == -2 && u_dut.coef_data[0] != table_word(coef_word[$])) begin
          latency_probe = cycle;
          latency_word = coef_word[$];
          latency_found = 4'b0000;
          latency_probes++;
        end
      end
    end
    if (latency_probe >= 0 && cycle > latency_probe) begin
      for (int t = 0; t < 4; t++) begin
        if (!latency_found[t] && u_dut.coef_data[t] == table_word(latency_word)) begin
          latency_found[t] = 1'b1;
          if (cycle - latency_probe < latency_shortest[t]) latency_shortest[t] = cycle - latency_probe;
          if (cycle - latency_probe > latency_longest[t]) latency_longest[t] = cycle - latency_probe;
        end
      end
      if (latency_found == 4'b1111) begin
        latency_probe = -1;
      end else if (cycle - latency_probe == 8) begin
        for (int t = 0; t < 4; t++) verify(BROADCAST, latency_found[t], $sformatf("tile %0d never saw word %0d within 8 cycles", t, latency_word));
        latency_probe = -1;
      end
    end
    while (coef_due.size() > 0 && coef_due[0] == cycle) begin
      void'(coef_due.pop_front());
      for (int t = 0; t < 4; t++) begin
        verify(BROADCAST, u_dut.coef_data[t] == table_word(coef_word[0]), $sformatf("tile %0d coef_data 0x%016h five cycles after the request of word %0d", t, u_dut.coef_data[t], coef_word[0]));
      end
      void'(coef_word.pop_front());
    end
  end

  // RESET SEQUENCE
  // rst_n falls at an arbitrary point of the cycle. The divider must stop
  // low two edges after it is sampled and the core reset must follow one
  // edge later. On release the divider restarts two cycles after the core.
  task automatic reset_pulse(input int low_cycles, input real phase);
    int sample_edge;
    #(phase);
    rst_n = 1'b0;
    @(posedge clk);
    sample_edge = cycle;
    @(negedge clk);
    check(core_rst_n, "core reset asserted too early");
    @(negedge clk);
    @(negedge clk);
    check(!axil_aclk, "axil_aclk not stopped low two edges after rst_n was sampled");
    check(core_rst_n, "core reset asserted before the divider stopped");
    check(!s_axis_tready && !m_axis_tvalid, "a stream port is still active as the core reset comes");
    @(negedge clk);
    check(!core_rst_n, "core reset not asserted on the edge after the divider stopped");
    repeat (low_cycles) begin
      @(negedge clk);
      check(!axil_aclk, "axil_aclk ran during the core reset");
      check(!s_axis_tready && !m_axis_tvalid, "a stream port is active in reset");
    end
    #(phase);
    rst_n = 1'b1;
    while (!core_rst_n) begin
      @(negedge clk);
      check(!axil_aclk, "axil_aclk ran before the core reset was released");
    end
    @(negedge clk);
    check(!axil_aclk, "axil_aclk restarted one cycle after the core reset release");
    @(negedge clk);
    check(axil_aclk, "axil_aclk did not restart two cycles after the core reset release");
  endtask

  task automatic check_power_up(input string label);
    while (pwr_off_ack) @(negedge clk);
    cycles(2);
    check(tile_reset_rise - gate_rise == 4, $sformatf("%s: tile reset released %0d cycles after the gate opened", label, tile_reset_rise - gate_rise));
    check(clamp_open - tile_reset_rise == 2, $sformatf("%s: clamps opened %0d cycles after the tile reset release", label, clamp_open - tile_reset_rise));
    check(ack_fall - clamp_open == 1, $sformatf("%s: pwr_off_ack fell %0d cycles after the clamps opened", label, ack_fall - clamp_open));
  endtask

  task automatic check_power_down(input string label);
    check(tile_reset_fall - clamp_close == 1, $sformatf("%s: tile reset %0d cycles after the clamps closed", label, tile_reset_fall - clamp_close));
    check(gate_fall - tile_reset_fall == 1, $sformatf("%s: clock gate closed %0d cycles after the tile reset", label, gate_fall - tile_reset_fall));
    check(ack_rise - gate_fall == 1, $sformatf("%s: pwr_off_ack rose %0d cycles after the gate closed", label, ack_rise - gate_fall));
  endtask

  // END OF A RUN
  task automatic finish_run();
    bit failed;
    failed = (errors != 0);
    for (int id = 0; id < ASSERTIONS; id++) begin
      $display("ASSERTION %s: %0d checks, %0d failed", assertion_name[id], assertion_checks[id], assertion_errors[id]);
      if (assertion_errors[id] != 0) failed = 1'b1;
    end
    for (int field = 0; field < 5; field++) begin
      $display("COPY %s: %0d changes, %0d edges with the copy behind", config_field[field], config_changes[field], config_mismatches[field]);
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // FAULTS OF THE NEGATIVE RUNS
  // Each fault makes one copy late, adds a pulse, or holds a counter at 0.
  logic        east_reset_late;
  logic        valid_late;
  logic [3:0]  done_strip_late;
  logic [3:0]  done_strip_later;
  logic [63:0] coef_late;
  config_t     register_late;
  config_t     register_later;

  always @(posedge clk) begin
    east_reset_late <= core_rst_west_n;
    valid_late <= u_dut.cmd_valid[0];
    done_strip_late <= done_strip;
    done_strip_later <= done_strip_late;
    coef_late <= u_dut.coef_data[1];
    register_late <= register_sample;
    register_later <= register_late;
  end

  initial begin
    #1;
    case (negative)
      "regions": begin
        while (!u_dut.clamp_pass) @(negedge clk);
        force u_dut.core_rst_east_n = east_reset_late;
      end
      "lockstep": force u_dut.cmd_valid[1] = valid_late;
      "latency": force u_dut.u_sequencer.done_in = done_strip_later;
      "broadcast": force u_dut.coef_data[3] = coef_late;
      "config_copy": begin
        force u_dut.u_sequencer.config_line_len = register_later.line_len;
        force u_dut.u_sequencer.config_prog_len = register_later.prog_len;
        force u_dut.u_sequencer.config_step_op = register_later.step_op;
        force u_dut.u_sequencer.config_step_ref = register_later.step_ref;
        force u_dut.u_sequencer.config_step_base = register_later.step_base;
      end
      "done_twice": begin
        while (sequencer_state != STEP_WAIT) @(negedge clk);
        cycles(20);
        force u_dut.tile_cmd_done[3] = 1'b1;
        @(negedge clk);
        release u_dut.tile_cmd_done[3];
      end
      default: ;
    endcase
  end

  // A late copy of the configuration breaks nothing else, so that run goes on to the end and shows every field behind.
  initial begin
    if (negative_target != ASSERTIONS && negative_target != CONFIG_COPY) begin
      while (assertion_errors[negative_target] == 0) @(negedge clk);
      cycles(20);
      finish_run();
    end
  end

  // TESTS
  logic [31:0] data;
  logic [1:0]  response;
  int          mark;
  int          hold_delay;
  int          inverse_at;
  int          swaps;
  int          returns;

  task automatic wait_inverse(output int at);
    int start;
    start = cycle;
    @(negedge clk);
    while (!(u_dut.cmd_valid[0] && u_dut.cmd_op[0] == 3'd1) && cycle - start < 20000) @(negedge clk);
    check(cycle - start < 20000, "no inverse step reached the tiles");
    at = cycle;
  endtask

  initial begin
    // reset and power-up from cold
    pwr_off_req = 1'b0;
    rst_n = 1'b0;
    cycles(20);
    rst_n = 1'b1;
    while (!core_rst_n) @(negedge clk);
    mark = cycle;
    check_power_up("cold start");
    check(gate_rise - mark <= 3, "power-up did not start right after the core reset");

    // rst_n alone at several phases and lengths
    reset_pulse(10, 1.3);
    reset_pulse(1, 6.0);
    reset_pulse(3, 4.2);
    check_power_up("after rst_n");

    // REGISTERS
    read_expect(12'h000, 32'h1F90_0100, '1);
    read_expect(12'h004, 32'h0, '1);
    read_expect(12'h00C, 32'h2, '1);
    read_expect(12'h010, 32'h2, '1);
    read_expect(12'h020, 32'h0000_0010, '1);
    read_expect(12'h024, 32'h0000_0001, '1);
    read_expect(12'h028, 32'h0, '1);
    read_expect(12'h008, 32'h0, 32'h0000_007F);
    write_ok(12'h00C, 32'h3);
    read_expect(12'h00C, 32'h2, '1);
    write_ok(12'h010, 32'h0);
    read_expect(12'h010, 32'h1, '1);
    write_ok(12'h010, 32'hF);
    read_expect(12'h010, 32'h8, '1);
    write_ok(12'h044, 32'hFFFF_FFFF);
    read_expect(12'h044, 32'h03FF_FFFF, '1);
    write_ok(12'h05C, 32'h1234_5678);
    read_expect(12'h05C, 32'h0000_5678, '1);
    write_ok(12'h3F0, 32'hDEAD_BEEF);
    read_expect(12'h3F0, 32'h0, '1);
    write_ok(12'h02C, 32'hFFFF_FFFF);
    read_expect(12'h02C, 32'h01FF_0013, '1);
    read_expect(12'h0A4, 32'h0, '1);

    // a read and a write of one register in one cycle
    @(negedge axil_aclk);
    s_axil_awaddr = 12'h060;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0000_0015;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = 12'h060;
    s_axil_arvalid = 1'b1;
    check(s_axil_awready && s_axil_wready && s_axil_arready, "slave not ready for a read and a write together");
    @(negedge axil_aclk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    fork
      begin
        while (!s_axil_bvalid) @(negedge axil_aclk);
        check(s_axil_bresp == 2'b00, "collision write not OKAY");
      end
      begin
        while (!s_axil_rvalid) @(negedge axil_aclk);
        check(s_axil_rdata == 32'h15, $sformatf("collision read returned 0x%08h, not the new value", s_axil_rdata));
      end
    join
    @(negedge axil_aclk);
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;

    // interrupt status after power-up, cleared by writing 1
    read_expect(12'h064, 32'h10, 32'h10);
    write_ok(12'h060, 32'h10);
    cycles(4);
    check(s_axil_irq, "irq not raised by a pending enabled event");
    write_ok(12'h064, 32'h1F);
    read_expect(12'h064, 32'h0, '1);
    cycles(4);
    check(!s_axil_irq, "irq still raised after the clear");
    write_ok(12'h060, 32'h0);

    // s_axil_aresetn alone
    write_ok(12'h050, 32'h0000_ABCD);
    @(negedge axil_aclk);
    s_axil_aresetn = 1'b0;
    repeat (3) begin
      @(negedge axil_aclk);
      check(!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid, "a handshake is active in AXI4-Lite reset");
    end
    s_axil_aresetn = 1'b1;
    @(negedge axil_aclk);
    s_axil_araddr = 12'h050;
    s_axil_arvalid = 1'b1;
    check(s_axil_arready, "first read after the AXI4-Lite reset not accepted at once");
    @(negedge axil_aclk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid) @(negedge axil_aclk);
    check(s_axil_rdata == 32'h0000_ABCD, "register lost by the AXI4-Lite reset");
    @(negedge axil_aclk);
    s_axil_rready = 1'b0;

    // COEFFICIENT WINDOW
    for (int w = 0; w < 1024; w++) begin
      if (w % 512 == 0) write_ok(12'h080, 32'(w));
      write_ok(12'h084, table_word(w)[31:0]);
      write_ok(12'h088, table_word(w)[63:32]);
    end
    read_expect(12'h080, 32'h200, '1);
    write_ok(12'h080, 32'h0000_0205);
    read_expect(12'h08C, table_word(512 + 5)[31:0], '1);
    read_expect(12'h090, table_word(512 + 5)[63:32], '1);
    read_expect(12'h08C, table_word(512 + 6)[31:0], '1);
    read_expect(12'h090, table_word(512 + 6)[63:32], '1);
    read_expect(12'h080, 32'h0000_0207, '1);
    write_ok(12'h080, 32'h0000_03FF);
    read_expect(12'h08C, table_word(1023)[31:0], '1);
    read_expect(12'h090, table_word(1023)[63:32], '1);
    read_expect(12'h080, 32'h0000_0200, '1);

    // MBIST of the top SRAMs, which overwrites them, so it runs before the
    // tables are written again
    write_ok(12'h070, 32'h1);
    mark = cycle;
    do begin
      cycles(200);
      axil_read(12'h074, data, response);
    end while (!data[0] && cycle - mark < 200000);
    check(data[1:0] == 2'b01, $sformatf("top MBIST status 0x%03h", data[11:0]));
    read_expect(12'h064, 32'h4, 32'h4);
    write_ok(12'h070, 32'h2);
    mark = cycle;
    do begin
      cycles(200);
      axil_read(12'h074, data, response);
    end while (data[7:4] != 4'hF && cycle - mark < 200000);
    check(data[11:0] == 12'h0F1, $sformatf("tile MBIST status 0x%03h", data[11:0]));
    write_ok(12'h064, 32'h1F);
    for (int w = 0; w < 1024; w++) begin
      if (w % 512 == 0) write_ok(12'h080, 32'(w));
      write_ok(12'h084, table_word(w)[31:0]);
      write_ok(12'h088, table_word(w)[63:32]);
    end
    write_ok(12'h080, 32'h0);
    read_expect(12'h08C, table_word(0)[31:0], '1);

    // DATA PATH
    // Range compression: forward with reference at base 0x40, then inverse
    write_ok(12'h00C, 32'(LENGTH_CODE));
    write_ok(12'h010, 32'h2);
    write_ok(12'h020, 32'h0040_0010);
    write_ok(12'h024, 32'h0000_0001);
    program_base[0] = 32'h40;
    program_base[1] = 0;
    if (negative == "done_state") begin
      force u_dut.tile_cmd_done[0] = 1'b1;
      @(negedge clk);
      release u_dut.tile_cmd_done[0];
    end
    write_ok(12'h004, 32'h1);
    if (negative == "credit") force u_dut.u_stream_in.space = 1'b1;
    send_target = 5 * 2 * LENGTH;
    mark = cycle;
    if (negative == "line_len") begin
      while (beats_sent < LENGTH) @(negedge clk);
      write_ok(12'h00C, 32'((LENGTH_CODE + 1) % 3));
    end
    while (beats_sent < 2 * LENGTH) @(negedge clk);
    check(cycle - mark <= 2 * LENGTH + 4, $sformatf("first group took %0d cycles to enter", cycle - mark));
    while (beats_sent < send_target) @(negedge clk);
    mark = cycle;
    while (output_groups < 5 && cycle - mark < 40000) @(negedge clk);
    check(output_groups == 5, $sformatf("%0d of 5 groups came out", output_groups));
    foreach (group_span[i]) check(group_span[i] == 2 * LENGTH, $sformatf("output group %0d spread over %0d cycles", i, group_span[i]));
    $display("output group spans %p", group_span);
    read_expect(12'h014, 32'd5, '1);
    read_expect(12'h008, 32'h0, 32'h0000_000F);
    read_expect(12'h064, 32'h1, 32'h1);

    // output back-pressure: tready toggling must not lose or repeat a beat,
    // and a tlast in the wrong place is reported but changes nothing
    wrong_tlast_beat = 5 * 2 * LENGTH + 17;
    send_target = 7 * 2 * LENGTH;
    while (beats_sent < send_target) begin
      @(posedge clk);
      #1;
      m_axis_tready = ($urandom_range(3) != 0);
    end
    mark = cycle;
    while (output_groups < 7 && cycle - mark < 40000) begin
      @(posedge clk);
      #1;
      m_axis_tready = ($urandom_range(3) != 0);
    end
    @(posedge clk);
    #1;
    m_axis_tready = 1'b1;
    check(output_groups == 7, $sformatf("%0d of 7 groups came out under back-pressure", output_groups));
    read_expect(12'h008, 32'h8, 32'h8);
    read_expect(12'h064, 32'h8, 32'h8);
    write_ok(12'h064, 32'h8);
    read_expect(12'h008, 32'h0, 32'h8);

    // SWAP RACE
    // A group alone in the array ends its program with nothing loaded behind
    // it, so its results leave by an early swap through HOLD. The next group
    // is then offered at offsets around that point, so that in some runs its
    // first beats reach the queues in the first cycles of HOLD and the
    // sequencer must give the early swap up.
    if (negative == "hold_settle") force u_dut.u_sequencer.hold_settle = '0;
    send_target = beats_sent + 2 * LENGTH;
    wait_inverse(mark);
    swaps = hold_swaps;
    while (hold_swaps == swaps && cycle - mark < 5000) @(negedge clk);
    check(hold_swaps > swaps, "a group alone in the array was not swapped out early");
    hold_delay = cycle - mark;
    send_target = beats_sent + 2 * LENGTH;
    swaps = hold_swaps;
    returns = hold_returns;
    for (int offset = hold_delay - 12; offset <= hold_delay + 2; offset++) begin
      wait_inverse(inverse_at);
      while (cycle < inverse_at + offset) @(negedge clk);
      send_target = send_target + 2 * LENGTH;
    end
    mark = cycle;
    while (output_groups < groups_sent && cycle - mark < 40000) @(negedge clk);
    check(output_groups == groups_sent, $sformatf("%0d of %0d groups came out of the swap race", output_groups, groups_sent));
    $display("swap race: early swap %0d cycles after the inverse step, %0d early swaps, %0d given up", hold_delay, hold_swaps - swaps, hold_returns - returns);
    check(hold_swaps > swaps && hold_returns > returns, "the swap race did not reach both outcomes of HOLD");

    // MBIST start with a partly loaded group answers SLVERR
    send_target = beats_sent + 20;
    while (beats_sent < send_target) @(negedge clk);
    cycles(10);
    axil_write(12'h070, 32'h1, response);
    check(response == 2'b10, "MBIST start accepted with a partly loaded group");

    // POWER-OFF DRAIN
    // The request comes in the middle of a group, so that group is
    // discarded while the complete ones still leave.
    send_target = beats_sent + 3 * 2 * LENGTH;
    while (beats_sent % (2 * LENGTH) != 2 * LENGTH - 40) @(negedge clk);
    pwr_off_req = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check(!s_axis_tready, "input still ready two cycles after pwr_off_req");
    cycles(2);
    send_target = beats_sent;
    discarded_group = groups_sent;
    mark = beats_sent % (2 * LENGTH);
    read_expect(12'h008, 32'h2, 32'h3);
    read_expect(12'h004, 32'h0, '1);
    while (!pwr_off_ack) @(negedge clk);
    cycles(2);
    check_power_down("drain");
    for (int t = 0; t < 4; t++) begin
      while (load_expected[t].size() > 0 && load_expected[t][$].group == discarded_group) void'(load_expected[t].pop_back());
      check(load_expected[t].size() == 0, $sformatf("tile %0d never took %0d beats of complete groups", t, load_expected[t].size()));
    end
    check(output_groups == groups_sent, $sformatf("%0d groups out of %0d complete ones", output_groups, groups_sent));
    read_expect(12'h008, {16'(mark), 16'h0001}, 32'hFFFF_0007);
    read_expect(12'h064, 32'h2, 32'h2);

    // tile outputs unknown while off
    force u_dut.tile_ul_valid = 4'hF;
    force u_dut.tile_coef_req = 4'hF;
    force u_dut.tile_cmd_done = 4'hF;
    force u_dut.tile_ld_ready = 4'hF;
    force u_dut.tile_ld_full = 4'hF;
    force u_dut.tile_ul_data = '1;
    force u_dut.tile_mbist_done = 4'hF;
    cycles(50);
    check(u_dut.clamp_ul_valid == 0 && u_dut.clamp_coef_req == 0 && u_dut.clamp_cmd_done == 0 && u_dut.clamp_ld_full == 0 && u_dut.clamp_ul_data == 0, "a clamp passed a tile output while off");
    check(!m_axis_tvalid && !s_axis_tready, "a stream port is active while off");
    axil_write(12'h0A4, 32'h123, response);
    check(response == 2'b10, "kernel-table write accepted while off");
    axil_write(12'h070, 32'h2, response);
    check(response == 2'b10, "tile MBIST start accepted while off");
    read_expect(12'h000, 32'h1F90_0100, '1);

    // reset while off
    clamp_open_cycles = 0;
    reset_pulse(5, 2.0);
    cycles(30);
    check(clamp_open_cycles == 0, "clamps opened during a reset with the array off");
    check(pwr_off_ack, "pwr_off_ack fell after a reset with pwr_off_req high");
    release u_dut.tile_ul_valid;
    release u_dut.tile_coef_req;
    release u_dut.tile_cmd_done;
    release u_dut.tile_ld_ready;
    release u_dut.tile_ld_full;
    release u_dut.tile_ul_data;
    release u_dut.tile_mbist_done;

    // power-up
    pwr_off_req = 1'b0;
    check_power_up("after drain");
    read_expect(12'h004, 32'h0, '1);
    read_expect(12'h064, 32'h10, 32'h10);
    check(kernel_in_interp == 0, "a kernel-table write reached a tile during interpolation");

    // kernel-table writes around an interpolation step
    write_ok(12'h00C, 32'(LENGTH_CODE));
    write_ok(12'h010, 32'h1);
    write_ok(12'h020, 32'h0000_0003);
    write_ok(12'h0A0, 32'h0000_0105);
    for (int k = 0; k < 10; k++) write_ok(12'h0A4, 32'(k));
    write_ok(12'h004, 32'h1);
    groups_sent = 0;
    beats_sent = 0;
    output_groups = 0;
    output_beats = 0;
    discarded_group = -1;
    for (int t = 0; t < 4; t++) load_expected[t].delete();
    send_target = 2 * 2 * LENGTH;
    while (output_groups < 1) begin
      @(negedge clk);
      if (u_dut.u_sequencer.interp_running) begin
        for (int k = 0; k < 3; k++) write_ok(12'h0A4, 32'(k));
      end
    end
    mark = cycle;
    while (output_groups < 2 && cycle - mark < 40000) @(negedge clk);
    check(output_groups == 2, "interpolation groups did not come out");
    check(kernel_in_interp == 0, "a kernel-table write reached a tile during interpolation");
    check(kernel_writes_seen >= 10, "kernel-table writes never reached the tiles");

    // rst_n in mid-traffic with an AXI4-Lite write accepted but not answered
    send_target = beats_sent + 1000;
    cycles(100);
    @(negedge axil_aclk);
    s_axil_awaddr = 12'h060;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h1;
    s_axil_wvalid = 1'b1;
    while (!(s_axil_awready && s_axil_wready)) @(negedge axil_aclk);
    @(negedge axil_aclk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    reset_pulse(6, 3.3);
    send_target = 0;
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) @(negedge axil_aclk);
    check(s_axil_bresp == 2'b00, "write caught by rst_n did not complete with OKAY");
    @(negedge axil_aclk);
    s_axil_bready = 1'b0;
    read_expect(12'h000, 32'h1F90_0100, '1);
    read_expect(12'h004, 32'h0, '1);
    read_expect(12'h00C, 32'h2, '1);
    check_power_up("after mid-traffic reset");

    // SUMMARY
    check(shortest_high >= PERIOD - 0.01, $sformatf("axil_aclk high phase of %0.3f ns", shortest_high));
    check(shortest_low >= PERIOD - 0.01, $sformatf("axil_aclk low phase of %0.3f ns", shortest_low));
    for (int t = 0; t < 4; t++) begin
      verify(BROADCAST, latency_shortest[t] == 5 && latency_longest[t] == 5, $sformatf("tile %0d broadcast latency from %0d to %0d cycles", t, latency_shortest[t], latency_longest[t]));
    end
    check(coef_requests > 0 && latency_probes > 0, "no coefficient request seen");
    $display("broadcast latency %0d to %0d cycles at tile 0, %0d coefficient requests checked", latency_shortest[0], latency_longest[0], coef_requests);

    // every assertion must have had something to judge
    for (int field = 0; field < 5; field++) begin
      check(config_changes[field] > 0, $sformatf("%s never changed, so its copy was never checked after a write", config_field[field]));
    end
    check(config_edges > 0 && line_len_cycles > 0 && done_pulses > 0, "a copy or done check never ran");
    check(credit_highest == DEPTH, $sformatf("the credits reached %0d, never the queue depth of %0d", credit_highest, DEPTH));
    for (int id = 0; id < ASSERTIONS; id++) check(assertion_checks[id] > 0, $sformatf("assertion %s never ran", assertion_name[id]));
    finish_run();
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    errors++;
    finish_run();
  end

endmodule
