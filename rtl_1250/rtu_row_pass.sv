// Forward row transform of one tile row, with the kernel chosen per tile.
module rtu_row_pass #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // RESIDUAL BUNDLE
  input  logic                   residual_valid,
  input  logic                   residual_half,
  input  logic [1:0][LANES-1:0][3:0] residual_low,     // copy 0 to the multiples, copy 1 to the terms
  input  logic [LANES-1:0][6:0]  residual_high,
  input  logic [LANES-1:0][6:0]  residual_high_carried,
  input  logic [LANES-1:0]       residual_carry,
  input  logic [6:0]             residual_tag,
  input  logic [2:0]             residual_row,
  input  logic                   residual_phase,
  input  logic                   residual_row_dst,
  input  logic                   residual_col_dst,
  input  logic                   residual_first_tile,
  input  logic                   residual_last_tile,

  // ROW BUNDLE
  output logic                   row_valid,
  output logic [7:0][15:0]       row_data,
  output logic [2:0]             row_index,
  output logic                   row_phase,
  output logic                   row_col_dst,
  output logic                   row_first_tile,
  output logic                   row_last_tile,
  output logic [6:0]             row_tag
);

  localparam int HALVES   = 8 / LANES;
  localparam int OPTIONS  = 2 * HALVES;             // kernel, and half of the row
  localparam int MULTIPLE = 16;                     // 11-bit sample times at most 17
  localparam int WIDTH    = 20;                     // row sum with rounding
  localparam int VECTORS  = 8;                      // carry-save vectors after the first stage
  localparam int DROPPED  = 4;                      // low bits that the round shift drops
  localparam int RESOLVED = 9;                      // low bits added in the second stage
  localparam int UPPER    = WIDTH - RESOLVED;
  localparam int BLOCK    = 6;                      // carry-select block of the multiples
  localparam int FEEDBACK = (HALVES > 1) ? VECTORS : 0;
  localparam int TERMS    = 2 * LANES + 1 + FEEDBACK;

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
  // Every magnitude is one or two shifted multiples of the sample by 1, 9, 15
  // or 17. Each part goes into the tree as its own term, so the products need
  // no adder beyond the three multiples. Fields: multiple, shift and sign
  // of each part (multiple -1: no part).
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

  // Signed width of the sample and of its multiples by 9, 15 and 17
  function automatic int base_width(input int source);
    return (source == 0) ? 11 : (source == 3) ? 16 : 15;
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

  // Width of one term slot, the widest of its options, so that every option
  // of a slot has its sign at the same place.
  function automatic int slot_width(input int row, input int lane, input int part);
    int widest;
    int value;
    widest = 0;
    for (int index = 0; index < OPTIONS; index++) begin
      value = coefficient(index, row, lane + LANES * (index / 2));
      if (part_field(value, part, 0) >= 0 && base_width(part_field(value, part, 0)) + part_field(value, part, 1) > widest) begin
        widest = base_width(part_field(value, part, 0)) + part_field(value, part, 1);
      end
    end
    return widest;
  endfunction

  // Constant of one row. Inverted parts stand for their negation less one,
  // so each adds one. Each term enters the tree with its sign bit inverted,
  // which adds 2^(w-1) to a term of w bits and spares its sign extension, so
  // those amounts are taken off here. The rounding offset of 8 is included.
  function automatic int correction(input int kernel, input int row);
    int total;
    int value;
    total = 8;
    for (int column = 0; column < 8; column++) begin
      value = coefficient(kernel, row, column);
      for (int part = 0; part < 2; part++) begin
        if (part_field(value, part, 0) >= 0 && part_field(value, part, 2) < 0) begin
          total = total + 1;
        end
        if (slot_width(row, column % LANES, part) > 0) begin
          total = total - (1 << (slot_width(row, column % LANES, part) - 1));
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

  function automatic int count_at(input int terms, input int level);
    int count;
    count = terms;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int terms, input int vectors);
    int level;
    int count;
    level = 0;
    count = terms;
    while (count > vectors) begin
      count = count - count / 3;
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count(TERMS, VECTORS);
  localparam int MERGE_LEVELS = level_count(VECTORS, 2);

  // LOCAL RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

  // STAGE 1: MULTIPLES, TERMS AND COMPRESSION TO EIGHT VECTORS
  // The constant enters with the first half of a row and the feedback with
  // the second, so each row takes its constant exactly once.
  logic signed [MULTIPLE-1:0] multiple [LANES][4];
  logic [$clog2(OPTIONS)-1:0] select;
  logic [WIDTH-1:0]           term [8][TERMS];

  // The stage vectors are packed because Icarus cannot copy an unpacked
  // array in a process.
  logic [7:0][VECTORS-1:0][WIDTH-1:0] next_vector;
  logic [7:0][VECTORS-1:0][WIDTH-1:0] partial;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [6:0]                 high;
    logic signed [MULTIPLE-1:0] sample;

    // End of the blend's carry-select add
    assign high = residual_carry[lane] ? residual_high_carried[lane] : residual_high[lane];

    assign sample = MULTIPLE'(signed'({high, residual_low[0][lane]}));
    assign multiple[lane][0] = MULTIPLE'(signed'({high, residual_low[1][lane]}));

    // Multiples by 9, 15 and 17 in carry-select blocks. Every block above
    // the first is added for either carry in. The block sums and carries are
    // kept, although ABC still maps the logic behind them from the operands
    // and may rebuild part of a ripple. A carry in is the 1 of the negation
    // in 16x - x.
    for (genvar index = 1; index < 4; index++) begin : products
      localparam int BLOCKS = (MULTIPLE + BLOCK - 1) / BLOCK;

      logic [MULTIPLE-1:0]            augend;
      logic [MULTIPLE-1:0]            addend;
      logic                           carry_in;
      logic [MULTIPLE-1:0]            half_sum;
      logic [MULTIPLE-1:0]            half_carry;
      logic [MULTIPLE-1:0]            plain_in;
      logic [MULTIPLE-1:0]            plain_out;
      logic [MULTIPLE-1:0]            carried_in;
      logic [MULTIPLE-1:0]            carried_out;
      (* keep *) logic [MULTIPLE-1:0] plain;
      (* keep *) logic [MULTIPLE-1:0] carried;
      (* keep *) logic [BLOCKS-1:0]   block_carry;

      if (index == 1) begin : nine
        assign augend = sample <<< 3;
        assign addend = sample;
        assign carry_in = 1'b0;
      end else if (index == 2) begin : fifteen
        assign augend = sample <<< 4;
        assign addend = ~sample;
        assign carry_in = 1'b1;
      end else begin : seventeen
        assign augend = sample <<< 4;
        assign addend = sample;
        assign carry_in = 1'b0;
      end

      assign half_sum = augend ^ addend;
      assign half_carry = augend & addend;

      for (genvar position = 0; position < MULTIPLE; position++) begin : bits
        if (position == 0) begin : first
          assign plain_in[position] = carry_in;
          assign carried_in[position] = 1'b1;
        end else if (position % BLOCK == 0) begin : start
          assign plain_in[position] = 1'b0;
          assign carried_in[position] = 1'b1;
        end else begin : chain
          assign plain_in[position] = plain_out[position - 1];
          assign carried_in[position] = carried_out[position - 1];
        end

        assign plain_out[position] = half_carry[position] | (half_sum[position] & plain_in[position]);
        assign carried_out[position] = half_carry[position] | (half_sum[position] & carried_in[position]);
        assign plain[position] = half_sum[position] ^ plain_in[position];

        if (position < BLOCK) begin : lowest
          assign carried[position] = 1'b0;
          assign multiple[lane][index][position] = plain[position];
        end else begin : upper
          assign carried[position] = half_sum[position] ^ carried_in[position];
          assign multiple[lane][index][position] = block_carry[position / BLOCK] ? carried[position] : plain[position];
        end
      end

      // Carry into each block
      assign block_carry[0] = carry_in;
      assign block_carry[1] = plain_out[BLOCK - 1];

      for (genvar block = 2; block < BLOCKS; block++) begin : blocks
        assign block_carry[block] = block_carry[block - 1] ? carried_out[BLOCK * block - 1] : plain_out[BLOCK * block - 1];
      end
    end
  end

  if (HALVES > 1) begin : select_half
    assign select = {residual_half, residual_row_dst};
  end else begin : select_kernel
    assign select = residual_row_dst;
  end

  for (genvar row = 0; row < 8; row++) begin : rows
    logic [WIDTH-1:0] vector [LEVELS+1][TERMS];

    // Parts by kernel and sign
    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
      for (genvar part = 0; part < 2; part++) begin : parts
        localparam int SLOT = slot_width(row, lane, part);

        if (SLOT == 0) begin : empty
          assign term[row][2 * lane + part] = '0;
        end else begin : filled
          logic [SLOT-1:0] choice [OPTIONS];
          logic [SLOT-1:0] chosen;

          for (genvar index = 0; index < OPTIONS; index++) begin : options
            localparam int VALUE = coefficient(index, row, lane + LANES * (index / 2));
            localparam int SOURCE = part_field(VALUE, part, 0);
            localparam int SHIFT = part_field(VALUE, part, 1);

            if (SOURCE < 0) begin : none
              assign choice[index] = '0;
            end else if (part_field(VALUE, part, 2) < 0) begin : negative
              assign choice[index] = ~(SLOT'(multiple[lane][SOURCE]) << SHIFT);
            end else begin : positive
              assign choice[index] = SLOT'(multiple[lane][SOURCE]) << SHIFT;
            end
          end

          assign chosen = choice[select];
          assign term[row][2 * lane + part] = WIDTH'({~chosen[SLOT-1], chosen[SLOT-2:0]});
        end
      end
    end

    localparam logic [WIDTH-1:0] CONSTANT_DCT = WIDTH'(correction(0, row));
    localparam logic [WIDTH-1:0] CONSTANT_DST = WIDTH'(correction(1, row));

    logic [WIDTH-1:0] constant;

    assign constant = residual_row_dst ? CONSTANT_DST : CONSTANT_DCT;

    if (FEEDBACK > 0) begin : feedback
      assign term[row][2 * LANES] = residual_half ? '0 : constant;

      for (genvar index = 0; index < VECTORS; index++) begin : vectors
        assign term[row][2 * LANES + 1 + index] = residual_half ? partial[row][index] : '0;
      end
    end else begin : single
      assign term[row][2 * LANES] = constant;
    end

    // Carry-save tree
    for (genvar index = 0; index < TERMS; index++) begin : terms
      assign vector[0][index] = term[row][index];
    end

    for (genvar level = 0; level < LEVELS; level++) begin : levels
      localparam int COUNT = count_at(TERMS, level);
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

    for (genvar index = 0; index < VECTORS; index++) begin : outputs
      assign next_vector[row][index] = vector[LEVELS][index];
    end
  end

  logic stage_clock;

  rtu_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (residual_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  logic       stage_valid;
  logic       stage_half;
  logic [2:0] stage_row;
  logic       stage_phase;
  logic       stage_col_dst;
  logic       stage_first_tile;
  logic       stage_last_tile;
  logic [6:0] stage_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= residual_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    partial <= next_vector;
    stage_half <= residual_half;
    stage_row <= residual_row;
    stage_phase <= residual_phase;
    stage_col_dst <= residual_col_dst;
    stage_first_tile <= residual_first_tile;
    stage_last_tile <= residual_last_tile;
    stage_tag <= residual_tag;
  end

  // STAGE 2: COMPRESSION TO TWO VECTORS AND LOW BITS OF THE SUM
  // The low nine bits of the row sum are added here. The round shift drops
  // four of them, five go out as they are, and the carry goes on.
  logic [7:0][UPPER-1:0]            next_upper_sum;
  logic [7:0][UPPER-1:0]            next_upper_carry;
  logic [7:0][RESOLVED-DROPPED-1:0] next_lower;
  logic [7:0]                       next_lower_carry;
  logic [7:0][UPPER-1:0]            upper_sum;
  logic [7:0][UPPER-1:0]            upper_carry;
  logic [7:0][RESOLVED-DROPPED-1:0] lower;
  logic [7:0]                       lower_carry;

  for (genvar row = 0; row < 8; row++) begin : merges
    logic [WIDTH-1:0] vector [MERGE_LEVELS+1][VECTORS];
    logic [RESOLVED:0] resolved;

    for (genvar index = 0; index < VECTORS; index++) begin : inputs
      assign vector[0][index] = partial[row][index];
    end

    for (genvar level = 0; level < MERGE_LEVELS; level++) begin : levels
      localparam int COUNT = count_at(VECTORS, level);
      localparam int GROUPS = COUNT / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : groups
        assign vector[level + 1][2 * group] = sum_of_three(vector[level][3 * group], vector[level][3 * group + 1], vector[level][3 * group + 2]);
        assign vector[level + 1][2 * group + 1] = carry_of_three(vector[level][3 * group], vector[level][3 * group + 1], vector[level][3 * group + 2]);
      end

      for (genvar index = 3 * GROUPS; index < COUNT; index++) begin : passes
        assign vector[level + 1][index - GROUPS] = vector[level][index];
      end

      for (genvar index = COUNT - GROUPS; index < VECTORS; index++) begin : unused
        assign vector[level + 1][index] = '0;
      end
    end

    assign resolved = vector[MERGE_LEVELS][0][RESOLVED-1:0] + vector[MERGE_LEVELS][1][RESOLVED-1:0];
    assign next_lower[row] = resolved[RESOLVED-1:DROPPED];
    assign next_lower_carry[row] = resolved[RESOLVED];
    assign next_upper_sum[row] = vector[MERGE_LEVELS][0][WIDTH-1:RESOLVED];
    assign next_upper_carry[row] = vector[MERGE_LEVELS][1][WIDTH-1:RESOLVED];
  end

  logic merge_clock;

  rtu_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (merge_clock)
  );

  logic       merge_valid;
  logic       merge_half;
  logic [2:0] merge_row;
  logic       merge_phase;
  logic       merge_col_dst;
  logic       merge_first_tile;
  logic       merge_last_tile;
  logic [6:0] merge_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= stage_valid;
    end
  end

  always_ff @(posedge merge_clock) begin
    upper_sum <= next_upper_sum;
    upper_carry <= next_upper_carry;
    lower <= next_lower;
    lower_carry <= next_lower_carry;
    merge_half <= stage_half;
    merge_row <= stage_row;
    merge_phase <= stage_phase;
    merge_col_dst <= stage_col_dst;
    merge_first_tile <= stage_first_tile;
    merge_last_tile <= stage_last_tile;
    merge_tag <= stage_tag;
  end

  // STAGE 3: FINAL ADD
  // The sum of one row is at most 2^19 in magnitude for 11-bit residuals, so
  // the rounded result always lies in [-32768, 32752]. The clip to 16 bits is
  // therefore exact as a plain selection of bits 19:4.
  for (genvar row = 0; row < 8; row++) begin : results
    assign row_data[row] = {upper_sum[row] + upper_carry[row] + UPPER'(lower_carry[row]), lower[row]};
  end

  assign row_valid = merge_valid & (merge_half | (HALVES == 1));
  assign row_index = merge_row;
  assign row_phase = merge_phase;
  assign row_col_dst = merge_col_dst;
  assign row_first_tile = merge_first_tile;
  assign row_last_tile = merge_last_tile;
  assign row_tag = merge_tag;

endmodule
