// ----------------------------------------------------------------------
// packet_link.sv: configuration packet parser and access sequencer
// ----------------------------------------------------------------------

module packet_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [31:0] cfg_data,
  input  logic        bist_hold,
  output logic        register_write_valid,
  output logic [3:0]  register_write_address,
  output logic [11:0] register_write_data,
  output logic [3:0]  register_read_address,
  input  logic [31:0] register_read_data,
  output logic        response_push,
  output logic [31:0] response_word,
  input  logic [2:0]  response_space,
  input  logic [2:0]  response_space_next,
  output logic        window_request_valid,
  input  logic        window_request_ready,
  output logic        window_request_write,
  output logic [7:0]  window_request_address,
  output logic [15:0] window_request_data,
  input  logic        window_read_valid,
  input  logic [15:0] window_read_data
);

  localparam logic [3:0] OPCODE_REGISTER_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_REGISTER_READ  = 4'd2;
  localparam logic [3:0] OPCODE_WINDOW_WRITE   = 4'd3;
  localparam logic [3:0] OPCODE_WINDOW_READ    = 4'd4;

  localparam logic [3:0] STATUS_DONE    = 4'd0;
  localparam logic [3:0] STATUS_UNKNOWN = 4'd1;
  localparam logic [3:0] STATUS_RANGE   = 4'd2;
  localparam logic [3:0] STATUS_BUSY    = 4'd3;

  localparam logic [10:0] REGISTER_COUNT = 11'd10;
  localparam logic [10:0] WINDOW_SIZE    = 11'd256;

  // framing
  logic        transfer;
  logic        header_taken;
  logic        data_taken;
  logic        header_slot;
  logic        data_slot;
  logic        packet_end;
  logic        expect_header;
  logic [8:0]  remaining;

  // header and its check
  logic [3:0]  opcode;
  logic [8:0]  packet_length;
  logic [8:0]  packet_count;
  logic [9:0]  packet_address;
  logic        register_access;
  logic        window_access;
  logic        read_access;
  logic [10:0] count_end;
  logic [10:0] length_end;
  logic        in_range;
  logic        window_blocked;
  logic        window_busy;
  logic [3:0]  status;
  logic        accepted;
  logic [7:0]  pointer;

  // response header
  logic        incoming_read;
  logic        ending_read;
  logic        header_pending;
  logic        header_pending_next;
  logic        pending_read_next;
  logic        header_push;
  logic [8:0]  response_count;
  logic [31:0] response_header;

  // read production
  logic        read_start;
  logic        reading;
  logic        reading_next;
  logic [8:0]  deliver_count;
  logic [8:0]  issue_count;
  logic [2:0]  inflight;
  logic [2:0]  queued;
  logic        register_read_push;
  logic        window_read_issue;
  logic        zero_fill_push;
  logic        word_push;

  // window request queue
  logic        window_write_word;
  logic        queue_offer;
  logic        queue_push;
  logic        queue_into_head;
  logic        queue_pop;
  logic        head_valid;
  logic        head_valid_next;
  logic        head_load_tail;
  logic        head_load_new;
  logic        tail_valid;
  logic        tail_valid_next;
  logic        tail_load_new;
  logic        tail_write;
  logic [7:0]  tail_address;
  logic [15:0] tail_data;

  logic        cfg_ready_next;

  // ------------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------------

  assign transfer     = cfg_valid && cfg_ready;
  assign header_taken = transfer && expect_header;
  assign data_taken   = transfer && !expect_header;
  assign packet_end   = (header_taken && cfg_data[27:19] == 9'd0) || (data_taken && remaining == 9'd1);

  // fields and data load whenever a word may come, so that cfg_valid only
  // reaches the state and valid bits
  assign header_slot = cfg_ready && expect_header;
  assign data_slot   = cfg_ready && !expect_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      remaining     <= 9'd0;
    end else if (header_taken) begin
      expect_header <= cfg_data[27:19] == 9'd0;
      remaining     <= cfg_data[27:19];
    end else if (data_taken) begin
      expect_header <= remaining == 9'd1;
      remaining     <= remaining - 9'd1;
    end
  end

  // ------------------------------------------------------------------
  // Header check
  // ------------------------------------------------------------------

  // header fields
  // The range check works on the registered fields, so that cfg_data
  // reaches only registers and the north input budget holds. The first
  // data word uses the check one cycle after the header at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opcode         <= 4'd0;
      packet_count   <= 9'd0;
      packet_length  <= 9'd0;
      packet_address <= 10'd0;
    end else if (header_slot) begin
      opcode         <= cfg_data[31:28];
      packet_count   <= cfg_data[27:19];
      packet_length  <= cfg_data[18:10];
      packet_address <= cfg_data[9:0];
    end
  end

  // range check
  assign count_end  = {1'b0, packet_address} + {2'b0, packet_count};
  assign length_end = {1'b0, packet_address} + {2'b0, packet_length};

  always_comb begin
    case (opcode)
      OPCODE_REGISTER_WRITE: in_range = count_end <= REGISTER_COUNT;
      OPCODE_REGISTER_READ:  in_range = length_end <= REGISTER_COUNT;
      OPCODE_WINDOW_WRITE:   in_range = count_end <= WINDOW_SIZE;
      default:               in_range = length_end <= WINDOW_SIZE;
    endcase
  end

  assign register_access = opcode == OPCODE_REGISTER_WRITE || opcode == OPCODE_REGISTER_READ;
  assign window_access   = opcode == OPCODE_WINDOW_WRITE || opcode == OPCODE_WINDOW_READ;
  assign read_access     = opcode == OPCODE_REGISTER_READ || opcode == OPCODE_WINDOW_READ;

  // window refused once BIST holds it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_blocked <= 1'b0;
    end else if (header_slot) begin
      window_blocked <= bist_hold;
    end else begin
      window_blocked <= window_blocked || bist_hold;
    end
  end

  assign window_busy = window_blocked || bist_hold;

  always_comb begin
    if (!register_access && !window_access) begin
      status = STATUS_UNKNOWN;
    end else if (!in_range) begin
      status = STATUS_RANGE;
    end else if (window_access && window_busy) begin
      status = STATUS_BUSY;
    end else begin
      status = STATUS_DONE;
    end
  end

  assign accepted = status == STATUS_DONE;

  // ------------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------------

  assign window_write_word = data_taken && opcode == OPCODE_WINDOW_WRITE && accepted;

  // no register field reaches above bit 11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_write_valid   <= 1'b0;
      register_write_address <= 4'd0;
      register_write_data    <= 12'd0;
    end else begin
      register_write_valid <= data_taken && opcode == OPCODE_REGISTER_WRITE && accepted;
      if (data_slot) begin
        register_write_address <= pointer[3:0];
        register_write_data    <= cfg_data[11:0];
      end
    end
  end

  // address pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 8'd0;
    end else if (header_slot) begin
      pointer <= cfg_data[7:0];
    end else if ((data_taken && !read_access) || register_read_push || window_read_issue) begin
      pointer <= pointer + 8'd1;
    end
  end

  assign register_read_address = pointer[3:0];

  // ------------------------------------------------------------------
  // Response header
  // ------------------------------------------------------------------

  // writes are done once the window queue is empty, so a later packet sees them
  assign header_push = header_pending && response_space != 3'd0 && !head_valid;

  assign response_count  = (read_access && accepted) ? packet_length : 9'd0;
  assign response_header = {opcode, status, response_count, 5'd0, packet_address};

  assign incoming_read = cfg_data[31:28] == OPCODE_REGISTER_READ || cfg_data[31:28] == OPCODE_WINDOW_READ;
  assign ending_read   = header_taken ? incoming_read : read_access;

  assign header_pending_next = packet_end || (header_pending && !header_push);
  assign pending_read_next   = packet_end ? ending_read : read_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
    end else begin
      header_pending <= header_pending_next;
    end
  end

  // ------------------------------------------------------------------
  // Read production
  // ------------------------------------------------------------------

  assign read_start = header_push && read_access && accepted && packet_length != 9'd0;
  assign queued     = 3'(head_valid) + 3'(tail_valid);

  // credit for window reads
  assign register_read_push = reading && opcode == OPCODE_REGISTER_READ && response_space != 3'd0;
  assign window_read_issue  = reading && opcode == OPCODE_WINDOW_READ && !window_busy && issue_count != 9'd0 &&
                              !tail_valid && inflight + queued < response_space;

  // zero words after a BIST cut
  assign zero_fill_push = reading && opcode == OPCODE_WINDOW_READ && window_busy && inflight == 3'd0 && !head_valid &&
                          response_space != 3'd0;

  assign word_push    = register_read_push || window_read_valid || zero_fill_push;
  assign reading_next = read_start || (reading && !(word_push && deliver_count == 9'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      deliver_count <= 9'd0;
      issue_count   <= 9'd0;
      inflight      <= 3'd0;
    end else begin
      reading <= reading_next;
      if (header_push && read_access) begin
        deliver_count <= packet_length;
        issue_count   <= packet_length;
      end else begin
        if (word_push) begin
          deliver_count <= deliver_count - 9'd1;
        end
        if (window_read_issue) begin
          issue_count <= issue_count - 9'd1;
        end
      end
      inflight <= inflight + 3'(queue_pop && !window_request_write) - 3'(window_read_valid);
    end
  end

  // ------------------------------------------------------------------
  // Response queue
  // ------------------------------------------------------------------

  assign response_push = header_push || word_push;

  always_comb begin
    if (header_push) begin
      response_word = response_header;
    end else if (register_read_push) begin
      response_word = register_read_data;
    end else if (window_read_valid) begin
      response_word = {16'd0, window_read_data};
    end else begin
      response_word = 32'd0;
    end
  end

  // ------------------------------------------------------------------
  // Window request queue
  // ------------------------------------------------------------------

  // two entries let cfg_ready fall one cycle late when the gate holds the SRAM
  assign queue_offer     = (data_slot && opcode == OPCODE_WINDOW_WRITE) || window_read_issue;
  assign queue_push      = window_write_word || window_read_issue;
  assign queue_pop       = head_valid && window_request_ready;
  assign queue_into_head = !head_valid || (queue_pop && !tail_valid);

  assign head_load_tail  = queue_pop && tail_valid;
  assign head_load_new   = queue_offer && queue_into_head;
  assign tail_load_new   = queue_offer && !queue_into_head;
  assign head_valid_next = !bist_hold && ((head_valid && !queue_pop) || tail_valid || queue_push);
  assign tail_valid_next = !bist_hold && ((tail_valid && !queue_pop) || (queue_push && !queue_into_head));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid             <= 1'b0;
      tail_valid             <= 1'b0;
      window_request_write   <= 1'b0;
      window_request_address <= 8'd0;
      window_request_data    <= 16'd0;
      tail_write             <= 1'b0;
      tail_address           <= 8'd0;
      tail_data              <= 16'd0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      if (head_load_tail) begin
        window_request_write   <= tail_write;
        window_request_address <= tail_address;
        window_request_data    <= tail_data;
      end else if (head_load_new) begin
        window_request_write   <= opcode == OPCODE_WINDOW_WRITE;
        window_request_address <= pointer;
        window_request_data    <= cfg_data[15:0];
      end
      if (tail_load_new) begin
        tail_write   <= opcode == OPCODE_WINDOW_WRITE;
        tail_address <= pointer;
        tail_data    <= cfg_data[15:0];
      end
    end
  end

  assign window_request_valid = head_valid;

  // ------------------------------------------------------------------
  // Flow control
  // ------------------------------------------------------------------

  // cfg_ready looks one cycle ahead
  assign cfg_ready_next = !reading_next && !tail_valid_next &&
                          !(header_pending_next && (pending_read_next || response_space_next == 3'd0 || head_valid_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= cfg_ready_next;
    end
  end

endmodule
