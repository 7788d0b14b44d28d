// Core side of the configuration crossing: mirror, pattern banks and status registers.
module nias_cfg_core
  import nias_apb_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    x_req,
  input  logic                    x_write,
  input  logic [11:0]             x_addr,
  input  logic [31:0]             x_wdata,
  output logic                    x_ack,
  output logic [31:0]             x_rdata,
  output logic                    x_err,
  output logic                    x_reload,
  output logic [7:0][30:0]        cfg_seed,
  output logic [15:0]             cfg_noise_floor,
  output logic [4:0]              cfg_llr_shift,
  output logic                    mirror_complete,
  output logic                    bank_active,
  output logic [1:0][3:0]         bank_period_m1,
  output logic [1:0][15:0][13:0]  bank_rows,
  input  logic                    bank_take,
  input  logic                    bank_take_index,
  input  logic                    bank_release,
  input  logic                    bank_release_index,
  input  logic                    ev_malformed,
  input  logic                    ev_mismatch,
  input  logic                    ev_empty,
  input  logic                    ev_orphan,
  input  logic                    ev_aborted,
  input  logic                    held_event
);

  // REQUEST SYNCHRONIZER
  logic req_sync;

  nias_sync2 u_req_sync (
    .clk (clk),
    .d   (x_req),
    .q   (req_sync)
  );

  // COMMAND CAPTURE
  // The held request data is sampled once, in the cycle after the synchronized request
  // is first seen high. The APB side loaded it a pclk cycle before raising x_req and
  // keeps it until it has seen x_ack.
  logic        accept;
  logic        cmd_valid;
  logic        cmd_write;
  logic [6:0]  cmd_word;
  logic [30:0] cmd_wdata;

  assign accept = req_sync & ~x_ack & ~cmd_valid;

  always_ff @(posedge clk) begin
    if (accept) begin
      cmd_write <= x_write;
      cmd_word  <= x_addr[8:2];
      cmd_wdata <= x_wdata[30:0];
    end
  end

  // The upper address bits are always zero, and no register has a bit 31.
  logic unused_bits;
  assign unused_bits = ^{x_addr[11:9], x_addr[1:0], x_wdata[31]};

  logic exec;
  logic write_exec;

  assign exec       = cmd_valid & req_sync;
  assign write_exec = exec & cmd_write;

  // HANDSHAKE
  // Four-phase rule on this side: x_ack rises only while the synchronized request is high
  // and x_ack is low, falls only once the synchronized request is low, and x_rdata and
  // x_err never change while x_ack is high. A core reset does not cut a handshake short.
  // In reset a new request is answered at once with x_err set (nothing is executed), and
  // an answer already given stays until the request falls. The APB side therefore never
  // sees an acknowledge that belongs to no request, and never waits for one that cannot
  // come. A request that falls between capture and execution (APB reset) is dropped.
  logic [15:0] read_data;
  logic [15:0] answer_data;  // core registers are 16 bits wide at most

  assign x_rdata = {16'b0, answer_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      if (!req_sync) begin
        x_ack <= 1'b0;
      end else if (!x_ack) begin
        x_ack       <= 1'b1;
        x_err       <= 1'b1;
        answer_data <= '0;
      end
    end else begin
      cmd_valid <= accept;
      if (!req_sync) begin
        x_ack <= 1'b0;
      end else if (cmd_valid) begin
        x_ack       <= 1'b1;
        x_err       <= 1'b0;
        answer_data <= read_data;
      end
    end
  end

  // RELOAD CONTROL
  // x_reload is raised by every core reset and falls only when a complete reload (begin
  // marker, every register, commit, end marker) has arrived since that reset. It falls in
  // the cycle x_ack rises for the end marker, so the APB side sees it low once that
  // handshake has returned to zero. The begin marker also closes the mirror during a
  // resend after an APB reset, so a descriptor never sees a half-updated mirror.
  logic reload_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_reload        <= 1'b1;
      mirror_complete <= 1'b0;
      reload_open     <= 1'b0;
    end else if (write_exec && cmd_word == WORD_RELOAD_BEGIN) begin
      mirror_complete <= 1'b0;
      reload_open     <= 1'b1;
    end else if (write_exec && cmd_word == WORD_RELOAD_END && reload_open) begin
      x_reload        <= 1'b0;
      mirror_complete <= 1'b1;
      reload_open     <= 1'b0;
    end
  end

  // CONFIGURATION MIRROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_noise_floor <= NOISE_FLOOR_RESET;
      cfg_llr_shift   <= LLR_SHIFT_RESET;
    end else if (write_exec && cmd_word == WORD_CONFIG) begin
      cfg_noise_floor <= cmd_wdata[15:0];
      cfg_llr_shift   <= cmd_wdata[20:16];
    end
  end

  // Seeds of streams without an engine are not stored.
  for (genvar s = 0; s < 8; s++) begin : g_seed
    if (s < NUM_ENGINES) begin : g_used
      logic [30:0] seed;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          seed <= '0;
        end else if (write_exec && cmd_word == WORD_SEED_BASE + 7'(s)) begin
          seed <= cmd_wdata[30:0];
        end
      end

      assign cfg_seed[s] = seed;
    end else begin : g_unused
      assign cfg_seed[s] = '0;
    end
  end

  // PATTERN BANKS
  logic commit_pending;

  nias_cfg_banks u_banks (
    .clk                (clk),
    .rst_n              (rst_n),
    .period_write       (write_exec && cmd_word == WORD_PATTERN_PERIOD),
    .period_value       (cmd_wdata[3:0]),
    .row_write          (write_exec && cmd_word[6:4] == WORD_PATTERN_BASE[6:4]),
    .row_index          (cmd_word[3:0]),
    .row_value          (cmd_wdata[13:0]),
    .commit_request     (write_exec && cmd_word == WORD_COMMIT && cmd_wdata[0]),
    .bank_take          (bank_take),
    .bank_take_index    (bank_take_index),
    .bank_release       (bank_release),
    .bank_release_index (bank_release_index),
    .bank_active        (bank_active),
    .bank_period_m1     (bank_period_m1),
    .bank_rows          (bank_rows),
    .commit_pending     (commit_pending)
  );

  // STATUS
  logic [EVENTS-1:0]       events;
  logic [EVENTS-1:0][15:0] counts;
  logic [EVENTS-1:0]       flags;
  logic                    held_flag;

  assign events[EVENT_MALFORMED] = ev_malformed;
  assign events[EVENT_MISMATCH]  = ev_mismatch;
  assign events[EVENT_EMPTY]     = ev_empty;
  assign events[EVENT_ORPHAN]    = ev_orphan;
  assign events[EVENT_ABORTED]   = ev_aborted;

  nias_cfg_status u_status (
    .clk             (clk),
    .rst_n           (rst_n),
    .events          (events),
    .flag_clear      (write_exec && cmd_word == WORD_ERROR_FLAGS),
    .flag_clear_mask (cmd_wdata[EVENTS-1:0]),
    .held_event      (held_event),
    .held_clear      (write_exec && cmd_word == WORD_ERROR_FLAGS && cmd_wdata[FLAG_HELD]),
    .counts          (counts),
    .flags           (flags),
    .held_flag       (held_flag)
  );

  // READ DATA
  always_comb begin
    read_data = '0;
    case (cmd_word)
      WORD_CNT_MALFORMED: read_data = counts[EVENT_MALFORMED];
      WORD_CNT_MISMATCH:  read_data = counts[EVENT_MISMATCH];
      WORD_CNT_EMPTY:     read_data = counts[EVENT_EMPTY];
      WORD_CNT_ORPHAN:    read_data = counts[EVENT_ORPHAN];
      WORD_CNT_ABORTED:   read_data = counts[EVENT_ABORTED];
      WORD_ERROR_FLAGS:   read_data[FLAG_HELD:0] = {held_flag, flags};
      WORD_CORE_STATUS:   read_data[2:0] = {bank_active, commit_pending, mirror_complete};
      default:            read_data = '0;
    endcase
  end

  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  // HANDSHAKE CHECKS
  assert property (@(posedge clk) disable iff ($realtime < 200ns) x_ack && !$past(x_ack) |-> $past(req_sync));
  assert property (@(posedge clk) disable iff ($realtime < 200ns) !x_ack && $past(x_ack) |-> !$past(req_sync));
  assert property (@(posedge clk) disable iff ($realtime < 200ns) x_ack && $past(x_ack) |-> answer_data == $past(answer_data) && x_err == $past(x_err));
  assert property (@(posedge clk) disable iff ($realtime < 200ns) !x_reload && $past(x_reload) |-> x_ack && !$past(x_ack));

endmodule
