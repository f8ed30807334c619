// GHASH unit testbench
module ghash_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [127:0] REDUCTION = 128'hE1000000_00000000_00000000_00000000;
  localparam logic [127:0] LENGTH_BLOCK = {64'd7680, 64'd0};
  localparam int STREAMS_USED = 6;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [6:0]   in_stream = '0;
  logic [1:0]   in_pos = '0;
  logic         rk_valid = 1'b0;
  logic [6:0]   rk_stream = '0;
  logic [127:0] rk_h = '0;
  logic [127:0] rk_h2 = '0;
  logic         rk_done;
  logic [6:0]   busy_stream = '0;
  logic         busy;
  logic         y_valid;
  logic [127:0] y_data;
  logic [6:0]   y_stream;

  always #0.5 clk = !clk;

  // Advance one cycle and drive just after the edge
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  ide_ghash dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_stream   (in_stream),
    .in_pos      (in_pos),
    .rk_valid    (rk_valid),
    .rk_stream   (rk_stream),
    .rk_h        (rk_h),
    .rk_h2       (rk_h2),
    .rk_done     (rk_done),
    .busy_stream (busy_stream),
    .busy        (busy),
    .y_valid     (y_valid),
    .y_data      (y_data),
    .y_stream    (y_stream)
  );

  // -----------------------------------------------------------------------
  // Reference arithmetic

  // Multiply bit by bit as in NIST SP 800-38D, section 6.3 (Algorithm 1)
  function automatic logic [127:0] gf_multiply(logic [127:0] x, logic [127:0] y);
    logic [127:0] z;
    logic [127:0] v;
    z = '0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) begin
        z = z ^ v;
      end
      if (v[0]) begin
        v = (v >> 1) ^ REDUCTION;
      end else begin
        v = v >> 1;
      end
    end
    return z;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
    if (errors > 10) begin
      $display("GHASH UNIT FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // -----------------------------------------------------------------------
  // Multiplier alone

  logic [127:0] mult_block = '0;
  logic [127:0] mult_key = '0;
  logic [127:0] mult_product;

  ide_gf_mult u_mult_alone (
    .clk        (clk),
    .scan_en    (1'b0),
    .enable     (1'b1),
    .block_copy ({4{mult_block}}),
    .key_copy   ({4{mult_key}}),
    .product    (mult_product)
  );

  task automatic check_multiplier(logic [127:0] x, logic [127:0] y, logic [127:0] expected, string label);
    mult_block = x;
    mult_key = y;
    step();
    if (mult_product !== expected) begin
      fail($sformatf("%s: multiplier gives %032h, expected %032h", label, mult_product, expected));
    end
  endtask

  task automatic test_multiplier();
    logic [127:0] h;
    logic [127:0] c;
    logic [127:0] x1;
    logic [127:0] x2;
    logic [127:0] a;
    logic [127:0] b;

    // Check the published figures of 'The Galois/Counter Mode of Operation
    // (GCM)' by McGrew and Viega, Appendix B, Test Case 2
    h = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
    c = 128'h0388dace60b6a392f328c2b971b2fe78;
    x1 = gf_multiply(c, h);
    x2 = gf_multiply(x1 ^ 128'h80, h);
    if (x1 !== 128'h5e2ec746917062882c85b0685353deb7) begin
      fail($sformatf("reference X1 of Test Case 2 is %032h", x1));
    end
    if (x2 !== 128'hf38cbb1ad69223dcc3457ae5b6b0f885) begin
      fail($sformatf("reference GHASH of Test Case 2 is %032h", x2));
    end
    check_multiplier(c, h, 128'h5e2ec746917062882c85b0685353deb7, "Test Case 2, first block");
    check_multiplier(x1 ^ 128'h80, h, 128'hf38cbb1ad69223dcc3457ae5b6b0f885, "Test Case 2, length block");
    $display("multiplier: published GCM Test Case 2 checked");

    // Check identities and single bits
    check_multiplier(128'h0, h, 128'h0, "zero");
    check_multiplier(128'h80000000_00000000_00000000_00000000, h, h, "one times H");
    check_multiplier(h, 128'h80000000_00000000_00000000_00000000, h, "H times one");
    for (int i = 0; i < 128; i++) begin
      for (int j = 0; j < 128; j += 9) begin
        a = 128'd1 << i;
        b = 128'd1 << j;
        check_multiplier(a, b, gf_multiply(a, b), $sformatf("bits %0d and %0d", i, j));
      end
    end
    $display("multiplier: single-bit products checked");

    // Check random operands against the bit-serial reference
    for (int n = 0; n < 3000; n++) begin
      a = random_block();
      b = random_block();
      check_multiplier(a, b, gf_multiply(a, b), "random");
    end
    $display("multiplier: 3000 random products checked");

    // Check the accumulator algebra in software: even blocks into A and odd
    // blocks into B with H^2, the length block into A with H, then A xor B
    // equals the Horner evaluation
    for (int n = 0; n < 20; n++) begin
      logic [127:0] horner;
      logic [127:0] acc_a;
      logic [127:0] acc_b;
      logic [127:0] h2;
      logic [127:0] block;
      h = random_block();
      h2 = gf_multiply(h, h);
      horner = '0;
      acc_a = '0;
      acc_b = '0;
      for (int j = 0; j < 61; j++) begin
        block = j == 60 ? LENGTH_BLOCK : random_block();
        horner = gf_multiply(horner ^ block, h);
        if (j == 60) begin
          acc_a = gf_multiply(acc_a ^ block, h);
        end else if (j % 2 == 0) begin
          acc_a = gf_multiply(acc_a ^ block, h2);
        end else begin
          acc_b = gf_multiply(acc_b ^ block, h2);
        end
      end
      if ((acc_a ^ acc_b) !== horner) begin
        fail("accumulator algebra differs from the Horner form");
      end
    end
    $display("multiplier: A/B accumulator algebra checked against Horner form");
  endtask

  // -----------------------------------------------------------------------
  // Stream reference state

  logic [127:0] key_h [128];
  int           counter [128];
  logic [127:0] horner_acc [128];
  logic         keyed [128];
  logic         held [128];
  logic [134:0] expected_q [$];
  longint       closing_last_q [$];
  longint       cycle = 0;
  int           tags_checked = 0;
  int           flits_sent = 0;
  int           rekeys_done = 0;
  int           writeback_waits = 0;
  int           rekey_agents = 0;

  // Flit occupancy for the busy check
  longint       flit_first [128];
  longint       flit_last [128];
  logic         flit_open [128];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Compare each Y with the Horner reference and its latency
  always @(posedge clk) begin
    if (!rst && in_valid && in_last && in_pos == 2'd3) begin
      closing_last_q.push_back(cycle);
    end
    if (!rst && y_valid) begin
      if (expected_q.size() == 0) begin
        fail("unexpected Y");
      end else begin
        logic [134:0] expected;
        longint       last_cycle;
        expected = expected_q.pop_front();
        last_cycle = closing_last_q.pop_front();
        if ({y_stream, y_data} !== expected) begin
          fail($sformatf("Y of stream %0d is %032h, expected stream %0d %032h",
                         y_stream, y_data, expected[134:128], expected[127:0]));
        end
        if (cycle - last_cycle != 8) begin
          fail($sformatf("Y latency %0d cycles, expected 8", cycle - last_cycle));
        end
        tags_checked++;
      end
    end
  end

  // Check busy against the flits that the bench has presented
  always @(posedge clk) begin
    if (!rst) begin
      int s;
      s = busy_stream;
      if (flit_first[s] >= 0 && cycle > flit_first[s] && (flit_open[s] || cycle <= flit_last[s] + 7)) begin
        if (!busy) begin
          fail($sformatf("busy low for stream %0d with a flit inside", s));
        end
      end
      if (!flit_open[s] && (flit_first[s] < 0 || cycle > flit_last[s] + 12)) begin
        if (busy) begin
          fail($sformatf("busy high for idle stream %0d", s));
        end
      end
      if (in_valid && in_first) begin
        flit_first[in_stream] <= cycle;
        flit_open[in_stream] <= 1'b1;
      end
      if (in_valid && in_last) begin
        flit_last[in_stream] <= cycle;
        flit_open[in_stream] <= 1'b0;
      end
    end
  end

  // Count write-backs that waited for a row read
  always @(posedge clk) begin
    if (!rst && dut.writeback_valid_q && !dut.writeback_go_q) begin
      writeback_waits++;
    end
  end

  // -----------------------------------------------------------------------
  // Drivers

  // Present one flit: beat_gap_percent sets gaps inside the flit, then the
  // trailer slot and idle_cycles more cycles stay empty
  task automatic send_flit(int stream, int beat_gap_percent, int idle_cycles);
    int           position;
    logic [127:0] block;
    while (held[stream]) begin
      step();
    end
    position = counter[stream] % 4;
    counter[stream]++;
    if (position == 0) begin
      horner_acc[stream] = '0;
    end
    for (int beat = 0; beat < 15; beat++) begin
      while ($urandom_range(99) < beat_gap_percent) begin
        in_valid = 1'b0;
        in_first = 1'b0;
        in_last = 1'b0;
        in_data = random_block();
        step();
      end
      block = random_block();
      in_valid = 1'b1;
      in_first = beat == 0;
      in_last = beat == 14;
      in_data = block;
      in_stream = 7'(stream);
      in_pos = 2'(position);
      horner_acc[stream] = gf_multiply(horner_acc[stream] ^ block, key_h[stream]);
      step();
    end
    if (position == 3) begin
      horner_acc[stream] = gf_multiply(horner_acc[stream] ^ LENGTH_BLOCK, key_h[stream]);
      expected_q.push_back({7'(stream), horner_acc[stream]});
    end
    flits_sent++;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_stream = 7'($urandom_range(127));
    in_pos = 2'($urandom_range(3));
    step();
    repeat (idle_cycles) begin
      step();
    end
  endtask

  // Rekey a stream once no flit of it is inside, as the caller does
  task automatic rekey(int stream);
    logic [127:0] h;
    int           wait_cycles;
    rekey_agents++;
    held[stream] = 1'b1;
    busy_stream = 7'(stream);
    repeat (2) begin
      step();
    end
    wait_cycles = 0;
    while (busy) begin
      step();
      wait_cycles++;
      if (wait_cycles > 100) begin
        fail($sformatf("busy of stream %0d never falls", stream));
        break;
      end
    end
    h = random_block();
    rk_valid = 1'b1;
    rk_stream = 7'(stream);
    rk_h = h;
    rk_h2 = gf_multiply(h, h);
    wait_cycles = 0;
    do begin
      step();
      wait_cycles++;
      if (wait_cycles > 100) begin
        fail($sformatf("rekey of stream %0d never done", stream));
        break;
      end
    end while (!rk_done);
    rk_valid = 1'b0;
    rk_h = random_block();
    rk_h2 = random_block();
    key_h[stream] = h;
    keyed[stream] = 1'b1;
    counter[stream] = (counter[stream] + 3) / 4 * 4;
    rekeys_done++;
    step();
    held[stream] = 1'b0;
    rekey_agents--;
  endtask

  // Keep busy_stream moving over the streams in use while no rekey runs
  always @(posedge clk) begin
    if (rekey_agents == 0) begin
      busy_stream <= 7'($urandom_range(STREAMS_USED - 1));
    end
  end

  task automatic random_rekeys(int count, int spacing);
    for (int n = 0; n < count; n++) begin
      repeat ($urandom_range(spacing)) begin
        step();
      end
      rekey($urandom_range(STREAMS_USED - 1));
    end
  endtask

  task automatic wait_drain();
    repeat (40) begin
      step();
    end
    if (expected_q.size() != 0) begin
      fail($sformatf("%0d Y values missing", expected_q.size()));
      expected_q.delete();
      closing_last_q.delete();
    end
  endtask

  // -----------------------------------------------------------------------
  // Runs

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("ghash unit bench, seed %0d", seed);
    void'($urandom(seed));
    for (int s = 0; s < 128; s++) begin
      counter[s] = 0;
      keyed[s] = 1'b0;
      held[s] = 1'b0;
      flit_first[s] = -1;
      flit_last[s] = -1;
      flit_open[s] = 1'b0;
      horner_acc[s] = '0;
    end

    test_multiplier();

    repeat (4) begin
      step();
    end
    rst = 1'b0;
    step();

    // Key every stream
    for (int s = 0; s < 128; s++) begin
      rekey(s);
    end
    $display("keys: %0d streams keyed", rekeys_done);

    // Back-to-back flits of one stream over several aggregates
    for (int n = 0; n < 24; n++) begin
      send_flit(5, 0, 0);
    end
    wait_drain();
    $display("single stream back to back: %0d tags checked", tags_checked);

    // Alternating streams back to back
    for (int n = 0; n < 32; n++) begin
      send_flit(n % 2, 0, 0);
    end
    wait_drain();
    $display("two streams back to back: %0d tags checked", tags_checked);

    // Alternating streams with every idle gap from 0 to 20 cycles
    for (int gap = 0; gap <= 20; gap++) begin
      for (int n = 0; n < 8; n++) begin
        send_flit(2 + n % 2, 0, gap);
      end
    end
    wait_drain();
    $display("alternating streams, gaps 0 to 20: %0d tags checked, %0d write-backs waited",
             tags_checked, writeback_waits);

    // Three streams in rotation with random gaps inside the flits
    for (int n = 0; n < 48; n++) begin
      send_flit(n % 3, 30, $urandom_range(3));
    end
    wait_drain();
    $display("gaps inside flits: %0d tags checked", tags_checked);

    // Random traffic with rekeys of streams that have flits in flight
    fork
      begin
        for (int n = 0; n < 600; n++) begin
          send_flit($urandom_range(STREAMS_USED - 1), $urandom_range(2) == 0 ? 20 : 0,
                    $urandom_range(3) == 0 ? $urandom_range(20) : 0);
        end
      end
      random_rekeys(40, 200);
    join
    wait_drain();
    $display("random traffic with rekeys: %0d flits, %0d rekeys, %0d tags checked, %0d write-backs waited",
             flits_sent, rekeys_done, tags_checked, writeback_waits);

    // Reset in mid-flit, then traffic again from position 0
    send_flit(4, 0, 0);
    in_valid = 1'b1;
    in_first = 1'b1;
    in_stream = 7'd4;
    in_pos = 2'(counter[4] % 4);
    step();
    rst = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    repeat (4) begin
      step();
    end
    rst = 1'b0;
    expected_q.delete();
    closing_last_q.delete();
    for (int s = 0; s < 128; s++) begin
      counter[s] = 0;
      flit_first[s] = -1;
      flit_open[s] = 1'b0;
    end
    step();
    for (int n = 0; n < 16; n++) begin
      send_flit(4 + n % 2, 10, 0);
    end
    wait_drain();
    $display("after reset: %0d tags checked", tags_checked);

    if (tags_checked < 200) begin
      fail($sformatf("only %0d tags checked", tags_checked));
    end
    if (errors == 0) begin
      $display("GHASH UNIT PASS: %0d tags, %0d flits, %0d rekeys, %0d write-backs waited",
               tags_checked, flits_sent, rekeys_done, writeback_waits);
    end else begin
      $display("GHASH UNIT FAIL: %0d errors", errors);
      $fatal(1, "errors");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("GHASH UNIT FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
