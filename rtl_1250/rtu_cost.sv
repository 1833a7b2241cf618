// Sum of absolute coefficients over one candidate, and the cost register with its tag.
module rtu_cost #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // COEFFICIENT BUNDLE
  input  logic                     coef_valid,
  input  logic [LANES/2-1:0][17:0] coef_partial,
  input  logic [3:0]               coef_first,
  input  logic                     coef_last,
  input  logic [6:0]               coef_tag,

  // COST
  output logic                     cost_valid_q,
  output logic [6:0]               cost_tag,
  output logic [25:0]              cost_value
);

  // LOCAL RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

  // SUM AND ACCUMULATE
  // The sums of four are compressed to two vectors first, and the
  // accumulator joins them at the last level, so that the clear on the first
  // column and the fanout of coef_first are done while the coefficients are
  // still in the tree.
  localparam int VECTORS   = LANES / 2;
  localparam int SUM_WIDTH = 16 + $clog2(LANES);
  localparam int LEVELS    = $clog2(LANES) - 2;

  // One 4:2 compressor per bit. The carry out of each bit depends only on
  // its first three inputs, so no carry ripples along the vectors. Nothing
  // is lost at the top bit, because every vector is below the full sum.
  function automatic logic [1:0][SUM_WIDTH-1:0] compress(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c,
    input logic [SUM_WIDTH-1:0] d
  );
    logic [SUM_WIDTH-1:0] parity;
    logic [SUM_WIDTH-1:0] carry_out;
    logic [SUM_WIDTH-1:0] carry_in;
    logic [SUM_WIDTH-1:0] carry;

    parity = a ^ b ^ c ^ d;
    carry_out = (a & b) | (a & c) | (b & c);
    carry_in = {carry_out[SUM_WIDTH-2:0], 1'b0};
    carry = (parity & carry_in) | (~parity & d);
    return {{carry[SUM_WIDTH-2:0], 1'b0}, parity ^ carry_in};
  endfunction

  logic [SUM_WIDTH-1:0] vector [LEVELS+1][VECTORS];

  for (genvar index = 0; index < VECTORS; index++) begin : terms
    assign vector[0][index] = SUM_WIDTH'(coef_partial[index]);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : levels
    for (genvar group = 0; group < (VECTORS >> (level + 2)); group++) begin : groups
      assign {vector[level + 1][2 * group + 1], vector[level + 1][2 * group]} = compress(vector[level][4 * group], vector[level][4 * group + 1], vector[level][4 * group + 2], vector[level][4 * group + 3]);
    end

    for (genvar index = VECTORS >> (level + 1); index < VECTORS; index++) begin : unused
      assign vector[level + 1][index] = '0;
    end
  end

  // The coefficients of one column add to less than 2^SUM_WIDTH, so the
  // 3:2 level with the accumulator covers only its low bits, and the upper
  // bits of the accumulator enter the add as they are. Each copy of the
  // first flag clears its own quarter of the accumulator.
  logic [25:0]          accumulator;
  logic [25:0]          carried;
  logic [SUM_WIDTH-1:0] low_sum;
  logic [SUM_WIDTH:0]   low_carry;
  logic [25:0]          first_operand;
  logic [25:0]          second_operand;
  logic [25:0]          total;

  for (genvar position = 0; position < 26; position++) begin : clears
    assign carried[position] = accumulator[position] & ~coef_first[position / 7];
  end

  assign low_sum = carried[SUM_WIDTH-1:0] ^ vector[LEVELS][0] ^ vector[LEVELS][1];
  assign low_carry = {(carried[SUM_WIDTH-1:0] & vector[LEVELS][0]) | (carried[SUM_WIDTH-1:0] & vector[LEVELS][1]) | (vector[LEVELS][0] & vector[LEVELS][1]), 1'b0};
  assign first_operand = {carried[25:SUM_WIDTH], low_sum};
  assign second_operand = 26'(low_carry);

  // Kogge-Stone carries. Every level is a kept net, because the mapper
  // otherwise trades the levels for a slower chain that it judges fast
  // enough.
  logic [25:0]                 propagate;
  (* keep *) logic [5:0][25:0] span_generate;
  (* keep *) logic [5:0][25:0] span_propagate;

  assign propagate = first_operand ^ second_operand;
  assign span_generate[0] = first_operand & second_operand;
  assign span_propagate[0] = propagate;

  for (genvar level = 0; level < 5; level++) begin : adder_levels
    assign span_generate[level + 1] = span_generate[level] | (span_propagate[level] & (span_generate[level] << (1 << level)));
    assign span_propagate[level + 1] = span_propagate[level] & ~(~span_propagate[level] << (1 << level));
  end

  assign total = propagate ^ {span_generate[5][24:0], 1'b0};

  logic accumulator_clock;

  rtu_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (coef_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= total;
  end

  // COST REGISTER
  // Loaded from the adder on the last column, so the cost leaves one cycle
  // after its last coefficients and no copy stage follows the accumulator.
  logic cost_load;
  logic cost_clock;

  assign cost_load = coef_valid & coef_last;

  rtu_clock_gate u_cost_gate (
    .clk       (clk),
    .enable    (cost_load | reset),
    .scan_en   (scan_en),
    .gated_clk (cost_clock)
  );

  always_ff @(posedge cost_clock) begin
    if (reset) begin
      cost_tag <= '0;
      cost_value <= '0;
    end else begin
      cost_tag <= coef_tag;
      cost_value <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cost_valid_q <= 1'b0;
    end else begin
      cost_valid_q <= cost_load;
    end
  end

endmodule
