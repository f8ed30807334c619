// Scan chain flush of the ide_tx netlist
//
// Run by scan_flush.sh, which passes each chain's traced length and
// inversion as +lengthN and +invertN.

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED = 64;
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD_NS = 2.5;

  logic         clk = 1'b0;
  logic         clk_csr;
  logic         rst_n = 1'b1;
  logic         rst_csr_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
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
  wire          csr_ack;
  wire  [31:0]  csr_rdata;

  // Shift clocks
  // Both test clocks run at 200 MHz in phase, as the tester drives them.
  always #(HALF_PERIOD_NS) clk = ~clk;
  assign clk_csr = clk;

  ide_tx dut (
    .clk             (clk),
    .clk_csr         (clk_csr),
    .rst_n           (rst_n),
    .rst_csr_n       (rst_csr_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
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
    .csr_req         (1'b0),
    .csr_ack         (csr_ack),
    .csr_we          (1'b0),
    .csr_addr        (8'b0),
    .csr_wdata       (32'b0),
    .csr_rdata       (csr_rdata)
  );

  int          length [CHAINS];
  int          invert [CHAINS];
  logic        pattern [CHAINS][MAX_LENGTH + COMPARED];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          longest;
  int          cycles;
  int          seed;
  int          failures;
  int          source;
  int          value_read;
  logic        expected;

  initial begin
    // Read the traced chains
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string length_arg;
      string invert_arg;
      length_arg = $sformatf("length%0d=%%d", chain);
      invert_arg = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(length_arg, value_read)) begin
        $display("scan_flush: FAIL, no +length%0d given", chain);
        $finish;
      end
      length[chain] = value_read;
      if (!$value$plusargs(invert_arg, value_read)) begin
        $display("scan_flush: FAIL, no +invert%0d given", chain);
        $finish;
      end
      invert[chain] = value_read;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan_flush: FAIL, chain %0d length %0d is out of range", chain, length[chain]);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // Draw a random pattern for every chain
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < MAX_LENGTH + COMPARED; bit_index++) begin
        pattern[chain][bit_index] = $random(seed) & 1;
      end
    end
    cycles = longest + COMPARED;
    $display("scan_flush: shifting %0d cycles at 200 MHz, longest chain %0d flops", cycles, longest);

    // Shift with inputs set at the falling edge and outputs read at the next one
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - length[chain] + 1;
        if (source >= 0) begin
          expected = pattern[chain][source] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("scan_flush: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      if (cycle % 500 == 499) begin
        $display("scan_flush: %0d of %0d cycles at %0t", cycle + 1, cycles, $time);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d: %0d flops, output inverted %0d, %0d bits compared, %0d wrong",
        chain, length[chain], invert[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < COMPARED) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan_flush: PASS");
    end else begin
      $display("scan_flush: FAIL, %0d chains", failures);
    end
    $finish;
  end

endmodule
