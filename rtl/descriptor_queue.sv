// ----------------------------------------------------------------------------
// descriptor_queue.sv  Descriptor port register, decode and two-entry queue
// ----------------------------------------------------------------------------

module descriptor_queue
  import platte_agu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         desc_valid,
  input  logic [255:0] desc_data,
  input  logic         port_hold,
  output logic         desc_ready_q,
  output logic         desc_taken,

  output logic         filter_desc_valid,
  output logic [7:0]   filter_desc_base,
  output logic         filter_desc_keep,
  output logic [10:0]  filter_desc_blocks,
  input  logic         filter_desc_take,

  output logic         table_desc_valid,
  output block_desc_t  table_block,
  output row_desc_t    table_row,
  input  logic         table_desc_done,
  output row_desc_t    walk_row,
  output step_desc_t   walk_step,
  input  logic         walk_desc_done,

  output logic         front_idle
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  descriptor_fields_t port_fields;
  descriptor_fields_t port;
  logic               port_clk;
  logic               port_valid;
  logic               port_next;
  logic [1:0]         port_age;
  logic               port_take;
  logic               port_drain;
  logic               ready_armed;

  assign port_fields.act_base   = desc_data[10:0];
  assign port_fields.flt_base   = desc_data[23:16];
  assign port_fields.flt_keep   = desc_data[24];
  assign port_fields.groups     = desc_data[37:32];
  assign port_fields.in_height  = desc_data[58:48];
  assign port_fields.in_width   = desc_data[74:64];
  assign port_fields.row_pitch  = desc_data[90:80];
  assign port_fields.out_height = desc_data[106:96];
  assign port_fields.out_width  = desc_data[122:112];
  assign port_fields.kernel_h   = desc_data[131:128];
  assign port_fields.kernel_w   = desc_data[135:132];
  assign port_fields.stride_y   = desc_data[139:136];
  assign port_fields.stride_x   = desc_data[143:140];
  assign port_fields.dilation_y = desc_data[147:144];
  assign port_fields.dilation_x = desc_data[151:148];
  assign port_fields.pad_top    = desc_data[155:152];
  assign port_fields.pad_left   = desc_data[159:156];

  assign port_take  = desc_valid & desc_ready_q;
  assign desc_taken = port_take;
  assign port_next  = port_take | (port_valid & !port_drain);

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_take),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port <= port_fields;
  end

  // Ready is high only when the port register will be empty after the edge,
  // so a descriptor held on the port is never taken into a full queue. It
  // first rises on the second edge after reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_armed  <= 1'b0;
      desc_ready_q <= 1'b0;
      port_valid   <= 1'b0;
    end else begin
      ready_armed  <= 1'b1;
      desc_ready_q <= ready_armed & !port_hold & !port_next;
      port_valid   <= port_next;
    end
  end

  // Decode age, saturating at 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_age <= 2'd0;
    end else if (port_take) begin
      port_age <= 2'd0;
    end else if (!port_age[1]) begin
      port_age <= port_age + 2'd1;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [1:0]  lane_shift;
  logic [3:0]  taps_per_block;
  logic [3:0]  blocks_per_tap;

  // Lanes per tap: 1, 2 or 4 for packed taps, 8 otherwise
  always_comb begin
    case (port.groups)
      6'd1:    lane_shift = 2'd0;
      6'd2:    lane_shift = 2'd1;
      6'd4:    lane_shift = 2'd2;
      default: lane_shift = 2'd3;
    endcase
  end

  assign taps_per_block = 4'd8 >> lane_shift;
  assign blocks_per_tap = (lane_shift == 2'd3) ? 4'((7'(port.groups) + 7'd7) >> 3) : 4'd1;

  // Both stages load in the two cycles after a take and then hold
  logic decode_clk;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (port_valid & !port_age[1]),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  // First stage, from the port register
  logic [10:0] row_lines;
  logic [9:0]  tap_lines;
  logic [9:0]  column_lines;
  logic [9:0]  pad_column_lines;
  logic [7:0]  kernel_span;
  logic [7:0]  taps;
  logic [3:0]  tap_blocks;

  always_ff @(posedge decode_clk) begin
    row_lines        <= port.row_pitch * 11'(port.groups);
    tap_lines        <= 10'(port.dilation_x) * 10'(port.groups);
    column_lines     <= 10'(port.stride_x) * 10'(port.groups);
    pad_column_lines <= 10'(port.pad_left) * 10'(port.groups);
    kernel_span      <= 8'(port.kernel_w) * 8'(port.dilation_x);
    taps             <= 8'(port.kernel_h) * 8'(port.kernel_w);
    tap_blocks       <= blocks_per_tap;
  end

  // Second stage
  logic [10:0] tap_row_lines;
  logic [10:0] span_lines;
  logic [10:0] step_row_lines;
  logic [10:0] pad_row_lines;
  logic [10:0] tap_groups;

  always_ff @(posedge decode_clk) begin
    tap_row_lines  <= 11'(port.dilation_y) * row_lines;
    span_lines     <= 11'(kernel_span) * 11'(port.groups);
    step_row_lines <= 11'(port.stride_y) * row_lines;
    pad_row_lines  <= 11'(port.pad_top) * row_lines;
    tap_groups     <= 11'(taps) * 11'(tap_blocks);
  end

  // Entry, from both stages
  descriptor_t entry_next;
  logic [11:0] block_round;
  logic [10:0] block_count;

  assign block_round = 12'(tap_groups) + 12'(taps_per_block) - 12'd1;
  assign block_count = 11'(block_round >> (2'd3 - lane_shift));

  // A block count of zero, from a kernel or groups field of 0, is raised to 1
  // so that the walker and the filter path still finish the descriptor.
  always_comb begin
    entry_next.block.pixel_start = port.act_base - pad_row_lines - 11'(pad_column_lines);
    entry_next.block.out_height  = port.out_height;
    entry_next.block.in_height   = port.in_height;
    entry_next.block.pad_top     = port.pad_top;
    entry_next.block.lane_shift  = lane_shift;
    entry_next.block.group_last  = 3'(tap_blocks - 4'd1);
    entry_next.block.groups      = port.groups;
    entry_next.block.kernel_h    = port.kernel_h;
    entry_next.block.kernel_w    = port.kernel_w;
    entry_next.block.dilation_y  = port.dilation_y;
    entry_next.block.dilation_x  = port.dilation_x;
    entry_next.block.kernel_span = kernel_span;
    entry_next.block.tap_step    = tap_lines;
    entry_next.block.tap_wrap    = tap_row_lines - span_lines;
    entry_next.block.blocks      = block_count | 11'(block_count == 11'd0);
    entry_next.row.out_width     = port.out_width;
    entry_next.row.in_width      = port.in_width;
    entry_next.row.pad_left      = port.pad_left;
    entry_next.step.row_step     = step_row_lines;
    entry_next.step.column_step  = column_lines;
    entry_next.step.stride_y     = port.stride_y;
    entry_next.step.stride_x     = port.stride_x;
    entry_next.flt_base          = port.flt_base;
    entry_next.flt_keep          = port.flt_keep;
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  descriptor_t entry [2];
  logic [1:0]  entry_clk;
  logic [1:0]  entry_load;
  logic [1:0]  entry_valid;
  logic [1:0]  entry_tabled;
  logic [1:0]  entry_walked;
  logic [1:0]  entry_filtered;
  logic        write_ptr;
  logic        table_ptr;
  logic        walk_ptr;
  logic        filter_ptr;
  logic        entry_write;

  assign entry_write = port_valid & port_age[1] & !entry_valid[write_ptr];
  assign port_drain  = entry_write;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    descriptor_t stored;

    assign entry_load[i] = entry_write & (write_ptr == 1'(i));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= entry_next;
    end

    assign entry[i] = stored;

    // An entry frees once the walker and the filter path are both done with it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i]    <= 1'b0;
        entry_tabled[i]   <= 1'b0;
        entry_walked[i]   <= 1'b0;
        entry_filtered[i] <= 1'b0;
      end else if (entry_load[i]) begin
        entry_valid[i]    <= 1'b1;
        entry_tabled[i]   <= 1'b0;
        entry_walked[i]   <= 1'b0;
        entry_filtered[i] <= 1'b0;
      end else begin
        entry_valid[i]    <= entry_valid[i] & !(entry_walked[i] & entry_filtered[i]);
        entry_tabled[i]   <= entry_tabled[i] | (table_desc_done & (table_ptr == 1'(i)));
        entry_walked[i]   <= entry_walked[i] | (walk_desc_done & (walk_ptr == 1'(i)));
        entry_filtered[i] <= entry_filtered[i] | (filter_desc_take & (filter_ptr == 1'(i)));
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= 1'b0;
      table_ptr  <= 1'b0;
      walk_ptr   <= 1'b0;
      filter_ptr <= 1'b0;
    end else begin
      write_ptr  <= write_ptr ^ entry_write;
      table_ptr  <= table_ptr ^ table_desc_done;
      walk_ptr   <= walk_ptr ^ walk_desc_done;
      filter_ptr <= filter_ptr ^ filter_desc_take;
    end
  end

  // Views
  assign table_desc_valid   = entry_valid[table_ptr] & !entry_tabled[table_ptr];
  assign table_block        = entry[table_ptr].block;
  assign table_row          = entry[table_ptr].row;
  assign walk_row           = entry[walk_ptr].row;
  assign walk_step          = entry[walk_ptr].step;

  assign filter_desc_valid  = entry_valid[filter_ptr] & !entry_filtered[filter_ptr];
  assign filter_desc_base   = entry[filter_ptr].flt_base;
  assign filter_desc_keep   = entry[filter_ptr].flt_keep;
  assign filter_desc_blocks = entry[filter_ptr].block.blocks;

  assign front_idle = !port_valid & !entry_valid[0] & !entry_valid[1];

endmodule
