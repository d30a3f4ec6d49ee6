// ----------------------------------------------------------------------
// cube_reader.sv: cube read port, routing and output queue
// ----------------------------------------------------------------------

module cube_reader #(
  parameter int CHANNELS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               cube_req_valid,
  output logic               cube_req_ready,
  input  logic [11:0]        cube_req_addr,
  output logic               cube_rd_valid,
  input  logic               cube_rd_ready,
  output logic [63:0]        cube_rd_data,
  input  logic               bist_hold,
  input  logic               announce_valid,
  input  logic [2:0]         announce_bank,
  input  logic               write_pending,
  output logic [7:0]         request_select,
  output logic [8:0]         request_address,
  input  logic [7:0][63:0]   bank_read_data,
  output logic               reader_enable,
  output logic               cube_idle
);

  localparam int CHANNEL_BITS = (CHANNELS > 2) ? 2 : 1;
  localparam int BANK_LSB     = 6 + CHANNEL_BITS;

  // At one read a cycle, four words are owned after every edge, three in
  // flight and one at the port. Ready admits up to six, which the port
  // and five queue entries can hold should cube_rd_ready fall.
  localparam int QUEUE_DEPTH = 5;

  logic              reader_clk;
  logic              accept;
  logic              take;
  logic [2:0]        request_bank;
  logic              conflict_next;
  logic [2:0]        owned;
  logic [2:0]        owned_next;
  logic              request_conflict;
  logic              announced_valid;
  logic [2:0]        announced_bank;
  logic              flight_valid [1:2];
  logic [7:0]        flight_bank [1:2];
  logic              flight_waits;
  logic              land_valid;
  logic [63:0]       land_data;
  logic [63:0]       queue_data [QUEUE_DEPTH];
  logic [63:0]       queue_head_data;
  logic [2:0]        queue_head;
  logic [2:0]        queue_tail;
  logic [2:0]        queue_count;
  logic              queue_empty;
  logic              port_free;
  logic              pop;
  logic              push;

  // acceptance
  assign accept       = cube_req_valid && cube_req_ready;
  assign take         = cube_rd_valid && cube_rd_ready;
  assign request_bank = cube_req_addr[BANK_LSB+2:BANK_LSB];

  // A read accepted now reaches its bank's SRAM in the next cycle, with
  // the write announced in the cycle before this one. It then waits one
  // cycle at the bank.
  assign conflict_next = accept && announced_valid && (announced_bank == request_bank);

  // words owned, from acceptance until taken at the port
  always_comb begin
    owned_next = owned;
    if (accept && !take) begin
      owned_next = owned + 3'd1;
    end else if (take && !accept) begin
      owned_next = owned - 3'd1;
    end
  end

  // request register and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cube_req_ready   <= 1'b0;
      owned            <= 3'd0;
      request_select   <= 8'd0;
      request_address  <= 9'd0;
      request_conflict <= 1'b0;
      announced_valid  <= 1'b0;
      announced_bank   <= 3'd0;
      reader_enable    <= 1'b0;
      cube_idle        <= 1'b1;
    end else begin
      cube_req_ready   <= (owned_next <= 3'(QUEUE_DEPTH)) && !conflict_next && !bist_hold;
      owned            <= owned_next;
      request_select   <= '0;
      request_conflict <= conflict_next;
      announced_valid  <= announce_valid;
      announced_bank   <= announce_bank;
      if (accept) begin
        request_select[request_bank] <= 1'b1;
        request_address              <= {cube_req_addr[11:BANK_LSB+3], cube_req_addr[BANK_LSB-1:0]};
      end
      reader_enable <= owned_next != 3'd0;
      cube_idle     <= !(accept || (request_select != 8'd0) || flight_valid[1] || flight_valid[2] || write_pending);
    end
  end

  // north strip clock
  clock_gate u_reader_gate (
    .clk       (clk),
    .enable    (reader_enable),
    .scan_en   (scan_en),
    .gated_clk (reader_clk)
  );

  // reads in flight
  // Stage 1 mirrors the SRAM access, which a conflict holds for one
  // cycle, and stage 2 the read register beside the bank.
  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 2; stage++) begin
        flight_valid[stage] <= 1'b0;
        flight_bank[stage]  <= 8'd0;
      end
      flight_waits <= 1'b0;
    end else begin
      if (flight_valid[1] && flight_waits) begin
        flight_waits <= 1'b0;
      end else begin
        flight_valid[1] <= request_select != 8'd0;
        flight_bank[1]  <= request_select;
        flight_waits    <= request_conflict;
      end
      flight_valid[2] <= flight_valid[1] && !flight_waits;
      flight_bank[2]  <= flight_bank[1];
    end
  end

  // read mux
  always_comb begin
    land_data = 64'd0;
    for (int bank = 0; bank < 8; bank++) begin
      if (flight_bank[2][bank]) begin
        land_data = land_data | bank_read_data[bank];
      end
    end
  end

  assign land_valid = flight_valid[2];

  // output queue and port
  // Every landing word is written at the tail, which is free unless the
  // queue is full and then only while its head leaves, and the tail moves
  // only for a word that does not go straight to the port. This keeps
  // cube_rd_ready off the enables of the queue entries.
  always_comb begin
    queue_head_data = queue_data[0];
    for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
      if (queue_head == 3'(entry)) begin
        queue_head_data = queue_data[entry];
      end
    end
  end

  assign queue_empty = queue_count == 3'd0;
  assign port_free   = !cube_rd_valid || cube_rd_ready;
  assign pop         = port_free && !queue_empty;
  assign push        = land_valid && !(port_free && queue_empty);

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      cube_rd_valid <= 1'b0;
      cube_rd_data  <= 64'd0;
      queue_head    <= 3'd0;
      queue_tail    <= 3'd0;
      queue_count   <= 3'd0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_data[entry] <= 64'd0;
      end
    end else begin
      if (port_free) begin
        cube_rd_valid <= !queue_empty || land_valid;
      end
      if (pop) begin
        cube_rd_data <= queue_head_data;
        queue_head   <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      end else if (port_free && land_valid) begin
        cube_rd_data <= land_data;
      end
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (land_valid && (queue_tail == 3'(entry))) begin
          queue_data[entry] <= land_data;
        end
      end
      if (push) begin
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // queue bounds
  property queue_room;
    @(posedge clk) disable iff (!rst_n)
      land_valid |-> (queue_count < 3'(QUEUE_DEPTH)) || pop;
  endproperty

  assert property (queue_room) else $error("cube output queue overflow");

endmodule
