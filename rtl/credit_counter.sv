// ----------------------------------------------------------------------------
// credit_counter.sv  Credits returned by the array
// ----------------------------------------------------------------------------

module credit_counter
  import platte_agu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       credit_in,
  input  logic       take,
  output logic       available,
  output logic [4:0] count
);

  logic credit_q;
  logic count_clk;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit_in;
    end
  end

  // Count
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((credit_q ^ take) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= 5'(CREDITS);
    end else if (credit_q) begin
      count <= count + 5'd1;
    end else begin
      count <= count - 5'd1;
    end
  end

  assign available = (count != 5'd0);

endmodule
