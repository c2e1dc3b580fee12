// ----------------------------------------------------------------------------
// front_tb.sv  Front-end units against a reference walk
// ----------------------------------------------------------------------------

module front_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import platte_agu_pkg::*;

  // ==========================================================================
  // Descriptors and the reference walk
  // ==========================================================================

  typedef struct {
    int act_base;
    int flt_base;
    int flt_keep;
    int groups;
    int in_height;
    int in_width;
    int row_pitch;
    int out_height;
    int out_width;
    int kernel_h;
    int kernel_w;
    int stride_y;
    int stride_x;
    int dilation_y;
    int dilation_x;
    int pad_top;
    int pad_left;
  } desc_t;

  typedef struct {
    logic [LANES-1:0]                     lane_read;
    logic [LANES-1:0][2:0]                lane_bank;
    logic [LANES-1:0][BANK_ADDR_BITS-1:0] lane_addr;
    bit                                   block_first;
    bit                                   block_last;
    bit                                   desc_first;
    bit                                   desc_last;
    int                                   desc_index;
  } expected_t;

  typedef struct {
    int base;
    int keep;
    int blocks;
  } filter_t;

  function automatic int block_count(desc_t d);
    int taps;
    taps = d.kernel_h * d.kernel_w;
    if (d.groups == 1 || d.groups == 2 || d.groups == 4) begin
      return (taps + 8 / d.groups - 1) / (8 / d.groups);
    end
    return taps * ((d.groups + 7) / 8);
  endfunction

  // Platte-AGU interface specification, sections 2 to 4, written as loops
  function automatic void reference_walk(desc_t d, int index, ref expected_t steps[$]);
    int blocks;
    int taps;
    bit packed_taps;
    blocks      = block_count(d);
    taps        = d.kernel_h * d.kernel_w;
    packed_taps = (d.groups == 1 || d.groups == 2 || d.groups == 4);
    for (int b = 0; b < blocks; b++) begin
      for (int oy = 0; oy < d.out_height; oy++) begin
        for (int ox = 0; ox < d.out_width; ox++) begin
          expected_t step;
          step.lane_read    = '0;
          step.lane_bank    = '0;
          step.lane_addr    = '0;
          step.block_first  = (oy == 0 && ox == 0);
          step.block_last   = (oy == d.out_height - 1 && ox == d.out_width - 1);
          step.desc_first   = step.block_first && b == 0;
          step.desc_last    = step.block_last && b == blocks - 1;
          step.desc_index   = index;
          for (int k = 0; k < LANES; k++) begin
            int tap;
            int group;
            int ky;
            int kx;
            int iy;
            int ix;
            int line;
            if (packed_taps) begin
              tap   = b * (8 / d.groups) + k / d.groups;
              group = k % d.groups;
            end else begin
              tap   = b / ((d.groups + 7) / 8);
              group = 8 * (b % ((d.groups + 7) / 8)) + k;
            end
            ky = tap / d.kernel_w;
            kx = tap % d.kernel_w;
            iy = oy * d.stride_y + ky * d.dilation_y - d.pad_top;
            ix = ox * d.stride_x + kx * d.dilation_x - d.pad_left;
            if (group < d.groups && tap < taps && iy >= 0 && iy < d.in_height && ix >= 0 && ix < d.in_width) begin
              line = (d.act_base + (iy * d.row_pitch + ix) * d.groups + group) % 2048;
              step.lane_read[k] = 1'b1;
              step.lane_bank[k] = 3'(line % 8);
              step.lane_addr[k] = 8'(line / 8);
            end
          end
          steps.push_back(step);
        end
      end
    end
  endfunction

  function automatic logic [255:0] encode(desc_t d);
    logic [255:0] data;
    data           = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    data[10:0]     = 11'(d.act_base);
    data[23:16]    = 8'(d.flt_base);
    data[24]       = 1'(d.flt_keep);
    data[37:32]    = 6'(d.groups);
    data[58:48]    = 11'(d.in_height);
    data[74:64]    = 11'(d.in_width);
    data[90:80]    = 11'(d.row_pitch);
    data[106:96]   = 11'(d.out_height);
    data[122:112]  = 11'(d.out_width);
    data[131:128]  = 4'(d.kernel_h);
    data[135:132]  = 4'(d.kernel_w);
    data[139:136]  = 4'(d.stride_y);
    data[143:140]  = 4'(d.stride_x);
    data[147:144]  = 4'(d.dilation_y);
    data[151:148]  = 4'(d.dilation_x);
    data[155:152]  = 4'(d.pad_top);
    data[159:156]  = 4'(d.pad_left);
    return data;
  endfunction

  function automatic desc_t make(int groups, int in_height, int in_width, int row_pitch,
                                 int out_height, int out_width, int kernel_h, int kernel_w,
                                 int stride_y, int stride_x, int dilation_y, int dilation_x,
                                 int pad_top, int pad_left, int act_base);
    desc_t d;
    d.act_base   = act_base;
    d.flt_base   = $urandom_range(255);
    d.flt_keep   = $urandom_range(1);
    d.groups     = groups;
    d.in_height  = in_height;
    d.in_width   = in_width;
    d.row_pitch  = row_pitch;
    d.out_height = out_height;
    d.out_width  = out_width;
    d.kernel_h   = kernel_h;
    d.kernel_w   = kernel_w;
    d.stride_y   = stride_y;
    d.stride_x   = stride_x;
    d.dilation_y = dilation_y;
    d.dilation_x = dilation_x;
    d.pad_top    = pad_top;
    d.pad_left   = pad_left;
    return d;
  endfunction

  function automatic desc_t random_desc();
    int choice;
    int groups;
    int kernel_h;
    int kernel_w;
    int in_height;
    int in_width;
    int row_pitch;
    choice   = $urandom_range(9);
    groups   = (choice < 2) ? 1 : (choice < 4) ? 2 : (choice < 6) ? 4 : $urandom_range(63, 8);
    kernel_h = $urandom_range(15, 1);
    kernel_w = $urandom_range(15, 1);
    if ($urandom_range(2) != 0) begin
      kernel_h = $urandom_range(4, 1);
      kernel_w = $urandom_range(4, 1);
    end
    if (kernel_h * kernel_w > 16 && groups > 8) begin
      groups = $urandom_range(16, 8);
    end
    in_height = $urandom_range(20, 1);
    in_width  = $urandom_range(20, 1);
    if ($urandom_range(5) == 0) begin
      in_height = $urandom_range(2047, 1);
      in_width  = $urandom_range(2047, 1);
    end
    row_pitch = in_width + $urandom_range(40);
    if ($urandom_range(3) == 0) begin
      row_pitch = $urandom_range(2047, in_width);
    end
    row_pitch = (row_pitch > 2047) ? 2047 : row_pitch;
    return make(groups, in_height, in_width, row_pitch,
                $urandom_range(5, 1), $urandom_range(6, 1), kernel_h, kernel_w,
                $urandom_range(15), $urandom_range(15), $urandom_range(15), $urandom_range(15),
                $urandom_range(15), $urandom_range(15), $urandom_range(2047));
  endfunction

  // Fields outside their ranges, with small outputs
  function automatic desc_t undefined_desc();
    desc_t d;
    int    choice;
    d        = random_desc();
    choice   = $urandom_range(5);
    d.groups = (choice == 0) ? 0 : (choice == 1) ? 3 : (choice == 2) ? 5 : (choice == 3) ? 6 : 7;
    if ($urandom_range(3) == 0) begin
      d.groups = $urandom_range(63);
    end
    if ($urandom_range(3) == 0) begin
      d.kernel_h = 0;
    end
    if ($urandom_range(3) == 0) begin
      d.kernel_w = 0;
    end
    if ($urandom_range(3) == 0) begin
      d.in_height = 0;
      d.in_width  = 0;
      d.row_pitch = 0;
    end
    return d;
  endfunction

  // ==========================================================================
  // Device
  // ==========================================================================

  logic          clk = 1'b0;
  logic          rst_n;
  logic          desc_valid;
  logic [255:0]  desc_data;
  logic          port_hold;
  logic          desc_ready_q;
  logic          desc_taken;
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
  logic          front_idle;
  logic          act_credit;
  logic          act_credit_available;
  logic          act_credit_take;
  logic [4:0]    act_credit_count;
  logic          step_valid;
  step_request_t step;
  logic          step_ready;
  logic          block_start;

  always #0.5 clk = ~clk;

  descriptor_queue u_descriptor_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .port_hold          (port_hold),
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

  step_walker u_step_walker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .credit_in (act_credit),
    .take      (act_credit_take),
    .available (act_credit_available),
    .count     (act_credit_count)
  );

  // ==========================================================================
  // Test environment
  // ==========================================================================

  desc_t     pending[$];
  expected_t issue_order[$];
  expected_t transfer_order[$];
  filter_t   filter_order[$];
  int        credit_due[$];

  int cycle;
  int errors;
  int passed;
  int failed;
  int case_errors;
  int taken;
  int walked;
  int finished;
  int filtered;
  int lost_mid_block;
  int lost_block_change;
  int lost_desc_change;
  int worst_desc_wait;
  int desc_wait;
  int worst_latency;
  int take_cycle;
  int idle_index;
  int block_starts;
  int blocks_expected;

  // Knobs set per case
  int  ready_percent;
  int  filter_percent;
  int  credit_delay;
  int  credit_jitter;
  int  hold_percent;
  int  reset_cycle;
  bit  hold_valid;
  bit  port_hold_q;
  bit  undefined;

  task automatic fail(string text);
    errors++;
    case_errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Descriptor port
  always @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      if (desc_valid && desc_ready_q && undefined) begin
        filter_order.push_back('{pending[0].flt_base, pending[0].flt_keep, 0});
        void'(pending.pop_front());
        taken++;
      end else if (desc_valid && desc_ready_q) begin
        expected_t steps[$];
        steps.delete();
        reference_walk(pending[0], taken, steps);
        blocks_expected += block_count(pending[0]);
        foreach (steps[i]) begin
          issue_order.push_back(steps[i]);
          transfer_order.push_back(steps[i]);
        end
        filter_order.push_back('{pending[0].flt_base, pending[0].flt_keep, block_count(pending[0])});
        if (front_idle && !step_valid && issue_order.size() == steps.size()) begin
          idle_index = taken;
          take_cycle = cycle;
        end
        void'(pending.pop_front());
        taken++;
      end
      if (pending.size() > 0 && (hold_valid || $urandom_range(3) == 0)) begin
        desc_valid <= 1'b1;
        desc_data  <= encode(pending[0]);
      end else if (!(desc_valid && !desc_ready_q)) begin
        desc_valid <= 1'b0;
        desc_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // Control outputs are never unknown once reset has acted
  always @(posedge clk) begin
    if (rst_n && cycle > 4 && $isunknown({desc_ready_q, front_idle, filter_desc_valid, table_desc_valid,
                                          table_desc_done, walk_desc_done, act_credit_take, step_valid,
                                          step.lane_read, step.block_last, step.desc_last, block_start})) begin
      fail("control output unknown");
    end
    if (rst_n && filter_desc_valid && $isunknown({filter_desc_base, filter_desc_keep, filter_desc_blocks})) begin
      fail("filter fields unknown");
    end
    if (rst_n && step_valid && $isunknown(step)) begin
      fail("step unknown");
    end
  end

  // Queue occupancy: port register and two entries. Ready follows the hold
  // one cycle later.
  always @(posedge clk) begin
    if (rst_n && taken - (walked < filtered ? walked : filtered) > 3) begin
      fail($sformatf("%0d descriptors held", taken - (walked < filtered ? walked : filtered)));
    end
    if (rst_n && port_hold_q && port_hold && desc_ready_q) begin
      fail("ready while the port is held");
    end
    port_hold_q <= port_hold;
    if (!rst_n) begin
      port_hold <= 1'b0;
    end else if ($urandom_range(19) == 0) begin
      port_hold <= $urandom_range(99) < hold_percent;
    end
  end

  // Filter path
  always @(posedge clk) begin
    if (!rst_n) begin
      filter_desc_take <= 1'b0;
    end else begin
      if (filter_desc_take) begin
        if (!filter_desc_valid || filter_order.size() == 0) begin
          fail("filter take without a descriptor");
        end else begin
          if (undefined) begin
            blocks_expected += int'(filter_desc_blocks);
            if (filter_desc_blocks == 11'd0) begin
              fail("no blocks for the filter path");
            end
          end else if (filter_desc_base != 8'(filter_order[0].base) || filter_desc_keep != 1'(filter_order[0].keep) ||
                       filter_desc_blocks != 11'(filter_order[0].blocks)) begin
            fail($sformatf("filter fields %0d %0d %0d, expected %0d %0d %0d", filter_desc_base,
                           filter_desc_keep, filter_desc_blocks, filter_order[0].base,
                           filter_order[0].keep, filter_order[0].blocks));
          end
          void'(filter_order.pop_front());
          filtered++;
        end
      end
      filter_desc_take <= !filter_desc_take && filter_desc_valid && $urandom_range(99) < filter_percent;
    end
  end

  // Array credits
  always @(posedge clk) begin
    if (!rst_n) begin
      act_credit <= 1'b0;
      credit_due.delete();
    end else begin
      if (act_credit_take) begin
        if (act_credit_count == 5'd0) begin
          fail("credit taken at zero");
        end
        credit_due.push_back(cycle + credit_delay + $urandom_range(credit_jitter));
      end
      if (act_credit_count > 5'(CREDITS)) begin
        fail("credit count above 16");
      end
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        act_credit <= 1'b1;
        void'(credit_due.pop_front());
      end else begin
        act_credit <= 1'b0;
      end
    end
  end

  // Conflict unit
  always @(posedge clk) begin
    if (!rst_n) begin
      step_ready <= 1'b0;
    end else begin
      step_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // Issue side: lost slots and latency
  always @(posedge clk) begin
    if (rst_n && !undefined) begin
      bit open;
      open = act_credit_available && (!step_valid || step_ready);
      if (act_credit_take) begin
        if (issue_order.size() == 0) begin
          fail("step issued with nothing expected");
        end else begin
          if (issue_order[0].desc_first) begin
            if (issue_order[0].desc_index == idle_index) begin
              worst_latency = (cycle - take_cycle > worst_latency) ? cycle - take_cycle : worst_latency;
              if (cycle - take_cycle > 9) begin
                fail($sformatf("first lane request %0d cycles after the take", cycle - take_cycle));
              end
            end
            worst_desc_wait = (desc_wait > worst_desc_wait) ? desc_wait : worst_desc_wait;
          end
          desc_wait = 0;
          if (issue_order[0].desc_last) begin
            walked++;
          end
          void'(issue_order.pop_front());
        end
      end else if (open && issue_order.size() > 0) begin
        if (issue_order[0].desc_first) begin
          if (issue_order[0].desc_index != idle_index) begin
            lost_desc_change++;
            desc_wait++;
          end
        end else if (issue_order[0].block_first) begin
          lost_block_change++;
        end else begin
          lost_mid_block++;
        end
      end
    end
  end

  // Transfer side: lane requests against the reference
  always @(posedge clk) begin
    if (rst_n) begin
      if (block_start) begin
        block_starts++;
        if (!undefined && (!step_valid || transfer_order.size() == 0 || !transfer_order[0].block_first)) begin
          fail("block_start without the first step of a block");
        end
      end
      if (undefined) begin
        walked   += int'(walk_desc_done);
        finished += int'(step_valid && step_ready && step.desc_last);
      end else if (step_valid && step_ready) begin
        if (transfer_order.size() == 0) begin
          fail("step transferred with nothing expected");
        end else begin
          expected_t want;
          want = transfer_order.pop_front();
          if (step.lane_read != want.lane_read) begin
            fail($sformatf("descriptor %0d lane_read %b, expected %b", want.desc_index, step.lane_read,
                           want.lane_read));
          end
          for (int k = 0; k < LANES; k++) begin
            if (want.lane_read[k] && (step.lane_bank[k] != want.lane_bank[k] ||
                                      step.lane_addr[k] != want.lane_addr[k])) begin
              fail($sformatf("descriptor %0d lane %0d line %0d, expected %0d", want.desc_index, k,
                             {step.lane_addr[k], step.lane_bank[k]}, {want.lane_addr[k], want.lane_bank[k]}));
            end
          end
          if (step.block_last != want.block_last || step.desc_last != want.desc_last) begin
            fail($sformatf("descriptor %0d last flags %b%b, expected %b%b", want.desc_index, step.block_last,
                           step.desc_last, want.block_last, want.desc_last));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Reset changes on the falling edge to keep clear of the sampling edge
  task automatic reset_engine();
    bit held;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    issue_order.delete();
    transfer_order.delete();
    idle_index = -1;
    filter_order.delete();
    taken       = 0;
    walked      = 0;
    finished    = 0;
    filtered    = 0;
    block_starts    = 0;
    blocks_expected = 0;
    @(posedge clk);
    #0.1;
    if (desc_ready_q) begin
      fail("ready on the first edge after reset");
    end
    held = port_hold;
    @(posedge clk);
    #0.1;
    if ((!desc_ready_q && !held) || !front_idle) begin
      fail("not ready on the second edge after reset");
    end
  endtask

  task automatic run_case(string name, desc_t list[$], bit back_to_back);
    int timeout;
    case_errors       = 0;
    lost_mid_block    = 0;
    lost_block_change = 0;
    lost_desc_change  = 0;
    worst_desc_wait   = 0;
    worst_latency     = 0;
    desc_wait         = 0;
    hold_valid        = back_to_back;
    reset_engine();
    foreach (list[i]) begin
      pending.push_back(list[i]);
    end
    if (reset_cycle > 0) begin
      repeat (reset_cycle) @(posedge clk);
      pending.delete();
      reset_engine();
      foreach (list[i]) begin
        pending.push_back(list[i]);
      end
    end
    timeout = 0;
    while ((pending.size() > 0 || transfer_order.size() > 0 || filter_order.size() > 0 || !front_idle ||
            step_valid || walked != taken) &&
           timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (2) @(posedge clk);
    if (timeout >= 200000) begin
      fail("timeout");
    end
    if (undefined && finished != taken) begin
      fail($sformatf("%0d descriptors finished, %0d taken", finished, taken));
    end
    if (block_starts != blocks_expected) begin
      fail($sformatf("%0d block starts, expected %0d", block_starts, blocks_expected));
    end
    if (ready_percent == 100 && credit_delay + credit_jitter < CREDITS && (lost_mid_block != 0 || lost_block_change != 0)) begin
      fail($sformatf("lost slots: %0d in blocks, %0d at block changes", lost_mid_block, lost_block_change));
    end
    if (worst_desc_wait > 8) begin
      fail($sformatf("descriptor change waited %0d cycles", worst_desc_wait));
    end
    $display("%s: %s, descriptors %0d, blocks %0d, latency %0d, lost in blocks %0d, at block changes %0d, at descriptor changes %0d (worst %0d)",
             name, case_errors == 0 ? "pass" : "FAIL", list.size(), blocks_expected, worst_latency,
             lost_mid_block, lost_block_change, lost_desc_change, worst_desc_wait);
    if (case_errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  task automatic single(string name, desc_t d);
    desc_t list[$];
    list.push_back(d);
    run_case(name, list, 1'b1);
  endtask

  desc_t directed[$];
  desc_t list[$];

  initial begin
    rst_n          = 1'b0;
    desc_valid     = 1'b0;
    desc_data      = '0;
    cycle          = 0;
    errors         = 0;
    passed         = 0;
    failed         = 0;
    ready_percent  = 100;
    filter_percent = 100;
    credit_delay   = 12;
    credit_jitter  = 0;
    hold_percent   = 0;
    reset_cycle    = 0;
    undefined      = 1'b0;

    //                   groups  in    pitch  out   kernel stride dil   pad  base
    directed.push_back(make( 8,  8, 8,  8,    8, 8,  3, 3,  1, 1,  1, 1,  1, 1,  100));
    directed.push_back(make(12,  6, 7,  7,    6, 7,  3, 3,  1, 1,  1, 1,  1, 1,  2000));
    directed.push_back(make( 1, 10, 11, 11,  10, 11, 3, 3,  1, 1,  1, 1,  1, 1,  5));
    directed.push_back(make( 2,  9, 11, 11,   9, 11, 3, 3,  1, 1,  1, 1,  1, 1,  700));
    directed.push_back(make( 4,  7, 19, 19,   7, 19, 3, 3,  1, 1,  1, 1,  1, 1,  1500));
    directed.push_back(make( 8,  3, 3,  3,    4, 5,  2, 2,  0, 0,  1, 1,  1, 1,  40));
    directed.push_back(make( 1,  6, 6,  6,    4, 4,  3, 3,  1, 1,  0, 0,  0, 0,  300));
    directed.push_back(make( 4,  5, 6,  6,    7, 8,  3, 3,  1, 1,  1, 1,  2, 2,  1000));
    directed.push_back(make(12,  4, 4,  4,    1, 1,  3, 3,  1, 1,  1, 1,  0, 0,  60));
    directed.push_back(make( 1,  5, 5,  5,    1, 1,  5, 5,  1, 1,  1, 1,  0, 0,  9));
    directed.push_back(make( 2, 2047, 30, 2000, 3, 4, 15, 1,  2, 3, 15, 1,  3, 0,  2040));
    directed.push_back(make( 1,  4, 40, 43,   2, 3,  2, 11, 1, 2,  1, 2,  1, 5,  17));
    directed.push_back(make( 1, 12, 3,  3,    3, 3,  7, 1,  2, 1,  1, 1,  0, 0,  88));
    directed.push_back(make(63,  5, 5,  5,    2, 2,  2, 2,  2, 2,  2, 2,  1, 1,  1));

    single("64 ch 3x3 stride 1 pad 1", directed[0]);
    single("96 ch, partly filled", directed[1]);
    single("8 ch packed", directed[2]);
    single("16 ch packed", directed[3]);
    single("32 ch packed", directed[4]);
    single("stride 0", directed[5]);
    single("dilation 0", directed[6]);
    single("padding on every edge", directed[7]);
    single("1x1 outputs, 96 ch", directed[8]);
    single("1x1 outputs, 8 ch", directed[9]);
    single("tall kernel, line wrap", directed[10]);
    single("wide kernel, 8 ch", directed[11]);
    single("column kernel, 8 ch", directed[12]);
    single("63 channel groups", directed[13]);

    run_case("back-to-back", directed, 1'b1);

    ready_percent  = 60;
    filter_percent = 20;
    run_case("back-to-back, stalls", directed, 1'b1);

    ready_percent  = 100;
    filter_percent = 100;
    credit_delay   = 40;
    credit_jitter  = 10;
    run_case("credits running out", directed, 1'b1);

    credit_delay   = 12;
    credit_jitter  = 0;
    hold_percent   = 40;
    run_case("port held", directed, 1'b1);

    hold_percent   = 0;
    reset_cycle    = 700;
    run_case("reset in mid-traffic", directed, 1'b1);

    reset_cycle    = 0;
    for (int i = 0; i < 60; i++) begin
      list.push_back(random_desc());
    end
    run_case("random, back-to-back", list, 1'b1);

    ready_percent  = 70;
    filter_percent = 30;
    credit_jitter  = 8;
    list.delete();
    for (int i = 0; i < 60; i++) begin
      list.push_back(random_desc());
    end
    run_case("random, gaps and stalls", list, 1'b0);

    ready_percent  = 80;
    filter_percent = 50;
    undefined      = 1'b1;
    list.delete();
    for (int i = 0; i < 40; i++) begin
      list.push_back(undefined_desc());
    end
    run_case("fields out of range", list, 1'b1);
    undefined      = 1'b0;

    $display("front: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "front unit test failed");
    end
    $finish;
  end

endmodule
