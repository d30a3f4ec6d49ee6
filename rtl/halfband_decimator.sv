// ----------------------------------------------------------------------
// halfband_decimator.sv: shared halfband decimator by 2
// ----------------------------------------------------------------------

module halfband_decimator #(
  parameter int CHANNELS     = 4,
  parameter int HALF_LENGTH  = 2,
  parameter int COEFFICIENTS [HALF_LENGTH + 1] = '{543, -3613, 19454},
  parameter int GROUP_SIZE   = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [15:0] in_even,
  input  logic signed [15:0] in_odd,
  output logic signed [15:0] out_sample
);

  localparam int ODD_LENGTH  = (2 * HALF_LENGTH + 1) * CHANNELS + 1;
  localparam int EVEN_LENGTH = HALF_LENGTH * CHANNELS + 1;
  localparam int PAIRS       = HALF_LENGTH + 1;
  localparam int GROUPS      = (PAIRS + GROUP_SIZE - 1) / GROUP_SIZE;

  logic line_clk;

  logic signed [15:0] odd_line [ODD_LENGTH];
  logic signed [15:0] even_line [EVEN_LENGTH];
  logic signed [16:0] pair_sum [PAIRS];
  logic signed [15:0] centre;
  logic signed [32:0] group_sum [GROUPS];
  logic signed [15:0] centre_aligned;

  logic signed [32:0] group_next [GROUPS];
  logic signed [32:0] total;
  logic signed [16:0] rounded;
  logic signed [15:0] saturated;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  // Delay lines
  // An input is one channel's pair x[2p], x[2p + 1], the channels in turn,
  // so a tap of either line lies a multiple of CHANNELS back. The outer
  // taps all fall on odd samples, and the centre tap (32768) on the even
  // sample HALF_LENGTH pairs back.
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < ODD_LENGTH; index++) begin
        odd_line[index] <= '0;
      end
      for (int index = 0; index < EVEN_LENGTH; index++) begin
        even_line[index] <= '0;
      end
    end else begin
      odd_line[0] <= in_odd;
      for (int index = 1; index < ODD_LENGTH; index++) begin
        odd_line[index] <= odd_line[index - 1];
      end
      even_line[0] <= in_even;
      for (int index = 1; index < EVEN_LENGTH; index++) begin
        even_line[index] <= even_line[index - 1];
      end
    end
  end

  // Symmetric pre-add
  // The arithmetic registers run on clk, because with the channels in turn
  // some stage holds a sample in nearly every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < PAIRS; index++) begin
        pair_sum[index] <= '0;
      end
      centre <= '0;
    end else begin
      for (int index = 0; index < PAIRS; index++) begin
        pair_sum[index] <= 17'(odd_line[index * CHANNELS]) + 17'(odd_line[(2 * HALF_LENGTH + 1 - index) * CHANNELS]);
      end
      centre <= even_line[HALF_LENGTH * CHANNELS];
    end
  end

  // Products in groups
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_next[group] = '0;
      for (int index = group * GROUP_SIZE; index < (group + 1) * GROUP_SIZE && index < PAIRS; index++) begin
        group_next[group] = group_next[group] + 33'(pair_sum[index]) * 33'(COEFFICIENTS[index]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_sum[group] <= '0;
      end
      centre_aligned <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_sum[group] <= group_next[group];
      end
      centre_aligned <= centre;
    end
  end

  // Sum, round and saturate
  // The centre tap and the rounding constant (32768 each) join the groups
  // here, so the output register is loaded three edges after the input.
  always_comb begin
    total = (33'(centre_aligned) <<< 15) + 33'sd32768;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + group_sum[group];
    end
  end

  assign rounded = total[32:16];

  always_comb begin
    if (rounded > 17'sd32767) begin
      saturated = 16'sd32767;
    end else if (rounded < -17'sd32768) begin
      saturated = -16'sd32768;
    end else begin
      saturated = rounded[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sample <= '0;
    end else begin
      out_sample <= saturated;
    end
  end

endmodule
