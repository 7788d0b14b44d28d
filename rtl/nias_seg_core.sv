// Per-stream segmenter: tag check, beat classification and job events, one beat per cycle.
module nias_seg_core
  import nias_pkg::*;
  import nias_desc_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Issued beats
  input  logic                     issue_valid,
  input  logic                     issue_bad,
  input  re_tag_t                  issue_tag,
  input  logic [255:0]             issue_data,

  // Descriptor queues
  input  logic [NUM_ENGINES-1:0]   head_valid,
  input  entry_t                   head [NUM_ENGINES],
  input  active_t                  active [NUM_ENGINES],
  output logic                     take_valid,
  output logic [2:0]               take_stream,

  // Pattern banks
  input  logic [1:0][3:0]          bank_period_m1,
  input  logic [1:0][15:0][13:0]   bank_rows,

  // Credits given back to the ingress
  output logic                     give_valid,
  output logic [2:0]               give_stream,
  output logic                     give_beat,
  output logic [1:0]               give_jobs,

  // Classified beats, first stage of the beat bus
  output logic [NUM_ENGINES-1:0]   out_engine,      // one-hot, zero when idle
  output logic                     out_enter,       // beat takes a slice FIFO entry
  output beat_info_t               out_beat_info,
  output logic                     out_job_valid,
  output job_info_t                out_job,
  output logic                     out_take,        // a descriptor starts
  output block_t                   out_block,
  output logic [255:0]             out_data,

  // Bank use and error events
  output logic                     bank_release,
  output logic                     bank_release_index,
  output logic                     ev_mismatch,
  output logic                     ev_orphan,
  output logic                     ev_empty,
  output logic                     ev_aborted
);

  // STREAM STATES
  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_ACTIVE  = 2'd1;
  localparam logic [1:0] STATE_DISCARD = 2'd2;

  // STREAM STATE
  context_t    context_array [NUM_ENGINES];
  plan_t       ahead [NUM_ENGINES][2];      // plans of symbols j+2 and j+3, by index parity
  position_t   request_next [NUM_ENGINES];  // position of the next symbol to plan
  logic [1:0]  generation [NUM_ENGINES];

  // STAGE S1 REGISTERS
  logic         s1_valid;
  logic         s1_bad;
  /* verilator lint_off UNUSEDSIGNAL */
  re_tag_t      s1_tag;         // reserved bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] s1_data;
  context_t     s1_context;
  logic [NUM_ENGINES-1:0] s1_select;  // one-hot stream of the beat
  logic [NUM_ENGINES-1:0] s1_select_block;
  logic [NUM_ENGINES-1:0] s1_select_plan;

  // STAGE S1 RESULT
  context_t     context_next;
  logic         s1_write;

  // Context bypass. A beat reads its stream's context one stage before the stage that
  // updates it. When the beat ahead (in S1) belongs to the same stream, its updated
  // context is taken instead of the array, so back-to-back beats of one stream see
  // every update. The loop is S1 logic plus one 2:1 multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_bad  <= issue_bad;
    s1_tag  <= issue_tag;
    s1_data <= issue_data;
    for (int s = 0; s < NUM_ENGINES; s++) begin
      s1_select[s]       <= issue_tag.stream == 3'(s);
      s1_select_block[s] <= issue_tag.stream == 3'(s);
      s1_select_plan[s]  <= issue_tag.stream == 3'(s);
    end
    if (s1_write && s1_tag.stream == issue_tag.stream) begin
      s1_context <= context_next;
    end else begin
      s1_context <= context_array[issue_tag.stream];
    end
  end

  // S1 SELECTION
  logic        stream_ok;
  entry_t      h;
  logic        h_valid;
  active_t     a;
  context_t    c;
  logic        start;

  assign stream_ok = s1_valid && !s1_bad;
  assign h_valid   = (head_valid & s1_select) != '0;
  assign c         = s1_context;
  assign start     = s1_tag.start;

  // Registered one-hot copies of the stream drive the wide selections: the code block
  // fields, the rest of the queue head, and the running planner state.
  block_t    h_block;
  position_t position;

  always_comb begin
    h        = '0;
    h_block  = '0;
    a        = '0;
    position = '0;
    for (int s = 0; s < NUM_ENGINES; s++) begin
      if (s1_select[s]) begin
        h = entry_t'(h | head[s]);
      end
      if (s1_select_block[s]) begin
        h_block = block_t'(h_block | head[s].block);
      end
      if (s1_select_plan[s]) begin
        a        = active_t'(a | active[s]);
        position = position_t'(position | request_next[s]);
      end
    end
  end

  // Base context: the queue head on a start beat, else the running context
  plan_t       base_current;
  plan_t       base_next;
  logic [5:0]  base_index;
  logic [5:0]  base_beats_m1;
  logic        base_half;
  logic [1:0]  base_piece;
  logic        base_rep_sent;
  logic        base_ok;

  always_comb begin
    if (start) begin
      base_current  = h.plans[0];
      base_next     = h.plans[1];
      base_index    = 6'd0;
      base_beats_m1 = h.segment.beats_m1;
      base_half     = h.segment.half_last;
      base_piece    = 2'd0;
      base_rep_sent = 1'b0;
      base_ok       = h_valid && !h.segment.malformed;
    end else begin
      base_current  = c.current;
      base_next     = c.next;
      base_index    = c.index;
      base_beats_m1 = c.beats_m1;
      base_half     = c.half_last;
      base_piece    = c.piece_count;
      base_rep_sent = c.rep_sent;
      base_ok       = c.state == STATE_ACTIVE;
    end
  end

  // DECISION
  logic match;
  logic symbol_end;
  logic descriptor_end;
  logic old_active;
  logic abort_old;
  logic take;
  logic piece_start;
  logic rep;
  logic end_job;
  logic forward;
  logic enter;

  assign match          = base_ok
                       && s1_tag.row == base_current.row
                       && s1_tag.symbol == base_current.symbol
                       && s1_tag.beat_index == base_index;
  assign symbol_end     = base_index == base_beats_m1;
  assign descriptor_end = symbol_end && base_current.last;
  assign old_active     = c.state == STATE_ACTIVE;
  assign abort_old      = old_active && c.rep_sent && (start || !match);
  assign take           = start && h_valid;
  assign piece_start    = match && base_index == 6'd0 && base_current.piece_first;
  assign rep            = piece_start && base_current.keep;
  assign end_job        = match && descriptor_end && base_rep_sent;
  assign forward        = match && base_current.keep;
  assign enter          = forward || abort_old;

  // NEXT CONTEXT
  logic       request;
  logic       request_slot;
  logic [1:0] new_state;

  assign request      = match && symbol_end && !descriptor_end;
  assign request_slot = position.index[0];

  always_comb begin
    if (start) begin
      if (!h_valid || h.segment.malformed || !match) begin
        new_state = STATE_DISCARD;
      end else if (descriptor_end) begin
        new_state = STATE_IDLE;
      end else begin
        new_state = STATE_ACTIVE;
      end
    end else if (old_active) begin
      if (!match) begin
        new_state = STATE_DISCARD;
      end else if (descriptor_end) begin
        new_state = STATE_IDLE;
      end else begin
        new_state = STATE_ACTIVE;
      end
    end else begin
      new_state = c.state;
    end
  end

  always_comb begin
    context_next             = c;
    context_next.state       = new_state;
    context_next.beats_m1    = base_beats_m1;
    context_next.half_last   = base_half;
    context_next.current     = base_current;
    context_next.next        = base_next;
    context_next.index       = base_index;
    context_next.piece_count = base_piece;
    context_next.rep_sent    = base_rep_sent;
    if (match) begin
      context_next.index       = symbol_end ? 6'd0 : base_index + 6'd1;
      context_next.piece_count = base_piece + {1'b0, piece_start};
      context_next.rep_sent    = base_rep_sent || rep;
      if (symbol_end) begin
        context_next.current = base_next;
        context_next.next    = ahead[s1_tag.stream][request_slot];
      end
    end
  end

  assign s1_write = stream_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_ENGINES; s++) begin
        context_array[s].state <= STATE_IDLE;
      end
    end else if (s1_write) begin
      context_array[s1_tag.stream] <= context_next;
    end
  end

  // PLANNER
  position_t running_next;
  logic      planner_valid;
  logic [5:0] planner_tag;
  plan_t     planner_plan;

  nias_seg_advance u_running_advance (
    .position  (position),
    .length    (a.length),
    .period_m1 (bank_period_m1[a.bank]),
    .next      (running_next)
  );

  nias_seg_planner #(
    .TAG_W (6)
  ) u_planner (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (stream_ok && request && position.index <= a.last_index),
    .request_tag      ({s1_tag.stream, request_slot, generation[s1_tag.stream]}),
    .request_bank     (a.bank),
    .request_position (position),
    .request_length   (a.length),
    .request_last     (position.index == a.last_index),
    .bank_rows        (bank_rows),
    .result_valid     (planner_valid),
    .result_tag       (planner_tag),
    .result_plan      (planner_plan)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_ENGINES; s++) begin
        generation[s] <= 2'd0;
      end
    end else if (stream_ok && take) begin
      generation[s1_tag.stream] <= generation[s1_tag.stream] + 2'd1;
    end
  end

  // A result of an earlier descriptor of the stream is dropped by its generation.
  always_ff @(posedge clk) begin
    if (planner_valid && planner_tag[1:0] == generation[planner_tag[5:3]]) begin
      ahead[planner_tag[5:3]][planner_tag[2]] <= planner_plan;
    end
    if (stream_ok && take) begin
      ahead[s1_tag.stream][0] <= h.plans[2];
      ahead[s1_tag.stream][1] <= h.plans[3];
      request_next[s1_tag.stream] <= h.position;
    end else if (stream_ok && request) begin
      request_next[s1_tag.stream] <= running_next;
    end
  end

  // QUEUE TAKE
  assign take_valid  = stream_ok && take;
  assign take_stream = s1_tag.stream;

  // CREDITS
  logic [1:0] reserved_jobs;
  logic [1:0] used_jobs;

  assign reserved_jobs = start ? 2'd2 : 2'd1;
  assign used_jobs     = {1'b0, abort_old} + {1'b0, rep || end_job};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      give_valid <= 1'b0;
    end else begin
      give_valid <= stream_ok;
    end
  end

  always_ff @(posedge clk) begin
    give_stream <= s1_tag.stream;
    give_beat   <= !enter;
    give_jobs   <= reserved_jobs - used_jobs;
  end

  // OUTPUT REGISTER
  // A take is sent even when its beat is discarded, so the engine always holds the
  // code block fields of its current descriptor.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_engine <= '0;
    end else begin
      out_engine <= (stream_ok && (enter || rep || end_job || take)) ? s1_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    out_enter            <= enter;
    out_beat_info.res    <= forward;
    out_beat_info.half   <= symbol_end && base_half;
    out_job_valid        <= abort_old || rep || end_job;
    out_job.abort_block  <= abort_old;
    out_job.rep          <= rep;
    out_job.finish       <= end_job;
    out_job.first        <= rep && !base_rep_sent;
    out_job.piece        <= base_piece;
    out_job.data_symbols <= base_current.length - 4'd1;
    out_take             <= take;
    out_block            <= h_block;
    out_data             <= s1_data;
  end

  // BANK RELEASES
  // Up to two releases per beat (an early start and a failing first beat of the next
  // descriptor), so releases are counted per bank and sent one per cycle.
  logic       release_old;
  logic       release_new;
  logic [2:0] pending [2];
  logic       send_bank;
  logic       send;

  assign release_old = stream_ok && old_active && (start || !match || descriptor_end);
  assign release_new = stream_ok && take && !h.segment.malformed && (!match || descriptor_end);
  assign send        = pending[0] != 3'd0 || pending[1] != 3'd0;
  assign send_bank   = pending[0] == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending[0]   <= 3'd0;
      pending[1]   <= 3'd0;
      bank_release <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        pending[b] <= pending[b]
                    + {2'd0, release_old && a.bank == 1'(b)}
                    + {2'd0, release_new && h.segment.bank == 1'(b)}
                    - {2'd0, send && send_bank == 1'(b)};
      end
      bank_release <= send;
    end
  end

  always_ff @(posedge clk) begin
    bank_release_index <= send_bank;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_mismatch <= 1'b0;
      ev_orphan   <= 1'b0;
      ev_empty    <= 1'b0;
      ev_aborted  <= 1'b0;
    end else begin
      ev_mismatch <= (s1_valid && s1_bad)
                  || (stream_ok && !start && c.state != STATE_DISCARD && !match)
                  || (stream_ok && start && old_active)
                  || (stream_ok && start && h_valid && !h.segment.malformed && !match);
      ev_orphan   <= stream_ok && start && !h_valid;
      ev_empty    <= stream_ok && match && descriptor_end && !base_rep_sent;
      ev_aborted  <= stream_ok && abort_old;
    end
  end

endmodule
