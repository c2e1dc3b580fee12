// ----------------------------------------------------------------------------
// address_lane.sv  Bank and line request of one lane
// ----------------------------------------------------------------------------

module address_lane
  import platte_agu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      table_load,
  input  lane_table_t               table_entry,

  input  logic                      advance,
  input  step_position_t            position,

  output logic                      lane_read,
  output logic [2:0]                lane_bank,
  output logic [BANK_ADDR_BITS-1:0] lane_addr
);

  lane_table_t tap;
  logic        table_clk;
  logic        request_clk;
  logic        inside_y;
  logic        inside_x;
  logic [10:0] line;

  // Lane table
  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    tap <= table_entry;
  end

  // Padding mask and line
  assign inside_y = (tap.offset_y >= 8'(position.low_y)) & (12'(tap.offset_y) < position.high_y);
  assign inside_x = (tap.offset_x >= 8'(position.low_x)) & (12'(tap.offset_x) < position.high_x);
  assign line     = position.line + tap.line;

  // Request register
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (advance | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      lane_read <= 1'b0;
      lane_bank <= 3'd0;
      lane_addr <= '0;
    end else begin
      lane_read <= tap.used & inside_y & inside_x;
      lane_bank <= line[2:0];
      lane_addr <= line[10:3];
    end
  end

endmodule
