// Rekey port

module ide_rekey_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         walk_done,
  input  logic         rky_valid,
  output logic         rky_ready,
  input  logic [6:0]   rky_stream,
  input  logic [255:0] rky_data,
  input  logic         stream_in_flight,
  input  logic         first_load,
  output logic         pending,
  output logic         running,
  output logic [6:0]   stream,
  output logic [6:0]   stream_next,
  output logic         counter_read,
  input  logic         counter_written,
  output logic         rk_valid,
  output logic [127:0] rk_h,
  output logic [127:0] rk_h2,
  input  logic         rk_done
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    FINISH
  } state_t;

  state_t         state_q;
  logic           valid_q;
  logic           stale_q;
  logic [6:0]     stream_q;
  logic [255:0]   data_q;
  logic           data_clk;
  logic           capture;
  logic           start;
  logic           read_q;
  logic           counter_done_q;
  logic           key_done_q;
  logic           ready_q;

  // Register the link at the notch edge, holding it while a rekey runs
  assign capture = state_q == IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else if (capture) begin
      valid_q <= rky_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      stream_q <= rky_stream;
    end
  end

  ide_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (capture && rky_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= rky_data;
  end

  // Skip the cycle after a transfer, whose registered valid is the old request. Start the counter
  // read in no cycle that follows the entry of a new first beat, which would need the read port then.
  assign pending = (state_q == IDLE && valid_q && !stale_q) || state_q != IDLE;
  assign running = state_q != IDLE;
  assign start   = state_q == IDLE && valid_q && !stale_q && walk_done && !stream_in_flight && !first_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= IDLE;
      stale_q        <= 1'b0;
      read_q         <= 1'b0;
      counter_done_q <= 1'b0;
      key_done_q     <= 1'b0;
      ready_q        <= 1'b0;
    end else begin
      stale_q <= 1'b0;
      read_q  <= 1'b0;
      ready_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q        <= LOAD;
            read_q         <= 1'b1;
            counter_done_q <= 1'b0;
            key_done_q     <= 1'b0;
          end
        end
        LOAD: begin
          if (counter_written) begin
            counter_done_q <= 1'b1;
          end
          if (rk_done) begin
            key_done_q <= 1'b1;
          end
          if ((counter_done_q || counter_written) && (key_done_q || rk_done)) begin
            state_q <= FINISH;
            ready_q <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
          stale_q <= 1'b1;
        end
      endcase
    end
  end

  assign rky_ready    = ready_q;
  assign stream       = stream_q;
  assign stream_next  = capture ? rky_stream : stream_q;
  assign counter_read = read_q;
  assign rk_valid     = state_q == LOAD && !key_done_q;
  assign rk_h         = data_q[127:0];
  assign rk_h2        = data_q[255:128];

endmodule
