// ----------------------------------------------------------------------
// sample_front_end.sv: decimation from modulator bits to sample slots
// ----------------------------------------------------------------------

module sample_front_end #(
  parameter int CHANNELS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [4*CHANNELS-1:0]   mod_bits,
  input  logic [3:0]              dc_shift,
  input  logic                    dc_bypass,
  output logic                    slot_valid,
  output logic [1:0]              slot_channel,
  output logic signed [15:0]      slot_sample
);

  localparam int CHANNEL_BITS = (CHANNELS > 2) ? 2 : 1;
  localparam int SLOT_DELAY   = 5;
  localparam int SLOT_LENGTH  = SLOT_DELAY * CHANNELS + 1;
  localparam int PAIR_LENGTH  = CHANNELS + 4;
  localparam int SLOT_START   = 62;

  localparam int FIRST_HALF_LENGTH = 2;
  localparam int FIRST_COEFFICIENTS [FIRST_HALF_LENGTH + 1] = '{543, -3613, 19454};
  localparam int SECOND_HALF_LENGTH = 7;
  localparam int SECOND_COEFFICIENTS [SECOND_HALF_LENGTH + 1] = '{-20, 95, -288, 697, -1475, 2939, -6140, 20576};

  logic [2:0] cycle_phase;
  logic [5:0] startup_count;
  logic [4*CHANNELS-1:0] mod_register;
  logic [3:0] shift_register;
  logic       bypass_register;

  logic signed [15:0] dc_sample [CHANNELS];
  logic signed [15:0] dc_previous [CHANNELS];

  logic [1:0]         first_channel;
  logic               first_valid;
  logic signed [15:0] first_even;
  logic signed [15:0] first_odd;
  logic signed [15:0] first_output;
  logic signed [15:0] pair_delay [PAIR_LENGTH];

  logic [2:0]         second_offset;
  logic [1:0]         second_channel;
  logic               second_valid;
  logic signed [15:0] second_even;
  logic signed [15:0] second_odd;
  logic signed [15:0] second_output;

  logic [2:0]         slot_offset;
  logic [1:0]         slot_channel_next;
  logic               slot_shift;
  logic               slot_clk;
  logic signed [15:0] slot_line [SLOT_LENGTH];

  // Phase and start-up
  // cycle_phase is the number of the coming edge modulo 8, and
  // startup_count that number up to 63, edge 0 being the first edge out of
  // reset. Every schedule below is a fixed edge pattern on this count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_phase <= '0;
      startup_count <= '0;
    end else begin
      cycle_phase <= cycle_phase + 3'd1;
      if (startup_count != 6'd63) begin
        startup_count <= startup_count + 6'd1;
      end
    end
  end

  // Pin and setting registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_register <= '0;
      shift_register <= '0;
      bypass_register <= 1'b0;
    end else begin
      mod_register <= mod_bits;
      shift_register <= dc_shift;
      bypass_register <= dc_bypass;
    end
  end

  // Channels
  // Channel c runs c cycles behind the pin register, so that the pairs of
  // the channels complete on consecutive edges. Its DC remover takes y[m]
  // at edge 2m + 5 + c, with dc_shift and dc_bypass as sampled at edge
  // 2m + 4 + c, and holds d[m] and d[m - 1] until edge 2m + 7 + c.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel

    logic [3:0]         channel_bits;
    logic signed [13:0] cic_sample;
    logic               dc_valid;

    if (channel == 0) begin : g_direct
      assign channel_bits = mod_register[3:0];
    end else begin : g_skew
      logic [3:0] skew [channel];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int stage = 0; stage < channel; stage++) begin
            skew[stage] <= '0;
          end
        end else begin
          skew[0] <= mod_register[4*channel +: 4];
          for (int stage = 1; stage < channel; stage++) begin
            skew[stage] <= skew[stage - 1];
          end
        end
      end

      assign channel_bits = skew[channel - 1];
    end

    cic_decimator u_cic_decimator (
      .clk        (clk),
      .rst_n      (rst_n),
      .bits       (channel_bits),
      .cic_sample (cic_sample)
    );

    assign dc_valid = (cycle_phase[0] != 1'(channel % 2)) && (startup_count >= 6'(5 + channel));

    dc_remover u_dc_remover (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .sample_valid   (dc_valid),
      .cic_sample     (cic_sample),
      .shift          (shift_register),
      .bypass         (bypass_register),
      .dc_sample      (dc_sample[channel]),
      .dc_previous    (dc_previous[channel])
    );

  end

  // Halfband 1 input
  // Pair p of channel c is taken at edge 4p + 9 + c, and e[p] leaves the
  // halfband at edge 4p + 12 + c.
  assign first_channel = 2'(cycle_phase - 3'd1);
  assign first_valid = {1'b0, first_channel} < 3'(CHANNELS);
  assign first_even = dc_previous[first_channel[CHANNEL_BITS-1:0]];
  assign first_odd = dc_sample[first_channel[CHANNEL_BITS-1:0]];

  halfband_decimator #(
    .CHANNELS     (CHANNELS),
    .HALF_LENGTH  (FIRST_HALF_LENGTH),
    .COEFFICIENTS (FIRST_COEFFICIENTS),
    .GROUP_SIZE   (2)
  ) u_first_halfband (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (first_valid),
    .in_even    (first_even),
    .in_odd     (first_odd),
    .out_sample (first_output)
  );

  // Pair delay
  // Halfband 2 takes channel c every 8 cycles at edge 8j + 18 + 2c, when
  // e[2j + 1] has moved to pair_delay[c] and e[2j] to pair_delay[4 + c].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < PAIR_LENGTH; index++) begin
        pair_delay[index] <= '0;
      end
    end else begin
      pair_delay[0] <= first_output;
      for (int index = 1; index < PAIR_LENGTH; index++) begin
        pair_delay[index] <= pair_delay[index - 1];
      end
    end
  end

  // Halfband 2 input
  assign second_offset = cycle_phase - 3'd2;
  assign second_channel = second_offset[2:1];
  assign second_valid = !second_offset[0] && ({1'b0, second_channel} < 3'(CHANNELS));
  assign second_odd = pair_delay[3'(second_channel[CHANNEL_BITS-1:0])];
  assign second_even = pair_delay[3'(4 + second_channel[CHANNEL_BITS-1:0])];

  halfband_decimator #(
    .CHANNELS     (CHANNELS),
    .HALF_LENGTH  (SECOND_HALF_LENGTH),
    .COEFFICIENTS (SECOND_COEFFICIENTS),
    .GROUP_SIZE   (2)
  ) u_second_halfband (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (second_valid),
    .in_even    (second_even),
    .in_odd     (second_odd),
    .out_sample (second_output)
  );

  // Slot line
  // f[j] of channel c leaves halfband 2 at edge 8j + 21 + 2c, enters the
  // line at edge 8j + 22 + 2c and reaches its end five slots later, at edge
  // 8j + 62 + 2c, so that the chirp gate takes it at edge 8j + 63 + 2c.
  assign slot_offset = cycle_phase - 3'd6;
  assign slot_channel_next = slot_offset[2:1];
  assign slot_shift = !slot_offset[0] && ({1'b0, slot_channel_next} < 3'(CHANNELS));

  clock_gate u_slot_clock_gate (
    .clk       (clk),
    .enable    (slot_shift),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < SLOT_LENGTH; index++) begin
        slot_line[index] <= '0;
      end
    end else begin
      slot_line[0] <= second_output;
      for (int index = 1; index < SLOT_LENGTH; index++) begin
        slot_line[index] <= slot_line[index - 1];
      end
    end
  end

  assign slot_sample = slot_line[SLOT_LENGTH - 1];

  // Slot stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_channel <= '0;
    end else begin
      slot_valid <= slot_shift && (startup_count >= 6'(SLOT_START));
      slot_channel <= slot_channel_next;
    end
  end

endmodule
