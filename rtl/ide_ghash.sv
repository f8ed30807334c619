// GHASH engine
module ide_ghash (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [6:0]   in_stream,
  input  logic [1:0]   in_pos,

  input  logic         rk_valid,
  input  logic [6:0]   rk_stream,
  input  logic [127:0] rk_h,
  input  logic [127:0] rk_h2,
  output logic         rk_done,

  input  logic [6:0]   busy_stream,
  output logic         busy,

  output logic         y_valid,
  output logic [127:0] y_data,
  output logic [6:0]   y_stream
);

  // Length block of a four-flit aggregate: 60 blocks of 128 bits
  localparam logic [127:0] LENGTH_BLOCK = {64'd7680, 64'd0};

  // Accumulator select values
  localparam logic ACC_A = 1'b0;
  localparam logic ACC_B = 1'b1;

  // Beats carried through the delay line
  typedef struct packed {
    logic         last;
    logic         first;
    logic         select;
    logic         init_zero;
    logic         init_row;
    logic         closing;
    logic [6:0]   stream;
    logic [127:0] data;
  } beat_t;

  // Operations in the multiplier pipeline
  typedef struct packed {
    logic       last;
    logic       closing;
    logic       length;
    logic       select;
    logic [6:0] stream;
  } op_t;

  // Input stage

  logic       flit_open_q;
  logic [6:0] flit_stream_q;
  logic       flit_closing_q;
  logic       second_q;
  logic       select_q;
  logic       init_zero_q;
  logic       init_row_q;
  logic       previous_valid_q;
  logic [6:0] previous_stream_q;
  logic       last_seen_q;
  logic       continues;
  beat_t      beat_in;

  // A flit continues its stream's live accumulators when it follows a flit of
  // the same stream, because that flit's write-back may not have reached the
  // macros yet.
  assign continues = previous_valid_q && previous_stream_q == in_stream;

  always_comb begin
    beat_in.last = in_last;
    beat_in.first = in_first;
    beat_in.data = in_data;
    if (in_first) begin
      beat_in.select = in_pos[0];
      beat_in.init_zero = in_pos == 2'd0;
      beat_in.init_row = in_pos != 2'd0 && !continues;
      beat_in.closing = in_pos == 2'd3;
      beat_in.stream = in_stream;
    end else begin
      beat_in.select = select_q;
      beat_in.init_zero = second_q && init_zero_q;
      beat_in.init_row = second_q && init_row_q;
      beat_in.closing = flit_closing_q;
      beat_in.stream = flit_stream_q;
    end
  end

  // Track the arriving flit
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_open_q <= 1'b0;
      second_q <= 1'b0;
      previous_valid_q <= 1'b0;
      last_seen_q <= 1'b0;
    end else begin
      last_seen_q <= in_valid && in_last;
      if (in_valid) begin
        flit_open_q <= !in_last;
        second_q <= in_first;
      end
      if (in_valid && in_first) begin
        previous_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      select_q <= !beat_in.select;
    end
    if (in_valid && in_first) begin
      flit_stream_q <= in_stream;
      flit_closing_q <= beat_in.closing;
      init_zero_q <= beat_in.init_zero;
      init_row_q <= beat_in.init_row;
      previous_stream_q <= in_stream;
    end
  end

  // Beat delay line, three cycles to cover the state read

  logic  [3:1] stage_valid_q;
  beat_t [3:1] stage_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[2:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[2:1], beat_in};
  end

  // State macros: H in 0 and 1, H^2 in 2 and 3, A in 4 and 5, B in 6 and 7

  logic         read_q;
  logic         capture_q;
  logic         writeback_valid_q;
  logic         writeback_go_q;
  logic [6:0]   writeback_stream_q;
  logic [127:0] writeback_a_q;
  logic [127:0] writeback_b_q;
  logic         rekey_taken_q;
  logic         rekey_go_q;
  logic         rekey_done_q;
  logic         key_enable_q;
  logic         acc_enable_q;
  logic         acc_write_q;
  logic [6:0]   address_q;
  logic         read_next;
  logic         writeback_pending;
  logic         writeback_go;
  logic         rekey_go;
  logic [255:0] acc_write_data;
  logic [511:0] row_data;
  logic         flush_q;
  logic         final_q;
  logic [6:0]   done_stream_q;

  // Decide each cycle's port operation a cycle ahead, so that every macro
  // input comes straight from a register. The row read has priority, then
  // the write-back, then the rekey. Row reads are at least 16 cycles apart,
  // so a write-back waits one cycle at most and one buffer entry is enough.
  assign read_next = in_valid && in_first;
  assign writeback_pending = flush_q || (writeback_valid_q && !writeback_go_q);
  assign writeback_go = writeback_pending && !read_next;
  assign rekey_go = rk_valid && !rekey_taken_q && !read_next && !writeback_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      capture_q <= 1'b0;
      writeback_valid_q <= 1'b0;
      writeback_go_q <= 1'b0;
      rekey_taken_q <= 1'b0;
      rekey_go_q <= 1'b0;
      rekey_done_q <= 1'b0;
      key_enable_q <= 1'b0;
      acc_enable_q <= 1'b0;
      acc_write_q <= 1'b0;
    end else begin
      read_q <= read_next;
      capture_q <= read_q;
      writeback_valid_q <= writeback_pending;
      writeback_go_q <= writeback_go;
      rekey_go_q <= rekey_go;
      rekey_done_q <= rekey_go_q;
      if (rekey_go) begin
        rekey_taken_q <= 1'b1;
      end else if (!rk_valid) begin
        rekey_taken_q <= 1'b0;
      end
      key_enable_q <= read_next || rekey_go;
      acc_enable_q <= (read_next && beat_in.init_row) || writeback_go || rekey_go;
      acc_write_q <= writeback_go || rekey_go;
    end
  end

  // Skip the A and B macros on a read whose flit does not use them
  always_ff @(posedge clk) begin
    if (read_next) begin
      address_q <= in_stream;
    end else if (writeback_go) begin
      address_q <= flush_q ? done_stream_q : writeback_stream_q;
    end else if (rekey_go) begin
      address_q <= rk_stream;
    end
  end

  assign acc_write_data = writeback_go_q ? {writeback_b_q, writeback_a_q} : 256'd0;
  assign rk_done = rekey_done_q;

  ide_ram_state u_state_h_lo (
    .clk        (clk),
    .enable     (key_enable_q),
    .write      (rekey_go_q),
    .address    (address_q),
    .write_data (rk_h[63:0]),
    .read_data  (row_data[63:0])
  );

  ide_ram_state u_state_h_hi (
    .clk        (clk),
    .enable     (key_enable_q),
    .write      (rekey_go_q),
    .address    (address_q),
    .write_data (rk_h[127:64]),
    .read_data  (row_data[127:64])
  );

  ide_ram_state u_state_h2_lo (
    .clk        (clk),
    .enable     (key_enable_q),
    .write      (rekey_go_q),
    .address    (address_q),
    .write_data (rk_h2[63:0]),
    .read_data  (row_data[191:128])
  );

  ide_ram_state u_state_h2_hi (
    .clk        (clk),
    .enable     (key_enable_q),
    .write      (rekey_go_q),
    .address    (address_q),
    .write_data (rk_h2[127:64]),
    .read_data  (row_data[255:192])
  );

  ide_ram_state u_state_a_lo (
    .clk        (clk),
    .enable     (acc_enable_q),
    .write      (acc_write_q),
    .address    (address_q),
    .write_data (acc_write_data[63:0]),
    .read_data  (row_data[319:256])
  );

  ide_ram_state u_state_a_hi (
    .clk        (clk),
    .enable     (acc_enable_q),
    .write      (acc_write_q),
    .address    (address_q),
    .write_data (acc_write_data[127:64]),
    .read_data  (row_data[383:320])
  );

  ide_ram_state u_state_b_lo (
    .clk        (clk),
    .enable     (acc_enable_q),
    .write      (acc_write_q),
    .address    (address_q),
    .write_data (acc_write_data[191:128]),
    .read_data  (row_data[447:384])
  );

  ide_ram_state u_state_b_hi (
    .clk        (clk),
    .enable     (acc_enable_q),
    .write      (acc_write_q),
    .address    (address_q),
    .write_data (acc_write_data[255:192]),
    .read_data  (row_data[511:448])
  );

  // Capture the row in the cycle after the read
  logic         row_clk;
  logic [127:0] row_h_q;
  logic [127:0] row_h2_q;
  logic [127:0] row_a_q;
  logic [127:0] row_b_q;

  ide_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (capture_q),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_h_q <= row_data[127:0];
    row_h2_q <= row_data[255:128];
    row_a_q <= row_data[383:256];
    row_b_q <= row_data[511:384];
  end

  // Operand select and issue

  logic         acc_a_clk;
  logic         acc_b_clk;
  logic         op_valid_q;
  op_t          op_q;
  logic         prod_valid_q;
  op_t          prod_q;
  logic [127:0] product;
  logic [127:0] acc_a_q;
  logic [127:0] acc_b_q;
  beat_t        issue_beat;
  logic         issue_beat_valid;
  logic         issue_length;
  logic         issue;
  logic         issue_select;
  logic [127:0] issue_data;
  logic         bypass;
  logic [127:0] base;
  logic [127:0] operand;
  logic         key_load;
  op_t          issue_op;

  assign issue_beat = stage_q[3];
  assign issue_beat_valid = stage_valid_q[3];

  // The length block follows beat 14 of a closing flit into the next cycle.
  // The next flit's beat 0 cannot be there yet, because its trailer slot
  // leaves a cycle free.
  assign issue_length = op_valid_q && op_q.last && op_q.closing;
  assign issue = issue_beat_valid || issue_length;
  assign issue_select = issue_length ? ACC_A : issue_beat.select;
  assign issue_data = issue_length ? LENGTH_BLOCK : issue_beat.data;

  // Forward the product when the same accumulator finishes in this cycle
  assign bypass = prod_valid_q && prod_q.select == issue_select;

  always_comb begin
    if (issue_beat_valid && issue_beat.init_zero) begin
      base = '0;
    end else if (issue_beat_valid && issue_beat.init_row) begin
      base = issue_select == ACC_B ? row_b_q : row_a_q;
    end else if (bypass) begin
      base = product;
    end else begin
      base = issue_select == ACC_B ? acc_b_q : acc_a_q;
    end
  end

  assign operand = base ^ issue_data;

  always_comb begin
    issue_op.last = !issue_length && issue_beat.last;
    issue_op.closing = issue_length ? op_q.closing : issue_beat.closing;
    issue_op.length = issue_length;
    issue_op.select = issue_select;
    issue_op.stream = issue_length ? op_q.stream : issue_beat.stream;
  end

  // Load the key at beat 0 and at the length block only
  assign key_load = (issue_beat_valid && issue_beat.first) || issue_length;

  // Keep four copies of each operand register, so that every bit drives 32
  // AND gates instead of 128. Each copy has its own clock gate, which also
  // stops synthesis from merging the copies.
  logic [3:0][127:0] block_q;
  logic [3:0][127:0] key_q;
  logic [3:0]        block_clk;
  logic [3:0]        key_clk;

  for (genvar c = 0; c < 4; c++) begin : g_copy
    logic [127:0] block_copy_q;
    logic [127:0] key_copy_q;

    ide_clock_gate u_block_gate (
      .clk       (clk),
      .enable    (issue),
      .scan_en   (scan_en),
      .gated_clk (block_clk[c])
    );

    ide_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (key_load),
      .scan_en   (scan_en),
      .gated_clk (key_clk[c])
    );

    always_ff @(posedge block_clk[c]) begin
      block_copy_q <= operand;
    end

    always_ff @(posedge key_clk[c]) begin
      key_copy_q <= issue_length ? row_h_q : row_h2_q;
    end

    assign block_q[c] = block_copy_q;
    assign key_q[c] = key_copy_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_q <= 1'b0;
      prod_valid_q <= 1'b0;
    end else begin
      op_valid_q <= issue;
      prod_valid_q <= op_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_q <= issue_op;
    end
    if (op_valid_q) begin
      prod_q <= op_q;
    end
  end

  // Multiplier and accumulators

  ide_gf_mult u_mult (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (op_valid_q),
    .block_copy (block_q),
    .key_copy   (key_q),
    .product    (product)
  );

  ide_clock_gate u_acc_a_gate (
    .clk       (clk),
    .enable    (prod_valid_q && prod_q.select == ACC_A),
    .scan_en   (scan_en),
    .gated_clk (acc_a_clk)
  );

  ide_clock_gate u_acc_b_gate (
    .clk       (clk),
    .enable    (prod_valid_q && prod_q.select == ACC_B),
    .scan_en   (scan_en),
    .gated_clk (acc_b_clk)
  );

  always_ff @(posedge acc_a_clk) begin
    acc_a_q <= product;
  end

  always_ff @(posedge acc_b_clk) begin
    acc_b_q <= product;
  end

  // Write-back and result

  logic         writeback_clk;
  logic         result_clk;
  logic         y_valid_q;
  logic [6:0]   y_stream_q;
  logic [127:0] y_q;

  // Mark the cycle in which both accumulators hold a flit's final values
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b0;
      final_q <= 1'b0;
    end else begin
      flush_q <= prod_valid_q && prod_q.last && !prod_q.closing;
      final_q <= prod_valid_q && prod_q.length;
    end
  end

  always_ff @(posedge clk) begin
    done_stream_q <= prod_q.stream;
  end

  // Closing flits write nothing back: the stream's next flit is at position
  // 0 and ignores the row's A and B.
  ide_clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (flush_q),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_a_q <= acc_a_q;
    writeback_b_q <= acc_b_q;
    writeback_stream_q <= done_stream_q;
  end

  // Register Y one cycle after the length product reaches A. y_valid rises
  // exactly 8 cycles after the in_last beat of a closing flit.
  ide_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (final_q),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    y_q <= acc_a_q ^ acc_b_q;
    y_stream_q <= done_stream_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      y_valid_q <= 1'b0;
    end else begin
      y_valid_q <= final_q;
    end
  end

  assign y_valid = y_valid_q;
  assign y_data = y_q;
  assign y_stream = y_stream_q;

  // Stream occupancy for the rekey condition

  always_comb begin
    busy = flit_open_q && flit_stream_q == busy_stream;
    for (int s = 1; s <= 3; s++) begin
      busy = busy || (stage_valid_q[s] && stage_q[s].stream == busy_stream);
    end
    busy = busy || (op_valid_q && op_q.stream == busy_stream);
    busy = busy || (prod_valid_q && prod_q.stream == busy_stream);
    busy = busy || ((flush_q || final_q) && done_stream_q == busy_stream);
    busy = busy || (writeback_valid_q && writeback_stream_q == busy_stream);
    busy = busy || (y_valid_q && y_stream_q == busy_stream);
  end

  // Checks

  always @(posedge clk) begin
    if (!rst) begin
      // The trailer slot keeps the cycle after beat 14 free
      assert (!(last_seen_q && in_valid));
      // A second write-back never meets a waiting one
      assert (!(flush_q && writeback_valid_q && !writeback_go_q));
      // A row read of A and B never finds its stream's write-back pending
      assert (!(read_q && acc_enable_q && writeback_valid_q && writeback_stream_q == address_q));
      assert (!(read_q && acc_enable_q && flush_q && done_stream_q == address_q));
      assert (!(read_q && acc_enable_q && op_valid_q && op_q.stream == address_q));
      assert (!(read_q && acc_enable_q && prod_valid_q && prod_q.stream == address_q));
    end
  end

endmodule
