// Egress output buffer

module ide_egress #(
  parameter int WIDTH = 146
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             can_take,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             out_fire
);

  logic             head_valid_q;
  logic [WIDTH-1:0] head_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_q;
  logic             head_free;
  logic             full_q;

  assign out_fire  = head_valid_q && out_ready;
  assign head_free = !head_valid_q || out_ready;

  // Decide space from a register of its own, a copy of the spare entry's valid with a small load
  assign can_take = !full_q;

  // Refill the output register from the spare entry first
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
      full_q        <= 1'b0;
    end else if (head_free) begin
      head_valid_q  <= spare_valid_q || in_valid;
      spare_valid_q <= 1'b0;
      full_q        <= 1'b0;
    end else if (in_valid) begin
      spare_valid_q <= 1'b1;
      full_q        <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && (spare_valid_q || in_valid)) begin
      head_q <= spare_valid_q ? spare_q : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_free && in_valid) begin
      spare_q <= in_data;
    end
  end

  assign out_valid = head_valid_q;
  assign out_data  = head_q;

  // Check that the sender respects can_take
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && !can_take));
    end
  end

endmodule
