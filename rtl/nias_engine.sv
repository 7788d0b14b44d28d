// Engine partition: input slice, front end and back end of one stream.
module nias_engine (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   beat_valid,
  input  logic [nias_desc_pkg::BEAT_INFO_W-1:0]  beat_info,
  input  logic [255:0]                           beat_data,
  input  logic                                   job_valid,
  input  logic [nias_desc_pkg::JOB_INFO_W-1:0]   job_info,
  input  logic                                   block_valid,
  input  logic [nias_desc_pkg::BLOCK_W-1:0]      block_data,
  output logic                                   beat_credit,
  output logic                                   job_credit,
  output logic                                   llr_valid,
  input  logic                                   llr_ready,
  output logic [127:0]                           llr_data,
  output logic [12:0]                            llr_info,
  input  logic                                   scan_en,
  // Scan inputs are connected when the chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [nias_pkg::ENGINE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [nias_pkg::ENGINE_SCAN_CHAINS-1:0] scan_out,
  // Spare ports for a later metal-only change across the boundary; each
  // meets a spare cell beside its pin after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [nias_pkg::ENGINE_SPARE_PORTS-1:0] spare_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [nias_pkg::ENGINE_SPARE_PORTS-1:0] spare_out
);

  import nias_pkg::*;
  import nias_desc_pkg::*;

  logic              job_record_valid;
  logic              job_record_ready;
  logic [JOB_W-1:0]  job_record;
  logic              re_valid;
  logic              re_ready;
  logic [31:0]       re_data;
  logic              fe_job_valid;
  logic              fe_job_ready;
  logic [JOB_W-1:0]  fe_job;
  logic              fe_llr_valid;
  logic [47:0]       fe_llr;
  logic              be_credit;

  assign scan_out = '0;
  assign spare_out = '0;

  nias_slice u_slice (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_info    (beat_info_t'(beat_info)),
    .beat_data    (beat_data),
    .job_valid    (job_valid),
    .job_info     (job_info_t'(job_info)),
    .block_valid  (block_valid),
    .block_data   (block_t'(block_data)),
    .beat_credit  (beat_credit),
    .job_credit   (job_credit),
    .record_valid (job_record_valid),
    .record_ready (job_record_ready),
    .record_data  (job_record),
    .re_valid     (re_valid),
    .re_ready     (re_ready),
    .re_data      (re_data)
  );

  nias_eng_front u_front (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .job_valid    (job_record_valid),
    .job_ready    (job_record_ready),
    .job_data     (job_record),
    .re_valid     (re_valid),
    .re_ready     (re_ready),
    .re_data      (re_data),
    .fe_job_valid (fe_job_valid),
    .fe_job_ready (fe_job_ready),
    .fe_job       (fe_job),
    .fe_llr_valid (fe_llr_valid),
    .fe_llr       (fe_llr),
    .be_credit    (be_credit)
  );

  nias_eng_back u_back (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fe_job_valid (fe_job_valid),
    .fe_job_ready (fe_job_ready),
    .fe_job       (fe_job),
    .fe_llr_valid (fe_llr_valid),
    .fe_llr       (fe_llr),
    .be_credit    (be_credit),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_info     (llr_info)
  );

endmodule
