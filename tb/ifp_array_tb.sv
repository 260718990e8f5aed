// Self-checking top-level testbench of the image-formation array.
module ifp_array_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_LINE_LEN       = 12'h00C;
  localparam logic [11:0] ADDR_PROG_LEN       = 12'h010;
  localparam logic [11:0] ADDR_GROUPS         = 12'h014;
  localparam logic [11:0] ADDR_STEP0          = 12'h020;
  localparam logic [11:0] ADDR_INTERP_OFFSET0 = 12'h040;
  localparam logic [11:0] ADDR_INTERP_STEP0   = 12'h050;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h060;
  localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h064;
  localparam logic [11:0] ADDR_MBIST_CTRL     = 12'h070;
  localparam logic [11:0] ADDR_MBIST_STATUS   = 12'h074;
  localparam logic [11:0] ADDR_COEF_ADDR      = 12'h080;
  localparam logic [11:0] ADDR_COEF_WLO       = 12'h084;
  localparam logic [11:0] ADDR_COEF_WHI       = 12'h088;
  localparam logic [11:0] ADDR_COEF_RLO       = 12'h08C;
  localparam logic [11:0] ADDR_COEF_RHI       = 12'h090;
  localparam logic [11:0] ADDR_KT_ADDR        = 12'h0A0;
  localparam logic [11:0] ADDR_KT_DATA        = 12'h0A4;

  localparam logic [31:0] ID_VALUE = 32'h1F90_0100;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam logic [31:0] STATUS_OFF       = 32'h0000_0001;
  localparam logic [31:0] STATUS_DRAIN     = 32'h0000_0002;
  localparam logic [31:0] STATUS_BUSY      = 32'h0000_0004;
  localparam logic [31:0] STATUS_TLAST_ERR = 32'h0000_0008;

  localparam int OP_FORWARD = 0;
  localparam int OP_INVERSE = 1;
  localparam int OP_INTERPOLATION = 3;

  // SIZES AND LIMITS
  localparam int MAX_WRITES       = 8192;
  localparam int MAX_BEATS        = 16384;
  localparam int MAX_GROUPS       = 64;
  localparam int WINDOW_CYCLES    = 8192;
  localparam int AXIL_TIMEOUT     = 20000;      // axil_aclk cycles, longer than a held kernel-table write
  localparam int WATCHDOG_CYCLES  = 300000;     // for each test of a run
  localparam int NEVER            = 32'h7FFF_FFFF;

  // March C- over 512 words takes ten accesses a word at one a cycle, on port A and then port B
  localparam int MARCH_CYCLES     = 2 * 10 * 512;
  localparam int MBIST_LATENCY    = 32;         // start and done paths through the register file and sequencer

  // An interpolation output takes 16 real multiplies, so at least four multipliers give one every four cycles
  localparam int INTERP_OUTPUT_CYCLES = 4;
  localparam int INTERP_DRAIN         = 40;     // pipeline, command and done registers of one step

  // SETTINGS
  string       run_tests = "workload";
  string       test_name = "workload";
  longint      test_start = 0;
  int          watchdog_cycles = WATCHDOG_CYCLES;
  int unsigned seed = 1;
  real         period_ns = 8.695;
  real         drive_ns = 2.0;

  // CLOCK
  logic    clk = 1'b0;
  longint  cycle = 0;
  realtime edge_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    drive_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      edge_ns = $realtime;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic        rst_n = 1'b0;
  logic        pwr_off_req = 1'b0;
  wire         pwr_off_ack;

  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [7:0]  s_axis_tuser = '0;

  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire         m_axis_tlast;
  wire  [15:0] m_axis_tuser;

  wire         axil_aclk;
  logic        s_axil_aresetn = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0]  s_axil_awprot = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = 4'hF;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0]  s_axil_arprot = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  wire         s_axil_irq;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  ifp_array dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pwr_off_req    (pwr_off_req),
    .pwr_off_ack    (pwr_off_ack),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .axil_aclk      (axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_irq     (s_axil_irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PROTOCOL MONITORS
  logic stream_rules_on = 1'b0;
  logic clock_rules_on = 1'b1;
  int   output_rule_failures;
  int   clock_rule_failures;

  ifp_axis_monitor #(
    .DATA_WIDTH (64),
    .USER_WIDTH (16),
    .NAME       ("m_axis")
  ) u_output_monitor (
    .clk      (clk),
    .check    (stream_rules_on),
    .valid    (m_axis_tvalid),
    .ready    (m_axis_tready),
    .data     (m_axis_tdata),
    .user     (m_axis_tuser),
    .last     (m_axis_tlast),
    .failures (output_rule_failures)
  );

  ifp_clock_monitor #(
    .NAME ("axil_aclk")
  ) u_clock_monitor (
    .clk      (clk),
    .check    (clock_rules_on),
    .divided  (axil_aclk),
    .failures (clock_rule_failures)
  );

  // FAILURE REPORTING
  int failures = 0;

  task automatic fail(string message);
    failures = failures + 1;
    if (failures <= 25)
      $display("ERROR %s: %s (cycle %0d, %0.1f ns)", test_name, message, cycle, $realtime);
  endtask

  task automatic finish_run();
    int total;
    total = failures + output_rule_failures + clock_rule_failures;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    $finish;
  endtask

  function automatic int unsigned next_random(int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // VECTORS
  logic [31:0] case_meta [0:7];
  logic [47:0] case_writes [0:MAX_WRITES-1];
  logic [75:0] case_inputs [0:MAX_BEATS-1];
  logic [83:0] case_outputs [0:MAX_BEATS-1];
  logic [83:0] model_outputs [0:8191];

  string case_name = "";
  int    case_write_count = 0;
  int    case_groups = 1;
  int    case_length = 64;
  int    group_beats = 128;

  // Register values after the case's writes, for the checks that need them
  logic [31:0] step_shadow [0:7];
  int          program_length = 2;
  int          line_code = 2;
  logic [25:0] offset_shadow [0:3];
  logic [15:0] excess_shadow [0:3];
  logic [11:0] kernel_shadow [0:3][0:63];
  logic [63:0] twiddle_shadow [0:511];
  logic [63:0] reference_shadow [0:511];

  task automatic load_case(string name);
    string folder;
    int    in_beats;
    int    out_beats;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 8; i++)
      case_meta[i] = '0;
    $readmemh({folder, "meta.hex"}, case_meta);
    case_write_count = int'(case_meta[0]);
    in_beats = int'(case_meta[1]);
    out_beats = int'(case_meta[2]);
    case_length = int'(case_meta[3]);
    case_groups = int'(case_meta[4]);
    group_beats = 2 * case_length;
    if (!(case_length inside {64, 256, 1024}) || case_groups < 1 || in_beats != case_groups * group_beats
        || out_beats != in_beats || in_beats > MAX_BEATS || case_write_count < 1 || case_write_count > MAX_WRITES) begin
      fail($sformatf("case %s: meta.hex is not usable (%0d writes, %0d in, %0d out, L %0d, %0d groups)",
                     name, case_write_count, in_beats, out_beats, case_length, case_groups));
      finish_run();
    end
    $readmemh({folder, "regs.hex"}, case_writes, 0, case_write_count - 1);
    $readmemh({folder, "in.hex"}, case_inputs, 0, in_beats - 1);
    $readmemh({folder, "out.hex"}, case_outputs, 0, out_beats - 1);
    shadow_case_writes();
    $display("case %s: L %0d, %0d groups, %0d register writes, program of %0d steps",
             name, case_length, case_groups, case_write_count, program_length);
  endtask

  task automatic shadow_case_writes();
    logic [9:0]  coef_address;
    logic [31:0] coef_low;
    logic [9:0]  kernel_address;
    logic [11:0] address;
    logic [31:0] data;
    coef_address = '0;
    coef_low = '0;
    kernel_address = '0;
    for (int k = 0; k < 8; k++)
      step_shadow[k] = '0;
    step_shadow[0] = 32'h0000_0010;
    step_shadow[1] = 32'h0000_0001;
    program_length = 2;
    line_code = 2;
    for (int t = 0; t < 4; t++) begin
      offset_shadow[t] = '0;
      excess_shadow[t] = '0;
      for (int e = 0; e < 64; e++)
        kernel_shadow[t][e] = '0;
    end
    for (int i = 0; i < case_write_count; i++) begin
      address = case_writes[i][43:32];
      data = case_writes[i][31:0];
      if (address == ADDR_LINE_LEN)
        line_code = (data[1:0] == 2'd3) ? 2 : int'(data[1:0]);
      else if (address == ADDR_PROG_LEN)
        program_length = (data[3:0] == 4'd0) ? 1 : (data[3:0] > 4'd8) ? 8 : int'(data[3:0]);
      else if (address >= ADDR_STEP0 && address < ADDR_STEP0 + 12'h020)
        step_shadow[(address - ADDR_STEP0) >> 2] = data;
      else if (address >= ADDR_INTERP_OFFSET0 && address < ADDR_INTERP_OFFSET0 + 12'h010)
        offset_shadow[(address - ADDR_INTERP_OFFSET0) >> 2] = data[25:0];
      else if (address >= ADDR_INTERP_STEP0 && address < ADDR_INTERP_STEP0 + 12'h010)
        excess_shadow[(address - ADDR_INTERP_STEP0) >> 2] = data[15:0];
      else if (address == ADDR_COEF_ADDR)
        coef_address = data[9:0];
      else if (address == ADDR_COEF_WLO)
        coef_low = data;
      else if (address == ADDR_COEF_WHI) begin
        if (coef_address[9])
          reference_shadow[coef_address[8:0]] = {data, coef_low};
        else
          twiddle_shadow[coef_address[8:0]] = {data, coef_low};
        coef_address[8:0] = coef_address[8:0] + 9'd1;
      end
      else if (address == ADDR_KT_ADDR)
        kernel_address = data[9:0];
      else if (address == ADDR_KT_DATA)
        kernel_shadow[kernel_address[9:8]][kernel_address[5:0]] = data[11:0];
    end
    if ((64 << (2 * line_code)) != case_length)
      fail($sformatf("case %s: LINE_LEN code %0d does not match L %0d", case_name, line_code, case_length));
  endtask

  function automatic int find_step(int operation);
    for (int k = 0; k < program_length; k++)
      if (int'(step_shadow[k][1:0]) == operation)
        return k;
    return -1;
  endfunction

  // CYCLE LOOP
  // One process samples the outputs, judges the transfers at each rising edge of clk and drives the inputs a
  // quarter period after it. Handshakes on the AXI4-Lite port are judged at the rising edges of axil_aclk.
  event clk_tick;
  event axil_tick;

  // input stream
  logic        source_enable = 1'b0;
  int          source_sent = 0;
  int          source_limit = 0;
  int          source_hold = 0;
  int          source_gap_percent = 0;
  int          source_tlast_error = -1;
  int unsigned source_random = 1;
  int          input_stall [0:MAX_GROUPS-1];
  int          input_stall_runs [0:MAX_GROUPS-1];
  logic        input_stalled = 1'b0;
  longint      source_offer_cycle = -1;
  longint      source_take_cycle = -1;
  longint      source_last_cycle = -1;

  // output stream
  logic        sink_enable = 1'b0;
  int          sink_received = 0;
  int          sink_limit = 0;
  int          sink_hold = NEVER;
  int          sink_ready_percent = 100;
  int          sink_pause = 0;
  int          sink_pause_percent = 0;
  int unsigned sink_random = 1;
  int          sink_mismatches = 0;
  int          model_from_group = NEVER;
  longint      group_last_cycle [0:MAX_GROUPS-1];
  int          output_stall [0:MAX_GROUPS-1];
  logic        sink_capture = 1'b0;
  logic [80:0] captured_beats [0:MAX_BEATS-1];

  // pre-edge view of the ports
  logic        input_fire = 1'b0;
  logic        output_fire = 1'b0;
  logic        seen_input_ready = 1'b0;
  logic        seen_output_valid = 1'b0;
  logic [63:0] seen_output_data = '0;
  logic [15:0] seen_output_user = '0;
  logic        seen_output_last = 1'b0;
  logic        seen_ack = 1'b0;

  // expectations set by the tests
  logic        input_closed = 1'b0;
  logic        output_closed = 1'b0;
  logic        ack_held_high = 1'b0;
  logic        ack_held_low = 1'b0;

  // core reset as seen from rst_n
  int          reset_low_edges = 0;
  int          reset_high_edges = 100;
  int          last_reset_edges = 0;
  logic        restart_pending = 1'b0;
  int          restart_edges = 0;
  int          last_restart_edges = 0;

  // power window recording
  logic        window_record = 1'b0;
  longint      window_base = 0;
  realtime     window_base_ns = 0.0;
  logic        window_input [0:WINDOW_CYCLES-1];
  logic        window_output [0:WINDOW_CYCLES-1];

  // AXI4-Lite view before the last rising edge of axil_aclk
  logic        seen_aclk = 1'b0;
  logic        seen_awready = 1'b0;
  logic        seen_wready = 1'b0;
  logic        seen_bvalid = 1'b0;
  logic [1:0]  seen_bresp = '0;
  logic        seen_arready = 1'b0;
  logic        seen_rvalid = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic [1:0]  seen_rresp = '0;
  logic        seen_irq = 1'b0;
  logic        aw_fire = 1'b0;
  logic        w_fire = 1'b0;
  logic        b_fire = 1'b0;
  logic        ar_fire = 1'b0;
  logic        r_fire = 1'b0;
  longint      axil_ticks = 0;
  realtime     axil_tick_ns = -1.0;
  int          aw_count = 0;
  int          w_count = 0;
  int          b_count = 0;
  int          ar_count = 0;
  int          r_count = 0;
  int          aresetn_low_ticks = 0;
  logic        axil_started = 1'b0;
  logic        b_waiting = 1'b0;
  logic [1:0]  b_waiting_resp = '0;
  logic        r_waiting = 1'b0;
  logic [33:0] r_waiting_value = '0;

  always begin
    // Nothing in the design changes between the falling edge and the next rising edge, so a sample at the falling
    // edge is what the design's registers see at the rising edge, whatever order the simulator runs them in.
    @(negedge clk);

    // SAMPLE
    seen_input_ready = s_axis_tready;
    seen_output_valid = m_axis_tvalid;
    seen_output_data = m_axis_tdata;
    seen_output_user = m_axis_tuser;
    seen_output_last = m_axis_tlast;
    seen_ack = pwr_off_ack;
    seen_aclk = axil_aclk;
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_bvalid = s_axil_bvalid;
    seen_bresp = s_axil_bresp;
    seen_arready = s_axil_arready;
    seen_rvalid = s_axil_rvalid;
    seen_rdata = s_axil_rdata;
    seen_rresp = s_axil_rresp;
    seen_irq = s_axil_irq;

    @(posedge clk);

    // JUDGE THE EDGE
    input_fire = s_axis_tvalid && seen_input_ready;
    output_fire = seen_output_valid && m_axis_tready;
    track_core_reset();
    check_port_rules();
    account_input();
    account_output();
    if (window_record && cycle - window_base < WINDOW_CYCLES) begin
      window_input[cycle - window_base] = input_fire;
      window_output[cycle - window_base] = output_fire;
    end

    #(drive_ns);

    // DRIVE
    check_divided_clock();
    if (!seen_aclk && axil_aclk)
      account_axil();
    drive_source();
    drive_sink();
    -> clk_tick;
    if (!seen_aclk && axil_aclk) begin
      axil_ticks = axil_ticks + 1;
      axil_tick_ns = $realtime;
      -> axil_tick;
    end
  end

  // RESET AND PORT RULES
  task automatic track_core_reset();
    if (!rst_n) begin
      reset_low_edges = reset_low_edges + 1;
      reset_high_edges = 0;
    end
    else begin
      if (reset_low_edges > 0) begin
        last_reset_edges = reset_low_edges;
        restart_pending = reset_low_edges >= 3;
        restart_edges = 0;
      end
      reset_low_edges = 0;
      reset_high_edges = reset_high_edges + 1;
    end
    stream_rules_on = rst_n && reset_high_edges > 4;
  endtask

  // Two edges after rst_n is sampled low the AXI4-Lite clock stops, and one edge later the core is in reset, so
  // from the fifth edge on the outputs must show it. They keep showing it for the two edges of the synchronizer.
  function automatic logic core_in_reset();
    return reset_low_edges >= 5 || (reset_low_edges == 0 && reset_high_edges <= 2 && last_reset_edges >= 5);
  endfunction

  task automatic check_port_rules();
    if (core_in_reset()) begin
      if (seen_input_ready)
        fail("s_axis_tready is 1 while the core is in reset");
      if (seen_output_valid)
        fail("m_axis_tvalid is 1 while the core is in reset");
      if (!seen_ack)
        fail("pwr_off_ack is 0 while the core is in reset");
    end
    if (input_closed && seen_input_ready)
      fail("s_axis_tready is 1 while the input must be closed");
    if (output_closed && seen_output_valid)
      fail("m_axis_tvalid is 1 while the output must be silent");
    if (ack_held_high && !seen_ack)
      fail("pwr_off_ack fell while the array must stay off");
    if (ack_held_low && seen_ack)
      fail("pwr_off_ack rose while the array must stay on");
  endtask

  task automatic check_divided_clock();
    if (reset_low_edges >= 3 && axil_aclk)
      fail($sformatf("axil_aclk is high %0d edges after rst_n was sampled low", reset_low_edges));
    if (restart_pending) begin
      restart_edges = restart_edges + 1;
      if (!seen_aclk && axil_aclk) begin
        restart_pending = 1'b0;
        last_restart_edges = restart_edges;
      end
      else if (restart_edges > 8) begin
        restart_pending = 1'b0;
        fail("axil_aclk did not restart within 8 edges of the rst_n release");
      end
    end
  endtask

  // STREAM SOURCE
  task automatic account_input();
    int group;
    group = source_sent / group_beats;
    if (s_axis_tvalid && !seen_input_ready && source_sent % group_beats != 0 && group < MAX_GROUPS) begin
      input_stall[group] = input_stall[group] + 1;
      if (!input_stalled)
        input_stall_runs[group] = input_stall_runs[group] + 1;
      input_stalled = 1'b1;
    end
    else
      input_stalled = 1'b0;
    if (s_axis_tvalid && source_offer_cycle < 0)
      source_offer_cycle = cycle;
    if (input_fire && source_sent == 0)
      source_take_cycle = cycle;
    if (input_fire)
      source_last_cycle = cycle;
    if (input_fire)
      source_sent = source_sent + 1;
  endtask

  task automatic drive_source();
    logic [75:0] beat;
    if (!source_enable)
      s_axis_tvalid = 1'b0;
    else if (s_axis_tvalid && !input_fire)
      s_axis_tvalid = 1'b1;
    else if (source_sent < source_limit && source_sent < source_hold) begin
      source_random = next_random(source_random);
      if (source_random % 100 < source_gap_percent)
        s_axis_tvalid = 1'b0;
      else begin
        beat = case_inputs[source_sent % (case_groups * group_beats)];
        s_axis_tdata = beat[63:0];
        s_axis_tuser = beat[71:64];
        s_axis_tlast = beat[72] ^ (source_sent == source_tlast_error);
        s_axis_tvalid = 1'b1;
      end
    end
    else
      s_axis_tvalid = 1'b0;
  endtask

  // STREAM SINK
  function automatic logic [83:0] expected_beat(int index);
    int group;
    int beat;
    group = index / group_beats;
    beat = index % group_beats;
    if (group >= model_from_group)
      return model_outputs[(group - model_from_group) * group_beats + beat];
    return case_outputs[(group % case_groups) * group_beats + beat];
  endfunction

  task automatic account_output();
    logic [83:0] expected;
    int          group;
    int          beat;
    group = sink_received / group_beats;
    beat = sink_received % group_beats;
    if (m_axis_tready && !seen_output_valid && beat != 0 && group < MAX_GROUPS)
      output_stall[group] = output_stall[group] + 1;
    if (!output_fire)
      return;
    if (!sink_enable || sink_received >= sink_limit) begin
      fail($sformatf("output beat %0d beyond the %0d expected (tdata %h)", sink_received, sink_limit, seen_output_data));
      sink_received = sink_received + 1;
      return;
    end
    if (sink_capture)
      captured_beats[sink_received] = {seen_output_last, seen_output_user, seen_output_data};
    expected = expected_beat(sink_received);
    if (!sink_capture && {seen_output_last, seen_output_user, seen_output_data} != expected[80:0]) begin
      sink_mismatches = sink_mismatches + 1;
      if (sink_mismatches <= 8)
        fail($sformatf("group %0d beat %0d (sample %0d, lines %0d and %0d): expected tlast %b tuser %h tdata %h, seen %b %h %h",
                       group, beat, beat / 2, 2 * (beat % 2), 2 * (beat % 2) + 1, expected[80], expected[79:64],
                       expected[63:0], seen_output_last, seen_output_user, seen_output_data));
      else
        failures = failures + 1;
    end
    if (group < MAX_GROUPS && beat == group_beats - 1)
      group_last_cycle[group] = cycle;
    sink_received = sink_received + 1;
  endtask

  task automatic drive_sink();
    if (!sink_enable || sink_received >= sink_hold) begin
      m_axis_tready = 1'b0;
      return;
    end
    sink_random = next_random(sink_random);
    if (sink_pause > 0) begin
      sink_pause = sink_pause - 1;
      m_axis_tready = 1'b0;
    end
    else if (sink_random % 1000 < 10 * sink_pause_percent) begin
      sink_pause = int'((sink_random >> 12) % 64);
      m_axis_tready = 1'b0;
    end
    else
      m_axis_tready = (sink_random >> 20) % 100 < sink_ready_percent;
  endtask

  task automatic start_stream(int groups);
    s_axis_tvalid = 1'b0;
    source_sent = 0;
    sink_received = 0;
    sink_mismatches = 0;
    source_offer_cycle = -1;
    source_take_cycle = -1;
    source_last_cycle = -1;
    source_limit = groups * group_beats;
    source_hold = source_limit;
    sink_limit = groups * group_beats;
    sink_hold = NEVER;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      input_stall[g] = 0;
      input_stall_runs[g] = 0;
      output_stall[g] = 0;
      group_last_cycle[g] = 0;
    end
    source_enable = 1'b1;
    sink_enable = 1'b1;
  endtask

  task automatic stop_stream();
    source_enable = 1'b0;
    sink_enable = 1'b0;
    source_gap_percent = 0;
    source_tlast_error = -1;
    sink_ready_percent = 100;
    sink_pause_percent = 0;
    sink_capture = 1'b0;
    model_from_group = NEVER;
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(clk_tick);
  endtask

  // Waits for every expected beat, then a while longer to catch any beat too many
  task automatic finish_stream(int timeout_cycles);
    int waited;
    waited = 0;
    while (sink_received < sink_limit && waited < timeout_cycles) begin
      @(clk_tick);
      waited = waited + 1;
    end
    if (sink_received < sink_limit)
      fail($sformatf("case %s: %0d of %0d output beats after %0d cycles (%0d of %0d input beats taken)",
                     case_name, sink_received, sink_limit, waited, source_sent, source_limit));
    wait_cycles(64);
    if (source_sent != source_limit)
      fail($sformatf("case %s: %0d of %0d input beats taken", case_name, source_sent, source_limit));
    stop_stream();
  endtask

  // AXI4-LITE PORT RULES
  task automatic account_axil();
    logic in_reset;
    in_reset = aresetn_low_ticks >= 1;
    aw_fire = s_axil_awvalid && seen_awready;
    w_fire = s_axil_wvalid && seen_wready;
    b_fire = s_axil_bready && seen_bvalid;
    ar_fire = s_axil_arvalid && seen_arready;
    r_fire = s_axil_rready && seen_rvalid;

    if (in_reset) begin
      if (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid)
        fail($sformatf("AXI4-Lite ready or valid while s_axil_aresetn is low (aw %b w %b ar %b b %b r %b)",
                       seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid));
    end
    else if (axil_started) begin
      if (seen_bvalid && b_count >= aw_count)
        fail("write response without an accepted write address");
      if (seen_bvalid && b_count >= w_count)
        fail("write response without accepted write data");
      if (seen_rvalid && r_count >= ar_count)
        fail("read response without an accepted read address");
      if (b_waiting && !(seen_bvalid && seen_bresp == b_waiting_resp))
        fail("write response withdrawn or changed before it was taken");
      if (r_waiting && !(seen_rvalid && {seen_rresp, seen_rdata} == r_waiting_value))
        fail("read response withdrawn or changed before it was taken");
    end

    aw_count = aw_count + int'(aw_fire);
    w_count = w_count + int'(w_fire);
    b_count = b_count + int'(b_fire);
    ar_count = ar_count + int'(ar_fire);
    r_count = r_count + int'(r_fire);
    b_waiting = seen_bvalid && !s_axil_bready;
    b_waiting_resp = seen_bresp;
    r_waiting = seen_rvalid && !s_axil_rready;
    r_waiting_value = {seen_rresp, seen_rdata};

    // the design sampled s_axil_aresetn at this edge
    if (!s_axil_aresetn) begin
      aresetn_low_ticks = aresetn_low_ticks + 1;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end
    else begin
      axil_started = axil_started || aresetn_low_ticks > 0;
      aresetn_low_ticks = 0;
    end
  endtask

  // AXI4-LITE MASTER
  logic [3:0]  write_strobe = 4'hF;
  logic [2:0]  access_prot = 3'd0;
  longint      last_aw_tick = 0;
  longint      last_w_tick = 0;
  longint      last_ar_tick = 0;
  longint      last_aw_cycle = 0;
  longint      last_w_cycle = 0;
  longint      last_b_cycle = 0;
  longint      last_ar_cycle = 0;
  longint      last_r_cycle = 0;

  task automatic axil_align();
    if (axil_tick_ns != $realtime)
      @(axil_tick);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                            input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
    int   ticks;
    int   held;
    logic address_done;
    logic data_done;
    axil_align();
    ticks = 0;
    held = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    response = 2'b11;
    s_axil_awaddr = address;
    s_axil_awprot = access_prot;
    s_axil_wdata = data;
    s_axil_wstrb = write_strobe;
    s_axil_awvalid = address_delay == 0;
    s_axil_wvalid = data_delay == 0;
    s_axil_bready = response_delay == 0;
    while (!(address_done && data_done)) begin
      @(axil_tick);
      ticks = ticks + 1;
      if (aw_fire) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
        last_aw_tick = axil_ticks;
        last_aw_cycle = cycle;
      end
      if (w_fire) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
        last_w_tick = axil_ticks;
        last_w_cycle = cycle;
      end
      if (!address_done && ticks >= address_delay)
        s_axil_awvalid = 1'b1;
      if (!data_done && ticks >= data_delay)
        s_axil_wvalid = 1'b1;
      if (ticks > AXIL_TIMEOUT) begin
        fail($sformatf("write of %h to %h not accepted (address %b, data %b)", data, address, address_done, data_done));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    ticks = 0;
    while (!b_fire || ticks == 0) begin
      @(axil_tick);
      ticks = ticks + 1;
      if (b_fire)
        break;
      if (seen_bvalid && !s_axil_bready) begin
        held = held + 1;
        s_axil_bready = held >= response_delay;
      end
      if (ticks > AXIL_TIMEOUT) begin
        fail($sformatf("no write response for %h", address));
        return;
      end
    end
    response = seen_bresp;
    last_b_cycle = cycle;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           input int response_delay = 0);
    int ticks;
    int held;
    axil_align();
    ticks = 0;
    held = 0;
    data = '0;
    response = 2'b11;
    s_axil_araddr = address;
    s_axil_arprot = access_prot;
    s_axil_arvalid = 1'b1;
    s_axil_rready = response_delay == 0;
    while (s_axil_arvalid) begin
      @(axil_tick);
      ticks = ticks + 1;
      if (ar_fire) begin
        s_axil_arvalid = 1'b0;
        last_ar_tick = axil_ticks;
        last_ar_cycle = cycle;
      end
      else if (ticks > AXIL_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    ticks = 0;
    while (!r_fire || ticks == 0) begin
      @(axil_tick);
      ticks = ticks + 1;
      if (r_fire)
        break;
      if (seen_rvalid && !s_axil_rready) begin
        held = held + 1;
        s_axil_rready = held >= response_delay;
      end
      if (ticks > AXIL_TIMEOUT) begin
        fail($sformatf("no read response for %h", address));
        return;
      end
    end
    data = seen_rdata;
    response = seen_rresp;
    last_r_cycle = cycle;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    axil_write(address, data, response);
    if (response != expected_response)
      fail($sformatf("write of %h to %h ended with response %0d, expected %0d", data, address, response, expected_response));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %h ended with response %0d", address, response));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                                 string what = "");
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h %s: read %h, expected %h under mask %h", address, what, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  function automatic int status_step(logic [31:0] status);
    return int'(status[6:4]);
  endfunction

  // Polls STATUS until the given step runs, and returns the cycle of the response that showed it
  task automatic wait_for_step(int step, int timeout_cycles, output longint seen_cycle);
    logic [31:0] status;
    longint      start;
    start = cycle;
    seen_cycle = 0;
    forever begin
      read_status(status);
      if ((status & STATUS_BUSY) != 0 && status_step(status) == step) begin
        seen_cycle = last_r_cycle;
        return;
      end
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("step %0d did not start within %0d cycles (STATUS %h)", step, timeout_cycles, status));
        return;
      end
    end
  endtask

  // Polls STATUS while the given step runs, and returns the read-address cycle of the last read that showed it
  task automatic wait_for_step_end(int step, int timeout_cycles, output longint last_running_cycle);
    logic [31:0] status;
    longint      start;
    start = cycle;
    last_running_cycle = 0;
    forever begin
      read_status(status);
      if (!((status & STATUS_BUSY) != 0 && status_step(status) == step))
        return;
      last_running_cycle = last_ar_cycle;
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("step %0d still runs after %0d cycles", step, timeout_cycles));
        return;
      end
    end
  endtask

  task automatic wait_until_idle(int timeout_cycles);
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      read_status(status);
      if ((status & (STATUS_BUSY | STATUS_DRAIN)) == 0)
        return;
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("array still busy after %0d cycles (STATUS %h)", timeout_cycles, status));
        return;
      end
    end
  endtask

  // COMMON SEQUENCES
  task automatic wait_power_on(int timeout_cycles = 200);
    int waited;
    waited = 0;
    while (pwr_off_ack && waited < timeout_cycles) begin
      @(clk_tick);
      waited = waited + 1;
    end
    if (pwr_off_ack)
      fail($sformatf("pwr_off_ack still 1 %0d cycles after pwr_off_req fell", waited));
  endtask

  task automatic reset_array(logic keep_off);
    source_enable = 1'b0;
    sink_enable = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    pwr_off_req = keep_off;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    // s_axil_aresetn is synchronous to axil_aclk, so it is released once that clock runs again
    repeat (2)
      @(axil_tick);
    s_axil_aresetn = 1'b1;
    @(axil_tick);
    if (!keep_off)
      wait_power_on();
  endtask

  task automatic configure_case(logic set_run = 1'b1);
    logic [11:0] address;
    logic [31:0] data;
    for (int i = 0; i < case_write_count; i++) begin
      address = case_writes[i][43:32];
      data = case_writes[i][31:0];
      if (!set_run && i == case_write_count - 1 && address == ADDR_CTRL)
        break;
      write_register(address, data);
    end
  endtask

  // Every case starts from reset, since its register writes assume the reset values. Groups beyond those of the
  // case repeat them, and a count of 0 runs the case's own groups.
  task automatic run_case(string name, int groups);
    load_case(name);
    if (groups == 0)
      groups = case_groups;
    reset_array(1'b0);
    configure_case();
    start_stream(groups);
    finish_stream(groups * group_cycles_estimate() + 4000);
    wait_until_idle(1000);
    expect_register(ADDR_GROUPS, groups);
  endtask

  // A generous bound on one group for the time-outs, with every step under five cycles a sample at any MULTS
  function automatic int group_cycles_estimate();
    return program_length * (5 * case_length + 500) + 2 * group_beats + 2000;
  endfunction

  // INTERPOLATION MODEL
  // A case group below 0 takes its input from pass_line, the output of an earlier pass
  logic [31:0] pass_line [0:3][0:1023];

  function automatic logic [15:0] saturate16(longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [31:0] input_sample(int case_group, int line, int index);
    logic [75:0] beat;
    beat = case_inputs[case_group * group_beats + 4 * (index / 2) + line];
    return (index % 2 == 1) ? beat[63:32] : beat[31:0];
  endfunction

  function automatic logic [31:0] interpolate(int case_group, int line, int index, logic [25:0] offset,
                                              logic [15:0] excess, int tile_entry, logic [11:0] entry_value);
    longint position;
    longint base;
    int     phase;
    longint sum_i;
    longint sum_q;
    longint coefficient;
    logic [31:0] sample;
    position = longint'(offset) + longint'(index) * (64'd65536 + longint'(excess));
    base = position >>> 16;
    phase = int'((position >>> 13) & 7);
    sum_i = 0;
    sum_q = 0;
    for (int t = 0; t < 8; t++) begin
      longint m;
      m = base + t - 3;
      if (phase * 8 + t == tile_entry)
        coefficient = longint'($signed(entry_value));
      else
        coefficient = longint'($signed(kernel_shadow[line][phase * 8 + t]));
      if (m >= 0 && m < case_length) begin
        sample = (case_group < 0) ? pass_line[line][m] : input_sample(case_group, line, int'(m));
        sum_i = sum_i + coefficient * longint'($signed(sample[31:16]));
        sum_q = sum_q + coefficient * longint'($signed(sample[15:0]));
      end
    end
    return {saturate16((sum_i + 1024) >>> 11), saturate16((sum_q + 1024) >>> 11)};
  endfunction

  // Fills one group of model_outputs, with entry (phase times 8 plus tap) of tile changed to entry_value
  task automatic model_interpolation(int slot, int case_group, int tile, int entry, logic [11:0] entry_value);
    logic [7:0]  exponent [0:3];
    logic [31:0] sample [0:3];
    for (int t = 0; t < 4; t++)
      exponent[t] = case_inputs[case_group * group_beats + 4 * (case_length / 2 - 1) + t][71:64];
    for (int n = 0; n < case_length; n++) begin
      for (int t = 0; t < 4; t++)
        sample[t] = interpolate(case_group, t, n, offset_shadow[t], excess_shadow[t], t == tile ? entry : -1,
                                entry_value);
      model_outputs[slot * group_beats + 2 * n] = {3'b0, 1'b0, exponent[1], exponent[0], sample[1], sample[0]};
      model_outputs[slot * group_beats + 2 * n + 1] = {3'b0, n == case_length - 1, exponent[3], exponent[2], sample[3],
                                                       sample[2]};
    end
  endtask

  // 1 when flipping any one bit of the step excess, or of the offset from the phase resolution up, alters the line.
  // Offset bits 12 to 0 lie below an eighth of a sample and act only through carries, so they are left out.
  function automatic logic every_bit_shows(int case_group, int line, logic [25:0] offset, logic [15:0] excess);
    logic [31:0] plain [0:1023];
    for (int n = 0; n < case_length; n++)
      plain[n] = interpolate(case_group, line, n, offset, excess, -1, '0);
    for (int b = 41; b >= 13; b--) begin
      logic [25:0] flipped_offset;
      logic [15:0] flipped_excess;
      logic        altered;
      flipped_offset = offset;
      flipped_excess = excess;
      if (b >= 26)
        flipped_excess[b - 26] = ~excess[b - 26];
      else
        flipped_offset[b] = ~offset[b];
      altered = 1'b0;
      for (int n = 0; n < case_length && !altered; n++)
        altered = interpolate(case_group, line, n, flipped_offset, flipped_excess, -1, '0) != plain[n];
      if (!altered)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    int     groups;
    int     window_group;
    int     inverse_step;
    longint inverse_seen;
    longint inverse_last;
    longint first_both;
    longint window_start;
    longint window_end;
    longint burst_end;
    int     gaps;
    realtime start_ns;
    realtime end_ns;

    load_case("range1024");
    inverse_step = find_step(OP_INVERSE);
    if (inverse_step < 0 || find_step(OP_FORWARD) < 0)
      fail("range1024 has no forward and inverse step");
    groups = 6;
    window_group = 4;

    reset_array(1'b0);
    configure_case();

    // Groups 0 to 2 run free. The sink stops before the first beat of group 3 and the source before group 5, so
    // both streams wait while group 4 runs its forward transform and burst together through its inverse.
    start_stream(groups);
    sink_hold = (window_group - 1) * group_beats;
    source_hold = (window_group + 1) * group_beats;

    // Group 3 can leave only after the swap that puts group 4 in compute, so its first beat marks that swap
    while (!(sink_received == sink_hold && seen_output_valid && !output_fire) && cycle < WATCHDOG_CYCLES)
      @(clk_tick);

    // The sequencer runs the same step in all four tiles, and STATUS shows it. A read returns a value sampled
    // between its address and its response, so the inverse runs from the response of the first read that shows it
    // to the address of the last one, and we release both streams at that first response.
    wait_for_step(inverse_step, group_cycles_estimate(), inverse_seen);
    window_base = cycle;
    window_base_ns = edge_ns;
    for (int i = 0; i < WINDOW_CYCLES; i++) begin
      window_input[i] = 1'b0;
      window_output[i] = 1'b0;
    end
    window_record = 1'b1;
    sink_hold = NEVER;
    source_hold = source_limit;
    wait_for_step_end(inverse_step, group_cycles_estimate(), inverse_last);

    finish_stream(6 * group_cycles_estimate());
    window_record = 1'b0;

    // BOTH STREAMS AT FULL RATE
    first_both = -1;
    for (int i = 0; i < 8; i++)
      if (first_both < 0 && window_input[i] && window_output[i])
        first_both = window_base + i;
    if (first_both < 0)
      fail("the streams did not start together within 8 cycles of their release");
    else begin
      burst_end = first_both + group_beats - 1;
      gaps = 0;
      for (longint c = first_both; c <= burst_end; c++)
        if (!(window_input[c - window_base] && window_output[c - window_base])) begin
          gaps = gaps + 1;
          if (gaps <= 4)
            fail($sformatf("full-rate burst broken at cycle %0d (input %b, output %b)", c,
                           window_input[c - window_base], window_output[c - window_base]));
        end
      if (gaps > 4)
        fail($sformatf("%0d cycles of the full-rate burst without both transfers", gaps));

      // The tiles start a step a few cycles after the sequencer shows it, so we trim 16 cycles at the start
      window_start = (first_both > inverse_seen + 16) ? first_both : inverse_seen + 16;
      window_end = (burst_end < inverse_last) ? burst_end : inverse_last;
      if (window_end - window_start < case_length)
        fail($sformatf("inverse window of %0d cycles is too short (inverse seen %0d to %0d, burst %0d to %0d)",
                       window_end - window_start, inverse_seen, inverse_last, first_both, burst_end));
      start_ns = window_base_ns + real'(window_start - window_base) * period_ns;
      end_ns = window_base_ns + real'(window_end - window_base) * period_ns;
      $display("inverse seen from cycle %0d to %0d, both streams at full rate from %0d to %0d",
               inverse_seen, inverse_last, first_both, burst_end);
      $display("FIGURE inv_window_start_ns %0d", longint'($ceil(start_ns)));
      $display("FIGURE inv_window_end_ns %0d", longint'($floor(end_ns)));
    end

    // STEADY STATE
    // A group's input may wait once, for the swap that frees its buffer, and then runs to its end
    for (int g = 0; g < groups; g++) begin
      $display("group %0d: input waited %0d cycles in %0d stretches, output %0d cycles", g, input_stall[g],
               input_stall_runs[g], output_stall[g]);
      if (output_stall[g] != 0)
        fail($sformatf("output group %0d had %0d cycles without a beat", g, output_stall[g]));
      if (input_stall_runs[g] > 1)
        fail($sformatf("input group %0d stopped %0d times", g, input_stall_runs[g]));
    end
    $display("cycles between last output beats: %0d, %0d", group_last_cycle[1] - group_last_cycle[0],
             group_last_cycle[2] - group_last_cycle[1]);
    // The bench cannot see the banks. A butterfly that read a word again before its write-back would break the
    // bit-exact results, and a longer butterfly loop would show in this figure.
    $display("FIGURE range_cycles %0d", group_last_cycle[2] - group_last_cycle[1]);

    expect_register(ADDR_GROUPS, groups);
    wait_until_idle(1000);
  endtask

  // TEST: AZIMUTH AND CHIRP SCALING
  task automatic test_azimuth();
    run_case("azimuth1024", 0);
    if (find_step(OP_INTERPOLATION) < 0)
      fail("azimuth1024 has no interpolation step");
    run_case("chirp256", 0);
  endtask

  // TEST: LINE LENGTHS
  task automatic test_lengths();
    run_case("range256", 3);
    run_case("range64", 4);
  endtask

  // TEST: BACK-PRESSURE
  task automatic test_backpressure();
    int groups;
    source_random = seed * 7919 + 1;
    sink_random = seed * 104729 + 3;

    load_case("range256");
    reset_array(1'b0);
    configure_case();
    groups = (case_groups > 3) ? case_groups : 3;
    source_gap_percent = 10 + int'(seed % 40);
    sink_ready_percent = 40 + int'((seed * 13) % 50);
    sink_pause_percent = 2;
    $display("range256: %0d%% input gaps, output ready %0d%% of cycles", source_gap_percent, sink_ready_percent);
    start_stream(groups);
    finish_stream(groups * 4 * group_cycles_estimate());
    wait_until_idle(2000);
    expect_register(ADDR_GROUPS, groups);

    load_case("range64");
    reset_array(1'b0);
    configure_case();
    groups = 6;
    source_gap_percent = 50;
    sink_ready_percent = 25 + int'(seed % 30);
    sink_pause_percent = 5;
    $display("range64: %0d%% input gaps, output ready %0d%% of cycles", source_gap_percent, sink_ready_percent);
    start_stream(groups);
    finish_stream(groups * 8 * group_cycles_estimate());
    wait_until_idle(2000);
    expect_register(ADDR_GROUPS, groups);
  endtask

  // TEST: REGISTERS
  function automatic logic [31:0] register_value(logic [11:0] address, logic [31:0] written);
    if (address == ADDR_LINE_LEN)
      return (written[1:0] == 2'd3) ? 32'd2 : {30'd0, written[1:0]};
    if (address == ADDR_PROG_LEN)
      return (written[3:0] == 4'd0) ? 32'd1 : (written[3:0] > 4'd8) ? 32'd8 : {28'd0, written[3:0]};
    if (address == ADDR_CTRL)
      return written & 32'h0000_0001;
    if (address >= ADDR_STEP0 && address < ADDR_STEP0 + 12'h020)
      return written & 32'h01FF_0013;
    if (address >= ADDR_INTERP_OFFSET0 && address < ADDR_INTERP_OFFSET0 + 12'h010)
      return written & 32'h03FF_FFFF;
    if (address >= ADDR_INTERP_STEP0 && address < ADDR_INTERP_STEP0 + 12'h010)
      return written & 32'h0000_FFFF;
    if (address == ADDR_IRQ_ENABLE)
      return written & 32'h0000_001F;
    if (address == ADDR_COEF_ADDR)
      return written & 32'h0000_03FF;
    if (address == ADDR_KT_ADDR)
      return written & 32'h0000_033F;
    return written;
  endfunction

  task automatic test_registers();
    logic [11:0] read_write [0:22];
    logic [11:0] unmapped [0:15];
    logic [31:0] written [0:22];
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [63:0] word;
    int unsigned pattern;
    longint      request_cycle;
    longint      running_seen;

    pattern = seed * 2654435761 + 12345;
    reset_array(1'b0);

    // RESET VALUES
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_000F, "after power-up");
    expect_register(ADDR_LINE_LEN, 32'd2);
    expect_register(ADDR_PROG_LEN, 32'd2);
    expect_register(ADDR_GROUPS, 32'd0);
    expect_register(ADDR_STEP0, 32'h0000_0010);
    expect_register(ADDR_STEP0 + 12'h004, 32'h0000_0001);
    for (int k = 2; k < 8; k++)
      expect_register(ADDR_STEP0 + 12'(4 * k), 32'h0);
    for (int t = 0; t < 4; t++) begin
      expect_register(ADDR_INTERP_OFFSET0 + 12'(4 * t), 32'h0);
      expect_register(ADDR_INTERP_STEP0 + 12'(4 * t), 32'h0);
    end
    expect_register(ADDR_IRQ_ENABLE, 32'h0);
    // pwr_off_ack fell at the end of the power-up that follows the reset
    expect_register(ADDR_IRQ_STATUS, 32'h0000_0010, 32'hFFFF_FFFF, "after power-up");
    expect_register(ADDR_MBIST_STATUS, 32'h0);
    expect_register(ADDR_COEF_ADDR, 32'h0);
    expect_register(ADDR_COEF_WLO, 32'h0);
    expect_register(ADDR_KT_ADDR, 32'h0);
    expect_register(ADDR_KT_DATA, 32'h0);
    if (seen_irq)
      fail("s_axil_irq is 1 with IRQ_ENABLE at 0");

    // EVERY READ-WRITE REGISTER
    read_write[0] = ADDR_CTRL;
    read_write[1] = ADDR_LINE_LEN;
    read_write[2] = ADDR_PROG_LEN;
    for (int k = 0; k < 8; k++)
      read_write[3 + k] = ADDR_STEP0 + 12'(4 * k);
    for (int t = 0; t < 4; t++) begin
      read_write[11 + t] = ADDR_INTERP_OFFSET0 + 12'(4 * t);
      read_write[15 + t] = ADDR_INTERP_STEP0 + 12'(4 * t);
    end
    read_write[19] = ADDR_IRQ_ENABLE;
    read_write[20] = ADDR_COEF_ADDR;
    read_write[21] = ADDR_COEF_WLO;
    read_write[22] = ADDR_KT_ADDR;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 23; i++) begin
        pattern = next_random(pattern);
        written[i] = (round == 1) ? ~written[i] : pattern;
        if (read_write[i] == ADDR_CTRL)
          written[i] = written[i] & 32'hFFFF_FFFE;
        // strobes and protection are ignored, so they vary here
        write_strobe = 4'(pattern >> 7);
        access_prot = 3'(pattern >> 11);
        write_register(read_write[i], written[i]);
      end
      write_strobe = 4'hF;
      access_prot = 3'd0;
      for (int i = 0; i < 23; i++)
        expect_register(read_write[i], register_value(read_write[i], written[i]), 32'hFFFF_FFFF,
                        $sformatf("round %0d", round));
    end
    write_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_LINE_LEN, 32'h3);
    expect_register(ADDR_LINE_LEN, 32'd2, 32'hFFFF_FFFF, "after writing 3");
    write_register(ADDR_PROG_LEN, 32'h0);
    expect_register(ADDR_PROG_LEN, 32'd1, 32'hFFFF_FFFF, "after writing 0");
    write_register(ADDR_PROG_LEN, 32'h9);
    expect_register(ADDR_PROG_LEN, 32'd8, 32'hFFFF_FFFF, "after writing 9");
    write_register(ADDR_PROG_LEN, 32'h5);
    expect_register(ADDR_PROG_LEN, 32'd5, 32'hFFFF_FFFF, "after writing 5");

    // UNMAPPED ADDRESSES
    unmapped[0] = 12'h018;
    unmapped[1] = 12'h01C;
    unmapped[2] = 12'h068;
    unmapped[3] = 12'h06C;
    unmapped[4] = 12'h078;
    unmapped[5] = 12'h07C;
    unmapped[6] = 12'h094;
    unmapped[7] = 12'h09C;
    unmapped[8] = 12'h0A8;
    unmapped[9] = 12'h0FC;
    unmapped[10] = 12'h104;
    unmapped[11] = 12'h260;
    unmapped[12] = 12'h40C;
    unmapped[13] = 12'h880;
    unmapped[14] = 12'hFE0;
    unmapped[15] = 12'hFFC;
    for (int i = 0; i < 16; i++) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped");
    end
    written[0] = 32'h0;
    written[2] = 32'h5;
    for (int i = 1; i < 23; i++)
      if (read_write[i] != ADDR_LINE_LEN)
        expect_register(read_write[i], register_value(read_write[i], written[i]), 32'hFFFF_FFFF,
                        "after the unmapped writes");
    expect_register(ADDR_LINE_LEN, 32'd2, 32'hFFFF_FFFF, "after the unmapped writes");

    // ADDRESS AND DATA IN EITHER ORDER
    axil_write(ADDR_INTERP_OFFSET0, 32'h0123_4567, write_response, 4, 0, 0);
    if (write_response != OKAY)
      fail("write with data ahead of address did not end OKAY");
    axil_write(ADDR_INTERP_OFFSET0 + 12'h004, 32'h0234_5678, write_response, 0, 5, 0);
    if (write_response != OKAY)
      fail("write with address ahead of data did not end OKAY");
    axil_write(ADDR_INTERP_OFFSET0 + 12'h008, 32'h0345_6789, write_response, 2, 2, 0);
    if (write_response != OKAY)
      fail("write with address and data delayed together did not end OKAY");
    expect_register(ADDR_INTERP_OFFSET0, 32'h0123_4567, 32'hFFFF_FFFF, "data first");
    expect_register(ADDR_INTERP_OFFSET0 + 12'h004, 32'h0234_5678, 32'hFFFF_FFFF, "address first");
    expect_register(ADDR_INTERP_OFFSET0 + 12'h008, 32'h0345_6789, 32'hFFFF_FFFF, "together");

    // BACK-PRESSURE ON B AND R
    axil_write(ADDR_INTERP_STEP0, 32'h0000_BEEF, write_response, 0, 0, 7);
    if (write_response != OKAY)
      fail("held write response was not OKAY");
    axil_read(ADDR_INTERP_STEP0, data, read_response, 9);
    if (read_response != OKAY || data != 32'h0000_BEEF)
      fail($sformatf("held read response: %h with response %0d", data, read_response));

    // READ AND WRITE OF ONE REGISTER IN ONE CYCLE
    for (int i = 0; i < 2; i++) begin
      logic [11:0] address;
      address = (i == 0) ? ADDR_IRQ_ENABLE : ADDR_STEP0 + 12'h00C;
      pattern = next_random(pattern);
      fork
        axil_write(address, pattern, write_response);
        axil_read(address, data, read_response);
      join
      if (last_aw_tick != last_ar_tick || last_w_tick != last_ar_tick)
        fail($sformatf("read and write of %h presented together were accepted at different edges", address));
      if (data != register_value(address, pattern))
        fail($sformatf("read of %h in the cycle of its write returned %h, expected %h", address, data,
                       register_value(address, pattern)));
    end

    // COEFFICIENT WINDOW
    write_register(ADDR_COEF_ADDR, 32'h0000_0010);
    for (int i = 0; i < 6; i++) begin
      write_register(ADDR_COEF_WLO, 32'h1000_0000 + i);
      write_register(ADDR_COEF_WHI, 32'h2000_0000 + i);
    end
    expect_register(ADDR_COEF_ADDR, 32'h0000_0016, 32'hFFFF_FFFF, "after six twiddle words");
    write_register(ADDR_COEF_ADDR, 32'h0000_0210);
    for (int i = 0; i < 6; i++) begin
      write_register(ADDR_COEF_WLO, 32'h3000_0000 + i);
      write_register(ADDR_COEF_WHI, 32'h4000_0000 + i);
    end
    expect_register(ADDR_COEF_ADDR, 32'h0000_0216, 32'hFFFF_FFFF, "after six reference words");
    for (int table_select = 0; table_select < 2; table_select++) begin
      write_register(ADDR_COEF_ADDR, table_select == 0 ? 32'h0000_0010 : 32'h0000_0210);
      for (int i = 0; i < 6; i++) begin
        expect_register(ADDR_COEF_RLO, (table_select == 0 ? 32'h1000_0000 : 32'h3000_0000) + i, 32'hFFFF_FFFF,
                        "window read-back");
        expect_register(ADDR_COEF_RHI, (table_select == 0 ? 32'h2000_0000 : 32'h4000_0000) + i, 32'hFFFF_FFFF,
                        "window read-back");
      end
      expect_register(ADDR_COEF_ADDR, table_select == 0 ? 32'h0000_0016 : 32'h0000_0216, 32'hFFFF_FFFF,
                      "after six window reads");
    end

    // other writes between the two halves leave the stored word alone
    write_register(ADDR_COEF_ADDR, 32'h0000_0030);
    write_register(ADDR_COEF_WLO, 32'h5555_0001);
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0000);
    write_register(ADDR_KT_ADDR, 32'h0000_0321);
    write_register(ADDR_COEF_WHI, 32'h6666_0002);
    write_register(ADDR_INTERP_OFFSET0, 32'h0000_0000);
    write_register(ADDR_COEF_ADDR, 32'h0000_0030);
    expect_register(ADDR_COEF_RLO, 32'h5555_0001, 32'hFFFF_FFFF, "with writes between the halves");
    expect_register(ADDR_COEF_RHI, 32'h6666_0002, 32'hFFFF_FFFF, "with writes between the halves");

    // STREAM WITH A TLAST ERROR
    load_case("range1024");
    reset_array(1'b0);
    configure_case();
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    expect_register(ADDR_IRQ_STATUS, 32'h0);
    write_register(ADDR_IRQ_ENABLE, 32'h0000_001F);
    start_stream(2);
    source_tlast_error = 100;

    // COEFFICIENT WINDOW WHILE A STEP RUNS
    wait_for_step(find_step(OP_FORWARD), 6 * group_cycles_estimate(), running_seen);
    write_register(ADDR_COEF_ADDR, 32'h0000_0005);
    request_cycle = cycle;
    read_register(ADDR_COEF_RLO, data);
    word[31:0] = data;
    read_register(ADDR_COEF_RHI, data);
    word[63:32] = data;
    $display("twiddle read-back while a step runs took %0d cycles", last_r_cycle - request_cycle);
    if (word != twiddle_shadow[5])
      fail($sformatf("twiddle word 5 read while a step runs: %h, expected %h", word, twiddle_shadow[5]));
    if (last_r_cycle - request_cycle > 1500)
      fail($sformatf("window read took %0d cycles while a step runs", last_r_cycle - request_cycle));
    write_register(ADDR_COEF_ADDR, 32'h0000_0207);
    read_register(ADDR_COEF_RLO, data);
    word[31:0] = data;
    read_register(ADDR_COEF_RHI, data);
    word[63:32] = data;
    if (word != reference_shadow[7])
      fail($sformatf("reference word 7 read while a step runs: %h, expected %h", word, reference_shadow[7]));
    write_register(ADDR_COEF_ADDR, 32'h0000_0005);
    write_register(ADDR_COEF_WLO, twiddle_shadow[5][31:0]);
    request_cycle = cycle;
    write_register(ADDR_COEF_WHI, twiddle_shadow[5][63:32]);
    $display("twiddle write while a step runs took %0d cycles", last_b_cycle - request_cycle);
    if (last_b_cycle - request_cycle > 1500)
      fail($sformatf("window write took %0d cycles while a step runs", last_b_cycle - request_cycle));
    read_status(status);
    if ((status & STATUS_TLAST_ERR) == 0)
      fail($sformatf("STATUS.TLAST_ERR not set after a misplaced tlast (STATUS %h)", status));

    finish_stream(4 * group_cycles_estimate());
    wait_until_idle(1000);
    expect_register(ADDR_GROUPS, 32'd2);
    expect_register(ADDR_IRQ_STATUS, 32'h0000_0009, 32'hFFFF_FFFF, "after two groups with a tlast error");
    @(axil_tick);
    if (!seen_irq)
      fail("s_axil_irq is 0 with enabled interrupts pending");

    // Clearing the tlast error while reading IRQ_STATUS in the same cycle returns the cleared value
    fork
      axil_write(ADDR_IRQ_STATUS, 32'h0000_0008, write_response);
      axil_read(ADDR_IRQ_STATUS, data, read_response);
    join
    if (last_aw_tick != last_ar_tick)
      fail("IRQ_STATUS read and write presented together were accepted at different edges");
    if (data != 32'h0000_0001)
      fail($sformatf("IRQ_STATUS read in the cycle of its clearing returned %h, expected 1", data));
    expect_register(ADDR_STATUS, 32'h0, STATUS_TLAST_ERR, "after clearing the tlast error");
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0002);
    @(axil_tick);
    @(axil_tick);
    if (seen_irq)
      fail("s_axil_irq is 1 with the pending interrupt disabled");
    write_register(ADDR_IRQ_STATUS, 32'h0000_0001);
    expect_register(ADDR_IRQ_STATUS, 32'h0);
  endtask

  // TEST: RESETS
  // The tasks run a quarter period after a rising edge, so a delay of 0.75 periods would land on the next edge
  function automatic real reset_phase(int unsigned random_value);
    int percent;
    percent = 1 + int'(random_value % 94);
    if (percent >= 73)
      percent = percent + 5;
    return period_ns * real'(percent) / 100.0;
  endfunction

  task automatic pulse_core_reset(int unsigned random_value, int low_cycles);
    #(reset_phase(random_value));
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #(reset_phase(random_value >> 8));
    rst_n = 1'b1;
  endtask

  task automatic test_resets();
    int unsigned random_value;
    logic [31:0] data;
    logic [1:0]  response;
    int          stop_beat;
    int          low_cycles;
    logic        read_done;
    logic        write_done;

    random_value = seed * 747796405 + 2891336453;
    load_case("range256");
    reset_array(1'b0);
    configure_case();

    // RST_N ALONE, MID-TRAFFIC
    for (int iteration = 0; iteration < 3; iteration++) begin
      random_value = next_random(random_value);
      stop_beat = group_beats + int'(random_value % (2 * group_beats));
      start_stream(4);
      while (sink_received < stop_beat && cycle < WATCHDOG_CYCLES)
        @(clk_tick);

      // a write whose response is held stays pending across the reset
      s_axil_awaddr = ADDR_IRQ_ENABLE;
      s_axil_wdata = 32'h0000_0015;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b0;
      @(axil_tick);
      while (s_axil_awvalid || s_axil_wvalid) begin
        if (aw_fire)
          s_axil_awvalid = 1'b0;
        if (w_fire)
          s_axil_wvalid = 1'b0;
        if (s_axil_awvalid || s_axil_wvalid)
          @(axil_tick);
      end

      // alternate the phase of axil_aclk at which the reset is asserted
      while (axil_aclk != iteration[0])
        @(clk_tick);
      random_value = next_random(random_value);
      low_cycles = 4 + int'((random_value >> 9) % 20);
      random_value = next_random(random_value);
      pulse_core_reset(random_value, low_cycles);
      $display("rst_n pulse %0d: low for %0d cycles from axil_aclk %0d", iteration, low_cycles, iteration % 2);

      input_closed = 1'b1;
      output_closed = 1'b1;

      // the first access after the release is in place before the clock restarts
      s_axil_araddr = ADDR_LINE_LEN;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      s_axil_bready = 1'b1;
      read_done = 1'b0;
      write_done = 1'b0;
      while (!(read_done && write_done) && cycle < WATCHDOG_CYCLES) begin
        @(axil_tick);
        if (ar_fire)
          s_axil_arvalid = 1'b0;
        if (r_fire) begin
          read_done = 1'b1;
          if (seen_rresp != OKAY || seen_rdata != 32'd2)
            fail($sformatf("first read after rst_n returned %h with response %0d, expected the reset value 2",
                           seen_rdata, seen_rresp));
        end
        if (b_fire) begin
          write_done = 1'b1;
          if (seen_bresp != OKAY)
            fail($sformatf("the write accepted before rst_n ended with response %0d", seen_bresp));
        end
      end
      $display("axil_aclk restarted %0d edges after the release", last_restart_edges);
      stop_stream();
      wait_power_on();
      output_closed = 1'b0;
      expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "after rst_n");
      expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "after rst_n");
      expect_register(ADDR_GROUPS, 32'h0, 32'hFFFF_FFFF, "after rst_n");
      configure_case(1'b0);
      input_closed = 1'b0;
      write_register(ADDR_CTRL, 32'h1);
    end

    // S_AXIL_ARESETN ALONE, MID-TRAFFIC
    start_stream(4);
    while (sink_received < group_beats + 40 && cycle < WATCHDOG_CYCLES)
      @(clk_tick);
    read_register(ADDR_INTERP_STEP0, data);

    // a read whose response is held, and a write address without its data
    axil_align();
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    s_axil_awaddr = ADDR_INTERP_STEP0;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b0;
    repeat (3) begin
      @(axil_tick);
      if (ar_fire)
        s_axil_arvalid = 1'b0;
      if (aw_fire)
        s_axil_awvalid = 1'b0;
    end
    s_axil_aresetn = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    repeat (4)
      @(axil_tick);
    s_axil_aresetn = 1'b1;
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;
    @(axil_tick);

    // the first access in the cycle after the reset ends
    s_axil_awaddr = ADDR_INTERP_STEP0 + 12'h004;
    s_axil_wdata = 32'h0000_5A5A;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = ADDR_INTERP_STEP0;
    s_axil_arvalid = 1'b1;
    @(axil_tick);
    if (!(aw_fire && w_fire && ar_fire))
      fail($sformatf("first access after s_axil_aresetn not accepted at once (aw %b w %b ar %b)", aw_fire, w_fire, ar_fire));
    while (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid) begin
      if (aw_fire)
        s_axil_awvalid = 1'b0;
      if (w_fire)
        s_axil_wvalid = 1'b0;
      if (ar_fire)
        s_axil_arvalid = 1'b0;
      if (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid)
        @(axil_tick);
    end
    while (r_count < 1 || b_count < 1) begin
      @(axil_tick);
      if (r_fire && (seen_rresp != OKAY || seen_rdata != data))
        fail($sformatf("INTERP_STEP0 after the dropped write reads %h, expected %h", seen_rdata, data));
      if (b_fire && seen_bresp != OKAY)
        fail("first write after s_axil_aresetn did not end OKAY");
    end
    expect_register(ADDR_INTERP_STEP0 + 12'h004, 32'h0000_5A5A);
    expect_register(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "after s_axil_aresetn");
    finish_stream(4 * group_cycles_estimate() + 4000);
    wait_until_idle(1000);

    // A NORMAL GROUP AT THE END
    start_stream(case_groups);
    finish_stream(case_groups * group_cycles_estimate() + 4000);
    wait_until_idle(1000);

    // TEST MODE WITHOUT SHIFT
    // The mux is switched while its two clocks agree, high on the way in and low on the way out, so axil_aclk gets
    // no extra edge. The pulse-width rules are off meanwhile, because in test mode the clock runs at the clk rate.
    clock_rules_on = 1'b0;
    while (!axil_aclk)
      @(clk_tick);
    test_mode = 1'b1;

    // an odd count of cycles ends in a period in which the divider is low
    repeat (15) begin
      @(clk_tick);
      if (!axil_aclk)
        fail("axil_aclk is low while clk is high in test mode");
      @(negedge clk);
      #(drive_ns);
      if (axil_aclk)
        fail("axil_aclk is high while clk is low in test mode");
    end
    test_mode = 1'b0;

    wait_cycles(8);
    clock_rules_on = 1'b1;
    wait_cycles(32);
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "after test mode");
    expect_register(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "after test mode");
  endtask

  // TEST: POWER
  task automatic test_power();
    int          full_groups;
    int          partial_target;
    int          taken_before;
    int          partial_beats;
    longint      request_cycle;
    longint      last_beat_cycle;
    longint      ack_cycle;
    logic [31:0] status;

    load_case("range256");
    reset_array(1'b0);
    configure_case();
    full_groups = 3;
    partial_target = group_beats / 3;
    start_stream(full_groups + 1);
    sink_limit = full_groups * group_beats;
    sink_hold = sink_limit - 1;

    // OFF REQUEST WHILE A GROUP RUNS
    while (source_sent < full_groups * group_beats + partial_target && cycle < WATCHDOG_CYCLES)
      @(clk_tick);
    taken_before = source_sent - full_groups * group_beats;
    pwr_off_req = 1'b1;
    request_cycle = cycle;
    ack_held_low = 1'b1;
    wait_cycles(3);
    input_closed = 1'b1;
    partial_beats = source_sent - full_groups * group_beats;
    $display("%0d beats of the partial group were taken, %0d of them after pwr_off_req rose", partial_beats,
             partial_beats - taken_before);
    read_status(status);
    if ((status & (STATUS_DRAIN | STATUS_BUSY)) != (STATUS_DRAIN | STATUS_BUSY))
      fail($sformatf("STATUS %h during the drain, expected DRAIN and BUSY", status));
    expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "during the drain");
    write_register(ADDR_KT_ADDR, 32'h0000_0000);
    write_register(ADDR_KT_DATA, 32'h0000_0123, SLVERR);

    // The acknowledge waits for the last beat, which the sink holds back for a while
    while (sink_received < sink_hold && cycle < WATCHDOG_CYCLES)
      @(clk_tick);
    wait_cycles(300);
    ack_held_low = 1'b0;
    sink_hold = NEVER;
    while (sink_received < sink_limit && cycle < WATCHDOG_CYCLES)
      @(clk_tick);
    last_beat_cycle = group_last_cycle[full_groups - 1];
    while (!pwr_off_ack && cycle < last_beat_cycle + 500)
      @(clk_tick);
    ack_cycle = cycle;
    $display("pwr_off_ack rose %0d cycles after the last beat, %0d after pwr_off_req", ack_cycle - last_beat_cycle,
             ack_cycle - request_cycle);
    if (!pwr_off_ack)
      fail("pwr_off_ack did not rise within 500 cycles of the last beat");
    if (ack_cycle - last_beat_cycle < 3)
      fail("pwr_off_ack rose less than three cycles after the last beat");
    ack_held_high = 1'b1;
    output_closed = 1'b1;

    // OFF
    read_status(status);
    if ((status & 32'h0000_000F) != STATUS_OFF || status[31:16] != 16'(partial_beats))
      fail($sformatf("STATUS %h when off, expected OFF and %0d discarded beats", status, partial_beats));
    expect_register(ADDR_IRQ_STATUS, 32'h0000_0002, 32'h0000_0002, "array off");
    expect_register(ADDR_GROUPS, full_groups);
    write_register(ADDR_KT_DATA, 32'h0000_0456, SLVERR);
    write_register(ADDR_MBIST_CTRL, 32'h0000_0002, SLVERR);
    expect_register(ADDR_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, "after a refused tile MBIST start");
    wait_cycles(200);
    if (sink_received != sink_limit)
      fail("output after the drain");

    // RST_N WHILE OFF
    pulse_core_reset(seed * 37 + 11, 12);
    repeat (2)
      @(axil_tick);
    wait_cycles(200);
    expect_register(ADDR_STATUS, STATUS_OFF, 32'h0000_000F, "after rst_n while off");
    expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "after rst_n while off");

    // POWER-UP, INPUT CLOSED UNTIL RUN
    start_stream(case_groups);
    ack_held_high = 1'b0;
    pwr_off_req = 1'b0;
    request_cycle = cycle;
    wait_power_on(64);
    $display("pwr_off_ack fell %0d cycles after pwr_off_req", cycle - request_cycle);
    if (cycle - request_cycle < 7)
      fail("pwr_off_ack fell less than seven cycles after pwr_off_req");
    expect_register(ADDR_IRQ_STATUS, 32'h0000_0010, 32'h0000_0010, "array on");
    configure_case(1'b0);
    input_closed = 1'b0;
    output_closed = 1'b0;
    write_register(ADDR_CTRL, 32'h1);
    finish_stream(case_groups * group_cycles_estimate() + 4000);
    wait_until_idle(1000);

    // OFF REQUEST WITHDRAWN DURING THE DRAIN
    start_stream(1);
    while (source_sent < group_beats && cycle < WATCHDOG_CYCLES)
      @(clk_tick);
    pwr_off_req = 1'b1;
    wait_cycles(20);
    pwr_off_req = 1'b0;
    while (!pwr_off_ack && cycle < WATCHDOG_CYCLES)
      @(clk_tick);
    if (sink_received != sink_limit)
      fail($sformatf("pwr_off_ack rose after %0d of %0d beats of the drained group", sink_received, sink_limit));
    wait_power_on(64);
    finish_stream(1000);
  endtask

  // TEST: KERNEL TABLE
  // STATUS shows the step from the first response that sees it to the address of the last read that sees it, which
  // lies within the step, so the span can only be shorter than the step.
  task automatic check_interpolation_time(longint running_seen, longint last_running, string what);
    longint span;
    span = last_running - running_seen;
    $display("%s: interpolation seen running for %0d cycles", what, span);
    if (running_seen == 0 || last_running == 0)
      fail($sformatf("%s: the interpolation step was not seen in STATUS", what));
    else if (span > INTERP_OUTPUT_CYCLES * case_length + INTERP_DRAIN)
      fail($sformatf("%s: interpolation of %0d outputs ran at least %0d cycles, expected at most %0d", what,
                     case_length, span, INTERP_OUTPUT_CYCLES * case_length + INTERP_DRAIN));
  endtask

  task automatic test_kernel();
    int          tile;
    int          entry;
    int          changed;
    logic [11:0] new_value;
    logic [1:0]  response;
    longint      running_seen;
    longint      last_running;
    longint      write_presented;
    int unsigned draw;
    logic [25:0] drawn_offset [0:3];
    logic [15:0] drawn_excess [0:3];

    load_case("azimuth1024");
    if (find_step(OP_INTERPOLATION) < 0)
      fail("azimuth1024 has no interpolation step");

    // WRITES WHILE OFF
    reset_array(1'b1);
    ack_held_high = 1'b1;
    wait_cycles(50);
    write_register(ADDR_KT_ADDR, 32'h0000_0105);
    for (int i = 0; i < 3; i++)
      write_register(ADDR_KT_DATA, 32'h0000_0700 + i, SLVERR);
    expect_register(ADDR_KT_ADDR, 32'h0000_0105);
    ack_held_high = 1'b0;
    pwr_off_req = 1'b0;
    wait_power_on();

    // REWRITE AFTER POWER-UP AND RUN THE WHOLE PROGRAM
    configure_case();
    start_stream(case_groups);
    finish_stream(case_groups * group_cycles_estimate() + 4000);
    wait_until_idle(1000);

    // The interpolation alone has no block scaling, so the bench computes its result for any table
    write_register(ADDR_PROG_LEN, 32'd1);
    write_register(ADDR_STEP0, OP_INTERPOLATION);
    step_shadow[0] = OP_INTERPOLATION;
    program_length = 1;
    tile = 1;
    entry = int'((offset_shadow[tile] >> 13) & 7) * 8 + 3;
    new_value = kernel_shadow[tile][entry] ^ 12'h500;
    model_interpolation(0, 0, tile, -1, '0);
    model_interpolation(1, 1 % case_groups, tile, entry, new_value);
    model_interpolation(2, 1 % case_groups, tile, -1, '0);
    changed = 0;
    for (int b = 0; b < group_beats; b++)
      if (model_outputs[group_beats + b] != model_outputs[2 * group_beats + b])
        changed = changed + 1;
    $display("the changed kernel entry alters %0d beats of the second group", changed);
    if (changed == 0)
      fail("the changed kernel entry alters no output, so the test proves nothing");

    // A WRITE DURING THE INTERPOLATION IS HELD TO ITS END
    model_from_group = 0;
    start_stream(2);
    source_hold = group_beats;
    wait_for_step(0, 3 * group_cycles_estimate(), running_seen);
    write_presented = 0;
    last_running = 0;
    fork
      begin
        write_register(ADDR_KT_ADDR, 32'((tile << 8) | entry));
        write_presented = cycle;
        axil_write(ADDR_KT_DATA, {20'd0, new_value}, response);
      end
      wait_for_step_end(0, 4 * group_cycles_estimate(), last_running);
    join
    $display("kernel write presented at cycle %0d, accepted at %0d, step seen running until %0d, response at %0d",
             write_presented, last_aw_cycle, last_running, last_b_cycle);
    if (response != OKAY)
      fail($sformatf("kernel write during the interpolation ended with response %0d", response));
    if (last_running <= write_presented)
      fail("the interpolation was not seen running after the kernel write was presented");
    if (last_b_cycle <= last_running)
      fail("the kernel write response came while the interpolation still ran");
    check_interpolation_time(running_seen, last_running, "held kernel write");

    // the first group used the old table from start to end, the second uses the new one
    source_hold = source_limit;
    finish_stream(3 * group_cycles_estimate() + 4000);
    wait_until_idle(1000);
    kernel_shadow[tile][entry] = new_value;

    // OFFSETS AND STEPS OVER THEIR WHOLE RANGE
    // Each tile gets a drawn offset and step excess for one group and their complements for the next, so that every
    // bit is 1 in one group and 0 in the other. A draw is kept only if the model shows every checked bit of both.
    draw = seed * 2246822519 + 3266489917;
    for (int t = 0; t < 4; t++) begin
      int   attempts;
      logic found;
      attempts = 0;
      found = 1'b0;
      while (!found && attempts < 64) begin
        draw = next_random(draw);
        drawn_offset[t] = 26'(draw);
        draw = next_random(draw);
        drawn_excess[t] = 16'(draw);
        attempts = attempts + 1;
        found = every_bit_shows(0, t, drawn_offset[t], drawn_excess[t])
                && every_bit_shows(0, t, ~drawn_offset[t], ~drawn_excess[t]);
      end
      if (!found)
        fail($sformatf("no offset and step for tile %0d in %0d draws whose every bit shows", t, attempts));
      $display("tile %0d: offset %h and step excess %h, then their complements (draw %0d)", t, drawn_offset[t],
               drawn_excess[t], attempts);
    end
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < 4; t++) begin
        offset_shadow[t] = (round == 0) ? drawn_offset[t] : ~drawn_offset[t];
        excess_shadow[t] = (round == 0) ? drawn_excess[t] : ~drawn_excess[t];
        write_register(ADDR_INTERP_OFFSET0 + 12'(4 * t), {6'd0, offset_shadow[t]});
        write_register(ADDR_INTERP_STEP0 + 12'(4 * t), {16'd0, excess_shadow[t]});
      end
      model_interpolation(0, 0, -1, -1, '0);
      model_from_group = 0;
      start_stream(1);
      fork
        begin
          wait_for_step(0, group_cycles_estimate(), running_seen);
          wait_for_step_end(0, group_cycles_estimate(), last_running);
        end
        finish_stream(group_cycles_estimate() + 4000);
      join
      check_interpolation_time(running_seen, last_running, $sformatf("drawn round %0d", round));
      wait_until_idle(1000);
    end
  endtask

  // TEST: MBIST
  task automatic wait_for_mbist(int timeout_cycles);
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      read_register(ADDR_MBIST_STATUS, status);
      if (status[0] && status[7:4] == 4'hF) begin
        if (status[1] || status[11:8] != 4'h0)
          fail($sformatf("MBIST failed (MBIST_STATUS %h)", status));
        $display("MBIST finished after %0d cycles", cycle - start);
        return;
      end
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("MBIST not done after %0d cycles (MBIST_STATUS %h)", timeout_cycles, status));
        return;
      end
      wait_cycles(100);
    end
  endtask

  // Starts the MBIST of the top (bit 0) or of the tiles (bit 1) alone and times it from the acceptance of the start
  // to s_axil_irq
  task automatic timed_mbist(logic [31:0] start_bits, string what);
    logic [31:0] status;
    longint      elapsed;
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0004);
    write_register(ADDR_MBIST_CTRL, start_bits);
    elapsed = cycle - last_aw_cycle;
    while (!seen_irq && elapsed < 4 * MARCH_CYCLES) begin
      @(clk_tick);
      elapsed = cycle - last_aw_cycle;
    end
    $display("%s MBIST: s_axil_irq %0d cycles after the start was accepted", what, elapsed);
    if (!seen_irq)
      fail($sformatf("%s MBIST: no interrupt within %0d cycles", what, elapsed));
    else if (elapsed < MARCH_CYCLES || elapsed > MARCH_CYCLES + MBIST_LATENCY)
      fail($sformatf("%s MBIST took %0d cycles from its start to s_axil_irq, expected %0d to %0d", what, elapsed,
                     MARCH_CYCLES, MARCH_CYCLES + MBIST_LATENCY));
    read_register(ADDR_MBIST_STATUS, status);
    if (start_bits[0] && status[1:0] != 2'b01)
      fail($sformatf("%s MBIST: MBIST_STATUS %h, expected the top done and passed", what, status));
    if (start_bits[1] && status[11:4] != 8'h0F)
      fail($sformatf("%s MBIST: MBIST_STATUS %h, expected every tile done and passed", what, status));
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0000);
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    longint      running_seen;

    load_case("range256");

    // TILE MBIST WHILE OFF
    reset_array(1'b1);
    ack_held_high = 1'b1;
    write_register(ADDR_MBIST_CTRL, 32'h0000_0002, SLVERR);
    expect_register(ADDR_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, "after a refused start while off");
    ack_held_high = 1'b0;
    pwr_off_req = 1'b0;
    wait_power_on();

    // TOP AND TILE MBIST
    write_register(ADDR_MBIST_CTRL, 32'h0000_0003);
    expect_register(ADDR_MBIST_STATUS, 32'h0, 32'h0000_00F1, "right after the start");
    wait_for_mbist(400000);
    expect_register(ADDR_IRQ_STATUS, 32'h0000_0004, 32'h0000_0004, "MBIST finished");

    // DURATION OF EACH MARCH
    // The SRAM models never fail, so only the duration shows at the ports that every read of the march took place.
    timed_mbist(32'h0000_0002, "tile");
    timed_mbist(32'h0000_0001, "top");

    // STARTS WHILE A GROUP IS IN THE ARRAY
    configure_case();
    start_stream(2);
    source_hold = group_beats / 2;
    sink_hold = 0;
    while (source_sent < source_hold && cycle < WATCHDOG_CYCLES)
      @(clk_tick);
    write_register(ADDR_MBIST_CTRL, 32'h0000_0001, SLVERR);
    source_hold = group_beats;
    wait_for_step(find_step(OP_FORWARD), 2 * group_cycles_estimate(), running_seen);
    write_register(ADDR_MBIST_CTRL, 32'h0000_0003, SLVERR);
    while (!seen_output_valid && cycle < WATCHDOG_CYCLES)
      @(clk_tick);
    wait_until_idle(2 * group_cycles_estimate());
    write_register(ADDR_MBIST_CTRL, 32'h0000_0002, SLVERR);
    expect_register(ADDR_MBIST_STATUS, 32'h0000_00F1, 32'h0000_0FF3, "after refused starts");
    sink_hold = NEVER;
    source_hold = source_limit;
    finish_stream(3 * group_cycles_estimate() + 4000);
    wait_until_idle(1000);
  endtask

  // TEST: EARLY SWAP AGAINST THE NEXT GROUP
  // Group A is sent, then the first beat of group B after a delay, and then B pauses. If that beat reached its tile
  // before A's program ended, it holds the I/O buffer, and A may leave only after B is fully loaded. Otherwise A is
  // swapped out at once and leaves during the pause. Returns 1 when A left during the pause.
  localparam int SWAP_PAUSE_CYCLES = 1200;

  task automatic swap_trial(int delay, output logic left_early);
    longint input_end;
    longint output_start;
    longint timeout;
    start_stream(2);
    source_hold = group_beats;
    timeout = cycle + group_cycles_estimate();
    while (source_sent < group_beats && cycle < timeout)
      @(clk_tick);
    wait_cycles(delay);
    source_hold = group_beats + 1;
    wait_cycles(SWAP_PAUSE_CYCLES);
    left_early = sink_received == group_beats;
    if (sink_received != 0 && sink_received != group_beats)
      fail($sformatf("delay %0d: %0d beats of group A left during the pause, expected none or all %0d", delay,
                     sink_received, group_beats));
    if (source_sent != group_beats + 1)
      fail($sformatf("delay %0d: %0d input beats taken before the pause ended, expected %0d", delay, source_sent,
                     group_beats + 1));

    // a group that waits leaves only once the next one is complete
    source_hold = source_limit;
    input_end = -1;
    output_start = -1;
    timeout = cycle + 2 * group_cycles_estimate();
    while (sink_received < sink_limit && cycle < timeout) begin
      @(clk_tick);
      if (input_end < 0 && source_sent == source_limit)
        input_end = cycle;
      if (output_start < 0 && sink_received > 0)
        output_start = cycle;
    end
    if (!left_early && output_start <= input_end)
      fail($sformatf("delay %0d: group A left at cycle %0d, before group B was complete at %0d", delay, output_start,
                     input_end));
    finish_stream(4000);
  endtask

  task automatic test_swap();
    int     trials;
    int     waits;
    int     leaves;
    logic   left_early;
    logic [31:0] status;

    load_case("range64");
    reset_array(1'b0);
    configure_case();

    // The outcome turns from waiting to leaving at one delay, which the search finds. At the last delay that waits,
    // B's first beat reaches its tile in the cycle in which A's program is seen finished.
    trials = 0;
    waits = 0;
    leaves = group_cycles_estimate();
    swap_trial(waits, left_early);
    trials = trials + 1;
    if (left_early)
      fail("group A left before group B, whose first beat followed A's last");
    swap_trial(leaves, left_early);
    trials = trials + 1;
    if (!left_early)
      fail($sformatf("group A waited for group B, whose first beat came %0d cycles after A's last", leaves));
    while (leaves - waits > 1 && failures == 0) begin
      int delay;
      delay = (waits + leaves) / 2;
      swap_trial(delay, left_early);
      trials = trials + 1;
      if (left_early)
        leaves = delay;
      else
        waits = delay;
    end
    $display("group A waits for group B up to a delay of %0d cycles and leaves first from %0d (%0d trials)", waits,
             leaves, trials);

    wait_until_idle(1000);
    expect_register(ADDR_GROUPS, 2 * trials);
    read_status(status);
    if (status[15:0] != 16'h0)
      fail($sformatf("STATUS %h after the trials, expected idle", status));
  endtask

  // TEST: WIDE INPUTS TO THE LAST BUTTERFLY OF A STAGE
  // In shift64 samples 15, 31, 47 and 63 of line 0 are (4095, 4095) and feed the last butterfly that forward stage 1
  // issues. Its result alone sets the width for stage 2, which must shift by 2.
  task automatic test_block_shift();
    load_case("shift64");
    for (int n = 15; n < 64; n += 16)
      if (input_sample(0, 0, n) != 32'h0FFF_0FFF)
        fail($sformatf("shift64: sample %0d of line 0 is %h, expected 0fff0fff", n, input_sample(0, 0, n)));
    run_case("shift64", 0);
  endtask

  // TEST: PROG_LEN LOWERED WHILE A GROUP RUNS
  // Copies the outputs of another case, which must have the same input, into a group of model_outputs
  task automatic load_outputs(string name, int slot);
    logic [31:0] meta [0:7];
    logic [75:0] inputs [0:MAX_BEATS-1];
    int          beats;
    for (int i = 0; i < 8; i++)
      meta[i] = '0;
    $readmemh({"tests/cases/", name, "/meta.hex"}, meta);
    beats = int'(meta[1]);
    if (beats != group_beats || int'(meta[2]) != group_beats) begin
      fail($sformatf("case %s has %0d input and %0d output beats, expected one group of %0d", name, beats, meta[2],
                     group_beats));
      return;
    end
    $readmemh({"tests/cases/", name, "/in.hex"}, inputs, 0, beats - 1);
    $readmemh({"tests/cases/", name, "/out.hex"}, model_outputs, slot * group_beats, (slot + 1) * group_beats - 1);
    for (int b = 0; b < beats; b++)
      if (inputs[b] != case_inputs[b]) begin
        fail($sformatf("case %s: input beat %0d differs from case %s", name, b, case_name));
        return;
      end
  endtask

  // Number of steps whose model output equals the captured group, or 0 for none
  function automatic int matching_steps();
    for (int steps = 1; steps <= 3; steps++) begin
      logic same;
      same = 1'b1;
      for (int b = 0; b < group_beats && same; b++)
        same = captured_beats[b] == model_outputs[(steps - 1) * group_beats + b][80:0];
      if (same)
        return steps;
    end
    return 0;
  endfunction

  // Sends one group under a program of three steps and writes PROG_LEN with new_length some cycles after the
  // group's last input beat. A group ends after the first step k for which k + 1 >= PROG_LEN, so the group runs
  // at least new_length steps and at most three. A STATUS read right after the write response that shows step k
  // running fixes the outcome at max(k + 1, new_length) steps. Returns the steps that the output shows.
  task automatic cut_trial(int new_length, int delay, output int steps);
    logic [31:0] status;
    longint      timeout;
    int          expected;
    int          mismatched;
    start_stream(1);
    sink_capture = 1'b1;
    timeout = cycle + group_cycles_estimate();
    while (source_sent < group_beats && cycle < timeout)
      @(clk_tick);
    wait_cycles(delay);
    write_register(ADDR_PROG_LEN, 32'(new_length));
    read_status(status);
    expected = 0;
    if ((status & STATUS_BUSY) != 0)
      expected = (status_step(status) + 1 > new_length) ? status_step(status) + 1 : new_length;
    finish_stream(group_cycles_estimate() + 4000);
    steps = (sink_received == group_beats) ? matching_steps() : 0;
    $display("PROG_LEN %0d written %0d cycles after the last input beat, response after %0d: STATUS %h, %0d steps",
             new_length, delay, last_b_cycle - source_last_cycle, status[15:0], steps);
    if (steps == 0) begin
      mismatched = 0;
      for (int b = 0; b < group_beats; b++)
        if (captured_beats[b] != model_outputs[2 * group_beats + b][80:0])
          mismatched = mismatched + 1;
      fail($sformatf("PROG_LEN %0d after %0d cycles: no program of 1 to 3 steps gives this group (%0d of %0d %s)",
                     new_length, delay, mismatched, group_beats, "beats differ from 3 steps"));
    end
    else if (steps < new_length)
      fail($sformatf("PROG_LEN %0d written %0d cycles after the last input beat: the group ran %0d steps", new_length,
                     delay, steps));
    else if (expected != 0 && steps != expected)
      fail($sformatf("PROG_LEN %0d written after %0d cycles while step %0d ran: the group ran %0d steps, expected %0d",
                     new_length, delay, status_step(status), steps, expected));
    wait_until_idle(1000);
    write_register(ADDR_PROG_LEN, 32'd3);
  endtask

  task automatic test_prog_len();
    int steps;
    int previous;
    int groups;
    int count [0:3];

    load_case("steps64_3");
    if (program_length != 3 || step_shadow[0] != 32'h0000_0010 || step_shadow[1] != 32'h0000_0001
        || step_shadow[2] != 32'h0007_0002)
      fail("steps64_3 does not hold the program 0x10, 0x1, 0x0007_0002");
    for (int b = 0; b < group_beats; b++)
      model_outputs[2 * group_beats + b] = case_outputs[b];
    load_outputs("steps64_1", 0);
    load_outputs("steps64_2", 1);
    reset_array(1'b0);
    configure_case();

    groups = 0;
    for (int new_length = 1; new_length <= 2; new_length++) begin
      for (int s = 0; s < 4; s++)
        count[s] = 0;
      previous = 1;
      for (int delay = 0; delay <= 420; delay += 12) begin
        cut_trial(new_length, delay, steps);
        groups = groups + 1;
        count[steps] = count[steps] + 1;
        if (steps != 0 && steps < previous)
          fail($sformatf("PROG_LEN %0d written after %0d cycles: %0d steps, after %0d for an earlier write", new_length,
                         delay, steps, previous));
        if (steps != 0)
          previous = steps;
      end
      $display("PROG_LEN %0d: groups of 1, 2 and 3 steps: %0d, %0d, %0d; matching none: %0d", new_length, count[1],
               count[2], count[3], count[0]);
      // the sweep must reach both ends, or it proves less than it claims
      if (count[new_length] == 0 || count[3] == 0)
        fail($sformatf("PROG_LEN %0d: the sweep did not show both the new and the old length", new_length));
    end
    expect_register(ADDR_GROUPS, 32'(groups));
  endtask

  // TEST: MBIST START AGAINST THE NEXT GROUP
  // Rewrites the coefficient words that a 64-point range program reads, after a top march has overwritten them
  task automatic rewrite_short_tables();
    write_register(ADDR_COEF_ADDR, 32'd480);
    for (int w = 480; w < 512; w++) begin
      write_register(ADDR_COEF_WLO, twiddle_shadow[w][31:0]);
      write_register(ADDR_COEF_WHI, twiddle_shadow[w][63:32]);
    end
    write_register(ADDR_COEF_ADDR, 32'h0000_0200);
    for (int w = 0; w < 32; w++) begin
      write_register(ADDR_COEF_WLO, reference_shadow[w][31:0]);
      write_register(ADDR_COEF_WHI, reference_shadow[w][63:32]);
    end
  endtask

  // The group's first beat is offered offset cycles after the edge at which MBIST_CTRL's address and data are
  // taken. The start must be refused with SLVERR and show nothing, or the group must wait for the whole march.
  task automatic mbist_trial(logic [31:0] start_bits, int offset);
    logic [31:0] previous_status;
    logic [31:0] march_status;
    logic [31:0] irq_status;
    logic [1:0]  response;
    longint      presented;
    longint      handshake;
    longint      timeout;
    int          latency;

    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    read_register(ADDR_MBIST_STATUS, previous_status);

    // the address and data handshakes of this write show the latency that the start will have
    axil_align();
    presented = cycle;
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0004);
    latency = int'(last_aw_cycle - presented);

    // A source_hold set now drives tvalid in the next cycle, and the beat is taken one edge later
    start_stream(1);
    source_hold = 0;
    axil_align();
    presented = cycle;
    fork
      axil_write(ADDR_MBIST_CTRL, start_bits, response);
      begin
        wait_cycles(latency + offset - 2);
        source_hold = group_beats;
      end
    join
    handshake = last_aw_cycle;
    while (source_offer_cycle < 0 && cycle < handshake + offset + 2)
      @(clk_tick);
    if (last_w_cycle != handshake || handshake - presented != latency)
      fail($sformatf("MBIST_CTRL %0d: address taken %0d and data %0d cycles after they were presented, expected %0d",
                     start_bits, handshake - presented, last_w_cycle - presented, latency));
    if (source_offer_cycle - handshake != offset)
      fail($sformatf("MBIST_CTRL %0d: first beat offered %0d cycles after the handshake, expected %0d", start_bits,
                     source_offer_cycle - handshake, offset));

    if (response == OKAY) begin
      // the group waits for the march, and a top march needs the tables written again before the group runs
      if (start_bits[0])
        source_hold = (source_sent > 1) ? source_sent : 1;
      timeout = cycle + 4 * MARCH_CYCLES;
      while (!seen_irq && cycle < timeout)
        @(clk_tick);
      if (!seen_irq)
        fail($sformatf("MBIST_CTRL %0d accepted: no interrupt within %0d cycles", start_bits, 4 * MARCH_CYCLES));
      forever begin
        read_register(ADDR_MBIST_STATUS, march_status);
        if ((!start_bits[0] || march_status[0]) && (!start_bits[1] || march_status[7:4] == 4'hF) || cycle >= timeout)
          break;
        wait_cycles(100);
      end
      if ((start_bits[0] && march_status[1:0] != 2'b01) || (start_bits[1] && march_status[11:4] != 8'h0F))
        fail($sformatf("MBIST_CTRL %0d accepted: MBIST_STATUS %h after the march", start_bits, march_status));
      if (start_bits[0])
        rewrite_short_tables();
      source_hold = group_beats;
    end
    else if (response != SLVERR)
      fail($sformatf("MBIST_CTRL %0d ended with response %0d", start_bits, response));

    finish_stream(group_cycles_estimate() + 4000);
    wait_until_idle(1000);
    read_register(ADDR_MBIST_STATUS, march_status);
    read_register(ADDR_IRQ_STATUS, irq_status);
    $display("MBIST_CTRL %0d, beat offered %0d cycles after the handshake: response %0d, taken after %0d, %s %h to %h",
             start_bits, offset, response, source_take_cycle - handshake, "MBIST_STATUS", previous_status[11:0],
             march_status[11:0]);
    if (response == OKAY && source_take_cycle - handshake < MARCH_CYCLES)
      fail($sformatf("MBIST_CTRL %0d accepted: the first beat was taken %0d cycles after the start, during the march",
                     start_bits, source_take_cycle - handshake));
    if (response == SLVERR && (march_status != previous_status || irq_status[2]))
      fail($sformatf("MBIST_CTRL %0d refused: MBIST_STATUS went from %h to %h, IRQ_STATUS %h", start_bits,
                     previous_status, march_status, irq_status));
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0000);
  endtask

  task automatic test_mbist_start();
    load_case("range64");
    reset_array(1'b0);
    configure_case();
    watchdog_cycles = 2 * 22 * (MARCH_CYCLES + 2000) + 100000;
    for (int bits = 2; bits <= 3; bits++)
      for (int offset = 0; offset <= 10; offset++)
        mbist_trial(32'(bits), offset);
    expect_register(ADDR_GROUPS, 32'd22);
  endtask

  // TEST: KERNEL-TABLE WRITE BETWEEN TWO INTERPOLATIONS
  // Fills one group of model_outputs for two interpolation passes over case group 0, the second of which has entry
  // (phase times 8 plus tap) of tile changed to entry_value. A negative tile leaves both passes on one table.
  task automatic model_two_passes(int slot, int tile, int entry, logic [11:0] entry_value, int first_tile);
    logic [31:0] first [0:3][0:1023];
    logic [7:0]  exponent [0:3];
    for (int t = 0; t < 4; t++) begin
      exponent[t] = case_inputs[4 * (case_length / 2 - 1) + t][71:64];
      for (int n = 0; n < case_length; n++)
        first[t][n] = interpolate(0, t, n, offset_shadow[t], excess_shadow[t], t == first_tile ? entry : -1,
                                  entry_value);
    end
    pass_line = first;
    for (int n = 0; n < case_length; n++) begin
      logic [31:0] sample [0:3];
      for (int t = 0; t < 4; t++)
        sample[t] = interpolate(-1, t, n, offset_shadow[t], excess_shadow[t], t == tile ? entry : -1, entry_value);
      model_outputs[slot * group_beats + 2 * n] = {3'b0, 1'b0, exponent[1], exponent[0], sample[1], sample[0]};
      model_outputs[slot * group_beats + 2 * n + 1] = {3'b0, n == case_length - 1, exponent[3], exponent[2], sample[3],
                                                       sample[2]};
    end
  endtask

  localparam int KERNEL_RESPONSE_CYCLES = 64;   // held write released, applied and answered

  task automatic test_kernel_hold();
    int          tile;
    int          entry;
    int          delay;
    int          changed;
    logic [11:0] new_value;
    logic [1:0]  response;
    longint      running_seen;
    longint      last_running;
    longint      end_seen;
    longint      presented;
    longint      timeout;

    load_case("range256");
    reset_array(1'b0);
    configure_case();
    write_register(ADDR_PROG_LEN, 32'd2);
    write_register(ADDR_STEP0, OP_INTERPOLATION);
    write_register(ADDR_STEP0 + 12'h004, OP_INTERPOLATION);
    step_shadow[0] = OP_INTERPOLATION;
    step_shadow[1] = OP_INTERPOLATION;
    program_length = 2;

    for (int trial = 0; trial < 4; trial++) begin
      // offsets below four samples and a step of 1 + 1/8 sample, so that every phase is used
      for (int t = 0; t < 4; t++) begin
        offset_shadow[t] = 26'h0_8000 + 26'(t * 26'h0_9A3B) + 26'(trial * 26'h0_1234);
        excess_shadow[t] = 16'h2000 + 16'(4 * t + trial);
        write_register(ADDR_INTERP_OFFSET0 + 12'(4 * t), {6'd0, offset_shadow[t]});
        write_register(ADDR_INTERP_STEP0 + 12'(4 * t), {16'd0, excess_shadow[t]});
      end
      tile = trial;
      entry = 8 * ((3 * trial + 1) % 8) + 3 + trial % 2;
      new_value = kernel_shadow[tile][entry] ^ 12'h400;
      delay = 200 + 200 * trial;

      // slot 0 has the change between the steps, slot 1 none, slot 2 the change before the first step
      model_two_passes(0, tile, entry, new_value, -1);
      model_two_passes(1, -1, entry, new_value, -1);
      model_two_passes(2, tile, entry, new_value, tile);
      changed = 0;
      for (int b = 0; b < group_beats; b++)
        if (model_outputs[b] != model_outputs[group_beats + b]
            && model_outputs[b] != model_outputs[2 * group_beats + b])
          changed = changed + 1;
      if (changed == 0)
        fail($sformatf("trial %0d: no output tells the new entry from the old table and from an early write", trial));

      write_register(ADDR_KT_ADDR, 32'((tile << 8) | entry));
      model_from_group = 0;
      start_stream(1);
      running_seen = 0;
      last_running = 0;
      end_seen = 0;
      presented = 0;
      fork
        begin
          timeout = cycle + group_cycles_estimate();
          while (source_sent < group_beats && cycle < timeout)
            @(clk_tick);
          wait_cycles(delay);
          axil_align();
          presented = cycle;
          axil_write(ADDR_KT_DATA, {20'd0, new_value}, response);
        end
        begin
          wait_for_step(0, group_cycles_estimate(), running_seen);
          wait_for_step_end(0, group_cycles_estimate(), last_running);
          end_seen = last_r_cycle;
        end
      join
      $display("trial %0d: KT_DATA sent %0d cycles after the last beat, %s %0d to %0d, over at %0d, answered at %0d",
               trial, presented - source_last_cycle, "step 0 seen from", running_seen, last_running, end_seen,
               last_b_cycle);
      if (response != OKAY)
        fail($sformatf("trial %0d: KT_DATA write ended with response %0d", trial, response));
      if (presented <= running_seen || presented >= last_running)
        fail($sformatf("trial %0d: KT_DATA was presented at %0d, outside step 0 (seen from %0d to %0d)", trial,
                       presented, running_seen, last_running));
      if (last_b_cycle <= last_running)
        fail($sformatf("trial %0d: the KT_DATA response came at %0d, while step 0 still ran", trial, last_b_cycle));
      if (last_b_cycle > end_seen + KERNEL_RESPONSE_CYCLES)
        fail($sformatf("trial %0d: the KT_DATA response came %0d cycles after step 0 was seen over, not within %0d",
                       trial, last_b_cycle - end_seen, KERNEL_RESPONSE_CYCLES));
      finish_stream(2 * group_cycles_estimate() + 4000);
      wait_until_idle(1000);
      kernel_shadow[tile][entry] = new_value;
    end
    expect_register(ADDR_GROUPS, 32'd4);
  endtask

  // TEST: COEFFICIENT WINDOW AGAINST THE COEF_WHI RESPONSE
  // Each trial rewrites word 0x027 and its neighbour 0x028 with distinct values, points COEF_ADDR back at 0x027 and
  // then writes COEF_WHI edge by edge, with one read placed at a chosen edge around that write's response.
  localparam logic [9:0]  STEP_WORD      = 10'h027;
  localparam logic [63:0] STEP_VALUE     = 64'h946B_9A3F_55F7_2D83;
  localparam logic [63:0] STEP_OLD_VALUE = 64'h0F3E_9C61_D2A4_5B07;
  localparam logic [63:0] NEXT_VALUE     = 64'h6E19_C3B4_3A8D_07F2;

  localparam int READ_NONE           = 0;
  localparam int READ_AFTER_WRITE    = 1;   // a given number of edges after the write is accepted
  localparam int READ_AT_RESPONSE    = 2;   // at the edge at which the held response is taken
  localparam int READ_AFTER_RESPONSE = 3;   // one edge after the response is taken

  // edges of the last trial, counted in axil_aclk edges
  longint      step_write_edge;
  longint      step_rise_edge;
  longint      step_response_edge;
  longint      step_read_edge;
  logic [1:0]  step_response;
  logic [31:0] step_read_data;

  task automatic coef_step_prepare();
    write_register(ADDR_COEF_ADDR, {22'd0, STEP_WORD});
    write_register(ADDR_COEF_WLO, STEP_OLD_VALUE[31:0]);
    write_register(ADDR_COEF_WHI, STEP_OLD_VALUE[63:32]);
    write_register(ADDR_COEF_WLO, NEXT_VALUE[31:0]);
    write_register(ADDR_COEF_WHI, NEXT_VALUE[63:32]);
    write_register(ADDR_COEF_ADDR, {22'd0, STEP_WORD});
    write_register(ADDR_COEF_WLO, STEP_VALUE[31:0]);
  endtask

  // The response is taken hold edges after the edge at which s_axil_bvalid rises. A read is presented one edge
  // ahead of the edge at which it must be accepted, since s_axil_arready stays high while no read is outstanding.
  task automatic coef_step_access(int hold, int read_mode, logic [11:0] read_address, int read_offset = 0);
    longint start;
    logic   read_over;
    axil_align();
    step_write_edge = -1;
    step_rise_edge = -1;
    step_response_edge = -1;
    step_read_edge = -1;
    step_response = 2'b11;
    step_read_data = '0;
    read_over = read_mode == READ_NONE;
    s_axil_awaddr = ADDR_COEF_WHI;
    s_axil_wdata = STEP_VALUE[63:32];
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = hold == 0;
    s_axil_araddr = read_address;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    start = axil_ticks;
    while (!(step_response_edge >= 0 && read_over) && axil_ticks - start < AXIL_TIMEOUT) begin
      @(axil_tick);

      // handshakes at this edge
      if (aw_fire && w_fire)
        step_write_edge = axil_ticks;
      if (aw_fire)
        s_axil_awvalid = 1'b0;
      if (w_fire)
        s_axil_wvalid = 1'b0;
      if (seen_bvalid && step_rise_edge < 0)
        step_rise_edge = axil_ticks - 1;
      if (b_fire) begin
        step_response_edge = axil_ticks;
        step_response = seen_bresp;
        s_axil_bready = 1'b0;
      end
      if (ar_fire) begin
        step_read_edge = axil_ticks;
        s_axil_arvalid = 1'b0;
      end
      if (r_fire) begin
        step_read_data = seen_rdata;
        read_over = 1'b1;
      end

      // requests for the next edge
      if (step_rise_edge >= 0 && step_response_edge < 0 && axil_ticks == step_rise_edge + hold)
        s_axil_bready = 1'b1;
      if (step_read_edge < 0 && !s_axil_arvalid)
        case (read_mode)
          READ_AFTER_WRITE:
            s_axil_arvalid = step_write_edge >= 0 && axil_ticks + 1 == step_write_edge + read_offset;
          READ_AT_RESPONSE:
            s_axil_arvalid = step_rise_edge >= 0 && step_response_edge < 0 && axil_ticks == step_rise_edge + hold;
          READ_AFTER_RESPONSE:
            s_axil_arvalid = step_response_edge >= 0;
          default:
            s_axil_arvalid = 1'b0;
        endcase
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;

    if (step_response_edge < 0 || !read_over)
      fail($sformatf("COEF_WHI trial not over after %0d edges (response %0d, read %0d)", AXIL_TIMEOUT,
                     step_response_edge, step_read_edge));
    if (step_write_edge < 0)
      fail("COEF_WHI address and data were not accepted at one edge");
    if (step_response != OKAY)
      fail($sformatf("COEF_WHI write ended with response %0d", step_response));
  endtask

  // Checks where the read was accepted, so that a read at the wrong edge cannot pass, and then what it returned
  task automatic check_step_read(string what, longint expected_edge, logic [31:0] expected_data);
    $display("%s: COEF_WHI at edge %0d, s_axil_bvalid rose %0d edges later, response at +%0d, read at +%0d: %h", what,
             step_write_edge, step_rise_edge - step_write_edge, step_response_edge - step_write_edge,
             step_read_edge - step_write_edge, step_read_data);
    if (step_read_edge != expected_edge)
      fail($sformatf("%s: read accepted at edge %0d, expected %0d (write %0d, s_axil_bvalid rose %0d, response %0d)",
                     what, step_read_edge, expected_edge, step_write_edge, step_rise_edge, step_response_edge));
    else if (step_read_data != expected_data)
      fail($sformatf("%s: read returned %h, expected %h", what, step_read_data, expected_data));
  endtask

  // An RLO read and then the RHI half, which steps the address once more
  task automatic check_step_word(string what, longint expected_edge, logic [63:0] expected_word);
    check_step_read(what, expected_edge, expected_word[31:0]);
    expect_register(ADDR_COEF_RHI, expected_word[63:32], 32'hFFFF_FFFF, what);
    expect_register(ADDR_COEF_ADDR, {22'd0, STEP_WORD} + 32'd2, 32'hFFFF_FFFF, what);
  endtask

  task automatic test_coef_edge();
    int          latency;
    longint      running_seen;
    logic [31:0] status;

    load_case("range256");
    if (find_step(OP_FORWARD) < 0)
      fail("range256 has no forward step");

    // IDLE
    // With nothing else in the array the write takes the same number of edges every time, which the first trial
    // measures for the others.
    reset_array(1'b0);
    configure_case();
    coef_step_prepare();
    coef_step_access(0, READ_NONE, ADDR_COEF_RLO);
    latency = int'(step_rise_edge - step_write_edge);
    expect_register(ADDR_COEF_ADDR, {22'd0, STEP_WORD} + 32'd1, 32'hFFFF_FFFF, "after the timing write");

    coef_step_prepare();
    coef_step_access(0, READ_AFTER_WRITE, ADDR_COEF_RLO, latency);
    check_step_word("idle, RLO at the rise of s_axil_bvalid", step_rise_edge, STEP_VALUE);
    if (step_response_edge != step_rise_edge + 1)
      fail("idle: the response was not taken at the edge after s_axil_bvalid rose");

    coef_step_prepare();
    coef_step_access(0, READ_AFTER_WRITE, ADDR_COEF_RLO, latency + 1);
    check_step_word("idle, RLO at the response", step_response_edge, STEP_VALUE);

    coef_step_prepare();
    coef_step_access(0, READ_AFTER_WRITE, ADDR_COEF_ADDR, latency);
    check_step_read("idle, COEF_ADDR at the rise of s_axil_bvalid", step_rise_edge, {22'd0, STEP_WORD});
    expect_register(ADDR_COEF_ADDR, {22'd0, STEP_WORD} + 32'd1, 32'hFFFF_FFFF, "after the idle COEF_ADDR read");

    // WHILE THE FORWARD STEP RUNS
    // The broadcast decides when the write ends, so the first pass times it and the second repeats everything from
    // reset with the read presented for that edge. The simulation is deterministic, so both passes match up to it.
    for (int pass = 0; pass < 2; pass++) begin
      reset_array(1'b0);
      configure_case();
      start_stream(1);
      wait_for_step(find_step(OP_FORWARD), group_cycles_estimate(), running_seen);
      coef_step_prepare();
      if (pass == 0) begin
        coef_step_access(0, READ_NONE, ADDR_COEF_RLO);
        latency = int'(step_rise_edge - step_write_edge);
      end
      else begin
        coef_step_access(0, READ_AFTER_WRITE, ADDR_COEF_RLO, latency);
        check_step_word("running, RLO at the rise of s_axil_bvalid", step_rise_edge, STEP_VALUE);
        if (step_response_edge != step_rise_edge + 1)
          fail("running: the response was not taken at the edge after s_axil_bvalid rose");
      end
      read_status(status);
      if ((status & STATUS_BUSY) == 0 || status_step(status) != find_step(OP_FORWARD))
        fail($sformatf("pass %0d: the forward step was over before the COEF_WHI trial ended (STATUS %h)", pass, status));
      if (pass == 0) begin
        finish_stream(group_cycles_estimate() + 4000);
        wait_until_idle(1000);
      end
    end

    // LATER TRIALS IN THE SAME GROUP
    // read at the response edge after the response waited
    coef_step_prepare();
    coef_step_access(3, READ_AT_RESPONSE, ADDR_COEF_RLO);
    check_step_word("RLO at the held response", step_response_edge, STEP_VALUE);
    if (step_response_edge != step_rise_edge + 4)
      fail("the response was not held for three edges");

    // read one edge after the response
    coef_step_prepare();
    coef_step_access(0, READ_AFTER_RESPONSE, ADDR_COEF_RLO);
    check_step_word("RLO after the response", step_response_edge + 1, NEXT_VALUE);

    // read while the write waits
    coef_step_prepare();
    coef_step_access(0, READ_AFTER_WRITE, ADDR_COEF_RLO, 1);
    check_step_word("RLO while the write waits", step_write_edge + 1, STEP_VALUE);
    if (step_read_edge >= step_rise_edge)
      fail("the read was not accepted before s_axil_bvalid rose");

    // COEF_ADDR at and after the response edge
    coef_step_prepare();
    coef_step_access(2, READ_AT_RESPONSE, ADDR_COEF_ADDR);
    check_step_read("COEF_ADDR at the held response", step_response_edge, {22'd0, STEP_WORD});
    expect_register(ADDR_COEF_ADDR, {22'd0, STEP_WORD} + 32'd1, 32'hFFFF_FFFF, "after the COEF_ADDR read");

    coef_step_prepare();
    coef_step_access(2, READ_AFTER_RESPONSE, ADDR_COEF_ADDR);
    check_step_read("COEF_ADDR after the held response", step_response_edge + 1, {22'd0, STEP_WORD} + 32'd1);
    read_status(status);
    $display("STATUS %h after the later trials", status);

    finish_stream(group_cycles_estimate() + 4000);
    wait_until_idle(1000);
    expect_register(ADDR_GROUPS, 32'd1);
  endtask

  // TEST: READ ADDRESS AHEAD OF THE RESPONSE
  // Each trial offers a second read at the edge after the first read is accepted, while the slave still owes the
  // first response. A write can go with the first read or one edge ahead of it.

  // edges of the last trial, counted in axil_aclk edges
  longint      ahead_start_edge;
  longint      ahead_write_edge;
  longint      ahead_write_rise_edge;
  longint      ahead_write_response_edge;
  longint      ahead_first_edge;
  longint      ahead_first_rise_edge;
  longint      ahead_first_response_edge;
  longint      ahead_second_offer_edge;
  longint      ahead_second_edge;
  longint      ahead_second_response_edge;
  logic [1:0]  ahead_write_response;
  logic [33:0] ahead_first_value;        // {rresp, rdata}
  logic [33:0] ahead_second_value;

  // The first read is offered at once without a write, else read_offset edges after the write is accepted. Its
  // response is taken hold edges after s_axil_rvalid rises.
  task automatic read_ahead_access(logic with_write, logic [11:0] write_address, logic [31:0] write_data,
                                   int read_offset, logic [11:0] first_address, logic [11:0] second_address,
                                   int hold);
    axil_align();
    ahead_start_edge = axil_ticks;
    ahead_write_edge = -1;
    ahead_write_rise_edge = -1;
    ahead_write_response_edge = -1;
    ahead_first_edge = -1;
    ahead_first_rise_edge = -1;
    ahead_first_response_edge = -1;
    ahead_second_offer_edge = -1;
    ahead_second_edge = -1;
    ahead_second_response_edge = -1;
    ahead_write_response = 2'b11;
    ahead_first_value = '1;
    ahead_second_value = '1;
    s_axil_awaddr = write_address;
    s_axil_wdata = write_data;
    s_axil_awvalid = with_write;
    s_axil_wvalid = with_write;
    s_axil_bready = 1'b1;
    s_axil_araddr = first_address;
    s_axil_arvalid = !with_write || read_offset == 0;
    s_axil_rready = hold == 0;
    while (!(ahead_second_response_edge >= 0 && (!with_write || ahead_write_response_edge >= 0))
           && axil_ticks - ahead_start_edge < AXIL_TIMEOUT) begin
      @(axil_tick);

      // handshakes at this edge
      if (aw_fire && w_fire)
        ahead_write_edge = axil_ticks;
      if (aw_fire)
        s_axil_awvalid = 1'b0;
      if (w_fire)
        s_axil_wvalid = 1'b0;
      if (seen_bvalid && ahead_write_rise_edge < 0)
        ahead_write_rise_edge = axil_ticks - 1;
      if (b_fire) begin
        ahead_write_response_edge = axil_ticks;
        ahead_write_response = seen_bresp;
        s_axil_bready = 1'b0;
      end
      if (seen_rvalid && ahead_first_rise_edge < 0)
        ahead_first_rise_edge = axil_ticks - 1;
      if (r_fire && ahead_first_response_edge < 0) begin
        ahead_first_response_edge = axil_ticks;
        ahead_first_value = {seen_rresp, seen_rdata};
      end
      else if (r_fire) begin
        ahead_second_response_edge = axil_ticks;
        ahead_second_value = {seen_rresp, seen_rdata};
      end
      if (ar_fire && ahead_first_edge < 0)
        ahead_first_edge = axil_ticks;
      else if (ar_fire)
        ahead_second_edge = axil_ticks;
      if (ar_fire)
        s_axil_arvalid = 1'b0;

      // requests for the next edge
      if (ahead_first_edge < 0 && !s_axil_arvalid)
        s_axil_arvalid = ahead_write_edge >= 0 && axil_ticks + 1 == ahead_write_edge + read_offset;
      if (ahead_first_edge >= 0 && ahead_second_offer_edge < 0) begin
        s_axil_araddr = second_address;
        s_axil_arvalid = 1'b1;
        ahead_second_offer_edge = axil_ticks + 1;
      end
      s_axil_rready = ahead_second_response_edge < 0
                      && (hold == 0 || (ahead_first_rise_edge >= 0 && axil_ticks >= ahead_first_rise_edge + hold));
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;

    if (ahead_second_response_edge < 0 || (with_write && ahead_write_response_edge < 0))
      fail($sformatf("read-ahead trial not over after %0d edges (reads at %0d and %0d, write response %0d)",
                     AXIL_TIMEOUT, ahead_first_edge, ahead_second_edge, ahead_write_response_edge));
    if (with_write && ahead_write_edge != ahead_start_edge + 1)
      fail($sformatf("write of %h to %h: address and data offered at edge %0d were not both accepted at it (%0d)",
                     write_data, write_address, ahead_start_edge + 1, ahead_write_edge));
    if (with_write && ahead_write_response != OKAY)
      fail($sformatf("write of %h to %h ended with response %0d", write_data, write_address, ahead_write_response));
  endtask

  // Checks where each read was accepted before what it returned, so that a response given to the wrong read
  // cannot pass. A free slave takes a read at the first edge that offers it, and it takes one read at a time.
  task automatic check_read_ahead(string what, longint first_expected_edge, logic [31:0] first_expected,
                                  logic [31:0] second_expected, logic served_late);
    $display("%s: first read at edge %0d, served at +%0d, taken at +%0d, second offered at +%0d, %s +%0d: %h, %h",
             what, ahead_first_edge, ahead_first_rise_edge - ahead_first_edge,
             ahead_first_response_edge - ahead_first_edge, ahead_second_offer_edge - ahead_first_edge,
             "accepted at", ahead_second_edge - ahead_first_edge, ahead_first_value[31:0], ahead_second_value[31:0]);
    if (first_expected == second_expected)
      fail($sformatf("%s: both reads expect %h, so swapped responses would pass", what, first_expected));
    if (ahead_first_edge != first_expected_edge)
      fail($sformatf("%s: first read accepted at edge %0d, expected %0d", what, ahead_first_edge, first_expected_edge));
    if (served_late && ahead_second_offer_edge >= ahead_first_rise_edge)
      fail($sformatf("%s: second read offered at edge %0d, not before the first was served at %0d", what,
                     ahead_second_offer_edge, ahead_first_rise_edge));
    if (ahead_second_offer_edge >= ahead_first_response_edge)
      fail($sformatf("%s: second read offered at edge %0d, not before the first response was taken at %0d", what,
                     ahead_second_offer_edge, ahead_first_response_edge));
    if (ahead_second_edge != ahead_first_response_edge + 1)
      fail($sformatf("%s: second read accepted at edge %0d, expected %0d, the edge after the first response", what,
                     ahead_second_edge, ahead_first_response_edge + 1));
    if (ahead_first_value != {OKAY, first_expected})
      fail($sformatf("%s: first read returned %h with response %0d, expected %h", what, ahead_first_value[31:0],
                     ahead_first_value[33:32], first_expected));
    if (ahead_second_value != {OKAY, second_expected})
      fail($sformatf("%s: second read returned %h with response %0d, expected %h", what, ahead_second_value[31:0],
                     ahead_second_value[33:32], second_expected));
  endtask

  task automatic test_read_ahead();
    logic [31:0] offset_value [0:3];
    logic [31:0] enable_value;
    logic [31:0] step_value;
    logic [31:0] excess_value;
    logic [31:0] expected_address;
    int unsigned pattern;

    pattern = seed * 2654435761 + 777;
    reset_array(1'b0);
    for (int t = 0; t < 4; t++) begin
      pattern = next_random(pattern);
      offset_value[t] = register_value(ADDR_INTERP_OFFSET0 + 12'(4 * t), pattern);
      write_register(ADDR_INTERP_OFFSET0 + 12'(4 * t), pattern);
    end

    // READ WITH A WRITE
    // The write takes effect first, so the read is served one edge late.
    pattern = next_random(pattern);
    enable_value = register_value(ADDR_IRQ_ENABLE, pattern);
    read_ahead_access(1'b1, ADDR_IRQ_ENABLE, pattern, 0, ADDR_IRQ_ENABLE, ADDR_ID, 0);
    check_read_ahead("IRQ_ENABLE with its write, then ID", ahead_start_edge + 1, enable_value, ID_VALUE, 1'b1);

    pattern = next_random(pattern);
    step_value = register_value(ADDR_STEP0 + 12'h014, pattern);
    read_ahead_access(1'b1, ADDR_STEP0 + 12'h014, pattern, 0, ADDR_STEP0 + 12'h014, ADDR_INTERP_OFFSET0 + 12'h008, 0);
    check_read_ahead("STEP5 with its write, then INTERP_OFFSET2", ahead_start_edge + 1, step_value, offset_value[2],
                     1'b1);

    pattern = next_random(pattern);
    excess_value = register_value(ADDR_INTERP_STEP0 + 12'h00C, pattern);
    read_ahead_access(1'b1, ADDR_INTERP_STEP0 + 12'h00C, pattern, 0, ADDR_INTERP_OFFSET0 + 12'h004,
                      ADDR_INTERP_STEP0 + 12'h00C, 0);
    check_read_ahead("INTERP_OFFSET1 with a write of INTERP_STEP3, then INTERP_STEP3", ahead_start_edge + 1,
                     offset_value[1], excess_value, 1'b1);

    // COEF_RLO WHILE COEF_WHI WAITS
    // The write waits for the core clock domain, and the read waits for the write and then for its own word. A read
    // accepted before the write's response returns the word that the write stored.
    for (int trial = 0; trial < 3; trial++) begin
      string what;
      int    read_offset;
      read_offset = (trial == 0) ? 0 : 1;
      if (trial == 0)
        what = "COEF_RLO with COEF_WHI, then ID";
      else if (trial == 1)
        what = "COEF_RLO one edge after COEF_WHI, then ID";
      else
        what = "COEF_RLO one edge after COEF_WHI, then COEF_ADDR";
      coef_step_prepare();
      read_ahead_access(1'b1, ADDR_COEF_WHI, STEP_VALUE[63:32], read_offset, ADDR_COEF_RLO,
                        trial == 2 ? ADDR_COEF_ADDR : ADDR_ID, 0);
      if (ahead_first_edge >= ahead_write_rise_edge)
        fail($sformatf("%s: read accepted at edge %0d, not while the write waited (s_axil_bvalid rose at %0d)", what,
                       ahead_first_edge, ahead_write_rise_edge));
      expected_address = {22'd0, STEP_WORD} + ((ahead_second_edge <= ahead_write_response_edge) ? 32'd0 : 32'd1);
      check_read_ahead(what, ahead_start_edge + 1 + read_offset, STEP_VALUE[31:0],
                       trial == 2 ? expected_address : ID_VALUE, 1'b1);
      expect_register(ADDR_COEF_RHI, STEP_VALUE[63:32], 32'hFFFF_FFFF, what);
      expect_register(ADDR_COEF_ADDR, {22'd0, STEP_WORD} + 32'd2, 32'hFFFF_FFFF, what);
    end

    // BACK-TO-BACK READS WITH THE FIRST RESPONSE HELD
    read_ahead_access(1'b0, '0, '0, 0, ADDR_INTERP_OFFSET0 + 12'h004, ADDR_ID, 3);
    check_read_ahead("INTERP_OFFSET1 held for three edges, then ID", ahead_start_edge + 1, offset_value[1],
                     ID_VALUE, 1'b0);

    read_ahead_access(1'b0, '0, '0, 0, ADDR_STEP0 + 12'h014, ADDR_INTERP_OFFSET0 + 12'h00C, 5);
    check_read_ahead("STEP5 held for five edges, then INTERP_OFFSET3", ahead_start_edge + 1, step_value,
                     offset_value[3], 1'b0);

    // the held COEF_RHI read steps the address before the next read is accepted
    read_ahead_access(1'b0, '0, '0, 0, ADDR_COEF_RHI, ADDR_COEF_ADDR, 2);
    check_read_ahead("COEF_RHI held for two edges, then COEF_ADDR", ahead_start_edge + 1, STEP_VALUE[63:32],
                     {22'd0, STEP_WORD} + 32'd3, 1'b0);
  endtask

  // MAIN
  // A run names one test or several separated by commas, which follow each other in one simulation
  initial begin
    int first;
    if (!$value$plusargs("test=%s", run_tests))
      run_tests = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("test %s, seed %0d", run_tests, seed);
    wait_cycles(4);
    first = 0;
    for (int i = 0; i <= run_tests.len(); i++) begin
      if (i < run_tests.len() && run_tests.getc(i) != ",")
        continue;
      test_name = run_tests.substr(first, i - 1);
      first = i + 1;
      test_start = cycle;
      watchdog_cycles = WATCHDOG_CYCLES;
      case (test_name)
        "workload":     test_workload();
        "azimuth":      test_azimuth();
        "lengths":      test_lengths();
        "backpressure": test_backpressure();
        "registers":    test_registers();
        "resets":       test_resets();
        "power":        test_power();
        "kernel":       test_kernel();
        "mbist":        test_mbist();
        "swap":         test_swap();
        "block_shift":  test_block_shift();
        "prog_len":     test_prog_len();
        "mbist_start":  test_mbist_start();
        "kernel_hold":  test_kernel_hold();
        "coef_edge":    test_coef_edge();
        "read_ahead":   test_read_ahead();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      $display("test %s ended at cycle %0d with %0d errors so far", test_name, cycle, failures);
    end
    test_name = run_tests;
    finish_run();
  end

  // WATCHDOG
  initial begin
    forever begin
      @(clk_tick);
      if (cycle - test_start >= watchdog_cycles) begin
        fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

endmodule
