// Combiner: orders aligner words by age and issues them to the two bank pipelines.
module nias_eng_combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [5:0]       slot_push,
  input  logic [5:0]       slot_valid,
  input  logic [5:0][8:0]  slot_addr,
  input  logic [5:0][63:0] slot_data,
  input  logic [5:0][7:0]  slot_mask,
  output logic [5:0]       slot_take,
  output logic [1:0]       mem_ce,
  output logic [1:0]       mem_we,
  output logic [1:0][7:0]  mem_row,
  output logic [1:0][63:0] mem_wdata,
  input  logic [1:0][63:0] mem_rdata,
  output logic [1:0]       flag_set,
  output logic [1:0][7:0]  flag_row,
  input  logic [1:0]       flag_written,
  output logic             busy
);

  logic [5:0][5:0] older;           // [i][k]: slot i holds the older word
  logic [5:0]      arriving;
  logic [1:0][5:0] candidate;
  logic [1:0][5:0] pick;
  logic [1:0]      can_issue;
  logic [1:0]      issue;
  logic [1:0][7:0]  issue_row;
  logic [1:0][63:0] issue_data;
  logic [1:0][7:0]  issue_mask;
  logic [1:0]      bank_busy;
  logic [1:0]       pick_valid;
  logic [1:0][7:0]  pick_row;
  logic [1:0][63:0] pick_data;
  logic [1:0][7:0]  pick_mask;
  logic [1:0]       hold_valid;
  logic [1:0][7:0]  hold_row;
  logic [1:0][63:0] hold_data;
  logic [1:0][7:0]  hold_mask;

  assign arriving = slot_push;

  // AGE MATRIX
  // Saturation makes the adds into one word order dependent, so words of one bank
  // issue oldest first. Words emitted in one cycle are ordered by stream index.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        for (int k = 0; k < 6; k++) begin
          if (i != k) begin
            if (arriving[i] && arriving[k]) begin
              older[i][k] <= (i < k);
            end else if (arriving[i]) begin
              older[i][k] <= 1'b0;
            end else if (arriving[k]) begin
              older[i][k] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // OLDEST WORD PER BANK
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 6; i++) begin
        candidate[b][i] = slot_valid[i] && (slot_addr[i][0] == b[0]);
      end
      for (int i = 0; i < 6; i++) begin
        pick[b][i] = candidate[b][i];
        for (int k = 0; k < 6; k++) begin
          if ((k != i) && candidate[b][k] && older[k][i]) begin
            pick[b][i] = 1'b0;
          end
        end
      end
    end
  end

  // ISSUE AND HOLD
  // A bank refuses reads on its write cycles. The oldest word of a blocked bank
  // moves into the bank's hold register so that its aligner slot frees early.
  always_comb begin
    slot_take = '0;
    for (int b = 0; b < 2; b++) begin
      pick_valid[b] = |pick[b];
      pick_row[b]   = '0;
      pick_data[b]  = '0;
      pick_mask[b]  = '0;
      for (int i = 0; i < 6; i++) begin
        if (pick[b][i]) begin
          pick_row[b]  = pick_row[b] | slot_addr[i][8:1];
          pick_data[b] = pick_data[b] | slot_data[i];
          pick_mask[b] = pick_mask[b] | slot_mask[i];
        end
      end
      issue[b]      = can_issue[b] && (hold_valid[b] || pick_valid[b]);
      issue_row[b]  = hold_valid[b] ? hold_row[b] : pick_row[b];
      issue_data[b] = hold_valid[b] ? hold_data[b] : pick_data[b];
      issue_mask[b] = hold_valid[b] ? hold_mask[b] : pick_mask[b];
      if (!hold_valid[b] || can_issue[b]) begin
        slot_take = slot_take | pick[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_row   <= '0;
      hold_data  <= '0;
      hold_mask  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (hold_valid[b] ? can_issue[b] : !can_issue[b]) begin
          hold_valid[b] <= pick_valid[b];
          hold_row[b]   <= pick_row[b];
          hold_data[b]  <= pick_data[b];
          hold_mask[b]  <= pick_mask[b];
        end
      end
    end
  end

  // BANK PIPELINES
  for (genvar b = 0; b < 2; b++) begin : g_bank
    nias_eng_b_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .can_issue    (can_issue[b]),
      .issue        (issue[b]),
      .issue_row    (issue_row[b]),
      .issue_data   (issue_data[b]),
      .issue_mask   (issue_mask[b]),
      .mem_ce       (mem_ce[b]),
      .mem_we       (mem_we[b]),
      .mem_row      (mem_row[b]),
      .mem_wdata    (mem_wdata[b]),
      .mem_rdata    (mem_rdata[b]),
      .flag_set     (flag_set[b]),
      .flag_row     (flag_row[b]),
      .flag_written (flag_written[b]),
      .busy         (bank_busy[b])
    );
  end

  assign busy = (|bank_busy) || (|hold_valid);

  for (genvar b = 0; b < 2; b++) begin : g_check
  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
      $onehot0(pick[b]));
  end

endmodule
