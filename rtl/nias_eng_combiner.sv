// Combiner: orders aligner words by age within each bank and issues them to the two bank pipelines.
module nias_eng_combiner (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0][5:0]       slot_push,      // [bank][stream]
  input  logic [1:0][5:0]       slot_valid,
  input  logic [1:0][5:0][7:0]  slot_row,
  input  logic [1:0][5:0][63:0] slot_data,
  input  logic [1:0][5:0][7:0]  slot_mask,
  output logic [1:0][5:0]       slot_take,
  output logic [1:0]            mem_ce,
  output logic [1:0]            mem_we,
  output logic [1:0][7:0]       mem_row,
  output logic [1:0][63:0]      mem_wdata,
  input  logic [1:0][63:0]      mem_rdata,
  output logic [1:0]            flag_set,
  output logic [1:0][7:0]       flag_row,
  input  logic [1:0]            flag_written,
  output logic                  busy
);

  logic [1:0][5:0][5:0] older;       // [bank][i][k]: slot i of the bank holds the older word
  logic [1:0][5:0]      pick;
  logic [1:0]           can_issue;
  logic [1:0]           issue;
  logic [1:0][7:0]      issue_row;
  logic [1:0][63:0]     issue_data;
  logic [1:0][7:0]      issue_mask;
  logic [1:0]           bank_busy;
  logic [1:0]           issue_held;
  logic [1:0]           issue_direct;
  logic [1:0]           pick_valid;
  logic [1:0][7:0]      pick_row;
  logic [1:0][63:0]     pick_data;
  logic [1:0][7:0]      pick_mask;
  logic [1:0]           can_forward;
  logic [1:0]           hold_valid;
  logic [1:0][7:0]      hold_row;
  logic [1:0][63:0]     hold_data;
  logic [1:0][7:0]      hold_mask;

  // AGE MATRICES
  // Saturation makes the adds into one word order dependent, so words of one bank
  // issue oldest first. Words emitted in one cycle are ordered by stream index.
  // Words of different banks never share an address, so each bank keeps its own order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 6; i++) begin
          for (int k = 0; k < 6; k++) begin
            if (i != k) begin
              if (slot_push[b][i] && slot_push[b][k]) begin
                older[b][i][k] <= (i < k);
              end else if (slot_push[b][i]) begin
                older[b][i][k] <= 1'b0;
              end else if (slot_push[b][k]) begin
                older[b][i][k] <= 1'b1;
              end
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
        pick[b][i] = slot_valid[b][i];
        for (int k = 0; k < 6; k++) begin
          if ((k != i) && slot_valid[b][k] && older[b][k][i]) begin
            pick[b][i] = 1'b0;
          end
        end
      end
    end
  end

  // ISSUE AND HOLD
  // A bank refuses reads on its write cycles. The oldest word of a blocked bank
  // moves into the bank's hold register so that its aligner slot frees early.
  // A held word whose row is one or two issues ahead in the same bank takes its
  // old value from forwarding, so it needs no read and issues on a write cycle
  // too. This lets six streams that meet one word leave their slots in time.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pick_valid[b] = |pick[b];
      pick_row[b]   = '0;
      pick_data[b]  = '0;
      pick_mask[b]  = '0;
      for (int i = 0; i < 6; i++) begin
        if (pick[b][i]) begin
          pick_row[b]  = pick_row[b] | slot_row[b][i];
          pick_data[b] = pick_data[b] | slot_data[b][i];
          pick_mask[b] = pick_mask[b] | slot_mask[b][i];
        end
      end
      issue_held[b]   = hold_valid[b] && (can_issue[b] || can_forward[b]);
      issue_direct[b] = !hold_valid[b] && can_issue[b] && pick_valid[b];
      issue[b]        = issue_held[b] || issue_direct[b];
      issue_row[b]    = hold_valid[b] ? hold_row[b] : pick_row[b];
      issue_data[b]   = hold_valid[b] ? hold_data[b] : pick_data[b];
      issue_mask[b]   = hold_valid[b] ? hold_mask[b] : pick_mask[b];
      slot_take[b]    = (!hold_valid[b] || issue_held[b]) ? pick[b] : '0;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_hold
    logic        hold_load;
    logic        hold_clk;
    logic [7:0]  row;
    logic [63:0] data;
    logic [7:0]  mask;

    assign hold_load = hold_valid[b] ? issue_held[b] : !can_issue[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[b] <= 1'b0;
      end else if (hold_load) begin
        hold_valid[b] <= pick_valid[b];
      end
    end

    nias_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      row  <= pick_row[b];
      data <= pick_data[b];
      mask <= pick_mask[b];
    end

    assign hold_row[b]  = row;
    assign hold_data[b] = data;
    assign hold_mask[b] = mask;
  end

  // BANK PIPELINES
  for (genvar b = 0; b < 2; b++) begin : g_bank
    nias_eng_b_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .can_issue    (can_issue[b]),
      .probe_row    (hold_row[b]),
      .can_forward  (can_forward[b]),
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

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
      (slot_push[b] & slot_valid[b] & ~slot_take[b]) == '0);

    for (genvar i = 0; i < 6; i++) begin : g_pair
      for (genvar k = i + 1; k < 6; k++) begin : g_other
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
          (slot_valid[b][i] && slot_valid[b][k]) |-> (older[b][i][k] != older[b][k][i]));
      end
    end
  end

endmodule
