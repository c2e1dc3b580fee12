// ----------------------------------------------------------------------------
// reset_x_tb.sv  Four-state check of the outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD     = 0.869565;
  localparam real REGISTER_PERIOD = 5.0;
  localparam int  FILTER_ROWS     = 64;
  localparam int  CREDIT_DELAY    = 12;
  localparam int  TIMEOUT_CYCLES  = 4000;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n;
  logic          reg_rst_n;
  logic          desc_valid;
  wire           desc_ready;
  logic [255:0]  desc_data;
  wire           desc_done;
  logic          fill_valid;
  wire           fill_ready;
  logic [9:0]    fill_addr;
  logic [511:0]  fill_data;
  wire           act_valid;
  wire [1023:0]  act_data;
  wire           act_last;
  logic          act_credit;
  wire           flt_valid;
  wire [511:0]   flt_data;
  wire           flt_last;
  logic          flt_credit;
  logic          reg_req;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  wire           reg_ack;
  wire [31:0]    reg_rdata;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;

  platte_agu dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;

  // The register clock runs off any phase of the core clock
  initial begin
    #1.37;
    forever #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  // scan_out is left out: outside test mode it shows the last cell of each
  // chain, which the interface specification leaves undefined.
  localparam int SIGNALS = 11;
  localparam string NAMES [SIGNALS] = '{
    "desc_ready", "fill_ready", "act_valid", "act_last", "flt_valid", "flt_last",
    "desc_done", "reg_ack", "act_data", "flt_data", "reg_rdata"};

  bit    watch_controls;
  bit    in_core_reset;
  bit    in_register_reset;
  bit    act_seen;
  bit    flt_seen;
  bit    read_done;
  int    unknown_count [SIGNALS];
  real   first_unknown [SIGNALS];
  string first_value   [SIGNALS];
  int    reset_errors;

  function automatic bit [SIGNALS-1:0] unknown_now();
    return {$isunknown(reg_rdata) && read_done,
            $isunknown(flt_data)  && flt_seen,
            $isunknown(act_data)  && act_seen,
            $isunknown(reg_ack),
            $isunknown(desc_done),
            $isunknown(flt_last),
            $isunknown(flt_valid),
            $isunknown(act_last),
            $isunknown(act_valid),
            $isunknown(fill_ready),
            $isunknown(desc_ready)};
  endfunction

  function automatic int unknown_bits(input logic [1023:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 1024; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  function automatic string value_text(input int index);
    case (index)
      8:       return $sformatf("%0d bits unknown", unknown_bits(act_data));
      9:       return $sformatf("%0d bits unknown", unknown_bits(1024'(flt_data)));
      10:      return $sformatf("%h", reg_rdata);
      default: return "x";
    endcase
  endfunction

  // Outputs change only just after a clock edge, so they are sampled at
  // the falling edge of the faster clock.
  always @(negedge clk) begin
    if (watch_controls) begin
      automatic bit [SIGNALS-1:0] unknown = unknown_now();
      for (int index = 0; index < SIGNALS; index++) begin
        if (unknown[index]) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
            first_value[index]   = value_text(index);
          end
          unknown_count[index]++;
        end
      end
    end
    if (in_core_reset && {desc_ready, fill_ready, act_valid, flt_valid, desc_done} !== 5'b0) begin
      if (reset_errors < 8) $display("reset_x: %t: a handshake output is not 0 in core reset", $realtime);
      reset_errors++;
    end
    if (in_register_reset && reg_ack !== 1'b0) begin
      if (reset_errors < 8) $display("reset_x: %t: reg_ack is not 0 in register port reset", $realtime);
      reset_errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Array: every vector returns its credit after a delay
  // --------------------------------------------------------------------------

  int act_vectors;
  int flt_vectors;
  int descriptors_done;
  bit act_return [$];
  bit flt_return [$];

  initial begin
    act_credit = 1'b0;
    flt_credit = 1'b0;
    act_return = '{CREDIT_DELAY{1'b0}};
    flt_return = '{CREDIT_DELAY{1'b0}};
  end

  always @(posedge clk) begin
    act_return.push_back(act_valid === 1'b1);
    flt_return.push_back(flt_valid === 1'b1);
    act_credit <= #0.1 act_return.pop_front();
    flt_credit <= #0.1 flt_return.pop_front();
    if (act_valid === 1'b1) begin
      act_vectors++;
      act_seen = 1'b1;
    end
    if (flt_valid === 1'b1) begin
      flt_vectors++;
      flt_seen = 1'b1;
    end
    if (desc_done === 1'b1) descriptors_done++;
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic fill_beat(input logic [9:0] address, input logic [511:0] data);
    int waited = 0;
    wait_core(1);
    fill_valid = 1'b1;
    fill_addr  = address;
    fill_data  = data;
    @(negedge clk);
    while (fill_ready !== 1'b1) begin
      if (++waited > TIMEOUT_CYCLES) $fatal(1, "reset_x: fill_ready never rose");
      @(negedge clk);
    end
    wait_core(1);
    fill_valid = 1'b0;
  endtask

  task automatic send_descriptor(input logic [255:0] descriptor);
    int waited = 0;
    wait_core(1);
    desc_valid = 1'b1;
    desc_data  = descriptor;
    @(negedge clk);
    while (desc_ready !== 1'b1) begin
      if (++waited > TIMEOUT_CYCLES) $fatal(1, "reset_x: desc_ready never rose");
      @(negedge clk);
    end
    wait_core(1);
    desc_valid = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    int waited = 0;
    @(posedge reg_clk);
    #0.1;
    reg_write = 1'b0;
    reg_addr  = address;
    reg_req   = 1'b1;
    do begin
      @(negedge reg_clk);
      if (++waited > TIMEOUT_CYCLES) $fatal(1, "reset_x: reg_ack never rose");
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    read_done = 1'b1;
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // One 1x1 convolution whose only input position is padding: one zero
  // vector without a bank read, and one block of 64 filter rows.
  function automatic logic [255:0] padding_descriptor();
    logic [255:0] descriptor = '0;
    descriptor[37:32]   = 6'd8;
    descriptor[58:48]   = 11'd1;
    descriptor[74:64]   = 11'd1;
    descriptor[90:80]   = 11'd1;
    descriptor[106:96]  = 11'd1;
    descriptor[122:112] = 11'd1;
    descriptor[131:128] = 4'd1;
    descriptor[135:132] = 4'd1;
    descriptor[139:136] = 4'd1;
    descriptor[143:140] = 4'd1;
    descriptor[147:144] = 4'd1;
    descriptor[151:148] = 4'd1;
    descriptor[155:152] = 4'd1;
    return descriptor;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] identity;
  logic [31:0] window_control;
  int          waited;
  int          failures;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    desc_valid = 1'b0;
    desc_data  = '0;
    fill_valid = 1'b0;
    fill_addr  = '0;
    fill_data  = '0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;

    // Both resets held for four register clock cycles
    repeat (3) @(posedge clk);
    #0.1 in_core_reset = 1'b1;
    repeat (3) @(posedge reg_clk);
    #0.1 in_register_reset = 1'b1;
    repeat (2) @(posedge reg_clk);

    // Released apart and between clock edges
    #0.3;
    watch_controls    = 1'b1;
    in_core_reset     = 1'b0;
    rst_n             = 1'b1;
    #(2.1 * CORE_PERIOD);
    in_register_reset = 1'b0;
    reg_rst_n         = 1'b1;

    wait_core(16);
    register_read(8'h00, identity);
    if (identity !== 32'h5041_0101) begin
      $display("reset_x: ID reads %h", identity);
      failures++;
    end
    register_read(8'h11, window_control);
    if (window_control !== 32'h0) begin
      $display("reset_x: WINDOW_CONTROL reads %h", window_control);
      failures++;
    end

    for (int row = 0; row < FILTER_ROWS; row++) begin
      fill_beat({2'b10, 8'(row)}, {16{32'(row) ^ 32'h5a5a_0000}});
    end
    send_descriptor(padding_descriptor());

    waited = 0;
    while ((descriptors_done < 1 || flt_vectors < FILTER_ROWS) && waited < TIMEOUT_CYCLES) begin
      wait_core(1);
      waited++;
    end
    $display("reset_x: %0d descriptors done, %0d activation and %0d filter vectors",
             descriptors_done, act_vectors, flt_vectors);
    if (descriptors_done != 1 || act_vectors != 1 || flt_vectors != FILTER_ROWS) failures++;
    wait_core(64);

    // Report
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("reset_x: %0s unknown in %0d samples, first at %0t (%0s)",
                 NAMES[index], unknown_count[index], first_unknown[index], first_value[index]);
        failures++;
      end else begin
        $display("reset_x: %0s known", NAMES[index]);
      end
    end
    failures += reset_errors;
    if (failures != 0) begin
      $error("RESET X FAIL: %0d faults", failures);
    end else begin
      $display("RESET X PASS: no unknown output after reset, %0d filter and %0d activation vectors",
               flt_vectors, act_vectors);
    end
    $finish;
  end

endmodule
