// Register handshake proof

module handshake_proof #(
  parameter int ANSWER_LIMIT = 12
) (
  input logic        step,
  input logic        clk_next,
  input logic        clk_csr_next,
  input logic        rst_n,
  input logic        rst_csr_n,
  input logic        csr_req,
  input logic        csr_we,
  input logic [7:0]  csr_addr,
  input logic [31:0] csr_wdata,
  input logic [31:0] status,
  input logic [9:0]  events,
  input logic        pick
);

  // Clocks, driven from the solver's own step. The proof script makes every
  // flop on step update in each step, since read_slang has no global clock.
  logic clk = 1'b0;
  logic clk_csr = 1'b0;

  always_ff @(posedge step) begin
    clk     <= clk_next;
    clk_csr <= clk_csr_next;
  end

  // Design under proof, wired as in ide_tx
  logic        rst;
  logic        rst_csr;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        core_req;
  logic        core_we;
  logic [5:0]  core_word;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  ide_reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  ide_reset_sync u_rst_sync_csr (
    .clk       (clk_csr),
    .rst_n_in  (rst_csr_n),
    .test_mode (1'b0),
    .rst       (rst_csr)
  );

`ifdef REVISION_D0
  logic rst_csr_core;

  ide_reset_sync u_rst_sync_csr_core (
    .clk       (clk),
    .rst_n_in  (rst_csr_n),
    .test_mode (1'b0),
    .rst       (rst_csr_core)
  );
`endif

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

  ide_csr_regs #(
    .HOLD_DEPTH (12)
  ) u_csr_regs (
    .clk        (clk),
    .rst        (rst),
`ifdef REVISION_D0
    .csr_rst    (rst_csr_core),
`endif
    .core_req   (core_req),
    .core_we    (core_we),
    .core_word  (core_word),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .status     (status),
    .events     (events)
  );

  // Values of the previous step
  logic        clk_q = 1'b0;
  logic        clk_csr_q = 1'b0;
  logic        rst_n_q = 1'b0;
  logic        rst_csr_n_q = 1'b0;
  logic        csr_req_q = 1'b0;
  logic        csr_we_q;
  logic [7:0]  csr_addr_q;
  logic [31:0] csr_wdata_q;
  logic        csr_ack_q;

  always_ff @(posedge step) begin
    clk_q       <= clk;
    clk_csr_q   <= clk_csr;
    rst_n_q     <= rst_n;
    rst_csr_n_q <= rst_csr_n;
    csr_req_q   <= csr_req;
    csr_we_q    <= csr_we;
    csr_addr_q  <= csr_addr;
    csr_wdata_q <= csr_wdata;
    csr_ack_q   <= csr_ack;
  end

  // Rising edges: clk_edge and csr_edge in the step that a clock rose,
  // clk_rises and csr_rises in the step before it
  logic clk_edge;
  logic csr_edge;
  logic clk_rises;
  logic csr_rises;

  assign clk_edge  = clk && !clk_q;
  assign csr_edge  = clk_csr && !clk_csr_q;
  assign clk_rises = clk_next && !clk;
  assign csr_rises = clk_csr_next && !clk_csr;

  // Count clk edges since the last clk_csr edge
  logic [2:0] clk_edges = 3'd0;
  logic       csr_started = 1'b0;

  always_ff @(posedge step) begin
    if (csr_edge) begin
      clk_edges   <= 3'd0;
      csr_started <= 1'b1;
    end else if (clk_edge) begin
      clk_edges <= clk_edges + 3'd1;
    end
  end

  // Count the edges that sample each reset pin low, up to its minimum
  logic [2:0] rst_low_edges = 3'd0;
  logic [2:0] rst_csr_low_edges = 3'd0;

  always_ff @(posedge step) begin
    if (rst_n) begin
      rst_low_edges <= 3'd0;
    end else if (clk_rises && rst_low_edges < 3'd4) begin
      rst_low_edges <= rst_low_edges + 3'd1;
    end
    if (rst_csr_n) begin
      rst_csr_low_edges <= 3'd0;
    end else if (csr_rises && rst_csr_low_edges < 3'd4) begin
      rst_csr_low_edges <= rst_csr_low_edges + 3'd1;
    end
  end

  // Note each reset's first release
  logic rst_released = 1'b0;
  logic rst_csr_released = 1'b0;

  always_ff @(posedge step) begin
    rst_released     <= rst_released || rst_n;
    rst_csr_released <= rst_csr_released || rst_csr_n;
  end

  // Environment
  always_comb begin
    // Take coinciding edges one after the other, in either order
    assume (!(clk_edge && csr_edge));

    // Keep 4 or 5 clk edges between two clk_csr edges, at any phase
    if (clk_edge) begin
      assume (clk_edges < 3'd5);
    end
    if (csr_edge && csr_started) begin
      assume (clk_edges >= 3'd4);
    end

    // Hold each reset pin low for at least 4 edges of its own clock, from
    // the first step too. rst_csr_n is counted in clk_csr edges alone, so a
    // pulse that the core's synchronizer samples and clk_csr misses is ruled
    // out as well.
    if (rst_n && !rst_n_q) begin
      assume (rst_low_edges >= 3'd4);
    end
    if (rst_csr_n && !rst_csr_n_q) begin
      assume (rst_csr_low_edges >= 3'd4);
    end

    // Host: drive the register port only on clk_csr edges, since it belongs
    // to that clock
    if (!csr_edge) begin
      assume (csr_req == csr_req_q);
      assume (csr_we == csr_we_q);
      assume (csr_addr == csr_addr_q);
      assume (csr_wdata == csr_wdata_q);
    end

    // Host: hold a request and its fields until csr_ack, unless the
    // register-port reset, which the host shares, was low at the edge
    if (csr_edge && csr_req_q && !csr_ack_q && rst_csr_n_q) begin
      assume (csr_req);
      assume (csr_we == csr_we_q);
      assume (csr_addr == csr_addr_q);
      assume (csr_wdata == csr_wdata_q);
    end

    // Host: start no access before both power-up resets have ended
    if (!(rst_released || rst_n) || !(rst_csr_released || rst_csr_n)) begin
      assume (!csr_req);
    end
  end

  // Accesses, seen in the front end's domain. An access starts when req_q
  // rises, and the front end holds it until it raises csr_ack or its reset
  // acts. The solver chooses one access to watch, so every property holds
  // for any access.
  logic req_before = 1'b0;
  logic pick_held = 1'b0;
  logic chose = 1'b0;
  logic watched_before = 1'b0;
  logic fresh;
  logic chosen;
  logic watched;

  assign fresh   = core_req && !req_before;
  assign chosen  = fresh && pick_held && !chose;
  assign watched = core_req && (fresh ? chosen : watched_before);

  always_ff @(posedge clk_csr) begin
    req_before     <= core_req;
    pick_held      <= pick;
    chose          <= chose || chosen;
    watched_before <= watched;
  end

  // Follow the watched request through the core's synchronizer, and the
  // acknowledge that its execution raised back through the front end's
  logic [1:0] request_tag = 2'b00;
  logic       ack_tag = 1'b0;
  logic [1:0] ack_tag_sync = 2'b00;

  always_ff @(posedge clk) begin
    request_tag <= {request_tag[0], watched};
    if (u_csr_regs.access) begin
      ack_tag <= request_tag[1];
    end
  end

  always_ff @(posedge clk_csr) begin
    ack_tag_sync <= {ack_tag_sync[0], ack_tag};
  end

  // Executions of the watched access
  logic [1:0]  runs = 2'd0;
  logic [1:0]  runs_out_of_reset = 2'd0;
  logic [31:0] run_data;
  logic        run_held = 1'b0;
  logic        run_in_reset = 1'b0;
  logic        run_after_overlap = 1'b0;
  logic        executes;
  logic        overlap_ended;

  assign executes = u_csr_regs.access && request_tag[1];

  always_ff @(posedge clk) begin
    if (executes) begin
      if (runs == 2'd0) begin
        run_data <= u_csr_regs.read_value;
        run_held <= watched;
      end
      if (runs != 2'd2) begin
        runs <= runs + 2'd1;
      end
      if (rst) begin
        run_in_reset <= 1'b1;
      end else if (runs_out_of_reset != 2'd2) begin
        runs_out_of_reset <= runs_out_of_reset + 2'd1;
      end
      if (overlap_ended) begin
        run_after_overlap <= 1'b1;
      end
    end
  end

  // Acknowledges. After each clk_csr edge, answer_tag tells whether the
  // acknowledge that the front end sampled came from the watched access,
  // and answer_watched whether the front end held that access.
  logic answer_tag = 1'b0;
  logic answer_watched = 1'b0;
  logic abandoned = 1'b0;

  always_ff @(posedge clk_csr) begin
    answer_tag     <= ack_tag_sync[1];
    answer_watched <= watched;
    if (rst_csr && watched) begin
      abandoned <= 1'b1;
    end
  end

  // Once a register-port reset has abandoned the watched access, note a core
  // reset that overlaps it, or overlaps a later one, and that core reset's end
  logic csr_reset_overlap = 1'b0;
  logic abandon_overlap = 1'b0;
  logic abandon_overlap_ended = 1'b0;
  logic overlap_now;

  assign overlap_now   = abandon_overlap || (abandoned && (csr_reset_overlap || (rst && rst_csr)));
  assign overlap_ended = abandon_overlap_ended || (overlap_now && !rst);

  always_ff @(posedge step) begin
    csr_reset_overlap     <= rst_csr && (csr_reset_overlap || rst);
    abandon_overlap       <= overlap_now;
    abandon_overlap_ended <= overlap_ended;
  end

  // Core acknowledge rising in reset
  logic core_ack_before = 1'b0;
  logic rst_before = 1'b0;

  always_ff @(posedge clk) begin
    core_ack_before <= core_ack;
    rst_before      <= rst;
  end

  // clk_csr edges since the later of the watched access's start and the
  // end of every reset
  logic       resets_active;
  logic [3:0] answer_wait = 4'd0;

`ifdef REVISION_D0
  assign resets_active = !rst_n || !rst_csr_n || rst || rst_csr || rst_csr_core;
`else
  assign resets_active = !rst_n || !rst_csr_n || rst || rst_csr;
`endif

  always_ff @(posedge step) begin
    if (!watched || resets_active) begin
      answer_wait <= 4'd0;
    end else if (csr_edge && !fresh && answer_wait != 4'd15) begin
      answer_wait <= answer_wait + 4'd1;
    end
  end

  // Situations for the reachability checks
  logic first_step = 1'b1;
  logic started_acknowledged = 1'b0;
  logic held_in_core_reset = 1'b0;

  always_ff @(posedge step) begin
    first_step           <= 1'b0;
    started_acknowledged <= first_step ? (core_ack && csr_ack) : started_acknowledged;
    held_in_core_reset   <= held_in_core_reset || (watched && rst);
  end

  // Properties
  always_comb begin
    no_second_execution: assert (runs != 2'd2);

    if (csr_ack && answer_watched) begin
      acknowledge_after_execution: assert (runs != 2'd0 && run_held);
      acknowledge_with_execution_data: assert (csr_rdata == run_data);
    end

    if (csr_ack) begin
      no_stale_acknowledge: assert (answer_tag == answer_watched);
    end

    if (csr_ack && abandoned) begin
      abandoned_never_acknowledged: assert (!answer_tag);
    end

    abandoned_not_run_after_core_reset: assert (!run_after_overlap);

    no_execution_in_core_reset: assert (!run_in_reset);
    if (core_ack && !core_ack_before) begin
      no_acknowledge_in_core_reset: assert (!rst_before);
    end

    acknowledge_in_time: assert (answer_wait < 4'(ANSWER_LIMIT));
  end

  // Reachability
  always_comb begin
    answered: cover (csr_ack && answer_watched);
    answered_write: cover (csr_ack && answer_watched && core_we);
    answered_after_core_reset: cover (csr_ack && answer_watched && held_in_core_reset);
    answered_after_acknowledged_start: cover (csr_ack && answer_watched && started_acknowledged);
    abandoned_after_execution: cover (abandoned && runs == 2'd1);
    abandoned_past_core_reset: cover (abandoned && overlap_ended);
    waited_3_cycles: cover (answer_wait == 4'd3);
  end

`ifndef REVISION_D0
  // The released handshake's second execution after a core reset
  always_comb begin
    scratch_write_answered_after_second_execution: cover (
      csr_ack && answer_watched && core_we && core_word == 6'h03 && core_wdata != 32'd0 &&
      runs_out_of_reset == 2'd2
    );
  end
`endif

endmodule
