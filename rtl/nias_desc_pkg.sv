// Spine types: descriptor queue entries, symbol plans, segmenter context and engine beat records.
package nias_desc_pkg;

  // SPINE SIZES
  localparam int JOB_FIFO_DEPTH = 4;   // job records per slice

  // SYMBOL PLAN
  typedef struct packed {
    logic       last;         // last symbol of the descriptor
    logic [3:0] length;       // piece length, valid on the first symbol of a piece
    logic       keep;         // valid symbol of a piece that is not dropped
    logic       piece_first;  // first symbol of a piece
    logic [3:0] row;
    logic [3:0] symbol;
  } plan_t;

  // SYMBOL POSITION
  typedef struct packed {
    logic [7:0] index;        // symbol t within the descriptor
    logic [3:0] offset;       // symbol within the nominal repetition
    logic [3:0] row;
    logic [3:0] symbol;
  } position_t;

  // CODE BLOCK FIELDS, SENT TO THE ENGINE WHEN A DESCRIPTOR STARTS
  typedef struct packed {
    logic [5:0]        prb;
    logic [8:0]        res_per_symbol;  // 12 PRBs
    logic [1:0]        modulation;
    logic [11:0]       ncb;
    logic [11:0]       filler_start;
    logic [9:0]        filler_count;
    logic [2:0][11:0]  k0;            // RV 1 to 3
    logic [7:0]        rv_seq;
    logic [30:0]       c_init;
    logic [15:0]       noise_floor;
    logic [4:0]        llr_shift;
    logic [10:0]       seq;
  } block_t;

  localparam int BLOCK_W = $bits(block_t);

  // JOB EVENTS OF ONE BEAT
  typedef struct packed {
    logic              abort_block;   // close the code block in progress
    logic              rep;           // a kept piece starts
    logic              finish;        // the code block is complete
    logic              first;         // first kept piece of the code block
    logic [1:0]        piece;         // piece number modulo 4
    logic [3:0]        data_symbols;  // piece length minus the DMRS symbol
  } job_info_t;

  localparam int JOB_INFO_W = $bits(job_info_t);

  // BEAT CLASS
  typedef struct packed {
    logic              res;           // carries REs
    logic              half;          // four REs only
  } beat_info_t;

  localparam int BEAT_INFO_W = $bits(beat_info_t);

  // SEGMENTATION FIELDS OF A DESCRIPTOR
  typedef struct packed {
    logic              malformed;
    logic              bank;
    logic [3:0]        length;
    logic [7:0]        last_index;    // K L - 1
    logic [5:0]        beats_m1;      // beats per symbol minus one
    logic              half_last;     // last beat of a symbol carries four REs
  } segment_t;

  // ACTIVE DESCRIPTOR, AS THE RUNNING PLANNER NEEDS IT
  typedef struct packed {
    logic              bank;
    logic [3:0]        length;
    logic [7:0]        last_index;
  } active_t;

  // QUEUE ENTRY
  typedef struct packed {
    segment_t          segment;
    block_t            block;
    plan_t [3:0]       plans;         // symbols 0 to 3
    position_t         position;      // position of symbol 4
  } entry_t;

  // SEGMENTER CONTEXT
  typedef struct packed {
    logic [1:0]        state;
    logic [5:0]        index;         // expected beat index
    plan_t             current;
    plan_t             next;
    logic [1:0]        piece_count;   // pieces so far, modulo 4
    logic              rep_sent;
    logic [5:0]        beats_m1;
    logic              half_last;
  } context_t;

endpackage
