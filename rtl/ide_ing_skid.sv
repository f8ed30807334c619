// Ingress skid buffer

module ide_ing_skid #(
  parameter int WIDTH = 146
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             open_in,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_mark,
  input  logic             out_pop,
  input  logic             rekey_valid,
  input  logic [6:0]       rekey_port_stream,
  input  logic             rekey_taken,
  input  logic [6:0]       watch_stream,
  output logic             watch_busy
);

  // Two entries keep full rate with a registered ready. A deeper buffer would keep the backlog of
  // every stall while the source sends back to back, and each first beat behind it would leave late.
  localparam logic [1:0] DEPTH = 2'd2;

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       mark_q;
  logic             wr_ptr_q;
  logic             rd_ptr_q;
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic             ready_q;
  logic             push;
  logic             first;
  logic             mark;
  logic             port_resync_q;
  logic [3:0]       port_count_q;
  logic [6:0]       port_stream_q;
  logic             port_replay_q;
  logic             port_mark_q;
  logic             port_take;

  assign push       = in_valid && ready_q;
  assign count_next = count_q + {1'b0, push} - {1'b0, out_pop};

  // Store each beat behind its own clock gate. The gate opens on registered state alone, because
  // in_valid arrives too late for its enable. The free entry takes the port's data in every ready
  // cycle, and only a push moves the pointer and the count that make it valid.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [WIDTH-1:0] entry_q;
    logic             entry_clk;

    ide_clock_gate u_gate (
      .clk       (clk),
      .enable    (ready_q && wr_ptr_q == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign entry[i] = entry_q;
  end

  // Mark a beat taken while a rekey of its stream waits at the port; the mark only counts on a first beat
  assign first = in_data[WIDTH-1];
  assign mark  = rekey_valid && !rekey_taken && rekey_port_stream == in_data[WIDTH-17 +: 7];

  // Drop every mark once the rekey is taken
  always_ff @(posedge clk) begin
    if (rst || rekey_taken) begin
      mark_q <= 2'b00;
    end else if (push) begin
      mark_q[wr_ptr_q] <= mark;
    end
  end

  // Track pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q <= 1'b0;
      rd_ptr_q <= 1'b0;
      count_q  <= 2'd0;
      ready_q  <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr_q <= !wr_ptr_q;
      end
      if (out_pop) begin
        rd_ptr_q <= !rd_ptr_q;
      end
      count_q <= count_next;
      ready_q <= open_in && count_next < DEPTH;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = count_q != 2'd0;
  assign out_data  = entry[rd_ptr_q];
  assign out_mark  = mark_q[rd_ptr_q];

  // Follow the flit at the port, counting beats as the framer will, so that a flit belongs to the
  // pipeline from the cycle its first beat is taken
  assign port_take = push && !(port_resync_q && !first);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_resync_q <= 1'b1;
      port_count_q  <= 4'd0;
      port_mark_q   <= 1'b0;
    end else begin
      if (port_take) begin
        port_resync_q <= 1'b0;
        port_count_q  <= port_count_q + 4'd1;
      end
      if (port_take && port_count_q == 4'd0) begin
        port_mark_q <= mark;
      end else if (rekey_taken) begin
        port_mark_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_take && port_count_q == 4'd0) begin
      port_stream_q <= in_data[WIDTH-17 +: 7];
      port_replay_q <= in_data[WIDTH-2];
    end
  end

  // Report an unmarked new flit of the watched stream that is still arriving
  assign watch_busy = port_count_q != 4'd0 && !port_replay_q && !port_mark_q && port_stream_q == watch_stream;

  // Check overflow and underflow
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count_q == DEPTH && !out_pop));
      assert (!(out_pop && count_q == 2'd0));
    end
  end

endmodule
