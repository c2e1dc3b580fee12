// ----------------------------------------------------------------------------
// filter_ring_tb.sv  Filter ring, full flags and fill wait
// ----------------------------------------------------------------------------

module filter_ring_tb;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic         fill_valid;
  logic [9:0]   fill_addr;
  logic [511:0] fill_data;
  logic         port_hold;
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

  logic         filter_desc_valid;
  logic [7:0]   filter_desc_base;
  logic         filter_desc_keep;
  logic [10:0]  filter_desc_blocks;
  logic         filter_desc_take;
  logic         block_start;
  logic         flt_credit_available;
  logic         flt_credit_take;
  logic         filter_clear;
  logic [3:0][127:0] flt_bank_rdata;
  logic         flt_valid_q;
  logic [511:0] flt_data_q;
  logic         flt_last_q;
  logic         filter_idle;
  logic [8:0]   full_rows;

  fill_port u_fill_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .fill_valid         (fill_valid),
    .fill_addr          (fill_addr),
    .fill_data          (fill_data),
    .port_hold          (port_hold),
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

  filter_path u_filter_path (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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
    .bist_active          (1'b0),
    .bist_write           (1'b0),
    .bist_addr            (8'd0),
    .bist_data            (1'b0),
    .bist_clear           (1'b0),
    .flt_bank_rdata       (flt_bank_rdata),
    .flt_valid_q          (flt_valid_q),
    .flt_data_q           (flt_data_q),
    .flt_last_q           (flt_last_q),
    .filter_idle          (filter_idle),
    .full_rows            (full_rows)
  );

  // ==========================================================================
  // Test plan
  // ==========================================================================

  typedef struct {
    logic [7:0]  base;
    logic        keep;
    logic [10:0] blocks;
  } descriptor_t;

  typedef struct {
    logic [9:0]   addr;
    logic [511:0] data;
  } beat_t;

  descriptor_t  descriptors [$];
  beat_t        beats       [$];
  logic [511:0] expected    [$];
  beat_t        act_beats   [$];
  logic [511:0] row_model   [256];
  int           total_blocks = 0;
  int           sequence_number = 0;

  function automatic logic [511:0] make_data(int number);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = $urandom() ^ (number << 8) ^ word;
    end
    return data;
  endfunction

  // A streamed descriptor: its rows are filled in ring order
  task automatic add_streamed(logic [7:0] base, int blocks);
    descriptors.push_back('{base, 1'b0, 11'(blocks)});
    total_blocks += blocks;
    for (int block = 0; block < blocks; block++) begin
      for (int row = 0; row < 64; row++) begin
        logic [7:0]   ring_row = 8'(base + 64 * block + row);
        logic [511:0] data     = make_data(sequence_number++);
        beats.push_back('{{2'b11, ring_row}, data});
        expected.push_back(data);
        row_model[ring_row] = data;
      end
    end
  endtask

  // Two one-block descriptors where the second starts on the last row of the
  // first. Its other rows are filled while the first is read, so that a fill
  // can hold the read of the shared row at the change of descriptor.
  task automatic add_shared_row_pair(logic [7:0] shared);
    logic [511:0] first_data [64];
    logic [511:0] second_data [64];
    descriptors.push_back('{8'(shared - 63), 1'b0, 11'd1});
    descriptors.push_back('{shared, 1'b0, 11'd1});
    total_blocks += 2;
    for (int row = 0; row < 64; row++) begin
      first_data[row]  = make_data(sequence_number++);
      second_data[row] = make_data(sequence_number++);
      beats.push_back('{{2'b11, 8'(shared - 63 + row)}, first_data[row]});
    end
    for (int row = 1; row < 64; row++) begin
      beats.push_back('{{2'b11, 8'(shared + row)}, second_data[row]});
    end
    beats.push_back('{{2'b11, shared}, second_data[0]});
    for (int row = 0; row < 64; row++) begin
      expected.push_back(first_data[row]);
    end
    for (int row = 0; row < 64; row++) begin
      expected.push_back(second_data[row]);
      row_model[8'(shared + row)] = second_data[row];
    end
  endtask

  // Activation beats mixed into the fill stream
  task automatic add_activation(int count);
    for (int index = 0; index < count; index++) begin
      beat_t beat;
      beat.addr = {1'b0, 9'($urandom_range(0, 511))};
      beat.data = make_data(sequence_number++);
      beats.push_back(beat);
      act_beats.push_back(beat);
    end
  endtask

  // ==========================================================================
  // Descriptor source
  // ==========================================================================

  int descriptor_head = 0;

  always @(posedge clk) begin
    automatic int head = descriptor_head + ((rst_n && filter_desc_take) ? 1 : 0);
    descriptor_head   <= head;
    filter_desc_valid <= head < descriptors.size();
    if (head < descriptors.size()) begin
      filter_desc_base   <= descriptors[head].base;
      filter_desc_keep   <= descriptors[head].keep;
      filter_desc_blocks <= descriptors[head].blocks;
    end
  end

  // ==========================================================================
  // Fill source, valid held until taken
  // ==========================================================================

  int beat_head = 0;
  int beat_limit = 0;
  int fill_gap = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_gap   <= 0;
    end else begin
      automatic int head = beat_head;
      if (fill_valid && fill_ready_q) begin
        head++;
        beat_head <= head;
      end
      if (fill_valid && !fill_ready_q) begin
        fill_valid <= 1'b1;
      end else if (fill_gap > 0) begin
        fill_gap   <= fill_gap - 1;
        fill_valid <= 1'b0;
      end else if (head < beat_limit) begin
        fill_valid <= 1'b1;
        fill_addr  <= beats[head].addr;
        fill_data  <= beats[head].data;
        fill_gap   <= (steady == 0 && $urandom_range(0, 3) == 0) ? $urandom_range(1, 4) : 0;
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Walker block starts and filter credits
  // ==========================================================================

  int block_start_count = 0;
  int block_start_cycle [$];
  int walker_wait = 0;
  int walker_slow = 0;
  int steady      = 0;
  int credits = 0;
  int credits_owed = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      block_start <= 1'b0;
      walker_wait <= 40;
    end else begin
      block_start <= 1'b0;
      if (block_start) begin
        block_start_count <= block_start_count + 1;
        block_start_cycle.push_back(cycle);
      end
      if (walker_wait > 0) begin
        walker_wait <= walker_wait - 1;
      end else if (block_start_count + (block_start ? 1 : 0) < total_blocks && !block_start) begin
        block_start <= 1'b1;
        walker_wait <= (steady != 0 || (walker_slow == 0 && $urandom_range(0, 1) == 0)) ? $urandom_range(0, 3) : $urandom_range(100, 300);
      end
    end
  end

  assign flt_credit_available = credits != 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits      <= 16;
      credits_owed <= 0;
    end else begin
      automatic int returned = (credits_owed > 0 && (walker_slow != 0 || steady != 0 || $urandom_range(0, 2) == 0)) ? 1 : 0;
      if (flt_credit_take && credits == 0) begin
        $error("credit taken at zero");
        errors++;
      end
      credits      <= credits - (flt_credit_take ? 1 : 0) + returned;
      credits_owed <= credits_owed + (flt_valid_q ? 1 : 0) - returned;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int output_count = 0;
  int act_count = 0;
  int beats_written = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (flt_valid_q) begin
        if (output_count >= expected.size()) begin
          $error("unexpected filter vector %0d", output_count);
          errors++;
        end else begin
          if (flt_data_q !== expected[output_count]) begin
            $error("filter vector %0d has wrong data", output_count);
            errors++;
          end
          if (flt_last_q !== (output_count % 64 == 63)) begin
            $error("filter vector %0d has flt_last %b", output_count, flt_last_q);
            errors++;
          end
          if (output_count % 64 == 0 && output_count > 0) begin
            automatic int block = output_count / 64;
            if (block_start_cycle.size() < block || block_start_cycle[block - 1] + 3 >= cycle) begin
              $error("filter block %0d sent before activation block %0d began", block, block - 1);
              errors++;
            end
          end
        end
        output_count <= output_count + 1;
      end

      if (fill_act_valid) begin
        automatic beat_t beat = act_beats[act_count];
        if (fill_act_half !== beat.addr[0] || fill_act_addr !== beat.addr[8:1] || fill_act_data !== beat.data) begin
          $error("activation beat %0d presented wrongly", act_count);
          errors++;
        end
        act_count <= act_count + 1;
      end

      if (fill_beat) begin
        beats_written <= beats_written + 1;
      end

      if (full_rows !== 9'($countones(u_filter_path.flags))) begin
        $error("full_rows %0d against %0d flags", full_rows, $countones(u_filter_path.flags));
        errors++;
      end
    end
  end

  // Cases that the sequence must reach
  int stalled_reads = 0;
  int same_row_holds = 0;
  int order_holds = 0;
  int fill_waits = 0;
  int held_shared_rows = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_filter_path.read_valid_q && fill_flt_valid) begin
        stalled_reads <= stalled_reads + 1;
      end
      if (u_filter_path.active_q && u_filter_path.flags[u_filter_path.row_q] && !row_ready_model) begin
        same_row_holds <= same_row_holds + 1;
      end
      if (u_filter_path.active_q && u_filter_path.first_row && !u_filter_path.order_ok) begin
        order_holds <= order_holds + 1;
      end
      if (fill_waiting) begin
        fill_waits <= fill_waits + 1;
      end
      if (u_filter_path.active_q && u_filter_path.read_valid_q && !u_filter_path.read_consumed
          && u_filter_path.read_row_q == u_filter_path.row_q) begin
        held_shared_rows <= held_shared_rows + 1;
      end
    end
  end

  // The looked-up readiness of the current row matches the flags and the
  // read register while a descriptor is active, except in the cycle after
  // it is loaded
  logic promoted_q;
  logic row_ready_model;

  assign row_ready_model = u_filter_path.flags[u_filter_path.row_q]
                         & !(u_filter_path.read_valid_q & u_filter_path.read_release_q
                             & (u_filter_path.read_row_q == u_filter_path.row_q));

  always @(posedge clk) begin
    promoted_q <= u_filter_path.promote;
    if (rst_n && u_filter_path.active_q && !promoted_q && u_filter_path.row_ready_q !== row_ready_model) begin
      $error("row lookup out of step at row %0d", u_filter_path.row_q);
      errors++;
    end
  end

  // A fill must never reach a row that is still full
  always @(posedge clk) begin
    if (rst_n && fill_flt_valid && u_filter_path.flags[fill_flt_row]) begin
      $error("fill of full row %0d", fill_flt_row);
      errors++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_for(ref int value, input int target, input int limit, input string what);
    int waited = 0;
    while (value < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        $display("active %b row %0d position %0d blocks_left %0d lead %0d credits %0d flags at row %b next %b desc_head %0d/%0d beat_head %0d/%0d starts %0d/%0d",
                 u_filter_path.active_q, u_filter_path.row_q, u_filter_path.position_q, u_filter_path.blocks_left_q,
                 $signed(u_filter_path.lead_q), credits, u_filter_path.flags[u_filter_path.row_q], u_filter_path.next_valid_q,
                 descriptor_head, descriptors.size(), beat_head, beats.size(), block_start_count, total_blocks);
        $error("timeout waiting for %s (%0d of %0d)", what, value, target);
        errors++;
        $finish;
      end
    end
  endtask

  initial begin
    logic [7:0] kept_base;
    int         kept_blocks;

    rst_n        = 1'b0;
    port_hold    = 1'b0;
    filter_clear = 1'b0;
    beat_limit   = 0;

    // Reset
    wait_cycles(3);
    if (fill_ready_q !== 1'b0) begin
      $error("fill_ready is %b in reset", fill_ready_q);
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;

    // Streamed descriptors, one starting on the last row of the one before
    add_streamed(8'd0, 1);
    add_activation(3);
    add_streamed(8'd63, 2);
    add_streamed(8'd200, 5);
    add_activation(5);
    add_streamed(8'd17, 3);
    add_streamed(8'd17, 4);
    add_activation(2);
    add_streamed(8'd255, 1);
    for (int link = 0; link < 12; link++) begin
      add_streamed(8'(62 + 63 * link), 1);
    end
    beat_limit = beats.size();
    wait_for(output_count, expected.size(), 200000, "streamed vectors");

    // Shared rows at a change of descriptor, with a steady fill stream and
    // credits returned at once
    steady = 1;
    for (int pair = 0; pair < 8; pair++) begin
      add_shared_row_pair(8'(40 + 31 * pair));
    end
    beat_limit = beats.size();
    wait_for(output_count, expected.size(), 200000, "shared-row vectors");
    steady = 0;
    wait_cycles(20);
    if (full_rows != 0 || !filter_idle || !fill_idle) begin
      $error("not idle after streamed phase: full_rows %0d", full_rows);
      errors++;
    end
    $display("streamed phase: %0d vectors, %0d blocks, cycle %0d", output_count, total_blocks, cycle);

    // Kept rows filled first, then read twice with the walker behind and
    // credits returned at once
    kept_base   = 8'd100;
    kept_blocks = 2;
    for (int row = 0; row < 64 * kept_blocks; row++) begin
      automatic logic [7:0]   ring_row = 8'(kept_base + row);
      automatic logic [511:0] data     = make_data(sequence_number++);
      beats.push_back('{{2'b10, ring_row}, data});
      row_model[ring_row] = data;
    end
    beat_limit = beats.size();
    wait_for(beat_head, beats.size(), 2000, "kept rows");
    wait_cycles(5);
    walker_slow = 1;
    for (int pass = 0; pass < 2; pass++) begin
      descriptors.push_back('{kept_base, 1'b1, 11'(kept_blocks)});
      total_blocks += kept_blocks;
      for (int row = 0; row < 64 * kept_blocks; row++) begin
        expected.push_back(row_model[8'(kept_base + row)]);
      end
    end
    beat_limit = beats.size();
    wait_for(output_count, expected.size(), 200000, "kept vectors");
    wait_cycles(20);
    if (full_rows != 9'(64 * kept_blocks)) begin
      $error("full_rows %0d after kept reads", full_rows);
      errors++;
    end

    walker_slow = 0;

    // A beat to a kept row waits with fill_ready low
    beats.push_back('{{2'b10, 8'(kept_base + 5)}, make_data(sequence_number++)});
    beat_limit = beats.size();
    wait_cycles(30);
    if (!fill_waiting || fill_ready_q || fill_idle) begin
      $error("beat to a full row is not waiting: waiting %b ready %b", fill_waiting, fill_ready_q);
      errors++;
    end
    port_hold = 1'b1;
    wait_cycles(10);

    // Clear releases it, port_hold stops further beats
    @(negedge clk);
    filter_clear = 1'b1;
    @(negedge clk);
    filter_clear = 1'b0;
    wait_cycles(5);
    if (fill_waiting || !fill_idle || fill_ready_q || full_rows != 9'd1) begin
      $error("after filter_clear: waiting %b idle %b ready %b full_rows %0d",
             fill_waiting, fill_idle, fill_ready_q, full_rows);
      errors++;
    end
    row_model[8'(kept_base + 5)] = beats[beats.size() - 1].data;
    add_activation(4);
    beat_limit = beats.size();
    wait_cycles(20);
    if (beat_head != beats.size() - 4) begin
      $error("beat taken under port_hold");
      errors++;
    end
    port_hold = 1'b0;

    // The released row is read back with the rest of its block
    descriptors.push_back('{kept_base, 1'b0, 11'd1});
    total_blocks += 1;
    for (int row = 0; row < 64; row++) begin
      automatic logic [7:0] ring_row = 8'(kept_base + row);
      if (row != 5) begin
        automatic logic [511:0] data = make_data(sequence_number++);
        beats.push_back('{{2'b10, ring_row}, data});
        row_model[ring_row] = data;
      end
      expected.push_back(row_model[ring_row]);
    end
    beat_limit = beats.size();
    wait_for(output_count, expected.size(), 200000, "released block");
    wait_cycles(20);

    if (full_rows != 0 || !filter_idle || !fill_idle) begin
      $error("not idle at the end: full_rows %0d", full_rows);
      errors++;
    end
    if (act_count != act_beats.size() || beats_written != beats.size()) begin
      $error("beats written %0d of %0d, activation %0d of %0d",
             beats_written, beats.size(), act_count, act_beats.size());
      errors++;
    end

    $display("reads held by a fill %0d, same-row holds %0d, held reads of the current row %0d, block-order holds %0d, fill waits %0d",
             stalled_reads, same_row_holds, held_shared_rows, order_holds, fill_waits);
    if (stalled_reads == 0 || same_row_holds == 0 || held_shared_rows == 0 || order_holds == 0 || fill_waits == 0) begin
      $error("a required case was not reached");
      errors++;
    end

    if (errors == 0) begin
      $display("filter_ring_tb: %0d filter vectors, %0d fill beats, %0d cycles: PASS",
               output_count, beats_written, cycle);
    end else begin
      $display("filter_ring_tb: %0d errors: FAIL", errors);
    end
    $finish;
  end

endmodule
