// Power-down and power-up of the tile domain with unknown tile outputs while it is off.
`timescale 1ns / 1ps
module ifp_power_tb;

  localparam real PERIOD = 8.695;
  localparam int OFF_CYCLES = 300;
  localparam int RESET_CYCLES = 12;
  localparam int STOP_CYCLES = 4;
  localparam int AFTER_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam int AXIL_TIMEOUT = 200;
  localparam logic [31:0] ID_VALUE = 32'h1F90_0100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCK AND PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pwr_off_req = 1'b0;
  wire         pwr_off_ack;
  logic [63:0] s_axis_tdata = 64'd0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [7:0]  s_axis_tuser = 8'd0;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire         m_axis_tlast;
  wire  [15:0] m_axis_tuser;
  wire         axil_aclk;
  logic        s_axil_aresetn = 1'b0;
  logic [11:0] s_axil_awaddr = 12'd0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = 32'd0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = 12'd0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  wire         s_axil_irq;
  wire  [19:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

  ifp_array dut (
    .clk(clk),
    .rst_n(rst_n),
    .pwr_off_req(pwr_off_req),
    .pwr_off_ack(pwr_off_ack),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .axil_aclk(axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(3'b000),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(4'hF),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(3'b000),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_irq(s_axil_irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'h00000),
    .scan_out(scan_out)
  );

  // TILE OUTPUTS AND CLAMP ENABLE
  // The include names the top-side nets of every tile output, which differ
  // between the RTL and a netlist. It defines force_tile_outputs and
  // release_tile_outputs, and the macro CLAMP_ENABLE.
  `include "tile_outputs.svh"

  int    errors = 0;
  string negative = "";
  int    phase = 0;     // 1 from the power-down request on, read by the unknown-value check

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%t %s", $realtime, message);
  endtask

  // AXI4-LITE MASTER
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(posedge axil_aclk);
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wvalid <= 1'b1;
    do begin
      @(posedge axil_aclk);
      if (s_axil_awready) s_axil_awvalid <= 1'b0;
      if (s_axil_wready) s_axil_wvalid <= 1'b0;
      waited++;
    end while ((s_axil_awvalid || s_axil_wvalid) && waited < AXIL_TIMEOUT);
    while (!s_axil_bvalid && waited < AXIL_TIMEOUT) begin
      @(posedge axil_aclk);
      waited++;
    end
    response = (waited < AXIL_TIMEOUT) ? s_axil_bresp : 2'bxx;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(posedge axil_aclk);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    do begin
      @(posedge axil_aclk);
      waited++;
    end while (!s_axil_arready && waited < AXIL_TIMEOUT);
    s_axil_arvalid <= 1'b0;
    while (!s_axil_rvalid && waited < AXIL_TIMEOUT) begin
      @(posedge axil_aclk);
      waited++;
    end
    data = s_axil_rdata;
    response = (waited < AXIL_TIMEOUT) ? s_axil_rresp : 2'bxx;
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axil_write(address, data, response);
    if (response !== expected) fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== OKAY || (data & mask) !== (expected & mask))
      fail($sformatf("read of %h returned %h (%b), expected %h under mask %h", address, data, response, expected, mask));
  endtask

  task automatic wait_ack(input logic level);
    int waited = 0;
    while (pwr_off_ack !== level && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (pwr_off_ack !== level) fail($sformatf("pwr_off_ack did not reach %b", level));
  endtask

  // OUTPUT CHECKS
  // Unknowns are found by XOR reduction, because Icarus misreads $isunknown
  // of a concatenation. A netlist's scan outputs carry the last flop of each
  // chain, which may have no reset, so check_x.py judges them against their
  // state before the power-down.
  bit check_outputs = 0;
  always @(negedge clk) begin
    if (check_outputs) begin
      if ((^{pwr_off_ack, s_axis_tready, m_axis_tvalid, m_axis_tlast, axil_aclk,
             s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_irq}) === 1'bx)
        fail($sformatf("unknown control output {ack, tready, tvalid, tlast, aclk, awready, wready, bvalid, arready, rvalid, irq} = %b",
                       {pwr_off_ack, s_axis_tready, m_axis_tvalid, m_axis_tlast, axil_aclk,
                        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_irq}));
      if (m_axis_tvalid === 1'b1 && (^{m_axis_tdata, m_axis_tuser}) === 1'bx)
        fail("unknown output beat");
      if (s_axil_rvalid === 1'b1 && (^{s_axil_rdata, s_axil_rresp}) === 1'bx)
        fail($sformatf("unknown read data %h response %b", s_axil_rdata, s_axil_rresp));
      if (s_axil_bvalid === 1'b1 && (^s_axil_bresp) === 1'bx)
        fail("unknown write response");
      if (pwr_off_ack === 1'b1 && s_axis_tready !== 1'b0)
        fail("input stream ready while the array is off");
    end
  end

  // OFF STATE CHECKS
  // From the acknowledge until pwr_off_req falls, the core reset included,
  // the array must stay clamped and acknowledged off.
  bit check_off = 0;
  always @(negedge clk) begin
    if (check_off) begin
      if (pwr_off_ack !== 1'b1)
        fail($sformatf("pwr_off_ack %b while the array is off", pwr_off_ack));
      if (`CLAMP_ENABLE !== 1'b0)
        fail($sformatf("clamp enable %b while the array is off", `CLAMP_ENABLE));
    end
  end

  // TILE DOMAIN OFF
  // Tile outputs go unknown from the acknowledge until the clamps open, when
  // the powered tiles drive their reset values again. The negative runs open
  // the clamps over the whole off time, or from the core reset on.
  initial begin
    void'($value$plusargs("negative=%s", negative));
    wait (phase == 1);
    @(posedge pwr_off_ack);
    force_tile_outputs();
    if (negative == "off") force `CLAMP_ENABLE = 1'b1;
    wait (phase == 2);
    if (negative == "reset") begin
      @(negedge rst_n);
      repeat (STOP_CYCLES) @(posedge clk);
      force `CLAMP_ENABLE = 1'b1;
    end
    wait (phase == 3);
    if (negative != "") release `CLAMP_ENABLE;
    @(posedge `CLAMP_ENABLE);
    release_tile_outputs();
  end

  initial begin
    $dumpfile("power.vcd");
    $dumpvars(0, dut);
    $dumpvars(1, ifp_power_tb);

    // RESET AND POWER-UP
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge axil_aclk);
    s_axil_aresetn <= 1'b1;
    @(posedge axil_aclk);
    check_outputs = 1;
    wait_ack(1'b0);

    // REGISTERS BEFORE THE POWER-DOWN
    expect_read(12'h000, 32'hFFFF_FFFF, ID_VALUE);
    expect_write(12'h060, 32'h0000_001F, OKAY);
    expect_write(12'h00C, 32'h0000_0000, OKAY);
    expect_write(12'h028, 32'h0001_0002, OKAY);
    expect_write(12'h050, 32'h0000_1234, OKAY);
    expect_write(12'h0A0, 32'h0000_0105, OKAY);
    expect_write(12'h0A4, 32'h0000_0ABC, OKAY);
    repeat (20) @(posedge clk);

    // POWER-DOWN
    phase = 1;
    pwr_off_req <= 1'b1;
    wait_ack(1'b1);
    check_off = 1;
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= 64'h0123_4567_89AB_CDEF;

    // ACCESSES WHILE OFF
    expect_read(12'h008, 32'h0000_0003, 32'h0000_0001);
    expect_write(12'h0A4, 32'h0000_0123, SLVERR);
    expect_write(12'h070, 32'h0000_0002, SLVERR);
    expect_write(12'h054, 32'h0000_4321, OKAY);
    expect_read(12'h054, 32'h0000_FFFF, 32'h0000_4321);
    expect_read(12'h028, 32'hFFFF_FFFF, 32'h0001_0002);
    expect_read(12'h064, 32'h0000_0002, 32'h0000_0002);
    expect_read(12'h074, 32'hFFFF_FFFF, 32'h0000_0000);
    repeat (OFF_CYCLES) @(posedge clk);

    // CORE RESET WHILE OFF
    // The AXI4-Lite handshake is not part of the core reset, so
    // s_axil_aresetn stays high.
    phase = 2;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (STOP_CYCLES) @(posedge clk);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      if (axil_aclk !== 1'b0) fail($sformatf("axil_aclk %b while the core is in reset", axil_aclk));
      if (s_axil_irq !== 1'b0) fail($sformatf("s_axil_irq %b while the core is in reset", s_axil_irq));
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("stream tready %b tvalid %b while the core is in reset", s_axis_tready, m_axis_tvalid));
    end
    @(posedge clk);
    rst_n <= 1'b1;

    // REGISTERS AFTER THE CORE RESET
    expect_read(12'h008, 32'h0000_0003, 32'h0000_0001);
    expect_read(12'h000, 32'hFFFF_FFFF, ID_VALUE);
    expect_read(12'h00C, 32'hFFFF_FFFF, 32'h0000_0002);
    expect_read(12'h020, 32'hFFFF_FFFF, 32'h0000_0010);
    expect_read(12'h028, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_read(12'h050, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_read(12'h054, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_read(12'h060, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_read(12'h064, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_read(12'h0A0, 32'hFFFF_FFFF, 32'h0000_0000);
    if (s_axil_irq !== 1'b0) fail("s_axil_irq set after the core reset");
    expect_write(12'h0A4, 32'h0000_0789, SLVERR);
    expect_write(12'h070, 32'h0000_0002, SLVERR);
    expect_write(12'h060, 32'h0000_001F, OKAY);
    expect_write(12'h054, 32'h0000_5678, OKAY);
    repeat (OFF_CYCLES) @(posedge clk);
    expect_read(12'h008, 32'h0000_0003, 32'h0000_0001);
    s_axis_tvalid <= 1'b0;

    // POWER-UP
    phase = 3;
    check_off = 0;
    pwr_off_req <= 1'b0;
    wait_ack(1'b0);
    expect_read(12'h008, 32'h0000_0003, 32'h0000_0000);
    expect_read(12'h064, 32'h0000_0010, 32'h0000_0010);
    expect_write(12'h0A4, 32'h0000_0456, OKAY);
    expect_read(12'h054, 32'h0000_FFFF, 32'h0000_5678);
    if (s_axil_irq !== 1'b1) fail("s_axil_irq not set by the power-up");
    repeat (AFTER_CYCLES) @(posedge clk);
    phase = 4;
    @(posedge clk);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
