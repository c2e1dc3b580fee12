// ----------------------------------------------------------------------------
// conflict_tb.sv  Unit testbench of the activation datapath
// ----------------------------------------------------------------------------

module conflict_tb;

  import platte_agu_pkg::*;

  parameter int WINDOW_DEPTH = 2;

  localparam int WAY_BITS  = (WINDOW_DEPTH > 2) ? 2 : 1;
  localparam int LINES     = 8;
  localparam int STEPS     = 4000;
  localparam int LATENCY   = 9;
  localparam int TIMEOUT   = 40000;

  // --------------------------------------------------------------------------
  // Clock, reset and stimulus
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  logic                      step_valid;
  step_request_t             step;
  logic                      step_ready;
  logic                      fill_act_valid;
  logic                      fill_act_half;
  logic [7:0]                fill_act_addr;
  logic [511:0]              fill_act_data;
  logic                      bist_active;
  logic                      bist_write;
  logic [7:0]                bist_addr;
  logic                      bist_data;
  logic                      bist_clear;

  // --------------------------------------------------------------------------
  // Datapath, wired as in the top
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
  logic                                 datapath_idle;
  logic                                 conflict_cycle;
  logic [3:0]                           hit_lanes;
  logic [3:0]                           merged_lanes;
  logic [BANKS-1:0]                     source_valid;
  logic [BANKS-1:0][LINE_BITS-1:0]      source_data;
  logic [BANKS-1:0][LINE_BITS-1:0]      act_bank_rdata;
  logic                                 act_valid_q;
  logic [1023:0]                        act_data_q;
  logic                                 act_last_q;
  logic                                 desc_done_q;

  conflict_unit #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_conflict_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .step_valid     (step_valid),
    .step           (step),
    .step_ready     (step_ready),
    .fill_act_valid (fill_act_valid),
    .fill_act_half  (fill_act_half),
    .fill_act_addr  (fill_act_addr),
    .fill_act_data  (fill_act_data),
    .bist_clear     (bist_clear),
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

  for (genvar b = 0; b < BANKS; b++) begin : g_act_bank
    activation_bank #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .grant_enable (bank_enable[b]),
      .grant_write  (bank_write[b]),
      .grant_addr   (bank_addr[b]),
      .grant_wdata  (bank_wdata[128*(b%4) +: 128]),
      .grant_hit    (bank_hit[b]),
      .grant_way    (bank_way[b]),
      .bist_active  (bist_active),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .macro_rdata  (act_bank_rdata[b]),
      .source_valid (source_valid[b]),
      .source_data  (source_data[b])
    );
  end

  crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .grant_lane_valid (lane_valid),
    .grant_lane_zero  (lane_zero),
    .grant_lane_bank  (lane_bank),
    .grant_step_done  (step_done),
    .grant_block_last (block_last),
    .grant_desc_last  (desc_last),
    .source_valid     (source_valid),
    .source_data      (source_data),
    .act_valid_q      (act_valid_q),
    .act_data_q       (act_data_q),
    .act_last_q       (act_last_q),
    .desc_done_q      (desc_done_q),
    .idle             (crossbar_idle)
  );

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  typedef enum {LOAD, TRAFFIC, DRAIN, FINAL} phase_t;

  typedef struct {
    logic [1023:0] data;
    logic          block_last;
    logic          desc_last;
    int            taken;
    logic          held;
    step_request_t request;
  } vector_t;

  logic [LINE_BITS-1:0] shadow [BANKS][LINES];
  int                   reads_in_flight [BANKS][LINES];
  vector_t              expected [$];
  phase_t               phase;
  int                   cycle;
  int                   errors;
  int                   sent;
  int                   issued;
  int                   conflicts;
  int                   hits;
  int                   merges;
  int                   fills;
  int                   worst_latency;
  int                   held_steps;
  int                   load_count;
  logic                 took_last;
  step_request_t        previous;

  function automatic logic [127:0] random_line();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic step_request_t random_step(step_request_t last);
    step_request_t next;
    int            mode;

    next = '0;
    mode = $urandom_range(0, 9);
    for (int k = 0; k < LANES; k++) begin
      case (mode)
        // One lane per bank
        0, 1: begin
          next.lane_read[k] = 1'b1;
          next.lane_bank[k] = 3'(k);
          next.lane_addr[k] = 8'($urandom_range(0, LINES - 1));
        end
        // Every lane on one line
        2: begin
          next.lane_read[k] = $urandom_range(0, 4) != 0;
          next.lane_bank[k] = last.lane_bank[0];
          next.lane_addr[k] = last.lane_addr[0];
        end
        // Previous step again
        3, 4: begin
          next.lane_read[k] = last.lane_read[k];
          next.lane_bank[k] = last.lane_bank[k];
          next.lane_addr[k] = last.lane_addr[k];
        end
        // Random lines of a few addresses
        default: begin
          next.lane_read[k] = $urandom_range(0, 6) != 0;
          next.lane_bank[k] = 3'($urandom_range(0, 7));
          next.lane_addr[k] = 8'($urandom_range(0, LINES - 1));
        end
      endcase
    end
    next.block_last = $urandom_range(0, 3) == 0;
    next.desc_last  = next.block_last && $urandom_range(0, 1) == 0;
    return next;
  endfunction

  function automatic void count_reads(step_request_t request, int delta);
    for (int k = 0; k < LANES; k++) begin
      if (request.lane_read[k]) begin
        reads_in_flight[request.lane_bank[k]][3'(request.lane_addr[k])] += delta;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cycle
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    vector_t       vector;
    step_request_t next;
    logic          half;
    logic [7:0]    addr;
    logic          free;

    if (!rst_n) begin
      step_valid     <= 1'b0;
      fill_act_valid <= 1'b0;
      fill_act_half  <= 1'b0;
      fill_act_addr  <= '0;
    end else begin

      // Fill of the cycle that ends
      if (fill_act_valid) begin
        for (int i = 0; i < 4; i++) begin
          shadow[4 * fill_act_half + i][3'(fill_act_addr)] = fill_act_data[128*i +: 128];
        end
        fills++;
      end

      // A step taken one cycle earlier and not released is held
      if (took_last && !step_ready) begin
        expected[$].held = 1'b1;
        held_steps++;
      end
      took_last = step_valid && step_ready;

      // Step taken in the cycle that ends
      if (step_valid && step_ready) begin
        for (int k = 0; k < LANES; k++) begin
          vector.data[128*k +: 128] = step.lane_read[k] ? shadow[step.lane_bank[k]][3'(step.lane_addr[k])] : '0;
        end
        vector.block_last = step.block_last;
        vector.desc_last  = step.desc_last;
        vector.taken      = cycle;
        vector.held       = 1'b0;
        vector.request    = step;
        expected.push_back(vector);
        count_reads(step, 1);
        issued++;
      end

      // Vector of the cycle that ends
      if (act_valid_q) begin
        if (expected.size() == 0) begin
          $display("vector without a step at cycle %0d", cycle);
          errors++;
        end else begin
          vector = expected.pop_front();
          count_reads(vector.request, -1);
          if (act_data_q !== vector.data || act_last_q !== vector.block_last || desc_done_q !== vector.desc_last) begin
            $display("vector %0d differs at cycle %0d", sent, cycle);
            for (int k = 0; k < LANES; k++) begin
              if (act_data_q[128*k +: 128] !== vector.data[128*k +: 128]) begin
                $display("  lane %0d (read %0d, bank %0d, line %0d): %h, expected %h", k,
                         vector.request.lane_read[k], vector.request.lane_bank[k], vector.request.lane_addr[k],
                         act_data_q[128*k +: 128], vector.data[128*k +: 128]);
              end
            end
            errors++;
          end
          if (!vector.held) begin
            if (cycle - vector.taken > LATENCY) begin
              $display("vector %0d of a step that was not held took %0d cycles", sent, cycle - vector.taken);
              errors++;
            end
            if (cycle - vector.taken > worst_latency) begin
              worst_latency = cycle - vector.taken;
            end
          end
          sent++;
        end
      end else if (desc_done_q || act_last_q) begin
        $display("flags without a vector at cycle %0d", cycle);
        errors++;
      end

      conflicts += int'(conflict_cycle);
      hits      += int'(hit_lanes);
      merges    += int'(merged_lanes);

      // Next fill: every line once while loading, then now and then to lines
      // that no step in flight reads
      half = 1'($urandom_range(0, 1));
      addr = 8'($urandom_range(0, LINES - 1));
      free = phase == TRAFFIC && $urandom_range(0, 7) == 0;
      for (int i = 0; i < 4; i++) begin
        if (reads_in_flight[4 * half + i][3'(addr)] != 0) begin
          free = 1'b0;
        end
      end
      if (phase == LOAD) begin
        half = 1'(load_count / LINES);
        addr = 8'(load_count % LINES);
        free = load_count < 2 * LINES;
        load_count++;
      end
      fill_act_valid <= free;
      fill_act_half  <= half;
      fill_act_addr  <= addr;
      fill_act_data  <= {random_line(), random_line(), random_line(), random_line()};

      // Walker: the lane request register moves only when empty or taken
      if (!step_valid || step_ready) begin
        if (phase == TRAFFIC && issued + int'(step_valid) < STEPS && $urandom_range(0, 9) != 0) begin
          next = random_step(previous);
          previous = next;
          step_valid <= 1'b1;
          step       <= next;
        end else if (phase == FINAL && !step_valid) begin
          step_valid <= 1'b1;
          step       <= '{lane_read: '1, lane_bank: {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0},
                          lane_addr: {8{8'd2}}, block_last: 1'b1, desc_last: 1'b1};
        end else begin
          step_valid <= 1'b0;
        end
      end
    end
    cycle++;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic wait_idle();
    int count;
    count = 0;
    while (!(datapath_idle && !step_valid && expected.size() == 0 && !fill_act_valid) && count < 1000) begin
      @(negedge clk);
      count++;
    end
    if (count == 1000) begin
      $display("datapath never went idle");
      errors++;
    end
  endtask

  // The sequence changes inputs at the falling edge, so that they never race
  // the clock gates at the rising edge.
  initial begin
    errors        = 0;
    sent          = 0;
    issued        = 0;
    cycle         = 0;
    conflicts     = 0;
    hits          = 0;
    merges        = 0;
    fills         = 0;
    worst_latency = 0;
    held_steps    = 0;
    load_count    = 0;
    took_last     = 1'b0;
    previous      = '0;
    phase         = DRAIN;
    rst_n         = 1'b0;
    bist_active   = 1'b0;
    bist_write    = 1'b0;
    bist_addr     = '0;
    bist_data     = 1'b0;
    bist_clear    = 1'b0;
    foreach (reads_in_flight[b, l]) begin
      reads_in_flight[b][l] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    phase = LOAD;
    repeat (2 * LINES + 2) @(negedge clk);

    phase = TRAFFIC;
    while (issued < STEPS && cycle < TIMEOUT) begin
      @(negedge clk);
    end
    phase = DRAIN;
    wait_idle();

    // BIST writes ones to line 2 of every bank, which the windows may hold
    @(negedge clk);
    bist_active = 1'b1;
    bist_write  = 1'b1;
    bist_addr   = 8'd2;
    bist_data   = 1'b1;
    @(negedge clk);
    bist_write  = 1'b0;
    bist_data   = 1'b0;
    @(negedge clk);
    bist_active = 1'b0;
    bist_clear  = 1'b1;
    @(negedge clk);
    bist_clear  = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (act_bank_rdata[b] !== '1) begin
        $display("BIST read of bank %0d gave %h", b, act_bank_rdata[b]);
        errors++;
      end
      shadow[b][2] = '1;
    end

    // Every lane reads line 2 of its bank, which must miss the window now
    phase = FINAL;
    while (issued == STEPS) begin
      @(negedge clk);
    end
    phase = DRAIN;
    wait_idle();

    $display("steps %0d, vectors %0d, held steps %0d, conflict cycles %0d, window hits %0d, merged lanes %0d, fills %0d, worst latency %0d",
             issued, sent, held_steps, conflicts, hits, merges, fills, worst_latency);
    if (sent != issued || issued != STEPS + 1) begin
      $display("%0d steps but %0d vectors", issued, sent);
      errors++;
    end
    if (hits == 0 || merges == 0 || conflicts == 0) begin
      $display("traffic reached no hit, merge or conflict");
      errors++;
    end
    if (errors == 0) begin
      $display("conflict_tb: PASS");
    end else begin
      $display("conflict_tb: %0d errors: FAIL", errors);
    end
    $finish;
  end

endmodule
