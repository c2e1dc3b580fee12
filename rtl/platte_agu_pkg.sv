// ----------------------------------------------------------------------------
// platte_agu_pkg.sv  Shared sizes and types of Platte-AGU
// ----------------------------------------------------------------------------

package platte_agu_pkg;

  // Sizes
  localparam int LANES          = 8;
  localparam int BANKS          = 8;
  localparam int FILTER_BANKS   = 4;
  localparam int LINE_BITS      = 128;
  localparam int BANK_ADDR_BITS = 8;
  localparam int CREDITS        = 16;

  // Lane requests of one step, cycle 0
  typedef struct packed {
    logic [LANES-1:0]                     lane_read;
    logic [LANES-1:0][2:0]                lane_bank;
    logic [LANES-1:0][BANK_ADDR_BITS-1:0] lane_addr;
    logic                                 block_last;
    logic                                 desc_last;
  } step_request_t;

endpackage
