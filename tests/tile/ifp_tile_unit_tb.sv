// Unit testbench of one transform tile, driven as the top drives it and checked against the model.
module ifp_tile_unit_tb #(
  parameter int MULTS = 6
);

  localparam int MAX_GROUPS = 8;
  localparam int MAX_STEPS  = 8;
  localparam int MAX_WORDS  = 16384;
  localparam int MAX_LINE   = 1024;
  localparam int TIMEOUT    = 400000;

  // CASE DATA
  string       case_dir;
  logic [31:0] meta [4];
  logic [47:0] program_steps [MAX_STEPS];
  logic [63:0] coef_words [MAX_WORDS];
  logic [11:0] kernel [64];
  logic [31:0] input_samples [MAX_GROUPS*MAX_LINE];
  logic [7:0]  input_exps [MAX_GROUPS];
  logic [31:0] expect_samples [MAX_GROUPS*MAX_LINE];
  logic [7:0]  expect_exps [MAX_GROUPS];

  int length_code;
  int line_length;
  int groups;
  int steps;
  int word_count;
  int ul_ready_percent;
  int ld_gap;

  // CLOCK AND DEVICE
  logic clk = 1'b0;
  always #5 clk = !clk;

  logic        rst_n;
  logic        cmd_valid;
  logic [2:0]  cmd_op;
  logic        cmd_ref;
  logic        cmd_unload;
  logic [1:0]  cmd_len;
  logic [25:0] cmd_offset;
  logic [15:0] cmd_step;
  logic        cmd_done;
  logic        ld_valid;
  logic        ld_ready;
  logic [63:0] ld_data;
  logic [7:0]  ld_exp;
  logic        ld_last;
  logic        ld_full;
  logic        ul_valid;
  logic        ul_ready;
  logic [31:0] ul_data;
  logic        ul_last;
  logic [7:0]  ul_exp;
  logic        coef_req;
  logic [63:0] coef_data;
  logic        kt_valid;
  logic [5:0]  kt_addr;
  logic [11:0] kt_data;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;
  logic [3:0]  scan_out;

  ifp_tile #(.MULTS(MULTS)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_ref     (cmd_ref),
    .cmd_unload  (cmd_unload),
    .cmd_len     (cmd_len),
    .cmd_offset  (cmd_offset),
    .cmd_step    (cmd_step),
    .cmd_done    (cmd_done),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .ld_exp      (ld_exp),
    .ld_last     (ld_last),
    .ld_full     (ld_full),
    .ul_valid    (ul_valid),
    .ul_ready    (ul_ready),
    .ul_data     (ul_data),
    .ul_last     (ul_last),
    .ul_exp      (ul_exp),
    .coef_req    (coef_req),
    .coef_data   (coef_data),
    .kt_valid    (kt_valid),
    .kt_addr     (kt_addr),
    .kt_data     (kt_data),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // COEFFICIENT BROADCAST
  // A request seen at an edge puts its word on coef_data four edges later,
  // which is five cycles after the request cycle.
  int         words_served = 0;
  logic [3:0] request_delay;

  always @(posedge clk) begin
    request_delay <= {request_delay[2:0], coef_req && rst_n};
    if (request_delay[3]) begin
      if (word_count == 0 || words_served >= groups * word_count) begin
        fail("coef_req beyond the coefficient stream");
        coef_data <= '0;
      end else begin
        coef_data <= coef_words[words_served % word_count];
      end
      words_served <= words_served + 1;
    end else begin
      coef_data <= {$urandom, $urandom};
    end
  end

  // LOAD STREAM
  int loaded_beats = 0;
  int load_first [MAX_GROUPS];
  int load_last [MAX_GROUPS];

  // Stimulus changes and handshakes are taken at the falling edge, where
  // every registered output of the tile is stable.
  initial begin
    ld_valid = 1'b0;
    ld_data  = '0;
    ld_exp   = '0;
    ld_last  = 1'b0;
    wait (rst_n);
    repeat (20) @(negedge clk);
    for (int g = 0; g < groups; g++) begin
      for (int i = 0; i < line_length / 2; i++) begin
        ld_valid = 1'b1;
        ld_data  = {input_samples[g*line_length + 2*i + 1], input_samples[g*line_length + 2*i]};
        ld_exp   = input_exps[g];
        ld_last  = (i == line_length / 2 - 1);
        while (!ld_ready) @(negedge clk);
        if (i == 0) load_first[g] = cycle;
        if (i == line_length / 2 - 1) load_last[g] = cycle;
        loaded_beats++;
        @(negedge clk);
        ld_valid = 1'b0;
        repeat (ld_gap - 1) @(negedge clk);
      end
    end
  end

  // UNLOAD CHECK
  int unloaded = 0;
  int unload_first [MAX_GROUPS];
  int unload_last [MAX_GROUPS];

  always @(posedge clk) begin
    ul_ready <= ($urandom % 100) < ul_ready_percent;
    if (rst_n && ul_valid && ul_ready) begin
      int g;
      int n;
      g = unloaded / line_length;
      n = unloaded % line_length;
      if (g >= groups) begin
        fail("unload beyond the last group");
      end else begin
        if (ul_data !== expect_samples[unloaded]) begin
          fail($sformatf("group %0d sample %0d: got %08x expected %08x", g, n, ul_data, expect_samples[unloaded]));
        end
        if (ul_last !== (n == line_length - 1)) begin
          fail($sformatf("group %0d sample %0d: ul_last %0b", g, n, ul_last));
        end
        if (ul_exp !== expect_exps[g]) begin
          fail($sformatf("group %0d sample %0d: ul_exp %0d expected %0d", g, n, $signed(ul_exp), $signed(expect_exps[g])));
        end
      end
      if (n == 0 && g < groups) unload_first[g] = cycle;
      if (n == line_length - 1 && g < groups) unload_last[g] = cycle;
      unloaded <= unloaded + 1;
    end
  end

  // PORT COLLISIONS
  // Port A reads and port B writes. A read and a write of one word in one
  // cycle would return the word before the write, so it never may happen.
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (dut.u_banks.port_a_select[b] && dut.u_banks.port_b_select[b] &&
          dut.u_banks.port_a_address[b] == dut.u_banks.port_b_address[b]) begin
        fail($sformatf("bank %0d word %0d read and written in one cycle", b, dut.u_banks.port_a_address[b]));
      end
    end
  end

  // BUTTERFLY LOOP
  // A word that a transform or multiply pass reads is written back within 11
  // cycles and is not read again before. Interpolation writes elsewhere, so
  // it is left out.
  int  read_cycle [4][512];
  bit  read_open [4][512];
  int  longest_loop = 0;

  always @(posedge clk) begin
    if (dut.u_ctrl.pass_class == 3'd4) begin
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 512; w++) read_open[b][w] = 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (dut.u_banks.compute_write[b] && read_open[b][dut.u_banks.compute_write_word[b]]) begin
          if (cycle - read_cycle[b][dut.u_banks.compute_write_word[b]] > longest_loop)
            longest_loop = cycle - read_cycle[b][dut.u_banks.compute_write_word[b]];
          if (cycle - read_cycle[b][dut.u_banks.compute_write_word[b]] > 11)
            fail($sformatf("bank %0d word %0d written back %0d cycles after its read", b,
                           dut.u_banks.compute_write_word[b], cycle - read_cycle[b][dut.u_banks.compute_write_word[b]]));
          read_open[b][dut.u_banks.compute_write_word[b]] = 1'b0;
        end
        if (dut.u_banks.compute_read[b]) begin
          if (read_open[b][dut.u_banks.compute_read_word[b]])
            fail($sformatf("bank %0d word %0d read again before its write-back", b, dut.u_banks.compute_read_word[b]));
          read_open[b][dut.u_banks.compute_read_word[b]] = 1'b1;
          read_cycle[b][dut.u_banks.compute_read_word[b]] = cycle;
        end
      end
    end
  end

  // QUEUE BOUNDS
  always @(posedge clk) begin
    if (dut.u_butterfly.pass_count > 5) fail($sformatf("pass-through queue holds %0d", dut.u_butterfly.pass_count));
    if (dut.u_banks.load_count > 6) fail($sformatf("load queue holds %0d", dut.u_banks.load_count));
    if (dut.u_banks.unload_count > 6) fail($sformatf("unload queue holds %0d", dut.u_banks.unload_count));
  end

  // STARVATION MONITOR
  int load_waits = 0;
  int load_wait_run = 0;
  int load_wait_longest = 0;

  always @(posedge clk) begin
    if (ld_valid && !ld_ready && !dut.u_banks.line_received) begin
      load_waits <= load_waits + 1;
      load_wait_run <= load_wait_run + 1;
      if (load_wait_run + 1 > load_wait_longest) load_wait_longest <= load_wait_run + 1;
    end else begin
      load_wait_run <= 0;
    end
  end

  // BANK TEST
  // A clean march must pass. A second march has one bit of bank 3 flipped
  // after the up-going r1/w0 element has cleared it, so the down-going r0
  // element must read it as a fault.
  task automatic bank_test(input bit inject, output bit failed, output int cycles);
    int start;
    @(negedge clk);
    mbist_start = 1'b1;
    start = cycle;
    @(negedge clk);
    mbist_start = 1'b0;
    if (inject) begin
      while (!(dut.u_mbist.element == 3'd2 && dut.u_mbist.cursor > 9'd100 && dut.u_mbist.port == 1'b0)) @(negedge clk);
      dut.u_banks.g_bank[3].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[50][7] = 1'b1;
    end
    while (!mbist_done) @(negedge clk);
    cycles = cycle - start;
    failed = mbist_fail;
  endtask

  // COMMANDS
  task automatic command(input logic [2:0] op, input logic ref_on, input logic unload,
                         input logic [25:0] offset, input logic [15:0] step, output int cycles);
    int start;
    @(negedge clk);
    cmd_valid  = 1'b1;
    cmd_op     = op;
    cmd_ref    = ref_on;
    cmd_unload = unload;
    cmd_offset = offset;
    cmd_step   = step;
    start = cycle;
    @(negedge clk);
    cmd_valid = 1'b0;
    while (!cmd_done) @(negedge clk);
    cycles = cycle - start;
  endtask

  initial begin
    int cycles;
    int total;
    string op_names [5];

    op_names = '{"forward", "inverse", "multiply", "interpolate", "swap"};
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/tile_unit/cases/range64";
    if (!$value$plusargs("ready=%d", ul_ready_percent)) ul_ready_percent = 70;
    if (!$value$plusargs("gap=%d", ld_gap)) ld_gap = 4;
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/program.hex"}, program_steps);
    $readmemh({case_dir, "/coef.hex"}, coef_words);
    $readmemh({case_dir, "/kernel.hex"}, kernel);
    $readmemh({case_dir, "/input.hex"}, input_samples);
    $readmemh({case_dir, "/input_exp.hex"}, input_exps);
    $readmemh({case_dir, "/expect.hex"}, expect_samples);
    $readmemh({case_dir, "/expect_exp.hex"}, expect_exps);
    length_code = meta[0];
    line_length = 64 << (2 * length_code);
    groups      = meta[1];
    steps       = meta[2];
    word_count  = meta[3];
    $display("CASE %s MULTS %0d L %0d groups %0d steps %0d words %0d", case_dir, MULTS, line_length, groups, steps, word_count);

    rst_n       = 1'b0;
    cmd_valid   = 1'b0;
    cmd_op      = '0;
    cmd_ref     = 1'b0;
    cmd_unload  = 1'b0;
    cmd_len     = 2'(length_code);
    cmd_offset  = '0;
    cmd_step    = '0;
    kt_valid    = 1'b0;
    kt_addr     = '0;
    kt_data     = '0;
    mbist_start = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    if ($test$plusargs("mbist")) begin
      bit failed;
      bank_test(1'b0, failed, cycles);
      $display("MBIST clean march cycles %0d fail %0b", cycles, failed);
      if (failed) fail("clean march reported a fault");
      bank_test(1'b1, failed, cycles);
      $display("MBIST march with a flipped bit cycles %0d fail %0b", cycles, failed);
      if (!failed) fail("march missed a flipped bit");
      if (errors == 0) $display("PASS mbist MULTS %0d", MULTS);
      else $display("FAIL mbist MULTS %0d errors %0d", MULTS, errors);
      $finish;
    end

    // kernel table
    for (int e = 0; e < 64; e++) begin
      kt_valid = 1'b1;
      kt_addr  = 6'(e);
      kt_data  = kernel[e];
      @(negedge clk);
    end
    kt_valid = 1'b0;

    // first line into compute
    while (!ld_full) @(negedge clk);
    command(3'd4, 1'b0, 1'b0, '0, '0, cycles);

    for (int g = 0; g < groups; g++) begin
      total = 0;
      for (int s = 0; s < steps; s++) begin
        command(program_steps[s][2:0], program_steps[s][3], 1'b0, program_steps[s][29:4], program_steps[s][45:30], cycles);
        total += cycles;
        $display("STEP group %0d step %0d %s%s cycles %0d", g, s, op_names[program_steps[s][2:0]],
                 program_steps[s][3] ? "+reference" : "", cycles);
      end
      $display("PROGRAM group %0d cycles %0d", g, total);

      if (g < groups - 1) begin
        while (!ld_full) @(negedge clk);
      end else begin
        while (unloaded < (groups - 1) * line_length) @(negedge clk);
      end
      command(3'd4, 1'b0, 1'b1, '0, '0, cycles);
      if (cycles > 4) fail($sformatf("swap done after %0d cycles", cycles));
    end

    while (unloaded < groups * line_length && cycle < TIMEOUT) @(negedge clk);
    repeat (20) @(negedge clk);

    if (unloaded != groups * line_length) fail($sformatf("unloaded %0d of %0d samples", unloaded, groups * line_length));
    if (words_served != groups * word_count) begin
      fail($sformatf("served %0d of %0d coefficient words", words_served, groups * word_count));
    end
    $display("LOAD waits %0d cycles, longest %0d", load_waits, load_wait_longest);
    for (int g = 0; g < groups; g++) begin
      $display("RATES group %0d load %0d cycles (from %0d) unload %0d cycles (from %0d) for %0d samples", g,
               load_last[g] - load_first[g] + 1, load_first[g], unload_last[g] - unload_first[g] + 1,
               unload_first[g], line_length);
    end
    $display("LOOP longest read to write-back %0d cycles", longest_loop);
    if (errors == 0) $display("PASS %s MULTS %0d", case_dir, MULTS);
    else $display("FAIL %s MULTS %0d errors %0d", case_dir, MULTS, errors);
    $finish;
  end

  initial begin
    #(TIMEOUT * 10);
    $display("FAIL timeout");
    $finish;
  end

endmodule
