// Hold line

module ide_hold_line #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 147
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH:0]   valid;
  logic [WIDTH-1:0] data [DEPTH+1];

  assign valid[0] = in_valid;
  assign data[0]  = in_data;

  for (genvar i = 0; i < DEPTH; i++) begin : g_stage
    logic             valid_q;
    logic [WIDTH-1:0] data_q;
    logic             stage_clk;

    // Load a stage only when a valid beat moves into it
    ide_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance && valid[i]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data_q <= data[i];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else if (advance) begin
        valid_q <= valid[i];
      end
    end

    assign valid[i+1] = valid_q;
    assign data[i+1]  = data_q;
  end

  assign out_valid = valid[DEPTH];
  assign out_data  = data[DEPTH];

endmodule
