// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD       = 10.0;
  localparam int  PATTERN_BITS = 128;
  localparam int  SHOWN_ERRORS = 8;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + PATTERN_BITS;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic              shift_clk = 1'b0;
  logic              rst_n;
  logic              reg_rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks come from the tester in phase during shift.
  platte_agu dut (
    .clk        (shift_clk),
    .rst_n      (rst_n),
    .desc_valid (1'b0),
    .desc_ready (),
    .desc_data  (256'b0),
    .desc_done  (),
    .fill_valid (1'b0),
    .fill_ready (),
    .fill_addr  (10'b0),
    .fill_data  (512'b0),
    .act_valid  (),
    .act_data   (),
    .act_last   (),
    .act_credit (1'b0),
    .flt_valid  (),
    .flt_data   (),
    .flt_last   (),
    .flt_credit (1'b0),
    .reg_clk    (shift_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'b0),
    .reg_wdata  (32'b0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // A different pseudo-random sequence on each chain, so that a chain
  // that carries another chain's bits fails as well.
  bit pattern [CHAINS][SHIFT_CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int errors [CHAINS];
  int checked [CHAINS];
  int failed_chains;

  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;

    // Test mode changes only while both resets are asserted
    #(PERIOD / 4);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (4) begin
      #(PERIOD / 2) shift_clk = 1'b1;
      #(PERIOD / 2) shift_clk = 1'b0;
    end
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    fork
      forever #(PERIOD / 2) shift_clk = ~shift_clk;
    join_none

    // Bit n enters at rising edge n and must appear at the chain's end
    // after as many edges as the chain has flops.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle - CHAIN_LENGTH[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          automatic logic expected = pattern[chain][position] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < SHOWN_ERRORS) begin
              $display("scan_shift: chain %0d, bit %0d: scan_out %b, expected %b",
                       chain, position, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge shift_clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0s, %0d of %0d bits wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
               errors[chain], checked[chain]);
      if (errors[chain] != 0 || checked[chain] != PATTERN_BITS) failed_chains++;
    end
    if (failed_chains != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits each after %0d shift cycles",
               CHAINS, PATTERN_BITS, SHIFT_CYCLES);
    end
    $finish;
  end

endmodule
