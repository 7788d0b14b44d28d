// Job record assembly; its register is the first stage of the beat bus.
module nias_seg_job
  import nias_pkg::*;
  import nias_desc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_valid,
  input  logic [2:0]    in_stream,
  input  logic          in_beat,
  input  logic          in_res,
  input  logic          in_half,
  input  logic          in_abort,
  input  logic [10:0]   in_abort_seq,
  input  logic          in_rep,
  input  logic          in_end,
  input  logic          in_rep_first,
  input  logic [1:0]    in_piece,
  input  logic [3:0]    in_length,
  /* verilator lint_off UNUSEDSIGNAL */
  input  active_t       in_active,      // segmentation fields are not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]  in_data,

  output logic          bus_valid,
  output logic [2:0]    bus_stream,
  output logic          bus_beat,
  output logic          bus_res,
  output logic          bus_half,
  output logic          bus_abort,
  output logic [10:0]   bus_abort_seq,
  output logic          bus_job_valid,
  output job_t          bus_job,
  output logic [12:0]   bus_rep_total,
  output logic [255:0]  bus_data
);

  // RV, K0 AND RE COUNTS
  logic [1:0]  rv;
  logic [11:0] k0;
  logic [12:0] data_res;
  logic [12:0] rep_total;

  logic [3:0][11:0] k0_table;

  assign rv        = in_active.rv_seq[2 * in_piece +: 2];
  assign k0_table  = {in_active.job.k0, 12'd0};
  assign k0        = k0_table[rv];
  logic [12:0] length_wide;
  logic [12:0] prb12_wide;

  assign length_wide = {9'd0, in_length};
  assign prb12_wide  = {4'd0, in_active.prb12};
  assign data_res    = (length_wide - 13'd1) * prb12_wide;
  assign rep_total   = length_wide * prb12_wide;

  job_t job;

  always_comb begin
    job              = '0;
    job.kind         = in_rep ? JOB_REP : JOB_END;
    job.first        = in_rep && in_rep_first;
    job.prb          = in_active.job.prb;
    job.modulation   = in_active.job.modulation;
    job.data_res     = data_res;
    job.k0           = k0;
    job.ncb          = in_active.job.ncb;
    job.filler_start = in_active.job.filler_start;
    job.filler_count = in_active.job.filler_count;
    job.c_init       = in_active.job.c_init;
    job.noise_floor  = in_active.job.noise_floor;
    job.llr_shift    = in_active.job.llr_shift;
    job.seq          = in_active.job.seq;
  end

  // BUS STAGE 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_stream    <= in_stream;
    bus_beat      <= in_beat;
    bus_res       <= in_res;
    bus_half      <= in_half;
    bus_abort     <= in_abort;
    bus_abort_seq <= in_abort_seq;
    bus_job_valid <= in_rep || in_end;
    bus_job       <= job;
    bus_rep_total <= rep_total;
    bus_data      <= in_data;
  end

endmodule
