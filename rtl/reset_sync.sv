// ----------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Assertion is synchronized too, so that the port handshakes gated by this
  // reset change only after a clock edge.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
