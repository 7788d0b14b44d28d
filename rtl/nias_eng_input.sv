// Input registers of the engine: job record queue and resource element queue.
module nias_eng_input
  import nias_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             job_valid,
  output logic             job_ready,
  input  logic [JOB_W-1:0] job_data,
  input  logic             re_valid,
  output logic             re_ready,
  input  logic [31:0]      re_data,

  output logic             head_job_valid,
  output job_t             head_job,
  input  logic             head_job_pop,
  output logic             next_job_valid,
  output job_t             next_job,
  output logic             head_re_valid,
  output logic [31:0]      head_re,
  input  logic             head_re_pop
);

  logic [JOB_W-1:0] head_job_bits;
  logic [JOB_W-1:0] next_job_bits;

  // JOB QUEUE
  nias_eng_f_queue2 #(
    .WIDTH (JOB_W)
  ) u_job_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (job_valid),
    .in_ready   (job_ready),
    .in_data    (job_data),
    .out_valid  (head_job_valid),
    .out_data   (head_job_bits),
    .out_pop    (head_job_pop),
    .next_valid (next_job_valid),
    .next_data  (next_job_bits)
  );

  assign head_job = job_t'(head_job_bits);
  assign next_job = job_t'(next_job_bits);

  // RESOURCE ELEMENT QUEUE
  // Only the head of this queue is used.
  /* verilator lint_off PINCONNECTEMPTY */
  nias_eng_f_queue2 #(
    .WIDTH (32)
  ) u_re_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (re_valid),
    .in_ready   (re_ready),
    .in_data    (re_data),
    .out_valid  (head_re_valid),
    .out_data   (head_re),
    .out_pop    (head_re_pop),
    .next_valid (),
    .next_data  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
