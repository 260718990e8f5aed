// Four line-buffer banks with port arbitration, crossbars, load and unload queues.
module ifp_bank_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [10:0]  line_length,

  // compute reads, one position a bank
  input  logic         read_valid,
  input  logic         read_single,
  input  logic [1:0]   read_bank,
  input  logic [8:0]   read_word [4],
  input  logic [1:0]   crossbar_bank,
  output logic [31:0]  read_sample [4],

  // compute writes
  input  logic         write_valid,
  input  logic         write_single,
  input  logic [1:0]   write_bank,
  input  logic [8:0]   write_word [4],
  input  logic [31:0]  write_sample [4],

  // load port
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [63:0]  ld_data,
  input  logic [7:0]   ld_exp,
  input  logic         ld_last,
  output logic         ld_full,
  output logic [9:0]   load_index,
  input  logic [8:0]   load_word [2],
  input  logic [1:0]   load_bank_ahead [2],
  output logic         load_valid,
  output logic [14:0]  load_magnitude,
  output logic         load_exp_valid,
  output logic [7:0]   load_exp,

  // unload port
  output logic         ul_valid,
  input  logic         ul_ready,
  output logic [31:0]  ul_data,
  output logic         ul_last,
  output logic [9:0]   unload_index,
  input  logic [8:0]   unload_word [2],
  input  logic [1:0]   unload_bank_ahead [2],

  input  logic         swap,
  input  logic         swap_unload,

  // bank test
  input  logic         bist_enable,
  input  logic [1:0]   bist_select,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [8:0]   bist_address,
  input  logic [31:0]  bist_write_data,
  output logic [255:0] bist_read_data
);

  localparam int LOAD_DEPTH   = 6;
  localparam int UNLOAD_DEPTH = 6;

  // Every read, of the computation or the unload, uses port A and every write,
  // of the computation or the load, uses port B. Loads and unloads each take
  // up to two samples a cycle in natural order, because the slots that the
  // computation leaves free come bunched in a few cycles of each group.

  // COMPUTE PORT CLAIMS
  logic [3:0] compute_read;
  logic [3:0] compute_write;
  logic [8:0] compute_read_word [4];
  logic [8:0] compute_write_word [4];
  logic [31:0] compute_write_data [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] read_slot;
      logic [1:0] write_slot;
      read_slot             = 2'(b) - read_bank;
      write_slot            = 2'(b) - write_bank;
      compute_read[b]       = read_valid && (!read_single || read_slot == 2'd0);
      compute_write[b]      = write_valid && (!write_single || write_slot == 2'd0);
      compute_read_word[b]  = read_word[read_slot];
      compute_write_word[b] = write_word[write_slot];
      compute_write_data[b] = write_sample[write_slot];
    end
  end

  // LOAD QUEUE
  logic [31:0] load_queue [LOAD_DEPTH];
  logic [3:0]  load_count;
  logic [1:0]  load_want;
  logic [1:0]  load_grant;
  logic [1:0]  load_pops;
  logic        line_received;
  logic        load_take;
  logic [10:0] load_written;
  logic [10:0] unload_issued;
  logic        unload_active;

  assign load_take  = ld_valid && ld_ready;
  assign load_index = load_written[9:0];
  assign load_pops  = {1'b0, load_grant[0]} + {1'b0, load_grant[1]};

  // A load may overwrite a word only once its previous result has been read
  // out. Nothing is written in the swap cycle, in which a discarded partial
  // line may still sit in the queue.
  always_comb begin
    load_want[0] = (load_count >= 4'd1) && !swap && (!unload_active || load_written < unload_issued);
    load_want[1] = (load_count >= 4'd2) && !swap && (!unload_active || load_written + 11'd1 < unload_issued);
  end

  logic [3:0] load_count_next;
  logic [3:0] load_tail;
  assign load_tail       = load_count - {2'd0, load_pops};
  assign load_count_next = load_tail + (load_take ? 4'd2 : 4'd0);

  always_ff @(posedge clk) begin
    for (int e = 0; e < LOAD_DEPTH; e++) begin
      if (load_take && 4'(e) == load_tail) begin
        load_queue[e] <= ld_data[31:0];
      end else if (load_take && 4'(e) == load_tail + 4'd1) begin
        load_queue[e] <= ld_data[63:32];
      end else if (load_pops == 2'd2) begin
        load_queue[e] <= load_queue[(e + 2) % LOAD_DEPTH];
      end else if (load_pops == 2'd1) begin
        load_queue[e] <= load_queue[(e + 1) % LOAD_DEPTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count    <= '0;
      load_written  <= '0;
      line_received <= 1'b0;
      ld_ready      <= 1'b0;
      ld_full       <= 1'b0;
    end else if (swap) begin
      load_count    <= '0;
      load_written  <= '0;
      line_received <= 1'b0;
      ld_ready      <= 1'b1;
      ld_full       <= 1'b0;
    end else begin
      load_count   <= load_count_next;
      load_written <= load_written + {9'd0, load_pops};
      if (load_take && ld_last) begin
        line_received <= 1'b1;
      end
      ld_ready <= !(line_received || (load_take && ld_last)) &&
                  (load_count_next <= 4'(LOAD_DEPTH - 2));
      ld_full  <= line_received && (load_count == 4'd0) && (load_written == line_length);
    end
  end

  function automatic logic [14:0] magnitude_of(input logic [31:0] sample);
    return (sample[31] ? ~sample[30:16] : sample[30:16]) | (sample[15] ? ~sample[14:0] : sample[14:0]);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid     <= 1'b0;
      load_exp_valid <= 1'b0;
    end else begin
      load_valid     <= load_grant[0];
      load_exp_valid <= load_take && ld_last;
    end
  end

  always_ff @(posedge clk) begin
    load_magnitude <= magnitude_of(load_queue[0]) | (load_grant[1] ? magnitude_of(load_queue[1]) : 15'd0);
    load_exp       <= ld_exp;
  end

  // UNLOAD QUEUE
  logic [32:0] unload_queue [UNLOAD_DEPTH];
  logic [2:0]  unload_count;
  logic [2:0]  unload_flight;
  logic [1:0]  unload_want;
  logic [1:0]  unload_grant;
  logic        unload_pop;
  logic [1:0]  unload_push;
  logic [32:0] unload_entry [2];

  assign unload_index = unload_issued[9:0];

  // BANKS OF THE NEXT SAMPLES
  // The banks of samples n and n + 1 are kept in registers and advance with
  // the samples taken, which keeps the digit sums out of the arbitration.
  logic [1:0] load_bank [2];
  logic [1:0] unload_bank [2];
  logic [1:0] unload_pops;

  assign unload_pops = {1'b0, unload_grant[0]} + {1'b0, unload_grant[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_bank[0]   <= 2'd0;
      load_bank[1]   <= 2'd1;
      unload_bank[0] <= 2'd0;
      unload_bank[1] <= 2'd1;
    end else if (swap) begin
      load_bank[0]   <= 2'd0;
      load_bank[1]   <= 2'd1;
      unload_bank[0] <= 2'd0;
      unload_bank[1] <= 2'd1;
    end else begin
      if (load_pops == 2'd2) begin
        load_bank[0] <= load_bank_ahead[0];
        load_bank[1] <= load_bank_ahead[1];
      end else if (load_pops == 2'd1) begin
        load_bank[0] <= load_bank[1];
        load_bank[1] <= load_bank_ahead[0];
      end
      if (unload_pops == 2'd2) begin
        unload_bank[0] <= unload_bank_ahead[0];
        unload_bank[1] <= unload_bank_ahead[1];
      end else if (unload_pops == 2'd1) begin
        unload_bank[0] <= unload_bank[1];
        unload_bank[1] <= unload_bank_ahead[0];
      end
    end
  end

  // Tags of unload reads by pipeline stage: valid, bank and last.
  logic [1:0] unload_tag_valid [3];
  logic [1:0] unload_tag_bank  [3][2];
  logic [1:0] unload_tag_last  [3];

  always_comb begin
    unload_flight = '0;
    for (int k = 0; k < 3; k++) begin
      unload_flight += {2'd0, unload_tag_valid[k][0]} + {2'd0, unload_tag_valid[k][1]};
    end
    unload_want[0] = unload_active && (unload_count + unload_flight + 3'd1 <= 3'(UNLOAD_DEPTH));
    unload_want[1] = unload_active && (unload_count + unload_flight + 3'd2 <= 3'(UNLOAD_DEPTH)) &&
                     (unload_issued + 11'd1 < line_length);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        unload_tag_valid[k] <= '0;
      end
    end else begin
      unload_tag_valid[0] <= unload_grant;
      unload_tag_valid[1] <= unload_tag_valid[0];
      unload_tag_valid[2] <= unload_tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      unload_tag_bank[0][j] <= unload_bank[j];
      unload_tag_last[0][j] <= (unload_issued + 11'(j) == line_length - 11'd1);
    end
    for (int k = 1; k < 3; k++) begin
      unload_tag_last[k] <= unload_tag_last[k-1];
      for (int j = 0; j < 2; j++) begin
        unload_tag_bank[k][j] <= unload_tag_bank[k-1][j];
      end
    end
  end

  logic [31:0] dout_a [4];
  logic [31:0] dout_b [4];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      unload_entry[j] = {unload_tag_last[2][j], dout_a[unload_tag_bank[2][j]]};
    end
  end

  assign unload_push = unload_tag_valid[2];
  assign unload_pop  = (unload_count != 3'd0) && (!ul_valid || ul_ready);

  logic [2:0] unload_tail;
  assign unload_tail = unload_count - {2'd0, unload_pop};

  always_ff @(posedge clk) begin
    for (int e = 0; e < UNLOAD_DEPTH; e++) begin
      if (unload_push[0] && 3'(e) == unload_tail) begin
        unload_queue[e] <= unload_entry[0];
      end else if (unload_push[1] && 3'(e) == unload_tail + 3'd1) begin
        unload_queue[e] <= unload_entry[1];
      end else if (unload_pop) begin
        unload_queue[e] <= unload_queue[(e + 1) % UNLOAD_DEPTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_count  <= '0;
      unload_active <= 1'b0;
      unload_issued <= '0;
      ul_valid      <= 1'b0;
    end else begin
      unload_count <= unload_tail + {2'd0, unload_push[0]} + {2'd0, unload_push[1]};
      if (swap) begin
        unload_active <= swap_unload;
        unload_issued <= '0;
      end else if (unload_grant[0]) begin
        unload_issued <= unload_issued + (unload_grant[1] ? 11'd2 : 11'd1);
        if (unload_issued + (unload_grant[1] ? 11'd2 : 11'd1) == line_length) begin
          unload_active <= 1'b0;
        end
      end
      if (unload_pop) begin
        ul_valid <= 1'b1;
      end else if (ul_ready) begin
        ul_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unload_pop) begin
      ul_data <= unload_queue[0][31:0];
      ul_last <= unload_queue[0][32];
    end
  end

  // PORT ARBITRATION
  // The computation owns the ports it uses. A second load or unload sample
  // goes only together with the first and to another bank.
  always_comb begin
    unload_grant[0] = unload_want[0] && !compute_read[unload_bank[0]];
    unload_grant[1] = unload_want[1] && unload_grant[0] && !compute_read[unload_bank[1]] &&
                      (unload_bank[1] != unload_bank[0]);
    load_grant[0]   = load_want[0] && !compute_write[load_bank[0]];
    load_grant[1]   = load_want[1] && load_grant[0] && !compute_write[load_bank[1]] &&
                      (load_bank[1] != load_bank[0]);
  end

  // PORT REGISTERS
  logic        port_a_select [4];
  logic [8:0]  port_a_address [4];
  logic        port_b_select [4];
  logic [8:0]  port_b_address [4];
  logic [31:0] port_b_data [4];

  // Which unload and load samples use each bank this cycle.
  logic [3:0] unload_here [2];
  logic [3:0] load_here [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int b = 0; b < 4; b++) begin
        unload_here[j][b] = unload_grant[j] && unload_bank[j] == 2'(b);
        load_here[j][b]   = load_grant[j] && load_bank[j] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        port_a_select[b] <= 1'b0;
        port_b_select[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        port_a_select[b] <= compute_read[b] || unload_here[0][b] || unload_here[1][b];
        port_b_select[b] <= compute_write[b] || load_here[0][b] || load_here[1][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (compute_read[b]) begin
        port_a_address[b] <= compute_read_word[b];
      end else if (unload_here[1][b]) begin
        port_a_address[b] <= unload_word[1];
      end else begin
        port_a_address[b] <= unload_word[0];
      end

      if (compute_write[b]) begin
        port_b_address[b] <= compute_write_word[b];
        port_b_data[b]    <= compute_write_data[b];
      end else if (load_here[1][b]) begin
        port_b_address[b] <= load_word[1];
        port_b_data[b]    <= load_queue[1];
      end else begin
        port_b_address[b] <= load_word[0];
        port_b_data[b]    <= load_queue[0];
      end
    end
  end

  // BANKS
  logic [31:0] macro_a_data [4];
  logic [31:0] macro_b_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ifp_sram_2p u_bank (
      .clk               (clk),
      .a_select          (port_a_select[b]),
      .a_write           (1'b0),
      .a_read            (1'b1),
      .a_address         (port_a_address[b]),
      .a_write_data      (32'd0),
      .a_read_data       (macro_a_data[b]),
      .b_select          (port_b_select[b]),
      .b_write           (1'b1),
      .b_read            (1'b0),
      .b_address         (port_b_address[b]),
      .b_write_data      (port_b_data[b]),
      .b_read_data       (macro_b_data[b]),
      .bist_a_enable     (bist_enable),
      .bist_a_select     (bist_select[0]),
      .bist_a_write      (bist_write),
      .bist_a_read       (bist_read),
      .bist_a_address    (bist_address),
      .bist_a_write_data (bist_write_data),
      .bist_b_enable     (bist_enable),
      .bist_b_select     (bist_select[1]),
      .bist_b_write      (bist_write),
      .bist_b_read       (bist_read),
      .bist_b_address    (bist_address),
      .bist_b_write_data (bist_write_data)
    );
  end

  // READ DATA REGISTERS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      dout_a[b] <= macro_a_data[b];
      dout_b[b] <= macro_b_data[b];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bist_data
    assign bist_read_data[b*32 +: 32]       = dout_a[b];
    assign bist_read_data[128 + b*32 +: 32] = dout_b[b];
  end

  // READ CROSSBAR
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_sample[i] = dout_a[2'(crossbar_bank + 2'(i))];
    end
  end

endmodule
