// Mask request and response port

module ide_mask_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         req_push,
  input  logic [6:0]   req_stream,
  input  logic [55:0]  req_counter,
  output logic         msk_req_valid,
  input  logic         msk_req_ready,
  output logic [6:0]   msk_req_stream,
  output logic [55:0]  msk_req_counter,
  input  logic         msk_rsp_valid,
  output logic         msk_rsp_ready,
  input  logic [127:0] msk_rsp_data,
  output logic         mask_valid,
  output logic [127:0] mask_data,
  input  logic         mask_pop,
  input  logic [6:0]   query_stream,
  output logic         query_busy,
  output logic         event_stray
);

  logic        queue_nonempty;
  logic [62:0] queue_head;
  logic        queue_pop;
  logic        out_valid_q;
  logic [6:0]  out_stream_q;
  logic [55:0] out_counter_q;
  logic        out_free;
  logic        sent;
  logic [2:0]  inflight_q;
  logic [2:0]  pending_q;
  logic        rsp_ready_q;
  logic        answer;
  logic [3:0]  wait_valid_q;
  logic [6:0]  wait_stream_q [4];
  logic [1:0]  wait_wr_q;
  logic [1:0]  wait_rd_q;
  logic [3:0]  wait_match;

  // Queue requests behind the output register
  ide_fifo #(
    .WIDTH (63)
  ) u_request_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (req_push),
    .push_data ({req_stream, req_counter}),
    .pop       (queue_pop),
    .nonempty  (queue_nonempty),
    .head      (queue_head)
  );

  assign sent      = out_valid_q && msk_req_ready;
  assign out_free  = !out_valid_q || msk_req_ready;
  assign queue_pop = out_free && queue_nonempty;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= queue_nonempty;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      out_stream_q  <= queue_head[62:56];
      out_counter_q <= queue_head[55:0];
    end
  end

  // Count requests sent and not answered; an answer to none is stray
  assign answer      = msk_rsp_valid && rsp_ready_q && inflight_q != 3'd0;
  assign event_stray = msk_rsp_valid && rsp_ready_q && inflight_q == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_q  <= 3'd0;
      pending_q   <= 3'd0;
      rsp_ready_q <= 1'b0;
    end else begin
      inflight_q  <= inflight_q + {2'd0, sent} - {2'd0, answer};
      pending_q   <= pending_q + {2'd0, req_push} - {2'd0, mask_pop};
      rsp_ready_q <= 1'b1;
    end
  end

  // Hold answered masks until their trailers
  ide_fifo #(
    .WIDTH (128)
  ) u_response_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (answer),
    .push_data (msk_rsp_data),
    .pop       (mask_pop),
    .nonempty  (mask_valid),
    .head      (mask_data)
  );

  // Track the stream of every mask not yet answered, for the rekey condition
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid_q <= 4'd0;
      wait_wr_q    <= 2'd0;
      wait_rd_q    <= 2'd0;
    end else begin
      if (req_push) begin
        wait_valid_q[wait_wr_q] <= 1'b1;
        wait_wr_q               <= wait_wr_q + 2'd1;
      end
      if (answer) begin
        wait_valid_q[wait_rd_q] <= 1'b0;
        wait_rd_q               <= wait_rd_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_push) begin
      wait_stream_q[wait_wr_q] <= req_stream;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_match
    assign wait_match[i] = wait_valid_q[i] && wait_stream_q[i] == query_stream;
  end

  assign query_busy = |wait_match;

  assign msk_req_valid   = out_valid_q;
  assign msk_req_stream  = out_stream_q;
  assign msk_req_counter = out_counter_q;
  assign msk_rsp_ready   = rsp_ready_q;

  // Check that no more masks are owed than the response queue holds. A closing trailer that waits at the
  // hold-line exit stops allocation, so at most three are owed for any depth up to 31.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(req_push && pending_q == 3'd4));
    end
  end

endmodule
