// CU load handshake, side selection, write addressing and bank release counts.
module rtu_load (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,

  input  logic       cu_valid,
  input  logic       cu_start,
  input  logic       cu_last,
  input  logic [3:0] cu_size,
  input  logic       ctrl_enable,
  input  logic       cand_accept,
  input  logic       bank_done,
  input  logic       bank_done_side,
  input  logic       bank_done_bank,

  output logic       cu_ready_q,
  output logic       sram_write,
  output logic       sram_write_side,
  output logic [6:0] sram_write_word,
  output logic       current_side,
  output logic [3:0] current_size,
  output logic       loaded_next,
  output logic [1:0] side_loaded,
  output logic       load_active,
  output logic       cu_loaded,
  output logic       load_stall,
  output logic       err_count,
  output logic       err_missing_start,
  output logic       err_start_inside,
  output logic       err_size_code
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

  // BEAT DECODE
  // Acceptance includes the synchronized reset, so that a beat refused at the
  // gated port is never taken inside during the first cycles of a reset.
  // The handshake arrives late, so word, size and bank are decoded as if the
  // beat were taken and the acceptance gates only the final enables.
  logic       beat;
  logic       starts;
  logic       begin_load;
  logic       load_side;
  logic [6:0] load_word;
  logic [6:0] beat_word;
  logic [1:0] size_width;
  logic [1:0] size_height;
  logic [3:0] size_code;
  logic [3:0] side_size [2];
  logic [3:0] beat_size;
  logic [2:0] size_sum;
  logic [6:0] beat_last_word;
  logic       overrun;

  assign beat = cu_valid & cu_ready_q & reset_n;
  assign starts = cu_start | ~load_active;
  assign begin_load = beat & starts;
  assign beat_word = starts ? 7'd0 : load_word;

  assign size_width = (cu_size[3:2] == 2'd3) ? 2'd2 : cu_size[3:2];
  assign size_height = (cu_size[1:0] == 2'd3) ? 2'd2 : cu_size[1:0];
  assign size_code = {size_width, size_height};
  assign beat_size = starts ? size_code : side_size[load_side];

  assign size_sum = {1'b0, beat_size[3:2]} + {1'b0, beat_size[1:0]};

  always_comb begin
    case (size_sum)
      3'd0:    beat_last_word = 7'd7;
      3'd1:    beat_last_word = 7'd15;
      3'd2:    beat_last_word = 7'd31;
      3'd3:    beat_last_word = 7'd63;
      default: beat_last_word = 7'd127;
    endcase
  end

  // A first beat that is also the last is always short, since no CU is one
  // word long. The count check then needs only the running load's word and
  // size, which keeps cu_start off its longer path.
  logic [2:0] running_sum;
  logic [6:0] running_last_word;

  assign running_sum = {1'b0, side_size[load_side][3:2]} + {1'b0, side_size[load_side][1:0]};

  always_comb begin
    case (running_sum)
      3'd0:    running_last_word = 7'd7;
      3'd1:    running_last_word = 7'd15;
      3'd2:    running_last_word = 7'd31;
      3'd3:    running_last_word = 7'd63;
      default: running_last_word = 7'd127;
    endcase
  end

  assign sram_write = beat;
  assign sram_write_side = load_side;
  assign sram_write_word = beat_word;

  // LOAD STATE
  logic       load_active_next;
  logic [6:0] load_word_next;
  logic       overrun_next;
  logic       load_side_next;
  logic       current_side_next;
  logic [1:0] side_loaded_next;
  logic       state_enable;
  logic       state_clk;
  logic       side_enable;
  logic       side_clk;

  always_comb begin
    load_active_next = load_active;
    load_word_next = load_word;
    overrun_next = overrun;
    load_side_next = load_side;
    current_side_next = current_side;
    side_loaded_next = side_loaded;
    if (beat) begin
      load_active_next = ~cu_last;
      load_word_next = beat_word + 7'd1;
      overrun_next = ~starts & overrun;
      if (beat_word == beat_last_word) begin
        overrun_next = 1'b1;
      end
      if (starts) begin
        side_loaded_next[load_side] = 1'b0;
      end
      if (cu_last) begin
        load_side_next = ~load_side;
        current_side_next = load_side;
        side_loaded_next[load_side] = 1'b1;
      end
    end
  end

  assign state_enable = beat | reset;

  rtu_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset) begin
      load_active <= 1'b0;
      load_word <= 7'd0;
      overrun <= 1'b0;
    end else begin
      load_active <= load_active_next;
      load_word <= load_word_next;
      overrun <= overrun_next;
    end
  end

  // SIDE STATE
  // The side registers change only on a first or last beat. The side of the
  // next load has its own register, so that both sides read as 0 after reset
  // and the first load still goes to side 0.
  assign side_enable = (beat & (starts | cu_last)) | reset;

  rtu_clock_gate u_side_gate (
    .clk       (clk),
    .enable    (side_enable),
    .scan_en   (scan_en),
    .gated_clk (side_clk)
  );

  always_ff @(posedge side_clk) begin
    if (reset) begin
      load_side <= 1'b0;
      current_side <= 1'b0;
      side_loaded <= 2'b00;
    end else begin
      load_side <= load_side_next;
      current_side <= current_side_next;
      side_loaded <= side_loaded_next;
    end
  end

  assign loaded_next = |side_loaded_next;

  // SIZE REGISTERS
  for (genvar side = 0; side < 2; side++) begin : g_size
    logic       size_enable;
    logic       size_clk;
    logic [3:0] size_q;

    assign size_enable = begin_load & (load_side == 1'(side));

    rtu_clock_gate u_size_gate (
      .clk       (clk),
      .enable    (size_enable),
      .scan_en   (scan_en),
      .gated_clk (size_clk)
    );

    always_ff @(posedge size_clk) begin
      size_q <= size_code;
    end

    assign side_size[side] = size_q;
  end

  assign current_size = side_size[current_side];

  // BANK COUNTS
  // Each count holds the bound candidates that still have to read one bank,
  // indexed by {side, bank}. A candidate takes bank 1 only for a 32x32 CU, the
  // one shape over 64 words. A count is clocked only when it moves. A
  // release and a new candidate on the same bank cancel and leave it unclocked.
  // So a clocked count moves by exactly one, up unless the bank is released,
  // and the late candidate handshake reaches only the clock enable.
  logic       current_32x32;
  logic [3:0] bank_free;

  assign current_32x32 = current_size == 4'b1010;

  for (genvar index = 0; index < 4; index++) begin : g_bank
    localparam logic SIDE = 1'(index / 2);
    localparam logic BANK = 1'(index % 2);

    logic [3:0] count;
    logic [3:0] left;
    logic       released;
    logic       taken;
    logic       count_enable;
    logic       count_clk;

    assign released = bank_done & (bank_done_side == SIDE) & (bank_done_bank == BANK);
    assign left = released ? count - 4'd1 : count;
    assign taken = cand_accept & (current_side == SIDE) & (~BANK | current_32x32);
    assign bank_free[index] = left == 4'd0;
    assign count_enable = (taken ^ released) | reset;

    rtu_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (count_enable),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset) begin
        count <= 4'd0;
      end else if (released) begin
        count <= count - 4'd1;
      end else begin
        count <= count + 4'd1;
      end
    end
  end

  // READY
  // The ready register looks at the bank that the next beat would write,
  // after this edge's release, so it never admits a beat into a bank that a
  // candidate still needs. The flag is prepared for both outcomes of the
  // beat, which selects it last.
  logic [6:0] word_after_beat;    // bit 6 gives the bank
  logic       free_after_beat;
  logic       free_without_beat;
  logic       next_bank_free;
  logic       handover;
  logic       ready_enable;
  logic       ready_clk;

  assign word_after_beat = beat_word + 7'd1;
  assign free_after_beat = cu_last ? bank_free[{~load_side, 1'b0}] : bank_free[{load_side, word_after_beat[6]}];
  assign free_without_beat = bank_free[{load_side, load_active & load_word[6]}];
  assign next_bank_free = beat ? free_after_beat : free_without_beat;

  // A candidate binds to the current side, never to the side being loaded.
  // So one taken on this edge can hold the next beat's bank only when a last
  // beat hands the current side's bank 0 to the next load. A beat is taken
  // only while the ready register is set, so in that case the register is
  // cleared if the candidate is taken and otherwise keeps its clock stopped.
  // The late acceptance then reaches only the clock enable.
  assign handover = beat & cu_last;
  assign ready_enable = cand_accept | ~(handover & ctrl_enable & next_bank_free) | reset;

  rtu_clock_gate u_ready_gate (
    .clk       (clk),
    .enable    (ready_enable),
    .scan_en   (scan_en),
    .gated_clk (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (reset) begin
      cu_ready_q <= 1'b0;
    end else begin
      cu_ready_q <= ctrl_enable & next_bank_free & ~handover;
    end
  end

  // EVENTS AND ERRORS
  always_ff @(posedge clk) begin
    if (reset) begin
      cu_loaded <= 1'b0;
      load_stall <= 1'b0;
      err_count <= 1'b0;
      err_missing_start <= 1'b0;
      err_start_inside <= 1'b0;
      err_size_code <= 1'b0;
    end else begin
      cu_loaded <= beat & cu_last;
      load_stall <= cu_valid & ~(cu_ready_q & reset_n);
      err_count <= beat & cu_last & (starts | overrun | (load_word != running_last_word));
      err_missing_start <= beat & ~load_active & ~cu_start;
      err_start_inside <= beat & load_active & cu_start;
      err_size_code <= begin_load & ((cu_size[3:2] == 2'd3) | (cu_size[1:0] == 2'd3));
    end
  end

endmodule
