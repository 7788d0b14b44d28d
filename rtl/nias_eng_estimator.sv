// Channel estimator: smoothed estimates into the estimate bank and a noise weight per repetition.
module nias_eng_estimator (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             dmrs_valid,
  input  logic [31:0]      re_in,
  input  logic [8:0]       subcarrier,
  input  logic             first,
  input  logic             last,
  input  logic             bank,
  input  logic [5:0]       prb,
  input  logic [15:0]      noise_floor,
  input  logic [4:0]       llr_shift,

  output logic             wr_en,
  output logic             wr_bank,
  output logic [7:0]       wr_addr,
  output logic [63:0]      wr_data,

  output logic [1:0][7:0]  weight_mult,
  output logic [1:0][4:0]  weight_shift,
  output logic [1:0]       weight_valid
);

  // ARITHMETIC
  // Sums are written as parallel-prefix adders and products as rows reduced
  // by carry-save levels, because synthesis builds plain additions as slow
  // carry chains. Operands are zero-extended to 48 bits and the unused
  // upper bits fall away.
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

  function automatic logic [1:0][47:0] compress(
    input logic [47:0] a,
    input logic [47:0] b,
    input logic [47:0] c
  );
    logic [47:0] sum_bits;
    logic [47:0] carry_bits;
    sum_bits   = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  // Carry-save reductions of nine, seven and four rows to two, in four,
  // four and two levels.
  function automatic logic [1:0][47:0] reduce_nine(input logic [8:0][47:0] rows);
    logic [5:0][47:0] first_level;
    logic [3:0][47:0] second_level;
    logic [2:0][47:0] third_level;
    {first_level[1], first_level[0]}   = compress(rows[0], rows[1], rows[2]);
    {first_level[3], first_level[2]}   = compress(rows[3], rows[4], rows[5]);
    {first_level[5], first_level[4]}   = compress(rows[6], rows[7], rows[8]);
    {second_level[1], second_level[0]} = compress(first_level[0], first_level[1], first_level[2]);
    {second_level[3], second_level[2]} = compress(first_level[3], first_level[4], first_level[5]);
    {third_level[1], third_level[0]}   = compress(second_level[0], second_level[1], second_level[2]);
    third_level[2]                     = second_level[3];
    return compress(third_level[0], third_level[1], third_level[2]);
  endfunction

  function automatic logic [1:0][47:0] reduce_seven(input logic [6:0][47:0] rows);
    logic [4:0][47:0] first_level;
    logic [3:0][47:0] second_level;
    logic [2:0][47:0] third_level;
    {first_level[1], first_level[0]}   = compress(rows[0], rows[1], rows[2]);
    {first_level[3], first_level[2]}   = compress(rows[3], rows[4], rows[5]);
    first_level[4]                     = rows[6];
    {second_level[1], second_level[0]} = compress(first_level[0], first_level[1], first_level[2]);
    second_level[2]                    = first_level[3];
    second_level[3]                    = first_level[4];
    {third_level[1], third_level[0]}   = compress(second_level[0], second_level[1], second_level[2]);
    third_level[2]                     = second_level[3];
    return compress(third_level[0], third_level[1], third_level[2]);
  endfunction

  function automatic logic [1:0][47:0] reduce_four(input logic [3:0][47:0] rows);
    logic [2:0][47:0] first_level;
    {first_level[1], first_level[0]} = compress(rows[0], rows[1], rows[2]);
    first_level[2]                   = rows[3];
    return compress(first_level[0], first_level[1], first_level[2]);
  endfunction

  // Square of a 16-bit magnitude as nine rows: row i holds x[i] at bit 2i
  // and x[i] x[j] at bit i + j + 1 for j > i, and rows i and i + 8 do not
  // overlap for i >= 1, so they share a row.
  function automatic logic [8:0][47:0] square_rows(input logic [15:0] value);
    logic [15:0][47:0] single;
    logic [8:0][47:0]  rows;
    for (int i = 0; i < 16; i++) begin
      single[i]        = '0;
      single[i][2 * i] = value[i];
      for (int j = i + 1; j < 16; j++) begin
        single[i][i + j + 1] = value[i] & value[j];
      end
    end
    rows[0] = single[0];
    rows[1] = single[8];
    for (int i = 1; i < 8; i++) begin
      rows[i + 1] = single[i] | single[i + 8];
    end
    return rows;
  endfunction

  function automatic logic [4:0] leading_one(input logic [31:0] value);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  // TABLES
  function automatic logic [63:0][13:0] inverse_table();
    logic [63:0][13:0] table_value;
    table_value = '0;
    for (int p = 1; p < 64; p++) begin
      table_value[p] = 14'(65536 / (6 * p));
    end
    return table_value;
  endfunction

  function automatic logic [63:0][7:0] reciprocal_table();
    logic [63:0][7:0] table_value;
    for (int m = 0; m < 64; m++) begin
      table_value[m] = 8'(8192 / (64 + m));
    end
    return table_value;
  endfunction

  localparam logic [63:0][13:0] INVERSE    = inverse_table();
  localparam logic [63:0][7:0]  RECIPROCAL = reciprocal_table();

  // REPETITION PARAMETERS
  // The fields are taken at the first DMRS element and the derived values
  // follow in the next cycles, long before the noise path needs them. The
  // next repetition's first DMRS element comes at least 13 cycles after the
  // last one, which is later than the noise path's last use of them.
  logic [5:0]  rep_prb;
  logic [15:0] rep_noise_floor;
  logic [4:0]  shift_base;
  logic        estimate_bank;
  logic [13:0] inverse;
  logic [15:0] floor_level;
  logic [4:0]  floor_exponent;
  logic [5:0]  floor_mantissa;

  always_ff @(posedge clk) begin
    if (dmrs_valid & first) begin
      rep_prb         <= prb;
      rep_noise_floor <= noise_floor;
      shift_base      <= llr_shift;
      estimate_bank   <= bank;
    end
  end

  always_ff @(posedge clk) begin
    inverse          <= INVERSE[rep_prb];
    floor_level      <= (rep_noise_floor == 16'd0) ? 16'd1 : rep_noise_floor;
    floor_exponent   <= leading_one({16'd0, floor_level});
    floor_mantissa   <= 6'(({16'd0, floor_level} << ~floor_exponent) >> 25);
  end

  // PILOT WINDOW
  logic               pilot;
  logic               flush;
  logic signed [15:0] older_i;
  logic signed [15:0] older_q;
  logic signed [15:0] newer_i;
  logic signed [15:0] newer_q;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;

  assign in_i  = re_in[31:16];
  assign in_q  = re_in[15:0];
  assign pilot = dmrs_valid & ~subcarrier[0];
  assign flush = last;

  always_ff @(posedge clk) begin
    if (pilot) begin
      older_i <= newer_i;
      older_q <= newer_q;
      newer_i <= in_i;
      newer_q <= in_q;
    end
  end

  // SMOOTHING
  // The edge pilots use their only neighbour twice, which gives the
  // two-point mean of the edge exactly. The three terms are reduced to two
  // rows here and added in the next stage, modulo 2^18, which holds the sum.
  // The residual r - s equals -floor(Y / 4) with Y = left + right - 2r, so
  // Y is formed beside the sum and no subtraction follows s.
  logic               s_event;
  logic               edge_left;
  logic signed [15:0] left_i;
  logic signed [15:0] left_q;
  logic signed [15:0] right_i;
  logic signed [15:0] right_q;
  logic [1:0][47:0]   terms_i;
  logic [1:0][47:0]   terms_q;
  logic [18:0]        twice_i;
  logic [18:0]        twice_q;
  logic [1:0][47:0]   deviation_rows_i;
  logic [1:0][47:0]   deviation_rows_q;

  // Pilots arrive in order, so the pilot at subcarrier 2 is the one after
  // subcarrier 0. A flag from the previous pilot replaces the compare
  // ahead of the sum.
  logic after_origin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_origin <= 1'b0;
    end else if (pilot) begin
      after_origin <= (subcarrier == 9'd0);
    end
  end

  assign s_event   = (pilot & (subcarrier != 9'd0)) | flush;
  assign edge_left = after_origin;
  assign left_i    = edge_left ? in_i : older_i;
  assign left_q    = edge_left ? in_q : older_q;
  assign right_i   = flush ? older_i : in_i;
  assign right_q   = flush ? older_q : in_q;
  assign terms_i   = compress(48'(18'(left_i)), 48'(18'(right_i)), 48'({18'(newer_i), 1'b0}));
  assign terms_q   = compress(48'(18'(left_q)), 48'(18'(right_q)), 48'({18'(newer_q), 1'b0}));
  assign twice_i   = {18'(newer_i), 1'b0};
  assign twice_q   = {18'(newer_q), 1'b0};

  // Y modulo 2^19 as left + right + ~2r + 1, the 1 in the free carry bit
  assign deviation_rows_i = compress(48'(19'(left_i)), 48'(19'(right_i)), 48'(~twice_i));
  assign deviation_rows_q = compress(48'(19'(left_q)), 48'(19'(right_q)), 48'(~twice_q));

  logic               terms_valid;
  logic               terms_first;
  logic               terms_last;
  logic [17:0]        terms_sum_i;
  logic [17:0]        terms_carry_i;
  logic [17:0]        terms_sum_q;
  logic [17:0]        terms_carry_q;
  logic [18:0]        deviation_sum_i;
  logic [18:0]        deviation_carry_i;
  logic [18:0]        deviation_sum_q;
  logic [18:0]        deviation_carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      terms_valid <= 1'b0;
      terms_first <= 1'b0;
      terms_last  <= 1'b0;
    end else begin
      terms_valid <= s_event;
      terms_first <= pilot & edge_left;
      terms_last  <= flush;
    end
  end

  always_ff @(posedge clk) begin
    terms_sum_i    <= terms_i[0][17:0];
    terms_carry_i  <= terms_i[1][17:0];
    terms_sum_q    <= terms_q[0][17:0];
    terms_carry_q  <= terms_q[1][17:0];
    deviation_sum_i   <= deviation_rows_i[0][18:0];
    deviation_carry_i <= deviation_rows_i[1][18:0] | 19'd1;
    deviation_sum_q   <= deviation_rows_q[0][18:0];
    deviation_carry_q <= deviation_rows_q[1][18:0] | 19'd1;
  end

  logic signed [15:0] smooth_i;
  logic signed [15:0] smooth_q;
  logic               s_valid;
  logic               s_first;
  logic               s_last;
  logic signed [15:0] s_i;
  logic signed [15:0] s_q;
  logic [16:0]        deviation_i;
  logic [16:0]        deviation_q;

  assign smooth_i = 16'(add_prefix(48'(terms_sum_i), 48'(terms_carry_i), 1'b0) >> 2);
  assign smooth_q = 16'(add_prefix(48'(terms_sum_q), 48'(terms_carry_q), 1'b0) >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_first <= 1'b0;
      s_last  <= 1'b0;
    end else begin
      s_valid <= terms_valid;
      s_first <= terms_first;
      s_last  <= terms_last;
    end
  end

  always_ff @(posedge clk) begin
    s_i      <= smooth_i;
    s_q      <= smooth_q;
    deviation_i <= 17'(add_prefix(48'(deviation_sum_i), 48'(deviation_carry_i), 1'b0) >> 2);
    deviation_q <= 17'(add_prefix(48'(deviation_sum_q), 48'(deviation_carry_q), 1'b0) >> 2);
  end

  // ESTIMATE WRITES
  // Word w holds estimates 2w and 2w+1, so it is written once s[w+1] is
  // known. The last word repeats s[Np-1] and follows one cycle later.
  logic signed [15:0] prev_i;
  logic signed [15:0] prev_q;
  logic [7:0]         prev_index;
  logic               tail_pending;
  logic signed [15:0] mid_i;
  logic signed [15:0] mid_q;

  assign mid_i = 16'(add_prefix(48'(17'(prev_i)), 48'(17'(s_i)), 1'b0) >> 1);
  assign mid_q = 16'(add_prefix(48'(17'(prev_q)), 48'(17'(s_q)), 1'b0) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en        <= 1'b0;
      tail_pending <= 1'b0;
      prev_index   <= '0;
    end else begin
      wr_en        <= (s_valid & ~s_first) | tail_pending;
      tail_pending <= s_valid & s_last;
      if (s_valid) begin
        prev_index <= s_first ? 8'd0 : prev_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid) begin
      prev_i <= s_i;
      prev_q <= s_q;
    end
    wr_bank <= estimate_bank;
    wr_addr <= prev_index;
    if (tail_pending) begin
      wr_data <= {prev_i, prev_q, prev_i, prev_q};
    end else begin
      wr_data <= {mid_i, mid_q, prev_i, prev_q};
    end
  end

  // NOISE RESIDUAL MAGNITUDES
  // |r - s| = |floor(Y / 4)| is at most 32768, so it fits 16 bits.
  logic        magnitude_valid;
  logic        magnitude_first;
  logic        magnitude_last;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_last  <= 1'b0;
    end else begin
      magnitude_valid <= s_valid;
      magnitude_first <= s_first;
      magnitude_last  <= s_last;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_i <= 16'(add_prefix(48'(deviation_i[15:0] ^ {16{deviation_i[16]}}), 48'd0, deviation_i[16]));
    magnitude_q <= 16'(add_prefix(48'(deviation_q[15:0] ^ {16{deviation_q[16]}}), 48'd0, deviation_q[16]));
  end

  // NOISE SQUARES
  // Each square goes to a sum and a carry row, and the four rows to two in
  // the next stage.
  logic             part_valid;
  logic             part_first;
  logic             part_last;
  logic [1:0][47:0] part_i;
  logic [1:0][47:0] part_q;
  logic [31:0]      part_sum_i;
  logic [31:0]      part_carry_i;
  logic [31:0]      part_sum_q;
  logic [31:0]      part_carry_q;

  assign part_i = reduce_nine(square_rows(magnitude_i));
  assign part_q = reduce_nine(square_rows(magnitude_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last  <= 1'b0;
    end else begin
      part_valid <= magnitude_valid;
      part_first <= magnitude_first;
      part_last  <= magnitude_last;
    end
  end

  always_ff @(posedge clk) begin
    part_sum_i   <= part_i[0][31:0];
    part_carry_i <= part_i[1][31:0];
    part_sum_q   <= part_q[0][31:0];
    part_carry_q <= part_q[1][31:0];
  end

  logic             square_valid;
  logic             square_first;
  logic             square_last;
  logic [1:0][47:0] square_rows_out;
  logic [33:8]      square_sum;
  logic [33:8]      square_carry;
  logic             square_low_carry;

  assign square_rows_out = reduce_four({48'(part_carry_q), 48'(part_sum_q), 48'(part_carry_i), 48'(part_sum_i)});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last  <= 1'b0;
    end else begin
      square_valid <= part_valid;
      square_first <= part_first;
      square_last  <= part_last;
    end
  end

  always_ff @(posedge clk) begin
    square_sum       <= square_rows_out[0][33:8];
    square_carry     <= square_rows_out[1][33:8];
    square_low_carry <= 1'(add_prefix(48'(square_rows_out[0][7:0]), 48'(square_rows_out[1][7:0]), 1'b0) >> 8);
  end

  // NOISE ACCUMULATION
  // q = (sum + carry) >> 8 is added as both rows shifted right, with the
  // carry out of their low eight bits, formed a stage earlier, as the
  // carry in. The sum is cleared
  // after the scale has taken it, so the first term needs no select.
  logic             acc_done;
  logic [33:0]      acc;
  logic [1:0][47:0] acc_rows;
  logic [33:0]      acc_next;

  assign acc_rows  = compress(48'(acc), 48'(square_sum), 48'(square_carry));
  assign acc_next  = 34'(add_prefix(acc_rows[0], acc_rows[1], square_low_carry));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc      <= '0;
    end else begin
      acc_done <= square_valid & square_last;
      if (square_valid) begin
        acc <= acc_next;
      end else if (acc_done) begin
        acc <= '0;
      end
    end
  end

  // NOISE SCALE BY 1/(6P)
  // The product acc x inverse is formed from its low and high seven bits
  // of the inverse in one stage and joined in the next.
  logic             scale_part_valid;
  logic [6:0][47:0] scale_low_rows;
  logic [6:0][47:0] scale_high_rows;
  logic [1:0][47:0] scale_low;
  logic [1:0][47:0] scale_high;
  logic [40:0]      scale_low_sum;
  logic [40:0]      scale_low_carry;
  logic [40:0]      scale_high_sum;
  logic [40:0]      scale_high_carry;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      scale_low_rows[j]  = inverse[j] ? (48'(acc) << j) : 48'd0;
      scale_high_rows[j] = inverse[j + 7] ? (48'(acc) << j) : 48'd0;
    end
  end

  assign scale_low  = reduce_seven(scale_low_rows);
  assign scale_high = reduce_seven(scale_high_rows);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_part_valid <= 1'b0;
    end else begin
      scale_part_valid <= acc_done;
    end
  end

  always_ff @(posedge clk) begin
    scale_low_sum    <= scale_low[0][40:0];
    scale_low_carry  <= scale_low[1][40:0];
    scale_high_sum   <= scale_high[0][40:0];
    scale_high_carry <= scale_high[1][40:0];
  end

  logic             scale_valid;
  logic [1:0][47:0] scale_out;
  logic [47:0]      scale_sum;
  logic [47:0]      scale_carry;

  assign scale_out = reduce_four({48'(scale_high_carry) << 7, 48'(scale_high_sum) << 7,
                                  48'(scale_low_carry), 48'(scale_low_sum)});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= scale_part_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_sum   <= scale_out[0];
    scale_carry <= scale_out[1];
  end

  // NOISE LEVEL
  logic        level_valid;
  logic [31:0] level;
  logic [31:0] noise;

  assign level = 32'(add_prefix(scale_sum, scale_carry, 1'b0) >> 16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    noise <= level;
  end

  // NOISE FLOOR
  // noise > floor_level as the carry out of noise + ~floor_level on the
  // low half, or any bit of the high half.
  logic        compare_valid;
  logic        noise_above;
  logic [4:0]  noise_exponent;
  logic [31:0] noise_kept;
  logic        floor_exceeded;
  logic [15:0] floor_inverse;

  assign floor_inverse  = ~floor_level;
  assign floor_exceeded = 1'(add_prefix(48'(noise[15:0]), 48'(floor_inverse), 1'b0) >> 16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    noise_above    <= (noise[31:16] != 16'd0) | floor_exceeded;
    noise_exponent <= leading_one(noise);
    noise_kept     <= noise;
  end

  // MANTISSA
  logic        mantissa_valid;
  logic [4:0]  nf_exponent;
  logic [5:0]  normalized;
  logic [5:0]  mantissa;

  assign normalized = noise_above ? 6'((noise_kept << ~noise_exponent) >> 25) : floor_mantissa;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mantissa_valid <= 1'b0;
    end else begin
      mantissa_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    nf_exponent <= noise_above ? noise_exponent : floor_exponent;
    mantissa    <= normalized;
  end

  // WEIGHT
  logic [5:0] shift_sum;

  assign shift_sum = 6'(nf_exponent) + 6'(shift_base);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_mult  <= '0;
      weight_shift <= '0;
      weight_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (mantissa_valid && estimate_bank == 1'(b)) begin
          weight_mult[b]  <= RECIPROCAL[mantissa];
          weight_shift[b] <= shift_sum[5] ? 5'd31 : shift_sum[4:0];
          weight_valid[b] <= 1'b1;
        end else if (dmrs_valid && first && bank == 1'(b)) begin
          weight_valid[b] <= 1'b0;
        end
      end
    end
  end

  // CHECKS
  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  left_edge : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    s_event |-> (edge_left == (subcarrier == 9'd2)));
  cleared_sum : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    (square_valid && square_first) |-> (acc == '0));
  last_in_dmrs : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    last |-> dmrs_valid);
  parameters_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    (dmrs_valid && first) |-> !(terms_valid || s_valid || magnitude_valid || part_valid
                                || square_valid || acc_done || scale_part_valid || scale_valid
                                || level_valid || compare_valid));

endmodule
