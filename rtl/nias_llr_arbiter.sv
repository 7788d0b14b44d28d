// Round-robin owner of the LLR output chain, one code block per grant.
module nias_llr_arbiter #(
  parameter int NUM_ENGINES = 8,
  parameter int NUM_COLUMNS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [NUM_ENGINES-1:0]       request,
  input  logic [NUM_ENGINES-1:0]       done,
  output logic [NUM_ENGINES-1:0]       grant,
  output logic [NUM_ENGINES-1:0]       renew,         // new block granted
  output logic [NUM_COLUMNS-1:0][1:0]  west_blocks
);

  // The engine granted last is kept one-hot. Engines are numbered from west to east, so
  // the lowest candidate of a set lies in a column west of a boundary exactly when any
  // candidate of the set does, and column tests need no priority result.
  logic [NUM_ENGINES-1:0] owner;

  // MASKS OF THE OWNER
  logic [NUM_ENGINES-1:0] after_owner;
  logic [NUM_ENGINES-1:0] west_of_owner;

  always_comb begin
    after_owner   = '0;
    west_of_owner = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      for (int f = 0; f < NUM_ENGINES; f++) begin
        if (f < e && owner[f]) begin
          after_owner[e] = 1'b1;
        end
        if (e / 2 < f / 2 && owner[f]) begin
          west_of_owner[e] = 1'b1;
        end
      end
    end
  end

  // SEARCH
  // Next requester after the last grant, skipping engines with a block still in progress
  logic [NUM_ENGINES-1:0] outstanding;
  logic [NUM_ENGINES-1:0] candidates;
  logic [NUM_ENGINES-1:0] upper;
  logic                   use_upper;
  logic [NUM_ENGINES-1:0] search;
  logic [NUM_ENGINES-1:0] pick;
  logic                   found;
  logic                   none_outstanding;
  logic                   one_outstanding;
  logic                   pick_west;
  logic                   may_grant;

  assign outstanding = grant & ~done;
  assign candidates  = request & ~outstanding;
  assign upper       = candidates & after_owner;
  assign use_upper   = upper != '0;
  assign search      = use_upper ? upper : candidates;
  assign found       = candidates != '0;

  always_comb begin
    pick = '0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (search[e]) begin
        pick = NUM_ENGINES'(1) << e;
      end
    end
  end

  always_comb begin
    one_outstanding = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (outstanding[e] && (outstanding & ~(NUM_ENGINES'(1) << e)) == '0) begin
        one_outstanding = 1'b1;
      end
    end
  end

  // Engines after the owner are never west of it.
  assign none_outstanding = outstanding == '0;
  assign pick_west        = !use_upper && (candidates & west_of_owner) != '0;

  // A second grant is given only to an engine west of the current one (the wrap of the
  // round). Its beats queue behind the current block at the current engine's stage, which
  // hides the chain distance at the wrap.
  assign may_grant = found
                  && (none_outstanding || (one_outstanding && (grant & owner) != '0 && pick_west));

  // Columns east of the picked engine
  logic [NUM_COLUMNS-1:0] east_of_pick;

  always_comb begin
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      east_of_pick[c] = 1'b0;
      for (int f = 0; f < NUM_ENGINES; f++) begin
        if (f / 2 < c && search[f]) begin
          east_of_pick[c] = 1'b1;
        end
      end
    end
  end

  // GRANTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner       <= NUM_ENGINES'(1) << (NUM_ENGINES - 1);
      grant       <= '0;
      renew       <= '0;
      west_blocks <= '0;
    end else begin
      grant <= outstanding;
      renew <= '0;
      if (may_grant) begin
        owner <= pick;
        grant <= outstanding | pick;
        renew <= pick;
        for (int c = 0; c < NUM_COLUMNS; c++) begin
          if (east_of_pick[c]) begin
            west_blocks[c] <= west_blocks[c] + 2'd1;
          end
        end
      end
    end
  end

  // ARBITRATION CHECKS
  // At most two code blocks are granted at a time, and the second lies in a column west
  // of the first. Checks wait 200 ns, so that a random power-up state before the first
  // reset cannot fire them.
  function automatic int column_of(input logic [NUM_ENGINES-1:0] onehot);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (onehot[e]) begin
        return e / 2;
      end
    end
    return 0;
  endfunction

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    $countones(grant) <= 2);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    ($countones(grant) == 2) |-> ((grant & owner) != '0 && column_of(owner) < column_of(grant & ~owner)));

endmodule
