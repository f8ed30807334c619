// Ingress framer

module ide_framer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [145:0] head,
  input  logic         head_mark,
  output logic         head_pop,
  output logic         first_load,
  input  logic         a_free,
  output logic         a_load,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_index,
  output logic [6:0]   beat_stream,
  output logic [7:0]   beat_seq,
  output logic         beat_replay,
  output logic         alloc_new,
  output logic         counter_read,
  output logic         ctrlog_read,
  output logic         taglog_read,
  output logic         tag_fresh,
  input  logic [127:0] keyed,
  input  logic         rekey_running,
  input  logic         rekey_taken,
  input  logic [6:0]   rekey_stream,
  input  logic [6:0]   rekey_stream_next,
  input  logic         rekey_written,
  input  logic         window_full,
  input  logic         counter_busy,
  input  logic         ctrlog_busy,
  input  logic [7:0]   oldest,
  input  logic [7:0]   allocated_count,
  input  logic         replay_closing,
  input  logic [255:0] tag_written,
  input  logic         tag_write_busy,
  input  logic [7:0]   tag_write_seq,
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_seq,
  output logic         event_frame_err,
  output logic         event_resync_drop,
  output logic         event_rpl_drop
);

  logic [16:0]  head_user;
  logic         head_first;
  logic         head_last;
  logic         resync_q;
  logic [3:0]   count_q;
  logic         resync_drop;
  logic         load;
  logic         f_valid_q;
  logic [127:0] f_data_q;
  logic         f_data_clk;
  logic [3:0]   f_index_q;
  logic [6:0]   f_stream_q;
  logic [7:0]   f_seq_q;
  logic         f_replay_q;
  logic         f_mark_q;
  logic [6:0]   flit_stream_q;
  logic [7:0]   flit_seq_q;
  logic         flit_replay_q;
  logic         flit_drop_q;
  logic         f_first_q;
  logic         f_trailer_q;
  logic         f_keyed_q;
  logic         f_rekey_match_q;
  logic         tag_hit_q;
  logic         f_first;
  logic         f_trailer;
  logic [6:0]   in_stream;
  logic         allocated_q;
  logic         f_drop;
  logic         hold_new;
  logic         hold_replay;
  logic         replay_tag;
  logic         f_leave;

  assign head_user  = head[145:129];
  assign head_first = head_user[16];
  assign head_last  = head[128];

  // Discard beats after a core reset until a first beat
  assign resync_drop = resync_q && !head_first;

  // Judge the beat in the ingress register
  assign f_first   = f_first_q;
  assign f_trailer = f_trailer_q;
  assign f_drop    = f_replay_q && (f_first ? !allocated_q : flit_drop_q);

  // Hold a first beat taken while a rekey of its stream waited, and a stream without a key until its rekey ends
  assign hold_new = f_first && !f_replay_q &&
                    (!f_keyed_q || f_mark_q || (rekey_running && f_rekey_match_q) ||
                     window_full || counter_busy);

  // Hold a replayed closing trailer until its tag is logged, and for the cycle of a tag write
  assign replay_tag  = f_trailer && f_replay_q && !flit_drop_q && replay_closing;
  assign hold_replay = replay_tag && (!tag_hit_q || tag_write_busy);

  assign f_leave  = f_valid_q && !hold_new && !hold_replay && (f_drop || a_free);
  assign a_load   = f_leave && !f_drop;
  assign load     = head_valid && !resync_drop && (!f_valid_q || f_leave);
  assign head_pop = head_valid && (resync_drop || !f_valid_q || f_leave);

  // Tell the rekey port that a new first beat enters, so that its counter read avoids the next cycle.
  // The ingress register then holds a trailer, so only a_free decides. A replayed trailer is left out
  // to keep the tag-written lookup off this path, which can cost one cycle while a replay runs.
  assign first_load = head_valid && count_q == 4'd0 && !head_user[15] && !resync_drop &&
                      (!f_valid_q || (!f_replay_q && a_free));

  // Count beats and check them against the count
  always_ff @(posedge clk) begin
    if (rst) begin
      resync_q <= 1'b1;
      count_q  <= 4'd0;
    end else if (load) begin
      resync_q <= 1'b0;
      count_q  <= count_q + 4'd1;
    end
  end

  assign event_frame_err   = load && (head_last != (count_q == 4'd15) || head_first != (count_q == 4'd0));
  assign event_resync_drop = head_valid && resync_drop;
  assign event_rpl_drop    = f_leave && f_drop && f_first;

  // Take flit attributes from the first beat by count
  always_ff @(posedge clk) begin
    if (load && count_q == 4'd0) begin
      flit_stream_q <= head_user[6:0];
      flit_seq_q    <= head_user[14:7];
      flit_replay_q <= head_user[15];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_drop_q <= 1'b0;
    end else if (f_leave && f_first) begin
      flit_drop_q <= f_drop;
    end
  end

  // Ingress register
  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid_q <= 1'b0;
    end else if (load || f_leave) begin
      f_valid_q <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rekey_taken) begin
      f_mark_q <= 1'b0;
    end else if (load) begin
      f_mark_q <= count_q == 4'd0 && head_mark;
    end
  end

  // Check a replayed number against the window as its first beat enters
  always_ff @(posedge clk) begin
    if (load) begin
      allocated_q <= (head_user[14:7] - oldest) < allocated_count;
      f_index_q   <= count_q;
      f_first_q   <= count_q == 4'd0;
      f_trailer_q <= count_q == 4'd15;
      f_stream_q  <= count_q == 4'd0 ? head_user[6:0] : flit_stream_q;
      f_seq_q     <= count_q == 4'd0 ? head_user[14:7] : flit_seq_q;
      f_replay_q  <= count_q == 4'd0 ? head_user[15] : flit_replay_q;
    end
  end

  // Track the keyed bit of the beat's stream in a register, so that the hold decision needs no
  // 128-way lookup. A key written in the cycle the beat loads is included.
  assign in_stream = count_q == 4'd0 ? head_user[6:0] : flit_stream_q;

  always_ff @(posedge clk) begin
    if (load) begin
      f_keyed_q <= keyed[in_stream] || (rekey_written && rekey_stream == in_stream);
    end else if (rekey_written && rekey_stream == f_stream_q) begin
      f_keyed_q <= 1'b1;
    end
  end

  // Compare the stream with the rekey port's stream of the next cycle
  always_ff @(posedge clk) begin
    if (load) begin
      f_rekey_match_q <= rekey_stream_next == in_stream;
    end else begin
      f_rekey_match_q <= rekey_stream_next == f_stream_q;
    end
  end

  // Look up the tag-written bit of the flit's number a cycle ahead, applying the write and the
  // allocation of that cycle. A trailer leaves its first beat's number in flit_seq_q for at least
  // one cycle before it enters, so the lookup is ready whenever the trailer is judged.
  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_seq == flit_seq_q) begin
      tag_hit_q <= 1'b0;
    end else if (tag_write_busy && tag_write_seq == flit_seq_q) begin
      tag_hit_q <= 1'b1;
    end else begin
      tag_hit_q <= tag_written[flit_seq_q];
    end
  end

  ide_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (f_data_clk)
  );

  always_ff @(posedge f_data_clk) begin
    f_data_q <= head[127:0];
  end

  assign beat_data   = f_data_q;
  assign beat_index  = f_index_q;
  assign beat_stream = f_stream_q;
  assign beat_seq    = f_seq_q;
  assign beat_replay = f_replay_q;
  assign alloc_new   = a_load && f_first && !f_replay_q;
  assign tag_fresh   = a_load && replay_tag;

  // Read the memories while the beat waits, so that the data is there in the cycle after it moves on
  assign counter_read = f_valid_q && f_first && !f_replay_q;
  assign ctrlog_read  = f_valid_q && f_first && f_replay_q && allocated_q;
  assign taglog_read  = f_valid_q && replay_tag && !tag_write_busy;

  // Check that a counter-log write never meets a replayed first beat, which lags every first beat by 16 beats
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(a_load && ctrlog_read && ctrlog_busy));
      assert (!(f_valid_q && f_first && f_keyed_q != keyed[f_stream_q]));
      assert (!(f_valid_q && f_rekey_match_q != (rekey_stream == f_stream_q)));
      assert (!(f_valid_q && replay_tag && tag_hit_q != tag_written[f_seq_q]));
      assert (!(f_valid_q && (f_first != (f_index_q == 4'd0) || f_trailer != (f_index_q == 4'd15))));
    end
  end

endmodule
