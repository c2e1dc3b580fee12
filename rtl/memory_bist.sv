// ----------------------------------------------------------------------------
// memory_bist.sv  March C- test of all twelve macros
// ----------------------------------------------------------------------------

module memory_bist
  import platte_agu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   bist_start,
  input  logic                                   engine_idle,
  input  logic                                   filter_owed,
  output logic                                   bist_hold,
  output logic                                   bist_wait_next,

  output logic                                   bist_active,
  output logic                                   bist_write,
  output logic [7:0]                             bist_addr,
  output logic                                   bist_data,
  output logic                                   bist_clear,
  input  logic [BANKS-1:0][LINE_BITS-1:0]        act_bank_rdata,
  input  logic [FILTER_BANKS-1:0][LINE_BITS-1:0] flt_bank_rdata,

  output logic [BANKS+FILTER_BANKS-1:0]          bist_fail,
  output logic                                   bist_done,
  output logic                                   bist_busy
);

  // --------------------------------------------------------------------------
  // Sequence state
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_WAIT,
    BIST_RUN,
    BIST_END
  } bist_state_t;

  bist_state_t state_q;
  logic [1:0]  settle_q;
  logic        idle_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic        accept;
  logic        begin_run;
  logic        last_step;

  // March C- elements
  //   0 up   w0
  //   1 up   r0 w1
  //   2 up   r1 w0
  //   3 down r0 w1
  //   4 down r1 w0
  //   5 down r0
  logic       paired;
  logic       descending;
  logic       line_end;
  logic       next_second;
  logic [2:0] next_element;
  logic [7:0] next_addr;

  assign accept    = bist_start & (state_q == BIST_IDLE);
  assign begin_run = (state_q == BIST_WAIT) & (settle_q == 2'd3) & idle_q;

  assign paired     = (element_q != 3'd0) & (element_q != 3'd5);
  assign descending = element_q >= 3'd3;
  assign line_end   = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign last_step  = (element_q == 3'd5) & line_end;

  always_comb begin
    next_second  = 1'b0;
    next_element = element_q;
    next_addr    = bist_addr;
    if (begin_run) begin
      next_element = 3'd0;
      next_addr    = 8'd0;
    end else if (paired & !second_q) begin
      next_second = 1'b1;
    end else if (!line_end) begin
      next_addr = descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
    end else begin
      next_element = element_q + 3'd1;
      next_addr    = (element_q >= 3'd2) ? 8'd255 : 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  // The ports close one cycle after bist_hold rises and a transfer can still
  // land in that cycle, so the idle engine is looked at only after three
  // cycles of waiting. The fill port stays open while a taken descriptor
  // still owes filter rows, and the three cycles count from its closing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= BIST_IDLE;
      settle_q    <= 2'd0;
      idle_q      <= 1'b0;
      bist_hold   <= 1'b0;
      bist_active <= 1'b0;
      bist_clear  <= 1'b0;
      bist_done   <= 1'b0;
    end else begin
      idle_q     <= engine_idle;
      bist_clear <= 1'b0;
      case (state_q)
        BIST_IDLE: begin
          if (accept) begin
            state_q   <= BIST_WAIT;
            settle_q  <= 2'd0;
            bist_hold <= 1'b1;
            bist_done <= 1'b0;
          end
        end
        BIST_WAIT: begin
          if (filter_owed) begin
            settle_q <= 2'd0;
          end else if (settle_q != 2'd3) begin
            settle_q <= settle_q + 2'd1;
          end
          if (begin_run) begin
            state_q     <= BIST_RUN;
            bist_active <= 1'b1;
          end
        end
        BIST_RUN: begin
          if (last_step) begin
            state_q     <= BIST_END;
            bist_active <= 1'b0;
            bist_clear  <= 1'b1;
          end
        end
        default: begin
          state_q   <= BIST_IDLE;
          bist_hold <= 1'b0;
          bist_done <= 1'b1;
        end
      endcase
    end
  end

  assign bist_busy = bist_hold;

  // Waiting in the next cycle, when the fill port may still write a bank
  assign bist_wait_next = accept | ((state_q == BIST_WAIT) & !begin_run);

  // --------------------------------------------------------------------------
  // Address and data
  // --------------------------------------------------------------------------

  logic step_clk;
  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (begin_run | (state_q == BIST_RUN)),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // The read value of r0 and r1 is also sent on bist_data, where it serves as
  // the expected value of the compare.
  always_ff @(posedge step_clk) begin
    element_q  <= next_element;
    second_q   <= next_second;
    bist_addr  <= next_addr;
    bist_write <= (next_element == 3'd0) | next_second;
    bist_data  <= ((next_element == 3'd2) | (next_element == 3'd4)) ^ next_second;
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // A read shows on rd_out in the cycle after it is presented. The compare
  // follows rd_out without a register, which would take 1,536 flops, so the
  // compare cells must be placed near the macros.
  logic        compare_q;
  logic        expected_q;
  logic [BANKS+FILTER_BANKS-1:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q  <= 1'b0;
      expected_q <= 1'b0;
    end else begin
      compare_q  <= bist_active & !bist_write;
      expected_q <= bist_data;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_act_compare
    assign mismatch[bank] = |(act_bank_rdata[bank] ^ {LINE_BITS{expected_q}});
  end

  for (genvar bank = 0; bank < FILTER_BANKS; bank++) begin : g_flt_compare
    assign mismatch[BANKS + bank] = |(flt_bank_rdata[bank] ^ {LINE_BITS{expected_q}});
  end

  logic fail_clk;
  clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (compare_q | accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (!rst_n || accept) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
