// Self-checking testbench of the residual transform and cost unit, driven and judged at its ports.
`timescale 1ns/1ps

module rtu_tb;

  // TIMING, LIMITS AND REGISTER MAP
  localparam int LATENCY = 15;                   // last read to the edge that loads the cost
  localparam int LATENCY_LIMIT = 29;
  localparam int CANDIDATE_CYCLES_LIMIT = 128;
  localparam int QUEUE_DEPTH = 8;
  localparam int READY_SETTLE = 8;               // slots from core_rst_n release until the readies are judged
  localparam int MARGIN = 3;                     // slots of slack on when a ready must rise or fall
  localparam int NONE = -1000000;

  localparam logic [31:0] ID_VALUE = 32'h5254_0100;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_CUS_LOADED = 12'h010;
  localparam logic [11:0] REG_COSTS_SENT = 12'h014;
  localparam logic [11:0] REG_LOAD_STALLS = 12'h018;
  localparam logic [11:0] REG_SWEEP_IDLE = 12'h01C;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h020;

  localparam logic [11:0] UNMAPPED [10] = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h080,
                                            12'h100, 12'h204, 12'h404, 12'h804, 12'hFFC};
  localparam logic [11:0] COUNTERS [4] = '{REG_CUS_LOADED, REG_COSTS_SENT, REG_LOAD_STALLS, REG_SWEEP_IDLE};

  localparam int MAX_BEATS = 16384;
  localparam int MAX_CUS = 1024;
  localparam int MAX_CANDS = 4096;
  localparam int MAX_PROGRAM = 24576;
  localparam int MAX_LOADS = 2048;

  // PORTS
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         cu_valid = 1'b0;
  logic [239:0] cu_data = '0;
  logic         cu_start = 1'b0;
  logic         cu_last = 1'b0;
  logic [3:0]   cu_size = '0;
  logic         cand_valid = 1'b0;
  logic [15:0]  cand_desc = '0;
  logic         pass_in_valid = 1'b0;
  logic [255:0] pass_in_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = '0;

  wire          cu_ready;
  wire          cand_ready;
  wire          cost_valid;
  wire [6:0]    cost_tag;
  wire [25:0]   cost_value;
  wire          pass_out_valid;
  wire [255:0]  pass_out_data;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [11:0]   scan_out;

  rtu dut (
    .core_clk       (core_clk),
    .apb_clk        (apb_clk),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n),
    .cu_valid       (cu_valid),
    .cu_data        (cu_data),
    .cu_start       (cu_start),
    .cu_last        (cu_last),
    .cu_size        (cu_size),
    .cu_ready       (cu_ready),
    .cand_valid     (cand_valid),
    .cand_desc      (cand_desc),
    .cand_ready     (cand_ready),
    .cost_valid     (cost_valid),
    .cost_tag       (cost_tag),
    .cost_value     (cost_value),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  string scenario = "";
  string case_dir = "tests/cases";
  real   core_period_ns = 0.889;
  real   core_low_ns = 0.445;
  real   core_high_ns = 0.444;
  int    seed = 1;
  int    lanes = 8;                              // +lanes=4 for a LANES = 4 build: one read every second cycle
  int    read_step = 1;
  int    latency = LATENCY;
  int    error_count = 0;
  int    slot = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL [%s] %0.3f ns, core edge %0d: %s", test_name, $realtime, slot, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // A wait that runs out ends the run, since nothing after it can be judged.
  function automatic void fatal(input string message);
    fail(message);
    $display("BENCH FAIL [%s] run ended", test_name);
    $finish;
  endfunction

  function automatic logic [255:0] junk256();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int size_words(input logic [3:0] code);
    int width_field;
    int height_field;
    width_field = (code[3:2] == 2'd3) ? 2 : int'(code[3:2]);
    height_field = (code[1:0] == 2'd3) ? 2 : int'(code[1:0]);
    return (8 << width_field) * (8 << height_field) / 8;
  endfunction

  function automatic bit size_flagged(input logic [3:0] code);
    return code[3:2] == 2'd3 || code[1:0] == 2'd3;
  endfunction

  function automatic int max2(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // SCENARIO FILES
  // Each array is one bit wider than its lines, with that bit set beforehand,
  // so the entries that $readmemh filled can be counted.
  logic [255:0] beat_memory [0:MAX_BEATS-1];
  logic [39:0]  cu_memory   [0:MAX_CUS-1];
  logic [71:0]  cand_memory [0:MAX_CANDS-1];
  int cu_total = 0;
  int beat_total = 0;
  int cand_total = 0;
  int cu_beat_base [0:MAX_CUS-1];
  int cu_cand_base [0:MAX_CUS-1];

  task automatic read_scenario(input string name);
    string path;
    int sum_beats;
    int sum_cands;
    int previous_cu;
    for (int i = 0; i < MAX_BEATS; i++) beat_memory[i] = {1'b1, 255'b0};
    for (int i = 0; i < MAX_CUS; i++) cu_memory[i] = {1'b1, 39'b0};
    for (int i = 0; i < MAX_CANDS; i++) cand_memory[i] = {1'b1, 71'b0};
    path = {case_dir, "/", name, "_cus.hex"};
    $readmemh(path, cu_memory);
    path = {case_dir, "/", name, "_cu.hex"};
    $readmemh(path, beat_memory);
    path = {case_dir, "/", name, "_cand.hex"};
    $readmemh(path, cand_memory);

    cu_total = 0;
    while (cu_total < MAX_CUS && !cu_memory[cu_total][39]) cu_total++;
    beat_total = 0;
    while (beat_total < MAX_BEATS && !beat_memory[beat_total][255]) beat_total++;
    cand_total = 0;
    while (cand_total < MAX_CANDS && !cand_memory[cand_total][71]) cand_total++;
    if (cu_total == 0 || beat_total == 0) begin
      fail($sformatf("scenario %s: no CU read from %s", name, case_dir));
      $finish;
    end

    sum_beats = 0;
    sum_cands = 0;
    for (int c = 0; c < cu_total; c++) begin
      cu_beat_base[c] = sum_beats;
      cu_cand_base[c] = sum_cands;
      sum_beats += int'(cu_memory[c][7:0]);
      sum_cands += int'(cu_memory[c][31:16]);
    end
    if (sum_beats != beat_total || sum_cands != cand_total) begin
      fail($sformatf("scenario %s: %0d beats and %0d candidates listed, %0d and %0d read",
                     name, sum_beats, sum_cands, beat_total, cand_total));
      $finish;
    end
    for (int c = 0; c < cu_total; c++) begin
      if (cu_memory[c][13] && (cu_memory[c][31:16] != 0 || c == cu_total - 1)) begin
        fail($sformatf("scenario %s: continued CU %0d has candidates or no CU after it", name, c));
        $finish;
      end
    end
    previous_cu = 0;
    for (int i = 0; i < cand_total; i++) begin
      int cu_index;
      cu_index = int'(cand_memory[i][47:40]);
      if (cu_index < previous_cu || cu_index >= cu_total
          || i < cu_cand_base[cu_index] || i >= cu_cand_base[cu_index] + int'(cu_memory[cu_index][31:16])) begin
        fail($sformatf("scenario %s: candidate %0d lists CU %0d out of order", name, i, cu_index));
        $finish;
      end
      previous_cu = cu_index;
    end
    $display("scenario %s: %0d CUs, %0d beats, %0d candidates", name, cu_total, beat_total, cand_total);
  endtask

  // The first clean CU of a shape with a defined cost.
  function automatic int find_cu(input logic [3:0] code);
    for (int c = 0; c < cu_total; c++) begin
      if (cu_memory[c][11:8] == code && int'(cu_memory[c][7:0]) == size_words(code)
          && cu_memory[c][12] && !cu_memory[c][13] && !size_flagged(code) && cu_memory[c][31:16] != 0
          && cand_memory[cu_cand_base[c]][32]) return c;
    end
    return -1;
  endfunction

  // LOAD AND CANDIDATE PROGRAM
  typedef struct packed {
    logic [239:0] data;
    logic         start;
    logic         last;
    logic [3:0]   size;
    logic [11:0]  load;
  } beat_t;

  typedef struct packed {
    logic [15:0] desc;
    logic [11:0] load;
    logic        defined;
    logic [25:0] cost;
    logic        pair;                            // sent on the same edge as the next load's last beat
  } cand_t;

  beat_t program_beats [0:MAX_PROGRAM-1];
  cand_t program_cands [0:MAX_CANDS-1];
  int program_length = 0;
  int cand_length = 0;
  int load_total = 0;
  int load_first_beat [0:MAX_LOADS-1];
  int load_cands_before [0:MAX_LOADS-1];

  function automatic int new_load();
    load_first_beat[load_total] = program_length;
    load_cands_before[load_total] = cand_length;
    load_total++;
    return load_total - 1;
  endfunction

  function automatic void add_beats(input int load, input int record, input int first_word, input int count,
                                    input logic [3:0] code, input bit start_first, input bit with_last);
    int words;
    words = int'(cu_memory[record][7:0]);
    for (int b = 0; b < count; b++) begin
      beat_t beat;
      beat.data = beat_memory[cu_beat_base[record] + (first_word + b) % words][239:0];
      beat.start = start_first && b == 0;
      beat.last = with_last && b == count - 1;
      beat.size = code;
      beat.load = 12'(load);
      program_beats[program_length] = beat;
      program_length++;
    end
  endfunction

  function automatic int add_record_load(input int record);
    int load;
    load = new_load();
    continued_load = -1;
    add_beats(load, record, 0, int'(cu_memory[record][7:0]), cu_memory[record][11:8], cu_memory[record][12], 1'b1);
    return load;
  endfunction

  function automatic void add_candidate(input logic [15:0] desc, input int load, input bit defined,
                                        input logic [25:0] cost, input bit pair);
    cand_t cand;
    cand.desc = desc;
    cand.load = 12'(load);
    cand.defined = defined;
    cand.cost = cost;
    cand.pair = pair;
    program_cands[cand_length] = cand;
    cand_length++;
  endfunction

  // Candidate i of a record, wrapping, so a record's candidates can be sent again.
  function automatic void add_record_candidate(input int record, input int load, input int index, input bit pair);
    logic [71:0] line;
    line = cand_memory[cu_cand_base[record] + index % int'(cu_memory[record][31:16])];
    add_candidate(line[63:48], load, line[32], line[25:0], pair);
  endfunction

  // A continued entry ends without cu_last, and the next entry restarts the
  // same load with cu_start, so both go under one load number.
  int continued_load = -1;

  function automatic void add_record(input int record);
    int load;
    int count;
    logic [71:0] line;
    if (continued_load >= 0) load = continued_load;
    else load = new_load();
    add_beats(load, record, 0, int'(cu_memory[record][7:0]), cu_memory[record][11:8], cu_memory[record][12],
              !cu_memory[record][13]);
    continued_load = cu_memory[record][13] ? load : -1;
    count = int'(cu_memory[record][31:16]);
    for (int i = 0; i < count; i++) begin
      line = cand_memory[cu_cand_base[record] + i];
      add_candidate(line[63:48], load, line[32], line[25:0], line[33]);
    end
  endfunction

  // CORE-SIDE MODEL
  typedef struct packed {
    int          accepted;
    int          first_read;
    int          last_read;
    int          cost_edge;
    logic [6:0]  tag;
    logic [25:0] cost;
    logic        check_value;
  } flight_t;

  flight_t flights [$];
  event slot_done;
  bit   checking = 1'b0;
  bit   stream_go = 1'b0;
  bit   load_pause = 1'b0;
  bit   cand_pause = 1'b0;
  int   gap_percent = 0;
  int   pass_percent = 50;
  int   beat_pos = 0;
  int   cand_pos = 0;
  bit   beat_presenting = 1'b0;
  bit   cand_presenting = 1'b0;
  bit   edge_reset_n = 1'b1;
  bit   in_reset = 1'b0;
  int   settle_slot = 0;
  bit   last_cu_ready = 1'b0;
  bit   last_cand_ready = 1'b0;
  bit   last_cost_valid = 1'b0;

  bit          loaded_any = 1'b0;
  int          first_load_slot = 0;
  int          current_load = -1;
  bit          current_side = 1'b0;
  bit          next_side = 1'b0;
  bit          load_active = 1'b0;
  bit          load_side = 1'b0;
  int          load_count = 0;
  logic [3:0]  load_size = '0;
  logic [4:0]  load_flags = '0;
  bit          side_loaded [2];
  logic [3:0]  side_size [2];
  bit          side_flagged [2];
  int          busy_until [2][2];
  int          last_read = NONE;
  int          next_bank_since = 0;
  int          occupancy_previous = 0;

  logic [4:0]  error_model = '0;
  logic [1:0]  ctrl_model = 2'b11;
  int          enable_known = 1;                // 1, 0, or -1 while a CTRL write is under way
  bit          ctrl_unsure = 1'b0;              // CTRL stays unknown to the ready checks across core resets
  int          enable_since = 0;
  bit          count_enable_model = 1'b1;
  int          cus_model = 0;
  int          costs_model = 0;
  int          stalls_model = 0;
  int          idle_starts_model = 0;
  bit          stalls_exact = 1'b1;

  int          costs_seen = 0;
  int          latency_worst = 0;
  int          cost_slots [$];
  int          pairs_sent = 0;
  int          idle_first_reads = 0;
  logic [6:0]  held_tag = '0;
  logic [25:0] held_value = '0;
  bit          hold_armed = 1'b0;
  logic [256:0] pass_history [4];
  logic [255:0] pass_out_previous = '0;

  always @(posedge core_clk) edge_reset_n = core_rst_n;

  always @(negedge core_clk) begin
    slot = slot + 1;
    engine_step();
    -> slot_done;
  end

  function automatic void core_reset_model();
    int restart;
    flights.delete();
    last_read = NONE;
    for (int s = 0; s < 2; s++) begin
      side_loaded[s] = 1'b0;
      side_flagged[s] = 1'b0;
      side_size[s] = '0;
      busy_until[s][0] = NONE;
      busy_until[s][1] = NONE;
    end
    loaded_any = 1'b0;
    current_load = -1;
    current_side = 1'b0;
    next_side = 1'b0;
    load_active = 1'b0;
    load_count = 0;
    load_flags = '0;
    error_model = '0;
    ctrl_model = 2'b11;
    count_enable_model = 1'b1;
    enable_known = ctrl_unsure ? -1 : 1;
    cus_model = 0;
    costs_model = 0;
    stalls_model = 0;
    idle_starts_model = 0;
    hold_armed = 1'b0;

    // Restart at the oldest load that a pending candidate or beat still needs.
    restart = load_total;
    if (cand_pos < cand_length) restart = int'(program_cands[cand_pos].load);
    if (beat_pos < program_length && int'(program_beats[beat_pos].load) < restart)
      restart = int'(program_beats[beat_pos].load);
    beat_pos = (restart < load_total) ? load_first_beat[restart] : program_length;
    beat_presenting = 1'b0;
    cand_presenting = 1'b0;
  endfunction

  function automatic void take_candidate();
    cand_t   cand;
    flight_t flight;
    int      words;
    cand = program_cands[cand_pos];
    cand_presenting = 1'b0;
    cand_pos++;
    if (!loaded_any) begin
      fail($sformatf("candidate tag %0d taken before any CU was loaded", cand.desc[6:0]));
      return;
    end
    if (int'(cand.load) != current_load)
      fail($sformatf("bench sent the candidate of load %0d while load %0d is current", cand.load, current_load));
    if (!cand.defined && !side_flagged[current_side])
      fail($sformatf("scenario gives no cost for tag %0d although its load raised no error", cand.desc[6:0]));
    words = size_words(side_size[current_side]);
    flight.accepted = slot;
    flight.first_read = max2(slot + 2, last_read + read_step);
    flight.last_read = flight.first_read + read_step * (words - 1);
    flight.cost_edge = flight.last_read + latency;
    flight.tag = cand.desc[6:0];
    flight.cost = cand.cost;
    flight.check_value = cand.defined && !side_flagged[current_side];
    if (slot + 2 > last_read + read_step) begin
      idle_first_reads++;
      if (count_enable_model) idle_starts_model++;
    end
    last_read = flight.last_read;
    busy_until[current_side][0] = max2(busy_until[current_side][0],
                                       flight.first_read + read_step * ((words > 64 ? 64 : words) - 1));
    if (words > 64) busy_until[current_side][1] = max2(busy_until[current_side][1], flight.last_read);
    if (cand.desc[9] && cand.desc[8:7] == 2'd0) error_model[4] = 1'b1;
    flights.push_back(flight);
  endfunction

  // The bank that the next beat would write, as {side, bank}.
  function automatic logic [1:0] next_bank();
    if (load_active) return {load_side, 1'b0} | {1'b0, (load_count % 128) >= 64};
    return {next_side, 1'b0};
  endfunction

  function automatic void take_beat();
    beat_t beat;
    logic [1:0] bank_before;
    bank_before = next_bank();
    beat = program_beats[beat_pos];
    beat_presenting = 1'b0;
    beat_pos++;
    if (!load_active) begin
      load_active = 1'b1;
      load_side = next_side;
      load_count = 0;
      load_size = beat.size;
      load_flags = '0;
      load_flags[1] = !beat.start;
      load_flags[3] = size_flagged(beat.size);
      side_loaded[load_side] = 1'b0;
    end else if (beat.start) begin
      load_count = 0;
      load_size = beat.size;
      load_flags[2] = 1'b1;
      if (size_flagged(beat.size)) load_flags[3] = 1'b1;
    end
    load_count++;
    if (beat.last) begin
      if (load_count != size_words(load_size)) load_flags[0] = 1'b1;
      load_active = 1'b0;
      side_loaded[load_side] = 1'b1;
      side_size[load_side] = load_size;
      side_flagged[load_side] = |load_flags[3:0];
      current_side = load_side;
      next_side = !load_side;
      current_load = int'(beat.load);
      if (!loaded_any) first_load_slot = slot;
      loaded_any = 1'b1;
      if (count_enable_model) cus_model++;
    end
    error_model = error_model | load_flags;
    if (next_bank() != bank_before) next_bank_since = slot;
  endfunction

  function automatic void check_cost(input bit reset_now);
    flight_t flight;
    if (cost_valid && last_cost_valid)
      fail($sformatf("cost_valid high for a second cycle (tag %0d)", cost_tag));
    if (reset_now) begin
      if (cost_valid) fail("cost_valid high during core reset");
      return;
    end
    if (cost_valid) begin
      if (flights.size() == 0) begin
        fail($sformatf("unexpected cost: tag %0d value %0d", cost_tag, cost_value));
      end else begin
        flight = flights.pop_front();
        if (flight.cost_edge != slot)
          fail($sformatf("cost of tag %0d at edge %0d, expected at %0d (taken at %0d, first read %0d, last read %0d)",
                         flight.tag, slot, flight.cost_edge, flight.accepted, flight.first_read, flight.last_read));
        if (cost_tag != flight.tag)
          fail($sformatf("cost tag %0d, expected %0d", cost_tag, flight.tag));
        if (flight.check_value && cost_value != flight.cost)
          fail($sformatf("cost of tag %0d is %0d, expected %0d", flight.tag, cost_value, flight.cost));
        latency_worst = max2(latency_worst, slot - flight.last_read);
        cost_slots.push_back(slot);
        costs_seen++;
        if (count_enable_model) costs_model++;
      end
    end else if (flights.size() != 0 && flights[0].cost_edge <= slot) begin
      flight = flights.pop_front();
      fail($sformatf("no cost for tag %0d at edge %0d (taken at %0d, last read %0d)",
                     flight.tag, flight.cost_edge, flight.accepted, flight.last_read));
    end

    if (hold_armed && !cost_valid && (cost_tag != held_tag || cost_value != held_value))
      fail($sformatf("cost_tag/cost_value changed to %0d/%0d without cost_valid (held %0d/%0d)",
                     cost_tag, cost_value, held_tag, held_value));
  endfunction

  function automatic void check_ready(input bit cu_ready_now, input bit cand_ready_now);
    logic [1:0] bank;
    int busy;
    int queued;
    int occupancy;
    bit settled;
    bit enabled;

    settled = slot >= settle_slot;
    enabled = enable_known == 1 && slot >= enable_since + MARGIN;
    bank = next_bank();
    busy = busy_until[bank[1]][bank[0]];
    if (cu_ready_now) begin
      if (enable_known == 0) fail("cu_ready high while CTRL.enable is 0");
      if (busy >= slot + MARGIN)
        fail($sformatf("cu_ready high while side %0d bank %0d is read until edge %0d", bank[1], bank[0], busy));
    end else if (settled && enabled && busy <= slot - MARGIN && slot >= next_bank_since + 2) begin
      fail($sformatf("cu_ready low although side %0d bank %0d is free since edge %0d", bank[1], bank[0], busy));
    end

    queued = 0;
    occupancy = 0;
    foreach (flights[i]) begin
      if (flights[i].first_read > slot + 2) queued++;
      if (flights[i].last_read >= slot - 1) occupancy++;
    end
    if (cand_ready_now) begin
      if (!loaded_any) fail("cand_ready high before a CU has been loaded since reset");
      if (enable_known == 0) fail("cand_ready high while CTRL.enable is 0");
      if (queued >= QUEUE_DEPTH) fail($sformatf("cand_ready high with %0d candidates waiting", queued));
    end else if (settled && enabled && loaded_any && slot >= first_load_slot + MARGIN
                 && occupancy < QUEUE_DEPTH && occupancy_previous < QUEUE_DEPTH) begin
      fail($sformatf("cand_ready low with %0d candidates held", occupancy));
    end
    occupancy_previous = occupancy;
  endfunction

  function automatic void check_pass();
    logic [256:0] expected;
    expected = pass_history[(slot + 2) % 4];
    if (slot >= 3) begin
      if (pass_out_valid != expected[256])
        fail($sformatf("pass_out_valid %0d, expected %0d", pass_out_valid, expected[256]));
      else if (pass_out_valid && pass_out_data != expected[255:0])
        fail("pass_out_data differs from pass_in_data two cycles earlier");
      if (!pass_out_valid && pass_out_data != pass_out_previous)
        fail("pass_out_data changed while pass_out_valid is low");
    end
  endfunction

  function automatic bit pair_due();
    beat_t beat;
    cand_t cand;
    if (beat_pos >= program_length || cand_pos >= cand_length) return 1'b0;
    beat = program_beats[beat_pos];
    cand = program_cands[cand_pos];
    return beat.last && cand.pair && loaded_any && int'(cand.load) == current_load
           && int'(beat.load) == current_load + 1 && cand_pos == load_cands_before[int'(beat.load)] - 1;
  endfunction

  function automatic bit gap();
    return gap_percent != 0 && $urandom_range(99) < gap_percent;
  endfunction

  function automatic bit beat_may_go();
    beat_t beat;
    if (!stream_go || load_pause || beat_pos >= program_length) return 1'b0;
    beat = program_beats[beat_pos];
    if (beat.last && cand_pos < load_cands_before[int'(beat.load)]) return 1'b0;
    return !gap();
  endfunction

  function automatic bit cand_may_go();
    cand_t cand;
    if (!stream_go || cand_pause || cand_pos >= cand_length) return 1'b0;
    cand = program_cands[cand_pos];
    if (cand.pair) return 1'b0;
    // Before the first load after reset a candidate may wait at the port, since
    // cand_ready stays low until that load completes.
    if (loaded_any) begin
      if (int'(cand.load) != current_load) return 1'b0;
    end else begin
      if (beat_pos >= program_length || program_beats[beat_pos].load != cand.load) return 1'b0;
    end
    return !gap();
  endfunction

  function automatic void drive_core_inputs(input bit cu_ready_now, input bit cand_ready_now, input bit reset_now);
    beat_t beat;
    cand_t cand;
    if (!beat_presenting && !cand_presenting && pair_due()) begin
      if (stream_go && !load_pause && !cand_pause && cu_ready_now && cand_ready_now && !reset_now) begin
        beat_presenting = 1'b1;
        cand_presenting = 1'b1;
        pairs_sent++;
      end
    end else begin
      if (!beat_presenting && beat_may_go()) beat_presenting = 1'b1;
      if (!cand_presenting && cand_may_go()) cand_presenting = 1'b1;
    end

    if (beat_presenting) begin
      beat = program_beats[beat_pos];
      cu_valid = 1'b1;
      cu_data = beat.data;
      cu_start = beat.start;
      cu_last = beat.last;
      cu_size = beat.size;
    end else begin
      cu_valid = 1'b0;
      cu_data = junk256()[239:0];
      cu_start = 1'($urandom);
      cu_last = 1'($urandom);
      cu_size = 4'($urandom);
    end
    if (cand_presenting) begin
      cand = program_cands[cand_pos];
      cand_valid = 1'b1;
      cand_desc = cand.desc;
    end else begin
      cand_valid = 1'b0;
      cand_desc = 16'($urandom);
    end

    if (cu_valid && !cu_ready_now) begin
      if (reset_now || slot < settle_slot) stalls_exact = 1'b0;
      else if (count_enable_model) stalls_model++;
    end

    pass_in_valid = $urandom_range(99) < pass_percent;
    pass_in_data = junk256();
    pass_history[slot % 4] = {pass_in_valid, pass_in_data};
  endfunction

  function automatic void engine_step();
    bit reset_now;
    bit reset_edge;
    bit cu_ready_now;
    bit cand_ready_now;
    reset_now = !core_rst_n;
    reset_edge = !edge_reset_n;
    cu_ready_now = cu_ready;
    cand_ready_now = cand_ready;

    // TRANSFERS AT THE EDGE JUST PASSED
    // The candidate goes first, so that one taken with a last beat binds to the older CU.
    if (checking && !reset_edge && cand_valid && last_cand_ready) take_candidate();
    if (checking && !reset_edge && cu_valid && last_cu_ready) take_beat();

    if (reset_now || reset_edge) begin
      core_reset_model();
      in_reset = 1'b1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      settle_slot = slot + READY_SETTLE;
      enable_since = settle_slot;
    end

    // OUTPUT CHECKS
    if (checking) begin
      if (reset_now && (cu_ready_now || cand_ready_now))
        fail($sformatf("cu_ready %0d, cand_ready %0d during core reset", cu_ready_now, cand_ready_now));
      check_cost(reset_now);
      if (!in_reset) check_ready(cu_ready_now, cand_ready_now);
      check_pass();
    end
    pass_out_previous = pass_out_data;
    held_tag = cost_tag;
    held_value = cost_value;
    hold_armed = !in_reset && slot >= settle_slot;
    last_cost_valid = cost_valid;

    drive_core_inputs(cu_ready_now, cand_ready_now, reset_now);
    last_cu_ready = cu_ready_now && !reset_now;
    last_cand_ready = cand_ready_now && !reset_now;
  endfunction

  task automatic wait_slots(input int count);
    repeat (count) @(slot_done);
  endtask

  function automatic bit stream_idle();
    return beat_pos >= program_length && cand_pos >= cand_length && flights.size() == 0
           && !beat_presenting && !cand_presenting;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int start;
    start = slot;
    while (!stream_idle()) begin
      @(slot_done);
      if (slot - start > limit) begin
        fatal($sformatf("%s did not finish within %0d cycles (beat %0d of %0d, candidate %0d of %0d, %0d costs due)",
                       what, limit, beat_pos, program_length, cand_pos, cand_length, flights.size()));
        return;
      end
    end
    wait_slots(4);
  endtask

  task automatic wait_until_beats(input int position, input int limit);
    int start;
    start = slot;
    while (beat_pos < position) begin
      @(slot_done);
      if (slot - start > limit) begin
        fatal($sformatf("beat %0d not reached within %0d cycles", position, limit));
        return;
      end
    end
  endtask

  task automatic wait_until_cands(input int position, input int limit);
    int start;
    start = slot;
    while (cand_pos < position) begin
      @(slot_done);
      if (slot - start > limit) begin
        fatal($sformatf("candidate %0d not taken within %0d cycles", position, limit));
        return;
      end
    end
  endtask

  // APB MASTER
  // One access at a time. Signals change on the falling edge of apb_clk, and
  // apb_pready is judged there, half a cycle after the slave's edge.
  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS, APB_END} apb_state_t;
  apb_state_t  apb_state = APB_IDLE;
  event        apb_tick;
  bit          apb_request = 1'b0;
  bit          apb_done = 1'b0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_wdata = '0;
  logic [3:0]  apb_request_strb = '0;
  logic [31:0] apb_result_data = '0;
  bit          apb_result_error = 1'b0;
  bit          apb_result_aborted = 1'b0;
  int          apb_cycles = 0;
  int          apb_result_cycles = 0;
  realtime     apb_start_ns = 0;                // falling edge that drives the setup phase
  realtime     apb_end_ns = 0;                  // falling edge that sees apb_pready
  realtime     apb_result_start_ns = 0;
  realtime     apb_result_end_ns = 0;
  bit          apb_checking = 1'b0;

  always @(negedge apb_clk) begin
    apb_step();
    -> apb_tick;
  end

  function automatic void apb_idle_bus();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    apb_pstrb = 4'($urandom);
    apb_pprot = 3'($urandom);
  endfunction

  function automatic void apb_finish(input bit aborted);
    apb_result_aborted = aborted;
    apb_result_cycles = apb_cycles;
    apb_result_start_ns = apb_start_ns;
    apb_result_end_ns = aborted ? $realtime : apb_end_ns;
    apb_done = 1'b1;
  endfunction

  function automatic void apb_step();
    if (!apb_rst_n) begin
      if (apb_checking && apb_pready) fail("apb_pready high during APB reset");
      if (apb_state != APB_IDLE) apb_finish(1'b1);
      apb_state = APB_IDLE;
      apb_idle_bus();
      return;
    end
    case (apb_state)
      APB_IDLE: begin
        if (apb_checking && apb_pready) fail("apb_pready high with no access");
        if (apb_request) begin
          apb_request = 1'b0;
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = apb_request_write;
          apb_paddr = apb_request_addr;
          apb_pwdata = apb_request_write ? apb_request_wdata : $urandom;
          apb_pstrb = apb_request_write ? apb_request_strb : 4'b0000;
          apb_pprot = 3'($urandom);
          apb_cycles = 0;
          apb_start_ns = $realtime;
          apb_state = APB_SETUP;
        end else begin
          apb_idle_bus();
        end
      end
      APB_SETUP: begin
        if (apb_pready) fail("apb_pready high in the setup phase");
        apb_penable = 1'b1;
        apb_cycles = 1;
        apb_state = APB_ACCESS;
      end
      APB_ACCESS: begin
        if (apb_pready) begin
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr;
          apb_end_ns = $realtime;
          apb_state = APB_END;
        end else begin
          apb_cycles++;
          if (apb_cycles > 400) begin
            fail($sformatf("APB access to 0x%03h never completed", apb_paddr));
            apb_finish(1'b1);
            apb_state = APB_IDLE;
            apb_idle_bus();
          end
        end
      end
      default: begin
        if (apb_pready) fail("apb_pready high for a second cycle");
        apb_finish(1'b0);
        apb_state = APB_IDLE;
        apb_idle_bus();
      end
    endcase
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output bit error, output bit aborted);
    while (apb_state != APB_IDLE || apb_request || !apb_rst_n) @(apb_tick);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_strb = strb;
    apb_done = 1'b0;
    apb_request = 1'b1;
    while (!apb_done) @(apb_tick);
    rdata = apb_result_data;
    error = apb_result_error;
    aborted = apb_result_aborted;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, addr, 32'h0, 4'h0, data, error, aborted);
    if (aborted || error) fail($sformatf("read of 0x%03h: pslverr %0d, abandoned %0d", addr, error, aborted));
  endtask

  // A write returns the register's value from before the write.
  task automatic reg_write_checked(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                   input logic [31:0] previous, input string what);
    logic [31:0] returned;
    bit error;
    bit aborted;
    apb_access(1'b1, addr, data, strb, returned, error, aborted);
    if (aborted || error) fail($sformatf("%s: write of 0x%03h: pslverr %0d, abandoned %0d", what, addr, error, aborted));
    else if (returned != previous)
      fail($sformatf("%s: write of 0x%03h returned 0x%08h, expected the previous value 0x%08h", what, addr, returned, previous));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic expect_error_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                     input logic [3:0] strb, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_access(write, addr, wdata, strb, data, error, aborted);
    if (aborted || !error || data != 32'h0)
      fail($sformatf("%s: %s of 0x%03h gave pslverr %0d, prdata 0x%08h, expected an error with 0",
                     what, write ? "write" : "read", addr, error, data));
  endtask

  task automatic write_ctrl(input logic [31:0] value, input logic [3:0] strb);
    logic [1:0] next;
    next = strb[0] ? value[1:0] : ctrl_model;
    enable_known = -1;
    reg_write_checked(REG_CTRL, value, strb, {30'b0, ctrl_model}, "CTRL write");
    ctrl_model = next;
    count_enable_model = next[1];
    enable_known = int'(next[0]);
    enable_since = slot;
  endtask

  function automatic logic [31:0] status_model(input bit sweep_busy, input int queue_level);
    logic [31:0] status;
    status = '0;
    status[3:0] = 4'(queue_level);
    status[4] = side_loaded[0];
    status[5] = side_loaded[1];
    status[6] = load_active;
    status[7] = current_side;
    status[8] = sweep_busy;
    return status;
  endfunction

  task automatic check_counters(input string what, input bit check_stalls);
    expect_read(REG_CUS_LOADED, 32'(cus_model), {what, ", CUS_LOADED"});
    expect_read(REG_COSTS_SENT, 32'(costs_model), {what, ", COSTS_SENT"});
    if (check_stalls) begin
      if (!stalls_exact) fail({what, ": bench lost track of the load stall count"});
      expect_read(REG_LOAD_STALLS, 32'(stalls_model), {what, ", LOAD_STALLS"});
    end
  endtask

  // Reads taken while the block is idle, where every register has one value.
  task automatic check_quiet_registers(input string what);
    check_counters(what, 1'b1);
    expect_read(REG_ERROR, {27'b0, error_model}, {what, ", ERROR"});
    expect_read(REG_STATUS, status_model(1'b0, 0), {what, ", STATUS"});
    expect_read(REG_CTRL, {30'b0, ctrl_model}, {what, ", CTRL"});
  endtask

  // SWEEP_IDLE counts the same few cycles for every candidate that starts an
  // idle sweep, but whether the cycle in which the sweep loads the queue entry
  // still counts as queued is not fixed, so the bench learns that number (1 or
  // 2) from the first check and holds every later check to it.
  int idle_cycles_per_start = 0;

  task automatic check_sweep_idle(input string what);
    logic [31:0] value;
    reg_read(REG_SWEEP_IDLE, value);
    if (idle_cycles_per_start == 0 && idle_starts_model > 0) begin
      if (value == 32'(idle_starts_model) || value == 32'(2 * idle_starts_model)) begin
        idle_cycles_per_start = int'(value) / idle_starts_model;
        $display("SWEEP_IDLE counts %0d cycles for each idle start", idle_cycles_per_start);
      end else begin
        fail($sformatf("%s: SWEEP_IDLE %0d after %0d idle starts", what, value, idle_starts_model));
      end
    end else if (value != 32'(idle_cycles_per_start * idle_starts_model)) begin
      fail($sformatf("%s: SWEEP_IDLE %0d, expected %0d (%0d idle starts)", what, value,
                     idle_cycles_per_start * idle_starts_model, idle_starts_model));
    end
  endtask

  task automatic clear_counters();
    reg_write_checked(REG_COUNTER_CLEAR, 32'h1, 4'b0001, 32'h0, "COUNTER_CLEAR");
    cus_model = 0;
    costs_model = 0;
    stalls_model = 0;
    idle_starts_model = 0;
    stalls_exact = 1'b1;
  endtask

  // RESETS AND CLOCKS
  task automatic core_clock();
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  endtask

  task automatic apb_clock();
    #1.3;
    forever begin
      apb_clk = 1'b1;
      #2.5 apb_clk = 1'b0;
      #2.5;
    end
  endtask

  task automatic power_up();
    #0.2;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_slots(2);
    checking = 1'b1;
    wait_slots(20);
    @(apb_tick);
    apb_rst_n = 1'b1;
    @(apb_tick);
    apb_checking = 1'b1;
    @(slot_done);
    core_rst_n = 1'b1;
    wait_slots(READY_SETTLE + 12);
  endtask

  task automatic stream_all();
    for (int c = 0; c < cu_total; c++) add_record(c);
    stream_go = 1'b1;
  endtask

  function automatic int program_cycles();
    return 4 * program_length + 160 * cand_length + 2000;
  endfunction

  // RUNS
  task automatic run_workload();
    int first;
    int steady;
    real mean;
    read_scenario("workload");
    stream_all();
    wait_idle(program_cycles(), "workload");
    if (costs_seen != cand_total) fail($sformatf("%0d costs for %0d candidates", costs_seen, cand_total));
    if (cost_slots.size() < 4) begin
      fail("workload too short for a steady-state figure");
    end else begin
      first = 2;
      steady = cost_slots.size() - 1 - first;
      mean = real'(cost_slots[cost_slots.size() - 1] - cost_slots[first]) / real'(steady);
      if ((cost_slots[cost_slots.size() - 1] - cost_slots[first]) % steady == 0)
        $display("FIGURE candidate_cycles %0d", (cost_slots[cost_slots.size() - 1] - cost_slots[first]) / steady);
      else
        $display("FIGURE candidate_cycles %0.2f", mean);
      $display("FIGURE latency_cycles %0d", latency_worst);
      if (mean > real'(CANDIDATE_CYCLES_LIMIT * read_step))
        fail($sformatf("%0.2f cycles per candidate, limit %0d", mean, CANDIDATE_CYCLES_LIMIT * read_step));
    end
    if (latency_worst > LATENCY_LIMIT) fail($sformatf("latency %0d, limit %0d", latency_worst, LATENCY_LIMIT));
    check_quiet_registers("after the workload");
  endtask

  task automatic run_stream(input string name, input int gaps);
    read_scenario(name);
    gap_percent = gaps;
    stream_all();
    wait_idle(program_cycles() * (gaps > 0 ? 3 : 1), name);
    gap_percent = 0;
    if (costs_seen != cand_length) fail($sformatf("%0d costs for %0d candidates", costs_seen, cand_length));
  endtask

  // Sends the last CU's candidates again, each taken at a set distance from
  // the previous one's last read, across the boundary between a queued start
  // and an idle one. The engine presents a candidate in the slot after the
  // pause is lifted, so it is taken one edge later.
  task automatic replay_at(input int record, input int index, input int target);
    if (target < slot + 3) target = slot + 3;
    add_record_candidate(record, current_load, index, 1'b0);
    while (slot < target - 2) @(slot_done);
    cand_pause = 1'b0;
    @(slot_done);
    cand_pause = 1'b1;
    if (!cand_ready) fail($sformatf("cand_ready low one edge before edge %0d on a lightly loaded block", target));
    wait_until_cands(cand_length, 50);
    if (flights.size() == 0 || flights[flights.size() - 1].accepted != target)
      fail($sformatf("replayed candidate not taken at edge %0d", target));
  endtask

  task automatic replay_idle_starts();
    int record;
    record = cu_total - 1;
    cand_pause = 1'b1;
    replay_at(record, 0, slot + 20);
    for (int offset = -3; offset <= 4; offset++) replay_at(record, offset + 4, last_read + offset);
    replay_at(record, 1, last_read + 40);
    cand_pause = 1'b0;
    wait_idle(2000, "replayed candidates");
  endtask

  task automatic run_mixed();
    run_stream("mixed", 0);
    if (pairs_sent == 0) fail("no candidate went out on the same edge as a last beat");
    replay_idle_starts();
    if (idle_first_reads < 5) fail($sformatf("only %0d idle starts were exercised", idle_first_reads));
    check_quiet_registers("after the mixed stream");
  endtask

  task automatic run_queue();
    int first_load_cands;
    read_scenario("queue");
    if (int'(cu_memory[0][31:16]) <= QUEUE_DEPTH) fail("queue scenario holds no more candidates than the queue");
    stream_all();
    first_load_cands = int'(cu_memory[0][31:16]);
    // While the first CU's candidates back up, the next load must run up to its last beat.
    wait_until_cands(QUEUE_DEPTH + 2, 4000);
    if (beat_pos < load_first_beat[1] + 32)
      fail($sformatf("the next load has only %0d beats in while the queue is full", beat_pos - load_first_beat[1]));
    // Right after a refill the queue stays full for most of a 32x32 sweep.
    begin
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (status != status_model(1'b1, QUEUE_DEPTH))
        fail($sformatf("STATUS 0x%08h with a full queue, expected 0x%08h", status, status_model(1'b1, QUEUE_DEPTH)));
    end
    wait_until_cands(first_load_cands, 4000);
    if (beat_pos != load_first_beat[2] - 1)
      fail($sformatf("next load stands at beat %0d when the last candidate of the first CU is taken, expected %0d",
                     beat_pos - load_first_beat[1], load_first_beat[2] - 1 - load_first_beat[1]));
    wait_idle(program_cycles(), "queue");
    check_quiet_registers("after the queue stream");
  endtask

  // Loads as the scenario lists them, one at a time, each followed by its
  // ERROR bits and a clear. A continued entry leaves its load open for the next.
  task automatic run_errors();
    read_scenario("errors");
    stream_go = 1'b1;
    for (int c = 0; c < cu_total; c++) begin
      add_record(c);
      wait_idle(program_cycles(), $sformatf("errors CU %0d", c));
      expect_read(REG_ERROR, {27'b0, error_model}, $sformatf("ERROR after errors CU %0d", c));
      expect_read(REG_STATUS, status_model(1'b0, 0), $sformatf("STATUS after errors CU %0d", c));
      reg_write_checked(REG_ERROR, 32'hFFFF_FFFF, 4'b0001, {27'b0, error_model}, "ERROR clear");
      error_model = '0;
      expect_read(REG_ERROR, 32'h0, $sformatf("ERROR cleared after errors CU %0d", c));
    end
    check_quiet_registers("after the error loads");
  endtask

  // Counters under a controlled sequence, strobes, W1C, unmapped offsets and CTRL.enable.
  task automatic run_regs();
    int record8;
    int record32;
    int load;
    logic [31:0] data;
    int beats_before;
    int first;
    read_scenario("sizes");
    record8 = find_cu(4'b0000);
    record32 = find_cu(4'b1010);
    if (record8 < 0 || record32 < 0) begin
      fail("sizes scenario has no clean 8x8 or 32x32 CU");
      return;
    end

    // RESET VALUES
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, 32'h3, "CTRL at reset");
    expect_read(REG_STATUS, 32'h0, "STATUS at reset");
    expect_read(REG_ERROR, 32'h0, "ERROR at reset");
    expect_read(REG_CUS_LOADED, 32'h0, "CUS_LOADED at reset");
    expect_read(REG_COSTS_SENT, 32'h0, "COSTS_SENT at reset");
    expect_read(REG_LOAD_STALLS, 32'h0, "LOAD_STALLS at reset");
    expect_read(REG_SWEEP_IDLE, 32'h0, "SWEEP_IDLE at reset");
    expect_read(REG_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");

    // UNMAPPED AND MISALIGNED
    foreach (UNMAPPED[i]) begin
      expect_error_access(1'b0, UNMAPPED[i], 32'h0, 4'h0, "unmapped read");
      expect_error_access(1'b1, UNMAPPED[i], 32'h0, 4'hF, "unmapped write");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error_access(1'b0, 12'(offset), 32'h0, 4'h0, "misaligned read");
      expect_error_access(1'b1, 12'(4 + offset), 32'h0, 4'hF, "misaligned write");
      expect_error_access(1'b0, 12'(8 + offset), 32'h0, 4'h0, "misaligned read");
    end
    expect_read(REG_CTRL, 32'h3, "CTRL after unmapped and misaligned writes");

    // READ-ONLY REGISTERS IGNORE WRITES
    reg_write_checked(REG_ID, 32'hFFFF_FFFF, 4'hF, ID_VALUE, "ID write");
    reg_write_checked(REG_STATUS, 32'hFFFF_FFFF, 4'hF, 32'h0, "STATUS write");
    foreach (COUNTERS[i]) reg_write_checked(COUNTERS[i], 32'hFFFF_FFFF, 4'hF, 32'h0, "counter write");
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    check_quiet_registers("after writes to read-only registers");

    // CTRL STROBES
    write_ctrl(32'h0, 4'b0000);
    expect_read(REG_CTRL, 32'h3, "CTRL after a write with no strobe");
    write_ctrl(32'h0, 4'b1110);
    expect_read(REG_CTRL, 32'h3, "CTRL after a write to its upper bytes");
    write_ctrl(32'hFFFF_FF00, 4'b1111);
    expect_read(REG_CTRL, 32'h0, "CTRL after writing 0");
    wait_slots(20);
    write_ctrl(32'hFFFF_FFFE, 4'b0001);
    expect_read(REG_CTRL, 32'h2, "CTRL after writing 2");
    write_ctrl(32'hFFFF_FFFF, 4'b0001);
    expect_read(REG_CTRL, 32'h3, "CTRL after writing all ones");

    // COUNTERS: BANK STALLS, IDLE AND QUEUED STARTS
    // The first 32x32 candidate holds bank 0 of side 0 for 64 reads, so the
    // third load, into side 0 again, is refused until then.
    stream_go = 1'b1;
    load = add_record_load(record32);
    add_record_candidate(record32, load, 0, 1'b0);
    load = add_record_load(record8);
    add_record_candidate(record8, load, 0, 1'b0);
    add_record_candidate(record8, load, 1, 1'b0);
    load = add_record_load(record32);
    add_record_candidate(record32, load, 1, 1'b0);
    wait_idle(program_cycles(), "regs counter sequence");
    if (stalls_model == 0) fail("the counter sequence made no load stall");
    check_quiet_registers("after the counter sequence");
    check_sweep_idle("after the counter sequence");

    // Counting off: a refused load and a candidate change no counter.
    write_ctrl(32'h0, 4'b0001);
    load = add_record_load(record8);
    add_record_candidate(record8, load, 0, 1'b0);
    wait_slots(40);
    if (beat_pos != load_first_beat[load]) fail("a beat was taken while CTRL.enable was 0");
    write_ctrl(32'h1, 4'b0001);
    wait_idle(program_cycles(), "load with counting off");
    check_quiet_registers("with counting off");
    check_sweep_idle("with counting off");

    // COUNTER_CLEAR strobes, a misaligned alias, then a clear with counting off.
    expect_error_access(1'b1, REG_COUNTER_CLEAR + 12'h1, 32'h1, 4'hF, "misaligned COUNTER_CLEAR");
    reg_write_checked(REG_COUNTER_CLEAR, 32'h0, 4'hF, 32'h0, "COUNTER_CLEAR write of 0");
    reg_write_checked(REG_COUNTER_CLEAR, 32'h1, 4'b0000, 32'h0, "COUNTER_CLEAR write without strobe");
    reg_write_checked(REG_COUNTER_CLEAR, 32'hFFFF_FFFE, 4'b1111, 32'h0, "COUNTER_CLEAR write of bit 0 = 0");
    reg_write_checked(REG_LOAD_STALLS, 32'h0, 4'hF, 32'(stalls_model), "LOAD_STALLS write");
    reg_write_checked(REG_CUS_LOADED, 32'h0, 4'hF, 32'(cus_model), "CUS_LOADED write");
    check_quiet_registers("after writes that must not clear");
    check_sweep_idle("after writes that must not clear");
    clear_counters();
    expect_read(REG_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR reads");
    check_quiet_registers("after COUNTER_CLEAR with counting off");
    check_sweep_idle("after COUNTER_CLEAR with counting off");
    write_ctrl(32'h3, 4'b0001);

    // STATUS WITH A SWEEP RUNNING AND CANDIDATES QUEUED
    cand_pause = 1'b1;
    load = add_record_load(record32);
    for (int i = 0; i < 4; i++) add_record_candidate(record32, load, i, 1'b0);
    wait_until_beats(program_length, 2000);
    wait_slots(4);
    first = cand_pos;
    cand_pause = 1'b0;
    wait_until_cands(first + 4, 100);
    begin
      logic [31:0] status;
      logic [31:0] expected;
      reg_read(REG_STATUS, status);
      expected = status_model(1'b1, 3);
      if (status != expected && status != status_model(1'b1, 4))
        fail($sformatf("STATUS 0x%08h with one sweep and three queued, expected 0x%08h or level 4", status, expected));
    end

    // STATUS IN THE MIDDLE OF A LOAD
    wait_idle(program_cycles(), "queued candidates");
    load_pause = 1'b0;
    load = add_record_load(record32);
    add_record_candidate(record32, load, 0, 1'b0);
    wait_until_beats(load_first_beat[load] + 10, 500);
    load_pause = 1'b1;
    wait_slots(8);
    expect_read(REG_STATUS, status_model(1'b0, 0), "STATUS in the middle of a load");
    load_pause = 1'b0;
    wait_idle(program_cycles(), "load after the pause");

    // CTRL.ENABLE = 0 WITH WORK QUEUED AND A LOAD UNDER WAY
    load = add_record_load(record8);
    for (int i = 0; i < 3; i++) add_record_candidate(record8, load, i, 1'b0);
    load = add_record_load(record32);
    for (int i = 0; i < 2; i++) add_record_candidate(record32, load, i, 1'b0);
    load = add_record_load(record32);
    add_record_candidate(record32, load, 2, 1'b0);
    wait_until_beats(load_first_beat[load] + 70, 3000);
    write_ctrl(32'h2, 4'b0001);
    beats_before = beat_pos;
    wait_slots(300 * read_step);
    if (beat_pos != beats_before) fail("beats were taken while CTRL.enable was 0");
    if (flights.size() != 0) fail("queued work did not complete while CTRL.enable was 0");
    begin
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (status[8] || status[3:0] != 0 || status[6] != load_active)
        fail($sformatf("STATUS 0x%08h with CTRL.enable 0 after queued work", status));
    end
    write_ctrl(32'h3, 4'b0001);
    wait_idle(program_cycles(), "work after re-enable");
    check_quiet_registers("after CTRL.enable was 0");
    check_sweep_idle("after CTRL.enable was 0");

    // ERROR W1C, STROBES AND ALIASES
    load = new_load();
    add_beats(load, record8, 0, 3, 4'b0000, 1'b1, 1'b1);
    add_candidate(cand_memory[cu_cand_base[record8]][63:48], load, 1'b0, '0, 1'b0);
    wait_idle(program_cycles(), "short load");
    expect_read(REG_ERROR, 32'h1, "ERROR after a short load");
    reg_write_checked(REG_ERROR, 32'h1, 4'b0000, 32'h1, "ERROR write without strobe");
    reg_write_checked(REG_ERROR, 32'h0, 4'b1111, 32'h1, "ERROR write of 0");
    reg_write_checked(REG_ERROR, 32'hFFFF_FFFE, 4'b1111, 32'h1, "ERROR write of all but bit 0");
    expect_error_access(1'b1, REG_ERROR + 12'h2, 32'hFFFF_FFFF, 4'hF, "misaligned ERROR write");
    expect_error_access(1'b1, REG_ERROR + 12'h100, 32'hFFFF_FFFF, 4'hF, "ERROR alias write");
    expect_read(REG_ERROR, 32'h1, "ERROR after writes that must not clear");
    reg_write_checked(REG_ERROR, 32'h1, 4'b0001, 32'h1, "ERROR W1C");
    error_model = '0;
    expect_read(REG_ERROR, 32'h0, "ERROR after W1C");

    load = new_load();
    add_beats(load, record8, 0, 8, 4'b0000, 1'b0, 1'b1);
    load = new_load();
    add_beats(load, record8, 0, 2, 4'b0000, 1'b1, 1'b0);
    add_beats(load, record8, 0, 8, 4'b0000, 1'b1, 1'b1);
    // The CIIP candidate with weight 0 rides on the size-code-3 load, whose cost is undefined.
    load = new_load();
    add_beats(load, record32, 0, 128, 4'b1111, 1'b1, 1'b1);
    add_candidate(16'h0200 | 16'(7'h55), load, 1'b0, '0, 1'b0);
    wait_idle(program_cycles(), "error loads");
    if (error_model != 5'b11110) fail($sformatf("bench model holds ERROR 0x%02h, meant 0x1E", error_model));
    expect_read(REG_ERROR, 32'h1E, "ERROR after four kinds of error");
    reg_write_checked(REG_ERROR, 32'h02, 4'b0001, 32'h1E, "ERROR W1C of bit 1");
    expect_read(REG_ERROR, 32'h1C, "ERROR after clearing bit 1");
    reg_write_checked(REG_ERROR, 32'h14, 4'b0001, 32'h1C, "ERROR W1C of bits 2 and 4");
    expect_read(REG_ERROR, 32'h08, "ERROR after clearing bits 2 and 4");
    reg_write_checked(REG_ERROR, 32'h08, 4'b0001, 32'h08, "ERROR W1C of bit 3");
    error_model = '0;
    check_quiet_registers("at the end of the register run");
    check_sweep_idle("at the end of the register run");
  endtask

  // DOUBLE CORE RESETS
  // Each pulse that these cases drive is recorded, so that every CTRL access
  // can be judged against the resets around it.
  localparam real APB_HALF_NS = 2.5;
  localparam real FIRST_PULSES_NS [5] = '{2.0, 3.4, 2.6, 7.9, 16.3};
  localparam real SECOND_PULSES_NS [4] = '{2.0, 2.7, 4.1, 11.2};
  localparam int GAP_STEPS = 68;                 // gaps of 5.0 to 60.6 ns in steps of 0.83 ns
  localparam int RECOVERY_TRIES = 24;            // accesses after the second reset before the error window must end
  localparam real APB_CORE_GAP_NS = 25.0;        // five apb_clk periods, the least the interface allows
  localparam real APB_RESET_NS = 0.6;            // sampled low by no rising apb_clk edge in most cases
  localparam int LEAD_STEPS = 72;                // APB reset ends 0.8 to 7.9 ns before the first core reset, in 0.1 ns steps

  typedef enum int {THROUGH_WRITE, BETWEEN_WRITES, FIRST_CYCLE} placement_t;

  realtime    reset_fall_ns [$];
  realtime    reset_rise_ns [$];
  int         first_double_reset = 0;
  int         resets_judged = 0;
  logic [1:0] ctrl_expected = 2'b11;
  int         apb_budget = -1;                   // accesses that may still start, -1 for no limit
  int         double_accesses = 0;
  int         double_errors = 0;
  int         double_cut = 0;
  int         double_during = 0;
  realtime    last_error_setup_ns = 0;           // setup edge of the last access that ended with pslverr

  // A reset edge on a core clock edge would race the bench's own sampling of
  // the ready outputs, so such an edge is moved on by one picosecond.
  task automatic step_off_core_edge();
    realtime now_ns;
    int period_ps;
    int phase_ps;
    now_ns = $realtime;
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    phase_ps = $rtoi(now_ns * 1000.0 + 0.5) % period_ps;
    if (phase_ps == 0 || phase_ps == $rtoi(core_low_ns * 1000.0 + 0.5)) #0.001;
  endtask

  task automatic pulse_core_reset(input realtime width_ns);
    step_off_core_edge();
    reset_fall_ns.push_back($realtime);
    core_rst_n = 1'b0;
    #(width_ns);
    step_off_core_edge();
    core_rst_n = 1'b1;
    reset_rise_ns.push_back($realtime);
  endtask

  // An access whose setup edge falls inside a reset must end with an error. One
  // that a reset cuts through may end either way, but leaves CTRL at its reset
  // value. Every other access that ends without an error returns CTRL as it
  // stood before it, and a write then takes effect.
  function automatic bit judge_ctrl_access(input bit write, input logic [1:0] value, input logic [31:0] data,
                                           input bit error, input bit aborted, input string what);
    realtime setup_ns;
    bit during;
    bit cut;
    string kind;
    kind = write ? "write" : "read";
    setup_ns = apb_result_start_ns + APB_HALF_NS;
    during = 1'b0;
    for (int k = first_double_reset; k < reset_fall_ns.size(); k++) begin
      if (reset_fall_ns[k] <= setup_ns && (k >= reset_rise_ns.size() || reset_rise_ns[k] >= setup_ns))
        during = 1'b1;
    end
    cut = 1'b0;
    while (resets_judged < reset_fall_ns.size() && reset_fall_ns[resets_judged] <= apb_result_end_ns) begin
      if (reset_fall_ns[resets_judged] > apb_result_start_ns) cut = 1'b1;
      ctrl_expected = 2'b11;
      resets_judged++;
    end

    double_accesses++;
    if (error) begin
      double_errors++;
      last_error_setup_ns = setup_ns;
    end
    if (cut) double_cut++;
    if (during) double_during++;
    if (aborted) fail($sformatf("%s: CTRL %s abandoned", what, kind));
    if (error && data != 32'h0) fail($sformatf("%s: CTRL %s ended with pslverr and prdata 0x%08h", what, kind, data));
    if (during && !error)
      fail($sformatf("%s: CTRL %s set up at %0.3f ns inside a core reset ended without pslverr", what, kind, setup_ns));
    if (error || cut || during || aborted) return 1'b0;
    if (data != {30'b0, ctrl_expected})
      fail({$sformatf("%s: CTRL %s set up at %0.3f ns returned 0x%08h, expected the value before it, 0x%08h",
                      what, kind, setup_ns, data, {30'b0, ctrl_expected}),
            $sformatf(" (the last access with pslverr was set up at %0.3f ns)", last_error_setup_ns)});
    if (write) ctrl_expected = value;
    return 1'b1;
  endfunction

  // The request is raised as soon as the budget allows, so an access released
  // at the end of a reset is set up in the first APB cycle after it.
  task automatic double_reset_access(input bit write, input logic [1:0] value, input string what, output bit clean);
    logic [31:0] data;
    bit error;
    bit aborted;
    wait (apb_budget != 0);
    if (apb_budget > 0) apb_budget--;
    apb_access(write, REG_CTRL, {30'($urandom), value}, {3'($urandom), 1'b1}, data, error, aborted);
    clean = judge_ctrl_access(write, value, data, error, aborted, what);
  endtask

  // Writes run from before the first reset until one has ended cleanly after
  // the second, and a read and a write of CTRL then show that it took effect.
  // The first reset cuts through a write some cycles into its access phase, or
  // falls between writes. Between writes, no write starts during either reset,
  // and with FIRST_CYCLE exactly one write goes out after each reset, in the
  // first APB cycle that follows it.
  task automatic double_reset_case(input placement_t placement, input realtime first_ns, input realtime gap_ns,
                                   input realtime second_ns, input realtime phase_ns, input int access_cycles);
    string what;
    bit resets_done;
    bit clean;
    case (placement)
      THROUGH_WRITE:  what = "through a write";
      BETWEEN_WRITES: what = "between writes";
      default:        what = "first cycle after each";
    endcase
    what = $sformatf("resets of %0.1f and %0.1f ns, %0.1f ns apart, %s", first_ns, second_ns, gap_ns, what);
    resets_done = 1'b0;
    fork
      begin
        logic [1:0] value;
        int clean_after;
        int tries;
        value = 2'd0;
        clean_after = 0;
        tries = 0;
        while (!(resets_done && clean_after >= 1)) begin
          double_reset_access(1'b1, value, what, clean);
          value = (value == 2'd2) ? 2'd0 : value + 2'd1;
          if (resets_done) begin
            if (clean && apb_result_start_ns > reset_rise_ns[reset_rise_ns.size() - 1]) clean_after++;
            tries++;
            if (tries > RECOVERY_TRIES)
              fatal($sformatf("%s: accesses still fail %0d accesses after the second reset", what, RECOVERY_TRIES));
          end
        end
      end
      begin
        if (placement == THROUGH_WRITE) begin
          while (apb_state != APB_ACCESS) @(apb_tick);
          repeat (access_cycles) @(apb_tick);
        end else begin
          apb_budget = 0;
          while (apb_state != APB_IDLE || apb_request) @(apb_tick);
        end
        #(phase_ns);
        pulse_core_reset(first_ns);
        if (placement == FIRST_CYCLE) apb_budget = 1;
        else apb_budget = -1;
        #(gap_ns);
        if (placement != THROUGH_WRITE) apb_budget = 0;
        pulse_core_reset(second_ns);
        apb_budget = -1;
        resets_done = 1'b1;
      end
    join

    // READ BACK AND RESTORE
    double_reset_access(1'b0, 2'd0, {what, ", read back"}, clean);
    if (!clean) fail($sformatf("%s: CTRL read back after the resets did not end cleanly", what));
    double_reset_access(1'b1, 2'd3, {what, ", restore"}, clean);
    if (!clean) fail($sformatf("%s: CTRL restore after the resets did not end cleanly", what));
  endtask

  // A long core reset, a short APB reset that ends shortly before it, and a
  // second core reset exactly APB_CORE_GAP_NS after the APB reset. No access
  // is in flight over the APB reset, and writes then run without a pause, so
  // the first one is set up in the first APB cycle after it. Every access is
  // judged as in the double resets.
  task automatic apb_then_core_case(input realtime lead_ns);
    string what;
    bit resets_done;
    bit clean;
    what = $sformatf("APB reset ending %0.1f ns before a core reset ends, core reset %0.1f ns after it", lead_ns,
                     APB_CORE_GAP_NS);
    resets_done = 1'b0;
    apb_budget = 0;
    while (apb_state != APB_IDLE || apb_request) @(apb_tick);
    fork
      begin
        logic [1:0] value;
        int clean_after;
        int tries;
        value = 2'd0;
        clean_after = 0;
        tries = 0;
        while (!(resets_done && clean_after >= 1)) begin
          double_reset_access(1'b1, value, what, clean);
          value = (value == 2'd2) ? 2'd0 : value + 2'd1;
          if (resets_done) begin
            if (clean && apb_result_start_ns > reset_rise_ns[reset_rise_ns.size() - 1]) clean_after++;
            tries++;
            if (tries > RECOVERY_TRIES)
              fatal($sformatf("%s: accesses still fail %0d accesses after the second reset", what, RECOVERY_TRIES));
          end
        end
      end
      begin
        fork
          pulse_core_reset(20.0);
          begin
            #(20.0 - lead_ns - APB_RESET_NS);
            apb_rst_n = 1'b0;
            #(APB_RESET_NS);
            apb_rst_n = 1'b1;
            apb_budget = -1;
            #(APB_CORE_GAP_NS);
            pulse_core_reset(2.0);
          end
        join
        resets_done = 1'b1;
      end
    join

    // READ BACK AND RESTORE
    double_reset_access(1'b0, 2'd0, {what, ", read back"}, clean);
    if (!clean) fail($sformatf("%s: CTRL read back after the resets did not end cleanly", what));
    double_reset_access(1'b1, 2'd3, {what, ", restore"}, clean);
    if (!clean) fail($sformatf("%s: CTRL restore after the resets did not end cleanly", what));
  endtask

  // The cases run with the block idle and the pass-through bus streaming.
  task automatic run_double_resets();
    int index;
    ctrl_unsure = 1'b1;
    enable_known = -1;
    first_double_reset = reset_fall_ns.size();
    resets_judged = first_double_reset;
    ctrl_expected = 2'b11;
    for (int step = 0; step < GAP_STEPS; step++) begin
      for (int placement = 0; placement < 3; placement++) begin
        index = 3 * step + placement;
        double_reset_case(placement_t'(placement), FIRST_PULSES_NS[index % 5], 5.0 + 0.83 * step,
                          SECOND_PULSES_NS[(index / 3) % 4], real'((7 + 19 * index) % 50) / 10.0, index % 4);
      end
    end
    $display("double core resets: %0d cases, %0d CTRL accesses, %0d with pslverr, %0d cut by a reset, %0d set up in one",
             3 * GAP_STEPS, double_accesses, double_errors, double_cut, double_during);

    // APB RESET, THEN A CORE RESET
    double_accesses = 0;
    double_errors = 0;
    double_cut = 0;
    double_during = 0;
    for (int step = 0; step < LEAD_STEPS; step++) apb_then_core_case(0.8 + 0.1 * step);
    $display("APB reset, then a core reset %0.1f ns later: %0d cases, %0d CTRL accesses, %0d with pslverr, %0d cut by a reset, %0d set up in one",
             APB_CORE_GAP_NS, LEAD_STEPS, double_accesses, double_errors, double_cut, double_during);
    ctrl_unsure = 1'b0;
    ctrl_model = 2'b11;
    count_enable_model = 1'b1;
    enable_known = 1;
    enable_since = slot;
  endtask

  // Core reset alone in the middle of traffic, with APB accesses before, during and after it.
  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries;
    read_scenario("reset");
    pass_percent = 80;
    stream_all();
    if (cand_length < 12) fail("reset scenario too short");
    wait_until_cands(cand_length / 4, program_cycles());
    tries = 0;
    while (!(load_active && flights.size() != 0)) begin
      @(slot_done);
      tries++;
      if (tries > 5000) fatal("no point with a load and a candidate both in flight");
    end

    // LONG RESET
    core_rst_n = 1'b0;
    wait_slots(4);
    apb_access(1'b1, REG_CTRL, 32'h0, 4'hF, data, error, aborted);
    if (!error || aborted) fail($sformatf("CTRL write during core reset: pslverr %0d", error));
    apb_access(1'b0, REG_ID, 32'h0, 4'h0, data, error, aborted);
    if (!error || data != 32'h0 || aborted) fail($sformatf("ID read during core reset: pslverr %0d, prdata 0x%08h", error, data));
    apb_access(1'b1, REG_COUNTER_CLEAR, 32'h1, 4'hF, data, error, aborted);
    if (!error || aborted) fail("COUNTER_CLEAR write during core reset completed without error");
    apb_access(1'b0, REG_CTRL, 32'h0, 4'h0, data, error, aborted);
    if (!error || data != 32'h0 || aborted) fail($sformatf("CTRL read during core reset: pslverr %0d, prdata 0x%08h", error, data));
    wait_slots(10);
    @(slot_done);
    core_rst_n = 1'b1;

    // FIRST CYCLE AFTER THE RESET
    // The CU and candidate ports already hold valid from the engine. An access
    // here may still see the reset flag, and then it must have had no effect.
    apb_access(1'b0, REG_CTRL, 32'h0, 4'h0, data, error, aborted);
    if (aborted || (error && data != 32'h0) || (!error && data != 32'h3))
      fail($sformatf("first CTRL read after core reset: pslverr %0d, prdata 0x%08h", error, data));
    tries = 0;
    while (error && tries < 20) begin
      apb_access(1'b0, REG_CTRL, 32'h0, 4'h0, data, error, aborted);
      tries++;
    end
    if (error || data != 32'h3) fail($sformatf("CTRL reads 0x%08h (pslverr %0d) after core reset, expected 3", data, error));

    // SHORT PULSE DURING AN ACCESS
    wait_until_cands(cand_length * 2 / 3, program_cycles());
    enable_known = -1;
    fork
      begin
        apb_access(1'b1, REG_CTRL, 32'h2, 4'hF, data, error, aborted);
        if (aborted) fail("CTRL write across a short core reset was abandoned");
      end
      begin
        while (apb_state != APB_ACCESS) @(apb_tick);
        @(apb_tick);
        @(posedge core_clk);
        #0.2 core_rst_n = 1'b0;
        #2.0 core_rst_n = 1'b1;
      end
    join
    tries = 0;
    do begin
      apb_access(1'b0, REG_CTRL, 32'h0, 4'h0, data, error, aborted);
      tries++;
    end while (error && tries < 20);
    if (error || data != 32'h3) fail($sformatf("CTRL reads 0x%08h (pslverr %0d) after a short core reset, expected 3", data, error));
    enable_known = 1;
    enable_since = slot;
    expect_read(REG_ID, ID_VALUE, "ID after a short core reset");

    wait_idle(program_cycles(), "traffic after core resets");
    check_counters("after core resets", 1'b0);
    expect_read(REG_ERROR, {27'b0, error_model}, "ERROR after core resets");
    expect_read(REG_STATUS, status_model(1'b0, 0), "STATUS after core resets");

    // DOUBLE RESETS, THEN TRAFFIC AGAIN
    // No beat is offered during the double resets, so the stall count is exact again from the last one.
    stalls_exact = 1'b1;
    run_double_resets();
    add_record(0);
    add_record(1);
    wait_idle(program_cycles(), "traffic after the double resets");
    check_quiet_registers("after the double resets");
  endtask

  // APB reset alone in the middle of traffic.
  task automatic run_apb_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    int duration;
    read_scenario("reset");
    pass_percent = 60;
    stream_all();
    wait_until_cands(cand_length / 5, program_cycles());

    // A normal access gives the length of an access.
    reg_write_checked(REG_CTRL, 32'h3, 4'hF, 32'h3, "CTRL write");
    duration = apb_result_cycles;
    if (duration < 3) fail($sformatf("CTRL write completed in %0d cycles", duration));

    // RESET JUST BEFORE THE END OF A WRITE
    // One cycle before apb_pready the acknowledge has crossed back, so the
    // write was carried out and must stay.
    enable_known = -1;
    fork
      apb_access(1'b1, REG_CTRL, 32'h2, 4'hF, data, error, aborted);
      begin
        while (apb_state != APB_ACCESS) @(apb_tick);
        repeat (duration - 2) @(apb_tick);
        apb_rst_n = 1'b0;
      end
    join
    if (!aborted) fail("the write completed before the APB reset; the reset point is too late");
    repeat (3) @(apb_tick);
    apb_rst_n = 1'b1;
    apb_access(1'b0, REG_CTRL, 32'h0, 4'h0, data, error, aborted);
    if (error || aborted || data != 32'h2)
      fail($sformatf("first access after APB reset: pslverr %0d, CTRL 0x%08h, expected 2", error, data));
    ctrl_model = 2'b10;
    enable_known = 0;
    enable_since = slot;
    wait_slots(200);
    write_ctrl(32'h3, 4'hF);

    // RESET IN THE FIRST ACCESS CYCLE OF A WRITE
    // The request rose at the setup edge and may not have reached the core domain
    // yet, so either value may stand.
    wait_until_cands(cand_length / 2, program_cycles());
    enable_known = -1;
    fork
      apb_access(1'b1, REG_CTRL, 32'h2, 4'hF, data, error, aborted);
      begin
        while (apb_state != APB_ACCESS) @(apb_tick);
        apb_rst_n = 1'b0;
      end
    join
    repeat (2) @(apb_tick);
    apb_rst_n = 1'b1;
    apb_access(1'b0, REG_CTRL, 32'h0, 4'h0, data, error, aborted);
    if (error || aborted || (data != 32'h2 && data != 32'h3))
      fail($sformatf("access after APB reset in the access phase: pslverr %0d, CTRL 0x%08h", error, data));
    ctrl_model = data[1:0];
    enable_known = int'(data[0]);
    enable_since = slot;
    write_ctrl(32'h3, 4'hF);

    // RESET BEFORE THE SETUP EDGE
    // The slave is in reset when it would see the setup phase, so the write is lost.
    fork
      apb_access(1'b1, REG_CTRL, 32'h2, 4'hF, data, error, aborted);
      begin
        while (apb_state != APB_SETUP) @(apb_tick);
        apb_rst_n = 1'b0;
      end
    join
    repeat (2) @(apb_tick);
    apb_rst_n = 1'b1;
    expect_read(REG_CTRL, 32'h3, "CTRL after an APB reset before the setup edge");

    // RESET WHILE IDLE, THEN AN ACCESS IN THE FIRST CYCLE
    wait_until_cands(cand_length * 3 / 4, program_cycles());
    @(apb_tick);
    apb_rst_n = 1'b0;
    repeat (4) @(apb_tick);
    apb_rst_n = 1'b1;
    expect_read(REG_ID, ID_VALUE, "first access after an idle APB reset");

    wait_idle(program_cycles(), "traffic across APB resets");
    check_quiet_registers("after APB resets");
  endtask

  // Random gaps on both ports, random pass-through density, and CTRL.enable
  // dropped now and then from the APB side while the traffic runs.
  task automatic run_random();
    logic [31:0] data;
    if (scenario == "") scenario = "mixed";
    pass_percent = $urandom_range(90, 10);
    read_scenario(scenario);
    gap_percent = 35;
    stream_all();
    while (!stream_idle()) begin
      repeat ($urandom_range(40, 10)) @(apb_tick);
      if (stream_idle()) break;
      case ($urandom_range(2))
        0: begin
          write_ctrl(32'h2, 4'b0001);
          repeat ($urandom_range(30, 4)) @(apb_tick);
          write_ctrl(32'h3, 4'b0001);
        end
        1: expect_read(REG_ID, ID_VALUE, "ID during traffic");
        default: expect_read(REG_CTRL, 32'h3, "CTRL during traffic");
      endcase
    end
    wait_idle(program_cycles() * 3, scenario);
    gap_percent = 0;
    if (costs_seen != cand_length) fail($sformatf("%0d costs for %0d candidates", costs_seen, cand_length));
    check_quiet_registers("after random gaps");
  endtask

  // MAIN
  initial begin
    int watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.889;
    void'($value$plusargs("lanes=%d", lanes));
    if (lanes != 8 && lanes != 4) fatal($sformatf("+lanes=%0d, only 8 and 4 are legal", lanes));
    read_step = 8 / lanes;
    // With LANES = 4 the second half of the last word enters one cycle later and
    // the column pass takes two cycles a column, so the cost comes 9 edges later.
    latency = LATENCY + 9 * (read_step - 1);
    void'($value$plusargs("latency=%d", latency));
    core_low_ns = real'(($rtoi(core_period_ns * 1000.0 + 0.5) + 1) / 2) / 1000.0;
    core_high_ns = real'($rtoi(core_period_ns * 1000.0 + 0.5)) / 1000.0 - core_low_ns;
    void'($urandom(seed));
    for (int i = 0; i < 4; i++) pass_history[i] = '0;
    for (int s = 0; s < 2; s++) begin
      side_loaded[s] = 1'b0;
      side_flagged[s] = 1'b0;
      side_size[s] = '0;
      busy_until[s][0] = NONE;
      busy_until[s][1] = NONE;
    end
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = 100000;

    fork
      core_clock();
      apb_clock();
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
        $finish;
      end
    join_none

    power_up();
    case (test_name)
      "workload":   run_workload();
      "sizes":      begin run_stream("sizes", 0); check_quiet_registers("after sizes"); end
      "gpm":        begin run_stream("gpm", 0); check_quiet_registers("after gpm"); end
      "ciip":       begin run_stream("ciip", 0); check_quiet_registers("after ciip"); end
      "mixed":      run_mixed();
      "queue":      run_queue();
      "errors":     run_errors();
      "core_reset": run_core_reset();
      "apb_reset":  run_apb_reset();
      "regs":       run_regs();
      "random":     run_random();
      default:      fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_slots(10);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL [%s] %0d errors", test_name, error_count);
    $finish;
  end

endmodule
