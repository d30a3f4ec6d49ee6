// ----------------------------------------------------------------------
// response_stream.sv: response queue and port register
// ----------------------------------------------------------------------

module response_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic [31:0] push_data,
  output logic [2:0]  space,
  output logic [2:0]  space_next,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data
);

  // one word in the port register, three in the ring
  localparam int DEPTH = 4;
  localparam int RING  = DEPTH - 1;

  logic [31:0] ring [RING];
  logic [31:0] head_word;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  stored;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        pop;
  logic        bypass;
  logic        store;
  logic        refill;

  // ------------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------------

  assign pop        = rsp_valid && rsp_ready;
  assign count_next = count + 3'(push_valid) - 3'(pop);
  assign space      = 3'(DEPTH) - count;
  assign space_next = 3'(DEPTH) - count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  // ------------------------------------------------------------------
  // Port register and ring
  // ------------------------------------------------------------------

  // A push goes straight to the port register only when that is empty, so
  // rsp_ready drives the port register and the read side of the ring alone.
  assign bypass = push_valid && !rsp_valid && stored == 2'd0;
  assign store  = push_valid && !bypass;
  assign refill = (pop || !rsp_valid) && stored != 2'd0;

  always_comb begin
    case (head)
      2'd0:    head_word = ring[0];
      2'd1:    head_word = ring[1];
      default: head_word = ring[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data  <= 32'd0;
    end else begin
      rsp_valid <= bypass || refill || (rsp_valid && !pop);
      if (bypass) begin
        rsp_data <= push_data;
      end else if (refill) begin
        rsp_data <= head_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head   <= 2'd0;
      tail   <= 2'd0;
      stored <= 2'd0;
    end else begin
      if (refill) begin
        head <= (head == 2'(RING - 1)) ? 2'd0 : head + 2'd1;
      end
      if (store) begin
        tail <= (tail == 2'(RING - 1)) ? 2'd0 : tail + 2'd1;
      end
      stored <= stored + 2'(store) - 2'(refill);
    end
  end

  generate
    for (genvar slot = 0; slot < RING; slot++) begin : gen_ring
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ring[slot] <= 32'd0;
        end else if (store && tail == 2'(slot)) begin
          ring[slot] <= push_data;
        end
      end
    end
  endgenerate

  // the link reserves space before it pushes
  property no_overflow;
    @(posedge clk) disable iff (!rst_n)
      push_valid |-> (count != 3'(DEPTH) || pop);
  endproperty

  assert property (no_overflow) else $error("response pushed into a full queue");

endmodule
