// Admission of resource elements, credits and ordering of the job records of the engine front.
module nias_eng_f_control
  import nias_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_valid,
  input  logic [1:0]  job_kind,
  input  logic [1:0]  job_modulation,
  input  logic [12:0] job_data_res,
  output logic        job_pop,
  input  logic        rep_valid,
  input  logic [5:0]  rep_prb,
  input  logic        re_valid,
  input  logic [31:0] re_data,
  output logic        re_pop,

  output logic        record_valid,
  input  logic        record_ready,
  output logic        rep_start,
  input  logic        be_credit,
  input  logic        llr_done,

  output logic        accepted_dmrs_valid,
  output logic        accepted_data_valid,
  output logic [31:0] accepted_re,
  output logic [8:0]  accepted_subcarrier,
  output logic        accepted_first,
  output logic        accepted_last,
  output logic        accepted_bank,
  output logic [1:0]  accepted_modulation
);

  localparam int CREDIT_W = $clog2(BE_FIFO_DEPTH + 1);

  logic [8:0]          subcarrier;
  logic [8:0]          dmrs_last_subcarrier;
  logic [8:0]          data_last_subcarrier;
  logic                dmrs_complete;
  logic                rep_sent;
  logic                data_active;
  logic [12:0]         data_left;
  logic                data_last;
  logic [1:0]          data_modulation;
  logic                bank;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic                credit_avail;
  logic [5:0]          inflight;
  logic                head_rep;
  logic                admit_dmrs;
  logic                admit_data;
  logic                dmrs_end;
  logic                data_end;
  logic                symbol_end;
  logic                dmrs_done;
  logic                data_start;
  logic                data_done;
  logic                record_taken;

  // ADMISSION
  // DMRS elements belong to the first repetition job in the queue, which
  // is the head, or the next job while an END or ABORT record waits at the
  // head. A repetition leaves the queue when its data starts, and its data
  // needs its record to have left first.
  assign head_rep     = job_valid & (job_kind == JOB_REP);
  assign admit_dmrs   = rep_valid & ~data_active & ~dmrs_complete & re_valid;
  assign admit_data   = data_active & credit_avail & re_valid;
  assign dmrs_end     = (subcarrier == dmrs_last_subcarrier);
  assign data_end     = (subcarrier == data_last_subcarrier);
  assign symbol_end   = data_active ? data_end : dmrs_end;
  assign dmrs_done    = admit_dmrs & dmrs_end;
  assign data_start   = head_rep & rep_sent & ~data_active & (dmrs_complete | dmrs_done);
  assign data_done    = admit_data & data_last;
  assign record_taken = record_valid & record_ready;
  assign re_pop       = admit_dmrs | admit_data;
  assign job_pop      = data_start | (record_taken & ~head_rep);
  assign rep_start    = record_taken & head_rep;

  // The symbol length follows the repetition one cycle late, which is
  // harmless because it starts at subcarrier 0 and a symbol has 12 or more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmrs_last_subcarrier <= '0;
      data_last_subcarrier <= '0;
    end else begin
      dmrs_last_subcarrier <= 9'({rep_prb, 3'b000} + {1'b0, rep_prb, 2'b00} - 9'd1);
      if (data_start) begin
        data_last_subcarrier <= dmrs_last_subcarrier;
      end
    end
  end

  // DATA COUNT
  // While no data is active the count follows the head job, so that it
  // holds the right value when the data starts, and a count of one is
  // known a cycle ahead. The count then needs no select by data_start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_left       <= '0;
      data_last       <= 1'b0;
      data_modulation <= '0;
    end else if (!data_active) begin
      data_left       <= job_data_res;
      data_last       <= (job_data_res == 13'd1);
      data_modulation <= job_modulation;
    end else if (credit_avail & re_valid) begin
      data_left       <= data_left - 13'd1;
      data_last       <= (data_left == 13'd2);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subcarrier      <= '0;
      dmrs_complete   <= 1'b0;
      rep_sent        <= 1'b0;
      data_active     <= 1'b0;
      bank            <= 1'b0;
    end else begin
      if (re_pop) begin
        subcarrier <= symbol_end ? 9'd0 : subcarrier + 9'd1;
      end
      if (data_start) begin
        dmrs_complete <= 1'b0;
      end else if (dmrs_done) begin
        dmrs_complete <= 1'b1;
      end
      if (data_start) begin
        rep_sent <= 1'b0;
      end else if (rep_start) begin
        rep_sent <= 1'b1;
      end
      if (data_start) begin
        data_active <= 1'b1;
      end else if (data_done) begin
        data_active <= 1'b0;
        bank        <= ~bank;
      end
    end
  end

  // JOB RECORDS
  // A record leaves only when every LLR of the previous repetition has left,
  // so records and LLRs reach the back end in stream order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (record_taken) begin
      record_valid <= 1'b0;
    end else if (job_valid & ~rep_sent & ~data_active & (inflight == 6'd0)) begin
      record_valid <= 1'b1;
    end
  end

  // CREDITS
  assign credits_next = credits - CREDIT_W'(admit_data) + CREDIT_W'(be_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits      <= CREDIT_W'(BE_FIFO_DEPTH);
      credit_avail <= 1'b1;
      inflight     <= '0;
    end else begin
      credits      <= credits_next;
      credit_avail <= (credits_next != '0);
      inflight     <= inflight + 6'(admit_data) - 6'(llr_done);
    end
  end

  // ADMITTED RESOURCE ELEMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_dmrs_valid <= 1'b0;
      accepted_data_valid <= 1'b0;
      accepted_first      <= 1'b0;
      accepted_last       <= 1'b0;
    end else begin
      accepted_dmrs_valid <= admit_dmrs;
      accepted_data_valid <= admit_data;
      accepted_first      <= admit_dmrs & (subcarrier == 9'd0);
      accepted_last       <= dmrs_done;
    end
  end

  always_ff @(posedge clk) begin
    accepted_re         <= re_data;
    accepted_subcarrier <= subcarrier;
    accepted_bank       <= bank;
    accepted_modulation <= data_modulation;
  end

  // CHECKS
  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    credits <= CREDIT_W'(BE_FIFO_DEPTH));
  data_present : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    data_start |-> job_data_res != '0);
  inflight_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    inflight != 6'h3F);
  data_count : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    data_active |-> (data_last == (data_left == 13'd1)));
  pending_repetition : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    dmrs_complete |-> rep_valid);

endmodule
