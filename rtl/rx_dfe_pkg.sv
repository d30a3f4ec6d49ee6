// ----------------------------------------------------------------------
// rx_dfe_pkg.sv: shared types and constants
// ----------------------------------------------------------------------

package rx_dfe_pkg;

  // BIST command broadcast to every collar
  typedef struct packed {
    logic       active;
    logic       clear;
    logic       enable_a;
    logic       enable_b;
    logic       mem_en;
    logic       write;
    logic       read;
    logic [8:0] address;
    logic       data;
    logic       expect_bit;
  } bist_cmd_t;

  // macro index in the BIST mask and fail vector
  localparam int MACRO_WINDOW    = 0;
  localparam int MACRO_FFT_512   = 1;
  localparam int MACRO_FFT_256   = 2;
  localparam int MACRO_FFT_128   = 3;
  localparam int MACRO_FFT_64    = 4;
  localparam int MACRO_BANK_0    = 5;
  localparam int MACRO_COUNT     = 13;

endpackage
