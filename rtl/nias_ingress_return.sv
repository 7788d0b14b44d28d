// Register stage of the credit return path along the spine.
module nias_ingress_return #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_pulse,
  output logic [WIDTH-1:0] out_pulse
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pulse <= '0;
    end else begin
      out_pulse <= in_pulse;
    end
  end

endmodule
