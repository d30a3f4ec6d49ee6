// ----------------------------------------------------------------------
// config_interface.sv: packet link, register file, response stream
// ----------------------------------------------------------------------

module config_interface #(
  parameter int CHANNELS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [31:0] cfg_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,
  output logic        window_request_valid,
  input  logic        window_request_ready,
  output logic        window_request_write,
  output logic [7:0]  window_request_address,
  output logic [15:0] window_request_data,
  input  logic        window_read_valid,
  input  logic [15:0] window_read_data,
  input  logic        bist_hold,
  output logic        run,
  output logic        dc_bypass,
  output logic        flush_request,
  output logic [11:0] skip,
  output logic [4:0]  frame_last,
  output logic [3:0]  dc_shift,
  output logic [7:0]  fft_scale,
  input  logic        fft_saturated,
  input  logic        pass_running,
  input  logic        pass_waiting,
  input  logic        flush_active,
  input  logic [4:0]  chirp_index,
  input  logic        strobe_accepted,
  input  logic        strobe_refused
);

  logic        register_write_valid;
  logic [3:0]  register_write_address;
  logic [11:0] register_write_data;
  logic [3:0]  register_read_address;
  logic [31:0] register_read_data;
  logic        response_push;
  logic [31:0] response_word;
  logic [2:0]  response_space;
  logic [2:0]  response_space_next;

  packet_link u_link (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .cfg_valid              (cfg_valid),
    .cfg_ready              (cfg_ready),
    .cfg_data               (cfg_data),
    .bist_hold              (bist_hold),
    .register_write_valid   (register_write_valid),
    .register_write_address (register_write_address),
    .register_write_data    (register_write_data),
    .register_read_address  (register_read_address),
    .register_read_data     (register_read_data),
    .response_push          (response_push),
    .response_word          (response_word),
    .response_space         (response_space),
    .response_space_next    (response_space_next),
    .window_request_valid   (window_request_valid),
    .window_request_ready   (window_request_ready),
    .window_request_write   (window_request_write),
    .window_request_address (window_request_address),
    .window_request_data    (window_request_data),
    .window_read_valid      (window_read_valid),
    .window_read_data       (window_read_data)
  );

  register_file #(
    .CHANNELS (CHANNELS)
  ) u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (register_write_valid),
    .write_address   (register_write_address),
    .write_data      (register_write_data),
    .read_address    (register_read_address),
    .read_data       (register_read_data),
    .run             (run),
    .dc_bypass       (dc_bypass),
    .flush_request   (flush_request),
    .skip            (skip),
    .frame_last      (frame_last),
    .dc_shift        (dc_shift),
    .fft_scale       (fft_scale),
    .fft_saturated   (fft_saturated),
    .pass_running    (pass_running),
    .pass_waiting    (pass_waiting),
    .flush_active    (flush_active),
    .bist_hold       (bist_hold),
    .chirp_index     (chirp_index),
    .strobe_accepted (strobe_accepted),
    .strobe_refused  (strobe_refused)
  );

  response_stream u_responses (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (response_push),
    .push_data  (response_word),
    .space      (response_space),
    .space_next (response_space_next),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data)
  );

endmodule
