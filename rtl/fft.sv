// ----------------------------------------------------------------------
// fft.sv: 256-point radix-2^2 SDF FFT, channels interleaved
// ----------------------------------------------------------------------

module fft #(
  parameter int CHANNELS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  win_valid,
  input  logic [1:0]            win_channel,
  input  logic signed [15:0]    win_sample,
  input  logic [7:0]            win_index,
  input  logic                  win_frame_valid,
  input  logic [4:0]            win_frame_chirp,
  input  logic [7:0]            scale,
  output logic                  fft_valid,
  output logic [1:0]            fft_channel,
  output logic [7:0]            fft_index,
  output logic signed [15:0]    fft_real,
  output logic signed [15:0]    fft_imag,
  output logic                  fft_frame_valid,
  output logic [4:0]            fft_frame_chirp,
  output logic                  saturated,
  output logic                  fft_idle,
  input  logic                  bist_active,
  input  rx_dfe_pkg::bist_cmd_t bist_cmd,
  input  logic [3:0]            bist_select,
  output logic [3:0]            bist_fail
);

  localparam int CHANNEL_BITS  = $clog2(CHANNELS);
  localparam int POSITION_BITS = 8 + CHANNEL_BITS;

  // the value before the first output, index 0 of the last channel
  localparam logic [POSITION_BITS-1:0] RESET_POSITION = POSITION_BITS'(CHANNELS - 1);

  logic                     gated_clk;
  logic                     gate_enable;
  logic                     in_flight;
  logic                     in_valid;
  logic signed [15:0]       in_sample;
  logic                     in_frame_valid;
  logic [4:0]               in_frame_chirp;
  logic [8:1]               halve;
  logic [POSITION_BITS-1:0] out_position;
  logic [POSITION_BITS-1:0] next_position;

  // stream into each stage and out of it
  logic [8:1]               into_valid;
  logic signed [15:0]       into_real   [1:8];
  logic signed [15:0]       into_imag   [1:8];
  logic [8:1]               stage_valid;
  logic signed [15:0]       stage_real  [1:8];
  logic signed [15:0]       stage_imag  [1:8];
  logic                     frame_valid [0:8];
  logic [4:0]               frame_chirp [0:8];
  logic [8:1]               stage_saturation;
  logic [3:0]               write_pending;
  logic [3:1]               twiddle_valid;
  logic [3:1]               twiddle_busy;
  logic [3:1]               twiddle_saturation;

  // clock gate
  assign in_flight   = in_valid || (|stage_valid) || (|twiddle_valid) || (|twiddle_busy) || (|write_pending);
  assign gate_enable = win_valid || in_flight || !fft_idle || saturated || bist_active;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // input register, tags taken at index 0 of channel 0
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      in_sample      <= '0;
      in_frame_valid <= 1'b0;
      in_frame_chirp <= '0;
    end else begin
      in_valid <= win_valid;
      if (win_valid) begin
        in_sample <= win_sample;
      end
      if (bist_active) begin
        in_frame_valid <= 1'b0;
      end else if (win_valid && win_index == '0 && win_channel == '0) begin
        in_frame_valid <= win_frame_valid;
        in_frame_chirp <= win_frame_chirp;
      end
    end
  end

  // The scale register sits far away in the register file, so its value is
  // taken here once more before it fans out to the stages.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      halve <= '1;
    end else begin
      halve <= scale;
    end
  end

  assign into_valid[1]  = in_valid;
  assign into_real[1]   = in_sample;
  assign into_imag[1]   = '0;
  assign frame_valid[0] = in_frame_valid;
  assign frame_chirp[0] = in_frame_chirp;

  // stages, delay lines and twiddles
  for (genvar stage = 1; stage <= 8; stage++) begin : gen_stage
    logic [31:0] delay_read_data;
    logic [31:0] delay_write_data;

    fft_stage #(
      .CHANNELS   (CHANNELS),
      .STAGE      (stage),
      .REAL_INPUT (stage == 1)
    ) u_stage (
      .clk              (gated_clk),
      .rst_n            (rst_n),
      .halve            (halve[stage]),
      .bist_active      (bist_active),
      .in_valid         (into_valid[stage]),
      .in_real          (into_real[stage]),
      .in_imag          (into_imag[stage]),
      .frame_valid_in   (frame_valid[stage-1]),
      .frame_chirp_in   (frame_chirp[stage-1]),
      .delay_read_data  (delay_read_data),
      .delay_write_data (delay_write_data),
      .out_valid        (stage_valid[stage]),
      .out_real         (stage_real[stage]),
      .out_imag         (stage_imag[stage]),
      .frame_valid      (frame_valid[stage]),
      .frame_chirp      (frame_chirp[stage]),
      .saturation       (stage_saturation[stage])
    );

    if (stage <= 4) begin : gen_memory
      fft_delay_memory #(
        .DELAY_BITS      (8 - stage + CHANNEL_BITS),
        .MACRO_ADDR_BITS (stage == 1 ? 9 : 8)
      ) u_delay (
        .clk           (clk),
        .gated_clk     (gated_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .advance       (into_valid[stage]),
        .write_data    (delay_write_data),
        .read_data     (delay_read_data),
        .write_pending (write_pending[stage-1]),
        .bist_cmd      (bist_cmd),
        .bist_select   (bist_select[stage-1]),
        .bist_fail     (bist_fail[stage-1])
      );
    end else begin : gen_register
      fft_delay_register #(
        .DEPTH (CHANNELS << (8 - stage))
      ) u_delay (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .advance    (into_valid[stage]),
        .write_data (delay_write_data),
        .read_data  (delay_read_data)
      );
    end

    // A twiddle value belongs to the next stage's frame tag except at index 0,
    // whose factor W[0] cannot clip.
    if (stage == 2 || stage == 4 || stage == 6) begin : gen_twiddle
      fft_twiddle #(
        .CHANNELS (CHANNELS),
        .STAGE    (stage)
      ) u_twiddle (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .in_valid    (stage_valid[stage]),
        .in_real     (stage_real[stage]),
        .in_imag     (stage_imag[stage]),
        .frame_valid (frame_valid[stage+1]),
        .out_valid   (twiddle_valid[stage/2]),
        .out_real    (into_real[stage+1]),
        .out_imag    (into_imag[stage+1]),
        .saturation  (twiddle_saturation[stage/2]),
        .busy        (twiddle_busy[stage/2])
      );

      assign into_valid[stage+1] = twiddle_valid[stage/2];
    end else if (stage < 8) begin : gen_direct
      assign into_valid[stage+1] = stage_valid[stage];
      assign into_real[stage+1]  = stage_real[stage];
      assign into_imag[stage+1]  = stage_imag[stage];
    end
  end

  // output position and frame tag, loaded with the last stage's output
  assign next_position = out_position + 1'b1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_position    <= RESET_POSITION;
      fft_frame_valid <= 1'b0;
      fft_frame_chirp <= '0;
    end else begin
      if (into_valid[8]) begin
        out_position <= next_position;
      end
      if (bist_active) begin
        fft_frame_valid <= 1'b0;
      end else if (into_valid[8] && next_position == '0) begin
        fft_frame_valid <= frame_valid[8];
        fft_frame_chirp <= frame_chirp[8];
      end
    end
  end

  assign fft_valid   = stage_valid[8];
  assign fft_real    = stage_real[8];
  assign fft_imag    = stage_imag[8];
  assign fft_index   = out_position[POSITION_BITS-1:CHANNEL_BITS];
  assign fft_channel = 2'(out_position[CHANNEL_BITS-1:0]);

  // saturation pulse and idle
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
      fft_idle  <= 1'b1;
    end else begin
      saturated <= (|stage_saturation) || (|twiddle_saturation);
      fft_idle  <= !(win_valid || in_flight);
    end
  end

  // The read-ahead of the delay lines and the shared twiddle multipliers
  // need a free cycle after every sample.
  property sample_spacing;
    @(posedge clk) disable iff (!rst_n)
      win_valid |=> !win_valid;
  endproperty

  assert property (sample_spacing) else $error("FFT samples in consecutive cycles");

endmodule
