// Three-stage symbol planner: pattern lookup, piece start and piece length.
module nias_seg_planner
  import nias_desc_pkg::*;
#(
  parameter int TAG_W = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      request_valid,
  input  logic [TAG_W-1:0]          request_tag,
  input  logic                      request_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  position_t                 request_position,   // symbol index not needed
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                request_length,
  input  logic                      request_last,
  input  logic [1:0][15:0][13:0]    bank_rows,
  output logic                      result_valid,
  output logic [TAG_W-1:0]          result_tag,
  output plan_t                     result_plan
);

  // STAGE 1: PATTERN ROW
  logic        s1_valid;
  logic [TAG_W-1:0] s1_tag;
  logic [13:0] s1_bits;
  logic [3:0]  s1_symbol;
  logic [3:0]  s1_row;
  logic [3:0]  s1_offset;
  logic [3:0]  s1_length;
  logic        s1_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag    <= request_tag;
    s1_bits   <= bank_rows[request_bank][request_position.row];
    s1_symbol <= request_position.symbol;
    s1_row    <= request_position.row;
    s1_offset <= request_position.offset;
    s1_length <= request_length;
    s1_last   <= request_last;
  end

  // STAGE 2: VALIDITY, PIECE START, RUN MASK
  logic [28:0] padded;
  logic [13:0] previous_bits;
  logic [13:0] shifted;
  logic [3:0]  cap;
  logic [14:0] cap_mask;
  logic        symbol_valid;
  logic        previous_invalid;

  // Symbols past the end of the slot read as invalid
  assign padded        = {15'h7fff, s1_bits};
  assign previous_bits = {s1_bits[12:0], 1'b1};

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      shifted[i] = padded[5'(i) + {1'b0, s1_symbol}];
    end
  end

  assign cap              = s1_length - s1_offset;
  assign cap_mask         = 15'd1 << cap;
  assign symbol_valid     = !s1_bits[s1_symbol];
  assign previous_invalid = previous_bits[s1_symbol];

  logic        s2_valid;
  logic [TAG_W-1:0] s2_tag;
  logic [14:0] s2_run;
  logic        s2_symbol_valid;
  logic        s2_piece_first;
  logic [3:0]  s2_symbol;
  logic [3:0]  s2_row;
  logic        s2_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_tag          <= s1_tag;
    s2_run          <= {1'b1, shifted} | cap_mask;
    s2_symbol_valid <= symbol_valid;
    s2_piece_first  <= symbol_valid && (s1_offset == 4'd0 || previous_invalid);
    s2_symbol       <= s1_symbol;
    s2_row          <= s1_row;
    s2_last         <= s1_last;
  end

  // STAGE 3: PIECE LENGTH
  logic [3:0] run_length;

  always_comb begin
    run_length = 4'd14;
    for (int i = 13; i >= 0; i--) begin
      if (s2_run[i]) begin
        run_length = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_tag              <= s2_tag;
    result_plan.symbol      <= s2_symbol;
    result_plan.row         <= s2_row;
    result_plan.piece_first <= s2_piece_first;
    result_plan.keep        <= s2_symbol_valid && !(s2_piece_first && run_length == 4'd1);
    result_plan.length      <= run_length;
    result_plan.last        <= s2_last;
  end

endmodule
