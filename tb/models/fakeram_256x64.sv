// Behavioural model of the 256x64 SRAM macro with overwrite semantics.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // A write replaces the word, and the output shows the old word, as the
  // macro's read-during-write does. The output holds while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // ESTIMATE BANK CHECK
  // The equalizer reads an estimate bank only at words that the estimator has written,
  // so a read of a word never written shows a bank enabled for an access that nothing
  // needs. Soft-buffer banks are left out, because their first add and the drain read
  // words whose written flag is clear. The check waits 200 ns for the first reset.
  bit          estimate_bank;
  bit [255:0]  written;
  string       path;

  initial begin
    path = $sformatf("%m");
    estimate_bank = 0;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_front") begin
        estimate_bank = 1;
      end
    end
    written = '0;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      written[addr_in] <= 1'b1;
    end
    if (estimate_bank && $realtime > 200ns && ce_in === 1'b1 && we_in === 1'b0 &&
        ($isunknown(addr_in) || !written[addr_in])) begin
      $error("%m: estimate bank read at word %h, which was never written", addr_in);
    end
  end

endmodule
