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
  logic               operand_valid;
  logic               operand_bank;
  logic [1:0]         operand_modulation;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] h_i;
  logic signed [15:0] h_q;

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
    h_i                <= read_half ? rd_word[63:48] : rd_word[31:16];
    h_q                <= read_half ? rd_word[47:32] : rd_word[15:0];
  end

  // PARTIAL PRODUCTS
  // Each product splits the estimate into its low byte (unsigned) and its
  // high byte (signed), and the two halves are added in the next stage.
  logic               partial_valid;
  logic               partial_bank;
  logic [1:0]         partial_modulation;
  logic signed [24:0] ii_low;
  logic signed [24:0] ii_high;
  logic signed [24:0] qq_low;
  logic signed [24:0] qq_high;
  logic signed [24:0] qi_low;
  logic signed [24:0] qi_high;
  logic signed [24:0] iq_low;
  logic signed [24:0] iq_high;
  logic signed [24:0] hi_low;
  logic signed [24:0] hi_high;
  logic signed [24:0] hq_low;
  logic signed [24:0] hq_high;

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
    ii_low             <= y_i * $signed({1'b0, h_i[7:0]});
    ii_high            <= y_i * $signed(h_i[15:8]);
    qq_low             <= y_q * $signed({1'b0, h_q[7:0]});
    qq_high            <= y_q * $signed(h_q[15:8]);
    qi_low             <= y_q * $signed({1'b0, h_i[7:0]});
    qi_high            <= y_q * $signed(h_i[15:8]);
    iq_low             <= y_i * $signed({1'b0, h_q[7:0]});
    iq_high            <= y_i * $signed(h_q[15:8]);
    hi_low             <= h_i * $signed({1'b0, h_i[7:0]});
    hi_high            <= h_i * $signed(h_i[15:8]);
    hq_low             <= h_q * $signed({1'b0, h_q[7:0]});
    hq_high            <= h_q * $signed(h_q[15:8]);
  end

  // PRODUCTS
  logic               product_valid;
  logic               product_bank;
  logic [1:0]         product_modulation;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_qi;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_hi;
  logic signed [31:0] product_hq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_bank       <= partial_bank;
    product_modulation <= partial_modulation;
    product_ii         <= (32'(ii_high) <<< 8) + 32'(ii_low);
    product_qq         <= (32'(qq_high) <<< 8) + 32'(qq_low);
    product_qi         <= (32'(qi_high) <<< 8) + 32'(qi_low);
    product_iq         <= (32'(iq_high) <<< 8) + 32'(iq_low);
    product_hi         <= (32'(hi_high) <<< 8) + 32'(hi_low);
    product_hq         <= (32'(hq_high) <<< 8) + 32'(hq_low);
  end

  // SUMS
  logic signed [32:0] z_i;
  logic signed [32:0] z_q;
  logic [31:0]        gain;

  assign z_i  = 33'(product_ii) + 33'(product_qq);
  assign z_q  = 33'(product_qi) - 33'(product_iq);
  assign gain = 32'(product_hi) + 32'(product_hq);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    eq_bank       <= product_bank;
    eq_modulation <= product_modulation;
    eq_a          <= 21'(z_i >>> 12);
    eq_b          <= 21'(z_q >>> 12);
    eq_c          <= 20'(gain >> 12);
  end

endmodule
