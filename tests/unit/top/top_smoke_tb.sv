// Smoke testbench of ide_tx

`timescale 1ns / 1ps

module top_smoke_tb;

  parameter int HOLD_DEPTH = 16;
  localparam logic [127:0] LENGTH_BLOCK = {64'd7680, 64'd0};

  typedef struct packed {
    logic [127:0] data;
    logic [16:0]  user;
    logic         last;
    logic         idle;
  } beat_t;

  logic         clk = 1'b0;
  logic         clk_csr = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_csr_n = 1'b0;
  logic         ing_tvalid = 1'b0;
  logic         ing_tready;
  logic [127:0] ing_tdata = '0;
  logic         ing_tlast = 1'b0;
  logic [16:0]  ing_tuser = '0;
  logic         ing_new_ready;
  logic         ing_rpl_valid;
  logic         ing_rpl_ready = 1'b1;
  logic [7:0]   ing_rpl_seq;
  logic         egr_tvalid;
  logic         egr_tready = 1'b1;
  logic [127:0] egr_tdata;
  logic         egr_tlast;
  logic [16:0]  egr_tuser;
  logic         rty_valid = 1'b0;
  logic         rty_ready;
  logic         rty_replay = 1'b0;
  logic [7:0]   rty_seq = '0;
  logic         msk_req_valid;
  logic         msk_req_ready = 1'b1;
  logic [6:0]   msk_req_stream;
  logic [55:0]  msk_req_counter;
  logic         msk_rsp_valid = 1'b0;
  logic         msk_rsp_ready;
  logic [127:0] msk_rsp_data = '0;
  logic         rky_valid = 1'b0;
  logic         rky_ready;
  logic [6:0]   rky_stream = '0;
  logic [255:0] rky_data = '0;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_we = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;
  logic [7:0]   scan_out;

  always #0.5 clk = !clk;
  always #2.0 clk_csr = !clk_csr;

  ide_tx #(
    .HOLD_DEPTH (HOLD_DEPTH)
  ) dut (
    .clk (clk), .clk_csr (clk_csr), .rst_n (rst_n), .rst_csr_n (rst_csr_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out),
    .ing_tvalid (ing_tvalid), .ing_tready (ing_tready), .ing_tdata (ing_tdata),
    .ing_tlast (ing_tlast), .ing_tuser (ing_tuser), .ing_new_ready (ing_new_ready),
    .ing_rpl_valid (ing_rpl_valid), .ing_rpl_ready (ing_rpl_ready), .ing_rpl_seq (ing_rpl_seq),
    .egr_tvalid (egr_tvalid), .egr_tready (egr_tready), .egr_tdata (egr_tdata),
    .egr_tlast (egr_tlast), .egr_tuser (egr_tuser),
    .rty_valid (rty_valid), .rty_ready (rty_ready), .rty_replay (rty_replay), .rty_seq (rty_seq),
    .msk_req_valid (msk_req_valid), .msk_req_ready (msk_req_ready),
    .msk_req_stream (msk_req_stream), .msk_req_counter (msk_req_counter),
    .msk_rsp_valid (msk_rsp_valid), .msk_rsp_ready (msk_rsp_ready), .msk_rsp_data (msk_rsp_data),
    .rky_valid (rky_valid), .rky_ready (rky_ready), .rky_stream (rky_stream), .rky_data (rky_data),
    .csr_req (csr_req), .csr_ack (csr_ack), .csr_we (csr_we), .csr_addr (csr_addr),
    .csr_wdata (csr_wdata), .csr_rdata (csr_rdata)
  );

  // GCM multiplication, bit 127 of a value is the first bit of its block
  function automatic logic [127:0] gf_mult(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z;
    logic [127:0] v;
    z = '0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) z = z ^ v;
      v = v[0] ? ((v >> 1) ^ {8'hE1, 120'd0}) : (v >> 1);
    end
    return z;
  endfunction

  function automatic logic [127:0] mask_of(input logic [6:0] stream, input logic [55:0] counter);
    return {counter ^ 56'hA5_5A_C3_3C_96_69_0F, 1'b1, stream, 64'h0123_4567_89AB_CDEF};
  endfunction

  // Reference state
  logic [127:0] key_h [128];
  logic [55:0]  counter_ref [128];
  logic [127:0] acc_ref [128];
  logic [55:0]  alloc_counter [256];
  logic [127:0] alloc_key [256];
  beat_t        sent_log [256][16];
  beat_t        raw_log [256][16];
  logic [7:0]   next_seq = 8'd0;
  logic [7:0]   model_oldest = 8'd0;
  logic [7:0]   model_next = 8'd0;
  logic [7:0]   model_sent = 8'd0;
  logic         model_resync = 1'b1;
  logic         in_reset = 1'b1;
  beat_t        ingress_queue [$];
  beat_t        replay_queue [$];
  beat_t        expect_queue [$];
  logic         driving_flit = 1'b0;
  logic         replay_source = 1'b0;
  int           cycle = 0;
  int           errors = 0;
  int           egress_beats = 0;
  int           first_accept [$];
  int           flit_first_cycle = 0;
  int           latency_max = 0;
  int           accept_count = 0;
  int           accept_first_cycle = -1;
  int           accept_last_cycle = 0;
  int           beat_in_flit = 0;
  beat_t        current_flit [16];
  logic         egress_random = 1'b0;
  int           mask_delay = 3;
  logic         inject_stray = 1'b0;
  logic         measure_latency = 1'b1;
  logic         ignore_new_ready = 1'b0;

  int           tag_wait_cycles = 0;
  int           tag_collisions = 0;
  int           rekey_hold_cycles = 0;
  int           owed_max = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Count the rare stalls, looking inside the framer
  always @(posedge clk) begin
    if (dut.u_framer.f_valid_q && dut.u_framer.replay_tag) begin
      if (!dut.u_framer.tag_written[dut.u_framer.f_seq_q]) tag_wait_cycles++;
      else if (dut.u_framer.tag_write_busy) tag_collisions++;
    end
    if (dut.u_framer.f_valid_q && dut.u_framer.f_first && !dut.u_framer.f_replay_q && dut.u_framer.f_mark_q)
      rekey_hold_cycles++;
    if (int'(dut.u_mask_port.pending_q) > owed_max) owed_max = int'(dut.u_mask_port.pending_q);
  end

  // Take the counter and key at allocation; this smoke bench looks inside the framer for it
  always @(posedge clk) begin
    if (!in_reset && dut.alloc_new) begin
      alloc_counter[dut.beat_seq] = counter_ref[dut.beat_stream];
      alloc_key[dut.beat_seq]     = key_h[dut.beat_stream];
      counter_ref[dut.beat_stream] = counter_ref[dut.beat_stream] + 56'd1;
    end
  end

  // Build the expected flit once ingress has taken all of it
  task automatic accept_beat(input beat_t beat);
    beat_t out_beat;
    logic [6:0]   stream;
    logic [7:0]   seq;
    logic [55:0]  counter;
    logic [127:0] y;
    if (model_resync && !beat.user[16]) return;
    model_resync = 1'b0;
    current_flit[beat_in_flit] = beat;
    beat_in_flit++;
    if (beat_in_flit < 16) return;
    beat_in_flit = 0;
    stream = current_flit[0].user[6:0];
    seq    = current_flit[0].user[14:7];
    if (current_flit[0].user[15]) begin
      if (8'(seq - model_oldest) >= 8'(model_next - model_oldest)) return;
      for (int i = 0; i < 16; i++) begin
        out_beat = sent_log[seq][i];
        out_beat.user[15] = 1'b1;
        expect_queue.push_back(out_beat);
      end
      first_accept.push_back(-1);
      return;
    end
    model_next = seq + 8'd1;
    counter = alloc_counter[seq];
    if (counter[1:0] == 2'd0) acc_ref[stream] = '0;
    for (int i = 0; i < 16; i++) begin
      out_beat = current_flit[i];
      out_beat.user = {i == 0, current_flit[0].user[15:0]};
      out_beat.last = i == 15;
      if (i == 0) out_beat.data[72:0] = {counter[1:0], seq, stream, counter};
      if (i < 15) acc_ref[stream] = gf_mult(acc_ref[stream] ^ out_beat.data, alloc_key[seq]);
      if (i == 15) begin
        out_beat.data = '0;
        if (counter[1:0] == 2'd3) begin
          y = gf_mult(acc_ref[stream] ^ LENGTH_BLOCK, alloc_key[seq]);
          out_beat.data = y ^ mask_of(stream, counter);
        end
      end
      sent_log[seq][i] = out_beat;
      expect_queue.push_back(out_beat);
    end
    first_accept.push_back(flit_first_cycle);
  endtask

  // Drive ingress; replayed flits go first at a flit boundary, new flits wait for ing_new_ready
  always @(posedge clk) begin
    if (ing_tvalid && ing_tready && !in_reset) begin
      if (ing_tuser[16]) flit_first_cycle = cycle;
      accept_beat({ing_tdata, ing_tuser, ing_tlast, 1'b0});
      if (accept_first_cycle < 0) accept_first_cycle = cycle;
      accept_last_cycle = cycle;
      accept_count++;
    end
    if (!ing_tvalid || ing_tready) begin
      beat_t b;
      logic  have;
      have = 1'b0;
      if (driving_flit && replay_source && replay_queue.size() != 0) begin
        b = replay_queue.pop_front();
        have = 1'b1;
      end else if (driving_flit && !replay_source && ingress_queue.size() != 0) begin
        b = ingress_queue.pop_front();
        have = 1'b1;
      end else if (replay_queue.size() != 0) begin
        b = replay_queue.pop_front();
        replay_source = 1'b1;
        have = 1'b1;
      end else if (ingress_queue.size() != 0 &&
                   (ing_new_ready || ignore_new_ready || ingress_queue[0].user[15] || !ingress_queue[0].user[16])) begin
        b = ingress_queue.pop_front();
        replay_source = 1'b0;
        have = 1'b1;
      end
      if (have && b.idle) have = 1'b0;
      ing_tvalid <= have;
      if (have) begin
        ing_tdata <= b.data;
        ing_tuser <= b.user;
        ing_tlast <= b.last;
        driving_flit = !b.last;
      end
    end
  end

  task automatic send_idle(input int cycles);
    beat_t b;
    b = {128'd0, 17'd0, 1'b0, 1'b1};
    repeat (cycles) ingress_queue.push_back(b);
  endtask

  // Check egress
  always @(posedge clk) begin
    if (in_reset && egr_tvalid) begin
      $display("BENCH FAIL: egr_tvalid during reset at cycle %0d", cycle);
      errors++;
    end
    if (egr_tvalid && egr_tready && !in_reset) begin
      beat_t want;
      egress_beats++;
      if (egr_tlast && !egr_tuser[15]) model_sent = egr_tuser[14:7] + 8'd1;
      if (expect_queue.size() == 0) begin
        $display("BENCH FAIL: unexpected egress beat at cycle %0d", cycle);
        errors++;
      end else begin
        want = expect_queue.pop_front();
        if (want.data !== egr_tdata || want.user !== egr_tuser || want.last !== egr_tlast) begin
          $display("BENCH FAIL: egress beat %0d at cycle %0d: got %h %h %b, want %h %h %b", egress_beats,
                   cycle, egr_tdata, egr_tuser, egr_tlast, want.data, want.user, want.last);
          errors++;
        end
      end
      if (egr_tuser[16]) begin
        int start;
        start = first_accept.pop_front();
        if (start >= 0 && cycle - start > latency_max && measure_latency && !egress_random && mask_delay <= 20)
          latency_max = cycle - start;
      end
    end
    egr_tready <= egress_random ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // Answer mask requests in order, and send a stray answer on request
  int           mask_due [$];
  logic [127:0] mask_value [$];

  always @(posedge clk) begin
    if (msk_req_valid && msk_req_ready) begin
      mask_due.push_back(cycle + mask_delay);
      mask_value.push_back(mask_of(msk_req_stream, msk_req_counter));
    end
    if (msk_rsp_valid && msk_rsp_ready) begin
      if (inject_stray) begin
        inject_stray <= 1'b0;
      end else begin
        void'(mask_due.pop_front());
        void'(mask_value.pop_front());
      end
      msk_rsp_valid <= 1'b0;
    end else if (inject_stray && mask_due.size() == 0 && !msk_rsp_valid) begin
      msk_rsp_valid <= 1'b1;
      msk_rsp_data  <= '1;
    end else if (!inject_stray && mask_due.size() != 0 && mask_due[0] <= cycle) begin
      msk_rsp_valid <= 1'b1;
      msk_rsp_data  <= mask_value[0];
    end
  end

  // Resend the flits already sent from a retried number onward
  always @(posedge clk) begin
    if (ing_rpl_valid && ing_rpl_ready) begin
      for (logic [7:0] s = ing_rpl_seq; s != model_next; s++) begin
        for (int i = 0; i < 16; i++) begin
          beat_t b;
          b = raw_log[s][i];
          b.user[15] = 1'b1;
          replay_queue.push_back(b);
        end
      end
    end
  end

  task automatic send_flit(input logic [6:0] stream);
    for (int i = 0; i < 16; i++) begin
      beat_t b;
      b.data = {$urandom, $urandom, $urandom, $urandom};
      b.user = {i == 0, 1'b0, next_seq, stream};
      b.last = i == 15;
      b.idle = 1'b0;
      raw_log[next_seq][i] = b;
      ingress_queue.push_back(b);
    end
    next_seq++;
  endtask

  task automatic rekey(input logic [6:0] stream, input logic [127:0] h, output int took);
    int start;
    @(posedge clk);
    rky_valid  <= 1'b1;
    rky_stream <= stream;
    rky_data   <= {gf_mult(h, h), h};
    start = cycle;
    do @(posedge clk); while (!rky_ready);
    rky_valid <= 1'b0;
    took = cycle - start;
    key_h[stream] = h;
    counter_ref[stream] = (counter_ref[stream] + 56'd3) & ~56'd3;
  endtask

  task automatic retry_port(input logic replay, input logic [7:0] seq);
    @(posedge clk);
    rty_valid  <= 1'b1;
    rty_replay <= replay;
    rty_seq    <= seq;
    do @(posedge clk); while (!rty_ready);
    rty_valid <= 1'b0;
    if (!replay && 8'(seq - model_oldest) < 8'(model_sent - model_oldest)) model_oldest = seq + 8'd1;
  endtask

  task automatic csr_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge clk_csr);
    csr_req   <= 1'b1;
    csr_we    <= we;
    csr_addr  <= addr;
    csr_wdata <= wdata;
    do @(posedge clk_csr); while (!csr_ack);
    rdata = csr_rdata;
    csr_req <= 1'b0;
  endtask

  task automatic check_register(input logic [7:0] addr, input logic [31:0] want);
    logic [31:0] value;
    csr_access(1'b0, addr, 32'd0, value);
    if (value !== want) begin
      $display("BENCH FAIL: register %h reads %h, want %h", addr, value, want);
      errors++;
    end else begin
      $display("register %h = %h", addr, value);
    end
  endtask

  task automatic wait_drain();
    int idle;
    idle = 0;
    while (idle < 100) begin
      @(posedge clk);
      if (ingress_queue.size() == 0 && replay_queue.size() == 0 && expect_queue.size() == 0 && !ing_tvalid)
        idle++;
      else
        idle = 0;
    end
  endtask

  task automatic clear_counters();
    logic [31:0] value;
    for (int a = 8'h10; a <= 8'h34; a += 4) csr_access(1'b1, 8'(a), 32'd0, value);
  endtask

  task automatic start_core(input int keyed_streams);
    int took;
    wait (ing_tready);
    in_reset = 1'b0;
    $display("clear walk done at cycle %0d", cycle);
    for (int s = 0; s < keyed_streams; s++) begin
      rekey(7'(s), {$urandom, $urandom, $urandom, $urandom} | 128'd1, took);
      if (took > 8) begin
        $display("BENCH FAIL: rekey of idle stream %0d took %0d cycles", s, took);
        errors++;
      end
    end
  endtask

  // The core enters reset two cycles after the pin, through its synchronizer
  task automatic core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    in_reset = 1'b1;
    repeat (3) @(posedge clk);
    ingress_queue.delete();
    replay_queue.delete();
    expect_queue.delete();
    first_accept.delete();
    for (int s = 0; s < 128; s++) begin
      counter_ref[s] = '0;
      acc_ref[s] = '0;
      key_h[s] = '0;
    end
    next_seq = 8'd0;
    model_oldest = 8'd0;
    model_next = 8'd0;
    model_sent = 8'd0;
    model_resync = 1'b1;
    beat_in_flit = 0;
    rst_n <= 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    int          took;
    int          start;
    for (int s = 0; s < 128; s++) begin
      counter_ref[s] = '0;
      acc_ref[s] = '0;
      key_h[s] = '0;
    end

    // Reset both domains
    repeat (8) @(posedge clk);
    rst_n     <= 1'b1;
    rst_csr_n <= 1'b1;
    start_core(4);

    // Registers
    check_register(8'h00, 32'h4944_5458);
    check_register(8'h04, {16'd0, 8'd127, 8'(HOLD_DEPTH)});
    csr_access(1'b1, 8'h0C, 32'hCAFE_F00D, value);
    check_register(8'h0C, 32'hCAFE_F00D);

    // Back-to-back flits of one stream, then of alternating streams
    $display("phase: single stream");
    for (int i = 0; i < 8; i++) send_flit(7'd0);
    wait_drain();
    $display("phase: alternating streams");
    accept_count = 0;
    accept_first_cycle = -1;
    for (int i = 0; i < 16; i++) send_flit(7'(i % 4));
    wait_drain();
    $display("FIGURE cycles_per_256_beats %0d", accept_last_cycle - accept_first_cycle + 1);
    if (accept_last_cycle - accept_first_cycle + 1 > accept_count + accept_count / 32) begin
      $display("BENCH FAIL: throughput below 64 beats in 66 cycles");
      errors++;
    end

    // Random egress back-pressure and late masks
    $display("phase: back-pressure and late masks");
    egress_random = 1'b1;
    mask_delay = 40;
    for (int i = 0; i < 12; i++) send_flit(7'(i % 3));
    wait_drain();
    egress_random = 1'b0;
    mask_delay = 3;
    show_register(8'h1C);
    measure_latency = 1'b0;

    // Acknowledge, then retry from an older flit while new ones follow
    $display("phase: acknowledge and retry");
    retry_port(1'b0, 8'd9);
    retry_port(1'b1, next_seq - 8'd6);
    wait_drain();
    retry_port(1'b1, next_seq + 8'd3);
    retry_port(1'b0, 8'd2);
    check_register(8'h10, 32'd2);
    check_register(8'h34, 32'd1);
    check_register(8'h08, {next_seq, 8'd10, next_seq - 8'd10, 8'd1});

    // Retry of a flit whose followers are still in flight: replayed closing trailers wait for their tags
    $display("phase: retry during traffic");
    egress_random = 1'b1;
    for (int i = 0; i < 12; i++) send_flit(7'(i % 2));
    fork
      begin
        repeat (150) @(posedge clk);
        retry_port(1'b1, model_sent - 8'd1);
      end
    join
    wait_drain();
    egress_random = 1'b0;

    // A replayed number outside the window is discarded
    $display("phase: replay outside the window");
    for (int i = 0; i < 16; i++) begin
      beat_t b;
      b = raw_log[0][i];
      b.user[15] = 1'b1;
      replay_queue.push_back(b);
    end
    send_flit(7'd3);
    wait_drain();
    check_register(8'h14, 32'd1);

    // Replays sent unasked right behind their originals make closing trailers wait for their tags
    $display("phase: unasked replays");
    for (int i = 0; i < 8; i++) begin
      logic [7:0] seq;
      seq = next_seq;
      send_flit(7'd2);
      for (int j = 0; j < 16; j++) begin
        beat_t b;
        b = raw_log[seq][j];
        b.user[15] = 1'b1;
        ingress_queue.push_back(b);
      end
      if (i == 4) mask_delay = 25;
    end
    wait_drain();
    mask_delay = 3;

    // A replayed closing trailer a few cycles behind a new one meets its tag write
    $display("phase: tag write meets replayed tag read");
    begin
      int          took2;
      logic [7:0]  old_closing;
      rekey(7'd5, 128'h5555, took2);
      for (int i = 0; i < 3; i++) send_flit(7'd5);
      old_closing = next_seq;
      send_flit(7'd5);
      wait_drain();
      for (int gap = 0; gap < 8; gap++) begin
        for (int i = 0; i < 3; i++) send_flit(7'd5);
        send_flit(7'd5);
        send_idle(gap);
        for (int j = 0; j < 16; j++) begin
          beat_t b;
          b = raw_log[old_closing][j];
          b.user[15] = 1'b1;
          ingress_queue.push_back(b);
        end
        wait_drain();
      end
    end

    // Mixed streams with retries of older flits, so that replayed tag reads meet tag writes
    $display("phase: mixed traffic with retries");
    egress_random = 1'b1;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 8; i++) send_flit(7'($urandom_range(0, 3)));
      repeat ($urandom_range(60, 140)) @(posedge clk);
      if (8'(model_sent - model_oldest) > 8'd3) retry_port(1'b1, model_sent - 8'd3);
      retry_port(1'b0, model_sent - 8'd5);
    end
    wait_drain();
    egress_random = 1'b0;

    // Rekey a stream with an open aggregate, then rekey it while it sends back to back
    $display("phase: rekey of an active stream");
    send_flit(7'd1);
    wait_drain();
    rekey(7'd1, 128'h66e94bd4ef8a2c3b884cfa59ca342b2e, took);
    for (int i = 0; i < 12; i++) send_flit(7'd1);
    repeat (40) @(posedge clk);
    start = cycle;
    rekey(7'd1, {$urandom, $urandom, $urandom, $urandom} | 128'd1, took);
    $display("rekey of an active stream took %0d cycles", took);
    wait_drain();
    show_register(8'h18);

    // An unkeyed stream is held until its rekey
    $display("phase: unkeyed stream");
    send_flit(7'd100);
    repeat (30) @(posedge clk);
    took = egress_beats;
    repeat (30) @(posedge clk);
    if (egress_beats != took || ing_tready) begin
      $display("BENCH FAIL: flit of an unkeyed stream was not held");
      errors++;
    end
    rekey(7'd100, 128'h1234, took);
    wait_drain();

    // Masks so late that closing trailers wait at the exit and stop allocation
    $display("phase: very late masks");
    for (int s = 0; s < 4; s++) rekey(7'(s), {$urandom, $urandom, $urandom, $urandom} | 128'd1, took);
    mask_delay = 150;
    for (int i = 0; i < 32; i++) send_flit(7'(i % 4));
    wait_drain();
    mask_delay = 3;
    show_register(8'h1C);

    // Fill the window to 255 flits, ignoring ing_new_ready, then acknowledge
    $display("phase: full window");
    retry_port(1'b0, model_sent - 8'd1);
    ignore_new_ready = 1'b1;
    for (int i = 0; i < 255; i++) send_flit(7'(i % 4));
    wait (ingress_queue.size() == 0 && expect_queue.size() == 0);
    repeat (50) @(posedge clk);
    if (ing_new_ready) begin
      $display("BENCH FAIL: ing_new_ready high with a full window");
      errors++;
    end
    check_register(8'h08, {model_next, model_oldest, 8'd255, 8'h03});
    took = egress_beats;
    send_flit(7'd0);
    repeat (100) @(posedge clk);
    if (egress_beats != took || ing_tready) begin
      $display("BENCH FAIL: new flit taken with a full window");
      errors++;
    end
    retry_port(1'b0, model_sent - 8'd1);
    wait_drain();
    ignore_new_ready = 1'b0;
    repeat (5) @(posedge clk);
    if (!ing_new_ready) begin
      $display("BENCH FAIL: ing_new_ready low with an empty window");
      errors++;
    end

    // Frame error and stray mask
    $display("phase: frame error and stray mask");
    send_flit(7'd2);
    ingress_queue[14].last = 1'b1;
    ingress_queue[15].last = 1'b0;
    inject_stray = 1'b1;
    wait_drain();
    check_register(8'h24, 32'd2);
    check_register(8'h20, 32'd1);

    // A new flit with an unexpected number is sent and counted
    $display("phase: unexpected sequence number");
    next_seq = next_seq + 8'd5;
    send_flit(7'd2);
    send_flit(7'd2);
    wait_drain();
    check_register(8'h2C, 32'd1);
    check_register(8'h30, {16'd0, 16'(egress_beats / 16)});

    // Core reset in mid-traffic, with a mask outstanding, then resynchronization
    $display("phase: core reset");
    mask_delay = 30;
    for (int i = 0; i < 4; i++) send_flit(7'd0);
    repeat (45) @(posedge clk);
    fork
      core_reset();
      begin
        repeat (4) @(posedge clk);
        csr_access(1'b1, 8'h0C, 32'h0000_1234, value);
      end
    join
    mask_delay = 3;
    for (int i = 5; i < 16; i++) begin
      beat_t b;
      b = raw_log[3][i];
      ingress_queue.push_back(b);
    end
    start_core(2);
    for (int i = 0; i < 8; i++) send_flit(7'(i % 2));
    wait_drain();
    show_register(8'h28);
    check_register(8'h0C, 32'h0000_1234);

    // Register-port reset alone in mid-access, then an access right after it
    $display("phase: register-port reset");
    fork
      begin
        @(posedge clk_csr);
        csr_req  <= 1'b1;
        csr_we   <= 1'b1;
        csr_addr <= 8'h0C;
        csr_wdata <= 32'h5678;
        repeat (2) @(posedge clk_csr);
        rst_csr_n <= 1'b0;
        csr_req <= 1'b0;
        repeat (4) @(posedge clk_csr);
        rst_csr_n <= 1'b1;
      end
    join
    repeat (2) @(posedge clk_csr);
    show_register(8'h0C);
    check_register(8'h00, 32'h4944_5458);
    show_register(8'h20);

    $display("egress beats %0d, first-beat latency max %0d (limit %0d)", egress_beats, latency_max,
             HOLD_DEPTH + 6);
    $display("FIGURE first_beat_latency %0d", latency_max);
    $display("replayed trailers waited %0d cycles for tags, %0d cycles behind a tag write; rekey held a first beat %0d cycles",
             tag_wait_cycles, tag_collisions, rekey_hold_cycles);
    $display("most masks owed at once: %0d", owed_max);
    if (latency_max > HOLD_DEPTH + 6) begin
      $display("BENCH FAIL: first-beat latency %0d", latency_max);
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  task automatic show_register(input logic [7:0] addr);
    logic [31:0] value;
    csr_access(1'b0, addr, 32'd0, value);
    $display("register %h = %h", addr, value);
  endtask

  // Watchdog
  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
