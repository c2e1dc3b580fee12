// ----------------------------------------------------------------------------
// fill_port.sv  Fill port register and beat decode
// ----------------------------------------------------------------------------

module fill_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  input  logic [9:0]   fill_addr,
  input  logic [511:0] fill_data,
  input  logic         port_hold,
  input  logic         bist_hold,
  input  logic         bist_wait_next,
  input  logic         flt_row_missing,
  output logic         fill_ready_q,

  output logic         fill_act_valid,
  output logic         fill_act_half,
  output logic [7:0]   fill_act_addr,
  output logic [511:0] fill_act_data,

  output logic         fill_flt_valid,
  output logic [7:0]   fill_flt_row,
  output logic [511:0] fill_flt_data,
  output logic [7:0]   fill_flt_query_row,
  input  logic         fill_flt_row_full,

  output logic         fill_idle,
  output logic         fill_waiting,
  output logic         fill_beat
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic         beat_valid_q;
  logic         beat_filter_q;
  logic [8:0]   beat_addr_q;
  logic [511:0] beat_data;
  logic         present_q;

  logic         taken;
  logic         leaving;
  logic         act_leaving;
  logic         act_push;
  logic         held_valid_q;
  logic         held_valid_next;
  logic         held_write;
  logic         present_next;
  logic         beat_valid_next;
  logic         next_is_filter;
  logic         ready_next;
  logic         ready_armed;

  assign taken   = fill_valid & fill_ready_q;
  // With two activation beats held, ready opens only for a filter row that a
  // descriptor waits for. The port beat then moves into the hold register and
  // pushes the beat there out to its bank before the test. Ready rather than
  // a take decides the push, to keep fill_valid off the bank write path.
  assign act_push    = beat_valid_q & !beat_filter_q & held_valid_q & bist_hold & fill_ready_q;
  assign act_leaving = (beat_valid_q & !beat_filter_q & !held_valid_q) | act_push;
  assign leaving     = act_leaving | (beat_valid_q & beat_filter_q & present_q);

  // Beat address
  logic beat_clk;
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_filter_q <= fill_addr[9];
    beat_addr_q   <= fill_addr[8:0];
  end

  // Beat data, gated per line to limit the fan-out of each gate
  for (genvar line = 0; line < 4; line++) begin : g_line
    logic         line_clk;
    logic [127:0] line_q;

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (taken),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= fill_data[128*line +: 128];
    end

    assign beat_data[128*line +: 128] = line_q;
  end

  // --------------------------------------------------------------------------
  // Beat handling and ready
  // --------------------------------------------------------------------------

  // A filter beat is presented one cycle after its row was seen empty and
  // leaves the port register at the end of that cycle.
  assign present_next    = beat_valid_q & beat_filter_q & !present_q & !fill_flt_row_full;
  assign beat_valid_next = taken | (beat_valid_q & !leaving);
  assign next_is_filter  = taken ? fill_addr[9] : beat_filter_q;

  // Ready is 1 for a cycle only when the register will be free at its end, so
  // a beat taken in that cycle always has room. An activation beat leaves
  // whenever the hold register is empty, or with a push.
  assign ready_next = !port_hold & (!beat_valid_next
                                    | (next_is_filter ? !taken & present_next
                                                      : !held_valid_next
                                                        | (bist_wait_next & flt_row_missing)));

  // Ready first rises on the second edge after reset, as desc_ready does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      present_q    <= 1'b0;
      ready_armed  <= 1'b0;
      fill_ready_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid_next;
      present_q    <= present_next;
      ready_armed  <= 1'b1;
      fill_ready_q <= ready_armed & ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Hold register
  // --------------------------------------------------------------------------

  // Under a BIST request an activation beat moves out of the port register
  // into the hold register, so that filter rows still owed can pass it, and
  // is written once the test has ended, since the test overwrites every line.
  // A beat pushed out of the hold register is written before the test.
  logic         held_clk;
  logic         held_half_q;
  logic [7:0]   held_addr_q;
  logic [511:0] held_data_q;

  assign held_write      = held_valid_q & !bist_hold;
  assign held_valid_next = held_valid_q ? bist_hold : act_leaving & bist_hold;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (act_leaving & bist_hold),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_half_q <= beat_addr_q[0];
    held_addr_q <= beat_addr_q[8:1];
    held_data_q <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) held_valid_q <= 1'b0;
    else        held_valid_q <= held_valid_next;
  end

  // --------------------------------------------------------------------------
  // Activation and filter sides
  // --------------------------------------------------------------------------

  // Beat a holds lines 4a to 4a+3, in banks 4*a[0] to 4*a[0]+3 at address a[8:1]
  assign fill_act_valid = held_write | act_push | (act_leaving & !bist_hold);
  assign fill_act_half  = held_valid_q ? held_half_q : beat_addr_q[0];
  assign fill_act_addr  = held_valid_q ? held_addr_q : beat_addr_q[8:1];
  assign fill_act_data  = held_valid_q ? held_data_q : beat_data;

  assign fill_flt_valid     = present_q;
  assign fill_flt_row       = beat_addr_q[7:0];
  assign fill_flt_data      = beat_data;
  assign fill_flt_query_row = beat_addr_q[7:0];

  // Status
  // Activation beats wait for the test's end and do not keep it from starting
  assign fill_idle    = bist_hold ? !(beat_valid_q & beat_filter_q) : !beat_valid_q & !held_valid_q;
  assign fill_waiting = beat_valid_q & beat_filter_q & !present_q & fill_flt_row_full;
  assign fill_beat    = fill_act_valid | present_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A beat is taken only into a port register that is empty or emptied in the
  // same cycle
  a_no_overwrite: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    taken |-> (!beat_valid_q || leaving));

endmodule
