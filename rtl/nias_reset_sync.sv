// Reset synchronizer for an active-low reset pin.
module nias_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset_n
);

  nias_sync2 u_sync (
    .clk (clk),
    .d   (reset_n_pin),
    .q   (reset_n)
  );

endmodule
