// ----------------------------------------------------------------------
// sram_fault.sv: stuck data-out and address bits in SRAM models
// ----------------------------------------------------------------------

package sram_fault_pkg;

  typedef struct {
    bit active;
    int macro;
    bit port_b;
    bit address;
    int position;
    bit value;
  } fault_t;

  int placed   = 0;
  bit reported = 1'b0;

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The index is the macro's fail bit. The name fragments hold in the RTL and in both netlists,
  // where the hierarchy above the macro becomes one escaped name.
  function automatic int macro_index(input string path);
    if (contains(path, "u_window_sram.")) return 0;
    for (int stage = 1; stage <= 4; stage++) begin
      if (contains(path, $sformatf("gen_stage[%0d].", stage))) return stage;
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (contains(path, $sformatf("gen_pair[%0d].gen_bank[%0d].", bank / 2, bank % 2))) return 5 + bank;
    end
    return -1;
  endfunction

  // +fault=data or address, +fault_macro, +fault_port=a or b, +fault_bit, +fault_value
  function automatic fault_t requested();
    fault_t fault;
    string  kind;
    string  port;
    fault = '{active: 1'b0, macro: -1, port_b: 1'b0, address: 1'b0, position: 0, value: 1'b0};
    port  = "a";
    if (!$value$plusargs("fault=%s", kind)) return fault;
    void'($value$plusargs("fault_macro=%d", fault.macro));
    void'($value$plusargs("fault_port=%s", port));
    void'($value$plusargs("fault_bit=%d", fault.position));
    void'($value$plusargs("fault_value=%d", fault.value));
    fault.active  = 1'b1;
    fault.port_b  = port == "b";
    fault.address = kind == "address";
    if (kind != "data" && kind != "address") $error("+fault=%s names no fault; use data or address", kind);
    if (port != "a" && port != "b") $error("+fault_port=%s names no port; use a or b", port);
    return fault;
  endfunction

  // Whether this instance's port takes the fault, and the bit within its range
  function automatic bit applies(input string path, input bit port_b, input bit address, input int position);
    fault_t fault;
    fault = requested();
    return fault.active && fault.macro == macro_index(path) && fault.port_b == port_b
           && fault.address == address && fault.position == position;
  endfunction

  function automatic bit stuck_value();
    fault_t fault;
    fault = requested();
    return fault.value;
  endfunction

  // exactly one instance must take a requested fault
  function automatic void check_placed(input string path);
    fault_t fault;
    fault = requested();
    if (fault.active && placed != 1 && !reported) begin
      reported = 1'b1;
      $error("the fault on macro %0d went into %0d instances, checked from %s", fault.macro, placed, path);
    end
  endfunction

endpackage

module sram_fault_single_port #(
  parameter int DATA_BITS = 16,
  parameter int ADDR_BITS = 8
) ();

  string path;

  initial begin
    path = $sformatf("%m");
    #1;
    sram_fault_pkg::check_placed(path);
  end

  // stuck output bit
  for (genvar position = 0; position < DATA_BITS; position++) begin : gen_data
    initial begin
      if (sram_fault_pkg::applies($sformatf("%m"), 1'b0, 1'b0, position)) begin
        sram_fault_pkg::placed++;
        force SRAM_1P_behavioral_bm_bist.A_DOUT[position] = sram_fault_pkg::stuck_value();
        $display("fault: data-out bit %0d stuck at %0d in %m", position, sram_fault_pkg::stuck_value());
      end
    end
  end

  // stuck address bit behind the BIST multiplexer
  for (genvar position = 0; position < ADDR_BITS; position++) begin : gen_address
    initial begin
      if (sram_fault_pkg::applies($sformatf("%m"), 1'b0, 1'b1, position)) begin
        sram_fault_pkg::placed++;
        force SRAM_1P_behavioral_bm_bist.ADDR_MUX[position] = sram_fault_pkg::stuck_value();
        $display("fault: address bit %0d stuck at %0d in %m", position, sram_fault_pkg::stuck_value());
      end
    end
  end

endmodule

module sram_fault_two_port #(
  parameter int DATA_BITS = 32,
  parameter int ADDR_BITS = 8
) ();

  string path;

  initial begin
    path = $sformatf("%m");
    #1;
    sram_fault_pkg::check_placed(path);
  end

  // stuck output bits
  for (genvar position = 0; position < DATA_BITS; position++) begin : gen_data
    initial begin
      if (sram_fault_pkg::applies($sformatf("%m"), 1'b0, 1'b0, position)) begin
        sram_fault_pkg::placed++;
        force SRAM_2P_behavioral_bm_bist.A_DOUT[position] = sram_fault_pkg::stuck_value();
        $display("fault: port A data-out bit %0d stuck at %0d in %m", position, sram_fault_pkg::stuck_value());
      end
      if (sram_fault_pkg::applies($sformatf("%m"), 1'b1, 1'b0, position)) begin
        sram_fault_pkg::placed++;
        force SRAM_2P_behavioral_bm_bist.B_DOUT[position] = sram_fault_pkg::stuck_value();
        $display("fault: port B data-out bit %0d stuck at %0d in %m", position, sram_fault_pkg::stuck_value());
      end
    end
  end

  // stuck address bits behind the BIST multiplexers
  for (genvar position = 0; position < ADDR_BITS; position++) begin : gen_address
    initial begin
      if (sram_fault_pkg::applies($sformatf("%m"), 1'b0, 1'b1, position)) begin
        sram_fault_pkg::placed++;
        force SRAM_2P_behavioral_bm_bist.A_ADDR_MUX[position] = sram_fault_pkg::stuck_value();
        $display("fault: port A address bit %0d stuck at %0d in %m", position, sram_fault_pkg::stuck_value());
      end
      if (sram_fault_pkg::applies($sformatf("%m"), 1'b1, 1'b1, position)) begin
        sram_fault_pkg::placed++;
        force SRAM_2P_behavioral_bm_bist.B_ADDR_MUX[position] = sram_fault_pkg::stuck_value();
        $display("fault: port B address bit %0d stuck at %0d in %m", position, sram_fault_pkg::stuck_value());
      end
    end
  end

endmodule

// the kit's functional cores, in the RTL and in both netlists
bind SRAM_1P_behavioral_bm_bist sram_fault_single_port #(
  .DATA_BITS (P_DATA_WIDTH),
  .ADDR_BITS (P_ADDR_WIDTH)
) u_fault ();

bind SRAM_2P_behavioral_bm_bist sram_fault_two_port #(
  .DATA_BITS (P_DATA_WIDTH),
  .ADDR_BITS (P_ADDR_WIDTH)
) u_fault ();
