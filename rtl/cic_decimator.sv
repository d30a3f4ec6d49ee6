// ----------------------------------------------------------------------
// cic_decimator.sv: order-4 CIC, decimation by 8, polyphase
// ----------------------------------------------------------------------

module cic_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         bits,
  output logic signed [13:0] cic_sample
);

  // The filter (1 + z^-1 + ... + z^-7)^4 is built as three cascaded
  // (1 + z^-1)^4 sections, each decimating by 2, on bits of 0 and 1. The
  // reset value 0 of every register matches the bits of 0 before edge 0.

  logic [2:0] previous_bits;
  logic [4:0] first_odd;
  logic [4:0] first_even;
  logic [4:0] first_odd_previous;
  logic [4:0] first_even_previous;
  logic [4:0] first_odd_oldest;
  logic [8:0] second_history [5];

  logic [4:0]  first_odd_next;
  logic [4:0]  first_even_next;
  logic [8:0]  second_next;
  logic [12:0] third_sum;
  logic signed [14:0] third_doubled;

  // First section, two outputs a cycle
  assign first_odd_next = 5'(bits[3]) + 5'(4 * bits[2]) + 5'(6 * bits[1]) + 5'(4 * bits[0]) + 5'(previous_bits[2]);
  assign first_even_next = 5'(bits[1]) + 5'(4 * bits[0]) + 5'(6 * previous_bits[2]) + 5'(4 * previous_bits[1]) + 5'(previous_bits[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_bits <= '0;
      first_odd <= '0;
      first_even <= '0;
      first_odd_previous <= '0;
      first_even_previous <= '0;
      first_odd_oldest <= '0;
    end else begin
      previous_bits <= bits[3:1];
      first_odd <= first_odd_next;
      first_even <= first_even_next;
      first_odd_previous <= first_odd;
      first_even_previous <= first_even;
      first_odd_oldest <= first_odd_previous;
    end
  end

  // Second section, one output a cycle
  assign second_next = 9'(first_odd) + 9'(4 * first_even) + 9'(6 * first_odd_previous) + 9'(4 * first_even_previous) + 9'(first_odd_oldest);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 5; index++) begin
        second_history[index] <= '0;
      end
    end else begin
      second_history[0] <= second_next;
      for (int index = 1; index < 5; index++) begin
        second_history[index] <= second_history[index - 1];
      end
    end
  end

  // Third section, valid on alternate cycles
  assign third_sum = 13'(second_history[0]) + 13'(4 * second_history[1]) + 13'(6 * second_history[2]) + 13'(4 * second_history[3]) + 13'(second_history[4]);

  assign third_doubled = signed'({1'b0, third_sum, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cic_sample <= '0;
    end else begin
      cic_sample <= 14'(third_doubled - 15'sd4096);
    end
  end

endmodule
