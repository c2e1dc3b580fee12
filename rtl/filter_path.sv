// ----------------------------------------------------------------------------
// filter_path.sv  Filter banks, row ring and filter port
// ----------------------------------------------------------------------------

module filter_path
  import platte_agu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   desc_taken,

  input  logic                                   filter_desc_valid,
  input  logic [7:0]                             filter_desc_base,
  input  logic                                   filter_desc_keep,
  input  logic [10:0]                            filter_desc_blocks,
  output logic                                   filter_desc_take,

  input  logic                                   block_start,

  input  logic                                   flt_credit_available,
  output logic                                   flt_credit_take,

  input  logic                                   fill_flt_valid,
  input  logic [7:0]                             fill_flt_row,
  input  logic [511:0]                           fill_flt_data,
  input  logic [7:0]                             fill_flt_query_row,
  output logic                                   fill_flt_row_full,

  input  logic                                   filter_clear,

  input  logic                                   bist_active,
  input  logic                                   bist_write,
  input  logic [7:0]                             bist_addr,
  input  logic                                   bist_data,
  input  logic                                   bist_clear,
  output logic [FILTER_BANKS-1:0][LINE_BITS-1:0] flt_bank_rdata,

  output logic                                   flt_valid_q,
  output logic [511:0]                           flt_data_q,
  output logic                                   flt_last_q,

  output logic                                   filter_owed,
  output logic                                   filter_row_missing,
  output logic                                   filter_idle,
  output logic [8:0]                             full_rows
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic         next_valid_q;
  logic [7:0]   next_base_q;
  logic         next_keep_q;
  logic [10:0]  next_blocks_q;

  logic         active_q;
  logic [7:0]   row_q;
  logic [5:0]   position_q;
  logic [10:0]  blocks_left_q;
  logic         keep_q;

  logic [15:0]  lead_q;

  logic         read_valid_q;
  logic [7:0]   read_row_q;
  logic         read_last_q;
  logic         read_release_q;

  logic         return_valid_q;
  logic         return_last_q;

  logic [255:0] flags;
  logic [255:0] doomed_read;
  logic [8:0]   full_count_q;
  logic         row_ready_q;
  logic         row_missing_q;

  logic         load_next;
  logic         first_row;
  logic         last_row;
  logic         order_ok;
  logic         issue;
  logic         finish;
  logic         promote;
  logic         read_consumed;
  logic         slot_free;
  logic         fill_set;
  logic         read_clear;
  logic         clear_all;
  logic         leave;
  logic         wipe;
  logic         read_doomed;

  logic [2:0]   owed_q;
  logic [2:0]   owed_next;
  logic         clear_pending_q;
  logic [2:0]   clear_wait_q;
  logic [8:0]   doomed_count_q;

  // --------------------------------------------------------------------------
  // Descriptor slots
  // --------------------------------------------------------------------------

  // A descriptor without blocks is taken and dropped
  assign filter_desc_take = filter_desc_valid & !next_valid_q;
  assign load_next        = filter_desc_take & (filter_desc_blocks != 11'd0);

  assign first_row = position_q == 6'd0;
  assign last_row  = position_q == 6'd63;
  assign finish    = issue & last_row & (blocks_left_q == 11'd1);
  assign promote   = next_valid_q & (!active_q | finish);

  // Next descriptor
  logic next_clk;
  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load_next),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_base_q   <= filter_desc_base;
    next_keep_q   <= filter_desc_keep;
    next_blocks_q <= filter_desc_blocks;
  end

  // Active descriptor
  logic active_clk;
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (promote | issue),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (promote) begin
      row_q         <= next_base_q;
      position_q    <= 6'd0;
      blocks_left_q <= next_blocks_q;
      keep_q        <= next_keep_q;
    end else begin
      row_q         <= row_q + 8'd1;
      position_q    <= position_q + 6'd1;
      blocks_left_q <= last_row ? blocks_left_q - 11'd1 : blocks_left_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      active_q     <= 1'b0;
    end else begin
      next_valid_q <= load_next | (next_valid_q & !promote);
      active_q     <= promote | (active_q & !finish);
    end
  end

  // --------------------------------------------------------------------------
  // Descriptors owing filter rows
  // --------------------------------------------------------------------------

  // Every descriptor taken at the port counts until the filter path has
  // issued its last row or dropped it for having no blocks.
  assign leave     = finish | (filter_desc_take & !load_next);
  assign owed_next = owed_q + {2'd0, desc_taken} - {2'd0, leave};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= 3'd0;
    end else begin
      owed_q <= owed_next;
    end
  end

  assign filter_owed = owed_q != 3'd0;

  // --------------------------------------------------------------------------
  // Deferred clear
  // --------------------------------------------------------------------------

  // A clear of the rows waits until the descriptors taken before it have
  // issued their last row. The rows full at the clear are marked and wiped
  // then, so that they keep their weights for those descriptors while rows
  // emptied and filled in the meantime keep theirs. No row issues between
  // the last of those descriptors and the wipe.
  assign wipe = clear_pending_q & (clear_wait_q == 3'd0) & !read_valid_q & !filter_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending_q <= 1'b0;
      clear_wait_q    <= 3'd0;
    end else if (filter_clear) begin
      clear_pending_q <= 1'b1;
      clear_wait_q    <= owed_next;
    end else begin
      clear_pending_q <= clear_pending_q & !wipe & !bist_clear;
      clear_wait_q    <= clear_wait_q - {2'd0, leave & (clear_wait_q != 3'd0)};
    end
  end

  // --------------------------------------------------------------------------
  // Row lookup
  // --------------------------------------------------------------------------

  // Readiness of the current row is looked up a cycle ahead to keep the
  // 256-way select out of the issue path. A read waiting in the read register
  // clears its flag only when it reaches the macros, so its row is not ready.
  logic [7:0] row_plus;
  logic       flag_at_row;
  logic       flag_at_row_plus;
  logic       read_holds_row;

  assign row_plus = row_q + 8'd1;

  assign flag_at_row = (fill_set & (fill_flt_row == row_q))
                     | (flags[row_q] & !clear_all & !(read_clear & (read_row_q == row_q)));

  assign flag_at_row_plus = (fill_set & (fill_flt_row == row_plus))
                          | (flags[row_plus] & !clear_all & !(read_clear & (read_row_q == row_plus)));

  assign read_holds_row = read_valid_q & !read_consumed & read_release_q & !clear_all & (read_row_q == row_q);

  // One idle cycle after a new descriptor is loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ready_q <= 1'b0;
    end else if (promote | wipe) begin
      row_ready_q <= 1'b0;
    end else if (issue) begin
      row_ready_q <= flag_at_row_plus;
    end else begin
      row_ready_q <= flag_at_row & !read_holds_row;
    end
  end

  // Active descriptor waiting for a row that only a fill beat can bring
  always_ff @(posedge clk) begin
    if (!rst_n) row_missing_q <= 1'b0;
    else        row_missing_q <= active_q & !flag_at_row;
  end

  assign filter_row_missing = row_missing_q;

  // --------------------------------------------------------------------------
  // Row issue
  // --------------------------------------------------------------------------

  // Block order: lead_q counts filter blocks begun less activation blocks
  // begun, and a new filter block may begin while it is 0 or below.
  assign order_ok = lead_q[15] | (lead_q == 16'd0);

  assign read_consumed = read_valid_q & !fill_flt_valid & !bist_active;
  assign slot_free     = !read_valid_q | read_consumed;

  assign issue = active_q & row_ready_q & flt_credit_available & slot_free & (!first_row | order_ok)
               & !(clear_pending_q & (clear_wait_q == 3'd0));

  assign flt_credit_take = issue;

  logic lead_clk;
  clock_gate u_lead_gate (
    .clk         (clk),
    .enable      ((issue & first_row) | block_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    if (!rst_n) begin
      lead_q <= 16'd0;
    end else begin
      lead_q <= lead_q + {15'd0, issue & first_row} - {15'd0, block_start};
    end
  end

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  assign clear_all = bist_clear;

  logic read_clk;
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row_q  <= row_q;
    read_last_q <= last_row;
  end

  // A clear of all flags also withdraws the pending read's own clear, so that
  // a fill landing in the meantime keeps its flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q   <= 1'b0;
      read_release_q <= 1'b0;
    end else begin
      read_valid_q   <= issue | (read_valid_q & !read_consumed);
      read_release_q <= (issue ? !keep_q : read_release_q) & !clear_all;
    end
  end

  // --------------------------------------------------------------------------
  // Full flags
  // --------------------------------------------------------------------------

  assign fill_set   = fill_flt_valid & !bist_active;
  assign read_clear = read_consumed & read_release_q;

  for (genvar group = 0; group < 16; group++) begin : g_flags
    logic        group_clk;
    logic        group_set;
    logic        group_clear;
    logic [15:0] set_mask;
    logic [15:0] clear_mask;
    logic [15:0] group_flags_q;
    logic [15:0] group_doomed_q;

    assign group_set   = fill_set & (fill_flt_row[7:4] == 4'(group));
    assign group_clear = read_clear & (read_row_q[7:4] == 4'(group));
    assign set_mask    = group_set ? 16'd1 << fill_flt_row[3:0] : 16'd0;
    assign clear_mask  = group_clear ? 16'd1 << read_row_q[3:0] : 16'd0;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_set | group_clear | clear_all | filter_clear | wipe | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    // A fill in the cycle of a clear counts as after the clear
    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        group_flags_q  <= 16'd0;
        group_doomed_q <= 16'd0;
      end else begin
        group_flags_q  <= set_mask | (group_flags_q & ~clear_mask & ~(group_doomed_q & {16{wipe}})
                                      & {16{!clear_all}});
        group_doomed_q <= (filter_clear ? group_flags_q : group_doomed_q) & ~clear_mask
                          & {16{!wipe & !clear_all}};
      end
    end

    assign flags[16*group +: 16]  = group_flags_q;
    assign doomed_read[16*group +: 16] = group_doomed_q & clear_mask;
  end

  // Count of full rows and of those marked for the clear. A fill only
  // reaches an empty row and a read only clears a full one, so no population
  // count is needed.
  assign read_doomed = |doomed_read;

  logic count_clk;
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (fill_set | read_clear | clear_all | filter_clear | wipe | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      full_count_q   <= 9'd0;
      doomed_count_q <= 9'd0;
    end else if (clear_all) begin
      full_count_q   <= {8'd0, fill_set};
      doomed_count_q <= 9'd0;
    end else begin
      full_count_q   <= full_count_q + {8'd0, fill_set} - {8'd0, read_clear}
                        - (wipe ? doomed_count_q : 9'd0);
      if (filter_clear) begin
        doomed_count_q <= full_count_q - {8'd0, read_clear};
      end else if (wipe) begin
        doomed_count_q <= 9'd0;
      end else begin
        doomed_count_q <= doomed_count_q - {8'd0, read_doomed};
      end
    end
  end

  assign full_rows = full_count_q;

  // Row held in the fill port
  assign fill_flt_row_full = flags[fill_flt_query_row];

  // --------------------------------------------------------------------------
  // Filter banks
  // --------------------------------------------------------------------------

  logic       bank_ce;
  logic       bank_we;
  logic [7:0] bank_addr;

  // Macro inputs: BIST over fill over read
  assign bank_ce   = bist_active | fill_flt_valid | read_valid_q;
  assign bank_we   = bist_active ? bist_write : fill_flt_valid;
  assign bank_addr = bist_active ? bist_addr : (fill_flt_valid ? fill_flt_row : read_row_q);

  // Read return and port stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
      return_last_q  <= 1'b0;
      flt_valid_q    <= 1'b0;
      flt_last_q     <= 1'b0;
    end else begin
      return_valid_q <= read_consumed;
      return_last_q  <= read_consumed & read_last_q;
      flt_valid_q    <= return_valid_q;
      flt_last_q     <= return_last_q;
    end
  end

  for (genvar bank = 0; bank < FILTER_BANKS; bank++) begin : g_bank
    logic [LINE_BITS-1:0] bank_wdata;
    logic [LINE_BITS-1:0] bank_rdata;
    logic                 port_clk;
    logic [LINE_BITS-1:0] port_line_q;

    assign bank_wdata = bist_active ? {LINE_BITS{bist_data}} : fill_flt_data[LINE_BITS*bank +: LINE_BITS];

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata)
    );

    assign flt_bank_rdata[bank] = bank_rdata;

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (return_valid_q),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_line_q <= bank_rdata;
    end

    assign flt_data_q[LINE_BITS*bank +: LINE_BITS] = port_line_q;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign filter_idle = !active_q & !next_valid_q & !read_valid_q & !return_valid_q & !flt_valid_q
                     & !clear_pending_q;

endmodule
