// ----------------------------------------------------------------------
// bin_selector.sv: keeps bins 0 to 127 of valid frames
// ----------------------------------------------------------------------

module bin_selector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fft_valid,
  input  logic [1:0]  fft_channel,
  input  logic [7:0]  fft_index,
  input  logic [15:0] fft_real,
  input  logic [15:0] fft_imag,
  input  logic        fft_frame_valid,
  input  logic [4:0]  fft_frame_chirp,
  output logic        bin_valid,
  output logic [1:0]  bin_channel,
  output logic [6:0]  bin_number,
  output logic [15:0] bin_real,
  output logic [15:0] bin_imag,
  output logic [4:0]  bin_chirp
);

  logic [6:0] index_bin;

  // index i carries bin bitrev8(i), and even indices hold bins 0 to 127
  always_comb begin
    index_bin[6] = fft_index[1];
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      index_bin[bit_index] = fft_index[7-bit_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid   <= 1'b0;
      bin_channel <= 2'd0;
      bin_number  <= 7'd0;
      bin_real    <= 16'd0;
      bin_imag    <= 16'd0;
      bin_chirp   <= 5'd0;
    end else begin
      bin_valid   <= fft_valid && fft_frame_valid && !fft_index[0];
      bin_channel <= fft_channel;
      bin_number  <= index_bin;
      bin_real    <= fft_real;
      bin_imag    <= fft_imag;
      bin_chirp   <= fft_frame_chirp;
    end
  end

endmodule
