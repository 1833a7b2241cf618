// Eight-entry candidate queue, each entry bound to a side and its CU size.
module rtu_cand_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        cand_valid,
  input  logic [15:0] cand_desc,
  input  logic        ctrl_enable,
  input  logic        loaded_next,
  input  logic        current_side,
  input  logic [3:0]  current_size,
  input  logic        queue_pop,

  output logic        cand_ready_q,
  output logic        cand_accept,
  output logic        head_valid,
  output logic        head_side,
  output logic [3:0]  head_size,
  output logic [15:0] head_desc,
  output logic [3:0]  queue_level,
  output logic        err_ciip_weight
);

  localparam int DEPTH = 8;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

  // POINTERS AND LEVEL
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       accept_allowed;
  logic [3:0] level_left;
  logic       room_next;
  logic       write_enable;
  logic       write_clk;
  logic       read_enable;
  logic       read_clk;
  logic       level_enable;
  logic       level_clk;

  // The pop is known early and cand_valid late, so cand_valid reaches the
  // level, the pointers and the entries only through their clock enables,
  // and the ready flag through its last select.
  assign accept_allowed = cand_ready_q & reset_n;
  assign cand_accept = cand_valid & accept_allowed;
  assign level_left = queue_level - {3'd0, queue_pop};
  assign room_next = cand_accept ? (level_left != 4'd7) : (level_left != 4'd8);

  assign write_enable = cand_accept | reset;

  rtu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  assign read_enable = queue_pop | reset;

  rtu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
    end else begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  // A push and a pop on one edge cancel, and the level's clock stays stopped.
  // So a clocked level moves by exactly one, down on a pop and up otherwise.
  assign level_enable = (cand_accept ^ queue_pop) | reset;

  rtu_clock_gate u_level_gate (
    .clk       (clk),
    .enable    (level_enable),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  always_ff @(posedge level_clk) begin
    if (reset) begin
      queue_level <= 4'd0;
    end else if (queue_pop) begin
      queue_level <= queue_level - 4'd1;
    end else begin
      queue_level <= queue_level + 4'd1;
    end
  end

  assign head_valid = queue_level != 4'd0;

  // ENTRIES
  // The binding is taken from the current side before this edge, so a
  // candidate that arrives with a load's last beat binds to the older CU.
  logic [20:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [20:0] entry_q;

    assign entry_enable = cand_valid & accept_allowed & (write_pointer == 3'(index));

    rtu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {current_side, current_size, cand_desc};
    end

    assign entry[index] = entry_q;
  end

  assign head_side = entry[read_pointer][20];
  assign head_size = entry[read_pointer][19:16];
  assign head_desc = entry[read_pointer][15:0];

  // READY AND ERROR
  always_ff @(posedge clk) begin
    if (reset) begin
      cand_ready_q <= 1'b0;
      err_ciip_weight <= 1'b0;
    end else begin
      cand_ready_q <= ctrl_enable & loaded_next & room_next;
      err_ciip_weight <= cand_accept & cand_desc[9] & (cand_desc[8:7] == 2'd0);
    end
  end

endmodule
