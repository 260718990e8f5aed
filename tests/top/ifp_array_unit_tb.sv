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

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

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
    if ($fell(u_dut.core_rst_n)) core_reset_fall = cycle;
    if ($rose(u_dut.core_rst_n)) core_reset_rise = cycle;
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

  // COEFFICIENT BROADCAST CHECK
  // Each request of tile 0 takes the next word of the order that the step
  // defines, and that word must be on coef_data of every tile five cycles on.
  int          coef_expected [$];
  int          coef_due [$];
  int          coef_word [$];
  int          coef_requests = 0;
  int          coef_latency = -1;
  int          latency_probe = -1;
  int          latency_word = 0;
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
        end
      end
    end
    if (latency_probe >= 0 && cycle > latency_probe && cycle <= latency_probe + 8) begin
      if (u_dut.coef_data[0] == table_word(latency_word) && (coef_latency < 0 || cycle - latency_probe < coef_latency)) begin
        coef_latency = cycle - latency_probe;
        latency_probe = -1;
      end
    end
    while (coef_due.size() > 0 && coef_due[0] == cycle) begin
      void'(coef_due.pop_front());
      for (int t = 0; t < 4; t++) begin
        check(u_dut.coef_data[t] == table_word(coef_word[0]), $sformatf("tile %0d coef_data 0x%016h, expected word %0d", t, u_dut.coef_data[t], coef_word[0]));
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
    check(u_dut.core_rst_n, "core reset asserted too early");
    @(negedge clk);
    @(negedge clk);
    check(!axil_aclk, "axil_aclk not stopped low two edges after rst_n was sampled");
    check(u_dut.core_rst_n, "core reset asserted before the divider stopped");
    check(!s_axis_tready && !m_axis_tvalid, "a stream port is still active as the core reset comes");
    @(negedge clk);
    check(!u_dut.core_rst_n, "core reset not asserted on the edge after the divider stopped");
    repeat (low_cycles) begin
      @(negedge clk);
      check(!axil_aclk, "axil_aclk ran during the core reset");
      check(!s_axis_tready && !m_axis_tvalid, "a stream port is active in reset");
    end
    #(phase);
    rst_n = 1'b1;
    while (!u_dut.core_rst_n) begin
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

  // TESTS
  logic [31:0] data;
  logic [1:0]  response;
  int          mark;

  initial begin
    // reset and power-up from cold
    pwr_off_req = 1'b0;
    rst_n = 1'b0;
    cycles(20);
    rst_n = 1'b1;
    while (!u_dut.core_rst_n) @(negedge clk);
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
    write_ok(12'h004, 32'h1);
    send_target = 5 * 2 * LENGTH;
    mark = cycle;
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
    check(coef_latency == 5, $sformatf("broadcast latency %0d cycles", coef_latency));
    check(coef_requests > 0, "no coefficient request seen");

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
    $display("broadcast latency %0d cycles, %0d coefficient requests checked", coef_latency, coef_requests);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $finish;
  end

endmodule
