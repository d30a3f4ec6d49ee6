// ----------------------------------------------------------------------
// fft_delay_memory.sv: FFT delay line in a two-port SRAM
// ----------------------------------------------------------------------

module fft_delay_memory #(
  parameter int DELAY_BITS      = 9,
  parameter int MACRO_ADDR_BITS = 9
) (
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic [31:0]           write_data,
  output logic [31:0]           read_data,
  output logic                  write_pending,
  input  rx_dfe_pkg::bist_cmd_t bist_cmd,
  input  logic                  bist_select,
  output logic                  bist_fail
);

  logic [DELAY_BITS-1:0] read_address;
  logic [DELAY_BITS-1:0] write_address;
  logic [31:0]           write_word;

  // The word for the next sample is read when this sample advances the line,
  // so it waits in the read register whatever the gap to that sample. The
  // write of this sample follows a cycle later, one address behind the read.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address  <= DELAY_BITS'(1);
      write_address <= '1;
      write_word    <= '0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= advance;
      if (advance) begin
        read_address  <= read_address + 1'b1;
        write_address <= write_address + 1'b1;
        write_word    <= write_data;
      end
    end
  end

  // write on port A, read on port B
  sram_two_port #(
    .ADDR_BITS (MACRO_ADDR_BITS),
    .DATA_BITS (32)
  ) u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .a_mem_en     (write_pending),
    .a_write_en   (1'b1),
    .a_read_en    (1'b0),
    .a_address    (MACRO_ADDR_BITS'(write_address)),
    .a_write_data (write_word),
    .a_read_data  (),
    .b_mem_en     (advance),
    .b_write_en   (1'b0),
    .b_read_en    (1'b1),
    .b_address    (MACRO_ADDR_BITS'(read_address)),
    .b_write_data ('0),
    .b_read_data  (read_data),
    .bist_cmd     (bist_cmd),
    .bist_select  (bist_select),
    .bist_fail    (bist_fail)
  );

endmodule
