// Drain: reads a finished soft buffer 16 LLRs per beat through a skid buffer.
module nias_eng_drain (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [8:0]             beats,
  input  logic [nias_pkg::SEQ_W-1:0] seq,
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
  logic             issue;
  logic             issue_last;
  logic [1:0]       held;
  logic             room;
  logic             pop;

  // ARRIVAL STAGE
  logic             arrive_valid;
  logic             arrive_first;
  logic             arrive_last;
  logic [1:0]       arrive_flags;
  logic [127:0]     arrive_data;
  logic [12:0]      arrive_info;

  // SKID
  logic             skid_valid;
  logic [127:0]     skid_data;
  logic [12:0]      skid_info;

  // A read is issued while fewer than two words would be held after this
  // cycle's pop. The count of held words comes from registers alone, so
  // that llr_ready meets only the last gates before the issue.
  assign pop        = llr_valid && llr_ready;
  assign held       = 2'(llr_valid) + 2'(skid_valid) + 2'(arrive_valid);
  assign room       = (held < 2'd2) || ((held == 2'd2) && pop);
  assign issue      = running && (rows_left != '0) && room;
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
    end else if (start) begin
      running    <= 1'b1;
      rows_left  <= beats;
      row        <= '0;
      address    <= '0;
      block_seq  <= seq;
    end else if (issue) begin
      row       <= row + 9'd1;
      address   <= 8'(row + 9'd1);
      rows_left <= rows_left - 9'd1;
      if (issue_last) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      arrive_first <= 1'b0;
      arrive_last  <= 1'b0;
      arrive_flags <= '0;
      done         <= 1'b0;
    end else begin
      arrive_valid <= issue;
      if (issue) begin
        arrive_first <= (row == 9'd0);
        arrive_last  <= issue_last;
        arrive_flags <= mem_flags;
      end
      done <= arrive_valid && arrive_last;
    end
  end

  // Words never written in this code block read as zeros.
  assign arrive_data = {arrive_flags[1] ? mem_rdata[1] : 64'd0,
                        arrive_flags[0] ? mem_rdata[0] : 64'd0};
  assign arrive_info = {block_seq, arrive_last, arrive_first};

  // OUTPUT AND SKID REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid  <= 1'b0;
      llr_data   <= '0;
      llr_info   <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_info  <= '0;
    end else if (!llr_valid || llr_ready) begin
      if (skid_valid) begin
        llr_valid <= 1'b1;
        llr_data  <= skid_data;
        llr_info  <= skid_info;
        if (arrive_valid) begin
          skid_data <= arrive_data;
          skid_info <= arrive_info;
        end else begin
          skid_valid <= 1'b0;
        end
      end else if (arrive_valid) begin
        llr_valid <= 1'b1;
        llr_data  <= arrive_data;
        llr_info  <= arrive_info;
      end else begin
        llr_valid <= 1'b0;
      end
    end else if (arrive_valid) begin
      skid_valid <= 1'b1;
      skid_data  <= arrive_data;
      skid_info  <= arrive_info;
    end
  end

  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    (arrive_valid && llr_valid && !llr_ready) |-> !skid_valid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    address == row[7:0]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    (llr_valid && !llr_ready) |=> (llr_valid && $stable(llr_data) && $stable(llr_info)));

endmodule
