// ----------------------------------------------------------------------
// cube_bank.sv: one cube SRAM with its pin registers
// ----------------------------------------------------------------------

module cube_bank (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  read_clk,
  input  logic                  write_clk,
  input  logic                  write_valid,
  input  logic [8:0]            write_address,
  input  logic [63:0]           write_data,
  input  logic                  read_valid,
  input  logic [8:0]            read_address,
  output logic [63:0]           read_data,
  input  rx_dfe_pkg::bist_cmd_t bist_cmd,
  input  logic                  bist_select,
  output logic                  bist_fail
);

  logic        pin_write_valid;
  logic [8:0]  pin_write_address;
  logic [63:0] pin_write_data;
  logic        wait_valid;
  logic [8:0]  wait_address;
  logic        read_waits;
  logic        sram_read;
  logic        sram_mem_en;
  logic [8:0]  sram_address;

  // pin registers
  // The write address and data load on every edge of their gated clock.
  // A read comes straight from the request register in the north strip,
  // so only a read that meets a write is held here, for one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_write_valid <= 1'b0;
      wait_valid      <= 1'b0;
    end else begin
      pin_write_valid <= write_valid;
      wait_valid      <= read_waits;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_write_address <= 9'd0;
      pin_write_data    <= 64'd0;
    end else begin
      pin_write_address <= write_address;
      pin_write_data    <= write_data;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_address <= 9'd0;
    end else if (read_waits) begin
      wait_address <= read_address;
    end
  end

  // write priority
  assign read_waits   = read_valid && pin_write_valid;
  assign sram_read    = (read_valid || wait_valid) && !pin_write_valid;
  assign sram_mem_en  = pin_write_valid || sram_read;
  assign sram_address = pin_write_valid ? pin_write_address : (wait_valid ? wait_address : read_address);

  sram_single_port #(
    .ADDR_BITS (9),
    .DATA_BITS (64)
  ) u_bank_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .mem_en      (sram_mem_en),
    .write_en    (pin_write_valid),
    .read_en     (sram_read),
    .address     (sram_address),
    .write_data  (pin_write_data),
    .read_data   (read_data),
    .bist_cmd    (bist_cmd),
    .bist_select (bist_select),
    .bist_fail   (bist_fail)
  );

  // a read never meets two writes
  property single_wait;
    @(posedge clk) disable iff (!rst_n)
      wait_valid |-> !pin_write_valid;
  endproperty

  assert property (single_wait) else $error("cube read waited twice");

  property no_request_while_waiting;
    @(posedge clk) disable iff (!rst_n)
      wait_valid |-> !read_valid;
  endproperty

  assert property (no_request_while_waiting) else $error("cube read request met a waiting read");

endmodule
