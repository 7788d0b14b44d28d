// Engine front: input queues, channel estimation, equalization, demapping and descrambling.
module nias_eng_front (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        job_valid,
  output logic                        job_ready,
  input  logic [nias_pkg::JOB_W-1:0]  job_data,
  input  logic                        re_valid,
  output logic                        re_ready,
  input  logic [31:0]                 re_data,
  output logic                        fe_job_valid,
  input  logic                        fe_job_ready,
  output logic [nias_pkg::JOB_W-1:0]  fe_job,
  output logic                        fe_llr_valid,
  output logic [47:0]                 fe_llr,
  input  logic                        be_credit
);

  import nias_pkg::*;

  // PIPELINE DEPTHS
  // Cycles from the last DMRS element in the accepted register to a usable
  // weight, and from a data element there to its weight multiply. The data
  // path must be at least as deep, so that data never waits for the weight.
  localparam int ESTIMATE_LATENCY = 12;
  localparam int READ_STAGES      = 5;
  localparam int DELAY_STAGES     = ESTIMATE_LATENCY - READ_STAGES;
  localparam int WEIGHT_DEPTH     = DELAY_STAGES + READ_STAGES;

  // LOCAL RESET
  // The port reset is registered once and then once per unit, because it
  // arrives with half a period left and would else drive every synchronous
  // reset of the front. The units see it two cycles late; their handshake
  // outputs are registers that are low in reset, so no transfer is lost.
  logic       reset_root;
  logic [5:0] reset_unit;

  always_ff @(posedge clk) begin
    reset_root <= rst_n;
    reset_unit <= {6{reset_root}};
  end

  // INPUT
  logic        head_job_valid;
  job_t        head_job;
  logic        head_job_pop;
  logic        next_job_valid;
  // Only the repetition fields of the next job are read.
  /* verilator lint_off UNUSEDSIGNAL */
  job_t        next_job;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_re_valid;
  logic [31:0] head_re;
  logic        head_re_pop;

  nias_eng_input u_input (
    .clk            (clk),
    .rst_n          (reset_unit[0]),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_data       (job_data),
    .re_valid       (re_valid),
    .re_ready       (re_ready),
    .re_data        (re_data),
    .head_job_valid (head_job_valid),
    .head_job       (head_job),
    .head_job_pop   (head_job_pop),
    .next_job_valid (next_job_valid),
    .next_job       (next_job),
    .head_re_valid  (head_re_valid),
    .head_re        (head_re),
    .head_re_pop    (head_re_pop)
  );

  // The head of the job queue is a register, so it drives fe_job directly.
  assign fe_job = head_job;

  // NEXT REPETITION
  // Record jobs never follow each other, so when the head is an END or
  // ABORT record the next job is a repetition, or not yet there.
  logic        rep_at_head;
  logic        rep_valid;
  logic [5:0]  rep_prb;
  logic [15:0] rep_noise_floor;
  logic [4:0]  rep_llr_shift;

  assign rep_at_head     = head_job_valid & (head_job.kind == JOB_REP);
  assign rep_valid       = rep_at_head | (head_job_valid & next_job_valid & (next_job.kind == JOB_REP));
  assign rep_prb         = rep_at_head ? head_job.prb : next_job.prb;
  assign rep_noise_floor = rep_at_head ? head_job.noise_floor : next_job.noise_floor;
  assign rep_llr_shift   = rep_at_head ? head_job.llr_shift : next_job.llr_shift;

  // CONTROL
  logic        rep_start;
  logic        accepted_dmrs_valid;
  logic        accepted_data_valid;
  logic [31:0] accepted_re;
  logic [8:0]  accepted_subcarrier;
  logic        accepted_first;
  logic        accepted_last;
  logic        accepted_bank;
  logic [1:0]  accepted_modulation;
  logic        llr_done;

  nias_eng_f_control u_control (
    .clk                 (clk),
    .rst_n               (reset_unit[1]),
    .job_valid           (head_job_valid),
    .job_kind            (head_job.kind),
    .job_modulation      (head_job.modulation),
    .job_data_res        (head_job.data_res),
    .rep_valid           (rep_valid),
    .rep_prb             (rep_prb),
    .job_pop             (head_job_pop),
    .re_valid            (head_re_valid),
    .re_data             (head_re),
    .re_pop              (head_re_pop),
    .record_valid        (fe_job_valid),
    .record_ready        (fe_job_ready),
    .rep_start           (rep_start),
    .be_credit           (be_credit),
    .llr_done            (llr_done),
    .accepted_dmrs_valid (accepted_dmrs_valid),
    .accepted_data_valid (accepted_data_valid),
    .accepted_re         (accepted_re),
    .accepted_subcarrier (accepted_subcarrier),
    .accepted_first      (accepted_first),
    .accepted_last       (accepted_last),
    .accepted_bank       (accepted_bank),
    .accepted_modulation (accepted_modulation)
  );

  // ESTIMATOR
  logic           wr_en;
  logic           wr_bank;
  logic [7:0]     wr_addr;
  logic [63:0]    wr_data;
  logic [1:0][7:0] weight_mult;
  logic [1:0][4:0] weight_shift;
  logic [1:0]     weight_valid;

  nias_eng_estimator u_estimator (
    .clk          (clk),
    .rst_n        (reset_unit[2]),
    .dmrs_valid   (accepted_dmrs_valid),
    .re_in        (accepted_re),
    .subcarrier   (accepted_subcarrier),
    .first        (accepted_first),
    .last         (accepted_last),
    .bank         (accepted_bank),
    .prb          (rep_prb),
    .noise_floor  (rep_noise_floor),
    .llr_shift    (rep_llr_shift),
    .wr_en        (wr_en),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .weight_mult  (weight_mult),
    .weight_shift (weight_shift),
    .weight_valid (weight_valid)
  );

  // ESTIMATE BANKS
  logic              rd_en;
  logic              rd_bank;
  logic [7:0]        rd_addr;
  logic [1:0][63:0]  bank_rdata;
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = wr_en & (wr_bank == 1'(b));
    assign bank_read[b]  = rd_en & (rd_bank == 1'(b));

    nias_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_write[b] | bank_read[b]),
      .we      (bank_write[b]),
      .addr    (bank_write[b] ? wr_addr : rd_addr),
      .wdata   (wr_data),
      .rdata   (bank_rdata[b])
    );
  end

  // EQUALIZER
  logic               eq_valid;
  logic               eq_bank;
  logic [1:0]         eq_modulation;
  logic signed [20:0] eq_a;
  logic signed [20:0] eq_b;
  logic [19:0]        eq_c;

  nias_eng_equalizer #(
    .DELAY_STAGES (DELAY_STAGES)
  ) u_equalizer (
    .clk           (clk),
    .rst_n         (reset_unit[3]),
    .data_valid    (accepted_data_valid),
    .re_in         (accepted_re),
    .subcarrier    (accepted_subcarrier),
    .bank          (accepted_bank),
    .modulation    (accepted_modulation),
    .rd_en         (rd_en),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_data0      (bank_rdata[0]),
    .rd_data1      (bank_rdata[1]),
    .eq_valid      (eq_valid),
    .eq_bank       (eq_bank),
    .eq_modulation (eq_modulation),
    .eq_a          (eq_a),
    .eq_b          (eq_b),
    .eq_c          (eq_c)
  );

  // DEMAPPER
  logic        dm_valid;
  logic [1:0]  dm_modulation;
  logic [47:0] dm_llr;

  nias_eng_demapper u_demapper (
    .clk            (clk),
    .rst_n          (reset_unit[4]),
    .eq_valid       (eq_valid),
    .eq_bank        (eq_bank),
    .eq_modulation  (eq_modulation),
    .eq_a           (eq_a),
    .eq_b           (eq_b),
    .eq_c           (eq_c),
    .weight_mult    (weight_mult),
    .weight_shift   (weight_shift),
    .weight_valid   (weight_valid),
    .llr_valid      (dm_valid),
    .llr_modulation (dm_modulation),
    .llr            (dm_llr)
  );

  // DESCRAMBLER
  assign llr_done = dm_valid;

  nias_eng_descrambler u_descrambler (
    .clk            (clk),
    .rst_n          (reset_unit[5]),
    .rep_start      (rep_start),
    .c_init         (head_job.c_init),
    .llr_valid      (dm_valid),
    .llr_modulation (dm_modulation),
    .llr            (dm_llr),
    .out_valid      (fe_llr_valid),
    .out_llr        (fe_llr)
  );

  // CHECKS
  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  weight_before_data : assert property (@(posedge clk)
    WEIGHT_DEPTH >= ESTIMATE_LATENCY);
  single_port : assert property (@(posedge clk) disable iff (reset_unit[2] !== 1'b1 || $realtime < 200ns)
    !(wr_en && rd_en && wr_bank == rd_bank));

endmodule
