// ----------------------------------------------------------------------------
// register_bridge.sv  Four-phase register port into the core clock
// ----------------------------------------------------------------------------

module register_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n_sync,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack_q,
  output logic [31:0] reg_rdata_q,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // ==========================================================================
  // Register port side
  // ==========================================================================

  logic        request_q;
  logic        held_write_q;
  logic [7:0]  held_addr_q;
  logic [31:0] held_wdata_q;
  logic        ack_synced;
  logic        ack_seen_q;
  logic        ack_rise;

  logic        core_ack_q;
  logic [31:0] core_rdata_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  // Address, data and write flag are taken with the request and then held
  // until it falls, so that the core samples a settled value.
  logic held_clk;
  clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (!request_q),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write_q <= reg_write;
    held_addr_q  <= reg_addr;
    held_wdata_q <= reg_wdata;
  end

  // Acknowledge from the core
  sync_cell u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack_q),
    .q   (ack_synced)
  );

  // ack_seen_q resets to 1 so that an acknowledge still high from an access
  // before a register port reset is not taken as a new one.
  assign ack_rise = ack_synced & !ack_seen_q & request_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      ack_seen_q <= 1'b1;
      reg_ack_q  <= 1'b0;
    end else begin
      ack_seen_q <= ack_synced;
      reg_ack_q  <= ack_synced & (reg_ack_q | ack_rise);
    end
  end

  // Read data, not reset
  logic rdata_clk;
  clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (ack_rise),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata_q <= core_rdata_q;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_CAPTURE,
    CORE_ACK
  } core_state_t;

  core_state_t core_state_q;
  logic        request_synced;
  logic        start;
  logic        ack_held;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_synced)
  );

  assign start = (core_state_q == CORE_IDLE) & request_synced;

  // A core reset leaves an acknowledge up while its request is held, so the
  // requester never sees it cut short and answered twice. An access not yet
  // acknowledged is dropped and carried out again after the reset.
  assign ack_held = (core_state_q == CORE_ACK) & request_synced;

  always_ff @(posedge clk) begin
    if (!rst_n && !ack_held) begin
      core_state_q <= CORE_IDLE;
      access_valid <= 1'b0;
      core_ack_q   <= 1'b0;
    end else if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      case (core_state_q)
        CORE_IDLE: begin
          if (request_synced) begin
            core_state_q <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          core_state_q <= CORE_CAPTURE;
        end
        CORE_CAPTURE: begin
          core_state_q <= CORE_ACK;
        end
        default: begin
          if (!request_synced) begin
            core_state_q <= CORE_IDLE;
          end
        end
      endcase
      access_valid <= start;
      core_ack_q   <= (core_state_q == CORE_CAPTURE) | ((core_state_q == CORE_ACK) & request_synced);
    end
  end

  // Held request, sampled once the synchronized request is seen
  logic access_clk;
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= held_write_q;
    access_addr  <= held_addr_q;
    access_wdata <= held_wdata_q;
  end

  // Read data held while the acknowledge is up
  logic capture_clk;
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (core_state_q == CORE_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_rdata_q <= access_rdata;
  end

endmodule
