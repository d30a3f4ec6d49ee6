// ----------------------------------------------------------------------
// cube_writer.sv: packs bin pairs into cube words
// ----------------------------------------------------------------------

module cube_writer #(
  parameter int CHANNELS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bin_valid,
  input  logic [1:0]  bin_channel,
  input  logic [6:0]  bin_number,
  input  logic [15:0] bin_real,
  input  logic [15:0] bin_imag,
  input  logic [4:0]  bin_chirp,
  output logic        announce_valid,
  output logic [2:0]  announce_bank,
  output logic [7:0]  write_select,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  output logic        write_pending,
  output logic        cube_wr_done,
  output logic [4:0]  cube_wr_chirp
);

  localparam int CHANNEL_BITS = (CHANNELS > 2) ? 2 : 1;
  localparam int BANK_LSB     = 6 + CHANNEL_BITS;

  logic        writer_clk;
  logic        writer_enable;
  logic [31:0] lower_bin [CHANNELS];
  logic [11:0] word_address;
  logic        word_last;
  logic        write_last;
  logic        write_at_pins;
  logic        last_at_pins;
  logic        last_landed;
  logic [4:0]  finishing_chirp;

  // word address {chirp, channel, b}
  assign word_address = {bin_chirp[5-CHANNEL_BITS:0], bin_channel[CHANNEL_BITS-1:0], bin_number[5:0]};
  assign word_last    = (bin_number == 7'd127) && (bin_channel == 2'(CHANNELS - 1));

  // announcement, two edges before the bank's write register
  assign announce_valid = bin_valid && bin_number[6];
  assign announce_bank  = word_address[BANK_LSB+2:BANK_LSB];

  // writer clock
  assign writer_enable = bin_valid || (write_select != 8'd0) || write_at_pins || last_landed || cube_wr_done;

  clock_gate u_writer_gate (
    .clk       (clk),
    .enable    (writer_enable),
    .scan_en   (scan_en),
    .gated_clk (writer_clk)
  );

  // lower bins wait for their upper partner
  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        lower_bin[channel] <= 32'd0;
      end
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (bin_valid && !bin_number[6] && (bin_channel == 2'(channel))) begin
          lower_bin[channel] <= {bin_imag, bin_real};
        end
      end
    end
  end

  // write stage
  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select  <= 8'd0;
      write_address <= 9'd0;
      write_data    <= 64'd0;
      write_last    <= 1'b0;
    end else begin
      write_select  <= '0;
      write_last    <= 1'b0;
      if (announce_valid) begin
        write_select[announce_bank] <= 1'b1;
        write_address               <= {word_address[11:BANK_LSB+3], word_address[BANK_LSB-1:0]};
        write_data                  <= {bin_imag, bin_real, lower_bin[bin_channel[CHANNEL_BITS-1:0]]};
        write_last                  <= word_last;
      end
    end
  end

  // landing and chirp completion
  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_at_pins   <= 1'b0;
      last_at_pins    <= 1'b0;
      last_landed     <= 1'b0;
      finishing_chirp <= 5'd0;
      cube_wr_done    <= 1'b0;
      cube_wr_chirp   <= 5'd0;
    end else begin
      write_at_pins <= write_select != 8'd0;
      last_at_pins  <= write_last;
      last_landed   <= last_at_pins;
      cube_wr_done  <= last_landed;
      if (announce_valid && word_last) begin
        finishing_chirp <= bin_chirp;
      end
      if (last_landed) begin
        cube_wr_chirp <= finishing_chirp;
      end
    end
  end

  assign write_pending = bin_valid || (write_select != 8'd0) || write_at_pins;

  // one write in two cycles keeps every read to a single wait
  property writes_apart;
    @(posedge clk) disable iff (!rst_n)
      announce_valid |=> !announce_valid;
  endproperty

  assert property (writes_apart) else $error("cube writes in consecutive cycles");

endmodule
