// Stream aligner: walks the circular buffer and packs one bit stream into soft-buffer words.
module nias_eng_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic        load,
  input  logic [11:0] start_pos,
  input  logic        start_flip,
  input  logic        prime,
  input  logic [11:0] ncb_m1,
  input  logic [11:0] filler_start_m1,
  input  logic        filler_on,
  input  logic [11:0] filler_end,
  input  logic [11:0] wrap_pos,
  input  logic        run1_flip,        // words past the filler take the other bank
  input  logic        wrap_flip,
  input  logic        advance,
  input  logic [7:0]  llr,
  input  logic        last,
  output logic             emit,
  output logic             emit_bank,
  output logic             blocked,
  output logic [1:0]       slot_valid,      // one slot per bank
  output logic [1:0][7:0]  slot_row,
  output logic [1:0][63:0] slot_data,       // lanes outside the word read 0
  input  logic [1:0]       slot_take,       // the slot's word leaves in this cycle
  input  logic [1:0]       slot_reuse       // it leaves as its bank's oldest word
);

  logic [11:0]     pos;
  logic [11:0]     pos_after;
  logic [11:0]     pos_following;
  logic            flip;
  logic            flip_after;
  logic            flip_following;
  logic [7:0][7:0] pack_data;
  logic [7:0]      pack_mask;
  logic [7:0][7:0] merged_data;
  logic [7:0]      merged_mask;
  logic [7:0]      lane_select;
  logic            leaves_word;
  logic            lane_taken;
  logic            step;
  logic            pack_clk;

  // NEXT POSITION
  // A load sets both registers to the start, so that the prime step takes
  // the same successor logic as a normal step.
  always_comb begin
    if (pos_after == ncb_m1) begin
      pos_following  = wrap_pos;
      flip_following = wrap_flip;
    end else if (filler_on && (pos_after == filler_start_m1)) begin
      pos_following  = filler_end;
      flip_following = run1_flip;
    end else begin
      pos_following  = pos_after + 12'd1;
      flip_following = flip_after;
    end
  end

  // WORD BOUNDARY
  assign lane_select = 8'd1 << pos[2:0];
  assign leaves_word = (pos_after[11:3] != pos[11:3]);
  assign lane_taken  = (pos_after[2:0] == pos[2:0]) || pack_mask[pos_after[2:0]];
  assign emit        = active && (last || leaves_word || lane_taken);
  assign step        = advance && active;

  // A word goes to the slot of its bank, so a word that waits for a busy bank
  // holds back only the next word of that bank. A slot whose word leaves as its
  // bank's oldest takes the next word in the same cycle; one whose word leaves
  // as the second word of an issue is free from the cycle of that word's add.
  // Past the filler the banks may swap, so that the first word there never
  // shares a bank with the last word before it.
  assign emit_bank = pos[3] ^ flip;
  assign blocked   = emit && (emit_bank ? (slot_valid[1] && !slot_reuse[1]) : (slot_valid[0] && !slot_reuse[0]));

  // A lane that the word does not reach carries 0, which adds nothing.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      merged_data[lane] = ({8{lane_select[lane]}} & llr) | ({8{pack_mask[lane]}} & pack_data[lane]);
    end
    merged_mask = pack_mask | lane_select;
  end

  // POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos        <= '0;
      pos_after  <= '0;
      flip       <= 1'b0;
      flip_after <= 1'b0;
    end else if (load) begin
      pos        <= start_pos;
      pos_after  <= start_pos;
      flip       <= start_flip;
      flip_after <= start_flip;
    end else if (prime) begin
      pos_after  <= pos_following;
      flip_after <= flip_following;
    end else if (step) begin
      pos        <= pos_after;
      pos_after  <= pos_following;
      flip       <= flip_after;
      flip_after <= flip_following;
    end
  end

  // PACKING
  // The data registers carry no reset, since a lane counts only under its mask bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_mask <= '0;
    end else if (load) begin
      pack_mask <= '0;
    end else if (step) begin
      if (emit) begin
        pack_mask <= '0;
      end else begin
        pack_mask <= merged_mask;
      end
    end
  end

  nias_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (step && !emit),
    .test_enable (scan_en),
    .gclk        (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_data <= merged_data;
  end

  // OUTPUT SLOTS
  for (genvar b = 0; b < 2; b++) begin : g_slot
    logic            slot_load;
    logic            slot_clk;
    logic [7:0]      row;
    logic [7:0][7:0] data;

    assign slot_load = step && emit && (emit_bank == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[b] <= 1'b0;
      end else if (slot_load) begin
        slot_valid[b] <= 1'b1;
      end else if (slot_take[b]) begin
        slot_valid[b] <= 1'b0;
      end
    end

    nias_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row  <= pos[11:4];
      data <= merged_data;
    end

    assign slot_row[b]  = row;
    assign slot_data[b] = data;
  end

  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    (step && emit) |-> !blocked);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    (slot_reuse & ~slot_take) == '0);

endmodule
