// Reset synchronizer

module ide_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage_q;

  // Pass assertion and release through two flops of clk
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_n_in};
  end

  // Follow the pin directly in test mode
  assign rst = test_mode ? !rst_n_in : !stage_q[1];

endmodule
