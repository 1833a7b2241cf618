// Forward column transform of one transposed column, giving its absolute coefficients as carry-save sums of four.
module rtu_col_pass #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // COLUMN BUNDLE
  input  logic [7:0][15:0]         column_data,
  input  logic                     column_valid,
  input  logic                     column_half,
  input  logic [2:0]               column_index,
  input  logic                     column_dst,
  input  logic                     column_first_tile,
  input  logic                     column_last_tile,
  input  logic [6:0]               column_tag,

  // COEFFICIENT BUNDLE
  output logic                     coef_valid,
  output logic [LANES/2-1:0][17:0] coef_partial,
  output logic [3:0]               coef_first,
  output logic                     coef_last,
  output logic [6:0]               coef_tag
);

  localparam int HALVES  = 8 / LANES;
  localparam int OPTIONS = 2 * HALVES;              // kernel, and half of the coefficients
  localparam int WIDTH   = 25;                      // column sum with rounding
  localparam int TERMS   = 2 * 8 + 1;
  localparam int LOW     = 9;                       // bits below the rounded result
  localparam int SPLIT   = 14;                      // low part of the final adds

  // KERNELS
  // ITU-T H.266, clause 8.7.4.5: transMatrix of DCT-II and of DST-VII for
  // nTbS = 8. Each row is one basis function, so the forward transform is M x.
  // The tables are packed and returned by functions because Icarus takes no
  // array parameter. A pattern fills a descending range from the top, so row
  // and column 0 sit at index 7.
  function automatic logic [7:0][7:0][7:0] dct_matrix();
    return '{
      '{ 64,  64,  64,  64,  64,  64,  64,  64},
      '{ 89,  75,  50,  18, -18, -50, -75, -89},
      '{ 83,  36, -36, -83, -83, -36,  36,  83},
      '{ 75, -18, -89, -50,  50,  89,  18, -75},
      '{ 64, -64, -64,  64,  64, -64, -64,  64},
      '{ 50, -89,  18,  75, -75, -18,  89, -50},
      '{ 36, -83,  83, -36, -36,  83, -83,  36},
      '{ 18, -50,  75, -89,  89, -75,  50, -18}
    };
  endfunction

  function automatic logic [7:0][7:0][7:0] dst_matrix();
    return '{
      '{ 17,  32,  46,  60,  71,  78,  85,  86},
      '{ 46,  78,  86,  71,  32, -17, -60, -85},
      '{ 71,  85,  32, -46, -86, -60,  17,  78},
      '{ 85,  46, -60, -78,  17,  86,  32, -71},
      '{ 86, -17, -85,  32,  78, -46, -71,  60},
      '{ 78, -71, -17,  85, -60, -32,  86, -46},
      '{ 60, -86,  71, -17, -46,  85, -78,  32},
      '{ 32, -60,  78, -86,  85, -71,  46, -17}
    };
  endfunction

  // SPLIT OF EACH MAGNITUDE
  // Every magnitude is one or two shifted multiples of the value by 1, 9, 15
  // or 17. Fields: multiple, shift and sign of each part, with multiple -1
  // for no part.
  function automatic logic [5:0][7:0] split(input int magnitude);
    case (magnitude)
      64: return '{0, 6,  1, -1, 0,  1};
      32: return '{0, 5,  1, -1, 0,  1};
      17: return '{3, 0,  1, -1, 0,  1};
      18: return '{1, 1,  1, -1, 0,  1};
      36: return '{1, 2,  1, -1, 0,  1};
      60: return '{2, 2,  1, -1, 0,  1};
      89: return '{1, 3,  1,  3, 0,  1};
      75: return '{2, 2,  1,  2, 0,  1};
      50: return '{0, 5,  1,  1, 1,  1};
      83: return '{3, 2,  1,  2, 0,  1};
      46: return '{0, 6,  1,  1, 1, -1};
      71: return '{1, 3,  1,  0, 0, -1};
      78: return '{2, 2,  1,  1, 1,  1};
      85: return '{3, 2,  1,  3, 0,  1};
      default: return '{3, 2,  1,  1, 1,  1};  // 86
    endcase
  endfunction

  // Icarus indexes one packed dimension at a time in a constant function, so
  // the row is taken out before the column.
  function automatic int coefficient(input int option, input int row, input int column);
    logic [7:0][7:0][7:0] matrix;
    logic [7:0][7:0]      basis;
    matrix = option[0] ? dst_matrix() : dct_matrix();
    basis = matrix[7 - row];
    return int'(signed'(basis[7 - column]));
  endfunction

  // One field of one part (0 multiple, 1 shift, 2 sign), the coefficient sign
  // folded into the part sign.
  function automatic int part_field(input int value, input int part, input int field);
    logic [5:0][7:0] entry;
    int              result;
    entry = split((value < 0) ? -value : value);
    result = int'(signed'(entry[5 - 3 * part - field]));
    if (field == 2 && value < 0) begin
      result = -result;
    end
    return result;
  endfunction

  // Signed width of the value and of its multiples by 9, 15 and 17
  function automatic int base_width(input int source);
    return (source == 0) ? 16 : (source == 3) ? 21 : 20;
  endfunction

  // Width of one term slot, the widest of its options, so that every option
  // of a slot has its sign at the same place.
  function automatic int slot_width(input int lane, input int column, input int part);
    int widest;
    int value;
    widest = 0;
    for (int index = 0; index < OPTIONS; index++) begin
      value = coefficient(index, lane + LANES * (index / 2), column);
      if (part_field(value, part, 0) >= 0 && base_width(part_field(value, part, 0)) + part_field(value, part, 1) > widest) begin
        widest = base_width(part_field(value, part, 0)) + part_field(value, part, 1);
      end
    end
    return widest;
  endfunction

  // Constant of one lane. Inverted parts stand for their negation less one,
  // so each adds one. Each term enters the tree with its sign bit inverted,
  // which adds 2^(w-1) to a term of w bits and spares its sign extension, so
  // those amounts are taken off here. The rounding offset of 256 is included.
  function automatic int correction(input int option, input int lane);
    int total;
    int value;
    total = 256;
    for (int column = 0; column < 8; column++) begin
      value = coefficient(option, lane + LANES * (option / 2), column);
      for (int part = 0; part < 2; part++) begin
        if (part_field(value, part, 0) >= 0 && part_field(value, part, 2) < 0) begin
          total = total + 1;
        end
        if (slot_width(lane, column, part) > 0) begin
          total = total - (1 << (slot_width(lane, column, part) - 1));
        end
      end
    end
    return total;
  endfunction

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

  function automatic int count_at(input int level);
    int count;
    count = TERMS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (count_at(level) > 2) begin
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // LOCAL RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

  // STAGE 1: MULTIPLES OF THE COLUMN
  // The transpose read and these three adders fill one stage. A register
  // here rather than after the products keeps the read out of the stage
  // that holds the tree.
  logic                            first_clock;
  logic                            first_valid;
  logic                            first_half;
  logic                            first_dst;
  logic                            first_first;
  logic                            first_last;
  logic [6:0]                      first_tag;

  // The stage registers of this pass are packed because Icarus cannot copy
  // an unpacked array in a process. A packed element is unsigned, so every
  // read of a multiple is sign extended through signed'.
  logic [7:0][15:0]                times_1;
  logic [7:0][19:0]                times_9;
  logic [7:0][19:0]                times_15;
  logic [7:0][20:0]                times_17;
  logic [7:0][15:0]                next_times_1;
  logic [7:0][19:0]                next_times_9;
  logic [7:0][19:0]                next_times_15;
  logic [7:0][20:0]                next_times_17;

  // The multiples by 9, 15 and 17 are shifted sums of the value, added with
  // Kogge-Stone carries. Every level of the carries is a kept net, because
  // the mapper otherwise trades the levels for a ripple of majority cells,
  // which it judges fast enough without the transpose read in front.
  for (genvar column = 0; column < 8; column++) begin : inputs
    logic signed [20:0] value;
    logic [2:0][20:0]   shifted;
    logic [2:0][20:0]   unshifted;
    logic [2:0]         carry_in;
    logic [2:0][20:0]   multiple;

    assign next_times_1[column] = signed'(column_data[column]);
    assign value = 21'(signed'(next_times_1[column]));
    assign shifted = {value <<< 4, value <<< 4, value <<< 3};
    assign unshifted = {value, ~value, value};
    assign carry_in = 3'b010;

    for (genvar index = 0; index < 3; index++) begin : adders
      logic [20:0]                 propagate;
      (* keep *) logic [5:0][20:0] span_generate;
      (* keep *) logic [5:0][20:0] span_propagate;

      assign propagate = shifted[index] ^ unshifted[index];
      assign span_generate[0] = (shifted[index] & unshifted[index]) | 21'(propagate[0] & carry_in[index]);
      assign span_propagate[0] = propagate;

      for (genvar level = 0; level < 5; level++) begin : levels
        assign span_generate[level + 1] = span_generate[level] | (span_propagate[level] & (span_generate[level] << (1 << level)));
        assign span_propagate[level + 1] = span_propagate[level] & ~(~span_propagate[level] << (1 << level));
      end

      assign multiple[index] = propagate ^ {span_generate[5][19:0], carry_in[index]};
    end

    assign next_times_9[column] = multiple[0][19:0];
    assign next_times_15[column] = multiple[1][19:0];
    assign next_times_17[column] = multiple[2];
  end

  rtu_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (column_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= column_valid;
    end
  end

  always_ff @(posedge first_clock) begin
    times_1 <= next_times_1;
    times_9 <= next_times_9;
    times_15 <= next_times_15;
    times_17 <= next_times_17;
    first_half <= column_half;
    first_dst <= column_dst;
    first_first <= column_first_tile & (column_index == 3'd0) & (column_half == 1'b0);
    first_last <= column_last_tile & (column_index == 3'd7) & (column_half == 1'(HALVES - 1));
    first_tag <= column_tag;
  end

  // STAGE 2: TERMS AND COMPRESSION
  // Each part of a product is its own tree term. The tree stops two levels
  // short, and its four vectors cross the register whole, so that the last
  // levels and the final adds share the next stage.
  logic signed [20:0]                 base [8][4];
  logic [$clog2(OPTIONS)-1:0]         select;
  logic [LANES-1:0][3:0][WIDTH-1:0]   next_vectors;

  for (genvar column = 0; column < 8; column++) begin : bases
    assign base[column][0] = 21'(signed'(times_1[column]));
    assign base[column][1] = 21'(signed'(times_9[column]));
    assign base[column][2] = 21'(signed'(times_15[column]));
    assign base[column][3] = signed'(times_17[column]);
  end

  if (HALVES > 1) begin : select_half
    assign select = {first_half, first_dst};
  end else begin : select_kernel
    assign select = first_dst;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [WIDTH-1:0] term [TERMS];
    logic [WIDTH-1:0] constant [OPTIONS];
    logic [WIDTH-1:0] vector [LEVELS-1][TERMS];

    // Parts by kernel and sign
    for (genvar column = 0; column < 8; column++) begin : columns
      for (genvar part = 0; part < 2; part++) begin : parts
        localparam int SLOT = slot_width(lane, column, part);

        if (SLOT == 0) begin : empty
          assign term[2 * column + part] = '0;
        end else begin : filled
          logic [SLOT-1:0] choice [OPTIONS];
          logic [SLOT-1:0] chosen;

          for (genvar index = 0; index < OPTIONS; index++) begin : options
            localparam int VALUE = coefficient(index, lane + LANES * (index / 2), column);
            localparam int SOURCE = part_field(VALUE, part, 0);
            localparam int SHIFT = part_field(VALUE, part, 1);

            if (SOURCE < 0) begin : none
              assign choice[index] = '0;
            end else if (part_field(VALUE, part, 2) < 0) begin : negative
              assign choice[index] = ~(SLOT'(base[column][SOURCE]) << SHIFT);
            end else begin : positive
              assign choice[index] = SLOT'(base[column][SOURCE]) << SHIFT;
            end
          end

          assign chosen = choice[select];
          assign term[2 * column + part] = WIDTH'({~chosen[SLOT-1], chosen[SLOT-2:0]});
        end
      end
    end

    for (genvar index = 0; index < OPTIONS; index++) begin : constants
      localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(correction(index, lane));

      assign constant[index] = CONSTANT;
    end

    assign term[TERMS - 1] = constant[select];

    // Carry-save tree
    for (genvar index = 0; index < TERMS; index++) begin : terms
      assign vector[0][index] = term[index];
    end

    for (genvar level = 0; level < LEVELS - 2; level++) begin : levels
      localparam int COUNT = count_at(level);
      localparam int GROUPS = COUNT / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : groups
        assign vector[level + 1][2 * group] = sum_of_three(vector[level][3 * group], vector[level][3 * group + 1], vector[level][3 * group + 2]);
        assign vector[level + 1][2 * group + 1] = carry_of_three(vector[level][3 * group], vector[level][3 * group + 1], vector[level][3 * group + 2]);
      end

      for (genvar index = 3 * GROUPS; index < COUNT; index++) begin : passes
        assign vector[level + 1][index - GROUPS] = vector[level][index];
      end

      for (genvar index = COUNT - GROUPS; index < TERMS; index++) begin : unused
        assign vector[level + 1][index] = '0;
      end
    end

    for (genvar index = 0; index < 4; index++) begin : outputs
      assign next_vectors[lane][index] = vector[LEVELS-2][index];
    end
  end

  logic                             second_clock;
  logic                             second_valid;
  logic                             second_first;
  logic                             second_last;
  logic [6:0]                       second_tag;
  logic [LANES-1:0][3:0][WIDTH-1:0] second_vectors;

  rtu_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (first_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge second_clock) begin
    second_vectors <= next_vectors;
    second_first <= first_first;
    second_last <= first_last;
    second_tag <= first_tag;
  end

  // STAGE 3: LAST LEVELS AND LOW PART OF THE FINAL ADDS
  // The row pass never gives more than 32752, so every column sum with its
  // rounding offset fits 25 bits and the rounded value fits 16 bits signed.
  // The negated value has its own adder beside the sum, so that no increment
  // follows the add: -((s + c) >> 9) equals (~s + ~c + 513) >> 9. Both adds
  // are split at bit 14, and the low part of the negated sum can carry 2.
  // The sign of the rounded sum is formed here for either low carry, so
  // that the next stage selects it rather than waiting for its upper add.
  localparam int HIGH = WIDTH - SPLIT;

  logic [LANES-1:0][SPLIT-LOW-1:0] next_rounded_low;
  logic [LANES-1:0]                next_rounded_carry;
  logic [LANES-1:0]                next_sign_without_carry;
  logic [LANES-1:0]                next_sign_with_carry;
  logic [LANES-1:0][SPLIT-LOW-1:0] next_negated_low;
  logic [LANES-1:0][1:0]           next_negated_carry;

  logic [LANES-1:0][WIDTH-1:0]     tree_sum;
  logic [LANES-1:0][WIDTH-1:0]     tree_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : low_parts
    logic [WIDTH-1:0] partial_sum;
    logic [WIDTH-1:0] partial_carry;
    logic [SPLIT-1:0] sum_inverted;
    logic [SPLIT-1:0] carry_inverted;
    logic [1:0][15:0] first_operand;
    logic [1:0][15:0] second_operand;
    logic [1:0][15:0] total;
    logic [SPLIT:0]   rounded;
    logic [SPLIT+1:0] negated;
    logic [HIGH-1:0]  high_sum;
    logic [HIGH-1:0]  high_carry;
    logic [HIGH-1:0]  high_below_sign;
    logic             high_propagate;
    logic             sign_propagate;

    assign partial_sum = sum_of_three(second_vectors[lane][0], second_vectors[lane][1], second_vectors[lane][2]);
    assign partial_carry = carry_of_three(second_vectors[lane][0], second_vectors[lane][1], second_vectors[lane][2]);
    assign tree_sum[lane] = sum_of_three(partial_sum, partial_carry, second_vectors[lane][3]);
    assign tree_carry[lane] = carry_of_three(partial_sum, partial_carry, second_vectors[lane][3]);
    assign sum_inverted = ~tree_sum[lane][SPLIT-1:0];
    assign carry_inverted = ~tree_carry[lane][SPLIT-1:0];
    assign first_operand = {16'(sum_of_three(WIDTH'(sum_inverted), WIDTH'(carry_inverted), WIDTH'(513))), 16'(tree_sum[lane][SPLIT-1:0])};
    assign second_operand = {16'(carry_of_three(WIDTH'(sum_inverted), WIDTH'(carry_inverted), WIDTH'(513))), 16'(tree_carry[lane][SPLIT-1:0])};

    // Kogge-Stone carries, kept level by level as in the first stage
    for (genvar index = 0; index < 2; index++) begin : adders
      logic [15:0]                 propagate;
      (* keep *) logic [4:0][15:0] span_generate;
      (* keep *) logic [4:0][15:0] span_propagate;

      assign propagate = first_operand[index] ^ second_operand[index];
      assign span_generate[0] = first_operand[index] & second_operand[index];
      assign span_propagate[0] = propagate;

      for (genvar level = 0; level < 4; level++) begin : levels
        assign span_generate[level + 1] = span_generate[level] | (span_propagate[level] & (span_generate[level] << (1 << level)));
        assign span_propagate[level + 1] = span_propagate[level] & ~(~span_propagate[level] << (1 << level));
      end

      assign total[index] = propagate ^ {span_generate[4][14:0], 1'b0};
    end

    assign rounded = total[0][SPLIT:0];
    assign negated = total[1][SPLIT+1:0];
    assign next_rounded_low[lane] = rounded[SPLIT-1:LOW];
    assign next_rounded_carry[lane] = rounded[SPLIT];
    assign next_negated_low[lane] = negated[SPLIT-1:LOW];
    assign next_negated_carry[lane] = negated[SPLIT+1:SPLIT];

    // Sign of the rounded sum
    assign high_sum = tree_sum[lane][WIDTH-1:SPLIT];
    assign high_carry = tree_carry[lane][WIDTH-1:SPLIT];
    assign high_below_sign = HIGH'(high_sum[HIGH-2:0]) + HIGH'(high_carry[HIGH-2:0]);
    assign high_propagate = &(high_sum[HIGH-2:0] ^ high_carry[HIGH-2:0]);
    assign sign_propagate = high_sum[HIGH-1] ^ high_carry[HIGH-1];
    assign next_sign_without_carry[lane] = sign_propagate ^ high_below_sign[HIGH-1];
    assign next_sign_with_carry[lane] = sign_propagate ^ (high_below_sign[HIGH-1] | high_propagate);
  end

  logic                            third_clock;
  logic                            third_valid;
  logic                            third_first;
  logic                            third_last;
  logic [6:0]                      third_tag;
  logic [LANES-1:0][HIGH-1:0]      third_sum;
  logic [LANES-1:0][HIGH-1:0]      third_carry;
  logic [LANES-1:0][SPLIT-LOW-1:0] third_rounded_low;
  logic [LANES-1:0]                third_rounded_carry;
  logic [LANES-1:0]                third_sign_without_carry;
  logic [LANES-1:0]                third_sign_with_carry;
  logic [LANES-1:0][SPLIT-LOW-1:0] third_negated_low;
  logic [LANES-1:0][1:0]           third_negated_carry;

  rtu_clock_gate u_third_gate (
    .clk       (clk),
    .enable    (second_valid),
    .scan_en   (scan_en),
    .gated_clk (third_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= second_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : high_parts
    always_ff @(posedge third_clock) begin
      third_sum[lane] <= tree_sum[lane][WIDTH-1:SPLIT];
      third_carry[lane] <= tree_carry[lane][WIDTH-1:SPLIT];
    end
  end

  always_ff @(posedge third_clock) begin
    third_rounded_low <= next_rounded_low;
    third_rounded_carry <= next_rounded_carry;
    third_sign_without_carry <= next_sign_without_carry;
    third_sign_with_carry <= next_sign_with_carry;
    third_negated_low <= next_negated_low;
    third_negated_carry <= next_negated_carry;
    third_first <= second_first;
    third_last <= second_last;
    third_tag <= second_tag;
  end

  // STAGE 4: HIGH PART, ABSOLUTE VALUE AND FIRST LEVEL OF THE SUM
  // The negated sum takes a carry of up to 2 from its low part, so its
  // operands pass one 3:2 level before the add.
  logic [LANES-1:0][15:0] next_abs;

  for (genvar lane = 0; lane < LANES; lane++) begin : results
    logic                sign;
    logic [WIDTH-1:0]    sum_inverted;
    logic [WIDTH-1:0]    carry_inverted;
    logic [WIDTH-1:0]    negated_carry;
    logic [WIDTH-1:0]    negated_partial_sum;
    logic [WIDTH-1:0]    negated_partial_carry;
    logic [1:0][20:0]    first_operand;
    logic [1:0][20:0]    second_operand;
    logic [1:0]          carry_in;
    logic [1:0][20:0]    total;
    logic [HIGH-1:0]     rounded;
    logic [HIGH-1:0]     negated;

    assign sign = third_rounded_carry[lane] ? third_sign_with_carry[lane] : third_sign_without_carry[lane];
    assign sum_inverted = WIDTH'(~third_sum[lane]);
    assign carry_inverted = WIDTH'(~third_carry[lane]);
    assign negated_carry = WIDTH'(third_negated_carry[lane]);
    assign negated_partial_sum = sum_of_three(sum_inverted, carry_inverted, negated_carry);
    assign negated_partial_carry = carry_of_three(sum_inverted, carry_inverted, negated_carry);
    assign first_operand = {21'(negated_partial_sum[HIGH-1:0]), 21'(third_sum[lane])};
    assign second_operand = {21'(negated_partial_carry[HIGH-1:0]), 21'(third_carry[lane])};
    assign carry_in = {1'b0, third_rounded_carry[lane]};

    // Kogge-Stone carries, kept level by level as in the first stage
    for (genvar index = 0; index < 2; index++) begin : adders
      logic [20:0]                 propagate;
      (* keep *) logic [5:0][20:0] span_generate;
      (* keep *) logic [5:0][20:0] span_propagate;

      assign propagate = first_operand[index] ^ second_operand[index];
      assign span_generate[0] = (first_operand[index] & second_operand[index]) | 21'(propagate[0] & carry_in[index]);
      assign span_propagate[0] = propagate;

      for (genvar level = 0; level < 5; level++) begin : levels
        assign span_generate[level + 1] = span_generate[level] | (span_propagate[level] & (span_generate[level] << (1 << level)));
        assign span_propagate[level + 1] = span_propagate[level] & ~(~span_propagate[level] << (1 << level));
      end

      assign total[index] = propagate ^ {span_generate[5][19:0], carry_in[index]};
    end

    assign rounded = total[0][HIGH-1:0];
    assign negated = total[1][HIGH-1:0];
    assign next_abs[lane] = sign ? {negated, third_negated_low[lane]} : {rounded, third_rounded_low[lane]};
  end

  // Each group of four absolute values leaves as a sum and a carry vector.
  // The carry out of each bit depends only on the first three inputs, so no
  // carry ripples along the vectors, and nothing is lost at the top bit,
  // because four values stay below 2^18.
  function automatic logic [1:0][17:0] compress(
    input logic [17:0] a,
    input logic [17:0] b,
    input logic [17:0] c,
    input logic [17:0] d
  );
    logic [17:0] parity;
    logic [17:0] carry_out;
    logic [17:0] carry_in;
    logic [17:0] carry;

    parity = a ^ b ^ c ^ d;
    carry_out = (a & b) | (a & c) | (b & c);
    carry_in = {carry_out[16:0], 1'b0};
    carry = (parity & carry_in) | (~parity & d);
    return {{carry[16:0], 1'b0}, parity ^ carry_in};
  endfunction

  logic [LANES/2-1:0][17:0] next_partial;

  for (genvar group = 0; group < LANES / 4; group++) begin : groups
    assign {next_partial[2 * group + 1], next_partial[2 * group]} = compress(18'(next_abs[4 * group]), 18'(next_abs[4 * group + 1]), 18'(next_abs[4 * group + 2]), 18'(next_abs[4 * group + 3]));
  end

  // The library's flops give only an inverted output, so a register that
  // another module reads keeps an inverter behind it, which synthesis cannot
  // merge into the reader's gates. The vectors are held inverted, so that
  // the inverter moves in front of the register and out of the cost stage.
  logic [LANES/2-1:0][17:0] coef_partial_inverted;
  logic                     coef_clock;

  assign coef_partial = ~coef_partial_inverted;

  rtu_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (third_valid),
    .scan_en   (scan_en),
    .gated_clk (coef_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= third_valid;
    end
  end

  // Copies of the first flag, one for each quarter of the accumulator that
  // it clears, kept apart in synthesis.
  for (genvar copy = 0; copy < 4; copy++) begin : first_copies
    (* keep *)
    always_ff @(posedge coef_clock) begin
      coef_first[copy] <= third_first;
    end
  end

  always_ff @(posedge coef_clock) begin
    coef_partial_inverted <= ~next_partial;
    coef_last <= third_last;
    coef_tag <= third_tag;
  end

endmodule
