// ----------------------------------------------------------------------------
// platte_agu.sv  Platte-AGU address engine and operand buffer
// ----------------------------------------------------------------------------

module platte_agu
  import platte_agu_pkg::*;
#(
  parameter int WINDOW_DEPTH = 3,
  localparam int WAY_BITS    = (WINDOW_DEPTH > 2) ? 2 : 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [255:0]  desc_data,
  output logic          desc_done,
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [9:0]    fill_addr,
  input  logic [511:0]  fill_data,
  output logic          act_valid,
  output logic [1023:0] act_data,
  output logic          act_last,
  input  logic          act_credit,
  output logic          flt_valid,
  output logic [511:0]  flt_data,
  output logic          flt_last,
  input  logic          flt_credit,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  input  logic          test_mode,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic reg_rst_n_sync;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  // --------------------------------------------------------------------------
  // Descriptors, steps and credits
  // --------------------------------------------------------------------------

  logic          bist_hold;
  logic          desc_ready_q;
  logic          desc_taken;
  logic          front_idle;
  logic          filter_desc_valid;
  logic [7:0]    filter_desc_base;
  logic          filter_desc_keep;
  logic [10:0]   filter_desc_blocks;
  logic          filter_desc_take;
  logic          table_desc_valid;
  block_desc_t   table_block;
  row_desc_t     table_row;
  logic          table_desc_done;
  row_desc_t     walk_row;
  step_desc_t    walk_step;
  logic          walk_desc_done;

  descriptor_queue u_descriptor_queue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .port_hold          (bist_hold),
    .desc_ready_q       (desc_ready_q),
    .desc_taken         (desc_taken),
    .filter_desc_valid  (filter_desc_valid),
    .filter_desc_base   (filter_desc_base),
    .filter_desc_keep   (filter_desc_keep),
    .filter_desc_blocks (filter_desc_blocks),
    .filter_desc_take   (filter_desc_take),
    .table_desc_valid   (table_desc_valid),
    .table_block        (table_block),
    .table_row          (table_row),
    .table_desc_done    (table_desc_done),
    .walk_row           (walk_row),
    .walk_step          (walk_step),
    .walk_desc_done     (walk_desc_done),
    .front_idle         (front_idle)
  );

  logic          act_credit_available;
  logic          act_credit_take;
  logic [4:0]    act_credit_count;
  logic          step_valid;
  step_request_t step;
  logic          step_ready;
  logic          block_start;

  step_walker u_step_walker (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .table_desc_valid     (table_desc_valid),
    .table_block          (table_block),
    .table_row            (table_row),
    .table_desc_done      (table_desc_done),
    .walk_row             (walk_row),
    .walk_step            (walk_step),
    .walk_desc_done       (walk_desc_done),
    .act_credit_available (act_credit_available),
    .act_credit_take      (act_credit_take),
    .step_valid           (step_valid),
    .step                 (step),
    .step_ready           (step_ready),
    .block_start          (block_start)
  );

  credit_counter u_act_credit (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .credit_in (act_credit),
    .take      (act_credit_take),
    .available (act_credit_available),
    .count     (act_credit_count)
  );

  logic       flt_credit_available;
  logic       flt_credit_take;
  logic [4:0] flt_credit_count;

  credit_counter u_flt_credit (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .credit_in (flt_credit),
    .take      (flt_credit_take),
    .available (flt_credit_available),
    .count     (flt_credit_count)
  );

  // --------------------------------------------------------------------------
  // Fill port and BIST
  // --------------------------------------------------------------------------

  logic         fill_ready_q;
  logic         fill_act_valid;
  logic         fill_act_half;
  logic [7:0]   fill_act_addr;
  logic [511:0] fill_act_data;
  logic         fill_flt_valid;
  logic [7:0]   fill_flt_row;
  logic [511:0] fill_flt_data;
  logic [7:0]   fill_flt_query_row;
  logic         fill_flt_row_full;
  logic         fill_idle;
  logic         fill_waiting;
  logic         fill_beat;
  logic         filter_owed;
  logic         fill_hold;
  logic         bist_wait_next;
  logic         filter_row_missing;

  // The fill port stays open under a BIST request while a taken descriptor
  // still owes filter rows, since only the DMA can bring them.
  assign fill_hold = bist_hold & !filter_owed;

  fill_port u_fill_port (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_addr          (fill_addr),
    .fill_data          (fill_data),
    .port_hold          (fill_hold),
    .bist_hold          (bist_hold),
    .bist_wait_next     (bist_wait_next),
    .flt_row_missing    (filter_row_missing),
    .fill_ready_q       (fill_ready_q),
    .fill_act_valid     (fill_act_valid),
    .fill_act_half      (fill_act_half),
    .fill_act_addr      (fill_act_addr),
    .fill_act_data      (fill_act_data),
    .fill_flt_valid     (fill_flt_valid),
    .fill_flt_row       (fill_flt_row),
    .fill_flt_data      (fill_flt_data),
    .fill_flt_query_row (fill_flt_query_row),
    .fill_flt_row_full  (fill_flt_row_full),
    .fill_idle          (fill_idle),
    .fill_waiting       (fill_waiting),
    .fill_beat          (fill_beat)
  );

  logic                            bist_start;
  logic                            engine_idle;
  logic                            bist_active;
  logic                            bist_write;
  logic [7:0]                      bist_addr;
  logic                            bist_data;
  logic                            bist_clear;
  logic [BANKS-1:0][LINE_BITS-1:0] act_bank_rdata;
  logic [3:0][LINE_BITS-1:0]       flt_bank_rdata;
  logic [11:0]                     bist_fail;
  logic                            bist_done;
  logic                            bist_busy;
  logic                            datapath_idle;
  logic                            filter_idle;

  assign engine_idle = front_idle & datapath_idle & filter_idle & fill_idle;

  memory_bist u_memory_bist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .engine_idle    (engine_idle),
    .filter_owed    (filter_owed),
    .bist_hold      (bist_hold),
    .bist_wait_next (bist_wait_next),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .act_bank_rdata (act_bank_rdata),
    .flt_bank_rdata (flt_bank_rdata),
    .bist_fail      (bist_fail),
    .bist_done      (bist_done),
    .bist_busy      (bist_busy)
  );

  // --------------------------------------------------------------------------
  // Activation datapath
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]                     bank_enable;
  logic [BANKS-1:0]                     bank_write;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_addr;
  logic [511:0]                         bank_wdata;
  logic [BANKS-1:0]                     bank_hit;
  logic [BANKS-1:0][WAY_BITS-1:0]       bank_way;
  logic [LANES-1:0]                     lane_valid;
  logic [LANES-1:0]                     lane_zero;
  logic [LANES-1:0][2:0]                lane_bank;
  logic                                 step_done;
  logic                                 block_last;
  logic                                 desc_last;
  logic                                 crossbar_idle;
  logic                                 conflict_cycle;
  logic [3:0]                           hit_lanes;
  logic [3:0]                           merged_lanes;
  logic                                 window_disable;

  conflict_unit #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_conflict_unit (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .step_valid     (step_valid),
    .step           (step),
    .step_ready     (step_ready),
    .fill_act_valid (fill_act_valid),
    .fill_act_half  (fill_act_half),
    .fill_act_addr  (fill_act_addr),
    .fill_act_data  (fill_act_data),
    .bist_clear     (bist_clear),
    .window_disable (window_disable),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_hit       (bank_hit),
    .bank_way       (bank_way),
    .lane_valid     (lane_valid),
    .lane_zero      (lane_zero),
    .lane_bank      (lane_bank),
    .step_done      (step_done),
    .block_last     (block_last),
    .desc_last      (desc_last),
    .crossbar_idle  (crossbar_idle),
    .datapath_idle  (datapath_idle),
    .conflict_cycle (conflict_cycle),
    .hit_lanes      (hit_lanes),
    .merged_lanes   (merged_lanes)
  );

  logic [BANKS-1:0]                source_valid;
  logic [BANKS-1:0][LINE_BITS-1:0] source_data;

  // Banks K and K+4 share fill line K of a beat
  for (genvar k = 0; k < BANKS; k++) begin : g_act_bank
    activation_bank #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_bank (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .grant_enable (bank_enable[k]),
      .grant_write  (bank_write[k]),
      .grant_addr   (bank_addr[k]),
      .grant_wdata  (bank_wdata[LINE_BITS*(k%4) +: LINE_BITS]),
      .grant_hit    (bank_hit[k]),
      .grant_way    (bank_way[k]),
      .bist_active  (bist_active),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .macro_rdata  (act_bank_rdata[k]),
      .source_valid (source_valid[k]),
      .source_data  (source_data[k])
    );
  end

  logic act_valid_q;
  logic act_last_q;
  logic desc_done_q;

  crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .grant_lane_valid (lane_valid),
    .grant_lane_zero  (lane_zero),
    .grant_lane_bank  (lane_bank),
    .grant_step_done  (step_done),
    .grant_block_last (block_last),
    .grant_desc_last  (desc_last),
    .source_valid     (source_valid),
    .source_data      (source_data),
    .act_valid_q      (act_valid_q),
    .act_data_q       (act_data),
    .act_last_q       (act_last_q),
    .desc_done_q      (desc_done_q),
    .idle             (crossbar_idle)
  );

  // --------------------------------------------------------------------------
  // Filter path
  // --------------------------------------------------------------------------

  logic       flt_valid_q;
  logic       filter_clear;
  logic [8:0] full_rows;

  filter_path u_filter_path (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .desc_taken           (desc_taken),
    .filter_desc_valid    (filter_desc_valid),
    .filter_desc_base     (filter_desc_base),
    .filter_desc_keep     (filter_desc_keep),
    .filter_desc_blocks   (filter_desc_blocks),
    .filter_desc_take     (filter_desc_take),
    .block_start          (block_start),
    .flt_credit_available (flt_credit_available),
    .flt_credit_take      (flt_credit_take),
    .fill_flt_valid       (fill_flt_valid),
    .fill_flt_row         (fill_flt_row),
    .fill_flt_data        (fill_flt_data),
    .fill_flt_query_row   (fill_flt_query_row),
    .fill_flt_row_full    (fill_flt_row_full),
    .filter_clear         (filter_clear),
    .bist_active          (bist_active),
    .bist_write           (bist_write),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_clear           (bist_clear),
    .flt_bank_rdata       (flt_bank_rdata),
    .flt_valid_q          (flt_valid_q),
    .flt_data_q           (flt_data),
    .flt_last_q           (flt_last),
    .filter_owed          (filter_owed),
    .filter_row_missing   (filter_row_missing),
    .filter_idle          (filter_idle),
    .full_rows            (full_rows)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic        reg_ack_q;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  register_bridge u_register_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_n_sync (reg_rst_n_sync),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack_q      (reg_ack_q),
    .reg_rdata_q    (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  register_file u_register_file (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .engine_idle      (engine_idle),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .act_credit_count (act_credit_count),
    .flt_credit_count (flt_credit_count),
    .fill_waiting     (fill_waiting),
    .full_rows        (full_rows),
    .desc_taken       (desc_taken),
    .desc_done        (desc_done_q),
    .act_vector       (act_valid_q),
    .flt_vector       (flt_valid_q),
    .conflict_cycle   (conflict_cycle),
    .hit_lanes        (hit_lanes),
    .merged_lanes     (merged_lanes),
    .fill_beat        (fill_beat),
    .filter_clear     (filter_clear),
    .bist_start       (bist_start),
    .window_disable   (window_disable)
  );

  // --------------------------------------------------------------------------
  // Handshake outputs
  // --------------------------------------------------------------------------

  // These leave their registers through an AND with the core reset, so no
  // transfer completes in the cycle after the reset asserts.
  assign desc_ready = desc_ready_q & core_rst_n;
  assign fill_ready = fill_ready_q & core_rst_n;
  assign act_valid  = act_valid_q & core_rst_n;
  assign flt_valid  = flt_valid_q & core_rst_n;
  assign desc_done  = desc_done_q & core_rst_n;
  assign act_last   = act_last_q;
  assign reg_ack    = reg_ack_q & reg_rst_n_sync;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Steps taken and completed against vectors sent. The counters feed the
  // assertions alone and leave no cells.
  logic [4:0] steps_open;
  logic [4:0] done_open;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      steps_open <= '0;
      done_open  <= '0;
    end else begin
      steps_open <= steps_open + 5'(step_valid & step_ready) - 5'(act_valid_q);
      done_open  <= done_open + 5'(step_done) - 5'(act_valid_q);
    end
  end

  a_no_duplicate_vector: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    !act_valid_q || done_open != '0);

  a_no_lost_vector: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    !datapath_idle || (steps_open == '0 && done_open == '0));

  // Every completion older than eight cycles has left the port, so no vector
  // leaves later than nine cycles after the lane request of a step that was
  // not held. The first eight cycles after a reset are not checked.
  a_latency_limit: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    $past(core_rst_n, 8) !== 1'b1
    || done_open <= 5'($past(step_done, 1)) + 5'($past(step_done, 2))
                  + 5'($past(step_done, 3)) + 5'($past(step_done, 4))
                  + 5'($past(step_done, 5)) + 5'($past(step_done, 6))
                  + 5'($past(step_done, 7)) + 5'($past(step_done, 8)));

endmodule
