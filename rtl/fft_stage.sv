// ----------------------------------------------------------------------
// fft_stage.sv: one radix-2 delay feedback butterfly stage
// ----------------------------------------------------------------------

module fft_stage #(
  parameter int CHANNELS   = 4,
  parameter int STAGE      = 1,
  parameter bit REAL_INPUT = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               halve,
  input  logic               bist_active,
  input  logic               in_valid,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  input  logic               frame_valid_in,
  input  logic [4:0]         frame_chirp_in,
  input  logic [31:0]        delay_read_data,
  output logic [31:0]        delay_write_data,
  output logic               out_valid,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag,
  output logic               frame_valid,
  output logic [4:0]         frame_chirp,
  output logic               saturation
);

  localparam int CHANNEL_BITS  = $clog2(CHANNELS);
  localparam int POSITION_BITS = 8 + CHANNEL_BITS;
  localparam int HALF_BIT      = CHANNEL_BITS + 8 - STAGE;
  localparam bit EVEN_STAGE    = (STAGE % 2) == 0;
  localparam int ROTATE_BIT    = EVEN_STAGE ? CHANNEL_BITS + 9 - STAGE : 0;

  // The stages ahead delay each channel by 256 - 2^(9 - STAGE) values, so the
  // first value after reset is index 2^(9 - STAGE) of the frame before.
  localparam logic [POSITION_BITS-1:0] RESET_POSITION = POSITION_BITS'((CHANNELS << (9 - STAGE)) % (256 * CHANNELS));

  logic [POSITION_BITS-1:0] position;
  logic                     second_half;
  logic                     rotate;
  logic signed [15:0]       delay_real;
  logic signed [15:0]       delay_imag;
  logic signed [15:0]       twist_real;
  logic signed [15:0]       twist_imag;
  logic signed [17:0]       rounding;
  logic signed [17:0]       sum_real;
  logic signed [17:0]       difference_real;
  logic signed [17:0]       plus_imag;
  logic signed [17:0]       minus_imag;
  logic signed [17:0]       sum_imag;
  logic signed [17:0]       difference_imag;
  logic [16:0]              sum_real_quantized;
  logic [16:0]              sum_imag_quantized;
  logic [16:0]              difference_real_quantized;
  logic [16:0]              difference_imag_quantized;
  logic                     clipped;

  // Halving rounds half up through the carry added to every sum, so only the
  // shift and the limit to 16 bits are left here. Bit 16 flags a clip.
  function automatic logic [16:0] quantize(input logic signed [17:0] value, input logic halve_value);
    logic signed [17:0] scaled;
    logic [16:0]        result;
    if (halve_value) begin
      scaled = value >>> 1;
    end else begin
      scaled = value;
    end
    if (scaled > 18'sd32767) begin
      result = {1'b1, 16'h7fff};
    end else if (scaled < -18'sd32768) begin
      result = {1'b1, 16'h8000};
    end else begin
      result = {1'b0, scaled[15:0]};
    end
    return result;
  endfunction

  // control from the position
  assign second_half = position[HALF_BIT];
  assign rotate      = EVEN_STAGE && position[ROTATE_BIT];

  // butterfly, t = -j * in in the rotated blocks
  assign delay_real = delay_read_data[15:0];
  assign delay_imag = REAL_INPUT ? 16'sd0 : delay_read_data[31:16];
  assign twist_real = rotate ? in_imag : in_real;
  assign twist_imag = rotate ? in_real : in_imag;

  assign rounding        = {17'd0, halve};
  assign sum_real        = 18'(delay_real) + 18'(twist_real) + rounding;
  assign difference_real = 18'(delay_real) - 18'(twist_real) + rounding;
  assign plus_imag       = 18'(delay_imag) + 18'(twist_imag) + rounding;
  assign minus_imag      = 18'(delay_imag) - 18'(twist_imag) + rounding;
  assign sum_imag        = rotate ? minus_imag : plus_imag;
  assign difference_imag = rotate ? plus_imag : minus_imag;

  assign sum_real_quantized        = quantize(sum_real, halve);
  assign sum_imag_quantized        = quantize(sum_imag, halve);
  assign difference_real_quantized = quantize(difference_real, halve);
  assign difference_imag_quantized = quantize(difference_imag, halve);

  assign clipped = sum_real_quantized[16] || sum_imag_quantized[16] || difference_real_quantized[16] || difference_imag_quantized[16];

  // first half stores the input, second half stores the difference
  always_comb begin
    if (second_half) begin
      delay_write_data = {difference_imag_quantized[15:0], difference_real_quantized[15:0]};
    end else begin
      delay_write_data = {in_imag, in_real};
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_real  <= '0;
      out_imag  <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid && second_half) begin
        out_real <= sum_real_quantized[15:0];
        out_imag <= sum_imag_quantized[15:0];
      end else if (in_valid) begin
        out_real <= delay_real;
        out_imag <= delay_imag;
      end
    end
  end

  // position and frame tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position    <= RESET_POSITION;
      frame_valid <= 1'b0;
      frame_chirp <= '0;
    end else begin
      if (in_valid) begin
        position <= position + 1'b1;
      end
      if (bist_active) begin
        frame_valid <= 1'b0;
      end else if (in_valid && position == '0) begin
        frame_valid <= frame_valid_in;
        frame_chirp <= frame_chirp_in;
      end
    end
  end

  // clips count only in valid frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation <= 1'b0;
    end else begin
      saturation <= in_valid && second_half && frame_valid && clipped;
    end
  end

endmodule
