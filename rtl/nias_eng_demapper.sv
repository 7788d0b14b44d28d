// Noise weighting and max-log demapping of one equalized resource element per cycle.
module nias_eng_demapper (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               eq_valid,
  input  logic               eq_bank,
  input  logic [1:0]         eq_modulation,
  input  logic signed [20:0] eq_a,
  input  logic signed [20:0] eq_b,
  input  logic [19:0]        eq_c,

  input  logic [1:0][7:0]    weight_mult,
  input  logic [1:0][4:0]    weight_shift,
  input  logic [1:0]         weight_valid,

  output logic               llr_valid,
  output logic [1:0]         llr_modulation,
  output logic [47:0]        llr
);

  // Sums are written as parallel-prefix adders, because synthesis builds
  // plain additions as slow carry chains. Operands are zero-extended to 48
  // bits and the unused upper bits fall away.
  function automatic logic [47:0] add_prefix(
    input logic [47:0] a,
    input logic [47:0] b,
    input logic        carry_in
  );
    logic [47:0] half_sum;
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    half_sum         = a ^ b;
    generate_bits    = a & b;
    propagate_bits   = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 48; distance = distance * 2) begin
      for (int i = 47; i >= distance; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return half_sum ^ {generate_bits[46:0], carry_in};
  endfunction

  function automatic logic [7:0] saturate_magnitude(logic [26:0] value);
    return (value > 27'd127) ? 8'd127 : 8'(value);
  endfunction

  function automatic logic [7:0] saturate_signed(logic signed [28:0] value);
    logic [7:0] result;
    if (value > 29'sd127) begin
      result = 8'd127;
    end else if (value < -29'sd127) begin
      result = 8'h81;
    end else begin
      result = value[7:0];
    end
    return result;
  endfunction

  // MAGNITUDES
  // The weight of the bank is taken here, one stage ahead of its multiply,
  // so that the bank select does not sit in front of the multipliers. Each
  // product has its own copy of the weight to limit the fan-out.
  logic        magnitude_valid;
  logic [7:0]  magnitude_mult_a;
  logic [7:0]  magnitude_mult_b;
  logic [7:0]  magnitude_mult_c;
  logic [4:0]  magnitude_shift;
  logic [1:0]  magnitude_modulation;
  logic        magnitude_a_negative;
  logic        magnitude_b_negative;
  logic [19:0] magnitude_a;
  logic [19:0] magnitude_b;
  logic [19:0] magnitude_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= eq_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_mult_a     <= weight_mult[eq_bank];
    magnitude_mult_b     <= weight_mult[eq_bank];
    magnitude_mult_c     <= weight_mult[eq_bank];
    magnitude_shift      <= weight_shift[eq_bank];
    magnitude_modulation <= eq_modulation;
    magnitude_a_negative <= eq_a[20];
    magnitude_b_negative <= eq_b[20];
    magnitude_a          <= 20'(eq_a[20] ? -eq_a : eq_a);
    magnitude_b          <= 20'(eq_b[20] ? -eq_b : eq_b);
    magnitude_c          <= eq_c;
  end

  // WEIGHT PRODUCTS IN CARRY-SAVE FORM
  // The eight rows of |x| wm are reduced to a sum and a carry word here and
  // added in the next stage, so that no stage holds a multiplier and a
  // carry chain. The words are 27 bits, modulo 2^27, as the product is.
  function automatic logic [1:0][26:0] compress(
    input logic [26:0] a,
    input logic [26:0] b,
    input logic [26:0] c,
    input logic [26:0] d
  );
    logic [26:0] sum_first;
    logic [26:0] carry_first;
    logic [26:0] sum_second;
    logic [26:0] carry_second;
    sum_first    = a ^ b ^ c;
    carry_first  = ((a & b) | (a & c) | (b & c)) << 1;
    sum_second   = sum_first ^ carry_first ^ d;
    carry_second = ((sum_first & carry_first) | (sum_first & d) | (carry_first & d)) << 1;
    return {carry_second, sum_second};
  endfunction

  function automatic logic [1:0][26:0] weight_product(
    input logic [19:0] value,
    input logic [7:0]  weight
  );
    logic [7:0][26:0] rows;
    logic [3:0][26:0] level1;
    for (int j = 0; j < 8; j++) begin
      rows[j] = weight[j] ? (27'(value) << j) : 27'd0;
    end
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2], rows[3]);
    {level1[3], level1[2]} = compress(rows[4], rows[5], rows[6], rows[7]);
    return compress(level1[0], level1[1], level1[2], level1[3]);
  endfunction

  logic             part_valid;
  logic [1:0]       part_modulation;
  logic             part_a_negative;
  logic             part_b_negative;
  logic [4:0]       part_shift;
  logic [1:0][26:0] part_a;
  logic [1:0][26:0] part_b;
  logic [1:0][26:0] part_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_modulation <= magnitude_modulation;
    part_a_negative <= magnitude_a_negative;
    part_b_negative <= magnitude_b_negative;
    part_shift      <= magnitude_shift;
    part_a          <= weight_product(magnitude_a, magnitude_mult_a);
    part_b          <= weight_product(magnitude_b, magnitude_mult_b);
    part_c          <= weight_product(magnitude_c, magnitude_mult_c);
  end

  // WEIGHTED PRODUCTS
  logic        weighted_valid;
  logic [1:0]  weighted_modulation;
  logic        weighted_a_negative;
  logic        weighted_b_negative;
  logic [4:0]  weighted_shift;
  logic [26:0] weighted_a;
  logic [26:0] weighted_b;
  logic [26:0] weighted_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weighted_valid <= 1'b0;
    end else begin
      weighted_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    weighted_modulation <= part_modulation;
    weighted_a_negative <= part_a_negative;
    weighted_b_negative <= part_b_negative;
    weighted_shift      <= part_shift;
    weighted_a          <= 27'(add_prefix(48'(part_a[0]), 48'(part_a[1]), 1'b0));
    weighted_b          <= 27'(add_prefix(48'(part_b[0]), 48'(part_b[1]), 1'b0));
    weighted_c          <= 27'(add_prefix(48'(part_c[0]), 48'(part_c[1]), 1'b0));
  end

  // SHIFT
  logic        shifted_valid;
  logic [1:0]  shifted_modulation;
  logic        shifted_a_negative;
  logic        shifted_b_negative;
  logic [26:0] shifted_a;
  logic [26:0] shifted_b;
  logic [26:0] shifted_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= weighted_valid;
    end
  end

  always_ff @(posedge clk) begin
    shifted_modulation <= weighted_modulation;
    shifted_a_negative <= weighted_a_negative;
    shifted_b_negative <= weighted_b_negative;
    shifted_a          <= weighted_a >> weighted_shift;
    shifted_b          <= weighted_b >> weighted_shift;
    shifted_c          <= weighted_c >> weighted_shift;
  end

  // THRESHOLD
  // T is cw times 81 for 16QAM and 79 for 64QAM, over 128, as 64 cw + 16 cw
  // plus or minus cw. The three terms go to two rows and one adder, and
  // -cw is ~cw with a carry in.
  logic        qam64;
  logic [47:0] scaled_sum;
  logic [47:0] scaled_carry;
  logic [26:0] scaled_c;
  logic        threshold_valid;
  logic [1:0]  threshold_modulation;
  logic [26:0] threshold_t;
  logic [26:0] threshold_a;
  logic [26:0] threshold_b;
  logic [7:0]  threshold_l0;
  logic [7:0]  threshold_l1;

  assign qam64    = shifted_modulation[1];
  assign scaled_sum   = 48'(34'(shifted_c) << 6) ^ 48'(34'(shifted_c) << 4) ^ 48'(34'(shifted_c) ^ {34{qam64}});
  assign scaled_carry = 48'(34'(((34'(shifted_c) << 6) & (34'(shifted_c) << 4))
                               | ((34'(shifted_c) << 6) & (34'(shifted_c) ^ {34{qam64}}))
                               | ((34'(shifted_c) << 4) & (34'(shifted_c) ^ {34{qam64}}))) << 1);
  assign scaled_c     = 27'(add_prefix(scaled_sum, scaled_carry, qam64) >> 7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_valid <= 1'b0;
    end else begin
      threshold_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    threshold_modulation <= shifted_modulation;
    threshold_t          <= scaled_c;
    threshold_a          <= shifted_a;
    threshold_b          <= shifted_b;
    threshold_l0         <= shifted_a_negative ? -saturate_magnitude(shifted_a) : saturate_magnitude(shifted_a);
    threshold_l1         <= shifted_b_negative ? -saturate_magnitude(shifted_b) : saturate_magnitude(shifted_b);
  end

  // DISTANCES
  logic               distance_valid;
  logic [1:0]         distance_modulation;
  logic signed [27:0] distance_t2;
  logic signed [27:0] distance_t3;
  logic [25:0]        distance_u;
  logic [7:0]         distance_l0;
  logic [7:0]         distance_l1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= threshold_valid;
    end
  end

  always_ff @(posedge clk) begin
    distance_modulation <= threshold_modulation;
    distance_t2         <= $signed({1'b0, threshold_t}) - $signed({1'b0, threshold_a});
    distance_t3         <= $signed({1'b0, threshold_t}) - $signed({1'b0, threshold_b});
    distance_u          <= threshold_t[26:1];
    distance_l0         <= threshold_l0;
    distance_l1         <= threshold_l1;
  end

  // OUTER BITS
  // U - |t| is formed as U - t or U + t by the sign of t, to avoid a
  // separate absolute value stage.
  logic signed [28:0] outer_u;
  logic               outer_valid;
  logic [1:0]         outer_modulation;
  logic signed [28:0] outer_l4;
  logic signed [28:0] outer_l5;
  logic [7:0]         outer_l0;
  logic [7:0]         outer_l1;
  logic [7:0]         outer_l2;
  logic [7:0]         outer_l3;

  assign outer_u = $signed({3'b000, distance_u});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outer_valid <= 1'b0;
    end else begin
      outer_valid <= distance_valid;
    end
  end

  always_ff @(posedge clk) begin
    outer_modulation <= distance_modulation;
    outer_l4         <= distance_t2[27] ? outer_u + 29'(distance_t2) : outer_u - 29'(distance_t2);
    outer_l5         <= distance_t3[27] ? outer_u + 29'(distance_t3) : outer_u - 29'(distance_t3);
    outer_l0         <= distance_l0;
    outer_l1         <= distance_l1;
    outer_l2         <= saturate_signed(29'(distance_t2));
    outer_l3         <= saturate_signed(29'(distance_t3));
  end

  // LANES
  logic [7:0] lane4;
  logic [7:0] lane5;
  logic [7:0] lane2;
  logic [7:0] lane3;

  assign lane4 = outer_modulation[1] ? saturate_signed(outer_l4) : 8'd0;
  assign lane5 = outer_modulation[1] ? saturate_signed(outer_l5) : 8'd0;
  assign lane2 = (outer_modulation != 2'd0) ? outer_l2 : 8'd0;
  assign lane3 = (outer_modulation != 2'd0) ? outer_l3 : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= outer_valid;
    end
  end

  always_ff @(posedge clk) begin
    llr_modulation <= outer_modulation;
    llr            <= {lane5, lane4, lane3, lane2, outer_l1, outer_l0};
  end

  // CHECKS
  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  weight_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    eq_valid |-> weight_valid[eq_bank]);

endmodule
