// Core reset stages along the spine, one per partition column.
module nias_reset_spine #(
  parameter int NUM_COLUMNS = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  output logic                   reset_n_west,
  output logic [NUM_COLUMNS-1:0] reset_n_column
);

  // Plain flops without reset; they carry the reset level itself.
  always_ff @(posedge clk) begin
    reset_n_west      <= reset_n;
    reset_n_column[0] <= reset_n;
    for (int c = 1; c < NUM_COLUMNS; c++) begin
      reset_n_column[c] <= reset_n_column[c - 1];
    end
  end

endmodule
