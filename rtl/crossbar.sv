// ----------------------------------------------------------------------------
// crossbar.sv  Bank-to-lane crossbar and activation port
// ----------------------------------------------------------------------------

module crossbar
  import platte_agu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [LANES-1:0]                  grant_lane_valid,
  input  logic [LANES-1:0]                  grant_lane_zero,
  input  logic [LANES-1:0][2:0]             grant_lane_bank,
  input  logic                              grant_step_done,
  input  logic                              grant_block_last,
  input  logic                              grant_desc_last,

  input  logic [BANKS-1:0]                  source_valid,
  input  logic [BANKS-1:0][LINE_BITS-1:0]   source_data,

  output logic                              act_valid_q,
  output logic [LANES*LINE_BITS-1:0]        act_data_q,
  output logic                              act_last_q,
  output logic                              desc_done_q,
  output logic                              idle
);

  // --------------------------------------------------------------------------
  // Lane control, cycles 2 to 4
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      read_lane_valid;
  logic [LANES-1:0]      read_lane_zero;
  logic [LANES-1:0][2:0] read_lane_bank;
  logic                  read_step_done;
  logic                  read_block_last;
  logic                  read_desc_last;

  logic [LANES-1:0]      source_lane_valid;
  logic [LANES-1:0]      source_lane_zero;
  logic [LANES-1:0][2:0] source_lane_bank;
  logic                  source_step_done;
  logic                  source_block_last;
  logic                  source_desc_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lane_valid   <= '0;
      read_step_done    <= 1'b0;
      source_lane_valid <= '0;
      source_step_done  <= 1'b0;
    end else begin
      read_lane_valid   <= grant_lane_valid;
      read_step_done    <= grant_step_done;
      source_lane_valid <= read_lane_valid;
      source_step_done  <= read_step_done;
    end
  end

  always_ff @(posedge clk) begin
    read_lane_zero    <= grant_lane_zero;
    read_lane_bank    <= grant_lane_bank;
    read_block_last   <= grant_block_last;
    read_desc_last    <= grant_desc_last;
    source_lane_zero  <= read_lane_zero;
    source_lane_bank  <= read_lane_bank;
    source_block_last <= read_block_last;
    source_desc_last  <= read_desc_last;
  end

  // --------------------------------------------------------------------------
  // Crossbar input register, cycle 4
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][LINE_BITS-1:0] input_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_input
    logic                 input_clk;
    logic [LINE_BITS-1:0] line;

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (source_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      line <= source_data[b];
    end

    assign input_data[b] = line;
  end

  // One-hot bank select per lane, none for a zero lane
  logic [LANES-1:0][BANKS-1:0] select;
  logic [LANES-1:0]            lane_load;
  logic                        cross_step_done;
  logic                        cross_block_last;
  logic                        cross_desc_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_load       <= '0;
      cross_step_done <= 1'b0;
    end else begin
      lane_load       <= source_lane_valid;
      cross_step_done <= source_step_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        select[k][b] <= !source_lane_zero[k] && source_lane_bank[k] == 3'(b);
      end
    end
    cross_block_last <= source_block_last;
    cross_desc_last  <= source_desc_last;
  end

  // --------------------------------------------------------------------------
  // Crossbar and lane assembly, cycle 5
  // --------------------------------------------------------------------------

  logic [LANES-1:0][LINE_BITS-1:0] lane_data;
  logic [LANES-1:0][LINE_BITS-1:0] assembly;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_data[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        lane_data[k] = lane_data[k] | ({LINE_BITS{select[k][b]}} & input_data[b]);
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic                 lane_clk;
    logic [LINE_BITS-1:0] line;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      line <= lane_data[k];
    end

    assign assembly[k] = line;
  end

  logic port_load;
  logic port_block_last;
  logic port_desc_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_load <= 1'b0;
    end else begin
      port_load <= cross_step_done;
    end
  end

  always_ff @(posedge clk) begin
    port_block_last <= cross_block_last;
    port_desc_last  <= cross_desc_last;
  end

  // --------------------------------------------------------------------------
  // Port register, cycle 6
  // --------------------------------------------------------------------------

  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    act_data_q <= assembly;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid_q <= 1'b0;
      act_last_q  <= 1'b0;
      desc_done_q <= 1'b0;
    end else begin
      act_valid_q <= port_load;
      act_last_q  <= port_load & port_block_last;
      desc_done_q <= port_load & port_desc_last;
    end
  end

  assign idle = !(|read_lane_valid) & !(|source_lane_valid) & !(|lane_load) & !port_load & !act_valid_q;

endmodule
