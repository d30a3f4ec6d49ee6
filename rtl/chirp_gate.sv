// ----------------------------------------------------------------------
// chirp_gate.sv: strobe decisions, passes and flushes
// ----------------------------------------------------------------------

module chirp_gate #(
  parameter int CHANNELS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        chirp_strobe,
  input  logic        slot_valid,
  input  logic [1:0]  slot_channel,
  input  logic [15:0] slot_sample,
  input  logic        run,
  input  logic [11:0] skip,
  input  logic [4:0]  frame_last,
  input  logic        flush_request,
  input  logic        bist_hold,
  input  logic        bist_release,
  output logic        strobe_accepted,
  output logic        strobe_refused,
  output logic        pass_running,
  output logic        pass_waiting,
  output logic        flush_active,
  output logic [4:0]  chirp_index,
  output logic        gate_idle,
  output logic        gate_valid,
  output logic [1:0]  gate_channel,
  output logic [15:0] gate_sample,
  output logic [7:0]  gate_index,
  output logic        gate_frame_valid,
  output logic [4:0]  gate_frame_chirp,
  output logic        coefficient_read,
  output logic [7:0]  coefficient_address,
  output logic        stream_enable
);

  // The stream clock runs on for this many cycles after the last item
  // ends, so that the window pipeline empties before the clock stops and
  // gate_idle rises only once the last sample has reached the FFT.
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  logic        strobe_pin;
  logic        strobe_last;
  logic        strobe_rise;
  logic [11:0] wait_count;
  logic        wait_done;
  logic [4:0]  wait_chirp;
  logic        item_running;
  logic        item_flush;
  logic [4:0]  item_chirp;
  logic [7:0]  item_index;
  logic        item_last;
  logic        flush_waiting;
  logic [2:0]  drain_count;
  logic        stream_clk;

  logic        slot_start;
  logic        item_continues;
  logic        pass_starts;
  logic        flush_starts;
  logic [7:0]  index_increment;
  logic        running_after;
  logic        flush_after;
  logic [7:0]  index_after;
  logic [4:0]  chirp_after;
  logic        last_after;
  logic        waiting_after;
  logic        flush_waiting_after;
  logic        covers_now;
  logic        covers_next;
  logic        covers_start;
  logic        skip_covers;
  logic        decide;
  logic        accept;
  logic        frame_end;
  logic [4:0]  index_next;
  logic        flush_ask;
  logic        waiting_next;
  logic        flush_waiting_next;
  logic        active_next;
  logic        takes_sample;

  // strobe pin, edge detection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_pin     <= 1'b0;
      strobe_last    <= 1'b0;
      strobe_rise    <= 1'b0;
    end else begin
      strobe_pin     <= chirp_strobe;
      strobe_last    <= strobe_pin;
      strobe_rise    <= strobe_pin && !strobe_last;
    end
  end

  // slot start
  // A slot that starts at this edge is settled first, and the strobe
  // is then judged against the items as they stand after that slot.
  assign slot_start      = slot_valid && (slot_channel == 2'd0);
  assign item_continues  = item_running && !item_last;
  assign pass_starts     = slot_start && pass_waiting && wait_done && !item_continues;
  assign flush_starts    = slot_start && flush_waiting && !pass_waiting && !item_continues;
  assign index_increment = item_index + 8'd1;

  always_comb begin
    running_after = item_running;
    flush_after   = item_flush;
    index_after   = item_index;
    chirp_after   = item_chirp;
    last_after    = item_last;
    if (slot_start) begin
      running_after = item_continues || pass_starts || flush_starts;
      if (item_continues) begin
        index_after = index_increment;
        last_after  = item_index == 8'd254;
      end else begin
        index_after = 8'd0;
        last_after  = 1'b0;
      end
      if (pass_starts) begin
        flush_after = 1'b0;
        chirp_after = wait_chirp;
      end else if (flush_starts) begin
        flush_after = 1'b1;
        chirp_after = 5'd0;
      end
    end
  end

  assign waiting_after       = pass_waiting && !pass_starts;
  assign flush_waiting_after = flush_waiting && !flush_starts;

  // first slot against the running item
  // The item has 255 - index slots left after this edge, so the new
  // pass fits when its skip covers them.
  assign covers_now   = skip >= {4'd0, ~item_index};
  assign covers_next  = skip >= {4'd0, ~index_increment};
  assign covers_start = skip >= 12'd255;

  always_comb begin
    if (!slot_start) begin
      skip_covers = !item_running || covers_now;
    end else if (item_continues) begin
      skip_covers = covers_next;
    end else if (pass_starts || flush_starts) begin
      skip_covers = covers_start;
    end else begin
      skip_covers = 1'b1;
    end
  end

  // strobe decision
  assign decide = strobe_rise && run;
  assign accept = decide && !waiting_after && !flush_waiting_after && !bist_hold && skip_covers;

  // chirp index
  // The frame ends at the first strobe at or past the frame's last index,
  // so a FRAME lowered in mid-frame ends the frame at the next strobe. A
  // flush command in the same cycle as a decision acts after it. The index
  // is 0 from the edge at which bist_hold falls, after a run or an abort.
  assign frame_end = chirp_index >= frame_last;

  always_comb begin
    index_next = chirp_index;
    if (decide) begin
      index_next = frame_end ? 5'd0 : chirp_index + 5'd1;
    end
    if (flush_request || bist_release) begin
      index_next = 5'd0;
    end
  end

  // flush request
  // Ignored during BIST, while a flush waits, and while a flush runs with
  // no accepted pass behind it. A frame's last chirp accepted during the
  // previous flush therefore gets a flush of its own.
  assign flush_ask          = (flush_request || (decide && frame_end)) && !bist_hold && !flush_waiting_after && !(running_after && flush_after && !waiting_next);
  assign flush_waiting_next = flush_waiting_after || flush_ask;
  assign waiting_next       = waiting_after || accept;
  assign active_next        = running_after || waiting_next || flush_waiting_next;

  // control and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_accepted <= 1'b0;
      strobe_refused  <= 1'b0;
      chirp_index     <= 5'd0;
      pass_waiting    <= 1'b0;
      wait_count      <= 12'd0;
      wait_done       <= 1'b0;
      wait_chirp      <= 5'd0;
      item_running    <= 1'b0;
      item_flush      <= 1'b0;
      item_chirp      <= 5'd0;
      item_index      <= 8'd0;
      item_last       <= 1'b0;
      flush_waiting   <= 1'b0;
      pass_running    <= 1'b0;
      flush_active    <= 1'b0;
      drain_count     <= 3'd0;
      stream_enable   <= 1'b0;
    end else begin
      strobe_accepted <= accept;
      strobe_refused  <= decide && !accept;
      chirp_index     <= index_next;
      pass_waiting    <= waiting_next;
      flush_waiting   <= flush_waiting_next;
      item_running    <= running_after;
      item_flush      <= flush_after;
      item_chirp      <= chirp_after;
      item_index      <= index_after;
      item_last       <= last_after;
      pass_running    <= running_after && !flush_after;
      flush_active    <= flush_waiting_next || (running_after && flush_after);

      if (accept) begin
        wait_count <= skip;
        wait_done  <= skip == 12'd0;
        wait_chirp <= chirp_index;
      end else if (slot_start && pass_waiting && !wait_done) begin
        wait_count <= wait_count - 12'd1;
        wait_done  <= wait_count == 12'd1;
      end

      if (active_next) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
      stream_enable <= active_next || (drain_count != 3'd0);
    end
  end

  assign gate_idle = !stream_enable;

  // stream clock
  clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (stream_enable),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  // gate stream and coefficient read
  assign takes_sample = slot_valid && running_after;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_valid          <= 1'b0;
      gate_channel        <= 2'd0;
      gate_sample         <= 16'd0;
      gate_index          <= 8'd0;
      gate_frame_valid    <= 1'b0;
      gate_frame_chirp    <= 5'd0;
      coefficient_read    <= 1'b0;
      coefficient_address <= 8'd0;
    end else begin
      gate_valid          <= takes_sample;
      gate_channel        <= slot_channel;
      gate_sample         <= flush_after ? 16'd0 : slot_sample;
      gate_index          <= index_after;
      gate_frame_valid    <= !flush_after;
      gate_frame_chirp    <= chirp_after;
      coefficient_read    <= slot_start && running_after && !flush_after;
      coefficient_address <= index_after;
    end
  end

  // acceptance keeps items apart
  property waiting_pass_after_item;
    @(posedge clk) disable iff (!rst_n)
      !(slot_start && pass_waiting && wait_done && item_continues);
  endproperty

  assert property (waiting_pass_after_item) else $error("waiting pass reached its first slot inside the running item");

  property slot_channel_in_range;
    @(posedge clk) disable iff (!rst_n)
      slot_valid |-> (32'(slot_channel) < CHANNELS);
  endproperty

  assert property (slot_channel_in_range) else $error("slot channel beyond CHANNELS");

endmodule
