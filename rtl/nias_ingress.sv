// RE ingress input stage with per-stream beat and job credits.
module nias_ingress
  import nias_pkg::*;
  import nias_desc_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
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
  logic [1:0]         entry_valid;
  re_tag_t            entry_tag [2];
  logic [255:0]       entry_data [2];
  logic [1:0]         entry_bad;
  logic               accept;
  logic               issue;
  logic [1:0]         occupancy;
  logic [2:0]         head_stream;
  logic               head_start;

  assign accept      = re_valid && re_ready;
  assign occupancy   = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign head_stream = entry_tag[0].stream;
  assign head_start  = entry_tag[0].start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      re_ready    <= 1'b0;
    end else begin
      re_ready <= open && ({1'b0, occupancy} + {2'd0, accept} - {2'd0, issue} <= 3'd1);
      case ({accept, issue})
        2'b10: begin
          if (entry_valid[0]) begin
            entry_valid[1] <= 1'b1;
          end else begin
            entry_valid[0] <= 1'b1;
          end
        end
        2'b01: begin
          entry_valid <= {1'b0, entry_valid[1]};
        end
        2'b11: begin
          entry_valid <= {1'b0, 1'b1};
          if (entry_valid[1]) begin
            entry_valid <= 2'b11;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (!entry_valid[0] || (issue && !entry_valid[1]))) begin
      entry_tag[0]  <= re_tag_t'(re_tag);
      entry_data[0] <= re_data;
      entry_bad[0]  <= 32'(re_tag[2:0]) >= NUM_ENGINES;
    end else if (issue) begin
      entry_tag[0]  <= entry_tag[1];
      entry_data[0] <= entry_data[1];
      entry_bad[0]  <= entry_bad[1];
    end
    if (accept && entry_valid[0] && !(issue && !entry_valid[1])) begin
      entry_tag[1]  <= re_tag_t'(re_tag);
      entry_data[1] <= re_data;
      entry_bad[1]  <= 32'(re_tag[2:0]) >= NUM_ENGINES;
    end
  end

  // CREDITS
  // A beat reserves one beat credit and two job credits when it is a start beat (abort and
  // REP), else one. The segmenter gives back what a beat did not use.
  logic [CREDIT_W-1:0] beat_credit [NUM_ENGINES];
  logic [CREDIT_W-1:0] job_credit [NUM_ENGINES];
  logic [1:0]          need;
  logic                head_ok;

  assign need    = head_start ? 2'd2 : 2'd1;
  assign head_ok = entry_bad[0]
                || (beat_credit[head_stream] != '0 && job_credit[head_stream] >= {2'd0, need});
  assign issue   = entry_valid[0] && head_ok;

  for (genvar s = 0; s < NUM_ENGINES; s++) begin : g_credit
    logic                  issue_here;
    logic                  give_here;
    logic signed [5:0]     beat_next;
    logic signed [5:0]     job_next;
    logic [1:0]            waiting;
    logic signed [5:0]     beat_free;
    logic signed [5:0]     job_free;
    logic                  arriving;

    assign issue_here   = issue && !entry_bad[0] && head_stream == 3'(s);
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
    assign waiting = {1'b0, entry_valid[0] && !issue && !entry_bad[0] && entry_tag[0].stream == 3'(s)}
                   + {1'b0, entry_valid[1] && !entry_bad[1] && entry_tag[1].stream == 3'(s)};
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

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_bad  <= entry_bad[0];
    issue_tag  <= entry_tag[0];
    issue_data <= entry_data[0];
  end

endmodule
