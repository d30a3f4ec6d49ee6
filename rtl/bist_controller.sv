// ----------------------------------------------------------------------
// bist_controller.sv: March C- sequencer for the SRAM collars
// ----------------------------------------------------------------------

module bist_controller (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               request,
  input  logic [rx_dfe_pkg::MACRO_COUNT-1:0] mask,
  input  logic                               datapath_idle,
  output logic                               bist_hold,
  output logic                               bist_release,
  output logic                               busy,
  output logic                               done,
  output rx_dfe_pkg::bist_cmd_t              bist_cmd,
  output logic [rx_dfe_pkg::MACRO_COUNT-1:0] bist_select
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_LEAD,
    STATE_RAISED,
    STATE_MARCH,
    STATE_HOLD,
    STATE_LOWERED,
    STATE_DONE
  } state_t;

  // four idle cycles also cover a window request taken just before
  // bist_hold rose, which reaches the SRAM a cycle or two later
  localparam logic [1:0] SETTLE_LAST  = 2'd3;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam logic [8:0] ADDRESS_LAST = 9'd511;

  logic                  controller_clk;
  logic                  clock_enable;
  state_t                state;
  state_t                state_next;
  logic                  request_last;
  logic                  start;
  logic                  cancel;
  logic                  two_port_selected;
  logic                  port_b;
  logic                  port_b_next;
  logic [1:0]            settle;
  logic [1:0]            settle_next;
  logic [2:0]            element;
  logic [2:0]            element_next;
  logic [8:0]            address;
  logic [8:0]            address_next;
  logic                  second;
  logic                  second_next;
  logic                  two_operations;
  logic                  descending;
  logic                  element_end;
  logic [2:0]            following_element;
  logic                  march_end;
  logic                  read_next;
  logic                  enable_next;
  logic                  command_active;
  logic                  command_clear;
  logic                  command_enable_a;
  logic                  command_enable_b;
  logic                  command_mem_en;
  logic                  command_write;
  logic                  command_read;
  logic                  command_expect;

  // ------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------

  // idle and done only wait for the request to change
  assign clock_enable = (state != STATE_IDLE && state != STATE_DONE) || request != request_last;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (controller_clk)
  );

  // ------------------------------------------------------------------
  // Request edge
  // ------------------------------------------------------------------

  // request_last resets to 1 and, once the request falls during a run,
  // stays 0 until idle, so a request raised during an abort starts the
  // next run only after the abort has ended
  assign start  = state == STATE_IDLE && request && !request_last;
  assign cancel = !request || !request_last;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request && (request_last || state == STATE_IDLE);
    end
  end

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_select <= '0;
    end else if (start) begin
      bist_select <= mask;
    end
  end

  assign two_port_selected = |bist_select[rx_dfe_pkg::MACRO_FFT_64:rx_dfe_pkg::MACRO_FFT_512];

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // idle cycles before and after every enable change, port A then port B
  always_comb begin
    state_next  = state;
    port_b_next = port_b;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          state_next  = STATE_WAIT;
          port_b_next = 1'b0;
        end
      end
      STATE_WAIT: begin
        if (cancel) begin
          state_next = STATE_IDLE;
        end else if (datapath_idle) begin
          state_next = STATE_LEAD;
        end
      end
      STATE_LEAD: begin
        if (settle == 2'd0) begin
          state_next = cancel ? STATE_IDLE : STATE_RAISED;
        end
      end
      STATE_RAISED: begin
        if (settle == 2'd0) begin
          state_next = cancel ? STATE_HOLD : STATE_MARCH;
        end
      end
      STATE_MARCH: begin
        if (march_end || cancel) begin
          state_next = STATE_HOLD;
        end
      end
      STATE_HOLD: begin
        if (settle == 2'd0) begin
          state_next = STATE_LOWERED;
        end
      end
      STATE_LOWERED: begin
        if (settle == 2'd0) begin
          if (cancel) begin
            state_next = STATE_IDLE;
          end else if (!port_b && two_port_selected) begin
            state_next  = STATE_RAISED;
            port_b_next = 1'b1;
          end else begin
            state_next = STATE_DONE;
          end
        end
      end
      STATE_DONE: begin
        if (!request) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign settle_next = (state_next != state) ? SETTLE_LAST : settle - 2'd1;

  // ------------------------------------------------------------------
  // March C-
  // ------------------------------------------------------------------

  // elements: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  assign two_operations    = element != 3'd0 && element != ELEMENT_LAST;
  assign descending        = element == 3'd3 || element == 3'd4;
  assign element_end       = descending ? address == 9'd0 : address == ADDRESS_LAST;
  assign march_end         = element == ELEMENT_LAST && address == ADDRESS_LAST;
  assign following_element = element + 3'd1;

  // the counters name the operation in bist_cmd, so they step with it
  always_comb begin
    element_next = 3'd0;
    address_next = 9'd0;
    second_next  = 1'b0;
    if (state == STATE_MARCH && state_next == STATE_MARCH) begin
      element_next = element;
      address_next = address;
      if (two_operations && !second) begin
        second_next = 1'b1;
      end else if (element_end) begin
        element_next = following_element;
        address_next = (following_element == 3'd3 || following_element == 3'd4) ? ADDRESS_LAST : 9'd0;
      end else if (descending) begin
        address_next = address - 9'd1;
      end else begin
        address_next = address + 9'd1;
      end
    end
  end

  assign read_next   = (element_next != 3'd0 && element_next != ELEMENT_LAST) ? !second_next : element_next == ELEMENT_LAST;
  assign enable_next = state_next == STATE_RAISED || state_next == STATE_MARCH || state_next == STATE_HOLD;

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      port_b           <= 1'b0;
      settle           <= 2'd0;
      element          <= 3'd0;
      address          <= 9'd0;
      second           <= 1'b0;
      busy             <= 1'b0;
      done             <= 1'b0;
      command_active   <= 1'b0;
      command_clear    <= 1'b0;
      command_enable_a <= 1'b0;
      command_enable_b <= 1'b0;
      command_mem_en   <= 1'b0;
      command_write    <= 1'b0;
      command_read     <= 1'b0;
      command_expect   <= 1'b0;
    end else begin
      state            <= state_next;
      port_b           <= port_b_next;
      settle           <= settle_next;
      element          <= element_next;
      address          <= address_next;
      second           <= second_next;
      busy             <= state_next != STATE_IDLE && state_next != STATE_DONE;
      done             <= state_next == STATE_DONE;
      command_active   <= state_next != STATE_IDLE && state_next != STATE_WAIT && state_next != STATE_DONE;
      command_clear    <= state == STATE_WAIT && state_next == STATE_LEAD;
      command_enable_a <= enable_next && !port_b_next;
      command_enable_b <= enable_next && port_b_next;
      command_mem_en   <= state_next == STATE_MARCH;
      command_write    <= state_next == STATE_MARCH && !read_next;
      command_read     <= state_next == STATE_MARCH && read_next;
      command_expect   <= element_next == 3'd2 || element_next == 3'd4;
    end
  end

  // the March counters give the address and the write background
  assign bist_cmd = '{
    active:     command_active,
    clear:      command_clear,
    enable_a:   command_enable_a,
    enable_b:   command_enable_b,
    mem_en:     command_mem_en,
    write:      command_write,
    read:       command_read,
    address:    address,
    data:       element[0],
    expect_bit: command_expect
  };

  assign bist_hold = busy;

  // bist_hold falls at the coming edge; the clock runs while busy is high
  assign bist_release = busy && (state_next == STATE_IDLE || state_next == STATE_DONE);

endmodule
