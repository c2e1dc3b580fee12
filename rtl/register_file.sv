// ----------------------------------------------------------------------------
// register_file.sv  Control, status and performance counters
// ----------------------------------------------------------------------------

module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  // Writable fields use bits 2:0 alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_rdata,

  input  logic        engine_idle,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  input  logic [4:0]  act_credit_count,
  input  logic [4:0]  flt_credit_count,
  input  logic        fill_waiting,
  input  logic [8:0]  full_rows,
  input  logic        desc_taken,
  input  logic        desc_done,
  input  logic        act_vector,
  input  logic        flt_vector,
  input  logic        conflict_cycle,
  input  logic [3:0]  hit_lanes,
  input  logic [3:0]  merged_lanes,
  input  logic        fill_beat,

  output logic        filter_clear,
  output logic        bist_start,
  output logic        window_disable
);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID              = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL         = 8'h01;
  localparam logic [7:0]  ADDR_STATUS          = 8'h02;
  localparam logic [7:0]  ADDR_BIST_CONTROL    = 8'h03;
  localparam logic [7:0]  ADDR_BIST_STATUS     = 8'h04;
  localparam logic [7:0]  ADDR_FILTER_ROWS     = 8'h05;
  localparam logic [7:0]  ADDR_COUNTER_FIRST   = 8'h08;
  localparam logic [7:0]  ADDR_WINDOW_CONTROL  = 8'h11;

  localparam logic [31:0] ID_VALUE             = 32'h5041_0101;

  localparam int          COUNTERS             = 8;
  localparam int          DESC_COUNT           = 0;
  localparam int          ACT_VECTORS          = 1;
  localparam int          FLT_VECTORS          = 2;
  localparam int          BUSY_CYCLES          = 3;
  localparam int          CONFLICT_CYCLES      = 4;
  localparam int          WINDOW_HITS          = 5;
  localparam int          MERGED_LANES         = 6;
  localparam int          FILL_BEATS           = 7;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic write_control;
  logic write_bist;
  logic write_window;
  logic count_enable_q;
  logic count_clear_q;

  assign write_control = access_valid & access_write & (access_addr == ADDR_CONTROL);
  assign write_bist    = access_valid & access_write & (access_addr == ADDR_BIST_CONTROL);
  assign write_window  = access_valid & access_write & (access_addr == ADDR_WINDOW_CONTROL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable_q <= 1'b1;
      count_clear_q  <= 1'b0;
      filter_clear   <= 1'b0;
      bist_start     <= 1'b0;
      window_disable <= 1'b0;
    end else begin
      count_enable_q <= write_control ? access_wdata[0] : count_enable_q;
      count_clear_q  <= write_control & access_wdata[2];
      filter_clear   <= write_control & access_wdata[1];
      bist_start     <= write_bist & access_wdata[0];
      window_disable <= write_window ? access_wdata[0] : window_disable;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptors taken and not done
  // --------------------------------------------------------------------------

  logic [2:0] open_descriptors_q;
  logic       idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_descriptors_q <= 3'd0;
    end else begin
      open_descriptors_q <= open_descriptors_q + {2'd0, desc_taken} - {2'd0, desc_done};
    end
  end

  assign idle = engine_idle & (open_descriptors_q == 3'd0) & !bist_busy;

  // --------------------------------------------------------------------------
  // Performance counters
  // --------------------------------------------------------------------------

  // Events are registered first and counted one cycle late, which keeps the
  // status wiring from the datapath out of the counters' adders.
  logic [3:0] event_step_q [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        event_step_q[index] <= 4'd0;
      end
    end else begin
      event_step_q[DESC_COUNT]      <= {3'd0, desc_done};
      event_step_q[ACT_VECTORS]     <= {3'd0, act_vector};
      event_step_q[FLT_VECTORS]     <= {3'd0, flt_vector};
      event_step_q[BUSY_CYCLES]     <= {3'd0, !idle};
      event_step_q[CONFLICT_CYCLES] <= {3'd0, conflict_cycle};
      event_step_q[WINDOW_HITS]     <= hit_lanes;
      event_step_q[MERGED_LANES]    <= merged_lanes;
      event_step_q[FILL_BEATS]      <= {3'd0, fill_beat};
    end
  end

  logic [31:0] counter_q [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic        counter_load;
    logic [31:0] counter_value_q;

    assign counter_load = (count_enable_q & (event_step_q[index] != 4'd0)) | count_clear_q;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || count_clear_q) begin
        counter_value_q <= 32'd0;
      end else begin
        counter_value_q <= counter_value_q + {28'd0, event_step_q[index]};
      end
    end

    assign counter_q[index] = counter_value_q;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] bist_status;
  logic [31:0] read_value;

  assign status = {7'd0, fill_waiting,
                   3'd0, flt_credit_count,
                   3'd0, act_credit_count,
                   4'd0, bist_busy,
                   (open_descriptors_q > 3'd3) ? 2'd3 : open_descriptors_q[1:0],
                   idle};

  assign bist_status = {14'd0, bist_busy, bist_done, 4'd0, bist_fail};

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CONTROL:        read_value = {31'd0, count_enable_q};
      ADDR_STATUS:         read_value = status;
      ADDR_BIST_STATUS:    read_value = bist_status;
      ADDR_FILTER_ROWS:    read_value = {23'd0, full_rows};
      ADDR_WINDOW_CONTROL: read_value = {31'd0, window_disable};
      default: begin
        if (access_addr[7:3] == ADDR_COUNTER_FIRST[7:3]) begin
          read_value = counter_q[access_addr[2:0]];
        end
      end
    endcase
  end

  logic rdata_clk;
  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= read_value;
  end

  // --------------------------------------------------------------------------
  // Window disable checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The write reaches the core in cycle C, and the register holds its bit 0
  // from cycle C+1. The conflict unit checks the tags and grants against it.
  logic check_armed = 1'b0;
  logic reset_before;
  logic write_before;
  logic data_before;
  logic disable_before;

  always_ff @(posedge clk) begin
    check_armed    <= check_armed | (rst_n === 1'b0);
    reset_before   <= !rst_n;
    write_before   <= write_window;
    data_before    <= access_wdata[0];
    disable_before <= window_disable;

    a_window_reset: assert (!check_armed || !reset_before || !window_disable)
      else $error("window check: window_disable 1 after a core reset");

    a_window_write: assert (!check_armed || reset_before || !write_before || window_disable == data_before)
      else $error("window check: window_disable %b in the cycle after a write of %b", window_disable, data_before);

    a_window_hold: assert (!check_armed || reset_before || write_before || window_disable == disable_before)
      else $error("window check: window_disable changed to %b without a write", window_disable);
  end
`endif

endmodule
