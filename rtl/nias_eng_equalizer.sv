// Equalizer: estimate read, z = y conj(h) and g = |h|^2 in three multiply stages.
module nias_eng_equalizer #(
  parameter int DELAY_STAGES = 5
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               data_valid,
  input  logic [31:0]        re_in,
  input  logic [8:0]         subcarrier,
  input  logic               bank,
  input  logic [1:0]         modulation,

  output logic               rd_en,
  output logic               rd_bank,
  output logic [7:0]         rd_addr,
  input  logic [63:0]        rd_data0,
  input  logic [63:0]        rd_data1,

  output logic               eq_valid,
  output logic               eq_bank,
  output logic [1:0]         eq_modulation,
  output logic signed [20:0] eq_a,
  output logic signed [20:0] eq_b,
  output logic [19:0]        eq_c
);

  // DELAY LINE
  // Data waits here until the estimator has finished the weight of its
  // repetition. The length follows the estimator latency.
  logic [DELAY_STAGES-1:0]       delay_valid;
  logic [DELAY_STAGES-1:0][31:0] delay_re;
  logic [DELAY_STAGES-1:0][8:0]  delay_subcarrier;
  logic [DELAY_STAGES-1:0]       delay_bank;
  logic [DELAY_STAGES-1:0][1:0]  delay_modulation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY_STAGES-2:0], data_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_re         <= {delay_re[DELAY_STAGES-2:0], re_in};
    delay_subcarrier <= {delay_subcarrier[DELAY_STAGES-2:0], subcarrier};
    delay_bank       <= {delay_bank[DELAY_STAGES-2:0], bank};
    delay_modulation <= {delay_modulation[DELAY_STAGES-2:0], modulation};
  end

  // ESTIMATE READ
  assign rd_en   = delay_valid[DELAY_STAGES-1];
  assign rd_bank = delay_bank[DELAY_STAGES-1];
  assign rd_addr = delay_subcarrier[DELAY_STAGES-1][8:1];

  logic        read_valid;
  logic [31:0] read_re;
  logic        read_half;
  logic        read_bank;
  logic [1:0]  read_modulation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= delay_valid[DELAY_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    read_re         <= delay_re[DELAY_STAGES-1];
    read_half       <= delay_subcarrier[DELAY_STAGES-1][0];
    read_bank       <= delay_bank[DELAY_STAGES-1];
    read_modulation <= delay_modulation[DELAY_STAGES-1];
  end

  logic [63:0] rd_word;

  assign rd_word = read_bank ? rd_data1 : rd_data0;

  // OPERANDS
  // The estimate is recoded into radix-4 Booth digits here, eight per
  // component (select one, select two, negative). Each digit set is kept in
  // three copies, one per group of rows it drives.
  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;
  } digits_t;

  function automatic digits_t booth_digits(input logic [15:0] value);
    digits_t     digits;
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      digits.one[k]      = bits[2*k+1] ^ bits[2*k];
      digits.two[k]      = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      digits.negative[k] = bits[2*k+2];
    end
    return digits;
  endfunction

  logic               operand_valid;
  logic               operand_bank;
  logic [1:0]         operand_modulation;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] h_i;
  logic signed [15:0] h_q;
  logic [15:0]        estimate_i;
  logic [15:0]        estimate_q;
  digits_t            digits_i;        // for ii
  digits_t            digits_q;        // for qq
  digits_t            digits_i_cross;  // for qi
  digits_t            digits_q_cross;  // for iq
  digits_t            digits_i_gain;
  digits_t            digits_q_gain;

  assign estimate_i = read_half ? rd_word[63:48] : rd_word[31:16];
  assign estimate_q = read_half ? rd_word[47:32] : rd_word[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_bank       <= read_bank;
    operand_modulation <= read_modulation;
    y_i                <= read_re[31:16];
    y_q                <= read_re[15:0];
    h_i                <= estimate_i;
    h_q                <= estimate_q;
    digits_i           <= booth_digits(estimate_i);
    digits_q           <= booth_digits(estimate_q);
    digits_i_cross     <= booth_digits(estimate_i);
    digits_q_cross     <= booth_digits(estimate_q);
    digits_i_gain      <= booth_digits(estimate_i);
    digits_q_gain      <= booth_digits(estimate_q);
  end

  // CARRY-SAVE PRODUCTS
  // Every half sum (for example ii_low + qq_low) is reduced to a sum and a
  // carry word, without a carry chain. With four Booth digits per byte, a
  // half sum has eight rows. The digits of the low byte carry the borrow of
  // bit 7 into the high byte, so the halves still add up as low + high 2^8.
  // A negative row is inverted and its +1 goes into the empty low bits of
  // the next row, or into a ninth row for the last digit. The words are 26
  // bits, modulo 2^26, which holds every half sum.
  function automatic logic [104:0] booth_rows(
    input logic signed [15:0] value,
    input digits_t            digits,
    input int                 half,
    input logic               negate
  );
    logic [3:0][25:0] rows;
    logic [3:0]       row_negative;
    logic [25:0]      magnitude;
    for (int k = 0; k < 4; k++) begin
      row_negative[k] = digits.negative[4*half+k] ^ negate;
      if (digits.one[4*half+k]) begin
        magnitude = 26'(value);
      end else if (digits.two[4*half+k]) begin
        magnitude = 26'(value) << 1;
      end else begin
        magnitude = 26'd0;
      end
      if (row_negative[k]) begin
        rows[k] = ~magnitude << (2 * k);
      end else begin
        rows[k] = magnitude << (2 * k);
      end
      if (k > 0) begin
        rows[k] = rows[k] | (26'(row_negative[k-1]) << (2 * k - 2));
      end
    end
    return {row_negative[3], rows};
  endfunction

  function automatic logic [1:0][25:0] add3(
    input logic [25:0] a,
    input logic [25:0] b,
    input logic [25:0] c
  );
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [1:0][25:0] carry_save(
    input logic [104:0] first,
    input logic [104:0] second
  );
    logic [8:0][25:0] level0;
    logic [5:0][25:0] level1;
    logic [3:0][25:0] level2;
    logic [2:0][25:0] level3;
    level0[3:0] = first[103:0];
    level0[7:4] = second[103:0];
    level0[8]   = 26'({first[104] & second[104], first[104] ^ second[104]}) << 6;
    for (int k = 0; k < 3; k++) begin
      {level1[2*k+1], level1[2*k]} = add3(level0[3*k], level0[3*k+1], level0[3*k+2]);
    end
    {level2[1], level2[0]} = add3(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = add3(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = add3(level2[0], level2[1], level2[2]);
    level3[2]              = level2[3];
    return add3(level3[0], level3[1], level3[2]);
  endfunction

  logic               partial_valid;
  logic               partial_bank;
  logic [1:0]         partial_modulation;
  logic [1:0][25:0]   z_i_low_save;
  logic [1:0][25:0]   z_i_high_save;
  logic [1:0][25:0]   z_q_low_save;
  logic [1:0][25:0]   z_q_high_save;
  logic [1:0][25:0]   gain_low_save;
  logic [1:0][25:0]   gain_high_save;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_bank       <= operand_bank;
    partial_modulation <= operand_modulation;
    z_i_low_save       <= carry_save(booth_rows(y_i, digits_i, 0, 1'b0), booth_rows(y_q, digits_q, 0, 1'b0));
    z_i_high_save      <= carry_save(booth_rows(y_i, digits_i, 1, 1'b0), booth_rows(y_q, digits_q, 1, 1'b0));
    z_q_low_save       <= carry_save(booth_rows(y_q, digits_i_cross, 0, 1'b0), booth_rows(y_i, digits_q_cross, 0, 1'b1));
    z_q_high_save      <= carry_save(booth_rows(y_q, digits_i_cross, 1, 1'b0), booth_rows(y_i, digits_q_cross, 1, 1'b1));
    gain_low_save      <= carry_save(booth_rows(h_i, digits_i_gain, 0, 1'b0), booth_rows(h_q, digits_q_gain, 0, 1'b0));
    gain_high_save     <= carry_save(booth_rows(h_i, digits_i_gain, 1, 1'b0), booth_rows(h_q, digits_q_gain, 1, 1'b0));
  end

  // HALF SUMS
  // zI = (ii_high + qq_high) 2^8 + ii_low + qq_low, and likewise for zQ and
  // the gain, so that no stage holds more than one carry chain.
  logic               half_valid;
  logic               half_bank;
  logic [1:0]         half_modulation;
  logic signed [25:0] z_i_high;
  logic signed [25:0] z_i_low;
  logic signed [25:0] z_q_high;
  logic signed [25:0] z_q_low;
  logic signed [25:0] gain_high;
  logic signed [25:0] gain_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_bank       <= partial_bank;
    half_modulation <= partial_modulation;
    z_i_high        <= z_i_high_save[0] + z_i_high_save[1];
    z_i_low         <= z_i_low_save[0] + z_i_low_save[1];
    z_q_high        <= z_q_high_save[0] + z_q_high_save[1];
    z_q_low         <= z_q_low_save[0] + z_q_low_save[1];
    gain_high       <= gain_high_save[0] + gain_high_save[1];
    gain_low        <= gain_low_save[0] + gain_low_save[1];
  end

  // SUMS
  logic signed [33:0] z_i;
  logic signed [33:0] z_q;
  logic signed [33:0] gain;

  assign z_i  = (34'(z_i_high) <<< 8) + 34'(z_i_low);
  assign z_q  = (34'(z_q_high) <<< 8) + 34'(z_q_low);
  assign gain = (34'(gain_high) <<< 8) + 34'(gain_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    eq_bank       <= half_bank;
    eq_modulation <= half_modulation;
    eq_a          <= 21'(z_i >>> 12);
    eq_b          <= 21'(z_q >>> 12);
    eq_c          <= 20'(gain >>> 12);
  end

endmodule
