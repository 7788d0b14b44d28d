// Nias-PRC top level: spine logic around NUM_ENGINES segmenter-combiner engines.
module nias_prc
  import nias_pkg::*;
  import nias_desc_pkg::*;
#(
  parameter int NUM_ENGINES = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       re_valid,
  output logic                       re_ready,
  input  logic [255:0]               re_data,
  input  logic [31:0]                re_tag,
  output logic [NUM_ENGINES-1:0]     re_stream_ready,

  input  logic                       desc_valid,
  output logic                       desc_ready,
  input  logic [63:0]                desc_data,

  output logic                       llr_valid,
  input  logic                       llr_ready,
  output logic [127:0]               llr_data,
  output logic [15:0]                llr_tag,

  input  logic                       pclk,
  input  logic                       presetn,
  input  logic [11:0]                paddr,
  input  logic                       psel,
  input  logic                       penable,
  input  logic                       pwrite,
  input  logic [31:0]                pwdata,
  output logic [31:0]                prdata,
  output logic                       pready,
  output logic                       pslverr,

  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_ENGINES*ENGINE_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_in,   // top chains stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_ENGINES*ENGINE_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int NUM_COLUMNS = (NUM_ENGINES + 1) / 2;
  localparam int NUM_TAPS    = (NUM_COLUMNS + 1) / 2;
  localparam int BUS_W       = 1 + BEAT_INFO_W + 1 + JOB_INFO_W + 1 + BLOCK_W + 256;

  // RESETS
  logic                   core_reset_n;
  logic                   presetn_sync;
  logic                   spine_rst_n;
  logic [NUM_COLUMNS-1:0] column_rst_n;

  nias_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .reset_n     (core_reset_n)
  );

  nias_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .reset_n     (presetn_sync)
  );

  nias_reset_spine #(
    .NUM_COLUMNS (NUM_COLUMNS)
  ) u_reset_spine (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .reset_n_west   (spine_rst_n),
    .reset_n_column (column_rst_n)
  );

  // CONFIGURATION
  logic                   x_req;
  logic                   x_write;
  logic [11:0]            x_addr;
  logic [31:0]            x_wdata;
  logic                   x_ack;
  logic [31:0]            x_rdata;
  logic                   x_err;
  logic                   x_reload;
  logic [7:0][30:0]       cfg_seed;
  logic [15:0]            cfg_noise_floor;
  logic [4:0]             cfg_llr_shift;
  logic                   mirror_complete;
  logic                   bank_active;
  logic [1:0][3:0]        bank_period_m1;
  logic [1:0][15:0][13:0] bank_rows;
  logic                   bank_take;
  logic                   bank_take_index;
  logic                   bank_release;
  logic                   bank_release_index;
  logic                   ev_malformed;
  logic                   ev_mismatch;
  logic                   ev_empty;
  logic                   ev_orphan;
  logic                   ev_aborted;
  logic                   held_event;

  nias_apb_regs u_apb_regs (
    .pclk         (pclk),
    .presetn      (presetn),
    .presetn_sync (presetn_sync),
    .core_rst_n   (rst_n),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .x_req        (x_req),
    .x_write      (x_write),
    .x_addr       (x_addr),
    .x_wdata      (x_wdata),
    .x_ack        (x_ack),
    .x_rdata      (x_rdata),
    .x_err        (x_err),
    .x_reload     (x_reload)
  );

  nias_cfg_core #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_cfg_core (
    .clk                (clk),
    .rst_n              (spine_rst_n),
    .x_req              (x_req),
    .x_write            (x_write),
    .x_addr             (x_addr),
    .x_wdata            (x_wdata),
    .x_ack              (x_ack),
    .x_rdata            (x_rdata),
    .x_err              (x_err),
    .x_reload           (x_reload),
    .cfg_seed           (cfg_seed),
    .cfg_noise_floor    (cfg_noise_floor),
    .cfg_llr_shift      (cfg_llr_shift),
    .mirror_complete    (mirror_complete),
    .bank_active        (bank_active),
    .bank_period_m1     (bank_period_m1),
    .bank_rows          (bank_rows),
    .bank_take          (bank_take),
    .bank_take_index    (bank_take_index),
    .bank_release       (bank_release),
    .bank_release_index (bank_release_index),
    .ev_malformed       (ev_malformed),
    .ev_mismatch        (ev_mismatch),
    .ev_empty           (ev_empty),
    .ev_orphan          (ev_orphan),
    .ev_aborted         (ev_aborted),
    .held_event         (held_event)
  );

  // DESCRIPTOR INTAKE AND QUEUES
  logic                   push_valid;
  logic [2:0]             push_stream;
  entry_t                 push_entry;
  logic [NUM_ENGINES-1:0] queue_space;
  logic                   take_valid;
  logic [2:0]             take_stream;
  logic [NUM_ENGINES-1:0] head_valid;
  entry_t                 head [NUM_ENGINES];
  active_t                active [NUM_ENGINES];

  nias_desc_intake #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_desc_intake (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .mirror_complete (mirror_complete),
    .cfg_seed        (cfg_seed),
    .cfg_noise_floor (cfg_noise_floor),
    .cfg_llr_shift   (cfg_llr_shift),
    .bank_active     (bank_active),
    .bank_period_m1  (bank_period_m1),
    .bank_rows       (bank_rows),
    .queue_space     (queue_space),
    .push_valid      (push_valid),
    .push_stream     (push_stream),
    .push_entry      (push_entry),
    .bank_take       (bank_take),
    .bank_take_index (bank_take_index),
    .malformed_event (ev_malformed)
  );

  nias_desc_queue #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_desc_queue (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid),
    .push_stream (push_stream),
    .push_entry  (push_entry),
    .space       (queue_space),
    .take_valid  (take_valid),
    .take_stream (take_stream),
    .head_valid  (head_valid),
    .head        (head),
    .active      (active)
  );

  // INGRESS
  logic [NUM_ENGINES-1:0] beat_return;
  logic [NUM_ENGINES-1:0] job_return;
  logic                   give_valid;
  logic [2:0]             give_stream;
  logic                   give_beat;
  logic [1:0]             give_jobs;
  logic                   issue_valid;
  logic                   issue_bad;
  re_tag_t                issue_tag;
  logic [255:0]           issue_data;

  nias_ingress #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .open            (mirror_complete),
    .re_valid        (re_valid),
    .re_ready        (re_ready),
    .re_data         (re_data),
    .re_tag          (re_tag),
    .re_stream_ready (re_stream_ready),
    .beat_return     (beat_return),
    .job_return      (job_return),
    .give_valid      (give_valid),
    .give_stream     (give_stream),
    .give_beat       (give_beat),
    .give_jobs       (give_jobs),
    .issue_valid     (issue_valid),
    .issue_bad       (issue_bad),
    .issue_tag       (issue_tag),
    .issue_data      (issue_data)
  );

  // SEGMENTER
  logic [NUM_ENGINES-1:0] bus_valid [NUM_TAPS];    // one-hot engine
  logic [BUS_W-1:0]       bus_payload [NUM_TAPS];
  logic                   seg_enter;
  beat_info_t             seg_beat_info;
  logic                   seg_job_valid;
  job_info_t              seg_job_info;
  logic                   seg_take;
  block_t                 seg_block;
  logic [255:0]           seg_data;

  nias_seg_core #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_seg_core (
    .clk                (clk),
    .rst_n              (spine_rst_n),
    .issue_valid        (issue_valid),
    .issue_bad          (issue_bad),
    .issue_tag          (issue_tag),
    .issue_data         (issue_data),
    .head_valid         (head_valid),
    .head               (head),
    .active             (active),
    .take_valid         (take_valid),
    .take_stream        (take_stream),
    .bank_period_m1     (bank_period_m1),
    .bank_rows          (bank_rows),
    .give_valid         (give_valid),
    .give_stream        (give_stream),
    .give_beat          (give_beat),
    .give_jobs          (give_jobs),
    .out_engine         (bus_valid[0]),
    .out_enter          (seg_enter),
    .out_beat_info      (seg_beat_info),
    .out_job_valid      (seg_job_valid),
    .out_job            (seg_job_info),
    .out_take           (seg_take),
    .out_block          (seg_block),
    .out_data           (seg_data),
    .bank_release       (bank_release),
    .bank_release_index (bank_release_index),
    .ev_mismatch        (ev_mismatch),
    .ev_orphan          (ev_orphan),
    .ev_empty           (ev_empty),
    .ev_aborted         (ev_aborted)
  );

  // BEAT BUS
  assign bus_payload[0] = {seg_enter, seg_beat_info, seg_job_valid, seg_job_info, seg_take,
                           seg_block, seg_data};

  // A register stage every two partition columns
  for (genvar k = 1; k < NUM_TAPS; k++) begin : g_bus
    nias_ingress_stage #(
      .VALID_W (NUM_ENGINES),
      .WIDTH   (BUS_W)
    ) u_stage (
      .clk         (clk),
      .rst_n       (column_rst_n[2 * k - 1]),
      .in_valid    (bus_valid[k - 1]),
      .in_payload  (bus_payload[k - 1]),
      .out_valid   (bus_valid[k]),
      .out_payload (bus_payload[k])
    );
  end

  // CREDIT RETURN PATH
  logic [2*NUM_ENGINES-1:0] return_local [NUM_TAPS];
  logic [2*NUM_ENGINES-1:0] return_chain [NUM_TAPS+1];

  assign return_chain[NUM_TAPS] = '0;

  for (genvar k = 1; k < NUM_TAPS; k++) begin : g_return
    nias_ingress_return #(
      .WIDTH (2 * NUM_ENGINES)
    ) u_return (
      .clk       (clk),
      .rst_n     (column_rst_n[2 * k - 1]),
      .in_pulse  (return_chain[k + 1] | return_local[k]),
      .out_pulse (return_chain[k])
    );
  end

  assign {job_return, beat_return} = return_chain[1] | return_local[0];

  // ENGINES
  logic [NUM_ENGINES-1:0]         engine_llr_valid;
  logic [NUM_ENGINES-1:0][127:0]  engine_llr_data;
  logic [NUM_ENGINES-1:0][12:0]   engine_llr_info;
  logic [NUM_ENGINES-1:0]         engine_llr_ready;
  logic [NUM_ENGINES-1:0]         engine_beat_credit;
  logic [NUM_ENGINES-1:0]         engine_job_credit;

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_tap
    always_comb begin
      return_local[k] = '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (e / 4 == k) begin
          return_local[k][e]               = engine_beat_credit[e];
          return_local[k][NUM_ENGINES + e] = engine_job_credit[e];
        end
      end
    end
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    localparam int TAP    = e / 4;
    localparam int COLUMN = e / 2;

    logic                   tap_enter;
    beat_info_t             tap_beat_info;
    logic                   tap_job_valid;
    job_info_t              tap_job_info;
    logic                   tap_take;
    block_t                 tap_block;
    logic [255:0]           tap_data;

    assign {tap_enter, tap_beat_info, tap_job_valid, tap_job_info, tap_take,
            tap_block, tap_data} = bus_payload[TAP];

    // Spare outputs stay open until a metal-only change uses them
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ENGINE_SPARE_PORTS-1:0] engine_spare_out;
    /* verilator lint_on UNUSEDSIGNAL */

    nias_engine u_engine (
      .clk         (clk),
      .rst_n       (column_rst_n[COLUMN]),
      .beat_valid  (bus_valid[TAP][e] && tap_enter),
      .beat_info   (tap_beat_info),
      .beat_data   (tap_data),
      .job_valid   (bus_valid[TAP][e] && tap_job_valid),
      .job_info    (tap_job_info),
      .block_valid (bus_valid[TAP][e] && tap_take),
      .block_data  (tap_block),
      .beat_credit (engine_beat_credit[e]),
      .job_credit  (engine_job_credit[e]),
      .llr_valid   (engine_llr_valid[e]),
      .llr_ready   (engine_llr_ready[e]),
      .llr_data    (engine_llr_data[e]),
      .llr_info    (engine_llr_info[e]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[e * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
      .scan_out    (scan_out[e * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
      .spare_in    ('0),
      .spare_out   (engine_spare_out)
    );
  end

  // Chains of the top itself are stitched after synthesis
  assign scan_out[NUM_ENGINES * ENGINE_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

  // LLR OUTPUT CHAIN
  logic [NUM_ENGINES-1:0]        grant;
  logic [NUM_ENGINES-1:0]        renew;
  logic [NUM_ENGINES-1:0]        block_done;
  logic [NUM_COLUMNS-1:0][1:0]   west_blocks;
  logic                          chain_valid [NUM_COLUMNS+1];
  logic [127:0]                  chain_data [NUM_COLUMNS+1];
  llr_tag_t                      chain_tag [NUM_COLUMNS+1];
  logic                          chain_ready [NUM_COLUMNS+1];

  assign chain_valid[0] = 1'b0;
  assign chain_data[0]  = '0;
  assign chain_tag[0]   = '0;

  nias_llr_arbiter #(
    .NUM_ENGINES (NUM_ENGINES),
    .NUM_COLUMNS (NUM_COLUMNS)
  ) u_llr_arbiter (
    .clk         (clk),
    .rst_n       (column_rst_n[NUM_COLUMNS - 1]),
    .request     (engine_llr_valid),
    .done        (block_done),
    .grant       (grant),
    .renew       (renew),
    .west_blocks (west_blocks)
  );

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_merge
    localparam int FIRST = 2 * c;
    localparam int LOCAL = (FIRST + 2 <= NUM_ENGINES) ? 2 : 1;

    nias_llr_merge #(
      .NUM_LOCAL    (LOCAL),
      .FIRST_ENGINE (FIRST)
    ) u_merge (
      .clk         (clk),
      .rst_n       (column_rst_n[c]),
      .scan_en     (scan_en),
      .up_valid    (chain_valid[c]),
      .up_data     (chain_data[c]),
      .up_tag      (chain_tag[c]),
      .up_ready    (chain_ready[c]),
      .local_valid (engine_llr_valid[FIRST +: LOCAL]),
      .local_data  (engine_llr_data[FIRST +: LOCAL]),
      .local_info  (engine_llr_info[FIRST +: LOCAL]),
      .local_ready (engine_llr_ready[FIRST +: LOCAL]),
      .grant       (grant[FIRST +: LOCAL]),
      .renew       (renew[FIRST +: LOCAL]),
      .west_blocks (west_blocks[c]),
      .done        (block_done[FIRST +: LOCAL]),
      .out_valid   (chain_valid[c + 1]),
      .out_data    (chain_data[c + 1]),
      .out_tag     (chain_tag[c + 1]),
      .out_ready   (chain_ready[c + 1])
    );
  end

  assign chain_ready[NUM_COLUMNS] = llr_ready;
  assign llr_valid                = chain_valid[NUM_COLUMNS];
  assign llr_data                 = chain_data[NUM_COLUMNS];
  assign llr_tag                  = chain_tag[NUM_COLUMNS];

  // HELD BEAT EVENT
  // Registered in the reset region of the last merge stage, one stage ahead
  // of the flag in the core.
  always_ff @(posedge clk) begin
    if (!column_rst_n[NUM_COLUMNS - 1]) begin
      held_event <= 1'b0;
    end else begin
      held_event <= llr_valid && !llr_ready;
    end
  end

endmodule
