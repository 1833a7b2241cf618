// Side select, blend and residual of every lane of one word.
module rtu_blend #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   blend_valid,
  input  logic                   blend_half,
  input  logic                   blend_side,
  input  logic [LANES-1:0][15:0] blend_source,
  input  logic [6:0]             blend_tag,
  input  logic [2:0]             blend_row,
  input  logic                   blend_phase,
  input  logic                   blend_row_dst,
  input  logic                   blend_col_dst,
  input  logic                   blend_first_tile,
  input  logic                   blend_last_tile,
  input  logic [239:0]           r_data_side0,
  input  logic [239:0]           r_data_side1,

  output logic                   residual_valid,
  output logic                   residual_half,
  output logic [1:0][LANES-1:0][3:0] residual_low,    // copy 0 to the multiples, copy 1 to the terms
  output logic [LANES-1:0][6:0]  residual_high,
  output logic [LANES-1:0][6:0]  residual_high_carried,
  output logic [LANES-1:0]       residual_carry,
  output logic [6:0]             residual_tag,
  output logic [2:0]             residual_row,
  output logic                   residual_phase,
  output logic                   residual_row_dst,
  output logic                   residual_col_dst,
  output logic                   residual_first_tile,
  output logic                   residual_last_tile
);

  localparam int WIDTH = 14;                        // 8 * original + 7, signed
  localparam int SPLIT = 7;                         // carry-select boundary
  localparam int HIGH  = WIDTH - SPLIT;

  function automatic logic [WIDTH-1:0] sum_of_three(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] carry_of_three(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
  endfunction

  // LANES
  // For w = 0 to 7, 8 - w is the 3-bit negation of w, so A*w + B*(8-w) is
  // the sum of three rows that each take A where w has a 1 and B where it
  // has a 0, weighted 1, 2 and 4, plus one more B. w = 8 turns every row
  // into A. The residual original - ((A*w + B*(8-w) + 4) >> 3) is then
  // (8*original + 3 - row0 - 2*row1 - 4*row2 - extra) >> 3. Each row enters
  // inverted, and the four ones that the negations need join the 3 in the
  // low bits of the original's term.
  logic [LANES*4-1:0]    low_bits;
  logic [LANES*HIGH-1:0] high_bits;
  logic [LANES*HIGH-1:0] high_carried_bits;
  logic [LANES-1:0]      low_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0]       sample;
    logic [9:0]       original [2];
    logic [9:0]       pred_a [2];
    logic [9:0]       pred_b [2];
    logic [9:0]       row [4];
    logic [9:0]       chosen_original;
    logic [WIDTH-1:0] original_term;
    logic [WIDTH-1:0] row_term [4];
    logic [WIDTH-1:0] first_sum;
    logic [WIDTH-1:0] first_carry;
    logic [WIDTH-1:0] second_sum;
    logic [WIDTH-1:0] second_carry;
    logic [WIDTH-1:0] third_sum;
    logic [WIDTH-1:0] third_carry;
    logic [SPLIT:0]   low;
    logic [HIGH:0]    high_carried;

    if (LANES == 4) begin : g_half
      assign sample = {blend_half, 2'(lane)};
    end else begin : g_full
      assign sample = 3'(lane);
    end

    assign original[0] = r_data_side0[10 * sample +: 10];
    assign original[1] = r_data_side1[10 * sample +: 10];
    assign pred_a[0] = r_data_side0[80 + 10 * sample +: 10];
    assign pred_a[1] = r_data_side1[80 + 10 * sample +: 10];
    assign pred_b[0] = r_data_side0[160 + 10 * sample +: 10];
    assign pred_b[1] = r_data_side1[160 + 10 * sample +: 10];

    // Source select per row
    for (genvar index = 0; index < 4; index++) begin : g_row
      logic [3:0] pick;

      assign pick = blend_source[lane][4 * index +: 4];
      assign row[index] = ({10{pick[0]}} & pred_b[0]) | ({10{pick[1]}} & pred_a[0]) | ({10{pick[2]}} & pred_b[1]) | ({10{pick[3]}} & pred_a[1]);
    end

    assign chosen_original = blend_side ? original[1] : original[0];

    assign row_term[0] = ~WIDTH'(row[0]);
    assign row_term[1] = ~(WIDTH'(row[1]) << 1);
    assign row_term[2] = ~(WIDTH'(row[2]) << 2);
    assign row_term[3] = ~WIDTH'(row[3]);
    assign original_term = {1'b0, chosen_original, 3'b111};

    // The original enters last, which leaves its side select the time of
    // two adder levels to fan out.
    assign first_sum = sum_of_three(row_term[0], row_term[1], row_term[2]);
    assign first_carry = carry_of_three(row_term[0], row_term[1], row_term[2]);
    assign second_sum = sum_of_three(first_sum, first_carry, row_term[3]);
    assign second_carry = carry_of_three(first_sum, first_carry, row_term[3]);
    assign third_sum = sum_of_three(second_sum, second_carry, original_term);
    assign third_carry = carry_of_three(second_sum, second_carry, original_term);

    // Carry-select add. Both upper halves and the low carry are registered
    // and the row pass makes the select, so this stage ends at two short
    // adders. The shift drops bits 2:0. The upper half with a carry in adds
    // a 1 below both operands, which keeps it a two-operand add.
    assign low = third_sum[SPLIT-1:0] + third_carry[SPLIT-1:0];
    assign low_bits[4 * lane +: 4] = low[SPLIT-1:3];
    assign low_carry[lane] = low[SPLIT];
    assign high_bits[HIGH * lane +: HIGH] = third_sum[WIDTH-1:SPLIT] + third_carry[WIDTH-1:SPLIT];
    assign high_carried = {third_sum[WIDTH-1:SPLIT], 1'b1} + {third_carry[WIDTH-1:SPLIT], 1'b1};
    assign high_carried_bits[HIGH * lane +: HIGH] = high_carried[HIGH:1];
  end

  // RESIDUAL BUNDLE
  logic reset;
  logic gated_clk;

  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= blend_valid;
    end
  end

  rtu_clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (blend_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    residual_half <= blend_half;
    residual_high <= high_bits;
    residual_high_carried <= high_carried_bits;
    residual_carry <= low_carry;
    residual_tag <= blend_tag;
    residual_row <= blend_row;
    residual_phase <= blend_phase;
    residual_row_dst <= blend_row_dst;
    residual_col_dst <= blend_col_dst;
    residual_first_tile <= blend_first_tile;
    residual_last_tile <= blend_last_tile;
  end

  // LOW BIT COPIES
  // The low residual bits start the longest paths of the row pass, so they
  // are held twice, once for its multiples and once for its terms. Each copy
  // has its own clock gate, because synthesis merges flops that share both
  // their data and their clock.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                  copy_clk;
    logic [LANES-1:0][3:0] low;

    rtu_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (blend_valid),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      low <= low_bits;
    end

    assign residual_low[copy] = low;
  end

endmodule
