// Output stream port with its queue and group count.
module ifp_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,

  input  logic        issue,
  output logic        issue_ok,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [15:0] beat_user,
  input  logic        beat_last,
  output logic        idle,
  output logic [31:0] groups,
  output logic        group_event,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [15:0] m_axis_tuser
);

  localparam int ENTRY = 81;

  logic [ENTRY-1:0]      fifo [8];
  logic [2:0]            fifo_read;
  logic [2:0]            fifo_write;
  logic [3:0]            fifo_count;
  logic [2:0]            in_flight;
  logic                  load;
  logic                  pop;
  logic                  taken_last;
  logic [1:0]            group_pulse;

  // QUEUE
  // A read is issued only while the queue can hold it together with every
  // read still on its way from the corner-turn SRAMs.
  assign issue_ok = ({1'b0, fifo_count} + {2'b00, in_flight}) < 5'd8;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      fifo[fifo_write] <= {beat_last, beat_user, beat_data};
    end
  end

  // OUTPUT REGISTERS
  // m_axis_tready goes straight to the load enable, because a beat that is
  // taken must be replaced on the same edge. A pending core reset withdraws
  // the beat one edge early, so that no beat is taken as the core resets.
  assign load = ~m_axis_tvalid | m_axis_tready;
  assign pop = load & (fifo_count != 4'd0) & ~stop;
  assign taken_last = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  always_ff @(posedge clk) begin
    if (pop) begin
      {m_axis_tuser, m_axis_tdata} <= fifo[fifo_read][79:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= 3'd0;
      fifo_write <= 3'd0;
      fifo_count <= 4'd0;
      in_flight <= 3'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      groups <= 32'd0;
      group_pulse <= 2'b00;
    end else begin
      in_flight <= in_flight + {2'b00, issue} - {2'b00, beat_valid};
      fifo_count <= fifo_count + {3'b000, beat_valid} - {3'b000, pop};
      if (beat_valid) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
        m_axis_tlast <= fifo[fifo_read][80];
      end
      if (load | stop) begin
        m_axis_tvalid <= (fifo_count != 4'd0) & ~stop;
      end
      if (taken_last) begin
        groups <= groups + 32'd1;
      end
      group_pulse <= {group_pulse[0], taken_last};
    end
  end

  assign group_event = |group_pulse;
  assign idle = (fifo_count == 4'd0) & (in_flight == 3'd0) & ~m_axis_tvalid;

endmodule
