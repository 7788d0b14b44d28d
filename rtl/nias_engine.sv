// Engine partition: front end and back end of one stream.
module nias_engine (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   job_valid,
  output logic                                   job_ready,
  input  logic [nias_pkg::JOB_W-1:0]             job_data,
  input  logic                                   re_valid,
  output logic                                   re_ready,
  input  logic [31:0]                            re_data,
  output logic                                   llr_valid,
  input  logic                                   llr_ready,
  output logic [127:0]                           llr_data,
  output logic [12:0]                            llr_info,
  input  logic                                   scan_en,
  // Scan inputs are connected when the chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [nias_pkg::ENGINE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [nias_pkg::ENGINE_SCAN_CHAINS-1:0] scan_out
);

  import nias_pkg::*;

  logic              fe_job_valid;
  logic              fe_job_ready;
  logic [JOB_W-1:0]  fe_job;
  logic              fe_llr_valid;
  logic [47:0]       fe_llr;
  logic              be_credit;

  assign scan_out = '0;

  nias_eng_front u_front (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_data     (job_data),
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
