// Counter allocation stage

module ide_counter_alloc (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         a_load,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_index,
  input  logic [6:0]   beat_stream,
  input  logic [7:0]   beat_seq,
  input  logic         beat_replay,
  input  logic         counter_read,
  input  logic         tag_fresh,
  input  logic         advance,
  output logic         a_free,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  ctrlog_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] taglog_rdata,
  output logic         ctrlog_write,
  output logic         ctrlog_busy,
  output logic [7:0]   ctrlog_waddr,
  output logic [63:0]  ctrlog_wdata,
  output logic         mask_push,
  output logic [6:0]   mask_stream,
  output logic [55:0]  mask_counter,
  output logic         replay_closing,
  input  logic         rekey_read,
  input  logic [6:0]   rekey_stream,
  output logic         rekey_written,
  output logic         rekey_stream_busy,
  output logic         event_abandon,
  output logic [127:0] keyed,
  output logic         walk_done,
  output logic         line_valid,
  output logic [146:0] line_data,
  output logic         hash_valid,
  output logic [127:0] hash_data,
  output logic         hash_first,
  output logic         hash_last,
  output logic [6:0]   hash_stream,
  output logic [1:0]   hash_pos
);

  logic         walk_done_q;
  logic [6:0]   walk_addr_q;
  logic [127:0] keyed_q;
  logic         rekey_read_q;
  logic         rekey_add_q;
  logic         alloc_add_q;
  logic         counter_wen_q;
  logic         rekey_write_q;
  logic [6:0]   counter_waddr_q;
  logic [63:0]  counter_wdata_q;
  logic [55:0]  read_counter_q;
  logic         read_keyed_q;
  logic [6:0]   write_stream_q;
  logic [7:0]   write_seq_q;
  logic         counter_wen;
  logic [6:0]   counter_waddr;
  logic [63:0]  counter_wdata;
  logic         counter_ren;
  logic [6:0]   counter_raddr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  counter_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [55:0]  counter;
  logic         round_up;
  logic [55:0]  add_value;
  logic [12:0]  add_ones;
  logic [12:0]  read_ones_q;
  logic         read_add_q;
  logic [13:0]  carry;
  logic [55:0]  incremented;
  logic         a_valid_q;
  logic [127:0] a_data_q;
  logic         a_data_clk;
  logic         keep_patched;
  logic [3:0]   a_index_q;
  logic [6:0]   a_stream_q;
  logic [7:0]   a_seq_q;
  logic         a_replay_q;
  logic         a_fresh_q;
  logic [1:0]   a_pos_q;
  logic         replay_closing_q;
  logic         allocate;
  logic [1:0]   pos_now;
  logic [55:0]  logged_counter;
  logic [6:0]   header_stream;
  logic [127:0] a_out;
  logic         fill;

  // Clear every counter and keyed bit after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_done_q <= 1'b0;
      walk_addr_q <= 7'd0;
    end else if (!walk_done_q) begin
      walk_addr_q <= walk_addr_q + 7'd1;
      walk_done_q <= walk_addr_q == 7'd127;
    end
  end

  // Read while a first beat waits, or for a rekey, which holds that beat for the cycle
  assign counter_ren   = counter_read || rekey_read;
  assign counter_raddr = rekey_read ? rekey_stream : beat_stream;

  // Write back three cycles after each read: capture, add, write
  always_ff @(posedge clk) begin
    if (rst) begin
      rekey_read_q   <= 1'b0;
      rekey_add_q    <= 1'b0;
      alloc_add_q    <= 1'b0;
      counter_wen_q  <= 1'b0;
      rekey_write_q  <= 1'b0;
    end else begin
      rekey_read_q   <= rekey_read;
      rekey_add_q    <= rekey_read_q;
      alloc_add_q    <= allocate;
      counter_wen_q  <= rekey_add_q || alloc_add_q;
      rekey_write_q  <= rekey_add_q;
    end
  end

  // Stamp the value read
  assign counter  = counter_rdata[55:0];
  assign allocate = a_fresh_q && a_index_q == 4'd0 && !a_replay_q;

  // Capture the value to add one to, with the all-ones flag of each nibble, so that the carry
  // of the 56-bit increment needs only a short tree in the next cycle. A rekey rounds up by
  // adding one to the value with its low two bits set, unless they are already zero.
  assign round_up  = rekey_read_q && counter[1:0] != 2'd0;
  assign add_value = round_up ? {counter[55:2], 2'b11} : counter;

  for (genvar k = 0; k < 13; k++) begin : g_nibble
    assign add_ones[k] = &add_value[4*k +: 4];
  end

  always_ff @(posedge clk) begin
    if (allocate || rekey_read_q) begin
      read_counter_q <= add_value;
      read_ones_q    <= add_ones;
      read_add_q     <= allocate || round_up;
      read_keyed_q   <= counter_rdata[56];
    end
  end

  // Add one nibble by nibble
  assign carry[0] = read_add_q;

  for (genvar k = 1; k < 14; k++) begin : g_carry
    assign carry[k] = read_add_q && &read_ones_q[k-1:0];
  end

  for (genvar k = 0; k < 14; k++) begin : g_sum
    assign incremented[4*k +: 4] = read_counter_q[4*k +: 4] + {3'd0, carry[k]};
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      write_stream_q <= a_stream_q;
      write_seq_q    <= a_seq_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rekey_add_q) begin
      counter_waddr_q <= rekey_stream;
      counter_wdata_q <= {7'd0, 1'b1, incremented};
    end else if (alloc_add_q) begin
      counter_waddr_q <= write_stream_q;
      counter_wdata_q <= {7'd0, read_keyed_q, incremented};
    end
  end

  assign counter_wen   = counter_wen_q || !walk_done_q;
  assign counter_waddr = walk_done_q ? counter_waddr_q : walk_addr_q;
  assign counter_wdata = walk_done_q ? counter_wdata_q : 64'd0;

  ide_ram_counter u_counter_file (
    .clk       (clk),
    .wen_in    (counter_wen),
    .waddr_in  (counter_waddr),
    .wdata_in  (counter_wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (counter_ren),
    .raddr_in  (counter_raddr),
    .rdata_out (counter_rdata)
  );

  // Keyed bits, read by the framer without the file's latency
  always_ff @(posedge clk) begin
    if (rst) begin
      keyed_q <= 128'd0;
    end else if (rekey_write_q) begin
      keyed_q[rekey_stream] <= 1'b1;
    end
  end

  assign event_abandon = rekey_add_q && read_keyed_q && read_add_q;
  assign rekey_written = rekey_write_q;

  // Allocation register
  assign a_free = !a_valid_q || advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
      a_fresh_q <= 1'b0;
    end else begin
      if (a_load || advance) begin
        a_valid_q <= a_load;
      end
      a_fresh_q <= a_load && (beat_index == 4'd0 || tag_fresh);
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_index_q  <= beat_index;
      a_stream_q <= beat_stream;
      a_seq_q    <= beat_seq;
      a_replay_q <= beat_replay;
    end
  end

  // Patch the header or the replayed tag in the cycle the read data arrives
  assign logged_counter = a_replay_q ? ctrlog_rdata[55:0] : counter;
  assign header_stream  = a_replay_q ? ctrlog_rdata[62:56] : a_stream_q;

  always_comb begin
    a_out = a_data_q;
    if (a_fresh_q && a_index_q == 4'd0) begin
      a_out[72:0] = {logged_counter[1:0], a_seq_q, header_stream, logged_counter};
    end else if (a_fresh_q) begin
      a_out = taglog_rdata;
    end
  end

  // Keep the patched beat if it cannot move on in that cycle. No beat loads then, because a_free is
  // low, so the data select uses advance and keeps a_load off the 128 data inputs.
  ide_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (a_load || (a_fresh_q && !advance)),
    .scan_en   (scan_en),
    .gated_clk (a_data_clk)
  );

  assign keep_patched = a_fresh_q && !advance;

  always_ff @(posedge a_data_clk) begin
    if (keep_patched) begin
      a_data_q <= a_out;
    end else begin
      a_data_q <= beat_index == 4'd15 ? 128'd0 : beat_data;
    end
  end

  // Position of the flit in its aggregate
  assign pos_now = allocate ? counter[1:0] : a_pos_q;

  always_ff @(posedge clk) begin
    if (allocate) begin
      a_pos_q <= counter[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_closing_q <= 1'b0;
    end else if (a_fresh_q && a_index_q == 4'd0 && a_replay_q) begin
      replay_closing_q <= ctrlog_rdata[1:0] == 2'd3;
    end
  end

  // Log the counter and ask for the mask of a closing flit
  assign ctrlog_write = alloc_add_q;
  assign ctrlog_busy  = alloc_add_q;
  assign ctrlog_waddr = write_seq_q;
  assign ctrlog_wdata = {1'b1, write_stream_q, read_counter_q};
  assign mask_push    = allocate && counter[1:0] == 2'd3;
  assign mask_stream  = a_stream_q;
  assign mask_counter = counter;

  // Hand the beat to the hold line and its hashed beats to GHASH
  assign fill       = a_index_q == 4'd15 && !a_replay_q && a_pos_q == 2'd3;
  assign line_valid = a_valid_q;
  assign line_data  = {fill, a_index_q == 4'd0, a_replay_q, a_seq_q, a_stream_q, a_index_q == 4'd15, a_out};

  assign hash_valid  = a_valid_q && advance && !a_replay_q && a_index_q != 4'd15;
  assign hash_data   = a_out;
  assign hash_first  = a_index_q == 4'd0;
  assign hash_last   = a_index_q == 4'd14;
  assign hash_stream = a_stream_q;
  assign hash_pos    = pos_now;

  assign rekey_stream_busy = a_valid_q && !a_replay_q && a_stream_q == rekey_stream;
  assign replay_closing    = replay_closing_q;
  assign keyed             = keyed_q;
  assign walk_done         = walk_done_q;

  // Check that allocation never meets a rekey on the counter file
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(allocate && rekey_read_q));
      assert (!(alloc_add_q && rekey_add_q));
      assert (!(a_load && keep_patched));
    end
  end

endmodule
