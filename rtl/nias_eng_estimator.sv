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
  logic [13:0] inverse;
  logic [15:0] floor_level;
  logic [4:0]  shift_base;
  logic        estimate_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse       <= '0;
      floor_level   <= 16'd1;
      shift_base    <= '0;
      estimate_bank <= 1'b0;
    end else if (dmrs_valid & first) begin
      inverse       <= INVERSE[prb];
      floor_level   <= (noise_floor == 16'd0) ? 16'd1 : noise_floor;
      shift_base    <= llr_shift;
      estimate_bank <= bank;
    end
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
  assign flush = dmrs_valid & last;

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
  // two-point mean of the edge exactly.
  logic               s_event;
  logic               edge_left;
  logic signed [15:0] left_i;
  logic signed [15:0] left_q;
  logic signed [15:0] right_i;
  logic signed [15:0] right_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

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
  assign sum_i     = 18'(left_i) + 18'(right_i) + (18'(newer_i) <<< 1);
  assign sum_q     = 18'(left_q) + 18'(right_q) + (18'(newer_q) <<< 1);

  logic               s_valid;
  logic               s_first;
  logic               s_last;
  logic signed [15:0] s_i;
  logic signed [15:0] s_q;
  logic signed [15:0] center_i;
  logic signed [15:0] center_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_first <= 1'b0;
      s_last  <= 1'b0;
    end else begin
      s_valid <= s_event;
      s_first <= s_event & edge_left & ~flush;
      s_last  <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (s_event) begin
      s_i      <= 16'(sum_i >>> 2);
      s_q      <= 16'(sum_q >>> 2);
      center_i <= newer_i;
      center_q <= newer_q;
    end
  end

  // ESTIMATE WRITES
  // Word w holds estimates 2w and 2w+1, so it is written once s[w+1] is
  // known. The last word repeats s[Np-1] and follows one cycle later.
  logic signed [15:0] prev_i;
  logic signed [15:0] prev_q;
  logic [7:0]         prev_index;
  logic               tail_pending;
  logic signed [16:0] mid_i;
  logic signed [16:0] mid_q;

  assign mid_i = 17'(prev_i) + 17'(s_i);
  assign mid_q = 17'(prev_q) + 17'(s_q);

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
      wr_data <= {16'(mid_i >>> 1), 16'(mid_q >>> 1), prev_i, prev_q};
    end
  end

  // NOISE RESIDUAL
  logic               d_valid;
  logic               d_first;
  logic               d_last;
  logic signed [16:0] d_i;
  logic signed [16:0] d_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_last  <= 1'b0;
    end else begin
      d_valid <= s_valid;
      d_first <= s_first;
      d_last  <= s_last;
    end
  end

  always_ff @(posedge clk) begin
    d_i <= 17'(center_i) - 17'(s_i);
    d_q <= 17'(center_q) - 17'(s_q);
  end

  // NOISE SQUARE PARTIAL PRODUCTS
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic signed [25:0] partial_i_low;
  logic signed [25:0] partial_i_high;
  logic signed [25:0] partial_q_low;
  logic signed [25:0] partial_q_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
    end else begin
      partial_valid <= d_valid;
      partial_first <= d_first;
      partial_last  <= d_last;
    end
  end

  always_ff @(posedge clk) begin
    partial_i_low  <= d_i * $signed({1'b0, d_i[7:0]});
    partial_i_high <= d_i * $signed(d_i[16:8]);
    partial_q_low  <= d_q * $signed({1'b0, d_q[7:0]});
    partial_q_high <= d_q * $signed(d_q[16:8]);
  end

  // NOISE SQUARES
  logic               square_valid;
  logic               square_first;
  logic               square_last;
  logic [31:0]        square_i;
  logic [31:0]        square_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last  <= 1'b0;
    end else begin
      square_valid <= partial_valid;
      square_first <= partial_first;
      square_last  <= partial_last;
    end
  end

  always_ff @(posedge clk) begin
    square_i <= 32'((34'(partial_i_high) <<< 8) + 34'(partial_i_low));
    square_q <= 32'((34'(partial_q_high) <<< 8) + 34'(partial_q_low));
  end

  // NOISE RESIDUAL POWER
  logic        q_valid;
  logic        q_first;
  logic        q_last;
  logic [32:0] q_sum;
  logic [24:0] q_power;

  assign q_sum = {1'b0, square_i} + {1'b0, square_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_first <= 1'b0;
      q_last  <= 1'b0;
    end else begin
      q_valid <= square_valid;
      q_first <= square_first;
      q_last  <= square_last;
    end
  end

  always_ff @(posedge clk) begin
    q_power <= 25'(q_sum >> 8);
  end

  // NOISE ACCUMULATION
  logic        acc_done;
  logic [33:0] acc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc      <= '0;
    end else begin
      acc_done <= q_valid & q_last;
      if (q_valid) begin
        acc <= (q_first ? 34'd0 : acc) + 34'(q_power);
      end
    end
  end

  // NOISE SCALE BY 1/(6P)
  logic        part_valid;
  logic [40:0] scale_low;
  logic [40:0] scale_high;
  logic        nv_valid;
  logic [47:0] nv_full;
  logic [31:0] noise;

  assign nv_full = 48'(scale_low) + (48'(scale_high) << 7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      nv_valid   <= 1'b0;
    end else begin
      part_valid <= acc_done;
      nv_valid   <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_low  <= acc * inverse[6:0];
    scale_high <= acc * inverse[13:7];
    noise      <= 32'(nv_full >> 16);
  end

  // NOISE FLOOR AND LEADING ONE
  function automatic logic [4:0] leading_one(logic [31:0] value);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  logic        noise_above;
  logic        nf_valid;
  logic [31:0] nf;
  logic [4:0]  nf_exponent;

  assign noise_above = (noise > {16'd0, floor_level});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nf_valid <= 1'b0;
    end else begin
      nf_valid <= nv_valid;
    end
  end

  always_ff @(posedge clk) begin
    nf          <= noise_above ? noise : {16'd0, floor_level};
    nf_exponent <= noise_above ? leading_one(noise) : leading_one({16'd0, floor_level});
  end

  // WEIGHT
  logic [31:0] normalized;
  logic [5:0]  mantissa;
  logic [5:0]  shift_sum;

  assign normalized = nf << (5'd31 - nf_exponent);
  assign mantissa   = 6'(normalized >> 25);
  assign shift_sum  = 6'(nf_exponent) + 6'(shift_base);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_mult  <= '0;
      weight_shift <= '0;
      weight_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (nf_valid && estimate_bank == 1'(b)) begin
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
  left_edge : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s_event |-> (edge_left == (subcarrier == 9'd2)));

endmodule
