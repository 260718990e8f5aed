// Four-state reset of the array from an unknown start.
`timescale 1ns / 1ps
module ifp_reset_tb;

  localparam real PERIOD = 8.695;
  localparam int RESET_CYCLES = 6;
  localparam int CORE_RESET_CYCLES = 5;     // rst_n to the core reset through the synchronizer
  localparam int AXIL_RESET_EDGES = 3;
  localparam int CHECK_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'h1F90_0100;

  // CLOCK AND PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pwr_off_req = 1'b0;
  wire         pwr_off_ack;
  logic [63:0] s_axis_tdata = 'x;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tlast = 1'bx;
  logic [7:0]  s_axis_tuser = 'x;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire         m_axis_tlast;
  wire  [15:0] m_axis_tuser;
  wire         axil_aclk;
  logic        s_axil_aresetn = 1'b0;
  logic [11:0] s_axil_awaddr = 'x;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = 'x;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = 'x;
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

  // CONTROL OUTPUTS
  // A netlist's scan outputs carry the last flop of each chain, which may have
  // no reset, so they are reported and not counted.
  wire [4:0] stream_controls = {pwr_off_ack, s_axis_tready, m_axis_tvalid, m_axis_tlast, axil_aclk};
  wire [5:0] axil_controls = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_irq};

  // ul_last has no reset in the tile and counts only with ul_valid.
  wire [6:0] tile_controls [4];
  wire [1:0] tile_last [4];
  assign tile_controls[0] = {dut.u_tile0.cmd_done, dut.u_tile0.ld_ready, dut.u_tile0.ld_full, dut.u_tile0.ul_valid,
                             dut.u_tile0.coef_req, dut.u_tile0.mbist_done, dut.u_tile0.mbist_fail};
  assign tile_controls[1] = {dut.u_tile1.cmd_done, dut.u_tile1.ld_ready, dut.u_tile1.ld_full, dut.u_tile1.ul_valid,
                             dut.u_tile1.coef_req, dut.u_tile1.mbist_done, dut.u_tile1.mbist_fail};
  assign tile_controls[2] = {dut.u_tile2.cmd_done, dut.u_tile2.ld_ready, dut.u_tile2.ld_full, dut.u_tile2.ul_valid,
                             dut.u_tile2.coef_req, dut.u_tile2.mbist_done, dut.u_tile2.mbist_fail};
  assign tile_controls[3] = {dut.u_tile3.cmd_done, dut.u_tile3.ld_ready, dut.u_tile3.ld_full, dut.u_tile3.ul_valid,
                             dut.u_tile3.coef_req, dut.u_tile3.mbist_done, dut.u_tile3.mbist_fail};
  assign tile_last[0] = {dut.u_tile0.ul_valid, dut.u_tile0.ul_last};
  assign tile_last[1] = {dut.u_tile1.ul_valid, dut.u_tile1.ul_last};
  assign tile_last[2] = {dut.u_tile2.ul_valid, dut.u_tile2.ul_last};
  assign tile_last[3] = {dut.u_tile3.ul_valid, dut.u_tile3.ul_last};

  int errors = 0;
  bit last_noted = 0;
  bit check_core = 0;
  bit check_axil = 0;

  // Outputs are sampled just before each rising edge. Unknowns are found by
  // XOR reduction, because Icarus misreads $isunknown of a concatenation.
  always @(negedge clk) begin
    if (check_core && (^stream_controls) === 1'bx) begin
      errors++;
      if (errors <= 10) $display("%t unknown control output {ack, tready, tvalid, tlast, aclk} = %b", $realtime, stream_controls);
    end
    if (check_core) begin
      for (int t = 0; t < 4; t++) begin
        if ((^tile_controls[t]) === 1'bx) begin
          errors++;
          if (errors <= 10) $display("%t unknown control output of u_tile%0d = %b", $realtime, t, tile_controls[t]);
        end
        if (tile_last[t][1] !== 1'b0 && (^tile_last[t]) === 1'bx) begin
          errors++;
          if (errors <= 10) $display("%t unknown ul_valid or ul_last of u_tile%0d = %b", $realtime, t, tile_last[t]);
        end
        if (!last_noted && tile_last[t] === 2'b0x) begin
          last_noted = 1;
          $display("note: u_tile%0d ul_last is unknown while ul_valid is 0", t);
        end
      end
    end
    if (check_axil && (^axil_controls) === 1'bx) begin
      errors++;
      if (errors <= 10) $display("%t unknown AXI4-Lite control output = %b", $realtime, axil_controls);
    end
  end

  // ID READ
  task automatic read_id(output logic [31:0] data, output logic [1:0] response);
    @(posedge axil_aclk);
    s_axil_araddr <= 12'h000;
    s_axil_arvalid <= 1'b1;
    do @(posedge axil_aclk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    s_axil_araddr <= 'x;
    while (!s_axil_rvalid) @(posedge axil_aclk);
    data = s_axil_rdata;
    response = s_axil_rresp;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;

    // RESET
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    check_core = 1;
    repeat (RESET_CYCLES - CORE_RESET_CYCLES + 1) @(posedge clk);
    rst_n <= 1'b1;

    // AXI4-LITE RESET
    // The handshake is reset on axil_aclk, which runs only once the core has left its reset.
    repeat (AXIL_RESET_EDGES) @(posedge axil_aclk);
    s_axil_aresetn <= 1'b1;
    @(posedge axil_aclk);
    check_axil = 1;

    // AFTER THE RESET
    fork
      read_id(data, response);
      begin
        repeat (CHECK_CYCLES) @(posedge clk);
        data = 'x;
        $display("no read response within %0d cycles", CHECK_CYCLES);
      end
    join_any
    disable fork;
    if (data !== ID_VALUE || response !== 2'b00) begin
      errors++;
      $display("ID read returned %h with response %b", data, response);
    end
    repeat (CHECK_CYCLES) @(posedge clk);
    if (pwr_off_ack !== 1'b0) begin
      errors++;
      $display("the array did not power up after the reset (pwr_off_ack %b)", pwr_off_ack);
    end

    if ((^scan_out) === 1'bx) $display("note: scan_out is %b at the end", scan_out);
    if (errors == 0) $display("PASS no unknown control output after the reset");
    else $display("FAIL %0d unknown or wrong control outputs after the reset", errors);
    $finish;
  end

endmodule
