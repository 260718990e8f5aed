// Power sequencer for the switched tile domain.
module ifp_power_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       pwr_off_req,
  output logic       pwr_off_ack,
  input  logic       array_empty,       // nothing left to run or unload
  output logic       array_on,
  output logic       input_open,        // the input stream may take beats
  output logic       draining,
  output logic       tile_hold,         // tiles in reset, their top state is cleared
  output logic       clamp_pass,
  output logic       tile_rst_n,
  output logic [3:0] tile_clk,
  output logic       drain_event,
  output logic       off_event,
  output logic       on_event
);

  typedef enum logic [2:0] {
    OFF,
    POWER_UP,
    ON,
    DRAIN,
    POWER_DOWN
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic       request;
  logic       pass;
  logic       tile_reset;
  logic       clock_enable;
  logic       acknowledge;
  logic [1:0] drain_pulse;
  logic [1:0] off_pulse;
  logic [1:0] on_pulse;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    request <= pwr_off_req;
  end

  // SEQUENCE
  // Reset lands in the off state, so the clamps stay closed until the
  // power-up order has run, whatever the state of VDD_ARRAY.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      count <= 3'd0;
      pass <= 1'b0;
      tile_reset <= 1'b1;
      clock_enable <= 1'b0;
      acknowledge <= 1'b1;
    end else begin
      case (state)
        OFF: begin
          count <= 3'd0;
          if (!request) begin
            clock_enable <= 1'b1;
            state <= POWER_UP;
          end
        end
        POWER_UP: begin
          count <= count + 3'd1;
          if (count == 3'd3) begin
            tile_reset <= 1'b0;
          end
          if (count == 3'd5) begin
            pass <= 1'b1;
          end
          if (count == 3'd6) begin
            acknowledge <= 1'b0;
            state <= ON;
          end
        end
        ON: begin
          count <= 3'd0;
          if (request) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          count <= 3'd0;
          if (array_empty) begin
            pass <= 1'b0;
            state <= POWER_DOWN;
          end
        end
        default: begin
          count <= count + 3'd1;
          if (count == 3'd0) begin
            tile_reset <= 1'b1;
          end
          if (count == 3'd1) begin
            clock_enable <= 1'b0;
          end
          if (count == 3'd2) begin
            acknowledge <= 1'b1;
            state <= OFF;
          end
        end
      endcase
    end
  end

  assign pwr_off_ack = acknowledge;
  assign array_on = (state == ON);
  assign input_open = (state == ON) & ~request;
  assign draining = (state == DRAIN) | (state == POWER_DOWN);
  assign tile_hold = tile_reset;

  // EVENTS
  // Each event is held for two clk cycles so that one clk_axil edge sees it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pulse <= 2'b00;
      off_pulse <= 2'b00;
      on_pulse <= 2'b00;
    end else begin
      drain_pulse <= {drain_pulse[0], (state == ON) & request};
      off_pulse <= {off_pulse[0], (state == POWER_DOWN) & (count == 3'd2)};
      on_pulse <= {on_pulse[0], (state == POWER_UP) & (count == 3'd6)};
    end
  end

  assign drain_event = |drain_pulse;
  assign off_event = |off_pulse;
  assign on_event = |on_pulse;

  // TEST OVERRIDE
  // In test mode the clamps, tile reset and clock gate are forced open so
  // that scan shift through this block cannot cut or clear the tile chains.
  assign clamp_pass = pass | test_mode;
  assign tile_rst_n = ~tile_reset | test_mode;

  // TILE CLOCK GATES
  for (genvar t = 0; t < 4; t++) begin : g_gate
    ifp_clock_gate u_gate (
      .clk(clk),
      .enable(clock_enable),
      .test_mode(test_mode),
      .gated_clk(tile_clk[t])
    );
  end

endmodule
