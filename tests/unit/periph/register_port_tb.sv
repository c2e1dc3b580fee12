// ----------------------------------------------------------------------------
// register_port_tb.sv  Register bridge and register file across resets
// ----------------------------------------------------------------------------

module register_port_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  int   errors  = 0;

  // 870 ps core clock and 5 ns register clock, whose edges drift apart
  always #0.435 clk = ~clk;

  initial begin
    #0.131;
    forever #2.5 reg_clk = ~reg_clk;
  end

  logic core_rst_n;
  logic reg_rst_n_sync;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (1'b0),
    .rst_n_out (reg_rst_n_sync)
  );

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack_q;
  logic        reg_ack;
  logic [31:0] reg_rdata_q;

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  logic        engine_idle;
  logic        bist_busy;
  logic        bist_done;
  logic [11:0] bist_fail;
  logic [4:0]  act_credit_count;
  logic [4:0]  flt_credit_count;
  logic        fill_waiting;
  logic [8:0]  full_rows;
  logic        desc_taken;
  logic        desc_done;
  logic        act_vector;
  logic        flt_vector;
  logic        conflict_cycle;
  logic [3:0]  hit_lanes;
  logic [3:0]  merged_lanes;
  logic        fill_beat;
  logic        filter_clear;
  logic        bist_start;

  register_bridge u_register_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_n_sync (reg_rst_n_sync),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack_q      (reg_ack_q),
    .reg_rdata_q    (reg_rdata_q),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  register_file u_register_file (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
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
    .desc_done        (desc_done),
    .act_vector       (act_vector),
    .flt_vector       (flt_vector),
    .conflict_cycle   (conflict_cycle),
    .hit_lanes        (hit_lanes),
    .merged_lanes     (merged_lanes),
    .fill_beat        (fill_beat),
    .filter_clear     (filter_clear),
    .bist_start       (bist_start)
  );

  assign reg_ack = reg_ack_q & reg_rst_n_sync;

  // ==========================================================================
  // Core-side events and monitors
  // ==========================================================================

  int  event_cycles    = 0;
  int  event_limit     = 0;
  int  bist_starts     = 0;
  int  filter_clears   = 0;
  int  accesses        = 0;
  int  control_writes  = 0;
  logic model_enable;

  // Every listed event fires in each cycle until event_cycles reaches
  // event_limit, which the sequence raises
  always @(posedge clk) begin
    automatic logic firing = event_cycles < event_limit;
    event_cycles   <= firing ? event_cycles + 1 : event_cycles;
    act_vector     <= firing;
    flt_vector     <= firing;
    conflict_cycle <= firing;
    hit_lanes      <= firing ? 4'd3 : 4'd0;
    merged_lanes   <= firing ? 4'd8 : 4'd0;
    fill_beat      <= firing;
  end

  // Sampled mid-cycle. An access presented in the first cycle of a reset is
  // discarded by the register file and repeated by the bridge afterwards.
  always @(negedge clk) begin
    if (core_rst_n !== 1'b1) begin
      model_enable <= 1'b1;
    end else begin
      if (bist_start) begin
        bist_starts <= bist_starts + 1;
      end
      if (filter_clear) begin
        filter_clears <= filter_clears + 1;
      end
      if (access_valid) begin
        accesses <= accesses + 1;
        if (access_write && access_addr == 8'h01) begin
          model_enable   <= access_wdata[0];
          control_writes <= control_writes + 1;
        end
      end
    end
  end

  // Handshake rules seen from the requester, which works on the falling edge
  logic reg_req_seen;
  logic reg_ack_seen;
  int   accesses_at_request;

  always @(negedge reg_clk) begin
    reg_req_seen <= reg_req;
    reg_ack_seen <= reg_ack;
    if (reg_ack && !reg_ack_seen) begin
      if (!reg_req_seen) begin
        $error("reg_ack rose without a request");
        errors++;
      end
      if (accesses == accesses_at_request) begin
        $error("reg_ack rose before the access reached the core (%0d accesses)", accesses);
        errors++;
      end
    end
    if (reg_rst_n_sync === 1'b0 && reg_ack !== 1'b0) begin
      $error("reg_ack in register port reset");
      errors++;
    end
  end

  // ==========================================================================
  // Requester
  // ==========================================================================

  task automatic request(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata);
    int waited = 0;
    @(negedge reg_clk);
    accesses_at_request = accesses;
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 200) begin
        $error("no acknowledge for address %h", addr);
        errors++;
        $finish;
      end
    end while (!reg_ack);
    rdata      = reg_rdata_q;
    reg_req   <= 1'b0;
    reg_write <= $urandom();
    reg_addr  <= $urandom();
    reg_wdata <= $urandom();
    while (reg_ack) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    request(1'b0, addr, 32'd0, rdata);
    if (rdata !== value) begin
      $error("%s: read %h from %h, expected %h", what, rdata, addr, value);
      errors++;
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    request(1'b1, addr, value, rdata);
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam logic [31:0] ID = 32'h5041_0100;

  int core_resets_in_access = 0;
  int core_resets_in_ack    = 0;
  int reg_resets_in_access  = 0;

  initial begin
    logic [31:0] rdata;

    rst_n            = 1'b0;
    reg_rst_n        = 1'b0;
    reg_req          = 1'b0;
    reg_write        = 1'b0;
    reg_addr         = 8'd0;
    reg_wdata        = 32'd0;
    engine_idle      = 1'b1;
    bist_busy        = 1'b0;
    bist_done        = 1'b0;
    bist_fail        = 12'd0;
    act_credit_count = 5'd16;
    flt_credit_count = 5'd16;
    fill_waiting     = 1'b0;
    full_rows        = 9'd0;
    desc_taken       = 1'b0;
    desc_done        = 1'b0;
    #20;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #20;

    // Register map
    expect_read(8'h00, ID, "ID");
    expect_read(8'h01, 32'h1, "CONTROL after reset");
    write(8'h00, 32'hFFFF_FFFF);
    expect_read(8'h00, ID, "ID after a write");
    expect_read(8'h06, 32'd0, "unlisted address");
    expect_read(8'hFF, 32'd0, "unlisted address");
    expect_read(8'h03, 32'd0, "BIST_CONTROL");
    write(8'h01, 32'h0);
    expect_read(8'h01, 32'h0, "CONTROL cleared");
    write(8'h01, 32'hFFFF_FFF9);
    expect_read(8'h01, 32'h1, "CONTROL set");

    // Pulses
    write(8'h03, 32'h1);
    write(8'h03, 32'h0);
    write(8'h01, 32'h3);
    if (bist_starts != 1 || filter_clears != 1) begin
      $error("pulses: %0d BIST starts, %0d filter clears", bist_starts, filter_clears);
      errors++;
    end

    // Status fields
    @(posedge clk);
    act_credit_count <= 5'd7;
    flt_credit_count <= 5'd12;
    fill_waiting     <= 1'b1;
    bist_busy        <= 1'b1;
    bist_done        <= 1'b1;
    bist_fail        <= 12'hA53;
    full_rows        <= 9'd256;
    engine_idle      <= 1'b0;
    for (int index = 0; index < 5; index++) begin
      @(posedge clk);
      desc_taken <= 1'b1;
      @(posedge clk);
      desc_taken <= 1'b0;
    end
    expect_read(8'h02, 32'h010C_070E, "STATUS busy");
    expect_read(8'h04, 32'h0003_0A53, "BIST_STATUS");
    expect_read(8'h05, 32'd256, "FILTER_ROWS");
    @(posedge clk);
    act_credit_count <= 5'd16;
    flt_credit_count <= 5'd16;
    fill_waiting     <= 1'b0;
    bist_busy        <= 1'b0;
    bist_done        <= 1'b0;
    bist_fail        <= 12'd0;
    engine_idle      <= 1'b1;
    for (int index = 0; index < 4; index++) begin
      @(posedge clk);
      desc_done <= 1'b1;
      @(posedge clk);
      desc_done <= 1'b0;
    end
    expect_read(8'h02, 32'h0010_1002, "STATUS one descriptor open");
    @(posedge clk);
    desc_done <= 1'b1;
    @(posedge clk);
    desc_done <= 1'b0;
    expect_read(8'h02, 32'h0010_1001, "STATUS idle");

    // Counters
    write(8'h01, 32'h5);
    expect_read(8'h08, 32'd0, "DESC_COUNT cleared");
    @(posedge clk);
    event_limit <= event_limit + 100;
    wait_core(120);
    expect_read(8'h09, 32'd100, "ACT_VECTORS");
    expect_read(8'h0A, 32'd100, "FLT_VECTORS");
    expect_read(8'h0C, 32'd100, "CONFLICT_CYCLES");
    expect_read(8'h0D, 32'd300, "WINDOW_HITS");
    expect_read(8'h0E, 32'd800, "MERGED_LANES");
    expect_read(8'h0F, 32'd100, "FILL_BEATS");
    write(8'h01, 32'h0);
    @(posedge clk);
    event_limit <= event_limit + 100;
    wait_core(120);
    expect_read(8'h09, 32'd100, "ACT_VECTORS while disabled");
    write(8'h01, 32'h1);
    write(8'h01, 32'h5);
    expect_read(8'h09, 32'd0, "ACT_VECTORS after count_clear");
    expect_read(8'h0B, 32'd0, "BUSY_CYCLES after count_clear");

    // Busy cycles
    @(posedge clk);
    engine_idle <= 1'b0;
    wait_core(50);
    engine_idle <= 1'b1;
    wait_core(5);
    expect_read(8'h0B, 32'd50, "BUSY_CYCLES");

    // Counter wrap
    @(posedge clk);
    u_register_file.g_counter[1].counter_value_q = 32'hFFFF_FFFE;
    event_limit <= event_limit + 3;
    wait_core(10);
    expect_read(8'h09, 32'd1, "ACT_VECTORS wrap");

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // In mid-traffic at many phases: the access is carried out once the core
    // has left reset, and nothing is acknowledged before.
    for (int trial = 0; trial < 24; trial++) begin
      automatic int delay_ps = 200 + 1013 * trial;
      fork
        begin
          write(8'h01, 32'h0);
        end
        begin
          #(delay_ps * 1ps);
          rst_n = 1'b0;
          if (u_register_bridge.core_state_q != 2'd0) begin
            core_resets_in_access++;
          end
          if (reg_ack) begin
            core_resets_in_ack++;
          end
          #(3ns + (trial % 4) * 1ns);
          rst_n = 1'b1;
        end
      join
      wait_core(4);
      expect_read(8'h01, {31'd0, model_enable}, "CONTROL after a core reset");
      write(8'h01, 32'h1);
    end

    // A request waiting through the reset is served in the first cycle out
    // of it, on the registers after the reset.
    rst_n = 1'b0;
    #10;
    fork
      write(8'h01, 32'h0);
      begin
        #25;
        rst_n = 1'b1;
      end
    join
    expect_read(8'h01, 32'h0, "CONTROL written after the core reset");
    write(8'h01, 32'h1);

    // ------------------------------------------------------------------------
    // Register port reset
    // ------------------------------------------------------------------------

    // The access that reached the core completes there, its acknowledge is
    // dropped, and a request in the first cycle after the reset is served.
    for (int trial = 0; trial < 24; trial++) begin
      automatic int delay_ps = 2000 + 631 * trial;
      automatic int writes_before = control_writes;
      fork
        begin : requester
          write(8'h01, {31'd0, trial[0]});
        end
        begin
          #(delay_ps * 1ps);
          reg_rst_n = 1'b0;
          if (u_register_bridge.core_state_q != 2'd0) begin
            reg_resets_in_access++;
          end
        end
      join_any
      if (reg_rst_n) begin
        wait (!reg_rst_n);
      end
      disable fork;
      reg_req <= 1'b0;
      #(10ns + (trial % 3) * 5ns);
      reg_rst_n = 1'b1;
      wait (reg_rst_n_sync);
      if (reg_ack !== 1'b0) begin
        $error("reg_ack after register port reset");
        errors++;
      end
      expect_read(8'h00, ID, "ID right after a register port reset");
      expect_read(8'h01, {31'd0, model_enable}, "CONTROL after a register port reset");
      if (control_writes > writes_before && model_enable !== trial[0]) begin
        $error("write carried out with the wrong value");
        errors++;
      end
    end

    // A core reset leaves the register port alone
    write(8'h01, 32'h0);
    rst_n = 1'b0;
    #5;
    if (reg_ack !== 1'b0 || reg_rst_n_sync !== 1'b1) begin
      $error("register port disturbed by a core reset");
      errors++;
    end
    rst_n = 1'b1;
    #5;
    expect_read(8'h01, 32'h1, "CONTROL reset by the core reset");

    $display("core resets during an access %0d, with reg_ack up %0d, register port resets during an access %0d",
             core_resets_in_access, core_resets_in_ack, reg_resets_in_access);
    if (core_resets_in_access == 0 || core_resets_in_ack == 0 || reg_resets_in_access == 0) begin
      $error("a required case was not reached");
      errors++;
    end

    if (errors == 0) begin
      $display("register_port_tb: %0d accesses: PASS", accesses);
    end else begin
      $display("register_port_tb: %0d errors: FAIL", errors);
    end
    $finish;
  end

endmodule
