// Iterative divider for the RV start positions of base graph 2.
module nias_desc_k0 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [11:0]       ncb,
  input  logic [6:0]        zc,
  output logic              done,
  output logic [2:0][11:0]  k0
);

  // k0 = floor(c ncb / (50 zc)) zc with c = 13, 25, 43. The quotient is at most 43
  // for a well-formed descriptor, so six restoring steps are enough.

  // OPERANDS
  logic [17:0] ncb_wide;
  logic [17:0] dividend_13;
  logic [17:0] dividend_25;
  logic [17:0] dividend_43;
  logic [12:0] divisor_50;

  assign ncb_wide    = {6'd0, ncb};
  assign dividend_13 = (ncb_wide << 3) + (ncb_wide << 2) + ncb_wide;
  assign dividend_25 = (ncb_wide << 4) + (ncb_wide << 3) + ncb_wide;
  assign dividend_43 = (ncb_wide << 5) + (ncb_wide << 3) + (ncb_wide << 1) + ncb_wide;
  assign divisor_50  = ({6'd0, zc} << 5) + ({6'd0, zc} << 4) + ({6'd0, zc} << 1);

  // ITERATION
  logic             running;
  logic [2:0]       step;
  logic             multiply;
  logic [2:0][17:0] remainder;
  logic [2:0][5:0]  quotient;
  logic [17:0]      divisor;      // 50 zc shifted to the current quotient bit
  logic [6:0]       lifting;
  logic [18:0]      trial [3];

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      trial[v] = {1'b0, remainder[v]} - {1'b0, divisor};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running  <= 1'b0;
      step     <= 3'd0;
      multiply <= 1'b0;
      done     <= 1'b0;
    end else begin
      done     <= multiply;
      multiply <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step    <= 3'd0;
      end else if (running) begin
        step <= step + 3'd1;
        if (step == 3'd5) begin
          running  <= 1'b0;
          multiply <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder[0] <= dividend_13;
      remainder[1] <= dividend_25;
      remainder[2] <= dividend_43;
      quotient     <= '0;
      divisor      <= {divisor_50, 5'd0};
      lifting      <= zc;
    end else if (running) begin
      divisor <= divisor >> 1;
      for (int v = 0; v < 3; v++) begin
        if (!trial[v][18]) begin
          remainder[v] <= trial[v][17:0];
        end
        quotient[v] <= {quotient[v][4:0], !trial[v][18]};
      end
    end
  end

  // PRODUCT
  always_ff @(posedge clk) begin
    if (multiply) begin
      for (int v = 0; v < 3; v++) begin
        k0[v] <= 12'(quotient[v] * lifting);
      end
    end
  end

endmodule
