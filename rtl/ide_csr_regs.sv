// Core registers

module ide_csr_regs #(
  parameter int HOLD_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_req,
  input  logic        core_we,
  input  logic [5:0]  core_word,
  input  logic [31:0] core_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  input  logic [31:0] status,
  input  logic [9:0]  events
);

  localparam logic [31:0] ID_VALUE     = 32'h4944_5458;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'd127, 8'(HOLD_DEPTH)};

  logic        req_sync;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic [31:0] scratch_q;
  logic [15:0] count_q [10];
  logic        access;
  logic [31:0] read_value;
  logic [3:0]  counter_index;

  ide_sync u_sync_req (
    .clk (clk),
    .rst (rst),
    .d   (core_req),
    .q   (req_sync)
  );

  assign access = req_sync && !ack_q;

  // Answer each request once, then wait for its release
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // Decode a read
  assign counter_index = core_word[3:0] - 4'd4;

  always_comb begin
    read_value = 32'd0;
    case (core_word)
      6'h00: read_value = ID_VALUE;
      6'h01: read_value = CONFIG_VALUE;
      6'h02: read_value = status;
      6'h03: read_value = scratch_q;
      default: begin
        if (core_word >= 6'h04 && core_word <= 6'h0D) begin
          read_value = {16'd0, count_q[counter_index]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_q <= read_value;
    end
  end

  // Scratch register
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch_q <= 32'd0;
    end else if (access && core_we && core_word == 6'h03) begin
      scratch_q <= core_wdata;
    end
  end

  // Event counters saturate, and a write clears one ahead of its event
  for (genvar i = 0; i < 10; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst) begin
        count_q[i] <= 16'd0;
      end else if (access && core_we && core_word == 6'(i + 4)) begin
        count_q[i] <= 16'd0;
      end else if (events[i] && count_q[i] != 16'hFFFF) begin
        count_q[i] <= count_q[i] + 16'd1;
      end
    end
  end

  assign core_ack   = ack_q;
  assign core_rdata = rdata_q;

endmodule
