// Tag finalization at the hold-line exit

module ide_finalize (
  input  logic         clk,
  input  logic         rst,
  input  logic         exit_valid,
  input  logic [146:0] exit_data,
  output logic         advance,
  input  logic         can_take,
  output logic         out_valid,
  output logic [145:0] out_data,
  input  logic         y_valid,
  input  logic [127:0] y_data,
  input  logic [6:0]   y_stream,
  input  logic         mask_valid,
  input  logic [127:0] mask_data,
  output logic         mask_pop,
  output logic         tag_write,
  output logic [7:0]   tag_seq,
  output logic [127:0] tag_value,
  output logic         event_mask_late
);

  logic         fill;
  logic [6:0]   exit_stream;
  logic         y_nonempty;
  logic [134:0] y_head;
  logic         tag_ready;
  logic         exit_move;
  logic         late_q;
  logic [127:0] tag;

  // Queue Y of each closing flit in flit order
  ide_fifo #(
    .WIDTH (135)
  ) u_hash_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (y_valid),
    .push_data ({y_stream, y_data}),
    .pop       (tag_write),
    .nonempty  (y_nonempty),
    .head      (y_head)
  );

  // Stop the line while a closing trailer waits for Y or its mask
  assign fill        = exit_data[146];
  assign exit_stream = exit_data[135:129];
  assign tag_ready = y_nonempty && mask_valid;
  assign exit_move = exit_valid && can_take && (!fill || tag_ready);
  assign advance   = !exit_valid || exit_move;

  // Fill the trailer with the tag and log it
  assign tag       = y_head[127:0] ^ mask_data;
  assign tag_write = exit_move && fill;
  assign tag_seq   = exit_data[143:136];
  assign tag_value = tag;
  assign mask_pop  = tag_write;

  assign out_valid = exit_move;
  assign out_data  = {exit_data[145:128], fill ? tag : exit_data[127:0]};

  // Count each trailer that reaches the exit ahead of its mask once
  assign event_mask_late = exit_valid && fill && !mask_valid && !late_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_q <= 1'b0;
    end else if (exit_move) begin
      late_q <= 1'b0;
    end else if (event_mask_late) begin
      late_q <= 1'b1;
    end
  end

  // Check that Y belongs to the trailer's stream
  always @(posedge clk) begin
    if (!rst && tag_write) begin
      assert (y_head[134:128] == exit_stream);
    end
  end

endmodule
