// ----------------------------------------------------------------------
// rx_dfe_tb.sv: self-checking top-level testbench of rx_dfe
// ----------------------------------------------------------------------

module rx_dfe_tb;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int CHIRPS          = 16;
  localparam int WORDS_PER_CHIRP = 256;
  localparam int CUBE_WORDS      = 4096;
  localparam int WINDOW_WORDS    = 256;
  localparam int REGISTER_COUNT  = 10;

  // packet opcodes and response status
  localparam logic [3:0] OPCODE_REGISTER_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_REGISTER_READ  = 4'd2;
  localparam logic [3:0] OPCODE_WINDOW_WRITE   = 4'd3;
  localparam logic [3:0] OPCODE_WINDOW_READ    = 4'd4;
  localparam logic [3:0] STATUS_DONE           = 4'd0;
  localparam logic [3:0] STATUS_UNKNOWN        = 4'd1;
  localparam logic [3:0] STATUS_RANGE          = 4'd2;
  localparam logic [3:0] STATUS_BUSY           = 4'd3;

  // register map
  localparam int          REGISTER_ID        = 0;
  localparam int          REGISTER_CONTROL   = 1;
  localparam int          REGISTER_SKIP      = 2;
  localparam int          REGISTER_FRAME     = 3;
  localparam int          REGISTER_DC_SHIFT  = 4;
  localparam int          REGISTER_FFT_SCALE = 5;
  localparam int          REGISTER_STATUS    = 6;
  localparam int          REGISTER_REFUSED   = 7;
  localparam int          REGISTER_ACCEPTED  = 8;
  localparam int          REGISTER_GEOMETRY  = 9;
  localparam logic [31:0] ID_VALUE           = 32'h5258_4446;
  localparam logic [31:0] GEOMETRY_VALUE     = 32'h0004_8010;
  localparam logic [31:0] CONTROL_RUN        = 32'h1;
  localparam logic [31:0] CONTROL_DC_BYPASS  = 32'h2;
  localparam logic [31:0] CONTROL_FLUSH      = 32'h4;

  // slot and reset timing
  localparam int  SLOT_CYCLES      = 8;
  localparam int  FIRST_SLOT_EDGE  = 63;
  localparam int  PASS_SLOTS       = 256;
  localparam int  CLK_RESET_CYCLES = 4;
  localparam int  TCK_RESET_CYCLES = 2;
  localparam real TCK_HALF_NS      = 25.0;
  localparam real TCK_PHASE_NS     = 7.3;

  // March C- makes 10 accesses at each of 512 addresses a port
  localparam logic [3:0]  TDR_INSTRUCTION  = 4'b1000;
  localparam logic [12:0] ALL_MACROS       = 13'h1FFF;
  localparam logic [12:0] WINDOW_MACRO     = 13'h0001;
  localparam int          MARCH_CYCLES     = 10 * 512;
  localparam int          FULL_RUN_MAXIMUM = 11500;

  // test case files
  localparam int MAXIMUM_MOD_WORDS = 524288;
  localparam int MAXIMUM_STROBES   = 4096;
  localparam int MAXIMUM_DONES     = 4096;
  localparam int MAXIMUM_SNAPSHOTS = 8;
  localparam int PARAMETER_WORDS   = 12 + 2 * MAXIMUM_SNAPSHOTS;

  // expectation kinds of a cube word
  localparam int KIND_NONE     = -3;
  localparam int KIND_LIVE     = -2;
  localparam int KIND_UNKNOWN  = -1;
  localparam int KIND_CONSTANT = 1000;

  // ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  // modulator sources
  localparam int MOD_PATTERN = 0;
  localparam int MOD_CASE    = 1;

  // coefficient of one quarter
  localparam int QUARTER = 32'h4000;

  // channel levels +1, +1/2, -1/2, -1 and their negation
  localparam logic [15:0] LEVEL_PATTERN   = 16'h017F;
  localparam logic [15:0] INVERSE_PATTERN = 16'hFE80;

  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int ERROR_STOP_LIMIT  = 400;

  // ----------------------------------------------------------------------
  // Design and TAP controller
  // ----------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic [15:0] mod_bits;
  logic        cube_req_valid;
  wire         cube_req_ready;
  logic [11:0] cube_req_addr;
  wire         cube_rd_valid;
  logic        cube_rd_ready;
  wire  [63:0] cube_rd_data;
  wire         cube_wr_done;
  wire  [4:0]  cube_wr_chirp;
  logic        cfg_valid;
  wire         cfg_ready;
  logic [31:0] cfg_data;
  wire         rsp_valid;
  logic        rsp_ready;
  wire  [31:0] rsp_data;
  logic        chirp_strobe;
  logic        tck;
  logic        trst_n;
  wire         tdr_sel;
  wire         tdr_capture;
  wire         tdr_shift;
  wire         tdr_update;
  wire         tdr_tdi;
  wire         tdr_tdo;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic        scan_tck_in;
  wire         scan_tck_out;
  logic        tap_trst_n;
  logic        tms;
  logic        tdi;
  wire         tap_tdo;

  rx_dfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .mod_bits       (mod_bits),
    .cube_req_valid (cube_req_valid),
    .cube_req_ready (cube_req_ready),
    .cube_req_addr  (cube_req_addr),
    .cube_rd_valid  (cube_rd_valid),
    .cube_rd_ready  (cube_rd_ready),
    .cube_rd_data   (cube_rd_data),
    .cube_wr_done   (cube_wr_done),
    .cube_wr_chirp  (cube_wr_chirp),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_data       (cfg_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .chirp_strobe   (chirp_strobe),
    .tck            (tck),
    .trst_n         (trst_n),
    .tdr_sel        (tdr_sel),
    .tdr_capture    (tdr_capture),
    .tdr_shift      (tdr_shift),
    .tdr_update     (tdr_update),
    .tdr_tdi        (tdr_tdi),
    .tdr_tdo        (tdr_tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_tck_in    (scan_tck_in),
    .scan_tck_out   (scan_tck_out)
  );

  tap_controller #(
    .TDR_INSTRUCTION (TDR_INSTRUCTION)
  ) tap (
    .tck         (tck),
    .trst_n      (tap_trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tap_tdo),
    .tdr_sel     (tdr_sel),
    .tdr_capture (tdr_capture),
    .tdr_shift   (tdr_shift),
    .tdr_update  (tdr_update),
    .tdr_tdi     (tdr_tdi),
    .tdr_tdo     (tdr_tdo)
  );

  // ----------------------------------------------------------------------
  // Clocks and counters
  // ----------------------------------------------------------------------

  real period_ns;
  real clk_half_ns;

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    clk = 1'b0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #(TCK_PHASE_NS);
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // edge_number counts edges from edge 0 of the latest clk reset
  longint clk_cycle   = 0;
  int     edge_number = -1000;

  always @(posedge clk) begin
    clk_cycle   <= clk_cycle + 1;
    edge_number <= edge_number + 1;
  end

  // ----------------------------------------------------------------------
  // Errors, verdict and random numbers
  // ----------------------------------------------------------------------

  int    error_count = 0;
  string test_name   = "";

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR [%s] edge %0d: %s", test_name, edge_number, message);
    end
    if (error_count == ERROR_PRINT_LIMIT) begin
      $display("ERROR [%s] no further messages are printed", test_name);
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("run %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit random_percent(input int percent);
    return random_below(100) < percent;
  endfunction

  // ----------------------------------------------------------------------
  // Port engine state
  // ----------------------------------------------------------------------

  // The engine drives every clk-side input at the falling edge and books the transfers of the
  // next rising edge. Tests act just after rising edges, so they never race it.
  bit engine_on        = 1'b1;
  bit random_inputs    = 1'b0;
  bit clk_reset_seen   = 1'b0;
  bit test_mode_level  = 1'b0;

  // modulator and strobe
  int          mod_source      = MOD_PATTERN;
  logic [15:0] mod_pattern     = 16'h0000;
  int          case_word_count = 0;
  int          strobe_edges[$];

  // configuration link
  logic [31:0] cfg_words[$];
  bit          cfg_pending          = 1'b0;
  bit          cfg_gaps             = 1'b0;
  int          cfg_stall_cycles     = 0;
  int          cfg_taken_count      = 0;
  int          cfg_last_take_edge   = -1000;
  int          cfg_first_take_edge  = -1000;

  // response stream
  int          rsp_ready_mode       = READY_ALWAYS;
  logic [31:0] rsp_stream[$];
  bit          rsp_stalled          = 1'b0;
  logic [31:0] rsp_stalled_data;
  int          rsp_words_remaining  = 0;
  int          rsp_word_total       = 0;

  // cube requests and reads in flight
  logic [11:0] request_addresses[$];
  int          request_kinds[$];
  bit          cube_pending          = 1'b0;
  bit          cube_gaps             = 1'b0;
  int          cube_stall_cycles     = 0;
  int          cube_rd_ready_mode    = READY_ALWAYS;
  bit          expect_cube_ready_low = 1'b0;
  logic [11:0] flight_address[$];
  int          flight_accept_edge[$];
  bit          flight_ready_low[$];
  int          flight_kind_a[$];
  int          flight_kind_b[$];
  bit          front_offered         = 1'b0;
  bit          front_late_reported   = 1'b0;
  int          previous_take_edge    = -1000;
  bit          cube_stalled          = 1'b0;
  logic [63:0] cube_stalled_data;
  int          conflict_count [0:7];
  int          cube_accept_count     = 0;
  int          cube_take_count       = 0;
  int          cube_checked_count    = 0;
  int          cube_first_accept_edge = -1000;
  bit          read_log_enabled       = 1'b0;
  logic [11:0] read_log_address[$];
  logic [63:0] read_log_data[$];
  longint      cube_last_accept_cycle = 0;
  int          bins_checked [0:MAXIMUM_SNAPSHOTS*CHIRPS-1];
  bit          word_checked [int];

  // chirp completions and cube contents
  int          done_expected_chirp[$];
  int          done_expected_kind[$];
  bit          done_strict   = 1'b1;
  int          done_count    = 0;
  int          done_log_chirp[$];
  int          done_log_edge[$];
  int          content_kind_a [0:CHIRPS-1];
  int          content_kind_b [0:CHIRPS-1];

  // ----------------------------------------------------------------------
  // Test case data
  // ----------------------------------------------------------------------

  // The extra top bit of every entry marks a line that the file did not fill.
  logic [32:0] case_parameters [0:PARAMETER_WORDS];
  logic [16:0] case_mod_words  [0:MAXIMUM_MOD_WORDS];
  logic [16:0] case_window     [0:WINDOW_WORDS];
  logic [32:0] case_strobes    [0:MAXIMUM_STROBES];
  logic [8:0]  case_done       [0:MAXIMUM_DONES];
  logic [4:0]  case_written    [0:MAXIMUM_SNAPSHOTS*CHIRPS];
  logic [64:0] case_cube       [0:MAXIMUM_SNAPSHOTS*CUBE_WORDS];

  int case_skip;
  int case_frame;
  int case_strobe_count;
  int case_fft_scale;
  int case_accepted;
  int case_refused;
  int case_done_count;
  int case_snapshot_count;
  int case_saturation;

  // ----------------------------------------------------------------------
  // Constant-input profiles
  // ----------------------------------------------------------------------

  // A pattern that repeats every mod_bits word gives each CIC a constant output, which the
  // halfbands pass exactly. With a constant window the FFT then puts everything into bin 0.
  int          profile_count = 0;
  logic [15:0] profile_bin0 [0:63][0:3];
  bit          profile_saturates [0:63];

  function automatic int channel_level(input logic [15:0] pattern, input int channel);
    int ones;
    ones = 0;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      ones += pattern[4*channel+bit_index];
    end
    return 4096 * (2 * ones - 4);
  endfunction

  function automatic int saturate16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int round16_product(input int sample, input int coefficient);
    longint product;
    product = longint'(sample) * longint'(coefficient) + 64'sd32768;
    return int'(product >>> 16);
  endfunction

  function automatic int constant_bin0(input int sample, input logic [7:0] scale, output bit saturated);
    longint value;
    longint sum;
    value     = longint'(sample);
    saturated = 1'b0;
    for (int stage = 0; stage < 8; stage++) begin
      sum = 2 * value;
      if (scale[stage]) begin
        value = longint'(saturate16((sum + 1) >>> 1));
      end else begin
        if (sum > 32767 || sum < -32768) saturated = 1'b1;
        value = longint'(saturate16(sum));
      end
    end
    return int'(value);
  endfunction

  // A settled DC remover leaves 0 or 1, which a coefficient below 0x8000 rounds to 0.
  function automatic int define_profile(input logic [15:0] pattern, input int window_value,
                                        input logic [7:0] scale, input bit bypass);
    int profile;
    int sample;
    bit saturated;
    profile = profile_count;
    profile_count++;
    profile_saturates[profile] = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      sample = bypass ? round16_product(channel_level(pattern, channel), window_value) : 0;
      profile_bin0[profile][channel] = 16'(constant_bin0(sample, scale, saturated));
      if (saturated) profile_saturates[profile] = 1'b1;
    end
    return profile;
  endfunction

  // ----------------------------------------------------------------------
  // Expected cube words
  // ----------------------------------------------------------------------

  function automatic logic [63:0] kind_word(input int kind, input logic [11:0] address);
    int profile;
    if (kind >= KIND_CONSTANT) begin
      profile = kind - KIND_CONSTANT;
      if (address[5:0] == 6'd0) return {48'h0, profile_bin0[profile][address[7:6]]};
      return 64'h0;
    end
    if (kind >= 0) return case_cube[CUBE_WORDS*kind + int'(address)][63:0];
    return 64'h0;
  endfunction

  // 1 when the word matches, 0 when it does not, -1 when the kind leaves it open
  function automatic int kind_check(input int kind, input logic [11:0] address, input logic [63:0] data);
    if (kind == KIND_UNKNOWN || kind == KIND_NONE || kind == KIND_LIVE) return -1;
    if (kind >= 0 && kind < KIND_CONSTANT) begin
      if (case_written[CHIRPS*kind + int'(address[11:8])] !== 5'd1) return -1;
    end
    return (data === kind_word(kind, address)) ? 1 : 0;
  endfunction

  function automatic string kind_text(input int kind);
    if (kind >= KIND_CONSTANT) return $sformatf("constant profile %0d", kind - KIND_CONSTANT);
    if (kind >= 0) return $sformatf("snapshot %0d", kind);
    return "unknown contents";
  endfunction

  // ----------------------------------------------------------------------
  // Port engine
  // ----------------------------------------------------------------------

  function automatic bit clk_in_reset();
    return clk_reset_seen && (rst_n !== 1'b1 || edge_number < 0);
  endfunction

  function automatic bit ready_value(input int mode);
    if (mode == READY_ALWAYS) return 1'b1;
    if (mode == READY_RANDOM) return random_percent(55);
    return 1'b0;
  endfunction

  function automatic void drive_random_inputs(input bit with_test_inputs);
    mod_bits       = 16'(random_word());
    cfg_valid      = 1'(random_word());
    cfg_data       = random_word();
    rsp_ready      = 1'(random_word());
    cube_req_valid = 1'(random_word());
    cube_req_addr  = 12'(random_word());
    cube_rd_ready  = 1'(random_word());
    chirp_strobe   = 1'(random_word());
    scan_in        = 8'(random_word());
    scan_tck_in    = 1'(random_word());
    scan_en        = with_test_inputs ? 1'(random_word()) : 1'b0;
    test_mode      = with_test_inputs ? 1'(random_word()) : 1'b0;
  endfunction

  bit random_test_inputs = 1'b0;

  function automatic void drive_modulator(input int upcoming);
    if (mod_source == MOD_CASE) begin
      if (upcoming >= 0 && upcoming < case_word_count) begin
        mod_bits = case_mod_words[upcoming][15:0];
      end else begin
        mod_bits = 16'h0000;
      end
    end else begin
      mod_bits = mod_pattern;
    end
  endfunction

  function automatic void drive_strobe(input int upcoming);
    chirp_strobe = 1'b0;
    while (strobe_edges.size() > 0 && strobe_edges[0] < upcoming) begin
      report_error($sformatf("the strobe for edge %0d was scheduled after its edge", strobe_edges[0]));
      void'(strobe_edges.pop_front());
    end
    if (strobe_edges.size() > 0 && strobe_edges[0] == upcoming) begin
      chirp_strobe = 1'b1;
      void'(strobe_edges.pop_front());
    end
  endfunction

  function automatic void link_cycle(input int upcoming, input bit in_reset);
    if (!cfg_pending) begin
      if (cfg_words.size() > 0 && (!cfg_gaps || random_percent(70))) begin
        cfg_valid   = 1'b1;
        cfg_data    = cfg_words[0];
        cfg_pending = 1'b1;
      end else begin
        cfg_valid = 1'b0;
        cfg_data  = random_word();
      end
    end
    if (cfg_pending && !in_reset) begin
      if (cfg_ready === 1'b1) begin
        void'(cfg_words.pop_front());
        cfg_pending        = 1'b0;
        cfg_taken_count++;
        cfg_last_take_edge = upcoming;
        if (cfg_first_take_edge == -1000) cfg_first_take_edge = upcoming;
      end else begin
        cfg_stall_cycles++;
      end
    end
  endfunction

  function automatic void response_word(input logic [31:0] word);
    int count;
    rsp_stream.push_back(word);
    rsp_word_total++;
    if (rsp_words_remaining > 0) begin
      rsp_words_remaining--;
      return;
    end
    count = int'(word[23:15]);
    if (word[14:10] !== 5'd0) begin
      report_error($sformatf("response header %08h has bits 14:10 set", word));
    end
    if (word[27:24] > STATUS_BUSY) begin
      report_error($sformatf("response header %08h has an undefined status", word));
    end
    if (word[27:24] != STATUS_DONE && count != 0) begin
      report_error($sformatf("response header %08h reports an error with data words", word));
    end
    rsp_words_remaining = count;
  endfunction

  function automatic void response_cycle(input bit in_reset);
    rsp_ready = ready_value(rsp_ready_mode);
    if (in_reset) return;
    if (rsp_stalled) begin
      if (rsp_valid !== 1'b1) begin
        report_error("rsp_valid fell before rsp_ready took its word");
      end else if (rsp_data !== rsp_stalled_data) begin
        report_error($sformatf("rsp_data changed from %08h to %08h while waiting for rsp_ready", rsp_stalled_data, rsp_data));
      end
    end
    if (rsp_valid === 1'b1) begin
      if (rsp_ready) begin
        response_word(rsp_data);
        rsp_stalled = 1'b0;
      end else begin
        rsp_stalled      = 1'b1;
        rsp_stalled_data = rsp_data;
      end
    end else begin
      if (rsp_valid !== 1'b0) report_error("rsp_valid is unknown");
      rsp_stalled = 1'b0;
    end
  endfunction

  function automatic void accept_read(input int upcoming);
    logic [11:0] address;
    int          kind;
    int          chirp;
    int          kind_a;
    int          kind_b;
    address = request_addresses.pop_front();
    kind    = request_kinds.pop_front();
    chirp   = int'(address[11:8]);
    kind_a  = kind;
    kind_b  = KIND_NONE;
    if (kind == KIND_LIVE) begin
      kind_a = content_kind_a[chirp];
      kind_b = content_kind_b[chirp];
      if (done_expected_chirp.size() > 0 && done_expected_chirp[0] == chirp) begin
        // the chirp may be half written, so each word is old or new
        if (kind_b != KIND_NONE) kind_a = KIND_UNKNOWN;
        kind_b = done_expected_kind[0];
      end
    end
    flight_address.push_back(address);
    flight_accept_edge.push_back(upcoming);
    flight_ready_low.push_back(1'b0);
    flight_kind_a.push_back(kind_a);
    flight_kind_b.push_back(kind_b);
    cube_pending = 1'b0;
    cube_accept_count++;
    cube_last_accept_cycle = clk_cycle + 1;
    if (cube_first_accept_edge == -1000) cube_first_accept_edge = upcoming;
  endfunction

  function automatic void check_read_offer(input int offer_edge);
    int accept_edge;
    bit ready_low;
    accept_edge = flight_accept_edge[0];
    ready_low   = flight_ready_low[0];
    if (offer_edge < accept_edge + 4) begin
      report_error($sformatf("cube read of %03h taken at edge %0d is offered at edge %0d, before edge t + 4",
                             flight_address[0], accept_edge, offer_edge));
    end else if (previous_take_edge < accept_edge + 4) begin
      if (!ready_low && offer_edge != accept_edge + 4) begin
        report_error($sformatf("cube read of %03h taken at edge %0d with cube_req_ready high after it is offered at edge %0d, not t + 4",
                               flight_address[0], accept_edge, offer_edge));
      end else if (ready_low && offer_edge > accept_edge + 5) begin
        report_error($sformatf("cube read of %03h taken at edge %0d is offered at edge %0d, after t + 5",
                               flight_address[0], accept_edge, offer_edge));
      end
      if (ready_low && offer_edge == accept_edge + 5) begin
        conflict_count[flight_address[0][10:8]]++;
      end
    end
  endfunction

  function automatic void check_read_overdue(input int upcoming);
    int accept_edge;
    int bound;
    accept_edge = flight_accept_edge[0];
    if (previous_take_edge >= accept_edge + 4) return;
    bound = flight_ready_low[0] ? accept_edge + 5 : accept_edge + 4;
    if (upcoming > bound) begin
      report_error($sformatf("cube read of %03h taken at edge %0d is still not offered at edge %0d",
                             flight_address[0], accept_edge, upcoming));
      front_late_reported = 1'b1;
    end
  endfunction

  function automatic void take_read(input int upcoming, input logic [63:0] data);
    logic [11:0] address;
    int          kind_a;
    int          kind_b;
    int          result_a;
    int          result_b;
    int          result;
    int          chirp;
    address = flight_address.pop_front();
    kind_a  = flight_kind_a.pop_front();
    kind_b  = flight_kind_b.pop_front();
    void'(flight_accept_edge.pop_front());
    void'(flight_ready_low.pop_front());
    front_offered       = 1'b0;
    front_late_reported = 1'b0;
    previous_take_edge  = upcoming;
    cube_take_count++;
    if (read_log_enabled) begin
      read_log_address.push_back(address);
      read_log_data.push_back(data);
    end
    chirp    = int'(address[11:8]);
    result_a = kind_check(kind_a, address, data);
    result   = result_a;
    if (kind_b != KIND_NONE) begin
      result_b = kind_check(kind_b, address, data);
      if (result_a == 1 || result_b == 1) result = 1;
      else if (result_a == -1 || result_b == -1) result = -1;
      else result = 0;
    end
    if (result == 0) begin
      if (kind_b == KIND_NONE) begin
        report_error($sformatf("cube word %03h (chirp %0d, channel %0d, bin %0d) reads %016h, expected %016h from %s",
                               address, chirp, address[7:6], address[5:0], data, kind_word(kind_a, address), kind_text(kind_a)));
      end else begin
        report_error($sformatf("cube word %03h (chirp %0d, channel %0d, bin %0d) reads %016h, expected %016h or %016h",
                               address, chirp, address[7:6], address[5:0], data, kind_word(kind_a, address), kind_word(kind_b, address)));
      end
    end
    if (result == 1) begin
      cube_checked_count++;
      if (kind_b == KIND_NONE && kind_a >= 0 && kind_a < MAXIMUM_SNAPSHOTS && !word_checked.exists(CUBE_WORDS*kind_a + int'(address))) begin
        word_checked[CUBE_WORDS*kind_a + int'(address)] = 1'b1;
        bins_checked[CHIRPS*kind_a + chirp] += 2;
      end
    end
  endfunction

  function automatic void cube_cycle(input int upcoming, input bit in_reset);
    cube_rd_ready = ready_value(cube_rd_ready_mode);
    if (!in_reset) begin

      // conflict marker of the read taken at the previous edge
      if (flight_accept_edge.size() > 0 && flight_accept_edge[flight_accept_edge.size()-1] == upcoming - 1) begin
        flight_ready_low[flight_ready_low.size()-1] = (cube_req_ready !== 1'b1);
      end

      // read data
      if (cube_stalled) begin
        if (cube_rd_valid !== 1'b1) begin
          report_error("cube_rd_valid fell before cube_rd_ready took its word");
        end else if (cube_rd_data !== cube_stalled_data) begin
          report_error("cube_rd_data changed while waiting for cube_rd_ready");
        end
      end
      if (cube_rd_valid === 1'b1) begin
        if (flight_address.size() == 0) begin
          report_error($sformatf("cube_rd_valid is high with no read in flight (data %016h)", cube_rd_data));
          cube_stalled = 1'b0;
        end else begin
          if (!front_offered) begin
            front_offered = 1'b1;
            check_read_offer(upcoming);
          end
          if (cube_rd_ready) begin
            take_read(upcoming, cube_rd_data);
            cube_stalled = 1'b0;
          end else begin
            cube_stalled      = 1'b1;
            cube_stalled_data = cube_rd_data;
          end
        end
      end else begin
        if (cube_rd_valid !== 1'b0) report_error("cube_rd_valid is unknown");
        cube_stalled = 1'b0;
        if (flight_address.size() > 0 && !front_offered && !front_late_reported) begin
          check_read_overdue(upcoming);
        end
      end
    end

    // requests
    if (!cube_pending) begin
      if (request_addresses.size() > 0 && (!cube_gaps || random_percent(60))) begin
        cube_req_valid = 1'b1;
        cube_req_addr  = request_addresses[0];
        cube_pending   = 1'b1;
      end else begin
        cube_req_valid = 1'b0;
        cube_req_addr  = 12'(random_word());
      end
    end
    if (!in_reset) begin
      if (cube_pending) begin
        if (cube_req_ready === 1'b1) begin
          accept_read(upcoming);
        end else begin
          cube_stall_cycles++;
        end
      end
      if (expect_cube_ready_low && cube_req_ready !== 1'b0) begin
        report_error("cube_req_ready is not low during memory BIST");
      end
    end
  endfunction

  function automatic void done_cycle(input int upcoming, input bit in_reset);
    int chirp;
    if (in_reset) return;
    if (cube_wr_done === 1'b1) begin
      chirp = int'(cube_wr_chirp);
      done_count++;
      done_log_chirp.push_back(chirp);
      done_log_edge.push_back(upcoming);
      if (chirp >= CHIRPS) begin
        report_error($sformatf("cube_wr_done names chirp %0d, beyond the cube", chirp));
        chirp = chirp % CHIRPS;
      end
      if (!done_strict) begin
        content_kind_a[chirp] = KIND_UNKNOWN;
        content_kind_b[chirp] = KIND_NONE;
      end else if (done_expected_chirp.size() == 0) begin
        report_error($sformatf("unexpected cube_wr_done for chirp %0d", chirp));
        content_kind_a[chirp] = KIND_UNKNOWN;
        content_kind_b[chirp] = KIND_NONE;
      end else if (done_expected_chirp[0] != chirp) begin
        report_error($sformatf("cube_wr_done for chirp %0d, expected chirp %0d", chirp, done_expected_chirp[0]));
        content_kind_a[chirp] = KIND_UNKNOWN;
        content_kind_b[chirp] = KIND_NONE;
        content_kind_a[done_expected_chirp[0]] = KIND_UNKNOWN;
        void'(done_expected_chirp.pop_front());
        void'(done_expected_kind.pop_front());
      end else begin
        content_kind_a[chirp] = done_expected_kind[0];
        content_kind_b[chirp] = KIND_NONE;
        void'(done_expected_chirp.pop_front());
        void'(done_expected_kind.pop_front());
      end
    end else if (cube_wr_done !== 1'b0) begin
      report_error("cube_wr_done is unknown");
    end
  endfunction

  function automatic void check_reset_outputs(input string moment);
    if (cfg_ready !== 1'b0) report_error({"cfg_ready is not low ", moment});
    if (cube_req_ready !== 1'b0) report_error({"cube_req_ready is not low ", moment});
    if (rsp_valid !== 1'b0) report_error({"rsp_valid is not low ", moment});
    if (cube_rd_valid !== 1'b0) report_error({"cube_rd_valid is not low ", moment});
    if (cube_wr_done !== 1'b0) report_error({"cube_wr_done is not low ", moment});
  endfunction

  always @(negedge clk) begin
    int  upcoming;
    bit  in_reset;
    if (engine_on && clk_cycle > 0) begin
      upcoming = edge_number + 1;
      in_reset = clk_in_reset();
      if (random_inputs) begin
        drive_random_inputs(random_test_inputs);
      end else if (!clk_reset_seen) begin
        cfg_valid      = 1'b0;
        cube_req_valid = 1'b0;
        chirp_strobe   = 1'b0;
        mod_bits       = 16'h0000;
      end else begin
        scan_en     = 1'b0;
        test_mode   = test_mode_level;
        scan_in     = 8'h00;
        scan_tck_in = 1'b0;
        drive_modulator(upcoming);
        drive_strobe(upcoming);
        link_cycle(upcoming, in_reset);
        response_cycle(in_reset);
        // a read taken at the edge of a completion must see the new words
        done_cycle(upcoming, in_reset);
        cube_cycle(upcoming, in_reset);
      end
      if (in_reset) check_reset_outputs("while the clk domain is in reset");
    end
  end

  // tdr_tdo while the tck domain is in reset, checked 1 ns after each tck edge
  longint tck_cycle = 0;

  always @(posedge tck) begin
    tck_cycle <= tck_cycle + 1;
  end

  always @(posedge tck or negedge tck) begin
    #(1.0);
    if (tck_cycle > 0 && trst_n === 1'b0 && tdr_tdo !== 1'b0) begin
      report_error("tdr_tdo is not low while trst_n is low");
    end
  end

  // ----------------------------------------------------------------------
  // Waiting
  // ----------------------------------------------------------------------

  real clk_quarter_ns;

  task automatic wait_clocks(input int count);
    repeat (count) @(posedge clk);
    #(0.001);
  endtask

  task automatic wait_until_edge(input int target);
    while (edge_number < target) wait_clocks(1);
  endtask

  task automatic wait_done_count(input int target, input int limit, input string what);
    int waited;
    waited = 0;
    while (done_count < target) begin
      wait_clocks(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: cube_wr_done count is %0d after %0d cycles, expected %0d", what, done_count, limit, target));
        return;
      end
    end
  endtask

  task automatic wait_expected_done(input int limit, input string what);
    int waited;
    waited = 0;
    while (done_expected_chirp.size() > 0) begin
      wait_clocks(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: no cube_wr_done for chirp %0d within %0d cycles", what, done_expected_chirp[0], limit));
        return;
      end
    end
  endtask

  task automatic wait_cube_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (request_addresses.size() > 0 || cube_pending || flight_address.size() > 0) begin
      wait_clocks(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: %0d requests and %0d reads still open after %0d cycles",
                               what, request_addresses.size(), flight_address.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_link_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (cfg_words.size() > 0) begin
      wait_clocks(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: %0d configuration words still not taken after %0d cycles", what, cfg_words.size(), limit));
        return;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  function automatic void clear_on_clk_reset();
    int chirp;
    cfg_words.delete();
    cfg_pending = 1'b0;
    rsp_stream.delete();
    rsp_stalled         = 1'b0;
    rsp_words_remaining = 0;
    request_addresses.delete();
    request_kinds.delete();
    cube_pending = 1'b0;
    flight_address.delete();
    flight_accept_edge.delete();
    flight_ready_low.delete();
    flight_kind_a.delete();
    flight_kind_b.delete();
    front_offered       = 1'b0;
    front_late_reported = 1'b0;
    cube_stalled        = 1'b0;
    previous_take_edge  = -1000;
    strobe_edges.delete();
    cfg_first_take_edge    = -1000;
    cube_first_accept_edge = -1000;

    // a chirp cut off in its writes keeps a mix of old and new words
    if (done_expected_chirp.size() > 0) begin
      chirp = done_expected_chirp[0];
      if (content_kind_b[chirp] != KIND_NONE) content_kind_a[chirp] = KIND_UNKNOWN;
      content_kind_b[chirp] = done_expected_kind[0];
    end
    done_expected_chirp.delete();
    done_expected_kind.delete();
  endfunction

  task automatic drop_clk_reset();
    rst_n          = 1'b0;
    clk_reset_seen = 1'b1;
    clear_on_clk_reset();
    #(0.001);
    check_reset_outputs("right after rst_n fell");
  endtask

  task automatic assert_clk_reset();
    @(posedge clk);
    #(clk_quarter_ns);
    drop_clk_reset();
  endtask

  task automatic release_clk_reset();
    @(posedge clk);
    #(clk_quarter_ns);
    rst_n       = 1'b1;
    edge_number = -3;
  endtask

  task automatic pulse_clk_reset(input int cycles);
    assert_clk_reset();
    repeat (cycles - 1) @(posedge clk);
    release_clk_reset();
  endtask

  // Test mode takes rst_n straight to every register, so a pulse between two clk edges
  // resets the clk domain with no edge inside it, and the next edge is edge 0.
  task automatic pulse_test_mode_reset();
    #(1.0);
    drop_clk_reset();
    #(1.0);
    rst_n       = 1'b1;
    edge_number = -1;
  endtask

  task automatic assert_test_reset(input bit with_tap);
    @(negedge tck);
    trst_n = 1'b0;
    if (with_tap) tap_trst_n = 1'b0;
    #(0.001);
    if (tdr_tdo !== 1'b0) report_error("tdr_tdo is not low right after trst_n fell");
  endtask

  task automatic pulse_test_reset(input int cycles, input bit with_tap);
    assert_test_reset(with_tap);
    repeat (cycles) @(negedge tck);
    trst_n     = 1'b1;
    tap_trst_n = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // TAP and test data register
  // ----------------------------------------------------------------------

  bit          tap_sampled_tdo;
  logic [15:0] tdr_captured;
  int          tdr_capture_edge;
  int          tdr_update_edge;
  longint      tdr_capture_cycle;
  longint      tdr_update_cycle;
  bit          bist_busy;
  bit          bist_done;
  bit          bist_request_held;
  logic [12:0] bist_fail;

  task automatic tap_step(input bit tms_value, input bit tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tap_sampled_tdo = tap_tdo;
  endtask

  task automatic tap_idle(input int cycles);
    repeat (cycles) tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index]);
      captured[index] = tap_sampled_tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    if (captured[1:0] !== 2'b01) report_error("the TAP controller model did not capture 01 in its instruction register");
  endtask

  // From Run-Test/Idle through Capture-DR, 16 shifts and Update-DR back to Run-Test/Idle
  task automatic tdr_scan(input logic [15:0] shift_in);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tdr_capture_edge  = edge_number;
    tdr_capture_cycle = clk_cycle;
    for (int index = 0; index < 16; index++) begin
      tap_step(index == 15, shift_in[index]);
      tdr_captured[index] = tap_sampled_tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tdr_update_edge  = edge_number;
    tdr_update_cycle = clk_cycle;
  endtask

  task automatic bist_scan(input bit request, input logic [12:0] mask);
    tdr_scan({2'b00, mask, request});
    bist_busy         = tdr_captured[0];
    bist_done         = tdr_captured[1];
    bist_fail         = tdr_captured[14:2];
    bist_request_held = tdr_captured[15];
  endtask

  task automatic expect_bist_status(input bit busy, input bit done, input bit request, input string what,
                                    input logic [12:0] fail = 13'd0);
    if (bist_busy !== busy || bist_done !== done || bist_request_held !== request || bist_fail !== fail) begin
      report_error($sformatf("%s: TDR captured busy %0d done %0d request %0d fail %04h, expected busy %0d done %0d request %0d fail %04h",
                             what, bist_busy, bist_done, bist_request_held, bist_fail, busy, done, request, fail));
    end
  endtask

  // Polls with the same request and mask until done. The run cannot end before the request's
  // update edge plus the March accesses of every port phase that the mask selects.
  longint bist_first_busy_cycle;
  longint bist_last_busy_cycle;

  // The fail bits are taken just ahead of done, so a capture may show them a scan early.
  task automatic bist_wait_done(input logic [12:0] mask, input longint request_cycle, input int minimum_cycles,
                                input int maximum_cycles, input string what, input logic [12:0] expected_fail = 13'd0);
    bit     seen_busy;
    longint elapsed;
    seen_busy             = 1'b0;
    bist_first_busy_cycle = 0;
    forever begin
      bist_scan(1'b1, mask);
      elapsed = tdr_capture_cycle - request_cycle;
      if (bist_done === 1'b1 ? bist_fail !== expected_fail : bist_fail !== 13'd0 && bist_fail !== expected_fail) begin
        report_error($sformatf("%s: fail bits %04h, expected %04h at done", what, bist_fail, expected_fail));
      end
      if (bist_request_held !== 1'b1) report_error($sformatf("%s: the held request reads 0 during the run", what));
      if (bist_done === 1'b1) begin
        if (elapsed < longint'(minimum_cycles)) begin
          report_error($sformatf("%s: done after %0d clk cycles, before the %0d that the selected macros need", what, elapsed, minimum_cycles));
        end
        if (elapsed > longint'(maximum_cycles)) begin
          report_error($sformatf("%s: done after %0d clk cycles, beyond %0d", what, elapsed, maximum_cycles));
        end
        if (!seen_busy) report_error($sformatf("%s: busy was never captured high", what));
        $display("run %s: %s done in under %0d clk cycles", test_name, what, elapsed);
        return;
      end
      if (bist_busy === 1'b1) begin
        if (!seen_busy) bist_first_busy_cycle = tdr_capture_cycle;
        seen_busy            = 1'b1;
        bist_last_busy_cycle = tdr_capture_cycle;
      end
      if (elapsed > longint'(maximum_cycles) + 2000) begin
        report_error($sformatf("%s: no done after %0d clk cycles", what, elapsed));
        return;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Configuration link
  // ----------------------------------------------------------------------

  logic [31:0] response_header;
  logic [31:0] response_data[$];
  bit          response_received;
  logic [15:0] window_shadow [0:WINDOW_WORDS-1];

  function automatic logic [31:0] request_header(input logic [3:0] opcode, input int count, input int length, input int address);
    return {opcode, 9'(count), 9'(length), 10'(address)};
  endfunction

  function automatic logic [31:0] reply_header(input logic [3:0] opcode, input logic [3:0] status, input int count, input int address);
    return {opcode, status, 9'(count), 5'd0, 10'(address)};
  endfunction

  function automatic void send_word(input logic [31:0] word);
    cfg_words.push_back(word);
  endfunction

  task automatic receive_response(input string what, input int limit);
    int waited;
    int count;
    waited            = 0;
    response_received = 1'b0;
    response_data.delete();
    while (rsp_stream.size() == 0) begin
      wait_clocks(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: no response after %0d cycles", what, limit));
        return;
      end
    end
    response_header = rsp_stream.pop_front();
    count           = int'(response_header[23:15]);
    while (response_data.size() < count) begin
      if (rsp_stream.size() > 0) begin
        response_data.push_back(rsp_stream.pop_front());
      end else begin
        wait_clocks(1);
        waited++;
        if (waited > limit) begin
          report_error($sformatf("%s: %0d of %0d response words after %0d cycles", what, response_data.size(), count, limit));
          return;
        end
      end
    end
    response_received = 1'b1;
  endtask

  task automatic expect_response(input string what, input logic [31:0] header);
    receive_response(what, 20000);
    if (response_received && response_header !== header) begin
      report_error($sformatf("%s: response header %08h, expected %08h", what, response_header, header));
    end
  endtask

  task automatic register_write(input int address, input logic [31:0] value);
    send_word(request_header(OPCODE_REGISTER_WRITE, 1, 0, address));
    send_word(value);
    expect_response($sformatf("register write to %0d", address), reply_header(OPCODE_REGISTER_WRITE, STATUS_DONE, 1 - 1, address));
  endtask

  task automatic register_read(input int address, output logic [31:0] value);
    send_word(request_header(OPCODE_REGISTER_READ, 0, 1, address));
    expect_response($sformatf("register read of %0d", address), reply_header(OPCODE_REGISTER_READ, STATUS_DONE, 1, address));
    value = (response_received && response_data.size() == 1) ? response_data[0] : 32'hDEAD_0000;
  endtask

  task automatic check_register(input int address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: register %0d reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    register_read(REGISTER_STATUS, value);
  endtask

  task automatic window_write(input int address, input int count);
    send_word(request_header(OPCODE_WINDOW_WRITE, count, 0, address));
    for (int index = 0; index < count; index++) begin
      send_word({16'(random_word()), window_shadow[address+index]});
    end
    expect_response($sformatf("window write of %0d words at %0d", count, address), reply_header(OPCODE_WINDOW_WRITE, STATUS_DONE, 0, address));
  endtask

  task automatic window_check(input int address, input int length, input string what);
    int mismatches;
    send_word(request_header(OPCODE_WINDOW_READ, 0, length, address));
    expect_response(what, reply_header(OPCODE_WINDOW_READ, STATUS_DONE, length, address));
    if (!response_received) return;
    mismatches = 0;
    for (int index = 0; index < length && index < response_data.size(); index++) begin
      if (response_data[index] !== {16'h0000, window_shadow[address+index]}) begin
        mismatches++;
        if (mismatches <= 4) begin
          report_error($sformatf("%s: coefficient %0d reads %08h, expected %04h", what, address + index, response_data[index], window_shadow[address+index]));
        end
      end
    end
    if (mismatches > 4) report_error($sformatf("%s: %0d coefficients differ", what, mismatches));
  endtask

  // Coefficients 0x3FFF, 0x4000 and 0x4001 weight every level of the profiles alike
  task automatic load_constant_window(input bit varied);
    for (int index = 0; index < WINDOW_WORDS; index++) begin
      window_shadow[index] = varied ? 16'(16'h3FFF + random_below(3)) : 16'h4000;
    end
    window_write(0, WINDOW_WORDS);
  endtask

  task automatic expect_registers_reset(input string what);
    send_word(request_header(OPCODE_REGISTER_READ, 0, REGISTER_COUNT, 0));
    expect_response(what, reply_header(OPCODE_REGISTER_READ, STATUS_DONE, REGISTER_COUNT, 0));
    if (response_received && response_data.size() == REGISTER_COUNT) check_reset_values(what);
  endtask

  function automatic void check_reset_values(input string what);
    logic [31:0] expected [0:REGISTER_COUNT-1];
    expected[REGISTER_ID]        = ID_VALUE;
    expected[REGISTER_CONTROL]   = 32'h0;
    expected[REGISTER_SKIP]      = 32'h0;
    expected[REGISTER_FRAME]     = 32'd15;
    expected[REGISTER_DC_SHIFT]  = 32'd10;
    expected[REGISTER_FFT_SCALE] = 32'hFF;
    expected[REGISTER_STATUS]    = 32'h0;
    expected[REGISTER_REFUSED]   = 32'h0;
    expected[REGISTER_ACCEPTED]  = 32'h0;
    expected[REGISTER_GEOMETRY]  = GEOMETRY_VALUE;
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (response_data[index] !== expected[index]) begin
        report_error($sformatf("%s: register %0d reads %08h, reset value %08h", what, index, response_data[index], expected[index]));
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Passes of constant input
  // ----------------------------------------------------------------------

  task automatic read_chirp(input int chirp, input int kind, input string what);
    for (int word = 0; word < WORDS_PER_CHIRP; word++) begin
      request_addresses.push_back({4'(chirp), 8'(word)});
      request_kinds.push_back(kind);
    end
    wait_cube_idle(20000, what);
    if (kind >= 0) begin
      content_kind_a[chirp] = kind;
      content_kind_b[chirp] = KIND_NONE;
    end
  endtask

  // One strobe after the given delay; the chirp's completion must follow, and its words are read
  task automatic constant_pass(input int profile, input int chirp, input int delay, input int skip, input string what);
    done_expected_chirp.push_back(chirp);
    done_expected_kind.push_back(KIND_CONSTANT + profile);
    strobe_edges.push_back(edge_number + delay);
    wait_expected_done(delay + SLOT_CYCLES * skip + 8000, what);
    read_chirp(chirp, KIND_CONSTANT + profile, what);
  endtask

  function automatic int first_slot_after(input int decision_edge);
    if (decision_edge < FIRST_SLOT_EDGE) return 0;
    return (decision_edge - FIRST_SLOT_EDGE) / SLOT_CYCLES + 1;
  endfunction

  function automatic int slot_edge(input int slot);
    return SLOT_CYCLES * slot + FIRST_SLOT_EDGE;
  endfunction

  // ----------------------------------------------------------------------
  // Power-on
  // ----------------------------------------------------------------------

  task automatic reset_both_domains();
    fork
      pulse_test_reset(TCK_RESET_CYCLES, 1'b1);
      pulse_clk_reset(CLK_RESET_CYCLES);
    join
  endtask

  task automatic start_block();
    reset_both_domains();
    tap_idle(2);
    tap_load_instruction(TDR_INSTRUCTION);
  endtask

  // ----------------------------------------------------------------------
  // Test cases of the reference model
  // ----------------------------------------------------------------------

  string case_folder;

  function automatic bit case_file_present(input string name);
    int handle;
    handle = $fopen({case_folder, name}, "r");
    if (handle == 0) begin
      report_error({"test case file ", case_folder, name, " cannot be opened"});
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Counts the filled lines at the front and checks that exactly the expected number is there
  function automatic void check_line_count(input string name, input int filled, input int expected, input bit overflow);
    if (filled != expected || overflow) begin
      report_error($sformatf("test case file %s%s holds %0d%s lines, expected %0d", case_folder, name, filled,
                             overflow ? " or more" : "", expected));
    end
  endfunction

  function automatic int snapshot_for_done(input int index);
    int chirp;
    int needed;
    chirp = int'(case_done[index][7:0]);
    for (int snapshot = 0; snapshot < case_snapshot_count; snapshot++) begin
      needed = int'(case_parameters[12+case_snapshot_count+snapshot][31:0]);
      if (needed > index) begin
        for (int later = index + 1; later < needed; later++) begin
          if (int'(case_done[later][7:0]) == chirp) return KIND_UNKNOWN;
        end
        if (case_written[CHIRPS*snapshot+chirp] !== 5'd1) return KIND_UNKNOWN;
        return snapshot;
      end
    end
    return KIND_UNKNOWN;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    int filled;
    int lines;
    loaded      = 1'b0;
    case_folder = {"tests/cases/", name, "/"};
    if (!case_file_present("params.hex")) return;
    if (!case_file_present("mod_bits.hex")) return;
    if (!case_file_present("window.hex")) return;
    if (!case_file_present("strobes.hex")) return;
    if (!case_file_present("done.hex")) return;
    if (!case_file_present("written.hex")) return;
    if (!case_file_present("cube.hex")) return;

    // parameters
    for (int index = 0; index <= PARAMETER_WORDS; index++) case_parameters[index] = {1'b1, 32'h0};
    $readmemh({case_folder, "params.hex"}, case_parameters);
    for (filled = 0; filled <= PARAMETER_WORDS && case_parameters[filled][32] == 1'b0; filled++) begin
    end
    if (filled < 12) begin
      check_line_count("params.hex", filled, 12, 1'b0);
      return;
    end
    case_skip           = int'(case_parameters[0][31:0]);
    case_frame          = int'(case_parameters[1][31:0]);
    case_strobe_count   = int'(case_parameters[2][31:0]);
    case_word_count     = int'(case_parameters[3][31:0]);
    case_fft_scale      = int'(case_parameters[5][31:0]);
    case_accepted       = int'(case_parameters[6][31:0]);
    case_refused        = int'(case_parameters[7][31:0]);
    case_done_count     = int'(case_parameters[8][31:0]);
    case_snapshot_count = int'(case_parameters[10][31:0]);
    case_saturation     = int'(case_parameters[11][31:0]);
    if (case_snapshot_count > MAXIMUM_SNAPSHOTS) begin
      report_error($sformatf("test case %s has %0d snapshots, more than the bench holds", name, case_snapshot_count));
      return;
    end
    check_line_count("params.hex", filled, 12 + 2 * case_snapshot_count, filled > PARAMETER_WORDS);
    if (case_parameters[4][31:0] != 32'd10 || case_parameters[9][31:0] != 32'd0) begin
      report_error($sformatf("test case %s sets DC_SHIFT %0d and dc_bypass %0d; the bench keeps the reset values 10 and 0",
                             name, case_parameters[4][31:0], case_parameters[9][31:0]));
    end
    if (case_skip > 4095 || case_frame > 15 || case_fft_scale > 255) begin
      report_error($sformatf("test case %s has SKIP %0d, FRAME %0d or FFT_SCALE %0d out of range", name, case_skip, case_frame, case_fft_scale));
    end
    if (case_strobe_count > MAXIMUM_STROBES || case_word_count >= MAXIMUM_MOD_WORDS || case_done_count > MAXIMUM_DONES) begin
      report_error($sformatf("test case %s is larger than the bench holds", name));
      return;
    end

    // modulator words
    for (int index = 0; index <= MAXIMUM_MOD_WORDS; index++) case_mod_words[index] = {1'b1, 16'h0};
    $readmemh({case_folder, "mod_bits.hex"}, case_mod_words);
    for (filled = 0; filled < MAXIMUM_MOD_WORDS && case_mod_words[filled][16] == 1'b0; filled++) begin
    end
    check_line_count("mod_bits.hex", filled, case_word_count, 1'b0);

    // window
    for (int index = 0; index <= WINDOW_WORDS; index++) case_window[index] = {1'b1, 16'h0};
    $readmemh({case_folder, "window.hex"}, case_window);
    for (filled = 0; filled <= WINDOW_WORDS && case_window[filled][16] == 1'b0; filled++) begin
    end
    check_line_count("window.hex", filled, WINDOW_WORDS, 1'b0);

    // strobes
    for (int index = 0; index <= MAXIMUM_STROBES; index++) case_strobes[index] = {1'b1, 32'h0};
    $readmemh({case_folder, "strobes.hex"}, case_strobes);
    for (filled = 0; filled <= MAXIMUM_STROBES && case_strobes[filled][32] == 1'b0; filled++) begin
    end
    check_line_count("strobes.hex", filled, case_strobe_count, 1'b0);
    for (int index = 0; index < case_strobe_count; index++) begin
      if (index == 0 && case_strobes[0][31:0] < 32'd3000) begin
        report_error($sformatf("test case %s: first strobe at edge %0d, before edge 3000", name, case_strobes[0][31:0]));
      end
      if (index > 0 && case_strobes[index][31:0] < case_strobes[index-1][31:0] + 2) begin
        report_error($sformatf("test case %s: strobe %0d at edge %0d follows the last one too closely", name, index, case_strobes[index][31:0]));
      end
    end

    // completions
    for (int index = 0; index <= MAXIMUM_DONES; index++) case_done[index] = {1'b1, 8'h0};
    $readmemh({case_folder, "done.hex"}, case_done);
    for (filled = 0; filled <= MAXIMUM_DONES && case_done[filled][8] == 1'b0; filled++) begin
    end
    check_line_count("done.hex", filled, (case_done_count == 0) ? 1 : case_done_count, 1'b0);
    for (int index = 0; index < case_done_count; index++) begin
      if (int'(case_done[index][7:0]) >= CHIRPS) report_error($sformatf("test case %s: completion %0d names chirp %0d", name, index, case_done[index][7:0]));
    end

    // snapshots
    lines = (case_snapshot_count == 0) ? 1 : case_snapshot_count * CHIRPS;
    for (int index = 0; index <= MAXIMUM_SNAPSHOTS * CHIRPS; index++) case_written[index] = 5'h10;
    $readmemh({case_folder, "written.hex"}, case_written);
    for (filled = 0; filled <= MAXIMUM_SNAPSHOTS * CHIRPS && case_written[filled][4] == 1'b0; filled++) begin
    end
    if (case_snapshot_count > 0) check_line_count("written.hex", filled, lines, 1'b0);
    lines = (case_snapshot_count == 0) ? 1 : case_snapshot_count * CUBE_WORDS;
    for (int index = 0; index <= MAXIMUM_SNAPSHOTS * CUBE_WORDS; index++) case_cube[index] = {1'b1, 64'h0};
    $readmemh({case_folder, "cube.hex"}, case_cube);
    for (filled = 0; filled <= MAXIMUM_SNAPSHOTS * CUBE_WORDS && case_cube[filled][64] == 1'b0; filled++) begin
    end
    if (case_snapshot_count > 0) check_line_count("cube.hex", filled, lines, 1'b0);

    $display("run %s: case %s with %0d strobes, %0d completions, %0d snapshots over %0d edges",
             test_name, name, case_strobe_count, case_done_count, case_snapshot_count, case_word_count);
    loaded = (error_count == 0);
  endtask

  // Reset, then configure from edge 1, all before the first strobe
  task automatic start_case();
    mod_source = MOD_CASE;
    done_count = 0;
    done_log_chirp.delete();
    done_log_edge.delete();
    done_strict = 1'b1;
    for (int chirp = 0; chirp < CHIRPS; chirp++) begin
      content_kind_a[chirp] = KIND_UNKNOWN;
      content_kind_b[chirp] = KIND_NONE;
    end

    // the first packet waits at the link through the reset and goes at edge 1
    fork
      pulse_test_reset(TCK_RESET_CYCLES, 1'b1);
    join_none
    assert_clk_reset();
    for (int index = 0; index < case_done_count; index++) begin
      done_expected_chirp.push_back(int'(case_done[index][7:0]));
      done_expected_kind.push_back(snapshot_for_done(index));
    end
    for (int index = 0; index < case_strobe_count; index++) begin
      strobe_edges.push_back(int'(case_strobes[index][31:0]));
    end
    send_word(request_header(OPCODE_REGISTER_WRITE, 2, 0, REGISTER_SKIP));
    send_word(32'(case_skip));
    send_word(32'(case_frame));
    repeat (CLK_RESET_CYCLES - 1) @(posedge clk);
    release_clk_reset();
    expect_response("case setting of SKIP and FRAME", reply_header(OPCODE_REGISTER_WRITE, STATUS_DONE, 0, REGISTER_SKIP));
    register_write(REGISTER_FFT_SCALE, 32'(case_fft_scale));
    for (int index = 0; index < WINDOW_WORDS; index++) window_shadow[index] = case_window[index][15:0];
    window_write(0, WINDOW_WORDS);
    register_write(REGISTER_CONTROL, CONTROL_RUN);

    send_word(request_header(OPCODE_REGISTER_READ, 0, 5, REGISTER_CONTROL));
    expect_response("case configuration read-back", reply_header(OPCODE_REGISTER_READ, STATUS_DONE, 5, REGISTER_CONTROL));
    if (response_received) begin
      if (response_data[0] !== CONTROL_RUN || response_data[1] !== 32'(case_skip) || response_data[2] !== 32'(case_frame) ||
          response_data[3] !== 32'd10 || response_data[4] !== 32'(case_fft_scale)) begin
        report_error($sformatf("case configuration reads %08h %08h %08h %08h %08h", response_data[0], response_data[1],
                               response_data[2], response_data[3], response_data[4]));
      end
    end
    if (case_strobe_count > 0 && edge_number + 2 >= int'(case_strobes[0][31:0])) begin
      report_error("the case configuration did not finish before the first strobe");
    end
  endtask

  task automatic read_snapshot(input int snapshot);
    int start_edge;
    int needed;
    int stalls;
    int first_edge;
    start_edge = int'(case_parameters[12+snapshot][31:0]);
    needed     = int'(case_parameters[12+case_snapshot_count+snapshot][31:0]);
    wait_until_edge(start_edge - 1);
    wait_done_count(needed, 20000, $sformatf("snapshot %0d", snapshot));
    stalls     = cube_stall_cycles;
    first_edge = edge_number + 1;

    // Doppler order, every chirp of a bin word before the next, so the banks take turns
    for (int word = 0; word < WORDS_PER_CHIRP; word++) begin
      for (int chirp = 0; chirp < CHIRPS; chirp++) begin
        request_addresses.push_back({4'(chirp), 8'(word)});
        request_kinds.push_back(snapshot);
      end
    end
    wait_cube_idle(40000, $sformatf("snapshot %0d read", snapshot));
    stalls = cube_stall_cycles - stalls;
    $display("run %s: snapshot %0d read from edge %0d to %0d with %0d stall cycles", test_name, snapshot, first_edge, edge_number, stalls);
  endtask

  task automatic finish_case();
    logic [31:0] value;
    int          index;
    wait_until_edge(case_word_count);
    if (done_expected_chirp.size() > 0) begin
      report_error($sformatf("%0d expected completions did not come; the next is chirp %0d", done_expected_chirp.size(), done_expected_chirp[0]));
    end
    if (done_count != case_done_count) begin
      report_error($sformatf("%0d completions, the case expects %0d", done_count, case_done_count));
    end
    check_register(REGISTER_ACCEPTED, 32'(case_accepted), 32'hFFFF_FFFF, "ACCEPTED at the end of the case");
    check_register(REGISTER_REFUSED, 32'(case_refused), 32'hFFFF_FFFF, "REFUSED at the end of the case");
    read_status(value);
    if (value[0] !== case_saturation[0]) begin
      report_error($sformatf("STATUS[0] is %0d at the end of the case, expected %0d", value[0], case_saturation[0]));
    end
    index = case_strobe_count % (case_frame + 1);
    if (value[12:8] !== 5'(index) || value[4] !== 1'b0) begin
      report_error($sformatf("STATUS reads %08h at the end of the case; the next chirp index is %0d", value, index));
    end
  endtask

  // ----------------------------------------------------------------------
  // Run workload
  // ----------------------------------------------------------------------

  // The Doppler engine at its peak: a request in every cycle, in Doppler order (every chirp
  // of a bin word before the next word), from the first completed chirp to the end of the
  // case. A read of a chirp that the writer is filling may find the old or the new word.
  // At each snapshot's last completion the reads start the frame's whole cube again, each
  // word checked against the snapshot, so the frame is read in full within the frame gap.
  bit doppler_stop;

  task automatic doppler_reads();
    int word;
    int chirp;
    int snapshot;
    word     = 0;
    chirp    = 0;
    snapshot = 0;
    while (!doppler_stop) begin
      if (snapshot < case_snapshot_count && done_count >= int'(case_parameters[12+case_snapshot_count+snapshot][31:0])) begin
        while (request_addresses.size() > 1) begin
          void'(request_addresses.pop_back());
          void'(request_kinds.pop_back());
        end
        for (int index = 0; index < CUBE_WORDS; index++) begin
          request_addresses.push_back({4'(index % CHIRPS), 8'(index / CHIRPS)});
          request_kinds.push_back(snapshot);
        end
        $display("run %s: snapshot %0d read from edge %0d", test_name, snapshot, edge_number + 1);
        snapshot++;
        word  = 0;
        chirp = 0;
      end
      if (request_addresses.size() < 64) begin
        for (int index = 0; index < 256; index++) begin
          request_addresses.push_back({4'(chirp), 8'(word)});
          request_kinds.push_back(KIND_LIVE);
          chirp++;
          if (chirp == CHIRPS) begin
            chirp = 0;
            word  = (word + 1) % WORDS_PER_CHIRP;
          end
        end
      end
      wait_clocks(1);
    end

    // only the request on the port stays
    while (request_addresses.size() > 1) begin
      void'(request_addresses.pop_back());
      void'(request_kinds.pop_back());
    end
  endtask

  task automatic test_workload();
    bit  loaded;
    real interval_sum;
    int  intervals;
    int  minimum_bins;
    int  first_edge;
    int  accepts;
    int  stalls;
    int  conflicts;
    load_case("workload", loaded);
    if (!loaded) return;
    for (int index = 0; index < MAXIMUM_SNAPSHOTS * CHIRPS; index++) bins_checked[index] = 0;
    for (int bank = 0; bank < 8; bank++) conflict_count[bank] = 0;
    word_checked.delete();
    cube_rd_ready_mode = READY_ALWAYS;
    rsp_ready_mode     = READY_ALWAYS;
    cube_gaps          = 1'b0;
    start_case();

    // reads from the first completion to the end of the case
    wait_done_count(1, 20000, "first completion");
    first_edge   = edge_number + 1;
    accepts      = cube_accept_count;
    stalls       = cube_stall_cycles;
    doppler_stop = 1'b0;
    fork
      doppler_reads();
    join_none
    wait_until_edge(case_word_count - 8);
    doppler_stop = 1'b1;
    wait_cube_idle(100, "Doppler reads at the end of the case");
    accepts   = cube_accept_count - accepts;
    stalls    = cube_stall_cycles - stalls;
    conflicts = 0;
    for (int bank = 0; bank < 8; bank++) conflicts += conflict_count[bank];
    $display("run %s: Doppler reads from edge %0d to %0d: %0d words, %0d cycles without a word, %0d reads met a write",
             test_name, first_edge, edge_number, accepts, stalls, conflicts);
    if (stalls != conflicts) begin
      report_error($sformatf("the Doppler port waited %0d cycles for %0d write conflicts; only a conflict may hold a read back",
                             stalls, conflicts));
    end
    finish_case();

    // mean spacing of completions within a frame
    interval_sum = 0.0;
    intervals    = 0;
    for (int index = 1; index < done_log_chirp.size(); index++) begin
      if (done_log_chirp[index] == done_log_chirp[index-1] + 1) begin
        interval_sum += real'(done_log_edge[index] - done_log_edge[index-1]);
        intervals++;
      end
    end
    minimum_bins = 1 << 30;
    for (int snapshot = 0; snapshot < case_snapshot_count; snapshot++) begin
      for (int chirp = 0; chirp < CHIRPS; chirp++) begin
        if (case_written[CHIRPS*snapshot+chirp] === 5'd1 && bins_checked[CHIRPS*snapshot+chirp] < minimum_bins) begin
          minimum_bins = bins_checked[CHIRPS*snapshot+chirp];
        end
      end
    end
    if (intervals == 0 || minimum_bins == (1 << 30)) begin
      report_error("the workload gave no chirp spacing or no checked chirp");
      return;
    end
    $display("FIGURE chirp_cycles %0.1f", interval_sum / intervals);
    $display("FIGURE chirp_bins %0d", minimum_bins);
    if (interval_sum / intervals > 2048.0) report_error($sformatf("chirps complete every %0.1f cycles, more than 2048", interval_sum / intervals));
    if (minimum_bins < 512) report_error($sformatf("only %0d bins of a chirp were checked, fewer than 512", minimum_bins));
  endtask

  // ----------------------------------------------------------------------
  // Run cube, reads under writes and back-pressure
  // ----------------------------------------------------------------------

  bit cube_traffic_stop;

  task automatic cube_traffic();
    int chirp;
    while (!cube_traffic_stop) begin
      if (done_expected_chirp.size() > 0 && random_percent(50)) begin

        // a burst at the bank that the writer fills
        chirp              = done_expected_chirp[0];
        cube_rd_ready_mode = READY_ALWAYS;
        cube_gaps          = 1'b0;
        for (int index = 0; index < 48; index++) begin
          request_addresses.push_back({4'(chirp), 8'(random_word())});
          request_kinds.push_back(KIND_LIVE);
        end
      end else begin

        // anywhere, with gaps and back-pressure
        cube_rd_ready_mode = READY_RANDOM;
        cube_gaps          = 1'b1;
        for (int index = 0; index < 64; index++) begin
          request_addresses.push_back(12'(random_word()));
          request_kinds.push_back(KIND_LIVE);
        end
      end
      wait_cube_idle(5000, "cube traffic");
      wait_clocks(random_below(40) + 1);
    end
  endtask

  task automatic test_cube();
    bit loaded;
    load_case("workload", loaded);
    if (!loaded) return;
    for (int bank = 0; bank < 8; bank++) conflict_count[bank] = 0;
    rsp_ready_mode    = READY_RANDOM;
    cube_traffic_stop = 1'b0;
    start_case();
    fork
      cube_traffic();
      begin
        wait_done_count(case_done_count, 400000, "cube run");
        cube_traffic_stop = 1'b1;
      end
    join

    // the last frame once more, with back-pressure
    cube_rd_ready_mode = READY_RANDOM;
    cube_gaps          = 1'b1;
    for (int address = 0; address < CUBE_WORDS; address++) begin
      request_addresses.push_back(12'(address));
      request_kinds.push_back(KIND_LIVE);
    end
    wait_cube_idle(40000, "cube read after the last frame");
    if (done_expected_chirp.size() > 0) begin
      report_error($sformatf("%0d expected completions did not come", done_expected_chirp.size()));
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (conflict_count[bank] == 0) report_error($sformatf("no read met a write conflict in bank %0d", bank));
    end
    $display("run %s: %0d reads, %0d checked, conflicts by bank %0d %0d %0d %0d %0d %0d %0d %0d", test_name,
             cube_take_count, cube_checked_count, conflict_count[0], conflict_count[1], conflict_count[2], conflict_count[3],
             conflict_count[4], conflict_count[5], conflict_count[6], conflict_count[7]);
    check_register(REGISTER_ACCEPTED, 32'(case_accepted), 32'hFFFF_FFFF, "ACCEPTED after the cube run");
    check_register(REGISTER_REFUSED, 32'(case_refused), 32'hFFFF_FFFF, "REFUSED after the cube run");
  endtask

  // ----------------------------------------------------------------------
  // Run gate
  // ----------------------------------------------------------------------

  task automatic expect_status_bits(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_status(value);
    if ((value & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: STATUS reads %08h, expected %08h under mask %08h", what, value, expected, mask));
    end
  endtask

  task automatic wait_flush_over(input int limit, input string what);
    logic [31:0] value;
    int          start;
    start = edge_number;
    forever begin
      read_status(value);
      if (value[3] === 1'b0) return;
      if (edge_number - start > limit) begin
        report_error($sformatf("%s: the flush still runs after %0d cycles", what, limit));
        return;
      end
      wait_clocks(50);
    end
  endtask

  task automatic test_gate();
    bit loaded;
    int profile;
    int strobe_edge;
    int first_slot;
    int refused_edge;
    load_case("gate_timing", loaded);
    if (!loaded) return;
    start_case();
    for (int snapshot = 0; snapshot < case_snapshot_count; snapshot++) read_snapshot(snapshot);
    finish_case();

    // a skip of 100 slots, checked from the status bits
    mod_source  = MOD_PATTERN;
    mod_pattern = LEVEL_PATTERN;
    register_write(REGISTER_SKIP, 32'd100);
    register_write(REGISTER_FRAME, 32'd15);
    register_write(REGISTER_FFT_SCALE, 32'hFF);
    load_constant_window(1'b0);
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS | CONTROL_FLUSH);
    wait_flush_over(6000, "flush before the skip check");
    register_write(REGISTER_REFUSED, 32'h0);
    register_write(REGISTER_ACCEPTED, 32'h0);
    profile = define_profile(LEVEL_PATTERN, QUARTER, 8'hFF, 1'b1);

    strobe_edge = edge_number + 20;
    first_slot  = first_slot_after(strobe_edge + 2) + 100;
    done_expected_chirp.push_back(0);
    done_expected_kind.push_back(KIND_CONSTANT + profile);
    strobe_edges.push_back(strobe_edge);
    wait_until_edge(strobe_edge + 40);
    expect_status_bits(32'h1F1E, 32'h0104, "in the skip of chirp 0");

    // a strobe in another pass's skip is refused and still takes its index
    strobe_edges.push_back(edge_number + 80);
    wait_until_edge(edge_number + 100);
    expect_status_bits(32'h1F1E, 32'h0204, "after a strobe in the skip");
    check_register(REGISTER_REFUSED, 32'd1, 32'hFFFF_FFFF, "REFUSED after a strobe in the skip");
    wait_until_edge(slot_edge(first_slot) + 100);
    expect_status_bits(32'h1F1E, 32'h0202, "in the pass of chirp 0");

    // first slots on either side of the running pass's last slot
    refused_edge = slot_edge(first_slot + 155) - 3;
    strobe_edges.push_back(refused_edge);
    strobe_edges.push_back(refused_edge + 2);
    done_expected_chirp.push_back(3);
    done_expected_kind.push_back(KIND_CONSTANT + profile);
    wait_until_edge(refused_edge + 20);
    check_register(REGISTER_REFUSED, 32'd2, 32'hFFFF_FFFF, "REFUSED after a strobe whose first slot is the running pass's last");
    check_register(REGISTER_ACCEPTED, 32'd2, 32'hFFFF_FFFF, "ACCEPTED after a strobe whose first slot follows the running pass");
    expect_status_bits(32'h1F1E, 32'h0406, "with chirp 3 waiting behind chirp 0");
    wait_until_edge(slot_edge(first_slot + 256) + 100);
    expect_status_bits(32'h1F1E, 32'h0402, "in the pass of chirp 3");

    // a flush command waits for chirp 3 and pushes its bins out
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS | CONTROL_FLUSH);
    wait_expected_done(8000, "chirps 0 and 3");
    read_chirp(0, KIND_CONSTANT + profile, "chirp 0 after the skip");
    read_chirp(3, KIND_CONSTANT + profile, "chirp 3 behind chirp 0");
    wait_flush_over(6000, "flush after chirp 3");
    expect_status_bits(32'h1F1E, 32'h0000, "after the flush");
  endtask

  // ----------------------------------------------------------------------
  // Run skip
  // ----------------------------------------------------------------------

  task automatic test_skip();
    bit loaded;
    int profile;
    int strobe_edge;
    int first_slot;
    load_case("skip_max", loaded);
    if (!loaded) return;
    start_case();
    for (int snapshot = 0; snapshot < case_snapshot_count; snapshot++) read_snapshot(snapshot);
    finish_case();

    // a strobe late in a skip of 4095 slots is refused
    mod_source  = MOD_PATTERN;
    mod_pattern = LEVEL_PATTERN;
    register_write(REGISTER_SKIP, 32'hFFFF_FFFF);
    check_register(REGISTER_SKIP, 32'd4095, 32'hFFFF_FFFF, "SKIP written with all ones");
    register_write(REGISTER_FRAME, 32'd0);
    register_write(REGISTER_FFT_SCALE, 32'hFF);
    load_constant_window(1'b0);
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS | CONTROL_FLUSH);
    wait_flush_over(6000, "flush before the largest skip");
    register_write(REGISTER_REFUSED, 32'h0);
    profile     = define_profile(LEVEL_PATTERN, QUARTER, 8'hFF, 1'b1);
    strobe_edge = edge_number + 20;
    first_slot  = first_slot_after(strobe_edge + 2) + 4095;
    done_expected_chirp.push_back(0);
    done_expected_kind.push_back(KIND_CONSTANT + profile);
    strobe_edges.push_back(strobe_edge);
    strobe_edges.push_back(slot_edge(first_slot) - 30);
    wait_until_edge(slot_edge(first_slot) - 20);
    expect_status_bits(32'h0006, 32'h0004, "at the end of the largest skip");
    check_register(REGISTER_REFUSED, 32'd1, 32'hFFFF_FFFF, "REFUSED after a strobe late in the largest skip");
    wait_until_edge(slot_edge(first_slot) + 20);
    expect_status_bits(32'h0006, 32'h0002, "in the pass after the largest skip");
    wait_expected_done(8000, "chirp after the largest skip");
    read_chirp(0, KIND_CONSTANT + profile, "chirp after the largest skip");
  endtask

  // ----------------------------------------------------------------------
  // Run flush
  // ----------------------------------------------------------------------

  task automatic test_flush();
    bit          loaded;
    int          profile;
    int          strobe_edge;
    int          last_slot;
    int          flush_command_edge;
    logic [31:0] value;
    load_case("flush_gap", loaded);
    if (!loaded) return;
    start_case();
    for (int snapshot = 0; snapshot < case_snapshot_count; snapshot++) read_snapshot(snapshot);
    finish_case();

    // a flush command during a pass waits for its end
    mod_source  = MOD_PATTERN;
    mod_pattern = INVERSE_PATTERN;
    register_write(REGISTER_SKIP, 32'd0);
    register_write(REGISTER_FRAME, 32'd15);
    register_write(REGISTER_FFT_SCALE, 32'hFF);
    load_constant_window(1'b1);
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS | CONTROL_FLUSH);
    wait_flush_over(6000, "flush that sets the chirp index to 0");
    register_write(REGISTER_REFUSED, 32'h0);
    profile = define_profile(INVERSE_PATTERN, QUARTER, 8'hFF, 1'b1);

    strobe_edge = edge_number + 20;
    last_slot   = first_slot_after(strobe_edge + 2) + PASS_SLOTS - 1;
    done_expected_chirp.push_back(0);
    done_expected_kind.push_back(KIND_CONSTANT + profile);
    strobe_edges.push_back(strobe_edge);
    wait_until_edge(strobe_edge + 1000);
    flush_command_edge = edge_number;
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS | CONTROL_FLUSH);
    expect_status_bits(32'h1F0E, 32'h000A, "after a flush command during a pass");

    // a strobe while the flush waits is refused
    strobe_edges.push_back(edge_number + 10);
    wait_until_edge(edge_number + 30);
    check_register(REGISTER_REFUSED, 32'd1, 32'hFFFF_FFFF, "REFUSED after a strobe while a flush waits");
    expect_status_bits(32'h1F0E, 32'h010A, "after a strobe while the flush waits");

    // the flush runs 256 slots from the slot after the pass
    forever begin
      read_status(value);
      if (edge_number < slot_edge(last_slot) - 8 && value[3] !== 1'b1) begin
        report_error($sformatf("the flush commanded at edge %0d ended at edge %0d, before the pass ended at %0d",
                               flush_command_edge, edge_number, slot_edge(last_slot)));
        break;
      end
      if (edge_number < slot_edge(last_slot + PASS_SLOTS) - 8 && value[3] !== 1'b1) begin
        report_error($sformatf("the flush ended at edge %0d, before its 256 slots after the pass (edge %0d)",
                               edge_number, slot_edge(last_slot + PASS_SLOTS)));
        break;
      end
      if (value[3] === 1'b0) break;
      if (edge_number > slot_edge(last_slot + PASS_SLOTS) + 1000) begin
        report_error("the flush still runs 1000 cycles after its last slot");
        break;
      end
      wait_clocks(40);
    end
    wait_expected_done(4000, "chirp pushed out by the commanded flush");
    read_chirp(0, KIND_CONSTANT + profile, "chirp pushed out by the commanded flush");
  endtask

  // ----------------------------------------------------------------------
  // Run saturate, FFT_SCALE, DC_SHIFT and dc_bypass
  // ----------------------------------------------------------------------

  // Checks the sign and size of bin 0 of every channel after a step of the DC remover's input.
  // A long time constant leaves most of the step in place.
  task automatic check_dc_step(input int chirp, input logic [15:0] old_pattern, input logic [15:0] new_pattern);
    int expected;
    int bin0;
    read_log_address.delete();
    read_log_data.delete();
    read_log_enabled = 1'b1;
    for (int channel = 0; channel < 4; channel++) begin
      request_addresses.push_back({4'(chirp), 2'(channel), 6'd0});
      request_kinds.push_back(KIND_UNKNOWN);
    end
    wait_cube_idle(1000, "bin 0 after a step");
    read_log_enabled = 1'b0;
    if (read_log_data.size() != 4) return;
    for (int channel = 0; channel < 4; channel++) begin
      bin0     = int'($signed(read_log_data[channel][15:0]));
      expected = (channel_level(new_pattern, channel) - channel_level(old_pattern, channel)) / 4;
      if (expected > 0 ? (bin0 < expected * 85 / 100 || bin0 > expected + 2) : (bin0 > expected * 85 / 100 || bin0 < expected - 2)) begin
        report_error($sformatf("DC_SHIFT 15: channel %0d bin 0 is %0d after a step, expected about %0d", channel, bin0, expected));
      end
    end
  endtask

  task automatic test_saturate();
    bit          loaded;
    int          profile;
    logic [31:0] value;
    load_case("saturate", loaded);
    if (!loaded) return;
    start_case();
    for (int snapshot = 0; snapshot < case_snapshot_count; snapshot++) read_snapshot(snapshot);
    finish_case();

    // write 1 clears the flag, write 0 keeps it
    read_status(value);
    if (value[0] === 1'b1) begin
      register_write(REGISTER_STATUS, 32'hFFFF_FFFE);
      expect_status_bits(32'h1, 32'h1, "STATUS[0] after writing 0 to it");
      register_write(REGISTER_STATUS, 32'h1);
      expect_status_bits(32'h1, 32'h0, "STATUS[0] after writing 1 to it");
    end

    // constant input through every FFT_SCALE setting, DC removers bypassed
    mod_source  = MOD_PATTERN;
    mod_pattern = LEVEL_PATTERN;
    register_write(REGISTER_SKIP, 32'd0);
    register_write(REGISTER_FRAME, 32'd0);
    load_constant_window(1'b0);
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS | CONTROL_FLUSH);
    wait_flush_over(6000, "flush before the constant passes");
    register_write(REGISTER_STATUS, 32'h1);
    for (int setting = 0; setting < 4; setting++) begin
      logic [7:0] scale;
      scale   = (setting == 0) ? 8'hFF : (setting == 1) ? 8'hFC : (setting == 2) ? 8'hF8 : 8'h00;
      profile = define_profile(LEVEL_PATTERN, QUARTER, scale, 1'b1);
      register_write(REGISTER_FFT_SCALE, 32'(scale));
      constant_pass(profile, 0, 400, 0, $sformatf("constant pass with FFT_SCALE %02h", scale));
      expect_status_bits(32'h1, 32'(profile_saturates[profile]), $sformatf("STATUS[0] after FFT_SCALE %02h", scale));
      if (profile_saturates[profile]) begin
        register_write(REGISTER_STATUS, 32'h0);
        expect_status_bits(32'h1, 32'h1, "STATUS[0] after writing 0 to it");
        register_write(REGISTER_STATUS, 32'h1);
        expect_status_bits(32'h1, 32'h0, "STATUS[0] after writing 1 to it");
      end
    end

    // a short DC_SHIFT settles before the pass and leaves no DC
    register_write(REGISTER_FFT_SCALE, 32'hFF);
    register_write(REGISTER_DC_SHIFT, 32'd3);
    register_write(REGISTER_CONTROL, CONTROL_RUN);
    profile = define_profile(LEVEL_PATTERN, QUARTER, 8'hFF, 1'b0);
    constant_pass(profile, 0, 1000, 0, "DC removed with DC_SHIFT 3");

    // a step with DC_SHIFT 15 stays in bin 0
    register_write(REGISTER_DC_SHIFT, 32'd15);
    check_register(REGISTER_DC_SHIFT, 32'd15, 32'hFFFF_FFFF, "DC_SHIFT");
    mod_pattern = INVERSE_PATTERN;
    done_expected_chirp.push_back(0);
    done_expected_kind.push_back(KIND_UNKNOWN);
    strobe_edges.push_back(edge_number + 1000);
    wait_expected_done(9000, "pass after a step with DC_SHIFT 15");
    check_dc_step(0, LEVEL_PATTERN, INVERSE_PATTERN);

    // the same step with DC_SHIFT 3 is gone by the pass
    register_write(REGISTER_DC_SHIFT, 32'd3);
    mod_pattern = LEVEL_PATTERN;
    profile     = define_profile(LEVEL_PATTERN, QUARTER, 8'hFF, 1'b0);
    constant_pass(profile, 0, 1000, 0, "step removed with DC_SHIFT 3");
    expect_status_bits(32'h1, 32'h0, "STATUS[0] after the DC passes");
  endtask

  // ----------------------------------------------------------------------
  // Run config, link, registers and window
  // ----------------------------------------------------------------------

  task automatic test_config();
    logic [31:0] value;
    logic [31:0] written;
    int          profile;
    int          strobe_edge;
    int          first_slot;
    int          stalls;
    int          words;
    int          start_edge;
    int          cycles;
    int          received;

    start_block();
    rsp_ready_mode = READY_RANDOM;
    cfg_gaps       = 1'b1;

    // reset values, as a block and one by one
    expect_registers_reset("registers after reset");
    for (int address = 0; address < REGISTER_COUNT; address++) begin
      register_read(address, value);
    end

    // read-write fields
    for (int address = REGISTER_SKIP; address <= REGISTER_FFT_SCALE; address++) begin
      register_write(address, 32'hFFFF_FFFF);
      check_register(address, (address == REGISTER_SKIP) ? 32'hFFF : (address == REGISTER_FFT_SCALE) ? 32'hFF : 32'hF,
                     32'hFFFF_FFFF, "register written with all ones");
      written = random_word();
      register_write(address, written);
      check_register(address, written & ((address == REGISTER_SKIP) ? 32'hFFF : (address == REGISTER_FFT_SCALE) ? 32'hFF : 32'hF),
                     32'hFFFF_FFFF, "register written with a random word");
      register_write(address, 32'h0);
      check_register(address, 32'h0, 32'hFFFF_FFFF, "register written with 0");
    end
    register_write(REGISTER_CONTROL, 32'hFFFF_FFFB);
    check_register(REGISTER_CONTROL, 32'h3, 32'hFFFF_FFFF, "CONTROL written with all ones but flush");
    register_write(REGISTER_CONTROL, 32'h0);

    // read-only registers ignore writes and answer with status 0
    register_write(REGISTER_ID, 32'h0);
    register_write(REGISTER_GEOMETRY, 32'hFFFF_FFFF);
    register_write(REGISTER_STATUS, 32'hFFFF_FFFE);
    check_register(REGISTER_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    check_register(REGISTER_GEOMETRY, GEOMETRY_VALUE, 32'hFFFF_FFFF, "GEOMETRY after a write");
    check_register(REGISTER_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writing its read-only bits");

    // several registers in one packet, and a read that sees them without waiting for the response
    send_word(request_header(OPCODE_REGISTER_WRITE, 4, 0, REGISTER_SKIP));
    send_word(32'd123);
    send_word(32'd7);
    send_word(32'd9);
    send_word(32'h5A);
    send_word(request_header(OPCODE_REGISTER_READ, 0, 4, REGISTER_SKIP));
    expect_response("write of four registers", reply_header(OPCODE_REGISTER_WRITE, STATUS_DONE, 0, REGISTER_SKIP));
    expect_response("read behind the write", reply_header(OPCODE_REGISTER_READ, STATUS_DONE, 4, REGISTER_SKIP));
    if (response_received && (response_data[0] !== 32'd123 || response_data[1] !== 32'd7 || response_data[2] !== 32'd9 || response_data[3] !== 32'h5A)) begin
      report_error($sformatf("read behind a write gives %0d %0d %0d %02h", response_data[0], response_data[1], response_data[2], response_data[3]));
    end

    // unknown opcodes, with data words that look like headers
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 4) continue;
      words = (opcode == 0) ? 3 : (opcode == 15) ? 40 : random_below(6);
      value = request_header(4'(opcode), words, random_below(512), random_below(1024));
      send_word(value);
      for (int index = 0; index < words; index++) begin
        send_word((index % 2 == 0) ? request_header(OPCODE_REGISTER_WRITE, 1, 0, REGISTER_SKIP) : 32'd999);
      end
      expect_response($sformatf("unknown opcode %0d", opcode), reply_header(4'(opcode), STATUS_UNKNOWN, 0, int'(value[9:0])));
    end
    check_register(REGISTER_SKIP, 32'd123, 32'hFFFF_FFFF, "SKIP after unknown packets");

    // register reads carry their data words along
    send_word(request_header(OPCODE_REGISTER_READ, 3, 2, REGISTER_FRAME));
    send_word(request_header(OPCODE_REGISTER_WRITE, 1, 0, REGISTER_FRAME));
    send_word(32'd1);
    send_word(32'd2);
    expect_response("register read with data words", reply_header(OPCODE_REGISTER_READ, STATUS_DONE, 2, REGISTER_FRAME));
    if (response_received && (response_data[0] !== 32'd7 || response_data[1] !== 32'd9)) begin
      report_error("register read with data words gives the wrong registers");
    end

    // address ranges at and beyond their limits
    register_write(REGISTER_ACCEPTED, 32'h0);
    send_word(request_header(OPCODE_REGISTER_WRITE, 3, 0, REGISTER_ACCEPTED));
    send_word(32'h0);
    send_word(32'h0);
    send_word(32'h0);
    expect_response("register write past the map", reply_header(OPCODE_REGISTER_WRITE, STATUS_RANGE, 0, REGISTER_ACCEPTED));
    send_word(request_header(OPCODE_REGISTER_WRITE, 6, 0, REGISTER_FFT_SCALE));
    for (int index = 0; index < 6; index++) send_word(32'h11);
    expect_response("register write from FFT_SCALE past the map", reply_header(OPCODE_REGISTER_WRITE, STATUS_RANGE, 0, REGISTER_FFT_SCALE));
    check_register(REGISTER_FFT_SCALE, 32'h5A, 32'hFFFF_FFFF, "FFT_SCALE after a refused write");
    send_word(request_header(OPCODE_REGISTER_WRITE, 1, 0, 1023));
    send_word(32'h1);
    expect_response("register write at address 1023", reply_header(OPCODE_REGISTER_WRITE, STATUS_RANGE, 0, 1023));
    send_word(request_header(OPCODE_REGISTER_WRITE, 0, 0, 10));
    expect_response("empty register write at address 10", reply_header(OPCODE_REGISTER_WRITE, STATUS_DONE, 0, 10));
    send_word(request_header(OPCODE_REGISTER_READ, 0, 2, REGISTER_GEOMETRY));
    expect_response("register read past the map", reply_header(OPCODE_REGISTER_READ, STATUS_RANGE, 0, REGISTER_GEOMETRY));
    send_word(request_header(OPCODE_REGISTER_READ, 0, 511, 0));
    expect_response("register read of 511 words", reply_header(OPCODE_REGISTER_READ, STATUS_RANGE, 0, 0));
    send_word(request_header(OPCODE_REGISTER_READ, 0, 0, 10));
    expect_response("empty register read at address 10", reply_header(OPCODE_REGISTER_READ, STATUS_DONE, 0, 10));
    send_word(request_header(OPCODE_REGISTER_READ, 0, 1, REGISTER_GEOMETRY));
    expect_response("register read of the last register", reply_header(OPCODE_REGISTER_READ, STATUS_DONE, 1, REGISTER_GEOMETRY));

    // window write and read-back
    for (int index = 0; index < WINDOW_WORDS; index++) window_shadow[index] = 16'(random_word());
    window_write(0, WINDOW_WORDS);
    window_check(0, WINDOW_WORDS, "window read-back");
    window_shadow[17] = 16'h1234;
    window_shadow[18] = 16'hFFFF;
    window_shadow[19] = 16'h0000;
    window_write(17, 3);
    window_check(16, 5, "window read-back around a short write");
    window_check(255, 1, "last coefficient");
    send_word(request_header(OPCODE_WINDOW_WRITE, 7, 0, 250));
    for (int index = 0; index < 7; index++) send_word(32'hABCD);
    expect_response("window write past the end", reply_header(OPCODE_WINDOW_WRITE, STATUS_RANGE, 0, 250));
    send_word(request_header(OPCODE_WINDOW_WRITE, 0, 0, 256));
    expect_response("empty window write at 256", reply_header(OPCODE_WINDOW_WRITE, STATUS_DONE, 0, 256));
    send_word(request_header(OPCODE_WINDOW_READ, 0, 2, 255));
    expect_response("window read past the end", reply_header(OPCODE_WINDOW_READ, STATUS_RANGE, 0, 255));
    send_word(request_header(OPCODE_WINDOW_READ, 0, 511, 0));
    expect_response("window read of 511 words", reply_header(OPCODE_WINDOW_READ, STATUS_RANGE, 0, 0));
    send_word(request_header(OPCODE_WINDOW_READ, 2, 3, 100));
    send_word(32'h1);
    send_word(32'h2);
    expect_response("window read with data words", reply_header(OPCODE_WINDOW_READ, STATUS_DONE, 3, 100));
    window_check(0, WINDOW_WORDS, "window after refused writes");

    // packets back to back are answered in order
    send_word(request_header(OPCODE_REGISTER_READ, 0, 1, REGISTER_ID));
    send_word(request_header(4'd9, 1, 0, 5));
    send_word(32'h0);
    send_word(request_header(OPCODE_WINDOW_READ, 0, 4, 60));
    send_word(request_header(OPCODE_REGISTER_READ, 0, 12, 0));
    expect_response("first of four packets", reply_header(OPCODE_REGISTER_READ, STATUS_DONE, 1, REGISTER_ID));
    expect_response("second of four packets", reply_header(4'd9, STATUS_UNKNOWN, 0, 5));
    expect_response("third of four packets", reply_header(OPCODE_WINDOW_READ, STATUS_DONE, 4, 60));
    expect_response("fourth of four packets", reply_header(OPCODE_REGISTER_READ, STATUS_RANGE, 0, 0));

    // counters of accepted and refused strobes, cleared by any write
    mod_source  = MOD_PATTERN;
    mod_pattern = LEVEL_PATTERN;
    strobe_edges.push_back(edge_number + 10);
    wait_clocks(40);
    check_register(REGISTER_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a strobe while CONTROL.run is 0");
    register_write(REGISTER_SKIP, 32'd0);
    register_write(REGISTER_FRAME, 32'd0);
    register_write(REGISTER_FFT_SCALE, 32'hFF);
    load_constant_window(1'b1);
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS);
    check_register(REGISTER_ACCEPTED, 32'h0, 32'hFFFF_FFFF, "ACCEPTED after a strobe while CONTROL.run is 0");
    // the halfbands still hold samples from before the bypass for about 200 cycles
    profile     = define_profile(LEVEL_PATTERN, QUARTER, 8'hFF, 1'b1);
    strobe_edge = edge_number + 400;
    first_slot  = first_slot_after(strobe_edge + 2);
    done_expected_chirp.push_back(0);
    done_expected_kind.push_back(KIND_CONSTANT + profile);
    strobe_edges.push_back(strobe_edge);
    strobe_edges.push_back(strobe_edge + 100);
    wait_until_edge(strobe_edge + 120);
    check_register(REGISTER_ACCEPTED, 32'd1, 32'hFFFF_FFFF, "ACCEPTED after one pass");
    check_register(REGISTER_REFUSED, 32'd1, 32'hFFFF_FFFF, "REFUSED after a strobe in the pass");
    register_write(REGISTER_REFUSED, 32'h1234);
    check_register(REGISTER_REFUSED, 32'h0, 32'hFFFF_FFFF, "REFUSED after a write");
    check_register(REGISTER_ACCEPTED, 32'd1, 32'hFFFF_FFFF, "ACCEPTED after a write to REFUSED");
    register_write(REGISTER_ACCEPTED, 32'h0);
    check_register(REGISTER_ACCEPTED, 32'h0, 32'hFFFF_FFFF, "ACCEPTED after a write");

    // window writes at one word a cycle during the pass
    wait_until_edge(slot_edge(first_slot) + 200);
    cfg_gaps       = 1'b0;
    rsp_ready_mode = READY_ALWAYS;
    for (int index = 0; index < WINDOW_WORDS; index++) window_shadow[index] = 16'(16'h3FFF + random_below(3));
    words = cfg_taken_count;
    send_word(request_header(OPCODE_WINDOW_WRITE, WINDOW_WORDS, 0, 0));
    for (int index = 0; index < WINDOW_WORDS; index++) send_word({16'h0, window_shadow[index]});
    while (cfg_taken_count == words) wait_clocks(1);
    start_edge = cfg_last_take_edge;
    wait_link_idle(2000, "window write during a pass");

    // valid stays high, so every cycle of the data words is a transfer or a stall
    cycles = cfg_last_take_edge - start_edge;
    stalls = cycles - WINDOW_WORDS;
    expect_response("window write during a pass", reply_header(OPCODE_WINDOW_WRITE, STATUS_DONE, 0, 0));
    $display("run %s: %0d window words during a pass took %0d cycles with %0d stalls", test_name, WINDOW_WORDS, cycles, stalls);
    if (cfg_last_take_edge > slot_edge(first_slot + PASS_SLOTS - 1)) begin
      report_error("the window write during the pass outlasted the pass");
    end
    if (stalls == 0 || stalls * SLOT_CYCLES < cycles - 4 * SLOT_CYCLES || stalls * SLOT_CYCLES > cycles + 4 * SLOT_CYCLES) begin
      report_error($sformatf("%0d stalls in %0d cycles of window writes during a pass, expected one a slot", stalls, cycles));
    end
    window_check(0, WINDOW_WORDS, "window during the pass");
    wait_expected_done(8000, "pass with window writes");
    read_chirp(0, KIND_CONSTANT + profile, "pass with window writes");
    cfg_gaps       = 1'b1;
    rsp_ready_mode = READY_RANDOM;

    // rst_n in the middle of a write packet
    send_word(request_header(OPCODE_REGISTER_WRITE, 4, 0, REGISTER_SKIP));
    send_word(32'd55);
    send_word(32'd3);
    while (cfg_words.size() > 0) wait_clocks(1);
    wait_clocks(3);
    pulse_clk_reset(CLK_RESET_CYCLES);
    received = rsp_word_total;
    wait_clocks(30);
    if (rsp_word_total != received) report_error("a response word came out after rst_n without a request");
    expect_registers_reset("registers after rst_n in a write packet");
    window_check(0, WINDOW_WORDS, "window after rst_n");

    // rst_n in the middle of a long read response
    send_word(request_header(OPCODE_WINDOW_READ, 0, WINDOW_WORDS, 0));
    while (rsp_stream.size() < 40) wait_clocks(1);
    pulse_clk_reset(CLK_RESET_CYCLES);
    received = rsp_word_total;
    wait_clocks(50);
    if (rsp_word_total != received) report_error("response words came out after rst_n cut a read response");
    send_word(request_header(OPCODE_REGISTER_READ, 0, 1, REGISTER_GEOMETRY));
    expect_response("first packet after rst_n cut a response", reply_header(OPCODE_REGISTER_READ, STATUS_DONE, 1, REGISTER_GEOMETRY));
    window_check(0, WINDOW_WORDS, "window after rst_n cut its read");
  endtask

  // ----------------------------------------------------------------------
  // Run bist, memory BIST through the TAP
  // ----------------------------------------------------------------------

  task automatic bist_checks_during_run(input longint request_cycle);
    logic [31:0] refused;
    logic [31:0] value;
    int          accepted_before;

    // the run is certainly on from the first busy capture until its March accesses end
    while (bist_first_busy_cycle == 0) wait_clocks(1);
    expect_cube_ready_low = 1'b1;
    read_status(value);
    if (value[4] !== 1'b1) report_error($sformatf("STATUS reads %08h during BIST; bit 4 must be set", value));
    send_word(request_header(OPCODE_WINDOW_WRITE, 4, 0, 8));
    for (int index = 0; index < 4; index++) send_word(32'h7777);
    expect_response("window write during BIST", reply_header(OPCODE_WINDOW_WRITE, STATUS_BUSY, 0, 8));
    send_word(request_header(OPCODE_WINDOW_READ, 0, 4, 8));
    expect_response("window read during BIST", reply_header(OPCODE_WINDOW_READ, STATUS_BUSY, 0, 8));
    check_register(REGISTER_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during BIST");

    // a strobe is refused
    register_read(REGISTER_REFUSED, refused);
    strobe_edges.push_back(edge_number + 10);
    wait_clocks(30);
    check_register(REGISTER_REFUSED, refused + 1, 32'hFFFF_FFFF, "REFUSED after a strobe during BIST");

    // a cube read waits for the end of the run
    accepted_before = cube_accept_count;
    request_addresses.push_back(12'h123);
    request_kinds.push_back(KIND_UNKNOWN);
    while (clk_cycle < request_cycle + 10000) wait_clocks(1);
    expect_cube_ready_low = 1'b0;
    if (cube_accept_count != accepted_before) report_error("a cube read was taken during BIST");
  endtask

  // ----------------------------------------------------------------------
  // BIST aborts, held status and fail bits
  // ----------------------------------------------------------------------

  // window and cube banks 0 and 7, port A only
  localparam logic [12:0] FAULT_MASK     = 13'h1021;
  localparam int          PORT_A_MAXIMUM = 5800;

  function automatic void forget_cube();
    for (int chirp = 0; chirp < CHIRPS; chirp++) begin
      content_kind_a[chirp] = KIND_UNKNOWN;
      content_kind_b[chirp] = KIND_NONE;
    end
  endfunction

  // A request withdrawn while it waits for a pass starts nothing, and the pass runs on
  task automatic bist_withdrawn_request();
    int profile;
    int strobe_edge;
    load_constant_window(1'b0);
    register_write(REGISTER_SKIP, 32'd0);
    register_write(REGISTER_FRAME, 32'd0);
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS);

    // a request during the pass of chirp 0
    profile     = define_profile(LEVEL_PATTERN, QUARTER, 8'hFF, 1'b1);
    strobe_edge = edge_number + 20;
    done_expected_chirp.push_back(0);
    done_expected_kind.push_back(KIND_CONSTANT + profile);
    strobe_edges.push_back(strobe_edge);
    wait_until_edge(strobe_edge + 400);
    bist_scan(1'b1, ALL_MACROS);
    expect_status_bits(32'h1E, 32'h1A, "BIST waiting behind a running pass");

    // request withdrawn before the pass ends
    bist_scan(1'b0, ALL_MACROS);
    wait_clocks(20);
    expect_status_bits(32'h1E, 32'h0A, "request withdrawn during the pass");
    bist_scan(1'b0, ALL_MACROS);
    expect_bist_status(1'b0, 1'b0, 1'b0, "TDR after a withdrawn request");
    wait_expected_done(6000, "pass behind a withdrawn request");
    read_chirp(0, KIND_CONSTANT + profile, "pass behind a withdrawn request");
  endtask

  // Test mode holds every SRAM enable low, so the March reads find none of the words it wrote
  // and every selected macro fails. test_mode changes only between runs, because the wrappers
  // assert that a BIST enable never changes next to an access.
  task automatic bist_test_mode_run();
    test_mode_level = 1'b1;
    wait_clocks(4);
    bist_scan(1'b1, FAULT_MASK);
    bist_wait_done(FAULT_MASK, tdr_update_cycle, MARCH_CYCLES, PORT_A_MAXIMUM, "run in test mode", FAULT_MASK);
    test_mode_level = 1'b0;
    wait_clocks(4);
    bist_scan(1'b0, FAULT_MASK);
    bist_scan(1'b0, FAULT_MASK);
    expect_bist_status(1'b0, 1'b1, 1'b0, "TDR after the run in test mode", FAULT_MASK);
    forget_cube();
  endtask

  // A request while an accepted pass waits in its skip also waits for that pass and its flush
  task automatic bist_request_in_skip();
    int     strobe_edge;
    int     first_slot;
    int     flush_end;
    longint request_cycle;
    load_constant_window(1'b0);
    register_write(REGISTER_SKIP, 32'd200);
    register_write(REGISTER_FRAME, 32'd0);
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS);

    // strobe with a skip of 200 slots, and the request right after its decision
    strobe_edge = edge_number + 20;
    first_slot  = first_slot_after(strobe_edge + 2) + 200;
    flush_end   = slot_edge(first_slot + 2 * PASS_SLOTS);
    done_expected_chirp.push_back(0);
    done_expected_kind.push_back(KIND_UNKNOWN);
    strobe_edges.push_back(strobe_edge);
    wait_until_edge(strobe_edge + 10);
    bist_scan(1'b1, ALL_MACROS);
    expect_status_bits(32'h1E, 32'h1C, "BIST waiting behind a pass in its skip");

    // the March can only begin once the flush has ended
    request_cycle = clk_cycle + longint'(flush_end - edge_number);
    bist_wait_done(ALL_MACROS, request_cycle, 2 * MARCH_CYCLES, FULL_RUN_MAXIMUM, "run behind a pass in its skip");
    if (done_expected_chirp.size() > 0) report_error("the pass in its skip was not completed before the run");
    bist_scan(1'b0, ALL_MACROS);
    forget_cube();
  endtask

  // trst_n drops the request a set number of clk edges after its update edge, so that the
  // abort meets each early state of the run
  task automatic bist_abort_sweep();
    for (int delay = 0; delay < 12; delay++) begin
      bist_scan(1'b1, ALL_MACROS);
      repeat (delay) @(posedge clk);
      #(1.5);
      trst_n = 1'b0;
      repeat (TCK_RESET_CYCLES) @(negedge tck);
      trst_n = 1'b1;
      tap_idle(4);
      bist_scan(1'b0, 13'd0);
      expect_bist_status(1'b0, 1'b0, 1'b0, $sformatf("TDR after trst_n %0d clk edges into a request", delay));
      expect_status_bits(32'h10, 32'h0, $sformatf("STATUS[4] after trst_n %0d clk edges into a request", delay));
    end
  endtask

  // An rst_n that falls in the two tck edges after done reaches tck leaves busy and done at 0.
  // cube_req_ready rises one edge after the run raises done, so rst_n falls just after the
  // next tck edge.
  task automatic bist_reset_at_done();
    int waited;

    // a run of no macros holds cube_req_ready low until done
    bist_scan(1'b1, 13'd0);
    waited = 0;
    while (cube_req_ready === 1'b1 && waited < 200) begin
      wait_clocks(1);
      waited++;
    end
    if (cube_req_ready === 1'b1) report_error("cube_req_ready did not fall for a run of no macros");
    waited = 0;
    while (cube_req_ready !== 1'b1 && waited < PORT_A_MAXIMUM) begin
      wait_clocks(1);
      waited++;
    end
    if (cube_req_ready !== 1'b1) report_error("cube_req_ready did not rise after a run of no macros");

    // rst_n just after the next tck edge
    @(posedge tck);
    #(1.0);
    drop_clk_reset();
    repeat (CLK_RESET_CYCLES - 1) @(posedge clk);
    release_clk_reset();
    tap_idle(4);
    for (int poll = 0; poll < 2; poll++) begin
      bist_scan(1'b1, 13'd0);
      expect_bist_status(1'b0, 1'b0, 1'b1, "TDR after rst_n as done reached tck");
    end

    // the tester repeats the run
    bist_scan(1'b0, 13'd0);
    bist_scan(1'b1, 13'd0);
    bist_wait_done(13'd0, tdr_update_cycle, MARCH_CYCLES, PORT_A_MAXIMUM, "run repeated after rst_n");
    bist_scan(1'b0, 13'd0);
  endtask

  // STATUS[4] falls and the chirp index reads 0 at one edge, at the end of a run and of an
  // abort. Back-to-back STATUS reads run across the end while two refused strobes have
  // moved the index to 2. Each read's time is the edge that took its header, counted as
  // an offset from the edge at which cube_req_ready rose behind the run. Each repetition
  // starts its reads at the phase that the earlier ones missed, until reads have landed on
  // every cycle from 8 before to 8 after the first read with STATUS[4] at 0.
  localparam int STATUS_END_REACH   = 8;
  localparam int STATUS_END_REPEATS = 16;

  int status_end_ready_edge;
  bit status_end_watch;

  task automatic watch_ready_rise();
    bit seen_low;
    seen_low              = 1'b0;
    status_end_ready_edge = -1000;
    while (status_end_watch && status_end_ready_edge == -1000) begin
      wait_clocks(1);
      if (cube_req_ready === 1'b0) seen_low = 1'b1;
      else if (seen_low && cube_req_ready === 1'b1) status_end_ready_edge = edge_number;
    end
  endtask

  task automatic bist_status_at_end(input bit abort, input string what);
    logic [31:0] value;
    int          sampled [int];
    int          offsets [int];
    int          takes[$];
    int          last_busy;
    int          first_idle;
    int          offset;
    int          busy_reads;
    int          idle_reads;
    int          update_edge;
    int          repeats;
    int          shift;
    int          period;
    int          phase;
    int          missing;
    bit          covered;
    logic [12:0] mask;

    register_write(REGISTER_SKIP, 32'd0);
    register_write(REGISTER_FRAME, 32'd15);
    register_write(REGISTER_CONTROL, CONTROL_RUN);
    last_busy  = -1000000;
    first_idle = 1000000;
    covered    = 1'b0;
    repeats    = 0;
    shift      = 0;
    while (!covered && repeats < STATUS_END_REPEATS) begin
      mask = (repeats == 0 || abort) ? ALL_MACROS : 13'd0;
      expect_status_bits(32'h1F10, 32'h0, $sformatf("%s: STATUS before repetition %0d", what, repeats));
      status_end_watch = 1'b1;
      fork
        watch_ready_rise();
      join_none
      bist_scan(1'b1, mask);
      update_edge = tdr_update_edge;
      strobe_edges.push_back(update_edge + 100);
      strobe_edges.push_back(update_edge + 600);
      wait_until_edge(update_edge + 700 + shift);
      if (abort) begin
        fork
          begin
            wait_until_edge(update_edge + 2000);
            bist_scan(1'b0, mask);
          end
        join_none
      end

      // reads one after another until well past the end
      busy_reads = 0;
      idle_reads = 0;
      takes.delete();
      while (idle_reads < 4 * STATUS_END_REACH && edge_number < update_edge + FULL_RUN_MAXIMUM + 2000) begin
        send_word(request_header(OPCODE_REGISTER_READ, 0, 1, REGISTER_STATUS));
        expect_response($sformatf("%s: STATUS read", what), reply_header(OPCODE_REGISTER_READ, STATUS_DONE, 1, REGISTER_STATUS));
        value = (response_received && response_data.size() == 1) ? response_data[0] : 32'hDEAD_0000;
        if (value[4] === 1'b1) begin
          busy_reads++;
          if (idle_reads > 0) report_error($sformatf("%s: STATUS reads %08h after STATUS[4] fell", what, value));
          if (value[12:8] !== 5'd2) report_error($sformatf("%s: STATUS reads %08h during the run; two strobes give chirp index 2", what, value));
        end else begin
          if (busy_reads == 0) report_error($sformatf("%s: STATUS reads %08h before any read saw STATUS[4] set", what, value));
          if (value[12:8] !== 5'd0) begin
            report_error($sformatf("%s: STATUS reads %08h with STATUS[4] at 0; after the run the chirp index is 0", what, value));
          end
          idle_reads++;
        end
        sampled[cfg_last_take_edge] = int'(value[4]);
        takes.push_back(cfg_last_take_edge);
      end
      wait_clocks(4);
      status_end_watch = 1'b0;
      if (status_end_ready_edge == -1000 || takes.size() < 2) begin
        report_error($sformatf("%s: cube_req_ready did not rise after the run in repetition %0d", what, repeats));
        return;
      end

      // offsets from the rise of cube_req_ready
      foreach (sampled[take]) begin
        offset = take - status_end_ready_edge;
        if (sampled[take] == 1 && offset > last_busy) last_busy = offset;
        if (sampled[take] == 0 && offset < first_idle) first_idle = offset;
        offsets[offset] = 1;
      end
      sampled.delete();
      if (!abort) bist_scan(1'b0, mask);
      bist_scan(1'b0, mask);
      repeats++;

      // the next repetition aims at the first cycle still unread
      period  = takes[takes.size()-1] - takes[takes.size()-2];
      phase   = takes[takes.size()-1] - status_end_ready_edge;
      covered = (last_busy + 1 == first_idle);
      missing = covered ? 1000000 : first_idle - 1;
      for (int cycle = first_idle - STATUS_END_REACH; cycle <= first_idle + STATUS_END_REACH; cycle++) begin
        if (!offsets.exists(cycle)) begin
          covered = 1'b0;
          if (missing == 1000000) missing = cycle;
        end
      end
      if (period > 0 && !covered) shift = (((shift + missing - phase) % period) + period) % period;
    end
    if (last_busy >= first_idle) begin
      report_error($sformatf("%s: STATUS[4] read 1 at offset %0d and 0 at offset %0d from the rise of cube_req_ready", what, last_busy, first_idle));
    end else if (!covered) begin
      report_error($sformatf("%s: %0d repetitions left cycles from %0d to %0d unread", what, repeats,
                             first_idle - STATUS_END_REACH, first_idle + STATUS_END_REACH));
    end else begin
      $display("run %s: %s: STATUS read on every cycle from %0d to %0d edges from the rise of cube_req_ready, in %0d repetitions",
               test_name, what, first_idle - STATUS_END_REACH, first_idle + STATUS_END_REACH, repeats);
    end
    forget_cube();
  endtask

  task automatic test_bist();
    logic [31:0] value;
    longint      request_cycle;
    int          profile;
    int          strobe_edge;
    int          flush_end;
    int          done_before;

    start_block();
    bist_scan(1'b0, 13'd0);
    expect_bist_status(1'b0, 1'b0, 1'b0, "TDR after reset");
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS);
    mod_source  = MOD_PATTERN;
    mod_pattern = LEVEL_PATTERN;

    // a full run of all 13 macros
    bist_scan(1'b1, ALL_MACROS);
    request_cycle         = tdr_update_cycle;
    bist_first_busy_cycle = 0;
    fork
      bist_wait_done(ALL_MACROS, request_cycle, 2 * MARCH_CYCLES, FULL_RUN_MAXIMUM, "full run");
      bist_checks_during_run(request_cycle);
    join
    wait_cube_idle(2000, "cube read held back by BIST");
    for (int chirp = 0; chirp < CHIRPS; chirp++) content_kind_a[chirp] = KIND_UNKNOWN;
    expect_status_bits(32'h1F1E, 32'h0, "STATUS after the full run");
    bist_scan(1'b1, ALL_MACROS);
    expect_bist_status(1'b0, 1'b1, 1'b1, "TDR after the full run");

    // rst_n alone after the run with the request still high starts nothing
    load_constant_window(1'b1);
    pulse_clk_reset(CLK_RESET_CYCLES);
    expect_registers_reset("registers after rst_n behind a finished run");
    for (int poll = 0; poll < 8; poll++) begin
      bist_scan(1'b1, ALL_MACROS);
      expect_bist_status(1'b0, 1'b1, 1'b1, "TDR after rst_n behind a finished run");
    end
    expect_status_bits(32'h10, 32'h0, "STATUS[4] after rst_n behind a finished run");
    window_check(0, WINDOW_WORDS, "window loaded after the run and kept through rst_n");

    // no valid frame left in the FFT, so one pass gives one completion
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS);
    register_write(REGISTER_FRAME, 32'd0);
    profile = define_profile(LEVEL_PATTERN, QUARTER, 8'hFF, 1'b1);
    constant_pass(profile, 0, 400, 0, "first pass after BIST");

    // done stays held after the request falls
    bist_scan(1'b0, ALL_MACROS);
    bist_scan(1'b0, ALL_MACROS);
    expect_bist_status(1'b0, 1'b1, 1'b0, "TDR after the request fell");

    // a scan that writes the request to 0 in mid-run aborts it
    bist_scan(1'b1, ALL_MACROS);
    expect_bist_status(1'b0, 1'b1, 1'b0, "TDR as the request rises");
    bist_scan(1'b1, ALL_MACROS);
    if (bist_done !== 1'b0) report_error("the rising request did not clear the held done");
    while (bist_busy !== 1'b1 && clk_cycle < tdr_update_cycle + 3000) bist_scan(1'b1, ALL_MACROS);
    if (bist_busy !== 1'b1) report_error("the run for the abort test never showed busy");
    wait_clocks(1000);
    bist_scan(1'b0, ALL_MACROS);
    bist_scan(1'b0, ALL_MACROS);
    bist_scan(1'b0, ALL_MACROS);
    expect_bist_status(1'b0, 1'b0, 1'b0, "TDR after an abort by a status scan");
    expect_status_bits(32'h10, 32'h0, "STATUS[4] after an abort by a status scan");

    // trst_n alone in mid-run, then a new request for all macros
    bist_scan(1'b1, WINDOW_MACRO);
    while (bist_busy !== 1'b1 && clk_cycle < tdr_update_cycle + 3000) bist_scan(1'b1, WINDOW_MACRO);
    if (bist_busy !== 1'b1) report_error("the window-only run never showed busy");
    wait_clocks(1000);
    pulse_test_reset(TCK_RESET_CYCLES, 1'b1);
    tap_idle(2);
    tap_load_instruction(TDR_INSTRUCTION);
    bist_scan(1'b0, 13'd0);
    expect_bist_status(1'b0, 1'b0, 1'b0, "TDR after trst_n in mid-run");
    expect_status_bits(32'h10, 32'h0, "STATUS[4] after trst_n in mid-run");
    bist_scan(1'b1, ALL_MACROS);
    request_cycle = tdr_update_cycle;
    bist_wait_done(ALL_MACROS, request_cycle, 2 * MARCH_CYCLES, FULL_RUN_MAXIMUM, "run after trst_n");

    // a request during a pass waits for the pass and its flush
    bist_scan(1'b0, ALL_MACROS);
    load_constant_window(1'b0);
    register_write(REGISTER_FRAME, 32'd0);
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS);
    done_strict = 1'b0;
    done_before = done_count;
    strobe_edge = edge_number + 20;
    flush_end   = slot_edge(first_slot_after(strobe_edge + 2) + 2 * PASS_SLOTS - 1);
    strobe_edges.push_back(strobe_edge);
    wait_until_edge(strobe_edge + 600);
    expect_status_bits(32'h0000_000A, 32'h0000_000A, "pass running and flush waiting before the BIST request");
    bist_scan(1'b1, ALL_MACROS);
    expect_status_bits(32'h10, 32'h10, "STATUS[4] with BIST waiting");
    check_register(REGISTER_REFUSED, 32'd0, 32'hFFFF_FFFF, "REFUSED before a strobe while BIST waits");
    strobe_edges.push_back(edge_number + 10);
    wait_clocks(30);
    check_register(REGISTER_REFUSED, 32'd1, 32'hFFFF_FFFF, "REFUSED after a strobe while BIST waits");

    // the March accesses can only begin once the flush has ended
    request_cycle = clk_cycle + longint'(flush_end - edge_number);
    bist_wait_done(ALL_MACROS, request_cycle, 2 * MARCH_CYCLES, FULL_RUN_MAXIMUM, "run behind a pass and its flush");
    bist_scan(1'b0, ALL_MACROS);
    bist_scan(1'b0, ALL_MACROS);
    expect_bist_status(1'b0, 1'b1, 1'b0, "TDR after the run behind a pass");
    if (done_count - done_before > 1) report_error("more than one completion from one pass before BIST");
    done_strict = 1'b1;
    forget_cube();

    bist_withdrawn_request();
    bist_test_mode_run();
    bist_request_in_skip();
    bist_abort_sweep();
    bist_reset_at_done();
    bist_status_at_end(1'b0, "end of a run");
    bist_status_at_end(1'b1, "end of an abort");
  endtask

  // ----------------------------------------------------------------------
  // Run reset
  // ----------------------------------------------------------------------

  bit tap_random_stop;

  task automatic tap_random_drive();
    forever begin
      @(negedge tck);
      if (tap_random_stop) break;
      tms = 1'(random_word());
      tdi = 1'(random_word());
    end
  endtask

  // A register read and a cube read wait at the ports through the reset; both go at edge 1
  task automatic first_edge_access(input int chirp, input string what);
    send_word(request_header(OPCODE_REGISTER_READ, 0, REGISTER_COUNT, 0));
    request_addresses.push_back({4'(chirp), 8'h00});
    request_kinds.push_back(KIND_LIVE);
  endtask

  task automatic check_first_edge_access(input string what);
    expect_response(what, reply_header(OPCODE_REGISTER_READ, STATUS_DONE, REGISTER_COUNT, 0));
    if (response_received && response_data.size() == REGISTER_COUNT) check_reset_values(what);
    wait_cube_idle(200, what);
    if (cfg_first_take_edge != 1) report_error($sformatf("%s: the first configuration word went at edge %0d, not edge 1", what, cfg_first_take_edge));
    if (cube_first_accept_edge != 1) report_error($sformatf("%s: the first cube read went at edge %0d, not edge 1", what, cube_first_accept_edge));
  endtask

  task automatic test_reset();
    int          profile_a;
    int          profile_b;
    int          profile_c;
    int          strobe_edge;
    int          last_slot;
    int          received;
    int          done_before;
    int          ones;
    logic [15:0] shifted;
    logic [31:0] value;
    longint      update_cycle;

    // random inputs during both resets from time 0, about as long as their minimum lengths
    random_inputs      = 1'b1;
    random_test_inputs = 1'b1;
    tap_random_stop    = 1'b0;
    fork
      tap_random_drive();
      begin
        repeat (TCK_RESET_CYCLES) @(negedge tck);
        tap_random_stop = 1'b1;
        @(negedge tck);
        tms        = 1'b1;
        trst_n     = 1'b1;
        tap_trst_n = 1'b1;
      end
      begin
        @(posedge clk);
        #(clk_quarter_ns);
        clear_on_clk_reset();
        @(posedge clk);
        random_test_inputs = 1'b0;
        @(posedge clk);
        random_inputs = 1'b0;
        first_edge_access(0, "first access after a random start");
        repeat (CLK_RESET_CYCLES - 2) @(posedge clk);
        release_clk_reset();
      end
    join
    check_first_edge_access("first access after a random start");
    tap_idle(2);
    tap_load_instruction(TDR_INSTRUCTION);
    bist_scan(1'b0, 13'd0);
    expect_bist_status(1'b0, 1'b0, 1'b0, "TDR after a random start");
    if (done_count != 0) report_error("a completion came out of reset");

    // a known chirp 0
    mod_source  = MOD_PATTERN;
    mod_pattern = LEVEL_PATTERN;
    register_write(REGISTER_FRAME, 32'd0);
    load_constant_window(1'b1);
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS);
    profile_a = define_profile(LEVEL_PATTERN, QUARTER, 8'hFF, 1'b1);
    profile_b = define_profile(INVERSE_PATTERN, QUARTER, 8'hFF, 1'b1);
    profile_c = define_profile(16'h1E7F, QUARTER, 8'hFF, 1'b1);
    constant_pass(profile_a, 0, 400, 0, "chirp 0 before the resets");

    // rst_n alone during a pass, a long response and cube reads
    mod_pattern = INVERSE_PATTERN;
    strobe_edge = edge_number + 400;
    done_expected_chirp.push_back(0);
    done_expected_kind.push_back(KIND_CONSTANT + profile_b);
    strobe_edges.push_back(strobe_edge);
    wait_until_edge(strobe_edge + 800);
    rsp_ready_mode     = READY_RANDOM;
    cube_rd_ready_mode = READY_RANDOM;
    send_word(request_header(OPCODE_WINDOW_READ, 0, WINDOW_WORDS, 0));
    while (rsp_stream.size() < 30) wait_clocks(1);
    for (int index = 0; index < 64; index++) begin
      request_addresses.push_back({4'd0, 8'(random_word())});
      request_kinds.push_back(KIND_LIVE);
    end
    while (flight_address.size() < 2) wait_clocks(1);
    assert_clk_reset();
    first_edge_access(0, "first access after rst_n in traffic");
    repeat (CLK_RESET_CYCLES - 1) @(posedge clk);
    release_clk_reset();
    rsp_ready_mode     = READY_ALWAYS;
    cube_rd_ready_mode = READY_ALWAYS;
    check_first_edge_access("first access after rst_n in traffic");
    done_before = done_count;
    received    = rsp_word_total;
    wait_clocks(4500);
    if (done_count != done_before) report_error("a completion came out of a pass that rst_n cut");
    if (rsp_word_total != received) report_error("response words came out after rst_n without a request");
    window_check(0, WINDOW_WORDS, "window after rst_n in traffic");
    read_chirp(0, KIND_CONSTANT + profile_a, "chirp 0 kept through rst_n");

    // rst_n while the cube writer fills chirp 0, whose words stay partly old and partly new
    register_write(REGISTER_FRAME, 32'd0);
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS);
    mod_pattern = INVERSE_PATTERN;
    strobe_edge = edge_number + 400;
    last_slot   = first_slot_after(strobe_edge + 2) + PASS_SLOTS - 1;
    done_expected_chirp.push_back(0);
    done_expected_kind.push_back(KIND_CONSTANT + profile_b);
    strobe_edges.push_back(strobe_edge);
    wait_until_edge(slot_edge(last_slot) + 1000);
    done_before = done_count;
    pulse_clk_reset(CLK_RESET_CYCLES);
    if (done_count != done_before) report_error("chirp 0 completed before rst_n, too early to test a cut write");
    wait_clocks(3000);
    if (done_count != done_before) report_error("a completion came out of a chirp that rst_n cut in its writes");
    read_chirp(0, KIND_LIVE, "chirp 0 cut in its writes");

    // no stale frame reaches the cube after rst_n, so one pass gives one completion
    register_write(REGISTER_FRAME, 32'd0);
    load_constant_window(1'b0);
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS);
    mod_pattern = 16'h1E7F;
    constant_pass(profile_c, 0, 400, 0, "first pass after rst_n cut a write");

    // trst_n with the TAP in mid-scan, while the clk domain works on
    register_write(REGISTER_SKIP, 32'd7);
    mod_pattern = LEVEL_PATTERN;
    strobe_edge = edge_number + 400;
    done_expected_chirp.push_back(0);
    done_expected_kind.push_back(KIND_CONSTANT + profile_a);
    strobe_edges.push_back(strobe_edge);
    fork
      begin
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int index = 0; index < 7; index++) tap_step(1'b0, 1'b1);
        pulse_test_reset(TCK_RESET_CYCLES, 1'b1);
        tap_idle(2);
        tap_load_instruction(TDR_INSTRUCTION);
        bist_scan(1'b0, 13'd0);
        expect_bist_status(1'b0, 1'b0, 1'b0, "TDR after trst_n in mid-scan");
      end
      begin
        for (int index = 0; index < 20; index++) begin
          check_register(REGISTER_SKIP, 32'd7, 32'hFFFF_FFFF, "SKIP while trst_n acts");
          check_register(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS, 32'hFFFF_FFFF, "CONTROL while trst_n acts");
        end
      end
    join
    wait_expected_done(9000, "pass through trst_n");
    read_chirp(0, KIND_CONSTANT + profile_a, "pass through trst_n");
    check_register(REGISTER_ACCEPTED, 32'd2, 32'hFFFF_FFFF, "ACCEPTED through trst_n");

    // trst_n of the block alone while the TAP shifts ones. The TDR ignores its controls until it
    // leaves reset and shifts from its first edge after that.
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int index = 0; index < 4; index++) tap_step(1'b0, 1'b1);
    assert_test_reset(1'b0);
    tms = 1'b0;
    tdi = 1'b1;
    repeat (TCK_RESET_CYCLES) @(negedge tck);
    trst_n = 1'b1;
    @(posedge tck);
    for (int index = 0; index < 5; index++) tap_step(1'b0, 1'b1);
    for (int index = 0; index < 16; index++) begin
      tap_step(index == 15, 1'b0);
      shifted[index] = tap_sampled_tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    ones = 0;
    for (int index = 0; index < 16; index++) ones += shifted[index];
    if (!((ones == 4 && shifted == 16'hF000) || (ones == 5 && shifted == 16'hF800))) begin
      report_error($sformatf("after trst_n the TDR shifted in %016b over six edges; it must act from the second or third edge", shifted));
    end

    // both resets together at their minimum lengths
    fork
      pulse_test_reset(TCK_RESET_CYCLES, 1'b1);
      begin
        assert_clk_reset();
        first_edge_access(0, "first access after both resets");
        repeat (CLK_RESET_CYCLES - 1) @(posedge clk);
        release_clk_reset();
      end
    join
    check_first_edge_access("first access after both resets");
    tap_idle(2);
    tap_load_instruction(TDR_INSTRUCTION);
    bist_scan(1'b0, 13'd0);
    expect_bist_status(1'b0, 1'b0, 1'b0, "TDR after both resets");

    // rst_n at each clk cycle of the request's crossing starts no run and makes no completion
    for (int delay = 0; delay < 8; delay++) begin
      bist_scan(1'b1, ALL_MACROS);
      update_cycle = tdr_update_cycle;
      while (clk_cycle < update_cycle + longint'(delay)) @(posedge clk);
      pulse_clk_reset(CLK_RESET_CYCLES);
      tap_idle(4);
      for (int poll = 0; poll < 3; poll++) begin
        bist_scan(1'b1, ALL_MACROS);
        expect_bist_status(1'b0, 1'b0, 1'b1, $sformatf("TDR after rst_n %0d cycles into the crossing", delay));
      end
      expect_status_bits(32'h10, 32'h0, $sformatf("STATUS[4] after rst_n %0d cycles into the crossing", delay));
      bist_scan(1'b0, ALL_MACROS);
      tap_idle(4);
    end

    // A short rst_n pulse in test mode meets a fresh request between the synchronizer's stages
    // with no clk edge inside the pulse, and must start nothing either.
    register_write(REGISTER_SKIP, 32'd9);
    test_mode_level = 1'b1;
    wait_clocks(4);
    bist_scan(1'b1, ALL_MACROS);
    @(posedge clk);
    pulse_test_mode_reset();
    expect_registers_reset("registers after an rst_n pulse in test mode");
    for (int poll = 0; poll < 3; poll++) begin
      bist_scan(1'b1, ALL_MACROS);
      expect_bist_status(1'b0, 1'b0, 1'b1, "TDR after an rst_n pulse in test mode met a rising request");
    end
    expect_status_bits(32'h10, 32'h0, "STATUS[4] after an rst_n pulse in test mode");
    bist_scan(1'b0, ALL_MACROS);
    test_mode_level = 1'b0;
    wait_clocks(4);

    // the block still works
    register_write(REGISTER_FRAME, 32'd0);
    load_constant_window(1'b0);
    register_write(REGISTER_CONTROL, CONTROL_RUN | CONTROL_DC_BYPASS);
    mod_pattern = LEVEL_PATTERN;
    constant_pass(profile_a, 0, 400, 0, "pass after the reset tests");
  endtask

  // ----------------------------------------------------------------------
  // BIST collars of the 256-word macros
  // ----------------------------------------------------------------------

  // window and the delay lines of stages 2 to 4
  localparam logic [12:0] SHORT_MACROS   = 13'h001D;
  localparam logic [12:0] SHORT_TWO_PORT = 13'h001C;

  // clk edges from the request's update edge to the first access of port A, and from there
  // to the first access of port B
  localparam int MARCH_LEAD_CYCLES = 13;
  localparam int PORT_B_CYCLES     = 5132;

  // The collar of a 256-word macro issues nothing while the sweep is in its upper half. These
  // are the middles of those spans in each March element, from the first access of a port.
  localparam int IDLE_MIDDLES [5] = '{384, 1280, 2560, 3840, 4992};
  localparam int PULSE_CYCLES     = 128;

  task automatic wait_until_cycle(input longint target);
    while (clk_cycle < target) wait_clocks(1);
  endtask

  // test_mode drops the BIST enables of every macro, which the wrappers allow only with no
  // access on either side, so a collar that issues in its upper half trips their assertions
  task automatic collar_idle_pulses(input longint first_access);
    longint port_start;
    for (int port = 0; port < 2; port++) begin
      port_start = first_access + longint'(port * PORT_B_CYCLES);
      foreach (IDLE_MIDDLES[index]) begin
        wait_until_cycle(port_start + longint'(IDLE_MIDDLES[index] - PULSE_CYCLES / 2));
        test_mode_level = 1'b1;
        wait_clocks(PULSE_CYCLES);
        test_mode_level = 1'b0;
      end
    end
  endtask

  // test_mode from the idle half of element 0 to that of element 1 on port B skips the
  // first writes of ones there, so the next element reads zeros
  task automatic collar_port_b_gap(input longint first_access);
    longint port_start;
    port_start = first_access + longint'(PORT_B_CYCLES);
    wait_until_cycle(port_start + longint'(IDLE_MIDDLES[0]));
    test_mode_level = 1'b1;
    wait_until_cycle(port_start + longint'(IDLE_MIDDLES[1]));
    test_mode_level = 1'b0;
  endtask

  task automatic test_collar();
    longint request_cycle;

    start_block();
    bist_scan(1'b0, 13'd0);
    expect_bist_status(1'b0, 1'b0, 1'b0, "TDR after reset");

    // pulses in every idle half on both ports leave the run clean
    bist_scan(1'b1, SHORT_MACROS);
    request_cycle = tdr_update_cycle;
    fork
      bist_wait_done(SHORT_MACROS, request_cycle, 2 * MARCH_CYCLES, FULL_RUN_MAXIMUM, "run with test mode in the idle halves");
      collar_idle_pulses(request_cycle + longint'(MARCH_LEAD_CYCLES));
    join
    bist_scan(1'b0, SHORT_MACROS);
    bist_scan(1'b0, SHORT_MACROS);
    expect_bist_status(1'b0, 1'b1, 1'b0, "TDR after the run with test mode in the idle halves");

    // a gap on port B alone fails the three delay lines and not the window
    bist_scan(1'b1, SHORT_MACROS);
    request_cycle = tdr_update_cycle;
    fork
      bist_wait_done(SHORT_MACROS, request_cycle, 2 * MARCH_CYCLES, FULL_RUN_MAXIMUM, "run with a gap on port B", SHORT_TWO_PORT);
      collar_port_b_gap(request_cycle + longint'(MARCH_LEAD_CYCLES));
    join
    bist_scan(1'b0, SHORT_MACROS);
    bist_scan(1'b0, SHORT_MACROS);
    expect_bist_status(1'b0, 1'b1, 1'b0, "TDR after the run with a gap on port B", SHORT_TWO_PORT);

    // the next run of every macro is clean again
    bist_scan(1'b1, ALL_MACROS);
    bist_wait_done(ALL_MACROS, tdr_update_cycle, 2 * MARCH_CYCLES, FULL_RUN_MAXIMUM, "full run after the gap");
    bist_scan(1'b0, ALL_MACROS);
  endtask

  // ----------------------------------------------------------------------
  // BIST with a faulty macro
  // ----------------------------------------------------------------------

  // The fault bench adds tb/sram_fault.sv, which sticks one data-out or address bit of the
  // macro that +fault_macro names. Without +fault_macro the run expects every fail bit clear.
  task automatic test_fault();
    int          macro;
    logic [12:0] expected_fail;
    logic [12:0] others;

    expected_fail = 13'd0;
    if ($value$plusargs("fault_macro=%d", macro)) begin
      if (macro < 0 || macro > 12) report_error($sformatf("+fault_macro=%0d names no macro", macro));
      else expected_fail = 13'd1 << macro;
    end
    others = ALL_MACROS & ~expected_fail;

    start_block();
    bist_scan(1'b0, 13'd0);
    expect_bist_status(1'b0, 1'b0, 1'b0, "TDR after reset");

    // every macro, with the faulty one among them
    bist_scan(1'b1, ALL_MACROS);
    bist_wait_done(ALL_MACROS, tdr_update_cycle, 2 * MARCH_CYCLES, FULL_RUN_MAXIMUM, "run of every macro", expected_fail);
    bist_scan(1'b0, ALL_MACROS);
    bist_scan(1'b0, ALL_MACROS);
    expect_bist_status(1'b0, 1'b1, 1'b0, "TDR after the run of every macro", expected_fail);

    // the same run without the faulty macro is clean
    bist_scan(1'b1, others);
    bist_wait_done(others, tdr_update_cycle, MARCH_CYCLES, FULL_RUN_MAXIMUM, "run of the other macros");
    bist_scan(1'b0, others);
    bist_scan(1'b0, others);
    expect_bist_status(1'b0, 1'b1, 1'b0, "TDR after the run of the other macros");
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  longint watchdog_cycles = 2000000;
  int     seed            = 1;

  always @(posedge clk) begin
    if (clk_cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: the run did not end within %0d clk cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    if (error_count >= ERROR_STOP_LIMIT) begin
      $display("run %s: stopped after %0d errors", test_name, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Both resets fall 1 ps after time 0, ahead of every clock edge, so that they act
  // before anything runs on the random start state.
  initial begin
    rst_n          = 1'b1;
    trst_n         = 1'b1;
    tap_trst_n     = 1'b1;
    clk_reset_seen = 1'b1;
    tms            = 1'b1;
    tdi            = 1'b0;
    mod_bits       = 16'h0000;
    cube_req_valid = 1'b0;
    cube_req_addr  = 12'h000;
    cube_rd_ready  = 1'b1;
    cfg_valid      = 1'b0;
    cfg_data       = 32'h0;
    rsp_ready      = 1'b1;
    chirp_strobe   = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = 8'h00;
    scan_tck_in    = 1'b0;
    for (int bank = 0; bank < 8; bank++) conflict_count[bank] = 0;
    for (int chirp = 0; chirp < CHIRPS; chirp++) begin
      content_kind_a[chirp] = KIND_UNKNOWN;
      content_kind_b[chirp] = KIND_NONE;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    #(0.001);
    rst_n      = 1'b0;
    trst_n     = 1'b0;
    tap_trst_n = 1'b0;
    clk_quarter_ns = clk_half_ns / 2.0;

    // power-up reset with every clock gate open
    // A register behind a closed clock gate whose reset was already low
    // at time 0 sees no reset edge in a two-state simulator. scan_en
    // opens every gate for the first edges of the power-up reset, so each
    // such register is cleared by a clock edge under reset.
    scan_en = 1'b1;
    fork
      begin
        repeat (2) @(posedge clk);
        #(clk_quarter_ns);
        scan_en = 1'b0;
      end
    join_none
    $display("run %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": begin watchdog_cycles = 400000;  test_workload(); end
      "config":   begin watchdog_cycles = 200000;  test_config();   end
      "gate":     begin watchdog_cycles = 400000;  test_gate();     end
      "skip":     begin watchdog_cycles = 900000;  test_skip();     end
      "flush":    begin watchdog_cycles = 400000;  test_flush();    end
      "saturate": begin watchdog_cycles = 400000;  test_saturate(); end
      "cube":     begin watchdog_cycles = 400000;  test_cube();     end
      "bist":     begin watchdog_cycles = 300000;  test_bist();     end
      "collar":   begin watchdog_cycles = 100000;  test_collar();   end
      "fault":    begin watchdog_cycles = 100000;  test_fault();    end
      "reset":    begin watchdog_cycles = 300000;  test_reset();    end
      default:    report_error({"no run is named ", test_name});
    endcase
    wait_clocks(20);
    finish_run();
  end

endmodule
