// Four-entry FIFO

module ide_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             nonempty,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] entry_q [4];
  logic [1:0]       wr_ptr_q;
  logic [1:0]       rd_ptr_q;
  logic [2:0]       count_q;
  logic [2:0]       count_next;
  logic             nonempty_q;
  logic             full;

  // Store
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[wr_ptr_q] <= push_data;
    end
  end

  // Track pointers and fill level, with the nonempty flag in a register of its own
  assign count_next = count_q + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q   <= 2'd0;
      rd_ptr_q   <= 2'd0;
      count_q    <= 3'd0;
      nonempty_q <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr_q <= wr_ptr_q + 2'd1;
      end
      if (pop) begin
        rd_ptr_q <= rd_ptr_q + 2'd1;
      end
      count_q    <= count_next;
      nonempty_q <= count_next != 3'd0;
    end
  end

  assign nonempty = nonempty_q;
  assign full     = count_q[2];
  assign head     = entry_q[rd_ptr_q];

  // Check overflow and underflow
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(push && full && !pop));
      assert (!(pop && !nonempty));
      assert (nonempty_q == (count_q != 3'd0));
    end
  end

endmodule
