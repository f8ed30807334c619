// Four-state reset check of the ide_tx netlist
//
// Run by reset_xcheck.sh. Every flop, latch and memory word starts unknown.

`timescale 1ns/1ps

module reset_xcheck_tb #(
  parameter int REGISTER_ACCESS = 0
);

  localparam real CORE_HALF_NS = 0.5;
  localparam real CSR_HALF_NS = 2.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 10;
  localparam int WALK_CYCLES = 128;
  localparam int AFTER_WALK_CYCLES = 50;
  localparam int WALK_LIMIT = 200;
  localparam int ACCESS_LIMIT = 12;
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] SCRATCH_ADDRESS = 8'h0C;
  localparam logic [31:0] ID_VALUE = 32'h4944_5458;

  logic         clk = 1'b0;
  logic         clk_csr = 1'b0;
  logic         rst_n = 1'bx;
  logic         rst_csr_n = 1'bx;
  wire  [7:0]   scan_out;
  wire          ing_tready;
  wire          ing_new_ready;
  wire          ing_rpl_valid;
  wire  [7:0]   ing_rpl_seq;
  wire          egr_tvalid;
  wire  [127:0] egr_tdata;
  wire          egr_tlast;
  wire  [16:0]  egr_tuser;
  wire          rty_ready;
  wire          msk_req_valid;
  wire  [6:0]   msk_req_stream;
  wire  [55:0]  msk_req_counter;
  wire          msk_rsp_ready;
  wire          rky_ready;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [7:0]   csr_addr = 8'b0;
  logic [31:0]  csr_wdata = 32'b0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;

  // Functional clocks
  // The register-port clock is asynchronous, so it starts off the core edges.
  always #(CORE_HALF_NS) clk = ~clk;
  initial begin
    #0.37;
    forever #(CSR_HALF_NS) clk_csr = ~clk_csr;
  end

  ide_tx dut (
    .clk             (clk),
    .clk_csr         (clk_csr),
    .rst_n           (rst_n),
    .rst_csr_n       (rst_csr_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'b0),
    .scan_out        (scan_out),
    .ing_tvalid      (1'b0),
    .ing_tready      (ing_tready),
    .ing_tdata       (128'b0),
    .ing_tlast       (1'b0),
    .ing_tuser       (17'b0),
    .ing_new_ready   (ing_new_ready),
    .ing_rpl_valid   (ing_rpl_valid),
    .ing_rpl_ready   (1'b0),
    .ing_rpl_seq     (ing_rpl_seq),
    .egr_tvalid      (egr_tvalid),
    .egr_tready      (1'b0),
    .egr_tdata       (egr_tdata),
    .egr_tlast       (egr_tlast),
    .egr_tuser       (egr_tuser),
    .rty_valid       (1'b0),
    .rty_ready       (rty_ready),
    .rty_replay      (1'b0),
    .rty_seq         (8'b0),
    .msk_req_valid   (msk_req_valid),
    .msk_req_ready   (1'b0),
    .msk_req_stream  (msk_req_stream),
    .msk_req_counter (msk_req_counter),
    .msk_rsp_valid   (1'b0),
    .msk_rsp_ready   (msk_rsp_ready),
    .msk_rsp_data    (128'b0),
    .rky_valid       (1'b0),
    .rky_ready       (rky_ready),
    .rky_stream      (7'b0),
    .rky_data        (256'b0),
    .csr_req         (csr_req),
    .csr_ack         (csr_ack),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata)
  );

  // Control outputs in a fixed order
  localparam int CONTROLS = 9;
  wire [CONTROLS-1:0] control = {ing_tready, ing_new_ready, ing_rpl_valid, egr_tvalid, rty_ready,
                                 msk_req_valid, msk_rsp_ready, rky_ready, csr_ack};
  string control_name [CONTROLS] = '{"csr_ack", "rky_ready", "msk_rsp_ready", "msk_req_valid", "rty_ready",
                                     "egr_tvalid", "ing_rpl_valid", "ing_new_ready", "ing_tready"};

  int   unknown_count [CONTROLS];
  int   first_unknown [CONTROLS];
  int   walk_end;
  int   last_cycle;
  int   failures;
  int   access_failures = 0;
  logic csr_released = 1'b0;
  logic accesses_done = 1'b0;

  // Hold the register-port reset for its own minimum
  initial begin
    #5.2;
    rst_csr_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_csr);
    #0.6;
    rst_csr_n = 1'b1;
    csr_released = 1'b1;
    $display("reset_xcheck: rst_csr_n released at %0t after %0d clk_csr edges", $realtime, RESET_CYCLES);
  end

  // Make one register access and check its acknowledge and read data
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] value,
                                 input logic [31:0] expected, input string what);
    int waited;
    logic acked;
    @(negedge clk_csr);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = value;
    acked = 1'b0;
    for (waited = 1; waited <= ACCESS_LIMIT && !acked; waited++) begin
      @(negedge clk_csr);
      if (csr_ack === 1'b1) begin
        acked = 1'b1;
      end else if (csr_ack !== 1'b0) begin
        $display("reset_xcheck: csr_ack is %b during the %s", csr_ack, what);
        access_failures++;
      end
    end
    csr_req = 1'b0;
    csr_we = 1'b0;
    if (!acked) begin
      $display("reset_xcheck: %s not acknowledged within %0d clk_csr cycles", what, ACCESS_LIMIT);
      access_failures++;
    end else if (!write && csr_rdata !== expected) begin
      $display("reset_xcheck: %s returned %h, expected %h", what, csr_rdata, expected);
      access_failures++;
    end else if (write) begin
      $display("reset_xcheck: %s acknowledged after %0d clk_csr cycles", what, waited - 1);
    end else begin
      $display("reset_xcheck: %s acknowledged after %0d clk_csr cycles, data %h", what, waited - 1, csr_rdata);
    end
  endtask

  // Access the register port from the first cycle after both resets
  // Each access must be acknowledged in time, and SCRATCH must read its reset value first, so an
  // access that the resets left half done or carried out from unknown inputs shows here.
  initial begin
    if (REGISTER_ACCESS != 0) begin
      wait (csr_released === 1'b1 && rst_n === 1'b1);
      $display("reset_xcheck: register accesses from %0t", $realtime);
      register_access(1'b0, SCRATCH_ADDRESS, 32'h0, 32'h0, "read of SCRATCH after reset");
      register_access(1'b1, SCRATCH_ADDRESS, 32'hA5C3_5A3C, 32'h0, "write of SCRATCH");
      register_access(1'b0, SCRATCH_ADDRESS, 32'h0, 32'hA5C3_5A3C, "read of SCRATCH after the write");
      register_access(1'b0, ID_ADDRESS, 32'h0, ID_VALUE, "read of ID");
      accesses_done = 1'b1;
    end
  end

  initial begin
    failures = 0;
    walk_end = -1;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end

    // Assert the core reset for its minimum length
    #5.2;
    $display("reset_xcheck: controls in order ing_tready ing_new_ready ing_rpl_valid egr_tvalid rty_ready msk_req_valid msk_rsp_ready rky_ready csr_ack");
    $display("reset_xcheck: controls %b before reset", control);
    rst_n = 1'b0;
    $display("reset_xcheck: both resets asserted at %0t from an unknown start", $realtime);
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    $display("reset_xcheck: rst_n released at %0t after %0d clk edges, controls %b", $realtime, RESET_CYCLES, control);

    // Watch the control outputs at each falling edge
    // The window runs from SETTLE_CYCLES after the release to AFTER_WALK_CYCLES
    // after ing_tready first rises, which marks the end of the clear walk.
    last_cycle = WALK_LIMIT + AFTER_WALK_CYCLES;
    for (int cycle = 1; cycle <= last_cycle; cycle++) begin
      @(negedge clk);
      if (walk_end < 0 && ing_tready === 1'b1) begin
        walk_end = cycle;
        last_cycle = cycle + AFTER_WALK_CYCLES;
        $display("reset_xcheck: ing_tready rose %0d cycles after the release", cycle);
      end
      if (cycle >= SETTLE_CYCLES) begin
        for (int index = 0; index < CONTROLS; index++) begin
          if (control[index] === 1'bx || control[index] === 1'bz) begin
            if (first_unknown[index] < 0) begin
              first_unknown[index] = cycle;
            end
            unknown_count[index]++;
          end
        end
      end
      if (cycle % 50 == 0) begin
        $display("reset_xcheck: cycle %0d, controls %b", cycle, control);
      end
      if (walk_end < 0 && cycle >= WALK_LIMIT) begin
        break;
      end
    end

    // Report
    if (REGISTER_ACCESS != 0 && csr_released === 1'b1) begin
      wait (accesses_done === 1'b1);
      failures += access_failures;
    end
    if (!csr_released) begin
      $display("reset_xcheck: rst_csr_n was never released");
      failures++;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("reset_xcheck: %s unknown in %0d cycles, first %0d cycles after the release",
          control_name[index], unknown_count[index], first_unknown[index]);
        failures++;
      end else begin
        $display("reset_xcheck: %s known throughout", control_name[index]);
      end
    end
    if (walk_end < 0) begin
      $display("reset_xcheck: ing_tready did not rise within %0d cycles of the release", WALK_LIMIT);
      failures++;
    end else if (walk_end < WALK_CYCLES) begin
      $display("reset_xcheck: ing_tready rose after %0d cycles, before a %0d-cycle walk could end", walk_end, WALK_CYCLES);
      failures++;
    end
    if (failures == 0) begin
      $display("reset_xcheck: checked cycles %0d to %0d after the release", SETTLE_CYCLES, last_cycle);
      $display("reset_xcheck: PASS");
    end else begin
      $display("reset_xcheck: FAIL, %0d problems", failures);
    end
    $finish;
  end

endmodule
