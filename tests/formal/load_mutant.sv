// Proof that the bank index of the CU load's no-beat ready path never changes the ready register.
module load_mutant_proof (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cu_valid,
  input  logic        cu_start,
  input  logic        cu_last,
  input  logic [3:0]  cu_size,
  input  logic        ctrl_enable,
  input  logic        cand_valid,
  input  logic [15:0] cand_desc
);

  // RESET AT THE START
  // Every register starts at any value, and reset_n is low for the first two
  // edges, so the proof holds from reset after any power-up state.
  logic [1:0] cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd3) cycles <= cycles + 2'd1;
  end

  always_comb begin
    if (cycles < 2'd2) assume (!reset_n);
  end

  // CONTROL UNITS
  logic       cand_accept, bank_done, bank_done_side, bank_done_bank;
  logic       cu_ready_q, sram_write, sram_write_side, current_side, loaded_next, load_active;
  logic       cu_loaded, load_stall, err_count, err_missing_start, err_start_inside, err_size_code;
  logic [6:0] sram_write_word;
  logic [3:0] current_size;
  logic [1:0] side_loaded;

  rtu_load u_load (.clk, .reset_n, .scan_en(1'b0), .cu_valid, .cu_start, .cu_last, .cu_size, .ctrl_enable,
    .cand_accept, .bank_done, .bank_done_side, .bank_done_bank, .cu_ready_q, .sram_write, .sram_write_side,
    .sram_write_word, .current_side, .current_size, .loaded_next, .side_loaded, .load_active, .cu_loaded,
    .load_stall, .err_count, .err_missing_start, .err_start_inside, .err_size_code);

  logic        queue_pop, cand_ready_q, head_valid, head_side, err_ciip_weight;
  logic [3:0]  head_size, queue_level;
  logic [15:0] head_desc;

  rtu_cand_queue u_queue (.clk, .reset_n, .scan_en(1'b0), .cand_valid, .cand_desc, .ctrl_enable, .loaded_next,
    .current_side, .current_size, .queue_pop, .cand_ready_q, .cand_accept, .head_valid, .head_side, .head_size,
    .head_desc, .queue_level, .err_ciip_weight);

  logic       sram_read, sram_read_side, sweep_busy, sweep_idle;
  logic       read_valid, read_half, read_side, read_ciip, read_phase, read_row_dst, read_col_dst;
  logic       read_first_tile, read_last_tile;
  logic [6:0] sram_read_word, read_tag;
  logic [1:0] read_x, read_ciip_weight;
  logic [4:0] read_y;
  logic [2:0] read_row;

  rtu_sweep #(.LANES(8)) u_sweep (.clk, .reset_n, .scan_en(1'b0), .head_valid, .head_side, .head_size,
    .head_desc, .queue_pop, .sram_read, .sram_read_side, .sram_read_word, .bank_done, .bank_done_side,
    .bank_done_bank, .sweep_busy, .sweep_idle, .read_valid, .read_half, .read_side, .read_x, .read_y,
    .read_ciip, .read_ciip_weight, .read_tag, .read_row, .read_phase, .read_row_dst,
    .read_col_dst, .read_first_tile, .read_last_tile);

  // STATE
  logic       reset;
  logic       load_side;
  logic       beat;
  logic [6:0] load_word;
  logic [3:0] bank_free;
  logic [3:0] count [4];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic       issue_valid;
  logic       cand_side;
  logic [3:0] cand_size;
  logic [1:0] tile_x;
  logic [1:0] tile_y;
  logic [2:0] tile_row;

  assign reset = u_load.reset;
  assign load_side = u_load.load_side;
  assign beat = u_load.beat;
  assign load_word = u_load.load_word;
  assign bank_free = u_load.bank_free;
  assign count[0] = u_load.g_bank[0].count;
  assign count[1] = u_load.g_bank[1].count;
  assign count[2] = u_load.g_bank[2].count;
  assign count[3] = u_load.g_bank[3].count;
  assign read_pointer = u_queue.read_pointer;
  assign write_pointer = u_queue.write_pointer;
  assign issue_valid = u_sweep.issue_valid;
  assign cand_side = u_sweep.cand_side;
  assign cand_size = u_sweep.cand_size;
  assign tile_x = u_sweep.tile_x;
  assign tile_y = u_sweep.tile_y;
  assign tile_row = u_sweep.tile_row;

  // SWEEP POSITION
  // The word in the issue stage, counted from the candidate's first read. A
  // candidate holds a bank until it reaches the last word that it reads there.
  logic [1:0] last_tile_x;
  logic [1:0] last_tile_y;
  logic       cand_32x32;
  logic [7:0] position;
  logic [7:0] last_word;
  logic [7:0] bank0_last;
  logic [1:0] holds;

  assign last_tile_x = {cand_size[3], cand_size[3] | cand_size[2]};
  assign last_tile_y = {cand_size[1], cand_size[1] | cand_size[0]};
  assign cand_32x32 = cand_size == 4'b1010;
  assign position = (8'(tile_y) * (8'(last_tile_x) + 8'd1) + 8'(tile_x)) * 8'd8 + 8'(tile_row);
  assign last_word = (8'(last_tile_y) + 8'd1) * (8'(last_tile_x) + 8'd1) * 8'd8 - 8'd1;
  assign bank0_last = cand_32x32 ? 8'd63 : last_word;
  assign holds[0] = issue_valid & (position < bank0_last);
  assign holds[1] = issue_valid & cand_32x32 & (position < 8'd127);

  // QUEUED CANDIDATES BY SIDE AND BANK
  logic [3:0] queued [4];

  always_comb begin
    logic [20:0] entry;
    for (int index = 0; index < 4; index++) queued[index] = 4'd0;
    for (int slot = 0; slot < 8; slot++) begin
      entry = u_queue.entry[3'(read_pointer + 3'(slot))];
      if (slot < int'(queue_level)) begin
        queued[{entry[20], 1'b0}] += 4'd1;
        if (entry[19:16] == 4'b1010) queued[{entry[20], 1'b1}] += 4'd1;
      end
    end
  end

  // INVARIANTS
  // Each bank count equals the queued candidates and the sweeping one that
  // still hold that bank. A ready register that is set means that the bank
  // of the next beat is free. A load in progress has a free bank 0, and while
  // bank 1 of its side is held it trails the sweep that holds it by at least
  // 63 words, which the sweep's read every cycle keeps.
  logic checked;

  assign checked = (cycles >= 2'd2) & ~reset;

  always_comb begin
    if (checked) begin
      assert (u_queue.reset == reset && u_sweep.reset == reset);
      assert (queue_level <= 4'd8 && write_pointer == 3'(read_pointer + 3'(queue_level)));
      if (issue_valid) assert (tile_x <= last_tile_x && tile_y <= last_tile_y);
      for (int index = 0; index < 4; index++)
        assert (count[index] == queued[index] + 4'(holds[index % 2] & (cand_side == 1'(index / 2))));
      if (load_side == current_side)
        assert (side_loaded == 2'b00 && !cand_ready_q && queue_level == 4'd0 && !issue_valid);
      if (cu_ready_q) assert (count[{load_side, load_active & load_word[6]}] == 4'd0);
      if (load_active) assert (count[{load_side, 1'b0}] == 4'd0);
      if (load_active && count[{load_side, 1'b1}] != 4'd0)
        assert (issue_valid && cand_side == load_side && cand_32x32 && position >= 8'd63 &&
                8'(load_word) + 8'd63 <= position);
    end
  end

  // THE MUTANT
  // The mutant takes bank 0 where the design takes the bank of the next word.
  // Where the two agree in every cycle that loads the ready register, the
  // mutant's design passes through the same states as the design. The
  // sibling that takes bank 1 changes the outputs and must fail here.
`ifdef VISIBLE_MUTANT
  localparam logic MUTANT_BANK = 1'b1;
`else
  localparam logic MUTANT_BANK = 1'b0;
`endif

  always_comb begin
    if (checked && ctrl_enable && !beat)
      assert (bank_free[{load_side, load_active & load_word[6]}] == bank_free[{load_side, MUTANT_BANK}]);
  end

endmodule
