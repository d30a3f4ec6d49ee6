// ----------------------------------------------------------------------
// sram_two_port.sv: two-port SRAM macro, read registers, collars
// ----------------------------------------------------------------------

module sram_two_port #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  a_mem_en,
  input  logic                  a_write_en,
  input  logic                  a_read_en,
  input  logic [ADDR_BITS-1:0]  a_address,
  input  logic [DATA_BITS-1:0]  a_write_data,
  output logic [DATA_BITS-1:0]  a_read_data,
  input  logic                  b_mem_en,
  input  logic                  b_write_en,
  input  logic                  b_read_en,
  input  logic [ADDR_BITS-1:0]  b_address,
  input  logic [DATA_BITS-1:0]  b_write_data,
  output logic [DATA_BITS-1:0]  b_read_data,
  input  rx_dfe_pkg::bist_cmd_t bist_cmd,
  input  logic                  bist_select,
  output logic                  bist_fail
);

  logic                 collar_clk;
  logic                 a_collar_bist_en;
  logic                 a_collar_mem_en;
  logic                 a_collar_write;
  logic                 a_collar_read;
  logic [ADDR_BITS-1:0] a_collar_address;
  logic [DATA_BITS-1:0] a_collar_data;
  logic                 a_collar_fail;
  logic                 b_collar_bist_en;
  logic                 b_collar_mem_en;
  logic                 b_collar_write;
  logic                 b_collar_read;
  logic [ADDR_BITS-1:0] b_collar_address;
  logic [DATA_BITS-1:0] b_collar_data;
  logic                 b_collar_fail;
  logic                 a_pin_bist_en;
  logic                 a_pin_mem_en;
  logic                 a_pin_bist_mem_en;
  logic                 b_pin_bist_en;
  logic                 b_pin_mem_en;
  logic                 b_pin_bist_mem_en;
  logic                 any_access;
  logic [DATA_BITS-1:0] a_macro_dout;
  logic [DATA_BITS-1:0] b_macro_dout;

  // test mode holds every enable low
  assign a_pin_bist_en     = a_collar_bist_en && !test_mode;
  assign a_pin_mem_en      = a_mem_en && !test_mode;
  assign a_pin_bist_mem_en = a_collar_mem_en && !test_mode;
  assign b_pin_bist_en     = b_collar_bist_en && !test_mode;
  assign b_pin_mem_en      = b_mem_en && !test_mode;
  assign b_pin_bist_mem_en = b_collar_mem_en && !test_mode;

  // macro
  generate
    if (ADDR_BITS == 9) begin : gen_512x32
      RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_pin_mem_en),
        .A_WEN       (a_write_en),
        .A_REN       (a_read_en),
        .A_ADDR      (a_address),
        .A_DIN       (a_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (a_macro_dout),
        .A_BM        ({DATA_BITS{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (a_pin_bist_en),
        .A_BIST_MEN  (a_pin_bist_mem_en),
        .A_BIST_WEN  (a_collar_write),
        .A_BIST_REN  (a_collar_read),
        .A_BIST_ADDR (a_collar_address),
        .A_BIST_DIN  (a_collar_data),
        .A_BIST_BM   ({DATA_BITS{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_pin_mem_en),
        .B_WEN       (b_write_en),
        .B_REN       (b_read_en),
        .B_ADDR      (b_address),
        .B_DIN       (b_write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (b_macro_dout),
        .B_BM        ({DATA_BITS{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (b_pin_bist_en),
        .B_BIST_MEN  (b_pin_bist_mem_en),
        .B_BIST_WEN  (b_collar_write),
        .B_BIST_REN  (b_collar_read),
        .B_BIST_ADDR (b_collar_address),
        .B_BIST_DIN  (b_collar_data),
        .B_BIST_BM   ({DATA_BITS{1'b1}})
      );
    end else begin : gen_256x32
      RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_pin_mem_en),
        .A_WEN       (a_write_en),
        .A_REN       (a_read_en),
        .A_ADDR      (a_address),
        .A_DIN       (a_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (a_macro_dout),
        .A_BM        ({DATA_BITS{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (a_pin_bist_en),
        .A_BIST_MEN  (a_pin_bist_mem_en),
        .A_BIST_WEN  (a_collar_write),
        .A_BIST_REN  (a_collar_read),
        .A_BIST_ADDR (a_collar_address),
        .A_BIST_DIN  (a_collar_data),
        .A_BIST_BM   ({DATA_BITS{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_pin_mem_en),
        .B_WEN       (b_write_en),
        .B_REN       (b_read_en),
        .B_ADDR      (b_address),
        .B_DIN       (b_write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (b_macro_dout),
        .B_BM        ({DATA_BITS{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (b_pin_bist_en),
        .B_BIST_MEN  (b_pin_bist_mem_en),
        .B_BIST_WEN  (b_collar_write),
        .B_BIST_REN  (b_collar_read),
        .B_BIST_ADDR (b_collar_address),
        .B_BIST_DIN  (b_collar_data),
        .B_BIST_BM   ({DATA_BITS{1'b1}})
      );
    end
  endgenerate

  // read registers beside the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_data <= '0;
      b_read_data <= '0;
    end else begin
      a_read_data <= a_macro_dout;
      b_read_data <= b_macro_dout;
    end
  end

  // collars, port A then port B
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
  ) u_collar_a (
    .clk           (collar_clk),
    .rst_n         (rst_n),
    .bist_cmd      (bist_cmd),
    .bist_select   (bist_select),
    .read_data     (a_read_data),
    .macro_bist_en (a_collar_bist_en),
    .macro_mem_en  (a_collar_mem_en),
    .macro_write   (a_collar_write),
    .macro_read    (a_collar_read),
    .macro_address (a_collar_address),
    .macro_data    (a_collar_data),
    .fail          (a_collar_fail)
  );

  bist_collar #(
    .ADDR_BITS (ADDR_BITS),
    .DATA_BITS (DATA_BITS),
    .PORT_B    (1'b1)
  ) u_collar_b (
    .clk           (collar_clk),
    .rst_n         (rst_n),
    .bist_cmd      (bist_cmd),
    .bist_select   (bist_select),
    .read_data     (b_read_data),
    .macro_bist_en (b_collar_bist_en),
    .macro_mem_en  (b_collar_mem_en),
    .macro_write   (b_collar_write),
    .macro_read    (b_collar_read),
    .macro_address (b_collar_address),
    .macro_data    (b_collar_data),
    .fail          (b_collar_fail)
  );

  assign bist_fail = a_collar_fail || b_collar_fail;

  // BIST enables change only with idle cycles on both sides of them
  assign any_access = a_pin_mem_en || a_pin_bist_mem_en || b_pin_mem_en || b_pin_bist_mem_en;

  property bist_enable_idle_now;
    @(posedge clk) disable iff (!rst_n)
      ((a_pin_bist_en != $past(a_pin_bist_en)) || (b_pin_bist_en != $past(b_pin_bist_en))) |->
        (any_access == 1'b0 && $past(any_access) == 1'b0);
  endproperty

  property bist_enable_idle_after;
    @(posedge clk) disable iff (!rst_n)
      (($past(a_pin_bist_en) != $past(a_pin_bist_en, 2)) || ($past(b_pin_bist_en) != $past(b_pin_bist_en, 2))) |->
        (any_access == 1'b0);
  endproperty

  assert property (bist_enable_idle_now) else $error("BIST enable changed next to a memory access");
  assert property (bist_enable_idle_after) else $error("memory access right after a BIST enable change");

endmodule
