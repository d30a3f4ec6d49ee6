// ----------------------------------------------------------------------
// rx_dfe.sv: receive digital front end, top level
// ----------------------------------------------------------------------

module rx_dfe #(
  parameter int CHANNELS = 4
) (
  // clock and reset (south)
  input  logic                    clk,
  input  logic                    rst_n,
  // modulator bits (south)
  input  logic [4*CHANNELS-1:0]   mod_bits,
  // cube read request (north)
  input  logic                    cube_req_valid,
  output logic                    cube_req_ready,
  input  logic [11:0]             cube_req_addr,
  // cube read data (north)
  output logic                    cube_rd_valid,
  input  logic                    cube_rd_ready,
  output logic [63:0]             cube_rd_data,
  // cube write status (north)
  output logic                    cube_wr_done,
  output logic [4:0]              cube_wr_chirp,
  // configuration link (north)
  input  logic                    cfg_valid,
  output logic                    cfg_ready,
  input  logic [31:0]             cfg_data,
  // response stream (north)
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [31:0]             rsp_data,
  // chirp strobe (north)
  input  logic                    chirp_strobe,
  // test data register (west)
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    tdr_sel,
  input  logic                    tdr_capture,
  input  logic                    tdr_shift,
  input  logic                    tdr_update,
  input  logic                    tdr_tdi,
  output logic                    tdr_tdo,
  // scan (west)
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out,
  input  logic                    scan_tck_in,
  output logic                    scan_tck_out
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic clk_rst_n;
  logic tck_rst_n;

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  reset_sync u_tck_reset (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tck_rst_n)
  );

  // ------------------------------------------------------------------
  // Connections
  // ------------------------------------------------------------------

  logic                  slot_valid;
  logic [1:0]            slot_channel;
  logic [15:0]           slot_sample;
  logic                  gate_valid;
  logic [1:0]            gate_channel;
  logic [15:0]           gate_sample;
  logic [7:0]            gate_index;
  logic                  gate_frame_valid;
  logic [4:0]            gate_frame_chirp;
  logic                  coefficient_read;
  logic [7:0]            coefficient_address;
  logic                  stream_enable;
  logic                  win_valid;
  logic [1:0]            win_channel;
  logic [15:0]           win_sample;
  logic [7:0]            win_index;
  logic                  win_frame_valid;
  logic [4:0]            win_frame_chirp;
  logic                  fft_valid;
  logic [1:0]            fft_channel;
  logic [7:0]            fft_index;
  logic [15:0]           fft_real;
  logic [15:0]           fft_imag;
  logic                  fft_frame_valid;
  logic [4:0]            fft_frame_chirp;
  logic                  window_request_valid;
  logic                  window_request_ready;
  logic                  window_request_write;
  logic [7:0]            window_request_address;
  logic [15:0]           window_request_data;
  logic                  window_read_valid;
  logic [15:0]           window_read_data;
  logic                  run;
  logic                  dc_bypass;
  logic                  flush_request;
  logic [11:0]           skip;
  logic [4:0]            frame_last;
  logic [3:0]            dc_shift;
  logic [7:0]            fft_scale;
  logic                  fft_saturated;
  logic                  pass_running;
  logic                  pass_waiting;
  logic                  flush_active;
  logic [4:0]            chirp_index;
  logic                  strobe_accepted;
  logic                  strobe_refused;
  logic                  gate_idle;
  logic                  fft_idle;
  logic                  cube_idle;
  logic                  datapath_idle;
  logic                  bist_hold;
  logic                  bist_release;
  rx_dfe_pkg::bist_cmd_t bist_cmd;
  logic [12:0]           bist_select;
  logic [12:0]           bist_fail;

  // ------------------------------------------------------------------
  // Data path
  // ------------------------------------------------------------------

  sample_front_end #(
    .CHANNELS (CHANNELS)
  ) u_front (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .mod_bits     (mod_bits),
    .dc_shift     (dc_shift),
    .dc_bypass    (dc_bypass),
    .slot_valid   (slot_valid),
    .slot_channel (slot_channel),
    .slot_sample  (slot_sample)
  );

  chirp_gate #(
    .CHANNELS (CHANNELS)
  ) u_gate (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .chirp_strobe        (chirp_strobe),
    .slot_valid          (slot_valid),
    .slot_channel        (slot_channel),
    .slot_sample         (slot_sample),
    .run                 (run),
    .skip                (skip),
    .frame_last          (frame_last),
    .flush_request       (flush_request),
    .bist_hold           (bist_hold),
    .bist_release        (bist_release),
    .strobe_accepted     (strobe_accepted),
    .strobe_refused      (strobe_refused),
    .pass_running        (pass_running),
    .pass_waiting        (pass_waiting),
    .flush_active        (flush_active),
    .chirp_index         (chirp_index),
    .gate_idle           (gate_idle),
    .gate_valid          (gate_valid),
    .gate_channel        (gate_channel),
    .gate_sample         (gate_sample),
    .gate_index          (gate_index),
    .gate_frame_valid    (gate_frame_valid),
    .gate_frame_chirp    (gate_frame_chirp),
    .coefficient_read    (coefficient_read),
    .coefficient_address (coefficient_address),
    .stream_enable       (stream_enable)
  );

  window_multiplier u_window (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .gate_valid             (gate_valid),
    .gate_channel           (gate_channel),
    .gate_sample            (gate_sample),
    .gate_index             (gate_index),
    .gate_frame_valid       (gate_frame_valid),
    .gate_frame_chirp       (gate_frame_chirp),
    .stream_enable          (stream_enable),
    .coefficient_read       (coefficient_read),
    .coefficient_address    (coefficient_address),
    .win_valid              (win_valid),
    .win_channel            (win_channel),
    .win_sample             (win_sample),
    .win_index              (win_index),
    .win_frame_valid        (win_frame_valid),
    .win_frame_chirp        (win_frame_chirp),
    .window_request_valid   (window_request_valid),
    .window_request_ready   (window_request_ready),
    .window_request_write   (window_request_write),
    .window_request_address (window_request_address),
    .window_request_data    (window_request_data),
    .window_read_valid      (window_read_valid),
    .window_read_data       (window_read_data),
    .bist_cmd               (bist_cmd),
    .bist_select            (bist_select[rx_dfe_pkg::MACRO_WINDOW]),
    .bist_fail              (bist_fail[rx_dfe_pkg::MACRO_WINDOW])
  );

  fft #(
    .CHANNELS (CHANNELS)
  ) u_fft (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .win_valid       (win_valid),
    .win_channel     (win_channel),
    .win_sample      (win_sample),
    .win_index       (win_index),
    .win_frame_valid (win_frame_valid),
    .win_frame_chirp (win_frame_chirp),
    .scale           (fft_scale),
    .fft_valid       (fft_valid),
    .fft_channel     (fft_channel),
    .fft_index       (fft_index),
    .fft_real        (fft_real),
    .fft_imag        (fft_imag),
    .fft_frame_valid (fft_frame_valid),
    .fft_frame_chirp (fft_frame_chirp),
    .saturated       (fft_saturated),
    .fft_idle        (fft_idle),
    .bist_active     (bist_cmd.active),
    .bist_cmd        (bist_cmd),
    .bist_select     (bist_select[rx_dfe_pkg::MACRO_FFT_64:rx_dfe_pkg::MACRO_FFT_512]),
    .bist_fail       (bist_fail[rx_dfe_pkg::MACRO_FFT_64:rx_dfe_pkg::MACRO_FFT_512])
  );

  radar_cube #(
    .CHANNELS (CHANNELS)
  ) u_cube (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .fft_valid       (fft_valid),
    .fft_channel     (fft_channel),
    .fft_index       (fft_index),
    .fft_real        (fft_real),
    .fft_imag        (fft_imag),
    .fft_frame_valid (fft_frame_valid),
    .fft_frame_chirp (fft_frame_chirp),
    .cube_req_valid  (cube_req_valid),
    .cube_req_ready  (cube_req_ready),
    .cube_req_addr   (cube_req_addr),
    .cube_rd_valid   (cube_rd_valid),
    .cube_rd_ready   (cube_rd_ready),
    .cube_rd_data    (cube_rd_data),
    .cube_wr_done    (cube_wr_done),
    .cube_wr_chirp   (cube_wr_chirp),
    .bist_hold       (bist_hold),
    .cube_idle       (cube_idle),
    .bist_cmd        (bist_cmd),
    .bist_select     (bist_select[12:rx_dfe_pkg::MACRO_BANK_0]),
    .bist_fail       (bist_fail[12:rx_dfe_pkg::MACRO_BANK_0])
  );

  // ------------------------------------------------------------------
  // Control and test
  // ------------------------------------------------------------------

  config_interface #(
    .CHANNELS (CHANNELS)
  ) u_config (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .scan_en                (scan_en),
    .cfg_valid              (cfg_valid),
    .cfg_ready              (cfg_ready),
    .cfg_data               (cfg_data),
    .rsp_valid              (rsp_valid),
    .rsp_ready              (rsp_ready),
    .rsp_data               (rsp_data),
    .window_request_valid   (window_request_valid),
    .window_request_ready   (window_request_ready),
    .window_request_write   (window_request_write),
    .window_request_address (window_request_address),
    .window_request_data    (window_request_data),
    .window_read_valid      (window_read_valid),
    .window_read_data       (window_read_data),
    .bist_hold              (bist_hold),
    .run                    (run),
    .dc_bypass              (dc_bypass),
    .flush_request          (flush_request),
    .skip                   (skip),
    .frame_last             (frame_last),
    .dc_shift               (dc_shift),
    .fft_scale              (fft_scale),
    .fft_saturated          (fft_saturated),
    .pass_running           (pass_running),
    .pass_waiting           (pass_waiting),
    .flush_active           (flush_active),
    .chirp_index            (chirp_index),
    .strobe_accepted        (strobe_accepted),
    .strobe_refused         (strobe_refused)
  );

  assign datapath_idle = gate_idle && fft_idle && cube_idle;

  memory_bist u_bist (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .tck           (tck),
    .trst_n        (tck_rst_n),
    .scan_en       (scan_en),
    .tdr_sel       (tdr_sel),
    .tdr_capture   (tdr_capture),
    .tdr_shift     (tdr_shift),
    .tdr_update    (tdr_update),
    .tdr_tdi       (tdr_tdi),
    .tdr_tdo       (tdr_tdo),
    .datapath_idle (datapath_idle),
    .bist_hold     (bist_hold),
    .bist_release  (bist_release),
    .bist_cmd      (bist_cmd),
    .bist_select   (bist_select),
    .bist_fail     (bist_fail)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // the flow stitches the chains and replaces these ties
  assign scan_out     = '0;
  assign scan_tck_out = 1'b0;

endmodule
