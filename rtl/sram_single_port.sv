// ----------------------------------------------------------------------
// sram_single_port.sv: single-port SRAM macro, read register, collar
// ----------------------------------------------------------------------

module sram_single_port #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  mem_en,
  input  logic                  write_en,
  input  logic                  read_en,
  input  logic [ADDR_BITS-1:0]  address,
  input  logic [DATA_BITS-1:0]  write_data,
  output logic [DATA_BITS-1:0]  read_data,
  input  rx_dfe_pkg::bist_cmd_t bist_cmd,
  input  logic                  bist_select,
  output logic                  bist_fail
);

  logic                 collar_clk;
  logic                 collar_bist_en;
  logic                 collar_mem_en;
  logic                 collar_write;
  logic                 collar_read;
  logic [ADDR_BITS-1:0] collar_address;
  logic [DATA_BITS-1:0] collar_data;
  logic                 pin_bist_en;
  logic                 pin_mem_en;
  logic                 pin_bist_mem_en;
  logic [DATA_BITS-1:0] macro_dout;
  logic                 any_access;

  // test mode holds every enable low
  assign pin_bist_en     = collar_bist_en && !test_mode;
  assign pin_mem_en      = mem_en && !test_mode;
  assign pin_bist_mem_en = collar_mem_en && !test_mode;

  // macro
  generate
    if (ADDR_BITS == 8 && DATA_BITS == 16) begin : gen_256x16
      RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (pin_mem_en),
        .A_WEN       (write_en),
        .A_REN       (read_en),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({DATA_BITS{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (pin_bist_en),
        .A_BIST_MEN  (pin_bist_mem_en),
        .A_BIST_WEN  (collar_write),
        .A_BIST_REN  (collar_read),
        .A_BIST_ADDR (collar_address),
        .A_BIST_DIN  (collar_data),
        .A_BIST_BM   ({DATA_BITS{1'b1}})
      );
    end else begin : gen_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (pin_mem_en),
        .A_WEN       (write_en),
        .A_REN       (read_en),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({DATA_BITS{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (pin_bist_en),
        .A_BIST_MEN  (pin_bist_mem_en),
        .A_BIST_WEN  (collar_write),
        .A_BIST_REN  (collar_read),
        .A_BIST_ADDR (collar_address),
        .A_BIST_DIN  (collar_data),
        .A_BIST_BM   ({DATA_BITS{1'b1}})
      );
    end
  endgenerate

  // read register beside the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_dout;
    end
  end

  // collar
  clock_gate u_collar_gate (
    .clk       (clk),
    .enable    (bist_cmd.active),
    .scan_en   (scan_en),
    .gated_clk (collar_clk)
  );

  bist_collar #(
    .ADDR_BITS (ADDR_BITS),
    .DATA_BITS (DATA_BITS),
    .PORT_B    (1'b0)
  ) u_collar (
    .clk           (collar_clk),
    .rst_n         (rst_n),
    .bist_cmd      (bist_cmd),
    .bist_select   (bist_select),
    .read_data     (read_data),
    .macro_bist_en (collar_bist_en),
    .macro_mem_en  (collar_mem_en),
    .macro_write   (collar_write),
    .macro_read    (collar_read),
    .macro_address (collar_address),
    .macro_data    (collar_data),
    .fail          (bist_fail)
  );

  // BIST enable changes only with idle cycles on both sides of it
  assign any_access = pin_mem_en || pin_bist_mem_en;

  property bist_enable_idle_now;
    @(posedge clk) disable iff (!rst_n)
      (pin_bist_en != $past(pin_bist_en)) |-> (any_access == 1'b0 && $past(any_access) == 1'b0);
  endproperty

  property bist_enable_idle_after;
    @(posedge clk) disable iff (!rst_n)
      ($past(pin_bist_en) != $past(pin_bist_en, 2)) |-> (any_access == 1'b0);
  endproperty

  assert property (bist_enable_idle_now) else $error("BIST enable changed next to a memory access");
  assert property (bist_enable_idle_after) else $error("memory access right after a BIST enable change");

endmodule
