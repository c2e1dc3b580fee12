// ----------------------------------------------------------------------------
// step_walker.sv  Weight-block tables, output pixel walk and lane requests
// ----------------------------------------------------------------------------

module step_walker
  import platte_agu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          table_desc_valid,
  input  block_desc_t   table_block,
  input  row_desc_t     table_row,
  output logic          table_desc_done,
  input  row_desc_t     walk_row,
  input  step_desc_t    walk_step,
  output logic          walk_desc_done,

  input  logic          act_credit_available,
  output logic          act_credit_take,

  output logic          step_valid,
  output step_request_t step,
  input  logic          step_ready,
  output logic          block_start
);

  localparam int SLOTS = LANES;

  typedef struct packed {
    logic       past;
    logic [3:0] row;
    logic [3:0] column;
  } tap_place_t;

  typedef struct packed {
    logic [7:0]  offset_y;
    logic [7:0]  offset_x;
    logic [10:0] line;
  } tap_value_t;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_PLACE,
    TABLE_PRODUCT,
    TABLE_READY
  } table_phase_t;

  // Row and column of a tap index within a kernel row of the given width
  function automatic logic [3:0] tap_row(int tap, logic [3:0] width);
    tap_row = 4'd0;
    for (int n = 1; n < 16; n++) begin
      if (width == 4'(n)) begin
        tap_row = 4'(tap / n);
      end
    end
  endfunction

  function automatic logic [3:0] tap_column(int tap, logic [3:0] width);
    tap_column = 4'd0;
    for (int n = 1; n < 16; n++) begin
      if (width == 4'(n)) begin
        tap_column = 4'(tap % n);
      end
    end
  endfunction

  logic issue;
  logic row_end;
  logic block_end;
  logic table_take;

  // ==========================================================================
  // Table generator
  // ==========================================================================
  //
  // Slot j holds the tap of lane group j for the next weight block. All slots
  // move on by the same number of taps at every tap change, so the next
  // block's table is ready one cycle after the walker takes the current one.

  table_phase_t table_phase;
  logic         table_ready;
  logic         table_last;
  logic         place_load;
  logic         tap_change;
  logic [10:0]  block_left;
  logic [2:0]   group_index;

  assign table_ready = (table_phase == TABLE_READY);
  assign table_last  = (block_left == 11'd0);
  assign place_load  = (table_phase == TABLE_IDLE) & table_desc_valid;
  assign tap_change  = table_take & !table_last & (group_index == table_block.group_last);

  assign table_desc_done = table_take & table_last;

  // Phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_phase <= TABLE_IDLE;
    end else begin
      case (table_phase)
        TABLE_IDLE:    table_phase <= place_load ? TABLE_PLACE : TABLE_IDLE;
        TABLE_PLACE:   table_phase <= TABLE_PRODUCT;
        TABLE_PRODUCT: table_phase <= TABLE_READY;
        default:       table_phase <= table_desc_done ? TABLE_IDLE : TABLE_READY;
      endcase
    end
  end

  // Block and channel-group counters
  logic block_clk;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (place_load | table_take),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (place_load) begin
      block_left <= table_block.blocks - 11'd1;
    end else begin
      block_left <= block_left - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (place_load | tap_change) begin
      group_index <= 3'd0;
    end else if (table_take) begin
      group_index <= group_index + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Tap advance per block
  // --------------------------------------------------------------------------
  //
  // The advance holds the tap that one block moves on by (tap 8, 4, 2 or 1)
  // as a row, a column, offsets and a line. Where a slot's column passes the
  // kernel width, the wrap values add one kernel row and take off kernel_w
  // columns.

  logic [3:0]  advance_row;
  logic [3:0]  advance_column;
  logic [7:0]  advance_offset_y;
  logic [7:0]  advance_offset_x;
  logic [10:0] advance_line;
  logic [7:0]  wrap_offset_y;
  logic [7:0]  wrap_offset_x;
  logic [10:0] wrap_line;
  logic        advance_place_clk;
  logic        advance_value_clk;
  logic        advance_wrap_clk;
  logic [10:0] block_tap_lines;

  assign block_tap_lines = 11'(table_block.tap_step) << (2'd3 - table_block.lane_shift);

  clock_gate u_advance_place_gate (
    .clk         (clk),
    .enable      (place_load),
    .test_enable (scan_en),
    .gated_clk   (advance_place_clk)
  );

  always_ff @(posedge advance_place_clk) begin
    case (table_block.lane_shift)
      2'd0: begin
        advance_row    <= tap_row(8, table_block.kernel_w);
        advance_column <= tap_column(8, table_block.kernel_w);
      end
      2'd1: begin
        advance_row    <= tap_row(4, table_block.kernel_w);
        advance_column <= tap_column(4, table_block.kernel_w);
      end
      2'd2: begin
        advance_row    <= tap_row(2, table_block.kernel_w);
        advance_column <= tap_column(2, table_block.kernel_w);
      end
      default: begin
        advance_row    <= tap_row(1, table_block.kernel_w);
        advance_column <= tap_column(1, table_block.kernel_w);
      end
    endcase
  end

  clock_gate u_advance_value_gate (
    .clk         (clk),
    .enable      (table_phase == TABLE_PLACE || table_phase == TABLE_PRODUCT),
    .test_enable (scan_en),
    .gated_clk   (advance_value_clk)
  );

  always_ff @(posedge advance_value_clk) begin
    if (table_phase == TABLE_PLACE) begin
      advance_line     <= 11'(advance_row) * table_block.tap_wrap;
      advance_offset_y <= 8'(advance_row) * 8'(table_block.dilation_y);
      advance_offset_x <= 8'(advance_column) * 8'(table_block.dilation_x);
    end else begin
      advance_line <= advance_line + block_tap_lines;
    end
  end

  clock_gate u_advance_wrap_gate (
    .clk         (clk),
    .enable      (table_phase == TABLE_PRODUCT),
    .test_enable (scan_en),
    .gated_clk   (advance_wrap_clk)
  );

  always_ff @(posedge advance_wrap_clk) begin
    wrap_line     <= advance_line + block_tap_lines + table_block.tap_wrap;
    wrap_offset_y <= advance_offset_y + 8'(table_block.dilation_y);
    wrap_offset_x <= advance_offset_x - table_block.kernel_span;
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  tap_place_t slot_place [SLOTS];
  tap_value_t slot_value [SLOTS];
  logic       slot_place_clk;
  logic       slot_value_clk;

  clock_gate u_slot_place_gate (
    .clk         (clk),
    .enable      (place_load | tap_change),
    .test_enable (scan_en),
    .gated_clk   (slot_place_clk)
  );

  clock_gate u_slot_value_gate (
    .clk         (clk),
    .enable      (table_phase == TABLE_PLACE || table_phase == TABLE_PRODUCT || tap_change),
    .test_enable (scan_en),
    .gated_clk   (slot_value_clk)
  );

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    localparam int START_BITS = (j < 2) ? 1 : (j < 4) ? 2 : 3;

    logic [4:0]  column_sum;
    logic [4:0]  row_sum;
    logic        wrap;
    logic [3:0]  start_row;
    logic [3:0]  start_column;
    logic [10:0] start_tap_lines;

    assign start_row       = tap_row(j, table_block.kernel_w);
    assign start_column    = tap_column(j, table_block.kernel_w);
    assign start_tap_lines = 11'(j) * 11'(table_block.tap_step);

    // Mixed-radix add of the advance to the slot's tap
    assign column_sum = 5'(slot_place[j].column) + 5'(advance_column);
    assign wrap       = (column_sum >= 5'(table_block.kernel_w));
    assign row_sum    = 5'(slot_place[j].row) + 5'(advance_row) + 5'(wrap);

    always_ff @(posedge slot_place_clk) begin
      if (place_load) begin
        slot_place[j].past   <= (start_row >= table_block.kernel_h);
        slot_place[j].row    <= start_row;
        slot_place[j].column <= start_column;
      end else begin
        slot_place[j].past   <= slot_place[j].past | (row_sum >= 5'(table_block.kernel_h));
        slot_place[j].row    <= row_sum[3:0];
        slot_place[j].column <= wrap ? 4'(column_sum - 5'(table_block.kernel_w)) : column_sum[3:0];
      end
    end

    // Start values take three cycles: place, products, then the column lines
    always_ff @(posedge slot_value_clk) begin
      if (table_phase == TABLE_PLACE) begin
        slot_value[j].line     <= 11'(slot_place[j].row[START_BITS-1:0]) * table_block.tap_wrap;
        slot_value[j].offset_y <= 8'(slot_place[j].row[START_BITS-1:0]) * 8'(table_block.dilation_y);
        slot_value[j].offset_x <= 8'(slot_place[j].column[START_BITS-1:0]) * 8'(table_block.dilation_x);
      end else if (table_phase == TABLE_PRODUCT) begin
        slot_value[j].line <= slot_value[j].line + start_tap_lines;
      end else begin
        slot_value[j].line     <= slot_value[j].line + (wrap ? wrap_line : advance_line);
        slot_value[j].offset_y <= slot_value[j].offset_y + (wrap ? wrap_offset_y : advance_offset_y);
        slot_value[j].offset_x <= slot_value[j].offset_x + (wrap ? wrap_offset_x : advance_offset_x);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane tables of the next block
  // --------------------------------------------------------------------------

  lane_table_t lane_table [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane_table
    logic [2:0] slot;
    logic [2:0] group_mask;
    logic [5:0] group;

    assign slot       = 3'(k) >> table_block.lane_shift;
    assign group_mask = 3'((4'd1 << table_block.lane_shift) - 4'd1);
    assign group      = {group_index, 3'(k) & group_mask};

    assign lane_table[k].used     = (group < table_block.groups) & !slot_place[slot].past;
    assign lane_table[k].offset_y = slot_value[slot].offset_y;
    assign lane_table[k].offset_x = slot_value[slot].offset_x;
    assign lane_table[k].line     = slot_value[slot].line + 11'(group);
  end

  // ==========================================================================
  // Pixel walk
  // ==========================================================================

  step_position_t position;
  logic [10:0]    column_left;
  logic [10:0]    row_left;
  logic [3:0]     low_x;
  logic [11:0]    high_x;
  logic [3:0]     low_y;
  logic [11:0]    high_y;
  logic [10:0]    pixel_line;
  logic [10:0]    row_line;
  logic           walker_busy;
  logic           block_first;
  logic           block_final;
  logic           column_clk;
  logic           row_clk;
  logic           row_step;

  // Saturating at zero
  function automatic logic [11:0] reduce(logic [11:0] value, logic [3:0] stride);
    logic [12:0] difference;
    difference = {1'b0, value} - 13'(stride);
    reduce = difference[12] ? 12'd0 : difference[11:0];
  endfunction

  function automatic logic [3:0] reduce_low(logic [3:0] value, logic [3:0] stride);
    reduce_low = (value > stride) ? value - stride : 4'd0;
  endfunction

  assign issue      = walker_busy & act_credit_available & (!step_valid | step_ready);
  assign row_end    = (column_left == 11'd0);
  assign block_end  = row_end & (row_left == 11'd0);
  assign table_take = table_ready & (!walker_busy | (issue & block_end));
  assign row_step   = issue & row_end;

  assign act_credit_take = issue;
  assign walk_desc_done  = issue & block_end & block_final;

  // Columns and pixel line
  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (issue | table_take),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (table_take) begin
      column_left <= table_row.out_width - 11'd1;
      low_x       <= table_row.pad_left;
      high_x      <= 12'(table_row.in_width) + 12'(table_row.pad_left);
      pixel_line  <= table_block.pixel_start;
    end else if (row_end) begin
      column_left <= walk_row.out_width - 11'd1;
      low_x       <= walk_row.pad_left;
      high_x      <= 12'(walk_row.in_width) + 12'(walk_row.pad_left);
      pixel_line  <= row_line + walk_step.row_step;
    end else begin
      column_left <= column_left - 11'd1;
      low_x       <= reduce_low(low_x, walk_step.stride_x);
      high_x      <= reduce(high_x, walk_step.stride_x);
      pixel_line  <= pixel_line + 11'(walk_step.column_step);
    end
  end

  // Rows
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_step | table_take),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (table_take) begin
      row_left <= table_block.out_height - 11'd1;
      low_y    <= table_block.pad_top;
      high_y   <= 12'(table_block.in_height) + 12'(table_block.pad_top);
      row_line <= table_block.pixel_start;
    end else begin
      row_left <= row_left - 11'd1;
      low_y    <= reduce_low(low_y, walk_step.stride_y);
      high_y   <= reduce(high_y, walk_step.stride_y);
      row_line <= row_line + walk_step.row_step;
    end
  end

  assign position.low_y  = low_y;
  assign position.high_y = high_y;
  assign position.low_x  = low_x;
  assign position.high_x = high_x;
  assign position.line   = pixel_line;

  // Walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_busy <= 1'b0;
      block_first <= 1'b0;
      block_final <= 1'b0;
      block_start <= 1'b0;
      step_valid  <= 1'b0;
    end else begin
      walker_busy <= table_take | (walker_busy & !(issue & block_end));
      block_first <= table_take | (block_first & !issue);
      block_final <= table_take ? table_last : block_final;
      block_start <= issue & block_first;
      step_valid  <= issue | (step_valid & !step_ready);
    end
  end

  // ==========================================================================
  // Lane request register
  // ==========================================================================

  logic [LANES-1:0]                     lane_read;
  logic [LANES-1:0][2:0]                lane_bank;
  logic [LANES-1:0][BANK_ADDR_BITS-1:0] lane_addr;
  logic                                 block_last;
  logic                                 desc_last;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    address_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .table_load  (table_take),
      .table_entry (lane_table[k]),
      .advance     (issue),
      .position    (position),
      .lane_read   (lane_read[k]),
      .lane_bank   (lane_bank[k]),
      .lane_addr   (lane_addr[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_last <= 1'b0;
      desc_last  <= 1'b0;
    end else if (issue) begin
      block_last <= block_end;
      desc_last  <= block_end & block_final;
    end
  end

  assign step.lane_read  = lane_read;
  assign step.lane_bank  = lane_bank;
  assign step.lane_addr  = lane_addr;
  assign step.block_last = block_last;
  assign step.desc_last  = desc_last;

endmodule
