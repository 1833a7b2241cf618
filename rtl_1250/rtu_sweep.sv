// Read sequencer that walks each candidate's CU tile by tile.
module rtu_sweep #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic        head_side,
  input  logic [3:0]  head_size,
  input  logic [15:0] head_desc,

  output logic        queue_pop,
  output logic        sram_read,
  output logic        sram_read_side,
  output logic [6:0]  sram_read_word,
  output logic        bank_done,
  output logic        bank_done_side,
  output logic        bank_done_bank,
  output logic        sweep_busy,
  output logic        sweep_idle,
  output logic [3:0]  issue_size,
  output logic [5:0]  issue_partition,

  output logic        read_valid,
  output logic        read_half,
  output logic        read_side,
  output logic [1:0]  read_x,
  output logic [4:0]  read_y,
  output logic        read_ciip,
  output logic [1:0]  read_ciip_weight,
  output logic [6:0]  read_tag,
  output logic [2:0]  read_row,
  output logic        read_phase,
  output logic        read_row_dst,
  output logic        read_col_dst,
  output logic        read_first_tile,
  output logic        read_last_tile
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

  // ISSUE STAGE
  // These registers describe the word whose address the SRAM registers hold,
  // one edge ahead of the read bundle.
  logic        issue_valid;
  logic        issue_half;
  logic        cand_side;
  logic [3:0]  cand_size;
  logic [15:0] cand_desc;
  logic [1:0]  tile_x;
  logic [1:0]  tile_y;
  logic [2:0]  tile_row;
  logic        tile_phase;

  logic [1:0]  last_tile_x;
  logic [1:0]  last_tile_y;
  logic        last_x;
  logic        last_y;
  logic        last_row;
  logic        cu_32x32;
  logic        word_done;
  logic        cand_done;
  logic        start;
  logic        step;
  logic        second_half;
  logic        issue_next;

  assign last_tile_x = {cand_size[3], cand_size[3] | cand_size[2]};
  assign last_tile_y = {cand_size[1], cand_size[1] | cand_size[0]};
  assign last_x = tile_x == last_tile_x;
  assign last_y = tile_y == last_tile_y;
  assign last_row = tile_row == 3'd7;
  assign cu_32x32 = cand_size == 4'b1010;

  // With four lanes each word is presented twice, so a word is finished
  // only on its second half.
  assign word_done = issue_valid & ((LANES == 8) | issue_half);
  assign cand_done = word_done & last_row & last_x & last_y;
  assign start = head_valid & (~issue_valid | cand_done);
  assign step = word_done & ~cand_done;
  assign second_half = (LANES == 4) & issue_valid & ~issue_half;

  assign issue_next = start | step | second_half;
  assign queue_pop = start;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_half <= 1'b0;
    end else begin
      issue_valid <= issue_next;
      issue_half <= second_half;
    end
  end

  // CANDIDATE REGISTERS
  logic cand_clk;

  rtu_clock_gate u_cand_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_side <= head_side;
    cand_size <= head_size;
    cand_desc <= head_desc;
  end

  // POSITION
  logic [1:0] tile_x_next;
  logic [1:0] tile_y_next;
  logic [2:0] tile_row_next;
  logic       tile_done;
  logic       tile_row_enable;
  logic       tile_row_clk;
  logic       tile_x_enable;
  logic       tile_x_clk;
  logic       tile_y_enable;
  logic       tile_y_clk;

  always_comb begin
    tile_x_next = 2'd0;
    tile_y_next = 2'd0;
    tile_row_next = 3'd0;
    if (!start) begin
      tile_x_next = tile_x;
      tile_y_next = tile_y;
      tile_row_next = tile_row + 3'd1;
      if (last_row) begin
        tile_x_next = tile_x + 2'd1;
        if (last_x) begin
          tile_x_next = 2'd0;
          tile_y_next = tile_y + 2'd1;
        end
      end
    end
  end

  assign tile_done = step & last_row;

  assign tile_row_enable = start | step;

  rtu_clock_gate u_tile_row_gate (
    .clk       (clk),
    .enable    (tile_row_enable),
    .scan_en   (scan_en),
    .gated_clk (tile_row_clk)
  );

  always_ff @(posedge tile_row_clk) begin
    tile_row <= tile_row_next;
  end

  // The tile column and the phase move together, on every tile issued. The
  // phase runs across candidates and starts at 1 so that the first tile after
  // reset is written in rows. The column is reset only because it shares the
  // phase's gate, which reset opens.
  assign tile_x_enable = start | tile_done | reset;

  rtu_clock_gate u_tile_x_gate (
    .clk       (clk),
    .enable    (tile_x_enable),
    .scan_en   (scan_en),
    .gated_clk (tile_x_clk)
  );

  always_ff @(posedge tile_x_clk) begin
    if (reset) begin
      tile_x <= 2'd0;
      tile_phase <= 1'b1;
    end else begin
      tile_x <= tile_x_next;
      tile_phase <= ~tile_phase;
    end
  end

  assign tile_y_enable = start | (tile_done & last_x);

  rtu_clock_gate u_tile_y_gate (
    .clk       (clk),
    .enable    (tile_y_enable),
    .scan_en   (scan_en),
    .gated_clk (tile_y_clk)
  );

  always_ff @(posedge tile_y_clk) begin
    tile_y <= tile_y_next;
  end

  // SRAM REQUEST
  logic [1:0] width_code;
  logic [6:0] sample_row;

  assign width_code = start ? head_size[3:2] : cand_size[3:2];
  assign sample_row = {2'd0, tile_y_next, tile_row_next};

  assign sram_read = start | step;
  assign sram_read_side = start ? head_side : cand_side;
  assign sram_read_word = (sample_row << width_code) | {5'd0, tile_x_next};

  // READ BUNDLE
  logic bundle_clk;

  rtu_clock_gate u_bundle_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    read_half <= issue_half;
    read_side <= cand_side;
    read_x <= tile_x;
    read_y <= {tile_y, tile_row};
    read_ciip <= cand_desc[9];
    read_ciip_weight <= cand_desc[8:7];
    read_tag <= cand_desc[6:0];
    read_row <= tile_row;
    read_phase <= tile_phase;
    read_row_dst <= cand_size[3:2] != 2'd2;
    read_col_dst <= cand_size[1:0] != 2'd2;
    read_first_tile <= (tile_x == 2'd0) & (tile_y == 2'd0);
    read_last_tile <= last_x & last_y;
  end

  // BANK RELEASE
  // A bank is released with the request of its last read, so the ready
  // register can admit a beat at the edge where the SRAM takes that read and
  // the write reaches the macro one edge later. A 32x32 sweep has read all
  // of bank 0 after tile row 1, and other shapes use bank 0 alone.
  assign bank_done = step & (tile_row_next == 3'd7) & (tile_x_next == last_tile_x) & ((tile_y_next == last_tile_y) | (cu_32x32 & (tile_y_next == 2'd1)));
  assign bank_done_side = cand_side;
  assign bank_done_bank = cu_32x32 & tile_y_next[1];

  // EVENTS
  // The idle event marks a cycle with a queued candidate and no word in the
  // issue stage. That is the one cycle after a candidate reaches an idle
  // sweep, and the second half of a four-lane word counts as work.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      sweep_idle <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      sweep_idle <= head_valid & ~issue_valid;
    end
  end

  assign sweep_busy = issue_valid;

  // The weight unit reads the candidate registers one edge ahead of the read
  // bundle, because they hold still from the edge after the start.
  assign issue_size = cand_size;
  assign issue_partition = cand_desc[15:10];

endmodule
