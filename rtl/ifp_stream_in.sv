// Input stream port and distribution of the beats to load queues beside the four tiles.
module ifp_stream_in (
  input  logic             clk,
  input  logic             rst_west_n,        // pin stage, credits, queues of tiles 0 and 2
  input  logic             rst_east_n,        // queues of tiles 1 and 3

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
  localparam int DEPTH = 5;

  // PIN STAGE
  logic [63:0]           pin_data;
  logic [7:0]            pin_user;
  logic                  pin_last;
  logic                  pin_final;           // beat closes its group by count
  logic                  pin_tag;
  logic                  pin_line_end;
  logic [3:0]            pin_push;
  logic                  pin_valid;
  logic                  pin_ready;
  logic                  take;
  logic                  space;
  logic [3:0][2:0]       credit;

  logic [10:0]           push_index;
  logic [10:0]           group_end;
  logic                  group_tag;
  logic                  group_final;
  logic                  line_end;
  logic                  discard_done;
  logic                  discard_valid;
  logic                  discard_tag;
  logic [1:0]            tlast_pulse;

  // SIDE COPIES
  logic [ENTRY-1:0]      entry_west;
  logic [ENTRY-1:0]      entry_east;
  logic [1:0]            push_west;           // tiles 0, 2
  logic [1:0]            push_east;           // tiles 1, 3
  logic                  load_hold_west;
  logic                  load_hold_east;
  logic                  io_release_west;
  logic                  io_release_east;
  logic                  discard_valid_west;
  logic                  discard_valid_east;
  logic                  discard_tag_west;
  logic                  discard_tag_east;
  logic                  tile_hold_west;
  logic                  tile_hold_east;

  // STATUS COPIES
  logic [3:0]            line_done_west;
  logic [3:0]            touched_west;
  logic [3:0]            ld_valid_west;
  logic [3:0]            sent_west;
  logic [3:0]            freed_west;

  // QUEUE SIDES
  logic [3:0]            queue_rst_n;
  logic [3:0][ENTRY-1:0] queue_entry;
  logic [3:0]            queue_push;
  logic [3:0]            queue_hold;
  logic [3:0]            queue_release;
  logic [3:0]            queue_discard;
  logic [3:0]            queue_tag;
  logic [3:0]            queue_clear;

  // INPUT PORT
  // tready needs one free place in every queue, because the three beats that
  // can still arrive before it falls go to three different tiles. A credit is
  // taken at the edge after the pin stage and returned two cycles after the
  // beat leaves its queue, so the count never shows less than the queue holds.
  assign space = (credit[0] < 3'(DEPTH)) & (credit[1] < 3'(DEPTH)) & (credit[2] < 3'(DEPTH)) & (credit[3] < 3'(DEPTH));
  assign take = s_axis_tvalid & pin_ready;

  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_user <= s_axis_tuser;
    pin_last <= s_axis_tlast;
    pin_final <= group_final;
    pin_tag <= group_tag;
    pin_line_end <= line_end;
  end

  always_ff @(posedge clk or negedge rst_west_n) begin
    if (!rst_west_n) begin
      pin_ready <= 1'b0;
      pin_push <= 4'd0;
    end else begin
      pin_ready <= enable & space;
      for (int t = 0; t < 4; t++) begin
        pin_push[t] <= take & (push_index[1:0] == 2'(t));
      end
    end
  end

  assign pin_valid = |pin_push;
  assign s_axis_tready = pin_ready;

  // CREDITS
  for (genvar t = 0; t < 4; t++) begin : g_credit
    always_ff @(posedge clk or negedge rst_west_n) begin
      if (!rst_west_n) begin
        credit[t] <= 3'd0;
      end else if (tile_hold_west) begin
        credit[t] <= 3'd0;
      end else begin
        credit[t] <= credit[t] + {2'b00, pin_push[t]} - {2'b00, freed_west[t]};
      end
    end
  end

  // GROUP COUNT
  always_comb begin
    case (line_len)
      2'd0: group_end = 11'd127;
      2'd1: group_end = 11'd511;
      default: group_end = 11'd2047;
    endcase
  end

  assign group_final = (push_index == group_end);
  assign line_end = (push_index >= group_end - 11'd3);

  always_ff @(posedge clk or negedge rst_west_n) begin
    if (!rst_west_n) begin
      push_index <= 11'd0;
      group_tag <= 1'b0;
      tlast_pulse <= 2'b00;
      discard_done <= 1'b0;
      discard_valid <= 1'b0;
      discard_tag <= 1'b0;
      discard_beats <= 16'd0;
    end else begin
      tlast_pulse <= {tlast_pulse[0], pin_valid & (pin_last != pin_final)};
      if (take) begin
        if (group_final) begin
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

  // WEST COPIES
  // Loaded every cycle between the pins of tiles 0 and 2. The east set below
  // loads at the same edge, so all four tiles see a beat and every control
  // in the same cycle.
  always_ff @(posedge clk) begin
    entry_west <= {pin_tag, pin_line_end, pin_user, pin_data};
  end

  always_ff @(posedge clk or negedge rst_west_n) begin
    if (!rst_west_n) begin
      push_west <= 2'b00;
      load_hold_west <= 1'b0;
      io_release_west <= 1'b0;
      discard_valid_west <= 1'b0;
      discard_tag_west <= 1'b0;
      tile_hold_west <= 1'b1;
    end else begin
      push_west <= {pin_push[2], pin_push[0]};
      load_hold_west <= load_hold;
      io_release_west <= io_release;
      discard_valid_west <= discard_valid;
      discard_tag_west <= discard_tag;
      tile_hold_west <= tile_hold;
    end
  end

  // EAST COPIES
  always_ff @(posedge clk) begin
    entry_east <= {pin_tag, pin_line_end, pin_user, pin_data};
  end

  always_ff @(posedge clk or negedge rst_east_n) begin
    if (!rst_east_n) begin
      push_east <= 2'b00;
      load_hold_east <= 1'b0;
      io_release_east <= 1'b0;
      discard_valid_east <= 1'b0;
      discard_tag_east <= 1'b0;
      tile_hold_east <= 1'b1;
    end else begin
      push_east <= {pin_push[3], pin_push[1]};
      load_hold_east <= load_hold;
      io_release_east <= io_release;
      discard_valid_east <= discard_valid;
      discard_tag_east <= discard_tag;
      tile_hold_east <= tile_hold;
    end
  end

  // SIDE OF EACH TILE
  assign queue_rst_n = {rst_east_n, rst_west_n, rst_east_n, rst_west_n};
  assign queue_entry = {entry_east, entry_west, entry_east, entry_west};
  assign queue_push = {push_east[1], push_west[1], push_east[0], push_west[0]};
  assign queue_hold = {load_hold_east, load_hold_west, load_hold_east, load_hold_west};
  assign queue_release = {io_release_east, io_release_west, io_release_east, io_release_west};
  assign queue_discard = {discard_valid_east, discard_valid_west, discard_valid_east, discard_valid_west};
  assign queue_tag = {discard_tag_east, discard_tag_west, discard_tag_east, discard_tag_west};
  assign queue_clear = {tile_hold_east, tile_hold_west, tile_hold_east, tile_hold_west};

  // TILE QUEUES
  // Each tile sees a beat on ld_valid for one cycle and its ld_ready comes
  // back through two registers, so the beat is retried until the cycle after
  // the attempt shows that it was taken.
  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic [ENTRY-1:0] fifo [DEPTH];
    logic [2:0]       fifo_read;
    logic [2:0]       fifo_write;
    logic [2:0]       fifo_count;
    logic [ENTRY-1:0] head;
    logic             ready_seen;
    logic             load_valid;
    logic [63:0]      load_data;
    logic [7:0]       load_exp;
    logic             load_last;
    logic             sent;
    logic             line_done;
    logic             touched;
    logic             freed;              // a beat left the queue
    logic             present;
    logic             accept;
    logic             drop;

    assign head = fifo[fifo_read];
    assign accept = sent & ready_seen;
    assign drop = queue_discard[t] & (fifo_count != 3'd0) & (head[73] == queue_tag[t]) & ~load_valid & ~sent;
    assign present = (fifo_count != 3'd0) & ~load_valid & ~sent & ~line_done & ~queue_hold[t] & ~drop;

    always_ff @(posedge clk) begin
      if (queue_push[t]) begin
        fifo[fifo_write] <= queue_entry[t];
      end
      if (present) begin
        load_data <= head[63:0];
        load_exp <= head[71:64];
        load_last <= head[72];
      end
    end

    always_ff @(posedge clk or negedge queue_rst_n[t]) begin
      if (!queue_rst_n[t]) begin
        ready_seen <= 1'b0;
        fifo_read <= 3'd0;
        fifo_write <= 3'd0;
        fifo_count <= 3'd0;
        load_valid <= 1'b0;
        sent <= 1'b0;
        line_done <= 1'b0;
        touched <= 1'b0;
        freed <= 1'b0;
      end else if (queue_clear[t]) begin
        ready_seen <= 1'b0;
        fifo_read <= 3'd0;
        fifo_write <= 3'd0;
        fifo_count <= 3'd0;
        load_valid <= 1'b0;
        sent <= 1'b0;
        line_done <= 1'b0;
        touched <= 1'b0;
        freed <= 1'b0;
      end else begin
        ready_seen <= ld_ready[t];
        load_valid <= present;
        sent <= load_valid;
        freed <= accept | drop;
        if (queue_push[t]) begin
          fifo_write <= (fifo_write == 3'(DEPTH - 1)) ? 3'd0 : fifo_write + 3'd1;
        end
        if (accept | drop) begin
          fifo_read <= (fifo_read == 3'(DEPTH - 1)) ? 3'd0 : fifo_read + 3'd1;
        end
        fifo_count <= fifo_count + {2'b00, queue_push[t]} - {2'b00, accept | drop};
        if (queue_release[t]) begin
          line_done <= 1'b0;
          touched <= 1'b0;
        end else begin
          if (accept & load_last) begin
            line_done <= 1'b1;
          end
          if (present) begin
            touched <= 1'b1;
          end
        end
      end
    end

    assign ld_valid[t] = load_valid;
    assign ld_data[t] = load_data;
    assign ld_exp[t] = load_exp;
    assign ld_last[t] = load_last;

    // Every queue reports to the sequencer through one register in the west
    // strip, the west queues as well, so that all four tiles take the same
    // cycle.
    always_ff @(posedge clk or negedge rst_west_n) begin
      if (!rst_west_n) begin
        line_done_west[t] <= 1'b0;
        touched_west[t] <= 1'b0;
        ld_valid_west[t] <= 1'b0;
        sent_west[t] <= 1'b0;
        freed_west[t] <= 1'b0;
      end else begin
        line_done_west[t] <= line_done;
        touched_west[t] <= touched;
        ld_valid_west[t] <= load_valid;
        sent_west[t] <= sent;
        freed_west[t] <= freed;
      end
    end
  end

  // STATUS
  assign io_loaded = &line_done_west;
  assign io_touched = |touched_west;
  assign load_quiet = ~|ld_valid_west & ~|sent_west;
  assign idle = ~pin_valid & (push_index == 11'd0) & (credit == '0) & load_quiet;
  assign flushed = discard_done & idle;

endmodule
