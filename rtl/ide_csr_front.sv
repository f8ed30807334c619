// Register port front end

module ide_csr_front (
  input  logic        clk_csr,
  input  logic        rst_csr,
  input  logic        csr_req,
  input  logic        csr_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  csr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        core_req,
  output logic        core_we,
  output logic [5:0]  core_word,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t      state_q;
  logic        ack_sync;
  logic        req_q;
  logic        we_q;
  logic [5:0]  word_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic [31:0] rdata_q;

  ide_sync u_sync_ack (
    .clk (clk_csr),
    .rst (rst_csr),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // Run the four-phase handshake with the core
  always_ff @(posedge clk_csr) begin
    if (rst_csr) begin
      state_q <= IDLE;
      req_q   <= 1'b0;
      ack_q   <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ack_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (csr_req && !ack_sync) begin
            req_q   <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            rdata_q <= core_rdata;
            ack_q   <= 1'b1;
            req_q   <= 1'b0;
            state_q <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access stable while the core samples it
  always_ff @(posedge clk_csr) begin
    if (state_q == IDLE && csr_req) begin
      we_q    <= csr_we;
      word_q  <= csr_addr[7:2];
      wdata_q <= csr_wdata;
    end
  end

  assign csr_ack    = ack_q;
  assign csr_rdata  = rdata_q;
  assign core_req   = req_q;
  assign core_we    = we_q;
  assign core_word  = word_q;
  assign core_wdata = wdata_q;

endmodule
