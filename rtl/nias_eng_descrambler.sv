// Descrambler: Gold sequence of TS 38.211, section 5.2.1, applied as LLR sign flips.
module nias_eng_descrambler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rep_start,
  input  logic [30:0] c_init,

  input  logic        llr_valid,
  input  logic [1:0]  llr_modulation,
  input  logic [47:0] llr,

  output logic        out_valid,
  output logic [47:0] out_llr
);

  // SEQUENCE START
  // Both registers start Nc = 1600 steps in. x1 starts from a constant, and
  // x2 is a fixed GF(2) matrix applied to c_init.
  function automatic logic [30:0] x1_step(logic [30:0] state);
    return {state[3] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] x2_step(logic [30:0] state);
    return {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] x1_start();
    logic [30:0] state;
    state = 31'd1;
    for (int n = 0; n < 1600; n++) begin
      state = x1_step(state);
    end
    return state;
  endfunction

  function automatic logic [30:0][30:0] x2_columns();
    logic [30:0][30:0] columns;
    logic [30:0]       state;
    for (int i = 0; i < 31; i++) begin
      state = 31'd1 << i;
      for (int n = 0; n < 1600; n++) begin
        state = x2_step(state);
      end
      columns[i] = state;
    end
    return columns;
  endfunction

  localparam logic [30:0]       X1_START   = x1_start();
  localparam logic [30:0][30:0] X2_COLUMNS = x2_columns();

  logic [30:0] x2_start;

  always_comb begin
    x2_start = '0;
    for (int i = 0; i < 31; i++) begin
      x2_start = x2_start ^ (X2_COLUMNS[i] & {31{c_init[i]}});
    end
  end

  // SEQUENCE ADVANCE
  // Six new bits per register cover the largest step. Each needs only the
  // current state, because the taps reach at most bit 8.
  logic [30:0] x1;
  logic [30:0] x2;
  logic [5:0] x1_new;
  logic [5:0] x2_new;
  logic [5:0] flips;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      x1_new[j] = x1[3 + j] ^ x1[j];
      x2_new[j] = x2[3 + j] ^ x2[2 + j] ^ x2[1 + j] ^ x2[j];
    end
  end

  assign flips = x1[5:0] ^ x2[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1 <= '0;
      x2 <= '0;
    end else if (rep_start) begin
      x1 <= X1_START;
      x2 <= x2_start;
    end else if (llr_valid) begin
      case (llr_modulation)
        2'd0: begin
          x1 <= {x1_new[1:0], x1[30:2]};
          x2 <= {x2_new[1:0], x2[30:2]};
        end
        2'd1: begin
          x1 <= {x1_new[3:0], x1[30:4]};
          x2 <= {x2_new[3:0], x2[30:4]};
        end
        default: begin
          x1 <= {x1_new, x1[30:6]};
          x2 <= {x2_new, x2[30:6]};
        end
      endcase
    end
  end

  // SIGN FLIPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_llr   <= '0;
    end else begin
      out_valid <= llr_valid;
      for (int i = 0; i < 6; i++) begin
        out_llr[8*i +: 8] <= flips[i] ? -llr[8*i +: 8] : llr[8*i +: 8];
      end
    end
  end

  // CHECKS
  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  start_between : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    !(rep_start && llr_valid));

endmodule
