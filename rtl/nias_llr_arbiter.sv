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

  logic [2:0]             owner;           // engine granted last
  logic [NUM_ENGINES-1:0] outstanding;
  logic [1:0]             outstanding_count;
  logic                   found;
  logic [2:0]             pick;
  logic                   may_grant;

  assign outstanding = grant & ~done;

  always_comb begin
    outstanding_count = 2'd0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      outstanding_count = outstanding_count + {1'b0, outstanding[e]};
    end
  end

  // Next requester after the last grant, skipping engines with a block still in progress
  always_comb begin
    found = 1'b0;
    pick  = owner;
    for (int i = 1; i <= NUM_ENGINES; i++) begin
      if (!found && request[(32'(owner) + i) % NUM_ENGINES] && !outstanding[(32'(owner) + i) % NUM_ENGINES]) begin
        found = 1'b1;
        pick  = 3'((32'(owner) + i) % NUM_ENGINES);
      end
    end
  end

  // A second grant is given only to an engine west of the current one (the wrap of the
  // round). Its beats queue behind the current block at the current engine's stage, which
  // hides the chain distance at the wrap.
  assign may_grant = found
                  && (outstanding_count == 2'd0
                      || (outstanding_count == 2'd1 && grant[owner] && 32'(pick) / 2 < 32'(owner) / 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner       <= 3'(NUM_ENGINES - 1);
      grant       <= '0;
      renew       <= '0;
      west_blocks <= '0;
    end else begin
      grant <= outstanding;
      renew <= '0;
      if (may_grant) begin
        owner       <= pick;
        grant[pick] <= 1'b1;
        renew[pick] <= 1'b1;
        for (int c = 0; c < NUM_COLUMNS; c++) begin
          if (32'(pick) / 2 < c) begin
            west_blocks[c] <= west_blocks[c] + 2'd1;
          end
        end
      end
    end
  end

endmodule
