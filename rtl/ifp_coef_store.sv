// Twiddle and reference tables and their broadcast to the four tiles.
module ifp_coef_store (
  input  logic             clk,
  input  logic             rst_n,

  // BROADCAST
  input  logic             coef_request,
  input  logic [8:0]       coef_address,
  input  logic             coef_table,
  output logic [3:0][63:0] coef_data,

  // WINDOW
  input  logic             window_request,
  input  logic             window_write,
  input  logic             window_table,
  input  logic [8:0]       window_word,
  input  logic [63:0]      window_data,
  output logic             window_ack,
  output logic [63:0]      window_read_data,

  // BIST PORTS
  input  logic             bist_enable,
  input  logic             bist_select,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [8:0]       bist_address,
  input  logic [63:0]      bist_write_data,
  output logic [1:0][63:0] bist_read_data
);

  logic             window_seen;
  logic             window_pending;
  logic             window_go;
  logic [1:0]       window_reading;
  logic             window_read_table;
  logic [1:0]       broadcast_use;
  logic [1:0]       window_use;
  logic [1:0]       sram_enable;
  logic [1:0]       sram_write;
  logic [1:0][8:0]  sram_address;
  logic [1:0][63:0] sram_read_data;
  logic [63:0]      sram_out [2];
  logic             table_delay1;
  logic             table_delay2;
  logic [63:0]      fork_west;
  logic [63:0]      fork_east;

  // WINDOW ACCESS
  // The broadcast owns a table in every cycle in which it reads it, and a
  // window access takes the first cycle in which that table is free.
  assign window_pending = (window_seen ^ window_ack) & (window_reading == 2'b00);
  assign broadcast_use[0] = coef_request & ~coef_table;
  assign broadcast_use[1] = coef_request & coef_table;
  assign window_go = window_pending & ~broadcast_use[window_table];
  assign window_use[0] = window_go & ~window_table;
  assign window_use[1] = window_go & window_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_seen <= 1'b0;
      window_ack <= 1'b0;
      window_reading <= 2'b00;
      window_read_table <= 1'b0;
    end else begin
      window_seen <= window_request;
      window_reading <= {window_reading[0], window_go & ~window_write};
      if (window_go) begin
        window_read_table <= window_table;
      end
      if ((window_go & window_write) | window_reading[1]) begin
        window_ack <= ~window_ack;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_reading[1]) begin
      window_read_data <= sram_out[window_read_table];
    end
  end

  // SRAMS
  for (genvar i = 0; i < 2; i++) begin : g_table
    assign sram_enable[i] = broadcast_use[i] | window_use[i];
    assign sram_write[i] = window_use[i] & window_write;
    assign sram_address[i] = broadcast_use[i] ? coef_address : window_word;

    ifp_sram_1p u_sram (
      .clk(clk),
      .select(sram_enable[i]),
      .write(sram_write[i]),
      .read(~sram_write[i]),
      .address(sram_address[i]),
      .write_data(window_data),
      .read_data(sram_read_data[i]),
      .bist_enable(bist_enable),
      .bist_select(bist_select),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_address(bist_address),
      .bist_write_data(bist_write_data)
    );

    always_ff @(posedge clk) begin
      sram_out[i] <= sram_read_data[i];
    end

    assign bist_read_data[i] = sram_out[i];
  end


  // BROADCAST PIPELINE
  // SRAM output register, fork register and strip register give the word
  // three edges after the read edge, and the tile adds its input and operand
  // registers to make five.
  always_ff @(posedge clk) begin
    table_delay1 <= coef_table;
    table_delay2 <= table_delay1;
    fork_west <= sram_out[table_delay2];
    fork_east <= sram_out[table_delay2];
    coef_data[0] <= fork_west;
    coef_data[2] <= fork_west;
    coef_data[1] <= fork_east;
    coef_data[3] <= fork_east;
  end

endmodule
