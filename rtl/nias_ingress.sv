// RE ingress input stage with per-stream beat and job credits.
module nias_ingress
  import nias_pkg::*;
  import nias_desc_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        open,

  input  logic                        re_valid,
  output logic                        re_ready,
  input  logic [255:0]                re_data,
  input  logic [31:0]                 re_tag,
  output logic [NUM_ENGINES-1:0]      re_stream_ready,

  input  logic [NUM_ENGINES-1:0]      beat_return,
  input  logic [NUM_ENGINES-1:0]      job_return,
  input  logic                        give_valid,
  input  logic [2:0]                  give_stream,
  input  logic                        give_beat,
  input  logic [1:0]                  give_jobs,

  output logic                        issue_valid,
  output logic                        issue_bad,
  output re_tag_t                     issue_tag,
  output logic [255:0]                issue_data
);

  localparam int CREDIT_W = 4;

  // INPUT FIFO OF TWO BEATS
  // Two slots with read and write pointers. A beat is written into its slot behind a clock
  // gate and never moves, so the issue decision drives no data multiplexer.
  logic [1:0]         slot_valid;
  re_tag_t            slot_tag [2];
  logic [255:0]       slot_data [2];
  logic [1:0]         slot_bad;
  logic               write_pointer;
  logic               read_pointer;
  logic               accept;
  logic               issue;
  logic [1:0]         occupancy;
  re_tag_t            head_tag;
  logic               head_valid;
  logic               head_bad;
  logic [2:0]         head_stream;
  logic               head_start;
  logic [2:0]         second_stream;
  logic               second_valid;
  logic               second_bad;

  assign accept       = re_valid && re_ready;
  assign occupancy    = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign head_tag     = slot_tag[read_pointer];
  assign head_valid   = slot_valid[read_pointer];
  assign head_bad     = slot_bad[read_pointer];
  assign head_stream  = head_tag.stream;
  assign head_start   = head_tag.start;
  assign second_stream = slot_tag[!read_pointer].stream;
  assign second_valid = slot_valid[!read_pointer];
  assign second_bad   = slot_bad[!read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      re_ready      <= 1'b0;
    end else begin
      re_ready <= open && ({1'b0, occupancy} + {2'd0, accept} - {2'd0, issue} <= 3'd1);
      for (int k = 0; k < 2; k++) begin
        if (accept && write_pointer == 1'(k)) begin
          slot_valid[k] <= 1'b1;
        end else if (issue && read_pointer == 1'(k)) begin
          slot_valid[k] <= 1'b0;
        end
      end
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (issue) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic gated_clk;

    nias_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer == 1'(k)),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    re_tag_t      tag;
    logic [255:0] data;
    logic         bad;

    always_ff @(posedge gated_clk) begin
      tag  <= re_tag_t'(re_tag);
      data <= re_data;
      bad  <= 32'(re_tag[2:0]) >= NUM_ENGINES;
    end

    assign slot_tag[k]  = tag;
    assign slot_data[k] = data;
    assign slot_bad[k]  = bad;
  end

  // CREDITS
  // A beat reserves one beat credit and two job credits when it is a start beat (abort and
  // REP), else one. The segmenter gives back what a beat did not use.
  logic [CREDIT_W-1:0] beat_credit [NUM_ENGINES];
  logic [CREDIT_W-1:0] job_credit [NUM_ENGINES];
  logic [1:0]          need;
  logic                head_ok;

  assign need    = head_start ? 2'd2 : 2'd1;
  assign head_ok = head_bad
                || (beat_credit[head_stream] != '0 && job_credit[head_stream] >= {2'd0, need});
  assign issue   = head_valid && head_ok;

  for (genvar s = 0; s < NUM_ENGINES; s++) begin : g_credit
    logic                  issue_here;
    logic                  give_here;
    logic signed [5:0]     beat_next;
    logic signed [5:0]     job_next;
    logic [1:0]            waiting;
    logic signed [5:0]     beat_free;
    logic signed [5:0]     job_free;
    logic                  arriving;

    assign issue_here   = issue && !head_bad && head_stream == 3'(s);
    assign give_here    = give_valid && give_stream == 3'(s);

    assign beat_next = $signed({2'd0, beat_credit[s]})
                     - $signed({5'd0, issue_here})
                     + $signed({5'd0, beat_return[s]})
                     + $signed({5'd0, give_here && give_beat});
    assign job_next  = $signed({2'd0, job_credit[s]})
                     - $signed({4'd0, issue_here ? need : 2'd0})
                     + $signed({5'd0, job_return[s]})
                     + $signed({4'd0, give_here ? give_jobs : 2'd0});

    // Beats of this stream still waiting in the input FIFO after this cycle
    assign waiting = {1'b0, head_valid && !issue && !head_bad && head_stream == 3'(s)}
                   + {1'b0, second_valid && !second_bad && second_stream == 3'(s)};
    assign beat_free = beat_next - $signed({4'd0, waiting});
    assign job_free  = job_next - $signed({3'd0, waiting, 1'b0});
    assign arriving  = accept && re_tag[2:0] == 3'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_credit[s]     <= CREDIT_W'(BEAT_FIFO_DEPTH);
        job_credit[s]      <= CREDIT_W'(JOB_FIFO_DEPTH);
        re_stream_ready[s] <= 1'b0;
      end else begin
        beat_credit[s]     <= CREDIT_W'(beat_next);
        job_credit[s]      <= CREDIT_W'(job_next);
        re_stream_ready[s] <= open && (arriving ? (beat_free >= 6'sd2 && job_free >= 6'sd4)
                                                : (beat_free >= 6'sd1 && job_free >= 6'sd2));
      end
    end
  end

  // ISSUE
  // The head of the input FIFO is a register, so the segmenter's first stage loads
  // straight from it.
  assign issue_valid = issue;
  assign issue_bad   = head_bad;
  assign issue_tag   = head_tag;
  assign issue_data  = slot_data[read_pointer];

endmodule
