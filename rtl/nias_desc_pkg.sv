// Spine types for descriptor queue entries, symbol plans and segmenter context.
package nias_desc_pkg;

  // SPINE SIZES
  localparam int JOB_FIFO_DEPTH = 4;   // job records per slice

  // SYMBOL PLAN
  typedef struct packed {
    logic       last;         // last symbol of the descriptor
    logic [3:0] length;       // piece length, valid on the first symbol of a piece
    logic       keep;         // valid symbol of a piece that is not dropped
    logic       piece_first;  // first symbol of a piece
    logic       valid;        // pattern bit clear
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

  // JOB FIELDS FIXED PER DESCRIPTOR
  typedef struct packed {
    logic [5:0]        prb;
    logic [1:0]        modulation;
    logic [11:0]       ncb;
    logic [11:0]       filler_start;
    logic [9:0]        filler_count;
    logic [2:0][11:0]  k0;            // RV 1 to 3
    logic [30:0]       c_init;
    logic [15:0]       noise_floor;
    logic [4:0]        llr_shift;
    logic [10:0]       seq;
  } job_static_t;

  // ACTIVE DESCRIPTOR
  typedef struct packed {
    logic              malformed;
    logic              bank;
    logic [3:0]        length;
    logic [7:0]        rv_seq;
    logic [7:0]        last_index;    // K L - 1
    logic [5:0]        beats_m1;      // beats per symbol minus one
    logic              half_last;     // last beat of a symbol carries four REs
    logic [8:0]        prb12;         // 12 PRBs
    job_static_t       job;
  } active_t;

  // QUEUE ENTRY
  typedef struct packed {
    active_t           active;
    plan_t [3:0]       plans;         // symbols 0 to 3
    position_t         position;      // position of symbol 3
  } entry_t;

  // SEGMENTER CONTEXT
  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_ACTIVE  = 2'd1;
  localparam logic [1:0] STATE_DISCARD = 2'd2;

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
