// ----------------------------------------------------------------------
// tap_controller.sv: IEEE 1149.1 TAP controller model
// ----------------------------------------------------------------------

module tap_controller #(
  parameter int                           INSTRUCTION_WIDTH  = 4,
  parameter logic [INSTRUCTION_WIDTH-1:0] TDR_INSTRUCTION    = 4'b1000,
  parameter logic [INSTRUCTION_WIDTH-1:0] BYPASS_INSTRUCTION = 4'b1111
) (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdr_sel,
  output logic tdr_capture,
  output logic tdr_shift,
  output logic tdr_update,
  output logic tdr_tdi,
  input  logic tdr_tdo
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t                   state;
  tap_state_t                   state_next;
  logic [INSTRUCTION_WIDTH-1:0] instruction_shift;
  logic [INSTRUCTION_WIDTH-1:0] instruction;
  logic                         bypass;

  // State transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction and bypass registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= '0;
      bypass            <= 1'b0;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= INSTRUCTION_WIDTH'(1);
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[INSTRUCTION_WIDTH-1:1]};
      end
      if (state == CAPTURE_DR) begin
        bypass <= 1'b0;
      end else if (state == SHIFT_DR) begin
        bypass <= tdi;
      end
    end
  end

  // The instruction changes on the falling edge in Update-IR, as the standard requires.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= BYPASS_INSTRUCTION;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= BYPASS_INSTRUCTION;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Test data out, on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= tdr_sel ? tdr_tdo : bypass;
    end else begin
      tdo <= 1'b0;
    end
  end

  // Block TDR controls
  assign tdr_sel     = (instruction == TDR_INSTRUCTION);
  assign tdr_capture = (state == CAPTURE_DR);
  assign tdr_shift   = (state == SHIFT_DR);
  assign tdr_update  = (state == UPDATE_DR);
  assign tdr_tdi     = tdi;

endmodule
