// Ping-pong corner-turn buffer between the tile unload ports and the output.
module ifp_corner_turn (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tile_hold,
  input  logic [1:0]       line_len,          // sequencer copy, one cycle behind LINE_LEN

  // TILE UNLOAD
  input  logic [3:0]       ul_valid,
  input  logic [3:0][31:0] ul_data,
  input  logic [3:0]       ul_last,
  input  logic [3:0][7:0]  ul_exp,
  output logic [3:0]       ul_ready,
  output logic [3:0]       unload_line_done,

  // OUTPUT
  input  logic             issue_ok,
  output logic             issue,
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  output logic [15:0]      beat_user,
  output logic             beat_last,
  output logic             idle,

  // BIST PORTS
  input  logic             bist_enable,
  input  logic [1:0]       bist_select,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [8:0]       bist_address,
  input  logic [31:0]      bist_write_data,
  output logic [1:0][1:0][31:0] bist_read_data
);

  localparam int ENTRY = 33;
  localparam int DEPTH = 12;
  localparam int POINTER = $clog2(DEPTH);

  logic [1:0]             line_len_east;
  logic [3:0]             capture_valid;
  logic [3:0][31:0]       capture_data;
  logic [3:0]             capture_last;
  logic [3:0][7:0]        capture_exp;
  logic [3:0]             ready_delay;
  logic [3:0]             accept;

  logic [ENTRY-1:0]       fifo [4][DEPTH];
  logic [3:0][POINTER-1:0] fifo_read;
  logic [3:0][POINTER-1:0] fifo_write;
  logic [3:0][POINTER:0]  fifo_count;
  logic [3:0][ENTRY-1:0]  head;
  logic [3:0]             line_start;
  logic [7:0]             line_exp [4][2];
  logic [3:0]             exp_write;
  logic [3:0]             exp_read;

  logic [6:0]             chunk_last;
  logic [3:0][6:0]        write_offset;
  logic [3:0]             write_half;
  logic [3:0]             filled [2];
  logic [7:0]             half_exp [2][4];
  logic [1:0]             half_line_end;
  logic [3:0]             can_write;
  logic [3:0]             grant;
  logic [3:0]             chunk_end;
  logic                   prefer_even;
  logic                   prefer_odd;

  logic                   drain_half;
  logic [7:0]             drain_index;
  logic                   drain_ready;
  logic                   drain_end;
  logic [2:0]             meta_valid;
  logic [2:0]             meta_half;
  logic [2:0][15:0]       meta_user;
  logic [2:0]             meta_last;

  logic [1:0][1:0]        port_enable;
  logic [1:0][1:0]        port_write;
  logic [1:0][1:0][7:0]   port_row;         // SRAM word address above the port bit
  logic [1:0][1:0][31:0]  port_data;
  logic [1:0][1:0][31:0]  sram_read_data;
  logic [31:0]            sram_out [2][2];

  // LINE LENGTH
  // The east copy of the sequencer's length register, placed in the east
  // strip, so that no wire from the west strip reaches the chunk logic in
  // the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_len_east <= 2'd2;
    end else begin
      line_len_east <= line_len;
    end
  end

  assign chunk_last = (line_len_east == 2'd0) ? 7'd63 : 7'd127;

  // TILE OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    capture_data <= ul_data;
    capture_last <= ul_last;
    capture_exp <= ul_exp;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
      ready_delay <= 4'd0;
    end else begin
      capture_valid <= ul_valid;
      ready_delay <= ul_ready;
    end
  end

  assign accept = capture_valid & ready_delay;
  assign unload_line_done = accept & capture_last;

  // TILE QUEUES
  // ul_ready is a strip register and the sample comes back through the
  // clamp register, so three samples can still arrive after it is lowered.
  // The queues are deeper than that because a tile unloads in bursts, as
  // its banks come free, and the halves take only half a sample a cycle
  // from each tile. A queue holds less than a line, so two exponent
  // registers a tile are enough.
  for (genvar t = 0; t < 4; t++) begin : g_queue
    assign head[t] = fifo[t][fifo_read[t]];
    assign can_write[t] = (fifo_count[t] != '0) & ~filled[write_half[t]][t];
    assign chunk_end[t] = (write_offset[t] == chunk_last) | head[t][32];

    always_ff @(posedge clk) begin
      if (accept[t]) begin
        fifo[t][fifo_write[t]] <= {capture_last[t], capture_data[t]};
      end
      if (accept[t] & line_start[t]) begin
        line_exp[t][exp_write[t]] <= capture_exp[t];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_read[t] <= '0;
        fifo_write[t] <= '0;
        fifo_count[t] <= '0;
        line_start[t] <= 1'b1;
        exp_write[t] <= 1'b0;
        exp_read[t] <= 1'b0;
        ul_ready[t] <= 1'b0;
        write_offset[t] <= 7'd0;
        write_half[t] <= 1'b0;
      end else if (tile_hold) begin
        fifo_read[t] <= '0;
        fifo_write[t] <= '0;
        fifo_count[t] <= '0;
        line_start[t] <= 1'b1;
        exp_write[t] <= 1'b0;
        exp_read[t] <= 1'b0;
        ul_ready[t] <= 1'b0;
        write_offset[t] <= 7'd0;
        write_half[t] <= 1'b0;
      end else begin
        ul_ready[t] <= (fifo_count[t] <= (POINTER + 1)'(DEPTH - 3));
        if (accept[t]) begin
          fifo_write[t] <= (fifo_write[t] == POINTER'(DEPTH - 1)) ? '0 : fifo_write[t] + 1'b1;
          line_start[t] <= capture_last[t];
          if (line_start[t]) begin
            exp_write[t] <= ~exp_write[t];
          end
        end
        if (grant[t]) begin
          fifo_read[t] <= (fifo_read[t] == POINTER'(DEPTH - 1)) ? '0 : fifo_read[t] + 1'b1;
          if (head[t][32]) begin
            exp_read[t] <= ~exp_read[t];
          end
          if (chunk_end[t]) begin
            write_offset[t] <= 7'd0;
            write_half[t] <= ~write_half[t];
          end else begin
            write_offset[t] <= write_offset[t] + 7'd1;
          end
        end
        fifo_count[t] <= fifo_count[t] + (POINTER + 1)'(accept[t]) - (POINTER + 1)'(grant[t]);
      end
    end
  end

  // WRITE ARBITRATION
  // Port A of each half takes tiles 0 and 2 and port B tiles 1 and 3. Two
  // tiles on one port share it only while they fill the same half.
  assign grant[0] = can_write[0] & ~(can_write[2] & (write_half[0] == write_half[2]) & ~prefer_even);
  assign grant[2] = can_write[2] & ~(can_write[0] & (write_half[0] == write_half[2]) & prefer_even);
  assign grant[1] = can_write[1] & ~(can_write[3] & (write_half[1] == write_half[3]) & ~prefer_odd);
  assign grant[3] = can_write[3] & ~(can_write[1] & (write_half[1] == write_half[3]) & prefer_odd);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_even <= 1'b1;
      prefer_odd <= 1'b1;
      filled[0] <= 4'd0;
      filled[1] <= 4'd0;
      half_line_end <= 2'b00;
    end else if (tile_hold) begin
      prefer_even <= 1'b1;
      prefer_odd <= 1'b1;
      filled[0] <= 4'd0;
      filled[1] <= 4'd0;
      half_line_end <= 2'b00;
    end else begin
      if (grant[0] | grant[2]) begin
        prefer_even <= grant[2];
      end
      if (grant[1] | grant[3]) begin
        prefer_odd <= grant[3];
      end
      for (int t = 0; t < 4; t++) begin
        if (grant[t] & chunk_end[t]) begin
          filled[write_half[t]][t] <= 1'b1;
        end
      end
      if (grant[0] & chunk_end[0]) begin
        half_line_end[write_half[0]] <= head[0][32];
      end
      if (issue & drain_end) begin
        filled[drain_half] <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (grant[t] & (write_offset[t] == 7'd0)) begin
        half_exp[write_half[t]][t] <= line_exp[t][exp_read[t]];
      end
    end
  end

  // DRAIN
  // A half drains once all four tiles have filled it, one output beat (two
  // words) a cycle while the output queue has room for the read.
  assign drain_ready = (filled[drain_half] == 4'b1111);
  assign issue = drain_ready & issue_ok;
  assign drain_end = (drain_index == {chunk_last, 1'b1});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_half <= 1'b0;
      drain_index <= 8'd0;
      meta_valid <= 3'd0;
    end else if (tile_hold) begin
      drain_half <= 1'b0;
      drain_index <= 8'd0;
      meta_valid <= 3'd0;
    end else begin
      meta_valid <= {meta_valid[1:0], issue};
      if (issue) begin
        if (drain_end) begin
          drain_index <= 8'd0;
          drain_half <= ~drain_half;
        end else begin
          drain_index <= drain_index + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    meta_half <= {meta_half[1:0], drain_half};
    meta_last <= {meta_last[1:0], drain_end & half_line_end[drain_half]};
    meta_user[0] <= drain_index[0] ? {half_exp[drain_half][3], half_exp[drain_half][2]} : {half_exp[drain_half][1], half_exp[drain_half][0]};
    meta_user[1] <= meta_user[0];
    meta_user[2] <= meta_user[1];
  end

  // SRAM PORT REGISTERS
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar p = 0; p < 2; p++) begin : g_port
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          port_enable[h][p] <= 1'b0;
          port_write[h][p] <= 1'b0;
        end else begin
          port_enable[h][p] <= (issue & (drain_half == h)) | (grant[p] & (write_half[p] == h)) | (grant[p + 2] & (write_half[p + 2] == h));
          port_write[h][p] <= ~(issue & (drain_half == h));
        end
      end

      always_ff @(posedge clk) begin
        if (issue & (drain_half == h)) begin
          port_row[h][p] <= drain_index;
        end else if (grant[p] & (write_half[p] == h)) begin
          port_row[h][p] <= {write_offset[p], 1'b0};
          port_data[h][p] <= head[p][31:0];
        end else if (grant[p + 2] & (write_half[p + 2] == h)) begin
          port_row[h][p] <= {write_offset[p + 2], 1'b1};
          port_data[h][p] <= head[p + 2][31:0];
        end
      end

      always_ff @(posedge clk) begin
        sram_out[h][p] <= sram_read_data[h][p];
      end

      assign bist_read_data[h][p] = sram_out[h][p];
    end

    ifp_sram_2p u_sram (
      .clk(clk),
      .a_select(port_enable[h][0]),
      .a_write(port_write[h][0]),
      .a_read(~port_write[h][0]),
      .a_address({port_row[h][0], 1'b0}),
      .a_write_data(port_data[h][0]),
      .a_read_data(sram_read_data[h][0]),
      .b_select(port_enable[h][1]),
      .b_write(port_write[h][1]),
      .b_read(~port_write[h][1]),
      .b_address({port_row[h][1], 1'b1}),
      .b_write_data(port_data[h][1]),
      .b_read_data(sram_read_data[h][1]),
      .bist_a_enable(bist_enable),
      .bist_a_select(bist_select[0]),
      .bist_a_write(bist_write),
      .bist_a_read(bist_read),
      .bist_a_address(bist_address),
      .bist_a_write_data(bist_write_data),
      .bist_b_enable(bist_enable),
      .bist_b_select(bist_select[1]),
      .bist_b_write(bist_write),
      .bist_b_read(bist_read),
      .bist_b_address(bist_address),
      .bist_b_write_data(bist_write_data)
    );
  end


  // OUTPUT BEAT
  assign beat_valid = meta_valid[2];
  assign beat_data = {sram_out[meta_half[2]][1], sram_out[meta_half[2]][0]};
  assign beat_user = meta_user[2];
  assign beat_last = meta_last[2];

  assign idle = (fifo_count == '0) & (capture_valid == 4'd0) & (filled[0] == 4'd0) & (filled[1] == 4'd0) & (meta_valid == 3'd0) & (port_enable == '0);

endmodule
