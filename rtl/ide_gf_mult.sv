// GF(2^128) multiplier

module ide_gf_mult (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [3:0][127:0]  block_copy,
  input  logic [3:0][127:0]  key_copy,
  output logic [127:0]       product
);

  // Bit 127 of every value is the coefficient of x^0, as in GCM. The first
  // stage sums the partial products in groups of GROUP rows, the second
  // stage adds the groups and folds the upper half back with
  // x^128 = x^7 + x^2 + x + 1. Copy c of the block operand serves key
  // degrees 32c to 32c+31, and copy c of the key serves block degrees 32c
  // to 32c+31.
  localparam int GROUP = 32;
  localparam int GROUPS = 128 / GROUP;
  localparam int SPAN = 128 + GROUP - 1;

  // Mark the coefficients of the 255-bit carry-less product that add into
  // one degree of the reduced result
  function automatic logic [254:0] fold_mask(logic [6:0] degree);
    logic [254:0] mask;
    logic [128:0] image;
    mask = '0;
    image = '0;
    for (int k = 0; k < 255; k++) begin
      if (k < 128) begin
        image = 129'd1 << k;
      end else begin
        image = image << 1;
        if (image[128]) begin
          image = image ^ {1'b1, 120'd0, 8'h87};
        end
      end
      mask[k] = image[{1'b0, degree}];
    end
    return mask;
  endfunction

  logic [GROUPS-1:0][SPAN-1:0] partial;
  logic [GROUPS-1:0][SPAN-1:0] partial_q;
  logic [3:0][127:0]           key_reversed;
  logic [254:0]                wide;
  logic                        partial_clk;

  // Put the key copies in degree order
  for (genvar c = 0; c < 4; c++) begin : g_copy
    for (genvar j = 0; j < 128; j++) begin : g_bit
      assign key_reversed[c][j] = key_copy[c][127 - j];
    end
  end

  // Sum each group of partial-product rows in a balanced tree
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [SPAN-1:0] node [1:2*GROUP-1];

    for (genvar i = 0; i < GROUP; i++) begin : g_row
      localparam int DEGREE = g * GROUP + i;
      logic [127:0] block_bits;
      assign block_bits = {{32{block_copy[3][127 - DEGREE]}}, {32{block_copy[2][127 - DEGREE]}},
                           {32{block_copy[1][127 - DEGREE]}}, {32{block_copy[0][127 - DEGREE]}}};
      assign node[GROUP + i] = SPAN'(key_reversed[DEGREE / 32] & block_bits) << i;
    end

    for (genvar k = 1; k < GROUP; k++) begin : g_node
      assign node[k] = node[2 * k] ^ node[2 * k + 1];
    end

    assign partial[g] = node[1];
  end

  // Hold the group sums only for valid operands
  ide_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_q <= partial;
  end

  // Add the groups into the carry-less product
  logic [254:0] group_node [1:2*GROUPS-1];

  for (genvar g = 0; g < GROUPS; g++) begin : g_shift
    assign group_node[GROUPS + g] = 255'(partial_q[g]) << (g * GROUP);
  end

  for (genvar k = 1; k < GROUPS; k++) begin : g_add
    assign group_node[k] = group_node[2 * k] ^ group_node[2 * k + 1];
  end

  assign wide = group_node[1];

  // Fold the upper half back
  for (genvar m = 0; m < 128; m++) begin : g_fold
    localparam logic [254:0] MASK = fold_mask(7'(m));
    assign product[127 - m] = ^(wide & MASK);
  end

endmodule
