// Descriptor input stage, checks, k0 and first symbol plans ahead of the stream queues.
module nias_desc_intake
  import nias_pkg::*;
  import nias_desc_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [63:0]              desc_data,

  input  logic                     mirror_complete,
  input  logic [7:0][30:0]         cfg_seed,
  input  logic [15:0]              cfg_noise_floor,
  input  logic [4:0]               cfg_llr_shift,
  input  logic                     bank_active,
  input  logic [1:0][3:0]          bank_period_m1,
  input  logic [1:0][15:0][13:0]   bank_rows,

  input  logic [NUM_ENGINES-1:0]   queue_space,
  output logic                     push_valid,
  output logic [2:0]               push_stream,
  output entry_t                   push_entry,

  output logic                     bank_take,
  output logic                     bank_take_index,
  output logic                     malformed_event
);

  // INPUT REGISTER
  logic  held;
  desc_t desc;

  logic  step_check;      // cycle after capture: sample and derive
  logic  step_decide;     // malformed known
  logic  waiting;         // k0 and plans in progress, then push
  logic  finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      held       <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) begin
        held <= 1'b1;
      end else if (finished) begin
        held <= 1'b0;
      end
      desc_ready <= mirror_complete && !(desc_valid && desc_ready) && (!held || finished);
    end
  end

  // The register loads whenever it is free, so desc_valid stays off the enable path.
  always_ff @(posedge clk) begin
    if (desc_ready) begin
      desc <= desc_t'(desc_data);
    end
  end

  // SAMPLE AND DERIVE
  logic              stream_ok;
  logic              bank;
  logic [3:0]        period_m1;
  logic [12:0]       zc_times_8;
  logic [12:0]       zc_times_50;
  logic [7:0]        symbols;
  logic [7:0]        last_index;
  logic [10:0]       seq [NUM_ENGINES];
  block_t            block;
  logic [5:0]        beats_m1;
  logic              malformed;
  logic              check_malformed;
  logic              k0_done;
  logic [2:0][11:0]  k0;
  logic              k0_ready;

  logic [8:0]        prb12;
  logic [8:0]        prb12_plus7;

  assign prb12       = ({3'd0, desc.prb} << 3) + ({3'd0, desc.prb} << 2);
  assign prb12_plus7 = prb12 + 9'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_check  <= 1'b0;
      step_decide <= 1'b0;
    end else begin
      step_check  <= desc_valid && desc_ready;
      step_decide <= step_check;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_ENGINES; s++) begin
        seq[s] <= '0;
      end
    end else begin
      for (int s = 0; s < NUM_ENGINES; s++) begin
        if (step_check && desc.stream == 3'(s)) begin
          seq[s] <= seq[s] + 11'd1;
        end
      end
    end
  end

  assign stream_ok = 32'(desc.stream) < NUM_ENGINES;

  always_ff @(posedge clk) begin
    if (step_check) begin
      bank                 <= bank_active;
      period_m1            <= bank_period_m1[bank_active];
      zc_times_8           <= {6'd0, desc.zc} << 3;
      zc_times_50          <= ({6'd0, desc.zc} << 5) + ({6'd0, desc.zc} << 4) + ({6'd0, desc.zc} << 1);
      symbols              <= 8'({4'd0, desc.k_minus_1} * desc.length) + {4'd0, desc.length};
      beats_m1             <= 6'(prb12_plus7 >> 3) - 6'd1;
      block.prb            <= desc.prb;
      block.res_per_symbol <= prb12;
      block.modulation     <= desc.modulation;
      block.ncb            <= desc.ncb;
      block.filler_start   <= 12'(({5'd0, desc.zc} << 3) - {2'd0, desc.f});
      block.filler_count   <= desc.f;
      block.rv_seq         <= desc.rv_seq;
      block.c_init         <= cfg_seed[desc.stream];
      block.noise_floor    <= cfg_noise_floor;
      block.llr_shift      <= cfg_llr_shift;
      block.seq            <= stream_ok ? seq[desc.stream] : 11'd0;
    end
    if (k0_done) begin
      block.k0 <= k0;
    end
  end

  nias_desc_check #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_check (
    .desc        (desc),
    .period_m1   (period_m1),
    .zc_times_8  (zc_times_8),
    .zc_times_50 (zc_times_50),
    .malformed   (check_malformed)
  );

  always_ff @(posedge clk) begin
    if (step_decide) begin
      malformed  <= check_malformed;
      last_index <= symbols - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_take       <= 1'b0;
      malformed_event <= 1'b0;
    end else begin
      bank_take       <= step_decide && !check_malformed;
      malformed_event <= step_decide && check_malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (step_decide) begin
      bank_take_index <= bank;
    end
  end

  // K0
  nias_desc_k0 u_k0 (
    .clk   (clk),
    .rst_n (rst_n),
    .start (step_check),
    .ncb   (desc.ncb),
    .zc    (desc.zc),
    .done  (k0_done),
    .k0    (k0)
  );

  // PLANS OF SYMBOLS 0 TO 3
  // The four requests start the cycle after the derived fields are registered, so the
  // pattern lookup selects from registers alone. The last index is registered one cycle
  // later still, which is early enough because symbol 0 is never the last one (K L >= 2).
  logic        plan_issue;
  logic [1:0]  plan_count;
  position_t   position;
  position_t   position_next;
  logic        planner_valid;
  logic [1:0]  planner_tag;
  plan_t       planner_plan;
  plan_t [3:0] plans;
  logic [3:0]  plans_ready;

  nias_seg_advance u_advance (
    .position  (position),
    .length    (desc.length),
    .period_m1 (period_m1),
    .next      (position_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_issue <= 1'b0;
      plan_count <= 2'd0;
    end else if (step_check) begin
      plan_issue <= 1'b1;
      plan_count <= 2'd0;
    end else if (plan_issue) begin
      plan_count <= plan_count + 2'd1;
      if (plan_count == 2'd3) begin
        plan_issue <= 1'b0;
      end
    end
  end

  // After the last request the register holds the position of symbol 4.
  always_ff @(posedge clk) begin
    if (step_check) begin
      position <= position_t'({8'd0, 4'd0, desc.row, desc.start_symbol});
    end else if (plan_issue) begin
      position <= position_next;
    end
  end

  nias_seg_planner #(
    .TAG_W (2)
  ) u_planner (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (plan_issue),
    .request_tag      (plan_count),
    .request_bank     (bank),
    .request_position (position),
    .request_length   (desc.length),
    .request_last     (plan_count != 2'd0 && position.index == last_index),
    .bank_rows        (bank_rows),
    .result_valid     (planner_valid),
    .result_tag       (planner_tag),
    .result_plan      (planner_plan)
  );

  always_ff @(posedge clk) begin
    if (planner_valid) begin
      plans[planner_tag] <= planner_plan;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plans_ready <= '0;
      k0_ready    <= 1'b0;
      waiting     <= 1'b0;
    end else begin
      if (step_check) begin
        plans_ready <= '0;
        k0_ready    <= 1'b0;
        waiting     <= 1'b1;
      end else begin
        if (planner_valid) begin
          plans_ready[planner_tag] <= 1'b1;
        end
        if (k0_done) begin
          k0_ready <= 1'b1;
        end
        if (finished) begin
          waiting <= 1'b0;
        end
      end
    end
  end

  // PUSH
  logic complete;

  assign complete    = waiting && k0_ready && (plans_ready == 4'hf) && !step_decide;
  assign finished    = complete && (!stream_ok || queue_space[desc.stream]);
  assign push_valid  = finished && stream_ok;
  assign push_stream = desc.stream;

  always_comb begin
    push_entry                      = '0;
    push_entry.segment.malformed    = malformed;
    push_entry.segment.bank         = bank;
    push_entry.segment.length       = desc.length;
    push_entry.segment.last_index   = last_index;
    push_entry.segment.beats_m1     = beats_m1;
    push_entry.segment.half_last    = desc.prb[0];
    push_entry.block                = block;
    push_entry.plans                = plans;
    push_entry.position             = position;
  end

endmodule
