// Range checks that mark a descriptor as malformed.
module nias_desc_check
  import nias_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t       desc,          // RV sequence and K are not checked
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  period_m1,
  input  logic [12:0] zc_times_8,
  input  logic [12:0] zc_times_50,
  output logic        malformed
);

  logic lifting_ok;

  // BASE GRAPH 2 LIFTING SIZES UP TO 80
  always_comb begin
    case (desc.zc)
      7'd2, 7'd4, 7'd8, 7'd16, 7'd32, 7'd64,
      7'd3, 7'd6, 7'd12, 7'd24, 7'd48,
      7'd5, 7'd10, 7'd20, 7'd40, 7'd80,
      7'd7, 7'd14, 7'd28, 7'd56,
      7'd9, 7'd18, 7'd36, 7'd72,
      7'd11, 7'd22, 7'd44,
      7'd13, 7'd26, 7'd52,
      7'd15, 7'd30, 7'd60: lifting_ok = 1'b1;
      default:             lifting_ok = 1'b0;
    endcase
  end

  assign malformed = (desc.start_symbol > 4'd13)
                  || (desc.length < 4'd2)
                  || (desc.length > 4'd14)
                  || !lifting_ok
                  || (desc.prb == 6'd0)
                  || (desc.prb > 6'd40)
                  || (desc.modulation == 2'd3)
                  || ({3'd0, desc.f} > zc_times_8)
                  || ({1'b0, desc.ncb} <= zc_times_8)
                  || ({1'b0, desc.ncb} > zc_times_50)
                  || (desc.row > period_m1)
                  || (32'(desc.stream) >= NUM_ENGINES);

endmodule
