// ----------------------------------------------------------------------
// memory_bist.sv: BIST controller, test data register, crossing
// ----------------------------------------------------------------------

module memory_bist (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               tck,
  input  logic                               trst_n,
  input  logic                               scan_en,
  input  logic                               tdr_sel,
  input  logic                               tdr_capture,
  input  logic                               tdr_shift,
  input  logic                               tdr_update,
  input  logic                               tdr_tdi,
  output logic                               tdr_tdo,
  input  logic                               datapath_idle,
  output logic                               bist_hold,
  output logic                               bist_release,
  output rx_dfe_pkg::bist_cmd_t              bist_cmd,
  output logic [rx_dfe_pkg::MACRO_COUNT-1:0] bist_select,
  input  logic [rx_dfe_pkg::MACRO_COUNT-1:0] bist_fail
);

  logic                               request;
  logic [rx_dfe_pkg::MACRO_COUNT-1:0] mask;
  logic                               request_synchronized;
  logic                               busy;
  logic                               done;
  logic                               busy_synchronized;
  logic                               done_synchronized;

  // ------------------------------------------------------------------
  // tck side
  // ------------------------------------------------------------------

  test_data_register u_test_register (
    .tck         (tck),
    .trst_n      (trst_n),
    .tdr_sel     (tdr_sel),
    .tdr_capture (tdr_capture),
    .tdr_shift   (tdr_shift),
    .tdr_update  (tdr_update),
    .tdr_tdi     (tdr_tdi),
    .tdr_tdo     (tdr_tdo),
    .busy        (busy_synchronized),
    .done        (done_synchronized),
    .fail        (bist_fail),
    .request     (request),
    .mask        (mask)
  );

  // ------------------------------------------------------------------
  // Crossing
  // ------------------------------------------------------------------

  // the request resets to 1 in clk, so a request still high after rst_n
  // gives no rising edge
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_synchronized)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_busy_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (busy),
    .data_out (busy_synchronized)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (done),
    .data_out (done_synchronized)
  );

  // ------------------------------------------------------------------
  // clk side
  // ------------------------------------------------------------------

  // the mask has been stable for two clk edges when the request edge
  // reaches the controller, which captures it
  bist_controller u_controller (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request       (request_synchronized),
    .mask          (mask),
    .datapath_idle (datapath_idle),
    .bist_hold     (bist_hold),
    .bist_release  (bist_release),
    .busy          (busy),
    .done          (done),
    .bist_cmd      (bist_cmd),
    .bist_select   (bist_select)
  );

endmodule
