module nias_prc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import nias_pkg::*;

  // SIZES
  // Ports are sized for eight engines, the most the design allows. With fewer engines the
  // design drives the low bits of re_stream_ready and the bench never offers a beat of a
  // stream without a flag while it follows the flags.
  localparam int NUM_STREAMS       = 6;
  localparam int SCAN_WIDTH        = NUM_STREAMS * ENGINE_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int MAX_STIM          = 131072;
  localparam int MAX_EXPECT        = 131072;
  localparam int MAX_DESC          = 16384;
  localparam int MAX_STREAM_DESC   = 8192;
  localparam int NO_EDGE           = 32'h4000_0000;

  // The core ports are low from the eighth clk edge after rst_n falls at the latest, because
  // the reset passes a synchronizer and spine register stages. The same bound covers the
  // first reset of each domain, which starts from unknown state.
  localparam int RESET_QUIET_EDGES = 8;

  // A descriptor enters its stream's queue 9 cycles after acceptance, and desc_ready stays
  // low until then.
  localparam int DESC_SPACING      = 10;

  // A source change waits this long before re_ready is held to the credit flags, so that
  // beats offered under the old rules have left the input FIFO.
  localparam int SOURCE_SETTLE     = 64;

  localparam int INIT_RESET_CYCLES = 100;
  localparam int STALL_LIMIT       = 20000;
  localparam int END_DRAIN_LIMIT   = 20000;
  localparam int END_QUIET_CYCLES  = 32;
  localparam int APB_LIMIT         = 4000;
  localparam int MAX_PRINTED       = 20;
  localparam real PCLK_PERIOD      = 10.0;
  localparam real PCLK_OFFSET      = 3.37;

  // EVENT KINDS
  localparam logic [7:0] EV_APB_WRITE  = 8'h01;
  localparam logic [7:0] EV_APB_READ   = 8'h02;
  localparam logic [7:0] EV_DESC       = 8'h03;
  localparam logic [7:0] EV_BEAT       = 8'h04;
  localparam logic [7:0] EV_SYNC       = 8'h05;
  localparam logic [7:0] EV_WAIT       = 8'h06;
  localparam logic [7:0] EV_CORE_RESET = 8'h07;
  localparam logic [7:0] EV_APB_RESET  = 8'h08;
  localparam logic [7:0] EV_DRAIN      = 8'h09;
  localparam logic [7:0] EV_END        = 8'h0A;
  localparam logic [7:0] EV_LLR_READY  = 8'h0B;
  localparam logic [7:0] EV_SOURCE     = 8'h0C;
  localparam logic [7:0] EV_MEASURE    = 8'h0D;
  localparam logic [7:0] EV_LLR_PULSE  = 8'h0E;
  localparam logic [7:0] EV_HELD_CHECK = 8'h0F;
  localparam logic [7:0] EV_LLR_FIRST  = 8'h10;
  localparam logic [7:0] EV_APB_PULSE  = 8'h11;
  localparam logic [7:0] EV_SPAN       = 8'h12;

  // HELD FLAG TIMING
  // ERROR_FLAGS bit 5 is set at the second clk edge of a held beat. A core register
  // access that finds the crossing idle raises the request at the second pclk edge
  // after its access phase starts and completes at the sixth. The core samples a read
  // at the third clk edge after that request edge and clears at the fourth. The bench's
  // pclk edges lie 0.13 ns ahead of clk edges, so the count is exact at a 1 ns clk. An
  // event within HELD_RESET_TAIL clk edges after rst_n rises may or may not set the flag.
  localparam logic [11:0] ERROR_FLAGS_ADDRESS = 12'h120;
  localparam int HELD_BIT          = 5;
  localparam int HELD_LATENCY      = 1;
  localparam int HELD_LAUNCH_EDGES = 2;
  localparam int HELD_DIRECT_EDGES = 6;
  localparam int HELD_READ_EDGES   = 3;
  localparam int HELD_CLEAR_EDGES  = 4;
  localparam int HELD_RESET_TAIL   = 24;

  // APB RESET PULSE
  // The directed master changes its pins this long after a pclk edge.
  localparam real PULSE_DRIVE_NS   = 1.0;
  localparam real PIN_SAMPLE_LEAD_NS = 0.05;   // port rules judged this long before each pclk edge

  // DUT PORTS
  logic                  clk;
  logic                  rst_n;
  logic                  re_valid;
  logic                  re_ready;
  logic [255:0]          re_data;
  logic [31:0]           re_tag;
  logic [NUM_STREAMS-1:0] re_stream_ready;
  logic                  desc_valid;
  logic                  desc_ready;
  logic [63:0]           desc_data;
  logic                  llr_valid;
  logic                  llr_ready;
  logic [127:0]          llr_data;
  logic [15:0]           llr_tag;
  logic                  pclk;
  logic                  presetn;
  logic [11:0]           paddr;
  logic                  psel;
  logic                  penable;
  logic                  pwrite;
  logic [31:0]           pwdata;
  logic [31:0]           prdata;
  logic                  pready;
  logic                  pslverr;
  logic                  scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  nias_prc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .re_valid        (re_valid),
    .re_ready        (re_ready),
    .re_data         (re_data),
    .re_tag          (re_tag),
    .re_stream_ready (re_stream_ready),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .llr_tag         (llr_tag),
    .pclk            (pclk),
    .presetn         (presetn),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CASE FILES
  logic [31:0]  meta      [0:1];
  logic [327:0] stim      [0:MAX_STIM-1];
  logic [151:0] exp_line  [0:MAX_EXPECT-1];
  int           exp_next  [0:MAX_EXPECT-1];
  int           stim_count;
  int           expect_count;
  string        test_name;
  string        test_list [$];
  int           case_number;
  string        case_root;
  string        case_path;
  int           seed;
  real          period_ns;
  int           watchdog_cycles;
  bit           verbose;

  // RUN STATE
  int    cycle;
  int    pclk_cycle;
  int    error_count;
  string first_error;
  bit    finished;
  event  never_event;

  // DESCRIPTOR SOURCE
  int desc_event     [0:MAX_DESC-1];      // stim index of each queued descriptor
  int desc_accepted  [0:MAX_DESC-1];      // edge of acceptance, -1 before
  int desc_tail;
  int desc_head;
  int stream_desc    [NUM_STREAMS][0:MAX_STREAM_DESC-1];
  int stream_desc_count [NUM_STREAMS];
  int stream_taken   [NUM_STREAMS];       // descriptors claimed by start beats

  // BEAT SOURCE
  int beat_event     [0:MAX_STIM-1];
  int beat_claim     [0:MAX_STIM-1];      // descriptors of its stream listed before the beat
  int beat_next      [0:MAX_STIM-1];      // next beat of the same stream
  bit beat_done      [0:MAX_STIM-1];
  int beat_total;
  int beat_head;
  int beats_pending;
  int stream_head    [NUM_STREAMS];
  int stream_tail    [NUM_STREAMS];
  int stream_allowed [NUM_STREAMS];       // first edge at which the stream may be offered again
  int offered_beat;                       // -1 when re_valid is low
  int source_mode;                        // 0 list order, 1 flags and 8-cycle spacing, 2 flags only
  bit [NUM_STREAMS-1:0] paced;            // streams with 8-cycle spacing under flags
  int round_robin;

  // LLR SINK AND CHECKER
  int llr_mode;
  int unsigned lfsr;
  int exp_pointer    [NUM_STREAMS];
  int exp_beat_index [NUM_STREAMS];
  int mismatch_count [NUM_STREAMS];
  int cur_phase;
  int llr_open_stream;                    // stream of the code block in progress, -1 between blocks
  bit llr_streaming;                      // llr_ready high since the block's first beat
  int core_reset_count;
  int beats_received;
  int lines_dropped;

  // RESET TRACKING
  bit core_low;
  int core_fall_edge;
  int core_rise_edge;
  int first_core_fall;
  bit phase_switch_pending;
  int phase_switch_edge;
  int phase_switch_target;
  bit apb_low;
  int apb_fall_edge;
  int apb_rise_edge;
  int first_apb_fall;

  // PROTOCOL HISTORY
  bit           prev_desc_fire;
  int           last_desc_fire;
  bit           flags_trusted;            // no reset, reload, resend or source change pending
  bit           apb_resend_pending;
  int           trust_from;
  bit           prev_desc_valid;
  bit           prev_desc_ready;
  logic [63:0]  prev_desc_data;
  bit           prev_re_valid;
  bit           prev_re_ready;
  logic [255:0] prev_re_data;
  logic [31:0]  prev_re_tag;
  bit           prev_llr_valid;
  bit           prev_llr_ready;
  logic [127:0] prev_llr_data;
  logic [15:0]  prev_llr_tag;

  // MEASURED WINDOW
  bit measure_open;
  bit [NUM_STREAMS-1:0] full_rate;        // streams whose flag must never hold the source back
  bit measure_used;
  int measure_cycles;
  int measure_stalls;
  int measure_beats;
  int measure_res    [NUM_STREAMS];
  int stream_prb     [NUM_STREAMS];
  int wait_empty     [NUM_STREAMS];       // cycles with no beat queued
  int wait_start     [NUM_STREAMS];       // start beat held by the start-beat rule
  int wait_credit    [NUM_STREAMS];       // re_stream_ready low
  int wait_port      [NUM_STREAMS];       // another stream had the port

  // HELD FLAG MONITOR
  // Events are kept as runs of clk edges at which a beat was held. A clear (a write
  // of bit 5, or a core reset) acts at some edge from clear_first to clear_last, and
  // keeps every event whose flag edge (event edge + HELD_LATENCY) is at or after it.
  int held_run_first [$];
  int held_run_last  [$];
  int clear_first    [$];
  int clear_last     [$];
  bit clear_must     [$];
  int reset_clear;                        // index of the clear of the core reset in progress
  real last_clk_time;
  int held_pclk;
  logic pin_psel;
  logic pin_penable;
  logic [11:0] pin_paddr;
  logic pin_pwrite;
  logic [31:0] pin_pwdata;
  logic [31:0] pin_prdata;
  logic pin_pready;
  logic pin_pslverr;
  bit access_open;
  int access_start_pclk;
  int access_start_cycle;
  int access_launch_cycle;
  bit access_phase_ok;
  logic [11:0] access_address;
  bit access_write;
  logic [31:0] access_wdata;
  int held_prediction;                    // last read of ERROR_FLAGS: 0, 1, or 2 for either
  int held_reads;
  int held_reads_exact;
  int held_certain [0:2];
  bit pulse_pending;
  int pulse_offset;
  bit pulse_armed;
  int pulse_cycle;
  int pulse_anchor;
  bit first_beat_seen;
  int first_wait_from;

  // APB RESET PULSE
  // The access either stays up through the pulse until pready (held) or falls with
  // presetn (dropped). The resend after the pulse is seen at the descriptor port,
  // which it closes from its first message to its last.
  event        preset_start;
  bit          preset_done;
  bit          preset_drop;
  bit          preset_write;
  logic [11:0] preset_address;
  logic [31:0] preset_wdata;
  real         preset_fall_ns;
  real         preset_low_ns;
  bit          preset_timed_out;
  logic [31:0] preset_rdata;
  logic        preset_error;
  int          preset_done_cycle;
  bit          resend_watch;
  int          resend_rise_cycle;
  int          resend_close_cycle;
  int          resend_open_cycle;
  bit          resend_after_drop;        // the next access must wait for the resend
  int          apb_done_cycle;

  // CODE BLOCK SPANS
  // Acceptance edges of a stream's beats after EV_SPAN.
  bit span_armed       [NUM_STREAMS];
  int span_beats       [NUM_STREAMS];    // beats followed from the event on
  int span_from        [NUM_STREAMS];    // first beat of the bound, once the FIFO is full
  int span_block       [NUM_STREAMS];    // beats of each code block, for the printed spans
  int span_bound       [NUM_STREAMS];
  int span_count       [NUM_STREAMS];
  int span_from_edge   [NUM_STREAMS];
  int span_block_first [NUM_STREAMS];

  // APB MASTER HANDSHAKE
  event        apb_start;
  bit          apb_done;
  bit          apb_timed_out;
  bit          apb_write_flag;
  logic [11:0] apb_address;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_error;
  int          chain_requested;          // accesses the master started back to back
  int          chain_seen;               // setup phases seen right after a completion
  bit          apb_completed;
  int          access_cycles;            // access-phase edges of the transfer so far
  int          wait_states;
  logic [44:0] access_request;           // paddr, pwrite and pwdata of the access phase

  // INTERPRETER
  typedef enum int {
    ST_RUN,
    ST_APB,
    ST_SYNC,
    ST_WAIT,
    ST_CORE_RESET,
    ST_APB_RESET,
    ST_DRAIN,
    ST_END_SYNC,
    ST_END_DRAIN,
    ST_END_QUIET,
    ST_LLR_FIRST,
    ST_CASE_RESET,
    ST_APB_PULSE
  } state_t;

  state_t state;
  int     event_index;
  int     wait_until;
  int     sync_cycles;
  int     last_progress;

  // REPORTING

  function automatic void report_error(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= MAX_PRINTED) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void print_measure();
    real rate;
    if (!measure_used) begin
      return;
    end
    $display("MEASURE window_cycles %0d stall_cycles %0d beats %0d", measure_cycles, measure_stalls, measure_beats);
    if (test_name == "workload") begin
      $display("FIGURE ingress_stall_cycles %0d", measure_stalls);
      $display("FIGURE ingress_beats %0d", measure_beats);
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      rate = (measure_cycles > 0) ? real'(measure_res[s]) / real'(measure_cycles) : 0.0;
      $display("MEASURE stream %0d res %0d rate %0.4f waits: empty %0d start %0d credit %0d port %0d",
               s, measure_res[s], rate, wait_empty[s], wait_start[s], wait_credit[s], wait_port[s]);
      if (test_name == "smallblocks") begin
        $display("FIGURE re_rate_stream%0d %0.4f", s, rate);
      end
    end
  endfunction

  task automatic finish_run();
    finished = 1;
    print_measure();
    $display("LLR beats received %0d, expect lines %0d, dropped at core resets %0d", beats_received, expect_count, lines_dropped);
    // An access started within half a pclk cycle of a completion also counts at the pins.
    $display("APB accesses back to back %0d, wait states %0d", chain_seen, wait_states);
    if (chain_seen < chain_requested) begin
      report_error($sformatf("%0d APB accesses started back to back, %0d seen so at the pins", chain_requested, chain_seen));
    end
    $display("ERROR_FLAGS bit 5: %0d reads, %0d at the exact crossing count; certain 0 %0d, certain 1 %0d, either %0d",
             held_reads, held_reads_exact, held_certain[0], held_certain[1], held_certain[2]);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $error("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;

    // nothing runs after the end of the run
    @(never_event);
  endtask

  task automatic abort_run(string message);
    report_error(message);
    finish_run();
  endtask

  // CASE LOADING

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 0;
    end
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic void link_expect_lines();
    int last [NUM_STREAMS];
    int s;
    for (int i = 0; i < NUM_STREAMS; i++) begin
      last[i] = -1;
      exp_pointer[i] = -1;
      exp_beat_index[i] = -1;
      mismatch_count[i] = 0;
    end
    for (int i = 0; i < expect_count; i++) begin
      exp_next[i] = -1;
      s = int'(exp_line[i][130:128]);
      if (last[s] < 0) begin
        exp_pointer[s] = i;
      end else begin
        exp_next[last[s]] = i;
      end
      last[s] = i;
    end
  endfunction

  function automatic int line_phase(int index);
    return int'(exp_line[index][151:144]);
  endfunction

  // SOURCE QUEUES

  function automatic void queue_descriptor(int index);
    int s;
    if (desc_tail >= MAX_DESC) begin
      report_error("descriptor list full");
      return;
    end
    s = int'(stim[index][2:0]);
    desc_event[desc_tail] = index;
    desc_accepted[desc_tail] = -1;

    // a descriptor beyond the engines is never claimed by a start beat
    if (s < NUM_STREAMS) begin
      if (stream_desc_count[s] >= MAX_STREAM_DESC) begin
        report_error("per-stream descriptor list full");
        return;
      end
      stream_desc[s][stream_desc_count[s]] = desc_tail;
      stream_desc_count[s]++;
    end
    desc_tail++;
  endfunction

  function automatic void queue_beat(int index);
    int s;
    s = int'(stim[index][258:256]);
    beat_event[beat_total] = index;
    beat_claim[beat_total] = 0;
    beat_next[beat_total] = -1;
    beat_done[beat_total] = 0;

    // A beat beyond the engines has no flag and no stream queue, so it goes out in list
    // order only.
    if (s < NUM_STREAMS) begin
      beat_claim[beat_total] = stream_desc_count[s];
      if (stream_head[s] < 0) begin
        stream_head[s] = beat_total;
      end else begin
        beat_next[stream_tail[s]] = beat_total;
      end
      stream_tail[s] = beat_total;
    end
    beat_total++;
    beats_pending++;
  endfunction

  function automatic void drop_source();
    for (int b = beat_head; b < beat_total; b++) begin
      beat_done[b] = 1;
    end
    beat_head = beat_total;
    beats_pending = 0;
    offered_beat = -1;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      stream_head[s] = -1;
      stream_tail[s] = -1;
      stream_taken[s] = stream_desc_count[s];
      stream_allowed[s] = 0;
    end
    desc_head = desc_tail;
    re_valid = 0;
    desc_valid = 0;
  endfunction

  function automatic int pending_items();
    return (desc_tail - desc_head) + beats_pending;
  endfunction

  // Start-beat rule: a start beat claims its stream's next descriptor listed before it and
  // waits until that descriptor was accepted 8 or more edges before the beat is sampled.
  // With no such descriptor the start is an orphan and goes out at once.
  function automatic bit beat_eligible(int beat, int sample_edge);
    int index;
    int s;
    int descriptor;
    index = beat_event[beat];
    if (!stim[index][273]) begin
      return 1;
    end
    s = int'(stim[index][258:256]);
    if (s >= NUM_STREAMS || stream_taken[s] >= beat_claim[beat]) begin
      return 1;
    end
    descriptor = stream_desc[s][stream_taken[s]];
    if (desc_accepted[descriptor] < 0) begin
      return 0;
    end
    return sample_edge >= desc_accepted[descriptor] + 8;
  endfunction

  function automatic void beat_accepted(int beat);
    int index;
    int s;
    int descriptor;
    int prb;
    int lanes;
    index = beat_event[beat];
    s = int'(stim[index][258:256]);
    beat_done[beat] = 1;
    beats_pending--;
    while (beat_head < beat_total && beat_done[beat_head]) begin
      beat_head++;
    end
    if (s >= NUM_STREAMS) begin
      return;
    end
    if (stim[index][273] && stream_taken[s] < beat_claim[beat]) begin
      descriptor = stream_desc[s][stream_taken[s]];
      stream_prb[s] = int'(stim[desc_event[descriptor]][34:29]);
      stream_taken[s]++;
    end
    stream_head[s] = beat_next[beat];
    if (stream_head[s] < 0) begin
      stream_tail[s] = -1;
    end
    stream_allowed[s] = cycle + (paced[s] ? 8 : 1);
    if (span_armed[s]) begin
      span_beat(s);
    end
    if (measure_open) begin
      prb = stream_prb[s];
      lanes = 8;
      if (prb > 0) begin
        lanes = 12 * prb - 8 * int'(stim[index][272:267]);
        lanes = (lanes > 8) ? 8 : ((lanes < 0) ? 0 : lanes);
      end
      measure_res[s] += lanes;
    end
  endfunction

  // CODE BLOCK SPANS
  // The source offers the stream whenever it may. Once the stream's beat FIFO has
  // filled, a beat is taken each time the engine frees an entry, so an engine that
  // takes one RE per cycle takes a full beat every 8 cycles from then on. Other
  // streams can delay a beat at the port by a few cycles, which the bound allows for.

  function automatic void span_beat(int s);
    if (span_count[s] % span_block[s] == 0) begin
      span_block_first[s] = cycle;
    end
    if (span_count[s] % span_block[s] == span_block[s] - 1) begin
      $display("SPAN stream %0d: code block %0d, %0d beats from cycle %0d, first to last %0d cycles",
               s, span_count[s] / span_block[s], span_block[s], span_block_first[s], cycle - span_block_first[s]);
    end
    if (span_count[s] == span_from[s]) begin
      span_from_edge[s] = cycle;
    end
    span_count[s]++;
    if (span_count[s] < span_beats[s]) begin
      return;
    end
    span_armed[s] = 0;
    $display("SPAN stream %0d: beats %0d to %0d taken in %0d cycles, at most %0d",
             s, span_from[s], span_beats[s] - 1, cycle - span_from_edge[s], span_bound[s]);
    if (cycle - span_from_edge[s] > span_bound[s]) begin
      report_error($sformatf("stream %0d: beats %0d to %0d took %0d cycles at the port, at most %0d for one RE per cycle",
                             s, span_from[s], span_beats[s] - 1, cycle - span_from_edge[s], span_bound[s]));
    end
  endfunction

  // LLR CHECKER

  function automatic void switch_phase(int target);
    int p;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      p = exp_pointer[s];
      while (p >= 0 && line_phase(p) < target) begin
        lines_dropped++;
        p = exp_next[p];
      end
      exp_pointer[s] = p;
      exp_beat_index[s] = -1;
    end
    cur_phase = target;
    llr_open_stream = -1;
  endfunction

  function automatic void check_llr_beat(logic [127:0] data, logic [15:0] tag);
    int s;
    int p;
    int beat;
    logic [151:0] line;
    logic [15:0] expected_tag;
    logic [127:0] expected_data;
    string lanes;
    if ($isunknown(tag[2:0])) begin
      report_error($sformatf("LLR beat with unknown stream, tag %h", tag));
      return;
    end
    s = int'(tag[2:0]);
    beats_received++;

    // whole code blocks, never interleaved
    if (llr_open_stream >= 0 && s != llr_open_stream) begin
      report_error($sformatf("LLR beat of stream %0d inside a code block of stream %0d", s, llr_open_stream));
    end
    llr_open_stream = tag[4] ? -1 : s;
    llr_streaming = !tag[4] && (tag[3] || llr_streaming);

    p = exp_pointer[s];
    if (p < 0 || line_phase(p) != cur_phase) begin
      report_error($sformatf("LLR beat with no expect line left: stream %0d seq %0d first %0d last %0d data %h",
                             s, tag[15:5], tag[3], tag[4], data));
      return;
    end
    line = exp_line[p];
    expected_tag = line[143:128];
    expected_data = line[127:0];
    beat = expected_tag[3] ? 0 : exp_beat_index[s] + 1;
    exp_beat_index[s] = beat;
    exp_pointer[s] = exp_next[p];
    if (tag !== expected_tag || data !== expected_data) begin
      mismatch_count[s]++;
      lanes = "";
      for (int n = 0; n < 16; n++) begin
        if (data[8*n +: 8] !== expected_data[8*n +: 8]) begin
          lanes = {lanes, $sformatf(" lane %0d got %0d expected %0d;", n, $signed(data[8*n +: 8]), $signed(expected_data[8*n +: 8]))};
        end
      end
      if (mismatch_count[s] <= 3) begin
        $display("LLR mismatch stream %0d seq %0d beat %0d (expect line %0d): tag got %h expected %h;%s",
                 s, expected_tag[15:5], beat, p, tag, expected_tag, lanes);
      end
      report_error($sformatf("LLR mismatch stream %0d seq %0d beat %0d", s, expected_tag[15:5], beat));
    end
  endfunction

  function automatic bit phase_drained();
    if (phase_switch_pending || cur_phase != core_reset_count) begin
      return 0;
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (exp_pointer[s] >= 0 && line_phase(exp_pointer[s]) <= cur_phase) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void report_missing();
    int p;
    int left;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      p = exp_pointer[s];
      left = 0;
      while (p >= 0 && line_phase(p) <= cur_phase) begin
        left++;
        p = exp_next[p];
      end
      if (left > 0) begin
        p = exp_pointer[s];
        report_error($sformatf("stream %0d: %0d expect lines missing, next seq %0d beat %0d (expect line %0d)",
                               s, left, exp_line[p][143:133],
                               exp_line[p][131] ? 0 : exp_beat_index[s] + 1, p));
      end
    end
  endfunction

  // HELD FLAG MONITOR

  function automatic void held_event_at(int event_edge);
    int last;
    last = held_run_last.size() - 1;
    if (last >= 0 && held_run_last[last] == event_edge - 1) begin
      held_run_last[last] = event_edge;
    end else begin
      held_run_first.push_back(event_edge);
      held_run_last.push_back(event_edge);
    end
  endfunction

  function automatic int add_clear(int first, int last, bit must);
    clear_first.push_back(first);
    clear_last.push_back(last);
    clear_must.push_back(must);
    return clear_first.size() - 1;
  endfunction

  // True when a held beat has its flag edge between first and last.
  function automatic bit held_between(int first, int last);
    for (int i = held_run_first.size() - 1; i >= 0; i--) begin
      if (held_run_last[i] + HELD_LATENCY < first) begin
        return 0;
      end
      if (held_run_first[i] + HELD_LATENCY <= last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // The flag as a read sees it at some edge from read_first to read_last: 0 or 1 when
  // every placement of the clears in their windows gives that value, else 2.
  function automatic int held_predict(int read_first, int read_last);
    int latest_must;
    int latest_any;
    latest_must = -1;
    latest_any = -1;
    for (int i = 0; i < clear_first.size(); i++) begin
      if (clear_must[i] && clear_last[i] <= read_first && clear_first[i] > latest_must) begin
        latest_must = clear_first[i];
      end
      if (clear_first[i] <= read_last && clear_last[i] > latest_any) begin
        latest_any = clear_last[i];
      end
    end
    if (latest_any >= 0 && latest_any <= read_first && held_between(latest_any, read_first)) begin
      return 1;
    end
    if (latest_must >= 0 && !held_between(latest_must, read_last)) begin
      return 0;
    end
    return 2;
  endfunction

  task automatic held_access_done(logic [31:0] data, logic error);
    bit exact;
    int first;
    int last;
    int expected;
    exact = !error && access_phase_ok && held_pclk - access_start_pclk == HELD_DIRECT_EDGES;
    first = access_start_cycle + 1;
    last = cycle;
    if (access_write && access_wdata[HELD_BIT]) begin
      if (exact) begin
        first = access_launch_cycle + HELD_CLEAR_EDGES;
        last = first;
      end
      void'(add_clear(first, last, !error));
      if (pulse_anchor >= 0 && exact) begin
        $display("ERROR_FLAGS clear at cycle %0d, held beat at clear edge %0d", first, pulse_anchor - first);
      end
    end
    if (!access_write) begin
      if (exact) begin
        first = access_launch_cycle + HELD_READ_EDGES;
        last = first;
      end
      expected = error ? 0 : held_predict(first, last);
      held_prediction = expected;
      held_reads++;
      held_reads_exact += exact;
      held_certain[expected]++;
      if (expected != 2 && data[HELD_BIT] !== expected[0]) begin
        report_error($sformatf("ERROR_FLAGS bit 5 read %b, expected %0d (flag seen from cycle %0d to %0d)",
                               data[HELD_BIT], expected, first, last));
      end
      if (verbose) begin
        $display("cycle %0d ERROR_FLAGS read %h, bit 5 expected %0d, window %0d to %0d", cycle, data, expected, first, last);
      end
    end
    pulse_anchor = -1;
  endtask

  // EDGE SAMPLING (values before the edge's updates)

  task automatic sample_clk_edge();
    bit quiet;
    bit zone;
    bit desc_fire;
    bit re_fire;
    bit llr_fire;
    bit awake;

    // reset tracking
    if (rst_n === 1'b0) begin
      if (!core_low) begin
        core_low = 1;
        core_fall_edge = cycle;
        core_rise_edge = NO_EDGE;
        if (first_core_fall < 0) begin
          first_core_fall = cycle;
        end
        phase_switch_pending = 1;
        phase_switch_edge = cycle + RESET_QUIET_EDGES;
        phase_switch_target = core_reset_count;
      end
      flags_trusted = 0;
    end else if (core_low) begin
      core_low = 0;
      core_rise_edge = cycle;
    end
    quiet = core_fall_edge >= 0 && cycle >= core_fall_edge + RESET_QUIET_EDGES && cycle <= core_rise_edge + 2;

    // A core reset clears the flag: every event up to the rise of rst_n is lost, and one
    // in the tail after it may or may not be kept.
    last_clk_time = $realtime;
    if (core_low && core_fall_edge == cycle) begin
      reset_clear = add_clear(cycle + 1, NO_EDGE, 1);
    end
    if (!core_low && core_rise_edge == cycle && reset_clear >= 0) begin
      clear_first[reset_clear] = cycle + 1;
      clear_last[reset_clear] = cycle + 1 + HELD_RESET_TAIL;
      reset_clear = -1;
    end
    if (llr_valid === 1'b1 && llr_ready === 1'b0) begin
      held_event_at(cycle);
    end
    if (pulse_armed && cycle == pulse_cycle) begin
      pulse_armed = 0;
      if (llr_valid !== 1'b1 || llr_ready !== 1'b0) begin
        report_error($sformatf("held beat planned at cycle %0d: llr_valid %b llr_ready %b", cycle, llr_valid, llr_ready));
      end
    end
    zone = core_fall_edge >= 0 && cycle >= core_fall_edge && cycle <= core_rise_edge + 3;

    // resend after a directed APB reset pulse
    if (resend_watch && cycle > resend_rise_cycle) begin
      if (resend_close_cycle < 0 && desc_ready === 1'b0) begin
        resend_close_cycle = cycle;
      end else if (resend_close_cycle >= 0 && resend_open_cycle < 0 && desc_ready === 1'b1) begin
        resend_open_cycle = cycle;
      end
    end

    // control outputs known
    if (first_core_fall >= 0 && cycle >= first_core_fall + RESET_QUIET_EDGES) begin
      if ($isunknown({re_ready, desc_ready, llr_valid, re_stream_ready})) begin
        report_error($sformatf("unknown control output: re_ready %b desc_ready %b llr_valid %b re_stream_ready %b",
                               re_ready, desc_ready, llr_valid, re_stream_ready));
      end
      if ($isunknown(scan_out)) begin
        report_error("unknown scan_out");
      end
      if (llr_valid === 1'b1 && $isunknown({llr_data, llr_tag})) begin
        report_error($sformatf("unknown LLR data or tag while llr_valid: tag %h", llr_tag));
      end
    end

    // no port accepts in reset
    if (quiet && (re_ready !== 1'b0 || desc_ready !== 1'b0 || llr_valid !== 1'b0 || re_stream_ready !== '0)) begin
      report_error($sformatf("port active in core reset: re_ready %b desc_ready %b llr_valid %b re_stream_ready %b",
                             re_ready, desc_ready, llr_valid, re_stream_ready));
    end

    // desc_ready low for one cycle after each accepted descriptor
    if (prev_desc_fire && desc_ready !== 1'b0) begin
      report_error($sformatf("desc_ready %b in the cycle after an accepted descriptor", desc_ready));
    end

    // The ingress is trusted to follow its flags again once re_ready is seen high with no
    // reset, reload or resend pending.
    if (apb_low) begin
      flags_trusted = 0;
    end
    if (!flags_trusted && !core_low && !apb_low && !apb_resend_pending && cycle >= trust_from &&
        cycle > core_rise_edge + 2 && re_ready === 1'b1) begin
      flags_trusted = 1;
    end

    // valid held and data stable until ready
    if (!zone && first_core_fall >= 0 && cycle > first_core_fall + RESET_QUIET_EDGES) begin
      if (prev_desc_valid && !prev_desc_ready && (desc_valid !== 1'b1 || desc_data !== prev_desc_data)) begin
        report_error("descriptor port: valid or data changed before ready");
      end
      if (prev_re_valid && !prev_re_ready && (re_valid !== 1'b1 || re_data !== prev_re_data || re_tag !== prev_re_tag)) begin
        report_error("ingress port: valid or data changed before ready");
      end
      if (prev_llr_valid && !prev_llr_ready && (llr_valid !== 1'b1 || llr_data !== prev_llr_data || llr_tag !== prev_llr_tag)) begin
        report_error($sformatf("LLR port: valid or data changed before ready (tag before %h, now valid %b tag %h)",
                               prev_llr_tag, llr_valid, llr_tag));
      end
    end

    // no output is judged before the first reset has acted
    awake = first_core_fall >= 0 && cycle >= first_core_fall + RESET_QUIET_EDGES;
    desc_fire = awake && desc_valid && desc_ready === 1'b1;
    re_fire = awake && re_valid && re_ready === 1'b1;
    llr_fire = awake && llr_valid === 1'b1 && llr_ready;

    // phase change after a core reset
    if (phase_switch_pending && cycle >= phase_switch_edge) begin
      phase_switch_pending = 0;
      switch_phase(phase_switch_target);
    end

    // measured window
    if (measure_open) begin
      measure_cycles++;
      if (re_valid && re_ready !== 1'b1) begin
        measure_stalls++;
      end
      if (re_fire) begin
        measure_beats++;
      end
    end

    // a source that follows re_stream_ready is never blocked outside reset, reload and resend
    if (source_mode != 0 && (flags_trusted || measure_open) && re_valid && re_ready !== 1'b1) begin
      report_error($sformatf("ingress blocked for a source that follows re_stream_ready: re_ready %b, tag %h",
                             re_ready, re_tag));
    end

    // at most one descriptor in DESC_SPACING cycles
    if (desc_fire && last_desc_fire >= 0 && cycle - last_desc_fire < DESC_SPACING) begin
      report_error($sformatf("descriptor accepted %0d cycles after the previous one", cycle - last_desc_fire));
    end

    // transfers
    if (verbose && (desc_fire || re_fire || llr_fire)) begin
      $display("cycle %0d fire: desc %0d %h re %0d %h llr %0d %h", cycle, desc_fire, desc_data, re_fire, re_tag, llr_fire, llr_tag);
    end
    if (desc_fire) begin
      last_desc_fire = cycle;
      desc_accepted[desc_head] = cycle;
      desc_head++;
      last_progress = cycle;
    end
    if (re_fire) begin
      beat_accepted(offered_beat);
      offered_beat = -1;
      last_progress = cycle;
    end

    // A buffer drains one beat per cycle, so a code block leaves without gaps while
    // llr_ready stays high.
    if (!llr_ready || core_low || phase_switch_pending) begin
      llr_streaming = 0;
    end else if (llr_streaming && awake && !llr_fire) begin
      report_error($sformatf("gap inside a code block of stream %0d with llr_ready high", llr_open_stream));
      llr_streaming = 0;
    end
    if (llr_fire) begin
      check_llr_beat(llr_data, llr_tag);
      if (llr_tag[3]) begin
        first_beat_seen = 1;
      end
    end

    prev_desc_fire = desc_fire;
    prev_desc_valid = desc_valid;
    prev_desc_ready = desc_ready === 1'b1;
    prev_desc_data = desc_data;
    prev_re_valid = re_valid;
    prev_re_ready = re_ready === 1'b1;
    prev_re_data = re_data;
    prev_re_tag = re_tag;
    prev_llr_valid = llr_valid === 1'b1;
    prev_llr_ready = llr_ready;
    prev_llr_data = llr_data;
    prev_llr_tag = llr_tag;
  endtask

  // DRIVERS (between edges)

  task automatic drive_outputs();
    int index;
    int b;
    int s;

    // descriptors in list order
    if (desc_head < desc_tail) begin
      desc_valid = 1;
      desc_data = stim[desc_event[desc_head]][63:0];
    end else begin
      desc_valid = 0;
    end

    // beats
    if (offered_beat < 0) begin
      if (source_mode == 0) begin
        if (beat_head < beat_total && beat_eligible(beat_head, cycle + 1)) begin
          offered_beat = beat_head;
        end
      end else begin
        for (int i = 0; i < NUM_STREAMS; i++) begin
          s = (round_robin + i) % NUM_STREAMS;
          b = stream_head[s];
          if (b >= 0 && re_stream_ready[s] === 1'b1 && cycle + 1 >= stream_allowed[s] && beat_eligible(b, cycle + 1)) begin
            offered_beat = b;
            round_robin = (s + 1) % NUM_STREAMS;
            break;
          end
        end
      end
    end

    // reasons a stream waits in the measured window
    if (measure_open && source_mode != 0) begin
      for (int i = 0; i < NUM_STREAMS; i++) begin
        b = stream_head[i];
        if (b < 0) begin
          wait_empty[i]++;
        end else if (offered_beat != b && cycle + 1 >= stream_allowed[i]) begin
          if (!beat_eligible(b, cycle + 1)) begin
            wait_start[i]++;
          end else if (re_stream_ready[i] !== 1'b1) begin
            wait_credit[i]++;

            // an engine fed one RE per cycle with code blocks of 2,048 REs or more keeps up
            if (full_rate[i] && wait_credit[i] == 1) begin
              report_error($sformatf("stream %0d held back by its credit flag in the measured window", i));
            end
          end else begin
            wait_port[i]++;
          end
        end
      end
    end

    if (offered_beat >= 0) begin
      index = beat_event[offered_beat];
      re_valid = 1;
      re_data = stim[index][255:0];
      re_tag = stim[index][287:256];
    end else begin
      re_valid = 0;
    end

    // LLR sink
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    case (llr_mode)
      0: llr_ready = 1;
      1: llr_ready = lfsr[7];
      default: llr_ready = 0;
    endcase
    if (pulse_armed && cycle + 1 == pulse_cycle) begin
      llr_ready = 0;
    end
  endtask

  // EVENT INTERPRETER

  function automatic logic [7:0] event_kind(int index);
    return stim[index][327:320];
  endfunction

  function automatic int event_arg(int index);
    return int'(stim[index][319:288]);
  endfunction

  task automatic check_apb_result();
    logic [327:0] entry;
    logic [31:0]  expected;
    logic [31:0]  mask;
    logic         expected_error;
    entry = stim[event_index];
    if (apb_timed_out) begin
      abort_run($sformatf("APB %s at 0x%03h: no pready within %0d pclk cycles",
                          apb_write_flag ? "write" : "read", apb_address, APB_LIMIT));
    end
    if (apb_write_flag) begin
      expected_error = entry[32];
      if (apb_error !== expected_error) begin
        report_error($sformatf("APB write 0x%03h data %h: pslverr %b expected %b", apb_address, apb_wdata, apb_error, expected_error));
      end
    end else begin
      expected = entry[31:0];
      mask = entry[63:32];
      if (apb_address == ERROR_FLAGS_ADDRESS) begin
        mask[HELD_BIT] = 1'b0;
      end
      expected_error = entry[64];
      if (((apb_rdata ^ expected) & mask) !== 32'h0 || apb_error !== expected_error) begin
        report_error($sformatf("APB read 0x%03h: prdata %h pslverr %b, expected %h mask %h pslverr %b",
                               apb_address, apb_rdata, apb_error, expected, mask, expected_error));
      end
    end
  endtask

  // A held access completes only after the resend, against the reset values.
  task automatic check_pulse_result();
    logic [327:0] entry;
    logic [31:0]  expected;
    logic [31:0]  mask;
    string        access;
    entry = stim[event_index];
    access = preset_write ? "write" : "read";
    if (preset_drop) begin
      resend_after_drop = 1;
      return;
    end
    if (preset_timed_out) begin
      abort_run($sformatf("APB %s at 0x%03h held through presetn: no pready within %0d pclk cycles",
                          access, preset_address, APB_LIMIT));
    end
    if (resend_open_cycle < 0 || preset_done_cycle < resend_open_cycle) begin
      report_error($sformatf("APB %s at 0x%03h held through presetn completed at cycle %0d, before the resend had ended (presetn rose at %0d, desc_ready low from %0d to %0d)",
                             access, preset_address, preset_done_cycle,
                             resend_rise_cycle, resend_close_cycle, resend_open_cycle));
    end
    expected = preset_write ? 32'h0 : entry[31:0];
    mask = preset_write ? 32'h0 : entry[63:32];
    if (((preset_rdata ^ expected) & mask) !== 32'h0 || preset_error !== entry[64]) begin
      report_error($sformatf("APB %s at 0x%03h held through presetn: prdata %h pslverr %b, expected %h mask %h pslverr %b",
                             access, preset_address, preset_rdata, preset_error,
                             expected, mask, entry[64]));
    end
    resend_watch = 0;
  endtask

  task automatic start_apb(bit write);
    logic [327:0] entry;
    entry = stim[event_index];
    apb_write_flag = write;
    apb_address = entry[299:288];
    apb_wdata = entry[31:0];
    apb_done = 0;
    -> apb_start;
    state = ST_APB;
  endtask

  task automatic interpret();
    logic [7:0] kind;
    int arg;
    forever begin
      case (state)
        ST_RUN: begin
          if (event_index >= stim_count) begin
            abort_run("stimulus ended without END");
          end
          kind = event_kind(event_index);
          arg = event_arg(event_index);
          if (verbose) begin
            $display("cycle %0d event %0d kind %0h arg %0d", cycle, event_index, kind, arg);
          end
          case (kind)
            EV_APB_WRITE: begin
              start_apb(1);
              return;
            end
            EV_APB_READ: begin
              start_apb(0);
              return;
            end
            EV_DESC: begin
              queue_descriptor(event_index);
              event_index++;
            end
            EV_BEAT: begin
              queue_beat(event_index);
              event_index++;
            end
            EV_SYNC: begin
              sync_cycles = arg;
              last_progress = cycle;
              state = ST_SYNC;
            end
            EV_WAIT: begin
              wait_until = cycle + arg;
              state = ST_WAIT;
            end
            EV_CORE_RESET: begin
              rst_n = 0;
              core_reset_count++;
              drop_source();
              wait_until = cycle + arg;
              state = ST_CORE_RESET;
              return;
            end
            EV_APB_RESET: begin
              presetn = 0;
              wait_until = cycle + int'($ceil(real'(arg) * PCLK_PERIOD / period_ns));
              state = ST_APB_RESET;
              return;
            end
            EV_DRAIN: begin
              wait_until = cycle + arg;
              state = ST_DRAIN;
            end
            EV_END: begin
              last_progress = cycle;
              state = ST_END_SYNC;
            end
            EV_LLR_READY: begin
              llr_mode = arg;
              event_index++;
            end
            EV_SOURCE: begin
              // Mode 3 spaces the streams of arg[15:8] by 8 cycles and offers the others
              // whenever their flags are high.
              source_mode = arg[7:0];
              paced = (source_mode == 1) ? '1 : (source_mode == 3) ? arg[8 +: NUM_STREAMS] : '0;
              flags_trusted = 0;
              trust_from = cycle + SOURCE_SETTLE;
              event_index++;
            end
            EV_LLR_PULSE: begin
              pulse_pending = 1;
              pulse_offset = arg;
              event_index++;
            end
            EV_HELD_CHECK: begin
              if (held_prediction != arg) begin
                report_error($sformatf("event %0d: ERROR_FLAGS bit 5 of the last read predicted %0d, the case needs %0d",
                                       event_index, held_prediction, arg));
              end
              event_index++;
            end
            EV_APB_PULSE: begin
              preset_address = arg[11:0];
              preset_write = arg[12];
              preset_drop = arg[13];
              preset_wdata = stim[event_index][31:0];
              preset_fall_ns = real'(stim[event_index][111:96]) / 1000.0;
              preset_low_ns = real'(stim[event_index][127:112]) / 1000.0;
              preset_done = 0;
              if (!preset_drop && preset_fall_ns < PULSE_DRIVE_NS) begin
                abort_run($sformatf("event %0d: presetn must fall after the setup phase is driven", event_index));
              end
              -> preset_start;
              state = ST_APB_PULSE;
              return;
            end
            EV_SPAN: begin
              if (arg[2:0] >= NUM_STREAMS || arg[31:8] == 0 || stim[event_index][79:64] == 0 ||
                  stim[event_index][47:32] >= arg[31:8]) begin
                abort_run($sformatf("event %0d: bad span", event_index));
              end
              span_armed[arg[2:0]] = 1;
              span_beats[arg[2:0]] = int'(arg[31:8]);
              span_bound[arg[2:0]] = int'(stim[event_index][31:0]);
              span_from[arg[2:0]] = int'(stim[event_index][47:32]);
              span_block[arg[2:0]] = int'(stim[event_index][79:64]);
              span_count[arg[2:0]] = 0;
              event_index++;
            end
            EV_LLR_FIRST: begin
              first_beat_seen = 0;
              first_wait_from = cycle;
              state = ST_LLR_FIRST;
            end
            EV_MEASURE: begin
              measure_open = arg[0];
              if (arg[0]) begin
                measure_used = 1;
                full_rate = arg[8 +: NUM_STREAMS];
              end
              event_index++;
            end
            default: begin
              abort_run($sformatf("event %0d: unknown kind %0h", event_index, kind));
            end
          endcase
        end

        ST_APB: begin
          if (!apb_done) begin
            return;
          end
          apb_resend_pending = 0;
          check_apb_result();
          if (resend_after_drop) begin
            resend_after_drop = 0;
            resend_watch = 0;
            if (resend_open_cycle < 0 || apb_done_cycle < resend_open_cycle) begin
              report_error($sformatf("APB access at 0x%03h after a dropped access completed at cycle %0d, before the resend had ended (presetn rose at %0d, desc_ready low from %0d to %0d)",
                                     apb_address, apb_done_cycle, resend_rise_cycle, resend_close_cycle,
                                     resend_open_cycle));
            end
          end
          event_index++;
          state = ST_RUN;
        end

        ST_SYNC: begin
          if (pending_items() > 0) begin
            if (cycle - last_progress > STALL_LIMIT) begin
              abort_run($sformatf("SYNC (event %0d): no transfer for %0d cycles, %0d descriptors and %0d beats unsent",
                                  event_index, STALL_LIMIT, desc_tail - desc_head, beats_pending));
            end
            return;
          end
          wait_until = cycle + sync_cycles;
          state = ST_WAIT;
        end

        ST_WAIT: begin
          if (cycle < wait_until) begin
            return;
          end
          event_index++;
          state = ST_RUN;
        end

        ST_CORE_RESET: begin
          if (cycle < wait_until) begin
            return;
          end
          rst_n = 1;
          event_index++;
          state = ST_RUN;
        end

        ST_APB_RESET: begin
          if (cycle < wait_until) begin
            return;
          end
          presetn = 1;
          apb_resend_pending = 1;
          event_index++;
          state = ST_RUN;
        end

        ST_DRAIN: begin
          if (!phase_drained()) begin
            if (cycle >= wait_until) begin
              report_missing();
              abort_run($sformatf("DRAIN (event %0d): expect lines missing after %0d cycles", event_index, event_arg(event_index)));
            end
            return;
          end
          event_index++;
          state = ST_RUN;
        end

        ST_END_SYNC: begin
          if (pending_items() > 0) begin
            if (cycle - last_progress > STALL_LIMIT) begin
              abort_run($sformatf("END: %0d descriptors and %0d beats never accepted", desc_tail - desc_head, beats_pending));
            end
            return;
          end
          wait_until = cycle + END_DRAIN_LIMIT;
          state = ST_END_DRAIN;
        end

        ST_END_DRAIN: begin
          if (!phase_drained()) begin
            if (cycle >= wait_until) begin
              report_missing();
              abort_run("END: expect lines missing");
            end
            return;
          end
          wait_until = cycle + END_QUIET_CYCLES;
          state = ST_END_QUIET;
        end

        ST_APB_PULSE: begin
          if (!preset_done) begin
            return;
          end
          check_pulse_result();
          event_index++;
          state = ST_RUN;
        end

        ST_LLR_FIRST: begin
          if (!first_beat_seen) begin
            if (cycle - first_wait_from > STALL_LIMIT) begin
              abort_run($sformatf("event %0d: no code block started for %0d cycles", event_index, STALL_LIMIT));
            end
            return;
          end
          event_index++;
          state = ST_RUN;
        end

        ST_END_QUIET: begin
          if (cycle < wait_until) begin
            return;
          end
          if (llr_valid !== 1'b0) begin
            report_error($sformatf("END: LLR output pending beyond the expect lines (valid %b tag %h)", llr_valid, llr_tag));
          end
          for (int s = 0; s < NUM_STREAMS; s++) begin
            if (span_armed[s]) begin
              report_error($sformatf("END: stream %0d sent %0d of the %0d beats of its span", s, span_count[s], span_beats[s]));
            end
          end
          if (case_number + 1 < test_list.size()) begin
            next_case();
            return;
          end
          finish_run();
        end

        ST_CASE_RESET: begin
          if (cycle < INIT_RESET_CYCLES) begin
            return;
          end
          presetn = 1;
          rst_n = 1;
          state = ST_RUN;
        end

        default: begin
          abort_run("interpreter in an unknown state");
        end
      endcase
    end
  endtask

  // CLOCKS

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 0;
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // APB MASTER
  // An access that directly follows another in the stimulus goes back to back: psel stays
  // high, and its setup phase is the pclk cycle right after the completing edge.

  function automatic bit apb_next(int index);
    return index < stim_count && (event_kind(index) == EV_APB_WRITE || event_kind(index) == EV_APB_READ);
  endfunction

  initial begin
    int count;
    int next;
    bit next_write;
    bit in_setup;
    in_setup = 0;
    forever begin
      @(apb_start);
      if (!in_setup) begin
        psel = 1;
        penable = 0;
        pwrite = apb_write_flag;
        paddr = apb_address;
        pwdata = apb_write_flag ? apb_wdata : 32'h0;
      end
      in_setup = 0;
      @(posedge pclk);
      penable <= 1;
      count = 0;
      do begin
        @(posedge pclk);
        count++;
      end while (pready !== 1'b1 && count < APB_LIMIT);
      apb_timed_out = pready !== 1'b1;
      apb_rdata = prdata;
      apb_error = pslverr;
      apb_done_cycle = cycle;

      // setup phase of a chained access, or back to idle
      next = event_index + 1;
      if (!apb_timed_out && apb_next(next)) begin
        next_write = event_kind(next) == EV_APB_WRITE;
        pwrite <= next_write;
        paddr <= stim[next][299:288];
        pwdata <= next_write ? stim[next][31:0] : 32'h0;
        penable <= 0;
        in_setup = 1;
        chain_requested++;
      end else begin
        psel <= 0;
        penable <= 0;
      end
      apb_done = 1;
    end
  end

  // APB RESET PULSE MASTER
  // presetn falls preset_fall_ns after a pclk edge and stays low for preset_low_ns. A
  // held access drives its setup phase just after that edge and keeps its access
  // phase up until pready. A dropped access has its first access edge there, and
  // psel and penable fall with presetn.

  initial begin
    realtime anchor;
    int count;
    forever begin
      @(preset_start);
      preset_timed_out = 0;
      preset_rdata = '0;
      preset_error = 0;
      @(posedge pclk);
      #(PULSE_DRIVE_NS);
      psel = 1;
      penable = 0;
      pwrite = preset_write;
      paddr = preset_address;
      pwdata = preset_write ? preset_wdata : 32'h0;
      anchor = $realtime - PULSE_DRIVE_NS;
      if (preset_drop) begin
        @(posedge pclk);
        #(PULSE_DRIVE_NS);
        penable = 1;
        @(posedge pclk);
        anchor = $realtime;
      end
      fork
        begin
          #(anchor + preset_fall_ns - $realtime);
          presetn = 0;
          if (preset_drop) begin
            psel = 0;
            penable = 0;
            access_cycles = 0;
          end
          #(preset_low_ns);
          presetn = 1;
          apb_resend_pending = 1;
          resend_watch = 1;
          resend_rise_cycle = cycle;
          resend_close_cycle = -1;
          resend_open_cycle = -1;
        end
        if (!preset_drop) begin
          @(posedge pclk);
          #(PULSE_DRIVE_NS);
          penable = 1;
          count = 0;
          do begin
            @(posedge pclk);
            count++;
          end while (pready !== 1'b1 && count < APB_LIMIT);
          preset_timed_out = pready !== 1'b1;
          preset_rdata = prdata;
          preset_error = pslverr;
          preset_done_cycle = cycle;
          psel <= 0;
          penable <= 0;
        end
      join
      preset_done = 1;
    end
  end

  // APB MONITOR

  always @(posedge pclk) begin
    bit quiet;
    pclk_cycle++;
    if (presetn === 1'b0) begin
      if (!apb_low) begin
        apb_low = 1;
        apb_fall_edge = pclk_cycle;
        apb_rise_edge = NO_EDGE;
        if (first_apb_fall < 0) begin
          first_apb_fall = pclk_cycle;
        end
      end
    end else if (apb_low) begin
      apb_low = 0;
      apb_rise_edge = pclk_cycle;
    end
    // pready low while presetn is low, after the first reset from the first edge
    quiet = apb_fall_edge >= 0 && pclk_cycle <= apb_rise_edge + 2 &&
            pclk_cycle >= apb_fall_edge + ((apb_fall_edge == first_apb_fall) ? RESET_QUIET_EDGES : 0);
    if (!finished && quiet && pready !== 1'b0) begin
      report_error($sformatf("pready %b in APB reset", pready));
    end
    if (!finished && first_apb_fall >= 0 && pclk_cycle >= first_apb_fall + RESET_QUIET_EDGES) begin
      if ($isunknown(pready)) begin
        report_error("unknown pready");
      end

      if (psel && penable && pready === 1'b1) begin
        if ($isunknown(pslverr)) begin
          report_error($sformatf("unknown pslverr at 0x%03h", paddr));
        end
        if (!pwrite && $isunknown(prdata)) begin
          report_error($sformatf("unknown prdata at 0x%03h: %h", paddr, prdata));
        end
      end
    end
  end

  // Accesses as the slave sees them: the first pclk edge with psel and penable high
  // starts one, and the edge with pready high completes it. The pins are taken between
  // edges, where they are stable, and judged at the next edge.
  always @(negedge pclk) begin
    pin_psel = psel;
    pin_penable = penable;
    pin_paddr = paddr;
    pin_pwrite = pwrite;
    pin_pwdata = pwdata;
    pin_prdata = prdata;
    pin_pready = pready;
    pin_pslverr = pslverr;
  end

  always @(posedge pclk) begin
    held_pclk++;
    if (presetn !== 1'b1 && access_open) begin
      access_open = 0;
      if (access_write && access_wdata[HELD_BIT]) begin
        void'(add_clear(access_start_cycle + 1, cycle + 10 * int'($ceil(PCLK_PERIOD / period_ns)), 0));
      end
    end
    if (presetn === 1'b1 && pin_psel === 1'b1 && pin_penable === 1'b1) begin
      if (!access_open) begin
        access_open = 1;
        access_start_pclk = held_pclk;
        access_start_cycle = cycle;
        access_address = pin_paddr;
        access_write = pin_pwrite;
        access_wdata = pin_pwdata;
        access_phase_ok = 0;
        pulse_anchor = -1;
        if (pulse_pending) begin
          pulse_pending = 0;
          if (pulse_offset < 2) begin
            report_error($sformatf("held beat %0d cycles after an access start cannot be driven", pulse_offset));
          end
          pulse_armed = 1;
          pulse_cycle = cycle + pulse_offset;
          pulse_anchor = pulse_cycle;
        end
      end
      if (held_pclk == access_start_pclk + HELD_LAUNCH_EDGES) begin
        access_launch_cycle = cycle;
        access_phase_ok = $realtime - last_clk_time > 0.1 * period_ns && $realtime - last_clk_time < 0.9 * period_ns;
      end
      if (pin_pready === 1'b1) begin
        access_open = 0;
        if (access_address == ERROR_FLAGS_ADDRESS) begin
          held_access_done(pin_prdata, pin_pslverr);
        end
      end
    end
  end

  // The pins just before each rising pclk edge, as the slave and the master see them
  // there. presetn may fall at any phase of pclk, and a master on the same reset drops
  // its access at the fall, so pready must be low at every edge with presetn low and
  // at every edge outside an access phase.
  initial begin
    #(PCLK_OFFSET + PCLK_PERIOD / 2.0 - PIN_SAMPLE_LEAD_NS);
    forever begin
      if (!finished && first_apb_fall >= 0 && pclk_cycle + 1 >= first_apb_fall + RESET_QUIET_EDGES) begin
        if (presetn === 1'b0 && pready !== 1'b0) begin
          report_error($sformatf("pready %b at a pclk edge with presetn low", pready));
        end
        if (pready === 1'b1 && (psel !== 1'b1 || penable !== 1'b1)) begin
          report_error($sformatf("pready high at a pclk edge outside an access phase: psel %b penable %b presetn %b",
                                 psel, penable, presetn));
        end
      end
      #(PCLK_PERIOD);
    end
  end

  // Back-to-back accesses are counted between edges, where the pins are stable: an access
  // phase with pready high, then a setup phase in the next pclk cycle.
  always @(negedge pclk) begin
    if (apb_completed && psel && !penable) begin
      chain_seen++;
    end
    apb_completed = psel && penable && pready === 1'b1;

    // Phases, also between edges: pready only in an access phase after at least one
    // wait state, and the master holds the request until it.
    if (!finished && presetn === 1'b1 && first_apb_fall >= 0 && pclk_cycle >= first_apb_fall + RESET_QUIET_EDGES) begin
      if (psel && !penable) begin
        access_cycles = 0;
        if (pready !== 1'b0) begin
          report_error($sformatf("pready %b in a setup phase at 0x%03h", pready, paddr));
        end
      end else if (psel && penable) begin
        if (access_cycles > 0 && {paddr, pwrite, pwdata} !== access_request) begin
          report_error($sformatf("APB request changed in the access phase at 0x%03h", paddr));
        end
        access_request = {paddr, pwrite, pwdata};
        if (pready === 1'b1) begin
          if (access_cycles == 0) begin
            report_error($sformatf("APB transfer at 0x%03h completed without a wait state", paddr));
          end
          wait_states += access_cycles;
          access_cycles = 0;
        end else begin
          access_cycles++;
        end
      end else if (pready !== 1'b0) begin
        report_error($sformatf("pready %b with psel low", pready));
      end
    end
  end

  // RUN STATE

  task automatic reset_run_state();
    cycle = 0;
    pclk_cycle = 0;
    finished = 0;
    desc_head = 0;
    desc_tail = 0;
    beat_total = 0;
    beat_head = 0;
    beats_pending = 0;
    offered_beat = -1;
    source_mode = 0;
    paced = '0;
    round_robin = 0;
    llr_mode = 0;
    cur_phase = 0;
    llr_open_stream = -1;
    core_reset_count = 0;
    beats_received = 0;
    lines_dropped = 0;
    core_low = 0;
    core_fall_edge = -1;
    core_rise_edge = NO_EDGE;
    first_core_fall = -1;
    phase_switch_pending = 0;
    apb_low = 0;
    apb_fall_edge = -1;
    apb_rise_edge = NO_EDGE;
    first_apb_fall = -1;
    prev_desc_fire = 0;
    last_desc_fire = -1;
    flags_trusted = 0;
    apb_resend_pending = 1;
    trust_from = 0;
    prev_desc_valid = 0;
    prev_re_valid = 0;
    prev_llr_valid = 0;
    prev_desc_ready = 0;
    prev_re_ready = 0;
    prev_llr_ready = 0;
    measure_open = 0;
    measure_used = 0;
    full_rate = '0;
    llr_streaming = 0;
    measure_cycles = 0;
    measure_stalls = 0;
    measure_beats = 0;
    apb_done = 0;
    chain_requested = 0;
    chain_seen = 0;
    apb_completed = 0;
    access_cycles = 0;
    wait_states = 0;
    access_request = '0;
    held_run_first.delete();
    held_run_last.delete();
    clear_first.delete();
    clear_last.delete();
    clear_must.delete();
    reset_clear = -1;
    last_clk_time = 0.0;
    held_pclk = 0;
    pin_psel = 0;
    pin_penable = 0;
    pin_paddr = '0;
    pin_pwrite = 0;
    pin_pwdata = '0;
    pin_prdata = '0;
    pin_pready = 0;
    pin_pslverr = 0;
    access_open = 0;
    access_start_pclk = 0;
    access_start_cycle = 0;
    access_launch_cycle = 0;
    access_phase_ok = 0;
    access_address = '0;
    access_write = 0;
    access_wdata = '0;
    held_prediction = 2;
    held_reads = 0;
    held_reads_exact = 0;
    held_certain = '{0, 0, 0};
    pulse_pending = 0;
    pulse_offset = 0;
    pulse_armed = 0;
    pulse_cycle = 0;
    pulse_anchor = -1;
    first_beat_seen = 0;
    first_wait_from = 0;
    preset_done = 0;
    preset_timed_out = 0;
    preset_done_cycle = 0;
    resend_watch = 0;
    resend_rise_cycle = 0;
    resend_close_cycle = -1;
    resend_open_cycle = -1;
    resend_after_drop = 0;
    apb_done_cycle = 0;
    state = ST_RUN;
    event_index = 0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      stream_desc_count[s] = 0;
      stream_taken[s] = 0;
      stream_head[s] = -1;
      stream_tail[s] = -1;
      stream_allowed[s] = 0;
      measure_res[s] = 0;
      stream_prb[s] = 0;
      wait_empty[s] = 0;
      wait_start[s] = 0;
      wait_credit[s] = 0;
      wait_port[s] = 0;
      span_armed[s] = 0;
      span_beats[s] = 1;
      span_from[s] = 0;
      span_block[s] = 1;
      span_bound[s] = 0;
      span_count[s] = 0;
      span_from_edge[s] = 0;
      span_block_first[s] = 0;
    end
  endtask

  // CASE LOADING

  task automatic load_case();
    string stim_path;
    string expect_path;
    string meta_path;
    if (test_name == "random") begin
      if (!$test$plusargs("seed=")) begin
        abort_run("+test=random needs +seed=N");
      end
      case_path = $sformatf("%s/random_%0d", case_root, seed);
    end else begin
      case_path = {case_root, "/", test_name};
    end

    // case files
    meta_path = {case_path, "/meta.hex"};
    stim_path = {case_path, "/stim.hex"};
    expect_path = {case_path, "/expect.hex"};
    if (!file_exists(meta_path) || !file_exists(stim_path) || !file_exists(expect_path)) begin
      abort_run($sformatf("case %s: meta.hex, stim.hex or expect.hex missing", case_path));
    end
    $readmemh(meta_path, meta);
    stim_count = int'(meta[0]);
    expect_count = int'(meta[1]);
    if ($isunknown(meta[0]) || $isunknown(meta[1]) || stim_count < 1 || stim_count > MAX_STIM || expect_count < 0 || expect_count > MAX_EXPECT) begin
      abort_run($sformatf("case %s: bad meta.hex (%h %h)", case_path, meta[0], meta[1]));
    end
    $readmemh(stim_path, stim);
    if (expect_count > 0) begin
      $readmemh(expect_path, exp_line);
    end
    if ($isunknown(stim[stim_count - 1]) || (expect_count > 0 && $isunknown(exp_line[expect_count - 1]))) begin
      abort_run($sformatf("case %s: fewer lines than meta.hex gives", case_path));
    end
    link_expect_lines();
    $display("case %s: %0d events, %0d expect lines, clk %0.3f ns", case_path, stim_count, expect_count, period_ns);
  endtask

  // Each name after the first of a +test= list runs in the same simulation once the one
  // before has ended, from a reset of both domains, since sign-off's bench takes twelve
  // runs at most.
  task automatic next_case();
    print_measure();
    $display("case %s: ended at cycle %0d", case_path, cycle);
    rst_n = 0;
    presetn = 0;
    re_valid = 0;
    desc_valid = 0;
    llr_ready = 1;
    reset_run_state();
    case_number++;
    test_name = test_list[case_number];
    load_case();
    state = ST_CASE_RESET;
  endtask

  // MAIN

  initial begin
    string tests;

    // idle ports, both resets asserted
    rst_n = 0;
    presetn = 0;
    re_valid = 0;
    re_data = '0;
    re_tag = '0;
    desc_valid = 0;
    desc_data = '0;
    llr_ready = 1;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    scan_en = 0;
    scan_in = '0;

    error_count = 0;
    reset_run_state();

    // plusargs
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 200000;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    lfsr = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    if (!$value$plusargs("test=%s", tests)) begin
      abort_run("no +test= plusarg");
    end
    test_list.delete();
    test_name = "";
    foreach (tests[i]) begin
      if (tests[i] == ",") begin
        test_list.push_back(test_name);
        test_name = "";
      end else begin
        test_name = {test_name, tests[i]};
      end
    end
    test_list.push_back(test_name);
    case_number = 0;
    test_name = test_list[0];
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    load_case();

    // initial reset of both domains, released between edges
    repeat (INIT_RESET_CYCLES) begin
      @(posedge clk);
      cycle++;
      sample_clk_edge();
    end
    #(period_ns * 0.25);
    presetn = 1;
    rst_n = 1;

    // one step per clk cycle: sample at the edge, then act a quarter period later
    forever begin
      interpret();
      drive_outputs();
      @(posedge clk);
      cycle++;
      sample_clk_edge();
      if (cycle > watchdog_cycles) begin
        abort_run($sformatf("watchdog: %0d cycles at event %0d", watchdog_cycles, event_index));
      end
      #(period_ns * 0.25);
    end
  end

endmodule
