// Unit testbench of the engine back end: one RE per cycle, back-end stalls and combined contents.
module nias_eng_back_tb;

  import nias_pkg::*;

  localparam int FRONT_LATENCY = 18;      // front end, admission to fe_llr
  localparam int MAX_ND        = 6240;
  localparam int MAX_PIECES    = 4;
  localparam int MAX_BLOCKS    = 512;
  localparam int NNF_MIN       = 128;     // stall-free claim: Nnf, nd and the shortest non-empty run,
  localparam int ND_MIN        = 2048;    // and every block of the edge set
  localparam int RUN_MIN       = 32;

  // SETS
  // Each set is a list of code blocks with a class for the summary.
  localparam int SET_ISSUE   = 0;         // the reported 64QAM geometry, twice
  localparam int SET_16QAM   = 1;         // the reported 16QAM geometry
  localparam int SET_QPSK    = 2;         // the reported geometry at QPSK
  localparam int SET_PHASE   = 3;         // six streams in phase, random filler and RV
  localparam int SET_SAME    = 4;         // nd a multiple of Nnf, or one to 15 past it
  localparam int SET_LIKE    = 5;         // P 40, 13 data symbols, Zc 80, 64QAM, one piece
  localparam int SET_RANDOM  = 6;         // every field at random, one to four pieces
  localparam int SET_REVIEW  = 7;         // directed 64QAM geometries of the design review
  localparam int SET_SMALL   = 8;         // buffers of under 128 positions, nd >= 2048
  localparam int SET_SHORT   = 9;         // a run of 1 to 31 positions, nd >= 2048
  localparam int SET_EDGE    = 10;        // directed small buffers and short runs at 64QAM, P 39 or 40
  localparam int SET_HARD    = 11;        // directed geometries outside the bound, at 64QAM
  localparam int SET_COUNT   = 12;

  // EDGE GEOMETRIES
  // Zc, Ncb, F, RV, P, data symbols: a run of one position beside a run of
  // 197 (twice), a buffer of 29 positions, a run of 19, and the small buffers
  // of the top testbench's case small_buffer (Nnf 37, 73, 50 and 6).
  localparam int EDGE_COUNT = 8;
  localparam int EDGE [EDGE_COUNT][6] = '{
    '{72, 577, 379, 0, 40, 13},
    '{72, 577, 379, 0, 39, 13},
    '{2, 40, 11, 0, 40, 13},
    '{24, 385, 173, 0, 40, 13},
    '{14, 130, 93, 3, 40, 13},
    '{24, 193, 120, 1, 40, 13},
    '{16, 150, 100, 0, 40, 13},
    '{3, 27, 21, 0, 40, 13}
  };

  // HARD GEOMETRIES
  // Zc, Ncb, F, RV, P, data symbols, outside the bound of the specification's
  // Throughput budget: buffers of one to six positions, small buffers and
  // short runs, then the geometries that held the source back in runs of
  // other seeds, most with a run end that leaves a stream's slot two to five
  // data REs to empty in while the bank serves cold rows of other streams, and
  // a buffer of ten positions in three words.
  localparam int HARD_COUNT = 21;
  localparam int HARD [HARD_COUNT][6] = '{
    '{2, 17, 16, 0, 40, 13},
    '{2, 18, 16, 0, 40, 13},
    '{2, 17, 15, 0, 40, 13},
    '{2, 19, 16, 0, 40, 13},
    '{2, 20, 16, 0, 40, 13},
    '{18, 147, 142, 3, 40, 13},
    '{20, 162, 156, 3, 20, 13},
    '{30, 243, 231, 2, 16, 13},
    '{44, 353, 332, 0, 32, 13},
    '{52, 419, 376, 3, 32, 13},
    '{14, 113, 38, 2, 20, 13},
    '{40, 322, 151, 3, 40, 13},
    '{10, 81, 7, 3, 27, 9},
    '{20, 219, 158, 3, 25, 9},
    '{4, 33, 4, 2, 19, 13},
    '{16, 170, 127, 2, 17, 11},
    '{16, 170, 127, 0, 17, 13},
    '{5, 145, 38, 2, 19, 12},
    '{80, 642, 503, 0, 40, 13},
    '{18, 145, 135, 0, 26, 8},
    '{18, 145, 135, 3, 26, 11}
  };

  // REVIEW GEOMETRIES
  // Zc, Ncb, F, RV, P, data symbols; runs ends of one position meeting one
  // bank, and six rows of one bank at once.
  localparam int REVIEW_COUNT = 4;
  localparam int REVIEW [REVIEW_COUNT][6] = '{
    '{6, 145, 15, 3, 23, 8},
    '{8, 161, 31, 3, 23, 8},
    '{80, 1025, 607, 0, 29, 6},
    '{18, 472, 144, 2, 23, 12}
  };

  localparam int ZC_COUNT = 33;
  localparam int ZC_TABLE [ZC_COUNT] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 20,
                                        22, 24, 26, 28, 30, 32, 36, 40, 44, 48, 52, 56, 60, 64, 72, 80};

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  logic run;                              // the sources start 16 cycles after the reset

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic             fe_job_valid;
  logic             fe_job_ready;
  logic [JOB_W-1:0] fe_job;
  logic             fe_llr_valid;
  logic [47:0]      fe_llr;
  logic             be_credit;
  logic             llr_valid;
  logic             llr_ready;
  logic [127:0]     llr_data;
  logic [12:0]      llr_info;

  nias_eng_back dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .fe_job_valid (fe_job_valid),
    .fe_job_ready (fe_job_ready),
    .fe_job       (fe_job),
    .fe_llr_valid (fe_llr_valid),
    .fe_llr       (fe_llr),
    .be_credit    (be_credit),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_info     (llr_info)
  );

  // RUN PLAN
  int seed;
  int like_count;
  int random_count;
  int phase_count;
  int same_count;
  int small_count;
  int short_count;
  int hard_count;
  int block_total;
  int block_set [MAX_BLOCKS];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("like=%d", like_count)) begin
      like_count = 112;
    end
    if (!$value$plusargs("phase=%d", phase_count)) begin
      phase_count = 48;
    end
    if (!$value$plusargs("same=%d", same_count)) begin
      same_count = 48;
    end
    if (!$value$plusargs("random=%d", random_count)) begin
      random_count = 96;
    end
    if (!$value$plusargs("small=%d", small_count)) begin
      small_count = 64;
    end
    if (!$value$plusargs("short=%d", short_count)) begin
      short_count = 48;
    end
    if (!$value$plusargs("hard=%d", hard_count)) begin
      hard_count = HARD_COUNT;
    end
    if (hard_count > HARD_COUNT) begin
      $fatal(1, "only %0d hard geometries", HARD_COUNT);
    end
    if (phase_count + same_count + like_count + random_count + 4 + REVIEW_COUNT + small_count + short_count +
        EDGE_COUNT + hard_count > MAX_BLOCKS) begin
      $fatal(1, "more than %0d code blocks asked for", MAX_BLOCKS);
    end
    void'($urandom(seed));
    block_total = 0;
    block_set[block_total++] = SET_ISSUE;
    block_set[block_total++] = SET_ISSUE;
    block_set[block_total++] = SET_16QAM;
    block_set[block_total++] = SET_QPSK;
    for (int n = 0; n < phase_count; n++) begin
      block_set[block_total++] = SET_PHASE;
    end
    for (int n = 0; n < same_count; n++) begin
      block_set[block_total++] = SET_SAME;
    end
    for (int n = 0; n < like_count; n++) begin
      block_set[block_total++] = SET_LIKE;
    end
    for (int n = 0; n < random_count; n++) begin
      block_set[block_total++] = SET_RANDOM;
    end
    for (int n = 0; n < REVIEW_COUNT; n++) begin
      block_set[block_total++] = SET_REVIEW;
    end
    for (int n = 0; n < EDGE_COUNT; n++) begin
      block_set[block_total++] = SET_EDGE;
    end
    for (int n = 0; n < small_count; n++) begin
      block_set[block_total++] = SET_SMALL;
    end
    for (int n = 0; n < short_count; n++) begin
      block_set[block_total++] = SET_SHORT;
    end
    for (int n = 0; n < hard_count; n++) begin
      block_set[block_total++] = SET_HARD;
    end
  end

  // GEOMETRY OF THE BLOCK IN ADMISSION
  int          geo_qm;
  int          geo_modulation;
  int          geo_prb;
  int          geo_zc;
  int          geo_ncb;
  int          geo_f;
  int          geo_pieces;
  int          geo_nd [MAX_PIECES];
  int          geo_rv [MAX_PIECES];
  int          geo_k0 [MAX_PIECES];
  logic [47:0] geo_llr [MAX_PIECES][MAX_ND];

  // Facts of every block, by sequence number, for the summary.
  int          block_qm [MAX_BLOCKS];
  int          block_ncb [MAX_BLOCKS];
  int          block_f [MAX_BLOCKS];
  int          block_zc [MAX_BLOCKS];
  int          block_prb [MAX_BLOCKS];
  int          block_nd_min [MAX_BLOCKS];
  string       block_pieces [MAX_BLOCKS];   // RV and data REs of each piece
  int          block_stalls [MAX_BLOCKS];
  int          block_end_stalls [MAX_BLOCKS];
  int          block_held [MAX_BLOCKS];
  logic [7:0]  expected [MAX_BLOCKS][4096];

  function automatic int k0_of(int rv, int ncb, int zc);
    int c;
    case (rv)
      1: c = 13;
      2: c = 25;
      3: c = 43;
      default: c = 0;
    endcase
    return ((c * ncb) / (50 * zc)) * zc;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // LLR values lean to full scale, so that opposite signs saturate and the
  // order of adds shows in the result.
  function automatic logic [7:0] random_llr();
    int draw;
    draw = random_range(0, 9);
    if (draw < 3) begin
      return 8'sd127;
    end else if (draw < 6) begin
      return -8'sd127;
    end else begin
      return 8'(random_range(-127, 127));
    end
  endfunction

  function automatic logic [7:0] saturate(logic [7:0] a, logic [7:0] b);
    int total;
    total = int'($signed(a)) + int'($signed(b));
    if (total > 127) begin
      return 8'sd127;
    end else if (total < -127) begin
      return -8'sd127;
    end
    return 8'(total);
  endfunction

  // Circular position of rate-matched bit e of a piece.
  function automatic int position_of(int e, int k0, int ncb, int f);
    int fs;
    int nnf;
    int rank;
    int index;
    fs   = 8 * geo_zc - f;
    nnf  = ncb - f;
    rank = (k0 < fs) ? k0 : ((k0 < fs + f) ? fs : k0 - f);
    index = (rank + e) % nnf;
    return (index < fs) ? index : index + f;
  endfunction

  int review_next = 0;
  int edge_next = 0;
  int hard_next = 0;

  task automatic choose_geometry(int set);
    int symbols;
    int nnf;
    int tries;
    geo_pieces = 1;
    for (int p = 0; p < MAX_PIECES; p++) begin
      geo_rv[p] = 0;
    end
    case (set)
      SET_ISSUE, SET_16QAM, SET_QPSK: begin
        geo_prb        = 40;
        geo_modulation = (set == SET_16QAM) ? 1 : ((set == SET_QPSK) ? 0 : 2);
        geo_zc         = (set == SET_16QAM) ? 52 : 80;
        geo_ncb        = (set == SET_16QAM) ? 857 : 3777;
        geo_f          = (set == SET_16QAM) ? 177 : 65;
        geo_nd[0]      = 13 * 12 * geo_prb;
      end
      SET_PHASE: begin
        // nd mod Nnf a multiple of 16 puts the six stream starts in one phase.
        geo_prb        = 40;
        geo_modulation = 2;
        geo_zc         = 80;
        geo_nd[0]      = 13 * 12 * geo_prb;
        tries = 0;
        do begin
          geo_f   = random_range(0, 8 * geo_zc);
          nnf     = random_range(NNF_MIN, 4000 - geo_f);
          geo_ncb = nnf + geo_f;
          tries++;
        end while (((((geo_nd[0] % nnf) % 16) != 0) || (geo_ncb <= 8 * geo_zc)) && (tries < 100000));
        geo_rv[0] = random_range(0, 3);
      end
      SET_SAME: begin
        // Every stream of a piece starts at one position, or within 15 positions
        // of the previous stream, so their words meet one bank in a burst.
        geo_modulation = random_range(0, 2);
        tries = 0;
        do begin
          geo_prb   = random_range(14, 40);
          symbols   = random_range(1, 13);
          geo_nd[0] = symbols * 12 * geo_prb;
          geo_zc    = ZC_TABLE[random_range(16, ZC_COUNT - 1)];
          geo_f     = random_range(0, 8 * geo_zc);
          nnf       = random_range(NNF_MIN, 50 * geo_zc);
          geo_ncb   = nnf + geo_f;
          tries++;
        end while (((geo_nd[0] < ND_MIN) || (geo_ncb <= 8 * geo_zc) || (geo_ncb > 50 * geo_zc) ||
                    ((geo_nd[0] % nnf) > 15)) && (tries < 100000));
        geo_rv[0] = random_range(0, 3);
      end
      SET_REVIEW: begin
        geo_modulation = 2;
        geo_zc         = REVIEW[review_next][0];
        geo_ncb        = REVIEW[review_next][1];
        geo_f          = REVIEW[review_next][2];
        geo_rv[0]      = REVIEW[review_next][3];
        geo_prb        = REVIEW[review_next][4];
        geo_nd[0]      = REVIEW[review_next][5] * 12 * geo_prb;
        review_next    = review_next + 1;
      end
      SET_EDGE: begin
        geo_modulation = 2;
        geo_zc         = EDGE[edge_next][0];
        geo_ncb        = EDGE[edge_next][1];
        geo_f          = EDGE[edge_next][2];
        geo_rv[0]      = EDGE[edge_next][3];
        geo_prb        = EDGE[edge_next][4];
        geo_nd[0]      = EDGE[edge_next][5] * 12 * geo_prb;
        edge_next      = edge_next + 1;
      end
      SET_HARD: begin
        geo_modulation = 2;
        geo_zc         = HARD[hard_next][0];
        geo_ncb        = HARD[hard_next][1];
        geo_f          = HARD[hard_next][2];
        geo_rv[0]      = HARD[hard_next][3];
        geo_prb        = HARD[hard_next][4];
        geo_nd[0]      = HARD[hard_next][5] * 12 * geo_prb;
        hard_next      = hard_next + 1;
      end
      SET_SMALL, SET_SHORT: begin
        // Mostly 64QAM; one or two pieces whose data REs reach 2,048 each.
        geo_modulation = (random_range(0, 3) == 0) ? random_range(0, 1) : 2;
        geo_pieces     = random_range(1, 2);
        tries = 0;
        do begin
          geo_prb = random_range(14, 40);
          geo_zc  = ZC_TABLE[random_range(0, ZC_COUNT - 1)];
          geo_f   = random_range(0, 8 * geo_zc);
          if (set == SET_SMALL) begin
            nnf = (random_range(0, 3) == 0) ? random_range(1, 15) : random_range(16, 127);
          end else if (random_range(0, 1) == 0) begin
            nnf = (8 * geo_zc - geo_f) + random_range(1, 31);
          end else begin
            geo_f = 8 * geo_zc - random_range(1, 31);
            nnf   = random_range(8 * geo_zc - geo_f + 1, 50 * geo_zc - geo_f);
          end
          geo_ncb = nnf + geo_f;
          tries++;
        end while (((geo_ncb <= 8 * geo_zc) || (geo_ncb > 50 * geo_zc) || (geo_f < 0) || (nnf < 1) ||
                    (13 * 12 * geo_prb < ND_MIN)) && (tries < 100000));
        for (int p = 0; p < geo_pieces; p++) begin
          do begin
            symbols = random_range(1, 13);
          end while (symbols * 12 * geo_prb < ND_MIN);
          geo_nd[p] = symbols * 12 * geo_prb;
          geo_rv[p] = random_range(0, 3);
        end
      end
      SET_LIKE: begin
        geo_prb        = 40;
        geo_modulation = 2;
        geo_zc         = 80;
        geo_ncb        = random_range(8 * geo_zc + 1, 50 * geo_zc);
        geo_f          = random_range(0, 8 * geo_zc);
        geo_nd[0]      = 13 * 12 * geo_prb;
        geo_rv[0]      = random_range(0, 3);
      end
      default: begin
        geo_prb        = random_range(1, 40);
        geo_modulation = random_range(0, 2);
        geo_zc         = ZC_TABLE[random_range(0, ZC_COUNT - 1)];
        geo_ncb        = random_range(8 * geo_zc + 1, 50 * geo_zc);
        geo_f          = random_range(0, 8 * geo_zc);
        geo_pieces     = random_range(1, MAX_PIECES);
        for (int p = 0; p < geo_pieces; p++) begin
          symbols   = random_range(1, 13);
          geo_nd[p] = symbols * 12 * geo_prb;
          geo_rv[p] = random_range(0, 3);
        end
      end
    endcase
    geo_qm = 2 * (geo_modulation + 1);
    for (int p = 0; p < geo_pieces; p++) begin
      geo_k0[p] = k0_of(geo_rv[p], geo_ncb, geo_zc);
    end
  endtask

  // MERGE RULE
  // Streams that start together are merged on a buffer of up to 64 positions,
  // or where the shortest time a stream's slot has to empty at a run end,
  // counted in data REs with the banks swapped past the filler as the
  // specification chooses, is under five.
  function automatic bit merge_rule(int ncb, int f, int zc);
    int fs;
    int run1;
    int r0_first;
    int r0_last;
    int r1_first;
    int r1_last;
    int at_wrap;
    int at_filler;
    int least;
    fs   = 8 * zc - f;
    run1 = ncb - 8 * zc;
    if (ncb - f <= 64) begin
      return 1'b1;
    end
    if ((f == 0) || (fs == 0)) begin
      return 1'b0;
    end
    r0_first  = (fs < 8) ? fs : 8;
    r0_last   = ((fs - 1) % 8) + 1;
    r1_first  = (run1 < 8) ? run1 : 8;
    r1_last   = ((run1 - 1) % 8) + 1;
    if ((((fs + 7) / 8 + (run1 + 7) / 8) % 2) == 0) begin
      least = (r0_last + r1_first < r1_last + r0_first) ? r0_last + r1_first : r1_last + r0_first;
    end else begin
      at_wrap   = (r0_first < r0_last + r1_first) ? r0_first : r0_last + r1_first;
      at_filler = (r1_first < r1_last + r0_first) ? r1_first : r1_last + r0_first;
      least     = (at_filler > at_wrap) ? at_filler : at_wrap;
    end
    return least < 5;
  endfunction

  // REFERENCE COMBINE
  // Each stream packs its LLRs into words as the aligners do. A word is
  // applied at the data RE of its last LLR, and the words of one data RE in
  // stream order. Under the merge rule the lowest of the streams that start at
  // one position packs the saturated sum of their LLRs of each data RE alone.
  task automatic make_block(int seq);
    logic [7:0] model_buffer [4096];
    logic [7:0] lanes [6][8];
    logic [7:0] mask [6];
    int         word [6];
    int         lead [6];
    int         pos;
    int         next;
    int         total;
    logic [7:0] value;
    for (int n = 0; n < 4096; n++) begin
      model_buffer[n] = '0;
    end
    for (int p = 0; p < geo_pieces; p++) begin
      for (int j = 0; j < geo_nd[p]; j++) begin
        for (int i = 0; i < 6; i++) begin
          value = (i < geo_qm) ? random_llr() : 8'd0;
          geo_llr[p][j][8*i+:8] = value;
        end
      end
      for (int i = 0; i < geo_qm; i++) begin
        mask[i] = '0;
        lead[i] = i;
        for (int k = i - 1; k >= 0; k--) begin
          if (merge_rule(geo_ncb, geo_f, geo_zc) &&
              (position_of(k * geo_nd[p], geo_k0[p], geo_ncb, geo_f) ==
               position_of(i * geo_nd[p], geo_k0[p], geo_ncb, geo_f))) begin
            lead[i] = k;
          end
        end
      end
      for (int j = 0; j < geo_nd[p]; j++) begin
        for (int i = 0; i < geo_qm; i++) begin
          if (lead[i] != i) begin
            continue;
          end
          total = 0;
          for (int k = i; k < geo_qm; k++) begin
            if (lead[k] == i) begin
              total += int'($signed(geo_llr[p][j][8*k+:8]));
            end
          end
          value = (total > 127) ? 8'sd127 : ((total < -127) ? -8'sd127 : 8'(total));
          pos = position_of(i * geo_nd[p] + j, geo_k0[p], geo_ncb, geo_f);
          word[i] = pos / 8;
          lanes[i][pos % 8] = value;
          mask[i][pos % 8] = 1'b1;
          next = (j + 1 < geo_nd[p]) ? position_of(i * geo_nd[p] + j + 1, geo_k0[p], geo_ncb, geo_f) : -1;
          if ((next < 0) || ((next / 8) != word[i]) || mask[i][next % 8]) begin
            for (int lane = 0; lane < 8; lane++) begin
              if (mask[i][lane]) begin
                model_buffer[8 * word[i] + lane] = saturate(model_buffer[8 * word[i] + lane], lanes[i][lane]);
              end
            end
            mask[i] = '0;
          end
        end
      end
    end
    for (int n = 0; n < 4096; n++) begin
      expected[seq][n] = model_buffer[n];
    end
  endtask

  // FRONT END MODEL
  // Data REs are admitted against the back end's credits and reach fe_llr
  // FRONT_LATENCY cycles later. Each piece starts with its DMRS symbol of
  // 12 P cycles, during which no data RE is admitted.
  typedef enum logic [1:0] {
    A_NEXT,
    A_DMRS,
    A_DATA,
    A_DONE
  } admit_state_t;

  admit_state_t admit_state;
  int           admit_block;
  int           admit_piece;
  int           admit_index;
  int           dmrs_left;
  int           credits;
  logic         admit;
  logic [47:0]  admit_llr;
  logic         line_valid [FRONT_LATENCY];
  logic [47:0]  line_llr [FRONT_LATENCY];
  longint       admitted_total;
  longint       emerged_total;

  // Job records in stream order, each sent once this many LLRs have left the front end.
  job_t   record_queue [$];
  longint record_after [$];

  task automatic queue_records(int seq);
    job_t   record;
    longint llrs_before;
    llrs_before = admitted_total;
    for (int p = 0; p < geo_pieces; p++) begin
      record              = '0;
      record.kind         = JOB_REP;
      record.first        = (p == 0);
      record.prb          = 6'(geo_prb);
      record.modulation   = 2'(geo_modulation);
      record.data_res     = 13'(geo_nd[p]);
      record.k0           = 12'(geo_k0[p]);
      record.ncb          = 12'(geo_ncb);
      record.filler_start = 12'(8 * geo_zc - geo_f);
      record.filler_count = 10'(geo_f);
      record.seq          = SEQ_W'(seq);
      record_queue.push_back(record);
      record_after.push_back(llrs_before);
      llrs_before += geo_nd[p];
    end
    record      = '0;
    record.kind = JOB_END;
    record.seq  = SEQ_W'(seq);
    record_queue.push_back(record);
    record_after.push_back(llrs_before);
  endtask

  always @(posedge clk) begin
    if (!run) begin
      admit_state    <= A_NEXT;
      admit_block    <= 0;
      admit_piece    <= 0;
      admit_index    <= 0;
      dmrs_left      <= 0;
      admit          <= 1'b0;
      admitted_total <= 0;
    end else begin
      admit <= 1'b0;
      case (admit_state)
        A_NEXT: begin
          if (admit_block == block_total) begin
            admit_state <= A_DONE;
          end else begin
            choose_geometry(block_set[admit_block]);
            make_block(admit_block);
            queue_records(admit_block);
            block_qm[admit_block]     = geo_qm;
            block_ncb[admit_block]    = geo_ncb;
            block_f[admit_block]      = geo_f;
            block_zc[admit_block]     = geo_zc;
            block_prb[admit_block]    = geo_prb;
            block_nd_min[admit_block] = geo_nd[0];
            block_pieces[admit_block] = "";
            for (int p = 0; p < geo_pieces; p++) begin
              block_pieces[admit_block] = {block_pieces[admit_block], $sformatf(" RV %0d nd %0d;", geo_rv[p], geo_nd[p])};
            end
            for (int p = 1; p < geo_pieces; p++) begin
              if (geo_nd[p] < block_nd_min[admit_block]) begin
                block_nd_min[admit_block] = geo_nd[p];
              end
            end
            admit_piece <= 0;
            dmrs_left   <= 12 * geo_prb - 1;
            admit_state <= A_DMRS;
          end
        end

        A_DMRS: begin
          if (dmrs_left == 0) begin
            admit_index <= 0;
            admit_state <= A_DATA;
          end else begin
            dmrs_left <= dmrs_left - 1;
          end
        end

        A_DATA: begin
          if (credits > 0) begin
            admit          <= 1'b1;
            admit_llr      <= geo_llr[admit_piece][admit_index];
            admitted_total <= admitted_total + 1;
            if (admit_index + 1 == geo_nd[admit_piece]) begin
              if (admit_piece + 1 == geo_pieces) begin
                admit_block <= admit_block + 1;
                admit_state <= A_NEXT;
              end else begin
                admit_piece <= admit_piece + 1;
                dmrs_left   <= 12 * geo_prb - 1;
                admit_state <= A_DMRS;
              end
            end else begin
              admit_index <= admit_index + 1;
            end
          end else begin
            block_held[admit_block] <= block_held[admit_block] + 1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Credits as the front end counts them, one spent per admitted RE.
  always @(posedge clk) begin
    if (!run) begin
      credits <= BE_FIFO_DEPTH;
    end else begin
      credits <= credits - ((admit_state == A_DATA && credits > 0) ? 1 : 0) + (be_credit ? 1 : 0);
    end
  end

  always @(posedge clk) begin
    if (!run) begin
      for (int n = 0; n < FRONT_LATENCY; n++) begin
        line_valid[n] <= 1'b0;
      end
      emerged_total <= 0;
    end else begin
      line_valid[0] <= admit;
      line_llr[0]   <= admit_llr;
      for (int n = 1; n < FRONT_LATENCY; n++) begin
        line_valid[n] <= line_valid[n-1];
        line_llr[n]   <= line_llr[n-1];
      end
      if (line_valid[FRONT_LATENCY-1]) begin
        emerged_total <= emerged_total + 1;
      end
    end
  end

  assign fe_llr_valid = line_valid[FRONT_LATENCY-1];
  assign fe_llr       = line_llr[FRONT_LATENCY-1];

  // JOB RECORDS
  always @(posedge clk) begin
    if (!run) begin
      fe_job_valid <= 1'b0;
      fe_job       <= '0;
    end else if (fe_job_valid && fe_job_ready) begin
      fe_job_valid <= 1'b0;
    end else if (!fe_job_valid && (record_queue.size() > 0) && (emerged_total >= record_after[0])) begin
      fe_job_valid <= 1'b1;
      fe_job       <= record_queue.pop_front();
      void'(record_after.pop_front());
    end
  end

  // STALL MONITOR
  // A stall is a cycle in which the back end holds an RE's LLRs and does not advance.
  // Stalls on the last data RE of a piece, where every stream closes its word, are
  // counted apart: no RE of the piece waits behind that one.
  always @(posedge clk) begin
    if (rst_n && dut.stream_valid && !dut.advance) begin
      if (dut.stream_last) begin
        block_end_stalls[int'(dut.job.seq)] <= block_end_stalls[int'(dut.job.seq)] + 1;
      end else begin
        block_stalls[int'(dut.job.seq)] <= block_stalls[int'(dut.job.seq)] + 1;
      end
    end
  end

  // Issues that a bank takes on one of its write cycles, with a forwarded old value.
  int forwarded_issues;

  always @(posedge clk) begin
    if (!rst_n) begin
      forwarded_issues <= 0;
    end else begin
      forwarded_issues <= forwarded_issues +
                          ((dut.u_combiner.g_bank[0].u_bank.issue && dut.u_combiner.g_bank[0].u_bank.write_port) ? 1 : 0) +
                          ((dut.u_combiner.g_bank[1].u_bank.issue && dut.u_combiner.g_bank[1].u_bank.write_port) ? 1 : 0);
    end
  end

  // OUTPUT CHECK
  int drain_block;
  int drain_beat;
  int mismatches;
  int checked_blocks;

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_block    <= 0;
      drain_beat     <= 0;
      mismatches     <= 0;
      checked_blocks <= 0;
    end else if (llr_valid && llr_ready) begin
      for (int n = 0; n < 16; n++) begin
        if (llr_data[8*n+:8] !== expected[drain_block][16 * drain_beat + n]) begin
          if (mismatches < 10) begin
            $display("MISMATCH block %0d position %0d: %0d, expected %0d", drain_block, 16 * drain_beat + n,
                     $signed(llr_data[8*n+:8]), $signed(expected[drain_block][16 * drain_beat + n]));
          end
          mismatches <= mismatches + 1;
        end
      end
      if ((llr_info[0] != (drain_beat == 0)) || (int'(llr_info[12:2]) != drain_block) ||
          (llr_info[1] != (16 * (drain_beat + 1) >= block_ncb[drain_block]))) begin
        $display("MISMATCH block %0d beat %0d: info 0x%03h", drain_block, drain_beat, llr_info);
        mismatches <= mismatches + 1;
      end
      if (llr_info[1]) begin
        drain_block    <= drain_block + 1;
        drain_beat     <= 0;
        checked_blocks <= checked_blocks + 1;
      end else begin
        drain_beat <= drain_beat + 1;
      end
    end
  end

  // SEQUENCE AND SUMMARY
  int set_blocks [SET_COUNT];
  int set_stalled [SET_COUNT];
  int set_stalls [SET_COUNT];
  int set_worst [SET_COUNT];
  int set_held [SET_COUNT];
  int claim_blocks;
  int claim_stalls;
  int claim_end;
  int claim_held;
  int outside_blocks;
  int outside_stalls;
  int spanning_blocks;
  int spanning_missed;
  int spanning_held;
  int nnf;
  int run_first;
  int run_second;
  string set_name [SET_COUNT];
  longint start_cycle;
  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    set_name = '{"issue ", "16qam ", "qpsk  ", "phase ", "same  ", "like  ", "random", "review", "small ", "short ",
                 "edge  ", "hard  "};
    cycle = 0;
    rst_n = 1'b0;
    run = 1'b0;
    llr_ready = 1'b1;
    for (int n = 0; n < MAX_BLOCKS; n++) begin
      block_stalls[n]     = 0;
      block_end_stalls[n] = 0;
      block_held[n]   = 0;
    end
    repeat (250) @(posedge clk);
    rst_n <= 1'b1;
    repeat (16) @(posedge clk);
    run <= 1'b1;
    start_cycle = cycle;
    fork
      begin
        wait ((checked_blocks == block_total) && (block_total > 0));
      end
      begin
        repeat (20000000) @(posedge clk);
        $display("WATCHDOG after %0d of %0d blocks", checked_blocks, block_total);
      end
    join_any
    repeat (10) @(posedge clk);

    for (int s = 0; s < SET_COUNT; s++) begin
      set_blocks[s]  = 0;
      set_stalled[s] = 0;
      set_stalls[s]  = 0;
      set_worst[s]   = 0;
      set_held[s]    = 0;
    end
    claim_blocks   = 0;
    claim_stalls   = 0;
    claim_end      = 0;
    claim_held     = 0;
    outside_blocks = 0;
    outside_stalls = 0;
    spanning_blocks = 0;
    spanning_missed = 0;
    spanning_held   = 0;
    for (int b = 0; b < block_total; b++) begin
      nnf = block_ncb[b] - block_f[b];
      set_blocks[block_set[b]]++;
      set_stalls[block_set[b]] += block_stalls[b];
      set_held[block_set[b]]   += block_held[b];
      if (block_stalls[b] > 0) begin
        set_stalled[block_set[b]]++;
      end
      if ((block_stalls[b] > 0) || (block_end_stalls[b] > 0)) begin
        $display("STALLED block %0d %s: Qm %0d P %0d Zc %0d Ncb %0d F %0d Nnf %0d nd %0d, %0d stall cycles, %0d at a piece end, %0d held;%s",
                 b, set_name[block_set[b]], block_qm[b], block_prb[b], block_zc[b], block_ncb[b], block_f[b], nnf,
                 block_nd_min[b], block_stalls[b], block_end_stalls[b], block_held[b], block_pieces[b]);
      end
      if (block_stalls[b] > set_worst[block_set[b]]) begin
        set_worst[block_set[b]] = block_stalls[b];
      end
      run_first  = 8 * block_zc[b] - block_f[b];
      run_second = block_ncb[b] - 8 * block_zc[b];
      if ((block_set[b] == SET_EDGE) ||
          ((nnf >= NNF_MIN) && (block_nd_min[b] >= ND_MIN) && ((run_first == 0) || (run_first >= RUN_MIN)) &&
           (run_second >= RUN_MIN))) begin
        claim_blocks++;
        claim_stalls += block_stalls[b];
        claim_end    += block_end_stalls[b];
        claim_held   += block_held[b];
      end else begin
        outside_blocks++;
        outside_stalls += block_stalls[b];
      end

      // Every code block whose pieces each span 2,048 REs or more must never hold the source back.
      if (block_nd_min[b] >= ND_MIN) begin
        spanning_blocks++;
        spanning_held += block_held[b];
        if (block_held[b] > 0) begin
          spanning_missed++;
        end
      end
    end
    for (int s = 0; s < SET_COUNT; s++) begin
      $display("SET %s blocks %0d stalled %0d stall_cycles %0d worst %0d held %0d",
               set_name[s], set_blocks[s], set_stalled[s], set_stalls[s], set_worst[s], set_held[s]);
    end
    $display("FIGURE back_stall_cycles %0d", claim_stalls);
    $display("FIGURE back_end_stall_cycles %0d", claim_end);
    $display("FIGURE back_held_cycles %0d", claim_held);
    $display("FIGURE back_stall_cycles_outside %0d", outside_stalls);
    $display("FIGURE back_held_blocks_spanning %0d", spanning_missed);
    $display("FIGURE back_held_cycles_spanning %0d", spanning_held);
    if (spanning_missed == 0) begin
      $display("THROUGHPUT MET: %0d code blocks spanning %0d REs or more, none held the source back",
               spanning_blocks, ND_MIN);
    end else begin
      $display("THROUGHPUT MISS: %0d of %0d code blocks spanning %0d REs or more held the source back for %0d cycles",
               spanning_missed, spanning_blocks, ND_MIN, spanning_held);
    end
    $display("claim: %0d blocks of the edge set or with Nnf >= %0d, nd >= %0d and runs of 0 or >= %0d; outside: %0d blocks",
             claim_blocks, NNF_MIN, ND_MIN, RUN_MIN, outside_blocks);
    $display("checked %0d of %0d blocks, %0d mismatches, %0d cycles, %0d forwarded issues", checked_blocks, block_total,
             mismatches, cycle - start_cycle, forwarded_issues);
    if ((checked_blocks != block_total) || (mismatches != 0) || (claim_stalls != 0) || (claim_held != 0)) begin
      $display("BACK STRESS FAIL");
      $error("back end stress failed");
    end else begin
      $display("BACK STRESS PASS");
    end
    $finish;
  end

endmodule
