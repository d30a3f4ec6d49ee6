// ----------------------------------------------------------------------
// window_multiplier.sv: window coefficient SRAM and sample multiply
// ----------------------------------------------------------------------

module window_multiplier (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  stream_enable,
  input  logic                  coefficient_read,
  input  logic [7:0]            coefficient_address,
  input  logic                  gate_valid,
  input  logic [1:0]            gate_channel,
  input  logic [15:0]           gate_sample,
  input  logic [7:0]            gate_index,
  input  logic                  gate_frame_valid,
  input  logic [4:0]            gate_frame_chirp,
  output logic                  win_valid,
  output logic [1:0]            win_channel,
  output logic [15:0]           win_sample,
  output logic [7:0]            win_index,
  output logic                  win_frame_valid,
  output logic [4:0]            win_frame_chirp,
  input  logic                  window_request_valid,
  output logic                  window_request_ready,
  input  logic                  window_request_write,
  input  logic [7:0]            window_request_address,
  input  logic [15:0]           window_request_data,
  output logic                  window_read_valid,
  output logic [15:0]           window_read_data,
  input  rx_dfe_pkg::bist_cmd_t bist_cmd,
  input  logic                  bist_select,
  output logic                  bist_fail
);

  // The coefficient of a slot arrives three edges after the gate
  // presents the slot's first channel, so every sample waits three
  // stages and the coefficient is held for the later channels.
  localparam int SAMPLE_DELAY = 3;

  typedef struct packed {
    logic        valid;
    logic [1:0]  channel;
    logic [15:0] sample;
    logic [7:0]  index;
    logic        frame_valid;
    logic [4:0]  frame_chirp;
  } beat_t;

  logic               stream_clk;
  logic               request_taken;
  logic               sram_mem_en;
  logic               sram_write_en;
  logic               sram_read_en;
  logic [7:0]         sram_address;
  logic [15:0]        sram_read_data;
  logic               request_read_issued;
  logic               coefficient_issued;
  logic               coefficient_arrived;
  logic [15:0]        coefficient;
  beat_t              gate_beat;
  beat_t              delay [SAMPLE_DELAY];
  logic               product_valid;
  logic [1:0]         product_channel;
  logic [7:0]         product_index;
  logic               product_frame_valid;
  logic [4:0]         product_frame_chirp;
  logic signed [24:0] product_low;
  logic signed [24:0] product_high;
  logic signed [32:0] product_sum;

  // SRAM port, gate read first, no access during BIST
  assign window_request_ready = !coefficient_read && !bist_cmd.active;
  assign request_taken        = window_request_valid && window_request_ready;
  assign sram_mem_en          = coefficient_read || request_taken;
  assign sram_write_en        = request_taken && window_request_write;
  assign sram_read_en         = coefficient_read || (request_taken && !window_request_write);
  assign sram_address         = coefficient_read ? coefficient_address : window_request_address;

  sram_single_port #(
    .ADDR_BITS (8),
    .DATA_BITS (16)
  ) u_window_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .mem_en      (sram_mem_en),
    .write_en    (sram_write_en),
    .read_en     (sram_read_en),
    .address     (sram_address),
    .write_data  (window_request_data),
    .read_data   (sram_read_data),
    .bist_cmd    (bist_cmd),
    .bist_select (bist_select),
    .bist_fail   (bist_fail)
  );

  // configuration read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_read_issued <= 1'b0;
      window_read_valid   <= 1'b0;
    end else begin
      request_read_issued <= request_taken && !window_request_write;
      window_read_valid   <= request_read_issued;
    end
  end

  assign window_read_data = sram_read_data;

  // stream clock, shared enable with the gate
  clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (stream_enable),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  // coefficient hold
  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_issued  <= 1'b0;
      coefficient_arrived <= 1'b0;
      coefficient         <= 16'd0;
    end else begin
      coefficient_issued  <= coefficient_read;
      coefficient_arrived <= coefficient_issued;
      if (coefficient_arrived) begin
        coefficient <= sram_read_data;
      end
    end
  end

  // sample delay
  assign gate_beat.valid       = gate_valid;
  assign gate_beat.channel     = gate_channel;
  assign gate_beat.sample      = gate_sample;
  assign gate_beat.index       = gate_index;
  assign gate_beat.frame_valid = gate_frame_valid;
  assign gate_beat.frame_chirp = gate_frame_chirp;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SAMPLE_DELAY; stage++) begin
        delay[stage] <= '0;
      end
    end else begin
      delay[0] <= gate_beat;
      for (int stage = 1; stage < SAMPLE_DELAY; stage++) begin
        delay[stage] <= delay[stage-1];
      end
    end
  end

  // partial products
  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid       <= 1'b0;
      product_channel     <= 2'd0;
      product_index       <= 8'd0;
      product_frame_valid <= 1'b0;
      product_frame_chirp <= 5'd0;
      product_low         <= '0;
      product_high        <= '0;
    end else begin
      product_valid       <= delay[SAMPLE_DELAY-1].valid;
      product_channel     <= delay[SAMPLE_DELAY-1].channel;
      product_index       <= delay[SAMPLE_DELAY-1].index;
      product_frame_valid <= delay[SAMPLE_DELAY-1].frame_valid;
      product_frame_chirp <= delay[SAMPLE_DELAY-1].frame_chirp;
      product_low         <= $signed(delay[SAMPLE_DELAY-1].sample) * $signed({1'b0, coefficient[7:0]});
      product_high        <= $signed(delay[SAMPLE_DELAY-1].sample) * $signed({1'b0, coefficient[15:8]});
    end
  end

  // sum and round
  assign product_sum = {product_high, 8'd0} + {{8{product_low[24]}}, product_low} + 33'sd32768;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid       <= 1'b0;
      win_channel     <= 2'd0;
      win_sample      <= 16'd0;
      win_index       <= 8'd0;
      win_frame_valid <= 1'b0;
      win_frame_chirp <= 5'd0;
    end else begin
      win_valid       <= product_valid;
      win_channel     <= product_channel;
      win_sample      <= product_sum[31:16];
      win_index       <= product_index;
      win_frame_valid <= product_frame_valid;
      win_frame_chirp <= product_frame_chirp;
    end
  end

  // no functional access during BIST
  property gate_read_outside_bist;
    @(posedge clk) disable iff (!rst_n)
      !(coefficient_read && bist_cmd.active);
  endproperty

  assert property (gate_read_outside_bist) else $error("gate read the window during BIST");

endmodule
