// ----------------------------------------------------------------------
// radar_cube.sv: bin selection, cube banks and read port
// ----------------------------------------------------------------------

module radar_cube #(
  parameter int CHANNELS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  fft_valid,
  input  logic [1:0]            fft_channel,
  input  logic [7:0]            fft_index,
  input  logic [15:0]           fft_real,
  input  logic [15:0]           fft_imag,
  input  logic                  fft_frame_valid,
  input  logic [4:0]            fft_frame_chirp,
  input  logic                  cube_req_valid,
  output logic                  cube_req_ready,
  input  logic [11:0]           cube_req_addr,
  output logic                  cube_rd_valid,
  input  logic                  cube_rd_ready,
  output logic [63:0]           cube_rd_data,
  output logic                  cube_wr_done,
  output logic [4:0]            cube_wr_chirp,
  input  logic                  bist_hold,
  output logic                  cube_idle,
  input  rx_dfe_pkg::bist_cmd_t bist_cmd,
  input  logic [7:0]            bist_select,
  output logic [7:0]            bist_fail
);

  logic              bin_valid;
  logic [1:0]        bin_channel;
  logic [6:0]        bin_number;
  logic [15:0]       bin_real;
  logic [15:0]       bin_imag;
  logic [4:0]        bin_chirp;
  logic              announce_valid;
  logic [2:0]        announce_bank;
  logic [7:0]        write_select;
  logic [8:0]        write_address;
  logic [63:0]       write_data;
  logic              writer_pending;
  logic              write_pending;
  logic [7:0]        request_select;
  logic [8:0]        request_address;
  logic [7:0][63:0]  bank_read_data;
  logic              reader_enable;
  logic [3:0]        pair_write_enable;
  logic [3:0]        pair_read_clk;
  logic [3:0]        pair_write_clk;

  bin_selector u_bin_selector (
    .clk             (clk),
    .rst_n           (rst_n),
    .fft_valid       (fft_valid),
    .fft_channel     (fft_channel),
    .fft_index       (fft_index),
    .fft_real        (fft_real),
    .fft_imag        (fft_imag),
    .fft_frame_valid (fft_frame_valid),
    .fft_frame_chirp (fft_frame_chirp),
    .bin_valid       (bin_valid),
    .bin_channel     (bin_channel),
    .bin_number      (bin_number),
    .bin_real        (bin_real),
    .bin_imag        (bin_imag),
    .bin_chirp       (bin_chirp)
  );

  cube_writer #(
    .CHANNELS (CHANNELS)
  ) u_cube_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bin_valid      (bin_valid),
    .bin_channel    (bin_channel),
    .bin_number     (bin_number),
    .bin_real       (bin_real),
    .bin_imag       (bin_imag),
    .bin_chirp      (bin_chirp),
    .announce_valid (announce_valid),
    .announce_bank  (announce_bank),
    .write_select   (write_select),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_pending  (writer_pending),
    .cube_wr_done   (cube_wr_done),
    .cube_wr_chirp  (cube_wr_chirp)
  );

  assign write_pending = fft_valid || writer_pending;

  // bank pairs, one rib each
  for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
    assign pair_write_enable[pair] = write_select[2*pair] || write_select[2*pair+1];

    clock_gate u_read_gate (
      .clk       (clk),
      .enable    (reader_enable),
      .scan_en   (scan_en),
      .gated_clk (pair_read_clk[pair])
    );

    clock_gate u_write_gate (
      .clk       (clk),
      .enable    (pair_write_enable[pair]),
      .scan_en   (scan_en),
      .gated_clk (pair_write_clk[pair])
    );

    for (genvar side = 0; side < 2; side++) begin : gen_bank
      cube_bank u_cube_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .read_clk      (pair_read_clk[pair]),
        .write_clk     (pair_write_clk[pair]),
        .write_valid   (write_select[2*pair+side]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_valid    (request_select[2*pair+side]),
        .read_address  (request_address),
        .read_data     (bank_read_data[2*pair+side]),
        .bist_cmd      (bist_cmd),
        .bist_select   (bist_select[2*pair+side]),
        .bist_fail     (bist_fail[2*pair+side])
      );
    end
  end

  cube_reader #(
    .CHANNELS (CHANNELS)
  ) u_cube_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cube_req_valid  (cube_req_valid),
    .cube_req_ready  (cube_req_ready),
    .cube_req_addr   (cube_req_addr),
    .cube_rd_valid   (cube_rd_valid),
    .cube_rd_ready   (cube_rd_ready),
    .cube_rd_data    (cube_rd_data),
    .bist_hold       (bist_hold),
    .announce_valid  (announce_valid),
    .announce_bank   (announce_bank),
    .write_pending   (write_pending),
    .request_select  (request_select),
    .request_address (request_address),
    .bank_read_data  (bank_read_data),
    .reader_enable   (reader_enable),
    .cube_idle       (cube_idle)
  );

endmodule
