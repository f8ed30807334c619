// Level synchronizer

module ide_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], d};
    end
  end

  assign q = stage_q[1];

endmodule
