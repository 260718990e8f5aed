// March C- test controller for a set of equal SRAMs on their BIST ports.
module ifp_mbist #(
  parameter int COUNT         = 4,   // memories tested in parallel with the same accesses
  parameter int DATA_WIDTH    = 32,  // word width, every bit compared
  parameter int ADDRESS_WIDTH = 9,   // address width, every word 0 to 2**ADDRESS_WIDTH - 1 is tested
  parameter int PORTS         = 2,   // 1 for single-port, 2 for two-port macros (the march runs once per port)
  parameter int READ_LATENCY  = 2    // cycles from the access to its data on read_data (macro plus DOUT register)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,

  output logic                          test_enable,
  output logic [PORTS-1:0]              select,
  output logic                          write,
  output logic                          read,
  output logic [ADDRESS_WIDTH-1:0]      address,
  output logic [DATA_WIDTH-1:0]         write_data,
  input  logic [PORTS*COUNT*DATA_WIDTH-1:0] read_data,  // port p of memory m at bits (p*COUNT + m)*DATA_WIDTH

  output logic                          done,
  output logic [COUNT-1:0]              fail
);

  localparam int PORT_WIDTH = (PORTS > 1) ? $clog2(PORTS) : 1;
  localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = '1;

  // MARCH STATE
  logic                     running;
  logic [PORT_WIDTH-1:0]    port;
  logic [2:0]               element;
  logic [ADDRESS_WIDTH-1:0] cursor;
  logic                     second;
  logic [READ_LATENCY:0]    drain;

  logic element_reads;
  logic element_writes;
  logic element_down;
  logic read_value;

  always_comb begin
    element_reads  = (element != 3'd0);
    element_writes = (element != 3'd5);
    element_down   = (element == 3'd3) || (element == 3'd4);
    read_value     = (element == 3'd2) || (element == 3'd4);
  end

  logic access_read;
  logic access_write;
  logic address_done;

  always_comb begin
    access_read  = running && element_reads && !second;
    access_write = running && element_writes && (second || !element_reads);
    address_done = running && (access_write || !element_writes);
  end

  logic last_address;
  assign last_address = element_down ? (cursor == '0) : (cursor == LAST_ADDRESS);

  // SEQUENCING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      port    <= '0;
      element <= 3'd0;
      cursor  <= '0;
      second  <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      port    <= '0;
      element <= 3'd0;
      cursor  <= '0;
      second  <= 1'b0;
    end else if (running) begin
      second <= access_read && element_writes;

      if (address_done) begin
        if (!last_address) begin
          cursor <= element_down ? cursor - 1'b1 : cursor + 1'b1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          cursor  <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
        end else if (port != PORT_WIDTH'(PORTS - 1)) begin
          port    <= port + 1'b1;
          element <= 3'd0;
          cursor  <= '0;
        end else begin
          running <= 1'b0;
        end
      end
    end
  end

  // ACCESS REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_enable <= 1'b0;
      select      <= '0;
      write       <= 1'b0;
      read        <= 1'b0;
    end else begin
      test_enable <= start || running || (drain != '0);
      for (int p = 0; p < PORTS; p++) begin
        select[p] <= (access_read || access_write) && (port == PORT_WIDTH'(p));
      end
      write <= access_write;
      read  <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    address    <= cursor;
    write_data <= {DATA_WIDTH{element_writes && (element == 3'd0 ? 1'b0 : !read_value)}};
  end

  // COMPARISON
  logic [READ_LATENCY:0] expect_valid;
  logic [READ_LATENCY:0] expect_value;
  logic [PORT_WIDTH-1:0] expect_port [READ_LATENCY+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_valid <= '0;
      expect_value <= '0;
    end else begin
      expect_valid <= {expect_valid[READ_LATENCY-1:0], access_read};
      expect_value <= {expect_value[READ_LATENCY-1:0], read_value};
    end
  end

  always_ff @(posedge clk) begin
    expect_port[0] <= port;
    for (int k = 1; k <= READ_LATENCY; k++) begin
      expect_port[k] <= expect_port[k-1];
    end
  end

  logic [COUNT*DATA_WIDTH-1:0] port_data;
  assign port_data = read_data[expect_port[READ_LATENCY]*COUNT*DATA_WIDTH +: COUNT*DATA_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else if (expect_valid[READ_LATENCY]) begin
      for (int m = 0; m < COUNT; m++) begin
        if (port_data[m*DATA_WIDTH +: DATA_WIDTH] != {DATA_WIDTH{expect_value[READ_LATENCY]}}) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

  // COMPLETION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
      done  <= 1'b0;
    end else if (start) begin
      drain <= '0;
      done  <= 1'b0;
    end else begin
      drain <= {drain[READ_LATENCY-1:0], running};
      if (drain[READ_LATENCY] && !drain[READ_LATENCY-1] && !running) begin
        done <= 1'b1;
      end
    end
  end

endmodule
