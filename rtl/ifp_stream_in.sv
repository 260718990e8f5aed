// Input stream port and distribution of the beats to the four tiles.
module ifp_stream_in (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,
  input  logic [7:0]       s_axis_tuser,

  input  logic             enable,
  input  logic             draining,
  input  logic             tile_hold,
  input  logic [1:0]       line_len,

  input  logic             load_hold,
  input  logic             io_release,
  output logic             io_loaded,
  output logic             io_touched,
  output logic             load_quiet,
  output logic             idle,
  output logic             flushed,
  output logic [15:0]      discard_beats,
  output logic             tlast_event,

  output logic [3:0]       ld_valid,
  output logic [3:0][63:0] ld_data,
  output logic [3:0][7:0]  ld_exp,
  output logic [3:0]       ld_last,
  input  logic [3:0]       ld_ready
);

  localparam int ENTRY = 74;
  localparam int DEPTH = 4;

  logic [63:0]           pin_data;
  logic [7:0]            pin_user;
  logic                  pin_last;
  logic                  pin_valid;
  logic                  pin_ready;

  logic [10:0]           push_index;
  logic [10:0]           group_end;
  logic                  group_tag;
  logic                  line_end;
  logic [ENTRY-1:0]      push_entry;
  logic                  discard_done;
  logic                  discard_valid;
  logic                  discard_tag;
  logic [1:0]            tlast_pulse;

  logic [3:0]            ready_seen;
  logic [ENTRY-1:0]      fifo [4][DEPTH];
  logic [3:0][1:0]       fifo_read;
  logic [3:0][1:0]       fifo_write;
  logic [3:0][2:0]       fifo_count;
  logic [3:0][ENTRY-1:0] head;
  logic [3:0]            sent;
  logic [3:0]            line_done;
  logic [3:0]            touched;
  logic [3:0]            present;
  logic [3:0]            accept;
  logic [3:0]            drop;
  logic [3:0]            push;
  logic                  space;

  // INPUT PORT
  // tready needs one free queue place in every tile, because the three beats
  // that can still arrive before it falls go to three different tiles. The
  // queues are deep enough to take the next group's first beats while the
  // tiles swap buffers.
  assign space = (fifo_count[0] != 3'(DEPTH)) & (fifo_count[1] != 3'(DEPTH)) & (fifo_count[2] != 3'(DEPTH)) & (fifo_count[3] != 3'(DEPTH));

  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_user <= s_axis_tuser;
    pin_last <= s_axis_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      pin_ready <= enable & space;
      pin_valid <= s_axis_tvalid & pin_ready;
    end
  end

  assign s_axis_tready = pin_ready;

  // GROUP COUNT
  always_comb begin
    case (line_len)
      2'd0: group_end = 11'd127;
      2'd1: group_end = 11'd511;
      default: group_end = 11'd2047;
    endcase
  end

  assign line_end = (push_index >= group_end - 11'd3);
  assign push_entry = {group_tag, line_end, pin_user, pin_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_index <= 11'd0;
      group_tag <= 1'b0;
      tlast_pulse <= 2'b00;
      discard_done <= 1'b0;
      discard_valid <= 1'b0;
      discard_tag <= 1'b0;
      discard_beats <= 16'd0;
    end else begin
      tlast_pulse <= {tlast_pulse[0], pin_valid & (pin_last != (push_index == group_end))};
      if (pin_valid) begin
        if (push_index == group_end) begin
          push_index <= 11'd0;
          group_tag <= ~group_tag;
        end else begin
          push_index <= push_index + 11'd1;
        end
      end

      // The port has stopped once tready is low and the pin stage is empty,
      // so the count of the partial group is final here.
      if (draining & ~pin_ready & ~pin_valid & ~discard_done) begin
        discard_done <= 1'b1;
        discard_valid <= (push_index != 11'd0);
        discard_tag <= group_tag;
        discard_beats <= {5'd0, push_index};
        push_index <= 11'd0;
        if (push_index != 11'd0) begin
          group_tag <= ~group_tag;
        end
      end else if (~draining) begin
        discard_done <= 1'b0;
        discard_valid <= 1'b0;
      end
    end
  end

  assign tlast_event = |tlast_pulse;

  // TILE QUEUES
  // Each tile sees a beat on ld_valid for one cycle and its ld_ready comes
  // back through two registers, so the beat is retried until the cycle after
  // the attempt shows that it was taken.
  for (genvar t = 0; t < 4; t++) begin : g_tile
    assign push[t] = pin_valid & (push_index[1:0] == t);
    assign head[t] = fifo[t][fifo_read[t]];
    assign accept[t] = sent[t] & ready_seen[t];
    assign drop[t] = discard_valid & (fifo_count[t] != 3'd0) & (head[t][73] == discard_tag) & ~ld_valid[t] & ~sent[t];
    assign present[t] = (fifo_count[t] != 3'd0) & ~ld_valid[t] & ~sent[t] & ~line_done[t] & ~load_hold & ~drop[t];

    always_ff @(posedge clk) begin
      if (push[t]) begin
        fifo[t][fifo_write[t]] <= push_entry;
      end
      if (present[t]) begin
        ld_data[t] <= head[t][63:0];
        ld_exp[t] <= head[t][71:64];
        ld_last[t] <= head[t][72];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_seen[t] <= 1'b0;
        fifo_read[t] <= 2'd0;
        fifo_write[t] <= 2'd0;
        fifo_count[t] <= 3'd0;
        ld_valid[t] <= 1'b0;
        sent[t] <= 1'b0;
        line_done[t] <= 1'b0;
        touched[t] <= 1'b0;
      end else if (tile_hold) begin
        ready_seen[t] <= 1'b0;
        fifo_read[t] <= 2'd0;
        fifo_write[t] <= 2'd0;
        fifo_count[t] <= 3'd0;
        ld_valid[t] <= 1'b0;
        sent[t] <= 1'b0;
        line_done[t] <= 1'b0;
        touched[t] <= 1'b0;
      end else begin
        ready_seen[t] <= ld_ready[t];
        ld_valid[t] <= present[t];
        sent[t] <= ld_valid[t];
        if (push[t]) begin
          fifo_write[t] <= fifo_write[t] + 2'd1;
        end
        if (accept[t] | drop[t]) begin
          fifo_read[t] <= fifo_read[t] + 2'd1;
        end
        fifo_count[t] <= fifo_count[t] + {2'b00, push[t]} - {2'b00, accept[t] | drop[t]};
        if (io_release) begin
          line_done[t] <= 1'b0;
          touched[t] <= 1'b0;
        end else begin
          if (accept[t] & ld_last[t]) begin
            line_done[t] <= 1'b1;
          end
          if (present[t]) begin
            touched[t] <= 1'b1;
          end
        end
      end
    end
  end

  // STATUS
  assign io_loaded = &line_done;
  assign io_touched = |touched;
  assign load_quiet = ~|ld_valid & ~|sent;
  assign idle = ~pin_valid & (push_index == 11'd0) & (fifo_count == '0) & load_quiet;
  assign flushed = discard_done & idle;

endmodule
