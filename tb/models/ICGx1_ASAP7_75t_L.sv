// Simulation model of the kit's integrated clock gate.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // CLOCK PHASE CHECK
  // Every enable in the design is launched by the rising edge of the clock that it
  // gates, so it changes only while CLK is high. A change while CLK is low shows a gate
  // that receives its clock inverted. The check waits 200 ns for the first reset.
  always @(ENA) begin
    if ($realtime > 200ns && CLK === 1'b0 && !$isunknown(ENA)) begin
      $error("%m: ENA changed while CLK is low (clock phase)");
    end
  end

endmodule
