// ----------------------------------------------------------------------------
// memory_bist_tb.sv  March C- on twelve macros with injected faults
// ----------------------------------------------------------------------------

module memory_bist_tb;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;
  int   cycle  = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic              bist_start;
  logic              engine_idle;
  logic              bist_hold;
  logic              bist_active;
  logic              bist_write;
  logic [7:0]        bist_addr;
  logic              bist_data;
  logic              bist_clear;
  logic [7:0][127:0] act_bank_rdata;
  logic [3:0][127:0] flt_bank_rdata;
  logic [11:0]       bist_fail;
  logic              bist_done;
  logic              bist_busy;

  memory_bist u_memory_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .bist_start     (bist_start),
    .engine_idle    (engine_idle),
    .bist_hold      (bist_hold),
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

  // Filter banks behind their own input select, idle otherwise
  logic filter_desc_take;
  logic flt_credit_take;
  logic fill_flt_row_full;
  logic flt_valid_q;
  logic [511:0] flt_data_q;
  logic flt_last_q;
  logic filter_idle;
  logic [8:0] full_rows;

  filter_path u_filter_path (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .filter_desc_valid    (1'b0),
    .filter_desc_base     (8'd0),
    .filter_desc_keep     (1'b0),
    .filter_desc_blocks   (11'd0),
    .filter_desc_take     (filter_desc_take),
    .block_start          (1'b0),
    .flt_credit_available (1'b1),
    .flt_credit_take      (flt_credit_take),
    .fill_flt_valid       (1'b0),
    .fill_flt_row         (8'd0),
    .fill_flt_data        (512'd0),
    .fill_flt_query_row   (8'd0),
    .fill_flt_row_full    (fill_flt_row_full),
    .filter_clear         (1'b0),
    .bist_active          (bist_active),
    .bist_write           (bist_write),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_clear           (bist_clear),
    .flt_bank_rdata       (flt_bank_rdata),
    .flt_valid_q          (flt_valid_q),
    .flt_data_q           (flt_data_q),
    .flt_last_q           (flt_last_q),
    .filter_idle          (filter_idle),
    .full_rows            (full_rows)
  );

  // Activation banks with a fault injector on their read data
  int          fault_macro  = -1;
  int          fault_line   = 0;
  int          fault_bit    = 0;
  logic        fault_value  = 1'b0;
  logic        fault_final  = 1'b0;
  logic        final_read;
  logic        final_read_q;

  assign final_read = bist_active & !bist_write & (bist_addr == 8'd0) & (u_memory_bist.element_q == 3'd5);

  always @(posedge clk) begin
    final_read_q <= final_read;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_act_bank
    logic [127:0] rdata;
    logic [7:0]   read_addr_q;

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bist_active),
      .we    (bist_write),
      .addr  (bist_addr),
      .wdata ({128{bist_data}}),
      .rdata (rdata)
    );

    always @(posedge clk) begin
      if (bist_active && !bist_write) begin
        read_addr_q <= bist_addr;
      end
    end

    // A stuck cell, or a flipped bit on the final read alone
    always_comb begin
      act_bank_rdata[bank] = rdata;
      if (fault_macro == bank) begin
        if (fault_final) begin
          if (final_read_q) begin
            act_bank_rdata[bank][fault_bit] = !rdata[fault_bit];
          end
        end else if (read_addr_q == 8'(fault_line)) begin
          act_bank_rdata[bank][fault_bit] = fault_value;
        end
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int reads       [256];
  int writes      [256];
  int clears      = 0;
  int active      = 0;
  int busy        = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (bist_active) begin
        active <= active + 1;
        if (bist_write) begin
          writes[bist_addr] <= writes[bist_addr] + 1;
        end else begin
          reads[bist_addr] <= reads[bist_addr] + 1;
        end
        if (!engine_idle) begin
          $error("macros driven while the engine is busy");
          errors++;
        end
      end
      if (bist_clear) begin
        clears <= clears + 1;
      end
      if (bist_busy) begin
        busy <= busy + 1;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int run_cycles;

  task automatic start_pulse();
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  // One run from the start request to done, with the engine busy for a while
  task automatic run(input int busy_cycles, input logic [11:0] expected, input string what);
    int started;
    for (int line = 0; line < 256; line++) begin
      reads[line]  = 0;
      writes[line] = 0;
    end
    clears      = 0;
    active      = 0;
    busy        = 0;
    engine_idle = busy_cycles == 0;
    start_pulse();
    started = cycle;
    if (!bist_hold || !bist_busy || bist_done || bist_fail != 12'd0) begin
      $error("%s: status after start: hold %b busy %b done %b fail %h", what, bist_hold, bist_busy, bist_done, bist_fail);
      errors++;
    end
    repeat (busy_cycles) @(negedge clk);
    if (busy_cycles > 0 && active != 0) begin
      $error("%s: test began while the engine was busy", what);
      errors++;
    end
    engine_idle = 1'b1;

    // A second start in the run is ignored
    repeat (500) @(negedge clk);
    start_pulse();
    while (!bist_done) begin
      @(negedge clk);
      if (cycle - started > 4000) begin
        $error("%s: no end", what);
        errors++;
        $finish;
      end
    end
    run_cycles = busy - busy_cycles;

    if (bist_fail !== expected) begin
      $error("%s: fail flags %h, expected %h", what, bist_fail, expected);
      errors++;
    end
    if (bist_busy || bist_hold || bist_active) begin
      $error("%s: still busy at done", what);
      errors++;
    end
    if (active != 2560 || clears != 1) begin
      $error("%s: %0d active cycles, %0d clears", what, active, clears);
      errors++;
    end
    for (int line = 0; line < 256; line++) begin
      if (reads[line] != 5 || writes[line] != 5) begin
        $error("%s: line %0d read %0d and written %0d times", what, line, reads[line], writes[line]);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    rst_n       = 1'b0;
    bist_start  = 1'b0;
    engine_idle = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (bist_busy || bist_done || bist_fail != 12'd0 || bist_active) begin
      $error("status after reset");
      errors++;
    end

    // Good macros
    run(40, 12'd0, "good macros");
    run(0, 12'd0, "good macros, engine idle");
    $display("BIST run: bist_busy for %0d cycles with the engine idle", run_cycles);

    // One stuck bit in each macro in turn: a stuck cell in the activation
    // banks, a stuck output bit in the filter banks
    for (int macro = 0; macro < 12; macro++) begin
      fault_macro = macro;
      fault_line  = 37 * macro + 11;
      fault_bit   = 10 * macro + 3;
      fault_value = macro[0];
      case (macro)
        8:       force u_filter_path.g_bank[0].bank_rdata[83]  = 1'b0;
        9:       force u_filter_path.g_bank[1].bank_rdata[93]  = 1'b1;
        10:      force u_filter_path.g_bank[2].bank_rdata[103] = 1'b0;
        11:      force u_filter_path.g_bank[3].bank_rdata[113] = 1'b1;
        default: ;
      endcase
      run(0, 12'(1) << macro, $sformatf("stuck bit in macro %0d", macro));
      release u_filter_path.g_bank[0].bank_rdata[83];
      release u_filter_path.g_bank[1].bank_rdata[93];
      release u_filter_path.g_bank[2].bank_rdata[103];
      release u_filter_path.g_bank[3].bank_rdata[113];
    end

    // A fault on the final read alone
    fault_macro = 6;
    fault_bit   = 127;
    fault_final = 1'b1;
    run(0, 12'h040, "final read");
    fault_macro = -1;
    fault_final = 1'b0;

    // The next start clears the flags
    run(0, 12'd0, "good macros again");

    // Reset in the run
    engine_idle = 1'b1;
    start_pulse();
    repeat (1000) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (bist_busy || bist_hold || bist_active || bist_done) begin
      $error("BIST not stopped by reset");
      errors++;
    end

    if (errors == 0) begin
      $display("memory_bist_tb: PASS");
    end else begin
      $display("memory_bist_tb: %0d errors: FAIL", errors);
    end
    $finish;
  end

endmodule
