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
  input  logic             out_pop
);

  localparam logic [2:0] DEPTH = 3'd5;

  logic [WIDTH-1:0] entry [5];
  logic [2:0]       wr_ptr_q;
  logic [2:0]       rd_ptr_q;
  logic [2:0]       count_q;
  logic [2:0]       count_next;
  logic             ready_q;
  logic             push;

  assign push       = in_valid && ready_q;
  assign count_next = count_q + {2'd0, push} - {2'd0, out_pop};

  // Store each beat behind its own clock gate
  for (genvar i = 0; i < 5; i++) begin : g_entry
    logic [WIDTH-1:0] entry_q;
    logic             entry_clk;

    ide_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && wr_ptr_q == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign entry[i] = entry_q;
  end

  // Track pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q <= 3'd0;
      rd_ptr_q <= 3'd0;
      count_q  <= 3'd0;
      ready_q  <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr_q <= (wr_ptr_q == DEPTH - 3'd1) ? 3'd0 : wr_ptr_q + 3'd1;
      end
      if (out_pop) begin
        rd_ptr_q <= (rd_ptr_q == DEPTH - 3'd1) ? 3'd0 : rd_ptr_q + 3'd1;
      end
      count_q <= count_next;
      ready_q <= open_in && count_next < DEPTH;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = count_q != 3'd0;
  assign out_data  = entry[rd_ptr_q];

  // Check overflow and underflow
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count_q == DEPTH && !out_pop));
      assert (!(out_pop && count_q == 3'd0));
    end
  end

endmodule
