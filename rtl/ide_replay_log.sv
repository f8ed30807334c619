// Replay logs

module ide_replay_log (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   read_seq,
  input  logic         ctrlog_read,
  input  logic         ctrlog_write,
  input  logic [7:0]   ctrlog_waddr,
  input  logic [63:0]  ctrlog_wdata,
  output logic [63:0]  ctrlog_rdata,
  input  logic         taglog_read,
  output logic [127:0] taglog_rdata,
  input  logic         tag_write,
  input  logic [7:0]   tag_seq,
  input  logic [127:0] tag_value,
  output logic         tag_write_busy,
  output logic [7:0]   tag_write_seq,
  input  logic         alloc_new,
  input  logic [7:0]   alloc_seq,
  output logic [255:0] tag_written
);

  logic         write_q;
  logic [7:0]   write_seq_q;
  logic [127:0] write_data_q;
  logic         write_clk;
  logic [255:0] written_q;

  // Counter and stream by sequence number
  ide_ram_ctrlog u_counter_log (
    .clk       (clk),
    .ce_in   (ctrlog_read || ctrlog_write),
    .we_in   (ctrlog_write),
    .addr_in (ctrlog_write ? ctrlog_waddr : read_seq),
    .wd_in   (ctrlog_wdata),
    .rd_out  (ctrlog_rdata)
  );

  // Register the tag write, which then takes the port ahead of any replayed read
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
    end else begin
      write_q <= tag_write;
    end
  end

  ide_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (tag_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_seq_q  <= tag_seq;
    write_data_q <= tag_value;
  end

  ide_ram_taglog u_tag_log (
    .clk       (clk),
    .ce_in   (taglog_read || write_q),
    .we_in   (write_q),
    .addr_in (write_q ? write_seq_q : read_seq),
    .wd_in   (write_data_q),
    .rd_out  (taglog_rdata)
  );

  // Tag-written bits; a new allocation of the number clears its bit
  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= 256'd0;
    end else begin
      if (write_q) begin
        written_q[write_seq_q] <= 1'b1;
      end
      if (alloc_new) begin
        written_q[alloc_seq] <= 1'b0;
      end
    end
  end

  assign tag_write_busy = write_q;
  assign tag_write_seq  = write_seq_q;
  assign tag_written    = written_q;

  // Check that the framer keeps reads off a busy port
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(ctrlog_read && ctrlog_write));
      assert (!(taglog_read && write_q));
    end
  end

endmodule
