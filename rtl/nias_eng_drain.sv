// Drain: reads a finished soft buffer 16 LLRs per beat, the macros holding a beat that waits.
module nias_eng_drain (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [8:0]             beats,
  input  logic [nias_pkg::SEQ_W-1:0] seq,
  input  logic                   swap,          // banks swapped in the rows past the filler
  input  logic [6:0]             zc,
  output logic                   busy,
  output logic                   done,
  output logic                   mem_ce,
  output logic [7:0]             mem_row,
  input  logic [1:0]             mem_flags,
  input  logic [1:0][63:0]       mem_rdata,
  output logic                   llr_valid,
  input  logic                   llr_ready,
  output logic [127:0]           llr_data,
  output logic [12:0]            llr_info
);

  import nias_pkg::*;

  logic             running;
  logic [8:0]       rows_left;
  logic [8:0]       row;
  logic [7:0]       address;           // copy of row for the memories and flags
  logic [SEQ_W-1:0] block_seq;
  logic             block_swap;
  logic [6:0]       block_zc;
  logic             issue;
  logic             issue_last;
  logic             move;

  // ARRIVAL STAGE
  logic             arrive_valid;
  logic             arrive_first;
  logic             arrive_last;
  logic [1:0]       arrive_flags;
  logic             arrive_swap;
  logic [127:0]     arrive_data;
  logic [12:0]      arrive_info;

  // A beat read from the macros stays on their outputs, which hold while the
  // chip enable is low, until the output register takes it. The next read is
  // issued only then, so llr_ready meets only the last gates before the issue.
  assign move       = arrive_valid && (!llr_valid || llr_ready);
  assign issue      = running && (rows_left != '0) && (!arrive_valid || move);
  assign issue_last = (rows_left == 9'd1);
  assign mem_ce     = issue;
  assign mem_row    = address;
  assign busy       = running || arrive_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      rows_left  <= '0;
      row        <= '0;
      address    <= '0;
      block_seq  <= '0;
      block_swap <= 1'b0;
      block_zc   <= '0;
    end else if (start) begin
      running    <= 1'b1;
      rows_left  <= beats;
      row        <= '0;
      address    <= '0;
      block_seq  <= seq;
      block_swap <= swap;
      block_zc   <= zc;
    end else if (issue) begin
      row       <= row + 9'd1;
      address   <= 8'(row + 9'd1);
      rows_left <= rows_left - 9'd1;
      if (issue_last) begin
        running <= 1'b0;
      end
    end
  end

  // The buffer is done once its last beat has left the macro outputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      arrive_first <= 1'b0;
      arrive_last  <= 1'b0;
      arrive_flags <= '0;
      arrive_swap  <= 1'b0;
      done         <= 1'b0;
    end else begin
      if (issue) begin
        arrive_valid <= 1'b1;
        arrive_first <= (row == 9'd0);
        arrive_last  <= issue_last;
        arrive_flags <= mem_flags;
        arrive_swap  <= block_swap && ({row, 1'b1} >= 10'(block_zc));
      end else if (move) begin
        arrive_valid <= 1'b0;
      end
      done <= move && arrive_last;
    end
  end

  // Words never written in this code block read as zeros. A row that holds
  // a word past the filler has its two words in swapped banks.
  logic [1:0][63:0] arrive_words;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      arrive_words[bank] = arrive_flags[bank] ? mem_rdata[bank] : 64'd0;
    end
  end

  assign arrive_data = arrive_swap ? {arrive_words[0], arrive_words[1]} : {arrive_words[1], arrive_words[0]};
  assign arrive_info = {block_seq, arrive_last, arrive_first};

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_data  <= '0;
      llr_info  <= '0;
    end else if (move) begin
      llr_valid <= 1'b1;
      llr_data  <= arrive_data;
      llr_info  <= arrive_info;
    end else if (llr_ready) begin
      llr_valid <= 1'b0;
    end
  end

  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    (arrive_valid && !move) |=> (arrive_valid && $stable(arrive_data)));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    address == row[7:0]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    (llr_valid && !llr_ready) |=> (llr_valid && $stable(llr_data) && $stable(llr_info)));

endmodule
