// ----------------------------------------------------------------------
// dc_remover.sv: one-pole DC removal with programmable shift
// ----------------------------------------------------------------------

module dc_remover (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sample_valid,
  input  logic signed [13:0] cic_sample,
  input  logic [3:0]         shift,
  input  logic               bypass,
  output logic signed [15:0] dc_sample,
  output logic signed [15:0] dc_previous
);

  logic gated_clk;

  logic signed [31:0] estimate;

  logic signed [15:0] scaled;
  logic signed [15:0] estimate_high;
  logic signed [16:0] difference;
  logic signed [15:0] removed;
  logic signed [31:0] target_shifted;
  logic signed [31:0] estimate_shifted;
  logic [31:0]        low_mask;
  logic               low_zero;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (sample_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Output sample
  assign scaled = signed'({cic_sample, 2'b00});
  assign estimate_high = estimate[31:16];
  assign difference = 17'(scaled) - 17'(estimate_high);

  // Only the upper limit can be reached, because s and M >> 16 both lie
  // within -16384 .. 16384.
  assign removed = (difference[16:15] == 2'b01) ? 16'sd32767 : difference[15:0];

  // Estimate update
  // (S - M) >> k is taken as S >> k + ~(M >> k) + (M mod 2^k == 0), which is
  // exact because S = 65536 s is a multiple of 2^k. Both shifts then run in
  // parallel, and one three-input add closes the loop in a cycle.
  assign target_shifted = signed'({scaled, 16'h0000}) >>> shift;
  assign estimate_shifted = estimate >>> shift;
  assign low_mask = ~(32'hFFFF_FFFF << shift);
  assign low_zero = (32'(estimate) & low_mask) == 32'h0000_0000;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= '0;
      dc_sample <= '0;
      dc_previous <= '0;
    end else begin
      estimate <= estimate + target_shifted + ~estimate_shifted + 32'(low_zero);
      dc_sample <= bypass ? scaled : removed;
      dc_previous <= dc_sample;
    end
  end

endmodule
