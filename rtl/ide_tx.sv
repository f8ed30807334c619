// Transmit integrity and replay engine

module ide_tx #(
  parameter int HOLD_DEPTH = 12
) (
  input  logic         clk,
  input  logic         clk_csr,
  input  logic         rst_n,
  input  logic         rst_csr_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [127:0] ing_tdata,
  input  logic         ing_tlast,
  input  logic [16:0]  ing_tuser,
  output logic         ing_new_ready,
  output logic         ing_rpl_valid,
  input  logic         ing_rpl_ready,
  output logic [7:0]   ing_rpl_seq,
  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic [127:0] egr_tdata,
  output logic         egr_tlast,
  output logic [16:0]  egr_tuser,
  input  logic         rty_valid,
  output logic         rty_ready,
  input  logic         rty_replay,
  input  logic [7:0]   rty_seq,
  output logic         msk_req_valid,
  input  logic         msk_req_ready,
  output logic [6:0]   msk_req_stream,
  output logic [55:0]  msk_req_counter,
  input  logic         msk_rsp_valid,
  output logic         msk_rsp_ready,
  input  logic [127:0] msk_rsp_data,
  input  logic         rky_valid,
  output logic         rky_ready,
  input  logic [6:0]   rky_stream,
  input  logic [255:0] rky_data,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata
);

  // Resets
  logic         rst;
  logic         rst_csr;

  // Ingress and framer
  logic         head_valid;
  logic [145:0] head;
  logic         head_mark;
  logic         head_pop;
  logic         first_load;
  logic         ingress_busy;
  logic         a_load;
  logic [127:0] beat_data;
  logic [3:0]   beat_index;
  logic [6:0]   beat_stream;
  logic [7:0]   beat_seq;
  logic         beat_replay;
  logic         alloc_new;
  logic         alloc_new_q;
  logic [7:0]   alloc_seq_q;
  logic         counter_read;
  logic         ctrlog_read;
  logic         ctrlog_busy;
  logic         taglog_read;
  logic         tag_fresh;

  // Allocation
  logic         a_free;
  logic         advance;
  logic         walk_done;
  logic [127:0] keyed;
  logic         replay_closing;
  logic         ctrlog_write;
  logic [7:0]   ctrlog_waddr;
  logic [63:0]  ctrlog_wdata;
  logic [63:0]  ctrlog_rdata;
  logic [127:0] taglog_rdata;
  logic         line_valid;
  logic [146:0] line_data;

  // GHASH
  logic         hash_valid;
  logic [127:0] hash_data;
  logic         hash_first;
  logic         hash_last;
  logic [6:0]   hash_stream;
  logic [1:0]   hash_pos;
  logic         hash_busy;
  logic         y_valid;
  logic [127:0] y_data;
  logic [6:0]   y_stream;

  // Rekey
  logic         rekey_pending;
  logic         rekey_running;
  logic [6:0]   rekey_stream;
  logic [6:0]   rekey_stream_next;
  logic         rekey_read;
  logic         rekey_written;
  logic         rekey_stream_busy;
  logic         stream_in_flight;
  logic         rk_valid;
  logic [127:0] rk_h;
  logic [127:0] rk_h2;
  logic         rk_done;

  // Masks
  logic         mask_push;
  logic [6:0]   mask_stream;
  logic [55:0]  mask_counter;
  logic         mask_valid;
  logic [127:0] mask_data;
  logic         mask_pop;
  logic         mask_stream_busy;

  // Window
  logic [7:0]   oldest;
  logic [7:0]   next;
  logic [7:0]   allocated_count;
  logic         window_full;

  // Hold line, finalization and egress
  logic         exit_valid;
  logic [146:0] exit_data;
  logic         can_take;
  logic         final_valid;
  logic [145:0] final_data;
  logic [145:0] egress_data;
  logic         egress_fire;
  logic         tag_write;
  logic [7:0]   tag_seq;
  logic [127:0] tag_value;
  logic         tag_write_busy;
  logic [7:0]   tag_write_seq;
  logic [255:0] tag_written;
  logic         sent_valid;

  // Register port
  logic         core_req;
  logic         core_we;
  logic [5:0]   core_word;
  logic [31:0]  core_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic [31:0]  status;
  logic [9:0]   events;
  logic [9:0]   events_q;

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // Synchronize both resets
  ide_reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  ide_reset_sync u_rst_sync_csr (
    .clk       (clk_csr),
    .rst_n_in  (rst_csr_n),
    .test_mode (test_mode),
    .rst       (rst_csr)
  );

  // Ingress
  ide_ing_skid #(
    .WIDTH (146)
  ) u_ing_skid (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .open_in           (walk_done),
    .in_valid          (ing_tvalid),
    .in_data           ({ing_tuser, ing_tlast, ing_tdata}),
    .in_ready          (ing_tready),
    .out_valid         (head_valid),
    .out_data          (head),
    .out_mark          (head_mark),
    .out_pop           (head_pop),
    .rekey_valid       (rky_valid),
    .rekey_port_stream (rky_stream),
    .rekey_taken       (rky_ready),
    .watch_stream      (rekey_stream),
    .watch_busy        (ingress_busy)
  );

  ide_framer u_framer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head              (head),
    .head_mark         (head_mark),
    .head_pop          (head_pop),
    .first_load        (first_load),
    .a_free            (a_free),
    .a_load            (a_load),
    .beat_data         (beat_data),
    .beat_index        (beat_index),
    .beat_stream       (beat_stream),
    .beat_seq          (beat_seq),
    .beat_replay       (beat_replay),
    .alloc_new         (alloc_new),
    .counter_read      (counter_read),
    .ctrlog_read       (ctrlog_read),
    .taglog_read       (taglog_read),
    .tag_fresh         (tag_fresh),
    .keyed             (keyed),
    .rekey_running     (rekey_running),
    .rekey_taken       (rky_ready),
    .rekey_stream      (rekey_stream),
    .rekey_stream_next (rekey_stream_next),
    .rekey_written     (rekey_written),
    .window_full       (window_full),
    .counter_busy      (rekey_read),
    .ctrlog_busy       (ctrlog_busy),
    .oldest            (oldest),
    .allocated_count   (allocated_count),
    .replay_closing    (replay_closing),
    .tag_written       (tag_written),
    .tag_write_busy    (tag_write_busy),
    .tag_write_seq     (tag_write_seq),
    .alloc_valid       (alloc_new_q),
    .alloc_seq         (alloc_seq_q),
    .event_frame_err   (events[5]),
    .event_resync_drop (events[6]),
    .event_rpl_drop    (events[1])
  );

  // Register each allocation for the window and the tag-written bits
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_new_q <= 1'b0;
    end else begin
      alloc_new_q <= alloc_new;
    end
  end

  // Load the number in every cycle, because it only counts with alloc_new_q
  always_ff @(posedge clk) begin
    alloc_seq_q <= beat_seq;
  end

  // Counter allocation
  ide_counter_alloc u_counter_alloc (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .a_load            (a_load),
    .beat_data         (beat_data),
    .beat_index        (beat_index),
    .beat_stream       (beat_stream),
    .beat_seq          (beat_seq),
    .beat_replay       (beat_replay),
    .counter_read      (counter_read),
    .tag_fresh         (tag_fresh),
    .advance           (advance),
    .a_free            (a_free),
    .ctrlog_rdata      (ctrlog_rdata),
    .taglog_rdata      (taglog_rdata),
    .ctrlog_write      (ctrlog_write),
    .ctrlog_busy       (ctrlog_busy),
    .ctrlog_waddr      (ctrlog_waddr),
    .ctrlog_wdata      (ctrlog_wdata),
    .mask_push         (mask_push),
    .mask_stream       (mask_stream),
    .mask_counter      (mask_counter),
    .replay_closing    (replay_closing),
    .rekey_read        (rekey_read),
    .rekey_stream      (rekey_stream),
    .rekey_written     (rekey_written),
    .rekey_stream_busy (rekey_stream_busy),
    .event_abandon     (events[2]),
    .keyed             (keyed),
    .walk_done         (walk_done),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .hash_valid        (hash_valid),
    .hash_data         (hash_data),
    .hash_first        (hash_first),
    .hash_last         (hash_last),
    .hash_stream       (hash_stream),
    .hash_pos          (hash_pos)
  );

  // Replay logs
  ide_replay_log u_replay_log (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .read_seq       (beat_seq),
    .ctrlog_read    (ctrlog_read),
    .ctrlog_write   (ctrlog_write),
    .ctrlog_waddr   (ctrlog_waddr),
    .ctrlog_wdata   (ctrlog_wdata),
    .ctrlog_rdata   (ctrlog_rdata),
    .taglog_read    (taglog_read),
    .taglog_rdata   (taglog_rdata),
    .tag_write      (tag_write),
    .tag_seq        (tag_seq),
    .tag_value      (tag_value),
    .tag_write_busy (tag_write_busy),
    .tag_write_seq  (tag_write_seq),
    .alloc_new      (alloc_new_q),
    .alloc_seq      (alloc_seq_q),
    .tag_written    (tag_written)
  );

  // Acknowledge window and retries
  ide_retry_ctrl u_retry_ctrl (
    .clk             (clk),
    .rst             (rst),
    .walk_done       (walk_done),
    .rty_valid       (rty_valid),
    .rty_ready       (rty_ready),
    .rty_replay      (rty_replay),
    .rty_seq         (rty_seq),
    .ing_rpl_valid   (ing_rpl_valid),
    .ing_rpl_ready   (ing_rpl_ready),
    .ing_rpl_seq     (ing_rpl_seq),
    .ing_new_ready   (ing_new_ready),
    .alloc_valid     (alloc_new_q),
    .alloc_seq       (alloc_seq_q),
    .sent_valid      (sent_valid),
    .sent_seq        (egress_data[143:136]),
    .oldest          (oldest),
    .next            (next),
    .allocated_count (allocated_count),
    .window_full     (window_full),
    .event_rty_drop  (events[0]),
    .event_retry     (events[9]),
    .event_seq_err   (events[7])
  );

  // Mask link
  ide_mask_port u_mask_port (
    .clk             (clk),
    .rst             (rst),
    .req_push        (mask_push),
    .req_stream      (mask_stream),
    .req_counter     (mask_counter),
    .msk_req_valid   (msk_req_valid),
    .msk_req_ready   (msk_req_ready),
    .msk_req_stream  (msk_req_stream),
    .msk_req_counter (msk_req_counter),
    .msk_rsp_valid   (msk_rsp_valid),
    .msk_rsp_ready   (msk_rsp_ready),
    .msk_rsp_data    (msk_rsp_data),
    .mask_valid      (mask_valid),
    .mask_data       (mask_data),
    .mask_pop        (mask_pop),
    .query_stream    (rekey_stream),
    .query_busy      (mask_stream_busy),
    .event_stray     (events[4])
  );

  // Rekey link. A flit of a stream without a key waits in the framer and takes the new key, so it
  // does not count while it arrives.
  assign stream_in_flight = rekey_stream_busy || hash_busy || mask_stream_busy ||
                            (ingress_busy && keyed[rekey_stream]);

  ide_rekey_port u_rekey_port (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .walk_done        (walk_done),
    .rky_valid        (rky_valid),
    .rky_ready        (rky_ready),
    .rky_stream       (rky_stream),
    .rky_data         (rky_data),
    .stream_in_flight (stream_in_flight),
    .first_load       (first_load),
    .pending          (rekey_pending),
    .running          (rekey_running),
    .stream           (rekey_stream),
    .stream_next      (rekey_stream_next),
    .counter_read     (rekey_read),
    .counter_written  (rekey_written),
    .rk_valid         (rk_valid),
    .rk_h             (rk_h),
    .rk_h2            (rk_h2),
    .rk_done          (rk_done)
  );

  // GHASH
  ide_ghash u_ghash (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (hash_valid),
    .in_data     (hash_data),
    .in_first    (hash_first),
    .in_last     (hash_last),
    .in_stream   (hash_stream),
    .in_pos      (hash_pos),
    .rk_valid    (rk_valid),
    .rk_stream   (rekey_stream),
    .rk_h        (rk_h),
    .rk_h2       (rk_h2),
    .rk_done     (rk_done),
    .busy_stream (rekey_stream),
    .busy        (hash_busy),
    .y_valid     (y_valid),
    .y_data      (y_data),
    .y_stream    (y_stream)
  );

  // Hold line
  ide_hold_line #(
    .DEPTH (HOLD_DEPTH),
    .WIDTH (147)
  ) u_hold_line (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (line_valid),
    .in_data   (line_data),
    .out_valid (exit_valid),
    .out_data  (exit_data)
  );

  // Finalization
  ide_finalize u_finalize (
    .clk             (clk),
    .rst             (rst),
    .exit_valid      (exit_valid),
    .exit_data       (exit_data),
    .advance         (advance),
    .can_take        (can_take),
    .out_valid       (final_valid),
    .out_data        (final_data),
    .y_valid         (y_valid),
    .y_data          (y_data),
    .y_stream        (y_stream),
    .mask_valid      (mask_valid),
    .mask_data       (mask_data),
    .mask_pop        (mask_pop),
    .tag_write       (tag_write),
    .tag_seq         (tag_seq),
    .tag_value       (tag_value),
    .event_mask_late (events[3])
  );

  // Egress
  ide_egress #(
    .WIDTH (146)
  ) u_egress (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (final_valid),
    .in_data   (final_data),
    .can_take  (can_take),
    .out_valid (egr_tvalid),
    .out_data  (egress_data),
    .out_ready (egr_tready),
    .out_fire  (egress_fire)
  );

  assign egr_tuser = egress_data[145:129];
  assign egr_tlast = egress_data[128];
  assign egr_tdata = egress_data[127:0];

  // Trailers that leave move the sent pointer, replayed ones only count
  assign sent_valid = egress_fire && egr_tlast && !egr_tuser[15];
  assign events[8]  = egress_fire && egr_tlast;

  // Register port
  ide_csr_front u_csr_front (
    .clk_csr    (clk_csr),
    .rst_csr    (rst_csr),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_word  (core_word),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  // Register events ahead of their counters
  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= 10'd0;
    end else begin
      events_q <= events;
    end
  end

  assign status = {next, oldest, allocated_count, 5'd0, rekey_pending, window_full, walk_done};

  ide_csr_regs #(
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_csr_regs (
    .clk        (clk),
    .rst        (rst),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_word  (core_word),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .status     (status),
    .events     (events_q)
  );

endmodule
