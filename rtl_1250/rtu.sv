// Shortite-RTU top level: GPM and CIIP residual transform and cost unit.
module rtu #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  // CU LOAD
  input  logic         cu_valid,
  input  logic [239:0] cu_data,
  input  logic         cu_start,
  input  logic         cu_last,
  input  logic [3:0]   cu_size,
  output logic         cu_ready,

  // CANDIDATES
  input  logic         cand_valid,
  input  logic [15:0]  cand_desc,
  output logic         cand_ready,

  // COST
  output logic         cost_valid,
  output logic [6:0]   cost_tag,
  output logic [25:0]  cost_value,

  // PASS-THROUGH
  input  logic         pass_in_valid,
  input  logic [255:0] pass_in_data,
  output logic         pass_out_valid,
  output logic [255:0] pass_out_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;

  rtu_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_reset_n)
  );

  rtu_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (apb_reset_n)
  );

  // CONTROL AND STATUS
  logic       ctrl_enable;
  logic       cand_accept;
  logic       cu_ready_q;
  logic       cand_ready_q;
  logic       cost_valid_q;
  logic       apb_pready_q;
  logic [1:0] side_loaded;
  logic       load_active;
  logic       current_side;
  logic [3:0] current_size;
  logic       loaded_next;
  logic [3:0] queue_level;
  logic       sweep_busy;
  logic       cu_loaded;
  logic       load_stall;
  logic       sweep_idle;
  logic       err_count;
  logic       err_missing_start;
  logic       err_start_inside;
  logic       err_size_code;
  logic       err_ciip_weight;

  // LOAD AND BUFFER
  logic       sram_write;
  logic       sram_write_side;
  logic [6:0] sram_write_word;
  logic       sram_read;
  logic       sram_read_side;
  logic [6:0] sram_read_word;
  logic       bank_done;
  logic       bank_done_side;
  logic       bank_done_bank;

  rtu_load u_load (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .cu_valid          (cu_valid),
    .cu_start          (cu_start),
    .cu_last           (cu_last),
    .cu_size           (cu_size),
    .ctrl_enable       (ctrl_enable),
    .cand_accept       (cand_accept),
    .bank_done         (bank_done),
    .bank_done_side    (bank_done_side),
    .bank_done_bank    (bank_done_bank),
    .cu_ready_q        (cu_ready_q),
    .sram_write        (sram_write),
    .sram_write_side   (sram_write_side),
    .sram_write_word   (sram_write_word),
    .current_side      (current_side),
    .current_size      (current_size),
    .loaded_next       (loaded_next),
    .side_loaded       (side_loaded),
    .load_active       (load_active),
    .cu_loaded         (cu_loaded),
    .load_stall        (load_stall),
    .err_count         (err_count),
    .err_missing_start (err_missing_start),
    .err_start_inside  (err_start_inside),
    .err_size_code     (err_size_code)
  );

  logic [239:0] r_data_side0;
  logic [239:0] r_data_side1;

  rtu_cu_buffer u_buffer (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .cu_data         (cu_data),
    .sram_write      (sram_write),
    .sram_write_side (sram_write_side),
    .sram_write_word (sram_write_word),
    .sram_read       (sram_read),
    .sram_read_side  (sram_read_side),
    .sram_read_word  (sram_read_word),
    .r_data_side0    (r_data_side0),
    .r_data_side1    (r_data_side1)
  );

  // CANDIDATE QUEUE AND SWEEP
  logic        queue_pop;
  logic        head_valid;
  logic        head_side;
  logic [3:0]  head_size;
  logic [15:0] head_desc;

  rtu_cand_queue u_queue (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .cand_valid      (cand_valid),
    .cand_desc       (cand_desc),
    .ctrl_enable     (ctrl_enable),
    .loaded_next     (loaded_next),
    .current_side    (current_side),
    .current_size    (current_size),
    .queue_pop       (queue_pop),
    .cand_ready_q    (cand_ready_q),
    .cand_accept     (cand_accept),
    .head_valid      (head_valid),
    .head_side       (head_side),
    .head_size       (head_size),
    .head_desc       (head_desc),
    .queue_level     (queue_level),
    .err_ciip_weight (err_ciip_weight)
  );

  logic       read_valid;
  logic       read_half;
  logic       read_side;
  logic [1:0] read_x;
  logic [4:0] read_y;
  logic       read_ciip;
  logic [1:0] read_ciip_weight;
  logic [6:0] read_tag;
  logic [2:0] read_row;
  logic       read_phase;
  logic       read_row_dst;
  logic       read_col_dst;
  logic       read_first_tile;
  logic       read_last_tile;
  logic [3:0] issue_size;
  logic [5:0] issue_partition;

  rtu_sweep #(
    .LANES (LANES)
  ) u_sweep (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_side        (head_side),
    .head_size        (head_size),
    .head_desc        (head_desc),
    .queue_pop        (queue_pop),
    .sram_read        (sram_read),
    .sram_read_side   (sram_read_side),
    .sram_read_word   (sram_read_word),
    .bank_done        (bank_done),
    .bank_done_side   (bank_done_side),
    .bank_done_bank   (bank_done_bank),
    .sweep_busy       (sweep_busy),
    .sweep_idle       (sweep_idle),
    .issue_size       (issue_size),
    .issue_partition  (issue_partition),
    .read_valid       (read_valid),
    .read_half        (read_half),
    .read_side        (read_side),
    .read_x           (read_x),
    .read_y           (read_y),
    .read_ciip        (read_ciip),
    .read_ciip_weight (read_ciip_weight),
    .read_tag         (read_tag),
    .read_row         (read_row),
    .read_phase       (read_phase),
    .read_row_dst     (read_row_dst),
    .read_col_dst     (read_col_dst),
    .read_first_tile  (read_first_tile),
    .read_last_tile   (read_last_tile)
  );

  // WEIGHT AND BLEND
  logic                   blend_valid;
  logic                   blend_half;
  logic                   blend_side;
  logic [LANES-1:0][15:0] blend_source;
  logic [6:0]             blend_tag;
  logic [2:0]             blend_row;
  logic                   blend_phase;
  logic                   blend_row_dst;
  logic                   blend_col_dst;
  logic                   blend_first_tile;
  logic                   blend_last_tile;

  rtu_gpm_weight #(
    .LANES (LANES)
  ) u_weight (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .issue_valid      (sweep_busy),
    .issue_size       (issue_size),
    .issue_partition  (issue_partition),
    .read_valid       (read_valid),
    .read_half        (read_half),
    .read_side        (read_side),
    .read_x           (read_x),
    .read_y           (read_y),
    .read_ciip        (read_ciip),
    .read_ciip_weight (read_ciip_weight),
    .read_tag         (read_tag),
    .read_row         (read_row),
    .read_phase       (read_phase),
    .read_row_dst     (read_row_dst),
    .read_col_dst     (read_col_dst),
    .read_first_tile  (read_first_tile),
    .read_last_tile   (read_last_tile),
    .blend_valid      (blend_valid),
    .blend_half       (blend_half),
    .blend_side       (blend_side),
    .blend_source     (blend_source),
    .blend_tag        (blend_tag),
    .blend_row        (blend_row),
    .blend_phase      (blend_phase),
    .blend_row_dst    (blend_row_dst),
    .blend_col_dst    (blend_col_dst),
    .blend_first_tile (blend_first_tile),
    .blend_last_tile  (blend_last_tile)
  );

  logic                       residual_valid;
  logic                       residual_half;
  logic [1:0][LANES-1:0][3:0] residual_low;
  logic [LANES-1:0][6:0]      residual_high;
  logic [LANES-1:0][6:0]      residual_high_carried;
  logic [LANES-1:0]           residual_carry;
  logic [6:0]                 residual_tag;
  logic [2:0]                 residual_row;
  logic                       residual_phase;
  logic                       residual_row_dst;
  logic                       residual_col_dst;
  logic                       residual_first_tile;
  logic                       residual_last_tile;

  rtu_blend #(
    .LANES (LANES)
  ) u_blend (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .blend_valid           (blend_valid),
    .blend_half            (blend_half),
    .blend_side            (blend_side),
    .blend_source          (blend_source),
    .blend_tag             (blend_tag),
    .blend_row             (blend_row),
    .blend_phase           (blend_phase),
    .blend_row_dst         (blend_row_dst),
    .blend_col_dst         (blend_col_dst),
    .blend_first_tile      (blend_first_tile),
    .blend_last_tile       (blend_last_tile),
    .r_data_side0          (r_data_side0),
    .r_data_side1          (r_data_side1),
    .residual_valid        (residual_valid),
    .residual_half         (residual_half),
    .residual_low          (residual_low),
    .residual_high         (residual_high),
    .residual_high_carried (residual_high_carried),
    .residual_carry        (residual_carry),
    .residual_tag          (residual_tag),
    .residual_row          (residual_row),
    .residual_phase        (residual_phase),
    .residual_row_dst      (residual_row_dst),
    .residual_col_dst      (residual_col_dst),
    .residual_first_tile   (residual_first_tile),
    .residual_last_tile    (residual_last_tile)
  );

  // ROW PASS AND TRANSPOSE
  logic             row_valid;
  logic [7:0][15:0] row_data;
  logic [2:0]       row_index;
  logic             row_phase;
  logic             row_col_dst;
  logic             row_first_tile;
  logic             row_last_tile;
  logic [6:0]       row_tag;

  rtu_row_pass #(
    .LANES (LANES)
  ) u_row (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .residual_valid        (residual_valid),
    .residual_half         (residual_half),
    .residual_low          (residual_low),
    .residual_high         (residual_high),
    .residual_high_carried (residual_high_carried),
    .residual_carry        (residual_carry),
    .residual_tag          (residual_tag),
    .residual_row          (residual_row),
    .residual_phase        (residual_phase),
    .residual_row_dst      (residual_row_dst),
    .residual_col_dst      (residual_col_dst),
    .residual_first_tile   (residual_first_tile),
    .residual_last_tile    (residual_last_tile),
    .row_valid             (row_valid),
    .row_data              (row_data),
    .row_index             (row_index),
    .row_phase             (row_phase),
    .row_col_dst           (row_col_dst),
    .row_first_tile        (row_first_tile),
    .row_last_tile         (row_last_tile),
    .row_tag               (row_tag)
  );

  logic [7:0][15:0] column_data;
  logic             column_valid;
  logic             column_half;
  logic [2:0]       column_index;
  logic             column_dst;
  logic             column_first_tile;
  logic             column_last_tile;
  logic [6:0]       column_tag;

  rtu_transpose #(
    .LANES (LANES)
  ) u_transpose (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .row_index         (row_index),
    .row_phase         (row_phase),
    .row_col_dst       (row_col_dst),
    .row_first_tile    (row_first_tile),
    .row_last_tile     (row_last_tile),
    .row_tag           (row_tag),
    .column_data       (column_data),
    .column_valid      (column_valid),
    .column_half       (column_half),
    .column_index      (column_index),
    .column_dst        (column_dst),
    .column_first_tile (column_first_tile),
    .column_last_tile  (column_last_tile),
    .column_tag        (column_tag)
  );

  // COLUMN PASS AND COST
  logic                     coef_valid;
  logic [LANES/2-1:0][17:0] coef_partial;
  logic [3:0]               coef_first;
  logic                     coef_last;
  logic [6:0]               coef_tag;

  rtu_col_pass #(
    .LANES (LANES)
  ) u_col (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .column_data       (column_data),
    .column_valid      (column_valid),
    .column_half       (column_half),
    .column_index      (column_index),
    .column_dst        (column_dst),
    .column_first_tile (column_first_tile),
    .column_last_tile  (column_last_tile),
    .column_tag        (column_tag),
    .coef_valid        (coef_valid),
    .coef_partial      (coef_partial),
    .coef_first        (coef_first),
    .coef_last         (coef_last),
    .coef_tag          (coef_tag)
  );

  rtu_cost #(
    .LANES (LANES)
  ) u_cost (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .coef_valid   (coef_valid),
    .coef_partial (coef_partial),
    .coef_first   (coef_first),
    .coef_last    (coef_last),
    .coef_tag     (coef_tag),
    .cost_valid_q (cost_valid_q),
    .cost_tag     (cost_tag),
    .cost_value   (cost_value)
  );

  // PASS-THROUGH BUS
  rtu_pass u_pass (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data)
  );

  // REGISTER ACCESS
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [4:0]  request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        reset_flag;
  logic        reset_echo;

  rtu_apb u_apb (
    .apb_clk        (apb_clk),
    .reset_n        (apb_reset_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .reset_flag     (reset_flag),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .reset_echo     (reset_echo),
    .apb_prdata     (apb_prdata),
    .apb_pready_q   (apb_pready_q),
    .apb_pslverr    (apb_pslverr)
  );

  rtu_regs u_regs (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .reset_echo        (reset_echo),
    .queue_level       (queue_level),
    .side_loaded       (side_loaded),
    .load_active       (load_active),
    .current_side      (current_side),
    .sweep_busy        (sweep_busy),
    .cu_loaded         (cu_loaded),
    .cost_sent         (cost_valid_q),
    .load_stall        (load_stall),
    .sweep_idle        (sweep_idle),
    .err_count         (err_count),
    .err_missing_start (err_missing_start),
    .err_start_inside  (err_start_inside),
    .err_size_code     (err_size_code),
    .err_ciip_weight   (err_ciip_weight),
    .acknowledge       (acknowledge),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .reset_flag        (reset_flag),
    .ctrl_enable       (ctrl_enable)
  );

  // OUTPUT GATES
  // The ready and valid outputs are forced low by the synchronized reset, so
  // they fall as soon as a reset is asserted, ahead of the units' own reset.
  assign cu_ready   = cu_ready_q & core_reset_n;
  assign cand_ready = cand_ready_q & core_reset_n;
  assign cost_valid = cost_valid_q & core_reset_n;
  assign apb_pready = apb_pready_q & apb_reset_n;

  assign scan_out = '0;

endmodule
