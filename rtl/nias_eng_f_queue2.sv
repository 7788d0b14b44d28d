// Two-entry queue with a registered ready and the head held in its own register.
module nias_eng_f_queue2 #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data
);

  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             head_load;
  logic             head_from_tail;
  logic             tail_load;
  logic             tail_keep;

  assign push       = in_valid & in_ready;
  assign out_valid  = head_valid;
  assign next_valid = tail_valid;
  assign next_data  = tail_data;

  // ENTRY SELECT
  assign head_from_tail = out_pop & tail_valid;
  assign head_load      = head_from_tail | (push & (~head_valid | out_pop));
  assign tail_keep      = tail_valid & ~out_pop;
  assign tail_load      = push & head_valid & (~out_pop | tail_valid);

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~out_pop);
      tail_valid <= tail_load | tail_keep;
      in_ready   <= ~(tail_load | tail_keep);
    end
  end

  // DATA
  // An entry that is free, or being freed, follows the input whether or not
  // a word is pushed, and its valid flag decides. This keeps the input valid
  // off the enables of the data registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data  <= '0;
      tail_data <= '0;
    end else begin
      if (head_from_tail) begin
        out_data <= tail_data;
      end else if (!head_valid || out_pop) begin
        out_data <= in_data;
      end
      if (!tail_keep) begin
        tail_data <= in_data;
      end
    end
  end

  // CHECKS
  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
  tail_free_on_push : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    tail_load |-> !tail_keep);

endmodule
