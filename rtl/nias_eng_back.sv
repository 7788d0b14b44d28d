// Engine back end: de-interleave, align, combine into the soft buffers and drain.
module nias_eng_back (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        fe_job_valid,
  output logic                        fe_job_ready,
  input  logic [nias_pkg::JOB_W-1:0]  fe_job,
  input  logic                        fe_llr_valid,
  input  logic [47:0]                 fe_llr,
  output logic                        be_credit,
  output logic                        llr_valid,
  input  logic                        llr_ready,
  output logic [127:0]                llr_data,
  output logic [12:0]                 llr_info
);

  import nias_pkg::*;

  typedef enum logic [2:0] {
    S_IDLE,
    S_CLAIM,
    S_SETUP,
    S_LOAD,
    S_PRIME,
    S_RUN,
    S_FLUSH
  } state_t;

  typedef enum logic [1:0] {
    B_FREE,
    B_ACTIVE,
    B_FULL,
    B_DRAIN
  } buffer_state_t;

  typedef struct packed {
    logic [1:0]       kind;
    logic [1:0]       modulation;
    logic [12:0]      data_res;
    logic [11:0]      k0;
    logic [11:0]      ncb;
    logic [11:0]      filler_start;
    logic [9:0]       filler_count;
    logic [SEQ_W-1:0] seq;
  } job_fields_t;

  state_t           state;
  job_fields_t      job;
  // The front alone uses the scrambling, weighting and PRB fields.
  /* verilator lint_off UNUSEDSIGNAL */
  job_t             job_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0]      to_pop;

  // BUFFER BOOKKEEPING
  buffer_state_t [1:0]          buffer_state;
  logic [1:0][8:0]              buffer_beats;
  logic [1:0]                   buffer_swap;       // banks swapped in the rows past the filler
  logic [1:0][6:0]              buffer_zc;
  logic [1:0][SEQ_W-1:0]        buffer_seq;
  logic                         older_full;
  logic                         active_valid;
  logic [1:0]                   active_owner;      // active_valid per buffer, for the macro selects
  logic                         active_buf;
  logic                         drain_buf;
  logic                         clear_valid;
  logic                         clear_buf;
  logic                         claim;
  logic                         claim_buf;
  logic                         hand_over;
  logic                         drain_start;
  logic                         drain_pick;
  logic                         drain_busy;
  logic                         drain_done;

  // REPETITION CONSTANTS
  logic [5:0]       stream_active;
  logic [11:0]      ncb_m1;
  logic [11:0]      filler_start_m1;
  logic             filler_on;
  logic [11:0]      filler_end;
  logic [11:0]      wrap_pos;
  logic             run1_flip;
  logic             wrap_flip;
  logic             merge_allowed;

  // DATA PATH
  logic             setup_start;
  logic             setup_done;
  logic [5:0][11:0] start_pos;
  logic [5:0]       start_run1;
  logic [2:0]       period;
  logic [5:0]       stream_idle;
  logic [5:0][7:0]  merged_llr;
  logic             pop;
  logic             stream_valid;
  logic             stream_last;
  logic [5:0][7:0]  stream_llr;
  logic             advance;
  logic             stall;
  logic             pipe_empty;
  logic [5:0]            emit;
  logic [5:0]            emit_bank;
  logic [5:0]            blocked;
  logic [5:0][1:0]       slot_valid;            // [stream][bank]
  logic [5:0][1:0][7:0]  slot_row;
  logic [5:0][1:0][63:0] slot_data;
  logic [5:0][1:0]       slot_take;
  logic [5:0][1:0]       slot_reuse;
  logic [1:0][5:0]       bank_push;             // [bank][stream]
  logic [1:0][5:0]       bank_valid;
  logic [1:0][5:0][7:0]  bank_row;
  logic [1:0][5:0][63:0] bank_data;
  logic [1:0][5:0]       bank_take;
  logic [1:0][5:0]       bank_reuse;
  logic [1:0][5:0]       bank_need;             // the stream emits a word of the bank in this cycle
  logic             combiner_busy;
  logic [1:0]       comb_ce;
  logic [1:0]       comb_we;
  logic [1:0][7:0]  comb_row;
  logic [1:0][63:0] comb_wdata;
  logic [1:0][63:0] comb_rdata;
  logic [1:0]       flag_set;
  logic [1:0][7:0]  flag_row;
  logic [1:0]       flag_written;
  logic             drain_ce;
  logic [7:0]       drain_row;
  logic [1:0][63:0] drain_rdata;
  logic [1:0]       drain_flags;

  // LOCAL RESET
  // The port reset is registered once and then once per unit, because it
  // arrives with half a period left and would else drive every synchronous
  // reset of the back end. The units see it two cycles late; their handshake
  // outputs are registers that are low in reset, so no transfer is lost.
  logic        reset_root;
  logic [11:0] reset_unit;
  logic        reset_control;

  always_ff @(posedge clk) begin
    reset_root <= rst_n;
    reset_unit <= {12{reset_root}};
  end

  assign reset_control = reset_unit[0];

  assign job_in       = job_t'(fe_job);
  assign fe_job_ready = (state == S_IDLE);

  // JOB SEQUENCE
  assign claim_buf   = (buffer_state[0] == B_FREE) ? 1'b0 : 1'b1;
  assign claim       = (state == S_CLAIM) && !active_valid &&
                       ((buffer_state[0] == B_FREE) || (buffer_state[1] == B_FREE));
  assign hand_over   = (state == S_FLUSH) && pipe_empty;
  assign setup_start = claim || (fe_job_valid && fe_job_ready && (job_in.kind == JOB_REP) &&
                                 !job_in.first && active_valid);
  assign clear_valid = claim;
  assign clear_buf   = claim_buf;

  always_ff @(posedge clk) begin
    if (!reset_control) begin
      state  <= S_IDLE;
      job    <= '0;
      to_pop <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (fe_job_valid) begin
            job.kind         <= job_in.kind;
            job.modulation   <= job_in.modulation;
            job.data_res     <= job_in.data_res;
            job.k0           <= job_in.k0;
            job.ncb          <= job_in.ncb;
            job.filler_start <= job_in.filler_start;
            job.filler_count <= job_in.filler_count;
            job.seq          <= job_in.seq;
            if (job_in.kind == JOB_REP) begin
              state <= (job_in.first || !active_valid) ? S_CLAIM : S_SETUP;
            end else if ((job_in.kind == JOB_END) || (job_in.kind == JOB_ABORT)) begin
              state <= S_FLUSH;
            end
          end
        end

        // A first repetition that finds a code block still open drops that block.
        S_CLAIM: begin
          if (claim) begin
            state <= S_SETUP;
          end
        end

        S_SETUP: begin
          to_pop <= job.data_res;
          if (setup_done) begin
            state <= S_LOAD;
          end
        end

        S_LOAD: begin
          state <= S_PRIME;
        end

        S_PRIME: begin
          state <= S_RUN;
        end

        S_RUN: begin
          if (pop) begin
            to_pop <= to_pop - 13'd1;
          end
          if ((to_pop == '0) && !stream_valid) begin
            state <= S_IDLE;
          end
        end

        S_FLUSH: begin
          if (pipe_empty) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // BANK SWAP PAST THE FILLER
  // Word w sits in bank w[0], and past the filler the banks may swap. A stream
  // walks the words of both runs in a circle, and its slot of a bank is free
  // for the next word of that bank only once the last one has left. With an
  // even count of words the swap makes the banks alternate all round. With an
  // odd count one pair of neighbours must share a bank, at the filler or at
  // the wrap, and the swap puts it where the slot has more data REs to empty
  // in, counting the short words at the run ends. A row keeps its two words
  // in different banks, since the filler takes whole words between.
  logic [11:0] filler_end_next;
  logic [11:0] run1_length;
  logic [3:0]  run0_first;          // data REs a stream spends in the first and last word of each run
  logic [3:0]  run0_last;
  logic [3:0]  run1_first;
  logic [3:0]  run1_last;
  logic        run0_odd;            // an odd count of words in the run
  logic        run1_odd;
  logic        alternate_swap;      // the swap that alternates the banks at the filler
  logic [4:0]  reach_at_wrap;       // the shorter emptying time, neighbours sharing at the wrap
  logic [4:0]  reach_at_filler;     // and at the filler
  logic [4:0]  reach_both;          // the shorter one, the banks alternating all round
  logic [4:0]  reach_least;         // the shortest emptying time with the swap chosen
  logic        run1_swap;
  logic        merge_small;

  assign filler_end_next = job.filler_start + 12'(job.filler_count);
  assign run1_length     = job.ncb - filler_end_next;
  assign run0_first      = (job.filler_start[11:3] != '0) ? 4'd8 : {1'b0, job.filler_start[2:0]};
  assign run0_last       = (job.filler_start[2:0] == '0) ? 4'd8 : {1'b0, job.filler_start[2:0]};
  assign run1_first      = (run1_length[11:3] != '0) ? 4'd8 : {1'b0, run1_length[2:0]};
  assign run1_last       = (run1_length[2:0] == '0) ? 4'd8 : {1'b0, run1_length[2:0]};
  assign run0_odd        = job.filler_start[3] ^ (job.filler_start[2:0] != '0);
  assign run1_odd        = run1_length[3] ^ (run1_length[2:0] != '0);
  assign alternate_swap  = run0_odd ^ filler_end_next[3];

  always_comb begin
    reach_at_wrap   = 5'(run0_last) + 5'(run1_first);
    reach_at_filler = 5'(run1_last) + 5'(run0_first);
    reach_both      = (reach_at_wrap < reach_at_filler) ? reach_at_wrap : reach_at_filler;
    if (5'(run0_first) < reach_at_wrap) begin
      reach_at_wrap = 5'(run0_first);
    end
    if (5'(run1_first) < reach_at_filler) begin
      reach_at_filler = 5'(run1_first);
    end
  end

  assign run1_swap = (job.filler_count != '0) &&
                     (alternate_swap ^ ((run0_odd ^ run1_odd) && (reach_at_filler > reach_at_wrap)));

  // A slot emptied in under five data REs at a run end, or a buffer of up
  // to 64 positions, merges streams that start together (STREAM MERGE).
  always_comb begin
    if (run0_odd ^ run1_odd) begin
      reach_least = (reach_at_filler > reach_at_wrap) ? reach_at_filler : reach_at_wrap;
    end else begin
      reach_least = reach_both;
    end
  end

  assign merge_small = ((job.ncb - 12'(job.filler_count)) <= 12'd64) ||
                       ((job.filler_count != '0) && (job.filler_start != '0) && (reach_least < 5'd5));

  // BUFFER STATES
  always_comb begin
    if ((buffer_state[0] == B_FULL) && (buffer_state[1] == B_FULL)) begin
      drain_pick = older_full;
    end else begin
      drain_pick = (buffer_state[1] == B_FULL);
    end
  end

  assign drain_start = !drain_busy && (buffer_state[0] != B_DRAIN) && (buffer_state[1] != B_DRAIN) &&
                       ((buffer_state[0] == B_FULL) || (buffer_state[1] == B_FULL));

  always_ff @(posedge clk) begin
    if (!reset_control) begin
      buffer_state <= {B_FREE, B_FREE};
      buffer_beats <= '0;
      buffer_swap  <= '0;
      buffer_zc    <= '0;
      buffer_seq   <= '0;
      older_full   <= 1'b0;
      active_valid <= 1'b0;
      active_owner <= '0;
      active_buf   <= 1'b0;
      drain_buf    <= 1'b0;
    end else begin
      if (claim) begin
        buffer_state[claim_buf] <= B_ACTIVE;
        active_buf              <= claim_buf;
        active_valid            <= 1'b1;
        active_owner            <= claim_buf ? 2'b10 : 2'b01;
      end
      if ((state == S_CLAIM) && active_valid && pipe_empty) begin
        buffer_state[active_buf] <= B_FREE;
        active_valid             <= 1'b0;
        active_owner             <= '0;
      end
      if ((state == S_SETUP) && active_valid) begin
        buffer_beats[active_buf] <= 9'((13'(job.ncb) + 13'd15) >> 4);
        buffer_swap[active_buf]  <= run1_swap;
        buffer_zc[active_buf]    <= filler_end_next[9:3];
      end
      if (hand_over && active_valid) begin
        active_valid <= 1'b0;
        active_owner <= '0;
        if (job.kind == JOB_END) begin
          buffer_state[active_buf] <= B_FULL;
          buffer_seq[active_buf]   <= job.seq;
          older_full               <= (buffer_state[!active_buf] == B_FULL) ? !active_buf : active_buf;
        end else begin
          buffer_state[active_buf] <= B_FREE;
        end
      end
      if (drain_start) begin
        buffer_state[drain_pick] <= B_DRAIN;
        drain_buf                <= drain_pick;
      end
      if (drain_done) begin
        buffer_state[drain_buf] <= B_FREE;
      end
    end
  end

  // REPETITION SETUP
  always_ff @(posedge clk) begin
    if (!reset_control) begin
      stream_active   <= '0;
      ncb_m1          <= '0;
      filler_start_m1 <= '0;
      filler_on       <= 1'b0;
      filler_end      <= '0;
      wrap_pos        <= '0;
      run1_flip       <= 1'b0;
      wrap_flip       <= 1'b0;
      merge_allowed   <= 1'b0;
    end else if (state == S_SETUP) begin
      case (job.modulation)
        MOD_QPSK:  stream_active <= 6'b000011;
        MOD_16QAM: stream_active <= 6'b001111;
        default:   stream_active <= 6'b111111;
      endcase
      ncb_m1          <= job.ncb - 12'd1;
      filler_start_m1 <= job.filler_start - 12'd1;
      filler_on       <= (job.filler_count != '0);
      filler_end      <= filler_end_next;
      wrap_pos        <= (job.filler_start == '0) ? 12'(job.filler_count) : 12'd0;
      run1_flip       <= run1_swap;
      wrap_flip       <= run1_swap && (job.filler_start == '0);
      merge_allowed   <= merge_small;
    end
  end

  nias_eng_b_setup u_setup (
    .clk          (clk),
    .rst_n        (reset_unit[1]),
    .start        (setup_start),
    .data_res     (setup_start && (state == S_IDLE) ? job_in.data_res : job.data_res),
    .k0           (setup_start && (state == S_IDLE) ? job_in.k0 : job.k0),
    .ncb          (setup_start && (state == S_IDLE) ? job_in.ncb : job.ncb),
    .filler_start (setup_start && (state == S_IDLE) ? job_in.filler_start : job.filler_start),
    .filler_count (setup_start && (state == S_IDLE) ? job_in.filler_count : job.filler_count),
    .done         (setup_done),
    .start_pos    (start_pos),
    .start_run1   (start_run1),
    .period       (period)
  );

  // DE-INTERLEAVER
  nias_eng_deinterleaver u_deinterleaver (
    .clk        (clk),
    .rst_n      (reset_unit[2]),
    .scan_en    (scan_en),
    .in_valid   (fe_llr_valid),
    .in_llr     (fe_llr),
    .pop_enable ((state == S_RUN) && (to_pop != '0)),
    .pop_last   (to_pop == 13'd1),
    .advance    (advance),
    .pop        (pop),
    .credit     (be_credit),
    .out_valid  (stream_valid),
    .out_last   (stream_last),
    .out_llr    (stream_llr)
  );

  // ALIGNERS
  // The load and prime steps are registered copies of the S_LOAD and S_PRIME
  // states, one per aligner, to keep the state decode off the position logic.
  logic [5:0] aligner_load;
  logic [5:0] aligner_prime;

  always_ff @(posedge clk) begin
    if (!reset_control) begin
      aligner_load  <= '0;
      aligner_prime <= '0;
    end else begin
      aligner_load  <= {6{(state == S_SETUP) && setup_done}};
      aligner_prime <= aligner_load;
    end
  end

  // STREAM MERGE
  // Streams period apart start at one position and then meet one position at
  // every data RE, so their words reach a bank at once, all in one row. On a
  // small buffer, or where a run end gives a slot under five data REs to empty
  // in, the bank cannot clear them in time. There the lowest stream of each
  // such set packs the saturated sum of their LLRs, and the others stay idle.
  logic       merge;
  logic [5:1] merge_first;           // stream k joins stream 0
  logic [5:3] merge_second;          // stream k joins stream 1
  logic       merge_third;           // stream 5 joins stream 2

  assign merge = merge_allowed && (period != '0);

  // The sets are fixed for a piece, so they are registered at its start.
  always_ff @(posedge clk) begin
    if (!reset_control) begin
      merge_first  <= '0;
      merge_second <= '0;
      merge_third  <= 1'b0;
      stream_idle  <= '0;
    end else if (state == S_LOAD) begin
      for (int k = 1; k < 6; k++) begin
        merge_first[k] <= merge && ((k % int'(period)) == 0);
      end
      for (int k = 3; k < 6; k++) begin
        merge_second[k] <= merge && (period > 3'd1) && (((k - 1) % int'(period)) == 0);
      end
      merge_third <= merge && (period == 3'd3);
      for (int i = 0; i < 6; i++) begin
        stream_idle[i] <= merge && (i >= int'(period));
      end
    end
  end

  always_comb begin
    logic signed [10:0] total;
    total = 11'(signed'(stream_llr[0]));
    for (int k = 1; k < 6; k++) begin
      if (merge_first[k]) begin
        total = total + 11'(signed'(stream_llr[k]));
      end
    end
    merged_llr[0] = saturate_llr(total);
    total = 11'(signed'(stream_llr[1]));
    for (int k = 3; k < 6; k++) begin
      if (merge_second[k]) begin
        total = total + 11'(signed'(stream_llr[k]));
      end
    end
    merged_llr[1] = saturate_llr(total);
    total = 11'(signed'(stream_llr[2]));
    if (merge_third) begin
      total = total + 11'(signed'(stream_llr[5]));
    end
    merged_llr[2] = saturate_llr(total);
    merged_llr[3] = stream_llr[3];
    merged_llr[4] = stream_llr[4];
    merged_llr[5] = stream_llr[5];
  end

  function automatic logic [7:0] saturate_llr(input logic signed [10:0] total);
    if (total > 11'sd127) begin
      return 8'sd127;
    end else if (total < -11'sd127) begin
      return -8'sd127;
    end else begin
      return total[7:0];
    end
  endfunction

  assign stall   = |blocked;
  assign advance = stream_valid && (state == S_RUN) && !stall;

  for (genvar i = 0; i < 6; i++) begin : g_aligner
    nias_eng_aligner u_aligner (
      .clk             (clk),
      .rst_n           (reset_unit[3 + i]),
      .scan_en         (scan_en),
      .active          (stream_active[i] && !stream_idle[i]),
      .load            (aligner_load[i]),
      .start_pos       (start_pos[i]),
      .start_flip      (start_run1[i] && run1_flip),
      .prime           (aligner_prime[i]),
      .ncb_m1          (ncb_m1),
      .filler_start_m1 (filler_start_m1),
      .filler_on       (filler_on),
      .filler_end      (filler_end),
      .wrap_pos        (wrap_pos),
      .run1_flip       (run1_flip),
      .wrap_flip       (wrap_flip),
      .advance         (advance),
      .llr             (merged_llr[i]),
      .last            (stream_last),
      .emit            (emit[i]),
      .emit_bank       (emit_bank[i]),
      .blocked         (blocked[i]),
      .slot_valid      (slot_valid[i]),
      .slot_row        (slot_row[i]),
      .slot_data       (slot_data[i]),
      .slot_take       (slot_take[i]),
      .slot_reuse      (slot_reuse[i])
    );
  end

  // The combiner takes the slots bank by bank.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 6; i++) begin
        bank_push[b][i]  = advance && emit[i] && (emit_bank[i] == b[0]);
        bank_valid[b][i] = slot_valid[i][b];
        bank_row[b][i]   = slot_row[i][b];
        bank_data[b][i]  = slot_data[i][b];
        slot_take[i][b]  = bank_take[b][i];
        slot_reuse[i][b] = bank_reuse[b][i];
        bank_need[b][i]  = emit[i] && (emit_bank[i] == b[0]);
      end
    end
  end

  // COMBINER
  nias_eng_combiner u_combiner (
    .clk          (clk),
    .rst_n        (reset_unit[9]),
    .scan_en      (scan_en),
    .slot_push    (bank_push),
    .slot_valid   (bank_valid),
    .slot_row     (bank_row),
    .slot_data    (bank_data),
    .slot_take    (bank_take),
    .slot_reuse   (bank_reuse),
    .slot_need    (bank_need),
    .mem_ce       (comb_ce),
    .mem_we       (comb_we),
    .mem_row      (comb_row),
    .mem_wdata    (comb_wdata),
    .mem_rdata    (comb_rdata),
    .flag_set     (flag_set),
    .flag_row     (flag_row),
    .flag_written (flag_written),
    .busy         (combiner_busy)
  );

  assign pipe_empty = !stream_valid && !(|slot_valid) && !combiner_busy;

  // SOFT BUFFERS
  nias_eng_softbuf u_softbuf (
    .clk          (clk),
    .rst_n        (reset_unit[10]),
    .scan_en      (scan_en),
    .active_owner (active_owner),
    .active_buf   (active_buf),
    .drain_buf    (drain_buf),
    .clear_valid  (clear_valid),
    .clear_buf    (clear_buf),
    .comb_ce      (comb_ce),
    .comb_we      (comb_we),
    .comb_row     (comb_row),
    .comb_wdata   (comb_wdata),
    .comb_rdata   (comb_rdata),
    .flag_set     (flag_set),
    .flag_row     (flag_row),
    .flag_written (flag_written),
    .drain_ce     (drain_ce),
    .drain_row    (drain_row),
    .drain_rdata  (drain_rdata),
    .drain_flags  (drain_flags)
  );

  // DRAIN
  nias_eng_drain u_drain (
    .clk       (clk),
    .rst_n     (reset_unit[11]),
    .start     (drain_start),
    .beats     (buffer_beats[drain_pick]),
    .seq       (buffer_seq[drain_pick]),
    .swap      (buffer_swap[drain_pick]),
    .zc        (buffer_zc[drain_pick]),
    .busy      (drain_busy),
    .done      (drain_done),
    .mem_ce    (drain_ce),
    .mem_row   (drain_row),
    .mem_flags (drain_flags),
    .mem_rdata (drain_rdata),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_info  (llr_info)
  );

  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  assert property (@(posedge clk) disable iff (reset_control !== 1'b1 || $realtime < 200ns)
    drain_done |-> (buffer_state[drain_buf] == B_DRAIN));

  assert property (@(posedge clk) disable iff (reset_control !== 1'b1 || $realtime < 200ns)
    (|comb_ce) |-> active_valid);

  assert property (@(posedge clk) disable iff (reset_control !== 1'b1 || $realtime < 200ns)
    (aligner_load[0] == (state == S_LOAD)) && (aligner_prime[0] == (state == S_PRIME)));

  assert property (@(posedge clk) disable iff (reset_control !== 1'b1 || $realtime < 200ns)
    active_owner == {active_valid && active_buf, active_valid && !active_buf});

endmodule
