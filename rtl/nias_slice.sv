// Engine input slice: beat FIFO, RE serializer, job record assembly and job FIFO.
module nias_slice
  import nias_pkg::*;
  import nias_desc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               beat_valid,
  input  beat_info_t         beat_info,
  input  logic [255:0]       beat_data,
  input  logic               job_valid,
  input  job_info_t          job_info,
  input  logic               block_valid,
  input  block_t             block_data,
  output logic               beat_credit,
  output logic               job_credit,

  output logic               record_valid,
  input  logic               record_ready,
  output logic [JOB_W-1:0]   record_data,
  output logic               re_valid,
  input  logic               re_ready,
  output logic [31:0]        re_data
);

  localparam int DEPTH = BEAT_FIFO_DEPTH;
  localparam int PW    = $clog2(DEPTH);
  localparam int CW    = $clog2(DEPTH + 1);
  localparam int JPW   = $clog2(JOB_FIFO_DEPTH);
  localparam int JCW   = $clog2(JOB_FIFO_DEPTH + 1);

  // LOCAL RESET
  // Registered twice like the front's, so the slice leaves reset with the input queues
  // it feeds.
  logic reset_root;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_root <= rst_n;
    reset_n    <= reset_root;
  end

  // INPUT REGISTERS
  // Beat data goes straight into its FIFO entry and the code block fields into their
  // register, each behind a clock gate opened by the valid input; the rest is registered
  // here and acted on one cycle later.
  logic          in_beat;
  beat_info_t    in_beat_info;
  logic [PW-1:0] in_slot;
  logic          in_job;
  job_info_t     in_job_info;
  logic          in_take;
  logic [PW-1:0] data_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_beat      <= 1'b0;
      in_job       <= 1'b0;
      in_take      <= 1'b0;
      data_pointer <= '0;
    end else begin
      in_beat <= beat_valid;
      in_job  <= job_valid;
      in_take <= block_valid;
      if (beat_valid) begin
        data_pointer <= (data_pointer == PW'(DEPTH - 1)) ? '0 : data_pointer + PW'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    in_beat_info <= beat_info;
    in_job_info  <= job_info;
    in_slot      <= data_pointer;
  end

  // CODE BLOCK FIELDS
  // The register holds the current descriptor. An abort that arrives with a new
  // descriptor closes the old one, so the old sequence number is kept beside it.
  block_t      block;
  logic [10:0] previous_seq;
  logic        block_clk;

  nias_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_valid),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block        <= block_data;
    previous_seq <= block.seq;
  end

  // BEAT FIFO
  logic [DEPTH-1:0]   entry_res;
  logic [DEPTH-1:0]   entry_half;
  logic [DEPTH-1:0]   entry_abort;
  logic [DEPTH-1:0]   entry_rep;
  logic [12:0]        entry_total [DEPTH];
  logic [255:0]       entry_data [DEPTH];
  logic [DEPTH-1:0]   read_slot;        // one-hot read pointer
  logic [CW-1:0]      count;
  logic               pop;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         gated_clk;
    logic [255:0] value;

    nias_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && data_pointer == PW'(e)),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= beat_data;
    end

    assign entry_data[e] = value;
  end

  // REs of a repetition: the DMRS symbol and the data symbols
  logic [12:0] data_res;
  logic [12:0] rep_res;
  logic [12:0] symbol_res;

  assign symbol_res = {4'd0, block.res_per_symbol};
  assign data_res   = (in_job_info.data_symbols[0] ? symbol_res : 13'd0)
                    + (in_job_info.data_symbols[1] ? symbol_res << 1 : 13'd0)
                    + (in_job_info.data_symbols[2] ? symbol_res << 2 : 13'd0)
                    + (in_job_info.data_symbols[3] ? symbol_res << 3 : 13'd0);
  assign rep_res    = symbol_res + data_res;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_slot <= DEPTH'(1);
      count     <= '0;
    end else begin
      read_slot <= read_next;
      count     <= count + CW'(in_beat) - CW'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (in_beat) begin
      entry_res[in_slot]   <= in_beat_info.res;
      entry_half[in_slot]  <= in_beat_info.half;
      entry_abort[in_slot] <= in_job && in_job_info.abort_block;
      entry_rep[in_slot]   <= in_job && in_job_info.rep;
      entry_total[in_slot] <= rep_res;
    end
  end

  // SERIALIZER
  // The lane multiplexer is driven by a registered one-hot select per entry and lane,
  // kept in step with the read pointer and the lane count.
  logic        head_valid;
  logic        head_res;
  logic        head_abort;
  logic        head_rep;
  logic        head_half;
  logic [12:0] head_total;
  logic [2:0]  lane;
  logic [12:0] remaining;
  logic        remaining_nonzero;   // kept beside the count to keep its zero test off the load path
  logic        started;
  logic        load;
  logic        pad;
  logic        send;
  logic        last_lane;
  logic        first_res;
  logic [12:0] remaining_less;
  logic [12:0] total_less;
  logic [DEPTH-1:0] read_next;
  logic [2:0]  lane_next;
  logic [DEPTH-1:0][7:0] select_high;
  logic [DEPTH-1:0][7:0] select_low;
  logic [31:0] lane_value;

  assign head_valid     = count != '0;
  assign head_res       = (entry_res & read_slot) != '0;
  assign head_abort     = (entry_abort & read_slot) != '0;
  assign head_rep       = (entry_rep & read_slot) != '0;
  assign head_half      = (entry_half & read_slot) != '0;

  always_comb begin
    head_total = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_slot[e]) begin
        head_total = head_total | entry_total[e];
      end
    end
  end

  assign load           = !re_valid || re_ready;
  assign pad            = head_valid && head_abort && !started && remaining_nonzero;
  assign send           = head_valid && !pad && head_res;
  assign last_lane      = lane == (head_half ? 3'd3 : 3'd7);
  assign first_res      = head_rep && !started;
  assign remaining_less = remaining - 13'd1;
  assign total_less     = head_total - 13'd1;
  assign pop            = load && head_valid && !pad && (!head_res || last_lane);
  assign read_next      = pop ? {read_slot[DEPTH-2:0], read_slot[DEPTH-1]} : read_slot;
  assign lane_next      = (load && send) ? (last_lane ? 3'd0 : lane + 3'd1) : lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      re_valid          <= 1'b0;
      lane              <= 3'd0;
      remaining         <= 13'd0;
      remaining_nonzero <= 1'b0;
      started           <= 1'b0;
      select_high       <= (DEPTH * 8)'(1);
      select_low        <= (DEPTH * 8)'(1);
    end else begin
      lane <= lane_next;
      for (int e = 0; e < DEPTH; e++) begin
        for (int l = 0; l < 8; l++) begin
          select_high[e][l] <= read_next[e] && lane_next == 3'(l);
          select_low[e][l]  <= read_next[e] && lane_next == 3'(l);
        end
      end
      if (load) begin
        re_valid <= pad || send;
        if (pad) begin
          remaining         <= remaining_less;
          remaining_nonzero <= remaining != 13'd1;
        end else if (send) begin
          remaining         <= first_res ? total_less : remaining_less;
          remaining_nonzero <= first_res ? head_total != 13'd1 : remaining != 13'd1;
          started           <= !last_lane;
        end else if (pop) begin
          started <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    lane_value = '0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int l = 0; l < 8; l++) begin
        if (select_high[e][l]) begin
          lane_value[31:16] = lane_value[31:16] | entry_data[e][32 * l + 16 +: 16];
        end
        if (select_low[e][l]) begin
          lane_value[15:0] = lane_value[15:0] | entry_data[e][32 * l +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      re_data <= pad ? 32'd0 : lane_value;
    end
  end

  // JOB RECORDS
  job_t       abort_job;
  job_t       block_job;
  logic [1:0] rv;
  logic [3:0][11:0] k0_table;

  assign rv       = block.rv_seq[2 * in_job_info.piece +: 2];
  assign k0_table = {block.k0, 12'd0};

  always_comb begin
    abort_job      = '0;
    abort_job.kind = JOB_ABORT;
    abort_job.seq  = in_take ? previous_seq : block.seq;
  end

  always_comb begin
    block_job              = '0;
    block_job.kind         = in_job_info.rep ? JOB_REP : JOB_END;
    block_job.first        = in_job_info.first;
    block_job.prb          = block.prb;
    block_job.modulation   = block.modulation;
    block_job.data_res     = data_res;
    block_job.k0           = k0_table[rv];
    block_job.ncb          = block.ncb;
    block_job.filler_start = block.filler_start;
    block_job.filler_count = block.filler_count;
    block_job.c_init       = block.c_init;
    block_job.noise_floor  = block.noise_floor;
    block_job.llr_shift    = block.llr_shift;
    block_job.seq          = block.seq;
  end

  // JOB FIFO
  // An abort record goes ahead of a record that arrives with it.
  logic           write_abort;
  logic           write_block;
  logic [1:0]     job_writes;
  logic [JOB_FIFO_DEPTH-1:0] write_slot;   // one-hot write pointer
  logic [JPW-1:0] job_read_pointer;
  logic [JCW-1:0] job_count;
  logic           job_pop;
  job_t           job_entry [JOB_FIFO_DEPTH];

  assign write_abort = in_job && in_job_info.abort_block;
  assign write_block = in_job && (in_job_info.rep || in_job_info.finish);
  assign job_writes  = {1'b0, write_abort} + {1'b0, write_block};
  assign job_pop     = record_valid && record_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot        <= JOB_FIFO_DEPTH'(1);
      job_read_pointer  <= '0;
      job_count         <= '0;
    end else begin
      case (job_writes)
        2'd1:    write_slot <= {write_slot[JOB_FIFO_DEPTH-2:0], write_slot[JOB_FIFO_DEPTH-1]};
        2'd2:    write_slot <= {write_slot[JOB_FIFO_DEPTH-3:0], write_slot[JOB_FIFO_DEPTH-1:JOB_FIFO_DEPTH-2]};
        default: write_slot <= write_slot;
      endcase
      if (job_pop) begin
        job_read_pointer <= job_read_pointer + JPW'(1);
      end
      job_count <= job_count + JCW'(job_writes) - JCW'(job_pop);
    end
  end

  for (genvar j = 0; j < JOB_FIFO_DEPTH; j++) begin : g_job
    logic gated_clk;
    logic abort_here;
    logic block_here;
    job_t value;

    localparam int PREVIOUS = (j + JOB_FIFO_DEPTH - 1) % JOB_FIFO_DEPTH;

    assign abort_here = write_abort && write_slot[j];
    assign block_here = write_block && (write_abort ? write_slot[PREVIOUS] : write_slot[j]);

    nias_clock_gate u_gate (
      .clk         (clk),
      .enable      (abort_here || block_here),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= abort_here ? abort_job : block_job;
    end

    assign job_entry[j] = value;
  end

  // The head entry is a register, so it drives the engine front directly.
  assign record_valid = job_count != '0;
  assign record_data  = job_entry[job_read_pointer];

  // CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_credit <= 1'b0;
      job_credit  <= 1'b0;
    end else begin
      beat_credit <= pop;
      job_credit  <= job_pop;
    end
  end

endmodule
