// Pending invalid-symbol pattern and the two pattern banks with their use counters.
module nias_cfg_banks (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    period_write,
  input  logic [3:0]              period_value,
  input  logic                    row_write,
  input  logic [3:0]              row_index,
  input  logic [13:0]             row_value,
  input  logic                    commit_request,
  input  logic                    bank_take,
  input  logic                    bank_take_index,
  input  logic                    bank_release,
  input  logic                    bank_release_index,
  output logic                    bank_active,
  output logic [1:0][3:0]         bank_period_m1,
  output logic [1:0][15:0][13:0]  bank_rows,
  output logic                    commit_pending
);

  // Sized for every descriptor that can hold a bank at once (queues, segmenter, input stage).
  localparam int USE_W = 6;

  // PENDING COPY
  logic [3:0]        pending_period_m1;
  logic [15:0][13:0] pending_rows;
  logic [3:0]        next_period_m1;
  logic [15:0][13:0] next_rows;

  always_comb begin
    next_period_m1 = pending_period_m1;
    next_rows      = pending_rows;
    if (period_write) begin
      next_period_m1 = period_value;
    end
    if (row_write) begin
      next_rows[row_index] = row_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_period_m1 <= '0;
      pending_rows      <= '0;
    end else begin
      pending_period_m1 <= next_period_m1;
      pending_rows      <= next_rows;
    end
  end

  // USE COUNTERS
  logic [1:0][USE_W-1:0] use_count;
  logic [1:0]            bank_free;

  for (genvar b = 0; b < 2; b++) begin : g_use
    logic take;
    logic release_one;

    assign take        = bank_take & (bank_take_index == 1'(b));
    assign release_one = bank_release & (bank_release_index == 1'(b));
    assign bank_free[b] = (use_count[b] == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        use_count[b] <= '0;
      end else if (take && !release_one) begin
        use_count[b] <= use_count[b] + 1'b1;
      end else if (!take && release_one) begin
        use_count[b] <= use_count[b] - 1'b1;
      end
    end
  end

  // COMMIT
  // A commit waits until no descriptor holds the inactive bank, then copies the pending
  // copy into it and makes it active in the same cycle. A commit request that arrives
  // while one waits, or in the cycle it fires, is merged into it: the copy takes the
  // pending values of the firing cycle, which include every write made before it.
  logic inactive;
  logic commit_fire;

  assign inactive    = ~bank_active;
  assign commit_fire = commit_pending & bank_free[inactive];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_fire) begin
      commit_pending <= 1'b0;
    end else if (commit_request) begin
      commit_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
    end else if (commit_fire) begin
      bank_active <= inactive;
    end
  end

  // PATTERN BANKS
  // Reset leaves both banks all valid with a period of one slot.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_period_m1[b] <= '0;
        bank_rows[b]      <= '0;
      end else if (commit_fire && inactive == 1'(b)) begin
        bank_period_m1[b] <= next_period_m1;
        bank_rows[b]      <= next_rows;
      end
    end
  end

  // CHECKS
  for (genvar b = 0; b < 2; b++) begin : g_check
  // Checks wait 200 ns, so that a random power-up state before the first reset cannot fire them.
    // no release of a bank that nobody holds, no counter wrap
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
      bank_release && bank_release_index == 1'(b) && !(bank_take && bank_take_index == 1'(b))
      |-> use_count[b] != '0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
      bank_take && bank_take_index == 1'(b) && !(bank_release && bank_release_index == 1'(b))
      |-> use_count[b] != '1);
  end

  // a descriptor never takes the bank that a commit overwrites in the same cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 200ns)
    commit_fire |-> !(bank_take && bank_take_index == inactive));

endmodule
