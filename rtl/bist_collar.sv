// ----------------------------------------------------------------------
// bist_collar.sv: drives one macro port in BIST and compares reads
// ----------------------------------------------------------------------

module bist_collar #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64,
  parameter bit PORT_B    = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  rx_dfe_pkg::bist_cmd_t bist_cmd,
  input  logic                  bist_select,
  input  logic [DATA_BITS-1:0]  read_data,
  output logic                  macro_bist_en,
  output logic                  macro_mem_en,
  output logic                  macro_write,
  output logic                  macro_read,
  output logic [ADDR_BITS-1:0]  macro_address,
  output logic [DATA_BITS-1:0]  macro_data,
  output logic                  fail
);

  logic port_enable;
  logic in_range;
  logic issue;
  logic read_issued;
  logic read_pending;
  logic expect_issued;
  logic expect_pending;
  logic mismatch;

  // port selection and address range
  assign port_enable = PORT_B ? bist_cmd.enable_b : bist_cmd.enable_a;
  assign in_range    = (bist_cmd.address >> ADDR_BITS) == '0;
  assign issue       = bist_select && port_enable && bist_cmd.mem_en && in_range;

  // macro pins
  assign macro_bist_en = bist_select && port_enable;
  assign macro_mem_en  = issue;
  assign macro_write   = issue && bist_cmd.write;
  assign macro_read    = issue && bist_cmd.read;
  assign macro_address = bist_cmd.address[ADDR_BITS-1:0];
  assign macro_data    = {DATA_BITS{bist_cmd.data}};

  // read data is registered in the wrapper, so compare two edges after the read
  assign mismatch = read_data != {DATA_BITS{expect_pending}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued    <= 1'b0;
      read_pending   <= 1'b0;
      expect_issued  <= 1'b0;
      expect_pending <= 1'b0;
      fail           <= 1'b0;
    end else begin
      read_issued    <= issue && bist_cmd.read;
      read_pending   <= read_issued;
      expect_issued  <= bist_cmd.expect_bit;
      expect_pending <= expect_issued;
      if (bist_cmd.clear) begin
        fail <= 1'b0;
      end else if (read_pending && mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
