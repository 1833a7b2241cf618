// Blending weight of every lane of one buffer word, decoded into the blend's source selects.
module rtu_gpm_weight #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   issue_valid,
  input  logic [3:0]             issue_size,
  input  logic [5:0]             issue_partition,

  input  logic                   read_valid,
  input  logic                   read_half,
  input  logic                   read_side,
  input  logic [1:0]             read_x,
  input  logic [4:0]             read_y,
  input  logic                   read_ciip,
  input  logic [1:0]             read_ciip_weight,
  input  logic [6:0]             read_tag,
  input  logic [2:0]             read_row,
  input  logic                   read_phase,
  input  logic                   read_row_dst,
  input  logic                   read_col_dst,
  input  logic                   read_first_tile,
  input  logic                   read_last_tile,

  output logic                   blend_valid,
  output logic                   blend_half,
  output logic                   blend_side,
  output logic [LANES-1:0][15:0] blend_source,
  output logic [6:0]             blend_tag,
  output logic [2:0]             blend_row,
  output logic                   blend_phase,
  output logic                   blend_row_dst,
  output logic                   blend_col_dst,
  output logic                   blend_first_tile,
  output logic                   blend_last_tile
);

  // PARTITION TABLE
  // angleIdx and distanceIdx by merge_gpm_partition_idx, ITU-T H.266 Table 36.
  // Entry 0 is the leftmost field of each vector.
  localparam logic [319:0] ANGLE_INDEX = {
    5'd0,  5'd0,  5'd2,  5'd2,  5'd2,  5'd2,  5'd3,  5'd3,  5'd3,  5'd3,  5'd4,  5'd4,  5'd4,  5'd4,  5'd5,  5'd5,
    5'd5,  5'd5,  5'd8,  5'd8,  5'd11, 5'd11, 5'd11, 5'd11, 5'd12, 5'd12, 5'd12, 5'd12, 5'd13, 5'd13, 5'd13, 5'd13,
    5'd14, 5'd14, 5'd14, 5'd14, 5'd16, 5'd16, 5'd18, 5'd18, 5'd18, 5'd19, 5'd19, 5'd19, 5'd20, 5'd20, 5'd20, 5'd21,
    5'd21, 5'd21, 5'd24, 5'd24, 5'd27, 5'd27, 5'd27, 5'd28, 5'd28, 5'd28, 5'd29, 5'd29, 5'd29, 5'd30, 5'd30, 5'd30
  };

  localparam logic [127:0] DISTANCE_INDEX = {
    2'd1, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1,
    2'd2, 2'd3, 2'd1, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3,
    2'd0, 2'd1, 2'd2, 2'd3, 2'd1, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1,
    2'd2, 2'd3, 2'd1, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3
  };

  // disLut, ITU-T H.266 clause 8.5.7.2, Table 37. The table leaves indices
  // 1, 7, 9, 15, 17, 23, 25 and 31 undefined, and Table 36 never reaches them.
  function automatic int distance_lut(input int index);
    case (index)
      0:       distance_lut = 8;
      2:       distance_lut = 8;
      3:       distance_lut = 8;
      4:       distance_lut = 4;
      5:       distance_lut = 4;
      6:       distance_lut = 2;
      8:       distance_lut = 0;
      10:      distance_lut = -2;
      11:      distance_lut = -4;
      12:      distance_lut = -4;
      13:      distance_lut = -8;
      14:      distance_lut = -8;
      16:      distance_lut = -8;
      18:      distance_lut = -8;
      19:      distance_lut = -8;
      20:      distance_lut = -4;
      21:      distance_lut = -4;
      22:      distance_lut = -2;
      26:      distance_lut = 2;
      27:      distance_lut = 4;
      28:      distance_lut = 4;
      29:      distance_lut = 8;
      30:      distance_lut = 8;
      default: distance_lut = 0;
    endcase
  endfunction

  // ELABORATED TERMS
  // With x and y as 5-bit sample positions, the clause's weightIdxL + 4 is
  //   36 + fX + fY + 2*fX*x + 2*fY*y + (gX << log2(W/8)) + (gY << log2(H/8))
  // where fX and fY are the displacements signed by partFlip, and gX and gY
  // carry the offsets: -8*f on the axis without the distance shift and
  // f*(2*d*sign - 8) on the shifted axis. A negative f multiplies the
  // inverted position, 2*f*x = 2*|f|*(~x) - 62*|f|, so no lane needs a
  // negation. Everything that depends on the partition and the size alone is
  // evaluated at elaboration into constant tables, and the word logic only
  // shifts the two positions and adds three terms.
  function automatic int angle_index(input int index);
    angle_index = int'(ANGLE_INDEX[5 * (63 - index) +: 5]);
  endfunction

  function automatic int distance_index(input int index);
    distance_index = int'(DISTANCE_INDEX[2 * (63 - index) +: 2]);
  endfunction

  // fX or fY: displacementX = angleIdx, displacementY = (angleIdx + 8) % 32,
  // and partFlip = 0 for angleIdx 13 to 27 turns weightIdxL into 32 - weightIdx
  function automatic int factor(input int index, input bit vertical);
    int angle;
    int displacement;
    angle = angle_index(index);
    displacement = distance_lut(vertical ? (angle + 8) % 32 : angle);
    factor = (angle >= 13 && angle <= 27) ? -displacement : displacement;
  endfunction

  // |fX| or |fY| of 0, 2, 4, 8 as 0 to 3, with the sign on top
  function automatic logic [2:0] position_code(input int index, input bit vertical);
    int value;
    value = factor(index, vertical);
    case (value < 0 ? -value : value)
      8:       position_code = {value < 0, 2'd3};
      4:       position_code = {value < 0, 2'd2};
      2:       position_code = {value < 0, 2'd1};
      default: position_code = 3'd0;
    endcase
  endfunction

  // gX or gY, the offset term of one axis before its size shift
  function automatic int offset_term(input int index, input bit vertical, input int width_code, input int height_code);
    int angle;
    int sign;
    bit shift_hor;
    angle = angle_index(index);
    sign = (angle < 16) ? 1 : -1;

    // shiftHor = 0 when angleIdx % 16 is 8, or is not 0 and H >= W
    shift_hor = !(angle % 16 == 8 || (angle % 16 != 0 && height_code >= width_code));

    if (shift_hor != vertical) begin
      offset_term = factor(index, vertical) * (2 * distance_index(index) * sign - 8);
    end else begin
      offset_term = -8 * factor(index, vertical);
    end
  endfunction

  function automatic logic [11:0] shape_base(input int index, input int width_code, input int height_code);
    int factor_x;
    int factor_y;
    int base;
    factor_x = factor(index, 1'b0);
    factor_y = factor(index, 1'b1);
    base = 36 + factor_x + factor_y;
    if (factor_x < 0) begin
      base = base + 62 * factor_x;
    end
    if (factor_y < 0) begin
      base = base + 62 * factor_y;
    end
    base = base + offset_term(index, 1'b0, width_code, height_code) * (1 << width_code);
    base = base + offset_term(index, 1'b1, width_code, height_code) * (1 << height_code);
    shape_base = 12'(base);
  endfunction

  // Size fields of 3 never arrive, so their entries repeat field 2.
  logic [12287:0] shape_table;
  logic [383:0]   position_table;

  for (genvar index = 0; index < 64; index++) begin : g_partition
    assign position_table[6 * index +: 6] = {position_code(index, 1'b0), position_code(index, 1'b1)};

    for (genvar width_field = 0; width_field < 4; width_field++) begin : g_width
      for (genvar height_field = 0; height_field < 4; height_field++) begin : g_height
        localparam int WIDTH_CODE = (width_field > 2) ? 2 : width_field;
        localparam int HEIGHT_CODE = (height_field > 2) ? 2 : height_field;
        localparam int ENTRY = index * 16 + width_field * 4 + height_field;

        assign shape_table[12 * ENTRY +: 12] = shape_base(index, WIDTH_CODE, HEIGHT_CODE);
      end
    end
  end

  // SHAPE LOOKUP
  // The table is read from the sweep's candidate registers and registered
  // with the read bundle, so the word logic starts from a flop.
  logic               reset;
  logic               lookup_clk;
  logic signed [11:0] shape_term;
  logic [5:0]         position;

  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

  rtu_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    shape_term <= shape_table[12 * {issue_partition, issue_size} +: 12];
    position <= position_table[6 * issue_partition +: 6];
  end

  // WORD TERMS
  localparam int LANE_BITS = $clog2(LANES);

  logic                 invert_x;
  logic                 invert_y;
  logic [1:0]           scale_x;
  logic [1:0]           scale_y;
  logic [4:0]           y_folded;
  logic [11:0]          y_term;
  logic [4-LANE_BITS:0] word_x;

  assign {invert_x, scale_x, invert_y, scale_y} = position;

  assign y_folded = invert_y ? ~read_y : read_y;
  assign y_term = (scale_y == 2'd0) ? 12'd0 : 12'(y_folded) << (3'(scale_y) + 3'd1);

  if (LANES == 4) begin : g_half
    assign word_x = {read_x, read_half};
  end else begin : g_full
    assign word_x = read_x;
  end

  // CIIP WEIGHT
  // (wt*B + (4-wt)*A + 2) >> 2 equals the GPM blend with w = 8 - 2*wt, since
  // doubling the numerator and the divisor leaves the floor unchanged, so
  // every lane carries the weight of prediction A in both modes.
  logic [3:0] ciip_weight;

  assign ciip_weight = 4'd8 - {1'b0, read_ciip_weight, 1'b0};

  // LANE WEIGHTS AND SOURCE SELECTS
  // The blend takes each of its four rows from prediction A or B of either
  // side. The weight and the side are decoded here into one select per row,
  // source and lane, so no select in the blend drives more than one sample.
  logic [LANES*16-1:0] source;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0]         x_folded;
    logic [11:0]        x_term;
    logic signed [11:0] weight_sum;
    logic signed [8:0]  weight_eighths;
    logic [3:0]         gpm_weight;
    logic [3:0]         weight;
    logic [3:0]         take_a;

    assign x_folded = invert_x ? ~{word_x, LANE_BITS'(lane)} : {word_x, LANE_BITS'(lane)};
    assign x_term = (scale_x == 2'd0) ? 12'd0 : 12'(x_folded) << (3'(scale_x) + 3'd1);
    assign weight_sum = shape_term + $signed(y_term) + $signed(x_term);
    assign weight_eighths = weight_sum[11:3];

    // wValue = Clip3(0, 8, (weightIdxL + 4) >> 3)
    assign gpm_weight = (weight_eighths < 0) ? 4'd0 : (weight_eighths > 9'sd8) ? 4'd8 : weight_eighths[3:0];
    assign weight = read_ciip ? ciip_weight : gpm_weight;

    // Rows 0 to 2 take A where the weight has a 1, the last row only at 8.
    assign take_a[0] = weight[0] | weight[3];
    assign take_a[1] = weight[1] | weight[3];
    assign take_a[2] = weight[2] | weight[3];
    assign take_a[3] = weight[3];

    // One-hot per row: side 0 B, side 0 A, side 1 B, side 1 A
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign source[16 * lane + 4 * row +: 4] = {read_side & take_a[row], read_side & ~take_a[row], ~read_side & take_a[row], ~read_side & ~take_a[row]};
    end
  end

  // BLEND BUNDLE
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= read_valid;
    end
  end

  rtu_clock_gate u_blend_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    blend_half <= read_half;
    blend_side <= read_side;
    blend_source <= source;
    blend_tag <= read_tag;
    blend_row <= read_row;
    blend_phase <= read_phase;
    blend_row_dst <= read_row_dst;
    blend_col_dst <= read_col_dst;
    blend_first_tile <= read_first_tile;
    blend_last_tile <= read_last_tile;
  end

endmodule
