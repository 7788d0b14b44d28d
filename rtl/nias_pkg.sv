// Shared types and sizes of Nias-PRC.
package nias_pkg;

  // SIZES
  localparam int ENGINE_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS    = 10;
  localparam int ENGINE_SPARE_PORTS = 4;
  localparam int BEAT_FIFO_DEPTH    = 3;
  localparam int DESC_QUEUE_DEPTH   = 2;
  localparam int BE_FIFO_DEPTH      = 28;
  localparam int SEQ_W              = 11;

  // DESCRIPTOR
  typedef struct packed {
    logic [9:0]  f;
    logic [6:0]  zc;
    logic [11:0] ncb;
    logic [5:0]  prb;
    logic [1:0]  modulation;
    logic [7:0]  rv_seq;
    logic [3:0]  k_minus_1;
    logic [3:0]  length;
    logic [3:0]  start_symbol;
    logic [3:0]  row;
    logic [2:0]  stream;
  } desc_t;

  localparam logic [1:0] MOD_QPSK  = 2'd0;
  localparam logic [1:0] MOD_16QAM = 2'd1;
  localparam logic [1:0] MOD_64QAM = 2'd2;

  // INGRESS TAG
  typedef struct packed {
    logic [13:0] reserved;
    logic        start;
    logic [5:0]  beat_index;
    logic [3:0]  symbol;
    logic [3:0]  row;
    logic [2:0]  stream;
  } re_tag_t;

  // LLR TAG
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic             last;
    logic             first;
    logic [2:0]       stream;
  } llr_tag_t;

  // ENGINE LLR INFO
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic             last;
    logic             first;
  } llr_info_t;

  // JOB RECORD
  localparam logic [1:0] JOB_REP   = 2'd0;
  localparam logic [1:0] JOB_END   = 2'd1;
  localparam logic [1:0] JOB_ABORT = 2'd2;

  typedef struct packed {
    logic [1:0]       kind;
    logic             first;
    logic [5:0]       prb;
    logic [1:0]       modulation;
    logic [12:0]      data_res;
    logic [11:0]      k0;
    logic [11:0]      ncb;
    logic [11:0]      filler_start;
    logic [9:0]       filler_count;
    logic [30:0]      c_init;
    logic [15:0]      noise_floor;
    logic [4:0]       llr_shift;
    logic [SEQ_W-1:0] seq;
  } job_t;

  localparam int JOB_W = $bits(job_t);

endpackage
