// Combiner: orders aligner words by age within each bank and issues them, two of one row at a time, to the two bank pipelines.
module nias_eng_combiner (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0][5:0]       slot_push,      // [bank][stream]
  input  logic [1:0][5:0]       slot_valid,
  input  logic [1:0][5:0][7:0]  slot_row,
  input  logic [1:0][5:0][63:0] slot_data,
  input  logic [1:0][5:0]       slot_need,      // the slot's stream emits a word of this bank now
  output logic [1:0][5:0]       slot_take,
  output logic [1:0][5:0]       slot_reuse,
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
  logic [1:0][5:0][5:0] same_row;    // [bank][i][k]: slots i and k hold words of one row
  logic [1:0][5:0]      avail;       // waiting words, not yet issued as a second word
  logic [1:0][5:0]      front_match; // the slot's row is the front held row
  logic [1:0][5:0]      hold_match;  // the slot's row is held
  logic [1:0][5:0]      pick_candidate;
  logic [1:0][5:0]      urgent;
  logic [1:0][5:0]      urgent_pick;
  logic [1:0][5:0]      oldest_pick;
  logic [1:0][5:0]      pick;
  logic [1:0][5:0]      second_candidate;
  logic [1:0][5:0]      second;
  logic [1:0][5:0]      second_read;  // second words in the read stage
  logic [1:0][5:0]      second_add;   // second words in the add stage
  logic [1:0][63:0]     add_data2;
  logic [1:0]           read_valid;
  logic [1:0][7:0]      read_row;
  logic [1:0]           add_valid;
  logic [1:0][7:0]      add_row;
  logic [1:0]           write_valid;
  logic [1:0][7:0]      write_row;
  logic [1:0]           forward_hold;
  logic [1:0]           forward_pick;
  logic [1:0]           can_issue;
  logic [1:0]           issue;
  logic [1:0][7:0]      issue_row;
  logic [1:0][63:0]     issue_data;
  logic [1:0]           bank_busy;
  logic [1:0]           issue_held;
  logic [1:0][5:0]      reuse;
  logic [1:0]           issue_direct;
  logic [1:0]           pick_valid;
  logic [1:0][7:0]      pick_row;
  logic [1:0][63:0]     pick_data;
  logic [1:0]           hold_valid;
  logic [1:0][7:0]      hold_row;
  logic [1:0][63:0]     hold_data;
  logic [1:0]           later_valid; // second hold entry, behind the first
  logic [1:0][7:0]      later_row;
  logic [1:0]           room;

  // AGE MATRICES
  // Saturation makes the adds into one word order dependent, so words of one bank
  // issue oldest first. Words emitted in one cycle are ordered by stream index.
  // Words of different banks never share an address, so each bank keeps its own order.
  // Only the pairs with i below k are stored; the other half is their inverse.
  logic [1:0][14:0] pair_older;         // [bank][pair (i, k), i < k]: slot i holds the older word

  function automatic int pair(input int i, input int k);
    return (i * (11 - i)) / 2 + k - i - 1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_older <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 6; i++) begin
          for (int k = i + 1; k < 6; k++) begin
            if (slot_push[b][i] && slot_push[b][k]) begin
              pair_older[b][pair(i, k)] <= 1'b1;
            end else if (slot_push[b][i]) begin
              pair_older[b][pair(i, k)] <= 1'b0;
            end else if (slot_push[b][k]) begin
              pair_older[b][pair(i, k)] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 6; i++) begin
        for (int k = 0; k < 6; k++) begin
          if (i < k) begin
            older[b][i][k] = pair_older[b][pair(i, k)];
          end else if (i > k) begin
            older[b][i][k] = !pair_older[b][pair(k, i)];
          end else begin
            older[b][i][k] = 1'b0;
          end
        end
      end
    end
  end

  // OLDEST WORD PER BANK
  // A stream that emits a word of the bank while its slot is full would stall
  // every stream, so its slot goes first if its word is the oldest of its row;
  // otherwise the oldest word goes whose row is not held, since such words
  // wait to go with the held word of their row. An urgent word joins the hold
  // queue behind the held word of its row, so the queue keeps the order within
  // a row.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 6; i++) begin
        avail[b][i]      = slot_valid[b][i] && !second_read[b][i];
        front_match[b][i] = hold_valid[b] && (slot_row[b][i] == hold_row[b]);
        hold_match[b][i]  = front_match[b][i];
        for (int k = 0; k < 6; k++) begin
          same_row[b][i][k] = (i != k) && (slot_row[b][i] == slot_row[b][k]);
        end
      end
      for (int i = 0; i < 6; i++) begin
        pick_candidate[b][i] = avail[b][i] && !hold_match[b][i];
        urgent[b][i]         = avail[b][i] && slot_need[b][i];
        for (int k = 0; k < 6; k++) begin
          if (avail[b][k] && older[b][k][i] && same_row[b][i][k]) begin
            urgent[b][i] = 1'b0;
          end
        end
      end
      for (int i = 0; i < 6; i++) begin
        oldest_pick[b][i] = pick_candidate[b][i];
        urgent_pick[b][i] = urgent[b][i];
        for (int k = 0; k < 6; k++) begin
          if ((k != i) && pick_candidate[b][k] && older[b][k][i]) begin
            oldest_pick[b][i] = 1'b0;
          end
          if ((k != i) && urgent[b][k] && older[b][k][i]) begin
            urgent_pick[b][i] = 1'b0;
          end
        end
      end
      pick[b] = (|urgent[b]) ? urgent_pick[b] : oldest_pick[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pick_valid[b] = |pick[b];
      pick_row[b]   = '0;
      pick_data[b]  = '0;
      for (int i = 0; i < 6; i++) begin
        if (pick[b][i]) begin
          pick_row[b]  = pick_row[b] | slot_row[b][i];
          pick_data[b] = pick_data[b] | slot_data[b][i];
        end
      end
    end
  end

  // ISSUE AND HOLD
  // A bank refuses reads on its write cycles. The picked word of a blocked bank
  // moves into the bank's hold queue of two entries so that its slot frees
  // early, and held words issue in the order they were picked. A word whose
  // row is in the bank's read or add stage takes its old value from
  // forwarding, so it needs no read and issues on a write cycle too.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      forward_hold[b] = (read_valid[b] && (hold_row[b] == read_row[b])) ||
                        (add_valid[b] && (hold_row[b] == add_row[b])) ||
                        (write_valid[b] && (hold_row[b] == write_row[b]));
      forward_pick[b] = (read_valid[b] && (pick_row[b] == read_row[b])) ||
                        (add_valid[b] && (pick_row[b] == add_row[b]));
      issue_held[b]   = hold_valid[b] && (can_issue[b] || forward_hold[b]);
      issue_direct[b] = !hold_valid[b] && pick_valid[b] && (can_issue[b] || forward_pick[b]);
      issue[b]        = issue_held[b] || issue_direct[b];
      issue_row[b]    = hold_valid[b] ? hold_row[b] : pick_row[b];
      issue_data[b]   = hold_valid[b] ? hold_data[b] : pick_data[b];
      room[b]         = !later_valid[b] || issue_held[b];
      reuse[b]        = room[b] ? pick[b] : '0;
      slot_take[b]    = reuse[b] | second_read[b];
      slot_reuse[b]   = reuse[b];
    end
  end

  // SECOND WORD
  // An issue takes with it the oldest other waiting word of its row, which adds
  // after the first. The second word stays in its slot until its add, two
  // cycles after the issue: the slot leaves the candidates in the cycle after
  // the issue and is free for its aligner from the cycle of the add, whose
  // data it still holds. A held word takes none while an older word of its
  // row waits in the queue or is picked in the same cycle.
  logic [1:0] front_alone;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      front_alone[b] = (later_valid[b] && (later_row[b] == hold_row[b])) || ((pick[b] & front_match[b]) != '0);
      for (int k = 0; k < 6; k++) begin
        second_candidate[b][k] = avail[b][k] && !pick[b][k] && front_match[b][k] && !front_alone[b];
        for (int i = 0; i < 6; i++) begin
          if (!hold_valid[b] && pick[b][i] && same_row[b][i][k] && avail[b][k]) begin
            second_candidate[b][k] = 1'b1;
          end
        end
      end
      for (int k = 0; k < 6; k++) begin
        second[b][k] = second_candidate[b][k];
        for (int i = 0; i < 6; i++) begin
          if ((i != k) && second_candidate[b][i] && older[b][i][k]) begin
            second[b][k] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_read <= '0;
      second_add  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        second_read[b] <= issue[b] ? second[b] : '0;
      end
      second_add <= second_read;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      add_data2[b] = '0;
      for (int i = 0; i < 6; i++) begin
        if (second_add[b][i]) begin
          add_data2[b] = add_data2[b] | slot_data[b][i];
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_hold
    logic        hold_load;
    logic        hold_from_later;
    logic        hold_clk;
    logic [7:0]  row;
    logic [63:0] data;
    logic        later_load;
    logic        later_clk;
    logic [7:0]  later_word_row;
    logic [63:0] later_word_data;

    // The first entry takes the second entry's word when it issues, else the
    // picked word; the second entry takes a picked word that finds the first full.
    assign hold_load       = hold_valid[b] ? issue_held[b] : (pick_valid[b] && !issue_direct[b]);
    assign hold_from_later = hold_valid[b] && later_valid[b];
    assign later_load      = hold_valid[b] && (issue_held[b] ? later_valid[b] : (!later_valid[b] && pick_valid[b]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[b]  <= 1'b0;
        later_valid[b] <= 1'b0;
      end else begin
        if (hold_load) begin
          hold_valid[b] <= hold_from_later || pick_valid[b];
        end
        if (later_load) begin
          later_valid[b] <= pick_valid[b];
        end
      end
    end

    nias_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      row  <= hold_from_later ? later_word_row : pick_row[b];
      data <= hold_from_later ? later_word_data : pick_data[b];
    end

    nias_clock_gate u_later_gate (
      .clk         (clk),
      .enable      (later_load),
      .test_enable (scan_en),
      .gclk        (later_clk)
    );

    always_ff @(posedge later_clk) begin
      later_word_row  <= pick_row[b];
      later_word_data <= pick_data[b];
    end

    assign hold_row[b]   = row;
    assign hold_data[b]  = data;
    assign later_row[b]  = later_word_row;
  end

  // BANK PIPELINES
  for (genvar b = 0; b < 2; b++) begin : g_bank
    nias_eng_b_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .can_issue    (can_issue[b]),
      .read_valid   (read_valid[b]),
      .read_row     (read_row[b]),
      .add_valid    (add_valid[b]),
      .add_row      (add_row[b]),
      .write_valid  (write_valid[b]),
      .write_row    (write_row[b]),
      .issue        (issue[b]),
      .issue_row    (issue_row[b]),
      .issue_data   (issue_data[b]),
      .add_data2    (add_data2[b]),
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

  assign busy = (|bank_busy) || (|hold_valid) || (|later_valid);

  for (genvar b = 0; b < 2; b++) begin : g_check
  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
      $onehot0(pick[b]) && $onehot0(second[b]));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
      (slot_push[b] & slot_valid[b] & ~slot_reuse[b]) == '0);

    // Words of one row leave in age order: the picked word and the second word
    // are each the oldest waiting word of their row, the second is younger than
    // the word it goes with, and no word of the held row is picked.
    for (genvar i = 0; i < 6; i++) begin : g_order
      logic [5:0] older_same;    // waiting words of slot i's row that are older

      for (genvar k = 0; k < 6; k++) begin : g_other
        assign older_same[k] = avail[b][k] && older[b][k][i] && same_row[b][i][k];
      end

      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
        pick[b][i] |-> (older_same == '0));

      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
        (issue_direct[b] && second[b][i]) |-> ((older_same & ~pick[b]) == '0) && ((older_same & pick[b]) != '0));

      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
        (issue_held[b] && second[b][i]) |-> ((older_same == '0) && (slot_row[b][i] == hold_row[b])));
    end
  end

endmodule
