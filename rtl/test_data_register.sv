// ----------------------------------------------------------------------
// test_data_register.sv: BIST test data register on tck
// ----------------------------------------------------------------------

module test_data_register (
  input  logic                               tck,
  input  logic                               trst_n,
  input  logic                               tdr_sel,
  input  logic                               tdr_capture,
  input  logic                               tdr_shift,
  input  logic                               tdr_update,
  input  logic                               tdr_tdi,
  output logic                               tdr_tdo,
  input  logic                               busy,
  input  logic                               done,
  input  logic [rx_dfe_pkg::MACRO_COUNT-1:0] fail,
  output logic                               request,
  output logic [rx_dfe_pkg::MACRO_COUNT-1:0] mask
);

  logic [15:0]                        shift_stage;
  logic                               request_rise;
  logic                               done_last;
  logic                               done_rise;
  logic [1:0]                         confirm_age;
  logic                               held_done;
  logic [rx_dfe_pkg::MACRO_COUNT-1:0] held_fail;

  // ------------------------------------------------------------------
  // Capture, shift and update
  // ------------------------------------------------------------------

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      shift_stage <= 16'd0;
    end else if (tdr_sel && tdr_capture) begin
      shift_stage <= {request, held_fail, held_done, busy};
    end else if (tdr_sel && tdr_shift) begin
      shift_stage <= {tdr_tdi, shift_stage[15:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request <= 1'b0;
      mask    <= '0;
    end else if (tdr_sel && tdr_update) begin
      request <= shift_stage[0];
      mask    <= shift_stage[13:1];
    end
  end

  assign tdr_tdo = shift_stage[0];

  // ------------------------------------------------------------------
  // Held status
  // ------------------------------------------------------------------

  // The fail bits are taken when the synchronized done rises, and done is
  // held only if the synchronizer still shows it two edges later. An rst_n
  // that clears the collars before the fail bits were taken also clears
  // done before that check, so a held done never shows cleared fail bits.
  assign request_rise = tdr_sel && tdr_update && shift_stage[0] && !request;
  assign done_rise    = done && !done_last;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_last   <= 1'b0;
      confirm_age <= 2'd0;
      held_done   <= 1'b0;
      held_fail   <= '0;
    end else begin
      done_last <= done;
      if (request_rise) begin
        confirm_age <= 2'd0;
        held_done   <= 1'b0;
        held_fail   <= '0;
      end else if (done_rise) begin
        confirm_age <= 2'd1;
        held_fail   <= fail;
      end else if (confirm_age == 2'd1) begin
        confirm_age <= 2'd2;
      end else if (confirm_age == 2'd2) begin
        confirm_age <= 2'd0;
        if (done) begin
          held_done <= 1'b1;
        end else begin
          held_fail <= '0;
        end
      end
    end
  end

endmodule
