// Acknowledge window and retry forwarding

module ide_retry_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       walk_done,
  input  logic       rty_valid,
  output logic       rty_ready,
  input  logic       rty_replay,
  input  logic [7:0] rty_seq,
  output logic       ing_rpl_valid,
  input  logic       ing_rpl_ready,
  output logic [7:0] ing_rpl_seq,
  output logic       ing_new_ready,
  input  logic       alloc_valid,
  input  logic [7:0] alloc_seq,
  input  logic       sent_valid,
  input  logic [7:0] sent_seq,
  output logic [7:0] oldest,
  output logic [7:0] next,
  output logic [7:0] allocated_count,
  output logic       window_full,
  output logic       event_rty_drop,
  output logic       event_retry,
  output logic       event_seq_err
);

  localparam logic [7:0] NEW_READY_LIMIT = 8'd254;

  logic       ready_q;
  logic       take;
  logic       cap_valid_q;
  logic       cap_replay_q;
  logic [7:0] cap_seq_q;
  logic       outstanding;
  logic       forward;
  logic       acknowledge;
  logic       rpl_valid_q;
  logic [7:0] rpl_seq_q;
  logic       rpl_valid_next;
  logic [7:0] oldest_q;
  logic [7:0] sent_q;
  logic [7:0] next_q;
  logic [7:0] oldest_next;
  logic [7:0] next_next;
  logic [7:0] count_next;
  logic [7:0] count_ack;
  logic [7:0] count_stay;
  logic       ready_ack;
  logic       ready_stay;
  logic       full_ack;
  logic       full_stay;
  logic       new_ready_q;
  logic [7:0] count_q;
  logic       full_q;

  assign take = rty_valid && ready_q;

  // Register each transfer before judging it, because rty_seq arrives late
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid_q <= 1'b0;
    end else begin
      cap_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cap_replay_q <= rty_replay;
      cap_seq_q    <= rty_seq;
    end
  end

  // Judge the number against the sent window
  assign outstanding = (cap_seq_q - oldest_q) < (sent_q - oldest_q);
  assign acknowledge = cap_valid_q && !cap_replay_q && outstanding;
  assign forward     = cap_valid_q && cap_replay_q && outstanding;

  assign event_rty_drop = cap_valid_q && !outstanding;
  assign event_retry    = forward;
  assign event_seq_err  = alloc_valid && alloc_seq != next_q;

  // Forward a retry to the protocol layer
  assign rpl_valid_next = forward || (rpl_valid_q && !ing_rpl_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      rpl_valid_q <= 1'b0;
    end else begin
      rpl_valid_q <= rpl_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      rpl_seq_q <= cap_seq_q;
    end
  end

  // Keep rty_ready low while a retry is judged or waits
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= walk_done && !rpl_valid_next && !(take && rty_replay);
    end
  end

  // Move the window pointers
  assign oldest_next = acknowledge ? cap_seq_q + 8'd1 : oldest_q;
  assign next_next   = alloc_valid ? alloc_seq + 8'd1 : next_q;

  // Work out the next fill level and its flags both with and without an acknowledge, so that the
  // late acknowledge only picks one of them
  assign count_ack  = alloc_valid ? alloc_seq - cap_seq_q : next_q + ~cap_seq_q;
  assign count_stay = alloc_valid ? alloc_seq + 8'd1 - oldest_q : count_q;
  assign ready_ack  = count_ack < NEW_READY_LIMIT;
  assign ready_stay = count_stay < NEW_READY_LIMIT;
  assign full_ack   = count_ack == 8'd255;
  assign full_stay  = count_stay == 8'd255;
  assign count_next = acknowledge ? count_ack : count_stay;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_q    <= 8'd0;
      sent_q      <= 8'd0;
      next_q      <= 8'd0;
      count_q     <= 8'd0;
      full_q      <= 1'b0;
      new_ready_q <= 1'b0;
    end else begin
      oldest_q    <= oldest_next;
      next_q      <= next_next;
      count_q     <= count_next;
      full_q      <= acknowledge ? full_ack : full_stay;
      new_ready_q <= walk_done && (acknowledge ? ready_ack : ready_stay);
      if (sent_valid) begin
        sent_q <= sent_seq + 8'd1;
      end
    end
  end

  assign rty_ready       = ready_q;
  assign ing_rpl_valid   = rpl_valid_q;
  assign ing_rpl_seq     = rpl_seq_q;
  assign ing_new_ready   = new_ready_q;
  assign oldest          = oldest_q;
  assign next            = next_q;
  assign allocated_count = count_q;
  assign window_full     = full_q;

  // Check the fill level against the pointers
  always @(posedge clk) begin
    if (!rst) begin
      assert (count_q == next_q - oldest_q);
      assert (full_q == (count_q == 8'd255));
    end
  end

endmodule
