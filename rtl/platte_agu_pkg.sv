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

  // --------------------------------------------------------------------------
  // Descriptor queue and step walker
  // --------------------------------------------------------------------------

  // Descriptor fields as taken at the port
  typedef struct packed {
    logic [10:0] act_base;
    logic [7:0]  flt_base;
    logic        flt_keep;
    logic [5:0]  groups;
    logic [10:0] in_height;
    logic [10:0] in_width;
    logic [10:0] row_pitch;
    logic [10:0] out_height;
    logic [10:0] out_width;
    logic [3:0]  kernel_h;
    logic [3:0]  kernel_w;
    logic [3:0]  stride_y;
    logic [3:0]  stride_x;
    logic [3:0]  dilation_y;
    logic [3:0]  dilation_x;
    logic [3:0]  pad_top;
    logic [3:0]  pad_left;
  } descriptor_fields_t;

  // Decoded descriptor, read when a block starts and by the table generator.
  // Line values are modulo 2048.
  typedef struct packed {
    logic [10:0] pixel_start;   // output pixel (0, 0), tap (0, 0), group 0
    logic [10:0] out_height;
    logic [10:0] in_height;
    logic [3:0]  pad_top;
    logic [1:0]  lane_shift;    // log2 of the lanes that share one tap
    logic [2:0]  group_last;    // blocks per tap minus one
    logic [5:0]  groups;
    logic [3:0]  kernel_h;
    logic [3:0]  kernel_w;
    logic [3:0]  dilation_y;
    logic [3:0]  dilation_x;
    logic [7:0]  kernel_span;   // kernel_w * dilation_x
    logic [9:0]  tap_step;      // to the next tap of a kernel row
    logic [10:0] tap_wrap;      // one kernel row down, kernel_w taps left
    logic [10:0] blocks;
  } block_desc_t;

  // Read when an output row starts
  typedef struct packed {
    logic [10:0] out_width;
    logic [10:0] in_width;
    logic [3:0]  pad_left;
  } row_desc_t;

  // Read at every step
  typedef struct packed {
    logic [10:0] row_step;      // per output row
    logic [9:0]  column_step;   // per output column
    logic [3:0]  stride_y;
    logic [3:0]  stride_x;
  } step_desc_t;

  // One queue entry
  typedef struct packed {
    block_desc_t block;
    row_desc_t   row;
    step_desc_t  step;
    logic [7:0]  flt_base;
    logic        flt_keep;
  } descriptor_t;

  // Lane table, loaded once per weight block
  typedef struct packed {
    logic        used;
    logic [7:0]  offset_y;      // input rows from the pixel to the tap
    logic [7:0]  offset_x;
    logic [10:0] line;          // line offset of the tap and channel group
  } lane_table_t;

  // Walker position shared by the lanes. A tap lies inside the input when
  // low <= offset < high on both axes.
  typedef struct packed {
    logic [3:0]  low_y;
    logic [11:0] high_y;
    logic [3:0]  low_x;
    logic [11:0] high_x;
    logic [10:0] line;
  } step_position_t;

endpackage
