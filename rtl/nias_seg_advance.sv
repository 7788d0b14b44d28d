// Next symbol position across slot and nominal repetition boundaries.
module nias_seg_advance
  import nias_desc_pkg::*;
(
  input  position_t  position,
  input  logic [3:0] length,
  input  logic [3:0] period_m1,
  output position_t  next
);

  logic slot_end;
  logic repetition_end;

  assign slot_end       = position.symbol == 4'd13;
  assign repetition_end = position.offset == length - 4'd1;

  always_comb begin
    next.index  = position.index + 8'd1;
    next.offset = repetition_end ? 4'd0 : position.offset + 4'd1;
    next.symbol = slot_end ? 4'd0 : position.symbol + 4'd1;
    next.row    = position.row;
    if (slot_end) begin
      next.row = (position.row == period_m1) ? 4'd0 : position.row + 4'd1;
    end
  end

endmodule
