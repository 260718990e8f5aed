// AXI4-Lite slave and register file on the divided clock.
module ifp_axil_regs (
  input  logic             clk_axil,
  input  logic             rst_n,

  // AXI4-LITE
  input  logic             s_axil_aresetn,
  input  logic [11:0]      s_axil_awaddr,
  input  logic [2:0]       s_axil_awprot,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic [2:0]       s_axil_arprot,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic             s_axil_irq,

  // CONFIGURATION
  output logic             run,
  output logic [1:0]       line_len,
  output logic [3:0]       prog_len,
  output logic [7:0][1:0]  step_op,
  output logic [7:0]       step_ref,
  output logic [7:0][8:0]  step_base,
  output logic [3:0][25:0] interp_offset,
  output logic [3:0][15:0] interp_step,

  // COEFFICIENT WINDOW
  output logic             coef_request,
  output logic             coef_write,
  output logic             coef_table,
  output logic [8:0]       coef_word,
  output logic [63:0]      coef_data,
  input  logic             coef_ack,
  input  logic [63:0]      coef_read_data,

  // CONTROL WINDOW
  output logic             control_request,
  output logic             control_kind,
  output logic [1:0]       control_tile,
  output logic [5:0]       control_entry,
  output logic [11:0]      control_data,
  input  logic             control_ack,
  input  logic             control_error,

  // STATUS AND EVENTS
  input  logic             status_off,
  input  logic             status_drain,
  input  logic             status_busy,
  input  logic [2:0]       status_step,
  input  logic [15:0]      discard_beats,
  input  logic [31:0]      groups,
  input  logic [11:0]      mbist_status,
  input  logic             event_group,
  input  logic             event_off,
  input  logic             event_mbist,
  input  logic             event_tlast,
  input  logic             event_on,
  input  logic             event_drain
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_LINE_LEN    = 12'h00C;
  localparam logic [11:0] ADDR_PROG_LEN    = 12'h010;
  localparam logic [11:0] ADDR_GROUPS      = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h060;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h064;
  localparam logic [11:0] ADDR_MBIST_CTRL  = 12'h070;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h074;
  localparam logic [11:0] ADDR_COEF_ADDR   = 12'h080;
  localparam logic [11:0] ADDR_COEF_WLO    = 12'h084;
  localparam logic [11:0] ADDR_COEF_WHI    = 12'h088;
  localparam logic [11:0] ADDR_COEF_RLO    = 12'h08C;
  localparam logic [11:0] ADDR_COEF_RHI    = 12'h090;
  localparam logic [11:0] ADDR_KT_ADDR     = 12'h0A0;
  localparam logic [11:0] ADDR_KT_DATA     = 12'h0A4;
  localparam logic [31:0] DESIGN_ID        = 32'h1F90_0100;
  localparam logic [1:0]  OKAY             = 2'b00;
  localparam logic [1:0]  SLVERR           = 2'b10;

  logic        aw_full;
  logic [11:0] aw_address;
  logic        w_full;
  logic [31:0] w_data;
  logic        write_wait;
  logic        write_go;
  logic        write_coef;
  logic        write_control;
  logic        write_register;
  logic        write_done;

  logic        ar_full;
  logic [11:0] ar_address;
  logic        read_wait;
  logic        read_go;
  logic        read_coef;
  logic        read_done;
  logic [31:0] read_value;

  logic        coef_busy;
  logic        control_busy;
  logic        coef_step_write;
  logic        coef_step_held;
  logic        coef_step_read;
  logic        coef_response;

  logic [4:0]  irq_enable;
  logic [4:0]  irq_status;
  logic [4:0]  irq_events;
  logic [8:0]  coef_address_word;
  logic        coef_address_table;
  logic [31:0] coef_low;
  logic [31:0] coef_high;
  logic [5:0]  kt_entry;
  logic [1:0]  kt_tile;

  // WRITE CHANNELS
  // A write that needs the core clock domain holds its response until that
  // domain answers, and a write goes ahead of a read accepted with it.
  assign coef_busy = coef_request ^ coef_ack;
  assign control_busy = control_request ^ control_ack;
  assign write_coef = (aw_address == ADDR_COEF_WHI);
  assign write_control = (aw_address == ADDR_KT_DATA) | (aw_address == ADDR_MBIST_CTRL);
  // Effects wait for s_axil_aresetn, because the handshake flops hold their
  // power-on values until the first edge of the restarted clock clears them.
  assign write_go = s_axil_aresetn & aw_full & w_full & ~s_axil_bvalid & ~write_wait & ~(write_coef & coef_busy) & ~(write_control & control_busy);
  assign write_register = write_go & ~write_coef & ~write_control;
  assign write_done = s_axil_aresetn & write_wait & ~(write_coef ? coef_busy : control_busy);

  always_ff @(posedge clk_axil) begin
    if (s_axil_awvalid & s_axil_awready) begin
      aw_address <= {s_axil_awaddr[11:2], 2'b00};
    end
    if (s_axil_wvalid & s_axil_wready) begin
      w_data <= s_axil_wdata;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (!s_axil_aresetn) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_wait <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      if (s_axil_awvalid & s_axil_awready) begin
        aw_full <= 1'b1;
      end
      if (s_axil_wvalid & s_axil_wready) begin
        w_full <= 1'b1;
      end
      s_axil_awready <= ~aw_full & ~(s_axil_awvalid & s_axil_awready);
      s_axil_wready <= ~w_full & ~(s_axil_wvalid & s_axil_wready);
      if (write_go & ~write_register) begin
        write_wait <= 1'b1;
      end
      if (write_register | write_done) begin
        write_wait <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= (write_done & ~write_coef & control_error) ? SLVERR : OKAY;
      end
      if (s_axil_bvalid & s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
        aw_full <= 1'b0;
        w_full <= 1'b0;
        s_axil_awready <= 1'b1;
        s_axil_wready <= 1'b1;
      end
    end
  end

  // READ CHANNELS
  // Every read ends with OKAY, unmapped addresses included.
  assign s_axil_rresp = OKAY;
  assign read_coef = (ar_address == ADDR_COEF_RLO);
  assign read_go = s_axil_aresetn & ar_full & ~s_axil_rvalid & ~read_wait & ~write_go & ~(read_coef & coef_busy);
  assign read_done = s_axil_aresetn & read_wait & ~coef_busy;

  always_ff @(posedge clk_axil) begin
    if (s_axil_arvalid & s_axil_arready) begin
      ar_address <= {s_axil_araddr[11:2], 2'b00};
    end
    if (read_go & ~read_coef) begin
      s_axil_rdata <= read_value;
    end
    if (read_done) begin
      s_axil_rdata <= coef_read_data[31:0];
    end
  end

  always_ff @(posedge clk_axil) begin
    if (!s_axil_aresetn) begin
      s_axil_arready <= 1'b0;
      ar_full <= 1'b0;
      read_wait <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      if (s_axil_arvalid & s_axil_arready) begin
        ar_full <= 1'b1;
      end
      s_axil_arready <= ~ar_full & ~(s_axil_arvalid & s_axil_arready);
      if (read_go & read_coef) begin
        read_wait <= 1'b1;
      end
      if ((read_go & ~read_coef) | read_done) begin
        read_wait <= 1'b0;
        s_axil_rvalid <= 1'b1;
      end
      if (s_axil_rvalid & s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
        ar_full <= 1'b0;
        s_axil_arready <= 1'b1;
      end
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = 32'd0;
    case (ar_address)
      ADDR_ID:           read_value = DESIGN_ID;
      ADDR_CTRL:         read_value = {31'd0, run};
      ADDR_STATUS:       read_value = {discard_beats, 9'd0, status_step, irq_status[3], status_busy, status_drain, status_off};
      ADDR_LINE_LEN:     read_value = {30'd0, line_len};
      ADDR_PROG_LEN:     read_value = {28'd0, prog_len};
      ADDR_GROUPS:       read_value = groups;
      ADDR_IRQ_ENABLE:   read_value = {27'd0, irq_enable};
      ADDR_IRQ_STATUS:   read_value = {27'd0, irq_status};
      ADDR_MBIST_STATUS: read_value = {20'd0, mbist_status};
      ADDR_COEF_ADDR:    read_value = {22'd0, coef_address_table, coef_address_word};
      ADDR_COEF_WLO:     read_value = coef_low;
      ADDR_COEF_RHI:     read_value = coef_high;
      ADDR_KT_ADDR:      read_value = {22'd0, kt_tile, 2'd0, kt_entry};
      default: begin
        for (int k = 0; k < 8; k++) begin
          if (ar_address == 12'h020 + 12'(4 * k)) begin
            read_value = {7'd0, step_base[k], 11'd0, step_ref[k], 2'd0, step_op[k]};
          end
        end
        for (int t = 0; t < 4; t++) begin
          if (ar_address == 12'h040 + 12'(4 * t)) begin
            read_value = {6'd0, interp_offset[t]};
          end
          if (ar_address == 12'h050 + 12'(4 * t)) begin
            read_value = {16'd0, interp_step[t]};
          end
        end
      end
    endcase
  end

  // REGISTER FILE
  assign irq_events = {event_on, event_tlast, event_mbist, event_off, event_group};
  assign coef_step_read = read_go & (ar_address == ADDR_COEF_RHI);

  // A COEF_WHI write moves the address when its response is taken. A read
  // accepted at that edge takes its word one edge later, so the step is held
  // for that edge to give it the address before the step.
  assign coef_response = s_axil_aresetn & s_axil_bvalid & s_axil_bready & write_coef;
  assign coef_step_write = (coef_response & ~(s_axil_arvalid & s_axil_arready)) | coef_step_held;

  always_ff @(posedge clk_axil or negedge rst_n) begin
    if (!rst_n) begin
      coef_step_held <= 1'b0;
    end else begin
      coef_step_held <= coef_response & s_axil_arvalid & s_axil_arready;
    end
  end

  always_ff @(posedge clk_axil or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      line_len <= 2'd2;
      prog_len <= 4'd2;
      step_op <= {12'd0, 2'd1, 2'd0};
      step_ref <= 8'b0000_0001;
      step_base <= '0;
      interp_offset <= '0;
      interp_step <= '0;
      irq_enable <= 5'd0;
      irq_status <= 5'd0;
      coef_address_word <= 9'd0;
      coef_address_table <= 1'b0;
      coef_low <= 32'd0;
      coef_high <= 32'd0;
      kt_entry <= 6'd0;
      kt_tile <= 2'd0;
      s_axil_irq <= 1'b0;
    end else begin
      s_axil_irq <= |(irq_status & irq_enable);
      irq_status <= irq_status | irq_events;
      if (event_drain) begin
        run <= 1'b0;
      end
      coef_address_word <= coef_address_word + {8'd0, coef_step_write} + {8'd0, coef_step_read};
      if (read_done) begin
        coef_high <= coef_read_data[63:32];
      end
      if (write_register) begin
        case (aw_address)
          ADDR_CTRL: begin
            run <= w_data[0] & ~event_drain;
          end
          ADDR_LINE_LEN: begin
            line_len <= (w_data[1:0] == 2'd3) ? 2'd2 : w_data[1:0];
          end
          ADDR_PROG_LEN: begin
            if (w_data[3:0] == 4'd0) begin
              prog_len <= 4'd1;
            end else if (w_data[3:0] > 4'd8) begin
              prog_len <= 4'd8;
            end else begin
              prog_len <= w_data[3:0];
            end
          end
          ADDR_IRQ_ENABLE: begin
            irq_enable <= w_data[4:0];
          end
          ADDR_IRQ_STATUS: begin
            irq_status <= (irq_status & ~w_data[4:0]) | irq_events;
          end
          ADDR_COEF_ADDR: begin
            coef_address_word <= w_data[8:0];
            coef_address_table <= w_data[9];
          end
          ADDR_COEF_WLO: begin
            coef_low <= w_data;
          end
          ADDR_KT_ADDR: begin
            kt_entry <= w_data[5:0];
            kt_tile <= w_data[9:8];
          end
          default: begin
            for (int k = 0; k < 8; k++) begin
              if (aw_address == 12'h020 + 12'(4 * k)) begin
                step_op[k] <= w_data[1:0];
                step_ref[k] <= w_data[4];
                step_base[k] <= w_data[24:16];
              end
            end
            for (int t = 0; t < 4; t++) begin
              if (aw_address == 12'h040 + 12'(4 * t)) begin
                interp_offset[t] <= w_data[25:0];
              end
              if (aw_address == 12'h050 + 12'(4 * t)) begin
                interp_step[t] <= w_data[15:0];
              end
            end
          end
        endcase
      end
    end
  end

  // WINDOW REQUESTS
  // Each request toggles its line and stays pending until the core domain
  // toggles the answer back. Both ends are cleared by the core reset, so a
  // transfer caught by it completes with OKAY afterwards.
  always_ff @(posedge clk_axil or negedge rst_n) begin
    if (!rst_n) begin
      coef_request <= 1'b0;
      control_request <= 1'b0;
    end else begin
      if ((write_go & write_coef) | (read_go & read_coef)) begin
        coef_request <= ~coef_request;
      end
      if (write_go & write_control) begin
        control_request <= ~control_request;
      end
    end
  end

  always_ff @(posedge clk_axil) begin
    if (write_go & write_coef) begin
      coef_write <= 1'b1;
      coef_table <= coef_address_table;
      coef_word <= coef_address_word;
      coef_data <= {w_data, coef_low};
    end else if (read_go & read_coef) begin
      coef_write <= 1'b0;
      coef_table <= coef_address_table;
      coef_word <= coef_address_word;
    end
    if (write_go & write_control) begin
      control_kind <= (aw_address == ADDR_MBIST_CTRL);
      control_tile <= kt_tile;
      control_entry <= kt_entry;
      control_data <= w_data[11:0];
    end
  end

endmodule
