// APB slave with the configuration registers and the pclk side of the configuration crossing.
module nias_apb_regs
  import nias_apb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        presetn_sync,
  input  logic        core_rst_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        x_req,
  output logic        x_write,
  output logic [11:0] x_addr,
  output logic [31:0] x_wdata,
  input  logic        x_ack,
  input  logic [31:0] x_rdata,
  input  logic        x_err,
  input  logic        x_reload
);

  // APB RESET
  // The pin resets the slave at the first pclk edge that sees it low, and the
  // synchronizer holds the reset for two edges after the pin rises. The pin
  // also gates pready, so that no access completes between the fall and the
  // next edge.
  logic apb_reset_n;
  assign apb_reset_n = presetn & presetn_sync;

  // SYNCHRONIZERS
  logic core_rst_sync_n;
  logic ack_sync;
  logic reload_sync;

  nias_sync2 u_core_reset_sync (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  nias_sync2 u_ack_sync (
    .clk (pclk),
    .d   (x_ack),
    .q   (ack_sync)
  );

  nias_sync2 u_reload_sync (
    .clk (pclk),
    .d   (x_reload),
    .q   (reload_sync)
  );

  // A core reset shorter than a pclk period can pass unseen here. It still shows as
  // reload_sync, because the core holds x_reload high until a full reload has arrived.
  logic core_in_reset;
  assign core_in_reset = ~core_rst_sync_n;

  // ADDRESS DECODE
  logic [6:0] word;
  logic       in_map;
  logic       sel_id;
  logic       sel_config;
  logic       sel_period;
  logic       sel_commit;
  logic       sel_seed;
  logic       sel_pattern;
  logic       sel_core;
  logic       sel_mapped;
  logic       sel_config_reg;

  assign word   = paddr[8:2];
  assign in_map = (paddr[11:9] == 3'b000) && (paddr[1:0] == 2'b00);

  assign sel_id      = in_map && word == WORD_ID;
  assign sel_config  = in_map && word == WORD_CONFIG;
  assign sel_period  = in_map && word == WORD_PATTERN_PERIOD;
  assign sel_commit  = in_map && word == WORD_COMMIT;
  assign sel_seed    = in_map && word[6:3] == WORD_SEED_BASE[6:3];
  assign sel_pattern = in_map && word[6:4] == WORD_PATTERN_BASE[6:4];

  always_comb begin
    sel_core = 1'b0;
    if (in_map) begin
      case (word)
        WORD_CNT_MALFORMED,
        WORD_CNT_MISMATCH,
        WORD_CNT_EMPTY,
        WORD_CNT_ORPHAN,
        WORD_CNT_ABORTED,
        WORD_ERROR_FLAGS,
        WORD_CORE_STATUS: sel_core = 1'b1;
        default:          sel_core = 1'b0;
      endcase
    end
  end

  assign sel_config_reg = sel_config | sel_period | sel_seed | sel_pattern;
  assign sel_mapped     = sel_id | sel_config_reg | sel_commit | sel_core;

  // CONFIGURATION REGISTERS
  logic [15:0]       noise_floor;
  logic [4:0]        llr_shift;
  logic [3:0]        period_m1;
  logic [7:0][30:0]  seed;
  logic [15:0][13:0] pattern;
  logic              bus_start;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      noise_floor <= NOISE_FLOOR_RESET;
      llr_shift   <= LLR_SHIFT_RESET;
      period_m1   <= '0;
      seed        <= '0;
      pattern     <= '0;
    end else if (bus_start && pwrite) begin
      if (sel_config) begin
        noise_floor <= pwdata[15:0];
        llr_shift   <= pwdata[20:16];
      end
      if (sel_period) begin
        period_m1 <= pwdata[3:0];
      end
      if (sel_seed) begin
        seed[word[2:0]] <= pwdata[30:0];
      end
      if (sel_pattern) begin
        pattern[word[3:0]] <= pwdata[13:0];
      end
    end
  end

  // LOCAL READ DATA
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (sel_id) begin
      local_rdata = ID_VALUE;
    end
    if (sel_config) begin
      local_rdata = {11'b0, llr_shift, noise_floor};
    end
    if (sel_period) begin
      local_rdata = {28'b0, period_m1};
    end
    if (sel_seed) begin
      local_rdata = {1'b0, seed[word[2:0]]};
    end
    if (sel_pattern) begin
      local_rdata = {18'b0, pattern[word[3:0]]};
    end
  end

  // RESEND SEQUENCE
  // After an APB reset, and whenever the core asks with x_reload, every configuration
  // register is sent again between a begin and an end marker. Software accesses wait
  // (pready low) while the sequence runs or is due. While the core is seen in reset the
  // sequence is held back, because the core would drop it.
  localparam logic [4:0] SEQ_CONFIG  = 5'd1;
  localparam logic [4:0] SEQ_PERIOD  = 5'd2;
  localparam logic [4:0] SEQ_SEED    = 5'd3;   // 3 to 10
  localparam logic [4:0] SEQ_PATTERN = 5'd11;  // 11 to 26
  localparam logic [4:0] SEQ_COMMIT  = 5'd27;
  localparam logic [4:0] SEQ_END     = 5'd28;

  logic        resend_pending;
  logic        seq_active;
  logic [4:0]  seq_index;
  logic        seq_want;
  logic [4:0]  seq_seed_index;
  logic [4:0]  seq_row_index;
  logic [6:0]  seq_word;
  logic [31:0] seq_data;

  assign seq_want = seq_active | ((resend_pending | reload_sync) & ~core_in_reset);

  assign seq_seed_index = seq_index - SEQ_SEED;
  assign seq_row_index  = seq_index - SEQ_PATTERN;

  always_comb begin
    seq_word = WORD_RELOAD_BEGIN;
    seq_data = '0;
    if (seq_index == SEQ_CONFIG) begin
      seq_word = WORD_CONFIG;
      seq_data = {11'b0, llr_shift, noise_floor};
    end
    if (seq_index == SEQ_PERIOD) begin
      seq_word = WORD_PATTERN_PERIOD;
      seq_data = {28'b0, period_m1};
    end
    if (seq_index >= SEQ_SEED && seq_index < SEQ_PATTERN) begin
      seq_word = WORD_SEED_BASE | {4'b0, seq_seed_index[2:0]};
      seq_data = {1'b0, seed[seq_seed_index[2:0]]};
    end
    if (seq_index >= SEQ_PATTERN && seq_index < SEQ_COMMIT) begin
      seq_word = WORD_PATTERN_BASE | {3'b0, seq_row_index[3:0]};
      seq_data = {18'b0, pattern[seq_row_index[3:0]]};
    end
    if (seq_index == SEQ_COMMIT) begin
      seq_word = WORD_COMMIT;
      seq_data = 32'd1;
    end
    if (seq_index == SEQ_END) begin
      seq_word = WORD_RELOAD_END;
    end
  end

  logic unused_index;
  assign unused_index = ^{seq_seed_index[4:3], seq_row_index[4]};

  // CROSSING TRANSFERS
  // Four-phase rule on this side: a transfer starts only when x_req is low and the
  // synchronized x_ack is low, so an acknowledge still owed to the previous transfer is
  // never taken for the new one. An APB reset can drop x_req while the core still
  // answers it, so x_req rises only after the synchronized x_ack has been low for two
  // cycles, and the launch waits while that answer shows. The held data is loaded one pclk cycle before x_req
  // rises and stays until the transfer is over. It has no reset, so an APB reset that
  // drops x_req cannot change it under a core that is still capturing it.
  typedef enum logic [1:0] {
    X_IDLE,
    X_LAUNCH,
    X_WAIT
  } xfer_state_t;

  xfer_state_t xfer_state;
  logic        ack_sync_last;
  logic        xfer_free;
  logic        xfer_done;
  logic        x_owner_bus;
  logic        start_seq;
  logic        start_bus;
  logic [6:0]  x_word;
  logic        bus_wait;
  logic        bus_issued;
  logic        bus_abort;

  assign xfer_free = (xfer_state == X_IDLE) & ~ack_sync;
  assign xfer_done = (xfer_state == X_WAIT) & ack_sync;
  assign start_seq = xfer_free & seq_want & ~bus_wait;
  assign start_bus = xfer_free & ~seq_want & bus_wait & ~bus_issued & ~bus_abort;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      xfer_state  <= X_IDLE;
      x_req       <= 1'b0;
      x_owner_bus <= 1'b0;
    end else begin
      case (xfer_state)
        X_IDLE: begin
          if (start_seq || start_bus) begin
            xfer_state  <= X_LAUNCH;
            x_owner_bus <= start_bus;
          end
        end
        X_LAUNCH: begin
          if (!ack_sync && !ack_sync_last) begin
            x_req      <= 1'b1;
            xfer_state <= X_WAIT;
          end
        end
        X_WAIT: begin
          if (ack_sync) begin
            x_req      <= 1'b0;
            xfer_state <= X_IDLE;
          end
        end
        default: begin
          x_req      <= 1'b0;
          xfer_state <= X_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    ack_sync_last <= ack_sync;
  end

  always_ff @(posedge pclk) begin
    if (apb_reset_n && start_seq) begin
      x_write <= 1'b1;
      x_word  <= seq_word;
      x_wdata <= seq_data;
    end else if (apb_reset_n && start_bus) begin
      x_write <= pwrite;
      x_word  <= word;
      x_wdata <= pwdata;
    end
  end

  assign x_addr = {3'b000, x_word, 2'b00};

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      resend_pending <= 1'b1;
      seq_active     <= 1'b0;
      seq_index      <= '0;
    end else begin
      if (start_seq && !seq_active) begin
        resend_pending <= 1'b0;
        seq_active     <= 1'b1;
      end
      if (xfer_done && !x_owner_bus) begin
        if (seq_index == SEQ_END) begin
          seq_active <= 1'b0;
          seq_index  <= '0;
        end else begin
          seq_index <= seq_index + 5'd1;
        end
      end
    end
  end

  // APB TRANSFERS
  // A transfer starts in its first access cycle, so every transfer has at least one wait
  // state, and reads and writes of local registers exactly one. A write of
  // a configuration register (or a commit) completes only after the core has acknowledged
  // it, so the mirror holds the value when pready rises. Core registers are read and
  // written over the crossing. While the core is seen in reset, configuration writes
  // complete at once (the reload carries them) and core registers end with pslverr. A
  // transfer that is waiting when a core reset shows ends the same way at once; its
  // crossing transfer, if started, finishes in the background.
  logic ready;
  logic needs_xfer;
  logic bus_done;
  logic core_read_done;

  assign bus_start  = psel & penable & ~ready & ~bus_wait & ~seq_want;
  assign needs_xfer = ~core_in_reset & (sel_core | (pwrite & (sel_config_reg | (sel_commit & pwdata[0]))));
  assign bus_abort  = bus_wait & (core_in_reset | reload_sync);
  assign bus_done   = bus_issued & xfer_done;

  assign core_read_done = bus_done & ~bus_abort & sel_core & ~pwrite;

  assign pready = ready & apb_reset_n;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      bus_wait   <= 1'b0;
      bus_issued <= 1'b0;
      ready      <= 1'b0;
      pslverr    <= 1'b0;
      prdata     <= '0;
    end else begin
      if (ready) begin
        ready   <= 1'b0;
        pslverr <= 1'b0;
      end
      if (bus_start && !needs_xfer) begin
        ready   <= 1'b1;
        pslverr <= ~sel_mapped | sel_core;
        prdata  <= pwrite ? '0 : local_rdata;
      end
      if (bus_start && needs_xfer) begin
        bus_wait <= 1'b1;
      end
      if (start_bus) begin
        bus_issued <= 1'b1;
      end
      if (bus_abort || bus_done) begin
        bus_wait   <= 1'b0;
        bus_issued <= 1'b0;
        ready      <= 1'b1;
        pslverr    <= sel_core & (bus_abort | (bus_done & x_err));
        prdata     <= core_read_done ? x_rdata : '0;
      end
    end
  end

  // CHECKS
  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  // x_req rises only after the synchronized x_ack was low in the two cycles before.
  // pready is checked through the reset as well, since the pin gates it.
  assert property (@(posedge pclk) disable iff (apb_reset_n !== 1'b1 || $realtime < 200ns)
    x_req && !$past(x_req) |-> !$past(ack_sync, 2) && !$past(ack_sync, 1));
  assert property (@(posedge pclk) disable iff (apb_reset_n !== 1'b1 || $realtime < 200ns)
    xfer_state != X_IDLE && $past(xfer_state != X_IDLE) |-> $stable({x_write, x_word, x_wdata}));
  assert property (@(posedge pclk) disable iff (apb_reset_n !== 1'b1 || $realtime < 200ns)
    seq_active |-> !pready);
  assert property (@(posedge pclk) disable iff ($realtime < 200ns)
    pready |-> psel && penable);
  assert property (@(posedge pclk) disable iff ($realtime < 200ns)
    !presetn |-> !pready);

endmodule
