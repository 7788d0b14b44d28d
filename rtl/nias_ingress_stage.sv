// Register stage of the beat bus along the spine.
module nias_ingress_stage #(
  parameter int VALID_W = 8,
  parameter int WIDTH   = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [VALID_W-1:0] in_valid,
  input  logic [WIDTH-1:0]   in_payload,
  output logic [VALID_W-1:0] out_valid,
  output logic [WIDTH-1:0]   out_payload
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_payload <= in_payload;
  end

endmodule
