// Core reset stretch and stages along the spine, one per partition column.
module nias_reset_spine #(
  parameter int NUM_COLUMNS = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  output logic                   reset_n_west,
  output logic [NUM_COLUMNS-1:0] reset_n_column
);

  // RESET STRETCH
  // A core reset shorter than the skew between the ingress credit counters
  // and the slices in the partitions would let a slice still draining its
  // FIFO return credits to counters that have already left reset. Every
  // stage therefore sees the reset for at least 16 cycles.
  logic [4:0] stretch_count;
  logic       stretched_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stretch_count <= '0;
      stretched_n   <= 1'b0;
    end else if (!stretch_count[4]) begin
      stretch_count <= stretch_count + 5'd1;
    end else begin
      stretched_n <= 1'b1;
    end
  end

  // SPINE STAGES
  // Plain flops without reset; they carry the reset level itself.
  always_ff @(posedge clk) begin
    reset_n_west      <= stretched_n;
    reset_n_column[0] <= stretched_n;
    for (int c = 1; c < NUM_COLUMNS; c++) begin
      reset_n_column[c] <= reset_n_column[c - 1];
    end
  end

endmodule
