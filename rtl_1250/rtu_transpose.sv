// Tile transpose buffer in flops, written in rows and in columns on alternate tiles.
module rtu_transpose #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // ROW BUNDLE
  input  logic             row_valid,
  input  logic [7:0][15:0] row_data,
  input  logic [2:0]       row_index,
  input  logic             row_phase,
  input  logic             row_col_dst,
  input  logic             row_first_tile,
  input  logic             row_last_tile,
  input  logic [6:0]       row_tag,

  // COLUMN BUNDLE
  output logic [7:0][15:0] column_data,
  output logic             column_valid,
  output logic             column_half,
  output logic [2:0]       column_index,
  output logic             column_dst,
  output logic             column_first_tile,
  output logic             column_last_tile,
  output logic [6:0]       column_tag
);

  localparam int HALVES = 8 / LANES;
  localparam int STEPS  = 8 * HALVES;                // column reads of one tile
  localparam int STEP_BITS = $clog2(STEPS);

  // LOCAL RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

  // BUFFER
  // A tile of phase 0 stores row r in entry[r][*] and a tile of phase 1 in
  // entry[*][r]. Each column read of one tile frees exactly the places that
  // the next tile writes one row later, so back-to-back tiles share one buffer.
  logic [15:0] entry [8][8];
  logic [7:0]  row_write;
  logic [7:0]  column_write;

  for (genvar index = 0; index < 8; index++) begin : groups
    assign row_write[index] = row_valid & ~row_phase & (row_index == 3'(index));
    assign column_write[index] = row_valid & row_phase & (row_index == 3'(index));
  end

  for (genvar place_row = 0; place_row < 8; place_row++) begin : places
    for (genvar place_column = 0; place_column < 8; place_column++) begin : entries
      logic        entry_clock;
      logic [15:0] value;

      rtu_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (row_write[place_row] | column_write[place_column]),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        value <= row_phase ? row_data[place_row] : row_data[place_column];
      end

      assign entry[place_row][place_column] = value;
    end
  end

  // COLUMN SEQUENCE
  logic                 tile_done;
  logic [STEP_BITS-1:0] step;
  logic [STEP_BITS-1:0] next_step;
  logic                 step_last;
  logic                 column_phase;
  logic                 next_phase;
  logic [2:0]           next_index;

  assign tile_done = row_valid & (row_index == 3'd7);
  assign step_last = (step == STEP_BITS'(STEPS - 1));
  assign next_step = tile_done ? '0 : step + 1'b1;
  assign next_phase = tile_done ? row_phase : column_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= tile_done | (column_valid & ~step_last);
    end
  end

  logic step_clock;

  rtu_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (tile_done | column_valid),
    .scan_en   (scan_en),
    .gated_clk (step_clock)
  );

  always_ff @(posedge step_clock) begin
    step <= next_step;
  end

  logic tile_clock;

  rtu_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (tile_done),
    .scan_en   (scan_en),
    .gated_clk (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    column_phase <= row_phase;
    column_dst <= row_col_dst;
    column_first_tile <= row_first_tile;
    column_last_tile <= row_last_tile;
    column_tag <= row_tag;
  end

  if (HALVES > 1) begin : index_halves
    assign column_index = step[3:1];
    assign column_half = step[0];
    assign next_index = next_step[3:1];
  end else begin : index_whole
    assign column_index = step;
    assign column_half = 1'b0;
    assign next_index = next_step;
  end

  // READ SELECTS
  // The column select is decoded a cycle ahead into one-hot lines, with one
  // copy of the lines for each nibble of each element of the column, so that
  // a line drives only the 4 gates of its nibble. An index decoded behind its
  // register drove 128 multiplexers through a buffer tree that took a third
  // of the cycle, and a copy for each byte still needed a buffer behind its
  // flop. The keep attribute stops synthesis from merging the copies.
  // Line [1][k] reads entry[k][element], and line [0][k] reads
  // entry[element][k].
  logic [7:0][3:0][1:0][7:0] read_select;

  for (genvar element = 0; element < 8; element++) begin : select_copies
    for (genvar part = 0; part < 4; part++) begin : nibbles
      (* keep *)
      always_ff @(posedge step_clock) begin
        for (int index = 0; index < 8; index++) begin
          read_select[element][part][1][index] <= next_phase & (next_index == 3'(index));
          read_select[element][part][0][index] <= ~next_phase & (next_index == 3'(index));
        end
      end
    end
  end

  // COLUMN READ
  // Read without a register, because the column pass multiplies in the same cycle.
  for (genvar element = 0; element < 8; element++) begin : reads
    for (genvar part = 0; part < 4; part++) begin : nibbles
      always_comb begin
        column_data[element][4 * part +: 4] = '0;
        for (int index = 0; index < 8; index++) begin
          column_data[element][4 * part +: 4] = column_data[element][4 * part +: 4]
                                            | ({4{read_select[element][part][1][index]}} & entry[index][element][4 * part +: 4])
                                            | ({4{read_select[element][part][0][index]}} & entry[element][index][4 * part +: 4]);
        end
      end
    end
  end

endmodule
