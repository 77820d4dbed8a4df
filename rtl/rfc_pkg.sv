// Shared widths, limits and token types
package rfc_pkg;

  // Window sums of the 13 guide terms
  typedef struct packed {
    logic [16:0] r;
    logic [16:0] g;
    logic [16:0] b;
    logic [11:0] p;
    logic [25:0] rr;
    logic [25:0] rg;
    logic [25:0] rb;
    logic [25:0] gg;
    logic [25:0] gb;
    logic [25:0] bb;
    logic [20:0] rp;
    logic [20:0] gp;
    logic [20:0] bp;
  } guide_sums_t;

  // Window sums of the 4 background terms
  typedef struct packed {
    logic [8:0]  count;
    logic [16:0] r;
    logic [16:0] g;
    logic [16:0] b;
  } background_sums_t;

  // Position and stripe flags of a window token
  typedef struct packed {
    logic       flush;
    logic       first_row;
    logic       last_row;
    logic       last_col;
    logic       closes_previous;
    logic [7:0] col;
  } window_tag_t;

  // Raw coefficients of one window, A in units of 2^-14, B in 8-bit matte units
  typedef struct packed {
    logic signed [15:0] a_r;
    logic signed [15:0] a_g;
    logic signed [15:0] a_b;
    logic signed [15:0] b;
  } coefficients_t;

  typedef struct packed {
    logic [7:0] r;
    logic [7:0] g;
    logic [7:0] b;
  } color_t;

  // One averaged set, used for the four pixels of a quad
  typedef struct packed {
    logic [1:0]    view;
    coefficients_t coefficients;
    color_t        background;
    logic [8:0]    blur;
  } coefficient_set_t;

  // Settings as taken by the core
  typedef struct packed {
    logic [1:0]  view;
    logic        enable;
    logic [8:0]  width_low;
    logic [10:0] height_low;
    logic [15:0] regularization;
    logic [8:0]  blur;
  } settings_t;

  localparam int SOLVE_LATENCY_SLOTS = 4;
  localparam int SET_FIFO_DEPTH = 16;

  localparam logic [9:0]  WIDTH_MIN = 10'd32;
  localparam logic [9:0]  WIDTH_MAX = 10'd512;
  localparam logic [11:0] HEIGHT_MIN = 12'd32;
  localparam logic [11:0] HEIGHT_MAX = 12'd4094;
  localparam logic [15:0] REGULARIZATION_MIN = 16'd64;
  localparam logic [8:0]  BLUR_MAX = 9'd256;

  // Result views
  localparam logic [1:0] VIEW_COMPOSITE = 2'd0;
  localparam logic [1:0] VIEW_PIXEL = 2'd1;
  localparam logic [1:0] VIEW_BACKGROUND = 2'd2;
  localparam logic [1:0] VIEW_MATTE = 2'd3;

  function automatic int slot_cycles(int multipliers);
    return (multipliers == 5) ? 9 : 8;
  endfunction

endpackage
