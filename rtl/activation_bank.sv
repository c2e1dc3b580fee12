// ----------------------------------------------------------------------------
// activation_bank.sv  Activation SRAM bank with reuse window
// ----------------------------------------------------------------------------

module activation_bank
  import platte_agu_pkg::*;
#(
  parameter int WINDOW_DEPTH = 2,
  localparam int WAY_BITS    = (WINDOW_DEPTH > 2) ? 2 : 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      grant_enable,
  input  logic                      grant_write,
  input  logic [BANK_ADDR_BITS-1:0] grant_addr,
  input  logic [LINE_BITS-1:0]      grant_wdata,
  input  logic                      grant_hit,
  input  logic [WAY_BITS-1:0]       grant_way,

  input  logic                      bist_active,
  input  logic                      bist_write,
  input  logic [BANK_ADDR_BITS-1:0] bist_addr,
  input  logic                      bist_data,
  output logic [LINE_BITS-1:0]      macro_rdata,

  output logic                      source_valid,
  output logic [LINE_BITS-1:0]      source_data
);

  // --------------------------------------------------------------------------
  // Bank input, cycle 2
  // --------------------------------------------------------------------------

  logic                      macro_enable;
  logic                      macro_write;
  logic [BANK_ADDR_BITS-1:0] macro_addr;
  logic [LINE_BITS-1:0]      macro_wdata;

  // BIST over fill and read
  always_comb begin
    if (bist_active) begin
      macro_enable = 1'b1;
      macro_write  = bist_write;
      macro_addr   = bist_addr;
      macro_wdata  = {LINE_BITS{bist_data}};
    end else begin
      macro_enable = grant_enable;
      macro_write  = grant_write;
      macro_addr   = grant_addr;
      macro_wdata  = grant_wdata;
    end
  end

  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  logic                read_stage_read;
  logic                read_stage_hit;
  logic [WAY_BITS-1:0] read_stage_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_read <= 1'b0;
      read_stage_hit  <= 1'b0;
    end else begin
      read_stage_read <= grant_enable & !grant_write;
      read_stage_hit  <= grant_hit;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_way <= grant_way;
  end

  // --------------------------------------------------------------------------
  // Read register and window, cycle 3
  // --------------------------------------------------------------------------

  logic                 read_clk;
  logic [LINE_BITS-1:0] read_data;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_stage_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_rdata;
  end

  // The replaced way loads together with the read register. A hit granted
  // one cycle after the read then finds its line in the way.
  logic [WINDOW_DEPTH-1:0][LINE_BITS-1:0] way_data;

  for (genvar w = 0; w < WINDOW_DEPTH; w++) begin : g_way
    logic                 way_load;
    logic                 way_clk;
    logic [LINE_BITS-1:0] line;

    assign way_load = read_stage_read & (read_stage_way == WAY_BITS'(w));

    clock_gate u_way_gate (
      .clk         (clk),
      .enable      (way_load),
      .test_enable (scan_en),
      .gated_clk   (way_clk)
    );

    always_ff @(posedge way_clk) begin
      line <= macro_rdata;
    end

    assign way_data[w] = line;
  end

  // --------------------------------------------------------------------------
  // Source select, cycle 4
  // --------------------------------------------------------------------------

  logic                source_read;
  logic                source_hit;
  logic [WAY_BITS-1:0] source_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_read <= 1'b0;
      source_hit  <= 1'b0;
    end else begin
      source_read <= read_stage_read;
      source_hit  <= read_stage_hit;
    end
  end

  always_ff @(posedge clk) begin
    source_way <= read_stage_way;
  end

  assign source_valid = source_read | source_hit;

  always_comb begin
    source_data = read_data;
    for (int w = 0; w < WINDOW_DEPTH; w++) begin
      if (source_hit && source_way == WAY_BITS'(w)) begin
        source_data = way_data[w];
      end
    end
  end

endmodule
