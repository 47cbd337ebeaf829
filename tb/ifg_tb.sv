module ifg_tb;

  // CONSTANTS
  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 65536;
  localparam int IDLE_CYCLES = 700;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int HISTORY_DEPTH = 256;
  localparam int MAX_ERRORS = 20;

  localparam logic [7:0] KIND_END = 8'h00;
  localparam logic [7:0] KIND_BEAT = 8'h01;
  localparam logic [7:0] KIND_WRITE = 8'h02;
  localparam logic [7:0] KIND_READ = 8'h03;
  localparam logic [7:0] KIND_WAIT = 8'h04;
  localparam logic [7:0] KIND_CORE_RESET = 8'h05;
  localparam logic [7:0] KIND_AXIL_RESET = 8'h06;
  localparam logic [7:0] KIND_JOINT_RESET = 8'h07;
  localparam logic [7:0] KIND_MARK = 8'h08;

  localparam logic [7:0] ADDRESS_INFO = 8'h00;
  localparam logic [7:0] ADDRESS_DET_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDRESS_PEAK_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDRESS_FLOOR_SHIFT = 8'h0C;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h10;
  localparam logic [7:0] ADDRESS_GUARD = 8'h14;
  localparam logic [7:0] ADDRESS_DOPPLER_WINDOW = 8'h18;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h1C;
  localparam logic [7:0] ADDRESS_STATUS = 8'h20;
  localparam logic [7:0] ADDRESS_PIXEL_COUNT = 8'h24;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h28;
  localparam logic [7:0] ADDRESS_FALLBACK_COUNT = 8'h2C;
  localparam logic [7:0] ADDRESS_DETECTION_COUNT = 8'h30;

  localparam int REQUEST_WRITE = 0;
  localparam int REQUEST_READ = 1;
  localparam int REQUEST_WRITE_READ = 2;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_SHADOW = 2;
  localparam int CHECK_COUNTER = 3;
  localparam int CHECK_STATUS = 4;
  localparam int CHECK_INFO = 5;

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_FILE = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_ZERO = 3;

  localparam int WORDS_FILE = 0;
  localparam int WORDS_OWN = 1;
  localparam int WORDS_FREE = 2;

  localparam int RANDOM_STREAM = 0;
  localparam int RANDOM_READY = 1;
  localparam int RANDOM_FABRIC = 2;
  localparam int RANDOM_TEST = 3;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [6:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [63:0]  det_data;
  wire          det_valid;
  logic         det_ready = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  wire          irq;
  wire          axil_clk;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  ifg dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .det_data       (det_data),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .axil_clk       (axil_clk),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  real period_ns = 0.941;
  real high_ns;
  real low_ns;
  string test_name = "";
  int errors = 0;
  int unsigned random_state [4];
  int peaks = 4;
  logic peaks_known = 1'b0;

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  int cycle = 0;        // rising edges of clk so far
  always @(posedge clk) cycle <= cycle + 1;

  // FAILURES
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // RANDOM NUMBERS
  // One xorshift generator for each process, seeded from the run name, so that a run
  // repeats exactly and the processes do not disturb each other's sequences.
  function automatic int unsigned next_random(input int which);
    int unsigned value;
    value = random_state[which];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[which] = value;
    return value;
  endfunction

  function automatic int random_below(input int which, input int limit);
    if (limit <= 1) return 0;
    return int'(next_random(which) % limit);
  endfunction

  function automatic logic [31:0] random_word(input int which);
    return next_random(which);
  endfunction

  function automatic void seed_from_name(input string name);
    int unsigned hash;
    hash = 32'h811C9DC5;
    for (int i = 0; i < name.len(); i++) begin
      hash = hash ^ int'(name[i]);
      hash = hash * 32'h01000193;
    end
    for (int which = 0; which < 4; which++) begin
      random_state[which] = hash ^ (32'h9E3779B9 * (which + 1));
      if (random_state[which] == 0) random_state[which] = 1;
      void'(next_random(which));
      void'(next_random(which));
    end
    $display("run %s seed %08x", name, hash);
  endfunction

  // SAMPLED PORTS
  // Every port is sampled on the falling edge of clk. The design moves nothing on that
  // edge, so these are the values that the next rising edge of clk or axil_clk sees, and
  // no check depends on the order in which processes wake on a rising edge.
  logic         seen_tready = 1'b0;
  logic         seen_tvalid = 1'b0;
  logic         seen_tlast = 1'b0;
  logic [6:0]   seen_tuser = '0;
  logic [255:0] seen_tdata = '0;
  logic         seen_det_valid = 1'b0;
  logic         seen_det_ready = 1'b0;
  logic [63:0]  seen_det_data = '0;
  logic         seen_awready = 1'b0;
  logic         seen_wready = 1'b0;
  logic         seen_arready = 1'b0;
  logic         seen_bvalid = 1'b0;
  logic [1:0]   seen_bresp = '0;
  logic         seen_rvalid = 1'b0;
  logic [1:0]   seen_rresp = '0;
  logic [31:0]  seen_rdata = '0;
  logic         seen_irq = 1'b0;
  int           axil_edges = 0;         // rising edges of axil_clk so far
  int           axil_edges_seen = 0;
  int           last_axil_edge = -1;    // number of the clk edge that was the latest axil_clk edge

  always @(posedge axil_clk) axil_edges <= axil_edges + 1;

  always @(negedge clk) begin
    seen_tready = s_axis_tready;
    seen_tvalid = s_axis_tvalid;
    seen_tlast = s_axis_tlast;
    seen_tuser = s_axis_tuser;
    seen_tdata = s_axis_tdata;
    seen_det_valid = det_valid;
    seen_det_ready = det_ready;
    seen_det_data = det_data;
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_arready = s_axil_arready;
    seen_bvalid = s_axil_bvalid;
    seen_bresp = s_axil_bresp;
    seen_rvalid = s_axil_rvalid;
    seen_rresp = s_axil_rresp;
    seen_rdata = s_axil_rdata;
    seen_irq = irq;
  end

  // STIMULUS AND EXPECTED WORDS
  logic [271:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [63:0]  expected_words [0:EXPECTED_DEPTH-1];
  int           expected_count = 0;
  int           expected_next = 0;
  logic [63:0]  own_expected [$];
  int           word_mode = WORDS_FILE;

  // REGISTER SHADOW
  // Configuration as the bench has written it. A pixel takes its values at beat 0 when no
  // write or register file reset is in progress, and is otherwise left unchecked.
  logic [31:0] shadow [0:15];
  logic        config_write_active = 1'b0;
  int          config_quiet_edge = 0;     // configuration is stable from this clk edge

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case (address)
      ADDRESS_DET_THRESHOLD:  return 32'h0000_FFFF;
      ADDRESS_PEAK_THRESHOLD: return 32'h0000_FFFF;
      ADDRESS_FLOOR_SHIFT:    return 32'h0000_0007;
      ADDRESS_WINDOW:         return 32'h0000_001F;
      ADDRESS_GUARD:          return 32'h0000_00FF;
      ADDRESS_DOPPLER_WINDOW: return 32'h0000_07FF;
      ADDRESS_IRQ_ENABLE:     return 32'h0000_0003;
      default:                return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      ADDRESS_DET_THRESHOLD:  return 32'h0000_0300;
      ADDRESS_PEAK_THRESHOLD: return 32'h0000_0800;
      ADDRESS_FLOOR_SHIFT:    return 32'd3;
      ADDRESS_WINDOW:         return 32'd9;
      ADDRESS_GUARD:          return 32'd16;
      ADDRESS_DOPPLER_WINDOW: return 32'd128;
      default:                return 32'd0;
    endcase
  endfunction

  function automatic int slot(input logic [7:0] address);
    return int'(address[5:2]);
  endfunction

  function automatic logic is_config(input logic [7:0] address);
    return field_mask(address) != 0;
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void shadow_reset();
    for (int index = 0; index < 16; index++) shadow[index] = reset_value(8'(index * 4));
  endfunction

  // BENCH COUNTS
  // What the counters and sticky bits must hold, from the bench's own framing of the
  // stream and its view of det_. Cleared with the core reset.
  int count_pixels = 0;            // well formed pixels whose beat 255 was accepted
  int count_drops = 0;
  int drops_on_axil_edge = 0;
  int drops_between_axil_edges = 0;
  int count_words = 0;
  int count_groups_started = 0;
  int count_fallback_groups = 0;
  logic status_frame_error = 1'b0;
  logic status_fallback = 1'b0;
  logic status_frame_error_known = 1'b1;
  logic status_fallback_known = 1'b1;
  int history_pixels [0:HISTORY_DEPTH-1];
  int history_drops [0:HISTORY_DEPTH-1];
  int history_words [0:HISTORY_DEPTH-1];
  int history_groups_started [0:HISTORY_DEPTH-1];
  int history_fallback_groups [0:HISTORY_DEPTH-1];
  int last_core_clear_edge = 0;

  // FRAMING
  typedef struct {
    logic [5:0]  channel;
    int          beat0_edge;
    int          beat255_edge;
    logic        config_known;
    logic [15:0] peak_threshold;
    logic [10:0] doppler_window;
    logic        all_zero;
  } pixel_t;

  pixel_t finished_pixels [$];
  pixel_t current_pixel;
  int     frame_beat = 0;
  logic   frame_dropping = 1'b0;
  int     pixel_starts = 0;
  int     last_beat_edge = 0;
  int     last_word_edge = 0;
  int     holdoff_edge = -100000;      // edge on which the latest beat 255 was accepted
  logic   holdoff_exact = 1'b0;
  int     previous_beat255_edge = -100000;

  // throughput and latency figures
  int     interval_previous_edge = -1;
  int     interval_sum = 0;
  int     interval_count = 0;
  int     latency_max = 0;

  // DETECTION GROUPS
  logic   group_open = 1'b0;
  pixel_t group_pixel;
  int     group_words = 0;
  logic   group_fallback = 1'b0;
  int     word_valid_since = 0;
  logic   previous_det_stall = 1'b0;
  logic [63:0] previous_det_data = '0;
  int     last_ready_low_edge = -100000;

  // RESET HISTORY
  logic [7:0] core_low_history = 8'h00;   // bit i: rst_n low at clk edge k-1-i
  logic [7:0] axil_low_history = 8'h00;
  // Until the first core reset has acted (the third clk edge with rst_n low), the clk domain's
  // outputs carry the flip-flops' power-up values, and the monitor judges none of them.
  logic       core_reset_acted = 1'b0;
  int     core_high_edges = 0;
  int     core_release_edge = -100000;
  logic   sweep_pending = 1'b0;
  int     sweep_length = -1;
  int     joint_restart_axil_edges = 0;
  logic   joint_restart_watch = 1'b0;
  int     axil_quiet_edges = 0;
  int     irq_enable_zero_edges = 0;
  int     last_progress_edge = 0;
  int     max_edges = 2000000;

  // long det_ready stalls
  logic   long_stall_active = 1'b0;
  int     long_stall_start = 0;
  int     long_stall_channels [$];
  int     long_stall_tready_low = 0;

  // PORT MONITOR
  task automatic take_word(input logic [63:0] word, input int edge_now);
    logic [11:0] velocity;
    logic [11:0] range;
    int up_bin;
    int down_bin;
    int signed_velocity;
    int word_limit;
    logic [63:0] expected;

    case (word_mode)
      WORDS_FILE: begin
        if (expected_next >= expected_count)
          fail($sformatf("extra detection word %0d: got %016x, expected.hex has %0d words", expected_next, word, expected_count));
        else if (word !== expected_words[expected_next])
          fail($sformatf("detection word %0d: expected %016x got %016x", expected_next, expected_words[expected_next], word));
        expected_next++;
      end
      WORDS_OWN: begin
        if (own_expected.size() == 0)
          fail($sformatf("extra detection word %016x", word));
        else begin
          expected = own_expected.pop_front();
          if (word !== expected)
            fail($sformatf("detection word after reset: expected %016x got %016x", expected, word));
        end
      end
      default: ;
    endcase

    count_words++;
    last_word_edge = edge_now;
    last_progress_edge = edge_now;

    // word format
    velocity = word[27:16];
    range = word[39:28];
    signed_velocity = int'($signed(velocity));
    if (word[63:49] != 0) fail($sformatf("detection word %016x has bits 63:49 set", word));
    if (word[47] && !word[46]) fail($sformatf("detection word %016x is empty but not fallback", word));
    if (word[47] && word[39:0] != 0) fail($sformatf("empty detection word %016x carries data", word));
    if (!word[47]) begin
      up_bin = (int'(range) - signed_velocity) / 2;
      down_bin = (int'(range) + signed_velocity) / 2;
      if (((int'(range) + signed_velocity) % 2) != 0 || up_bin < 0 || up_bin > 2047 || down_bin < 0 || down_bin > 2047)
        fail($sformatf("detection word %016x: range and velocity give no pair of bins", word));
    end
    if (word[46] && word[6:0] != 0) fail($sformatf("fallback word %016x has magnitude bits below Q8.1", word));

    // group of one pixel
    if (!group_open) begin
      if (finished_pixels.size() == 0) begin
        fail($sformatf("detection word %016x with no finished pixel waiting", word));
        group_pixel = '{default: '0};
        group_pixel.channel = word[45:40];
      end else begin
        group_pixel = finished_pixels.pop_front();
      end
      group_open = 1'b1;
      group_words = 0;
      group_fallback = word[46];
      count_groups_started++;
      if (word[46]) begin
        count_fallback_groups++;
        status_fallback = 1'b1;
      end
      if (group_pixel.all_zero && !word[46])
        fail($sformatf("pixel of channel %0d with all bins zero sent a detection that is not fallback", group_pixel.channel));
    end
    group_words++;
    word_limit = group_fallback ? 4 : peaks;
    if (word[45:40] != group_pixel.channel)
      fail($sformatf("detection word %016x has channel %0d, pixel was channel %0d", word, word[45:40], group_pixel.channel));
    if (word[46] != group_fallback)
      fail($sformatf("detection word %016x mixes fallback and paired words in one pixel", word));
    if (word[47] && group_words != 1)
      fail($sformatf("empty detection word %016x is not the only word of its pixel", word));
    if (group_words > word_limit)
      fail($sformatf("%s pixel of channel %0d sent more than %0d words", group_fallback ? "fallback" : "paired",
                     group_pixel.channel, word_limit));
    if (!word[46] && group_pixel.config_known) begin
      if (word[15:0] <= group_pixel.peak_threshold)
        fail($sformatf("paired word %016x has magnitude not above PEAK_THRESHOLD %04x", word, group_pixel.peak_threshold));
      if ((signed_velocity < 0 ? -signed_velocity : signed_velocity) > int'(group_pixel.doppler_window))
        fail($sformatf("paired word %016x has |velocity| above DOPPLER_WINDOW %0d", word, group_pixel.doppler_window));
    end

    if (word[48]) begin
      int latency;
      group_open = 1'b0;
      latency = edge_now - group_pixel.beat255_edge;
      if (latency > latency_max) latency_max = latency;
      if (last_ready_low_edge < group_pixel.beat255_edge && word_valid_since - 1 - group_pixel.beat255_edge > 320)
        fail($sformatf("last word of a pixel of channel %0d presented %0d cycles after its beat 255 with det_ready high",
                       group_pixel.channel, word_valid_since - 1 - group_pixel.beat255_edge));
    end
  endtask

  task automatic take_beat(input logic [255:0] data, input logic [6:0] user, input logic last, input int edge_now);
    logic well;
    last_beat_edge = edge_now;
    last_progress_edge = edge_now;
    if (frame_dropping) begin
      if (last && user[6]) begin
        frame_dropping = 1'b0;
        frame_beat = 0;
      end
      return;
    end

    if (frame_beat == 0) begin
      current_pixel.channel = user[5:0];
      current_pixel.beat0_edge = edge_now;
      current_pixel.all_zero = 1'b1;
      current_pixel.config_known = !config_write_active && edge_now > config_quiet_edge;
      current_pixel.peak_threshold = shadow[slot(ADDRESS_PEAK_THRESHOLD)][15:0];
      current_pixel.doppler_window = shadow[slot(ADDRESS_DOPPLER_WINDOW)][10:0];
      pixel_starts++;
      if (long_stall_active) long_stall_channels.push_back(int'(user[5:0]));
      if (interval_previous_edge >= 0) begin
        interval_sum += edge_now - interval_previous_edge;
        interval_count++;
      end
      interval_previous_edge = edge_now;
    end

    if (data != 0) current_pixel.all_zero = 1'b0;
    well = user[5:0] == current_pixel.channel && user[6] == (frame_beat >= 128) && last == (frame_beat == 127 || frame_beat == 255);
    if (!well) begin
      count_drops++;
      if ((edge_now - last_axil_edge) % 2 == 0) drops_on_axil_edge++;
      else drops_between_axil_edges++;
      status_frame_error = 1'b1;
      frame_beat = 0;
      frame_dropping = !(last && user[6]);
    end else if (frame_beat == 255) begin
      current_pixel.beat255_edge = edge_now;
      finished_pixels.push_back(current_pixel);
      count_pixels++;
      frame_beat = 0;
      holdoff_edge = edge_now;
      holdoff_exact = last_ready_low_edge + 64 < previous_beat255_edge && core_release_edge + 300 < previous_beat255_edge;
      previous_beat255_edge = edge_now;
    end else begin
      frame_beat++;
    end
  endtask

  task automatic clear_core_state(input int edge_now);
    finished_pixels.delete();
    frame_beat = 0;
    frame_dropping = 1'b0;
    group_open = 1'b0;
    count_pixels = 0;
    count_drops = 0;
    count_words = 0;
    count_groups_started = 0;
    count_fallback_groups = 0;
    status_frame_error = 1'b0;
    status_fallback = 1'b0;
    status_frame_error_known = 1'b1;
    status_fallback_known = 1'b1;
    holdoff_edge = -100000;
    previous_beat255_edge = -100000;
    last_core_clear_edge = edge_now;
    interval_previous_edge = -1;
    if (word_mode == WORDS_FREE && own_expected.size() > 0) word_mode = WORDS_OWN;
  endtask

  always @(posedge clk) begin : monitor
    int edge_now;
    int index;
    logic core_low_now;
    logic axil_low_now;
    logic core_hold;
    logic axil_hold;

    edge_now = cycle + 1;
    core_low_now = !rst_n;
    axil_low_now = !s_axil_aresetn;

    // ports held low while the logic behind them is in reset, at the latest from the third
    // clk edge after rst_n falls and from the fourth after s_axil_aresetn falls
    core_hold = core_low_history[2] || (core_high_edges >= 1 && core_high_edges <= 256);
    axil_hold = axil_low_history[3];
    if (core_hold) core_reset_acted = 1'b1;
    if (core_hold && seen_tready) fail("s_axis_tready high while the clk domain is in reset or sweeping");
    if (core_hold && seen_det_valid) fail("det_valid high while the clk domain is in reset or sweeping");
    if (axil_hold && (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid))
      fail($sformatf("AXI4-Lite slave handshake signal high while s_axil_aresetn is low (aw %b w %b ar %b b %b r %b)",
                     seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid));
    if (edge_now > 2 && $isunknown({s_axis_tready, det_valid, s_axil_awready, s_axil_wready, s_axil_arready,
                                    s_axil_bvalid, s_axil_rvalid, irq}))
      fail("control output unknown after reset");

    // sweep length
    if (sweep_pending && seen_tready) begin
      sweep_pending = 1'b0;
      sweep_length = edge_now - 1 - core_release_edge;
    end
    if (sweep_pending && edge_now - core_release_edge > 256 + 24) begin
      sweep_pending = 1'b0;
      fail($sformatf("s_axis_tready still low %0d cycles after rst_n rose", edge_now - core_release_edge));
    end

    // hold-off after beat 255
    if (edge_now > holdoff_edge && edge_now <= holdoff_edge + 32 && seen_tready && !core_hold)
      fail($sformatf("s_axis_tready high %0d cycles after beat 255 was accepted", edge_now - 1 - holdoff_edge));
    if (edge_now == holdoff_edge + 33 && holdoff_exact && !seen_tready && core_low_history == 0)
      fail("s_axis_tready still low 33 cycles after beat 255 with a bank and the FIFO free");

    // discarded beats go at full rate
    if (frame_dropping && !seen_tready && !core_hold && core_low_history[0] == 1'b0)
      fail("s_axis_tready low while discarding the beats of a dropped pixel");

    // det_ stable while stalled
    if (previous_det_stall && core_low_history[2:0] == 0 && core_reset_acted) begin
      if (!seen_det_valid) fail("det_valid dropped before det_ready");
      else if (seen_det_data != previous_det_data)
        fail($sformatf("det_data changed while stalled: %016x then %016x", previous_det_data, seen_det_data));
    end
    if (seen_det_valid && !previous_det_stall) word_valid_since = edge_now;
    previous_det_stall = seen_det_valid && !seen_det_ready;
    previous_det_data = seen_det_data;
    if (!seen_det_ready) last_ready_low_edge = edge_now;

    // handshakes
    if (core_reset_acted && seen_det_valid && seen_det_ready) take_word(seen_det_data, edge_now);
    if (core_reset_acted && seen_tvalid && seen_tready) take_beat(seen_tdata, seen_tuser, seen_tlast, edge_now);

    // core reset clears the bench's framing once no port can move any more
    if (core_low_now && core_low_history[1:0] == 2'b11 && !core_low_history[2]) clear_core_state(edge_now);

    // irq stays low while it is disabled
    if (shadow[slot(ADDRESS_IRQ_ENABLE)][1:0] == 2'b00 && !config_write_active && !axil_low_now) irq_enable_zero_edges++;
    else irq_enable_zero_edges = 0;
    if (irq_enable_zero_edges > 12 && seen_irq && edge_now > 40) fail("irq high while IRQ_ENABLE is 0");

    // counts for counter reads
    index = edge_now % HISTORY_DEPTH;
    history_pixels[index] = count_pixels;
    history_drops[index] = count_drops;
    history_words[index] = count_words;
    history_groups_started[index] = count_groups_started;
    history_fallback_groups[index] = count_fallback_groups;

    // reset history
    if (core_low_now) core_high_edges = 0;
    else if (core_high_edges < 100000) core_high_edges++;
    if (!core_low_now && core_low_history[0]) begin
      core_release_edge = edge_now;
      sweep_pending = 1'b1;
    end
    core_low_history = {core_low_history[6:0], core_low_now};
    axil_low_history = {axil_low_history[6:0], axil_low_now};
    if (axil_low_now) config_quiet_edge = edge_now + 24;

    // watchdog
    if (edge_now - last_progress_edge > WATCHDOG_CYCLES) begin
      $display("ERROR cycle %0d: watchdog, no transfer on any port for %0d cycles", edge_now, WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
    if (edge_now > max_edges) begin
      $display("ERROR cycle %0d: watchdog, run longer than %0d cycles", edge_now, max_edges);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // axil_clk runs on every second clk edge, and stops during a joint reset
  logic [5:0] slave_flags_before = 6'd0;
  int         slave_flags_change = -10;

  always @(negedge clk) begin : divider_monitor
    logic axil_edge_now;
    logic joint_held;
    logic [5:0] slave_flags_now;
    axil_edge_now = axil_edges != axil_edges_seen;
    if (axil_edges - axil_edges_seen > 1) fail("more than one axil_clk edge in one clk cycle");
    axil_edges_seen = axil_edges;
    joint_held = core_low_history[3:0] == 4'hF && axil_low_history[3:0] == 4'hF;
    if (joint_held && axil_edge_now) fail("axil_clk rose while both resets were held");
    if (core_low_history[0] && axil_low_history[0]) axil_quiet_edges = 0;
    else if (axil_quiet_edges < 100000) axil_quiet_edges++;
    if (axil_quiet_edges > 12 && cycle > 20 && axil_edge_now == (last_axil_edge == cycle - 1))
      fail($sformatf("axil_clk does not rise on every second clk edge (previous rise at edge %0d, this edge %0d)",
                     last_axil_edge, cycle));
    if (axil_edge_now) last_axil_edge = cycle;

    // No axil_clk edge follows a change of the slave's ready, valid or irq outputs by one clk cycle.
    // The constraints give the path from the clk-domain port hold to these ports a whole axil_clk
    // period, which holds only while this does.
    slave_flags_now = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq};
    if (axil_edge_now && slave_flags_change == cycle - 1)
      fail($sformatf("slave ready, valid or irq changed on clk edge %0d, one clk cycle before an axil_clk edge",
                     slave_flags_change));
    if (cycle > 2 && slave_flags_now !== slave_flags_before) slave_flags_change = cycle;
    slave_flags_before = slave_flags_now;

    if (core_low_history[0] && axil_low_history[0]) begin
      joint_restart_watch = 1'b1;
      joint_restart_axil_edges = 0;
    end
  end

  // STREAM DRIVER
  int   stream_source = SOURCE_NONE;
  int   stream_line = 0;
  int   release_line = 0;
  int   gap_percent = 0;
  int   gap_longest = 1;
  int   gap_left = 0;
  logic stream_drained = 1'b1;
  logic stream_withdraw = 1'b0;
  logic stream_stop = 1'b0;
  logic stream_offered = 1'b0;
  int   source_beat = 0;
  logic [5:0] source_channel = '0;
  int   source_error_beat = -1;
  int   source_error_kind = 0;
  int   zero_pixels_left = 0;
  logic [5:0] zero_channel = '0;

  function automatic logic [255:0] noise_beat(input int beat);
    logic [255:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      logic [15:0] bin;
      bin = 16'h1200 + 16'(random_below(RANDOM_STREAM, 16'h0300));
      if (random_below(RANDOM_STREAM, 200) == 0) bin = 16'h2000 + 16'(random_below(RANDOM_STREAM, 16'h2000));
      if (beat % 128 >= 40 && beat % 128 < 60) bin = bin + 16'h0600;
      data[16*lane +: 16] = bin;
    end
    return data;
  endfunction

  task automatic next_source_beat(output logic available, output logic [255:0] data, output logic [6:0] user,
                                  output logic last);
    available = 1'b0;
    data = '0;
    user = '0;
    last = 1'b0;
    case (stream_source)
      SOURCE_FILE: begin
        while (stream_line < release_line && stimulus[stream_line][271:264] != KIND_BEAT) begin
          if (stimulus[stream_line][271:264] == KIND_MARK)
            $display("mark %0d: beats before it accepted by cycle %0d", stimulus[stream_line][31:0], cycle);
          stream_line++;
        end
        if (stream_line < release_line) begin
          available = 1'b1;
          data = stimulus[stream_line][255:0];
          user = stimulus[stream_line][262:256];
          last = stimulus[stream_line][263];
        end
      end
      SOURCE_RANDOM: begin
        if (source_beat == 0) begin
          source_channel = 6'(random_below(RANDOM_STREAM, 64));
          source_error_beat = random_below(RANDOM_STREAM, 4) == 0 ? random_below(RANDOM_STREAM, 256) : -1;
          source_error_kind = random_below(RANDOM_STREAM, 3);
        end
        available = 1'b1;
        data = noise_beat(source_beat);
        user = {source_beat >= 128, source_channel};
        last = source_beat == 127 || source_beat == 255;
        if (source_beat == source_error_beat) begin
          case (source_error_kind)
            0: user[5:0] = source_channel + 6'd1;
            1: user[6] = !user[6];
            default: last = !last;
          endcase
        end
      end
      SOURCE_ZERO: begin
        if (zero_pixels_left > 0) begin
          available = 1'b1;
          user = {source_beat >= 128, zero_channel};
          last = source_beat == 127 || source_beat == 255;
        end
      end
      default: ;
    endcase
  endtask

  task automatic advance_source();
    case (stream_source)
      SOURCE_FILE: stream_line++;
      SOURCE_RANDOM: source_beat = (source_beat + 1) % 256;
      SOURCE_ZERO: begin
        source_beat = (source_beat + 1) % 256;
        if (source_beat == 0) zero_pixels_left--;
      end
      default: ;
    endcase
  endtask

  always @(posedge clk) begin : stream_driver
    logic available;
    logic [255:0] data;
    logic [6:0] user;
    logic last;
    if (stream_offered && seen_tready) begin
      stream_offered = 1'b0;
      advance_source();
    end
    if (stream_withdraw) begin
      stream_offered = 1'b0;
      stream_withdraw = 1'b0;
    end
    if (stream_stop && stream_source == SOURCE_RANDOM && source_beat == 0 && !stream_offered) begin
      stream_source = SOURCE_NONE;
      stream_stop = 1'b0;
    end
    next_source_beat(available, data, user, last);
    if (!stream_offered && available) begin
      if (gap_left > 0) gap_left--;
      else if (gap_percent > 0 && random_below(RANDOM_STREAM, 100) < gap_percent) gap_left = random_below(RANDOM_STREAM, gap_longest);
      else stream_offered = 1'b1;
    end
    if (stream_offered) begin
      s_axis_tdata <= data;
      s_axis_tuser <= user;
      s_axis_tlast <= last;
    end else begin
      s_axis_tdata <= {8{random_word(RANDOM_STREAM)}};
      s_axis_tuser <= 7'(random_word(RANDOM_STREAM));
      s_axis_tlast <= 1'(random_word(RANDOM_STREAM));
    end
    s_axis_tvalid <= stream_offered;
    stream_drained = !stream_offered && !available;
  end

  // DETECTION READY DRIVER
  logic ready_force = 1'b0;
  int   ready_stall_percent = 0;
  int   ready_stall_longest = 1;
  int   ready_stall_left = 0;
  int   long_stall_next_pixel = 1000000;
  int   long_stall_spacing = 6;
  int   long_stall_cycles = 0;
  int   long_stall_number = 0;
  int   long_stall_saved_gap = 0;
  int   long_stall_previous_channel = 0;

  always @(posedge clk) begin : ready_driver
    logic ready;
    ready = 1'b1;
    if (!ready_force) begin
      if (pixel_starts >= long_stall_next_pixel && !long_stall_active) begin
        // Every stall is long enough to fill the detection FIFO, so that back-pressure reaches
        // s_axis_tready and both banks hold a waiting context. The next stall is counted from the
        // end of this one. The stream runs without gaps meanwhile.
        long_stall_active = 1'b1;
        long_stall_start = cycle + 1;
        long_stall_cycles = 3600 + random_below(RANDOM_READY, 600);
        long_stall_number++;
        long_stall_saved_gap = gap_percent;
        gap_percent = 0;
        long_stall_previous_channel = int'(current_pixel.channel);
        long_stall_channels.delete();
        long_stall_tready_low = 0;
      end
      if (long_stall_active) begin
        ready = 1'b0;
        if (seen_tvalid && !seen_tready) long_stall_tready_low++;
        long_stall_cycles--;
        if (long_stall_cycles <= 0) begin
          long_stall_active = 1'b0;
          long_stall_next_pixel = pixel_starts + long_stall_spacing;
          gap_percent = long_stall_saved_gap;
          $display("det_ready held low for %0d cycles from cycle %0d, after a pixel of channel %0d; s_axis_tready low with a beat waiting on %0d of them; pixels started meanwhile on channels %p",
                   cycle + 1 - long_stall_start, long_stall_start, long_stall_previous_channel, long_stall_tready_low,
                   long_stall_channels);
        end
      end else if (ready_stall_left > 0) begin
        ready = 1'b0;
        ready_stall_left--;
      end else if (ready_stall_percent > 0 && random_below(RANDOM_READY, 100) < ready_stall_percent) begin
        ready = 1'b0;
        ready_stall_left = random_below(RANDOM_READY, ready_stall_longest);
      end
    end else if (long_stall_active) begin
      long_stall_active = 1'b0;
      long_stall_next_pixel = pixel_starts + long_stall_spacing;
      gap_percent = long_stall_saved_gap;
      $display("det_ready stall from cycle %0d ended early by an idle wait after %0d cycles", long_stall_start,
               cycle + 1 - long_stall_start);
    end
    det_ready <= ready;
  end

  // AXI4-LITE FABRIC
  // The fabric drives and samples on rising edges of axil_clk only. It takes
  // s_axil_aresetn asynchronously: a transfer that the slave has partly or wholly accepted
  // is abandoned when the pin falls, while one that it has not touched is held across the
  // reset and must then be answered exactly once.
  typedef struct {
    int          kind;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          check;
    logic [31:0] expected;
    int          line;
  } request_t;

  request_t    fabric_queue [$];
  int          tickets_issued = 0;
  int          tickets_done = 0;
  logic [31:0] result_data [int];
  logic        result_abandoned [int];
  logic        result_held [int];
  int          result_start_edge [int];
  int          result_write_edge [int];
  int          result_read_edge [int];
  int          result_end_edge [int];
  int          result_accept_write_edge [int];
  int          result_accept_read_edge [int];

  request_t    active;
  int          active_ticket = 0;
  logic        fabric_busy = 1'b0;
  logic        fabric_pin_high = 1'b0;
  logic        aw_done = 1'b0;
  logic        w_done = 1'b0;
  logic        ar_done = 1'b0;
  logic        b_done = 1'b0;
  logic        r_done = 1'b0;
  logic        any_accepted = 1'b0;
  int          aw_edge = 0;
  int          w_edge = 0;
  int          ar_edge = 0;
  int          fabric_wait = 0;
  logic        b_stalled = 1'b0;
  logic        r_stalled = 1'b0;
  logic [31:0] stalled_rdata = '0;
  logic [1:0]  stalled_rresp = '0;
  logic [1:0]  stalled_bresp = '0;
  logic        fabric_randomize_ready = 1'b1;

  function automatic logic [31:0] shadow_read(input logic [7:0] address);
    if (address == ADDRESS_INFO) return 32'(peaks);
    if (is_config(address)) return shadow[slot(address)];
    return 32'd0;
  endfunction

  task automatic apply_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = strobe_mask(strobe) & field_mask(address);
    if (is_config(address)) shadow[slot(address)] = (shadow[slot(address)] & ~mask) | (data & mask);
    if (address == ADDRESS_STATUS && strobe[0]) begin
      logic quiet;
      quiet = finished_pixels.size() == 0 && !group_open && cycle - last_beat_edge > IDLE_CYCLES
              && cycle - last_word_edge > IDLE_CYCLES && frame_beat == 0 && !frame_dropping;
      if (data[0]) begin
        status_frame_error = 1'b0;
        if (!quiet) status_frame_error_known = 1'b0;
      end
      if (data[1]) begin
        status_fallback = 1'b0;
        if (!quiet) status_fallback_known = 1'b0;
      end
    end
  endtask

  task automatic check_read(input request_t request, input logic [31:0] data, input int read_edge);
    string where;
    logic [31:0] expected;
    int index;
    int low;
    int high;
    where = request.line >= 0 ? $sformatf("stimulus line %0d", request.line + 2) : "bench";
    case (request.check)
      CHECK_EXACT: begin
        if (data !== request.expected)
          fail($sformatf("register read at %02x (%s): expected %08x got %08x", request.address, where, request.expected, data));
        if (request.address == ADDRESS_STATUS) check_irq(data, where);
      end
      CHECK_SHADOW: begin
        expected = shadow_read(request.address);
        if (data !== expected)
          fail($sformatf("register read at %02x (%s): expected %08x got %08x", request.address, where, expected, data));
      end
      CHECK_INFO: begin
        if (data[31:4] != 0 || data[3:0] < 3 || data[3:0] > 6)
          fail($sformatf("INFO reads %08x, PEAKS must be 3 to 6", data));
        else if (!peaks_known) begin
          peaks = int'(data[3:0]);
          peaks_known = 1'b1;
          $display("INFO gives PEAKS = %0d", peaks);
        end else if (int'(data[3:0]) != peaks)
          fail($sformatf("INFO reads %08x, earlier %0d", data, peaks));
      end
      CHECK_STATUS: begin
        if (data[31:3] != 0) fail($sformatf("STATUS reads %08x with undefined bits set", data));
        if (read_edge - last_core_clear_edge > 300 && data[2] && core_high_edges > 300)
          fail($sformatf("STATUS reads %08x, sweep busy long after reset", data));
        if (status_frame_error_known && cycle - last_beat_edge > IDLE_CYCLES && data[0] != status_frame_error)
          fail($sformatf("STATUS frame_error reads %0d, bench expects %0d", data[0], status_frame_error));
        if (status_fallback_known && cycle - last_word_edge > IDLE_CYCLES && finished_pixels.size() == 0
            && data[1] != status_fallback)
          fail($sformatf("STATUS fallback reads %0d, bench expects %0d", data[1], status_fallback));
        if (cycle - last_beat_edge > IDLE_CYCLES && cycle - last_word_edge > IDLE_CYCLES) check_irq(data, where);
      end
      CHECK_COUNTER: begin
        if (read_edge - last_core_clear_edge < HISTORY_DEPTH || cycle - read_edge > HISTORY_DEPTH - 32) return;
        index = read_edge % HISTORY_DEPTH;
        case (request.address)
          ADDRESS_PIXEL_COUNT: begin
            low = history_groups_started[(read_edge - 1) % HISTORY_DEPTH];
            high = history_pixels[index];
          end
          ADDRESS_DROP_COUNT: begin
            low = history_drops[(read_edge - 5) % HISTORY_DEPTH];
            high = history_drops[(read_edge - 1) % HISTORY_DEPTH];
          end
          ADDRESS_FALLBACK_COUNT: begin
            low = history_fallback_groups[(read_edge - 1) % HISTORY_DEPTH];
            high = history_fallback_groups[index] + history_pixels[index] - history_groups_started[index];
          end
          default: begin
            low = history_words[(read_edge - 8) % HISTORY_DEPTH];
            high = history_words[index];
          end
        endcase
        if (int'(data) < low || int'(data) > high)
          fail($sformatf("counter at %02x reads %0d on clk edge %0d, bench expects %0d to %0d", request.address, data,
                         read_edge, low, high));
      end
      default: ;
    endcase
  endtask

  task automatic check_irq(input logic [31:0] status, input string where);
    logic expected;
    expected = |(status[1:0] & shadow[slot(ADDRESS_IRQ_ENABLE)][1:0]);
    if (seen_irq != expected)
      fail($sformatf("irq is %0d with STATUS %08x and IRQ_ENABLE %08x (%s)", seen_irq, status,
                     shadow[slot(ADDRESS_IRQ_ENABLE)], where));
  endtask

  task automatic finish_transfer(input int edge_now);
    if (active.kind != REQUEST_READ && b_done && !result_abandoned[active_ticket]) begin
      apply_write(active.address, active.data, active.strobe);
      if (is_config(active.address)) begin
        config_write_active = 1'b0;
        if (config_quiet_edge < edge_now + 4) config_quiet_edge = edge_now + 4;
      end
    end
    if (active.kind != REQUEST_WRITE && r_done) check_read(active, result_data[active_ticket], ar_edge);
    if (result_abandoned[active_ticket] && is_config(active.address)) config_write_active = 1'b0;
    result_end_edge[active_ticket] = edge_now;
    result_accept_write_edge[active_ticket] = (aw_edge > w_edge) ? aw_edge : w_edge;
    result_accept_read_edge[active_ticket] = ar_edge;
    fabric_busy = 1'b0;
    tickets_done++;
    if (active.line != -2) last_progress_edge = edge_now;
  endtask

  always @(posedge axil_clk or s_axil_aresetn) begin : fabric
    int edge_now;
    if (!s_axil_aresetn && fabric_pin_high) begin
      // pin fell
      fabric_pin_high = 1'b0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      shadow_reset();
      if (fabric_busy) begin
        if (any_accepted) begin
          result_abandoned[active_ticket] = 1'b1;
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid <= 1'b0;
          s_axil_arvalid <= 1'b0;
          finish_transfer(cycle);
        end else begin
          result_held[active_ticket] = 1'b1;
        end
      end
    end else if (s_axil_aresetn && !fabric_pin_high) begin
      fabric_pin_high = 1'b1;
    end else if (axil_clk) begin
      edge_now = cycle + 1;

      // the register file stays in reset for two axil_clk edges after a joint reset
      if (joint_restart_watch && s_axil_aresetn && rst_n) begin
        joint_restart_axil_edges++;
        if (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid)
          fail($sformatf("AXI4-Lite slave handshake signal high on axil_clk edge %0d after a joint reset",
                         joint_restart_axil_edges));
        if (joint_restart_axil_edges >= 2) joint_restart_watch = 1'b0;
      end
      if (!s_axil_aresetn) begin
        b_stalled = 1'b0;
        r_stalled = 1'b0;
      end else begin
        // responses
        if (seen_bvalid) begin
          if (!(fabric_busy && active.kind != REQUEST_READ && aw_done && w_done && !b_done))
            fail("write response with no write outstanding");
          if (seen_bresp != 2'b00) fail($sformatf("write response %0d, not OKAY", seen_bresp));
          if (b_stalled && seen_bresp != stalled_bresp) fail("bresp changed while bvalid waited for bready");
        end else if (b_stalled) begin
          fail("bvalid dropped before bready");
        end
        if (seen_rvalid) begin
          if (!(fabric_busy && active.kind != REQUEST_WRITE && ar_done && !r_done))
            fail("read response with no read outstanding");
          if (seen_rresp != 2'b00) fail($sformatf("read response %0d, not OKAY", seen_rresp));
          if (r_stalled && (seen_rdata != stalled_rdata || seen_rresp != stalled_rresp))
            fail("rdata changed while rvalid waited for rready");
        end else if (r_stalled) begin
          fail("rvalid dropped before rready");
        end
        b_stalled = seen_bvalid && !s_axil_bready;
        r_stalled = seen_rvalid && !s_axil_rready;
        stalled_bresp = seen_bresp;
        stalled_rresp = seen_rresp;
        stalled_rdata = seen_rdata;

        if (fabric_busy) begin
          if (seen_bvalid && s_axil_bready && active.kind != REQUEST_READ && aw_done && w_done && !b_done) begin
            b_done = 1'b1;
            result_write_edge[active_ticket] = edge_now;
          end
          if (seen_rvalid && s_axil_rready && active.kind != REQUEST_WRITE && ar_done && !r_done) begin
            r_done = 1'b1;
            result_data[active_ticket] = seen_rdata;
            result_read_edge[active_ticket] = edge_now;
          end
          if (s_axil_awvalid && seen_awready) begin
            aw_done = 1'b1;
            any_accepted = 1'b1;
            aw_edge = edge_now;
            s_axil_awvalid <= 1'b0;
          end
          if (s_axil_wvalid && seen_wready) begin
            w_done = 1'b1;
            any_accepted = 1'b1;
            w_edge = edge_now;
            s_axil_wvalid <= 1'b0;
          end
          if (s_axil_arvalid && seen_arready) begin
            ar_done = 1'b1;
            any_accepted = 1'b1;
            ar_edge = edge_now;
            s_axil_arvalid <= 1'b0;
          end
          if ((active.kind == REQUEST_READ || b_done) && (active.kind == REQUEST_WRITE || r_done)) begin
            finish_transfer(edge_now);
          end else begin
            fabric_wait++;
            if (fabric_wait > 200) begin
              fail($sformatf("AXI4-Lite transfer at %02x not finished after 200 axil_clk cycles (aw %b w %b ar %b b %b r %b)",
                             active.address, aw_done, w_done, ar_done, b_done, r_done));
              s_axil_awvalid <= 1'b0;
              s_axil_wvalid <= 1'b0;
              s_axil_arvalid <= 1'b0;
              result_abandoned[active_ticket] = 1'b1;
              finish_transfer(edge_now);
            end
          end
        end
      end

      // next transfer
      if (!fabric_busy && fabric_queue.size() > 0) begin
        active = fabric_queue.pop_front();
        active_ticket = tickets_done + 1;
        fabric_busy = 1'b1;
        aw_done = active.kind == REQUEST_READ;
        w_done = active.kind == REQUEST_READ;
        ar_done = active.kind == REQUEST_WRITE;
        b_done = 1'b0;
        r_done = 1'b0;
        any_accepted = 1'b0;
        fabric_wait = 0;
        result_abandoned[active_ticket] = 1'b0;
        result_held[active_ticket] = 1'b0;
        result_start_edge[active_ticket] = edge_now;
        result_data[active_ticket] = 32'hDEAD_BEEF;
        if (active.kind != REQUEST_READ) begin
          s_axil_awaddr <= active.address;
          s_axil_awvalid <= 1'b1;
          s_axil_wdata <= active.data;
          s_axil_wstrb <= active.strobe;
          s_axil_wvalid <= 1'b1;
          if (is_config(active.address)) config_write_active = 1'b1;
        end
        if (active.kind != REQUEST_WRITE) begin
          s_axil_araddr <= active.address;
          s_axil_arvalid <= 1'b1;
        end
      end
      if (!fabric_busy || active.kind == REQUEST_READ) begin
        if (!s_axil_awvalid) s_axil_awaddr <= 8'(random_word(RANDOM_FABRIC));
        if (!s_axil_wvalid) s_axil_wdata <= random_word(RANDOM_FABRIC);
      end
      if (!fabric_busy && !s_axil_arvalid) s_axil_araddr <= 8'(random_word(RANDOM_FABRIC));
      s_axil_bready <= !fabric_randomize_ready || random_below(RANDOM_FABRIC, 4) != 0;
      s_axil_rready <= !fabric_randomize_ready || random_below(RANDOM_FABRIC, 4) != 0;
    end
  end

  task automatic fabric_push(input int kind, input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int check, input logic [31:0] expected, input int line, output int ticket);
    request_t request;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.check = check;
    request.expected = expected;
    request.line = line;
    fabric_queue.push_back(request);
    tickets_issued++;
    ticket = tickets_issued;
  endtask

  task automatic fabric_wait_for(input int ticket);
    while (tickets_done < ticket) @(negedge clk);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int ticket;
    fabric_push(REQUEST_WRITE, address, data, strobe, CHECK_NONE, 0, -1, ticket);
    fabric_wait_for(ticket);
  endtask

  task automatic register_read(input logic [7:0] address, input int check, input logic [31:0] expected);
    int ticket;
    fabric_push(REQUEST_READ, address, 0, 0, check, expected, -1, ticket);
    fabric_wait_for(ticket);
  endtask

  function automatic int read_check_kind(input logic [7:0] address);
    if (address == ADDRESS_INFO) return CHECK_INFO;
    if (address == ADDRESS_STATUS) return CHECK_STATUS;
    if (address >= ADDRESS_PIXEL_COUNT && address <= ADDRESS_DETECTION_COUNT) return CHECK_COUNTER;
    return CHECK_SHADOW;
  endfunction

  // MID-TRAFFIC READS
  logic background_reads = 1'b0;

  initial begin : background_reader
    int ticket;
    logic [7:0] address;
    forever begin
      repeat (200 + random_below(RANDOM_FABRIC, 600)) @(negedge clk);
      if (background_reads && fabric_queue.size() == 0 && !fabric_busy) begin
        address = 8'(4 * random_below(RANDOM_FABRIC, 13));
        fabric_push(REQUEST_READ, address, 0, 0, read_check_kind(address), 0, -2, ticket);
      end
    end
  end

  // PLAYER HELPERS
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The driver sees a new release_line on the next rising edge, so the flag is read only
  // after one more falling edge.
  task automatic wait_drained();
    @(negedge clk);
    while (!(stream_drained && !stream_offered)) @(negedge clk);
  endtask

  task automatic wait_idle();
    wait_drained();
    ready_force = 1'b1;
    while (cycle - last_word_edge < IDLE_CYCLES || cycle - last_beat_edge < IDLE_CYCLES || tickets_done < tickets_issued)
      @(negedge clk);
    ready_force = 1'b0;
  endtask

  // Pins change only in the low half of a clk cycle, so that every rising edge sees a
  // settled value and a reset of N cycles is sampled low on exactly N edges.
  task automatic pulse_reset(input logic core, input logic axil, input int cycles);
    @(negedge clk);
    #(low_ns * (0.1 + 0.8 * real'(random_below(RANDOM_TEST, 1000)) / 1000.0));
    if (core) rst_n = 1'b0;
    if (axil) s_axil_aresetn = 1'b0;
    #(period_ns * cycles);
    if (core) rst_n = 1'b1;
    if (axil) s_axil_aresetn = 1'b1;
  endtask

  task automatic read_all_registers();
    for (int address = 0; address <= 8'h30; address += 4)
      register_read(8'(address), read_check_kind(8'(address)), 0);
  endtask

  // STIMULUS PLAYER
  task automatic play_stimulus();
    logic [271:0] line_word;
    logic [7:0] kind;
    int ticket;
    string reset_name;
    for (int line = 0; line < STIMULUS_DEPTH; line++) begin
      line_word = stimulus[line];
      kind = line_word[271:264];
      last_progress_edge = cycle;
      case (kind)
        KIND_BEAT: begin
          release_line = line + 1;
        end
        KIND_WRITE: begin
          wait_drained();
          interval_previous_edge = -1;
          fabric_push(REQUEST_WRITE, line_word[39:32], line_word[31:0], line_word[43:40], CHECK_NONE, 0, line, ticket);
          fabric_wait_for(ticket);
          release_line = line + 1;
        end
        KIND_READ: begin
          wait_idle();
          interval_previous_edge = -1;
          fabric_push(REQUEST_READ, line_word[39:32], 0, 0, CHECK_EXACT, line_word[31:0], line, ticket);
          fabric_wait_for(ticket);
          release_line = line + 1;
        end
        KIND_WAIT: begin
          wait_idle();
          interval_previous_edge = -1;
          release_line = line + 1;
        end
        KIND_CORE_RESET, KIND_AXIL_RESET, KIND_JOINT_RESET: begin
          wait_drained();
          interval_previous_edge = -1;
          wait_cycles(random_below(RANDOM_TEST, 4));
          reset_name = "joint";
          if (kind == KIND_CORE_RESET) reset_name = "core";
          if (kind == KIND_AXIL_RESET) reset_name = "register file";
          $display("stimulus line %0d: %s reset of %0d cycles at cycle %0d", line + 2, reset_name, int'(line_word[15:0]),
                   cycle);
          pulse_reset(kind != KIND_AXIL_RESET, kind != KIND_CORE_RESET, int'(line_word[15:0]));
          release_line = line + 1;
        end
        KIND_MARK: release_line = line + 1;
        KIND_END: begin
          wait_idle();
          release_line = line + 1;
          return;
        end
        default: begin
          fail($sformatf("stimulus line %0d has unknown kind %02x", line + 2, kind));
          release_line = line + 1;
        end
      endcase
    end
    fail("stimulus has no end line");
  endtask

  task automatic audit_registers(input string when);
    $display("register audit %s at cycle %0d", when, cycle);
    register_read(ADDRESS_PIXEL_COUNT, CHECK_EXACT, 32'(count_pixels));
    register_read(ADDRESS_DROP_COUNT, CHECK_EXACT, 32'(count_drops));
    register_read(ADDRESS_FALLBACK_COUNT, CHECK_EXACT, 32'(count_fallback_groups));
    register_read(ADDRESS_DETECTION_COUNT, CHECK_EXACT, 32'(count_words));
    register_read(ADDRESS_STATUS, CHECK_STATUS, 0);
    for (int address = 0; address <= 8'h1C; address += 4) register_read(8'(address), read_check_kind(8'(address)), 0);
  endtask

  // RESET DURING A TRANSFER
  // The bench's own reset tests. Random traffic gives a random start state, then a register
  // write or read starts on a known axil_clk edge and the reset falls in clk cycle
  // "offset" of it, at exactly the minimum length of four cycles.
  logic [7:0] test_addresses [7] = '{ADDRESS_DET_THRESHOLD, ADDRESS_PEAK_THRESHOLD, ADDRESS_FLOOR_SHIFT, ADDRESS_WINDOW,
                                     ADDRESS_GUARD, ADDRESS_DOPPLER_WINDOW, ADDRESS_IRQ_ENABLE};

  task automatic random_traffic(input int cycles);
    int ticket;
    logic [7:0] address;
    stream_source = SOURCE_RANDOM;
    gap_percent = 20;
    gap_longest = 6;
    ready_stall_percent = 10;
    ready_stall_longest = 30;
    for (int step = 0; step < 3; step++) begin
      address = test_addresses[random_below(RANDOM_TEST, 7)];
      if (address == ADDRESS_IRQ_ENABLE) fabric_push(REQUEST_WRITE, address, random_word(RANDOM_TEST) & 32'h1, 4'hF, CHECK_NONE, 0, -1, ticket);
      else fabric_push(REQUEST_WRITE, address, random_word(RANDOM_TEST), 4'(random_word(RANDOM_TEST)), CHECK_NONE, 0, -1, ticket);
      address = 8'(4 * random_below(RANDOM_TEST, 13));
      fabric_push(REQUEST_READ, address, 0, 0, read_check_kind(address), 0, -1, ticket);
    end
    wait_cycles(cycles);
    fabric_wait_for(tickets_issued);
  endtask

  function automatic logic [31:0] changed_value(input logic [7:0] address);
    logic [31:0] value;
    value = random_word(RANDOM_TEST) & field_mask(address);
    if (value == reset_value(address)) value = value ^ 32'h1;
    return value & field_mask(address);
  endfunction

  // Zero bins give no peak, so no pair, so a fallback; after a core reset the history is
  // empty and the pixel sends exactly one empty fallback word.
  function automatic logic [63:0] empty_word(input logic [5:0] channel);
    return {15'd0, 1'b1, 1'b1, 1'b1, channel, 40'd0};
  endfunction

  task automatic reset_during_transfer(input logic core, input logic axil, input logic write, input int offset,
                                       input int skew, output int transfer_cycles);
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] prior_value;
    int ticket;
    int after_ticket;
    int start_edge;
    int planned_edge;
    real fall_delay;
    logic [5:0] channel;
    logic outcome_held;
    logic outcome_abandoned;
    logic outcome_before;
    string reset_name;
    string outcome;
    string release_note;
    string access_name;

    random_traffic(150 + random_below(RANDOM_TEST, 450));
    address = test_addresses[random_below(RANDOM_TEST, 7)];
    value = changed_value(address);
    if (!write) begin
      prior_value = changed_value(address);
      register_write(address, prior_value, 4'hF);
    end

    // start on the next axil_clk edge, which is the next clk edge but one when the
    // previous one was an axil_clk edge
    @(posedge axil_clk);
    @(negedge clk);
    planned_edge = cycle + 2;
    if (write) fabric_push(REQUEST_WRITE, address, value, 4'hF, CHECK_NONE, 0, -1, ticket);
    else fabric_push(REQUEST_READ, address, 0, 0, CHECK_NONE, 0, -1, ticket);

    // reset falls in clk cycle "offset" of the transfer, in the low half of that cycle
    fall_delay = low_ns + period_ns * (offset + 1) + high_ns + low_ns * (0.1 + 0.8 * real'(random_below(RANDOM_TEST, 1000)) / 1000.0);
    #(fall_delay);
    if (core) begin
      stream_withdraw = 1'b1;
      stream_source = SOURCE_NONE;
      rst_n = 1'b0;
    end
    if (axil) s_axil_aresetn = 1'b0;
    if (core) begin
      channel = 6'(random_below(RANDOM_TEST, 64));
      own_expected.delete();
      own_expected.push_back(empty_word(channel));
      word_mode = WORDS_FREE;
    end
    if (skew < 0) begin
      #(period_ns * 4);
      if (axil) s_axil_aresetn = 1'b1;
      #(period_ns * (-skew));
      if (core) rst_n = 1'b1;
    end else begin
      #(period_ns * 4);
      if (core) rst_n = 1'b1;
      #(period_ns * skew);
      if (axil) s_axil_aresetn = 1'b1;
    end

    // access in the first clk_axil cycle after the reset, and a beat waiting for the sweep
    if (core) begin
      zero_channel = channel;
      zero_pixels_left = 1;
      source_beat = 0;
      stream_source = SOURCE_ZERO;
      gap_percent = 0;
    end
    if (axil) stream_source = core ? SOURCE_ZERO : SOURCE_RANDOM;
    fabric_push(REQUEST_READ, address, 0, 0, CHECK_SHADOW, 0, -1, after_ticket);
    if (core) begin
      register_read(ADDRESS_STATUS, CHECK_EXACT, 32'h4);
      register_read(ADDRESS_PIXEL_COUNT, CHECK_EXACT, 0);
      register_read(ADDRESS_DETECTION_COUNT, CHECK_EXACT, 0);
    end
    fabric_wait_for(after_ticket);

    start_edge = result_start_edge[ticket];
    if (start_edge != planned_edge)
      fail($sformatf("bench: transfer started on clk edge %0d, planned %0d", start_edge, planned_edge));
    outcome_held = result_held[ticket];
    outcome_abandoned = result_abandoned[ticket];
    outcome_before = !outcome_held && !outcome_abandoned && result_end_edge[ticket] <= start_edge + offset;
    transfer_cycles = result_end_edge[ticket] - start_edge;
    if (axil) begin
      if (write && shadow[slot(address)] != (outcome_held ? value : reset_value(address)))
        fail($sformatf("bench: register %02x shadow %08x after a reset in cycle %0d of a write", address,
                       shadow[slot(address)], offset));
      if (!write && !outcome_abandoned && result_data[ticket] != (outcome_held ? reset_value(address) : prior_value))
        fail($sformatf("read at %02x with reset in its cycle %0d returned %08x (held %0d)", address, offset,
                       result_data[ticket], outcome_held));
    end else begin
      if (outcome_held || outcome_abandoned) fail("bench: core reset disturbed the register fabric");
      if (write && shadow[slot(address)] != value) fail("bench: write lost across a core reset");
      if (!write && result_data[ticket] != prior_value)
        fail($sformatf("read at %02x across a core reset returned %08x, expected %08x", address, result_data[ticket], prior_value));
    end
    reset_name = "register file";
    if (core) reset_name = axil ? "joint" : "core";
    outcome = "finished";
    if (outcome_held) outcome = "held across the reset, answered once";
    else if (outcome_abandoned) outcome = "abandoned by the reset";
    else if (outcome_before) outcome = "finished before the reset";
    release_note = "";
    if (skew < 0) release_note = $sformatf(", rst_n released %0d cycles after s_axil_aresetn", -skew);
    if (skew > 0) release_note = $sformatf(", s_axil_aresetn released %0d cycles after rst_n", skew);
    access_name = "read";
    if (write) access_name = "write";
    $display("%s reset in cycle %0d of a %s at %02x: %s, %0d cycles%s", reset_name, offset, access_name, address, outcome,
             transfer_cycles, release_note);

    // defaults, or the written values, after the reset
    read_all_registers();
    if (core) begin
      while (own_expected.size() > 0) @(negedge clk);
      wait_cycles(200);
      if (count_pixels != 1 || count_words != 1) fail("bench: zero pixel after reset not counted");
      register_read(ADDRESS_PIXEL_COUNT, CHECK_EXACT, 1);
      register_read(ADDRESS_FALLBACK_COUNT, CHECK_EXACT, 1);
      register_read(ADDRESS_DETECTION_COUNT, CHECK_EXACT, 1);
      register_read(ADDRESS_DROP_COUNT, CHECK_EXACT, 0);
      register_read(ADDRESS_STATUS, CHECK_EXACT, 32'h2);
      word_mode = WORDS_FREE;
    end
  endtask

  task automatic reset_tests(input logic core, input logic axil);
    int transfer_cycles;
    int longest;
    stream_source = SOURCE_RANDOM;
    source_beat = 0;
    word_mode = WORDS_FREE;
    background_reads = 1'b0;
    for (int write = 1; write >= 0; write--) begin
      int ticket;
      if (write) fabric_push(REQUEST_WRITE, ADDRESS_GUARD, 32'h20, 4'hF, CHECK_NONE, 0, -1, ticket);
      else fabric_push(REQUEST_READ, ADDRESS_GUARD, 0, 0, CHECK_SHADOW, 0, -1, ticket);
      fabric_wait_for(ticket);
      longest = result_end_edge[ticket] - result_start_edge[ticket];
      $display("a register %s takes %0d clk cycles from its first edge to its response", write == 1 ? "write" : "read ",
               longest);
      for (int offset = 0; offset <= longest + 3; offset++) begin
        reset_during_transfer(core, axil, write[0], offset, 0, transfer_cycles);
        if (core && sweep_length >= 0 && offset == 0)
          $display("sweep held s_axis_tready low for %0d cycles after rst_n rose; the waiting beat went on the first cycle after",
                   sweep_length);
      end
    end
    if (core && axil) begin
      reset_during_transfer(1'b1, 1'b1, 1'b1, 2, 3, transfer_cycles);
      reset_during_transfer(1'b1, 1'b1, 1'b0, 3, -3, transfer_cycles);
    end
    stream_stop = stream_source == SOURCE_RANDOM;
    while (stream_stop) @(negedge clk);
    wait_idle();
  endtask

  // CORE RESET AT THE END OF A MASK PASS
  // With det_ready high and nothing waiting, the last word of a pixel leaves a fixed number of
  // cycles after its beat 255. The reset falls in each of the cycles before that word, so that it
  // meets the last beats of the mask pass, the ranking and pairing behind them and the words on
  // their way out. After each reset a zero pixel must send exactly one empty word.
  localparam int PASS_END_RESETS = 48;

  task automatic send_zero_pixel(input logic [5:0] channel);
    zero_channel = channel;
    zero_pixels_left = 1;
    source_beat = 0;
    stream_source = SOURCE_ZERO;
  endtask

  task automatic reset_near_pass_end();
    int latency;
    int beat255_edge;
    int pixels_before;
    logic [5:0] channel;
    gap_percent = 0;
    ready_stall_percent = 0;
    background_reads = 1'b0;
    word_mode = WORDS_FREE;

    // latency of a zero pixel
    wait_idle();
    send_zero_pixel(6'(random_below(RANDOM_TEST, 64)));
    wait_idle();
    latency = last_word_edge - holdoff_edge;
    $display("a zero pixel sends its last word %0d cycles after its beat 255", latency);

    for (int early = 0; early < PASS_END_RESETS; early++) begin
      wait_idle();
      word_mode = WORDS_FREE;
      pixels_before = count_pixels;
      send_zero_pixel(6'(random_below(RANDOM_TEST, 64)));
      while (count_pixels == pixels_before) @(negedge clk);
      beat255_edge = holdoff_edge;
      while (cycle < beat255_edge + latency - early) @(negedge clk);

      stream_source = SOURCE_NONE;
      channel = 6'(random_below(RANDOM_TEST, 64));
      own_expected.delete();
      own_expected.push_back(empty_word(channel));
      #(low_ns * 0.5);
      rst_n = 1'b0;
      #(period_ns * 4);
      rst_n = 1'b1;

      send_zero_pixel(channel);
      while (own_expected.size() > 0) @(negedge clk);
      wait_cycles(200);
      if (count_pixels != 1 || count_words != 1)
        fail($sformatf("core reset %0d cycles before the last word of a pixel: %0d pixels and %0d words after it, expected one of each",
                       early, count_pixels, count_words));
    end
    stream_source = SOURCE_NONE;
    wait_idle();
    $display("core resets in each of the %0d cycles before the last word of a pixel", PASS_END_RESETS);
  endtask

  // REGISTER FILE TESTS
  task automatic register_tests();
    int ticket;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] merged;
    $display("register tests at cycle %0d", cycle);

    // byte strobes and field widths
    foreach (test_addresses[i]) begin
      for (int step = 0; step < 3; step++) begin
        register_write(test_addresses[i], random_word(RANDOM_TEST), 4'(random_word(RANDOM_TEST)));
        register_read(test_addresses[i], CHECK_SHADOW, 0);
      end
    end

    // read-only and unlisted addresses ignore writes and read their own value or 0
    for (int address = 8'h00; address <= 8'hFC; address += 4) begin
      if (is_config(8'(address)) || address == ADDRESS_STATUS) continue;
      if (address > 8'h30 && random_below(RANDOM_TEST, 4) != 0) continue;
      register_write(8'(address), random_word(RANDOM_TEST), 4'hF);
      if (address <= 8'h30) register_read(8'(address), read_check_kind(8'(address)), 0);
      else register_read(8'(address), CHECK_EXACT, 0);
    end
    foreach (test_addresses[i]) begin
      logic [7:0] unaligned;
      unaligned = test_addresses[i] + 8'(1 + random_below(RANDOM_TEST, 3));
      register_write(unaligned, random_word(RANDOM_TEST), 4'hF);
      register_read(unaligned, CHECK_EXACT, 0);
    end
    audit_registers("after writes to read-only, unlisted and unaligned addresses");

    // a read and a write of one register together: the read returns the value from before
    // the write when both are accepted on the same edge, or the read is first
    foreach (test_addresses[i]) begin
      old_value = shadow[slot(test_addresses[i])];
      new_value = old_value ^ ((random_word(RANDOM_TEST) | 32'h1) & field_mask(test_addresses[i]));
      fabric_push(REQUEST_WRITE_READ, test_addresses[i], new_value, 4'hF, CHECK_NONE, 0, -1, ticket);
      fabric_wait_for(ticket);
      merged = result_data[ticket];
      if (result_accept_read_edge[ticket] <= result_accept_write_edge[ticket] && merged != old_value)
        fail($sformatf("read and write of %02x accepted together: read %08x, value before the write %08x",
                       test_addresses[i], merged, old_value));
      if (merged != old_value && merged != (new_value & field_mask(test_addresses[i])))
        fail($sformatf("read of %02x beside a write returned %08x, neither old %08x nor new", test_addresses[i], merged,
                       old_value));
      register_read(test_addresses[i], CHECK_SHADOW, 0);
    end

    // sticky bits clear on a write of 1, and irq follows them
    register_write(ADDRESS_IRQ_ENABLE, 32'h3, 4'hF);
    zero_channel = 6'(random_below(RANDOM_TEST, 64));
    zero_pixels_left = 1;
    source_beat = 0;
    stream_source = SOURCE_ZERO;
    word_mode = WORDS_FREE;
    wait_idle();
    register_read(ADDRESS_STATUS, CHECK_STATUS, 0);
    if (!status_fallback) fail("bench: zero pixel gave no fallback");
    register_write(ADDRESS_STATUS, 32'h2, 4'hF);
    wait_cycles(20);
    register_read(ADDRESS_STATUS, CHECK_STATUS, 0);
    register_write(ADDRESS_STATUS, 32'h1, 4'hF);
    wait_cycles(20);
    register_read(ADDRESS_STATUS, CHECK_EXACT, 0);
    register_write(ADDRESS_IRQ_ENABLE, 32'h0, 4'hF);
    audit_registers("after the register tests");
  endtask

  // RUN
  initial begin : player
    int stimulus_lines;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed_from_name(test_name);
    shadow_reset();

    $readmemh($sformatf("tests/cases/%s/stimulus.hex", test_name), stimulus);
    $readmemh($sformatf("tests/cases/%s/expected.hex", test_name), expected_words);
    expected_count = -1;
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      if (expected_words[i] === 64'hFFFF_FFFF_FFFF_FFFF) begin
        expected_count = i;
        break;
      end
    end
    stimulus_lines = 0;
    max_edges = 200000;
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      if (stimulus[i][271:264] == KIND_END) break;
      stimulus_lines++;
      max_edges += stimulus[i][271:264] == KIND_BEAT ? 4 : 3000;
    end
    if (expected_count < 0 || stimulus_lines == 0) begin
      $display("ERROR: tests/cases/%s has no stimulus or no end line in expected.hex", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s: %0d stimulus lines, %0d expected words, clk period %0.3f ns", test_name, stimulus_lines,
             expected_count, period_ns);

    // run style
    case (test_name)
      "workload": begin
        gap_percent = 0;
        ready_stall_percent = 0;
        fabric_randomize_ready = 1'b0;
      end
      "backpressure": begin
        gap_percent = 15;
        gap_longest = 12;
        ready_stall_percent = 8;
        ready_stall_longest = 40;
        long_stall_next_pixel = 2;
        long_stall_spacing = 5;
        background_reads = 1'b1;
      end
      default: begin
        gap_percent = 5;
        gap_longest = 8;
        ready_stall_percent = 3;
        ready_stall_longest = 20;
        background_reads = 1'b1;
      end
    endcase

    // power-up: both resets together, released in the low half of a cycle
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    #(low_ns * 0.5);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;

    // register defaults in the first accesses, while the stimulus waits for the sweep
    begin
      int ticket;
      for (int address = 0; address <= 8'h30; address += 4)
        fabric_push(REQUEST_READ, 8'(address), 0, 0, address >= 8'h20 ? CHECK_EXACT : read_check_kind(8'(address)),
                    address == 8'h20 ? 32'h4 : 0, -1, ticket);
      register_read(ADDRESS_STATUS, CHECK_STATUS, 0);
    end
    word_mode = WORDS_FILE;
    stream_source = SOURCE_FILE;
    play_stimulus();

    // exact counts
    if (expected_next != expected_count)
      fail($sformatf("got %0d detection words, expected.hex has %0d", expected_next, expected_count));
    if (group_open || finished_pixels.size() != 0)
      fail($sformatf("%0d finished pixels sent no words", finished_pixels.size() + group_open));
    background_reads = 1'b0;
    fabric_wait_for(tickets_issued);
    audit_registers("at the end of the stimulus");

    if (test_name == "workload") begin
      if (interval_count > 0)
        $display("FIGURE pixel_interval_cycles %0d", (interval_sum + interval_count / 2) / interval_count);
      else
        fail("workload measured no pixel interval");
      $display("FIGURE latency_cycles %0d", latency_max);
    end

    case (test_name)
      "reset_core": begin
        reset_tests(1'b1, 1'b0);
        reset_near_pass_end();
      end
      "reset_axil": reset_tests(1'b0, 1'b1);
      "reset_joint": reset_tests(1'b1, 1'b1);
      "registers": register_tests();
      default: ;
    endcase

    fabric_wait_for(tickets_issued);
    if (drops_on_axil_edge + drops_between_axil_edges > 0)
      $display("erroneous beats accepted on an axil_clk edge: %0d, between axil_clk edges: %0d", drops_on_axil_edge,
               drops_between_axil_edges);
    $display("run %s finished at cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
