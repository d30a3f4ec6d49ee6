// ----------------------------------------------------------------------
// fft_delay_register.sv: FFT delay line in a shift register
// ----------------------------------------------------------------------

module fft_delay_register #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        shift_clk;
  logic [31:0] words [DEPTH];

  // The line moves only on samples, so its own gate replaces an enable on
  // every flop.
  clock_gate u_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int word = 0; word < DEPTH; word++) begin
        words[word] <= '0;
      end
    end else begin
      words[0] <= write_data;
      for (int word = 1; word < DEPTH; word++) begin
        words[word] <= words[word-1];
      end
    end
  end

  assign read_data = words[DEPTH-1];

endmodule
