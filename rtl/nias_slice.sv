// Crossbar slice beside one engine: beat FIFO, RE serializer and job record queue.
module nias_slice
  import nias_pkg::*;
  import nias_desc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic               in_beat,
  input  logic               in_res,
  input  logic               in_half,
  input  logic               in_abort,
  input  logic [10:0]        in_abort_seq,
  input  logic               in_job_valid,
  input  job_t               in_job,
  input  logic [12:0]        in_rep_total,
  input  logic [255:0]       in_data,

  output logic               beat_return,
  output logic               job_return,

  output logic               job_valid,
  input  logic               job_ready,
  output logic [JOB_W-1:0]   job_data,
  output logic               re_valid,
  input  logic               re_ready,
  output logic [31:0]        re_data
);

  localparam int DEPTH = BEAT_FIFO_DEPTH;
  localparam int PW    = $clog2(DEPTH);
  localparam int CW    = $clog2(DEPTH + 1);
  localparam int JPW   = $clog2(JOB_FIFO_DEPTH);
  localparam int JCW   = $clog2(JOB_FIFO_DEPTH + 1);

  // BEAT FIFO
  logic [DEPTH-1:0]   entry_res;
  logic [DEPTH-1:0]   entry_half;
  logic [DEPTH-1:0]   entry_abort;
  logic [DEPTH-1:0]   entry_rep;
  logic [12:0]        entry_total [DEPTH];
  logic [255:0]       entry_data [DEPTH];
  logic [PW-1:0]      write_pointer;
  logic [PW-1:0]      read_pointer;
  logic [CW-1:0]      count;
  logic               write;
  logic               pop;

  assign write = in_valid && in_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == PW'(DEPTH - 1)) ? '0 : write_pointer + PW'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == PW'(DEPTH - 1)) ? '0 : read_pointer + PW'(1);
      end
      count <= count + CW'(write) - CW'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entry_res[write_pointer]   <= in_res;
      entry_half[write_pointer]  <= in_half;
      entry_abort[write_pointer] <= in_abort;
      entry_rep[write_pointer]   <= in_job_valid && in_job.kind == JOB_REP;
      entry_total[write_pointer] <= in_rep_total - 13'd1;
    end
  end

  // Each 256-bit entry has its own clock gate, opened only in the cycle it is written.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gated_clk;

    nias_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == PW'(e)),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    logic [255:0] value;

    always_ff @(posedge gated_clk) begin
      value <= in_data;
    end

    assign entry_data[e] = value;
  end

  // SERIALIZER
  logic        head_valid;
  logic        head_res;
  logic        head_abort;
  logic        head_rep;
  logic        head_half;
  logic [12:0] head_total_less;    // REs of the REP minus one
  logic [2:0]  lane;
  logic [12:0] remaining;
  logic        started;
  logic        load;
  logic        pad;
  logic        send;
  logic        last_lane;
  logic [12:0] remaining_less;
  logic        remaining_nonzero;   // kept beside the count to keep its zero test off the load path

  assign head_valid      = count != '0;
  assign head_res        = entry_res[read_pointer];
  assign head_abort      = entry_abort[read_pointer];
  assign head_rep        = entry_rep[read_pointer];
  assign head_half       = entry_half[read_pointer];
  assign head_total_less = entry_total[read_pointer];

  assign load           = !re_valid || re_ready;
  assign pad            = head_valid && head_abort && !started && remaining_nonzero;
  assign send           = head_valid && !pad && head_res;
  assign last_lane      = lane == (head_half ? 3'd3 : 3'd7);
  assign remaining_less = remaining - 13'd1;
  assign pop            = load && head_valid && !pad && (!head_res || last_lane);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_valid          <= 1'b0;
      lane              <= 3'd0;
      remaining         <= 13'd0;
      remaining_nonzero <= 1'b0;
      started           <= 1'b0;
    end else if (load) begin
      re_valid <= pad || send;
      if (pad) begin
        remaining         <= remaining_less;
        remaining_nonzero <= remaining != 13'd1;
      end else if (send) begin
        remaining         <= (head_rep && !started) ? head_total_less : remaining_less;
        remaining_nonzero <= (head_rep && !started) ? head_total_less != 13'd0 : remaining != 13'd1;
        started           <= !last_lane;
        lane              <= last_lane ? 3'd0 : lane + 3'd1;
      end else if (pop) begin
        started <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      re_data <= pad ? 32'd0 : entry_data[read_pointer][32 * lane +: 32];
    end
  end

  // JOB FIFO
  job_t       job_entry [JOB_FIFO_DEPTH];
  logic [JPW-1:0] job_write_pointer;
  logic [JPW-1:0] job_read_pointer;
  logic [JCW-1:0] job_count;
  logic           job_pop;
  job_t           abort_job;
  logic [1:0]     job_writes;

  always_comb begin
    abort_job      = '0;
    abort_job.kind = JOB_ABORT;
    abort_job.seq  = in_abort_seq;
  end

  assign job_writes = {1'b0, in_valid && in_abort} + {1'b0, in_valid && in_job_valid};
  assign job_pop    = job_count != '0 && (!job_valid || job_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write_pointer <= '0;
      job_read_pointer  <= '0;
      job_count         <= '0;
    end else begin
      job_write_pointer <= job_write_pointer + JPW'(job_writes);
      if (job_pop) begin
        job_read_pointer <= job_read_pointer + JPW'(1);
      end
      job_count <= job_count + JCW'(job_writes) - JCW'(job_pop);
    end
  end

  // An abort record goes ahead of a record carried by the same beat.
  always_ff @(posedge clk) begin
    if (in_valid && in_abort) begin
      job_entry[job_write_pointer] <= abort_job;
    end
    if (in_valid && in_job_valid) begin
      job_entry[job_write_pointer + JPW'(in_abort)] <= in_job;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (!job_valid || job_ready) begin
      job_valid <= job_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      job_data <= job_entry[job_read_pointer];
    end
  end

  // CREDIT RETURNS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_return <= 1'b0;
      job_return  <= 1'b0;
    end else begin
      beat_return <= pop;
      job_return  <= job_pop;
    end
  end

endmodule
