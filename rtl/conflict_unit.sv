// ----------------------------------------------------------------------------
// conflict_unit.sv  Window tags, lane merge and bank grant
// ----------------------------------------------------------------------------

module conflict_unit
  import platte_agu_pkg::*;
#(
  parameter int WINDOW_DEPTH = 2,
  localparam int WAY_BITS    = (WINDOW_DEPTH > 2) ? 2 : 1
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic                                          step_valid,
  input  step_request_t                                 step,
  output logic                                          step_ready,

  input  logic                                          fill_act_valid,
  input  logic                                          fill_act_half,
  input  logic [BANK_ADDR_BITS-1:0]                     fill_act_addr,
  input  logic [FILTER_BANKS*LINE_BITS-1:0]             fill_act_data,
  input  logic                                          bist_clear,
  input  logic                                          window_disable,

  output logic [BANKS-1:0]                              bank_enable,
  output logic [BANKS-1:0]                              bank_write,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]          bank_addr,
  output logic [FILTER_BANKS*LINE_BITS-1:0]             bank_wdata,
  output logic [BANKS-1:0]                              bank_hit,
  output logic [BANKS-1:0][WAY_BITS-1:0]                bank_way,

  output logic [LANES-1:0]                              lane_valid,
  output logic [LANES-1:0]                              lane_zero,
  output logic [LANES-1:0][2:0]                         lane_bank,
  output logic                                          step_done,
  output logic                                          block_last,
  output logic                                          desc_last,

  input  logic                                          crossbar_idle,
  output logic                                          datapath_idle,
  output logic                                          conflict_cycle,
  output logic [3:0]                                    hit_lanes,
  output logic [3:0]                                    merged_lanes
);

  // --------------------------------------------------------------------------
  // Active step
  // --------------------------------------------------------------------------

  logic             held;
  logic [LANES-1:0] held_lane;
  logic [LANES-1:0] held_pending;
  step_request_t    held_step;
  logic             take;

  assign take = step_valid & step_ready;

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_step <= step;
  end

  // Each lane selects with its own copy of the hold flag. A single flag for
  // all 98 bits would need a buffer tree ahead of the tag and line compares.
  logic [LANES-1:0]                     pending;
  logic [LANES-1:0]                     lane_read;
  logic [LANES-1:0][2:0]                lane_bank_now;
  logic [LANES-1:0][BANK_ADDR_BITS-1:0] lane_addr;
  logic                                 step_block_last;
  logic                                 step_desc_last;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (held_lane[k]) begin
        pending[k]       = held_pending[k];
        lane_read[k]     = held_step.lane_read[k];
        lane_bank_now[k] = held_step.lane_bank[k];
        lane_addr[k]     = held_step.lane_addr[k];
      end else begin
        pending[k]       = take;
        lane_read[k]     = step.lane_read[k];
        lane_bank_now[k] = step.lane_bank[k];
        lane_addr[k]     = step.lane_addr[k];
      end
    end
    step_block_last = held ? held_step.block_last : step.block_last;
    step_desc_last  = held ? held_step.desc_last : step.desc_last;
  end

  // --------------------------------------------------------------------------
  // Window tags
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][WINDOW_DEPTH-1:0]                     tag_valid;
  logic [BANKS-1:0][WINDOW_DEPTH-1:0][BANK_ADDR_BITS-1:0] tag_addr;
  logic [BANKS-1:0][WAY_BITS-1:0]                         pointer;

  // Lookup per lane
  logic [LANES-1:0][WINDOW_DEPTH-1:0] lane_way_hit;
  logic [LANES-1:0]                   lane_hit;
  logic [LANES-1:0][WAY_BITS-1:0]     lane_hit_way;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_hit_way[k] = '0;
      for (int w = 0; w < WINDOW_DEPTH; w++) begin
        lane_way_hit[k][w] = tag_valid[lane_bank_now[k]][w]
                           && tag_addr[lane_bank_now[k]][w] == lane_addr[k];
        if (lane_way_hit[k][w]) begin
          lane_hit_way[k] = lane_hit_way[k] | WAY_BITS'(w);
        end
      end
      lane_hit[k] = |lane_way_hit[k];
    end
  end

  // --------------------------------------------------------------------------
  // Merge and bank grant
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] fill_bank;
  logic [LANES-1:0] reading;
  logic [LANES-1:0] eligible;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_bank[b] = fill_act_valid && fill_act_half == 1'(b / 4);
    end
    for (int k = 0; k < LANES; k++) begin
      reading[k]  = pending[k] & lane_read[k];
      eligible[k] = reading[k] && !(fill_act_valid && lane_bank_now[k][2] == fill_act_half);
    end
  end

  logic [LANES-1:0][LANES-1:0] same_bank;
  logic [LANES-1:0][LANES-1:0] same_line;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        same_bank[i][j] = lane_bank_now[i] == lane_bank_now[j];
        same_line[i][j] = same_bank[i][j] && lane_addr[i] == lane_addr[j];
      end
    end
  end

  // Leader per bank, merged lanes
  logic [LANES-1:0] leader;
  logic [LANES-1:0] served;
  logic [LANES-1:0] merged;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      leader[k] = eligible[k];
      merged[k] = 1'b0;
      for (int i = 0; i < k; i++) begin
        if (eligible[i] && same_bank[i][k]) begin
          leader[k] = 1'b0;
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < k; i++) begin
        if (leader[i] && same_line[i][k] && reading[k]) begin
          merged[k] = 1'b1;
        end
      end
      served[k] = (pending[k] && !lane_read[k]) || leader[k] || merged[k];
    end
  end

  logic [BANKS-1:0]                     bank_read;
  logic [BANKS-1:0]                     source_hit;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] source_addr;
  logic [BANKS-1:0][WAY_BITS-1:0]       source_way;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic bank_led;

      bank_led       = 1'b0;
      source_hit[b]  = 1'b0;
      source_addr[b] = '0;
      source_way[b]  = '0;
      for (int k = 0; k < LANES; k++) begin
        if (leader[k] && lane_bank_now[k] == 3'(b)) begin
          bank_led       = 1'b1;
          source_hit[b]  = source_hit[b] | lane_hit[k];
          source_addr[b] = source_addr[b] | lane_addr[k];
          source_way[b]  = source_way[b] | lane_hit_way[k];
        end
      end
      bank_read[b] = bank_led & !source_hit[b];
    end
  end

  logic [LANES-1:0] remaining;
  logic             complete;

  assign remaining = pending & ~served;
  assign complete  = !(|remaining);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held         <= 1'b0;
      held_lane    <= '0;
      held_pending <= '0;
      step_ready   <= 1'b0;
    end else begin
      held         <= |remaining;
      held_lane    <= {LANES{|remaining}};
      held_pending <= remaining;
      step_ready   <= !(|remaining);
    end
  end

  // --------------------------------------------------------------------------
  // Tag update
  // --------------------------------------------------------------------------

  // A new tag is visible to the next cycle's lookup, two cycles before its
  // line lands in the window way, which is still before any hit on it reaches
  // its source select.
  for (genvar b = 0; b < BANKS; b++) begin : g_tag
    for (genvar w = 0; w < WINDOW_DEPTH; w++) begin : g_way
      logic                      tag_write;
      logic                      tag_clear;
      logic                      tag_clk;
      logic [BANK_ADDR_BITS-1:0] tag_line;

      assign tag_write = bank_read[b] && pointer[b] == WAY_BITS'(w);
      assign tag_clear = bist_clear || (fill_bank[b] && tag_line == fill_act_addr);

      // The disable bit acts as a reset of the tag alone, so that it
      // outranks a tag write in the same cycle.
      always_ff @(posedge clk) begin
        if (!rst_n || window_disable) begin
          tag_valid[b][w] <= 1'b0;
        end else if (tag_write) begin
          tag_valid[b][w] <= 1'b1;
        end else if (tag_clear) begin
          tag_valid[b][w] <= 1'b0;
        end
      end

      clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (tag_write),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag_line <= source_addr[b];
      end

      assign tag_addr[b][w] = tag_line;
    end

    // Oldest way first
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer[b] <= '0;
      end else if (bank_read[b]) begin
        if (pointer[b] == WAY_BITS'(WINDOW_DEPTH - 1)) begin
          pointer[b] <= '0;
        end else begin
          pointer[b] <= pointer[b] + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------

  logic [LANES-1:0] lane_merged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
      bank_hit    <= '0;
      lane_valid  <= '0;
      step_done   <= 1'b0;
    end else begin
      bank_enable <= fill_bank | bank_read;
      bank_write  <= fill_bank;
      bank_hit    <= source_hit;
      lane_valid  <= served;
      step_done   <= (held | take) & complete;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_addr[b] <= fill_bank[b] ? fill_act_addr : source_addr[b];
      bank_way[b]  <= source_hit[b] ? source_way[b] : pointer[b];
    end
    lane_zero   <= ~lane_read;
    lane_bank   <= lane_bank_now;
    lane_merged <= merged;
    block_last  <= step_block_last;
    desc_last   <= step_desc_last;
  end

  // Fill data for the bank input stage
  logic fill_clk;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_act_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    bank_wdata <= fill_act_data;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [3:0] hit_count;
  logic [3:0] merged_count;

  always_comb begin
    hit_count    = '0;
    merged_count = '0;
    for (int k = 0; k < LANES; k++) begin
      hit_count    = hit_count + 4'(lane_valid[k] && !lane_zero[k] && bank_hit[lane_bank[k]]);
      merged_count = merged_count + 4'(lane_valid[k] && lane_merged[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_lanes    <= '0;
      merged_lanes <= '0;
    end else begin
      hit_lanes    <= hit_count;
      merged_lanes <= merged_count;
    end
  end

  assign conflict_cycle = held;
  assign datapath_idle  = !step_valid && !held && !(|lane_valid) && !(|bank_enable) && crossbar_idle;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < LANES; i++) begin : g_check_lane
    for (genvar j = i + 1; j < LANES; j++) begin : g_check_pair
      a_one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(served[i] && served[j] && reading[i] && reading[j] && same_bank[i][j] && !same_line[i][j]));
    end

    a_fill_owns_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(served[i] && reading[i] && fill_bank[lane_bank_now[i]]));
  end

  // --------------------------------------------------------------------------
  // Window disable checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Every rule is judged at an edge against the cycle before it. A bit of 1
  // in that cycle means it is cycle C+1 or later of the write that set it,
  // so the tags must be clear now and no grant may hit. The checks start at
  // the first core reset, so that an unknown or random start is not judged.
  logic                                 check_armed = 1'b0;
  logic                                 reset_before;
  logic                                 disable_before;
  logic [BANKS-1:0]                     read_before;
  logic [BANKS-1:0][WAY_BITS-1:0]       pointer_before;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] line_before;
  logic [BANKS-1:0][WINDOW_DEPTH-1:0]   kept_before;

  always_ff @(posedge clk) begin
    check_armed    <= check_armed | (rst_n === 1'b0);
    reset_before   <= !rst_n;
    disable_before <= window_disable;
    read_before    <= bank_read;
    pointer_before <= pointer;
    line_before    <= source_addr;

    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WINDOW_DEPTH; w++) begin
        kept_before[b][w] <= tag_valid[b][w] && !bist_clear
                             && !(fill_bank[b] && tag_addr[b][w] == fill_act_addr);

        a_reset_clears_tag: assert (!check_armed || !reset_before || !tag_valid[b][w])
          else $error("window check: bank %0d way %0d tag valid after a core reset", b, w);

        a_disable_clears_tag: assert (!check_armed || reset_before || !disable_before || !tag_valid[b][w])
          else $error("window check: bank %0d way %0d tag valid after a cycle with window_disable 1", b, w);

        a_tag_kept: assert (!check_armed || reset_before || disable_before || !kept_before[b][w]
                            || tag_valid[b][w])
          else $error("window check: bank %0d way %0d tag cleared while window_disable was 0", b, w);

        a_read_writes_tag: assert (!check_armed || reset_before || disable_before || !read_before[b]
                                   || pointer_before[b] != WAY_BITS'(w)
                                   || (tag_valid[b][w] && tag_addr[b][w] == line_before[b]))
          else $error("window check: bank %0d way %0d read with window_disable 0 left no tag", b, w);
      end
    end

    a_no_hit_disabled: assert (!check_armed || reset_before || !disable_before || source_hit == '0)
      else $error("window check: hit granted in banks %b after a cycle with window_disable 1", source_hit);
  end
`endif

endmodule
