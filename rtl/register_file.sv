// ----------------------------------------------------------------------
// register_file.sv: configuration and status registers
// ----------------------------------------------------------------------

module register_file #(
  parameter int CHANNELS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [3:0]  write_address,
  input  logic [11:0] write_data,
  input  logic [3:0]  read_address,
  output logic [31:0] read_data,
  output logic        run,
  output logic        dc_bypass,
  output logic        flush_request,
  output logic [11:0] skip,
  output logic [4:0]  frame_last,
  output logic [3:0]  dc_shift,
  output logic [7:0]  fft_scale,
  input  logic        fft_saturated,
  input  logic        pass_running,
  input  logic        pass_waiting,
  input  logic        flush_active,
  input  logic        bist_hold,
  input  logic [4:0]  chirp_index,
  input  logic        strobe_accepted,
  input  logic        strobe_refused
);

  // ------------------------------------------------------------------
  // Map
  // ------------------------------------------------------------------

  localparam int CUBE_CHIRPS = 64 / CHANNELS;
  localparam int FRAME_BITS  = $clog2(CUBE_CHIRPS);

  localparam logic [3:0] ADDRESS_ID        = 4'd0;
  localparam logic [3:0] ADDRESS_CONTROL   = 4'd1;
  localparam logic [3:0] ADDRESS_SKIP      = 4'd2;
  localparam logic [3:0] ADDRESS_FRAME     = 4'd3;
  localparam logic [3:0] ADDRESS_DC_SHIFT  = 4'd4;
  localparam logic [3:0] ADDRESS_FFT_SCALE = 4'd5;
  localparam logic [3:0] ADDRESS_STATUS    = 4'd6;
  localparam logic [3:0] ADDRESS_REFUSED   = 4'd7;
  localparam logic [3:0] ADDRESS_ACCEPTED  = 4'd8;
  localparam logic [3:0] ADDRESS_GEOMETRY  = 4'd9;

  localparam logic [31:0] IDENTITY = 32'h5258_4446;
  localparam logic [31:0] GEOMETRY = {12'd0, 4'(CHANNELS), 8'd128, 8'(CUBE_CHIRPS)};

  logic                  register_clk;
  logic                  clock_enable;
  logic                  write_control;
  logic                  write_skip;
  logic                  write_frame;
  logic                  write_dc_shift;
  logic                  write_fft_scale;
  logic                  write_status;
  logic                  write_refused;
  logic                  write_accepted;
  logic [FRAME_BITS-1:0] frame;
  logic                  saturated;
  logic [15:0]           refused_count;
  logic [15:0]           accepted_count;

  // ------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------

  // flush_request keeps the clock running for the edge that ends its pulse
  assign clock_enable = write_valid || fft_saturated || strobe_accepted || strobe_refused || flush_request;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  // ------------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------------

  assign write_control   = write_valid && write_address == ADDRESS_CONTROL;
  assign write_skip      = write_valid && write_address == ADDRESS_SKIP;
  assign write_frame     = write_valid && write_address == ADDRESS_FRAME;
  assign write_dc_shift  = write_valid && write_address == ADDRESS_DC_SHIFT;
  assign write_fft_scale = write_valid && write_address == ADDRESS_FFT_SCALE;
  assign write_status    = write_valid && write_address == ADDRESS_STATUS;
  assign write_refused   = write_valid && write_address == ADDRESS_REFUSED;
  assign write_accepted  = write_valid && write_address == ADDRESS_ACCEPTED;

  // configuration
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      run           <= 1'b0;
      dc_bypass     <= 1'b0;
      flush_request <= 1'b0;
      skip          <= 12'd0;
      frame         <= FRAME_BITS'(CUBE_CHIRPS - 1);
      dc_shift      <= 4'd10;
      fft_scale     <= 8'hFF;
    end else begin
      flush_request <= write_control && write_data[2];
      if (write_control) begin
        run       <= write_data[0];
        dc_bypass <= write_data[1];
      end
      if (write_skip) begin
        skip <= write_data[11:0];
      end
      if (write_frame) begin
        frame <= write_data[FRAME_BITS-1:0];
      end
      if (write_dc_shift) begin
        dc_shift <= write_data[3:0];
      end
      if (write_fft_scale) begin
        fft_scale <= write_data[7:0];
      end
    end
  end

  assign frame_last = 5'(frame);

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  // a saturation in the clearing cycle keeps the flag set
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (fft_saturated) begin
      saturated <= 1'b1;
    end else if (write_status && write_data[0]) begin
      saturated <= 1'b0;
    end
  end

  // a clearing write drops a strobe decided in the same cycle
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_count  <= 16'd0;
      accepted_count <= 16'd0;
    end else begin
      if (write_refused) begin
        refused_count <= 16'd0;
      end else if (strobe_refused && refused_count != 16'hFFFF) begin
        refused_count <= refused_count + 16'd1;
      end
      if (write_accepted) begin
        accepted_count <= 16'd0;
      end else if (strobe_accepted && accepted_count != 16'hFFFF) begin
        accepted_count <= accepted_count + 16'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------

  always_comb begin
    case (read_address)
      ADDRESS_ID:        read_data = IDENTITY;
      ADDRESS_CONTROL:   read_data = {30'd0, dc_bypass, run};
      ADDRESS_SKIP:      read_data = {20'd0, skip};
      ADDRESS_FRAME:     read_data = 32'(frame);
      ADDRESS_DC_SHIFT:  read_data = {28'd0, dc_shift};
      ADDRESS_FFT_SCALE: read_data = {24'd0, fft_scale};
      ADDRESS_STATUS:    read_data = {19'd0, chirp_index, 3'd0, bist_hold, flush_active, pass_waiting, pass_running, saturated};
      ADDRESS_REFUSED:   read_data = {16'd0, refused_count};
      ADDRESS_ACCEPTED:  read_data = {16'd0, accepted_count};
      ADDRESS_GEOMETRY:  read_data = GEOMETRY;
      default:           read_data = 32'd0;
    endcase
  end

endmodule
