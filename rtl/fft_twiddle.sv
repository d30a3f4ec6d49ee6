// ----------------------------------------------------------------------
// fft_twiddle.sv: twiddle multiplication after an even FFT stage
// ----------------------------------------------------------------------

module fft_twiddle #(
  parameter int CHANNELS = 4,
  parameter int STAGE    = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  input  logic               frame_valid,
  output logic               out_valid,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag,
  output logic               saturation,
  output logic               busy
);

  localparam int CHANNEL_BITS  = $clog2(CHANNELS);
  localparam int POSITION_BITS = 8 + CHANNEL_BITS;
  localparam int BLOCK_BITS    = 10 - STAGE;
  localparam int STEP_BITS     = STAGE - 2;

  // the first value after reset has index 2^(8 - STAGE), whose factor is W[0]
  localparam logic [POSITION_BITS-1:0] RESET_POSITION = POSITION_BITS'((CHANNELS << (8 - STAGE)) % (256 * CHANNELS));
  localparam logic signed [15:0]       ONE            = 16'sd16384;

  logic [POSITION_BITS-1:0] position;
  logic [7:0]               index;
  logic [1:0]               quarter;
  logic [BLOCK_BITS-3:0]    offset;
  logic [7:0]               step;
  logic [7:0]               exponent;
  logic signed [15:0]       rom_real;
  logic signed [15:0]       rom_imag;
  logic signed [15:0]       factor_real;
  logic signed [15:0]       factor_imag;
  logic                     phase_real;
  logic                     phase_imag;
  logic signed [15:0]       multiplier_a;
  logic signed [15:0]       multiplier_b;
  logic signed [31:0]       product_a;
  logic signed [31:0]       product_b;
  logic signed [32:0]       addend;
  logic signed [32:0]       total;
  logic [16:0]              quantized;

  // shift and limit to 16 bits, bit 16 flags a clip
  function automatic logic [16:0] quantize(input logic signed [32:0] value);
    logic signed [32:0] scaled;
    logic [16:0]        result;
    scaled = value >>> 14;
    if (scaled > 33'sd32767) begin
      result = {1'b1, 16'h7fff};
    end else if (scaled < -33'sd32768) begin
      result = {1'b1, 16'h8000};
    end else begin
      result = {1'b0, scaled[15:0]};
    end
    return result;
  endfunction

  // exponent e = (256 / N) * n * (k1 + 2 * k2) of the next value
  assign index    = position[POSITION_BITS-1:CHANNEL_BITS];
  assign quarter  = {index[BLOCK_BITS-2], index[BLOCK_BITS-1]};
  assign offset   = index[BLOCK_BITS-3:0];
  assign step     = 8'(offset) * 8'(quarter);
  assign exponent = step << STEP_BITS;

  fft_twiddle_rom u_rom (
    .exponent    (exponent),
    .factor_real (rom_real),
    .factor_imag (rom_imag)
  );

  // The input holds for two cycles, so two multipliers give re * Wr and
  // im * Wi in the first and re * Wi and im * Wr in the second.
  assign multiplier_a = phase_real ? factor_imag : factor_real;
  assign multiplier_b = phase_real ? factor_real : factor_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_a <= '0;
      product_b <= '0;
    end else begin
      product_a <= in_real * multiplier_a;
      product_b <= in_imag * multiplier_b;
    end
  end

  // one adder for re * Wr - im * Wi, then re * Wi + im * Wr, each rounded
  assign addend    = phase_real ? -33'(product_b) : 33'(product_b);
  assign total     = 33'(product_a) + addend + 33'sd8192;
  assign quantized = quantize(total);

  // phases, output and the factor for the next value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_real  <= 1'b0;
      phase_imag  <= 1'b0;
      out_valid   <= 1'b0;
      out_real    <= '0;
      out_imag    <= '0;
      position    <= RESET_POSITION;
      factor_real <= ONE;
      factor_imag <= '0;
      saturation  <= 1'b0;
    end else begin
      phase_real <= in_valid;
      phase_imag <= phase_real;
      out_valid  <= phase_imag;
      if (in_valid) begin
        position <= position + 1'b1;
      end
      if (phase_real) begin
        out_real    <= quantized[15:0];
        factor_real <= rom_real;
        factor_imag <= rom_imag;
      end
      if (phase_imag) begin
        out_imag <= quantized[15:0];
      end
      saturation <= frame_valid && (phase_real || phase_imag) && quantized[16];
    end
  end

  assign busy = phase_real || phase_imag;

endmodule
