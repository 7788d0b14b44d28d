module nias_engine_port_check (
  input logic         clk,
  input logic         rst_n,
  input logic         llr_valid,
  input logic [127:0] llr_data,
  input logic [12:0]  llr_info
);

  // The drain output clears at the third clk edge with rst_n low, so the check starts
  // at the fourth. The counts start at zero because the first reset begins from
  // random state.
  int low_edges = 0;
  bit cleared   = 0;

  always @(posedge clk) begin
    if (cleared && !llr_valid && (llr_data != '0 || llr_info != '0)) begin
      nias_prc_tb.report_error($sformatf("%m: llr_info %h, llr_data %h after reset, before the first beat",
                                         llr_info, llr_data));
    end

    // one report per reset
    if (llr_valid || llr_data != '0 || llr_info != '0) begin
      cleared = 0;
    end

    if (!rst_n) begin
      if (low_edges == 2) begin
        cleared = 1;
      end
      if (low_edges < 3) begin
        low_edges++;
      end
    end else begin
      low_edges = 0;
    end
  end

endmodule
