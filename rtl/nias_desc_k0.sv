// Iterative divider for the RV start positions of base graph 2.
module nias_desc_k0 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [11:0]       ncb,
  input  logic [6:0]        zc,
  output logic              done,       // k0 valid in this cycle
  output logic [2:0][11:0]  k0
);

  // k0 = floor(c ncb / (50 zc)) zc with c = 13, 25, 43. The quotient is at most 43
  // for a well-formed descriptor, so six restoring steps are enough. Each quotient
  // bit adds its multiple of zc to a carry-save product, which one adder resolves in
  // the cycle after the last step, the cycle in which done is high.

  // OPERANDS
  // Registered every cycle from the held descriptor. The first step, in the cycle after
  // start, takes the dividends from these registers.
  logic [17:0]      ncb_wide;
  logic [12:0]      divisor_50;
  logic [2:0][17:0] dividend;

  assign ncb_wide   = {6'd0, ncb};
  assign divisor_50 = ({6'd0, zc} << 5) + ({6'd0, zc} << 4) + ({6'd0, zc} << 1);

  always_ff @(posedge clk) begin
    dividend[0] <= (ncb_wide << 3) + (ncb_wide << 2) + ncb_wide;
    dividend[1] <= (ncb_wide << 4) + (ncb_wide << 3) + ncb_wide;
    dividend[2] <= (ncb_wide << 5) + (ncb_wide << 3) + (ncb_wide << 1) + ncb_wide;
  end

  // ITERATION
  logic [3:0]       first;        // copies of the first-step flag
  logic             running;
  logic             busy;
  logic [2:0]       step;
  logic [2:0][17:0] remainder;
  logic [17:0]      divisor;      // 50 zc shifted to the current quotient bit
  logic [11:0]      multiple;     // zc shifted to the current quotient bit
  logic [2:0][11:0] partial_sum;
  logic [2:0][11:0] partial_carry;

  assign busy = first[3] || running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first   <= '0;
      running <= 1'b0;
      step    <= 3'd0;
      done    <= 1'b0;
    end else begin
      first   <= {4{start}};
      done    <= running && step == 3'd5;
      if (first[3]) begin
        running <= 1'b1;
        step    <= 3'd1;
      end else if (running) begin
        step <= step + 3'd1;
        if (step == 3'd5) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      divisor  <= {divisor_50, 5'd0};
      multiple <= {zc, 5'd0};
    end else begin
      divisor  <= divisor >> 1;
      multiple <= multiple >> 1;
    end
  end

  for (genvar v = 0; v < 3; v++) begin : g_divider
    logic [17:0] source;
    logic [11:0] sum_source;
    logic [11:0] carry_source;
    logic [18:0] trial;

    assign source       = first[v] ? dividend[v] : remainder[v];
    assign sum_source   = first[v] ? 12'd0 : partial_sum[v];
    assign carry_source = first[v] ? 12'd0 : partial_carry[v];
    assign trial        = {1'b0, source} - {1'b0, divisor};

    always_ff @(posedge clk) begin
      if (first[v] || running) begin
        if (!trial[18]) begin
          remainder[v]     <= trial[17:0];
          partial_sum[v]   <= sum_source ^ carry_source ^ multiple;
          partial_carry[v] <= ((sum_source & carry_source)
                             | (sum_source & multiple)
                             | (carry_source & multiple)) << 1;
        end else begin
          remainder[v]     <= source;
          partial_sum[v]   <= sum_source;
          partial_carry[v] <= carry_source;
        end
      end
    end
  end

  // PRODUCT
  always_comb begin
    for (int v = 0; v < 3; v++) begin
      k0[v] = partial_sum[v] + partial_carry[v];
    end
  end

endmodule
